# SDRAM request arbiter tests
import os
import random

import cocotb

from arbiter_bench import ArbiterBench, Stalls, Traffic

BASE_SEED = int(os.environ.get("ARBITER_SEED", "1"))
ROTATION = {"mover": "record", "record": "host", "host": "mover"}
MOVER_LENGTHS = ((6, 1, 8), (3, 9, 32), (1, 33, 183))
HOST_LENGTHS = ((1, 1, 8),)


def random_traffic(bench, rng):
    for master in bench.writers:
        lengths = MOVER_LENGTHS if master.name == "mover" else HOST_LENGTHS
        master.traffic = Traffic(load=rng.choice((0.0, 0.05, 0.3, 0.7, 1.0)),
                                 gap=rng.choice((0.0, 0.0, 0.1, 0.4)), lengths=lengths)
    for master in bench.readers:
        master.load = rng.choice((0.0, 0.05, 0.3, 0.7, 1.0))
    bench.write_stalls = Stalls(ready=rng.choice((1.0, 0.8, 0.5, 0.2)),
                                long_stall=rng.choice((0.0, 0.01, 0.05)))
    bench.read_stalls = Stalls(ready=rng.choice((1.0, 0.8, 0.5, 0.2)),
                               long_stall=rng.choice((0.0, 0.01, 0.05)))


async def settle(bench, masters, limit=3000):
    start = bench.cycle
    while any(master.pending() for master in masters) and bench.cycle - start < limit:
        await bench.step()
    bench.require(not any(master.pending() for master in masters),
                  f"{', '.join(master.name for master in masters)} did not finish in {limit} cycles")


@cocotb.test()
async def test_latency_alone(dut):
    bench = ArbiterBench(dut, BASE_SEED, "latency")
    await bench.start()

    # run each write master alone against a controller that is always ready
    for master in bench.writers:
        dut._log.info("latency: %s alone", master.name)
        master.traffic = Traffic(load=1.0, lengths=((1, 1, 12),))
        master.limit = 40
        await settle(bench, [master])
        master.traffic = Traffic()
        bench.require(master.transfers_sent == 40, f"{master.name} sent {master.transfers_sent}")
        late = [wait for wait, _ in master.waits if wait != 1]
        if late:
            bench.fail("latency", f"{master.name} first beats waited {sorted(set(late))} cycles, "
                       "not exactly the one idle cycle")
        if any(master.beat_waits):
            bench.fail("latency", f"{master.name} beats inside a transfer waited "
                       f"up to {max(master.beat_waits)} cycles")

    # run each read master alone
    for master in bench.readers:
        dut._log.info("latency: %s reads alone", master.name)
        master.load = 1.0
        master.limit = 40
        await settle(bench, [master])
        waits = sorted({wait for wait, _ in master.waits})
        dut._log.info("latency: %s read requests waited %s cycles", master.name, waits)
        bench.require(master.requests_sent == 40, f"{master.name} read {master.requests_sent}")

    await bench.drain()
    bench.finish()


@cocotb.test()
async def test_rotation(dut):
    bench = ArbiterBench(dut, BASE_SEED + 10, "rotation")
    lengths = {"mover": 16, "record": 2, "host": 8}
    await bench.start()

    # keep a transfer waiting at all three masters
    for master in bench.writers:
        size = lengths[master.name]
        master.traffic = Traffic(load=1.0, lengths=((1, size, size),))
    await bench.run(900)
    await bench.drain()

    # check the rotation and the wait in cycles
    order = [name for _, name in bench.start_order]
    for previous, following in zip(order, order[1:]):
        if following != ROTATION[previous]:
            bench.fail("rotation", f"{following} granted after {previous}")
    for master in bench.writers:
        others = sum(size for name, size in lengths.items() if name != master.name)
        longest = max(wait for wait, _ in master.waits)
        dut._log.info("rotation: %s waited at most %d cycles, bound %d", master.name, longest,
                      others + 3)
        if longest > others + 3:
            bench.fail("wait_cycles", f"{master.name} waited {longest} cycles, "
                       f"more than {others + 3}")
    bench.require(len(order) >= 90, f"only {len(order)} transfers")
    bench.finish()


@cocotb.test()
async def test_starvation(dut):
    bench = ArbiterBench(dut, BASE_SEED + 20, "starvation")
    await bench.start()

    # keep two masters busy and let the third ask now and then
    for target in bench.writers:
        dut._log.info("starvation: %s against continuous load", target.name)
        for master in bench.writers:
            lengths = ((1, 33, 64),) if master.name == "mover" else HOST_LENGTHS
            load = 0.1 if master is target else 1.0
            master.traffic = Traffic(load=load, lengths=lengths)
        bench.write_stalls = Stalls(ready=0.7, long_stall=0.01)
        served = target.transfers_sent
        await bench.run(1500)
        served = target.transfers_sent - served
        longest = max(wait for wait, _ in target.waits)
        dut._log.info("starvation: %s served %d times, longest wait %d cycles", target.name,
                      served, longest)
        bench.require(served >= 10, f"{target.name} served only {served} times")
    await bench.drain()
    bench.finish()


@cocotb.test()
async def test_write_stalls(dut):
    bench = ArbiterBench(dut, BASE_SEED + 30, "write stalls")
    await bench.start()

    # offer random traffic with gaps inside transfers to a stalling controller
    for master in bench.writers:
        lengths = MOVER_LENGTHS if master.name == "mover" else HOST_LENGTHS
        master.traffic = Traffic(load=0.6, gap=0.2, lengths=lengths)
    bench.write_stalls = Stalls(ready=0.4, long_stall=0.02)
    for block in range(4):
        await bench.run(1000)
        dut._log.info("write stalls: %d cycles, %d transfers at the controller", bench.cycle,
                      bench.controller_count)
    await bench.drain()
    bench.require(bench.stalled_beats >= 500, f"only {bench.stalled_beats} stalled beats")
    bench.require(bench.controller_count >= 100, f"only {bench.controller_count} transfers")
    bench.finish()


@cocotb.test()
async def test_reads(dut):
    bench = ArbiterBench(dut, BASE_SEED + 40, "reads")
    await bench.start()

    # keep both read masters waiting, so the grants must alternate
    for master in bench.readers:
        master.load = 1.0
    bench.read_stalls = Stalls(ready=0.5, long_stall=0.02)
    await bench.run(1500)
    order = [name for _, name in bench.read_order]
    for previous, following in zip(order, order[1:]):
        if following == previous:
            bench.fail("read_alternation", f"{following} read twice in a row under full load")
    dut._log.info("reads: %d requests under full load", len(order))

    # mix random reads with write traffic
    for master in bench.readers:
        master.load = 0.3 if master.name == "fetch" else 0.7
    for master in bench.writers:
        master.traffic = Traffic(load=0.3, lengths=HOST_LENGTHS)
    bench.read_stalls = Stalls(ready=0.7, long_stall=0.01)
    bench.write_stalls = Stalls(ready=0.6)
    await bench.run(1500)
    await bench.drain()
    for master in bench.readers:
        bench.require(master.requests_sent >= 100, f"{master.name} read {master.requests_sent}")
    bench.require(bench.stalled_reads >= 200, f"only {bench.stalled_reads} stalled reads")
    bench.finish()


@cocotb.test()
async def test_reset_mid_traffic(dut):
    bench = ArbiterBench(dut, BASE_SEED + 50, "reset")
    rng = random.Random(BASE_SEED + 51)
    await bench.start()

    for round_number in range(6):
        random_traffic(bench, rng)
        for master in bench.writers + bench.readers:
            if master in bench.writers:
                master.traffic.load = max(master.traffic.load, 0.3)
            else:
                master.load = max(master.load, 0.3)
        await bench.run(rng.randint(300, 600))

        # fill the skid buffer and the read register, then reset
        bench.write_stalls = Stalls(ready=0.0)
        bench.read_stalls = Stalls(ready=0.0)
        await bench.run(12)
        bench.require(bench.write_offer is not None, "no write beat held at reset")
        bench.require(bench.read_offer is not None, "no read request held at reset")
        await bench.reset(rng.randint(1, 4))
        release = bench.release_cycle

        # ask at every master in the first cycle after reset
        loads = [master.traffic.load for master in bench.writers]
        for master in bench.writers:
            master.traffic.load = 1.0
        for master in bench.readers:
            master.load = 1.0
        bench.write_stalls = Stalls(ready=1.0)
        bench.read_stalls = Stalls(ready=1.0)
        await bench.run(1)
        for master, load in zip(bench.writers, loads):
            master.traffic.load = load
        await bench.run(200)
        starts = [cycle for cycle, _ in bench.start_order if cycle >= release]
        if not starts or starts[0] != release + 1:
            bench.fail("latency", f"first beat after the reset released at cycle {release} "
                       f"taken at {starts[:1]}, not in the next cycle")
        reads = [cycle for cycle, _ in bench.read_order if cycle >= release]
        bench.require(reads, "no read taken after the reset")
        dut._log.info("reset: round %d done at cycle %d, first beat at %s, first read at %s",
                      round_number, bench.cycle, starts[:1], reads[:1])

    await bench.drain()
    bench.finish()


@cocotb.test()
async def test_reset_ready(dut):
    bench = ArbiterBench(dut, BASE_SEED + 60, "reset ready")
    bench.observed_only.discard("reset_ready")
    rng = random.Random(BASE_SEED + 61)
    await bench.start()

    # reset at random moments while grants and read requests are open
    for round_number in range(12):
        random_traffic(bench, rng)
        for master in bench.writers:
            master.traffic.load = max(master.traffic.load, 0.5)
        for master in bench.readers:
            master.load = max(master.load, 0.5)
        bench.write_stalls = Stalls(ready=0.9)
        await bench.run(rng.randint(50, 150))
        await bench.reset(rng.randint(1, 3))
    await bench.drain()
    bench.require(len(bench.reset_cycles) >= 16, "too few reset cycles")
    bench.finish()


@cocotb.test()
async def test_read_ready_registered(dut):
    bench = ArbiterBench(dut, BASE_SEED + 70, "read ready")
    bench.observed_only.discard("read_ready_comb")
    await bench.start()

    # toggle both read masters at random so the probe sees every combination
    for master in bench.readers:
        master.load = 0.5
    bench.read_stalls = Stalls(ready=0.6)
    await bench.run(600)
    await bench.drain()
    for master in bench.readers:
        bench.require(master.requests_sent >= 50, f"{master.name} read {master.requests_sent}")
    bench.finish()


async def soak(dut, seed):
    title = f"soak seed {seed}"
    bench = ArbiterBench(dut, seed, title)
    rng = random.Random(seed * 7919)
    await bench.start()

    # change every load and stall setting once per phase
    for phase in range(10):
        random_traffic(bench, rng)
        await bench.run(800)
        if rng.random() < 0.25:
            await bench.reset(rng.randint(1, 3))
        dut._log.info("%s: phase %d done at cycle %d, %d transfers since reset", title, phase,
                      bench.cycle, bench.controller_count)
    await bench.drain()
    bench.require(bench.stalled_beats >= 200, f"only {bench.stalled_beats} stalled beats")
    bench.finish()


@cocotb.test()
async def test_soak_seed1(dut):
    await soak(dut, BASE_SEED + 100)


@cocotb.test()
async def test_soak_seed2(dut):
    await soak(dut, BASE_SEED + 200)


@cocotb.test()
async def test_soak_seed3(dut):
    await soak(dut, BASE_SEED + 300)

# SDRAM controller tests
import os

import cocotb
from sdram_bench import READ_LATENCY, Beat, ReadRequest, SdramBench, line_beat
from sdram_model import BURST, INIT_REFRESHES, REFRESH_INTERVAL, REFRESH_POSTPONE

SEED = int(os.environ.get("SDRAM_SEED", "1"))
UTILISATION_FLOOR = 0.70


def line_of(bank, row, group):
    return (row << 9) | (bank << 7) | group


def commands_between(bench, name, start, end):
    return [command for command in bench.model.commands
            if command[1] == name and start <= command[0] < end]


def random_mask(rng):
    mask = rng.getrandbits(8)
    return mask if mask else 1 << rng.randrange(8)


def random_transfer(bench, lines, rng):
    # a run of beats in increasing address order, possibly crossing into the next line
    line = rng.choice(lines)
    first = rng.randrange(BURST)
    count = rng.randint(1, 2 * BURST)
    beats = []
    for index in range(count):
        address = line_beat(line, first) + index
        beats.append((address, rng.getrandbits(64), random_mask(rng)))
    gaps = [rng.choice([0, 0, 0, 1, 3]) for _ in beats]
    return bench.transfer(beats, gaps)


async def started(dut, **options):
    bench = SdramBench(dut, seed=SEED)
    await bench.start(**options)
    return bench


@cocotb.test()
async def init_then_every_bank(dut):
    bench = await started(dut)
    model = bench.model

    # initialisation as seen on the pins
    bench.want(model.init_count == 1, "initialisation sequence not completed once")
    dut._log.info("PRECHARGE ALL %d cycles after the reset, %d cycles after cke rose",
                  model.power_up_wait, model.power_up_with_cke)
    first_commands = [command[1] for command in model.commands[:INIT_REFRESHES + 2]]
    bench.want(first_commands == ["PRECHARGE_ALL"] + ["REFRESH"] * INIT_REFRESHES + ["LOAD_MODE"],
         f"initial commands {first_commands}")

    # one line in every bank, two rows each
    lines = [line_of(bank, row, 3 + bank) for bank in range(4) for row in (0, 4097)]
    for line in lines:
        bench.line_transfer(line)
    for line in lines:
        bench.read(line)
    dut._log.info("wrote and read %d lines over four banks", len(lines))
    await bench.drain()
    bench.want(len(bench.completed_reads) == len(lines), "not every read returned")
    banks = {command[2] for command in commands_between(bench, "WRITE", 0, bench.cycle + 1)}
    bench.want(banks == {0, 1, 2, 3}, f"WRITE commands reached banks {sorted(banks)}")
    await bench.finish()


@cocotb.test()
async def random_masked_traffic(dut):
    bench = await started(dut)
    rng = bench.rng
    lines = [line_of(rng.randrange(4), rng.choice([0, 1, 8191]), rng.randrange(128))
             for _ in range(12)]

    # interleave transfers and reads over a small set of lines
    for round_index in range(8):
        for _ in range(10):
            random_transfer(bench, lines, rng)
        for _ in range(8):
            bench.read(rng.choice(lines), gap=rng.choice([0, 2, 9]))
        await bench.until(lambda: len(bench.write_queue) < 10, 20000, "write queue")
        dut._log.info("round %d: %d beats and %d reads accepted", round_index,
                      bench.accepted_beats, bench.accepted_reads)
    await bench.drain()
    dut._log.info("%d transfers, %d reads checked", len(bench.transfers),
                  len(bench.completed_reads))
    await bench.finish()


@cocotb.test()
async def read_write_same_address(dut):
    bench = await started(dut)
    line = line_of(2, 77, 40)

    # read after write
    bench.line_transfer(line)
    after_write = bench.read(line)
    await bench.drain()
    bench.want(after_write.done, "read after write did not return")

    # write after read, then a later read sees the new data
    other = line_of(1, 300, 5)
    first_read = bench.read(other)
    bench.line_transfer(other, gap=1)
    later_read = bench.read(other, gap=30)
    await bench.drain()
    bench.want(first_read.done and later_read.done, "reads around the write did not return")
    new_data = bench.line_state(other, len(bench.lines[other].segments) - 1)
    observed = b"".join(value.to_bytes(8, "little") for value in later_read.data)
    bench.want(observed == new_data, "later read did not return the new data")
    dut._log.info("first read saw the %s data", "new" if first_read.data == later_read.data
                  else "old")

    # a read of a line whose transfer is still open in the write slots
    held = line_of(3, 12, 64)
    beats = [(line_beat(held, beat), bench.rng.getrandbits(64), 0xFF) for beat in range(4)]
    base = bench.accepted_beats
    bench.transfer(beats, gaps=[0, 0, 0, 200])
    await bench.until(lambda: bench.accepted_beats >= base + 3, 2000, "open line")
    pending = bench.read(held)
    await bench.until(lambda: pending.accepted is not None, 2000, "read acceptance")
    dut._log.info("read of an open line accepted in cycle %d", pending.accepted)
    await bench.drain()
    release = [burst.cycle for burst in bench.model.writes
               if (burst.bank, burst.row) == (3, 12)][-1]
    dut._log.info("open line written in cycle %d, read returned after it", release)
    await bench.finish()


@cocotb.test()
async def write_priority(dut):
    bench = await started(dut)

    # reads that each need a row change in one bank keep the read queue full
    reads = [bench.read(line_of(0, 100 + index, index)) for index in range(12)]
    await bench.until(lambda: bench.model.reads, 4000, "the first READ")
    write = bench.line_transfer(line_of(2, 9, 9))
    await bench.drain()

    accepted = write[-1].accepted
    issued = [burst.cycle for burst in bench.model.writes if burst.bank == 2][0]
    late_reads = commands_between(bench, "READ", accepted + READ_LATENCY, issued)
    dut._log.info("write accepted in cycle %d, WRITE in cycle %d, %d READs in between",
                  accepted, issued, len(late_reads))
    bench.want(not late_reads, f"READ commands {late_reads} went ahead of a released write")
    overtaken = [request for request in reads
                 if request.accepted is not None and request.accepted < accepted
                 and bench.model.reads[bench.completed_reads.index(request)].cycle > issued]
    dut._log.info("%d reads queued before the write were served after it", len(overtaken))
    bench.want(overtaken, "no queued read was overtaken by the write")
    bench.want(all(request.done for request in reads), "a read did not return")
    await bench.finish()


@cocotb.test()
async def partial_bursts(dut):
    bench = await started(dut)
    rng = bench.rng
    cases = [
        (line_of(0, 5, 1), [(2, 0xFF), (3, 0xFF), (4, 0xFF), (5, 0xFF)]),
        (line_of(1, 6, 2), [(0, 0xF0), (1, 0xFF), (2, 0x0F)]),
        (line_of(2, 7, 3), [(7, 0x81)]),
        (line_of(3, 8, 4), [(0, 0x01)]),
    ]
    for line, beats in cases:
        bench.transfer([(line_beat(line, beat), rng.getrandbits(64), mask)
                        for beat, mask in beats])
        bench.read(line, gap=3)

    # a transfer across a line boundary gives a cut last burst and a cut first burst
    start = line_of(1, 6, 9)
    crossing = [(line_beat(start, 5) + index, rng.getrandbits(64), 0xFF) for index in range(6)]
    crossing[0] = (crossing[0][0], crossing[0][1], 0xE0)
    crossing[-1] = (crossing[-1][0], crossing[-1][1], 0x07)
    bench.transfer(crossing)
    bench.read(start, gap=3)
    bench.read(start + 1)
    await bench.drain()

    # burst lengths on the pins
    expected = [4, 3, 1, 1, 3, 3]
    driven = [burst.driven for burst in bench.model.writes]
    dut._log.info("driven beats per WRITE %s", driven)
    bench.want(driven == expected, f"driven beats {driven}, expected {expected}")
    for burst in bench.model.writes:
        following = [command for command in bench.model.commands
                     if command[0] > burst.cycle and command[1] in ("READ", "WRITE")]
        if following and following[0][0] - burst.cycle < BURST:
            bench.want(following[0][0] - burst.cycle >= burst.driven,
                 f"WRITE in cycle {burst.cycle} cut before its last beat")
    await bench.finish()


@cocotb.test()
async def write_combining(dut):
    bench = await started(dut)
    rng = bench.rng

    # one transfer over three lines, stalled inside the second
    start = line_of(0, 20, 10)
    beats = [(line_beat(start, 0) + index, rng.getrandbits(64), 0xFF) for index in range(24)]
    gaps = [0] * 24
    gaps[12] = 80
    stalled = bench.transfer(beats, gaps)
    await bench.drain()
    writes = bench.model.writes
    bench.want(len(writes) == 3, f"{len(writes)} WRITE commands for three lines")
    bench.want(writes[0].cycle < stalled[12].accepted,
         f"first line written in cycle {writes[0].cycle}, after the stall ended in cycle "
         f"{stalled[12].accepted}")
    bench.want(writes[1].cycle > stalled[15].accepted, "second line written before it was complete")
    dut._log.info("line 0 written in cycle %d during the stall that ended in cycle %d",
                  writes[0].cycle, stalled[12].accepted)

    # two transfers into one line stay two bursts, stalled beats of one transfer merge
    line = line_of(3, 30, 1)
    bench.transfer([(line_beat(line, 0), rng.getrandbits(64), 0xFF),
                    (line_beat(line, 1), rng.getrandbits(64), 0xFF)])
    bench.transfer([(line_beat(line, 1), rng.getrandbits(64), 0x0F),
                    (line_beat(line, 2), rng.getrandbits(64), 0xFF),
                    (line_beat(line, 3), rng.getrandbits(64), 0x3C)], gaps=[0, 7, 7])
    bench.read(line, gap=20)
    await bench.drain()
    bench.want(len(writes) == 5, f"{len(writes) - 3} WRITE commands for two transfers in one line")
    bench.want(writes[4].driven == 3, f"merged burst drove {writes[4].driven} beats, expected 3")
    await bench.finish()


@cocotb.test()
async def transfer_with_address_gaps(dut):
    bench = await started(dut)
    rng = bench.rng

    # whole lines before the gapped transfer, one of them its own line
    line = line_of(1, 31, 2)
    neighbour = line_of(2, 31, 2)
    bench.line_transfer(neighbour)
    bench.line_transfer(line)
    bench.read(line, gap=12)
    await bench.drain()

    # Beats 1, 3 and 6 in one transfer break the write port rule twice. A slot records only its
    # first and last beat, so beats 2, 4 and 5 go out with whatever their words hold, and the
    # line is undefined until it is written whole again.
    bench.capture = []
    gapped = bench.transfer([(line_beat(line, 1), rng.getrandbits(64), 0x0F),
                             (line_beat(line, 3), rng.getrandbits(64), 0xFF),
                             (line_beat(line, 6), rng.getrandbits(64), 0xFF)], gaps=[30, 4, 4])
    await bench.until(lambda: gapped[-1].accepted is not None, 2000, "the gapped transfer")
    reports, bench.capture = bench.capture, None
    dut._log.info("gapped transfer reported: %s", reports)
    wanted = [f"beat at L 0x{line_beat(line, 3) << 3:07X} follows 0x{line_beat(line, 1) << 3:07X}",
              f"beat at L 0x{line_beat(line, 6) << 3:07X} follows 0x{line_beat(line, 3) << 3:07X}"]
    bench.want(len(reports) == 2 and all("write port rule" in report and text in report
                                         for report, text in zip(reports, wanted)),
               f"the write side reported {reports}, expected the beats at L "
               f"0x{line_beat(line, 3) << 3:07X} and 0x{line_beat(line, 6) << 3:07X}")

    # transfers after it, to the next line, the neighbour and the gapped line, are served normally
    bench.read(line, gap=8)
    bench.line_transfer(line + 1)
    bench.line_transfer(neighbour, first=2, last=5)
    bench.read(neighbour, gap=4)
    bench.read(line + 1)
    bench.line_transfer(line)
    bench.read(line, gap=20)
    await bench.drain()
    bench.want(bench.committed == len(bench.transfers) == 6,
               f"write_committed {bench.committed} after {len(bench.transfers)} transfers, "
               f"expected 6")
    bench.want(bench.undefined_lines() == {line}, f"lines left undefined {bench.undefined_lines()}")
    dut._log.info("%d transfers committed, %d reads checked", bench.committed,
                  len(bench.completed_reads))

    # The gapped burst's own beats and masks are undefined, and only they may draw model reports.
    undefined = bench.set_apart_undefined_bursts()
    dut._log.info("%d model reports on the gapped transfer's own WRITE burst set apart: %s",
                  len(undefined), undefined[:2])
    await bench.finish()


async def write_stream(bench, lines):
    start = bench.cycle
    for line in lines:
        bench.line_transfer(line)
    await bench.drain(limit=len(lines) * 40 + 5000)
    return bench.write_utilisation(start, bench.cycle)


@cocotb.test()
async def bank_utilisation(dut):
    bench = await started(dut)

    # sequential lines from a row start, through all four banks and into the next row
    sequential = [line_of(0, 40, 0) + index for index in range(4 * 128 + 32)]
    share, beats, span = await write_stream(bench, sequential)
    dut._log.info("sequential stream: %d beats in %d cycles, utilisation %.3f", beats, span,
                  share)
    bench.want(share >= UTILISATION_FLOOR, f"sequential write utilisation {share:.3f} below "
                                     f"{UTILISATION_FLOOR}")

    # every line in the next bank and in another row
    rotating = [line_of(index % 4, 1000 + index, index % 128) for index in range(128)]
    share, beats, span = await write_stream(bench, rotating)
    dut._log.info("rotating row-miss stream: %d beats in %d cycles, utilisation %.3f",
                  beats, span, share)
    bench.want(share >= UTILISATION_FLOOR, f"row-miss write utilisation {share:.3f} below "
                                     f"{UTILISATION_FLOOR}")
    await bench.finish()


@cocotb.test()
async def refresh_under_traffic(dut):
    bench = await started(dut)
    model = bench.model
    rng = bench.rng
    intervals = int(os.environ.get("SDRAM_REFRESH_INTERVALS", "16"))

    # keep the write port busy and add reads
    start = bench.cycle
    before = len(model.refreshes)
    line = line_of(0, 500, 0)
    while bench.cycle - start < intervals * REFRESH_INTERVAL:
        while len(bench.write_queue) < 64:
            bench.line_transfer(line)
            line += 1
        if len(bench.read_queue) < 2:
            bench.read(line_of(rng.randrange(4), 600, rng.randrange(128)))
        await bench.cycles(32)
    stop = bench.cycle
    counted = len(model.refreshes) - before
    owed = (stop - start) // REFRESH_INTERVAL
    dut._log.info("%d refreshes in %d cycles (%d intervals), at most %d owed, longest gap %d",
                  counted, stop - start, owed, model.max_owed, model.max_refresh_gap)
    bench.want(counted >= owed - REFRESH_POSTPONE, f"{counted} refreshes for {owed} intervals")
    bench.want(counted <= owed + 1, f"{counted} refreshes for {owed} intervals")
    bench.want(model.max_owed <= REFRESH_POSTPONE, f"{model.max_owed} refreshes owed at once")
    await bench.drain(limit=20000)
    dut._log.info("%d reads served under the write stream", len(bench.completed_reads))
    await bench.finish()


@cocotb.test()
async def commit_indication(dut):
    bench = await started(dut)
    rng = bench.rng

    # a transfer stalled before its last beat holds write_committed back
    line = line_of(1, 2, 2)
    bench.line_transfer(line_of(0, 1, 1))
    beats = [(line_beat(line, 0) + index, rng.getrandbits(64), 0xFF) for index in range(12)]
    gaps = [0] * 12
    gaps[11] = 150
    held = bench.transfer(beats, gaps)
    bench.line_transfer(line_of(2, 3, 3))
    await bench.until(lambda: bench.model.writes and len(bench.model.writes) >= 2, 3000,
                      "the first line of the stalled transfer")
    dut._log.info("first line of the stalled transfer written in cycle %d, committed %d",
                  bench.model.writes[1].cycle, bench.committed)
    bench.want(bench.committed <= 1, "write_committed passed a transfer still being accepted")
    await bench.drain()
    commits = [cycle for cycle, value in bench.commit_log if value >= 2]
    last_write = [burst for burst in bench.model.writes if (burst.bank, burst.row) == (1, 2)][-1]
    bench.want(commits[0] >= last_write.cycle + last_write.driven - 1,
         "stalled transfer committed before its last beat was on the pins")
    dut._log.info("stalled transfer's last WRITE in cycle %d, committed in cycle %d",
                  last_write.cycle, commits[0])
    bench.want(held[-1].accepted < commits[0], "committed before the last beat was accepted")

    # many short transfers count up one by one
    for index in range(40):
        bench.write(line_beat(line_of(index % 4, 7, index), 0) + index % 8,
                    rng.getrandbits(64), random_mask(rng))
    await bench.drain()
    bench.want(bench.committed == len(bench.transfers) == 43,
         f"write_committed {bench.committed} after {len(bench.transfers)} transfers")
    await bench.finish()


@cocotb.test()
async def reset_mid_traffic(dut):
    bench = await started(dut)
    rng = bench.rng
    lines = [line_of(bank, 11, group) for bank in range(4) for group in (0, 1, 2)]

    # traffic, then a reset while a WRITE burst is on the pins
    for _ in range(30):
        random_transfer(bench, lines, rng)
        bench.read(rng.choice(lines), gap=rng.choice([0, 4]))
    await bench.until(lambda: len(bench.model.writes) >= 6 and bench.model.write_burst,
                      20000, "a write burst in flight", step=1)
    dut._log.info("reset during the WRITE burst of cycle %d", bench.model.write_burst.cycle)

    # new requests are valid from the first reset cycle on and wait through init
    target = line_of(2, 4000, 77)
    first = Beat(line_beat(target, 0), rng.getrandbits(64), 0xFF, True)
    probe = ReadRequest(target, 0)

    def replace_requests():
        bench.write_queue.clear()
        bench.read_queue.clear()
        bench.write_offer = first
        bench.read_offer = probe

    bench.reset(4, replace_requests)
    await bench.cycles(8)
    await bench.wait_init()
    bench.want(bench.model.init_count == 2, "initialisation not repeated after the reset")
    await bench.drain()
    bench.want(probe.done and first.accepted is not None, "first access after reset not served")
    dut._log.info("write accepted in cycle %d, read in cycle %d after init_done",
                  first.accepted, probe.accepted)

    # traffic goes on normally
    for _ in range(20):
        random_transfer(bench, lines, rng)
        bench.read(rng.choice(lines))
    await bench.drain()
    await bench.finish()


@cocotb.test()
async def bench_catches_planted_faults(dut):
    bench = await started(dut)
    model = bench.model

    async def expect(text, action):
        bench.capture = []
        await action()
        caught = [message for message in bench.capture if text in message]
        bench.capture = None
        dut._log.info("planted fault %s: %s", "caught" if caught else "MISSED",
                      caught[0] if caught else text)
        bench.want(caught, f"bench check '{text}' did not fire")

    # flip a stored byte behind the controller's back
    line = line_of(1, 9, 9)
    bench.line_transfer(line)
    await bench.drain()

    async def corrupt():
        bank, row, column = 1, 9, 9 * 8 + 3
        model.memory[(bank, row, column)] = model.peek(bank, row, column) ^ 0x100
        bench.read(line)
        await bench.until(lambda: not bench.pending_reads and not bench.read_queue, 2000, "read")

    await expect("returned wrong data", corrupt)

    # claim one more write of each byte than the pins carried
    async def overcount():
        beats = bench.line_transfer(line_of(2, 9, 9))
        for beat in beats:
            key = (2, 9, beat.address & 0x3FF)
            bench.baseline[key] = [count - 1 for count in bench.baseline.get(key, [0] * 8)]
        await bench.until(lambda: beats[-1].accepted is not None
                          and bench.committed == len(bench.transfers), 2000, "commit")
        bench.check_counts()

    await expect("written", overcount)

    # expect read data one cycle later than the fixed latency
    async def shift():
        bench.read_latency = READ_LATENCY + 1
        request = bench.read(line_of(3, 9, 9))
        await bench.until(lambda: request.done, 2000, "read")
        bench.read_latency = READ_LATENCY

    await expect("without a READ on the pins", shift)

    # a commit that runs ahead of the pins
    async def early_commit():
        beats = bench.line_transfer(line_of(0, 9, 9))
        for beat in beats:
            key = (0, 9, beat.address & 0x3FF)
            bench.baseline[key] = [count + 1 for count in bench.baseline.get(key, [0] * 8)]
        await bench.until(lambda: beats[-1].accepted is not None
                          and bench.committed == len(bench.transfers), 2000, "commit")

    await expect("write_committed passed transfer", early_commit)
    bench.want(not model.violations, f"SDRAM model violations: {model.summary(3)}")

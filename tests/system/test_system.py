# Top-level tests of alder_rnic_top
import os
import random
import sys
from pathlib import Path
from types import SimpleNamespace

# The bus model and the reference model live beside the tests
HERE = Path(__file__).resolve().parent
for path in (HERE, HERE.parent / "models", HERE.parents[1] / "model"):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

import cocotb  # noqa: E402
from cocotb.triggers import RisingEdge, Timer  # noqa: E402
from refmodel import (FLAG_ACK_REQUEST, MAX_PAYLOAD, NakReason, Record, RecordType,  # noqa: E402
                      State, Status, wire_time_ns)
from scoreboard import Scoreboard  # noqa: E402
from system_bench import TxFrame, now_ns  # noqa: E402
from system_host import LONG, POWER_UP_CYCLES, system, want  # noqa: E402

import nic_driver as nic  # noqa: E402

SEED = int(os.environ.get("SYSTEM_SEED", "1"))

# Headline load: minimum-size frames on four ports
HEADLINE_TARGET = 5.95e6
MINIMUM_WIRE_NS = wire_time_ns(2)
FULL_WIRE_NS = wire_time_ns(MAX_PAYLOAD)

# Timers short enough for a lost message to complete within a short run
FAST_TIMERS = {nic.TICK_DIV: 1000, nic.MSG_TIMEOUT: 3}

# A device reset also restarts the SDRAM power-up wait of POWER_UP_CYCLES sys125 cycles
# (200 us in the specification). Allow twice that wait, as the start-up does, and at least 150 us.
READY_LIMIT_US = max(150, 2 * POWER_UP_CYCLES * 8 // 1000)


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def headline_rates(sent, packets):
    """Offered rate per link, and the lane's commit rate while all four links deliver."""
    offered = 0.0
    windows = []
    for port in range(4):
        ends = sorted(item.item.arrival_ns for item in sent if item.port == port)
        offered += (len(ends) - 1) / ((ends[-1] - ends[0]) * 1e-9)
        windows.append((ends[0], ends[-1]))
    start = max(window[0] for window in windows)
    stop = min(window[1] for window in windows)
    inside = sorted(commit.time_ns for commit in packets
                    if start <= commit.sent.item.arrival_ns <= stop)

    # fit a least-squares slope, so the jitter of single commits cancels
    mean_time = sum(inside) / len(inside)
    mean_index = (len(inside) - 1) / 2
    covariance = sum((time - mean_time) * (index - mean_index)
                     for index, time in enumerate(inside))
    spread = sum((time - mean_time) ** 2 for time in inside)
    committed = covariance / spread * 1e9
    lag = [commit.time_ns - commit.sent.item.arrival_ns for commit in packets]
    tenth = max(len(lag) // 10, 1)
    trend = sum(lag[-tenth:]) / tenth - sum(lag[:tenth]) / tenth
    return dict(offered=offered, committed=committed, lag_min=min(lag), lag_max=max(lag),
                trend=trend)


async def final_checks(sut, allowed_naks=(), ack_wait_us=12):
    await sut.settle(ack_wait_us)
    await sut.check_records()
    sut.check_image()
    naks = sut.check_naks(allowed_naks)
    want(not naks, f"{len(naks)} NAK frames, first reason {naks[0].reason if naks else None}")
    sut.check_acks()
    sut.check_accounting()
    await sut.finish()


# Tests
# The scoreboard takes the lanes' commit order, packet handshakes and the pool's answers
# at stage C from the lane ports, through the lane probe of the harness, because no pin
# shows them. Every expected record, payload byte, NAK and ACK comes from the model.

@cocotb.test()
async def bring_up(dut):
    """Pins in the device reset, start-up order, identification registers and SDRAM init."""
    dut.host_reset_n.value = 0
    await Timer(300, "ns")
    want(dut.phy_reset_n.value == 0, "phy_reset_n not low in the device reset")
    want(dut.lad_oe.value == 0 and dut.ready_driven.value == 0, "host bus driven in reset")

    sut = await system(dut)
    driver = sut.driver
    want(await driver.read32(nic.VERSION) == 0x0001_0000, "VERSION")
    want(await driver.read32(0x008) == 0x001C_1004, "CAPS")
    await driver.write32(nic.SCRATCH, 0x5A5A_1234)
    want(await driver.read32(nic.SCRATCH) == 0x5A5A_1234, "SCRATCH does not keep its value")
    for _ in range(60):
        status = await driver.read32(nic.STATUS)
        if status & 0x1000:
            break
        await Timer(1, "us")
    want(status & 0x10F7 == 0x10F7, f"STATUS {status:#x}, PLLs, SDRAM, contexts and statistics "
                                     f"ready expected")
    for check in sut.bench.checks:
        want(check.model.init_count >= 1, f"channel {check.name}: SDRAM never initialised")
        dut._log.info("channel %s: %d initialisations, PRECHARGE ALL %d cycles after the "
                      "reset, %d refreshes", check.name, check.model.init_count,
                      check.model.power_up_wait, len(check.model.refreshes))
    await sut.finish()


@cocotb.test()
async def headline_minimum_frames(dut):
    """Minimum-size frames on four ports at line rate, one connection, sprayed with skew."""
    messages = 20000 if LONG else 1200
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=64,
                                            cring_log2=12)})
    sut.verify_payload = False
    await sut.open([6])
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=None)
    rng = random.Random(SEED)
    for msn in range(messages):
        traffic.submit(6, msn, random_bytes(rng, 2))
    traffic.pump(now_ns())
    sent = list(traffic.sent)

    await sut.wait_messages(messages, limit_us=messages * 0.3 + 200)
    packets = sut.scoreboard.packets()
    want(len(packets) == messages, f"{len(packets)} packets reached the lane, {messages} sent")

    # measure the offered and committed rates
    rate = headline_rates(sent, packets)
    dut._log.info("headline: offered %.3f Mpps on four ports, lane committed %.3f Mpps while "
                  "all four deliver, commit %.0f to %.0f ns after the frame end, lag trend "
                  "%.0f ns", rate["offered"] / 1e6, rate["committed"] / 1e6, rate["lag_min"],
                  rate["lag_max"], rate["trend"])

    # check drops, NAKs and statistics
    counters = await sut.port_counters()
    for port, values in enumerate(counters):
        dut._log.info("port %d: %s", port, values)
        want(values["TX_NAK"] == 0, f"port {port} counted {values['TX_NAK']} NAKs")
        for name in ("DROP_FCS", "DROP_OVERFLOW", "DROP_MALFORMED", "DROP_NOT_FOR_US"):
            want(values[name] == 0, f"port {port} counted {values[name]} {name}")
    good = sum(values["FRAMES_GOOD"] for values in counters)
    want(good == messages, f"FRAMES_GOOD adds up to {good}, {messages} sent")
    accepted, dropped = await sut.driver.statistics(6)
    want((accepted, dropped) == (messages, 0),
         f"statistics of connection 6: {accepted} accepted, {dropped} dropped")

    # count WRITE bursts per channel at the pins
    writes = [check.write_commands() - check.writes_marked for check in sut.bench.checks]
    dut._log.info("WRITE commands in the run: channel A %d, channel B %d", *writes)
    want(min(writes) > 0.25 * sum(writes), f"WRITE commands per channel {writes}")

    want(rate["offered"] >= HEADLINE_TARGET, f"offered only {rate['offered'] / 1e6:.3f} Mpps")
    want(rate["committed"] >= HEADLINE_TARGET,
         f"lane committed {rate['committed'] / 1e6:.3f} Mpps, below {HEADLINE_TARGET / 1e6} Mpps")
    want(rate["trend"] < 500, f"commit lag grew by {rate['trend']:.0f} ns over the run")
    await sut.check_payload()
    await final_checks(sut)


@cocotb.test()
async def random_orders(dut):
    """Random spray, skew and lengths over many connections, byte for byte with the model."""
    rng = random.Random(SEED + 3)
    count = 64 if LONG else 16
    per_connection = 12 if LONG else 5
    longest = 6000 if LONG else 3200
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=48,
                                            cring_log2=12),
                                    1: dict(buffer_log2=14, stride_log2=8, buffers=96,
                                            cring_log2=12)})
    connections = rng.sample(range(4096), count)
    for index, connection in enumerate(connections):
        await sut.driver.open(connection, index % 2)
    skew = tuple(rng.randrange(0, 2500) for _ in range(4))
    traffic = sut.sender(skew_ns=skew, window=64, spray="random", seed=SEED)
    dut._log.info("random orders: %d connections, link skews %s ns", count, skew)
    total = 0
    for msn in range(per_connection):
        for connection in connections:
            flags = FLAG_ACK_REQUEST if rng.random() < 0.1 else 0
            traffic.submit(connection, msn, random_bytes(rng, rng.randint(1, longest)), flags)
            total += 1
    # The host reads every message back as it takes the record, slower than the links
    # deliver in the long run, so RING_FULL and NO_BUFFER NAKs may come and are matched too.
    await sut.wait_messages(total, limit_us=total * 20 + 400, recycle=(0, 1))
    await sut.close(connections)
    await final_checks(sut, allowed_naks=(NakReason.RING_FULL, NakReason.NO_BUFFER))


@cocotb.test()
async def sprayed_fragments(dut):
    """1,500-byte messages sprayed over four links, and 8-byte four-packet messages with one
    link 1.5 us late, both at line rate without a SET_FULL NAK."""
    rng = random.Random(SEED + 4)
    large = 120 if LONG else 24
    small = 2000 if LONG else 300
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=48)})
    await sut.open([10, 11])
    traffic = sut.sender(skew_ns=(0, 0, 0, 1500), window=64)

    # send 1,456 + 44 bytes round robin, so one link carries only short frames
    for msn in range(large):
        traffic.submit(10, msn, random_bytes(rng, 1500))
    await sut.wait_messages(large, limit_us=large * 8 + 200)
    dut._log.info("1,500-byte messages: %d complete", large)

    # send four 2-byte packets per message, one per link, link 3 late
    start = now_ns() + 4000
    for msn in range(small):
        data = random_bytes(rng, 8)
        traffic.messages[(11, msn)] = data
        for link in range(4):
            traffic.custom(11, msn, 2 * link, 8, data[2 * link:2 * link + 2], link,
                           start + msn * MINIMUM_WIRE_NS)
    await sut.wait_messages(large + small, limit_us=small * 0.8 + 200)
    dut._log.info("8-byte messages: %d complete", small)

    set_full = [frame for frame in sut.scoreboard.nak_frames
                if frame.reason == NakReason.SET_FULL]
    want(not set_full, f"{len(set_full)} SET_FULL NAKs")
    await final_checks(sut)


@cocotb.test()
async def single_lane_queue(dut):
    """A queue used only by lane 0: pops in ring order, each descriptor exactly once."""
    rng = random.Random(SEED + 5)
    per_connection = 40 if LONG else 12
    sut = await system(dut, queues={
        1: dict(buffer_log2=12, stride_log2=6, buffers=48, dring_log2=4),
        2: dict(buffer_log2=16, stride_log2=6, buffers=8)})
    even = [2, 4, 6, 8]
    odd = [3, 5]
    await sut.open(even, queue=1)
    await sut.open(odd, queue=2)
    traffic = sut.sender(skew_ns=(0, 200, 400, 600), window=64, spray="random", seed=SEED)
    total = 0
    for msn in range(per_connection):
        for connection in even + odd:
            traffic.submit(connection, msn, random_bytes(rng, rng.randint(200, 1800)))
            total += 1
    await sut.wait_messages(total, limit_us=total * 6 + 400, recycle=(1,))
    await sut.close(even + odd)
    await sut.take_records()

    # compare the pops of queue 1 at the lanes with the ring order
    pops = sut.scoreboard.lane_pops.get(1, [])
    buffers = [buffer for _, buffer in pops]
    posted = sut.driver.queues[1].posted
    want(buffers == posted[:len(buffers)], "queue 1 buffers popped out of ring order")
    lanes = {lane for lane, _ in pops}
    want(lanes == {0}, f"queue 1 popped by lanes {lanes}")
    dut._log.info("queue 1: %d descriptors posted through a ring of 16, %d popped by lane 0 in "
                  "ring order", len(posted), len(buffers))
    await final_checks(sut, allowed_naks=(NakReason.NO_BUFFER,))


@cocotb.test()
async def full_size_with_host_reads(dut):
    """Full-size frames on four ports while the host reads payload and completions."""
    rng = random.Random(SEED + 6)
    messages = 400 if LONG else 48
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=48,
                                            cring_log2=12)})
    await sut.open([20])
    traffic = sut.sender(skew_ns=(0, 100, 200, 300), window=64)
    for msn in range(messages):
        traffic.submit(20, msn, random_bytes(rng, MAX_PAYLOAD))
    start = now_ns()
    await sut.wait_messages(messages, limit_us=messages * 8 + 200, pause_us=0)
    span = (now_ns() - start) * 1e-9
    worst, late = sut.visibility(0)
    dut._log.info("full size: %d messages, host read %.0f MB/s of payload over the run, latest "
                  "poll that missed a record came %s ns after its frame end",
                  messages, sut.payload_bytes / span / 1e6,
                  "no" if worst is None else f"{worst:.0f}")
    want(not late, f"{len(late)} records not visible 4 us after their frame end, first {late[:1]}")
    await final_checks(sut)


@cocotb.test()
async def descriptors_during_payload(dut):
    """Descriptors posted while full-size payload occupies both channels."""
    rng = random.Random(SEED + 7)
    messages = 400 if LONG else 64
    sut = await system(dut, queues={0: dict(buffer_log2=12, stride_log2=6, buffers=40,
                                            dring_log2=4, post=8)})
    await sut.open([30, 31])
    traffic = sut.sender(skew_ns=(0, 50, 100, 150), window=64, spray="random", seed=SEED)
    for msn in range(messages // 2):
        for connection in (30, 31):
            traffic.submit(connection, msn, random_bytes(rng, MAX_PAYLOAD))
    await sut.wait_messages(messages, limit_us=messages * 8 + 400, recycle=(0,), pause_us=1)
    await sut.close([30, 31])
    await sut.take_records()

    # compare every popped buffer with the descriptor written on that lap
    popped = [buffer for _, buffer in sut.scoreboard.lane_pops.get(0, [])]
    posted = sut.driver.queues[0].posted
    want(popped == posted[:len(popped)], "a fetched descriptor differs from what the host wrote")
    dut._log.info("%d descriptors posted through a ring of 16, %d popped, each as written",
                  len(posted), len(popped))
    writes = [check.write_commands() - check.writes_marked for check in sut.bench.checks]
    dut._log.info("WRITE commands: channel A %d, channel B %d", *writes)
    await final_checks(sut, allowed_naks=(NakReason.NO_BUFFER,))


@cocotb.test()
async def datapath_reset_mid_traffic(dut):
    """CONTROL.DATAPATH_RESET during traffic, then the documented restart."""
    rng = random.Random(SEED + 8)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=16,
                                            cring_log2=12)})
    sut.verify_payload = False
    await sut.open([6])
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=None)
    for msn in range(1500):
        traffic.submit(6, msn, random_bytes(rng, rng.choice([2, 2, 2, 40, 300])))
    await sut.wait_messages(100, limit_us=400, pause_us=1)

    # hold the data path in reset while frames keep arriving
    bench = sut.bench
    bench.datapath_ready = False
    await sut.driver.set_control(sut.driver.control | nic.CONTROL_DATAPATH_RESET)
    asserted = now_ns()
    bench.reset_ns = asserted
    await Timer(3, "us")

    # stop the senders and follow the lanes with a fresh model
    bench.drain()
    bench.pumps.remove(traffic.pump)
    for link in bench.links:
        link.pending.clear()
        link.source.discard.value = 1
    stopped = now_ns()
    old = sut.scoreboard
    bench.probe_listeners.clear()
    bench.tx_listeners.clear()
    sut.scoreboard = Scoreboard(bench, old.model.queues)
    sut.scoreboard.arrivals = old.arrivals
    sut.scoreboard.traffic = traffic
    status = await sut.driver.read32(nic.STATUS)
    want(status & nic.STATUS_DATAPATH_IN_RESET and not status & nic.STATUS_DATAPATH_READY,
         f"STATUS {status:#x} while DATAPATH_RESET is 1")
    for check in bench.checks:
        want(check.storage.reset_seen.value == 1, f"channel {check.name} not in reset")
    for link in bench.links:
        link.source.discard.value = 0

    # release, with an SDRAM read waiting on the bus for DATAPATH_READY
    await sut.driver.set_control(sut.driver.control & ~nic.CONTROL_DATAPATH_RESET)
    released = now_ns()
    await sut.bus.read(nic.BUFFER_AREA, 2)
    served = now_ns()
    status = await sut.driver.read32(nic.STATUS)
    want(status & nic.STATUS_DATAPATH_READY, f"SDRAM read served before DATAPATH_READY, STATUS "
                                             f"{status:#x}")
    bench.datapath_ready = True
    dut._log.info("data path reset from %.1f to %.1f us, the SDRAM read held until %.1f us",
                  asserted / 1000, released / 1000, served / 1000)

    # check the registers the reset clears, and the connections
    bench.drain()
    writes_after = [len(check.model.writes) for check in bench.checks]
    queue = [await sut.driver.read32(nic.queue_offset(0, register))
             for register in (nic.QUEUE_CONFIG, nic.DRING_PRODUCER, nic.DRING_CONSUMER,
                              nic.CRING_CONSUMER, nic.CRING_PRODUCER)]
    want(queue[0] & 1 == 0, f"QUEUE_CONFIG {queue[0]:#x} still enabled")
    want(queue[1:] == [0, 0, 0, 0], f"ring indices {queue[1:]} after the reset")
    result, context = await sut.driver.read_context(6)
    want(result == 0 and (context >> 164) & 3 == State.CLOSED,
         f"connection 6 context state {(context >> 164) & 3} after the reset")
    counters = await sut.port_counters()
    dropped = sum(values["DROP_OVERFLOW"] for values in counters)
    inside = [sent for sent in traffic.sent
              if asserted <= sent.start_ps / 1000 and sent.item.arrival_ns - 96 <= stopped - 200]
    good = sum(values["FRAMES_GOOD"] for values in counters)
    dut._log.info("frames wholly inside the data-path reset: %d, counted as overflow: %d, "
                  "FRAMES_GOOD %d", len(inside), dropped, good)
    late = []
    if not dropped >= len(inside) > 0:
        late.append(f"{len(inside)} frames arrived wholly inside the data-path reset and "
                    f"{dropped} were counted as overflow")

    # check that no stale write reaches the SDRAM
    await Timer(5, "us")
    bench.drain()
    stale = [len(check.model.writes) - count for check, count in zip(bench.checks, writes_after)]
    want(stale == [0, 0], f"{stale} WRITE commands after the reset with no host traffic")

    # restart with rings from slot 0, OPEN and MSN 0
    sut.records.clear()
    sut.fills.clear()
    sut.strides.clear()
    sut.driver.queues.clear()
    await sut.configure_queue(0)
    await sut.open([6])
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=None)
    for msn in range(200):
        traffic.submit(6, msn, random_bytes(rng, 2))
    await sut.wait_messages(200, limit_us=300)
    await sut.check_payload()

    # Frames of the closed connection that arrive after the reset get NAK CLOSED
    await final_checks(sut, allowed_naks=(NakReason.CLOSED,))
    want(not late, "; ".join(late))


@cocotb.test()
async def host_interface_reset_mid_traffic(dut):
    """CONTROL.HOST_IF_RESET while traffic runs and the host polls, then an access in the
    first cycle after the release."""
    rng = random.Random(SEED + 9)
    messages = 500
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=16,
                                            cring_log2=12)})
    sut.verify_payload = False
    await sut.open([12])
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=None)
    for msn in range(messages):
        traffic.submit(12, msn, random_bytes(rng, 2))
    await sut.wait_messages(80, limit_us=300)

    driver = sut.driver
    watched = [nic.SCRATCH, nic.TICK_DIV, nic.ACK_COUNT, nic.port_offset(1, nic.MAC_LOW),
               nic.queue_offset(0, nic.QUEUE_CONFIG), nic.queue_offset(0, nic.CRING_BASE)]
    await driver.write32(nic.SCRATCH, 0x0BAD_F00D)
    before = [await driver.read32(offset) for offset in watched]

    # The reset beat completes in cycle k and write32 returns at the start of cycle k + 2.
    # The reset holds cycles k + 1 to k + 16, so an address phase in k + 16 is ignored
    # and one in k + 17 is served.
    await driver.write32(nic.CONTROL, driver.control | nic.CONTROL_HOST_IF_RESET)
    await sut.bus.idle(14)
    await sut.bus.ignored_access(nic.REGISTERS + nic.SCRATCH, cycles=4)

    await driver.write32(nic.CONTROL, driver.control | nic.CONTROL_HOST_IF_RESET)
    await sut.bus.ignored_access(nic.REGISTERS + nic.SCRATCH, cycles=8)
    await sut.bus.idle(6)
    value = await driver.read32(nic.ID)
    want(value == nic.ID_VALUE, f"first access after the reset read ID {value:#x}")
    after = [await driver.read32(offset) for offset in watched]
    want(after == before, f"registers {[hex(value) for value in before]} read "
                          f"{[hex(value) for value in after]} after the reset")
    interrupt = await driver.read32(nic.INT_STATUS)
    want(interrupt >> 30 & 1, f"INT_STATUS {interrupt:#x} without HOST_IF_RESET")
    await sut.wait_messages(messages, limit_us=400)
    await sut.check_payload()
    await final_checks(sut)


@cocotb.test()
async def port_clock_loss_mid_traffic(dut):
    """The receive clock of port 2 stops mid-frame: port 2 alone is reset, the others go on."""
    rng = random.Random(SEED + 10)
    messages = 900
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=16,
                                            cring_log2=12)},
                       transport=FAST_TIMERS)
    sut.verify_payload = False
    await sut.open([14, 15])
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=64)
    for msn in range(messages):
        traffic.submit(14, msn, random_bytes(rng, 2))
    await sut.wait_messages(150, limit_us=300)

    # stop the clock in the middle of a frame of port 2
    bench = sut.bench
    source = bench.links[2].source
    while int(source.rx_ctl.value) == 0:
        await RisingEdge(source.rxc)
    source.running.value = 0
    source.discard.value = 1
    stopped = now_ns()
    await Timer(3, "us")
    committed_other = [commit for commit in sut.scoreboard.packets()
                       if commit.op.port != 2 and commit.time_ns > stopped + 1000]
    control = await sut.driver.read32(nic.CONTROL)
    port_status = await sut.driver.read32(nic.port_offset(2, nic.PORT_STATUS))
    interrupt = await sut.driver.read32(nic.INT_STATUS)
    want(control >> 6 & 1, f"CONTROL {control:#x}: PORT_RESET[2] not set by the clock loss")
    want(port_status & nic.PORT_STATUS_IN_RESET and not port_status & nic.PORT_STATUS_UP,
         f"PORT_STATUS of port 2 {port_status:#x}")
    want(interrupt >> 18 & 1, f"INT_STATUS {interrupt:#x} without RX_CLOCK_LOST[2]")
    want(committed_other, "ports 0, 1 and 3 stalled while port 2 lost its clock")

    # restart the clock and release the port after CLOCK_ACTIVE
    source.discard.value = 0
    source.running.value = 1
    start = now_ns()
    while True:
        status = await sut.driver.read32(nic.port_offset(2, nic.PORT_STATUS))
        if status & 1:
            break
        want(now_ns() - start < 40_000, "port 2 clock not active 40 us after it returned")
        await Timer(1, "us")
    dut._log.info("port 2 clock active again %.1f us after it returned",
                  (now_ns() - start) / 1000)
    log = await sut.driver.error_log()
    want(any(code == 3 and index == 2 for code, index, _, _ in log),
         f"no RX_CLOCK_LOST entry for port 2 in the error log {log}")
    # start a frame in the first rxc cycle out of reset
    link = bench.links[2]
    link.source.discard.value = 1
    link.pending.clear()
    await Timer(200, "ns")
    link.source.discard.value = 0
    dut.hold_on_reset.value = 0b0100
    payload = random_bytes(rng, 2)
    traffic.messages[(15, 0)] = payload
    traffic.custom(15, 0, 0, 2, payload, 2, now_ns() - bench.lead_ns)
    bench.drain()
    waiting = link.source.finished.value.to_unsigned()
    first = link.frames[-1]
    await sut.driver.release_ports([2])
    await Timer(3, "us")
    dut.hold_on_reset.value = 0
    bench.drain()
    began = link.source.began_ps[waiting % 256].value.to_unsigned()
    opened = link.source.released_ps.value.to_unsigned()
    await sut.wait_messages(messages + 1, limit_us=messages * 2 + 600)
    placed = [commit for commit in sut.scoreboard.packets() if commit.sent is first]
    dut._log.info("port 2: receive reset released at %.1f ns, next frame began %.1f ns later, "
                  "placed by the lane: %s", opened / 1000, (began - opened) / 1000, bool(placed))
    want(0 <= began - opened <= 8000,
         "the frame waiting at the release did not start in the first rxc cycle")
    want(placed, "the frame that started in the first rxc cycle after the release was lost")
    statuses = [Record.unpack(data).status for entries in sut.records.values()
                for _, data, _ in entries if data[0] >> 1 & 3 == RecordType.MESSAGE]
    dut._log.info("port loss: %d messages OK, %d LOST", statuses.count(Status.OK),
                  statuses.count(Status.LOST))
    await sut.check_payload()
    await final_checks(sut)


@cocotb.test()
async def device_reset_mid_traffic(dut):
    """host_reset_n during traffic: the SDRAM is deselected and every register is reset."""
    rng = random.Random(SEED + 11)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=16)})
    await sut.open([6])
    traffic = sut.sender(skew_ns=(0, 300, 700, 1500), window=None)
    for msn in range(300):
        traffic.submit(6, msn, random_bytes(rng, 2))
    await sut.wait_messages(50, limit_us=300)
    await sut.driver.write32(nic.SCRATCH, 0x1234_5678)

    dut.host_reset_n.value = 0
    await Timer(1, "us")
    pins = (int(dut.sdram_a_cs_n.value), int(dut.sdram_a_cke.value),
            int(dut.sdram_b_cs_n.value), int(dut.sdram_b_cke.value))
    released = (int(dut.lad_oe.value), int(dut.ready_driven.value))
    await Timer(1, "us")
    dut.host_reset_n.value = 1
    sut.bench.datapath_ready = False
    await Timer(5, "us")
    await sut.driver.wait_for_id()
    scratch = await sut.driver.read32(nic.SCRATCH)
    control = await sut.driver.read32(nic.CONTROL)
    config = await sut.driver.read32(nic.queue_offset(0, nic.QUEUE_CONFIG))
    await sut.driver.wait_ready(limit_us=READY_LIMIT_US)
    sut.bench.datapath_ready = True
    dut._log.info("in the device reset: cs_n/cke A %d/%d, B %d/%d, LAD and READY_N driven %s",
                  *pins, released)
    want(released == (0, 0), "LAD or READY_N driven in the device reset")
    want((scratch, control, config) == (0, 0xF4, 0x0061_0440),
         f"SCRATCH {scratch:#x}, CONTROL {control:#x}, QUEUE_CONFIG {config:#x} after the "
         f"device reset")
    want(pins == (1, 0, 1, 0), f"SDRAM pins cs_n/cke {pins} in the device reset, deselected "
                               f"expected")
    sut.bench.pumps.clear()
    sut.bench.probe_listeners.clear()
    sut.bench.tx_listeners.clear()
    sut.bench.finish()


@cocotb.test()
async def checks_catch_planted_faults(dut):
    """Every scoreboard check fails on a planted fault, so a pass means something."""
    rng = random.Random(SEED + 12)
    sut = await system(dut, queues={0: dict(buffer_log2=16, stride_log2=6, buffers=8)})
    bench = sut.bench
    await sut.open([6])
    traffic = sut.sender(window=None)
    for msn in range(40):
        traffic.submit(6, msn, random_bytes(rng, rng.choice([2, 100])))
    caught = {}

    def planted(name, text, action):
        before = len(bench.errors)
        action()
        found = [line for line in bench.errors[before:] if text in line]
        caught[name] = bool(found)
        dut._log.info("planted %s: %s", name, found[0] if found else "NOT CAUGHT")
        del bench.errors[before:]

    # flip one expected payload byte
    sut.planted = "payload"
    before = len(bench.errors)
    await sut.wait_messages(40, limit_us=300)
    found = [line for line in bench.errors[before:] if "differ from the model" in line]
    caught["payload byte"] = bool(found)
    dut._log.info("planted payload byte: %s", found[0] if found else "NOT CAUGHT")
    del bench.errors[before:]

    # change one bit of a record the host read
    index, data, _ = sut.records[0][0]
    bad = bytearray(data)
    bad[8] ^= 0x01
    sut.scoreboard.host_record(0, index + 4096, bytes(bad), 256)
    _, extra = sut.scoreboard.record_report()
    caught["record bit"] = any(entry[2] == bytes(bad) for entry in extra)
    dut._log.info("planted record bit: %s", "caught" if caught["record bit"] else "NOT CAUGHT")
    sut.scoreboard.host_records = [entry for entry in sut.scoreboard.host_records
                                   if entry[2] != bytes(bad)]

    # offer a NAK the model never made and an ACK state it never requested
    nak = TxFrame(port=1, end_ns=now_ns(), data=b"", kind="nak", connection=6, msn=3, length=2,
                  payload_length=2, reason=NakReason.SET_FULL, base=0)
    sut.scoreboard.traffic = None
    sut.scoreboard.take_tx(nak)
    _, unmatched = sut.scoreboard.nak_report()
    caught["NAK frame"] = nak in unmatched
    sut.scoreboard.unmatched_nak_frames.remove(nak)
    sut.scoreboard.nak_frames.remove(nak)
    planted("ACK state", "never requested",
            lambda: sut.scoreboard.take_tx(TxFrame(port=0, end_ns=now_ns(), data=b"",
                                                   kind="ack", connection=6, msn=5,
                                                   bitmap=0x10)))
    sut.scoreboard.ack_frames.pop()
    sut.scoreboard.traffic = traffic

    # change a stored SDRAM word behind the model's back and read it
    check = bench.checks[0]
    location = None
    for index in range(0, 64, 8):
        address = nic.BUFFER_AREA + 0x8000 + index
        if nic_channel(address) == 0:
            location = address
            break
    local = ((location >> 7) << 6) | (location & 0x3F)
    row, bank, column = local >> 15, (local >> 13) & 3, (local >> 3) & 0x3FF
    slot = (row << 12) | (bank << 10) | column
    mismatches = len(check.drive_mismatches)
    word = check.storage.storage[slot].value.to_unsigned()
    check.storage.storage[slot].value = word ^ 0x8000
    await sut.driver.read_memory(location, 8)
    await Timer(2, "us")
    bench.drain()
    caught["SDRAM data"] = len(check.drive_mismatches) > mismatches
    dut._log.info("planted SDRAM data: %s", "caught" if caught["SDRAM data"] else "NOT CAUGHT")
    check.storage.storage[slot].value = word
    await Timer(1, "us")
    bench.drain()
    check.mark()

    # read beyond the stored SDRAM rows
    await sut.driver.read_memory(nic.BUFFER_END + 0x100, 8)
    await Timer(1, "us")
    caught["row beyond the storage"] = any("beyond the stored rows" in line
                                           for line in check.problems()
                                           + bench.checks[1].problems())
    for each in bench.checks:
        each.storage.out_of_window.value = 0
        each.mark()

    # make READY_N look driven while the device is not selected
    misdriven = dut.ready_misdriven.value.to_unsigned()
    dut.plant_ready.value = 1
    await Timer(50, "ns")
    dut.plant_ready.value = 0
    await Timer(20, "ns")
    caught["READY_N outside an access"] = dut.ready_misdriven.value.to_unsigned() > misdriven
    bench.ready_misdriven = dut.ready_misdriven.value.to_unsigned()

    # decode a transmit frame with a bad FCS
    good = sut.scoreboard.ack_frames[-1] if sut.scoreboard.ack_frames else None
    if good is not None:
        raw = bytearray(good.data)
        raw[-1] ^= 0x80
        decoded = bench.decode_tx(good.port, bytes(raw), len(raw), 0, now_ns())
        caught["transmit FCS"] = decoded.problem == "bad FCS"
    else:
        caught["transmit FCS"] = False

    # move the model's payload address by one line
    scoreboard = sut.scoreboard
    scoreboard.plant_move = True
    before = len(bench.errors)
    traffic.submit(6, 40, random_bytes(rng, 2))
    await sut.wait_messages(41, limit_us=100)
    caught["lane move address"] = any("move address" in line for line in bench.errors[before:])
    del bench.errors[before:]
    scoreboard.plant_move = False

    # book a CLOSE fill that no MESSAGE records add up to
    before = len(bench.errors)
    sut.fills[(0, 0x123000)] = 5
    sut.check_accounting()
    caught["stride accounting"] = any("CLOSE fill" in line for line in bench.errors[before:])
    del bench.errors[before:]
    del sut.fills[(0, 0x123000)]

    # rate a lane that commits one packet every 200 ns
    fake = [SimpleNamespace(port=index % 4, item=SimpleNamespace(arrival_ns=168 * index))
            for index in range(400)]
    slow = [SimpleNamespace(time_ns=200 * index + 100, sent=item)
            for index, item in enumerate(fake)]
    caught["headline rate"] = headline_rates(fake, slow)["committed"] < HEADLINE_TARGET

    for name, found in caught.items():
        dut._log.info("planted %s: %s", name, "caught" if found else "NOT CAUGHT")
    missed = [name for name, found in caught.items() if not found]
    want(not missed, f"planted faults not caught: {missed}")
    await final_checks(sut)


def nic_channel(address):
    channel = 0
    for bit in range(6, 13):
        channel ^= (address >> bit) & 1
    return channel


TEST_COUNT = 12


def check_results(path, known_misses=()):
    """Every test ran once and passed, except known misses, which must run and fail."""
    from xml.etree import ElementTree

    names = [name for name, value in globals().items() if value.__class__.__name__ == "Test"]
    seen = {}
    for case in ElementTree.parse(path).iter("testcase"):
        failed = any(True for _ in case.iter("failure")) or any(True for _ in case.iter("error"))
        skipped = any(True for _ in case.iter("skipped"))
        seen[case.get("name", "")] = "failed" if failed else "skipped" if skipped else "passed"
    problems = []
    for name in names:
        state = seen.get(name, "missing")
        if name in known_misses:
            print(f"test_system: {name:36s} KNOWN MISS {state}", flush=True)
            if state != "failed":
                problems.append(f"{name} is a known miss but {state}")
            continue
        print(f"test_system: {name:36s} {state}", flush=True)
        if state != "passed":
            problems.append(f"{name} {state}")
    if len(names) != TEST_COUNT:
        problems.append(f"{len(names)} tests in the module, {TEST_COUNT} expected")
    return problems


def test_results_check_rejects_bad_files(tmp_path):
    """The result check fails a failed, an empty, a short and a cut results file."""
    passed = (HERE.parents[1] / "tests" / "cases" / "system" / "results_passed.xml").read_text()
    assert not check_results(HERE.parents[1] / "tests" / "cases" / "system" /
                             "results_passed.xml"), "results_passed.xml rejected"
    cases = {
        "failed": passed.replace('name="random_orders" classname="test_system" time="1.0" '
                                 'sim_time_ns="1000.0" />',
                                 'name="random_orders" classname="test_system" time="1.0" '
                                 'sim_time_ns="1000.0"><failure error_msg="planted" />'
                                 '</testcase>'),
        "empty": "\n".join(line for line in passed.splitlines() if "<testcase" not in line),
        "short": "\n".join(line for line in passed.splitlines() if "single_lane_queue" not in line),
        "cut": passed[:len(passed) // 2],
    }
    for name, text in cases.items():
        path = tmp_path / f"results_{name}.xml"
        path.write_text(text)
        try:
            problems = check_results(path)
        except Exception as error:
            problems = [f"unreadable: {error}"]
        print(f"test_system: {name} results file rejected: {problems[:1]}", flush=True)
        assert problems, f"{name} results file accepted"


def test_system():
    """Build with Verilator and run every cocotb test above."""
    from cocotb_tools.runner import VerilatorControlFile, get_runner

    root = Path(os.environ.get("RTL_ROOT", HERE.parents[1]))
    build = Path(os.environ.get("BUILD_DIR", root / "build" / "system"))
    sources = [VerilatorControlFile(str(HERE / "public.vlt"))]
    sources += sorted((root / "sim").glob("ecp5_primitives*.v"))
    sources += sorted((root / "rtl").glob("*/*.v"))
    sources += [HERE / name for name in ("rgmii_source.v", "rgmii_sink.v", "sdram_storage.v",
                                         "lane_probe.v", "rate_probe.v",
                                         "system_harness.v")]
    print(f"test_system: building {len(sources)} sources in {build}", flush=True)

    runner = get_runner("verilator")
    runner.build(sources=sources, hdl_toplevel="system_harness", build_dir=build,
                 build_args=["--no-public-flat-rw", "--timing", "-Wno-fatal", "-O3",
                             "--x-assign", "fast", "--x-initial", "fast",
                             "-j", str(min(os.cpu_count() or 1, 8))],
                 parameters={"SDRAM_POWER_UP_CYCLES": POWER_UP_CYCLES},
                 timescale=("1ps", "1ps"))
    results = build / "results.xml"
    results.unlink(missing_ok=True)
    try:
        runner.test(hdl_toplevel="system_harness", test_module="test_system", test_dir=build,
                    build_dir=build, results_xml=str(results),
                    extra_env={"SYSTEM_POWER_UP_CYCLES": str(POWER_UP_CYCLES)})
    except SystemExit:
        pass

    # A missing or short results file fails as well as a failed test
    known = [name for name in os.environ.get("SYSTEM_KNOWN_MISSES", "").split(",") if name]
    assert results.exists(), "no results file"
    problems = check_results(results, known)
    assert not problems, "; ".join(problems)


if __name__ == "__main__":
    test_system()

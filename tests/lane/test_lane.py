# Placement lane tests
import json
import os
import random
from pathlib import Path

import cocotb
from lane_bench import CORE_MHZ, MAX_PAYLOAD, BenchError, LaneBench, lane_number
from refmodel import (FLAG_ACK_REQUEST, Context, Drop, HostOp, NakReason,
                      Outcome, Packet, RecordType, State, Status, overflow_set)
from trace_replay import replay

SEED = int(os.environ.get("LANE_SEED", "1"))
LONG = os.environ.get("LANE_LONG", "0") == "1"

# headline load: minimum-size frames on four ports, one connection
HEADLINE_PACKETS_PER_SECOND = 5.95e6
LOOP_CYCLES = 8

RETRYABLE = (NakReason.WINDOW, NakReason.SET_FULL, NakReason.NO_BUFFER,
             NakReason.RING_FULL)

# queue sizes used by the tests: (buffer log2, stride log2)
QUEUES = {
    0: (16, 6),
    1: (20, 6),
    2: (16, 8),
    3: (12, 9),
    4: (12, 6),
    5: (14, 7),
    6: (17, 11),
}


def want(condition, text):
    if not condition:
        raise BenchError(text)


async def deliver(bench, items, rounds=20):
    # send NAKed packets again, as the sender library does, until none is refused
    for _ in range(rounds):
        await bench.drain()
        refused = [item for item in items
                   if item.result.nak and item.result.nak.reason in RETRYABLE]
        if not refused:
            return
        bench.log.info(f"sending {len(refused)} NAKed packets again")
        items = [bench.retransmit(item) for item in refused]
    raise BenchError(f"packets still refused after {rounds} rounds")


def outcomes(items):
    return [item.result.outcome for item in items]


def records_of(item, kind=None):
    return [record for record in item.result.records
            if kind is None or record.type == kind]


async def bench_for(dut, **options):
    options.setdefault("queues", QUEUES)
    bench = LaneBench(dut, **options)
    bench.rng = random.Random(SEED)
    await bench.start()
    return bench


@cocotb.test()
async def reset_then_first_packet(dut):
    bench = LaneBench(dut, queues=QUEUES)
    bench.rng = random.Random(SEED)
    first = bench.connection(3)

    # hold a command and a packet valid through reset and into its first free cycle
    bench.command(HostOp.OPEN, first, 2)
    early = bench.packet(first, 0, 0, 40)
    bench.posts_after_reset = [(2, 2)]
    await bench.start(reset_cycles=12, probe=False)
    bench.log.info("reset released with OPEN and a packet already valid")
    await bench.drain(limit=20000)
    bench.log.info(f"packet held through reset: {early.result.outcome}"
                   f"{' ' + early.result.nak.reason.name if early.result.nak else ''}")

    # first packet after the open
    packet = bench.packet(first, 0, 0, 40)
    await bench.drain()
    if early.result.outcome == Outcome.ACCEPTED:
        want(packet.result.drop == Drop.STALE, "repeat of MSN 0 below base should be stale")
    else:
        want(packet.result.outcome == Outcome.ACCEPTED, "first packet after OPEN not placed")
    await bench.run_command(HostOp.READ, first, expect=Outcome.DONE)

    # reset in mid-traffic
    connections = [bench.connection(index) for index in range(4, 8)]
    for connection in connections:
        await bench.open(connection, 0)
    bench.post(0, 4)
    for msn in range(12):
        for connection in connections:
            bench.message(connection, msn, 3000 if msn % 3 else 200)
    while len(bench.pending_packets) < 3:
        await bench.cycles(1)
    bench.log.info(f"reset with {len(bench.pending_packets)} packets in flight and "
                   f"{len(bench.pkt_queue)} waiting")
    bench.posts_after_reset = [(0, 2)]
    bench.begin_reset(cycles=6)
    await bench.cycles(2)
    bench.command(HostOp.OPEN, connections[0], 0)
    await bench.end_of_reset()
    await bench.drain(limit=20000)

    # nothing survives the reset
    for connection in connections:
        item = await bench.run_command(HostOp.READ, connection, expect=Outcome.DONE)
        bench.log.info(f"connection {connection} after reset: state "
                       f"{Context.unpack(item.result.context).state.name}")
    item = await bench.run_command(HostOp.READ, first, expect=Outcome.DONE)
    want(item.result.context == 0, "context survived the reset")
    bench.finish()


@cocotb.test()
async def single_packet_message(dut):
    bench = await bench_for(dut)
    connection = bench.connection(9)
    await bench.open(connection, 2)
    bench.post(2, 2)

    sizes = [1, 2, 64, 255, 256, 257, 1000, MAX_PAYLOAD]
    items = []
    for msn, size in enumerate(sizes):
        flags = FLAG_ACK_REQUEST if msn == 3 else 0
        items.append(bench.packet(connection, msn, 0, size, flags=flags))
    await bench.drain()

    for item in items:
        want(item.result.outcome == Outcome.ACCEPTED, f"MSN {item.msn} not accepted")
        messages = records_of(item, RecordType.MESSAGE)
        want(len(messages) == 1 and messages[0].status == Status.OK,
             f"MSN {item.msn} did not complete at once")
    want(items[3].result.ack.immediate, "ACK_REQUEST did not ask for an immediate ACK")
    want(bench.model.context(connection).base == len(sizes), "base did not advance")
    await bench.run_command(HostOp.READ, connection, expect=Outcome.DONE)
    bench.log.info(f"{len(items)} single-packet messages matched the model")
    bench.finish()


@cocotb.test()
async def multi_packet_random_order(dut):
    bench = await bench_for(dut)
    rng = bench.rng

    # MSN 7 behind a fill of 40 units, last packet first
    example = bench.connection(2)
    await bench.open(example, 2)
    bench.post(2, addresses=[0x0400_0000])
    lengths = [256] * 6 + [1024]
    for msn, length in enumerate(lengths):
        bench.packet(example, msn, 0, length)
    await bench.drain()
    want(bench.model.context(example).class0_fill == 40, "fill before MSN 7 is not 40")
    third = bench.packet(example, 7, 2912, 3000, port=2)
    first = bench.packet(example, 7, 0, 3000, port=0)
    second = bench.packet(example, 7, 1456, 3000, port=1)
    await bench.drain()
    want([third.result.move.address, first.result.move.address, second.result.move.address]
         == [0x0400_1560, 0x0400_0A00, 0x0400_0FB0], "example payload addresses differ")
    record = second.result.records[0]
    words = record.words()
    want(words[1:] == [7, 0x8050_4000, 0x0018_0BB8], f"example record words {words}")
    want(words[0] == (2 << 7) | (example << 11), f"example record word 0 {words[0]:#x}")
    bench.log.info("three-packet example with fixed addresses and record words matched")

    # several connections, packets of several messages shuffled together
    connections = [bench.connection(index) for index in range(10, 16)]
    for connection in connections:
        await bench.open(connection, 0)
    bench.post(0, 12)
    packets = []
    for connection in connections:
        for msn in range(6):
            length = rng.choice([1457, 2912, 3000, 4400, 9000, 20000])
            for offset in range(0, length, MAX_PAYLOAD):
                packets.append((connection, msn, offset, length))
    rng.shuffle(packets)
    items = [bench.packet(connection, msn, offset, length, port=rng.randrange(4))
             for connection, msn, offset, length in packets]
    bench.log.info(f"{len(items)} packets of {6 * len(connections)} messages in random order")
    await deliver(bench, items)
    for connection in connections:
        want(bench.model.context(connection).base == 6, f"connection {connection} incomplete")
    bench.finish()


@cocotb.test()
async def back_to_back_one_connection(dut):
    bench = await bench_for(dut)
    connection = bench.connection(17)
    await bench.open(connection, 1)
    bench.post(1, 2)

    # minimum-size frames carry two payload bytes
    count = 400 if LONG else 160
    start = len(bench.accept_cycles)
    items = [bench.packet(connection, msn, 0, 2, port=msn & 3) for msn in range(count)]
    await bench.drain()
    want(bench.model.context(connection).base == count, "base did not follow every message")

    # one message in two-byte packets, hit after hit on the same entry
    offsets = list(range(0, 256, 2))
    bench.rng.shuffle(offsets)
    middle = len(bench.accept_cycles)
    parts = [bench.packet(connection, count, offset, 256, payload=bytes([offset & 0xFF, 7]),
                          port=offset & 3)
             for offset in offsets]
    await bench.drain()
    want(all(outcome == Outcome.ACCEPTED for outcome in outcomes(items + parts)),
         "a back-to-back packet was not placed")
    want(bench.model.context(connection).base == count + 1, "hits did not complete the message")

    # issue rate, skipping the first packets while the pipeline fills
    for label, cycles in (("new messages", bench.accept_cycles[start:middle]),
                          ("hits on one entry", bench.accept_cycles[middle:])):
        steady = [cycle for cycle, _ in cycles][4:]
        gaps = [later - earlier for earlier, later in zip(steady, steady[1:])]
        average = (steady[-1] - steady[0]) / (len(steady) - 1)
        rate = CORE_MHZ * 1e6 / average
        bench.log.info(f"{label}: {len(steady)} packets, {average:.2f} cycles each, worst "
                       f"gap {max(gaps)} cycles, {rate / 1e6:.2f} M packets/s at "
                       f"{CORE_MHZ:.0f} MHz, {rate / HEADLINE_PACKETS_PER_SECOND:.2f} "
                       f"times the headline load")
        want(max(gaps) <= LOOP_CYCLES, f"{label}: a packet waited {max(gaps)} cycles")
        want(rate >= HEADLINE_PACKETS_PER_SECOND, f"{label}: issue rate below the headline load")
    bench.finish()


@cocotb.test()
async def many_connections_interleaved(dut):
    bench = await bench_for(dut)
    rng = bench.rng
    connections = [bench.connection(index) for index in range(100, 132)]
    for index, connection in enumerate(connections):
        await bench.open(connection, index % 3)
    for queue in range(3):
        bench.post(queue, 24)

    start = len(bench.accept_cycles)
    messages = 8
    items = []
    for msn in range(messages):
        batch = []
        for connection in connections:
            length = rng.choice([2, 60, 700, 1456, 1800, 3000])
            batch.extend((connection, msn, offset, length)
                         for offset in range(0, length, MAX_PAYLOAD))
        rng.shuffle(batch)
        for connection, msn_value, offset, length in batch:
            items.append(bench.packet(connection, msn_value, offset, length,
                                      port=rng.randrange(4)))
    await deliver(bench, items)
    for connection in connections:
        want(bench.model.context(connection).base == messages,
             f"connection {connection} incomplete")
    accepted = [cycle for cycle, _ in bench.accept_cycles[start:]]
    average = (accepted[-1] - accepted[0]) / (len(accepted) - 1)
    bench.log.info(f"{len(accepted)} packets over {len(connections)} connections, "
                   f"{average:.2f} cycles per packet")
    bench.finish()


@cocotb.test()
async def stride_packing_and_close(dut):
    bench = await bench_for(dut)
    connection = bench.connection(20)
    queue = 3
    await bench.open(connection, queue)
    bench.post(queue, 6)

    # 4 KB buffer of eight 512-byte strides
    plan = [(100, "fits"), (1000, "fits"), (2048, "fits"), (600, "no fit"),
            (1400, "fits"), (1456, "fills"), (64, "fresh")]
    items = []
    for msn, (length, _) in enumerate(plan):
        items.append(bench.packet(connection, msn, 0, length))
    await bench.drain()
    kinds = [[record.type.name for record in item.result.records] for item in items]
    bench.log.info(f"records per message: {kinds}")
    want(kinds[3] == ["CLOSE", "MESSAGE"], "no close before the message that does not fit")
    want(items[3].result.records[0].offset == 56, "closed fill is not 7 strides")
    want(kinds[5] == ["CLOSE", "MESSAGE"], "full buffer not closed with its last message")
    want(items[5].result.records[0].offset == 64, "full buffer fill is not 64 units")

    # a multi-packet message that fills a fresh buffer exactly
    whole = bench.message(connection, len(plan), 4096, order=[2, 0, 1])
    await bench.drain()
    kinds = [record.type.name for record in whole[0].result.records]
    want(kinds == ["CLOSE", "CLOSE"], f"two closes expected, got {kinds}")
    want(whole[-1].result.records[0].strides == 8, "4 KB message did not take 8 strides")
    bench.packet(connection, len(plan) + 1, 0, 700)
    await bench.drain()
    bench.log.info(f"buffers popped: {[hex(a) for a in bench.model.popped[queue]]}")
    bench.finish()


@cocotb.test()
async def length_error(dut):
    bench = await bench_for(dut)
    connection = bench.connection(21)
    await bench.open(connection, 4)
    bench.post(4, 2)

    # 4 KB buffers: MSN 0 is too long and completes at once, MSN 2 is too long above base
    lost_in_middle = bench.message(connection, 0, 5000, order=[1, 0, 3, 2])
    bench.packet(connection, 1, 0, 300)
    above_base = bench.message(connection, 3, 4097, order=[2, 0, 1])
    await bench.drain()
    first = lost_in_middle[0].result
    want(first.records[0].status == Status.LENGTH and first.records[0].length == 5000,
         "no LENGTH completion")
    want(first.move.length == 0, "payload of a LENGTH message was moved")
    want([item.result.drop for item in lost_in_middle[1:]] == [Drop.STALE] * 3,
         "later packets of a LENGTH message at base should be stale")
    want(above_base[0].result.records[0].status == Status.LENGTH, "no LENGTH above base")
    want([item.result.drop for item in above_base[1:]] == [Drop.DUPLICATE] * 2,
         "later packets of a LENGTH message above base should be duplicates")
    bench.log.info("LENGTH completions and their discards matched")
    bench.finish()


@cocotb.test()
async def no_buffer(dut):
    bench = await bench_for(dut)
    connection = bench.connection(22)
    queue = 3
    await bench.open(connection, queue)

    # nothing posted yet
    refused = bench.packet(connection, 0, 0, 300)
    await bench.drain()
    want(refused.result.nak.reason == NakReason.NO_BUFFER, "no NAK NO_BUFFER on an empty FIFO")
    want(not refused.result.records, "nothing to close, yet a record")
    bench.post(queue, 1)
    again = bench.retransmit(refused)
    await bench.drain()
    want(again.result.outcome == Outcome.ACCEPTED, "retransmission after a post not placed")

    # buffer partly filled and FIFO empty: the close stands, the packet does not
    bench.packet(connection, 1, 0, 1400)
    refused = bench.packet(connection, 2, 0, 3000)
    await bench.drain()
    want(refused.result.nak.reason == NakReason.NO_BUFFER, "no NAK NO_BUFFER")
    want([record.type for record in refused.result.records] == [RecordType.CLOSE],
         "the buffer was not closed with the NAK")
    bench.post(queue, 1)
    again = bench.retransmit(refused)
    await bench.drain()
    want(again.result.outcome == Outcome.ACCEPTED, "retransmission not placed")

    # no ring slot: NO_BUFFER keeps the buffer
    bench.packet(connection, 2, 1456, 3000)
    bench.packet(connection, 2, 2912, 3000)
    await bench.drain()
    bench.take_credits(queue, bench.credits[queue])
    refused = bench.packet(connection, 3, 0, 3000)
    await bench.drain()
    want(refused.result.nak.reason == NakReason.NO_BUFFER and not refused.result.records,
         "NO_BUFFER without a ring slot must not close")
    bench.consume(queue, bench.ring_entries)
    bench.post(queue, 1)
    bench.retransmit(refused)
    await bench.drain()
    await bench.run_command(HostOp.READ, connection, expect=Outcome.DONE)
    bench.log.info("NO_BUFFER cases matched")
    bench.finish()


@cocotb.test()
async def ring_full_then_retry(dut):
    bench = await bench_for(dut)
    connection = bench.connection(23)
    queue = 3
    await bench.open(connection, queue)
    bench.post(queue, 3)

    # 4 KB buffer of eight 512-byte strides, five taken
    bench.packet(connection, 0, 0, 100)
    bench.packet(connection, 1, 0, 2000)
    await bench.drain()
    before = (await bench.run_command(HostOp.READ, connection)).result.context

    # no slot: completions are refused, a packet that needs no record goes in
    bench.take_credits(queue, bench.credits[queue])
    single = bench.packet(connection, 2, 0, 100)
    last = bench.packet(connection, 1, 1456, 2000)
    await bench.drain()
    want(single.result.nak.reason == NakReason.RING_FULL, "no RING_FULL for a single packet")
    want(last.result.nak.reason == NakReason.RING_FULL, "no RING_FULL for a completing packet")
    after = (await bench.run_command(HostOp.READ, connection)).result.context
    want(before == after, "RING_FULL changed the context")
    middle = bench.packet(connection, 3, 0, 1000, payload=bytes(range(250)) * 2)
    await bench.drain()
    want(middle.result.outcome == Outcome.ACCEPTED, "packet that needs no slot was refused")
    await bench.run_command(HostOp.CLOSE, connection, expect=Outcome.RETRY)

    # one slot where a close and a message need two
    bench.consume(queue, 1)
    pair = bench.packet(connection, 4, 0, 1000)
    await bench.drain()
    want(pair.result.nak.reason == NakReason.RING_FULL, "one slot taken for two records")

    # clean retry with every slot back
    bench.consume(queue, bench.ring_entries - bench.credits[queue])
    retries = [bench.retransmit(item) for item in (single, last, pair)]
    bench.packet(connection, 3, 500, 1000, payload=bytes(500))
    await bench.drain()
    want(all(item.result.outcome == Outcome.ACCEPTED for item in retries),
         "a retry was not placed")
    want(bench.model.context(connection).base == 5, "retries did not complete MSN 1 to 4")
    want([record.type for record in retries[0].result.records]
         == [RecordType.CLOSE, RecordType.MESSAGE], "MSN 2 should fill the buffer exactly")

    # a sweep without a slot leaves the idle buffer for a later pass
    bench.take_credits(queue, bench.credits[queue])
    bench.set_tick(4 << 8)
    await bench.sweep()
    want(bench.model.context(connection).class0_valid, "idle close without a ring slot")
    bench.consume(queue, bench.ring_entries)
    await bench.sweep()
    want(not bench.model.context(connection).class0_valid, "idle close not retried")

    # commands that must post a CLOSE wait for a slot as well
    bench.packet(connection, 5, 0, 100)
    await bench.drain()
    bench.take_credits(queue, bench.credits[queue])
    await bench.run_command(HostOp.CLOSE, connection, expect=Outcome.RETRY)
    await bench.run_command(HostOp.FORCE_CLOSE, connection, expect=Outcome.RETRY)
    bench.consume(queue, bench.ring_entries)
    await bench.run_command(HostOp.CLOSE, connection, expect=Outcome.DONE)
    bench.log.info("RING_FULL cases matched")
    bench.finish()


def shared_set_members(bench, first, count=5, span=400):
    """Connections from index first on, with one MSN each in one overflow set."""
    target_set = overflow_set(bench.connection(first), 9)
    members = []
    for index in range(first, first + span):
        connection = bench.connection(index)
        for msn in range(1, 64):
            if overflow_set(connection, msn) == target_set:
                members.append((connection, msn))
                break
        if len(members) == count:
            return members
    raise BenchError(f"no {count} connections share an overflow set")


@cocotb.test()
async def set_full_by_overflow_collision(dut):
    bench = await bench_for(dut)

    # five connections with one MSN each in the same overflow set
    target_set = overflow_set(bench.connection(1), 9)
    members = shared_set_members(bench, 1)
    bench.log.info(f"overflow set {target_set}: (connection, MSN) {members}")
    for connection, _ in members:
        await bench.open(connection, 2)
    bench.post(2, 6)

    # home entries busy with MSN 0, then one message each into the shared set
    for connection, _ in members:
        bench.packet(connection, 0, 0, 3000)
    placed = [bench.packet(connection, msn, 0, 3000) for connection, msn in members]
    await bench.drain()
    want(all(item.result.outcome == Outcome.ACCEPTED for item in placed[:4]),
         "four ways not filled")
    want(placed[4].result.nak.reason == NakReason.SET_FULL, "fifth message not refused SET_FULL")
    ways = [entry.connection if entry else None
            for entry in bench.model.overflow[bench.lane][target_set]]
    bench.log.info(f"overflow set {target_set} holds connections {ways}")

    # free way 1, then the refused packet takes it
    connection, msn = members[1]
    bench.packet(connection, msn, 1456, 3000)
    bench.packet(connection, msn, 2912, 3000)
    again = bench.retransmit(placed[4])
    await bench.drain()
    want(again.result.outcome == Outcome.ACCEPTED, "retry after a way was freed not placed")
    want(bench.model.overflow[bench.lane][target_set][1].connection == members[4][0],
         "the retry did not take the lowest free way")

    # finish every message
    for connection, msn in members:
        for message in (0, msn):
            entry = bench.model.entry(connection, message)
            if entry is not None:
                for offset in range(1456, 3000, 1456):
                    bench.packet(connection, message, offset, 3000)
    await bench.drain()
    for connection, msn in members:
        want(bench.model.entry(connection, msn) is None, "an entry stayed behind")
    bench.log.info("SET_FULL case matched")
    bench.finish()


@cocotb.test()
async def window_stale_duplicate(dut):
    bench = await bench_for(dut)
    connection = bench.connection(24)
    await bench.open(connection, 2)
    bench.post(2, 2)
    checks = []

    def expect_drop(item, drop):
        checks.append((item, lambda result: result.drop == drop, drop.name))

    def expect_nak(item, reason):
        checks.append((item, lambda result: result.nak and result.nak.reason == reason,
                       reason.name))

    expect_nak(bench.packet(connection, 64, 0, 10), NakReason.WINDOW)
    expect_nak(bench.packet(connection, 0x7FFF_FFFF, 0, 10), NakReason.WINDOW)
    expect_drop(bench.packet(connection, 0x8000_0000, 0, 10), Drop.STALE)
    expect_drop(bench.packet(connection, 0xFFFF_FFFF, 0, 10), Drop.STALE)
    for msn in range(4):
        bench.packet(connection, msn, 0, 100)
    expect_drop(bench.packet(connection, 1, 0, 100), Drop.STALE)
    bench.packet(connection, 5, 0, 100)
    expect_drop(bench.packet(connection, 5, 0, 100), Drop.DUPLICATE)
    duplicate = bench.packet(connection, 5, 0, 100, flags=FLAG_ACK_REQUEST)
    expect_drop(duplicate, Drop.DUPLICATE)
    expect_nak(bench.packet(connection, 68, 0, 10), NakReason.WINDOW)
    bench.packet(connection, 67, 0, 10)

    # inconsistent packets of an entry
    bench.packet(connection, 6, 0, 3000)
    expect_drop(bench.packet(connection, 6, 1456, 2999), Drop.INCONSISTENT)
    bench.packet(connection, 6, 1456, 3000)
    expect_drop(bench.packet(connection, 6, 1400, 3000), Drop.INCONSISTENT)
    bench.packet(connection, 6, 2912, 3000)
    await bench.drain()
    for item, test, name in checks:
        want(test(item.result), f"MSN {item.msn} offset {item.offset}: expected {name}, "
                                f"model gave {item.result.outcome}")
    want(duplicate.result.ack is not None and duplicate.result.ack.immediate,
         "duplicate with ACK_REQUEST did not ask for an immediate ACK")
    bench.log.info(f"{len(checks)} window, stale and duplicate cases matched")
    bench.finish()


def judge(bench, problems, what):
    for line in problems:
        bench.log.error(line)
    want(not problems, f"{len(problems)} {what} differ, first: {problems[0] if problems else ''}")


def claim_problems(cases):
    """Each (label, item, void, records, pop, close) against the claim the item made in C2,
    where None leaves a field unchecked."""
    problems = []
    for label, item, *wanted in cases:
        claim = item.claim
        if claim is None:
            problems.append(f"{label}: no claim in C2")
            continue
        got = (claim.void, claim.records, claim.pop, claim.close)
        for name, value, want_value in zip(("claim_void", "claim_records", "claim_pop",
                                            "claim_close"), got, wanted):
            if want_value is not None and value != want_value:
                problems.append(f"{label}: {name} {value}, {want_value} expected")
    return problems


@cocotb.test()
async def claim_void_exact(dut):
    bench = await bench_for(dut)
    connection = bench.connection(26)
    await bench.open(connection, 0)
    bench.post(0, 2)
    cases = []

    def expect(label, item, void, records=None):
        cases.append((label, item, int(void), records, None, None))

    # MSN 0 and 1 complete, so base is 2
    expect("first message", bench.packet(connection, 0, 0, 10), False, 1)
    expect("second message", bench.packet(connection, 1, 0, 10), False, 1)
    expect("probe of base - 1", bench.packet(connection, 1, 0, 10, flags=FLAG_ACK_REQUEST), True)
    expect("probe far behind", bench.packet(connection, 0x8000_0002, 0, 10), True)
    expect("beyond the window", bench.packet(connection, 2 + 64, 0, 10), True)
    expect("last MSN of the window", bench.packet(connection, 2 + 63, 0, 10), False, 1)
    expect("duplicate", bench.packet(connection, 2 + 63, 0, 10), True)
    expect("duplicate with ACK_REQUEST",
           bench.packet(connection, 2 + 63, 0, 10, flags=FLAG_ACK_REQUEST), True)

    # an entry, its overrun and a packet of another length
    expect("first packet of an entry", bench.packet(connection, 3, 0, 3000), False, 0)
    expect("other length", bench.packet(connection, 3, 1456, 2999), True)
    expect("second packet", bench.packet(connection, 3, 1456, 3000), False, 0)
    expect("overrun", bench.packet(connection, 3, 1400, 3000), True)
    expect("last packet", bench.packet(connection, 3, 2912, 3000), False, 1)
    await bench.drain()
    judge(bench, claim_problems(cases), "claims")
    bench.log.info(f"claim_void of {len(cases)} packets matched, {bench.claim_checks} claims "
                   f"checked against their operations")
    bench.finish()


@cocotb.test()
async def set_full_claims(dut):
    bench = await bench_for(dut)
    cases = []

    # 4 KB buffers of 512-byte strides: the fifth message needs a fresh buffer and has one
    members = shared_set_members(bench, 40)
    for connection, _ in members:
        await bench.open(connection, 3)
    spare = bench.connection(1000)
    await bench.open(spare, 3)
    bench.post(3, 10)
    for connection, _ in members:
        bench.packet(connection, 0, 0, 3000)
    placed = [bench.packet(connection, msn, 0, 3000) for connection, msn in members]
    await bench.drain()
    want(all(item.result.outcome == Outcome.ACCEPTED for item in placed[:4]),
         "four ways not filled")
    fifth = placed[4]
    want(fifth.result.nak is not None and fifth.result.nak.reason == NakReason.SET_FULL,
         f"fifth message got {fifth.result.outcome}, SET_FULL expected")
    cases.append(("set full, offered a head", fifth, 0, 0, 0, 1))

    # the spare connection takes the last descriptor, so the next try is refused one
    bench.packet(spare, 0, 0, 10)
    await bench.drain()
    again = bench.retransmit(fifth)
    await bench.drain()
    closes = records_of(again, RecordType.CLOSE)
    want(again.result.nak is not None and again.result.nak.reason == NakReason.NO_BUFFER
         and len(closes) == 1, f"set-full message refused a head got {again.result.outcome} "
                               f"with {len(closes)} CLOSE records, NO_BUFFER and one expected")
    cases.append(("set full, refused a head", again, 0, 0, 0, 1))

    # without a current buffer the message claims nothing
    bench.post(3, 2)
    await bench.cycles(40)
    last = bench.retransmit(fifth)
    await bench.drain()
    cases.append(("set full, no current buffer", last, 0, 0, 0, 0))

    # 64 KB buffers: the message fits the current buffer
    members = shared_set_members(bench, 600)
    for connection, _ in members:
        await bench.open(connection, 2)
    bench.post(2, 6)
    for connection, _ in members:
        bench.packet(connection, 0, 0, 3000)
    placed = [bench.packet(connection, msn, 0, 3000) for connection, msn in members]
    await bench.drain()
    cases.append(("set full, fits its buffer", placed[4], 0, 0, 0, 0))
    want(placed[4].result.nak is not None and placed[4].result.nak.reason == NakReason.SET_FULL,
         "fifth message of queue 2 not refused SET_FULL")
    judge(bench, claim_problems(cases), "claims")
    bench.log.info(f"{len(cases)} set-full claims matched")
    bench.finish()


# lane 0's claim in the cycle of lane 1's: (records, pop, close, void, pop_available) and the
# answer that the select takes
SELECT_ROWS = [
    ((2, 1, 0, 1, 1), "none"),
    ((1, 0, 0, 1, 0), "none"),
    ((2, 1, 1, 0, 0), "one"),
    ((2, 1, 0, 0, 0), "none"),
    ((0, 0, 1, 0, 0), "one"),
    ((0, 0, 1, 0, 1), "none"),
    ((0, 0, 0, 0, 0), "none"),
    ((1, 0, 0, 0, 0), "one"),
    ((1, 1, 0, 0, 1), "one"),
    ((2, 0, 0, 0, 0), "two"),
    ((2, 1, 1, 0, 1), "two"),
]


@cocotb.test()
async def lane1_slot_select(dut):
    bench = await bench_for(dut)
    connection = bench.connection(28)
    await bench.open(connection, 0)
    bench.post(0, 2)
    bench.packet(connection, 0, 0, 10)
    await bench.drain()
    problems = []
    msn = 1

    # Only the selected answer holds the slot of the message, or only the others do. Lane 0
    # has 0 on its select inputs, so it always takes slots_available.
    for fields, taken in SELECT_ROWS:
        if bench.lane == 0:
            fields, taken = (0, 0, 0, 0, 0), "none"
        for covered in (True, False):
            plan = dict(zip(("records", "pop", "close", "void", "available"), fields))
            for name in ("none", "one", "two"):
                plan[name] = int(covered) if name == taken else 3 * int(not covered)
            bench.select_plan.append(plan)
            item = bench.packet(connection, msn, 0, 10)
            await bench.drain()
            accepted = item.result.outcome == Outcome.ACCEPTED
            if accepted != covered:
                problems.append(f"lane 0 claim {fields}: the message got {item.result.outcome} "
                                f"with {plan[taken]} slots on {taken}")
            if bench.select_plan:
                problems.append(f"lane 0 claim {fields}: the planned answer was not used")
                bench.select_plan.clear()
            if accepted:
                msn += 1
    judge(bench, problems, "selects")
    bench.log.info(f"{2 * len(SELECT_ROWS)} slot selects of lane {bench.lane} matched")
    bench.finish()


@cocotb.test()
async def timeout_and_lost(dut):
    bench = await bench_for(dut, msg_timeout=100)
    queue = 2
    idle, lost, home, waiting, expire = (bench.connection(index) for index in range(30, 35))
    for connection in (idle, lost, home, waiting, expire):
        await bench.open(connection, queue)
    bench.post(queue, 8)
    start = 0x1000
    bench.set_tick(start)

    # idle connection reaches base 10 and waits a long time
    for msn in range(10):
        bench.packet(idle, msn, 0, 64)
    await bench.drain()
    bench.set_tick(start + 600)
    await bench.sweep()

    # MSN 11 starts the base timer, MSN 10 arrives just before it expires
    late_start = start + 600
    newer = bench.packet(idle, 11, 0, 64)
    # base of "lost" never arrives, MSN 1 starts its timer
    bench.packet(lost, 1, 0, 64)
    # base of "home" is partly received, a later MSN starts the base timer
    partial = bench.packet(home, 0, 0, 3000)
    bench.packet(home, 1, 0, 64)
    # "waiting": later MSN now, base entry only later
    bench.packet(waiting, 1, 0, 64)
    # "expire": home entry and an overflow entry
    bench.packet(expire, 0, 0, 3000)
    bench.packet(expire, 1, 0, 3000)
    await bench.drain()
    bench.set_tick(late_start + 60)
    waiting_entry = bench.packet(waiting, 0, 0, 3000)
    await bench.drain()

    bench.set_tick(late_start + 99)
    await bench.sweep()
    want(not bench.model.message_records.get((lost, 0)), "LOST one tick early")
    older = bench.packet(idle, 10, 0, 64)
    await bench.drain()
    want(newer.result.outcome == Outcome.ACCEPTED and older.result.outcome == Outcome.ACCEPTED,
         "MSN 11 then MSN 10 not both placed")
    statuses = [record.status for msn in (10, 11)
                for record in bench.model.message_records[(idle, msn)]]
    want(statuses == [Status.OK, Status.OK], f"idle connection completions {statuses}")

    # base timer of "lost", "home" and "waiting" expires
    bench.set_tick(late_start + 100)
    await bench.sweep()
    want([r.status for r in bench.model.message_records[(lost, 0)]] == [Status.LOST],
         "base without entry did not complete LOST")
    want([r.status for r in bench.model.message_records[(home, 0)]] == [Status.TIMEOUT],
         "base with an expired entry did not complete TIMEOUT")
    want(not bench.model.message_records.get((waiting, 0)),
         "base with a live entry completed by the base timer")
    want([r.status for r in bench.model.message_records[(expire, 1)]] == [Status.TIMEOUT],
         "overflow entry did not expire")

    # the entry of "waiting" expires on its own stamp
    bench.set_tick(late_start + 159)
    await bench.sweep()
    want(not bench.model.message_records.get((waiting, 0)), "entry expired one tick early")
    bench.set_tick(late_start + 160)
    await bench.sweep()
    want([r.status for r in bench.model.message_records[(waiting, 0)]] == [Status.TIMEOUT],
         "entry did not expire on its own stamp")

    # late packets of completed messages are dropped
    stale = [bench.packet(lost, 0, 0, 64), bench.retransmit(partial, flags=0),
             bench.packet(waiting, 0, 1456, 3000)]
    await bench.drain()
    want(all(item.result.outcome == Outcome.DROP for item in stale),
         "late packet of a completed message not dropped")
    bench.log.info("timeout, LOST and base timer cases matched")
    bench.finish()


@cocotb.test()
async def idle_close(dut):
    bench = await bench_for(dut, idle_timeout=1)
    connection = bench.connection(40)
    await bench.open(connection, 2)
    bench.post(2, 2)
    bench.set_tick(0x0100)
    bench.packet(connection, 0, 0, 500)
    await bench.drain()

    bench.set_tick(0x01FF)
    await bench.sweep()
    want(not bench.model.close_records, "buffer closed before its idle time")
    bench.set_tick(0x0200)
    await bench.sweep()
    closes = [record for records in bench.model.close_records.values() for record in records]
    want(len(closes) == 1 and closes[0].offset == 8, f"idle close records {closes}")

    fresh = bench.packet(connection, 1, 0, 500)
    await bench.drain()
    want(fresh.result.records[0].buffer != closes[0].buffer, "closed buffer used again")
    bench.log.info("idle close matched")
    bench.finish()


@cocotb.test()
async def host_commands(dut):
    bench = await bench_for(dut)
    graceful = bench.connection(50)
    forced = bench.connection(51)
    queue = 2
    bench.post(queue, 4)
    bench.set_tick(0x2000)

    # OPEN, OPEN again, READ
    await bench.open(graceful, queue)
    await bench.run_command(HostOp.OPEN, graceful, queue, expect=Outcome.REFUSED)
    await bench.run_command(HostOp.READ, graceful, expect=Outcome.DONE)

    # CLOSE waits for the message in flight
    bench.packet(graceful, 0, 0, 3000)
    await bench.drain()
    await bench.run_command(HostOp.CLOSE, graceful, expect=Outcome.RETRY)
    bench.packet(graceful, 0, 1456, 3000)
    bench.packet(graceful, 0, 2912, 3000)
    await bench.drain()
    closed = await bench.run_command(HostOp.CLOSE, graceful, expect=Outcome.DONE)
    want([record.type for record in closed.result.records] == [RecordType.CLOSE],
         "CLOSE did not close the buffer")
    refused = bench.packet(graceful, 1, 0, 100)
    await bench.drain()
    want(refused.result.nak.reason == NakReason.CLOSED, "packet after CLOSE not NAKed CLOSED")
    await bench.run_command(HostOp.CLOSE, graceful, expect=Outcome.REFUSED)
    await bench.run_command(HostOp.FORCE_CLOSE, graceful, expect=Outcome.REFUSED)

    # FORCE_CLOSE leaves a draining connection with its entry
    await bench.open(forced, queue)
    bench.packet(forced, 0, 0, 64)
    bench.packet(forced, 1, 0, 3000)
    await bench.drain()
    item = await bench.run_command(HostOp.FORCE_CLOSE, forced, expect=Outcome.DONE)
    want(item.result.records[0].status == Status.FORCED, "no FORCED close record")
    refused = bench.packet(forced, 1, 1456, 3000)
    await bench.drain()
    want(refused.result.nak.reason == NakReason.CLOSED, "packet to DRAINING not NAKed CLOSED")
    await bench.run_command(HostOp.OPEN, forced, queue, expect=Outcome.RETRY)
    await bench.run_command(HostOp.READ, forced, expect=Outcome.DONE)

    # the entry expires while draining, then the idle stamp allows OPEN
    bench.set_tick(0x2000 + 100)
    await bench.sweep()
    want([r.status for r in bench.model.message_records[(forced, 1)]] == [Status.TIMEOUT],
         "entry of a draining connection did not expire")
    bench.set_tick(0x2000 + 0x1FF)
    await bench.run_command(HostOp.OPEN, forced, queue, expect=Outcome.RETRY)
    bench.set_tick(0x2000 + 0x200)
    await bench.open(forced, queue)
    again = bench.packet(forced, 0, 0, 64)
    await bench.drain()
    want(again.result.outcome == Outcome.ACCEPTED, "reopened connection refused MSN 0")
    await bench.run_command(HostOp.READ, forced, expect=Outcome.DONE)
    await bench.open(graceful, 5)
    await bench.run_command(HostOp.READ, bench.connection(900), expect=Outcome.DONE)
    bench.log.info("host commands matched")
    bench.finish()


@cocotb.test()
async def ecc_injection(dut):
    bench = await bench_for(dut)
    queue = 2
    single, double, starved, command = (bench.connection(index) for index in range(60, 64))
    for connection in (single, double, starved, command):
        await bench.open(connection, queue)
    bench.post(queue, 4)
    bench.set_tick(0x3000)

    # single-bit error: corrected, data intact
    bench.packet(single, 0, 0, 100)
    await bench.drain()
    bench.inject(single, double=False)
    bench.packet(single, 1, 0, 100)
    await bench.drain()
    read = await bench.run_command(HostOp.READ, single, expect=Outcome.DONE)
    want(read.result.ecc == "corrected", "single-bit error not seen by the READ")
    after = bench.packet(single, 2, 0, 100)
    await bench.drain()
    want(after.result.ecc is None, "corrected word not written back")
    want(bench.model.context(single).base == 3, "context damaged by a single-bit error")

    # double-bit error on a packet
    bench.packet(double, 0, 0, 100)
    bench.packet(double, 1, 0, 3000)
    await bench.drain()
    bench.inject(double, double=True)
    bench.packet(double, 2, 0, 100)
    await bench.drain()
    hit = bench.packet(double, 3, 0, 100)
    next_packet = bench.packet(double, 4, 0, 100)
    await bench.drain()
    want(hit.result.nak.reason == NakReason.ECC, "double-bit error not NAKed ECC")
    want([record.type for record in hit.result.records] == [RecordType.CONN_LOST],
         "no CONN_LOST record")
    want(next_packet.result.nak.reason == NakReason.ECC and next_packet.result.ecc is None,
         "ERROR connection did not NAK ECC")
    item = await bench.run_command(HostOp.READ, double, expect=Outcome.DONE)
    want(Context.unpack(item.result.context).state == State.ERROR, "context not in ERROR")
    await bench.run_command(HostOp.FORCE_CLOSE, double, expect=Outcome.RETRY)

    # double-bit error while the ring is full: nothing changes until a slot is free
    bench.packet(starved, 0, 0, 100)
    await bench.drain()
    bench.inject(starved, double=True)
    bench.packet(starved, 1, 0, 100)
    await bench.drain()
    bench.take_credits(queue, bench.credits[queue])
    first = bench.packet(starved, 2, 0, 100)
    await bench.drain()
    want(first.result.nak.reason == NakReason.ECC and not first.result.records,
         "CONN_LOST posted without a ring slot")
    bench.consume(queue, bench.ring_entries)
    second = bench.packet(starved, 2, 0, 100)
    await bench.drain()
    want([record.type for record in second.result.records] == [RecordType.CONN_LOST],
         "double-bit error not seen again on the next read")

    # double-bit error met by a host command
    bench.packet(command, 0, 0, 100)
    await bench.drain()
    bench.inject(command, double=True)
    bench.packet(command, 1, 0, 100)
    await bench.drain()
    read = await bench.run_command(HostOp.READ, command, expect=Outcome.RETRY)
    want([record.type for record in read.result.records] == [RecordType.CONN_LOST],
         "command meeting a double-bit error posted no CONN_LOST")
    want(read.result.ecc == "uncorrected", "command did not meet the double-bit error")

    # entries expire first, then FORCE_CLOSE and OPEN once the idle stamp is 2 units old
    bench.set_tick(0x3000 + 100)
    await bench.sweep()
    bench.post(queue, 3)
    bench.set_tick(0x3000 + 0x200)
    for connection in (double, starved, command):
        await bench.run_command(HostOp.FORCE_CLOSE, connection, expect=Outcome.DONE)
        await bench.open(connection, queue)
        bench.packet(connection, 0, 0, 100)
    await bench.drain()
    want(all(bench.model.context(connection).base == 1
             for connection in (double, starved, command)), "recovered connections refused MSN 0")
    bench.log.info("ECC injection cases matched")
    bench.finish()


@cocotb.test()
async def output_back_pressure(dut):
    bench = await bench_for(dut)
    rng = bench.rng
    connections = [bench.connection(index) for index in range(70, 78)]
    for connection in connections:
        await bench.open(connection, 0)
    bench.post(0, 8)
    for msn in range(10):
        for connection in connections:
            bench.message(connection, msn, rng.choice([64, 1456, 3000]))

    # drop out_space at random while the packets flow
    low_cycles = 0
    while bench.busy():
        bench.out_space = 0 if rng.random() < 0.4 else 1
        span = rng.randrange(1, 30)
        low_cycles += span if not bench.out_space else 0
        await bench.cycles(span)
        bench.check()
    bench.out_space = 1
    await bench.drain()
    bench.log.info(f"out_space low for {low_cycles} cycles, every packet matched")


    bench.finish()


# Random traffic with loss, retransmission, pool and ring pressure, and sweeps
@cocotb.test()
async def random_traffic(dut):
    rounds = 40 if LONG else 4
    connection_count = 48 if LONG else 10
    messages_per_round = 6 if LONG else 4
    bench = await bench_for(dut, msg_timeout=20, idle_timeout=2, ring_entries=16)
    rng = bench.rng
    bench.pkt_gap = 0.2
    bench.log.info(f"random traffic: seed {SEED}, {rounds} rounds, "
                   f"{connection_count} connections")
    queues = [0, 2, 3, 5]
    connections = [bench.connection(index) for index in range(200, 200 + connection_count)]
    for connection in connections:
        await bench.open(connection, rng.choice(queues))
    for queue in queues:
        bench.post(queue, 2)
    next_msn = {connection: 0 for connection in connections}
    resend = []
    naks = {}
    tick = 0x0400
    bench.set_tick(tick)
    sent = 0

    for round_number in range(rounds):
        # new messages within each sender's window, packets shuffled and some lost
        batch = []
        for connection in connections:
            base = bench.model.context(connection).base
            for _ in range(rng.randrange(messages_per_round + 1)):
                msn = next_msn[connection]
                if msn - base >= 64:
                    break
                next_msn[connection] += 1
                length = rng.choice([1, 2, 64, 200, 1456, 1500, 3000, 5000, 9000])
                if rng.random() < 0.03:
                    length = rng.choice([20000, 65536])
                for offset in range(0, length, MAX_PAYLOAD):
                    if rng.random() < 0.03:
                        continue
                    batch.append((connection, msn, offset, length, 0))
        rng.shuffle(batch)
        batch = resend + batch
        resend = []
        items = []
        for connection, msn, offset, length, flags in batch:
            if rng.random() < 0.05:
                flags |= FLAG_ACK_REQUEST
            items.append(bench.packet(connection, msn, offset, length,
                                      port=rng.randrange(4), flags=flags))
            if rng.random() < 0.02:
                bench.command(HostOp.READ, rng.choice(connections))

        # the host posts buffers and takes records at random while packets flow
        while bench.busy():
            await bench.cycles(rng.randrange(10, 60))
            for queue in queues:
                if rng.random() < 0.15 and len(bench.fifo[queue]) < 2:
                    bench.post(queue, rng.randrange(1, 3))
                used = bench.ring_entries - bench.credits[queue]
                if used and rng.random() < 0.3:
                    bench.consume(queue, rng.randrange(1, used + 1))
            bench.out_space = 0 if rng.random() < 0.1 else 1
            bench.check()
        bench.out_space = 1
        await bench.drain()
        sent += len(items)

        # NAKed packets go again next round
        for item in items:
            nak = item.result.nak
            if nak:
                naks[nak.reason.name] = naks.get(nak.reason.name, 0) + 1
            if nak and nak.reason not in (NakReason.CLOSED, NakReason.ECC):
                resend.append((item.connection, item.msn, item.offset, item.length, 1))
        for queue in queues:
            bench.consume(queue, bench.ring_entries - bench.credits[queue])
            if not bench.fifo[queue]:
                bench.post(queue, 1)

        # time passes, sometimes past the timeouts
        tick += rng.choice([1, 3, 10, 25])
        bench.set_tick(tick)
        if round_number % 2 == 1:
            await bench.sweep()
        bench.log.info(f"round {round_number + 1}/{rounds}: {sent} packets sent, "
                       f"{len(bench.model.records)} records, {len(resend)} to resend, "
                       f"NAKs so far {naks}")

    # let everything finish by timeout, then close
    for _ in range(30):
        unfinished = [connection for connection in connections
                      if bench.model.context(connection).ahead
                      or bench.model.entry(connection, bench.model.context(connection).base)]
        if not unfinished:
            break
        tick += 25
        bench.set_tick(tick)
        await bench.sweep()
        for queue in queues:
            bench.consume(queue, bench.ring_entries - bench.credits[queue])
    final_base = {connection: bench.model.context(connection).base
                  for connection in connections}
    for connection in connections:
        item = await bench.run_command(HostOp.CLOSE, connection)
        want(item.result.outcome == Outcome.DONE, f"CLOSE of {connection} gave "
                                                  f"{item.result.outcome}")

    # every message below base ends in exactly one record, none above it
    for connection in connections:
        for msn in range(next_msn[connection]):
            count = len(bench.model.message_records.get((connection, msn), []))
            wanted = 1 if msn < final_base[connection] else 0
            want(count == wanted, f"connection {connection} MSN {msn} has {count} records")
    statuses = {}
    for record in bench.model.records:
        key = f"{record.type.name}/{record.status.name}"
        statuses[key] = statuses.get(key, 0) + 1
    bench.log.info(f"random traffic matched: {bench.committed_ops} operations, "
                   f"records {statuses}")
    bench.finish()


# Murphi counterexamples of doc/models.rst, replayed from tests/cases/murphi
@cocotb.test()
async def murphi_lane_back_to_back(dut):
    """Two first packets of one connection in consecutive cycles (rule L1).

    Planted fault: the interlock compares nothing (plant_fault.py no_interlock).
    """
    await replay(dut, "lane_back_to_back.txt")


@cocotb.test()
async def murphi_lane_interlock_c(dut):
    """Second packet held in I by out_space until the first reaches C (rule L1).

    Planted fault: C1 and C2 left out of the interlock (interlock_misses_c).
    """
    await replay(dut, "lane_interlock_c.txt")


@cocotb.test()
async def murphi_lane_other_lane_pops(dut):
    """The other lane claims and pops the queue around this lane's claim (rule L6).

    The answer rules belong to the descriptor pool, which the bench plays
    here, so the lane's part is to take no descriptor that pop_available did
    not offer. Planted fault: the lane ignores pop_available
    (lane_ignores_pop_available). On lane 0, which goes first, the same
    events leave the last descriptor to this lane.
    """
    run = await replay(dut, "lane_other_lane_pops.txt", ignore_expect=lane_number() == 0)
    if lane_number() == 0:
        packet = run.last_packet
        want(packet.result.outcome == Outcome.ACCEPTED,
             f"lane 0 refused the packet with a descriptor offered: {packet.result.nak}")
        want(run.bench.model.popped[0] == [0x102 << 12], "lane 0 did not pop descriptor 00102")


@cocotb.test()
async def murphi_lane_ring_reserve(dut):
    """Ring slots net of the other lane's pending and claimed reservations (rule L6).

    As with the descriptors, the answer is the pool's and the lane must not
    reserve beyond slots_available. Planted fault: the lane ignores
    slots_available (lane_ignores_slots_available). On lane 0 the one slot
    left is this lane's, so its first packet completes at once.
    """
    run = await replay(dut, "lane_ring_reserve.txt", ignore_expect=lane_number() == 0)
    if lane_number() == 0:
        first = run.bench.history
        records = [record for _, _, result, _, _ in first for record in result.records]
        want(len(records) == 1 and records[0].status == Status.OK,
             f"lane 0 did not complete MSN 0 once: {records}")


@cocotb.test()
async def murphi_lane_sweep_conn_interlock(dut):
    """SWEEP_CONN waits for a packet of its connection (rule L2).

    The trace is replayed first. The tick alone cannot place a sweep right
    behind a packet, so a second part uses pairs of connections 24 indices
    apart, each with an idle buffer. The idle close of the first of a pair
    shows where the sweep is, and a packet of the second, which refreshes its
    idle stamp, is sent a different number of cycles later for each pair. A
    SWEEP_CONN that read the context before that packet wrote it would close
    the buffer. Planted fault: SWEEP_CONN is left out of the connection term
    of the interlock (interlock_no_connection).
    """
    run = await replay(dut, "lane_sweep_conn_interlock.txt")
    bench = run.bench
    queue = 2
    pairs = [(bench.connection(400 + 100 * index), bench.connection(424 + 100 * index))
             for index in range(12)]
    for pair in pairs:
        for connection in pair:
            await bench.open(connection, queue)
    bench.post(queue, 2 * len(pairs))
    for pair in pairs:
        for connection in pair:
            bench.packet(connection, 0, 0, 100)
        await bench.drain()
        bench.consume(queue, bench.ring_entries - bench.credits[queue])
    bench.set_tick(bench.tick + (bench.idle_timeout + 1) * 256)

    # each marker's idle close starts the delay before its partner's packet
    bench.sweep_enable = 1
    seen = len(bench.history)
    for index, (marker, target) in enumerate(pairs):
        delay = 2 + 3 * index
        for _ in range(2 * 2400):
            await bench.cycles(1)
            if any(record.connection == marker
                   for _, _, result, _, _ in bench.history[seen:] for record in result.records):
                break
        else:
            raise BenchError(f"marker {marker} was not swept within two passes")
        seen = len(bench.history)
        await bench.cycles(delay)
        bench.packet(target, 1, 0, 100)
        bench.consume(queue, bench.ring_entries - bench.credits[queue])
    await bench.drain()
    bench.sweep_enable = 0
    await bench.drain()
    closed = [target for _, target in pairs if any(
        record.type == RecordType.CLOSE and record.connection == target
        for record in bench.model.records)]
    bench.log.info(f"targets closed by the sweep ahead of their packet: {closed}")
    await bench.sweep()
    for _, target in pairs:
        await bench.run_command(HostOp.READ, target, expect=Outcome.DONE)
    bench.finish()


@cocotb.test()
async def murphi_lane_sweep_record_order(dut):
    """Expired base and idle buffer: LOST first, then the CLOSE (rules L3, L4).

    No fault is planted for this case, because the lane as committed already
    shows the behaviour: its SWEEP_CONN closes the idle buffer in the same
    operation that queues the EXPIRE of base, so the CLOSE comes first.
    """
    await replay(dut, "lane_sweep_record_order.txt")


@cocotb.test()
async def murphi_message_ack_lost(dut):
    """Probe below base after the last ACK is lost (rule M1).

    Planted fault: a stale packet with ACK_REQUEST asks for no ACK
    (stale_probe_not_answered).
    """
    await replay(dut, "message_ack_lost.txt")


@cocotb.test()
async def murphi_message_base_timer_idle(dut):
    """Base timer stays stopped while no later MSN is accepted (rule M2).

    Planted fault: the base timer runs with ahead 0 (base_timer_free_running).
    """
    await replay(dut, "message_base_timer_idle.txt")


@cocotb.test()
async def murphi_message_base_timer_restart(dut):
    """Base timer restarts when base advances below an accepted MSN (rule M2).

    Planted fault: ahead is cleared when base advances, which stops the timer
    (base_timer_no_restart).
    """
    await replay(dut, "message_base_timer_restart.txt")


@cocotb.test()
async def murphi_message_base_with_entry(dut):
    """A base with an entry completes only by the entry's timeout (rule M3).

    Planted fault: the base timer ignores the home entry (base_timer_ignores_entry).
    """
    await replay(dut, "message_base_with_entry.txt")


# Open review findings of doc/design_review.rst
async def reopen_after_force_close(bench, wrap):
    connection = bench.connection(300)
    queue = 2
    await bench.open(connection, queue)
    bench.post(queue, 4)
    start = 0x1000
    bench.set_tick(start)

    # an old home entry (MSN 0) and an old overflow entry (MSN 1)
    bench.packet(connection, 0, 0, 3000)
    bench.packet(connection, 1, 0, 3000)
    await bench.drain()
    await bench.run_command(HostOp.FORCE_CLOSE, connection, expect=Outcome.DONE)

    # ring full from here; every 50 ticks a sweep and an OPEN attempt
    bench.take_credits(queue, bench.credits[queue])
    release = start + (0x200 if wrap else 0x400)
    opened = None
    tick = start
    while tick < start + 0x600:
        tick += 8 if wrap and tick >= start + 0x1F0 else 50
        bench.set_tick(tick)
        if tick >= release and bench.credits[queue] == 0:
            bench.consume(queue, bench.ring_entries)
            bench.log.info(f"ring of queue {queue} free again at tick {tick - start} after the close")
        await bench.sweep()
        item = await bench.run_command(HostOp.OPEN, connection, queue)
        if item.result.outcome == Outcome.DONE:
            opened = tick
            break
    want(opened is not None, "connection could not be opened again")
    bench.log.info(f"OPEN done at tick {opened - start} after the close, ring "
                   f"{'full' if bench.credits[queue] == 0 else 'free'}")
    old_records = {msn: [record.status for record in
                         bench.model.message_records.get((connection, msn), [])]
                   for msn in (0, 1)}

    # new session: MSN 0 and a two-packet MSN 1 of another length
    if bench.credits[queue] == 0:
        bench.consume(queue, bench.ring_entries)
    new = [bench.packet(connection, 0, 0, 64)]
    new += bench.message(connection, 1, 2000)
    await bench.drain()
    outcomes_new = [(item.msn, item.offset, item.result.outcome.name,
                     item.result.drop.name if item.result.drop else None) for item in new]
    bench.log.info(f"new session packets: {outcomes_new}")
    want(old_records == {0: [Status.TIMEOUT], 1: [Status.TIMEOUT]},
         f"old entries without exactly one TIMEOUT record before the reopen: {old_records}")
    want(all(item.result.outcome == Outcome.ACCEPTED for item in new),
         f"reopened connection matched an old entry: {outcomes_new}")
    records = bench.model.message_records.get((connection, 1), [])
    want(records and records[-1].status == Status.OK and records[-1].length == 2000,
         f"new MSN 1 did not complete with its own length: {records}")
    bench.finish()


@cocotb.test()
async def review_b2_reopen_with_ring_full(dut):
    """B2: an overflow entry whose EXPIRE finds no ring slot outlives the drain wait.

    The ring stays full until well after OPEN is first allowed. Whatever OPEN
    answers meanwhile, the reopened connection must not match an old entry,
    and every old entry completes with TIMEOUT before the reopen.
    """
    bench = await bench_for(dut, msg_timeout=100)
    await reopen_after_force_close(bench, wrap=False)


@cocotb.test()
async def review_d3_entry_stamp_wrap(dut):
    """D3: an expired way whose ring stays full keeps an 8-bit stamp that wraps.

    The ring is freed 520 ticks after the close, when the stamp of the old
    entries looks 8 ticks old, and OPEN is then tried every 8 ticks.
    """
    bench = await bench_for(dut, msg_timeout=100)
    await reopen_after_force_close(bench, wrap=True)


# A packet's wait at issue: one issue cycle and the 8-cycle loop in the
# budget of doc/architecture.rst, plus the 7 cycles that a sweep operation of
# its connection or set can hold it in the worked case after the budget.
ISSUE_TO_W_CYCLES = 9 + 7


@cocotb.test()
async def review_d1_expire_burst(dut):
    """D1: EXPIREs that fall due in one tick must not hold a packet's issue.

    Twenty connections each leave a home entry and three overflow entries
    stamped in one tick. When they expire, packets of other connections flow
    at one every 4 cycles, and each must reach W within ISSUE_TO_W_CYCLES of
    being taken.
    """
    bench = await bench_for(dut, msg_timeout=100)
    start = 0x2000
    bench.set_tick(start)
    owners = [bench.connection(500 + index) for index in range(20)]
    senders = [bench.connection(600 + index) for index in range(8)]
    for connection in owners:
        await bench.open(connection, 1)
    for connection in senders:
        await bench.open(connection, 2)
    bench.post(1, len(owners))
    bench.post(2, len(senders))
    placed = [bench.packet(connection, msn, 0, 3000) for msn in range(4)
              for connection in owners]
    await bench.drain()
    refused = [(item.connection, item.msn, item.result.nak.reason.name)
               for item in placed if item.result.nak]
    want(not refused, f"entries not placed: {refused}")
    entries = sum(1 for ways in bench.model.overflow[bench.lane] for way in ways if way)
    bench.log.info(f"{entries} overflow entries and {len(owners)} home entries stamped "
                   f"at tick {start}")

    # let everything fall due and stream packets through the sweep pass
    bench.set_tick(start + bench.msg_timeout)
    bench.sweep_enable = 1
    items = []
    for msn in range(50):
        for connection in senders:
            items.append(bench.packet(connection, msn, 0, 64))
            await bench.cycles(4)
    await bench.drain()
    bench.sweep_enable = 0
    await bench.drain()
    await bench.sweep()
    waits = [item.committed - item.accepted for item in items]
    worst = max(waits)
    late = sum(wait > ISSUE_TO_W_CYCLES for wait in waits)
    timeouts = sum(1 for connection in owners for msn in range(4)
                   if bench.model.message_records.get((connection, msn)))
    bench.log.info(f"{len(items)} packets, taken to W {min(waits)} to {worst} cycles, "
                   f"{late} over {ISSUE_TO_W_CYCLES}; {timeouts} of {4 * len(owners)} "
                   f"entries timed out")
    want(timeouts == 4 * len(owners), "not every entry timed out")
    want(worst <= ISSUE_TO_W_CYCLES,
         f"{late} packets waited more than {ISSUE_TO_W_CYCLES} cycles, worst {worst}")
    bench.finish()


@cocotb.test()
async def review_b3_second_lost_base(dut):
    """B3: lost MSNs 10 and 11, MSN 12 accepted first, sender keeps sending.

    doc/transport.rst gives a run of k lost messages one timeout and k sweep
    visits, so MSN 11 must be LOST once the sweeps at MSG_TIMEOUT after MSN
    12 have run, and must not wait for a second timeout.
    """
    bench = await bench_for(dut, msg_timeout=100)
    connection = bench.connection(700)
    await bench.open(connection, 2)
    bench.post(2, 2)
    start = 0x3000
    bench.set_tick(start)
    for msn in range(10):
        bench.packet(connection, msn, 0, 64)
    bench.packet(connection, 12, 0, 64)
    await bench.drain()

    # MSN 13 to 31, one every 5 ticks, with sweeps
    for msn in range(13, 32):
        bench.set_tick(start + 5 * (msn - 12))
        await bench.sweep()
        bench.packet(connection, msn, 0, 64)
        await bench.drain()
    for tick in (start + bench.msg_timeout, start + bench.msg_timeout + 1):
        bench.set_tick(tick)
        await bench.sweep()
    statuses = {msn: [record.status.name for record in
                      bench.model.message_records.get((connection, msn), [])]
                for msn in (10, 11)}
    bench.log.info(f"records at tick {bench.tick - start} after MSN 12: {statuses}")
    want(statuses[10] == ["LOST"], f"MSN 10 not LOST after one timeout: {statuses}")
    want(statuses[11] == ["LOST"], f"MSN 11 waits a second timeout: {statuses}")
    bench.finish()


@cocotb.test()
async def close_waits_for_overflow_entry_of_base(dut):
    """CLOSE of a connection whose base is partly received in an overflow way.

    MSN 0 takes the home entry and MSN 1 an overflow way, then MSN 0
    completes. Base 1 has an entry, so CLOSE must answer retry until MSN 1
    completes (doc/transport.rst, host commands).
    """
    bench = await bench_for(dut)
    connection = bench.connection(720)
    await bench.open(connection, 2)
    bench.post(2, 2)
    first = bench.message(connection, 0, 2912)
    second = bench.message(connection, 1, 2912)
    bench.pkt_queue.remove(first[1])
    bench.pkt_queue.append(first[1])
    bench.pkt_queue.remove(second[1])
    await bench.drain()
    context = bench.model.context(connection)
    want(context.base == 1 and bench.model.entry(connection, 1) is not None,
         f"MSN 1 is not partly received at base: base {context.base}")
    early = await bench.run_command(HostOp.CLOSE, connection)
    bench.pkt_queue.append(second[1])
    await bench.drain()
    late = await bench.run_command(HostOp.CLOSE, connection)
    bench.log.info(f"CLOSE with base in an overflow way: {early.result.outcome.name}, "
                   f"after it completed: {late.result.outcome.name}")
    want(early.result.outcome == Outcome.RETRY, "CLOSE did not wait for MSN 1")
    want(late.result.outcome == Outcome.DONE, "CLOSE not done after MSN 1 completed")
    bench.finish()


COMMAND_ANSWERS = {0: "DONE", 1: "RETRY", 2: "REFUSED"}

# 5 us between a command and the next one, at 90 MHz
COMMAND_GAP_CYCLES = 450


def session_payload(session, msn, offset, length):
    # every byte differs between two sessions at the same MSN and offset
    size = min(MAX_PAYLOAD, length - offset)
    return bytes((msn * 7 + offset + index + 0x80 * session) & 0xFF for index in range(size))


async def send_alone(bench, connection, session, msn, offset, length):
    item = bench.packet(connection, msn, offset, length,
                        payload=session_payload(session, msn, offset, length))
    await bench.drain()
    records = [f"{record.type.name} {record.status.name}" for record in item.result.records]
    bench.log.info(f"session {session} MSN {msn} offset {offset}: "
                   f"{item.result.outcome.name} {records}")
    return item


async def logged_command(bench, opcode, connection, queue=0):
    # The finally clause logs the lane's answer even when it fails the bench.
    item = bench.command(opcode, connection, queue)
    try:
        await bench.drain()
    finally:
        lane = [COMMAND_ANSWERS.get(sample.cmd_done_status, sample.cmd_done_status)
                for cycle, _, _, sample, _ in bench.history if cycle == item.committed]
        model = item.result.outcome.name if item.result else "nothing"
        bench.log.info(f"{item.opcode.name} c{connection} at tick {bench.tick}: lane answers "
                       f"{lane[0] if lane else 'nothing'}, model {model}")
    return item


def lane_image(bench):
    # rebuild the buffer bytes from the lane's own moves
    image = {}
    for _, op, _, sample, _ in bench.history:
        if isinstance(op, Packet) and sample.move_valid and sample.move_length:
            for index, byte in enumerate(op.payload[:sample.move_length]):
                image[sample.move_address + index] = byte
    return image


@cocotb.test()
async def close_reopen_with_base_in_overflow_way(dut):
    """CLOSE, OPEN and a new session while base waits in an overflow way.

    On a queue of 32 KB buffers and 128-byte strides, MSN 0 takes the home
    entry and MSN 1 an overflow way, then MSN 0 completes, so base 1 is in
    flight with ahead 0. CLOSE must answer retry until MSN 1 times out, and
    an OPEN 5 us after the first CLOSE is refused. After the close and a
    second OPEN, the new session sends MSN 0 and then MSN 1 from its middle
    packet on. No packet of the new session may meet the old entry
    (doc/transport.rst, host commands), and every record, move and buffer
    byte must match the model.
    """
    queue = 7
    bench = await bench_for(dut, queues={**QUEUES, queue: (15, 7)})
    connection = bench.connection(730)
    start = 0x1000
    bench.set_tick(start)
    await bench.open(connection, queue)
    bench.post(queue, 3)
    buffer_size = 1 << 15

    # old session: MSN 0 in the home entry, MSN 1 in an overflow way
    await send_alone(bench, connection, 0, 0, 0, 3000)
    await send_alone(bench, connection, 0, 1, 0, 3000)
    ways = bench.model.overflow[bench.lane][overflow_set(connection, 1)]
    want(any(way and way.connection == connection and way.msn == 1 for way in ways),
         "MSN 1 did not take an overflow way")
    old_entry = bench.model.entry(connection, 1)
    old_buffer = old_entry.buffer << 12
    want(old_entry.start == 48, f"MSN 1 starts at unit {old_entry.start}, not 48")

    # complete MSN 0, leaving base 1 in flight with ahead 0
    await send_alone(bench, connection, 0, 0, 1456, 3000)
    last = await send_alone(bench, connection, 0, 0, 2912, 3000)
    want([(record.type, record.status) for record in last.result.records]
         == [(RecordType.MESSAGE, Status.OK)], "MSN 0 did not complete OK")
    context = bench.model.context(connection)
    want(context.base == 1 and context.ahead == 0,
         f"base {context.base} and ahead {context.ahead} after MSN 0, not 1 and 0")

    # CLOSE with MSN 1 in flight, then OPEN 5 us later
    close = await logged_command(bench, HostOp.CLOSE, connection)
    want(close.result.outcome == Outcome.RETRY, "model closes with MSN 1 in flight")
    await bench.cycles(COMMAND_GAP_CYCLES)
    reopen = await logged_command(bench, HostOp.OPEN, connection, queue)
    want(reopen.result.outcome == Outcome.REFUSED, "model opens a connection that is open")

    # repeat CLOSE after a sweep every 50 ticks until MSN 1 has timed out
    answers = [close.result.outcome.name]
    tick = start
    while close.result.outcome != Outcome.DONE and tick < start + 3 * bench.msg_timeout:
        tick += 50
        bench.set_tick(tick)
        await bench.sweep()
        close = await logged_command(bench, HostOp.CLOSE, connection)
        answers.append(close.result.outcome.name)
    bench.log.info(f"CLOSE answers every 50 ticks: {answers}")
    want(answers == ["RETRY", "RETRY", "DONE"], f"CLOSE answers {answers}")
    old = bench.model.message_records.get((connection, 1), [])
    want(len(old) == 1 and old[0].status == Status.TIMEOUT and old[0].buffer == old_buffer
         and old[0].offset == 48 and old[0].length == 3000 and old[0].strides == 24,
         f"old MSN 1 records {old}")
    want([(record.type, record.buffer, record.offset) for record in close.result.records]
         == [(RecordType.CLOSE, old_buffer, 96)], f"CLOSE records {close.result.records}")

    # OPEN 5 us after the close
    await bench.cycles(COMMAND_GAP_CYCLES)
    reopen = await logged_command(bench, HostOp.OPEN, connection, queue)
    want(reopen.result.outcome == Outcome.DONE, "model does not open the closed connection")

    # new session: MSN 0 alone, then MSN 1 at offsets 1,456, 2,912 and 0
    first = await send_alone(bench, connection, 1, 0, 0, 100)
    new_buffer = first.result.records[0].buffer
    want(new_buffer != old_buffer, "new session placed in the closed buffer")
    parts = []
    for offset in (1456, 2912, 0):
        parts.append(await send_alone(bench, connection, 1, 1, offset, 3000))
        if offset == 1456:
            entry = bench.model.entry(connection, 1)
            want(entry is not None and entry.buffer << 12 == new_buffer and entry.start == 2,
                 f"first packet of the new MSN 1 did not take a new entry: {entry}")
    want(all(item.result.outcome == Outcome.ACCEPTED for item in parts),
         f"new MSN 1 packets: {[item.result.outcome.name for item in parts]}")
    new = bench.model.message_records[(connection, 1)][1:]
    want(len(new) == 1 and new[0].status == Status.OK and new[0].buffer == new_buffer
         and new[0].offset == 2 and new[0].length == 3000 and new[0].strides == 24,
         f"new MSN 1 records {new}")

    # buffer bytes: lane moves against the model, new payload only in the new buffer
    image = lane_image(bench)
    want(image == bench.model.memory, "buffer image of the lane's moves differs from the model")
    placed = [image.get(new_buffer + 2 * 64 + index) for index in range(3000)]
    wanted = b"".join(session_payload(1, 1, offset, 3000) for offset in (0, 1456, 2912))
    want(placed == list(wanted), "new MSN 1 does not hold exactly the new payload")
    old_bytes = sorted(address for address in image
                       if old_buffer <= address < old_buffer + buffer_size)
    want(len(old_bytes) == 3000 + 1456, f"{len(old_bytes)} bytes written to the closed buffer, "
                                        f"not the 4,456 of the old session")
    bench.log.info(f"old buffer {old_buffer:#x} holds {len(old_bytes)} old bytes, new MSN 1 "
                   f"complete in {new_buffer:#x} with the new payload")
    await bench.run_command(HostOp.READ, connection, expect=Outcome.DONE)
    bench.finish()


@cocotb.test()
async def review_b7_close_overlapping_sender(dut):
    """B7: graceful CLOSE while the sender starts MSN k + 1 before finishing k.

    The host repeats CLOSE after every packet. The close must complete once
    the messages in flight at the first CLOSE have finished, here within
    eight messages.
    """
    bench = await bench_for(dut)
    connection = bench.connection(710)
    await bench.open(connection, 2)
    bench.post(2, 4)
    answers = []
    bench.packet(connection, 0, 0, 2912)
    await bench.drain()
    for msn in range(1, 9):
        for offset in (0, 1456):
            item = bench.packet(connection, msn if offset == 0 else msn - 1, offset, 2912)
            await bench.drain()
            close = await bench.run_command(HostOp.CLOSE, connection)
            answers.append(close.result.outcome.name)
            if close.result.outcome == Outcome.DONE:
                break
        if answers[-1] == "DONE":
            break
    bench.log.info(f"CLOSE answers: {answers}")
    want(answers[-1] == "DONE", f"CLOSE still answers retry after {len(answers)} tries")
    bench.finish()


# 2 us at 90 MHz, well inside the 10 us in which BUSY must clear
CLOSE_ANSWER_CYCLES = 180
CLOSE_STREAM_CASES = Path(__file__).resolve().parents[1] / "cases" / "lane"


def close_stream_problems(close, packets, bound):
    # close: accepted and committed cycles and the lane's answer, packets: (committed, result)
    problems = []
    answered = close["committed"]
    if answered is None:
        problems.append("CLOSE never answered")
    else:
        waited = answered - close["accepted"]
        if waited > bound:
            during = sum(1 for cycle, _ in packets if close["accepted"] < cycle < answered)
            problems.append(f"CLOSE answered {waited} cycles after it was taken, bound "
                            f"{bound}, with {during} packets committed meanwhile")
    if close["answer"] not in ("DONE", "RETRY"):
        problems.append(f"CLOSE answered {close['answer']}, not DONE or RETRY")
    for cycle, result in packets:
        closed = close["answer"] == "DONE" and answered is not None and cycle > answered
        wanted = "NAK CLOSED" if closed else "ACCEPTED"
        if result != wanted:
            problems.append(f"packet committed at cycle {cycle} is {result}, not {wanted}")
    return problems


def packet_result(item):
    if item.result is None:
        return "not committed"
    if item.result.nak:
        return f"NAK {item.result.nak.reason.name}"
    return item.result.outcome.name


@cocotb.test()
async def close_under_line_rate_stream(dut):
    """CLOSE while one connection streams single-packet messages back to back.

    Every message completes at once, so ahead stays 0 and base has no entry,
    but base moves between the two passes of the CLOSE. The lane must answer
    within CLOSE_ANSWER_CYCLES with DONE or RETRY. After DONE every later
    packet gets NAK CLOSED, after RETRY the stream goes on, and a CLOSE after
    the stream answers DONE.
    """
    # judge the stored timelines first
    for path in sorted(CLOSE_STREAM_CASES.glob("close_stream_*.json")):
        case = json.loads(path.read_text())
        problems = close_stream_problems(case["close"], [tuple(p) for p in case["packets"]],
                                         case["bound"])
        if case["good"]:
            want(not problems, f"{path.name} rejected: {problems}")
        else:
            want(problems, f"{path.name} accepted")
        dut._log.info(f"{path.name}: {'accepted' if case['good'] else problems[0]}")

    bench = await bench_for(dut)
    connection = bench.connection(745)
    queue = 1
    await bench.open(connection, queue)
    bench.post(queue, 2)

    # send two-byte messages, CLOSE after the tenth is taken
    count = 160
    start = len(bench.accept_cycles)
    items = [bench.packet(connection, msn, 0, 2, port=msn & 3) for msn in range(count)]
    while len(bench.accept_cycles) < start + 10:
        await bench.cycles(1)
    close = bench.command(HostOp.CLOSE, connection)
    bench.log.info(f"CLOSE c{connection} written at cycle {bench.cycle} with "
                   f"{len(bench.pkt_queue)} packets still to send")

    # wait for the answer up to the bound
    while close.accepted is None:
        await bench.cycles(1)
    while close.committed is None and bench.cycle - close.accepted <= CLOSE_ANSWER_CYCLES:
        await bench.cycles(1)
    if close.committed is None:
        during = [item for item in items if item.committed and item.committed > close.accepted]
        bench.log.info(f"CLOSE taken at cycle {close.accepted} not answered within "
                       f"{CLOSE_ANSWER_CYCLES} cycles, {len(during)} packets of c{connection} "
                       f"committed meanwhile, model base now "
                       f"{bench.model.context(connection).base}")
    await bench.drain()

    # check the offered load
    stream = [cycle for cycle, owner in bench.accept_cycles[start:] if owner == connection]
    before = [cycle for cycle in stream if cycle < close.accepted][4:]
    after = [cycle for cycle in stream if cycle > close.accepted]
    rates = []
    for cycles in (before, after):
        rates.append((cycles[-1] - cycles[0]) / (len(cycles) - 1))
    bench.log.info(f"stream took a packet every {rates[0]:.2f} cycles before the CLOSE and "
                   f"{rates[1]:.2f} after it, the last {after[-1] - close.accepted} cycles "
                   f"after it")
    want(rates[0] <= LOOP_CYCLES, f"stream of {rates[0]:.2f} cycles a packet is not back to back")
    want(after[-1] - close.accepted > CLOSE_ANSWER_CYCLES,
         "the stream ended before the bound, so the test did not load the CLOSE")

    # judge the answer and every packet
    lane = [COMMAND_ANSWERS.get(sample.cmd_done_status, sample.cmd_done_status)
            for cycle, _, _, sample, _ in bench.history if cycle == close.committed]
    answer = lane[0] if lane else "nothing"
    waited = close.committed - close.accepted
    bench.log.info(f"CLOSE answered {answer} after {waited} cycles "
                   f"({waited / CORE_MHZ:.2f} us), model {close.result.outcome.name}")
    results = [(item.committed, packet_result(item)) for item in items]
    summary = {}
    for _, result in results:
        summary[result] = summary.get(result, 0) + 1
    bench.log.info(f"stream results: {summary}")
    problems = close_stream_problems(
        {"accepted": close.accepted, "committed": close.committed, "answer": answer},
        results, CLOSE_ANSWER_CYCLES)
    want(not problems, f"{len(problems)} problems, first: {problems[0] if problems else ''}")
    if answer == "DONE":
        want([record.type for record in close.result.records] == [RecordType.CLOSE],
             "CLOSE did not close the buffer")

    # close again after the stream
    last = await logged_command(bench, HostOp.CLOSE, connection)
    wanted = Outcome.REFUSED if answer == "DONE" else Outcome.DONE
    want(last.result.outcome == wanted,
         f"CLOSE after the stream answers {last.result.outcome.name}, not {wanted.name}")
    read = await bench.run_command(HostOp.READ, connection, expect=Outcome.DONE)
    want(Context.unpack(read.result.context).state == State.CLOSED, "connection not CLOSED")
    want(lane_image(bench) == bench.model.memory,
         "buffer image of the lane's moves differs from the model")
    bench.finish()

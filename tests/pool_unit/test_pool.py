# Descriptor pool and completion writer tests
import os

import cocotb

from pool_bench import (TICK_CYCLES, Bench, Op, QueueSetup, RandomTraffic, default_setup,
                        lane_connections)

SEED = int(os.environ.get("POOL_SEED", "1"))


async def open_bench(dut, name, setup, seed_offset):
    seed = SEED * 1000 + seed_offset
    bench = Bench(dut, seed, setup, name)
    dut._log.info(f"{name}: seed {seed}")
    await bench.start()
    return bench


async def run_traffic(bench, cycles, step=1000):
    done = 0
    while done < cycles:
        chunk = min(step, cycles - done)
        await bench.cycles(chunk)
        done += chunk
        bench.log.info(f"{bench.name}: {done} of {cycles} cycles, "
                       f"{bench.coverage.get('records written', 0)} records written, "
                       f"{bench.coverage.get('pops', 0)} pops")


async def run_op(bench, op):
    bench.lanes[op.lane].waiting.append(op)
    await bench.wait_for(lambda: op.issue is not None and bench.core_cycle > op.issue + 8, 2000,
                         f"lane {op.lane} operation on connection {op.connection:03x}")
    return op


async def leave_free_slots(bench, queue, free):
    # let the host take every record, then fill the ring from lane 0 with the host stopped
    bench.host_active = True
    await bench.wait_for(lambda: not any(lane.waiting or lane.pipeline for lane in bench.lanes)
                         and bench.host_consumer[queue] == bench.assigned[queue], 3000,
                         f"the host to take every record of queue {queue}")
    bench.host_active = False
    fill = bench.ring_size(queue) - free
    while fill:
        count = min(2, fill)
        op = await run_op(bench, Op(0, 0x300, queue, records=count, claim_records=count, port=0))
        if len(op.records) != count:
            bench.fail(f"a fill operation on queue {queue} made {len(op.records)} of {count} records")
        fill -= count
    await bench.wait_for(lambda: bench.slots_settled(queue), 200, f"the credit of queue {queue} to settle")
    outstanding = bench.reserved[queue] - bench.host_consumer[queue]
    if bench.ring_size(queue) - outstanding != free:
        bench.fail(f"queue {queue} has {bench.ring_size(queue) - outstanding} free slots, the case needs {free}")


async def claim_together(bench, queue, cases):
    # claim one queue from both lanes in one cycle and expect lane 1 covered exactly when the
    # slots left after what lane 0 really takes hold its claim
    wrong = []
    for label, free, first, second, taken in cases:
        await leave_free_slots(bench, queue, free)
        at = bench.core_cycle + 10
        first.at = second.at = at
        bench.answer_log = []
        bench.lanes[0].waiting.append(first)
        bench.lanes[1].waiting.append(second)
        await bench.wait_for(lambda: bench.core_cycle > at + 3, 100, f"the claims of {label}")
        slots = next(entry[4] for entry in bench.answer_log if entry[0] == at)
        bench.answer_log = None
        if first.reserve != taken:
            bench.fail(f"{label}: lane 0 reserved {first.reserve} slots, the case needs {taken}")

        offered = [free >= first.claim_records, free - taken >= second.claim_records]
        bench.log.info(f"{bench.name}: {label}: lane 0 answered {slots[0]} for a claim of "
                       f"{first.claim_records} and takes {taken}, "
                       f"lane 1 answered {slots[1]}")
        for n, op in enumerate((first, second)):
            if (slots[n] >= op.claim_records) != offered[n]:
                wrong.append(f"{label}: lane {n} answered {slots[n]} slots for a claim of "
                             f"{op.claim_records}, it must be {'offered' if offered[n] else 'refused'} "
                             f"as lane 0 takes {taken}")
    for line in wrong:
        bench.log.error(f"{bench.name}: {line}")
    return wrong


# lane 0's operation on the queue, as C2 restates it
LANE0_CLAIMS = {
    "fitting message": dict(records=1, claim_records=1, next_pop=True),
    "continued message": dict(records=0, claim_records=0, next_pop=True),
    "two records": dict(records=2, claim_records=2),
    "fresh buffer": dict(want_pop=True, records=1, claim_records=1),
    "fresh buffer and close": dict(want_pop=True, records=2, claim_records=2),
    "sweep": dict(kind="sweep", records=1, claim_records=1),
}

# free slots, lane 0's operation, lane 1's claim, what lane 0 takes (the queue has no descriptor)
SHARED_CASES = [
    (2, "fitting message", 1, 1),
    (1, "continued message", 1, 0),
    (1, "two records", 1, 0),
    (1, "fresh buffer", 1, 0),
    (2, "fresh buffer and close", 1, 1),
    (1, "fitting message", 1, 1),
    (2, "two records", 1, 2),
    (2, "fitting message", 2, 1),
    (1, "sweep", 1, 1),
    (2, "fresh buffer and close", 2, 1),
]


async def shared_claims(dut, name, seed_offset, offered):
    queue = 6
    bench = await open_bench(dut, name, {queue: QueueSetup(0x0300000, 5, 0x0600000, 4)}, seed_offset)
    cases = []
    for index, (free, kind, claim, taken) in enumerate(SHARED_CASES):
        if (free - taken >= claim) != offered:
            continue
        first = Op(0, 0x010 + 2 * index, queue, **LANE0_CLAIMS[kind])
        second = Op(1, 0x011 + 2 * index, queue, records=claim, claim_records=claim)
        label = f"{kind} with {free} free and a lane 1 claim of {claim}"
        cases.append((label, free, first, second, taken))

        # a packet refused a descriptor still closes its current buffer
        if kind == "fresh buffer and close":
            bench.lanes[0].buffers[first.connection] = 0x0ABCD + index
    wrong = await claim_together(bench, queue, cases)
    bench.host_active = True
    await finish(bench)
    if wrong:
        bench.fail(f"{len(wrong)} of {2 * len(cases)} slot answers to claims of one cycle are wrong, "
                   f"first: {wrong[0]}")


async def finish(bench):
    await bench.drain()
    bench.report()


@cocotb.test()
async def test_fetch_order(dut):
    setup = {3: QueueSetup(0x0123400, 5, 0x0500000, 4), 0: QueueSetup(0x0200000, 4, 0x0600000, 4)}
    bench = await open_bench(dut, "fetch_order", setup, 1)
    bench.junk = True

    # post 20 and then 5 across a line boundary in one doorbell each
    bench.post_chunk = 32
    bench.post(3, 20)
    await bench.wait_for(lambda: bench.consumer_seen[3] == 20, 2000, "20 descriptors fetched")
    await bench.cycles(60)
    if bench.fetches[3] != 3:
        bench.fail(f"20 descriptors from slot 0 took {bench.fetches[3]} line fetches, expected 3")
    bench.post(3, 5)
    await bench.wait_for(lambda: bench.consumer_seen[3] == 25, 2000, "25 descriptors fetched")
    await bench.cycles(60)
    if bench.fetches[3] != 5:
        bench.fail(f"25 descriptors took {bench.fetches[3]} line fetches, expected 5")
    bench.log.info("fetch_order: 20 and 5 descriptors fetched in 5 lines")

    # pop them in ring order from lane 0 alone, then from lane 1 alone
    connections = lane_connections([3])
    bench.traffic = RandomTraffic(connections, rate=0.6, pop=1.0, records=(1, 0, 0), lanes=(0,))
    await bench.wait_for(lambda: bench.popped[3] >= 12, 3000, "lane 0 pops")
    bench.traffic = RandomTraffic(connections, rate=0.6, pop=1.0, records=(1, 0, 0), lanes=(1,))
    await bench.wait_for(lambda: bench.popped[3] >= 25, 3000, "lane 1 pops")
    bench.traffic = None
    bench.log.info("fetch_order: 25 pops in ring order")

    # a 16-entry ring filled to exactly its size, lapped three times
    bench.post_chunk = None
    bench.post(0, 16)
    await bench.wait_for(lambda: bench.consumer_seen[0] == 16, 2000, "a full 16-entry ring fetched")
    bench.post(0, 40)
    bench.traffic = RandomTraffic(lane_connections([0]), rate=0.4, pop=1.0, records=(1, 0, 0))
    await bench.wait_for(lambda: bench.popped[0] >= 56, 8000, "pops across three laps")
    await finish(bench)
    bench.require("fetches", 12)
    bench.require("lane 0 pops", 10)
    bench.require("lane 1 pops", 10)


@cocotb.test()
async def test_shared_pops(dut):
    setup = default_setup([0, 1, 2])
    bench = await open_bench(dut, "shared_pops", setup, 2)
    for q in setup:
        bench.post(q, 400)
    bench.traffic = RandomTraffic(lane_connections([0, 1, 2, 0]), rate=0.8, pop=0.8,
                                  records=(0.6, 0.3, 0.1))
    await run_traffic(bench, 4000)
    await finish(bench)
    bench.require("lane 1 refused for lane 0's head", 10)
    bench.require("pops of one queue by both lanes at consecutive edges", 10)
    bench.require("lane 1 pops", 50)
    bench.require("no-buffer naks", 1)
    bench.require("first records with the pop flag", 10)
    bench.require("second records with the pop flag", 10)


@cocotb.test()
async def test_head_timing(dut):
    queue, other = 5, 6
    setup = {queue: QueueSetup(0x0300000, 5, 0x0700000, 6)}
    bench = await open_bench(dut, "head_timing", setup, 3)
    bench.post(queue, 30)
    await bench.wait_for(lambda: bench.consumer_seen[queue] == 30, 3000, "30 descriptors fetched")
    await bench.cycles(60)

    # claims in every cycle, heads claimed and popped in the listed C2 cycles
    base = bench.core_cycle + 20
    span = 70
    lane0_claims = set(range(0, 10)) | set(range(26, 35, 2)) | set(range(46, 70))
    lane1_claims = set(range(0, 46)) | set(range(46, 70, 3))
    lane0_pops = {3, 4, 26, 30, 50, 55}
    lane1_pops = {12, 13, 20, 27, 31, 36, 37, 38, 51, 57}
    lane0_elsewhere = set(range(35, 46))
    bench.answer_log = []
    for t in range(span):
        bench.lanes[0].waiting.append(Op(0, 2 * t, other if t in lane0_elsewhere else queue,
                                         want_pop=t in lane0_pops, next_pop=t in lane0_claims,
                                         port=0, at=base + t))
        bench.lanes[1].waiting.append(Op(1, 2 * t + 1, queue, want_pop=t in lane1_pops,
                                         next_pop=t in lane1_claims, port=1, at=base + t))
    await bench.wait_for(lambda: bench.core_cycle > base + span + 10, 500, "the scripted claims")

    # spec model: the answer in C2 is formed in C1 from the heads after that edge, less the
    # heads of the claims then in C2 that pop at the next edge; lane 1 loses a tie; a pop's refill is read in
    # the next cycle, one read per cycle, and is a head two cycles after its read
    log = {entry[0]: entry for entry in bench.answer_log}
    heads = 2
    reads = []
    next_read = 0
    mismatches = []
    checked = short = 0
    for formed in range(base - 1, base + span - 1):
        _, claims, available, pops, _, _, popping_next = log[formed]
        _, next_claims, answers, _, _, next_pops, _ = log[formed + 1]
        popping = sum(1 for pop in pops if pop is not False and pop == queue)
        arriving = sum(1 for read in reads if read + 1 == formed)
        after = heads - popping + arriving
        held = sum(1 for n in (0, 1) if claims[n] == queue and popping_next[n])
        expected = [0, 0]
        expected[0] = int(next_claims[0] == queue and next_pops[0] and after - held >= 1)
        expected[1] = int(next_claims[1] == queue and next_pops[1] and after - held >= 1
                          and not (expected[0] and next_claims[0] == queue))
        for n in (0, 1):
            if next_claims[n] != queue or not next_pops[n]:
                continue
            checked += 1
            pending = sum(1 for read in reads if read + 1 > formed)
            if after - held < 1 <= after - held + pending:
                short += 1
            if answers[n] != expected[n]:
                mismatches.append(f"cycle {formed + 1 - base}: lane {n} pop_available {answers[n]}, "
                                  f"expected {expected[n]} with {after} heads after the edge of cycle "
                                  f"{formed - base} and {held} offers held in C2")
        heads = after
        for _ in range(popping):
            read = max(formed + 1, next_read)
            next_read = read + 1
            reads.append(read)
    for line in mismatches:
        bench.log.error(line)
    if mismatches:
        bench.fail(f"{len(mismatches)} pop_available answers differ from the head refill timing")
    bench.answer_log = None
    bench.log.info(f"head_timing: {checked} answers in {span} cycles match the head refill timing, "
                   f"{short} of them refused while a refill was on its way")
    if short < 2:
        bench.fail(f"only {short} answers fell in a refill gap, the script needs at least 2")
    await finish(bench)
    bench.require("lane 1 refused for lane 0's head", 5)
    bench.require("pops of one queue by both lanes at consecutive edges", 2)
    bench.require("offers not taken", 20)
    bench.require("pops", 8)


@cocotb.test()
async def test_disabled_queue(dut):
    queue = 7
    setup = {0: QueueSetup(0x0100000, 4, 0x0400000, 4),
             queue: QueueSetup(0x0180000, 4, 0x0480000, 4, enable=False)}
    bench = await open_bench(dut, "disabled_queue", setup, 4)
    bench.exact_slots = True
    bench.set_enable(queue, False)

    # a doorbell of a disabled queue is dropped, and the queue has no credit
    for slot in range(5):
        bench.memory[(setup[queue].dring_base >> 3) + slot] = (0x1000 + slot) << 12
    bench.doorbells.append((queue, 5))
    connections = [[(0x100, queue)], [(0x101, queue)]]
    bench.traffic = RandomTraffic(connections, rate=0.3, pop=0.5, records=(0.2, 0.8, 0))
    await bench.cycles(300)
    bench.traffic = None
    await bench.cycles(20)
    if bench.coverage.get("records issued", 0):
        bench.fail("records were issued on a disabled queue")

    # enabling the queue does not revive the dropped doorbell
    bench.set_enable(queue, True)
    await bench.cycles(300)
    bench.log.info("disabled_queue: the doorbell of the disabled queue was dropped")

    # a fresh doorbell after the enable is fetched, and credits are back
    bench.post(queue, 5)
    bench.traffic = RandomTraffic(connections, rate=0.3, pop=0.5, records=(0.2, 0.8, 0))
    await bench.wait_for(lambda: bench.popped[queue] == 5, 3000, "five pops after the enable")
    await finish(bench)
    bench.require("records issued", 5)


@cocotb.test()
async def test_slot_answers(dut):
    queue, other = 3, 8
    # queue 7 has free slots, so a claim whose queue field reads 7 in E must still get none
    setup = {queue: QueueSetup(0x0100000, 5, 0x0400000, 4), queue ^ 4: QueueSetup(0x0180000, 5, 0x0480000, 4)}
    bench = await open_bench(dut, "slot_answers", setup, 15)
    bench.exact_slots = True
    bench.host_active = False

    # shared, single and netted claims at every fill level of a 16-entry ring
    base = bench.core_cycle + 20
    for level in range(4):
        t = base + 20 * level
        script = [(0, queue, 0, t), (1, queue, 0, t),
                  (0, other, 0, t + 2), (1, queue, 0, t + 2),
                  (1, queue, 1, t + 4), (0, queue, 0, t + 5),
                  (0, queue, 2, t + 7), (1, queue, 0, t + 8), (0, queue, 0, t + 8),
                  (0, queue, 2, t + 11), (1, queue, 2, t + 11), (0, queue, 0, t + 12), (1, queue, 0, t + 12),
                  (1, queue, 1, t + 14), (0, queue, 1, t + 15), (1, queue, 0, t + 15),
                  (0, queue, 1, t + 17), (1, queue, 1, t + 17)]
        for lane, claim_queue, records, at in sorted(script, key=lambda item: item[3]):
            # a single-bit error in the queue field of two claims per level
            early = claim_queue ^ 4 if at - t in (14, 15) and lane == (level & 1) else None
            # lane 0 claims in C2 only the records that it makes in three of the six ties
            exact = lane == 0 and at - t in (8, 15, 17)
            bench.lanes[lane].waiting.append(Op(lane, 2 * (at - base) + lane, claim_queue, records=records,
                                                port=lane, at=at, early_queue=early,
                                                claim_records=records if exact else None))
    await bench.wait_for(lambda: bench.core_cycle > base + 90, 400, "the scripted claims")
    bench.log.info(f"slot_answers: {bench.assigned[queue]} records reserved on a ring of 16")
    bench.host_active = True
    await finish(bench)
    bench.require("exact slot answers", 40)
    bench.require("exact answers to a shared claim with three or more free", 3)
    bench.require("exact answers to a shared claim of fewer than two records", 4)
    bench.require("exact answers to a corrected queue field", 4)
    bench.require("exact answers netting offers in C2", 10)


@cocotb.test()
async def test_lane1_slots_offered(dut):
    await shared_claims(dut, "lane1_slots_offered", 16, offered=True)


@cocotb.test()
async def test_lane1_slots_refused(dut):
    await shared_claims(dut, "lane1_slots_refused", 17, offered=False)


async def claim_script(bench, queue, free, script):
    """Leaves free slots on the queue and claims it with each (C2 offset, op) of the script.
    Returns the answers (slots and pop_available of both lanes) by offset."""
    await leave_free_slots(bench, queue, free)
    at = bench.core_cycle + 10
    for offset, op in script:
        op.at = at + offset
        bench.lanes[op.lane].waiting.append(op)
    last = max(offset for offset, _ in script)
    bench.answer_log = []
    await bench.wait_for(lambda: bench.core_cycle > at + last + 3, 200, "the scripted claims")
    log = {entry[0] - at: (entry[4], entry[2]) for entry in bench.answer_log}
    bench.answer_log = None
    bench.host_active = True
    return log


def check_answer(log, offset, op, label, slots=None, head=None):
    """The answer of one scripted claim against the value the specification gives."""
    got_slots, got_heads = log[offset][0][op.lane], log[offset][1][op.lane]
    wrong = []
    if slots is not None and got_slots != slots:
        wrong.append(f"{label}: lane {op.lane} offered {got_slots} slots, {slots} expected")
    if head is not None and got_heads != int(head):
        wrong.append(f"{label}: lane {op.lane} pop_available {got_heads}, {int(head)} expected")
    return wrong


def check_case(log, label, rows):
    """Each (C2 offset, op, slots, head, reserve) of a scripted case, where None leaves a
    value unchecked."""
    wrong = []
    for offset, op, slots, head, reserve in rows:
        wrong += check_answer(log, offset, op, label, slots=slots, head=head)
        if reserve is not None and op.reserve != reserve:
            wrong.append(f"{label}: lane {op.lane} reserved {op.reserve} slots, {reserve} expected")
    return wrong


async def fetch_heads(bench, queue, count):
    """Posts descriptors until the queue holds count of them, fetched, with the heads settled.
    A case before that did not pop leaves its descriptor, so only the shortfall is posted."""
    held = bench.consumer_seen[queue] - bench.popped[queue]
    if held > count:
        bench.fail(f"queue {queue} holds {held} descriptors, the case needs {count}")
    wanted = bench.consumer_seen[queue] + count - held
    bench.post(queue, count - held)
    await bench.wait_for(lambda: bench.consumer_seen[queue] == wanted, 3000,
                         f"{count} descriptors of queue {queue} fetched")
    await bench.cycles(20)


async def close_script(bench, wrong, name):
    for line in wrong:
        bench.log.error(f"{name}: {line}")
    await finish(bench)
    if wrong:
        bench.fail(f"{len(wrong)} answers differ from the specification, first: {wrong[0]}")


# queue 6 holds descriptors, queue 7 none
SCRIPT_SETUP = {6: QueueSetup(0x0300000, 5, 0x0600000, 4), 7: QueueSetup(0x0340000, 5, 0x0640000, 4)}


async def scripted_bench(dut, name, seed_offset):
    bench = await open_bench(dut, name, SCRIPT_SETUP, seed_offset)
    bench.exact_slots = True
    return bench


@cocotb.test()
async def test_lane0_void_beside_lane1(dut):
    bench = await scripted_bench(dut, "lane0_void_beside_lane1", 18)
    await fetch_heads(bench, 6, 8)
    wrong = []
    cases = [(1, 2, True, 1), (1, 1, False, 1), (2, 2, True, 2)]
    for index, (free, records, pop, claim) in enumerate(cases):
        label = f"void lane 0 claim of {records} with {free} free"
        void = Op(0, 0x040 + 2 * index, 6, want_pop=pop, next_pop=pop, void=True,
                  claim_records=records, port=0)
        other = Op(1, 0x041 + 2 * index, 6, records=claim, claim_records=claim, port=1)
        log = await claim_script(bench, 6, free, [(0, void), (0, other)])
        wrong += check_case(log, label, [(0, void, None, None, 0), (0, other, claim, None, claim)])
    await close_script(bench, wrong, "lane0_void_beside_lane1")
    bench.require("void packets", 3)


@cocotb.test()
async def test_lane0_set_full_beside_lane1(dut):
    bench = await scripted_bench(dut, "lane0_set_full_beside_lane1", 19)
    await fetch_heads(bench, 6, 8)
    wrong = []

    # offered a head it takes nothing, refused one it takes the CLOSE of its buffer
    for index, (queue, head, taken) in enumerate(((6, True, 0), (7, False, 1))):
        label = f"set-full lane 0 packet {'offered' if head else 'refused'} a head"
        full = Op(0, 0x050 + 2 * index, queue, want_pop=True, set_full=True, port=0)
        bench.lanes[0].buffers[full.connection] = 0x0BCD0 + index
        other = Op(1, 0x051 + 2 * index, queue, records=1, claim_records=1, port=1)
        log = await claim_script(bench, queue, 1, [(0, full), (0, other)])
        wrong += check_case(log, label, [(0, full, 1, head, taken),
                                         (0, other, 1 - taken, None, 1 - taken)])
    await close_script(bench, wrong, "lane0_set_full_beside_lane1")


@cocotb.test()
async def test_slots_refused_ahead(dut):
    bench = await scripted_bench(dut, "slots_refused_ahead", 20)
    wrong = []

    # free slots, claims ahead and after, then what the later claim is offered and each reserves
    cases = [("is refused 2 slots of 1", 1, 2, 1, 1, 0, 1),
             ("takes 1 of 2", 2, 1, 2, 1, 1, 0)]
    index = 0
    for ahead_lane in (0, 1):
        for next_lane in (0, 1):
            for kind, free, first, second, offered, kept, reserved in cases:
                label = f"lane {ahead_lane} {kind} a cycle ahead of lane {next_lane}"
                ahead = Op(ahead_lane, 0x060 + 4 * index + ahead_lane, 7, records=first,
                           claim_records=first, port=0)
                after = Op(next_lane, 0x062 + 4 * index + next_lane, 7, records=second,
                           claim_records=second, port=1)
                log = await claim_script(bench, 7, free, [(0, ahead), (1, after)])
                wrong += check_case(log, label, [(0, ahead, free, None, kept),
                                                 (1, after, offered, None, reserved)])
                index += 1
    await close_script(bench, wrong, "slots_refused_ahead")


@cocotb.test()
async def test_descriptor_refused_ahead(dut):
    bench = await scripted_bench(dut, "descriptor_refused_ahead", 21)
    wrong = []
    index = 0
    for ahead_lane in (0, 1):
        for close in (True, False):
            label = (f"lane {ahead_lane} refused a head a cycle ahead, "
                     f"claim_close {int(close)}")
            ahead = Op(ahead_lane, 0x080 + 2 * index + ahead_lane, 7, want_pop=True, records=2,
                       claim_records=2, port=0)
            if close:
                bench.lanes[ahead_lane].buffers[ahead.connection] = 0x0BCE0 + index
            after = Op(1 - ahead_lane, 0x090 + 2 * index + 1 - ahead_lane, 7, records=2,
                       claim_records=2, port=1)
            log = await claim_script(bench, 7, 2, [(0, ahead), (1, after)])
            wrong += check_case(log, label, [(0, ahead, 2, False, int(close)),
                                             (1, after, 1 if close else 2, None, 0 if close else 2)])
            index += 1
    await close_script(bench, wrong, "descriptor_refused_ahead")


@cocotb.test()
async def test_void_ahead(dut):
    bench = await scripted_bench(dut, "void_ahead", 22)
    wrong = []
    for index, (ahead_lane, next_lane) in enumerate(((0, 1), (1, 0), (0, 0), (1, 1))):
        await fetch_heads(bench, 6, 1)
        label = f"void lane {ahead_lane} a cycle ahead of lane {next_lane}, one head"
        ahead = Op(ahead_lane, 0x0A0 + 4 * index + ahead_lane, 6, want_pop=True, void=True,
                   claim_records=2, port=0)
        after = Op(next_lane, 0x0A2 + 4 * index + next_lane, 6, want_pop=True, records=2,
                   claim_records=2, port=1)
        log = await claim_script(bench, 6, 2, [(0, ahead), (1, after)])
        wrong += check_case(log, label, [(0, ahead, 2, True, 0), (1, after, 2, True, 2)])
        if not after.pop:
            wrong.append(f"{label}: the operation after the void packet did not pop")
    await close_script(bench, wrong, "void_ahead")


@cocotb.test()
async def test_head_not_held(dut):
    bench = await scripted_bench(dut, "head_not_held", 23)
    wrong = []

    # offered the last head and refused 2 slots of 1, then a claim of the head and 1 slot
    for index, (ahead_lane, next_lane) in enumerate(((0, 1), (1, 0))):
        await fetch_heads(bench, 6, 1)
        label = f"lane {ahead_lane} refused slots for the last head a cycle ahead of lane {next_lane}"
        ahead = Op(ahead_lane, 0x0C0 + 4 * index + ahead_lane, 6, want_pop=True, records=2,
                   claim_records=2, port=0)
        after = Op(next_lane, 0x0C2 + 4 * index + next_lane, 6, want_pop=True, records=1,
                   claim_records=1, port=1)
        log = await claim_script(bench, 6, 1, [(0, ahead), (1, after)])
        wrong += check_case(log, label, [(0, ahead, 1, True, 0), (1, after, 1, True, 1)])
        if ahead.pop or not after.pop:
            wrong.append(f"{label}: pops {int(ahead.pop)} and {int(after.pop)}, 0 and 1 expected")

    # the lane rule holds whether or not lane 0 pops
    await fetch_heads(bench, 6, 2)
    for index, kind in enumerate(("void", "short of slots")):
        label = f"lane 0 offered a head and {kind} in the cycle of lane 1's claim"
        first = Op(0, 0x0D0 + 2 * index, 6, want_pop=True, records=2, claim_records=2,
                   void=kind == "void", port=0)
        second = Op(1, 0x0D1 + 2 * index, 6, want_pop=True, records=1, claim_records=1, port=1)
        log = await claim_script(bench, 6, 1, [(0, first), (0, second)])
        wrong += check_case(log, label, [(0, first, 1, True, 0), (0, second, None, False, 0)])
    await close_script(bench, wrong, "head_not_held")


@cocotb.test()
async def test_record_rings(dut):
    setup = default_setup([0, 1], dring_log2=6, cring_log2=4)
    bench = await open_bench(dut, "record_rings", setup, 5)
    bench.exact_slots = True
    for q in setup:
        bench.host_delay[q] = 8
        bench.post(q, 300)
    bench.traffic = RandomTraffic(lane_connections([0, 1]), rate=0.7, pop=0.3, records=(0.1, 0.4, 0.5),
                                  sweep=0.1, void=0.05, set_full=0.05)
    await run_traffic(bench, 5000)
    await finish(bench)
    bench.require("void packets", 50)
    bench.require("set-full packets offered a head", 20)
    bench.require("records after a wrap", 200)
    bench.require("cycles with three or four records", 20)
    bench.require("slot answers", 1000)


@cocotb.test()
async def test_tiny_ring_slow_host(dut):
    setup = default_setup([2], dring_log2=5, cring_log2=4)
    bench = await open_bench(dut, "tiny_ring_slow_host", setup, 6)
    bench.host_delay[2] = 400
    bench.host_batch[2] = 5
    bench.post(2, 100)
    bench.traffic = RandomTraffic(lane_connections([2]), rate=0.9, pop=0.1, records=(0, 0.5, 0.5),
                                  sweep=0.1)
    await run_traffic(bench, 6000)
    await finish(bench)
    bench.require("ring-full naks", 50)
    bench.require("ring full cycles", 500)
    bench.require("records after a wrap", 30)


@cocotb.test()
async def test_move_commit_hold(dut):
    setup = default_setup([0, 1], cring_log2=7)
    bench = await open_bench(dut, "move_commit_hold", setup, 7)
    bench.traffic = RandomTraffic(lane_connections([0, 1]), rate=0.5, pop=0.0, records=(0.5, 0.4, 0.1),
                                  sweep=0.1)
    await run_traffic(bench, 500)

    # hold one stream and then two, records must wait for their snapshots
    for held in ((2,), (0, 3)):
        for p in held:
            bench.stream_hold[p] = True
        await bench.cycles(1200)
        waiting = [r for r in bench.expected_records
                   if any(r[3][p] > bench.moves_committed[p] for p in held)]
        if not waiting:
            bench.fail(f"no record waits while stream {held} is held")
        bench.log.info(f"move_commit_hold: {len(waiting)} records wait for stream {held}")
        for p in held:
            bench.stream_hold[p] = False
        await run_traffic(bench, 600)

    # hold a record whose own move is the one move of its stream not committed
    bench.traffic = None
    await bench.wait_for(lambda: not any(lane.waiting or lane.pipeline for lane in bench.lanes)
                         and not bench.expected_records and not any(bench.move_times), 6000,
                         "every record and move to commit")
    bench.stream_hold[1] = True
    last = await run_op(bench, Op(0, 0x050, 0, records=1, port=1))
    await bench.cycles(400)
    if not last.records:
        bench.fail("the lane found no slot for the record of the last move")
    if not bench.expected_records:
        bench.fail("the record of the last move was written before its move committed")
    bench.log.info("move_commit_hold: the record of the last move waits for it")
    bench.stream_hold[1] = False
    await finish(bench)
    bench.require("records written", 200)
    bench.require("cycles without record space", 10)


@cocotb.test()
async def test_conn_lost(dut):
    setup = {1: QueueSetup(0x0100000, 5, 0x0400000, 4), 4: QueueSetup(0x0140000, 5, 0x0440000, 4)}
    bench = await open_bench(dut, "conn_lost", setup, 8)
    bench.post(1, 20)
    bench.post(4, 20)
    await bench.wait_for(lambda: bench.consumer_seen[1] == 20 and bench.consumer_seen[4] == 20, 3000,
                         "descriptors fetched")

    # a buffer in the copy, same queue
    await run_op(bench, Op(0, 0x020, 1, want_pop=True, records=1, port=0))
    await run_op(bench, Op(0, 0x020, 1, kind="lost", port=1))

    # a buffer in the copy, the lane read another queue
    await run_op(bench, Op(1, 0x021, 1, want_pop=True, records=1, port=2))
    await run_op(bench, Op(1, 0x021, 4, kind="lost", port=2))

    # no buffer ever popped
    await run_op(bench, Op(0, 0x022, 4, kind="lost", port=3))

    # a fresh buffer closed at once
    await run_op(bench, Op(1, 0x023, 4, want_pop=True, records=1, port=0, force_close_popped=True))
    await run_op(bench, Op(1, 0x023, 4, kind="lost", port=0))

    # a buffer closed by a later record
    await run_op(bench, Op(0, 0x024, 1, want_pop=True, records=1, port=1))
    await run_op(bench, Op(0, 0x024, 1, kind="sweep", records=1))
    await run_op(bench, Op(0, 0x024, 1, kind="lost", port=1))
    await bench.cycles(200)
    bench.log.info("conn_lost: directed cases done")

    # moved into a ring that has no free slot
    await run_op(bench, Op(0, 0x026, 4, want_pop=True, records=1, port=2))
    bench.host_active = False
    fill = [[(0x040, 4)], [(0x041, 4)]]
    bench.traffic = RandomTraffic(fill, rate=0.5, records=(0, 1, 0))
    await bench.wait_for(lambda: bench.coverage.get("ring-full naks", 0) >= 4, 3000, "queue 4 to fill")
    bench.traffic = None
    await bench.cycles(20)
    lost = await run_op(bench, Op(0, 0x026, 1, kind="lost", port=3))
    if not lost.records:
        bench.fail("the lane found no slot on queue 1 for the CONN_LOST record")
    await bench.cycles(400)
    if not any(r[5] for r in bench.expected_records):
        bench.fail("the record moved to the full ring was written before the host freed a slot")
    bench.log.info("conn_lost: the moved record waits for the full ring")
    bench.host_active = True
    await bench.wait_for(lambda: not bench.expected_records, 4000, "the moved record to be written")

    # random mixture
    bench.post(1, 60)
    bench.post(4, 60)
    bench.traffic = RandomTraffic(lane_connections([1, 4], per_lane=5, offset=100), rate=0.5, pop=0.4,
                                  records=(0.3, 0.5, 0.2), lost=0.15, wrong_queue=0.4)
    await run_traffic(bench, 3000)
    await finish(bench)
    bench.require("moved records", 3)
    bench.require("lost records with buffer", 4)
    bench.require("lost records without buffer", 4)
    bench.require("fresh buffers closed at once", 1)


@cocotb.test()
async def test_consumer_sanity(dut):
    setup = default_setup([0], cring_log2=4)
    bench = await open_bench(dut, "consumer_sanity", setup, 9)
    bench.exact_slots = True
    bench.host_active = False
    fill = [[(0x050, 0)], [(0x051, 0)]]
    bench.traffic = RandomTraffic(fill, rate=0.5, records=(0, 1, 0))
    await bench.wait_for(lambda: bench.assigned[0] >= 15, 3000, "15 records on queue 0")
    bench.traffic = RandomTraffic(fill, rate=0.5, records=(1, 0, 0))
    await bench.wait_for(lambda: bench.producer_seen[0] == bench.assigned[0], 3000, "records visible")
    await bench.cycles(50)

    # consumer indices that return more slots than are reserved
    for bogus in (40, 0xFFF0, bench.assigned[0] + 1):
        bench.consumer_override[0] = bogus
        bench.log.info(f"consumer_sanity: CRING_CONSUMER {bogus} with {bench.assigned[0]} records reserved")
        await bench.cycles(150)
    del bench.consumer_override[0]
    bench.override_cleared[0] = bench.core_cycle

    # consistent again
    bench.host_active = True
    bench.traffic = RandomTraffic(fill, rate=0.5, records=(0.2, 0.6, 0.2))
    await run_traffic(bench, 1500)
    await finish(bench)
    bench.require("slot answers", 500)
    bench.require("records after a wrap", 20)


@cocotb.test()
async def test_moderation_count(dut):
    setup = default_setup([0, 1], cring_log2=6, count=4)
    setup[1].count = 1
    bench = await open_bench(dut, "moderation_count", setup, 10)
    bench.traffic = RandomTraffic(lane_connections([0, 1]), rate=0.2, records=(0.3, 0.4, 0.3), sweep=0.2)
    await run_traffic(bench, 3000)
    await finish(bench)
    await bench.cycles(200)
    fired = bench.check_moderation(0, 4, 0)
    bench.check_moderation(1, 1, 0)
    if fired < 20:
        bench.fail(f"queue 0 fired only {fired} times")


@cocotb.test()
async def test_moderation_age(dut):
    setup = default_setup([0, 1, 2], cring_log2=6)
    setup[0].age = 3
    setup[1].age = 1
    setup[2].count = 2
    setup[2].age = 6
    bench = await open_bench(dut, "moderation_age", setup, 11)

    # short bursts far apart, so every age window holds one burst
    connections = lane_connections([0, 1, 2], per_lane=3)
    for burst in range(10):
        bench.traffic = RandomTraffic(connections, rate=0.15, records=(0.4, 0.4, 0.2), sweep=0.3)
        await bench.cycles(15)
        bench.traffic = None
        await bench.cycles(8 * TICK_CYCLES)
        bench.log.info(f"moderation_age: burst {burst + 1} of 10")
    await finish(bench)
    await bench.cycles(8 * TICK_CYCLES)
    for q in setup:
        bench.check_moderation(q, setup[q].count, setup[q].age)


@cocotb.test()
async def test_record_space(dut):
    setup = default_setup([0, 1], cring_log2=8)
    bench = await open_bench(dut, "record_space", setup, 12)
    bench.sdram_ready_rate = 0.03
    bench.stream_hold = [True, False, False, True]
    bench.traffic = RandomTraffic(lane_connections([0, 1]), rate=1.0, records=(0, 0.2, 0.8), sweep=0.2)
    await run_traffic(bench, 1500)
    bench.stream_hold = [False] * 4
    bench.sdram_ready_rate = 0.8
    await run_traffic(bench, 1500)
    await finish(bench)
    bench.require("cycles without record space", 500)
    bench.require("records written", 300)


@cocotb.test()
async def test_reset_mid_traffic(dut):
    setup = default_setup([0, 1], dring_log2=5, cring_log2=4)
    setup[1].count = 3
    setup[1].age = 2
    bench = await open_bench(dut, "reset_mid_traffic", setup, 13)
    bench.stray_beats = 3
    traffic = RandomTraffic(lane_connections([0, 1]), rate=0.6, pop=0.4, records=(0.3, 0.4, 0.3),
                            lost=0.05, wrong_queue=0.3)
    for round_index, hold in enumerate((12, 30, 60, 16, 2, 1)):
        for q in setup:
            bench.post(q, 200)
        bench.traffic = traffic
        await run_traffic(bench, bench.rng.randint(700, 1400))

        # records waiting for the SDRAM or for their moves at the reset
        if round_index in (1, 4):
            bench.sdram_ready_rate = 0.1
            await bench.cycles(50)
        if round_index in (2, 5):
            bench.stream_hold = [False, True, True, False]
            await bench.cycles(300)
        await bench.reset_datapath(hold=hold, probe={"doorbell": (0, 6), "claim": 0})
        bench.sdram_ready_rate = 0.8
        bench.stream_hold = [False] * 4
    for q in setup:
        bench.post(q, 100)
    bench.traffic = traffic
    await run_traffic(bench, 1500)
    await finish(bench)
    bench.require("first-cycle accesses", 6)
    bench.require("stray beats", 12)
    bench.require("records after a wrap", 20)


@cocotb.test()
async def test_random_soak(dut):
    setup = {0: QueueSetup(0x0100000, 4, 0x0400000, 4, count=5, age=4),
             1: QueueSetup(0x0180000, 5, 0x0480000, 5, count=0, age=2),
             2: QueueSetup(0x0200000, 6, 0x0500000, 6, count=8, age=0),
             9: QueueSetup(0x0280000, 12, 0x0580000, 12, count=1, age=1)}
    bench = await open_bench(dut, "random_soak", setup, 14)
    for q in setup:
        bench.post(q, 100000)
    bench.host_delay.update({0: 60, 1: 5, 2: 200, 9: 30})
    bench.traffic = RandomTraffic(lane_connections([0, 1, 2, 9], per_lane=10), rate=0.7, pop=0.3,
                                  records=(0.3, 0.4, 0.3), sweep=0.05, lost=0.04, wrong_queue=0.3,
                                  void=0.05, set_full=0.05)

    # A record is released only once every stream has committed its snapshot, so a phase that
    # holds a stream writes little more than the records ahead of its first held move, and the
    # lanes stop once the record FIFOs are full. With each stream held at random, the number
    # of free phases varies, so run at least eight phases and go on until the goals are met.
    goals = {"records written": 1000, "pops": 300, "moved records": 2}

    def short_of_goals():
        return [key for key, minimum in goals.items() if bench.coverage.get(key, 0) < minimum]

    phase = 0
    while phase < 8 or short_of_goals():
        if phase == 40:
            bench.fail(f"after 40 phases, short of {', '.join(short_of_goals())}")
        bench.stream_hold = [bench.rng.random() < 0.3 for _ in range(4)]
        bench.sdram_ready_rate = bench.rng.choice((0.1, 0.5, 0.9))
        held = [p for p in range(4) if bench.stream_hold[p]]
        bench.log.info(f"random_soak: phase {phase + 1}, streams held {held or 'none'}, "
                       f"SDRAM ready rate {bench.sdram_ready_rate}")
        await run_traffic(bench, 1000)
        phase += 1
    await finish(bench)
    for key, minimum in goals.items():
        bench.require(key, minimum)
    bench.require("void packets", 40)
    bench.require("set-full packets offered a head", 20)

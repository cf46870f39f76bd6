# Pool and completion writer unit testbench

This cocotb testbench drives the descriptor pool and the completion writer
together through `pool_harness.v`, which connects the pool's handle copy to
the writer and pulses `sdram_last_accepted` for every record transfer and for
transfers of other masters. The expected values come from the pool and
completion writer specification, the lane module interface and the ring and
record formats of the host interface, not from the RTL.

The Python side models both lanes (the queue field in stage E, the claim in C1
with `claim_next_pop` and in C2 with `claim_records` and
`claim_pop`, pops, reservations, moves
and records in stage W, one operation per connection in the pipeline),
the host (descriptor posts and doorbells, a completion-ring reader that checks
every record by phase and writes CRING_CONSUMER), the SDRAM (line reads
returned as eight beats, record writes committed in order after a random
delay, other masters' transfers) and the move streams, whose commit counts can
be held. core90 runs at 90 MHz and sys125 at 125 MHz, and inputs are driven on
the falling edge of each clock. The harness holds both units in reset until
the first core90 edge, because Verilator settles the random initial inputs
with a clock edge at time 0, before the testbench drives reset.

A record that names the buffer popped by its own operation is sent with the
buffer field 0 and `record_pop` or `record2_pop` set, and the harness connects
the pool's `pop_buffer` to the writer as the top level does. The expected
record carries the popped buffer.

A lane pops only when it was offered a head. Each operation takes what the
table "Slots taken by an operation in C2" of the pool and completion
specification gives: nothing when it is void, one slot for the CLOSE of a
packet that is refused a head and has a current buffer (`claim_close`), its
`claim_records` when the offer covers them, and nothing otherwise. It pops
when `claim_pop` and `pop_available` are 1, it is not void and its slots
cover `claim_records`. Packets sometimes claim a head in C1 that they then
do not need, sweeps claim one record or none, and a few operations do not
claim at all. In the soak, 5 % of the operations are void packets, whose
other claim signals are random, and 5 % are new messages whose overflow set
is full, which claim 0 records and no pop with `claim_close` set when they
have a current buffer. The answers are read only while `claim_valid` is 1.

## Running

```
make -C tests/pool_unit
```

The default target runs three steps and fails if any of them fails:

| Step | What it does |
| --- | --- |
| checker-cases | The result check must reject the failed, short, empty and RTL-error cases in tests/cases/pool and a listed miss that passes, and accept the clean run and a listed miss that fails. |
| tests | Every test in Verilator (`--x-initial unique`), then the result check on `results.xml` and on the simulator log, where any ERROR line from the RTL fails the run. |
| faults | A baseline of eight tests in Icarus, then each planted fault in a copy of the RTL under build/pool-tb/fault-NAME, which must fail at least one of its tests. |

You can select tests with `ONLY=test_a,test_b`, change the seed with
`POOL_SEED=n`, or use `SIM=icarus`. Scratch output goes to build/pool-tb.
On commit 957b0a1, `make -C tests/pool_unit` (these three steps) took
6 min 32 s with `BUILD_ARGS=-j2` on two cores of a shared machine, most of it
in the planted faults. All 23 tests passed and all 18 planted faults were
caught.

A test that fails on the RTL as committed stays in and is listed in
`KNOWN_MISSES` in the Makefile. The result check then requires it to run and
fail, reports it as a known miss, and ignores the ERROR lines that name it.
No test is listed now.

## Tests

| Test | Checks |
| --- | --- |
| test_fetch_order | 20 and then 5 descriptors fetched in exactly 5 line reads across a line boundary, junk in the ignored descriptor bits, pops in ring order from each lane alone, a 16-entry ring filled to its size and lapped three times |
| test_shared_pops | both lanes popping three queues, never both offered one queue in one cycle or popping it at one edge, lane 1 refused when lane 0 is offered the same queue, pops of one queue by the two lanes at consecutive edges, no pop of a descriptor that was not fetched, at least 10 first and 10 second records with the pop flag |
| test_head_timing | `pop_available` of both lanes in every cycle against the specification's count (heads after the edge that ends C1, less the claims in C2 that pop at the next edge, lane 0 first on a tie) with the head refill timing, after single, back-to-back and alternating pops and offers not taken |
| test_disabled_queue | a doorbell of a disabled queue is dropped and stays dropped after the enable, no credit while disabled |
| test_slot_answers | exact `slots_available` of both lanes at every fill level of a 16-entry ring, netted by the offers to claims in C2 and by what lane 0 takes with a claim of the same queue (two, one or none), and 0 for a claim whose queue field in stage E differs from `claim_next_queue` |
| test_lane1_slots_offered | both lanes claim one queue in one cycle with 1 or 2 free slots, lane 0 takes fewer than 2 slots (a single-packet message that fits its buffer, a continued message, lane 0 refused its slots, lane 0 refused a descriptor, a packet refused a descriptor that closes its buffer), and lane 1 must be offered its claim of 1 |
| test_lane1_slots_refused | the same claims where the ring lacks lane 1's slots after lane 0's take (1 free and lane 0 takes 1, 2 free and lane 0 takes 2, a claim of 2 after lane 0 takes 1 of 2, a sweep ahead, a packet refused a descriptor that closes its buffer ahead of a claim of 2), and lane 1 must be refused |
| test_lane0_void_beside_lane1 | lane 0's void packet (`claim_void` 1, with a claim of 2 records and a pop, of 1 record, and of 2 records with 2 free) in the cycle of lane 1's claim of the same queue: lane 1 is offered exactly the free slots and reserves them |
| test_lane0_set_full_beside_lane1 | lane 0's new message whose set is full (0 records, `claim_close` 1, no pop) beside lane 1's claim of 1 with 1 free: lane 1 is offered 1 when lane 0 is offered a head, and 0 when lane 0 is refused one and takes the CLOSE |
| test_slots_refused_ahead | an operation of either lane refused 2 slots of 1 holds none, and the next claim of the queue, one cycle later in either lane, is offered 1 and reserves it, while an operation that takes 1 of 2 holds exactly that slot, so a claim of 2 after it is offered 1 |
| test_descriptor_refused_ahead | an operation of either lane refused a head one cycle ahead holds exactly its CLOSE slot (`claim_close` 1) or nothing (`claim_close` 0): a claim of 2 with 2 free is offered 1 or 2 |
| test_void_ahead | a void packet offered the only head of a queue, one cycle ahead in either lane, holds no slot and no head: the next claim is offered both slots and the head and pops it |
| test_head_not_held | an operation offered the last head and refused for ring slots holds no head, so the next claim of the queue is offered and pops it, and lane 1 is still refused a head when lane 0 is offered one in the same cycle and is void or short of slots |
| test_record_rings | slots, phase and wrap of two 16-entry rings, up to four records in a cycle, exact answers while the consumer index is settled, with void packets and new messages whose set is full among the random operations |
| test_tiny_ring_slow_host | no record over an unconsumed slot with a 16-entry ring and a host that reads every 400 cycles |
| test_move_commit_hold | records wait while one and then two move streams are held, and a record whose own move is the only uncommitted move of its stream waits for that move |
| test_conn_lost | CONN_LOST records completed from the handle copy: same queue, moved queue, no buffer, a fresh buffer closed at once, a buffer closed by a later record, a record moved into a full ring, then random traffic |
| test_consumer_sanity | consumer indices that return more slots than are reserved are ignored |
| test_moderation_count | interrupt toggles by count (4, and 1 with merged firings), held for 4 cycles |
| test_moderation_age | interrupt toggles between AGE and AGE + 1 µs after the oldest visible record, and count and age together |
| test_record_space | `record_space` back pressure with slow SDRAM and held streams, no record lost |
| test_reset_mid_traffic | six data-path resets of 1 to 60 core90 cycles in mid-traffic, with records waiting for the SDRAM or for held streams at four of them, a doorbell and claims in the first cycle after each, stray fetch beats after each |
| test_random_soak | all of the above at random, with void packets and new messages whose set is full, on four queues of 16 to 4,096 entries, in phases of 1,000 cycles that hold each move stream with probability 0.3, at least 8 and up to 40 phases until 1,000 records are written, 300 descriptors popped and 2 records moved |

The two tests of shared claims follow the rule of the Transport
definition (Packet processing, step 8, and NAK reasons) that a packet gets
RING_FULL only when the ring lacks slots for its records. Lane 1 is covered
exactly when the free slots less what lane 0's operation takes hold its claim.
Lane 0 takes its `claim_records` when both answers cover it, nothing when one
refuses it, and the CLOSE of its current buffer when it is refused a
descriptor and offered a slot. In every test, lane 1's answer on a queue that
lane 0 claims in the same cycle must not exceed the free slots less that
take, which the bench checks once lane 0 has decided. test_slot_answers
checks the exact answers of the netting steps in the Descriptor pool and
completion writer specification (Completion writer, Credits), whose step 5
takes lane 0's restated claim and answers of the same cycle. The bench drives
`claim_close` of lane 0 for a packet that needs a head and has a current
buffer.

Every record write is compared with the next record due in issue order: its
channel, beat address, both beats, byte mask, `last`, the move-stream
snapshot and the host's consumer index. CRING_PRODUCER must never count a
record before its transfer has committed.

## Planted faults

| Fault | Caught by |
| --- | --- |
| lane 1 takes the older head while an operation in stage W pops the queue | test_head_timing, test_shared_pops |
| lane 1 offered a head that lane 0 is offered in the same cycle | test_head_timing |
| lane 1's slot answer leaves out lane 1's own offer to a claim in C2 | test_slots_refused_ahead |
| lane 1's slot answer leaves out lane 0's claim of the same queue | test_slot_answers |
| lane 1's slot answer nets two slots for every claim of lane 0 on the same queue | test_slot_answers |
| lane 1's slot answer nets one slot for every claim of lane 0 on the same queue | test_lane1_slots_refused |
| the head answers count the offers to claims in C2 that raise no `claim_pop` | test_head_timing |
| the head answers count void claims and claims short of slots | test_void_ahead, test_head_not_held |
| lane 1's select leaves out `claim_void` of a claim of 1 record | test_lane0_void_beside_lane1 |
| lane 1's select treats lane 0 as refused only when it claims a pop | test_lane0_set_full_beside_lane1 |
| the writer nets the offer to each claim in C2 up to its records instead of what it takes | test_slots_refused_ahead, test_descriptor_refused_ahead, test_void_ahead |
| lane 0's slot answer ignores a corrected queue field | test_slot_answers |
| the record crossing accepts entries from before a reset | test_reset_mid_traffic (the lanes never empty) |
| a record released one move early | test_move_commit_hold |
| the writer ignores lane 0's `record_pop` | test_conn_lost |
| the writer takes lane 1's second record buffer on `record_pop` | test_shared_pops |
| the handle copy keeps a fresh buffer that a CLOSE of the same cycle ends | test_conn_lost |
| phase bit inverted | test_tiny_ring_slow_host |

## Notes

The soak holds each move stream at random, and a record is released only
once every stream has committed its snapshot. A phase that holds a stream
therefore writes only the records ahead of the first held move, and the
lanes then stop because `record_space` falls. In a run of the soak traffic
on seed 1 with every stream free and the write port always ready (commit
9b29fe6), the writer took 5 sys125 cycles per record (two beats and three
idle cycles) and wrote 277 records in each phase of 1,000 core90 cycles. A free phase is drawn with probability 0.7^4 = 0.24, and
the soak runs until its goals are met rather than for a fixed eight phases.

The soak checks the slot answers only against an upper bound, so it cannot
see a slot or a head held back from a later claim. test_record_rings and the
six scripted tests check those answers exactly.

Not covered: a 16-bit wrap of the move counts, a change of COUNT or AGE on a
busy queue, a producer index more than the ring size ahead, fetch beats with
gaps between them, and the lanes' own RTL in the loop.

# Placement lane testbench

The testbench drives one `placement_lane` through its ports only and checks
every output against the reference model (`refmodel` on `PYTHONPATH`). It
plays the arbiter, the host command queue, the descriptor pool and the
completion writer. Each operation is handed to the model in the order in
which the lane finishes it in stage W, so the model sees the lane's own
commit order, and every W-stage output of that operation must match the
model's result exactly. An output that the model does not expect fails the
test, and so does an expected output that is missing.

## Running it

`make -C tests/lane` builds the lane twice with Verilator, once for each value
of `LANE`, runs every test on both builds and exits non-zero if any test
fails, is skipped or does not run, unless it is a listed miss. The builds and results go to
`build/lane-tb/`. Before the simulations, the result checker is run on the
bad result files in `tests/cases/lane/`, and it must reject each of them.

| Variable | Default | Effect |
|---|---|---|
| `LANE_LONG` | 0 | 1 runs the random test for 40 rounds on 48 connections instead of 4 rounds on 10 |
| `LANE_SEED` | 1 | seed of the test's random choices and of Verilator's random initial state |
| `LANE_KEEP_GOING` | 0 | 1 logs every mismatch and fails the test at its end instead of at the first one |
| `COCOTB_TEST_FILTER` | | runs only the tests whose names match |
| `LANE` | 0 and 1 | with `make lane LANE=n`, one build only |

Verilator starts every register and memory at a random value, so a lane that
does not clear its tables after reset fails.

## How outputs are judged

Every packet ends in exactly one `move_valid` pulse, and every host command
in one `cmd_done_valid` pulse. A W-stage pulse with neither belongs to a sweep
or an EXPIRE operation, and its connection is taken from the record, ACK,
statistics or ECC outputs. A TIMEOUT record of a message held in an overflow
way is modelled as `Expire`, everything else as `SweepConn`.

| Output | Compared with |
|---|---|
| `move_*` | port and frame pointer of the packet, length and address of the model's move (address only when the length is not 0), `move_record` set when the operation has a record |
| `record_*`, `record2_*` | the model's records in slot order, all 128 bits except the phase bit, `record_queue` |
| `nak_*` | reason and every echoed field of the model's NAK |
| `ack_*` | connection, base and bitmap of the model's ACK request, with `ack_request` as its immediate flag (packet with ACK_REQUEST) |
| `stat_*` | the model's statistics event and the operation's connection |
| `ecc_*` | the model's corrected or uncorrected report |
| `cmd_done_*` | DONE 0, RETRY 1, REFUSED 2, and the context of a READ that is done |
| `reserve_*` | one slot per record, queue of the records, never more than `slots_available` gave |
| `pop_*` | a pop exactly when the model pops, of the queue claimed, only after `pop_available` was 1 |

The pool answers a claim in the cycle in which `claim_valid` is high. It
gives `pop_available` when the queue's FIFO holds more descriptors than the
pops already on their way, and `slots_available` as the free ring slots less
the reservations on their way, saturated at 3. The value that an operation
saw is passed to the model as `fifo_empty` and `ring_slots`. The distance
from claim to W is measured on the first operation that is alone in the
lane, and a claim that is followed by no operation fails the test.

## Claims

The bench reads `claim_records`, `claim_pop`, `claim_close` and `claim_void`
in the cycle of each claim and judges them when the operation reaches W.
`claim_void` must be 1 exactly for a packet that the model drops (behind the
window, a duplicate, or a packet inconsistent with its entry, which covers an
overrun and a packet of another length) or refuses with NAK WINDOW. For
every other operation the model's records must number what the table "Slots
taken by an operation in C2" of the pool and completion specification gives
for the claim and the answers, and the operation must pop exactly when
`claim_pop` and `pop_available` are 1 and its slots cover `claim_records`.
Every test therefore checks the claims of its own operations.

| Test | Checks |
| --- | --- |
| `claim_void_exact` | `claim_void` and `claim_records` of 13 packets of one connection: two messages, a probe of base - 1 with ACK_REQUEST, a packet far behind, one beyond the window, the last MSN of the window and two duplicates of it, and an entry with a packet of another length, an overrun and its three packets |
| `set_full_claims` | the claim of a new message whose overflow set is full (0 records, no pop): `claim_close` 1 with a current buffer when it is offered a head (NAK SET_FULL, no record) and when it is refused one (NAK NO_BUFFER with its CLOSE), and 0 without a current buffer and when the message fits its buffer |
| `lane1_slot_select` | on lane 1, the answer that the lane takes for 11 claims of lane 0 (void, refused with and without `claim_close`, 0, 1 and 2 records), once with only the selected input holding the slot (the message is accepted) and once with only the other two (NAK RING_FULL); on lane 0, whose select inputs are 0, `slots_available` in every case |

## Ticks and the sweep

The tick is held while packets flow and changes only while the lane is idle,
so every operation of a phase sees the same tick. `sweep_enable` is low
during packet phases. A sweep phase enables it for passes of
2,048 + 256 + 16 cycles, that is one SWEEP_CONN per connection, one SWEEP_SET
per overflow set and the pipeline, plus two cycles for every action due. You
can expect every action that is due when the phase starts to appear within
the first pass, and passes repeat until one of them shows no action. The
model must then have nothing left to do at that tick.

## ECC injection

`inject_arm` applies to the next context write of the connection, so a test
arms it while the lane is idle and sends an operation that changes the
context. The operation after that one reads the damaged word and is given to
the model with `ecc` set.

## Known misses

`known_misses.txt` lists the tests that fail on the RTL as committed, one a
line: the test name, `lane=N` if the miss applies to one lane only, and the
reason. The result check prints every miss with its reason. It fails when a
listed miss passes, so that the list is kept current, and when any other test
fails, is skipped or does not run.

## Murphi counterexamples

The tests named `murphi_*` replay the files in `tests/cases/murphi/` with
`trace_replay.py`, which reads the line format of doc/models.rst. A trace's
connection c runs as `bench.connection(c // 2)`, so a trace written for lane 1
runs on both lanes. Each `expect` line is matched in order against the
outputs of the operations committed since the previous match, and
`expect quiet` fails on any record or NAK (and, in a lane file, pop) since
the previous `quiet` that no `expect` line named. In a message file `wait`
moves the tick in steps of 50 with a sweep after each step, and `expire`
moves it in steps of 10 with a sweep until the record appears, at most three
timeouts. Consecutive `expire` lines of a lane file make one move of the tick
to the first value at which every stamp named has expired.

`other` lines act through the bench's pool, which then answers by rule L6:
pops and reservations of the other lane in W are taken first, then the claims
of the cycle, lane 0 before lane 1, and lane 1 loses two slots and the head
to a claim of lane 0 in the same cycle. Claim k is counted from the lane's
`claim_valid`, and claim k-1 is the cycle of its `claim_next_valid`. A
reservation of the other lane without an offer is skipped. On lane 0, which
goes first, the two pool traces end differently, and their tests check the
lane 0 outcome instead of the `expect` lines.

`make -C tests/lane faults` runs `plant_fault.py`, which plants the RTL form
of each Murphi fault in a copy of `rtl/` and runs the matching replay on lane
1. Every replay must pass on the unchanged RTL and fail with its fault. The
faults are the interlock without any term, without C1 and C2, and without the
connection lock of SWEEP_CONN, a lane that ignores `pop_available` or
`slots_available`, a stale probe that asks for no ACK, a base timer that runs
with ahead 0, one that stops when base advances, and one that ignores the home
entry of base. The record order case needs no planted fault, because the RTL
fails it as it is.

## Review findings

The tests named `review_*` check the failing cases of the open findings B2,
D3, D1, B3 and B7 of doc/design_review.rst against the figures and rules of
doc/architecture.rst and doc/transport.rst. They fail until the findings are
fixed and stand in `known_misses.txt` with their review IDs.

## CLOSE under a stream

`close_under_line_rate_stream` sends 160 single-packet messages of one
connection back to back and writes CLOSE after the tenth packet is taken. The
lane must answer within 180 cycles (2 us) of taking the command. After DONE
every later packet must get NAK CLOSED, and after RETRY every packet must be
placed and a CLOSE after the stream must answer DONE. The answer itself, the
records and the buffer bytes are compared with the model as for any other
operation, and the model applies the CLOSE in the cycle in which the lane
answers it. The test first runs its judgement on the timelines in
`tests/cases/lane/close_stream_*.json` and fails unless it rejects the late
answer and the packet placed after DONE and accepts the two good ones.

## Bad inputs

`tests/cases/lane/` holds result files with a failed test, with no test and
with one test missing, which the checker rejects on every run. Three more
files run against the two tests of `two_tests.py` with `second` listed as a
miss: the checker must reject the run in which `second` passes and the one in
which `first` fails, and accept the one in which only `second` fails.

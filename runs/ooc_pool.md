# Descriptor pool and completion writer out of context

`syn/ooc_pool.sh` synthesizes `descriptor_pool` and `completion_writer` with `synth_ecp5 -nowidelut` and places and routes each with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` on seeds 1 to 3, all six runs side by side. core90 is constrained at 120 MHz and sys125 at 167 MHz, a third above their operating frequencies. No allow-fail option is used, so nextpnr exits with an error on a missed clock, and the script then fails. It also fails when a report or a clock is missing from a report.

**The writer misses core90 on the RTL as it is in the tree, at 114.0 to 116.6 MHz on seeds 1 to 3, and the pool meets both clocks on seeds 1 to 3 (the last section).** Both units met both clocks on seeds 1 to 3 in runs 13 and 16. Runs 13 to 16, at the end of this record, registered the answers to the lanes' claims. Runs 10 to 12, at the end of this record, followed the fixes found by the unit testbench. Runs 1 to 5 missed the targets, and their record follows the results of runs 6 to 9.

## Results of run 9

| Unit | Seed | LUT (TRELLIS_COMB) | FF | EBR | LUT RAM | core90 | sys125 |
|---|---|---|---|---|---|---|---|
| descriptor_pool | 1 | 2,678 | 1,033 | 7 | 37 | 125.0 MHz | 242.6 MHz |
| descriptor_pool | 2 | 2,678 | 1,033 | 7 | 37 | 131.1 MHz | 271.1 MHz |
| descriptor_pool | 3 | 2,678 | 1,033 | 7 | 37 | 134.7 MHz | 239.9 MHz |
| completion_writer | 1 | 7,630 | 2,779 | 0 | 216 | 133.7 MHz | 179.9 MHz |
| completion_writer | 2 | 7,630 | 2,779 | 0 | 216 | 143.7 MHz | 217.2 MHz |
| completion_writer | 3 | 7,630 | 2,779 | 0 | 216 | 126.9 MHz | 196.3 MHz |

Synthesis now gives 1,812 LUT4 and 205 CCU2C for the pool (3,141 and 383 before) and 4,868 LUT4 and 534 CCU2C for the writer (4,304 and 895 before). The pool is within the specification's estimate of 2,500 LUTs. The writer is not within its 2,000, and most of the difference is LUT RAM: its 216 TRELLIS_DPR16X4 (the four record FIFOs, the fence FIFO and the 217-bit crossing) account for about 1,700 of the 7,630 TRELLIS_COMB.

The limiting paths of run 9 are these:

```
descriptor_pool seed 1, core90, 8.00 ns of 8.33 ns
Info:   clk-to-q  0.40  0.40 Source refill_need_TRELLIS_FF_Q_14.Q
Info:      setup  0.17  8.00 Source prefetch_ram.memory.0.0.ADB5
Info: 2.01 ns logic, 5.99 ns routing
completion_writer seed 3, core90, 7.88 ns of 8.33 ns
Info:   clk-to-q  0.40  0.40 Source s1_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.88 Source slot_fifo[2].fifo.count_TRELLIS_FF_Q_1.DI
completion_writer seed 1, sys125, 5.56 ns of 5.99 ns
Info:   clk-to-q  0.40  0.40 Source visible_crossing.pointer_sync[0].read_to_write.data_out_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.56 Source release_unit.pending_fifo.count_TRELLIS_FF_Q_3.DI
```

The pool path is the grant of the lowest refill need and the AND-OR of the read pointers into the block RAM address, now from registers. The writer's core90 path is the S1 load into the pops of the record FIFOs, and its sys125 path is the visible FIFO's full flag into the count of the pending FIFO. Margins are 4 % for the pool and 5 % and 7 % for the writer on their worst seeds.

## Fixes of runs 6 to 9

The pool selected its refill from the pops of the same cycle. Each queue's need came from its RAM count, its heads and the pops, then a carry-chain priority and a 16-way mux of the read pointers fed the RAM address. The need is now registered one cycle ahead from next-state values, the grant is a two-level priority over groups of four, and the RAM has a read enable instead of an idle address. This adds one cycle of refill latency after a pop, which doc/pool_completion.rst states. The fetch keeps the consumer index and write pointer of the one queue in flight and stores them back at the end, so the sixteen 16-bit consumer adders became one.

The LUT count of the pool came mostly from multiplexers, because `-nowidelut` builds a 16-way mux of one bit from 15 LUTs. The two heads of each queue moved from registers into two LUT RAM banks with a pointer to the older head, so a pop moves a pointer and the lanes read their buffer through the RAM's own read port. The producer index moved into LUT RAM as well, since only the scan reads it. The handle copy uses the pool's RAM wrapper, which leaves out the collision logic that the common wrapper adds.

The writer's core90 path in run 5 was the moderation count (an adder, a 12-bit compare and the clear of the batch and age registers). Both triggers now count down, the count trigger is armed one record ahead, and the age trigger fires on the registered tick. Credits are updated in full but the small view that answers the claims comes from the low five bits, because a count of 32 or more cannot fall below 7 in one cycle. The consumer scan takes three registered steps. S1 now holds a record for two cycles, the first to select its queue's base, size and index into registers and the second to compute the slot, so the crossing is never written twice in a row and its full flag is taken a cycle late. One incrementer serves all ring indexes and one serves all producer indexes. The record FIFO counts compute both next values before the pop is known.

The writer's sys125 path in run 5 was the 16-bit commit compare behind the channel select. Both channels are now compared with one carry chain each and the channel is picked after them. The four stream compares of the release are registered before the AND, and the channel of a record write is registered when the write starts.

Runs 7 and 8 failed on the writer's core90 clock. The limiting path moved to the credit transfer of a record moved to another queue:

```
run 7, seed 1, 9.12 ns: s1_record -> transfer_to compare -> loss -> free_small[8]
run 8, seed 2, 9.50 ns: s1_record -> free_small[s1_queue] -> check -> transfer_from_here
```

Run 8 registered the decoded queues of the transfer, and run 9 reads the new queue's credit a cycle early and subtracts the reservations of that cycle, so the check works on a lower bound.

| Run | Change | Pool core90 | Writer core90 | Writer sys125 | Pool LUT | Writer LUT |
|---|---|---|---|---|---|---|
| 5 | Before (as recorded above) | 104.0 to 108.0 MHz | 97.1 to 104.0 MHz | 158.8 to 170.0 MHz | 4,347 | 7,948 |
| 6 | Registered refill need, shared fetch counters (pool), down-counting moderation, credit small view, two-cycle S1, split commit compares (writer) | 132.7 to 137.6 MHz | 115.6 to 118.6 MHz | 157.9 to 179.0 MHz | 3,778 | 7,669 |
| 7 | LUT RAM heads and producer index, handle copy RAM (pool), FIFO counts ahead of the pop, registered write channel (writer) | 125.0 to 134.7 MHz | 109.6 to 123.1 MHz | 182.4 to 220.2 MHz | 2,678 | 7,715 |
| 8 | Transfer queues decoded with the check (writer) | 125.0 to 134.7 MHz | 105.3 to 120.4 MHz | 203.2 to 221.1 MHz | 2,678 | 7,667 |
| 9 | Transfer check on a credit read a cycle early (writer) | 125.0 to 134.7 MHz | 126.9 to 143.7 MHz | 179.9 to 217.2 MHz | 2,678 | 7,630 |

The pool RTL is the same in runs 7 to 9, and placement is deterministic per seed, so its figures repeat. A pool-only run of the run 6 RTL before run 6 gave the same figures as run 6. A repeat of run 5 on the unchanged tree reproduced its figures exactly.

## Results of runs 4 and 5

The pool figures are from run 5 and the writer's from run 4.

| Unit | Seed | LUT (TRELLIS_COMB) | FF | EBR | LUT RAM | core90 | sys125 |
|---|---|---|---|---|---|---|---|
| descriptor_pool | 1 | 4,347 | 1,810 | 7 | 13 | 104.6 MHz | 271.8 MHz |
| descriptor_pool | 2 | 4,347 | 1,810 | 7 | 13 | 108.0 MHz | 304.0 MHz |
| descriptor_pool | 3 | 4,347 | 1,810 | 7 | 13 | 104.0 MHz | 273.3 MHz |
| completion_writer | 1 | 7,948 | 2,528 | 0 | 216 | 100.7 MHz | 170.0 MHz |
| completion_writer | 2 | 7,948 | 2,528 | 0 | 216 | 97.1 MHz | 158.8 MHz |
| completion_writer | 3 | 7,948 | 2,528 | 0 | 216 | 104.0 MHz | 163.4 MHz |

Synthesis gives 3,141 LUT4 and 383 CCU2C for the pool and 4,304 LUT4 and 895 CCU2C for the writer, against the specification's estimates of 2,500 and 2,000 LUTs. TRELLIS_COMB also counts the LUTs inside the LUT RAM. The pool uses 7 EBRs (one for the prefetch FIFOs, three per lane for the handle copy) against 4 in the estimate and 12 in the architecture's plan. Most of the writer's LUT RAM is the four record FIFOs (118 bits, 16 deep), the 32-deep fence FIFO and the 217-bit crossing to sys125.

## Critical paths of run 5

The pool's core90 path runs from a queue's RAM count through the refill selection to the block RAM read address (seed 1, 9.56 ns of the 8.33 ns period, 6.80 ns of it routing):

```
Info:   clk-to-q  0.40  0.40 Source ram_count[0]_TRELLIS_FF_Q_3.Q
Info:      setup  0.17  9.56 Source prefetch_ram.memory.0.0.ADB5
```

Run 6 registered the need of each queue instead, which costs the cycle of refill latency that run 3 had saved.

The writer's core90 path is the moderation count: the registered visible event, the 12-bit count compare with COUNT, and the clear of the batch and age registers (seed 2, 10.29 ns). Its sys125 path is the 16-bit commit compare behind the registered head of the visible-record queue (seed 2, 6.30 ns of 5.99 ns). Run 6 armed the count trigger one record ahead and split the commit compare.

## Fixes of runs 1 to 5

The first run failed on every clock of the writer. The credit counters took the host's consumer index through a 16:1 multiplexer, a subtraction, a range check and the add into every queue's counter in one cycle, and the release checked the commit counts straight out of LUT RAM. The pool sampled a queue and issued its fetch in the same cycle.

The fetch scan and the credit return now take two cycles each. The release check, the moved-record credit and the visible event are registered. The refill read was changed to start in the cycle of the pop, so that it helps the lanes, and its address is now an AND-OR of a one-hot grant. The prefetch RAM has its own wrapper with `no_rw_check`, because the common block RAM wrapper made yosys place read-write collision logic between the read address and the output register.

| Run | Change | Pool core90 | Writer core90 | Writer sys125 |
|---|---|---|---|---|
| 1 | First version | 98.5 to 99.9 MHz | 59.9 to 61.9 MHz | 120.5 to 132.5 MHz |
| 2 | Fetch scan and credit return split, release check registered | 115.5 to 116.0 MHz | 81.8 to 82.2 MHz | 153.5 to 157.3 MHz |
| 3 | Refill read in the pop cycle with a one-hot grant (pool), visible event registered, moved-record credit in its own cycle (writer) | 93.0 to 104.1 MHz | 86.8 to 91.0 MHz | 155.7 to 175.5 MHz |
| 4 | Prefetch RAM read in every cycle (pool), moved-record check registered, visible-record head registered (writer) | 92.9 to 97.9 MHz | 97.1 to 104.0 MHz | 158.8 to 170.0 MHz |
| 5 | Prefetch RAM without collision logic (pool only) | 104.0 to 108.0 MHz | | |

The refill change of run 3 made the pool slower than run 2, but it removed a cycle of false NO_BUFFER after every pop. Run 5 covered the pool only, because its change does not touch the writer.

## Crossings

Every crossing of the two units is an `async_fifo` with Gray pointers (four of them), plus the interrupt toggles and status buses that the register side synchronizes. nextpnr does not constrain paths between the clocks, and the routed delays of the crossings were not checked in any run. The project's crossing check works on the full-device SDF file and has not been run on these units.

## Not run

No seed besides 1 to 3 was tried, and nothing was timed in the full device. Out of context, nextpnr does not time paths from or to the unit's ports, so the combinational answers to the lanes (`pop_available`, `pop_buffer`, `slots_available`) and the lane outputs that feed them are unchecked until the full-device run. The crossing check on routed delays was not run on these units.

The smoke test `tests/pool/run.sh` passes on the RTL of run 9 and Verilator `-Wall` lints both units clean. Its shared-pop check now waits one more cycle after a single pop, for the added refill latency. The two planted faults were tried again on copies of the run 9 RTL under build/, and both were caught: lane 1 taking the first head on a shared pop (nine errors), and a release that ignores the move snapshots (a record written before its move committed). The age trigger, a change of COUNT or AGE with records waiting, the consumer-index sanity check and two records in one cycle are still not tested.

## Runs 10 to 12, after the unit testbench fixes

The unit testbench in tests/pool_unit failed 5 of its 15 tests on the RTL of run 9. The RTL was changed as follows, and doc/pool_completion.rst now states each rule:

- The fetch check counted the heads and the RAM but not a refill read from the RAM and not yet in the heads, so a queue of 25 passed as 24 and then held 33. The refill in transit is now counted, in PREFETCHED too.
- `slots_available` subtracted the stage W reservations and lane 0's two from a view that saturated at 7. The view now saturates at 15 and is netted before the answer saturates at 3.
- A CONN_LOST record moved to another queue waited in S1 for five free slots while records reserved on that queue after it held the rest. The move is now charged to the new queue in the cycle after stage W, even into a full ring, and S1 writes slot i only while i minus the accepted consumer index is below the ring size. A credit that is not negative proves the slot free, so the slot itself is compared only while a credit is below 0.
- Records from before a data-path reset of 2 to 8 cycles were still in the record crossing afterwards. Each domain now counts its resets, every crossing entry carries the writer's count, and the reader drops entries of another count.
- With seeds 2 and 3 the test of 20 and 5 descriptors failed because DRING_CONSUMER moved after the only kept beat of a line but before the line's last beat. The fetch now ends with the eighth beat.

Run 10 failed on both clocks of the writer and on sys125 of the pool with seed 1:

```
completion_writer seed 3, core90, 9.21 ns of 8.33 ns
Info:   clk-to-q  0.40  0.40 Source s1_record_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  9.21 Source s1_room_TRELLIS_FF_Q.DI
descriptor_pool seed 1, sys125, 6.00 ns of 5.99 ns
Info:   clk-to-q  0.40  0.40 Source request_crossing.read_pointer_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.00 Source engine.read_valid_TRELLIS_FF_Q.CE
```

The slot check took two 16-way selections, a subtraction and a compare in one cycle, and both sys125 readers compared the reset count straight out of the crossing's LUT RAM into their state. For run 11 the reset count is registered with the other head checks, so a stale head is dropped a cycle later, and the slot check was split into the credit sign and a slot compare two cycles later. Run 11 met every pool clock but missed core90 of the writer on seeds 1 and 3:

```
completion_writer seed 3, core90, 8.62 ns of 8.33 ns
Info:   clk-to-q  0.40  0.40 Source x_record[0]_TRELLIS_FF_Q_5.Q
Info:      setup  0.29  8.62 Source move0_from_here_TRELLIS_FF_Q_8.LSR
completion_writer seed 1, core90, 8.54 ns of 8.33 ns
Info:   clk-to-q  0.40  0.40 Source s1_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.54 Source slot_fifo[1].fifo.count_TRELLIS_FF_Q_3.DI
```

Run 12 decodes the CONN_LOST type at intake into a register and registers the combined slot decision, so `s1_write` has one term for it again. Its limiting paths are the ones of run 9:

```
completion_writer seed 2, core90, 7.79 ns of 8.33 ns
Info:   setup  0.00  7.79 Source slot_fifo[3].fifo.count_TRELLIS_FF_Q_3.DI
descriptor_pool seed 2, core90, 7.82 ns of 8.33 ns
Info:   setup  0.17  7.82 Source prefetch_ram.memory.0.0.ADB5
```

| Run | Pool core90 | Pool sys125 | Writer core90 | Writer sys125 | Pool LUT | Writer LUT |
|---|---|---|---|---|---|---|
| 9 | 125.0 to 134.7 MHz | 239.9 to 271.1 MHz | 126.9 to 143.7 MHz | 179.9 to 217.2 MHz | 2,678 | 7,630 |
| 10 | 126.1 to 129.5 MHz | 166.7 to 185.6 MHz | 108.6 to 114.0 MHz | 166.1 to 202.1 MHz | 2,706 | 8,730 |
| 11 | 127.9 to 131.2 MHz | 282.7 to 286.0 MHz | 116.1 to 123.9 MHz | 175.9 to 223.9 MHz | 2,710 | 8,743 |
| 12 | 127.9 to 131.2 MHz | 282.7 to 286.0 MHz | 128.3 to 134.4 MHz | 219.2 to 224.3 MHz | 2,710 | 8,767 |

In run 12 the pool has 1,039 FF, 7 EBR and 39 LUT RAM, and the writer has 2,887 FF and 214 LUT RAM. Synthesis gives 1,832 LUT4 and 205 CCU2C for the pool and 5,933 LUT4 and 574 CCU2C for the writer, so the writer grew by about 1,070 LUT4 over run 9. The growth was not broken down by block. The signed credits with their wider view, the move registers and the slot check are the new logic.

With the RTL of run 12, `tests/pool/run.sh` passes, Verilator `-Wall` lints `descriptor_pool` and `completion_writer` clean, and `make -C tests/pool_unit` passes its checker cases and all three planted faults. Its tests give these results:

| Seed | Passed | Failed |
|---|---|---|
| 1 | 14 of 15 | test_random_soak, 844 records written where its coverage needs 1,000 |
| 2 | 15 of 15 | |
| 3 | 14 of 15 | test_random_soak, 608 records written where its coverage needs 1,000 |

The run 9 RTL with only the fetch count fixed gave 680 and 423 records in the same test with seeds 2 and 3, so the shortfall is not caused by these changes. In that test each stream is held with a chance of 0.3 in each of eight phases, and a held stream stops every later record, so the count depends on how many phases have no held stream. The release writes at most one record every five sys125 cycles, which was not changed. A copy of the reset test with resets of 1, 2, 3, 5 and 8 core90 cycles, kept under build/ only, passed with seeds 1 to 3 and failed on the run 9 RTL. The routed delays of the crossings were again not checked, and nothing was timed in the full device.

## Registered ports

The claim answers `pop_available` and `slots_available` depend on the lanes' claim inputs through logic only, so the runs above never timed them (review S9). From commit abd3c7a each unit is placed inside a generated wrapper that registers every port in its own clock (tables `syn/ports/descriptor_pool.csv` and `syn/ports/completion_writer.csv`, checked against the netlist by `scripts/ooc_wrapper.py`). Both methods were run on the RTL of commit eb833b5, seeds 1 to 3, one thread each, one unit at a time. The lanes, the pool and the writer are being changed on other branches, so these figures are the baseline of that RTL.

| Figure | Ports not registered | Ports registered |
|---|---|---|
| Pool core90, seed 1 / 2 / 3 (120 MHz target) | 131.2 / 127.9 / 130.1 MHz | 124.1 / 126.1 / 129.4 MHz |
| Pool sys125, seed 1 / 2 / 3 (167 MHz target) | 282.7 / 284.4 / 286.0 MHz | 244.4 / 270.6 / 269.8 MHz |
| Writer core90, seed 1 / 2 / 3 (120 MHz target) | 130.4 / 128.3 / 134.4 MHz | **109.9 / 107.9 / 112.7 MHz** |
| Writer sys125, seed 1 / 2 / 3 (167 MHz target) | 219.2 / 224.3 / 221.0 MHz | 204.5 / 196.7 / 209.2 MHz |
| Pool TRELLIS_COMB, TRELLIS_FF | 2,710, 1,039 | 2,687, 2,593 |
| Writer TRELLIS_COMB, TRELLIS_FF | 8,767, 2,887 | 8,767, 5,027 |

**The writer misses core90 on every seed with registered ports**, and `syn/ooc_pool.sh` now fails. The port check lists the paths that were untimed: both lanes' `claim_valid`, `claim_queue`, `reserve_valid`, `reserve_queue` and `reserve_count` reach `lane0_slots_available` and `lane1_slots_available` through logic only, and in the pool the claim and pop inputs reach `pop_available` and `lane1_pop_buffer`. The writer's limit is now a port path, from a lane's reservation into the per-queue credit update:

    seed 1: lane1_reserve_queue (port register) -> free_small[3], 9.10 ns (6.43 ns routing)
    seed 2: lane1_reserve_queue (port register) -> free_small[7], 9.27 ns (6.61 ns routing)
    seed 3: lane1_reserve_queue (port register) -> free_small[13], 8.87 ns (6.21 ns routing)

The reservation is decoded for every one of the 16 queues and feeds each queue's 14-bit credit sum, so one input fans out to all 16 updates. The pool still meets its targets, and its limits stay internal (`scan` into `sample_waiting`, `head_first` into `copy1.update_data`, `refill_need` into the prefetch EBR address). The writer's sys125 limit is the record crossing's read pointer into `release_unit.stream_done` (4.8 to 5.1 ns).

## Runs 13 to 16, registered claim answers

The full device missed core90 on a path from a lane's claim through the writer's slot count and the pool's head count back into the lane's stage C2 (review S9). Both units now answer the claim that the lane announces in C1 from a register that the lane reads in C2, as doc/pool_completion.rst gives. Out of context the answer path is now a register-to-register path of each unit and is timed, where before it ran from input ports to output ports and was not.

| Run | Change | Pool core90 | Pool sys125 | Writer core90 | Writer sys125 | Pool LUT | Writer LUT |
|---|---|---|---|---|---|---|---|
| 12 | Before | 127.9 to 131.2 MHz | 282.7 to 286.0 MHz | 128.3 to 134.4 MHz | 219.2 to 224.3 MHz | 2,710 | 8,767 |
| 13 | Registered answers and buffer | 131.5 to 136.1 MHz | 219.4 to 223.4 MHz | 113.9 to 117.5 MHz | 209.5 to 217.2 MHz | 2,745 | 8,866 |
| 14 | Writer without the records moved at the next edge | | | 115.8 to 127.9 MHz | 189.7 to 201.1 MHz | | 8,851 |
| 15 | Writer selects the credit in stage E | | | 109.3 to 121.6 MHz | 179.4 to 202.4 MHz | | 8,944 |
| 16 | Writer also compares the queues in stage E | | | 132.4 to 134.7 MHz | 212.0 to 228.8 MHz | | 8,912 |

Runs 14 to 16 placed the writer only, and the pool RTL has not changed since run 13. The pool has 1,075 FF, 7 EBR and 39 LUT RAM, and the writer of run 16 has 2,940 FF and 214 LUT RAM.

In run 13 the writer's worst path ran from the copy of a lost connection's handle through the move test, the queue compares and the netting into the answer register (8.78 ns). Run 14 left the records that move at the next edge to the slot check, which covers any moved record, and the path then started at the 16-way select of the credit (8.40 to 8.78 ns on seeds 1 and 2). Run 15 moved that select to stage E, but the queue compares and three adders still followed it in C1 (up to 9.15 ns). Run 16 also makes the queue compares in stage E, against the queues that the operations will have in W and C2 and the records that will move, so C1 adds at most six small counts and one subtraction. Its worst core90 paths are the existing ones:

```
completion_writer seed 1, core90, 7.55 ns of 8.33 ns
Info:   clk-to-q  0.40  0.40 Source visible_queue_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.55 Source visible_count[14]_TRELLIS_FF_Q_14.M
descriptor_pool seed 2, core90, 7.60 ns of 8.33 ns
Info:   clk-to-q  0.40  0.40 Source refill_need_TRELLIS_FF_Q_14.Q
Info:      setup  0.17  7.60 Source prefetch_ram.memory.0.0.ADB5
```

Out of context the paths from the claim ports into the answer registers start at input ports and are still not timed, and in the device they begin with a route from the lane. The pool's path from `pop_buffer` through the lane into the records is not in either unit. No full-device run has been made with these units. `tests/pool/run.sh` and `make -C tests/pool_unit` still drive only the claim of C2 and read the answer in the same cycle, and they fail on this RTL (commit 841bd4c): the smoke test times out after its first pops, and 14 of the 15 unit tests fail, mostly on answers that the harness expects in the cycle of its own claim. Only test_moderation_age passes, and the planted-fault step cannot judge its faults because its baseline fails. The checker cases pass.

## Run on the current port tables

The tables now list the registered claim protocol on core90: `claim_next_pop` and `claim_next_queue` of both lanes into the pool, and `claim_early_queue`, `claim_next_valid`, `claim_next_queue` and `claim_records` of both lanes into the writer. `syn/ooc_pool.sh` ran on commit 1031841, whose RTL is that of commit d20400a, once with `UNITS=completion_writer` and once with `UNITS=descriptor_pool`, seeds 1 to 3, one thread each. The pool passed and the writer failed. Both units are still being changed on other branches, so these figures hold for that commit only.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Pool core90 (120 MHz) | 129.4 MHz | 129.3 MHz | 131.7 MHz |
| Pool sys125 (167 MHz) | 284.9 MHz | 294.3 MHz | 283.9 MHz |
| Writer core90 (120 MHz) | **113.5 MHz** | **112.4 MHz** | **108.9 MHz** |
| Writer sys125 (167 MHz) | 204.1 MHz | 201.0 MHz | 224.1 MHz |

| Unit | TRELLIS_COMB | TRELLIS_FF | EBR | LUT RAM |
|---|---|---|---|---|
| Pool | 2,747 | 2,639 | 7 | 39 |
| Writer | 8,921 | 5,102 | 0 | 214 |

The flip-flop counts include the port registers. Synthesis gives 1,869 LUT4, 205 CCU2C and 1,075 TRELLIS_FF for the pool, and 6,063 LUT4, 582 CCU2C and 2,940 TRELLIS_FF for the writer.

**The writer misses core90 on every seed.** The limit is still the port path of the registered baseline above, from a lane's reservation into the per-queue credit update, now ending in `free_small`:

    Info:   clk-to-q  0.40  0.40 Source lane1_reserve_queue_held_TRELLIS_FF_Q.Q
    Info:      logic  0.18  3.96 Source unit.lane1_reserve_valid_LUT4_D_Z_..._LUT4_A.F
    Info:      logic  0.35  6.83 Source unit.free_small[8]_TRELLIS_FF_Q_DI_LUT4_Z_4_B_CCU2C_S0$CCU2_COMB0.FCO
    Info:      setup  0.00  9.19 Source unit.free_small[8]_TRELLIS_FF_Q_1.DI
    Info: 2.52 ns logic, 6.67 ns routing

That is seed 3. Seeds 1 and 2 end in `free_small[15]` and `free_small[2]` (8.81 and 8.90 ns). The pool's worst core90 path (seed 2) is internal, from `refill_need` through the select grant into the prefetch EBR address (7.73 ns).

## Run on the restated claims

The lanes now announce `claim_next_records` in C1 and `claim_pop` in C2, the writer nets lane 1's answer by lane 0's announced records instead of two slots, and the pool counts only the offers of claims that raise `claim_pop`. The ports `lane0_claim_next_records` (writer) and `lane0_claim_pop` and `lane1_claim_pop` (pool, in place of `claim_valid`) are in the port tables. `syn/ooc_pool.sh` ran with one unit and one seed at a time, on seeds 1 and 2, on the RTL of commit 07bf14c (before) and of commit 35f7592 (after, the same RTL of both units as commit 703b8a5). Seed 3 was not run.

| Clock (target) | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| Writer core90 (120 MHz) | **112.0 MHz** | **108.3 MHz** | **110.1 MHz** | **111.8 MHz** |
| Writer sys125 (167 MHz) | 225.3 MHz | 216.6 MHz | 204.0 MHz | 212.9 MHz |
| Writer TRELLIS_COMB, TRELLIS_FF | 9,001, 5,140 | | 9,013, 5,142 | |
| Pool core90 (120 MHz) | 130.6 MHz | **118.9 MHz** | 125.6 MHz | 129.5 MHz |
| Pool sys125 (167 MHz) | 294.3 MHz | 283.8 MHz | 295.5 MHz | 263.6 MHz |
| Pool TRELLIS_COMB, TRELLIS_FF | 2,673, 2,643 | | 2,673, 2,643 | |

Every worst pool path, before and after, runs from `refill_need` into the prefetch EBR address (7.66 to 8.41 ns), so the pool's change of seed 2 from 118.9 to 129.5 MHz is placement spread, not the claim change. The held-offer count now ANDs `claim_pop` where it ANDed `claim_valid`, and the pool stays at the same LUT count.

The writer still misses core90 on both seeds, before and after, on the path of the earlier runs from a lane's reservation into the credit update, which now ends in `free_small[0]` and `free_small[2]` (9.08 and 8.95 ns) against `free_small[15]` and `free_small[9]` (8.93 and 9.23 ns) before. The answer to lane 1, which now adds lane 0's two announced bits instead of a constant, is not among the limiting paths.

The pool unit testbench passes 15 of 15 tests on commit 35f7592 and catches 13 of 13 planted faults, two of them new: `lane1_slots_net_two_on_tie` restores the netting of two slots and `pool_holds_heads_for_claims_without_pop` the holding of every offered head. The smoke test of `tests/pool/run.sh` passes.

The top-level test `ring_last_slot_lane1` (lane 1 filling a ring of 16 on queue 0 while lane 0 sweeps closed connections) ran alone with `SYSTEM_FUNCTIONS`, before on commit 3bd28e6 of the tests with the RTL of commit 07bf14c, and after on commit 1810b07 and again, in the short set, on the RTL of commit 703b8a5:

| RTL | Outcome | NAKs of the lane 1 connection |
|---|---|---|
| Commit 07bf14c | fails: MSN 14 refused with 2 slots free, MSN 15 refused eight times with 1 slot free and not accepted within 30 us | 9 RING_FULL, none at the exact count |
| Commits 1810b07 and 703b8a5 | passes | 2 RING_FULL, both with 0 slots free |

`descriptor_last_lane1` passes on both RTL versions of this branch. It was not run on commit 07bf14c.

## Run on lane 1's answer net of lane 0's take

The writer now registers three answers for lane 1 in C1, for lane 0 taking 0, 1 or 2 slots, and selects one in C2 by lane 0's `claim_records`, `claim_pop`, `claim_close` and `lane0_pop_available`. The port `lane0_claim_next_records` is gone, and `lane0_claim_pop`, `lane0_claim_close` and `lane0_pop_available` are new. The wrapper check notes the three new inputs that reach `lane1_slots_available` through logic only, and every port matches its table. `syn/ooc_pool.sh` ran the writer alone, one seed at a time, on seeds 1 and 2. Seed 3 and the pool were not run, because the pool's RTL is unchanged. The baseline is the RTL of commit 0833386 of main, whose writer is that of commit db81c4f, and it reproduces the 110.1 MHz of the section above on seed 1.

The first version netted lane 1's own offer in C2, which now comes through the select, inside the sum of the other terms. Seed 2 then ended on the new loop:

    Info:   clk-to-q  0.40  0.40 Source unit.lane1_slots_after[0]_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00 10.05 Source unit.lane1_slots_after[2]_TRELLIS_FF_Q_1.DI
    Info: 3.38 ns logic, 6.67 ns routing

With that offer subtracted after the other terms (commit 534fea2), the select left the limiting paths. Commit 1ace917 adds `claim_close` to the select.

| RTL | Seed 1 | Seed 2 | TRELLIS_COMB | Worst path |
|---|---|---|---|---|
| Commit 0833386 (before) | **110.1 MHz** | not run (111.8 MHz in the section above) | 9,013 | `lane1_reserve_queue_held` to `free_small[0]`, 9.08 ns |
| Lane 1's offer inside the sum | **99.2 MHz** | **99.5 MHz** | 9,022 | seed 2 `lane1_slots_after[0]` to `lane1_slots_after[2]`, 10.05 ns |
| Commit 534fea2 | **110.6 MHz** | **111.9 MHz** | 8,989 | `lane1_reserve_queue_held` to `free_small[7]`, 8.94 ns (seed 2) |
| Commit 1ace917 (after) | **103.6 MHz** | **103.6 MHz** | 9,013 | `lane*_reserve_queue_held` to `free_small`, 9.65 ns on both |

sys125 passes on every run (197.7 and 203.0 MHz after). After the change, both seeds end on the path of the reservation into the credit update, which the change does not touch:

    Info:   clk-to-q  0.40  0.40 Source lane0_reserve_queue_held_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  9.65 Source unit.free_small[5]_TRELLIS_FF_Q_1.DI
    Info: 2.93 ns logic, 6.72 ns routing

The loss from 110 to 103.6 MHz appeared when `claim_close` joined the select, and it lands on that older path, so it is most likely a change in the mapping and placement around the credit update rather than a path of the change. No run confirmed this. nextpnr reports only the worst path of each clock, so the margin of the answer paths themselves is not known beyond being below 9.65 ns. Out of context, `lane1_slots_available` ends in a port register, so no run times the path from lane 0's registers through the select into lane 1's stage C2.

`make -C tests/pool_unit tests` passes 17 of 17 on commit 1ace917, `test_lane1_slots_offered` and `test_lane1_slots_refused` included, and `tests/pool/run.sh` passes. On the RTL of commit db81c4f with the tests of commit 03a92a2, `test_lane1_slots_offered` fails with lane 1 answered 0 in all five of its cases, and `test_lane1_slots_refused` passes. `make -C tests/pool_unit faults` catches 14 of 14 planted faults. On the RTL of commit 7aac847, the short set of `tests/system/test_functions.py` passes 15 of 16 tests with the listed miss `device_reset_command_result`, `ring_last_slot_lane1` and `descriptor_last_lane1` included, and `make test-lane` passes 31 of 34 tests on each lane with the 3 listed misses. `test_system.py`, the full-length runs and the full device were not run.

## Three seeds of main

`syn/ooc_pool.sh` ran seeds 1 to 3 on an export of commit fda5738, whose pool and writer are those of commit 1ace917.

| Unit | Seed 1 | Seed 2 | Seed 3 | LUT, FF |
|---|---|---|---|---|
| Descriptor pool, core90 | 125.6 MHz | 129.5 MHz | 132.6 MHz | 2,673, 2,643 |
| Completion writer, core90 | **103.6 MHz** | **103.6 MHz** | **104.8 MHz** | 9,013, 5,147 |

sys125 passes on every run of both units (263.6 to 296.1 MHz for the pool, 197.7 to 212.3 MHz for the writer).

## Run on the credit charged one edge after W

On branch claim-fix (commit f2a4ff1) the writer fell to 95.4, 94.5 and 95.4 MHz on core90, seeds 1 to 3, against 103.6 to 104.8 MHz on main and 112.0 and 108.3 MHz (seeds 1 and 2) before the repairs. Every seed ended on the path of the earlier runs, from a lane's reservation port into the small view of the credit:

    Info:   clk-to-q  0.40  0.40 Source lane1_reserve_queue_held_TRELLIS_FF_Q.Q
    Info:      setup  0.00 10.58 Source unit.free_small[15]_TRELLIS_FF_Q_4.DI
    Info: 2.90 ns logic, 7.68 ns routing

The reservation queue fans out to the queue compares of all 16 credits, and each compare feeds the count mux, the adders of the full and small counts and the saturation, all in one cycle. The writer now decodes both lanes' reservations into a 3-bit loss per queue at the edge that ends W (`reserve_loss`) and charges it at the next edge, so the credit update starts from registers of its own queue. `ring_full` and the early credit of the claims net the loss that is held, so every answer stays exact. doc/pool_completion.rst (Credits) gives the new edge and step 1 of the netting, and the netting now takes at most 22 slots of the saturated view of 31. Lane 1's take in C2 is also formed for each of its three answers and selected by lane 0's claim last, and the reservations and moved records are netted before the takes of the operations in C2.

`syn/ooc_pool.sh` ran with `UNITS=completion_writer` on seeds 1 to 3, three runs side by side, on commit f2a4ff1 (before) and on a tree whose RTL differs from commit ff16744 (after) only in comments. The pool ran with `UNITS=descriptor_pool` on commit ff16744, whose pool is that of commit f2a4ff1, with seeds 1 and 2 in one run and seed 3 in another, and on commit 9eef619 (below), with seed 2 and then seeds 1 and 3.

| Clock (target) | Seed | Before, commit f2a4ff1 | After, commit ff16744 |
|---|---|---|---|
| Writer core90 (120 MHz) | 1 | **95.4 MHz** | **115.6 MHz** |
| Writer core90 (120 MHz) | 2 | **94.5 MHz** | **116.6 MHz** |
| Writer core90 (120 MHz) | 3 | **95.4 MHz** | **114.0 MHz** |
| Writer sys125 (167 MHz) | 1 to 3 | 201.2 to 223.4 MHz | 195.6 to 205.7 MHz |
| Writer TRELLIS_COMB, TRELLIS_FF | | 9,008, 5,158 | 9,211, 5,206 |

The writer is now above its figures from before the repairs on seeds 1 and 2, and it still misses the target of 120 MHz, as it did then. Its worst paths now run from lane 0's claim in C2 (or a reservation in W) through the select of lane 1's take and the netting into the answer registers:

    Info:   clk-to-q  0.40  0.40 Source lane0_pop_available_held_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.77 Source unit.lane1_slots_after_two_TRELLIS_FF_Q_1.DI
    Info: 2.75 ns logic, 6.02 ns routing

That is seed 3. Seeds 1 and 2 end in `lane0_slots_available` (from `lane0_claim_close`, 8.65 ns) and `lane1_slots_after_two` (from `lane1_reserve_valid`, 8.58 ns).

Two trials of the answer path were placed and not kept. Selecting all four answers last by lane 0's claim, from a netting for each take of lane 0, gave 101.4, 104.1 and 100.7 MHz (9,362 TRELLIS_COMB), because the small sums were mapped to three carry chains in series (9.86 ns from `lane0_reserve_valid` to `lane1_slots_after_two` on seed 1). Decoding `slots_after` from the bits of the netted count and summing the two takes in LUTs gave 116.6, 112.2 and 106.6 MHz with the same 9,211 TRELLIS_COMB, so synthesis had already mapped both that way, and the spread is placement.

The pool missed core90 on seed 2 of commit ff16744 by 0.1 MHz, on its refill path and not on the claims:

    Info:   clk-to-q  0.40  0.40 Source unit.refill_need_TRELLIS_FF_Q_14.Q
    Info:      setup  0.17  8.34 Source unit.prefetch_ram.memory.0.0.ADB8
    Info: 2.01 ns logic, 6.32 ns routing

The grant of the lowest need ran through the group priority into a 16-way AND-OR of the read pointers. Each group of four queues now selects its own address in parallel with the group grant, and the group grant selects among four addresses. The grant and the address are the same as before. The pool's worst core90 paths are now from `refill_need` into `ram_count` (7.20 ns, seed 1) and from the consumer scan into `sample_waiting` (7.34 and 7.44 ns).

| Clock (target) | Seed | Pool, commit ff16744 | Pool, commit 9eef619 |
|---|---|---|---|
| Pool core90 (120 MHz) | 1 | 130.6 MHz | 139.0 MHz |
| Pool core90 (120 MHz) | 2 | **119.9 MHz** | 136.1 MHz |
| Pool core90 (120 MHz) | 3 | 125.1 MHz | 134.4 MHz |
| Pool sys125 (167 MHz) | 1 to 3 | 248.0 to 293.6 MHz | 241.9 to 255.0 MHz |
| Pool TRELLIS_COMB, TRELLIS_FF | | 2,688, 2,658 | 2,702, 2,658 |

`make -C tests/pool_unit tests` passes 17 of 17 on commits ff16744 and 9eef619, and `tests/pool/run.sh` passes on both. `make -C tests/pool_unit faults` catches 13 of its 14 planted faults. The fault sites in the writer and the pool followed the RTL of the restated claims and of this change. `lane1_slots_ignore_offers_in_c2`, which drops lane 1's own take in C2 from its netting, is not caught by `test_slot_answers`, and the same fault planted at its old site in the RTL of commit f2a4ff1 is not caught either. `make lint` passes. The top-level tests `ring_last_slot_lane1` and `descriptor_last_lane1` of `tests/system/test_functions.py` pass on commit 9eef619, run alone with `SYSTEM_FUNCTIONS`, which fails such a selection as a whole. The rest of the top-level tests, the placement lane and the full device were not run, and out of context no run times the path from lane 0's registers through lane 1's select into its stage C2.

# Placement lane out of context

The placement lane is timed alone against 120 MHz, a third above core90 (90 MHz), so that the routing of the full device has room. You run it with `syn/ooc_lane.sh`. It reads `rtl/lane/*.v`, `rtl/common/secded_72_64.v` and `rtl/common/ebr_sdp.v`, synthesizes with `synth_ecp5 -nowidelut -top placement_lane`, and places and routes seeds 1, 2 and 3 side by side with

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120 --seed N

The script exits non-zero unless every seed prints an Fmax for `clk` of at least 120 MHz. It did so on runs 1 to 8, 10 to 12, 15 to 18, 20, 24 and 25 below. It also fails when yosys or nextpnr is missing (`ooc_lane: missing tool yosys`) and when a log has no timing report, which was checked with a stand-in nextpnr that only prints an error (`ooc_lane: seed 1: no timing report in .../nextpnr_1.log`).

## Runs

Every run uses 48 DP16KD. LUT4 excludes the CCU2C carry cells (239 to 265) and the distributed RAM (14 to 28 TRELLIS_DPR16X4).

| Run | Change | LUT4 | FF | Fmax seed 1 / 2 / 3 (MHz) | Worst path, seed 1 |
|---|---|---|---|---|---|
| 1 | first complete lane | 7,549 | 6,682 | 69.87 / 72.52 / 75.86 | expire queue read pointer to overflow read address |
| 2 | one registered stage-I operation | 7,166 | 6,839 | 78.90 / 75.33 / 77.39 | `c2_room` to `w_context_next` |
| 3 | C1 decides assuming a descriptor and slots, C2 applies the pool answer | 7,267 | 6,833 | 75.07 / 79.18 / 75.86 | `c1_context` (bitmap) to `c2_advance` |
| 4 | advance counted in a tree, window and duplicate as C2 vetoes | 7,376 | 6,897 | 91.29 / 100.22 / 95.61 | `i_op` to `sweep_wait` reset |
| 5 | interlock registered one cycle ahead, record count in C2 | 7,738 | 7,324 | 100.93 / 108.62 / 103.68 | `c1_op` to `c2_move_base` |
| 6 | interlock per source, stale-way select in C2 | 8,148 | 7,458 | 108.18 / 107.76 / 109.21 | `c1_context` (queue) to `c2_needs_pop` |
| 7 | fit test as one carry chain, class flags in C2 | 8,038 | 7,454 | 114.60 / 112.84 / 114.18 | `c1_op` to `c2_hit` |
| 8 | syndromes in R2, correction and tag compare in E | 7,452 | 7,461 | 129.79 / 122.25 / 117.00 | `r2_overflow_first` to `c1_way` |
| 9 | completion flags back in C1, expire queue in flip-flops | 7,673 | 7,633 | 124.02 / 124.12 / 124.24 | `tick_now` to `c2_set_bit` |
| 10 | timer tests as one compare against a registered limit | 7,882 | 7,651 | 123.38 / 120.80 / 119.29 | `c2_hit_over` to `move_length` reset |
| 11 | completion, commit and slot needs merged per entry in C1 | 8,021 | 7,654 | 109.75 / 114.04 / 116.71 | `c1_way` to `c2_move_base` |
| 12 | as 10, overrun as a C2 veto, slot needs in C1 | 8,012 | 7,654 | 116.50 / 118.81 / 108.14 | `c1_way` to `c2_need_any` |
| 13 | as 10 with the overrun as a C2 veto | 8,122 | 7,651 | 124.44 / 122.53 / 124.19 | `c1_context` (base) to `c2_duplicate` |
| 14 | run 13 with comments changed and one declaration moved | 8,080 | 7,651 | 126.42 / 125.14 / 125.74 | `e_first_syndrome` to `c1_tag_match` |
| 15 | statistics codes, ACK rules and entry-length check of the transport specification | 8,155 | 7,650 | 118.74 / 116.29 / 116.92 | home entry valid to `c2_move_base` |
| 16 | overflow set hash of the transport specification, `move_base` in C2 | 8,234 | 7,649 | 119.82 / 112.46 / 112.32 | expire queue head to `i_blocked` |
| 17 | overflow set stored with each expire request | 8,272 | 7,681 | 116.77 / 123.35 / 122.68 | `c1_context` (queue) to `c2_completes` |
| 18 | length error merged into the completion in C2, NAK NO_BUFFER on an empty FIFO | 8,270 | 7,682 | 131.93 / 128.21 / 119.45 | `walk_active` to expire queue slot |
| 19 | expire queue pops one cycle after its head enters I | 8,243 | 7,683 | 124.83 / 131.89 / 125.93 | `c2_hit` to `move_length` reset |
| 20 | first version of run 21, stamp hold decided in C1 | 8,226 | 7,705 | 115.41 / 115.96 / 113.73 | `tick_now` through the home-entry expiry to `c2_idle_stamp` |
| 21 | context layout with high stamp and 4-bit idle stamp, DRAINING, stamp hold in C2, base flag on EXPIRE | 8,398 | 7,707 | 124.84 / 126.69 / 122.06 | expire queue head to `i_blocked` |
| 22 | expire queue of 12 in flip-flops, sweep held while it holds more than three | 9,248 | 8,141 | 122.07 / 126.44 / 131.93 | `c1_tag_match` to `c2_hit_end` |
| 23 | queue slots loaded through the flip-flop enable | 8,605 | 8,141 | 122.04 / 121.88 / 126.47 | `e_home_syndrome` to `c1_tag_match` |
| 24 | set revisit carries the ways not yet queued | 8,647 | 8,148 | 118.75 / 124.63 / 126.63 | `expire_taken` through the grant to `sweep_before_expire` |
| 25 | EXPIRE hold of an urgent sweep registered without the grant | 8,515 | 8,147 | 123.15 / 115.66 / 121.34 | `e_first_syndrome` to `c1_tag_match` |
| 26 | expire queue as a head register and 16 entries of distributed RAM | 8,064 | 7,572 | 127.99 / 125.91 / 124.83 | `r2_overflow_first` to `c1_way` |
| 27 | run 26 with the queue's simulation check started by the first reset | 8,064 | 7,572 | 127.99 / 125.91 / 124.83 | `r2_overflow_first` to `c1_way` |
| 28 | claim announced in C1 from stage E, claim records in C2 | 8,078 | 7,576 | 125.77 / 123.17 / 124.38 | home entry valid to `c2_hit_end` |
| 29 | run 28 with the queue field of stage E as an output for the writer | 7,933 | 7,576 | 122.52 / 117.40 / 128.98 | home entry bad flag to `c2_hit_end` |
| 30 | run 29 with the bound on a sweep's records formed in E | 8,083 | 7,578 | 120.74 / 122.40 / 120.74 | `r2_overflow_first` to `c1_way` |
| 31 | packets ahead of EXPIREs, one set read in flight, stamp hold of an overdue way in SWEEP_SET | not read | not read | 113.39 / 109.60 / not run | way stamp compare through the rewrite select to `c2_set_fix` |
| 32 | way stamp held by an EXPIRE without a ring slot instead, lost base keeps its stamp | not read | not read | 110.29 / 124.42 / not run | `c2_p_live` to `w_context_next` (base stamp) |
| 33 | run 32 with the kept stamp decided from bitmap bit 1 | 8,041 | 7,592 | 121.45 / 125.27 / 127.24 | `e_overflow_second` to `c1_way` |

Run 33 is the committed source (runs 1 to 21 are described first, the sweep fix of runs 22 to 27, the claim change of runs 28 to 30 and the review fixes of runs 31 to 33 at the end). The netlist of run 19 differs from run 13 in function as well as in mapping. Run 14 showed that even changes to comments alone move ABC's result (8,080 against 8,122 LUT4), so each figure here belongs to the source of its own run. In nextpnr the lane of run 21 reported 9,160 TRELLIS_COMB (LUT4 and carry together), 7,707 TRELLIS_FF and 48 of 208 DP16KD, and the lane of run 27 reports 8,940 TRELLIS_COMB, 7,572 TRELLIS_FF, 28 TRELLIS_RAMW and 48 DP16KD.

## Causes and fixes

In run 1 the issue stage took 18 logic cells in a row. The head of the expire queue (distributed RAM), the interlock against seven stages, the priority grant and a 157-bit operation mux all fed the address registers. Stage I now holds one operation chosen by priority. Only that operation is checked against the interlock, and the address registers copy it without a mux. From run 5 the interlock result is registered one cycle ahead for both the held operation and the incoming candidate.

In runs 2 and 3 the limit was stage C. The pool answer (`pop_available`, `slots_available`) came at the head of a decision chain that then steered the data muxes. The chain now ends in write enables and output valids. C2 only selects between the new words, which are formed assuming success, and the words as read. The 63-bit priority chain for the base advance became a four-level tree. C1 shifts the bitmap by whole 16-bit groups and C2 shifts by the rest.

In runs 6 and 7 the routing was 7 ns of a 9 ns path. C1 did the tag compares of the home entry and four ways after the full SECDED correction in E. From run 8, R2 computes the syndromes after its long route from the EBRs, and E only corrects and then compares tags. This gave the largest single gain. Codeword 1 of the overflow ways still gets its whole check in E, because it arrives in R2 straight from the EBR.

Runs 11 and 12 moved more of C2's decision into C1. Each made C1 the limit again and lost up to 16 MHz, so both were reverted. Run 13 keeps one of their changes. A payload longer than the bytes still missing now only vetoes the write in C2, which takes a subtract off the completion chain.

Runs 15 to 18 brought the lane closer to the transport specification, which the unit testbench checks. The new overflow set hash rotates the MSN by a per-connection amount. Computed from the head of the expire queue it added three levels to the interlock, so run 17 stores the set with each request. Runs 17 and 18 then moved the buffer-size test of a length error, and the pop of the expire queue, off the chains that end in C2 and in the queue slots.

Run 21 brought the context layout, the DRAINING state and the stamp holding of the transport specification into the lane. Its first version (run 20) decided the hold in C1, after the home-entry expiry, the base push and the idle test, and muxed the held stamps into the C1 to C2 registers. That chain cost up to 11 MHz. C1 now registers only the plain conditions and whether each stamp is older than its limit, and C2 uses the held value as a data input of the stamp muxes, which keeps it off the completion chain. An EXPIRE that the sweep queues for a base carries a flag, so that it can hold the stamps once it has found an entry for the base.

Lines from run 21, seed 2:

    Info: Max frequency for clock 'clk': 126.69 MHz (PASS at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source c1_context_bad_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  7.89 Source c2_command_status_TRELLIS_FF_Q_1.DI
    Info: 1.84 ns logic, 6.06 ns routing

The worst paths of run 21 end at `i_blocked` (from the expire queue head), at `c2_command_status` (from the ECC flags of C1) and at `c1_way` (from the overflow words of R2), with 6.1 to 6.4 ns of routing each.

## Before and after

| Figure | Run 1 | Run 19 | Run 21 |
|---|---|---|---|
| Fmax, worst seed | 69.87 MHz | 124.83 MHz | 122.06 MHz |
| Fmax, best seed | 75.86 MHz | 131.89 MHz | 126.69 MHz |
| LUT4 | 7,549 | 8,243 | 8,398 |
| Flip-flops | 6,682 | 7,683 | 7,707 |

## Runs 28 to 30: claim one stage earlier

The full device showed a core90 path from a lane's claim through the
completion writer's slot count and the pool's head count back into the
lane's stage C2 (review S9). Stage E now forms the claim from the corrected
context and registers it as `claim_next_*` for C1, and the claim of C2 is
that register one cycle later, with `claim_records` added. The pool and the
writer answer from their own registers, so the answers reach the lane as
flip-flop outputs. The decision logic of C2 is unchanged.

```
Info: Max frequency for clock 'clk': 123.17 MHz (PASS at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source lookup[0].valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.12 Source c2_hit_end_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 6.28 ns routing
```

The worst path of every seed runs from the valid bit of an entry through
the lost-context flag and the completion chain of C1 into `c2_hit_end`, with
6.1 to 6.3 ns of routing. nextpnr prints one path per clock, so the slack of
the new claim registers themselves was not read. nextpnr reports 8,954
TRELLIS_COMB, 7,576 TRELLIS_FF, 28 TRELLIS_RAMW and 48 DP16KD.

Run 29 adds `claim_early_queue`, a copy of the queue field that stage E
reads, so that the writer can select a credit a cycle ahead. The function of
the lane is otherwise that of run 28, but seed 2 fails at 117.40 MHz on the
same C1 path, with 2.0 ns and 1.7 ns routes across the lane. Run 30 forms
the bound on a sweep's records (`claim_records`) in E, from the lost flag
and from an open connection with a current buffer, which takes it off the
lost and idle flags of C1. Every seed then meets 120 MHz, with margins of
0.6 % to 2 %, and the worst paths move to stage E and to the C2 outputs.

| Figure | Run 27 | Run 28 | Run 30 |
|---|---|---|---|
| Fmax, worst seed | 124.83 MHz | 123.17 MHz | 120.74 MHz |
| Fmax, best seed | 127.99 MHz | 125.77 MHz | 122.40 MHz |
| LUT4 | 8,064 | 8,078 | 8,083 |
| Flip-flops | 7,572 | 7,576 | 7,578 |

## Runs 31 to 33: issue priority and stamp holds

These runs carry the fixes of reviews D1, B2, D3, D4 and B3. Packets and
host commands now take stage I ahead of EXPIREs, a set turn waits for the
set read in flight, an EXPIRE of a draining connection that finds no ring
slot restarts the drain wait, entry stamps are held at MSG_TIMEOUT, and a
base lost on its own keeps its stamp. Runs 31 and 32 used seeds 1 and 2 only,
beside a full-device pack of the same source, and their cell counts were
not read.

Run 31 held an overdue way's stamp in SWEEP_SET. The way to rewrite was
chosen from a stamp compare in C1, and that choice then selected one of four
128-bit ways for C2, which put an 8-bit compare, a priority select and a
wide multiplexer in one cycle. Run 32 moved the hold to the EXPIRE that
finds no ring slot, which already selects its way by the tag match, so only
one more flag crosses into C2. Its seed 1 then failed on the new kept-stamp
term, which ran from the completion chain of C2 into the base stamp of
`w_context_next`:

```
Info: Max frequency for clock 'clk': 110.29 MHz (FAIL at 120.00 MHz)
Info: 1.65 ns logic, 7.41 ns routing
```

Run 33 takes the kept stamp from bitmap bit 1 in C1 (base moves by exactly
one MSN when that bit is 0) and from the hit flag in C2, so the term no
longer waits for the completion chain. Every seed meets 120 MHz, and the
worst paths are the ECC and lookup paths of earlier runs:

    seed 1: e_overflow_second -> c1_way, 8.23 ns (6.58 ns routing)
    seed 2: e_context_syndrome -> c1_at_base, 7.98 ns (6.15 ns routing)
    seed 3: c1_home -> c2_other_record, 7.86 ns (6.02 ns routing)

Run 33 also needed the port table `syn/ports/placement_lane.csv` to list
the claim ports added with runs 28 to 30 (`claim_early_queue`,
`claim_next_valid`, `claim_next_pop`, `claim_next_queue`, `claim_records`)
and `inject_done`, without which the port check stopped the run before
synthesis. nextpnr reports 8,997 TRELLIS_COMB, 8,740 TRELLIS_FF with the
port registers, 28 TRELLIS_RAMW and 48 DP16KD.

| Figure | Run 30 | Run 33 |
|---|---|---|
| Fmax, worst seed | 120.74 MHz | 121.45 MHz |
| Fmax, best seed | 122.40 MHz | 127.24 MHz |
| LUT4 | 8,083 | 8,041 |
| Flip-flops | 7,578 | 7,592 |

## Not checked

- Hold. nextpnr-ecp5 printed no hold analysis in these runs.
- Port timing. Out of context, the paths from `pop_available` and `slots_available` (used in C2) and from `pop_buffer` (used combinationally in W for `move_address`, `record_data` and the EBR write data) are not timed. From run 28 all three come from registers in the pool and the writer. The path from `pop_buffer` through the lane's multiplexer into `record_data` and `move_address` still ends in other units, and its budget belongs to the top-level run.
- Placement like the full device. Here the EBRs took three of the four rows (y 22, 46 and 70, x 24 to 87). With 194 of 208 EBRs used, a lane in the device will most likely fill most of one 52-site row, so its R2 collect and WR write routes get longer.
- The lane's LUT count (8,398 plus 256 CCU2C) is above the estimate of 5,500 per lane in the architecture's resource table.
- Seed spread was up to ±6 % in runs 9 to 19 (run 18 ranged from 119.45 to 131.93 MHz), and run 21's worst seed passes by 1.7 %, so the margin is thin.

## Sweep fix (runs 22 to 27)

The long random run of the lane testbench (`LANE_LONG=1`) reported sweep actions that came a pass late. Two of its causes were in the lane. The expire queue had four places and dropped a request that found it full, although the sweep can push one request per cycle while EXPIREs leave at most every second cycle. On lane 0, seed 2, the timeout of connection 476's home entry was dropped at tick 1317 (cycle 149,933) with three ring slots free. On seed 1 the dropped timeout of connection 494 (tick 1215) left the model one record ahead of the lane, and 62 further mismatches followed. The second cause was the revisit of a set with several expired ways, which always queued the lowest way again. When the ring of that way's queue was full, its EXPIRE failed on every visit and the set sweep stayed on that set. At tick 1215 of seed 1 the lane read the same set 178 times in its last 3,000 cycles of the sweep phase and queued only EXPIRE(408, 50), so no other overflow set was read.

A sweep operation now issues only while the queue holds at most three requests. The eight operations in I to W and the one entering I can each add one, so the queue never holds more than 12, and a simulation check stops the run if it does. While the queue holds more than three, an urgent sweep lets its EXPIREs go first, so neither waits for the other. A set revisit carries the ways that earlier reads of the set have not queued. The remaining misses of the long run are actions whose queue had no ring slot left in that sweep phase, which the transport specification allows (sections Ageing and Ring slot reservation), and two actions that came after the testbench's pass window. No output differs from the model on either lane with seeds 1 to 3.

Runs 22 and 23 kept the queue in flip-flops and met 120 MHz. Writing each slot through the flip-flop enable (run 23) saved 643 LUT4. The set revisit (run 24) and the EXPIRE hold without the grant (run 25) each left one seed below 120 MHz, first on the new hold path through the grant and then on an existing C1 path to `c2_command_status` whose routing grew to 6.8 ns. Moving the queue into distributed RAM behind a head register (run 26) removed 575 flip-flops and 451 LUT4 against run 25, and every seed met 120 MHz again. Run 27 changes only the simulation check, and its figures equal run 26.

Lines from run 24, seed 1, and from run 27, seed 3:

    ERROR: Max frequency for clock 'clk': 118.75 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source expire_taken_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.42 Source sweep_before_expire_TRELLIS_FF_Q.DI
    Info: 1.48 ns logic, 6.95 ns routing

    Info: Max frequency for clock 'clk': 124.83 MHz (PASS at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source r2_overflow_first_TRELLIS_FF_Q_122.Q
    Info:      setup  0.00  8.01 Source c1_way_TRELLIS_FF_Q_243.DI
    Info: 1.84 ns logic, 6.18 ns routing

| Figure | Run 21 | Run 27 |
|---|---|---|
| Fmax, worst seed | 122.06 MHz | 124.83 MHz |
| Fmax, best seed | 126.69 MHz | 127.99 MHz |
| LUT4 | 8,398 | 8,064 |
| Flip-flops | 7,707 | 7,572 |
| TRELLIS_DPR16X4 | 14 | 28 |
| Long run, pass misses, seeds 1 / 2 / 3 | 34 / 19 / 5 | 49 / 19 / 5 |
| Long run, other mismatches, seeds 1 / 2 / 3 | 62 / 0 / 0 | 0 / 0 / 0 |
| Expire requests dropped, seeds 1 / 2 / 3 | 4 / 2 / 0 | 0 / 0 / 0 |

The long run's course depends on the lane's timing, so the two sources do not meet the same sweeps, and the miss counts are not one scenario. The long-run figures of run 21 come from its source with `$display` lines added, and its seed 1 run also ended on a CLOSE that the model answered with retry. Lane 1 gave the same counts as lane 0 on every seed. Of the 49, 19 and 5 misses of run 27, 49, 17 and 5 found the ring of their queue full. A debug copy shows `slots_available` at 0 for their EXPIRE once the 16 ring entries of that queue were reserved, and the testbench returns no ring entry during a sweep phase. The other two (connections 488 and 492, seed 2) were acted on within 20 cycles after the testbench's pass window of 2,448 cycles closed. Their pass took 2,452 cycles, with 61 EXPIREs and 87 interlock cycles, and began right after the test's connections. The simulation check was seen to fail once. With LIMIT set to 4 and IN_FLIGHT to 1, seed 2 stopped at 489,806 ns with `ERROR expire request (460, 26) beyond 4 held`.

The worst wait of a sweep operation while the queue holds more than three requests (at most nine EXPIREs) was derived and not measured. Hold and port timing stay unchecked as above, and the full-device run has not seen this lane.

## Registered ports

The runs above time only paths that start and end inside the lane, so `pop_available`, `slots_available` and `pop_buffer` were never timed (see Not checked). From commit abd3c7a, `syn/ooc_lane.sh` places the lane inside a wrapper that `scripts/ooc_wrapper.py` generates from the port table `syn/ports/placement_lane.csv`, with a core90 register on every input and output, and checks that table against the flops behind each port. Both methods were run on the RTL of commit eb833b5, on seeds 1 to 3 with one thread each. The lane, the pool and the writer are being changed on other branches, so these figures are the baseline of that RTL only.

| Figure | Ports not registered | Ports registered |
|---|---|---|
| Fmax seed 1 / 2 / 3 (120 MHz target) | 127.99 / 125.91 / 124.83 MHz | 121.86 / 128.19 / 126.42 MHz |
| LUT4, CCU2C, flip-flops of the lane | 8,064, 265, 7,572 | the same |
| TRELLIS_COMB, TRELLIS_FF in nextpnr | 8,940, 7,572 | 8,940, 8,707 |

Every seed still meets 120 MHz. The check reports that `reset` reaches `pkt_ready`, `cmd_ready` and `table_ready`, and `pop_buffer` reaches `move_address`, `record_data` and `record2_data`, through logic only, so those ports are now timed from register to register. None of them limits. The worst paths stay inside the lane:

    seed 1: sweep_set_turn -> i_blocked, 8.21 ns (6.37 ns routing)
    seed 2: e_first_syndrome -> c1_tag_match, 7.80 ns (5.79 ns routing)
    seed 3: c2_length_bad -> w_context_next, 7.91 ns (6.26 ns routing)

The claim loop through the pool and the writer (review S9) crosses three units and is not seen by any one of them. The writer's figure with registered ports (`runs/ooc_pool.md`) shows its half.

## Run on the current port table

The table now lists `inject_done` and the registered claim outputs (`claim_early_queue`, `claim_next_valid`, `claim_next_pop`, `claim_next_queue`, `claim_records`) on the lane clock. `make ooc-lane` ran on commit 29912e1, whose RTL is that of commit d20400a, at 120 MHz on seeds 1 to 3, and failed. The lane is still being changed on other branches, so these figures hold for that commit only.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| core90 (120 MHz) | **117.0 MHz** | 123.2 MHz | 127.6 MHz |

nextpnr places 8,982 TRELLIS_COMB, 8,727 TRELLIS_FF (port registers included), 48 EBRs and 28 LUT RAM cells on every seed. Synthesis of the lane alone gives 8,106 LUT4, 265 CCU2C, 28 TRELLIS_DPR16X4, 7,579 TRELLIS_FF and 48 DP16KD.

**Seed 1 misses core90.** Its path runs in stage C2 from `c2_hit` through the LUT that combines it with the pool's `pop_available` answer, then through the base age compare into `w_context_next`:

    Info:   clk-to-q  0.40  0.40 Source unit.c2_hit_TRELLIS_FF_Q.Q
    Info:      logic  0.18  2.41 Source unit.pop_available_LUT4_C.F
    Info:      logic  0.18  7.01 Source unit.c2_base_older_LUT4_C_Z_LUT4_D_Z_LUT4_Z.F
    Info:      setup  0.00  8.55 Source unit.w_context_next_TRELLIS_FF_Q_179.DI
    Info: 1.65 ns logic, 6.89 ns routing

Seeds 2 and 3 end in `c2_hit_end` (from `c1_home_bad` through the way-free compare, 8.11 ns) and `i_blocked` (from the expire queue head, 7.83 ns). The check again finds `reset` reaching `pkt_ready`, `cmd_ready` and `table_ready`, and `pop_buffer` reaching `move_address`, `record_data` and `record2_data`, through logic only.

## Two-pass CLOSE (review S30)

A graceful CLOSE read only the context and the home entry, so it closed a
connection whose base waited in an overflow way. It now passes the lane
twice, and the second pass reads the overflow set of (c, base) under the
interlock of that set (doc/architecture.rst). The new logic sits in the host
command register, in the claim of stage E and in the command decision of C1.
The first version (commit 1283744) also cleared the base and set fields of
the command register on every new command. Commit b006d55 loads them only
for a second pass.

`syn/ooc_lane.sh` ran with `SEEDS` set to one seed at a time, on exports of
commits 07bf14c (before the change), 1283744 and b006d55, at 120 MHz. The
RTL of 07bf14c already misses 120 MHz on seed 2, so the range of 123.8 to
130.3 MHz measured on commit 9d2b29d does not hold for it.

| Figure | 07bf14c | 1283744 | b006d55 |
|---|---|---|---|
| Fmax seed 1 / 2 / 3 (MHz) | 124.55 / **113.58** / 121.91 | **117.67** / **115.22** / 120.98 | 129.13 / **118.99** / 125.16 |
| LUT4, CCU2C, TRELLIS_FF (synthesis) | 7,982, 291, 7,608 | 8,189, 291, 7,653 | 8,148, 291, 7,653 |
| TRELLIS_COMB, TRELLIS_FF in nextpnr | 8,938, 8,759 | not read | 9,104, 8,804 |

Every run uses 49 DP16KD and 28 TRELLIS_RAMW. The worst paths of b006d55:

    seed 1: lookup[1].valid -> c2_hit_end, 7.75 ns (5.91 ns routing)
    seed 2: e_first_syndrome -> c1_tag_match, 8.40 ns (6.57 ns routing)
    seed 3: c1_home_bad -> c2_other_record, 7.99 ns (6.16 ns routing)

Seed 2 of 07bf14c ran from `c2_p_live` to `w_context_next` with 7.15 ns of
routing, and every seed of 1283744 ended in `record_data` from the
completion chain of C2, which the change does not touch:

    ERROR: Max frequency for clock 'clk': 115.22 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source unit.c2_length_bad_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.68 Source unit.record_data_TRELLIS_FF_Q_12.DI
    Info: 1.65 ns logic, 7.02 ns routing

Seed 2 of b006d55 still misses 120 MHz by 0.8 %, on the tag compare of
stage E that earlier runs also showed. Three seeds of each source cannot
separate the effect of the change from the seed spread of ±6 % seen in
runs 9 to 19. Hold and the claim loop through the pool and the writer stay
unchecked as above.

## Run on the restated claims

The lane now raises `claim_next_valid` only for an operation that can make a record, drives its stage-E bound on `claim_next_records`, and loads `claim_records` and the new `claim_pop` in C1 from the outcome that C1 knows. `make ooc-lane` ran one seed at a time on seeds 1 and 2. The first version also cleared the bound of a packet outside the window, a duplicate and an overrun, and it missed 120 MHz on both seeds on a new path into the claim register:

    Info:   clk-to-q  0.40  0.40 Source unit.c1_context_TRELLIS_FF_Q_187.Q
    Info:      logic  0.35  1.60 Source unit.c1_distance_CCU2C_S1_2$CCU2_COMB0.FCO
    Info:      logic  0.18  7.51 Source unit.c1_duplicate_LUT4_Z.F
    Info:      logic  0.18  8.47 Source unit.claim_records_TRELLIS_FF_Q_LSR_LUT4_Z.F
    Info:      setup  0.29  9.15 Source unit.claim_records_TRELLIS_FF_Q.LSR
    Info: 2.59 ns logic, 6.56 ns routing

The window distance and the 64-way duplicate select end late in C1, and synthesis used the veto as the register's reset. Commit 703b8a5 leaves the three vetoes out of the bound, so those packets claim what they would take if they passed.

| RTL | Seed 1 | Seed 2 | TRELLIS_COMB | Worst path, seed 1 |
|---|---|---|---|---|
| Commit 07bf14c (before) | 124.55 MHz | not run | 8,938 | home entry valid to `c2_hit_end`, 8.03 ns |
| Vetoes in the bound (commit 35f7592) | **109.33 MHz** | **116.41 MHz** | 9,019 | `c1_context` to `claim_records`, 9.15 ns |
| Commit 703b8a5 (after) | 120.28 MHz | 122.53 MHz | 9,079 | `c1_way` to `claim_records`, 8.31 ns |

Seed 2 of commit 703b8a5 ends in an older path, `c2_length_bad` into the reset of `move_length` (8.16 ns). Seed 1 now passes by 0.2 % on the path from an entry through the hit and the completion test into `claim_records`, against 3.8 % before, so the lane's margin on that seed is nearly gone. Seed 3 was not run on any of these RTL versions. TRELLIS_FF is 8,759 before and 8,763 after, port registers included.

## Run on the restated CLOSE of a refused packet

The lane no longer drives `claim_next_records`, whose only reader was the writer's netting of lane 1, and it now loads `claim_close` in C1 with `claim_pop`, from `c1_needs_pop` and `c1_c0_valid`. The writer selects lane 1's answer in C2 with it (runs/ooc_pool.md). `syn/ooc_lane.sh` ran one seed at a time on seeds 1 and 2 of commit 1ace917, and of commit 0833386 of main, whose lane is that of commit db81c4f, for the baseline. The lane of commit db81c4f already contains the two-pass CLOSE, so the figures of commit 703b8a5 above do not apply to it. Seed 3 was not run.

| RTL | Seed 1 | Seed 2 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| Commit 0833386 (before) | **106.62 MHz** | **116.86 MHz** | 9,181 | 8,808 |
| Commit 1ace917 (after) | **110.90 MHz** | 123.09 MHz | 9,189 | 8,806 |

The lane missed 120 MHz on both seeds before the change, and it misses on seed 1 after it, on paths that the change does not touch. The paths end in the context write of W and in the claim register through the host command decode of C1:

    before, seed 1
    Info:   clk-to-q  0.40  0.40 Source unit.c2_advance_TRELLIS_FF_Q_4.Q
    Info:      setup  0.00  9.38 Source unit.w_context_next_TRELLIS_FF_Q_173.DI
    Info: 2.41 ns logic, 6.96 ns routing
    before, seed 2
    Info:   clk-to-q  0.40  0.40 Source unit.c1_context_TRELLIS_FF_Q_5.Q
    Info:      setup  0.00  8.56 Source unit.claim_records_TRELLIS_FF_Q.DI
    Info: 2.02 ns logic, 6.54 ns routing
    after, seed 1
    Info:   clk-to-q  0.40  0.40 Source unit.c1_context_TRELLIS_FF_Q_12.Q
    Info:      setup  0.00  9.02 Source unit.claim_records_TRELLIS_FF_Q.DI
    Info: 2.02 ns logic, 7.00 ns routing
    after, seed 2
    Info:   clk-to-q  0.40  0.40 Source unit.c2_advance_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  8.12 Source unit.w_context_next_TRELLIS_FF_Q_172.DI
    Info: 2.34 ns logic, 5.79 ns routing

`slots_available` enters the lane from a port register here. In the device, lane 1's answer comes through the writer's select from registers of lane 0 and the pool, and no run times that path into lane 1's stage C2.

## Three seeds of main, and a trial of two shorter C1 paths

`syn/ooc_lane.sh` ran seeds 1 to 3 side by side on an export of commit fda5738, whose lane is that of commit 1ace917. A trial then took the same RTL with two changes: the queue table of `lane_queue_config` read in stage E with `e_queue` into registers, so that C1 takes the queue's masks from flip-flops rather than from a LUT RAM read, and the C1 bound of a CLOSE at base taken without its in-flight test, which the worst path of seed 1 passed through. The lane bench (both lanes, the three listed misses only), the pool and writer bench and the top-level `test_functions.py` short set passed on the trial.

| RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Commit fda5738 | **110.90 MHz** | 123.09 MHz | **113.88 MHz** |
| Trial on fda5738 | 123.70 MHz | **111.02 MHz** | **110.40 MHz** |

Seed 3 of fda5738 ends in `claim_records` from the queue table through the length test and `c1_hit_end` (8.78 ns, of which 6.9 ns routing). On the trial, seed 2 ends in `claim_records` from an overflow way through the remaining-bytes test (9.01 ns, 6.81 ns routing) and seed 3 in the context write of W from C2 (9.06 ns, 7.40 ns routing). Routing is three quarters of every failing path, and the worst of three seeds did not improve, so the trial was not merged. The lane misses 120 MHz out of context on two seeds of three at commit fda5738.

## Run on the bounded CLOSE

The lane counts the passes that it puts back into the host command register and answers RETRY at a third pass that finds base moved. The count is a 2-bit register, and C1 gains one AND term in `c1_close_again` and one input to the CLOSE status. `syn/ooc_lane.sh` ran seed 1 alone (`SEEDS=1`) on commit 84dce2b. Seeds 2 and 3 were not run.

| RTL | Seed 1 | TRELLIS_COMB | TRELLIS_FF | LUT4 (yosys) |
|---|---|---|---|---|
| Commit 1ace917, the lane of fda5738 (before) | **110.90 MHz** | 9,189 | 8,806 | not read |
| Commit 84dce2b (after) | **115.26 MHz** | 9,187 | 8,808 | 8,231 |

The worst path runs from the payload length of the operation in C1 through `c1_hit_left`, the length check and `c1_fits` into `claim_records`, close to the path of seed 3 of fda5738, and it does not pass the new count:

    Info:   clk-to-q  0.40  0.40 Source unit.c1_op_TRELLIS_FF_Q_131.Q
    Info:      setup  0.00  8.68 Source unit.claim_records_TRELLIS_FF_Q.DI
    Info: 2.19 ns logic, 6.48 ns routing
    ERROR: Max frequency for clock 'clk': 115.26 MHz (FAIL at 120.00 MHz)

The lane still misses 120 MHz out of context on seed 1.

## Run on the claim void and lane 1's slot select

The lane now drives `claim_void` from the window, duplicate and overrun tests of C1, and lane 1 selects its own slot answer in C2 with `slot_select` from the claim registers of lane 0. `syn/ooc_lane.sh` ran seeds 1 to 3 side by side on commit f2a4ff1, and then on two versions of the repair below.

| RTL | Change | LUT4 | FF | Fmax seed 1 / 2 / 3 (MHz) | Worst path |
|---|---|---|---|---|---|
| Commit f2a4ff1 (before) | claim void, slot select in C2 | 8,373 | 7,656 | **115.18** / **115.82** / **105.00** | seed 1 `e_overflow_second` to `c1_way`, seed 2 `lane0_claim_pop` through the slot select to `w_entry_next`, seed 3 queue table to `claim_records` |
| Trial 1, not committed | queue table and length tests in E, entry length tests in E | 8,333 | 7,835 | **105.16** / **108.98** / **107.53** | every seed `e_overflow_second` through the way correction to `c1_entry_done`, `c1_entry_over` or `c1_entry_other` |
| Trial 2, not committed | trial 1 with the way tests back in C1, home-base compare in E, C2 record count registered, held EXPIRE entry selected last | 8,173 | 7,736 | **117.67** / **119.23** / not run | seed 1 `c1_home_bad` through `c1_hit_done` to `c2_records`, seed 2 `c1_context` (fill) through `c1_fits` to `c2_records` |
| Commit 233db19 (after) | trial 2 with `claim_records` as the record count of C2 and the claim records selected by operation kind | 8,180 | 7,734 | 123.85 / **112.26** / 120.11 | seed 1 `c1_context` (base) through `c1_distance` and `c1_duplicate` to `claim_void`, seed 2 `lane0_claim_records` through the slot select to `w_context_next` |

LUT4 and FF are the lane's own cells in synthesis, without the port registers. Every run uses 291 CCU2C, 49 DP16KD and 28 TRELLIS_DPR16X4.

On commit f2a4ff1 the queue field of the C1 context was merged by synthesis with the register of `claim_next_queue`, which sits beside the output ports, so the read of the queue table in distributed RAM started with a 2.4 ns route, and the length error and `c1_fits` then fed `claim_records`:

    Info:   clk-to-q  0.40  0.40 Source unit.c1_context_TRELLIS_FF_Q_189.Q
    Info:    routing  2.42  2.81 Net claim_next_queue_held[1] (59,66) -> (59,30)
    Info:      setup  0.00  9.52 Source unit.claim_records_TRELLIS_FF_Q.DI
    Info: 1.84 ns logic, 7.69 ns routing

The table is now read with `e_queue` in stage E, and the size masks, the length error, the fresh-buffer test and the unit count enter C1 from registers. Trial 1 also compared the lengths of the home entry and the four ways with the packet in E. The second codeword of a way is checked and corrected in E, so the compares ended that chain and every seed got worse, and the way compares went back to C1. The home entry's compare with base is formed in E, because both of its words come from syndromes of R2.

Trial 2 registered the record count of C2 separately and moved seed 1 and 2 closer to 120 MHz, but the new register took the whole claim cone (`c1_hit_done`, `c1_fits`). In commit 233db19, C2 uses `claim_records` itself. The two differ only for a new message whose set is full, which is never accepted, so the slot test of that packet is not used. The held entry of an EXPIRE without a ring slot is selected after the entry muxes of the other operation kinds, and its condition is registered in C1, so the slot answer enters the entry write at the last level.

Seed 2 still misses 120 MHz. Its path runs from the registered claim of lane 0 through `slot_select` (four levels) and the window update of C2 into `w_context_next`, with 7.07 ns of routing:

    Info:   clk-to-q  0.40  0.40 Source lane0_claim_records_held_TRELLIS_FF_Q.Q
    Info:      logic  0.18  3.11 Source unit.slots_after_two_LUT4_A.F
    Info:      setup  0.00  8.91 Source unit.w_context_next_TRELLIS_FF_Q_180.DI
    Info: 1.84 ns logic, 7.07 ns routing
    ERROR: Max frequency for clock 'clk': 112.26 MHz (FAIL at 120.00 MHz)

The targets (at least 124.55 MHz on seed 1, 121.91 MHz on seed 3 and 120 MHz on seeds 1 to 3) are not met. The slot answer enters C2 through the window keep (`c2_x_stuck`), the base and state updates and the command result. Taking it off those paths needs each of them formed for both answers and selected by `slots_offered` at the last level, which was not tried. The lane bench ran on trial 2 and on commit 233db19 with 32 of 35 tests passing on each lane and the three listed misses failing. Seed 3 of trial 2 was stopped to stay within three cores, and seed 3 of commit 233db19 ran alone after seeds 1 and 2. Hold, and the path from lane 0's registers through the writer into lane 1's C2 in the device, are not timed here.

## Run on the slot results per answer

The slot-dependent results of C2 are now formed once for each slot answer (none, one, two or more) and selected by `slots_offered` in front of the registers, so lane 0's claim reaches only `slot_select` and one mux. `syn/ooc_lane.sh` ran on a copy of the tree at each commit below and at three trials, with at most three seeds side by side, and the table marks the seeds that were not run. Seed 2 was run again on commit 17f76f5, whose lane is that of commit 233db19, and it gave the same 112.26 MHz.

| RTL | Change | LUT4 | FF | Fmax seed 1 / 2 / 3 (MHz) | Worst path |
|---|---|---|---|---|---|
| Commit 233db19 (before) | claim void, slot select in C2 | 8,180 | 7,734 | 123.85 / **112.26** / 120.11 | seed 2 `lane0_claim_records` through the slot select to `w_context_next` |
| Commit 55e7707 | C2 results for each slot answer | 8,567 | 7,734 | **115.69** / **118.26** / 122.25 | seed 1 context correction in E through `e_at_base` to `claim_next_valid`, seed 2 `c2_advance` through the subtraction of ahead to the stamp of `w_context_next` |
| Commit be2b312 | bitmap offset of the duplicate test from E | 8,487 | 7,740 | **101.43** / not run / **119.29** | seeds 1 and 3 `lane0_claim_records` through the slot select and nine levels into `w_context_next` |
| Trial A, not committed | be2b312 with the locked CLOSE last in the claim and ahead > advance in C1 | 8,638 | 7,741 | not run / **117.30** / not run | seed 2 `c2_p_live` through the record select to `record_data` |
| Commit 6ecbc8c (after) | trial A with keep attributes on the three results and the answer | 9,270 | 7,741 | 122.29 / 124.44 / 120.80 | seeds 1 and 3 `c2_p_live` and `c2_hit` through the record select to `record_data`, seed 2 `c2_p_live` to `w_context_next` |
| Trial B, not committed | 6ecbc8c with the record of the first slot picked in C1 | 9,315 | 7,763 | 123.92 / **116.71** / **118.44** | seed 1 `c1_op` through `c1_hit_left` to `c2_record_pick`, seed 2 context correction through `e_at_base` to `claim_next_valid` |
| Trial C, not committed | trial B with the hit pick in C2 and the base compare of E held by a keep | 9,321 | 7,762 | **119.33** / **118.71** / **118.79** | seed 1 `expire_gap` to `i_blocked`, seeds 2 and 3 `r2_overflow_first` through the way correction to `c1_way` |

LUT4 and FF are the lane's own cells in synthesis. Every run uses 291 CCU2C, 49 DP16KD and 28 TRELLIS_DPR16X4.

On commit be2b312 the select was merged back into the C2 logic by synthesis, and the path from lane 0's claim again crossed the window and idle-close updates:

    Info:   clk-to-q  0.40  0.40 Source lane0_claim_records_held_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.86 Source unit.w_context_next_TRELLIS_FF_Q_81.DI
    Info: 2.02 ns logic, 7.84 ns routing
    ERROR: Max frequency for clock 'clk': 101.43 MHz (FAIL at 120.00 MHz)

Commit 6ecbc8c puts `(* keep *)` on the three result vectors and on `slots_offered`, so ABC maps the slot select and the final mux as their own cones. The claim of a CLOSE under the set lock joins `claim_next_valid` after the other terms, and C1 registers ahead > advance as a zero of the run below bit ahead, which replaces the subtraction in the stamp select of C2. The keep costs 632 LUT4 over trial A, because the three results are no longer shared, and the lane has 1,090 LUT4 more than at commit 233db19. No path from lane 0's claim is among the worst of commit 6ecbc8c:

    Info:   clk-to-q  0.40  0.40 Source unit.c2_p_live_TRELLIS_FF_Q.Q
    Info:      setup  0.00  8.18 Source unit.record_data_TRELLIS_FF_Q_13.DI
    Info: 1.84 ns logic, 6.34 ns routing
    Info: Max frequency for clock 'clk': 122.29 MHz (PASS at 120.00 MHz)

Trials B and C moved the record select to C1 and cut the base compare of E into bit cones. Seed 1 of trial B gained, but the worst paths moved to E and to the way correction, and seeds 2 and 3 fell below 120 MHz, so neither was kept.

Every seed of commit 6ecbc8c meets 120 MHz, but seed 1 (122.29 MHz) stays below the 124.55 MHz and seed 3 (120.80 MHz) below the 121.91 MHz of the lane before the repairs. Routing is three quarters of every worst path, and the same RTL moves by up to 7 MHz between seeds. The lane bench passed 32 of 35 tests on each lane, with the three listed misses failing, on commit be2b312, on commit 6ecbc8c and on trial B. It was not run on commit 55e7707 alone or on trials A and C. `make lint` passed on every commit. The pool and writer bench was not run, because no port and no claim of the lane changed. The ahead > advance test was checked against the subtraction with a yosys SAT proof over every bitmap and ahead value, which failed as expected when the mask was shifted by one. Hold, and the path from lane 0's registers through the writer into lane 1's C2 in the device, are not timed here.

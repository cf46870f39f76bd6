# SDRAM controller, out-of-context timing

`bash syn/ooc_sdram.sh` synthesizes `sdram_controller` with `synth_ecp5 -nowidelut` and places
and routes it alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--placer static` at 167 MHz on sys_clock and capture_clock, seeds 1, 2 and 3. The pin cells are
replaced by fabric registers of the same ports, because I/O registers, ODDRX1F and BB can only be
placed next to a constrained pad. Runs 1 to 6 miss the target. Runs 8 to 12, with the two-cycle
decision described at the end, meet it on all three seeds.

## Result

```
seed                                                         1             2             3
comb cells                                                1513          1513          1513
flip-flops                                                1347          1347          1347
DP16KD                                                       2             2             2
sys_clock MHz (>= 167)                              109.4 FAIL    115.1 FAIL    103.9 FAIL
capture_clock MHz (>= 167)                          368.5 pass    364.2 pass    413.6 pass
negedge capture_clock -> posedge sys_clock ns (<= 4.3)     1.12 pass     1.12 pass     1.12 pass
posedge sys_clock -> posedge capture_clock ns (<= 7.1)     1.46 pass     1.51 pass     1.50 pass
ooc_sdram: FAILED
```

sys_clock misses both the 167 MHz target and the 125 MHz clock itself on every seed. Yosys
reports 1,401 LUT4, 29 CCU2C, 6 TRELLIS_DPR16X4, 1,347 flip-flops and 2 DP16KD for one channel,
within the 2,200 LUTs and 6 EBRs per channel of the specification.

## Cause

Every failing path is the command decision of the scheduler, which is made in one cycle. It
starts at a bank wait counter or a candidate flag, passes the per-bank readiness mux, the
current-or-next burst priority and the command encoding, and ends at a bank state register or
the first command stage. Seed 2 has 11 LUT levels on this path:

```
clk-to-q  0.40  0.40 Source scheduler.activate_wait[3]_TRELLIS_FF_Q_3.Q
   logic  0.18  6.83 Source scheduler.init_fire_LUT4_D_Z_LUT4_Z.F
   logic  0.18  8.57 Source scheduler.command_LUT4_Z_1_B_LUT4_Z_D_LUT4_B_Z_LUT4_D_Z_LUT4_Z_2.F
   setup  0.00  8.69 Source scheduler.stage1_addr_TRELLIS_FF_Q_7.DI
2.56 ns logic, 6.13 ns routing
```

Routing is 70 % of the path, so the number of levels has to fall to about five.

## What was changed

| Run (seed 1) | Change | sys_clock MHz | LUT4 |
|---|---|---|---|
| 1 | first version: row compare through the bank row mux, waits updated with a maximum, 64-bit byte masks in registers | 81.2 | 1,383 |
| 2 | row hits registered a cycle ahead, waits loaded without a maximum | 119.5 | 1,540 |
| 3 | open line address kept in a register for the merge compare | 108.7 | 1,379 |
| 4 | open flags registered per candidate, flat priority | 111.3 | 1,429 |
| 5 | one-hot bank enables, initialisation command registered | 108.0 | 1,419 |
| 6 | first stage loaded from the one-hot actions (committed version) | 109.4 | 1,401 |

Before run 1 the byte masks were kept in 512 registers with a 64:1 read mux (2,637 LUT4, not
timed). Storing each beat's enables with its data in the line RAM removed them, which relies on a
transfer writing each beat once.

The planned fix splits the decision over two cycles: the actions are registered, and a command
can issue at most every second cycle. Flags would then be stale for the bank that took the
previous command, so a per-bank guard must block that bank for one cycle. Full-line bursts keep
their rate, while back-to-back bursts of one or two beats lose a cycle each. This has not been
built.

## Not covered

- The two crossing figures come from the fabric stand-in, not from the I/O cells, so they only
  show that the fabric side is short. The budgets assume a capture phase of 333 degrees, and the
  clock plan still has 315 degrees, which leaves 0.0 ns of write hold at the SDRAM under the
  assumed figures.
- The real `sdram_phy` has not been placed. A four-pin test design in build/ showed that nextpnr
  packs an output, a tristate and an input register into one IOLOGIC only when all three use the
  same clock, which is why every DQ register runs on capture_clock.
- Hold was not examined in this run.

## Two-cycle decision (runs 7 to 12)

The scheduler now decides in two cycles, as planned above. Each of the four candidates gets
registered flags for READ or WRITE, PRECHARGE and ACTIVE, built from the bank state that already
includes the previous command. The next cycle chooses from these flags and registers the chosen
action, and the bank state, the wait counters and the command stage are updated from that
register. A one-cycle guard holds off the bank of the previous command, because the flags were
built before it was known. Waits are loaded with the distance minus two, and tRCD, tRP, tRRD and
tMRD need no counter. The row compare has its own register stage. An ACTIVE issued in the two
cycles before is patched in for the candidate that issued it, and any other candidate in that
bank waits. Run 7 shows that the decision is no longer the limit:

```
seed 3, 160.0 MHz, 6 LUT levels, 1.48 ns logic, 4.77 ns routing
clk-to-q  0.40  0.40 Source write_buffer.beat_address_TRELLIS_FF_Q_4.Q
   logic  0.18  2.08 Source write_buffer.release_pointer_..._LUT4_Z_2.F
   setup  0.00  6.25 Source write_buffer.slot_page[0]_TRELLIS_FF_Q_5.DI
```

The new limit was the write buffer's merge compare of a registered beat with the open line
(22 bits), which drives the slot allocation and the enables of every slot register. The open
slot always holds the line of the previous beat, so run 8 compares each offered beat with the
line of the last accepted one and registers the result. The hazard OR over the nine slot compares
moved into its own cycle. A read needs its queue entry unchanged for two cycles before it can
issue, so the flag is still in time. Run 8 met 167 MHz on all seeds, and its critical path was
the block RAM output through one LUT. That LUT is the read-during-write bypass that yosys adds,
and a beat is never read in the cycle it is written, so run 9 marks the memory `no_rw_check`.
This also removed 112 LUT4 and 152 flip-flops. The path of run 9 then ran from a candidate bank
through the guard, the read priority and the choice to `action_bank` (6 levels, 5.59 ns). Run 10
takes the bank from the side that issued (write side when `line_valid` is set) instead of from the
final choice. From run 8 on, the script places and routes the three seeds in parallel.

Run 11 is a function change. A new write line needs a cycle for its row compare, so short write
bursts were four cycles apart from run 7 on, where the single-cycle decision had three. A scratch
testbench (build/, not committed) showed 4 cycles per line for bursts of one to three beats. The
line that takes the place of an issued line now brings the row compare it made as the next line,
so the spacing is three cycles again. The same testbench ran the worst case of Completion latency
in alder-rnic architecture (four passes of 2 + 11 x 8 + 4 beats, each pass in another row of one
bank) in 392 cycles from the first WRITE to the last with run 11's RTL, and in 394 with run 6's.

| Run | Change | sys_clock MHz, seeds 1 / 2 / 3 | LUT4 | FF |
|---|---|---|---|---|
| 6 | single-cycle decision (before) | 109.4 / 115.1 / 103.9 | 1,401 | 1,347 |
| 7 | two-cycle decision with a one-cycle guard | 171.0 / 162.8 / 160.0 | 1,408 | 1,429 |
| 8 | merge compare one beat earlier, hazard OR registered | 184.4 / 181.5 / 184.1 | 1,441 | 1,439 |
| 9 | line memory without read-during-write bypass | 190.3 / 184.3 / 178.8 | 1,329 | 1,287 |
| 10 | action bank picked by side | 191.8 / 188.9 / 183.0 | 1,325 | 1,289 |
| 11 | row compare handed from the next line | 192.7 / 195.7 / 186.3 | 1,346 | 1,291 |
| 12 | ready outputs held low in reset (committed version) | 189.5 / 191.2 / 192.1 | 1,350 | 1,291 |

Run 12 is also a function change. `write_ready`, `read_ready` and `init_done` are registers
with a synchronous reset, so they kept their old value in the first cycle of a reset. They are
now gated with `sys_reset` at the controller ports.

```
seed                                                         1             2             3
comb cells                                                1462          1462          1462
flip-flops                                                1291          1291          1291
DP16KD                                                       2             2             2
sys_clock MHz (>= 167)                              189.5 pass    191.2 pass    192.1 pass
capture_clock MHz (>= 167)                          378.5 pass    428.4 pass    362.6 pass
negedge capture_clock -> posedge sys_clock ns (<= 4.3)     1.13 pass     1.19 pass     1.20 pass
posedge sys_clock -> posedge capture_clock ns (<= 7.1)     1.51 pass     1.37 pass     1.15 pass
ooc_sdram: all clocks met on seeds 1 2 3
```

In run 12 seeds 2 and 3 end at the block RAM itself, whose output has no register
(`clk-to-q 4.26 ... line_memory`, then 0.95 ns of routing into `launch_data`). Seed 1 ends at the
PRECHARGE flag of a candidate. The path starts at the registered action and passes the per-bank
PRECHARGE readiness and its 4:1 mux by the candidate bank, five LUT levels (5.28 ns, 3.98 ns
routing). In run 11 the worst path of seed 3 was the row compare (a 4:1 mux of the bank rows and
a 13-bit compare, five levels), and in run 10 the worst decision path had six levels. The RAM
output register would take the RAM path off, at the cost of rearranging the write data pipeline.
This was not tried, because every seed has at least 0.7 ns of slack.

The commands and latencies change as follows. The last beat of a transfer to its WRITE takes 9
cycles and a read request to its READ 7, one more each, when the scheduler is idle. Inside a run
of lines nothing changes. `sdram_dqm` is now low in the eight cycles after a READ and no longer in
the READ cycle itself, and LOAD MODE carries bank 0 even when a candidate still holds an old
address after a reset. The smoke testbench (build/, not committed) passed on the RTL of every run
from 7 to 12, and `verilator --lint-only -Wall` is clean.

`make -C tests/sdram` on the RTL of run 12 passed 7 of its 12 tests and failed 5:

| Test | Result | Cause |
|---|---|---|
| init_then_every_bank, random_masked_traffic, read_write_same_address, write_priority, partial_bursts, write_combining, bench_catches_planted_faults | pass | |
| transfer_with_address_gaps | fail | the test sends beats with address gaps inside one transfer, which the write port rules forbid |
| bank_utilisation, refresh_under_traffic, commit_indication, reset_mid_traffic | fail | `write_ready or read_ready changed within a cycle` |

The bench raises `sys_reset` at the start of each test at the time the previous test ended, which
need not be a clock edge, and its flag for a ready change between edges stays set for the rest of
the simulation. With the reset gate of run 12 the ready outputs follow that change. A run without
transfer_with_address_gaps showed the flag from the second test on. Before run 12,
reset_mid_traffic failed instead with `write_ready high in reset`. No design can meet both checks
when the reset changes between edges, and `sys_reset` is specified as synchronous to `sys_clock`,
so the gate stays. The bench's mutant run, which sets `T_RP` to 0, now only shortens the
initialisation wait, because tRP in operation is enforced by the guard and not by a counter.

Not covered:

- Hold is still not examined. nextpnr prints no hold figure for these runs.
- The crossing figures and the missing `sdram_phy` placement are as stated for runs 1 to 6.
- The smoke testbench was not run on the synthesized netlist.

## Registered ports

From commit abd3c7a the controller, with the fabric stand-in for its pin cells, is placed inside a generated wrapper that registers every port in its own clock (table `syn/ports/sdram_controller.csv`, checked against the netlist by `scripts/ooc_wrapper.py`). `sys_reset` is listed on sys125 and also reaches the capture-clock register of the stand-in's output enable, the fixed-phase crossing of doc/clocking.rst. Both methods were run on the RTL of commit eb833b5, seeds 1 to 3, one thread each, and these figures are the baseline of that RTL.

| Figure | Ports not registered | Ports registered |
|---|---|---|
| sys125, seed 1 / 2 / 3 (167 MHz target) | 189.5 / 191.2 / 192.1 MHz | 191.8 / 193.5 / 192.6 MHz |
| capture clock, seed 1 / 2 / 3 (167 MHz target) | 378.5 / 428.4 / 362.6 MHz | 419.1 / 350.4 / 416.7 MHz |
| falling capture to sys125 (4.3 ns budget) | 1.13 / 1.19 / 1.20 ns | 1.12 / 1.25 / 1.19 ns |
| sys125 to capture (7.1 ns budget) | 1.51 / 1.37 / 1.15 ns | 1.55 / 1.67 / 1.36 ns |
| comb cells, flip-flops | 1,462, 1,291 | 1,465, 1,537 |

Every clock and budget is met. `sys_reset` reaches `init_done`, `write_ready` and `read_ready` through logic only. The limiting sys125 paths stay inside the unit, the write-line EBR into `launch_data` on seeds 1 and 3 (5.2 ns, 0.9 ns routing) and `action_activate` into `ready_activate` on seed 2 (5.2 ns).

## Run on the current port table

The controller's ports have not changed, and its table passes the check unchanged. `make ooc-sdram` ran on commit 1031841, whose RTL is that of commit d20400a, seeds 1 to 3, one thread each, and passed.

| Figure (target) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| sys125 (167 MHz) | 191.8 MHz | 193.5 MHz | 192.6 MHz |
| capture clock (167 MHz) | 419.1 MHz | 350.4 MHz | 416.7 MHz |
| falling capture to sys125 (4.3 ns) | 1.12 ns | 1.25 ns | 1.19 ns |
| sys125 to capture (7.1 ns) | 1.55 ns | 1.67 ns | 1.36 ns |

nextpnr places 1,465 comb cells, 1,537 flip-flops (port registers included) and 2 EBRs on every seed. Synthesis of the controller with the stand-in gives 1,353 LUT4, 29 CCU2C, 6 TRELLIS_DPR16X4, 1,291 TRELLIS_FF and 2 DP16KD. Every figure equals the registered baseline above, and the limiting sys125 path on seed 1 is again the write-line EBR into `launch_data` (5.21 ns, 4.26 ns of it the EBR's clock-to-output).

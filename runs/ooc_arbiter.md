# Port arbiter out of context

`syn/ooc_arbiter.sh` synthesizes `port_arbiter` with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120` on seeds 1 to 3 side by side. 120 MHz is a third above core90. No allow-fail option is used. The script fails when a nextpnr process fails, when a report is missing or has no figure for `clk`, when a seed is below 120 MHz, and when a log has no critical path. With `CHECK_ONLY=1` it checks the reports already in its output folder. That mode was run once on a copy of the run 6 reports with one `fmax` entry removed and one figure set to 119.9 MHz, and once with a report deleted, and it failed all three seeds it was given.

**The unit meets 120 MHz on seeds 1 to 3 in runs 5 and 6, at 163.4 MHz on the worst seed.** Runs 1 and 2 missed it, and their record follows.

## Results of run 6

Run 6 is a repeat of run 5 on the same RTL, and it gave the same figures.

| Seed | LUT (TRELLIS_COMB) | FF | EBR | core90 |
|---|---|---|---|---|
| 1 | 1,578 | 1,323 | 2 | 175.3 MHz |
| 2 | 1,578 | 1,323 | 2 | 163.4 MHz |
| 3 | 1,578 | 1,323 | 2 | 166.6 MHz |

Synthesis gives 984 LUT4, 262 CCU2C, 1,323 flip-flops and 2 DP16KD, within the specification's estimate of 2,000 LUTs and 8 EBRs for the unit. The CCU2C cells are almost all the sixteen 32-bit statistics counters.

The limiting path on every seed is the read of the enable bitmap into the register of the disabled event. The block RAM has no output register, so its clock-to-output delay is most of the path:

```
seed 2, 6.12 ns of 8.33 ns
Info:   clk-to-q  4.26  4.26 Source enable_bitmap.banks[0].bank_memory.memory.0.0.DOB0
Info:      setup  0.00  6.12 Source event_disabled_TRELLIS_FF_Q_1.DI
Info: 4.62 ns logic, 1.50 ns routing
```

The arbitration path (route flags, grant, header multiplexer into the output registers) is shorter than this on all three seeds, so its own margin was not reported.

## Cause and fix

Run 1 computed the whole grant in one cycle from the outstanding counts: a count compare, the route choice, a rotate, a find-first written as `x & (~x + 1)` that yosys maps to a carry chain, a rotate back, and then the header multiplexer, the bitmap read enable and the count update. That is about 12 LUT levels:

```
run 1, seed 1, 11.89 ns
Info:   clk-to-q  0.40  0.40 Source outstanding0_TRELLIS_FF_Q_3.Q
Info:      setup  0.26 11.89 Source enable_bitmap.banks[0].bank_memory.memory.0.0.CEB
```

Run 2 registered the count updates (a granted port cannot request in the next cycle, so a count that is a cycle late is still exact for it), wrote the find-first as plain logic, and moved the bitmap lookup and write one cycle behind the grant. The path from the `out_space` register through the request, the grant and the multiplexer to the discard pointer was still about 9 levels (8.48 ns on seed 2).

Run 3 registered each port's route together with its count check (`ready_lane0`, `ready_lane1`, `ready_discard`) from next-state values, and turned the round-robin order into a registered mask of which port goes before which. A request is then one level and a grant two. The path moved to the block RAM output into the CE of the disabled counters. Run 4 put a register between them.

Run 5 was a functional change. The smoke test found that with one round robin for all outputs a discard or a lane 1 grant could move the pointer past a port waiting for lane 0, so another port was served twice at lane 0 while it waited (43 failures in the mixed phase). Each output now has its own pointer, and up to three headers leave in one cycle. The second header multiplexer and the three pointers cost 421 LUTs, and the bitmap became two banks, one per lane, so the two lookups of a cycle never share a read port.

| Run | Change | Seeds 1 to 3 | Worst path | LUT (TRELLIS_COMB) |
|---|---|---|---|---|
| 1 | First version | 84.1 to 92.0 MHz | grant chain into the bitmap read enable | 1,160 |
| 2 | Registered count events, plain find-first, bitmap one cycle later | 118.0 to 120.9 MHz | `out_space` register through the grant to the discard pointer | 1,136 |
| 3 | Registered route and count check, registered priority mask | 132.8 to 137.9 MHz | bitmap output to the disabled counters | 1,163 |
| 4 | Register after the bitmap output | 146.5 to 150.6 MHz | same, into the event register | 1,157 |
| 5 | One round robin per output, bitmap bank per lane | 163.4 to 175.3 MHz | same | 1,578 |
| 6 | Repeat of run 5 | 163.4 to 175.3 MHz | same | 1,578 |

## Not checked

Out of context, nextpnr does not time paths from or to the unit's ports. The header inputs come from the receive ports' LUT RAM and enter only the holding registers and the route logic in front of them, `header_ready` is a register output gated by `reset`, and `laneN_pkt_ready` enters only `lane_busy`, but none of these paths is timed until the full-device run. The unit has no clock crossing of its own. No seed besides 1 to 3 was tried.

`tests/arbiter/run.sh` passes on the RTL of runs 5 and 6, and Verilator `-Wall` lints the unit clean. Four faults were planted in copies of that RTL under build/ and each made the smoke test fail: a discard that does not wait for the port's outstanding moves (frames freed out of order), a lane 0 pointer that never moves (another port served twice while a header waited), the two bitmap banks swapped (disabled counters differ), and `header_ready` not gated by reset (a transfer offered in reset).

## Registered ports

From commit abd3c7a the arbiter is placed inside a generated wrapper that registers every port on `clk` (table `syn/ports/port_arbiter.csv`, checked against the netlist by `scripts/ooc_wrapper.py`), so paths that start or end at a port are timed too. Both methods were run on the RTL of commit eb833b5, seeds 1 to 3, one thread each. These figures are the baseline of that RTL.

| Figure | Ports not registered | Ports registered |
|---|---|---|
| Fmax seed 1 / 2 / 3 (120 MHz target) | 175.3 / 163.4 / 166.6 MHz | 159.7 / 156.2 / 159.2 MHz |
| TRELLIS_COMB, TRELLIS_FF | 1,578, 1,323 | 1,578, 2,521 |

`reset` reaches every ready and valid output through logic only, and `discard_length` is the constant 0. The limiting path on every seed is the read of the connection-enable EBR into `event_disabled` (6.3 to 6.4 ns, of which 4.3 ns is the EBR's clock-to-output), which no port takes part in.

## Run on the current port table

The table now lists the new `counter_reset` input on `clk`. `make ooc-arbiter` ran on commit 1031841, whose RTL is that of commit d20400a, seeds 1 to 3, one thread each, and passed.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| core90 (120 MHz) | 160.8 MHz | 154.6 MHz | 157.9 MHz |

nextpnr places 1,580 TRELLIS_COMB, 2,522 TRELLIS_FF (port registers included) and 2 EBRs on every seed. Synthesis of the arbiter alone gives 986 LUT4, 262 CCU2C, 1,323 TRELLIS_FF and 2 DP16KD. The limiting path on every seed is still the connection-enable EBR read into `event_disabled` (6.22 to 6.47 ns, 4.26 ns of it the EBR's clock-to-output).

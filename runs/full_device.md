# Full device

`syn/pnr_full.sh` builds the whole device. It synthesizes every file under
`rtl/` with `syn/synth_top.ys` (`synth_ecp5 -nowidelut -top alder_rnic_top`),
places with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf
constraints/alder_rnic.lpf --placer static --seed 2 --no-route`, draws the
placement, and routes the placed design in a second run with `--no-pack
--no-place --router router1` and the clock constraints that packing derived
through the PLLs, read from the placement log. From run 10 on, every run
therefore has its placement picture even when routing does not finish. It
packs the bitstream with ecppack and checks every ball of the routed
configuration against the LPF with `scripts/check_pins.py --config`. It then
writes the SDF file of the routed design and runs the routed crossing check
and the host bus check on it (`crossings.txt` and `host_bus.txt` in the
seed's folder); the runs before run 9 did not. No
allow-fail or allow-unconstrained option is used, so a missed clock fails the
run. The design is still packed and pin-checked, and the summary and picture
are still written, so that a failing run can be read. `make full` runs it, and
`syn/pnr_full.sh --report-only` checks a finished run again and writes its
summary and picture. `make full SEEDS="1 2 3"` places and routes several seeds side by
side from one synthesis, each in its own folder `build/top/seedN`, and lists
every clock of every seed. `FLOORPLAN` names a `--pre-place` script and
`PLACER` the placer. The placement picture gives every top-level instance its
own colour (lanes red and orange, receive ports four greens, host target
black, writer pink, pool brown, mover dark teal, SDRAM controllers blue and
light blue with their request arbiters in paler shades, ACK builder salmon,
arbiter yellow, PLLs and supervisor purple) and outlines the regions of a
floorplan in magenta. Each run's placement picture is kept as
`runs/full_device_runN.png`.

## Run 10: the exact claims and the MDIO reset rule

Run 10 places the netlist of commit 99867b1 (commit e00f959 has the same
RTL) on seeds 1 to 4 side by side (`SEEDS="1 2 3 4" bash syn/pnr_full.sh`,
static placer, router1). The netlist takes 66,247 TRELLIS_COMB (79 %),
49,640 flip-flops, 1,021 LUT RAM cells and 168 EBRs, against 63,560
TRELLIS_COMB in run 9. The lanes' C2 results formed per slot answer are most
of the growth (`runs/module_table.md`). It is the first run that places and
routes in two nextpnr runs. The placement run did not yet get `--threads`,
so it placed with nextpnr's default of 8 threads, in 9 to 13 minutes per
seed. The placer's estimates:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core90 | 90 MHz | 59.47 | 65.24 | 55.54 | 55.43 |
| sys125 | 125 MHz | 69.61 | 64.57 | 75.79 | 68.98 |
| rxc[0] to rxc[3] | 125 MHz | 63.80 to 92.27 | 68.40 to 90.71 | 67.26 to 76.15 | 57.03 to 63.30 |
| host100 | 100 MHz | 42.75 | 54.40 | 62.08 | 53.83 |
| capture_a, capture_b | 125 MHz | 229.99, 217.58 | 223.61, 191.72 | 211.86, 201.29 | 223.61, 206.44 |
| clk25 | 25 MHz | 92.75 | 115.29 | 130.17 | 121.36 |

### First routing, at the wrong targets

The routing run of the script at that time gave nextpnr only the clock
constraints that packing derived through the PLLs. Global promotion had
already moved those and the LPF constraints onto the global nets, so the
router timed core90, sys125, host100, rxc and the capture clocks at
nextpnr's default of 12 MHz. `scripts/full_summary.py` rejects such a run:

    FAIL: clock $glbnet$core_clock is timed at 12.00 MHz, not at its 90.00 MHz
    FAIL: clock $glbnet$sys_clock is timed at 12.00 MHz, not at its 125.00 MHz

Seed 2 finished routing in 4,738 s. Its figures are routed delays, but of a
routing that did not work toward the targets, so they are no sign-off
figure: core90 82.20, sys125 100.98, rxc 108.27, 100.76, 117.65 and 128.78,
host100 76.28, capture 294.12 and 252.65, and clk25 179.28 MHz. The routed
crossing check of this routing passes every row, the capture row at 1.51 ns
against 4.3 ns and the write row at 5.85 ns against 7.1 ns, with 7,673
crossing paths timed from the SDF, 640 of them at IOLOGIC pins. The host
bus check fails with 99 findings, BLAST_N taking 7.19 ns and LBE_N[2]
5.82 ns against the budget of 2.7 ns (known issue 29); it first failed to
find the host_lad port, because the routing run writes no top-level ports,
and now reads the pads from the placement. The bitstream packs and every
ball of the configuration passes `scripts/check_pins.py`. Seeds 1, 3 and 4
were stopped: seed 1 with 36,775 arcs left after 5,175 s, seeds 3 and 4 with
213,363 and 233,832 left after about 4,700 and 5,000 s, when each thousand
arcs took 300 to 1,100 s.

### Second routing

The script now also takes every clock and target of the placement log's
timing summary into the routing run, and the same four placements were
routed again with them.

Seed 2 routed in 4,100 s to the same figures as the first routing, so
router1 took the same routes with and without the targets. It meets rxc[3],
the capture clocks and clk25 and misses the rest, and nextpnr exits with an
error, as it must without an allow-fail option:

| Clock | Target | Run 7, seed 1 (2b01eb6) | Run 10, seed 2 (99867b1) |
|---|---|---|---|
| core90 | 90 MHz | 88.10 **fail** | 82.20 **fail** |
| sys125 | 125 MHz | 97.19 **fail** | 100.98 **fail** |
| rxc[0] to rxc[3] | 125 MHz | 110.38, 115.55, 114.06, 111.33 **fail** | 108.27, 100.76, 117.65 **fail**, 128.78 |
| host100 | 100 MHz | 91.49 **fail** | 76.28 **fail** |
| capture_a, capture_b | 125 MHz | 305.06, 289.86 | 294.12, 252.65 |
| clk25 | 25 MHz | 195.12 | 179.28 |

The worst paths are routing, three quarters or more of each:

```
core90:  placement[0].lane_unit.c1_way_bad -> claim_records, 12.17 ns (2.56 logic, 9.61 routing)
sys125:  mover.invalidate_read -> host.memory.stale_a (CE), 9.90 ns (2.19 logic, 7.71 routing)
host100: clocks.host_datapath_reset -> host_io.lad_line[63] enable, 13.10 ns (1.93 logic, 11.17 routing)
rxc[1]:  receive[1].receive_port.store_reset -> frame_buffer.descriptor_in (LSR), 9.93 ns (1.04 logic, 8.88 routing)
```

The host100 path starts at the data-path reset register of the clock and
reset unit and the rxc path at a store reset, so the reset nets that cross
the die (run 7) still limit two clocks. The lane's path is the restated
claim of C1 of lane 0, placed across columns 4 to 50 of the die.

`OUT=build/top10 SEEDS="1 2 3 4" bash syn/pnr_full.sh --report-only` then
checked seed 2. The bitstream packs, every ball passes the pin check, and
the routed crossing check passes every row: 7,673 crossing paths timed from
the SDF, 640 at IOLOGIC pins, the capture row at 1.51 ns against 4.3 ns and
the write row at 5.85 ns against 7.1 ns. The host bus check fails with 99
findings, the worst BLAST_N at 7.19 ns against 2.7 ns (known issue 29).
Seeds 3 and 4 were stopped with 201,539 and 234,191 arcs left after 6,113
and 5,739 s, at about 1,000 s per thousand arcs. Seed 1 was stopped with
22,364 arcs left after 6,066 s, when it still gained about 5,000 arcs in ten
minutes, so that this record could land; it might have finished. No hold
figure was read, because nextpnr 0.11.1 reports setup only.

### Diagnostic runs

Three runs tested whether the router, the placer or the netlist decides the
outcome:

* router2 on two threads, on the placements of seeds 3 and 4 (with the
  router setting of the placed design changed, because the routing run takes
  its settings from it): overused wires fell from 105,257 to 16,894 in 11
  iterations on seed 3 and from 108,938 to 26,486 in 8 on seed 4, then rose
  again to 23,996 and 30,295, when both were stopped.
* The netlist of commit 4998378 (63,985 TRELLIS_COMB, before the lane's
  timing changes), placed and routed in one nextpnr run on seeds 1 and 2:
  seed 2 was stopped with 173,950 arcs left after 1,633 s at 310 s per
  thousand, and seed 1 with 95,420 left after 5,624 s.
* The same netlist placed by the heap placer at a density of 0.7
  (`--placer heap --placer-heap-beta 0.7`, seed 2): 115,887 arcs left after
  3,443 s, at 215 s per thousand, no better than the static placer.

The design routes only on some placements at this size, with either router
and either placer, so the congestion of 76 to 79 % of the LUTs is the
limit. The fix stays the one of known issue 7, a smaller design, with the
settings and status buses and the writer's flat per-queue state moved into
RAM. The placement picture of seed 2 is `runs/full_device_run10.png`.

## Run 9: two seeds that did not finish routing

Run 9 places the netlist of commit 07bf14c on seeds 1 and 2 side by side
(`SEEDS="1 2" bash syn/pnr_full.sh`, static placer, router1, one thread
each), to give the restored capture bound and the host bus budget a routed
figure. The netlist takes 63,560 TRELLIS_COMB (75 %), 49,408 flip-flops,
1,021 LUT RAM cells and 168 EBRs. Both seeds placed in about 14 minutes
(862 s and 830 s of annealing). Neither finished routing:

| Seed | Routing time when stopped | Arcs left | Last 1,000 arcs |
|---|---|---|---|
| 1 | 5,174 s, then no progress for 28 minutes | 54,408 of 295,306 | 596 s |
| 2 | 3,182 s | 123,872 of 295,173 | 514 s |

Seed 2 was stopped after 53 minutes of routing and seed 1 after about two
hours, when each thousand arcs took the router ten minutes and the count of
arcs left no longer fell. nextpnr writes the placed design only after
routing, so the run has no placement picture, no SDF and no routed crossing
or host bus figure. The placer's estimates of seed 1, for comparison with
run 7's estimates, are core90 59.91, sys125 92.27, rxc 66.43 to 74.05,
host100 46.13, capture 211.86 and 229.99, and clk25 112.08 MHz; they are not
routed figures. The capture row was instead routed per SDRAM channel alone
(`runs/crossing_check.md`), and the host bus target alone on its balls
(`runs/host_bus_timing.md`).

## Run 7: four seeds of the connected functions

Run 7 places the netlist of commit 2b01eb6 on seeds 1 to 4 side by side
(`SEEDS="1 2 3 4" bash syn/pnr_full.sh`, static placer, router1, one thread
each). Against run 6 the netlist adds one ACK transmitter per port, the
receive delay calibration, the MDIO master, the core register window and the
registered `move_space` of S14. It takes 62,777 TRELLIS_COMB (75 %), 49,094
flip-flops, 983 LUT RAM cells and 166 EBRs, against 56,398 TRELLIS_COMB in
run 6. Seed 1 finished routing after 5,188 s, the first route of the design
at this size. Seeds 2 to 4 were still routing when this record was written,
after more than 90 minutes, so they have no routed figure.

| Clock | Target | Run 6, seed 2 | Run 7, seed 1 (routed) | Seed 2, placer estimate | Seed 3, placer estimate | Seed 4, placer estimate |
|---|---|---|---|---|---|---|
| core90 | 90 MHz | 67.45 **fail** | 88.10 **fail** | 55.88 | 60.95 | 57.07 |
| sys125 | 125 MHz | 116.35 **fail** | 97.19 **fail** | 67.54 | 66.70 | 65.88 |
| rxc[0] to rxc[3] | 125 MHz | 120.77, 117.55, 123.47, 117.08 **fail** | 110.38, 115.55, 114.06, 111.33 **fail** | 61.84 to 75.34 | 61.14 to 80.72 | 84.09 to 90.71 |
| host100 | 100 MHz | 104.01 | 91.49 **fail** | 76.09 | 68.03 | 69.37 |
| capture_a, capture_b | 125 MHz | 315.86, 313.68 | 305.06, 289.86 | 251.51, 122.07 | 236.74, 206.44 | 251.51, 157.93 |
| clk25 | 25 MHz | 216.59 | 195.12 | 123.21 | 118.68 | 114.09 |

The estimates of seeds 2 to 4 come from the placer, before routing, and are
not routed figures (seed 1's estimates were 65.94 MHz core90 and 70.50 MHz
sys125, against 88.10 and 97.19 routed). Seed 1 routed 1,000 arcs in about
1 s at the start and in up to 450 s near the end, and seeds 2 to 4 still had
125,000 to 195,000 arcs to route after 90 minutes.

The worst path of every failing clock of seed 1 starts at a reset register
whose net crosses much of the die:

```
core90:  acknowledge.coalescer.lane0_queue.reset -> core_reset (56,91) -> (115,21), 5.80 ns
         routing, into pool.descriptor_crossing; 1.65 ns logic, 9.70 ns routing
sys125:  acknowledge.port_path[0].frame_crossing.dest_reset -> (56,90) -> (102,11), 5.68 ns,
         into writer.release_unit.beat1_accepted; 1.48 ns logic, 8.81 ns routing
rxc[0]:  receive[0].receive_port.store_reset (32,56) -> (70,73), 2.66 ns, into
         frame_buffer.frame_good; 0.94 ns logic, 8.12 ns routing
host100: host.bus.idle_of_registers -> host.registers.address; 1.94 ns logic, 8.99 ns routing
```

Synthesis merges the equal reset registers of the units into one flip-flop
per domain (the core90 one sits in the ACK builder), so one register drives
the resets of units on opposite sides of the die. The next fix is a reset
register per unit that synthesis keeps apart, placed with its unit. The
picture (`runs/full_device_run7.png`, seed 1) also shows the four receive
ports spread over most of the die (the middle 90 % of their cells span
columns 3 to 97), which puts the store reset of port 0 2.66 ns from its
buffer. The design's size is the other cause: runs 4 to 6 at 67 % routed in
15 to 21 minutes, and run 7 at 75 % took 86 minutes on its best seed. The
settings and status buses of the host target (1,683 and 820 bits held in
`toggle_handshake` crossings), the completion writer's flat per-queue buses
and state, and the four ACK transmitters are the largest items to move into
RAM or to share; none of them has been moved yet (`runs/module_table.md`).
The floorplan of `constraints/floorplan.py` was not used, because its trials
did not finish placing.

## Run 8: diagnostic routes of commit ad1e65c

Two more runs of commit ad1e65c (62,866 TRELLIS_COMB) were started to see
whether the router decides the outcome: seed 1 with router1 and seed 2 with
router2 on four threads. router2 reduced its overused wires from 96,694 to
13,698 in 16 iterations and then rose again to 17,804 at iteration 19, when
it was stopped. Seed 1 with router1 still had 80,932 arcs to route after
1,541 s when this record was written. Neither gives a routed figure.

## Run 6: claim records bounded in stage E

Run 6 places the netlist of commit 2bd4fbe, the committed lane, pool and
writer, on seed 2 with router1 and two router threads. Routing finished in
1,283 s, and the pin check passed.

| Clock | Target | Run 5, seed 2 | Run 6, seed 2 |
|---|---|---|---|
| core90 | 90 MHz | 88.65 MHz **fail** | 67.45 MHz **fail** |
| sys125 | 125 MHz | 103.14 MHz **fail** | 116.35 MHz **fail** |
| rxc[0] to rxc[3] | 125 MHz | 130.87, 121.17, 139.31, 122.61 MHz | 120.77, 117.55, 123.47, 117.08 MHz, **all fail** |
| host100 | 100 MHz | 98.75 MHz **fail** | 104.01 MHz |
| capture_a, capture_b | 125 MHz | 312.70, 318.07 MHz | 315.86, 313.68 MHz |
| clk25 | 25 MHz | 233.64 MHz | 216.59 MHz |

The worst core90 path is the one of run 5, from the shared data-path reset
register through `out_space` and `record_space` into the lane's issue
logic, and it takes 14.82 ns here against 11.28 ns in run 5:

```
Info:    routing  5.86  6.26 Net core_reset (106,92) -> (52,15)
Info:    routing  1.41  7.85 Net move_space (52,15) -> (52,41)
Info:    routing  1.26  9.29 Net writer.record_space_LUT4_B_Z[3] (52,41) -> (29,41)
Info:      setup  0.29 14.82 Source placement[0].lane_unit.sweep_wait_TRELLIS_FF_Q.LSR
Info: 1.76 ns logic, 13.06 ns routing
```

The path crosses the arbiter, the writer and a lane with one LUT in each,
so its length depends on where the three land, and the claim path is not
the worst path in either run. The worst sys125 path runs from the host
return crossing into the mover (8.60 ns). The design takes 56,398
TRELLIS_COMB and 43,523 flip-flops. Run 6 also differs from run 5 in its
router thread count, so the two runs do not isolate the effect of commit
2bd4fbe.

## Run 5: registered claim answers

Run 5 places the netlist of commit 841bd4c on seed 2 with router1. In it the
lanes announce their claims in C1 and the descriptor pool and the completion
writer answer from registers in C2 (doc/pool_completion.rst), which cuts the
core90 path of runs 2 to 4 from a lane's claim through the writer and the
pool back into the lane's stage C2. The netlist also holds the core register
window of commit eb833b5. Routing finished in 1,275 s. The run was made once,
on seed 2 only, and commit 2bd4fbe, which moves the lane's bound on a sweep's
records from C1 to E, has not been placed.

| Clock | Target | Run 4, seed 2 | Run 5, seed 2 |
|---|---|---|---|
| core90 | 90 MHz | 64.53 MHz **fail** | 88.65 MHz **fail** |
| sys125 | 125 MHz | 85.08 MHz **fail** | 103.14 MHz **fail** |
| rxc[0] | 125 MHz | 121.89 MHz **fail** | 130.87 MHz |
| rxc[1] | 125 MHz | 127.24 MHz | 121.17 MHz **fail** |
| rxc[2] | 125 MHz | 120.55 MHz **fail** | 139.31 MHz |
| rxc[3] | 125 MHz | 143.99 MHz | 122.61 MHz **fail** |
| host100 | 100 MHz | 100.54 MHz | 98.75 MHz **fail** |
| capture_a, capture_b | 125 MHz | 321.34, 301.20 MHz | 312.70, 318.07 MHz |
| clk25 | 25 MHz | 185.19 MHz | 233.64 MHz |

The design takes 56,593 TRELLIS_COMB, 43,519 flip-flops, 937 LUT RAM cells
and 164 EBRs, and the pin check passed. `runs/full_device_run5.png` shows
the placement.

The claim path no longer limits core90. The worst core90 path now starts at
the data-path reset register, which synthesis shares with the ACK builder's
coalescer, and runs through the arbiter's `out_space` and the writer's
`record_space` into the lane's issue and sweep logic:

```
Info:   clk-to-q  0.40  0.40 Source acknowledge.coalescer.lane0_queue.reset_TRELLIS_FF_Q.Q
Info:    routing  4.13  4.53 Net core_reset (90,72) -> (30,37)
Info:      logic  0.18  5.05 Source writer.record_space_LUT4_C.F
Info:      logic  0.18  6.56 Source placement[0].lane_unit.issue_LUT4_Z.F
Info:      setup  0.29 11.28 Source placement[0].lane_unit.sweep_wait_TRELLIS_FF_Q_5.LSR
Info: 1.76 ns logic, 9.52 ns routing
```

The worst sys125 path also starts at a shared reset register and ends at
the enable of the writer's record crossing (9.70 ns, 7.86 ns of it
routing), and the worst host100 path runs from the bus state to the LAD
drive enable (10.13 ns). Neither was examined further. No other seed was
placed, and the routed delays of the crossings were not checked on this
run.

## Floorplan trials, not placed

These trials tried the floorplan of `constraints/floorplan.py` (see the Floorplan section of doc/pins.rst) on the netlist of commit eb833b5, seed 2, router1, one thread. Its three regions hold the four receive ports by bank 6 (columns 2 to 34, rows 44 to 93), the pool and the writer in the middle (columns 40 to 85, rows 16 to 68) and the host target by banks 3 and 4 (columns 86 to 124, rows 36 to 93). They constrain 45,710 of the 68,977 placeable cells. Neither attempt finished placing, and both were stopped, so no clock figure, picture or pin check exists for them.

| Attempt | Placer | What happened |
|---|---|---|
| 1 | static, as in runs 1 to 4 | 569 solver iterations, overlap down to 9.9 % of logic cells, then the final legalisation of 68,977 cells ran for at least 25 minutes without an end and was stopped |
| 2 | HeAP (`--placer heap`) | iterations 1 to 14 took 24 to 50 s each and brought the legal wire length from 1,912,481 to 994,988, then iteration 15 ran for 30 minutes without an end and was stopped |

A first start of attempt 1 stopped before placing, because the receive region then ended at column 30 and its 32 EBRs would have taken 89 % of its 36 EBR sites. The script's fill check caught it, and the region was widened to column 34.

As the nextpnr source reads (common/place), the static placer ignores regions while it solves and moves each region cell into its region only in the final legalisation, by a random search that widens slowly around the solved position and may rip up cells already placed. That legalisation did not finish. HeAP clamps region cells to their regions in every solve, and why its fifteenth iteration did not end was not found. By raw count the host region was the fullest, 10,813 flip-flops on 16,848 sites (64 %). To separate it from the others, the host target alone (its netlist of commit eb833b5 as `syn/ooc_host.sh` synthesized it without registered ports) was placed out of context with HeAP on seed 2, with all of its cells in one region:

| Host region | Flip-flop sites taken | HeAP placement | host100, sys125 after routing |
|---|---|---|---|
| none | | 35.5 s | 113.5, 151.7 MHz |
| columns 86 to 124, rows 36 to 93 (first trial) | 64 % | iteration 2 took 145 s, iteration 4 had not ended after 5 minutes, stopped | none |
| columns 76 to 124, rows 30 to 93 | 47 % | 143.8 s | 90.4, 114.8 MHz |
| columns 86 to 124, rows 20 to 93 | 51 % | 240.8 s | 94.3, 160.5 MHz |

So the host region of the first trial alone was enough to stall HeAP, and the committed floorplan now gives the host target rows 20 to 93. Out of context the region has no pins to be near, so those Fmax figures only show that the placement finished. The full design has not been placed with the new host region, because two full runs were the limit for this work.

`syn/pnr_full.sh` keeps the flow of run 4 as the default (no floorplan, static placer) and takes the floorplan only with `FLOORPLAN=constraints/floorplan.py`, with `PLACER=heap` for the reason above. The next full run should try that on seed 2, and the floorplan should become the default only if it routes and helps.

## Run 4: every fix of the top-level testbench

Run 4 places the netlist of commit 00a4e3a, with the lane's sweep fix, the
host target's fixes and the read arbiter of the SDRAM request arbiter, on
seeds 2 and 1 side by side with router1. Both seeds finished routing, in
1,024 s and 919 s, much faster than runs 2 and 3.

| Clock | Target | Seed 2 | Seed 1 |
|---|---|---|---|
| core90 | 90 MHz | 64.53 MHz **fail** | 69.27 MHz **fail** |
| sys125 | 125 MHz | 85.08 MHz **fail** | 98.63 MHz **fail** |
| rxc[0] | 125 MHz | 121.89 MHz **fail** | 125.03 MHz |
| rxc[1] | 125 MHz | 127.24 MHz | 123.69 MHz **fail** |
| rxc[2] | 125 MHz | 120.55 MHz **fail** | 124.63 MHz **fail** |
| rxc[3] | 125 MHz | 143.99 MHz | 124.12 MHz **fail** |
| host100 | 100 MHz | 100.54 MHz | 92.12 MHz **fail** |
| capture_a, capture_b | 125 MHz | 321.34, 301.20 MHz | 281.85, 293.94 MHz |
| clk25 | 25 MHz | 185.19 MHz | 185.25 MHz |

The design takes 56,267 LUTs, 43,422 flip-flops, 937 LUT RAM cells and 164
EBRs. The pin check passed on both seeds. `runs/full_device_run4.png` shows
the placement of seed 2.

The core90 path is the claim path of runs 2 and 3. On both seeds the
sys125 path is the one of run 3, from the Gray pointer of the host return
crossing through the full flag and `invalidate_ready` to the mover, now 9.6
ns of routing on seed 2 with the host target at row 73 and the mover at row
5. A holding register for the mover's invalidation in the host target, which
would make `invalidate_ready` a flip-flop, was tried after this run. The host
target's smoke test then read a stale line after a payload invalidation
(`tests/host/run.sh`, byte 0x20100), so the change was withdrawn before its
cause was found, and the path stays open. The rxc misses are the parser's frame flags into counters placed
far away (up to 4.0 ns in one net), and the host100 miss of seed 1 is the
read-ahead's slot state into its access registers.

The routed crossing check of seed 1 (`runs/crossing_check.md`) passes every
clock pair of the report, including sys125 to capture_a at 5.83 ns against
7.1 ns.

## Run 3: registered arbiter grant and store reset

Run 3 places the netlist of commit d7cc5a3 on seed 2 with router1. It differs
from run 2 by the registered grant of the SDRAM request arbiter and the
registered store reset of the receive ports. A seed 4 run of the same
netlist still had about 155,000 overused wires after 60 minutes of routing
and was stopped.

| Clock | Target | Run 2 | Run 3 | Verdict of run 3 |
|---|---|---|---|---|
| core90 | 90 MHz | 64.69 MHz | 68.08 MHz | **fail** |
| sys125 | 125 MHz | 95.97 MHz | 102.61 MHz | **fail** |
| rxc[0] | 125 MHz | 113.53 MHz | 132.33 MHz | pass |
| rxc[1] | 125 MHz | 107.96 MHz | 125.49 MHz | pass |
| rxc[2] | 125 MHz | 111.46 MHz | 124.60 MHz | **fail** |
| rxc[3] | 125 MHz | 120.28 MHz | 129.99 MHz | pass |
| host100 | 100 MHz | 100.38 MHz | 99.01 MHz | **fail** |
| capture_a, capture_b | 125 MHz | 275.18, 307.88 MHz | 303.77, 294.64 MHz | pass |
| clk25 | 25 MHz | 206.53 MHz | 183.05 MHz | pass |

Utilization is that of run 2 within 64 LUTs (56,295 TRELLIS_COMB). The pin
check of the routed configuration passed. `runs/full_device_run3.png` shows
the placement.

The core90 path is still the claim of lane 0 through the writer's slot
answer into the lane's stage C2 decision (14.7 ns, 11.3 ns routing). The
sys125 path now runs from the Gray pointer of the host target's return
crossing through its full flag and `invalidate_ready` into the payload
mover's invalidation queue (9.8 ns, 7.9 ns routing). A register on that
handshake would let an invalidation fall behind the read data of a record,
which the ordering rule of the read-ahead forbids, so it needs a registered
almost-full flag in the crossing instead. host100 misses by 1 % in the host
target's register write path (`register_lad_q` into a port table of LUT RAM),
and rxc[2] by 0.3 % in the parser, whose logic is spread from column 10 to
column 32.

## Run 2: every unit connected

The netlist is that of commit 4c91358, the first in which the top level
connects the arbiter, both lanes, the pool, the completion writer, the payload
mover, the host target and the ACK builder. Seeds 1, 2 and 3 were started
side by side from one synthesis, all with router1.

| Cell | Used | Of | |
|---|---|---|---|
| TRELLIS_COMB | 56,359 | 83,640 | 67 % |
| TRELLIS_FF | 43,613 | 83,640 | 52 % |
| TRELLIS_RAMW (LUT RAM) | 908 | 10,455 | 8 % |
| DP16KD | 164 | 208 | 78 % |
| EHXPLLL | 3 | 4 | |
| TRELLIS_IO | 324 | 365 | |

Synthesis gives 41,809 LUT4, 3,478 CCU2C, 908 TRELLIS_DPR16X4 and 44,053
flip-flops. Only seed 2 finished routing, after 480 s of placement and
3,809 s in router1. Seeds 1 and 3 still had about 75,000 and 108,000
overused wires after 75 minutes of routing and were stopped. A fourth run
with router2 on 4 threads (seed 1) reached 5,231 overused wires at iteration
22 and then climbed again to 11,444 at iteration 32, and was stopped too.
The design is therefore close to what the router can resolve at this
density. The heatmap of router2 was not recorded.

| Clock | Target | Seed 2 | Verdict |
|---|---|---|---|
| core90 | 90 MHz | 64.69 MHz | **fail** |
| sys125 | 125 MHz | 95.97 MHz | **fail** |
| rxc[0] | 125 MHz | 113.53 MHz | **fail** |
| rxc[1] | 125 MHz | 107.96 MHz | **fail** |
| rxc[2] | 125 MHz | 111.46 MHz | **fail** |
| rxc[3] | 125 MHz | 120.28 MHz | **fail** |
| host100 | 100 MHz | 100.38 MHz | pass |
| capture_a, capture_b | 125 MHz | 275.18, 307.88 MHz | pass |
| clk25 | 25 MHz | 206.53 MHz | pass |
| txc90 | 125 MHz | not timed | clocks only output registers |

The pin check of the routed configuration passed (324 port bits on 324 balls).
`runs/full_device_run2.png` shows the placement of seed 2: lane 0 red, lane 1
orange, completion writer pink, host target black, mover dark teal, SDRAM
controllers blue and light blue, receive ports green, ACK builder salmon,
arbiter yellow, pool brown, PLLs and supervisor purple, the rest grey.

### Causes

The core90 path runs from lane 0's registered claim, through the completion
writer's slot answer, back into the lane's stage C2 decision and on to the
reset of a context register in stage W, 15.5 ns with 12.2 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source placement[0].lane_unit.claim_queue_TRELLIS_FF_Q_2.Q
Info:    routing  1.24  1.64 Net claim_queue[2] (61,55) -> (82,55)
Info:      logic  0.18  1.82 Source writer.move0_valid_LUT4_D_Z_..._LUT4_Z_1.F
Info:    routing  1.51  3.33 Net writer.move0_valid_..._D[3] (82,55) -> (98,56)
...
Info:    routing  1.80 12.51 Net placement[0].lane_unit.c2_home_bad_LUT4_B_D[2] (69,54) -> (45,64)
Info:      setup  0.29 15.46 Source placement[0].lane_unit.w_context_next_TRELLIS_FF_Q_173.LSR
Info: 3.31 ns logic, 12.15 ns routing
```

The out-of-context runs of the lane, the pool and the writer do not time
`slots_available` and `pop_available`, because they are unit ports, so this
path was first seen here. The lane uses the answer deep in its stage C2
decision. The fix needs the claim one stage earlier and a registered answer,
which changes the claim protocol of the lane, the pool and the writer. It is
not made yet.

The sys125 path runs from the mover's pass queue through the SDRAM request
arbiter's grant into the host target's record FIFO enables (10.4 ns), because
a master's ready depended on the valids of the others. The arbiter now
registers its grant. The rxc paths run from the port reset through the OR of
the two reset synchronizers into the parser's counters, which are placed
near the host target (up to 9.3 ns). `store_reset` is now a register. Neither
change has been through a full run yet.

## Run 1: partial top level

Before the other units were connected, the top level held the receive ports,
both lanes and both SDRAM controllers with idle inputs. Synthesis removed the
receive ports and most host logic, and on seeds 1 to 3 the timed clocks met
their targets (core90 100.2 to 118.9 MHz, sys125 133.3 to 175.5 MHz) with
14,622 to 14,810 LUTs and 96 EBRs. Those figures describe a partial design
only.

## Not checked

No hold figure is reported by nextpnr. The crossing check of routed delays
is recorded in `runs/crossing_check.md`. The SDRAM capture transfer is
covered by the hand budget in `doc/pins.rst` and the two capture clocks above.

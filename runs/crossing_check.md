# Crossing check, first run on the full device

`scripts/check_crossings.py` was run on the flattened netlist of commit 4c91358, which the full-device run of `syn/pnr_full.sh` synthesized (yosys 0.69, `synth_ecp5 -nowidelut`). The seed 2 and seed 3 runs place a copy of the same file (identical MD5), so the structural result below holds for all three seeds. nextpnr-ecp5 is 0.11.1 and Python 3.11.7. doc/crossing_check.rst describes the check.

```
python3 scripts/check_crossings.py --netlist build/full1/alder_rnic_top.json --structure-only
```

The check took 6 s. It traced all eleven clocks of doc/clocking.rst to their PLL outputs and pins, and found no register whose clock it could not trace.

```
crossing check: 89315 register inputs, 45021 sources, clocks capture_a, capture_b, clk25, core90, host100, rxc[0], rxc[1], rxc[2], rxc[3], sys125, txc90
crossing check: 7172 paths start and end in different clocks
crossing check: FAIL (1649 findings)
```

The 7,172 register paths and the 32 dual-clock EBRs give 7,204 crossings. 5,563 belong to a row of the crossing table and 1,641 are unlisted. Eight rows have no crossing. Every finding is listed below, and no RTL was changed.

## Crossings per row

| Row | From, to | Synchronizer | Bound (ns) | Paths | Ends |
|---|---|---|---|---|---|
| 1 | rxc[n] to core90 | FIFO, Gray write pointer | 7.9 | 532 | 444 |
| 2 | core90 to rxc[n] | Gray | 7.9 | 20 | 20 |
| 3 | rxc[n] to core90 | Two-flop | 11.1 | 4 | 4 |
| 4 | rxc[n] to core90 | Held value | 11.1 | 0 | 0 |
| 5 | core90 to rxc[n] | Reset synchronizer | none | 12 | 12 |
| 6 | core90 to rxc[n] | Two-flop | 7.9 | 0 | 0 |
| 7 | core90 to the port's delay line | None | none | 0 | 0 |
| 8 | rxc[n] to sys125 | Dual-clock EBR | none | 32 | 32 |
| 9 | rxc[n] to sys125 | Held value | 8.0 | 52 | 52 |
| 10 | sys125 to rxc[n] | Held value | 7.9 | 52 | 52 |
| 11 | rxc[n] to host100 | Held value | 10.0 | 648 | 648 |
| 12 | host100 to rxc[n] | Held value | 7.9 | 392 | 392 |
| 13 | core90 to sys125 | FIFOs, Gray | 8.0 | 852 | 553 |
| 14 | sys125 to core90 | FIFOs, Gray | 8.0 | 192 | 137 |
| 15 | sys125 to core90 | Two-flop | 11.1 | 0 | 0 |
| 16 | host100 to sys125 | FIFO, Gray | 8.0 | 232 | 160 |
| 17 | host100 to sys125 | Held value | 8.0 | 0 | 0 |
| 18 | sys125 to host100 | FIFO, Gray | 8.0 | 284 | 220 |
| 19 | sys125 to host100 | Held value | 10.0 | 258 | 258 |
| 20 | sys125 to host100 | Two-flop | 10.0 | 0 | 0 |
| 21 | host100 to core90 | FIFO, Gray | 10.0 | 81 | 81 |
| 22 | host100 to core90 | Held value | 11.1 | 1,681 | 1,681 |
| 23 | core90 to host100 | FIFOs, Gray | 10.0 | 75 | 72 |
| 24 | core90 to host100 | Two-flop | 10.0 | 22 | 22 |
| 25 | capture_a, capture_b to sys125 | Fixed phase | 4.5 | 128 | 128 |
| 26 | clk25 to every domain | Reset synchronizer | none | 8 | 8 |
| 27 | host100 to core90, sys125 | Reset synchronizer | none | 0 | 0 |
| 28 | clk25 to host100 | Two-flop | 10.0 | 0 | 0 |
| 29 | host_reset_n to host100 | Reset synchronizer | none | 2 | 2 |
| 30 | Pins to clk25, core90 | Two-flop | none | 4 | 4 |

"Ends" counts destination register inputs. A FIFO read that feeds logic reaches several registers from one LUT RAM, so its paths outnumber its ends.

## Unlisted crossings

Each of these is a synchronizer that works, placed where the table has no row, except findings 7 and 8, where logic of several registers feeds a synchronizer and can glitch while it samples. Cell names are those of the netlist.

| # | Clocks | Paths | Cells | What the table or the RTL lacks |
|---|---|---|---|---|
| 1 | core90 to host100 | 822 | `host.status_crossing` (`toggle_handshake`, 820 bits, its request and acknowledge) | no Held value row from core90 to host100 |
| 2 | core90 to sys125 | 142 | `acknowledge.frame_crossing` (`ack_frame_crossing`): `held` into the transmitter, `request_sync`, `acknowledge_sync` | row 13 gives FIFOs for the ACK and NAK frames, the RTL uses a held value |
| 3 | core90 to sys125 | 4 | `acknowledge.up_sync[0..3].port_up_sync` (`sync_bit`) from `port_up` | no Two-flop row from core90 to sys125 |
| 4 | sys125 to capture_a, capture_b | 320 each | `sdram_a.phy.data_pin[i].data_register` D from `sdram_a.launch_data[i]`, `enable_register` D from `sdram_a.scheduler.pin_write_beat`, and CD or PD of the data, enable and capture registers from `clocks.sys_reset_sync.chain[1]` | the write transfer with its 7.1 ns budget is described in doc/clocking.rst but has no row. The release of `sys_reset` into capture-clock I/O registers is described nowhere |
| 5 | sys125 to rxc[n] | 3 per port | `receive[n].receive_port.datapath_reset_sync` (`sync_reset`) set by `clocks.sys_reset_sync.chain[1]` | the table resets the ports from clk25 only |
| 6 | clk25 to core90 and sys125, and back | 4 | `clocks.host_hold` into `clocks.host_hold_core_meta` and `host_hold_sys_meta`, and `clocks.host_idle_core` and `host_idle_sys` into `core_acknowledge_meta` and `sys_acknowledge_meta` (inline two-flop) | no Two-flop rows between clk25 and core90 or sys125 |
| 7 | host100 to clk25 | 6 | `clocks.datapath_request_meta` from `host.registers.control_word[0]`, and `clocks.host_request_meta` from logic of `host.registers.host_reset_count[0..4]` | row 27 takes CONTROL.DATAPATH_RESET straight to core90 and sys125, the RTL passes it through clk25. `register_host_reset` is `host_reset_count != 0`, so a glitch can start a host interface reset |
| 8 | sys125 to host100 | 4 | `host.sdram_a_sync` and `host.sdram_b_sync` from logic of `sdram_a.scheduler.init_done` (and B) and `clocks.sys_reset_sync.chain[1]` | `init_done` of `sdram_controller` is `initialised && !sys_reset`, not a register, so row 20 has no path |
| 9 | pins to host100 | 7 | PLL LOCK of `clocks.sys_pll`, `core_pll` and `host_pll` into `host.lock_sync[0..2].lock`, and `phy_int_n` into `host.port_sync[0..3].phy` | row 28 takes PLL lock from clk25 and row 30 takes `phy_int_n` to core90 |

Note that the working tree has since changed `rtl/host/host_registers.v`, which removes `host_reset_count`. Finding 7 must be checked again on the next netlist.

These rows have no crossing in this netlist:

| Row | Signals | Reason found |
|---|---|---|
| 4, 6, 7 | training results, calibration mode, delay taps | the calibration engine is not built, and `delay_tap` is tied to 0 |
| 15 | port drained | no such signal in the RTL |
| 17 | controller and port transmit settings | the port settings reach the ACK builder through the FIFO `acknowledge.setting_crossing` (row 16) |
| 20 | SDRAM ready | fed by logic, finding 8 |
| 27 | CONTROL.DATAPATH_RESET | passes through clk25, finding 7 |
| 28 | PLL lock to host100 | LOCK goes straight to host100, finding 9 |

## Routed delays, seed 2

Of the three full-device runs only seed 2 finished. The nextpnr processes of seeds 1 and 3 ended during routing without writing a routed design, so their routed delays are not checked. The seed 2 routing misses its clock targets (`build/full2/summary.txt`: core90 64.69 MHz, sys125 95.97 MHz, rxc[n] 107.96 to 120.28 MHz), so these figures are of a routing that is not final. The SDF was written from the routed design, and the check took 32 s:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/alder_rnic.lpf \
    --json build/full2/placed.json --no-pack --no-place --no-route --sdf build/crossing-check/full2.sdf
python3 scripts/check_crossings.py --netlist build/full2/alder_rnic_top.json \
    --report build/full2/report.json --sdf build/crossing-check/full2.sdf
```

Without `--no-pack`, nextpnr packs the routed design again and fails with `ERROR: failed to place PLL 'clocks.host_pll'`.

No listed crossing exceeds its bound. Of the 44 clock pairs in the report, 33 pass, 2 have only reset synchronizer rows and so no bound, and 5 fail because their pair has no row (core90, host100 and sys125 to clk25, sys125 to capture_a and capture_b), which repeats findings 4, 6 and 7. The other 4 are paths to or from pins without a clock. The SDF part timed 5,505 listed crossings. For each of the 40 clocked pairs except the two into the capture clocks, whose I/O registers the SDF names differently, the worst path of the report equals the worst register-launched path of that pair timed from the SDF within 0.01 ns (sys125 to host100 5.45 ns in both), which shows that the reloaded design kept its routing. The SDF is longer only where an `async_fifo` storage read is the worst path, which nextpnr does not see (rxc[3] to core90: 0.98 ns in the report, 6.72 ns from the SDF). This comparison was made once with the functions of the script and is not part of the check.

| Row | From, to | Worst crossing (ns) | Structure | Bound (ns) |
|---|---|---|---|---|
| 1 | rxc[n] to core90 | 0.97 | Gray pointer | 7.9 |
| 2 | core90 to rxc[n] | 1.14 | Gray pointer | 7.9 |
| 3 | rxc[n] to core90 | 1.13 | inline two-flop | 11.1 |
| 9 | rxc[n] to sys125 | 1.13 | held value | 8.0 |
| 10 | sys125 to rxc[n] | 1.32 | held value | 7.9 |
| 11 | rxc[n] to host100 | 1.76 | held value | 10.0 |
| 12 | host100 to rxc[n] | 1.35 | held value | 7.9 |
| 13 | core90 to sys125 | 1.34 | Gray pointer | 8.0 |
| 14 | sys125 to core90 | 1.06 | Gray pointer | 8.0 |
| 16 | host100 to sys125 | 1.36 | Gray pointer | 8.0 |
| 18 | sys125 to host100 | 1.33 | Gray pointer | 8.0 |
| 19 | sys125 to host100 | 1.70 | held value | 10.0 |
| 21 | host100 to core90 | 1.18 | Gray pointer | 10.0 |
| 22 | host100 to core90 | 1.96 | held value | 11.1 |
| 23 | core90 to host100 | 2.31 | Gray pointer | 10.0 |
| 24 | core90 to host100 | 2.37 | `sync_bit` | 10.0 |
| 25 | capture_a, capture_b to sys125 | 1.44 | fixed phase | 4.5 |

Handshake requests and acknowledges take at most 1.20 ns. The FIFO storage reads reach 6.72 ns against two destination periods (row 1, `receive[3].receive_port.frame_buffer.descriptor_fifo` into `arbiter.ready_lane1[3]`), but that figure covers the read side only.

The unlisted crossings were timed for information. The largest are 5.45 ns into `host.sdram_a_sync` (finding 8), 4.17 ns into `receive[2].receive_port.datapath_reset_sync` (finding 5) and 3.81 ns for the held ACK frame (finding 2). The 640 paths into the SDRAM I/O registers (finding 4) have other cell names in the SDF and were not timed per crossing. The report gives their worst at 6.20 ns to capture_a and 4.56 ns to capture_b, below the 7.1 ns write budget of doc/clocking.rst.

The routed part was first tried on two units placed and routed out of context at seed 1 (ack_builder and host_target, clocks at 90, 100 and 125 MHz), where the report and the SDF also agree within 0.01 ns for every pair. Reloading the routed ack_builder gave the same interconnect delays as the SDF of the routing run, and carry arcs up to 0.035 ns apart.

## Check cases

`bash tests/cases/crossings/run.sh` passed: the good case passes with its own table, and each of the 13 bad inputs fails with its expected message. One of them is a netlist with a bare path from a core90 register through an XOR into a sys125 register, which fails with `UNLISTED core90 -> sys125: value_core[1] ... -> result[0] ...: no synchronizer` and exit status 1.

## Not checked

- The routed delays of seeds 1 and 3, whose runs did not finish, and a routing that meets its clock targets.
- The LUT RAM write time of `async_fifo` storage reads, which neither the report nor the SDF contains. Their SDF figure covers the read side only.
- Glitches of logic in front of a `sync_reset`, independence of the bits of a bus through separate `sync_bit` instances, hold times, and the board interfaces.
- doc/clocking.rst ("How the bounds are checked") describes the capture register by a name ending in `_phase` and an SDF-only check. The check instead recognizes the fixed-phase transfer as any path between two outputs of one PLL, and reads the report with the SDF as an option.

## Second run, after the table was corrected

The crossing table of doc/clocking.rst now lists the crossings of findings 1
to 6 and 9, gives CONTROL.DATAPATH_RESET its path through clk25, and keeps
the calibration crossings in a paragraph after the table until the engine
exists. The port drained and transmit settings rows are gone, since no such
crossings exist. The top level registers SDRAM ready before its synchronizer
(finding 8), and the register host reset no longer reaches the supervisor
(finding 7). The structural check of a netlist synthesized from the working
tree of commit 0ec6e24 with the lane changes of commit e6f78a3 passes with no
unlisted crossing and no empty row. `make pack` now runs the structural check
on the netlist it synthesizes, and the check cases, so CI runs both. Routed
delays were not checked again.

## Third run, full-device run 4 (seed 1)

The netlist and routed design of commit 00a4e3a (full-device run 4, seed 1)
were checked with the report and the SDF:

```
python3 scripts/check_crossings.py --netlist build/s1/alder_rnic_top.json \
    --report build/s1/report.json --sdf s1.sdf
```

The structure has no unlisted crossing and no empty row. Every pair of
clocks in nextpnr's report is within its bound: core90 to sys125 3.58 ns
(8.0), sys125 to the receive clocks at most 3.39 ns (7.9), clk25 to sys125
3.45 ns (8.0), and sys125 to capture_a and capture_b 5.83 and 4.32 ns
(7.1). The SDF part timed 6,478 crossing paths and then failed with 640
findings, because the DQ I/O registers (`data_register`, `enable_register`,
`capture_register` of every DQ bit) are merged into the I/O cells and are
not in the SDF under their names. Those 640 paths are covered by the
report's worst sys125 to capture figures only, so the check as run fails,
and that failure is listed in the README.

## Fourth run, capture transfer routed alone

The full device does not finish routing, so the capture row of the crossing
table (capture_a and capture_b to sys125, bound 4.3 ns) was routed on a
design that holds one SDRAM channel. For each channel, `syn/capture_route.sh`
of commit 3debac1 builds `clock_reset` of the top level (PLL sys with the
committed capture phase of 333°, PLL core and the reset supervisor) and one
`sdram_controller` under its instance name of the top level. A 128-bit
register in sys125 takes every output of the controller and drives every
input. The design is placed on the channel's 94 balls, `clk25` and
`host_reset_n` with their lines of `constraints/alder_rnic.lpf`, with
nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8`, static placer,
one thread) after yosys 0.69 (`synth_ecp5 -nowidelut`). nextpnr then writes
the SDF of the routed design, and the crossing check runs on it with `--row`
of the capture row. Both channels took 2 min 40 s on one core.

```
make capture-route
```

Each channel takes 1,619 comb cells, 1,321 flip-flops, 2 DP16KD and
96 I/O. sys_pll is placed at EHXPLL_UL and the sys125 and capture clocks run
on the global network. The check derived the bound from the PLL parameters of
each netlist and found the table's figure:

```
  pass row 26: capture_a to sys125 at 333.0 deg, falling edge at 153.0 deg, 4.60 ns to the next sys125 edge, bound 4.3 ns, as the table gives
 row  structure                          worst ns  clk-q  route  setup  bound  worst path
  26  fixed-phase transfer                   0.97   0.40   0.57   0.00    4.3  sdram_a.phy.capture_fall[60] (sdram_a.phy.capture_fall_TRELLIS_FF_Q_59) -> sdram_a.phy.read_data[60]
crossing check: PASS of row 26 only
  26  fixed-phase transfer                   1.02   0.40   0.62   0.00    4.3  sdram_b.phy.capture_fall[18] (sdram_b.phy.capture_fall_TRELLIS_FF_Q_17) -> sdram_b.phy.read_data[18]
crossing check: PASS of row 26 only
```

The SDF part timed the 64 capture paths of each channel. nextpnr's own report
gives the same worst path (`negedge capture_a -> posedge sys125: 0.97 ns`,
and 1.02 ns for channel B). Seeds 1 and 3 were run as well, with
`SEED=1` and `SEED=3` on the same commit.

| Channel | Seed | Clock to output (ns) | Route (ns) | Setup (ns) | Total (ns) | Bound (ns) |
|---|---|---|---|---|---|---|
| A | 2 (committed) | 0.40 | 0.57 | 0.00 | 0.97 | 4.3 |
| B | 2 (committed) | 0.40 | 0.62 | 0.00 | 1.02 | 4.3 |
| A | 1 | 0.40 | 0.55 | 0.00 | 0.94 | 4.3 |
| B | 1 | 0.40 | 0.62 | 0.00 | 1.02 | 4.3 |
| A | 3 | 0.40 | 0.73 | 0.00 | 1.12 | 4.3 |
| B | 3 | 0.40 | 0.77 | 0.00 | 1.16 | 4.3 |

The 0.00 ns of setup is what the Trellis timing data give for the M input of
a slice flip-flop (doc/crossing_check.rst, "Routed delays").

Without `--row`, the check of the same files fails with 352 findings on each
channel. 32 rows of the table have no crossing in a design of one channel,
and the 320 paths of the write row (sys125 to the capture clock) end in DQ
I/O registers that the SDF names after their pads, which is the failure of
the third run. That is why the check gained `--row`. The report gives the
worst write-row path at 5.71 ns (channel A) and 5.25 ns (channel B) against
its 7.1 ns budget, for information only.

These were not checked:

- The full device, whose placement will differ. Here the `read_data`
  registers feed only the feedback register, and no other logic competes for
  the slices and routing next to the pins, so the route of the full device
  can be longer.
- The skew between sys125 and the capture clocks, which the 0.3 ns margin of
  the bound assumes (doc/clocking.rst, "Fixed-phase capture"), and hold.
- The write row, whose SDF figure is missing as described above.

## Fifth run, DQ I/O registers timed at their IOLOGIC

The SDF part of the check failed on every crossing into a DQ I/O register.
Yosys keeps `data_register`, `enable_register` and `capture_register` of each
DQ bit as flip-flops with `syn_useioff`, and nextpnr merges the three into one
IOLOGIC per pad. The SDF names only that cell (`sdram_a.phy.data_pin[5].pad$IOL`),
with the routed arcs into its TXDATA0, TSDATA0 and LSR pins and a setup check
of 0.1 ns on each. On the channel A files of the fourth run's commit, with the
read and write rows named, the check gave:

```
  FAIL sdram_a.phy.data_pin[5].drive[0]: cell sdram_a.phy.data_pin[5].data_register is not in the SDF
  FAIL sdram_a.phy.data_pin[5].release_n[0]: cell sdram_a.phy.data_pin[5].enable_register is not in the SDF
  FAIL sdram_a.phy.capture_rise[5]: cell sdram_a.phy.data_pin[5].capture_register is not in the SDF
crossing check: FAIL (320 findings)
```

The check now times an I/O register that the SDF does not name at its pin of
the IOLOGIC (doc/crossing_check.rst, "I/O registers"). A crossing whose
IOLOGIC or pin is missing is printed as NOT TIMED and is a finding, and a
missing fabric register fails as before. `syn/capture_route.sh` now names the
write row as well. `make capture-route` on commit 54af855 (seed 2, 2 min 49 s
for both channels) passed:

```
  26  fixed-phase transfer                   0.97   0.40   0.57   0.00    4.3  sdram_a.phy.capture_fall[60] (sdram_a.phy.capture_fall_TRELLIS_FF_Q_59) -> sdram_a.phy.read_data[60]
  27  fixed-phase transfer                   5.71   0.40   5.21   0.10    7.1  sdram_a.scheduler.pin_write_beat[0] (sdram_a.scheduler.pin_write_beat_TRELLIS_FF_Q) -> sdram_a.phy.data_pin[27].release_n[0] at sdram_a.phy.data_pin[27].pad$IOL/TSDATA0
crossing check: PASS of rows 26, 27 only
```

Each channel has 384 crossing paths timed from the SDF, 320 of them at the
pins of an IOLOGIC (64 data, 64 enable and 192 reset paths) and none NOT
TIMED. The worst write path of each channel equals the worst sys125 to capture
path in nextpnr's report (5.71 ns and 5.25 ns), so the IOLOGIC arcs carry the
routed delay and not zero.

| Channel | Seed | Row | Before (findings) | Worst path (ns) | Bound (ns) |
|---|---|---|---|---|---|
| A | 2 | read, 26 | 0 | 0.97 | 4.3 |
| A | 2 | write, 27 | 320 | 5.71 | 7.1 |
| B | 2 | read, 26 | 0 | 1.02 | 4.3 |
| B | 2 | write, 27 | 320 | 5.25 | 7.1 |
| A | 1 | read, 26 | not run | 0.94 | 4.3 |
| A | 1 | write, 27 | not run | 5.50 | 7.1 |
| B | 1 | read, 26 | not run | 1.02 | 4.3 |
| B | 1 | write, 27 | not run | 5.29 | 7.1 |
| A | 3 | read, 26 | not run | 1.12 | 4.3 |
| A | 3 | write, 27 | not run | 5.78 | 7.1 |
| B | 3 | read, 26 | not run | 1.16 | 4.3 |
| B | 3 | write, 27 | not run | 6.07 | 7.1 |

Seeds 1 and 3 were run with `SEED=1` and `SEED=3` on the same commit, and
passed with no path NOT TIMED. The worst write path of every seed and channel
ends at the TSDATA0 pin of a DQ IOLOGIC and starts at
`scheduler.pin_write_beat`. In the SDF of channel A, seed 2, one LUT after
that register drives the TSDATA0 pins of all 64 DQ bits.

`make test-checks` passed on the same commit, with the five new capture cases
(doc/crossing_check.rst, "Check cases"): the DQ registers of one bit are timed
at their IOLOGIC and pass, and 7.20 ns to TXDATA0 against 7.1 ns, an SDF file
without the IOLOGIC, one without the setup check on TXDATA0 and one without a
fabric register each fail. The script of commit 1377f2a fails on the passing
case with `cell phy.data_pin[0].data_register is not in the SDF`.
`bash tests/cases/crossings/run.sh` passed as well.

These were not checked:

- The full device, which has not routed on the present RTL, so its 640 DQ
  paths have not been timed this way.
- A crossing launched by an input I/O register (INFF of the IOLOGIC) and an
  I/O register driving a port with no pad cell (`$tr_io$IOL`). The check
  handles both, but no case and no design here has such a crossing.
- The pad and input buffer, to which the SDF gives no delay, and hold.

## Sixth run, full-device run 10 (seed 2)

`syn/pnr_full.sh --report-only` ran the check on the routed design of run 10,
seed 2 (commit 99867b1), the first whole-device route since run 4, with the
capture bound of 4.3 ns and the DQ I/O registers timed at their IOLOGIC
pins. Every netlist crossing belongs to a row, and every routed delay is
within its bound:

    crossing check: 7673 crossing paths timed from the SDF, 640 of them at the pins of an IOLOGIC
     26  fixed-phase transfer    1.51   0.40   1.11   0.00    4.3  sdram_b.phy.capture_fall[27] ...
     27  fixed-phase transfer    5.85   0.40   5.36   0.10    7.1  clocks.sys_reset_sync.chain[1] ...
    crossing check: PASS

The worst write-row path starts at the sys125 reset synchronizer, not at a
DQ register. Seed 2 misses four of its clocks (`runs/full_device.md`), so
these delays belong to a routing that is not signed off, and the other three
seeds have no routed figure. The LUT RAM write side of the FIFO storage
reads is still not timed.

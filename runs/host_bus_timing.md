# Host bus timing, I/O registers and the input budget

The clock and reset plan handed the board team input and output slacks of 3.1 ns and hold slacks of 0.6 and 0.4 ns on the claim that every host bus input and output, the enables of LAD and READY_N included, uses a register of its I/O cell. No bus pin did. The inputs went to fabric registers, BLAST_N, ADS_N, CS_N, LAD[1] and LBE_N[3:0] through LUTs, and LAD and READY_N left fabric registers with the host interface reset ORed into both enables in front of the pads.

Commit e65c001 moves the LAD and READY_N data and enables into OFS1P3DX and OFS1P3BX registers of their I/O cells, with the host interface reset as the asynchronous preset of the enables. Commit 2075c50 adds `scripts/check_host_bus.py` (doc/host_bus_check.rst) and its cases. The inputs cannot use the input registers of their I/O cells without changing the bus protocol, so they have a budget of their own in doc/clocking.rst: 2.7 ns from the input buffer to the setup of the register.

## Runs

The tools are yosys 0.69, nextpnr-ecp5 0.11.1 and Python 3.11.7. Each design is the `target` case of `tests/cases/host_bus/run.sh`: `host_bus` and `host_bus_io` with the logic behind the bus tied off, placed and routed alone on the host bus balls of the pin plan with seed 1. The "before" design is the same case with the RTL of commit 07bf14c, the "after" design the RTL of commit 2075c50.

```
python3 scripts/check_host_bus.py --placed build/host-bus-check/cases/target.placed.json \
    --sdf build/host-bus-check/cases/target.sdf --clock-net host_clk
host bus check: 65 output pins, enables preset by reset
host bus check: 165 input paths timed, setup budget 2.70 ns, 0 pins taken by their I/O registers
host_blast_n          7.25       -4.55       3.92  io.ready_cell$IOL.TXDATA0
host_lbe_n[0]         6.73       -4.03       3.65  io.ready_cell$IOL.TXDATA0
host_ads_n            6.59       -3.89       3.70  io.ready_cell$IOL.TSDATA0
host bus check: FAIL (95 findings)
```

| Figure | Before (07bf14c) | After (2075c50) |
|---|---|---|
| LAD and READY_N outputs from an I/O register | 0 of 65 | 65 of 65 |
| LAD and READY_N enables from an I/O register, preset by the reset | 0 of 65 | 65 of 65 |
| Routed delay from the enable registers to the LAD pads (clock-to-output and output buffer not included) | 2.75 to 3.96 ns | none (I/O register) |
| Worst routed input path, BLAST_N | 4.96 ns (to `lad_drive`) | 7.25 ns (to the READY_N I/O register) |
| Worst routed input path, ADS_N and CS_N | 3.93 ns | 6.59 ns |
| Worst routed input path, LAD[1] and LBE_N[3:0] | 3.93 ns | 6.73 ns |
| Worst routed input path, other pins (to single registers) | 2.80 ns | 3.00 ns |
| Input paths over the 2.7 ns budget | 24 paths of 9 pins | 95 paths of 10 pins |
| Worst input hold slack | 1.52 ns | 1.52 ns |

The routed figures do not include the input buffer, which the budget takes as 1.0 ns (assumed).

## Cause

nextpnr times no path from an input pad, because the LPF gives it no input delay, so the placer puts the LUTs that the pins pass wherever the rest of their logic pulls them. In the after design the pin LUTs sit near X88/Y67 and the pins at X126/Y89 to Y92, and the LUTs then also drive the I/O registers back at the pins. The long route moved from the output side, where the old enables reached 64 pads 2.75 to 3.96 ns after the register, to the input side. BLAST_N must also reach the enable registers of all 64 LAD pads, which span Y47 to Y95 of the right edge and the corner, in the cycle in which it is sampled.

A second attempt placed the same netlist with the `host_bus_pins` LUTs held in a region next to the pins (X112 to X125, Y80 to Y95, by a `--pre-place` script). It brought ADS_N and CS_N to 3.65 and 3.82 ns and LAD[1] to 3.77 ns, but LBE_N[3] stayed at 5.57 ns and BLAST_N at 5.54 ns, and host100 fell to 81.6 MHz. That script is not committed.

A third attempt gave the I/O registers their own instance of `host_bus_pins` at pad polarity, so that no inverter LUT followed `ready_next` and the LUTs of the pads had no load in the core. It brought ADS_N and CS_N to 5.99 and 5.93 ns and BLAST_N to 6.91 ns, and host100 fell to 92.4 MHz in the case, so it was not kept.

## Not run

No routed full-device design of commit 2075c50 exists, and the check has not been run on one. The input buffer delay and the skew of the primary clock network are assumed, as doc/clocking.rst says. The output delays rest on the assumed clock-to-pad figures of the I/O registers.

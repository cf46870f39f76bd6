# Receive port out of context

`syn/ooc_mac.sh` (or `make ooc-mac`) times one `rx_port` on its own. It synthesizes the port with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` on seeds 1 to 4. No allow-fail or allow-unconstrained option is used. The script fails when nextpnr fails, when a report is missing, or when any of the four clocks is absent from a report or below its target.

Every clock is constrained a third above its operating frequency.

| Clock | Port | Operating | Target |
|---|---|---|---|
| rxc | `rgmii_rxc` | 125 MHz | 167 MHz |
| sys125 | `sys_clock` | 125 MHz | 167 MHz |
| core90 | `core_clock` | 90 MHz | 120 MHz |
| host100 | `host_clock` | 100 MHz | 133 MHz |

IDDRX1F and DELAYF can only be placed next to a pin-constrained pad, so the script replaces `rgmii_rx_phy` with rising-edge fabric registers of the same ports. The pad-to-fabric paths of the input stage are therefore not timed by this run. The replacement also ignores the delay tap, so the tap stepper and the tap bits of the port-register crossing (about 30 flip-flops) are missing from the counts below.

## Results

Figures are from the final run of `syn/ooc_mac.sh` on seeds 1 to 4. Synthesis gives 491 LUT4, 248 CCU2C, 26 TRELLIS_DPR16X4, 1,193 TRELLIS_FF and 8 DP16KD for one port.

| Seed | LUT (TRELLIS_COMB) | FF | EBR | LUT RAM | rxc | sys125 | core90 | host100 |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,265 | 1,193 | 8 | 26 | 193.1 MHz | 195.1 MHz | 271.4 MHz | 448.2 MHz |
| 2 | 1,265 | 1,193 | 8 | 26 | 193.3 MHz | 194.9 MHz | 252.2 MHz | 407.0 MHz |
| 3 | 1,265 | 1,193 | 8 | 26 | 197.9 MHz | 193.8 MHz | 257.2 MHz | 413.7 MHz |
| 4 | 1,265 | 1,193 | 8 | 26 | 192.4 MHz | 191.4 MHz | 242.7 MHz | 484.0 MHz |

Every clock meets its target on every seed. Four ports take 32 EBRs of the 36 planned for the receive units and about 5,100 LUTs of the 16,800 estimated. The five 32-bit frame counters and their crossing to host100 (counter, held copy and destination copy) account for 480 of the 1,193 flip-flops.

The rxc critical path on seed 1 runs from the byte position counter to the clear of the per-frame flags:

```
Info:   clk-to-q  0.40  0.40 Source parser.index_TRELLIS_FF_Q_7.Q
Info:      setup  0.29  5.18 Source parser.not_protocol_TRELLIS_FF_Q.LSR
Info: 1.58 ns logic, 3.60 ns routing
```

The sys125 critical path is the EBR clock-to-output time into the read data register. You should keep that register, because the block RAM output alone takes 4.26 ns of the 6 ns period:

```
Info:   clk-to-q  4.26  4.26 Source frame_buffer.buffer.0.3.DOB0
Info:      setup  0.00  5.12 Source frame_buffer.read_data_TRELLIS_FF_Q_27.M
```

## Space check moved a cycle early

The first run, made by hand with the same commands before the script was written (seed 1), closed rxc at only 168.80 MHz, 1 % above target. Before routing, the placer estimate had failed at 160.15 MHz. The path ran from the write pointer through an 11-bit adder and the compare with the freed pointer into the block RAM write enable and the overflow flag:

```
Info:   clk-to-q  0.40  0.40 Source frame_buffer.write_pointer_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  5.92 Source frame_buffer.store_overflow_TRELLIS_FF_Q.CE
Info: 2.00 ns logic, 3.92 ns routing
```

The space flag is now registered a cycle ahead. Because it can be one write late (a full word followed at once by a one-byte tail), it asks for two free words, so the buffer holds at most 2,047 words and equal pointers still mean empty. The overflow test of `tests/mac/test_rx_port.py` fills the buffer from an even and from an odd fill and checks the 2,046 and 2,047 word limits with every stored frame intact. A copy with the limit raised to 2,047 fails that test.

| Seed 1 | rxc | sys125 | core90 | host100 |
|---|---|---|---|---|
| Before, space compared in the write cycle | 168.8 MHz | 196.7 MHz | 380.1 MHz | 415.3 MHz |
| After, space flag registered | 193.1 MHz | 195.1 MHz | 271.4 MHz | 448.2 MHz |

## Clock crossings

The port has seven crossings, listed below. nextpnr does not constrain paths between clocks, but it reports the worst routed path for each ordered pair of clocks. Over the four seeds that path is at most 1.38 ns, well below the two destination cycles that each synchronizer takes.

| Crossing | From | To | Method |
|---|---|---|---|
| Port registers (address, UDP port, delay tap) | host100 | rxc | held value, toggle handshake |
| Frame counters | rxc | host100 | held value, toggle handshake |
| Committed frame pointer | rxc | sys125 | held value, toggle handshake |
| Freed frame pointer | sys125 | rxc | held value, toggle handshake |
| Header descriptors | rxc | core90 | 16-entry LUT RAM FIFO, Gray pointers |
| Frame data | rxc | sys125 | dual-clock EBR, read only by the pointer of a committed frame |
| Port reset and data-path reset | any, sys125 | rxc | reset synchronizer, asserted at once, released after three edges |

| Clock pair | Worst routed path over seeds 1 to 4 |
|---|---|
| host100 to rxc | 1.34 ns |
| rxc to host100 | 1.38 ns |
| rxc to sys125 | 1.14 ns |
| sys125 to rxc | 1.14 ns |
| rxc to core90 | 1.13 ns |
| core90 to rxc | 1.11 ns |

## Not checked

- The input stage (pads, DELAYF, IDDRX1F) and the RGMII receive budget. These need the full-device run with the pin constraints.
- Hold time. This flow reports setup only.
- The LUT RAM read path of the header FIFO into core90 logic, because its consumer lies outside the port.
- A skew bound between each held value and its toggle, and between the FIFO entries and the Gray pointer. Only the small worst-case delays above cover them, not a constraint.
- The EBR path from the rxc write port to the sys125 read port, which nextpnr does not report.

## Receive checks brought in line with the transport definition

The independent unit testbench (`make -C tests/mac_unit`) failed 5 of its 18 tests on the port. Each failure had its own cause in the RTL, and each was fixed there.

- The parser kept the opcode among the filter fields, so an ACK, NAK or opcode 15 header was counted not for us with drop reason 5. The opcode is now a transport header rule, and such a frame counts as malformed.
- The verdict tested the filter before the frame size, so a runt or oversize frame sent to another address counted as not for us. The size (64 to 1,518 bytes) is now checked right after the FCS.
- The parser required the frame length to equal the IPv4 total length plus 18 (or 64 for short packets), so padding after the IPv4 packet made a frame malformed. The rule is now that the total length is at most the frame length minus 18.
- The port had no MAC address, so frames to another unicast MAC, to broadcast or to multicast were taken as good. `rx_port` has a new input `local_mac[47:0]` in host100 (octet 1 in [47:40]), carried to rxc in the port-register crossing, which grows from 55 to 103 bits. A frame to another MAC gets drop reason 5, and the destination MAC is the first filter field checked.
- The data-path reset was merged with the port reset into one rxc reset that also held the MAC framing, so a frame received during a data-path reset was dropped and not counted. The data-path reset now has its own synchronizer and resets only the store side. The parser keeps counting and marks every frame that meets the reset, from its first byte to the cycle in which the store side takes the verdict. Such a frame counts as overflow and is never committed.

Overflow is now the last check, so a malformed frame that meets a full buffer counts as malformed.

## Run after the receive-check fixes

The same script on seeds 1 to 4 meets every target. Synthesis gives 534 LUT4, 256 CCU2C, 26 TRELLIS_DPR16X4, 1,293 TRELLIS_FF and 8 DP16KD. The 100 added flip-flops are mostly the MAC address bits of the crossing (held and destination copies).

| Seed | LUT before | LUT after | rxc before | rxc after | sys125 before | sys125 after | core90 before | core90 after | host100 before | host100 after |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 1,265 | 1,332 | 193.1 MHz | 180.9 MHz | 195.1 MHz | 194.0 MHz | 271.4 MHz | 302.4 MHz | 448.2 MHz | 380.1 MHz |
| 2 | 1,265 | 1,332 | 193.3 MHz | 180.0 MHz | 194.9 MHz | 197.0 MHz | 252.2 MHz | 327.0 MHz | 407.0 MHz | 409.3 MHz |
| 3 | 1,265 | 1,332 | 197.9 MHz | 186.0 MHz | 193.8 MHz | 193.8 MHz | 257.2 MHz | 294.3 MHz | 413.7 MHz | 389.0 MHz |
| 4 | 1,265 | 1,332 | 192.4 MHz | 174.2 MHz | 191.4 MHz | 194.1 MHz | 242.7 MHz | 305.9 MHz | 484.0 MHz | 396.2 MHz |

The "before" figures come from running the script again on an unchanged copy of the RTL, and they match the results above exactly. The rxc margin shrinks from about 15 % to 4 % on the worst seed. The critical path now runs from the byte position counter through the frame size compare into the clear of the verdict registers:

```
Info:   clk-to-q  0.40  0.40 Source parser.index_TRELLIS_FF_Q_10.Q
Info:      setup  0.29  5.74 Source parser.frame_report_TRELLIS_FF_Q.LSR
Info: 1.58 ns logic, 4.16 ns routing
```

If a later change needs rxc margin, this compare is the first candidate for a pipeline stage.

The crossings are those listed above, with two changes. The port-register crossing also carries the MAC address, and the data-path reset reaches rxc through a reset synchronizer of its own, separate from the port reset. The worst routed cross-domain path over the four seeds is 1.40 ns (rxc to host100).

## Not checked in this run

- The unit testbench's harness and the top level were then given the new `local_mac` input. With them, `make -C tests/mac_unit` passes its result-check self-test, 18 of 18 tests and four planted faults at `MAC_SEED=1`, the 18 tests also pass at seeds 2 and 3, and `FULL=1` passes every payload size.
- The full-device run was not repeated after this change.
- The items listed under the first run still apply.

## Registered port boundary and calibration mode

Full-device run 4 missed rxc on two or three ports, and every failing path left the port's own logic: the block RAM write enable and write data from the payload stream (7.1 to 7.3 ns of routing to an EBR row), the count enable from the verdict into counters placed up to 4.0 ns away, and the parser's header fields pulled toward the header FIFO's LUT RAM. The port now registers everything that leaves its rxc logic:

- the write address, data and enable of the frame buffer,
- the header descriptor and its write enable, with the FIFO's reset gate moved a cycle later too, so a frame counted as good is always queued,
- the five count enables, two register stages after the verdict.

The same change adds calibration mode, the training frame check (`training_check`) and the rxc to core90 handshake of its counts, and removes the tap stepper and the tap bits of the host100 port-register crossing (96 bits instead of 103). The script's fabric stand-in for the input stage takes the three tap control inputs and leaves them unread.

Run 1 checked the training frame against a byte selected by its position. Its rxc critical path ran through that selection (5.69 ns on seed 1, 3.92 ns of it routing), so the check now shifts the expected bytes through a 14-byte register and compares only its head. Run 2 then had its worst seed at 168.2 MHz, 0.7 % above target, on the parser's own byte position into the UDP checksum window compare:

```
Info:   clk-to-q  0.40  0.40 Source parser.index_TRELLIS_FF_Q.Q
Info: 2.02 ns logic, 3.92 ns routing
```

The other seeds of run 2 ended in the same counter, into the checksum sum or through the frame size and IPv4 length compares into the clear of the verdict registers. For run 3 the parser keeps these as registers updated with each byte: a UDP checksum window that opens after byte 25 and closes after the last UDP byte, and three flags for a frame below 64 bytes, above 1,518 bytes and shorter than its IPv4 length. The verdict reads the flags instead of comparing the byte position. Run 1 was made on an uncommitted first version, run 2 on commit f0fca1e, and runs 3 and 4 on the RTL of commit 145e951 (run 3 just before that commit's loop-variable change in `rx_calibration`, which the port does not contain).

| Seed | rxc before | rxc run 1 | rxc run 2 | rxc run 3 | sys125 run 3 | core90 run 3 | host100 run 3 |
|---|---|---|---|---|---|---|---|
| 1 | 180.9 MHz | 175.8 MHz | 168.2 MHz | 192.6 MHz | 196.8 MHz | 326.3 MHz | 409.2 MHz |
| 2 | 180.0 MHz | 177.3 MHz | 174.1 MHz | 175.6 MHz | 196.2 MHz | 323.8 MHz | 409.8 MHz |
| 3 | 186.0 MHz | 172.8 MHz | 172.7 MHz | 177.2 MHz | 193.8 MHz | 312.6 MHz | 366.2 MHz |
| 4 | 174.2 MHz | 169.3 MHz | 176.4 MHz | 197.5 MHz | 191.3 MHz | 357.9 MHz | 425.2 MHz |

"Before" is the run after the receive-check fixes above (1,332 LUTs, 1,293 flip-flops). Runs 1, 2 and 3 place 1,563, 1,470 and 1,425 LUTs and 1,528, 1,633 and 1,628 flip-flops. Run 3 synthesizes to 621 LUT4, 259 CCU2C, 26 TRELLIS_DPR16X4, 1,628 TRELLIS_FF and 8 DP16KD. Most of the 335 flip-flops added since the last record are the shift register (112 bits), the registered descriptor (104 bits) and the buffer write registers (76 bits), by their widths in the RTL. Every clock meets its target on every seed of all three runs, and the worst rxc seed rises from 174.2 to 175.6 MHz. Seed 2 of run 3 ends in the byte position into the enable of the UDP checksum sum (1.29 ns logic, 4.40 ns routing).

Out of context the port has no distant block to reach, so these runs cannot show the full-device gain of the registered boundary.

## Calibration engine

The script now also synthesizes `rx_calibration` (the four engines and the register slave) and places it alone on the same seeds against core90 at 120 MHz, and fails if that clock is missing or below target. A copy of the script with the target raised to 1,200 MHz failed on seed 1 as it should. Run 4 repeats run 3 with this part added, and the port's figures are identical to those of run 3.

| Seed | LUT | FF | core90 |
|---|---|---|---|
| 1 | 1,422 | 560 | 163.1 MHz |
| 2 | 1,422 | 560 | 166.7 MHz |
| 3 | 1,422 | 560 | 166.9 MHz |
| 4 | 1,422 | 560 | 161.9 MHz |

Synthesis gives 892 LUT4, 176 CCU2C and 560 TRELLIS_FF. The first synthesis warned of conflicting drivers on a loop variable shared by several always blocks, which each block now has of its own.

## Full-device check of rxc

`OUT=build/full SEED=2 bash syn/pnr_full.sh` placed and routed the whole device on commit ab48764 (the RTL of commit 145e951) with the committed LPF, seed 2 and router1, with no allow-fail option. Placement took 489 s and router1 2,547 s, against 15 to 17 minutes of routing in run 4. The core register window still has no host side in this build, so synthesis removes the calibration engine and the receive ports' calibration and training logic, and these figures do not include them.

| Clock | Target | Run 4, seed 2 | This run, seed 2 |
|---|---|---|---|
| rxc[0] | 125 MHz | 121.89 MHz **fail** | 139.08 MHz |
| rxc[1] | 125 MHz | 127.24 MHz | 136.18 MHz |
| rxc[2] | 125 MHz | 120.55 MHz **fail** | 133.30 MHz |
| rxc[3] | 125 MHz | 143.99 MHz | 134.61 MHz |
| core90 | 90 MHz | 64.53 MHz **fail** | 65.59 MHz **fail** |
| sys125 | 125 MHz | 85.08 MHz **fail** | 119.79 MHz **fail** |
| host100 | 100 MHz | 100.54 MHz | 86.46 MHz **fail** |

Every port now meets rxc on this seed. The worst rxc paths are no longer into another unit's neighbourhood. Two run from the port reset fan-out (the store reset into the descriptor register, the MAC reset into the payload flags, 5.9 to 6.2 ns of routing), and two from the MAC byte through the destination MAC compare of the parser:

```
Info:   clk-to-q  0.40  0.40 Source receive[2].receive_port.mac.data_byte_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  7.50 Source receive[2].receive_port.parser.not_mac_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 5.67 ns routing
```

That compare selects the expected octet by byte position through about eight LUT levels, and it is the next candidate for a register stage if rxc needs more margin. The pin check of the routed design passed. The other clocks belong to other units and are recorded here only as the run produced them. Seed 1 and the other seeds were not run.

## Not checked in this run

- The engine's ports to the receive ports and the DELAYF controls are not timed, because they are unit ports here, and the delay line controls have no timing constraint in any run.
- The items listed under the first run still apply.

## Registered ports

From commit abd3c7a the receive port is placed inside a generated wrapper that registers every port in its own clock (table `syn/ports/rx_port.csv`, checked against the netlist by `scripts/ooc_wrapper.py`). `sys_reset` is listed on sys125 and also reaches the rxc reset synchronizer, as doc/clocking.rst lists. Both methods were run on the RTL of commit eb833b5 on seeds 1 to 4, one after the other. The receive port is being changed on another branch, so these figures are the baseline of that RTL.

| Figure | Ports not registered | Ports registered |
|---|---|---|
| rxc, seed 1 / 2 / 3 / 4 (167 MHz target) | **165.8** / 175.8 / 176.6 / 176.8 MHz | **166.8** / 177.8 / **165.1** / 172.4 MHz |
| sys125 (167 MHz target) | 197.0 / 195.5 / 196.9 / 193.9 MHz | 195.0 / 195.5 / 188.3 / 193.9 MHz |
| core90 (120 MHz target) | 330.8 / 328.2 / 332.0 / 342.7 MHz | 319.0 / 305.1 / 342.7 / 309.5 MHz |
| host100 (133 MHz target) | 408.7 / 370.9 / 434.8 / 428.8 MHz | 320.5 / 352.5 / 472.1 / 394.3 MHz |
| TRELLIS_COMB, TRELLIS_FF | 1,304, 1,294 | 1,308, 1,772 |

**rxc misses on this RTL with either method.** The unregistered run misses on seed 1 by 0.7 %, so the RTL has changed since the run above (174.2 MHz worst). With registered ports seeds 1 and 3 miss. The limiting paths are internal to the parser, from the byte index or `udp_end` into the UDP checksum `udp_sum` (5.6 to 6.1 ns, 3.3 to 4.1 ns routing), and on seed 4 into the clear of `count_overflow_step`. `core_reset` reaches `header_valid` through logic only, `header_port` is the constant port number, and `delay_tap` feeds nothing, because the fabric stand-in has no delay line.

## Run on the current port tables

The receive port's table now lists `device_reset` on rxc (it comes from a pin and feeds only the rxc reset synchronizer of the frame counters), `calibration_mode` on core90 with its crossing into rxc, and the tap controls and training counts on core90, and `delay_tap` is gone. The calibration engine is now placed inside registered ports too (table `syn/ports/rx_calibration_core.csv`). The script wraps it in `rx_calibration_core`, which only renames its clock port to `core_clock`, because the table reserves the word `clock` for a clock row.

`SEEDS="1 2 3" bash syn/ooc_mac.sh` ran on commit 29912e1, whose RTL is that of commit d20400a, and passed.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Receive port, rxc (167 MHz) | 190.8 MHz | 192.2 MHz | 199.9 MHz |
| Receive port, sys125 (167 MHz) | 194.1 MHz | 186.0 MHz | 193.8 MHz |
| Receive port, core90 (120 MHz) | 372.6 MHz | 364.8 MHz | 313.1 MHz |
| Receive port, host100 (133 MHz) | 356.0 MHz | 332.0 MHz | 350.3 MHz |
| Calibration engine, core90 (120 MHz) | 168.3 MHz | 160.6 MHz | 159.1 MHz |

| Unit | TRELLIS_COMB | TRELLIS_FF | EBR | LUT RAM |
|---|---|---|---|---|
| Receive port | 1,431 | 2,124 | 8 | 26 |
| Calibration engine | 1,405 | 741 | 0 | 0 |

The flip-flop counts include the wrapper's port registers. Synthesis of the port alone gives 627 LUT4, 259 CCU2C, 26 TRELLIS_DPR16X4, 1,631 TRELLIS_FF and 8 DP16KD, and of the engine 875 LUT4, 176 CCU2C and 560 TRELLIS_FF.

Every clock meets its target on every seed. The rxc miss of the registered baseline above (165.1 MHz) is gone on this RTL. The worst rxc path (seed 1) is the destination MAC compare, from the byte index into `not_mac` (5.24 ns, 3.95 ns routing). The engine's worst path (seed 3) now starts at a port register, from `training_good` through the tap result compare into the enable of the engine state (6.28 ns, 3.91 ns routing), a path that the unwrapped runs did not time. The tap controls still feed nothing in the fabric stand-in of the input stage, so their path into DELAYF is not timed here.

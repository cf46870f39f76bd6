# ACK and NAK builder out of context

`syn/ooc_ack.sh` synthesizes `ack_builder` (the coalescer, the frame crossing and the transmitter, with the `async_fifo` and `sync_bit` it uses) with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` on seeds 1 to 3 side by side. core90 is constrained at 120 MHz, sys125 at 167 MHz and host100 at 133 MHz, a third above their operating frequencies. No allow-fail option is used, so nextpnr exits with an error on a missed clock and the script fails. The script also fails when a report is missing, unreadable or lacks a clock, and when TRELLIS_COMB exceeds the 2,500 LUTs or DP16KD the 4 EBRs of the specification's estimate.

**The unit meets core90 at 120 MHz, sys125 at 167 MHz and host100 at 133 MHz on seeds 1 to 3 in run 13, within 2,500 LUTs and 4 EBRs, with the RTL as it is in the tree.** Runs 7, 8 and 11 failed a clock on at least one seed. Runs 1 to 6 used seed 1 only, and runs 1 to 4 missed a clock there.

## Results of run 13

| Seed | LUT (TRELLIS_COMB) | FF | EBR | LUT RAM | core90 | sys125 | host100 |
|---|---|---|---|---|---|---|---|
| 1 | 2,343 | 1,277 | 4 | 94 | 122.0 MHz | 181.9 MHz | 304.9 MHz |
| 2 | 2,343 | 1,277 | 4 | 94 | 134.3 MHz | 171.4 MHz | 317.4 MHz |
| 3 | 2,343 | 1,277 | 4 | 94 | 124.9 MHz | 186.9 MHz | 313.6 MHz |

Synthesis gives 1,451 LUT4, 107 CCU2C, 94 TRELLIS_DPR16X4, 1,277 flip-flops and 4 DP16KD. TRELLIS_COMB counts the LUTs inside the LUT RAM as well, about 7 for each TRELLIS_DPR16X4. The two lane queues take 64 of the 94 LUT RAM cells, the timer and retry queues 8, the port register copy 12 and the register write crossing 10.

The limiting core90 path is the decision of stage C, from the registered limit of the stamp window through its compare and the send decision into the load of the frame crossing:

```
seed 1, 8.20 ns of 8.33 ns
Info:   clk-to-q  0.40  0.40 Source coalescer.fresh_after_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  8.20 Source frame_crossing.held_TRELLIS_FF_Q_38.CE
Info: 2.02 ns logic, 6.18 ns routing
```

The limiting sys125 path is the header byte multiplexer of the transmitter, from the registered byte source (5.83 ns of 5.99 ns on seed 2). Routing is about three quarters of both paths, and the sys125 margin is 3 % on seed 2.

## Cause and fix

Run 1 carried the frames to sys125 in a 16-entry `async_fifo` of 126 bits and read the table through the common `ebr_sdp` wrapper. It used 2,616 LUTs. The crossing alone was 32 LUT RAM cells, about 230 LUTs, and yosys put collision logic of 36 flip-flops and a compare behind each of the four table RAMs, because the wrapper lets a read meet a write. The table now has its own wrapper marked `no_rw_check`, since the issue stage never reads a slot that stages A to D may still write (run 2), and the frames cross as one held value with a toggle handshake (run 3). The transmitter takes each frame into its own register as it starts, so one frame can wait in the crossing while another is sent.

core90 then failed on the issue path (106 MHz), which read the lane queue heads from LUT RAM and compared them with four stages in one cycle. From run 4 the candidates' slots are registered, and a lane stays busy until a cycle after its queue has moved on, so the registered head is always the one it issues. sys125 failed on the byte selection (142 to 158 MHz). The transport bytes are picked a stage ahead of the frame byte (run 5), in two groups whose codes are the low bits of the source (run 9), and the port choice is registered a cycle before the frame is taken (run 5).

Run 6 added the retry queue and the turns between NAKs and timed ACKs after the smoke test's burst phase. Run 7 was the first run on three seeds and failed core90 on seed 1 (116.7 MHz) in the decision of stage C, where a count increment, a compare with ACK_COUNT and the age subtraction fed the load of the crossing. Run 8 moved these tests to stage B, onto the block RAM output, and failed worse (115.1 MHz), because the DP16KD output arrives 4.1 to 4.3 ns after the clock. Run 9 moved them back to stage C as single compares against limits registered beforehand: the count against ACK_COUNT - 1, and the stamp against the window (now - ACK_TIME, now], which needs two compares in parallel instead of a subtraction and a compare.

Run 10 packed the port register copy into four 48-bit words per port, which removed a bank multiplexer and 4 LUT RAM cells. Run 11 failed sys125 on seed 2 (160.9 MHz) in the header checksum, whose adder operands were decoded from the step counter. Run 12 registers these controls a step ahead, which also saved 75 LUTs. Run 13 changed only comments and the order of some declarations, and ABC's mapping moved by 4 LUTs and up to 12.6 MHz on one clock.

| Run | Change | Seeds | LUT | core90 | sys125 |
|---|---|---|---|---|---|
| 1 | First version, FIFO crossing, common RAM wrapper | 1 | 2,616 | 106.0 MHz | 152.3 MHz |
| 2 | Table RAM without collision logic | 1 | 2,520 | 107.5 MHz | 147.7 MHz |
| 3 | Held-value crossing instead of the FIFO | 1 | 2,307 | 106.5 MHz | 142.3 MHz |
| 4 | Registered issue candidates, registered register word | 1 | 2,306 | 120.2 MHz | 157.9 MHz |
| 5 | Queue pops a cycle later, transport bytes a stage ahead, registered port choice | 1 | 2,294 | 128.7 MHz | 184.3 MHz |
| 6 | Retry queue, turns between NAKs and timed ACKs | 1 | 2,404 | 128.1 MHz | 167.3 MHz |
| 7 | Line phase flags, header and payload byte registers | 1 to 3 | 2,416 | 116.7 to 125.6 MHz | 157.0 to 177.5 MHz |
| 8 | Slot tests in stage B on the block RAM output | 1 to 3 | 2,462 | 115.1 to 125.1 MHz | 170.7 to 182.1 MHz |
| 9 | Slot tests in stage C against registered limits, grouped source codes | 1 to 3 | 2,454 | 123.3 to 130.7 MHz | 175.5 to 182.2 MHz |
| 10 | Port register copy in 48-bit words | 1 to 3 | 2,423 | 123.8 to 133.1 MHz | 175.1 to 190.6 MHz |
| 11 | ACK_COUNT of 0 handled, register copy initialized | 1 to 3 | 2,422 | 126.2 to 133.2 MHz | 160.9 to 183.0 MHz |
| 12 | Checksum controls registered a step ahead | 1 to 3 | 2,347 | 124.2 to 133.2 MHz | 184.0 to 193.0 MHz |
| 13 | Comments and declaration order only, the source in the tree | 1 to 3 | 2,343 | 122.0 to 134.3 MHz | 171.4 to 186.9 MHz |

Run 1 was made by hand with the same commands before the script existed. The script's failure was seen on runs 2 to 4, 7, 8 and 11, which ended with `ooc_ack: FAILED`, and run 2 also printed the LUT budget failure. A run with `SEEDS=x` made nextpnr reject the seed and write no report, and the script printed `seed x: unreadable report` and failed.

The smoke test `tests/ack/run.sh` passes all seven tests on the RTL of run 13, in 21 s of run time for 272 us of simulated time, and Verilator `--lint-only -Wall` reports nothing. The smoke test found one fault that synthesis could not: the interlock was a function that read the stage registers directly, and Icarus re-evaluated its uses only when the slot argument changed, so the burst test stopped after 22 us with every candidate blocked. Every signal is now an argument of the function. The test was also seen to fail on two planted faults in a copy of the RTL: a polynomial of 0xEDB88321 made the reference parser report a bad FCS on every frame, and a count limit of ACK_COUNT instead of ACK_COUNT - 1 failed `test_ack_count`.

## Crossings

nextpnr reports the worst path of each pair of clocks. From core90 to sys125 it is the held frame into the port choice and the acknowledge of the handshake, 3.12, 3.02 and 2.84 ns on seeds 1 to 3 in run 13, against the bound of 8.0 ns. The Gray pointers of the register write crossing and the handshake toggles go straight into their first synchronizer flop, 0.92 to 1.13 ns. nextpnr does not time the path from the host100 write of the register crossing's LUT RAM to its sys125 read, and the project's crossing check, which works on the full-device SDF file, has not been run on this unit.

## Not run

No seed besides 1 to 3 was tried, and the unit was not placed in the full device, because the top level does not yet connect it. Out of context, nextpnr does not time paths from or to the unit's ports, so the lane outputs into the queues, `laneN_space` into the lanes' issue logic and `tx_valid` and `tx_data` into the output cells are unchecked until the full-device run.

## Registered ports

From commit abd3c7a the builder is placed inside a generated wrapper that registers every port in its own clock (table `syn/ports/ack_builder.csv`, checked against the netlist by `scripts/ooc_wrapper.py`). `port_up` is listed on core90, where the top level drives it, and crosses into sys125 through its two-flop synchronizers. Both methods were run on the RTL of commit eb833b5, seeds 1 to 3, one thread each. These figures are the baseline of that RTL.

| Figure | Ports not registered | Ports registered |
|---|---|---|
| core90, seed 1 / 2 / 3 (120 MHz target) | 122.0 / 134.3 / 124.9 MHz | 124.6 / **118.2** / 128.8 MHz |
| sys125, seed 1 / 2 / 3 (167 MHz target) | 181.9 / 171.4 / 186.9 MHz | 187.7 / 187.6 / 193.1 MHz |
| host100, seed 1 / 2 / 3 (133 MHz target) | 304.9 / 317.4 / 313.6 MHz | 324.6 / 281.5 / 305.6 MHz |
| TRELLIS_COMB, TRELLIS_FF | 2,343, 1,277 | 2,343, 1,855 |

**Seed 2 misses core90 with registered ports**, so `syn/ooc_ack.sh` now fails. The path is internal and the same kind as before, from the coalescer's entry state through `count_once` into the enable of the frame crossing, 8.46 ns with 6.45 ns of routing:

    Info:      logic  0.18  2.16 Source unit.coalescer.entry_nak_LUT4_A_Z_..._CCU2C_COUT_CIN_...
    Info:      logic  0.18  7.52 Source unit.coalescer.count_once_LUT4_B_D_LUT4_D_Z_LUT4_D_1.F
    Info:      setup  0.00  8.46 Source unit.transmitter.frame_nak_TRELLIS_FF_Q.CE

No port path limits. The 578 port registers change the placement, and this chain had 0.3 ns of margin on seed 1 before. It is not fixed here.

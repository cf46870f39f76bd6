# ACK and NAK builder out of context

`syn/ooc_ack.sh` synthesizes `ack_builder` (the coalescer, the frame crossings and the transmitters, with the `async_fifo` and `sync_bit` it uses) with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` on seeds 1 to 3, two at a time (before run 22, all three side by side). core90 is constrained at 120 MHz, sys125 at 167 MHz and host100 at 133 MHz, a third above their operating frequencies. No allow-fail option is used, so nextpnr exits with an error on a missed clock and the script fails. The script also fails when a report is missing, unreadable or lacks a clock, and when TRELLIS_COMB exceeds the 2,500 LUTs or DP16KD the 4 EBRs of the specification's estimate.

**Run 22, on the builder with one transmitter per port, meets core90 at 120 MHz, sys125 at 167 MHz and host100 at 133 MHz on seeds 1 to 3, and fails the LUT budget: it takes 4,722 TRELLIS_COMB against the 2,500 LUTs of the specification's estimate, so `make ooc-ack` fails.** It still uses 4 EBRs. Runs 14 to 21 missed a clock on at least one seed.

## Results of run 22

| Seed | LUT (TRELLIS_COMB) | FF | EBR | LUT RAM | core90 | sys125 | host100 |
|---|---|---|---|---|---|---|---|
| 1 | 4,722 | 2,982 | 4 | 130 | 129.6 MHz | 192.3 MHz | 269.5 MHz |
| 2 | 4,722 | 2,982 | 4 | 130 | 136.5 MHz | 188.2 MHz | 288.9 MHz |
| 3 | 4,722 | 2,982 | 4 | 130 | 135.1 MHz | 202.4 MHz | 283.2 MHz |

Synthesis gives 3,102 LUT4, 303 CCU2C, 130 TRELLIS_DPR16X4, 2,982 flip-flops and 4 DP16KD. Seeds 1 and 2 ran side by side and seed 3 alone, each with `SEEDS` set, because the script then started three nextpnr processes at once. It now runs two at a time.

```
seed 1, core90: 7.71 ns, coalescer.head0_slot -> coalescer.nak_turn (LSR), 2.12 ns logic, 5.59 ns routing
seed 2, core90: 7.32 ns, coalescer.fresh_after -> coalescer.d_meta (LSR)
seed 3, core90: 7.40 ns, coalescer decision -> port_path[1].frame_crossing.held
seed 2, sys125: 5.31 ns, transmitter.source -> port_path[1].transmitter.payload_byte
core90 to sys125: 1.54 to 1.76 ns, held frame into the transmitter's frame register
```

## Cause and fix of runs 14 to 22

One transmitter served all four ports at 1.56 M frames/s, and minimum frames refused at line rate on four ports need 5.95 M NAKs/s. A NAK frame takes 90 byte times and a minimum frame 84, so even one transmitter per port answers at most 93.3 % of them. Run 14 gave each port its own frame crossing and transmitter, moved the port choice and every drop into core90, and added training frames, the counters and their register slave. The NAK rate smoke tests then showed every port sending 1.383 to 1.389 M NAKs/s.

Run 14 missed both clocks. The core90 path ran from the stage C decision into the load enable of all 127 bits of four crossings, and the sys125 path from the register write crossing into the write enables of the four register copies. Run 15 lets each crossing follow its load data while it is free, so the decision drives only the request flop, and registers each register write once before the four copies. Run 16 decodes the fetch plan a step ahead into registers, tests a NAK's port from a register, and chooses the frame without the send tests. sys125 then failed in the fetch plan, which the training frame had made deeper, and runs 17 to 21 worked through the sys125 stages one at a time: the training differences registered beside the plan (17), the pattern through the constant (19), the transport byte in two steps (20), and the register byte and checksum half picked as the copy is read (21). Run 18 builds the load of each port from port tests made beside the decision. Run 21 missed core90 on seed 2 (118.7 MHz) in the push of the retry queue, and run 22 pushes the timer and retry queues a cycle later, from stage D, with the slot and stamp of that stage.

| Run | Change | Seeds | LUT | core90 | sys125 |
|---|---|---|---|---|---|
| 14 | One crossing and transmitter per port, training frames, counters | 1 | 4,608 | 95.5 MHz | 157.2 MHz |
| 15 | Crossing follows its data while free, register writes registered | 1, 2 | 4,568 | 116.1 to 119.8 MHz | 140.8 to 164.5 MHz |
| 16 | Fetch plan a step ahead, NAK port test from a register, frame chosen without the send tests | 1, 2 | 4,654 | 123.1 to 127.7 MHz | 147.9 to 149.3 MHz |
| 17 | Training differences registered beside the plan | 1 | 4,656 | 112.2 MHz | 167.4 MHz |
| 18 | Port loads from tests beside the decision | 1, 2 | 4,661 | 132.5 to 134.8 MHz | 161.8 to 162.0 MHz |
| 19 | Training pattern through the constant | 1, 2 | 4,682 | 123.9 to 131.6 MHz | 155.4 to 173.6 MHz |
| 20 | Transport byte in two steps | 1, 2 | 4,700 | 123.8 to 132.4 MHz | 166.7 to 184.8 MHz |
| 21 | Register byte and checksum half picked at the read | 1, 2 | 4,750 | 118.7 to 135.2 MHz | 185.3 to 194.3 MHz |
| 22 | Timer and retry queue pushes from stage D | 1 to 3 | 4,722 | 129.6 to 136.5 MHz | 188.2 to 202.4 MHz |

Runs 14 to 22 were made with `SEEDS` and `OUT_DIR` set, and each ended with `ooc_ack: FAILED` at least on the LUT budget. After the script was changed to run two seeds at a time, `make ooc-ack` repeated run 22 with the same figures on all three seeds and failed on the budget alone.

## LUT budget

The budget check fails on every run from 14 on. Four transmitters take about 2,300 TRELLIS_COMB, because each has its own fetch plan, byte multiplexers, CRC, header checksum and register copy (12 LUT RAM cells). The coalescer with its lane queues and table takes about 1,700 as before, and the six 32-bit counters with their read multiplexer about 300. The specification's estimate of 2,500 LUTs was made for one transmitter, and the script's limit is kept. Sharing one register copy and checksum between the ports is the largest saving left, about 400 LUTs, and would still leave the unit over the estimate.

## Checks of the changed unit

`tests/ack/run.sh` passes 11 of 11 and `make -C tests/ack_unit` passes 11 of 11 on the RTL of run 22. The new smoke tests were each seen to fail on a planted fault in a copy of the RTL: a 12-cycle gap made `test_nak_rate_closed` report 1.359 M NAKs/s, a pattern step of 166 failed `test_training` with four bad frames, and counters cleared by the data-path reset failed `test_counters`.

## Not run

Out of context, nextpnr does not time the unit's ports, so `laneN_space`, the lane outputs, the training handshake, the register slave and `tx_valid` and `tx_data` into the output cells are unchecked until a full-device run. No full-device run was made with this unit.

**The unit meets core90 at 120 MHz, sys125 at 167 MHz and host100 at 133 MHz on seeds 1 to 3 in run 13, within 2,500 LUTs and 4 EBRs, with the RTL as it is in the tree.** Runs 7, 8 and 11 failed a clock on at least one seed. Runs 1 to 6 used seed 1 only, and runs 1 to 4 missed a clock there.

## Results of run 13, one transmitter for four ports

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

## Run on the current port table

The table now lists `counter_reset`, `port_calibrating`, the training request and the register ports on core90. `port_up` is listed on core90 alone, because the builder now registers it in core90 at its boundary and no longer crosses it into sys125 directly. `make ooc-ack` ran on commit 29912e1, whose RTL is that of commit d20400a, and failed on the LUT budget alone.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| core90 (120 MHz) | 130.3 MHz | 126.9 MHz | 128.0 MHz |
| sys125 (167 MHz) | 187.5 MHz | 191.8 MHz | 186.9 MHz |
| host100 (133 MHz) | 347.1 MHz | 285.0 MHz | 287.8 MHz |

nextpnr places 4,734 TRELLIS_COMB, 3,608 TRELLIS_FF (port registers included), 4 EBRs and 130 LUT RAM cells on every seed. Synthesis of the builder alone gives 3,114 LUT4, 303 CCU2C, 130 TRELLIS_DPR16X4, 2,982 TRELLIS_FF and 4 DP16KD.

**The LUT budget still fails (4,734 against 2,500)**, as in run 22, so the script fails. Every clock is met, and the seed 2 miss of the registered baseline above is gone. The worst core90 path (seed 2) runs from the coalescer's `c_entry` through `c_due_pop` into the reset of `d_meta` (7.88 ns, 5.58 ns routing).

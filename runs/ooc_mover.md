# Payload mover out of context

`syn/ooc_mover.sh` synthesizes `payload_mover` (with its two `mover_pass` units and the `async_fifo` crossing) with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` on seeds 1 to 3 side by side. core90 is constrained at 120 MHz and sys125 at 167 MHz, a third above their operating frequencies. No allow-fail option is used, so nextpnr exits with an error on a missed clock and the script fails. The script also fails when a report is missing, unreadable or lacks a clock.

**The unit meets core90 at 120 MHz and sys125 at 167 MHz on seeds 1 to 3 in run 5, with the RTL as it is in the tree.** Runs 1 to 4 missed sys125, and the script failed each time.

## Results of run 5

| Seed | LUT (TRELLIS_COMB) | FF | EBR | LUT RAM | core90 | sys125 |
|---|---|---|---|---|---|---|
| 1 | 4,324 | 2,271 | 0 | 160 | 180.8 MHz | 173.4 MHz |
| 2 | 4,324 | 2,271 | 0 | 160 | 194.4 MHz | 169.1 MHz |
| 3 | 4,324 | 2,271 | 0 | 160 | 184.5 MHz | 178.5 MHz |

Synthesis gives 2,854 LUT4, 196 CCU2C, 160 TRELLIS_DPR16X4 and 2,271 flip-flops. The LUT RAM holds the skid queue and the crossing (133 bits, 16 deep each), the slot fields of the move table and the output queue of each pass. TRELLIS_COMB counts the LUTs inside the LUT RAM as well. The architecture budgets the mover within the 4,400 LUTs of the two SDRAM controllers, so this figure has to be added to that unit's count when the full device is reviewed.

The limiting sys125 paths are the pick of the scheduler and the shift of a pass:

```
seed 1, 5.77 ns of 5.99 ns
Info:   clk-to-q  0.40  0.40 Source preferred_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  5.77 Source start_slot[0]_TRELLIS_FF_Q_1.M
Info: 1.48 ns logic, 4.29 ns routing
seed 2, 5.91 ns of 5.99 ns
Info:   clk-to-q  0.40  0.40 Source pass_b.op_shift[3]_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.91 Source pass_b.queue.0.2$DPRAM_COMB2.WD
Info: 1.48 ns logic, 4.44 ns routing
```

The core90 side is the skid count (5.14 to 5.53 ns of 8.33 ns). The sys125 margin is 1 % on seed 2, and routing is about three quarters of the limiting sys125 paths.

## Cause and fix

Run 1 chose a pass in one cycle: the free flag of a pass unit, the candidate mask, an oldest-first search that wrapped around the table head, an 8-way multiplexer of the slot fields and the update of the started flags (9.72 ns). Run 2 splits the choice into a registered mask and a pick, gives each channel every fourth cycle, and finds the oldest slot with an age matrix, so the pick is a one-hot AND-OR. The pass units also stopped comparing the host beat with the frame pointer, since the channel of the first and last block tells which pass holds the first and last beat.

Run 2 was then limited by the write port: the output queue, `write_ready`, the end of a line, the 16-bit count of invalidations due and the write of the invalidation queue (7.59 to 8.03 ns). Run 3 registers what the passes report (line and pass ends with the transfer number of the cycle). Run 3 was limited by the retire into the per-port frame lists and by the commit check, which read the head slot from LUT RAM and compared it in the same cycle (6.71 and 6.84 ns).

For run 4 the frame lists were removed. They had been added because a lane discard carries length 0, so the mover could not free a discarded frame without the arbiter's list of frame lengths. The arbiter now keeps each port's moves and discards in frame order, as its own document states, so a discard frees up to its own frame pointer and its words go with the next frame. The head check became two registered steps. Run 4 met sys125 on seeds 1 and 2 but not on seed 3 (6.28 ns), where the end of a line went through the free count of the invalidation queue into its write pointer. Run 5 registers the room flags of that queue, registers whether any preferred slot exists with the mask, and holds each crossing entry in a register before it is split.

| Run | Change | core90 | sys125 | LUT | FF |
|---|---|---|---|---|---|
| 1 | First version, with frame lists from the arbiter | 190.7 to 193.5 MHz | 99.4 to 102.9 MHz | 4,648 | 2,099 |
| 2 | Two-cycle choice with an age matrix, no beat compares in the passes | 187.4 to 197.0 MHz | 124.5 to 131.7 MHz | 4,682 | 2,137 |
| 3 | Pass reports registered | 194.9 to 237.8 MHz | 146.2 to 151.4 MHz | 4,680 | 2,225 |
| 4 | Frame lists removed, head check in two steps | 198.4 to 210.6 MHz | 159.3 to 172.0 MHz | 4,303 | 2,134 |
| 5 | Invalidation room flags, preferred flag and crossing entry registered | 180.8 to 194.4 MHz | 169.1 to 178.5 MHz | 4,324 | 2,271 |

The smoke test `tests/mover/run.sh` passes on the RTL of run 5 with seeds 1, 2 and 3, and Verilator `-Wall --lint-only` reports nothing. The script's failure on a missed clock was seen in runs 1 to 4, which each ended with `ooc_mover: FAILED`. A run with `SEEDS=x` made nextpnr reject the seed and write no report, and the script printed `seed x: unreadable report` and failed.

## Crossings

The unit has one crossing, an `async_fifo` with Gray pointers from core90 to sys125. nextpnr does not constrain paths between the clocks, and the routed delays of this crossing were not checked. The project's crossing check works on the full-device SDF file and has not been run on this unit.

## Not run

No seed besides 1 to 3 was tried, and the unit was not placed in the full device. Out of context, nextpnr does not time paths from or to the unit's ports, so the write ports (driven from LUT RAM through the output queue), the read address and read data of the port buffers, `write_ready`, `invalidate_ready` and `sdram_committed_a/b` into the commit check are unchecked until the full-device run.

## Registered ports

From commit abd3c7a the mover is placed inside a generated wrapper that registers every port in its own clock (table `syn/ports/payload_mover.csv`, checked against the netlist by `scripts/ooc_wrapper.py`). Both methods were run on the RTL of commit eb833b5, seeds 1 to 3, one thread each, and these figures are the baseline of that RTL.

| Figure | Ports not registered | Ports registered |
|---|---|---|
| core90, seed 1 / 2 / 3 (120 MHz target) | 180.8 / 194.4 / 184.5 MHz | 208.7 / 194.7 / 198.3 MHz |
| sys125, seed 1 / 2 / 3 (167 MHz target) | 173.4 / 169.1 / 178.5 MHz | **163.6** / 184.4 / 178.9 MHz |
| TRELLIS_COMB, TRELLIS_FF | 4,324, 2,271 | 4,324, 3,083 |

**Seed 1 misses sys125 with registered ports**, so `syn/ooc_mover.sh` now fails. The path is internal, from `candidate` into `busy_port[0]` (6.11 ns, 4.64 ns routing), a relative of the `preferred` to `start_slot` path that limited seeds 1 and 3 before. `core_reset` reaches `move_space` through logic only, which the mover's port table in doc/mover.rst describes as coming from registers. That path is short and does not limit. The invalidation handshake with the host target (`invalidate_ready` into the mover), the sys125 path of the full device, is a port of both units and is now timed on each side, but neither side limits.

## Run on the current port table

The mover's ports have not changed, and its table passes the check unchanged. `make ooc-mover` ran on commit 1031841, whose RTL is that of commit d20400a, seeds 1 to 3, one thread each, and passed.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| core90 (120 MHz) | 191.5 MHz | 192.8 MHz | 215.0 MHz |
| sys125 (167 MHz) | 177.0 MHz | 168.2 MHz | 171.1 MHz |

nextpnr places 4,341 TRELLIS_COMB, 3,084 TRELLIS_FF (port registers included), no EBR and 160 LUT RAM cells on every seed. Synthesis of the mover alone gives 2,863 LUT4, 198 CCU2C, 160 TRELLIS_DPR16X4 and 2,272 TRELLIS_FF.

Every clock is met, and the seed 1 miss of the registered baseline above is gone, but the margin of sys125 on seed 2 is 0.7 %. That path runs from `pass_a.start` through `op_valid` into `have_preferred` (5.95 ns, 4.47 ns routing).

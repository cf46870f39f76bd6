# Host bus target out of context

`syn/ooc_host.sh` synthesizes `host_target` with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` on seeds 1 to 3 side by side. host100 is constrained at 133 MHz, sys125 at 167 MHz and core90 at 120 MHz, a third above their operating frequencies. No allow-fail option is used, and the script fails when a report or a clock is missing or a clock misses its target.

**The unit does not meet its host100 target.** In run 21, the latest, sys125 passes on all three seeds at 171.1 to 184.4 MHz and core90 passes, but host100 reaches 110.3 to 114.2 MHz against 133 MHz. The unit takes 9,164 LUTs against the specification's estimate of 3,500. The best host100 figure of all runs is 118.0 MHz (run 19, seed 1).

## Results

| Run | Seed | LUT (TRELLIS_COMB) | FF | EBR | LUT RAM | host100 | sys125 | core90 |
|---|---|---|---|---|---|---|---|---|
| 1 | 1 | 12,091 | 9,909 | 21 | 266 | 48.5 MHz | 121.7 MHz | 206.8 MHz |
| 1 | 2 | 12,091 | 9,909 | 21 | 266 | 47.6 MHz | 145.1 MHz | 188.6 MHz |
| 1 | 3 | 12,091 | 9,909 | 21 | 266 | 43.6 MHz | 145.4 MHz | 158.2 MHz |
| 2 | 1 | 8,631 | 10,066 | 21 | 266 | 52.1 MHz | 146.2 MHz | 197.3 MHz |
| 2 | 2 | 8,631 | 10,066 | 21 | 266 | 52.2 MHz | 152.0 MHz | 185.3 MHz |
| 2 | 3 | 8,631 | 10,066 | 21 | 266 | 53.4 MHz | 143.3 MHz | 202.3 MHz |
| 3 | 1 | 8,533 | 10,401 | 21 | 274 | 59.4 MHz | 137.5 MHz | 178.9 MHz |
| 3 | 2 | 8,533 | 10,401 | 21 | 274 | 56.6 MHz | 138.5 MHz | 202.1 MHz |
| 3 | 3 | 8,533 | 10,401 | 21 | 274 | 54.8 MHz | 137.2 MHz | 215.7 MHz |
| 4 | 1 | 8,378 | 10,382 | 21 | 274 | 69.6 MHz | 139.9 MHz | 193.9 MHz |
| 4 | 2 | 8,378 | 10,382 | 21 | 274 | 67.2 MHz | 132.3 MHz | 203.1 MHz |
| 4 | 3 | 8,378 | 10,382 | 21 | 274 | 69.6 MHz | 147.4 MHz | 186.6 MHz |
| 5 | 1 | 8,489 | 10,424 | 21 | 274 | 74.5 MHz | 148.9 MHz | 186.7 MHz |
| 5 | 2 | 8,489 | 10,424 | 21 | 274 | 72.8 MHz | 151.2 MHz | 192.7 MHz |
| 5 | 3 | 8,489 | 10,424 | 21 | 274 | 69.1 MHz | 143.9 MHz | 206.6 MHz |
| 6 | 1 | 8,477 | 10,551 | 21 | 274 | 91.0 MHz | 156.4 MHz | 208.0 MHz |
| 6 | 2 | 8,477 | 10,551 | 21 | 274 | 91.2 MHz | 155.3 MHz | 184.1 MHz |
| 6 | 3 | 8,477 | 10,551 | 21 | 274 | 94.9 MHz | 151.6 MHz | 184.1 MHz |
| 7 | 1 | 8,484 | 10,527 | 21 | 274 | 105.2 MHz | 147.7 MHz | 183.7 MHz |
| 7 | 2 | 8,484 | 10,527 | 21 | 274 | 104.1 MHz | 143.7 MHz | 184.3 MHz |
| 7 | 3 | 8,484 | 10,527 | 21 | 274 | 103.3 MHz | 165.3 MHz | 172.9 MHz |
| 8 | 1 | 8,452 | 10,648 | 21 | 274 | 101.8 MHz | 149.2 MHz | 210.7 MHz |
| 8 | 2 | 8,452 | 10,648 | 21 | 274 | 103.2 MHz | 160.8 MHz | 178.9 MHz |
| 8 | 3 | 8,452 | 10,648 | 21 | 274 | 102.4 MHz | 160.7 MHz | 187.5 MHz |
| 9 | 1 | 8,354 | 10,622 | 21 | 274 | 101.5 MHz | 161.2 MHz | 195.0 MHz |
| 9 | 2 | 8,354 | 10,622 | 21 | 274 | 106.9 MHz | 148.7 MHz | 189.1 MHz |
| 9 | 3 | 8,354 | 10,622 | 21 | 274 | 104.8 MHz | 151.4 MHz | 192.1 MHz |
| 10 | 1 | 8,422 | 10,672 | 21 | 257 | 100.9 MHz | 163.5 MHz | 187.9 MHz |
| 10 | 2 | 8,422 | 10,672 | 21 | 257 | 106.9 MHz | 165.1 MHz | 204.8 MHz |
| 10 | 3 | 8,422 | 10,672 | 21 | 257 | 103.0 MHz | 175.3 MHz | 191.6 MHz |
| 11 | 1 | 8,373 | 10,670 | 21 | 257 | 102.5 MHz | 164.1 MHz | 197.6 MHz |
| 11 | 2 | 8,373 | 10,670 | 21 | 257 | 107.1 MHz | 159.3 MHz | 183.2 MHz |
| 11 | 3 | 8,373 | 10,670 | 21 | 257 | 99.4 MHz | 161.4 MHz | 186.0 MHz |
| 12 | 1 | 8,252 | 10,730 | 21 | 257 | 114.2 MHz | 154.5 MHz | 195.0 MHz |
| 12 | 2 | 8,252 | 10,730 | 21 | 257 | 105.3 MHz | 164.0 MHz | 200.0 MHz |
| 12 | 3 | 8,252 | 10,730 | 21 | 257 | 109.0 MHz | 170.1 MHz | 210.6 MHz |
| 13 | 1 | 8,263 | 10,732 | 21 | 257 | 104.2 MHz | 162.8 MHz | 191.9 MHz |
| 13 | 2 | 8,263 | 10,732 | 21 | 257 | 110.0 MHz | 158.2 MHz | 194.0 MHz |
| 13 | 3 | 8,263 | 10,732 | 21 | 257 | 108.8 MHz | 152.3 MHz | 203.1 MHz |
| 14 | 1 | 8,302 | 10,738 | 21 | 257 | 106.2 MHz | 145.6 MHz | 193.3 MHz |
| 14 | 2 | 8,302 | 10,738 | 21 | 257 | 115.6 MHz | 146.0 MHz | 182.5 MHz |
| 14 | 3 | 8,302 | 10,738 | 21 | 257 | 107.4 MHz | 150.4 MHz | 190.5 MHz |
| 15 | 1 | 8,604 | 10,807 | 21 | 258 | 114.7 MHz | 162.9 MHz | 206.1 MHz |
| 15 | 2 | 8,604 | 10,807 | 21 | 258 | 115.2 MHz | 148.7 MHz | 204.7 MHz |
| 15 | 3 | 8,604 | 10,807 | 21 | 258 | 114.7 MHz | 160.4 MHz | 181.6 MHz |
| 16 | 1 | 9,144 | 11,700 | 21 | 268 | 110.7 MHz | 175.9 MHz | 153.0 MHz |
| 16 | 2 | 9,144 | 11,700 | 21 | 268 | 116.7 MHz | 177.5 MHz | 193.2 MHz |
| 16 | 3 | 9,144 | 11,700 | 21 | 268 | 107.0 MHz | 192.5 MHz | 202.5 MHz |
| 17 | 1 | 9,206 | 11,710 | 21 | 268 | 108.2 MHz | 180.7 MHz | 183.8 MHz |
| 17 | 2 | 9,206 | 11,710 | 21 | 268 | 102.2 MHz | 166.9 MHz | 199.4 MHz |
| 17 | 3 | 9,206 | 11,710 | 21 | 268 | 105.4 MHz | 157.4 MHz | 197.3 MHz |
| 18 | 1 | 9,123 | 11,710 | 21 | 268 | 106.6 MHz | 182.2 MHz | 193.2 MHz |
| 18 | 2 | 9,123 | 11,710 | 21 | 268 | 108.1 MHz | 170.9 MHz | 182.4 MHz |
| 18 | 3 | 9,123 | 11,710 | 21 | 268 | 102.1 MHz | 181.6 MHz | 187.9 MHz |
| 19 | 1 | 9,098 | 11,713 | 21 | 268 | 118.0 MHz | 187.5 MHz | 170.0 MHz |
| 19 | 2 | 9,098 | 11,713 | 21 | 268 | 110.3 MHz | 181.4 MHz | 181.7 MHz |
| 19 | 3 | 9,098 | 11,713 | 21 | 268 | 112.9 MHz | 180.7 MHz | 201.2 MHz |
| 20 | 1 | 9,181 | 11,713 | 21 | 268 | 116.3 MHz | 187.3 MHz | 178.5 MHz |
| 20 | 2 | 9,181 | 11,713 | 21 | 268 | 112.6 MHz | 187.5 MHz | 180.1 MHz |
| 20 | 3 | 9,181 | 11,713 | 21 | 268 | 115.7 MHz | 193.6 MHz | 188.8 MHz |
| 21 | 1 | 9,164 | 11,713 | 21 | 268 | 114.2 MHz | 184.4 MHz | 177.9 MHz |
| 21 | 2 | 9,164 | 11,713 | 21 | 268 | 114.0 MHz | 171.1 MHz | 185.0 MHz |
| 21 | 3 | 9,164 | 11,713 | 21 | 268 | 110.3 MHz | 181.6 MHz | 206.4 MHz |

Synthesis of run 2 gives 5,889 LUT4, 462 CCU2C and 266 TRELLIS_DPR16X4 (9,271 LUT4 and 489 CCU2C in run 1). Of the 21 EBRs, 17 hold the statistics, 2 the read-ahead lines and 2 the error log. About half of the flip-flops are the held and destination copies of the four `toggle_handshake` crossings (1,632, 624, 196 and 51 bits).

## Run 1

The register block alone took 6,631 LUT4. Its writes to the per-queue and per-port settings used part-selects with a variable index (for example `dring_base[23 * write_queue +: 23]`), and its status reads did the same on the 256-bit inputs, so yosys built shifters over the whole vectors. Both now use a loop over the queues or ports with a compare of the index, and the status inputs are viewed as arrays, which brought the block to 3,190 LUT4.

The host100 path of run 1 ran from the counter of the HOST_IF_RESET pulse through the interface reset into the start decode of the bus, the shared LUT RAM address of the register block, the doorbell and lock compares, the choice of the error log entry and into the ECC handshake of the statistics engine:

```
run 1, seed 1, host_clock
Info:   clk-to-q  0.40  0.40 Source registers.host_reset_count_TRELLIS_FF_Q_2.Q
Info:                          Sink bus.cs_q_LUT4_C.D
Info:                          Sink registers.table_address_LUT4_Z_5.D
Info:                          Sink registers.queue_high_table.0.1_DO_1_LUT4_C_Z_LUT4_Z_D_CCU2C_A1_CIN...
Info:                          Sink statistics.ecc_flags_LUT4_C_Z_LUT4_Z_1.D
Info:                          Sink registers.log_entry_LUT4_Z_30_D_LUT4_D_1_C_LUT4_B_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z.D
```

For run 2 the bus start no longer depends on the reset, the chosen error log entry is registered and written a cycle later, and ECC, PLL and clock events are accepted only in a cycle without a register write. On sys125 the head of the request crossing is now held in a register, because the pop of run 1 went from the crossing's LUT RAM through the kind decode into the clock enables of the write buffer (8.2 ns).

## Run 2 and what remains

The host100 path is now the register write stage alone, 19.2 ns from the input register of LAD:

```
run 2, seed 1, host_clock
Info:   clk-to-q  0.40  0.40 Source bus.lad_q_TRELLIS_FF_Q_6.Q
Info:                          Sink registers.table_address_LUT4_Z_5.D
Info:                          Sink registers.index_entry_LUT4_Z_D_LUT4_C_D_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z.D
Info:                          Sink statistics.nak_counters.0.8_DO_LUT4_Z_1_D_CCU2C_A0_S0_CCU2C_A0_COUT...
Info:      setup  0.00 19.20 Source registers.doorbell_word_TRELLIS_FF_Q_19.CE
Info: 3.10 ns logic, 16.10 ns routing
```

The address of the LUT RAM tables is shared by the read stage and the write stage, and its read-stage side comes from the address-phase register through the start decode. The write stage then reads the tables, selects the queue's status through a 16-way multiplexer, subtracts and compares the doorbell indexes, compares the locked fields and drives the clock enables of about 2,000 setting flip-flops. The next attempt must give the write stage its own registered table address and split the checks from the updates into two cycles. The effect of a write then comes one cycle later inside the unit, which no bus access can observe.

The sys125 path (6.8 ns against 6.0 ns) goes from the pointer of the record invalidation queue through the pending invalidation, the read issue and the ready of the read port into the reset of the channel's beat counter. Registering the pending invalidation and the read issue should remove it.

Neither fix has been made or run. The read-ahead (1,229 LUT4) and the status multiplexers of the register block are the next candidates for the LUT count. The input paths from ADS_N, CS_N and BLAST_N into the READY_N registers are not timed here, because an out-of-context run has no pins.

## Runs 3 to 8

Runs 3 to 8 restructure the unit at the paths that run 2 found. Each was run with the unchanged script on seeds 1 to 3 side by side, after the smoke test had passed (seed 1 after every change, seeds 1 to 3 on most of them and on the RTL of run 8) and `verilator --lint-only -Wall` of `host_target` was clean.

The register write of run 2 decided everything in one cycle from the input register of LAD. A write beat now passes three stages. In the cycle in which it completes, its address is decoded into one-hot selects of the global registers, the port entries and the queue registers, and the status of the addressed queue is registered. The next cycle runs the checks from flip-flops and registers their results as update enables, and the cycle after that applies them. Bus latencies are unchanged, since a write still completes in cycle 2 and its effect is visible to a read that starts at the earliest legal cycle. HOST_IF_RESET and the doorbell request stay in the check stage, so their timing is that of run 2. An ENABLE set by a QUEUE_CONFIG beat is forwarded to the lock check of the DRING_BASE and CRING_BASE beat after it. The shared LUT RAM address of run 2 is gone: the read-back tables are split per register and read by stage 1 of a read only, and the checks read a second copy at their registered queue number. The doorbell limit uses one carry chain instead of two, and the error log event is chosen in the update stage from registered causes.

Register reads keep their stage-1 group words in registers (run 3), and from run 8 the queue group registers the whole row of the addressed queue so that the beat is selected in stage 2. In an idle cycle the register address comes straight from the address-phase register.

From run 4 on, the host100 limit lay in the read-ahead, first in the choice of stream (two 21-bit subtractions, run 4) and then in the fetch decision (a 64-way slot lookup feeding the posting queue, run 5) and the match of returned beats. The stream is now found by comparing the upper block bits with the base or the base plus 8, the window moves in cycle 2, fetches are decided one cycle before they are taken, returned beats are registered and matched slot by slot, and the output register takes a request only when it is empty. A read-ahead hit is still on the bus in cycle 4.

On sys125 the read issue now takes the pending invalidation from a register, the read queue keeps its channel bit and a registered count, the request head carries its kind one-hot, the doorbell crossing counts as full for a cycle after each doorbell, the gather buffer has a registered empty flag, and the commit compares are registered.

The quasi-static settings now cross to core90 as one held bus of 1,683 bits, and the queue status and the command result cross back as one bus of 820 bits. The word-at-a-time handshake was not built. The held copies cost flip-flops but only 3 LUT4 per handshake in synthesis, and the only source with a free read port for a scan would be the 1,632 setting flip-flops through a 16-way multiplexer, so it would add LUTs. That judgement is an estimate and was not synthesized.

| | Run 2 (before) | Run 8 (after) |
|---|---|---|
| host100, seeds 1 / 2 / 3 | 52.1 / 52.2 / 53.4 MHz | 101.8 / 103.2 / 102.4 MHz |
| sys125, seeds 1 / 2 / 3 | 146.2 / 152.0 / 143.3 MHz | 149.2 / 160.8 / 160.7 MHz |
| core90, seeds 1 / 2 / 3 | 197.3 / 185.3 / 202.3 MHz | 210.7 / 178.9 / 187.5 MHz |
| LUT (TRELLIS_COMB) | 8,631 | 8,452 |
| FF | 10,066 | 10,648 |
| host100 critical path | register write stage, 19.2 ns | several at 9.7 to 9.8 ns |

The best host100 figure is 105.2 MHz (run 7, seed 1), and in run 8 the limit is spread over three units:

```
run 8, seed 1, host_clock
Info:   clk-to-q  0.40  0.40 Source bus.lad_q_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  9.83 Source statistics.nak_counters.1.13$DPRAM_COMB1.WD
Info: 1.84 ns logic, 7.99 ns routing
run 8, seed 2, host_clock
Info:   clk-to-q  0.40  0.40 Source registers.config_written_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  9.69 Source registers.doorbell_word_TRELLIS_FF_Q_8.CE
Info: 2.02 ns logic, 7.67 ns routing
run 8, seed 2, sys_clock
Info:                          Sink memory.read_queue.0.6$DPRAM_COMB1.B
Info:                          Sink read_valid_LUT4_Z.B
Info:      setup  0.00  6.22 Source memory.queue_full_TRELLIS_FF_Q.DI
```

The first host100 path runs from the address-phase register through the stage-1 read enable of the statistics into the engine's read, modify and write of the NAK counters. The second is the check stage, from the check copy of the configuration through the doorbell limit into the enable of the doorbell word. Routing is about 80% of both. The sys125 limit is the read issue, from the LUT RAM of the read queue through `read_valid` and the controller's `read_ready` into the read queue count. Next candidates are a registered head of the read queue in sys125, a statistics engine that yields to a bus read one cycle later, and a doorbell limit compare registered apart from the doorbell word.

The LUT count fell by 179 only. Most of the unit's LUTs are read multiplexers and the read-ahead slot state. In a synthesis that keeps the hierarchy, `host_registers` of run 8 takes 3,006 LUT4 and `host_read_ahead` 1,311. On the RTL of run 3, tying every read word to 0 took `host_registers` from 3,024 to 1,202 LUT4, and tying only the port word to 0 took it to 2,202, so the multiplexer of the 896 bits of port and transmit counters costs about 800 LUT4 by itself.

Not checked: the read-ahead with two streams read alternately and with invalidations during a window move, a QUEUE_CONFIG with ENABLE followed in the same burst by a changed DRING_BASE, and the doorbell limit at exactly 2^n and 2^n + 1 descriptors. The smoke test covers none of them. The new doorbell compare was checked against the old one by 200,000 random cases in a short script that is not kept. No run was made on the synthesized netlist.

## Runs 9 to 13

Run 8 was first repeated with the unchanged script and RTL, and it gave the same figures on all three seeds, so it is the baseline below. Every later run used the unchanged script on seeds 1 to 3 side by side. Before each run the smoke test passed on seeds 1, 2 and 3 and `verilator --lint-only -Wall` of `host_target` was clean.

The statistics engine no longer looks at the bus read in the cycle of that read. It issues its block RAM read from its own state, and a register tells it one cycle later whether the bus took the port, in which case it reads again. Its write waits while the bus reads the same word, since the block RAM gives undefined read data on that collision, and the NAK counters are updated in the write cycle from the engine's own registers. A statistics read still has beat 0 in cycle 3, because the interface allows a register read no wait state. Every statistics read now returns 0 until STATS_READY, which keeps the clear pointer compare out of the read.

The doorbell limits are registered in the decode stage, with the QUEUE_CONFIG of two beats before forwarded from the update stage, and the checks drive only the doorbell request. The doorbell word is loaded on every DRING_PRODUCER beat. From run 10 the lock checks take the stored configuration and bases from the read port of the read-back tables in the decode stage, so the check copies of those three tables are gone (RAMW 274 to 257). In sys125 the head of the read queue is shown ahead in an issue register (run 9), which is loaded only while it is empty (run 11), and whether each channel has a beat waiting is registered (run 12). The read-ahead registers the valid and pending bits of the four slots that an access can use (run 10), and the slot of a returned beat is registered one-hot (run 12).

The address-phase register is copied for the register block, the statistics and the read-ahead. In run 9 the keep attribute sat on the registers and yosys still merged the copies into one flip-flop per bit. From run 10 it sits on each `always` block, and the netlist has three flip-flops on each of LAD[15:3]. The plain `lad_q` is merged into one of them. Run 13 also copies `idle` for the two address multiplexers, which did not move the figures beyond the spread of the seeds.

A trial of `--router router2` on the RTL of run 11, made with a copy of the script under build/, gave 72 to 86 MHz for host100, 121 to 139 MHz for sys125 and 115 MHz for core90 on seed 3, so the script keeps the default router.

| | Run 8 (before) | Run 13 (after) |
|---|---|---|
| host100, seeds 1 / 2 / 3 | 101.8 / 103.2 / 102.4 MHz | 104.2 / 110.0 / 108.8 MHz |
| sys125, seeds 1 / 2 / 3 | 149.2 / 160.8 / 160.7 MHz | 162.8 / 158.2 / 152.3 MHz |
| core90, seeds 1 / 2 / 3 | 210.7 / 178.9 / 187.5 MHz | 191.9 / 194.0 / 203.1 MHz |
| LUT (TRELLIS_COMB) | 8,452 | 8,263 |
| FF | 10,648 | 10,732 |
| LUT RAM (RAMW) | 274 | 257 |
| host100 critical path | statistics NAK counters, doorbell word enable, 9.7 to 9.8 ns | register read stage 1 and doorbell limit, 9.1 to 9.6 ns |
| sys125 critical path | read queue through `read_valid` and `read_ready`, 6.2 ns | return crossing full flag into `have_a` and `have_b`, 6.1 to 6.6 ns |

Neither of the two host100 paths that run 8 named appears among the limits now. What remains is spread over the stage 1 read of the register block, the decode stage and the posting queue, with about 80% of each path in routing:

```
run 13, seed 1, host_clock
Info:   clk-to-q  0.40  0.40 Source bus.idle_of_registers_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.60 Source registers.cring_limit_TRELLIS_FF_Q_4.M
Info: 2.02 ns logic, 7.58 ns routing
run 13, seed 2, host_clock
Info:   clk-to-q  0.40  0.40 Source bus.register_offset_TRELLIS_FF_Q_4.Q
Info:                          Sink registers.port_low_table.0.0_DO_2_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.D
Info:      setup  0.00  9.09 Source registers.port_word_q_TRELLIS_FF_Q_61.DI
Info: 1.84 ns logic, 7.26 ns routing
run 13, seed 3, host_clock
Info:   clk-to-q  0.40  0.40 Source registers.host_reset_count_TRELLIS_FF_Q_2.Q
Info:      setup  0.27  9.19 Source bus.skid.0.20$DPRAM_COMB3.WRE
Info: 2.28 ns logic, 6.91 ns routing
run 13, seed 3, sys_clock
Info:   clk-to-q  0.40  0.40 Source return_crossing.pointer_sync[4].write_to_read.data_in_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.56 Source memory.have_b_TRELLIS_FF_Q.DI
Info: 2.02 ns logic, 4.55 ns routing
```

Run 12, seed 1, was limited at 8.76 ns by `idle` through the register address into the 32-way selection of the index written flags and the reset of `queue_index_row`. This is the third attempt on these targets, and host100 and sys125 stay open with the best figures given at the top.

The LUT count fell by 189 only. The multiplexer of the 896 bits of port and transmit counters was not changed. Any selection of one 64-bit beat from 896 parallel input bits takes at least 832 two-input selections, which is about what it costs now. Neither a port group registered a cycle ahead nor a scanned copy in LUT RAM makes it smaller, because both still select among all 896 bits. It can shrink only if the counters reach the unit narrower, for example one word at a time from each port into a LUT RAM here, and that changes the `port_counters` interface, whose source does not yet exist. The read-ahead slot state was not reduced either. In a synthesis that keeps the hierarchy, `host_registers` of run 13 takes 2,950 LUT4 (3,006 in run 8) and `host_read_ahead` 1,454 (1,311), the increase being the four-slot registers.

The smoke test gained two checks. One reads connection 9 while 40 events change its counters, and in a run with a probe under build/ it exercised 18 held writes and 28 repeated engine reads. The other is a QUEUE_CONFIG with ENABLE and a new ring size followed in the same burst by a DRING_PRODUCER, and the doorbell limit at exactly 2^n and 2^n + 1 descriptors. Copies under build/ without the forwarding and without the write hold each failed it. No latency that the test checks was changed. Not checked: the read-ahead with two streams read alternately and with invalidations during a window move, the read issue register under a data-path reset with reads queued, and any run on the synthesized netlist.

## Run 14

Run 14 follows three failures that the unit testbench in `tests/host_unit` found on the RTL of run 13. A write of HOST_IF_RESET held the bus target in reset in cycles k+2 to k+17 after its beat k instead of k+1 to k+16, so an address phase in cycle k+17 had no READY_N in its cycle 1. The beat after a HOST_IF_RESET beat in the same burst still completed. And after a data-path reset READY_N went unknown for an SDRAM read whose address phase fell in the reset, because the read-ahead ignored that address phase and its access registers had never been loaded. On hardware the same read would have been served from the address of the access before it.

The reset must start in the cycle in which the next beat of a burst would complete, which is before the beat's data reach the input registers. The bus target now recognizes the HOST_IF_RESET beat from the LAD[1] and LBE_N[3:0] pins, as it already did with BLAST_N. The beat clears the READY_N register through its reset input and sets one flip-flop, `host_reset`, which holds the window for 16 cycles and leaves the unit as `register_host_reset`. The register block no longer counts the window. ADS_N reads high in its input register during a reset, so an address phase in the last cycle of a reset is ignored. The read-ahead takes an access even in reset and keeps the address and beat position of a running access through a data-path reset, and every register that reaches READY_N, its enable, the LAD enable or the bus state got a synchronous reset.

Flattened, these changes let yosys fold the pins deep into the state logic. In a trial synthesis under build/ without the module BLAST_N reached the LAD enable through seven LUT levels and READY_N through six. The pin terms are therefore built in `host_bus_pins`, a module with the keep_hierarchy attribute. The levels below come from the synthesized netlists of runs 13 and 14, counted from each input pin to the flip-flops that it reaches, apart from its own input register.

| Pin | Run 13 | Run 14 |
|---|---|---|
| BLAST_N to READY_N | 3 | 1 |
| BLAST_N to the LAD enable | 4 | 2 |
| BLAST_N to the access state and `idle` | 2 to 3 | 2 |
| BLAST_N to the copies of `idle` for the address multiplexers | 3 | none |
| ADS_N and CS_N to the READY_N enable | 2 | 1 |
| LAD[1] and LBE_N[3:0] to the reset of READY_N and `host_reset` | none | 1 to 2 |

The timing run used the unchanged script on seeds 1 to 3 side by side. On the same RTL, `make -C tests/host_unit` passed all 29 tests and caught its six planted faults with HOST_SEED 1, 2 and 3, `tests/host/run.sh` passed seeds 1, 2 and 3, and `make lint` was clean. Run 13 was repeated first with the same script and gave exactly its recorded figures. Because the sys125 figures fell although no sys125 logic changed, both RTLs were also placed on seeds 4 to 9 through the SEEDS setting of the script, the RTL of run 13 from a copy under build/.

| | Run 13 (before) | Run 14 (after) |
|---|---|---|
| host100, seeds 1 / 2 / 3 | 104.2 / 110.0 / 108.8 MHz | 106.2 / 115.6 / 107.4 MHz |
| sys125, seeds 1 / 2 / 3 | 162.8 / 158.2 / 152.3 MHz | 145.6 / 146.0 / 150.4 MHz |
| core90, seeds 1 / 2 / 3 | 191.9 / 194.0 / 203.1 MHz | 193.3 / 182.5 / 190.5 MHz |
| host100 over seeds 1 to 9, lowest / median / highest | 104.2 / 107.0 / 111.5 MHz | 106.2 / 107.9 / 115.6 MHz |
| sys125 over seeds 1 to 9, lowest / median / highest | 144.9 / 160.3 / 168.4 MHz | 145.4 / 150.1 / 158.2 MHz |
| LUT (TRELLIS_COMB) | 8,263 | 8,302 |
| FF | 10,732 | 10,738 |

host100 is no worse. Its limit moved into the read-ahead, with about 80% of each path in routing:

```
run 14, seed 2, host_clock
Info:   clk-to-q  0.40  0.40 Source read_ahead.fill_next_1_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.65 Source read_ahead.request_valid_TRELLIS_FF_Q.DI
Info: 2.02 ns logic, 6.63 ns routing
run 14, seed 1, sys_clock
Info:   clk-to-q  0.40  0.40 Source return_crossing.pointer_sync[3].write_to_read.data_in_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.87 Source memory.have_b_TRELLIS_FF_Q.DI
Info: 2.02 ns logic, 4.85 ns routing
```

**sys125 is worse.** Its median over nine seeds fell by 10 MHz. The path is the one of run 13, from the full flag of the return crossing into `have_a` and `have_b`, with the same 2.02 ns of logic, and only its routing grew (4.6 to 4.9 ns on seeds 1 to 3 against 4.1 to 4.6 ns). Two copies under build/ were placed on seeds 1 to 9 to find the cause. With initial values in place of the new resets of the read-ahead the sys125 median was 152.1 MHz, and with the read-ahead of run 13 and only the bus changes it was 155.1 MHz. Neither recovers run 13, so the loss follows the placement of the changed host100 logic next to the crossing, not one change. It was not fixed. A registered almost-full flag of the return crossing would take the crossing's pointer compare out of this path.

Not checked: any pin path in a routed design, since the out-of-context run has no pins, so whether two LUT levels fit the assumed 4.0 ns is open. The full-device flow was not run with the new module, and a step that reads its synthesized netlist as one flat module meets `host_bus_pins` as a cell.

## Runs 15 to 20

Run 15 repeats the script on commit eb833b5, whose host RTL is that of commit 00a4e3a with the read-ahead fix that run 14 did not time. Runs 16 to 20 time working copies of the RTL under build/ with the unchanged script on seeds 1 to 3 side by side, and run 20 is the RTL of the commit that adds this record. Each copy passed the smoke test on seeds 1 to 3 and `verilator --lint-only -Wall` of `host_target` before it was timed. Besides the timing changes below, runs 16 to 19 carry the core register window and the core events, whose LUTs were not counted apart.

Run 15 was limited by the paths that run 14 named, and by the error log's block RAM:

```
run 15, seed 2, host_clock
Info:   clk-to-q  0.40  0.40 Source read_ahead.request_slot_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.68 Source read_ahead.access_pending_TRELLIS_FF_Q.DI
Info: 2.30 ns logic, 6.38 ns routing
run 15, seed 3, host_clock
Info:   clk-to-q  4.26  4.26 Source registers.log_memory.0.0.DOB16
Info:      setup  0.00  8.72 Source registers.global_word_q_TRELLIS_FF_Q_61.DI
run 15, seed 2, sys_clock
Info:   clk-to-q  0.40  0.40 Source return_crossing.pointer_sync[2].read_to_write.data_out_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.73 Source memory.record_read_pointer_TRELLIS_FF_Q_DI_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
run 15, seed 3, sys_clock
Info:   clk-to-q  0.40  0.40 Source memory.own_transfer_a_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  6.23 Source memory.committed_a_TRELLIS_FF_Q.DI
```

The changes, in the order of the runs:

- Run 16. The return crossing takes its full flag from a sys125 register that rises at 15 of 16 entries, and beats are pushed from their own flags, so neither the synchronized read pointer nor the record queue reaches the beat counters and `invalidate_ready`. The commit distance is registered before its compare. The read-ahead's group registers select their four slots from the slot registers and apply the changes of the cycle to the group alone, instead of selecting from the 64-bit next state, and each stream keeps the offset of its next fill in a 6-bit register instead of subtracting 23-bit line addresses. The doorbell limit masks are kept in LUT RAM beside the configuration instead of being shifted after the table read. The statistics and read-ahead block RAM words enter the LAD register through one gate.
- Run 17. The global and port words are registered with a select flag applied in stage 2 instead of a synchronous reset of 64 registers from the address decode, and the LUT RAM tables and the queue status take their address from a copy of the address multiplexer.
- Run 18. The error log head is merged into the LAD register apart from the other words. Runs 16 and 17 registered the head for stage 2, but yosys maps that register into the block RAM as a synchronous read, whose output leaves 4.26 ns after the edge, so the RAM still fed the register words (run 17, seed 1, 9.24 ns into the LAD register). The sys125 write pop is decoded from its own flags.
- Run 19. The READY_N terms of a running access no longer pass through the start decode: the DRING_PRODUCER beat is found from registered flags like the window halves, and the window wait of the start is taken apart. The written flag of the doorbell index gates its read-back in stage 2.

A trial after run 19, which loaded the window capture registers in every idle cycle instead of on the detection, gave 108.2 to 110.7 MHz for host100 and was dropped.

The unit testbench then failed `test_sdram_data` (unknown LAD data in an SDRAM beat) and `test_read_ahead` (lines fetched twice) on the RTL of run 19, while the smoke test passed it on seeds 1 to 3. The function that computes the read-ahead's group registers read signals that were not its inputs, and Icarus evaluates a function in a continuous assignment only when its inputs change, so the simulated group bits went stale. yosys builds the same logic either way. The function now takes every signal it reads as an input, both testbenches pass, and run 20 times that RTL. Its mapping differs from run 19 by 83 LUTs.

| | Run 15 (before) | Run 20 (after) |
|---|---|---|
| host100, seeds 1 / 2 / 3 | 114.7 / 115.2 / 114.7 MHz | 116.3 / 112.6 / 115.7 MHz |
| sys125, seeds 1 / 2 / 3 | 162.9 / 148.7 / 160.4 MHz | 187.3 / 187.5 / 193.6 MHz |
| core90, seeds 1 / 2 / 3 | 206.1 / 204.7 / 181.6 MHz | 178.5 / 180.1 / 188.8 MHz |
| LUT (TRELLIS_COMB) | 8,604 | 9,181 |
| FF | 10,807 | 11,713 |
| LUT RAM (RAMW) | 258 | 268 |

sys125 now passes on every seed. Its limit in run 20 is the issue register of the read queue into the reset of a beat counter, 5.3 ns against 6.0 ns. host100 moved by less than the spread of the seeds, which runs 16 to 18 show to be about 10 MHz for unchanged sys125 logic. Its limit is spread over the read-ahead, the log block RAM and the register block's stage 1, with about 80% of most paths in routing:

```
run 20, seed 1, host_clock
Info:   clk-to-q  0.40  0.40 Source read_ahead.settle_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.60 Source read_ahead.request_line_TRELLIS_FF_Q_3.M
Info: 1.84 ns logic, 6.77 ns routing
run 20, seed 2, host_clock
Info:   clk-to-q  4.26  4.26 Source registers.log_memory.0.0.DOB1
Info:      setup  0.00  8.88 Source bus.lad_out_TRELLIS_FF_Q_50.DI
Info: 5.16 ns logic, 3.72 ns routing
run 20, seed 3, host_clock
Info:   clk-to-q  0.40  0.40 Source bus.register_offset_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  8.64 Source registers.queue_status_row_TRELLIS_FF_Q_2.DI
Info: 1.84 ns logic, 6.80 ns routing
```

In the seed 2 path the log RAM output still passes five LUTs, because ABC merges the LAD merge with the read word that the window keeps, and does not know that the RAM output arrives late. A trial after run 20 put that merge into a module of its own with the keep_hierarchy attribute. It gave 110.7 to 111.9 MHz for host100, and 144.2 MHz for sys125 on seed 1 through the pop of the request head, whose logic it did not change, so it was dropped. The sys125 pass of run 20 therefore has little margin against placement. In run 19 the 32-way selection of the doorbell index written flags limited seed 3 (8.86 ns), and a data-path reset clears those flags all at once, so they cannot move into LUT RAM. host100 stays open after a fourth attempt. Not checked: any pin path, any run of the full device with these changes, and whether the window logic would place closer to the bus pins in the full device.

## Run 21

The smoke test gained a PORT_STATUS read whose window wait a data-path reset ends, and the RTL of run 20 returned the words of the next beat for it, because the reset lowered READY_N before the answer logic had put the beat's own words back. The wait now ends only through the answer logic, two cycles after the reset. Run 21 times that RTL with the unchanged script on seeds 1 to 3.

| | Run 20 | Run 21 |
|---|---|---|
| host100, seeds 1 / 2 / 3 | 116.3 / 112.6 / 115.7 MHz | 114.2 / 114.0 / 110.3 MHz |
| sys125, seeds 1 / 2 / 3 | 187.3 / 187.5 / 193.6 MHz | 184.4 / 171.1 / 181.6 MHz |
| core90, seeds 1 / 2 / 3 | 178.5 / 180.1 / 188.8 MHz | 177.9 / 185.0 / 206.4 MHz |
| LUT (TRELLIS_COMB) | 9,181 | 9,164 |

The change is within the spread of the seeds. The host100 limits are the paths of run 20:

```
run 21, seed 1, host_clock
Info:   clk-to-q  0.40  0.40 Source bus.register_offset_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.76 Source registers.port_word_q_TRELLIS_FF_Q_36.DI
run 21, seed 2, host_clock
Info:   clk-to-q  0.40  0.40 Source bus.ahead_lad_q_TRELLIS_FF_Q_10.Q
Info:      setup  0.00  8.77 Source bus.window_word_TRELLIS_FF_Q_46.CE
run 21, seed 3, host_clock
Info:   clk-to-q  4.26  4.26 Source registers.log_memory.0.0.DOB0
Info:      setup  0.00  9.06 Source bus.lad_out_TRELLIS_FF_Q_49.DI
```

## Registered ports, on the RTL of commit eb833b5

From commit abd3c7a the target is placed inside a generated wrapper that registers every port in its own clock (table `syn/ports/host_target.csv`, checked against the netlist by `scripts/ooc_wrapper.py`), so paths that start or end at a port are timed too. `sdram_ready_a` and `sdram_ready_b` are listed on sys125, and `context_ready`, `clock_present` and `interrupt_toggle` on core90, the clocks that drive them at the top level, and each crosses into host100 through two flops. `pll_lock` and `phy_int_n` have no source clock and are registered on host100. Both methods were run on the RTL of commit eb833b5, which has the read-ahead fix of commit 00a4e3a that run 14 did not have, on seeds 1 to 3 with one thread each. These figures are the baseline of that RTL, which other branches are changing.

| Figure | Ports not registered | Ports registered |
|---|---|---|
| host100, seed 1 / 2 / 3 (133 MHz target) | **114.7 / 115.2 / 114.7 MHz** | **106.5 / 110.8 / 108.8 MHz** |
| sys125, seed 1 / 2 / 3 (167 MHz target) | **162.9 / 148.7 / 160.4 MHz** | **143.5 / 143.2 / 147.1 MHz** |
| core90, seed 1 / 2 / 3 (120 MHz target) | 206.1 / 204.7 / 181.6 MHz | 191.5 / 190.7 / 177.9 MHz |
| TRELLIS_COMB, TRELLIS_FF, LUT RAM, EBR | 8,604, 10,807, 258, 21 | 8,604, 15,760, 258, 21 |

Both methods miss host100 and sys125 on every seed. With registered ports the target loses 4 to 9 MHz on host100 and 2 to 19 MHz on sys125. The 4,953 port registers spread the unit further, and the limiting paths are still internal. On host100 they are `bus.state` into `lad_drive` (9.39 ns, 7.02 ns routing), `bus.idle_of_registers` into the reset of `dring_limit` (9.02 ns) and the read-ahead's `request_slot` into `start_pending_1` (9.19 ns). On sys125, seeds 1 and 3 end in the full flag of the return crossing, which runs through `invalidate_ready` into the crossing's own write enable:

    Info:   clk-to-q  0.40  0.40 Source unit.return_crossing.pointer_sync[2].write_to_read.data_in_TRELLIS_FF_Q.Q
    Info:      logic  0.18  3.42 Source unit.invalidate_ready_LUT4_Z.F
    Info:      logic  0.18  5.77 Source unit.return_crossing.write_accept_LUT4_Z.F
    Info:      setup  0.27  6.97 Source unit.return_crossing.memory.0.17$DPRAM_COMB3.WRE
    Info: 1.92 ns logic, 5.05 ns routing

This is the host side of the sys125 path of the full device. Seed 2 ends in `memory.own_transfer_a` into `committed_a` (6.98 ns).

## Run on the current port table

The table now lists the core register window, the core events and `inject_done` on core90. `core_interrupt_toggle`, `port_calibrating` and `link_up` come from core90 and feed only host100 two-flop synchronizers, so they are listed on core90 with a crossing into host100, as the first check of the new table showed. `syn/ooc_host.sh` ran on commit 1031841, whose RTL is that of commit d20400a, once per seed with `SEEDS` set to 1, 2 and 3 (seed 3 with its own `OUT_DIR`; its netlist differs from the others in the source path attributes only), one thread each, and failed on every seed. The host read path is still being changed on another branch, so these figures hold for that commit only.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| host100 (133 MHz) | **109.1 MHz** | **112.1 MHz** | **112.7 MHz** |
| sys125 (167 MHz) | 183.2 MHz | 172.0 MHz | **151.4 MHz** |
| core90 (120 MHz) | 176.0 MHz | 187.6 MHz | 187.2 MHz |

nextpnr places 9,196 TRELLIS_COMB, 16,777 TRELLIS_FF (port registers included), 21 EBRs and 268 LUT RAM cells on every seed. Synthesis of the target alone gives 6,606 LUT4, 390 CCU2C, 268 TRELLIS_DPR16X4, 11,723 TRELLIS_FF and 21 DP16KD.

**host100 misses on every seed and sys125 on seed 3.** The host100 limits are register reads, from the bus's decoded offset into the read word registers of `host_registers`. Seed 1 ends in the global word:

    Info:   clk-to-q  0.40  0.40 Source unit.bus.register_offset_TRELLIS_FF_Q_1.Q
    Info:      logic  0.18  1.48 Source unit.registers.address_LUT4_Z_12.F
    Info:      logic  0.18  6.40 Source unit.registers.sweep_enable_LUT4_B_Z_LUT4_Z_D_LUT4_Z.F
    Info:      setup  0.00  9.17 Source unit.registers.global_word_q_TRELLIS_FF_Q_63.DI
    Info: 1.84 ns logic, 7.33 ns routing

Seeds 2 and 3 end in `port_word_q`, through the table address and the port table read (8.92 and 8.87 ns, about 7.0 ns routing). The sys125 miss of seed 3 is no longer the return crossing's full flag but the write gather, from `gather_count` through `write_last` into the enable of `own_transfer_a`:

    Info:   clk-to-q  0.40  0.40 Source unit.memory.gather_count_TRELLIS_FF_Q_1.Q
    Info:      logic  0.18  2.43 Source unit.write_last_LUT4_Z.F
    Info:      setup  0.00  6.61 Source unit.memory.own_transfer_a_TRELLIS_FF_Q_6.CE
    Info: 1.48 ns logic, 5.13 ns routing

The worst sys125 path of seed 2 starts at the port register of `read_data_tag_a` and ends in `memory.have_a` (5.81 ns).

## Queue RAM of the statistics, on commit 9c562e0

Commit 9c562e0 gives the queue field of the statistics its own block RAM, written by every OPEN in the cycle it ends, and removes the engine's pending OPEN. `syn/ooc_host.sh` ran on that RTL and on the RTL of commit 07bf14c before it, with `SEEDS` set to 1 and then 2, one nextpnr at a time, one thread each. Seed 3 was not run. Every run failed the script, as on commit 07bf14c.

| Figure | Commit 07bf14c | Commit 9c562e0 |
|---|---|---|
| host100, seed 1 / 2 (133 MHz target) | **111.4 / 110.0 MHz** | **112.7 / 110.1 MHz** |
| sys125, seed 1 / 2 (167 MHz target) | **132.8 / 130.1 MHz** | **129.9 / 131.3 MHz** |
| core90, seed 1 / 2 (120 MHz target) | 190.9 / 161.4 MHz | 168.5 / 155.1 MHz |
| TRELLIS_COMB, TRELLIS_FF, LUT RAM, EBR | 10,028, 17,031, 306, 21 | 9,935, 17,009, 306, 21 |
| LUT4 and CCU2C of the target alone | 7,170 and 402 | 7,077 and 402 |

The change moves host100 and sys125 by less than the spread of the seeds, and no limiting path passes through the statistics. The host100 limits of commit 9c562e0 are a read-ahead line into the LAD output register (seed 1) and the decoded offset into `cring_limit` (seed 2):

    Info:   clk-to-q  4.10  4.10 Source unit.read_ahead.lines.memory.0.0.DOA12
    Info:      setup  0.00  8.87 Source unit.bus.lad_out_TRELLIS_FF_Q_11.DI
    Info: 5.00 ns logic, 3.87 ns routing

Note that sys125 reaches only 130 to 133 MHz on both commits, against 172 to 183 MHz in the run on the port table above. That fall came with the host read path of commit d5f1f1e and was not examined here.

## Command result cleared by the device reset, on commits b2d69da and bbe84c0

Commit b2d69da clears `result_word` of `host_core` with the new core90 port `device_reset_core`, which puts a synchronous reset on its 196 flip-flops and adds one port register. `syn/ooc_host.sh` ran on that RTL with `SEEDS` set to 1 and then 2 (seed 2 with its own `OUT_DIR`), one thread each. Commit bbe84c0 then makes `host_registers` load its command sequence number from the kept result during a data-path reset, and the script ran on that RTL with seed 1 only. Seed 3 was not run on either. The host RTL and the scripts of commit 9c562e0 are those of the base of the change, so its figures in the section above serve as the comparison. Every run failed the script on host100 and sys125, as on commit 9c562e0.

| Figure | Commit 9c562e0 | Commit b2d69da | Commit bbe84c0 |
|---|---|---|---|
| host100, seed 1 / 2 (133 MHz target) | **112.7 / 110.1 MHz** | **106.6 / 107.9 MHz** | **107.7 MHz** / not run |
| sys125, seed 1 / 2 (167 MHz target) | **129.9 / 131.3 MHz** | **124.2 / 126.5 MHz** | **129.2 MHz** / not run |
| core90, seed 1 / 2 (120 MHz target) | 168.5 / 155.1 MHz | 165.1 / 200.1 MHz | 172.4 MHz / not run |
| TRELLIS_COMB, TRELLIS_FF, LUT RAM, EBR | 9,935, 17,009, 306, 21 | 9,973, 17,010, 306, 21 | 9,922, 17,010, 306, 21 |
| LUT4 and CCU2C of the target alone | 7,077 and 402 | 7,115 and 402 | 7,064 and 402 |

On seed 1 of commit b2d69da the core90 limit is the clock enable of `result_word`, which also carries the reset, from the lane select of the running command:

    Info:   clk-to-q  0.40  0.40 Source unit.core.lane_TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.06 Source unit.core.result_word_TRELLIS_FF_Q_132.CE
    Info: 1.12 ns logic, 4.94 ns routing

That leaves 2.3 ns of slack at 120 MHz. On commit bbe84c0 the core90 limit moves to the settings crossing (5.80 ns). On commit b2d69da host100 and sys125 lose 2 to 6 MHz on both seeds although the change adds no logic in either domain. Their limits are paths that the change does not touch: the decoded register offset into the reset of `global_word_q` (seed 1, 9.39 ns with 7.26 ns routing) and the read-ahead's `request_slot` into `generation_2` (seed 2) on host100, and `sent_b` into the reset of `stale_a` of `host_memory` (7.91 to 8.05 ns) on sys125. The loss is therefore taken to come from placement, but no run separated it from the change. The two flip-flops of the sequence number that commit bbe84c0 changes are not on any limiting path.

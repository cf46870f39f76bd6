# Resources per module

The table below is the resource count of the RTL of commit eb833b5 (the script ran on commit db165b5, whose RTL is the same) before the changes of the other branches. You make it again with `make module-table`, which runs `scripts/module_table.py` and writes `build/module_table/module_table.md`. Everything from the first table to the section on what dominates was written by that script.

The script synthesizes every file under `rtl/` twice with yosys 0.69 and `synth_ecp5 -nowidelut`. The first run keeps every instance of the top level as its own module and flattens everything inside it, so each unit is mapped as in its out-of-context run, and its count is the one that is compared with the estimates of doc/architecture.rst. The second run maps every module alone (`-noflatten`), which splits a unit into its submodules. LUT RAM is TRELLIS_DPR16X4 and EBR is DP16KD. Logic counts LUT positions, one per LUT4, two per CCU2C and four per LUT RAM cell. nextpnr reports more (56,162 TRELLIS_COMB in the pack of the flat netlist against 52,118 positions), because its packer adds a feed-through LUT in front of some flip-flops. `core_register_window` has no cells left after synthesis in either run and is not listed.

No optimization crosses a kept module boundary, so logic behind an output that the top level leaves unused, or behind an input that it ties to a constant, stays in these counts. The flat synthesis of `syn/synth_top.ys` removes it, which is why its total is lower.

| Synthesis | LUT4 | CCU2C | LUT RAM | FF | EBR | Logic |
|---|---|---|---|---|---|---|
| units kept | 42,131 | 3,777 | 937 | 44,719 | 166 | 53,433 |
| flat (`syn/synth_top.ys`) | 41,384 | 3,493 | 937 | 43,862 | 164 | 52,118 |

Other cells, not in the columns: $specify2, DCCA, DELAYF, EHXPLLL, IDDRX1F, ODDRX1F, TRELLIS_IO.

## Units against the estimates

| Unit | Instances | LUT4 | CCU2C | LUT RAM | FF | EBR | Logic | LUT estimate | Logic over estimate | EBR estimate |
|---|---|---|---|---|---|---|---|---|---|---|
| RGMII MAC, parser, CRC check, store-and-forward buffer | 4 | 2,656 | 1,160 | 104 | 5,596 | 32 | 5,392 | 16,800 | 0.32 x | 36 |
| ACK and selective-NAK builder | 1 | 1,447 | 107 | 94 | 1,277 | 4 | 2,037 | 2,500 | 0.81 x | 4 |
| Connection check and four-port arbiter | 1 | 981 | 262 | 0 | 1,323 | 2 | 1,505 | 2,000 | 0.75 x | 8 |
| Placement lane | 2 | 16,156 | 530 | 56 | 15,144 | 96 | 17,440 | 11,000 | 1.59 x | 96 |
| Descriptor prefetch and buffer pool manager | 1 | 1,815 | 205 | 39 | 1,039 | 7 | 2,381 | 2,500 | 0.95 x | 14 |
| Completion writer and interrupt moderation | 1 | 5,925 | 574 | 214 | 2,887 | 0 | 7,929 | 2,000 | 3.96 x | 4 |
| SDRAM controller and the payload mover | 3 | 5,456 | 254 | 172 | 4,975 | 4 | 6,652 | 4,400 | 1.51 x | 12 |
| Host bus target | 1 | 6,024 | 416 | 258 | 10,807 | 21 | 7,888 | 3,500 | 2.25 x | 22 |

## Instances

| Instance | Module | LUT4 | CCU2C | LUT RAM | FF | EBR | Logic |
|---|---|---|---|---|---|---|---|
| alder_rnic_top | (whole design) | 42,131 | 3,777 | 937 | 44,719 | 166 | 53,433 |
| alder_rnic_top | (own cells) | 169 | 160 | 0 | 388 | 0 | 489 |
| `acknowledge` | ack_builder | 1,447 | 107 | 94 | 1,277 | 4 | 2,037 |
| `arbiter` | port_arbiter | 981 | 262 | 0 | 1,323 | 2 | 1,505 |
| `channel_a_requests` | memory_arbiter | 351 | 0 | 0 | 227 | 0 | 351 |
| `channel_b_requests` | memory_arbiter | 351 | 0 | 0 | 227 | 0 | 351 |
| `clocks` | clock_reset | 71 | 66 | 0 | 163 | 0 | 203 |
| `host` | host_target | 6,024 | 416 | 258 | 10,807 | 21 | 7,888 |
| `host_io` | host_bus_io | 4 | 0 | 0 | 0 | 0 | 4 |
| `mover` | payload_mover | 2,864 | 196 | 160 | 2,271 | 0 | 3,896 |
| `placement[0].lane_unit` | placement_lane | 8,081 | 265 | 28 | 7,572 | 48 | 8,723 |
| `placement[1].lane_unit` | placement_lane | 8,075 | 265 | 28 | 7,572 | 48 | 8,717 |
| `pool` | descriptor_pool | 1,815 | 205 | 39 | 1,039 | 7 | 2,381 |
| `receive[0].monitor` | clock_monitor | 17 | 10 | 0 | 26 | 0 | 37 |
| `receive[0].receive_port` | rx_port | 664 | 290 | 26 | 1,399 | 8 | 1,348 |
| `receive[1].monitor` | clock_monitor | 17 | 10 | 0 | 26 | 0 | 37 |
| `receive[1].receive_port` | rx_port | 664 | 290 | 26 | 1,399 | 8 | 1,348 |
| `receive[2].monitor` | clock_monitor | 17 | 10 | 0 | 26 | 0 | 37 |
| `receive[2].receive_port` | rx_port | 664 | 290 | 26 | 1,399 | 8 | 1,348 |
| `receive[3].monitor` | clock_monitor | 17 | 10 | 0 | 26 | 0 | 37 |
| `receive[3].receive_port` | rx_port | 664 | 290 | 26 | 1,399 | 8 | 1,348 |
| `sdram_a` | sdram_controller | 1,296 | 29 | 6 | 1,352 | 2 | 1,378 |
| `sdram_b` | sdram_controller | 1,296 | 29 | 6 | 1,352 | 2 | 1,378 |
| `settings_scan` | port_settings_scan | 650 | 3 | 0 | 44 | 0 | 656 |
| `transmit[0].transmit_io` | rgmii_tx_io | 1 | 0 | 0 | 0 | 0 | 1 |
| `transmit[1].transmit_io` | rgmii_tx_io | 1 | 0 | 0 | 0 | 0 | 1 |
| `transmit[2].transmit_io` | rgmii_tx_io | 1 | 0 | 0 | 0 | 0 | 1 |
| `transmit[3].transmit_io` | rgmii_tx_io | 1 | 0 | 0 | 0 | 0 | 1 |
| `transmit_count_crossing` | toggle_handshake | 3 | 0 | 0 | 518 | 0 | 3 |
| `writer` | completion_writer | 5,925 | 574 | 214 | 2,887 | 0 | 7,929 |

## Submodules

These figures come from a second synthesis with `-noflatten`, in which every module is mapped alone. Logic that the unit's own mapping shares between submodules, or removes because an output is unused, is counted here, so a unit's submodules can add up to more than its figure above. Submodules of one type are grouped (n x means n instances together).

| Instance | Part | LUT4 | CCU2C | LUT RAM | FF | EBR | Logic |
|---|---|---|---|---|---|---|---|
| `acknowledge` | ack_builder, whole | 1,479 | 107 | 94 | 1,277 | 4 | 2,069 |
| `acknowledge` | own cells | 0 | 0 | 0 | 0 | 0 | 0 |
| `acknowledge` | ack_coalescer | 974 | 87 | 72 | 763 | 4 | 1,436 |
| `acknowledge` | ack_frame_crossing | 5 | 0 | 0 | 132 | 0 | 5 |
| `acknowledge` | ack_transmitter | 477 | 14 | 12 | 336 | 0 | 553 |
| `acknowledge` | async_fifo | 23 | 6 | 10 | 38 | 0 | 75 |
| `acknowledge` | 4 x sync_bit | 0 | 0 | 0 | 8 | 0 | 0 |
| `arbiter` | port_arbiter, whole | 1,045 | 262 | 0 | 1,353 | 2 | 1,569 |
| `arbiter` | own cells | 929 | 256 | 0 | 1,293 | 0 | 1,441 |
| `arbiter` | connection_enable | 116 | 6 | 0 | 60 | 2 | 128 |
| `clocks` | clock_reset, whole | 71 | 66 | 0 | 163 | 0 | 203 |
| `clocks` | own cells | 17 | 15 | 0 | 43 | 0 | 47 |
| `clocks` | 3 x pll_watch | 54 | 51 | 0 | 108 | 0 | 156 |
| `clocks` | 6 x sync_reset | 0 | 0 | 0 | 12 | 0 | 0 |
| `host` | host_target, whole | 6,393 | 416 | 258 | 11,182 | 21 | 8,257 |
| `host` | own cells | 7 | 0 | 0 | 0 | 0 | 7 |
| `host` | 5 x async_fifo | 103 | 18 | 73 | 158 | 0 | 431 |
| `host` | host_bus | 426 | 18 | 26 | 411 | 0 | 566 |
| `host` | host_core | 237 | 3 | 16 | 274 | 0 | 307 |
| `host` | host_memory | 268 | 32 | 64 | 304 | 0 | 588 |
| `host` | host_read_ahead | 1,831 | 81 | 0 | 784 | 2 | 1,993 |
| `host` | host_registers | 2,937 | 189 | 47 | 3,512 | 2 | 3,503 |
| `host` | host_statistics | 578 | 75 | 32 | 659 | 17 | 856 |
| `host` | 31 x sync_bit | 0 | 0 | 0 | 62 | 0 | 0 |
| `host` | 2 x toggle_handshake | 6 | 0 | 0 | 5,018 | 0 | 6 |
| `mover` | payload_mover, whole | 2,867 | 196 | 160 | 2,271 | 0 | 3,899 |
| `mover` | own cells | 1,554 | 132 | 74 | 1,479 | 0 | 2,114 |
| `mover` | async_fifo | 22 | 6 | 34 | 38 | 0 | 170 |
| `mover` | 2 x mover_pass | 1,291 | 58 | 52 | 754 | 0 | 1,615 |
| `placement[0].lane_unit` | placement_lane, whole | 12,968 | 263 | 28 | 8,384 | 48 | 13,606 |
| `placement[0].lane_unit` | own cells | 4,827 | 244 | 0 | 6,390 | 0 | 5,315 |
| `placement[0].lane_unit` | 48 x ebr_sdp | 1,264 | 0 | 0 | 1,904 | 48 | 1,264 |
| `placement[0].lane_unit` | lane_expire_queue | 86 | 6 | 14 | 73 | 0 | 154 |
| `placement[0].lane_unit` | lane_queue_config | 176 | 13 | 14 | 17 | 0 | 258 |
| `placement[0].lane_unit` | 27 x secded_72_64 | 6,615 | 0 | 0 | 0 | 0 | 6,615 |
| `placement[1].lane_unit` | placement_lane, whole | 12,960 | 263 | 28 | 8,384 | 48 | 13,598 |
| `placement[1].lane_unit` | own cells | 4,819 | 244 | 0 | 6,390 | 0 | 5,307 |
| `placement[1].lane_unit` | 48 x ebr_sdp | 1,264 | 0 | 0 | 1,904 | 48 | 1,264 |
| `placement[1].lane_unit` | lane_expire_queue | 86 | 6 | 14 | 73 | 0 | 154 |
| `placement[1].lane_unit` | lane_queue_config | 176 | 13 | 14 | 17 | 0 | 258 |
| `placement[1].lane_unit` | 27 x secded_72_64 | 6,615 | 0 | 0 | 0 | 0 | 6,615 |
| `pool` | descriptor_pool, whole | 1,830 | 205 | 39 | 1,039 | 7 | 2,396 |
| `pool` | own cells | 1,558 | 187 | 24 | 829 | 0 | 2,028 |
| `pool` | 2 x async_fifo | 41 | 6 | 15 | 60 | 0 | 113 |
| `pool` | descriptor_fetch | 29 | 0 | 0 | 58 | 0 | 29 |
| `pool` | 2 x handle_copy | 202 | 12 | 0 | 92 | 6 | 226 |
| `pool` | pool_ram | 0 | 0 | 0 | 0 | 1 | 0 |
| `receive[0].receive_port` | rx_port, whole | 686 | 290 | 26 | 1,399 | 8 | 1,370 |
| `receive[0].receive_port` | own cells | 1 | 0 | 0 | 1 | 0 | 1 |
| `receive[0].receive_port` | frame_parser | 354 | 256 | 0 | 524 | 0 | 866 |
| `receive[0].receive_port` | mac_rx | 78 | 0 | 0 | 48 | 0 | 78 |
| `receive[0].receive_port` | rgmii_rx_phy | 23 | 11 | 0 | 22 | 0 | 45 |
| `receive[0].receive_port` | store_forward | 224 | 23 | 26 | 260 | 8 | 374 |
| `receive[0].receive_port` | 2 x sync_reset | 0 | 0 | 0 | 6 | 0 | 0 |
| `receive[0].receive_port` | 2 x toggle_handshake | 6 | 0 | 0 | 538 | 0 | 6 |
| `receive[1].receive_port` | rx_port, whole | 686 | 290 | 26 | 1,399 | 8 | 1,370 |
| `receive[1].receive_port` | own cells | 1 | 0 | 0 | 1 | 0 | 1 |
| `receive[1].receive_port` | frame_parser | 354 | 256 | 0 | 524 | 0 | 866 |
| `receive[1].receive_port` | mac_rx | 78 | 0 | 0 | 48 | 0 | 78 |
| `receive[1].receive_port` | rgmii_rx_phy | 23 | 11 | 0 | 22 | 0 | 45 |
| `receive[1].receive_port` | store_forward | 224 | 23 | 26 | 260 | 8 | 374 |
| `receive[1].receive_port` | 2 x sync_reset | 0 | 0 | 0 | 6 | 0 | 0 |
| `receive[1].receive_port` | 2 x toggle_handshake | 6 | 0 | 0 | 538 | 0 | 6 |
| `receive[2].receive_port` | rx_port, whole | 686 | 290 | 26 | 1,399 | 8 | 1,370 |
| `receive[2].receive_port` | own cells | 1 | 0 | 0 | 1 | 0 | 1 |
| `receive[2].receive_port` | frame_parser | 354 | 256 | 0 | 524 | 0 | 866 |
| `receive[2].receive_port` | mac_rx | 78 | 0 | 0 | 48 | 0 | 78 |
| `receive[2].receive_port` | rgmii_rx_phy | 23 | 11 | 0 | 22 | 0 | 45 |
| `receive[2].receive_port` | store_forward | 224 | 23 | 26 | 260 | 8 | 374 |
| `receive[2].receive_port` | 2 x sync_reset | 0 | 0 | 0 | 6 | 0 | 0 |
| `receive[2].receive_port` | 2 x toggle_handshake | 6 | 0 | 0 | 538 | 0 | 6 |
| `receive[3].receive_port` | rx_port, whole | 686 | 290 | 26 | 1,399 | 8 | 1,370 |
| `receive[3].receive_port` | own cells | 1 | 0 | 0 | 1 | 0 | 1 |
| `receive[3].receive_port` | frame_parser | 354 | 256 | 0 | 524 | 0 | 866 |
| `receive[3].receive_port` | mac_rx | 78 | 0 | 0 | 48 | 0 | 78 |
| `receive[3].receive_port` | rgmii_rx_phy | 23 | 11 | 0 | 22 | 0 | 45 |
| `receive[3].receive_port` | store_forward | 224 | 23 | 26 | 260 | 8 | 374 |
| `receive[3].receive_port` | 2 x sync_reset | 0 | 0 | 0 | 6 | 0 | 0 |
| `receive[3].receive_port` | 2 x toggle_handshake | 6 | 0 | 0 | 538 | 0 | 6 |
| `sdram_a` | sdram_controller, whole | 1,309 | 29 | 6 | 1,352 | 2 | 1,391 |
| `sdram_a` | own cells | 11 | 0 | 0 | 72 | 0 | 11 |
| `sdram_a` | sdram_phy | 1 | 0 | 0 | 348 | 0 | 1 |
| `sdram_a` | sdram_scheduler | 685 | 13 | 0 | 405 | 0 | 711 |
| `sdram_a` | sdram_write_buffer | 612 | 16 | 6 | 527 | 2 | 668 |
| `sdram_b` | sdram_controller, whole | 1,309 | 29 | 6 | 1,352 | 2 | 1,391 |
| `sdram_b` | own cells | 11 | 0 | 0 | 72 | 0 | 11 |
| `sdram_b` | sdram_phy | 1 | 0 | 0 | 348 | 0 | 1 |
| `sdram_b` | sdram_scheduler | 685 | 13 | 0 | 405 | 0 | 711 |
| `sdram_b` | sdram_write_buffer | 612 | 16 | 6 | 527 | 2 | 668 |
| `transmit_count_crossing` | toggle_handshake, whole | 3 | 0 | 0 | 518 | 0 | 3 |
| `transmit_count_crossing` | own cells | 3 | 0 | 0 | 514 | 0 | 3 |
| `transmit_count_crossing` | 2 x sync_bit | 0 | 0 | 0 | 4 | 0 | 0 |
| `writer` | completion_writer, whole | 5,949 | 574 | 214 | 2,887 | 0 | 7,953 |
| `writer` | own cells | 5,592 | 468 | 0 | 2,652 | 0 | 6,528 |
| `writer` | 2 x async_fifo | 46 | 6 | 58 | 68 | 0 | 290 |
| `writer` | 5 x completion_fifo | 171 | 36 | 150 | 89 | 0 | 843 |
| `writer` | record_release | 140 | 64 | 6 | 78 | 0 | 292 |

## What dominates the units over their estimates

**Completion writer, 7,929 positions against 2,000.** Its own logic outside the FIFOs takes 6,528 positions and 2,652 flip-flops. Every one of the 16 queues keeps its credit, small credit view, consumer index, ring index and visible count in flip-flops (yosys turns these arrays into registers), and the credit of every queue is updated in every cycle by its own 14-bit sum and 10-bit view (the `credit_update` loop), each decoding both lanes' reservations and both moves. Interrupt moderation adds a 12-bit count and a 10-bit age timer for each queue. The ring settings arrive as flat per-queue buses (`cring_base` 368 bits, `cring_consumer` 256, `moderation_count` 192, `moderation_age` 160, `cring_log2` 64) and the ring fields are selected by queue number in the scan and in S1. The five record FIFOs hold 150 LUT RAM cells.

**Host bus target, 7,888 positions and 10,807 flip-flops against 3,500.** The register block (`host_registers`) takes 3,503 positions and 3,512 flip-flops. Besides its tables, it drives the per-queue settings to the core as flat buses held in flip-flops (`dring_log2`, `cring_log2`, `buffer_log2`, `stride_log2` and more), and its read path selects among the global, port and queue groups for LAD. The read-ahead takes 1,993 positions. Almost half of the flip-flops, 5,018, are the held and destination copies of the two `toggle_handshake` crossings, 1,683 bits of settings to core90 and 820 bits of status back.

**Placement lane, 8,723 positions each against 5,500.** Mapped alone, the 27 `secded_72_64` instances take 6,615 LUT4 and the lane's own logic 5,315 positions, so the lane's own mapping, at 8,723, is about 4,900 positions below the sum of its parts mapped alone, which keeps encoder and decoder halves that the lane does not use. How the rest splits between the codeword checks and the C1 and C2 decisions was not measured. The 48 `ebr_sdp` instances add 1,264 LUT4 and 1,904 flip-flops when each is mapped alone.

**Payload mover, 3,896 positions.** The estimate counts the mover inside the 4,400 of both SDRAM controllers, which themselves take 2,756. The mover's own logic takes 2,114 positions, where yosys turns the `line_address`, `pass_slot`, `pass_transfer` and `committed` arrays into flip-flops with their multiplexers, and its two `mover_pass` instances take 1,615.

The receive ports (0.32 of their estimate), the ACK builder (0.81), the arbiter (0.75) and the pool (0.95) are within their estimates. Every unit uses at most the EBRs of the architecture's table (166 against 196 in total), and the writer uses LUT RAM where the table gives it 4 EBRs.

## After the connected functions (commit ad1e65c)

`make module-table` ran again on commit ad1e65c, with the ACK transmitter per
port, the receive delay calibration, the MDIO master, the core register
window, the registered claim answers, the lanes' queue table and the pop
flags. The whole design went from 53,433 to 58,824 LUT positions and from
166 to 168 EBRs. Nothing that the section above names as dominating a unit
has been moved into RAM yet, so the units over their estimates stay over.

| Unit | Logic at eb833b5 | Logic at ad1e65c | LUT estimate | FF at eb833b5 | FF at ad1e65c | EBR at ad1e65c |
|---|---|---|---|---|---|---|
| RGMII MAC, parser, CRC check, store-and-forward buffer (4) | 5,392 | 5,652 | 16,800 | 5,596 | 6,984 | 32 |
| ACK and selective-NAK builder | 2,037 | 4,226 | 2,500 | 1,277 | 2,982 | 4 |
| Connection check and four-port arbiter | 1,505 | 1,511 | 2,000 | 1,323 | 1,323 | 2 |
| Placement lane (2) | 17,440 | 17,435 | 11,000 | 15,144 | 15,216 | 98 |
| Descriptor prefetch and buffer pool manager | 2,381 | 2,363 | 2,500 | 1,039 | 1,075 | 7 |
| Completion writer and interrupt moderation | 7,929 | 8,170 | 2,000 | 2,887 | 2,940 | 0 |
| SDRAM controllers and the payload mover | 6,652 | 6,662 | 4,400 | 4,975 | 4,976 | 4 |
| Host bus target | 7,888 | 8,438 | 3,500 | 10,807 | 11,723 | 21 |

New instances outside the estimate rows: the calibration engine
(`rx_calibration`, 1,239 positions, four engines of 265), the port counter
window (424, mostly the read multiplexer of 16 counters), the MDIO master
(287) and the core register decoder (182). The ACK builder doubled with its
four transmitters and frame crossings.

## After the exact claims (commit e00f959)

`make module-table` ran on commit e00f959, whose RTL is that of full-device
run 10 (the exact claims, the writer's reservations charged one edge after
W, the lane's C2 results formed for each slot answer and the MDIO master
that runs a cut frame to its end). The whole design went from 58,824 to
62,312 LUT positions and has 168 EBRs. The lanes grew most, by 1,281
positions each, of which 632 are the keep attributes that hold lane 1's
slot select apart (`runs/ooc_lane.md`).

| Unit | Logic at ad1e65c | Logic at e00f959 | LUT estimate | FF at e00f959 | EBR at e00f959 |
|---|---|---|---|---|---|
| RGMII MAC, parser, CRC check, store-and-forward buffer (4) | 5,652 | 5,704 | 16,800 | 6,984 | 32 |
| ACK and selective-NAK builder | 4,226 | 4,226 | 2,500 | 2,982 | 4 |
| Connection check and four-port arbiter | 1,511 | 1,511 | 2,000 | 1,323 | 2 |
| Placement lane (2) | 17,435 | 19,997 | 11,000 | 15,482 | 98 |
| Descriptor prefetch and buffer pool manager | 2,363 | 2,397 | 2,500 | 1,075 | 7 |
| Completion writer and interrupt moderation | 8,170 | 8,310 | 2,000 | 2,992 | 0 |
| SDRAM controllers and the payload mover | 6,662 | 6,662 | 4,400 | 4,976 | 4 |
| Host bus target | 8,438 | 9,143 | 3,500 | 11,955 | 21 |

The host target grew by 705 positions with the changes made to it between
the two commits, which this table does not split. The tables above this
section are those of commit eb833b5 and were not written again.

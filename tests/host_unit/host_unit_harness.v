// Host target unit harness
`timescale 1ps / 1ps
`default_nettype none

module host_unit_harness (
    input  wire          host_clock,
    input  wire          sys_clock,
    input  wire          core_clock,

    // Resets
    input  wire          device_reset,
    input  wire          interface_reset,
    input  wire          datapath_reset_host,
    input  wire          sys_reset,
    input  wire          core_reset,

    // Host side of the bus
    input  wire          shared_mode,
    input  wire [63:0]   host_lad,
    input  wire [7:0]    host_lbe_n,
    input  wire          host_ads_n,
    input  wire          host_w_r_n,
    input  wire          host_blast_n,
    input  wire          host_cs_n,
    output wire [63:0]   lad_pin,
    output wire [63:0]   lad_out,
    output wire          lad_drive,
    output wire          host_ready_n,
    output wire          host_int_n,
    output wire          interrupt_line,

    // Pin faults that the bus model must catch
    input  wire [2:0]    pin_fault,
    input  wire          force_ready_low,

    // Pins and settings in host100
    input  wire [2:0]    pll_lock,
    input  wire [3:0]    phy_int_n,
    output wire          register_datapath_reset,
    output wire          register_host_reset,
    output wire          phy_reset,
    output wire          txc_shift,
    output wire [191:0]  port_mac,
    output wire [127:0]  port_ipv4,
    output wire [63:0]   port_udp,
    output wire [191:0]  peer_mac,
    output wire [127:0]  peer_ipv4,
    input  wire [639:0]  port_counters,
    input  wire [255:0]  transmit_counters,

    // SDRAM ports in sys125
    input  wire          sdram_ready_a,
    input  wire          sdram_ready_b,
    output wire          write_valid,
    input  wire          write_ready,
    output wire          write_channel,
    output wire [27:3]   write_address,
    output wire [63:0]   write_data,
    output wire [7:0]    write_mask,
    output wire          write_last,
    input  wire [1:0]    other_last,
    output wire [1:0]    sdram_last_accepted,
    input  wire [15:0]   sdram_committed_a,
    input  wire [15:0]   sdram_committed_b,
    output wire          read_valid,
    input  wire          read_ready,
    output wire          read_channel,
    output wire [27:6]   read_address,
    output wire [3:0]    read_tag,
    input  wire          read_data_valid_a,
    input  wire [63:0]   read_data_a,
    input  wire [3:0]    read_data_tag_a,
    input  wire          read_data_valid_b,
    input  wire [63:0]   read_data_b,
    input  wire [3:0]    read_data_tag_b,
    input  wire          invalidate_valid,
    output wire          invalidate_ready,
    input  wire          invalidate_all,
    input  wire [22:0]   invalidate_line,
    input  wire          record_written,
    input  wire          record_channel,
    input  wire [27:6]   record_address,

    // Lanes, pool and writer in core90
    output wire [1:0]    cmd_valid,
    input  wire [1:0]    cmd_ready,
    output wire [1:0]    cmd_opcode,
    output wire [11:0]   cmd_connection,
    output wire [3:0]    cmd_queue,
    input  wire [1:0]    cmd_done_valid,
    input  wire [3:0]    cmd_done_status,
    input  wire [383:0]  cmd_done_context,
    output wire [1:0]    inject_arm,
    output wire [11:0]   inject_connection,
    output wire          inject_double,
    input  wire [1:0]    inject_done,
    input  wire [1:0]    stat_valid,
    input  wire [23:0]   stat_connection,
    input  wire [7:0]    stat_event,
    input  wire [1:0]    ecc_corrected,
    input  wire [1:0]    ecc_uncorrected,
    input  wire [23:0]   ecc_connection,
    output wire          stat_space,
    output wire          doorbell_valid,
    output wire [3:0]    doorbell_queue,
    output wire [15:0]   doorbell_producer,
    input  wire          context_ready,
    input  wire [3:0]    clock_present,
    input  wire [15:0]   interrupt_toggle,
    input  wire [255:0]  dring_consumer,
    input  wire [95:0]   prefetched,
    input  wire [255:0]  cring_producer,
    input  wire [15:0]   ring_full,
    output wire [15:0]   core_queue_enable,
    output wire [63:0]   core_dring_log2,
    output wire [79:0]   core_buffer_log2,
    output wire [15:0]   core_tick_div,
    output wire [7:0]    core_msg_timeout,
    output wire [3:0]    core_port_reset
);

    // Derive the core90 device reset as clock_reset does
    wire device_reset_core;

    sync_reset #(.STAGES(2)) device_reset_core_sync (
        .clock(core_clock), .reset_in(device_reset), .reset_out(device_reset_core)
    );

    wire        ready_out;
    wire        ready_drive;
    wire [63:0] target_lad_out;
    wire        target_lad_drive;

    // Track the cycles after an address phase
    reg       ready_drive_late = 1'b0;
    reg [3:1] access_cycle = 3'b000;
    reg       read_cycle_one = 1'b0;

    always @(posedge host_clock) begin
        ready_drive_late <= ready_drive;
        access_cycle <= {access_cycle[2:1], !host_ads_n && !host_cs_n};
        read_cycle_one <= !host_ads_n && !host_cs_n && !host_w_r_n;
    end

    // Faults: 1 late READY_N release, 2 beat in cycle 1, 3 LAD in the
    // turnaround, 4 unknown read data, 5 no register beat in cycle 3
    wire fault_drive = (pin_fault == 3'd1 && ready_drive_late) || (pin_fault == 3'd2 && access_cycle[1]);
    wire fault_low = pin_fault == 3'd2 && access_cycle[1];
    wire fault_high = pin_fault == 3'd5 && access_cycle[3];
    wire ready_pin_drive = ready_drive || fault_drive || force_ready_low;
    wire ready_pin_low = force_ready_low || fault_low || (ready_out && !fault_high);

    assign lad_drive = target_lad_drive || (pin_fault == 3'd3 && read_cycle_one);
    assign lad_out = pin_fault == 3'd4 ? 64'bx : target_lad_out;

    // Tristate pins as the board sees them
    wire [63:0] lad_seen = shared_mode ? lad_pin : host_lad;

    assign lad_pin = lad_drive ? lad_out : 64'bz;
    assign lad_pin = shared_mode ? host_lad : 64'bz;
    assign host_ready_n = ready_pin_drive ? !ready_pin_low : 1'bz;
    assign host_int_n = interrupt_line ? 1'b0 : 1'bz;

    // Count the host's last beats with those of the other masters
    wire host_last = write_valid && write_ready && write_last;

    assign sdram_last_accepted[0] = other_last[0] || (host_last && !write_channel);
    assign sdram_last_accepted[1] = other_last[1] || (host_last && write_channel);

    // Outputs that no test reads
    wire [367:0] core_dring_base;
    wire [367:0] core_cring_base;
    wire [63:0]  core_cring_log2;
    wire [63:0]  core_stride_log2;
    wire [255:0] core_cring_consumer;
    wire [191:0] core_moderation_count;
    wire [159:0] core_moderation_age;
    wire [7:0]   core_idle_timeout;
    wire [5:0]   core_ack_count;
    wire [7:0]   core_ack_time;
    wire         core_sweep_enable;

    // Core register window and core events, tied off as in the top level
    // before the MDIO unit and the calibration engine are connected
    wire         core_register_valid;
    wire         core_register_write;
    wire [15:2]  core_register_offset;
    wire [31:0]  core_register_write_data;
    wire         core_log_ready;

    host_target target (
        .host_clock(host_clock),
        .device_reset(device_reset),
        .interface_reset(interface_reset),
        .datapath_reset_host(datapath_reset_host),
        .lad_in(lad_seen),
        .host_lbe_n(host_lbe_n),
        .host_ads_n(host_ads_n),
        .host_w_r_n(host_w_r_n),
        .host_blast_n(host_blast_n),
        .host_cs_n(host_cs_n),
        .lad_out(target_lad_out),
        .lad_drive(target_lad_drive),
        .ready_out(ready_out),
        .ready_drive(ready_drive),
        .interrupt_line(interrupt_line),
        .pll_lock(pll_lock),
        .phy_int_n(phy_int_n),
        .register_datapath_reset(register_datapath_reset),
        .register_host_reset(register_host_reset),
        .phy_reset(phy_reset),
        .txc_shift(txc_shift),
        .port_mac(port_mac),
        .port_ipv4(port_ipv4),
        .port_udp(port_udp),
        .peer_mac(peer_mac),
        .peer_ipv4(peer_ipv4),
        .port_counters(port_counters),
        .transmit_counters(transmit_counters),
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .sdram_ready_a(sdram_ready_a),
        .sdram_ready_b(sdram_ready_b),
        .write_valid(write_valid),
        .write_ready(write_ready),
        .write_channel(write_channel),
        .write_address(write_address),
        .write_data(write_data),
        .write_mask(write_mask),
        .write_last(write_last),
        .sdram_last_accepted(sdram_last_accepted),
        .sdram_committed_a(sdram_committed_a),
        .sdram_committed_b(sdram_committed_b),
        .read_valid(read_valid),
        .read_ready(read_ready),
        .read_channel(read_channel),
        .read_address(read_address),
        .read_tag(read_tag),
        .read_data_valid_a(read_data_valid_a),
        .read_data_a(read_data_a),
        .read_data_tag_a(read_data_tag_a),
        .read_data_valid_b(read_data_valid_b),
        .read_data_b(read_data_b),
        .read_data_tag_b(read_data_tag_b),
        .invalidate_valid(invalidate_valid),
        .invalidate_ready(invalidate_ready),
        .invalidate_all(invalidate_all),
        .invalidate_line(invalidate_line),
        .record_written(record_written),
        .record_channel(record_channel),
        .record_address(record_address),
        .core_clock(core_clock),
        .core_reset(core_reset),
        .device_reset_core(device_reset_core),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_opcode(cmd_opcode),
        .cmd_connection(cmd_connection),
        .cmd_queue(cmd_queue),
        .cmd_done_valid(cmd_done_valid),
        .cmd_done_status(cmd_done_status),
        .cmd_done_context(cmd_done_context),
        .inject_arm(inject_arm),
        .inject_connection(inject_connection),
        .inject_double(inject_double),
        .inject_done(inject_done),
        .stat_valid(stat_valid),
        .stat_connection(stat_connection),
        .stat_event(stat_event),
        .ecc_corrected(ecc_corrected),
        .ecc_uncorrected(ecc_uncorrected),
        .ecc_connection(ecc_connection),
        .stat_space(stat_space),
        .doorbell_valid(doorbell_valid),
        .doorbell_queue(doorbell_queue),
        .doorbell_producer(doorbell_producer),
        .context_ready(context_ready),
        .clock_present(clock_present),
        .interrupt_toggle(interrupt_toggle),
        .dring_consumer(dring_consumer),
        .prefetched(prefetched),
        .cring_producer(cring_producer),
        .ring_full(ring_full),
        .core_queue_enable(core_queue_enable),
        .core_dring_base(core_dring_base),
        .core_dring_log2(core_dring_log2),
        .core_cring_base(core_cring_base),
        .core_cring_log2(core_cring_log2),
        .core_buffer_log2(core_buffer_log2),
        .core_stride_log2(core_stride_log2),
        .core_cring_consumer(core_cring_consumer),
        .core_moderation_count(core_moderation_count),
        .core_moderation_age(core_moderation_age),
        .core_tick_div(core_tick_div),
        .core_msg_timeout(core_msg_timeout),
        .core_idle_timeout(core_idle_timeout),
        .core_ack_count(core_ack_count),
        .core_ack_time(core_ack_time),
        .core_sweep_enable(core_sweep_enable),
        .core_port_reset(core_port_reset),
        .core_register_valid(core_register_valid),
        .core_register_write(core_register_write),
        .core_register_offset(core_register_offset),
        .core_register_write_data(core_register_write_data),
        .core_register_done(core_register_valid),
        .core_register_read_data(32'd0),
        .core_interrupt_toggle(2'b00),
        .port_calibrating(4'b0000),
        .link_up(4'b1111),
        .core_log_valid(1'b0),
        .core_log_ready(core_log_ready),
        .core_log_code(4'd0),
        .core_log_index(2'd0)
    );

endmodule

`default_nettype wire

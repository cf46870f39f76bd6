// Host bus target, registers and statistics
`default_nettype none

module host_target (
    input  wire          host_clock,
    input  wire          device_reset,
    input  wire          interface_reset,
    input  wire          datapath_reset_host,

    input  wire [63:0]   lad_in,
    input  wire [7:0]    host_lbe_n,
    input  wire          host_ads_n,
    input  wire          host_w_r_n,
    input  wire          host_blast_n,
    input  wire          host_cs_n,
    output wire [63:0]   lad_out,
    output wire          lad_drive,
    output wire          ready_out,
    output wire          ready_drive,
    output wire [63:0]   lad_out_next,
    output wire          lad_release_next,
    output wire          ready_n_next,
    output wire          ready_release_next,
    output wire          interrupt_line,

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

    input  wire          sys_clock,
    input  wire          sys_reset,
    input  wire          sdram_ready_a,
    input  wire          sdram_ready_b,
    output wire          write_valid,
    input  wire          write_ready,
    output wire          write_channel,
    output wire [27:3]   write_address,
    output wire [63:0]   write_data,
    output wire [7:0]    write_mask,
    output wire          write_last,
    input  wire [1:0]    sdram_last_accepted,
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

    input  wire          core_clock,
    input  wire          core_reset,
    input  wire          device_reset_core,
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
    output wire [367:0]  core_dring_base,
    output wire [63:0]   core_dring_log2,
    output wire [367:0]  core_cring_base,
    output wire [63:0]   core_cring_log2,
    output wire [79:0]   core_buffer_log2,
    output wire [63:0]   core_stride_log2,
    output wire [255:0]  core_cring_consumer,
    output wire [191:0]  core_moderation_count,
    output wire [159:0]  core_moderation_age,
    output wire [15:0]   core_tick_div,
    output wire [7:0]    core_msg_timeout,
    output wire [7:0]    core_idle_timeout,
    output wire [5:0]    core_ack_count,
    output wire [7:0]    core_ack_time,
    output wire          core_sweep_enable,
    output wire [3:0]    core_port_reset,

    output wire          core_register_valid,
    output wire          core_register_write,
    output wire [15:2]   core_register_offset,
    output wire [31:0]   core_register_write_data,
    input  wire          core_register_done,
    input  wire [31:0]   core_register_read_data,
    input  wire [1:0]    core_interrupt_toggle,
    input  wire [3:0]    port_calibrating,
    input  wire [3:0]    link_up,
    input  wire          core_log_valid,
    output wire          core_log_ready,
    input  wire [3:0]    core_log_code,
    input  wire [1:0]    core_log_index
);

    // Resets of the host100 parts
    // The bus target times the HOST_IF_RESET window itself and leaves it on
    // register_host_reset for the other host100 parts.
    wire outer_reset = interface_reset || device_reset;
    wire target_reset = outer_reset || register_host_reset;
    wire read_ahead_reset = target_reset || datapath_reset_host;

    // Inputs from other clocks
    wire [2:0]  pll_lock_host;
    wire [3:0]  phy_interrupt_host;
    wire [3:0]  clock_present_host;
    wire [15:0] interrupt_toggle_host;
    wire        context_ready_host;
    wire        sdram_ready_a_host;
    wire        sdram_ready_b_host;
    wire        inject_toggle_core;
    wire        inject_toggle_host;
    wire [1:0]  core_interrupt_host;
    wire [3:0]  calibrating_host;
    wire [3:0]  link_up_host;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : lock_sync
            sync_bit lock (.clock(host_clock), .data_in(pll_lock[bit_index]),
                           .data_out(pll_lock_host[bit_index]));
        end
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : port_sync
            sync_bit phy (.clock(host_clock), .data_in(!phy_int_n[bit_index]),
                          .data_out(phy_interrupt_host[bit_index]));
            sync_bit present (.clock(host_clock), .data_in(clock_present[bit_index]),
                              .data_out(clock_present_host[bit_index]));
            sync_bit calibrating (.clock(host_clock), .data_in(port_calibrating[bit_index]),
                                  .data_out(calibrating_host[bit_index]));
            sync_bit link (.clock(host_clock), .data_in(link_up[bit_index]),
                           .data_out(link_up_host[bit_index]));
        end
        for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : core_interrupt_sync
            sync_bit finished (.clock(host_clock), .data_in(core_interrupt_toggle[bit_index]),
                               .data_out(core_interrupt_host[bit_index]));
        end
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : queue_sync
            sync_bit fired (.clock(host_clock), .data_in(interrupt_toggle[bit_index]),
                            .data_out(interrupt_toggle_host[bit_index]));
        end
    endgenerate

    sync_bit context_sync (.clock(host_clock), .data_in(context_ready), .data_out(context_ready_host));
    sync_bit sdram_a_sync (.clock(host_clock), .data_in(sdram_ready_a), .data_out(sdram_ready_a_host));
    sync_bit sdram_b_sync (.clock(host_clock), .data_in(sdram_ready_b), .data_out(sdram_ready_b_host));
    sync_bit inject_sync (.clock(host_clock), .data_in(inject_toggle_core), .data_out(inject_toggle_host));

    // Queue status and command results from core90, one held bus
    wire [623:0] queue_status_host;
    wire [195:0] result_core;
    wire [195:0] result_host;

    toggle_handshake #(.WIDTH(820)) status_crossing (
        .source_clock(core_clock),
        .source_data({result_core, ring_full, cring_producer, prefetched, dring_consumer}),
        .dest_clock(host_clock),
        .dest_data({result_host, queue_status_host})
    );

    // Bus target
    wire [1:0]   epoch;
    wire         datapath_ready;
    wire         register_read_valid;
    wire [15:3]  register_address;
    wire [9:3]   table_address;
    wire [63:0]  register_word;
    wire [63:0]  log_word;
    wire         register_write_valid;
    wire [63:0]  register_write_data;
    wire [7:0]   register_write_strobe;
    wire         bus_event_valid;
    wire [3:0]   bus_event_code;
    wire [31:0]  bus_event_detail;
    wire         doorbell_request;
    wire [19:0]  doorbell_word;
    wire         stats_read_enable;
    wire [11:0]  stats_read_connection;
    wire [63:0]  stats_data;
    wire         stats_zero;
    wire         access_start;
    wire [28:3]  access_address;
    wire         access_active;
    wire         beat_valid;
    wire [63:0]  beat_data;
    wire         host_write_valid;
    wire [4:0]   host_write_slot;
    wire         fill_valid;
    wire         fill_ready;
    wire [22:0]  fill_line;
    wire         fill_stream;
    wire [2:0]   fill_generation;
    wire         request_valid_host;
    wire         request_full_host;
    wire [102:0] request_data_host;
    wire [81:0]  window_request_host;
    wire [65:0]  window_answer_host;

    host_bus bus (
        .clock(host_clock),
        .reset(outer_reset),
        .datapath_reset(datapath_reset_host),
        .datapath_ready(datapath_ready),
        .epoch(epoch),
        .lad_in(lad_in),
        .lbe_n(host_lbe_n),
        .ads_n(host_ads_n),
        .w_r_n(host_w_r_n),
        .blast_n(host_blast_n),
        .cs_n(host_cs_n),
        .lad_out(lad_out),
        .lad_drive(lad_drive),
        .ready_out(ready_out),
        .ready_drive(ready_drive),
        .lad_out_next(lad_out_next),
        .lad_release_next(lad_release_next),
        .ready_n_next(ready_n_next),
        .ready_release_next(ready_release_next),
        .host_reset(register_host_reset),
        .register_read_valid(register_read_valid),
        .register_address(register_address),
        .table_address(table_address),
        .register_word(register_word),
        .log_word(log_word),
        .register_write_valid(register_write_valid),
        .register_write_data(register_write_data),
        .register_write_strobe(register_write_strobe),
        .bus_event_valid(bus_event_valid),
        .bus_event_code(bus_event_code),
        .bus_event_detail(bus_event_detail),
        .doorbell_request(doorbell_request),
        .doorbell_word(doorbell_word),
        .stats_read_enable(stats_read_enable),
        .stats_read_connection(stats_read_connection),
        .stats_data(stats_data),
        .stats_zero(stats_zero),
        .access_start(access_start),
        .access_address(access_address),
        .access_active(access_active),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .host_write_valid(host_write_valid),
        .host_write_slot(host_write_slot),
        .fill_valid(fill_valid),
        .fill_ready(fill_ready),
        .fill_line(fill_line),
        .fill_stream(fill_stream),
        .fill_generation(fill_generation),
        .request_valid(request_valid_host),
        .request_full(request_full_host),
        .request_data(request_data_host),
        .window_request(window_request_host),
        .window_answer(window_answer_host)
    );

    // Read-ahead
    wire        return_valid_host;
    wire [79:0] return_data_host;

    host_read_ahead read_ahead (
        .clock(host_clock),
        .reset(read_ahead_reset),
        .fill_enable(datapath_ready),
        .epoch(epoch),
        .access_start(access_start),
        .access_address(access_address),
        .access_active(access_active),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .write_valid(host_write_valid),
        .write_slot(host_write_slot),
        .fill_valid(fill_valid),
        .fill_ready(fill_ready),
        .fill_line(fill_line),
        .fill_stream(fill_stream),
        .fill_generation(fill_generation),
        .return_valid(return_valid_host),
        .return_data(return_data_host)
    );

    // Statistics
    wire        event_valid_host;
    wire        event_ready_host;
    wire [61:0] event_data_host;
    wire        open_valid;
    wire [11:0] open_connection;
    wire [3:0]  open_queue;
    wire [3:0]  nak_queue;
    wire [63:0] nak_data;
    wire        stats_ready;
    wire        ecc_valid;
    wire        ecc_double;
    wire        ecc_lane;
    wire [11:0] ecc_target;
    wire        ecc_accept;

    host_statistics statistics (
        .clock(host_clock),
        .reset(device_reset),
        .event_valid(event_valid_host),
        .event_ready(event_ready_host),
        .event_data(event_data_host),
        .open_valid(open_valid),
        .open_connection(open_connection),
        .open_queue(open_queue),
        .read_enable(stats_read_enable),
        .read_connection(stats_read_connection),
        .read_data(stats_data),
        .read_zero(stats_zero),
        .nak_queue(nak_queue),
        .nak_data(nak_data),
        .ready(stats_ready),
        .ecc_valid(ecc_valid),
        .ecc_double(ecc_double),
        .ecc_lane(ecc_lane),
        .ecc_connection(ecc_target),
        .ecc_accept(ecc_accept)
    );

    // Registers
    wire         command_push;
    wire [20:0]  command_data;
    wire         command_full;
    wire [15:0]  queue_enable;
    wire [367:0] dring_base;
    wire [63:0]  dring_log2;
    wire [367:0] cring_base;
    wire [63:0]  cring_log2;
    wire [79:0]  buffer_log2;
    wire [63:0]  stride_log2;
    wire [255:0] cring_consumer;
    wire [191:0] moderation_count;
    wire [159:0] moderation_age;
    wire [15:0]  tick_div;
    wire [7:0]   msg_timeout;
    wire [7:0]   idle_timeout;
    wire [5:0]   ack_count;
    wire [7:0]   ack_time;
    wire         sweep_enable;
    wire [3:0]   port_reset;
    wire         log_valid_host;
    wire         log_ready_host;
    wire [5:0]   log_data_host;

    host_registers registers (
        .clock(host_clock),
        .device_reset(device_reset),
        .datapath_reset(datapath_reset_host),
        .interface_reset(target_reset),
        .read_valid(register_read_valid),
        .address(register_address),
        .table_address(table_address),
        .read_word(register_word),
        .log_word(log_word),
        .write_valid(register_write_valid),
        .write_data(register_write_data),
        .write_strobe(register_write_strobe),
        .bus_event_valid(bus_event_valid),
        .bus_event_code(bus_event_code),
        .bus_event_detail(bus_event_detail),
        .doorbell_request(doorbell_request),
        .doorbell_word(doorbell_word),
        .command_push(command_push),
        .command_data(command_data),
        .command_full(command_full),
        .result_word(result_host),
        .inject_toggle(inject_toggle_host),
        .open_valid(open_valid),
        .open_connection(open_connection),
        .open_queue(open_queue),
        .stats_ready(stats_ready),
        .ecc_valid(ecc_valid),
        .ecc_double(ecc_double),
        .ecc_lane(ecc_lane),
        .ecc_connection(ecc_target),
        .ecc_accept(ecc_accept),
        .nak_queue(nak_queue),
        .nak_data(nak_data),
        .pll_lock(pll_lock_host),
        .sdram_ready_a(sdram_ready_a_host),
        .sdram_ready_b(sdram_ready_b_host),
        .context_ready(context_ready_host),
        .clock_present(clock_present_host),
        .phy_interrupt(phy_interrupt_host),
        .queue_interrupt(interrupt_toggle_host),
        .core_interrupt(core_interrupt_host),
        .calibrating(calibrating_host),
        .link_up(link_up_host),
        .core_log_valid(log_valid_host),
        .core_log_ready(log_ready_host),
        .core_log_code(log_data_host[5:2]),
        .core_log_index(log_data_host[1:0]),
        .dring_consumer(queue_status_host[255:0]),
        .prefetched(queue_status_host[351:256]),
        .cring_producer(queue_status_host[607:352]),
        .ring_full(queue_status_host[623:608]),
        .port_counters(port_counters),
        .transmit_counters(transmit_counters),
        .datapath_ready(datapath_ready),
        .epoch(epoch),
        .interrupt_request(interrupt_line),
        .register_datapath_reset(register_datapath_reset),
        .phy_reset(phy_reset),
        .txc_shift(txc_shift),
        .port_reset(port_reset),
        .port_mac(port_mac),
        .port_ipv4(port_ipv4),
        .port_udp(port_udp),
        .peer_mac(peer_mac),
        .peer_ipv4(peer_ipv4),
        .queue_enable(queue_enable),
        .dring_base(dring_base),
        .dring_log2(dring_log2),
        .cring_base(cring_base),
        .cring_log2(cring_log2),
        .buffer_log2(buffer_log2),
        .stride_log2(stride_log2),
        .cring_consumer(cring_consumer),
        .moderation_count(moderation_count),
        .moderation_age(moderation_age),
        .tick_div(tick_div),
        .msg_timeout(msg_timeout),
        .idle_timeout(idle_timeout),
        .ack_count(ack_count),
        .ack_time(ack_time),
        .sweep_enable(sweep_enable)
    );

    // Settings to core90, one held bus
    toggle_handshake #(.WIDTH(1683)) settings_crossing (
        .source_clock(host_clock),
        .source_data({port_reset, sweep_enable, ack_time, ack_count, idle_timeout, msg_timeout, tick_div,
                      moderation_age, moderation_count, cring_consumer, stride_log2, buffer_log2,
                      cring_log2, cring_base, dring_log2, dring_base, queue_enable}),
        .dest_clock(core_clock),
        .dest_data({core_port_reset, core_sweep_enable, core_ack_time, core_ack_count, core_idle_timeout,
                    core_msg_timeout, core_tick_div,
                    core_moderation_age, core_moderation_count, core_cring_consumer, core_stride_log2,
                    core_buffer_log2, core_cring_log2, core_cring_base, core_dring_log2, core_dring_base,
                    core_queue_enable})
    );

    // SDRAM requests to sys125
    wire         request_valid_sys;
    wire         request_ready_sys;
    wire [102:0] request_data_sys;

    async_fifo #(.WIDTH(103), .DEPTH_LOG2(4)) request_crossing (
        .write_clock(host_clock),
        .write_reset(datapath_reset_host),
        .write_valid(request_valid_host),
        .write_data(request_data_host),
        .write_full(request_full_host),
        .read_clock(sys_clock),
        .read_reset(sys_reset),
        .read_valid(request_valid_sys),
        .read_ready(request_ready_sys),
        .read_data(request_data_sys)
    );

    // Read data and invalidations to host100
    wire        return_valid_sys;
    wire        return_full_sys;
    wire [79:0] return_data_sys;

    // The full flag comes from a register, because the synchronized read
    // pointer otherwise reaches the mover's invalidate_ready through it.
    async_fifo #(.WIDTH(80), .DEPTH_LOG2(4), .REGISTERED_FULL(1)) return_crossing (
        .write_clock(sys_clock),
        .write_reset(sys_reset),
        .write_valid(return_valid_sys),
        .write_data(return_data_sys),
        .write_full(return_full_sys),
        .read_clock(host_clock),
        .read_reset(read_ahead_reset),
        .read_valid(return_valid_host),
        .read_ready(1'b1),
        .read_data(return_data_host)
    );

    // Doorbells to core90 after their writes
    wire        doorbell_valid_sys;
    wire        doorbell_full_sys;
    wire [19:0] doorbell_data_sys;
    wire        doorbell_valid_core;
    wire        doorbell_ready_core;
    wire [19:0] doorbell_data_core;

    async_fifo #(.WIDTH(20), .DEPTH_LOG2(2)) doorbell_crossing (
        .write_clock(sys_clock),
        .write_reset(sys_reset),
        .write_valid(doorbell_valid_sys),
        .write_data(doorbell_data_sys),
        .write_full(doorbell_full_sys),
        .read_clock(core_clock),
        .read_reset(core_reset),
        .read_valid(doorbell_valid_core),
        .read_ready(doorbell_ready_core),
        .read_data(doorbell_data_core)
    );

    // Commands to core90
    wire        command_valid_core;
    wire        command_ready_core;
    wire [20:0] command_data_core;

    async_fifo #(.WIDTH(21), .DEPTH_LOG2(2)) command_crossing (
        .write_clock(host_clock),
        .write_reset(device_reset),
        .write_valid(command_push),
        .write_data(command_data),
        .write_full(command_full),
        .read_clock(core_clock),
        .read_reset(core_reset),
        .read_valid(command_valid_core),
        .read_ready(command_ready_core),
        .read_data(command_data_core)
    );

    // Statistics and ECC events to host100
    wire        event_valid_core;
    wire        event_full_core;
    wire [61:0] event_data_core;

    async_fifo #(.WIDTH(62), .DEPTH_LOG2(4)) event_crossing (
        .write_clock(core_clock),
        .write_reset(core_reset),
        .write_valid(event_valid_core),
        .write_data(event_data_core),
        .write_full(event_full_core),
        .read_clock(host_clock),
        .read_reset(device_reset),
        .read_valid(event_valid_host),
        .read_ready(event_ready_host),
        .read_data(event_data_host)
    );

    // Core register window, one access at a time in each direction
    wire [81:0] window_request_core;
    wire [65:0] window_answer_core;

    toggle_handshake #(.WIDTH(82)) window_request_crossing (
        .source_clock(host_clock),
        .source_data(window_request_host),
        .dest_clock(core_clock),
        .dest_data(window_request_core)
    );

    toggle_handshake #(.WIDTH(66)) window_answer_crossing (
        .source_clock(core_clock),
        .source_data(window_answer_core),
        .dest_clock(host_clock),
        .dest_data(window_answer_host)
    );

    host_window window (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .request(window_request_core),
        .answer(window_answer_core),
        .core_register_valid(core_register_valid),
        .core_register_write(core_register_write),
        .core_register_offset(core_register_offset),
        .core_register_write_data(core_register_write_data),
        .core_register_done(core_register_done),
        .core_register_read_data(core_register_read_data)
    );

    // Error log requests of core90 units
    wire log_full_core;

    assign core_log_ready = !log_full_core && !core_reset;

    async_fifo #(.WIDTH(6), .DEPTH_LOG2(2)) log_crossing (
        .write_clock(core_clock),
        .write_reset(core_reset),
        .write_valid(core_log_valid),
        .write_data({core_log_code, core_log_index}),
        .write_full(log_full_core),
        .read_clock(host_clock),
        .read_reset(device_reset),
        .read_valid(log_valid_host),
        .read_ready(log_ready_host),
        .read_data(log_data_host)
    );

    // sys125 side
    host_memory memory (
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .request_valid(request_valid_sys),
        .request_ready(request_ready_sys),
        .request_data(request_data_sys),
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
        .return_valid(return_valid_sys),
        .return_full(return_full_sys),
        .return_data(return_data_sys),
        .doorbell_valid(doorbell_valid_sys),
        .doorbell_full(doorbell_full_sys),
        .doorbell_data(doorbell_data_sys)
    );

    // core90 side
    host_core core (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .device_reset(device_reset_core),
        .command_valid(command_valid_core),
        .command_ready(command_ready_core),
        .command_data(command_data_core),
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
        .result_word(result_core),
        .inject_toggle(inject_toggle_core),
        .stat_valid(stat_valid),
        .stat_connection(stat_connection),
        .stat_event(stat_event),
        .ecc_corrected(ecc_corrected),
        .ecc_uncorrected(ecc_uncorrected),
        .ecc_connection(ecc_connection),
        .stat_space(stat_space),
        .event_valid(event_valid_core),
        .event_full(event_full_core),
        .event_data(event_data_core),
        .doorbell_fifo_valid(doorbell_valid_core),
        .doorbell_fifo_ready(doorbell_ready_core),
        .doorbell_fifo_data(doorbell_data_core),
        .doorbell_valid(doorbell_valid),
        .doorbell_queue(doorbell_queue),
        .doorbell_producer(doorbell_producer)
    );

endmodule

`default_nettype wire

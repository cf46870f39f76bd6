// alder-rnic top level
`default_nettype none

module alder_rnic_top #(
    parameter LOCK_HOLD = 1024,
    parameter UNLOCK_LIMIT = 25000,
    parameter PHY_RESET_CYCLES = 250000,
    parameter PRESENT_CYCLES = 1024,
    parameter SDRAM_POWER_UP_CYCLES = 25000,
    parameter CAPTURE_A_CPHASE = 6,
    parameter CAPTURE_A_FPHASE = 5,
    parameter CAPTURE_B_CPHASE = 6,
    parameter CAPTURE_B_FPHASE = 5
) (
    input  wire        clk25,

    input  wire [3:0]  rgmii_rxc,
    input  wire [3:0]  rgmii_rx_ctl,
    input  wire [15:0] rgmii_rxd,
    output wire [3:0]  rgmii_txc,
    output wire [3:0]  rgmii_tx_ctl,
    output wire [15:0] rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,
    input  wire [3:0]  phy_int_n,

    output wire [1:0]  sdram_a_clk,
    output wire        sdram_a_cke,
    output wire        sdram_a_cs_n,
    output wire        sdram_a_ras_n,
    output wire        sdram_a_cas_n,
    output wire        sdram_a_we_n,
    output wire [1:0]  sdram_a_ba,
    output wire [12:0] sdram_a_addr,
    output wire [7:0]  sdram_a_dqm,
    inout  wire [63:0] sdram_a_dq,

    output wire [1:0]  sdram_b_clk,
    output wire        sdram_b_cke,
    output wire        sdram_b_cs_n,
    output wire        sdram_b_ras_n,
    output wire        sdram_b_cas_n,
    output wire        sdram_b_we_n,
    output wire [1:0]  sdram_b_ba,
    output wire [12:0] sdram_b_addr,
    output wire [7:0]  sdram_b_dqm,
    inout  wire [63:0] sdram_b_dq,

    input  wire        host_clk,
    input  wire        host_reset_n,
    inout  wire [63:0] host_lad,
    input  wire [7:0]  host_lbe_n,
    input  wire        host_ads_n,
    input  wire        host_w_r_n,
    input  wire        host_blast_n,
    input  wire        host_cs_n,
    output wire        host_ready_n,
    output wire        host_int_n
);

    // Clocks and domain resets
    wire sys_clock;
    wire txc_clock;
    wire capture_a_clock;
    wire capture_b_clock;
    wire core_clock;
    wire host_clock;
    /* verilator lint_off UNUSEDSIGNAL */
    wire host_idle_sys;
    wire host_idle_core;
    /* verilator lint_on UNUSEDSIGNAL */
    // sys_reset also clears the transmit output registers asynchronously
    /* verilator lint_off SYNCASYNCNET */
    wire sys_reset;
    /* verilator lint_on SYNCASYNCNET */
    wire core_reset;
    wire host_reset;
    wire host_datapath_reset;
    wire device_reset;
    wire device_reset_sys;
    wire device_reset_core;
    wire [2:0] pll_lock;
    wire supervisor_phy_reset_n;

    wire register_datapath_reset;
    // The host target times the 16 cycles of HOST_IF_RESET itself
    /* verilator lint_off UNUSEDSIGNAL */
    wire register_host_reset;
    /* verilator lint_on UNUSEDSIGNAL */
    wire txc_shift;

    clock_reset #(
        .LOCK_HOLD(LOCK_HOLD),
        .UNLOCK_LIMIT(UNLOCK_LIMIT),
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .CAPTURE_A_CPHASE(CAPTURE_A_CPHASE),
        .CAPTURE_A_FPHASE(CAPTURE_A_FPHASE),
        .CAPTURE_B_CPHASE(CAPTURE_B_CPHASE),
        .CAPTURE_B_FPHASE(CAPTURE_B_FPHASE)
    ) clocks (
        .clk25(clk25),
        .host_clk(host_clk),
        .host_reset_n(host_reset_n),
        .register_datapath_reset(register_datapath_reset),
        .txc_shift(txc_shift),
        .sys_clock(sys_clock),
        .txc_clock(txc_clock),
        .capture_a_clock(capture_a_clock),
        .capture_b_clock(capture_b_clock),
        .core_clock(core_clock),
        .host_clock(host_clock),
        .sys_reset(sys_reset),
        .core_reset(core_reset),
        .host_reset(host_reset),
        .host_datapath_reset(host_datapath_reset),
        .device_reset(device_reset),
        .device_reset_sys(device_reset_sys),
        .device_reset_core(device_reset_core),
        .pll_lock(pll_lock),
        .host_idle_sys(host_idle_sys),
        .host_idle_core(host_idle_core),
        .phy_reset_n(supervisor_phy_reset_n)
    );

    // Register settings in core90
    wire [15:0]  queue_enable;
    wire [367:0] dring_base;
    wire [63:0]  dring_log2;
    wire [367:0] cring_base;
    wire [63:0]  cring_log2;
    wire [79:0]  queue_buffer_log2;
    wire [63:0]  queue_stride_log2;
    wire [255:0] cring_consumer;
    wire [191:0] moderation_count;
    wire [159:0] moderation_age;
    wire [15:0]  tick_div;
    wire [7:0]   msg_timeout;
    wire [7:0]   idle_timeout;
    wire [5:0]   ack_count;
    wire [7:0]   ack_time;
    wire         sweep_enable;
    wire [3:0]   register_port_reset;

    // Shared tick timer
    reg [15:0] tick_divider;
    reg [15:0] tick_last;
    reg [15:0] tick;

    always @(posedge core_clock)
        tick_last <= tick_div - 16'd1;

    always @(posedge core_clock)
        if (core_reset) begin
            tick_divider <= 16'd0;
            tick <= 16'd0;
        end else if (tick_divider >= tick_last) begin
            tick_divider <= 16'd0;
            tick <= tick + 16'd1;
        end else
            tick_divider <= tick_divider + 16'd1;

    // Give each lane its own copy of the tick
    // The lanes sit at opposite ends of the die, and one shared register
    // was the worst core90 path of the first full-device run.
    (* keep *) reg [15:0] lane0_tick;
    (* keep *) reg [15:0] lane1_tick;

    always @(posedge core_clock) begin
        lane0_tick <= tick;
        lane1_tick <= tick;
    end

    // Receive ports
    wire [191:0] port_mac;
    wire [127:0] port_ipv4;
    wire [63:0]  port_udp;
    wire [191:0] peer_mac;
    wire [127:0] peer_ipv4;
    wire [639:0] port_counters;
    wire [3:0]   clock_present;
    wire [3:0]   port_in_reset;
    wire [3:0]   calibration_mode;
    wire [3:0]   tap_load_n;
    wire [3:0]   tap_move;
    wire [3:0]   tap_direction;
    wire [3:0]   calibration_seen;
    wire [31:0]  training_good;
    wire [31:0]  training_bad;

    wire [3:0]   header_valid;
    wire [3:0]   header_ready;
    wire [47:0]  header_connection;
    wire [127:0] header_msn;
    wire [63:0]  header_offset;
    wire [67:0]  header_length;
    wire [43:0]  header_payload_length;
    wire [43:0]  header_frame_pointer;
    wire [7:0]   header_flags;
    wire [11:0]  header_drop_reason;

    wire [3:0]   buffer_read_enable;
    wire [43:0]  buffer_read_address;
    wire [255:0] buffer_read_data;
    wire [3:0]   buffer_free_valid;
    wire [43:0]  buffer_free_pointer;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : receive
            // Watch the receive clock from core90
            clock_monitor #(.PRESENT_CYCLES(PRESENT_CYCLES)) monitor (
                .rxc(rgmii_rxc[port]),
                .core_clock(core_clock),
                .clock_present(clock_present[port])
            );

            // Request the port reset
            // A data-path reset does not reset the port, which drops and
            // counts the frames it receives meanwhile. Link down joins here
            // once the MDIO master exists.
            reg port_reset;

            initial port_reset = 1'b1;

            always @(posedge core_clock)
                port_reset <= !clock_present[port] || register_port_reset[port];

            assign port_in_reset[port] = port_reset;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [10:0] committed_pointer;
            wire [1:0]  header_port;
            /* verilator lint_on UNUSEDSIGNAL */

            rx_port #(.PORT(port)) receive_port (
                .rgmii_rxc(rgmii_rxc[port]),
                .rgmii_rx_ctl(rgmii_rx_ctl[port]),
                .rgmii_rxd(rgmii_rxd[4 * port + 3:4 * port]),
                .port_reset(port_reset),
                .device_reset(!host_reset_n),
                .host_clock(host_clock),
                .local_mac(port_mac[48 * port + 47:48 * port]),
                .local_address(port_ipv4[32 * port + 31:32 * port]),
                .udp_port(port_udp[16 * port + 15:16 * port]),
                .count_good(port_counters[160 * port + 31:160 * port]),
                .count_fcs_error(port_counters[160 * port + 63:160 * port + 32]),
                .count_overflow(port_counters[160 * port + 95:160 * port + 64]),
                .count_malformed(port_counters[160 * port + 127:160 * port + 96]),
                .count_not_for_us(port_counters[160 * port + 159:160 * port + 128]),
                .sys_clock(sys_clock),
                .sys_reset(sys_reset),
                .read_enable(buffer_read_enable[port]),
                .read_address(buffer_read_address[11 * port + 10:11 * port]),
                .read_data(buffer_read_data[64 * port + 63:64 * port]),
                .free_valid(buffer_free_valid[port]),
                .free_pointer(buffer_free_pointer[11 * port + 10:11 * port]),
                .committed_pointer(committed_pointer),
                .core_clock(core_clock),
                .core_reset(core_reset),
                .header_valid(header_valid[port]),
                .header_ready(header_ready[port]),
                .header_port(header_port),
                .header_connection(header_connection[12 * port + 11:12 * port]),
                .header_msn(header_msn[32 * port + 31:32 * port]),
                .header_offset(header_offset[16 * port + 15:16 * port]),
                .header_length(header_length[17 * port + 16:17 * port]),
                .header_payload_length(header_payload_length[11 * port + 10:11 * port]),
                .header_frame_pointer(header_frame_pointer[11 * port + 10:11 * port]),
                .header_flags(header_flags[2 * port + 1:2 * port]),
                .header_drop_reason(header_drop_reason[3 * port + 2:3 * port]),
                .calibration_mode(calibration_mode[port]),
                .tap_load_n(tap_load_n[port]),
                .tap_move(tap_move[port]),
                .tap_direction(tap_direction[port]),
                .calibration_seen(calibration_seen[port]),
                .training_good(training_good[8 * port + 7:8 * port]),
                .training_bad(training_bad[8 * port + 7:8 * port])
            );
        end
    endgenerate

    // Lane signals
    wire [1:0]   pkt_valid;
    wire [1:0]   pkt_ready;
    wire [3:0]   pkt_port;
    wire [23:0]  pkt_connection;
    wire [63:0]  pkt_msn;
    wire [31:0]  pkt_offset;
    wire [33:0]  pkt_length;
    wire [21:0]  pkt_payload_length;
    wire [21:0]  pkt_frame_pointer;
    wire [3:0]   pkt_flags;

    wire [1:0]   cmd_valid;
    wire [1:0]   cmd_ready;
    wire [1:0]   cmd_opcode;
    wire [11:0]  cmd_connection;
    wire [3:0]   cmd_queue;
    wire [1:0]   cmd_done_valid;
    wire [3:0]   cmd_done_status;
    wire [383:0] cmd_done_context;
    wire [1:0]   inject_arm;
    wire [11:0]  inject_connection;
    wire         inject_double;
    wire [1:0]   inject_done;

    wire [7:0]   claim_early_queue;
    wire [1:0]   claim_next_valid;
    wire [1:0]   claim_next_pop;
    wire [7:0]   claim_next_queue;
    wire [1:0]   claim_valid;
    wire [7:0]   claim_queue;
    wire [3:0]   claim_records;
    wire [1:0]   claim_pop;
    wire [1:0]   claim_close;
    wire [1:0]   claim_void;
    wire [1:0]   pop_available;
    wire [3:0]   slots_available;
    wire [1:0]   slots_after_one;
    wire [1:0]   slots_after_two;
    wire [1:0]   pop_valid;
    wire [7:0]   pop_queue;
    wire [33:0]  pop_buffer;
    wire [1:0]   reserve_valid;
    wire [7:0]   reserve_queue;
    wire [3:0]   reserve_count;

    wire [1:0]   move_valid;
    wire [3:0]   move_port;
    wire [21:0]  move_frame_pointer;
    wire [21:0]  move_length;
    wire [57:0]  move_address;
    wire [1:0]   move_pop;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]   move_record;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]   record_valid;
    wire [255:0] record_data;
    wire [1:0]   record_pop;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]   record_queue;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]   record2_valid;
    wire [255:0] record2_data;
    wire [1:0]   record2_pop;

    wire [1:0]   nak_valid;
    wire [5:0]   nak_reason;
    wire [3:0]   nak_port;
    wire [23:0]  nak_connection;
    wire [63:0]  nak_msn;
    wire [31:0]  nak_offset;
    wire [33:0]  nak_length;
    wire [21:0]  nak_payload_length;
    wire [63:0]  nak_base;
    wire [1:0]   ack_valid;
    wire [23:0]  ack_connection;
    wire [63:0]  ack_base;
    wire [127:0] ack_bitmap;
    wire [1:0]   ack_request;
    wire [1:0]   stat_valid;
    wire [23:0]  stat_connection;
    wire [7:0]   stat_event;
    wire [1:0]   ecc_corrected;
    wire [1:0]   ecc_uncorrected;
    wire [23:0]  ecc_connection;
    wire [1:0]   table_ready;

    wire [1:0]   ack_space;
    wire         move_space;
    wire         record_space;
    wire         stat_space;

    // Hold issue while any output path is short of room
    // record_space must reach the lanes without a register.
    wire [1:0] out_space = {2{move_space && record_space && stat_space}} & ack_space;

    // Connection check and arbiter
    wire        discard_valid;
    wire [1:0]  discard_port;
    wire [10:0] discard_frame_pointer;
    wire [10:0] discard_length;

    reg         enable_write_valid;
    reg  [11:0] enable_write_connection;
    reg         enable_write_value;
    wire        enable_ready;

    wire [127:0] count_placed;
    wire [127:0] count_discarded;
    wire [127:0] count_disabled;
    wire [127:0] count_in_reset;

    port_arbiter arbiter (
        .clk(core_clock),
        .reset(core_reset),
        .counter_reset(device_reset_core),
        .port_reset(port_in_reset),
        .header_valid(header_valid),
        .header_ready(header_ready),
        .header_connection(header_connection),
        .header_msn(header_msn),
        .header_offset(header_offset),
        .header_length(header_length),
        .header_payload_length(header_payload_length),
        .header_frame_pointer(header_frame_pointer),
        .header_flags(header_flags),
        .header_drop_reason(header_drop_reason),
        .lane0_pkt_valid(pkt_valid[0]),
        .lane0_pkt_ready(pkt_ready[0]),
        .lane0_pkt_port(pkt_port[1:0]),
        .lane0_pkt_connection(pkt_connection[11:0]),
        .lane0_pkt_msn(pkt_msn[31:0]),
        .lane0_pkt_offset(pkt_offset[15:0]),
        .lane0_pkt_length(pkt_length[16:0]),
        .lane0_pkt_payload_length(pkt_payload_length[10:0]),
        .lane0_pkt_frame_pointer(pkt_frame_pointer[10:0]),
        .lane0_pkt_flags(pkt_flags[1:0]),
        .lane0_move_valid(move_valid[0]),
        .lane0_move_port(move_port[1:0]),
        .lane1_pkt_valid(pkt_valid[1]),
        .lane1_pkt_ready(pkt_ready[1]),
        .lane1_pkt_port(pkt_port[3:2]),
        .lane1_pkt_connection(pkt_connection[23:12]),
        .lane1_pkt_msn(pkt_msn[63:32]),
        .lane1_pkt_offset(pkt_offset[31:16]),
        .lane1_pkt_length(pkt_length[33:17]),
        .lane1_pkt_payload_length(pkt_payload_length[21:11]),
        .lane1_pkt_frame_pointer(pkt_frame_pointer[21:11]),
        .lane1_pkt_flags(pkt_flags[3:2]),
        .lane1_move_valid(move_valid[1]),
        .lane1_move_port(move_port[3:2]),
        .out_space(move_space),
        .discard_valid(discard_valid),
        .discard_port(discard_port),
        .discard_frame_pointer(discard_frame_pointer),
        .discard_length(discard_length),
        .enable_write_valid(enable_write_valid),
        .enable_write_connection(enable_write_connection),
        .enable_write_value(enable_write_value),
        .enable_ready(enable_ready),
        .count_placed(count_placed),
        .count_discarded(count_discarded),
        .count_disabled(count_disabled),
        .count_in_reset(count_in_reset)
    );

    // Follow OPEN and CLOSE in the enable bitmap
    // The lane's context decides every packet, and the bitmap only counts
    // packets of closed connections, so it is written after the command has
    // passed the lane.
    reg [1:0]  command_opcode;
    reg [11:0] command_connection;
    reg [1:0]  enable_pending;
    reg [1:0]  enable_pending_value;
    reg [23:0] enable_pending_connection;
    reg        enable_write_lane;

    always @(posedge core_clock)
        if (cmd_valid != 2'b00 && (cmd_valid & cmd_ready) != 2'b00) begin
            command_opcode <= cmd_opcode;
            command_connection <= cmd_connection;
        end

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : enable_follow
            wire finished = cmd_done_valid[lane] && cmd_done_status[2 * lane + 1:2 * lane] == 2'd0 &&
                            command_opcode != 2'd2;
            wire sent = enable_write_valid && enable_write_lane == lane;

            always @(posedge core_clock)
                if (core_reset)
                    enable_pending[lane] <= 1'b0;
                else if (finished) begin
                    enable_pending[lane] <= 1'b1;
                    enable_pending_value[lane] <= command_opcode == 2'd0;
                    enable_pending_connection[12 * lane + 11:12 * lane] <= command_connection;
                end else if (sent)
                    enable_pending[lane] <= 1'b0;
        end
    endgenerate

    always @(posedge core_clock)
        if (core_reset)
            enable_write_valid <= 1'b0;
        else if (enable_write_valid)
            enable_write_valid <= 1'b0;
        else if (enable_ready && enable_pending != 2'b00) begin
            enable_write_valid <= 1'b1;
            enable_write_lane <= !enable_pending[0];
            enable_write_value <= enable_pending[0] ? enable_pending_value[0] :
                                                      enable_pending_value[1];
            enable_write_connection <= enable_pending[0] ? enable_pending_connection[11:0] :
                                                           enable_pending_connection[23:12];
        end

    // Placement lanes
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : placement
            placement_lane #(.LANE(lane)) lane_unit (
                .clk(core_clock),
                .reset(core_reset),
                .queue_buffer_log2(queue_buffer_log2),
                .queue_stride_log2(queue_stride_log2),
                .msg_timeout(msg_timeout),
                .idle_timeout(idle_timeout),
                .tick(lane == 0 ? lane0_tick : lane1_tick),
                .sweep_enable(sweep_enable),
                .pkt_valid(pkt_valid[lane]),
                .pkt_ready(pkt_ready[lane]),
                .pkt_port(pkt_port[2 * lane + 1:2 * lane]),
                .pkt_connection(pkt_connection[12 * lane + 11:12 * lane]),
                .pkt_msn(pkt_msn[32 * lane + 31:32 * lane]),
                .pkt_offset(pkt_offset[16 * lane + 15:16 * lane]),
                .pkt_length(pkt_length[17 * lane + 16:17 * lane]),
                .pkt_payload_length(pkt_payload_length[11 * lane + 10:11 * lane]),
                .pkt_frame_pointer(pkt_frame_pointer[11 * lane + 10:11 * lane]),
                .pkt_flags(pkt_flags[2 * lane + 1:2 * lane]),
                .cmd_valid(cmd_valid[lane]),
                .cmd_ready(cmd_ready[lane]),
                .cmd_opcode(cmd_opcode),
                .cmd_connection(cmd_connection),
                .cmd_queue(cmd_queue),
                .cmd_done_valid(cmd_done_valid[lane]),
                .cmd_done_status(cmd_done_status[2 * lane + 1:2 * lane]),
                .cmd_done_context(cmd_done_context[192 * lane + 191:192 * lane]),
                .inject_arm(inject_arm[lane]),
                .inject_connection(inject_connection),
                .inject_double(inject_double),
                .inject_done(inject_done[lane]),
                .out_space(out_space[lane]),
                .claim_early_queue(claim_early_queue[4 * lane + 3:4 * lane]),
                .claim_next_valid(claim_next_valid[lane]),
                .claim_next_pop(claim_next_pop[lane]),
                .claim_next_queue(claim_next_queue[4 * lane + 3:4 * lane]),
                .claim_valid(claim_valid[lane]),
                .claim_queue(claim_queue[4 * lane + 3:4 * lane]),
                .claim_records(claim_records[2 * lane + 1:2 * lane]),
                .claim_pop(claim_pop[lane]),
                .claim_close(claim_close[lane]),
                .claim_void(claim_void[lane]),
                .pop_available(pop_available[lane]),
                .slots_available(slots_available[2 * lane + 1:2 * lane]),
                .slots_after_one(lane == 0 ? 2'd0 : slots_after_one),
                .slots_after_two(lane == 0 ? 2'd0 : slots_after_two),
                .lane0_claim_records(lane == 0 ? 2'd0 : claim_records[1:0]),
                .lane0_claim_pop(lane == 0 ? 1'b0 : claim_pop[0]),
                .lane0_claim_close(lane == 0 ? 1'b0 : claim_close[0]),
                .lane0_claim_void(lane == 0 ? 1'b0 : claim_void[0]),
                .lane0_pop_available(lane == 0 ? 1'b0 : pop_available[0]),
                .pop_valid(pop_valid[lane]),
                .pop_queue(pop_queue[4 * lane + 3:4 * lane]),
                .pop_buffer(pop_buffer[17 * lane + 16:17 * lane]),
                .reserve_valid(reserve_valid[lane]),
                .reserve_queue(reserve_queue[4 * lane + 3:4 * lane]),
                .reserve_count(reserve_count[2 * lane + 1:2 * lane]),
                .move_valid(move_valid[lane]),
                .move_port(move_port[2 * lane + 1:2 * lane]),
                .move_frame_pointer(move_frame_pointer[11 * lane + 10:11 * lane]),
                .move_length(move_length[11 * lane + 10:11 * lane]),
                .move_address(move_address[29 * lane + 28:29 * lane]),
                .move_pop(move_pop[lane]),
                .move_record(move_record[lane]),
                .record_valid(record_valid[lane]),
                .record_data(record_data[128 * lane + 127:128 * lane]),
                .record_pop(record_pop[lane]),
                .record_queue(record_queue[4 * lane + 3:4 * lane]),
                .record2_valid(record2_valid[lane]),
                .record2_data(record2_data[128 * lane + 127:128 * lane]),
                .record2_pop(record2_pop[lane]),
                .nak_valid(nak_valid[lane]),
                .nak_reason(nak_reason[3 * lane + 2:3 * lane]),
                .nak_port(nak_port[2 * lane + 1:2 * lane]),
                .nak_connection(nak_connection[12 * lane + 11:12 * lane]),
                .nak_msn(nak_msn[32 * lane + 31:32 * lane]),
                .nak_offset(nak_offset[16 * lane + 15:16 * lane]),
                .nak_length(nak_length[17 * lane + 16:17 * lane]),
                .nak_payload_length(nak_payload_length[11 * lane + 10:11 * lane]),
                .nak_base(nak_base[32 * lane + 31:32 * lane]),
                .ack_valid(ack_valid[lane]),
                .ack_connection(ack_connection[12 * lane + 11:12 * lane]),
                .ack_base(ack_base[32 * lane + 31:32 * lane]),
                .ack_bitmap(ack_bitmap[64 * lane + 63:64 * lane]),
                .ack_request(ack_request[lane]),
                .stat_valid(stat_valid[lane]),
                .stat_connection(stat_connection[12 * lane + 11:12 * lane]),
                .stat_event(stat_event[4 * lane + 3:4 * lane]),
                .ecc_corrected(ecc_corrected[lane]),
                .ecc_uncorrected(ecc_uncorrected[lane]),
                .ecc_connection(ecc_connection[12 * lane + 11:12 * lane]),
                .table_ready(table_ready[lane])
            );
        end
    endgenerate

    // Descriptor pool and completion writer
    wire [1:0]   copy_valid;
    wire [7:0]   copy_queue;
    wire [33:0]  copy_buffer;
    wire         copy_ready;
    wire [255:0] dring_consumer;
    wire [95:0]  prefetched;
    wire [255:0] cring_producer;
    wire [15:0]  ring_full;
    wire [15:0]  interrupt_toggle;
    wire         doorbell_valid;
    wire [3:0]   doorbell_queue;
    wire [15:0]  doorbell_producer;

    wire         fetch_read_valid;
    wire         fetch_read_ready;
    wire         fetch_read_channel;
    wire [27:6]  fetch_read_address;
    wire         fetch_data_valid;
    wire [63:0]  fetch_data;

    descriptor_pool pool (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .queue_enable(queue_enable),
        .dring_base(dring_base),
        .dring_log2(dring_log2),
        .doorbell_valid(doorbell_valid),
        .doorbell_queue(doorbell_queue),
        .doorbell_producer(doorbell_producer),
        .lane0_claim_next_pop(claim_next_pop[0]),
        .lane0_claim_next_queue(claim_next_queue[3:0]),
        .lane0_claim_queue(claim_queue[3:0]),
        .lane0_claim_pop(claim_pop[0]),
        .lane0_claim_records(claim_records[1:0]),
        .lane0_claim_close(claim_close[0]),
        .lane0_claim_void(claim_void[0]),
        .lane0_slots_available(slots_available[1:0]),
        .lane0_pop_available(pop_available[0]),
        .lane0_pop_valid(pop_valid[0]),
        .lane0_pop_queue(pop_queue[3:0]),
        .lane0_pop_buffer(pop_buffer[16:0]),
        .lane1_claim_next_pop(claim_next_pop[1]),
        .lane1_claim_next_queue(claim_next_queue[7:4]),
        .lane1_claim_queue(claim_queue[7:4]),
        .lane1_claim_pop(claim_pop[1]),
        .lane1_claim_records(claim_records[3:2]),
        .lane1_claim_void(claim_void[1]),
        .lane1_slots_none(slots_available[3:2]),
        .lane1_slots_after_one(slots_after_one),
        .lane1_slots_after_two(slots_after_two),
        .lane1_pop_available(pop_available[1]),
        .lane1_pop_valid(pop_valid[1]),
        .lane1_pop_queue(pop_queue[7:4]),
        .lane1_pop_buffer(pop_buffer[33:17]),
        .lane0_connection(stat_connection[11:0]),
        .lane0_record_valid(record_valid[0]),
        .lane0_record_data(record_data[127:0]),
        .lane0_record_pop(record_pop[0]),
        .lane0_record2_valid(record2_valid[0]),
        .lane0_record2_data(record2_data[127:0]),
        .lane0_record2_pop(record2_pop[0]),
        .lane0_copy_valid(copy_valid[0]),
        .lane0_copy_queue(copy_queue[3:0]),
        .lane0_copy_buffer(copy_buffer[16:0]),
        .lane1_connection(stat_connection[23:12]),
        .lane1_record_valid(record_valid[1]),
        .lane1_record_data(record_data[255:128]),
        .lane1_record_pop(record_pop[1]),
        .lane1_record2_valid(record2_valid[1]),
        .lane1_record2_data(record2_data[255:128]),
        .lane1_record2_pop(record2_pop[1]),
        .lane1_copy_valid(copy_valid[1]),
        .lane1_copy_queue(copy_queue[7:4]),
        .lane1_copy_buffer(copy_buffer[33:17]),
        .copy_ready(copy_ready),
        .dring_consumer(dring_consumer),
        .prefetched(prefetched),
        .fetch_read_valid(fetch_read_valid),
        .fetch_read_ready(fetch_read_ready),
        .fetch_read_channel(fetch_read_channel),
        .fetch_read_address(fetch_read_address),
        .fetch_data_valid(fetch_data_valid),
        .fetch_data(fetch_data)
    );

    wire [63:0]  stream_committed;
    wire         record_write_valid;
    wire         record_write_ready;
    wire         record_write_channel;
    wire [27:3]  record_write_address;
    wire [63:0]  record_write_data;
    wire [7:0]   record_write_mask;
    wire         record_write_last;
    wire [1:0]   sdram_last_accepted;
    wire [15:0]  sdram_a_write_committed;
    wire [15:0]  sdram_b_write_committed;

    completion_writer writer (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .queue_enable(queue_enable),
        .cring_base(cring_base),
        .cring_log2(cring_log2),
        .cring_consumer(cring_consumer),
        .moderation_count(moderation_count),
        .moderation_age(moderation_age),
        .lane0_claim_early_queue(claim_early_queue[3:0]),
        .lane0_claim_next_valid(claim_next_valid[0]),
        .lane0_claim_next_queue(claim_next_queue[3:0]),
        .lane0_claim_valid(claim_valid[0]),
        .lane0_claim_queue(claim_queue[3:0]),
        .lane0_claim_records(claim_records[1:0]),
        .lane0_claim_pop(claim_pop[0]),
        .lane0_claim_close(claim_close[0]),
        .lane0_claim_void(claim_void[0]),
        .lane0_pop_available(pop_available[0]),
        .lane0_slots_available(slots_available[1:0]),
        .lane0_reserve_valid(reserve_valid[0]),
        .lane0_reserve_queue(reserve_queue[3:0]),
        .lane0_reserve_count(reserve_count[1:0]),
        .lane0_move_valid(move_valid[0]),
        .lane0_move_port(move_port[1:0]),
        .lane0_record_valid(record_valid[0]),
        .lane0_record_data(record_data[127:0]),
        .lane0_record_pop(record_pop[0]),
        .lane0_record2_valid(record2_valid[0]),
        .lane0_record2_data(record2_data[127:0]),
        .lane0_record2_pop(record2_pop[0]),
        .lane0_pop_buffer(pop_buffer[16:0]),
        .lane0_copy_valid(copy_valid[0]),
        .lane0_copy_queue(copy_queue[3:0]),
        .lane0_copy_buffer(copy_buffer[16:0]),
        .lane1_claim_early_queue(claim_early_queue[7:4]),
        .lane1_claim_next_valid(claim_next_valid[1]),
        .lane1_claim_next_queue(claim_next_queue[7:4]),
        .lane1_claim_valid(claim_valid[1]),
        .lane1_claim_queue(claim_queue[7:4]),
        .lane1_claim_records(claim_records[3:2]),
        .lane1_claim_pop(claim_pop[1]),
        .lane1_claim_close(claim_close[1]),
        .lane1_claim_void(claim_void[1]),
        .lane1_pop_available(pop_available[1]),
        .lane1_slots_none(slots_available[3:2]),
        .lane1_slots_after_one(slots_after_one),
        .lane1_slots_after_two(slots_after_two),
        // lane 1 selects its answer itself
        /* verilator lint_off PINCONNECTEMPTY */
        .lane1_slots_available(),
        /* verilator lint_on PINCONNECTEMPTY */
        .lane1_reserve_valid(reserve_valid[1]),
        .lane1_reserve_queue(reserve_queue[7:4]),
        .lane1_reserve_count(reserve_count[3:2]),
        .lane1_move_valid(move_valid[1]),
        .lane1_move_port(move_port[3:2]),
        .lane1_record_valid(record_valid[1]),
        .lane1_record_data(record_data[255:128]),
        .lane1_record_pop(record_pop[1]),
        .lane1_record2_valid(record2_valid[1]),
        .lane1_record2_data(record2_data[255:128]),
        .lane1_record2_pop(record2_pop[1]),
        .lane1_pop_buffer(pop_buffer[33:17]),
        .lane1_copy_valid(copy_valid[1]),
        .lane1_copy_queue(copy_queue[7:4]),
        .lane1_copy_buffer(copy_buffer[33:17]),
        .record_space(record_space),
        .cring_producer(cring_producer),
        .ring_full(ring_full),
        .interrupt_toggle(interrupt_toggle),
        .stream_committed(stream_committed),
        .record_write_valid(record_write_valid),
        .record_write_ready(record_write_ready),
        .record_write_channel(record_write_channel),
        .record_write_address(record_write_address),
        .record_write_data(record_write_data),
        .record_write_mask(record_write_mask),
        .record_write_last(record_write_last),
        .sdram_last_accepted(sdram_last_accepted),
        .sdram_committed_a(sdram_a_write_committed),
        .sdram_committed_b(sdram_b_write_committed)
    );

    // Payload mover
    wire         mover_write_valid_a;
    wire         mover_write_ready_a;
    wire [27:3]  mover_write_address_a;
    wire [63:0]  mover_write_data_a;
    wire [7:0]   mover_write_mask_a;
    wire         mover_write_last_a;
    wire         mover_write_valid_b;
    wire         mover_write_ready_b;
    wire [27:3]  mover_write_address_b;
    wire [63:0]  mover_write_data_b;
    wire [7:0]   mover_write_mask_b;
    wire         mover_write_last_b;
    wire         invalidate_valid;
    wire         invalidate_ready;
    wire         invalidate_all;
    wire [28:6]  invalidate_line;

    payload_mover mover (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .lane0_move_valid(move_valid[0]),
        .lane0_move_port(move_port[1:0]),
        .lane0_move_frame_pointer(move_frame_pointer[10:0]),
        .lane0_move_length(move_length[10:0]),
        .lane0_move_address(move_address[28:0]),
        .lane0_move_pop(move_pop[0]),
        .lane0_pop_buffer(pop_buffer[16:0]),
        .lane1_move_valid(move_valid[1]),
        .lane1_move_port(move_port[3:2]),
        .lane1_move_frame_pointer(move_frame_pointer[21:11]),
        .lane1_move_length(move_length[21:11]),
        .lane1_move_address(move_address[57:29]),
        .lane1_move_pop(move_pop[1]),
        .lane1_pop_buffer(pop_buffer[33:17]),
        .discard_valid(discard_valid),
        .discard_port(discard_port),
        .discard_frame_pointer(discard_frame_pointer),
        .discard_length(discard_length),
        .move_space(move_space),
        .read_enable(buffer_read_enable),
        .read_address(buffer_read_address),
        .read_data(buffer_read_data),
        .free_valid(buffer_free_valid),
        .free_pointer(buffer_free_pointer),
        .write_valid_a(mover_write_valid_a),
        .write_ready_a(mover_write_ready_a),
        .write_address_a(mover_write_address_a),
        .write_data_a(mover_write_data_a),
        .write_mask_a(mover_write_mask_a),
        .write_last_a(mover_write_last_a),
        .write_valid_b(mover_write_valid_b),
        .write_ready_b(mover_write_ready_b),
        .write_address_b(mover_write_address_b),
        .write_data_b(mover_write_data_b),
        .write_mask_b(mover_write_mask_b),
        .write_last_b(mover_write_last_b),
        .sdram_last_accepted(sdram_last_accepted),
        .sdram_committed_a(sdram_a_write_committed),
        .sdram_committed_b(sdram_b_write_committed),
        .invalidate_valid(invalidate_valid),
        .invalidate_ready(invalidate_ready),
        .invalidate_all(invalidate_all),
        .invalidate_line(invalidate_line),
        .stream_committed(stream_committed)
    );

    // Host bus target and registers
    // The bus pins leave the I/O registers of host_io, so the target's own
    // copies of them stay unused here and synthesis removes them.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  lad_out;
    wire         lad_drive;
    wire         ready_out;
    wire         ready_drive;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [63:0]  lad_out_next;
    wire         lad_release_next;
    wire         ready_n_next;
    wire         ready_release_next;
    wire         interrupt;
    wire [63:0]  lad_in;
    wire         register_phy_reset;
    wire [255:0] transmit_counters;

    wire         sdram_a_init_done;
    wire         sdram_b_init_done;
    wire         host_write_valid;
    wire         host_write_ready;
    wire         host_write_channel;
    wire [27:3]  host_write_address;
    wire [63:0]  host_write_data;
    wire [7:0]   host_write_mask;
    wire         host_write_last;
    wire         host_read_valid;
    wire         host_read_ready;
    wire         host_read_channel;
    wire [27:6]  host_read_address;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]   host_read_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         sdram_a_read_data_valid;
    wire [63:0]  sdram_a_read_data;
    wire [3:0]   sdram_a_read_data_tag;
    wire         sdram_b_read_data_valid;
    wire [63:0]  sdram_b_read_data;
    wire [3:0]   sdram_b_read_data_tag;
    wire [1:0]   record_last_accepted;
    wire [43:0]  record_line;

    // Register SDRAM ready before it crosses to host100
    // init_done is a gate of two registers, which could glitch in front of
    // the synchronizer.
    reg          sdram_a_ready;
    reg          sdram_b_ready;

    always @(posedge sys_clock) begin
        sdram_a_ready <= sdram_a_init_done;
        sdram_b_ready <= sdram_b_init_done;
    end

    reg          context_ready;

    always @(posedge core_clock)
        context_ready <= copy_ready && table_ready == 2'b11;

    // Core register window
    // Until every slave and the host target side are connected, some of
    // these nets have no reader.
    /* verilator lint_off UNUSEDSIGNAL */
    wire         core_register_valid;
    wire         core_register_write;
    wire [15:2]  core_register_offset;
    wire [31:0]  core_register_write_data;
    wire         core_register_done;
    wire [31:0]  core_register_read_data;

    wire         mdio_register_valid;
    wire         mdio_register_write;
    wire [3:2]   mdio_register_offset;
    wire [31:0]  mdio_register_write_data;
    wire         mdio_register_done;
    wire [31:0]  mdio_register_read_data;
    wire         global_register_valid;
    wire         global_register_write;
    wire [6:2]   global_register_offset;
    wire [31:0]  global_register_write_data;
    wire         global_register_done;
    wire [31:0]  global_register_read_data;
    wire         calibration_register_valid;
    wire         calibration_register_write;
    wire [1:0]   calibration_register_port;
    wire [6:2]   calibration_register_offset;
    wire [31:0]  calibration_register_write_data;
    wire         calibration_register_done;
    wire [31:0]  calibration_register_read_data;
    wire         counter_register_valid;
    wire         counter_register_write;
    wire [1:0]   counter_register_port;
    wire [6:2]   counter_register_offset;
    wire [31:0]  counter_register_write_data;
    wire         counter_register_done;
    wire [31:0]  counter_register_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    core_registers core_register_window (
        .clock(core_clock),
        .reset(core_reset),
        .access_valid(core_register_valid),
        .access_write(core_register_write),
        .access_offset(core_register_offset),
        .access_write_data(core_register_write_data),
        .access_done(core_register_done),
        .access_read_data(core_register_read_data),
        .mdio_valid(mdio_register_valid),
        .mdio_write(mdio_register_write),
        .mdio_offset(mdio_register_offset),
        .mdio_write_data(mdio_register_write_data),
        .mdio_done(mdio_register_done),
        .mdio_read_data(mdio_register_read_data),
        .global_valid(global_register_valid),
        .global_write(global_register_write),
        .global_offset(global_register_offset),
        .global_write_data(global_register_write_data),
        .global_done(global_register_done),
        .global_read_data(global_register_read_data),
        .calibration_valid(calibration_register_valid),
        .calibration_write(calibration_register_write),
        .calibration_port(calibration_register_port),
        .calibration_offset(calibration_register_offset),
        .calibration_write_data(calibration_register_write_data),
        .calibration_done(calibration_register_done),
        .calibration_read_data(calibration_register_read_data),
        .counter_valid(counter_register_valid),
        .counter_write(counter_register_write),
        .counter_port(counter_register_port),
        .counter_offset(counter_register_offset),
        .counter_write_data(counter_register_write_data),
        .counter_done(counter_register_done),
        .counter_read_data(counter_register_read_data)
    );

    // global core counters, ACK builder at 0x0B0 to 0x0CC, the rest not built yet
    wire        ack_register_hit = global_register_offset <= 5'd19;
    wire        ack_register_done;
    wire [31:0] ack_register_read_data;

    assign global_register_done = ack_register_done ||
                                  global_register_valid && !ack_register_hit;
    assign global_register_read_data = ack_register_hit ? ack_register_read_data : 32'd0;

    // Receive delay calibration
    wire         training_valid;
    wire [1:0]   training_port;
    wire         training_ready;
    wire [3:0]   port_calibrating;
    wire [1:0]   core_interrupt_toggle;
    wire [3:0]   link_up;
    wire         core_log_valid;
    wire         core_log_ready;
    wire [3:0]   core_log_code;
    wire [1:0]   core_log_index;

    rx_calibration calibration (
        .clock(core_clock),
        .reset(core_reset),
        .device_reset(device_reset_core),
        .port_in_reset(port_in_reset),
        .register_valid(calibration_register_valid),
        .register_write(calibration_register_write),
        .register_port(calibration_register_port),
        .register_offset(calibration_register_offset),
        .register_write_data(calibration_register_write_data),
        .register_done(calibration_register_done),
        .register_read_data(calibration_register_read_data),
        .calibration_mode(calibration_mode),
        .tap_load_n(tap_load_n),
        .tap_move(tap_move),
        .tap_direction(tap_direction),
        .calibration_seen(calibration_seen),
        .training_good(training_good),
        .training_bad(training_bad),
        .training_valid(training_valid),
        .training_port(training_port),
        .training_ready(training_ready),
        .port_calibrating(port_calibrating),
        .interrupt_toggle(core_interrupt_toggle[0]),
        .log_valid(core_log_valid),
        .log_ready(core_log_ready),
        .log_code(core_log_code),
        .log_index(core_log_index)
    );

    // per-port core counters
    port_counter_registers port_counters_window (
        .clock(core_clock),
        .reset(core_reset),
        .register_valid(counter_register_valid),
        .register_write(counter_register_write),
        .register_port(counter_register_port),
        .register_offset(counter_register_offset),
        .register_done(counter_register_done),
        .register_read_data(counter_register_read_data),
        .count_placed(count_placed),
        .count_discarded(count_discarded),
        .count_disabled(count_disabled),
        .count_in_reset(count_in_reset)
    );

    host_target host (
        .host_clock(host_clock),
        .device_reset(device_reset),
        .interface_reset(host_reset),
        .datapath_reset_host(host_datapath_reset),
        .lad_in(lad_in),
        .host_lbe_n(host_lbe_n),
        .host_ads_n(host_ads_n),
        .host_w_r_n(host_w_r_n),
        .host_blast_n(host_blast_n),
        .host_cs_n(host_cs_n),
        .lad_out(lad_out),
        .lad_drive(lad_drive),
        .ready_out(ready_out),
        .ready_drive(ready_drive),
        .lad_out_next(lad_out_next),
        .lad_release_next(lad_release_next),
        .ready_n_next(ready_n_next),
        .ready_release_next(ready_release_next),
        .interrupt_line(interrupt),
        .pll_lock(pll_lock),
        .phy_int_n(phy_int_n),
        .register_datapath_reset(register_datapath_reset),
        .register_host_reset(register_host_reset),
        .phy_reset(register_phy_reset),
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
        .sdram_ready_a(sdram_a_ready),
        .sdram_ready_b(sdram_b_ready),
        .write_valid(host_write_valid),
        .write_ready(host_write_ready),
        .write_channel(host_write_channel),
        .write_address(host_write_address),
        .write_data(host_write_data),
        .write_mask(host_write_mask),
        .write_last(host_write_last),
        .sdram_last_accepted(sdram_last_accepted),
        .sdram_committed_a(sdram_a_write_committed),
        .sdram_committed_b(sdram_b_write_committed),
        .read_valid(host_read_valid),
        .read_ready(host_read_ready),
        .read_channel(host_read_channel),
        .read_address(host_read_address),
        .read_tag(host_read_tag),
        .read_data_valid_a(sdram_a_read_data_valid),
        .read_data_a(sdram_a_read_data),
        .read_data_tag_a(sdram_a_read_data_tag),
        .read_data_valid_b(sdram_b_read_data_valid),
        .read_data_b(sdram_b_read_data),
        .read_data_tag_b(sdram_b_read_data_tag),
        .invalidate_valid(invalidate_valid),
        .invalidate_ready(invalidate_ready),
        .invalidate_all(invalidate_all),
        .invalidate_line(invalidate_line),
        .record_written(record_last_accepted != 2'b00),
        .record_channel(record_last_accepted[1]),
        .record_address(record_last_accepted[1] ? record_line[43:22] : record_line[21:0]),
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
        .core_queue_enable(queue_enable),
        .core_dring_base(dring_base),
        .core_dring_log2(dring_log2),
        .core_cring_base(cring_base),
        .core_cring_log2(cring_log2),
        .core_buffer_log2(queue_buffer_log2),
        .core_stride_log2(queue_stride_log2),
        .core_cring_consumer(cring_consumer),
        .core_moderation_count(moderation_count),
        .core_moderation_age(moderation_age),
        .core_tick_div(tick_div),
        .core_msg_timeout(msg_timeout),
        .core_idle_timeout(idle_timeout),
        .core_ack_count(ack_count),
        .core_ack_time(ack_time),
        .core_sweep_enable(sweep_enable),
        .core_port_reset(register_port_reset),
        .core_register_valid(core_register_valid),
        .core_register_write(core_register_write),
        .core_register_offset(core_register_offset),
        .core_register_write_data(core_register_write_data),
        .core_register_done(core_register_done),
        .core_register_read_data(core_register_read_data),
        .core_interrupt_toggle(core_interrupt_toggle),
        .port_calibrating(port_calibrating),
        .link_up(link_up),
        .core_log_valid(core_log_valid),
        .core_log_ready(core_log_ready),
        .core_log_code(core_log_code),
        .core_log_index(core_log_index)
    );

    host_bus_io host_io (
        .host_clock(host_clock),
        .host_reset(host_reset),
        .host_lad(host_lad),
        .host_ready_n(host_ready_n),
        .host_int_n(host_int_n),
        .lad_out_next(lad_out_next),
        .lad_release_next(lad_release_next),
        .lad_in(lad_in),
        .ready_n_next(ready_n_next),
        .ready_release_next(ready_release_next),
        .interrupt(interrupt)
    );

    // PHY reset from the supervisor or CONTROL.PHY_RESET
    assign phy_reset_n = supervisor_phy_reset_n && !register_phy_reset;

    // ACK and NAK builder
    wire        setting_valid;
    wire [1:0]  setting_port;
    wire [2:0]  setting_register;
    wire [31:0] setting_data;

    port_settings_scan settings_scan (
        .clock(host_clock),
        .port_mac(port_mac),
        .port_ipv4(port_ipv4),
        .port_udp(port_udp),
        .peer_mac(peer_mac),
        .peer_ipv4(peer_ipv4),
        .setting_valid(setting_valid),
        .setting_port(setting_port),
        .setting_register(setting_register),
        .setting_data(setting_data)
    );

    // Let a port send while it is out of reset
    reg [3:0] port_up;

    always @(posedge core_clock)
        port_up <= ~port_in_reset;

    wire [3:0]  tx_valid;
    wire [31:0] tx_data;
    wire [3:0]  sent_ack;
    wire [3:0]  sent_nak;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        nak_dropped;
    wire        frame_dropped;
    /* verilator lint_on UNUSEDSIGNAL */

    ack_builder acknowledge (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .counter_reset(device_reset_core),
        .ack_count(ack_count),
        .ack_time(ack_time),
        .port_up(port_up),
        .port_calibrating(port_calibrating),
        .training_valid(training_valid),
        .training_port(training_port),
        .training_ready(training_ready),
        .lane0_ack_valid(ack_valid[0]),
        .lane0_ack_connection(ack_connection[11:0]),
        .lane0_ack_base(ack_base[31:0]),
        .lane0_ack_bitmap(ack_bitmap[63:0]),
        .lane0_ack_request(ack_request[0]),
        .lane0_nak_valid(nak_valid[0]),
        .lane0_nak_reason(nak_reason[2:0]),
        .lane0_nak_port(nak_port[1:0]),
        .lane0_nak_connection(nak_connection[11:0]),
        .lane0_nak_msn(nak_msn[31:0]),
        .lane0_nak_offset(nak_offset[15:0]),
        .lane0_nak_length(nak_length[16:0]),
        .lane0_nak_payload_length(nak_payload_length[10:0]),
        .lane0_nak_base(nak_base[31:0]),
        .lane0_space(ack_space[0]),
        .lane1_ack_valid(ack_valid[1]),
        .lane1_ack_connection(ack_connection[23:12]),
        .lane1_ack_base(ack_base[63:32]),
        .lane1_ack_bitmap(ack_bitmap[127:64]),
        .lane1_ack_request(ack_request[1]),
        .lane1_nak_valid(nak_valid[1]),
        .lane1_nak_reason(nak_reason[5:3]),
        .lane1_nak_port(nak_port[3:2]),
        .lane1_nak_connection(nak_connection[23:12]),
        .lane1_nak_msn(nak_msn[63:32]),
        .lane1_nak_offset(nak_offset[31:16]),
        .lane1_nak_length(nak_length[33:17]),
        .lane1_nak_payload_length(nak_payload_length[21:11]),
        .lane1_nak_base(nak_base[63:32]),
        .lane1_space(ack_space[1]),
        .nak_dropped(nak_dropped),
        .register_valid(global_register_valid && ack_register_hit),
        .register_offset(global_register_offset),
        .register_done(ack_register_done),
        .register_read_data(ack_register_read_data),
        .host_clock(host_clock),
        .setting_valid(setting_valid),
        .setting_port(setting_port),
        .setting_register(setting_register),
        .setting_data(setting_data),
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .tx_valid(tx_valid),
        .tx_data(tx_data),
        .sent_ack(sent_ack),
        .sent_nak(sent_nak),
        .frame_dropped(frame_dropped)
    );

    // Count sent frames and carry the counts to host100
    // Only the device reset clears the counters, like every register.
    reg [255:0] transmit_count;

    generate
        for (port = 0; port < 4; port = port + 1) begin : transmit_counter
            always @(posedge sys_clock)
                if (device_reset_sys)
                    transmit_count[64 * port + 63:64 * port] <= 64'd0;
                else begin
                    if (sent_ack[port])
                        transmit_count[64 * port + 31:64 * port] <=
                            transmit_count[64 * port + 31:64 * port] + 32'd1;
                    if (sent_nak[port])
                        transmit_count[64 * port + 63:64 * port + 32] <=
                            transmit_count[64 * port + 63:64 * port + 32] + 32'd1;
                end
        end
    endgenerate

    toggle_handshake #(.WIDTH(256)) transmit_count_crossing (
        .source_clock(sys_clock),
        .source_data(transmit_count),
        .dest_clock(host_clock),
        .dest_data(transmit_counters)
    );

    // RGMII transmit
    generate
        for (port = 0; port < 4; port = port + 1) begin : transmit
            rgmii_tx_io transmit_io (
                .sys_clock(sys_clock),
                .txc_clock(txc_clock),
                .reset(sys_reset),
                .tx_valid(tx_valid[port]),
                .tx_error(1'b0),
                .tx_data(tx_data[8 * port + 7:8 * port]),
                .rgmii_txc(rgmii_txc[port]),
                .rgmii_tx_ctl(rgmii_tx_ctl[port]),
                .rgmii_txd(rgmii_txd[4 * port + 3:4 * port])
            );
        end
    endgenerate

    // PHY management
    wire       mdio_out;
    wire       mdio_release;
    wire       mdio_in;

    mdio_master management (
        .clock(core_clock),
        .reset(core_reset),
        .device_reset(device_reset_core),
        .register_valid(mdio_register_valid),
        .register_write(mdio_register_write),
        .register_offset(mdio_register_offset),
        .register_write_data(mdio_register_write_data),
        .register_done(mdio_register_done),
        .register_read_data(mdio_register_read_data),
        .done_toggle(core_interrupt_toggle[1]),
        .link_up(link_up),
        .mdc(phy_mdc),
        .mdio_out(mdio_out),
        .mdio_release(mdio_release),
        .mdio_in(mdio_in)
    );

    // Pass MDIO through its pad, pulled up in the LPF and on the board
    BB mdio_cell (
        .I(mdio_out),
        .T(mdio_release),
        .O(mdio_in),
        .B(phy_mdio)
    );

    // SDRAM request arbiters
    wire         sdram_a_write_valid;
    wire         sdram_a_write_ready;
    wire [27:3]  sdram_a_write_address;
    wire [63:0]  sdram_a_write_data;
    wire [7:0]   sdram_a_write_mask;
    wire         sdram_a_write_last;
    wire         sdram_a_read_valid;
    wire         sdram_a_read_ready;
    wire [27:6]  sdram_a_read_address;
    wire [3:0]   sdram_a_read_tag;
    wire         sdram_b_write_valid;
    wire         sdram_b_write_ready;
    wire [27:3]  sdram_b_write_address;
    wire [63:0]  sdram_b_write_data;
    wire [7:0]   sdram_b_write_mask;
    wire         sdram_b_write_last;
    wire         sdram_b_read_valid;
    wire         sdram_b_read_ready;
    wire [27:6]  sdram_b_read_address;
    wire [3:0]   sdram_b_read_tag;

    wire [1:0] record_ready_channel;
    wire [1:0] host_ready_channel;
    wire [1:0] fetch_ready_channel;
    wire [1:0] host_read_ready_channel;

    assign record_write_ready = record_ready_channel[record_write_channel];
    assign host_write_ready = host_ready_channel[host_write_channel];
    assign fetch_read_ready = fetch_ready_channel[fetch_read_channel];
    assign host_read_ready = host_read_ready_channel[host_read_channel];

    memory_arbiter channel_a_requests (
        .clock(sys_clock),
        .reset(sys_reset),
        .mover_valid(mover_write_valid_a),
        .mover_ready(mover_write_ready_a),
        .mover_address(mover_write_address_a),
        .mover_data(mover_write_data_a),
        .mover_mask(mover_write_mask_a),
        .mover_last(mover_write_last_a),
        .record_valid(record_write_valid && !record_write_channel),
        .record_ready(record_ready_channel[0]),
        .record_address(record_write_address),
        .record_data(record_write_data),
        .record_mask(record_write_mask),
        .record_last(record_write_last),
        .host_valid(host_write_valid && !host_write_channel),
        .host_ready(host_ready_channel[0]),
        .host_address(host_write_address),
        .host_data(host_write_data),
        .host_mask(host_write_mask),
        .host_last(host_write_last),
        .write_valid(sdram_a_write_valid),
        .write_ready(sdram_a_write_ready),
        .write_address(sdram_a_write_address),
        .write_data(sdram_a_write_data),
        .write_mask(sdram_a_write_mask),
        .write_last(sdram_a_write_last),
        .last_accepted(sdram_last_accepted[0]),
        .record_last_accepted(record_last_accepted[0]),
        .record_line(record_line[21:0]),
        .fetch_read_valid(fetch_read_valid && !fetch_read_channel),
        .fetch_read_ready(fetch_ready_channel[0]),
        .fetch_read_address(fetch_read_address),
        .host_read_valid(host_read_valid && !host_read_channel),
        .host_read_ready(host_read_ready_channel[0]),
        .host_read_address(host_read_address),
        .read_valid(sdram_a_read_valid),
        .read_ready(sdram_a_read_ready),
        .read_address(sdram_a_read_address),
        .read_tag(sdram_a_read_tag)
    );

    memory_arbiter channel_b_requests (
        .clock(sys_clock),
        .reset(sys_reset),
        .mover_valid(mover_write_valid_b),
        .mover_ready(mover_write_ready_b),
        .mover_address(mover_write_address_b),
        .mover_data(mover_write_data_b),
        .mover_mask(mover_write_mask_b),
        .mover_last(mover_write_last_b),
        .record_valid(record_write_valid && record_write_channel),
        .record_ready(record_ready_channel[1]),
        .record_address(record_write_address),
        .record_data(record_write_data),
        .record_mask(record_write_mask),
        .record_last(record_write_last),
        .host_valid(host_write_valid && host_write_channel),
        .host_ready(host_ready_channel[1]),
        .host_address(host_write_address),
        .host_data(host_write_data),
        .host_mask(host_write_mask),
        .host_last(host_write_last),
        .write_valid(sdram_b_write_valid),
        .write_ready(sdram_b_write_ready),
        .write_address(sdram_b_write_address),
        .write_data(sdram_b_write_data),
        .write_mask(sdram_b_write_mask),
        .write_last(sdram_b_write_last),
        .last_accepted(sdram_last_accepted[1]),
        .record_last_accepted(record_last_accepted[1]),
        .record_line(record_line[43:22]),
        .fetch_read_valid(fetch_read_valid && fetch_read_channel),
        .fetch_read_ready(fetch_ready_channel[1]),
        .fetch_read_address(fetch_read_address),
        .host_read_valid(host_read_valid && host_read_channel),
        .host_read_ready(host_read_ready_channel[1]),
        .host_read_address(host_read_address),
        .read_valid(sdram_b_read_valid),
        .read_ready(sdram_b_read_ready),
        .read_address(sdram_b_read_address),
        .read_tag(sdram_b_read_tag)
    );

    // Return descriptor lines to the pool by their tag
    localparam [3:0] FETCH_TAG = 4'd1;

    wire fetch_beat_a = sdram_a_read_data_valid && sdram_a_read_data_tag == FETCH_TAG;
    wire fetch_beat_b = sdram_b_read_data_valid && sdram_b_read_data_tag == FETCH_TAG;

    assign fetch_data_valid = fetch_beat_a || fetch_beat_b;
    assign fetch_data = fetch_beat_a ? sdram_a_read_data : sdram_b_read_data;

    // SDRAM channels
    /* verilator lint_off UNUSEDSIGNAL */
    wire sdram_a_read_data_last;
    wire sdram_b_read_data_last;
    /* verilator lint_on UNUSEDSIGNAL */

    sdram_controller #(.POWER_UP_CYCLES(SDRAM_POWER_UP_CYCLES)) sdram_a (
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .capture_clock(capture_a_clock),
        .init_done(sdram_a_init_done),
        .write_valid(sdram_a_write_valid),
        .write_ready(sdram_a_write_ready),
        .write_address(sdram_a_write_address),
        .write_data(sdram_a_write_data),
        .write_mask(sdram_a_write_mask),
        .write_last(sdram_a_write_last),
        .write_committed(sdram_a_write_committed),
        .read_valid(sdram_a_read_valid),
        .read_ready(sdram_a_read_ready),
        .read_address(sdram_a_read_address),
        .read_tag(sdram_a_read_tag),
        .read_data_valid(sdram_a_read_data_valid),
        .read_data(sdram_a_read_data),
        .read_data_tag(sdram_a_read_data_tag),
        .read_data_last(sdram_a_read_data_last),
        .sdram_clk(sdram_a_clk),
        .sdram_cke(sdram_a_cke),
        .sdram_cs_n(sdram_a_cs_n),
        .sdram_ras_n(sdram_a_ras_n),
        .sdram_cas_n(sdram_a_cas_n),
        .sdram_we_n(sdram_a_we_n),
        .sdram_ba(sdram_a_ba),
        .sdram_addr(sdram_a_addr),
        .sdram_dqm(sdram_a_dqm),
        .sdram_dq(sdram_a_dq)
    );

    sdram_controller #(.POWER_UP_CYCLES(SDRAM_POWER_UP_CYCLES)) sdram_b (
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .capture_clock(capture_b_clock),
        .init_done(sdram_b_init_done),
        .write_valid(sdram_b_write_valid),
        .write_ready(sdram_b_write_ready),
        .write_address(sdram_b_write_address),
        .write_data(sdram_b_write_data),
        .write_mask(sdram_b_write_mask),
        .write_last(sdram_b_write_last),
        .write_committed(sdram_b_write_committed),
        .read_valid(sdram_b_read_valid),
        .read_ready(sdram_b_read_ready),
        .read_address(sdram_b_read_address),
        .read_tag(sdram_b_read_tag),
        .read_data_valid(sdram_b_read_data_valid),
        .read_data(sdram_b_read_data),
        .read_data_tag(sdram_b_read_data_tag),
        .read_data_last(sdram_b_read_data_last),
        .sdram_clk(sdram_b_clk),
        .sdram_cke(sdram_b_cke),
        .sdram_cs_n(sdram_b_cs_n),
        .sdram_ras_n(sdram_b_ras_n),
        .sdram_cas_n(sdram_b_cas_n),
        .sdram_we_n(sdram_b_we_n),
        .sdram_ba(sdram_b_ba),
        .sdram_addr(sdram_b_addr),
        .sdram_dqm(sdram_b_dqm),
        .sdram_dq(sdram_b_dq)
    );

endmodule

`default_nettype wire

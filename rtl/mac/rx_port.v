// Receive port
`default_nettype none

module rx_port #(
    parameter [1:0] PORT = 2'd0
) (
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    input  wire        port_reset,
    input  wire        device_reset,

    input  wire        host_clock,
    input  wire [47:0] local_mac,
    input  wire [31:0] local_address,
    input  wire [15:0] udp_port,
    output wire [31:0] count_good,
    output wire [31:0] count_fcs_error,
    output wire [31:0] count_overflow,
    output wire [31:0] count_malformed,
    output wire [31:0] count_not_for_us,

    input  wire        sys_clock,
    // sys_reset also sets the rxc reset synchronizer asynchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire        sys_reset,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        read_enable,
    input  wire [10:0] read_address,
    output wire [63:0] read_data,
    input  wire        free_valid,
    input  wire [10:0] free_pointer,
    output wire [10:0] committed_pointer,

    input  wire        core_clock,
    input  wire        core_reset,
    output wire        header_valid,
    input  wire        header_ready,
    output wire [1:0]  header_port,
    output wire [11:0] header_connection,
    output wire [31:0] header_msn,
    output wire [15:0] header_offset,
    output wire [16:0] header_length,
    output wire [10:0] header_payload_length,
    output wire [10:0] header_frame_pointer,
    output wire [1:0]  header_flags,
    output wire [2:0]  header_drop_reason,

    // Calibration, in core90
    input  wire        calibration_mode,
    input  wire        tap_load_n,
    input  wire        tap_move,
    input  wire        tap_direction,
    output wire        calibration_seen,
    output wire [7:0]  training_good,
    output wire [7:0]  training_bad
);

    wire rxc = rgmii_rxc;

    // Receive domain resets
    // A port reset stops the framing, so its frames are not counted. A
    // data-path reset stops only the store side, and the parser keeps
    // counting so that the frames it drops show up as overflow. The pointers
    // that cross are never cleared, so the other domains keep a consistent view.
    wire rx_reset;
    wire rx_datapath_reset;

    sync_reset rx_reset_sync (
        .clock(rxc), .reset_in(port_reset), .reset_out(rx_reset)
    );

    sync_reset datapath_reset_sync (
        .clock(rxc), .reset_in(sys_reset), .reset_out(rx_datapath_reset)
    );

    // Clear the frame counters with the device reset alone
    // While rxc is stopped the synchronizer stays set, so the counters
    // clear on the first edges after the clock returns, before any frame.
    wire rx_counter_reset;

    sync_reset counter_reset_sync (
        .clock(rxc), .reset_in(device_reset), .reset_out(rx_counter_reset)
    );

    // Register the store reset
    // It fans out to the parser counters and the frame buffer across the
    // port's area, and a plain OR of the two synchronizers was the worst rxc
    // path of the full device. Both causes last many cycles, so one cycle of
    // delay changes nothing.
    reg store_reset;

    initial store_reset = 1'b1;

    always @(posedge rxc)
        store_reset <= rx_reset | rx_datapath_reset;

    // Port registers from host100
    wire [95:0] config_seen;
    wire [31:0] rx_local_address = config_seen[31:0];
    wire [15:0] rx_udp_port = config_seen[47:32];
    wire [47:0] rx_local_mac = config_seen[95:48];

    toggle_handshake #(.WIDTH(96)) config_crossing (
        .source_clock(host_clock),
        .source_data({local_mac, udp_port, local_address}),
        .dest_clock(rxc),
        .dest_data(config_seen)
    );

    // Calibration mode from core90
    wire calibration_request;

    sync_bit calibration_sync (
        .clock(rxc), .data_in(calibration_mode), .data_out(calibration_request)
    );

    // Input stage
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rx_data;

    rgmii_rx_phy phy (
        .rxc(rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .tap_load_n(tap_load_n),
        .tap_move(tap_move),
        .tap_direction(tap_direction),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rx_data(rx_data)
    );

    // Framing and FCS
    wire       data_valid;
    wire [7:0] data_byte;
    wire       frame_end;
    wire       frame_ok;

    mac_rx mac (
        .clock(rxc),
        .reset(rx_reset),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rx_data(rx_data),
        .data_valid(data_valid),
        .data_byte(data_byte),
        .frame_end(frame_end),
        .frame_ok(frame_ok)
    );

    // Header checks
    wire        store_overflow;
    wire        descriptor_full;
    wire        payload_valid;
    wire [7:0]  payload_byte;
    wire        payload_last;
    wire        frame_done;
    wire        frame_good;
    wire        frame_report;
    wire [2:0]  drop_reason;
    wire [11:0] connection;
    wire [31:0] msn;
    wire [15:0] offset;
    wire [16:0] length;
    wire [10:0] payload_length;
    wire [1:0]  flags;
    wire [31:0] rx_count_good;
    wire [31:0] rx_count_fcs_error;
    wire [31:0] rx_count_overflow;
    wire [31:0] rx_count_malformed;
    wire [31:0] rx_count_not_for_us;
    wire        calibration_active;

    frame_parser parser (
        .clock(rxc),
        .reset(rx_reset),
        .counter_reset(rx_counter_reset),
        .local_mac(rx_local_mac),
        .local_address(rx_local_address),
        .udp_port(rx_udp_port),
        .store_reset(store_reset),
        .calibration_request(calibration_request),
        .calibration_active(calibration_active),
        .data_valid(data_valid),
        .data_byte(data_byte),
        .frame_end(frame_end),
        .frame_ok(frame_ok),
        .store_overflow(store_overflow),
        .descriptor_full(descriptor_full),
        .payload_valid(payload_valid),
        .payload_byte(payload_byte),
        .payload_last(payload_last),
        .frame_done(frame_done),
        .frame_good(frame_good),
        .frame_report(frame_report),
        .drop_reason(drop_reason),
        .connection(connection),
        .msn(msn),
        .offset(offset),
        .length(length),
        .payload_length(payload_length),
        .flags(flags),
        .count_good(rx_count_good),
        .count_fcs_error(rx_count_fcs_error),
        .count_overflow(rx_count_overflow),
        .count_malformed(rx_count_malformed),
        .count_not_for_us(rx_count_not_for_us)
    );

    // Frame buffer and descriptor queue
    store_forward frame_buffer (
        .write_clock(rxc),
        .write_reset(store_reset),
        .payload_valid(payload_valid),
        .payload_byte(payload_byte),
        .payload_last(payload_last),
        .store_overflow(store_overflow),
        .descriptor_full(descriptor_full),
        .frame_done(frame_done),
        .frame_good(frame_good),
        .frame_report(frame_report),
        .drop_reason(drop_reason),
        .connection(connection),
        .msn(msn),
        .offset(offset),
        .length(length),
        .payload_length(payload_length),
        .flags(flags),
        .read_clock(sys_clock),
        .read_reset(sys_reset),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data),
        .free_valid(free_valid),
        .free_pointer(free_pointer),
        .committed_pointer(committed_pointer),
        .header_clock(core_clock),
        .header_reset(core_reset),
        .header_valid(header_valid),
        .header_ready(header_ready),
        .header_connection(header_connection),
        .header_msn(header_msn),
        .header_offset(header_offset),
        .header_length(header_length),
        .header_payload_length(header_payload_length),
        .header_frame_pointer(header_frame_pointer),
        .header_flags(header_flags),
        .header_drop_reason(header_drop_reason)
    );

    assign header_port = PORT;

    // Training frames
    wire [7:0] rx_training_good;
    wire [7:0] rx_training_bad;

    training_check training (
        .clock(rxc),
        .reset(rx_reset),
        .local_mac(rx_local_mac),
        .calibration_active(calibration_active),
        .data_valid(data_valid),
        .data_byte(data_byte),
        .frame_end(frame_end),
        .frame_ok(frame_ok),
        .count_good(rx_training_good),
        .count_bad(rx_training_bad)
    );

    // Training counts and the mode in force to core90
    toggle_handshake #(.WIDTH(17)) training_crossing (
        .source_clock(rxc),
        .source_data({calibration_active, rx_training_good, rx_training_bad}),
        .dest_clock(core_clock),
        .dest_data({calibration_seen, training_good, training_bad})
    );

    // Counters to host100
    toggle_handshake #(.WIDTH(160)) count_crossing (
        .source_clock(rxc),
        .source_data({rx_count_not_for_us, rx_count_malformed, rx_count_overflow,
                      rx_count_fcs_error, rx_count_good}),
        .dest_clock(host_clock),
        .dest_data({count_not_for_us, count_malformed, count_overflow,
                    count_fcs_error, count_good})
    );

endmodule

`default_nettype wire

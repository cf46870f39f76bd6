// ACK builder test harness
`timescale 1ps / 1ps
`default_nettype none

module ack_harness (
    input  wire         core_clock,
    input  wire         core_reset,
    input  wire         sys_clock,
    input  wire         txc_clock,
    input  wire         sys_reset,
    input  wire         host_clock,

    input  wire [5:0]   ack_count,
    input  wire [7:0]   ack_time,
    input  wire [3:0]   port_up,
    input  wire [3:0]   port_calibrating,
    input  wire         counter_reset,

    input  wire         training_valid,
    input  wire [1:0]   training_port,
    output wire         training_ready,

    input  wire         register_valid,
    input  wire [6:2]   register_offset,
    output wire         register_done,
    output wire [31:0]  register_read_data,

    input  wire         lane0_ack_valid,
    input  wire [11:0]  lane0_ack_connection,
    input  wire [31:0]  lane0_ack_base,
    input  wire [63:0]  lane0_ack_bitmap,
    input  wire         lane0_ack_request,
    input  wire         lane0_nak_valid,
    input  wire [2:0]   lane0_nak_reason,
    input  wire [1:0]   lane0_nak_port,
    input  wire [11:0]  lane0_nak_connection,
    input  wire [31:0]  lane0_nak_msn,
    input  wire [15:0]  lane0_nak_offset,
    input  wire [16:0]  lane0_nak_length,
    input  wire [10:0]  lane0_nak_payload_length,
    input  wire [31:0]  lane0_nak_base,
    output wire         lane0_space,

    input  wire         lane1_ack_valid,
    input  wire [11:0]  lane1_ack_connection,
    input  wire [31:0]  lane1_ack_base,
    input  wire [63:0]  lane1_ack_bitmap,
    input  wire         lane1_ack_request,
    input  wire         lane1_nak_valid,
    input  wire [2:0]   lane1_nak_reason,
    input  wire [1:0]   lane1_nak_port,
    input  wire [11:0]  lane1_nak_connection,
    input  wire [31:0]  lane1_nak_msn,
    input  wire [15:0]  lane1_nak_offset,
    input  wire [16:0]  lane1_nak_length,
    input  wire [10:0]  lane1_nak_payload_length,
    input  wire [31:0]  lane1_nak_base,
    output wire         lane1_space,

    output wire         nak_dropped,

    input  wire         setting_valid,
    input  wire [1:0]   setting_port,
    input  wire [2:0]   setting_register,
    input  wire [31:0]  setting_data,

    output wire [3:0]   sent_ack,
    output wire [3:0]   sent_nak,
    output wire         frame_dropped,

    output wire [3:0]   rgmii_txc,
    output wire [3:0]   rgmii_tx_ctl,
    output wire [15:0]  rgmii_txd
);

    wire [3:0]  tx_valid;
    wire [31:0] tx_data;

    ack_builder builder (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .ack_count(ack_count),
        .ack_time(ack_time),
        .counter_reset(counter_reset),
        .port_up(port_up),
        .port_calibrating(port_calibrating),
        .training_valid(training_valid),
        .training_port(training_port),
        .training_ready(training_ready),
        .register_valid(register_valid),
        .register_offset(register_offset),
        .register_done(register_done),
        .register_read_data(register_read_data),
        .lane0_ack_valid(lane0_ack_valid),
        .lane0_ack_connection(lane0_ack_connection),
        .lane0_ack_base(lane0_ack_base),
        .lane0_ack_bitmap(lane0_ack_bitmap),
        .lane0_ack_request(lane0_ack_request),
        .lane0_nak_valid(lane0_nak_valid),
        .lane0_nak_reason(lane0_nak_reason),
        .lane0_nak_port(lane0_nak_port),
        .lane0_nak_connection(lane0_nak_connection),
        .lane0_nak_msn(lane0_nak_msn),
        .lane0_nak_offset(lane0_nak_offset),
        .lane0_nak_length(lane0_nak_length),
        .lane0_nak_payload_length(lane0_nak_payload_length),
        .lane0_nak_base(lane0_nak_base),
        .lane0_space(lane0_space),
        .lane1_ack_valid(lane1_ack_valid),
        .lane1_ack_connection(lane1_ack_connection),
        .lane1_ack_base(lane1_ack_base),
        .lane1_ack_bitmap(lane1_ack_bitmap),
        .lane1_ack_request(lane1_ack_request),
        .lane1_nak_valid(lane1_nak_valid),
        .lane1_nak_reason(lane1_nak_reason),
        .lane1_nak_port(lane1_nak_port),
        .lane1_nak_connection(lane1_nak_connection),
        .lane1_nak_msn(lane1_nak_msn),
        .lane1_nak_offset(lane1_nak_offset),
        .lane1_nak_length(lane1_nak_length),
        .lane1_nak_payload_length(lane1_nak_payload_length),
        .lane1_nak_base(lane1_nak_base),
        .lane1_space(lane1_space),
        .nak_dropped(nak_dropped),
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

    // Output cells of the four ports, TXC shifted by txc_clock
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : transmit
            rgmii_tx_io #(.TXC_SHIFTED(1)) transmit_io (
                .sys_clock(sys_clock),
                .txc_clock(txc_clock),
                .reset(sys_reset),
                .tx_valid(tx_valid[port]),
                .tx_error(1'b0),
                .tx_data(tx_data[8 * port +: 8]),
                .rgmii_txc(rgmii_txc[port]),
                .rgmii_tx_ctl(rgmii_tx_ctl[port]),
                .rgmii_txd(rgmii_txd[4 * port +: 4])
            );
        end
    endgenerate

endmodule

`default_nettype wire

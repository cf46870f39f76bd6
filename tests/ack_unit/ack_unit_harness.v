// ACK builder unit harness
`default_nettype none
`timescale 1ps / 1ps

module ack_unit_harness (
    input  wire         core_clock,
    input  wire         core_reset,
    input  wire         host_clock,
    input  wire         sys_clock,
    input  wire         sys_reset,
    input  wire         txc_clock,

    input  wire [5:0]   ack_count,
    input  wire [7:0]   ack_time,
    input  wire [3:0]   port_up,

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
    output wire [15:0]  rgmii_txd,
    output wire         txc_monitor
);

    wire [3:0]  tx_valid;
    wire [31:0] tx_data;

    ack_builder builder (
        .core_clock(core_clock), .core_reset(core_reset),
        .ack_count(ack_count), .ack_time(ack_time), .port_up(port_up),
        .counter_reset(core_reset), .port_calibrating(4'd0),
        .training_valid(1'b0), .training_port(2'd0), .training_ready(),
        .register_valid(1'b0), .register_offset(5'd0), .register_done(), .register_read_data(),
        .lane0_ack_valid(lane0_ack_valid), .lane0_ack_connection(lane0_ack_connection),
        .lane0_ack_base(lane0_ack_base), .lane0_ack_bitmap(lane0_ack_bitmap),
        .lane0_ack_request(lane0_ack_request),
        .lane0_nak_valid(lane0_nak_valid), .lane0_nak_reason(lane0_nak_reason),
        .lane0_nak_port(lane0_nak_port), .lane0_nak_connection(lane0_nak_connection),
        .lane0_nak_msn(lane0_nak_msn), .lane0_nak_offset(lane0_nak_offset),
        .lane0_nak_length(lane0_nak_length), .lane0_nak_payload_length(lane0_nak_payload_length),
        .lane0_nak_base(lane0_nak_base), .lane0_space(lane0_space),
        .lane1_ack_valid(lane1_ack_valid), .lane1_ack_connection(lane1_ack_connection),
        .lane1_ack_base(lane1_ack_base), .lane1_ack_bitmap(lane1_ack_bitmap),
        .lane1_ack_request(lane1_ack_request),
        .lane1_nak_valid(lane1_nak_valid), .lane1_nak_reason(lane1_nak_reason),
        .lane1_nak_port(lane1_nak_port), .lane1_nak_connection(lane1_nak_connection),
        .lane1_nak_msn(lane1_nak_msn), .lane1_nak_offset(lane1_nak_offset),
        .lane1_nak_length(lane1_nak_length), .lane1_nak_payload_length(lane1_nak_payload_length),
        .lane1_nak_base(lane1_nak_base), .lane1_space(lane1_space),
        .nak_dropped(nak_dropped),
        .host_clock(host_clock), .setting_valid(setting_valid), .setting_port(setting_port),
        .setting_register(setting_register), .setting_data(setting_data),
        .sys_clock(sys_clock), .sys_reset(sys_reset),
        .tx_valid(tx_valid), .tx_data(tx_data),
        .sent_ack(sent_ack), .sent_nak(sent_nak), .frame_dropped(frame_dropped)
    );

    // Output cells of the four ports
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : output_cell
            rgmii_tx_io #(.TXC_SHIFTED(1)) io (
                .sys_clock(sys_clock),
                .txc_clock(txc_clock),
                .reset(sys_reset),
                .tx_valid(tx_valid[index]),
                .tx_error(1'b0),
                .tx_data(tx_data[8 * index + 7:8 * index]),
                .rgmii_txc(rgmii_txc[index]),
                .rgmii_tx_ctl(rgmii_tx_ctl[index]),
                .rgmii_txd(rgmii_txd[4 * index + 3:4 * index])
            );
        end
    endgenerate

    assign txc_monitor = rgmii_txc[0];

endmodule

`default_nettype wire

// RGMII transmit sink
`timescale 1ps / 1ps
`default_nettype none

module rgmii_sink (
    input  wire       txc,
    input  wire       tx_ctl,
    input  wire [3:0] txd
);

    localparam SLOTS = 32;
    localparam KEPT = 128;

    // Sample delay after each TXC edge, 0 when TXC is centred in the data
    reg [31:0] sample_delay_ps = 32'd0;

    // Frames taken, preamble and SFD included
    reg [8*KEPT-1:0] frame [0:SLOTS-1];
    reg [15:0]       frame_length [0:SLOTS-1];
    reg              frame_flaw [0:SLOTS-1];
    reg [63:0]       frame_end_ps [0:SLOTS-1];
    reg [31:0]       count = 32'd0;
    reg [31:0]       stray_errors = 32'd0;

    reg [8*KEPT-1:0] collected = {8*KEPT{1'b0}};
    reg [15:0]       received = 16'd0;
    reg              active = 1'b0;
    reg              flaw = 1'b0;
    reg [3:0]        low_nibble = 4'd0;
    reg              rise_valid = 1'b0;
    reg [7:0]        byte_value;
    reg              error_bit;

    // Low nibble and TX_EN on the rising edge
    always @(posedge txc) begin
        if (sample_delay_ps != 0)
            #(sample_delay_ps);
        low_nibble = txd;
        rise_valid = tx_ctl;
    end

    // High nibble and TX_EN xor TX_ER on the falling edge
    always @(negedge txc) begin
        if (sample_delay_ps != 0)
            #(sample_delay_ps);
        byte_value = {txd, low_nibble};
        error_bit = tx_ctl ^ rise_valid;
        if (rise_valid) begin
            if (!active) begin
                active = 1'b1;
                received = 16'd0;
                flaw = 1'b0;
                collected = {8*KEPT{1'b0}};
            end
            if (error_bit)
                flaw = 1'b1;
            if (received < KEPT)
                collected[8 * received +: 8] = byte_value;
            received = received + 16'd1;
        end else begin
            if (error_bit)
                stray_errors = stray_errors + 32'd1;
            if (active) begin
                frame[count % SLOTS] = collected;
                frame_length[count % SLOTS] = received;
                frame_flaw[count % SLOTS] = flaw;
                frame_end_ps[count % SLOTS] = $time;
                count = count + 32'd1;
                active = 1'b0;
            end
        end
    end

endmodule

`default_nettype wire

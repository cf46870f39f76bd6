// RGMII transmit sink
`timescale 1ps / 1ps
`default_nettype none

module rgmii_sink (
    input  wire       txc,
    input  wire       tx_ctl,
    input  wire [3:0] txd,
    output reg  [9:0] loop_word,
    output reg        loop_toggle
);

    localparam SLOTS = 32;
    localparam KEPT = 128;

    // Sample delay after each TXC edge, 0 when TXC is centred in the data
    reg [31:0] sample_delay_ps = 32'd0;

    // Phase of TXC against the data, and its narrowest and widest phases
    reg [63:0] txc_edge_ps = 64'd0;
    reg [31:0] data_phase_low = 32'hFFFF_FFFF;
    reg [31:0] data_phase_high = 32'd0;
    reg [31:0] data_changes = 32'd0;
    reg [31:0] txc_narrowest_ps = 32'hFFFF_FFFF;
    reg [31:0] txc_widest_ps = 32'd0;
    reg [31:0] phase_ps;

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

    initial begin
        loop_word = 10'd0;
        loop_toggle = 1'b0;
    end

    // Measure TXC phases, and where the data change within a TXC half period
    always @(txc) begin
        phase_ps = $time - txc_edge_ps;
        if (phase_ps < txc_narrowest_ps)
            txc_narrowest_ps = phase_ps;
        if (phase_ps > txc_widest_ps)
            txc_widest_ps = phase_ps;
        txc_edge_ps = $time;
    end

    always @(txd or tx_ctl) begin
        phase_ps = ($time - txc_edge_ps) % 4000;
        if (phase_ps < data_phase_low)
            data_phase_low = phase_ps;
        if (phase_ps > data_phase_high)
            data_phase_high = phase_ps;
        data_changes = data_changes + 32'd1;
    end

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
            loop_word = {1'b0, error_bit, byte_value};
            loop_toggle = !loop_toggle;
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
                loop_word = 10'h200;
                loop_toggle = !loop_toggle;
            end
        end
    end

endmodule

`default_nettype wire

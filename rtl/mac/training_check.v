// Training frame check
`default_nettype none

module training_check (
    input  wire        clock,
    input  wire        reset,

    input  wire [47:0] local_mac,
    input  wire        calibration_active,

    input  wire        data_valid,
    input  wire [7:0]  data_byte,
    input  wire        frame_end,
    input  wire        frame_ok,

    output reg  [7:0]  count_good,
    output reg  [7:0]  count_bad
);

    localparam [7:0] PATTERN_START = 8'd29;
    localparam [7:0] PATTERN_STEP = 8'd167;

    // Byte position, saturating
    reg [6:0] position;

    always @(posedge clock)
        if (reset || frame_end)
            position <= 7'd0;
        else if (data_valid && position != 7'd127)
            position <= position + 7'd1;

    // Compare each byte with the one expected at its position
    // The expected bytes pass through a 14-byte shift register that starts
    // with both addresses and the EtherType and takes the payload pattern at
    // its tail, so the compare needs no decode of the position. It reloads
    // between frames, so a new MAC address applies from the next frame.
    reg [111:0] expected;
    reg [7:0]   pattern;
    reg         checking;
    reg         mismatch;

    always @(posedge clock)
        if (reset || frame_end || (position == 7'd0 && !data_valid)) begin
            expected <= {local_mac, local_mac, 16'h88B5};
            pattern <= PATTERN_START;
            checking <= 1'b1;
            mismatch <= 1'b0;
        end else if (data_valid) begin
            expected <= {expected[103:0], pattern};
            pattern <= pattern + PATTERN_STEP;
            if (position == 7'd59)
                checking <= 1'b0;
            if (checking && data_byte != expected[111:104])
                mismatch <= 1'b1;
        end

    // Count training frames
    // Every frame that ends in calibration mode is counted once, as good only
    // when it is 64 bytes long with a good FCS and every byte as expected.
    initial begin
        count_good = 8'd0;
        count_bad = 8'd0;
    end

    always @(posedge clock)
        if (frame_end && calibration_active && !reset) begin
            if (frame_ok && !mismatch && position == 7'd64)
                count_good <= count_good + 8'd1;
            else
                count_bad <= count_bad + 8'd1;
        end

endmodule

`default_nettype wire

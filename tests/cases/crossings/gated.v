// Crossing check case with a clock that passes through logic
`default_nettype none

module crossing_gated (
    input  wire core_clock,
    input  wire enable,
    input  wire value,
    output reg  result
);

    wire gated_clock = core_clock & enable;

    always @(posedge gated_clock)
        result <= value;

endmodule

`default_nettype wire

// Crossing check case with a bare path between two clocks
`default_nettype none

module crossing_bare (
    input  wire       core_clock,
    input  wire       sys_clock,
    input  wire [1:0] value,
    output reg        result
);

    reg [1:0] value_core;

    always @(posedge core_clock)
        value_core <= value;

    // No synchronizer, and logic between the two clocks
    always @(posedge sys_clock)
        result <= value_core[0] ^ value_core[1];

endmodule

`default_nettype wire

// Crossing check case with a two-bit value through plain registers
`default_nettype none

module crossing_bus (
    input  wire       core_clock,
    input  wire       sys_clock,
    input  wire [1:0] count,
    output reg  [1:0] count_seen
);

    reg [1:0] count_core;
    reg [1:0] count_meta;

    always @(posedge core_clock)
        count_core <= count + 2'd1;

    // Each bit has its own synchronizer, so the two bits can arrive a cycle apart
    always @(posedge sys_clock) begin
        count_meta <= count_core;
        count_seen <= count_meta;
    end

endmodule

`default_nettype wire

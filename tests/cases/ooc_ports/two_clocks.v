// Two-clock unit for the port check
`default_nettype none

module two_clocks (
    input  wire       fast_clock,
    input  wire       slow_clock,
    input  wire       fast_reset,
    input  wire [7:0] fast_data,
    input  wire       fast_select,
    output reg  [7:0] fast_sum,
    output wire       fast_ready,
    input  wire       slow_flag,
    output reg        slow_seen,
    input  wire       level_in,
    output wire       level_out
);
    reg [7:0] total;
    reg [1:0] level_sync;

    // sum on the fast clock
    always @(posedge fast_clock) begin
        if (fast_reset)
            total <= 8'd0;
        else
            total <= total + fast_data;
        fast_sum <= total;
    end

    // ready straight from two inputs
    assign fast_ready = fast_select && !fast_reset;

    // slow flag
    always @(posedge slow_clock)
        slow_seen <= slow_flag;

    // two flops on the fast clock for a level from the slow side
    always @(posedge fast_clock)
        level_sync <= {level_sync[0], level_in};

    assign level_out = level_sync[1];
endmodule
`default_nettype wire

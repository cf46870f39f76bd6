// Crossing check case with every listed structure
`default_nettype none

module crossing_good (
    input  wire        core_clock,
    input  wire        sys_clock,
    input  wire        host_clock,
    input  wire        push,
    input  wire [7:0]  push_data,
    input  wire        pop,
    output reg  [7:0]  pop_word,
    output wire        pop_valid,
    input  wire        level,
    output wire        level_seen,
    input  wire [15:0] setting,
    output wire [15:0] setting_seen,
    input  wire        host_request,
    output wire        sys_reset,
    input  wire        flag,
    output reg         flag_seen
);

    // FIFO from core90 to sys125
    wire [7:0] pop_data;

    async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) queue (
        .write_clock(core_clock), .write_reset(1'b0), .write_valid(push), .write_data(push_data),
        .write_full(),
        .read_clock(sys_clock), .read_reset(1'b0), .read_valid(pop_valid), .read_ready(pop),
        .read_data(pop_data)
    );

    always @(posedge sys_clock)
        pop_word <= pop_data;

    // Level from core90 to sys125
    reg level_core;

    always @(posedge core_clock)
        level_core <= level;

    sync_bit level_sync (.clock(sys_clock), .data_in(level_core), .data_out(level_seen));

    // Held value from host100 to sys125
    toggle_handshake #(.WIDTH(16)) setting_crossing (
        .source_clock(host_clock), .source_data(setting),
        .dest_clock(sys_clock), .dest_data(setting_seen)
    );

    // Reset from host100 to sys125
    reg host_reset;

    always @(posedge host_clock)
        host_reset <= host_request;

    sync_reset reset_sync (.clock(sys_clock), .reset_in(host_reset), .reset_out(sys_reset));

    // Flag from sys125 to core90 through two plain registers
    reg flag_sys;
    reg flag_meta;

    always @(posedge sys_clock)
        flag_sys <= flag;

    always @(posedge core_clock) begin
        flag_meta <= flag_sys;
        flag_seen <= flag_meta;
    end

endmodule

`default_nettype wire

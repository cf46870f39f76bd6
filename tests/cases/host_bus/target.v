// Host bus target on its pins
`default_nettype none

module host_bus_target (
    input  wire        host_clk,
    input  wire        host_reset_n,
    inout  wire [63:0] host_lad,
    input  wire [7:0]  host_lbe_n,
    input  wire        host_ads_n,
    input  wire        host_w_r_n,
    input  wire        host_blast_n,
    input  wire        host_cs_n,
    output wire        host_ready_n,
    output wire        host_int_n
);

    wire        reset;
    wire [63:0] lad_in;
    wire [63:0] lad_out_next;
    wire        lad_release_next;
    wire        ready_n_next;
    wire        ready_release_next;

    sync_reset #(.STAGES(2)) reset_sync (.clock(host_clk), .reset_in(!host_reset_n), .reset_out(reset));

    // Stand in for the register block with a register of the last beat
    reg [63:0] register_word;

    always @(posedge host_clk)
        register_word <= lad_in;

    // Tie off everything behind the bus
    host_bus bus (
        .clock(host_clk), .reset(reset), .datapath_reset(1'b0), .datapath_ready(1'b1), .epoch(2'd0),
        .lad_in(lad_in), .lbe_n(host_lbe_n), .ads_n(host_ads_n), .w_r_n(host_w_r_n),
        .blast_n(host_blast_n), .cs_n(host_cs_n),
        .lad_out(), .lad_drive(), .ready_out(), .ready_drive(),
        .lad_out_next(lad_out_next), .lad_release_next(lad_release_next),
        .ready_n_next(ready_n_next), .ready_release_next(ready_release_next), .host_reset(),
        .register_read_valid(), .register_address(), .table_address(),
        .register_word(register_word), .log_word(64'd0),
        .register_write_valid(), .register_write_data(), .register_write_strobe(),
        .bus_event_valid(), .bus_event_code(), .bus_event_detail(),
        .doorbell_request(1'b0), .doorbell_word(20'd0),
        .stats_read_enable(), .stats_read_connection(), .stats_data(64'd0), .stats_zero(1'b1),
        .access_start(), .access_address(), .access_active(), .beat_valid(1'b0), .beat_data(64'd0),
        .host_write_valid(), .host_write_slot(), .fill_valid(1'b0), .fill_ready(), .fill_line(23'd0),
        .fill_stream(1'b0), .fill_generation(3'd0),
        .request_valid(), .request_full(1'b0), .request_data(),
        .window_request(), .window_answer(66'd0)
    );

    host_bus_io io (
        .host_clock(host_clk), .host_reset(reset),
        .host_lad(host_lad), .host_ready_n(host_ready_n), .host_int_n(host_int_n),
        .lad_out_next(lad_out_next), .lad_release_next(lad_release_next), .lad_in(lad_in),
        .ready_n_next(ready_n_next), .ready_release_next(ready_release_next), .interrupt(1'b0)
    );

endmodule

`default_nettype wire

// Host bus pins taken by I/O registers
`default_nettype none

module host_bus_good (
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
    wire [63:0] lad_q;
    wire [11:0] control_q;
    wire [11:0] control_in = {host_lbe_n, host_ads_n, host_w_r_n, host_blast_n, host_cs_n};

    sync_reset #(.STAGES(2)) reset_sync (.clock(host_clk), .reset_in(!host_reset_n), .reset_out(reset));

    // Take every input in the register of its I/O cell
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : lad_input
            IFS1P3DX lad_register (.SCLK(host_clk), .SP(1'b1), .CD(reset), .D(lad_in[bit_index]),
                                   .Q(lad_q[bit_index]));
        end
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin : control_input
            IFS1P3DX control_register (.SCLK(host_clk), .SP(1'b1), .CD(1'b0),
                                       .D(control_in[bit_index]),
                                       .Q(control_q[bit_index]));
        end
    endgenerate

    // Drive the pins from the registers one cycle later
    host_bus_io io (
        .host_clock(host_clk), .host_reset(reset),
        .host_lad(host_lad), .host_ready_n(host_ready_n), .host_int_n(host_int_n),
        .lad_out_next(lad_q ^ {8{control_q[11:4]}}), .lad_release_next(control_q[3] || control_q[0]),
        .lad_in(lad_in), .ready_n_next(control_q[1]), .ready_release_next(control_q[2]), .interrupt(1'b0)
    );

endmodule

`default_nettype wire

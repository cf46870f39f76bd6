// Host bus enables gated in the fabric
`default_nettype none

module host_bus_fabric_enable (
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

    sync_reset #(.STAGES(2)) reset_sync (.clock(host_clk), .reset_in(!host_reset_n), .reset_out(reset));

    // Drive LAD and READY_N from fabric registers, with the reset ORed into the enables
    reg [63:0] lad_out;
    reg        lad_drive;
    reg        ready_out;
    reg        ready_drive;

    always @(posedge host_clk) begin
        lad_out <= {56'd0, host_lbe_n} ^ lad_in;
        lad_drive <= !host_blast_n && host_w_r_n;
        ready_out <= !host_blast_n || !host_ads_n;
        ready_drive <= !host_cs_n;
    end

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : lad_line
            BB lad_cell (.I(lad_out[bit_index]), .T(reset || !lad_drive), .O(lad_in[bit_index]), .B(host_lad[bit_index]));
        end
    endgenerate

    OBZ ready_cell (.I(!ready_out), .T(reset || !ready_drive), .O(host_ready_n));
    OBZ interrupt_cell (.I(1'b0), .T(1'b1), .O(host_int_n));

endmodule

`default_nettype wire

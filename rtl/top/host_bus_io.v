// Host bus I/O cells
`default_nettype none

module host_bus_io (
    input  wire        host_clock,
    input  wire        host_reset,

    inout  wire [63:0] host_lad,
    output wire        host_ready_n,
    output wire        host_int_n,

    input  wire [63:0] lad_out_next,
    input  wire        lad_release_next,
    output wire [63:0] lad_in,
    input  wire        ready_n_next,
    input  wire        ready_release_next,
    input  wire        interrupt
);

    // Every LAD and READY_N output and output enable is a register of its
    // I/O cell. The enable registers are preset asynchronously by the host
    // interface reset, so the drivers are released as soon as the reset
    // rises, even while host100 is stopped with its PLL. An ECP5 I/O cell
    // has one reset for all its registers, so the data registers take the
    // same reset.

    // Address and data
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : lad_line
            wire data;
            wire release_n;

            OFS1P3DX data_register (
                .SCLK(host_clock),
                .SP(1'b1),
                .CD(host_reset),
                .D(lad_out_next[bit_index]),
                .Q(data)
            );

            OFS1P3BX release_register (
                .SCLK(host_clock),
                .SP(1'b1),
                .PD(host_reset),
                .D(lad_release_next),
                .Q(release_n)
            );

            BB lad_cell (
                .I(data),
                .T(release_n),
                .O(lad_in[bit_index]),
                .B(host_lad[bit_index])
            );
        end
    endgenerate

    // Ready, driven only while this target is selected
    wire ready_n;
    wire ready_release;

    OFS1P3BX ready_register (
        .SCLK(host_clock),
        .SP(1'b1),
        .PD(host_reset),
        .D(ready_n_next),
        .Q(ready_n)
    );

    OFS1P3BX ready_release_register (
        .SCLK(host_clock),
        .SP(1'b1),
        .PD(host_reset),
        .D(ready_release_next),
        .Q(ready_release)
    );

    OBZ ready_cell (
        .I(ready_n),
        .T(ready_release),
        .O(host_ready_n)
    );

    // Interrupt, open drain
    OBZ interrupt_cell (
        .I(1'b0),
        .T(!interrupt),
        .O(host_int_n)
    );

endmodule

`default_nettype wire

// ECP5 dynamic clock select model for simulation
`ifndef SYNTHESIS
`timescale 1ps / 1ps
`default_nettype none
/* verilator lint_off DECLFILENAME */
/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */

// This is the project's reading of the DCSC in Lattice's ECP5 sysCLOCK
// design and usage guide, for the glitchless mode (MODESEL 0) only. In POS
// mode a new select takes effect at a rising edge of the clock in use, and
// the output then stays high until the next rising edge of the other clock.
// NEG does the same on falling edges with the output held low. The project
// ties SEL1 to SEL0, so the model reads SEL0 and stops if they differ.
module DCSC #(
    parameter DCSMODE = "POS"
) (
    input  wire CLK1,
    input  wire CLK0,
    input  wire SEL1,
    input  wire SEL0,
    input  wire MODESEL,
    output wire DCSOUT
);

    // Insertion delay, a figure for the model only
    localparam DELAY_PS = 100;

    localparam RISING = DCSMODE == "POS";

    reg using_clk1;
    reg holding;
    reg last_clk0;
    reg last_clk1;
    reg edge_clk0;
    reg edge_clk1;

    initial begin
        if (DCSMODE != "POS" && DCSMODE != "NEG")
            $fatal(1, "DCSC model: DCSMODE %s is not modelled", DCSMODE);
        using_clk1 = 1'b0;
        holding = 1'b0;
        last_clk0 = 1'b0;
        last_clk1 = 1'b0;
    end

    // Switch at the chosen edge of the old clock, then at that edge of the new one
    always @(CLK0 or CLK1) begin
        edge_clk0 = CLK0 !== last_clk0 && CLK0 === RISING;
        edge_clk1 = CLK1 !== last_clk1 && CLK1 === RISING;
        last_clk0 = CLK0;
        last_clk1 = CLK1;

        if (MODESEL !== 1'b0)
            $fatal(1, "DCSC model: MODESEL must be 0");
        if (SEL1 !== SEL0)
            $fatal(1, "DCSC model: SEL1 and SEL0 differ");

        if (holding) begin
            if (using_clk1 ? edge_clk0 : edge_clk1) begin
                using_clk1 = !using_clk1;
                holding = 1'b0;
            end
        end else if ((using_clk1 ? edge_clk1 : edge_clk0) && SEL0 === !using_clk1)
            holding = 1'b1;
    end

    wire selected = using_clk1 ? CLK1 : CLK0;

    assign #(DELAY_PS) DCSOUT = holding ? RISING : selected;

endmodule

/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on BLKSEQ */
/* verilator lint_on DECLFILENAME */
`default_nettype wire
`endif

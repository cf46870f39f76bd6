// ECP5 clock, tristate output and output register models for simulation
`ifndef SYNTHESIS
`timescale 1ps / 1ps
`default_nettype none
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off BLKSEQ */
/* verilator lint_off REALCVT */
/* verilator lint_off ZERODLY */

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // Input edges counted before LOCK rises, a figure for the model only
    localparam LOCK_EDGES = 32;

    // Output phases in VCO periods against CLKOP
    localparam real PHASE_OS = (CLKOS_CPHASE - CLKOP_CPHASE) + (CLKOS_FPHASE - CLKOP_FPHASE) / 8.0;
    localparam real PHASE_OS2 = (CLKOS2_CPHASE - CLKOP_CPHASE) + (CLKOS2_FPHASE - CLKOP_FPHASE) / 8.0;
    localparam real PHASE_OS3 = (CLKOS3_CPHASE - CLKOP_CPHASE) + (CLKOS3_FPHASE - CLKOP_FPHASE) / 8.0;

    realtime last_edge;
    realtime input_period;
    realtime vco_period;
    realtime window;
    integer  edges;
    integer  divider;
    integer  cycle;
    integer  running;

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
        last_edge = 0.0;
        input_period = 0.0;
        vco_period = 0.0;
        edges = 0;
        divider = 0;
        running = 0;
    end

    // Measure the input and schedule one window of output edges
    // The feedback divider sees CLKOP, so CLKFB_DIV output periods of CLKOP fill
    // CLKI_DIV input periods. Each window starts at an input edge, which keeps
    // CLKOP aligned with CLKI as in zero-delay mode.
    always @(posedge CLKI) begin
        if (last_edge > 0.0)
            input_period = $realtime - last_edge;
        last_edge = $realtime;

        if (RST) begin
            edges = 0;
            divider = 0;
        end else if (input_period > 0.0) begin
            if (edges < LOCK_EDGES)
                edges = edges + 1;
            if (divider == 0) begin
                window = input_period * CLKI_DIV;
                vco_period = window / (CLKFB_DIV * CLKOP_DIV);
                for (cycle = 0; cycle < CLKFB_DIV; cycle = cycle + 1) begin
                    CLKOP <= #(window * cycle / CLKFB_DIV) 1'b1;
                    CLKOP <= #(window * cycle / CLKFB_DIV + vco_period * CLKOP_DIV / 2.0) 1'b0;
                end
                for (cycle = 0; cycle < CLKFB_DIV * CLKOP_DIV / CLKOS_DIV; cycle = cycle + 1)
                    if (CLKOS_ENABLE == "ENABLED") begin
                        CLKOS <= #(vco_period * (PHASE_OS + cycle * CLKOS_DIV)) 1'b1;
                        CLKOS <= #(vco_period * (PHASE_OS + cycle * CLKOS_DIV + CLKOS_DIV / 2.0)) 1'b0;
                    end
                for (cycle = 0; cycle < CLKFB_DIV * CLKOP_DIV / CLKOS2_DIV; cycle = cycle + 1)
                    if (CLKOS2_ENABLE == "ENABLED") begin
                        CLKOS2 <= #(vco_period * (PHASE_OS2 + cycle * CLKOS2_DIV)) 1'b1;
                        CLKOS2 <= #(vco_period * (PHASE_OS2 + cycle * CLKOS2_DIV + CLKOS2_DIV / 2.0)) 1'b0;
                    end
                for (cycle = 0; cycle < CLKFB_DIV * CLKOP_DIV / CLKOS3_DIV; cycle = cycle + 1)
                    if (CLKOS3_ENABLE == "ENABLED") begin
                        CLKOS3 <= #(vco_period * (PHASE_OS3 + cycle * CLKOS3_DIV)) 1'b1;
                        CLKOS3 <= #(vco_period * (PHASE_OS3 + cycle * CLKOS3_DIV + CLKOS3_DIV / 2.0)) 1'b0;
                    end
            end
            divider = (divider + 1) % CLKI_DIV;
        end
        LOCK <= !RST && edges >= LOCK_EDGES;
    end

    // Drop LOCK at once on reset or when the input stops for three periods
    always @(posedge RST)
        LOCK <= 1'b0;

    always begin
        #10000;
        if (LOCK && input_period > 0.0 && $realtime - last_edge > 3.0 * input_period) begin
            LOCK <= 1'b0;
            edges = 0;
            divider = 0;
            input_period = 0.0;
            last_edge = 0.0;
        end
    end

endmodule

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule

module OBZ (
    input  wire I,
    input  wire T,
    output wire O
);

    assign O = T ? 1'bz : I;

endmodule

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire PD,
    output reg  Q
);

    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD)
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;

endmodule

module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);

    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;

endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on REALCVT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
`default_nettype wire
`endif

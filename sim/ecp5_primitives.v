// ECP5 input primitive models for simulation
`ifndef SYNTHESIS
`timescale 1ps / 1ps
`default_nettype none
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_sample;
    reg fall_sample;

    initial begin
        Q0 = 1'b0;
        Q1 = 1'b0;
        rise_sample = 1'b0;
        fall_sample = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST)
            rise_sample <= 1'b0;
        else
            rise_sample <= D;

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

    // Present the rising-edge sample and the falling-edge sample after it together
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end

endmodule

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output reg  CFLAG
);

    // 25 ps per tap and no insertion delay, an assumed figure. Tap 127 delays
    // A by 3,175 ps.
    localparam STEP_PS = 25;

    reg [6:0] tap;
    reg [7:0] rises;
    reg [7:0] falls;

    initial begin
        tap = DEL_VALUE;
        rises = 8'd0;
        falls = 8'd0;
        Z = 1'b0;
        CFLAG = 1'b0;
    end

    // Count only pulses that were high, so an unknown MOVE at power-up
    // that settles low is not a step
    always @(posedge MOVE)
        if (MOVE === 1'b1)
            rises <= rises + 8'd1;

    // Load DEL_VALUE while LOADN is low
    // A MOVE pulse steps one tap on its falling edge, down when DIRECTION is 1
    // and up when it is 0. The count stops at 0 and 127, and CFLAG is set when
    // a step reaches the end it moves toward.
    always @(negedge MOVE or negedge LOADN)
        if (!LOADN) begin
            tap <= DEL_VALUE;
            CFLAG <= 1'b0;
            falls <= rises;
        end else if (rises != falls) begin
            falls <= rises;
            if (DIRECTION) begin
                if (tap != 7'd0)
                    tap <= tap - 7'd1;
                CFLAG <= tap <= 7'd1;
            end else begin
                if (tap != 7'd127)
                    tap <= tap + 7'd1;
                CFLAG <= tap >= 7'd126;
            end
        end

    // Delay every edge of A, so edges already on their way keep their delay
    always @(A)
        Z <= #(tap * STEP_PS) A;

endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
`default_nettype wire
`endif

// RGMII receive input stage
`default_nettype none

module rgmii_rx_phy (
    input  wire       rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,

    // Delay line controls from core90, with no synchronizer. The calibration
    // engine moves them only while the port is in calibration mode.
    input  wire       tap_load_n,
    input  wire       tap_move,
    input  wire       tap_direction,

    output reg        rx_dv,
    output reg        rx_er,
    output reg  [7:0] rx_data
);

    // Delay and DDR capture
    wire [4:0] pad = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] delayed;
    wire [4:0] rise;
    wire [4:0] fall;

    genvar line;
    generate
        for (line = 0; line < 5; line = line + 1) begin : input_line
            /* verilator lint_off PINCONNECTEMPTY */
            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(0)
            ) delay (
                .A(pad[line]),
                .LOADN(tap_load_n),
                .MOVE(tap_move),
                .DIRECTION(tap_direction),
                .Z(delayed[line]),
                .CFLAG()
            );
            /* verilator lint_on PINCONNECTEMPTY */

            IDDRX1F capture (
                .D(delayed[line]),
                .SCLK(rxc),
                .RST(1'b0),
                .Q0(rise[line]),
                .Q1(fall[line])
            );
        end
    endgenerate

    // Byte and control decode
    // RX_CTL carries DV on the rising edge and DV xor ER on the falling edge.
    always @(posedge rxc) begin
        rx_dv <= rise[4];
        rx_er <= rise[4] ^ fall[4];
        rx_data <= {fall[3:0], rise[3:0]};
    end

endmodule

`default_nettype wire

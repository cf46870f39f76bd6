// RGMII transmit output cells
`default_nettype none

module rgmii_tx_io #(
    parameter TXC_SHIFTED = 1
) (
    input  wire       sys_clock,
    input  wire       txc_clock,
    input  wire       reset,
    input  wire       tx_valid,
    input  wire       tx_error,
    input  wire [7:0] tx_data,

    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd
);

    // Send the low nibble on the rising edge
    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : data_line
            ODDRX1F data_register (
                .D0(tx_data[line]),
                .D1(tx_data[line + 4]),
                .SCLK(sys_clock),
                .RST(reset),
                .Q(rgmii_txd[line])
            );
        end
    endgenerate

    // Send TX_EN, then TX_EN xor TX_ER
    ODDRX1F control_register (
        .D0(tx_valid),
        .D1(tx_valid ^ tx_error),
        .SCLK(sys_clock),
        .RST(reset),
        .Q(rgmii_tx_ctl)
    );

    // Forward TXC
    // txc_clock is sys125 or txc90 as CONTROL.TXC_SHIFT selects. Setting
    // TXC_SHIFTED to 0 clocks TXC from sys125 for a build without the select.
    generate
        if (TXC_SHIFTED) begin : shifted
            ODDRX1F clock_register (
                .D0(1'b1), .D1(1'b0), .SCLK(txc_clock), .RST(1'b0), .Q(rgmii_txc)
            );
        end else begin : aligned
            ODDRX1F clock_register (
                .D0(1'b1), .D1(1'b0), .SCLK(sys_clock), .RST(1'b0), .Q(rgmii_txc)
            );
        end
    endgenerate

endmodule

`default_nettype wire

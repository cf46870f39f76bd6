// Clocks and reset supervisor
`default_nettype none

module clock_reset #(
    parameter LOCK_HOLD = 1024,
    parameter UNLOCK_LIMIT = 25000,
    parameter PHY_RESET_CYCLES = 250000,
    parameter CAPTURE_A_CPHASE = 6,
    parameter CAPTURE_A_FPHASE = 5,
    parameter CAPTURE_B_CPHASE = 6,
    parameter CAPTURE_B_FPHASE = 5
) (
    input  wire clk25,
    input  wire host_clk,
    input  wire host_reset_n,
    input  wire register_datapath_reset,
    input  wire txc_shift,

    output wire sys_clock,
    output wire txc_clock,
    output wire capture_a_clock,
    output wire capture_b_clock,
    output wire core_clock,
    output wire host_clock,

    output wire sys_reset,
    output wire core_reset,
    output wire host_reset,
    output wire host_datapath_reset,
    output wire device_reset,
    output wire device_reset_sys,
    output wire device_reset_core,
    output wire [2:0] pll_lock,
    output reg  host_idle_sys,
    output reg  host_idle_core,
    output reg  phy_reset_n
);

    localparam [4:0]  HOLD_MIN = 5'd16;
    localparam [17:0] PHY_RESET_LAST = PHY_RESET_CYCLES - 1;

    // Promote clk25 to the primary network
    // Without the DCCA, clk25 reaches the core PLL over general routing and
    // the placer moves that PLL to the lower left corner.
    wire clk25_global;

    DCCA clk25_buffer (
        .CLKI(clk25),
        .CE(1'b1),
        .CLKO(clk25_global)
    );

    wire supervisor_clock = clk25_global;

    // PLL sys
    wire txc90_clock;
    wire sys_lock;
    wire sys_pll_reset;

    /* verilator lint_off PINCONNECTEMPTY */
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* FREQUENCY_PIN_CLKOS3 = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("ENABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(2),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(CAPTURE_A_CPHASE),
        .CLKOS2_FPHASE(CAPTURE_A_FPHASE),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(5),
        .CLKOS3_CPHASE(CAPTURE_B_CPHASE),
        .CLKOS3_FPHASE(CAPTURE_B_FPHASE)
    ) sys_pll (
        .CLKI(clk25),
        .CLKFB(sys_clock),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(sys_pll_reset),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(sys_clock),
        .CLKOS(txc90_clock),
        .CLKOS2(capture_a_clock),
        .CLKOS3(capture_b_clock),
        .LOCK(sys_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // Select the transmit clock phase
    // The DCS holds its output high from a rising edge of the old clock to
    // the next rising edge of the new one, so a change of CONTROL.TXC_SHIFT
    // stretches one rgmii_txc period and never makes a runt pulse.
    wire txc_shift_sys;

    sync_bit shift_sync (
        .clock(sys_clock),
        .data_in(txc_shift),
        .data_out(txc_shift_sys)
    );

    DCSC #(.DCSMODE("POS")) transmit_clock_select (
        .CLK0(sys_clock),
        .CLK1(txc90_clock),
        .SEL1(txc_shift_sys),
        .SEL0(txc_shift_sys),
        .MODESEL(1'b0),
        .DCSOUT(txc_clock)
    );

    // PLL core
    wire core_lock;
    wire core_pll_reset;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("ENABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5),
        .CLKFB_DIV(18),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(7),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0)
    ) core_pll (
        .CLKI(clk25_global),
        .CLKFB(core_clock),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(core_pll_reset),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(core_clock),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(core_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // PLL host, zero delay
    // CLKFB takes host100 back from the primary network, so the clock tree
    // output lines up with host_clk at the ball.
    wire host_lock;
    wire host_pll_reset;

    (* FREQUENCY_PIN_CLKI = "100" *)
    (* FREQUENCY_PIN_CLKOP = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("ENABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0)
    ) host_pll (
        .CLKI(host_clk),
        .CLKFB(host_clock),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(host_pll_reset),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(host_clock),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(host_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Watch each PLL
    wire sys_stable;
    wire core_stable;
    wire host_stable;

    pll_watch #(.LOCK_HOLD(LOCK_HOLD), .UNLOCK_LIMIT(UNLOCK_LIMIT)) sys_watch (
        .clock(supervisor_clock), .lock(sys_lock),
        .stable(sys_stable), .pll_reset(sys_pll_reset)
    );

    pll_watch #(.LOCK_HOLD(LOCK_HOLD), .UNLOCK_LIMIT(UNLOCK_LIMIT)) core_watch (
        .clock(supervisor_clock), .lock(core_lock),
        .stable(core_stable), .pll_reset(core_pll_reset)
    );

    pll_watch #(.LOCK_HOLD(LOCK_HOLD), .UNLOCK_LIMIT(UNLOCK_LIMIT)) host_watch (
        .clock(supervisor_clock), .lock(host_lock),
        .stable(host_stable), .pll_reset(host_pll_reset)
    );

    // Synchronize the other causes
    reg host_pin_meta;
    reg host_pin_seen;
    reg datapath_request_meta;
    reg datapath_request_seen;
    reg sys_acknowledge_meta;
    reg sys_acknowledge_seen;
    reg core_acknowledge_meta;
    reg core_acknowledge_seen;

    initial begin
        host_pin_meta = 1'b0;
        host_pin_seen = 1'b0;
        datapath_request_meta = 1'b0;
        datapath_request_seen = 1'b0;
        sys_acknowledge_meta = 1'b0;
        sys_acknowledge_seen = 1'b0;
        core_acknowledge_meta = 1'b0;
        core_acknowledge_seen = 1'b0;
    end

    always @(posedge supervisor_clock) begin
        host_pin_meta <= host_reset_n;
        host_pin_seen <= host_pin_meta;
        datapath_request_meta <= register_datapath_reset;
        datapath_request_seen <= datapath_request_meta;
        sys_acknowledge_meta <= host_idle_sys;
        sys_acknowledge_seen <= sys_acknowledge_meta;
        core_acknowledge_meta <= host_idle_core;
        core_acknowledge_seen <= core_acknowledge_meta;
    end

    // Data path reset
    // Every release waits at least 16 supervisor cycles after the cause has
    // gone, so each domain clock sees its reset for more than 16 of its cycles.
    wire datapath_cause = !sys_stable || !core_stable || !host_pin_seen || datapath_request_seen;

    reg       datapath_hold;
    reg [4:0] datapath_count;

    initial begin
        datapath_hold = 1'b1;
        datapath_count = 5'd0;
    end

    always @(posedge supervisor_clock)
        if (datapath_cause) begin
            datapath_hold <= 1'b1;
            datapath_count <= 5'd0;
        end else if (datapath_count != HOLD_MIN)
            datapath_count <= datapath_count + 5'd1;
        else
            datapath_hold <= 1'b0;

    // Host interface reset
    // The sys125 and core90 ends of the host FIFOs acknowledge before the
    // release. While the data path is in reset those ends are held anyway, so
    // a stopped PLL sys or PLL core cannot keep the bus target in reset.
    wire host_cause = !host_stable || !host_pin_seen;
    wire far_ends_idle = datapath_hold || (sys_acknowledge_seen && core_acknowledge_seen);

    // host_hold sets the host100 reset synchronizer and is also a level for
    // the two-flop synchronizers in sys125 and core90
    /* verilator lint_off SYNCASYNCNET */
    reg       host_hold;
    /* verilator lint_on SYNCASYNCNET */
    reg [4:0] host_count;

    initial begin
        host_hold = 1'b1;
        host_count = 5'd0;
    end

    always @(posedge supervisor_clock)
        if (host_cause) begin
            host_hold <= 1'b1;
            host_count <= 5'd0;
        end else if (host_count != HOLD_MIN)
            host_count <= host_count + 5'd1;
        else if (far_ends_idle)
            host_hold <= 1'b0;

    // Release each domain on its own clock
    sync_reset #(.STAGES(2)) sys_reset_sync (
        .clock(sys_clock), .reset_in(datapath_hold), .reset_out(sys_reset)
    );

    sync_reset #(.STAGES(2)) core_reset_sync (
        .clock(core_clock), .reset_in(datapath_hold), .reset_out(core_reset)
    );

    sync_reset #(.STAGES(2)) host_reset_sync (
        .clock(host_clock), .reset_in(host_hold), .reset_out(host_reset)
    );

    sync_reset #(.STAGES(2)) host_datapath_reset_sync (
        .clock(host_clock), .reset_in(datapath_hold), .reset_out(host_datapath_reset)
    );

    // Hold the registers in reset with the host's reset pin
    // The pin is asynchronous, so it sets the synchronizer at once and is
    // released on host100.
    sync_reset #(.STAGES(2)) device_reset_sync (
        .clock(host_clock), .reset_in(!host_reset_n), .reset_out(device_reset)
    );

    // Clear the transmit counters with the device reset alone
    sync_reset #(.STAGES(2)) device_reset_sys_sync (
        .clock(sys_clock), .reset_in(!host_reset_n), .reset_out(device_reset_sys)
    );

    // Clear the MDIO polling settings with the device reset alone
    sync_reset #(.STAGES(2)) device_reset_core_sync (
        .clock(core_clock), .reset_in(!host_reset_n), .reset_out(device_reset_core)
    );

    assign pll_lock = {host_lock, core_lock, sys_lock};

    // Tell sys125 and core90 that the host interface is in reset
    reg host_hold_sys_meta;
    reg host_hold_core_meta;

    initial begin
        host_hold_sys_meta = 1'b1;
        host_idle_sys = 1'b1;
        host_hold_core_meta = 1'b1;
        host_idle_core = 1'b1;
    end

    always @(posedge sys_clock) begin
        host_hold_sys_meta <= host_hold;
        host_idle_sys <= host_hold_sys_meta;
    end

    always @(posedge core_clock) begin
        host_hold_core_meta <= host_hold;
        host_idle_core <= host_hold_core_meta;
    end

    // Hold the PHYs in reset after configuration
    // No partial reset touches phy_reset_n, because the four PHYs share it.
    reg [17:0] phy_count;

    initial begin
        phy_count = 18'd0;
        phy_reset_n = 1'b0;
    end

    always @(posedge supervisor_clock)
        if (phy_count == PHY_RESET_LAST)
            phy_reset_n <= 1'b1;
        else
            phy_count <= phy_count + 18'd1;

endmodule

`default_nettype wire

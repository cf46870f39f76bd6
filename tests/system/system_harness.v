// Top-level testbench harness
`timescale 1ps / 1ps
`default_nettype none

// Internal nets the harness watches, so that a 2-state simulator can see
// which side drives a shared bus and when the SDRAM read data arrive
`ifndef PROBE_SYS_CLOCK
`define PROBE_SYS_CLOCK top.sys_clock
`endif
`ifndef PROBE_SYS_RESET
`define PROBE_SYS_RESET top.sys_reset
`endif
`ifndef PROBE_CAPTURE_A
`define PROBE_CAPTURE_A top.capture_a_clock
`endif
`ifndef PROBE_CAPTURE_B
`define PROBE_CAPTURE_B top.capture_b_clock
`endif
`ifndef PROBE_SDRAM_A
`define PROBE_SDRAM_A top.sdram_a
`endif
`ifndef PROBE_SDRAM_B
`define PROBE_SDRAM_B top.sdram_b
`endif
`ifndef PROBE_PORTS
`define PROBE_PORTS top.receive
`endif
`ifndef PROBE_LAD_RELEASE
`define PROBE_LAD_RELEASE top.host_io.lad_line[0].release_n
`endif
`ifndef PROBE_HOST_RESETS
`define PROBE_HOST_RESETS (top.host_reset || top.device_reset)
`endif
`ifndef PROBE_DATAPATH_READY
`define PROBE_DATAPATH_READY top.host.datapath_ready
`endif
`ifndef PROBE_MDIO_RELEASE
`define PROBE_MDIO_RELEASE top.mdio_release
`endif

module system_harness #(
    parameter LOCK_HOLD = 64,
    parameter UNLOCK_LIMIT = 200,
    parameter PHY_RESET_CYCLES = 400,
    parameter PRESENT_CYCLES = 1024,
    parameter SDRAM_POWER_UP_CYCLES = 25000,
    parameter SDRAM_ROWS = 256
);

    // Reference and host clocks, periods in femtoseconds
    reg [31:0] clk25_period_fs = 32'd40_000_000;
    reg [31:0] host_period_fs = 32'd10_000_000;
    reg        run_clk25 = 1'b1;
    reg        run_host_clk = 1'b1;
    reg        clk25 = 1'b0;
    reg        host_clk = 1'b0;
    reg [63:0] clk25_edge_fs = 64'd0;
    reg [63:0] host_edge_fs = 64'd2_500_000;

    initial
        forever begin
            if (!run_clk25) begin
                clk25 = 1'b0;
                wait (run_clk25);
                clk25_edge_fs = $time * 1000;
            end
            clk25_edge_fs = clk25_edge_fs + clk25_period_fs / 2;
            #(clk25_edge_fs / 1000 - $time) clk25 = 1'b1;
            clk25_edge_fs = clk25_edge_fs + clk25_period_fs - clk25_period_fs / 2;
            #(clk25_edge_fs / 1000 - $time) clk25 = 1'b0;
        end

    initial
        forever begin
            if (!run_host_clk) begin
                host_clk = 1'b0;
                wait (run_host_clk);
                host_edge_fs = $time * 1000;
            end
            host_edge_fs = host_edge_fs + host_period_fs / 2;
            #(host_edge_fs / 1000 - $time) host_clk = 1'b1;
            host_edge_fs = host_edge_fs + host_period_fs - host_period_fs / 2;
            #(host_edge_fs / 1000 - $time) host_clk = 1'b0;
        end

    // Receive sources and transmit sinks
    wire [3:0]  rgmii_rxc;
    wire [3:0]  rgmii_rx_ctl;
    wire [15:0] rgmii_rxd;
    wire [3:0]  rgmii_txc;
    wire [3:0]  rgmii_tx_ctl;
    wire [15:0] rgmii_txd;

    // hold_on_reset keeps a port's next frame until its receive logic leaves reset
    reg [3:0] hold_on_reset = 4'b0000;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : link
            wire hold = hold_on_reset[port] && `PROBE_PORTS[port].receive_port.rx_reset;
            wire [9:0] loop_word;
            wire       loop_toggle;

            rgmii_source #(
                .PHASE_PS(300 + 1700 * port),
                .DATA_FILE(port == 0 ? "link0_data.hex" : port == 1 ? "link1_data.hex" :
                           port == 2 ? "link2_data.hex" : "link3_data.hex"),
                .SLOT_FILE(port == 0 ? "link0_slots.hex" : port == 1 ? "link1_slots.hex" :
                           port == 2 ? "link2_slots.hex" : "link3_slots.hex")
            ) source (
                .hold(hold),
                .loop_word(loop_word),
                .loop_toggle(loop_toggle),
                .rxc(rgmii_rxc[port]),
                .rx_ctl(rgmii_rx_ctl[port]),
                .rxd(rgmii_rxd[4 * port +: 4])
            );

            rgmii_sink sink (
                .txc(rgmii_txc[port]),
                .tx_ctl(rgmii_tx_ctl[port]),
                .txd(rgmii_txd[4 * port +: 4]),
                .loop_word(loop_word),
                .loop_toggle(loop_toggle)
            );
        end
    endgenerate

    // PHY management and interrupts
    reg  [3:0] phy_int_n = 4'b1111;
    wire       phy_mdc;
    wire       phy_mdio;
    wire       phy_reset_n;

    pullup (phy_mdio);

    // The PHY model drives MDIO from these, and mdio_nic_drives shows the
    // device's own drive, which a 2-state simulator cannot see on the net
    reg        phy_mdio_drive = 1'b0;
    reg        phy_mdio_value = 1'b1;
    wire       mdio_nic_drives = !`PROBE_MDIO_RELEASE;

    assign phy_mdio = phy_mdio_drive ? phy_mdio_value : 1'bz;

    // Host bus
    // The host drives LAD in the address phase and through the data beats
    // of a write, up to the beat that completes with BLAST_N low.
    reg        host_reset_n = 1'b0;
    reg [63:0] lad_in = 64'd0;
    reg [7:0]  lbe_n = 8'hFF;
    reg        ads_n = 1'b1;
    reg        w_r_n = 1'b0;
    reg        blast_n = 1'b1;
    reg        cs_n = 1'b1;
    reg        write_data_phase = 1'b0;
    wire [63:0] host_lad;
    wire        host_ready_n;
    wire        host_int_n;
    wire        host_drive = !ads_n || write_data_phase;
    wire        host_drive_late;

    // Release LAD 1 ns after the edge, as a host's output hold time does.
    // host100 rises a delta after host_clk and must still see the last beat.
    assign #1000 host_drive_late = host_drive;
    assign host_lad = host_drive_late ? lad_in : 64'bz;

    // plant_ready makes READY_N look driven, to show that the check below fires
    reg         plant_ready = 1'b0;
    wire        ready_pin_real = host_ready_n !== 1'bz;
    wire        ready_pin_driven = ready_pin_real || plant_ready;
    wire        ready_pin = ready_pin_real ? host_ready_n : 1'b1;
    wire        int_n = (host_int_n === 1'bz) ? 1'b1 : host_int_n;
    wire        lad_pin_driven = !`PROBE_LAD_RELEASE;

    always @(posedge host_clk)
        if (!ads_n)
            write_data_phase <= !cs_n && w_r_n;
        else if (write_data_phase && !ready_pin && !blast_n)
            write_data_phase <= 1'b0;

    // Device outputs as sampled at each host_clk edge
    // host100 follows host_clk a delta later, so these registers keep the
    // values of the cycle that the edge ends, which the bus model expects.
    reg         ready_n = 1'b1;
    reg         ready_driven = 1'b0;
    reg  [63:0] lad_out = 64'd0;
    reg         lad_oe = 1'b0;

    always @(posedge host_clk) begin
        ready_n <= ready_pin;
        ready_driven <= ready_pin_driven;
        lad_out <= host_lad;
        lad_oe <= lad_pin_driven;
    end

    // READY_N may be driven only from cycle 1 of an access to this device
    // to the cycle after its last beat. The bus model cannot see Z here.
    reg        selected = 1'b0;
    reg        last_beat_seen = 1'b0;
    reg [31:0] ready_misdriven = 32'd0;

    always @(posedge host_clk) begin
        if (ready_pin_driven && !selected)
            ready_misdriven <= ready_misdriven + 32'd1;
        if (!ads_n && !cs_n) begin
            selected <= 1'b1;
            last_beat_seen <= 1'b0;
        end else if (last_beat_seen) begin
            selected <= 1'b0;
            last_beat_seen <= 1'b0;
        end else if (selected && !ready_pin && !blast_n)
            last_beat_seen <= 1'b1;
    end

    // SDRAM channels
    wire [1:0]  sdram_a_clk;
    wire        sdram_a_cke;
    wire        sdram_a_cs_n;
    wire        sdram_a_ras_n;
    wire        sdram_a_cas_n;
    wire        sdram_a_we_n;
    wire [1:0]  sdram_a_ba;
    wire [12:0] sdram_a_addr;
    wire [7:0]  sdram_a_dqm;
    wire [63:0] sdram_a_dq;
    wire [1:0]  sdram_b_clk;
    wire        sdram_b_cke;
    wire        sdram_b_cs_n;
    wire        sdram_b_ras_n;
    wire        sdram_b_cas_n;
    wire        sdram_b_we_n;
    wire [1:0]  sdram_b_ba;
    wire [12:0] sdram_b_addr;
    wire [7:0]  sdram_b_dqm;
    wire [63:0] sdram_b_dq;

    wire [63:0] channel_a_release;
    wire [63:0] channel_b_release;
    wire [63:0] channel_a_value;
    wire [7:0]  channel_a_enable;
    wire [63:0] channel_b_value;
    wire [7:0]  channel_b_enable;

    genvar line;
    generate
        for (line = 0; line < 64; line = line + 1) begin : data_line
            assign channel_a_release[line] = `PROBE_SDRAM_A.phy.data_pin[line].release_n;
            assign channel_b_release[line] = `PROBE_SDRAM_B.phy.data_pin[line].release_n;
        end
        for (line = 0; line < 8; line = line + 1) begin : data_byte
            assign sdram_a_dq[8 * line +: 8] = channel_a_enable[line] ?
                                               channel_a_value[8 * line +: 8] : 8'bz;
            assign sdram_b_dq[8 * line +: 8] = channel_b_enable[line] ?
                                               channel_b_value[8 * line +: 8] : 8'bz;
        end
    endgenerate

    sdram_storage #(.ROWS(SDRAM_ROWS)) channel_a (
        .clock(sdram_a_clk[0]),
        .clock_other(sdram_a_clk[1]),
        .sys_clock(`PROBE_SYS_CLOCK),
        .sys_reset(`PROBE_SYS_RESET),
        .capture_clock(`PROBE_CAPTURE_A),
        .cke(sdram_a_cke),
        .cs_n(sdram_a_cs_n),
        .ras_n(sdram_a_ras_n),
        .cas_n(sdram_a_cas_n),
        .we_n(sdram_a_we_n),
        .ba(sdram_a_ba),
        .addr(sdram_a_addr),
        .dqm(sdram_a_dqm),
        .bus(sdram_a_dq),
        .controller_drive(~channel_a_release),
        .read_data_valid(`PROBE_SDRAM_A.read_data_valid),
        .read_data(`PROBE_SDRAM_A.read_data),
        .drive_value(channel_a_value),
        .drive_enable(channel_a_enable)
    );

    sdram_storage #(.ROWS(SDRAM_ROWS)) channel_b (
        .clock(sdram_b_clk[0]),
        .clock_other(sdram_b_clk[1]),
        .sys_clock(`PROBE_SYS_CLOCK),
        .sys_reset(`PROBE_SYS_RESET),
        .capture_clock(`PROBE_CAPTURE_B),
        .cke(sdram_b_cke),
        .cs_n(sdram_b_cs_n),
        .ras_n(sdram_b_ras_n),
        .cas_n(sdram_b_cas_n),
        .we_n(sdram_b_we_n),
        .ba(sdram_b_ba),
        .addr(sdram_b_addr),
        .dqm(sdram_b_dqm),
        .bus(sdram_b_dq),
        .controller_drive(~channel_b_release),
        .read_data_valid(`PROBE_SDRAM_B.read_data_valid),
        .read_data(`PROBE_SDRAM_B.read_data),
        .drive_value(channel_b_value),
        .drive_enable(channel_b_enable)
    );

    // Reset and DATAPATH_READY levels in host100, so a test can place an
    // address phase in the first cycle after a reset ends
    wire host_side_in_reset = `PROBE_HOST_RESETS;
    wire host_datapath_ready = `PROBE_DATAPATH_READY;

    // Both levels in the cycle before the last address phase and in it
    reg       reset_before = 1'b1;
    reg       datapath_ready_before = 1'b0;
    reg [1:0] reset_at_address = 2'b00;
    reg [1:0] datapath_ready_at_address = 2'b00;

    always @(posedge host_clk) begin
        reset_before <= host_side_in_reset;
        datapath_ready_before <= host_datapath_ready;
        if (!ads_n && !cs_n) begin
            reset_at_address <= {reset_before, host_side_in_reset};
            datapath_ready_at_address <= {datapath_ready_before, host_datapath_ready};
        end
    end

    // ACK and NAK frames dropped for a port that is down
    reg [31:0] frames_dropped = 32'd0;

    always @(posedge `PROBE_SYS_CLOCK)
        if (top.frame_dropped)
            frames_dropped <= frames_dropped + 32'd1;

    // Lane operations in commit order
    lane_probe probe ();

    // Arbiter and read-ahead counters
    rate_probe rates ();

    // Design
    alder_rnic_top #(
        .LOCK_HOLD(LOCK_HOLD),
        .UNLOCK_LIMIT(UNLOCK_LIMIT),
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .PRESENT_CYCLES(PRESENT_CYCLES),
        .SDRAM_POWER_UP_CYCLES(SDRAM_POWER_UP_CYCLES)
    ) top (
        .clk25(clk25),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .phy_mdc(phy_mdc),
        .phy_mdio(phy_mdio),
        .phy_reset_n(phy_reset_n),
        .phy_int_n(phy_int_n),
        .sdram_a_clk(sdram_a_clk),
        .sdram_a_cke(sdram_a_cke),
        .sdram_a_cs_n(sdram_a_cs_n),
        .sdram_a_ras_n(sdram_a_ras_n),
        .sdram_a_cas_n(sdram_a_cas_n),
        .sdram_a_we_n(sdram_a_we_n),
        .sdram_a_ba(sdram_a_ba),
        .sdram_a_addr(sdram_a_addr),
        .sdram_a_dqm(sdram_a_dqm),
        .sdram_a_dq(sdram_a_dq),
        .sdram_b_clk(sdram_b_clk),
        .sdram_b_cke(sdram_b_cke),
        .sdram_b_cs_n(sdram_b_cs_n),
        .sdram_b_ras_n(sdram_b_ras_n),
        .sdram_b_cas_n(sdram_b_cas_n),
        .sdram_b_we_n(sdram_b_we_n),
        .sdram_b_ba(sdram_b_ba),
        .sdram_b_addr(sdram_b_addr),
        .sdram_b_dqm(sdram_b_dqm),
        .sdram_b_dq(sdram_b_dq),
        .host_clk(host_clk),
        .host_reset_n(host_reset_n),
        .host_lad(host_lad),
        .host_lbe_n(lbe_n),
        .host_ads_n(ads_n),
        .host_w_r_n(w_r_n),
        .host_blast_n(blast_n),
        .host_cs_n(cs_n),
        .host_ready_n(host_ready_n),
        .host_int_n(host_int_n)
    );

endmodule

`default_nettype wire

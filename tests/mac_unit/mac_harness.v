// Receive port harness
`timescale 1ps / 1ps
`default_nettype none

module mac_harness;

    localparam [1:0] PORT_NUMBER = 2'd2;
    localparam STREAM_DEPTH = 1 << 18;

    // clock periods in femtoseconds, set by the test for frequency offsets
    reg [31:0] rx_period_fs = 32'd8_000_000;
    reg [31:0] sys_period_fs = 32'd8_000_000;
    reg [31:0] core_period_fs = 32'd11_111_111;
    reg [31:0] host_period_fs = 32'd10_000_000;
    reg        rx_run = 1'b1;

    reg rgmii_rxc = 1'b0;
    reg rgmii_rx_ctl = 1'b0;
    reg [3:0] rgmii_rxd = 4'd0;
    reg sys_clock = 1'b0;
    reg core_clock = 1'b0;
    reg host_clock = 1'b0;

    // stream entries are {rx_er, rx_dv, byte}, one per receive clock cycle
    reg [9:0]  stream [0:STREAM_DEPTH-1];
    reg [31:0] stream_length = 32'd0;
    reg [31:0] stream_index = 32'd0;
    reg [31:0] stream_load_count = 32'd0;
    reg        stream_load = 1'b0;
    reg [9:0]  stream_entry = 10'd0;
    reg [8*512-1:0] stream_file;
    wire       stream_busy = stream_index < stream_length;

    initial begin
        if (!$value$plusargs("STREAM_FILE=%s", stream_file))
            stream_file = "stream.hex";
    end

    // load the next stream from the file the test wrote
    always @(posedge stream_load)
        $readmemh(stream_file, stream, 0, stream_load_count - 1);

    // drive RXD and RX_CTL a quarter period before each edge, as a PHY with internal delay does
    reg [63:0] rx_edge_fs = 64'd0;
    initial begin
        forever begin
            if (!rx_run) begin
                wait (rx_run);
                rx_edge_fs = $time * 1000;
            end

            // low nibble and RX_DV for the rising edge
            #((rx_edge_fs + rx_period_fs / 4) / 1000 - $time);
            if (stream_busy) begin
                stream_entry = stream[stream_index];
                stream_index = stream_index + 1;
            end else begin
                stream_entry = 10'd0;
            end
            rgmii_rxd = stream_entry[3:0];
            rgmii_rx_ctl = stream_entry[8];
            rx_edge_fs = rx_edge_fs + rx_period_fs / 2;
            #(rx_edge_fs / 1000 - $time) rgmii_rxc = 1'b1;

            // high nibble and RX_DV xor RX_ER for the falling edge
            #((rx_edge_fs + rx_period_fs / 4) / 1000 - $time);
            rgmii_rxd = stream_entry[7:4];
            rgmii_rx_ctl = stream_entry[8] ^ stream_entry[9];
            rx_edge_fs = rx_edge_fs + rx_period_fs - rx_period_fs / 2;
            #(rx_edge_fs / 1000 - $time) rgmii_rxc = 1'b0;
        end
    end

    // local clocks, each edge placed to the picosecond from a femtosecond count
    reg [63:0] sys_edge_fs = 64'd0;
    initial begin
        forever begin
            sys_edge_fs = sys_edge_fs + sys_period_fs / 2;
            #(sys_edge_fs / 1000 - $time) sys_clock = 1'b1;
            sys_edge_fs = sys_edge_fs + sys_period_fs - sys_period_fs / 2;
            #(sys_edge_fs / 1000 - $time) sys_clock = 1'b0;
        end
    end

    reg [63:0] core_edge_fs = 64'd3_000_000;
    initial begin
        forever begin
            core_edge_fs = core_edge_fs + core_period_fs / 2;
            #(core_edge_fs / 1000 - $time) core_clock = 1'b1;
            core_edge_fs = core_edge_fs + core_period_fs - core_period_fs / 2;
            #(core_edge_fs / 1000 - $time) core_clock = 1'b0;
        end
    end

    reg [63:0] host_edge_fs = 64'd1_000_000;
    initial begin
        forever begin
            host_edge_fs = host_edge_fs + host_period_fs / 2;
            #(host_edge_fs / 1000 - $time) host_clock = 1'b1;
            host_edge_fs = host_edge_fs + host_period_fs - host_period_fs / 2;
            #(host_edge_fs / 1000 - $time) host_clock = 1'b0;
        end
    end

    // inputs driven by the test
    reg        port_reset = 1'b1;
    reg [47:0] local_mac = 48'h02a1d0000102;
    reg [31:0] local_address = 32'd0;
    reg [15:0] udp_port = 16'd0;
    reg [6:0]  delay_tap = 7'd0;
    reg        sys_reset = 1'b1;
    reg        read_enable = 1'b0;
    reg [10:0] read_address = 11'd0;
    reg        free_valid = 1'b0;
    reg [10:0] free_pointer = 11'd0;
    reg        core_reset = 1'b1;
    reg        header_ready = 1'b0;

    wire [31:0] count_good;
    wire [31:0] count_fcs_error;
    wire [31:0] count_overflow;
    wire [31:0] count_malformed;
    wire [31:0] count_not_for_us;
    wire [63:0] read_data;
    wire [10:0] committed_pointer;
    wire        header_valid;
    wire [1:0]  header_port;
    wire [11:0] header_connection;
    wire [31:0] header_msn;
    wire [15:0] header_offset;
    wire [16:0] header_length;
    wire [10:0] header_payload_length;
    wire [10:0] header_frame_pointer;
    wire [1:0]  header_flags;
    wire [2:0]  header_drop_reason;

    rx_port #(
        .PORT(PORT_NUMBER)
    ) dut (
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .port_reset(port_reset),
        .device_reset(1'b0),
        .host_clock(host_clock),
        .local_mac(local_mac),
        .local_address(local_address),
        .udp_port(udp_port),
        .count_good(count_good),
        .count_fcs_error(count_fcs_error),
        .count_overflow(count_overflow),
        .count_malformed(count_malformed),
        .count_not_for_us(count_not_for_us),
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data),
        .free_valid(free_valid),
        .free_pointer(free_pointer),
        .committed_pointer(committed_pointer),
        .core_clock(core_clock),
        .core_reset(core_reset),
        .header_valid(header_valid),
        .header_ready(header_ready),
        .header_port(header_port),
        .header_connection(header_connection),
        .header_msn(header_msn),
        .header_offset(header_offset),
        .header_length(header_length),
        .header_payload_length(header_payload_length),
        .header_frame_pointer(header_frame_pointer),
        .header_flags(header_flags),
        .header_drop_reason(header_drop_reason),
        .calibration_mode(1'b0),
        .tap_load_n(1'b1),
        .tap_move(1'b0),
        .tap_direction(1'b0),
        .calibration_seen(),
        .training_good(),
        .training_bad()
    );

endmodule

`default_nettype wire

// Calibration smoke bench
`timescale 1ps / 1ps
`default_nettype none

module calibration_bench;

    parameter integer SKEW = 0;
    parameter integer START_IN_RESET = 0;
    parameter integer PRELOAD = 0;

    // Clocks
    reg core_clock = 1'b0;
    reg sys_clock = 1'b0;
    reg host_clock = 1'b0;
    reg rxc = 1'b0;

    always #5556 core_clock = !core_clock;
    always #4000 sys_clock = !sys_clock;
    always #5000 host_clock = !host_clock;
    always #4000 rxc = !rxc;

    reg       rx_ctl = 1'b0;
    reg [3:0] rxd = 4'd0;
    reg       core_reset = 1'b1;
    reg       device_reset = 1'b1;
    reg       sys_reset = 1'b1;
    reg       port_reset = 1'b1;
    reg [3:0] port_in_reset = 4'b1111;

    wire [3:0]  calibration_mode;
    wire [3:0]  tap_load_n;
    wire [3:0]  tap_move;
    wire [3:0]  tap_direction;
    wire        calibration_seen;
    wire [7:0]  training_good;
    wire [7:0]  training_bad;
    wire [31:0] count_good;
    wire [31:0] count_fcs_error;
    wire [31:0] count_overflow;
    wire [31:0] count_malformed;
    wire [31:0] count_not_for_us;
    wire        header_valid;

    /* verilator lint_off PINCONNECTEMPTY */
    rx_port #(.PORT(0)) port (
        .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd), .port_reset(port_reset), .device_reset(1'b0),
        .host_clock(host_clock), .local_mac(48'h02a1d3000002), .local_address(32'hC0A80A02),
        .udp_port(16'h4C52), .count_good(count_good), .count_fcs_error(count_fcs_error),
        .count_overflow(count_overflow), .count_malformed(count_malformed),
        .count_not_for_us(count_not_for_us), .sys_clock(sys_clock), .sys_reset(sys_reset),
        .read_enable(1'b0), .read_address(11'd0), .read_data(), .free_valid(1'b0),
        .free_pointer(11'd0), .committed_pointer(), .core_clock(core_clock),
        .core_reset(core_reset), .header_valid(header_valid), .header_ready(1'b1),
        .header_port(), .header_connection(), .header_msn(), .header_offset(),
        .header_length(), .header_payload_length(), .header_frame_pointer(), .header_flags(),
        .header_drop_reason(), .calibration_mode(calibration_mode[0]),
        .tap_load_n(tap_load_n[0]), .tap_move(tap_move[0]), .tap_direction(tap_direction[0]),
        .calibration_seen(calibration_seen), .training_good(training_good),
        .training_bad(training_bad)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    reg         register_valid = 1'b0;
    reg         register_write = 1'b0;
    reg  [6:2]  register_offset = 5'd0;
    reg  [31:0] register_write_data = 32'd0;
    wire        register_done;
    wire [31:0] register_read_data;
    wire        training_valid;
    wire [1:0]  training_port;
    wire [3:0]  calibrating;
    wire        interrupt_toggle;
    wire        log_valid;
    wire [3:0]  log_code;
    wire [1:0]  log_index;

    rx_calibration calibration (
        .clock(core_clock), .reset(core_reset), .device_reset(device_reset),
        .port_in_reset(port_in_reset), .register_valid(register_valid),
        .register_write(register_write), .register_port(2'd0),
        .register_offset(register_offset), .register_write_data(register_write_data),
        .register_done(register_done), .register_read_data(register_read_data),
        .calibration_mode(calibration_mode), .tap_load_n(tap_load_n), .tap_move(tap_move),
        .tap_direction(tap_direction), .calibration_seen({3'b000, calibration_seen}),
        .training_good({24'd0, training_good}), .training_bad({24'd0, training_bad}),
        .training_valid(training_valid), .training_port(training_port),
        .training_ready(1'b1), .port_calibrating(calibrating),
        .interrupt_toggle(interrupt_toggle), .log_valid(log_valid), .log_ready(1'b1),
        .log_code(log_code), .log_index(log_index)
    );

    // Count requests, toggles, log entries and anything the port passes on
    integer queued = 0;
    integer sent = 0;
    integer toggles = 0;
    integer logs = 0;
    integer headers = 0;
    reg     toggle_seen = 1'b0;

    always @(posedge core_clock) begin
        if (training_valid && training_port == 2'd0)
            queued = queued + 1;
        if (!device_reset && interrupt_toggle !== toggle_seen) begin
            toggles = toggles + 1;
            toggle_seen = interrupt_toggle;
        end
        if (log_valid) begin
            logs = logs + 1;
            if (log_code != 4'd5 || log_index != 2'd0)
                $display("calibration bench: ERROR log code %0d index %0d", log_code, log_index);
        end
        if (header_valid)
            headers = headers + 1;
    end

    // Build one training frame with preamble, SFD and gap
    reg [9:0] symbol [0:83];

    task build_training_frame;
        integer i;
        integer j;
        reg [31:0] crc;
        reg [7:0]  value;
        reg [7:0]  body [0:63];
        begin
            {body[0], body[1], body[2], body[3], body[4], body[5]} = 48'h02a1d3000002;
            for (i = 0; i < 6; i = i + 1)
                body[6 + i] = body[i];
            body[12] = 8'h88;
            body[13] = 8'hB5;
            for (i = 0; i < 46; i = i + 1)
                body[14 + i] = (167 * i + 29) % 256;
            crc = 32'hFFFFFFFF;
            for (i = 0; i < 60; i = i + 1) begin
                value = body[i];
                for (j = 0; j < 8; j = j + 1)
                    crc = (crc[0] ^ value[j]) ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
            end
            crc = ~crc;
            {body[63], body[62], body[61], body[60]} = crc;
            for (i = 0; i < 7; i = i + 1)
                symbol[i] = {2'b01, 8'h55};
            symbol[7] = {2'b01, 8'hD5};
            for (i = 0; i < 64; i = i + 1)
                symbol[8 + i] = {2'b01, body[i]};
            for (i = 72; i < 84; i = i + 1)
                symbol[i] = 10'd0;
        end
    endtask

    // Loop each requested frame back with the data skewed against rxc
    // The data for a rising edge changes at that edge minus 2 ns plus SKEW.
    integer   position = -1;
    reg [9:0] current = 10'd0;

    initial begin
        build_training_frame;
        #((2000 + SKEW + 8000) % 8000);
        forever begin
            if (position < 0 && queued > 0) begin
                queued = queued - 1;
                sent = sent + 1;
                position = 0;
            end
            current = position >= 0 ? symbol[position] : 10'd0;
            if (position >= 0)
                position = position == 83 ? -1 : position + 1;
            rxd = current[3:0];
            rx_ctl = current[8];
            #4000;
            rxd = current[7:4];
            rx_ctl = current[8] ^ current[9];
            #4000;
        end
    end

    task access;
        input         write;
        input  [4:0]  offset;
        input  [31:0] data;
        output [31:0] result;
        begin
            @(negedge core_clock);
            register_valid = 1'b1;
            register_write = write;
            register_offset = offset;
            register_write_data = data;
            @(posedge core_clock);
            while (!register_done)
                @(posedge core_clock);
            result = register_read_data;
            @(negedge core_clock);
            register_valid = 1'b0;
        end
    endtask

    // Run a calibration, then a LOAD of tap 42
    reg [31:0] value;
    time       started;

    initial begin
        #200000;
        device_reset = 1'b0;
        core_reset = 1'b0;
        sys_reset = 1'b0;
        port_reset = 1'b0;
        port_in_reset = START_IN_RESET ? 4'b1111 : 4'b1110;
        #2000000;

        if (PRELOAD != 0) begin
            access(1'b1, 5'h09, {17'd0, PRELOAD[6:0], 8'h02}, value);
            @(posedge core_clock);
            while (calibrating[0])
                @(posedge core_clock);
        end

        $display("calibration bench: skew %0d ps, start", SKEW);
        started = $time;
        access(1'b1, 5'h09, 32'h0000_0001, value);
        @(posedge core_clock);
        while (calibrating[0])
            @(posedge core_clock);
        access(1'b0, 5'h0A, 32'd0, value);
        repeat (20)
            @(posedge core_clock);
        $display("calibration bench: result busy=%0d pass=%0d fail=%0d first=%0d last=%0d current=%0d time_ns=%0d",
                 value[0], value[1], value[2], value[14:8], value[22:16], value[30:24],
                 ($time - started) / 1000);
        $display("calibration bench: events sent=%0d toggles=%0d logs=%0d headers=%0d counted=%0d line=%0d",
                 sent, toggles, logs, headers,
                 count_good + count_fcs_error + count_overflow + count_malformed + count_not_for_us,
                 port.phy.input_line[2].delay.tap);

        access(1'b1, 5'h09, 32'h0000_2A02, value);
        @(posedge core_clock);
        while (calibrating[0])
            @(posedge core_clock);
        access(1'b0, 5'h0A, 32'd0, value);
        $display("calibration bench: load load_current=%0d load_pass=%0d load_line=%0d load_toggles=%0d",
                 value[30:24], value[1], port.phy.input_line[4].delay.tap, toggles);
        access(1'b0, 5'h09, 32'd0, value);
        $display("calibration bench: control=%h", value);
        $finish;
    end

endmodule

`default_nettype wire

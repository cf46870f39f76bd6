// Host target smoke test
`timescale 1ns / 1ps
`default_nettype none

module tb_host_target;

    parameter SEED = 1;

    reg host_clock = 1'b0;
    reg sys_clock = 1'b0;
    reg core_clock = 1'b0;

    always #5.0 host_clock = !host_clock;
    always #4.0 sys_clock = !sys_clock;
    always #5.556 core_clock = !core_clock;

    integer errors = 0;
    integer seed = SEED;

    reg device_reset = 1'b1;
    reg interface_reset = 1'b1;
    reg datapath_reset_host = 1'b1;
    reg sys_reset = 1'b1;
    reg core_reset = 1'b1;
    reg device_reset_core = 1'b1;

    // Host bus pins
    reg         ads_n = 1'b1;
    reg         cs_n = 1'b1;
    reg         w_r_n = 1'b0;
    reg         blast_n = 1'b1;
    reg  [7:0]  lbe_n = 8'hFF;
    reg  [63:0] host_value = 64'd0;
    reg         host_drives = 1'b0;
    wire [63:0] lad_out;
    wire        lad_drive;
    wire        ready_out;
    wire        ready_drive;
    wire        interrupt_line;
    wire [63:0] lad_in = host_drives ? host_value : lad_drive ? lad_out : 64'd0;

    // Drivers must never overlap on LAD
    always @(posedge host_clock)
        if (host_drives && lad_drive) begin
            $display("ERROR: host and device drive LAD together at %0t", $time);
            errors = errors + 1;
        end

    // SDRAM side
    wire        write_valid;
    wire        write_channel;
    wire [27:3] write_address;
    wire [63:0] write_data;
    wire [7:0]  write_mask;
    wire        write_last;
    reg  [1:0]  channel_ready = 2'b11;
    wire        write_ready = channel_ready[write_channel];
    wire        read_valid;
    wire        read_channel;
    wire [27:6] read_address;
    wire [3:0]  read_tag;
    reg         read_ready = 1'b1;
    reg         read_data_valid_a = 1'b0;
    reg  [63:0] read_data_a = 64'd0;
    reg         read_data_valid_b = 1'b0;
    reg  [63:0] read_data_b = 64'd0;
    reg  [3:0]  read_tag_a = 4'd0;
    reg  [3:0]  read_tag_b = 4'd0;
    reg  [15:0] committed_a = 16'd0;
    reg  [15:0] committed_b = 16'd0;
    reg  [15:0] accepted_a = 16'd0;
    reg  [15:0] accepted_b = 16'd0;
    wire [1:0]  last_accepted = {write_valid && write_ready && write_last && write_channel,
                                 write_valid && write_ready && write_last && !write_channel};
    reg         invalidate_valid = 1'b0;
    reg         invalidate_all = 1'b0;
    reg  [22:0] invalidate_line = 23'd0;
    wire        invalidate_ready;
    reg         sdram_ready = 1'b0;

    // core90 side
    wire [1:0]   cmd_valid;
    reg  [1:0]   cmd_ready = 2'b00;
    wire [1:0]   cmd_opcode;
    wire [11:0]  cmd_connection;
    wire [3:0]   cmd_queue;
    reg  [1:0]   cmd_done_valid = 2'b00;
    reg  [3:0]   cmd_done_status = 4'd0;
    reg  [383:0] cmd_done_context = 384'd0;
    wire [1:0]   inject_arm;
    wire [11:0]  inject_connection;
    wire         inject_double;
    reg  [1:0]   stat_valid = 2'b00;
    reg  [23:0]  stat_connection = 24'd0;
    reg  [7:0]   stat_event = 8'd0;
    reg  [1:0]   ecc_corrected = 2'b00;
    reg  [1:0]   ecc_uncorrected = 2'b00;
    reg  [23:0]  ecc_connection = 24'd0;
    wire         stat_space;
    wire         doorbell_valid;
    wire [3:0]   doorbell_queue;
    wire [15:0]  doorbell_producer;
    reg          context_ready = 1'b0;
    wire [15:0]  core_queue_enable;
    wire         window_valid;
    wire         window_write;
    wire [15:2]  window_offset;
    wire [31:0]  window_write_data;
    reg          window_done = 1'b0;
    reg  [31:0]  window_read_data = 32'd0;
    reg  [1:0]   core_interrupt_toggle = 2'b00;
    reg  [3:0]   port_calibrating = 4'b0000;
    reg  [3:0]   link_up = 4'b1111;
    reg          core_log_valid = 1'b0;
    wire         core_log_ready;
    reg  [3:0]   core_log_code = 4'd0;
    reg  [1:0]   core_log_index = 2'd0;

    // Window decoder model: answers after 1 to 20 core90 cycles, a read with
    // 0xC0DE in the upper half and the byte offset in the lower one
    integer      window_wait = 0;
    integer      window_fixed_wait = 0;
    integer      window_accesses = 0;
    reg  [15:0]  window_last_offset [0:3];
    reg  [31:0]  window_last_data [0:3];
    reg          window_last_write [0:3];

    always @(posedge core_clock) begin
        window_done <= 1'b0;
        if (window_valid && !window_done) begin
            if (window_wait == 0)
                window_wait = window_fixed_wait != 0 ? window_fixed_wait : 1 + {$random(seed)} % 20;
            else if (window_wait == 1) begin
                window_wait = 0;
                window_done <= 1'b1;
                window_read_data <= {16'hC0DE, window_offset, 2'b00};
                window_last_offset[window_accesses % 4] = {window_offset, 2'b00};
                window_last_data[window_accesses % 4] = window_write_data;
                window_last_write[window_accesses % 4] = window_write;
                window_accesses = window_accesses + 1;
            end else
                window_wait = window_wait - 1;
        end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    host_target dut (
        .host_clock(host_clock),
        .device_reset(device_reset),
        .interface_reset(interface_reset),
        .datapath_reset_host(datapath_reset_host),
        .lad_in(lad_in),
        .host_lbe_n(lbe_n),
        .host_ads_n(ads_n),
        .host_w_r_n(w_r_n),
        .host_blast_n(blast_n),
        .host_cs_n(cs_n),
        .lad_out(lad_out),
        .lad_drive(lad_drive),
        .ready_out(ready_out),
        .ready_drive(ready_drive),
        .interrupt_line(interrupt_line),
        .pll_lock(3'b111),
        .phy_int_n(4'hF),
        .register_datapath_reset(),
        .register_host_reset(),
        .phy_reset(),
        .txc_shift(),
        .port_mac(),
        .port_ipv4(),
        .port_udp(),
        .peer_mac(),
        .peer_ipv4(),
        .port_counters({20{32'h0000_0011}}),
        .transmit_counters(256'd0),
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .sdram_ready_a(sdram_ready),
        .sdram_ready_b(sdram_ready),
        .write_valid(write_valid),
        .write_ready(write_ready),
        .write_channel(write_channel),
        .write_address(write_address),
        .write_data(write_data),
        .write_mask(write_mask),
        .write_last(write_last),
        .sdram_last_accepted(last_accepted),
        .sdram_committed_a(committed_a),
        .sdram_committed_b(committed_b),
        .read_valid(read_valid),
        .read_ready(read_ready),
        .read_channel(read_channel),
        .read_address(read_address),
        .read_tag(read_tag),
        .read_data_valid_a(read_data_valid_a),
        .read_data_a(read_data_a),
        .read_data_tag_a(read_tag_a),
        .read_data_valid_b(read_data_valid_b),
        .read_data_b(read_data_b),
        .read_data_tag_b(read_tag_b),
        .invalidate_valid(invalidate_valid),
        .invalidate_ready(invalidate_ready),
        .invalidate_all(invalidate_all),
        .invalidate_line(invalidate_line),
        .record_written(1'b0),
        .record_channel(1'b0),
        .record_address(22'd0),
        .core_clock(core_clock),
        .core_reset(core_reset),
        .device_reset_core(device_reset_core),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_opcode(cmd_opcode),
        .cmd_connection(cmd_connection),
        .cmd_queue(cmd_queue),
        .cmd_done_valid(cmd_done_valid),
        .cmd_done_status(cmd_done_status),
        .cmd_done_context(cmd_done_context),
        .inject_arm(inject_arm),
        .inject_connection(inject_connection),
        .inject_double(inject_double),
        .inject_done(inject_arm),
        .stat_valid(stat_valid),
        .stat_connection(stat_connection),
        .stat_event(stat_event),
        .ecc_corrected(ecc_corrected),
        .ecc_uncorrected(ecc_uncorrected),
        .ecc_connection(ecc_connection),
        .stat_space(stat_space),
        .doorbell_valid(doorbell_valid),
        .doorbell_queue(doorbell_queue),
        .doorbell_producer(doorbell_producer),
        .context_ready(context_ready),
        .clock_present(4'hF),
        .interrupt_toggle(16'd0),
        .dring_consumer(256'd0),
        .prefetched(96'd0),
        .cring_producer(256'd0),
        .ring_full(16'd0),
        .core_queue_enable(core_queue_enable),
        .core_dring_base(),
        .core_dring_log2(),
        .core_cring_base(),
        .core_cring_log2(),
        .core_buffer_log2(),
        .core_stride_log2(),
        .core_cring_consumer(),
        .core_moderation_count(),
        .core_moderation_age(),
        .core_tick_div(),
        .core_msg_timeout(),
        .core_idle_timeout(),
        .core_ack_count(),
        .core_ack_time(),
        .core_sweep_enable(),
        .core_port_reset(),
        .core_register_valid(window_valid),
        .core_register_write(window_write),
        .core_register_offset(window_offset),
        .core_register_write_data(window_write_data),
        .core_register_done(window_done),
        .core_register_read_data(window_read_data),
        .core_interrupt_toggle(core_interrupt_toggle),
        .port_calibrating(port_calibrating),
        .link_up(link_up),
        .core_log_valid(core_log_valid),
        .core_log_ready(core_log_ready),
        .core_log_code(core_log_code),
        .core_log_index(core_log_index)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------
    // SDRAM model: 1 MB of host space, writes committed COMMIT_DELAY
    // cycles after their last beat, line reads answered after READ_DELAY

    localparam COMMIT_DELAY = 40;
    localparam READ_DELAY = 12;

    reg [7:0] memory [0:(1 << 20) - 1];
    integer   sys_cycle = 0;
    integer   due_a [0:65535];
    integer   due_b [0:65535];
    integer   byte_index;

    always @(posedge sys_clock)
        sys_cycle <= sys_cycle + 1;

    function [28:0] host_of;
        input       channel;
        input [27:3] local_address;
        begin
            host_of = {local_address[27:6], channel ^ (^local_address[11:6]), local_address[5:3], 3'd0};
        end
    endfunction

    // Write port
    reg [28:0] beat_host;

    always @(posedge sys_clock) begin
        channel_ready <= {$random(seed) % 4 != 0, $random(seed) % 4 != 0};
        if (write_valid && write_ready) begin
            beat_host = host_of(write_channel, write_address);
            if (beat_host[28:20] != 9'd0) begin
                $display("ERROR: write outside the model at %h", beat_host);
                errors = errors + 1;
            end
            if (write_mask == 8'd0) begin
                $display("ERROR: write beat with no byte enabled at %h", beat_host);
                errors = errors + 1;
            end
            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                if (write_mask[byte_index])
                    memory[beat_host[19:0] + byte_index] <= write_data[8 * byte_index +: 8];
            if (write_last) begin
                if (write_channel) begin
                    due_b[accepted_b] = sys_cycle + COMMIT_DELAY;
                    accepted_b <= accepted_b + 16'd1;
                end else begin
                    due_a[accepted_a] = sys_cycle + COMMIT_DELAY;
                    accepted_a <= accepted_a + 16'd1;
                end
            end
        end
        if (committed_a != accepted_a && due_a[committed_a] <= sys_cycle)
            committed_a <= committed_a + 16'd1;
        if (committed_b != accepted_b && due_b[committed_b] <= sys_cycle)
            committed_b <= committed_b + 16'd1;
    end

    // Read port: lines return in request order, up to four per channel
    reg [63:0] line_a [0:63];
    reg [63:0] line_b [0:63];
    integer    ready_a [0:7];
    integer    ready_b [0:7];
    integer    head_a = 0;
    integer    tail_a = 0;
    integer    beat_a = 0;
    integer    head_b = 0;
    integer    tail_b = 0;
    integer    beat_b = 0;
    integer    beat_index;
    reg [28:0] line_host;

    always @(posedge sys_clock) begin
        read_ready <= $random(seed) % 3 != 0;
        read_data_valid_a <= 1'b0;
        read_data_valid_b <= 1'b0;
        if (read_valid && read_ready) begin
            line_host = host_of(read_channel, {read_address, 3'd0});
            for (beat_index = 0; beat_index < 8; beat_index = beat_index + 1)
                for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                    if (read_channel)
                        line_b[8 * (tail_b % 8) + beat_index][8 * byte_index +: 8] =
                            memory[line_host[19:0] + 8 * beat_index + byte_index];
                    else
                        line_a[8 * (tail_a % 8) + beat_index][8 * byte_index +: 8] =
                            memory[line_host[19:0] + 8 * beat_index + byte_index];
            if (read_channel) begin
                ready_b[tail_b % 8] = sys_cycle + READ_DELAY;
                tail_b = tail_b + 1;
                read_tag_b <= read_tag;
                if (tail_b - head_b > 4) begin
                    $display("ERROR: more than four reads in flight on channel B");
                    errors = errors + 1;
                end
            end else begin
                ready_a[tail_a % 8] = sys_cycle + READ_DELAY;
                tail_a = tail_a + 1;
                read_tag_a <= read_tag;
                if (tail_a - head_a > 4) begin
                    $display("ERROR: more than four reads in flight on channel A");
                    errors = errors + 1;
                end
            end
        end
        if (head_a != tail_a && sys_cycle >= ready_a[head_a % 8]) begin
            read_data_valid_a <= 1'b1;
            read_data_a <= line_a[8 * (head_a % 8) + beat_a];
            beat_a = beat_a + 1;
            if (beat_a == 8) begin
                beat_a = 0;
                head_a = head_a + 1;
            end
        end
        if (head_b != tail_b && sys_cycle >= ready_b[head_b % 8]) begin
            read_data_valid_b <= 1'b1;
            read_data_b <= line_b[8 * (head_b % 8) + beat_b];
            beat_b = beat_b + 1;
            if (beat_b == 8) begin
                beat_b = 0;
                head_b = head_b + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Lane model: answers each command after a few cycles, READ returns a
    // context built from the connection

    integer command_timer = 0;
    reg     command_lane = 1'b0;
    integer commands_seen = 0;

    always @(posedge core_clock) begin
        cmd_ready <= 2'b00;
        cmd_done_valid <= 2'b00;
        if (|cmd_valid && !(|cmd_ready) && command_timer == 0) begin
            cmd_ready <= cmd_valid;
            command_lane <= cmd_valid[1];
            command_timer <= 12;
            commands_seen = commands_seen + 1;
            cmd_done_context <= {2{160'd0, 20'hC0DE5, cmd_connection}};
            cmd_done_status <= {2{cmd_opcode == 2'd1 ? 2'd1 : 2'd0}};
        end else if (command_timer == 1) begin
            cmd_done_valid[command_lane] <= 1'b1;
            command_timer <= 0;
        end else if (command_timer > 1)
            command_timer <= command_timer - 1;
    end

    // Doorbells must find every earlier host write committed
    integer doorbells = 0;
    reg [15:0] last_producer = 16'd0;

    always @(posedge core_clock)
        if (doorbell_valid) begin
            doorbells = doorbells + 1;
            last_producer = doorbell_producer;
            if (committed_a != accepted_a || committed_b != accepted_b) begin
                $display("ERROR: doorbell of queue %0d before the writes committed (A %0d of %0d, B %0d of %0d)",
                         doorbell_queue, committed_a, accepted_a, committed_b, accepted_b);
                errors = errors + 1;
            end
        end

    // ------------------------------------------------------------------
    // Bus master

    integer    host_edge = 0;
    reg [63:0] write_buffer [0:63];
    reg [7:0]  lbe_buffer [0:63];
    reg [63:0] read_buffer [0:63];
    integer    first_beat;
    integer    index;

    always @(posedge host_clock)
        host_edge <= host_edge + 1;

    task bus_write;
        input [31:0] address;
        input integer beats;
        integer beat;
        integer start_edge;
        begin
            @(posedge host_clock);
            #1;
            start_edge = host_edge;
            ads_n = 1'b0; cs_n = 1'b0; w_r_n = 1'b1; host_drives = 1'b1;
            host_value = {32'd0, address};
            @(posedge host_clock);
            #1;
            ads_n = 1'b1; cs_n = 1'b1;
            for (beat = 0; beat < beats; beat = beat + 1) begin
                host_value = write_buffer[beat];
                lbe_n = lbe_buffer[beat];
                blast_n = beat != beats - 1;
                @(posedge host_clock);
                while (!(ready_drive && ready_out))
                    @(posedge host_clock);
                if (beat == 0)
                    first_beat = host_edge - start_edge;
                #1;
            end
            host_drives = 1'b0; blast_n = 1'b1; lbe_n = 8'hFF;
        end
    endtask

    task bus_read;
        input [31:0] address;
        input integer beats;
        integer beat;
        integer start_edge;
        begin
            @(posedge host_clock);
            #1;
            start_edge = host_edge;
            ads_n = 1'b0; cs_n = 1'b0; w_r_n = 1'b0; host_drives = 1'b1;
            host_value = {32'd0, address};
            blast_n = beats != 1;
            @(posedge host_clock);
            #1;
            ads_n = 1'b1; cs_n = 1'b1; host_drives = 1'b0;
            for (beat = 0; beat < beats; beat = beat + 1) begin
                blast_n = beat != beats - 1;
                @(posedge host_clock);
                while (!(ready_drive && ready_out))
                    @(posedge host_clock);
                if (!lad_drive) begin
                    $display("ERROR: beat %0d of a read at %h without LAD driven", beat, address);
                    errors = errors + 1;
                end
                read_buffer[beat] = lad_out;
                if (beat == 0)
                    first_beat = host_edge - start_edge;
                #1;
            end
            blast_n = 1'b1;
            @(posedge host_clock);
            if (!ready_drive || ready_out || lad_drive) begin
                $display("ERROR: idle cycle after a read at %h not as specified", address);
                errors = errors + 1;
            end
        end
    endtask

    task write_register;
        input [31:0] address;
        input [31:0] value;
        begin
            write_buffer[0] = address[2] ? {value, 32'd0} : {32'd0, value};
            lbe_buffer[0] = address[2] ? 8'h0F : 8'hF0;
            bus_write(address, 1);
        end
    endtask

    reg [31:0] register_value;

    task read_register;
        input [31:0] address;
        begin
            bus_read(address, 1);
            register_value = address[2] ? read_buffer[0][63:32] : read_buffer[0][31:0];
        end
    endtask

    task expect_register;
        input [31:0] address;
        input [31:0] expected;
        input [8*40-1:0] what;
        begin
            read_register(address);
            if (register_value !== expected) begin
                $display("ERROR: %0s reads %h, expected %h", what, register_value, expected);
                errors = errors + 1;
            end
        end
    endtask

    task expect_latency;
        input integer expected;
        input [8*40-1:0] what;
        begin
            if (first_beat !== expected) begin
                $display("ERROR: %0s: first beat in cycle %0d, expected %0d", what, first_beat, expected);
                errors = errors + 1;
            end
        end
    endtask

    // Empty the error log
    task clear_log;
        begin
            read_register(32'h2000_0090);
            while (register_value[6:0] != 7'd0) begin
                write_register(32'h2000_00A0, 32'd1);
                read_register(32'h2000_0090);
            end
        end
    endtask

    // Expected SDRAM contents as the host wrote them
    reg [7:0] expected_memory [0:(1 << 20) - 1];

    task fill_burst;
        input [31:0] address;
        input integer beats;
        input integer pattern;
        integer beat;
        integer lane;
        reg [31:0] beat_address;
        begin
            for (beat = 0; beat < beats; beat = beat + 1) begin
                write_buffer[beat] = {$random(seed), $random(seed)};
                lbe_buffer[beat] = pattern == 0 ? 8'h00 : $random(seed);
                if (pattern == 2 && beat == 5)
                    lbe_buffer[beat] = 8'hFF;
                beat_address = {address[31:8], address[7:3] + beat[4:0], 3'd0};
                for (lane = 0; lane < 8; lane = lane + 1)
                    if (!lbe_buffer[beat][lane])
                        expected_memory[beat_address[19:0] + lane] = write_buffer[beat][8 * lane +: 8];
            end
        end
    endtask

    task check_burst;
        input [31:0] address;
        input integer beats;
        integer beat;
        integer lane;
        reg [31:0] beat_address;
        begin
            bus_read(address, beats);
            for (beat = 0; beat < beats; beat = beat + 1) begin
                beat_address = {address[31:8], address[7:3] + beat[4:0], 3'd0};
                for (lane = 0; lane < 8; lane = lane + 1)
                    if (read_buffer[beat][8 * lane +: 8] !== expected_memory[beat_address[19:0] + lane]) begin
                        $display("ERROR: byte %h reads %h, expected %h", beat_address + lane,
                                 read_buffer[beat][8 * lane +: 8], expected_memory[beat_address[19:0] + lane]);
                        errors = errors + 1;
                    end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Test sequence

    integer step;
    integer i;
    integer event_index;
    integer read_index;
    reg [31:0] address;
    reg [63:0] word;

    initial begin
        for (i = 0; i < (1 << 20); i = i + 1) begin
            memory[i] = 8'd0;
            expected_memory[i] = 8'd0;
        end

        // Release the resets
        repeat (20) @(posedge host_clock);
        device_reset = 1'b0;
        interface_reset = 1'b0;
        datapath_reset_host = 1'b0;
        @(posedge sys_clock) sys_reset = 1'b0;
        @(posedge core_clock) begin
            core_reset = 1'b0;
            device_reset_core = 1'b0;
        end
        repeat (50) @(posedge host_clock);
        sdram_ready = 1'b1;
        context_ready = 1'b1;

        $display("host smoke: identification and reset values");
        expect_register(32'h2000_0000, 32'h414C_4452, "ID");
        expect_latency(3, "register read");
        expect_register(32'h2000_0004, 32'h0001_0000, "VERSION");
        expect_register(32'h2000_0010, 32'h0000_00F4, "CONTROL");
        expect_register(32'h2000_0040, 32'd9000, "TICK_DIV");
        expect_register(32'h2000_0400, 32'h0061_0440, "QUEUE_CONFIG 0");
        expect_register(32'h2000_0420, 32'h0000_0001, "INT_MODERATION 0");

        $display("host smoke: register writes, clamping and bursts");
        write_register(32'h2000_000C, 32'hDEAD_BEEF);
        expect_latency(2, "register write");
        expect_register(32'h2000_000C, 32'hDEAD_BEEF, "SCRATCH");
        write_register(32'h2000_0044, 32'd500);
        expect_register(32'h2000_0044, 32'd100, "MSG_TIMEOUT clamped");
        write_register(32'h2000_0100, 32'h0A0B_0C0D);
        expect_register(32'h2000_0100, 32'h0A0B_0C0D, "MAC_LOW of port 0");
        bus_read(32'h2000_0000, 4);
        if (read_buffer[0] !== 64'h0001_0000_414C_4452 || read_buffer[1][63:32] !== 32'hDEAD_BEEF) begin
            $display("ERROR: four-beat register burst returns %h %h", read_buffer[0], read_buffer[1]);
            errors = errors + 1;
        end
        expect_register(32'h2000_0014, 32'h0000_0FF7, "STATUS");

        $display("host smoke: SDRAM write and read through the read-ahead");
        fill_burst(32'h0001_0000, 32, 0);
        bus_write(32'h0001_0000, 32);
        expect_latency(2, "SDRAM write");
        check_burst(32'h0001_0000, 32);
        check_burst(32'h0001_0040, 4);
        expect_latency(4, "read-ahead hit");

        // A sequential stream of 4 KB in 32-beat bursts
        for (step = 0; step < 16; step = step + 1) begin
            fill_burst(32'h0002_0000 + 256 * step, 32, 0);
            bus_write(32'h0002_0000 + 256 * step, 32);
        end
        for (step = 0; step < 16; step = step + 1)
            check_burst(32'h0002_0000 + 256 * step, 32);
        check_burst(32'h0002_0F00, 32);
        expect_latency(4, "sequential stream hit");

        $display("host smoke: byte enables, empty beats and a wrapping burst");
        fill_burst(32'h0003_0008, 16, 2);
        bus_write(32'h0003_0008, 16);
        check_burst(32'h0003_0000, 32);
        clear_log;
        fill_burst(32'h0003_00F0, 4, 0);
        bus_write(32'h0003_00F0, 4);
        check_burst(32'h0003_0000, 32);
        read_register(32'h2000_0098);
        if (register_value[7:0] != 8'd6) begin
            $display("ERROR: wrapping burst logged as %h", register_value);
            errors = errors + 1;
        end
        expect_register(32'h2000_009C, 32'h0003_00F0, "BUS_WRAP detail");
        clear_log;

        $display("host smoke: a host write replaces a line held by the read-ahead");
        check_burst(32'h0002_0000, 8);
        fill_burst(32'h0002_0010, 2, 1);
        bus_write(32'h0002_0010, 2);
        check_burst(32'h0002_0000, 8);

        $display("host smoke: payload writes invalidate held lines");
        check_burst(32'h0002_0100, 32);
        for (i = 0; i < 64; i = i + 1) begin
            memory[20'h2_0100 + i] = 8'h5A ^ i[7:0];
            expected_memory[20'h2_0100 + i] = 8'h5A ^ i[7:0];
        end
        @(posedge sys_clock);
        invalidate_valid <= 1'b1;
        invalidate_line <= 23'h0_0804;
        @(posedge sys_clock);
        while (!invalidate_ready)
            @(posedge sys_clock);
        invalidate_valid <= 1'b0;
        repeat (24) @(posedge host_clock);
        check_burst(32'h0002_0100, 32);
        for (i = 0; i < 256; i = i + 1) begin
            memory[20'h2_0200 + i] = 8'hA5 ^ i[7:0];
            expected_memory[20'h2_0200 + i] = 8'hA5 ^ i[7:0];
        end
        @(posedge sys_clock);
        invalidate_valid <= 1'b1;
        invalidate_all <= 1'b1;
        @(posedge sys_clock);
        while (!invalidate_ready)
            @(posedge sys_clock);
        invalidate_valid <= 1'b0;
        invalidate_all <= 1'b0;
        repeat (24) @(posedge host_clock);
        check_burst(32'h0002_0200, 32);

        $display("host smoke: doorbell after its descriptor writes");
        write_register(32'h2000_0408 + 32'h40 * 3, 32'h0004_0000);
        write_register(32'h2000_0400 + 32'h40 * 3, 32'h0061_0441);
        expect_register(32'h2000_0400 + 32'h40 * 3, 32'h0061_0441, "QUEUE_CONFIG 3");
        fill_burst(32'h0004_0000, 8, 0);
        bus_write(32'h0004_0000, 8);
        write_register(32'h2000_0410 + 32'h40 * 3, 32'd8);
        repeat (200) @(posedge host_clock);
        if (doorbells != 1 || last_producer != 16'd8) begin
            $display("ERROR: %0d doorbells seen, producer %0d", doorbells, last_producer);
            errors = errors + 1;
        end
        clear_log;
        write_register(32'h2000_0410 + 32'h40 * 5, 32'd8);
        read_register(32'h2000_0098);
        if (register_value[7:0] != 8'd10 || register_value[11:8] != 4'd5) begin
            $display("ERROR: doorbell of a disabled queue logged as %h", register_value);
            errors = errors + 1;
        end
        write_register(32'h2000_00A0, 32'd1);
        write_register(32'h2000_0408 + 32'h40 * 3, 32'h0008_0000);
        read_register(32'h2000_0098);
        if (register_value[7:0] != 8'd11) begin
            $display("ERROR: write to a locked queue logged as %h", register_value);
            errors = errors + 1;
        end
        write_register(32'h2000_00A0, 32'd1);

        $display("host smoke: doorbell limit after a QUEUE_CONFIG in the same burst");
        // Ring of 32 descriptors set two beats ahead of a doorbell of 20
        write_buffer[0] = {32'd0, 32'h0061_0451};
        lbe_buffer[0] = 8'hF0;
        write_buffer[1] = 64'd0;
        lbe_buffer[1] = 8'hFF;
        write_buffer[2] = {32'd0, 32'd20};
        lbe_buffer[2] = 8'hF0;
        bus_write(32'h2000_0400 + 32'h40 * 6, 3);
        expect_register(32'h2000_0410 + 32'h40 * 6, 32'd20, "DRING_PRODUCER 6 after the burst");
        write_register(32'h2000_0410 + 32'h40 * 6, 32'd32);
        expect_register(32'h2000_0410 + 32'h40 * 6, 32'd32, "DRING_PRODUCER 6 at 2^n");
        write_register(32'h2000_0410 + 32'h40 * 6, 32'd33);
        expect_register(32'h2000_0410 + 32'h40 * 6, 32'd32, "DRING_PRODUCER 6 after 2^n + 1");
        read_register(32'h2000_0098);
        if (register_value[7:0] != 8'd10 || register_value[11:8] != 4'd6) begin
            $display("ERROR: doorbell over the limit logged as %h", register_value);
            errors = errors + 1;
        end
        write_register(32'h2000_00A0, 32'd1);
        repeat (200) @(posedge host_clock);
        if (doorbells != 3 || last_producer != 16'd32) begin
            $display("ERROR: %0d doorbells seen, producer %0d", doorbells, last_producer);
            errors = errors + 1;
        end

        $display("host smoke: commands");
        write_register(32'h2000_0060, {4'd0, 12'd7, 4'd0, 4'd4, 2'd0, 2'd0, 4'd0});
        expect_register(32'h2000_0064, {4'd0, 12'd7, 4'd0, 4'd4, 2'd0, 2'd0, 1'b0, 2'd2, 1'b0}, "OPEN refused");
        write_register(32'h2000_0060, {4'd0, 12'd7, 4'd0, 4'd3, 2'd0, 2'd0, 4'd0});
        register_value = 32'd1;
        while (register_value[0])
            read_register(32'h2000_0064);
        if (register_value[2:1] != 2'd0) begin
            $display("ERROR: OPEN answered %0d", register_value[2:1]);
            errors = errors + 1;
        end
        write_register(32'h2000_0060, {4'd0, 12'd9, 4'd0, 4'd0, 2'd0, 2'd2, 4'd0});
        write_register(32'h2000_0060, {4'd0, 12'd9, 4'd0, 4'd0, 2'd0, 2'd2, 4'd0});
        register_value = 32'd1;
        while (register_value[0])
            read_register(32'h2000_0064);
        expect_register(32'h2000_0068, {20'hC0DE5, 12'd9}, "CMD_CONTEXT0");
        read_register(32'h2000_0098);
        if (register_value[7:0] != 8'd12) begin
            $display("ERROR: command overrun logged as %h", register_value);
            errors = errors + 1;
        end
        write_register(32'h2000_00A0, 32'd1);

        $display("host smoke: statistics and ECC events");
        register_value = 32'd0;
        while (!register_value[12])
            read_register(32'h2000_0014);
        for (i = 0; i < 10; i = i + 1) begin
            @(posedge core_clock);
            stat_valid <= 2'b10;
            stat_connection <= {12'd7, 12'd0};
            stat_event <= {i < 6 ? 4'd0 : i < 8 ? 4'd2 : 4'd6, 4'd0};
            ecc_corrected <= {1'b0, i == 3};
            ecc_connection <= {12'd0, 12'd4};
        end
        @(posedge core_clock);
        stat_valid <= 2'b00;
        ecc_corrected <= 2'b00;
        repeat (100) @(posedge host_clock);
        bus_read(32'h2000_8000 + 8 * 7, 1);
        if (read_buffer[0] !== {32'd4, 32'd6}) begin
            $display("ERROR: statistics of connection 7 read %h", read_buffer[0]);
            errors = errors + 1;
        end
        expect_latency(3, "statistics read");
        expect_register(32'h2000_0400 + 32'h40 * 3 + 32'h28, 32'd2, "NO_BUFFER_NAKS of queue 3");
        expect_register(32'h2000_0084, 32'd1, "ECC_CORRECTED");
        read_register(32'h2000_0098);
        if (register_value !== {8'd0, 12'd4, 4'd0, 8'd1}) begin
            $display("ERROR: ECC error logged as %h", register_value);
            errors = errors + 1;
        end
        write_register(32'h2000_00A0, 32'd1);

        $display("host smoke: statistics reads while their counters change");
        fork
            begin
                for (event_index = 0; event_index < 40; event_index = event_index + 1) begin
                    repeat (6) @(posedge core_clock);
                    stat_valid <= 2'b10;
                    stat_connection <= {12'd9, 12'd0};
                    stat_event <= {event_index[0] ? 4'd2 : 4'd0, 4'd0};
                    @(posedge core_clock);
                    stat_valid <= 2'b00;
                end
            end
            begin
                for (read_index = 0; read_index < 60; read_index = read_index + 1) begin
                    bus_read(32'h2000_8000 + 8 * (read_index[0] ? 8 : 9), read_index[0] ? 4 : 1);
                    word = read_buffer[read_index[0] ? 1 : 0];
                    // ACCEPTED and DROPPED alternate, so a word from the middle
                    // of an update shows DROPPED ahead or two behind
                    if (word[31:0] != word[63:32] && word[31:0] != word[63:32] + 32'd1) begin
                        $display("ERROR: statistics of connection 9 read %h while counting", word);
                        errors = errors + 1;
                    end
                end
            end
        join
        repeat (100) @(posedge host_clock);
        bus_read(32'h2000_8000 + 8 * 9, 1);
        if (read_buffer[0] !== {32'd20, 32'd20}) begin
            $display("ERROR: statistics of connection 9 read %h after counting", read_buffer[0]);
            errors = errors + 1;
        end

        $display("host smoke: unmapped access, error log and interrupt");
        write_register(32'h2000_0024, 32'h0100_0000);
        bus_read(32'h4000_0000, 1);
        if (read_buffer[0] !== 64'd0) begin
            $display("ERROR: unmapped read returns %h", read_buffer[0]);
            errors = errors + 1;
        end
        bus_read(32'h2000_0098, 1);
        if (read_buffer[0] !== {32'h4000_0000, 32'd9}) begin
            $display("ERROR: unmapped access logged as %h", read_buffer[0]);
            errors = errors + 1;
        end
        repeat (4) @(posedge host_clock);
        if (!interrupt_line) begin
            $display("ERROR: no interrupt after an error log entry");
            errors = errors + 1;
        end
        write_register(32'h2000_00A0, 32'd1);
        write_register(32'h2000_0020, 32'h0100_0000);
        repeat (4) @(posedge host_clock);
        if (interrupt_line) begin
            $display("ERROR: interrupt stays after its cause was cleared");
            errors = errors + 1;
        end
        expect_register(32'h2000_0090, 32'd0, "ERRLOG_STATUS");

        $display("host smoke: host interface reset and an access in the first cycle after it");
        write_register(32'h2000_0010, 32'h0000_00F6);
        @(posedge host_clock);
        while (!dut.register_host_reset)
            @(posedge host_clock);
        while (dut.register_host_reset)
            @(posedge host_clock);
        #1;
        ads_n = 1'b0; cs_n = 1'b0; w_r_n = 1'b0; host_drives = 1'b1;
        host_value = 64'h2000_000C; blast_n = 1'b0;
        @(posedge host_clock);
        #1;
        ads_n = 1'b1; cs_n = 1'b1; host_drives = 1'b0;
        @(posedge host_clock);
        while (!(ready_drive && ready_out))
            @(posedge host_clock);
        if (lad_out[63:32] !== 32'hDEAD_BEEF) begin
            $display("ERROR: SCRATCH after the interface reset reads %h", lad_out[63:32]);
            errors = errors + 1;
        end
        #1;
        blast_n = 1'b1;
        check_burst(32'h0002_0000, 32);

        $display("host smoke: data-path reset holds SDRAM beats until ready");
        datapath_reset_host = 1'b1;
        sys_reset = 1'b1;
        core_reset = 1'b1;
        sdram_ready = 1'b0;
        repeat (20) @(posedge host_clock);
        datapath_reset_host = 1'b0;
        sys_reset = 1'b0;
        core_reset = 1'b0;
        expect_register(32'h2000_0400 + 32'h40 * 3, 32'h0061_0440, "QUEUE_CONFIG 3 after the reset");
        fork
            check_burst(32'h0002_0000, 4);
            begin
                repeat (100) @(posedge host_clock);
                sdram_ready = 1'b1;
            end
        join
        if (first_beat < 100) begin
            $display("ERROR: SDRAM read served %0d cycles after the address while not ready", first_beat);
            errors = errors + 1;
        end

        $display("host smoke: core register window");
        clear_log;
        window_accesses = 0;
        bus_read(32'h2000_0030, 1);
        if (read_buffer[0] !== 64'hC0DE_0034_C0DE_0030 || window_accesses != 2 || first_beat <= 3) begin
            $display("ERROR: window read of 0x030 gave %h after %0d accesses in cycle %0d",
                     read_buffer[0], window_accesses, first_beat);
            errors = errors + 1;
        end
        bus_read(32'h2000_01A0, 1);
        if (read_buffer[0][63:32] !== 32'hC0DE_01A4 || read_buffer[0][4:0] !== 5'b00011 ||
                window_accesses != 3) begin
            $display("ERROR: PORT_STATUS and CAL_CONTROL of port 1 read %h", read_buffer[0]);
            errors = errors + 1;
        end
        bus_read(32'h2000_0000, 32);
        for (i = 0; i < 32; i = i + 1)
            if ((i == 6 || i == 7 || i >= 22) && read_buffer[i] !==
                    {16'hC0DE, i[12:0], 3'b100, 16'hC0DE, i[12:0], 3'b000}) begin
                $display("ERROR: beat %0d of a global burst reads %h", i, read_buffer[i]);
                errors = errors + 1;
            end
        if (read_buffer[0] !== 64'h0001_0000_414C_4452 || read_buffer[8][15:0] !== 16'd9000 ||
                window_accesses != 3 + 2 * 12) begin
            $display("ERROR: global burst with the window gave ID %h, TICK_DIV %h, %0d accesses",
                     read_buffer[0], read_buffer[8], window_accesses);
            errors = errors + 1;
        end
        window_accesses = 0;
        write_buffer[0] = 64'h1111_2222_3333_4444;
        lbe_buffer[0] = 8'h00;
        write_buffer[1] = 64'h5555_6666_7777_8888;
        lbe_buffer[1] = 8'h0F;
        write_buffer[2] = 64'h9999_AAAA_BBBB_CCCC;
        lbe_buffer[2] = 8'h3F;
        bus_write(32'h2000_00B0, 3);
        if (window_accesses != 3 ||
                window_last_offset[0] !== 16'h00B0 || window_last_data[0] !== 32'h3333_4444 ||
                window_last_offset[1] !== 16'h00B4 || window_last_data[1] !== 32'h1111_2222 ||
                window_last_offset[2] !== 16'h00BC || window_last_data[2] !== 32'h5555_6666 ||
                !window_last_write[0] || !window_last_write[2]) begin
            $display("ERROR: window writes: %0d accesses, first %h %h, then %h %h, %h %h",
                     window_accesses, window_last_offset[0], window_last_data[0], window_last_offset[1],
                     window_last_data[1], window_last_offset[2], window_last_data[2]);
            errors = errors + 1;
        end
        bus_read(32'h4000_0030, 1);
        if (read_buffer[0] !== 64'd0 || window_accesses != 3 || first_beat != 3) begin
            $display("ERROR: unmapped read at 0x4000_0030 gave %h in cycle %0d with %0d window accesses",
                     read_buffer[0], first_beat, window_accesses);
            errors = errors + 1;
        end
        expect_register(32'h2000_0090, 32'd2, "ERRLOG_STATUS after a partial window write");
        expect_register(32'h2000_009C, 32'h2000_00C4, "BUS_PARTIAL detail of the window write");
        write_register(32'h2000_00A0, 32'd1);
        expect_register(32'h2000_009C, 32'h4000_0030, "BUS_UNMAPPED detail after the window write");
        clear_log;
        window_accesses = 0;
        datapath_reset_host = 1'b1;
        core_reset = 1'b1;
        repeat (4) @(posedge host_clock);
        bus_read(32'h2000_0030, 1);
        if (read_buffer[0] !== 64'd0 || window_accesses != 0 || first_beat != 3) begin
            $display("ERROR: window read in a data-path reset gave %h in cycle %0d", read_buffer[0], first_beat);
            errors = errors + 1;
        end
        write_register(32'h2000_0030, 32'h1234);
        if (window_accesses != 0 || first_beat != 2) begin
            $display("ERROR: window write in a data-path reset was forwarded or waited");
            errors = errors + 1;
        end
        datapath_reset_host = 1'b0;
        core_reset = 1'b0;
        repeat (4) @(posedge host_clock);
        window_fixed_wait = 40;
        fork
            bus_read(32'h2000_01A0, 1);
            begin
                @(posedge window_valid);
                repeat (3) @(posedge host_clock);
                #1;
                datapath_reset_host = 1'b1;
                core_reset = 1'b1;
            end
        join
        if (read_buffer[0][63:32] !== 32'd0 || read_buffer[0][4:0] !== 5'b00011 || first_beat > 30) begin
            $display("ERROR: PORT_STATUS beat cut short by a data-path reset read %h in cycle %0d",
                     read_buffer[0], first_beat);
            errors = errors + 1;
        end
        window_fixed_wait = 0;
        repeat (4) @(posedge host_clock);
        datapath_reset_host = 1'b0;
        core_reset = 1'b0;

        $display("host smoke: core events");
        clear_log;
        write_register(32'h2000_0020, 32'hFFFF_FFFF);
        core_interrupt_toggle = 2'b01;
        port_calibrating = 4'b0100;
        repeat (10) @(posedge host_clock);
        read_register(32'h2000_0020);
        if (register_value[27:26] !== 2'b01) begin
            $display("ERROR: INT_STATUS %h after the calibration toggle", register_value);
            errors = errors + 1;
        end
        read_register(32'h2000_0220);
        if (register_value[5:0] !== 6'b100111) begin
            $display("ERROR: PORT_STATUS of a calibrating port reads %h", register_value);
            errors = errors + 1;
        end
        port_calibrating = 4'b0000;
        write_register(32'h2000_0010, 32'h0000_0004);
        repeat (10) @(posedge host_clock);
        link_up = 4'b1101;
        repeat (10) @(posedge host_clock);
        read_register(32'h2000_0010);
        if (register_value[7:4] !== 4'b0010) begin
            $display("ERROR: CONTROL %h after the link of port 1 fell", register_value);
            errors = errors + 1;
        end
        read_register(32'h2000_0020);
        if (!register_value[31]) begin
            $display("ERROR: INT_STATUS %h without LINK_DOWN", register_value);
            errors = errors + 1;
        end
        read_register(32'h2000_01A0);
        if (register_value[5] !== 1'b0) begin
            $display("ERROR: PORT_STATUS of port 1 shows the link up");
            errors = errors + 1;
        end
        @(posedge core_clock);
        core_log_valid <= 1'b1;
        core_log_code <= 4'd5;
        core_log_index <= 2'd3;
        @(posedge core_clock);
        while (!core_log_ready)
            @(posedge core_clock);
        core_log_valid <= 1'b0;
        repeat (10) @(posedge host_clock);
        read_register(32'h2000_0098);
        if (register_value[11:0] !== 12'h10D) begin
            $display("ERROR: LINK_DOWN logged as %h", register_value);
            errors = errors + 1;
        end
        write_register(32'h2000_00A0, 32'd1);
        read_register(32'h2000_0098);
        if (register_value[11:0] !== 12'h305) begin
            $display("ERROR: CAL_FAILED logged as %h", register_value);
            errors = errors + 1;
        end
        clear_log;
        link_up = 4'b1111;

        repeat (20) @(posedge host_clock);
        $display("host smoke: %0d commands reached the lanes, %0d doorbells", commands_seen, doorbells);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("ERROR: time-out");
        $finish;
    end

endmodule

`default_nettype wire

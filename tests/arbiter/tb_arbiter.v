// Port arbiter smoke test
`default_nettype none
`timescale 1ns / 1ps

module tb_arbiter;

    localparam MAX_HEADERS = 16384;
    localparam MAX_CYCLES = 262144;
    localparam FIFO_DEPTH = 16;

    // 90 MHz core clock
    reg clk = 1'b0;
    always #5.556 clk = !clk;

    reg         reset = 1'b1;
    reg [3:0]   port_reset = 4'd0;
    reg         out_space = 1'b1;
    reg         enable_write_valid = 1'b0;
    reg [11:0]  enable_write_connection = 12'd0;
    reg         enable_write_value = 1'b0;
    reg [1:0]   lane_stall = 2'b00;

    // Header arrays, one list per port
    reg [11:0] list_connection [0:4*MAX_HEADERS-1];
    reg [31:0] list_msn [0:4*MAX_HEADERS-1];
    reg [15:0] list_offset [0:4*MAX_HEADERS-1];
    reg [16:0] list_length [0:4*MAX_HEADERS-1];
    reg [10:0] list_payload [0:4*MAX_HEADERS-1];
    reg [10:0] list_pointer [0:4*MAX_HEADERS-1];
    reg [1:0]  list_flags [0:4*MAX_HEADERS-1];
    reg [2:0]  list_drop [0:4*MAX_HEADERS-1];
    integer    list_head_time [0:4*MAX_HEADERS-1];
    integer    list_appear [0:4*MAX_HEADERS-1];

    // Header FIFO model with valid from registers
    integer write_index [0:3];
    integer read_index [0:3];
    integer appear_index [0:3];
    integer free_index [0:3];
    reg [10:0] next_pointer [0:3];
    reg [31:0] next_msn [0:3];

    wire [3:0]   header_valid;
    wire [3:0]   header_ready;
    wire [47:0]  header_connection;
    wire [127:0] header_msn;
    wire [63:0]  header_offset;
    wire [67:0]  header_length;
    wire [43:0]  header_payload_length;
    wire [43:0]  header_frame_pointer;
    wire [7:0]   header_flags;
    wire [11:0]  header_drop_reason;

    genvar port_index;
    generate
        for (port_index = 0; port_index < 4; port_index = port_index + 1) begin : fifo
            wire [31:0] slot = port_index * MAX_HEADERS + read_index[port_index];
            assign header_valid[port_index] = read_index[port_index] != write_index[port_index];
            assign header_connection[12*port_index +: 12] = list_connection[slot];
            assign header_msn[32*port_index +: 32] = list_msn[slot];
            assign header_offset[16*port_index +: 16] = list_offset[slot];
            assign header_length[17*port_index +: 17] = list_length[slot];
            assign header_payload_length[11*port_index +: 11] = list_payload[slot];
            assign header_frame_pointer[11*port_index +: 11] = list_pointer[slot];
            assign header_flags[2*port_index +: 2] = list_flags[slot];
            assign header_drop_reason[3*port_index +: 3] = list_drop[slot];
        end
    endgenerate

    // Unit and lanes
    wire         lane0_pkt_valid, lane1_pkt_valid;
    wire         lane0_pkt_ready, lane1_pkt_ready;
    wire [1:0]   lane0_pkt_port, lane1_pkt_port;
    wire [11:0]  lane0_pkt_connection, lane1_pkt_connection;
    wire [31:0]  lane0_pkt_msn, lane1_pkt_msn;
    wire [15:0]  lane0_pkt_offset, lane1_pkt_offset;
    wire [16:0]  lane0_pkt_length, lane1_pkt_length;
    wire [10:0]  lane0_pkt_payload_length, lane1_pkt_payload_length;
    wire [10:0]  lane0_pkt_frame_pointer, lane1_pkt_frame_pointer;
    wire [1:0]   lane0_pkt_flags, lane1_pkt_flags;
    wire         lane0_move_valid, lane1_move_valid;
    wire [1:0]   lane0_move_port, lane1_move_port;
    wire [10:0]  lane0_move_frame_pointer, lane1_move_frame_pointer;
    wire [10:0]  lane0_move_length, lane1_move_length;
    wire         discard_valid;
    wire [1:0]   discard_port;
    wire [10:0]  discard_frame_pointer;
    wire [10:0]  discard_length;
    wire         enable_ready;
    wire [127:0] count_placed, count_discarded, count_disabled, count_in_reset;

    port_arbiter dut (
        .clk(clk), .reset(reset), .port_reset(port_reset),
        .header_valid(header_valid), .header_ready(header_ready),
        .counter_reset(1'b0),
        .header_connection(header_connection), .header_msn(header_msn),
        .header_offset(header_offset), .header_length(header_length),
        .header_payload_length(header_payload_length),
        .header_frame_pointer(header_frame_pointer), .header_flags(header_flags),
        .header_drop_reason(header_drop_reason),
        .lane0_pkt_valid(lane0_pkt_valid), .lane0_pkt_ready(lane0_pkt_ready),
        .lane0_pkt_port(lane0_pkt_port), .lane0_pkt_connection(lane0_pkt_connection),
        .lane0_pkt_msn(lane0_pkt_msn), .lane0_pkt_offset(lane0_pkt_offset),
        .lane0_pkt_length(lane0_pkt_length), .lane0_pkt_payload_length(lane0_pkt_payload_length),
        .lane0_pkt_frame_pointer(lane0_pkt_frame_pointer), .lane0_pkt_flags(lane0_pkt_flags),
        .lane0_move_valid(lane0_move_valid), .lane0_move_port(lane0_move_port),
        .lane1_pkt_valid(lane1_pkt_valid), .lane1_pkt_ready(lane1_pkt_ready),
        .lane1_pkt_port(lane1_pkt_port), .lane1_pkt_connection(lane1_pkt_connection),
        .lane1_pkt_msn(lane1_pkt_msn), .lane1_pkt_offset(lane1_pkt_offset),
        .lane1_pkt_length(lane1_pkt_length), .lane1_pkt_payload_length(lane1_pkt_payload_length),
        .lane1_pkt_frame_pointer(lane1_pkt_frame_pointer), .lane1_pkt_flags(lane1_pkt_flags),
        .lane1_move_valid(lane1_move_valid), .lane1_move_port(lane1_move_port),
        .out_space(out_space),
        .discard_valid(discard_valid), .discard_port(discard_port),
        .discard_frame_pointer(discard_frame_pointer), .discard_length(discard_length),
        .enable_write_valid(enable_write_valid), .enable_write_connection(enable_write_connection),
        .enable_write_value(enable_write_value), .enable_ready(enable_ready),
        .count_placed(count_placed), .count_discarded(count_discarded),
        .count_disabled(count_disabled), .count_in_reset(count_in_reset)
    );

    lane_stub lane0 (
        .clk(clk), .reset(reset), .stall(lane_stall[0]),
        .pkt_valid(lane0_pkt_valid), .pkt_ready(lane0_pkt_ready), .pkt_port(lane0_pkt_port),
        .pkt_connection(lane0_pkt_connection), .pkt_payload_length(lane0_pkt_payload_length),
        .pkt_frame_pointer(lane0_pkt_frame_pointer),
        .move_valid(lane0_move_valid), .move_port(lane0_move_port),
        .move_frame_pointer(lane0_move_frame_pointer), .move_length(lane0_move_length)
    );

    lane_stub lane1 (
        .clk(clk), .reset(reset), .stall(lane_stall[1]),
        .pkt_valid(lane1_pkt_valid), .pkt_ready(lane1_pkt_ready), .pkt_port(lane1_pkt_port),
        .pkt_connection(lane1_pkt_connection), .pkt_payload_length(lane1_pkt_payload_length),
        .pkt_frame_pointer(lane1_pkt_frame_pointer),
        .move_valid(lane1_move_valid), .move_port(lane1_move_port),
        .move_frame_pointer(lane1_move_frame_pointer), .move_length(lane1_move_length)
    );

    // Bookkeeping
    integer cycle = 0;
    integer errors = 0;
    reg     enabled [0:4095];

    integer delivered = 0;
    integer worst_latency = 0;
    integer worst_others = 0;
    integer worst_fill = 0;

    integer expect_placed [0:3];
    integer expect_discarded [0:3];
    integer expect_disabled [0:3];
    integer expect_in_reset [0:3];

    // Per-cycle logs: output busy, headers that appeared, space and port resets
    reg [1:0] log_busy [0:MAX_CYCLES-1];
    reg [2:0] log_appear [0:MAX_CYCLES-1];
    reg [5:0] log_appear_port [0:MAX_CYCLES-1];
    reg [3:0] log_port_reset [0:MAX_CYCLES-1];
    integer   space_low_last = -1;
    integer   last_move [0:7];
    integer   last_reset_end = 0;

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    // Push one header into a port FIFO
    task push;
        input integer port;
        input [11:0]  connection;
        input [10:0]  payload;
        input [2:0]   drop;
        integer slot;
        begin
            if (write_index[port] - read_index[port] >= FIFO_DEPTH)
                fail("header FIFO overflow, the arbiter fell behind");
            else if (write_index[port] >= MAX_HEADERS)
                fail("header list full");
            else begin
                slot = port * MAX_HEADERS + write_index[port];
                list_connection[slot] = connection;
                list_msn[slot] = next_msn[port];
                list_offset[slot] = 16'd0;
                list_length[slot] = (drop != 3'd0) ? 17'd0 : {6'd0, payload};
                list_payload[slot] = (drop != 3'd0) ? 11'd0 : payload;
                list_pointer[slot] = next_pointer[port];
                list_flags[slot] = next_msn[port][1:0];
                list_drop[slot] = drop;
                list_head_time[slot] = -1;
                list_appear[slot] = -1;
                next_msn[port] = next_msn[port] + 32'd1;
                next_pointer[port] = next_pointer[port] + 11'd1 + (payload >> 3);
                write_index[port] = write_index[port] + 1;
            end
        end
    endtask

    // Output of a header: 0 lane 0, 1 lane 1, 2 discard
    function integer route;
        input integer slot;
        begin
            if (list_drop[slot] != 3'd0 || list_payload[slot] == 11'd0)
                route = 2;
            else
                route = list_connection[slot][0];
        end
    endfunction

    // Check a header that appears at an output
    task appear;
        input integer output_index;
        input [1:0]   port;
        input [11:0]  connection;
        input [31:0]  msn;
        input [15:0]  offset;
        input [16:0]  length;
        input [10:0]  payload;
        input [10:0]  pointer;
        input [1:0]   flags;
        integer slot;
        integer start;
        integer cursor;
        integer others;
        integer lost;
        integer latency;
        integer other_port;
        integer seen [0:3];
        begin
            slot = port * MAX_HEADERS + appear_index[port];
            log_appear[cycle][output_index] = 1'b1;
            log_appear_port[cycle][2*output_index +: 2] = port;
            if (appear_index[port] >= read_index[port])
                fail("header appears before it was taken");
            else if (route(slot) != output_index)
                fail("header at the wrong output");
            else if (output_index < 2 && (connection != list_connection[slot] || msn != list_msn[slot] ||
                     offset != list_offset[slot] || length != list_length[slot] ||
                     payload != list_payload[slot] || pointer != list_pointer[slot] ||
                     flags != list_flags[slot]))
                fail("lane header differs from the header taken");
            else if (output_index == 2 && pointer != list_pointer[slot])
                fail("discard frame pointer differs from the header taken");
            else begin
                list_appear[slot] = cycle;

                // The wait starts when the header is at the FIFO head, its
                // port's previous header has left, the moves it must follow
                // have come back and the discard space is there.
                start = list_head_time[slot];
                if (appear_index[port] > 0 && list_appear[slot-1] > start)
                    start = list_appear[slot-1];
                if (output_index != 0 && last_move[2*port] + 1 > start)
                    start = last_move[2*port] + 1;
                if (output_index != 1 && last_move[2*port+1] + 1 > start)
                    start = last_move[2*port+1] + 1;
                if (output_index == 2 && space_low_last + 1 > start)
                    start = space_low_last + 1;
                if (last_reset_end > start)
                    start = last_reset_end;

                // Count cycles lost to a busy output or to another grant
                lost = 0;
                for (other_port = 0; other_port < 4; other_port = other_port + 1)
                    seen[other_port] = 0;
                for (cursor = start + 1; cursor < cycle; cursor = cursor + 1) begin
                    if (output_index < 2 && log_busy[cursor][output_index] ||
                        cursor + 1 < cycle && log_appear[cursor+1][output_index])
                        lost = lost + 1;
                    if (log_appear[cursor][output_index]) begin
                        other_port = log_appear_port[cursor][2*output_index +: 2];
                        seen[other_port] = seen[other_port] + 1;
                    end
                end
                latency = cycle - start - lost;
                if (latency > 2)
                    fail("arbiter latency above 2 cycles");
                if (latency > worst_latency)
                    worst_latency = latency;

                // Served within four headers
                others = 0;
                for (other_port = 0; other_port < 4; other_port = other_port + 1)
                    if (other_port != port) begin
                        if (seen[other_port] > 1)
                            fail("another port served twice while a header waited");
                        others = others + seen[other_port];
                    end
                if (others > worst_others)
                    worst_others = others;

                // Expected counters
                if (output_index == 2)
                    expect_discarded[port] = expect_discarded[port] + 1;
                else begin
                    expect_placed[port] = expect_placed[port] + 1;
                    if (!enabled[connection])
                        expect_disabled[port] = expect_disabled[port] + 1;
                end
                if (log_port_reset[cycle-2][port])
                    expect_in_reset[port] = expect_in_reset[port] + 1;
            end
            appear_index[port] = appear_index[port] + 1;
        end
    endtask

    // Check a freed frame against the frame order of its port
    task free_frame;
        input integer source;
        input [1:0]   port;
        input [10:0]  pointer;
        input [10:0]  length;
        integer slot;
        begin
            slot = port * MAX_HEADERS + free_index[port];
            if (free_index[port] >= appear_index[port])
                fail("frame freed that was never handed out");
            else if (pointer != list_pointer[slot])
                fail("frame freed out of order");
            else if (route(slot) != source)
                fail("frame freed by the wrong source");
            else if (length != list_payload[slot])
                fail("freed length differs");
            if (source < 2)
                last_move[2*port + source] = cycle;
            free_index[port] = free_index[port] + 1;
            delivered = delivered + 1;
        end
    endtask

    // Cycle by cycle checks, on values before the edge
    reg [1:0]  lane_loaded;
    reg [1:0]  lane_was_valid;
    reg [1:0]  lane_was_taken;
    integer    port;
    integer    slot;

    always @(posedge clk) begin
        log_busy[cycle] = {lane1_pkt_valid, lane0_pkt_valid};
        log_appear[cycle] = 3'b000;
        log_port_reset[cycle] = port_reset;
        if (!out_space)
            space_low_last = cycle;

        if (reset) begin
            if (header_ready != 4'd0 || lane0_pkt_valid || lane1_pkt_valid || discard_valid)
                fail("transfer offered in reset");
        end else begin
            // Headers at the FIFO heads
            for (port = 0; port < 4; port = port + 1) begin
                slot = port * MAX_HEADERS + read_index[port];
                if (header_valid[port] && list_head_time[slot] < 0)
                    list_head_time[slot] = cycle;
                if (write_index[port] - read_index[port] > worst_fill)
                    worst_fill = write_index[port] - read_index[port];
            end

            // New headers at the outputs
            lane_loaded[0] = lane0_pkt_valid && (!lane_was_valid[0] || lane_was_taken[0]);
            lane_loaded[1] = lane1_pkt_valid && (!lane_was_valid[1] || lane_was_taken[1]);
            if (lane_loaded[0] && lane_loaded[1] && lane0_pkt_port == lane1_pkt_port ||
                lane_loaded[0] && discard_valid && lane0_pkt_port == discard_port ||
                lane_loaded[1] && discard_valid && lane1_pkt_port == discard_port)
                fail("one port granted twice in a cycle");
            if (lane_loaded[0])
                appear(0, lane0_pkt_port, lane0_pkt_connection, lane0_pkt_msn, lane0_pkt_offset,
                       lane0_pkt_length, lane0_pkt_payload_length, lane0_pkt_frame_pointer,
                       lane0_pkt_flags);
            if (lane_loaded[1])
                appear(1, lane1_pkt_port, lane1_pkt_connection, lane1_pkt_msn, lane1_pkt_offset,
                       lane1_pkt_length, lane1_pkt_payload_length, lane1_pkt_frame_pointer,
                       lane1_pkt_flags);
            if (discard_valid) begin
                appear(2, discard_port, 12'd0, 32'd0, 16'd0, 17'd0, 11'd0, discard_frame_pointer, 2'd0);
                if (discard_length != 11'd0)
                    fail("discard with a length");
            end

            // Frames freed, at most one per port and cycle
            if (lane0_move_valid && lane1_move_valid && lane0_move_port == lane1_move_port ||
                discard_valid && lane0_move_valid && discard_port == lane0_move_port ||
                discard_valid && lane1_move_valid && discard_port == lane1_move_port)
                fail("two frees of one port in a cycle");
            if (lane0_move_valid)
                free_frame(0, lane0_move_port, lane0_move_frame_pointer, lane0_move_length);
            if (lane1_move_valid)
                free_frame(1, lane1_move_port, lane1_move_frame_pointer, lane1_move_length);
            if (discard_valid)
                free_frame(2, discard_port, discard_frame_pointer, 11'd0);

            // FIFO pops
            for (port = 0; port < 4; port = port + 1)
                if (header_valid[port] && header_ready[port])
                    read_index[port] = read_index[port] + 1;
        end

        lane_was_valid = {lane1_pkt_valid, lane0_pkt_valid};
        lane_was_taken = {lane1_pkt_valid && lane1_pkt_ready, lane0_pkt_valid && lane0_pkt_ready};
        cycle = cycle + 1;
    end

    // Data-path reset: the FIFOs drain and every frame in flight is gone
    task datapath_reset;
        input integer cycles;
        begin
            reset = 1'b1;
            repeat (cycles) @(posedge clk);
            #1;
            for (port = 0; port < 4; port = port + 1) begin
                read_index[port] = write_index[port];
                appear_index[port] = write_index[port];
                free_index[port] = write_index[port];
            end
            reset = 1'b0;
            last_reset_end = cycle;
        end
    endtask

    // Wait for every header to be freed
    task drain;
        input integer limit;
        integer waited;
        integer busy;
        begin
            waited = 0;
            busy = 1;
            while (busy && waited < limit) begin
                @(posedge clk);
                #1;
                waited = waited + 1;
                busy = 0;
                for (port = 0; port < 4; port = port + 1)
                    if (free_index[port] != write_index[port])
                        busy = 1;
            end
            if (busy)
                fail("headers still in flight after the drain limit");
        end
    endtask

    task write_enable;
        input [11:0] connection;
        input        value;
        begin
            @(posedge clk);
            #1;
            enable_write_valid = 1'b1;
            enable_write_connection = connection;
            enable_write_value = value;
            enabled[connection] = value;
            @(posedge clk);
            #1;
            enable_write_valid = 1'b0;
        end
    endtask

    task check_counters;
        input [8*32-1:0] phase;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                if (count_placed[32*port +: 32] != expect_placed[port] ||
                    count_discarded[32*port +: 32] != expect_discarded[port] ||
                    count_disabled[32*port +: 32] != expect_disabled[port] ||
                    count_in_reset[32*port +: 32] != expect_in_reset[port]) begin
                    $display("ERROR %0s: port %0d counters %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                             phase, port, count_placed[32*port +: 32], count_discarded[32*port +: 32],
                             count_disabled[32*port +: 32], count_in_reset[32*port +: 32],
                             expect_placed[port], expect_discarded[port], expect_disabled[port],
                             expect_in_reset[port]);
                    errors = errors + 1;
                end
            end
            for (port = 0; port < 4; port = port + 1)
                $display("  %0s, port %0d: placed %0d, discarded %0d, disabled %0d, in reset %0d",
                         phase, port, count_placed[32*port +: 32], count_discarded[32*port +: 32],
                         count_disabled[32*port +: 32], count_in_reset[32*port +: 32]);
        end
    endtask

    // Report and restart the worst figures of a phase
    task report;
        input [8*32-1:0] phase;
        begin
            $display("  %0s: worst latency %0d cycles, at most %0d other headers ahead, deepest FIFO %0d",
                     phase, worst_latency, worst_others, worst_fill);
            worst_latency = 0;
            worst_others = 0;
            worst_fill = 0;
        end
    endtask

    // Headline load: four ports of minimum-size frames on one connection.
    // A 64-byte frame takes 84 byte times (672 ns), 60.48 core90 cycles.
    task headline;
        input integer frames;
        input integer same_phase;
        integer due [0:3];
        integer sent;
        integer first_cycle;
        integer moved_before;
        integer moved;
        begin
            first_cycle = cycle;
            moved_before = free_index[0] + free_index[1] + free_index[2] + free_index[3];
            for (port = 0; port < 4; port = port + 1)
                due[port] = same_phase ? 0 : 1512 * port + 37 * port * port;
            sent = 0;
            while (sent < 4 * frames) begin
                @(posedge clk);
                #1;
                for (port = 0; port < 4; port = port + 1)
                    if (100 * (cycle - first_cycle) >= due[port] && sent < 4 * frames) begin
                        push(port, 12'd0, 11'd2, 3'd0);
                        due[port] = due[port] + 6048;
                        sent = sent + 1;
                    end
            end
            drain(2000);
            moved = free_index[0] + free_index[1] + free_index[2] + free_index[3] - moved_before;
            $display("  %0d headers in %0d cycles, one every %0d.%02d cycles",
                     moved, cycle - first_cycle,
                     (cycle - first_cycle) / moved, (100 * (cycle - first_cycle) / moved) % 100);
            report(same_phase ? "ports in phase" : "ports staggered");
        end
    endtask

    // Random traffic on 16 connections of both lanes, with headers that are
    // not for us, lane stalls and discard back-pressure
    task mixed;
        input integer cycles;
        input integer quiet_port;
        integer step;
        integer draw;
        begin
            for (step = 0; step < cycles; step = step + 1) begin
                @(posedge clk);
                #1;
                lane_stall = {($random % 8) == 0, ($random % 6) == 0};
                if (($random % 50) == 0)
                    out_space = 1'b0;
                else if (($random % 4) == 0)
                    out_space = 1'b1;
                for (port = 0; port < 4; port = port + 1) begin
                    draw = $random & 32'hFF;
                    if (port != quiet_port && draw < 20 && write_index[port] - read_index[port] < FIFO_DEPTH) begin
                        if (($random & 7) == 0)
                            push(port, $random & 12'h00F, 11'd0, 3'd1 + ($random & 3));
                        else
                            push(port, $random & 12'h00F, 11'd1 + ($random & 11'h3FF), 3'd0);
                    end
                end
            end
            lane_stall = 2'b00;
            out_space = 1'b1;
        end
    endtask

    integer step;

    initial begin
        for (port = 0; port < 4; port = port + 1) begin
            write_index[port] = 0;
            read_index[port] = 0;
            appear_index[port] = 0;
            free_index[port] = 0;
            next_pointer[port] = 11'd100 * port;
            next_msn[port] = 32'd1000 * port;
            expect_placed[port] = 0;
            expect_discarded[port] = 0;
            expect_disabled[port] = 0;
            expect_in_reset[port] = 0;
        end
        for (step = 0; step < 8; step = step + 1)
            last_move[step] = -1;
        for (step = 0; step < 4096; step = step + 1)
            enabled[step] = 1'b0;

        // Reset and the bitmap walk
        $display("arbiter smoke: reset");
        repeat (20) @(posedge clk);
        #1;
        reset = 1'b0;
        last_reset_end = cycle;
        step = 0;
        while (!enable_ready && step < 4000) begin
            @(posedge clk);
            #1;
            step = step + 1;
        end
        $display("arbiter smoke: bitmap ready %0d cycles after reset", step);
        if (step < 2040 || step > 2060)
            fail("bitmap walk not 2,048 cycles");

        // Enable connections 0 to 15 but 3, 6 and 9
        for (step = 0; step < 16; step = step + 1)
            write_enable(step, step != 3 && step != 6 && step != 9);
        write_enable(12'd4095, 1'b1);

        $display("arbiter smoke: headline load, ports staggered");
        headline(400, 0);
        $display("arbiter smoke: headline load, ports in phase");
        headline(400, 1);

        // Four full FIFOs of one connection
        $display("arbiter smoke: saturation, four full FIFOs");
        @(posedge clk);
        #1;
        for (step = 0; step < FIFO_DEPTH; step = step + 1)
            for (port = 0; port < 4; port = port + 1)
                push(port, 12'd0, 11'd2, 3'd0);
        drain(2000);
        report("saturation");

        $display("arbiter smoke: mixed traffic with stalls and discards");
        mixed(20000, -1);
        drain(4000);
        report("mixed traffic");
        check_counters("before the port reset");

        // Port 2 in reset with headers still queued
        $display("arbiter smoke: port 2 reset in mid-traffic");
        @(posedge clk);
        #1;
        for (step = 0; step < 12; step = step + 1)
            push(2, step, 11'd64, 3'd0);
        port_reset = 4'b0100;
        mixed(3000, 2);
        if (free_index[2] != write_index[2])
            fail("port in reset not drained");
        @(posedge clk);
        #1;
        port_reset = 4'b0000;
        push(2, 12'd4095, 11'd8, 3'd0);
        mixed(2000, -1);
        drain(4000);
        report("port reset");
        if (expect_in_reset[2] < 12 || expect_in_reset[0] + expect_in_reset[1] + expect_in_reset[3] != 0)
            fail("headers taken in the port reset not as queued");
        check_counters("after the port reset");

        // Data-path reset in mid-traffic, then a header in the first cycle
        $display("arbiter smoke: data-path reset in mid-traffic");
        mixed(500, -1);
        datapath_reset(16);
        for (port = 0; port < 4; port = port + 1) begin
            expect_placed[port] = count_placed[32*port +: 32];
            expect_discarded[port] = count_discarded[32*port +: 32];
            expect_disabled[port] = count_disabled[32*port +: 32];
            expect_in_reset[port] = count_in_reset[32*port +: 32];
        end
        for (step = 0; step < 4096; step = step + 1)
            enabled[step] = 1'b0;
        for (port = 0; port < 4; port = port + 1)
            push(port, 12'd1 + port, 11'd16, 3'd0);
        #1;
        if (header_ready != 4'b1111)
            fail("header not offered a ready in the first cycle after reset");
        @(posedge clk);
        #1;
        for (port = 0; port < 4; port = port + 1)
            if (read_index[port] != write_index[port])
                fail("header not taken in the first cycle after reset");
        drain(3000);
        step = 0;
        while (!enable_ready && step < 4000) begin
            @(posedge clk);
            #1;
            step = step + 1;
        end
        for (step = 0; step < 16; step = step + 1)
            write_enable(step, step != 3 && step != 6 && step != 9);
        write_enable(12'd4095, 1'b1);
        mixed(5000, -1);
        drain(4000);
        report("data-path reset");
        check_counters("after the data-path reset");

        $display("arbiter smoke: %0d headers in all", delivered);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAILED with %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("ERROR time-out");
        $finish;
    end

endmodule

`default_nettype wire

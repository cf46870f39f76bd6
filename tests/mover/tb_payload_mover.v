// Payload mover smoke test
`timescale 1ns / 1ps
`default_nettype none

module tb_payload_mover;

    parameter FRAMES = 600;
    parameter SEED = 1;

    localparam [28:0] WINDOW = 29'h0A00_0000;
    localparam        WINDOW_BYTES = 1 << 20;
    localparam        LATENCY_REGION = 20'hC0000;

    reg core_clock = 1'b0;
    reg sys_clock = 1'b0;
    reg core_reset = 1'b1;
    reg sys_reset = 1'b1;

    always #5.556 core_clock = !core_clock;
    always #4.0 sys_clock = !sys_clock;

    integer errors = 0;
    integer seed = SEED;
    integer sys_cycle = 0;

    always @(posedge sys_clock)
        sys_cycle <= sys_cycle + 1;

    // ------------------------------------------------------------------
    // Device under test

    reg          lane_valid [0:1];
    reg  [1:0]   lane_port [0:1];
    reg  [10:0]  lane_pointer [0:1];
    reg  [10:0]  lane_length [0:1];
    reg  [28:0]  lane_address [0:1];
    wire         move_space;

    reg          discard_valid = 1'b0;
    reg  [1:0]   discard_port = 2'd0;
    reg  [10:0]  discard_pointer = 11'd0;

    wire [3:0]   read_enable;
    wire [43:0]  read_address;
    reg  [255:0] read_data = 256'd0;
    wire [3:0]   free_valid;
    wire [43:0]  free_pointer;

    wire         write_valid [0:1];
    wire [27:3]  write_address [0:1];
    wire [63:0]  write_data [0:1];
    wire [7:0]   write_mask [0:1];
    wire         write_last [0:1];
    reg          channel_ready [0:1];
    reg          foreign_active [0:1];
    wire [1:0]   write_ready = {channel_ready[1] && !foreign_active[1], channel_ready[0] && !foreign_active[0]};
    wire [1:0]   accept = {write_valid[1] && write_ready[1], write_valid[0] && write_ready[0]};
    reg  [1:0]   foreign_last = 2'b00;
    wire [1:0]   last_accepted = {accept[1] && write_last[1], accept[0] && write_last[0]} | foreign_last;
    reg  [15:0]  committed_count [0:1];

    wire         invalidate_valid;
    reg          invalidate_ready = 1'b0;
    wire         invalidate_all;
    wire [28:6]  invalidate_line;
    wire [63:0]  stream_committed;

    initial begin
        lane_valid[0] = 1'b0;
        lane_valid[1] = 1'b0;
        channel_ready[0] = 1'b0;
        channel_ready[1] = 1'b0;
        foreign_active[0] = 1'b0;
        foreign_active[1] = 1'b0;
        committed_count[0] = 16'd0;
        committed_count[1] = 16'd0;
    end

    payload_mover dut (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .lane0_move_valid(lane_valid[0]),
        .lane0_move_port(lane_port[0]),
        .lane0_move_frame_pointer(lane_pointer[0]),
        .lane0_move_length(lane_length[0]),
        .lane0_move_address(lane_address[0]),
        .lane0_move_pop(1'b0),
        .lane0_pop_buffer(17'd0),
        .lane1_move_valid(lane_valid[1]),
        .lane1_move_port(lane_port[1]),
        .lane1_move_frame_pointer(lane_pointer[1]),
        .lane1_move_length(lane_length[1]),
        .lane1_move_address(lane_address[1]),
        .lane1_move_pop(1'b0),
        .lane1_pop_buffer(17'd0),
        .discard_valid(discard_valid),
        .discard_port(discard_port),
        .discard_frame_pointer(discard_pointer),
        .discard_length(11'd0),
        .move_space(move_space),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data),
        .free_valid(free_valid),
        .free_pointer(free_pointer),
        .write_valid_a(write_valid[0]),
        .write_ready_a(write_ready[0]),
        .write_address_a(write_address[0]),
        .write_data_a(write_data[0]),
        .write_mask_a(write_mask[0]),
        .write_last_a(write_last[0]),
        .write_valid_b(write_valid[1]),
        .write_ready_b(write_ready[1]),
        .write_address_b(write_address[1]),
        .write_data_b(write_data[1]),
        .write_mask_b(write_mask[1]),
        .write_last_b(write_last[1]),
        .sdram_last_accepted(last_accepted),
        .sdram_committed_a(committed_count[0]),
        .sdram_committed_b(committed_count[1]),
        .invalidate_valid(invalidate_valid),
        .invalidate_ready(invalidate_ready),
        .invalidate_all(invalidate_all),
        .invalidate_line(invalidate_line),
        .stream_committed(stream_committed)
    );

    // ------------------------------------------------------------------
    // Frames, moves and the expected image

    reg [1:0]  f_port [0:FRAMES+3];
    reg [10:0] f_pointer [0:FRAMES+3];
    reg [10:0] f_length [0:FRAMES+3];
    reg [1:0]  f_kind [0:FRAMES+3];      // 0 placed, 1 lane discard, 2 arbiter drop
    reg        f_lane [0:FRAMES+3];
    reg [28:0] f_address [0:FRAMES+3];
    integer    f_stream [0:FRAMES+3];
    integer    f_bytes [0:FRAMES+3];
    reg        f_has [0:2*FRAMES+7];
    reg [15:0] f_transfer [0:2*FRAMES+7];

    reg [63:0] port_buffer [0:4*2048-1];
    reg [10:0] write_pointer [0:3];
    reg [10:0] freed [0:3];
    integer    port_order [0:4*(FRAMES+4)-1];
    integer    order_head [0:3];
    integer    order_dispatch [0:3];
    integer    outstanding [0:7];
    integer    order_tail [0:3];
    integer    stream_frame [0:4*(FRAMES+4)-1];
    integer    emitted [0:3];
    integer    lane_queue [0:2*(FRAMES+4)-1];
    integer    lane_head [0:1];
    integer    lane_tail [0:1];

    reg [7:0]  expected [0:WINDOW_BYTES-1];
    reg [7:0]  memory [0:WINDOW_BYTES-1];
    integer    owner [0:WINDOW_BYTES/64-1];
    integer    line_written [0:WINDOW_BYTES/64-1];
    integer    line_invalidated [0:WINDOW_BYTES/64-1];
    integer    all_invalidated = -1;

    integer created = 0;
    integer allocation = 0;
    integer next_allocation = 0;
    integer i, k, f, p;

    initial begin
        for (i = 0; i < WINDOW_BYTES; i = i + 1) begin
            expected[i] = 8'h5A;
            memory[i] = 8'h5A;
        end
        for (i = 0; i < WINDOW_BYTES / 64; i = i + 1) begin
            owner[i] = -1;
            line_written[i] = -1;
            line_invalidated[i] = -1;
        end
        for (i = 0; i < 4 * 2048; i = i + 1)
            port_buffer[i] = 64'd0;
        for (p = 0; p < 4; p = p + 1) begin
            write_pointer[p] = 11'd0;
            freed[p] = 11'd0;
            order_head[p] = 0;
            order_dispatch[p] = 0;
            outstanding[2 * p] = 0;
            outstanding[2 * p + 1] = 0;
            order_tail[p] = 0;
            emitted[p] = 0;
        end
        lane_head[0] = 0;
        lane_tail[0] = 0;
        lane_head[1] = 0;
        lane_tail[1] = 0;
    end

    function [10:0] words_of;
        input [10:0] length;
        begin
            words_of = length[10:3] + (length[2:0] != 3'd0);
        end
    endfunction

    // Write a frame into its port buffer and record what it must become
    task make_frame;
        input integer id;
        input integer port;
        input integer length;
        input integer kind;
        input integer lane;
        input integer offset;
        integer n, word, line;
        reg [7:0] value;
        begin
            f_port[id] = port;
            f_pointer[id] = write_pointer[port];
            f_length[id] = length;
            f_kind[id] = kind;
            f_lane[id] = lane;
            f_address[id] = WINDOW + offset;
            f_stream[id] = -1;
            f_bytes[id] = 0;
            f_has[2 * id] = 1'b0;
            f_has[2 * id + 1] = 1'b0;
            for (n = 0; n < length; n = n + 1) begin
                value = $random(seed);
                word = port * 2048 + ((write_pointer[port] + n / 8) % 2048);
                port_buffer[word][8 * (n % 8) +: 8] = value;
                if (kind == 0)
                    expected[offset + n] = value;
            end
            if (kind == 0)
                for (line = offset / 64; line <= (offset + length - 1) / 64; line = line + 1)
                    owner[line] = id;
            write_pointer[port] = write_pointer[port] + words_of(length);
            port_order[port * (FRAMES + 4) + order_tail[port]] = id;
            order_tail[port] = order_tail[port] + 1;
        end
    endtask

    // Port buffer read port, data two cycles after the address
    reg [63:0] read_word [0:3];

    integer read_port;

    always @(posedge sys_clock)
        for (read_port = 0; read_port < 4; read_port = read_port + 1) begin
            if (read_enable[read_port])
                read_word[read_port] <= port_buffer[read_port * 2048 + read_address[11 * read_port +: 11]];
            read_data[64 * read_port +: 64] <= read_word[read_port];
        end

    // ------------------------------------------------------------------
    // Arbiter and lanes in core90

    reg     random_phase = 1'b0;
    integer lane_rate [0:1];
    reg     pipe_valid [0:15];
    integer pipe_frame [0:15];
    integer length, kind, lane, offset, port_choice;
    integer stage;
    integer lane_index, lane_frame;

    initial begin
        for (i = 0; i < 16; i = i + 1)
            pipe_valid[i] = 1'b0;
        lane_rate[0] = 2;
        lane_rate[1] = 5;
    end

    // Choose a frame: a third short, a third medium, a third full size
    task choose_frame;
        integer size_class;
        integer draw;
        begin
            size_class = $unsigned($random(seed)) % 3;
            if (size_class == 0)
                length = 1 + $unsigned($random(seed)) % 64;
            else if (size_class == 1)
                length = 65 + $unsigned($random(seed)) % 700;
            else
                length = 1456;
            draw = $unsigned($random(seed)) % 20;
            kind = draw < 2 ? 2 : draw < 5 ? 1 : 0;
            lane = $unsigned($random(seed)) % 2;
            offset = allocation + $unsigned($random(seed)) % 64;
            next_allocation = kind == 0 ? ((offset + length + 63) / 64 + $unsigned($random(seed)) % 2) * 64
                                        : allocation;
        end
    endtask

    integer dispatch_port, next_frame, other;
    reg     discard_taken;

    always @(posedge core_clock) begin
        if (random_phase && created < FRAMES && $unsigned($random(seed)) % 3 == 0) begin
            port_choice = $unsigned($random(seed)) % 4;
            choose_frame;
            if (kind == 2)
                length = 0;
            if (order_tail[port_choice] - order_dispatch[port_choice] < 8 &&
                ((write_pointer[port_choice] - freed[port_choice]) & 11'h7FF) + words_of(length) < 2040 &&
                allocation < LATENCY_REGION) begin
                make_frame(created, port_choice, length, kind, lane, offset);
                allocation = next_allocation;
                created = created + 1;
            end
        end

        // Hand out each port's frames in order, never to one output while
        // the port has frames outstanding in another
        discard_valid <= 1'b0;
        discard_taken = 1'b0;
        for (dispatch_port = 0; dispatch_port < 4; dispatch_port = dispatch_port + 1)
            if (order_dispatch[dispatch_port] < order_tail[dispatch_port]) begin
                next_frame = port_order[dispatch_port * (FRAMES + 4) + order_dispatch[dispatch_port]];
                other = 1 - f_lane[next_frame];
                if (f_kind[next_frame] == 2) begin
                    if (outstanding[2 * dispatch_port] == 0 && outstanding[2 * dispatch_port + 1] == 0 &&
                        move_space && !discard_taken) begin
                        discard_taken = 1'b1;
                        discard_valid <= 1'b1;
                        discard_port <= dispatch_port;
                        discard_pointer <= f_pointer[next_frame];
                        order_dispatch[dispatch_port] = order_dispatch[dispatch_port] + 1;
                    end
                end else if (outstanding[2 * dispatch_port + other] == 0) begin
                    lane_queue[f_lane[next_frame] * (FRAMES + 4) + lane_tail[f_lane[next_frame]]] = next_frame;
                    lane_tail[f_lane[next_frame]] = lane_tail[f_lane[next_frame]] + 1;
                    outstanding[2 * dispatch_port + f_lane[next_frame]] =
                        outstanding[2 * dispatch_port + f_lane[next_frame]] + 1;
                    order_dispatch[dispatch_port] = order_dispatch[dispatch_port] + 1;
                end
            end

        // Each lane issues in order while move_space is 1 and emits eight cycles later
        for (lane_index = 0; lane_index < 2; lane_index = lane_index + 1) begin
            for (stage = 7; stage > 0; stage = stage - 1) begin
                pipe_valid[8 * lane_index + stage] = pipe_valid[8 * lane_index + stage - 1];
                pipe_frame[8 * lane_index + stage] = pipe_frame[8 * lane_index + stage - 1];
            end
            pipe_valid[8 * lane_index] = 1'b0;
            if (move_space && lane_head[lane_index] < lane_tail[lane_index] &&
                $unsigned($random(seed)) % lane_rate[lane_index] == 0) begin
                pipe_valid[8 * lane_index] = 1'b1;
                pipe_frame[8 * lane_index] = lane_queue[lane_index * (FRAMES + 4) + lane_head[lane_index]];
                lane_head[lane_index] = lane_head[lane_index] + 1;
            end
            lane_valid[lane_index] <= pipe_valid[8 * lane_index + 7];
            if (pipe_valid[8 * lane_index + 7]) begin
                lane_frame = pipe_frame[8 * lane_index + 7];
                outstanding[2 * f_port[lane_frame] + lane_index] = outstanding[2 * f_port[lane_frame] + lane_index] - 1;
                lane_port[lane_index] <= f_port[lane_frame];
                lane_pointer[lane_index] <= f_pointer[lane_frame];
                lane_length[lane_index] <= f_kind[lane_frame] == 0 ? f_length[lane_frame] : 11'd0;
                lane_address[lane_index] <= f_address[lane_frame];
                f_stream[lane_frame] = emitted[f_port[lane_frame]];
                stream_frame[f_port[lane_frame] * (FRAMES + 4) + emitted[f_port[lane_frame]]] = lane_frame;
                emitted[f_port[lane_frame]] = emitted[f_port[lane_frame]] + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // SDRAM write ports

    reg         random_ready = 1'b1;
    wire        slow = created >= FRAMES / 3 && created < 2 * FRAMES / 3;
    reg         in_transfer [0:1];
    reg  [27:3] next_address [0:1];
    reg  [15:0] transfers [0:1];
    integer     commit_time [0:2*4096-1];
    integer     commit_head [0:1];
    integer     commit_tail [0:1];
    integer     last_commit_time [0:1];
    integer     c, host, offset_here, line_here, byte_index, owner_frame, due;
    reg         a6;

    initial
        for (c = 0; c < 2; c = c + 1) begin
            in_transfer[c] = 1'b0;
            transfers[c] = 16'd0;
            commit_head[c] = 0;
            commit_tail[c] = 0;
            last_commit_time[c] = 0;
        end

    always @(posedge sys_clock) begin
        foreign_last <= 2'b00;
        for (c = 0; c < 2; c = c + 1) begin
            channel_ready[c] <= sys_reset ? 1'b0 :
                                !random_ready ? 1'b1 :
                                slow ? $unsigned($random(seed)) % 4 == 0 : $unsigned($random(seed)) % 8 != 0;

            // another master takes the port between transfers now and then
            if (foreign_active[c]) begin
                foreign_active[c] <= 1'b0;
                foreign_last[c] <= 1'b1;
            end else if (!sys_reset && random_ready && !in_transfer[c] && !accept[c] &&
                         $unsigned($random(seed)) % 64 == 0)
                foreign_active[c] <= 1'b1;

            if (accept[c]) begin
                if (in_transfer[c] && write_address[c] != next_address[c]) begin
                    $display("ERROR: channel %0d beat at %h, expected %h", c, write_address[c], next_address[c]);
                    errors = errors + 1;
                end
                if (write_mask[c] == 8'd0) begin
                    $display("ERROR: channel %0d beat with no byte enabled", c);
                    errors = errors + 1;
                end
                next_address[c] <= write_address[c] + 25'd1;
                in_transfer[c] <= !write_last[c];

                a6 = c ^ (^write_address[c][11:6]);
                host = {write_address[c][27:6], a6, write_address[c][5:3], 3'd0};
                offset_here = host - WINDOW;
                if (offset_here < 0 || offset_here >= WINDOW_BYTES) begin
                    $display("ERROR: channel %0d write outside the window at %h", c, host);
                    errors = errors + 1;
                end else begin
                    line_here = offset_here / 64;
                    owner_frame = owner[line_here];
                    for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                        if (write_mask[c][byte_index]) begin
                            memory[offset_here + byte_index] = write_data[c][8 * byte_index +: 8];
                            if (owner_frame >= 0)
                                f_bytes[owner_frame] = f_bytes[owner_frame] + 1;
                        end
                    line_written[line_here] = sys_cycle;
                    if (owner_frame < 0) begin
                        $display("ERROR: channel %0d write to a line of no move at %h", c, host);
                        errors = errors + 1;
                    end else begin
                        f_has[2 * owner_frame + c] = 1'b1;
                        f_transfer[2 * owner_frame + c] = transfers[c];
                    end
                end
            end

            // count transfers of every master, commit each some cycles later
            if (last_accepted[c]) begin
                transfers[c] <= transfers[c] + 16'd1;
                due = sys_cycle + 3 + (random_ready ? $unsigned($random(seed)) % 16 : 0);
                if (due < last_commit_time[c])
                    due = last_commit_time[c];
                last_commit_time[c] = due;
                commit_time[c * 4096 + commit_tail[c] % 4096] = due;
                commit_tail[c] = commit_tail[c] + 1;
            end
            if (commit_head[c] < commit_tail[c] && commit_time[c * 4096 + commit_head[c] % 4096] <= sys_cycle) begin
                committed_count[c] <= committed_count[c] + 16'd1;
                commit_head[c] = commit_head[c] + 1;
            end
        end
    end

    // Invalidations, accepted at random
    integer offset_inval;

    always @(posedge sys_clock) begin
        invalidate_ready <= !random_ready ? 1'b1 :
                            slow ? $unsigned($random(seed)) % 16 == 0 : $unsigned($random(seed)) % 4 != 0;
        if (invalidate_valid && invalidate_ready) begin
            if (invalidate_all)
                all_invalidated = sys_cycle;
            else begin
                offset_inval = {invalidate_line, 6'd0} - WINDOW;
                if (offset_inval < 0 || offset_inval >= WINDOW_BYTES) begin
                    $display("ERROR: invalidation outside the window at %h", {invalidate_line, 6'd0});
                    errors = errors + 1;
                end else
                    line_invalidated[offset_inval / 64] = sys_cycle;
            end
        end
    end

    // ------------------------------------------------------------------
    // Commit and free checks

    integer    stream_port, freed_frame;
    reg [15:0] seen_committed [0:3];
    integer    counted [0:3];

    initial
        for (p = 0; p < 4; p = p + 1) begin
            seen_committed[p] = 16'd0;
            counted[p] = 0;
        end

    // A discard frees only the frames before it
    function [10:0] free_end;
        input integer id;
        begin
            free_end = f_kind[id] == 0 ? f_pointer[id] + words_of(f_length[id]) : f_pointer[id];
        end
    endfunction

    // A move counts only once all of its bytes are committed and every
    // line it wrote has been invalidated since.
    task check_commit;
        input integer id;
        integer channel_index;
        integer line;
        reg     whole;
        begin
            if (f_kind[id] == 0) begin
                if (f_bytes[id] != f_length[id]) begin
                    $display("ERROR: frame %0d counted with %0d of %0d bytes written", id, f_bytes[id], f_length[id]);
                    errors = errors + 1;
                end
                for (channel_index = 0; channel_index < 2; channel_index = channel_index + 1)
                    if (f_has[2 * id + channel_index] && $signed(committed_count[channel_index] - f_transfer[2 * id + channel_index] - 16'd1) < 0) begin
                        $display("ERROR: frame %0d counted before channel %0d committed it", id, channel_index);
                        errors = errors + 1;
                    end
                whole = 1'b1;
                for (line = (f_address[id] - WINDOW) / 64; line <= (f_address[id] - WINDOW + f_length[id] - 1) / 64;
                     line = line + 1)
                    if (line_invalidated[line] <= line_written[line] && all_invalidated <= line_written[line])
                        whole = 1'b0;
                if (!whole) begin
                    $display("ERROR: frame %0d counted before its lines were invalidated", id);
                    errors = errors + 1;
                end
            end
        end
    endtask

    always @(posedge sys_clock)
        if (!sys_reset)
            for (stream_port = 0; stream_port < 4; stream_port = stream_port + 1) begin
                if (stream_committed[16 * stream_port +: 16] != seen_committed[stream_port]) begin
                    if (stream_committed[16 * stream_port +: 16] != seen_committed[stream_port] + 16'd1) begin
                        $display("ERROR: stream %0d jumped from %0d to %0d", stream_port, seen_committed[stream_port],
                                 stream_committed[16 * stream_port +: 16]);
                        errors = errors + 1;
                    end
                    if (counted[stream_port] >= emitted[stream_port]) begin
                        $display("ERROR: stream %0d counted a move that was not issued", stream_port);
                        errors = errors + 1;
                    end else
                        check_commit(stream_frame[stream_port * (FRAMES + 4) + counted[stream_port]]);
                    counted[stream_port] = counted[stream_port] + 1;
                    seen_committed[stream_port] = stream_committed[16 * stream_port +: 16];
                end

                if (free_valid[stream_port]) begin
                    if (order_head[stream_port] >= order_tail[stream_port]) begin
                        $display("ERROR: port %0d freed with no frame outstanding", stream_port);
                        errors = errors + 1;
                    end else begin
                        freed_frame = port_order[stream_port * (FRAMES + 4) + order_head[stream_port]];
                        order_head[stream_port] = order_head[stream_port] + 1;
                        if (free_pointer[11 * stream_port +: 11] != free_end(freed_frame)) begin
                            $display("ERROR: port %0d freed to %0d, frame %0d should free to %0d", stream_port,
                                     free_pointer[11 * stream_port +: 11], freed_frame, free_end(freed_frame));
                            errors = errors + 1;
                        end
                        if (f_kind[freed_frame] != 2 && (f_stream[freed_frame] < 0 || f_stream[freed_frame] >= counted[stream_port])) begin
                            $display("ERROR: port %0d freed frame %0d before its move was counted", stream_port, freed_frame);
                            errors = errors + 1;
                        end
                        freed[stream_port] = free_pointer[11 * stream_port +: 11];
                    end
                end
            end

    // Coverage of the back-pressure paths
    integer space_low = 0;
    integer table_full = 0;
    integer invalidate_alls = 0;

    always @(posedge core_clock) begin
        space_low = space_low + !move_space;
    end

    always @(posedge sys_clock) begin
        table_full = table_full + (!sys_reset && dut.slot_credit == 4'd0);
        invalidate_alls = invalidate_alls + (invalidate_valid && invalidate_ready && invalidate_all);
    end

    // Two passes never read one port buffer
    always @(posedge sys_clock)
        if (dut.pass_a.reading && dut.pass_b.reading && dut.pass_a.read_port == dut.pass_b.read_port) begin
            $display("ERROR: both channels read port %0d at %0t", dut.pass_a.read_port, $time);
            errors = errors + 1;
        end

    // ------------------------------------------------------------------
    // Sequence

    task wait_drained;
        input integer limit;
        integer waited;
        integer drain_port;
        reg     drained;
        begin
            waited = 0;
            drained = 1'b0;
            while (!drained && waited < limit) begin
                @(posedge sys_clock);
                waited = waited + 1;
                drained = lane_head[0] == lane_tail[0] && lane_head[1] == lane_tail[1];
                for (drain_port = 0; drain_port < 4; drain_port = drain_port + 1)
                    drained = drained && order_head[drain_port] == order_tail[drain_port] && counted[drain_port] == emitted[drain_port];
            end
            if (!drained) begin
                $display("ERROR: traffic did not drain within %0d cycles", limit);
                errors = errors + 1;
            end
        end
    endtask

    task compare_image;
        integer mismatches;
        integer i;
        begin
            mismatches = 0;
            for (i = 0; i < WINDOW_BYTES; i = i + 1)
                if (memory[i] !== expected[i]) begin
                    if (mismatches < 8)
                        $display("ERROR: byte %h is %h, expected %h", WINDOW + i, memory[i], expected[i]);
                    mismatches = mismatches + 1;
                end
            errors = errors + mismatches;
            $display("mover smoke: %0d bytes differ from the expected image", mismatches);
        end
    endtask

    integer placed, start_cycle, end_cycle, total;
    reg     started;

    initial begin
        $display("mover smoke: reset");
        repeat (20) @(posedge sys_clock);
        @(posedge core_clock) core_reset <= 1'b0;
        @(posedge sys_clock) sys_reset <= 1'b0;
        repeat (10) @(posedge sys_clock);

        $display("mover smoke: %0d random frames on four ports, seed %0d", FRAMES, SEED);
        random_phase = 1'b1;
        while (created < FRAMES)
            @(posedge core_clock);
        wait_drained(400000);
        random_phase = 1'b0;
        placed = 0;
        for (i = 0; i < created; i = i + 1)
            placed = placed + (f_kind[i] == 0);
        $display("mover smoke: %0d frames done, %0d placed, streams counted %0d %0d %0d %0d",
                 created, placed, counted[0], counted[1], counted[2], counted[3]);
        $display("mover smoke: move_space low %0d core90 cycles, move table full %0d sys125 cycles",
                 space_low, table_full);
        $display("mover smoke: %0d invalidate-all entries after a full queue", invalidate_alls);

        $display("mover smoke: four 1,456-byte moves starting 48 bytes into block 17");
        random_ready = 1'b0;
        repeat (20) @(posedge sys_clock);
        @(posedge core_clock);
        for (p = 0; p < 4; p = p + 1)
            make_frame(created + p, p, 1456, 0, p % 2, LATENCY_REGION + p * 16384 + 17 * 64 + 48);
        total = counted[0] + counted[1] + counted[2] + counted[3] + 4;
        started = 1'b0;
        lane_rate[0] = 1;
        lane_rate[1] = 1;
        while (!started) begin
            @(posedge sys_clock);
            if (dut.entry_valid) begin
                started = 1'b1;
                start_cycle = sys_cycle;
            end
        end
        while (counted[0] + counted[1] + counted[2] + counted[3] < total)
            @(posedge sys_clock);
        end_cycle = sys_cycle;
        created = created + 4;
        wait_drained(20000);
        $display("mover smoke: last of the four moves counted %0d sys125 cycles after the first reached sys125",
                 end_cycle - start_cycle);

        compare_image;
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("ERROR: simulation time limit with %0d frames made, allocation at %0d", created, allocation);
        for (p = 0; p < 4; p = p + 1)
            $display("ERROR: port %0d frames %0d of %0d freed, moves %0d of %0d counted", p,
                     order_head[p], order_tail[p], counted[p], emitted[p]);
        $display("FAIL");
        $finish;
    end

    // Report each pass as it starts
    always @(posedge sys_clock)
        if (!random_phase && !sys_reset) begin
            if (dut.start_pulse[0])
                $display("mover smoke: cycle %0d, channel A pass of port %0d", sys_cycle, dut.busy_port[0]);
            if (dut.start_pulse[1])
                $display("mover smoke: cycle %0d, channel B pass of port %0d", sys_cycle, dut.busy_port[1]);
        end

endmodule

`default_nettype wire

// Payload mover
`default_nettype none

module payload_mover (
    input  wire          core_clock,
    input  wire          core_reset,
    input  wire          sys_clock,
    input  wire          sys_reset,

    input  wire          lane0_move_valid,
    input  wire [1:0]    lane0_move_port,
    input  wire [10:0]   lane0_move_frame_pointer,
    input  wire [10:0]   lane0_move_length,
    input  wire [28:0]   lane0_move_address,
    input  wire          lane0_move_pop,
    input  wire [16:0]   lane0_pop_buffer,
    input  wire          lane1_move_valid,
    input  wire [1:0]    lane1_move_port,
    input  wire [10:0]   lane1_move_frame_pointer,
    input  wire [10:0]   lane1_move_length,
    input  wire [28:0]   lane1_move_address,
    input  wire          lane1_move_pop,
    input  wire [16:0]   lane1_pop_buffer,
    input  wire          discard_valid,
    input  wire [1:0]    discard_port,
    input  wire [10:0]   discard_frame_pointer,
    input  wire [10:0]   discard_length,
    output wire          move_space,

    output wire [3:0]    read_enable,
    output wire [43:0]   read_address,
    input  wire [255:0]  read_data,
    output reg  [3:0]    free_valid,
    output reg  [43:0]   free_pointer,

    output wire          write_valid_a,
    input  wire          write_ready_a,
    output wire [27:3]   write_address_a,
    output wire [63:0]   write_data_a,
    output wire [7:0]    write_mask_a,
    output wire          write_last_a,
    output wire          write_valid_b,
    input  wire          write_ready_b,
    output wire [27:3]   write_address_b,
    output wire [63:0]   write_data_b,
    output wire [7:0]    write_mask_b,
    output wire          write_last_b,
    input  wire [1:0]    sdram_last_accepted,
    input  wire [15:0]   sdram_committed_a,
    input  wire [15:0]   sdram_committed_b,

    output wire          invalidate_valid,
    input  wire          invalidate_ready,
    output wire          invalidate_all,
    output wire [28:6]   invalidate_line,

    output wire [63:0]   stream_committed
);

    integer slot_index;
    integer stream_index;
    integer port_index;
    genvar  p;

    // ------------------------------------------------------------------
    // core90: the moves of both lanes and the arbiter's discard, one entry
    // per cycle

    localparam MOVE = 53;
    localparam DISCARD = 24;
    localparam ENTRY = 2 * (MOVE + 1) + DISCARD + 1;

    // A move into a fresh buffer takes the buffer from the pool's register
    wire [28:0] lane0_address = lane0_move_address | {lane0_move_pop ? lane0_pop_buffer : 17'd0, 12'd0};
    wire [28:0] lane1_address = lane1_move_address | {lane1_move_pop ? lane1_pop_buffer : 17'd0, 12'd0};

    wire [ENTRY-1:0] entry_in = {
        discard_valid, discard_length, discard_frame_pointer, discard_port,
        lane1_move_valid, lane1_address, lane1_move_length, lane1_move_frame_pointer, lane1_move_port,
        lane0_move_valid, lane0_address, lane0_move_length, lane0_move_frame_pointer, lane0_move_port
    };

    // A lane can still emit eight moves after move_space falls, and the
    // arbiter two discards, all within nine cycles. move_space is a register,
    // so it falls one cycle after the count reaches five, and the skid queue
    // offers space only while twelve of its sixteen entries are free.
    reg [ENTRY-1:0] skid [0:15];
    reg [3:0]       skid_write;
    reg [3:0]       skid_read;
    reg [4:0]       skid_count;
    wire            cross_full;
    wire            skid_push = (lane0_move_valid || lane1_move_valid || discard_valid) && !core_reset;
    wire            skid_pop = skid_count != 5'd0 && !cross_full;

    always @(posedge core_clock)
        if (skid_push)
            skid[skid_write] <= entry_in;

    always @(posedge core_clock)
        if (core_reset) begin
            skid_write <= 4'd0;
            skid_read <= 4'd0;
            skid_count <= 5'd0;
        end else begin
            skid_write <= skid_write + {3'd0, skid_push};
            skid_read <= skid_read + {3'd0, skid_pop};
            skid_count <= skid_count + {4'd0, skid_push} - {4'd0, skid_pop};
        end

    // Register the space flag
    // It fans out to both lanes across the die, and the reset must not
    // reach them through its logic.
    reg move_space_flag;

    always @(posedge core_clock)
        move_space_flag <= !core_reset && skid_count < 5'd5;

    assign move_space = move_space_flag;

`ifndef SYNTHESIS
    always @(posedge core_clock)
        if (skid_push && skid_count == 5'd16 && !skid_pop)
            $display("ERROR: payload_mover: move skid overflow at %0t", $time);
`endif

    // Cross the moves to sys125
    wire             entry_valid;
    wire             entry_ready;
    wire [ENTRY-1:0] entry;

    async_fifo #(.WIDTH(ENTRY), .DEPTH_LOG2(4)) move_crossing (
        .write_clock(core_clock),
        .write_reset(core_reset),
        .write_valid(skid_pop),
        .write_data(skid[skid_read]),
        .write_full(cross_full),
        .read_clock(sys_clock),
        .read_reset(sys_reset),
        .read_valid(entry_valid),
        .read_ready(entry_ready),
        .read_data(entry)
    );

    // ------------------------------------------------------------------
    // sys125: hold each entry and split it, lane 0, lane 1, then the discard

    reg              held_valid;
    reg  [ENTRY-1:0] held;
    reg  [2:0]       taken;
    reg  [3:0]       slot_credit;
    wire             retire;

    wire [2:0]  part_valid = {held[ENTRY-1], held[2*MOVE+1], held[MOVE]} & ~taken;
    wire [2:0]  part = part_valid & (~part_valid + 3'd1);
    wire        take = held_valid && slot_credit != 4'd0;
    wire        take_last = (part_valid & ~part) == 3'd0;
    wire [MOVE-1:0] discard_move = {29'd0, held[ENTRY-2:2*MOVE+2]};
    wire [MOVE-1:0] taken_move = part[0] ? held[MOVE-1:0] : part[1] ? held[2*MOVE:MOVE+1] : discard_move;

    assign entry_ready = !held_valid || take && take_last;

    always @(posedge sys_clock) begin
        if (sys_reset) begin
            held_valid <= 1'b0;
            taken <= 3'd0;
            slot_credit <= 4'd8;
        end else begin
            if (entry_ready)
                held_valid <= entry_valid;
            if (take)
                taken <= take_last ? 3'd0 : taken | part;
            slot_credit <= slot_credit - {3'd0, take} + {3'd0, retire};
        end
        if (entry_ready)
            held <= entry;
    end

    // Decode the destination into one local run per channel
    reg         d1_valid, d2_valid, d3_valid, d4_valid;
    reg         d1_counted, d2_counted, d3_counted, d4_counted;
    reg [10:0]  d2_free, d3_free, d4_free;
    reg [1:0]   d1_port, d2_port, d3_port, d4_port;
    reg [10:0]  d1_pointer, d2_pointer;
    reg [10:0]  d1_length;
    reg [28:0]  d1_address, d2_address;
    reg         d2_discard, d3_discard;
    reg [12:0]  d2_end;
    reg [10:0]  d3_base, d4_base;
    reg         d3_first_channel, d4_first_channel;
    reg         d3_last_channel, d4_last_channel;
    reg [2:0]   d3_shift, d4_shift;
    reg [2:0]   d3_end_lane, d4_end_lane;
    reg [27:3]  d3_start_a, d3_start_b;
    reg [7:0]   d3_stop_a, d3_stop_b;
    reg [27:3]  d4_start_a, d4_start_b;
    reg [7:0]   d4_count_a, d4_count_b;

    wire        first_channel = ^d2_address[12:6];
    wire        last_channel = ^d2_end[12:6];
    wire [27:3] start_own = {d2_address[28:7], d2_address[5:3]};
    wire [27:3] start_next = d2_address[6] ? {d2_address[28:7] + 22'd1, 3'd0} : {d2_address[28:7], 3'd0};
    wire [7:0]  stop_own = {d2_end[11:7], d2_end[5:3]};
    wire [7:0]  stop_previous = d2_end[6] ? {d2_end[11:7], 3'd7} : {d2_end[11:7] - 5'd1, 3'd7};
    wire [10:0] d2_base = d2_pointer - d2_address[13:3];

    always @(posedge sys_clock) begin
        if (sys_reset) begin
            d1_valid <= 1'b0;
            d2_valid <= 1'b0;
            d3_valid <= 1'b0;
            d4_valid <= 1'b0;
        end else begin
            d1_valid <= take;
            d2_valid <= d1_valid;
            d3_valid <= d2_valid;
            d4_valid <= d3_valid;
        end

        d1_counted <= !part[2];
        {d1_address, d1_length, d1_pointer, d1_port} <= taken_move;

        // A move frees its frame, and a discard without length frees only
        // the frames before it. Its own words go with the next frame.
        d2_counted <= d1_counted;
        d2_port <= d1_port;
        d2_pointer <= d1_pointer;
        d2_address <= d1_address;
        d2_discard <= d1_length == 11'd0 || !d1_counted;
        d2_free <= d1_pointer + {3'd0, d1_length[10:3]} + {10'd0, d1_length[2:0] != 3'd0};
        d2_end <= d1_address[12:0] + {2'd0, d1_length} - 13'd1;

        d3_counted <= d2_counted;
        d3_free <= d2_free;
        d3_port <= d2_port;
        d3_discard <= d2_discard;
        d3_base <= d2_base;
        d3_first_channel <= first_channel;
        d3_last_channel <= last_channel;
        d3_shift <= d2_address[2:0];
        d3_end_lane <= d2_end[2:0];
        d3_start_a <= first_channel ? start_next : start_own;
        d3_start_b <= first_channel ? start_own : start_next;
        d3_stop_a <= last_channel ? stop_previous : stop_own;
        d3_stop_b <= last_channel ? stop_own : stop_previous;

        // An empty run has its start one beat after its stop, so the count is 0.
        d4_counted <= d3_counted;
        d4_free <= d3_free;
        d4_port <= d3_port;
        d4_base <= d3_base;
        d4_first_channel <= d3_first_channel;
        d4_last_channel <= d3_last_channel;
        d4_shift <= d3_shift;
        d4_end_lane <= d3_end_lane;
        d4_start_a <= d3_start_a;
        d4_start_b <= d3_start_b;
        d4_count_a <= d3_discard ? 8'd0 : d3_stop_a - d3_start_a[10:3] + 8'd1;
        d4_count_b <= d3_discard ? 8'd0 : d3_stop_b - d3_start_b[10:3] + 8'd1;
    end

    // ------------------------------------------------------------------
    // Move table, eight slots in issue order

    reg [2:0]   tail;
    reg [2:0]   head;
    reg [7:0]   slot_valid;
    reg [7:0]   need_a, need_b;
    reg [7:0]   started_a, started_b;
    reg [7:0]   done_a, done_b;
    reg [1:0]   slot_port [0:7];
    reg         slot_counted [0:7];
    reg [10:0]  slot_free [0:7];
    reg         slot_first_channel [0:7];
    reg         slot_last_channel [0:7];
    reg [10:0]  slot_base [0:7];
    reg [2:0]   slot_shift [0:7];
    reg [2:0]   slot_end_lane [0:7];
    reg [27:3]  slot_start_a [0:7];
    reg [27:3]  slot_start_b [0:7];
    reg [7:0]   slot_count_a [0:7];
    reg [7:0]   slot_count_b [0:7];
    reg [15:0]  slot_transfer_a [0:7];
    reg [15:0]  slot_transfer_b [0:7];
    reg [15:0]  slot_mark [0:7];

    always @(posedge sys_clock)
        if (d4_valid) begin
            slot_port[tail] <= d4_port;
            slot_counted[tail] <= d4_counted;
            slot_free[tail] <= d4_free;
            slot_first_channel[tail] <= d4_first_channel;
            slot_last_channel[tail] <= d4_last_channel;
            slot_base[tail] <= d4_base;
            slot_shift[tail] <= d4_shift;
            slot_end_lane[tail] <= d4_end_lane;
            slot_start_a[tail] <= d4_start_a;
            slot_start_b[tail] <= d4_start_b;
            slot_count_a[tail] <= d4_count_a;
            slot_count_b[tail] <= d4_count_b;
        end

    // ------------------------------------------------------------------
    // Pass scheduling
    //
    // A channel that is free takes the oldest move that still needs it,
    // whose port buffer the other channel is not reading and which the
    // other channel has not started. Failing that it takes the oldest move
    // whose port buffer is free. Each choice takes two cycles, masks and
    // then pick, and the channels take turns, so a channel can start a pass
    // every fourth cycle.

    reg  [1:0]  phase;
    reg  [1:0]  start_pulse;
    reg  [2:0]  start_slot [0:1];
    reg  [1:0]  busy_port [0:1];
    reg  [63:0] older;
    reg  [7:0]  candidate;
    reg  [7:0]  preferred;
    reg         have_preferred;
    reg  [7:0]  port_blocked;
    wire [1:0]  reading;
    wire [1:0]  busy = start_pulse | reading;
    wire        turn = phase[1];

    always @* begin
        for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1)
            port_blocked[slot_index] = turn ? busy[0] && slot_port[slot_index] == busy_port[0]
                                            : busy[1] && slot_port[slot_index] == busy_port[1];
    end

    wire [7:0]  preferred_next = slot_valid & ~started_a & ~started_b & (turn ? need_b : need_a) & ~port_blocked;

    // Mask the slots for the channel whose turn it is
    always @(posedge sys_clock)
        if (!phase[0]) begin
            candidate <= slot_valid & (turn ? need_b & ~started_b : need_a & ~started_a) & ~port_blocked;
            preferred <= preferred_next;
            have_preferred <= preferred_next != 8'd0;
        end

    // oldest member of a set, one-hot
    function [7:0] oldest;
        input [7:0]  set;
        input [63:0] age;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                oldest[bit_index] = set[bit_index] && (set & age[8 * bit_index +: 8]) == 8'd0;
        end
    endfunction

    wire [7:0]  choice = have_preferred ? oldest(preferred, older) : oldest(candidate, older);
    wire        turn_free = turn ? !busy[1] : !busy[0];
    wire        pick = phase[0] && turn_free && candidate != 8'd0;
    wire [2:0]  choice_slot = {|choice[7:4], |{choice[7:6], choice[3:2]}, |{choice[7], choice[5], choice[3], choice[1]}};
    reg  [1:0]  choice_port;

    always @* begin
        choice_port = 2'd0;
        for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1)
            choice_port = choice_port | {2{choice[slot_index]}} & slot_port[slot_index];
    end

    always @(posedge sys_clock) begin
        if (sys_reset) begin
            phase <= 2'd0;
            start_pulse <= 2'b00;
        end else begin
            phase <= phase + 2'd1;
            start_pulse <= {turn && pick, !turn && pick};
        end
        if (pick) begin
            start_slot[turn] <= choice_slot;
            busy_port[turn] <= choice_port;
        end
    end

    // ------------------------------------------------------------------
    // Channel passes

    wire [1:0]  line_finished;
    wire [22:0] line_finished_address [0:1];
    wire [1:0]  pass_finished;
    wire [2:0]  pass_finished_slot [0:1];
    wire [1:0]  engine_read_enable;
    wire [10:0] engine_read_address [0:1];
    wire [1:0]  engine_port [0:1];

    mover_pass #(.CHANNEL(1'b0)) pass_a (
        .clock(sys_clock),
        .reset(sys_reset),
        .start(start_pulse[0]),
        .start_slot(start_slot[0]),
        .start_port(slot_port[start_slot[0]]),
        .start_base(slot_base[start_slot[0]]),
        .start_at_first(slot_first_channel[start_slot[0]] == 1'b0),
        .start_to_last(slot_last_channel[start_slot[0]] == 1'b0),
        .start_shift(slot_shift[start_slot[0]]),
        .start_end_lane(slot_end_lane[start_slot[0]]),
        .start_local(slot_start_a[start_slot[0]]),
        .start_count(slot_count_a[start_slot[0]]),
        .reading(reading[0]),
        .read_enable(engine_read_enable[0]),
        .read_address(engine_read_address[0]),
        .read_port(engine_port[0]),
        .read_data(read_data),
        .write_valid(write_valid_a),
        .write_ready(write_ready_a),
        .write_address(write_address_a),
        .write_data(write_data_a),
        .write_mask(write_mask_a),
        .write_last(write_last_a),
        .line_done(line_finished[0]),
        .line_address(line_finished_address[0]),
        .pass_done(pass_finished[0]),
        .pass_slot(pass_finished_slot[0])
    );

    mover_pass #(.CHANNEL(1'b1)) pass_b (
        .clock(sys_clock),
        .reset(sys_reset),
        .start(start_pulse[1]),
        .start_slot(start_slot[1]),
        .start_port(slot_port[start_slot[1]]),
        .start_base(slot_base[start_slot[1]]),
        .start_at_first(slot_first_channel[start_slot[1]] == 1'b1),
        .start_to_last(slot_last_channel[start_slot[1]] == 1'b1),
        .start_shift(slot_shift[start_slot[1]]),
        .start_end_lane(slot_end_lane[start_slot[1]]),
        .start_local(slot_start_b[start_slot[1]]),
        .start_count(slot_count_b[start_slot[1]]),
        .reading(reading[1]),
        .read_enable(engine_read_enable[1]),
        .read_address(engine_read_address[1]),
        .read_port(engine_port[1]),
        .read_data(read_data),
        .write_valid(write_valid_b),
        .write_ready(write_ready_b),
        .write_address(write_address_b),
        .write_data(write_data_b),
        .write_mask(write_mask_b),
        .write_last(write_last_b),
        .line_done(line_finished[1]),
        .line_address(line_finished_address[1]),
        .pass_done(pass_finished[1]),
        .pass_slot(pass_finished_slot[1])
    );

    // Route each pass's reads to its port buffer
    generate
        for (p = 0; p < 4; p = p + 1) begin : port_read
            localparam [1:0] PORT = p;
            wire from_a = engine_read_enable[0] && engine_port[0] == PORT;
            wire from_b = engine_read_enable[1] && engine_port[1] == PORT;

            assign read_enable[p] = from_a || from_b;
            assign read_address[11 * p +: 11] = from_a ? engine_read_address[0] : engine_read_address[1];
        end
    endgenerate

    // Transfer numbers of each channel, counted over every master
    reg [15:0] transfers_a;
    reg [15:0] transfers_b;

    always @(posedge sys_clock)
        if (sys_reset) begin
            transfers_a <= 16'd0;
            transfers_b <= 16'd0;
        end else begin
            transfers_a <= transfers_a + {15'd0, sdram_last_accepted[0]};
            transfers_b <= transfers_b + {15'd0, sdram_last_accepted[1]};
        end

    // Register what the passes report, with the transfer number of each
    // finished pass taken in the cycle its last beat was accepted
    reg  [1:0]  line_done;
    reg  [22:0] line_address [0:1];
    reg  [1:0]  pass_done;
    reg  [2:0]  pass_slot [0:1];
    reg  [15:0] pass_transfer [0:1];

    always @(posedge sys_clock) begin
        line_done <= sys_reset ? 2'b00 : line_finished;
        pass_done <= sys_reset ? 2'b00 : pass_finished;
        line_address[0] <= line_finished_address[0];
        line_address[1] <= line_finished_address[1];
        pass_slot[0] <= pass_finished_slot[0];
        pass_slot[1] <= pass_finished_slot[1];
        pass_transfer[0] <= transfers_a;
        pass_transfer[1] <= transfers_b;
    end

    // ------------------------------------------------------------------
    // Invalidations toward the host read-ahead
    //
    // The passes never wait for this queue, because a host read that holds
    // invalidate_ready low may itself wait behind their writes. A line that
    // finds the queue full is dropped, and one entry that invalidates
    // everything follows it as soon as there is room.

    reg  [7:0]  invalidate_is_all;
    reg  [22:0] invalidate_address [0:7];
    reg  [15:0] invalidate_cover [0:7];
    reg  [2:0]  invalidate_write;
    reg  [2:0]  invalidate_read;
    reg  [3:0]  invalidate_count;
    reg         invalidate_owed;
    reg  [15:0] lines_due;
    reg  [15:0] lines_done;

    wire [1:0]  lines_now = {1'b0, line_done[0]} + {1'b0, line_done[1]};
    wire [15:0] due_next = lines_due + {14'd0, lines_now};
    reg         room_one;
    reg         room_two;
    wire        push_all = invalidate_owed && room_one;
    wire        push_lines = !invalidate_owed && (line_done[0] && line_done[1] ? room_two : line_done != 2'b00 && room_one);
    wire        invalidate_pop = invalidate_valid && invalidate_ready;
    wire [2:0]  second_write = invalidate_write + {2'd0, line_done[0]};
    wire [3:0]  invalidate_pushed = push_all ? 4'd1 : push_lines ? {2'd0, lines_now} : 4'd0;
    wire [3:0]  invalidate_count_next = invalidate_count + invalidate_pushed - {3'd0, invalidate_pop};

    always @(posedge sys_clock) begin
        if (push_all) begin
            invalidate_is_all[invalidate_write] <= 1'b1;
            invalidate_cover[invalidate_write] <= due_next;
        end else if (push_lines) begin
            if (line_done[0]) begin
                invalidate_is_all[invalidate_write] <= 1'b0;
                invalidate_address[invalidate_write] <= line_address[0];
                invalidate_cover[invalidate_write] <= lines_due + 16'd1;
            end
            if (line_done[1]) begin
                invalidate_is_all[second_write] <= 1'b0;
                invalidate_address[second_write] <= line_address[1];
                invalidate_cover[second_write] <= due_next;
            end
        end

        if (sys_reset) begin
            invalidate_write <= 3'd0;
            invalidate_read <= 3'd0;
            invalidate_count <= 4'd0;
            room_one <= 1'b1;
            room_two <= 1'b1;
            invalidate_owed <= 1'b0;
            lines_due <= 16'd0;
            lines_done <= 16'd0;
        end else begin
            invalidate_write <= invalidate_write + invalidate_pushed[2:0];
            invalidate_read <= invalidate_read + {2'd0, invalidate_pop};
            invalidate_count <= invalidate_count_next;
            room_one <= invalidate_count_next < 4'd8;
            room_two <= invalidate_count_next < 4'd7;
            lines_due <= due_next;
            if (push_all)
                invalidate_owed <= 1'b0;
            else if (lines_now != 2'd0 && !push_lines)
                invalidate_owed <= 1'b1;
            if (invalidate_pop)
                lines_done <= invalidate_cover[invalidate_read];
        end
    end

    assign invalidate_valid = invalidate_count != 4'd0;
    assign invalidate_all = invalidate_is_all[invalidate_read];
    assign invalidate_line = invalidate_address[invalidate_read];

    // Slot flags and age order
    wire [7:0]  filled = d4_valid ? 8'd1 << tail : 8'd0;
    wire [7:0]  emptied = retire ? 8'd1 << head : 8'd0;
    wire [7:0]  picked_a = pick && !turn ? choice : 8'd0;
    wire [7:0]  picked_b = pick && turn ? choice : 8'd0;
    reg  [63:0] older_next;

    always @* begin
        for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1)
            older_next[8 * slot_index +: 8] = filled[slot_index] ? slot_valid
                                                                 : older[8 * slot_index +: 8] & ~filled;
    end

    always @(posedge sys_clock) begin
        if (sys_reset)
            slot_valid <= 8'd0;
        else
            slot_valid <= (slot_valid | filled) & ~emptied;
        older <= older_next;
        started_a <= (started_a | picked_a) & ~filled;
        started_b <= (started_b | picked_b) & ~filled;

        if (d4_valid) begin
            need_a[tail] <= d4_count_a != 8'd0;
            need_b[tail] <= d4_count_b != 8'd0;
            done_a[tail] <= 1'b0;
            done_b[tail] <= 1'b0;
        end
        if (pass_done[0]) begin
            done_a[pass_slot[0]] <= 1'b1;
            slot_transfer_a[pass_slot[0]] <= pass_transfer[0];
            slot_mark[pass_slot[0]] <= due_next;
        end
        if (pass_done[1]) begin
            done_b[pass_slot[1]] <= 1'b1;
            slot_transfer_b[pass_slot[1]] <= pass_transfer[1];
            slot_mark[pass_slot[1]] <= due_next;
        end
    end

    // ------------------------------------------------------------------
    // Commit in issue order
    //
    // The head's fields are read in one registered step and compared in a
    // second, and a retire marks both steps stale, so retires are at least
    // three cycles apart.

    reg         head_valid;
    reg         head_need_a, head_need_b;
    reg         head_done_a, head_done_b;
    reg [15:0]  head_transfer_a, head_transfer_b;
    reg [15:0]  head_mark;
    reg [1:0]   head_port;
    reg         head_counted;
    reg [10:0]  head_free;

    always @(posedge sys_clock) begin
        head_valid <= slot_valid[head] && !retire && !sys_reset;
        head_need_a <= need_a[head];
        head_need_b <= need_b[head];
        head_done_a <= done_a[head];
        head_done_b <= done_b[head];
        head_transfer_a <= slot_transfer_a[head];
        head_transfer_b <= slot_transfer_b[head];
        head_mark <= slot_mark[head];
        head_port <= slot_port[head];
        head_counted <= slot_counted[head];
        head_free <= slot_free[head];
    end

    reg         check_valid;
    reg         check_a, check_b;
    reg         check_invalidated;
    reg         check_passes;
    reg [1:0]   check_port;
    reg         check_counted;
    reg [10:0]  check_free;

    // only the sign of each lead is needed
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] lead_a = sdram_committed_a + ~head_transfer_a;
    wire [15:0] lead_b = sdram_committed_b + ~head_transfer_b;
    wire [15:0] lead_lines = lines_done - head_mark;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge sys_clock) begin
        check_valid <= head_valid && !retire && !sys_reset;
        check_a <= !head_need_a || head_done_a && !lead_a[15];
        check_b <= !head_need_b || head_done_b && !lead_b[15];
        check_invalidated <= !lead_lines[15];
        check_passes <= head_need_a || head_need_b;
        check_port <= head_port;
        check_counted <= head_counted;
        check_free <= head_free;
    end

    assign retire = check_valid && check_a && check_b && (!check_passes || check_invalidated);

    always @(posedge sys_clock)
        if (sys_reset) begin
            head <= 3'd0;
            tail <= 3'd0;
        end else begin
            head <= head + {2'd0, retire};
            tail <= tail + {2'd0, d4_valid};
        end

    // Moves of the lanes committed on each port stream
    reg [15:0] committed [0:3];

    always @(posedge sys_clock)
        for (stream_index = 0; stream_index < 4; stream_index = stream_index + 1)
            if (sys_reset)
                committed[stream_index] <= 16'd0;
            else if (retire && check_counted && check_port == stream_index[1:0])
                committed[stream_index] <= committed[stream_index] + 16'd1;

    assign stream_committed = {committed[3], committed[2], committed[1], committed[0]};

    // Free the port buffer up to the retired frame
    always @(posedge sys_clock) begin
        for (port_index = 0; port_index < 4; port_index = port_index + 1) begin
            free_valid[port_index] <= retire && check_port == port_index[1:0] && !sys_reset;
            if (retire && check_port == port_index[1:0])
                free_pointer[11 * port_index +: 11] <= check_free;
        end
    end

`ifndef SYNTHESIS
    // Moves and discards of one port arrive in frame order, and a frame
    // with a length ends where the next one starts.
    integer    order_index;
    reg        order_known [0:3];
    reg [10:0] order_next [0:3];

    always @(posedge sys_clock)
        if (sys_reset)
            for (order_index = 0; order_index < 4; order_index = order_index + 1)
                order_known[order_index] <= 1'b0;
        else if (d2_valid) begin
            if (order_known[d2_port] && d2_pointer != order_next[d2_port])
                $display("ERROR: payload_mover: port %0d move at word %0d, expected %0d, at %0t",
                         d2_port, d2_pointer, order_next[d2_port], $time);
            order_known[d2_port] <= d2_free != d2_pointer;
            order_next[d2_port] <= d2_free;
        end
`endif

endmodule

`default_nettype wire

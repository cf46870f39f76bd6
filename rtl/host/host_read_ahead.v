// Host read-ahead of two sequential streams
`default_nettype none

module host_read_ahead (
    input  wire        clock,
    input  wire        reset,
    input  wire        fill_enable,
    input  wire [1:0]  epoch,

    input  wire        access_start,
    input  wire [28:3] access_address,
    input  wire        access_active,
    output reg         beat_valid,
    output wire [63:0] beat_data,

    input  wire        write_valid,
    input  wire [4:0]  write_slot,

    output reg         fill_valid,
    input  wire        fill_ready,
    output reg  [22:0] fill_line,
    output reg         fill_stream,
    output reg  [2:0]  fill_generation,

    input  wire        return_valid,
    input  wire [79:0] return_data
);

    // Each stream holds a window of 32 lines (2 KB) that starts at the
    // 256-byte block of the latest access. Line L sits in slot L[4:0].
    reg [1:0]  active;
    reg [20:0] base_0;
    reg [20:0] base_1;
    reg [20:3] base_above_0;
    reg [20:3] base_above_1;
    reg [22:0] fill_next_0;
    reg [22:0] fill_next_1;
    // Line of the next fill less four times the base, 0 to 32
    reg [5:0]  fill_offset_0;
    reg [5:0]  fill_offset_1;
    reg        last_used;
    reg [63:0] valid;
    reg [63:0] pending;
    // Three generation bits per slot, because up to eight line reads can be
    // in flight, and a slot cleared and fetched again while an earlier read
    // of it is still out must not take that read's stale beats.
    reg [63:0] generation_0;
    reg [63:0] generation_1;
    reg [63:0] generation_2;
    reg [3:0]  outstanding;
    reg        prefetch_turn;

    reg        access_stream;
    reg [28:6] start;
    reg [4:0]  beat_offset;

    // Find or allocate the stream of a new access
    // A block is in a window when it is 0 to 7 blocks above the base. The
    // test compares the upper bits with the base or, on a borrow from the
    // lower bits, with the base plus 8 kept in a register, so no carry chain
    // sits between the address phase and the stream choice.
    wire [20:0] block = access_address[28:8];
    wire        borrow_0 = block[2:0] < base_0[2:0];
    wire        borrow_1 = block[2:0] < base_1[2:0];
    wire        hit_0 = active[0] && block[20:3] == (borrow_0 ? base_above_0 : base_0[20:3]);
    wire        hit_1 = active[1] && block[20:3] == (borrow_1 ? base_above_1 : base_1[20:3]);
    wire        chosen = hit_0 ? 1'b0 : hit_1 ? 1'b1 : !last_used;

    // Move the chosen window in the next cycle
    reg         settle;
    reg         settle_hit;

    wire [20:0] settle_block = start[28:8];
    wire [2:0]  old_base = access_stream ? base_1[2:0] : base_0[2:0];
    wire [22:0] old_fill = access_stream ? fill_next_1 : fill_next_0;
    wire [2:0]  slide = settle_block[2:0] - old_base[2:0];
    wire        hit = settle_hit;
    wire [5:0]  fill_offset = access_stream ? fill_offset_1 : fill_offset_0;
    wire        fill_behind = fill_offset < {1'b0, slide, 2'b00};
    wire [22:0] new_fill = !hit ? start[28:6] :
                           fill_behind ? {settle_block, 2'b00} : old_fill;
    wire [5:0]  new_offset = !hit ? {4'd0, start[7:6]} :
                             fill_behind ? 6'd0 : fill_offset - {1'b0, slide, 2'b00};

    // Slots of the blocks that leave the window
    reg [31:0] leaving;
    reg [7:0]  leaving_block;
    integer block_index;

    always @(*) begin
        for (block_index = 0; block_index < 8; block_index = block_index + 1) begin
            leaving_block[block_index] = !hit || (block_index[2:0] - old_base[2:0]) < slide;
            leaving[4 * block_index +: 4] = {4{leaving_block[block_index]}};
        end
    end

    wire [63:0] start_clear = !settle ? 64'd0 :
                              access_stream ? {leaving, 32'd0} : {32'd0, leaving};

    // Register the slot bits of the four lines an access can use
    // An access reads the four lines of its block, slots {stream, block[2:0],
    // 0 to 3}. Their bits are registered for the running access, and for
    // both streams at the block of a starting access for its settle cycle,
    // so no 64-way selection sits in front of the issue.
    reg [3:0]   access_valid;
    reg [3:0]   access_pending;
    reg [3:0]   start_valid_0;
    reg [3:0]   start_valid_1;
    reg [3:0]   start_pending_0;
    reg [3:0]   start_pending_1;
    reg [63:0]  valid_next;
    reg [63:0]  pending_next;

    wire [3:0]  running_group = {access_stream, start[10:8]};
    wire [2:0]  starting_block = access_address[10:8];


    // Issue the next beat of the access
    wire [22:0] beat_line = {start[28:8], beat_offset[4:3]};
    wire [5:0]  beat_slot = {access_stream, beat_line[4:0]};
    // A new stream is cleared only at the end of the settle cycle, so its
    // slot bits are not trusted in that cycle.
    wire        fresh = settle && !settle_hit;
    wire [3:0]  window_valid = !settle ? access_valid : access_stream ? start_valid_1 : start_valid_0;
    wire [3:0]  window_pending = !settle ? access_pending : access_stream ? start_pending_1 : start_pending_0;
    wire        line_ready = window_valid[beat_offset[4:3]] && !fresh;
    wire        issue = access_active && line_ready;
    wire        demand = access_active && !line_ready && (!window_pending[beat_offset[4:3]] || fresh);

    // Prefetch ahead of the access
    wire        prefetch_stream = prefetch_turn;
    wire [22:0] candidate = prefetch_stream ? fill_next_1 : fill_next_0;
    wire        candidate_outside = prefetch_stream ? fill_offset_1[5] : fill_offset_0[5];
    wire        in_window = active[prefetch_stream] && !candidate_outside;
    wire [5:0]  candidate_slot = {prefetch_stream, candidate[4:0]};
    wire        candidate_held = valid[candidate_slot] || pending[candidate_slot];
    wire        prefetch = in_window && !candidate_held && !settle;
    wire        skip = in_window && candidate_held && !settle;

    // Decide a fetch in one cycle and take it in the next
    // One decision is held at a time, so a decision never races the one
    // before it. The settle cycle drops a held decision, because it was
    // made for the old window and its slot may now belong to another line.
    reg        request_valid;
    reg        request_fetch;
    reg        request_advance;
    reg        request_stream;
    reg [5:0]  request_slot;
    reg [22:0] request_line;

    wire       request_room = fill_enable && !outstanding[3];
    wire       decide = !request_valid || settle;
    wire       want_demand = request_room && demand;
    wire       want_prefetch = request_room && prefetch;

    // The output register takes a request only when empty, so fill_ready
    // of the posting queue stays out of the slot state.
    wire       output_free = !fill_valid;
    wire       fill_take = request_valid && request_fetch && output_free && !settle;
    wire       advance = request_valid && request_advance && !settle && (!request_fetch || output_free);
    wire       request_done = request_valid && (request_fetch ? output_free : 1'b1);

    wire [2:0] request_generation = {generation_2[request_slot], generation_1[request_slot],
                                     generation_0[request_slot]} + 3'd1;

    always @(posedge clock)
        if (reset) begin
            request_valid <= 1'b0;
            request_fetch <= 1'b0;
            request_advance <= 1'b0;
            request_stream <= 1'b0;
            request_slot <= 6'd0;
            fill_valid <= 1'b0;
            fill_stream <= 1'b0;
            fill_generation <= 3'd0;
        end else begin
            if (decide) begin
                request_valid <= want_demand || want_prefetch || skip;
                request_fetch <= want_demand || want_prefetch;
                request_advance <= !want_demand;
                request_stream <= want_demand ? beat_slot[5] : prefetch_stream;
                request_slot <= want_demand ? beat_slot : candidate_slot;
                request_line <= want_demand ? beat_line : candidate;
            end else if (request_done)
                request_valid <= 1'b0;

            if (fill_take) begin
                fill_valid <= 1'b1;
                fill_line <= request_line;
                fill_stream <= request_slot[5];
                fill_generation <= request_generation;
            end else if (fill_ready)
                fill_valid <= 1'b0;
        end

    // Register the returned beats and invalidations
    // The slot of a beat is registered one-hot, so the match below starts
    // from flip-flops. return_entry and return_select carry the crossing's
    // data and count only with return_held, so they have no reset.
    reg        return_held;
    reg [79:0] return_entry;
    reg [63:0] return_select;
    reg [1:0]  invalidate_in_window;

    // Test an invalidation against both windows as it leaves the crossing
    // A slot that stays in its window across a move keeps its line, and one
    // that leaves or enters is cleared by the move, so the bases of this
    // cycle give the right answer in the next.
    wire [20:0] invalidate_block = return_data[22:2];
    wire        invalidate_borrow_0 = invalidate_block[2:0] < base_0[2:0];
    wire        invalidate_borrow_1 = invalidate_block[2:0] < base_1[2:0];

    always @(posedge clock) begin
        return_held <= !reset && return_valid;
        return_entry <= return_data;
        return_select <= 64'd1 << return_data[75:70];
        invalidate_in_window[0] <= active[0] &&
            invalidate_block[20:3] == (invalidate_borrow_0 ? base_above_0 : base_0[20:3]);
        invalidate_in_window[1] <= active[1] &&
            invalidate_block[20:3] == (invalidate_borrow_1 ? base_above_1 : base_1[20:3]);
    end

    // Match a beat slot by slot, so no 64-way multiplexer feeds the slot state
    // A stale beat belongs to a read that sys125 found in flight at an
    // invalidation of its line. It is not stored, and its last beat ends the
    // fill without making the line valid, so the line is fetched again.
    wire        return_stale = return_entry[79];
    wire        return_invalidate = return_held && return_entry[78];
    wire        return_beat = return_held && !return_entry[78] && return_entry[77:76] == epoch;
    wire [5:0]  return_slot = return_entry[75:70];
    wire [63:0] return_hits = !return_beat ? 64'd0 :
                              return_select & pending &
                              (return_entry[67] ? generation_0 : ~generation_0) &
                              (return_entry[68] ? generation_1 : ~generation_1) &
                              (return_entry[69] ? generation_2 : ~generation_2);
    wire        return_match = |return_hits;
    wire        return_write = return_match && !return_stale;
    wire        return_last = return_beat && return_entry[66:64] == 3'd7;

    wire        drop_all = return_invalidate && return_entry[23];
    wire [63:0] write_clear = write_valid ? ((64'd1 << {1'b0, write_slot}) |
                                             (64'd1 << {1'b1, write_slot})) : 64'd0;
    wire [31:0] invalidate_slot = 32'd1 << return_entry[4:0];
    wire [63:0] return_clear = !return_invalidate ? 64'd0 :
                               drop_all ? {64{1'b1}} :
                               {invalidate_in_window[1] ? invalidate_slot : 32'd0,
                                invalidate_in_window[0] ? invalidate_slot : 32'd0};
    wire [63:0] clear = write_clear | return_clear;

    // Next state of one group of four slots
    // The group is selected from the slot registers first and the changes of
    // this cycle are applied to it after, so the 64-bit next state stays out
    // of these registers.
    // The changes of the cycle are passed in as one vector, so that the
    // function reads nothing but its inputs.
    wire [39:0] slot_changes = {return_stale, invalidate_in_window, leaving_block, return_last && return_match,
                                return_slot, fill_take,
                                request_slot, write_valid, write_slot, drop_all, return_invalidate,
                                return_entry[4:0], settle, access_stream};

    function [7:0] group_next;
        input [3:0]  group;
        input [3:0]  group_valid;
        input [3:0]  group_pending;
        input [39:0] changes;
        reg   [3:0]  group_hit;
        reg   [3:0]  group_set;
        reg   [3:0]  group_fill;
        reg   [3:0]  group_clear;
        reg   [3:0]  group_drop;
        reg   [7:0]  leaving_blocks;
        begin
            // changes: stale return [39], invalidation in the window of
            // stream 1 and 0 [38:37], leaving blocks [36:29], last beat of a
            // pending fill [28], its slot
            // [27:22], fill [21], its slot [20:15], host write [14], its slot
            // [13:9], drop all [8], invalidation [7], its slot [6:2], settle
            // [1], stream of the access [0]
            leaving_blocks = changes[36:29];
            group_hit = changes[28] && changes[27:24] == group ? 4'd1 << changes[23:22] : 4'd0;
            group_set = changes[39] ? 4'd0 : group_hit;
            group_fill = changes[21] && changes[20:17] == group ? 4'd1 << changes[16:15] : 4'd0;
            group_clear = (changes[14] && changes[13:11] == group[2:0] ? 4'd1 << changes[10:9] : 4'd0) |
                          (changes[1] && changes[0] == group[3] && leaving_blocks[group[2:0]] ? 4'hF : 4'd0);
            group_drop = (changes[8] ? 4'hF : 4'd0) |
                         (changes[7] && changes[37 + group[3]] && changes[6:4] == group[2:0] ?
                          4'd1 << changes[3:2] : 4'd0);
            group_next = {(group_valid | group_set) & ~group_clear & ~group_drop,
                          (group_pending | group_fill) & ~group_hit & ~group_clear};
        end
    endfunction

    wire [7:0] running_next = group_next(running_group, valid[4 * running_group +: 4],
                                         pending[4 * running_group +: 4], slot_changes);
    wire [7:0] starting_next_0 = group_next({1'b0, starting_block}, valid[4 * {1'b0, starting_block} +: 4],
                                            pending[4 * {1'b0, starting_block} +: 4], slot_changes);
    wire [7:0] starting_next_1 = group_next({1'b1, starting_block}, valid[4 * {1'b1, starting_block} +: 4],
                                            pending[4 * {1'b1, starting_block} +: 4], slot_changes);

    always @(posedge clock)
        if (reset) begin
            access_valid <= 4'd0;
            access_pending <= 4'd0;
            start_valid_0 <= 4'd0;
            start_valid_1 <= 4'd0;
            start_pending_0 <= 4'd0;
            start_pending_1 <= 4'd0;
        end else begin
            {access_valid, access_pending} <= running_next;
            {start_valid_0, start_pending_0} <= starting_next_0;
            {start_valid_1, start_pending_1} <= starting_next_1;
        end

    // Line storage
    ebr_sdp #(.ADDRESS_WIDTH(9), .DATA_WIDTH(64)) lines (
        .clk(clock),
        .write_enable(return_write),
        .write_address({return_slot, return_entry[66:64]}),
        .write_data(return_entry[63:0]),
        .read_enable(issue),
        .read_address({beat_slot, beat_offset[2:0]}),
        .read_data(beat_data)
    );

    // Slot state
    reg [63:0] generation_0_next;
    reg [63:0] generation_1_next;
    reg [63:0] generation_2_next;

    // Apply every clear last. A line read that ends in the cycle in which
    // its slot leaves the window, or is written, must not become valid,
    // because the slot then stands for another line 2 KB away.
    always @(*) begin
        valid_next = valid;
        pending_next = pending;
        generation_0_next = generation_0;
        generation_1_next = generation_1;
        generation_2_next = generation_2;
        if (fill_take) begin
            pending_next[request_slot] = 1'b1;
            generation_0_next[request_slot] = request_generation[0];
            generation_1_next[request_slot] = request_generation[1];
            generation_2_next[request_slot] = request_generation[2];
        end
        if (return_last) begin
            if (!return_stale)
                valid_next = valid_next | return_hits;
            pending_next = pending_next & ~return_hits;
        end
        valid_next = valid_next & ~clear & ~start_clear;
        pending_next = pending_next & ~write_clear & ~start_clear;
    end

    always @(posedge clock)
        if (reset) begin
            active <= 2'b00;
            last_used <= 1'b0;
            valid <= 64'd0;
            pending <= 64'd0;
            generation_0 <= 64'd0;
            generation_1 <= 64'd0;
            generation_2 <= 64'd0;
            outstanding <= 4'd0;
            prefetch_turn <= 1'b0;
            beat_valid <= 1'b0;
            settle <= 1'b0;
            settle_hit <= 1'b0;
            base_0 <= 21'd0;
            base_1 <= 21'd0;
            base_above_0 <= 18'd0;
            base_above_1 <= 18'd0;
            fill_next_0 <= 23'd0;
            fill_next_1 <= 23'd0;
            fill_offset_0 <= 6'd0;
            fill_offset_1 <= 6'd0;
        end else begin
            valid <= valid_next;
            pending <= pending_next;
            generation_0 <= generation_0_next;
            generation_1 <= generation_1_next;
            generation_2 <= generation_2_next;
            outstanding <= outstanding + {3'd0, fill_take} - {3'd0, return_last};
            prefetch_turn <= !prefetch_turn;
            beat_valid <= issue;

            if (advance) begin
                if (request_stream) begin
                    fill_next_1 <= fill_next_1 + 23'd1;
                    fill_offset_1 <= fill_offset_1 + 6'd1;
                end else begin
                    fill_next_0 <= fill_next_0 + 23'd1;
                    fill_offset_0 <= fill_offset_0 + 6'd1;
                end
            end

            settle <= access_start;
            settle_hit <= hit_0 || hit_1;

            if (settle) begin
                last_used <= access_stream;
                active[access_stream] <= 1'b1;
                if (access_stream) begin
                    base_1 <= settle_block;
                    base_above_1 <= settle_block[20:3] + 18'd1;
                    fill_next_1 <= new_fill;
                    fill_offset_1 <= new_offset;
                end else begin
                    base_0 <= settle_block;
                    base_above_0 <= settle_block[20:3] + 18'd1;
                    fill_next_0 <= new_fill;
                    fill_offset_0 <= new_offset;
                end
            end
        end

    // Track the running access
    // An SDRAM read can start while the data path is in reset and then
    // waits for DATAPATH_READY, and a read under way waits through that
    // reset. So the access is taken in reset too, and the reset clears it
    // only while no access runs.
    always @(posedge clock)
        if (access_start) begin
            access_stream <= chosen;
            start <= access_address[28:6];
            beat_offset <= access_address[7:3];
        end else if (reset) begin
            if (!access_active) begin
                access_stream <= 1'b0;
                start <= 23'd0;
                beat_offset <= 5'd0;
            end
        end else if (issue)
            beat_offset <= beat_offset + 5'd1;

endmodule

`default_nettype wire

// Completion writer
`default_nettype none

module completion_writer (
    input  wire          core_clock,
    input  wire          core_reset,
    input  wire          sys_clock,
    input  wire          sys_reset,

    input  wire [15:0]   queue_enable,
    input  wire [367:0]  cring_base,
    input  wire [63:0]   cring_log2,
    input  wire [255:0]  cring_consumer,
    input  wire [191:0]  moderation_count,
    input  wire [159:0]  moderation_age,

    input  wire [3:0]    lane0_claim_early_queue,
    input  wire          lane0_claim_next_valid,
    input  wire [3:0]    lane0_claim_next_queue,
    input  wire          lane0_claim_valid,
    input  wire [3:0]    lane0_claim_queue,
    input  wire [1:0]    lane0_claim_records,
    input  wire          lane0_claim_pop,
    input  wire          lane0_claim_close,
    input  wire          lane0_claim_void,
    input  wire          lane0_pop_available,
    output reg  [1:0]    lane0_slots_available,
    input  wire          lane0_reserve_valid,
    input  wire [3:0]    lane0_reserve_queue,
    input  wire [1:0]    lane0_reserve_count,
    input  wire          lane0_move_valid,
    input  wire [1:0]    lane0_move_port,
    input  wire          lane0_record_valid,
    input  wire [127:0]  lane0_record_data,
    input  wire          lane0_record_pop,
    input  wire          lane0_record2_valid,
    input  wire [127:0]  lane0_record2_data,
    input  wire          lane0_record2_pop,
    input  wire [16:0]   lane0_pop_buffer,
    input  wire          lane0_copy_valid,
    input  wire [3:0]    lane0_copy_queue,
    input  wire [16:0]   lane0_copy_buffer,

    input  wire [3:0]    lane1_claim_early_queue,
    input  wire          lane1_claim_next_valid,
    input  wire [3:0]    lane1_claim_next_queue,
    input  wire          lane1_claim_valid,
    input  wire [3:0]    lane1_claim_queue,
    input  wire [1:0]    lane1_claim_records,
    input  wire          lane1_claim_pop,
    input  wire          lane1_claim_close,
    input  wire          lane1_claim_void,
    input  wire          lane1_pop_available,
    output reg  [1:0]    lane1_slots_none,
    output reg  [1:0]    lane1_slots_after_one,
    output reg  [1:0]    lane1_slots_after_two,
    output wire [1:0]    lane1_slots_available,
    input  wire          lane1_reserve_valid,
    input  wire [3:0]    lane1_reserve_queue,
    input  wire [1:0]    lane1_reserve_count,
    input  wire          lane1_move_valid,
    input  wire [1:0]    lane1_move_port,
    input  wire          lane1_record_valid,
    input  wire [127:0]  lane1_record_data,
    input  wire          lane1_record_pop,
    input  wire          lane1_record2_valid,
    input  wire [127:0]  lane1_record2_data,
    input  wire          lane1_record2_pop,
    input  wire [16:0]   lane1_pop_buffer,
    input  wire          lane1_copy_valid,
    input  wire [3:0]    lane1_copy_queue,
    input  wire [16:0]   lane1_copy_buffer,

    output reg           record_space,
    output wire [255:0]  cring_producer,
    output wire [15:0]   ring_full,
    output wire [15:0]   interrupt_toggle,

    input  wire [63:0]   stream_committed,
    output wire          record_write_valid,
    input  wire          record_write_ready,
    output wire          record_write_channel,
    output wire [27:3]   record_write_address,
    output wire [63:0]   record_write_data,
    output wire [7:0]    record_write_mask,
    output wire          record_write_last,
    input  wire [1:0]    sdram_last_accepted,
    input  wire [15:0]   sdram_committed_a,
    input  wire [15:0]   sdram_committed_b
);

    localparam [1:0] TYPE_CONN_LOST = 2'd2;
    localparam [3:0] STATUS_ECC = 4'd4;

    integer q;
    integer queue_index;
    integer stream;
    integer ring;
    integer ring_number;
    integer producer_index;
    integer stream_index;
    genvar g;

    // ------------------------------------------------------------------
    // Ring slot credits

    // A credit goes negative when a moved record is charged to a ring that
    // has no free slot, so it is kept in two's complement.
    reg [13:0] free [0:15];
    reg [4:0]  free_small [0:15];
    reg [15:0] consumer_seen [0:15];
    reg [15:0] enabled_seen;
    reg [3:0]  scan;

    reg        move0_valid;
    reg [3:0]  move0_queue;
    reg [15:0] move0_to_here;
    reg [15:0] move0_from_here;
    reg        move1_valid;
    reg [3:0]  move1_queue;
    reg [15:0] move1_to_here;
    reg [15:0] move1_from_here;

    function [2:0] reserved_on;
        input [3:0] queue;
        input       valid0;
        input [3:0] queue0;
        input [1:0] count0;
        input       valid1;
        input [3:0] queue1;
        input [1:0] count1;
        begin
            reserved_on = (valid0 && queue0 == queue ? {1'b0, count0} : 3'd0) +
                          (valid1 && queue1 == queue ? {1'b0, count1} : 3'd0);
        end
    endfunction

    function [1:0] moved_to;
        input [3:0] queue;
        input       valid0;
        input [3:0] queue0;
        input       valid1;
        input [3:0] queue1;
        begin
            moved_to = {1'b0, valid0 && queue0 == queue} + {1'b0, valid1 && queue1 == queue};
        end
    endfunction

    // net first, saturate last
    function [1:0] slots;
        input [6:0] left;
        begin
            slots = left[6] ? 2'd0 : left[5:2] != 4'd0 ? 2'd3 : left[1:0];
        end
    endfunction

    // answer after an operation ahead that takes its slots only if all fit
    function [1:0] slots_after;
        input [6:0] left;
        input [1:0] take;
        reg   [6:0] after;
        begin
            after = left - {5'd0, take};
            slots_after = after[6] ? slots(left) : slots(after);
        end
    endfunction

    // slots that an operation in C2 takes with its answers
    function [1:0] slots_taken;
        input [1:0] offered;
        input [1:0] records;
        input       pop;
        input       close;
        input       nothing;
        input       pop_available;
        reg         refused;
        begin
            refused = !pop_available && (pop || close);
            slots_taken = nothing ? 2'd0 :
                          refused ? {1'b0, close && offered != 2'd0} :
                          offered >= records ? records : 2'd0;
        end
    endfunction

    // A claim announced in C1 is answered from registers in C2 and reserves
    // in W, two edges later. The answer is net of what can be taken before
    // then: the reservations in W now and in the cycle before, which the
    // credit holds one edge late, the moved records charged at this edge,
    // the offers to operations in C2 and, for lane 1, what lane 0 takes with
    // a claim on the same queue in the same cycle. A record that moves at a
    // later edge may overdraw the credit, as any moved record may, and the
    // slot check in S1 covers it. The netting takes at most 22 slots, so a
    // view that saturates at 31 keeps every answer exact.
    //
    // The work is split over two cycles. While the operation is in E, its
    // queue field as E reads it selects the credit, less the reservation it
    // does not hold yet and what the coming edge takes, and is compared with
    // the queues of the operations that will be in W and C2 next, and of the
    // records that will be charged.
    // Slots returned at that edge are left for later. In C1 only the counts
    // are netted. A queue field that E corrects gets no slot, because the
    // selection named another queue.
    reg [3:0] early_queue [0:1];
    reg [5:0] early_credit [0:1];
    reg [1:0] early_w [0:1];
    reg [1:0] early_c [0:1];
    reg [1:0] early_moved [0:1];
    reg       early_shared;
    wire      x_moved0;
    wire      x_moved2;

    // A reservation is decoded at the edge that ends W and charged at the
    // next one, so the credit update starts from registers of its own queue.
    reg [2:0] reserve_loss [0:15];

    always @(posedge core_clock)
        for (queue_index = 0; queue_index < 16; queue_index = queue_index + 1)
            reserve_loss[queue_index] <= core_reset ? 3'd0 :
                reserved_on(queue_index[3:0], lane0_reserve_valid, lane0_reserve_queue, lane0_reserve_count,
                            lane1_reserve_valid, lane1_reserve_queue, lane1_reserve_count);

    // charges that the credit of each early queue does not hold yet
    wire [3:0] pending0 = {1'b0, reserve_loss[lane0_claim_early_queue]} +
        {1'b0, reserved_on(lane0_claim_early_queue, lane0_reserve_valid, lane0_reserve_queue, lane0_reserve_count,
                           lane1_reserve_valid, lane1_reserve_queue, lane1_reserve_count)} +
        {2'd0, moved_to(lane0_claim_early_queue, move0_valid, move0_queue, move1_valid, move1_queue)};
    wire [3:0] pending1 = {1'b0, reserve_loss[lane1_claim_early_queue]} +
        {1'b0, reserved_on(lane1_claim_early_queue, lane0_reserve_valid, lane0_reserve_queue, lane0_reserve_count,
                           lane1_reserve_valid, lane1_reserve_queue, lane1_reserve_count)} +
        {2'd0, moved_to(lane1_claim_early_queue, move0_valid, move0_queue, move1_valid, move1_queue)};

    always @(posedge core_clock) begin
        early_queue[0] <= lane0_claim_early_queue;
        early_queue[1] <= lane1_claim_early_queue;
        early_credit[0] <= {1'b0, free_small[lane0_claim_early_queue]} - {2'd0, pending0};
        early_credit[1] <= {1'b0, free_small[lane1_claim_early_queue]} - {2'd0, pending1};
        early_w[0] <= {lane1_claim_valid && lane1_claim_queue == lane0_claim_early_queue,
                       lane0_claim_valid && lane0_claim_queue == lane0_claim_early_queue};
        early_w[1] <= {lane1_claim_valid && lane1_claim_queue == lane1_claim_early_queue,
                       lane0_claim_valid && lane0_claim_queue == lane1_claim_early_queue};
        early_c[0] <= {lane1_claim_next_valid && lane1_claim_next_queue == lane0_claim_early_queue,
                       lane0_claim_next_valid && lane0_claim_next_queue == lane0_claim_early_queue};
        early_c[1] <= {lane1_claim_next_valid && lane1_claim_next_queue == lane1_claim_early_queue,
                       lane0_claim_next_valid && lane0_claim_next_queue == lane1_claim_early_queue};
        early_moved[0] <= {x_moved2 && lane1_copy_queue == lane0_claim_early_queue,
                           x_moved0 && lane0_copy_queue == lane0_claim_early_queue};
        early_moved[1] <= {x_moved2 && lane1_copy_queue == lane1_claim_early_queue,
                           x_moved0 && lane0_copy_queue == lane1_claim_early_queue};
        early_shared <= lane0_claim_early_queue == lane1_claim_early_queue;
    end

    wire [1:0] reserve0 = lane0_reserve_valid ? lane0_reserve_count : 2'd0;
    wire [1:0] reserve1 = lane1_reserve_valid ? lane1_reserve_count : 2'd0;
    wire [1:0] offer0 = slots_taken(lane0_slots_available, lane0_claim_records, lane0_claim_pop,
                                    lane0_claim_close, lane0_claim_void, lane0_pop_available);
    wire       shared = lane0_claim_next_valid && early_shared;

    // Lane 1's take is formed for each of its three answers and selected by
    // lane 0's claim last, as lane 1 selects its answer.
    wire [1:0] offer1_none = slots_taken(lane1_slots_none, lane1_claim_records, lane1_claim_pop,
                                         lane1_claim_close, lane1_claim_void, lane1_pop_available);
    wire [1:0] offer1_after_one = slots_taken(lane1_slots_after_one, lane1_claim_records, lane1_claim_pop,
                                              lane1_claim_close, lane1_claim_void, lane1_pop_available);
    wire [1:0] offer1_after_two = slots_taken(lane1_slots_after_two, lane1_claim_records, lane1_claim_pop,
                                              lane1_claim_close, lane1_claim_void, lane1_pop_available);
    wire [1:0] offer1;

    slot_select lane1_take (
        .slots_none          (offer1_none),
        .slots_after_one     (offer1_after_one),
        .slots_after_two     (offer1_after_two),
        .lane0_claim_records (lane0_claim_records),
        .lane0_claim_pop     (lane0_claim_pop),
        .lane0_claim_close   (lane0_claim_close),
        .lane0_claim_void    (lane0_claim_void),
        .lane0_pop_available (lane0_pop_available),
        .slots               (offer1)
    );

    // net the reservations and moved records first, the takes in C2 last
    wire [3:0] charged0 = (early_w[0][0] ? {2'd0, reserve0} : 4'd0) + (early_w[0][1] ? {2'd0, reserve1} : 4'd0) +
                          {3'd0, early_moved[0][0]} + {3'd0, early_moved[0][1]};
    wire [3:0] charged1 = (early_w[1][0] ? {2'd0, reserve0} : 4'd0) + (early_w[1][1] ? {2'd0, reserve1} : 4'd0) +
                          {3'd0, early_moved[1][0]} + {3'd0, early_moved[1][1]};
    wire [6:0] base0 = {early_credit[0][5], early_credit[0]} - {3'd0, charged0};
    wire [6:0] base1 = {early_credit[1][5], early_credit[1]} - {3'd0, charged1};
    wire [2:0] taken0 = (early_c[0][0] ? {1'b0, offer0} : 3'd0) + (early_c[0][1] ? {1'b0, offer1} : 3'd0);
    wire [2:0] taken1 = (early_c[1][0] ? {1'b0, offer0} : 3'd0) + (early_c[1][1] ? {1'b0, offer1} : 3'd0);
    wire [6:0] left0 = base0 - {4'd0, taken0};
    wire [6:0] left1 = base1 - {4'd0, taken1};

    // Lane 0 restates its claim only in C2, so lane 1 gets an answer for
    // each take of lane 0 here and selects one in C2 itself. On a shared
    // queue both lanes net the same credit, so lane 0 takes 1 slot when 1
    // is left and 2 only when 2 are left.
    //
    // Load an answer only for a claim. It counts only with claim_valid, so
    // it needs no reset.
    always @(posedge core_clock) begin
        if (lane0_claim_next_valid)
            lane0_slots_available <= lane0_claim_next_queue != early_queue[0] ? 2'd0 : slots(left0);
        if (lane1_claim_next_valid) begin
            lane1_slots_none <= lane1_claim_next_queue != early_queue[1] ? 2'd0 : slots(left1);
            lane1_slots_after_one <= lane1_claim_next_queue != early_queue[1] ? 2'd0 :
                                     slots_after(left1, {1'b0, shared});
            lane1_slots_after_two <= lane1_claim_next_queue != early_queue[1] ? 2'd0 :
                                     slots_after(left1, {shared, 1'b0});
        end
    end

    // lane 1's answer for the unit testbench
    slot_select lane1_offer (
        .slots_none          (lane1_slots_none),
        .slots_after_one     (lane1_slots_after_one),
        .slots_after_two     (lane1_slots_after_two),
        .lane0_claim_records (lane0_claim_records),
        .lane0_claim_pop     (lane0_claim_pop),
        .lane0_claim_close   (lane0_claim_close),
        .lane0_claim_void    (lane0_claim_void),
        .lane0_pop_available (lane0_pop_available),
        .slots               (lane1_slots_available)
    );

    // sample the consumer index of one queue per cycle
    reg        sample_valid;
    reg [3:0]  sample_queue;
    reg [15:0] sample_consumer;
    reg [15:0] sample_seen;
    reg [13:0] sample_entries;
    reg [13:0] sample_free;

    always @(posedge core_clock) begin
        if (core_reset) begin
            scan <= 4'd0;
            sample_valid <= 1'b0;
        end else begin
            scan <= scan + 4'd1;
            sample_valid <= enabled_seen[scan];
        end
        sample_queue <= scan;
        sample_consumer <= cring_consumer[16 * scan +: 16];
        sample_seen <= consumer_seen[scan];
        sample_entries <= 14'd1 << cring_log2[4 * scan +: 4];
        sample_free <= free[scan];
    end

    // returned slots and the slots the ring can owe
    reg        check_valid;
    reg [3:0]  check_queue;
    reg [15:0] check_consumer;
    reg [15:0] check_delta;
    reg [13:0] check_outstanding;

    always @(posedge core_clock) begin
        check_valid <= !core_reset && sample_valid;
        check_queue <= sample_queue;
        check_consumer <= sample_consumer;
        check_delta <= sample_consumer - sample_seen;
        check_outstanding <= sample_entries - sample_free;
    end

    // A gain checked three cycles early is safe, because only the host's own
    // returns and a moved record raise the credit in between, and the scan
    // comes back to a queue only after sixteen cycles.
    reg [15:0] gain_here;
    reg [12:0] gain_amount;
    reg [7:0]  gain_small;
    reg [15:0] gain_consumer;

    always @(posedge core_clock) begin
        if (core_reset)
            gain_here <= 16'd0;
        else
            gain_here <= check_valid && check_delta != 16'd0 && check_delta <= {2'd0, check_outstanding} ?
                         16'd1 << check_queue : 16'd0;
        gain_amount <= check_delta[12:0];
        gain_small <= check_delta[12:7] != 6'd0 ? 8'd128 : {1'b0, check_delta[6:0]};
        gain_consumer <= check_consumer;
    end

    // Every count is updated in full, but the small view that answers the
    // claims is computed from the low eight bits. A count outside -128 to
    // 127 cannot cross 0 or 31 in one cycle, and a gain is cut to 128 for
    // the view, which keeps the view exact while the credit is not negative.
    always @(posedge core_clock) begin
        for (q = 0; q < 16; q = q + 1) begin : credit_update
            reg [12:0] gain;
            reg [7:0]  gain_low;
            reg [3:0]  loss;
            reg [1:0]  back;
            reg [13:0] next;
            reg [9:0]  next_low;
            reg        above;
            reg        below;

            gain = gain_here[q] ? gain_amount : 13'd0;
            gain_low = gain_here[q] ? gain_small : 8'd0;
            back = {1'b0, move0_from_here[q]} + {1'b0, move1_from_here[q]};
            loss = {1'b0, reserve_loss[q]} + {3'd0, move0_to_here[q]} + {3'd0, move1_to_here[q]};
            next = free[q] + {1'b0, gain} + {12'd0, back} - {10'd0, loss};
            next_low = {{2{free[q][7]}}, free[q][7:0]} + {2'd0, gain_low} + {8'd0, back} - {6'd0, loss};
            above = !free[q][13] && free[q][12:7] != 6'd0;
            below = free[q][13] && free[q][12:7] != 6'h3F;

            if (core_reset || !queue_enable[q]) begin
                free[q] <= 14'd0;
                free_small[q] <= 5'd0;
                enabled_seen[q] <= 1'b0;
                consumer_seen[q] <= cring_consumer[16 * q +: 16];
            end else if (!enabled_seen[q]) begin
                free[q] <= 14'd1 << cring_log2[4 * q +: 4];
                free_small[q] <= 5'd31;
                enabled_seen[q] <= 1'b1;
                consumer_seen[q] <= cring_consumer[16 * q +: 16];
            end else begin
                free[q] <= next;
                if (above || !below && !next_low[9] && next_low[8:5] != 4'd0)
                    free_small[q] <= 5'd31;
                else if (below || next_low[9])
                    free_small[q] <= 5'd0;
                else
                    free_small[q] <= next_low[4:0];
                if (gain_here[q])
                    consumer_seen[q] <= gain_consumer;
            end
        end
    end

    generate
        for (g = 0; g < 16; g = g + 1) begin : full_flags
            assign ring_full[g] = free_small[g] <= {2'd0, reserve_loss[g]};
        end
    endgenerate

    // ------------------------------------------------------------------
    // Moves issued on each stream

    reg  [15:0] issued [0:3];
    reg  [63:0] issued_next;

    always @* begin
        for (stream = 0; stream < 4; stream = stream + 1)
            issued_next[16 * stream +: 16] = issued[stream] +
                {15'd0, lane0_move_valid && lane0_move_port == stream[1:0]} +
                {15'd0, lane1_move_valid && lane1_move_port == stream[1:0]};
    end

    always @(posedge core_clock)
        for (stream_index = 0; stream_index < 4; stream_index = stream_index + 1)
            if (core_reset)
                issued[stream_index] <= 16'd0;
            else
                issued[stream_index] <= issued_next[16 * stream_index +: 16];

    // ------------------------------------------------------------------
    // Intake: records of both lanes, held for the copy lookup

    // insert the pool's registered buffer into a record of a fresh buffer
    function [127:0] with_buffer;
        input [127:0] record;
        input         pop;
        input [16:0]  buffer;
        begin
            with_buffer = {record[127:81], pop ? buffer : record[80:64], record[63:0]};
        end
    endfunction

    reg  [3:0]   x_valid;
    reg  [127:0] x_record [0:3];
    reg  [63:0]  x_snapshot;
    reg          x_lost0;
    reg          x_lost2;

    always @(posedge core_clock) begin
        if (core_reset)
            x_valid <= 4'd0;
        else
            x_valid <= {lane1_record2_valid, lane1_record_valid, lane0_record2_valid, lane0_record_valid};
        x_lost0 <= lane0_record_valid && lane0_record_data[2:1] == TYPE_CONN_LOST &&
                   lane0_record_data[6:3] == STATUS_ECC;
        x_lost2 <= lane1_record_valid && lane1_record_data[2:1] == TYPE_CONN_LOST &&
                   lane1_record_data[6:3] == STATUS_ECC;
        x_record[0] <= with_buffer(lane0_record_data, lane0_record_pop, lane0_pop_buffer);
        x_record[1] <= with_buffer(lane0_record2_data, lane0_record2_pop, lane0_pop_buffer);
        x_record[2] <= with_buffer(lane1_record_data, lane1_record_pop, lane1_pop_buffer);
        x_record[3] <= with_buffer(lane1_record2_data, lane1_record2_pop, lane1_pop_buffer);
        x_snapshot <= issued_next;
    end

    // A connection lost to ECC takes its queue and handle from the pool's
    // copy, because the context that named them failed its check.
    // the zero fields and the phase bit are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic [113:0] pack;
        input [127:0] record;
        input         lookup;
        input         copy_valid;
        input [3:0]   copy_queue;
        input [16:0]  copy_buffer;
        reg           patch;
        reg   [3:0]   queue;
        reg   [31:0]  word2;
        begin
            patch = lookup && record[2:1] == TYPE_CONN_LOST && record[6:3] == STATUS_ECC;
            queue = patch && copy_valid ? copy_queue : record[10:7];
            word2 = patch ? (copy_valid ? {1'b1, 14'd0, copy_buffer} : 32'd0) : record[95:64];
            pack = {record[123:96], word2, record[63:32], record[22:11], queue, record[6:1]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [113:0] x_packed [0:3];
    assign x_packed[0] = pack(x_record[0], 1'b1, lane0_copy_valid, lane0_copy_queue, lane0_copy_buffer);
    assign x_packed[1] = pack(x_record[1], 1'b0, 1'b0, 4'd0, 17'd0);
    assign x_packed[2] = pack(x_record[2], 1'b1, lane1_copy_valid, lane1_copy_queue, lane1_copy_buffer);
    assign x_packed[3] = pack(x_record[3], 1'b0, 1'b0, 4'd0, 17'd0);

    // A record that moves is charged to its new ring at the next edge and
    // gives its slot back to the ring the lane reserved on. The charge may
    // take the credit below 0, and the slot check in S1 then holds the
    // records that have no slot yet.
    wire [3:0] x_queue0 = x_record[0][10:7];
    wire [3:0] x_queue2 = x_record[2][10:7];
    assign x_moved0 = x_lost0 && lane0_copy_valid && lane0_copy_queue != x_queue0;
    assign x_moved2 = x_lost2 && lane1_copy_valid && lane1_copy_queue != x_queue2;

    always @(posedge core_clock) begin
        if (core_reset) begin
            move0_valid <= 1'b0;
            move1_valid <= 1'b0;
            move0_to_here <= 16'd0;
            move0_from_here <= 16'd0;
            move1_to_here <= 16'd0;
            move1_from_here <= 16'd0;
        end else begin
            move0_valid <= x_moved0;
            move1_valid <= x_moved2;
            move0_to_here <= {16{x_moved0}} & (16'd1 << lane0_copy_queue);
            move0_from_here <= {16{x_moved0}} & (16'd1 << x_queue0);
            move1_to_here <= {16{x_moved2}} & (16'd1 << lane1_copy_queue);
            move1_from_here <= {16{x_moved2}} & (16'd1 << x_queue2);
        end
        move0_queue <= lane0_copy_queue;
        move1_queue <= lane1_copy_queue;
    end

    // ------------------------------------------------------------------
    // Record FIFOs, one per lane and record slot, and the fence FIFO

    // the fence names every record present, so the FIFO flags are not needed
    /* verilator lint_off PINCONNECTEMPTY */
    wire [3:0]   slot_pop;
    wire [113:0] slot_data [0:3];
    wire [4:0]   slot_count [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : slot_fifo
            completion_fifo #(.WIDTH(114), .DEPTH_LOG2(4)) fifo (
                .clock       (core_clock),
                .reset       (core_reset),
                .write_valid (x_valid[g]),
                .write_data  (x_packed[g]),
                .read_valid  (),
                .read_ready  (slot_pop[g]),
                .read_data   (slot_data[g]),
                .count       (slot_count[g])
            );
        end
    endgenerate
    /* verilator lint_on PINCONNECTEMPTY */

    wire        fence_valid;
    wire        fence_pop;
    wire [67:0] fence;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  fence_count;
    /* verilator lint_on UNUSEDSIGNAL */

    completion_fifo #(.WIDTH(68), .DEPTH_LOG2(5)) fence_fifo (
        .clock       (core_clock),
        .reset       (core_reset),
        .write_valid (x_valid != 4'd0),
        .write_data  ({x_valid, x_snapshot}),
        .read_valid  (fence_valid),
        .read_ready  (fence_pop),
        .read_data   (fence),
        .count       (fence_count)
    );

    // A lane may emit eight more operations after it sees record_space low,
    // and the intake stage and this register add two records per slot.
    always @(posedge core_clock)
        if (core_reset)
            record_space <= 1'b0;
        else
            record_space <= slot_count[0] <= 5'd6 && slot_count[1] <= 5'd6 &&
                            slot_count[2] <= 5'd6 && slot_count[3] <= 5'd6;

    // ------------------------------------------------------------------
    // S1: take the records of each fence in lane and slot order

    // A record stays in S1 for at least two cycles. The first selects the
    // ring state of its queue into registers and the second computes the
    // slot and writes the crossing, so the crossing is never written in two
    // cycles in a row and its full flag can be taken a cycle late.
    reg  [15:0]  ring_index [0:15];
    reg  [3:0]   taken;
    reg          s1_valid;
    reg          s1_ready;
    reg  [113:0] s1_record;
    reg  [63:0]  s1_snapshot;
    reg  [22:0]  s1_base;
    reg  [3:0]   s1_log2;
    reg  [15:0]  s1_index;
    reg  [12:0]  s1_consumer;
    reg  [12:0]  s1_used;
    reg          s1_settling;
    reg          s1_room;
    reg          crossing_open;
    wire         crossing_full;

    wire [3:0] s1_queue = s1_record[9:6];
    wire       s1_write = s1_valid && s1_ready && crossing_open && s1_room;

    wire [3:0] left = fence[67:64] & ~taken;
    wire [3:0] pick = left & ~(left - 4'd1);
    wire       s1_load = fence_valid && (!s1_valid || s1_write);

    assign slot_pop = s1_load ? pick : 4'd0;
    assign fence_pop = s1_load && left == pick;

    always @(posedge core_clock) begin
        if (core_reset) begin
            taken <= 4'd0;
            s1_valid <= 1'b0;
            s1_ready <= 1'b0;
            s1_settling <= 1'b0;
            crossing_open <= 1'b0;
        end else begin
            if (s1_load)
                taken <= left == pick ? 4'd0 : taken | pick;
            if (s1_load)
                s1_valid <= 1'b1;
            else if (s1_write)
                s1_valid <= 1'b0;
            s1_ready <= s1_valid && !s1_write;
            s1_settling <= s1_ready && !s1_write;
            crossing_open <= !crossing_full && !s1_write;
        end
        if (s1_load) begin
            s1_record <= pick[0] ? slot_data[0] : pick[1] ? slot_data[1] :
                         pick[2] ? slot_data[2] : slot_data[3];
            s1_snapshot <= fence[63:0];
        end
        s1_base <= cring_base[23 * s1_queue +: 23];
        s1_log2 <= cring_log2[4 * s1_queue +: 4];
        s1_index <= ring_index[s1_queue];
    end

    // Write slot i only while i minus the accepted consumer index is below
    // the ring size. Every record in S1 has been charged to its queue, so a
    // credit that is not negative already proves that its slot is free, and
    // the record can go in its second cycle. Only while a moved record has
    // taken the credit below 0 is the slot itself checked, which takes two
    // more cycles. The difference is valid from the third cycle on, which
    // s1_settling marks.
    always @(posedge core_clock) begin
        s1_consumer <= consumer_seen[s1_queue][12:0];
        s1_used <= s1_index[12:0] - s1_consumer;
        s1_room <= !free[s1_queue][13] ||
                   s1_settling && (s1_used & (13'h1FFF << s1_log2)) == 13'd0;
    end

    // slot, phase and address from the registered ring state
    wire [15:0]  s1_mask = ~(16'hFFFF << s1_log2);
    wire         s1_phase = !s1_index[s1_log2];
    wire [24:0]  s1_slot = {s1_base, 2'b00} + {9'd0, s1_index & s1_mask};
    wire [127:0] s1_words = {4'd0, s1_record[113:86], s1_record[85:54], s1_record[53:22],
                             9'd0, s1_record[21:0], s1_phase};

    // one incrementer serves every ring, since a record leaves S1 at most
    // every other cycle and the next one selects its index after the write
    always @(posedge core_clock)
        for (ring = 0; ring < 16; ring = ring + 1)
            if (core_reset)
                ring_index[ring] <= 16'd0;
            else if (s1_write && s1_queue == ring[3:0])
                ring_index[ring] <= s1_index + 16'd1;

    // ------------------------------------------------------------------
    // Crossing to sys125, release and write

    // Each domain counts its own data-path resets, and every entry that
    // crosses carries the count of the side that wrote it. The reader drops
    // an entry with another count, so no record or visible event from before
    // a reset is used after it, however short the reset was.
    // A reset is counted when it ends, because the first clock edge of one
    // domain may come before its reset input is driven. The reset still in
    // progress is added, so the count is already new in the first cycle
    // after the reset.
    reg [3:0] core_resets;
    reg [3:0] sys_resets;
    reg       core_reset_seen;
    reg       sys_reset_seen;

    initial begin
        core_resets = 4'd0;
        sys_resets = 4'd0;
        core_reset_seen = 1'b0;
        sys_reset_seen = 1'b0;
    end

    always @(posedge core_clock) begin
        core_reset_seen <= core_reset;
        if (!core_reset && core_reset_seen)
            core_resets <= core_resets + 4'd1;
    end

    always @(posedge sys_clock) begin
        sys_reset_seen <= sys_reset;
        if (!sys_reset && sys_reset_seen)
            sys_resets <= sys_resets + 4'd1;
    end

    wire [3:0] core_epoch = core_resets + {3'd0, core_reset_seen};
    wire [3:0] sys_epoch = sys_resets + {3'd0, sys_reset_seen};

    wire         release_valid;
    wire         release_ready;
    wire [220:0] crossed_record;

    async_fifo #(.WIDTH(221), .DEPTH_LOG2(4)) record_crossing (
        .write_clock (core_clock),
        .write_reset (core_reset),
        .write_valid (s1_write),
        .write_data  ({core_epoch, s1_slot, s1_words, s1_snapshot}),
        .write_full  (crossing_full),
        .read_clock  (sys_clock),
        .read_reset  (sys_reset),
        .read_valid  (release_valid),
        .read_ready  (release_ready),
        .read_data   (crossed_record)
    );

    wire       visible_write;
    wire       visible_full;
    wire [3:0] visible_write_queue;

    record_release release_unit (
        .sys_clock           (sys_clock),
        .sys_reset           (sys_reset),
        .record_valid        (release_valid),
        .record_ready        (release_ready),
        .record              (crossed_record[216:0]),
        .record_current      (crossed_record[220:217] == sys_epoch),
        .stream_committed    (stream_committed),
        .write_valid         (record_write_valid),
        .write_ready         (record_write_ready),
        .write_channel       (record_write_channel),
        .write_address       (record_write_address),
        .write_data          (record_write_data),
        .write_mask          (record_write_mask),
        .write_last          (record_write_last),
        .sdram_last_accepted (sdram_last_accepted),
        .sdram_committed_a   (sdram_committed_a),
        .sdram_committed_b   (sdram_committed_b),
        .visible_valid       (visible_write),
        .visible_full        (visible_full),
        .visible_queue       (visible_write_queue)
    );

    wire       visible_crossed;
    wire [7:0] visible_event;
    wire       visible_arrival = visible_crossed && visible_event[7:4] == core_epoch;
    wire [3:0] visible_arrival_queue = visible_event[3:0];
    reg [3:0]  visible_queue;
    reg [15:0] visible_here;

    async_fifo #(.WIDTH(8), .DEPTH_LOG2(3)) visible_crossing (
        .write_clock (sys_clock),
        .write_reset (sys_reset),
        .write_valid (visible_write),
        .write_data  ({sys_epoch, visible_write_queue}),
        .write_full  (visible_full),
        .read_clock  (core_clock),
        .read_reset  (core_reset),
        .read_valid  (visible_crossed),
        .read_ready  (1'b1),
        .read_data   (visible_event)
    );

    always @(posedge core_clock) begin
        if (core_reset)
            visible_here <= 16'd0;
        else
            visible_here <= visible_arrival ? 16'd1 << visible_arrival_queue : 16'd0;
        visible_queue <= visible_arrival_queue;
    end

    // ------------------------------------------------------------------
    // Records visible and interrupt moderation

    // one incrementer serves every producer index, one record at a time
    reg [15:0] visible_count [0:15];
    wire [15:0] visible_next = visible_count[visible_queue] + 16'd1;

    always @(posedge core_clock)
        for (producer_index = 0; producer_index < 16; producer_index = producer_index + 1)
            if (core_reset)
                visible_count[producer_index] <= 16'd0;
            else if (visible_here[producer_index])
                visible_count[producer_index] <= visible_next;

    // one tick per microsecond of core90
    reg [6:0] microsecond;
    reg       tick;

    always @(posedge core_clock) begin
        if (core_reset) begin
            microsecond <= 7'd0;
            tick <= 1'b0;
        end else begin
            microsecond <= tick ? 7'd0 : microsecond + 7'd1;
            tick <= microsecond == 7'd88;
        end
    end

    // Both triggers count down. The count trigger is armed a record ahead,
    // and the age trigger fires on the tick that would take its age past
    // AGE, so it fires between AGE and AGE + 1 microseconds after the oldest
    // record became visible. A new COUNT or AGE is loaded while the queue
    // has no record waiting.
    reg [15:0] waiting;
    reg [11:0] count_left [0:15];
    reg [15:0] count_armed;
    reg [9:0]  age_left [0:15];
    reg [15:0] interrupt_pending;
    reg [1:0]  interrupt_hold [0:15];
    reg [15:0] toggle;

    always @(posedge core_clock) begin
        for (ring_number = 0; ring_number < 16; ring_number = ring_number + 1) begin : moderation
            reg        arrived;
            reg [11:0] count_limit;
            reg [9:0]  age_limit;
            reg        fire;

            arrived = visible_here[ring_number];
            count_limit = moderation_count[12 * ring_number +: 12];
            age_limit = moderation_age[10 * ring_number +: 10];
            fire = arrived && count_armed[ring_number] ||
                   tick && waiting[ring_number] && age_limit != 10'd0 && age_left[ring_number] == 10'd0;

            if (core_reset) begin
                waiting[ring_number] <= 1'b0;
                count_left[ring_number] <= 12'd0;
                count_armed[ring_number] <= 1'b0;
                age_left[ring_number] <= 10'd0;
                interrupt_pending[ring_number] <= 1'b0;
                interrupt_hold[ring_number] <= 2'd0;
                toggle[ring_number] <= 1'b0;
            end else begin
                if (fire || !waiting[ring_number] && !arrived) begin
                    waiting[ring_number] <= 1'b0;
                    count_left[ring_number] <= count_limit;
                    count_armed[ring_number] <= count_limit == 12'd1;
                    age_left[ring_number] <= age_limit;
                end else begin
                    if (arrived) begin
                        waiting[ring_number] <= 1'b1;
                        count_left[ring_number] <= count_left[ring_number] - 12'd1;
                        count_armed[ring_number] <= count_limit != 12'd0 && count_left[ring_number] == 12'd2;
                    end
                    if (tick && waiting[ring_number] && age_left[ring_number] != 10'd0)
                        age_left[ring_number] <= age_left[ring_number] - 10'd1;
                end

                // hold each level for four cycles, so host100 samples every change
                if (interrupt_hold[ring_number] != 2'd0)
                    interrupt_hold[ring_number] <= interrupt_hold[ring_number] - 2'd1;
                if (interrupt_pending[ring_number] && interrupt_hold[ring_number] == 2'd0) begin
                    toggle[ring_number] <= !toggle[ring_number];
                    interrupt_hold[ring_number] <= 2'd3;
                    interrupt_pending[ring_number] <= fire;
                end else if (fire) begin
                    interrupt_pending[ring_number] <= 1'b1;
                end
            end
        end
    end

    assign interrupt_toggle = toggle;

    generate
        for (g = 0; g < 16; g = g + 1) begin : producer_out
            assign cring_producer[16 * g +: 16] = visible_count[g];
        end
    endgenerate

`ifndef SYNTHESIS
    always @(posedge core_clock)
        if (!core_reset && x_valid != 4'd0 && fence_count == 6'd32 && !fence_pop)
            $display("%m: ERROR fence FIFO overflow at %0t", $time);

    // A reservation stays within what the writer netted for the claim.
    reg [1:0] allowed [0:1];
    reg [3:0] allowed_queue [0:1];
    always @(posedge core_clock) begin
        allowed[0] <= lane0_claim_valid ? offer0 : 2'd0;
        allowed[1] <= lane1_claim_valid ? offer1 : 2'd0;
        allowed_queue[0] <= lane0_claim_queue;
        allowed_queue[1] <= lane1_claim_queue;
        if (!core_reset && lane0_reserve_valid &&
            (lane0_reserve_count > allowed[0] || lane0_reserve_queue != allowed_queue[0]))
            $display("%m: ERROR lane 0 reserved %0d on queue %0d beyond its claim at %0t",
                     lane0_reserve_count, lane0_reserve_queue, $time);
        if (!core_reset && lane1_reserve_valid &&
            (lane1_reserve_count > allowed[1] || lane1_reserve_queue != allowed_queue[1]))
            $display("%m: ERROR lane 1 reserved %0d on queue %0d beyond its claim at %0t",
                     lane1_reserve_count, lane1_reserve_queue, $time);
    end
`endif

endmodule

`default_nettype wire

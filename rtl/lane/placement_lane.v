// Placement lane
`default_nettype none

module placement_lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         reset,

    input  wire [79:0]  queue_buffer_log2,
    input  wire [63:0]  queue_stride_log2,
    input  wire [7:0]   msg_timeout,
    // IDLE_TIMEOUT is at most 14 units and the stamps end at tick[11], so
    // the upper bits of both are unused.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   idle_timeout,
    input  wire [15:0]  tick,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         sweep_enable,

    input  wire         pkt_valid,
    output wire         pkt_ready,
    input  wire [1:0]   pkt_port,
    input  wire [11:0]  pkt_connection,
    input  wire [31:0]  pkt_msn,
    input  wire [15:0]  pkt_offset,
    input  wire [16:0]  pkt_length,
    input  wire [10:0]  pkt_payload_length,
    input  wire [10:0]  pkt_frame_pointer,
    input  wire [1:0]   pkt_flags,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [1:0]   cmd_opcode,
    input  wire [11:0]  cmd_connection,
    input  wire [3:0]   cmd_queue,
    output reg          cmd_done_valid,
    output reg  [1:0]   cmd_done_status,
    output reg  [191:0] cmd_done_context,

    input  wire         inject_arm,
    input  wire [11:0]  inject_connection,
    input  wire         inject_double,
    output reg          inject_done,

    input  wire         out_space,

    output wire [3:0]   claim_early_queue,
    output reg          claim_next_valid,
    output reg          claim_next_pop,
    output reg  [3:0]   claim_next_queue,
    output reg          claim_valid,
    output reg  [3:0]   claim_queue,
    output reg  [1:0]   claim_records,
    output reg          claim_pop,
    output reg          claim_close,
    output reg          claim_void,
    input  wire         pop_available,
    input  wire [1:0]   slots_available,
    input  wire [1:0]   slots_after_one,
    input  wire [1:0]   slots_after_two,
    input  wire [1:0]   lane0_claim_records,
    input  wire         lane0_claim_pop,
    input  wire         lane0_claim_close,
    input  wire         lane0_claim_void,
    input  wire         lane0_pop_available,
    output reg          pop_valid,
    output reg  [3:0]   pop_queue,
    input  wire [16:0]  pop_buffer,
    output reg          reserve_valid,
    output reg  [3:0]   reserve_queue,
    output reg  [1:0]   reserve_count,

    output reg          move_valid,
    output reg  [1:0]   move_port,
    output reg  [10:0]  move_frame_pointer,
    output reg  [10:0]  move_length,
    output reg  [28:0]  move_address,
    output reg          move_pop,
    output reg          move_record,

    output reg          record_valid,
    output reg  [127:0] record_data,
    output reg          record_pop,
    output reg  [3:0]   record_queue,
    output reg          record2_valid,
    output reg  [127:0] record2_data,
    output reg          record2_pop,

    output reg          nak_valid,
    output reg  [2:0]   nak_reason,
    output reg  [1:0]   nak_port,
    output reg  [11:0]  nak_connection,
    output reg  [31:0]  nak_msn,
    output reg  [15:0]  nak_offset,
    output reg  [16:0]  nak_length,
    output reg  [10:0]  nak_payload_length,
    output reg  [31:0]  nak_base,

    output reg          ack_valid,
    output reg  [11:0]  ack_connection,
    output reg  [31:0]  ack_base,
    output reg  [63:0]  ack_bitmap,
    output reg          ack_request,

    output reg          stat_valid,
    output reg  [11:0]  stat_connection,
    output reg  [3:0]   stat_event,

    output reg          ecc_corrected,
    output reg          ecc_uncorrected,
    output reg  [11:0]  ecc_connection,

    output wire         table_ready
);

    // operation kinds
    localparam [2:0] KIND_PACKET     = 3'd0;
    localparam [2:0] KIND_EXPIRE     = 3'd1;
    localparam [2:0] KIND_HOST       = 3'd2;
    localparam [2:0] KIND_SWEEP_CONN = 3'd3;
    localparam [2:0] KIND_SWEEP_SET  = 3'd4;

    localparam [1:0] HOST_OPEN        = 2'd0;
    localparam [1:0] HOST_CLOSE       = 2'd1;
    localparam [1:0] HOST_READ        = 2'd2;
    localparam [1:0] HOST_FORCE_CLOSE = 2'd3;

    localparam [1:0] DONE    = 2'd0;
    localparam [1:0] RETRY   = 2'd1;
    localparam [1:0] REFUSED = 2'd2;

    localparam [1:0] STATE_CLOSED = 2'd0;
    localparam [1:0] STATE_OPEN   = 2'd1;
    localparam [1:0] STATE_ERROR  = 2'd2;
    localparam [1:0] STATE_DRAIN  = 2'd3;

    // idle age in 256-tick units that ends the drain of a closed connection
    localparam [3:0] DRAIN_UNITS = 4'd2;

    localparam [2:0] NAK_WINDOW    = 3'd1;
    localparam [2:0] NAK_SET_FULL  = 3'd2;
    localparam [2:0] NAK_NO_BUFFER = 3'd3;
    localparam [2:0] NAK_RING_FULL = 3'd4;
    localparam [2:0] NAK_CLOSED    = 3'd5;
    localparam [2:0] NAK_ECC       = 3'd6;

    localparam [1:0] TYPE_MESSAGE   = 2'd0;
    localparam [1:0] TYPE_CLOSE     = 2'd1;
    localparam [1:0] TYPE_CONN_LOST = 2'd2;

    localparam [3:0] STATUS_OK      = 4'd0;
    localparam [3:0] STATUS_TIMEOUT = 4'd1;
    localparam [3:0] STATUS_LOST    = 4'd2;
    localparam [3:0] STATUS_LENGTH  = 4'd3;
    localparam [3:0] STATUS_ECC     = 4'd4;
    localparam [3:0] STATUS_FORCED  = 4'd5;

    // statistics events, a NAK is 3 + its reason
    localparam [3:0] EVENT_ACCEPTED     = 4'd0;
    localparam [3:0] EVENT_STALE        = 4'd1;
    localparam [3:0] EVENT_DUPLICATE    = 4'd2;
    localparam [3:0] EVENT_INCONSISTENT = 4'd3;
    localparam [3:0] EVENT_TIMEOUT      = 4'd10;
    localparam [3:0] EVENT_LOST         = 4'd11;
    localparam [3:0] EVENT_LENGTH       = 4'd12;

    // operation fields
    localparam OP_KIND      = 0;
    localparam OP_HOST      = 3;
    localparam OP_QUEUE     = 5;
    localparam OP_CONN      = 9;
    localparam OP_MSN       = 21;
    localparam OP_SET       = 53;
    localparam OP_PORT      = 61;
    localparam OP_OFFSET    = 63;
    localparam OP_LENGTH    = 79;
    localparam OP_LENGTH_M1 = 96;
    localparam OP_REMAINING = 113;
    localparam OP_PAYLOAD   = 130;
    localparam OP_POINTER   = 141;
    localparam OP_FLAGS     = 152;
    localparam OP_SINGLE    = 154;
    localparam OP_CONN_LOCK = 155;
    localparam OP_SET_LOCK  = 156;
    localparam OP_WIDTH     = 157;

    localparam [0:0] LANE_BIT = LANE;

    // Packets and host commands take stage I first. The sweep and its
    // EXPIREs use the slots they leave free, and after 16 cycles without
    // either, one of them takes the next slot ahead of packets. The operation
    // in I then waits at most seven cycles for A..W to drain, so one issues
    // at least once every 24 cycles while out_space is 1.
    localparam [5:0] BACKGROUND_URGENT = 6'd16;

    // Keep EXPIREs at least 48 cycles apart, so that at most one TIMEOUT or
    // LOST record can slip in between a frame's end and the record of the
    // packet that completes its message.
    localparam [5:0] EXPIRE_SPACING = 6'd48;

    // MSN bits 7..0 rotated left by c[3:1], XOR c[11:4], so that two
    // connections that advance in step share a set for a few MSNs only
    function [7:0] overflow_set;
        input [11:1] connection;
        input [7:0]  msn;
        begin
            overflow_set = (msn << connection[3:1] | msn >> (4'd8 - {1'b0, connection[3:1]})) ^
                           connection[11:4];
        end
    endfunction

    function slots_cover;
        input [1:0] available;
        input [1:0] needed;
        begin
            slots_cover = available >= needed;
        end
    endfunction

    function [127:0] completion_record;
        input [1:0]  record_type;
        input [3:0]  status;
        input [3:0]  queue;
        input [11:0] connection;
        input [31:0] word1;
        input [31:0] word2;
        input [31:0] word3;
        begin
            completion_record = {word3, word2, word1,
                                 9'd0, connection, queue, status, record_type, 1'b0};
        end
    endfunction

    integer i;
    genvar g;
    genvar b;

    // ------------------------------------------------------------------
    // Reset walk

    // Writes zero words, which are valid codewords of CLOSED contexts and free
    // entries, to all 2,048 addresses. Inputs stay not ready until it ends.
    reg        walk_active;
    reg [10:0] walk_address;
    always @(posedge clk) begin
        if (reset) begin
            walk_active <= 1'b1;
            walk_address <= 11'd0;
        end else if (walk_active) begin
            walk_address <= walk_address + 11'd1;
            if (walk_address == 11'd2047)
                walk_active <= 1'b0;
        end
    end

    assign table_ready = !reset && !walk_active;

    // An age (now - stamp) mod 256 reaches the timeout T when the stamp is
    // at most now - T (stamp not above now) or now + 256 - T (stamp above
    // now). The limit is registered with the tick, so each test is one
    // compare. Bit 8 of the limit is set when now >= T. The hold limit is
    // the same test against T + 1, for stamps older than T.
    reg [11:0] tick_now;
    reg [8:0]  message_limit;
    reg [8:0]  hold_limit;
    reg [4:0]  idle_limit;
    always @(posedge clk) begin
        tick_now <= tick[11:0];
        message_limit <= {1'b1, tick[7:0]} - {1'b0, msg_timeout};
        hold_limit <= {1'b1, tick[7:0]} - {1'b0, msg_timeout} - 9'd1;
        idle_limit <= {1'b1, tick[11:8]} - {1'b0, idle_timeout[3:0]};
    end

    function stamp_expired;
        input [7:0] stamp;
        input [7:0] now;
        input [8:0] limit;
        begin
            stamp_expired = stamp <= now ? limit[8] && stamp <= limit[7:0] :
                                           limit[8] || stamp <= limit[7:0];
        end
    endfunction

    function idle_expired;
        input [3:0] stamp;
        input [3:0] now;
        input [4:0] limit;
        begin
            idle_expired = stamp <= now ? limit[4] && stamp <= limit[3:0] :
                                          limit[4] || stamp <= limit[3:0];
        end
    endfunction

    // ------------------------------------------------------------------
    // Issue candidates

    wire issue;
    wire [3:0] grant;
    reg  i_valid;

    // hold one packet
    reg                pkt_hold_valid;
    reg [OP_WIDTH-1:0] pkt_hold_op;
    assign pkt_ready = !reset && !walk_active && !pkt_hold_valid;

    wire [16:0] pkt_first_remaining = pkt_length - {6'd0, pkt_payload_length};
    wire        pkt_single = pkt_offset == 16'd0 && pkt_first_remaining == 17'd0;

    always @(posedge clk) begin
        if (reset)
            pkt_hold_valid <= 1'b0;
        else if (pkt_valid && pkt_ready)
            pkt_hold_valid <= 1'b1;
        else if (grant[2])
            pkt_hold_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (pkt_valid && pkt_ready)
            pkt_hold_op <= {1'b1, 1'b1, pkt_single, pkt_flags, pkt_frame_pointer,
                            pkt_payload_length, pkt_first_remaining, pkt_length - 17'd1,
                            pkt_length, pkt_offset, pkt_port,
                            overflow_set(pkt_connection[11:1], pkt_msn[7:0]), pkt_msn,
                            pkt_connection, 4'd0, 2'd0, KIND_PACKET};
    end

    // hold one host command
    reg        cmd_hold_valid;
    reg [1:0]  cmd_hold_opcode;
    reg [11:0] cmd_hold_connection;
    reg [3:0]  cmd_hold_queue;
    reg        cmd_hold_check;
    reg [31:0] cmd_hold_base;
    reg [7:0]  cmd_hold_set;
    reg        close_pending;
    reg [1:0]  close_turns;
    wire       close_again;
    wire       close_answered;
    wire [11:1] close_again_connection;
    wire [31:0] close_again_base;
    assign cmd_ready = !reset && !walk_active && !cmd_hold_valid && !close_pending;

    // A CLOSE learns base, and so the overflow set it must read, only from
    // the context. It passes once on the connection, then again on the
    // connection and the set of (c, base), and once more if base has moved.
    // A third pass that finds base moved answers RETRY, because packets of
    // the connection can move base between any two passes for as long as
    // they arrive. No command is taken until the CLOSE answers.
    always @(posedge clk) begin
        if (reset) begin
            cmd_hold_valid <= 1'b0;
            close_pending <= 1'b0;
            close_turns <= 2'd0;
        end else begin
            if (cmd_valid && cmd_ready)
                close_turns <= 2'd0;
            else if (close_again)
                close_turns <= close_turns + 2'd1;

            if (cmd_valid && cmd_ready || close_again)
                cmd_hold_valid <= 1'b1;
            else if (grant[1])
                cmd_hold_valid <= 1'b0;

            if (grant[1] && cmd_hold_opcode == HOST_CLOSE)
                close_pending <= 1'b1;
            else if (close_answered)
                close_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (cmd_valid && cmd_ready) begin
            cmd_hold_opcode <= cmd_opcode;
            cmd_hold_connection <= cmd_connection;
            cmd_hold_queue <= cmd_queue;
        end
        if (cmd_valid && cmd_ready || close_again)
            cmd_hold_check <= close_again;
        if (close_again) begin
            cmd_hold_base <= close_again_base;
            cmd_hold_set <= overflow_set(close_again_connection, close_again_base[7:0]);
        end
    end

    // expire requests from the sweep
    wire        push_valid;
    wire [11:0] push_connection;
    wire [31:0] push_msn;
    wire [7:0]  push_set;
    wire        push_base;
    wire        expire_valid;
    wire [11:0] expire_connection;
    wire [31:0] expire_msn;
    wire [7:0]  expire_set;
    wire        expire_base;
    wire        expire_room;
    wire        expire_room_next;

    // The queue pops one cycle after its head enters I, so the pop leaves
    // the issue path. The head is not offered again in that cycle.
    reg expire_taken;
    always @(posedge clk) begin
        if (reset)
            expire_taken <= 1'b0;
        else
            expire_taken <= grant[0];
    end

    lane_expire_queue expire_queue (
        .clk             (clk),
        .reset           (reset),
        .push_valid      (push_valid),
        .push_connection (push_connection),
        .push_msn        (push_msn),
        .push_set        (push_set),
        .push_base       (push_base),
        .head_valid      (expire_valid),
        .head_connection (expire_connection),
        .head_msn        (expire_msn),
        .head_set        (expire_set),
        .head_base       (expire_base),
        .pop             (expire_taken),
        .room            (expire_room),
        .room_next       (expire_room_next)
    );

    wire       set_again;
    wire [7:0] set_again_index;
    wire [3:0] set_again_ways;

    // Sweep eight connections, then one overflow set. A set that had more
    // than one expired way is visited again at the next set turn, because
    // each visit re-issues one way. The revisit looks only at the ways not
    // yet queued, so a way whose EXPIRE finds the ring of its queue full
    // cannot hold the set sweep on its set. A set turn waits until the
    // previous set read has left W, so that its revisit is never replaced
    // by a later one.
    reg [10:0] sweep_connection;
    reg [7:0]  sweep_set;
    reg [3:0]  sweep_set_ways;
    reg        sweep_set_turn;
    reg        set_read_busy;
    reg        w_sweep_set;
    wire       sweep_blocked = sweep_set_turn && set_read_busy;
    reg [5:0]  background_wait;
    reg        background_taken;
    reg        foreground_hold;
    reg [5:0]  expire_gap;
    reg        sweep_before_expire;

    wire expire_spaced = expire_gap == EXPIRE_SPACING;
    wire expire_ready = expire_valid && !expire_taken && expire_spaced;
    wire expire_due_next = expire_gap >= EXPIRE_SPACING - 6'd1 && (expire_valid || push_valid);

    // The urgent holds are registered from background_wait and the next
    // state of the queue, so stage I meets one flip-flop for each. The grant
    // is left out to keep it off this path, and background_taken ends the
    // packet hold in the cycle after a background grant instead. A hold with
    // no background operation ready only loses that cycle.
    always @(posedge clk) begin
        if (reset) begin
            background_wait <= 6'd0;
            background_taken <= 1'b0;
            foreground_hold <= 1'b0;
            expire_gap <= EXPIRE_SPACING;
            sweep_before_expire <= 1'b0;
        end else begin
            background_taken <= grant[0] || grant[3];
            foreground_hold <= background_wait >= BACKGROUND_URGENT - 6'd1 &&
                               (sweep_enable && expire_room_next && !sweep_blocked ||
                                expire_due_next);
            sweep_before_expire <= sweep_enable && background_wait >= BACKGROUND_URGENT - 6'd1 &&
                                   expire_room_next && !sweep_blocked;
            if (grant[0] || grant[3])
                background_wait <= 6'd0;
            else if (!sweep_enable && !expire_valid)
                background_wait <= 6'd0;
            else if (background_wait != 6'd63)
                background_wait <= background_wait + 6'd1;
            if (grant[0])
                expire_gap <= 6'd0;
            else if (!expire_spaced)
                expire_gap <= expire_gap + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            sweep_connection <= 11'd0;
            sweep_set <= 8'd0;
            sweep_set_ways <= 4'hf;
            sweep_set_turn <= 1'b0;
        end else begin
            if (grant[3]) begin
                if (sweep_set_turn) begin
                    sweep_set <= set_again ? set_again_index : sweep_set + 8'd1;
                    sweep_set_ways <= set_again ? set_again_ways : 4'hf;
                    sweep_set_turn <= 1'b0;
                end else begin
                    sweep_connection <= sweep_connection + 11'd1;
                    sweep_set_turn <= sweep_connection[2:0] == 3'd7;
                end
            end
            if (set_again && !(grant[3] && sweep_set_turn)) begin
                sweep_set <= set_again_index;
                sweep_set_ways <= set_again_ways;
            end
        end
    end

    // an EXPIRE of a base marks itself in the host command field
    wire [OP_WIDTH-1:0] expire_op = {1'b1, 1'b1, 1'b0, 2'd0, 11'd0, 11'd0, 17'd0, 17'd0, 17'd0,
                                     16'd0, 2'd0, expire_set, expire_msn, expire_connection,
                                     4'd0, 1'b0, expire_base, KIND_EXPIRE};
    wire [OP_WIDTH-1:0] host_op = {cmd_hold_check, 1'b1, 1'b0, 2'd0, 11'd0, 11'd0, 17'd0, 17'd0,
                                   17'd0, 16'd0, 2'd0, cmd_hold_set, cmd_hold_base,
                                   cmd_hold_connection, cmd_hold_queue, cmd_hold_opcode, KIND_HOST};
    wire [OP_WIDTH-1:0] sweep_op = sweep_set_turn ?
        {1'b1, 1'b0, 1'b0, 2'd0, 11'd0, 11'd0, 17'd0, 17'd0, 17'd0, 16'd0, 2'd0,
         sweep_set, 32'd0, 12'd0, sweep_set_ways, 2'd0, KIND_SWEEP_SET} :
        {1'b0, 1'b1, 1'b0, 2'd0, 11'd0, 11'd0, 17'd0, 17'd0, 17'd0, 16'd0, 2'd0,
         8'd0, 32'd0, sweep_connection, LANE_BIT, 4'd0, 2'd0, KIND_SWEEP_CONN};

    // ------------------------------------------------------------------
    // Stage I: priority, interlock and issue

    reg                a_valid,  r1_valid, r2_valid, e_valid, c1_valid, c2_valid, w_valid;
    reg [OP_WIDTH-1:0] i_op, a_op, r1_op,  r2_op,    e_op,    c1_op,    c2_op;
    reg [11:0]         w_conn;
    reg [7:0]          w_set;

    wire [OP_WIDTH-1:0] candidate_op;

    // take host command, packet, EXPIRE and sweep into I, in that order
    // unless an urgent hold lets a background operation go first
    wire foreground_off = foreground_hold && !background_taken;
    wire [3:0] candidate_valid = {sweep_enable && expire_room && !sweep_blocked,
                                  pkt_hold_valid && !foreground_off,
                                  cmd_hold_valid && !foreground_off,
                                  expire_ready && !sweep_before_expire &&
                                  (foreground_off || !pkt_hold_valid && !cmd_hold_valid)};
    wire [3:0] candidate_first = candidate_valid & (~candidate_valid + 4'd1);
    wire       i_load = !i_valid || issue;
    assign grant = i_load ? candidate_first : 4'd0;

    assign candidate_op = ({OP_WIDTH{candidate_first[0]}} & expire_op) |
                                       ({OP_WIDTH{candidate_first[1]}} & host_op) |
                                       ({OP_WIDTH{candidate_first[2]}} & pkt_hold_op) |
                                       ({OP_WIDTH{candidate_first[3]}} & sweep_op);

    always @(posedge clk) begin
        if (reset)
            i_valid <= 1'b0;
        else if (i_load)
            i_valid <= candidate_valid != 4'd0;
    end

    always @(posedge clk) begin
        if (i_load)
            i_op <= candidate_op;
    end

    // An operation in I holds while any older operation in A..W has its
    // connection or overflow set, and set readers keep two cycles apart for
    // the two-cycle set read. The test is made one cycle ahead against the
    // operations that will be in A..W: the one leaving I now and those in
    // A..C2. It is made for both the held operation and the candidate.
    function collides;
        input [OP_WIDTH-1:0] younger;
        input                older_valid;
        input [OP_WIDTH-1:0] older;
        begin
            collides = older_valid && (
                (younger[OP_CONN_LOCK] && older[OP_CONN_LOCK] &&
                 younger[OP_CONN + 1 +: 11] == older[OP_CONN + 1 +: 11]) ||
                (younger[OP_SET_LOCK] && older[OP_SET_LOCK] &&
                 younger[OP_SET +: 8] == older[OP_SET +: 8]));
        end
    endfunction

    wire [5:0] staying_valid = {c2_valid, c1_valid, e_valid, r2_valid, r1_valid, a_valid};
    wire [6*OP_WIDTH-1:0] staying_op = {c2_op, c1_op, e_op, r2_op, r1_op, a_op};
    wire [4*OP_WIDTH-1:0] source_op = {sweep_op, pkt_hold_op, host_op, expire_op};
    wire [5:0] held_collides;
    wire [3:0] source_collides;
    wire [3:0] source_after_held;
    generate
        for (b = 0; b < 6; b = b + 1) begin : interlock
            assign held_collides[b] = collides(i_op, staying_valid[b],
                                               staying_op[b * OP_WIDTH +: OP_WIDTH]);
        end
        for (g = 0; g < 4; g = g + 1) begin : source_interlock
            wire [OP_WIDTH-1:0] source = source_op[g * OP_WIDTH +: OP_WIDTH];
            wire [5:0] hits;
            for (b = 0; b < 6; b = b + 1) begin : stage
                assign hits[b] = collides(source, staying_valid[b],
                                          staying_op[b * OP_WIDTH +: OP_WIDTH]);
            end
            assign source_collides[g] = hits != 6'd0;
            assign source_after_held[g] = collides(source, 1'b1, i_op) ||
                                          (source[OP_SET_LOCK] && i_op[OP_SET_LOCK]);
        end
    endgenerate

    reg i_blocked;
    always @(posedge clk) begin
        if (i_load)
            i_blocked <= (candidate_first & source_collides) != 4'd0 ||
                         (issue && (candidate_first & source_after_held) != 4'd0);
        else
            i_blocked <= held_collides != 6'd0;
    end

    assign issue = i_valid && !i_blocked && out_space && !walk_active;

    wire [10:0] issue_index = i_op[OP_CONN + 1 +: 11];
    wire [7:0]  issue_set = i_op[OP_SET +: 8];
    wire        issue_connection = issue && i_op[OP_CONN_LOCK];
    wire        issue_set_read = issue && i_op[OP_SET_LOCK];

    // ------------------------------------------------------------------
    // Pipeline of operations

    always @(posedge clk) begin
        if (reset) begin
            a_valid <= 1'b0;
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
            e_valid <= 1'b0;
            c1_valid <= 1'b0;
            c2_valid <= 1'b0;
            w_valid <= 1'b0;
        end else begin
            a_valid <= issue;
            r1_valid <= a_valid;
            r2_valid <= r1_valid;
            e_valid <= r2_valid;
            c1_valid <= e_valid;
            c2_valid <= c1_valid;
            w_valid <= c2_valid;
        end
    end

    // free the set turn once the set read in flight is in W
    always @(posedge clk) begin
        if (reset)
            set_read_busy <= 1'b0;
        else if (grant[3] && sweep_set_turn)
            set_read_busy <= 1'b1;
        else if (w_valid && w_sweep_set)
            set_read_busy <= 1'b0;
    end

    always @(posedge clk) begin
        a_op <= i_op;
        r1_op <= a_op;
        r2_op <= r1_op;
        e_op <= r2_op;
        c1_op <= e_op;
        c2_op <= c1_op;
        w_conn <= c2_op[OP_CONN +: 12];
        w_set <= c2_op[OP_SET +: 8];
        w_sweep_set <= c2_op[OP_KIND +: 3] == KIND_SWEEP_SET;
    end

    // ------------------------------------------------------------------
    // Memories

    // Context: 24 EBRs of 2048x9 holding three codewords, six address groups.
    // Home table: 16 EBRs of 2048x9 holding two codewords, four groups.
    // Overflow table: 8 EBRs of 512x36 at {set, codeword}, EBRs 2w and 2w+1
    // holding way w, so a set is read in two cycles.
    // Every group has its own address registers so each can sit at its EBRs.
    // The keep attribute on their processes stops yosys merging the copies.
    wire [215:0] context_read_data;
    wire [143:0] home_read_data;
    wire [287:0] overflow_read_data;

    reg [215:0] context_write_data;
    reg [143:0] home_write_data;
    reg [71:0]  overflow_write_data;

    wire [10:0] write_index;
    wire        context_write;
    wire        home_write;

    generate
        for (g = 0; g < 6; g = g + 1) begin : context_group
            reg [10:0] read_address;
            reg        read_enable;
            reg [10:0] write_address;
            reg        write_enable;

            (* keep *) always @(posedge clk) begin
                read_address <= issue_index;
                read_enable <= issue_connection;
                write_address <= write_index;
                write_enable <= context_write;
            end

            for (b = 0; b < 4; b = b + 1) begin : bank
                ebr_sdp #(.ADDRESS_WIDTH(11), .DATA_WIDTH(9)) ram (
                    .clk           (clk),
                    .write_enable  (write_enable),
                    .write_address (write_address),
                    .write_data    (context_write_data[(4 * g + b) * 9 +: 9]),
                    .read_enable   (read_enable),
                    .read_address  (read_address),
                    .read_data     (context_read_data[(4 * g + b) * 9 +: 9])
                );
            end
        end

        for (g = 0; g < 4; g = g + 1) begin : home_group
            reg [10:0] read_address;
            reg        read_enable;
            reg [10:0] write_address;
            reg        write_enable;

            (* keep *) always @(posedge clk) begin
                read_address <= issue_index;
                read_enable <= issue_connection;
                write_address <= write_index;
                write_enable <= home_write;
            end

            for (b = 0; b < 4; b = b + 1) begin : bank
                ebr_sdp #(.ADDRESS_WIDTH(11), .DATA_WIDTH(9)) ram (
                    .clk           (clk),
                    .write_enable  (write_enable),
                    .write_address (write_address),
                    .write_data    (home_write_data[(4 * g + b) * 9 +: 9]),
                    .read_enable   (read_enable),
                    .read_address  (read_address),
                    .read_data     (home_read_data[(4 * g + b) * 9 +: 9])
                );
            end
        end
    endgenerate

    // Queue table: one EBR holding the queue that OPEN gave each connection.
    // It is read beside the context and is not part of any codeword, so a
    // double-bit error in the context leaves the queue of the claim intact.
    wire [3:0]  queue_read_data;
    reg  [10:0] queue_read_address;
    reg         queue_read_enable;
    reg  [10:0] queue_write_address;
    reg         queue_write_enable;
    reg  [3:0]  queue_write_data;
    reg         w_queue_write;
    reg  [3:0]  w_queue_value;

    always @(posedge clk) begin
        queue_read_address <= issue_index;
        queue_read_enable <= issue_connection;
        queue_write_address <= write_index;
        queue_write_enable <= walk_active || w_valid && w_queue_write;
        queue_write_data <= walk_active ? 4'd0 : w_queue_value;
    end

    ebr_sdp #(.ADDRESS_WIDTH(11), .DATA_WIDTH(4)) queue_table (
        .clk           (clk),
        .write_enable  (queue_write_enable),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .read_enable   (queue_read_enable),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data)
    );

    // overflow reads: codeword 0 at the end of A, codeword 1 at the end of R1
    wire       overflow_read_first = issue_set_read;
    wire       overflow_read_second = a_valid && a_op[OP_SET_LOCK];
    wire [8:0] overflow_read_next = overflow_read_second ? {a_op[OP_SET +: 8], 1'b1} :
                                                           {issue_set, 1'b0};

    // overflow writes: codeword 0 in WR, codeword 1 one cycle later
    wire [3:0] overflow_write_ways;
    wire [8:0] overflow_write_next;

    generate
        for (g = 0; g < 2; g = g + 1) begin : overflow_group
            reg [8:0] read_address;
            reg       read_enable;
            reg [8:0] write_address;
            reg [1:0] write_enable;

            (* keep *) always @(posedge clk) begin
                read_address <= overflow_read_next;
                read_enable <= overflow_read_first || overflow_read_second;
                write_address <= overflow_write_next;
                write_enable <= overflow_write_ways[2 * g +: 2];
            end

            for (b = 0; b < 4; b = b + 1) begin : bank
                ebr_sdp #(.ADDRESS_WIDTH(9), .DATA_WIDTH(36)) ram (
                    .clk           (clk),
                    .write_enable  (write_enable[b / 2]),
                    .write_address (write_address),
                    .write_data    (overflow_write_data[(b % 2) * 36 +: 36]),
                    .read_enable   (read_enable),
                    .read_address  (read_address),
                    .read_data     (overflow_read_data[(4 * g + b) * 36 +: 36])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Stages R1, R2: collect the words and compute their syndromes

    // Codeword 1 of the overflow ways reaches R2 straight from its EBR, so
    // its whole check waits for E.
    reg [215:0] r2_context_raw;
    reg [143:0] r2_home_raw;
    reg [287:0] r2_overflow_first, e_overflow_second;
    reg [191:0] e_context_stored;
    reg [127:0] e_home_stored;
    reg [255:0] e_first_stored;
    reg [23:0]  e_context_syndrome;
    reg [15:0]  e_home_syndrome;
    reg [31:0]  e_first_syndrome;
    reg [3:0]   r2_queue;
    reg [3:0]   e_queue;

    wire [23:0] r2_context_syndrome;
    wire [15:0] r2_home_syndrome;
    wire [31:0] r2_first_syndrome;

    // each instance uses one step of the code
    /* verilator lint_off PINCONNECTEMPTY */
    generate
        for (g = 0; g < 3; g = g + 1) begin : context_check
            secded_72_64 code (
                .encode_data      (64'd0),
                .encode_word      (),
                .check_word       (r2_context_raw[72 * g +: 72]),
                .check_syndrome   (r2_context_syndrome[8 * g +: 8]),
                .correct_stored   (64'd0),
                .correct_syndrome (8'd0),
                .correct_data     (),
                .correct_single   (),
                .correct_double   ()
            );
        end

        for (g = 0; g < 2; g = g + 1) begin : home_check
            secded_72_64 code (
                .encode_data      (64'd0),
                .encode_word      (),
                .check_word       (r2_home_raw[72 * g +: 72]),
                .check_syndrome   (r2_home_syndrome[8 * g +: 8]),
                .correct_stored   (64'd0),
                .correct_syndrome (8'd0),
                .correct_data     (),
                .correct_single   (),
                .correct_double   ()
            );
        end

        for (g = 0; g < 4; g = g + 1) begin : way_check
            secded_72_64 code (
                .encode_data      (64'd0),
                .encode_word      (),
                .check_word       (r2_overflow_first[72 * g +: 72]),
                .check_syndrome   (r2_first_syndrome[8 * g +: 8]),
                .correct_stored   (64'd0),
                .correct_syndrome (8'd0),
                .correct_data     (),
                .correct_single   (),
                .correct_double   ()
            );
        end
    endgenerate
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk) begin
        r2_context_raw <= context_read_data;
        e_context_stored <= {r2_context_raw[207:144], r2_context_raw[135:72], r2_context_raw[63:0]};
        e_context_syndrome <= r2_context_syndrome;
        r2_home_raw <= home_read_data;
        e_home_stored <= {r2_home_raw[135:72], r2_home_raw[63:0]};
        e_home_syndrome <= r2_home_syndrome;
        r2_overflow_first <= overflow_read_data;
        e_first_stored <= {r2_overflow_first[279:216], r2_overflow_first[207:144],
                           r2_overflow_first[135:72], r2_overflow_first[63:0]};
        e_first_syndrome <= r2_first_syndrome;
        e_overflow_second <= overflow_read_data;
        r2_queue <= queue_read_data;
        e_queue <= r2_queue;
    end

    // ------------------------------------------------------------------
    // Stage E: correct, then compare tags

    wire [191:0] e_context;
    wire [2:0]   e_context_corrected, e_context_bad;
    wire [127:0] e_home;
    wire [1:0]   e_home_corrected, e_home_bad;
    wire [511:0] e_way;
    wire [7:0]   e_way_corrected, e_way_bad;

    /* verilator lint_off PINCONNECTEMPTY */
    generate
        for (g = 0; g < 3; g = g + 1) begin : context_correct
            secded_72_64 code (
                .encode_data      (64'd0),
                .encode_word      (),
                .check_word       (72'd0),
                .check_syndrome   (),
                .correct_stored   (e_context_stored[64 * g +: 64]),
                .correct_syndrome (e_context_syndrome[8 * g +: 8]),
                .correct_data     (e_context[64 * g +: 64]),
                .correct_single   (e_context_corrected[g]),
                .correct_double   (e_context_bad[g])
            );
        end

        for (g = 0; g < 2; g = g + 1) begin : home_correct
            secded_72_64 code (
                .encode_data      (64'd0),
                .encode_word      (),
                .check_word       (72'd0),
                .check_syndrome   (),
                .correct_stored   (e_home_stored[64 * g +: 64]),
                .correct_syndrome (e_home_syndrome[8 * g +: 8]),
                .correct_data     (e_home[64 * g +: 64]),
                .correct_single   (e_home_corrected[g]),
                .correct_double   (e_home_bad[g])
            );
        end

        for (g = 0; g < 4; g = g + 1) begin : way_correct
            wire [7:0] second_syndrome;
            secded_72_64 first (
                .encode_data      (64'd0),
                .encode_word      (),
                .check_word       (72'd0),
                .check_syndrome   (),
                .correct_stored   (e_first_stored[64 * g +: 64]),
                .correct_syndrome (e_first_syndrome[8 * g +: 8]),
                .correct_data     (e_way[128 * g +: 64]),
                .correct_single   (e_way_corrected[2 * g]),
                .correct_double   (e_way_bad[2 * g])
            );
            secded_72_64 second (
                .encode_data      (64'd0),
                .encode_word      (),
                .check_word       (e_overflow_second[72 * g +: 72]),
                .check_syndrome   (second_syndrome),
                .correct_stored   (e_overflow_second[72 * g +: 64]),
                .correct_syndrome (second_syndrome),
                .correct_data     (e_way[128 * g + 64 +: 64]),
                .correct_single   (e_way_corrected[2 * g + 1]),
                .correct_double   (e_way_bad[2 * g + 1])
            );
        end
    endgenerate
    /* verilator lint_on PINCONNECTEMPTY */

    // tags of home entry and ways against the operation, base against MSN
    wire [11:0]  e_conn = e_op[OP_CONN +: 12];
    wire [31:0]  e_msn = e_op[OP_MSN +: 32];
    wire [219:0] e_tag = {e_way[385 +: 44], e_way[257 +: 44], e_way[129 +: 44], e_way[1 +: 44],
                          e_home[1 +: 44]};
    wire [4:0]   e_tag_match;
    generate
        for (g = 0; g < 5; g = g + 1) begin : tag_compare
            assign e_tag_match[g] = e_tag[44 * g +: 44] == {e_msn, e_conn};
        end
    endgenerate

    // home entry that holds base, for the in-flight test of a CLOSE
    wire e_home_base = e_home[44:13] == e_context[31:0];

    // Form the claim in E from the corrected context, so that the pool and
    // the writer can register their answers before the operation reaches C2.
    wire [2:0] e_kind = e_op[OP_KIND +: 3];
    wire [1:0] e_host = e_op[OP_HOST +: 2];
    wire       e_open = e_context[165:164] == STATE_OPEN;
    wire       e_lost = e_kind != KIND_SWEEP_SET && (e_context_bad != 3'd0 || e_home_bad != 2'd0);
    wire       e_at_base = e_msn == e_context[31:0];
    wire [5:0] e_d = e_msn[5:0] - e_context[5:0];
    wire       e_claim = e_valid && e_kind != KIND_SWEEP_SET &&
                         (e_lost || !(e_kind == KIND_PACKET && !e_open) &&
                          !(e_kind == KIND_HOST && e_host != HOST_FORCE_CLOSE));

    // A CLOSE under the set lock claims at base. Its test joins the claim
    // last, because the compare with base waits for the correction.
    wire       e_claim_close = e_valid && e_kind == KIND_HOST && e_host == HOST_CLOSE &&
                               e_op[OP_SET_LOCK] && e_at_base;

    // The queue comes from the queue table, so the writer can select the
    // queue's credit a cycle ahead of the claim from a register.
    assign claim_early_queue = e_queue;

    // Bound the records the operation can make. A sweep of a connection
    // makes one only for an idle close or a lost context, and an idle close
    // needs an open connection with a current buffer.
    wire [1:0] e_records = e_kind == KIND_PACKET ? 2'd2 :
                           e_kind != KIND_SWEEP_CONN ? 2'd1 :
                           {1'b0, e_lost || e_open && e_context[96]};

    // Announce the claim while the operation is in C1. An operation that
    // can make no record does not claim, so that it never holds slots that
    // the other lane could take.
    always @(posedge clk) begin
        if (reset) begin
            claim_next_valid <= 1'b0;
            claim_next_pop <= 1'b0;
        end else begin
            claim_next_valid <= e_claim && e_records != 2'd0 || e_claim_close;
            claim_next_pop <= e_claim && e_kind == KIND_PACKET && !e_lost;
        end
        claim_next_queue <= e_queue;
    end

    // Read the queue sizes in E and form the tests that need only the
    // operation and its queue, so that C1 starts from registers.
    wire [13:0] e_full_fill;
    wire [20:0] e_size_mask;
    wire [10:0] e_stride_mask;
    wire [4:0]  e_unit_mask;
    wire [2:0]  e_stride_shift;

    lane_queue_config queue_config (
        .clk               (clk),
        .reset             (reset),
        .queue_buffer_log2 (queue_buffer_log2),
        .queue_stride_log2 (queue_stride_log2),
        .read_queue        (e_queue),
        .full_fill         (e_full_fill),
        .size_mask         (e_size_mask),
        .stride_mask       (e_stride_mask),
        .unit_mask         (e_unit_mask),
        .stride_shift      (e_stride_shift)
    );

    // message size in strides and 64-byte units
    wire [16:0] e_length    = e_op[OP_LENGTH +: 17];
    wire [16:0] e_length_m1 = e_op[OP_LENGTH_M1 +: 17];
    /* verilator lint_off UNUSEDSIGNAL */
    // the low six bits of the rounded length are below one unit
    wire [16:0] e_rounded = e_length + {6'd0, e_stride_mask};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [20:0] e_round_mask = e_size_mask | {10'd0, e_stride_mask};

    reg [13:0] c1_full_fill;
    reg [20:0] c1_size_mask;
    reg [20:0] c1_round_mask;
    reg [10:0] c1_stride_mask;
    reg [4:0]  c1_unit_mask;
    reg [2:0]  c1_stride_shift;
    reg [10:0] c1_units;
    reg        c1_length_bad;
    reg        c1_fresh_exact;

    always @(posedge clk) begin
        c1_full_fill <= e_full_fill;
        c1_size_mask <= e_size_mask;
        c1_round_mask <= e_round_mask;
        c1_stride_mask <= e_stride_mask;
        c1_unit_mask <= e_unit_mask;
        c1_stride_shift <= e_stride_shift;
        c1_units <= e_rounded[16:6] & ~{6'd0, e_unit_mask};
        c1_length_bad <= (e_length_m1 & e_size_mask[16:0]) != 17'd0;
        c1_fresh_exact <= ({4'd0, e_length_m1} | e_round_mask) == 21'h1fffff;
    end

    reg [191:0] c1_context;
    reg         c1_context_corrected;
    reg [2:0]   c1_context_bad;
    reg [127:0] c1_home;
    reg         c1_home_corrected, c1_home_bad;
    reg [511:0] c1_way;
    reg [3:0]   c1_way_corrected, c1_way_bad;
    reg [4:0]   c1_tag_match;
    reg         c1_at_base;
    reg [5:0]   c1_d;
    reg         c1_home_base;

    always @(posedge clk) begin
        c1_context <= {e_context[191:164], e_queue, e_context[159:0]};
        c1_context_corrected <= |e_context_corrected;
        c1_context_bad <= e_context_bad;
        c1_home <= e_home;
        c1_home_corrected <= |e_home_corrected;
        c1_home_bad <= |e_home_bad;
        c1_way <= e_way;
        c1_way_corrected <= {|e_way_corrected[7:6], |e_way_corrected[5:4],
                             |e_way_corrected[3:2], |e_way_corrected[1:0]};
        c1_way_bad <= {|e_way_bad[7:6], |e_way_bad[5:4], |e_way_bad[3:2], |e_way_bad[1:0]};
        c1_tag_match <= e_tag_match;
        c1_at_base <= e_at_base;
        c1_d <= e_d;
        c1_home_base <= e_home_base;
    end

    // ------------------------------------------------------------------
    // Stage C1: window, lookup and sizes

    wire [2:0]  c1_kind      = c1_op[OP_KIND +: 3];
    wire [1:0]  c1_host      = c1_op[OP_HOST +: 2];
    wire [31:0] c1_msn       = c1_op[OP_MSN +: 32];
    wire [15:0] c1_offset    = c1_op[OP_OFFSET +: 16];
    wire [16:0] c1_length    = c1_op[OP_LENGTH +: 17];
    wire [16:0] c1_length_m1 = c1_op[OP_LENGTH_M1 +: 17];
    wire [10:0] c1_payload   = c1_op[OP_PAYLOAD +: 11];

    wire c1_packet     = c1_kind == KIND_PACKET;
    wire c1_host_op    = c1_kind == KIND_HOST;
    wire c1_sweep_set  = c1_kind == KIND_SWEEP_SET;

    wire [31:0] c1_base       = c1_context[31:0];
    wire [63:0] c1_bitmap     = c1_context[95:32];
    wire        c1_c0_valid   = c1_context[96];
    wire [13:0] c1_c0_fill    = c1_context[127:114];
    wire [1:0]  c1_state      = c1_context[165:164];
    wire [5:0]  c1_ahead      = c1_context[171:166];
    wire [7:0]  c1_base_stamp = c1_context[179:172];
    wire [7:0]  c1_high_stamp = c1_context[187:180];
    wire [3:0]  c1_idle_stamp = c1_context[191:188];

    wire c1_open     = c1_state == STATE_OPEN;
    wire c1_closed   = c1_state == STATE_CLOSED;
    wire c1_error    = c1_state == STATE_ERROR;
    wire c1_draining = c1_state == STATE_DRAIN;

    // Window position. The offset in the bitmap comes from E, so that the
    // duplicate test of claim_void starts at a register.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] c1_distance = c1_msn - c1_base;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        c1_behind = c1_distance[31];
    wire        c1_in_window = c1_distance[31:6] == 26'd0;
    wire        c1_duplicate = c1_bitmap[c1_d];

    // Base moves past the completed run that follows it, by the trailing
    // ones of the bitmap with bit 0 set. C1 counts them in a tree and shifts
    // by whole 16-bit groups, and C2 shifts by the rest (0..15).
    wire [63:0] c1_run = c1_bitmap | 64'd1;
    wire [15:0] c1_nibble_full;
    wire [31:0] c1_nibble_ones;
    generate
        for (g = 0; g < 16; g = g + 1) begin : run_nibble
            wire [3:0] bits = c1_run[4 * g +: 4];
            assign c1_nibble_full[g] = bits == 4'hf;
            assign c1_nibble_ones[2 * g +: 2] = !bits[0] ? 2'd0 : !bits[1] ? 2'd1 :
                                               !bits[2] ? 2'd2 : 2'd3;
        end
    endgenerate

    wire [3:0]  c1_group_full;
    wire [15:0] c1_group_ones;
    generate
        for (g = 0; g < 4; g = g + 1) begin : run_group
            wire [3:0] full = c1_nibble_full[4 * g +: 4];
            wire [1:0] first = !full[0] ? 2'd0 : !full[1] ? 2'd1 : !full[2] ? 2'd2 : 2'd3;
            assign c1_group_full[g] = full == 4'hf;
            assign c1_group_ones[4 * g +: 4] = {first, c1_nibble_ones[2 * (4 * g + first) +: 2]};
        end
    endgenerate

    wire [2:0] c1_run_group = !c1_group_full[0] ? 3'd0 : !c1_group_full[1] ? 3'd1 :
                              !c1_group_full[2] ? 3'd2 : !c1_group_full[3] ? 3'd3 : 3'd4;
    wire [3:0] c1_run_rest = c1_run_group[2] ? 4'd0 : c1_group_ones[4 * c1_run_group[1:0] +: 4];
    wire [6:0] c1_advance = {c1_run_group, c1_run_rest};
    wire [63:0] c1_run_coarse = c1_run_group[2] ? 64'd0 : c1_run >> {c1_run_group[1:0], 4'd0};

    // Test for MSNs accepted beyond the run, as ahead > advance, from a
    // zero of the run below ahead. The stamp of the new base then needs no
    // subtraction in C2.
    wire c1_ahead_beyond = (~c1_run & ~({64{1'b1}} << c1_ahead)) != 64'd0;

    // home entry and overflow ways: index 0 is home, 1..4 are ways 0..3
    wire [639:0] c1_entry = {c1_way, c1_home};
    wire [4:0]   c1_entry_bad = {c1_way_bad, c1_home_bad};
    wire [4:0]   c1_entry_live;
    wire [4:0]   c1_match;
    wire [4:0]   c1_entry_done;
    wire [4:0]   c1_entry_over;
    wire [4:0]   c1_entry_other;
    wire [4:0]   c1_entry_expired;
    wire [4:0]   c1_entry_older;
    wire [84:0]  c1_entry_left;

    generate
        for (g = 0; g < 5; g = g + 1) begin : lookup
            wire        valid = c1_entry[128 * g];
            wire [16:0] length = c1_entry[128 * g + 77 +: 17];
            wire [16:0] remaining = c1_entry[128 * g + 94 +: 17];
            wire [7:0]  stamp = c1_entry[128 * g + 111 +: 8];
            wire [17:0] left = {1'b0, remaining} - {7'd0, c1_payload};

            assign c1_entry_live[g] = valid && !c1_entry_bad[g];
            assign c1_match[g] = c1_entry_live[g] && c1_tag_match[g];
            assign c1_entry_left[17 * g +: 17] = left[16:0];
            assign c1_entry_over[g] = left[17];
            assign c1_entry_done[g] = remaining == {6'd0, c1_payload};
            assign c1_entry_other[g] = length != c1_length;
            assign c1_entry_expired[g] = stamp_expired(stamp, tick_now[7:0], message_limit);
            assign c1_entry_older[g] = c1_entry_live[g] &&
                                       stamp_expired(stamp, tick_now[7:0], hold_limit);
        end
    endgenerate

    reg [127:0] c1_hit_entry;
    reg [16:0]  c1_hit_left;
    reg         c1_hit_done, c1_hit_over, c1_hit_expired, c1_hit_older;
    always @* begin
        c1_hit_entry = 128'd0;
        c1_hit_left = 17'd0;
        c1_hit_done = 1'b0;
        c1_hit_over = 1'b0;
        c1_hit_expired = 1'b0;
        c1_hit_older = 1'b0;
        for (i = 0; i < 5; i = i + 1) begin
            c1_hit_entry = c1_hit_entry | (c1_entry[128 * i +: 128] & {128{c1_match[i]}});
            c1_hit_left = c1_hit_left | (c1_entry_left[17 * i +: 17] & {17{c1_match[i]}});
            c1_hit_done = c1_hit_done | (c1_entry_done[i] & c1_match[i]);
            c1_hit_over = c1_hit_over | (c1_entry_over[i] & c1_match[i]);
            c1_hit_expired = c1_hit_expired | (c1_entry_expired[i] & c1_match[i]);
            c1_hit_older = c1_hit_older | (c1_entry_older[i] & c1_match[i]);
        end
    end

    wire       c1_hit = c1_match != 5'd0;
    wire [1:0] c1_hit_way = c1_match[2] ? 2'd1 : c1_match[3] ? 2'd2 : c1_match[4] ? 2'd3 : 2'd0;

    wire [3:0] c1_way_free = ~c1_entry_live[4:1];
    wire [1:0] c1_free_way = c1_way_free[0] ? 2'd0 : c1_way_free[1] ? 2'd1 :
                             c1_way_free[2] ? 2'd2 : 2'd3;

    // sweep of a set: one expired way to re-issue, one damaged way to rewrite
    wire [3:0] c1_way_stale = c1_entry_live[4:1] & c1_entry_expired[4:1];
    wire [3:0] c1_way_damaged = c1_way_corrected | c1_way_bad;
    wire [1:0] c1_damaged_way = c1_way_damaged[0] ? 2'd0 : c1_way_damaged[1] ? 2'd1 :
                                c1_way_damaged[2] ? 2'd2 : 2'd3;

    // The fill is a whole number of strides, so the message fits when
    // fill * 64 + length - 1 has no bit from log2 of the buffer size up, and
    // it fills the buffer when the bits from log2 of the stride up are ones.
    wire [20:0] c1_end = {1'b0, c1_c0_fill, 6'd0} + {4'd0, c1_length_m1};
    wire        c1_fits = c1_c0_valid && (c1_end & c1_size_mask) == 21'd0;
    wire        c1_exact = (c1_end | c1_round_mask) == 21'h1fffff;
    wire [19:0] c1_current_sum = {c1_c0_fill, 6'd0} + {4'd0, c1_offset};

    // timers
    wire c1_base_expired = c1_ahead != 6'd0 &&
        stamp_expired(c1_base_stamp, tick_now[7:0], message_limit);
    wire c1_idle_expired = c1_c0_valid &&
        idle_expired(c1_idle_stamp, tick_now[11:8], idle_limit);
    wire c1_home_holds_base = c1_entry_live[0] && c1_home_base;
    wire [3:0] c1_idle_age = tick_now[11:8] - c1_idle_stamp;
    wire c1_drained = c1_idle_age >= DRAIN_UNITS;

    // a double-bit error in the context or home entry loses the connection
    wire c1_lost = !c1_sweep_set && (c1_context_bad != 3'd0 || c1_home_bad);
    wire c1_lost_record = c1_lost && c1_state != STATE_ERROR;

    // A packet of an OPEN connection read without a double-bit error is
    // live. Its outcome is formed in C2, where the window, duplicate and
    // overrun tests only veto writes and outputs.
    wire c1_window_ok = c1_packet && !c1_lost && c1_open;
    wire c1_p_nak_ecc = c1_packet && (c1_lost || c1_error);
    wire c1_p_closed = c1_packet && !c1_lost && (c1_closed || c1_draining);

    // no free entry for a new message
    wire c1_single = c1_op[OP_SINGLE];
    wire c1_set_full = !c1_single && c1_entry_live[0] && c1_way_free == 4'd0;

    // SWEEP_CONN outcome
    wire c1_sweep_conn = c1_kind == KIND_SWEEP_CONN;
    wire c1_s_idle = c1_sweep_conn && !c1_lost && c1_open && c1_idle_expired;
    wire c1_s_push_home = c1_sweep_conn && !c1_lost && c1_entry_live[0] && c1_entry_expired[0];
    wire c1_s_push_base = c1_sweep_conn && !c1_lost && !c1_s_push_home && c1_open &&
                          c1_base_expired && !c1_home_holds_base;

    // host command outcome
    wire c1_close = c1_host_op && c1_host == HOST_CLOSE;
    wire c1_close_check = c1_close && c1_op[OP_SET_LOCK] && c1_at_base;
    wire c1_in_flight = c1_ahead != 6'd0 || c1_home_holds_base ||
                        c1_close_check && c1_match[4:1] != 4'd0;
    wire c1_close_again = c1_close && !c1_close_check && !c1_lost && c1_open && !c1_in_flight &&
                          close_turns != 2'd2;
    wire c1_h_open = c1_host_op && c1_host == HOST_OPEN && !c1_lost &&
                     (c1_closed || c1_draining && c1_drained);
    wire c1_h_close = c1_close_check && !c1_lost && c1_open && !c1_in_flight;
    wire c1_h_force = c1_host_op && c1_host == HOST_FORCE_CLOSE && !c1_lost &&
                      (c1_open || c1_error && c1_drained);
    wire c1_h_read = c1_host_op && c1_host == HOST_READ && !c1_lost;
    reg [1:0] c1_command_status;
    always @* begin
        case (c1_host)
            HOST_OPEN:
                c1_command_status = c1_h_open ? DONE : c1_draining ? RETRY : REFUSED;
            HOST_CLOSE:
                c1_command_status = !c1_open ? REFUSED : c1_in_flight || !c1_close_check ? RETRY :
                                    DONE;
            HOST_FORCE_CLOSE:
                c1_command_status = c1_h_force ? DONE : c1_error ? RETRY : REFUSED;
            default:
                c1_command_status = DONE;
        endcase
        if (c1_lost)
            c1_command_status = RETRY;
    end

    // one record for a sweep, host command or lost connection
    wire c1_other_record = c1_s_idle || (c1_h_close || c1_h_force && c1_open) && c1_c0_valid ||
                           c1_lost_record;

    // Completion of the message on a hit or on a miss. A payload longer than
    // the bytes still missing only vetoes the operation, and a length error
    // only adds a completion, so C2 applies both and keeps them off this
    // chain.
    wire c1_expire = c1_kind == KIND_EXPIRE;
    wire c1_hit_end = c1_window_ok && c1_hit_done || c1_expire && !c1_lost && c1_hit_expired;
    wire c1_miss_end = c1_window_ok && c1_single ||
                       c1_expire && !c1_lost && c1_open && c1_at_base && c1_base_expired;

    // stamps that a quiet sweep holds, decided in C2
    wire c1_s_hold = c1_sweep_conn && !c1_lost && c1_open && !c1_idle_expired && c1_ahead != 6'd0;
    wire c1_x_hold = c1_expire && c1_op[OP_HOST] && !c1_lost && c1_open && !c1_idle_expired &&
                     c1_ahead != 6'd0 && c1_at_base;
    wire c1_idle_hold = c1_sweep_conn && !c1_lost && (c1_draining || c1_error) &&
                        c1_idle_age > DRAIN_UNITS;

    // window update of a completion
    wire [63:0] c1_bitmap_set = c1_bitmap | (64'd1 << c1_d);

    wire [16:0] c1_record_length = c1_hit ? c1_hit_entry[93:77] : c1_length;

    // Bound the claim again in C1: the records and the pop that the
    // operation takes when both answers cover it. A new message that is
    // refused a descriptor can still close its current buffer, which
    // claim_close states, and a new message whose set is full makes only
    // that CLOSE. The window, duplicate and overrun vetoes come too late in
    // C1 for the claim register, so they reach claim_void on a path of
    // their own.
    wire       c1_p_new = c1_window_ok && !c1_hit && !c1_length_bad;
    wire       c1_needs_pop = c1_p_new && !c1_fits;
    wire [1:0] c1_new_records = {1'b0, c1_c0_valid && (!c1_fits || c1_exact)} +
                                {1'b0, !c1_fits && c1_fresh_exact && !c1_single} + {1'b0, c1_single};
    wire       c1_completes = c1_hit ? c1_hit_end : c1_miss_end || c1_window_ok && c1_length_bad;
    wire       c1_x_record = c1_expire && !c1_lost &&
                             (c1_hit ? c1_hit_expired && !c1_error : c1_completes);
    wire [1:0] c1_packet_records = c1_hit ? {1'b0, c1_hit_done} : c1_length_bad ? 2'd1 :
                                   c1_set_full ? 2'd0 : c1_new_records;
    wire [1:0] c1_claim_records = c1_window_ok ? c1_packet_records :
                                  {1'b0, c1_x_record || c1_other_record};
    wire       c1_claim_pop = c1_needs_pop && !c1_set_full;
    wire       c1_hit_overrun = c1_hit_over || (c1_match & c1_entry_other) != 5'd0;
    wire       c1_claim_void = c1_window_ok &&
                               (!c1_in_window || c1_duplicate || c1_hit && c1_hit_overrun);

    // ------------------------------------------------------------------
    // Stage C1 to C2 registers

    reg [191:0] c2_context;
    reg         c2_context_corrected;
    reg         c2_context_clean;
    reg         c2_codeword1_bad;
    reg [127:0] c2_home;
    reg         c2_home_corrected, c2_home_bad, c2_home_free;
    reg         c2_way_corrected_any, c2_way_bad_any;
    reg [1:0]   c2_free_way;
    reg         c2_lost, c2_lost_record;
    reg [5:0]   c2_d;
    reg [63:0]  c2_bitmap_set;
    reg [6:0]   c2_advance;
    reg         c2_ahead_beyond;
    reg         c2_expire_single;
    reg [63:0]  c2_run_coarse;
    reg         c2_hit_end, c2_miss_end, c2_at_base, c2_raise;
    reg         c2_behind, c2_in_window, c2_duplicate;
    reg         c2_hit_home;
    reg [1:0]   c2_hit_way;
    reg [93:0]  c2_hit_entry;
    reg [127:111] c2_hit_stamp;
    reg [16:0]  c2_hit_left;
    reg [10:0]  c2_units;
    reg         c2_fits, c2_exact, c2_fresh_exact;
    reg [13:0]  c2_full_fill;
    reg [10:0]  c2_stride_mask;
    reg [4:0]   c2_unit_mask;
    reg [2:0]   c2_stride_shift;
    reg [16:0]  c2_record_length;
    reg [19:0]  c2_current_sum;
    reg         c2_p_nak_static;
    reg [2:0]   c2_p_nak_reason;
    reg         c2_p_live;
    reg         c2_hit, c2_hit_over, c2_hit_done, c2_hit_expired, c2_length_bad;
    reg         c2_set_full;
    reg         c2_x_live;
    reg         c2_s_hold, c2_x_hold, c2_idle_hold;
    reg         c2_base_older, c2_high_older;
    reg [7:0]   c2_stamp_limit;
    reg [3:0]   c2_idle_limit;
    reg         c2_s_idle, c2_s_push_home, c2_s_push_base;
    reg         c2_h_open, c2_h_close, c2_h_force, c2_h_read;
    reg         c2_close_again;
    reg [1:0]   c2_command_status;
    reg [3:0]   c2_way_stale;
    reg [175:0] c2_way_tag;
    reg         c2_set_fix;
    reg [1:0]   c2_damaged_way;
    reg         c2_damaged_bad;
    reg [127:0] c2_damaged_entry;
    reg         c2_home_older;
    reg         c2_x_hold_ready;

    always @(posedge clk) begin
        c2_context <= c1_context;
        c2_context_corrected <= c1_context_corrected;
        c2_context_clean <= c1_context_bad == 3'd0;
        c2_codeword1_bad <= c1_context_bad[1];
        c2_home <= c1_home;
        c2_home_corrected <= c1_home_corrected;
        c2_home_bad <= c1_home_bad;
        c2_home_free <= !c1_entry_live[0];
        c2_way_corrected_any <= c1_way_corrected != 4'd0;
        c2_way_bad_any <= c1_way_bad != 4'd0;
        c2_free_way <= c1_free_way;
        c2_lost <= c1_lost;
        c2_lost_record <= c1_lost_record;
        c2_d <= c1_d;
        c2_bitmap_set <= c1_bitmap_set;
        c2_advance <= c1_advance;
        c2_ahead_beyond <= c1_ahead_beyond;
        c2_expire_single <= c1_expire && !c1_bitmap[1];
        c2_run_coarse <= c1_run_coarse;
        c2_hit_end <= c1_hit_end;
        c2_miss_end <= c1_miss_end;
        c2_at_base <= c1_at_base;
        c2_raise <= c1_window_ok && c1_d > c1_ahead;
        c2_behind <= c1_behind;
        c2_in_window <= c1_in_window;
        c2_duplicate <= c1_duplicate;
        c2_hit_home <= c1_match[0];
        c2_hit_way <= c1_hit_way;
        c2_hit_entry <= c1_hit_entry[93:0];
        c2_hit_stamp <= c1_hit_entry[127:111];
        c2_hit_left <= c1_hit_left;
        c2_units <= c1_units;
        c2_fits <= c1_fits;
        c2_exact <= c1_exact;
        c2_fresh_exact <= c1_fresh_exact;
        c2_full_fill <= c1_full_fill;
        c2_stride_mask <= c1_stride_mask;
        c2_unit_mask <= c1_unit_mask;
        c2_stride_shift <= c1_stride_shift;
        c2_record_length <= c1_record_length;
        c2_current_sum <= c1_current_sum;
        c2_p_nak_static <= c1_p_nak_ecc || c1_p_closed;
        c2_p_nak_reason <= c1_p_nak_ecc ? NAK_ECC : NAK_CLOSED;
        c2_p_live <= c1_window_ok;
        c2_hit <= c1_hit;
        c2_hit_over <= c1_hit_over || c1_packet && (c1_match & c1_entry_other) != 5'd0;
        c2_hit_done <= c1_hit_done;
        c2_hit_expired <= c1_hit_expired;
        c2_length_bad <= c1_length_bad;
        c2_set_full <= c1_set_full;
        c2_x_live <= c1_expire && !c1_lost;
        c2_s_hold <= c1_s_hold;
        c2_x_hold <= c1_x_hold;
        c2_idle_hold <= c1_idle_hold;
        c2_base_older <= stamp_expired(c1_base_stamp, tick_now[7:0], hold_limit);
        c2_high_older <= stamp_expired(c1_high_stamp, tick_now[7:0], hold_limit);
        c2_stamp_limit <= message_limit[7:0];
        c2_idle_limit <= tick_now[11:8] - DRAIN_UNITS;
        c2_s_idle <= c1_s_idle;
        c2_s_push_home <= c1_s_push_home;
        c2_s_push_base <= c1_s_push_base;
        c2_h_open <= c1_h_open;
        c2_h_close <= c1_h_close;
        c2_h_force <= c1_h_force;
        c2_h_read <= c1_h_read;
        c2_close_again <= c1_close_again;
        c2_command_status <= c1_command_status;
        c2_way_stale <= c1_sweep_set ? c1_way_stale & c1_op[OP_QUEUE +: 4] : 4'd0;
        c2_way_tag <= {c1_way[385 +: 44], c1_way[257 +: 44], c1_way[129 +: 44], c1_way[1 +: 44]};
        c2_set_fix <= c1_sweep_set && c1_way_damaged != 4'd0;
        c2_damaged_way <= c1_damaged_way;
        c2_damaged_bad <= c1_way_bad[c1_damaged_way];
        c2_home_older <= c1_entry_older[0];
        c2_x_hold_ready <= c1_expire && !c1_lost && c1_hit && c1_hit_expired && !c1_error &&
                           c1_hit_older;
        c2_damaged_entry <= c1_way[128 * c1_damaged_way +: 128];
    end

    // hold the claim for the cycle of C2, in which the answers arrive
    always @(posedge clk) begin
        if (reset)
            claim_valid <= 1'b0;
        else
            claim_valid <= claim_next_valid;
        claim_queue <= claim_next_queue;
        claim_records <= c1_claim_records;
        claim_pop <= c1_claim_pop;
        claim_close <= c1_needs_pop && c1_c0_valid;
        claim_void <= c1_claim_void;
    end

    // Lane 1's answer follows what lane 0 takes in this cycle. Lane 0 gets
    // its answer in slots_available and drives 0 on the inputs of lane 0.
    (* keep *) wire [1:0] slots_offered;

    slot_select offer (
        .slots_none          (slots_available),
        .slots_after_one     (slots_after_one),
        .slots_after_two     (slots_after_two),
        .lane0_claim_records (lane0_claim_records),
        .lane0_claim_pop     (lane0_claim_pop),
        .lane0_claim_close   (lane0_claim_close),
        .lane0_claim_void    (lane0_claim_void),
        .lane0_pop_available (lane0_pop_available),
        .slots               (slots_offered)
    );

    // ------------------------------------------------------------------
    // Stage C2: pool answer, then new words and outputs

    wire [2:0]  c2_kind    = c2_op[OP_KIND +: 3];
    wire [11:0] c2_conn    = c2_op[OP_CONN +: 12];
    wire [31:0] c2_msn     = c2_op[OP_MSN +: 32];
    wire [15:0] c2_offset  = c2_op[OP_OFFSET +: 16];
    wire [16:0] c2_length  = c2_op[OP_LENGTH +: 17];
    wire [16:0] c2_first_remaining = c2_op[OP_REMAINING +: 17];
    wire [10:0] c2_payload = c2_op[OP_PAYLOAD +: 11];
    wire        c2_ack_flag = c2_op[OP_FLAGS + 1];
    wire        c2_single  = c2_op[OP_SINGLE];
    wire [3:0]  c2_command_queue = c2_op[OP_QUEUE +: 4];

    wire c2_packet     = c2_kind == KIND_PACKET;
    wire c2_expire     = c2_kind == KIND_EXPIRE;
    wire c2_host_op    = c2_kind == KIND_HOST;
    wire c2_sweep_conn = c2_kind == KIND_SWEEP_CONN;
    wire c2_sweep_set  = c2_kind == KIND_SWEEP_SET;

    wire [31:0] c2_base       = c2_context[31:0];
    wire [63:0] c2_bitmap     = c2_context[95:32];
    wire        c2_c0_valid   = c2_context[96];
    wire [16:0] c2_c0_buffer  = c2_context[113:97];
    wire [13:0] c2_c0_fill    = c2_context[127:114];
    wire [3:0]  c2_queue      = c2_context[163:160];
    wire [1:0]  c2_state      = c2_context[165:164];
    wire [5:0]  c2_ahead      = c2_context[171:166];
    wire [7:0]  c2_base_raw   = c2_context[179:172];
    wire [7:0]  c2_high_raw   = c2_context[187:180];
    wire [3:0]  c2_idle_raw   = c2_context[191:188];
    wire        c2_open       = c2_state == STATE_OPEN;

    wire [3:0] c2_idle_raw_held = c2_idle_hold && !c2_s_push_home ? c2_idle_limit : c2_idle_raw;

    // outcome of a packet inside the window, and of an EXPIRE
    wire c2_p_over = c2_p_live && c2_hit && c2_hit_over;
    wire c2_p_complete = c2_p_live && c2_hit && c2_hit_done;
    wire c2_p_update = c2_p_live && c2_hit && !c2_hit_done;
    wire c2_p_length = c2_p_live && !c2_hit && c2_length_bad;
    wire c2_p_new = c2_p_live && !c2_hit && !c2_length_bad;
    wire c2_p_try = c2_p_complete || c2_p_length || c2_p_new;
    wire c2_p_commit = c2_p_update || c2_p_complete || c2_p_length || c2_p_new && !c2_set_full;
    wire c2_p_hit = c2_p_update || c2_p_complete;
    wire c2_needs_pop = c2_p_new && !c2_fits;
    // a completion, if the window test and the pool allow it
    wire c2_completes = c2_hit ? c2_hit_end : c2_miss_end || c2_p_live && c2_length_bad;
    wire c2_x_timeout = c2_x_live && c2_hit && c2_hit_expired;
    wire c2_x_lost = c2_x_live && !c2_hit && c2_completes;
    wire c2_error = c2_state == STATE_ERROR;
    wire c2_x_record = c2_x_timeout && !c2_error || c2_x_lost;

    // MSN behind the window, beyond it, or already complete
    wire c2_p_stale = c2_p_live && c2_behind;
    wire c2_p_window = c2_p_live && !c2_behind && !c2_in_window;
    wire c2_p_duplicate = c2_p_live && c2_in_window && c2_duplicate;
    wire c2_veto = !c2_in_window || c2_duplicate || c2_hit && c2_hit_over;
    wire c2_set_bit = c2_completes && c2_in_window;
    wire c2_move_base = c2_completes && c2_at_base;

    // ring slots the operation needs
    wire c2_close_current = c2_c0_valid && (!c2_fits || c2_exact);
    wire c2_close_fresh = !c2_fits && c2_fresh_exact && !c2_single;

    // A new message whose set is full claims no record, but it is never
    // accepted, so its claim can serve as the slots it needs.
    wire [1:0] c2_records = claim_records;

    wire c2_pop_fail = c2_needs_pop && !pop_available;
    wire [2:0] c2_nak_reason = c2_p_nak_static ? c2_p_nak_reason :
                               c2_p_window ? NAK_WINDOW :
                               c2_pop_fail ? NAK_NO_BUFFER :
                               c2_p_new && c2_set_full ? NAK_SET_FULL : NAK_RING_FULL;

    // return a CLOSE to the command register for its next pass
    assign close_again = c2_valid && c2_close_again;
    assign close_answered = c2_valid && c2_host_op && c2_op[OP_HOST +: 2] == HOST_CLOSE &&
                            !c2_close_again;
    assign close_again_connection = c2_conn[11:1];
    assign close_again_base = c2_base;

    // window after a completion
    wire [63:0] c2_shifted = c2_run_coarse >> c2_advance[3:0];
    wire [6:0]  c2_ahead_left = {1'b0, c2_ahead} - c2_advance;
    wire [5:0]  c2_ahead_moved = c2_ahead_left[6] ? 6'd0 : c2_ahead_left[5:0];

    wire [31:0] c2_base_done = c2_move_base ? c2_base + {25'd0, c2_advance} : c2_base;
    wire [63:0] c2_bitmap_done = c2_move_base ? c2_shifted : c2_set_bit ? c2_bitmap_set : c2_bitmap;
    wire [5:0]  c2_ahead_done = c2_move_base ? c2_ahead_moved : c2_raise ? c2_d : c2_ahead;
    wire        c2_keep_stamp = c2_expire_single && !c2_hit;

    // current buffer
    wire [13:0] c2_fill_next = c2_c0_fill + {3'd0, c2_units};
    wire [31:0] c2_class0_new = c2_fits ? (c2_exact ? 32'd0 : {c2_fill_next, c2_c0_buffer, 1'b1}) :
                                c2_close_fresh ? 32'd0 : {3'd0, c2_units, 17'd0, 1'b1};
    wire c2_class0_clear = c2_s_idle || c2_h_close || c2_h_force;
    wire [31:0] c2_class0_done = c2_p_new ? c2_class0_new :
                                 c2_class0_clear ? 32'd0 : c2_context[127:96];
    wire c2_class0_pop = c2_needs_pop && !c2_close_fresh;

    wire [1:0] c2_state_done = c2_h_force && c2_open ? STATE_DRAIN :
                               c2_h_close || c2_h_force ? STATE_CLOSED :
                               c2_lost ? STATE_ERROR : c2_state;

    // entry written to home or to one overflow way
    wire [16:0] c2_entry_buffer = c2_fits ? c2_c0_buffer : 17'd0;
    wire [13:0] c2_entry_start = c2_fits ? c2_c0_fill : 14'd0;
    wire [127:0] c2_entry_new = {9'd0, tick_now[7:0], c2_first_remaining, c2_length,
                                 c2_entry_start, c2_entry_buffer, 1'b0, c2_msn, c2_conn, 1'b1};
    wire [127:0] c2_entry_update = {c2_hit_stamp, c2_hit_left, c2_hit_entry};

    wire c2_from_hit = c2_p_hit || c2_x_timeout;
    wire c2_allocate = c2_p_new && !c2_single;
    wire c2_home_scrub = c2_sweep_conn && !c2_lost;
    wire c2_home_clear = c2_lost && c2_home_bad;
    wire c2_entry_home = c2_from_hit ? c2_hit_home : c2_home_free;
    wire [1:0] c2_way_index = c2_from_hit ? c2_hit_way : c2_allocate ? c2_free_way : c2_damaged_way;

    // A SWEEP_CONN, and an EXPIRE that finds no ring slot, write a live
    // entry older than MSG_TIMEOUT back at that age. Its stamp would
    // otherwise wrap after 256 ticks while the ring stays full, and the
    // entry would look fresh again.
    wire [127:0] c2_home_held = {c2_home[127:119],
                                 c2_home_older ? c2_stamp_limit : c2_home[118:111],
                                 c2_home[110:0]};
    wire [127:0] c2_hit_held = {c2_hit_stamp[127:119], c2_stamp_limit, c2_hit_left, c2_hit_entry};
    wire [127:0] c2_entry_other = c2_p_update ? c2_entry_update :
                                  c2_allocate ? c2_entry_new :
                                  c2_home_scrub ? c2_home_held :
                                  c2_set_fix && !c2_damaged_bad ? c2_damaged_entry : 128'd0;
    wire c2_entry_pop = c2_allocate && !c2_fits;

    // strides of the message on its record
    /* verilator lint_off UNUSEDSIGNAL */
    // the low six bits of the rounded length are below one unit
    wire [16:0] c2_record_rounded = c2_record_length + {6'd0, c2_stride_mask};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [10:0] c2_record_units = c2_record_rounded[16:6] & ~{6'd0, c2_unit_mask};
    wire [10:0] c2_strides = c2_record_units >> c2_stride_shift;

    // records
    wire [13:0] c2_close_fill = c2_p_new && c2_fits ? c2_fill_next : c2_c0_fill;
    wire [127:0] c2_close_current_record = completion_record(TYPE_CLOSE,
        c2_h_force ? STATUS_FORCED : STATUS_OK, c2_queue, c2_conn,
        32'd0, {1'b1, c2_close_fill, c2_c0_buffer}, 32'd0);
    wire [127:0] c2_close_fresh_record = completion_record(TYPE_CLOSE, STATUS_OK, c2_queue, c2_conn,
        32'd0, {1'b1, c2_full_fill, 17'd0}, 32'd0);
    wire [127:0] c2_single_record = completion_record(TYPE_MESSAGE, STATUS_OK, c2_queue, c2_conn,
        c2_msn, {1'b1, c2_entry_start, c2_entry_buffer}, {4'd0, c2_strides, c2_length});
    wire [127:0] c2_hit_record = completion_record(TYPE_MESSAGE, c2_x_timeout ? STATUS_TIMEOUT : STATUS_OK,
        c2_queue, c2_conn, c2_msn, {1'b1, c2_hit_entry[76:63], c2_hit_entry[62:46]},
        {4'd0, c2_strides, c2_hit_entry[93:77]});
    wire [127:0] c2_lost_message_record = completion_record(TYPE_MESSAGE, STATUS_LOST, c2_queue, c2_conn,
        c2_msn, 32'd0, 32'd0);
    wire [127:0] c2_length_record = completion_record(TYPE_MESSAGE, STATUS_LENGTH, c2_queue, c2_conn,
        c2_msn, 32'd0, {15'd0, c2_length});
    wire c2_class0_named = c2_c0_valid && !c2_codeword1_bad;
    wire [127:0] c2_conn_lost_record = completion_record(TYPE_CONN_LOST, STATUS_ECC, c2_queue, c2_conn,
        32'd0,
        {c2_class0_named, 14'd0, c2_class0_named ? c2_c0_buffer : 17'd0}, 32'd0);

    // the first slot carries a CLOSE ahead of the MESSAGE or second CLOSE
    wire c2_record_first_fresh = c2_p_new && !c2_close_current && c2_close_fresh;
    wire c2_record_first_single = c2_p_new && !c2_close_current && !c2_close_fresh;
    wire [127:0] c2_record = c2_lost ? c2_conn_lost_record :
                             c2_record_first_fresh ? c2_close_fresh_record :
                             c2_record_first_single ? c2_single_record :
                             c2_p_complete || c2_x_timeout ? c2_hit_record :
                             c2_p_length ? c2_length_record :
                             c2_x_lost ? c2_lost_message_record : c2_close_current_record;
    wire c2_record_pop = c2_needs_pop && (c2_record_first_fresh || c2_record_first_single);
    wire [127:0] c2_record2 = c2_close_fresh ? c2_close_fresh_record : c2_single_record;
    wire c2_record2_pop = c2_needs_pop;

    // move of the payload, a discard for every packet not placed
    wire [19:0] c2_hit_sum = {c2_hit_entry[76:63], 6'd0} + {4'd0, c2_offset};
    wire [19:0] c2_move_sum = c2_p_hit ? c2_hit_sum : c2_fits ? c2_current_sum : {4'd0, c2_offset};
    wire [16:0] c2_move_buffer = c2_p_hit ? c2_hit_entry[62:46] : c2_c0_buffer;

    // Leave the buffer of a pop out of the move and its records. Each
    // consumer inserts the pool's registered pop_buffer where the pop flag
    // is set, so that register meets no logic of the lane on its way.
    wire [16:0] c2_move_target = c2_needs_pop ? 17'd0 : c2_move_buffer;

    // Form every result that waits for the slot answer once for each answer
    // (no slot, one, two or more) and select by the answer in front of the
    // registers. Lane 1's answer depends on lane 0's claim of this cycle, so
    // this keeps that path to the slot select and one mux. The keep
    // attributes hold the three results and the answer as cut points,
    // because ABC otherwise merges the select back into the C2 logic.
    localparam ANSWER_FLAGS = 28;
    (* keep *) wire [3 * ANSWER_FLAGS - 1:0] c2_flags_given;
    (* keep *) wire [3 * 192 - 1:0] c2_context_given;
    (* keep *) wire [3 * 128 - 1:0] c2_entry_given;

    generate
        for (g = 0; g < 3; g = g + 1) begin : given
            wire [1:0] offered = g;
            wire slot_one = offered != 2'd0;
            wire slots_ok = slots_cover(offered, c2_records);

            // A sweep that acts on nothing holds stamps older than their
            // limit at the limit, so that a waiting stamp never wraps and
            // looks fresh. When the sweep pushes its base, the EXPIRE holds
            // them instead, and only if it finds an entry for the base that
            // it does not complete, because a base without one completes as
            // lost with its stamps untouched.
            wire x_hold_hit = c2_x_hold && c2_hit && (!c2_hit_expired || !slot_one);
            wire hold = c2_s_hold && !c2_s_push_home && !c2_s_push_base || x_hold_hit;
            wire x_hold_write = x_hold_hit && (c2_base_older || c2_high_older);
            wire [7:0] base_stamp = hold && c2_base_older ? c2_stamp_limit : c2_base_raw;
            wire [7:0] high_stamp = hold && c2_high_older ? c2_stamp_limit : c2_high_raw;

            // Only a new message can fail for lack of a descriptor. It then
            // gets NAK NO_BUFFER and closes the current buffer if its CLOSE
            // record has a slot.
            wire pk_accept = c2_p_commit && !c2_veto && slots_ok && !c2_pop_fail;
            wire pk_close_empty = c2_pop_fail && !c2_veto && c2_c0_valid && slot_one;
            wire nak = c2_p_nak_static || c2_p_window || c2_p_try && !c2_veto && !pk_accept;
            wire pop_go = pk_accept && c2_needs_pop;

            // An entry of an ERROR connection is freed without a record, and
            // one of a CLOSED connection completes without touching the
            // context.
            wire x_done = c2_x_record && slot_one;
            wire x_free = c2_x_timeout && (c2_error || slot_one);
            wire x_window = x_done && c2_open;
            wire s_idle = c2_s_idle && slot_one;
            wire h_close = c2_h_close && slots_ok;
            wire h_force = c2_h_force && slots_ok;
            wire lost_go = c2_lost && (!c2_lost_record || slot_one);
            wire lost_post = c2_lost_record && slot_one;
            wire [1:0] command_result = c2_lost || (c2_h_close || c2_h_force) && !slots_ok ? RETRY :
                                        c2_command_status;

            // A new base is timed from the newest accepted MSN, not from the
            // advance, so a run of lost messages costs one timeout rather
            // than one each. A base lost on its own keeps the base stamp
            // instead, because the MSN that set it was accepted and
            // therefore lies beyond the next base, which was sent before it.
            wire [7:0] stamp_done = c2_move_base ?
                                    (c2_ahead_beyond && !c2_keep_stamp ? high_stamp : base_stamp) :
                                    (c2_raise && c2_ahead == 6'd0) ? tick_now[7:0] : base_stamp;
            wire [7:0] high_done = c2_raise ? tick_now[7:0] : high_stamp;

            // An EXPIRE without a ring slot still writes its held stamps, so
            // its timeout is taken off the window.
            wire x_stuck = c2_x_live && c2_hit && c2_hit_expired && !slot_one;

            // An EXPIRE of a force-closed connection that finds no ring slot
            // starts the drain wait again, so OPEN stays refused while an old
            // entry lives.
            wire x_redrain = x_stuck && c2_state == STATE_DRAIN;
            wire [3:0] idle_stamp = x_redrain ? tick_now[11:8] : c2_idle_raw_held;
            wire window_kept = c2_pop_fail || x_stuck;
            wire [31:0] base_next = window_kept ? c2_base : c2_base_done;
            wire [63:0] bitmap_next = window_kept ? c2_bitmap : c2_bitmap_done;
            wire [5:0]  ahead_next = window_kept ? c2_ahead : c2_ahead_done;
            wire [7:0]  stamp_next = window_kept ? base_stamp : stamp_done;
            wire [7:0]  high_next = window_kept ? high_stamp : high_done;

            wire [31:0] class0_next = c2_pop_fail ? 32'd0 :
                                      c2_s_idle && !slot_one ? c2_context[127:96] : c2_class0_done;
            wire [1:0] state_next = c2_lost_record && !slot_one ? c2_state : c2_state_done;
            wire [3:0] idle_next = c2_p_new && !c2_pop_fail ? tick_now[11:8] : idle_stamp;

            // a closed or error context keeps only queue, state and idle stamp
            wire context_clear = c2_h_close || c2_h_force || lost_go;
            assign c2_context_given[192 * g +: 192] = c2_h_open ?
                {tick_now[11:8], tick_now[7:0], tick_now[7:0], 6'd0, STATE_OPEN, c2_command_queue,
                 32'd0, 32'd0, 64'd0, 32'd0} :
                context_clear ?
                {tick_now[11:8], 8'd0, 8'd0, 6'd0, state_next, c2_queue, 32'd0, 32'd0, 64'd0, 32'd0} :
                {idle_next, high_next, stamp_next, ahead_next, state_next, c2_queue,
                 c2_context[159:128], class0_next, bitmap_next, base_next};

            wire context_go = c2_packet && (pk_accept || pk_close_empty || lost_go) ||
                                 c2_expire && (x_window || x_hold_write || x_redrain || lost_go) ||
                                 c2_sweep_conn && (c2_context_clean || lost_go) ||
                                 c2_host_op && (lost_go || c2_h_open || h_close || h_force ||
                                                c2_h_read && c2_context_corrected);

            // The held entry of an EXPIRE is selected after the entry of
            // every other operation kind.
            wire x_hold_entry = c2_x_hold_ready && !slot_one;
            wire entry_go = c2_p_hit && pk_accept || c2_x_timeout && x_free ||
                            c2_allocate && pk_accept || x_hold_entry;
            wire home_go = entry_go && c2_entry_home || c2_home_scrub || c2_home_clear && lost_go;
            wire way_go = entry_go && !c2_entry_home || c2_set_fix;
            assign c2_entry_given[128 * g +: 128] = x_hold_entry ? c2_hit_held : c2_entry_other;

            wire record_go = pk_accept && c2_records != 2'd0 ||
                                pk_close_empty || x_done || s_idle || lost_post ||
                                (h_close || h_force && c2_open) && c2_c0_valid;
            wire record2_go = pk_accept && c2_records == 2'd2;
            wire placed = pk_accept && (c2_p_hit || c2_p_new);
            wire ack_go = c2_p_duplicate || c2_p_stale && c2_ack_flag ||
                          pk_accept && (c2_set_bit || c2_ack_flag) || x_window && c2_set_bit;

            // statistics stat_code
            wire stat_go = c2_packet || x_done;
            wire [3:0] stat_code = !c2_packet ? (c2_x_timeout ? EVENT_TIMEOUT : EVENT_LOST) :
                                    nak ? {1'b0, c2_nak_reason} + 4'd3 :
                                    c2_p_stale ? EVENT_STALE :
                                    c2_p_duplicate ? EVENT_DUPLICATE :
                                    c2_p_over ? EVENT_INCONSISTENT :
                                    c2_p_length ? EVENT_LENGTH : EVENT_ACCEPTED;

            assign c2_flags_given[ANSWER_FLAGS * g +: ANSWER_FLAGS] = {placed ? c2_payload : 11'd0, stat_code, command_result,
                                        {1'b0, record_go} + {1'b0, record2_go},
                                        record_go, record2_go, pop_go, nak, ack_go, stat_go,
                                        context_go, home_go, way_go};
        end
    endgenerate

    wire [ANSWER_FLAGS - 1:0] c2_flags =
        slots_offered[1] ? c2_flags_given[2 * ANSWER_FLAGS +: ANSWER_FLAGS] :
        slots_offered[0] ? c2_flags_given[ANSWER_FLAGS +: ANSWER_FLAGS] : c2_flags_given[0 +: ANSWER_FLAGS];
    wire [191:0] c2_context_next = slots_offered[1] ? c2_context_given[384 +: 192] :
                                   slots_offered[0] ? c2_context_given[192 +: 192] : c2_context_given[0 +: 192];
    wire [127:0] c2_entry_next = slots_offered[1] ? c2_entry_given[256 +: 128] :
                                 slots_offered[0] ? c2_entry_given[128 +: 128] : c2_entry_given[0 +: 128];
    wire [10:0] c2_move_length = c2_flags[27:17];
    wire [3:0]  c2_stat_event = c2_flags[16:13];
    wire [1:0]  c2_command_result = c2_flags[12:11];
    wire [1:0]  c2_reserve_count = c2_flags[10:9];
    wire c2_record_valid = c2_flags[8];
    wire c2_record2_valid = c2_flags[7];
    wire pk_pop = c2_flags[6];
    wire pk_nak = c2_flags[5];
    wire c2_ack_go = c2_flags[4];
    wire c2_stat_valid = c2_flags[3];
    wire c2_context_write = c2_flags[2];
    wire c2_home_write = c2_flags[1];
    wire c2_way_write = c2_flags[0];

    // re-issue of an expired entry or base
    wire        c2_set_push = c2_way_stale != 4'd0;
    wire        c2_set_again = c2_way_stale != 4'd0 && (c2_way_stale & (c2_way_stale - 4'd1)) != 4'd0;
    wire [1:0]  c2_stale_way = c2_way_stale[0] ? 2'd0 : c2_way_stale[1] ? 2'd1 :
                               c2_way_stale[2] ? 2'd2 : 2'd3;
    wire [44:1] c2_stale_entry = c2_way_tag[44 * c2_stale_way +: 44];
    wire        c2_push = c2_s_push_home || c2_s_push_base || c2_set_push;
    wire [11:0] c2_push_connection = c2_sweep_set ? c2_stale_entry[12:1] : c2_conn;
    wire [31:0] c2_push_msn = c2_sweep_set ? c2_stale_entry[44:13] :
                              c2_s_push_home ? c2_home[44:13] : c2_base;

    // ------------------------------------------------------------------
    // Stage C2 to W registers

    reg         w_context_write;
    reg [191:0] w_context_next;
    reg         w_class0_pop;
    reg         w_home_write;
    reg         w_way_write;
    reg [1:0]   w_way_index;
    reg [127:0] w_entry_next;
    reg         w_entry_pop;
    reg         w_push;
    reg         w_set_again;
    reg [3:0]   w_set_ways;
    reg         w_push_base;
    reg [11:0]  w_push_connection;
    reg [31:0]  w_push_msn;

    always @(posedge clk) begin
        if (reset) begin
            cmd_done_valid <= 1'b0;
            pop_valid <= 1'b0;
            reserve_valid <= 1'b0;
            move_valid <= 1'b0;
            record_valid <= 1'b0;
            record2_valid <= 1'b0;
            nak_valid <= 1'b0;
            ack_valid <= 1'b0;
            stat_valid <= 1'b0;
            ecc_corrected <= 1'b0;
            ecc_uncorrected <= 1'b0;
            w_context_write <= 1'b0;
            w_home_write <= 1'b0;
            w_way_write <= 1'b0;
            w_push <= 1'b0;
            w_set_again <= 1'b0;
            w_queue_write <= 1'b0;
        end else begin
            cmd_done_valid <= c2_valid && c2_host_op && !c2_close_again;
            pop_valid <= c2_valid && pk_pop;
            reserve_valid <= c2_valid && c2_record_valid;
            move_valid <= c2_valid && c2_packet;
            record_valid <= c2_valid && c2_record_valid;
            record2_valid <= c2_valid && c2_record2_valid;
            nak_valid <= c2_valid && c2_packet && pk_nak;
            ack_valid <= c2_valid && c2_ack_go;
            stat_valid <= c2_valid && c2_stat_valid;
            ecc_corrected <= c2_valid && (!c2_sweep_set && !c2_close_again &&
                                          (c2_context_corrected || c2_home_corrected) ||
                                          (c2_packet || c2_expire || c2_sweep_set) && c2_way_corrected_any);
            ecc_uncorrected <= c2_valid && (c2_lost ||
                                            (c2_packet || c2_expire || c2_sweep_set) && c2_way_bad_any);
            w_context_write <= c2_valid && c2_context_write;
            w_home_write <= c2_valid && c2_home_write;
            w_way_write <= c2_valid && c2_way_write;
            w_push <= c2_valid && c2_push;
            w_set_again <= c2_valid && c2_set_again;
            w_queue_write <= c2_valid && c2_h_open;
        end
    end

    always @(posedge clk) begin
        cmd_done_status <= c2_command_result;
        cmd_done_context <= c2_context;

        pop_queue <= c2_queue;
        reserve_queue <= c2_queue;
        reserve_count <= c2_reserve_count;

        move_port <= c2_op[OP_PORT +: 2];
        move_frame_pointer <= c2_op[OP_POINTER +: 11];
        move_length <= c2_move_length;
        move_record <= c2_record_valid;
        move_address <= {c2_move_target | {9'd0, c2_move_sum[19:12]}, c2_move_sum[11:0]};
        move_pop <= c2_needs_pop;

        record_queue <= c2_queue;
        record_data <= c2_record;
        record_pop <= c2_record_pop;
        record2_data <= c2_record2;
        record2_pop <= c2_record2_pop;

        nak_reason <= c2_nak_reason;
        nak_port <= c2_op[OP_PORT +: 2];
        nak_connection <= c2_conn;
        nak_msn <= c2_msn;
        nak_offset <= c2_offset;
        nak_length <= c2_length;
        nak_payload_length <= c2_payload;
        nak_base <= c2_p_nak_static ? 32'd0 : c2_base;

        ack_connection <= c2_conn;
        ack_base <= c2_veto ? c2_base : c2_base_done;
        ack_bitmap <= c2_veto ? c2_bitmap : c2_bitmap_done;
        ack_request <= c2_packet && c2_ack_flag;

        stat_connection <= c2_conn;
        stat_event <= c2_stat_event;

        ecc_connection <= c2_sweep_set ? c2_damaged_entry[12:1] : c2_conn;

        w_context_next <= c2_context_next;
        w_class0_pop <= c2_class0_pop;
        w_entry_next <= c2_entry_next;
        w_entry_pop <= c2_entry_pop;
        w_way_index <= c2_way_index;

        w_queue_value <= c2_command_queue;
        w_push_base <= c2_s_push_base;
        w_set_ways <= c2_way_stale & (c2_way_stale - 4'd1);
        w_push_connection <= c2_push_connection;
        w_push_msn <= c2_push_msn;
    end

    // ------------------------------------------------------------------
    // Stage W: buffer from the pool, encode, outputs

    assign push_valid = w_push;
    assign set_again = w_set_again;
    assign set_again_index = w_set;
    assign set_again_ways = w_set_ways;
    assign push_connection = w_push_connection;
    assign push_msn = w_push_msn;
    assign push_base = w_push_base;
    assign push_set = overflow_set(w_push_connection[11:1], w_push_msn[7:0]);

    // A NAK NO_BUFFER that closes the current buffer pops nothing, so the
    // buffer field takes the pool's word only on an actual pop.
    wire [191:0] w_context_final = {w_context_next[191:114],
                                    w_class0_pop && pop_valid ? pop_buffer : w_context_next[113:97],
                                    w_context_next[96:0]};
    wire [127:0] w_entry_final = {w_entry_next[127:63],
                                  w_entry_pop ? pop_buffer : w_entry_next[62:46],
                                  w_entry_next[45:0]};

    wire [215:0] w_context_word;
    wire [143:0] w_entry_word;

    // each instance uses one step of the code
    /* verilator lint_off PINCONNECTEMPTY */
    generate
        for (g = 0; g < 3; g = g + 1) begin : context_encode
            secded_72_64 code (
                .encode_data          (w_context_final[64 * g +: 64]),
                .encode_word          (w_context_word[72 * g +: 72]),
                .check_word           (72'd0),
                .check_syndrome       (),
                .correct_stored       (64'd0),
                .correct_syndrome     (8'd0),
                .correct_data         (),
                .correct_single       (),
                .correct_double       ()
            );
        end

        for (g = 0; g < 2; g = g + 1) begin : entry_encode
            secded_72_64 code (
                .encode_data          (w_entry_final[64 * g +: 64]),
                .encode_word          (w_entry_word[72 * g +: 72]),
                .check_word           (72'd0),
                .check_syndrome       (),
                .correct_stored       (64'd0),
                .correct_syndrome     (8'd0),
                .correct_data         (),
                .correct_single       (),
                .correct_double       ()
            );
        end
    endgenerate
    /* verilator lint_on PINCONNECTEMPTY */

    // error injection on the next context write of the armed connection
    reg        inject_pending;
    reg [11:0] inject_target;
    reg        inject_two;
    wire       w_conn_index_match = w_conn == inject_target;
    wire       inject_now = inject_pending && w_valid && w_context_write && w_conn_index_match;

    always @(posedge clk)
        inject_done <= !reset && inject_now;

    always @(posedge clk) begin
        if (reset) begin
            inject_pending <= 1'b0;
        end else if (inject_arm) begin
            inject_pending <= 1'b1;
            inject_target <= inject_connection;
            inject_two <= inject_double;
        end else if (inject_now) begin
            inject_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Stage WR: write registers at the EBRs

    // The words are written one cycle after W. This is safe without a bypass
    // because an operation on the same connection or set leaves I no earlier
    // than the cycle after W, and reads at the end of its own A stage.
    reg       overflow_second_pending;
    reg [7:0] overflow_second_set;
    reg [3:0] overflow_second_ways;
    reg [71:0] overflow_second_word;

    assign write_index = walk_active ? walk_address : w_conn[11:1];
    assign context_write = walk_active || w_valid && w_context_write;
    assign home_write = walk_active || w_valid && w_home_write;

    wire [3:0] w_way_select = 4'd1 << w_way_index;
    wire       w_overflow_write = w_valid && w_way_write;
    assign overflow_write_ways = walk_active ? {4{walk_address < 11'd512}} :
                                 w_overflow_write ? w_way_select :
                                 overflow_second_pending ? overflow_second_ways : 4'd0;
    assign overflow_write_next = walk_active ? walk_address[8:0] :
                                 w_overflow_write ? {w_set, 1'b0} :
                                 {overflow_second_set, 1'b1};

    always @(posedge clk) begin
        if (reset)
            overflow_second_pending <= 1'b0;
        else
            overflow_second_pending <= w_overflow_write;
        overflow_second_set <= w_set;
        overflow_second_ways <= w_way_select;
        overflow_second_word <= w_entry_word[143:72];
    end

    always @(posedge clk) begin
        if (walk_active) begin
            context_write_data <= 216'd0;
            home_write_data <= 144'd0;
            overflow_write_data <= 72'd0;
        end else begin
            context_write_data <= {w_context_word[215:2],
                                   w_context_word[1] ^ (inject_now && inject_two),
                                   w_context_word[0] ^ inject_now};
            home_write_data <= w_entry_word;
            overflow_write_data <= w_overflow_write ? w_entry_word[71:0] : overflow_second_word;
        end
    end

`ifndef SYNTHESIS
    // report a readable context whose queue differs from the queue table
    always @(posedge clk) begin
        if (!reset && e_valid && e_op[OP_CONN_LOCK] && e_context_bad == 3'd0 &&
            e_context[163:160] != e_queue)
            $display("%m: ERROR connection %0d has queue %0d in its context and %0d in the table at %0t",
                     e_conn, e_context[163:160], e_queue, $time);
    end

    // Report an operation in A whose connection or overflow set is still
    // held by an older operation in R1..W, whose write it would miss.
    reg w_conn_lock;
    reg w_set_lock;
    always @(posedge clk) begin
        w_conn_lock <= c2_op[OP_CONN_LOCK];
        w_set_lock <= c2_op[OP_SET_LOCK];
    end

    wire [5:0] later_valid = {w_valid, c2_valid, c1_valid, e_valid, r2_valid, r1_valid};
    wire [5:0] later_conn_lock = {w_conn_lock, c2_op[OP_CONN_LOCK], c1_op[OP_CONN_LOCK],
                                  e_op[OP_CONN_LOCK], r2_op[OP_CONN_LOCK], r1_op[OP_CONN_LOCK]};
    wire [5:0] later_set_lock = {w_set_lock, c2_op[OP_SET_LOCK], c1_op[OP_SET_LOCK],
                                 e_op[OP_SET_LOCK], r2_op[OP_SET_LOCK], r1_op[OP_SET_LOCK]};
    wire [65:0] later_index = {w_conn[11:1], c2_op[OP_CONN + 1 +: 11], c1_op[OP_CONN + 1 +: 11],
                               e_op[OP_CONN + 1 +: 11], r2_op[OP_CONN + 1 +: 11],
                               r1_op[OP_CONN + 1 +: 11]};
    wire [47:0] later_set = {w_set, c2_op[OP_SET +: 8], c1_op[OP_SET +: 8], e_op[OP_SET +: 8],
                             r2_op[OP_SET +: 8], r1_op[OP_SET +: 8]};
    integer stage;
    always @(posedge clk) begin
        if (!reset && a_valid) begin
            for (stage = 0; stage < 6; stage = stage + 1) begin
                if (later_valid[stage] && a_op[OP_CONN_LOCK] && later_conn_lock[stage] &&
                    a_op[OP_CONN + 1 +: 11] == later_index[11 * stage +: 11])
                    $display("%m: ERROR connection %0d read before an older write at %0t",
                             a_op[OP_CONN +: 12], $time);
                if (later_valid[stage] && a_op[OP_SET_LOCK] && later_set_lock[stage] &&
                    a_op[OP_SET +: 8] == later_set[8 * stage +: 8])
                    $display("%m: ERROR overflow set %0d read before an older write at %0t",
                             a_op[OP_SET +: 8], $time);
            end
        end
    end
`endif

endmodule

`default_nettype wire

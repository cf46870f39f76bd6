// ACK coalescing table
`default_nettype none

module ack_coalescer #(
    parameter CYCLES_PER_US = 90
) (
    input  wire         clock,
    input  wire         reset,

    input  wire [5:0]   ack_count,
    input  wire [7:0]   ack_time,

    input  wire         lane0_ack_valid,
    input  wire [11:0]  lane0_ack_connection,
    input  wire [31:0]  lane0_ack_base,
    input  wire [63:0]  lane0_ack_bitmap,
    input  wire         lane0_ack_request,
    input  wire         lane0_nak_valid,
    input  wire [2:0]   lane0_nak_reason,
    input  wire [1:0]   lane0_nak_port,
    input  wire [11:0]  lane0_nak_connection,
    input  wire [31:0]  lane0_nak_msn,
    input  wire [15:0]  lane0_nak_offset,
    input  wire [16:0]  lane0_nak_length,
    input  wire [10:0]  lane0_nak_payload_length,
    input  wire [31:0]  lane0_nak_base,
    output wire         lane0_space,

    input  wire         lane1_ack_valid,
    input  wire [11:0]  lane1_ack_connection,
    input  wire [31:0]  lane1_ack_base,
    input  wire [63:0]  lane1_ack_bitmap,
    input  wire         lane1_ack_request,
    input  wire         lane1_nak_valid,
    input  wire [2:0]   lane1_nak_reason,
    input  wire [1:0]   lane1_nak_port,
    input  wire [11:0]  lane1_nak_connection,
    input  wire [31:0]  lane1_nak_msn,
    input  wire [15:0]  lane1_nak_offset,
    input  wire [16:0]  lane1_nak_length,
    input  wire [10:0]  lane1_nak_payload_length,
    input  wire [31:0]  lane1_nak_base,
    output wire         lane1_space,

    input  wire [3:0]   port_free,
    input  wire [3:0]   port_open,
    output wire [3:0]   frame_load,
    output wire [125:0] frame_next,

    output reg          nak_dropped,
    output reg          frame_dropped,
    output reg          ack_sent,
    output reg          ack_evicted
);

    // Event and frame fields
    localparam KIND = 125;
    localparam PORT = 123;
    localparam CONNECTION = 111;
    localparam MSN = 79;
    localparam REQUEST = 78;

    // Operations
    localparam [1:0] OP_LANE = 2'd0;
    localparam [1:0] OP_TIMER = 2'd1;
    localparam [1:0] OP_SCAN = 2'd2;
    localparam [1:0] OP_DUE = 2'd3;

    // Microsecond time
    reg [6:0] prescale;
    reg [9:0] now;

    always @(posedge clock)
        if (reset) begin
            prescale <= 7'd0;
            now <= 10'd0;
        end else if (prescale == CYCLES_PER_US - 1) begin
            prescale <= 7'd0;
            now <= now + 10'd1;
        end else
            prescale <= prescale + 7'd1;

    // Clear the table after reset
    reg       clearing;
    reg [8:0] clear_slot;

    always @(posedge clock)
        if (reset) begin
            clearing <= 1'b1;
            clear_slot <= 9'd0;
        end else if (clearing) begin
            clear_slot <= clear_slot + 9'd1;
            if (clear_slot == 9'd511)
                clearing <= 1'b0;
        end

    // Lane queues
    wire [125:0] lane0_ack_entry = {1'b0, 2'd0, lane0_ack_connection, lane0_ack_base,
                                    lane0_ack_request, 14'd0, lane0_ack_bitmap};
    wire [125:0] lane0_nak_entry = {1'b1, lane0_nak_port, lane0_nak_connection, lane0_nak_msn,
                                    lane0_nak_offset, lane0_nak_length, lane0_nak_reason,
                                    lane0_nak_payload_length, lane0_nak_base};
    wire [125:0] lane1_ack_entry = {1'b0, 2'd0, lane1_ack_connection, lane1_ack_base,
                                    lane1_ack_request, 14'd0, lane1_ack_bitmap};
    wire [125:0] lane1_nak_entry = {1'b1, lane1_nak_port, lane1_nak_connection, lane1_nak_msn,
                                    lane1_nak_offset, lane1_nak_length, lane1_nak_reason,
                                    lane1_nak_payload_length, lane1_nak_base};

    wire [1:0]   queue_space;
    wire [1:0]   queue_valid;
    wire [1:0]   queue_pop;
    wire [125:0] head0;
    wire [125:0] head1;

    ack_event_fifo lane0_queue (
        .clock(clock),
        .reset(reset),
        .write_valid(lane0_ack_valid || lane0_nak_valid),
        .write_data(lane0_nak_valid ? lane0_nak_entry : lane0_ack_entry),
        .space(queue_space[0]),
        .read_valid(queue_valid[0]),
        .read_ready(queue_pop[0]),
        .read_data(head0)
    );

    ack_event_fifo lane1_queue (
        .clock(clock),
        .reset(reset),
        .write_valid(lane1_ack_valid || lane1_nak_valid),
        .write_data(lane1_nak_valid ? lane1_nak_entry : lane1_ack_entry),
        .space(queue_space[1]),
        .read_valid(queue_valid[1]),
        .read_ready(queue_pop[1]),
        .read_data(head1)
    );

    assign lane0_space = queue_space[0] && !clearing;
    assign lane1_space = queue_space[1] && !clearing;

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset && (lane0_ack_valid && lane0_nak_valid || lane1_ack_valid && lane1_nak_valid))
            $display("%m: ERROR ACK and NAK from one lane in one cycle at %0t", $time);
`endif

    // Pipeline registers
    reg         a_valid;
    reg         a_table;
    reg [1:0]   a_op;
    reg         a_lane;
    reg [8:0]   a_slot;

    reg         b_valid;
    reg         b_table;
    reg [1:0]   b_op;
    reg         b_lane;
    reg [8:0]   b_slot;
    reg [9:0]   b_timer_stamp;
    reg [125:0] b_entry;

    reg         c_valid;
    reg         c_table;
    reg [1:0]   c_op;
    reg         c_lane;
    reg [8:0]   c_slot;
    reg [125:0] c_entry;
    reg [95:0]  c_content;
    reg [27:0]  c_meta;
    reg [9:0]   c_timer_stamp;

    reg         d_valid;
    reg [1:0]   d_op;
    reg         d_lane;
    reg [1:0]   d_pop;
    reg         d_timer_pop;
    reg         d_due_pop;
    reg         d_content_write;
    reg         d_meta_write;
    reg [8:0]   d_slot;
    reg [95:0]  d_content;
    reg [27:0]  d_meta;

    reg         e_valid;
    reg [1:0]   e_op;
    reg         e_lane;

    wire        c_pop0;
    wire        c_pop1;
    wire        c_timer_pop;
    wire        c_due_pop;

    // Timer queue of open episodes in order of their first request
    reg  [18:0] timer_memory [0:15];
    reg  [3:0]  timer_write;
    reg  [3:0]  timer_read;
    reg  [4:0]  timer_count;
    reg         timer_expired;
    reg         timer_busy;
    wire [18:0] timer_head = timer_memory[timer_read];
    wire [9:0]  timer_stamp = timer_head[18:9];
    wire        timer_push;
    wire        timer_pop;

    always @(posedge clock)
        if (timer_push)
            timer_memory[timer_write] <= {d_meta[27:18], d_slot};

    // Register the expiry of the head
    // The flag lags a pop by one cycle, so stage C checks the age again.
    wire [9:0] timer_age = now - timer_stamp;

    always @(posedge clock)
        if (reset) begin
            timer_write <= 4'd0;
            timer_read <= 4'd0;
            timer_count <= 5'd0;
            timer_expired <= 1'b0;
        end else begin
            if (timer_push)
                timer_write <= timer_write + 4'd1;
            if (timer_pop)
                timer_read <= timer_read + 4'd1;
            if (timer_push && !timer_pop)
                timer_count <= timer_count + 5'd1;
            else if (timer_pop && !timer_push)
                timer_count <= timer_count - 5'd1;
            timer_expired <= timer_count != 5'd0 && timer_age >= {2'd0, ack_time};
        end

    // Retry queue of ACKs that were due while the transmitter was busy
    reg  [8:0] due_memory [0:15];
    reg  [3:0] due_write;
    reg  [3:0] due_read;
    reg  [4:0] due_count;
    reg        due_busy;
    wire       due_push;
    wire       due_pop;

    always @(posedge clock)
        if (due_push)
            due_memory[due_write] <= d_slot;

    always @(posedge clock)
        if (reset) begin
            due_write <= 4'd0;
            due_read <= 4'd0;
            due_count <= 5'd0;
        end else begin
            if (due_push)
                due_write <= due_write + 4'd1;
            if (due_pop)
                due_read <= due_read + 4'd1;
            if (due_push && !due_pop)
                due_count <= due_count + 5'd1;
            else if (due_pop && !due_push)
                due_count <= due_count - 5'd1;
        end

    // Choose the port of the next ACK
    // The choice is registered, so stage C checks that the port is still
    // free. With no open port at all an ACK is dropped at once.
    reg  [1:0] ack_last;
    reg  [1:0] ack_target;
    reg        ack_room;
    reg        ack_nowhere;
    wire [3:0] ack_usable = port_free & port_open;
    reg  [2:0] after_last;

    always @(*)
        case (ack_last)
            2'd0: after_last = ack_usable[3:1];
            2'd1: after_last = {ack_usable[0], ack_usable[3:2]};
            2'd2: after_last = {ack_usable[1:0], ack_usable[3]};
            default: after_last = ack_usable[2:0];
        endcase

    wire [1:0] ack_offset = after_last[0] ? 2'd0 : after_last[1] ? 2'd1 :
                            after_last[2] ? 2'd2 : 2'd3;

    always @(posedge clock) begin
        ack_target <= ack_last + 2'd1 + ack_offset;
        ack_room <= ack_usable != 4'd0;
        ack_nowhere <= port_open == 4'd0;
    end

    wire ack_free = ack_nowhere || ack_room;

    // Issue
    // An operation waits while an older one of its slot is in stages A to D,
    // because the table has no bypass. Slot bit 0 is the lane, so the two
    // lanes never meet on a slot.
    wire a_held = a_valid && a_table;
    wire b_held = b_valid && b_table;
    wire c_held = c_valid && c_table;

    // Every signal is an argument, so that a simulator re-evaluates each use
    function conflict;
        input [8:0] slot;
        input       a_busy;
        input [8:0] a_at;
        input       b_busy;
        input [8:0] b_at;
        input       c_busy;
        input [8:0] c_at;
        input       d_busy;
        input [8:0] d_at;
        begin
            conflict = a_busy && a_at == slot || b_busy && b_at == slot ||
                       c_busy && c_at == slot || d_busy && d_at == slot;
        end
    endfunction

    reg       lane_busy0;
    reg       lane_busy1;
    reg       lane_turn;
    reg       nak_turn;
    reg [8:0] scan_slot;

    // Register the candidates
    // A lane or the timer stays busy until a cycle after its queue moved on,
    // so the head seen here is the one it will issue.
    reg       head0_present;
    reg       head1_present;
    reg       head0_nak;
    reg       head1_nak;
    reg [8:0] head0_slot;
    reg [8:0] head1_slot;
    reg       head0_room;
    reg       head1_room;
    reg [8:0] timer_slot;
    reg       due_present;
    reg [8:0] due_slot;

    always @(posedge clock) begin
        head0_present <= queue_valid[0] && !reset;
        head1_present <= queue_valid[1] && !reset;
        head0_nak <= head0[KIND];
        head1_nak <= head1[KIND];
        head0_slot <= head0[CONNECTION +: 9];
        head1_slot <= head1[CONNECTION +: 9];
        head0_room <= port_free[head0[PORT +: 2]] || !port_open[head0[PORT +: 2]];
        head1_room <= port_free[head1[PORT +: 2]] || !port_open[head1[PORT +: 2]];
        timer_slot <= timer_head[8:0];
        due_present <= due_count != 5'd0 && !reset;
        due_slot <= due_memory[due_read];
    end

    // A NAK is taken when its port can take a frame or is closed, or to be
    // dropped when its queue is nearly full, so that a busy port never holds
    // up a lane for long. The port test is a cycle old, so stage C makes it
    // again and leaves a NAK in its queue if the port was taken meanwhile.
    wire head0_conflict = conflict(head0_slot, a_held, a_slot, b_held, b_slot,
                                    c_held, c_slot, d_meta_write, d_slot);
    wire head1_conflict = conflict(head1_slot, a_held, a_slot, b_held, b_slot,
                                    c_held, c_slot, d_meta_write, d_slot);
    wire timer_conflict = conflict(timer_slot, a_held, a_slot, b_held, b_slot,
                                    c_held, c_slot, d_meta_write, d_slot);
    wire due_conflict = conflict(due_slot, a_held, a_slot, b_held, b_slot,
                                    c_held, c_slot, d_meta_write, d_slot);
    wire scan_conflict = conflict(scan_slot, a_held, a_slot, b_held, b_slot,
                                    c_held, c_slot, d_meta_write, d_slot);

    wire head0_ready = head0_nak ? head0_room || !queue_space[0] : !head0_conflict;
    wire head1_ready = head1_nak ? head1_room || !queue_space[1] : !head1_conflict;

    wire timer_go = !clearing && timer_expired && !timer_busy && ack_free && !timer_conflict;
    wire lane0_go = !clearing && head0_present && !lane_busy0 && head0_ready;
    wire lane1_go = !clearing && head1_present && !lane_busy1 && head1_ready;
    wire scan_go = !clearing && !scan_conflict;

    wire due_go = !clearing && due_present && !due_busy && ack_free && !due_conflict;

    // NAKs and timed or retried ACKs take turns at a free transmitter
    wire nak_waiting = lane0_go && head0_nak || lane1_go && head1_nak;
    wire nak_first = nak_waiting && (nak_turn || !timer_go && !due_go);

    wire issue_timer = !nak_first && timer_go;
    wire issue_due = !nak_first && !issue_timer && due_go;
    wire lane_open = !issue_timer && !issue_due;
    wire issue_lane0 = lane_open && lane0_go && (!lane1_go || !lane_turn);
    wire issue_lane1 = lane_open && lane1_go && !issue_lane0;
    wire issue_lane = issue_lane0 || issue_lane1;
    wire issue_scan = lane_open && !lane0_go && !lane1_go && scan_go;
    wire issue_valid = issue_timer || issue_due || issue_lane || issue_scan;
    wire issue_nak = issue_lane1 ? head1_nak : head0_nak;

    always @(posedge clock)
        if (reset) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            d_valid <= 1'b0;
            e_valid <= 1'b0;
            d_pop <= 2'd0;
            d_timer_pop <= 1'b0;
            d_due_pop <= 1'b0;
            due_busy <= 1'b0;
            lane_busy0 <= 1'b0;
            lane_busy1 <= 1'b0;
            lane_turn <= 1'b0;
            nak_turn <= 1'b0;
            timer_busy <= 1'b0;
            scan_slot <= 9'd0;
        end else begin
            a_valid <= issue_valid;
            b_valid <= a_valid;
            c_valid <= b_valid;
            d_valid <= c_valid;
            e_valid <= d_valid;
            d_pop <= {c_pop1, c_pop0};
            d_timer_pop <= c_timer_pop;
            d_due_pop <= c_due_pop;

            if (issue_lane0)
                lane_busy0 <= 1'b1;
            else if (e_valid && e_op == OP_LANE && !e_lane)
                lane_busy0 <= 1'b0;
            if (issue_lane1)
                lane_busy1 <= 1'b1;
            else if (e_valid && e_op == OP_LANE && e_lane)
                lane_busy1 <= 1'b0;
            if (issue_lane)
                lane_turn <= issue_lane0;
            if (issue_lane && issue_nak)
                nak_turn <= 1'b0;
            else if (issue_timer || issue_due)
                nak_turn <= 1'b1;

            if (issue_timer)
                timer_busy <= 1'b1;
            else if (e_valid && e_op == OP_TIMER)
                timer_busy <= 1'b0;

            if (issue_due)
                due_busy <= 1'b1;
            else if (e_valid && e_op == OP_DUE)
                due_busy <= 1'b0;

            if (issue_scan)
                scan_slot <= scan_slot + 9'd1;
        end

    always @(posedge clock) begin
        a_table <= issue_valid && !(issue_lane && issue_nak);
        a_op <= issue_timer ? OP_TIMER : issue_due ? OP_DUE : issue_lane ? OP_LANE : OP_SCAN;
        a_lane <= issue_lane1;
        a_slot <= issue_timer ? timer_slot : issue_due ? due_slot : issue_lane0 ? head0_slot :
                  issue_lane1 ? head1_slot : scan_slot;

        // The issuing lane is busy, so its head is still in place here
        b_table <= a_table;
        b_op <= a_op;
        b_lane <= a_lane;
        b_slot <= a_slot;
        b_timer_stamp <= timer_stamp;
        b_entry <= a_lane ? head1 : head0;

        c_table <= b_table;
        c_op <= b_op;
        c_lane <= b_lane;
        c_slot <= b_slot;
        c_entry <= b_entry;
        c_timer_stamp <= b_timer_stamp;

        d_op <= c_op;
        d_lane <= c_lane;
        e_op <= d_op;
        e_lane <= d_lane;
    end

    // Table
    // Banks 0 to 2 hold base and bitmap, bank 3 the connection, the count of
    // unanswered requests and the stamp of the first one. The spare bits are
    // written as 0 and never read.
    wire [143:0] table_write = {8'd0, d_meta, 12'd0, d_content};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [143:0] table_read;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : table_bank
            ack_table_ram storage (
                .clock(clock),
                .write_enable(bank == 3 ? d_meta_write : d_content_write),
                .write_address(d_slot),
                .write_data(table_write[36 * bank +: 36]),
                .read_enable(a_valid && a_table),
                .read_address(a_slot),
                .read_data(table_read[36 * bank +: 36])
            );
        end
    endgenerate

    // Register the limits of the slot tests
    // Each test is then a single compare. A stamp is still fresh while it
    // lies in (now - ACK_TIME, now], which may wrap around zero.
    reg [9:0] fresh_after;
    reg [9:0] fresh_until;
    reg [5:0] count_limit;
    reg       count_once;

    always @(posedge clock) begin
        fresh_after <= now - {2'd0, ack_time};
        fresh_until <= now;
        count_limit <= ack_count - {5'd0, ack_count != 6'd0};
        count_once <= ack_count <= 6'd1;
    end

    always @(posedge clock) begin
        c_content <= table_read[95:0];
        c_meta <= table_read[135:108];
    end

    // Decide
    wire [63:0] word_bitmap = c_content[63:0];
    wire [31:0] word_base = c_content[95:64];
    wire [11:0] word_connection = c_meta[11:0];
    wire [5:0]  word_count = c_meta[17:12];
    wire [9:0]  word_stamp = c_meta[27:18];

    wire [11:0] entry_connection = c_entry[CONNECTION +: 12];
    wire [1:0]  entry_port = c_entry[PORT +: 2];
    wire        entry_nak = c_entry[KIND];
    wire        entry_request = c_entry[REQUEST];

    wire       pending = word_count != 6'd0;
    wire       own = word_connection == entry_connection;
    wire       stamp_match = word_stamp == c_timer_stamp;
    wire       reached = pending ? word_count >= count_limit : count_once;
    wire [5:0] count_up = !pending ? 6'd1 : word_count == 6'd63 ? 6'd63 : word_count + 6'd1;
    wire       past_start = word_stamp > fresh_after;
    wire       before_end = word_stamp <= fresh_until;
    wire       expired = fresh_after <= fresh_until ? !(past_start && before_end) :
                                                      !(past_start || before_end);

    wire is_lane = c_valid && c_op == OP_LANE;
    wire is_timer = c_valid && c_op == OP_TIMER;
    wire is_scan = c_valid && c_op == OP_SCAN;
    wire is_due = c_valid && c_op == OP_DUE;
    wire is_ack = is_lane && !entry_nak;
    wire is_nak = is_lane && entry_nak;

    // Another connection holds the slot, so its ACK leaves first and the
    // event is taken again once the slot is free.
    wire       evict = is_ack && pending && !own;
    wire       record = is_ack && !evict;
    wire       answer = entry_request || reached || pending && expired;
    wire       episode = is_timer && pending && stamp_match;

    wire send_word = evict || episode && expired || is_scan && pending && expired ||
                     is_due && pending;
    wire send_entry = is_nak || record && answer;
    // A frame for a closed port, or an ACK while every port is closed, is
    // dropped as if it had been sent.
    wire ack_ok = ack_nowhere || ack_room && port_free[ack_target];
    wire nak_open = port_open[entry_port];
    wire nak_ok = !nak_open || port_free[entry_port];
    wire frame_free = entry_nak ? nak_ok : ack_ok;

    wire sent_word = send_word && ack_ok;
    wire sent_entry = send_entry && frame_free;
    wire drop_nak = is_nak && !nak_ok && !queue_space[c_lane];
    wire sent_ack = sent_word || sent_entry && !entry_nak;
    wire drop_frame = sent_ack ? ack_nowhere : sent_entry && !nak_open;

    // A due ACK that found the transmitter busy joins the retry queue and is
    // stamped 512 us old, so that a scan still finds it when the queue was full.
    wire [9:0] record_stamp = answer ? {!now[9], now[8:0]} : pending ? word_stamp : now;
    wire [5:0] record_count = sent_entry ? 6'd0 : count_up;

    // Move the queues on a cycle later, off the decision path
    assign c_pop0 = is_lane && !c_lane && (record || sent_entry || drop_nak);
    assign c_pop1 = is_lane && c_lane && (record || sent_entry || drop_nak);
    assign c_timer_pop = is_timer && (!episode || expired && ack_ok);

    assign queue_pop = d_pop;
    assign c_due_pop = is_due && (!pending || ack_ok);

    assign timer_pop = d_timer_pop;
    assign due_pop = d_due_pop;
    // Push the queues a cycle later too, with the slot and stamp of stage D.
    // A push still in stage D counts against the room of the queue.
    reg d_due_push;
    reg d_timer_push;

    wire due_room = due_count != 5'd16 && !(d_due_push && due_count == 5'd15);
    wire timer_room = timer_count != 5'd16 && !(d_timer_push && timer_count == 5'd15);

    always @(posedge clock)
        if (reset) begin
            d_due_push <= 1'b0;
            d_timer_push <= 1'b0;
        end else begin
            d_due_push <= record && answer && !ack_ok && due_room;
            d_timer_push <= record && !pending && !answer && timer_room;
        end

    assign due_push = d_due_push;
    assign timer_push = d_timer_push;

    // Load a port's crossing
    // The port tests do not wait for the send decision, so that decision is
    // the last gate before the request flop.
    wire [3:0] ack_port = ack_nowhere || !ack_room ? 4'd0 : port_free & (4'd1 << ack_target);
    wire [3:0] nak_port = port_open & port_free & (4'd1 << entry_port);
    wire       ack_send = send_word || record && answer;

    assign frame_load = (ack_send ? ack_port : 4'd0) | (is_nak ? nak_port : 4'd0);
    // Choose the frame without the send tests, which the crossing needs only
    // for its request
    wire use_word = c_op != OP_LANE || !entry_nak && pending && !own;

    assign frame_next = use_word ? {1'b0, 2'd0, word_connection, word_base, 15'd0, word_bitmap} :
                                   c_entry;

    always @(posedge clock)
        if (reset) begin
            nak_dropped <= 1'b0;
            frame_dropped <= 1'b0;
            ack_sent <= 1'b0;
            ack_evicted <= 1'b0;
            ack_last <= 2'd3;
        end else begin
            nak_dropped <= drop_nak;
            frame_dropped <= (sent_word || sent_entry) && drop_frame;
            ack_sent <= sent_ack && !ack_nowhere;
            ack_evicted <= evict && sent_word;
            if (sent_ack && !ack_nowhere)
                ack_last <= ack_target;
        end

    // Write back
    always @(posedge clock) begin
        if (reset) begin
            d_content_write <= 1'b0;
            d_meta_write <= 1'b0;
        end else begin
            d_content_write <= record;
            d_meta_write <= clearing || record || sent_word;
        end

        d_slot <= clearing ? clear_slot : c_slot;
        d_content <= {c_entry[MSN +: 32], c_entry[63:0]};
        if (clearing)
            d_meta <= 28'd0;
        else if (record)
            d_meta <= {record_stamp, record_count, entry_connection};
        else
            d_meta <= {word_stamp, 6'd0, word_connection};
    end

endmodule

`default_nettype wire

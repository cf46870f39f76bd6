// Pool and completion writer smoke test
`timescale 1ns / 1ps
`default_nettype none

module tb_pool_completion;

    reg core_clock = 1'b0;
    reg sys_clock = 1'b0;
    reg core_reset = 1'b1;
    reg sys_reset = 1'b1;

    always #5.556 core_clock = !core_clock;
    always #4.0 sys_clock = !sys_clock;

    integer errors = 0;
    integer i;

    // configuration
    reg [15:0]  queue_enable = 16'd0;
    reg [367:0] dring_base = 368'd0;
    reg [63:0]  dring_log2 = {16{4'd4}};
    reg [367:0] cring_base = 368'd0;
    reg [63:0]  cring_log2 = {16{4'd4}};
    reg [255:0] cring_consumer = 256'd0;
    reg [191:0] moderation_count = 192'd0;
    reg [159:0] moderation_age = 160'd0;

    reg         doorbell_valid = 1'b0;
    reg [3:0]   doorbell_queue = 4'd0;
    reg [15:0]  doorbell_producer = 16'd0;

    // lane side, stages E to W
    reg  [3:0]   early_queue [0:1];
    reg  [1:0]   claim_next_valid = 2'd0;
    reg  [1:0]   claim_next_pop = 2'd0;
    reg  [3:0]   claim_next_queue [0:1];
    reg  [1:0]   claim_valid = 2'd0;
    reg  [3:0]   claim_queue [0:1];
    reg  [1:0]   claim_records [0:1];
    reg  [1:0]   claim_pop = 2'd0;
    reg  [1:0]   pop_valid = 2'd0;
    reg  [3:0]   pop_queue [0:1];
    reg  [1:0]   reserve_valid = 2'd0;
    reg  [3:0]   reserve_queue [0:1];
    reg  [1:0]   reserve_count [0:1];
    reg  [1:0]   move_valid = 2'd0;
    reg  [1:0]   move_port [0:1];
    reg  [1:0]   record_valid = 2'd0;
    reg  [127:0] record_data [0:1];
    reg  [1:0]   record2_valid = 2'd0;
    reg  [127:0] record2_data [0:1];
    reg  [1:0]   record_pop = 2'd0;
    reg  [1:0]   record2_pop = 2'd0;
    reg  [11:0]  connection [0:1];

    wire [1:0]   pop_available;
    wire [16:0]  pop_buffer [0:1];
    wire [1:0]   copy_valid;
    wire [3:0]   copy_queue [0:1];
    wire [16:0]  copy_buffer [0:1];
    wire [1:0]   slots_available [0:1];

    wire         copy_ready;
    wire [255:0] dring_consumer;
    wire [95:0]  prefetched;
    wire         record_space;
    wire [255:0] cring_producer;
    wire [15:0]  ring_full;
    wire [15:0]  interrupt_toggle;

    // memory side
    wire         fetch_read_valid;
    reg          fetch_read_ready = 1'b0;
    wire         fetch_read_channel;
    wire [27:6]  fetch_read_address;
    reg          fetch_data_valid = 1'b0;
    reg  [63:0]  fetch_data = 64'd0;

    reg  [63:0]  stream_committed = 64'd0;
    wire         record_write_valid;
    reg          record_write_ready = 1'b0;
    wire         record_write_channel;
    wire [27:3]  record_write_address;
    wire [63:0]  record_write_data;
    wire [7:0]   record_write_mask;
    wire         record_write_last;
    reg  [1:0]   sdram_last_accepted = 2'd0;
    reg  [15:0]  sdram_committed_a = 16'd0;
    reg  [15:0]  sdram_committed_b = 16'd0;

    initial begin
        for (i = 0; i < 2; i = i + 1) begin
            early_queue[i] = 4'd0;
            claim_next_queue[i] = 4'd0;
            claim_queue[i] = 4'd0;
            claim_records[i] = 2'd0;
            pop_queue[i] = 4'd0;
            reserve_queue[i] = 4'd0;
            reserve_count[i] = 2'd0;
            move_port[i] = 2'd0;
            record_data[i] = 128'd0;
            record2_data[i] = 128'd0;
            connection[i] = 12'd0;
        end
    end

    wire [1:0] lane1_slots_none;
    wire [1:0] lane1_slots_after_one;
    wire [1:0] lane1_slots_after_two;

    descriptor_pool pool (
        .core_clock (core_clock), .core_reset (core_reset),
        .sys_clock (sys_clock), .sys_reset (sys_reset),
        .queue_enable (queue_enable), .dring_base (dring_base), .dring_log2 (dring_log2),
        .doorbell_valid (doorbell_valid), .doorbell_queue (doorbell_queue),
        .doorbell_producer (doorbell_producer),
        .lane0_claim_next_pop (claim_next_pop[0]), .lane0_claim_next_queue (claim_next_queue[0]),
        .lane0_claim_queue (claim_queue[0]), .lane0_claim_pop (claim_pop[0]),
        .lane0_claim_records (claim_records[0]), .lane0_claim_close (1'b0),
        .lane0_claim_void (1'b0), .lane0_slots_available (slots_available[0]),
        .lane0_pop_available (pop_available[0]), .lane0_pop_valid (pop_valid[0]),
        .lane0_pop_queue (pop_queue[0]), .lane0_pop_buffer (pop_buffer[0]),
        .lane1_claim_next_pop (claim_next_pop[1]), .lane1_claim_next_queue (claim_next_queue[1]),
        .lane1_claim_queue (claim_queue[1]), .lane1_claim_pop (claim_pop[1]),
        .lane1_claim_records (claim_records[1]), .lane1_claim_void (1'b0),
        .lane1_slots_none (lane1_slots_none), .lane1_slots_after_one (lane1_slots_after_one),
        .lane1_slots_after_two (lane1_slots_after_two),
        .lane1_pop_available (pop_available[1]), .lane1_pop_valid (pop_valid[1]),
        .lane1_pop_queue (pop_queue[1]), .lane1_pop_buffer (pop_buffer[1]),
        .lane0_connection (connection[0]), .lane0_record_valid (record_valid[0]),
        .lane0_record_data (record_data[0]), .lane0_record2_valid (record2_valid[0]),
        .lane0_record2_data (record2_data[0]), .lane0_record_pop (record_pop[0]),
        .lane0_record2_pop (record2_pop[0]), .lane0_copy_valid (copy_valid[0]),
        .lane0_copy_queue (copy_queue[0]), .lane0_copy_buffer (copy_buffer[0]),
        .lane1_connection (connection[1]), .lane1_record_valid (record_valid[1]),
        .lane1_record_data (record_data[1]), .lane1_record2_valid (record2_valid[1]),
        .lane1_record2_data (record2_data[1]), .lane1_record_pop (record_pop[1]),
        .lane1_record2_pop (record2_pop[1]), .lane1_copy_valid (copy_valid[1]),
        .lane1_copy_queue (copy_queue[1]), .lane1_copy_buffer (copy_buffer[1]),
        .copy_ready (copy_ready), .dring_consumer (dring_consumer), .prefetched (prefetched),
        .fetch_read_valid (fetch_read_valid), .fetch_read_ready (fetch_read_ready),
        .fetch_read_channel (fetch_read_channel), .fetch_read_address (fetch_read_address),
        .fetch_data_valid (fetch_data_valid), .fetch_data (fetch_data)
    );

    completion_writer writer (
        .core_clock (core_clock), .core_reset (core_reset),
        .sys_clock (sys_clock), .sys_reset (sys_reset),
        .queue_enable (queue_enable), .cring_base (cring_base), .cring_log2 (cring_log2),
        .cring_consumer (cring_consumer), .moderation_count (moderation_count),
        .moderation_age (moderation_age),
        .lane0_claim_early_queue (early_queue[0]),
        .lane0_claim_next_valid (claim_next_valid[0]), .lane0_claim_next_queue (claim_next_queue[0]),
        .lane0_claim_valid (claim_valid[0]), .lane0_claim_queue (claim_queue[0]),
        .lane0_claim_records (claim_records[0]), .lane0_claim_pop (claim_pop[0]),
        .lane0_claim_close (1'b0), .lane0_claim_void (1'b0),
        .lane0_pop_available (pop_available[0]),
        .lane0_slots_available (slots_available[0]),
        .lane0_reserve_valid (reserve_valid[0]), .lane0_reserve_queue (reserve_queue[0]),
        .lane0_reserve_count (reserve_count[0]),
        .lane0_move_valid (move_valid[0]), .lane0_move_port (move_port[0]),
        .lane0_record_valid (record_valid[0]), .lane0_record_data (record_data[0]),
        .lane0_record2_valid (record2_valid[0]), .lane0_record2_data (record2_data[0]),
        .lane0_record_pop (record_pop[0]), .lane0_record2_pop (record2_pop[0]),
        .lane0_pop_buffer (pop_buffer[0]),
        .lane0_copy_valid (copy_valid[0]), .lane0_copy_queue (copy_queue[0]),
        .lane0_copy_buffer (copy_buffer[0]),
        .lane1_claim_early_queue (early_queue[1]),
        .lane1_claim_next_valid (claim_next_valid[1]), .lane1_claim_next_queue (claim_next_queue[1]),
        .lane1_claim_valid (claim_valid[1]), .lane1_claim_queue (claim_queue[1]),
        .lane1_claim_records (claim_records[1]), .lane1_claim_pop (claim_pop[1]),
        .lane1_claim_close (1'b0), .lane1_claim_void (1'b0),
        .lane1_pop_available (pop_available[1]),
        .lane1_slots_none (lane1_slots_none), .lane1_slots_after_one (lane1_slots_after_one),
        .lane1_slots_after_two (lane1_slots_after_two),
        .lane1_slots_available (slots_available[1]),
        .lane1_reserve_valid (reserve_valid[1]), .lane1_reserve_queue (reserve_queue[1]),
        .lane1_reserve_count (reserve_count[1]),
        .lane1_move_valid (move_valid[1]), .lane1_move_port (move_port[1]),
        .lane1_record_valid (record_valid[1]), .lane1_record_data (record_data[1]),
        .lane1_record2_valid (record2_valid[1]), .lane1_record2_data (record2_data[1]),
        .lane1_record_pop (record_pop[1]), .lane1_record2_pop (record2_pop[1]),
        .lane1_pop_buffer (pop_buffer[1]),
        .lane1_copy_valid (copy_valid[1]), .lane1_copy_queue (copy_queue[1]),
        .lane1_copy_buffer (copy_buffer[1]),
        .record_space (record_space), .cring_producer (cring_producer), .ring_full (ring_full),
        .interrupt_toggle (interrupt_toggle),
        .stream_committed (stream_committed),
        .record_write_valid (record_write_valid), .record_write_ready (record_write_ready),
        .record_write_channel (record_write_channel), .record_write_address (record_write_address),
        .record_write_data (record_write_data), .record_write_mask (record_write_mask),
        .record_write_last (record_write_last),
        .sdram_last_accepted (sdram_last_accepted),
        .sdram_committed_a (sdram_committed_a), .sdram_committed_b (sdram_committed_b)
    );

    // ------------------------------------------------------------------
    // SDRAM model: 64-bit words of host space below 512 KB

    reg [63:0] memory [0:65535];
    integer record_writes = 0;

    // rebuild the host address from channel and channel-local address
    function [28:3] host_word;
        input        channel;
        input [27:3] local_address;
        reg   [28:7] upper;
        begin
            upper = local_address[27:6];
            host_word = {upper, channel ^ (^upper[12:7]), local_address[5:3]};
        end
    endfunction

    reg        read_busy = 1'b0;
    reg [28:3] read_word = 26'd0;
    integer    read_delay = 0;
    integer    read_beat = 0;

    always @(posedge sys_clock) begin
        fetch_read_ready <= 1'b0;
        fetch_data_valid <= 1'b0;
        if (!read_busy && fetch_read_valid && !fetch_read_ready) begin
            fetch_read_ready <= 1'b1;
            read_busy <= 1'b1;
            read_word <= host_word(fetch_read_channel, {fetch_read_address, 3'd0});
            read_delay <= 6;
            read_beat <= 0;
        end else if (read_busy) begin
            if (read_delay > 0) begin
                read_delay <= read_delay - 1;
            end else begin
                fetch_data_valid <= 1'b1;
                fetch_data <= memory[read_word[18:3] + read_beat[15:0]];
                read_beat <= read_beat + 1;
                if (read_beat == 7)
                    read_busy <= 1'b0;
            end
        end
    end

    // record writes commit five cycles after their last beat
    reg [4:0] commit_a = 5'd0;
    reg [4:0] commit_b = 5'd0;
    reg       write_stall = 1'b0;

    always @(posedge sys_clock) begin
        write_stall <= !write_stall;
        record_write_ready <= write_stall;
        // the controller numbers every accepted transfer
        sdram_last_accepted <= 2'd0;
        if (record_write_valid && record_write_ready && record_write_last) begin
            sdram_last_accepted[record_write_channel] <= 1'b1;
            record_writes = record_writes + 1;
        end
        if (record_write_valid && record_write_ready) begin
            memory[host_word(record_write_channel, record_write_address) & 26'hFFFF] <= record_write_data;
            if (record_write_mask != 8'hFF)
                begin errors = errors + 1; $display("ERROR record write mask %h", record_write_mask); end
        end
        commit_a <= {commit_a[3:0], record_write_valid && record_write_ready && record_write_last &&
                                    !record_write_channel};
        commit_b <= {commit_b[3:0], record_write_valid && record_write_ready && record_write_last &&
                                    record_write_channel};
        if (commit_a[4])
            sdram_committed_a <= sdram_committed_a + 16'd1;
        if (commit_b[4])
            sdram_committed_b <= sdram_committed_b + 16'd1;
    end


    // ------------------------------------------------------------------
    // Lane operations: the queue in E, the claim in C1 and C2, then W

    reg [16:0] popped [0:1];
    reg [1:0]  seen_available;
    reg [1:0]  seen_slots [0:1];

    // announce a claim and take the answers in C2, leaving the bench in W
    task claim;
        input [1:0] lanes;
        input [3:0] queue0;
        input [3:0] queue1;
        input [1:0] pops;
        input [1:0] records;
        begin
            @(posedge core_clock);
            #1;
            early_queue[0] = queue0;
            early_queue[1] = queue1;
            @(posedge core_clock);
            #1;
            claim_next_valid = lanes;
            claim_next_pop = lanes & pops;
            claim_next_queue[0] = queue0;
            claim_next_queue[1] = queue1;
            @(posedge core_clock);
            #1;
            claim_next_valid = 2'd0;
            claim_next_pop = 2'd0;
            claim_valid = lanes;
            claim_pop = lanes & pops;
            claim_queue[0] = queue0;
            claim_queue[1] = queue1;
            claim_records[0] = records;
            claim_records[1] = records;
            @(negedge core_clock);
            seen_available = pop_available;
            seen_slots[0] = slots_available[0];
            seen_slots[1] = slots_available[1];
            @(posedge core_clock);
            #1;
            claim_valid = 2'd0;
            claim_pop = 2'd0;
        end
    endtask

    task lane_op;
        input [1:0] lanes;
        input [3:0] queue0;
        input [3:0] queue1;
        input [1:0] pops;
        input [1:0] reserves;
        begin
            claim(lanes, queue0, queue1, pops, 2'd2);
            pop_valid = pops & lanes & seen_available;
            pop_queue[0] = queue0;
            pop_queue[1] = queue1;
            reserve_valid = reserves & lanes;
            reserve_queue[0] = queue0;
            reserve_queue[1] = queue1;
            @(negedge core_clock);
            popped[0] = pop_buffer[0];
            popped[1] = pop_buffer[1];
            @(posedge core_clock);
            #1;
            pop_valid = 2'd0;
            reserve_valid = 2'd0;
            move_valid = 2'd0;
            record_valid = 2'd0;
            record2_valid = 2'd0;
        end
    endtask

    function [127:0] message;
        input [3:0]  queue;
        input [11:0] conn;
        input [31:0] msn;
        begin
            message = {4'd0, 11'd1, 17'd100, 1'b1, 14'd0, 17'h00400, msn,
                       9'd0, conn, queue, 4'd0, 2'd0, 1'b0};
        end
    endfunction

    task expect_pop;
        input integer lane;
        input [16:0]  buffer;
        begin
            if (popped[lane] !== buffer) begin
                errors = errors + 1;
                $display("ERROR lane %0d popped %h, expected %h", lane, popped[lane], buffer);
            end
        end
    endtask

    task check;
        input        condition;
        input [8*64-1:0] what;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("ERROR %0s", what);
            end
        end
    endtask

    // count interrupt toggles of queue 5
    integer toggles = 0;
    reg     last_toggle = 1'b0;
    always @(posedge core_clock) begin
        last_toggle <= interrupt_toggle[5];
        if (interrupt_toggle[5] != last_toggle)
            toggles = toggles + 1;
    end

    // ------------------------------------------------------------------
    // Sequence

    reg [63:0] word;
    reg [16:0] next_buffer;
    integer    slot;

    initial begin
        for (i = 0; i < 65536; i = i + 1)
            memory[i] = 64'd0;

        // descriptors of queue 3 at 0x1000 and of queue 7 at 0x2000
        for (i = 0; i < 32; i = i + 1)
            memory[(32'h1000 >> 3) + i] = {35'd0, 17'h100 + i[16:0], 12'd0};
        memory[32'h2000 >> 3] = {35'd0, 17'h300, 12'd0};
        memory[(32'h2000 >> 3) + 1] = {35'd0, 17'h301, 12'd0};

        dring_base[23 * 3 +: 23] = 23'h1000 >> 6;
        dring_log2[4 * 3 +: 4] = 4'd5;
        dring_base[23 * 7 +: 23] = 23'h2000 >> 6;
        cring_base[23 * 5 +: 23] = 23'h8000 >> 6;
        cring_base[23 * 7 +: 23] = 23'h9000 >> 6;
        cring_base[23 * 3 +: 23] = 23'hA000 >> 6;
        moderation_count[12 * 5 +: 12] = 12'd4;

        $display("reset");
        repeat (20) @(posedge core_clock);
        core_reset = 1'b0;
        sys_reset = 1'b0;
        wait (copy_ready);
        $display("handle copy cleared");
        queue_enable = 16'h00A8;

        // post 20 descriptors on queue 3 and 2 on queue 7
        @(posedge core_clock); #1;
        doorbell_valid = 1'b1; doorbell_queue = 4'd3; doorbell_producer = 16'd20;
        @(posedge core_clock); #1;
        doorbell_queue = 4'd7; doorbell_producer = 16'd2;
        @(posedge core_clock); #1;
        doorbell_valid = 1'b0;
        repeat (400) @(posedge core_clock);
        $display("prefetched: queue 3 %0d, queue 7 %0d", prefetched[6 * 3 +: 6], prefetched[6 * 7 +: 6]);
        check(prefetched[6 * 3 +: 6] == 6'd20, "queue 3 holds 20 descriptors");
        check(dring_consumer[16 * 3 +: 16] == 16'd20, "queue 3 consumer index 20");
        check(prefetched[6 * 7 +: 6] == 6'd2, "queue 7 holds 2 descriptors");

        // single pop, then both lanes on one queue in one cycle
        lane_op(2'b01, 4'd3, 4'd3, 2'b01, 2'b00);
        expect_pop(0, 17'h100);

        // lane 1 loses a tie for a queue to lane 0, and pops on its own
        lane_op(2'b11, 4'd3, 4'd3, 2'b11, 2'b00);
        check(seen_available == 2'b01, "lane 0 alone is offered a descriptor on a tie");
        expect_pop(0, 17'h101);
        lane_op(2'b10, 4'd3, 4'd3, 2'b10, 2'b00);
        check(seen_available == 2'b10, "lane 1 is offered a descriptor alone");
        expect_pop(1, 17'h102);

        // Lanes pop only what the pool offers, as a NO_BUFFER packet would
        // come back later. Every descriptor must leave once, in ring order.
        $display("pops in ring order");
        next_buffer = 17'h103;
        i = 0;
        while (next_buffer != 17'h114) begin
            lane_op(i[0] ? 2'b10 : 2'b11, 4'd3, 4'd3, 2'b11, 2'b00);
            check(seen_available != 2'b11, "never both lanes offered one queue");
            i = i + 1;
            if (seen_available[0]) begin
                expect_pop(0, next_buffer);
                next_buffer = next_buffer + 17'd1;
            end
            if (seen_available[1]) begin
                expect_pop(1, next_buffer);
                next_buffer = next_buffer + 17'd1;
            end
        end
        lane_op(2'b11, 4'd3, 4'd3, 2'b11, 2'b00);
        check(seen_available == 2'b00, "queue 3 is empty");

        // post five more across the line boundary
        @(posedge core_clock); #1;
        doorbell_valid = 1'b1; doorbell_queue = 4'd3; doorbell_producer = 16'd25;
        @(posedge core_clock); #1;
        doorbell_valid = 1'b0;
        repeat (300) @(posedge core_clock);
        check(prefetched[6 * 3 +: 6] == 6'd5, "queue 3 refilled with 5");
        for (i = 0; i < 5; i = i + 1) begin
            lane_op(2'b01, 4'd3, 4'd3, 2'b01, 2'b00);
            expect_pop(0, 17'h114 + i);
        end

        // records held until their moves commit
        $display("records wait for the move streams");
        for (i = 0; i < 16; i = i + 1) begin
            @(posedge core_clock); #1;
            record_data[0] = message(4'd5, 12'd10, i);
            lane_op_record(4'd5);
            check(seen_slots[0] == ((16 - i) > 3 ? 3 : 16 - i), "slots available on queue 5");
        end
        lane_op(2'b01, 4'd5, 4'd5, 2'b00, 2'b00);
        check(seen_slots[0] == 2'd0, "queue 5 ring is full");
        check(ring_full[5], "ring_full of queue 5");
        repeat (200) @(posedge core_clock);
        check(record_writes == 0, "no record before its move commits");

        stream_committed[15:0] = 16'd16;
        repeat (300) @(posedge core_clock);
        $display("records written: %0d, visible: %0d, interrupts: %0d", record_writes,
                 cring_producer[16 * 5 +: 16], toggles);
        check(record_writes == 16, "16 records written");
        check(cring_producer[16 * 5 +: 16] == 16'd16, "16 records visible");
        check(toggles == 4, "four moderation interrupts at COUNT 4");
        for (slot = 0; slot < 16; slot = slot + 1) begin
            word = memory[(32'h8000 >> 3) + 2 * slot];
            check(word[0] == 1'b1 && word[10:7] == 4'd5 && word[63:32] == slot, "record slot contents, lap 1");
        end

        // host returns four slots, the next record goes to slot 0 with phase 0
        $display("consumer doorbell returns slots");
        cring_consumer[16 * 5 +: 16] = 16'd4;
        repeat (40) @(posedge core_clock);
        lane_op(2'b01, 4'd5, 4'd5, 2'b00, 2'b00);
        check(seen_slots[0] == 2'd3, "slots returned");
        @(posedge core_clock); #1;
        record_data[0] = message(4'd5, 12'd10, 32'd16);
        lane_op_record(4'd5);
        stream_committed[15:0] = 16'd17;
        repeat (100) @(posedge core_clock);
        word = memory[32'h8000 >> 3];
        check(word[0] == 1'b0 && word[63:32] == 32'd16, "slot 0 rewritten with phase 0");

        // a connection lost to ECC takes its handle and queue from the copy
        $display("connection lost records from the handle copy");
        connection[1] = 12'd13;
        lane_op(2'b10, 4'd7, 4'd7, 2'b10, 2'b00);
        expect_pop(1, 17'h300);
        connection[1] = 12'd15;
        lane_op(2'b10, 4'd7, 4'd7, 2'b10, 2'b00);
        expect_pop(1, 17'h301);
        @(posedge core_clock); #1;
        record_data[1] = {64'd0, 64'd0, 9'd0, 12'd13, 4'd7, 4'd4, 2'd2, 1'b0};
        lane_op_lost(4'd7);
        @(posedge core_clock); #1;
        record_data[1] = {64'd0, 64'd0, 9'd0, 12'd15, 4'd5, 4'd4, 2'd2, 1'b0};
        lane_op_lost(4'd5);
        repeat (200) @(posedge core_clock);
        word = memory[(32'h9000 >> 3) + 1];
        check(word[31:0] == {1'b1, 14'd0, 17'h300}, "lost record names buffer 0x300");
        word = memory[32'h9000 >> 3];
        check(word[0] && word[2:1] == 2'd2 && word[10:7] == 4'd7, "lost record on queue 7 ring");
        word = memory[(32'h9000 >> 3) + 3];
        check(word[31:0] == {1'b1, 14'd0, 17'h301}, "moved lost record names buffer 0x301");
        word = memory[(32'h9000 >> 3) + 2];
        check(word[0] && word[10:7] == 4'd7, "moved lost record lands on queue 7");
        lane_op(2'b01, 4'd5, 4'd5, 2'b00, 2'b00);
        check(seen_slots[0] == 2'd3, "moved record returned its queue 5 credit");

        // a record of the buffer popped in the same cycle takes it from the pool
        $display("record of a fresh buffer");
        @(posedge core_clock); #1;
        doorbell_valid = 1'b1; doorbell_queue = 4'd3; doorbell_producer = 16'd26;
        @(posedge core_clock); #1;
        doorbell_valid = 1'b0;
        repeat (300) @(posedge core_clock);
        record_data[0] = message(4'd3, 12'd20, 32'd7) & ~({111'd0, 17'h1FFFF} << 64);
        lane_op_pop_record(4'd3);
        check(seen_available[0] && seen_slots[0] != 2'd0, "queue 3 offers a descriptor and a slot");
        expect_pop(0, 17'h119);
        stream_committed[15:0] = 16'd18;
        repeat (100) @(posedge core_clock);
        word = memory[(32'hA000 >> 3) + 1];
        check(word[31:0] == {1'b1, 14'd0, 17'h119}, "fresh record names buffer 0x119");
        word = memory[32'hA000 >> 3];
        check(word[0] && word[10:7] == 4'd3 && word[63:32] == 32'd7, "fresh record on queue 3 ring");

        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL with %0d errors", errors);
        $finish;
    end

    // lane 0 reserves one slot and emits a record that rides on a move of port 0
    task lane_op_record;
        input [3:0] queue;
        begin
            claim(2'b01, queue, queue, 2'b00, 2'd1);
            reserve_valid = 2'b01; reserve_queue[0] = queue; reserve_count[0] = 2'd1;
            move_valid = 2'b01; move_port[0] = 2'd0;
            record_valid = 2'b01;
            @(posedge core_clock); #1;
            reserve_valid = 2'b00; move_valid = 2'b00; record_valid = 2'b00;
        end
    endtask

    // lane 0 pops and sends a record of the popped buffer on a move of port 0
    task lane_op_pop_record;
        input [3:0] queue;
        begin
            claim(2'b01, queue, queue, 2'b01, 2'd1);
            pop_valid = 2'b01 & seen_available; pop_queue[0] = queue;
            reserve_valid = 2'b01; reserve_queue[0] = queue; reserve_count[0] = 2'd1;
            move_valid = 2'b01; move_port[0] = 2'd0;
            record_valid = 2'b01; record_pop = 2'b01;
            @(negedge core_clock);
            popped[0] = pop_buffer[0];
            @(posedge core_clock); #1;
            pop_valid = 2'b00; reserve_valid = 2'b00; move_valid = 2'b00;
            record_valid = 2'b00; record_pop = 2'b00;
        end
    endtask

    // lane 1 reserves one slot on the queue its context names and loses the connection
    task lane_op_lost;
        input [3:0] queue;
        begin
            claim(2'b10, queue, queue, 2'b00, 2'd1);
            reserve_valid = 2'b10; reserve_queue[1] = queue; reserve_count[1] = 2'd1;
            record_valid = 2'b10;
            @(posedge core_clock); #1;
            reserve_valid = 2'b00; record_valid = 2'b00;
        end
    endtask

    initial begin
        #2_000_000;
        $display("FAIL time-out");
        $finish;
    end

endmodule

`default_nettype wire

// Descriptor pool
`default_nettype none

module descriptor_pool (
    input  wire          core_clock,
    input  wire          core_reset,
    input  wire          sys_clock,
    input  wire          sys_reset,

    input  wire [15:0]   queue_enable,
    input  wire [367:0]  dring_base,
    input  wire [63:0]   dring_log2,

    input  wire          doorbell_valid,
    input  wire [3:0]    doorbell_queue,
    input  wire [15:0]   doorbell_producer,

    input  wire          lane0_claim_next_pop,
    input  wire [3:0]    lane0_claim_next_queue,
    input  wire [3:0]    lane0_claim_queue,
    input  wire          lane0_claim_pop,
    input  wire [1:0]    lane0_claim_records,
    input  wire          lane0_claim_close,
    input  wire          lane0_claim_void,
    input  wire [1:0]    lane0_slots_available,
    output reg           lane0_pop_available,
    input  wire          lane0_pop_valid,
    input  wire [3:0]    lane0_pop_queue,
    output reg  [16:0]   lane0_pop_buffer,

    input  wire          lane1_claim_next_pop,
    input  wire [3:0]    lane1_claim_next_queue,
    input  wire [3:0]    lane1_claim_queue,
    input  wire          lane1_claim_pop,
    input  wire [1:0]    lane1_claim_records,
    input  wire          lane1_claim_void,
    input  wire [1:0]    lane1_slots_none,
    input  wire [1:0]    lane1_slots_after_one,
    input  wire [1:0]    lane1_slots_after_two,
    output reg           lane1_pop_available,
    input  wire          lane1_pop_valid,
    input  wire [3:0]    lane1_pop_queue,
    output reg  [16:0]   lane1_pop_buffer,

    input  wire [11:0]   lane0_connection,
    input  wire          lane0_record_valid,
    input  wire [127:0]  lane0_record_data,
    input  wire          lane0_record_pop,
    input  wire          lane0_record2_valid,
    input  wire [127:0]  lane0_record2_data,
    input  wire          lane0_record2_pop,
    output wire          lane0_copy_valid,
    output wire [3:0]    lane0_copy_queue,
    output wire [16:0]   lane0_copy_buffer,

    input  wire [11:0]   lane1_connection,
    input  wire          lane1_record_valid,
    input  wire [127:0]  lane1_record_data,
    input  wire          lane1_record_pop,
    input  wire          lane1_record2_valid,
    input  wire [127:0]  lane1_record2_data,
    input  wire          lane1_record2_pop,
    output wire          lane1_copy_valid,
    output wire [3:0]    lane1_copy_queue,
    output wire [16:0]   lane1_copy_buffer,

    output wire          copy_ready,
    output wire [255:0]  dring_consumer,
    output wire [95:0]   prefetched,

    output wire          fetch_read_valid,
    input  wire          fetch_read_ready,
    output wire          fetch_read_channel,
    output wire [27:6]   fetch_read_address,
    input  wire          fetch_data_valid,
    input  wire [63:0]   fetch_data
);

    integer q;
    genvar g;

    // ------------------------------------------------------------------
    // Queue state

    reg [15:0] producer [0:15];
    reg [15:0] rung;
    reg [15:0] consumer [0:15];
    reg [5:0]  ram_count [0:15];
    reg [4:0]  ram_read [0:15];
    reg [4:0]  ram_write [0:15];
    reg [1:0]  head_count [0:15];
    reg [15:0] head_first;
    reg [15:0] refill_arrive;

    // The two heads of each queue sit in two LUT RAM banks, and head_first
    // names the bank of the older one. A pop moves the pointer instead of
    // the data, so no head register needs a multiplexer per queue.
    reg [16:0] head_bank0 [0:15];
    reg [16:0] head_bank1 [0:15];

    // Only the scan reads the producer index, so it lives in LUT RAM and
    // rung marks a queue that has had a doorbell since it was enabled.
    always @(posedge core_clock)
        if (doorbell_valid)
            producer[doorbell_queue] <= doorbell_producer;

    // ------------------------------------------------------------------
    // Claims and pops

    // A claim announced in C1 is answered from a register in C2, and its pop
    // comes in W. The answer counts the heads as they will be after this
    // edge, less one for every operation in C2 that pops at the next edge:
    // it claims a pop, was offered a head of the queue, passes its window
    // tests and is offered the slots of its records. An operation that
    // needs no fresh buffer after all holds no head.
    function [1:0] popping;
        input [3:0] queue;
        input       valid0;
        input [3:0] queue0;
        input       valid1;
        input [3:0] queue1;
        begin
            popping = {1'b0, valid0 && queue0 == queue} + {1'b0, valid1 && queue1 == queue};
        end
    endfunction

    function [1:0] heads_after;
        input [1:0] heads;
        input [1:0] pops;
        input       refill;
        begin
            heads_after = (heads > pops ? heads - pops : 2'd0) + {1'b0, refill};
        end
    endfunction

    wire [1:0] popped0 = popping(lane0_claim_next_queue, lane0_pop_valid, lane0_pop_queue,
                                 lane1_pop_valid, lane1_pop_queue);
    wire [1:0] popped1 = popping(lane1_claim_next_queue, lane0_pop_valid, lane0_pop_queue,
                                 lane1_pop_valid, lane1_pop_queue);
    // lane 1's slot answer, selected as lane 1 selects it
    wire [1:0] lane1_slots;

    slot_select lane1_offer (
        .slots_none          (lane1_slots_none),
        .slots_after_one     (lane1_slots_after_one),
        .slots_after_two     (lane1_slots_after_two),
        .lane0_claim_records (lane0_claim_records),
        .lane0_claim_pop     (lane0_claim_pop),
        .lane0_claim_close   (lane0_claim_close),
        .lane0_claim_void    (lane0_claim_void),
        .lane0_pop_available (lane0_pop_available),
        .slots               (lane1_slots)
    );

    wire taking0 = lane0_claim_pop && lane0_pop_available && !lane0_claim_void &&
                   lane0_slots_available >= lane0_claim_records;
    wire taking1 = lane1_claim_pop && lane1_pop_available && !lane1_claim_void &&
                   lane1_slots >= lane1_claim_records;
    wire [1:0] offered0 = popping(lane0_claim_next_queue, taking0, lane0_claim_queue,
                                  taking1, lane1_claim_queue);
    wire [1:0] offered1 = popping(lane1_claim_next_queue, taking0, lane0_claim_queue,
                                  taking1, lane1_claim_queue);

    wire [1:0] heads0 = heads_after(head_count[lane0_claim_next_queue], popped0,
                                    refill_arrive[lane0_claim_next_queue]);
    wire [1:0] heads1 = heads_after(head_count[lane1_claim_next_queue], popped1,
                                    refill_arrive[lane1_claim_next_queue]);

    // Lane 1 is refused a queue that lane 0 is offered in the same cycle, so
    // the two lanes never pop one queue at the same edge and each buffer
    // below can be chosen before the pop.
    wire answer0 = lane0_claim_next_pop && heads0 > offered0;
    wire answer1 = lane1_claim_next_pop && heads1 > offered1 &&
                   !(answer0 && lane0_claim_next_queue == lane1_claim_next_queue);

    always @(posedge core_clock) begin
        if (core_reset) begin
            lane0_pop_available <= 1'b0;
            lane1_pop_available <= 1'b0;
        end else begin
            lane0_pop_available <= answer0;
            lane1_pop_available <= answer1;
        end
    end

    // The buffer for stage W is the older head of the claimed queue, or the
    // younger one when an operation ahead pops that queue at this edge.
    wire pass0 = popping(lane0_claim_queue, lane0_pop_valid, lane0_pop_queue,
                         lane1_pop_valid, lane1_pop_queue) != 2'd0;
    wire pass1 = popping(lane1_claim_queue, lane0_pop_valid, lane0_pop_queue,
                         lane1_pop_valid, lane1_pop_queue) != 2'd0;
    wire bank0 = head_first[lane0_claim_queue] ^ pass0;
    wire bank1 = head_first[lane1_claim_queue] ^ pass1;

    always @(posedge core_clock) begin
        lane0_pop_buffer <= bank0 ? head_bank1[lane0_claim_queue] : head_bank0[lane0_claim_queue];
        lane1_pop_buffer <= bank1 ? head_bank1[lane1_claim_queue] : head_bank0[lane1_claim_queue];
    end

    // ------------------------------------------------------------------
    // Prefetch RAM, 32 entries per queue

    // The need of each queue is registered, so that the RAM address comes
    // from registers. The read of a refill therefore starts in the cycle
    // after the pop that made the heads short.
    reg  [15:0] refill_need;
    wire [16:0] ram_data;

    reg        arrive_valid;
    reg [8:0]  arrive_address;
    reg [16:0] arrive_buffer;

    // Grant the lowest need, four queues to a group. Each group selects its
    // own address in parallel with the group grant, so the RAM address is
    // two short selects from the registered needs.
    wire [3:0] group_need;
    wire [3:0] group_first;
    wire [15:0] select_grant;
    wire [8:0] group_address [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            localparam [3:0] FIRST = 4 * g;
            wire [3:0] need = refill_need[4 * g +: 4];

            assign group_need[g] = need != 4'd0;
            assign select_grant[4 * g +: 4] = {4{group_first[g]}} &
                {need[3] & ~|need[2:0], need[2] & ~|need[1:0], need[1] & ~need[0], need[0]};
            assign group_address[g] = need[0] ? {FIRST[3:2], 2'd0, ram_read[4 * g]} :
                                      need[1] ? {FIRST[3:2], 2'd1, ram_read[4 * g + 1]} :
                                      need[2] ? {FIRST[3:2], 2'd2, ram_read[4 * g + 2]} :
                                                {FIRST[3:2], 2'd3, ram_read[4 * g + 3]};
        end
    endgenerate

    assign group_first = group_need & {~|group_need[2:0], ~|group_need[1:0], ~group_need[0], 1'b1};

    wire select_valid = group_need != 4'd0;
    wire [8:0] select_address = {9{group_first[0]}} & group_address[0] | {9{group_first[1]}} & group_address[1] |
                                {9{group_first[2]}} & group_address[2] | {9{group_first[3]}} & group_address[3];

    pool_ram #(.ADDRESS_WIDTH(9), .DATA_WIDTH(17)) prefetch_ram (
        .clock         (core_clock),
        .write_enable  (arrive_valid),
        .write_address (arrive_address),
        .write_data    (arrive_buffer),
        .read_enable   (select_valid),
        .read_address  (select_address),
        .read_data     (ram_data)
    );

    reg [3:0] refill_queue;

    always @(posedge core_clock) begin
        if (core_reset)
            refill_arrive <= 16'd0;
        else
            refill_arrive <= select_grant;
        refill_queue <= select_address[8:5];
    end

    // A refill goes behind the heads that were held before this cycle's
    // pops. A head popped in the same cycle may be overwritten, because its
    // read sees the old data.
    wire refill_valid = refill_arrive != 16'd0;
    wire refill_bank = head_first[refill_queue] ^ head_count[refill_queue][0];

    always @(posedge core_clock) begin
        if (refill_valid && !refill_bank)
            head_bank0[refill_queue] <= ram_data;
        if (refill_valid && refill_bank)
            head_bank1[refill_queue] <= ram_data;
    end

    // ------------------------------------------------------------------
    // Descriptor fetch, one line in flight

    reg        fetch_busy;
    reg [3:0]  fetch_queue;
    reg [15:0] fetch_consumer;
    reg [4:0]  fetch_write;
    reg [3:0]  scan;

    // sample one queue per cycle, decide in the next
    reg         sample_valid;
    reg [3:0]   sample_queue;
    reg [15:0]  sample_waiting;
    reg [15:0]  sample_consumer;
    reg [15:0]  sample_slot;
    reg [6:0]   sample_occupancy;
    reg [4:0]   sample_write;
    reg [22:0]  sample_base;

    always @(posedge core_clock) begin
        sample_valid <= !core_reset && !fetch_busy && queue_enable[scan] && rung[scan];
        sample_queue <= scan;
        sample_waiting <= producer[scan] - consumer[scan];
        sample_consumer <= consumer[scan];
        sample_slot <= consumer[scan] & ~(16'hFFFF << dring_log2[4 * scan +: 4]);
        sample_occupancy <= {1'b0, ram_count[scan]} + {5'd0, head_count[scan]} + {6'd0, refill_arrive[scan]};
        sample_write <= ram_write[scan];
        sample_base <= dring_base[23 * scan +: 23];
    end

    // The sample must be taken while no fetch is busy, so that it holds the
    // consumer index that the last fetch left. A refill read in the sampled
    // cycle has left the RAM count but not yet reached the heads, so it is
    // counted on its own.
    wire [3:0]  scan_line_left = 4'd8 - {1'b0, sample_slot[2:0]};
    wire        scan_go = sample_valid && !fetch_busy && sample_waiting != 16'd0 &&
                          sample_occupancy <= 7'd24;
    wire [2:0]  scan_last = sample_waiting < {12'd0, scan_line_left} ? sample_waiting[2:0] - 3'd1 :
                            3'd7 - sample_slot[2:0];
    wire [22:0] scan_line = sample_base + {10'd0, sample_slot[15:3]};

    reg         request_valid;
    reg [28:0]  request_data;
    wire        request_full;

    // Each domain counts its own data-path resets, and every entry that
    // crosses carries the count of the side that wrote it. The reader drops
    // an entry with another count, so a request or descriptor from before a
    // reset is never used after it, however short the reset was.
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

    wire        engine_request_valid;
    wire        engine_request_ready;
    wire [32:0] crossed_request;
    wire        engine_descriptor_valid;
    wire        engine_descriptor_keep;
    wire        engine_line_end;
    wire [16:0] engine_descriptor;

    always @(posedge core_clock) begin
        if (core_reset) begin
            request_valid <= 1'b0;
            scan <= 4'd0;
        end else begin
            request_valid <= scan_go;
            scan <= scan + 4'd1;
        end
        request_data <= {scan_last, sample_slot[2:0], scan_line};
    end

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(2)) request_crossing (
        .write_clock (core_clock),
        .write_reset (core_reset),
        .write_valid (request_valid),
        .write_data  ({core_epoch, request_data}),
        .write_full  (request_full),
        .read_clock  (sys_clock),
        .read_reset  (sys_reset),
        .read_valid  (engine_request_valid),
        .read_ready  (engine_request_ready),
        .read_data   (crossed_request)
    );

    descriptor_fetch engine (
        .sys_clock          (sys_clock),
        .sys_reset          (sys_reset),
        .request_valid      (engine_request_valid),
        .request_ready      (engine_request_ready),
        .request            (crossed_request[28:0]),
        .request_current    (crossed_request[32:29] == sys_epoch),
        .read_valid         (fetch_read_valid),
        .read_ready         (fetch_read_ready),
        .read_channel       (fetch_read_channel),
        .read_address       (fetch_read_address),
        .data_valid         (fetch_data_valid),
        .data               (fetch_data),
        .descriptor_valid   (engine_descriptor_valid),
        .descriptor_keep    (engine_descriptor_keep),
        .descriptor_line_end (engine_line_end),
        .descriptor         (engine_descriptor)
    );

    wire        crossed_descriptor_valid;
    wire [22:0] crossed_descriptor;
    wire        descriptor_valid = crossed_descriptor_valid && crossed_descriptor[22:19] == core_epoch;
    wire        descriptor_keep = crossed_descriptor[18];
    wire        line_end = crossed_descriptor[17];
    wire [16:0] descriptor = crossed_descriptor[16:0];

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(23), .DEPTH_LOG2(4)) descriptor_crossing (
        .write_clock (sys_clock),
        .write_reset (sys_reset),
        .write_valid (engine_descriptor_valid),
        .write_data  ({sys_epoch, engine_descriptor_keep, engine_line_end, engine_descriptor}),
        .write_full  (),
        .read_clock  (core_clock),
        .read_reset  (core_reset),
        .read_valid  (crossed_descriptor_valid),
        .read_ready  (1'b1),
        .read_data   (crossed_descriptor)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // A fetch ends with the last beat of its line, so DRING_CONSUMER moves
    // only after the SDRAM has returned the whole line. The busy flag falls
    // a cycle after the last descriptor is written, so the next occupancy
    // check sees it in ram_count. The consumer index and the write pointer
    // of the fetching queue are counted here and stored back at the end,
    // because only one fetch is in flight.
    reg  fetch_done;
    wire entry_take = descriptor_valid && fetch_busy && !fetch_done;
    wire descriptor_take = entry_take && descriptor_keep;
    wire fetch_last = entry_take && line_end;

    always @(posedge core_clock) begin
        if (core_reset) begin
            fetch_busy <= 1'b0;
            fetch_done <= 1'b0;
            arrive_valid <= 1'b0;
        end else begin
            if (scan_go)
                fetch_busy <= 1'b1;
            else if (fetch_done)
                fetch_busy <= 1'b0;
            fetch_done <= fetch_last;
            arrive_valid <= descriptor_take;
        end

        if (scan_go) begin
            fetch_queue <= sample_queue;
            fetch_consumer <= sample_consumer;
            fetch_write <= sample_write;
        end else if (descriptor_take) begin
            fetch_consumer <= fetch_consumer + 16'd1;
            fetch_write <= fetch_write + 5'd1;
        end

        arrive_address <= {fetch_queue, fetch_write};
        arrive_buffer <= descriptor;
    end

    // ------------------------------------------------------------------
    // Per-queue counters and head registers

    reg [15:0] arrive_here;
    always @(posedge core_clock)
        arrive_here <= descriptor_take ? 16'd1 << fetch_queue : 16'd0;

    reg [15:0] ram_filled;

    always @(posedge core_clock) begin
        for (q = 0; q < 16; q = q + 1) begin : queue_update
            reg [1:0] pops;
            reg [1:0] kept;
            reg [1:0] heads;
            reg        read_here;
            reg        filled;

            pops = {1'b0, lane0_pop_valid && lane0_pop_queue == q[3:0]} +
                   {1'b0, lane1_pop_valid && lane1_pop_queue == q[3:0]};
            read_here = select_grant[q];

            // drop popped heads, then append a refilled entry
            kept = head_count[q] > pops ? head_count[q] - pops : 2'd0;
            heads = kept + {1'b0, refill_arrive[q]};

            filled = arrive_here[q] || (read_here ? ram_count[q] != 6'd1 : ram_filled[q]);

            if (core_reset || !queue_enable[q]) begin
                rung[q] <= 1'b0;
                consumer[q] <= 16'd0;
                ram_count[q] <= 6'd0;
                ram_filled[q] <= 1'b0;
                ram_read[q] <= 5'd0;
                ram_write[q] <= 5'd0;
                head_count[q] <= 2'd0;
                head_first[q] <= 1'b0;
                refill_need[q] <= 1'b0;
            end else begin
                if (doorbell_valid && doorbell_queue == q[3:0])
                    rung[q] <= 1'b1;
                if (fetch_done && fetch_queue == q[3:0]) begin
                    consumer[q] <= fetch_consumer;
                    ram_write[q] <= fetch_write;
                end
                ram_count[q] <= ram_count[q] + {5'd0, arrive_here[q]} - {5'd0, read_here};
                ram_filled[q] <= filled;
                if (read_here)
                    ram_read[q] <= ram_read[q] + 5'd1;
                head_count[q] <= heads;
                head_first[q] <= head_first[q] ^ (pops == 2'd1);

                // a read issued now counts as a head
                refill_need[q] <= filled && (heads == 2'd0 || heads == 2'd1 && !read_here);
            end
        end
    end

    generate
        for (g = 0; g < 16; g = g + 1) begin : status
            assign dring_consumer[16 * g +: 16] = consumer[g];
            assign prefetched[6 * g +: 6] = ram_count[g] + {4'd0, head_count[g]} + {5'd0, refill_arrive[g]};
        end
    endgenerate

    // ------------------------------------------------------------------
    // Copy of each connection's current buffer handle

    wire copy0_ready;
    wire copy1_ready;

    handle_copy copy0 (
        .clock          (core_clock),
        .reset          (core_reset),
        .connection     (lane0_connection),
        .pop_valid      (lane0_pop_valid),
        .pop_queue      (lane0_pop_queue),
        .pop_buffer     (lane0_pop_buffer),
        .record_valid   (lane0_record_valid),
        .record_data    (lane0_record_data),
        .record_pop     (lane0_record_pop),
        .record2_valid  (lane0_record2_valid),
        .record2_data   (lane0_record2_data),
        .record2_pop    (lane0_record2_pop),
        .ready          (copy0_ready),
        .copy_valid     (lane0_copy_valid),
        .copy_queue     (lane0_copy_queue),
        .copy_buffer    (lane0_copy_buffer)
    );

    handle_copy copy1 (
        .clock          (core_clock),
        .reset          (core_reset),
        .connection     (lane1_connection),
        .pop_valid      (lane1_pop_valid),
        .pop_queue      (lane1_pop_queue),
        .pop_buffer     (lane1_pop_buffer),
        .record_valid   (lane1_record_valid),
        .record_data    (lane1_record_data),
        .record_pop     (lane1_record_pop),
        .record2_valid  (lane1_record2_valid),
        .record2_data   (lane1_record2_data),
        .record2_pop    (lane1_record2_pop),
        .ready          (copy1_ready),
        .copy_valid     (lane1_copy_valid),
        .copy_queue     (lane1_copy_queue),
        .copy_buffer    (lane1_copy_buffer)
    );

    assign copy_ready = copy0_ready && copy1_ready;

`ifndef SYNTHESIS
    // the claim protocol never pops more heads than a queue holds
    wire pop_same = lane0_pop_valid && lane1_pop_valid && lane0_pop_queue == lane1_pop_queue;
    reg [1:0] offer_valid;
    reg [3:0] offer_queue [0:1];
    always @(posedge core_clock) begin
        offer_valid <= {taking1, taking0};
        offer_queue[0] <= lane0_claim_queue;
        offer_queue[1] <= lane1_claim_queue;
    end

    always @(posedge core_clock)
        if (!core_reset) begin
            if (lane0_pop_valid && head_count[lane0_pop_queue] == 2'd0)
                $display("%m: ERROR lane 0 popped empty queue %0d at %0t", lane0_pop_queue, $time);
            if (lane1_pop_valid && head_count[lane1_pop_queue] == 2'd0)
                $display("%m: ERROR lane 1 popped empty queue %0d at %0t", lane1_pop_queue, $time);
            if (pop_same)
                $display("%m: ERROR both lanes popped queue %0d at %0t", lane0_pop_queue, $time);
            if (lane0_pop_valid && !(offer_valid[0] && offer_queue[0] == lane0_pop_queue))
                $display("%m: ERROR lane 0 popped queue %0d without an offer at %0t", lane0_pop_queue, $time);
            if (lane1_pop_valid && !(offer_valid[1] && offer_queue[1] == lane1_pop_queue))
                $display("%m: ERROR lane 1 popped queue %0d without an offer at %0t", lane1_pop_queue, $time);
            if (request_valid && request_full)
                $display("%m: ERROR fetch request lost at %0t", $time);
        end
`endif

endmodule

`default_nettype wire

// Pool and writer harness
`default_nettype none

module pool_harness (
    input  wire          core_clock,
    input  wire          core_reset,
    input  wire          sys_clock,
    input  wire          sys_reset,

    input  wire [15:0]   queue_enable,
    input  wire [367:0]  dring_base,
    input  wire [63:0]   dring_log2,
    input  wire [367:0]  cring_base,
    input  wire [63:0]   cring_log2,
    input  wire [255:0]  cring_consumer,
    input  wire [191:0]  moderation_count,
    input  wire [159:0]  moderation_age,

    input  wire          doorbell_valid,
    input  wire [3:0]    doorbell_queue,
    input  wire [15:0]   doorbell_producer,

    input  wire [3:0]    lane0_claim_early_queue,
    input  wire          lane0_claim_next_valid,
    input  wire          lane0_claim_next_pop,
    input  wire [3:0]    lane0_claim_next_queue,
    input  wire          lane0_claim_valid,
    input  wire [3:0]    lane0_claim_queue,
    input  wire [1:0]    lane0_claim_records,
    output wire          lane0_pop_available,
    output wire [1:0]    lane0_slots_available,
    input  wire          lane0_pop_valid,
    input  wire [3:0]    lane0_pop_queue,
    output wire [16:0]   lane0_pop_buffer,
    input  wire [11:0]   lane0_connection,
    input  wire          lane0_reserve_valid,
    input  wire [3:0]    lane0_reserve_queue,
    input  wire [1:0]    lane0_reserve_count,
    input  wire          lane0_move_valid,
    input  wire [1:0]    lane0_move_port,
    input  wire          lane0_record_valid,
    input  wire [127:0]  lane0_record_data,
    input  wire          lane0_record2_valid,
    input  wire [127:0]  lane0_record2_data,
    output wire          lane0_copy_valid,
    output wire [3:0]    lane0_copy_queue,
    output wire [16:0]   lane0_copy_buffer,

    input  wire [3:0]    lane1_claim_early_queue,
    input  wire          lane1_claim_next_valid,
    input  wire          lane1_claim_next_pop,
    input  wire [3:0]    lane1_claim_next_queue,
    input  wire          lane1_claim_valid,
    input  wire [3:0]    lane1_claim_queue,
    input  wire [1:0]    lane1_claim_records,
    output wire          lane1_pop_available,
    output wire [1:0]    lane1_slots_available,
    input  wire          lane1_pop_valid,
    input  wire [3:0]    lane1_pop_queue,
    output wire [16:0]   lane1_pop_buffer,
    input  wire [11:0]   lane1_connection,
    input  wire          lane1_reserve_valid,
    input  wire [3:0]    lane1_reserve_queue,
    input  wire [1:0]    lane1_reserve_count,
    input  wire          lane1_move_valid,
    input  wire [1:0]    lane1_move_port,
    input  wire          lane1_record_valid,
    input  wire [127:0]  lane1_record_data,
    input  wire          lane1_record2_valid,
    input  wire [127:0]  lane1_record2_data,
    output wire          lane1_copy_valid,
    output wire [3:0]    lane1_copy_queue,
    output wire [16:0]   lane1_copy_buffer,

    output wire          copy_ready,
    output wire [255:0]  dring_consumer,
    output wire [95:0]   prefetched,
    output wire          record_space,
    output wire [255:0]  cring_producer,
    output wire [15:0]   ring_full,
    output wire [15:0]   interrupt_toggle,

    output wire          fetch_read_valid,
    input  wire          fetch_read_ready,
    output wire          fetch_read_channel,
    output wire [27:6]   fetch_read_address,
    input  wire          fetch_data_valid,
    input  wire [63:0]   fetch_data,

    input  wire [63:0]   stream_committed,
    output wire          record_write_valid,
    input  wire          record_write_ready,
    output wire          record_write_channel,
    output wire [27:3]   record_write_address,
    output wire [63:0]   record_write_data,
    output wire [7:0]    record_write_mask,
    output wire          record_write_last,
    input  wire [1:0]    other_last_accepted,
    input  wire [15:0]   sdram_committed_a,
    input  wire [15:0]   sdram_committed_b
);

    // Hold both units in reset until the first core90 edge has passed. Verilator
    // settles the random initial inputs with a clock edge at time 0, before the
    // testbench drives reset, and the writer's checks would report that edge.
    reg  started = 1'b0;
    wire unit_core_reset = core_reset || !started;

    always @(posedge core_clock)
        started <= 1'b1;

    // last beat of a record transfer, counted in its own cycle
    wire record_last_accepted = record_write_valid & record_write_ready & record_write_last;
    wire [1:0] sdram_last_accepted = other_last_accepted |
        {record_last_accepted & record_write_channel, record_last_accepted & ~record_write_channel};

    descriptor_pool pool (
        .core_clock(core_clock), .core_reset(unit_core_reset),
        .sys_clock(sys_clock), .sys_reset(sys_reset),
        .queue_enable(queue_enable), .dring_base(dring_base), .dring_log2(dring_log2),
        .doorbell_valid(doorbell_valid), .doorbell_queue(doorbell_queue),
        .doorbell_producer(doorbell_producer),
        .lane0_claim_next_pop(lane0_claim_next_pop), .lane0_claim_next_queue(lane0_claim_next_queue),
        .lane0_claim_valid(lane0_claim_valid), .lane0_claim_queue(lane0_claim_queue),
        .lane0_pop_available(lane0_pop_available),
        .lane0_pop_valid(lane0_pop_valid), .lane0_pop_queue(lane0_pop_queue),
        .lane0_pop_buffer(lane0_pop_buffer),
        .lane1_claim_next_pop(lane1_claim_next_pop), .lane1_claim_next_queue(lane1_claim_next_queue),
        .lane1_claim_valid(lane1_claim_valid), .lane1_claim_queue(lane1_claim_queue),
        .lane1_pop_available(lane1_pop_available),
        .lane1_pop_valid(lane1_pop_valid), .lane1_pop_queue(lane1_pop_queue),
        .lane1_pop_buffer(lane1_pop_buffer),
        .lane0_connection(lane0_connection),
        .lane0_record_valid(lane0_record_valid), .lane0_record_data(lane0_record_data),
        .lane0_record2_valid(lane0_record2_valid), .lane0_record2_data(lane0_record2_data),
        .lane0_copy_valid(lane0_copy_valid), .lane0_copy_queue(lane0_copy_queue),
        .lane0_copy_buffer(lane0_copy_buffer),
        .lane1_connection(lane1_connection),
        .lane1_record_valid(lane1_record_valid), .lane1_record_data(lane1_record_data),
        .lane1_record2_valid(lane1_record2_valid), .lane1_record2_data(lane1_record2_data),
        .lane1_copy_valid(lane1_copy_valid), .lane1_copy_queue(lane1_copy_queue),
        .lane1_copy_buffer(lane1_copy_buffer),
        .copy_ready(copy_ready), .dring_consumer(dring_consumer), .prefetched(prefetched),
        .fetch_read_valid(fetch_read_valid), .fetch_read_ready(fetch_read_ready),
        .fetch_read_channel(fetch_read_channel), .fetch_read_address(fetch_read_address),
        .fetch_data_valid(fetch_data_valid), .fetch_data(fetch_data)
    );

    completion_writer writer (
        .core_clock(core_clock), .core_reset(unit_core_reset),
        .sys_clock(sys_clock), .sys_reset(sys_reset),
        .queue_enable(queue_enable), .cring_base(cring_base), .cring_log2(cring_log2),
        .cring_consumer(cring_consumer),
        .moderation_count(moderation_count), .moderation_age(moderation_age),
        .lane0_claim_early_queue(lane0_claim_early_queue),
        .lane0_claim_next_valid(lane0_claim_next_valid), .lane0_claim_next_queue(lane0_claim_next_queue),
        .lane0_claim_valid(lane0_claim_valid), .lane0_claim_queue(lane0_claim_queue),
        .lane0_claim_records(lane0_claim_records),
        .lane0_slots_available(lane0_slots_available),
        .lane0_reserve_valid(lane0_reserve_valid), .lane0_reserve_queue(lane0_reserve_queue),
        .lane0_reserve_count(lane0_reserve_count),
        .lane0_move_valid(lane0_move_valid), .lane0_move_port(lane0_move_port),
        .lane0_record_valid(lane0_record_valid), .lane0_record_data(lane0_record_data),
        .lane0_record2_valid(lane0_record2_valid), .lane0_record2_data(lane0_record2_data),
        .lane0_copy_valid(lane0_copy_valid), .lane0_copy_queue(lane0_copy_queue),
        .lane0_copy_buffer(lane0_copy_buffer),
        .lane1_claim_early_queue(lane1_claim_early_queue),
        .lane1_claim_next_valid(lane1_claim_next_valid), .lane1_claim_next_queue(lane1_claim_next_queue),
        .lane1_claim_valid(lane1_claim_valid), .lane1_claim_queue(lane1_claim_queue),
        .lane1_claim_records(lane1_claim_records),
        .lane1_slots_available(lane1_slots_available),
        .lane1_reserve_valid(lane1_reserve_valid), .lane1_reserve_queue(lane1_reserve_queue),
        .lane1_reserve_count(lane1_reserve_count),
        .lane1_move_valid(lane1_move_valid), .lane1_move_port(lane1_move_port),
        .lane1_record_valid(lane1_record_valid), .lane1_record_data(lane1_record_data),
        .lane1_record2_valid(lane1_record2_valid), .lane1_record2_data(lane1_record2_data),
        .lane1_copy_valid(lane1_copy_valid), .lane1_copy_queue(lane1_copy_queue),
        .lane1_copy_buffer(lane1_copy_buffer),
        .record_space(record_space), .cring_producer(cring_producer),
        .ring_full(ring_full), .interrupt_toggle(interrupt_toggle),
        .stream_committed(stream_committed),
        .record_write_valid(record_write_valid), .record_write_ready(record_write_ready),
        .record_write_channel(record_write_channel),
        .record_write_address(record_write_address),
        .record_write_data(record_write_data), .record_write_mask(record_write_mask),
        .record_write_last(record_write_last),
        .sdram_last_accepted(sdram_last_accepted),
        .sdram_committed_a(sdram_committed_a), .sdram_committed_b(sdram_committed_b)
    );

endmodule

`default_nettype wire

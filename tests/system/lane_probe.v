// Placement lane port log
`timescale 1ps / 1ps
`default_nettype none

`ifndef PROBE_CORE_CLOCK
`define PROBE_CORE_CLOCK system_harness.top.core_clock
`endif
`ifndef PROBE_NAK_DROPPED
`define PROBE_NAK_DROPPED system_harness.top.nak_dropped
`endif
`ifndef PROBE_LANES
`define PROBE_LANES system_harness.top.placement
`endif

// The lanes' commit order, pops, claims and outputs, taken at their ports.
// The reference model needs the order of operations and what the pool
// answered, which no pin shows.
module lane_probe #(
    parameter DEPTH = 8192
);

    localparam ENTRY_BITS = 1056;

    reg [ENTRY_BITS-1:0] log [0:DEPTH-1];
    reg [31:0] count = 32'd0;
    reg [31:0] cycle = 32'd0;
    reg [63:0] time_ns;

    wire core_clock = `PROBE_CORE_CLOCK;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : port_view
            // First cycle with the lane's present tick
            reg  [15:0]  last_tick = 16'd0;
            reg  [31:0]  tick_changed = 32'd0;
            wire [15:0]  tick = `PROBE_LANES[lane].lane_unit.tick;

            wire         pkt_accept = `PROBE_LANES[lane].lane_unit.pkt_valid
                                      && `PROBE_LANES[lane].lane_unit.pkt_ready;
            wire         cmd_accept = `PROBE_LANES[lane].lane_unit.cmd_valid
                                      && `PROBE_LANES[lane].lane_unit.cmd_ready;
            wire [987:0] entry = {
                `PROBE_LANES[lane].lane_unit.cmd_done_context,
                `PROBE_LANES[lane].lane_unit.cmd_done_status,
                `PROBE_LANES[lane].lane_unit.cmd_done_valid,
                `PROBE_LANES[lane].lane_unit.ecc_connection,
                `PROBE_LANES[lane].lane_unit.ecc_uncorrected,
                `PROBE_LANES[lane].lane_unit.ecc_corrected,
                `PROBE_LANES[lane].lane_unit.stat_event,
                `PROBE_LANES[lane].lane_unit.stat_connection,
                `PROBE_LANES[lane].lane_unit.stat_valid,
                `PROBE_LANES[lane].lane_unit.ack_request,
                `PROBE_LANES[lane].lane_unit.ack_bitmap,
                `PROBE_LANES[lane].lane_unit.ack_base,
                `PROBE_LANES[lane].lane_unit.ack_connection,
                `PROBE_LANES[lane].lane_unit.ack_valid,
                `PROBE_LANES[lane].lane_unit.nak_base,
                `PROBE_LANES[lane].lane_unit.nak_payload_length,
                `PROBE_LANES[lane].lane_unit.nak_length,
                `PROBE_LANES[lane].lane_unit.nak_offset,
                `PROBE_LANES[lane].lane_unit.nak_msn,
                `PROBE_LANES[lane].lane_unit.nak_connection,
                `PROBE_LANES[lane].lane_unit.nak_port,
                `PROBE_LANES[lane].lane_unit.nak_reason,
                `PROBE_LANES[lane].lane_unit.nak_valid,
                `PROBE_LANES[lane].lane_unit.record2_data |
                    {47'd0, `PROBE_LANES[lane].lane_unit.record2_pop ?
                            `PROBE_LANES[lane].lane_unit.pop_buffer : 17'd0, 64'd0},
                `PROBE_LANES[lane].lane_unit.record2_valid,
                `PROBE_LANES[lane].lane_unit.record_data |
                    {47'd0, `PROBE_LANES[lane].lane_unit.record_pop ?
                            `PROBE_LANES[lane].lane_unit.pop_buffer : 17'd0, 64'd0},
                `PROBE_LANES[lane].lane_unit.record_queue,
                `PROBE_LANES[lane].lane_unit.record_valid,
                `PROBE_LANES[lane].lane_unit.move_record,
                `PROBE_LANES[lane].lane_unit.move_address |
                    {`PROBE_LANES[lane].lane_unit.move_pop ?
                     `PROBE_LANES[lane].lane_unit.pop_buffer : 17'd0, 12'd0},
                `PROBE_LANES[lane].lane_unit.move_length,
                `PROBE_LANES[lane].lane_unit.move_frame_pointer,
                `PROBE_LANES[lane].lane_unit.move_port,
                `PROBE_LANES[lane].lane_unit.move_valid,
                `PROBE_LANES[lane].lane_unit.reserve_count,
                `PROBE_LANES[lane].lane_unit.reserve_queue,
                `PROBE_LANES[lane].lane_unit.reserve_valid,
                `PROBE_LANES[lane].lane_unit.pop_buffer,
                `PROBE_LANES[lane].lane_unit.pop_queue,
                `PROBE_LANES[lane].lane_unit.pop_valid,
                `PROBE_LANES[lane].lane_unit.slots_offered,
                `PROBE_LANES[lane].lane_unit.pop_available,
                `PROBE_LANES[lane].lane_unit.claim_queue,
                `PROBE_LANES[lane].lane_unit.claim_valid,
                `PROBE_LANES[lane].lane_unit.cmd_queue,
                `PROBE_LANES[lane].lane_unit.cmd_connection,
                `PROBE_LANES[lane].lane_unit.cmd_opcode,
                cmd_accept,
                `PROBE_LANES[lane].lane_unit.pkt_flags,
                `PROBE_LANES[lane].lane_unit.pkt_frame_pointer,
                `PROBE_LANES[lane].lane_unit.pkt_payload_length,
                `PROBE_LANES[lane].lane_unit.pkt_length,
                `PROBE_LANES[lane].lane_unit.pkt_offset,
                `PROBE_LANES[lane].lane_unit.pkt_msn,
                `PROBE_LANES[lane].lane_unit.pkt_connection,
                `PROBE_LANES[lane].lane_unit.pkt_port,
                pkt_accept,
                `PROBE_LANES[lane].lane_unit.tick,
                lane[0:0],
                32'd0
            };
            wire active = pkt_accept || cmd_accept
                          || `PROBE_LANES[lane].lane_unit.claim_valid
                          || `PROBE_LANES[lane].lane_unit.pop_valid
                          || `PROBE_LANES[lane].lane_unit.reserve_valid
                          || `PROBE_LANES[lane].lane_unit.move_valid
                          || `PROBE_LANES[lane].lane_unit.record_valid
                          || `PROBE_LANES[lane].lane_unit.record2_valid
                          || `PROBE_LANES[lane].lane_unit.nak_valid
                          || `PROBE_LANES[lane].lane_unit.ack_valid
                          || `PROBE_LANES[lane].lane_unit.stat_valid
                          || `PROBE_LANES[lane].lane_unit.ecc_corrected
                          || `PROBE_LANES[lane].lane_unit.ecc_uncorrected
                          || `PROBE_LANES[lane].lane_unit.cmd_done_valid;
        end
    endgenerate

    // Log lane 0 before lane 1 in each cycle, the order of the shared FIFOs
    // NAKs that the ACK builder dropped because its transmitter was busy
    reg [31:0] nak_dropped = 32'd0;

    always @(posedge core_clock)
        if (`PROBE_NAK_DROPPED)
            nak_dropped <= nak_dropped + 32'd1;

    always @(posedge core_clock) begin
        time_ns = $time / 1000;
        if (port_view[0].tick != port_view[0].last_tick) begin
            port_view[0].last_tick = port_view[0].tick;
            port_view[0].tick_changed = cycle;
        end
        if (port_view[1].tick != port_view[1].last_tick) begin
            port_view[1].last_tick = port_view[1].tick;
            port_view[1].tick_changed = cycle;
        end
        if (port_view[0].active) begin
            log[count % DEPTH] = {port_view[0].tick_changed, time_ns[35:0],
                                  port_view[0].entry[987:32], cycle};
            count = count + 32'd1;
        end
        if (port_view[1].active) begin
            log[count % DEPTH] = {port_view[1].tick_changed, time_ns[35:0],
                                  port_view[1].entry[987:32], cycle};
            count = count + 32'd1;
        end
        cycle = cycle + 32'd1;
    end

endmodule

`default_nettype wire

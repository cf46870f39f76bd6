// Rate and wait counters
`timescale 1ps / 1ps
`default_nettype none

`ifndef PROBE_TOP
`define PROBE_TOP system_harness.top
`endif

// Free-running counts of who holds the SDRAM request arbiters and why the
// host read-ahead holds a beat back. The tests take differences over a
// window. The arbiters' valid and ready have no pins, and a wait state on
// the bus alone does not tell a read-ahead miss from a fill that is late.
module rate_channel (
    input wire clock,
    input wire reset,
    input wire mover_valid,
    input wire mover_ready,
    input wire mover_last,
    input wire record_valid,
    input wire record_ready,
    input wire record_last,
    input wire host_valid,
    input wire host_ready,
    input wire host_read_valid,
    input wire host_read_ready,
    input wire fetch_valid,
    input wire fetch_ready,
    input wire port_valid,
    input wire port_ready,
    input wire read_valid,
    input wire read_ready
);

    // 0 mover beats, 1 mover waits, 2 mover transfers, 3 record beats,
    // 4 record waits, 5 records, 6 host write beats, 7 host write waits,
    // 8 host line reads, 9 host read waits, 10 descriptor reads,
    // 11 descriptor read waits, 12 write port beats, 13 write port stalls,
    // 14 longest record wait, 15 most mover beats during one record wait,
    // 16 sys125 cycles out of reset, 17 line reads held by the controller,
    // 18 line reads taken by the controller
    reg [31:0] count [0:18];
    reg [31:0] record_wait;
    reg [31:0] mover_during_wait;
    reg        record_started;

    integer index;

    initial begin
        for (index = 0; index <= 18; index = index + 1)
            count[index] = 32'd0;
        record_wait = 32'd0;
        mover_during_wait = 32'd0;
        record_started = 1'b0;
    end

    wire mover_beat = mover_valid && mover_ready;
    wire record_beat = record_valid && record_ready;
    wire record_first = record_beat && !record_started;

    // Count handshakes and waits
    always @(posedge clock)
        if (!reset) begin
            count[0] <= count[0] + {31'd0, mover_beat};
            count[1] <= count[1] + {31'd0, mover_valid && !mover_ready};
            count[2] <= count[2] + {31'd0, mover_beat && mover_last};
            count[3] <= count[3] + {31'd0, record_beat};
            count[4] <= count[4] + {31'd0, record_valid && !record_ready};
            count[5] <= count[5] + {31'd0, record_beat && record_last};
            count[6] <= count[6] + {31'd0, host_valid && host_ready};
            count[7] <= count[7] + {31'd0, host_valid && !host_ready};
            count[8] <= count[8] + {31'd0, host_read_valid && host_read_ready};
            count[9] <= count[9] + {31'd0, host_read_valid && !host_read_ready};
            count[10] <= count[10] + {31'd0, fetch_valid && fetch_ready};
            count[11] <= count[11] + {31'd0, fetch_valid && !fetch_ready};
            count[12] <= count[12] + {31'd0, port_valid && port_ready};
            count[13] <= count[13] + {31'd0, port_valid && !port_ready};
            count[16] <= count[16] + 32'd1;
            count[17] <= count[17] + {31'd0, read_valid && !read_ready};
            count[18] <= count[18] + {31'd0, read_valid && read_ready};
        end

    // Follow each record from its valid to its first beat
    always @(posedge clock)
        if (reset) begin
            record_wait <= 32'd0;
            mover_during_wait <= 32'd0;
            record_started <= 1'b0;
        end else begin
            if (record_beat)
                record_started <= !record_last;
            if (record_first) begin
                if (record_wait > count[14])
                    count[14] <= record_wait;
                if (mover_during_wait > count[15])
                    count[15] <= mover_during_wait;
                record_wait <= 32'd0;
                mover_during_wait <= 32'd0;
            end else if (record_valid && !record_started) begin
                record_wait <= record_wait + 32'd1;
                mover_during_wait <= mover_during_wait + {31'd0, mover_beat};
            end
        end

endmodule

module rate_probe;

    wire sys_clock = `PROBE_TOP.sys_clock;
    wire sys_reset = `PROBE_TOP.sys_reset;
    wire host_clock = `PROBE_TOP.host_clock;

    rate_channel channel_a (
        .clock(sys_clock),
        .reset(sys_reset),
        .mover_valid(`PROBE_TOP.channel_a_requests.mover_valid),
        .mover_ready(`PROBE_TOP.channel_a_requests.mover_ready),
        .mover_last(`PROBE_TOP.channel_a_requests.mover_last),
        .record_valid(`PROBE_TOP.channel_a_requests.record_valid),
        .record_ready(`PROBE_TOP.channel_a_requests.record_ready),
        .record_last(`PROBE_TOP.channel_a_requests.record_last),
        .host_valid(`PROBE_TOP.channel_a_requests.host_valid),
        .host_ready(`PROBE_TOP.channel_a_requests.host_ready),
        .host_read_valid(`PROBE_TOP.channel_a_requests.host_read_valid),
        .host_read_ready(`PROBE_TOP.channel_a_requests.host_read_ready),
        .fetch_valid(`PROBE_TOP.channel_a_requests.fetch_read_valid),
        .fetch_ready(`PROBE_TOP.channel_a_requests.fetch_read_ready),
        .port_valid(`PROBE_TOP.channel_a_requests.write_valid),
        .port_ready(`PROBE_TOP.channel_a_requests.write_ready),
        .read_valid(`PROBE_TOP.channel_a_requests.read_valid),
        .read_ready(`PROBE_TOP.channel_a_requests.read_ready)
    );

    rate_channel channel_b (
        .clock(sys_clock),
        .reset(sys_reset),
        .mover_valid(`PROBE_TOP.channel_b_requests.mover_valid),
        .mover_ready(`PROBE_TOP.channel_b_requests.mover_ready),
        .mover_last(`PROBE_TOP.channel_b_requests.mover_last),
        .record_valid(`PROBE_TOP.channel_b_requests.record_valid),
        .record_ready(`PROBE_TOP.channel_b_requests.record_ready),
        .record_last(`PROBE_TOP.channel_b_requests.record_last),
        .host_valid(`PROBE_TOP.channel_b_requests.host_valid),
        .host_ready(`PROBE_TOP.channel_b_requests.host_ready),
        .host_read_valid(`PROBE_TOP.channel_b_requests.host_read_valid),
        .host_read_ready(`PROBE_TOP.channel_b_requests.host_read_ready),
        .fetch_valid(`PROBE_TOP.channel_b_requests.fetch_read_valid),
        .fetch_ready(`PROBE_TOP.channel_b_requests.fetch_read_ready),
        .port_valid(`PROBE_TOP.channel_b_requests.write_valid),
        .port_ready(`PROBE_TOP.channel_b_requests.write_ready),
        .read_valid(`PROBE_TOP.channel_b_requests.read_valid),
        .read_ready(`PROBE_TOP.channel_b_requests.read_ready)
    );

    // Read-ahead: 0 accesses, 1 beats served, 2 cycles held on a line that
    // is neither held nor fetched, 3 cycles held on a line being fetched,
    // 4 demand fetches, 5 prefetches, 6 cycles a demand found four reads
    // out, 7 invalidations, 8 invalidations of every line, 9 host100 cycles,
    // 10 line reads outstanding, summed over the cycles
    reg [31:0] read_ahead [0:10];

    // Host line reads in sys125: 0 cycles held for an invalidation,
    // 1 cycles held for the channel's read in flight, 2 cycles offered to
    // the arbiter and not taken, 3 cycles an invalidation waits for a read
    // in flight, 4 line reads issued, 5 and 6 cycles with a read in flight
    // on channel A and B, 7 invalidations of every line from the mover
    reg [31:0] line_reads [0:7];

    integer index;

    initial begin
        for (index = 0; index <= 10; index = index + 1)
            read_ahead[index] = 32'd0;
        for (index = 0; index <= 7; index = index + 1)
            line_reads[index] = 32'd0;
    end

    wire access_start = `PROBE_TOP.host.read_ahead.access_start;
    wire access_active = `PROBE_TOP.host.read_ahead.access_active;
    wire issue = `PROBE_TOP.host.read_ahead.issue;
    wire demand = `PROBE_TOP.host.read_ahead.demand;
    wire fill_take = `PROBE_TOP.host.read_ahead.fill_take;
    wire request_advance = `PROBE_TOP.host.read_ahead.request_advance;
    wire [3:0] outstanding = `PROBE_TOP.host.read_ahead.outstanding;
    wire return_invalidate = `PROBE_TOP.host.read_ahead.return_invalidate;
    wire drop_all = `PROBE_TOP.host.read_ahead.drop_all;

    // Count read-ahead events
    always @(posedge host_clock) begin
        read_ahead[0] <= read_ahead[0] + {31'd0, access_start};
        read_ahead[1] <= read_ahead[1] + {31'd0, issue};
        read_ahead[2] <= read_ahead[2] + {31'd0, access_active && !issue && demand};
        read_ahead[3] <= read_ahead[3] + {31'd0, access_active && !issue && !demand};
        read_ahead[4] <= read_ahead[4] + {31'd0, fill_take && !request_advance};
        read_ahead[5] <= read_ahead[5] + {31'd0, fill_take && request_advance};
        read_ahead[6] <= read_ahead[6] + {31'd0, demand && outstanding == 4'd8};
        read_ahead[7] <= read_ahead[7] + {31'd0, return_invalidate};
        read_ahead[8] <= read_ahead[8] + {31'd0, drop_all};
        read_ahead[9] <= read_ahead[9] + 32'd1;
        read_ahead[10] <= read_ahead[10] + {28'd0, outstanding};
    end

    wire issue_valid = `PROBE_TOP.host.memory.issue_valid;
    wire queue_stale = `PROBE_TOP.host.memory.queue_stale;
    wire channel_free = `PROBE_TOP.host.memory.channel_free;
    wire return_full = `PROBE_TOP.host.memory.return_full;
    wire read_valid = `PROBE_TOP.host.memory.read_valid;
    wire read_ready = `PROBE_TOP.host.memory.read_ready;
    wire invalidate_pending = `PROBE_TOP.host.memory.invalidate_pending;
    wire busy_a = `PROBE_TOP.host.memory.lines_a != 3'd0;
    wire busy_b = `PROBE_TOP.host.memory.lines_b != 3'd0;
    wire mover_invalidate = `PROBE_TOP.host.memory.invalidate_valid &&
                            `PROBE_TOP.host.memory.invalidate_ready;
    wire mover_invalidate_all = `PROBE_TOP.host.memory.invalidate_all;

    // Count why host line reads wait
    always @(posedge sys_clock)
        if (!sys_reset) begin
            line_reads[0] <= line_reads[0] + {31'd0, issue_valid && !queue_stale && channel_free
                                                      && !read_valid};
            line_reads[1] <= line_reads[1] + {31'd0, issue_valid && !queue_stale && !channel_free};
            line_reads[2] <= line_reads[2] + {31'd0, read_valid && !read_ready};
            line_reads[3] <= line_reads[3] + {31'd0, invalidate_pending && return_full};
            line_reads[4] <= line_reads[4] + {31'd0, read_valid && read_ready};
            line_reads[5] <= line_reads[5] + {31'd0, busy_a};
            line_reads[6] <= line_reads[6] + {31'd0, busy_b};
            line_reads[7] <= line_reads[7] + {31'd0, mover_invalidate && mover_invalidate_all};
        end

endmodule

`default_nettype wire

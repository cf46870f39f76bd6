// Host SDRAM access in sys125
`default_nettype none

module host_memory (
    input  wire         sys_clock,
    input  wire         sys_reset,

    input  wire         request_valid,
    output wire         request_ready,
    input  wire [102:0] request_data,

    output wire         write_valid,
    input  wire         write_ready,
    output wire         write_channel,
    output wire [27:3]  write_address,
    output wire [63:0]  write_data,
    output wire [7:0]   write_mask,
    output wire         write_last,
    input  wire [1:0]   sdram_last_accepted,
    input  wire [15:0]  sdram_committed_a,
    input  wire [15:0]  sdram_committed_b,

    output wire         read_valid,
    input  wire         read_ready,
    output wire         read_channel,
    output wire [27:6]  read_address,
    output wire [3:0]   read_tag,
    input  wire         read_data_valid_a,
    input  wire [63:0]  read_data_a,
    input  wire [3:0]   read_data_tag_a,
    input  wire         read_data_valid_b,
    input  wire [63:0]  read_data_b,
    input  wire [3:0]   read_data_tag_b,

    input  wire         invalidate_valid,
    output wire         invalidate_ready,
    input  wire         invalidate_all,
    input  wire [22:0]  invalidate_line,
    input  wire         record_written,
    input  wire         record_channel,
    input  wire [27:6]  record_address,

    output wire         return_valid,
    input  wire         return_full,
    output wire [79:0]  return_data,

    output wire         doorbell_valid,
    input  wire         doorbell_full,
    output wire [19:0]  doorbell_data
);

    localparam [1:0] KIND_WRITE = 2'd0;
    localparam [1:0] KIND_READ = 2'd1;
    localparam [1:0] KIND_DOORBELL = 2'd2;

    // Request head, held in a register
    reg         head_valid;
    reg [100:0] head_entry;

    reg  [3:0]  head_kind;
    wire [1:0]  head_epoch = head_entry[100:99];
    wire [28:3] head_address = head_entry[98:73];
    wire [63:0] head_data = head_entry[72:9];
    wire [7:0]  head_mask = head_entry[8:1];
    wire        head_last = head_entry[0];

    // Transfers of every master, counted per channel
    reg [15:0] accepted_a;
    reg [15:0] accepted_b;

    always @(posedge sys_clock)
        if (sys_reset) begin
            accepted_a <= 16'd0;
            accepted_b <= 16'd0;
        end else begin
            if (sdram_last_accepted[0])
                accepted_a <= accepted_a + 16'd1;
            if (sdram_last_accepted[1])
                accepted_b <= accepted_b + 16'd1;
        end

    // Gather one write transfer
    // A transfer is collected whole before it is offered, so the channel is
    // never held between two host beats that arrive at the bus rate.
    reg [71:0] gather_beats [0:7];
    reg [3:0]  gather_count;
    reg        gather_closed;
    reg        gather_channel;
    reg [27:3] gather_address;
    reg [2:0]  issue_index;

    reg  gather_empty;

    wire [27:3] head_local = {head_address[28:7], head_address[5:3]};
    wire        head_channel = ^head_address[12:6];

    // Own transfers waiting for their commit
    reg [15:0] own_transfer_a;
    reg [15:0] own_transfer_b;
    reg        own_pending_a;
    reg        own_pending_b;

    // Register the commit distances, then their compares
    // A compare is void in the two cycles after its transfer number changes,
    // so a stale distance never clears the pending flag of a newer transfer.
    reg [15:0] distance_a;
    reg [15:0] distance_b;
    reg        changed_a;
    reg        changed_b;
    reg        committed_a;
    reg        committed_b;

    always @(posedge sys_clock) begin
        distance_a <= sdram_committed_a - own_transfer_a;
        distance_b <= sdram_committed_b - own_transfer_b;
    end

    // Read queue
    // queue_count covers the LUT RAM and the issue register together.
    reg [29:0] read_queue [0:3];
    reg [2:0]  queue_write;
    reg [2:0]  queue_read;
    reg [1:0]  latest_epoch;
    reg [2:0]  queue_count;

    wire queue_stored = queue_write != queue_read;
    wire queue_full = queue_count[2];

    // Pop the request head
    // The doorbell crossing counts as full for a cycle after each push, so
    // its full flag can come from a register.
    reg doorbell_blocked;

    wire doorbell_clear = gather_empty && !own_pending_a && !own_pending_b && !doorbell_blocked;

    // The kind of the head is decoded one-hot as it is loaded
    wire head_take = (head_kind[KIND_WRITE] && !gather_closed) ||
                     (head_kind[KIND_READ] && gather_empty && !queue_full) ||
                     (head_kind[KIND_DOORBELL] && doorbell_clear) || head_kind[3];

    wire pop = head_valid && head_take;
    wire pop_write = head_valid && head_kind[KIND_WRITE] && !gather_closed;
    wire pop_read = head_valid && head_kind[KIND_READ] && gather_empty && !queue_full;

    assign request_ready = !head_valid || pop;

    always @(posedge sys_clock)
        if (sys_reset)
            head_valid <= 1'b0;
        else if (!head_valid || pop) begin
            head_valid <= request_valid;
            head_entry <= request_data[100:0];
            head_kind <= 4'd1 << request_data[102:101];
        end

    assign doorbell_valid = pop && head_kind[KIND_DOORBELL];
    assign doorbell_data = head_data[19:0];

    always @(posedge sys_clock)
        doorbell_blocked <= sys_reset || doorbell_full || doorbell_valid;

    // Offer the gathered transfer
    wire [71:0] issue_beat = gather_beats[issue_index];
    wire        issue_last = {1'b0, issue_index} == gather_count - 4'd1;

    assign write_valid = gather_closed;
    assign write_channel = gather_channel;
    assign write_address = {gather_address[27:6], gather_address[5:3] + issue_index};
    assign write_data = issue_beat[71:8];
    assign write_mask = issue_beat[7:0];
    assign write_last = issue_last;

    wire write_accept = write_valid && write_ready;

    always @(posedge sys_clock) begin
        if (pop_write)
            gather_beats[gather_count[2:0]] <= {head_data, head_mask};

        if (sys_reset) begin
            gather_count <= 4'd0;
            gather_empty <= 1'b1;
            gather_closed <= 1'b0;
            issue_index <= 3'd0;
            own_pending_a <= 1'b0;
            own_pending_b <= 1'b0;
            committed_a <= 1'b0;
            committed_b <= 1'b0;
            changed_a <= 1'b0;
            changed_b <= 1'b0;
            latest_epoch <= 2'd0;
        end else begin
            if (pop)
                latest_epoch <= head_epoch;

            if (pop_write) begin
                gather_count <= gather_count + 4'd1;
                gather_empty <= 1'b0;
                if (gather_empty) begin
                    gather_address <= head_local;
                    gather_channel <= head_channel;
                end
                if (head_last)
                    gather_closed <= 1'b1;
            end

            changed_a <= write_accept && issue_last && !gather_channel;
            changed_b <= write_accept && issue_last && gather_channel;
            committed_a <= distance_a != 16'd0 && !distance_a[15] && !changed_a &&
                           !(write_accept && issue_last && !gather_channel);
            committed_b <= distance_b != 16'd0 && !distance_b[15] && !changed_b &&
                           !(write_accept && issue_last && gather_channel);
            if (committed_a)
                own_pending_a <= 1'b0;
            if (committed_b)
                own_pending_b <= 1'b0;

            if (write_accept) begin
                if (issue_last) begin
                    gather_count <= 4'd0;
                    gather_empty <= 1'b1;
                    gather_closed <= 1'b0;
                    issue_index <= 3'd0;
                    if (gather_channel) begin
                        own_transfer_b <= accepted_b;
                        own_pending_b <= 1'b1;
                    end else begin
                        own_transfer_a <= accepted_a;
                        own_pending_a <= 1'b1;
                    end
                end else
                    issue_index <= issue_index + 3'd1;
            end
        end
    end

    // Channel state of the line reads
    // Each channel keeps up to four line reads in flight, and its beat buffer
    // holds four lines, so the beats of every read in flight have room and
    // the read port needs no back pressure.
    reg [2:0]  issued_a;
    reg [2:0]  issued_b;
    reg [5:0]  arrived_a;
    reg [5:0]  arrived_b;
    reg [5:0]  sent_a;
    reg [5:0]  sent_b;
    reg [10:0] info_a [0:3];
    reg [10:0] info_b [0:3];
    reg [22:0] flight_line_a [0:3];
    reg [22:0] flight_line_b [0:3];
    reg [3:0]  stale_a;
    reg [3:0]  stale_b;
    reg [63:0] buffer_a [0:31];
    reg [63:0] buffer_b [0:31];

    wire [2:0] lines_a = issued_a - sent_a[5:3];
    wire [2:0] lines_b = issued_b - sent_b[5:3];
    wire       room_a = lines_a != 3'd4;
    wire       room_b = lines_b != 3'd4;

    // Invalidations of record writes
    reg [22:0] record_queue [0:3];
    reg [2:0]  record_write_pointer;
    reg [2:0]  record_read_pointer;
    reg        record_overflow;

    wire record_empty = record_write_pointer == record_read_pointer;
    wire record_full = (record_write_pointer - record_read_pointer) == 3'd4;
    wire [22:0] record_line = {record_address[27:6], record_channel ^ (^record_address[11:6])};

    wire invalidate_pending = invalidate_valid || !record_empty || record_overflow;

    // Issue the oldest read from a register
    // The head of the queue is shown ahead in issue_entry, so read_valid
    // comes from flip-flops and the LUT RAM feeds only the register.
    reg        issue_valid;
    reg [29:0] issue_entry;

    wire        queue_channel = issue_entry[29];
    wire [1:0]  queue_epoch = issue_entry[28:27];
    wire [22:0] queue_line = issue_entry[26:4];
    wire        queue_stale = queue_epoch != latest_epoch;
    wire        channel_free = queue_channel ? room_b : room_a;

    assign read_valid = issue_valid && !queue_stale && channel_free;
    assign read_channel = queue_channel;
    assign read_address = queue_line[22:1];
    assign read_tag = 4'b0000;

    wire read_accept = read_valid && read_ready;
    wire issue_leave = read_accept || (issue_valid && queue_stale);

    // Load the issue register from the queue only while it is empty
    // A read passes the LUT RAM even when the queue is empty, and waits for
    // the empty register, so neither pop_read nor read_ready reaches a load
    // enable through the other. The extra sys125 cycle of a line read is
    // small against its SDRAM latency.
    wire issue_refill = !issue_valid && queue_stored;

    always @(posedge sys_clock) begin
        if (pop_read)
            read_queue[queue_write[1:0]] <= {^head_address[12:6], head_epoch, head_address[28:6], head_data[3:0]};

        if (issue_refill)
            issue_entry <= read_queue[queue_read[1:0]];

        if (sys_reset) begin
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_count <= 3'd0;
            issue_valid <= 1'b0;
        end else begin
            if (pop_read)
                queue_write <= queue_write + 3'd1;
            if (issue_refill) begin
                queue_read <= queue_read + 3'd1;
                issue_valid <= 1'b1;
            end else if (issue_leave)
                issue_valid <= 1'b0;
            queue_count <= queue_count + {2'd0, pop_read} - {2'd0, issue_leave};
        end
    end

    // Collect the returned beats of each channel
    wire take_a = read_data_valid_a && read_data_tag_a == read_tag && arrived_a[5:3] != issued_a;
    wire take_b = read_data_valid_b && read_data_tag_b == read_tag && arrived_b[5:3] != issued_b;

    always @(posedge sys_clock) begin
        if (take_a)
            buffer_a[arrived_a[4:0]] <= read_data_a;
        if (take_b)
            buffer_b[arrived_b[4:0]] <= read_data_b;
    end

    // Merge invalidations and beats into the crossing
    // An invalidation enters the crossing in the cycle of its handshake,
    // ahead of any waiting beat, so every beat of a later read follows it.
    // The beats of an earlier read of the same line that have not entered yet
    // may carry old data, so they go marked stale.
    reg  have_a;
    reg  have_b;

    wire        use_all = !invalidate_valid && record_overflow;
    wire [23:0] invalidate_entry = invalidate_valid ? {invalidate_all, invalidate_line} :
                                   use_all ? {1'b1, 23'd0} :
                                   {1'b0, record_queue[record_read_pointer[1:0]]};
    wire [10:0] info_sent_a = info_a[sent_a[4:3]];
    wire [10:0] info_sent_b = info_b[sent_b[4:3]];

    assign return_valid = invalidate_pending || have_a || have_b;
    assign return_data = invalidate_pending ? {2'b01, 14'd0, 40'd0, invalidate_entry} :
                         have_a ? {stale_a[sent_a[4:3]], 1'b0, info_sent_a, sent_a[2:0], buffer_a[sent_a[4:0]]} :
                         {stale_b[sent_b[4:3]], 1'b0, info_sent_b, sent_b[2:0], buffer_b[sent_b[4:0]]};

    wire push_invalidation = invalidate_pending && !return_full;
    wire push_a = !invalidate_pending && have_a && !return_full;
    wire push_b = !invalidate_pending && !have_a && have_b && !return_full;

    assign invalidate_ready = !return_full;

    // Count the lines and beats of each channel
    // Whether a channel has a beat waiting is registered from the next
    // counts, so the merge starts from flip-flops.
    wire start_a = read_accept && !queue_channel;
    wire start_b = read_accept && queue_channel;

    always @(posedge sys_clock) begin
        if (start_a) begin
            info_a[issued_a[1:0]] <= {queue_epoch, issue_entry[3], queue_line[4:0], issue_entry[2:0]};
            flight_line_a[issued_a[1:0]] <= queue_line;
        end
        if (start_b) begin
            info_b[issued_b[1:0]] <= {queue_epoch, issue_entry[3], queue_line[4:0], issue_entry[2:0]};
            flight_line_b[issued_b[1:0]] <= queue_line;
        end
    end

    // Mark the reads in flight that an invalidation covers
    // Every entry is compared, in flight or not, because an entry's mark is
    // cleared when a new read takes it. A read accepted in the cycle of the
    // handshake is not marked, because it already sees the write.
    integer entry;

    always @(posedge sys_clock)
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (sys_reset)
                stale_a[entry] <= 1'b0;
            else if (start_a && issued_a[1:0] == entry[1:0])
                stale_a[entry] <= 1'b0;
            else if (push_invalidation && (invalidate_entry[23] || flight_line_a[entry] == invalidate_entry[22:0]))
                stale_a[entry] <= 1'b1;

            if (sys_reset)
                stale_b[entry] <= 1'b0;
            else if (start_b && issued_b[1:0] == entry[1:0])
                stale_b[entry] <= 1'b0;
            else if (push_invalidation && (invalidate_entry[23] || flight_line_b[entry] == invalidate_entry[22:0]))
                stale_b[entry] <= 1'b1;
        end

    always @(posedge sys_clock)
        if (sys_reset) begin
            issued_a <= 3'd0;
            issued_b <= 3'd0;
            arrived_a <= 6'd0;
            arrived_b <= 6'd0;
            sent_a <= 6'd0;
            sent_b <= 6'd0;
            have_a <= 1'b0;
            have_b <= 1'b0;
        end else begin
            issued_a <= issued_a + {2'd0, start_a};
            issued_b <= issued_b + {2'd0, start_b};
            arrived_a <= arrived_a + {5'd0, take_a};
            arrived_b <= arrived_b + {5'd0, take_b};
            sent_a <= sent_a + {5'd0, push_a};
            sent_b <= sent_b + {5'd0, push_b};
            have_a <= arrived_a + {5'd0, take_a} != sent_a + {5'd0, push_a};
            have_b <= arrived_b + {5'd0, take_b} != sent_b + {5'd0, push_b};
        end

    // Queue the lines of record writes
    // A full queue is replaced by one entry that drops every held line.
    always @(posedge sys_clock) begin
        if (record_written && !record_full && !record_overflow)
            record_queue[record_write_pointer[1:0]] <= record_line;

        if (sys_reset) begin
            record_write_pointer <= 3'd0;
            record_read_pointer <= 3'd0;
            record_overflow <= 1'b0;
        end else if (push_invalidation && !invalidate_valid && use_all) begin
            record_read_pointer <= record_write_pointer;
            record_overflow <= record_written;
        end else begin
            if (record_written) begin
                if (record_full || record_overflow)
                    record_overflow <= 1'b1;
                else
                    record_write_pointer <= record_write_pointer + 3'd1;
            end
            if (push_invalidation && !invalidate_valid)
                record_read_pointer <= record_read_pointer + 3'd1;
        end
    end

endmodule

`default_nettype wire

// Store-and-forward frame buffer
`default_nettype none

module store_forward (
    input  wire        write_clock,
    input  wire        write_reset,
    input  wire        payload_valid,
    input  wire [7:0]  payload_byte,
    input  wire        payload_last,
    output reg         store_overflow,
    output wire        descriptor_full,
    input  wire        frame_done,
    input  wire        frame_good,
    input  wire        frame_report,
    input  wire [2:0]  drop_reason,
    input  wire [11:0] connection,
    input  wire [31:0] msn,
    input  wire [15:0] offset,
    input  wire [16:0] length,
    input  wire [10:0] payload_length,
    input  wire [1:0]  flags,

    input  wire        read_clock,
    input  wire        read_reset,
    input  wire        read_enable,
    input  wire [10:0] read_address,
    output reg  [63:0] read_data,
    input  wire        free_valid,
    input  wire [10:0] free_pointer,
    output wire [10:0] committed_pointer,

    input  wire        header_clock,
    input  wire        header_reset,
    output wire        header_valid,
    input  wire        header_ready,
    output wire [11:0] header_connection,
    output wire [31:0] header_msn,
    output wire [15:0] header_offset,
    output wire [16:0] header_length,
    output wire [10:0] header_payload_length,
    output wire [10:0] header_frame_pointer,
    output wire [1:0]  header_flags,
    output wire [2:0]  header_drop_reason
);

    // 2,048 words of 64 bits, payload byte n in bits [8n+7:8n] of its word
    reg [63:0] buffer [0:2047];

    // Frame pointers
    // No reset clears them. They start from their power-up values.
    reg  [10:0] write_pointer;
    reg  [10:0] commit_pointer;
    reg  [10:0] freed;
    wire [10:0] freed_seen;
    wire [10:0] committed_seen;
    reg  [2:0]  lane;
    reg  [63:0] word;

    initial begin
        write_pointer = 11'd0;
        commit_pointer = 11'd0;
        freed = 11'd0;
        lane = 3'd0;
        word = 64'd0;
    end

    wire [63:0] word_next = (lane == 3'd0) ? {56'd0, payload_byte}
                                           : word | ({56'd0, payload_byte} << {lane, 3'b000});
    wire        word_complete = payload_valid && (lane == 3'd7 || payload_last);
    wire [10:0] used = write_pointer - freed_seen;
    reg         space;

    // Check for room a cycle early
    // The flag asks for two free words because it can be a write late (a full
    // word, then a one-byte tail). The buffer never holds more than 2,047
    // words, so equal pointers always mean empty.
    always @(posedge write_clock)
        space <= (used < 11'd2046);

    // Assemble payload words
    always @(posedge write_clock)
        if (payload_valid) begin
            word <= word_next;
            lane <= payload_last ? 3'd0 : lane + 3'd1;
        end else if (write_reset || frame_done)
            lane <= 3'd0;

    // Write, commit and discard
    // The block RAMs of a port are spread along an EBR row away from the
    // port's logic, so the write port takes only registers.
    reg        buffer_write;
    reg [10:0] buffer_address;
    reg [63:0] buffer_word;

    initial buffer_write = 1'b0;

    always @(posedge write_clock) begin
        buffer_write <= word_complete && space && !store_overflow;
        buffer_address <= write_pointer;
        buffer_word <= word_next;
    end

    always @(posedge write_clock)
        if (buffer_write)
            buffer[buffer_address] <= buffer_word;

    always @(posedge write_clock)
        if (write_reset) begin
            write_pointer <= commit_pointer;
            store_overflow <= 1'b0;
        end else if (frame_done) begin
            store_overflow <= 1'b0;
            if (frame_good)
                commit_pointer <= write_pointer;
            else
                write_pointer <= commit_pointer;
        end else if (word_complete && !store_overflow) begin
            if (space)
                write_pointer <= write_pointer + 11'd1;
            else
                store_overflow <= 1'b1;
        end

    // Frame pointers across rxc and sys125
    toggle_handshake #(.WIDTH(11)) commit_crossing (
        .source_clock(write_clock),
        .source_data(commit_pointer),
        .dest_clock(read_clock),
        .dest_data(committed_seen)
    );

    toggle_handshake #(.WIDTH(11)) free_crossing (
        .source_clock(read_clock),
        .source_data(freed),
        .dest_clock(write_clock),
        .dest_data(freed_seen)
    );

    assign committed_pointer = committed_seen;

    // Free frames, or empty the buffer while the data path is in reset
    always @(posedge read_clock)
        if (read_reset)
            freed <= committed_seen;
        else if (free_valid)
            freed <= free_pointer;

    // Read port, two cycles from address to data
    reg [63:0] read_word;

    always @(posedge read_clock)
        if (read_enable && !read_reset)
            read_word <= buffer[read_address];

    always @(posedge read_clock)
        read_data <= read_word;

    // Header descriptors to core90
    localparam DESCRIPTOR_WIDTH = 104;

    // Register each descriptor before the FIFO
    // The FIFO's LUT RAM is placed toward its core90 reader. The write and
    // its reset gate both move a cycle later, so a frame that the verdict
    // counted as good is always queued. The FIFO fills a cycle later than
    // the verdict saw it, which can only free space in the meantime.
    reg                         descriptor_valid;
    reg                         descriptor_reset;
    reg  [DESCRIPTOR_WIDTH-1:0] descriptor_in;
    wire [DESCRIPTOR_WIDTH-1:0] descriptor_out;

    initial begin
        descriptor_valid = 1'b0;
        descriptor_reset = 1'b1;
    end

    always @(posedge write_clock) begin
        descriptor_valid <= frame_done && (frame_good || frame_report);
        descriptor_reset <= write_reset;
        descriptor_in <= {drop_reason, flags, commit_pointer, frame_good ? payload_length : 11'd0,
                          length, offset, msn, connection};
    end

    async_fifo #(.WIDTH(DESCRIPTOR_WIDTH), .DEPTH_LOG2(4)) descriptor_fifo (
        .write_clock(write_clock),
        .write_reset(descriptor_reset),
        .write_valid(descriptor_valid),
        .write_data(descriptor_in),
        .write_full(descriptor_full),
        .read_clock(header_clock),
        .read_reset(header_reset),
        .read_valid(header_valid),
        .read_ready(header_ready),
        .read_data(descriptor_out)
    );

    assign {header_drop_reason, header_flags, header_frame_pointer, header_payload_length,
            header_length, header_offset, header_msn, header_connection} = descriptor_out;

endmodule

`default_nettype wire

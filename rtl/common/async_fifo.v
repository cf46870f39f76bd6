// Asynchronous FIFO with Gray pointers
`default_nettype none

module async_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4,
    parameter REGISTERED_FULL = 0
) (
    input  wire             write_clock,
    input  wire             write_reset,
    input  wire             write_valid,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_full,

    input  wire             read_clock,
    input  wire             read_reset,
    output wire             read_valid,
    input  wire             read_ready,
    output wire [WIDTH-1:0] read_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // Pointers are never cleared. A reset side only stops transfers, and a
    // read side in reset drains one entry per cycle so that the Gray pointer
    // still moves by one.
    reg [WIDTH-1:0]    memory [0:DEPTH-1];
    reg [DEPTH_LOG2:0] write_pointer;
    reg [DEPTH_LOG2:0] write_gray;
    reg [DEPTH_LOG2:0] read_pointer;
    reg [DEPTH_LOG2:0] read_gray;

    initial begin
        write_pointer = {(DEPTH_LOG2+1){1'b0}};
        write_gray = {(DEPTH_LOG2+1){1'b0}};
        read_pointer = {(DEPTH_LOG2+1){1'b0}};
        read_gray = {(DEPTH_LOG2+1){1'b0}};
    end

    wire [DEPTH_LOG2:0] read_gray_seen;
    wire [DEPTH_LOG2:0] write_gray_seen;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index <= DEPTH_LOG2; bit_index = bit_index + 1) begin : pointer_sync
            sync_bit read_to_write (
                .clock(write_clock), .data_in(read_gray[bit_index]),
                .data_out(read_gray_seen[bit_index])
            );
            sync_bit write_to_read (
                .clock(read_clock), .data_in(write_gray[bit_index]),
                .data_out(write_gray_seen[bit_index])
            );
        end
    endgenerate

    // Write side
    wire [DEPTH_LOG2:0] write_pointer_next = write_pointer + 1'b1;
    wire                write_accept = write_valid && !write_full && !write_reset;

    wire [DEPTH_LOG2:0] full_gray = {~read_gray_seen[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_seen[DEPTH_LOG2-2:0]};

    always @(posedge write_clock)
        if (write_accept) begin
            memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end

    // Full flag, plain or from a register
    // The registered flag rises at DEPTH - 1 entries, so the one write that
    // its delay lets through still fits. It costs one entry of depth and
    // keeps the synchronized read pointer out of the writer's logic.
    generate
        if (REGISTERED_FULL) begin : full_register
            reg [DEPTH_LOG2:0] write_gray_ahead;
            reg                full_q;

            wire [DEPTH_LOG2:0] write_pointer_ahead = write_pointer_next + 1'b1;

            initial begin
                write_gray_ahead = {{DEPTH_LOG2{1'b0}}, 1'b1};
                full_q = 1'b0;
            end

            always @(posedge write_clock) begin
                if (write_accept)
                    write_gray_ahead <= write_pointer_ahead ^ (write_pointer_ahead >> 1);
                full_q <= write_gray == full_gray || write_gray_ahead == full_gray;
            end

            assign write_full = full_q;
        end else begin : full_plain
            assign write_full = write_gray == full_gray;
        end
    endgenerate

    // Read side
    wire                empty = (read_gray == write_gray_seen);
    wire [DEPTH_LOG2:0] read_pointer_next = read_pointer + 1'b1;
    wire                read_advance = !empty && (read_ready || read_reset);

    assign read_valid = !empty && !read_reset;
    assign read_data = memory[read_pointer[DEPTH_LOG2-1:0]];

    always @(posedge read_clock)
        if (read_advance) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end

endmodule

`default_nettype wire

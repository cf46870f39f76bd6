// Expire request queue
`default_nettype none

// Holds EXPIRE(connection, msn) requests found by the sweep, with their
// overflow set and a flag for a timed-out base. The head sits in flip-flops
// so that stage I reads it straight from them, and the requests behind it
// wait in distributed RAM. The lane offers a sweep operation only while
// `room` is high. Up to IN_FLIGHT requests can still arrive after that, one
// from each operation in stages I to W and one from the operation entering
// I, so the queue never holds more than LIMIT and no due action is lost.
module lane_expire_queue #(
    parameter LIMIT = 12,
    parameter IN_FLIGHT = 9
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        push_valid,
    input  wire [11:0] push_connection,
    input  wire [31:0] push_msn,
    input  wire [7:0]  push_set,
    input  wire        push_base,

    output reg         head_valid,
    output wire [11:0] head_connection,
    output wire [31:0] head_msn,
    output wire [7:0]  head_set,
    output wire        head_base,
    input  wire        pop,

    output reg         room,
    output wire        room_next
);

    // one head register and 16 RAM entries
    localparam CAPACITY = 17;

    reg  [52:0] head_word;
    reg  [52:0] memory [0:15];
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  stored;
    reg  [4:0]  held;

    wire [52:0] push_word = {push_base, push_set, push_msn, push_connection};

    wire do_pop = pop && head_valid;
    wire do_push = push_valid && (held != CAPACITY || do_pop);

    // A request goes straight to the head when nothing waits before it.
    wire memory_empty = stored == 5'd0;
    wire push_to_head = do_push && memory_empty && (!head_valid || do_pop);
    wire push_to_memory = do_push && !push_to_head;
    wire refill = do_pop && !memory_empty;

    always @(posedge clk) begin
        if (push_to_memory)
            memory[write_pointer] <= push_word;
    end

    always @(posedge clk) begin
        if (refill)
            head_word <= memory[read_pointer];
        else if (push_to_head)
            head_word <= push_word;
    end

    // count and point
    wire [4:0] held_next = held + {4'd0, do_push} - {4'd0, do_pop};
    assign room_next = held_next <= LIMIT - IN_FLIGHT;

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            stored <= 5'd0;
            held <= 5'd0;
            room <= 1'b1;
        end else begin
            head_valid <= refill || push_to_head || head_valid && !do_pop;
            write_pointer <= write_pointer + {3'd0, push_to_memory};
            read_pointer <= read_pointer + {3'd0, refill};
            stored <= stored + {4'd0, push_to_memory} - {4'd0, refill};
            held <= held_next;
            room <= room_next;
        end
    end

    assign head_connection = head_word[11:0];
    assign head_msn = head_word[43:12];
    assign head_set = head_word[51:44];
    assign head_base = head_word[52];

`ifndef SYNTHESIS
    // Stop the simulation when the queue holds more than the sweep allows.
    // The check starts with the first reset, because the count is random
    // before it.
    reg checking;
    initial checking = 1'b0;

    always @(posedge clk) begin
        if (reset)
            checking <= 1'b1;
        if (checking && !reset && (push_valid && !do_push || held_next > LIMIT)) begin
            $display("%m: ERROR expire request (%0d, %0d) beyond %0d held at %0t",
                     push_connection, push_msn, LIMIT, $time);
            $finish;
        end
    end
`endif

endmodule

`default_nettype wire

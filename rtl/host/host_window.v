// Core register window, core90 side
`default_nettype none

module host_window (
    input  wire         core_clock,
    input  wire         core_reset,

    input  wire [81:0]  request,
    output reg  [65:0]  answer,

    output reg          core_register_valid,
    output reg          core_register_write,
    output reg  [15:2]  core_register_offset,
    output reg  [31:0]  core_register_write_data,
    input  wire         core_register_done,
    input  wire [31:0]  core_register_read_data
);

    // Request: [81:80] sequence, [79] write, [78:66] beat address [15:3],
    // [65] upper register, [64] lower register, [63:0] beat data.
    wire [1:0]  request_sequence = request[81:80];
    wire        request_write = request[79];
    wire [15:3] request_address = request[78:66];
    wire        request_high = request[65];
    wire        request_low = request[64];

    // The answer keeps its sequence number through a data-path reset, so the
    // host side never takes an old answer for a new request.
    reg  [1:0]  taken;
    reg         high_pending;
    reg  [31:0] high_data;
    reg  [31:0] low_answer;
    reg         gap;

    initial begin
        answer = 66'd0;
        taken = 2'd0;
    end

    always @(posedge core_clock)
        if (core_reset) begin
            // Answer every request at once with 0 while in reset
            core_register_valid <= 1'b0;
            high_pending <= 1'b0;
            gap <= 1'b0;
            taken <= request_sequence;
            answer <= {request_sequence, 64'd0};
        end else if (!core_register_valid && !high_pending && request_sequence != taken) begin
            // Take a new request, lower register first
            taken <= request_sequence;
            core_register_write <= request_write;
            core_register_offset <= {request_address, !request_low};
            core_register_write_data <= request_low ? request[31:0] : request[63:32];
            core_register_valid <= 1'b1;
            high_pending <= request_low && request_high;
            high_data <= request[63:32];
            low_answer <= 32'd0;
        end else if (core_register_valid && core_register_done) begin
            core_register_valid <= 1'b0;
            if (high_pending) begin
                low_answer <= core_register_write ? 32'd0 : core_register_read_data;
                gap <= 1'b1;
            end else if (core_register_offset[2])
                answer <= {taken, core_register_write ? 32'd0 : core_register_read_data, low_answer};
            else
                answer <= {taken, 32'd0, core_register_write ? 32'd0 : core_register_read_data};
        end else if (gap) begin
            // Start the upper register one cycle after the lower one is done
            gap <= 1'b0;
            high_pending <= 1'b0;
            core_register_offset <= {core_register_offset[15:3], 1'b1};
            core_register_write_data <= high_data;
            core_register_valid <= 1'b1;
        end

endmodule

`default_nettype wire

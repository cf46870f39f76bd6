// Frame handover from core90 to sys125
`default_nettype none

module ack_frame_crossing #(
    parameter WIDTH = 126
) (
    input  wire             source_clock,
    input  wire             source_reset,
    input  wire             load,
    input  wire [WIDTH-1:0] load_data,
    output wire             free,

    input  wire             dest_clock,
    input  wire             dest_reset,
    output wire             valid,
    output wire [WIDTH-1:0] data,
    input  wire             take
);

    // Both ends are cleared by the data path reset, which lasts more than 16
    // cycles of each clock, so the synchronizers settle before either end
    // leaves it.
    reg [WIDTH-1:0] held;
    reg             request;
    reg             acknowledge;
    wire            acknowledge_seen;
    wire            request_seen;

    initial begin
        request = 1'b0;
        acknowledge = 1'b0;
    end

    // Source side
    // The frame is held from the request toggle until the acknowledge comes
    // back, so the destination samples it without a synchronizer.
    sync_bit acknowledge_sync (
        .clock(source_clock), .data_in(acknowledge), .data_out(acknowledge_seen)
    );

    assign free = request == acknowledge_seen && !source_reset;

    // Follow the load data while free, so the load decision drives only the
    // request flop and not the enable of every held bit.
    always @(posedge source_clock)
        if (free)
            held <= load_data;

    always @(posedge source_clock)
        if (source_reset)
            request <= 1'b0;
        else if (load && free)
            request <= !request;

    // Destination side
    sync_bit request_sync (
        .clock(dest_clock), .data_in(request), .data_out(request_seen)
    );

    assign valid = request_seen != acknowledge && !dest_reset;
    assign data = held;

    always @(posedge dest_clock)
        if (dest_reset)
            acknowledge <= 1'b0;
        else if (take && valid)
            acknowledge <= request_seen;

endmodule

`default_nettype wire

// Per-port core counters
`default_nettype none

module port_counter_registers (
    input  wire         clock,
    input  wire         reset,

    input  wire         register_valid,
    input  wire         register_write,
    input  wire [1:0]   register_port,
    input  wire [6:2]   register_offset,
    output reg          register_done,
    output reg  [31:0]  register_read_data,

    input  wire [127:0] count_placed,
    input  wire [127:0] count_discarded,
    input  wire [127:0] count_disabled,
    input  wire [127:0] count_in_reset
);

    localparam [6:2] PLACED    = 5'h18;
    localparam [6:2] DISCARDED = 5'h19;
    localparam [6:2] DISABLED  = 5'h1A;
    localparam [6:2] IN_RESET  = 5'h1B;

    // pick the port's counters
    wire [31:0] placed = count_placed[32 * register_port +: 32];
    wire [31:0] discarded = count_discarded[32 * register_port +: 32];
    wire [31:0] disabled = count_disabled[32 * register_port +: 32];
    wire [31:0] in_reset = count_in_reset[32 * register_port +: 32];

    // answer one cycle after the request, writes are dropped
    always @(posedge clock) begin
        if (reset) begin
            register_done <= 1'b0;
            register_read_data <= 32'd0;
        end else begin
            register_done <= register_valid && !register_done;
            register_read_data <= 32'd0;
            if (!register_write) begin
                case (register_offset)
                    PLACED: register_read_data <= placed;
                    DISCARDED: register_read_data <= discarded;
                    DISABLED: register_read_data <= disabled;
                    IN_RESET: register_read_data <= in_reset;
                    default: register_read_data <= 32'd0;
                endcase
            end
        end
    end

endmodule

`default_nettype wire

// Queue configuration table
`default_nettype none

// The per-queue sizes that stage C needs are kept ready in distributed RAM,
// so one LUT level selects them by the queue number that stage E reads.
// The table is rewritten from the configuration inputs one queue per cycle,
// and a change reaches every entry within 18 cycles. Sizes outside the
// specification's ranges are clamped (buffer 2^12..2^20, stride 2^6..2^11).
module lane_queue_config (
    input  wire        clk,
    input  wire        reset,
    input  wire [79:0] queue_buffer_log2,
    input  wire [63:0] queue_stride_log2,

    input  wire [3:0]  read_queue,
    output wire [13:0] full_fill,
    output wire [20:0] size_mask,
    output wire [10:0] stride_mask,
    output wire [4:0]  unit_mask,
    output wire [2:0]  stride_shift
);

    // step through the queues
    reg [3:0] scan_queue;
    always @(posedge clk) begin
        if (reset)
            scan_queue <= 4'd0;
        else
            scan_queue <= scan_queue + 4'd1;
    end

    // pick one queue's settings
    reg [3:0] selected_queue;
    reg [4:0] selected_buffer_log2;
    reg [3:0] selected_stride_log2;
    always @(posedge clk) begin
        selected_queue <= scan_queue;
        selected_buffer_log2 <= queue_buffer_log2[5 * scan_queue +: 5];
        selected_stride_log2 <= queue_stride_log2[4 * scan_queue +: 4];
    end

    // clamp and derive
    wire [4:0] buffer_log2 = selected_buffer_log2 < 5'd12 ? 5'd12 :
                             selected_buffer_log2 > 5'd20 ? 5'd20 : selected_buffer_log2;
    wire [3:0] stride_log2 = selected_stride_log2 < 4'd6 ? 4'd6 :
                             selected_stride_log2 > 4'd11 ? 4'd11 : selected_stride_log2;
    wire [3:0] buffer_units_log2 = buffer_log2[3:0] - 4'd6;
    wire [2:0] stride_units_log2 = stride_log2[2:0] - 3'd6;

    // A full 1 MB buffer has 16,384 units, which the 14-bit fill field of
    // a CLOSE record carries as 0.
    wire [13:0] derived_full_fill = 14'd1 << buffer_units_log2;
    wire [20:0] derived_size_mask = ~((21'd1 << buffer_log2) - 21'd1);
    wire [10:0] derived_stride_mask = (11'd1 << stride_log2) - 11'd1;
    wire [4:0]  derived_unit_mask = (5'd1 << stride_units_log2) - 5'd1;

    // table in distributed RAM
    reg [53:0] table_entry [0:15];
    always @(posedge clk) begin
        table_entry[selected_queue] <= {stride_units_log2, derived_unit_mask, derived_stride_mask,
                                        derived_size_mask, derived_full_fill};
    end

    wire [53:0] read_entry = table_entry[read_queue];
    assign full_fill    = read_entry[13:0];
    assign size_mask    = read_entry[34:14];
    assign stride_mask  = read_entry[45:35];
    assign unit_mask    = read_entry[50:46];
    assign stride_shift = read_entry[53:51];

endmodule

`default_nettype wire

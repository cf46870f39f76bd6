// Buffer handle copy of one lane
`default_nettype none

module handle_copy (
    input  wire         clock,
    input  wire         reset,

    // only the type, queue, connection and buffer fields are read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  connection,
    input  wire         pop_valid,
    input  wire [3:0]   pop_queue,
    input  wire [16:0]  pop_buffer,
    input  wire         record_valid,
    input  wire [127:0] record_data,
    input  wire         record_pop,
    input  wire         record2_valid,
    input  wire [127:0] record2_data,
    input  wire         record2_pop,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire         ready,
    output wire         copy_valid,
    output wire [3:0]   copy_queue,
    output wire [16:0]  copy_buffer
);

    localparam [1:0] TYPE_CLOSE     = 2'd1;
    localparam [1:0] TYPE_CONN_LOST = 2'd2;

    // record fields
    wire [1:0]  record_type = record_data[2:1];
    wire [3:0]  record_queue = record_data[10:7];
    wire [11:1] record_connection = record_data[22:12];
    wire        record_ends = record_valid && (record_type == TYPE_CLOSE || record_type == TYPE_CONN_LOST);

    // a CLOSE of the popped buffer closes the fresh buffer at once
    wire fresh_closed = record_valid && record_pop && record_type == TYPE_CLOSE ||
                        record2_valid && record2_pop && record2_data[2:1] == TYPE_CLOSE;

    // clear every entry after reset
    reg        walk_active;
    reg [10:0] walk_address;

    always @(posedge clock) begin
        if (reset) begin
            walk_active <= 1'b1;
            walk_address <= 11'd0;
        end else if (walk_active) begin
            walk_address <= walk_address + 11'd1;
            if (walk_address == 11'h7FF)
                walk_active <= 1'b0;
        end
    end

    assign ready = !walk_active;

    // The write lands a cycle after stage W, so a lookup in W reads the entry
    // as it was before that operation.
    reg        update_valid;
    reg [10:0] update_address;
    reg [21:0] update_data;

    always @(posedge clock) begin
        if (reset)
            update_valid <= 1'b0;
        else
            update_valid <= pop_valid || record_ends;
        update_address <= pop_valid ? connection[11:1] : record_connection;
        update_data <= pop_valid ? {!fresh_closed, pop_queue, pop_buffer} : {1'b0, record_queue, 17'd0};
    end

    wire [21:0] entry;

    // The lane interlock keeps two operations of one connection out of
    // consecutive W cycles, so a lookup never meets the write of its own
    // entry and the RAM needs no collision logic.
    pool_ram #(.ADDRESS_WIDTH(11), .DATA_WIDTH(22)) table_ram (
        .clock         (clock),
        .write_enable  (walk_active || update_valid),
        .write_address (walk_active ? walk_address : update_address),
        .write_data    (walk_active ? 22'd0 : update_data),
        .read_enable   (record_valid && record_type == TYPE_CONN_LOST),
        .read_address  (record_connection),
        .read_data     (entry)
    );

    assign copy_valid = entry[21];
    assign copy_queue = entry[20:17];
    assign copy_buffer = entry[16:0];

endmodule

`default_nettype wire

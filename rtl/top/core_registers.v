// Core register window
`default_nettype none

module core_registers (
    input  wire         clock,
    input  wire         reset,

    input  wire         access_valid,
    input  wire         access_write,
    input  wire [15:2]  access_offset,
    input  wire [31:0]  access_write_data,
    output reg          access_done,
    output reg  [31:0]  access_read_data,

    // 0x030 to 0x03C
    output reg          mdio_valid,
    output reg          mdio_write,
    output reg  [3:2]   mdio_offset,
    output reg  [31:0]  mdio_write_data,
    input  wire         mdio_done,
    input  wire [31:0]  mdio_read_data,

    // 0x0B0 to 0x0FC
    output reg          global_valid,
    output reg          global_write,
    output reg  [6:2]   global_offset,
    output reg  [31:0]  global_write_data,
    input  wire         global_done,
    input  wire [31:0]  global_read_data,

    // port block +0x24 to +0x3C
    output reg          calibration_valid,
    output reg          calibration_write,
    output reg  [1:0]   calibration_port,
    output reg  [6:2]   calibration_offset,
    output reg  [31:0]  calibration_write_data,
    input  wire         calibration_done,
    input  wire [31:0]  calibration_read_data,

    // port block +0x60 to +0x7C
    output reg          counter_valid,
    output reg          counter_write,
    output reg  [1:0]   counter_port,
    output reg  [6:2]   counter_offset,
    output reg  [31:0]  counter_write_data,
    input  wire         counter_done,
    input  wire [31:0]  counter_read_data
);

    // A slave that has not answered after this many cycles is answered for
    // with 0, so the host bus never waits longer than the documented bound.
    localparam [5:0] ANSWER_LIMIT = 6'd48;

    wire [15:0] offset = {access_offset, 2'b00};
    wire        port_block = offset >= 16'h0100 && offset < 16'h0300;
    // port n sits at 0x100 + 0x80 n
    wire [1:0]  port = offset[8:7] ^ 2'b10;
    wire [6:0]  port_local = offset[6:0];

    wire hit_mdio = offset >= 16'h0030 && offset < 16'h0040;
    wire hit_global = offset >= 16'h00B0 && offset < 16'h0100;
    wire hit_calibration = port_block && port_local >= 7'h24 && port_local < 7'h40;
    wire hit_counter = port_block && port_local >= 7'h60;

    reg        busy;
    reg [5:0]  wait_count;
    wire       slave_done = mdio_done || global_done || calibration_done || counter_done;

    // collect the answer of the one slave that was asked
    reg [31:0] access_read_data_next;

    always @(*) begin
        if (mdio_valid)
            access_read_data_next = mdio_read_data;
        else if (global_valid)
            access_read_data_next = global_read_data;
        else if (calibration_valid)
            access_read_data_next = calibration_read_data;
        else if (counter_valid)
            access_read_data_next = counter_read_data;
        else
            access_read_data_next = 32'd0;
    end

    always @(posedge clock) begin
        access_done <= 1'b0;

        if (reset) begin
            busy <= 1'b0;
            wait_count <= 6'd0;
            mdio_valid <= 1'b0;
            global_valid <= 1'b0;
            calibration_valid <= 1'b0;
            counter_valid <= 1'b0;
            access_read_data <= 32'd0;
        end else if (!busy) begin
            // start one access, and answer at once outside every window
            if (access_valid && !access_done) begin
                busy <= 1'b1;
                wait_count <= 6'd0;
                mdio_valid <= hit_mdio;
                global_valid <= hit_global;
                calibration_valid <= hit_calibration;
                counter_valid <= hit_counter;
            end
        end else begin
            wait_count <= wait_count + 6'd1;

            if (slave_done || wait_count == ANSWER_LIMIT ||
                    !(mdio_valid || global_valid || calibration_valid || counter_valid)) begin
                busy <= 1'b0;
                access_done <= 1'b1;
                access_read_data <= slave_done && !access_write ? access_read_data_next : 32'd0;
                mdio_valid <= 1'b0;
                global_valid <= 1'b0;
                calibration_valid <= 1'b0;
                counter_valid <= 1'b0;
            end
        end
    end

    // request fields, held for the whole access
    always @(posedge clock) begin
        if (access_valid && !busy) begin
            mdio_write <= access_write;
            mdio_offset <= offset[3:2];
            mdio_write_data <= access_write_data;
            global_write <= access_write;
            global_offset <= offset[6:2];
            global_write_data <= access_write_data;
            calibration_write <= access_write;
            calibration_port <= port;
            calibration_offset <= port_local[6:2];
            calibration_write_data <= access_write_data;
            counter_write <= access_write;
            counter_port <= port;
            counter_offset <= port_local[6:2];
            counter_write_data <= access_write_data;
        end
    end

endmodule

`default_nettype wire

// SDRAM channel storage and pin trace
`timescale 1ps / 1ps
`default_nettype none

module sdram_storage #(
    parameter ROWS = 256,
    parameter TRACE_DEPTH = 4096
) (
    input  wire        clock,
    input  wire        clock_other,
    input  wire        sys_clock,
    input  wire        sys_reset,
    input  wire        capture_clock,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] addr,
    input  wire [7:0]  dqm,
    input  wire [63:0] bus,
    input  wire [63:0] controller_drive,
    input  wire        read_data_valid,
    input  wire [63:0] read_data,
    output wire [63:0] drive_value,
    output wire [7:0]  drive_enable
);

    localparam BEATS = 4 * ROWS * 1024;
    localparam CAS_LATENCY = 3;
    localparam BURST = 8;
    localparam TRACE_BITS = 272;

    // Pattern of a location never written, as the channel model gives it
    function [63:0] pattern;
        input [1:0]  bank;
        input [12:0] row;
        input [9:0]  column;
        reg   [63:0] key;
        begin
            key = {39'd0, bank, row, column};
            pattern = ((key + 64'd1) * 64'h9E37_79B9_7F4A_7C15) ^ 64'h0000_0005_DEEC_E66D;
        end
    endfunction

    // Storage of the first ROWS rows of every bank
    reg [63:0] storage [0:BEATS-1];
    integer index;

    initial
        for (index = 0; index < BEATS; index = index + 1)
            storage[index] = pattern(index[11:10], index[24:12], index[9:0]);

    // Accesses beyond the stored rows
    reg        out_of_window = 1'b0;
    reg [12:0] out_of_window_row = 13'd0;

    function [63:0] peek;
        input [1:0]  bank;
        input [12:0] row;
        input [9:0]  column;
        begin
            if (row < ROWS)
                peek = storage[{row[11:0], bank, column}];
            else
                peek = pattern(bank, row, column);
        end
    endfunction

    // Reset as the pin registers sampled it at the start of the cycle
    reg reset_seen = 1'b1;
    reg [31:0] sys_count = 32'd0;

    always @(posedge sys_clock)
        reset_seen <= sys_reset;

    // Bank and burst state
    reg [31:0] cycle = 32'd0;
    reg [12:0] open_row [0:3];
    reg        write_active = 1'b0;
    reg [31:0] write_cycle = 32'd0;
    reg [1:0]  write_bank = 2'd0;
    reg [12:0] write_row = 13'd0;
    reg [9:0]  write_column = 10'd0;
    reg        read_valid [0:1];
    reg [31:0] read_cycle [0:1];
    reg [1:0]  read_bank [0:1];
    reg [12:0] read_row [0:1];
    reg [9:0]  read_column [0:1];
    reg        read_stopped [0:1];
    reg [31:0] read_stop [0:1];
    reg [7:0]  previous_dqm = 8'hFF;
    reg [63:0] next_value = 64'd0;
    reg [7:0]  next_enable = 8'd0;
    reg [63:0] current_value;
    reg [7:0]  current_enable;
    reg [63:0] byte_mask;
    reg [63:0] old_word;
    reg [31:0] offset;
    reg [9:0]  column;
    reg        found;
    integer    bank_index;
    integer    slot;

    initial begin
        for (index = 0; index < 4; index = index + 1)
            open_row[index] = 13'd0;
        for (index = 0; index < 2; index = index + 1) begin
            read_valid[index] = 1'b0;
            read_cycle[index] = 32'd0;
            read_bank[index] = 2'd0;
            read_row[index] = 13'd0;
            read_column[index] = 10'd0;
            read_stopped[index] = 1'b0;
            read_stop[index] = 32'd0;
        end
    end

    // Trace of every cycle that is not idle
    reg [TRACE_BITS-1:0] trace [0:TRACE_DEPTH-1];
    reg [31:0] trace_count = 32'd0;
    reg        last_reset = 1'b1;
    reg        last_cke = 1'b0;
    reg        apart = 1'b0;
    reg        last_apart = 1'b0;
    wire       command = !cs_n && !(ras_n && cas_n && we_n);

    // Expected read beats in sys125 cycles
    reg [31:0] expect_cycle [0:15];
    reg [63:0] expect_value [0:15];
    reg [7:0]  expect_enable [0:15];
    reg [3:0]  expect_head = 4'd0;
    reg [3:0]  expect_tail = 4'd0;
    reg [31:0] read_errors = 32'd0;
    reg [31:0] first_read_error_cycle = 32'd0;
    reg [2:0]  first_read_error_kind = 3'd0;
    reg [31:0] read_beats_checked = 32'd0;

    always @(posedge clock) begin
        current_value = next_value;
        current_enable = next_enable;

        if (!reset_seen) begin
            // Commands
            if (!cs_n)
                case ({ras_n, cas_n, we_n})
                    3'b011:
                        open_row[ba] = addr;
                    3'b101: begin
                        write_active = 1'b0;
                        read_valid[0] = read_valid[1];
                        read_cycle[0] = read_cycle[1];
                        read_bank[0] = read_bank[1];
                        read_row[0] = read_row[1];
                        read_column[0] = read_column[1];
                        read_stopped[0] = read_stopped[1];
                        read_stop[0] = read_stop[1];
                        read_valid[1] = 1'b1;
                        read_cycle[1] = cycle;
                        read_bank[1] = ba;
                        read_row[1] = open_row[ba];
                        read_column[1] = addr[9:0];
                        read_stopped[1] = 1'b0;
                    end
                    3'b100: begin
                        write_active = 1'b1;
                        write_cycle = cycle;
                        write_bank = ba;
                        write_row = open_row[ba];
                        write_column = addr[9:0];
                        for (slot = 0; slot < 2; slot = slot + 1)
                            if (!read_stopped[slot]) begin
                                read_stopped[slot] = 1'b1;
                                read_stop[slot] = cycle;
                            end
                    end
                    3'b010:
                        for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1)
                            if (addr[10] || ba == bank_index[1:0]) begin
                                if (write_active && write_bank == bank_index[1:0])
                                    write_active = 1'b0;
                                for (slot = 0; slot < 2; slot = slot + 1)
                                    if (read_bank[slot] == bank_index[1:0] && !read_stopped[slot]) begin
                                        read_stopped[slot] = 1'b1;
                                        read_stop[slot] = cycle + CAS_LATENCY - 1;
                                    end
                            end
                    default: ;
                endcase

            // Write beat
            if (write_active && cycle - write_cycle >= BURST)
                write_active = 1'b0;
            if (write_active && dqm != 8'hFF) begin
                offset = cycle - write_cycle;
                column = {write_column[9:3], write_column[2:0] + offset[2:0]};
                for (index = 0; index < 8; index = index + 1)
                    byte_mask[8 * index +: 8] = dqm[index] ? 8'h00 : 8'hFF;
                if (write_row < ROWS) begin
                    old_word = storage[{write_row[11:0], write_bank, column}];
                    storage[{write_row[11:0], write_bank, column}] = (old_word & ~byte_mask) | (bus & byte_mask);
                end else if (!out_of_window) begin
                    out_of_window = 1'b1;
                    out_of_window_row = write_row;
                end
            end
        end

        // Read data for the next cycle, from the newest burst that has started
        next_value = 64'd0;
        next_enable = 8'd0;
        found = 1'b0;
        for (slot = 1; slot >= 0; slot = slot - 1)
            if (!found && read_valid[slot] && cycle >= read_cycle[slot] + CAS_LATENCY - 1) begin
                found = 1'b1;
                offset = cycle - read_cycle[slot] - (CAS_LATENCY - 1);
                if (offset < BURST && !(read_stopped[slot] && cycle >= read_stop[slot])) begin
                    column = {read_column[slot][9:3], read_column[slot][2:0] + offset[2:0]};
                    next_value = peek(read_bank[slot], read_row[slot], column);
                    next_enable = ~previous_dqm;
                    if (read_row[slot] >= ROWS && !out_of_window) begin
                        out_of_window = 1'b1;
                        out_of_window_row = read_row[slot];
                    end
                    // Beat k of a READ in cycle c is launched onto read_data at the sys125
                    // edge that starts cycle c + 5 + k and is sampled at the edge after it.
                    expect_cycle[expect_tail] = sys_count + 32'd3;
                    expect_value[expect_tail] = next_value;
                    expect_enable[expect_tail] = next_enable;
                    expect_tail = expect_tail + 4'd1;
                end
            end

        // Trace the cycle unless it is idle
        if (cycle == 0 || reset_seen != last_reset || cke != last_cke || command
                || dqm != 8'hFF || controller_drive != 64'd0 || current_enable != 8'd0
                || next_enable != 8'd0 || apart != last_apart) begin
            trace[trace_count % TRACE_DEPTH] = {current_enable, next_enable, next_value,
                                                controller_drive, bus,
                                                2'd0, apart, dqm, addr, ba, we_n, cas_n,
                                                ras_n, cs_n, cke, reset_seen, cycle};
            trace_count = trace_count + 32'd1;
        end
        last_reset = reset_seen;
        last_cke = cke;
        last_apart = apart;
        previous_dqm = dqm;
        cycle = cycle + 32'd1;
    end

    // Apply the access time after each edge
    assign #5400 drive_value = next_value;
    assign #5400 drive_enable = next_enable;

    // Compare the two clock outputs away from their edges
    always @(posedge clock) begin
        #2000;
        if (clock != clock_other)
            apart = 1'b1;
    end

    // Capture edge against sys125, falling edge between 45 and 180 degrees
    reg [63:0] sys_rise_ps = 64'd0;
    reg [63:0] capture_phase_ps = 64'd0;
    reg        capture_phase_error = 1'b0;

    always @(negedge capture_clock)
        if (!reset_seen && sys_rise_ps != 0) begin
            capture_phase_ps = $time - sys_rise_ps;
            if (capture_phase_ps < 1000 || capture_phase_ps > 4000)
                capture_phase_error = 1'b1;
        end

    // Read data on sys125 exactly 5 + k cycles after the READ on the pins
    always @(posedge sys_clock) begin
        sys_rise_ps = $time;
        if (reset_seen) begin
            expect_head = expect_tail;
        end else begin
            while (expect_head != expect_tail && expect_cycle[expect_head] < sys_count) begin
                read_errors = read_errors + 32'd1;
                if (read_errors == 1) begin
                    first_read_error_cycle = expect_cycle[expect_head];
                    first_read_error_kind = 3'd1;
                end
                expect_head = expect_head + 4'd1;
            end
            if (expect_head != expect_tail && expect_cycle[expect_head] == sys_count) begin
                for (index = 0; index < 8; index = index + 1)
                    byte_mask[8 * index +: 8] = expect_enable[expect_head][index] ? 8'hFF : 8'h00;
                if (!read_data_valid || ((read_data ^ expect_value[expect_head]) & byte_mask) != 64'd0) begin
                    read_errors = read_errors + 32'd1;
                    if (read_errors == 1) begin
                        first_read_error_cycle = sys_count;
                        first_read_error_kind = read_data_valid ? 3'd2 : 3'd3;
                    end
                end
                read_beats_checked = read_beats_checked + 32'd1;
                expect_head = expect_head + 4'd1;
            end else if (read_data_valid) begin
                read_errors = read_errors + 32'd1;
                if (read_errors == 1) begin
                    first_read_error_cycle = sys_count;
                    first_read_error_kind = 3'd4;
                end
            end
        end
        sys_count = sys_count + 32'd1;
    end

endmodule

`default_nettype wire

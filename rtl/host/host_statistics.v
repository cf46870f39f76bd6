// Per-connection statistics
`default_nettype none

module host_statistics (
    input  wire        clock,
    input  wire        reset,

    input  wire        event_valid,
    output wire        event_ready,
    input  wire [61:0] event_data,

    input  wire        open_valid,
    input  wire [11:0] open_connection,
    input  wire [3:0]  open_queue,

    input  wire        read_enable,
    input  wire [11:0] read_connection,
    output wire [63:0] read_data,
    output reg         read_zero,

    input  wire [3:0]  nak_queue,
    output wire [63:0] nak_data,

    output reg         ready,

    output wire        ecc_valid,
    output wire        ecc_double,
    output wire        ecc_lane,
    output wire [11:0] ecc_connection,
    input  wire        ecc_accept
);

    localparam [2:0] CLEAR = 3'd0;
    localparam [2:0] IDLE = 3'd1;
    localparam [2:0] ECC = 3'd2;
    localparam [2:0] READ = 3'd3;
    localparam [2:0] MODIFY = 3'd4;
    localparam [2:0] WRITE = 3'd5;

    localparam [3:0] EVENT_ACCEPTED = 4'd0;
    localparam [3:0] EVENT_LENGTH = 4'd12;
    localparam [3:0] EVENT_NO_BUFFER = 4'd6;
    localparam [3:0] EVENT_RING_FULL = 4'd7;

    // Counter words: ACCEPTED [31:0], DROPPED [63:32], queue [67:64]
    // A write waits while the bus reads the same word, because the block RAM
    // gives undefined read data on a collision. The bus read then returns
    // both counters from before the update.
    reg         write_enable;
    reg  [11:0] write_connection;
    reg  [63:0] write_word;
    wire        ram_write;
    wire        ram_read_enable;
    wire [11:0] ram_read_connection;
    wire [67:0] ram_read_data;
    wire        engine_read;

    genvar slice;
    generate
        for (slice = 0; slice < 16; slice = slice + 1) begin : counter_ram
            ebr_sdp #(.ADDRESS_WIDTH(12), .DATA_WIDTH(4)) bank (
                .clk(clock),
                .write_enable(ram_write),
                .write_address(write_connection),
                .write_data(write_word[4 * slice + 3:4 * slice]),
                .read_enable(ram_read_enable),
                .read_address(ram_read_connection),
                .read_data(ram_read_data[4 * slice + 3:4 * slice])
            );
        end
    endgenerate

    // The queue of each connection has a write port of its own, so every
    // OPEN is written in the cycle it arrives, also during the clear and
    // while the engine is busy. The clear leaves this RAM alone, because only
    // an open connection raises NO_BUFFER or RING_FULL. The bus never reads
    // it, and the engine holds its read in the cycle of an OPEN.
    ebr_sdp #(.ADDRESS_WIDTH(12), .DATA_WIDTH(4)) queue_ram (
        .clk(clock),
        .write_enable(open_valid),
        .write_address(open_connection),
        .write_data(open_queue),
        .read_enable(engine_read),
        .read_address(ram_read_connection),
        .read_data(ram_read_data[67:64])
    );

    assign read_data = ram_read_data[63:0];

    // NAK counters per queue: NO_BUFFER_NAKS [31:0], RING_FULL_NAKS [63:32]
    reg [63:0] nak_counters [0:15];

    assign nak_data = nak_counters[nak_queue];

    // Engine state
    reg [2:0]  state;
    reg [12:0] clear_pointer;
    reg [61:0] entry;
    reg [1:0]  parts;
    reg        part;
    reg [11:0] operation_connection;
    reg [3:0]  operation_event;
    reg [3:0]  operation_queue;
    reg [63:0] operation_counts;
    reg        read_lost;
    reg [1:0]  ecc_flags;
    reg [11:0] ecc_target;

    wire        current_lane = !parts[0];
    wire [30:0] part_event = current_lane ? entry[61:31] : entry[30:0];
    wire        part_stat = part_event[30];
    wire [1:0]  part_ecc = part_event[13:12];

    assign event_ready = state == IDLE && parts == 2'b00;

    // Share the read port, the bus first
    // The engine issues its read from its own state and learns a cycle later
    // whether the bus took the port, so no bus decode reaches the engine.
    assign engine_read = state == READ && !write_enable && !open_valid;

    assign ram_read_enable = (read_enable && ready) || engine_read;
    assign ram_read_connection = read_enable ? read_connection : operation_connection;

    // Hold a write that meets a bus read of its word
    assign ram_write = write_enable && !(read_enable && ready && read_connection == write_connection);

    // Every word reads 0 until the clear has finished
    always @(posedge clock)
        read_zero <= !ready;

    // Report ECC events one at a time, the corrected one first
    assign ecc_valid = state == ECC && ecc_flags != 2'b00;
    assign ecc_double = !ecc_flags[1];
    assign ecc_lane = part;
    assign ecc_connection = ecc_target;

    // Update the counters
    wire [31:0] accepted = operation_counts[31:0];
    wire [31:0] dropped = operation_counts[63:32];
    wire        count_accepted = operation_event == EVENT_ACCEPTED || operation_event == EVENT_LENGTH;
    wire        count_dropped = operation_event >= 4'd1 && operation_event <= 4'd9;
    wire [63:0] nak_word = nak_counters[operation_queue];

    always @(posedge clock) begin
        if (state == CLEAR && clear_pointer < 13'd16)
            nak_counters[clear_pointer[3:0]] <= 64'd0;
        else if (state == WRITE) begin
            if (operation_event == EVENT_NO_BUFFER)
                nak_counters[operation_queue] <= {nak_word[63:32], nak_word[31:0] + 32'd1};
            else if (operation_event == EVENT_RING_FULL)
                nak_counters[operation_queue] <= {nak_word[63:32] + 32'd1, nak_word[31:0]};
        end
    end

    always @(posedge clock)
        if (reset) begin
            state <= CLEAR;
            clear_pointer <= 13'd0;
            ready <= 1'b0;
            parts <= 2'b00;
            write_enable <= 1'b0;
        end else begin
            if (ram_write)
                write_enable <= 1'b0;
            ready <= state != CLEAR;
            read_lost <= read_enable;

            case (state)
                CLEAR: begin
                    write_enable <= 1'b1;
                    write_connection <= clear_pointer[11:0];
                    write_word <= 64'd0;
                    clear_pointer <= clear_pointer + 13'd1;
                    if (clear_pointer == 13'd4095)
                        state <= IDLE;
                end

                IDLE:
                    if (parts != 2'b00) begin
                        part <= current_lane;
                        if (part_ecc != 2'b00) begin
                            ecc_flags <= part_ecc;
                            ecc_target <= part_event[11:0];
                            state <= ECC;
                        end else begin
                            parts <= current_lane ? 2'b00 : {parts[1], 1'b0};
                            if (part_stat) begin
                                operation_connection <= part_event[25:14];
                                operation_event <= part_event[29:26];
                                state <= READ;
                            end
                        end
                    end else if (event_valid) begin
                        entry <= event_data;
                        parts <= {event_data[61] | event_data[44] | event_data[43],
                                  event_data[30] | event_data[13] | event_data[12]};
                    end

                ECC:
                    if (ecc_accept) begin
                        ecc_flags <= ecc_flags[1] ? {1'b0, ecc_flags[0]} : 2'b00;
                        if (!ecc_flags[1] || !ecc_flags[0]) begin
                            if (part)
                                entry[44:43] <= 2'b00;
                            else
                                entry[13:12] <= 2'b00;
                            state <= IDLE;
                        end
                    end

                READ:
                    if (engine_read)
                        state <= MODIFY;

                // Read again when the bus took the port
                MODIFY:
                    if (read_lost)
                        state <= READ;
                    else begin
                        operation_counts <= ram_read_data[63:0];
                        operation_queue <= ram_read_data[67:64];
                        state <= WRITE;
                    end

                WRITE: begin
                    write_enable <= 1'b1;
                    write_connection <= operation_connection;
                    write_word <= {dropped + {31'd0, count_dropped}, accepted + {31'd0, count_accepted}};
                    state <= IDLE;
                end

                default:
                    state <= IDLE;
            endcase
        end

endmodule

`default_nettype wire

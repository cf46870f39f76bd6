// Host commands, events and doorbells in core90
`default_nettype none

module host_core (
    input  wire         core_clock,
    input  wire         core_reset,
    input  wire         device_reset,

    input  wire         command_valid,
    output wire         command_ready,
    input  wire [20:0]  command_data,

    output wire [1:0]   cmd_valid,
    input  wire [1:0]   cmd_ready,
    output wire [1:0]   cmd_opcode,
    output wire [11:0]  cmd_connection,
    output wire [3:0]   cmd_queue,
    input  wire [1:0]   cmd_done_valid,
    input  wire [3:0]   cmd_done_status,
    input  wire [383:0] cmd_done_context,

    output reg  [1:0]   inject_arm,
    output reg  [11:0]  inject_connection,
    output reg          inject_double,
    input  wire [1:0]   inject_done,

    output reg  [195:0] result_word,
    output reg          inject_toggle,

    input  wire [1:0]   stat_valid,
    input  wire [23:0]  stat_connection,
    input  wire [7:0]   stat_event,
    input  wire [1:0]   ecc_corrected,
    input  wire [1:0]   ecc_uncorrected,
    input  wire [23:0]  ecc_connection,
    output reg          stat_space,

    output wire         event_valid,
    input  wire         event_full,
    output wire [61:0]  event_data,

    input  wire         doorbell_fifo_valid,
    output wire         doorbell_fifo_ready,
    input  wire [19:0]  doorbell_fifo_data,

    output reg          doorbell_valid,
    output reg  [3:0]   doorbell_queue,
    output reg  [15:0]  doorbell_producer
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SEND = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] OPCODE_READ = 2'd2;

    initial begin
        result_word = 196'd0;
        inject_toggle = 1'b0;
    end

    // Run one command at a time
    reg [1:0]  state;
    reg [1:0]  sequence_number;
    reg [1:0]  opcode;
    reg [3:0]  queue;
    reg [11:0] connection;

    wire        entry_inject = command_data[20];
    wire        lane = connection[0];

    assign command_ready = state == IDLE && !core_reset;
    assign cmd_valid = {state == SEND && lane, state == SEND && !lane};
    assign cmd_opcode = opcode;
    assign cmd_connection = connection;
    assign cmd_queue = queue;

    wire        done = lane ? cmd_done_valid[1] : cmd_done_valid[0];
    wire [1:0]  done_status = lane ? cmd_done_status[3:2] : cmd_done_status[1:0];
    wire [191:0] done_context = lane ? cmd_done_context[383:192] : cmd_done_context[191:0];

    // Report an injection once the lane has made it
    // ARM must read 1 until then, and the lane may hold the request for a
    // long time, because it waits for a context write of the connection.
    always @(posedge core_clock)
        if (|inject_done)
            inject_toggle <= !inject_toggle;

    always @(posedge core_clock)
        if (core_reset) begin
            state <= IDLE;
            inject_arm <= 2'b00;
        end else begin
            inject_arm <= 2'b00;
            case (state)
                IDLE:
                    if (command_valid) begin
                        if (entry_inject) begin
                            inject_arm <= {command_data[0], !command_data[0]};
                            inject_connection <= command_data[11:0];
                            inject_double <= command_data[12];
                        end else begin
                            sequence_number <= command_data[19:18];
                            opcode <= command_data[17:16];
                            queue <= command_data[15:12];
                            connection <= command_data[11:0];
                            state <= SEND;
                        end
                    end
                SEND:
                    if (lane ? cmd_ready[1] : cmd_ready[0])
                        state <= WAIT;
                WAIT:
                    if (done)
                        state <= IDLE;
                default:
                    state <= IDLE;
            endcase
        end

    // Keep the result of the last command
    // Only the device reset clears it, which also restarts the sequence of the
    // register side at 0. A data-path reset keeps it, so an old sequence
    // number never looks like the answer to a command sent after that reset.
    always @(posedge core_clock)
        if (device_reset)
            result_word <= 196'd0;
        else if (!core_reset && state == WAIT && done) begin
            result_word[195:192] <= {sequence_number, done_status};
            if (opcode == OPCODE_READ)
                result_word[191:0] <= done_context;
        end

    // Skid queue of statistics and ECC events
    reg [61:0] skid [0:15];
    reg [3:0]  skid_write;
    reg [3:0]  skid_read;
    reg [4:0]  skid_count;

    wire [30:0] lane0_event = {stat_valid[0], stat_event[3:0], stat_connection[11:0],
                               ecc_corrected[0], ecc_uncorrected[0], ecc_connection[11:0]};
    wire [30:0] lane1_event = {stat_valid[1], stat_event[7:4], stat_connection[23:12],
                               ecc_corrected[1], ecc_uncorrected[1], ecc_connection[23:12]};
    wire        arrive = |stat_valid || |ecc_corrected || |ecc_uncorrected;
    wire        leave = skid_count != 5'd0 && !event_full;

    assign event_valid = skid_count != 5'd0 && !core_reset;
    assign event_data = skid[skid_read];

    always @(posedge core_clock) begin
        if (arrive)
            skid[skid_write] <= {lane1_event, lane0_event};

        if (core_reset) begin
            skid_write <= 4'd0;
            skid_read <= 4'd0;
            skid_count <= 5'd0;
            stat_space <= 1'b0;
        end else begin
            if (arrive)
                skid_write <= skid_write + 4'd1;
            if (leave)
                skid_read <= skid_read + 4'd1;
            skid_count <= skid_count + {4'd0, arrive} - {4'd0, leave};
            stat_space <= skid_count <= 5'd6;
        end
    end

    // Pass doorbells to the pool
    assign doorbell_fifo_ready = 1'b1;

    always @(posedge core_clock)
        if (core_reset)
            doorbell_valid <= 1'b0;
        else begin
            doorbell_valid <= doorbell_fifo_valid;
            doorbell_queue <= doorbell_fifo_data[19:16];
            doorbell_producer <= doorbell_fifo_data[15:0];
        end

endmodule

`default_nettype wire

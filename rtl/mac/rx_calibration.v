// Receive delay calibration of the four ports
`default_nettype none

module rx_calibration #(
    parameter SETTLE_CYCLES = 64,
    parameter WINDOW_CYCLES = 1152,
    parameter ENTER_CYCLES = 2048
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         device_reset,
    input  wire [3:0]   port_in_reset,

    input  wire         register_valid,
    input  wire         register_write,
    input  wire [1:0]   register_port,
    input  wire [6:2]   register_offset,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  register_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          register_done,
    output reg  [31:0]  register_read_data,

    output wire [3:0]   calibration_mode,
    output wire [3:0]   tap_load_n,
    output wire [3:0]   tap_move,
    output wire [3:0]   tap_direction,
    input  wire [3:0]   calibration_seen,
    input  wire [31:0]  training_good,
    input  wire [31:0]  training_bad,

    output reg          training_valid,
    output reg  [1:0]   training_port,
    input  wire         training_ready,

    output wire [3:0]   port_calibrating,
    output reg          interrupt_toggle,

    output wire         log_valid,
    input  wire         log_ready,
    output wire [3:0]   log_code,
    output reg  [1:0]   log_index
);

    localparam [4:0] OFFSET_CONTROL = 5'h09;
    localparam [4:0] OFFSET_RESULT = 5'h0A;
    localparam [3:0] CODE_CAL_FAILED = 4'd5;

    // Register writes
    wire access = register_valid && !register_done;
    wire control_write = access && register_write && register_offset == OFFSET_CONTROL;

    reg [6:0]  control_tap [0:3];
    reg [3:0]  start;
    reg [3:0]  load;

    integer reset_port;

    always @(posedge clock) begin
        start <= 4'd0;
        load <= 4'd0;
        if (device_reset)
            for (reset_port = 0; reset_port < 4; reset_port = reset_port + 1)
                control_tap[reset_port] <= 7'd0;
        else if (control_write) begin
            control_tap[register_port] <= register_write_data[14:8];
            start[register_port] <= register_write_data[0];
            load[register_port] <= register_write_data[1] && !register_write_data[0];
        end
    end

    // Engines
    wire [3:0]  busy;
    wire [3:0]  pass;
    wire [3:0]  fail;
    wire [27:0] first;
    wire [27:0] last;
    wire [27:0] tap;
    wire [3:0]  request;
    wire [3:0]  grant;
    wire [3:0]  finished;
    wire [3:0]  failed;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : engine
            calibration_engine #(
                .SETTLE_CYCLES(SETTLE_CYCLES),
                .WINDOW_CYCLES(WINDOW_CYCLES),
                .ENTER_CYCLES(ENTER_CYCLES)
            ) calibration (
                .clock(clock),
                .device_reset(device_reset),
                .reset(reset),
                .port_in_reset(port_in_reset[port]),
                .start(start[port]),
                .load(load[port]),
                .load_tap(control_tap[port]),
                .busy(busy[port]),
                .pass(pass[port]),
                .fail(fail[port]),
                .first(first[7 * port + 6:7 * port]),
                .last(last[7 * port + 6:7 * port]),
                .tap(tap[7 * port + 6:7 * port]),
                .calibration_mode(calibration_mode[port]),
                .calibration_seen(calibration_seen[port]),
                .training_good(training_good[8 * port + 7:8 * port]),
                .training_bad(training_bad[8 * port + 7:8 * port]),
                .tap_load_n(tap_load_n[port]),
                .tap_move(tap_move[port]),
                .tap_direction(tap_direction[port]),
                .request(request[port]),
                .grant(grant[port]),
                .finished(finished[port]),
                .failed(failed[port])
            );

            assign grant[port] = training_valid && training_ready && training_port == port;
        end
    endgenerate

    assign port_calibrating = busy;

    // Register reads, answered in the cycle after the request
    initial register_done = 1'b0;

    wire [6:0] port_first = first[7 * register_port +: 7];
    wire [6:0] port_last = last[7 * register_port +: 7];
    wire [6:0] port_tap = tap[7 * register_port +: 7];

    always @(posedge clock) begin
        register_done <= access && !reset;
        case (register_offset)
            OFFSET_CONTROL:
                register_read_data <= {17'd0, control_tap[register_port], 8'd0};
            OFFSET_RESULT:
                register_read_data <= {1'b0, port_tap, 1'b0, port_last, 1'b0, port_first, 5'd0,
                                       fail[register_port], pass[register_port],
                                       busy[register_port]};
            default:
                register_read_data <= 32'd0;
        endcase
    end

    // Training requests, one port after another
    reg [1:0] next_port;
    reg [1:0] chosen;
    reg       chosen_valid;

    integer distance;

    always @(*) begin
        chosen = next_port;
        chosen_valid = 1'b0;
        for (distance = 3; distance >= 0; distance = distance - 1)
            if (request[(next_port + distance[1:0]) & 2'd3]) begin
                chosen = next_port + distance[1:0];
                chosen_valid = 1'b1;
            end
    end

    always @(posedge clock)
        if (reset) begin
            training_valid <= 1'b0;
            next_port <= 2'd0;
        end else if (training_valid) begin
            if (training_ready)
                training_valid <= 1'b0;
        end else if (chosen_valid) begin
            training_valid <= 1'b1;
            training_port <= chosen;
            next_port <= chosen + 2'd1;
        end

    // Done toggles, at least four cycles apart
    // Each finished calibration gets a toggle of its own, because a host
    // side that samples the level could miss two toggles close together.
    reg [3:0] done_pending;
    reg [1:0] done_gap;
    reg [3:0] done_taken;

    integer done_port;

    always @(*) begin
        done_taken = 4'd0;
        for (done_port = 3; done_port >= 0; done_port = done_port - 1)
            if (done_pending[done_port])
                done_taken = 4'd1 << done_port;
    end

    initial interrupt_toggle = 1'b0;

    always @(posedge clock)
        if (device_reset) begin
            done_pending <= 4'd0;
            done_gap <= 2'd0;
            interrupt_toggle <= 1'b0;
        end else begin
            if (done_gap != 2'd0)
                done_gap <= done_gap - 2'd1;
            if (done_gap == 2'd0 && done_pending != 4'd0) begin
                interrupt_toggle <= !interrupt_toggle;
                done_gap <= 2'd3;
            end
            done_pending <= (done_pending & ~(done_gap == 2'd0 ? done_taken : 4'd0)) | finished;
        end

    // Error log requests for CAL_FAILED
    // A request waits through a data-path reset, during which the host side
    // takes nothing.
    reg [3:0] log_pending;
    reg       log_held;
    reg [3:0] log_taken;
    reg [1:0] log_taken_port;

    integer log_port;

    always @(*) begin
        log_taken = 4'd0;
        log_taken_port = 2'd0;
        for (log_port = 3; log_port >= 0; log_port = log_port - 1)
            if (log_pending[log_port]) begin
                log_taken = 4'd1 << log_port;
                log_taken_port = log_port[1:0];
            end
    end

    always @(posedge clock)
        if (device_reset) begin
            log_pending <= 4'd0;
            log_held <= 1'b0;
            log_index <= 2'd0;
        end else begin
            if (log_held && log_ready && !reset)
                log_held <= 1'b0;
            else if (!log_held && log_pending != 4'd0) begin
                log_held <= 1'b1;
                log_index <= log_taken_port;
            end
            log_pending <= (log_pending & ~(log_held ? 4'd0 : log_taken)) | failed;
        end

    assign log_valid = log_held && !reset;
    assign log_code = CODE_CAL_FAILED;

endmodule

`default_nettype wire

// Receive delay calibration of one port
`default_nettype none

module calibration_engine #(
    parameter SETTLE_CYCLES = 64,
    parameter WINDOW_CYCLES = 1152,
    parameter ENTER_CYCLES = 2048
) (
    input  wire       clock,
    input  wire       device_reset,
    input  wire       reset,
    input  wire       port_in_reset,

    input  wire       start,
    input  wire       load,
    input  wire [6:0] load_tap,

    output reg        busy,
    output reg        pass,
    output reg        fail,
    output reg  [6:0] first,
    output reg  [6:0] last,
    output reg  [6:0] tap,

    output reg        calibration_mode,
    input  wire       calibration_seen,
    input  wire [7:0] training_good,
    input  wire [7:0] training_bad,

    output reg        tap_load_n,
    output reg        tap_move,
    output reg        tap_direction,

    output wire       request,
    input  wire       grant,

    output reg        finished,
    output reg        failed
);

    localparam [7:0] FRAMES_PER_TAP = 8'd4;
    localparam [11:0] SETTLE_LAST = SETTLE_CYCLES - 1;
    localparam [11:0] WINDOW_LAST = WINDOW_CYCLES - 1;
    localparam [11:0] ENTER_LAST = ENTER_CYCLES - 1;

    localparam [3:0] STATE_IDLE = 4'd0;
    localparam [3:0] STATE_ENTER = 4'd1;
    localparam [3:0] STATE_CLEAR = 4'd2;
    localparam [3:0] STATE_SETTLE = 4'd3;
    localparam [3:0] STATE_MEASURE = 4'd4;
    localparam [3:0] STATE_JUDGE = 4'd5;
    localparam [3:0] STATE_STEP = 4'd6;
    localparam [3:0] STATE_FINISH = 4'd7;
    localparam [3:0] STATE_SEEK = 4'd8;
    localparam [3:0] STATE_LEAVE = 4'd9;

    reg [3:0]  state;
    reg        sweeping;
    reg        give_up;
    reg [11:0] timer;
    reg [1:0]  phase;
    reg [6:0]  target;
    reg [6:0]  previous_tap;
    reg [2:0]  requested;
    reg [7:0]  good_base;
    reg [7:0]  bad_base;
    reg        tap_passed;
    reg [7:0]  run_length;
    reg [6:0]  run_first;
    reg [7:0]  best_length;
    reg [6:0]  best_first;
    reg [6:0]  best_last;

    wire [7:0] good_count = training_good - good_base;
    wire [7:0] bad_count = training_bad - bad_base;
    wire       abort = sweeping && (reset || port_in_reset);
    wire [6:0] range_half = (best_last - best_first) >> 1;

    assign request = state == STATE_MEASURE && requested != 3'd4 && !reset;

    initial begin
        state = STATE_IDLE;
        busy = 1'b0;
        calibration_mode = 1'b0;
        tap = 7'd0;
        tap_load_n = 1'b0;
        tap_move = 1'b0;
        tap_direction = 1'b0;
    end

    always @(posedge clock) begin
        finished <= 1'b0;
        failed <= 1'b0;

        if (device_reset) begin
            // Return the delay lines to tap 0 with the device reset only
            state <= STATE_IDLE;
            sweeping <= 1'b0;
            busy <= 1'b0;
            pass <= 1'b0;
            fail <= 1'b0;
            first <= 7'd0;
            last <= 7'd0;
            tap <= 7'd0;
            calibration_mode <= 1'b0;
            tap_load_n <= 1'b0;
            tap_move <= 1'b0;
            tap_direction <= 1'b0;
            phase <= 2'd0;
        end else
            case (state)
                STATE_IDLE: begin
                    tap_load_n <= 1'b1;
                    phase <= 2'd0;
                    timer <= 12'd0;
                    if (start && port_in_reset) begin
                        pass <= 1'b0;
                        fail <= 1'b1;
                        first <= 7'd0;
                        last <= 7'd0;
                        finished <= 1'b1;
                        failed <= 1'b1;
                    end else if (start && !reset) begin
                        busy <= 1'b1;
                        sweeping <= 1'b1;
                        pass <= 1'b0;
                        fail <= 1'b0;
                        give_up <= 1'b0;
                        previous_tap <= tap;
                        calibration_mode <= 1'b1;
                        state <= STATE_ENTER;
                    end else if (load) begin
                        busy <= 1'b1;
                        sweeping <= 1'b0;
                        target <= load_tap;
                        calibration_mode <= 1'b1;
                        state <= STATE_ENTER;
                    end
                end

                // Wait until the port runs in calibration mode
                // A LOAD goes ahead after the limit or in port reset, since
                // the tap must be applied and such a port passes nothing.
                STATE_ENTER: begin
                    timer <= timer + 12'd1;
                    if (abort || (sweeping && timer == ENTER_LAST)) begin
                        give_up <= 1'b1;
                        state <= STATE_FINISH;
                    end else if (calibration_seen || (!sweeping && (port_in_reset ||
                                                                   timer == ENTER_LAST))) begin
                        phase <= 2'd0;
                        state <= STATE_CLEAR;
                    end
                end

                // Load tap 0 into every delay line
                STATE_CLEAR: begin
                    phase <= phase + 2'd1;
                    tap_load_n <= phase >= 2'd2;
                    if (phase == 2'd3) begin
                        tap <= 7'd0;
                        timer <= 12'd0;
                        run_length <= 8'd0;
                        best_length <= 8'd0;
                        best_first <= 7'd0;
                        best_last <= 7'd0;
                        phase <= 2'd0;
                        state <= sweeping ? STATE_SETTLE : STATE_SEEK;
                    end
                end

                // Let the line settle and the training counts catch up
                STATE_SETTLE: begin
                    timer <= timer + 12'd1;
                    if (abort) begin
                        give_up <= 1'b1;
                        state <= STATE_FINISH;
                    end else if (timer == SETTLE_LAST) begin
                        good_base <= training_good;
                        bad_base <= training_bad;
                        requested <= 3'd0;
                        timer <= 12'd0;
                        state <= STATE_MEASURE;
                    end
                end

                // Send four training frames and count what comes back
                STATE_MEASURE: begin
                    timer <= timer + 12'd1;
                    if (grant && requested != 3'd4)
                        requested <= requested + 3'd1;
                    if (abort) begin
                        give_up <= 1'b1;
                        state <= STATE_FINISH;
                    end else if (good_count >= FRAMES_PER_TAP || timer == WINDOW_LAST) begin
                        tap_passed <= good_count == FRAMES_PER_TAP && bad_count == 8'd0;
                        state <= STATE_JUDGE;
                    end
                end

                // Track the longest run of passing taps, the first on a tie
                STATE_JUDGE: begin
                    if (tap_passed) begin
                        run_length <= run_length + 8'd1;
                        if (run_length == 8'd0)
                            run_first <= tap;
                        if (run_length + 8'd1 > best_length) begin
                            best_length <= run_length + 8'd1;
                            best_first <= run_length == 8'd0 ? tap : run_first;
                            best_last <= tap;
                        end
                    end else
                        run_length <= 8'd0;

                    phase <= 2'd0;
                    state <= tap == 7'd127 ? STATE_FINISH : STATE_STEP;
                end

                // Move one tap up
                STATE_STEP: begin
                    phase <= phase + 2'd1;
                    tap_direction <= 1'b0;
                    tap_move <= phase == 2'd1 || phase == 2'd2;
                    if (phase == 2'd3) begin
                        tap <= tap + 7'd1;
                        timer <= 12'd0;
                        state <= STATE_SETTLE;
                    end
                end

                // Pick the centre, or go back to the previous tap
                STATE_FINISH: begin
                    phase <= 2'd0;
                    if (!give_up && best_length != 8'd0) begin
                        pass <= 1'b1;
                        first <= best_first;
                        last <= best_last;
                        target <= best_first + range_half;
                    end else begin
                        fail <= 1'b1;
                        first <= 7'd0;
                        last <= 7'd0;
                        target <= previous_tap;
                    end
                    state <= STATE_SEEK;
                end

                // Step toward the target
                // DIRECTION is set a cycle before MOVE rises and held a cycle
                // after it falls, because the line samples it on that edge.
                STATE_SEEK: begin
                    if (phase == 2'd0 && tap == target)
                        state <= STATE_LEAVE;
                    else begin
                        phase <= phase + 2'd1;
                        if (phase == 2'd0)
                            tap_direction <= target < tap;
                        tap_move <= phase == 2'd1 || phase == 2'd2;
                        if (phase == 2'd3)
                            tap <= tap_direction ? tap - 7'd1 : tap + 7'd1;
                    end
                end

                default: begin
                    calibration_mode <= 1'b0;
                    busy <= 1'b0;
                    sweeping <= 1'b0;
                    finished <= sweeping;
                    failed <= sweeping && fail;
                    state <= STATE_IDLE;
                end
            endcase
    end

endmodule

`default_nettype wire

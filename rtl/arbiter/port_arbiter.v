// Connection check and port arbiter
`default_nettype none

module port_arbiter (
    input  wire         clk,
    input  wire         reset,
    input  wire         counter_reset,
    input  wire [3:0]   port_reset,

    input  wire [3:0]   header_valid,
    output wire [3:0]   header_ready,
    input  wire [47:0]  header_connection,
    input  wire [127:0] header_msn,
    input  wire [63:0]  header_offset,
    input  wire [67:0]  header_length,
    input  wire [43:0]  header_payload_length,
    input  wire [43:0]  header_frame_pointer,
    input  wire [7:0]   header_flags,
    input  wire [11:0]  header_drop_reason,

    output wire         lane0_pkt_valid,
    input  wire         lane0_pkt_ready,
    output wire [1:0]   lane0_pkt_port,
    output wire [11:0]  lane0_pkt_connection,
    output wire [31:0]  lane0_pkt_msn,
    output wire [15:0]  lane0_pkt_offset,
    output wire [16:0]  lane0_pkt_length,
    output wire [10:0]  lane0_pkt_payload_length,
    output wire [10:0]  lane0_pkt_frame_pointer,
    output wire [1:0]   lane0_pkt_flags,
    input  wire         lane0_move_valid,
    input  wire [1:0]   lane0_move_port,

    output wire         lane1_pkt_valid,
    input  wire         lane1_pkt_ready,
    output wire [1:0]   lane1_pkt_port,
    output wire [11:0]  lane1_pkt_connection,
    output wire [31:0]  lane1_pkt_msn,
    output wire [15:0]  lane1_pkt_offset,
    output wire [16:0]  lane1_pkt_length,
    output wire [10:0]  lane1_pkt_payload_length,
    output wire [10:0]  lane1_pkt_frame_pointer,
    output wire [1:0]   lane1_pkt_flags,
    input  wire         lane1_move_valid,
    input  wire [1:0]   lane1_move_port,

    input  wire         out_space,
    output wire         discard_valid,
    output reg  [1:0]   discard_port,
    output reg  [10:0]  discard_frame_pointer,
    output wire [10:0]  discard_length,

    input  wire         enable_write_valid,
    input  wire [11:0]  enable_write_connection,
    input  wire         enable_write_value,
    output wire         enable_ready,

    output wire [127:0] count_placed,
    output wire [127:0] count_discarded,
    output wire [127:0] count_disabled,
    output wire [127:0] count_in_reset
);

    // Header fields, packed from bit 0 upward
    // connection 12, msn 32, offset 16, length 17, payload length 11,
    // frame pointer 11, flags 2
    localparam FIELD_CONNECTION = 0;
    localparam FIELD_POINTER    = 88;
    localparam HEADER_WIDTH     = 101;

    // One header held per port, with its route
    reg [3:0]              hold_valid;
    reg [3:0]              want_discard;
    reg [3:0]              want_lane0;
    reg [3:0]              want_lane1;
    reg [HEADER_WIDTH-1:0] hold_header [0:3];

    assign header_ready = {4{!reset}} & ~hold_valid;

    wire [3:0] grant;
    wire [3:0] grant0;
    wire [3:0] grant1;
    wire [3:0] grant_discard;
    wire [3:0] want_discard_next;
    wire [3:0] want_lane0_next;
    wire [3:0] want_lane1_next;

    genvar port;
    genvar lane;
    generate
        for (port = 0; port < 4; port = port + 1) begin : holding
            wire [HEADER_WIDTH-1:0] header = {
                header_flags[2*port +: 2], header_frame_pointer[11*port +: 11],
                header_payload_length[11*port +: 11], header_length[17*port +: 17],
                header_offset[16*port +: 16], header_msn[32*port +: 32],
                header_connection[12*port +: 12]
            };
            wire take = header_valid[port] && header_ready[port];
            wire not_for_us = header_drop_reason[3*port +: 3] != 3'd0 ||
                              header_payload_length[11*port +: 11] == 11'd0;
            wire odd = header_connection[12*port];
            wire keep = !reset && !grant[port];

            assign want_discard_next[port] = take ? not_for_us : keep && want_discard[port];
            assign want_lane0_next[port] = take ? !not_for_us && !odd : keep && want_lane0[port];
            assign want_lane1_next[port] = take ? !not_for_us && odd : keep && want_lane1[port];

            always @(posedge clk) begin
                if (reset)
                    hold_valid[port] <= 1'b0;
                else if (take)
                    hold_valid[port] <= 1'b1;
                else if (grant[port])
                    hold_valid[port] <= 1'b0;
            end

            always @(posedge clk) begin
                if (take)
                    hold_header[port] <= header;
            end
        end
    endgenerate

    // Headers handed to each lane and not yet moved, per port
    // A lane holds at most ten packets (its input register and stages I to
    // C2), so four bits never wrap.
    reg [1:0]  lane_busy;
    reg [15:0] outstanding0;
    reg [15:0] outstanding1;
    wire [3:0] clear0_next;
    wire [3:0] clear1_next;
    reg [3:0]  up0;
    reg [3:0]  up1;
    reg [3:0]  down0;
    reg [3:0]  down1;
    reg        space;

    // Register the events a cycle before they count
    // A granted port has no header to offer in the next cycle, so its own
    // count is up to date before it can request again.
    always @(posedge clk) begin
        if (reset) begin
            up0 <= 4'd0;
            up1 <= 4'd0;
            down0 <= 4'd0;
            down1 <= 4'd0;
        end else begin
            up0 <= grant0;
            up1 <= grant1;
            down0 <= {4{lane0_move_valid}} & (4'd1 << lane0_move_port);
            down1 <= {4{lane1_move_valid}} & (4'd1 << lane1_move_port);
        end
    end

    always @(posedge clk)
        space <= out_space;

    generate
        for (port = 0; port < 4; port = port + 1) begin : counts
            wire [3:0] count0 = outstanding0[4*port +: 4];
            wire [3:0] count1 = outstanding1[4*port +: 4];
            wire [3:0] next0 = count0 + {3'd0, up0[port]} - {3'd0, down0[port]};
            wire [3:0] next1 = count1 + {3'd0, up1[port]} - {3'd0, down1[port]};

            always @(posedge clk) begin
                if (reset) begin
                    outstanding0[4*port +: 4] <= 4'd0;
                    outstanding1[4*port +: 4] <= 4'd0;
                end else begin
                    outstanding0[4*port +: 4] <= next0;
                    outstanding1[4*port +: 4] <= next1;
                end
            end

            assign clear0_next[port] = reset || next0 == 4'd0;
            assign clear1_next[port] = reset || next1 == 4'd0;

`ifndef SYNTHESIS
            // flag a move that was never handed out, or a count that wraps
            always @(posedge clk) begin
                if (!reset && (down0[port] && !up0[port] && count0 == 4'd0 ||
                               down1[port] && !up1[port] && count1 == 4'd0))
                    $display("%m: ERROR move of port %0d with none outstanding at %0t", port, $time);
                if (!reset && (up0[port] && count0 == 4'd15 || up1[port] && count1 == 4'd15))
                    $display("%m: ERROR outstanding count of port %0d wraps at %0t", port, $time);
            end
`endif
        end
    endgenerate

    // Request only what keeps each port in frame order
    // A port switches between lane 0, lane 1 and a discard only when every
    // header it has handed to a lane has come back as a move, because the
    // move and discard streams are merged in cycle order downstream. The
    // route and its count check are registered together.
    reg [3:0] ready_discard;
    reg [3:0] ready_lane0;
    reg [3:0] ready_lane1;

    always @(posedge clk) begin
        want_discard <= want_discard_next;
        want_lane0 <= want_lane0_next;
        want_lane1 <= want_lane1_next;
        ready_discard <= want_discard_next & clear0_next & clear1_next;
        ready_lane0 <= want_lane0_next & clear1_next;
        ready_lane1 <= want_lane1_next & clear0_next;
    end

    // Round robin per output, from the port after its last grant
    // ahead[4p+q] is set when port q goes before port p. Each output has its
    // own pointer, so a port waiting for one lane is never passed twice by
    // the same port, whatever the other outputs take.
    function [15:0] order;
        input [1:0] first;
        integer mine;
        integer other;
        begin
            for (mine = 0; mine < 4; mine = mine + 1)
                for (other = 0; other < 4; other = other + 1)
                    order[4*mine + other] = ((other - {30'd0, first}) & 3) <
                                            ((mine - {30'd0, first}) & 3);
        end
    endfunction

    function [3:0] pick;
        input [3:0]  request;
        input [15:0] ahead;
        integer mine;
        begin
            for (mine = 0; mine < 4; mine = mine + 1)
                pick[mine] = request[mine] && (request & ahead[4*mine +: 4]) == 4'd0;
        end
    endfunction

    function [1:0] encode;
        input [3:1] one_hot;
        begin
            encode = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
        end
    endfunction

    reg  [15:0] ahead0;
    reg  [15:0] ahead1;
    reg  [15:0] ahead_discard;
    reg  [1:0]  pointer0;
    reg  [1:0]  pointer1;
    reg  [1:0]  pointer_discard;

    assign grant0 = pick(ready_lane0 & {4{!lane_busy[0]}}, ahead0);
    assign grant1 = pick(ready_lane1 & {4{!lane_busy[1]}}, ahead1);
    assign grant_discard = pick(ready_discard & {4{space}}, ahead_discard);

    assign grant = grant0 | grant1 | grant_discard;

    wire [1:0] pointer0_next = reset ? 2'd0 : (grant0 != 4'd0) ? encode(grant0[3:1]) + 2'd1 : pointer0;
    wire [1:0] pointer1_next = reset ? 2'd0 : (grant1 != 4'd0) ? encode(grant1[3:1]) + 2'd1 : pointer1;
    wire [1:0] pointer_discard_next = reset ? 2'd0 :
        (grant_discard != 4'd0) ? encode(grant_discard[3:1]) + 2'd1 : pointer_discard;

    always @(posedge clk) begin
        pointer0 <= pointer0_next;
        pointer1 <= pointer1_next;
        pointer_discard <= pointer_discard_next;
        ahead0 <= order(pointer0_next);
        ahead1 <= order(pointer1_next);
        ahead_discard <= order(pointer_discard_next);
    end

    // Lane outputs
    // An idle output register takes the header of its grant, or anything
    // when there is none, and only its valid bit says which.
    wire [1:0]              lane_ready = {lane1_pkt_ready, lane0_pkt_ready};
    wire [7:0]              lane_grant = {grant1, grant0};
    reg  [HEADER_WIDTH-1:0] lane_header [0:1];
    reg  [1:0]              lane_port [0:1];

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
            wire [3:0] mine = lane_grant[4*lane +: 4];
            wire [HEADER_WIDTH-1:0] header =
                ({HEADER_WIDTH{mine[0]}} & hold_header[0]) | ({HEADER_WIDTH{mine[1]}} & hold_header[1]) |
                ({HEADER_WIDTH{mine[2]}} & hold_header[2]) | ({HEADER_WIDTH{mine[3]}} & hold_header[3]);

            always @(posedge clk) begin
                if (reset)
                    lane_busy[lane] <= 1'b0;
                else if (!lane_busy[lane])
                    lane_busy[lane] <= mine != 4'd0;
                else if (lane_ready[lane])
                    lane_busy[lane] <= 1'b0;
            end

            always @(posedge clk) begin
                if (!lane_busy[lane]) begin
                    lane_header[lane] <= header;
                    lane_port[lane] <= encode(mine[3:1]);
                end
            end
        end
    endgenerate

    assign lane0_pkt_valid = lane_busy[0] && !reset;
    assign lane0_pkt_port = lane_port[0];
    assign {lane0_pkt_flags, lane0_pkt_frame_pointer, lane0_pkt_payload_length, lane0_pkt_length,
            lane0_pkt_offset, lane0_pkt_msn, lane0_pkt_connection} = lane_header[0];

    assign lane1_pkt_valid = lane_busy[1] && !reset;
    assign lane1_pkt_port = lane_port[1];
    assign {lane1_pkt_flags, lane1_pkt_frame_pointer, lane1_pkt_payload_length, lane1_pkt_length,
            lane1_pkt_offset, lane1_pkt_msn, lane1_pkt_connection} = lane_header[1];

    // Discards
    reg discard_pulse;

    always @(posedge clk) begin
        if (reset)
            discard_pulse <= 1'b0;
        else
            discard_pulse <= grant_discard != 4'd0;
    end

    always @(posedge clk) begin
        discard_port <= encode(grant_discard[3:1]);
        discard_frame_pointer <=
            ({11{grant_discard[0]}} & hold_header[0][FIELD_POINTER +: 11]) |
            ({11{grant_discard[1]}} & hold_header[1][FIELD_POINTER +: 11]) |
            ({11{grant_discard[2]}} & hold_header[2][FIELD_POINTER +: 11]) |
            ({11{grant_discard[3]}} & hold_header[3][FIELD_POINTER +: 11]);
    end

    assign discard_valid = discard_pulse && !reset;
    assign discard_length = 11'd0;

    // Connection check
    // The bitmap only classifies headers for the counters. Headers of
    // connections that are not enabled still go to the lane, which NAKs
    // them CLOSED. Lane n looks up bank n in the cycle after its grant.
    reg  [1:0] lookup_valid;
    wire [1:0] enabled;

    always @(posedge clk)
        lookup_valid <= reset ? 2'b00 : {grant1 != 4'd0, grant0 != 4'd0};

    connection_enable enable_bitmap (
        .clk(clk),
        .reset(reset),
        .write_valid(enable_write_valid),
        .write_connection(enable_write_connection),
        .write_value(enable_write_value),
        .ready(enable_ready),
        .lookup_valid(lookup_valid),
        .lookup_even(lane_header[0][FIELD_CONNECTION + 1 +: 11]),
        .lookup_odd(lane_header[1][FIELD_CONNECTION + 1 +: 11]),
        .lookup_enabled(enabled)
    );

    // Per-port counters
    // Only the device reset clears them.
    reg [3:0] port_reset_seen;
    reg [3:0] event_lane;
    reg [3:0] event_lane0_late;
    reg [3:0] event_lane1_late;
    reg [3:0] event_disabled;
    reg [3:0] event_discard;
    reg [3:0] event_in_reset;

    always @(posedge clk) begin
        port_reset_seen <= port_reset;
        if (reset) begin
            event_lane <= 4'd0;
            event_lane0_late <= 4'd0;
            event_lane1_late <= 4'd0;
            event_disabled <= 4'd0;
            event_discard <= 4'd0;
            event_in_reset <= 4'd0;
        end else begin
            event_lane <= grant0 | grant1;
            event_lane0_late <= up0;
            event_lane1_late <= up1;
            event_disabled <= (enabled[0] ? 4'd0 : event_lane0_late) |
                              (enabled[1] ? 4'd0 : event_lane1_late);
            event_discard <= grant_discard;
            event_in_reset <= grant & port_reset_seen;
        end
    end

    generate
        for (port = 0; port < 4; port = port + 1) begin : counters
            reg [31:0] placed;
            reg [31:0] discarded;
            reg [31:0] disabled;
            reg [31:0] in_reset;

            initial begin
                placed = 32'd0;
                discarded = 32'd0;
                disabled = 32'd0;
                in_reset = 32'd0;
            end

            always @(posedge clk) begin
                if (counter_reset) begin
                    placed <= 32'd0;
                    disabled <= 32'd0;
                    discarded <= 32'd0;
                    in_reset <= 32'd0;
                end else begin
                    if (event_lane[port])
                        placed <= placed + 32'd1;
                    if (event_disabled[port])
                        disabled <= disabled + 32'd1;
                    if (event_discard[port])
                        discarded <= discarded + 32'd1;
                    if (event_in_reset[port])
                        in_reset <= in_reset + 32'd1;
                end
            end

            assign count_placed[32*port +: 32] = placed;
            assign count_discarded[32*port +: 32] = discarded;
            assign count_disabled[32*port +: 32] = disabled;
            assign count_in_reset[32*port +: 32] = in_reset;
        end
    endgenerate

endmodule

`default_nettype wire

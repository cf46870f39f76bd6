// Ethernet, IPv4, UDP and transport header parser
`default_nettype none

module frame_parser (
    input  wire        clock,
    input  wire        reset,
    input  wire        counter_reset,

    input  wire [47:0] local_mac,
    input  wire [31:0] local_address,
    input  wire [15:0] udp_port,
    input  wire        store_reset,
    input  wire        calibration_request,
    output reg         calibration_active,

    input  wire        data_valid,
    input  wire [7:0]  data_byte,
    input  wire        frame_end,
    input  wire        frame_ok,

    input  wire        store_overflow,
    input  wire        descriptor_full,

    output reg         payload_valid,
    output reg  [7:0]  payload_byte,
    output reg         payload_last,

    output reg         frame_done,
    output wire        frame_good,
    output reg         frame_report,
    output reg  [2:0]  drop_reason,
    output wire [11:0] connection,
    output wire [31:0] msn,
    output wire [15:0] offset,
    output wire [16:0] length,
    output reg  [10:0] payload_length,
    output wire [1:0]  flags,

    output reg  [31:0] count_good,
    output reg  [31:0] count_fcs_error,
    output reg  [31:0] count_overflow,
    output reg  [31:0] count_malformed,
    output reg  [31:0] count_not_for_us
);

    localparam [2:0] REASON_NONE = 3'd0;
    localparam [2:0] REASON_TYPE = 3'd1;
    localparam [2:0] REASON_PROTOCOL = 3'd2;
    localparam [2:0] REASON_ADDRESS = 3'd3;
    localparam [2:0] REASON_PORT = 3'd4;
    localparam [2:0] REASON_MAC = 3'd5;

    localparam [10:0] PAYLOAD_START = 11'd58;

    // Byte position, saturating
    reg [10:0] index;

    always @(posedge clock)
        if (reset || frame_end)
            index <= 11'd0;
        else if (data_valid && index != 11'h7FF)
            index <= index + 1'b1;

    // Enter and leave calibration mode between frames only
    // The flag is frozen from the first byte of a frame until its verdict, so
    // a frame is either stored and counted or checked as training, never
    // half of each.
    initial calibration_active = 1'b0;

    always @(posedge clock)
        if (index == 11'd0 && !data_valid)
            calibration_active <= calibration_request;

    // Header fields
    reg [15:0] ip_total;
    reg [15:0] udp_length;
    reg [1:0]  transport_flags;
    reg [11:0] connection_field;
    reg [31:0] msn_field;
    reg [31:0] offset_field;
    reg [31:0] length_field;

    // Per-frame flags
    reg not_mac;
    reg not_type;
    reg not_protocol;
    reg not_address;
    reg not_port;
    reg bad_ip;
    reg bad_transport;
    reg udp_unchecked;

    // Checksum sums
    reg [19:0] ip_sum;
    reg [25:0] udp_sum;

    wire [15:0] byte_term = index[0] ? {8'd0, data_byte} : {data_byte, 8'd0};

    // Derived lengths
    reg        lengths_ok;
    reg [10:0] last_index;
    reg [16:0] ip_limit;
    reg        message_ok;
    reg [16:0] payload_end;
    reg        range_ok;

    // UDP checksum window
    // A register opens it after byte 25 and closes it after the last UDP
    // byte, in place of a compare of the byte position with the UDP end on
    // every byte. last_index is settled by byte 42, and the window does not
    // close before that byte.
    reg udp_window;
    reg past_udp_header;

    always @(posedge clock)
        if (reset || frame_end) begin
            udp_window <= 1'b0;
            past_udp_header <= 1'b0;
        end else if (data_valid) begin
            if (index == 11'd41)
                past_udp_header <= 1'b1;
            if (index == 11'd25)
                udp_window <= 1'b1;
            else if (past_udp_header && index == last_index)
                udp_window <= 1'b0;
        end

    // Capture fields and accumulate sums
    always @(posedge clock)
        if (data_valid) begin
            if (index == 11'd0) begin
                not_mac <= 1'b0;
                not_type <= 1'b0;
                not_protocol <= 1'b0;
                not_address <= 1'b0;
                not_port <= 1'b0;
                bad_ip <= 1'b0;
                bad_transport <= 1'b0;
                udp_unchecked <= 1'b0;
                ip_sum <= 20'd0;
                // Start from the protocol word of the pseudo header
                udp_sum <= 26'd17;
            end

            case (index)
                11'd0: not_mac <= (data_byte != local_mac[47:40]);
                11'd1: not_mac <= not_mac | (data_byte != local_mac[39:32]);
                11'd2: not_mac <= not_mac | (data_byte != local_mac[31:24]);
                11'd3: not_mac <= not_mac | (data_byte != local_mac[23:16]);
                11'd4: not_mac <= not_mac | (data_byte != local_mac[15:8]);
                11'd5: not_mac <= not_mac | (data_byte != local_mac[7:0]);
                11'd12: not_type <= not_type | (data_byte != 8'h08);
                11'd13: not_type <= not_type | (data_byte != 8'h00);
                11'd14: bad_ip <= bad_ip | (data_byte != 8'h45);
                11'd16: ip_total[15:8] <= data_byte;
                11'd17: ip_total[7:0] <= data_byte;
                11'd20: bad_ip <= bad_ip | (data_byte[5:0] != 6'd0);
                11'd21: bad_ip <= bad_ip | (data_byte != 8'd0);
                11'd23: not_protocol <= (data_byte != 8'd17);
                11'd30: not_address <= not_address | (data_byte != local_address[31:24]);
                11'd31: not_address <= not_address | (data_byte != local_address[23:16]);
                11'd32: not_address <= not_address | (data_byte != local_address[15:8]);
                11'd33: not_address <= not_address | (data_byte != local_address[7:0]);
                11'd36: not_port <= not_port | (data_byte != udp_port[15:8]);
                11'd37: not_port <= not_port | (data_byte != udp_port[7:0]);
                11'd38: udp_length[15:8] <= data_byte;
                11'd39: udp_length[7:0] <= data_byte;
                11'd40: udp_unchecked <= (data_byte == 8'd0);
                11'd41: udp_unchecked <= udp_unchecked & (data_byte == 8'd0);
                11'd42: bad_transport <= bad_transport | (data_byte[7:4] != 4'd1) |
                                         (data_byte[3:0] != 4'd0);
                11'd43: begin
                    bad_transport <= bad_transport | (data_byte[7:2] != 6'd0);
                    transport_flags <= data_byte[1:0];
                end
                11'd44: begin
                    bad_transport <= bad_transport | (data_byte[7:4] != 4'd0);
                    connection_field[11:8] <= data_byte[3:0];
                end
                11'd45: connection_field[7:0] <= data_byte;
                11'd46, 11'd47, 11'd48, 11'd49: msn_field <= {msn_field[23:0], data_byte};
                11'd50, 11'd51, 11'd52, 11'd53: offset_field <= {offset_field[23:0], data_byte};
                11'd54, 11'd55, 11'd56, 11'd57: length_field <= {length_field[23:0], data_byte};
                default: ;
            endcase

            if (index >= 11'd14 && index < 11'd34)
                ip_sum <= ip_sum + {4'd0, byte_term};

            // The pseudo header repeats the UDP length, so bytes 38 and 39 count twice.
            if (index == 11'd38 || index == 11'd39)
                udp_sum <= udp_sum + {9'd0, byte_term, 1'b0};
            else if (udp_window)
                udp_sum <= udp_sum + {10'd0, byte_term};
        end

    // Fold the checksums
    // These run every cycle. A sum stops changing at least four bytes before
    // the frame ends on any frame whose lengths pass, so the folded value is
    // settled when the verdict reads it.
    reg [16:0] ip_fold;
    reg [15:0] ip_check;
    reg [16:0] udp_fold;
    reg [15:0] udp_check;

    always @(posedge clock) begin
        ip_fold <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
        ip_check <= ip_fold[15:0] + {15'd0, ip_fold[16]};
        udp_fold <= {1'b0, udp_sum[15:0]} + {7'd0, udp_sum[25:16]};
        udp_check <= udp_fold[15:0] + {15'd0, udp_fold[16]};
    end

    // Derive lengths from the captured fields
    always @(posedge clock) begin
        lengths_ok <= (udp_length == ip_total - 16'd20) &&
                      (udp_length >= 16'd25) && (udp_length <= 16'd1480);
        payload_length <= udp_length[10:0] - 11'd24;
        last_index <= udp_length[10:0] + 11'd33;
        ip_limit <= {1'b0, ip_total} + 17'd17;
        message_ok <= (length_field[31:17] == 15'd0) && (length_field[16:0] != 17'd0) &&
                      (!length_field[16] || length_field[15:0] == 16'd0);
        payload_end <= {1'b0, offset_field[15:0]} + {6'd0, payload_length};
        range_ok <= (offset_field[31:16] == 16'd0) && (payload_end <= length_field[16:0]);
    end

    // Payload stream
    wire not_for_us = not_mac || not_type || not_protocol || not_address || not_port;
    reg  storing;

    always @(posedge clock) begin
        payload_valid <= 1'b0;
        payload_last <= 1'b0;
        if (reset || frame_end)
            storing <= 1'b0;
        else if (data_valid) begin
            if (index == PAYLOAD_START - 1'b1)
                storing <= lengths_ok && !not_for_us && !calibration_active;
            else if (index == last_index)
                storing <= 1'b0;

            if (storing) begin
                payload_valid <= 1'b1;
                payload_byte <= data_byte;
                payload_last <= (index == last_index);
            end
        end
    end

    // Mark frames that meet a store reset
    // The verdict checks the reset itself as well, and frame_good checks it
    // again a cycle later, because the store side acts on the verdict then
    // and would otherwise drop a frame already counted as good.
    reg reset_seen;

    initial reset_seen = 1'b1;

    always @(posedge clock)
        if (store_reset)
            reset_seen <= 1'b1;
        else if (data_valid && index == 11'd0)
            reset_seen <= 1'b0;

    // Check the frame length after each byte
    // The flags hold the result for the byte count so far, so the verdict
    // reads registers rather than compares of the byte position.
    reg frame_short;
    reg frame_long;
    reg before_ip_end;

    always @(posedge clock)
        if (reset || frame_end) begin
            frame_short <= 1'b1;
            frame_long <= 1'b0;
            before_ip_end <= 1'b1;
        end else if (data_valid) begin
            frame_short <= {5'd0, index} + 16'd1 < 16'd64;
            frame_long <= {5'd0, index} + 16'd1 > 16'd1518;
            before_ip_end <= {6'd0, index} < ip_limit;
        end

    // Frame verdict
    wire size_bad = frame_short || frame_long;
    wire malformed = before_ip_end || !lengths_ok || bad_ip ||
                     (ip_check != 16'hFFFF) || !(udp_unchecked || udp_check == 16'hFFFF) ||
                     bad_transport || !message_ok || !range_ok;
    wire lost = reset_seen || store_reset || store_overflow || descriptor_full;

    reg [2:0] reason;

    always @(*)
        if (not_mac)
            reason = REASON_MAC;
        else if (not_type)
            reason = REASON_TYPE;
        else if (not_protocol)
            reason = REASON_PROTOCOL;
        else if (not_address)
            reason = REASON_ADDRESS;
        else if (not_port)
            reason = REASON_PORT;
        else
            reason = REASON_NONE;

    reg frame_passed;
    reg count_fcs_step;
    reg count_overflow_step;
    reg count_malformed_step;
    reg count_not_for_us_step;

    always @(posedge clock) begin
        frame_done <= 1'b0;
        frame_passed <= 1'b0;
        frame_report <= 1'b0;
        count_fcs_step <= 1'b0;
        count_overflow_step <= 1'b0;
        count_malformed_step <= 1'b0;
        count_not_for_us_step <= 1'b0;

        if (!reset && frame_end && !calibration_active) begin
            frame_done <= 1'b1;
            drop_reason <= reason;
            if (!frame_ok)
                count_fcs_step <= 1'b1;
            else if (size_bad)
                count_malformed_step <= 1'b1;
            else if (not_for_us) begin
                count_not_for_us_step <= 1'b1;
                frame_report <= !descriptor_full;
            end else if (malformed)
                count_malformed_step <= 1'b1;
            else if (lost)
                count_overflow_step <= 1'b1;
            else
                frame_passed <= 1'b1;
        end
    end

    // Take a good frame only if the store side is still out of reset
    assign frame_good = frame_passed && !store_reset;

    // Frame counters
    // Each count takes two register stages from the verdict, so the counters
    // can sit apart from the verdict logic without a long path through it.
    // Only the device reset clears them.
    reg [4:0] count_enable;

    initial begin
        frame_passed = 1'b0;
        count_fcs_step = 1'b0;
        count_overflow_step = 1'b0;
        count_malformed_step = 1'b0;
        count_not_for_us_step = 1'b0;
        count_enable = 5'd0;
        count_good = 32'd0;
        count_fcs_error = 32'd0;
        count_overflow = 32'd0;
        count_malformed = 32'd0;
        count_not_for_us = 32'd0;
    end

    always @(posedge clock)
        count_enable <= {count_not_for_us_step, count_malformed_step,
                         count_overflow_step || (frame_passed && store_reset),
                         count_fcs_step, frame_good};

    always @(posedge clock) begin
        if (counter_reset) begin
            count_good <= 32'd0;
            count_fcs_error <= 32'd0;
            count_overflow <= 32'd0;
            count_malformed <= 32'd0;
            count_not_for_us <= 32'd0;
        end else begin
            count_good <= count_good + {31'd0, count_enable[0]};
            count_fcs_error <= count_fcs_error + {31'd0, count_enable[1]};
            count_overflow <= count_overflow + {31'd0, count_enable[2]};
            count_malformed <= count_malformed + {31'd0, count_enable[3]};
            count_not_for_us <= count_not_for_us + {31'd0, count_enable[4]};
        end
    end

    assign connection = connection_field;
    assign msn = msn_field;
    assign offset = offset_field[15:0];
    assign length = length_field[16:0];
    assign flags = transport_flags;

endmodule

`default_nettype wire

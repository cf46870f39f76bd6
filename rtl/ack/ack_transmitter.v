// ACK and NAK frame transmitter
`default_nettype none

module ack_transmitter #(
    parameter [1:0] PORT = 2'd0
) (
    input  wire         clock,
    input  wire         reset,

    input  wire         setting_valid,
    input  wire [1:0]   setting_port,
    input  wire [2:0]   setting_register,
    input  wire [31:0]  setting_data,

    input  wire         frame_valid,
    // The NAK port bits are not needed here, because each port has its own
    // transmitter.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [126:0] frame_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         frame_ready,

    output reg          tx_valid,
    output reg  [7:0]   tx_data,
    output reg          sent_ack,
    output reg          sent_nak
);

    // Port register words of 48 bits, register offset[2] picks the upper 16
    localparam [1:0] OWN_MAC = 2'd0;
    localparam [1:0] PEER_MAC = 2'd1;
    localparam [1:0] OWN_ADDRESS = 2'd2;
    localparam [1:0] PEER_ADDRESS = 2'd3;

    // Byte sources, in groups of the top two code bits
    localparam [4:0] SOURCE_CONSTANT = 5'd0;
    localparam [4:0] SOURCE_OPCODE = 5'd1;
    localparam [4:0] SOURCE_CONNECTION_HIGH = 5'd2;
    localparam [4:0] SOURCE_CONNECTION_LOW = 5'd3;
    localparam [4:0] SOURCE_MSN3 = 5'd4;
    localparam [4:0] SOURCE_MSN2 = 5'd5;
    localparam [4:0] SOURCE_MSN1 = 5'd6;
    localparam [4:0] SOURCE_MSN0 = 5'd7;
    localparam [4:0] SOURCE_OFFSET1 = 5'd8;
    localparam [4:0] SOURCE_OFFSET0 = 5'd9;
    localparam [4:0] SOURCE_LENGTH2 = 5'd10;
    localparam [4:0] SOURCE_LENGTH1 = 5'd11;
    localparam [4:0] SOURCE_LENGTH0 = 5'd12;
    localparam [4:0] SOURCE_PAYLOAD7 = 5'd16;
    localparam [4:0] SOURCE_PAYLOAD6 = 5'd17;
    localparam [4:0] SOURCE_PAYLOAD5 = 5'd18;
    localparam [4:0] SOURCE_PAYLOAD4 = 5'd19;
    localparam [4:0] SOURCE_PAYLOAD3 = 5'd20;
    localparam [4:0] SOURCE_PAYLOAD2 = 5'd21;
    localparam [4:0] SOURCE_PAYLOAD1 = 5'd22;
    localparam [4:0] SOURCE_PAYLOAD0 = 5'd23;
    localparam [4:0] SOURCE_LANE0 = 5'd24;
    localparam [4:0] SOURCE_LANE1 = 5'd25;
    localparam [4:0] SOURCE_LANE2 = 5'd26;
    localparam [4:0] SOURCE_LANE3 = 5'd27;
    localparam [4:0] SOURCE_LANE4 = 5'd28;
    localparam [4:0] SOURCE_LANE5 = 5'd29;
    localparam [4:0] SOURCE_CHECKSUM_HIGH = 5'd30;
    localparam [4:0] SOURCE_CHECKSUM_LOW = 5'd31;

    // Steps of one frame
    // Steps 0 to 3 fetch the two IPv4 addresses for the header checksum.
    // Byte k of the frame is fetched in step k + 5 and leaves in step k + 8.
    // A training frame has 60 bytes before its FCS instead of 66.
    localparam [6:0] LAST_PREAMBLE = 7'd6;
    localparam [6:0] LAST_DATA = 7'd73;
    localparam [6:0] LAST_STEP = 7'd77;
    localparam [6:0] LAST_TRAINING_DATA = 7'd67;
    localparam [6:0] LAST_TRAINING_STEP = 7'd71;

    // The cycle that takes the next frame and the one that loads it are idle
    // on the line too, so 10 more make the 12-byte gap.
    localparam [3:0] GAP_CYCLES = 4'd10;

    // Register copy
    // MAC_LOW and MAC_HIGH share a word, as do the peer MAC registers and
    // IPV4_ADDR with UDP_PORT, so one port has four words.
    reg  [47:0] settings [0:3];
    reg  [1:0]  settings_address;
    wire [1:0]  write_address = {setting_register[1], setting_register[2]};

    // Start at 0 like the registers, through the configuration image
    integer word;

    initial
        for (word = 0; word < 4; word = word + 1)
            settings[word] = 48'd0;

    always @(posedge clock)
        if (setting_valid && setting_port == PORT) begin
            if (setting_register[0])
                settings[write_address][47:32] <= setting_data[15:0];
            else
                settings[write_address][31:0] <= setting_data;
        end


    // Frame start
    // The coalescer has chosen this port and dropped every frame that the
    // port may not send, so a frame is taken as soon as the gap allows.
    reg         starting;
    reg         sending;
    reg [6:0]   step;
    reg [123:0] frame;
    reg         training;
    reg [3:0]   gap;

    wire start = !sending && !starting && frame_valid && gap == 4'd0;

    // Take the frame a cycle after it is seen
    assign frame_ready = starting;

    wire [6:0] last_data = training ? LAST_TRAINING_DATA : LAST_DATA;
    wire [6:0] last_step = training ? LAST_TRAINING_STEP : LAST_STEP;

    always @(posedge clock)
        if (reset) begin
            starting <= 1'b0;
            sending <= 1'b0;
            step <= 7'd0;
            training <= 1'b0;
            gap <= 4'd0;
            sent_ack <= 1'b0;
            sent_nak <= 1'b0;
        end else begin
            starting <= start;
            sent_ack <= 1'b0;
            sent_nak <= 1'b0;
            if (gap != 4'd0)
                gap <= gap - 4'd1;

            if (starting) begin
                frame <= {frame_data[125], frame_data[122:0]};
                training <= frame_data[126];
                sending <= 1'b1;
                step <= 7'd0;
            end

            if (sending) begin
                step <= step + 7'd1;
                if (step == last_step) begin
                    sending <= 1'b0;
                    gap <= GAP_CYCLES;
                    sent_ack <= !training && !frame[123];
                    sent_nak <= !training && frame[123];
                end
            end
        end

    // Track the line phases
    reg preamble_phase;
    reg data_phase;
    reg fcs_phase;

    always @(posedge clock)
        if (reset || !sending && !starting) begin
            preamble_phase <= 1'b0;
            data_phase <= 1'b0;
            fcs_phase <= 1'b0;
        end else begin
            if (starting)
                preamble_phase <= 1'b1;
            if (step == LAST_PREAMBLE)
                preamble_phase <= 1'b0;
            if (step == LAST_PREAMBLE + 7'd1)
                data_phase <= 1'b1;
            if (step == last_data) begin
                data_phase <= 1'b0;
                fcs_phase <= 1'b1;
            end
            if (step == last_step)
                fcs_phase <= 1'b0;
        end

    // Count a step ahead for the fetch plan
    // The plan of step k is decoded in step k - 1 and registered, which keeps
    // the decode off the byte path. It is 0 outside a frame.
    reg [6:0] ahead;

    always @(posedge clock)
        if (start)
            ahead <= 7'd0;
        else if (starting)
            ahead <= 7'd1;
        else if (sending)
            ahead <= ahead + 7'd1;

    // Fetch plan
    reg  [1:0] fetch_word;
    reg [4:0] fetch_source;
    reg [7:0] fetch_constant;

    always @(*) begin
        fetch_word = OWN_MAC;
        fetch_source = SOURCE_CONSTANT;
        fetch_constant = 8'h00;
        case (ahead)
            7'd0, 7'd1: fetch_word = OWN_ADDRESS;
            7'd2, 7'd3: fetch_word = PEER_ADDRESS;

            // destination and source MAC
            7'd5:  begin fetch_word = PEER_MAC; fetch_source = SOURCE_LANE5; end
            7'd6:  begin fetch_word = PEER_MAC; fetch_source = SOURCE_LANE4; end
            7'd7:  begin fetch_word = PEER_MAC; fetch_source = SOURCE_LANE3; end
            7'd8:  begin fetch_word = PEER_MAC; fetch_source = SOURCE_LANE2; end
            7'd9:  begin fetch_word = PEER_MAC; fetch_source = SOURCE_LANE1; end
            7'd10: begin fetch_word = PEER_MAC; fetch_source = SOURCE_LANE0; end
            7'd11: fetch_source = SOURCE_LANE5;
            7'd12: fetch_source = SOURCE_LANE4;
            7'd13: fetch_source = SOURCE_LANE3;
            7'd14: fetch_source = SOURCE_LANE2;
            7'd15: fetch_source = SOURCE_LANE1;
            7'd16: fetch_source = SOURCE_LANE0;

            // EtherType and IPv4 header
            7'd17: fetch_constant = 8'h08;
            7'd19: fetch_constant = 8'h45;
            7'd22: fetch_constant = 8'h34;
            7'd25: fetch_constant = 8'h40;
            7'd27: fetch_constant = 8'h40;
            7'd28: fetch_constant = 8'h11;
            7'd29: fetch_source = SOURCE_CHECKSUM_HIGH;
            7'd30: fetch_source = SOURCE_CHECKSUM_LOW;
            7'd31: begin fetch_word = OWN_ADDRESS; fetch_source = SOURCE_LANE3; end
            7'd32: begin fetch_word = OWN_ADDRESS; fetch_source = SOURCE_LANE2; end
            7'd33: begin fetch_word = OWN_ADDRESS; fetch_source = SOURCE_LANE1; end
            7'd34: begin fetch_word = OWN_ADDRESS; fetch_source = SOURCE_LANE0; end
            7'd35: begin fetch_word = PEER_ADDRESS; fetch_source = SOURCE_LANE3; end
            7'd36: begin fetch_word = PEER_ADDRESS; fetch_source = SOURCE_LANE2; end
            7'd37: begin fetch_word = PEER_ADDRESS; fetch_source = SOURCE_LANE1; end
            7'd38: begin fetch_word = PEER_ADDRESS; fetch_source = SOURCE_LANE0; end

            // UDP header, 32 bytes long, no checksum
            7'd39, 7'd41: begin fetch_word = OWN_ADDRESS; fetch_source = SOURCE_LANE5; end
            7'd40, 7'd42: begin fetch_word = OWN_ADDRESS; fetch_source = SOURCE_LANE4; end
            7'd44: fetch_constant = 8'h20;

            // Transport header and payload
            7'd47: fetch_source = SOURCE_OPCODE;
            7'd49: fetch_source = SOURCE_CONNECTION_HIGH;
            7'd50: fetch_source = SOURCE_CONNECTION_LOW;
            7'd51: fetch_source = SOURCE_MSN3;
            7'd52: fetch_source = SOURCE_MSN2;
            7'd53: fetch_source = SOURCE_MSN1;
            7'd54: fetch_source = SOURCE_MSN0;
            7'd57: fetch_source = SOURCE_OFFSET1;
            7'd58: fetch_source = SOURCE_OFFSET0;
            7'd60: fetch_source = SOURCE_LENGTH2;
            7'd61: fetch_source = SOURCE_LENGTH1;
            7'd62: fetch_source = SOURCE_LENGTH0;
            7'd63: fetch_source = SOURCE_PAYLOAD7;
            7'd64: fetch_source = SOURCE_PAYLOAD6;
            7'd65: fetch_source = SOURCE_PAYLOAD5;
            7'd66: fetch_source = SOURCE_PAYLOAD4;
            7'd67: fetch_source = SOURCE_PAYLOAD3;
            7'd68: fetch_source = SOURCE_PAYLOAD2;
            7'd69: fetch_source = SOURCE_PAYLOAD1;
            7'd70: fetch_source = SOURCE_PAYLOAD0;
            default: ;
        endcase
    end

    // Register the plan and the steps where a training frame differs
    reg [1:0] plan_word;
    reg [4:0] plan_source;
    reg [7:0] plan_constant;
    reg       plan_destination;
    reg       plan_type_high;
    reg       plan_type_low;
    reg       plan_pattern;

    always @(posedge clock) begin
        plan_word <= fetch_word;
        plan_source <= fetch_source;
        plan_constant <= fetch_constant;
        plan_destination <= ahead >= 7'd5 && ahead <= 7'd10;
        plan_type_high <= ahead == 7'd17;
        plan_type_low <= ahead == 7'd18;
        plan_pattern <= ahead >= 7'd19 && (starting || sending);
    end

    // Follow the register read with the source choice
    // A training frame is sent from the port to itself, with EtherType
    // 0x88B5 and the pattern as payload, all as constants.
    reg [4:0] fetched_source;
    reg [7:0] fetched_constant;
    reg [4:0] source;
    reg [7:0] pattern;

    wire training_pattern = training && plan_pattern;

    always @(posedge clock) begin
        settings_address <= training && plan_destination ? OWN_MAC : plan_word;
        fetched_source <= training_pattern ? SOURCE_CONSTANT : plan_source;
        if (!training)
            fetched_constant <= plan_constant;
        else if (plan_type_high)
            fetched_constant <= 8'h88;
        else if (plan_type_low)
            fetched_constant <= 8'hB5;
        else if (plan_pattern)
            fetched_constant <= pattern;
        else
            fetched_constant <= plan_constant;
        source <= fetched_source;
    end

    // Payload byte k of a training frame is (167 k + 29) mod 256
    always @(posedge clock)
        if (starting)
            pattern <= 8'd29;
        else if (training_pattern)
            pattern <= pattern + 8'd167;

    // Read the register byte and the checksum half
    // Both are picked as the copy is read, a stage before the frame byte.
    wire [47:0] setting_word = settings[settings_address];
    reg  [7:0]  setting_byte;
    reg  [15:0] setting_half;
    reg         half_high;

    always @(posedge clock) begin
        half_high <= step == 7'd0 || step == 7'd2;
        setting_half <= half_high ? setting_word[31:16] : setting_word[15:0];
        case (fetched_source[2:0])
            SOURCE_LANE0[2:0]: setting_byte <= setting_word[7:0];
            SOURCE_LANE1[2:0]: setting_byte <= setting_word[15:8];
            SOURCE_LANE2[2:0]: setting_byte <= setting_word[23:16];
            SOURCE_LANE3[2:0]: setting_byte <= setting_word[31:24];
            SOURCE_LANE4[2:0]: setting_byte <= setting_word[39:32];
            default: setting_byte <= setting_word[47:40];
        endcase
    end

    // Header checksum
    // The constant covers the header words other than the two addresses:
    // 0x4500, total length 52, identification 0, DF, TTL 64 and protocol 17.
    // The adder's controls are registered a step ahead to keep the step
    // decode off the carry chain.
    reg        checksum_load;
    reg        checksum_add;
    reg        checksum_fold;
    reg [18:0] checksum_sum;
    wire [15:0] checksum = ~checksum_sum[15:0];

    always @(posedge clock) begin
        checksum_load <= step == 7'd1;
        checksum_add <= step == 7'd2 || step == 7'd3 || step == 7'd4;
        checksum_fold <= step == 7'd5 || step == 7'd6;
    end

    wire [18:0] checksum_base = checksum_load ? 19'h0C545 :
                                checksum_fold ? {3'd0, checksum_sum[15:0]} : checksum_sum;
    wire [18:0] checksum_step = checksum_fold ? {16'd0, checksum_sum[18:16]} :
                                                {3'd0, setting_half};

    always @(posedge clock)
        if (checksum_load || checksum_add || checksum_fold)
            checksum_sum <= checksum_base + checksum_step;

    // Pick the transport byte while the register word is read
    wire        nak = frame[123];
    wire [11:0] connection = frame[122:111];
    wire [31:0] msn = frame[110:79];
    wire [15:0] offset = frame[78:63];
    wire [16:0] length = frame[62:46];
    wire [2:0]  reason = frame[45:43];
    wire [10:0] payload_length = frame[42:32];
    wire [63:0] payload = frame[63:0];

    reg [7:0] header_byte;
    reg [7:0] payload_byte;

    // Pick the transport byte in two steps
    // Each group of four source codes is narrowed to one byte a step early,
    // so the last step chooses among four groups and the constant.
    reg [7:0] connection_group;
    reg [7:0] msn_group;
    reg [7:0] length_group;
    reg [7:0] last_group;

    always @(posedge clock) begin
        case (plan_source[1:0])
            2'd1: connection_group <= {6'b000100, nak, !nak};
            2'd2: connection_group <= {4'd0, connection[11:8]};
            default: connection_group <= connection[7:0];
        endcase
        case (plan_source[1:0])
            2'd0: msn_group <= msn[31:24];
            2'd1: msn_group <= msn[23:16];
            2'd2: msn_group <= msn[15:8];
            default: msn_group <= msn[7:0];
        endcase
        case (plan_source[1:0])
            2'd0: length_group <= nak ? offset[15:8] : 8'd0;
            2'd1: length_group <= nak ? offset[7:0] : 8'd0;
            2'd2: length_group <= nak ? {7'd0, length[16]} : 8'd0;
            default: length_group <= nak ? length[15:8] : 8'd0;
        endcase
        last_group <= nak ? length[7:0] : 8'd0;
    end

    always @(posedge clock)
        case (fetched_source[3:2])
            2'b00: header_byte <= fetched_source[1:0] == 2'd0 ? fetched_constant : connection_group;
            2'b01: header_byte <= msn_group;
            2'b10: header_byte <= length_group;
            default: header_byte <= fetched_source[1:0] == 2'd0 ? last_group : fetched_constant;
        endcase

    always @(posedge clock)
        case (fetched_source[2:0])
            SOURCE_PAYLOAD7[2:0]: payload_byte <= nak ? {5'd0, reason} : payload[63:56];
            SOURCE_PAYLOAD6[2:0]: payload_byte <= nak ? 8'd0 : payload[55:48];
            SOURCE_PAYLOAD5[2:0]: payload_byte <= nak ? {5'd0, payload_length[10:8]} : payload[47:40];
            SOURCE_PAYLOAD4[2:0]: payload_byte <= nak ? payload_length[7:0] : payload[39:32];
            SOURCE_PAYLOAD3[2:0]: payload_byte <= payload[31:24];
            SOURCE_PAYLOAD2[2:0]: payload_byte <= payload[23:16];
            SOURCE_PAYLOAD1[2:0]: payload_byte <= payload[15:8];
            default: payload_byte <= payload[7:0];
        endcase

    // Select the frame byte
    reg [7:0] frame_byte;

    always @(posedge clock)
        case (source[4:3])
            2'b10: frame_byte <= payload_byte;
            2'b11:
                if (source[2:1] != 2'b11)
                    frame_byte <= setting_byte;
                else if (source[0])
                    frame_byte <= checksum[7:0];
                else
                    frame_byte <= checksum[15:8];
            default: frame_byte <= header_byte;
        endcase

    // Frame check sequence
    // CRC-32 of IEEE 802.3, shifted out least significant bit first, so the
    // polynomial 0x04C11DB7 appears bit-reversed as 0xEDB88320.
    function [31:0] crc_byte;
        input [31:0] value;
        input [7:0]  data;
        integer bit_index;
        reg [31:0] next;
        begin
            next = value;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                next = (next[0] ^ data[bit_index]) ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
            crc_byte = next;
        end
    endfunction

    reg [31:0] crc;

    // Shift the FCS out a byte at a time after the last data byte
    always @(posedge clock)
        if (!sending)
            crc <= 32'hFFFFFFFF;
        else if (data_phase)
            crc <= crc_byte(crc, frame_byte);
        else if (fcs_phase)
            crc <= {8'hFF, crc[31:8]};

    // Line byte
    reg  [7:0]  line_byte;

    always @(*)
        if (data_phase)
            line_byte = frame_byte;
        else if (preamble_phase)
            line_byte = 8'h55;
        else if (!fcs_phase)
            line_byte = 8'hD5;
        else
            line_byte = ~crc[7:0];

    // Drive the port, idle at zero
    always @(posedge clock)
        if (reset || !sending) begin
            tx_valid <= 1'b0;
            tx_data <= 8'd0;
        end else begin
            tx_valid <= 1'b1;
            tx_data <= line_byte;
        end

endmodule

`default_nettype wire

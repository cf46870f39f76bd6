// RGMII receive source
`timescale 1ps / 1ps
`default_nettype none

module rgmii_source #(
    parameter PHASE_PS = 300,
    parameter DATA_FILE = "link_data.hex",
    parameter SLOT_FILE = "link_slots.hex"
) (
    input  wire      hold,
    input  wire [9:0] loop_word,
    input  wire      loop_toggle,
    output reg       rxc,
    output reg       rx_ctl,
    output reg [3:0] rxd
);

    localparam WORDS = 4096;
    localparam SLOTS = 256;

    // Settings written by the test
    reg [31:0] period_fs = 32'd8_000_000;
    reg        running = 1'b1;
    reg        discard = 1'b0;

    // PHY model: data skew against RXC, and loopback of the port's transmit frames
    reg signed [31:0] skew_ps = 32'sd0;
    reg               loopback = 1'b0;

    // Frames waiting, in a ring of 64-bit words and a ring of slots
    // A slot holds {start time in ps, first word, length in bytes}.
    reg [63:0] memory [0:WORDS-1];
    reg [95:0] slot_info [0:SLOTS-1];
    reg [63:0] began_ps [0:SLOTS-1];
    reg [63:0] released_ps = 64'd0;
    reg        was_held = 1'b0;
    reg [31:0] loaded = 32'd0;
    reg [31:0] started = 32'd0;
    reg [31:0] finished = 32'd0;

    // Batch load from the files the test wrote
    reg        load_toggle = 1'b0;
    reg [15:0] load_first_word = 16'd0;
    reg [15:0] load_words = 16'd0;
    reg [15:0] load_first_slot = 16'd0;
    reg [15:0] load_slots = 16'd0;

    reg [63:0] staged_words [0:WORDS-1];
    reg [95:0] staged_slots [0:SLOTS-1];
    integer index;

    // Load into staging arrays, then copy around the rings
    always @(load_toggle) begin
        if (load_words != 0) begin
            $readmemh(DATA_FILE, staged_words, 0, load_words - 16'd1);
            for (index = 0; index < load_words; index = index + 1)
                memory[(load_first_word + index) % WORDS] = staged_words[index];
        end
        if (load_slots != 0) begin
            $readmemh(SLOT_FILE, staged_slots, 0, load_slots - 16'd1);
            for (index = 0; index < load_slots; index = index + 1)
                slot_info[(load_first_slot + index) % SLOTS] = staged_slots[index];
        end
        loaded = loaded + {16'd0, load_slots};
    end

    // Queue the looped-back bytes, {frame end, error, byte}, and replay whole frames only
    localparam LOOP_DEPTH = 512;

    reg [9:0]  loop_fifo [0:LOOP_DEPTH-1];
    reg [31:0] loop_in = 32'd0;
    reg [31:0] loop_out = 32'd0;
    reg [31:0] loop_frames_in = 32'd0;
    reg [31:0] loop_frames_out = 32'd0;
    reg [31:0] looped = 32'd0;
    reg [9:0]  loop_entry;

    always @(loop_toggle)
        if (loopback) begin
            loop_fifo[loop_in % LOOP_DEPTH] = loop_word;
            loop_in = loop_in + 32'd1;
            if (loop_word[9])
                loop_frames_in = loop_frames_in + 32'd1;
        end

    // Byte stream state
    localparam IDLE = 2'd0;
    localparam PREAMBLE = 2'd1;
    localparam DATA = 2'd2;
    localparam GAP = 2'd3;

    reg [1:0]  phase = IDLE;
    reg [10:0] position = 11'd0;
    reg [7:0]  byte_value = 8'd0;
    reg        byte_valid = 1'b0;
    reg        byte_error = 1'b0;
    reg [63:0] word;
    reg [63:0] edge_fs;
    reg [7:0]  slot;
    reg [95:0] info;

    // Loopback replay state
    reg [1:0]  loop_phase = IDLE;
    reg [3:0]  loop_gap = 4'd0;

    // Start loopback empty
    always @(posedge loopback) begin
        loop_phase = IDLE;
        loop_out = loop_in;
        loop_frames_out = loop_frames_in;
    end

    // Pick the byte of the next receive clock cycle
    task next_loop_byte;
        begin
            byte_valid = 1'b0;
            byte_error = 1'b0;
            byte_value = 8'd0;
            if (loop_phase == IDLE && loop_frames_out != loop_frames_in)
                loop_phase = DATA;
            if (loop_phase == DATA) begin
                loop_entry = loop_fifo[loop_out % LOOP_DEPTH];
                loop_out = loop_out + 32'd1;
                if (loop_entry[9]) begin
                    loop_frames_out = loop_frames_out + 32'd1;
                    looped = looped + 32'd1;
                    loop_phase = GAP;
                    loop_gap = 4'd1;
                end else begin
                    byte_valid = 1'b1;
                    byte_error = loop_entry[8];
                    byte_value = loop_entry[7:0];
                end
            end else if (loop_phase == GAP) begin
                loop_gap = loop_gap + 4'd1;
                if (loop_gap == 4'd12)
                    loop_phase = IDLE;
            end
        end
    endtask

    task next_byte;
        begin
            byte_error = 1'b0;
            if (phase == IDLE && discard)
                finished = loaded;
            if (was_held && !hold)
                released_ps = $time;
            was_held = hold;
            slot = finished[7:0];
            info = slot_info[slot];
            if (phase == IDLE && finished != loaded && !hold && $time >= info[95:32]) begin
                phase = PREAMBLE;
                position = 11'd0;
                began_ps[slot] = $time;
                started = started + 32'd1;
            end
            byte_valid = 1'b0;
            byte_value = 8'd0;
            case (phase)
                PREAMBLE: begin
                    byte_valid = 1'b1;
                    byte_value = (position == 11'd7) ? 8'hD5 : 8'h55;
                    position = position + 11'd1;
                    if (position == 11'd8) begin
                        phase = DATA;
                        position = 11'd0;
                    end
                end
                DATA: begin
                    word = memory[(info[31:16] + position / 8) % WORDS];
                    byte_valid = 1'b1;
                    byte_value = word[8 * (position % 8) +: 8];
                    position = position + 11'd1;
                    if (position == info[10:0]) begin
                        phase = GAP;
                        position = 11'd0;
                        finished = finished + 32'd1;
                    end
                end
                GAP: begin
                    position = position + 11'd1;
                    if (position == 11'd12)
                        phase = IDLE;
                end
                default: ;
            endcase
        end
    endtask

    // Drive data a quarter period before each edge, as a PHY with internal delay
    // does, moved by skew_ps. Clock edges and data changes are two streams
    // taken in time order, so data may lead or trail its edge by more than a
    // half period.
    reg [63:0]        clock_base_fs;
    reg [63:0]        clock_fs;
    reg               clock_rising;
    reg [63:0]        data_base_fs;
    reg [63:0]        data_fs;
    reg               data_low;
    reg signed [63:0] skew_fs;

    task schedule_data;
        begin
            skew_fs = skew_ps;
            skew_fs = skew_fs * 1000;
            data_fs = data_base_fs + period_fs / 4 + skew_fs;
            if ($signed(data_fs) < 0 || data_fs < $time * 1000)
                data_fs = $time * 1000;
        end
    endtask

    task restart_streams;
        begin
            clock_base_fs = edge_fs;
            clock_fs = edge_fs + period_fs / 2;
            clock_rising = 1'b1;
            data_base_fs = edge_fs;
            data_low = 1'b1;
            schedule_data;
        end
    endtask

    initial begin
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'd0;
        edge_fs = PHASE_PS * 1000;
        restart_streams;
        forever begin
            // Cut the frame on the wire when the clock stops
            if (!running) begin
                if (phase == PREAMBLE || phase == DATA)
                    finished = finished + 32'd1;
                phase = IDLE;
                rxc = 1'b0;
                rx_ctl = 1'b0;
                rxd = 4'd0;
                wait (running);
                edge_fs = $time * 1000;
                restart_streams;
            end

            if (data_fs <= clock_fs) begin
                if (data_fs / 1000 > $time)
                    #(data_fs / 1000 - $time);

                // Low nibble and RX_DV, then high nibble and RX_DV xor RX_ER
                if (data_low) begin
                    if (loopback)
                        next_loop_byte;
                    else
                        next_byte;
                    rxd = byte_value[3:0];
                    rx_ctl = byte_valid;
                    data_base_fs = data_base_fs + period_fs / 2;
                end else begin
                    rxd = byte_value[7:4];
                    rx_ctl = byte_valid ^ byte_error;
                    data_base_fs = data_base_fs + period_fs - period_fs / 2;
                end
                data_low = !data_low;
                schedule_data;
            end else begin
                if (clock_fs / 1000 > $time)
                    #(clock_fs / 1000 - $time);
                rxc = clock_rising;
                clock_rising = !clock_rising;
                clock_fs = clock_fs + (clock_rising ? period_fs / 2 : period_fs - period_fs / 2);
            end
        end
    end

endmodule

`default_nettype wire

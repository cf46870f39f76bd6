// PHY management master
`default_nettype none

module mdio_master (
    input  wire        clock,
    input  wire        reset,
    input  wire        device_reset,

    input  wire        register_valid,
    input  wire        register_write,
    input  wire [3:2]  register_offset,
    input  wire [31:0] register_write_data,
    output reg         register_done,
    output reg  [31:0] register_read_data,

    output reg         done_toggle,
    output reg  [3:0]  link_up,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_release,
    input  wire        mdio_in
);

    // One MDC period is 36 core90 cycles (400 ns), low for the first 18
    localparam [5:0] LAST_PHASE = 6'd35;
    localparam [5:0] RISE_PHASE = 6'd18;

    // Take each bit from the PHY in phase 16. The synchronizer adds two
    // cycles, so the pin is sampled 32 cycles (356 ns) after the rising edge
    // that launched the bit, clear of the PHY's 300 ns output delay.
    localparam [5:0] SAMPLE_PHASE = 6'd16;

    localparam [5:0] LAST_BIT = 6'd63;
    localparam [5:0] TURNAROUND_BIT = 6'd46;
    localparam [5:0] ANSWER_BIT = 6'd47;
    localparam [5:0] GAP_CYCLES = 6'd35;

    localparam [1:0] COMMAND = 2'd0;
    localparam [1:0] STATUS = 2'd1;
    localparam [1:0] POLL = 2'd2;

    localparam [4:0] BASIC_STATUS = 5'd1;

    // Synchronize MDIO, which idles high on its pull-up
    wire mdio_seen;

    sync_bit #(.INIT(1'b1)) mdio_sync (
        .clock(clock),
        .data_in(mdio_in),
        .data_out(mdio_seen)
    );

    // Register accesses
    wire access = register_valid && !register_done && register_write;
    wire command_write = access && register_offset == COMMAND;
    wire poll_write = access && register_offset == POLL;

    // Polling settings, kept through a data-path reset
    reg [3:0]  poll_enable;
    reg [19:0] poll_address;

    integer setting;

    always @(posedge clock)
        if (device_reset) begin
            poll_enable <= 4'd0;
            poll_address <= 20'd0;
        end else if (poll_write)
            for (setting = 0; setting < 4; setting = setting + 1) begin
                poll_enable[setting] <= register_write_data[8 * setting + 7];
                poll_address[5 * setting +: 5] <= register_write_data[8 * setting +: 5];
            end

    // Find the next port to poll, in turn from poll_next
    reg [1:0] poll_next;
    reg [1:0] poll_port;
    reg       poll_found;
    reg [1:0] candidate;
    integer   step;

    always @(*) begin
        poll_port = poll_next;
        poll_found = 1'b0;
        candidate = poll_next;
        for (step = 3; step >= 0; step = step - 1) begin
            candidate = poll_next + step[1:0];
            if (poll_enable[candidate]) begin
                poll_port = candidate;
                poll_found = 1'b1;
            end
        end
    end

    // Transaction state
    reg        pending;
    reg        command_read;
    reg [4:0]  command_phy;
    reg [4:0]  command_register;
    reg [15:0] command_data;

    reg        active;
    reg        abandoned;
    reg        frame_host;
    reg        frame_read;
    reg [4:0]  frame_phy;
    reg [4:0]  frame_register;
    reg [63:0] frame_bits;
    reg [5:0]  phase;
    reg [5:0]  bit_count;
    reg [5:0]  gap;
    reg [15:0] read_data;
    reg        answered;

    reg [15:0] status_data;
    reg        status_no_answer;
    reg [3:0]  link_state;

    wire busy = pending || (active && frame_host && !abandoned);
    integer port;
    wire frame_end = active && phase == LAST_PHASE && bit_count == LAST_BIT;
    wire finished = frame_end && !abandoned && !reset;

    // Build a clause 22 frame, preamble first
    function [63:0] frame;
        input        read;
        input [4:0]  phy;
        input [4:0]  register;
        input [15:0] data;
        frame = {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                 read ? 18'h3_FFFF : {2'b10, data}};
    endfunction

    initial begin
        done_toggle = 1'b0;
        active = 1'b0;
        abandoned = 1'b0;
        phase = 6'd0;
        bit_count = 6'd0;
        gap = 6'd0;
    end

    always @(posedge clock) begin
        // Accept a host command unless one is waiting or running
        if (command_write && !busy && !reset) begin
            pending <= 1'b1;
            command_read <= register_write_data[26];
            command_phy <= register_write_data[25:21];
            command_register <= register_write_data[20:16];
            command_data <= register_write_data[15:0];
        end

        // Start the host's command first, else the next poll
        if (!reset && !active && gap == 6'd0 && (pending || poll_found)) begin
            active <= 1'b1;
            phase <= 6'd0;
            bit_count <= 6'd0;
            answered <= 1'b0;
            frame_host <= pending;
            if (pending) begin
                pending <= 1'b0;
                frame_read <= command_read;
                frame_phy <= command_phy;
                frame_register <= command_register;
                frame_bits <= frame(command_read, command_phy, command_register, command_data);
            end else begin
                poll_next <= poll_port + 2'd1;
                frame_read <= 1'b1;
                frame_phy <= poll_address[5 * poll_port +: 5];
                frame_register <= BASIC_STATUS;
                frame_bits <= frame(1'b1, poll_address[5 * poll_port +: 5], BASIC_STATUS, 16'd0);
            end
        end else if (gap != 6'd0)
            gap <= gap - 6'd1;

        // Step through the bit periods
        if (active) begin
            if (phase == LAST_PHASE) begin
                phase <= 6'd0;
                bit_count <= bit_count + 6'd1;
                frame_bits <= {frame_bits[62:0], 1'b1};
            end else
                phase <= phase + 6'd1;

            if (phase == SAMPLE_PHASE && frame_read) begin
                read_data <= {read_data[14:0], mdio_seen};
                if (bit_count == ANSWER_BIT)
                    answered <= !mdio_seen;
            end
        end

        // Keep a frame under way at a reset going to its last bit, because
        // clause 22 has no abort and a PHY that is out of reset would take
        // the next preamble as the rest of the frame. Its result is dropped.
        if (reset && active)
            abandoned <= 1'b1;

        // Finish, and report to the host or update the link state
        if (frame_end) begin
            active <= 1'b0;
            abandoned <= 1'b0;
            gap <= GAP_CYCLES;
        end

        if (finished && frame_host) begin
            done_toggle <= !done_toggle;
            if (frame_read) begin
                status_data <= read_data;
                status_no_answer <= !answered;
            end
        end

        for (port = 0; port < 4; port = port + 1)
            if (!poll_enable[port])
                link_state[port] <= 1'b1;
            else if (finished && frame_read && frame_register == BASIC_STATUS &&
                     frame_phy == poll_address[5 * port +: 5])
                link_state[port] <= answered && read_data[2];

        // Clear the waiting command, the result and the poll order
        if (reset) begin
            pending <= 1'b0;
            poll_next <= 2'd0;
            status_data <= 16'd0;
            status_no_answer <= 1'b0;
            link_state <= 4'hF;
        end
    end

    // Drive the pins from registers only
    initial begin
        mdc = 1'b0;
        mdio_out = 1'b1;
        mdio_release = 1'b1;
        link_up = 4'hF;
    end

    always @(posedge clock) begin
        mdc <= active && phase >= RISE_PHASE;
        mdio_out <= !active || frame_bits[63];
        mdio_release <= !active || (frame_read && bit_count >= TURNAROUND_BIT);
        link_up <= ~poll_enable | link_state;
    end

    // Answer the register window
    always @(posedge clock) begin
        register_done <= register_valid && !register_done && !reset;

        case (register_offset)
            STATUS:
                register_read_data <= {status_data, 14'd0, status_no_answer, busy};
            POLL:
                register_read_data <= {poll_enable[3], 2'b00, poll_address[19:15],
                                       poll_enable[2], 2'b00, poll_address[14:10],
                                       poll_enable[1], 2'b00, poll_address[9:5],
                                       poll_enable[0], 2'b00, poll_address[4:0]};
            default:
                register_read_data <= 32'd0;
        endcase
    end

endmodule

`default_nettype wire

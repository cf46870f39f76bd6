// ACK and selective-NAK builder
`default_nettype none

module ack_builder #(
    parameter CYCLES_PER_US = 90
) (
    input  wire         core_clock,
    input  wire         core_reset,

    input  wire         counter_reset,

    input  wire [5:0]   ack_count,
    input  wire [7:0]   ack_time,
    input  wire [3:0]   port_up,
    input  wire [3:0]   port_calibrating,

    input  wire         training_valid,
    input  wire [1:0]   training_port,
    output reg          training_ready,

    input  wire         lane0_ack_valid,
    input  wire [11:0]  lane0_ack_connection,
    input  wire [31:0]  lane0_ack_base,
    input  wire [63:0]  lane0_ack_bitmap,
    input  wire         lane0_ack_request,
    input  wire         lane0_nak_valid,
    input  wire [2:0]   lane0_nak_reason,
    input  wire [1:0]   lane0_nak_port,
    input  wire [11:0]  lane0_nak_connection,
    input  wire [31:0]  lane0_nak_msn,
    input  wire [15:0]  lane0_nak_offset,
    input  wire [16:0]  lane0_nak_length,
    input  wire [10:0]  lane0_nak_payload_length,
    input  wire [31:0]  lane0_nak_base,
    output wire         lane0_space,

    input  wire         lane1_ack_valid,
    input  wire [11:0]  lane1_ack_connection,
    input  wire [31:0]  lane1_ack_base,
    input  wire [63:0]  lane1_ack_bitmap,
    input  wire         lane1_ack_request,
    input  wire         lane1_nak_valid,
    input  wire [2:0]   lane1_nak_reason,
    input  wire [1:0]   lane1_nak_port,
    input  wire [11:0]  lane1_nak_connection,
    input  wire [31:0]  lane1_nak_msn,
    input  wire [15:0]  lane1_nak_offset,
    input  wire [16:0]  lane1_nak_length,
    input  wire [10:0]  lane1_nak_payload_length,
    input  wire [31:0]  lane1_nak_base,
    output wire         lane1_space,

    output wire         nak_dropped,

    input  wire         register_valid,
    input  wire [6:2]   register_offset,
    output reg          register_done,
    output reg  [31:0]  register_read_data,

    input  wire         host_clock,
    input  wire         setting_valid,
    input  wire [1:0]   setting_port,
    input  wire [2:0]   setting_register,
    input  wire [31:0]  setting_data,

    input  wire         sys_clock,
    input  wire         sys_reset,
    output wire [3:0]   tx_valid,
    output wire [31:0]  tx_data,
    output wire [3:0]   sent_ack,
    output wire [3:0]   sent_nak,
    output reg          frame_dropped
);

    // Port state, registered at the boundary
    reg [3:0] port_open;

    always @(posedge core_clock)
        port_open <= port_up & ~port_calibrating;

    // Coalescing in core90
    wire [3:0]   crossing_free;
    wire [3:0]   port_free;
    wire [3:0]   frame_load;
    wire [125:0] frame_next;
    wire         core_frame_dropped;
    wire         ack_sent;
    wire         ack_evicted;

    ack_coalescer #(.CYCLES_PER_US(CYCLES_PER_US)) coalescer (
        .clock(core_clock),
        .reset(core_reset),
        .ack_count(ack_count),
        .ack_time(ack_time),
        .lane0_ack_valid(lane0_ack_valid),
        .lane0_ack_connection(lane0_ack_connection),
        .lane0_ack_base(lane0_ack_base),
        .lane0_ack_bitmap(lane0_ack_bitmap),
        .lane0_ack_request(lane0_ack_request),
        .lane0_nak_valid(lane0_nak_valid),
        .lane0_nak_reason(lane0_nak_reason),
        .lane0_nak_port(lane0_nak_port),
        .lane0_nak_connection(lane0_nak_connection),
        .lane0_nak_msn(lane0_nak_msn),
        .lane0_nak_offset(lane0_nak_offset),
        .lane0_nak_length(lane0_nak_length),
        .lane0_nak_payload_length(lane0_nak_payload_length),
        .lane0_nak_base(lane0_nak_base),
        .lane0_space(lane0_space),
        .lane1_ack_valid(lane1_ack_valid),
        .lane1_ack_connection(lane1_ack_connection),
        .lane1_ack_base(lane1_ack_base),
        .lane1_ack_bitmap(lane1_ack_bitmap),
        .lane1_ack_request(lane1_ack_request),
        .lane1_nak_valid(lane1_nak_valid),
        .lane1_nak_reason(lane1_nak_reason),
        .lane1_nak_port(lane1_nak_port),
        .lane1_nak_connection(lane1_nak_connection),
        .lane1_nak_msn(lane1_nak_msn),
        .lane1_nak_offset(lane1_nak_offset),
        .lane1_nak_length(lane1_nak_length),
        .lane1_nak_payload_length(lane1_nak_payload_length),
        .lane1_nak_base(lane1_nak_base),
        .lane1_space(lane1_space),
        .port_free(port_free),
        .port_open(port_open),
        .frame_load(frame_load),
        .frame_next(frame_next),
        .nak_dropped(nak_dropped),
        .frame_dropped(core_frame_dropped),
        .ack_sent(ack_sent),
        .ack_evicted(ack_evicted)
    );

    // Training requests
    // A port with a request waiting is hidden from the coalescer, so the
    // training frame takes the port's crossing as soon as it is free.
    reg [3:0]  training_hold;
    wire [3:0] training_load = training_hold & crossing_free;
    reg        training_taken;

    assign port_free = crossing_free & ~training_hold;

    always @(posedge core_clock)
        if (core_reset) begin
            training_ready <= 1'b0;
            training_hold <= 4'd0;
            training_taken <= 1'b0;
        end else begin
            training_taken <= training_load != 4'd0;
            if (training_valid && training_ready) begin
                training_ready <= 1'b0;
                training_hold <= 4'd1 << training_port;
            end else if (training_hold == 4'd0 || training_load != 4'd0) begin
                training_ready <= 1'b1;
                training_hold <= 4'd0;
            end
        end

    // Port registers to sys125
    // Neither side is ever reset, so a register written while the data path
    // is in reset still reaches the copy in the transmitters.
    wire        setting_full;

    wire        setting_read_valid;
    wire [36:0] setting_read_data;

    async_fifo #(.WIDTH(37), .DEPTH_LOG2(4)) setting_crossing (
        .write_clock(host_clock),
        .write_reset(1'b0),
        .write_valid(setting_valid),
        .write_data({setting_port, setting_register, setting_data}),
        .write_full(setting_full),
        .read_clock(sys_clock),
        .read_reset(1'b0),
        .read_valid(setting_read_valid),
        .read_ready(1'b1),
        .read_data(setting_read_data)
    );

    // Register each write once before it fans out to the four copies
    reg        copied_valid;
    reg [36:0] copied;

    initial copied_valid = 1'b0;

    always @(posedge sys_clock) begin
        copied_valid <= setting_read_valid;
        copied <= setting_read_data;
    end

`ifndef SYNTHESIS
    always @(posedge host_clock)
        if (setting_valid && setting_full)
            $display("%m: ERROR port register write lost at %0t", $time);
`endif

    // Frames to sys125, one crossing per port
    wire [3:0]   queued_valid;
    wire [3:0]   queued_ready;
    wire [507:0] queued_data;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : port_path
            ack_frame_crossing #(.WIDTH(127)) frame_crossing (
                .source_clock(core_clock),
                .source_reset(core_reset),
                .load(frame_load[port] || training_load[port]),
                .load_data({training_load[port], frame_next}),
                .free(crossing_free[port]),
                .dest_clock(sys_clock),
                .dest_reset(sys_reset),
                .valid(queued_valid[port]),
                .data(queued_data[127 * port +: 127]),
                .take(queued_ready[port])
            );

            ack_transmitter #(.PORT(port)) transmitter (
                .clock(sys_clock),
                .reset(sys_reset),
                .setting_valid(copied_valid),
                .setting_port(copied[36:35]),
                .setting_register(copied[34:32]),
                .setting_data(copied[31:0]),
                .frame_valid(queued_valid[port]),
                .frame_data(queued_data[127 * port +: 127]),
                .frame_ready(queued_ready[port]),
                .tx_valid(tx_valid[port]),
                .tx_data(tx_data[8 * port +: 8]),
                .sent_ack(sent_ack[port]),
                .sent_nak(sent_nak[port])
            );
        end
    endgenerate

    // Dropped frames to sys125
    // A 2-bit Gray count steps at most once per core90 cycle, which is
    // longer than a sys125 cycle, so each synchronized step is one drop.
    reg  [1:0] drop_gray;
    wire [1:0] drop_gray_sys;
    reg  [1:0] drop_seen;

    always @(posedge core_clock)
        if (core_reset)
            drop_gray <= 2'd0;
        else if (core_frame_dropped)
            drop_gray <= {drop_gray[0], !drop_gray[1]};

    sync_bit drop_sync0 (.clock(sys_clock), .data_in(drop_gray[0]), .data_out(drop_gray_sys[0]));
    sync_bit drop_sync1 (.clock(sys_clock), .data_in(drop_gray[1]), .data_out(drop_gray_sys[1]));

    always @(posedge sys_clock)
        if (sys_reset) begin
            drop_seen <= 2'd0;
            frame_dropped <= 1'b0;
        end else begin
            drop_seen <= drop_gray_sys;
            frame_dropped <= drop_gray_sys != drop_seen;
        end

    // Counters
    // Only the device reset clears them, so they run through data-path resets.
    reg [31:0] ack_requests;
    reg [31:0] acks_sent;
    reg [31:0] naks_dropped;
    reg [31:0] frames_dropped;
    reg [31:0] acks_evicted;
    reg [31:0] training_frames;
    reg [1:0]  requests_taken;
    reg        nak_lost;
    reg        frame_lost;
    reg        ack_out;
    reg        ack_early;

    always @(posedge core_clock) begin
        requests_taken <= {1'b0, lane0_ack_valid && !core_reset} +
                          {1'b0, lane1_ack_valid && !core_reset};
        nak_lost <= nak_dropped;
        frame_lost <= core_frame_dropped;
        ack_out <= ack_sent;
        ack_early <= ack_evicted;
    end

    always @(posedge core_clock)
        if (counter_reset) begin
            ack_requests <= 32'd0;
            acks_sent <= 32'd0;
            naks_dropped <= 32'd0;
            frames_dropped <= 32'd0;
            acks_evicted <= 32'd0;
            training_frames <= 32'd0;
        end else begin
            ack_requests <= ack_requests + {30'd0, requests_taken};
            if (ack_out)
                acks_sent <= acks_sent + 32'd1;
            if (nak_lost)
                naks_dropped <= naks_dropped + 32'd1;
            if (frame_lost)
                frames_dropped <= frames_dropped + 32'd1;
            if (ack_early)
                acks_evicted <= acks_evicted + 32'd1;
            if (training_taken)
                training_frames <= training_frames + 32'd1;
        end

    // Register reads at 0x0B0 to 0x0CC
    // Writes are answered and dropped, and 0x0C8 and 0x0CC read 0.
    always @(posedge core_clock) begin
        register_done <= register_valid && !register_done;
        case (register_offset)
            5'd12: register_read_data <= ack_requests;
            5'd13: register_read_data <= acks_sent;
            5'd14: register_read_data <= naks_dropped;
            5'd15: register_read_data <= frames_dropped;
            5'd16: register_read_data <= acks_evicted;
            5'd17: register_read_data <= training_frames;
            default: register_read_data <= 32'd0;
        endcase
    end

endmodule

`default_nettype wire

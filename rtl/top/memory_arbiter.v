// SDRAM channel request arbiter
`default_nettype none

module memory_arbiter (
    input  wire         clock,
    input  wire         reset,

    input  wire         mover_valid,
    output wire         mover_ready,
    input  wire [27:3]  mover_address,
    input  wire [63:0]  mover_data,
    input  wire [7:0]   mover_mask,
    input  wire         mover_last,

    input  wire         record_valid,
    output wire         record_ready,
    input  wire [27:3]  record_address,
    input  wire [63:0]  record_data,
    input  wire [7:0]   record_mask,
    input  wire         record_last,

    input  wire         host_valid,
    output wire         host_ready,
    input  wire [27:3]  host_address,
    input  wire [63:0]  host_data,
    input  wire [7:0]   host_mask,
    input  wire         host_last,

    output wire         write_valid,
    input  wire         write_ready,
    output wire [27:3]  write_address,
    output wire [63:0]  write_data,
    output wire [7:0]   write_mask,
    output wire         write_last,

    output wire         last_accepted,
    output wire         record_last_accepted,
    output wire [27:6]  record_line,

    input  wire         fetch_read_valid,
    output wire         fetch_read_ready,
    input  wire [27:6]  fetch_read_address,
    input  wire         host_read_valid,
    output wire         host_read_ready,
    input  wire [27:6]  host_read_address,

    output reg          read_valid,
    input  wire         read_ready,
    output reg  [27:6]  read_address,
    output reg  [3:0]   read_tag
);

    localparam FETCH_TAG = 4'd1;
    localparam HOST_TAG = 4'd0;

    // Write grant
    // A grant holds from the first beat of a transfer to its last, because
    // the controller must never see the beats of two transfers interleaved.
    // Between transfers the masters take turns in a fixed rotation. The grant
    // is registered, so a master's ready never depends on another master's
    // valid, at the cost of one idle cycle between transfers.
    localparam MOVER = 2'd0;
    localparam RECORD = 2'd1;
    localparam HOST = 2'd2;

    reg       granted;
    reg [1:0] owner;

    reg [1:0] choice;
    always @(*)
        case (owner)
            MOVER:   choice = record_valid ? RECORD : host_valid ? HOST : MOVER;
            RECORD:  choice = host_valid ? HOST : mover_valid ? MOVER : RECORD;
            default: choice = mover_valid ? MOVER : record_valid ? RECORD : HOST;
        endcase

    wire any_valid = mover_valid || record_valid || host_valid;

    // Pass the granted master through
    wire take_mover = granted && owner == MOVER;
    wire take_record = granted && owner == RECORD;
    wire take_host = granted && owner == HOST;

    wire beat_valid = take_mover && mover_valid || take_record && record_valid ||
                      take_host && host_valid;

    // Register the beat in a two-entry skid buffer
    // Both sides of the controller's port then start and end at flip-flops,
    // and the numbering of transfers is the order of their last beats here,
    // which the skid buffer keeps.
    reg [97:0] main_beat;
    reg [97:0] spare_beat;
    reg        main_full;
    reg        spare_full;

    wire [97:0] incoming =
        owner == MOVER  ? {mover_last, mover_mask, mover_data, mover_address} :
        owner == RECORD ? {record_last, record_mask, record_data, record_address} :
                          {host_last, host_mask, host_data, host_address};

    wire beat_taken = beat_valid && !spare_full;
    wire beat_sent = main_full && write_ready;
    wire beat_last = incoming[97];

    assign mover_ready = take_mover && !spare_full && !reset;
    assign record_ready = take_record && !spare_full && !reset;
    assign host_ready = take_host && !spare_full && !reset;

    always @(posedge clock)
        if (reset) begin
            main_full <= 1'b0;
            spare_full <= 1'b0;
        end else begin
            if (beat_sent) begin
                if (spare_full) begin
                    main_beat <= spare_beat;
                    spare_full <= 1'b0;
                end else begin
                    main_full <= beat_taken;
                    main_beat <= incoming;
                end
            end else if (beat_taken) begin
                if (main_full) begin
                    spare_full <= 1'b1;
                    spare_beat <= incoming;
                end else begin
                    main_full <= 1'b1;
                    main_beat <= incoming;
                end
            end
        end

    assign write_valid = main_full;
    assign write_address = main_beat[24:0];
    assign write_data = main_beat[88:25];
    assign write_mask = main_beat[96:89];
    assign write_last = main_beat[97];

    // Grant the next master, and release the grant after a last beat
    always @(posedge clock)
        if (reset) begin
            granted <= 1'b0;
            owner <= HOST;
        end else if (!granted) begin
            granted <= any_valid;
            owner <= choice;
        end else if (beat_taken && beat_last)
            granted <= 1'b0;

    // Number transfers as their last beats enter
    assign last_accepted = beat_taken && beat_last;
    assign record_last_accepted = last_accepted && owner == RECORD;
    assign record_line = record_address[27:6];

    // Read requests
    // One request is held at a time. The two masters take turns to be
    // offered the next place, so neither ready depends on a valid.
    reg read_turn_host;

    wire read_open = !read_valid && !reset;

    assign fetch_read_ready = read_open && !read_turn_host;
    assign host_read_ready = read_open && read_turn_host;

    always @(posedge clock)
        if (reset) begin
            read_valid <= 1'b0;
            read_turn_host <= 1'b0;
        end else if (read_valid) begin
            if (read_ready)
                read_valid <= 1'b0;
        end else begin
            read_turn_host <= !read_turn_host;
            if (read_turn_host ? host_read_valid : fetch_read_valid) begin
                read_valid <= 1'b1;
                read_address <= read_turn_host ? host_read_address : fetch_read_address;
                read_tag <= read_turn_host ? HOST_TAG : FETCH_TAG;
            end
        end

endmodule

`default_nettype wire

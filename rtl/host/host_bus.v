// Host local bus target
`default_nettype none

module host_bus (
    input  wire         clock,
    input  wire         reset,
    input  wire         datapath_reset,
    input  wire         datapath_ready,
    input  wire [1:0]   epoch,

    input  wire [63:0]  lad_in,
    input  wire [7:0]   lbe_n,
    input  wire         ads_n,
    input  wire         w_r_n,
    input  wire         blast_n,
    input  wire         cs_n,
    output reg  [63:0]  lad_out,
    output reg          lad_drive,
    output reg          ready_out,
    output reg          ready_drive,
    output wire [63:0]  lad_out_next,
    output wire         lad_release_next,
    output wire         ready_n_next,
    output wire         ready_release_next,
    output reg          host_reset,

    output wire         register_read_valid,
    output wire [15:3]  register_address,
    output wire [9:3]   table_address,
    input  wire [63:0]  register_word,
    input  wire [63:0]  log_word,
    output reg          register_write_valid,
    output wire [63:0]  register_write_data,
    output wire [7:0]   register_write_strobe,
    output reg          bus_event_valid,
    output reg  [3:0]   bus_event_code,
    output reg  [31:0]  bus_event_detail,
    input  wire         doorbell_request,
    input  wire [19:0]  doorbell_word,

    output wire         stats_read_enable,
    output wire [11:0]  stats_read_connection,
    input  wire [63:0]  stats_data,
    input  wire         stats_zero,

    output wire         access_start,
    output wire [28:3]  access_address,
    output wire         access_active,
    input  wire         beat_valid,
    input  wire [63:0]  beat_data,
    output wire         host_write_valid,
    output wire [4:0]   host_write_slot,
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [22:0]  fill_line,
    input  wire         fill_stream,
    input  wire [2:0]   fill_generation,

    output wire         request_valid,
    input  wire         request_full,
    output wire [102:0] request_data,

    output reg  [81:0]  window_request,
    input  wire [65:0]  window_answer
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] REGISTER_READ = 3'd1;
    localparam [2:0] REGISTER_WRITE = 3'd2;
    localparam [2:0] MEMORY_READ = 3'd3;
    localparam [2:0] MEMORY_WRITE = 3'd4;
    localparam [2:0] TAIL = 3'd5;

    localparam [3:0] LOG_BUS_WRAP = 4'd6;
    localparam [3:0] LOG_BUS_LONG = 4'd7;
    localparam [3:0] LOG_BUS_UNMAPPED = 4'd9;

    localparam [15:3] CONTROL_ADDRESS = 13'h0002;

    // Halves of a register beat that the core register window serves
    // The window holds 0x030 to 0x03C, 0x0B0 to 0x0FC, and +0x24 to +0x3C and
    // +0x60 to +0x7C of each port block. Bit 0 is the lower register.
    function [1:0] window_halves;
        input [15:3] address;
        reg   [3:0]  local_beat;
        begin
            local_beat = address[6:3];
            window_halves = 2'b00;
            if (address[15:8] == 8'd0) begin
                if (address[7:4] == 4'd3 || address[7:3] >= 5'd22)
                    window_halves = 2'b11;
            end else if (address[15:10] == 6'd0 && address[9:8] != 2'b00 && address[9:8] != 2'b11) begin
                if (local_beat == 4'd4)
                    window_halves = 2'b10;
                else if ((local_beat >= 4'd5 && local_beat <= 4'd7) || local_beat >= 4'd12)
                    window_halves = 2'b11;
            end
        end
    endfunction

    // Posting queue toward sys125
    // A beat is accepted only while at most 11 entries are used: the beat
    // itself, the held beat and the beat in the input register can still
    // arrive after the decision, and one doorbell may follow them.
    localparam [4:0] BEAT_ROOM = 5'd11;
    localparam [4:0] FILL_ROOM = 5'd8;

    // Reset of the bus logic
    wire bus_reset = reset || host_reset;

    // Input registers
    // ADS_N reads high in reset, so an address phase in the last cycle of a
    // reset does not start an access in the first cycle after it.
    reg         ads_q;
    reg         cs_q;
    reg         write_q;
    reg         blast_q;
    reg [7:0]   lbe_q;
    reg [63:0]  lad_q;

    always @(posedge clock)
        if (bus_reset)
            ads_q <= 1'b1;
        else
            ads_q <= ads_n;

    always @(posedge clock) begin
        cs_q <= cs_n;
        write_q <= w_r_n;
        blast_q <= blast_n;
        lbe_q <= lbe_n;
        lad_q <= lad_in;
    end

    // Copies of the address-phase register
    // The register block, the statistics and the read-ahead each take the
    // address from their own copy, so no single register fans out across
    // the unit. The keep attribute sits on each block, because yosys merges
    // equal flip-flops otherwise.
    reg [15:3] register_lad_q;
    reg [9:3]  table_lad_q;
    reg [15:3] stats_lad_q;
    reg [28:3] ahead_lad_q;

    (* keep *) always @(posedge clock) register_lad_q <= lad_in[15:3];
    (* keep *) always @(posedge clock) table_lad_q <= lad_in[9:3];
    (* keep *) always @(posedge clock) stats_lad_q <= lad_in[15:3];
    (* keep *) always @(posedge clock) ahead_lad_q <= lad_in[28:3];

    // Access state
    reg [2:0]  state;
    reg [31:3] beat_address;
    reg [4:0]  start_offset;
    reg [5:0]  beat_count;
    reg        unmapped;
    reg        wrap_logged;
    reg [4:0]  register_offset;
    reg        idle;
    reg        stats_second;
    reg [4:0]  skid_count;
    reg        doorbell_pending;
    reg        control_beat;

    wire start = state == IDLE && !ads_q && !cs_q;
    wire start_memory = lad_q[31:29] == 3'd0;
    wire start_register = lad_q[31:16] == 16'h2000;
    wire start_write = write_q;

    // A beat completes in this cycle; BLAST_N is taken from the pin so that
    // READY_N of the next cycle can already be high.
    wire beat_done = ready_out;
    wire ending = beat_done && !blast_n;

    wire reading = state == REGISTER_READ || state == MEMORY_READ;
    wire active = state != IDLE && state != TAIL;

    // Address of the next beat, wrapping inside its 256-byte block
    wire [31:3] next_address = {beat_address[31:8], beat_address[7:3] + 5'd1};
    wire room = skid_count <= BEAT_ROOM && !doorbell_pending;

    wire [15:3] coming_address = start ? lad_q[15:3] : beat_done ? next_address[15:3] : beat_address[15:3];

    // Window halves of the coming beat
    // The halves of the current and the next beat are kept in registers, so
    // the wait for the window starts from flip-flops. On a read the coming
    // beat is the one in stage 2, so a read is never caught at its start.
    // The DRING_PRODUCER beat is found the same way.
    reg  [1:0]  window_here;
    reg  [1:0]  window_after;
    reg         producer_here;
    reg         producer_after;

    wire [15:3] start_after = {lad_q[15:8], lad_q[7:3] + 5'd1};
    wire [15:3] beat_after_next = {beat_address[15:8], beat_address[7:3] + 5'd2};
    wire [1:0]  start_window = window_halves(lad_q[15:3]);
    wire        start_producer = lad_q[15:10] == 6'b000001 && lad_q[5:3] == 3'd2;
    wire        register_access = state == REGISTER_READ || state == REGISTER_WRITE;
    wire [1:0]  running_window = beat_done ? window_after : window_here;
    wire [1:0]  coming_window = datapath_reset ? 2'b00 :
                                start ? (start_write && start_register ? start_window : 2'b00) :
                                !register_access ? 2'b00 : running_window;

    wire producer_beat = beat_done ? producer_after : producer_here;

    always @(posedge clock)
        if (start) begin
            window_here <= start_register ? start_window : 2'b00;
            window_after <= start_register ? window_halves(start_after) : 2'b00;
            producer_here <= start_producer;
            producer_after <= start_after[15:10] == 6'b000001 && start_after[5:3] == 3'd2;
        end else if (beat_done) begin
            window_here <= window_after;
            window_after <= unmapped ? 2'b00 : window_halves(beat_after_next);
            producer_here <= producer_after;
            producer_after <= beat_after_next[15:10] == 6'b000001 && beat_after_next[5:3] == 3'd2;
        end

    // Forward window beats to core90
    // A beat waits with READY_N high from the cycle in which it is next until
    // its answer is registered. A read is launched the cycle after, once the
    // beat is known to be part of the access, and a write two cycles after,
    // when its data and byte enables have reached the input registers.
    // A request is launched only once core90 has answered the one before, so
    // at most one is outstanding and a reset never leaves the sequence
    // numbers out of step. A reset only abandons the wait on this side.
    reg         window_busy;
    reg         window_write;
    reg [1:0]   window_delay;
    reg         window_launched;
    reg         window_answered;
    reg [1:0]   window_sequence;
    reg [1:0]   window_wanted;
    reg [15:3]  window_address;
    reg [63:0]  window_word;
    reg [63:0]  window_data;

    // Limits of a beat's wait, in cycles
    // A beat that has not been launched by cycle 48, because core90 is still
    // busy with an access that a reset abandoned, is dropped. core90 answers
    // a request launched in cycle 47 by cycle 190, so the limit of cycle 196
    // only catches a core90 that has stopped answering.
    localparam [7:0] LAUNCH_LIMIT = 8'd48;
    localparam [7:0] ANSWER_LIMIT = 8'd196;

    reg [7:0]   window_age;
    reg         window_late;
    reg         window_overdue;

    initial begin
        window_sequence = 2'd0;
        window_request = 82'd0;
    end

    wire window_finish = window_busy && window_answered;
    wire window_core_idle = window_answer[65:64] == window_sequence;
    wire window_answer_here = window_launched && window_core_idle;
    wire start_wait = start_write && start_register && start_window != 2'b00 && !datapath_reset;
    // A data-path reset ends a wait through the answer logic, so that a read
    // still takes the words of its own beat.
    wire running_wait = running_window != 2'b00 && !window_finish && (window_busy || !datapath_reset);
    wire window_detect = !window_busy && coming_window != 2'b00;
    wire window_due = window_busy && !window_launched && !window_answered && window_delay <= 2'd1 &&
                      register_access;

    wire [1:0] full_halves = {lbe_q[7:4] == 4'h0, lbe_q[3:0] == 4'h0};
    wire [1:0] launch_halves = window_write ? window_wanted & full_halves : window_wanted;

    // Catch a write of 1 to HOST_IF_RESET as its beat completes
    // The reset starts in the cycle after the beat, which is also the cycle
    // in which a later beat of the burst would complete, so LAD[1] and
    // LBE_N[3:0] are taken from the pins like BLAST_N. The register block
    // sees the same beat a cycle later as an ordinary CONTROL write.
    wire reset_armed = beat_done && control_beat && state == REGISTER_WRITE;

    // Hold the HOST_IF_RESET window for 16 cycles
    // host_reset rises in the cycle after the beat and falls after the 16th
    // cycle. The supervisor samples it on clk25 as register_host_reset, so
    // it comes straight from one flip-flop.
    reg [3:0] reset_cycles;

    wire reset_hold = host_reset && reset_cycles != 4'd15;
    wire reset_next;

    always @(posedge clock)
        if (reset)
            host_reset <= 1'b0;
        else
            host_reset <= reset_next;

    always @(posedge clock)
        if (!host_reset)
            reset_cycles <= 4'd0;
        else
            reset_cycles <= reset_cycles + 4'd1;

    // Register address: stage 1 of a read, or the write beat now completing
    // An idle cycle passes the address-phase register, so the start decode
    // stays out of the address path. register_offset runs one beat ahead on
    // a read and follows beat_address on a write.
    // Copies of idle for the two address multiplexers
    // No beat completes in TAIL, so BLAST_N is not needed here.
    reg idle_of_registers;
    reg idle_of_tables;
    reg idle_of_statistics;

    wire idle_next = bus_reset || (!start && (idle || state == TAIL));

    (* keep *) always @(posedge clock) idle_of_registers <= idle_next;
    (* keep *) always @(posedge clock) idle_of_tables <= idle_next;
    (* keep *) always @(posedge clock) idle_of_statistics <= idle_next;

    wire [15:3] stats_address = idle_of_statistics ? stats_lad_q : {beat_address[15:8], register_offset};

    assign register_address = idle_of_registers ? register_lad_q : {beat_address[15:8], register_offset};
    assign table_address = idle_of_tables ? table_lad_q : {beat_address[9:8], register_offset};
    assign register_read_valid = (start && !start_write && start_register) ||
                                 (state == REGISTER_READ && !unmapped);
    assign stats_read_enable = register_read_valid && stats_address[15];
    assign stats_read_connection = stats_address[14:3];

    // Merge the two block RAM outputs last
    // Both RAMs put out their data late in the cycle, so every other choice
    // is made apart and each RAM passes one gate into the LAD register. No
    // statistics read is in flight during an SDRAM read or a window beat.
    wire        memory_reading = state == MEMORY_READ;
    wire [63:0] stats_word = stats_second && !stats_zero ? stats_data : 64'd0;
    wire [63:0] memory_word = memory_reading ? beat_data : 64'd0;
    wire [63:0] read_next = memory_word | register_word | stats_word | log_word;
    wire [63:0] other_word = window_finish && !window_write ? window_word | window_data : register_word;

    // Ready of the next cycle, apart from BLAST_N
    reg start_ready;
    reg state_ready;

    always @(*) begin
        start_ready = 1'b0;
        if (start_write && !start_memory)
            start_ready = !(start_producer && !room) && !start_wait;
        else if (start_write)
            start_ready = datapath_ready && room;

        case (state)
            REGISTER_READ: state_ready = !running_wait;
            REGISTER_WRITE: state_ready = !(producer_beat && !room) && !running_wait;
            MEMORY_READ: state_ready = beat_valid;
            MEMORY_WRITE: state_ready = datapath_ready && room;
            default: state_ready = 1'b0;
        endcase
    end

    // Split the outputs at the pins
    // These terms depend on flip-flops only, and host_bus_pins adds BLAST_N,
    // ADS_N, CS_N and the HOST_IF_RESET beat. Each pair gives the value of
    // the next cycle with BLAST_N high (more) and low (last).
    wire ready_hold = start ? start_ready : state_ready && !beat_done;
    wire ready_continue = !start && state_ready && beat_done;
    wire bus_idle = state == IDLE;
    wire select_hold = (bus_idle && start) || active;

    wire ready_more = !bus_reset && (ready_hold || ready_continue);
    wire ready_last = !bus_reset && ready_hold;
    wire select_stay = !bus_reset && select_hold;
    wire select_start = !bus_reset && bus_idle;
    wire lad_more = !bus_reset && reading && (ready_hold || ready_continue || lad_drive);
    wire lad_last = !bus_reset && reading && (ready_hold || (lad_drive && !beat_done));

    // Pin values of the next cycle
    // The I/O registers of LAD and READY_N in the top level load the pad
    // polarities, and the registers below keep the same values for the bus
    // logic and the unit testbenches.
    wire ready_pin;
    wire ready_drive_pin;
    wire lad_drive_pin;

    host_bus_pins pins (
        .blast_n(blast_n),
        .ads_n(ads_n),
        .cs_n(cs_n),
        .reset_bit(lad_in[1]),
        .lbe_n(lbe_n[3:0]),
        .ready_more(ready_more),
        .ready_last(ready_last),
        .select_stay(select_stay),
        .select_start(select_start),
        .lad_more(lad_more),
        .lad_last(lad_last),
        .reset_armed(reset_armed),
        .reset_hold(reset_hold),
        .ready_next(ready_pin),
        .ready_n_next(ready_n_next),
        .drive_next(ready_drive_pin),
        .release_next(ready_release_next),
        .lad_drive_next(lad_drive_pin),
        .lad_release_next(lad_release_next),
        .reset_next(reset_next)
    );

    assign lad_out_next = memory_word | stats_word | log_word | other_word;

    always @(posedge clock) begin
        ready_out <= ready_pin;
        ready_drive <= ready_drive_pin;
        lad_drive <= lad_drive_pin;
        lad_out <= lad_out_next;
    end

    // Bus outputs and access state
    always @(posedge clock)
        if (bus_reset) begin
            state <= IDLE;
            idle <= 1'b1;
            register_write_valid <= 1'b0;
            bus_event_valid <= 1'b0;
            stats_second <= 1'b0;
            control_beat <= 1'b0;
            beat_address <= 29'd0;
            start_offset <= 5'd0;
            register_offset <= 5'd0;
            beat_count <= 6'd0;
            unmapped <= 1'b0;
            wrap_logged <= 1'b0;
        end else begin
            control_beat <= coming_address == CONTROL_ADDRESS;
            stats_second <= stats_read_enable;
            register_write_valid <= state == REGISTER_WRITE && beat_done && !unmapped;
            bus_event_valid <= 1'b0;

            if (start) begin
                beat_address <= lad_q[31:3];
                start_offset <= lad_q[7:3];
                register_offset <= lad_q[7:3] + {4'd0, !start_write};
                idle <= 1'b0;
                beat_count <= 6'd0;
                wrap_logged <= 1'b0;
                unmapped <= !start_memory && !start_register;
                if (start_memory)
                    state <= start_write ? MEMORY_WRITE : MEMORY_READ;
                else
                    state <= start_write ? REGISTER_WRITE : REGISTER_READ;
                if (!start_memory && !start_register) begin
                    bus_event_valid <= 1'b1;
                    bus_event_code <= LOG_BUS_UNMAPPED;
                    bus_event_detail <= lad_q[31:0];
                end
            end else begin
                // A register read moves its stage 1 on only when the beat in
                // stage 2 goes out next cycle, so a window wait holds both.
                if (state == REGISTER_READ ? state_ready : reading || beat_done)
                    register_offset <= register_offset + 5'd1;

                if (beat_done) begin
                    beat_address <= next_address;
                    if (beat_count != 6'd33)
                        beat_count <= beat_count + 6'd1;
                    if (beat_count == 6'd32) begin
                        bus_event_valid <= 1'b1;
                        bus_event_code <= LOG_BUS_LONG;
                        bus_event_detail <= {beat_address[31:8], start_offset, 3'd0};
                    end else if (!wrap_logged && beat_count < 6'd32 &&
                                 {1'b0, start_offset} + beat_count >= 6'd32) begin
                        wrap_logged <= 1'b1;
                        bus_event_valid <= 1'b1;
                        bus_event_code <= LOG_BUS_WRAP;
                        bus_event_detail <= {beat_address[31:8], start_offset, 3'd0};
                    end
                end

                if (ending)
                    state <= TAIL;
                else if (state == TAIL) begin
                    state <= IDLE;
                    idle <= 1'b1;
                end
            end
        end

    always @(posedge clock)
        if (bus_reset) begin
            window_busy <= 1'b0;
            window_launched <= 1'b0;
            window_answered <= 1'b0;
        end else if (window_detect) begin
            window_busy <= 1'b1;
            window_write <= state == REGISTER_WRITE || start;
            window_delay <= state == REGISTER_WRITE || start ? 2'd2 : 2'd1;
            window_wanted <= coming_window;
            window_address <= coming_address;
            window_word <= read_next;
        end else if (window_busy) begin
            if (window_delay != 2'd0)
                window_delay <= window_delay - 2'd1;

            if (window_finish) begin
                window_busy <= 1'b0;
                window_launched <= 1'b0;
                window_answered <= 1'b0;
            end else if (!window_launched && !register_access)
                window_busy <= 1'b0;
            else if (window_due) begin
                if (launch_halves == 2'b00 || datapath_reset) begin
                    window_answered <= 1'b1;
                    window_data <= 64'd0;
                end else if (window_core_idle) begin
                    window_launched <= 1'b1;
                    window_sequence <= window_sequence + 2'd1;
                    window_request <= {window_sequence + 2'd1, window_write, window_address,
                                       launch_halves, window_write ? lad_q : 64'd0};
                end else if (window_late) begin
                    window_answered <= 1'b1;
                    window_data <= 64'd0;
                end
            end else if (window_answer_here || (window_launched && (datapath_reset || window_overdue))) begin
                window_answered <= 1'b1;
                window_data <= window_answer_here && !datapath_reset ? window_answer[63:0] : 64'd0;
            end
        end

    // Count the cycles of a beat's wait
    always @(posedge clock)
        if (!window_busy) begin
            window_age <= 8'd0;
            window_late <= 1'b0;
            window_overdue <= 1'b0;
        end else begin
            window_age <= window_age + 8'd1;
            if (window_age == LAUNCH_LIMIT - 8'd1)
                window_late <= 1'b1;
            if (window_age == ANSWER_LIMIT - 8'd1)
                window_overdue <= 1'b1;
        end

    // Register write stage
    assign register_write_data = lad_q;
    assign register_write_strobe = ~lbe_q;

    // Memory write stage
    reg        memory_beat;
    reg [28:3] memory_address;

    always @(posedge clock) begin
        memory_beat <= !bus_reset && state == MEMORY_WRITE && beat_done;
        memory_address <= beat_address[28:3];
    end

    wire [7:0] memory_mask = ~lbe_q;
    wire       memory_end = memory_address[5:3] == 3'd7 || !blast_q;

    assign host_write_valid = memory_beat;
    assign host_write_slot = memory_address[10:6];

    // Hold one beat until the next shows whether the transfer goes on
    // A beat with no byte enabled is dropped, so the beat before it closes
    // the transfer; the SDRAM write port takes no empty beat.
    reg        held_valid;
    reg        held_end;
    reg [28:3] held_address;
    reg [63:0] held_data;
    reg [7:0]  held_mask;

    wire push_held = held_valid && (held_end || memory_beat || bus_reset);
    wire held_last = held_end || bus_reset || (memory_beat && memory_mask == 8'd0);

    always @(posedge clock)
        if (datapath_reset)
            held_valid <= 1'b0;
        else if (memory_beat && memory_mask != 8'd0) begin
            held_valid <= 1'b1;
            held_end <= memory_end;
            held_address <= memory_address;
            held_data <= lad_q;
            held_mask <= memory_mask;
        end else if (push_held)
            held_valid <= 1'b0;

    // Requests into the posting queue
    wire push_doorbell = doorbell_pending && !push_held;
    wire push_fill = fill_valid && !push_held && !doorbell_pending && skid_count <= FILL_ROOM;

    assign fill_ready = !push_held && !doorbell_pending && skid_count <= FILL_ROOM && !datapath_reset;

    wire [102:0] write_entry = {2'd0, epoch, held_address, held_data, held_mask, held_last};
    wire [102:0] doorbell_entry = {2'd2, epoch, 26'd0, 44'd0, doorbell_word, 8'd0, 1'b0};
    wire [102:0] fill_entry = {2'd1, epoch, fill_line, 3'd0, 60'd0, fill_stream, fill_generation, 8'd0, 1'b0};

    wire         push = push_held || push_doorbell || push_fill;
    wire [102:0] push_entry = push_held ? write_entry : push_doorbell ? doorbell_entry : fill_entry;

    reg [102:0] skid [0:15];
    reg [3:0]   skid_write;
    reg [3:0]   skid_read;

    wire drain = skid_count != 5'd0 && !request_full;

    assign request_valid = skid_count != 5'd0;
    assign request_data = skid[skid_read];

    always @(posedge clock) begin
        if (push && !datapath_reset)
            skid[skid_write] <= push_entry;

        if (datapath_reset) begin
            skid_write <= 4'd0;
            skid_read <= 4'd0;
            skid_count <= 5'd0;
            doorbell_pending <= 1'b0;
        end else begin
            if (push)
                skid_write <= skid_write + 4'd1;
            if (drain)
                skid_read <= skid_read + 4'd1;
            skid_count <= skid_count + {4'd0, push} - {4'd0, drain};
            if (doorbell_request)
                doorbell_pending <= 1'b1;
            else if (push_doorbell)
                doorbell_pending <= 1'b0;
        end
    end

    // Read-ahead of SDRAM reads
    assign access_start = start && start_memory && !start_write;
    assign access_address = ahead_lad_q;
    assign access_active = state == MEMORY_READ;

endmodule

`default_nettype wire

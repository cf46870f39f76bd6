// Host register block
`default_nettype none

module host_registers (
    input  wire          clock,
    input  wire          device_reset,
    input  wire          datapath_reset,
    input  wire          interface_reset,

    input  wire          read_valid,
    input  wire [15:3]   address,
    input  wire [9:3]    table_address,
    output wire [63:0]   read_word,
    output wire [63:0]   log_word,

    input  wire          write_valid,
    input  wire [63:0]   write_data,
    input  wire [7:0]    write_strobe,

    input  wire          bus_event_valid,
    input  wire [3:0]    bus_event_code,
    input  wire [31:0]   bus_event_detail,

    output reg           doorbell_request,
    output reg  [19:0]   doorbell_word,

    output wire          command_push,
    output wire [20:0]   command_data,
    input  wire          command_full,
    input  wire [195:0]  result_word,
    input  wire          inject_toggle,

    output reg           open_valid,
    output reg  [11:0]   open_connection,
    output reg  [3:0]    open_queue,
    input  wire          stats_ready,
    input  wire          ecc_valid,
    input  wire          ecc_double,
    input  wire          ecc_lane,
    input  wire [11:0]   ecc_connection,
    output wire          ecc_accept,
    output wire [3:0]    nak_queue,
    input  wire [63:0]   nak_data,

    input  wire [2:0]    pll_lock,
    input  wire          sdram_ready_a,
    input  wire          sdram_ready_b,
    input  wire          context_ready,
    input  wire [3:0]    clock_present,
    input  wire [3:0]    phy_interrupt,
    input  wire [15:0]   queue_interrupt,
    input  wire [1:0]    core_interrupt,
    input  wire [3:0]    calibrating,
    input  wire [3:0]    link_up,
    input  wire          core_log_valid,
    output wire          core_log_ready,
    input  wire [3:0]    core_log_code,
    input  wire [1:0]    core_log_index,
    input  wire [255:0]  dring_consumer,
    input  wire [95:0]   prefetched,
    input  wire [255:0]  cring_producer,
    input  wire [15:0]   ring_full,
    input  wire [639:0]  port_counters,
    input  wire [255:0]  transmit_counters,

    output wire          datapath_ready,
    output reg  [1:0]    epoch,
    output wire          interrupt_request,
    output reg           register_datapath_reset,
    output reg           phy_reset,
    output reg           txc_shift,
    output reg  [3:0]    port_reset,

    output reg  [191:0]  port_mac,
    output reg  [127:0]  port_ipv4,
    output reg  [63:0]   port_udp,
    output reg  [191:0]  peer_mac,
    output reg  [127:0]  peer_ipv4,

    output reg  [15:0]   queue_enable,
    output reg  [367:0]  dring_base,
    output reg  [63:0]   dring_log2,
    output reg  [367:0]  cring_base,
    output reg  [63:0]   cring_log2,
    output reg  [79:0]   buffer_log2,
    output reg  [63:0]   stride_log2,
    output reg  [255:0]  cring_consumer,
    output reg  [191:0]  moderation_count,
    output reg  [159:0]  moderation_age,

    output reg  [15:0]   tick_div,
    output reg  [7:0]    msg_timeout,
    output reg  [7:0]    idle_timeout,
    output reg  [5:0]    ack_count,
    output reg  [7:0]    ack_time,
    output reg           sweep_enable
);

    localparam [31:0] ID = 32'h414C_4452;
    localparam [31:0] VERSION = 32'h0001_0000;
    localparam [31:0] CAPS = 32'h001C_1004;
    localparam [31:0] CONFIG_RESET = 32'h0061_0440;
    localparam [31:0] MODERATION_RESET = 32'h0000_0001;

    localparam [3:0] LOG_ECC_CORRECTED = 4'd1;
    localparam [3:0] LOG_ECC_UNCORRECTED = 4'd2;
    localparam [3:0] LOG_RX_CLOCK_LOST = 4'd3;
    localparam [3:0] LOG_PLL_UNLOCK = 4'd4;
    localparam [3:0] LOG_BUS_PARTIAL = 4'd8;
    localparam [3:0] LOG_DOORBELL = 4'd10;
    localparam [3:0] LOG_CONFIG_LOCKED = 4'd11;
    localparam [3:0] LOG_CMD_OVERRUN = 4'd12;
    localparam [3:0] LOG_LINK_DOWN = 4'd13;

    localparam [1:0] RESULT_REFUSED = 2'd2;
    localparam [1:0] RESULT_NOT_READY = 2'd3;
    localparam [1:0] OPCODE_OPEN = 2'd0;

    // Clamp a field to its range
    function [31:0] clamp;
        input [31:0] value;
        input [31:0] low;
        input [31:0] high;
        begin
            if (value < low)
                clamp = low;
            else if (value > high)
                clamp = high;
            else
                clamp = value;
        end
    endfunction

    // Region decode
    wire        address_global = address[15:8] == 8'd0;
    wire        address_port = address[15:10] == 6'd0 && (address[9:8] == 2'b01 || address[9:8] == 2'b10);
    wire        address_queue = address[15:11] == 5'd0 && address[10];
    wire [1:0]  read_port_index = {address[9], address[7]};

    // Decode the write beat in the cycle it completes
    // The selects are registered with the beat data, so the checks of the
    // next cycle start from flip-flops.
    reg [15:3]  write_address;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [20:0]  global_select;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [4:0]   queue_select;
    reg         port_select;
    reg [3:0]   write_queue;
    reg [1:0]   write_port_index;

    always @(posedge clock) begin
        write_address <= address;
        global_select <= address_global ? 21'd1 << address[7:3] : 21'd0;
        queue_select <= address_queue ? 5'd1 << address[5:3] : 5'd0;
        port_select <= address_port && address[6:5] == 2'b00;
        write_queue <= address[9:6];
        write_port_index <= {address[9], address[7]};
    end

    wire        write_low = write_valid && write_strobe[3:0] == 4'hF;
    wire        write_high = write_valid && write_strobe[7:4] == 4'hF;
    wire        partial_low = write_valid && write_strobe[3:0] != 4'h0 && write_strobe[3:0] != 4'hF;
    wire        partial_high = write_valid && write_strobe[7:4] != 4'h0 && write_strobe[7:4] != 4'hF;
    wire [31:0] low_data = write_data[31:0];
    wire [31:0] high_data = write_data[63:32];

    // Read-back tables are addressed by stage 1 of a read
    // The tables and the queue status take their own copy of the address
    wire [3:0]  table_queue = table_address[9:6];
    wire [2:0]  table_beat = table_address[5:3];
    wire [1:0]  table_port = {table_address[9], table_address[7]};

    // Queue registers read back through LUT RAM
    // The RAM keeps its contents through the device reset, so a flag per
    // entry tells whether it was written since, and an entry not written
    // reads its reset value.
    reg [23:4] config_table [0:15];
    reg [22:0] dring_table [0:15];
    reg [22:0] cring_table [0:15];
    reg [21:0] moderation_table [0:15];
    reg [15:0] config_written;
    reg [15:0] dring_written;
    reg [15:0] cring_written;
    reg [15:0] moderation_written;

    wire [31:0] config_value = {8'd0, config_written[table_queue] ? config_table[table_queue] : CONFIG_RESET[23:4],
                                4'd0};
    wire [22:0] dring_value = dring_written[table_queue] ? dring_table[table_queue] : 23'd0;
    wire [22:0] cring_value = cring_written[table_queue] ? cring_table[table_queue] : 23'd0;
    wire [21:0] moderation_fields = moderation_written[table_queue] ? moderation_table[table_queue] :
                                    {10'd0, MODERATION_RESET[11:0]};
    wire [31:0] moderation_value = {6'd0, moderation_fields[21:12], 4'd0, moderation_fields[11:0]};

    // Doorbell indexes, cleared by the data-path reset
    reg [15:0] index_table [0:31];
    reg [31:0] index_written;

    wire [4:0]  index_entry = {table_queue, table_beat == 3'd3};

    // Port addresses read back through LUT RAM
    reg [31:0] port_low_table [0:15];
    reg [31:0] port_high_table [0:15];
    reg [15:0] port_written_low;
    reg [15:0] port_written_high;

    wire [3:0]  port_entry = {table_port, table_beat[1:0]};
    wire [31:0] port_low_value = port_written_low[port_entry] ? port_low_table[port_entry] : 32'd0;
    wire [31:0] port_high_value = port_written_high[port_entry] ? port_high_table[port_entry] : 32'd0;

    // Queue status of the addressed queue
    wire [15:0] dring_consumer_of [0:15];
    wire [15:0] cring_producer_of [0:15];
    wire [5:0]  prefetched_of [0:15];

    genvar queue_slot;
    generate
        for (queue_slot = 0; queue_slot < 16; queue_slot = queue_slot + 1) begin : queue_view
            assign dring_consumer_of[queue_slot] = dring_consumer[16 * queue_slot +: 16];
            assign cring_producer_of[queue_slot] = cring_producer[16 * queue_slot +: 16];
            assign prefetched_of[queue_slot] = prefetched[6 * queue_slot +: 6];
        end
    endgenerate

    // One multiplexer serves the read and, a cycle ahead, the write checks
    wire [3:0]  status_queue = table_address[9:6];
    wire        status_enable = queue_enable[status_queue];
    wire [15:0] status_dring_consumer = dring_consumer_of[status_queue];
    wire [15:0] status_cring_producer = cring_producer_of[status_queue];
    wire [5:0]  status_prefetched = prefetched_of[status_queue];
    wire        status_ring_full = ring_full[status_queue];
    wire [31:0] queue_status = {18'd0, status_prefetched, 5'd0, status_prefetched == 6'd0,
                                status_ring_full, status_enable};

    reg [15:0]  write_dring_consumer;
    reg [15:0]  write_cring_producer;

    always @(posedge clock) begin
        write_dring_consumer <= status_dring_consumer;
        write_cring_producer <= status_cring_producer;
    end

    assign nak_queue = status_queue;

    // Global state
    reg [31:0]  scratch;
    reg [31:0]  interrupt_status;
    reg [31:0]  interrupt_enable;
    reg [31:0]  time_us;
    reg [6:0]   time_divider;
    reg         command_busy;
    reg [1:0]   command_result;
    reg [1:0]   command_opcode;
    reg [3:0]   command_queue;
    reg [11:0]  command_connection;
    reg [1:0]   command_sequence;
    reg         command_sent;
    reg [11:0]  inject_connection;
    reg         inject_double;
    reg         inject_arm;
    reg         inject_pending;
    reg         inject_seen;
    reg [31:0]  ecc_corrected_count;
    reg [31:0]  ecc_uncorrected_count;

    // Status bits
    wire        datapath_in_reset = datapath_reset;
    assign datapath_ready = sdram_ready_a && sdram_ready_b && context_ready && !datapath_in_reset;

    wire [3:0]  port_in_reset = port_reset | ~clock_present;
    wire [31:0] status_word = {19'd0, stats_ready, port_in_reset, datapath_ready, context_ready,
                               sdram_ready_b, sdram_ready_a, datapath_in_reset, pll_lock};
    wire [31:0] control_word = {24'd0, port_reset, txc_shift, phy_reset, 1'b0, register_datapath_reset};
    wire [31:0] command_status = {4'd0, command_connection, 4'd0, command_queue, 2'd0, command_opcode,
                                  1'b0, command_result, command_busy};

    // Error log
    reg [51:0] log_memory [0:63];
    reg [5:0]  log_write_pointer;
    reg [5:0]  log_read_pointer;
    reg [6:0]  log_count;
    reg [31:0] log_lost;

    wire [51:0] log_head = log_memory[log_read_pointer];

    // Read stage 1: the word of each group
    wire [4:0]  global_beat = address[7:3];
    wire [3:0]  port_beat = address[6:3];
    wire [159:0] counters_of [0:3];
    wire [63:0]  transmit_of [0:3];

    genvar port_slot;
    generate
        for (port_slot = 0; port_slot < 4; port_slot = port_slot + 1) begin : port_view
            assign counters_of[port_slot] = port_counters[160 * port_slot +: 160];
            assign transmit_of[port_slot] = transmit_counters[64 * port_slot +: 64];
        end
    endgenerate

    wire [159:0] counters_of_port = counters_of[read_port_index];
    wire [63:0]  transmit_of_port = transmit_of[read_port_index];
    wire [5:0]   port_status = {link_up[read_port_index],
                                !port_in_reset[read_port_index] && clock_present[read_port_index] &&
                                    !calibrating[read_port_index],
                                phy_interrupt[read_port_index], calibrating[read_port_index],
                                port_in_reset[read_port_index], clock_present[read_port_index]};

    reg [63:0] global_word;
    reg [63:0] port_word;
    reg [63:0] queue_word;

    always @(*) begin
        case (global_beat)
            5'd0:  global_word = {VERSION, ID};
            5'd1:  global_word = {scratch, CAPS};
            5'd2:  global_word = {status_word, control_word};
            5'd3:  global_word = {32'd0, time_us};
            5'd4:  global_word = {interrupt_enable, interrupt_status};
            5'd8:  global_word = {24'd0, msg_timeout, 16'd0, tick_div};
            5'd9:  global_word = {26'd0, ack_count, 24'd0, idle_timeout};
            5'd10: global_word = {31'd0, sweep_enable, 24'd0, ack_time};
            5'd12: global_word = {command_status, 32'd0};
            5'd13: global_word = result_word[63:0];
            5'd14: global_word = result_word[127:64];
            5'd15: global_word = result_word[191:128];
            5'd16: global_word = {ecc_corrected_count, inject_arm, 18'd0, inject_double, inject_connection};
            5'd17: global_word = {32'd0, ecc_uncorrected_count};
            5'd18: global_word = {log_lost, 25'd0, log_count};
            default: global_word = 64'd0;
        endcase

        case (port_beat)
            4'd0, 4'd1, 4'd2, 4'd3: port_word = {port_high_value, port_low_value};
            4'd4:  port_word = {32'd0, 26'd0, port_status};
            4'd8:  port_word = counters_of_port[63:0];
            4'd9:  port_word = counters_of_port[127:64];
            4'd10: port_word = {transmit_of_port[31:0], counters_of_port[159:128]};
            4'd11: port_word = {32'd0, transmit_of_port[63:32]};
            default: port_word = 64'd0;
        endcase
    end

    // Register the row of the addressed queue, the beat is selected in stage 2
    reg [5:0]  queue_beat;
    reg [31:0] queue_config_row;
    reg [31:0] queue_status_row;
    reg [22:0] queue_dring_row;
    reg [22:0] queue_cring_row;
    reg [31:0] queue_moderation_row;
    reg [15:0] queue_index_row;
    reg        queue_index_written;
    reg [15:0] queue_consumer_row;
    reg [15:0] queue_producer_row;
    reg [63:0] queue_nak_row;

    always @(posedge clock) begin
        queue_beat <= read_valid && address_queue ? 6'd1 << address[5:3] : 6'd0;
        queue_config_row <= config_value | {31'd0, status_enable};
        queue_status_row <= queue_status;
        queue_dring_row <= dring_value;
        queue_cring_row <= cring_value;
        queue_moderation_row <= moderation_value;
        // The written flag of the index gates it in stage 2
        queue_index_row <= index_table[index_entry];
        queue_index_written <= index_written[index_entry];
        queue_consumer_row <= status_dring_consumer;
        queue_producer_row <= status_cring_producer;
        queue_nak_row <= nak_data;
    end

    always @(*) begin
        queue_word = 64'd0;
        if (queue_beat[0])
            queue_word = {queue_status_row, queue_config_row};
        if (queue_beat[1])
            queue_word = {3'd0, queue_cring_row, 6'd0, 3'd0, queue_dring_row, 6'd0};
        if (queue_beat[2])
            queue_word = {16'd0, queue_consumer_row, 16'd0, queue_index_written ? queue_index_row : 16'd0};
        if (queue_beat[3])
            queue_word = {16'd0, queue_producer_row, 16'd0, queue_index_written ? queue_index_row : 16'd0};
        if (queue_beat[4])
            queue_word = {32'd0, queue_moderation_row};
        if (queue_beat[5])
            queue_word = queue_nak_row;
    end

    // Register each group with a flag that tells whether it holds the beat
    // The flag gates the word in stage 2, because a reset of 64 registers
    // from the address decode had a long route.
    reg [63:0] global_word_q;
    reg [63:0] port_word_q;
    reg        global_beat_q;
    reg        port_beat_q;

    always @(posedge clock) begin
        global_word_q <= global_word;
        port_word_q <= port_word;
        global_beat_q <= read_valid && address_global;
        port_beat_q <= read_valid && address_port;
    end

    // Read the log head for stage 2
    // yosys maps this register into the block RAM as a synchronous read,
    // whose output comes late in the cycle. The head is therefore merged
    // into the LAD register apart from the other words. An entry appended or
    // popped by a write beat is read by stage 2 of a read that starts right
    // after that beat.
    reg [51:0] log_head_q;
    reg        log_head_beat;

    always @(posedge clock) begin
        log_head_q <= log_head;
        log_head_beat <= read_valid && address_global && global_beat == 5'd19 && log_count != 7'd0;
    end

    assign log_word = log_head_beat ?
                      {log_head_q[31:0], 8'd0, log_head_q[47:36], log_head_q[51:48], 4'd0, log_head_q[35:32]} :
                      64'd0;

    // Stage 2 merges the groups
    assign read_word = (global_beat_q ? global_word_q : 64'd0) | (port_beat_q ? port_word_q : 64'd0) |
                       queue_word;

    // Check stage: enables of the beat
    wire write_scratch = write_high && global_select[1];
    wire write_control = write_low && global_select[2];
    wire write_int_status = write_low && global_select[4];
    wire write_int_enable = write_high && global_select[4];
    wire write_tick_div = write_low && global_select[8];
    wire write_msg_timeout = write_high && global_select[8];
    wire write_idle_timeout = write_low && global_select[9];
    wire write_ack_count = write_high && global_select[9];
    wire write_ack_time = write_low && global_select[10];
    wire write_transport = write_high && global_select[10];
    wire write_command = write_low && global_select[12];
    wire write_inject = write_low && global_select[16];
    wire write_pop = write_low && global_select[20] && low_data[0];

    wire port_low_write = write_low && port_select;
    wire port_high_write = write_high && port_select && write_address[4:3] != 2'b11;

    wire queue_config_write = write_low && queue_select[0];
    wire dring_base_write = write_low && queue_select[1];
    wire cring_base_write = write_high && queue_select[1];
    wire producer_write = write_low && queue_select[2];
    wire consumer_write = write_low && queue_select[3];
    wire moderation_write = write_low && queue_select[4];

    // Update stage, one cycle after the checks
    reg         update_config;
    reg         update_enable;
    reg         update_dring_base;
    reg         update_cring_base;
    reg         update_moderation;
    reg         update_producer;
    reg         update_consumer;
    reg         update_port_low;
    reg         update_port_high;
    reg         update_scratch;
    reg         update_control;
    reg         update_int_status;
    reg         update_int_enable;
    reg         update_tick_div;
    reg         update_msg_timeout;
    reg         update_idle_timeout;
    reg         update_ack_count;
    reg         update_ack_time;
    reg         update_transport;
    reg         update_command;
    reg         update_command_go;
    reg         update_command_ready;
    reg         update_inject;
    reg         update_pop;
    reg [3:0]   update_queue;
    reg [15:0]  update_queue_select;
    reg [1:0]   update_port_index;
    reg [1:0]   update_port_field;
    reg [31:0]  update_low;
    reg [31:0]  update_high;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [23:4]  update_config_value;
    /* verilator lint_on UNUSEDSIGNAL */

    // Register the stored values of the addressed queue for the lock checks
    // A field is written again four cycles after its beat at the earliest,
    // so the read-back tables at the decode address are current.
    reg [23:4]  current_config;
    reg [22:0]  current_dring;
    reg [22:0]  current_cring;

    always @(posedge clock) begin
        current_config <= config_value[23:4];
        current_dring <= dring_value;
        current_cring <= cring_value;
    end

    // Queue configuration checks
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] stride_field = clamp({28'd0, low_data[23:20]}, 6, 11);
    wire [31:0] buffer_field = clamp({27'd0, low_data[16:12]}, 12, 20);
    wire [31:0] cring_field = clamp({28'd0, low_data[11:8]}, 4, 12);
    wire [31:0] dring_field = clamp({28'd0, low_data[7:4]}, 4, 12);
    wire [31:0] new_config = {8'd0, stride_field[3:0], 3'd0, buffer_field[4:0],
                              cring_field[3:0], dring_field[3:0], 4'd0};

    // Clamp the global fields after the checks
    wire [31:0] tick_field = clamp(update_low, 1000, 65535);
    wire [31:0] msg_field = clamp(update_high, 1, 100);
    wire [31:0] idle_field = clamp(update_low, 1, 14);
    wire [31:0] ack_count_field = clamp(update_high, 1, 63);
    wire [31:0] ack_time_field = clamp(update_low, 1, 255);
    /* verilator lint_on UNUSEDSIGNAL */
    // An enable set by the beat before is not yet in queue_enable
    wire        queue_on = queue_enable[write_queue] || (update_enable && update_queue == write_queue);
    wire        config_locked = queue_config_write && queue_on && new_config[23:4] != current_config;
    wire        dring_locked = dring_base_write && queue_on && low_data[28:6] != current_dring;
    wire        cring_locked = cring_base_write && queue_on && high_data[28:6] != current_cring;
    wire        locked_low = config_locked || dring_locked;

    // Register the doorbell limits of the addressed queue
    // A QUEUE_CONFIG beat two beats ahead in the same burst is still in the
    // update stage, so its value is forwarded.
    // The masks are kept in LUT RAM beside the configuration, so no shift
    // follows the table read.
    reg  [31:0] limit_table [0:15];

    wire [31:0] update_limits = {16'hFFFF << update_config_value[11:8], 16'hFFFF << update_config_value[7:4]};
    wire [31:0] stored_limits = config_written[table_queue] ? limit_table[table_queue] : 32'hFFF0_FFF0;
    wire        config_forward = update_config && update_queue == table_queue;
    wire [31:0] limits = config_forward ? update_limits : stored_limits;

    reg [15:0]  dring_limit;
    reg [15:0]  cring_limit;

    always @(posedge clock) begin
        if (update_config)
            limit_table[update_queue] <= update_limits;
        {cring_limit, dring_limit} <= limits;
    end

    // Doorbell checks
    // A ring of 2^n entries refuses an index more than 2^n ahead. With
    // d = distance - 1 = a + ~b, that is a nonzero distance with any bit of d
    // at n or above, which needs one carry chain instead of two.
    wire [15:0] posted_less_one = low_data[15:0] + ~write_dring_consumer;
    wire [15:0] unreturned_less_one = write_cring_producer + ~low_data[15:0];
    wire        posted_over = low_data[15:0] != write_dring_consumer && |(posted_less_one & dring_limit);
    wire        unreturned_over = low_data[15:0] != write_cring_producer && |(unreturned_less_one & cring_limit);
    wire        producer_bad = !queue_on || !datapath_ready || posted_over;
    wire        consumer_bad = !queue_on || !datapath_ready || unreturned_over;
    wire        doorbell_bad = (producer_write && producer_bad) || (consumer_write && consumer_bad);

    // Command checks
    wire        command_open_refused = low_data[5:4] == OPCODE_OPEN && !queue_enable[low_data[11:8]];
    wire        command_overrun = write_command && command_busy;

    // Register the event causes of the beat with the bus event of its cycle
    reg         bus_event_held;
    reg [3:0]   bus_event_code_held;
    reg [31:0]  bus_event_detail_held;
    reg         write_held;
    reg [15:3]  event_address;
    reg         partial_low_held;
    reg         locked_low_held;
    reg         doorbell_bad_held;
    reg         command_overrun_held;
    reg         partial_high_held;
    reg         cring_locked_held;

    always @(posedge clock) begin
        bus_event_held <= bus_event_valid;
        bus_event_code_held <= bus_event_code;
        bus_event_detail_held <= bus_event_detail;
        write_held <= write_valid;
        event_address <= write_address;
        partial_low_held <= partial_low;
        locked_low_held <= locked_low;
        doorbell_bad_held <= doorbell_bad;
        command_overrun_held <= command_overrun;
        partial_high_held <= partial_high;
        cring_locked_held <= cring_locked;
    end

    // Pick the one event of the beat that is logged
    reg         write_event;
    reg [3:0]   write_event_code;
    reg [3:0]   write_event_index;
    reg [31:0]  write_event_detail;

    always @(*) begin
        write_event = 1'b1;
        write_event_index = 4'd0;
        write_event_code = LOG_BUS_PARTIAL;
        write_event_detail = {16'h2000, event_address, 3'd0};
        if (partial_low_held)
            write_event_code = LOG_BUS_PARTIAL;
        else if (locked_low_held) begin
            write_event_code = LOG_CONFIG_LOCKED;
            write_event_index = update_queue;
        end else if (doorbell_bad_held) begin
            write_event_code = LOG_DOORBELL;
            write_event_index = update_queue;
            write_event_detail = update_low;
        end else if (command_overrun_held) begin
            write_event_code = LOG_CMD_OVERRUN;
            write_event_detail = update_low;
        end else if (partial_high_held)
            write_event_detail = {16'h2000, event_address, 3'd4};
        else if (cring_locked_held) begin
            write_event_code = LOG_CONFIG_LOCKED;
            write_event_index = update_queue;
            write_event_detail = {16'h2000, event_address, 3'd4};
        end else
            write_event = 1'b0;
    end

    // Synchronized status edges
    reg [2:0]  pll_lock_seen;
    reg [3:0]  clock_present_seen;
    reg [15:0] queue_interrupt_seen;
    reg        datapath_ready_seen;
    reg        datapath_reset_seen;
    reg        interface_reset_seen;
    reg [2:0]  pll_log_pending;
    reg [3:0]  clock_log_pending;
    reg [1:0]  core_interrupt_seen;
    reg [3:0]  link_up_seen;
    reg [3:0]  link_log_pending;

    wire [2:0]  pll_lost = pll_lock_seen & ~pll_lock;
    wire [3:0]  clock_lost = clock_present_seen & ~clock_present;
    wire [3:0]  link_lost = link_up_seen & ~link_up;
    wire [1:0]  core_fired = core_interrupt ^ core_interrupt_seen;
    wire [15:0] queue_fired = queue_interrupt ^ queue_interrupt_seen;

    // Choose the entry to log
    // Events of other units wait for a cycle without a register write, so
    // that their acceptance does not depend on the checks of the write.
    wire        log_free = !bus_event_held && !write_held;
    wire        log_ecc = log_free && ecc_valid;
    wire        log_pll = log_free && !ecc_valid && pll_log_pending != 3'd0;
    wire        log_clock = log_free && !ecc_valid && pll_log_pending == 3'd0 && clock_log_pending != 4'd0;
    wire        log_link = log_free && !ecc_valid && pll_log_pending == 3'd0 && clock_log_pending == 4'd0 &&
                           link_log_pending != 4'd0;
    wire        log_core = log_free && !ecc_valid && pll_log_pending == 3'd0 && clock_log_pending == 4'd0 &&
                           link_log_pending == 4'd0 && core_log_valid;
    wire [1:0]  pll_index = pll_log_pending[0] ? 2'd0 : pll_log_pending[1] ? 2'd1 : 2'd2;
    wire [1:0]  clock_index = clock_log_pending[0] ? 2'd0 : clock_log_pending[1] ? 2'd1 :
                              clock_log_pending[2] ? 2'd2 : 2'd3;
    wire [1:0]  link_index = link_log_pending[0] ? 2'd0 : link_log_pending[1] ? 2'd1 :
                             link_log_pending[2] ? 2'd2 : 2'd3;

    reg         log_valid;
    reg [51:0]  log_entry;

    always @(*) begin
        log_valid = 1'b1;
        if (bus_event_held)
            log_entry = {4'd0, 12'd0, bus_event_code_held, bus_event_detail_held};
        else if (write_event)
            log_entry = {write_event_index, 12'd0, write_event_code, write_event_detail};
        else if (log_ecc)
            log_entry = {3'd0, ecc_lane, ecc_connection,
                         ecc_double ? LOG_ECC_UNCORRECTED : LOG_ECC_CORRECTED, time_us};
        else if (log_pll)
            log_entry = {2'd0, pll_index, 12'd0, LOG_PLL_UNLOCK, time_us};
        else if (log_clock)
            log_entry = {2'd0, clock_index, 12'd0, LOG_RX_CLOCK_LOST, time_us};
        else if (log_link)
            log_entry = {2'd0, link_index, 12'd0, LOG_LINK_DOWN, time_us};
        else if (log_core)
            log_entry = {2'd0, core_log_index, 12'd0, core_log_code, time_us};
        else begin
            log_valid = 1'b0;
            log_entry = 52'd0;
        end
    end

    assign ecc_accept = log_ecc;
    assign core_log_ready = log_core;

    wire log_full = log_count == 7'd64;
    wire log_append = log_valid && !log_full && !device_reset;
    wire log_remove = update_pop && log_count != 7'd0;

    always @(posedge clock) begin
        if (log_append)
            log_memory[log_write_pointer] <= log_entry;

        if (device_reset) begin
            log_write_pointer <= 6'd0;
            log_read_pointer <= 6'd0;
            log_count <= 7'd0;
            log_lost <= 32'd0;
        end else begin
            if (log_append)
                log_write_pointer <= log_write_pointer + 6'd1;
            if (log_remove)
                log_read_pointer <= log_read_pointer + 6'd1;
            log_count <= log_count + {6'd0, log_append} - {6'd0, log_remove};
            if (log_valid && log_full)
                log_lost <= log_lost + 32'd1;
        end
    end

    // Register the check results
    wire command_go = write_command && !command_busy && datapath_ready && !command_open_refused;

    always @(posedge clock) begin
        update_config <= queue_config_write && !locked_low;
        update_enable <= queue_config_write && !locked_low && low_data[0] && datapath_ready;
        update_dring_base <= dring_base_write && !dring_locked;
        update_cring_base <= cring_base_write && !cring_locked;
        update_moderation <= moderation_write;
        update_producer <= producer_write && !producer_bad;
        update_consumer <= consumer_write && !consumer_bad;
        update_port_low <= port_low_write;
        update_port_high <= port_high_write;
        update_scratch <= write_scratch;
        update_control <= write_control;
        update_int_status <= write_int_status;
        update_int_enable <= write_int_enable;
        update_tick_div <= write_tick_div;
        update_msg_timeout <= write_msg_timeout;
        update_idle_timeout <= write_idle_timeout;
        update_ack_count <= write_ack_count;
        update_ack_time <= write_ack_time;
        update_transport <= write_transport;
        update_command <= write_command && !command_busy;
        update_command_go <= command_go;
        update_command_ready <= datapath_ready;
        update_inject <= write_inject;
        update_pop <= write_pop;
        update_queue <= write_queue;
        update_queue_select <= 16'd1 << write_queue;
        update_port_index <= write_port_index;
        update_port_field <= write_address[4:3];
        update_low <= low_data;
        update_high <= high_data;
        update_config_value <= new_config[23:4];

    end

    // Command and injection entries toward core90
    wire inject_go = inject_pending && !update_command_go && datapath_ready && !command_full;

    assign command_push = update_command_go || inject_go;
    assign command_data = update_command_go ?
                          {1'b0, command_sequence + 2'd1, update_low[5:4], update_low[11:8], update_low[27:16]} :
                          {1'b1, 7'd0, inject_double, inject_connection};

    wire result_arrived = command_busy && command_sent && result_word[195:194] == command_sequence;

    // Interrupt causes
    wire [31:0] interrupt_set = {|link_lost,
                                 interface_reset,
                                 |pll_lost,
                                 datapath_ready && !datapath_ready_seen,
                                 core_fired[1],
                                 core_fired[0],
                                 result_arrived || (update_command && !update_command_go) ||
                                     (command_busy && command_sent && datapath_reset),
                                 log_append,
                                 phy_interrupt,
                                 clock_lost,
                                 queue_fired};

    reg interrupt_line;

    assign interrupt_request = interrupt_line;

    // Write the read-back tables
    always @(posedge clock) begin
        if (update_config)
            config_table[update_queue] <= update_config_value;
        if (update_dring_base)
            dring_table[update_queue] <= update_low[28:6];
        if (update_cring_base)
            cring_table[update_queue] <= update_high[28:6];
        if (update_moderation)
            moderation_table[update_queue] <= {update_low[25:16], update_low[11:0]};
        if (update_producer || update_consumer)
            index_table[{update_queue, update_consumer}] <= update_low[15:0];
        if (update_port_low)
            port_low_table[{update_port_index, update_port_field}] <= update_low;
        if (update_port_high)
            port_high_table[{update_port_index, update_port_field}] <= {16'd0, update_high[15:0]};
    end

    // Register updates
    integer slot;
    always @(posedge clock) begin
        open_valid <= 1'b0;
        doorbell_request <= 1'b0;

        if (device_reset) begin
            scratch <= 32'd0;
            interrupt_status <= 32'd0;
            interrupt_enable <= 32'd0;
            interrupt_line <= 1'b0;
            time_us <= 32'd0;
            time_divider <= 7'd0;
            register_datapath_reset <= 1'b0;
            phy_reset <= 1'b1;
            txc_shift <= 1'b0;
            port_reset <= 4'hF;
            tick_div <= 16'd9000;
            msg_timeout <= 8'd100;
            idle_timeout <= 8'd4;
            ack_count <= 6'd16;
            ack_time <= 8'd8;
            sweep_enable <= 1'b1;
            command_busy <= 1'b0;
            command_result <= 2'd0;
            command_opcode <= 2'd0;
            command_queue <= 4'd0;
            command_connection <= 12'd0;
            command_sequence <= 2'd0;
            command_sent <= 1'b0;
            inject_connection <= 12'd0;
            inject_double <= 1'b0;
            inject_arm <= 1'b0;
            inject_pending <= 1'b0;
            inject_seen <= inject_toggle;
            ecc_corrected_count <= 32'd0;
            ecc_uncorrected_count <= 32'd0;
            config_written <= 16'd0;
            dring_written <= 16'd0;
            cring_written <= 16'd0;
            moderation_written <= 16'd0;
            index_written <= 32'd0;
            port_written_low <= 16'd0;
            port_written_high <= 16'd0;
            port_mac <= 192'd0;
            port_ipv4 <= 128'd0;
            port_udp <= 64'd0;
            peer_mac <= 192'd0;
            peer_ipv4 <= 128'd0;
            queue_enable <= 16'd0;
            dring_base <= 368'd0;
            cring_base <= 368'd0;
            dring_log2 <= {16{4'd4}};
            cring_log2 <= {16{4'd4}};
            buffer_log2 <= {16{5'd16}};
            stride_log2 <= {16{4'd6}};
            cring_consumer <= 256'd0;
            moderation_count <= {16{12'd1}};
            moderation_age <= 160'd0;
            pll_lock_seen <= pll_lock;
            clock_present_seen <= clock_present;
            queue_interrupt_seen <= queue_interrupt;
            datapath_ready_seen <= 1'b0;
            datapath_reset_seen <= 1'b0;
            interface_reset_seen <= 1'b0;
            pll_log_pending <= 3'd0;
            clock_log_pending <= 4'd0;
            core_interrupt_seen <= core_interrupt;
            link_up_seen <= link_up;
            link_log_pending <= 4'd0;
        end else begin
            // Time base
            if (time_divider == 7'd99) begin
                time_divider <= 7'd0;
                time_us <= time_us + 32'd1;
            end else
                time_divider <= time_divider + 7'd1;

            // Edges of the synchronized inputs
            pll_lock_seen <= pll_lock;
            clock_present_seen <= clock_present;
            queue_interrupt_seen <= queue_interrupt;
            datapath_ready_seen <= datapath_ready;
            datapath_reset_seen <= datapath_reset;
            interface_reset_seen <= interface_reset;

            pll_log_pending <= (pll_log_pending | pll_lost) &
                               ~({2'd0, log_pll} << pll_index);
            clock_log_pending <= (clock_log_pending | clock_lost) &
                                 ~({3'd0, log_clock} << clock_index);
            core_interrupt_seen <= core_interrupt;
            link_up_seen <= link_up;
            link_log_pending <= (link_log_pending | link_lost) &
                                ~({3'd0, log_link} << link_index);

            // Interrupt status and line
            interrupt_status <= (interrupt_status & ~(update_int_status ? update_low : 32'd0)) |
                                interrupt_set;
            interrupt_line <= |(interrupt_status & interrupt_enable);

            // Epoch of the SDRAM reads
            if ((interface_reset && !interface_reset_seen) || (datapath_reset && !datapath_reset_seen))
                epoch <= epoch + 2'd1;

            // Global registers
            if (update_scratch)
                scratch <= update_high;
            if (update_int_enable)
                interrupt_enable <= update_high;
            if (update_control) begin
                register_datapath_reset <= update_low[0];
                phy_reset <= update_low[2];
                txc_shift <= update_low[3];
            end
            port_reset <= (update_control ? update_low[7:4] : port_reset) | clock_lost | link_lost;
            if (update_tick_div)
                tick_div <= tick_field[15:0];
            if (update_msg_timeout)
                msg_timeout <= msg_field[7:0];
            if (update_idle_timeout)
                idle_timeout <= idle_field[7:0];
            if (update_ack_count)
                ack_count <= ack_count_field[5:0];
            if (update_ack_time)
                ack_time <= ack_time_field[7:0];
            if (update_transport)
                sweep_enable <= update_high[0];

            // Commands
            if (update_command) begin
                command_opcode <= update_low[5:4];
                command_queue <= update_low[11:8];
                command_connection <= update_low[27:16];
                if (!update_command_ready) begin
                    command_result <= RESULT_NOT_READY;
                    command_sent <= 1'b0;
                end else if (!update_command_go) begin
                    command_result <= RESULT_REFUSED;
                    command_sent <= 1'b0;
                end else begin
                    command_busy <= 1'b1;
                    command_sent <= 1'b1;
                    command_sequence <= command_sequence + 2'd1;
                end
            end else if (command_busy && datapath_reset) begin
                command_busy <= 1'b0;
                command_result <= RESULT_NOT_READY;
            end else if (result_arrived) begin
                command_busy <= 1'b0;
                command_result <= result_word[193:192];
                if (command_opcode == OPCODE_OPEN && result_word[193:192] == 2'd0) begin
                    open_valid <= 1'b1;
                    open_connection <= command_connection;
                    open_queue <= command_queue;
                end
            end

            // Take the sequence number of the kept result in a data-path reset
            // A command that the reset ends leaves no result in core90, so three
            // such commands in a row would otherwise bring the sequence number
            // back to that of the kept result, and the next command would end at
            // once with it.
            if (datapath_reset)
                command_sequence <= result_word[195:194];

            // Error injection
            if (update_inject && !inject_arm) begin
                inject_connection <= update_low[11:0];
                inject_double <= update_low[12];
                if (update_low[31]) begin
                    inject_arm <= 1'b1;
                    inject_pending <= 1'b1;
                end
            end
            if (inject_go)
                inject_pending <= 1'b0;
            inject_seen <= inject_toggle;
            if (inject_toggle != inject_seen && !inject_pending)
                inject_arm <= 1'b0;
            if (datapath_reset) begin
                inject_arm <= 1'b0;
                inject_pending <= 1'b0;
            end

            // ECC counters
            if (log_ecc && !ecc_double)
                ecc_corrected_count <= ecc_corrected_count + 32'd1;
            if (log_ecc && ecc_double)
                ecc_uncorrected_count <= ecc_uncorrected_count + 32'd1;

            // Port registers
            if (update_port_low)
                port_written_low[{update_port_index, update_port_field}] <= 1'b1;
            if (update_port_high)
                port_written_high[{update_port_index, update_port_field}] <= 1'b1;
            for (slot = 0; slot < 4; slot = slot + 1)
                if ({30'd0, update_port_index} == slot) begin
                    if (update_port_low && update_port_field == 2'd0)
                        port_mac[48 * slot +: 32] <= update_low;
                    if (update_port_high && update_port_field == 2'd0)
                        port_mac[48 * slot + 32 +: 16] <= update_high[15:0];
                    if (update_port_low && update_port_field == 2'd1)
                        port_ipv4[32 * slot +: 32] <= update_low;
                    if (update_port_high && update_port_field == 2'd1)
                        port_udp[16 * slot +: 16] <= update_high[15:0];
                    if (update_port_low && update_port_field == 2'd2)
                        peer_mac[48 * slot +: 32] <= update_low;
                    if (update_port_high && update_port_field == 2'd2)
                        peer_mac[48 * slot + 32 +: 16] <= update_high[15:0];
                    if (update_port_low && update_port_field == 2'd3)
                        peer_ipv4[32 * slot +: 32] <= update_low;
                end

            // Queue registers
            for (slot = 0; slot < 16; slot = slot + 1)
                if (update_queue_select[slot]) begin
                    if (update_config) begin
                        config_written[slot] <= 1'b1;
                        dring_log2[4 * slot +: 4] <= update_config_value[7:4];
                        cring_log2[4 * slot +: 4] <= update_config_value[11:8];
                        buffer_log2[5 * slot +: 5] <= update_config_value[16:12];
                        stride_log2[4 * slot +: 4] <= update_config_value[23:20];
                    end
                    if (update_enable)
                        queue_enable[slot] <= 1'b1;
                    if (update_dring_base) begin
                        dring_written[slot] <= 1'b1;
                        dring_base[23 * slot +: 23] <= update_low[28:6];
                    end
                    if (update_cring_base) begin
                        cring_written[slot] <= 1'b1;
                        cring_base[23 * slot +: 23] <= update_high[28:6];
                    end
                    if (update_moderation) begin
                        moderation_written[slot] <= 1'b1;
                        moderation_count[12 * slot +: 12] <= update_low[11:0];
                        moderation_age[10 * slot +: 10] <= update_low[25:16];
                    end
                    if (update_producer)
                        index_written[2 * slot] <= 1'b1;
                    if (update_consumer) begin
                        index_written[2 * slot + 1] <= 1'b1;
                        cring_consumer[16 * slot +: 16] <= update_low[15:0];
                    end
                end
            // Load the word on every DRING_PRODUCER beat
            // The posting queue takes the word only after a request, and no
            // second DRING_PRODUCER beat completes while a doorbell waits, so
            // the checks drive only the request.
            doorbell_request <= producer_write && !producer_bad;
            if (producer_write)
                doorbell_word <= {write_queue, low_data[15:0]};

            // Data-path reset clears the queue state
            if (datapath_reset) begin
                queue_enable <= 16'd0;
                index_written <= 32'd0;
                cring_consumer <= 256'd0;
                interrupt_status[15:0] <= 16'd0;
            end
        end
    end

    initial epoch = 2'd0;

endmodule

`default_nettype wire

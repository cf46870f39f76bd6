// Host bus pin terms
`default_nettype none

// Keep this module apart in synthesis, so that its terms map to LUTs of
// their own. BLAST_N, ADS_N and CS_N then pass one LUT in front of READY_N
// and its enable, and the HOST_IF_RESET pins two. Flattened, yosys folds the
// pins up to four LUTs deep into the state logic.
(* keep_hierarchy *)
module host_bus_pins (
    input  wire       blast_n,
    input  wire       ads_n,
    input  wire       cs_n,
    input  wire       reset_bit,
    input  wire [3:0] lbe_n,

    input  wire       ready_hold,
    input  wire       ready_continue,
    input  wire       select_hold,
    input  wire       bus_idle,
    input  wire       reset_armed,
    input  wire       reset_hold,
    input  wire       bus_reset,

    output wire       ready_next,
    output wire       ready_clear,
    output wire       select_next,
    output wire       reset_next
);

    assign ready_next = ready_hold || (blast_n && ready_continue);
    assign select_next = select_hold || (bus_idle && !ads_n && !cs_n);

    wire reset_beat = reset_armed && reset_bit && lbe_n == 4'h0;

    assign ready_clear = bus_reset || reset_beat;
    assign reset_next = reset_hold || reset_beat;

endmodule

`default_nettype wire

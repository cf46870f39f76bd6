// Host bus pin terms
`default_nettype none

// Keep this module apart in synthesis, so that every pin enters the last
// LUTs in front of its registers. BLAST_N, ADS_N and CS_N then pass one LUT
// in front of READY_N, the two enables and their I/O registers, and LAD[1]
// and LBE_N[3:0] two. Flattened, yosys folds the pins up to four LUTs deep
// into the state logic.
(* keep_hierarchy *)
module host_bus_pins (
    input  wire       blast_n,
    input  wire       ads_n,
    input  wire       cs_n,
    input  wire       reset_bit,
    input  wire [3:0] lbe_n,

    input  wire       ready_more,
    input  wire       ready_last,
    input  wire       select_stay,
    input  wire       select_start,
    input  wire       lad_more,
    input  wire       lad_last,
    input  wire       reset_armed,
    input  wire       reset_hold,

    output wire       ready_next,
    output wire       ready_n_next,
    output wire       drive_next,
    output wire       release_next,
    output wire       lad_drive_next,
    output wire       lad_release_next,
    output wire       reset_next
);

    wire reset_beat = reset_armed && reset_bit && lbe_n == 4'h0;

    assign ready_next = (blast_n ? ready_more : ready_last) && !reset_beat;
    assign ready_n_next = !ready_next;

    assign drive_next = select_stay || (select_start && !ads_n && !cs_n);
    assign release_next = !drive_next;

    assign lad_drive_next = blast_n ? lad_more : lad_last;
    assign lad_release_next = !lad_drive_next;

    assign reset_next = reset_hold || reset_beat;

endmodule

`default_nettype wire

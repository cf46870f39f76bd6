// Slot answer of lane 1
`default_nettype none

module slot_select (
    input  wire [1:0] slots_none,
    input  wire [1:0] slots_after_one,
    input  wire [1:0] slots_after_two,
    input  wire [1:0] lane0_claim_records,
    input  wire       lane0_claim_pop,
    input  wire       lane0_claim_close,
    input  wire       lane0_claim_void,
    input  wire       lane0_pop_available,
    output wire [1:0] slots
);

    // A packet of lane 0 that is refused its descriptor makes only the
    // CLOSE of its current buffer, and a void packet makes nothing.
    wire refused = !lane0_pop_available && (lane0_claim_pop || lane0_claim_close);
    wire takes_two = !lane0_claim_void && !refused && lane0_claim_records == 2'd2;
    wire takes_one = !lane0_claim_void && (refused ? lane0_claim_close : lane0_claim_records == 2'd1);

    assign slots = takes_two ? slots_after_two : takes_one ? slots_after_one : slots_none;

endmodule

`default_nettype wire

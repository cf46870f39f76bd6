// Crossing check case with logic in front of a synchronizer
`default_nettype none

module crossing_logic_sync (
    input  wire core_clock,
    input  wire sys_clock,
    input  wire first,
    input  wire second,
    output wire both_seen
);

    reg first_core;
    reg second_core;

    always @(posedge core_clock) begin
        first_core <= first;
        second_core <= second;
    end

    // Two registers combined in front of the first flop can glitch
    sync_bit both_sync (.clock(sys_clock), .data_in(first_core & second_core), .data_out(both_seen));

endmodule

`default_nettype wire

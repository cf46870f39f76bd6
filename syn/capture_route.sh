#!/usr/bin/env bash
# Routed SDRAM read capture of each channel
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT_DIR:-build/capture_route}
seed=${SEED:-2}
channels=${CHANNELS:-"a b"}
device="--85k --package CABGA756 --speed 8"
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "capture_route: missing tool $tool"; exit 1; }
done

# Write one controller with the clock and reset block of the top level
# A feedback register takes every output of the controller and drives every
# input, so that synthesis keeps the whole read path without spare pins.
write_design() {
    sed "s/@CHANNEL@/$1/g" > "$out/capture_route_$1.v" <<'VERILOG'
// SDRAM channel @CHANNEL@ alone
`default_nettype none

module capture_route_@CHANNEL@ (
    input  wire        clk25,
    input  wire        host_reset_n,
    output wire [1:0]  sdram_@CHANNEL@_clk,
    output wire        sdram_@CHANNEL@_cke,
    output wire        sdram_@CHANNEL@_cs_n,
    output wire        sdram_@CHANNEL@_ras_n,
    output wire        sdram_@CHANNEL@_cas_n,
    output wire        sdram_@CHANNEL@_we_n,
    output wire [1:0]  sdram_@CHANNEL@_ba,
    output wire [12:0] sdram_@CHANNEL@_addr,
    output wire [7:0]  sdram_@CHANNEL@_dqm,
    inout  wire [63:0] sdram_@CHANNEL@_dq
);

    wire sys_clock;
    wire sys_reset;
    wire capture_a_clock;
    wire capture_b_clock;

    clock_reset clocks (
        .clk25(clk25), .host_clk(1'b0), .host_reset_n(host_reset_n),
        .register_datapath_reset(1'b0), .txc_shift(1'b0),
        .sys_clock(sys_clock), .txc_clock(), .capture_a_clock(capture_a_clock),
        .capture_b_clock(capture_b_clock), .core_clock(), .host_clock(),
        .sys_reset(sys_reset), .core_reset(), .host_reset(), .host_datapath_reset(),
        .device_reset(), .device_reset_sys(), .device_reset_core(), .pll_lock(),
        .host_idle_sys(), .host_idle_core(), .phy_reset_n()
    );

    // Feedback register
    reg  [127:0] feedback;
    wire [88:0]  results;

    always @(posedge sys_clock)
        feedback <= {feedback[126:0], feedback[127] ^ feedback[125] ^ feedback[100] ^ feedback[98]}
                    ^ {39'd0, results};

    sdram_controller sdram_@CHANNEL@ (
        .sys_clock(sys_clock),
        .sys_reset(sys_reset),
        .capture_clock(capture_@CHANNEL@_clock),
        .init_done(results[88]),
        .write_valid(feedback[0]),
        .write_ready(results[87]),
        .write_address(feedback[25:1]),
        .write_data(feedback[89:26]),
        .write_mask(feedback[97:90]),
        .write_last(feedback[98]),
        .write_committed(results[86:71]),
        .read_valid(feedback[99]),
        .read_ready(results[70]),
        .read_address(feedback[121:100]),
        .read_tag(feedback[125:122]),
        .read_data_valid(results[69]),
        .read_data(results[68:5]),
        .read_data_tag(results[4:1]),
        .read_data_last(results[0]),
        .sdram_clk(sdram_@CHANNEL@_clk),
        .sdram_cke(sdram_@CHANNEL@_cke),
        .sdram_cs_n(sdram_@CHANNEL@_cs_n),
        .sdram_ras_n(sdram_@CHANNEL@_ras_n),
        .sdram_cas_n(sdram_@CHANNEL@_cas_n),
        .sdram_we_n(sdram_@CHANNEL@_we_n),
        .sdram_ba(sdram_@CHANNEL@_ba),
        .sdram_addr(sdram_@CHANNEL@_addr),
        .sdram_dqm(sdram_@CHANNEL@_dqm),
        .sdram_dq(sdram_@CHANNEL@_dq)
    );

endmodule

`default_nettype wire
VERILOG
}

rtl="rtl/common/sync_bit.v rtl/common/sync_reset.v rtl/top/pll_watch.v rtl/top/clock_reset.v $(echo rtl/sdram/*.v)"
status=0
for channel in $channels; do
    name=capture_route_$channel
    write_design "$channel"

    # Take the balls of the channel, clk25 and host_reset_n from the pin plan
    grep -E '^SYSCONFIG|"(clk25|host_reset_n|sdram_'"$channel"'_[a-z_]+(\[[0-9]+\])?)"' \
        constraints/alder_rnic.lpf > "$out/$name.lpf"
    pins=$(grep -c '^LOCATE COMP "sdram_'"$channel"'_' "$out/$name.lpf")
    if [ "$pins" -ne 94 ]; then
        echo "capture_route: channel $channel has $pins balls in the pin plan, expected 94"
        status=1
        continue
    fi

    # Synthesize as the top level does
    echo "capture_route: synthesis of channel $channel, log in $out/$name.yosys.log"
    rm -f "$out/$name.json" "$out/$name.placed.json" "$out/$name.report.json" "$out/$name.sdf"
    if ! yosys -q -l "$out/$name.yosys.log" -p "read_verilog -DSYNTHESIS $rtl $out/$name.v;
            synth_ecp5 -nowidelut -top $name; flatten; write_json $out/$name.json"; then
        echo "capture_route: synthesis of channel $channel failed"
        status=1
        continue
    fi

    # Place and route on the real balls, then write the SDF of the routed design
    echo "capture_route: place and route of channel $channel, seed $seed, log in $out/$name.nextpnr.log"
    if ! nextpnr-ecp5 $device --lpf "$out/$name.lpf" --placer static --threads 1 --seed "$seed" \
            --json "$out/$name.json" --write "$out/$name.placed.json" \
            --report "$out/$name.report.json" -l "$out/$name.nextpnr.log" --quiet; then
        echo "capture_route: nextpnr failed on channel $channel"
        status=1
        continue
    fi
    echo "capture_route: SDF of channel $channel"
    if ! nextpnr-ecp5 $device --lpf "$out/$name.lpf" --json "$out/$name.placed.json" \
            --no-pack --no-place --no-route --sdf "$out/$name.sdf" -l "$out/$name.sdf.log" --quiet; then
        echo "capture_route: nextpnr failed to write the SDF of channel $channel"
        status=1
        continue
    fi

    # Check the read and write rows of the channel
    # The other rows of the table have no crossing in this design.
    echo "capture_route: crossing check of channel $channel, output in $out/$name.crossings.txt"
    python3 scripts/check_crossings.py --netlist "$out/$name.json" \
        --report "$out/$name.report.json" --sdf "$out/$name.sdf" \
        --row "capture_a, capture_b to sys125" --row "sys125 to capture_a, capture_b" \
        > "$out/$name.crossings.txt" || status=1
    sed -n '/^Capture bounds/,/^$/p' "$out/$name.crossings.txt"
    sed -n '/^ *row  structure/,/^[^ ]/p' "$out/$name.crossings.txt" | sed '$d'
    grep -E '^  (FAIL|NOT TIMED)' "$out/$name.crossings.txt"
    tail -n 1 "$out/$name.crossings.txt"
done

if [ "$status" -ne 0 ]; then
    echo "capture_route: FAILED"
    exit 1
fi
echo "capture_route: every read and write path of channels $channels is within its bound"

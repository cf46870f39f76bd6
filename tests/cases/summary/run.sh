#!/usr/bin/env bash
# Full-device summary cases
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/summary
out=${OUT_DIR:-$root/build/summary-cases}
check="python3 $root/scripts/full_summary.py"

# Give each log a run folder of its own, as syn/pnr_full.sh leaves it
for log in "$cases"/*.log; do
    name=$(basename "$log" .log)
    mkdir -p "$out/$name"
    cp "$log" "$out/$name/nextpnr.log"
done

# Run each case
suite="summary cases"
source "$root/tests/cases/expect.sh"

expect good 0 "10 of 11 clocks timed" 2:"$out/good"
expect missing-clock 1 "clock rgmii_rxc\[2\] is absent from the timing summary" 2:"$out/missing_clock"
expect unconstrained 1 "clock rgmii_rxc\[3\] has no frequency constraint" 2:"$out/unconstrained"
expect default-target 1 "is timed at 12.00 MHz, not at its 125.00 MHz" 2:"$out/unconstrained"
expect txc-timed 1 "clock txc_clock is timed, but the list of untimed clocks has it" 2:"$out/txc_timed"
expect txc-unexplained 1 "clock txc_clock is absent from the timing summary without" \
    2:"$out/txc_unexplained"
expect unlisted-clock 1 "host_clk\$TRELLIS_IO_IN of the timing summary is not one clock" \
    2:"$out/unlisted_clock"
expect missed-target 1 "85.30 MHz, FAIL at 90.00 MHz" 2:"$out/missed_target"
expect pack-good 0 "11 of 11 clocks constrained to their targets" --mode pack 2:"$out/good"
expect pack-unconstrained 1 "clock rgmii_rxc\[3\] has no frequency constraint" --mode pack \
    2:"$out/unconstrained"
expect two-seeds-one-missing 1 "NOT TIMED" 1:"$out/good" 2:"$out/missing_clock"

finish

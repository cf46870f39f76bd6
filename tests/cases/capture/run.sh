#!/usr/bin/env bash
# Capture bound cases
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/capture
out=${OUT_DIR:-$root/build/capture-cases}
check="python3 $root/scripts/check_crossings.py"

# Run each case
suite="capture cases"
source "$root/tests/cases/expect.sh"

netlist=$cases/netlist.json
routed="--report $cases/report.json"
expect good 0 "crossing check: PASS" --netlist "$netlist" --table "$cases/table.rst" $routed \
    --sdf "$cases/good.sdf"
expect stale-bound 1 "the table gives 4.5 ns" --netlist "$netlist" --table "$cases/table_stale.rst" \
    --structure-only
expect setup-over-bound 1 "setup 0.20) exceeds 4.3 ns" --netlist "$netlist" --table "$cases/table.rst" \
    $routed --sdf "$cases/setup.sdf"
expect trimmed-phase 1 "bound 4.5 ns, the table gives 4.3 ns" --netlist "$cases/netlist_trimmed.json" \
    --table "$cases/table.rst" --structure-only
expect trimmed-phase-new-bound 0 "crossing check: PASS" --netlist "$cases/netlist_trimmed.json" \
    --table "$cases/table_stale.rst" --structure-only
expect no-rule 1 "no sentence giving the capture bound" --netlist "$netlist" \
    --table "$cases/table_no_rule.rst" --structure-only

# Check the capture row of the full crossing table alone
plan=$root/doc/clocking.rst
capture_row="capture_a, capture_b to sys125"
expect named-row 0 "crossing check: PASS of row" --netlist "$netlist" --table "$plan" $routed \
    --sdf "$cases/good.sdf" --row "$capture_row"
expect every-row 1 "NO PATH row" --netlist "$netlist" --table "$plan" $routed --sdf "$cases/good.sdf"
expect unknown-row 1 "no row of .* has this 'From, to' cell" --netlist "$netlist" --table "$plan" $routed \
    --sdf "$cases/good.sdf" --row "capture_a to sys125"
expect named-row-without-path 1 "NO PATH row" --netlist "$netlist" --table "$plan" $routed \
    --sdf "$cases/good.sdf" --row "$capture_row" --row "sys125 to capture_a, capture_b"
expect named-row-over-bound 1 "setup 0.20) exceeds 4.3 ns" --netlist "$netlist" --table "$plan" $routed \
    --sdf "$cases/setup.sdf" --row "$capture_row"

# Time the DQ I/O registers at the pins of their IOLOGIC
io_netlist=$cases/io_netlist.json
io_table=$cases/table_io.rst
expect io-registers 0 "at phy.data_pin\[0\].pad\$IOL/TXDATA0" --netlist "$io_netlist" --table "$io_table" \
    $routed --sdf "$cases/io_good.sdf"
expect io-register-over-bound 1 "TXDATA0) 7.20 ns .* exceeds 7.1 ns" --netlist "$io_netlist" \
    --table "$io_table" $routed --sdf "$cases/io_over_bound.sdf"
expect io-register-without-iologic 1 "NOT TIMED .*the SDF has no IOLOGIC phy.data_pin\[0\].pad\$IOL" \
    --netlist "$io_netlist" --table "$io_table" $routed --sdf "$cases/io_no_iologic.sdf"
expect io-register-without-setup 1 "NOT TIMED .*no setup check of phy.data_pin\[0\].pad\$IOL/TXDATA0" \
    --netlist "$io_netlist" --table "$io_table" $routed --sdf "$cases/io_no_setup.sdf"
expect fabric-register-missing 1 "cell read_phase is not in the SDF" --netlist "$io_netlist" \
    --table "$io_table" $routed --sdf "$cases/io_missing_fabric.sdf"

finish

#!/usr/bin/env bash
# Port check against its own cases
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/ooc_ports
out=${OUT_DIR:-$root/build/ooc-ports/cases}
mkdir -p "$out"

for tool in yosys python3; do
    command -v "$tool" >/dev/null || { echo "port cases: missing tool $tool"; exit 1; }
done

# Synthesize the unit
echo "port cases: synthesis of two_clocks"
yosys -q -l "$out/yosys.log" -p "read_verilog $cases/two_clocks.v; synth_ecp5 -nowidelut -top two_clocks;
    write_json $out/two_clocks.json" || { echo "port cases: synthesis failed"; exit 1; }

# Run every table and compare the result with its first line
failed=0
count=0
for table in "$cases"/*.csv; do
    name=$(basename "$table" .csv)
    expected=$(head -1 "$table")
    count=$((count + 1))
    output=$(python3 "$root/scripts/ooc_wrapper.py" check --netlist "$out/two_clocks.json" \
             --module two_clocks --ports "$table" 2>&1)
    status=$?
    case $expected in
        "# pass")
            if [ "$status" -eq 0 ]; then
                echo "port cases: $name passes as expected"
            else
                echo "port cases: $name FAILED, expected a pass"; echo "$output"; failed=1
            fi ;;
        "# fail: "*)
            message=${expected#"# fail: "}
            if [ "$status" -ne 0 ] && grep -qF "$message" <<<"$output"; then
                echo "port cases: $name fails as expected"
            else
                echo "port cases: $name FAILED, expected '$message'"; echo "$output"; failed=1
            fi ;;
        *)
            echo "port cases: $name has no expectation on its first line"; failed=1 ;;
    esac
done

if [ "$failed" -ne 0 ]; then
    echo "port cases: FAILED"
    exit 1
fi
echo "port cases: all $count cases as expected"

# Wrapped synthesis for out-of-context runs
# Sourced by syn/ooc_*.sh. ooc_synthesize LABEL TOP OUT SOURCES... writes
# OUT/TOP_ooc.json, the unit inside a register on every port, and
# OUT/TOP.stat.txt with the unit's own cells.

ooc_synthesize() {
    local label=$1 top=$2 out=$3
    shift 3
    local sources="$*"
    local root
    root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
    local table=$root/syn/ports/$top.csv

    # Read the unit's ports
    echo "$label: ports of $top"
    yosys -q -l "$out/$top.ports.log" -p "read_verilog -DSYNTHESIS $sources
        hierarchy -top $top; proc; write_json $out/$top.ports.json"

    # Register every port in the clock of its table
    python3 "$root/scripts/ooc_wrapper.py" wrap --netlist "$out/$top.ports.json" --module "$top" \
        --ports "$table" --out "$out/${top}_ooc.v"

    # Synthesize the wrapper with the unit kept as one module. ABC then maps
    # the unit on its own, as in the device, and the check below reads the
    # same netlist that is placed.
    echo "$label: synthesis of ${top}_ooc"
    yosys -q -l "$out/$top.yosys.log" -p "read_verilog -DSYNTHESIS $sources $out/${top}_ooc.v
        hierarchy -top ${top}_ooc
        setattr -mod -set keep_hierarchy 1 $top
        synth_ecp5 -nowidelut -top ${top}_ooc
        setattr -mod -unset keep_hierarchy *
        setattr -mod -set keep_hierarchy 1 $top
        flatten
        tee -q -o $out/$top.stat.txt stat
        write_json $out/$top.hierarchy.json
        setattr -mod -unset keep_hierarchy $top
        flatten
        write_json $out/${top}_ooc.json"
    sed -n "/^=== $top ===/,/^===/p" "$out/$top.stat.txt" \
        | grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$' \
        | sed "s/^ */$label: $top /"

    # Check the table against the flops behind every port
    python3 "$root/scripts/ooc_wrapper.py" check --netlist "$out/$top.hierarchy.json" --module "$top" \
        --ports "$table"
}

#!/usr/bin/env bash
# Full-device place and route
# Usage: syn/pnr_full.sh [--pack-only | --report-only]
# --report-only checks finished runs in OUT again and writes their summaries and pictures.
# SEEDS (default 2, the committed seed), LPF, FLOORPLAN (a --pre-place
# script such as constraints/floorplan.py, default none), PLACER (default
# static), OUT (default build/top), ROUTER (default router1) and THREADS may
# be set in the environment, and
# NETLIST names a netlist of the same commit to place instead of synthesizing.
# Several seeds run side by side from one synthesis, each in OUT/seedN.
set -euo pipefail
cd "$(dirname "$0")/.."

mode=full
if [ "${1:-}" = "--pack-only" ]; then
    mode=pack
elif [ "${1:-}" = "--report-only" ]; then
    mode=report
elif [ -n "${1:-}" ]; then
    echo "pnr_full: unknown option $1" >&2
    exit 2
fi

for tool in yosys nextpnr-ecp5 ecppack python3; do
    command -v "$tool" >/dev/null || { echo "pnr_full: missing tool $tool" >&2; exit 1; }
done

out=${OUT:-build/top}
mkdir -p "$out"
seeds=${SEEDS:-${SEED:-2}}
lpf=${LPF:-constraints/alder_rnic.lpf}
device="--85k --package CABGA756 --speed 8"
status=0

# One seed writes into OUT, several each into OUT/seedN
folder_of() {
    if [ "$(echo $seeds | wc -w)" -eq 1 ]; then echo "$out"; else echo "$out/seed$1"; fi
}

if [ "$mode" != report ]; then
    # Synthesize
    rm -f "$out"/nextpnr.log
    if [ -n "${NETLIST:-}" ]; then
        echo "pnr_full: netlist $NETLIST"
        [ "$NETLIST" -ef "$out/alder_rnic_top.json" ] || cp "$NETLIST" "$out/alder_rnic_top.json"
    else
        rm -f "$out"/alder_rnic_top.json
        echo "pnr_full: synthesis, log in $out/yosys.log"
        yosys -q -l "$out/yosys.log" \
            -p "script syn/synth_top.ys; write_json $out/alder_rnic_top.json; tee -q -o $out/synth_stat.txt stat"
    fi

    # Pack only
    if [ "$mode" = pack ]; then
        seed=$(echo $seeds | cut -d' ' -f1)
        echo "pnr_full: packing with $lpf"
        nextpnr-ecp5 $device --lpf "$lpf" --placer static --seed "$seed" \
            --json "$out/alder_rnic_top.json" --pack-only --write "$out/packed.json" \
            -l "$out/nextpnr.log" -q || status=1
        [ "$status" -eq 0 ] || echo "pnr_full: nextpnr failed, see $out/nextpnr.log" >&2
    fi

    # Place and route every seed side by side
    if [ "$mode" = full ]; then
        floorplan=${FLOORPLAN:-none}
        regions=""
        if [ "$floorplan" != none ]; then
            [ -f "$floorplan" ] || { echo "pnr_full: no floorplan $floorplan" >&2; exit 1; }
            regions="--pre-place $floorplan"
        fi
        router="--router ${ROUTER:-router1} --threads ${THREADS:-1}"

        # The floorplan is not the default, because neither placer finished
        # placing the design with it (runs/full_device.md, run 5).
        placer=${PLACER:-static}

        # Place and route in two runs of nextpnr, so that the placement is
        # written and drawn even when routing does not finish.
        outline=""
        [ "$floorplan" = none ] || outline="--floorplan $floorplan"
        pids=""
        for seed in $seeds; do
            folder=$(folder_of "$seed")
            mkdir -p "$folder"
            rm -f "$folder"/place.log "$folder"/clocks.py "$folder"/global_clocks.py "$folder"/nextpnr.log "$folder"/placement.json "$folder"/placed.json \
                  "$folder"/alder_rnic_top.config "$folder"/alder_rnic_top.bit "$folder"/report.json \
                  "$folder"/summary.txt "$folder"/placement.png
            echo "pnr_full: place and route with $lpf, floorplan $floorplan, placer $placer, seed $seed, log in $folder"
            (
                # The placement carries the router and thread settings into
                # the routing run, which takes them from it.
                nextpnr-ecp5 $device --lpf "$lpf" --placer "$placer" $router $regions --seed "$seed" \
                    --json "$out/alder_rnic_top.json" --no-route --write "$folder/placement.json" \
                    -l "$folder/place.log" -q || exit 1
                echo "pnr_full: placement picture of seed $seed in $folder/placement.png"
                python3 scripts/placement_picture.py "$folder/placement.json" "$folder/placement.png" \
                    $outline > "$folder/picture.txt" || exit 1
                # Give the routing run the constraints that packing derived
                # through the PLLs and that global promotion moved onto the
                # global nets, since it does not pack again. Without them it
                # times those clocks at nextpnr's default of 12 MHz.
                sed -n 's/^Info: *Derived frequency constraint of \([0-9.]*\) MHz for net \(.*\)$/ctx.addClock("\2", \1)/p' \
                    "$folder/place.log" > "$folder/clocks.py"
                [ -s "$folder/clocks.py" ] || { echo "pnr_full: no derived clocks in $folder/place.log" >&2; exit 1; }
                sed -n "s/^Info: Max frequency for clock *'\([^']*\)': .* at \([0-9.]*\) MHz)$/ctx.addClock(\"\1\", \2)/p" \
                    "$folder/place.log" | sort -u > "$folder/global_clocks.py"
                [ -s "$folder/global_clocks.py" ] || { echo "pnr_full: no timed clocks in $folder/place.log" >&2; exit 1; }
                cat "$folder/global_clocks.py" >> "$folder/clocks.py"
                nextpnr-ecp5 $device --lpf "$lpf" $router --seed "$seed" --pre-route "$folder/clocks.py" \
                    --json "$folder/placement.json" --no-pack --no-place --write "$folder/placed.json" \
                    --textcfg "$folder/alder_rnic_top.config" --report "$folder/report.json" \
                    -l "$folder/nextpnr.log" -q
            ) &
            pids="$pids $!"
        done
        set -- $seeds
        for pid in $pids; do
            wait "$pid" || { echo "pnr_full: nextpnr failed on seed $1, see $(folder_of "$1")/nextpnr.log" >&2; status=1; }
            shift
        done
    fi
fi

# Pack the bitstream and check every port against its ball
# A routed design that misses a clock is still packed and checked, and the
# run fails all the same.
if [ "$mode" != pack ]; then
    for seed in $seeds; do
        folder=$(folder_of "$seed")
        [ -f "$folder/alder_rnic_top.config" ] || continue
        echo "pnr_full: ecppack, seed $seed"
        ecppack --compress "$folder/alder_rnic_top.config" "$folder/alder_rnic_top.bit" || status=1

        # Compare ball settings rather than cell names, because the I/O cells that
        # the RTL instantiates (BB, OBZ) carry instance names, not port names.
        echo "pnr_full: pin check of the routed design, seed $seed"
        python3 scripts/check_pins.py "$lpf" --top rtl/top/alder_rnic_top.v \
            --config "$folder/alder_rnic_top.config" || status=1
    done
fi

# Check the crossings and the host bus of every routed seed
# nextpnr writes the SDF from the routed design without packing it again,
# because packing it again fails to place the host PLL.
if [ "$mode" != pack ]; then
    for seed in $seeds; do
        folder=$(folder_of "$seed")
        if [ ! -f "$folder/placed.json" ] || [ ! -f "$folder/report.json" ]; then
            echo "pnr_full: seed $seed has no routed design, so its crossings and host bus are not checked" >&2
            status=1
            continue
        fi
        echo "pnr_full: SDF of the routed design, seed $seed"
        rm -f "$folder/routed.sdf"
        nextpnr-ecp5 $device --lpf "$lpf" --json "$folder/placed.json" --no-pack --no-place --no-route \
            --sdf "$folder/routed.sdf" -l "$folder/sdf.log" -q || status=1
        echo "pnr_full: routed crossing check, seed $seed"
        python3 scripts/check_crossings.py --netlist "$out/alder_rnic_top.json" \
            --report "$folder/report.json" --sdf "$folder/routed.sdf" > "$folder/crossings.txt" || status=1
        tail -n 3 "$folder/crossings.txt"
        echo "pnr_full: routed host bus check, seed $seed"
        # The routing run writes no top-level ports, so the pads come from
        # the placement, which routing does not move.
        placement=$folder/placement.json
        [ -f "$placement" ] || placement=$folder/placed.json
        python3 scripts/check_host_bus.py --placed "$placement" --sdf "$folder/routed.sdf" \
            > "$folder/host_bus.txt" || status=1
        tail -n 3 "$folder/host_bus.txt"
    done
fi

# Extract utilization and every clock of every seed
runs=""
for seed in $seeds; do
    runs="$runs $seed:$(folder_of "$seed")"
done
if [ "$mode" = pack ]; then
    runs="$(echo $seeds | cut -d' ' -f1):$out"
fi
echo "pnr_full: summaries"
python3 scripts/full_summary.py --mode "$([ "$mode" = pack ] && echo pack || echo full)" $runs || status=1

# Draw the placement of every seed again for a report-only run
if [ "$mode" = report ]; then
    for seed in $seeds; do
        folder=$(folder_of "$seed")
        placement=$folder/placed.json
        [ -f "$placement" ] || placement=$folder/placement.json
        [ -f "$placement" ] || continue
        echo "pnr_full: placement picture of seed $seed in $folder/placement.png"
        outline=""
        [ "${FLOORPLAN:-none}" = none ] || outline="--floorplan $FLOORPLAN"
        python3 scripts/placement_picture.py "$placement" "$folder/placement.png" $outline || status=1
    done
fi

if [ "$status" -ne 0 ]; then
    echo "pnr_full: FAILED" >&2
    exit 1
fi
echo "pnr_full: $mode run passed"

#!/usr/bin/env bash
# Smoke test of the descriptor pool and the completion writer
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root}
out=${OUT_DIR:-$root/build/pool-completion/sim}
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "pool smoke: missing tool $tool" >&2; exit 1; }
done

echo "pool smoke: compiling RTL from $rtl"
iverilog -g2005 -o "$out/tb.vvp" "$root/tests/pool/tb_pool_completion.v" \
    "$rtl/rtl/common/sync_bit.v" "$rtl/rtl/common/async_fifo.v" "$rtl/rtl/common/ebr_sdp.v" \
    "$rtl/rtl/common/slot_select.v" \
    "$rtl"/rtl/pool/*.v "$rtl"/rtl/completion/*.v 2>"$out/compile.log" \
    || { cat "$out/compile.log"; echo "pool smoke: FAILED to compile"; exit 1; }

echo "pool smoke: running"
status=0
timeout 600 vvp -n "$out/tb.vvp" | tee "$out/sim.log" || status=1

# pass only on the PASS line and no error from the testbench or the RTL checks
if [ "$status" -ne 0 ] || ! grep -qx "PASS" "$out/sim.log" || grep -q "ERROR" "$out/sim.log"; then
    echo "pool smoke: FAILED"
    exit 1
fi
echo "pool smoke: passed"

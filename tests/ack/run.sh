#!/usr/bin/env bash
# Smoke test of the ACK and NAK builder
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/ack-builder/sim}
mkdir -p "$out"

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "ack smoke: missing tool $tool" >&2; exit 1; }
done

echo "ack smoke: building and running in $out"
status=0
BUILD_DIR="$out" PYTHONPATH="$root/model${PYTHONPATH:+:$PYTHONPATH}" timeout 1800 \
    python3 "$root/tests/ack/test_ack_builder.py" 2>&1 | tee "$out/run.log" || status=1

# pass only on the summary line and no error from the bench or the RTL checks
if [ "$status" -ne 0 ] || ! grep -q "test_ack_builder: 11 of 11 tests passed" "$out/run.log" \
        || grep -q "ERROR" "$out/run.log"; then
    echo "ack smoke: FAILED"
    exit 1
fi
echo "ack smoke: passed"

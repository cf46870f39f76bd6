# Expected results of check cases

mkdir -p "$out"
command -v python3 >/dev/null || { echo "$suite: missing tool python3"; exit 1; }

# Run one case with $check and compare its exit status and one line of its output
failed=0
expect() {
    local label=$1 status=$2 pattern=$3
    shift 3
    echo "$suite: $label"
    $check "$@" > "$out/$label.txt" 2>&1
    local actual=$?
    if [ "$actual" -ne "$status" ]; then
        echo "    FAIL: exit status $actual, expected $status (see $out/$label.txt)"
        failed=1
    elif ! grep -q -- "$pattern" "$out/$label.txt"; then
        echo "    FAIL: no line matching '$pattern' (see $out/$label.txt)"
        failed=1
    else
        echo "    ok: exit status $actual, $(grep -m1 -- "$pattern" "$out/$label.txt" | sed 's/^ *//')"
    fi
}

# Give the verdict of the whole suite
finish() {
    if [ "$failed" -ne 0 ]; then
        echo "$suite: FAILED"
        exit 1
    fi
    echo "$suite: every case gave the expected result"
}

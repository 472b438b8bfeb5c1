#!/bin/sh
# ==============================================================================
# powerup_faults.sh    The top bench against RTL copies with a det port fault
# ==============================================================================
# Usage: powerup_faults.sh
#
# Each fault of tests/cases/faults is applied to a copy of the RTL, and the top
# bench is run on the copy from one power-up start (scripts/powerup_starts.sh).
# The check passes only when the bench fails on every copy with the error that
# the fault must give:
#   powerup_fault_valid   det_valid rises with a word during every sys reset,
#                         so after E2 of the power-on reset and before R8:
#                         "det_valid is 1 after E2"
#   powerup_fault_hold    a det word that is offered and not taken changes:
#                         "changed to ... before it was taken"

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "powerup_faults: FAIL $*"
    exit 1
}

out=${OUT:-build/checks/powerup_faults}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# fault, run, expected error
cat > "$out/faults.txt" << 'EOF'
powerup_fault_valid commands det_valid is 1 after E2,
powerup_fault_hold backpressure changed to .* before it was taken
EOF

status=0
while read -r fault run expected; do
    patch_file=tests/cases/faults/$fault.patch
    [ -f "$patch_file" ] || fail "missing $patch_file"
    copy=$out/$fault
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    if ! patch -s -p1 -d "$copy" < "$patch_file"; then
        fail "$fault does not apply to the RTL"
    fi
    cmp -s rtl/rdc_output_arbiter.sv "$copy/rtl/rdc_output_arbiter.sv" && fail "$fault changed nothing"

    result=0
    RTL_ROOT=$copy STARTS=1 RUNS=$run OUT=$copy/bench \
        sh scripts/powerup_starts.sh "$fault" > "$copy/powerup.log" 2>&1 || result=$?
    log=$copy/bench/runs/$run.start1.log
    if [ "$result" -eq 0 ]; then
        echo "powerup_faults: $fault passed the bench"
        status=1
    elif [ ! -f "$log" ]; then
        tail -n 5 "$copy/powerup.log"
        echo "powerup_faults: $fault made no run (log $copy/powerup.log)"
        status=1
    elif ! grep -E "^ERROR.*$expected" "$log" > "$copy/caught.txt"; then
        grep -m 3 "^ERROR" "$log" || true
        echo "powerup_faults: $fault failed the bench, but not with \"$expected\""
        status=1
    else
        echo "powerup_faults: $fault caught: $(head -n 1 "$copy/caught.txt")"
    fi
done < "$out/faults.txt"

[ "$status" -eq 0 ] || fail "a fault was not caught as expected"
echo "powerup_faults: PASS, every fault caught"

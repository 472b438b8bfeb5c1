#!/bin/sh
# ==============================================================================
# unit_faults.sh    Detector unit bench against a traceback fault
# ==============================================================================
# Usage: unit_faults.sh
#
# The fault of tests/cases/faults/unit_fault_trace_state.patch holds state 1
# in every trace-back step, as mutant 11 of the sign-off's draw does, which the
# top bench does not see. The check passes only when the detector unit bench
# fails on a copy of the RTL with the fault, with a mismatch against the
# model. FAULT names another patch of that folder.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "unit_faults: FAIL $*"
    exit 1
}

fault=${FAULT:-unit_fault_trace_state}
patch_file=tests/cases/faults/$fault.patch
[ -f "$patch_file" ] || fail "missing $patch_file"

out=${OUT:-build/checks/unit_faults}
mkdir -p "$out"
out=$(cd "$out" && pwd)
copy=$out/$fault
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/"
patch -s -p1 -d "$copy" < "$patch_file" || fail "$fault does not apply to the RTL"
diff -rq rtl "$copy/rtl" > /dev/null && fail "$fault changed nothing"

# One run of the directed bench is enough to show the fault
result=0
RTL_DIR=$copy/rtl WORK_DIR=$copy/unit bash tests/unit/detector.sh verilator detector_tb:0 \
    > "$copy/detector.log" 2>&1 || result=$?
if [ "$result" -eq 0 ]; then
    fail "$fault passed the detector unit bench"
fi
grep -q "^FAIL detector_tb" "$copy/detector.log" || {
    tail -n 5 "$copy/detector.log"
    fail "$fault made no detector_tb run (log $copy/detector.log)"
}
grep -q "MISMATCH" "$copy/detector.log" || fail "$fault failed the bench, but with no mismatch"
echo "unit_faults: $fault caught: $(grep -m 1 MISMATCH "$copy/detector.log")"
echo "unit_faults: PASS"

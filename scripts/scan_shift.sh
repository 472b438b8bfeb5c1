#!/bin/sh
# ==============================================================================
# scan_shift.sh    Shift simulation through every scan chain
# ==============================================================================
# Usage: scan_shift.sh NETLIST REPORT. NETLIST is the scan-stitched netlist,
# REPORT the stitch step's chain report. SCAN_SIM is the simulator's command,
# followed by the file list and the plusargs.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
[ $# -eq 2 ] || fail "usage: scan_shift.sh NETLIST REPORT"
netlist=$1
report=$2
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no chain report $report"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/scan_shift_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done
[ -n "${SCAN_SIM:-}" ] || fail "SCAN_SIM is not set (tools/checks.mk sets it)"

out=${SCAN_SHIFT_OUT:-build/checks/scan_shift}/$(basename "$netlist" .v)
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Chains from the report
# ------------------------------------------------------------------------------
# Lines read "chain INDEX CLOCK LENGTH flops FIRST LAST". Chains 0 to 5 shift on
# ch_clk and 6, 7 on sys_clk.
chains=$out/chains.txt
awk '$1 == "chain" && $5 == "flops" { print $2, $3, $4 }' "$report" | sort -n > "$chains"
[ -s "$chains" ] || fail "no chain lines in $report"

plusargs=""
total=0
for index in 0 1 2 3 4 5 6 7; do
    line=$(awk -v index_="$index" '$1 == index_' "$chains")
    [ -n "$line" ] || fail "chain $index is missing from $report"
    [ "$(echo "$line" | wc -l)" -eq 1 ] || fail "chain $index is listed twice in $report"
    set -- $line
    case $index in
        [0-5]) expected=ch_clk ;;
        *)     expected=sys_clk ;;
    esac
    [ "$2" = "$expected" ] || fail "chain $index shifts on $2, not $expected"
    case $3 in
        ''|*[!0-9]*) fail "chain $index has no length in $report" ;;
    esac
    plusargs="$plusargs +length$index=$3"
    total=$((total + $3))
done
[ "$(wc -l < "$chains")" -eq 8 ] || fail "$report lists $(wc -l < "$chains") chains, not 8"

# Every scan flop of the netlist lies on a chain, so a report of another run
# shows here.
flops=$(grep -cE '^ *sky130_fd_sc_hd__se?df[a-z]*_[0-9]+ ' "$netlist" || true)
[ "$flops" -eq "$total" ] || fail "$netlist has $flops scan flops, the report's chains $total"
plain=$(grep -cE '^ *sky130_fd_sc_hd__e?df[a-z]*_[0-9]+ ' "$netlist" || true)
[ "$plain" -eq 0 ] || fail "$netlist keeps $plain flops without scan"
echo "scan_shift: $total flops on 8 chains,$plusargs"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
list=$out/files.f
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    echo "$netlist"
    echo "tb/scan_shift_tb.sv"
    echo "-v $cells/primitives.v"
    echo "-v $cells/sky130_fd_sc_hd.v"
} > "$list"

# Only the bench's own closing line passes: a crash, a time-out or a missing
# verdict all fail.
status=0
timeout "${SCAN_SHIFT_TIMEOUT:-300}" $SCAN_SIM "$list" $plusargs > "$out/sim.log" 2>&1 || status=$?

grep -E "^(ERROR| +scan_out|[a-z ]+: chain)" "$out/sim.log" || true
verdict=$(grep -E "^SCAN SHIFT (PASS|FAIL)$" "$out/sim.log" | tail -n 1 || true)
if [ $status -ne 0 ] || [ "$verdict" != "SCAN SHIFT PASS" ] || grep -q "^ERROR" "$out/sim.log"; then
    fail "exit status $status, ${verdict:-no verdict} (log $out/sim.log)"
fi
echo "scan_shift: PASS"

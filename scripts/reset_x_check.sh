#!/bin/sh
# ==============================================================================
# reset_x_check.sh    Four-state reset check, RTL or netlist
# ==============================================================================
# Usage: reset_x_check.sh [NETLIST]. Without a netlist the RTL of design.json
# is simulated. FOUR_STATE_SIM is the simulator's command, followed by the
# file list and the plusargs.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "reset_x_check: FAIL $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
netlist=${1:-}
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    name=$(basename "$netlist" .v)
else
    name=rtl
fi

[ -n "${FOUR_STATE_SIM:-}" ] || fail "FOUR_STATE_SIM is not set (tools/checks.mk sets it)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
samples=${RESET_X_SAMPLES:-tests/cases/short.adc}
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$samples" \
            design.json tb/reset_x_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done

out=${RESET_X_OUT:-build/checks/reset_x}/$name
mkdir -p "$out"
list=$out/files.f
log=$out/sim.log

# ------------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------------
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    if [ -n "$netlist" ]; then
        echo "+define+GATE_LEVEL"
        echo "$netlist"
    else
        python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
            || fail "design.json lists no files"
    fi
    echo "tb/reset_x_tb.sv"
    echo "-v $cells/primitives.v"
    echo "-v $cells/sky130_fd_sc_hd.v"
    echo "-v $sram"
} > "$list"

# ------------------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------------------
# Only the bench's own closing line passes: a crash, a time-out or a missing
# summary all fail.
status=0
timeout "${RESET_X_TIMEOUT:-300}" $FOUR_STATE_SIM "$list" +adc="$samples" > "$log" 2>&1 || status=$?

grep -E "^ERROR|after .*read|errors$|unknown:" "$log" | head -n 40 || true
verdict=$(grep -E "^RESET X CHECK (PASS|FAIL)$" "$log" | tail -n 1 || true)
if [ $status -ne 0 ] || [ "$verdict" != "RESET X CHECK PASS" ] || grep -q "^ERROR" "$log"; then
    fail "$name, exit status $status, ${verdict:-no verdict} (log $log)"
fi
echo "reset_x_check: PASS $name"

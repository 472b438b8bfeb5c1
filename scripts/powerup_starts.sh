#!/bin/sh
# ==============================================================================
# powerup_starts.sh    The top bench from random power-up starts
# ==============================================================================
# Usage: powerup_starts.sh NAME [NETLIST]. Without a netlist the RTL of
# the design file (DESIGN, default design.json) is run. Environment: STARTS,
# RUNS ("test" or "test+then"), BENCH, BENCH_INC (the folder of the bench's
# runs file), RTL_ROOT (a folder holding a changed copy of rtl/), PERIOD_NS
# (the ch_clk period of every run, default 13.333), JOBS, BUILD_JOBS, OUT, OPT.

# A start N sets every register and memory bit at random from seed N, as the
# sign-off's gate-level runs do, so that a start number names the same state
# there and here. The bench is compiled at -O0, which builds in about two
# minutes where -O1 had not built after ten.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "powerup_starts: FAIL $*"
    exit 1
}

[ $# -ge 1 ] || fail "usage: powerup_starts.sh NAME [NETLIST]"
name=$1
netlist=${2:-}
starts=${STARTS:-$(seq 1 50)}
runs=${RUNS:-"adapt backpressure ch_reset ch_reset_short commands ecc iso2t noisy registers settings+directed sys_reset+held_sys_reset workload"}
bench=${BENCH:-tb/clarence_rdc_tb.sv}
bench_inc=${BENCH_INC:-tb}
rtl_root=${RTL_ROOT:-$root}
jobs=${JOBS:-4}
build_jobs=${BUILD_JOBS:-4}
out=${OUT:-build/checks/powerup/$name}
timeout_s=${RUN_TIMEOUT:-900}
design=${DESIGN:-design.json}
period_ns=${PERIOD_NS:-13.333}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v verilator > /dev/null || fail "the simulator (verilator) is not on PATH"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$bench" \
            "$bench_inc/clarence_rdc_tb_runs.svh" "$design"; do
    [ -f "$file" ] || fail "missing $file"
done
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
bench_inc=$(cd "$bench_inc" && pwd)

mkdir -p "$out"
out=$(cd "$out" && pwd)
list=$out/files.f

# ------------------------------------------------------------------------------
# Netlist flattening
# ------------------------------------------------------------------------------
# The kit's Verilog cell models are built on primitives with state tables,
# and the simulator ran a final netlist with them to wrong det words (every
# word two bits off). A netlist is therefore flattened into plain logic and
# flip-flops from the cells' Liberty functions, with the clock gates from
# tb/cell_models.v.
if [ -n "$netlist" ]; then
    command -v yosys > /dev/null || fail "yosys is not on PATH"
    liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    [ -f "$liberty" ] || fail "missing $liberty"
    echo "powerup_starts: flattening $netlist"
    if ! yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty;
                      read_verilog -overwrite $root/tb/cell_models.v;
                      read_verilog -lib $sram;
                      read_verilog $netlist;
                      hierarchy -check -top clarence_rdc; proc; flatten; opt_clean;
                      write_verilog -noattr $out/flat.v" > "$out/flatten.log" 2>&1; then
        tail -n 20 "$out/flatten.log"
        fail "$name: the netlist did not flatten (log $out/flatten.log)"
    fi
fi

# ------------------------------------------------------------------------------
# File list and build
# ------------------------------------------------------------------------------
# The RTL instantiates one kit cell, the scan clock gate, whose model comes
# from the kit as a library file.
{
    echo "$sram"
    if [ -n "$netlist" ]; then
        echo "$out/flat.v"
    else
        python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' "$rtl_root" "$design" \
            || fail "$design lists no files"
    fi
    echo "$bench"
    echo "-v $cells/primitives.v"
    echo "-v $cells/sky130_fd_sc_hd.v"
} > "$list"

echo "powerup_starts: building $name"
rm -rf "$out/obj"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --cc --exe --main --prefix Vbench --top-module clarence_rdc_tb -o bench \
        --output-split 20000 --output-split-cfuncs 1000 --Mdir "$out/obj" \
        -I"$bench_inc" -I"$rtl_root/rtl" -f "$list" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    fail "$name: the bench did not build (log $out/build.log)"
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j "$build_jobs" OPT_FAST=${OPT:--O0} OPT_GLOBAL=${OPT:--O0} \
        > "$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    fail "$name: the bench did not compile (log $out/compile.log)"
fi
[ -x "$out/obj/bench" ] || fail "$name: no bench binary"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
rm -rf "$out/runs"
mkdir -p "$out/runs"
for run in $runs; do
    for start in $starts; do
        echo "$run $start"
    done
done > "$out/jobs.txt"
count=$(wc -l < "$out/jobs.txt")
[ "$count" -gt 0 ] || fail "$name: no run to make"

echo "powerup_starts: $count runs of $name, $jobs side by side"
export out timeout_s period_ns
xargs -P "$jobs" -L 1 sh -c '
    run=$1; start=$2
    test=${run%%+*}
    then=""
    case "$run" in *+*) then="+then=${run#*+}" ;; esac
    log=$out/runs/$run.start$start.log
    status=0
    timeout "$timeout_s" "$out/obj/bench" +test="$test" $then +period_ns="$period_ns" \
        +verilator+rand+reset+2 +verilator+seed+"$start" > "$log" 2>&1 || status=$?
    echo "$status" > "$log.status"
' sh < "$out/jobs.txt" || true

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
failed=0
passed=0
while read -r run start; do
    log=$out/runs/$run.start$start.log
    status=$(cat "$log.status" 2>/dev/null || echo none)
    if [ "$status" = 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "^ERROR" "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        first=$(grep -m 1 -E "^ERROR|BENCH FAIL" "$log" 2>/dev/null || echo "no verdict")
        echo "  fail $run from start $start (exit $status): $first"
    fi
done < "$out/jobs.txt"

if [ "$failed" -ne 0 ] || [ "$passed" -ne "$count" ]; then
    fail "$name: $failed of $count runs failed"
fi
echo "powerup_starts: PASS $name: $passed runs at ch_clk $period_ns ns from starts $(echo $starts | tr '\n' ' ')"

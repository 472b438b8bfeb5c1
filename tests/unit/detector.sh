#!/usr/bin/env bash
# ============================================================================
# detector.sh    Detector unit tests in Verilator and Icarus
# ============================================================================
#
# Usage: tests/unit/detector.sh [verilator|iverilog|all] [RUN...]
# A run is a bench name with its case, for example detector_tb:1. RTL_DIR
# selects another copy of the RTL. Build files go to build/detector/unit/.

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
work=${WORK_DIR:-$repo/build/detector/unit}
simulator=${1:-verilator}
shift || true
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(detector_acs_tb:0 detector_tb:0 detector_tb:1 detector_tb:2
          detector_model_tb:0 detector_model_tb:1 detector_model_tb:2 detector_model_tb:3
          detector_model_tb:4)
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ ! -f "$cells/sky130_fd_sc_hd.v" ] || [ ! -f "$cells/primitives.v" ]; then
    echo "FAIL no cell models under PDK_ROOT ($cells)"
    exit 1
fi
sources=(rdc_pkg.sv rdc_branch_metric.sv rdc_acs.sv rdc_best_state.sv rdc_traceback.sv
         rdc_ref_train.sv rdc_detector.sv rdc_clock_gate.sv)
for file in "${sources[@]}"; do
    if [ ! -f "$rtl/$file" ]; then
        echo "FAIL missing $rtl/$file"
        exit 1
    fi
done
benches=("$repo/tests/unit/detector_memory.sv")

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only on its own PASS line and a zero exit status.
check_log() {
    local log=$1
    local status=$2
    grep -E "^(PASS|FAIL|MISMATCH|BOUND)" "$log" | head -25
    if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$log" || grep -q "^FAIL" "$log"; then
        return 1
    fi
}

run_verilator() {
    local bench=$1
    local case=$2
    local dir=$work/verilator/${bench}_$case
    mkdir -p "$dir"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -DFUNCTIONAL -DUNIT_DELAY= -GCASE="$case" --top-module "$bench" \
        --Mdir "$dir" -o sim "${sources[@]/#/$rtl/}" "${benches[@]}" "$repo/tests/unit/$bench.sv" \
        -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$dir/build.log" 2>&1 || {
        echo "FAIL $bench case $case: Verilator build failed, see $dir/build.log"
        return 1
    }
    timeout 600 "$dir/sim" +case_dir="$repo/tests/cases" > "$dir/run.log" 2>&1
    check_log "$dir/run.log" $?
}

run_iverilog() {
    local bench=$1
    local case=$2
    local dir=$work/iverilog/${bench}_$case
    mkdir -p "$dir"
    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -P"$bench.CASE=$case" -s "$bench" \
        -o "$dir/sim.vvp" "${sources[@]/#/$rtl/}" "${benches[@]}" "$repo/tests/unit/$bench.sv" \
        -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$dir/build.log" 2>&1 || {
        echo "FAIL $bench case $case: Icarus build failed, see $dir/build.log"
        return 1
    }
    timeout 1200 vvp -n "$dir/sim.vvp" +case_dir="$repo/tests/cases" > "$dir/run.log" 2>&1
    check_log "$dir/run.log" $?
}

case $simulator in
    all)       simulators=(verilator iverilog) ;;
    verilator) simulators=(verilator) ;;
    iverilog)  simulators=(iverilog) ;;
    *)         echo "FAIL unknown simulator $simulator"; exit 1 ;;
esac

failures=0
for sim in "${simulators[@]}"; do
    for run in "${runs[@]}"; do
        bench=${run%%:*}
        case=${run#*:}
        if [ ! -f "$repo/tests/unit/$bench.sv" ]; then
            echo "FAIL missing bench $bench"
            failures=$((failures + 1))
            continue
        fi
        echo "== $sim $bench case $case"
        "run_$sim" "$bench" "$case" || failures=$((failures + 1))
    done
done

if [ $failures -ne 0 ]; then
    echo "FAIL detector unit tests: $failures run(s) failed"
    exit 1
fi
echo "PASS detector unit tests"

#!/usr/bin/env bash
# ============================================================================
# equalizer.sh    Front-end unit tests in Verilator and Icarus
# ============================================================================
#
# Usage: tests/unit/equalizer.sh [verilator|iverilog|all] [BENCH...]
# RTL_DIR selects another copy of the RTL and TAPS the tap counts. Build files
# go to build/equalizer/unit/ unless WORK_DIR names another folder.

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
work=${WORK_DIR:-$repo/build/equalizer/unit}
simulator=${1:-verilator}
shift || true
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=(equalizer_limit_tb equalizer_fir_tb equalizer_lms_tb equalizer_collision_tb equalizer_step_tb latency_tb)
fi

# A bench that has not finished by then counts as hung
sim_limit=${SIM_TIMEOUT:-300}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ ! -f "$cells/sky130_fd_sc_hd.v" ] || [ ! -f "$cells/primitives.v" ]; then
    echo "FAIL no cell models under PDK_ROOT ($cells): 0 passed, 1 failed"
    exit 1
fi
sources=(rdc_equalizer.sv rdc_limit_eq.sv rdc_fir.sv rdc_lms.sv rdc_rll_slicer.sv rdc_clock_gate.sv
         rdc_regs.sv rdc_cfg_xfer.sv rdc_sync.sv)
for file in "${sources[@]}"; do
    if [ ! -f "$rtl/$file" ]; then
        echo "FAIL missing $rtl/$file: 0 passed, 1 failed"
        exit 1
    fi
done

# Tap counts for each bench, unless TAPS names them
taps_for() {
    if [ -n "${TAPS:-}" ]; then
        echo "$TAPS"
        return
    fi
    case $1 in
        latency_tb)         echo "7 9 13" ;;
        equalizer_limit_tb) echo "9" ;;
        equalizer_step_tb)  echo "9 13" ;;
        *)                  echo "7 9 11 13" ;;
    esac
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The bench must end with its own PASS line and exit 0
judge() {
    local name=$1
    local status=$2
    local log=$3
    grep -E "^(PASS|FAIL|MISMATCH|LATENCY)" "$log" | head -20
    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: no end after ${sim_limit} s, see $log"
        return 1
    fi
    if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$log" || grep -q "^FAIL" "$log"; then
        echo "FAIL $name: exit status $status, see $log"
        return 1
    fi
    echo "PASS $name"
}

run_verilator() {
    local bench=$1
    local taps=$2
    local dir=$work/verilator/${bench}_$taps
    mkdir -p "$dir"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -DFUNCTIONAL -DUNIT_DELAY= -GNUM_TAPS="$taps" --top-module "$bench" \
        --Mdir "$dir" -o sim "$repo/tests/unit/$bench.sv" "${sources[@]/#/$rtl/}" \
        -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$dir/build.log" 2>&1 || {
        echo "FAIL $bench NUM_TAPS=$taps: Verilator build failed, see $dir/build.log"
        return 1
    }
    timeout "$sim_limit" "$dir/sim" > "$dir/run.log" 2>&1
    judge "$bench NUM_TAPS=$taps" $? "$dir/run.log"
}

run_iverilog() {
    local bench=$1
    local taps=$2
    local dir=$work/iverilog/${bench}_$taps
    mkdir -p "$dir"
    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -P"$bench.NUM_TAPS=$taps" -s "$bench" \
        -o "$dir/sim.vvp" "$repo/tests/unit/$bench.sv" "${sources[@]/#/$rtl/}" \
        -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$dir/build.log" 2>&1 || {
        echo "FAIL $bench NUM_TAPS=$taps: Icarus build failed, see $dir/build.log"
        return 1
    }
    timeout "$sim_limit" vvp -n "$dir/sim.vvp" > "$dir/run.log" 2>&1
    judge "$bench NUM_TAPS=$taps" $? "$dir/run.log"
}

passes=0
failures=0
case $simulator in
    all)       simulators=(verilator iverilog) ;;
    verilator) simulators=(verilator) ;;
    iverilog)  simulators=(iverilog) ;;
    *)         echo "FAIL unknown simulator $simulator: 0 passed, 1 failed"; exit 1 ;;
esac

# Builds and runs go side by side, JOBS at a time, and their output is printed
# in order once all have ended.
jobs=${JOBS:-4}
mkdir -p "$work/jobs"
names=()
for sim in "${simulators[@]}"; do
    for bench in "${benches[@]}"; do
        if [ ! -f "$repo/tests/unit/$bench.sv" ]; then
            echo "FAIL missing bench $bench"
            failures=$((failures + 1))
            continue
        fi
        for taps in $(taps_for "$bench"); do
            name=${sim}_${bench}_$taps
            names+=("$name")
            rm -f "$work/jobs/$name.status"
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                wait -n || true
            done
            {
                echo "== $sim $bench NUM_TAPS=$taps"
                "run_$sim" "$bench" "$taps"
                echo $? > "$work/jobs/$name.status"
            } > "$work/jobs/$name.out" 2>&1 &
        done
    done
done
wait

for name in "${names[@]}"; do
    cat "$work/jobs/$name.out"
    status=$(cat "$work/jobs/$name.status" 2>/dev/null)
    if [ "$status" = "0" ]; then
        passes=$((passes + 1))
    else
        [ -n "$status" ] || echo "FAIL $name: no exit status recorded"
        failures=$((failures + 1))
    fi
done

if [ $failures -ne 0 ] || [ $passes -eq 0 ]; then
    echo "FAIL front-end unit tests: $passes passed, $failures failed"
    exit 1
fi
echo "PASS front-end unit tests: $passes passed, $failures failed"

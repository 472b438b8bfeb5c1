#!/usr/bin/env bash
# ============================================================================
# stall.sh    Build and run the det_ready stall sweep
# ============================================================================
# Usage: stall.sh [--safe N] [--expect-fail]. --safe sets the longest stall
# that must lose no word (default 70 sys_clk cycles). --expect-fail passes
# only when the sweep fails on that claim alone. Environment: DESIGN
# (default design_fast.json), FIRST, LAST (stall range), STEP (phase step in
# ns), RUNS (runs, each with its own ch_clk start offset), JOBS, BUILD_JOBS,
# RUN_TIMEOUT (seconds per run), OUT.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "stall: FAIL $*"
    exit 1
}

safe=70
expect_fail=0
while [ $# -gt 0 ]; do
    case "$1" in
        --safe)        [ $# -ge 2 ] || fail "--safe needs a cycle count"; safe=$2; shift 2 ;;
        --expect-fail) expect_fail=1; shift ;;
        *)             fail "unknown option $1" ;;
    esac
done

design=${DESIGN:-design_fast.json}
first=${FIRST:-70}
last=${LAST:-82}
step=${STEP:-0.5}
runs=${RUNS:-8}
jobs=${JOBS:-4}
build_jobs=${BUILD_JOBS:-4}
timeout_s=${RUN_TIMEOUT:-120}
if [ $expect_fail -eq 1 ]; then
    out=${OUT:-build/stall/safe$safe}
else
    out=${OUT:-build/stall/sweep}
fi
sys_period_ns=20.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for value in "$safe" "$first" "$last" "$runs" "$jobs" "$build_jobs" "$timeout_s"; do
    case "$value" in
        ''|*[!0-9]*) fail "$value is not a whole number" ;;
    esac
done
[ "$first" -le "$last" ] && [ "$runs" -ge 1 ] || fail "empty sweep"
awk -v step="$step" 'BEGIN { exit !(step + 0 > 0 && step + 0 <= 20) }' || fail "phase step $step ns is not in (0, 20]"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v verilator > /dev/null || fail "the simulator (verilator) is not on PATH"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$design" tests/unit/stall_tb.sv \
            tests/cases/workload.key tests/cases/workload.adc tests/cases/workload.det; do
    [ -f "$file" ] || fail "missing $file"
done

# The RTL files and both periods come from the design file
mkdir -p "$out"
out=$(cd "$out" && pwd)
list=$out/files.f
python3 - "$design" "$list" "$out/period" "$sys_period_ns" <<'EOF' || fail "cannot read $design"
import json, os, sys
design = json.load(open(sys.argv[1]))
clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
if abs(clocks["sys_clk"] - float(sys.argv[4])) > 1e-9:
    sys.exit(f"sys_clk is {clocks['sys_clk']} ns, the bench runs it at {sys.argv[4]} ns")
missing = [name for name in design["files"] if not os.path.isfile(name)]
if not design["files"] or missing:
    sys.exit(f"no RTL files, or missing: {' '.join(missing)}")
with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(design["files"]) + "\n")
with open(sys.argv[3], "w") as handle:
    handle.write(f"{clocks['ch_clk']}\n")
EOF
period_ns=$(cat "$out/period")

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
echo "stall: building the bench on the RTL of $design"
rm -rf "$out/obj"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --cc --exe --main --prefix Vbench --top-module stall_tb -o bench \
        --Mdir "$out/obj" -Irtl "$sram" -f "$list" tests/unit/stall_tb.sv \
        -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    fail "the bench did not build (log $out/build.log)"
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j "$build_jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
        > "$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    fail "the bench did not compile (log $out/compile.log)"
fi
[ -x "$out/obj/bench" ] || fail "no bench binary"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Run n takes phases n - 1, n - 1 + RUNS and so on of the sweep, and starts
# ch_clk at its own offset in the sys_clk period. An offset is an odd
# number of picoseconds, as every phase is, so that no ch_clk edge meets a
# sys_clk edge at the same time step.
rm -rf "$out/runs"
mkdir -p "$out/runs"
awk -v count="$runs" -v period="$sys_period_ns" 'BEGIN {
    for (i = 0; i < count; i++) {
        picoseconds = int(i * period * 1000 / count)
        if (picoseconds % 2 == 0)
            picoseconds++
        printf "%d %.3f\n", i + 1, picoseconds / 1000
    }
}' > "$out/jobs.txt"

echo "stall: $runs runs, stalls of $first to $last sys_clk cycles at phases $step ns apart, ch_clk $period_ns ns, $jobs side by side"
start_time=$(date +%s)
export out timeout_s period_ns first last safe step runs
xargs -P "$jobs" -L 1 bash -c '
    set -o pipefail
    run=$1; offset=$2
    log=$out/runs/run$run.log
    timeout "$timeout_s" "$out/obj/bench" +period_ns="$period_ns" +ch_offset_ns="$offset" \
        +phase_step_ns="$step" +phase_first=$((run - 1)) +phase_stride="$runs" \
        +first_cycles="$first" +last_cycles="$last" +safe_cycles="$safe" \
        +verilator+rand+reset+2 +verilator+seed+"$run" 2>&1 \
        | grep -v -E "^ *[0-9]+ (Reading|Writing) " > "$log"
    echo "${PIPESTATUS[0]}" > "$log.status"
' bash < "$out/jobs.txt"
wall=$(( $(date +%s) - start_time ))

# ----------------------------------------------------------------------------
# Verdict of each run
# ----------------------------------------------------------------------------
# A claim error is a lost word in a stall that --safe calls safe. Every
# other error, a missing verdict or a short trial list fails outright.
broken=0
claim_errors=0
phases=""
: > "$out/trials.txt"
while read -r run offset; do
    log=$out/runs/run$run.log
    status=$(cat "$log.status" 2>/dev/null || echo none)
    counts=$(sed -n "s/^phases: \([0-9]*\) of \([0-9]*\)$/\1 \2/p" "$log" 2>/dev/null | tail -n 1)
    trials=$(grep -c "^TRIAL " "$log" 2>/dev/null || true)
    errors=$(sed -n "s/^errors: \([0-9]*\), \([0-9]*\) of them .*/\1 \2/p" "$log" 2>/dev/null | tail -n 1)
    claims=0
    others=0
    if [ -n "$errors" ]; then
        claims=${errors#* }
        others=$(( ${errors%% *} - claims ))
    fi
    compared=$(sed -n "s/^words: .* \([0-9]*\) compared.*/\1/p" "$log" 2>/dev/null | tail -n 1)
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" 2>/dev/null | tail -n 1)
    problem=""
    case "$status" in
        0)   ;;
        124) problem="timed out after $timeout_s s" ;;
        *)   problem="exit status $status" ;;
    esac
    if [ -n "$problem" ]; then
        :
    elif [ -z "$verdict" ] || [ -z "$errors" ] || [ -z "$counts" ]; then
        problem="no verdict"
    elif [ -n "$phases" ] && [ "${counts#* }" != "$phases" ]; then
        problem="a sweep of ${counts#* } phases, not $phases"
    elif [ "$trials" != $(( (last - first + 1) * ${counts%% *} )) ]; then
        problem="$trials of $(( (last - first + 1) * ${counts%% *} )) trials"
    elif [ "${compared:-0}" -eq 0 ]; then
        problem="no word compared"
    elif [ "$others" -ne 0 ]; then
        problem=$(grep "^ERROR" "$log" | grep -v -m 1 "are taken as safe" || echo "$others errors")
    elif [ "$verdict" != "BENCH PASS" ] && [ "$claims" -eq 0 ]; then
        problem="$verdict without an error line"
    elif [ "$verdict" = "BENCH PASS" ] && [ "$claims" -ne 0 ]; then
        problem="claim errors under a passing verdict"
    fi
    if [ -n "$problem" ]; then
        echo "  run $run (ch_clk offset $offset ns): $problem (log $log)"
        broken=$((broken + 1))
    fi
    claim_errors=$((claim_errors + claims))
    [ -n "$phases" ] || phases=${counts#* }
    grep "^TRIAL " "$log" | sed "s/^TRIAL /run $run chofs $offset /" >> "$out/trials.txt"
done < "$out/jobs.txt"
[ "$broken" -eq 0 ] || fail "$broken of $runs runs did not run cleanly"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# For each stall length: trials, the widest gap between tested phases
# (around the word cycle), and the phases that lost a word.
if ! awk -v first="$first" -v last="$last" -v word="$(awk -v p="$period_ns" 'BEGIN { print 8 * p }')" \
        -v step="$step" -v phases="$phases" -v summary="$out/summary.txt" '
    function fail(text) { print "stall: FAIL " text; failed = 1; exit 1 }
    {
        if (NF != 14 || $5 != "cycles" || $7 != "phase" || $11 != "lost" || $13 != "overflow")
            fail("cannot read trial line: " $0)
        cycles = $6; phase = $8; lost = $12
        if (phase < 0 || phase > word + 0.001)
            fail("phase " phase " ns is outside the word cycle")
        count[cycles]++
        list[cycles, count[cycles]] = phase
        lost_at[cycles, count[cycles]] = lost
        if (lost > 0)
            losing[cycles]++
        total++
    }
    END {
        if (failed) exit 1
        if (total == 0) fail("no trial ran")
        printf "%-8s %-8s %-8s %-10s %s\n", "Cycles", "Trials", "Losing", "Max gap", "Losing phases (ns)" > summary
        widest = 0
        for (cycles = first; cycles <= last; cycles++) {
            n = count[cycles]
            if (n != phases) fail(n " trials of " cycles " cycles, the sweep has " phases " phases")
            for (i = 1; i <= n; i++) {
                sorted[i] = list[cycles, i]
                dropped[i] = lost_at[cycles, i]
            }
            for (i = 2; i <= n; i++) {
                value = sorted[i]
                flag = dropped[i]
                for (j = i - 1; j >= 1 && sorted[j] > value; j--) {
                    sorted[j + 1] = sorted[j]
                    dropped[j + 1] = dropped[j]
                }
                sorted[j + 1] = value
                dropped[j + 1] = flag
            }
            gap = sorted[1] + word - sorted[n]
            for (i = 2; i <= n; i++) if (sorted[i] - sorted[i - 1] > gap) gap = sorted[i] - sorted[i - 1]
            if (gap > widest) widest = gap

            # Losing phases as intervals of neighbouring tested phases
            range = ""
            for (i = 1; i <= n; i++) {
                if (dropped[i] == 0) continue
                if (i == 1 || dropped[i - 1] == 0) opening = sorted[i]
                if (i == n || dropped[i + 1] == 0)
                    range = range (range == "" ? "" : ", ") sprintf("%.3f to %.3f", opening, sorted[i])
            }
            if (range == "") range = "none"
            printf "%-8d %-8d %-8d %-10.3f %s\n", cycles, n, losing[cycles] + 0, gap, range > summary
            if (losing[cycles] == 0 && shortest == "") longest = cycles
            if (losing[cycles] > 0 && shortest == "") {
                shortest = cycles
                where = range
            }
        }
        close(summary)
        while ((getline line < summary) > 0) print "  " line
        if (widest > step + 0.005) fail(sprintf("phases %.3f ns apart, more than the step of %s ns", widest, step))
        if (shortest == "") fail("no stall of up to " last " cycles lost a word, so the sweep did not find the limit")
        if (longest == "") fail("the shortest stall of the sweep, " first " cycles, already lost a word")
        printf "FIGURE stall_longest_safe_cycles %d\n", longest
        printf "FIGURE stall_shortest_losing_cycles %d\n", shortest
        printf "FIGURE stall_shortest_losing_phases_ns %s\n", where
        printf "FIGURE stall_trials %d\n", total
        printf "FIGURE stall_widest_phase_gap_ns %.3f\n", widest
    }' "$out/trials.txt" | tee "$out/figures.txt"; then
    fail "the trials of $out/trials.txt do not give the figures"
fi
grep -q "^FIGURE stall_longest_safe_cycles" "$out/figures.txt" || fail "no figures"
longest=$(sed -n "s/^FIGURE stall_longest_safe_cycles //p" "$out/figures.txt")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
echo "stall: $runs runs, $(wc -l < "$out/trials.txt") trials in $wall s"

if [ $expect_fail -eq 1 ]; then
    if [ "$claim_errors" -eq 0 ] || [ "$longest" -ge "$safe" ]; then
        fail "a claim of $safe safe cycles should fail, but no stall of up to $safe cycles lost a word"
    fi
    echo "stall: the claim of $safe safe cycles fails as it should:"
    grep -h "^ERROR .*are taken as safe" "$out"/runs/run*.log | sort -k6,6n -k11,11n | head -n 3 | sed "s/^/  /"
    echo "stall: PASS (expected failure seen)"
    exit 0
fi

if [ "$claim_errors" -ne 0 ] || [ "$longest" -lt "$safe" ]; then
    grep -h "^ERROR .*are taken as safe" "$out"/runs/run*.log | sort -k6,6n -k11,11n | head -n 3 | sed "s/^/  /"
    fail "a stall of at most $safe sys_clk cycles lost a word; the longest safe at every phase is $longest"
fi
echo "stall: PASS, stalls of up to $longest sys_clk cycles lose no word at any tested phase"

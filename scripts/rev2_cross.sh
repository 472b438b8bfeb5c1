#!/bin/sh
# ==============================================================================
# rev2_cross.sh    Each revision's bench failing on the other RTL
# ==============================================================================
# Usage: rev2_cross.sh SRC, with the copies that rev2_sources.sh made in SRC

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "rev2_cross: FAIL $*"
    exit 1
}

[ $# -eq 1 ] || fail "usage: rev2_cross.sh SRC"
src=$1
out=${OUT:-build/rev2/checks/cross}
for file in "$src/rtl/rdc_regs.sv" "$src/tb/clarence_rdc_tb.sv" "$src/tb/clarence_rdc_tb_runs.svh"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# One run from start 1 of a bench on the other revision's RTL. It must end
# with BENCH FAIL and hold an error line for every pattern given.
cross() {
    name=$1
    run=$2
    rtl_root=$3
    bench_dir=$4
    shift 4
    rm -rf "${out:?}/$name"
    log=$out/$name/runs/$run.start1.log
    if STARTS=1 RUNS=$run JOBS=1 RTL_ROOT=$rtl_root BENCH=$bench_dir/clarence_rdc_tb.sv BENCH_INC=$bench_dir \
            OUT=$out/$name sh scripts/powerup_starts.sh "$name" > "$out/$name.log" 2>&1; then
        fail "$name: run $run passed"
    fi
    if [ ! -f "$log" ]; then
        tail -n 5 "$out/$name.log"
        fail "$name: run $run did not run"
    fi
    grep -q "^BENCH FAIL" "$log" || fail "$name: run $run ended without BENCH FAIL ($log)"
    for pattern in "$@"; do
        line=$(grep -m 1 -E "^ERROR .*$pattern" "$log") || fail "$name: no error line matches '$pattern' in $log"
        echo "rev2_cross: $name: $line"
    done
}

cross released_bench_on_rev2 commands "$src" tb \
    "ID reads c12[0-9a-f], expected C11 "
cross rev2_bench_on_released overflow_status "$root" "$src/tb" \
    "ID reads c11[0-9a-f], expected C12 " \
    "STATUS reads [0-9a-f]{3}[0-7] .*expected [0-9a-f]{3}[89a-f]"

echo "rev2_cross: PASS each bench fails on the other revision"

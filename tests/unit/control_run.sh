#!/bin/sh
# ============================================================================
# control_run.sh    Build and run the control unit testbenches
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CONTROL_BUILD:-$root/build/control/unit}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

# Control sources only, the datapath units are not needed here
sources="rdc_clock_gate rdc_sync rdc_reset_sync rdc_reset_ctrl rdc_async_fifo
rdc_packer rdc_cfg_xfer rdc_readback rdc_regs rdc_cmd_decoder
rdc_output_arbiter rdc_ecc_pass"

files=""
for module in $sources; do
    files="$files ${CONTROL_RTL:-$root/rtl}/$module.sv"
done

failed=0
for bench in ${*:-control_fifo_tb control_cmd_tb control_ecc_tb control_overflow_tb control_held_tb control_reset_tb}; do
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= \
        --top-module "$bench" --Mdir "$build/$bench" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        $files "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1 || {
        echo "$bench: build failed, see $build/$bench.build.log"
        failed=1
        continue
    }
    "$build/$bench/V$bench" > "$build/$bench.log" 2>&1 || true
    if tail -n 20 "$build/$bench.log" | grep -q "^BENCH PASS"; then
        echo "$bench: pass"
    else
        echo "$bench: FAIL"
        grep -E "ERROR|BENCH FAIL" "$build/$bench.log" | head -n 20
        failed=1
    fi
done

exit $failed

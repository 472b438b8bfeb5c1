#!/usr/bin/env bash
# ============================================================================
# latency.sh    Adaptation latency check at 7, 9 and 13 taps
# ============================================================================

exec "$(dirname "$0")/equalizer.sh" "${1:-verilator}" latency_tb

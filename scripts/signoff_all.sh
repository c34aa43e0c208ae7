#!/usr/bin/env bash
# Rebuilds every level that the flow can build and runs the sign-off command and our own checks on each.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/signoff_all/$name.log
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: PASS $name"
    else
        failed=$((failed + 1))
        echo "signoff: FAIL $name (log $log)"
    fi
    grep -E '^SIGNOFF' "$log" || true
}

# PARTITION
step partition_backend make backend-partition
step partition_signoff signoff run signoff/spmv_partition.toml --out build/signoff/spmv_partition
step partition_scan_shift make scan-shift-partition
step partition_targets make targets-partition
step partition_scan_inputs make scan-inputs-partition

# TOP
# A make of its own, so that the top picks up the partition's final views.
step engine_backend make backend-engine
step engine_signoff signoff run signoff/spmv_engine.toml --out build/signoff/spmv_engine
step engine_scan_shift make scan-shift-engine

# ACROSS THE LEVELS
# The top's targets read the clock arrivals of flat timing.
step flat_timing make flat-timing
step engine_targets make targets-engine
step ir_125 make ir-125
step reset_x make reset-x

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

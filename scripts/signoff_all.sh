#!/usr/bin/env bash
# Rebuilds every level that the flow can build, runs the sign-off command on
# each with --record (its figures go to runs/signoff.csv), our own checks and
# the hand-off views with their read-back checks. Independent steps run side
# by side: the partition's checks beside the top's back end, and the top's
# sign-off beside its scan, flat-timing, reset and view checks.
# RELEASE=1 also runs the sign-off command with its release bars on each level.
set -u
cd "$(dirname "$0")/.."
LOGS=build/signoff_all
rm -rf "$LOGS"
mkdir -p "$LOGS"

# One step: its log and a status file, so that steps in subshells count too.
step() {
    local name=$1
    shift
    local log=$LOGS/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo pass > "$LOGS/$name.status"
        echo "signoff: PASS $name ($(( (SECONDS - start) / 60 )) min)"
    else
        echo fail > "$LOGS/$name.status"
        echo "signoff: FAIL $name ($(( (SECONDS - start) / 60 )) min, log $log)"
    fi
    grep -E '^SIGNOFF' "$log" || true
}

# PARTITION
step partition_backend make backend-partition

# The partition's sign-off and checks beside the top's back end, which reads
# only the partition's final views.
(
    step partition_signoff signoff run signoff/spmv_partition.toml -j 3 --record --out build/signoff/spmv_partition
    step partition_scan_shift make scan-shift-partition
    step partition_targets make targets-partition
    step partition_scan_inputs make scan-inputs-partition
    step partition_views make views-check-partition
) &
step engine_backend make backend-engine
wait

# TOP
# The traced scan run also writes the shift activity that ir-125 reads.
(
    step engine_signoff signoff run signoff/spmv_engine.toml -j 6 --record --out build/signoff/spmv_engine
) &
(
    step engine_scan_shift make scan-activity-engine
) &
(
    step flat_timing make flat-timing
    step reset_x make reset-x
    step engine_views make views-check-engine
) &
wait

# ACROSS THE LEVELS
# The top's targets read the clock arrivals of flat timing; IR reads the
# sign-off power and the shift activity; the nested DRC check reads the top's
# sign-off markers.
if [ "${RELEASE:-0}" = 1 ]; then
    (
        step partition_release signoff run signoff/spmv_partition.toml -j 3 --release --out build/signoff/release_spmv_partition
        step engine_release signoff run signoff/spmv_engine.toml -j 6 --release --out build/signoff/release_spmv_engine
    ) &
fi
step engine_targets make targets-engine
step ir_125 make ir-125
step nested_drc make nested-drc-engine
wait

passed=$(grep -l '^pass$' "$LOGS"/*.status | wc -l)
failed=$(grep -l '^fail$' "$LOGS"/*.status | wc -l)
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

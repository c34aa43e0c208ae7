#!/usr/bin/env bash
# Flat timing across the hierarchy: the top's and the partition's final
# netlists and parasitics in sta, every sign-off mode at the slow and fast
# corners, setup and hold. The func and capture sessions at the slow corner
# also write the register clock arrivals that targets.py reads for the skew
# through the hierarchy.
set -u
cd "$(dirname "$0")/.."
export ENGINE_NETLIST=${ENGINE_NETLIST:-build/flow/spmv_engine/final.v}
export ENGINE_SPEF=${ENGINE_SPEF:-build/flow/spmv_engine/final.spef}
export PARTITION_NETLIST=${PARTITION_NETLIST:-build/flow/spmv_partition/final.v}
export PARTITION_SPEF=${PARTITION_SPEF:-build/flow/spmv_partition/final.spef}
export OUT=${OUT:-build/ownchecks/flat_timing}
threads=${THREADS:-4}
mkdir -p "$OUT"

# Arrivals of an earlier run are removed first, so that the skew check never
# reads them after a session of this run has failed.
rm -f "$OUT"/*_clock_arrivals.txt

for input in "$ENGINE_NETLIST" "$ENGINE_SPEF" "$PARTITION_NETLIST" "$PARTITION_SPEF"; do
    if [ ! -s "$input" ]; then
        echo "flat timing: FAIL, cannot read $input"
        exit 1
    fi
done

# MODES AND CORNERS
failed=0
summary=$OUT/summary.txt
: > "$summary"
for mode in func shift capture; do
    for corner in slow fast; do
        log=$OUT/${mode}_$corner.log
        if ! MODE=$mode CORNER=$corner timeout 1800 sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1; then
            echo "flat timing: FAIL $mode $corner, sta stopped (log $log)"
            failed=1
            continue
        fi
        line=$(grep -E "^FLAT $mode $corner setup" "$log")
        if ! [[ $line =~ setup\ (-?[0-9.]+)\ ps\ tns\ (-?[0-9.]+)\ ps\ hold\ (-?[0-9.]+)\ ps ]]; then
            echo "flat timing: FAIL $mode $corner, no slack in $log"
            failed=1
            continue
        fi
        setup=${BASH_REMATCH[1]}
        hold=${BASH_REMATCH[3]}
        # Fill and tap cells have no Liberty and become black boxes, which is
        # harmless. An error, or any warning while the SDC is read, is not.
        if grep -qE "^Error|^Warning [0-9]+: constraints/" "$log"; then
            echo "flat timing: FAIL $mode $corner, sta errors or SDC warnings in $log"
            failed=1
        fi
        verdict=PASS
        if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
            verdict=FAIL
            failed=1
        fi
        echo "$line $verdict" | tee -a "$summary"
    done
done

if [ "$failed" -ne 0 ]; then
    echo "flat timing: FAIL"
    exit 1
fi
echo "flat timing: PASS"

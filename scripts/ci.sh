#!/usr/bin/env bash
# Runs the CI checks side by side and prints one line per check and a count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

verdict() {
    local name=$1 log=$2 status=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: PASS $name"
    else
        failed=$((failed + 1))
        echo "ci: FAIL $name (exit $status, log $log)"
        tail -n 30 "$log"
    fi
}

# FUNCTION: lock, design, bench, mutants and coverage of the top
signoff run signoff/spmv_engine.toml --only lock,design,bench,mutants,coverage -j 6 \
    --out build/signoff/ci_function > build/ci/function.log 2>&1 &
function_job=$!

# PARTITION FLOW THROUGH PLACEMENT, FLOORPLAN CHECK
make ci-partition > build/ci/partition.log 2>&1
verdict "partition flow through placement and floorplan check" build/ci/partition.log $?

# EARLY CONSTRAINT CHECKS
signoff run signoff/spmv_partition.toml --early build/flow/spmv_partition/place.odb \
    --out build/signoff/ci_early_partition > build/ci/early_partition.log 2>&1
verdict "early checks of spmv_partition" build/ci/early_partition.log $?

make synth-engine > build/ci/synth_engine.log 2>&1
verdict "synthesis of spmv_engine" build/ci/synth_engine.log $?

# Every memory wrapper in test mode: no unknown read data, four-state.
bash tb/wrapper_test_mode.sh build/ci/wrapper_test_mode > build/ci/wrapper_test_mode.log 2>&1
verdict "memory wrappers return their test registers in test mode" build/ci/wrapper_test_mode.log $?

# The hierarchy skew check against hand-written arrival files.
make targets-hierarchy-skew-cases > build/ci/hierarchy_skew.log 2>&1
verdict "hierarchy skew check passes a good case and fails four bad ones" build/ci/hierarchy_skew.log $?

# The check of DRC markers on the register files' supply bars inside the
# partitions, against hand-written placements and marker lists.
make nested-drc-cases > build/ci/nested_drc.log 2>&1
verdict "nested macro DRC check passes a good case and fails four bad ones" build/ci/nested_drc.log $?

python3 scripts/check_depth.py > build/ci/check_depth.log 2>&1
verdict "update queue depth equal in the partition and the distributor" build/ci/check_depth.log $?

# No register may sit between two partitions' scan ports.
make scan-structure-engine > build/ci/scan_structure.log 2>&1
verdict "no register between partition scan ports" build/ci/scan_structure.log $?

signoff run signoff/spmv_engine.toml --early build/flow/spmv_engine/synth.v \
    --out build/signoff/ci_early_engine > build/ci/early_engine.log 2>&1
verdict "early checks of spmv_engine" build/ci/early_engine.log $?

signoff run signoff/spmv_partition.toml --only lock,design \
    --out build/signoff/ci_partition_design > build/ci/partition_design.log 2>&1
verdict "lock and design of spmv_partition" build/ci/partition_design.log $?

wait $function_job
verdict "function checks of spmv_engine" build/ci/function.log $?

for log in build/ci/function.log build/ci/early_partition.log build/ci/early_engine.log; do
    grep -E '^SIGNOFF|^figures' "$log"
done
echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

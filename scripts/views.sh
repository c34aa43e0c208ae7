#!/usr/bin/env bash
# Collects the hand-off views of every level that the flow builds into build/views.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/views
mkdir -p "$out/spmv_partition"
partition=build/flow/spmv_partition
for file in final.gds final.v final.spef final.def views/spmv_partition.lef \
    views/spmv_partition_slow.lib views/spmv_partition_typical.lib views/spmv_partition_fast.lib; do
    cp "$partition/$file" "$out/spmv_partition/"
done
cp constraints/spmv_partition.func.sdc constraints/spmv_partition.shift.sdc constraints/spmv_partition.capture.sdc \
    "$out/spmv_partition/"
ls -l "$out/spmv_partition"

mkdir -p "$out/spmv_engine"
engine=build/flow/spmv_engine
for file in final.gds final.v final.spef final.def views/spmv_engine.lef \
    views/spmv_engine_slow.lib views/spmv_engine_typical.lib views/spmv_engine_fast.lib; do
    cp "$engine/$file" "$out/spmv_engine/"
done
cp constraints/spmv_engine.func.sdc constraints/spmv_engine.shift.sdc constraints/spmv_engine.capture.sdc \
    "$out/spmv_engine/"
ls -l "$out/spmv_engine"

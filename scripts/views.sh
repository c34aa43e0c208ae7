#!/usr/bin/env bash
# Collects the hand-off views of the named levels into build/views.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ "$#" -eq 0 ]; then
    echo "usage: scripts/views.sh LEVEL..." >&2
    exit 2
fi

for level in "$@"; do
    flow=build/flow/$level
    out=build/views/$level
    rm -rf "$out"
    mkdir -p "$out"

    # LAYOUT AND NETLISTS
    for file in final.gds final.def final.v chains.txt; do
        cp "$flow/$file" "$out/"
    done
    cp "$flow/views/${level}_power.v" "$flow/views/$level.lef" "$out/"

    # TIMING
    for corner in slow typical fast; do
        cp "$flow/views/${level}_$corner.lib" "$flow/views/${level}_$corner.spef" "$out/"
    done
    for mode in func shift capture; do
        cp "constraints/$level.$mode.sdc" "$out/"
    done

    ls -l "$out"
done

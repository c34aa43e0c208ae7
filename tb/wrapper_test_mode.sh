#!/usr/bin/env bash
# Four-state run of every memory wrapper in test mode, on Icarus.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/wrapper_test_mode}
mkdir -p "$out"

iverilog -g2012 -o "$out/wrapper_test_mode.vvp" \
    sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv \
    rtl/sram_256x64.sv rtl/sram_128x64.sv rtl/regfile_128x64.sv rtl/regfile_64x64.sv \
    tb/wrapper_test_mode_tb.sv
vvp -n "$out/wrapper_test_mode.vvp" +seed=1 | tee "$out/run.log"
grep -q "^BENCH PASS$" "$out/run.log" && ! grep -q "^ERROR\|^BENCH FAIL" "$out/run.log"

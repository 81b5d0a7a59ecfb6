#!/bin/sh
# Builds and runs the rate sequencer bench with the clock hub.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top/rate_seq
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# kit models with the timing-check delayed nets replaced by the plain inputs
sed 's/delayed_//g' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_functional.v"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_rate_seq --Mdir "$build/obj" -o tb_rate_seq \
  "$root/rtl/trk_pkg.sv" "$root/rtl/trk_sync.sv" "$root/rtl/trk_reset_sync.sv" \
  "$root/rtl/trk_clock_mux.sv" "$root/rtl/trk_clock_test_mux.sv" "$root/rtl/trk_clock_hub.sv" \
  "$root/rtl/trk_rate_seq.sv" "$root/tests/unit/top/tb_rate_seq.sv" \
  "$build/sg13g2_stdcell_functional.v" "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1

"$build/obj/tb_rate_seq" | tee "$build/run.log" | grep -E "TABLE|ERROR|PASS|FAIL"
grep -q "^PASS" "$build/run.log"

#!/bin/sh
# Builds and runs the S4 unit testbench; extra arguments go to the simulation (+seed=N +records=N).
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/s4/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# The kit models route every input through timing-check delayed nets, which the simulator leaves undriven.
sed 's/delayed_//g' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_functional.v"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --top-module tb_s4_unit -Mdir "$build" \
  rtl/trk_pkg.sv rtl/trk_loop_pkg.sv rtl/trk_s4_pkg.sv model/trk_s4_model.sv \
  rtl/trk_s4_multiplier.sv rtl/trk_s4_divider.sv rtl/trk_s4_root.sv rtl/trk_s4_energy.sv rtl/trk_s4_normalize.sv \
  rtl/trk_s4_result.sv rtl/trk_sram_1p.sv rtl/trk_clock_gate.sv rtl/trk_s4_unit.sv tests/unit/s4/tb_s4_unit.sv \
  "$build/sg13g2_stdcell_functional.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/Vtb_s4_unit" "$@"

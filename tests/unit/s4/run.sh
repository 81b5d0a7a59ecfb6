#!/bin/sh
# Builds and runs the S4 unit testbench; extra arguments go to the simulation (+seed=N +records=N).
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/s4/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL --top-module tb_s4_unit -Mdir "$build" \
  rtl/trk_pkg.sv rtl/trk_loop_pkg.sv rtl/trk_s4_pkg.sv model/trk_s4_model.sv \
  rtl/trk_s4_multiplier.sv rtl/trk_s4_divider.sv rtl/trk_s4_root.sv rtl/trk_s4_energy.sv \
  rtl/trk_s4_result.sv rtl/trk_sram_1p.sv rtl/trk_s4_unit.sv tests/unit/s4/tb_s4_unit.sv \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/Vtb_s4_unit" "$@"

#!/bin/sh
# Builds and runs the gain solver testbench.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/s4/gain
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_gain_solver -Mdir "$build" \
  rtl/trk_pkg.sv rtl/trk_loop_pkg.sv rtl/trk_s4_pkg.sv model/trk_s4_model.sv \
  rtl/trk_gain_solver.sv tests/unit/s4/tb_gain_solver.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/Vtb_gain_solver" "$@"

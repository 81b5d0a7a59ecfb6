#!/bin/sh
# Builds and runs the loop engine unit testbench against the reference model.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/engine/unit}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build" -o tb_engine --top-module tb_engine \
  "$rtl/trk_loop_pkg.sv" \
  "$root/model/trk_loop_model.sv" \
  "$rtl/trk_multiplier.sv" \
  "$rtl/trk_cordic.sv" \
  "$rtl/trk_code_disc.sv" \
  "$rtl/trk_cn0.sv" \
  "$rtl/trk_engine.sv" \
  "$root/tests/unit/engine/tb_engine.sv" > "$build/build.log"
"$build/tb_engine" +verilator+seed+${SEED:-1} +verilator+rand+reset+2

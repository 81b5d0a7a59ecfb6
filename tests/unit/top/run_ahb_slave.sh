#!/bin/sh
# Builds and runs the AHB slave bench.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top/ahb_slave
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_ahb_slave --Mdir "$build/obj" -o tb_ahb_slave \
  "$root/rtl/trk_pkg.sv" "$root/rtl/trk_sync.sv" "$root/rtl/trk_reset_sync.sv" "$root/rtl/trk_handshake.sv" "$root/rtl/trk_level_handshake.sv" \
  "$root/rtl/trk_ahb_slave.sv" "$root/tests/unit/top/tb_ahb_slave.sv" > "$build/build.log" 2>&1

"$build/obj/tb_ahb_slave" | tee "$build/run.log" | grep -E "FIGURE|ERROR|PASS|FAIL"
grep -q "^PASS" "$build/run.log"

#!/bin/sh
# Builds and runs the partition shell bench for one and two engines, then its self test, which must fail.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/ant/unit
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# The kit models route every input through timing-check delayed nets, which the simulator leaves undriven.
sed 's/delayed_//g' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_functional.v"

sources="$root/rtl/trk_loop_pkg.sv $root/rtl/trk_pkg.sv $root/rtl/trk_reset_sync.sv $root/rtl/trk_clock_gate.sv
  $root/rtl/trk_sram_2p.sv $root/rtl/trk_epoch.sv $root/rtl/trk_dispatch.sv $root/rtl/trk_state_store.sv
  $root/rtl/trk_write_loader.sv $root/rtl/trk_record_fifo.sv $root/rtl/trk_ant.sv
  $root/tests/unit/ant/stub_engine.sv $root/tests/unit/ant/tb_trk_ant.sv
  $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $build/sg13g2_stdcell_functional.v $cells/sg13g2_udp.v"

status=0
for engines in 2 1; do
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL -GENGINES=$engines --top-module tb_trk_ant --Mdir "$build/obj$engines" -o tb_trk_ant \
    $sources > "$build/build$engines.log" 2>&1
  "$build/obj$engines/tb_trk_ant" +verilator+seed+1 | tee "$build/engines$engines.log" | grep -E "FIGURE|ERROR|PASS|FAIL"
  grep -q "^PASS" "$build/engines$engines.log" || status=1
done

"$build/obj2/tb_trk_ant" +verilator+seed+1 +self_test > "$build/self_test.log"
if grep -q "^FAIL" "$build/self_test.log"; then
  echo "self test: processing a repeated dump fails the bench as expected"
else
  echo "self test: the bench did not catch a repeated dump being processed"
  status=1
fi
exit $status

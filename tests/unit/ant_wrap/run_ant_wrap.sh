#!/bin/sh
# Builds the partition with its engine for one and two engines, runs 68,000 epochs past the epoch count's wrap,
# then the self test, which must fail.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ant/wrap}
rtl=${RTL_DIR:-$root/rtl}
seed=${SEED:-1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# The kit models route every input through timing-check delayed nets, which the simulator leaves undriven.
sed 's/delayed_//g' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_functional.v"

sources="$rtl/trk_loop_pkg.sv $rtl/trk_pkg.sv $root/model/trk_loop_model.sv
  $rtl/trk_reset_sync.sv $rtl/trk_clock_gate.sv $rtl/trk_sram_2p.sv $rtl/trk_epoch.sv
  $rtl/trk_dispatch.sv $rtl/trk_multiplier.sv $rtl/trk_cordic.sv $rtl/trk_code_disc.sv
  $rtl/trk_cn0.sv $rtl/trk_engine.sv $rtl/trk_state_store.sv $rtl/trk_write_loader.sv
  $rtl/trk_record_fifo.sv $rtl/trk_ant.sv $root/tests/unit/ant_wrap/tb_trk_ant_wrap.sv
  $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $build/sg13g2_stdcell_functional.v $cells/sg13g2_udp.v"

status=0
for engines in ${ENGINES:-1 2}; do
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL -GENGINES=$engines --top-module tb_trk_ant_wrap --Mdir "$build/obj$engines" -o tb_trk_ant_wrap \
    $sources > "$build/build$engines.log" 2>&1
  "$build/obj$engines/tb_trk_ant_wrap" +verilator+seed+$seed > "$build/wrap$engines.log" || status=1
  grep -E "FIGURE|ERROR|PASS|FAIL" "$build/wrap$engines.log"
  grep -q "^PASS" "$build/wrap$engines.log" || status=1
done

# The self test runs only past the first scan mark, in epoch 4,114.
"$build/obj$engines/tb_trk_ant_wrap" +verilator+seed+$seed +self_test +epochs=4200 > "$build/self_test.log" || true
if grep -q "^FAIL" "$build/self_test.log"; then
  echo "self test: a scan that never marks fails the bench as expected"
else
  echo "self test: the bench did not catch a scan that never marks"
  status=1
fi
exit $status

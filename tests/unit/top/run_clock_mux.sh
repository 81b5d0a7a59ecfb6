#!/bin/sh
# Builds and runs the clock mux bench, then its self test, which must fail.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top/clock_mux
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# The kit models route every input through timing-check delayed nets, which the simulator leaves undriven.
# A build copy with the plain input names keeps the kit's own functional tables.
sed 's/delayed_//g' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_functional.v"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_clock_mux --Mdir "$build/obj" -o tb_clock_mux \
  "$root/tests/unit/top/tb_clock_mux.sv" "$root/rtl/trk_clock_mux.sv" \
  "$build/sg13g2_stdcell_functional.v" "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1

status=0
for seed in 1 2 3; do
  "$build/obj/tb_clock_mux" +seed=$seed | tee "$build/seed$seed.log" | grep -E "FIGURE|ERROR|PASS|FAIL"
  grep -q "^PASS" "$build/seed$seed.log" || status=1
done

"$build/obj/tb_clock_mux" +seed=1 +self_test > "$build/self_test.log"
if grep -q "^FAIL" "$build/self_test.log"; then
  echo "self test: a plain mux fails the phase check as expected"
else
  echo "self test: the phase check did not catch a plain mux"
  status=1
fi
exit $status

#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl_dir=rtl
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    *) echo "usage: tests/switching/run.sh [--rtl DIR] [--netlist TOP.v --netlist PARTITION.v]"; exit 2 ;;
  esac
done

build=build/switching/${SWITCHING_NAME:-rtl}
if [ ${#netlists[@]} -gt 0 ] && [ -z "${SWITCHING_NAME:-}" ]; then
  build=build/switching/netlist
fi
mkdir -p "$build"

# DESIGN FILES
defines=()
if [ ${#netlists[@]} -gt 0 ]; then
  for file in "${netlists[@]}"; do
    [ -f "$file" ] || { echo "netlist $file not found"; exit 1; }
  done
  printf '%s\n' "${netlists[@]}" > "$build/design.f"
  defines+=(-DNETLIST)
else
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s|^rtl/|$rtl_dir/|" > "$build/design.f"
fi

# KIT MODELS
# The cell models clock their flops through the delayed nets of their timing
# checks, which Verilator leaves undriven, so the build reads a copy with those
# nets joined to the pins. The mux's enable flops also get 100 ps from clock to
# output, so that an enable reaching a gate while its clock is high cuts a
# pulse short here as it would in silicon, instead of in zero time.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed -e 's/delayed_//g' \
  -e '/^module sg13g2_dfrbp_1 /,/^endmodule/s/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
  "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_functional.v"
grep -q 'buf #0.1 (Q' "$build/sg13g2_stdcell_functional.v" || { echo "kit flop model not as expected"; exit 1; }
models=(
  "$cells/sg13g2_udp.v"
  "$build/sg13g2_stdcell_functional.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

bench=(
  model/trk_loop_model.sv
  model/trk_s4_model.sv
  tb/trk_tb_pkg.sv
  tb/trk_tb_correlator.sv
  tb/trk_tb_formatter.sv
  tb/trk_tb_ahb_master.sv
  tb/trk_tb_scoreboard.sv
  tests/switching/trk_switching_tb.sv
)

# BUILD
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --x-initial unique --x-assign unique \
  -O1 --top-module trk_switching_tb -I"$rtl_dir" --Mdir "$build/obj" -o switching \
  $(cat "$build/design.f") "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "switching test build failed, see $build/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# RUN
start=$(date +%s)
"$build/obj/switching" +verilator+seed+1 > "$build/run.log" 2>&1 || true
echo "ran in $(( $(date +%s) - start )) s, log in $build/run.log"
grep -E '^(change|  |shortest|BENCH ERROR|SWITCHING|note: .*(slips|dropped at the))' "$build/run.log" | head -n 60
if grep -q 'BENCH ERROR\|SWITCHING FAIL\|%Error\|%Fatal' "$build/run.log"; then
  exit 1
fi
grep -v '^- ' "$build/run.log" | tail -n 1 | grep -qx 'SWITCHING PASS'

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
# Exit 1 is a failed test. Anything that stops the test from reaching its
# verdict exits 2.
defines=()
if [ ${#netlists[@]} -gt 0 ]; then
  for file in "${netlists[@]}"; do
    [ -f "$file" ] || { echo "netlist $file not found"; exit 2; }
  done
  printf '%s\n' "${netlists[@]}" > "$build/design.f"
  defines+=(-DNETLIST)
  python3 tests/switching/probes.py "$build/probes.svh" netlist "${netlists[@]}" || exit 2
else
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s|^rtl/|$rtl_dir/|" > "$build/design.f"
  python3 tests/switching/probes.py "$build/probes.svh" rtl || exit 2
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
grep -q 'buf #0.1 (Q' "$build/sg13g2_stdcell_functional.v" || { echo "kit flop model not as expected"; exit 2; }
models=(
  "$cells/sg13g2_udp.v"
  "$build/sg13g2_stdcell_functional.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# NETLIST CELL MODELS
# A whole netlist runs on cell models written from the Liberty functions
# instead. On the kit's table-based models Verilator ran the netlists over a
# hundred times slower and gave wrong NCO words from the partition's
# netlist from the first pass on. The Liberty has no function for the two
# latch clock gates, which keep the kit's models, and the mux's enable flops
# keep their 100 ps.
if [ ${#netlists[@]} -gt 0 ]; then
  liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/sg13g2_stdcell_liberty.v" \
    > "$build/models.log" 2>&1; then
    echo "cell models from $liberty failed, see $build/models.log"
    exit 2
  fi
  sed -i -e '/^module sg13g2_dfrbp_1(/,/^endmodule/s/assign Q = IQ;/assign #0.1 Q = IQ;/' "$build/sg13g2_stdcell_liberty.v"
  grep -q 'assign #0.1 Q = IQ;' "$build/sg13g2_stdcell_liberty.v" || { echo "Liberty flop model not as expected"; exit 2; }
  awk '/^module sg13g2_(s?lgcp_1) /,/^endmodule/' "$build/sg13g2_stdcell_functional.v" > "$build/sg13g2_clock_gates.v"
  [ "$(grep -c '^module' "$build/sg13g2_clock_gates.v")" -eq 2 ] || { echo "kit clock gate models not found"; exit 2; }
  models[1]=$build/sg13g2_stdcell_liberty.v
  models+=("$build/sg13g2_clock_gates.v")
fi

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
# The output is split into small functions and files, so that make spreads a
# netlist's code over its jobs. Grouped into one file per job, one of them
# took 26 minutes alone.
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -j "${SWITCHING_JOBS:-4}" \
  --output-split 20000 --output-split-cfuncs 20000 --output-groups 0 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --x-initial unique --x-assign unique \
  -O1 --top-module trk_switching_tb -I"$rtl_dir" -I"$build" --Mdir "$build/obj" -o switching \
  $(cat "$build/design.f") "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "switching test build failed, see $build/build.log"
  exit 2
fi
echo "built in $(( $(date +%s) - start )) s"

# RUN
start=$(date +%s)
"$build/obj/switching" +verilator+seed+1 > "$build/run.log" 2>&1 || true
echo "ran in $(( $(date +%s) - start )) s, log in $build/run.log"
grep -E '^(change|  |shortest|resume|BENCH ERROR|SWITCHING|note: .*(slips|dropped at the|state of|resumed))' \
  "$build/run.log" | head -n 80
verdict=$(grep -v '^- ' "$build/run.log" | grep -E '^SWITCHING (PASS|FAIL)' | tail -n 1 || true)
if [ -z "$verdict" ]; then
  tail -n 5 "$build/run.log"
  echo "the switching test ended without a verdict"
  exit 2
fi
if [ "$verdict" != "SWITCHING PASS" ] || grep -q 'BENCH ERROR\|%Error\|%Fatal' "$build/run.log"; then
  exit 1
fi

#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs each entry of its run list.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# RTL FILE LIST
# design.json gives the list once the top is integrated; until then every
# rtl/ file goes in, packages first.
if [ -f design.json ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/rtl.f"
else
  { ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$'; } > "$build/rtl.f"
fi

# A scratch copy of the RTL, for seeding faults, stands in for rtl/.
if [ -n "${BENCH_RTL:-}" ]; then
  sed -i "s|^rtl/|$BENCH_RTL/|" "$build/rtl.f"
fi

# KIT MODELS
# Read from the PDK. The cell models clock their flops through the delayed
# nets of their timing checks, which Verilator does not drive, so the build
# reads a functional form of them, with those nets joined to the pins.
# The table models also let a mux flop on CLKH or CLKS take the select that
# a TCLK register changes on the same edge, which ends a handover one source
# cycle early. The build gives the clock muxes' output cell 50 ps and their
# flops 100 ps from clock to output, so that TCLK follows its source as the
# clock tree makes it and the handover takes the steps of the top's
# specification, as in the sign-off build.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed -e 's/delayed_//g' \
  -e '/^module sg13g2_dfrbp_1 /,/^endmodule/s/buf (Q\(_N\)\{0,1\}, /buf #0.1 (Q\1, /' \
  -e '/^module sg13g2_mux2_1 /,/^endmodule/s/ihp_mux2 (X,/wire X_int; buf #0.05 (X, X_int); ihp_mux2 (X_int,/' \
  "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_functional.v"
grep -q 'buf #0.1 (Q_N' "$build/sg13g2_stdcell_functional.v" && grep -q 'buf #0.05 (X, X_int)' "$build/sg13g2_stdcell_functional.v" || {
  echo "cell model delays not applied, the kit's model text has changed"
  exit 1
}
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
  tb/trk_bank_tb.sv
)

# Further bench files, such as a checker that a project check binds into the
# design, which the sign-off bench may not do.
if [ -n "${BENCH_EXTRA:-}" ]; then
  read -r -a extra <<< "$BENCH_EXTRA"
  bench+=("${extra[@]}")
fi

# RUN LIST
# The plusargs entries of design.json, or the same list before it exists.
if [ -f design.json ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  runs=(
    "+test=workload"
    "+test=survey"
    "+test=rate"
    "+test=reset_track"
    "+test=reset_host"
    "+test=reset_both +seed=3"
    "+test=reset_both +seed=4"
    "+test=reset_both +seed=8"
    "+test=ahb"
    "+test=stall"
    "+test=protocol"
    "+test=decimation"
  )
fi

# The first clock's period goes last on every run, as sign-off adds it.
period_ns=6.5167

# BUILD
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -O1 --top-module trk_bank_tb -I"${BENCH_RTL:-rtl}" --Mdir "$build/obj" -o bench \
  $(cat "$build/rtl.f") "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
  }
echo "built in $(( $(date +%s) - start )) s"

# RUNS
# Side by side, four at a time, each with its own log.
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  local log=$build/run.$name.log
  local t0 t1
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $args +period_ns=$period_ns > "$log" 2>&1 || true
  t1=$(date +%s.%N)
  local verdict
  if grep -q 'BENCH FAIL' "$log" || grep -q '%Error\|%Fatal' "$log"; then
    verdict=FAIL
  elif grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$' | tail -n 1 | grep -qx 'BENCH PASS'; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  printf '%-28s %-5s %6.1f s  %s\n' "$name" "$verdict" "$(echo "$t1 - $t0" | bc)" \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
}
export -f run_one
export build period_ns

printf '%s\n' "${runs[@]}" | xargs -P 4 -I{} bash -c 'run_one "$@"' _ {} | sort > "$build/summary.txt"
cat "$build/summary.txt"
awk '{ total += $3 } END { printf "all runs: %.1f s together\n", total }' "$build/summary.txt"
! grep -q ' FAIL ' "$build/summary.txt"

#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

def=build/trk_bank/final.def
netlist=build/trk_bank/final.v
spef=
views=build
while [ $# -gt 0 ]; do
  case $1 in
    --def) def=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    *) echo "usage: tests/switching/hub_timing.sh [--def TOP.def] [--netlist TOP.v] [--spef TOP.spef] [--views BUILD]"; exit 2 ;;
  esac
done

# Exit 1 is a phase under the limit or a missed change. Anything that stops
# the run from reaching its verdict exits 2.
for file in "$def" "$netlist" ${spef:+"$spef"} "$views/trk_ant/trk_ant.lef"; do
  [ -f "$file" ] || { echo "$file not found"; exit 2; }
done
build=${HUB_TIMING_BUILD:-build/switching/hub_${SWITCHING_NAME:-timing}}
mkdir -p "$build"

# TOOLS
# The layout tool and the simulator come from the make include, with the
# layout tool on 4 threads unless HUB_TIMING_THREADS says otherwise.
tool() {
  printf 'print:\n\t@echo $(%s)\n' "$1" | make --no-print-directory -s -f tools/tools.mk -f - print \
    PNR_THREADS="${HUB_TIMING_THREADS:-4}"
}
pnr=$(tool PNR)
sim=$(tool SIM)

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
verdict=0
corners=(slow typ fast)
for corner in "${corners[@]}"; do

  # DELAYS
  if ! env FLOW_LEVEL=trk_bank FLOW_BUILD="$views" HUB_CORNER=$corner HUB_DEF="$def" HUB_SPEF="$spef" \
    HUB_SDF="$build/top_$corner.sdf" $pnr tests/switching/hub_sdf.tcl > "$build/sdf_$corner.log" 2>&1; then
    tail -n 5 "$build/sdf_$corner.log"
    echo "delays of the $corner corner failed, see $build/sdf_$corner.log"
    exit 2
  fi
  grep -h '^HUB PARASITICS' "$build/sdf_$corner.log" | sed "s/^HUB/$corner:/"

  # HUB CUT
  python3 tests/switching/hub_cut.py "$netlist" "$build/top_$corner.sdf" "$cells/sg13g2_stdcell.v" \
    "$build/hub.v" "$build/hub_$corner.sdf" "$build/cells.v" || exit 2

  # RUN
  $sim "$cells/sg13g2_udp.v" "$build/cells.v" "$build/hub.v" tests/switching/trk_hub_timing_tb.sv \
    +sdf="$build/hub_$corner.sdf" +corner=$corner > "$build/run_$corner.log" 2>&1 || true
  grep -E '^(HUB ERROR|HUB TIMING|.* corner: shortest)' "$build/run_$corner.log" | head -n 20
  result=$(grep -E '^HUB TIMING (PASS|FAIL)' "$build/run_$corner.log" | tail -n 1 || true)
  if [ -z "$result" ]; then
    tail -n 5 "$build/run_$corner.log"
    echo "the $corner run ended without a verdict"
    exit 2
  fi
  [ "$result" = "HUB TIMING PASS" ] || verdict=1
done

# TABLE
# Shortest high and low phase of each mux output at each corner, from the
# runs' own lines. A missing line stops the table, and a phase under the
# limit is marked.
muxes=(u_mux_a0 u_mux_a1 u_mux_a2 u_mux_a3 u_mux_t)
minimum=3.2
printf '\n%-10s' mux
for corner in "${corners[@]}"; do printf ' %10s %10s' "$corner high" "$corner low"; done
printf '\n'
for mux in "${muxes[@]}"; do
  printf '%-10s' "$mux"
  for corner in "${corners[@]}"; do
    line=$(grep -E "^$corner corner: shortest phase $mux high " "$build/run_$corner.log" || true)
    if ! [[ $line =~ high\ ([0-9.]+)\ ns,\ low\ ([0-9.]+)\ ns ]]; then
      printf '\nno phases of %s in %s\n' "$mux" "$build/run_$corner.log"
      exit 2
    fi
    for phase in "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}"; do
      if awk -v p="$phase" -v m="$minimum" 'BEGIN { exit !(p < m) }'; then
        printf ' %9s*' "$phase"
        verdict=1
      else
        printf ' %10s' "$phase"
      fi
    done
  done
  printf '\n'
done
if [ $verdict -ne 0 ]; then
  echo "HUB TIMING FAIL: a phase under $minimum ns (marked *) or a failed run"
else
  echo "HUB TIMING PASS: every phase at least $minimum ns"
fi
exit $verdict

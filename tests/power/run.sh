#!/usr/bin/env bash
set -euo pipefail

usage="usage: bash tests/power/run.sh [--bad] TOP.v PARTITION.v OUT_DIR | [--bad] --rtl OUT_DIR"
bad=0
rtl=0
while [ $# -gt 0 ] && [ "${1:0:2}" = -- ]; do
  case $1 in
    --bad) bad=1; shift ;;
    --rtl) rtl=1; shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
if [ $rtl -eq 1 ]; then
  [ $# -eq 1 ] || { echo "$usage"; exit 2; }
  netlists=()
  out=$1
else
  [ $# -eq 3 ] || { echo "$usage"; exit 2; }
  for file in "$1" "$2"; do
    [ -f "$file" ] || { echo "FAIL netlist $file not found"; exit 2; }
  done
  netlists=("$(realpath "$1")" "$(realpath "$2")")
  out=$3
fi
mkdir -p "$out"
out=$(realpath "$out")
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

verilate=${SIM_VERILATE:-}
[ -n "$verilate" ] || { echo "FAIL SIM_VERILATE is not set (tools/tools.mk gives it)"; exit 2; }
parallel=${POWER_RUNS:-3}
[ "$parallel" -ge 1 ] && [ "$parallel" -le 3 ] || { echo "FAIL POWER_RUNS must be 1 to 3"; exit 2; }
rm -f "$out"/*.saif "$out"/*.log "$out"/*.status "$out"/*.seconds "$out/windows.txt"

# CELL AND MACRO MODELS
# Cells from the typical Liberty's functions, with the kit's models for the
# two latch clock gates that it leaves without a function. The RTL takes the
# same, for the kit cells of its clock muxes and gates.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
yosys -q -p "read_liberty -ignore_miss_func $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/sg13g2_stdcell_liberty.v" \
  > "$out/models.txt" 2>&1 || { echo "FAIL cell models, see $out/models.txt"; exit 2; }
sed -e 's/delayed_//g' "$cells/verilog/sg13g2_stdcell.v" | awk '/^module sg13g2_(s?lgcp_1) /,/^endmodule/' > "$out/sg13g2_clock_gates.v"
[ "$(grep -c '^module' "$out/sg13g2_clock_gates.v")" -eq 2 ] || { echo "FAIL kit clock gate models not found"; exit 2; }
models=(
  "$cells/verilog/sg13g2_udp.v"
  "$out/sg13g2_stdcell_liberty.v"
  "$out/sg13g2_clock_gates.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# The SRAM arrays stay out of the trace.
cat > "$out/trace.vlt" <<'EOF'
`verilator_config
tracing_off -file "*_core_behavioral_*"
EOF

# DESIGN AND BENCH FILES
# The bench's components without its top, which the harness replaces.
mapfile -t bench < <(python3 -c '
import json
bench = json.load(open("design.json"))["bench"]
print("\n".join(f for f in bench["files"] if not f.endswith("/" + bench["top"] + ".sv")))')
if [ $rtl -eq 1 ]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  design=(rtl/*_pkg.sv "${netlists[@]}")
fi

# BUILD
start=$(date +%s)
if ! $verilate --binary --timing --timescale 1ns/1ps -j 4 \
  --output-split 20000 --output-split-cfuncs 20000 --output-groups 0 \
  --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -O1 --top-module trk_power_tb -Irtl --Mdir "$out/obj" -o power \
  "$out/trace.vlt" "${design[@]}" "${models[@]}" "${bench[@]}" tests/power/trk_power_tb.sv \
  > "$out/build.txt" 2>&1; then
  grep -m 5 '%Error' "$out/build.txt" || tail -n 20 "$out/build.txt"
  echo "FAIL harness build, see $out/build.txt"
  exit 2
fi
echo "built in $(( $(date +%s) - start )) s"

# WINDOWS
# name, mode, window, gain interval; the longest runs first
windows=(
  "sv_epochs_g1000 sv epochs 1000"
  "sv_epochs_g10 sv epochs 10"
  "hr_epochs_g1000 hr epochs 1000"
  "hr_epochs_g10 hr epochs 10"
  "sv_idle sv idle 10"
  "hr_idle hr idle 10"
)
extra=()
if [ $bad -eq 1 ]; then
  windows=("hr_epochs_g10 hr epochs 10")
  extra=(+late_dumps)
fi

run_window() {
  local name=$1 mode=$2 window=$3 interval=$4
  local begin status
  begin=$(date +%s)
  status=0
  "$out/obj/power" +verilator+seed+1 +seed=1 +mode="$mode" +window="$window" +gain_interval="$interval" \
    +saif="$out/$name.saif" "${extra[@]}" > "$out/$name.log" 2>&1 || status=$?
  echo "$status" > "$out/$name.status"
  echo "$(( $(date +%s) - begin ))" > "$out/$name.seconds"
}

# RUNS
# The simulator writes the SAIF only when the run ends and ignores $dumpoff,
# so each window is a run of its own that starts its trace at the window's
# start and finishes at its end.
for entry in "${windows[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n || true
  done
  # shellcheck disable=SC2086
  run_window $entry &
done
wait

# CHECKS
# A run passes when it exits 0, its verdict is POWER HARNESS PASS, nothing
# printed an error, and its window and SAIF are there.
failed=0
lines=()
for entry in "${windows[@]}"; do
  read -r name mode window interval <<< "$entry"
  log=$out/$name.log
  saif=$out/$name.saif
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  echo "$name ran in $(cat "$out/$name.seconds" 2>/dev/null || echo ?) s, log in $log"
  grep -E '^(note: (gain|[0-9]+ settling|[0-9]+ dumps)|GAIN PASSES|ACTIVITY)' "$log" 2>/dev/null || true
  verdict=$(grep -E '^POWER HARNESS (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1 || true)
  if [ "$status" != 0 ] || [ "$verdict" != "POWER HARNESS PASS" ] || grep -q 'ERROR\|%Error\|%Fatal' "$log"; then
    grep -m 5 'ERROR\|%Error\|%Fatal' "$log" 2>/dev/null || tail -n 5 "$log" 2>/dev/null || true
    echo "FAIL $name: ${verdict:-no verdict}, exit $status"
    failed=1
    continue
  fi

  activity=$(grep "^ACTIVITY .* window $window\$" "$log" || true)
  if [[ ! $activity =~ ^ACTIVITY\ from\ ([0-9]+)\ to\ ([0-9]+)\ cycles\ ([0-9]+)\ window ]]; then
    echo "FAIL $name: no ACTIVITY line for window $window"
    failed=1
    continue
  fi
  from=${BASH_REMATCH[1]}
  to=${BASH_REMATCH[2]}
  cycles=${BASH_REMATCH[3]}
  expected=$([ "$window" = idle ] && echo 2000 || echo 10000)
  if [ "$cycles" -ne "$expected" ]; then
    echo "FAIL $name: window of $cycles cycles, expected $expected"
    failed=1
    continue
  fi
  if [ "$window" = epochs ]; then
    passes=$(sed -n 's/^GAIN PASSES \([0-9]*\).*$/\1/p' "$log")
    wanted=$([ "$interval" -le 10 ] && echo 1 || echo 0)
    if [ "$passes" != "$wanted" ]; then
      echo "FAIL $name: ${passes:-no} gain passes in the window, expected $wanted"
      failed=1
      continue
    fi
  fi

  # DURATION AND SCOPE
  # The duration becomes the window's length, and the SAIF keeps the
  # harness's instance alone, because the timer's SAIF reader refuses the
  # packages as further top instances.
  if [ ! -s "$saif" ] || ! awk -v from="$from" -v to="$to" '
    $0 == "(TIMESCALE 1ps)" { picoseconds = 1 }
    /^\(DURATION [0-9]+\)$/ && !cut { end = substr($2, 1, length($2) - 1) + 0; print "(DURATION " to - from ")"; cut = 1; next }
    /^ \(INSTANCE / { skip = $2 != "trk_power_tb"; kept += !skip }
    skip { if ($0 == " )") skip = 0; next }
    { print }
    END { exit !(picoseconds && cut && kept == 1 && end == to) }
  ' "$saif" > "$saif.cut"; then
    echo "FAIL $name: no SAIF, or one with another layout or end than $to ps, in $saif"
    failed=1
    continue
  fi
  mv "$saif.cut" "$saif"
  lines+=("$name $mode $from $to $cycles $saif")
done

if [ $failed -ne 0 ]; then
  echo "FAIL power activity windows, see the logs in $out"
  exit 1
fi
printf '%s\n' "${lines[@]}" > "$out/windows.txt"
cat "$out/windows.txt"

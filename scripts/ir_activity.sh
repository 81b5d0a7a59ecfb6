#!/usr/bin/env bash
# Run as: bash scripts/ir_activity.sh [TOP.v PARTITION.v] (from the repository's root)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${IR_ACTIVITY_OUT:-build/ir_activity}
top=${1:-build/trk_bank/final.v}
partition=${2:-build/trk_ant/final.v}
jobs=${IR_ACTIVITY_JOBS:-2}
# The simulator's Verilator-compatible build command, from the make include.
verilate=${SIM_VERILATE:-}
[ -n "$verilate" ] || { echo "FAIL SIM_VERILATE is not set (make ir-activity sets it)"; exit 2; }
mkdir -p "$out"
rm -f "$out/workload.saif" "$out/window.txt"
for file in "$top" "$partition"; do
  [ -f "$file" ] || { echo "FAIL netlist $file not found"; exit 2; }
done

# CELL MODELS
# Written from the Liberty functions, as the switching test reads the
# netlists, with the kit's models for the two latch clock gates that the
# Liberty leaves without a function.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
yosys -q -p "read_liberty -ignore_miss_func $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/sg13g2_stdcell_liberty.v" \
  > "$out/models.log" 2>&1 || { echo "FAIL cell models, see $out/models.log"; exit 2; }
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

# WINDOW
# The SAIF covers the workload from its first tick to the end of the run, so
# that reset and configuration do not thin out the tracking activity. The
# simulator counts transitions from $dumpvars on but gives the whole run as
# the SAIF's duration, so the start is printed and the duration is cut below.
cat > "$out/trk_ir_window.sv" <<'EOF'
module trk_ir_window;
  string file;
  initial begin
    if (!$value$plusargs("saif=%s", file))
      file = "workload.saif";
    wait (trk_bank_tb.u_cor.epoch_number == 1);
    $display("ACTIVITY from %0d ps", longint'($realtime * 1000.0));
    $dumpfile(file);
    $dumpvars(0, trk_bank_tb.dut);
  end
endmodule

bind trk_bank_tb trk_ir_window u_ir_window ();
EOF

# The SRAMs' arrays are not traced.
cat > "$out/trace.vlt" <<'EOF'
`verilator_config
tracing_off -file "*_core_behavioral_*"
EOF

bench=()
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
packages=(rtl/*_pkg.sv)

# BUILD
start=$(date +%s)
if ! $verilate --binary --timing --timescale 1ns/1ps -j "$jobs" \
  --output-split 20000 --output-split-cfuncs 20000 --output-groups 0 \
  --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -O1 --top-module trk_bank_tb -Irtl --Mdir "$out/obj" -o bench \
  "$out/trace.vlt" "${packages[@]}" "$top" "$partition" "${models[@]}" "${bench[@]}" "$out/trk_ir_window.sv" \
  > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  echo "FAIL bench build, see $out/build.log"
  exit 2
fi
echo "built in $(( $(date +%s) - start )) s"

# RUN
# The workload entry of the bench at the tracking clock's period.
start=$(date +%s)
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=6.5167 +saif="$out/workload.saif" > "$out/run.log" 2>&1 || true
echo "ran in $(( $(date +%s) - start )) s, log in $out/run.log"
if ! grep -v '^- ' "$out/run.log" | grep -v '^FIGURE ' | grep -v '^\s*$' | tail -n 1 | grep -qx 'BENCH PASS' \
  || grep -q 'BENCH FAIL\|BENCH ERROR\|%Error\|%Fatal' "$out/run.log"; then
  tail -n 5 "$out/run.log"
  echo "FAIL the workload did not pass on the netlists"
  exit 1
fi

# DURATION AND SCOPE
# The SAIF keeps the testbench's instance alone: the packages follow it as
# further top instances, which the timer's SAIF reader refuses.
from=$(sed -n 's/^ACTIVITY from \([0-9]*\) ps$/\1/p' "$out/run.log")
[ -n "$from" ] && [ -s "$out/workload.saif" ] || { echo "FAIL no activity window in $out/run.log"; exit 1; }
awk -v from="$from" '
  /^\(TIMESCALE 1ps\)$/ { scale = 1 }
  /^\(DURATION [0-9]+\)$/ && !done { sub(/\)$/, "", $2); to = $2; printf "(DURATION %d)\n", to - from; done = 1; next }
  /^ \(INSTANCE / { drop = $2 != "trk_bank_tb"; kept += !drop }
  drop { if ($0 == " )") drop = 0; next }
  { print }
  END { if (!scale || !done || kept != 1) exit 1; printf "%d %d\n", from, to > "/dev/stderr" }
' "$out/workload.saif" > "$out/workload.saif.new" 2> "$out/window.txt" \
  || { echo "FAIL unexpected SAIF layout in $out/workload.saif"; exit 1; }
mv "$out/workload.saif.new" "$out/workload.saif"
read -r from to < "$out/window.txt"
echo "activity of the workload from $from ps to $to ps in $out/workload.saif"

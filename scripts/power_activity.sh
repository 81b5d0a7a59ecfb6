#!/usr/bin/env bash
# Run as: bash scripts/power_activity.sh [TOP.v PARTITION.v] (from the repository's root)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${POWER_ACTIVITY_OUT:-build/power_activity}
top=${1:-build/trk_bank/final.v}
partition=${2:-build/trk_ant/final.v}
jobs=${POWER_ACTIVITY_JOBS:-4}
verilate=${SIM_VERILATE:-}
[ -n "$verilate" ] || { echo "FAIL SIM_VERILATE is not set (make power-activity sets it)"; exit 2; }
for file in "$top" "$partition"; do
  [ -f "$file" ] || { echo "FAIL netlist $file not found"; exit 2; }
done
mkdir -p "$out"
rm -f "$out"/*.saif "$out"/*.window

# CELL MODELS
# The same models as the IR drop's activity: cells from the Liberty functions,
# and the kit's models of the two latch clock gates that the Liberty leaves
# without a function.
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

# WINDOWS
# The workload counts from its first tick to the end of the run, as the IR
# drop's activity does, and the survey run from its first tick on CLKS until
# rate_req rises for the change back to high rate.
# The simulator ignores $dumpoff and writes the SAIF only when the run ends, so
# the survey's window is traced in a run that stops at the window's end
# (+window_stop), and its verdict comes from a second, untraced run that must
# print the same window.
cat > "$out/trk_power_window.sv" <<'EOF'
module trk_power_window;
  string file;
  string test;
  int number;
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (test == "survey") begin
      wait (trk_bank_tb.u_cor.survey == 1'b1 && trk_bank_tb.u_cor.changing == 1'b0);
      number = trk_bank_tb.u_cor.epoch_number;
      wait (trk_bank_tb.u_cor.epoch_number != number);
    end else begin
      wait (trk_bank_tb.u_cor.epoch_number == 1);
    end
    $display("ACTIVITY from %0d ps at epoch %0d", longint'($realtime * 1000.0), trk_bank_tb.u_cor.epoch_number);
    if ($value$plusargs("saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, trk_bank_tb.dut);
    end
    if (test == "survey") begin
      wait (trk_bank_tb.rate_req === 1'b1 && trk_bank_tb.rate_sel === 1'b0);
      $display("ACTIVITY to %0d ps at epoch %0d, %0d dumps, %0d NCO words", longint'($realtime * 1000.0),
               trk_bank_tb.u_cor.epoch_number, trk_bank_tb.u_sb.dumps_accepted, trk_bank_tb.u_sb.nco_words);
      if ($test$plusargs("window_stop"))
        $finish;
    end
  end
  final
    if (test != "survey")
      $display("ACTIVITY to %0d ps at epoch %0d, %0d dumps, %0d NCO words", longint'($realtime * 1000.0),
               trk_bank_tb.u_cor.epoch_number, trk_bank_tb.u_sb.dumps_accepted, trk_bank_tb.u_sb.nco_words);
endmodule

bind trk_bank_tb trk_power_window u_power_window ();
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
  "$out/trace.vlt" "${packages[@]}" "$top" "$partition" "${models[@]}" "${bench[@]}" "$out/trk_power_window.sv" \
  > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  echo "FAIL bench build, see $out/build.log"
  exit 2
fi
echo "built in $(( $(date +%s) - start )) s"

# A run passes when BENCH PASS is its last line of its own and no error was
# printed.
passed() {
  grep -v '^- ' "$1" | grep -v '^FIGURE \|^ACTIVITY ' | grep -v '^\s*$' | tail -n 1 | grep -qx 'BENCH PASS' \
    && ! grep -q 'BENCH FAIL\|BENCH ERROR\|%Error\|%Fatal' "$1"
}

# RUNS
# Both at CLKH's 6.5167 ns. The survey run takes CLKS at its own 16.2919 ns
# from the bench.
for test in workload survey; do
  saif=$out/$test.saif
  log=$out/$test.log
  start=$(date +%s)
  if [ "$test" = survey ]; then
    "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=6.5167 +saif="$saif" +window_stop > "$out/$test.window.log" 2>&1 || true
    "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=6.5167 > "$log" 2>&1 || true
    window=$(grep '^ACTIVITY ' "$out/$test.window.log" || true)
    if [ -z "$window" ] || [ "$window" != "$(grep '^ACTIVITY ' "$log" || true)" ]; then
      echo "FAIL the $test window differs between the traced and the untraced run:"
      echo "$window"
      grep '^ACTIVITY ' "$log" || true
      exit 1
    fi
    if grep -q 'BENCH FAIL\|BENCH ERROR\|%Error\|%Fatal' "$out/$test.window.log"; then
      grep -m 3 'BENCH FAIL\|BENCH ERROR\|%Error\|%Fatal' "$out/$test.window.log"
      echo "FAIL errors in the traced $test run, see $out/$test.window.log"
      exit 1
    fi
  else
    "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=6.5167 +saif="$saif" > "$log" 2>&1 || true
  fi
  echo "$test ran in $(( $(date +%s) - start )) s, log in $log"
  if ! passed "$log"; then
    tail -n 5 "$log"
    echo "FAIL the $test run did not pass on the netlists"
    exit 1
  fi

  # DURATION AND SCOPE
  # The duration is cut to the window, and the SAIF keeps the testbench's
  # instance alone, because the timer's SAIF reader refuses the packages as
  # further top instances.
  from=$(sed -n 's/^ACTIVITY from \([0-9]*\) ps .*$/\1/p' "$log")
  to=$(sed -n 's/^ACTIVITY to \([0-9]*\) ps .*$/\1/p' "$log")
  [ -n "$from" ] && [ -n "$to" ] && [ -s "$saif" ] || { echo "FAIL no activity window for $test in $log"; exit 1; }
  awk -v from="$from" -v to="$to" '
    /^\(TIMESCALE 1ps\)$/ { scale = 1 }
    /^\(DURATION [0-9]+\)$/ && !done { sub(/\)$/, "", $2); end = $2; printf "(DURATION %d)\n", to - from; done = 1; next }
    /^ \(INSTANCE / { drop = $2 != "trk_bank_tb"; kept += !drop }
    drop { if ($0 == " )") drop = 0; next }
    { print }
    END { if (!scale || !done || kept != 1 || end != to) exit 1 }
  ' "$saif" > "$saif.new" || { echo "FAIL unexpected SAIF layout or end in $saif"; exit 1; }
  mv "$saif.new" "$saif"
  echo "$from $to" > "$out/$test.window"
  echo "activity of $test from $from ps to $to ps in $saif"
done

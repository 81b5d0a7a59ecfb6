#!/usr/bin/env bash
# Run as: bash tests/gating/run.sh [--bad] (from the repository's root)
set -uo pipefail
out=${GATING_BUILD:-build/gating}
checker=tests/gating/trk_tb_gate_check.sv
mkdir -p "$out"

# GATES
gates=()
for a in 0 1 2 3; do
  for i in $(seq 0 15); do
    gates+=("u_ant$a.u_fifo.g_entry[$i].u_cg")
  done
  gates+=("u_ant$a.u_store.u_read_cg" "u_ant$a.u_store.u_late_cg")
  gates+=("u_ant$a.u_dispatch.u_in_cg" "u_ant$a.u_dispatch.u_start_cg" "u_ant$a.u_dispatch.u_seen_cg")
  gates+=("u_ant$a.u_nco_cg" "u_ant$a.u_cg0")
done
gates+=("u_s4.u_datapath_gate" "u_s4.g_read[0].u_read_gate" "u_s4.g_read[1].u_read_gate")
for i in 0 1 2 3; do
  gates+=("u_pack.g_entry[$i].u_entry_gate")
done
gates+=("u_pack.u_packet_gate" "u_merge.u_record_gate" "u_gain.u_pair_gate" "u_pack.u_beat_gate")
printf '%s\n' "${gates[@]}" > "$out/gates.txt"

# Every run of the bench's list with the checkers bound in. The checkers print
# their gate lines when the simulation ends, after the bench's verdict, so the
# bench script counts every run as failed; each log is judged here instead by
# the same rule with the gate lines set aside.
check_runs() {
  local build=$1
  local status=0
  mkdir -p "$build"
  rm -f "$build"/run.*.log
  BENCH_BUILD=$build BENCH_EXTRA=$checker bash tests/bench_run.sh > "$build.log" 2>&1
  if ! grep -q '^built in' "$build.log"; then
    echo "FAIL the bench did not build, see $build.log"
    return 1
  fi
  local logs=("$build"/run.*.log)
  if [ ! -f "${logs[0]}" ]; then
    echo "FAIL no run logs in $build, see $build.log"
    return 1
  fi

  : > "$build/gate_lines.txt"
  for log in "${logs[@]}"; do
    local name lines missing last
    name=$(basename "$log" .log)
    name=${name#run.}
    lines=$(grep -c '^note: gate .* pulses ' "$log")
    missing=$(grep -h '^note: gate .* pulses ' "$log" | awk '{ print $3 }' | sort -u | comm -23 <(sort "$out/gates.txt") - | wc -l)
    last=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^note: gate ' | grep -v '^\s*$' | tail -n 1)
    grep -h '^note: gate .* pulses ' "$log" | sed "s/^/$name /" >> "$build/gate_lines.txt"
    if [ "$lines" -eq 0 ]; then
      echo "FAIL $name: no gate lines"
      status=1
    elif [ "$missing" -ne 0 ]; then
      echo "FAIL $name: $missing gates of the plan not reported"
      status=1
    elif grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log" || [ "$last" != "BENCH PASS" ]; then
      echo "FAIL $name: $(grep -c 'BENCH ERROR' "$log") bench errors, $(grep -c 'BENCH ERROR gate ' "$log") of them from the gates"
      grep -h '^note: gate .* errors in reset ' "$log" | sed 's/^note: /  /'
      status=1
    else
      echo "PASS $name: $lines gates"
    fi
  done

  # TOTALS OVER THE RUNS
  awk -v list="$out/gates.txt" '
    BEGIN { while ((getline gate < list) > 0) order[++n] = gate }
    $5 == "pulses" { pulses[$4] += $6; checked[$4] += $8; errors[$4] += $10 }
    END {
      bad = 0
      for (k = 1; k <= n; k++) {
        g = order[k]
        verdict = "ok"
        if (checked[g] == 0 || pulses[g] == 0 || errors[g] != 0) {
          verdict = "FAIL"
          bad = 1
        }
        printf "%-36s pulses %9d checked %9d errors %6d %s\n", g, pulses[g], checked[g], errors[g], verdict
      }
      exit bad
    }' "$build/gate_lines.txt" > "$build/gate_totals.txt" || status=1
  cat "$build/gate_totals.txt"
  return $status
}

if [ "${1:-}" != --bad ]; then
  check_runs "$out/bench" > "$out/bench.txt"
  status=$?
  cat "$out/bench.txt"
  if [ $status -ne 0 ]; then
    echo "FAIL $(grep -c '^FAIL' "$out/bench.txt") runs or gates failed, totals in $out/bench/gate_totals.txt"
    exit 1
  fi
  echo "PASS every run passed and every gate was checked and pulsed"
  exit 0
fi

# BAD INPUT
# The state store's read gate is held open, which only the checker can see,
# because the gate is power-only. Every run must fail on that gate.
rm -rf "$out/rtl_bad"
cp -r rtl "$out/rtl_bad"
sed -i 's/\.enable((|a_ren) | read_taken | ~rst_n)/.enable(1'"'"'b1)/' "$out/rtl_bad/trk_state_store.sv"
if cmp -s rtl/trk_state_store.sv "$out/rtl_bad/trk_state_store.sv"; then
  echo "FAIL the bad input was not made: the read gate's enable in rtl/trk_state_store.sv has changed"
  exit 1
fi
BENCH_RTL=$out/rtl_bad check_runs "$out/bench_bad" > "$out/bench_bad.txt"
runs=$(ls "$out"/bench_bad/run.*.log 2>/dev/null | wc -l)
passed=$(grep -c '^PASS' "$out/bench_bad.txt")
caught=$(grep -l 'BENCH ERROR gate u_ant[0-3]\.u_store\.u_read_cg ' "$out"/bench_bad/run.*.log 2>/dev/null | wc -l)
if [ "$runs" -eq 0 ] || [ "$passed" -ne 0 ] || [ "$caught" -ne "$runs" ]; then
  echo "FAIL with the read gate held open, $passed of $runs runs passed and $caught failed on that gate"
  cat "$out/bench_bad.txt"
  exit 1
fi
grep 'u_store.u_read_cg' "$out/bench_bad/gate_totals.txt"
echo "PASS all $runs runs failed on the read gate held open"

#!/usr/bin/env bash
# Run as: bash tests/cn0_load/run.sh [--bad] (from the repository's root)
set -uo pipefail
out=${CN0_LOAD_BUILD:-build/cn0_load}
checker=tests/cn0_load/trk_tb_cn0_timing.sv
mkdir -p "$out"

# Every run of the bench's list with the checker bound into each estimator.
# A run passes when the bench passes and its log reports the loads checked in
# all four estimators, at least one, and none too early.
check_runs() {
  local build=$1
  local status=0
  BENCH_BUILD=$build BENCH_EXTRA=$checker bash tests/bench_run.sh > "$build.log" 2>&1 || status=1
  local logs=("$build"/run.*.log)
  if [ ! -f "${logs[0]}" ]; then
    echo "FAIL no run logs in $build, see $build.log"
    return 1
  fi
  for log in "${logs[@]}"; do
    local line
    line=$(grep -h '^note: C/N0 register loads two cycles after the logarithms checked' "$log")
    if [[ ! $line =~ checked\ ([0-9]+)\ times\ in\ ([0-9]+)\ estimators,\ ([0-9]+)\ too\ early ]]; then
      echo "FAIL $(basename "$log"): no report of the checked loads"
      status=1
    elif [ "${BASH_REMATCH[2]}" -ne 4 ] || [ "${BASH_REMATCH[1]}" -eq 0 ] || [ "${BASH_REMATCH[3]}" -ne 0 ]; then
      echo "FAIL $(basename "$log"): ${BASH_REMATCH[1]} loads in ${BASH_REMATCH[2]} estimators, ${BASH_REMATCH[3]} too early"
      status=1
    else
      echo "PASS $(basename "$log"): ${BASH_REMATCH[1]} loads in ${BASH_REMATCH[2]} estimators, none too early"
    fi
  done
  return $status
}

if [ "${1:-}" != --bad ]; then
  check_runs "$out/bench"
  exit $?
fi

# BAD INPUT
# The estimator's logarithms load one cycle later, in cycle 4 of a pass, so
# the cn0 register takes them after one cycle. Every run must fail.
rm -rf "$out/rtl_bad"
cp -r rtl "$out/rtl_bad"
sed -i 's/\.load_log (pass\[3\])/.load_log (pass[4])/' "$out/rtl_bad/trk_engine.sv"
if cmp -s rtl/trk_engine.sv "$out/rtl_bad/trk_engine.sv"; then
  echo "FAIL the bad input was not made: no '.load_log (pass[3])' in rtl/trk_engine.sv"
  exit 1
fi
BENCH_RTL=$out/rtl_bad check_runs "$out/bench_bad" > "$out/bench_bad.txt"
passed=$(grep -c '^PASS' "$out/bench_bad.txt")
early=$(grep -c 'too early$' "$out/bench_bad.txt")
if [ "$passed" -ne 0 ] || [ "$early" -eq 0 ]; then
  echo "FAIL the checker let $passed runs pass with the logarithms loaded in cycle 4"
  cat "$out/bench_bad.txt"
  exit 1
fi
echo "PASS every run failed with the logarithms loaded in cycle 4 ($early of them on loads too early)"

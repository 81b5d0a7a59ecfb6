#!/usr/bin/env bash
# Run as: bash tools/equiv_s4_normalize.sh [NORMALIZE_FILE]
# Proves the S4 unit's split energy update (rtl/trk_s4_energy.sv and the
# normalization) equal to its single-step form for every input.
set -euo pipefail

root=$(cd -P "$(dirname "$0")/.." && pwd)
cd "$root"
normalize=${1:-rtl/trk_s4_normalize.sv}
here=tests/formal/s4_normalize
work=build/s4_normalize/equiv

fail() {
  echo "s4 normalize: $*"
  exit 5
}

for tool in gatesyn eqcheck timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
[ -f "$lib" ] || fail "library $lib missing"
[ -f "$normalize" ] || fail "no $normalize"

# Each form as a top module named energy, the single-step one as the
# reference and the split one synthesized.
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
awk '/^module energy_split/{skip=1} !skip{print} /^endmodule/{skip=0}' "$here/pair.sv" \
  | sed 's/^module energy_single/module energy/' > "$work/single.sv"
awk '/^module energy_single/{skip=1} !skip{print} /^endmodule/{skip=0}' "$here/pair.sv" \
  | sed 's/^module energy_split/module energy/' > "$work/split.sv"
[ "$(grep -c '^module energy ' "$work/single.sv")" = 1 ] || fail "single-step top not cut from $here/pair.sv"
[ "$(grep -c '^module energy ' "$work/split.sv")" = 1 ] || fail "split top not cut from $here/pair.sv"
gatesyn ref --top energy --lib "$lib" -o "$work/in/ref.v" "$here/single_step.sv" "$work/single.sv" \
  > "$work/ref.log" 2>&1 || fail "reference not written, see $work/ref.log"
gatesyn --top energy --lib "$lib" --threads 4 --same-polarity -o "$work/in/net.v" \
  rtl/trk_s4_energy.sv "$normalize" "$work/split.sv" > "$work/synth.log" 2>&1 || fail "split form not synthesized, see $work/synth.log"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'energy'
verilog_design2_top: 'energy'
liberty_files: ['$lib']
mode: replace
golden_x: free
coarse_cells: true
threads: 4
budget_wall_s: 300
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 with the verdict EQUIVALENT is a proof.
status=0
(cd "$work" && timeout 420 eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Verdict:' "$work/run.log" | tail -n 1 | sed 's/^.*Verdict: /s4 normalize: /' || true
if [ "$status" -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT' "$work/run.log"; then
  status=5
fi
exit $status

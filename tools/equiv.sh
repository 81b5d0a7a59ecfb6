#!/usr/bin/env bash
# Run as: bash tools/equiv.sh [--rtl DIR] LEVEL NETLIST [WORK_DIR]
set -euo pipefail

root=$(cd -P "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tools/equiv.sh [--rtl DIR] LEVEL NETLIST [WORK_DIR]"
  exit 5
fi
level=$1
netlist=$2
work=${3:-build/equiv/$level}

# Exit 5, as eqcheck does when it cannot run, so that no missing input passes.
fail() {
  echo "equiv $level: $*"
  exit 5
}

# CLOCKS
# Every clock pin of the level. The top's clocks reach the partitions through
# the hub's muxes, so all four are listed.
case $level in
  trk_ant) clocks="'tclk'" ;;
  trk_bank) clocks="'clkh', 'clks', 'sclk', 'hclk'" ;;
  *) fail "unknown level" ;;
esac

# INPUTS
for tool in gatesyn eqcheck perl timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "netlist $netlist missing or empty"
[ -f "$rtl_dir/$level.sv" ] || fail "no $rtl_dir/$level.sv"
rtl_dir=$(cd -P "$rtl_dir" && pwd)
rtl=($(ls "$rtl_dir"/*_pkg.sv | sort) $(ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$' | sort))

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "library $lib missing"
done

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the resolved folder with its inputs in in/.
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# REFERENCE
# Read as synthesis reads it, with the partition as a box at the top. The scan
# outputs are tied low in the RTL and carry the chains in the netlist, so they
# are compared at neither.
options=(--top "$level" --threads 4)
[ "$level" = trk_bank ] && options+=(--blackbox trk_ant)
for lib in "${libs[@]}"; do
  options+=(--lib "$lib")
done
gatesyn ref "${options[@]}" \
  --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 || {
  tail -n 20 "$work/ref.log"
  fail "reference not written"
}
[ -s "$work/in/ref.v" ] || fail "reference empty"

# NETLIST COPY
# Fill, decap and antenna cells have no function and go. scan_out leaves the
# port list and stays as a wire, so the last flops of the chains keep a load.
perl -0777 -pe '
  s/^\s*sg13g2_(?:fill|decap|antenna)\w*\s+\S+\s*\([^;]*\);\s*\n//mg;
  s/(module\s+\w+\s*\([^;]*?)\bscan_out\b\s*,\s*/$1/s or s/(module\s+\w+\s*\([^;]*?),\s*\bscan_out\b/$1/s;
  s/^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;/$1wire$2 scan_out;/m;
' "$netlist" > "$work/in/net.v"
grep -Eq '^\s*wire(\s*\[[^]]*\])?\s+scan_out\s*;' "$work/in/net.v" || fail "scan_out not found as an output of $netlist"
if grep -Eq '^\s*sg13g2_(fill|decap|antenna)' "$work/in/net.v"; then
  fail "filler cells left in the netlist copy"
fi

# JOB
# Registers are free, because flops that reset to one are built inverted.
# control_rule is off, because the top has four clocks and, in the partition,
# the rule wants those flops paired one to one. Glitches on clocks and resets
# are left to timing and the clock switching test.
wall=${EQUIV_WALL_S:-900}
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['${libs[0]}', '${libs[1]}', '${libs[2]}']
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
control_rule: off
threads: 4
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# PROOF
# timeout stops a run that overruns its own budget. Only exit 0 is a proof,
# and 2 (no answer) fails as 1 does.
start=$SECONDS
status=0
(cd "$work" && timeout $((wall + 120)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
echo "equiv $level: $netlist against $rtl_dir, exit $status in $((SECONDS - start)) s, log in $work/run.log"
grep -h 'Verdict:' "$work/run.log" | sed 's/^.*Verdict: //' || true
if [ "$status" -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT' "$work/run.log"; then
  status=5
fi
exit $status

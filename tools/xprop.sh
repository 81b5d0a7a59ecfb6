#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=rtl
seed=1
name=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; name=$(basename "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "usage: tools/xprop.sh [--rtl DIR] [--seed N]"; exit 2 ;;
  esac
done

build=build/xprop/$name
mkdir -p "$build"

# FILE LIST
# The kit's cell and SRAM models as they are. poppy joins the delayed nets of
# their timing checks to the pins, and -nospecify leaves the cells without
# delay.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^rtl/|$rtl_dir/|"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo tests/xprop/trk_xprop_tb.sv
} > "$build/files.f"

# RUN
# Four states from X: no --two-state, no -initreg and no --x-initial.
start=$(date +%s)
status=0
poppy sim -f "$build/files.f" --top trk_xprop_tb --seed "$seed" --threads 4 --build-threads 4 \
  --timescale 1ns/1ps -nospecify -DFUNCTIONAL -I"$rtl_dir" > "$build/run.log" 2>&1 || status=$?
echo "ran in $(( $(date +%s) - start )) s, exit $status, log in $build/run.log"
grep -E 'before reset|released|four-state check|XPROP|ERROR|Error' "$build/run.log" | head -n 12 || true

if [ "$status" -ne 0 ]; then
  exit 1
fi
grep -q '^XPROP PASS' "$build/run.log"

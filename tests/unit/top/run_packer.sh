#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=$root/build/top/packer/$(basename "$rtl")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# kit models with the timing-check delayed nets replaced by the plain inputs
sed 's/delayed_//g' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_functional.v"

if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_packer --Mdir "$build/obj" -o tb_packer \
  "$rtl/trk_pkg.sv" "$rtl/trk_clock_gate.sv" "$rtl/trk_packer.sv" "$root/tests/unit/top/tb_packer.sv" \
  "$build/sg13g2_stdcell_functional.v" "$cells/sg13g2_udp.v" > "$build/build.log" 2>&1; then
  echo "FAIL packer: the bench did not build ($build/build.log)"
  exit 1
fi

status=0
for seed in 1 2 3; do
  log=$build/seed$seed.log
  timeout 300 "$build/obj/tb_packer" +seed=$seed > "$log" 2>&1 || true
  { grep "^ERROR" "$log" | head -4; grep -E "^(FIGURE|RESULT)" "$log"; } | cut -c 1-320 | sed "s/^/seed $seed: /"
  grep -q "^RESULT pass" "$log" || status=1
done

# Self test: a packer that loses the withdrawn beat must fail.
if [ "$2" != "bench-only" ]; then
  bad=$root/build/top/packer/cases/packer_loses_withdrawn_beat
  mkdir -p "$bad"
  cp "$rtl"/*.sv "$bad/"
  sed -f "$root/tests/cases/packer_loses_withdrawn_beat.sed" "$rtl/trk_packer.sv" > "$bad/trk_packer.sv"
  if cmp -s "$rtl/trk_packer.sv" "$bad/trk_packer.sv"; then
    echo "self test: tests/cases/packer_loses_withdrawn_beat.sed does not apply to this RTL"
    status=1
  elif "$0" "$bad" bench-only > "$build/self_test.log" 2>&1; then
    echo "self test: a packer that loses the withdrawn beat passed"
    status=1
  else
    echo "self test: a packer that loses the withdrawn beat fails as expected"
  fi
fi
if [ $status -eq 0 ]; then
  echo "PASS packer"
else
  echo "FAIL packer: see $build"
fi
exit $status

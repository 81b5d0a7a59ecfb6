#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=$root/build/top/write_bus/$(basename "$rtl")
mkdir -p "$build"

# A write bus that still reads hold takes the ports and register list of that version.
ports=
if ! grep -q "bus_open" "$rtl/trk_write_bus.sv"; then
  ports=+define+LEGACY_PORTS
  echo "write bus with a hold input: legacy ports and register list"
fi

if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style $ports \
  --top-module tb_write_bus --Mdir "$build/obj" -o tb_write_bus \
  "$rtl/trk_pkg.sv" "$rtl/trk_write_bus.sv" "$root/tests/unit/top/tb_write_bus.sv" > "$build/build.log" 2>&1; then
  echo "FAIL write_bus: the bench did not build ($build/build.log)"
  exit 1
fi

status=0
for seed in 1 2; do
  log=$build/seed$seed.log
  timeout 300 "$build/obj/tb_write_bus" +seed=$seed > "$log" 2>&1 || true
  # grep finds nothing on a clean run, which set -e would take as a failure
  { grep "^ERROR" "$log" | grep -v "rst_n window" | head -3
    grep -m 3 "rst_n window" "$log" || true
    grep -E "^(FIGURE|NOTE (host|gain)_ready rises|RESULT)" "$log" || true
  } | cut -c 1-320 | sed "s/^/seed $seed: /"
  grep -q "^RESULT pass" "$log" || status=1
done

if [ $status -eq 0 ]; then
  echo "PASS write_bus"
else
  echo "FAIL write_bus: see $build"
fi
exit $status

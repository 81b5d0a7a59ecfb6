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

# Self tests: each bad copy must fail the check named beside it.
if [ "$2" != "bench-only" ] && [ -n "$ports" ]; then
  echo "self tests skipped: the cases apply to the write bus with bus_open"
elif [ "$2" != "bench-only" ]; then
  while read -r name check; do
    bad=$root/build/top/write_bus/cases/$name
    mkdir -p "$bad"
    cp "$rtl"/*.sv "$bad/"
    sed -f "$root/tests/cases/$name.sed" "$rtl/trk_write_bus.sv" > "$bad/trk_write_bus.sv"
    if cmp -s "$rtl/trk_write_bus.sv" "$bad/trk_write_bus.sv"; then
      echo "self test: tests/cases/$name.sed does not apply to this RTL"
      status=1
      continue
    fi
    rm -f "$root/build/top/write_bus/$name"/seed*.log
    "$0" "$bad" bench-only > "$build/self_test_$name.log" 2>&1 || true
    if grep -q "rst_n window: $check" "$root/build/top/write_bus/$name"/seed*.log; then
      echo "self test: $name fails on \"$check\" as expected"
    else
      echo "self test: $name does not fail on \"$check\""
      status=1
    fi
  done <<EOF
write_bus_take_from_beat_valid host_ready rose between edges
write_bus_offer_from_take wr_valid
write_bus_running_set_in_reset not at the reset value
EOF
fi
if [ $status -eq 0 ]; then
  echo "PASS write_bus"
else
  echo "FAIL write_bus: see $build"
fi
exit $status

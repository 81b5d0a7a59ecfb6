#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=$root/build/top/host_reset/$(basename "$rtl")
mkdir -p "$build"

# The bench's own trk_sync, with the second stage cleared late, stands in for the RTL's.
sources="$rtl/trk_pkg.sv $rtl/trk_reset_sync.sv $root/tests/unit/top/tb_sync_late_clear.sv $rtl/trk_handshake.sv"
ports=
if [ -f "$rtl/trk_level_handshake.sv" ]; then
  sources="$sources $rtl/trk_level_handshake.sv"
fi
if ! grep -q "bus_open" "$rtl/trk_write_bus.sv"; then
  ports=+define+LEGACY_PORTS
  echo "write bus with a hold input and slave without the clock-source clear: legacy ports"
fi

if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style $ports \
  --top-module tb_host_reset --Mdir "$build/obj" -o tb_host_reset \
  $sources "$rtl/trk_ahb_slave.sv" "$rtl/trk_write_bus.sv" "$root/tests/unit/top/tb_host_reset.sv" \
  > "$build/build.log" 2>&1; then
  echo "FAIL host_reset: the bench did not build ($build/build.log)"
  exit 1
fi

# TCLK_T on CLKH (153.45 MHz) and on CLKS (61.38 MHz), with the HCLK_T side cleared with the TCLK_T side and 0.3 ns
# after it
status=0
for period in 6.5167 16.2920; do
  for late in 0 0.3; do
    log=$build/tclk_${period}_late_$late.log
    timeout 300 "$build/obj/tb_host_reset" +tclk_period=$period +hclk_late=$late > "$log" 2>&1 || true
    { grep -m 2 "never made" "$log" || true; grep "^ERROR" "$log" | head -3; grep -E "^(FIGURE|RESULT)" "$log"; } |
      cut -c 1-240 | sed "s/^/$period ns, $late ns: /"
    grep -q "^RESULT pass" "$log" || status=1
  done
done

# Self tests: a write crossing whose destination hresetn clears, a crossing that raises its request at the edge
# that loads its data, and one that loads again while a request waits, must fail.
if [ "$2" != "bench-only" ]; then
  for case in write_crossing_on_hresetn:trk_ahb_slave handshake_request_with_load:trk_level_handshake \
      handshake_ready_at_request:trk_level_handshake; do
    name=${case%%:*}
    file=${case#*:}.sv
    bad=$root/build/top/host_reset/cases/$name
    mkdir -p "$bad"
    cp "$rtl"/*.sv "$bad/"
    sed -f "$root/tests/cases/$name.sed" "$rtl/$file" > "$bad/$file"
    if cmp -s "$rtl/$file" "$bad/$file"; then
      echo "self test: tests/cases/$name.sed does not apply to this RTL"
      status=1
    elif "$0" "$bad" bench-only > "$build/self_test_$name.log" 2>&1; then
      echo "self test: the bad copy $name passed"
      status=1
    else
      echo "self test: the bad copy $name fails as expected"
    fi
  done
fi
if [ $status -eq 0 ]; then
  echo "PASS host_reset"
else
  echo "FAIL host_reset: see $build"
fi
exit $status

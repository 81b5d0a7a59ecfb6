#!/bin/sh
# Proves the split S4 energy update equal to the single-step form for every
# mantissa, exponent and term. NORMALIZE names another normalization file.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/formal/s4_normalize
out=$root/build/s4_normalize
normalize=${NORMALIZE:-$root/rtl/trk_s4_normalize.sv}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "s4 normalize: yosys is missing"; exit 1; }
yosys -q -l "$out/proof.log" -p "read_slang $here/single_step.sv $root/rtl/trk_s4_energy.sv $normalize $here/pair.sv \
  --top energy_single --top energy_split; proc; opt_clean; \
  miter -equiv -make_assert -flatten energy_single energy_split miter; hierarchy -top miter; \
  sat -verify -prove-asserts miter" > /dev/null 2>&1 || true
if grep -q "SAT proof finished - no model found: SUCCESS" "$out/proof.log"; then
  echo "s4 normalize: split form equal to the single-step form"
  exit 0
fi
grep -E "FAIL|ERROR" "$out/proof.log" | head -5
echo "s4 normalize: FAIL"
exit 1

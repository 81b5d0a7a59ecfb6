#!/bin/sh
# Runs the S4 unit's bench on a copy whose phase normalization holds bit 3 of
# the held exponent at 0 where the exponent choices are formed, the survivor
# of the sign-off command's general draw; the bench must fail on it.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
copy=$root/build/s4_survivor
rm -rf "$copy"
mkdir -p "$copy"
cd "$root"
tar -cf - rtl model tests/unit/s4 | tar -xf - -C "$copy"
sed -e 's/module trk_s4_normalize (/module trk_s4_normalize_survivor (/' \
    -e "s/5'(exponent + 5'(j))/5'((exponent \& 5'b10111) + 5'(j))/" \
    rtl/trk_s4_normalize.sv > "$copy/rtl/trk_s4_normalize_survivor.sv"
sed -i 's/  trk_s4_normalize u_phase_normalize (/  trk_s4_normalize_survivor u_phase_normalize (/' "$copy/rtl/trk_s4_unit.sv"
sed -i 's#rtl/trk_s4_normalize.sv#rtl/trk_s4_normalize.sv rtl/trk_s4_normalize_survivor.sv#' "$copy/tests/unit/s4/run.sh"
grep -q "10111" "$copy/rtl/trk_s4_normalize_survivor.sv" || { echo "s4 survivor: the mutation was not applied"; exit 2; }
grep -q "trk_s4_normalize_survivor u_phase_normalize" "$copy/rtl/trk_s4_unit.sv" || { echo "s4 survivor: the unit was not changed"; exit 2; }
if sh "$copy/tests/unit/s4/run.sh" > "$copy/run.log" 2>&1; then
  echo "s4 survivor: the S4 unit's bench passed on the survivor"
  exit 1
fi
grep -q "failed" "$copy/run.log" || { tail -5 "$copy/run.log"; echo "s4 survivor: the bench ended without a verdict"; exit 2; }
echo "s4 survivor: the S4 unit's bench fails on the survivor: $(grep -m1 'passed,' "$copy/run.log")"

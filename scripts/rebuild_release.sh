#!/usr/bin/env bash
# Run as: bash scripts/rebuild_release.sh RELEASE (from the repository's root)
set -uo pipefail
release=$1
line=$(awk -v r="$release" '$1 == r' scripts/releases.txt)
[ -n "$line" ] || { echo "rebuild: release $release is not in scripts/releases.txt"; exit 1; }
read -r _ commit record configs <<< "$line"
out=build/release-$release
src=$out/src

# CLEAN CLONE OF THE RELEASE COMMIT
rm -rf "$out"
mkdir -p "$out"
git clone --quiet --no-checkout . "$src" || exit 1
git -C "$src" checkout --quiet --detach "$commit" || exit 1
mkdir "$src/build"

# THAT COMMIT'S OWN SIGN-OFF
# Its record rows came after the release commit for 1.1 and 1.2, so the run
# records its figures and they are compared with the record commit's below.
start=$SECONDS
make -C "$src" signoff SIGNOFF_ARGS=--record RUN="rebuild-$release" > "$out/signoff.log" 2>&1
status=$?
echo "rebuild: make signoff of $commit exit $status after $(( (SECONDS - start) / 60 )) min"
grep -E '^SIGNOFF ' "$out/signoff.log"

# FIGURES AND LAYOUTS AGAINST THE RECORD
git show "$record:runs/signoff.csv" > "$out/record.csv" || exit 1
python3 scripts/compare_release.py "$src/runs/signoff.csv" "$out/record.csv" runs/release_gds.sha256 \
    "$release" "$src" $configs | tee "$out/compare.txt"
compare=${PIPESTATUS[0]}
[ "$status" -eq 0 ] && [ "$compare" -eq 0 ]

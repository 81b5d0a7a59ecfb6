#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
status=0
for bench in packer write_bus host_reset; do
  if output=$("$here/run_$bench.sh" "$@" 2>&1); then
    echo "$output" | tail -1
  else
    echo "$output" | tail -1
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "PASS repairs"
else
  echo "FAIL repairs"
fi
exit $status

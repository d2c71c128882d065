#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

for file in tests/cases/fma/fma_vectors.hex tests/cases/fma/rcp_vectors.hex; do
  if [ ! -s "$file" ]; then
    echo "UNIT FAIL: $file is missing or empty"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

packages=$(ls rtl/*_pkg.sv 2>/dev/null || true)
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module fma_tb -Mdir "$work" +incdir+rtl -y rtl -y tb/cells +libext+.sv+.v \
  $packages tb/fma_tb.sv > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "UNIT FAIL: build"
  exit 1
}

status=0
"$work/Vfma_tb" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ] || ! grep -q "^UNIT PASS" "$work/run.log"; then
  echo "UNIT FAIL"
  exit 1
fi

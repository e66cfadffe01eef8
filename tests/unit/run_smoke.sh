#!/bin/sh
# Builds and runs the smoke test of ibdfe with Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rtl_c/smoke
cd "$root"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --top-module ibdfe_smoke_tb -Mdir "$out" -o smoke \
  $files rtl/models/*.v tests/models/ICGx2_ASAP7_75t_L.v tests/unit/ibdfe_smoke_tb.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

python3 tests/unit/smoke_vectors.py "$out/expected.hex"

# Random start states, one run per seed
status=0
for seed in ${SEEDS:-1 2 3}; do
  "$out/smoke" +verilator+rand+reset+2 +verilator+seed+$seed +expected="$out/expected.hex" > "$out/seed$seed.log" 2>&1 || status=1
  grep -E "SMOKE" "$out/seed$seed.log" | sed "s/^/seed $seed: /"
  grep -q "SMOKE PASS" "$out/seed$seed.log" || status=1
done
exit $status

#!/usr/bin/env bash
# Four-state reset check of ibdfe with Icarus Verilog
#
# Runs once with the kit clock gate model and once with a gate that stays
# closed on an unknown enable. The RTL list comes from design.json, and an
# optional argument names another root to take those files from, which is
# how a faulty copy is tried:
#   mkdir /tmp/bad && cp -r rtl /tmp/bad
#   (remove "rst | " from enable_sout in /tmp/bad/rtl/sequencer.v)
#   tests/xprop/run_xprop.sh /tmp/bad
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_root=${1:-.}
build=${BUILD_DIR:-build/xprop}
mkdir -p "$build"

fail() {
  echo "run_xprop: $1"
  echo "XPROP FAIL"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f design.json ] || fail "design.json not found"

rtl=$(python3 -c 'import json, sys
print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$rtl_root")
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
macros=$(ls rtl/models/*.v)
gates="tests/models/ICGx2_ASAP7_75t_L.v tests/xprop/icg_closed_on_x.v"

for file in $rtl $macros $gates tests/xprop/ibdfe_xprop_tb.v; do
  [ -f "$file" ] || fail "$file not found"
done

failed=0
for gate in $gates; do
  name=$(basename "$gate" .v)
  echo "gate model $gate"

  if ! iverilog -g2012 -o "$build/$name.vvp" -s ibdfe_xprop_tb \
      $rtl $macros "$gate" tests/xprop/ibdfe_xprop_tb.v > "$build/$name.build.log" 2>&1; then
    cat "$build/$name.build.log"
    failed=1
    continue
  fi

  log="$build/$name.log"
  status=0
  vvp -n "$build/$name.vvp" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  grep -E '^(XPROP ERROR|resets|xprop)' "$log" || true

  # The RTL's own assertions are listed here and judged elsewhere
  assertions=$(grep -c '^ERROR: .*\.v:' "$log" || true)
  if [ "$assertions" -ne 0 ]; then
    echo "note: $assertions message(s) from RTL assertions"
    grep '^ERROR: .*\.v:' "$log" | sed 's/^/  /'
  fi

  if [ "$status" -ne 0 ] || ! grep -qx "XPROP PASS" "$log"; then
    echo "failed, see $log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "XPROP FAIL"
  exit 1
fi
echo "XPROP PASS"

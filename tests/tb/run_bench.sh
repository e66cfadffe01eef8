#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every line of runs.txt
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/bench}
mkdir -p "$build/logs"

# RTL_ROOT points at a copy of rtl/ (a fault injected by hand), and
# BENCH_PLUSARGS adds plusargs to every run (+verilator+rand+reset+1 for the
# all-ones start of the mutant runs).
rtl_root=${RTL_ROOT:-.}
extra_plusargs=${BENCH_PLUSARGS:-}

# RTL, include paths and defines from design.json
read_design() {
  python3 -c 'import json, sys
d = json.load(open("design.json"))
key = sys.argv[1]
if key == "files":
    print(" ".join(d["files"]))
elif key == "inc":
    print(" ".join("-I" + i for i in (d.get("inc") or [])))
elif key == "defines":
    defs = d.get("defines") or {}
    items = defs.items() if isinstance(defs, dict) else [(x, None) for x in defs]
    print(" ".join("+define+" + k + ("" if v is None else "=" + str(v)) for k, v in items))
elif key == "period":
    print(d["clocks"][0]["period_ns"])' "$1"
}

if [ ! -f design.json ]; then
  echo "run_bench: design.json not found"
  exit 1
fi
rtl=$(read_design files)
inc=$(read_design inc)
defines=$(read_design defines)
period_ns=$(read_design period)

# Macro and clock gate models, each once
models=""
for file in rtl/models/*.v tests/models/*.v; do
  case " $rtl " in
    *" $file "*) ;;
    *) models="$models $file" ;;
  esac
done
if [ "$rtl_root" != . ]; then
  rtl=$(for file in $rtl; do echo "$rtl_root/$file"; done)
  models=$(for file in $models; do case $file in rtl/*) echo "$rtl_root/$file" ;; *) echo "$file" ;; esac; done)
  echo "RTL from $rtl_root"
fi

# The white-box checks bind into RTL modules. They stay out of design.json,
# since sign-off's bench may not reach inside the design, and its gate-level
# and mutant builds instantiate none of those modules.
whitebox=tests/tb/ibdfe_tb_whitebox.sv

echo "build: verilator, $(echo $rtl | wc -w) RTL files"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module ibdfe_tb -Mdir "$build/obj" -o ibdfe_tb -j 2 $inc $defines \
    $rtl $models tests/tb/ibdfe_tb_monitor.sv tests/tb/ibdfe_tb.sv $whitebox > "$build/logs/build.log" 2>&1; then
  grep -E '%Error' "$build/logs/build.log" | head -20
  echo "build failed, see $build/logs/build.log"
  exit 1
fi
echo "build: $(echo "$(date +%s.%N) - $start" | bc | xargs printf '%.0f') s"

# Runs
failed=0
total=0
printf '%-34s %-5s %8s %9s  %s\n' run result seconds cycles figures
while read -r plusargs; do
  case "$plusargs" in ""|\#*) continue ;; esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  status=0
  "./$build/obj/ibdfe_tb" $plusargs $extra_plusargs "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -1)
  result=PASS
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] ||
     grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    result=FAIL
    failed=$((failed + 1))
  fi
  cycles=$(sed -n 's/^run .*: \([0-9]*\) core cycles.*/\1/p' "$log")
  figures=$(sed -n 's/^FIGURE //p' "$log" | tr '\n' ' ')
  printf '%-34s %-5s %8.2f %9s  %s\n' "$name" "$result" "$seconds" "${cycles:--}" "$figures"
done < tests/tb/runs.txt

printf 'total %.2f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]

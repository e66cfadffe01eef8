#!/usr/bin/env bash
# Standard-cell power of idle and one-pass runs against full load, at TT from gate-level activity
# Usage: scripts/checks/power_ratios.sh [netlist.v [parasitics.spef]]
#        (default build/flow/6_final.v and build/flow/6_final.spef)
#
# Seen failing on a SPEF path that does not exist:
#   scripts/checks/power_ratios.sh build/route2/6_final.v build/route2/missing.spef
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL power_ratios: $*"
  exit 1
}

netlist=${1:-build/flow/6_final.v}
spef=${2:-build/flow/6_final.spef}
export WORK=${WORK:-build/power}
limit=${TIMEOUT:-1800}

for tool in openroad awk timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "$netlist not found"
[ -f "$spef" ] || fail "$spef not found"
start=$(date +%s)

# Activity
# Power is averaged over each run's steady window, as the bench reports it:
# 20,000 idle cycles after reset, configuration and the weight load, three
# whole 8,650-cycle one-pass slots (a block and its gap each), and full load
# from the first to the last symbols_last, three whole block periods.
bash scripts/checks/power_sim.sh "$netlist" idle onepass workload || exit 1

# Power, one OpenROAD run per test
tests="idle onepass workload"
for test in $tests; do
  NETLIST=$netlist SPEF=$spef VCD=$WORK/$test.vcd timeout $limit \
    openroad -no_init -no_splash -exit scripts/checks/power_report.tcl > $WORK/$test.power.log 2>&1 &
  eval "pid_$test=$!"
done
for test in $tests; do
  eval "wait \$pid_$test"
  status=$?
  [ $status -eq 124 ] && fail "power of $test timed out after $limit s"
  grep -m 3 '^FAIL' $WORK/$test.power.log
  [ $status -eq 0 ] || fail "power of $test stopped with status $status (see $WORK/$test.power.log)"
done

# Ratios
figures=""
for test in $tests; do
  line=$(grep '^power_report: total' $WORK/$test.power.log)
  [ -n "$line" ] || fail "no power figures for $test (see $WORK/$test.power.log)"
  figures="$figures$test $line"$'\n'
done
printf '%s' "$figures" | awk '
  $5 != "mW," || $10 != "cells" || $11 !~ /^[0-9.]+$/ || $12 != "mW" {
    print "FAIL power_ratios: line not understood: " $0
    bad = 1
    exit
  }
  { total[$1] = $4; sram[$1] = $7; cells[$1] = $11 }
  END {
    if (bad) exit 1
    if (length(cells) != 3 || cells["workload"] <= 0) { print "FAIL power_ratios: figures incomplete"; exit 1 }
    limit["idle"] = 15
    limit["onepass"] = 50
    missed = 0
    split("idle onepass workload", order)
    for (i = 1; i <= 3; i++) {
      test = order[i]
      printf "%-9s standard cells %7.3f mW (total %7.3f, SRAMs %7.3f)", test, cells[test], total[test], sram[test]
      if (test == "workload") {
        print "   full load"
        continue
      }
      ratio = 100 * cells[test] / cells["workload"]
      result = ratio <= limit[test] ? "PASS" : "FAIL"
      if (result == "FAIL") missed++
      printf "   %5.1f%% of full load, limit %d%%   %s\n", ratio, limit[test], result
    }
    print (missed ? "FAIL" : "PASS") " power_ratios: idle and one-pass against full load"
    exit missed > 0
  }' || exit 1
echo "power_ratios: $(( $(date +%s) - start )) s"

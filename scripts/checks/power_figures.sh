#!/usr/bin/env bash
# Idle, one-pass and full-load power of the final netlist at TT, SS and FF from gate-level activity
# Usage: scripts/checks/power_figures.sh [netlist.v [parasitics.spef]]
#        (default build/flow/6_final.v and build/flow/6_final.spef, table in WORK/power_figures.rst)
#
# Seen failing on a SPEF path that does not exist, and on a SPEF of one header
# line, which read_spef stops at:
#   scripts/checks/power_figures.sh build/flow_b/6_final.v build/flow_b/missing.spef
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL power_figures: $*"
  exit 1
}

netlist=${1:-build/flow/6_final.v}
spef=${2:-build/flow/6_final.spef}
export WORK=${WORK:-build/power}
limit=${TIMEOUT:-1800}
threads=${THREADS:-4}

for tool in openroad awk timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "$netlist not found"
[ -f "$spef" ] || fail "$spef not found"
start=$(date +%s)

# Activity
# The same VCDs as the power ratios, so the windows are those of the bench.
bash scripts/checks/power_sim.sh "$netlist" idle onepass workload || exit 1
report=$WORK/power_figures.rst
rm -f $report

# Power, one OpenROAD run per test and corner
tests="idle onepass workload"
corners="TT SS FF"
for test in $tests; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n
    done
    log=$WORK/$test.$corner.power.log
    rm -f $log $log.status
    (
      NETLIST=$netlist SPEF=$spef VCD=$WORK/$test.vcd CORNER=$corner timeout $limit \
        openroad -no_init -no_splash -exit scripts/checks/power_report.tcl > $log 2>&1
      echo $? > $log.status
    ) &
  done
done
wait

for test in $tests; do
  for corner in $corners; do
    log=$WORK/$test.$corner.power.log
    status=$(cat $log.status 2> /dev/null)
    [ -n "$status" ] || fail "power of $test at $corner gave no status"
    [ "$status" -eq 124 ] && fail "power of $test at $corner timed out after $limit s"
    grep -m 3 '^FAIL' $log
    [ "$status" -eq 0 ] || fail "power of $test at $corner stopped with status $status (see $log)"

    # A cell without a Liberty view at this corner would drop out of the sum
    missing=$(grep 'has no liberty cell' $log | grep -v -E 'master (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) ')
    [ -z "$missing" ] || fail "$test at $corner: ${missing%%$'\n'*}"
  done
done

# Corner conditions, as the cells' Liberty files give them
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
conditions=""
for corner in $corners; do
  library=$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  voltage=$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' $library 2> /dev/null | head -1)
  temperature=$(sed -n 's/^ *nom_temperature *: *\(-\?[0-9.]*\) *;.*/\1/p' $library 2> /dev/null | head -1)
  [ -n "$voltage" ] && [ -n "$temperature" ] || fail "no nominal voltage or temperature in $library"
  conditions="$conditions${conditions:+, }$corner at $voltage V and $temperature C"
done

# Table
for test in $tests; do
  for corner in $corners; do
    log=$WORK/$test.$corner.power.log
    echo "$test $corner $(grep -c '^power_report: ' $log)"
    grep '^power_report: ' $log
  done
done | awk -v netlist="$netlist" -v spef="$spef" -v report="$report" -v conditions="$conditions" '
  function bad(message) {
    print "FAIL power_figures: " message
    failed = 1
    exit 1
  }
  function figure(text) {
    if (text !~ /^-?[0-9]+\.[0-9]+$/) bad("figure not understood in: " $0)
    return text + 0
  }
  $1 != "power_report:" {
    key = $1 " " $2
    if ($3 != 4) bad(key ": " $3 " power_report lines, 4 expected")
    keys[++count] = key
    corner = $2
    next
  }
  $2 == "corner" {
    if ($3 != corner) bad(key ": report is for corner " $3)
    checked[key] = 1
    next
  }
  $2 == "total" {
    if ($4 != "mW," || $5 != "SRAMs" || $7 != "mW," || $8 != "standard" || $9 != "cells" || $11 != "mW")
      bad("line not understood: " $0)
    total[key] = figure($3)
    sram[key] = figure($6)
    cells[key] = figure($10)
    next
  }
  $2 == "standard" && $3 == "cells" {
    if ($4 != "internal" || $6 != "mW," || $7 != "switching" || $9 != "mW," || $10 != "leakage" || $12 != "mW")
      bad("line not understood: " $0)
    internal[key] = figure($5)
    switching[key] = figure($8)
    leakage[key] = figure($11)
    next
  }
  $2 == "SRAMs" {
    if ($3 != "internal" || $5 != "mW," || $6 != "switching" || $8 != "mW," || $9 != "leakage" || $11 != "mW")
      bad("line not understood: " $0)
    sram_internal[key] = figure($4)
    sram_switching[key] = figure($7)
    sram_leakage[key] = figure($10)
    next
  }
  { bad("line not understood: " $0) }
  END {
    if (failed) exit 1
    if (count != 9) bad(count " reports, 9 expected")
    for (i = 1; i <= count; i++) {
      key = keys[i]
      if (!(key in checked) || !(key in total) || !(key in internal) || !(key in sram_leakage))
        bad(key ": figures incomplete")
      sum = internal[key] + switching[key] + leakage[key]
      if (sum - cells[key] > 0.001 || cells[key] - sum > 0.001)
        bad(key ": standard-cell parts add up to " sum " mW, not " cells[key] " mW")
      sum = sram_internal[key] + sram_switching[key] + sram_leakage[key]
      if (sum - sram[key] > 0.001 || sram[key] - sum > 0.001)
        bad(key ": SRAM parts add up to " sum " mW, not " sram[key] " mW")
    }

    name["idle"] = "idle"
    name["onepass"] = "one-pass"
    name["workload"] = "full load"
    rule = "=========  ======  =======  =======  ==============  ========  =========  ======="
    print ".. Generated by scripts/checks/power_figures.sh from " netlist " and " spef > report
    print "" > report
    print "Power in mW from report_power, with the standard cells split into internal," > report
    print "switching and leakage power." > report
    print "The corners are those of the standard-cell Liberty files (" conditions ")." > report
    print "The SRAM figures, and the totals that include them, are estimates from the" > report
    print "typical-only SRAM views, which serve every corner." > report
    print "The activity comes from a zero-delay simulation, so glitch power is left out." > report
    print "" > report
    print rule > report
    header = sprintf("%-9s  %-6s  %7s  %7s  %14s  %8s  %9s  %7s", "test", "corner", "total", "SRAMs", \
      "standard cells", "internal", "switching", "leakage")
    print header > report
    print rule > report
    print "power_figures: mW, corners " conditions
    print header
    for (i = 1; i <= count; i++) {
      split(keys[i], part, " ")
      line = sprintf("%-9s  %-6s  %7.3f  %7.3f  %14.3f  %8.3f  %9.3f  %7.3f", name[part[1]], part[2], \
        total[keys[i]], sram[keys[i]], cells[keys[i]], internal[keys[i]], switching[keys[i]], leakage[keys[i]])
      print line > report
      print line
    }
    print rule > report
  }' || exit 1

echo "power_figures: SRAM figures are estimates from typical-only views, glitch power is left out"
echo "power_figures: table in $report, $(( $(date +%s) - start )) s"

#!/usr/bin/env bash
# Scan shift through all 16 chains of a placed database, in Icarus on cell models from the Liberty files
# Usage: scripts/checks/scan_shift.sh [place.odb | netlist.v]   (default build/flow/place.odb)
#
# The chain lengths come from scan_chains.txt beside the database (CHAINS=FILE
# for a netlist). A netlist is simulated in its own directory, which is how we
# show the check failing: swap the scan inputs of chains 3 and 4 in a copy.
#   mkdir -p build/scansim/bad
#   sed -e 's/\.A(scan_in\[3\])/.A(swap)/' -e 's/\.A(scan_in\[4\])/.A(scan_in[3])/' \
#       -e 's/\.A(swap)/.A(scan_in[4])/' build/scansim/ibdfe_scan.v > build/scansim/bad/ibdfe_scan.v
#   scripts/checks/scan_shift.sh build/scansim/bad/ibdfe_scan.v
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

input=${1:-build/flow/place.odb}
limit=${TIMEOUT:-900}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$input" ] || fail "$input not found"
start=$(date +%s)

# Netlist
case "$input" in
  *.odb)
    work=build/scansim
    chains=${CHAINS:-$(dirname "$input")/scan_chains.txt}
    netlist=$work/ibdfe_scan.v
    mkdir -p $work
    ODB=$input NETLIST=$netlist timeout $limit openroad -no_init -no_splash -exit \
      scripts/checks/scan_netlist.tcl > $work/netlist.log 2>&1 || {
      tail -n 5 $work/netlist.log
      fail "no netlist from $input (see $work/netlist.log)"
    }
    grep -E '^scan_netlist: net' $work/netlist.log
    ;;
  *.v)
    work=$(dirname "$input")
    chains=${CHAINS:-build/flow/scan_chains.txt}
    netlist=$input
    ;;
  *)
    fail "$input is neither a database (.odb) nor a netlist (.v)"
    ;;
esac
[ -f "$chains" ] || fail "chain list $chains not found"

# Chain lengths, in chain order
awk -v file="$chains" '
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { print "FAIL scan_shift: bad line in " file ": " $0; bad = 1; exit }
  { length_of[$1] = $2; count++ }
  END {
    if (bad) exit 1
    if (count != 16) { print "FAIL scan_shift: " count " chains in " file ", 16 expected"; exit 1 }
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in length_of)) { print "FAIL scan_shift: chain " chain " missing from " file; exit 1 }
      print length_of[chain]
    }
  }' "$chains" > $work/lengths.txt || { grep FAIL $work/lengths.txt; exit 1; }

# Cell models
# read_liberty without -lib gives each combinational cell, flop and latch a
# behavioural body with non-blocking flops, so bits are not lost behind the
# clock gates in a zero-delay run. The clock gates have no function there and
# come from tests/models instead.
libraries=""
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE; do
    libraries="$libraries $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz"
  done
  libraries="$libraries $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
  libraries="$libraries $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
done
for library in $libraries; do
  [ -f $library ] || fail "$library not found"
done
script=$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' $library; done)
timeout $limit yosys -q -l $work/cells.log -p "$script write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "no cell models (see $work/cells.log)"

# Build and run
timeout $limit iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb \
  tests/scan/scan_shift_tb.v $netlist $work/cells.v tests/models/ICGx2_ASAP7_75t_L.v rtl/models/*.v \
  > $work/build.log 2>&1 || {
  status=$?
  [ $status -eq 124 ] && fail "build timed out after $limit s"
  grep -m 20 -iE 'error' $work/build.log
  fail "build failed (see $work/build.log)"
}

timeout $limit vvp -n $work/scan_shift.vvp +lengths=$work/lengths.txt > $work/run.log 2>&1
status=$?
grep -E '^(PASS|FAIL)' $work/run.log
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulator stopped with status $status (see $work/run.log)"
grep -q '^FAIL' $work/run.log && exit 1
grep -q '^PASS scan_shift' $work/run.log || fail "no result in $work/run.log"
echo "scan_shift: $(( $(date +%s) - start )) s"

#!/usr/bin/env bash
# Gate-level runs of the testbench with a VCD of each run's power window
# Usage: scripts/checks/power_sim.sh NETLIST test...   (WORK=build/power)
#
# Each test is run twice on the same Verilator model. The first run must end
# in BENCH PASS and gives the window (FIGURE window_from_ns, window_to_ns), and
# the second writes WORK/TEST.vcd over that window alone and stops at its end.
# Both runs are deterministic, so they take the same path. Results are reused
# while the netlist, the bench, the models and these scripts are unchanged.
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL power_sim: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: power_sim.sh NETLIST test..."
netlist=$1
shift
work=${WORK:-build/power}
limit=${TIMEOUT:-1800}
threads=${THREADS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

for tool in yosys verilator python3 sha1sum flock timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "$netlist not found"
mkdir -p $work

# One run at a time per work folder, so a second check waits and reuses it
exec 9> $work/lock
flock 9 || fail "no lock on $work/lock"

# Liberty files of the three threshold flavours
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

bench="tests/tb/ibdfe_tb_monitor.sv tests/tb/ibdfe_tb.sv"
models="tests/models/ICGx2_ASAP7_75t_L.v $(ls rtl/models/*.v)"
stamp=$(cat "$netlist" $bench $models scripts/checks/power_trace.sv scripts/checks/power_sim.sh | sha1sum | cut -d' ' -f1)

if [ "$(cat $work/stamp 2> /dev/null)" != "$stamp" ]; then
  rm -rf $work/obj $work/stamp $work/*.vcd $work/*.window

  # Netlist without fillers and tap cells
  grep -v -E '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$' "$netlist" > $work/netlist.v

  # Cell models
  # Only the cells' ports are traced. Their internal nets match no pin in the
  # power analysis and would only enlarge the VCD.
  script=$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' $library; done)
  timeout $limit yosys -q -l $work/cells.log -p "$script write_verilog -noattr $work/cells_raw.v" > /dev/null 2>&1 \
    || fail "no cell models (see $work/cells.log)"
  awk '
    /^module / {
      header = $0
      sub(/^[^(]*\(/, "", header)
      sub(/\);.*/, "", header)
      gsub(/ /, "", header)
      delete port
      count = split(header, names, ",")
      for (i = 1; i <= count; i++) port[names[i]] = 1
      hidden = 0
    }
    /^  (wire|reg) / && !hidden {
      name = $NF
      sub(/;$/, "", name)
      if (!(name in port)) {
        print "  /* verilator tracing_off */"
        hidden = 1
      }
    }
    /^endmodule/ && hidden { print "  /* verilator tracing_on */" }
    { print }' $work/cells_raw.v > $work/cells.v

  # Model
  # V3Gate is switched off (-fno-gate) because with tracing on, Verilator
  # 5.046 stops with an internal error in V3Localize on the bench's clock
  # fork. The model runs about 17 times slower without it.
  echo "power_sim: building the gate-level model"
  start=$(date +%s)
  timeout $limit verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -fno-gate \
    --top-module power_trace --timescale 1ns/1ps --trace-vcd --trace-underscore \
    -j $threads --build-jobs $threads -Mdir $work/obj -o power_trace \
    $work/netlist.v $work/cells.v $models $bench scripts/checks/power_trace.sv \
    > $work/build.log 2>&1 || {
    status=$?
    [ $status -eq 124 ] && fail "build timed out after $limit s"
    grep -m 20 -E '%Error' $work/build.log
    fail "build failed (see $work/build.log)"
  }
  echo "power_sim: built in $(( $(date +%s) - start )) s"
  echo $stamp > $work/stamp
fi

# Runs
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in design.json"
for test in "$@"; do
  if [ -s $work/$test.vcd ] && [ -s $work/$test.window ]; then
    echo "power_sim: $test reused ($work/$test.vcd)"
    continue
  fi
  start=$(date +%s)
  timeout $limit $work/obj/power_trace +test=$test +period_ns=$period_ns > $work/$test.log 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$test timed out after $limit s"
  [ $status -eq 0 ] || fail "$test stopped with status $status (see $work/$test.log)"
  grep -q -E 'BENCH FAIL|%Error|Assertion failed' $work/$test.log && fail "$test failed (see $work/$test.log)"
  grep -q '^BENCH PASS' $work/$test.log || fail "$test has no BENCH PASS (see $work/$test.log)"
  from=$(sed -n 's/^FIGURE window_from_ns //p' $work/$test.log)
  to=$(sed -n 's/^FIGURE window_to_ns //p' $work/$test.log)
  [ -n "$from" ] && [ -n "$to" ] || fail "$test gives no window (see $work/$test.log)"

  timeout $limit $work/obj/power_trace +test=$test +period_ns=$period_ns \
    +vcd=$work/$test.vcd +from_ns=$from +to_ns=$to > $work/$test.dump.log 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$test VCD run timed out after $limit s"
  [ $status -eq 0 ] || fail "$test VCD run stopped with status $status (see $work/$test.dump.log)"
  grep -q '^power_trace: wrote' $work/$test.dump.log || fail "$test VCD run did not reach the window's end"
  [ -s $work/$test.vcd ] || fail "$test VCD is empty"
  echo "$from $to" > $work/$test.window
  echo "power_sim: $test window $from to $to ns, $(( $(date +%s) - start )) s"
done

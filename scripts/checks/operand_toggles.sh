#!/usr/bin/env bash
# Multiplier operand registers hold while their unit is idle, in gate-level runs of the netlist
# Usage: scripts/checks/operand_toggles.sh [netlist.v]   (default build/flow/6_final.v)
#
# The windows are those of the power runs: test=idle after reset and
# configuration, and three whole slots of test=onepass, gaps included. Every
# core_clk edge at which a unit is idle is checked, inside blocks as well.
#
# Seen failing, with 42 toggles of f_i[3] and 84 of the pre-adds fed by it in
# test=onepass, on a netlist copy whose F operand bit f_i[3] of the weighting
# lane takes its own inverse on hold instead of its value:
#   mkdir -p build/power/bad
#   sed '/AO21x1_ASAP7_75t_L _111342_ /,/\.Y(/s/\.A2(\\u_weighting\.lanes\[0\]\.u_lane\.f_i\[3\] )/.A2(_003148_)/' \
#     build/route2/6_final.v > build/power/bad/6_final.v
#   WORK=build/power/bad scripts/checks/operand_toggles.sh build/power/bad/6_final.v
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL operand_toggles: $*"
  exit 1
}

netlist=${1:-build/flow/6_final.v}
export WORK=${WORK:-build/power}
limit=${TIMEOUT:-1800}

for tool in python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "$netlist not found"
start=$(date +%s)

bash scripts/checks/power_sim.sh "$netlist" idle onepass || exit 1

timeout $limit python3 scripts/checks/operand_toggles.py "$netlist" power_trace/bench/dut \
  idle=$WORK/idle.vcd onepass=$WORK/onepass.vcd
status=$?
[ $status -eq 124 ] && fail "timed out after $limit s"
[ $status -eq 0 ] || exit 1
echo "operand_toggles: $(( $(date +%s) - start )) s"

#!/bin/sh
# Weighting lane vectors and unit bench at LANES = 1 and 2
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build/unit}
mkdir -p $build
flags="--binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED -j 2"

verilator $flags tests/unit/weight_lane_tb.sv rtl/weight_lane.v \
  --top-module weight_lane_tb -Mdir $build/weight_lane >/dev/null
$build/weight_lane/Vweight_lane_tb +cases=tests/cases/weighting

for lanes in 1 2; do
  verilator $flags -GLANES=$lanes tests/unit/weighting_tb.sv rtl/weighting.v rtl/weight_lane.v \
    --top-module weighting_tb -Mdir $build/weighting_$lanes >/dev/null
  $build/weighting_$lanes/Vweighting_tb +seed=$lanes
done

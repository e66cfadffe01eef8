#!/bin/sh
# Weighting lane vectors and unit testbench at LANES = 1 and 2
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build/unit}
mkdir -p $build
flags="--binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED -j 2"

compile() {
  name=$1
  shift
  verilator $flags -Mdir $build/$name "$@" > $build/$name.log 2>&1 || {
    grep %Error $build/$name.log
    exit 1
  }
}

compile weight_lane --top-module weight_lane_tb tests/unit/weight_lane_tb.sv rtl/weight_lane.v
$build/weight_lane/Vweight_lane_tb +cases=tests/cases/weighting

for lanes in 1 2; do
  compile weighting_$lanes -GLANES=$lanes --top-module weighting_tb \
    tests/unit/weighting_tb.sv rtl/weighting.v rtl/weight_lane.v
  $build/weighting_$lanes/Vweighting_tb +seed=$lanes
done

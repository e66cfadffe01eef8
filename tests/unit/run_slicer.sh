#!/bin/sh
# Slicer lane vectors and unit testbench at LANES = 1 and 2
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

compile slicer_lane --top-module slicer_lane_tb tests/unit/slicer_lane_tb.sv rtl/slicer_lane.v
$build/slicer_lane/Vslicer_lane_tb +cases=tests/cases/slicer

# The second run delays fifo_free by one more cycle
for lanes in 1 2; do
  compile slicer_$lanes -GLANES=$lanes --top-module slicer_tb \
    tests/unit/slicer_tb.sv rtl/slicer.v rtl/slicer_lane.v
  $build/slicer_$lanes/Vslicer_tb +seed=$lanes
  $build/slicer_$lanes/Vslicer_tb +seed=$((lanes + 10)) +lag
done

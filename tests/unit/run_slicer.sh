#!/bin/sh
# Slicer lane vectors and unit bench at LANES = 1 and 2
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build/unit}
mkdir -p $build
flags="--binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-INITIALDLY -j 2"

verilator $flags tests/unit/slicer_lane_tb.sv rtl/slicer_lane.v \
  --top-module slicer_lane_tb -Mdir $build/slicer_lane >/dev/null 2>&1
$build/slicer_lane/Vslicer_lane_tb +cases=tests/cases/slicer

for lanes in 1 2; do
  verilator $flags -GLANES=$lanes tests/unit/slicer_tb.sv rtl/slicer.v rtl/slicer_lane.v \
    --top-module slicer_tb -Mdir $build/slicer_$lanes >/dev/null 2>&1
  $build/slicer_$lanes/Vslicer_tb +seed=$lanes
  $build/slicer_$lanes/Vslicer_tb +seed=$((lanes + 10)) +lag
done

#!/bin/sh
# Build and run the workspace-port and transform unit testbenches; exits
# non-zero on a failure.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/fft}
cases=${CASES_DIR:-$root/tests/cases/transform}
mkdir -p "$build"

models="$root/rtl/ram_128x64.v $root/rtl/models/fakeram7_128x64.v"
transform="$root/rtl/fft_engine.v $root/rtl/fft_butterfly.v $root/rtl/twiddle_gen.v $root/rtl/twiddle_rom.v"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ws_ports_tb --Mdir "$build/ws_ports" -o ws_ports_tb \
  "$root/tests/unit/ws_ports_tb.sv" "$root/rtl/ws_ports.v" $models > "$build/ws_ports_build.log"

"$build/ws_ports/ws_ports_tb" | tee "$build/ws_ports_run.log"
grep -q '^PASS' "$build/ws_ports_run.log"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module fft_engine_tb --Mdir "$build/fft_engine" -o fft_engine_tb \
  "$root/tests/unit/fft_engine_tb.sv" "$root/rtl/ws_ports.v" $transform $models > "$build/fft_engine_build.log"

"$build/fft_engine/fft_engine_tb" +cases="$cases" | tee "$build/fft_engine_run.log"
grep -q '^PASS' "$build/fft_engine_run.log"

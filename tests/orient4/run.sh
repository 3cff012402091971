#!/bin/sh
# =============================================================================
# run.sh : bench at NUM_ORIENT = 4, runs vectors and edges
# =============================================================================

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/orient4
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module orient4_tb -GNUM_ORIENT=4 --Mdir "$build/obj" -o orient4 \
  "$root/models/fakeram_256x64.v" "$root/models/fakeram_256x128.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$root"/rtl/*.sv \
  "$root/tb/edr_model.sv" "$root/tb/edr_stimulus.sv" "$root/tb/edr_bench.sv" \
  "$root/tests/orient4/orient4_tb.sv" > "$build/build.log" 2>&1

cd "$root"
status=0
for test in vectors edges; do
  "$build/obj/orient4" +test=$test +period_ns=1 > "$build/$test.log" || status=1
  grep -q "^NUM_ORIENT 4$" "$build/$test.log" || status=1
  verdict=$(grep -v '^- ' "$build/$test.log" | tail -n 1)
  [ "$verdict" = "BENCH PASS" ] || status=1
  echo "orient4 $test: $verdict"
done
exit $status

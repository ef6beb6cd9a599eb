#!/bin/bash
# Builds the bench of designs/warp_engine.json with Verilator and runs the
# bench's runs that do not fit in the 40 s that the design's bench list
# shares: at present the fields, lost_field, stall_fields, tail, alignment and
# saturation runs, or the runs that BENCH_LONG_RUNS names.
# usage: scripts/bench_long.sh [BUILD_FOLDER]   (default build/bench_long)
set -eu
out=${1:-build/bench_long}
mkdir -p "$out"
files=$(python3 -c '
import json
d = json.load(open("designs/warp_engine.json"))
models = ["models/%s.sv" % m for m in ("fakeram_256x128", "fakeram7_256x32", "ICGx1_ASAP7_75t_R")]
print(" ".join(models + d["files"] + d["bench"]["files"]))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module warp_engine_tb -o bench \
  --x-initial unique --x-assign unique -Itb -Iviews/lane_phy -Irtl/common -Irtl/lane -Irtl/top $files
make -s -C "$out/obj" -f Vbench.mk -j "${JOBS:-2}" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/make.log" 2>&1 || { tail -20 "$out/make.log"; exit 1; }
status=0
for run in ${BENCH_LONG_RUNS:-fields lost_field stall_fields tail alignment saturation}; do
  "$out/obj/bench" +test=$run +period_ns=1.0 > "$out/$run.log" 2>&1 || true
  last=$(grep -E "^BENCH (PASS|FAIL)" "$out/$run.log" | tail -1)
  echo "$run: $last"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/$run.log"; then
    status=1
  fi
done
exit $status

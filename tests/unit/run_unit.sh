#!/usr/bin/env bash
# Builds and runs the link unit benches in Verilator. Any bench that fails to
# build, times out or does not end with PASS fails the script.
# ICG=model simulates models/ICGx1_ASAP7_75t_R.sv instead of the kit's cell model.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/rtl_link/unit}
mkdir -p "$build"

if [ "${ICG:-kit}" = model ]; then
  icg=$root/models/ICGx1_ASAP7_75t_R.sv
else
  icg=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fi
[ -f "$icg" ] || { echo "FAIL: missing $icg"; exit 1; }

common="$root/rtl/common/cdc_sync.sv $root/rtl/common/clock_gate.sv $root/rtl/common/ring_node.sv \
  $root/rtl/common/cfg_transfer.sv $root/rtl/common/status_transfer.sv"
lane="$root/rtl/lane/lane_link.sv $root/rtl/lane/lane_capture.sv $root/rtl/lane/symbol_aligner.sv \
  $root/rtl/lane/decoder_8b10b.sv $root/rtl/lane/elastic_buffer.sv $root/rtl/lane/deskew_buffer.sv \
  $root/rtl/lane/lane_ring_regs.sv"

passed=0
failed=0

run() {
  name=$1
  shift
  args=$1
  shift
  log=$build/$name.log
  if ! timeout 600 verilator --binary --timing -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-SPECIFYIGN \
      --top-module "${name%%.*}" -Mdir "$build/${name%%.*}" "$root/tests/unit/${name%%.*}.sv" "$@" > "$log.build" 2>&1; then
    echo "FAIL $name: build, see $log.build"
    failed=$((failed + 1))
    return
  fi
  timeout 120 "$build/${name%%.*}/V${name%%.*}" $args > "$log" 2>&1
  verdict=$(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$verdict" = PASS ] && ! grep -q '^FAIL' "$log"; then
    echo "PASS $name: $(grep -E '^[a-z].*failures' "$log" | tail -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: see $log"
    failed=$((failed + 1))
  fi
}

run decoder_8b10b_tb "" $root/rtl/lane/decoder_8b10b.sv
run symbol_aligner_tb "" $root/rtl/lane/symbol_aligner.sv $root/rtl/lane/decoder_8b10b.sv
run elastic_buffer_tb.plus "+ppm=300" $root/rtl/lane/elastic_buffer.sv $root/rtl/lane/deskew_buffer.sv $common $icg
run elastic_buffer_tb.minus "+ppm=-300" $root/rtl/lane/elastic_buffer.sv $root/rtl/lane/deskew_buffer.sv $common $icg
run lane_ring_regs_tb "" $root/rtl/lane/lane_ring_regs.sv $common
run lane_link_tb "" $lane $common $icg

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

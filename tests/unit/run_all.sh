#!/usr/bin/env bash
# Builds and runs every unit bench with Verilator, or only the runs named as
# arguments. A bench that does not build, times out, or does not end with PASS
# fails the script. ICG=model simulates models/ICGx1_ASAP7_75t_R.sv instead of
# the kit's cell. JOBS sets the build threads (2 by default).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit}
mkdir -p "$build"

if [ "${ICG:-kit}" = model ]; then
  icg=$root/models/ICGx1_ASAP7_75t_R.sv
else
  icg=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fi
[ -f "$icg" ] || { echo "FAIL: missing $icg"; exit 1; }

rtl="$root/rtl/common/warp_pkg.sv"
for file in "$root"/rtl/common/*.sv "$root"/rtl/lane/*.sv "$root"/rtl/top/*.sv; do
  case $file in
    */warp_pkg.sv) ;;
    *) rtl="$rtl $file" ;;
  esac
done
rtl="$rtl $root/models/fakeram_256x128.sv $root/models/fakeram7_256x32.sv $icg"

selected=" $* "
passed=0
failed=0

# run NAME BENCH "PLUSARGS" [verilator options]
run() {
  name=$1
  bench=$2
  plusargs=$3
  shift 3
  if [ "$selected" != "  " ] && [ "${selected#* $name }" = "$selected" ]; then
    return
  fi
  log=$build/$name.log
  if ! timeout 900 verilator --binary --timing -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module "$bench" -Mdir "$build/$name" "$@" $rtl "$root/tests/unit/$bench.sv" > "$log.build" 2>&1; then
    echo "FAIL $name: build, see $log.build"
    failed=$((failed + 1))
    return
  fi
  (cd "$root" && timeout 300 "$build/$name/V$bench" $plusargs) > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^(BENCH )?(PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "${verdict%% *}" != FAIL ] && echo "$verdict" | grep -qE '^(BENCH )?PASS$' \
      && ! grep -qE '^(BENCH )?FAIL|%Error|Assertion failed' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: see $log"
    failed=$((failed + 1))
  fi
}

# datapath
run weights_tb weights_tb ""
for taps in 2 4 6; do
  run tap_select_tb.$taps tap_select_tb "" -GH_TAPS=$taps
  run bicubic_filter_tb.$taps bicubic_filter_tb "" -GH_TAPS=$taps
  run lane_datapath_tb.$taps lane_datapath_tb "" -GH_TAPS=$taps
done

# lane link
run decoder_8b10b_tb decoder_8b10b_tb ""
run symbol_aligner_tb symbol_aligner_tb ""
run elastic_buffer_tb.plus elastic_buffer_tb "+ppm=300"
run elastic_buffer_tb.minus elastic_buffer_tb "+ppm=-300"
run lane_ring_regs_tb lane_ring_regs_tb ""
run lane_link_tb lane_link_tb ""

# top
run link_path_tb link_path_tb ""
run strip_writer_tb strip_writer_tb ""
run mv_table_tb mv_table_tb ""
run top_ring_regs_tb top_ring_regs_tb ""
run pose_buffer_tb pose_buffer_tb ""
run window_path_tb window_path_tb ""
run window_path_tb.stall window_path_tb "+fields=2 +seed=2 +stall=300 +lost=30"
run window_path_tb.unsupported window_path_tb "+fields=2 +seed=3 +unsupported"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
build=build/checks/test
fixtures=$build/fixtures
mkdir -p "$build"
export build fixtures
errors=0

# expect NAME pass|fail REASON COMMAND...
expect() {
  local name=$1 outcome=$2 reason=$3
  shift 3
  local log=$build/$name.$outcome.log
  python3 scripts/checks/run_check.py "$name" --timeout "${TIMEOUT:-600}" --log "$build/$name.$outcome.raw" -- bash -c '"$@"' check "$@" > "$log"
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$log")
  if [ "$outcome" = pass ] && [ $status -eq 0 ]; then
    echo "ok   $name passes its good input"
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && [[ "$verdict" == *"$reason"* ]]; then
    echo "ok   $name fails: ${verdict#CHECK FAIL $name: }"
  else
    echo "FAIL $name expected to $outcome${reason:+ ($reason)}, got: $verdict"
    errors=$((errors + 1))
  fi
}

python3 tests/checks/make_fixtures.py "$fixtures" || exit 1
for design in warp_engine warp_engine_bad warp_lane warp_lane_bad warp_lane_floorplan warp_lane_floorplan_bad; do
  FIXTURE_DEF=$fixtures/floorplan/$design.def FIXTURE_DB=$fixtures/floorplan/$design.odb \
    openroad -no_init -no_splash -exit tests/checks/def_to_db.tcl > "$build/$design.def.log" 2>&1 \
    || { echo "cannot build the layout fixture $design"; exit 1; }
done

sta_run() {
  CHECK_TOP_NETLIST=$fixtures/timing/warp_engine${TOP:-}.v CHECK_LANE_NETLIST=$fixtures/timing/warp_lane${LANE:-}.v \
  CHECK_TOP_SPEF=$fixtures/timing/warp_engine$1.spef CHECK_LANE_SPEF=${LANE_SPEF:-$fixtures/timing/warp_lane.spef} \
  CHECK_SDC=tests/checks/warp_engine.${MODE:-func}.sdc CHECK_LANE_SDC=${LANE_SDC:-constraints/warp_lane.${MODE:-func}.sdc} \
  CHECK_MODE=${MODE:-func} CHECK_CORNER=${CORNER:-SS} CHECK_BUILD=$build \
    sta -no_init -no_splash -threads 2 -exit "scripts/checks/$2.tcl"
}

export -f sta_run
expect flat_timing pass "" sta_run "" flat_timing
CORNER=FF expect flat_timing pass "" sta_run "" flat_timing
# with the shift mode's partition exceptions alone (all 16 match), the
# partition's crossings are timed as synchronous and fail
LANE_SDC=constraints/warp_lane.shift.sdc expect flat_timing fail "setup WNS -157.0 ps, hold WNS -29.6 ps" sta_run "" flat_timing
expect flat_timing fail "setup WNS" sta_run _bad flat_timing
LANE_SPEF=$fixtures/timing/missing.spef expect flat_timing fail "missing.spef, which cannot be read" sta_run "" flat_timing
expect flat_timing fail "parasitics missing at ring_clk and 2 more drivers" sta_run _unjoined flat_timing
LANE_SPEF=$fixtures/timing/warp_lane_unjoined.spef \
  expect flat_timing fail "parasitics missing at warp_lane port smp_valid and 0 more drivers" sta_run "" flat_timing
LANE_SDC=$fixtures/timing/warp_lane_unmatched.func.sdc \
  expect flat_timing fail "8 of 136 partition exceptions match nothing" sta_run "" flat_timing
# a top that ties grp_lane_id as the design does (copy 5 by constants of the
# netlist): its 16 exceptions have no path and are accepted, while those
# without a path from dsk_pop or lane_rst_n, which the top drives, fail
TOP=_tied expect flat_timing pass "" sta_run _tied flat_timing
TOP=_tied LANE_SDC=$fixtures/timing/warp_lane_driven.func.sdc \
  expect flat_timing fail "16 of 144 partition exceptions match nothing" sta_run _tied flat_timing
# the shift mode, with scan_en held at 1 on the test enable of each copy's
# clock gate: a slow gated clock makes the paths into the gated register
# miss hold
MODE=shift LANE=_gated LANE_SPEF=$fixtures/timing/warp_lane_gated.spef expect flat_timing pass "" sta_run "" flat_timing
MODE=shift LANE=_gated LANE_SPEF=$fixtures/timing/warp_lane_gated.spef CORNER=FF \
  expect flat_timing pass "" sta_run "" flat_timing
MODE=shift LANE=_gated LANE_SPEF=$fixtures/timing/warp_lane_gated_slow.spef \
  expect flat_timing fail "hold WNS -1772.5 ps in shift" sta_run "" flat_timing

expect clock_table pass "" sta_run "" clock_table
expect clock_table fail "core_clk insertion" sta_run _bad clock_table

expect gray_report pass "" sta_run "" gray_report
expect gray_report fail "lane 5 dsk spread" sta_run _bad gray_report

expect slvt_share pass "" python3 scripts/checks/slvt_share.py \
  $fixtures/timing/warp_engine.v $fixtures/timing/warp_lane.v
expect slvt_share fail "over 25%" python3 scripts/checks/slvt_share.py tests/checks/slvt_heavy.v

floorplan_run() {
  CHECK_TOP_DB=$fixtures/floorplan/warp_engine$1.odb CHECK_LANE_DB=$fixtures/floorplan/warp_lane$1.odb \
  CHECK_LANE_FLOORPLAN_DB=$fixtures/floorplan/warp_lane_floorplan$1.odb \
  CHECK_TOP_MAX_LAYER=M7 CHECK_LANE_MAX_LAYER=M6 \
    openroad -no_init -no_splash -exit scripts/checks/floorplan_targets.tcl
}
export -f floorplan_run
expect floorplan_targets pass "" floorplan_run ""
expect floorplan_targets fail "south edge, channels, bank pairs" floorplan_run _bad

expect four_state_sim pass "" python3 scripts/checks/four_state_sim.py --build $build/four_state_good \
  --files tests/checks/four_state/warp_lane.sv tests/checks/four_state/warp_engine.sv
expect four_state_sim fail "1 control outputs unknown" python3 scripts/checks/four_state_sim.py \
  --build $build/four_state_bad --files tests/checks/four_state/warp_lane.sv tests/checks/four_state/warp_engine_unreset.sv

expect scan_shift_sim pass "" python3 scripts/checks/scan_shift_sim.py --build $build/scan_good \
  $fixtures/scan/warp_engine.v $fixtures/scan/warp_lane.v
expect scan_shift_sim fail "chain 5 traced broken, chain 5 broken, 1 flops without scan" python3 scripts/checks/scan_shift_sim.py \
  --build $build/scan_bad $fixtures/scan/warp_engine_bad.v $fixtures/scan/warp_lane_bad.v
expect scan_shift_sim fail "chain 0 length 10, expected 11" python3 scripts/checks/scan_shift_sim.py \
  --build $build/scan_phase $fixtures/scan/warp_engine.v $fixtures/scan/warp_lane_phase.v

# the runner itself: a time-out and a crash fail, whatever was printed before
TIMEOUT=2 expect run_check fail "timed out" bash -c 'echo "CHECK PASS run_check"; sleep 30'
expect run_check fail "died of signal" bash -c 'echo "CHECK PASS run_check"; kill -SEGV $$'

if [ $errors -gt 0 ]; then
  echo "$errors check tests failed"
  exit 1
fi
echo "every check passed its good input and failed its bad one"

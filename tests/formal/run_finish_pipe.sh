#!/bin/bash
# Proves that lane_datapath's finish_pipe without its reset changes nothing
# that the output collector takes, while it changes the partition's own
# smp_valid. coef_store and bicubic_filter, which smp_valid does not read,
# are cut to their ports, so their outputs are free.
# usage: tests/formal/run_finish_pipe.sh [BUILD_FOLDER]   (default build/formal/finish_pipe)
set -eu
out=${1:-build/formal/finish_pipe}
rm -rf "$out"
mkdir -p "$out/src"
cp rtl/common/warp_pkg.sv rtl/lane/window_control.sv rtl/lane/tap_select.sv rtl/lane/lane_datapath.sv \
  tests/formal/finish_pipe_miter.sv tests/formal/finish_pipe.sby "$out/src"
python3 - "$out/src" <<'PY'
import sys
out = sys.argv[1]
text = open("rtl/lane/lane_datapath.sv").read()
reset = "    if (!rst_n)\n      finish_pipe <= '0;"
assert text.count(reset) == 1
text = text.replace("module lane_datapath #(", "module lane_datapath_mutant #(").replace(reset, "    if (1'b0)\n      finish_pipe <= '0;")
open(out + "/lane_datapath_mutant.sv", "w").write(text)
for name in ("coef_store", "bicubic_filter"):
    text = open("rtl/lane/%s.sv" % name).read()
    open("%s/%s.sv" % (out, name), "w").write(text[:text.index("\n);\n") + 4] + "endmodule\n")
PY
cd "$out/src"
sby -f finish_pipe.sby > ../sby.log 2>&1 || true
status=0
for task in top partition partition_traffic; do
  echo "$task: $(sed -n "s/.*\[finish_pipe_$task\] DONE (\([A-Z]*\).*/\1/p" ../sby.log)"
done
grep -q "\[finish_pipe_top\] DONE (PASS" ../sby.log || status=1
grep -q "\[finish_pipe_partition\] DONE (FAIL" ../sby.log || status=1
grep -q "\[finish_pipe_partition_traffic\] DONE (FAIL" ../sby.log || status=1
exit $status

include flow/common.mk
include flow/lane/lane.mk
-include flow/lane/backend.mk
-include flow/top/top.mk
include flow/ci.mk

.DEFAULT_GOAL := ci

# the test command of the README: model, own checks on bad inputs, both
# levels' function checks, the partition through global placement and both
# levels' early sign-off
.PHONY: ci
ci: model-test check-tests function-lane function-top lane-ci top-early
-include flow/top/backend.mk
include flow/signoff.mk

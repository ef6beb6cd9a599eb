include flow/common.mk
include flow/lane/lane.mk
-include flow/lane/backend.mk
-include flow/top/top.mk

.DEFAULT_GOAL := ci

# the top's fragment adds its own prerequisites to ci.
.PHONY: ci
ci: lane-ci

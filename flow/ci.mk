SIGNOFF_OUT := build/signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: model-test check-tests function-lane function-top top-early bench-long
model-test:
	python3 -m pytest -q -p no:cacheprovider model

check-tests:
	bash tests/checks/run_bad_inputs.sh

function-lane:
	signoff run signoff/warp_lane.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_lane

function-top:
	signoff run signoff/warp_engine.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_top

top-early: lane-abstract $(TOP_BUILD)/synth.v
	signoff run signoff/warp_engine.toml -D lane_views=build/lane/abstract --early $(TOP_BUILD)/synth.v

# the bench's runs that exceed the bench list's time (doc/verification.rst)
bench-long:
	scripts/bench_long.sh build/bench_long

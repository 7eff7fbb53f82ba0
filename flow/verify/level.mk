# sign-off checks that CI runs on every landing

SIGNOFF_CI = build/ci

.PHONY: ci-bench-top ci-bench-lane ci-early-top

# function checks from the sources: lock, design, the bench runs, coverage and mutants
ci-bench-top:
	signoff run signoff/roatan_ism.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_CI)/bench_top

ci-bench-lane:
	signoff run signoff/ism_lane.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_CI)/bench_lane

# constraints before placement of the top, on its synthesized netlist (the
# lane's early run is part of ci-lane)
ci-early-top: $(ROATAN_ISM_OUT)/roatan_ism.synth.v
	signoff run signoff/roatan_ism.toml --early $(ROATAN_ISM_OUT)/roatan_ism.synth.v --out $(SIGNOFF_CI)/early_top

CI_TARGETS := ci-bench-top ci-bench-lane $(CI_TARGETS) ci-early-top

# the top reads stand-in views of the lane until the lane flow writes its
# abstract; their figures are estimates
build/roatan_ism_stub/ism_lane.lef build/roatan_ism_stub/ism_lane_slow.lib build/roatan_ism_stub/ism_lane_fast.lib &: scripts/lane_standin_views.py flow/ism_lane/config.mk
	python3 scripts/lane_standin_views.py build/roatan_ism_stub

$(ROATAN_ISM_STAMPS)/synth.sha: $(ROATAN_ISM_LANE_LEF) $(ROATAN_ISM_LANE_SLOW_LIB) $(ROATAN_ISM_LANE_FAST_LIB)

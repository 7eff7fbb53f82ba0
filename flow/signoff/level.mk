# every level from a clean checkout to GDS and through its fix stage and ECO rounds, then sign-off and the project's
# own checks. A failing step does not stop the steps that do not need it, and
# the target fails at the end if any step failed.

SIGNOFF_OUT ?= build/signoff
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed

.PHONY: signoff signoff-lane signoff-top signoff-checks

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) signoff-lane || echo signoff-lane >> $(SIGNOFF_FAILED)
	$(MAKE) signoff-top || echo signoff-top >> $(SIGNOFF_FAILED)
	$(MAKE) signoff-eco-lane || echo signoff-eco-lane >> $(SIGNOFF_FAILED)
	$(MAKE) signoff-eco-top || echo signoff-eco-top >> $(SIGNOFF_FAILED)
	$(MAKE) signoff-checks || echo signoff-checks >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed in $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

# the lane, whole, then its views for the top
signoff-lane: $(ISM_LANE_LAST).odb ism_lane-abstract ism_lane-route-abstract
	signoff run signoff/ism_lane.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ism_lane

signoff-top: roatan_ism-fix
	signoff run signoff/roatan_ism.toml -j $(NUM_CORES) -D stage=fix -D lane_views=views -D lane_round=$(patsubst ism_lane.%,%,$(notdir $(ISM_LANE_LAST))) --out $(SIGNOFF_OUT)/roatan_ism

# checks that the command does not make, on the databases and netlists above
SIGNOFF_CHECKS = check-levels check-clocks flat-timing flat-timing-eco scan-shift-lane scan-shift-top four-state-lane four-state-top check-eco
signoff-checks:
	@rm -f $(SIGNOFF_OUT)/checks_failed
	@for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) $$check SCAN_LANE_DB=$(ISM_LANE_LAST).odb SCAN_TOP_DB=build/roatan_ism/base/roatan_ism.fix.odb \
			FOUR_STATE_LANE_NETLIST=$(ISM_LANE_LAST).v \
			FOUR_STATE_TOP_NETLIST=build/roatan_ism/base/roatan_ism.fix.v \
			|| echo $$check >> $(SIGNOFF_OUT)/checks_failed; done
	@if [ -s $(SIGNOFF_OUT)/checks_failed ]; then echo "failed: $$(tr '\n' ' ' < $(SIGNOFF_OUT)/checks_failed)"; exit 1; fi

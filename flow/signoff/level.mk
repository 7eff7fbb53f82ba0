# every level from a clean checkout to GDS and through its fix stage and ECO
# rounds, then sign-off and the project's own checks. Each level is built
# first and judged after. A step whose build needs a level that was not built
# is not started and counts as failed, so that the top is never built on the
# lane's stand-in views here and a lane stage that stopped is not run again
# for the ECO. A failing sign-off run stops nothing, and the target fails at
# the end if any step failed.

SIGNOFF_OUT ?= build/signoff
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed
SIGNOFF_BUILT = $(SIGNOFF_OUT)/built

# $(1) the levels built before, $(2) target and its variables, $(3) name, $(4) level that it builds or empty
define signoff_step
	@if [ -n "$(strip $(1))" ] && ! ( cd $(SIGNOFF_BUILT) && ls $(1) ) >/dev/null 2>&1; then \
		echo "make signoff: $(3) not started, since $(1) was not built"; echo $(3) >> $(SIGNOFF_FAILED); \
	elif $(MAKE) $(2); then \
		$(if $(4),touch $(SIGNOFF_BUILT)/$(4);) true; \
	else \
		echo $(3) >> $(SIGNOFF_FAILED); \
	fi
endef

.PHONY: signoff signoff-lane signoff-top signoff-checks

signoff:
	@rm -rf $(SIGNOFF_BUILT) $(SIGNOFF_FAILED)
	@mkdir -p $(SIGNOFF_OUT) $(SIGNOFF_BUILT)
	$(call signoff_step,,$(ISM_LANE_LAST).odb ism_lane-abstract ism_lane-route-abstract,build-lane,lane)
	$(call signoff_step,lane,signoff-lane,signoff-lane,)
	$(call signoff_step,lane,roatan_ism-fix ROATAN_ISM_LANE_VIEWS=$(ISM_LANE_VIEWS),build-top,top)
	$(call signoff_step,top,signoff-top ROATAN_ISM_LANE_VIEWS=$(ISM_LANE_VIEWS),signoff-top,)
	$(call signoff_step,lane,ism_lane-eco ism_lane-eco-abstract,build-eco-lane,eco_lane)
	$(call signoff_step,eco_lane,signoff-eco-lane,signoff-eco-lane,)
	$(call signoff_step,top eco_lane,roatan_ism-eco,build-eco-top,eco_top)
	$(call signoff_step,eco_top,signoff-eco-top,signoff-eco-top,)
	$(call signoff_step,,signoff-checks,signoff-checks,)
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

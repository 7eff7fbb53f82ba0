# targets over all levels that sign-off does not measure

LEVELS_OUT ?= build/levels

# The checks read each database as it stands and build nothing, so that no
# check reruns a level's flow. A database that is missing fails the check.
LEVELS_LANE_DB ?= $(ISM_LANE_LAST).odb
LEVELS_TOP_DB ?= build/roatan_ism/base/roatan_ism.fix.odb
LEVELS_LANE_VIEWS ?= build/ism_lane/views
LEVELS_LANE_NETLIST ?= build/signoff/ism_lane/layout/final.v
LEVELS_TOP_NETLIST ?= build/signoff/roatan_ism/layout/final.v
LEVELS_LANE_PARASITICS ?= build/signoff/ism_lane/parasitics
LEVELS_TOP_PARASITICS ?= build/signoff/roatan_ism/parasitics

# SPEF of a corner, % for the corner's name
LEVELS_LANE_SPEF ?= $(LEVELS_LANE_PARASITICS)/%.spef
LEVELS_TOP_SPEF ?= $(LEVELS_TOP_PARASITICS)/%.spef

# empty for parasitics estimated from placement
LEVELS_LANE_CLOCK_SPEF ?=
LEVELS_TOP_CLOCK_SPEF ?=

# targets
LEVELS_TARGETS = LEVELS_UTILIZATION=47 LEVELS_ASPECT_RATIO='1.8 2.2' LEVELS_CHANNEL_LIMIT=12 \
	LEVELS_LANE_LAYER=M6 LEVELS_TOP_LAYER=M7 LEVELS_SLVT_SHARE=35 \
	LEVELS_PIN_ORDER=flow/roatan_ism/pin_order.txt

# The port registers of each level stay within 5% of the 1.05 GHz period of
# their mean arrival, because the tree is frozen for that revision.
LEVELS_PORT_SPREAD = 47.6

# Liberty by corner, with the lane's view of that corner at the top
LEVELS_CORNERS = SS FF
LEVELS_MODES = func shift
LEVELS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
levels_cells = $(foreach vt,LVT RVT SLVT,$(addprefix $(LEVELS_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib))
LEVELS_LANE_SRAM_LIB = $(LEVELS_LIB_DIR)/fakeram_256x128.lib $(LEVELS_LIB_DIR)/fakeram7_64x256.lib
LEVELS_TOP_SRAM_LIB = $(LEVELS_LIB_DIR)/fakeram7_256x256.lib
LEVELS_VIEW_SS = slow
LEVELS_VIEW_FF = fast

LEVELS_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
LEVELS_GATE = python3 scripts/pending_gate.py

# $(1) log, $(2) command. A run whose log does not end in its closing line
# did not finish, and fails.
define levels_run
	$(2) > $(1) 2>&1 || true
	@grep -E '^(PASS|FAIL|FIGURE|OPEN)' $(1) || true
	@tail -n 1 $(1) | grep -Eq '(checks failed|targets met)$$' || { tail -n 20 $(1); echo "FAIL $(1) did not finish"; exit 1; }

endef

.PHONY: check-levels check-clocks flat-timing flat-timing-eco check-levels-bad check-clocks-bad flat-timing-bad \
	flat-timing-eco-bad

# utilization, outline, channels, pins, routing layers and SLVT share
check-levels:
	@mkdir -p $(LEVELS_OUT)
	$(call levels_run,$(LEVELS_OUT)/levels.log,env $(LEVELS_TARGETS) LEVELS_LANE_DB=$(LEVELS_LANE_DB) \
		LEVELS_TOP_DB=$(LEVELS_TOP_DB) $(LEVELS_OPENROAD) scripts/check_levels.tcl)
	$(LEVELS_GATE) $(LEVELS_OUT)/levels.log roatan_ism signoff/pending

# clock arrivals, the lane alone and then the top with each lane copy
# shifted by the arrival at its clock pin
define levels_clocks
	$(call levels_run,$(LEVELS_OUT)/clocks_lane_$(1).log,env SIGNOFF_MODE=func PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		FLOW_SETUP=flow/ism_lane/setup.tcl CLOCKS_LEVEL=ism_lane CLOCKS_CORNER=$(1) CLOCKS_CLOCK=clk \
		CLOCKS_PORT_SPREAD=$(LEVELS_PORT_SPREAD) CLOCKS_DATABASE=$(LEVELS_LANE_DB) \
		CLOCKS_SDC=constraints/ism_lane.func.sdc CLOCKS_SPEF=$(LEVELS_LANE_CLOCK_SPEF) \
		CLOCKS_LIBERTY='$(call levels_cells,$(1)) $(LEVELS_LANE_SRAM_LIB)' \
		CLOCKS_FIGURES=$(LEVELS_OUT)/clocks_lane_$(1).tcl $(LEVELS_OPENROAD) scripts/check_clocks.tcl)
	$(call levels_run,$(LEVELS_OUT)/clocks_top_$(1).log,env SIGNOFF_MODE=func PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		FLOW_SETUP=flow/roatan_ism/setup.tcl CLOCKS_LEVEL=roatan_ism CLOCKS_CORNER=$(1) CLOCKS_CLOCK=clk \
		CLOCKS_PORT_SPREAD=$(LEVELS_PORT_SPREAD) CLOCKS_DATABASE=$(LEVELS_TOP_DB) \
		CLOCKS_SDC=constraints/roatan_ism.func.sdc CLOCKS_SPEF=$(LEVELS_TOP_CLOCK_SPEF) \
		CLOCKS_LIBERTY='$(call levels_cells,$(1)) $(LEVELS_TOP_SRAM_LIB) $(LEVELS_LANE_VIEWS)/ism_lane_$(LEVELS_VIEW_$(1)).lib' \
		CLOCKS_LANE_FIGURES=$(LEVELS_OUT)/clocks_lane_$(1).tcl CLOCKS_LANE_MASTER=ism_lane \
		CLOCKS_FIGURES=$(LEVELS_OUT)/clocks_top_$(1).tcl $(LEVELS_OPENROAD) scripts/check_clocks.tcl)
endef

check-clocks:
	@mkdir -p $(LEVELS_OUT)
	@rm -f $(LEVELS_OUT)/clocks_*
	$(foreach corner,$(LEVELS_CORNERS),$(call levels_clocks,$(corner)))
	cat $(foreach corner,$(LEVELS_CORNERS),$(LEVELS_OUT)/clocks_lane_$(corner).log $(LEVELS_OUT)/clocks_top_$(corner).log) \
		| grep -E '^(PASS|FAIL|FIGURE)|(checks failed|targets met)$$' > $(LEVELS_OUT)/clocks.log
	$(LEVELS_GATE) $(LEVELS_OUT)/clocks.log roatan_ism signoff/pending

# The functional constraints take clk's period from the environment, as the
# sign-off configurations set it. A flat timing miss is held open only by the
# pending row LEVELS_FLAT_REVISION followed by _flat_timing.
LEVELS_FLAT_PERIOD ?= 1000
LEVELS_FLAT_REVISION ?= roatan_ism

# flat setup and hold across the hierarchy, each mode at each corner, from
# the final netlists and parasitics of both levels. A session of the top
# alone, with the lane's view of the corner, first resolves the top's SDC as
# the top level reads it, so that the flat session times the top's ports from
# the top's own registers.
levels_flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=roatan_ism FLAT_LANE_MASTER=ism_lane \
	$(if $(filter func,$(1)),CLK_PERIOD_PS=$(LEVELS_FLAT_PERIOD)) \
	FLAT_TOP_NETLIST=$(LEVELS_TOP_NETLIST) FLAT_LANE_NETLIST=$(LEVELS_LANE_NETLIST) \
	FLAT_TOP_SPEF=$(subst %,$(2),$(LEVELS_TOP_SPEF)) FLAT_LANE_SPEF=$(subst %,$(2),$(LEVELS_LANE_SPEF)) \
	FLAT_SDC=constraints/roatan_ism.$(1).sdc FLAT_LANE_VIEW=$(LEVELS_LANE_VIEWS)/ism_lane_$(LEVELS_VIEW_$(2)).lib \
	FLAT_TOP_CONSTRAINTS=$(LEVELS_OUT)/flat_$(1)_$(2).sdc \
	FLAT_LIBERTY='$(call levels_cells,$(2)) $(LEVELS_LANE_SRAM_LIB) $(LEVELS_TOP_SRAM_LIB)'
LEVELS_STA = sta -no_init -no_splash -threads $(NUM_CORES) -exit

define levels_flat
	env FLAT_STEP=top $(call levels_flat_env,$(1),$(2)) $(LEVELS_STA) scripts/flat_timing.tcl \
		> $(LEVELS_OUT)/flat_$(1)_$(2).top.log 2>&1 || true
	$(call levels_run,$(LEVELS_OUT)/flat_$(1)_$(2).log,env FLAT_STEP=flat $(call levels_flat_env,$(1),$(2)) \
		$(LEVELS_STA) scripts/flat_timing.tcl)
endef

flat-timing:
	@mkdir -p $(LEVELS_OUT)
	@rm -f $(LEVELS_OUT)/flat_*
	$(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS),$(call levels_flat,$(mode),$(corner))))
	cat $(foreach mode,$(LEVELS_MODES),$(foreach corner,$(LEVELS_CORNERS),$(LEVELS_OUT)/flat_$(mode)_$(corner).log)) \
		| grep -E '^(PASS|FAIL)|(checks failed|targets met)$$' > $(LEVELS_OUT)/flat.log
	$(LEVELS_GATE) $(LEVELS_OUT)/flat.log $(LEVELS_FLAT_REVISION) signoff/pending

# The 1.05 GHz revision: the last ECO round's netlist and extraction of each
# level and the lane's views after its rounds, clk at the revision's period.
# The rounds extract once for both corners, as the kit has one set of rules.
LEVELS_ECO_OUT ?= $(LEVELS_OUT)/eco
LEVELS_ECO_LANE_NETLIST ?= $(ECO_LANE_LAST).v
LEVELS_ECO_TOP_NETLIST ?= $(ECO_TOP_LAST).v
LEVELS_ECO_LANE_SPEF ?= $(ECO_LANE_RESULTS)/eco$(ECO_ROUNDS)/6_final.spef
LEVELS_ECO_TOP_SPEF ?= $(ECO_TOP_RESULTS)/eco$(ECO_ROUNDS)/6_final.spef
LEVELS_ECO_LANE_VIEWS ?= $(ECO_LANE_VIEWS)

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing LEVELS_OUT=$(LEVELS_ECO_OUT) LEVELS_FLAT_REVISION=roatan_ism_eco \
		LEVELS_FLAT_PERIOD=$(ECO_PERIOD_PS) LEVELS_LANE_NETLIST=$(LEVELS_ECO_LANE_NETLIST) \
		LEVELS_TOP_NETLIST=$(LEVELS_ECO_TOP_NETLIST) LEVELS_LANE_SPEF=$(LEVELS_ECO_LANE_SPEF) \
		LEVELS_TOP_SPEF=$(LEVELS_ECO_TOP_SPEF) LEVELS_LANE_VIEWS=$(LEVELS_ECO_LANE_VIEWS)

# Each check must fail on a copy of the databases with one fault, and name
# it. $(1) fault, $(2) level of the copy, $(3) line that must appear.
LEVELS_BAD = $(LEVELS_OUT)/bad
define levels_fault
	FAULT=$(1) FAULT_INPUT=$(if $(filter top,$(2)),$(LEVELS_TOP_DB),$(LEVELS_LANE_DB)) FAULT_OUTPUT=$(LEVELS_BAD)/$(1).odb \
		FAULT_LAYER=M7 $(LEVELS_OPENROAD) scripts/level_faults.tcl > $(LEVELS_BAD)/$(1).edit.log 2>&1
	$(call levels_run,$(LEVELS_BAD)/$(1).log,env $(LEVELS_TARGETS) \
		LEVELS_LANE_DB=$(if $(filter lane,$(2)),$(LEVELS_BAD)/$(1).odb,$(LEVELS_LANE_DB)) \
		LEVELS_TOP_DB=$(if $(filter top,$(2)),$(LEVELS_BAD)/$(1).odb,$(LEVELS_TOP_DB)) \
		$(LEVELS_OPENROAD) scripts/check_levels.tcl)
	grep -q '^FAIL $(3)' $(LEVELS_BAD)/$(1).log || { echo "check_levels missed the fault $(1)"; exit 1; }
	rm -f $(LEVELS_BAD)/$(1).odb

endef

check-levels-bad:
	@mkdir -p $(LEVELS_BAD)
	$(call levels_fault,lane_channel,top,lane_channels .* u_lane0 to u_lane1 20.014 um)
	$(call levels_fault,aspect_ratio,top,aspect_ratio 2.233)
	$(call levels_fault,north_pin,top,top_pin_edges .*s_axis_tdata\[5\] north)
	$(call levels_fault,pin_swap,top,pin_order .*m_axis_tdata\[4\] not east of m_axis_tdata\[3\])
	$(call levels_fault,lane_pin,lane,lane_pin_edges .* north)
	$(call levels_fault,high_wire,lane,lane_routing_layers .* on M7)
	$(call levels_fault,slvt,lane,lane_slvt_share 40.0%)
	@echo "check-levels-bad: every fault failed its check"

# a lane port register clocked from the clock port, ahead of the tree
check-clocks-bad:
	@mkdir -p $(LEVELS_BAD)
	FAULT=early_clock FAULT_INPUT=$(LEVELS_LANE_DB) FAULT_OUTPUT=$(LEVELS_BAD)/early_clock.odb \
		$(LEVELS_OPENROAD) scripts/level_faults.tcl > $(LEVELS_BAD)/early_clock.edit.log 2>&1
	$(MAKE) --no-print-directory check-clocks LEVELS_OUT=$(LEVELS_BAD)/clocks LEVELS_CORNERS=SS \
		LEVELS_LANE_DB=$(LEVELS_BAD)/early_clock.odb || true
	grep -q '^FAIL lane_port_clock_spread .* is above $(LEVELS_PORT_SPREAD) ps' $(LEVELS_BAD)/clocks/clocks_lane_SS.log
	rm -f $(LEVELS_BAD)/early_clock.odb
	@echo "check-clocks-bad: the early port register failed the spread"

# flat timing without the lane's netlist, and without the lane's view that
# resolves the top's constraints
flat-timing-bad:
	@mkdir -p $(LEVELS_BAD)
	$(MAKE) --no-print-directory flat-timing LEVELS_OUT=$(LEVELS_BAD)/flat LEVELS_MODES=func LEVELS_CORNERS=SS \
		LEVELS_LANE_NETLIST=$(LEVELS_BAD)/none.v || true
	grep -q '^FAIL flat_setup - .*none.v.* missing' $(LEVELS_BAD)/flat/flat_func_SS.log
	$(MAKE) --no-print-directory flat-timing LEVELS_OUT=$(LEVELS_BAD)/flat_view LEVELS_MODES=func LEVELS_CORNERS=SS \
		LEVELS_LANE_VIEWS=$(LEVELS_BAD)/none || true
	grep -q '^FAIL flat_setup - .*flat_func_SS.sdc missing' $(LEVELS_BAD)/flat_view/flat_func_SS.log
	@echo "flat-timing-bad: the missing netlist and the missing view failed"

# the same two faults in the 1.05 GHz revision's inputs
flat-timing-eco-bad:
	@mkdir -p $(LEVELS_BAD)
	if $(MAKE) --no-print-directory flat-timing-eco LEVELS_ECO_OUT=$(LEVELS_BAD)/eco_flat LEVELS_MODES=func LEVELS_CORNERS=SS \
		LEVELS_ECO_LANE_NETLIST=$(LEVELS_BAD)/none.v; then echo "flat-timing-eco passed without the lane's netlist"; exit 1; fi
	grep -q '^FAIL flat_setup - .*none.v.* missing' $(LEVELS_BAD)/eco_flat/flat_func_SS.log
	if $(MAKE) --no-print-directory flat-timing-eco LEVELS_ECO_OUT=$(LEVELS_BAD)/eco_flat_view LEVELS_MODES=func LEVELS_CORNERS=SS \
		LEVELS_ECO_LANE_VIEWS=$(LEVELS_BAD)/none; then echo "flat-timing-eco passed without the lane's view"; exit 1; fi
	grep -q '^FAIL flat_setup - .*flat_func_SS.sdc missing' $(LEVELS_BAD)/eco_flat_view/flat_func_SS.log
	@echo "flat-timing-eco-bad: the missing netlist and the missing view failed"

# 1.05 GHz revision: timing ECO rounds on the routed 1.0 GHz database of
# each level. Round N + 1 starts from the routed database and extracted
# parasitics of round N, and the top's rounds take the lane's views after
# its last round.

ECO_ROUNDS ?= 4
ECO_PERIOD_PS = 952
ECO_ROUND_LIST = $(shell seq 1 $(ECO_ROUNDS))

# The budget counts every cell added, removed or given another master since
# the frozen database, over all rounds, in percent of its cells. It stays
# below the specification's 3% so that the rounds' last repair steps, which
# are checked only between steps, cannot cross it. Setup repair leaves the
# hold reserve to hold repair. New cells are legalized first without a move
# limit, and the resized ones then within ECO_MAX_DISPLACEMENT: with the
# limit on every cell, 16 new delay cells found no site and the round stopped
# (DPL-0036, run lane-eco-2); with none, 36 resized cells moved more than
# 5 um (run lane-eco-3), which check-eco fails. Far loads of long nets get a buffer of their own first
# (flow/lib/eco_split.tcl), with the settings of the lane's second 1.0 GHz
# round: slew splits at the limit itself, and the round's own slew steps
# given a limit of 640 ps (ECO_SLEW_MARGIN -100), so that they size nothing.
# At a 10% margin (run lane-eco-3) a split of one load 154 um away took
# 147 ps on the worst path, and the slew steps sized seven drivers up to
# BUFx24, as in the lane's second round. The lane's round routes every
# signal net again (ECO_REROUTE all, flow/ism_lane/eco.tcl): with only the
# changed cells' nets rerouted, run lane-eco-4's router stayed at 2,005
# violations between the middle SRAM columns.
ECO_SETTINGS = CLK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_CHANGE_BUDGET=2.7 ECO_HOLD_RESERVE=0.3 \
	ECO_SETUP_MARGIN=20 ECO_SETUP_STEP=50 ECO_SETUP_MOVES=vt_swap,sizeup ECO_SLEW_MARGIN=-100 ECO_HOLD_MARGIN=10 \
	ECO_MAX_DISPLACEMENT=5 ECO_CLOCK_REACH=0 ECO_FAR_SLEW_MARGIN=0 ECO_FAR_GAP=10 ECO_FAR_REACH=30 ECO_FAR_WIRE=30 ECO_FAR_LOADS=8 \
	ECO_REROUTE=all
# From the second round on only the nets of the changed cells are routed
# again, so that the repair, which reads the round before's extracted
# parasitics, finds the rest of the route as it timed it. Run lane-eco-5's
# full route took its last path from -37.8 ps before the round and +20.1 ps
# by the repair's estimate to -52.6 ps at sign-off; the threshold voltage
# swaps that path asks for keep their footprint.
eco_round_settings = $(if $(filter 1,$(1)),, ECO_REROUTE=changed)
# From the fourth round on, the lane's round script first takes delay cells
# on paths that miss setup a size down where hold allows
# (flow/ism_lane/eco_trade.tcl); the top's rounds keep their script.
eco_late = $(filter-out 1 2 3,$(1))
eco_script = $(if $(call eco_late,$(2)),$(ECO_$(1)_LATE_SCRIPT),$(ECO_$(1)_SCRIPT))

# lane: from its last closure round
ECO_LANE_NAME = ism_lane
ECO_LANE_ORFS = $(ISM_LANE_ORFS)
ECO_LANE_RESULTS = $(ISM_LANE_BUILD)/orfs/results/asap7/ism_lane
ECO_LANE_OUT = $(ISM_LANE_BUILD)/eco
ECO_LANE_STAMPS = $(ISM_LANE_STAMPS)
ECO_LANE_CONFIG = $(ISM_LANE_CONFIG)
ECO_LANE_SCRIPT = flow/ism_lane/eco.tcl
ECO_LANE_LATE_SCRIPT = flow/ism_lane/eco_trade.tcl
ECO_LANE_SDC = constraints/ism_lane.func.sdc
ECO_LANE_INPUTS = flow/ism_lane/eco.tcl flow/ism_lane/route.tcl flow/lib/load.tcl flow/lib/eco.tcl flow/lib/eco_split.tcl \
	flow/lib/odb.tcl \
	$(ECO_LANE_SDC)
ECO_LANE_START ?= $(ISM_LANE_LAST_RESULTS)
ECO_LANE_START_DB ?= $(ISM_LANE_LAST).odb
ECO_LANE_START_STAMP ?= $(ISM_LANE_STAMPS)/$(patsubst ism_lane.%,%,$(notdir $(ISM_LANE_LAST))).sha
ECO_LANE_LAST = $(ECO_LANE_OUT)/ism_lane.eco
ECO_LANE_VIEWS = $(ECO_LANE_OUT)/views

# top: from its fix stage, with the lane's views and GDS after the lane's last round
ECO_TOP_NAME = roatan_ism
ECO_TOP_ORFS = $(ROATAN_ISM_ORFS) \
	ROATAN_ISM_LANE_LEF=$(CURDIR)/$(ECO_LANE_VIEWS)/ism_lane.lef \
	ROATAN_ISM_LANE_SLOW_LIB=$(CURDIR)/$(ECO_LANE_VIEWS)/ism_lane_slow.lib \
	ROATAN_ISM_LANE_FAST_LIB=$(CURDIR)/$(ECO_LANE_VIEWS)/ism_lane_fast.lib \
	ROATAN_ISM_LANE_GDS=$(CURDIR)/$(ECO_LANE_LAST).gds
ECO_TOP_RESULTS = $(ROATAN_ISM_BUILD)/orfs/results/asap7/roatan_ism
ECO_TOP_OUT = $(ROATAN_ISM_OUT)/eco
ECO_TOP_STAMPS = $(ROATAN_ISM_STAMPS)
ECO_TOP_CONFIG = $(ROATAN_ISM_CONFIG)
ECO_TOP_SCRIPT = flow/roatan_ism/eco.tcl
ECO_TOP_LATE_SCRIPT = $(ECO_TOP_SCRIPT)
ECO_TOP_SDC = constraints/roatan_ism.func.sdc
ECO_TOP_INPUTS = flow/roatan_ism/eco.tcl flow/lib/load.tcl flow/lib/eco.tcl flow/lib/odb.tcl $(ECO_TOP_SDC) \
	$(addprefix $(ECO_LANE_VIEWS)/,$(ROATAN_ISM_LANE_FILES)) $(ECO_LANE_LAST).gds
ECO_TOP_START ?= $(ROATAN_ISM_FIX_RESULTS)
ECO_TOP_START_DB ?= $(ROATAN_ISM_OUT)/roatan_ism.fix.odb
ECO_TOP_START_STAMP ?= $(ROATAN_ISM_STAMPS)/fix.sha
ECO_TOP_LAST = $(ECO_TOP_OUT)/roatan_ism.eco

# $(1) LANE or TOP, $(2) round. Each round runs in a flow variant of its own
# (eco1, eco2 and so on), whose final stage extracts the parasitics that the
# next round reads.
eco_from = $(if $(filter 1,$(2)),$(ECO_$(1)_START),$(ECO_$(1)_RESULTS)/eco$(shell expr $(2) - 1))
define eco_round
$$(eval $$(call content_stamp,$(ECO_$(1)_STAMPS)/eco$(2).sha,$(if $(filter 1,$(2)),$(ECO_$(1)_START_STAMP),$(ECO_$(1)_STAMPS)/eco$(shell expr $(2) - 1).sha),$(ECO_$(1)_INPUTS) $(if $(call eco_late,$(2)),$(ECO_$(1)_LATE_SCRIPT)),$(ECO_$(1)_CONFIG),final,$(ECO_SETTINGS)$(call eco_round_settings,$(2))))

$(ECO_$(1)_OUT)/$(ECO_$(1)_NAME).eco$(2).odb: $(ECO_$(1)_STAMPS)/eco$(2).sha \
	$(if $(filter 1,$(2)),$(ECO_$(1)_START_DB),$(ECO_$(1)_OUT)/$(ECO_$(1)_NAME).eco$(shell expr $(2) - 1).odb) \
	$(if $(filter TOP,$(1)),$(addprefix $(ECO_LANE_VIEWS)/,$(ROATAN_ISM_LANE_FILES)) $(ECO_LANE_LAST).gds)
	rm -rf $(ECO_$(1)_RESULTS)/eco$(2)
	mkdir -p $(ECO_$(1)_RESULTS)/eco$(2) $(ECO_$(1)_OUT)
	$(ECO_$(1)_ORFS) FLOW_VARIANT=eco$(2) run RUN_SCRIPT=$(CURDIR)/$(call eco_script,$(1),$(2)) RUN_LOG_NAME_STEM=eco$(2) \
		$(ECO_SETTINGS)$(call eco_round_settings,$(2)) ECO_SDC=$(CURDIR)/$(ECO_$(1)_SDC) \
		ECO_DATABASE=$(CURDIR)/$(call eco_from,$(1),$(2))/6_final.odb \
		ECO_SPEF='slow $(CURDIR)/$(call eco_from,$(1),$(2))/6_final.spef fast $(CURDIR)/$(call eco_from,$(1),$(2))/6_final.spef' \
		ECO_FROZEN=$(CURDIR)/$(ECO_$(1)_START)/6_final.odb ECO_OUT=$(CURDIR)/$(ECO_$(1)_RESULTS)/eco$(2) \
		| tee $(ECO_$(1)_OUT)/eco$(2).log
	test -s $(ECO_$(1)_RESULTS)/eco$(2)/5_route.odb
	$(ECO_$(1)_ORFS) FLOW_VARIANT=eco$(2) $(ECO_SETTINGS) do-finish
	cp $(ECO_$(1)_RESULTS)/eco$(2)/6_final.v $(ECO_$(1)_OUT)/$(ECO_$(1)_NAME).eco$(2).v
	cp $(ECO_$(1)_RESULTS)/eco$(2)/6_final.odb $$@

endef
$(foreach round,$(ECO_ROUND_LIST),$(eval $(call eco_round,LANE,$(round))))
$(foreach round,$(ECO_ROUND_LIST),$(eval $(call eco_round,TOP,$(round))))

# the revision as handed on: the last round's database and netlist, and its GDS
$(ECO_LANE_LAST).odb: $(ECO_LANE_OUT)/ism_lane.eco$(ECO_ROUNDS).odb
	$(ECO_LANE_ORFS) FLOW_VARIANT=eco$(ECO_ROUNDS) do-gds
	cp $(ECO_LANE_RESULTS)/eco$(ECO_ROUNDS)/6_final.gds $(ECO_LANE_LAST).gds
	cp $(ECO_LANE_RESULTS)/eco$(ECO_ROUNDS)/6_final.v $(ECO_LANE_LAST).v
	cp $< $@

$(ECO_TOP_LAST).odb: $(ECO_TOP_OUT)/roatan_ism.eco$(ECO_ROUNDS).odb
	$(ECO_TOP_ORFS) FLOW_VARIANT=eco$(ECO_ROUNDS) do-gds
	cp $(ECO_TOP_RESULTS)/eco$(ECO_ROUNDS)/6_final.gds $(ECO_TOP_LAST).gds
	cp $(ECO_TOP_RESULTS)/eco$(ECO_ROUNDS)/6_final.v $(ECO_TOP_LAST).v
	cp $< $@

$(ECO_LANE_LAST).gds: $(ECO_LANE_LAST).odb
	test -s $@

# the top's views of the lane after its last round, one corner a session, at
# the revision's period
$(ECO_LANE_VIEWS)/ism_lane_%.lib: $(ECO_LANE_LAST).odb flow/ism_lane/views.tcl $(ECO_LANE_SDC)
	CLK_PERIOD_PS=$(ECO_PERIOD_PS) ISM_LANE_VIEW=$* $(ECO_LANE_ORFS) FLOW_VARIANT=eco$(ECO_ROUNDS) run \
		RUN_SCRIPT=$(CURDIR)/flow/ism_lane/views.tcl RUN_LOG_NAME_STEM=views_$* \
		ISM_LANE_VIEW=$* ISM_LANE_VIEWS=$(CURDIR)/$(ECO_LANE_VIEWS) \
		ISM_LANE_VIEW_DATABASE=$(CURDIR)/$(ECO_LANE_RESULTS)/eco$(ECO_ROUNDS)/6_final.odb \
		ISM_LANE_VIEW_SPEF=$(CURDIR)/$(ECO_LANE_RESULTS)/eco$(ECO_ROUNDS)/6_final.spef \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib'
	test -s $@

$(ECO_LANE_VIEWS)/ism_lane.lef: $(ECO_LANE_VIEWS)/ism_lane_slow.lib
	test -s $@

# timing of the last round's database with its own extracted parasitics
# $(1) LANE or TOP
define eco_timing
	$(ECO_$(1)_ORFS) FLOW_VARIANT=eco$(ECO_ROUNDS) run RUN_SCRIPT=$(CURDIR)/flow/eco/timing.tcl RUN_LOG_NAME_STEM=timing \
		CLK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_SDC=$(CURDIR)/$(ECO_$(1)_SDC) \
		ECO_DATABASE=$(CURDIR)/$(ECO_$(1)_RESULTS)/eco$(ECO_ROUNDS)/6_final.odb \
		ECO_SPEF='slow $(CURDIR)/$(ECO_$(1)_RESULTS)/eco$(ECO_ROUNDS)/6_final.spef fast $(CURDIR)/$(ECO_$(1)_RESULTS)/eco$(ECO_ROUNDS)/6_final.spef' \
		| tee $(ECO_$(1)_OUT)/timing.log
endef

.PHONY: ism_lane-eco-timing roatan_ism-eco-timing
ism_lane-eco-timing: $(ECO_LANE_LAST).odb
	$(call eco_timing,LANE)

roatan_ism-eco-timing: $(ECO_TOP_LAST).odb
	$(call eco_timing,TOP)

.PHONY: ism_lane-eco roatan_ism-eco ism_lane-eco-abstract
ism_lane-eco: $(ECO_LANE_LAST).odb
ism_lane-eco-abstract: $(addprefix $(ECO_LANE_VIEWS)/ism_lane_,slow.lib typical.lib fast.lib) $(ECO_LANE_VIEWS)/ism_lane.lef
roatan_ism-eco: $(ECO_TOP_LAST).odb

# the top's first round hashes the lane's views and GDS, which must exist first
$(ECO_TOP_STAMPS)/eco1.sha: $(addprefix $(ECO_LANE_VIEWS)/,$(ROATAN_ISM_LANE_FILES)) $(ECO_LANE_LAST).gds

# changes of each level's last round against its frozen database: cells by
# kind and their share, the largest move, macros, pins, outline, clock tree,
# SLVT share, the power grid's special wires and vias, rows, and halos and
# placement blockages. The check builds nothing, and a missing database fails
# it.
ECO_CHECK_OUT ?= build/eco_check
ECO_CHECK_LANE_FROZEN ?= $(ECO_LANE_START)/6_final.odb
ECO_CHECK_LANE_DB ?= $(ECO_LANE_LAST).odb
ECO_CHECK_TOP_FROZEN ?= $(ECO_TOP_START)/6_final.odb
ECO_CHECK_TOP_DB ?= $(ECO_TOP_LAST).odb
ECO_CHECK_TARGETS = ECO_CHECK_SHARE=3 ECO_CHECK_MOVE=5 ECO_CHECK_SLVT=35

# $(1) level, $(2) frozen database, $(3) ECO database, $(4) log
eco_check = $(call levels_run,$(4),env $(ECO_CHECK_TARGETS) ECO_CHECK_LEVEL=$(1) ECO_CHECK_FROZEN=$(2) \
	ECO_CHECK_DB=$(3) $(LEVELS_OPENROAD) scripts/check_eco.tcl)

.PHONY: check-eco check-eco-lane check-eco-top check-eco-bad
check-eco: check-eco-lane check-eco-top

check-eco-lane:
	@mkdir -p $(ECO_CHECK_OUT)
	$(call eco_check,lane,$(ECO_CHECK_LANE_FROZEN),$(ECO_CHECK_LANE_DB),$(ECO_CHECK_OUT)/lane.log)
	$(LEVELS_GATE) $(ECO_CHECK_OUT)/lane.log roatan_ism signoff/pending

check-eco-top:
	@mkdir -p $(ECO_CHECK_OUT)
	$(call eco_check,top,$(ECO_CHECK_TOP_FROZEN),$(ECO_CHECK_TOP_DB),$(ECO_CHECK_OUT)/top.log)
	$(LEVELS_GATE) $(ECO_CHECK_OUT)/top.log roatan_ism signoff/pending

# The check must fail on copies of the lane's ECO database with one cell
# moved 6 um, a clock buffer of another drive, one ground via removed, one row
# moved a site and one macro's halo widened, and on a missing and a truncated
# one, and name each fault. $(1) fault, $(2) line that must appear.
ECO_CHECK_BAD = $(ECO_CHECK_OUT)/bad
define eco_fault
	FAULT=$(1) FAULT_INPUT=$(ECO_CHECK_LANE_DB) FAULT_OUTPUT=$(ECO_CHECK_BAD)/$(1).odb \
		$(LEVELS_OPENROAD) scripts/level_faults.tcl > $(ECO_CHECK_BAD)/$(1).edit.log 2>&1
	$(call eco_check,lane,$(ECO_CHECK_LANE_FROZEN),$(ECO_CHECK_BAD)/$(1).odb,$(ECO_CHECK_BAD)/$(1).log)
	grep -q '^FAIL $(2)' $(ECO_CHECK_BAD)/$(1).log || { echo "check_eco missed the fault $(1)"; exit 1; }
	rm -f $(ECO_CHECK_BAD)/$(1).odb

endef

check-eco-bad:
	@mkdir -p $(ECO_CHECK_BAD)
	$(call eco_fault,eco_move,lane_largest_move 6.[0-9]* um .* is above 5 um)
	$(call eco_fault,eco_clock,lane_clock_tree .* changed)
	$(call eco_fault,eco_via,lane_power_grid .* first VSS via .* removed)
	$(call eco_fault,eco_row,lane_rows .* first row of)
	$(call eco_fault,eco_halo,lane_halos .* first halo of)
	$(call eco_check,lane,$(ECO_CHECK_LANE_FROZEN),$(ECO_CHECK_BAD)/none.odb,$(ECO_CHECK_BAD)/missing.log)
	grep -q '^FAIL lane_changed_cells - .*none.odb missing' $(ECO_CHECK_BAD)/missing.log
	head -c 1000000 $(ECO_CHECK_LANE_DB) > $(ECO_CHECK_BAD)/truncated.odb
	$(call eco_check,lane,$(ECO_CHECK_LANE_FROZEN),$(ECO_CHECK_BAD)/truncated.odb,$(ECO_CHECK_BAD)/truncated.log)
	grep -q '^FAIL lane_changed_cells - unreadable' $(ECO_CHECK_BAD)/truncated.log
	rm -f $(ECO_CHECK_BAD)/truncated.odb
	@echo "check-eco-bad: every fault failed its check"

# sign-off of the revision, the lane whole and then the top
.PHONY: signoff-eco-lane signoff-eco-top
signoff-eco-lane: ism_lane-eco ism_lane-eco-abstract
	signoff run signoff/ism_lane_eco.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ism_lane_eco

signoff-eco-top: roatan_ism-eco
	signoff run signoff/roatan_ism_eco.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/roatan_ism_eco

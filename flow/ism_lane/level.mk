# the lane's RTL, or the stand-in until rtl/ism_lane.v exists
ISM_LANE_SOURCE ?= $(if $(wildcard rtl/ism_lane.v),rtl,stub)
ifeq ($(ISM_LANE_SOURCE),rtl)
ISM_LANE_VERILOG = $(addprefix rtl/, ism_lane.v ism_lane_buffer.v ism_loader.v ism_loader_gather.v \
	ism_loader_merge.v ism_loader_queue.v ism_pair_state.v ism_aligner.v ism_clock_gate.v ism_sram_256x128.v ism_sram_64x256.v)
ISM_LANE_BUILD ?= build/ism_lane
else
ISM_LANE_VERILOG = build/ism_lane_stub/ism_lane.v rtl/ism_clock_gate.v rtl/ism_sram_256x128.v
ISM_LANE_BUILD ?= build/ism_lane_stub
endif

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# flow gets the whole list on its command line.
ISM_LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ISM_LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/ism_lane/config.mk WORK_HOME=$(CURDIR)/$(ISM_LANE_BUILD)/orfs \
	ISM_LANE_VERILOG='$(addprefix $(CURDIR)/,$(ISM_LANE_VERILOG))' NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(ISM_LANE_DONT_USE)'
ISM_LANE_RESULTS = $(ISM_LANE_BUILD)/orfs/results/asap7/ism_lane/base
ISM_LANE_LOGS = $(ISM_LANE_BUILD)/orfs/logs/asap7/ism_lane/base
ISM_LANE_REPORTS = $(ISM_LANE_BUILD)/orfs/reports/asap7/ism_lane/base
ISM_LANE_STAMPS = $(ISM_LANE_BUILD)/stamps
ISM_LANE_CONFIG = flow/ism_lane/config.mk
ISM_LANE_SDC = constraints/ism_lane.func.sdc constraints/ism_lane.shift.sdc

# stage inputs
ISM_LANE_SYNTH_INPUTS = $(ISM_LANE_VERILOG) rtl/ism_params.vh constraints/ism_lane.func.sdc \
	flow/ism_lane/setup.tcl flow/lib/odb.tcl
ISM_LANE_FLOORPLAN_INPUTS = $(addprefix flow/ism_lane/, floorplan.tcl pdn.tcl pins.tcl) scripts/scan_swap.tcl
ISM_LANE_GPLACE_INPUTS = scripts/scan_stitch.tcl
ISM_LANE_PLACE_INPUTS = /dev/null
ISM_LANE_CTS_INPUTS = flow/ism_lane/clock.tcl flow/ism_lane/clock_tap.tcl flow/ism_lane/route.tcl scripts/sram_clock.tcl scripts/clock_leaves.tcl \
	scripts/clock_trunk.tcl
ISM_LANE_ROUTE_INPUTS = flow/ism_lane/route.tcl scripts/remove_dangling.tcl
ISM_LANE_FINAL_INPUTS = /dev/null

$(eval $(call content_stamp,$(ISM_LANE_STAMPS)/synth.sha,,$(ISM_LANE_SYNTH_INPUTS),$(ISM_LANE_CONFIG),synth,$(ISM_LANE_DONT_USE)))
$(eval $(call content_stamp,$(ISM_LANE_STAMPS)/floorplan.sha,$(ISM_LANE_STAMPS)/synth.sha,$(ISM_LANE_FLOORPLAN_INPUTS),$(ISM_LANE_CONFIG),floorplan,))
$(eval $(call content_stamp,$(ISM_LANE_STAMPS)/gplace.sha,$(ISM_LANE_STAMPS)/floorplan.sha,$(ISM_LANE_GPLACE_INPUTS),$(ISM_LANE_CONFIG),place,))
$(eval $(call content_stamp,$(ISM_LANE_STAMPS)/place.sha,$(ISM_LANE_STAMPS)/gplace.sha,$(ISM_LANE_PLACE_INPUTS),$(ISM_LANE_CONFIG),place,))
$(eval $(call content_stamp,$(ISM_LANE_STAMPS)/cts.sha,$(ISM_LANE_STAMPS)/place.sha,$(ISM_LANE_CTS_INPUTS),$(ISM_LANE_CONFIG),cts,))
$(eval $(call content_stamp,$(ISM_LANE_STAMPS)/route.sha,$(ISM_LANE_STAMPS)/cts.sha,$(ISM_LANE_ROUTE_INPUTS),$(ISM_LANE_CONFIG),route,))
$(eval $(call content_stamp,$(ISM_LANE_STAMPS)/final.sha,$(ISM_LANE_STAMPS)/route.sha,$(ISM_LANE_FINAL_INPUTS),$(ISM_LANE_CONFIG),final,))

# stages, each with its own database
$(ISM_LANE_BUILD)/ism_lane.synth.v: $(ISM_LANE_STAMPS)/synth.sha
	$(ISM_LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ISM_LANE_REPORTS)/synth_stat.txt $(ISM_LANE_BUILD)/ism_lane.synth_stat.txt
	cp $(ISM_LANE_RESULTS)/1_2_yosys.v $@

$(ISM_LANE_BUILD)/ism_lane.floorplan.odb: $(ISM_LANE_STAMPS)/floorplan.sha $(ISM_LANE_BUILD)/ism_lane.synth.v
	$(ISM_LANE_ORFS) do-floorplan
	cp $(ISM_LANE_RESULTS)/2_floorplan.odb $@

$(ISM_LANE_BUILD)/ism_lane.gplace.odb: $(ISM_LANE_STAMPS)/gplace.sha $(ISM_LANE_BUILD)/ism_lane.floorplan.odb
	$(ISM_LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ISM_LANE_RESULTS)/3_3_place_gp.odb $@

$(ISM_LANE_BUILD)/ism_lane.place.odb: $(ISM_LANE_STAMPS)/place.sha $(ISM_LANE_BUILD)/ism_lane.gplace.odb
	$(ISM_LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(ISM_LANE_RESULTS)/3_place.odb $@

$(ISM_LANE_BUILD)/ism_lane.cts.odb: $(ISM_LANE_STAMPS)/cts.sha $(ISM_LANE_BUILD)/ism_lane.place.odb
	$(ISM_LANE_ORFS) do-cts
	cp $(ISM_LANE_RESULTS)/4_cts.odb $@

$(ISM_LANE_BUILD)/ism_lane.route.odb: $(ISM_LANE_STAMPS)/route.sha $(ISM_LANE_BUILD)/ism_lane.cts.odb
	$(ISM_LANE_ORFS) do-route
	cp $(ISM_LANE_RESULTS)/5_route.odb $@

$(ISM_LANE_BUILD)/ism_lane.final.odb: $(ISM_LANE_STAMPS)/final.sha $(ISM_LANE_BUILD)/ism_lane.route.odb
	$(ISM_LANE_ORFS) do-finish do-gds
	cp $(ISM_LANE_RESULTS)/6_final.gds $(ISM_LANE_BUILD)/ism_lane.final.gds
	cp $(ISM_LANE_RESULTS)/6_final.v $(ISM_LANE_BUILD)/ism_lane.final.v
	cp $(ISM_LANE_RESULTS)/6_final.odb $@

# Fix stage: a timing round on the routed lane (flow/ism_lane/fix_timing.tcl),
# timed with the final stage's extracted parasitics, then the final stage
# again in a flow variant of its own
ISM_LANE_FIX_RESULTS = $(ISM_LANE_BUILD)/orfs/results/asap7/ism_lane/fix
ISM_LANE_FIX_INPUTS = flow/ism_lane/fix_timing.tcl flow/ism_lane/route.tcl flow/lib/load.tcl flow/lib/eco.tcl flow/lib/odb.tcl
ISM_LANE_FIX_SETTINGS = FIX_SETUP_MARGIN=15 FIX_HOLD_MARGIN=10 FIX_SLEW_MARGIN=10 FIX_MAX_DISPLACEMENT=5
$(eval $(call content_stamp,$(ISM_LANE_STAMPS)/fix.sha,$(ISM_LANE_STAMPS)/final.sha,$(ISM_LANE_FIX_INPUTS),$(ISM_LANE_CONFIG),final,$(ISM_LANE_FIX_SETTINGS)))

$(ISM_LANE_BUILD)/ism_lane.fix.odb: $(ISM_LANE_STAMPS)/fix.sha $(ISM_LANE_BUILD)/ism_lane.final.odb
	rm -rf $(ISM_LANE_FIX_RESULTS)
	mkdir -p $(ISM_LANE_FIX_RESULTS)
	$(ISM_LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ism_lane/fix_timing.tcl RUN_LOG_NAME_STEM=fix $(ISM_LANE_FIX_SETTINGS) \
		FIX_DATABASE=$(CURDIR)/$(ISM_LANE_RESULTS)/6_final.odb FIX_OUT=$(CURDIR)/$(ISM_LANE_FIX_RESULTS) \
		FIX_SPEF='slow $(CURDIR)/$(ISM_LANE_RESULTS)/6_final.spef fast $(CURDIR)/$(ISM_LANE_RESULTS)/6_final.spef' \
		| tee $(ISM_LANE_BUILD)/fix.log
	test -s $(ISM_LANE_FIX_RESULTS)/5_route.odb
	cp $(ISM_LANE_RESULTS)/5_route.sdc $(ISM_LANE_FIX_RESULTS)/5_route.sdc
	$(ISM_LANE_ORFS) FLOW_VARIANT=fix do-finish do-gds
	cp $(ISM_LANE_FIX_RESULTS)/6_final.gds $(ISM_LANE_BUILD)/ism_lane.fix.gds
	cp $(ISM_LANE_FIX_RESULTS)/6_final.v $(ISM_LANE_BUILD)/ism_lane.fix.v
	cp $(ISM_LANE_FIX_RESULTS)/6_final.odb $@

# its second timing round, on the first round's routed database and
# parasitics: far loads of long nets moved to buffers of their own, then the
# first round's passes (flow/ism_lane/fix_again.tcl). Far groups start at a
# step of 10 um or more between neighbouring loads and 30 um or more from the
# driver. Slew splits take the real limit (FIX_FAR_SLEW_MARGIN 0); a setup
# path's wire is split where it takes 30 ps or more and the far group has
# eight loads or more. FIX_SLEW_MARGIN of -100 sets the first round's own
# slew steps a limit of 640 ps, so that they size nothing.
ISM_LANE_FIXED_RESULTS = $(ISM_LANE_BUILD)/orfs/results/asap7/ism_lane/fix_timing
ISM_LANE_FIXED_SETTINGS = FIX_SETUP_MARGIN=15 FIX_HOLD_MARGIN=10 FIX_SLEW_MARGIN=-100 FIX_MAX_DISPLACEMENT= \
	FIX_FAR_SLEW_MARGIN=0 FIX_FAR_GAP=10 FIX_FAR_REACH=30 FIX_FAR_WIRE=30 FIX_FAR_LOADS=8
$(eval $(call content_stamp,$(ISM_LANE_STAMPS)/fixed.sha,$(ISM_LANE_STAMPS)/fix.sha,flow/ism_lane/fix_again.tcl \
	flow/ism_lane/route.tcl flow/lib/load.tcl flow/lib/eco.tcl flow/lib/eco_split.tcl flow/lib/odb.tcl,$(ISM_LANE_CONFIG),final,$(ISM_LANE_FIXED_SETTINGS)))

$(ISM_LANE_BUILD)/ism_lane.fixed.odb: $(ISM_LANE_STAMPS)/fixed.sha $(ISM_LANE_BUILD)/ism_lane.fix.odb
	rm -rf $(ISM_LANE_FIXED_RESULTS)
	mkdir -p $(ISM_LANE_FIXED_RESULTS)
	$(ISM_LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ism_lane/fix_again.tcl RUN_LOG_NAME_STEM=fix_timing \
		$(ISM_LANE_FIXED_SETTINGS) FIX_DATABASE=$(CURDIR)/$(ISM_LANE_FIX_RESULTS)/6_final.odb \
		FIX_OUT=$(CURDIR)/$(ISM_LANE_FIXED_RESULTS) \
		FIX_SPEF='slow $(CURDIR)/$(ISM_LANE_FIX_RESULTS)/6_final.spef fast $(CURDIR)/$(ISM_LANE_FIX_RESULTS)/6_final.spef' \
		| tee $(ISM_LANE_BUILD)/fix_timing.log
	test -s $(ISM_LANE_FIXED_RESULTS)/5_route.odb
	cp $(ISM_LANE_RESULTS)/5_route.sdc $(ISM_LANE_FIXED_RESULTS)/5_route.sdc
	$(ISM_LANE_ORFS) FLOW_VARIANT=fix_timing do-finish do-gds
	cp $(ISM_LANE_FIXED_RESULTS)/6_final.gds $(ISM_LANE_BUILD)/ism_lane.fixed.gds
	cp $(ISM_LANE_FIXED_RESULTS)/6_final.v $(ISM_LANE_BUILD)/ism_lane.fixed.v
	cp $(ISM_LANE_FIXED_RESULTS)/6_final.odb $@

# its second timing round, the ECO round script (flow/ism_lane/eco.tcl) at
# 1.0 GHz with the clock reach edit, on the first round's routed database and
# parasitics. No change budget binds it.
ISM_LANE_ROUND2_RESULTS = $(ISM_LANE_BUILD)/orfs/results/asap7/ism_lane/round2
ISM_LANE_ROUND2_SETTINGS = ECO_SDC=$(CURDIR)/constraints/ism_lane.func.sdc ECO_CLOCK_REACH=30 \
	ECO_SETUP_MARGIN=30 ECO_SETUP_STEP=100000 ECO_SETUP_MOVES=vt_swap,sizeup ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=10 \
	ECO_CHANGE_BUDGET=100 ECO_HOLD_RESERVE=0 \
	ECO_MAX_DISPLACEMENT= ECO_FAR_SLEW_MARGIN=0 ECO_FAR_GAP=10 ECO_FAR_REACH=30 ECO_FAR_WIRE=30 ECO_FAR_LOADS=8 \
	ECO_REROUTE=changed
$(eval $(call content_stamp,$(ISM_LANE_STAMPS)/round2.sha,$(ISM_LANE_STAMPS)/fixed.sha,flow/ism_lane/eco.tcl \
	flow/ism_lane/route.tcl flow/lib/load.tcl flow/lib/eco.tcl flow/lib/eco_split.tcl flow/lib/odb.tcl constraints/ism_lane.func.sdc,$(ISM_LANE_CONFIG),final,$(ISM_LANE_ROUND2_SETTINGS)))

$(ISM_LANE_BUILD)/ism_lane.round2.odb: $(ISM_LANE_STAMPS)/round2.sha $(ISM_LANE_BUILD)/ism_lane.fixed.odb
	rm -rf $(ISM_LANE_ROUND2_RESULTS)
	mkdir -p $(ISM_LANE_ROUND2_RESULTS)
	$(ISM_LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ism_lane/eco.tcl RUN_LOG_NAME_STEM=round2 \
		$(ISM_LANE_ROUND2_SETTINGS) ECO_DATABASE=$(CURDIR)/$(ISM_LANE_FIXED_RESULTS)/6_final.odb \
		ECO_FROZEN=$(CURDIR)/$(ISM_LANE_FIXED_RESULTS)/6_final.odb ECO_OUT=$(CURDIR)/$(ISM_LANE_ROUND2_RESULTS) \
		ECO_SPEF='slow $(CURDIR)/$(ISM_LANE_FIXED_RESULTS)/6_final.spef fast $(CURDIR)/$(ISM_LANE_FIXED_RESULTS)/6_final.spef' \
		| tee $(ISM_LANE_BUILD)/round2.log
	test -s $(ISM_LANE_ROUND2_RESULTS)/5_route.odb
	$(ISM_LANE_ORFS) FLOW_VARIANT=round2 do-finish do-gds
	cp $(ISM_LANE_ROUND2_RESULTS)/6_final.gds $(ISM_LANE_BUILD)/ism_lane.round2.gds
	cp $(ISM_LANE_ROUND2_RESULTS)/6_final.v $(ISM_LANE_BUILD)/ism_lane.round2.v
	cp $(ISM_LANE_ROUND2_RESULTS)/6_final.odb $@

# The lane's database, GDS and netlist as handed on: those of the second
# timing round on the extracted route (runs/lane_closure.rst)
ISM_LANE_LAST = $(ISM_LANE_BUILD)/ism_lane.fixed
ISM_LANE_LAST_RESULTS = $(ISM_LANE_FIXED_RESULTS)

.PHONY: ism_lane-fix ism_lane-fixed ism_lane-round2 ism_lane-abstract ism_lane-route-abstract
ism_lane-fix: $(ISM_LANE_BUILD)/ism_lane.fix.odb
ism_lane-fixed: $(ISM_LANE_BUILD)/ism_lane.fixed.odb
ism_lane-round2: $(ISM_LANE_BUILD)/ism_lane.round2.odb

.PHONY: ism_lane-synth ism_lane-floorplan ism_lane-gplace ism_lane-place ism_lane-cts \
	ism_lane-route ism_lane-final ism_lane-report ism_lane-images ism_lane-early \
	ism_lane-check-floorplan-bad ism_lane-congestion ism_lane-abstract ism_lane-clean ci-lane
ism_lane-synth: $(ISM_LANE_BUILD)/ism_lane.synth.v
ism_lane-floorplan: $(ISM_LANE_BUILD)/ism_lane.floorplan.odb
ism_lane-gplace: $(ISM_LANE_BUILD)/ism_lane.gplace.odb
ism_lane-place: $(ISM_LANE_BUILD)/ism_lane.place.odb
ism_lane-cts: $(ISM_LANE_BUILD)/ism_lane.cts.odb
ism_lane-route: $(ISM_LANE_BUILD)/ism_lane.route.odb
ism_lane-final: $(ISM_LANE_BUILD)/ism_lane.final.odb

# checks on a database, by default the globally placed one
ISM_LANE_CHECKED ?= $(ISM_LANE_BUILD)/ism_lane.gplace.odb
ISM_LANE_OPENROAD = $(ISM_LANE_ORFS) run RUN_LOG_NAME_STEM=$(basename $(notdir $@)) \
	CHECK_DATABASE=$(CURDIR)/$(ISM_LANE_CHECKED)

# OpenSTA stops the clock at a clock gate whose SE is held at 1, so in shift
# mode the gated registers read as unclocked: that mode's endpoints are left
# to sign-off's early run, which times them.
ISM_LANE_SETUP_FLAGS_func =
ISM_LANE_SETUP_FLAGS_shift = -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks

$(ISM_LANE_BUILD)/checks/placed_%.log: $(ISM_LANE_CHECKED) constraints/ism_lane.%.sdc scripts/check_placed.tcl
	@mkdir -p $(@D)
	SIGNOFF_MODE=$* $(ISM_LANE_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
		CHECK_SDC=$(CURDIR)/constraints/ism_lane.$*.sdc CHECK_REPORT=$(CURDIR)/$(@D)/setup_$*.txt \
		CHECK_SETUP_FLAGS='$(ISM_LANE_SETUP_FLAGS_$*)' > $@.new
	! grep -E '\[(WARNING|ERROR) STA-0[0-9]{3}\].*not found' $@.new
	mv $@.new $@

$(ISM_LANE_BUILD)/checks/floorplan.log: $(ISM_LANE_CHECKED) $(ISM_LANE_CONFIG) flow/ism_lane/setup.tcl scripts/check_floorplan.tcl \
	scripts/pending_gate.py signoff/pending
	@mkdir -p $(@D)
	$(ISM_LANE_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		CHECK_CONFIG=$(CURDIR)/$(ISM_LANE_CONFIG) > $@.new || true
	python3 scripts/pending_gate.py $@.new ism_lane signoff/pending
	mv $@.new $@

ci-lane: $(ISM_LANE_BUILD)/checks/placed_func.log $(ISM_LANE_BUILD)/checks/placed_shift.log \
	$(ISM_LANE_BUILD)/checks/floorplan.log
CI_TARGETS += ci-lane

# the floorplan check must fail on a lane with a turned and a pulled SRAM, a
# turned buffer SRAM, the clock pin on the north edge and routing up to M7, and
# name each fault
ism_lane-check-floorplan-bad: $(ISM_LANE_CHECKED)
	@mkdir -p $(ISM_LANE_BUILD)/checks
	if $(ISM_LANE_OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		CHECK_CONFIG=$(CURDIR)/tests/cases/lane_floorplan_bad/config.mk \
		CHECK_EDIT=$(CURDIR)/tests/cases/lane_floorplan_bad/edit.tcl \
		> $(ISM_LANE_BUILD)/checks/floorplan_bad.log; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	for fault in 'u_pair0_work_lo.u_mem is R0' 'u_pair1_del_hi.u_mem stands 6.00 um from the east' \
		'clk is not on the south edge' 'routes up to M7' 'u_buffer.u_bank1_hi.u_mem is MY'; do \
		grep -q "FAIL.*$$fault" $(ISM_LANE_BUILD)/checks/floorplan_bad.log || \
		{ echo "check_floorplan missed: $$fault"; exit 1; }; done

# timing, cells and utilization, by default at placement
ISM_LANE_REPORTED ?= $(ISM_LANE_BUILD)/ism_lane.place.odb
ism_lane-report: $(ISM_LANE_REPORTED)
	@mkdir -p $(ISM_LANE_BUILD)/reports
	$(ISM_LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report.tcl RUN_LOG_NAME_STEM=report \
		CHECK_DATABASE=$(CURDIR)/$< CHECK_SDC=$(CURDIR)/constraints/ism_lane.func.sdc \
		| tee $(ISM_LANE_BUILD)/reports/$(basename $(notdir $<)).rpt

ism_lane-images: $(ISM_LANE_REPORTED)
	CHECK_DATABASE=$(CURDIR)/$< IMAGE_STEM=$(CURDIR)/$(basename $<) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -gui -threads $(NUM_CORES) scripts/images.tcl

# a short global route of the placed lane: overflow by layer, the buses and
# nets in the overflowing gcells, where the register groups sit, and a picture
ism_lane-congestion: $(ISM_LANE_REPORTED) flow/ism_lane/congestion.tcl flow/ism_lane/route.tcl
	@mkdir -p $(ISM_LANE_BUILD)/reports
	QT_QPA_PLATFORM=offscreen $(ISM_LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ism_lane/congestion.tcl \
		RUN_LOG_NAME_STEM=congestion OR_ARGS=-gui CHECK_DATABASE=$(CURDIR)/$< \
		CHECK_REPORT=$(CURDIR)/$(ISM_LANE_BUILD)/reports/congestion.rpt \
		| tee $(ISM_LANE_BUILD)/reports/congestion.log
	test -s $(ISM_LANE_BUILD)/reports/congestion.rpt

# the top's views of the lane after its last round, one session a corner so that each view
# keeps its own corner's clock-to-output, from the SDC without its driving cell
ISM_LANE_VIEWS = $(ISM_LANE_BUILD)/views
ISM_LANE_VIEW_CORNERS = slow typical fast
$(ISM_LANE_VIEWS)/ism_lane_%.lib: $(ISM_LANE_LAST).odb flow/ism_lane/views.tcl constraints/ism_lane.func.sdc
	ISM_LANE_VIEW=$* $(ISM_LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ism_lane/views.tcl RUN_LOG_NAME_STEM=views_$* \
		ISM_LANE_VIEW=$* ISM_LANE_VIEWS=$(CURDIR)/$(ISM_LANE_VIEWS) \
		ISM_LANE_VIEW_DATABASE=$(CURDIR)/$(ISM_LANE_LAST_RESULTS)/6_final.odb \
		ISM_LANE_VIEW_SPEF=$(CURDIR)/$(ISM_LANE_LAST_RESULTS)/6_final.spef \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib'
	test -s $@

$(ISM_LANE_VIEWS)/ism_lane.lef: $(ISM_LANE_VIEWS)/ism_lane_slow.lib
	test -s $@

ism_lane-abstract: $(addprefix $(ISM_LANE_VIEWS)/ism_lane_,$(addsuffix .lib,$(ISM_LANE_VIEW_CORNERS))) \
	$(ISM_LANE_VIEWS)/ism_lane.lef

# The top is built against the views of the lane as routed, before its
# timing rounds, so that its flow need not wait for them. Its fix stage
# times it again with the views of the lane's last round.
ISM_LANE_ROUTE_VIEWS = $(ISM_LANE_BUILD)/views_route
$(ISM_LANE_ROUTE_VIEWS)/ism_lane_%.lib: $(ISM_LANE_BUILD)/ism_lane.final.odb flow/ism_lane/views.tcl constraints/ism_lane.func.sdc
	ISM_LANE_VIEW=$* $(ISM_LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ism_lane/views.tcl RUN_LOG_NAME_STEM=views_route_$* \
		ISM_LANE_VIEW=$* ISM_LANE_VIEWS=$(CURDIR)/$(ISM_LANE_ROUTE_VIEWS) \
		ISM_LANE_VIEW_DATABASE=$(CURDIR)/$(ISM_LANE_RESULTS)/6_final.odb \
		ISM_LANE_VIEW_SPEF=$(CURDIR)/$(ISM_LANE_RESULTS)/6_final.spef \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib'
	test -s $@

$(ISM_LANE_ROUTE_VIEWS)/ism_lane.lef: $(ISM_LANE_ROUTE_VIEWS)/ism_lane_slow.lib
	test -s $@

ism_lane-route-abstract: $(addprefix $(ISM_LANE_ROUTE_VIEWS)/ism_lane_,$(addsuffix .lib,$(ISM_LANE_VIEW_CORNERS))) \
	$(ISM_LANE_ROUTE_VIEWS)/ism_lane.lef

# sign-off's early checks on the placed lane
ism_lane-early: $(ISM_LANE_BUILD)/ism_lane.gplace.odb
	signoff run signoff/ism_lane.toml -j $(NUM_CORES) --early $< --out build/signoff_early_lane
CI_TARGETS += ism_lane-early

ism_lane-clean:
	rm -rf $(ISM_LANE_BUILD)

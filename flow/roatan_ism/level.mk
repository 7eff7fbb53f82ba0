# the top's sources, down to but not into the lanes, which are hard macros
ROATAN_ISM_VERILOG := $(shell tclsh flow/roatan_ism/sources.tcl rtl)
ROATAN_ISM_BUILD ?= build/roatan_ism

# the abstract of the lane after its last timing round (make ism_lane-abstract),
# or the stand-in until the lane flow writes one. The top was built on the
# views of the lane's final stage before (views_route), and lane-fixed-2's
# views then moved its worst setup from -86.8 to -154.3 ps (stat_pair_valid[1]
# 116 ps later), which the top's own repairs never saw.
ROATAN_ISM_LANE_FILES = ism_lane.lef ism_lane_slow.lib ism_lane_fast.lib
ROATAN_ISM_LANE_VIEWS ?= $(if $(filter 3,$(words $(wildcard $(addprefix build/ism_lane/views/,$(ROATAN_ISM_LANE_FILES))))),build/ism_lane/views,build/roatan_ism_stub)
ROATAN_ISM_LANE_LEF = $(ROATAN_ISM_LANE_VIEWS)/ism_lane.lef
ROATAN_ISM_LANE_SLOW_LIB = $(ROATAN_ISM_LANE_VIEWS)/ism_lane_slow.lib
ROATAN_ISM_LANE_FAST_LIB = $(ROATAN_ISM_LANE_VIEWS)/ism_lane_fast.lib

# the layout of the lane after its last timing round, merged into the top's GDS once the lane flow writes it
ROATAN_ISM_LANE_GDS ?= $(ISM_LANE_LAST).gds

# output buffers in a column at the west end of the lane row, or at the strip's west end as before
ROATAN_ISM_OUTBUF_SITE ?= column
ROATAN_ISM_VARIANT ?= $(if $(filter column,$(ROATAN_ISM_OUTBUF_SITE)),base,$(ROATAN_ISM_OUTBUF_SITE))

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# flow gets the whole list on its command line.
ROATAN_ISM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ROATAN_ISM_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/roatan_ism/config.mk WORK_HOME=$(CURDIR)/$(ROATAN_ISM_BUILD)/orfs \
	FLOW_VARIANT=$(ROATAN_ISM_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(ROATAN_ISM_DONT_USE)' \
	ROATAN_ISM_VERILOG='$(addprefix $(CURDIR)/,$(ROATAN_ISM_VERILOG))' \
	ROATAN_ISM_LANE_LEF=$(CURDIR)/$(ROATAN_ISM_LANE_LEF) \
	ROATAN_ISM_LANE_SLOW_LIB=$(CURDIR)/$(ROATAN_ISM_LANE_SLOW_LIB) \
	ROATAN_ISM_LANE_FAST_LIB=$(CURDIR)/$(ROATAN_ISM_LANE_FAST_LIB) \
	ROATAN_ISM_OUTBUF_SITE=$(ROATAN_ISM_OUTBUF_SITE) \
	ROATAN_ISM_LANE_GDS=$(CURDIR)/$(ROATAN_ISM_LANE_GDS)
ROATAN_ISM_RESULTS = $(ROATAN_ISM_BUILD)/orfs/results/asap7/roatan_ism/$(ROATAN_ISM_VARIANT)
ROATAN_ISM_LOGS = $(ROATAN_ISM_BUILD)/orfs/logs/asap7/roatan_ism/$(ROATAN_ISM_VARIANT)
ROATAN_ISM_REPORTS = $(ROATAN_ISM_BUILD)/orfs/reports/asap7/roatan_ism/$(ROATAN_ISM_VARIANT)
ROATAN_ISM_OUT = $(ROATAN_ISM_BUILD)/$(ROATAN_ISM_VARIANT)
ROATAN_ISM_STAMPS = $(ROATAN_ISM_OUT)/stamps
ROATAN_ISM_CONFIG = flow/roatan_ism/config.mk

# stage inputs
ROATAN_ISM_SYNTH_INPUTS = $(ROATAN_ISM_VERILOG) rtl/ism_params.vh constraints/roatan_ism.func.sdc \
	$(ROATAN_ISM_LANE_LEF) $(ROATAN_ISM_LANE_SLOW_LIB) $(ROATAN_ISM_LANE_FAST_LIB) \
	flow/roatan_ism/setup.tcl flow/roatan_ism/sources.tcl flow/lib/odb.tcl
ROATAN_ISM_FLOORPLAN_INPUTS = $(addprefix flow/roatan_ism/, floorplan.tcl pdn.tcl pins.tcl west_pins.tcl pin_order.txt) \
	scripts/scan_swap.tcl
ROATAN_ISM_GPLACE_INPUTS = flow/roatan_ism/place_anchor.tcl flow/roatan_ism/place_release.tcl flow/roatan_ism/scan_stitch.tcl scripts/scan_stitch.tcl flow/lib/odb.tcl
ROATAN_ISM_PLACE_INPUTS = flow/roatan_ism/place_repair.tcl
ROATAN_ISM_CTS_INPUTS = flow/roatan_ism/clock.tcl flow/roatan_ism/clock_tap.tcl scripts/sram_clock.tcl scripts/clock_leaves.tcl \
	scripts/clock_trunk.tcl scripts/port_registers.tcl
ROATAN_ISM_ROUTE_INPUTS = flow/roatan_ism/route_hold.tcl flow/roatan_ism/fix_ports.tcl flow/lib/eco.tcl flow/lib/eco_split.tcl \
	flow/lib/eco_hold.tcl flow/lib/odb.tcl
ROATAN_ISM_FINAL_INPUTS = /dev/null $(wildcard $(ROATAN_ISM_LANE_GDS))

$(eval $(call content_stamp,$(ROATAN_ISM_STAMPS)/synth.sha,,$(ROATAN_ISM_SYNTH_INPUTS),$(ROATAN_ISM_CONFIG),synth,$(ROATAN_ISM_DONT_USE)))
$(eval $(call content_stamp,$(ROATAN_ISM_STAMPS)/floorplan.sha,$(ROATAN_ISM_STAMPS)/synth.sha,$(ROATAN_ISM_FLOORPLAN_INPUTS),$(ROATAN_ISM_CONFIG),floorplan,$(ROATAN_ISM_OUTBUF_SITE)))
$(eval $(call content_stamp,$(ROATAN_ISM_STAMPS)/gplace.sha,$(ROATAN_ISM_STAMPS)/floorplan.sha,$(ROATAN_ISM_GPLACE_INPUTS),$(ROATAN_ISM_CONFIG),place,))
$(eval $(call content_stamp,$(ROATAN_ISM_STAMPS)/place.sha,$(ROATAN_ISM_STAMPS)/gplace.sha,$(ROATAN_ISM_PLACE_INPUTS),$(ROATAN_ISM_CONFIG),place,))
$(eval $(call content_stamp,$(ROATAN_ISM_STAMPS)/cts.sha,$(ROATAN_ISM_STAMPS)/place.sha,$(ROATAN_ISM_CTS_INPUTS),$(ROATAN_ISM_CONFIG),cts,))
$(eval $(call content_stamp,$(ROATAN_ISM_STAMPS)/grt.sha,$(ROATAN_ISM_STAMPS)/cts.sha,$(ROATAN_ISM_ROUTE_INPUTS),$(ROATAN_ISM_CONFIG),route,))
$(eval $(call content_stamp,$(ROATAN_ISM_STAMPS)/route.sha,$(ROATAN_ISM_STAMPS)/grt.sha,flow/roatan_ism/route_clean.tcl scripts/remove_dangling.tcl flow/lib/load.tcl,$(ROATAN_ISM_CONFIG),route,))
$(eval $(call content_stamp,$(ROATAN_ISM_STAMPS)/final.sha,$(ROATAN_ISM_STAMPS)/route.sha,$(ROATAN_ISM_FINAL_INPUTS),$(ROATAN_ISM_CONFIG),final,$(ROATAN_ISM_LANE_GDS)))

# stages, each with its own database
$(ROATAN_ISM_OUT)/roatan_ism.synth.v: $(ROATAN_ISM_STAMPS)/synth.sha
	$(ROATAN_ISM_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ROATAN_ISM_RESULTS)/1_2_yosys.v $@

$(ROATAN_ISM_OUT)/roatan_ism.floorplan.odb: $(ROATAN_ISM_STAMPS)/floorplan.sha $(ROATAN_ISM_OUT)/roatan_ism.synth.v
	$(ROATAN_ISM_ORFS) do-floorplan
	cp $(ROATAN_ISM_RESULTS)/2_floorplan.odb $@

$(ROATAN_ISM_OUT)/roatan_ism.gplace.odb: $(ROATAN_ISM_STAMPS)/gplace.sha $(ROATAN_ISM_OUT)/roatan_ism.floorplan.odb
	$(ROATAN_ISM_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ROATAN_ISM_RESULTS)/3_3_place_gp.odb $@

$(ROATAN_ISM_OUT)/roatan_ism.place.odb: $(ROATAN_ISM_STAMPS)/place.sha $(ROATAN_ISM_OUT)/roatan_ism.gplace.odb
	$(ROATAN_ISM_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(ROATAN_ISM_RESULTS)/3_place.odb $@

$(ROATAN_ISM_OUT)/roatan_ism.cts.odb: $(ROATAN_ISM_STAMPS)/cts.sha $(ROATAN_ISM_OUT)/roatan_ism.place.odb
	$(ROATAN_ISM_ORFS) do-cts
	cp $(ROATAN_ISM_RESULTS)/4_cts.odb $@

# Global route, with repair on its parasitics and antenna repair, stops on
# any overflow left after its congestion iterations. Its timing is read
# before detailed routing starts.
$(ROATAN_ISM_OUT)/roatan_ism.grt.odb: $(ROATAN_ISM_STAMPS)/grt.sha $(ROATAN_ISM_OUT)/roatan_ism.cts.odb
	$(ROATAN_ISM_ORFS) do-5_1_grt
	cp $(ROATAN_ISM_LOGS)/5_1_grt.log $(ROATAN_ISM_OUT)/roatan_ism.grt.log
	cp $(ROATAN_ISM_RESULTS)/5_1_grt.odb $@

$(ROATAN_ISM_OUT)/roatan_ism.route.odb: $(ROATAN_ISM_STAMPS)/route.sha $(ROATAN_ISM_OUT)/roatan_ism.grt.odb
	cp $(ROATAN_ISM_OUT)/roatan_ism.grt.odb $(ROATAN_ISM_RESULTS)/5_1_grt.odb
	$(ROATAN_ISM_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/roatan_ism/route_clean.tcl RUN_LOG_NAME_STEM=route_clean \
		ROUTE_CLEAN_DATABASE=$(CURDIR)/$(ROATAN_ISM_RESULTS)/5_1_grt.odb
	$(ROATAN_ISM_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ROATAN_ISM_REPORTS)/drt_antennas.log $(ROATAN_ISM_OUT)/roatan_ism.antennas.log
	cp $(ROATAN_ISM_LOGS)/5_2_route.log $(ROATAN_ISM_OUT)/roatan_ism.route.log
	cp $(ROATAN_ISM_RESULTS)/5_route.odb $@

$(ROATAN_ISM_OUT)/roatan_ism.final.odb: $(ROATAN_ISM_STAMPS)/final.sha $(ROATAN_ISM_OUT)/roatan_ism.route.odb
	$(ROATAN_ISM_ORFS) do-finish do-gds
	cp $(ROATAN_ISM_RESULTS)/6_final.gds $(ROATAN_ISM_OUT)/roatan_ism.final.gds
	cp $(ROATAN_ISM_RESULTS)/6_final.v $(ROATAN_ISM_OUT)/roatan_ism.final.v
	cp $(ROATAN_ISM_RESULTS)/6_final.sdc $(ROATAN_ISM_OUT)/roatan_ism.final.sdc
	cp $(ROATAN_ISM_RESULTS)/6_final.odb $@

# Fix stage: a timing round on the routed top (flow/roatan_ism/fix.tcl),
# timed with the final stage's parasitics and the lane's views after its last round, then the
# final stage again in a flow variant of its own, with that lane's GDS
ROATAN_ISM_FIX_LANE_VIEWS ?= build/ism_lane/views
ROATAN_ISM_FIX_LANE_GDS ?= $(ISM_LANE_LAST).gds
ROATAN_ISM_FIX_RESULTS = $(ROATAN_ISM_BUILD)/orfs/results/asap7/roatan_ism/fix
# The resizer's hold repair is left out, as in the route stage: it buffers at
# the drivers, whose other loads have no setup slack to give, and stalled
# (run top-s16-1). A margin far below the worst miss gives it no endpoint.
# Hold is mended at the loads instead (flow/lib/eco_hold.tcl), to 10 ps with
# 10 ps of setup slack kept at each pin, in up to eight rounds.
# New cells are legalized without a move limit, as in the lane's second
# round; far groups as there.
ROATAN_ISM_FIX_SETTINGS = FIX_SETUP_MARGIN=5 FIX_HOLD_MARGIN=-1000 FIX_SLEW_MARGIN=10 FIX_MAX_DISPLACEMENT= \
	FIX_FAR_SLEW_MARGIN=0 FIX_FAR_GAP=10 FIX_FAR_REACH=30 FIX_FAR_WIRE=30 FIX_FAR_LOADS=8 \
	FIX_LOAD_HOLD_MARGIN=10 FIX_LOAD_SETUP_MARGIN=10 FIX_LOAD_HOLD_ROUNDS=8
ROATAN_ISM_FIX_ORFS = $(ROATAN_ISM_ORFS) FLOW_VARIANT=fix \
	ROATAN_ISM_LANE_LEF=$(CURDIR)/$(ROATAN_ISM_FIX_LANE_VIEWS)/ism_lane.lef \
	ROATAN_ISM_LANE_SLOW_LIB=$(CURDIR)/$(ROATAN_ISM_FIX_LANE_VIEWS)/ism_lane_slow.lib \
	ROATAN_ISM_LANE_FAST_LIB=$(CURDIR)/$(ROATAN_ISM_FIX_LANE_VIEWS)/ism_lane_fast.lib \
	ROATAN_ISM_LANE_GDS=$(CURDIR)/$(ROATAN_ISM_FIX_LANE_GDS)
$(eval $(call content_stamp,$(ROATAN_ISM_STAMPS)/fix.sha,$(ROATAN_ISM_STAMPS)/final.sha,flow/roatan_ism/fix.tcl \
	flow/roatan_ism/fix_ports.tcl flow/roatan_ism/west_pins.tcl flow/lib/load.tcl flow/lib/eco.tcl flow/lib/eco_split.tcl \
	flow/lib/eco_hold.tcl flow/lib/odb.tcl \
	$(addprefix $(ROATAN_ISM_FIX_LANE_VIEWS)/,$(ROATAN_ISM_LANE_FILES)),$(ROATAN_ISM_CONFIG),final,$(ROATAN_ISM_FIX_SETTINGS)))

$(ROATAN_ISM_OUT)/roatan_ism.fix.odb: $(ROATAN_ISM_STAMPS)/fix.sha $(ROATAN_ISM_OUT)/roatan_ism.final.odb
	rm -rf $(ROATAN_ISM_FIX_RESULTS)
	mkdir -p $(ROATAN_ISM_FIX_RESULTS)
	$(ROATAN_ISM_FIX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/roatan_ism/fix.tcl RUN_LOG_NAME_STEM=fix $(ROATAN_ISM_FIX_SETTINGS) \
		FIX_DATABASE=$(CURDIR)/$(ROATAN_ISM_RESULTS)/6_final.odb FIX_OUT=$(CURDIR)/$(ROATAN_ISM_FIX_RESULTS) \
		FIX_SPEF='slow $(CURDIR)/$(ROATAN_ISM_RESULTS)/6_final.spef fast $(CURDIR)/$(ROATAN_ISM_RESULTS)/6_final.spef' \
		| tee $(ROATAN_ISM_OUT)/fix.log
	test -s $(ROATAN_ISM_FIX_RESULTS)/5_route.odb
	cp $(ROATAN_ISM_RESULTS)/5_route.sdc $(ROATAN_ISM_FIX_RESULTS)/5_route.sdc
	test -s $(ROATAN_ISM_FIX_LANE_GDS)
	$(ROATAN_ISM_FIX_ORFS) do-finish do-gds
	cp $(ROATAN_ISM_FIX_RESULTS)/6_final.gds $(ROATAN_ISM_OUT)/roatan_ism.fix.gds
	cp $(ROATAN_ISM_FIX_RESULTS)/6_final.v $(ROATAN_ISM_OUT)/roatan_ism.fix.v
	cp $(ROATAN_ISM_FIX_RESULTS)/6_final.sdc $(ROATAN_ISM_OUT)/roatan_ism.fix.sdc
	cp $(ROATAN_ISM_FIX_RESULTS)/6_final.odb $@

.PHONY: roatan_ism-fix
roatan_ism-fix: $(ROATAN_ISM_OUT)/roatan_ism.fix.odb

.PHONY: roatan_ism-synth roatan_ism-floorplan roatan_ism-gplace roatan_ism-place roatan_ism-cts \
	roatan_ism-grt roatan_ism-route roatan_ism-final roatan_ism-report roatan_ism-congestion roatan_ism-image \
	roatan_ism-pin-order roatan_ism-early roatan_ism-clean roatan_ism-picture
roatan_ism-synth: $(ROATAN_ISM_OUT)/roatan_ism.synth.v
roatan_ism-floorplan: $(ROATAN_ISM_OUT)/roatan_ism.floorplan.odb
roatan_ism-gplace: $(ROATAN_ISM_OUT)/roatan_ism.gplace.odb
roatan_ism-place: $(ROATAN_ISM_OUT)/roatan_ism.place.odb
roatan_ism-cts: $(ROATAN_ISM_OUT)/roatan_ism.cts.odb
roatan_ism-grt: $(ROATAN_ISM_OUT)/roatan_ism.grt.odb
roatan_ism-route: $(ROATAN_ISM_OUT)/roatan_ism.route.odb
roatan_ism-final: $(ROATAN_ISM_OUT)/roatan_ism.final.odb

# reports on the placed design: slow-corner timing with cells and utilization,
# global route congestion, and a picture
ROATAN_ISM_OPENROAD = $(ROATAN_ISM_ORFS) run RUN_LOG_NAME_STEM=$(basename $(notdir $@))

$(ROATAN_ISM_OUT)/placed.rpt: $(ROATAN_ISM_OUT)/roatan_ism.place.odb flow/roatan_ism/report.tcl constraints/roatan_ism.func.sdc
	$(ROATAN_ISM_OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/roatan_ism/report.tcl \
		ROATAN_ISM_DATABASE=$(CURDIR)/$< ROATAN_ISM_REPORT=$(CURDIR)/$@

$(ROATAN_ISM_OUT)/congestion.rpt: $(ROATAN_ISM_OUT)/roatan_ism.place.odb flow/roatan_ism/congestion.tcl
	$(ROATAN_ISM_OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/roatan_ism/congestion.tcl \
		ROATAN_ISM_DATABASE=$(CURDIR)/$< ROATAN_ISM_REPORT=$(CURDIR)/$@

$(ROATAN_ISM_OUT)/placed.png: $(ROATAN_ISM_OUT)/roatan_ism.place.odb flow/roatan_ism/image.tcl
	$(ROATAN_ISM_OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/roatan_ism/image.tcl \
		ROATAN_ISM_DATABASE=$(CURDIR)/$< ROATAN_ISM_IMAGE=$(CURDIR)/$@

# picture of the routed top from its GDS, the lanes' content included, with
# the SRAMs' outlines from their LEFs (ROATAN_ISM_IMAGE_STAGE final or fix)
ROATAN_ISM_IMAGE_STAGE ?= fix
ROATAN_ISM_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
$(ROATAN_ISM_OUT)/roatan_ism.$(ROATAN_ISM_IMAGE_STAGE).png: $(ROATAN_ISM_OUT)/roatan_ism.$(ROATAN_ISM_IMAGE_STAGE).odb scripts/gds_image.py
	$(PYTHON_EXE) scripts/gds_image.py $(ROATAN_ISM_OUT)/roatan_ism.$(ROATAN_ISM_IMAGE_STAGE).gds $@ 1600 \
		$(ROATAN_ISM_IMAGE_LEFS) --block ism_lane
roatan_ism-picture: $(ROATAN_ISM_OUT)/roatan_ism.$(ROATAN_ISM_IMAGE_STAGE).png

roatan_ism-report: $(ROATAN_ISM_OUT)/placed.rpt
roatan_ism-congestion: $(ROATAN_ISM_OUT)/congestion.rpt
roatan_ism-image: $(ROATAN_ISM_OUT)/placed.png

# the committed pin order, written again from its generator
roatan_ism-pin-order:
	tclsh flow/roatan_ism/pin_order.tcl

# sign-off's early checks on the globally placed top
roatan_ism-early: $(ROATAN_ISM_OUT)/roatan_ism.gplace.odb
	signoff run signoff/roatan_ism.toml --early $< --out build/signoff_early_top

roatan_ism-clean:
	rm -rf $(ROATAN_ISM_BUILD)

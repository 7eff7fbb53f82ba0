# scan shift and four-state simulations, which sign-off does not run

CHECKS_OUT ?= build/checks
CHECKS_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v tb/models/fakeram7_64x256.v

# Netlists with stitched chains are written from the placed databases at every
# run unless given. The checks build no flow stage and take every database and
# netlist as it stands, so that a check never reruns the flow behind it. One that
# is missing fails the check.
SCAN_LANE_DB ?= build/ism_lane/ism_lane.gplace.odb
SCAN_TOP_DB ?= build/roatan_ism/base/roatan_ism.gplace.odb
SCAN_LANE_NETLIST ?=
SCAN_TOP_NETLIST ?=
SCAN_LANE_CHECKED = $(or $(SCAN_LANE_NETLIST),$(CHECKS_OUT)/ism_lane.scan.v)
SCAN_TOP_CHECKED = $(or $(SCAN_TOP_NETLIST),$(CHECKS_OUT)/roatan_ism.scan.v)
SCAN_TOP_LANE_NETLIST ?= $(SCAN_LANE_CHECKED)

# The top's lanes are shift registers of the lengths and inversions traced in
# the lane netlist, which keeps the run to a few minutes. Set to netlist to
# simulate the lane netlist four times instead.
SCAN_TOP_LANES ?= model

# $(1) database, $(2) netlist
define write_netlist
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "SCAN SHIFT FAIL: $(1) does not exist"; exit 1; }
	@rm -f $(2)
	printf 'read_db %s\nwrite_verilog %s\nexit\n' $(1) $(2) | openroad -no_init -no_splash -threads 4 > $(2).log
	@test -s $(2) || { cat $(2).log; echo "SCAN SHIFT FAIL: no netlist written from $(1)"; exit 1; }
endef

.PHONY: scan-shift-lane scan-shift-top scan-shift-bad four-state-rtl four-state-rtl-top four-state-rtl-lane \
	four-state-lane four-state-top four-state-bad

scan-shift-lane:
	$(if $(SCAN_LANE_NETLIST),,$(call write_netlist,$(SCAN_LANE_DB),$(SCAN_LANE_CHECKED)))
	python3 scripts/scan_shift.py $(SCAN_LANE_CHECKED) --top ism_lane --setup flow/ism_lane/setup.tcl \
		--models $(CHECKS_MODELS) --bench tb/scan_shift_tb.v --out $(CHECKS_OUT)/scan_shift_lane

scan-shift-top:
	$(if $(SCAN_TOP_NETLIST),,$(call write_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_CHECKED)))
	$(if $(SCAN_LANE_NETLIST),,$(call write_netlist,$(SCAN_LANE_DB),$(SCAN_LANE_CHECKED)))
	python3 scripts/scan_shift.py $(SCAN_TOP_CHECKED) --top roatan_ism --setup flow/roatan_ism/setup.tcl \
		--block ism_lane=$(SCAN_TOP_LANE_NETLIST) $(if $(filter netlist,$(SCAN_TOP_LANES)),--block-netlists) \
		--models $(CHECKS_MODELS) --bench tb/scan_shift_tb.v --out $(CHECKS_OUT)/scan_shift_top

# $(1) folder, $(2) bench, $(3) sources, $(4) what is simulated
define four_state_run
	@mkdir -p $(1)
	@for file in $(3); do test -f $$file || { echo "FOUR-STATE FAIL: $$file does not exist"; exit 1; }; done
	@python3 scripts/cell_models.py $(1)/cells.v $(3) > $(1)/build.log
	@iverilog -g2012 -I rtl -o $(1)/sim.vvp -s $(2) tb/$(2).v $(1)/cells.v $(CHECKS_MODELS) $(3) >> $(1)/build.log 2>&1 \
		|| { cat $(1)/build.log; echo "FOUR-STATE FAIL: $(2) does not build on $(4)"; exit 1; }
	@vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1; \
		grep -v '^FOUR-STATE' $(1)/sim.log | head -20; \
		verdict=$$(grep '^FOUR-STATE' $(1)/sim.log | tail -n 1); \
		echo "$${verdict:-FOUR-STATE FAIL: $(2) gave no verdict} ($(4))"; \
		case "$$verdict" in "FOUR-STATE PASS"*) ;; *) exit 1 ;; esac
endef

FOUR_STATE_TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FOUR_STATE_LANE_RTL = $(ISM_LANE_VERILOG)
FOUR_STATE_LANE_NETLIST ?= build/ism_lane/ism_lane.synth.v
FOUR_STATE_TOP_NETLIST ?= build/roatan_ism/base/roatan_ism.synth.v
FOUR_STATE_TOP_LANE_NETLIST ?= $(FOUR_STATE_LANE_NETLIST)

four-state-rtl: four-state-rtl-top four-state-rtl-lane

four-state-rtl-top:
	$(call four_state_run,$(CHECKS_OUT)/four_state_rtl_top,four_state_top_tb,$(FOUR_STATE_TOP_RTL),RTL)

four-state-rtl-lane:
	$(call four_state_run,$(CHECKS_OUT)/four_state_rtl_lane,four_state_lane_tb,$(FOUR_STATE_LANE_RTL),RTL)

four-state-lane:
	$(call four_state_run,$(CHECKS_OUT)/four_state_lane,four_state_lane_tb,$(FOUR_STATE_LANE_NETLIST),$(FOUR_STATE_LANE_NETLIST))

four-state-top:
	$(call four_state_run,$(CHECKS_OUT)/four_state_top,four_state_top_tb,$(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_TOP_LANE_NETLIST),$(FOUR_STATE_TOP_NETLIST))

# each check must fail on a bad input: a lane netlist with one chain link cut,
# one with a clock gate whose test enable is tied low, and lane RTL that does
# not reset a pair's valid flag
CHECKS_BAD = $(CHECKS_OUT)/bad

scan-shift-bad: scan-shift-lane
	@mkdir -p $(CHECKS_BAD)
	sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_LANE_CHECKED) > $(CHECKS_BAD)/cut_link.v
	grep -q "SI(1'b0)" $(CHECKS_BAD)/cut_link.v
	python3 scripts/scan_shift.py $(CHECKS_BAD)/cut_link.v --top ism_lane --setup flow/ism_lane/setup.tcl \
		--models $(CHECKS_MODELS) --bench tb/scan_shift_tb.v --out $(CHECKS_BAD)/cut_link | tee $(CHECKS_BAD)/cut_link.log || true
	grep -q 'tied to 0' $(CHECKS_BAD)/cut_link.log && grep -q '^SCAN SHIFT FAIL' $(CHECKS_BAD)/cut_link.log
	awk '/^ *ICGx/ { gate = 1 } gate && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1\047b0)"); gate = 0 } { print }' \
		$(SCAN_LANE_CHECKED) > $(CHECKS_BAD)/gate_closed.v
	grep -q "SE(1'b0)" $(CHECKS_BAD)/gate_closed.v
	python3 scripts/scan_shift.py $(CHECKS_BAD)/gate_closed.v --top ism_lane --setup flow/ism_lane/setup.tcl \
		--models $(CHECKS_MODELS) --bench tb/scan_shift_tb.v --out $(CHECKS_BAD)/gate_closed | tee $(CHECKS_BAD)/gate_closed.log || true
	grep -q '^SCAN SHIFT FAIL.*simulation: SHIFT FAIL' $(CHECKS_BAD)/gate_closed.log
	@echo "scan-shift-bad: both bad netlists failed"

four-state-bad:
	@mkdir -p $(CHECKS_BAD)/rtl
	cp $(FOUR_STATE_LANE_RTL) rtl/ism_params.vh $(CHECKS_BAD)/rtl/
	sed -i -e "0,/^ *valid <= 1'b0;$$/{//d}" $(CHECKS_BAD)/rtl/ism_pair_state.v
	! cmp -s rtl/ism_pair_state.v $(CHECKS_BAD)/rtl/ism_pair_state.v
	$(MAKE) --no-print-directory four-state-rtl-lane CHECKS_OUT=$(CHECKS_BAD) \
		ISM_LANE_VERILOG='$(addprefix $(CHECKS_BAD)/rtl/,$(notdir $(FOUR_STATE_LANE_RTL)))' | tee $(CHECKS_BAD)/rtl.log || true
	grep -q '^FOUR-STATE FAIL ism_lane: .* unknown control output' $(CHECKS_BAD)/rtl.log
	@echo "four-state-bad: the lane without a pair valid reset failed"

# in CI: both RTL four-state runs, and the scan shift of the globally placed lane
.PHONY: ci-checks
ci-checks: build/ism_lane/ism_lane.gplace.odb
	$(MAKE) --no-print-directory four-state-rtl
	$(MAKE) --no-print-directory scan-shift-lane
CI_TARGETS += ci-checks

# hold delay cells in front of the SRAM inputs, on the lane's and the top's
# databases as handed on
.PHONY: sram-hold
sram-hold:
	@mkdir -p $(CHECKS_OUT)
	CHECK_DATABASE=$(SCAN_LANE_DB) openroad -no_init -no_splash -exit -threads 4 scripts/sram_input_hold.tcl \
		| grep FLW | tee $(CHECKS_OUT)/sram_hold_lane.txt
	CHECK_DATABASE=$(SCAN_TOP_DB) openroad -no_init -no_splash -exit -threads 4 scripts/sram_input_hold.tcl \
		| grep FLW | tee $(CHECKS_OUT)/sram_hold_top.txt

# hand-off to chip integration, by revision and level, into
# build/handoff/REVISION/LEVEL/

HANDOFF_OUT ?= build/handoff
HANDOFF_REVISIONS = rev1000 rev1050
HANDOFF_LEVELS = ism_lane roatan_ism
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# the clock period that each revision's functional SDC must give, in ps
HANDOFF_PERIOD_rev1000 = 1000
HANDOFF_PERIOD_rev1050 = 952

# 1.0 GHz: the closed databases of both levels
HANDOFF_rev1000_ism_lane_DB ?= $(ISM_LANE_LAST).odb
HANDOFF_rev1000_ism_lane_GDS ?= $(ISM_LANE_LAST).gds
HANDOFF_rev1000_ism_lane_NETLIST ?= $(ISM_LANE_LAST).v
HANDOFF_rev1000_ism_lane_SPEF ?= $(ISM_LANE_LAST_RESULTS)/6_final.spef
HANDOFF_rev1000_ism_lane_SDC_func ?= constraints/ism_lane.func.sdc
HANDOFF_rev1000_ism_lane_SDC_shift ?= constraints/ism_lane.shift.sdc
HANDOFF_rev1000_roatan_ism_DB ?= $(ROATAN_ISM_OUT)/roatan_ism.fix.odb
HANDOFF_rev1000_roatan_ism_GDS ?= $(ROATAN_ISM_OUT)/roatan_ism.fix.gds
HANDOFF_rev1000_roatan_ism_NETLIST ?= $(ROATAN_ISM_OUT)/roatan_ism.fix.v
HANDOFF_rev1000_roatan_ism_SPEF ?= $(ROATAN_ISM_FIX_RESULTS)/6_final.spef
HANDOFF_rev1000_roatan_ism_SDC_func ?= constraints/roatan_ism.func.sdc
HANDOFF_rev1000_roatan_ism_SDC_shift ?= constraints/roatan_ism.shift.sdc

# 1.05 GHz: the databases of the last ECO round on the 1.0 GHz ones, timed
# with the same constraints at the revision's period
HANDOFF_rev1050_ism_lane_DB ?= $(ECO_LANE_LAST).odb
HANDOFF_rev1050_ism_lane_GDS ?= $(ECO_LANE_LAST).gds
HANDOFF_rev1050_ism_lane_NETLIST ?= $(ECO_LANE_LAST).v
HANDOFF_rev1050_ism_lane_SPEF ?= $(ECO_LANE_RESULTS)/eco$(ECO_ROUNDS)/6_final.spef
HANDOFF_rev1050_ism_lane_SDC_func ?= constraints/ism_lane.func.sdc
HANDOFF_rev1050_ism_lane_SDC_shift ?= constraints/ism_lane.shift.sdc
HANDOFF_rev1050_roatan_ism_DB ?= $(ECO_TOP_LAST).odb
HANDOFF_rev1050_roatan_ism_GDS ?= $(ECO_TOP_LAST).gds
HANDOFF_rev1050_roatan_ism_NETLIST ?= $(ECO_TOP_LAST).v
HANDOFF_rev1050_roatan_ism_SPEF ?= $(ECO_TOP_RESULTS)/eco$(ECO_ROUNDS)/6_final.spef
HANDOFF_rev1050_roatan_ism_SDC_func ?= constraints/roatan_ism.func.sdc
HANDOFF_rev1050_roatan_ism_SDC_shift ?= constraints/roatan_ism.shift.sdc

# the functional constraints take the revision's period from the environment
HANDOFF_ENV_rev1000 = CLK_PERIOD_PS=$(HANDOFF_PERIOD_rev1000)
HANDOFF_ENV_rev1050 = CLK_PERIOD_PS=$(HANDOFF_PERIOD_rev1050)

# The kit has one set of extraction rules, so the SPEF of every corner is the
# same extraction unless a level names its own.
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval HANDOFF_$(revision)_$(level)_SPEF_$(corner) ?= $$(HANDOFF_$(revision)_$(level)_SPEF)))))

# Liberty of a corner: the kit's cells, the level's SRAM view and, at the top,
# the lane's view of the same revision. $(1) revision, $(2) level, $(3) corner
HANDOFF_KIT_slow = SS
HANDOFF_KIT_typical = TT
HANDOFF_KIT_fast = FF
HANDOFF_SRAM_ism_lane = $(LEVELS_LIB_DIR)/fakeram_256x128.lib $(LEVELS_LIB_DIR)/fakeram7_64x256.lib
HANDOFF_SRAM_roatan_ism = $(LEVELS_LIB_DIR)/fakeram7_256x256.lib
handoff_liberty = $(call levels_cells,$(HANDOFF_KIT_$(3))) $(HANDOFF_SRAM_$(2)) \
	$(if $(filter roatan_ism,$(2)),$(HANDOFF_OUT)/$(1)/ism_lane/ism_lane_$(3).lib)
handoff_lane_view = $(if $(filter roatan_ism,$(2)),$(HANDOFF_OUT)/$(1)/ism_lane/ism_lane_$(3).lib)

# the functional SDC of each level drops its driving cells for the views
HANDOFF_VIEW_FLAG_ism_lane = ISM_LANE_VIEW
HANDOFF_VIEW_FLAG_roatan_ism = ROATAN_ISM_VIEW

HANDOFF_OPENROAD = env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# $(1) resolved SDC, $(2) period in ps. The SDC is written from seconds, so
# 952 ps reads back as 952.0001.
define handoff_period_check
	@period=$$(awk '$$1 == "create_clock" && / -name clk / { for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) }' $(1)); \
		if awk -v found="$$period" -v expected=$(2) 'BEGIN { exit !(found != "" && (found - expected) ^ 2 < 1e-4) }'; then \
			echo "$(1): clk period $$period ps"; \
		else echo "$(1): clk period $${period:-missing}, not $(2) ps"; exit 1; fi
endef

# $(1) revision, $(2) level
define handoff_level
HANDOFF_$(1)_$(2)_FILES = $(2).gds $(2).lef $(addprefix $(2)_,$(addsuffix .lib,$(HANDOFF_CORNERS))) $(2).v \
	$(addprefix $(2)_,$(addsuffix .spef,$(HANDOFF_CORNERS))) $(addprefix $(2).,$(addsuffix .sdc,$(HANDOFF_MODES))) \
	$(if $(filter roatan_ism,$(2)),roatan_ism_pins.txt) revision.txt
HANDOFF_$(1)_$(2)_INPUTS = $$(HANDOFF_$(1)_$(2)_DB) $$(HANDOFF_$(1)_$(2)_GDS) $$(HANDOFF_$(1)_$(2)_NETLIST) \
	$$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(1)_$(2)_SPEF_$$(corner))) \
	$$(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_$(1)_$(2)_SDC_$$(mode)))

# The database is brought up to date by its own rule, where it has one, and
# the stamp changes only when an input's content does.
$(HANDOFF_OUT)/stamps/$(1)_$(2).sha: FORCE
	@mkdir -p $$(@D) $(HANDOFF_OUT)/logs/$(1)
	$$(MAKE) --no-print-directory $$(HANDOFF_$(1)_$(2)_DB)
	@for file in $$(HANDOFF_$(1)_$(2)_INPUTS); do \
		test -s $$$$file || { echo "handoff $(1) $(2): $$$$file is missing"; exit 1; }; done
	@{ sha256sum $$(HANDOFF_$(1)_$(2)_INPUTS); echo '$$(HANDOFF_$(1)_$(2)_INPUTS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff $(1) $(2): inputs changed"; fi

$(HANDOFF_OUT)/$(1)/$(2)/$(2).gds: $(HANDOFF_OUT)/stamps/$(1)_$(2).sha
	@mkdir -p $$(@D)
	cp $$(HANDOFF_$(1)_$(2)_GDS) $$@

$(HANDOFF_OUT)/$(1)/$(2)/$(2).v: $(HANDOFF_OUT)/stamps/$(1)_$(2).sha
	@mkdir -p $$(@D)
	cp $$(HANDOFF_$(1)_$(2)_NETLIST) $$@

$(HANDOFF_OUT)/$(1)/$(2)/$(2)_%.spef: $(HANDOFF_OUT)/stamps/$(1)_$(2).sha
	@mkdir -p $$(@D)
	cp $$(HANDOFF_$(1)_$(2)_SPEF_$$*) $$@

# timing views, one corner a session
$(HANDOFF_OUT)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF_OUT)/stamps/$(1)_$(2).sha flow/handoff/views.tcl \
	$(call handoff_lane_view,$(1),$(2),%)
	@mkdir -p $$(@D)
	@echo "$$@: flow/handoff/views.tcl on $$(HANDOFF_$(1)_$(2)_DB)"
	@$(HANDOFF_ENV_$(1)) $(HANDOFF_VIEW_FLAG_$(2))=$$* VIEW_CORNER=$$* VIEW_LIBRARY=$(2)_$$* \
		VIEW_DATABASE=$$(HANDOFF_$(1)_$(2)_DB) VIEW_SPEF=$$(HANDOFF_$(1)_$(2)_SPEF_$$*) \
		VIEW_SDC=$$(HANDOFF_$(1)_$(2)_SDC_func) VIEW_LIBERTY='$$(call handoff_liberty,$(1),$(2),$$*)' \
		VIEW_OUT=$$@.new $(HANDOFF_OPENROAD) flow/handoff/views.tcl > $(HANDOFF_OUT)/logs/$(1)/$(2)_$$*.lib.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_OUT)/logs/$(1)/$(2)_$$*.lib.log; exit 1; }
	mv $$@.new $$@

$(HANDOFF_OUT)/$(1)/$(2)/$(2).lef: $(HANDOFF_OUT)/stamps/$(1)_$(2).sha flow/handoff/abstract.tcl
	@mkdir -p $$(@D)
	@echo "$$@: flow/handoff/abstract.tcl on $$(HANDOFF_$(1)_$(2)_DB)"
	@VIEW_DATABASE=$$(HANDOFF_$(1)_$(2)_DB) VIEW_OUT=$$@.new $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl \
		> $(HANDOFF_OUT)/logs/$(1)/$(2).lef.log 2>&1 || { tail -n 5 $(HANDOFF_OUT)/logs/$(1)/$(2).lef.log; exit 1; }
	mv $$@.new $$@

# constraints by mode, resolved on the database at the slow corner
$(HANDOFF_OUT)/$(1)/$(2)/$(2).%.sdc: $(HANDOFF_OUT)/stamps/$(1)_$(2).sha flow/handoff/constraints.tcl \
	$(call handoff_lane_view,$(1),$(2),slow)
	@mkdir -p $$(@D)
	@echo "$$@: flow/handoff/constraints.tcl on $$(HANDOFF_$(1)_$(2)_DB)"
	@$(HANDOFF_ENV_$(1)) SIGNOFF_MODE=$$* VIEW_DATABASE=$$(HANDOFF_$(1)_$(2)_DB) VIEW_SPEF=$$(HANDOFF_$(1)_$(2)_SPEF_slow) \
		VIEW_SDC=$$(HANDOFF_$(1)_$(2)_SDC_$$*) VIEW_LIBERTY='$$(call handoff_liberty,$(1),$(2),slow)' \
		VIEW_OUT=$$@.new $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl > $(HANDOFF_OUT)/logs/$(1)/$(2).$$*.sdc.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_OUT)/logs/$(1)/$(2).$$*.sdc.log; exit 1; }
	mv $$@.new $$@

$(HANDOFF_OUT)/$(1)/$(2)/revision.txt: $(HANDOFF_OUT)/stamps/$(1)_$(2).sha $(HANDOFF_OUT)/$(1)/$(2)/$(2).func.sdc
	$$(call handoff_period_check,$(HANDOFF_OUT)/$(1)/$(2)/$(2).func.sdc,$(HANDOFF_PERIOD_$(1)))
	@{ echo "revision $(1), $(2), clk period $(HANDOFF_PERIOD_$(1)) ps in mode func"; \
	   echo "commit $$$$(git rev-parse HEAD)$$$$(git diff --quiet HEAD -- || echo ' with local changes')"; \
	   echo "database $$(HANDOFF_$(1)_$(2)_DB)"; \
	   $$(foreach mode,$(HANDOFF_MODES),echo "sdc $$(mode) $$(HANDOFF_$(1)_$(2)_SDC_$$(mode))";) } > $$@

$(HANDOFF_OUT)/$(1)/$(2)/manifest.sha256: $$(addprefix $(HANDOFF_OUT)/$(1)/$(2)/,$$(HANDOFF_$(1)_$(2)_FILES))
	cd $$(@D) && sha256sum $$(HANDOFF_$(1)_$(2)_FILES) > manifest.sha256.new && mv manifest.sha256.new manifest.sha256

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(HANDOFF_OUT)/$(1)/$(2)/manifest.sha256
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
	$(eval $(call handoff_level,$(revision),$(level)))))

# the top's pins from its routed database, and their check against the
# router's order
define handoff_pins
$(HANDOFF_OUT)/$(1)/roatan_ism/roatan_ism_pins.txt: $(HANDOFF_OUT)/stamps/$(1)_roatan_ism.sha flow/handoff/pin_list.tcl
	@mkdir -p $$(@D)
	@echo "$$@: flow/handoff/pin_list.tcl on $$(HANDOFF_$(1)_roatan_ism_DB)"
	@PINS_DATABASE=$$(HANDOFF_$(1)_roatan_ism_DB) PINS_EDIT= PINS_OUT=$$@.new $(HANDOFF_OPENROAD) flow/handoff/pin_list.tcl \
		> $(HANDOFF_OUT)/logs/$(1)/roatan_ism_pins.log 2>&1 || { tail -n 5 $(HANDOFF_OUT)/logs/$(1)/roatan_ism_pins.log; exit 1; }
	mv $$@.new $$@

.PHONY: handoff-$(1)-pins
handoff-$(1)-pins: $(HANDOFF_OUT)/$(1)/roatan_ism/roatan_ism_pins.txt scripts/check_pin_order.tcl flow/roatan_ism/pin_order.txt
	tclsh scripts/check_pin_order.tcl $$< flow/roatan_ism/pin_order.txt | tee $(HANDOFF_OUT)/logs/$(1)/pin_check.log

.PHONY: handoff-$(1)
handoff-$(1): $(foreach level,$(HANDOFF_LEVELS),handoff-$(1)-$(level)) handoff-$(1)-pins
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_pins,$(revision))))

.PHONY: handoff handoff-pins-bad handoff-period-bad
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# The pin check must fail on the 1.0 GHz top with two stream pins swapped, a
# register port pin on the north edge and a stream pin on the west edge, and
# on a copy of the file with a pin renumbered and a line cut short, and name
# each fault.
HANDOFF_BAD = $(HANDOFF_OUT)/bad
handoff-pins-bad: $(HANDOFF_OUT)/stamps/rev1000_roatan_ism.sha
	@mkdir -p $(HANDOFF_BAD)
	PINS_DATABASE=$(HANDOFF_rev1000_roatan_ism_DB) PINS_EDIT=$(CURDIR)/tests/cases/pin_order_bad/edit.tcl \
		PINS_OUT=$(HANDOFF_BAD)/edited_pins.txt $(HANDOFF_OPENROAD) flow/handoff/pin_list.tcl > $(HANDOFF_BAD)/edited_pins.log 2>&1
	sed -e 's/^clk\twest\t1\t/clk\twest\t9\t/' -e '$$a reg_rdata[0] west' $(HANDOFF_BAD)/edited_pins.txt > $(HANDOFF_BAD)/pins.txt
	if tclsh scripts/check_pin_order.tcl $(HANDOFF_BAD)/pins.txt flow/roatan_ism/pin_order.txt > $(HANDOFF_BAD)/pin_check.log; then \
		echo "check_pin_order passed a bad pin file"; exit 1; fi
	cat $(HANDOFF_BAD)/pin_check.log
	for fault in 'pin_file .* lines unread: reg_rdata\[0\]' 'south_pins .* s_axis_tvalid on the west edge' \
		'south_order .* m_axis_tdata\[4\] at place 13 where the order has m_axis_tdata\[3\]' \
		'edge_positions .* rst_n numbered 2 as pin 1 of the west edge' 'west_edge .* reg_ack north'; do \
		grep -q "^FAIL $$fault" $(HANDOFF_BAD)/pin_check.log || { echo "check_pin_order missed: $$fault"; exit 1; }; done
	@echo "handoff-pins-bad: every fault failed its check"

# the period check must refuse the 1.0 GHz constraints as the ECO revision's
handoff-period-bad: $(HANDOFF_OUT)/rev1000/ism_lane/ism_lane.func.sdc
	@mkdir -p $(HANDOFF_BAD)
	if $(MAKE) --no-print-directory handoff-period-check HANDOFF_CHECKED_SDC=$< HANDOFF_CHECKED_PERIOD=$(HANDOFF_PERIOD_rev1050) \
		> $(HANDOFF_BAD)/period.log 2>&1; then echo "the period check passed $< as $(HANDOFF_PERIOD_rev1050) ps"; exit 1; fi
	cat $(HANDOFF_BAD)/period.log
	grep -q 'clk period 1000.0000, not 952 ps' $(HANDOFF_BAD)/period.log
	@echo "handoff-period-bad: the 1.0 GHz constraints failed as the ECO revision's"

.PHONY: handoff-period-check
handoff-period-check:
	$(call handoff_period_check,$(HANDOFF_CHECKED_SDC),$(HANDOFF_CHECKED_PERIOD))

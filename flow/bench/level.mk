# directed bench cases outside sign-off: the bench with probes bound into the
# sequencer (top) or into every lane (lane), built by Verilator from each
# level's own file list

DIRECTED_OUT ?= build/bench_directed
comma := ,
DIRECTED_CASES = early_switch delete_busy clear
DIRECTED_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v tb/models/fakeram7_64x256.v tb/models/ICGx2_ASAP7_75t_R.v
DIRECTED_TOP_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
DIRECTED_LANE_SOURCES = $(shell python3 -c "import json; d = json.load(open('designs/ism_lane.json')); print(' '.join(dict.fromkeys(d['files'] + d['bench']['files'])))")
DIRECTED_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	--top-module roatan_ism_tb

# what each case must reach, as the probes name it
DIRECTED_TOP_REACH_early_switch = early_choice tail_loading owed_wait
DIRECTED_TOP_REACH_delete_busy = delete_report_busy delete_take
DIRECTED_TOP_REACH_clear = clear_status clear_load_pair clear_pair0
DIRECTED_LANE_REACH_early_switch = last_slot_loading tail_loading
DIRECTED_LANE_REACH_delete_busy = delete_busy delete_busy_held delete_busy_done
DIRECTED_LANE_REACH_clear = clear_status clear_load_pair clear_pair0 clear_carry

# $(1) folder, $(2) include folder, $(3) sources and probe
define directed_build
	@mkdir -p $(1)
	@$(DIRECTED_VERILATOR) -I$(2) --Mdir $(1)/obj -o sim $(3) $(DIRECTED_MODELS) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; echo "BENCH-DIRECTED FAIL: no build in $(1)"; exit 1; }
endef

# The sign-off runs go through the probes too, whose checks must hold there,
# although those runs need not reach the situations.
DIRECTED_SIGNOFF_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

# The merge end and output rate runs are kept out of sign-off's bench, which holds twelve runs,
# and go through the probes like the sign-off runs.
DIRECTED_RATE_RUNS = +test=delete_end,+seed=12 +test=rate_load,+seed=13 +test=rate_choice,+seed=14 \
	+test=rate_idle,+seed=15 +test=rate_mix,+seed=16 +test=rate_lanes,+seed=17 +test=rate_entries,+seed=18 \
	+test=rate_spread,+seed=19 +test=rate_kinds,+seed=20 +test=rate_windows,+seed=25 \
	+test=rate_undecided,+seed=23 +test=rate_shift,+seed=21 +test=rate_handover,+seed=22 +test=rate_long,+seed=24 \
	+test=rate_delete,+seed=27

# Known misses of the output rate. Each gives a PASS or FAIL line named bench_TEST to
# scripts/pending_gate.py, which holds open only header intervals above 256 cycles, by the row
# roatan_ism_bench_TEST of signoff/pending. A known miss that passes fails the gate on its unused
# row, and then belongs in DIRECTED_RATE_RUNS.
DIRECTED_KNOWN_RUNS = +test=rate_random,+seed=26 +test=rate_uneven,+seed=28

directed_test = $(patsubst +test=%,%,$(firstword $(subst $(comma), ,$(1))))
directed_log_name = $(subst +,,$(subst $(comma),_,$(1)))

# $(1) simulation, $(2) level, $(3) REACH variable prefix, $(4) log folder
define directed_cases
	@status=0; \
	$(foreach case,$(DIRECTED_CASES),python3 scripts/bench_directed.py --sim $(1) --test $(case) \
		--reach '$($(3)_$(case))' --log $(4)/$(case).log --label '$(2) $(case)' || status=1;) \
	$(foreach run,$(DIRECTED_SIGNOFF_RUNS),python3 scripts/bench_directed.py --sim $(1) --test $(run) \
		--plusargs '$(subst $(comma), ,$(run))' --log $(4)/signoff_runs/$(call directed_log_name,$(run)).log \
		--label '$(2) $(subst +,,$(run))' || status=1;) \
	$(foreach run,$(DIRECTED_RATE_RUNS),python3 scripts/bench_directed.py --sim $(1) --test $(run) \
		--plusargs '$(subst $(comma), ,$(run))' --log $(4)/rate_runs/$(call directed_log_name,$(run)).log \
		--label '$(2) $(subst +,,$(run))' || status=1;) \
	exit $$status
	$(call directed_known,$(1),$(4),.,$(DIRECTED_KNOWN_RUNS))
	@echo "$(2) known misses:"
	python3 scripts/pending_gate.py $(4)/known_runs.log roatan_ism signoff/pending
endef

# A run that gives no verdict line, such as one that crashes, fails under no row. With no runs the
# log holds only its closing line.
# $(1) simulation, $(2) log folder, $(3) folder that holds tests/cases, $(4) runs
define directed_known
	@mkdir -p $(2)
	@{ :; $(foreach run,$(4),verdict=$$(python3 scripts/bench_directed.py --sim $(1) --test $(run) --root $(3) \
		--plusargs '$(subst $(comma), ,$(run))' --log $(2)/known_runs/$(call directed_log_name,$(run)).log \
		--label bench_$(call directed_test,$(run))); \
		echo "$${verdict:-BENCH-DIRECTED FAIL bench_$(call directed_test,$(run)): no verdict}" | sed 's/^BENCH-DIRECTED //';) } \
		> $(2)/known_runs.log
	@failed=$$(grep -c '^FAIL ' $(2)/known_runs.log); \
		if [ "$$failed" = 0 ]; then echo "bench targets met"; else echo "$$failed bench checks failed"; fi >> $(2)/known_runs.log
endef

.PHONY: bench-directed bench-directed-top bench-directed-lane bench-directed-bad

$(DIRECTED_OUT)/top/obj/sim: $(DIRECTED_TOP_SOURCES) tb/directed_top_probe.sv $(DIRECTED_MODELS)
	$(call directed_build,$(DIRECTED_OUT)/top,rtl,$(DIRECTED_TOP_SOURCES) tb/directed_top_probe.sv)

$(DIRECTED_OUT)/lane/obj/sim: $(DIRECTED_LANE_SOURCES) tb/directed_lane_probe.sv $(DIRECTED_MODELS)
	$(call directed_build,$(DIRECTED_OUT)/lane,rtl,$(DIRECTED_LANE_SOURCES) tb/directed_lane_probe.sv)

bench-directed: bench-directed-top bench-directed-lane

bench-directed-top: $(DIRECTED_OUT)/top/obj/sim
	$(call directed_cases,$<,top,DIRECTED_TOP_REACH,$(DIRECTED_OUT)/top)

bench-directed-lane: $(DIRECTED_OUT)/lane/obj/sim
	$(call directed_cases,$<,lane,DIRECTED_LANE_REACH,$(DIRECTED_OUT)/lane)

CI_TARGETS += bench-directed

# Each case must fail on a bad input: its expected output with one bit
# flipped, the situations of another case, which it never reaches, and a copy
# of the RTL with the fault that the case is about.
DIRECTED_BAD = $(DIRECTED_OUT)/bad
DIRECTED_WRONG_NEXT_early_switch = delete_busy
DIRECTED_WRONG_NEXT_delete_busy = clear
DIRECTED_WRONG_NEXT_clear = early_switch

# $(1) case, $(2) level, $(3) simulation
define directed_flipped
	@rm -rf $(DIRECTED_BAD)/flipped/$(2)_$(1) && mkdir -p $(DIRECTED_BAD)/flipped/$(2)_$(1)/tests/cases
	@cp -r tests/cases/$(1) $(DIRECTED_BAD)/flipped/$(2)_$(1)/tests/cases/
	@python3 -c "import sys; path = sys.argv[1]; lines = open(path).read().splitlines(); index = len(lines) // 2; \
		lines[index] = lines[index][:-1] + '%x' % (int(lines[index][-1], 16) ^ 1); open(path, 'w').write('\n'.join(lines) + '\n')" \
		$(DIRECTED_BAD)/flipped/$(2)_$(1)/tests/cases/$(1)/out.hex
	! cmp -s tests/cases/$(1)/out.hex $(DIRECTED_BAD)/flipped/$(2)_$(1)/tests/cases/$(1)/out.hex
	python3 scripts/bench_directed.py --sim $(3) --test $(1) --root $(DIRECTED_BAD)/flipped/$(2)_$(1) \
		--log $(DIRECTED_BAD)/flipped/$(2)_$(1)/run.log --label '$(2) $(1), one output bit flipped' --expect-fail --expect-reason 'differs'
endef

# $(1) case, $(2) level, $(3) simulation, $(4) REACH variable prefix
define directed_unreached
	python3 scripts/bench_directed.py --sim $(3) --test $(1) --reach '$($(4)_$(DIRECTED_WRONG_NEXT_$(1)))' \
		--log $(DIRECTED_BAD)/unreached/$(2)_$(1).log --label '$(2) $(1) with the situations of $(DIRECTED_WRONG_NEXT_$(1))' \
		--expect-fail --expect-reason 'not reached'
endef

# $(1) fault, $(2) file under rtl/, $(3) sed expressions, $(4) case, $(5) reason, $(6) plain for a
# build without the probes, so that the case's own checks must catch the fault
define directed_fault
	@rm -rf $(DIRECTED_BAD)/$(1) && mkdir -p $(DIRECTED_BAD)/$(1)/rtl
	@cp rtl/*.v rtl/*.vh $(DIRECTED_BAD)/$(1)/rtl/
	sed -i $(3) $(DIRECTED_BAD)/$(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(DIRECTED_BAD)/$(1)/rtl/$(2)
	$(call directed_build,$(DIRECTED_BAD)/$(1),$(DIRECTED_BAD)/$(1)/rtl,$(patsubst rtl/%,$(DIRECTED_BAD)/$(1)/rtl/%,$(DIRECTED_TOP_SOURCES)) \
		$(if $(filter plain,$(6)),,tb/directed_top_probe.sv tb/directed_lane_probe.sv))
	python3 scripts/bench_directed.py --sim $(DIRECTED_BAD)/$(1)/obj/sim --test $(4) --log $(DIRECTED_BAD)/$(1)/$(4).log \
		--plusargs '$(subst $(comma), ,$(or $(filter +test=$(4)$(comma)%,$(DIRECTED_RATE_RUNS)),+test=$(4)$(comma)+seed=1))' \
		--label '$(4) on RTL with $(1)' --expect-fail --expect-reason $(5)
endef

# the tail slots after a switch no longer follow the load of the pair that they read
DIRECTED_FAULT_SWITCH = -e 's/wire tail_start = tail_follow\[lane\];/wire tail_start = 1'"'"'b0;/'

# the merge ends while a lane's loader still holds input of it
DIRECTED_FAULT_IDLE = -e 's/ & snap_idle;$$/;/'

# an array's last word is taken from the first entry of its last beat
DIRECTED_FAULT_LAST_WORD = -e 's/wire \[7:0\]   array_word = parse_data\[16 \* frame_last + 8 +: 8\];/wire [7:0]   array_word = parse_data[8 +: 8];/'

# the loader takes no window in an array header's cycle
DIRECTED_FAULT_HEADER_WINDOW = -e 's/localparam HEADER_WINDOW = !STRADDLE && (ENTRIES < 32);/localparam HEADER_WINDOW = 0;/'

# the loader's queue has four places
DIRECTED_FAULT_ROOM = -e 's/assign room = queue_need + {3.b000, step_words} <= QUEUE_SLOTS;/assign room = queue_need + {3'"'"'b000, step_words} <= 5'"'"'d4;/'

# the lane's credits allow four beats, as before the loads of one key ran side by side
DIRECTED_FAULT_BUFFER = -e 's/^localparam LANE_BUFFER_BEATS = LANE_FRONT_BEATS + 127;/localparam LANE_BUFFER_BEATS = 4;/'

# the lane's credits cover the front and nine beats of SRAM, as if the buffer held no whole container
DIRECTED_FAULT_BUFFER_SHORT = -e 's/^localparam LANE_BUFFER_BEATS = LANE_FRONT_BEATS + 127;/localparam LANE_BUFFER_BEATS = LANE_FRONT_BEATS + 9;/'

# a bitmap beat waits until the merge stage holds no operation of the container before
DIRECTED_FAULT_BITMAP = -e 's/wire bitmap_ready = ~gather_busy;/wire bitmap_ready = ~gather_busy \& ~op_valid;/'

# the queue's head builds a window's words every other cycle
DIRECTED_FAULT_GROUPS = -e 's/wire advance = stored & (~head_valid | pop);/wire advance = stored \& (~head_valid | (pop \& ~head_window));/'

# tail slots keep the owed-word room but no longer wait for their word on the pair that they read
DIRECTED_FAULT_TAIL_LIMIT = -e 's/: tail_limit\[10\*lane+9:10\*lane\];$$/: 10'"'"'h3FF;/' \
	-e 's/: ~tail_start | ((current_limit\[10\*lane+9:10\*lane\] > 10'"'"'d256) \& covered_first);/: ~tail_start | covered_first;/'

# a stalled head read goes as soon as its word is written, so head reads alternate with loader
# writes while the pair owes words
DIRECTED_FAULT_ALTERNATE = -e 's/ready_same = (offset_same < limit_same) & covered_same;$$/ready_same = (offset_same < limit_same);/'

# the loader leaves a key without a posting container before its pair is taken
DIRECTED_FAULT_DELETE = -e 's/wire        settled = drained & ~take_pending;/wire        settled = drained;/'

# the loader's progress report keeps its value through cmd_clear
DIRECTED_FAULT_STATUS = -e "/^ *load_pair <= 1'b0;$$/d" -e "0,/^ *load_words <= 9'd0;$$/{//d}"

# the merge's nonzero flag leaves out the fourth lane's word
DIRECTED_FAULT_FLAG = -e 's/merged_nonzero <= |(input0 | input1 | input2 | input3);/merged_nonzero <= |(input0 | input1 | input2);/'

# a known miss whose row is taken out of signoff/pending
# $(1) test
define directed_known_unheld
	@rm -rf $(DIRECTED_BAD)/unheld_$(1) && mkdir -p $(DIRECTED_BAD)/unheld_$(1)
	$(call directed_known,$(DIRECTED_OUT)/top/obj/sim,$(DIRECTED_BAD)/unheld_$(1),.,$(filter +test=$(1)$(comma)%,$(DIRECTED_KNOWN_RUNS)))
	grep -v '^roatan_ism_bench_$(1) ' signoff/pending > $(DIRECTED_BAD)/unheld_$(1)/pending
	! cmp -s signoff/pending $(DIRECTED_BAD)/unheld_$(1)/pending
	! python3 scripts/pending_gate.py $(DIRECTED_BAD)/unheld_$(1)/known_runs.log roatan_ism $(DIRECTED_BAD)/unheld_$(1)/pending \
		> $(DIRECTED_BAD)/unheld_$(1)/gate.log
	@grep '^FAIL  bench_$(1): ' $(DIRECTED_BAD)/unheld_$(1)/gate.log \
		|| { cat $(DIRECTED_BAD)/unheld_$(1)/gate.log; echo "BENCH-DIRECTED FAIL $(1) without its row: failed for another reason"; exit 1; }
	@echo "BENCH-DIRECTED PASS $(1) without its row: the gate fails as it must"
endef

# a run that passes, listed as a known miss with a row of its own
# $(1) test
define directed_known_passing
	@rm -rf $(DIRECTED_BAD)/passing_$(1) && mkdir -p $(DIRECTED_BAD)/passing_$(1)
	$(call directed_known,$(DIRECTED_OUT)/top/obj/sim,$(DIRECTED_BAD)/passing_$(1),.,$(filter +test=$(1)$(comma)%,$(DIRECTED_RATE_RUNS)))
	{ cat signoff/pending; echo 'roatan_ism_bench_$(1)  a run that must pass, held as a known miss'; } > $(DIRECTED_BAD)/passing_$(1)/pending
	! python3 scripts/pending_gate.py $(DIRECTED_BAD)/passing_$(1)/known_runs.log roatan_ism $(DIRECTED_BAD)/passing_$(1)/pending \
		> $(DIRECTED_BAD)/passing_$(1)/gate.log
	@grep '^FAIL  nothing fails under the pending row roatan_ism_bench_$(1):' $(DIRECTED_BAD)/passing_$(1)/gate.log \
		|| { cat $(DIRECTED_BAD)/passing_$(1)/gate.log; echo "BENCH-DIRECTED FAIL $(1) as a known miss: failed for another reason"; exit 1; }
	@echo "BENCH-DIRECTED PASS $(1) as a known miss: the gate fails as it must"
endef

# a known miss that hangs: the case loses its last beat, the end header of its last merge
# $(1) test
define directed_known_hang
	@rm -rf $(DIRECTED_BAD)/hang_$(1) && mkdir -p $(DIRECTED_BAD)/hang_$(1)/tests/cases
	@cp -r tests/cases/$(1) $(DIRECTED_BAD)/hang_$(1)/tests/cases/
	@python3 -c "import sys; folder = sys.argv[1]; \
		words = open(folder + '/params.hex').read().splitlines(); last = 18 + 16 * (int(words[1], 16) - 1); \
		beats = open(folder + '/in.hex').read().splitlines(); open(folder + '/in.hex', 'w').write('\n'.join(beats[:-1]) + '\n'); \
		words[last] = '%08x' % (int(words[last], 16) - 1); open(folder + '/params.hex', 'w').write('\n'.join(words) + '\n')" \
		$(DIRECTED_BAD)/hang_$(1)/tests/cases/$(1)
	! cmp -s tests/cases/$(1)/in.hex $(DIRECTED_BAD)/hang_$(1)/tests/cases/$(1)/in.hex
	$(call directed_known,$(DIRECTED_OUT)/top/obj/sim,$(DIRECTED_BAD)/hang_$(1),$(DIRECTED_BAD)/hang_$(1),$(filter +test=$(1)$(comma)%,$(DIRECTED_KNOWN_RUNS)))
	! python3 scripts/pending_gate.py $(DIRECTED_BAD)/hang_$(1)/known_runs.log roatan_ism signoff/pending \
		> $(DIRECTED_BAD)/hang_$(1)/gate.log
	@grep '^FAIL  bench_$(1): .*watchdog' $(DIRECTED_BAD)/hang_$(1)/gate.log \
		|| { cat $(DIRECTED_BAD)/hang_$(1)/gate.log; echo "BENCH-DIRECTED FAIL $(1) without its last end header: failed for another reason"; exit 1; }
	@echo "BENCH-DIRECTED PASS $(1) without its last end header: the gate fails as it must"
endef

bench-directed-bad: $(DIRECTED_OUT)/top/obj/sim $(DIRECTED_OUT)/lane/obj/sim
	$(call directed_flipped,early_switch,top,$(DIRECTED_OUT)/top/obj/sim)
	$(call directed_flipped,delete_busy,top,$(DIRECTED_OUT)/top/obj/sim)
	$(call directed_flipped,clear,top,$(DIRECTED_OUT)/top/obj/sim)
	$(call directed_flipped,early_switch,lane,$(DIRECTED_OUT)/lane/obj/sim)
	$(call directed_flipped,delete_busy,lane,$(DIRECTED_OUT)/lane/obj/sim)
	$(call directed_flipped,clear,lane,$(DIRECTED_OUT)/lane/obj/sim)
	$(call directed_unreached,early_switch,top,$(DIRECTED_OUT)/top/obj/sim,DIRECTED_TOP_REACH)
	$(call directed_unreached,delete_busy,top,$(DIRECTED_OUT)/top/obj/sim,DIRECTED_TOP_REACH)
	$(call directed_unreached,clear,top,$(DIRECTED_OUT)/top/obj/sim,DIRECTED_TOP_REACH)
	$(call directed_unreached,early_switch,lane,$(DIRECTED_OUT)/lane/obj/sim,DIRECTED_LANE_REACH)
	$(call directed_unreached,delete_busy,lane,$(DIRECTED_OUT)/lane/obj/sim,DIRECTED_LANE_REACH)
	$(call directed_unreached,clear,lane,$(DIRECTED_OUT)/lane/obj/sim,DIRECTED_LANE_REACH)
	$(call directed_fault,tail_without_load,ism_sequencer.v,$(DIRECTED_FAULT_SWITCH),early_switch,'differs|probe')
	$(call directed_fault,tail_unwritten,ism_sequencer.v,$(DIRECTED_FAULT_TAIL_LIMIT),early_switch,'before source word')
	$(call directed_fault,delete_leaves_untaken,ism_loader.v,$(DIRECTED_FAULT_DELETE),delete_busy,'probe|watchdog|differs')
	$(call directed_fault,status_kept,ism_loader.v,$(DIRECTED_FAULT_STATUS),clear,'status after cmd_clear')
	$(call directed_fault,flag_without_lane3,ism_merge.v,$(DIRECTED_FAULT_FLAG),workload,'nonzero flag')
	$(call directed_fault,end_without_idle,ism_sequencer.v,$(DIRECTED_FAULT_IDLE),delete_end,'differs|takes no beat',plain)
	$(call directed_fault,reads_alternate,ism_sequencer.v,$(DIRECTED_FAULT_ALTERNATE),rate_load,'header intervals',plain)
	$(call directed_fault,reads_alternate_probed,ism_sequencer.v,$(DIRECTED_FAULT_ALTERNATE),early_switch,'probe')
	$(call directed_fault,last_word_low,ism_input_stage.v,$(DIRECTED_FAULT_LAST_WORD),early_switch,'reported last word')
	$(call directed_fault,no_header_window,ism_loader.v,$(DIRECTED_FAULT_HEADER_WINDOW),rate_entries,'header intervals',plain)
	$(call directed_fault,room_four_places,ism_loader.v,$(DIRECTED_FAULT_ROOM),rate_spread,'header intervals',plain)
	$(call directed_fault,lane_buffer_four,ism_params.vh,$(DIRECTED_FAULT_BUFFER),rate_lanes,'header intervals',plain)
	$(call directed_fault,lane_buffer_short,ism_params.vh,$(DIRECTED_FAULT_BUFFER_SHORT),rate_long,'header intervals',plain)
	$(call directed_fault,bitmap_waits,ism_loader.v,$(DIRECTED_FAULT_BITMAP),rate_kinds,'header intervals',plain)
	$(call directed_fault,window_every_other,ism_loader_queue.v,$(DIRECTED_FAULT_GROUPS),rate_windows,'header intervals',plain)
	$(call directed_known_unheld,rate_random)
	$(call directed_known_unheld,rate_uneven)
	$(call directed_known_passing,rate_entries)
	$(call directed_known_hang,rate_random)
	@echo "bench-directed-bad: every bad input failed"

# The merge end and rate runs again with ENTRIES_PER_CYCLE at 32, the top of its range, on a copy
# of the RTL in the build folder. Outside CI and sign-off, which build the delivered value.
ENTRIES32_OUT ?= build/bench_entries32

# rate_random and rate_uneven pass at 32 entries a cycle, so they are runs that must pass there.
ENTRIES32_KNOWN_RUNS = $(filter-out +test=rate_random$(comma)% +test=rate_uneven$(comma)%,$(DIRECTED_KNOWN_RUNS))
ENTRIES32_RUNS = $(DIRECTED_RATE_RUNS) $(filter-out $(ENTRIES32_KNOWN_RUNS),$(DIRECTED_KNOWN_RUNS))

.PHONY: bench-entries32

$(ENTRIES32_OUT)/obj/sim: $(DIRECTED_TOP_SOURCES) rtl/ism_params.vh $(DIRECTED_MODELS)
	@rm -rf $(ENTRIES32_OUT)/rtl && mkdir -p $(ENTRIES32_OUT)/rtl
	@cp rtl/*.v rtl/*.vh $(ENTRIES32_OUT)/rtl/
	sed -i 's/^localparam ENTRIES_PER_CYCLE = 16;/localparam ENTRIES_PER_CYCLE = 32;/' $(ENTRIES32_OUT)/rtl/ism_params.vh
	grep -q '^localparam ENTRIES_PER_CYCLE = 32;' $(ENTRIES32_OUT)/rtl/ism_params.vh
	$(call directed_build,$(ENTRIES32_OUT),$(ENTRIES32_OUT)/rtl,$(patsubst rtl/%,$(ENTRIES32_OUT)/rtl/%,$(DIRECTED_TOP_SOURCES)))

bench-entries32: $(ENTRIES32_OUT)/obj/sim
	@status=0; \
	$(foreach run,$(ENTRIES32_RUNS),python3 scripts/bench_directed.py --sim $< --test $(run) \
		--plusargs '$(subst $(comma), ,$(run))' --log $(ENTRIES32_OUT)/$(call directed_log_name,$(run)).log \
		--label '32 entries a cycle, $(subst +,,$(run))' || status=1;) \
	exit $$status
	$(call directed_known,$<,$(ENTRIES32_OUT),.,$(ENTRIES32_KNOWN_RUNS))
	@echo "32 entries a cycle, known misses:"
	python3 scripts/pending_gate.py $(ENTRIES32_OUT)/known_runs.log roatan_ism signoff/pending

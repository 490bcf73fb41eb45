.PHONY: check-pin-plan test-pin-plan check-scan test-scan-check check-four-state test-four-state-check check-macro-list test-macro-list check-clock-insertion test-clock-insertion \
        check-power-window test-power-window check-spares test-spare-check test-spare-used

# scan shift through every chain of a netlist
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS = 9
SCAN_CELLS = $(SCAN_DIR)/cells
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = models/macro_pins.sv models/fakeram_256x64.v models/fakeregfile_64x64.v

$(BUILD)/3_place.v: $(BUILD)/3_place.odb ;
$(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

# The kit models its cells in RVT only and repeats its primitives in every file. The copies take the LVT
# and SLVT names, flip-flops included, since the flavour stage may change launch and capture registers, and the
# primitives are kept once.
$(SCAN_CELLS)/primitives.v:
	@rm -rf $(SCAN_CELLS) && mkdir -p $(SCAN_CELLS)
	@for vt in R L SL; do \
	  for group in AO INVBUF OA SIMPLE; do \
	    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	      $(KIT_MODELS)/asap7sc7p5t_$${group}_RVT_TT_201020.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      > $(SCAN_CELLS)/$${group}_$$vt.v; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS)/empty.v > $(SCAN_CELLS)/physical_$$vt.v; \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	    $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(SCAN_CELLS)/SEQ_$$vt.v; \
	done
	@awk '/^primitive/ { name = $$2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1; inside = 1 } \
	  inside && keep { print } /^endprimitive/ { inside = 0 }' \
	  $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $@.new && mv $@.new $@

# trace in folder $(1) of netlist $(2), then the shift; leaves the verdict in $(1)/verdict
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	@tclsh checks/scan_chains.tcl $(2) $(SCAN_CHAINS) $(1)/scan_chains.vh > $(1)/chains.log 2>&1; echo $$? > $(1)/chains.exit
	@$(call NETLIST_RUN_FOUR_STATE,scan_shift_tb,$(SCAN_DIR)/cache,$(1)) $(sort $(wildcard $(SCAN_CELLS)/*.v)) \
	  $(MACRO_MODELS) $(2) checks/scan_shift_tb.v > $(1)/shift.log 2>&1; echo $$? > $(1)/shift.exit
	@grep '^MISS' $(1)/chains.log || true
	@grep -E '^chain [0-9]+:|^SCAN' $(1)/shift.log || tail -20 $(1)/shift.log
	@if [ "$$(cat $(1)/chains.exit)" = 0 ] && [ "$$(cat $(1)/shift.exit)" = 0 ] \
	    && [ "$$(grep '^SCAN' $(1)/shift.log | tail -1)" = "SCAN PASS" ]; then \
	  echo pass > $(1)/verdict; else echo fail > $(1)/verdict; fi
endef

check-scan: $(SCAN_NETLIST) $(SCAN_CELLS)/primitives.v
	$(call scan_shift,$(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST))),$(SCAN_NETLIST))
	@if [ "$$(cat $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))/verdict)" = pass ]; then \
	  echo "scan shift: pass ($(SCAN_NETLIST))"; else echo "scan shift: FAIL ($(SCAN_NETLIST))"; exit 1; fi

# one chain link cut, and one scan flop whose scan enable is tied off, must each fail one chain
SCAN_CASES = scan_link_cut scan_enable_cut

test-scan-check: $(SCAN_NETLIST) $(SCAN_CELLS)/primitives.v
	@mkdir -p $(SCAN_DIR)/cases
	@$(foreach case,$(SCAN_CASES),sed -f tests/cases/$(case)/cut.sed $(SCAN_NETLIST) > $(SCAN_DIR)/cases/$(case).v;)
	$(call scan_shift,$(SCAN_DIR)/scan_link_cut,$(SCAN_DIR)/cases/scan_link_cut.v)
	$(call scan_shift,$(SCAN_DIR)/scan_enable_cut,$(SCAN_DIR)/cases/scan_enable_cut.v)
	@status=0; for case in $(SCAN_CASES); do \
	  if [ "$$(cat $(SCAN_DIR)/$$case/verdict)" = pass ]; then echo "scan shift passed $$case"; status=1; \
	  elif ! grep -qx 'SCAN FAIL: 1 of $(SCAN_CHAINS) chains' $(SCAN_DIR)/$$case/shift.log; then \
	    echo "scan shift failed $$case for another reason"; status=1; \
	  else echo "scan shift refuses $$case"; fi; \
	done; exit $$status

# four-state runs of the bench on the RTL, with no output unknown from the third edge of each reset on
FOUR_STATE_DIR ?= build/four-state
FOUR_STATE_RUNS ?= $(BENCH_RUNS)

# runs in folder $(1) of design files $(2); leaves the verdict in $(1)/verdict
define four_state_runs
	@mkdir -p $(1)
	@failed=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  log=$(1)/$$run.log; \
	  $(call BENCH_RUN_FOUR_STATE,$(BENCH_TOP),$(FOUR_STATE_DIR)/cache) $(2) $(BENCH_FILES) checks/four_state_probe.sv \
	    +$$(echo $$run | sed 's/$(comma)/ +/g') $(BENCH_PERIOD) +memories_unknown > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	      && [ "$$(grep '^FOUR-STATE [A-Z]' $$log | tail -1)" = "FOUR-STATE PASS" ]; then \
	    printf '%-24s pass  %s\n' $$run "$$(grep -m1 'falling edges after reset' $$log | cut -d' ' -f2-)"; \
	  else \
	    printf '%-24s FAIL  %s\n' $$run "$$(grep -m1 -E 'FOUR-STATE unknown|BENCH FAIL|rror' $$log)"; failed=1; \
	  fi; \
	done; \
	if [ $$failed = 0 ]; then echo pass > $(1)/verdict; else echo fail > $(1)/verdict; fi
endef

check-four-state: $(BENCH_DESIGN) $(BENCH_FILES) checks/four_state_probe.sv
	@rm -rf $(FOUR_STATE_DIR)/runs
	$(call four_state_runs,$(FOUR_STATE_DIR)/runs,$(BENCH_DESIGN))
	@if [ "$$(cat $(FOUR_STATE_DIR)/runs/verdict)" = pass ]; then echo "four-state: pass"; \
	else echo "four-state: FAIL"; exit 1; fi

# the cfg_ack register without its reset must show an unknown cfg_ack
test-four-state-check: FOUR_STATE_RUNS = test=reset
test-four-state-check: $(BENCH_DESIGN) $(BENCH_FILES) checks/four_state_probe.sv
	@rm -rf $(FOUR_STATE_DIR)/no_reset && mkdir -p $(FOUR_STATE_DIR)/no_reset
	@cp -r rtl $(FOUR_STATE_DIR)/no_reset/rtl
	@patch -s -p1 -d $(FOUR_STATE_DIR)/no_reset < tests/cases/four_state_no_reset/cfg_ack_reset.patch
	$(call four_state_runs,$(FOUR_STATE_DIR)/no_reset,$(patsubst rtl/%,$(FOUR_STATE_DIR)/no_reset/rtl/%,$(BENCH_DESIGN)))
	@if [ "$$(cat $(FOUR_STATE_DIR)/no_reset/verdict)" = pass ]; then \
	  echo "four-state check passed a cfg_ack without reset"; exit 1; fi
	@grep -q 'FOUR-STATE unknown at [0-9]*: cfg_ack x' $(FOUR_STATE_DIR)/no_reset/test=reset.log \
	  || { echo "four-state check failed for another reason"; exit 1; }
	@echo "four-state check refuses a cfg_ack without reset"

# macro instances of the RTL against the flow's macro list
# Elaboration reads every memory shape of the platform, the withdrawn ones too, so that a stray instance is
# named here instead of surfacing as an unknown module in synthesis or in the technology setup.
include tools/elaborate.mk

MACRO_DIR ?= build/macros
PLATFORM_MACRO_LIBS = $(sort $(wildcard $(LIB_DIR)/fakeram*.lib $(LIB_DIR)/fakeregfile*.lib))

check-macro-list:
	@mkdir -p $(MACRO_DIR)
	@rm -f $(MACRO_DIR)/$(DESIGN_TOP).v
	@$(call ELABORATE,$(MACRO_DIR)/$(DESIGN_TOP).v,$(SYNTH_LIBS) $(PLATFORM_MACRO_LIBS)) $(RTL_FILES) \
	  > $(MACRO_DIR)/elaborate.log 2>&1 || { tail -20 $(MACRO_DIR)/elaborate.log; exit 1; }
	@tclsh checks/macro_list.tcl $(MACRO_DIR)/$(DESIGN_TOP).v "$(basename $(notdir $(PLATFORM_MACRO_LIBS)))" "$(MACRO_SHAPES)"

# the large tables back on the withdrawn 256x128 shape must be refused
test-macro-list:
	@rm -rf $(MACRO_DIR)/table_256x128 && mkdir -p $(MACRO_DIR)/table_256x128
	@cp -r rtl $(MACRO_DIR)/table_256x128/rtl
	@patch -s -p1 -d $(MACRO_DIR)/table_256x128 < tests/cases/table_256x128/table_256x128.patch
	@if $(MAKE) --no-print-directory check-macro-list RTL_DIR=$(MACRO_DIR)/table_256x128/rtl \
	    MACRO_DIR=$(MACRO_DIR)/table_256x128/check > $(MACRO_DIR)/table_256x128/check.log 2>&1; then \
	  echo "macro list check passed a table on fakeram_256x128"; exit 1; fi
	@grep -qx 'FAIL u_large_0.u_sram is a fakeram_256x128, which is not in the macro list' $(MACRO_DIR)/table_256x128/check.log \
	  || { echo "macro list check failed for another reason"; cat $(MACRO_DIR)/table_256x128/check.log; exit 1; }
	@echo "macro list check refuses a table on fakeram_256x128"

# clock insertion and skew at each corner, on the sign-off run's netlist and parasitics of GRADE, with the offsets of
# the memory clock pins from the port reference register at SS and FF
CLOCK_SIGNOFF ?= $(SIGNOFF_OUT)
CLOCK_LIMITS ?= flow/settings.tcl
TYPICAL_LIBS = $(call logic_libs,TT,$(LAYOUT_VTS)) $(call seq_libs,TT,$(LAYOUT_VTS))
CLOCK_LIBS_SS = $(SLOW_LIBS) $(MACRO_LIBS)
CLOCK_LIBS_TT = $(TYPICAL_LIBS) $(MACRO_LIBS)
CLOCK_LIBS_FF = $(FAST_LIBS) $(MACRO_LIBS)

# the check at corner $(1) of netlist $(2) with parasitics $(3), limits $(4) and constraints $(6), its log in $(5)
# It runs in the timer that sign-off uses, with the LEFs, so that the constraints pick the port reference register
# as sign-off does. In the place-and-route tool they picked another register near the mean clock arrival.
define clock_insertion
BUILD_DIR=$(BUILD) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) CLOCK_CORNER=$(1) CLOCK_LEFS="$(REPORT_LEFS)" CLOCK_LIBS="$(CLOCK_LIBS_$(1))" \
  CLOCK_NETLIST=$(2) CLOCK_SPEF=$(3) CLOCK_LIMITS=$(4) CLOCK_SDC=$(6) \
  openroad -no_splash -no_init -threads 1 -exit checks/clock_insertion.tcl > $(5) 2>&1 \
  && [ "$$(grep '^CLOCK INSERTION' $(5) | tail -1)" = "CLOCK INSERTION PASS" ]
endef

check-clock-insertion:
	@mkdir -p $(LOGS)
	@status=0; \
	$(foreach corner,SS TT FF,\
	  { $(call clock_insertion,$(corner),$(CLOCK_SIGNOFF)/layout/final.v,$(CLOCK_SIGNOFF)/parasitics/$(corner).spef,$(CLOCK_LIMITS),$(LOGS)/clock_insertion_$(GRADE)_$(corner).log,constraints/bpu_func.sdc); } \
	    || status=1; \
	  awk '/^clock insertion at /{ shown = 1 } shown || /^CLOCK INSERTION/' $(LOGS)/clock_insertion_$(GRADE)_$(corner).log;) \
	if [ $$status = 0 ]; then echo "clock insertion $(GRADE): pass"; else echo "clock insertion $(GRADE): FAIL"; fi; exit $$status

# a register behind a six-buffer chain on long wires must break the window and the skew, and a memory clock pin
# with no release 3.0 offset under its name must fail on the same netlist within wide bounds
CLOCK_CASE = tests/cases/clock_insertion_long
CLOCK_OFFSET_CASE = tests/cases/clock_offset_unknown

test-clock-insertion:
	@mkdir -p $(LOGS)
	@if $(call clock_insertion,SS,$(CLOCK_CASE)/bpu.v,$(CLOCK_CASE)/bpu.spef,$(CLOCK_CASE)/limits.tcl,$(LOGS)/test_clock_insertion_$(GRADE).log,$(CLOCK_CASE)/bpu.sdc); then \
	  echo "clock insertion check passed a register behind a six-buffer chain"; exit 1; fi
	@grep -q '^CLOCK INSERTION FAIL clk register insertion [0-9.]* ps at far/CLK is over 150 ps' $(LOGS)/test_clock_insertion_$(GRADE).log \
	  || { echo "clock insertion check failed for another reason"; grep -v '^\[' $(LOGS)/test_clock_insertion_$(GRADE).log; exit 1; }
	@echo "clock insertion check refuses a register behind a six-buffer chain"
	@if $(call clock_insertion,SS,$(CLOCK_CASE)/bpu.v,$(CLOCK_CASE)/bpu.spef,$(CLOCK_OFFSET_CASE)/limits.tcl,$(LOGS)/test_clock_offset_$(GRADE).log,$(CLOCK_CASE)/bpu.sdc); then \
	  echo "clock insertion check passed a memory clock pin without a release 3.0 offset"; exit 1; fi
	@grep -qx 'CLOCK INSERTION FAIL clk memory clock pin memory/clk has no release 3.0 offset at SS; the release 3.0 offset of u_memory/clk at SS names no memory clock pin' \
	    $(LOGS)/test_clock_offset_$(GRADE).log \
	  || { echo "clock insertion check failed for another reason"; grep -v '^\[' $(LOGS)/test_clock_offset_$(GRADE).log; exit 1; }
	@echo "clock insertion check refuses a memory clock pin without a release 3.0 offset"

# every signal pin of a layout where the pin plan puts it
PIN_CHECK_DEF ?= $(BUILD)/6_final.def
PIN_CHECK_DIR ?= $(BUILD)/pin-check

define pin_plan_check
mkdir -p $(PIN_CHECK_DIR); \
$(MAKE) --no-print-directory pin-plan PIN_PLAN_DEF=$(1) PIN_PLAN=$(PIN_CHECK_DIR)/$(2).tcl > $(PIN_CHECK_DIR)/$(2).log 2>&1 \
  || { cat $(PIN_CHECK_DIR)/$(2).log; exit 1; }; \
tail -n +2 flow/pin_plan.tcl | sort > $(PIN_CHECK_DIR)/$(2).plan; \
tail -n +2 $(PIN_CHECK_DIR)/$(2).tcl | sort > $(PIN_CHECK_DIR)/$(2).layout; \
test -s $(PIN_CHECK_DIR)/$(2).plan && test -s $(PIN_CHECK_DIR)/$(2).layout || { echo "FAIL no pins read"; exit 1; }; \
moved=$$(comm -13 $(PIN_CHECK_DIR)/$(2).plan $(PIN_CHECK_DIR)/$(2).layout | wc -l); \
if [ $$moved -ne 0 ]; then \
  echo "FAIL $$moved pins differ from the pin plan, such as $$(comm -13 $(PIN_CHECK_DIR)/$(2).plan $(PIN_CHECK_DIR)/$(2).layout | head -1)"; exit 1; \
fi; \
echo "PASS $$(wc -l < $(PIN_CHECK_DIR)/$(2).layout) pins where the pin plan puts them"
endef

check-pin-plan:
	@$(call pin_plan_check,$(PIN_CHECK_DEF),layout)

# the pin check must fail on a layout with a pin on the wrong edge
test-pin-plan:
	@if ( $(call pin_plan_check,tests/cases/pin_wrong_edge/bpu.def,wrong_edge) ) > $(PIN_CHECK_DIR).test.log 2>&1; then \
	  echo "pin check passed a layout with a pin on the wrong edge"; exit 1; fi
	@grep -q '^FAIL [0-9]* pins differ from the pin plan' $(PIN_CHECK_DIR).test.log \
	  || { echo "pin check failed for another reason"; cat $(PIN_CHECK_DIR).test.log; exit 1; }
	@grep '^FAIL' $(PIN_CHECK_DIR).test.log

# power window of each grade's configuration against the bench at that grade's period
check-power-window: $(POWER_WINDOW_LOGS)
	@python3 checks/power_window.py $(foreach grade,$(GRADES),\
	  $(grade) $(foreach GRADE,$(grade),$(GRADE_PERIOD_PS)) signoff/$(grade)$(SIGNOFF_SUFFIX).toml $(POWER_WINDOW_DIR)/workload_$(grade).log)

# the 1 GHz window moved one clk cycle late must be refused
POWER_WINDOW_CASE = tests/cases/power_window_shifted

test-power-window: $(POWER_WINDOW_DIR)/workload_bpu_1000.log
	@if python3 checks/power_window.py bpu_1000 1000 $(POWER_WINDOW_CASE)/bpu_1000.toml $< \
	    > $(POWER_WINDOW_DIR)/shifted.log 2>&1; then \
	  echo "power window check passed a shifted window"; exit 1; fi
	@grep -qx 'bpu_1000: FAIL, window 568.500 to 2568.500 ns in $(POWER_WINDOW_CASE)/bpu_1000.toml, 567.500 to 2567.500 ns from the bench at 1.000 ns' \
	  $(POWER_WINDOW_DIR)/shifted.log && grep -qx 'POWER WINDOW FAIL: 1 of 1 grades' $(POWER_WINDOW_DIR)/shifted.log \
	  || { echo "power window check failed for another reason"; cat $(POWER_WINDOW_DIR)/shifted.log; exit 1; }
	@grep '^bpu_1000: FAIL' $(POWER_WINDOW_DIR)/shifted.log
	@echo "power window check refuses a window one cycle late"

# spare cells of a layout against the placed layout in which they were created
# A metal-only change also gives the list of the spares that it uses and the dont_touch table of its database.
# The roles of the clusters come from the spare table that placement wrote beside the reference.
SPARE_DEF ?= $(BUILD)/6_final.def
SPARE_REFERENCE ?= $(BUILD)/3_place.def
SPARE_USED ?=
SPARE_DONT_TOUCH ?=
SPARE_DIR ?= $(BUILD)/spare-check

# the check of layout $(1) against reference $(2), its log in $(3), with list $(4) and table $(5) where given,
# and the roles of $(6) or else of the reference's folder
define spare_check
SPARE_DEF=$(1) SPARE_REFERENCE=$(2) SPARE_USED=$(4) SPARE_DONT_TOUCH=$(5) SPARE_TABLE=$(or $(6),$(dir $(2))reports/spares.tsv) \
  openroad -no_splash -exit checks/spare_check.tcl > $(3) 2>&1 && [ "$$(tail -1 $(3))" = "spare check: pass" ]
endef

check-spares:
	@mkdir -p $(SPARE_DIR)
	@{ $(call spare_check,$(SPARE_DEF),$(SPARE_REFERENCE),$(SPARE_DIR)/check.log,$(SPARE_USED),$(SPARE_DONT_TOUCH)); }; status=$$?; \
	grep -v '^\[INFO' $(SPARE_DIR)/check.log; \
	if [ $$status != 0 ] && ! grep -q '^spare check: FAIL' $(SPARE_DIR)/check.log; then \
	  echo "spare check: FAIL, stopped without a verdict"; fi; \
	exit $$status

# a spare moved by ten sites, a spare deleted, a spare output on a functional net and a CONTROL register far from
# the doubled clusters of its group, each derived from the placed layout, must each fail with its own line
SPARE_CASE_REFERENCE ?= $(BUILD)/3_place.def
SPARE_CASE_TABLE = $(dir $(SPARE_CASE_REFERENCE))reports/spares.tsv
SPARE_CASES = spare_moved spare_deleted spare_output_used

# case $(1) must fail with a line that matches $(2) in full
define spare_case
	@if $(call spare_check,$(SPARE_DIR)/cases/$(1).def,$(SPARE_CASE_REFERENCE),$(SPARE_DIR)/cases/$(1).log); then \
	  echo "spare check passed $(1)"; exit 1; fi
	@grep -qx '$(2)' $(SPARE_DIR)/cases/$(1).log \
	  || { echo "spare check failed $(1) for another reason"; grep -v '^\[INFO' $(SPARE_DIR)/cases/$(1).log | tail -5; exit 1; }
	@echo "spare check refuses $(1): $$(grep -x '$(2)' $(SPARE_DIR)/cases/$(1).log)"
endef

test-spare-check:
	@rm -rf $(SPARE_DIR)/cases && mkdir -p $(SPARE_DIR)/cases
	@test -f $(SPARE_CASE_REFERENCE) || { echo "no placed layout $(SPARE_CASE_REFERENCE) to derive the cases from"; exit 1; }
	@$(foreach case,$(SPARE_CASES),awk -f tests/cases/$(case)/edit.awk $(SPARE_CASE_REFERENCE) > $(SPARE_DIR)/cases/$(case).def \
	  || { echo "cannot derive $(case) from $(SPARE_CASE_REFERENCE)"; exit 1; };)
	$(call spare_case,spare_moved,MISS spare_c00_inv_0 stands at .*$(comma) not at .* as in the reference)
	$(call spare_case,spare_deleted,MISS spare_c00_inv_0 of the reference is missing from the layout)
	$(call spare_case,spare_output_used,MISS output Y of spare_c00_inv_0 is on net lkp_valid)
	@awk -f tests/cases/spare_register_far/edit.awk $(SPARE_CASE_TABLE) $(SPARE_CASE_REFERENCE) > $(SPARE_DIR)/cases/spare_register_far.def \
	  || { echo "cannot derive spare_register_far from $(SPARE_CASE_REFERENCE) and $(SPARE_CASE_TABLE)"; exit 1; }
	$(call spare_case,spare_register_far,MISS u_regs\.threshold\[0\].* of control_and_id stands [0-9.]* um from c[0-9]*$(comma) the nearest doubled cluster of its group$(comma) beyond 25 um)

# A layout in which a change uses three spares of cluster c55, derived from the final layout (or the placed one in
# CI), must pass with its list and table. Without one of them in the list, with a wrong list or table, with the
# flip-flops taken out of their chain places, or with an unreadable list or an empty table it must fail with the
# lines of each case.
SPARE_USED_CASE_DEF ?= $(BUILD)/6_final.def
SPARE_USED_DIR = $(SPARE_DIR)/used
SPARE_MOVES = tests/cases/spare_used_unlisted/move_pins.awk

# case $(1) on layout $(2) with list $(3) and table $(4) must fail with exactly the lines of its expected.txt, or
# of file $(5) where given
define spare_used_case
	@if $(call spare_check,$(SPARE_USED_DIR)/$(2),$(SPARE_CASE_REFERENCE),$(SPARE_USED_DIR)/$(1).log,$(3),$(4)); then \
	  echo "spare check passed $(1)"; exit 1; fi
	@grep '^MISS' $(SPARE_USED_DIR)/$(1).log | sort > $(SPARE_USED_DIR)/$(1).misses
	@sort $(or $(5),tests/cases/$(1)/expected.txt) > $(SPARE_USED_DIR)/$(1).expected
	@diff $(SPARE_USED_DIR)/$(1).expected $(SPARE_USED_DIR)/$(1).misses > $(SPARE_USED_DIR)/$(1).diff \
	  || { echo "spare check failed $(1) otherwise than expected (< expected, > given)"; cat $(SPARE_USED_DIR)/$(1).diff; exit 1; }
	@echo "spare check refuses $(1):"; sed 's/^/  /' $(SPARE_USED_DIR)/$(1).misses
endef

# case $(1) with list $(2) and table $(3) must stop before the layout is read, with the line $(4)
define spare_list_case
	@if $(call spare_check,$(SPARE_USED_CASE_DEF),$(SPARE_CASE_REFERENCE),$(SPARE_USED_DIR)/$(1).log,$(2),$(3)); then \
	  echo "spare check passed $(1)"; exit 1; fi
	@grep -Fxq -- "$(4)" $(SPARE_USED_DIR)/$(1).log && [ "$$(tail -1 $(SPARE_USED_DIR)/$(1).log)" = "spare check: FAIL, cannot run" ] \
	  || { echo "spare check failed $(1) for another reason"; grep -v '^\[INFO' $(SPARE_USED_DIR)/$(1).log | tail -5; exit 1; }
	@echo "spare check refuses $(1): $(4)"
endef

test-spare-used:
	@rm -rf $(SPARE_USED_DIR) && mkdir -p $(SPARE_USED_DIR)
	@test -f $(SPARE_USED_CASE_DEF) || { echo "no layout $(SPARE_USED_CASE_DEF) to derive the cases from"; exit 1; }
	@awk -v pins=$(SPARE_USED_DIR)/used.pins -f $(SPARE_MOVES) tests/cases/spare_used_unlisted/moves.txt \
	  $(SPARE_USED_CASE_DEF) > $(SPARE_USED_DIR)/used.def \
	  || { echo "cannot derive the used spares from $(SPARE_USED_CASE_DEF)"; exit 1; }
	@awk -v pins=$(SPARE_USED_DIR)/chain_cut.pins -f $(SPARE_MOVES) tests/cases/spare_used_chain_cut/moves.txt \
	  $(SPARE_USED_CASE_DEF) > $(SPARE_USED_DIR)/chain_cut.def \
	  || { echo "cannot derive spare_used_chain_cut from $(SPARE_USED_CASE_DEF)"; exit 1; }
	@cat tests/cases/spare_used_unlisted/used.txt $(SPARE_USED_DIR)/used.pins > $(SPARE_USED_DIR)/listed.txt
	@grep -v '^spare_c55_and2_0 ' $(SPARE_USED_DIR)/listed.txt > $(SPARE_USED_DIR)/unlisted.txt
	@cat tests/cases/spare_used_wrong_list/used.txt $(SPARE_USED_DIR)/used.pins > $(SPARE_USED_DIR)/wrong_list.txt
	@cat tests/cases/spare_used_chain_cut/used.txt $(SPARE_USED_DIR)/chain_cut.pins > $(SPARE_USED_DIR)/chain_cut.txt
	@awk -f tests/cases/spare_used_chain_cut/expected.awk $(SPARE_CASE_REFERENCE) tests/cases/spare_used_chain_cut/expected.txt \
	  > $(SPARE_USED_DIR)/chain_cut.expected.txt \
	  || { echo "cannot find the chain neighbours of spare_c55_sdff_0 in $(SPARE_CASE_REFERENCE)"; exit 1; }
	@awk -f tests/cases/spare_used_unlisted/dont_touch.awk $(SPARE_USED_DIR)/listed.txt $(SPARE_USED_DIR)/used.def \
	  > $(SPARE_USED_DIR)/dont_touch.txt || { echo "cannot write the dont_touch table of the used spares"; exit 1; }
	@sed -f tests/cases/spare_used_dont_touch/edit.sed $(SPARE_USED_DIR)/dont_touch.txt > $(SPARE_USED_DIR)/wrong_dont_touch.txt
	@: > $(SPARE_USED_DIR)/empty.txt
	@$(call spare_check,$(SPARE_USED_DIR)/used.def,$(SPARE_CASE_REFERENCE),$(SPARE_USED_DIR)/listed.log,$(SPARE_USED_DIR)/listed.txt,$(SPARE_USED_DIR)/dont_touch.txt) \
	  || { echo "spare check refused the used spares with their list"; grep -v '^\[INFO' $(SPARE_USED_DIR)/listed.log | tail -8; exit 1; }
	@echo "spare check passes the used spares with their list:"; grep '^spare check: used' $(SPARE_USED_DIR)/listed.log | sed 's/^/  /'
	$(call spare_used_case,spare_used_unlisted,used.def,$(SPARE_USED_DIR)/unlisted.txt,$(SPARE_USED_DIR)/dont_touch.txt)
	$(call spare_used_case,spare_used_wrong_list,used.def,$(SPARE_USED_DIR)/wrong_list.txt,)
	$(call spare_used_case,spare_used_dont_touch,used.def,$(SPARE_USED_DIR)/listed.txt,$(SPARE_USED_DIR)/wrong_dont_touch.txt)
	$(call spare_used_case,spare_used_chain_cut,chain_cut.def,$(SPARE_USED_DIR)/chain_cut.txt,,$(SPARE_USED_DIR)/chain_cut.expected.txt)
	$(call spare_list_case,spare_used_format,tests/cases/spare_used_format/used.txt,,MISS line 2 of tests/cases/spare_used_format/used.txt does not read as instance$(comma) pin and net: 'spare_c55_and2_0 B')
	$(call spare_list_case,spare_used_empty_table,$(SPARE_USED_DIR)/listed.txt,$(SPARE_USED_DIR)/empty.txt,MISS $(SPARE_USED_DIR)/empty.txt is empty)

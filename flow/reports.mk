.PHONY: report-exceptions report-stages report-reserve report-resolve test-report-exceptions test-report-stages \
        test-report-reserve report-spares report-power test-report-power report-clock-gap test-report-clock-gap

# Both reports time the layout at the clk period of GRADE, which overrides the flow's own CLK_PERIOD_PS.
REPORT_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
REPORT_REFERENCE ?= $(SIGNOFF_OUT)/report.json
REPORT_DIR ?= $(BUILD)/reports
REPORT_NETLIST ?= $(BUILD)/6_final.v
REPORT_SETTINGS ?= flow/settings.tcl
REPORT_STA = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) sta -no_splash -threads 1 -exit
REPORT_TIMER = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) openroad -no_splash -no_init -threads 1 -exit
REPORT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(foreach shape,$(MACRO_SHAPES),$(PLATFORM_DIR)/lef/$(shape).lef)

# The timer drops the rising clock edge through the kit's clock gate when case analysis holds its test enable
# at 1 (mode shift), because of the condition on the gate's falling arc. The reports read copies without it.
REPORT_LIB_DIR = $(REPORT_DIR)/liberty
report_lib = $(if $(findstring _SEQ_,$(1)),$(REPORT_LIB_DIR)/$(notdir $(1)),$(1))
REPORT_SLOW_LIBS = $(foreach lib,$(SLOW_LIBS),$(call report_lib,$(lib))) $(MACRO_LIBS)
REPORT_FAST_LIBS = $(foreach lib,$(FAST_LIBS),$(call report_lib,$(lib))) $(MACRO_LIBS)

$(REPORT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(REPORT_LIB_DIR)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new && mv $@.new $@

# exception coverage per mode at the slow corner
REPORT_MODES = func shift capture

report-exceptions: $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS))
	@mkdir -p $(REPORT_DIR)
	@for mode in $(REPORT_MODES); do \
	  REPORT_MODE=$$mode REPORT_NETLIST=$(REPORT_NETLIST) REPORT_SPEF=$(REPORT_SPEF_DIR)/SS.spef \
	    REPORT_LIBS="$(REPORT_SLOW_LIBS)" REPORT_OUT=$(REPORT_DIR)/exceptions_$(GRADE)_$$mode.txt \
	    $(REPORT_STA) flow/report_exceptions.tcl > $(REPORT_DIR)/exceptions_$(GRADE)_$$mode.log 2>&1 \
	    || { grep -v '^Warning' $(REPORT_DIR)/exceptions_$(GRADE)_$$mode.log | tail -5; exit 1; }; \
	done
	@rm -f $(REPORT_DIR)/exceptions_$(GRADE).txt
	@for mode in $(REPORT_MODES); do \
	  test -s $(REPORT_DIR)/exceptions_$(GRADE).txt && echo >> $(REPORT_DIR)/exceptions_$(GRADE).txt; \
	  cat $(REPORT_DIR)/exceptions_$(GRADE)_$$mode.txt >> $(REPORT_DIR)/exceptions_$(GRADE).txt; \
	  grep -q "^$$mode: [0-9]* distinct excepted endpoints of [0-9]* timed endpoints$$" $(REPORT_DIR)/exceptions_$(GRADE)_$$mode.txt \
	    || { echo "exception report of mode $$mode has no count line"; exit 1; }; \
	done
	@grep -E "^($$(echo $(REPORT_MODES) | tr ' ' '|')):" $(REPORT_DIR)/exceptions_$(GRADE).txt

# stage report at corner $(1) with libraries $(2), reference $(3) and the settings $(5) or the flow's own, written to
# $(4).txt, $(4).rows and $(4).log
define stage_report
REPORT_CORNER=$(1) REPORT_REFERENCE=$(3) REPORT_NETLIST=$(REPORT_NETLIST) REPORT_SPEF=$(REPORT_SPEF_DIR)/$(1).spef \
  REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(2)" REPORT_OUT=$(4).txt REPORT_ROWS=$(4).rows \
  REPORT_SETTINGS=$(or $(5),$(REPORT_SETTINGS)) BUILD_DIR=$(BUILD) $(REPORT_TIMER) flow/report_stages.tcl > $(4).log 2>&1
endef

# worst setup at SS and hold at FF of each risk and pipeline stage and of each unit in mode func, against
# the sign-off run, the setup floors of the 1.1 GHz and 1 GHz grades, and the reserve table that joins both corners
report-stages: $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS) $(REPORT_FAST_LIBS))
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/stages_$(GRADE).txt $(REPORT_DIR)/stages_$(GRADE)_SS.* $(REPORT_DIR)/stages_$(GRADE)_FF.* \
	  $(REPORT_DIR)/reserve_$(GRADE).txt
	@status=0; \
	{ $(call stage_report,SS,$(REPORT_SLOW_LIBS),$(REPORT_REFERENCE),$(REPORT_DIR)/stages_$(GRADE)_SS); } || status=1; \
	{ $(call stage_report,FF,$(REPORT_FAST_LIBS),$(REPORT_REFERENCE),$(REPORT_DIR)/stages_$(GRADE)_FF); } || status=1; \
	for corner in SS FF; do \
	  test -f $(REPORT_DIR)/stages_$(GRADE)_$$corner.txt && cat $(REPORT_DIR)/stages_$(GRADE)_$$corner.txt; echo; \
	done > $(REPORT_DIR)/stages_$(GRADE).txt; \
	for corner in SS FF; do \
	  log=$(REPORT_DIR)/stages_$(GRADE)_$$corner.log; text=$(REPORT_DIR)/stages_$(GRADE)_$$corner.txt; \
	  grep -E '^block worst|^within|^stage floors|^every one' $$text 2>/dev/null; \
	  grep '^FAIL' $$log || grep -q '^every one' $$text 2>/dev/null || grep -v '^\[' $$log | tail -5; \
	done; \
	tclsh flow/report_reserve.tcl $(REPORT_DIR)/stages_$(GRADE)_SS.rows $(REPORT_DIR)/stages_$(GRADE)_FF.rows \
	  $(REPORT_DIR)/reserve_$(GRADE).txt && echo "reserve table $(REPORT_DIR)/reserve_$(GRADE).txt" || status=1; \
	if [ $$status = 0 ]; then echo "stage report $(GRADE): pass"; else echo "stage report $(GRADE): FAIL"; fi; \
	exit $$status

# a false path between two registers of clk must fail the exception report in modes func and capture
test-report-exceptions: $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS))
	@mkdir -p $(REPORT_DIR)
	@for mode in func capture; do \
	  if REPORT_MODE=$$mode REPORT_SDC=tests/cases/exception_same_clock/bpu_$$mode.sdc REPORT_NETLIST=$(REPORT_NETLIST) \
	      REPORT_SPEF=$(REPORT_SPEF_DIR)/SS.spef REPORT_LIBS="$(REPORT_SLOW_LIBS)" \
	      REPORT_OUT=$(REPORT_DIR)/test_exceptions_$(GRADE)_$$mode.txt \
	      $(REPORT_STA) flow/report_exceptions.tcl > $(REPORT_DIR)/test_exceptions_$(GRADE)_$$mode.log 2>&1; then \
	    echo "exception report passed a false path inside clk in mode $$mode"; exit 1; fi; \
	  grep -q "^$$mode: FAIL an exception covers a same-clock path: lifting the exceptions changes the clk to clk path ends" \
	      $(REPORT_DIR)/test_exceptions_$(GRADE)_$$mode.txt \
	    || { echo "exception report failed for another reason in mode $$mode"; tail -5 $(REPORT_DIR)/test_exceptions_$(GRADE)_$$mode.log; exit 1; }; \
	  echo "exception report refuses a false path inside clk in mode $$mode"; \
	done

# a sign-off report with its setup slack 2 ps above the real one, one without the hold figure and one of another
# clk period must each fail the stage report
# At 1 GHz the floors' table with one row 100 ps above its slack, the cap at 100 ps and another row left out must
# fail both rows. The row is on the resolve side, whose budget keeps it under +100 ps at 1 GHz, the floor that the
# edits give it.
# At 1.1 GHz the one floor of every row, raised by 50 ps, must fail the rows under it.
# At 800 MHz the same table must pass, since no floor applies there.
STAGE_CASES = tests/cases/stage_reference
FLOOR_CASE = tests/cases/stage_floor
TEST_STAGES = $(REPORT_DIR)/test_stages_$(GRADE)

test-report-stages: $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS) $(REPORT_FAST_LIBS))
	@rm -rf $(TEST_STAGES) && mkdir -p $(TEST_STAGES)
	@test -f $(REPORT_REFERENCE) || { echo "no sign-off report $(REPORT_REFERENCE) to derive the cases from"; exit 1; }
	@tclsh $(STAGE_CASES)/move_setup.tcl 0.002 < $(REPORT_REFERENCE) > $(TEST_STAGES)/setup_off.json
	@sed -f $(STAGE_CASES)/drop_hold.sed $(REPORT_REFERENCE) > $(TEST_STAGES)/hold_missing.json
	@sed -f $(STAGE_CASES)/period_2500.sed $(REPORT_REFERENCE) > $(TEST_STAGES)/period_2500.json
	@if $(call stage_report,FF,$(REPORT_FAST_LIBS),$(TEST_STAGES)/hold_missing.json,$(TEST_STAGES)/hold_missing); then \
	  echo "stage report passed a sign-off report without its hold figure"; exit 1; fi
	@grep -q '^FAIL .* has no figure hold_slack_func_FF_ns' $(TEST_STAGES)/hold_missing.log \
	  || { echo "stage report failed for another reason without the hold figure"; tail -5 $(TEST_STAGES)/hold_missing.log; exit 1; }
	@echo "stage report refuses a sign-off report without its hold figure"
	@if $(call stage_report,SS,$(REPORT_SLOW_LIBS),$(TEST_STAGES)/period_2500.json,$(TEST_STAGES)/period_2500); then \
	  echo "stage report passed a sign-off report of clk at 2.5 ns"; exit 1; fi
	@grep -q '^FAIL the sign-off run of .* timed clk at 2500 ps, not $(GRADE_PERIOD_PS) ps' $(TEST_STAGES)/period_2500.log \
	  || { echo "stage report failed for another reason on clk at 2.5 ns"; tail -5 $(TEST_STAGES)/period_2500.log; exit 1; }
	@echo "stage report refuses a sign-off report of clk at 2.5 ns"
	@if $(call stage_report,SS,$(REPORT_SLOW_LIBS),$(TEST_STAGES)/setup_off.json,$(TEST_STAGES)/setup_off); then \
	  echo "stage report passed a sign-off setup slack 2 ps off"; exit 1; fi
	@grep -q '^FAIL worst setup .* is not within 1 ps of the sign-off' $(TEST_STAGES)/setup_off.log \
	  || { echo "stage report failed for another reason on a setup slack 2 ps off"; grep -v '^\[' $(TEST_STAGES)/setup_off.log | tail -5; exit 1; }
	@echo "stage report refuses a sign-off setup slack 2 ps off"
	@sed -f $(FLOOR_CASE)/edit.sed $(REPORT_SETTINGS) > $(TEST_STAGES)/floor_settings.tcl
	@! cmp -s $(REPORT_SETTINGS) $(TEST_STAGES)/floor_settings.tcl || { echo "$(FLOOR_CASE)/edit.sed leaves the floors as they are"; exit 1; }
	@if [ $(GRADE_PERIOD_PS) = 909 ]; then \
	  if $(call stage_report,SS,$(REPORT_SLOW_LIBS),$(REPORT_REFERENCE),$(TEST_STAGES)/floor,$(TEST_STAGES)/floor_settings.tcl); then \
	    echo "stage report passed every row under a floor of +70 ps"; exit 1; fi; \
	  grep -q '^FAIL stage floor: .* [+-][0-9.]* ps is under its floor of +70.0 ps$$' $(TEST_STAGES)/floor.log \
	    || { echo "stage report failed for another reason on the raised floor"; grep -v '^\[' $(TEST_STAGES)/floor.log | tail -5; exit 1; }; \
	  echo "stage report refuses rows under a floor raised to +70 ps:"; \
	  grep '^FAIL stage floor' $(TEST_STAGES)/floor.log | sed 's/^/  /'; \
	elif [ $(GRADE_PERIOD_PS) = 1000 ]; then \
	  if $(call stage_report,SS,$(REPORT_SLOW_LIBS),$(REPORT_REFERENCE),$(TEST_STAGES)/floor,$(TEST_STAGES)/floor_settings.tcl); then \
	    echo "stage report passed a row under its floor and a row without a release 2.2 slack"; exit 1; fi; \
	  grep -q '^FAIL stage floor: repair cycle R: resolve pins to the snapshot read address [+-][0-9.]* ps is under its floor of +100.0 ps (release 2.2 +127.9 ps)$$' \
	      $(TEST_STAGES)/floor.log \
	    && grep -qx 'FAIL stage floor: trainer: record and history window read has no release 2.2 slack, so its floor is unknown' \
	      $(TEST_STAGES)/floor.log \
	    || { echo "stage report failed for another reason on the edited floors"; grep -v '^\[' $(TEST_STAGES)/floor.log | tail -5; exit 1; }; \
	  echo "stage report refuses a row under its floor and a row without a release 2.2 slack:"; \
	  grep '^FAIL stage floor' $(TEST_STAGES)/floor.log | sed 's/^/  /'; \
	else \
	  if ! $(call stage_report,SS,$(REPORT_SLOW_LIBS),$(REPORT_REFERENCE),$(TEST_STAGES)/floor,$(TEST_STAGES)/floor_settings.tcl); then \
	    echo "stage report applied the edited floors at $(GRADE_PERIOD_PS) ps"; grep -v '^\[' $(TEST_STAGES)/floor.log | tail -5; exit 1; fi; \
	  grep -q '^stage floors: none at a clk period of $(GRADE_PERIOD_PS) ps' $(TEST_STAGES)/floor.txt \
	    || { echo "stage report does not say that no floor applies at $(GRADE_PERIOD_PS) ps"; exit 1; }; \
	  echo "stage report applies no floor at $(GRADE_PERIOD_PS) ps, with the edited floors too"; \
	fi

report-reserve: report-stages
	@cat $(REPORT_DIR)/reserve_$(GRADE).txt

# hold rows without one unit, whose endpoints then no longer add up, and setup rows with a slack that is no
# plain number must each fail the reserve table
RESERVE_CASES = tests/cases/reserve_rows
TEST_RESERVE = $(REPORT_DIR)/test_reserve_$(GRADE)

test-report-reserve:
	@rm -rf $(TEST_RESERVE) && mkdir -p $(TEST_RESERVE)
	@for corner in SS FF; do \
	  test -f $(REPORT_DIR)/stages_$(GRADE)_$$corner.rows \
	    || { echo "no stage report rows $(REPORT_DIR)/stages_$(GRADE)_$$corner.rows to derive the cases from"; exit 1; }; \
	done
	@sed -f $(RESERVE_CASES)/drop_unit.sed $(REPORT_DIR)/stages_$(GRADE)_FF.rows > $(TEST_RESERVE)/unit_missing.rows
	@sed -f $(RESERVE_CASES)/slack_with_unit.sed $(REPORT_DIR)/stages_$(GRADE)_SS.rows > $(TEST_RESERVE)/slack_unparsed.rows
	@if tclsh flow/report_reserve.tcl $(REPORT_DIR)/stages_$(GRADE)_SS.rows $(TEST_RESERVE)/unit_missing.rows \
	    $(TEST_RESERVE)/unit_missing.txt > $(TEST_RESERVE)/unit_missing.log; then \
	  echo "reserve table passed hold rows without u_lookup"; exit 1; fi
	@grep -q '^FAIL the unit rows of .* hold [0-9]* endpoints, not its total of [0-9]*$$' $(TEST_RESERVE)/unit_missing.log \
	  || { echo "reserve table failed for another reason without u_lookup"; cat $(TEST_RESERVE)/unit_missing.log; exit 1; }
	@echo "reserve table refuses hold rows whose endpoints do not add up"
	@if tclsh flow/report_reserve.tcl $(TEST_RESERVE)/slack_unparsed.rows $(REPORT_DIR)/stages_$(GRADE)_FF.rows \
	    $(TEST_RESERVE)/slack_unparsed.txt > $(TEST_RESERVE)/slack_unparsed.log; then \
	  echo "reserve table passed a slack written with its unit"; exit 1; fi
	@grep -q '^FAIL unparsed stage row in .*: stage.squash of lookups in flight' $(TEST_RESERVE)/slack_unparsed.log \
	  || { echo "reserve table failed for another reason on a slack written with its unit"; cat $(TEST_RESERVE)/slack_unparsed.log; exit 1; }
	@echo "reserve table refuses a slack that is no plain number"

# Setup of the routed block at GRADE's period with the resolve inputs at a fixed delay, for the budget that
# a branch unit across the core would keep (680 ps) against the grade's share of the period.
REPORT_RESOLVE_PS ?= 680

report-resolve: $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS))
	@mkdir -p $(REPORT_DIR)
	@REPORT_RESOLVE_PS=$(REPORT_RESOLVE_PS) REPORT_SDC=$(REPORT_DIR)/resolve_$(GRADE)_$(REPORT_RESOLVE_PS).sdc \
	  REPORT_NETLIST=$(REPORT_NETLIST) REPORT_SPEF=$(REPORT_SPEF_DIR)/SS.spef REPORT_LEFS="$(REPORT_LEFS)" \
	  REPORT_LIBS="$(REPORT_SLOW_LIBS)" REPORT_OUT=$(REPORT_DIR)/resolve_$(GRADE)_$(REPORT_RESOLVE_PS).txt \
	  $(REPORT_TIMER) flow/report_resolve.tcl > $(REPORT_DIR)/resolve_$(GRADE)_$(REPORT_RESOLVE_PS).log 2>&1 \
	  || { grep -v '^\[' $(REPORT_DIR)/resolve_$(GRADE)_$(REPORT_RESOLVE_PS).log | tail -5; exit 1; }
	@cat $(REPORT_DIR)/resolve_$(GRADE)_$(REPORT_RESOLVE_PS).txt

# spare clusters, kinds, reach and the change of release 1.1 on the final layout, with leakage and an estimate of
# the spare instances' power from the typical libraries
# With the list of used spares of a metal-only change (SPARE_USED, as the spare check takes it), the report also
# gives the used spares by kind and cluster and the free ones at each interface cluster.
SPARE_REPORT_LIBS = $(call logic_libs,TT,$(LAYOUT_VTS)) $(call seq_libs,TT,$(LAYOUT_VTS)) $(MACRO_LIBS)
SPARE_REPORT_DEF ?= $(BUILD)/6_final.def
SPARE_REPORT_SPEF ?= $(BUILD)/6_final.spef
SPARE_TABLE ?= $(REPORT_DIR)/spares.tsv

report-spares:
	@mkdir -p $(REPORT_DIR)
	@REPORT_DEF=$(SPARE_REPORT_DEF) REPORT_SPEF=$(SPARE_REPORT_SPEF) SPARE_TABLE=$(SPARE_TABLE) SPARE_USED=$(SPARE_USED) \
	  REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(SPARE_REPORT_LIBS)" REPORT_OUT=$(REPORT_DIR)/spares.txt \
	  openroad -no_splash -threads 1 -exit flow/report_spares.tcl > $(REPORT_DIR)/spares.log 2>&1 \
	  || { grep -v '^\[' $(REPORT_DIR)/spares.log | tail -5; exit 1; }
	@cat $(REPORT_DIR)/spares.txt

# Power of a sign-off run by group, unit and clock gate, summed from sign-off's own per-instance power at TT.
# POWER_BASELINE names an earlier report or excerpt, whose group rows are printed beside these, and POWER_LIST
# cuts each list of gate and register patterns to its first rows.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_LIMITS ?= signoff/$(GRADE).limits.toml
POWER_BASELINE ?=
POWER_LIST ?= 0
POWER_LIBS = $(call logic_libs,TT,$(LAYOUT_VTS)) $(call seq_libs,TT,$(LAYOUT_VTS))

# power report of sign-off folder $(1), written to $(2)
define power_report
python3 flow/report_power.py --signoff $(1) --grade $(GRADE) --period-ps $(GRADE_PERIOD_PS) --clock clk \
  --limits $(POWER_LIMITS) --libs $(POWER_LIBS) --memory-libs $(MACRO_LIBS) \
  $(if $(POWER_BASELINE),--baseline $(POWER_BASELINE)) --list $(POWER_LIST) --out $(2)
endef

report-power:
	@mkdir -p $(REPORT_DIR)
	@status=0; $(call power_report,$(POWER_SIGNOFF),$(REPORT_DIR)/power_$(GRADE).txt) || status=1; \
	cat $(REPORT_DIR)/power_$(GRADE).txt; exit $$status

# copies of the sign-off folder with one clock gate raised by 1 mW, an activity line without its duty and a
# leakage figure that is no number must each fail the power report
POWER_CASES = tests/cases
TEST_POWER = $(REPORT_DIR)/test_power_$(GRADE)

# copy of folder $(POWER_SIGNOFF) in $(1), with its file $(2) passed through the filter $(3)
POWER_FILES = report.json layout power/instances.tsv activity/activity.tcl

define power_case
rm -rf $(1) && mkdir -p $(1)/power $(1)/activity && \
for file in $(filter-out $(2),$(POWER_FILES)); do ln -s $(abspath $(POWER_SIGNOFF))/$$file $(1)/$$file; done && \
$(3) $(POWER_SIGNOFF)/$(2) > $(1)/$(2)
endef

test-report-power:
	@test -d $(POWER_SIGNOFF) || { echo "no sign-off folder $(POWER_SIGNOFF) to derive the cases from; set POWER_SIGNOFF"; exit 1; }
	@$(call power_case,$(TEST_POWER)/sum_off,power/instances.tsv,awk -f $(POWER_CASES)/power_sum_off/raise_gate.awk)
	@if $(call power_report,$(TEST_POWER)/sum_off,$(TEST_POWER)/sum_off.txt); then \
	  echo "power report passed groups 1 mW over sign-off's power_mw"; exit 1; fi
	@grep -q '^FAIL groups add to [0-9.]* mW, sign-off power_mw is [0-9.]* mW, +[0-9.]*% off (limit 1%)$$' \
	    $(TEST_POWER)/sum_off.txt \
	  || { echo "power report failed for another reason with a gate raised by 1 mW"; tail -3 $(TEST_POWER)/sum_off.txt; exit 1; }
	@grep '^FAIL' $(TEST_POWER)/sum_off.txt
	@echo "power report refuses groups that do not add up to sign-off's power_mw"
	@$(call power_case,$(TEST_POWER)/unparsed,activity/activity.tcl,awk -f $(POWER_CASES)/power_unparsed_line/drop_duty.awk)
	@if $(call power_report,$(TEST_POWER)/unparsed,$(TEST_POWER)/unparsed.txt); then \
	  echo "power report passed an activity line without its duty"; exit 1; fi
	@grep -q '^FAIL unparsed line [0-9]* of .*/activity.tcl: set "::so::activity(.*\.ENA)" {[-0-9.e+]*}$$' \
	    $(TEST_POWER)/unparsed.txt \
	  || { echo "power report failed for another reason on an activity line without its duty"; tail -3 $(TEST_POWER)/unparsed.txt; exit 1; }
	@grep '^FAIL' $(TEST_POWER)/unparsed.txt
	@echo "power report refuses an unparsed activity line"
	@$(call power_case,$(TEST_POWER)/not_a_number,power/instances.tsv,awk -f $(POWER_CASES)/power_not_a_number/leakage_nan.awk)
	@if $(call power_report,$(TEST_POWER)/not_a_number,$(TEST_POWER)/not_a_number.txt); then \
	  echo "power report passed a leakage of nan"; exit 1; fi
	@grep -q '^FAIL line [0-9]* of .*/instances.tsv holds nan, not a finite number$$' $(TEST_POWER)/not_a_number.txt \
	  || { echo "power report failed for another reason on a leakage of nan"; tail -3 $(TEST_POWER)/not_a_number.txt; exit 1; }
	@grep '^FAIL' $(TEST_POWER)/not_a_number.txt
	@echo "power report refuses a figure that is no number"

# Early and late clock arrival at every register clock pin, from the inputs of the clock insertion check at each
# corner, one corner a session: the check's skew beside the spreads of one analysis and the skew less the gap at
# the common pin, and the stages to the earliest and the latest register.
CLOCK_GAP_CORNERS ?= SS TT FF
CLOCK_GAP_SDC ?= constraints/bpu_func.sdc

# report at corner $(1) of netlist $(2) with parasitics $(3) and constraints $(4), written to $(5).txt and $(5).log
define clock_gap
GAP_CORNER=$(1) GAP_LEFS="$(REPORT_LEFS)" GAP_LIBS="$(CLOCK_LIBS_$(1))" GAP_NETLIST=$(2) GAP_SPEF=$(3) GAP_SDC=$(4) \
  GAP_OUT=$(5).txt $(REPORT_TIMER) flow/report_clock_gap.tcl > $(5).log 2>&1
endef

report-clock-gap:
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	$(foreach corner,$(CLOCK_GAP_CORNERS),\
	  rm -f $(REPORT_DIR)/clock_gap_$(GRADE)_$(corner).txt; \
	  { $(call clock_gap,$(corner),$(CLOCK_SIGNOFF)/layout/final.v,$(CLOCK_SIGNOFF)/parasitics/$(corner).spef,$(CLOCK_GAP_SDC),$(REPORT_DIR)/clock_gap_$(GRADE)_$(corner)); } \
	    && cat $(REPORT_DIR)/clock_gap_$(GRADE)_$(corner).txt && echo \
	    || { status=1; grep '^FAIL' $(REPORT_DIR)/clock_gap_$(GRADE)_$(corner).log || grep -v '^\[' $(REPORT_DIR)/clock_gap_$(GRADE)_$(corner).log | tail -5; };) \
	if [ $$status = 0 ]; then echo "clock gap report $(GRADE): written"; else echo "clock gap report $(GRADE): FAIL"; fi; exit $$status

# on the netlist of the clock insertion check's case: parasitics that are missing, a clock net left out of them
# and a clock buffer turned into an inverter must each fail the report
CLOCK_GAP_CASE = tests/cases/clock_insertion_long
TEST_CLOCK_GAP = $(REPORT_DIR)/test_clock_gap

# case $(1) of netlist $(2) and parasitics $(3), which must fail with the line $(4)
define clock_gap_case
	@if $(call clock_gap,SS,$(2),$(3),$(CLOCK_GAP_CASE)/bpu.sdc,$(TEST_CLOCK_GAP)/$(1)); then \
	  echo "clock gap report passed $(1)"; exit 1; fi
	@grep -qxF '$(4)' $(TEST_CLOCK_GAP)/$(1).log \
	  || { echo "clock gap report failed $(1) for another reason"; grep -v '^\[' $(TEST_CLOCK_GAP)/$(1).log | tail -5; exit 1; }
	@echo "clock gap report refuses $(1): $(4)"
endef

test-report-clock-gap:
	@rm -rf $(TEST_CLOCK_GAP) && mkdir -p $(TEST_CLOCK_GAP)
	@sed -f tests/cases/clock_gap_bare_net/edit.sed $(CLOCK_GAP_CASE)/bpu.spef > $(TEST_CLOCK_GAP)/bare_net.spef
	@sed -f tests/cases/clock_gap_inverter/edit.sed $(CLOCK_GAP_CASE)/bpu.v > $(TEST_CLOCK_GAP)/inverter.v
	@! cmp -s $(CLOCK_GAP_CASE)/bpu.spef $(TEST_CLOCK_GAP)/bare_net.spef && ! cmp -s $(CLOCK_GAP_CASE)/bpu.v $(TEST_CLOCK_GAP)/inverter.v \
	  || { echo "the edits of the clock gap cases change nothing"; exit 1; }
	$(call clock_gap_case,missing_spef,$(CLOCK_GAP_CASE)/bpu.v,$(TEST_CLOCK_GAP)/missing.spef,FAIL missing file $(TEST_CLOCK_GAP)/missing.spef)
	$(call clock_gap_case,bare_net,$(CLOCK_GAP_CASE)/bpu.v,$(TEST_CLOCK_GAP)/bare_net.spef,FAIL clock net drivers without parasitics (1): chain_3/Y)
	$(call clock_gap_case,inverter,$(TEST_CLOCK_GAP)/inverter.v,$(CLOCK_GAP_CASE)/bpu.spef,FAIL unparsed clock path: chain_4 (INVx2_ASAP7_75t_R) does not pass the rising edge on unchanged)

.PHONY: report-exceptions report-stages report-gap report-gap-session test-report-exceptions

REPORT_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
REPORT_DIR ?= $(BUILD)/reports
REPORT_NETLIST ?= $(BUILD)/6_final.v
REPORT_STA = sta -no_splash -threads 1 -exit
REPORT_TIMER = openroad -no_splash -no_init -threads 1 -exit
REPORT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(foreach shape,$(MACRO_SHAPES),$(PLATFORM_DIR)/lef/$(shape).lef)

# worst slack of the sign-off run (r19 for release 1.2), which the stage report must reproduce within 1 ps
REPORT_SETUP_REFERENCE_PS ?= 71.314
REPORT_HOLD_REFERENCE_PS ?= 9.323

# The timer drops the rising clock edge through the kit's clock gate when case analysis holds its test enable
# at 1 (mode shift), because of the condition on the gate's falling arc. The reports read copies without it.
REPORT_LIB_DIR = $(REPORT_DIR)/liberty
report_lib = $(if $(findstring _SEQ_,$(1)),$(REPORT_LIB_DIR)/$(notdir $(1)),$(1))
REPORT_SLOW_LIBS = $(foreach lib,$(SLOW_LIBS),$(call report_lib,$(lib))) $(MACRO_LIBS)
REPORT_FAST_LIBS = $(foreach lib,$(FAST_LIBS),$(call report_lib,$(lib))) $(MACRO_LIBS)
REPORT_FLOP_LIBS = $(foreach vt,LVT SLVT,$(REPORT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(REPORT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(REPORT_LIB_DIR)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new && mv $@.new $@

# exception coverage per mode at the slow corner
report-exceptions: $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS))
	@mkdir -p $(REPORT_DIR)
	@for mode in func shift; do \
	  REPORT_MODE=$$mode REPORT_NETLIST=$(REPORT_NETLIST) REPORT_SPEF=$(REPORT_SPEF_DIR)/SS.spef \
	    REPORT_LIBS="$(REPORT_SLOW_LIBS)" REPORT_OUT=$(REPORT_DIR)/exceptions_$$mode.txt \
	    $(REPORT_STA) flow/report_exceptions.tcl > $(REPORT_DIR)/exceptions_$$mode.log 2>&1 \
	    || { grep -v '^Warning' $(REPORT_DIR)/exceptions_$$mode.log | tail -5; exit 1; }; \
	done
	@cat $(REPORT_DIR)/exceptions_func.txt > $(REPORT_DIR)/exceptions.txt
	@echo >> $(REPORT_DIR)/exceptions.txt
	@cat $(REPORT_DIR)/exceptions_shift.txt >> $(REPORT_DIR)/exceptions.txt
	@grep -E '^(func|shift):' $(REPORT_DIR)/exceptions.txt

# worst setup at SS and hold at FF of each risk and pipeline stage in mode func
report-stages: $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS) $(REPORT_FAST_LIBS))
	@mkdir -p $(REPORT_DIR)
	@REPORT_CORNER=SS REPORT_REFERENCE_PS=$(REPORT_SETUP_REFERENCE_PS) REPORT_NETLIST=$(REPORT_NETLIST) \
	  REPORT_SPEF=$(REPORT_SPEF_DIR)/SS.spef REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(REPORT_SLOW_LIBS)" \
	  REPORT_OUT=$(REPORT_DIR)/stages_SS.txt $(REPORT_TIMER) flow/report_stages.tcl > $(REPORT_DIR)/stages_SS.log 2>&1 \
	  || { grep -v '^\[' $(REPORT_DIR)/stages_SS.log | tail -5; exit 1; }
	@REPORT_CORNER=FF REPORT_REFERENCE_PS=$(REPORT_HOLD_REFERENCE_PS) REPORT_NETLIST=$(REPORT_NETLIST) \
	  REPORT_SPEF=$(REPORT_SPEF_DIR)/FF.spef REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(REPORT_FAST_LIBS)" \
	  REPORT_OUT=$(REPORT_DIR)/stages_FF.txt $(REPORT_TIMER) flow/report_stages.tcl > $(REPORT_DIR)/stages_FF.log 2>&1 \
	  || { grep -v '^\[' $(REPORT_DIR)/stages_FF.log | tail -5; exit 1; }
	@cat $(REPORT_DIR)/stages_SS.txt > $(REPORT_DIR)/stages.txt
	@echo >> $(REPORT_DIR)/stages.txt
	@cat $(REPORT_DIR)/stages_FF.txt >> $(REPORT_DIR)/stages.txt
	@grep -E '^block worst|^within' $(REPORT_DIR)/stages.txt

# Worst setup of each risk and stage at a shorter clk period, on the routed block at SS, for the plan of the next
# speed grade. Each session writes a copy of the functional constraints into the report folder with the clk budgets
# at the new period's share and the resolve inputs either at that share or at their own budget, times it, and then
# tries the flavour policy on the netlist in memory. Nothing is written back.
REPORT_GAP_PERIOD_PS ?= 1000
REPORT_LEAKAGE_LIBS = $(call logic_libs,TT,$(LAYOUT_VTS)) \
  $(foreach vt,$(LAYOUT_VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

report-gap: $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS)) $(REPORT_FLOP_LIBS)
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/gap.txt $(REPORT_DIR)/gap_*
	@$(MAKE) --no-print-directory -j 2 $(REPORT_DIR)/gap_scaled.tsv $(REPORT_DIR)/gap_kept.tsv
	@REPORT_LEAKAGE_LIBS="$(REPORT_LEAKAGE_LIBS)" tclsh flow/report_gap_table.tcl \
	  $(REPORT_DIR)/gap_scaled.tsv $(REPORT_DIR)/gap_kept.tsv > $(REPORT_DIR)/gap.txt.new
	@mv $(REPORT_DIR)/gap.txt.new $(REPORT_DIR)/gap.txt
	@grep '^block worst' $(REPORT_DIR)/gap.txt

# one session for each resolve budget, both at once
$(REPORT_DIR)/gap_%.tsv: report-gap-session
	@REPORT_GAP_PERIOD_PS=$(REPORT_GAP_PERIOD_PS) REPORT_GAP_RESOLVE=$* REPORT_GAP_SDC=$(REPORT_DIR)/gap_$*.sdc \
	  REPORT_NETLIST=$(REPORT_NETLIST) REPORT_SPEF=$(REPORT_SPEF_DIR)/SS.spef REPORT_LEFS="$(REPORT_LEFS)" \
	  REPORT_LIBS="$(REPORT_SLOW_LIBS) $(REPORT_FLOP_LIBS)" REPORT_OUT=$@.new REPORT_SWAPS=$(REPORT_DIR)/gap_$*_swaps.txt \
	  $(REPORT_TIMER) flow/report_gap.tcl > $(REPORT_DIR)/gap_$*.log 2>&1 \
	  || { grep -v '^\[' $(REPORT_DIR)/gap_$*.log | tail -5; exit 1; }
	@mv $@.new $@

# a false path between two registers of clk must fail the exception report
test-report-exceptions: $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS))
	@mkdir -p $(REPORT_DIR)
	@if REPORT_MODE=func REPORT_SDC=tests/cases/exception_same_clock/bpu_func.sdc REPORT_NETLIST=$(REPORT_NETLIST) \
	    REPORT_SPEF=$(REPORT_SPEF_DIR)/SS.spef REPORT_LIBS="$(REPORT_SLOW_LIBS)" REPORT_OUT=$(REPORT_DIR)/test_exceptions.txt \
	    $(REPORT_STA) flow/report_exceptions.tcl > $(REPORT_DIR)/test_exceptions.log 2>&1; then \
	  echo "exception report passed a false path inside clk"; exit 1; fi
	@grep -q '^func: FAIL an exception covers a same-clock path: lifting the exceptions changes the clk to clk path ends' $(REPORT_DIR)/test_exceptions.txt \
	  || { echo "exception report failed for another reason"; tail -5 $(REPORT_DIR)/test_exceptions.log; exit 1; }
	@echo "exception report refuses a false path inside clk"

.PHONY: report-exceptions report-stages test-report-exceptions

REPORT_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
REPORT_DIR ?= $(BUILD)/reports
REPORT_NETLIST = $(BUILD)/6_final.v
REPORT_STA = sta -no_splash -threads 1 -exit

# worst slack of the sign-off run (r14 for release 1.0), which the stage report must reproduce within 3 ps
REPORT_SETUP_REFERENCE_PS ?= 47.667
REPORT_HOLD_REFERENCE_PS ?= 9.9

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
	  REPORT_SPEF=$(REPORT_SPEF_DIR)/SS.spef REPORT_LIBS="$(REPORT_SLOW_LIBS)" REPORT_OUT=$(REPORT_DIR)/stages_SS.txt \
	  $(REPORT_STA) flow/report_stages.tcl > $(REPORT_DIR)/stages_SS.log 2>&1 \
	  || { grep -v '^Warning' $(REPORT_DIR)/stages_SS.log | tail -5; exit 1; }
	@REPORT_CORNER=FF REPORT_REFERENCE_PS=$(REPORT_HOLD_REFERENCE_PS) REPORT_NETLIST=$(REPORT_NETLIST) \
	  REPORT_SPEF=$(REPORT_SPEF_DIR)/FF.spef REPORT_LIBS="$(REPORT_FAST_LIBS)" REPORT_OUT=$(REPORT_DIR)/stages_FF.txt \
	  $(REPORT_STA) flow/report_stages.tcl > $(REPORT_DIR)/stages_FF.log 2>&1 \
	  || { grep -v '^Warning' $(REPORT_DIR)/stages_FF.log | tail -5; exit 1; }
	@cat $(REPORT_DIR)/stages_SS.txt > $(REPORT_DIR)/stages.txt
	@echo >> $(REPORT_DIR)/stages.txt
	@cat $(REPORT_DIR)/stages_FF.txt >> $(REPORT_DIR)/stages.txt
	@grep -E '^block worst|^within' $(REPORT_DIR)/stages.txt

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

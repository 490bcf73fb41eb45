.PHONY: check-views test-check-views

# hand-off views against the routed block
# Each session is a target of its own, so that make -j 4 check-views runs four timers of one thread each.
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_MODEL_DIR ?= $(BUILD)/views
VIEWS_NETLIST ?= $(BUILD)/6_final.v
VIEWS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEWS_STA = sta -no_splash -threads 1 -exit
VIEWS_CORNERS = slow fast
VIEWS_SDC_MODES = func shift

# A model may be optimistic by at most this much on any arc, since the chip times the block's ports by it with no margin of its own.
VIEWS_OPTIMISM_PS ?= 1.0

views_spef_slow = SS
views_spef_fast = FF
views_libs_slow = $(SLOW_LIBS) $(MACRO_LIBS)
views_libs_fast = $(FAST_LIBS) $(MACRO_LIBS)

# the clock gate copies of the reports, which mode shift needs
views_report_libs_slow = $(REPORT_SLOW_LIBS)
views_report_libs_fast = $(REPORT_FAST_LIBS)

# arcs of mode func at corner $(2) into file $(1), of the model when $(3) names its Liberty, else of the block
views_arcs = VIEWS_STEP=arcs VIEWS_TOP=$(DESIGN_TOP) VIEWS_LIBS="$(views_libs_$(2))" \
  VIEWS_SDC=$(BUILD)/views_work/bpu_func_$(2).model.sdc VIEWS_NETLIST=$(VIEWS_NETLIST) \
  VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$(views_spef_$(2)).spef $(if $(3),VIEWS_MODEL=$(3)) VIEWS_OUT=$(1) \
  $(VIEWS_STA) flow/compare_views.tcl > $(basename $(1)).log 2>&1 \
  || { grep -E '^(FAIL|Error)' $(basename $(1)).log || tail -5 $(basename $(1)).log; exit 1; }

# table and verdict over folder $(1), report $(2), corners $(3), constraint modes $(4)
views_table = VIEWS_STEP=table VIEWS_TOP=$(DESIGN_TOP) VIEWS_CHECK_DIR=$(1) VIEWS_REPORT=$(2) VIEWS_CORNERS="$(3)" \
  VIEWS_SDC_MODES="$(4)" VIEWS_OPTIMISM_PS=$(VIEWS_OPTIMISM_PS) tclsh flow/compare_views.tcl

VIEWS_SESSIONS = $(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_CHECK_DIR)/arcs_block_$(corner).tsv $(VIEWS_CHECK_DIR)/arcs_model_$(corner).tsv \
  $(foreach mode,$(VIEWS_SDC_MODES),$(foreach constraints,source standalone,$(VIEWS_CHECK_DIR)/slack_$(mode)_$(corner)_$(constraints).tsv)))

# The SPEF view must be sign-off's extraction past its date, so that the block is timed on the layout of the views.
check-views: $(VIEWS_SESSIONS)
	@status=0; found=1; \
	$(call views_table,$(VIEWS_CHECK_DIR),$(VIEWS_CHECK_DIR)/views_check.txt,$(VIEWS_CORNERS),$(VIEWS_SDC_MODES)) || status=1; \
	for spef in $(VIEWS_MODEL_DIR)/bpu.spef $(VIEWS_SPEF_DIR)/SS.spef; do \
	  test -s $$spef || { echo "FAIL missing input $$spef"; found=0; status=1; }; \
	done; \
	if [ $$found = 1 ] && [ "$$(grep -v '^\*DATE' $(VIEWS_MODEL_DIR)/bpu.spef | sha256sum)" != \
	    "$$(grep -v '^\*DATE' $(VIEWS_SPEF_DIR)/SS.spef | sha256sum)" ]; then \
	  echo "FAIL the SPEF view differs from $(VIEWS_SPEF_DIR)/SS.spef"; status=1; fi; \
	exit $$status

$(VIEWS_CHECK_DIR)/arcs_block_%.tsv: FORCE
	@mkdir -p $(VIEWS_CHECK_DIR) && rm -f $@
	@$(call views_arcs,$@,$*)

$(VIEWS_CHECK_DIR)/arcs_model_%.tsv: FORCE
	@mkdir -p $(VIEWS_CHECK_DIR) && rm -f $@
	@$(call views_arcs,$@,$*,$(VIEWS_MODEL_DIR)/bpu_$*.lib)

# worst slack of each port group under the source or the standalone constraints of one mode and corner
views_slack_field = $(word $(1),$(subst _, ,$*))

$(VIEWS_CHECK_DIR)/slack_%.tsv: FORCE $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS) $(REPORT_FAST_LIBS))
	@mkdir -p $(VIEWS_CHECK_DIR) && rm -f $@
	@VIEWS_STEP=slack VIEWS_TOP=$(DESIGN_TOP) VIEWS_LIBS="$(views_report_libs_$(call views_slack_field,2))" \
	  VIEWS_SDC=$(if $(filter source,$(call views_slack_field,3)),constraints/bpu_$(call views_slack_field,1).sdc,$(VIEWS_MODEL_DIR)/bpu_$(call views_slack_field,1)_$(call views_slack_field,2).sdc) \
	  VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$(views_spef_$(call views_slack_field,2)).spef VIEWS_OUT=$@ \
	  VIEWS_LEFS="$(REPORT_LEFS)" $(REPORT_TIMER) flow/compare_views.tcl > $(basename $@).log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(basename $@).log || tail -5 $(basename $@).log; exit 1; }

# The check must refuse a slow model whose hold arc at lkp_valid reads 0 ps, a model without that arc, a model
# that keeps a setup arc at rst_n, a figure that does not parse and a missing session.
VIEWS_TEST_DIR = $(VIEWS_CHECK_DIR)/test
VIEWS_TEST_CASE = tests/cases/views_model_arcs

define views_expect_fail
	@if $(call views_table,$(VIEWS_TEST_DIR)/$(1),$(VIEWS_TEST_DIR)/$(1)/views_check.txt,slow,) \
	    > $(VIEWS_TEST_DIR)/$(1).log 2>&1; then \
	  echo "views check passed $(1)"; exit 1; fi
	@grep -qF '$(2)' $(VIEWS_TEST_DIR)/$(1).log \
	  || { echo "views check failed $(1) for another reason"; grep FAIL $(VIEWS_TEST_DIR)/$(1).log; exit 1; }
	@echo "views check refuses $(1): $$(grep -F '$(2)' $(VIEWS_TEST_DIR)/$(1).log)"
endef

test-check-views: $(VIEWS_CHECK_DIR)/arcs_block_slow.tsv
	@rm -rf $(VIEWS_TEST_DIR) && mkdir -p $(addprefix $(VIEWS_TEST_DIR)/,faster no_arc reset_arc unparsed missing)
	@sed -f $(VIEWS_TEST_CASE)/faster.sed $(VIEWS_MODEL_DIR)/bpu_slow.lib > $(VIEWS_TEST_DIR)/bpu_slow.lib
	@! cmp -s $(VIEWS_MODEL_DIR)/bpu_slow.lib $(VIEWS_TEST_DIR)/bpu_slow.lib \
	  || { echo "$(VIEWS_TEST_CASE)/faster.sed changed nothing"; exit 1; }
	@$(call views_arcs,$(VIEWS_TEST_DIR)/faster/arcs_model_slow.tsv,slow,$(VIEWS_TEST_DIR)/bpu_slow.lib)
	@sed -f $(VIEWS_TEST_CASE)/reset_arc.sed $(VIEWS_MODEL_DIR)/bpu_slow.lib > $(VIEWS_TEST_DIR)/reset_arc/bpu_slow.lib
	@! cmp -s $(VIEWS_MODEL_DIR)/bpu_slow.lib $(VIEWS_TEST_DIR)/reset_arc/bpu_slow.lib \
	  || { echo "$(VIEWS_TEST_CASE)/reset_arc.sed changed nothing"; exit 1; }
	@$(call views_arcs,$(VIEWS_TEST_DIR)/reset_arc/arcs_model_slow.tsv,slow,$(VIEWS_TEST_DIR)/reset_arc/bpu_slow.lib)
	@for case in faster no_arc reset_arc unparsed missing; do cp $< $(VIEWS_TEST_DIR)/$$case/; done
	@sed -f $(VIEWS_TEST_CASE)/no_arc.sed $(VIEWS_TEST_DIR)/faster/arcs_model_slow.tsv > $(VIEWS_TEST_DIR)/no_arc/arcs_model_slow.tsv
	@sed -f $(VIEWS_TEST_CASE)/unparsed.sed $(VIEWS_TEST_DIR)/faster/arcs_model_slow.tsv > $(VIEWS_TEST_DIR)/unparsed/arcs_model_slow.tsv
	$(call views_expect_fail,faster,FAIL slow: hold of lkp_valid$(comma) the model is optimistic by)
	$(call views_expect_fail,no_arc,FAIL slow: hold of lkp_valid has no arc in the model)
	$(call views_expect_fail,reset_arc,FAIL slow: the model times the asynchronous reset rst_n)
	$(call views_expect_fail,unparsed,arcs_model_slow.tsv: unparsed line)
	$(call views_expect_fail,missing,FAIL missing input $(VIEWS_TEST_DIR)/missing/arcs_model_slow.tsv)

.PHONY: views view-sessions check-views test-check-views

# hand-off views: GDS, abstract, netlist, parasitics, timing models of mode func at both corners, and standalone
# constraints of each grade, mode and corner
# Each session is a target of its own and takes one thread, so that make -j 4 views runs four at once.
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEWS_CORNERS = slow fast
VIEWS_SDC_MODES = func shift capture
VIEWS_TIMER = openroad -no_splash -no_init -threads 1 -exit

# The arcs of a model do not depend on the clk period, so both models are written from the constraints of the
# 1 GHz grade, and check-views compares them with the routed block at each grade.
# No model is written for mode capture. Its only arcs beyond those of func and shift start at scan_en, whose
# budget the capture constraints carry.
VIEWS_MODEL_GRADE = bpu_1000

views_period = $(let GRADE,$(1),$(GRADE_PERIOD_PS))
views_spef_dir = $(let GRADE,$(1),$(SIGNOFF_OUT))/parasitics
views_report_libs_slow = $(REPORT_SLOW_LIBS)
views_report_libs_fast = $(REPORT_FAST_LIBS)

VIEWS_SDC_FILES = $(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_DIR)/$(grade)_$(mode)_$(corner).sdc)))

views: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	@$(MAKE) --no-print-directory view-sessions
	cp $(BUILD)/6_final.gds $(VIEWS_DIR)/bpu.gds

view-sessions: THREADS = 1
view-sessions: $(VIEWS_SDC_FILES) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bpu_$(corner).lib)

$(VIEWS_WORK)/bpu.spef $(VIEWS_DIR)/bpu.spef $(VIEWS_DIR)/bpu.lef $(VIEWS_DIR)/bpu.v &:
	@echo "views: extraction, abstract and netlist"
	@BUILD_DIR=$(BUILD) VIEW_DIR=$(VIEWS_DIR) VIEW_WORK=$(VIEWS_WORK) VIEW_STEP=layout $(call PNR,$(LOGS)/7_views_layout) flow/views.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/7_views_layout.log; exit 1; }

# The 800 MHz files take the clk period from the recipe, which overrides the flow's.
define views_constraints
$(VIEWS_DIR)/$(1)_$(2)_$(3).sdc: $(VIEWS_WORK)/bpu.spef $(filter $(REPORT_LIB_DIR)/%,$(views_report_libs_$(3)))
	@echo "views: constraints of $(1), mode $(2), $(3) corner"
	@BUILD_DIR=$(BUILD) VIEW_DIR=$(VIEWS_DIR) VIEW_WORK=$(VIEWS_WORK) VIEW_STEP=constraints VIEW_GRADE=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
	  CLK_PERIOD_PS=$(call views_period,$(1)) VIEW_LIBS="$(views_report_libs_$(3))" VIEW_LEFS="$(REPORT_LEFS)" \
	  $(VIEWS_TIMER) flow/views.tcl > $(LOGS)/7_views_$(1)_$(2)_$(3).log 2>&1 \
	  || { grep -E '^Error' $(LOGS)/7_views_$(1)_$(2)_$(3).log || tail -30 $(LOGS)/7_views_$(1)_$(2)_$(3).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_constraints,$(grade),$(mode),$(corner))))))

$(VIEWS_DIR)/bpu_%.lib: $(VIEWS_DIR)/$(VIEWS_MODEL_GRADE)_func_%.sdc
	@echo "views: model at the $* corner"
	@BUILD_DIR=$(BUILD) VIEW_DIR=$(VIEWS_DIR) VIEW_WORK=$(VIEWS_WORK) VIEW_STEP=model VIEW_CORNER=$* VIEW_GRADE=$(VIEWS_MODEL_GRADE) \
	  $(call PNR,$(LOGS)/7_views_model_$*) flow/views.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/7_views_model_$*.log; exit 1; }

# hand-off views against the routed block, at each grade
# Each session is a target of its own, so that make -j 4 check-views runs four timers of one thread each.
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_NETLIST ?= $(BUILD)/6_final.v
VIEWS_STA = sta -no_splash -threads 1 -exit

# A model may be optimistic by at most this much on any arc, since the chip times the block's ports by it with no margin of its own.
VIEWS_OPTIMISM_PS ?= 1.0

# A standalone file may move the worst slack of a port group by at most this much from the source constraints.
VIEWS_SDC_BOUND_PS ?= 1.0

views_spef_slow = SS
views_spef_fast = FF
views_libs_slow = $(SLOW_LIBS) $(MACRO_LIBS)
views_libs_fast = $(FAST_LIBS) $(MACRO_LIBS)

# arcs of mode func at corner $(2) under the constraints of grade $(3) into file $(1), of the model when $(4)
# names its Liberty, else of the block
views_arcs = VIEWS_STEP=arcs VIEWS_TOP=$(DESIGN_TOP) VIEWS_LIBS="$(views_libs_$(2))" \
  VIEWS_SDC=$(VIEWS_WORK)/$(3)_func_$(2).model.sdc VIEWS_NETLIST=$(VIEWS_NETLIST) \
  VIEWS_SPEF=$(call views_spef_dir,$(3))/$(views_spef_$(2)).spef $(if $(4),VIEWS_MODEL=$(4)) VIEWS_OUT=$(1) \
  $(VIEWS_STA) flow/compare_views.tcl > $(basename $(1)).log 2>&1 \
  || { grep -E '^(FAIL|Error)' $(basename $(1)).log || tail -5 $(basename $(1)).log; exit 1; }

# worst slack of each port group under constraint file $(5), the source or the standalone one of grade $(2),
# mode $(3) and corner $(4), into file $(1)
views_slack = CLK_PERIOD_PS=$(call views_period,$(2)) VIEWS_STEP=slack VIEWS_TOP=$(DESIGN_TOP) \
  VIEWS_LIBS="$(views_report_libs_$(4))" VIEWS_SDC=$(5) VIEWS_NETLIST=$(VIEWS_NETLIST) \
  VIEWS_SPEF=$(call views_spef_dir,$(2))/$(views_spef_$(4)).spef VIEWS_OUT=$(1) VIEWS_LEFS="$(REPORT_LEFS)" \
  $(VIEWS_TIMER) flow/compare_views.tcl > $(basename $(1)).log 2>&1 \
  || { grep -E '^(FAIL|Error)' $(basename $(1)).log || tail -5 $(basename $(1)).log; exit 1; }

# table and verdict over folder $(1), report $(2), corners $(3), constraint modes $(4)
views_table = VIEWS_STEP=table VIEWS_TOP=$(DESIGN_TOP) VIEWS_CHECK_DIR=$(1) VIEWS_REPORT=$(2) VIEWS_CORNERS="$(3)" \
  VIEWS_SDC_MODES="$(4)" VIEWS_OPTIMISM_PS=$(VIEWS_OPTIMISM_PS) VIEWS_SDC_BOUND_PS=$(VIEWS_SDC_BOUND_PS) \
  tclsh flow/compare_views.tcl

define views_arc_sessions
$(VIEWS_CHECK_DIR)/$(1)/arcs_block_$(2).tsv: FORCE
	@mkdir -p $$(@D) && rm -f $$@
	@$$(call views_arcs,$$@,$(2),$(1))

$(VIEWS_CHECK_DIR)/$(1)/arcs_model_$(2).tsv: FORCE
	@mkdir -p $$(@D) && rm -f $$@
	@$$(call views_arcs,$$@,$(2),$(1),$(VIEWS_DIR)/bpu_$(2).lib)
endef

define views_slack_sessions
$(VIEWS_CHECK_DIR)/$(1)/slack_$(2)_$(3)_source.tsv: FORCE $(filter $(REPORT_LIB_DIR)/%,$(views_report_libs_$(3)))
	@mkdir -p $$(@D) && rm -f $$@
	@$$(call views_slack,$$@,$(1),$(2),$(3),constraints/bpu_$(2).sdc)

$(VIEWS_CHECK_DIR)/$(1)/slack_$(2)_$(3)_standalone.tsv: FORCE $(filter $(REPORT_LIB_DIR)/%,$(views_report_libs_$(3)))
	@mkdir -p $$(@D) && rm -f $$@
	@$$(call views_slack,$$@,$(1),$(2),$(3),$(VIEWS_DIR)/$(1)_$(2)_$(3).sdc)
endef

$(foreach grade,$(GRADES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_arc_sessions,$(grade),$(corner)))\
  $(foreach mode,$(VIEWS_SDC_MODES),$(eval $(call views_slack_sessions,$(grade),$(mode),$(corner))))))

VIEWS_CHECK_SESSIONS = $(foreach grade,$(GRADES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_CHECK_DIR)/$(grade)/arcs_block_$(corner).tsv $(VIEWS_CHECK_DIR)/$(grade)/arcs_model_$(corner).tsv \
  $(foreach mode,$(VIEWS_SDC_MODES),$(foreach constraints,source standalone,\
    $(VIEWS_CHECK_DIR)/$(grade)/slack_$(mode)_$(corner)_$(constraints).tsv))))

# The SPEF view must be sign-off's extraction past its date, so that the block is timed on the layout of the views.
check-views: $(VIEWS_CHECK_SESSIONS)
	@status=0; \
	$(foreach grade,$(GRADES),echo "grade $(grade)"; \
	  $(call views_table,$(VIEWS_CHECK_DIR)/$(grade),$(VIEWS_CHECK_DIR)/$(grade)/views_check.txt,$(VIEWS_CORNERS),$(VIEWS_SDC_MODES)) \
	  || status=1; \
	  spef=$(call views_spef_dir,$(grade))/SS.spef; \
	  if [ ! -s $(VIEWS_DIR)/bpu.spef ] || [ ! -s $$spef ]; then \
	    echo "FAIL missing input $(VIEWS_DIR)/bpu.spef or $$spef"; status=1; \
	  elif [ "$$(grep -v '^\*DATE' $(VIEWS_DIR)/bpu.spef | sha256sum)" != "$$(grep -v '^\*DATE' $$spef | sha256sum)" ]; then \
	    echo "FAIL the SPEF view differs from $$spef"; status=1; \
	  fi;) \
	exit $$status

# The check must refuse a slow model whose hold arc at lkp_valid reads 0 ps, a model without that arc, a model
# that keeps a setup arc at rst_n, a figure that does not parse, a missing session, a standalone file whose
# setup uncertainty at clk is 1.5 ps over that of the source constraints, and standalone capture files that
# have lost the input delays of scan_en against cfg_clk or the crossing bounds to the scan outputs.
VIEWS_TEST_DIR = $(VIEWS_CHECK_DIR)/test
VIEWS_TEST_CASE = tests/cases/views_model_arcs
VIEWS_TEST_SDC_CASE = tests/cases/views_standalone_sdc
VIEWS_TEST_GRADE_DIR = $(VIEWS_CHECK_DIR)/$(GRADE)

# case $(1) must fail with message $(2), over constraint modes $(3)
define views_expect_fail
	@if $(call views_table,$(VIEWS_TEST_DIR)/$(1),$(VIEWS_TEST_DIR)/$(1)/views_check.txt,slow,$(3)) \
	    > $(VIEWS_TEST_DIR)/$(1).log 2>&1; then \
	  echo "views check passed $(1)"; exit 1; fi
	@grep -qF '$(2)' $(VIEWS_TEST_DIR)/$(1).log \
	  || { echo "views check failed $(1) for another reason"; grep FAIL $(VIEWS_TEST_DIR)/$(1).log; exit 1; }
	@echo "views check refuses $(1): $$(grep -F '$(2)' $(VIEWS_TEST_DIR)/$(1).log)"
endef

test-check-views: $(addprefix $(VIEWS_TEST_GRADE_DIR)/,arcs_block_slow.tsv arcs_model_slow.tsv slack_func_slow_source.tsv \
  slack_capture_slow_source.tsv)
	@rm -rf $(VIEWS_TEST_DIR)
	@mkdir -p $(addprefix $(VIEWS_TEST_DIR)/,faster no_arc reset_arc unparsed missing uncertainty scan_en_one_clock crossing_bound)
	@sed -f $(VIEWS_TEST_CASE)/faster.sed $(VIEWS_DIR)/bpu_slow.lib > $(VIEWS_TEST_DIR)/bpu_slow.lib
	@! cmp -s $(VIEWS_DIR)/bpu_slow.lib $(VIEWS_TEST_DIR)/bpu_slow.lib \
	  || { echo "$(VIEWS_TEST_CASE)/faster.sed changed nothing"; exit 1; }
	@$(call views_arcs,$(VIEWS_TEST_DIR)/faster/arcs_model_slow.tsv,slow,$(GRADE),$(VIEWS_TEST_DIR)/bpu_slow.lib)
	@sed -f $(VIEWS_TEST_CASE)/reset_arc.sed $(VIEWS_DIR)/bpu_slow.lib > $(VIEWS_TEST_DIR)/reset_arc/bpu_slow.lib
	@! cmp -s $(VIEWS_DIR)/bpu_slow.lib $(VIEWS_TEST_DIR)/reset_arc/bpu_slow.lib \
	  || { echo "$(VIEWS_TEST_CASE)/reset_arc.sed changed nothing"; exit 1; }
	@$(call views_arcs,$(VIEWS_TEST_DIR)/reset_arc/arcs_model_slow.tsv,slow,$(GRADE),$(VIEWS_TEST_DIR)/reset_arc/bpu_slow.lib)
	@for case in faster no_arc reset_arc unparsed missing uncertainty scan_en_one_clock crossing_bound; do \
	  cp $< $(VIEWS_TEST_DIR)/$$case/; done
	@sed -f $(VIEWS_TEST_CASE)/no_arc.sed $(VIEWS_TEST_DIR)/faster/arcs_model_slow.tsv > $(VIEWS_TEST_DIR)/no_arc/arcs_model_slow.tsv
	@sed -f $(VIEWS_TEST_CASE)/unparsed.sed $(VIEWS_TEST_DIR)/faster/arcs_model_slow.tsv > $(VIEWS_TEST_DIR)/unparsed/arcs_model_slow.tsv
	@cp $(VIEWS_TEST_GRADE_DIR)/arcs_model_slow.tsv $(VIEWS_TEST_GRADE_DIR)/slack_func_slow_source.tsv $(VIEWS_TEST_DIR)/uncertainty/
	@sed -f $(VIEWS_TEST_SDC_CASE)/uncertainty.sed $(VIEWS_DIR)/$(GRADE)_func_slow.sdc > $(VIEWS_TEST_DIR)/uncertainty/func_slow.sdc
	@! cmp -s $(VIEWS_DIR)/$(GRADE)_func_slow.sdc $(VIEWS_TEST_DIR)/uncertainty/func_slow.sdc \
	  || { echo "$(VIEWS_TEST_SDC_CASE)/uncertainty.sed changed nothing"; exit 1; }
	@$(call views_slack,$(VIEWS_TEST_DIR)/uncertainty/slack_func_slow_standalone.tsv,$(GRADE),func,slow,$(VIEWS_TEST_DIR)/uncertainty/func_slow.sdc)
	@for case in scan_en_one_clock crossing_bound; do \
	  cp $(VIEWS_TEST_GRADE_DIR)/arcs_model_slow.tsv $(VIEWS_TEST_GRADE_DIR)/slack_capture_slow_source.tsv $(VIEWS_TEST_DIR)/$$case/; \
	  sed -f $(VIEWS_TEST_SDC_CASE)/$$case.sed $(VIEWS_DIR)/$(GRADE)_capture_slow.sdc > $(VIEWS_TEST_DIR)/$$case/capture_slow.sdc; \
	  ! cmp -s $(VIEWS_DIR)/$(GRADE)_capture_slow.sdc $(VIEWS_TEST_DIR)/$$case/capture_slow.sdc \
	    || { echo "$(VIEWS_TEST_SDC_CASE)/$$case.sed changed nothing"; exit 1; }; \
	done
	@$(call views_slack,$(VIEWS_TEST_DIR)/scan_en_one_clock/slack_capture_slow_standalone.tsv,$(GRADE),capture,slow,$(VIEWS_TEST_DIR)/scan_en_one_clock/capture_slow.sdc)
	@$(call views_slack,$(VIEWS_TEST_DIR)/crossing_bound/slack_capture_slow_standalone.tsv,$(GRADE),capture,slow,$(VIEWS_TEST_DIR)/crossing_bound/capture_slow.sdc)
	$(call views_expect_fail,faster,FAIL slow: hold of lkp_valid$(comma) the model is optimistic by,)
	$(call views_expect_fail,no_arc,FAIL slow: hold of lkp_valid has no arc in the model,)
	$(call views_expect_fail,reset_arc,FAIL slow: the model times the asynchronous reset rst_n,)
	$(call views_expect_fail,unparsed,arcs_model_slow.tsv: unparsed line,)
	$(call views_expect_fail,missing,FAIL missing input $(VIEWS_TEST_DIR)/missing/arcs_model_slow.tsv,)
	$(call views_expect_fail,uncertainty,FAIL func slow: lkp max$(comma) the standalone constraints move the worst slack by -1.,func)
	$(call views_expect_fail,scan_en_one_clock,FAIL capture slow: scan_en_cfg_clk min has no path under the standalone constraints,capture)
	$(call views_expect_fail,crossing_bound,FAIL capture slow: scan_out max$(comma) the standalone constraints move the worst slack by +,capture)

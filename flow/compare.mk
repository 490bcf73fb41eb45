.PHONY: report-slack-compare test-slack-compare test-slack-compare-report

# endpoint slacks of two layouts of one grade, setup at SS and hold at FF, with the nets of a metal-only change
# Every timer session is a target of its own and takes one thread, and the rule runs four at once.
COMPARE_BEFORE ?= build/signoff/$(GRADE)
COMPARE_AFTER ?= build/signoff/$(GRADE)-change
COMPARE_NETS ?= $(BUILD)/reports/change_nets.txt
COMPARE_MODES ?= func shift capture
COMPARE_BOUND_PS ?= 1.0
COMPARE_JOBS ?= 4
COMPARE_DIR ?= $(REPORT_DIR)/slack_compare_$(GRADE)
COMPARE_PYTHON ?= python3
COMPARE_TIMER = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) openroad -no_splash -no_init -threads 1 -exit
COMPARE_CORNERS = SS FF

compare_layout_before = $(COMPARE_BEFORE)
compare_layout_after = $(COMPARE_AFTER)
compare_libs_SS = $(REPORT_SLOW_LIBS)
compare_libs_FF = $(REPORT_FAST_LIBS)
compare_sessions = $(foreach side,before after,$(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS),\
  $(COMPARE_DIR)/$(side)_$(mode)_$(corner).$(1))))
compare_options = --list $(COMPARE_NETS) --dir $(COMPARE_DIR) --before $(COMPARE_BEFORE) --after $(COMPARE_AFTER) \
  --modes "$(COMPARE_MODES)" --period $(GRADE_PERIOD_PS) --bound $(COMPARE_BOUND_PS)

# session of step $(1) on layout $(2) in mode $(3) at corner $(4), into file $(5)
compare_session = COMPARE_STEP=$(1) COMPARE_LAYOUT=$(compare_layout_$(2)) COMPARE_MODE=$(3) COMPARE_CORNER=$(4) \
  COMPARE_OUT=$(5) COMPARE_NET_NAMES=$(COMPARE_DIR)/nets.txt COMPARE_QUERY=$(COMPARE_DIR)/$(3)_$(4).query \
  REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(compare_libs_$(4))" \
  $(COMPARE_TIMER) flow/compare_slack.tcl > $(basename $(5)).$(1).log 2>&1 \
  || { echo "$(2) layout, mode $(3), $(4) corner:"; grep -E '^(FAIL|Error)' $(basename $(5)).$(1).log \
       || tail -5 $(basename $(5)).$(1).log; exit 1; }

define compare_targets
$(COMPARE_DIR)/$(1)_$(2)_$(3).ends: FORCE $(filter $(REPORT_LIB_DIR)/%,$(compare_libs_$(3)))
	@rm -f $$@
	@$$(call compare_session,ends,$(1),$(2),$(3),$$@)

$(COMPARE_DIR)/$(1)_$(2)_$(3).paths: FORCE
	@rm -f $$@
	@$$(call compare_session,paths,$(1),$(2),$(3),$$@)
endef
$(foreach side,before after,$(foreach mode,func shift capture,$(foreach corner,$(COMPARE_CORNERS),\
  $(eval $(call compare_targets,$(side),$(mode),$(corner))))))

# Slacks of every endpoint first, then the worst paths of the endpoints that moved and through the change nets,
# then the report. The last line of the report is the verdict.
report-slack-compare: $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS) $(REPORT_FAST_LIBS))
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	@$(COMPARE_PYTHON) flow/compare_slack.py nets --list $(COMPARE_NETS) --out $(COMPARE_DIR)/nets.txt
	@$(MAKE) --no-print-directory -j $(COMPARE_JOBS) $(call compare_sessions,ends) \
	  || { echo "slack comparison: FAIL (cannot compare)"; exit 1; }
	@$(COMPARE_PYTHON) flow/compare_slack.py query $(compare_options)
	@$(MAKE) --no-print-directory -j $(COMPARE_JOBS) $(call compare_sessions,paths) \
	  || { echo "slack comparison: FAIL (cannot compare)"; exit 1; }
	@$(COMPARE_PYTHON) flow/compare_slack.py report $(compare_options) --grade $(GRADE) \
	  --out $(COMPARE_DIR)/slack_compare_$(GRADE).txt --table $(COMPARE_DIR)/slack_compare_$(GRADE).tsv

# The layout must pass against itself with no change net. A copy of it with 20 fF more on two nets and 2 fF of
# new coupling between two others must fail with an empty change list, naming the coupling's victim prd_tag[0]
# at both corners, and must pass once the three changed nets are listed, with change paths and the coupling's
# victims. The report must then refuse a session with a slack that does not parse, a session without its end
# line and a change list with an unknown kind. The case finds its nets by the output pins of registers named in
# the RTL, so any signed-off layout of the block can serve. Mode func only, to keep the run short.
# Endpoints moved by the slew at a side input are counted but not required, because on the layout of release 2.2
# the case moves only two of them, and by little more than the bound. The hand-written case of
# test-slack-compare-report holds that rule instead.
COMPARE_CASE = tests/cases/slack_moved
SLACK_REPORT_CASE = tests/cases/slack_report
TEST_COMPARE = $(REPORT_DIR)/test_slack_compare_$(GRADE)
TEST_COMPARE_LAYOUT = $(TEST_COMPARE)/changed

# case $(1) of the listed comparison, with file $(2) derived by script $(3), must fail with message $(4)
define compare_expect_fail
	@rm -rf $(TEST_COMPARE)/$(1) && cp -r $(TEST_COMPARE)/listed $(TEST_COMPARE)/$(1)
	@cp $(TEST_COMPARE)/change_nets.txt $(TEST_COMPARE)/$(1)/change_nets.txt
	@sed -f $(SLACK_REPORT_CASE)/$(3) $(TEST_COMPARE)/$(1)/$(2) > $(TEST_COMPARE)/$(1)/$(2).new && mv $(TEST_COMPARE)/$(1)/$(2).new $(TEST_COMPARE)/$(1)/$(2)
	@if $(COMPARE_PYTHON) flow/compare_slack.py report --list $(TEST_COMPARE)/$(1)/change_nets.txt --dir $(TEST_COMPARE)/$(1) \
	    --before $(COMPARE_BEFORE) --after $(TEST_COMPARE_LAYOUT) --modes func --period $(GRADE_PERIOD_PS) \
	    --bound $(COMPARE_BOUND_PS) --grade $(GRADE) --out $(TEST_COMPARE)/$(1)/report.txt --table $(TEST_COMPARE)/$(1)/report.tsv \
	    > $(TEST_COMPARE)/$(1).log 2>&1; then \
	  echo "slack comparison passed $(1)"; exit 1; fi
	@grep -qF '$(4)' $(TEST_COMPARE)/$(1).log && grep -qx 'slack comparison: FAIL (cannot compare)' $(TEST_COMPARE)/$(1).log \
	  || { echo "slack comparison failed $(1) for another reason"; cat $(TEST_COMPARE)/$(1).log; exit 1; }
	@echo "slack comparison refuses $(1): $$(grep -F '$(4)' $(TEST_COMPARE)/$(1).log | cut -c1-160)"
endef

test_compare = $(MAKE) --no-print-directory report-slack-compare COMPARE_MODES=func COMPARE_AFTER=$(1) \
  COMPARE_NETS=$(2) COMPARE_DIR=$(TEST_COMPARE)/$(3) > $(TEST_COMPARE)/$(3).log 2>&1

test-slack-compare:
	@rm -rf $(TEST_COMPARE) && mkdir -p $(TEST_COMPARE_LAYOUT)/layout $(TEST_COMPARE_LAYOUT)/parasitics
	@test -f $(COMPARE_BEFORE)/layout/final.v || { echo "no layout $(COMPARE_BEFORE)/layout/final.v to derive the case from"; exit 1; }
	@ln -s $(abspath $(COMPARE_BEFORE))/layout/final.v $(TEST_COMPARE_LAYOUT)/layout/final.v
	@for corner in $(COMPARE_CORNERS); do \
	  awk -f $(COMPARE_CASE)/change_nets.awk -v list=$(TEST_COMPARE)/change_nets.txt \
	    $(COMPARE_BEFORE)/parasitics/$$corner.spef $(COMPARE_BEFORE)/parasitics/$$corner.spef \
	    > $(TEST_COMPARE_LAYOUT)/parasitics/$$corner.spef || exit 1; \
	done
	@: > $(TEST_COMPARE)/no_change.txt
	@if ! $(call test_compare,$(COMPARE_BEFORE),$(TEST_COMPARE)/no_change.txt,same); then \
	  echo "slack comparison failed the layout against itself"; grep FAIL $(TEST_COMPARE)/same.log; exit 1; fi
	@grep -q '^  largest move +0.00 ps at .*; moved by more than $(COMPARE_BOUND_PS) ps: 0 (change paths 0, side inputs 0, port reference 0, coupling victims 0, failing 0)$$' $(TEST_COMPARE)/same.log \
	  || { echo "slack comparison moved an endpoint of the layout against itself"; cat $(TEST_COMPARE)/same.log; exit 1; }
	@echo "slack comparison passes the layout against itself: $$(grep -c '^  largest move +0.00 ps' $(TEST_COMPARE)/same.log) sections, every move 0.00 ps"
	@if $(call test_compare,$(TEST_COMPARE_LAYOUT),$(TEST_COMPARE)/no_change.txt,unlisted); then \
	  echo "slack comparison passed a changed layout with no change net"; exit 1; fi
	@grep -q '^slack comparison: FAIL ([0-9]* endpoints)$$' $(TEST_COMPARE)/unlisted.log \
	  && grep -q '^FAIL mode func, SS corner, setup: prd_tag\[0\] moved by -[0-9.]* ps with no changed net on its path$$' \
	    $(TEST_COMPARE)/unlisted/slack_compare_$(GRADE).txt \
	  && grep -q '^FAIL mode func, FF corner, hold: prd_tag\[0\] moved by +[0-9.]* ps with no changed net on its path$$' \
	    $(TEST_COMPARE)/unlisted/slack_compare_$(GRADE).txt \
	  || { echo "slack comparison failed the changed layout for another reason"; grep FAIL $(TEST_COMPARE)/unlisted.log; exit 1; }
	@echo "slack comparison refuses the changed layout with no change net: $$(grep '^slack comparison:' $(TEST_COMPARE)/unlisted.log)"
	@grep '^FAIL mode func, .* prd_tag\[0\] moved' $(TEST_COMPARE)/unlisted/slack_compare_$(GRADE).txt
	@if ! $(call test_compare,$(TEST_COMPARE_LAYOUT),$(TEST_COMPARE)/change_nets.txt,listed); then \
	  echo "slack comparison failed the changed layout with its change nets"; grep FAIL $(TEST_COMPARE)/listed.log; exit 1; fi
	@for verdict in 'change path' 'coupling victim'; do \
	  grep -q "  $$verdict: " $(TEST_COMPARE)/listed/slack_compare_$(GRADE).txt \
	    || { echo "slack comparison passed the changed layout with no $$verdict"; exit 1; }; \
	done
	@echo "slack comparison passes the changed layout with its change nets:"
	@grep '^  largest move' $(TEST_COMPARE)/listed.log
	$(call compare_expect_fail,unparsed_slack,after_func_SS.ends,unparsed_slack.sed,FAIL unparsed line in $(TEST_COMPARE)/unparsed_slack/after_func_SS.ends: endpoint )
	$(call compare_expect_fail,no_end,before_func_FF.paths,no_end.sed,FAIL $(TEST_COMPARE)/no_end/before_func_FF.paths stops before its end line)
	$(call compare_expect_fail,unknown_kind,change_nets.txt,unknown_kind.sed,FAIL unparsed line 1 of $(TEST_COMPARE)/unknown_kind/change_nets.txt: rerouted )

# The report step alone on the small case of hand-written sessions, which needs no layout, so that CI runs it.
# The case must pass with a change path, a side input, a port path and a change endpoint, and the report must
# refuse a session with a slack that does not parse, a session without its end line and a change list with an
# unknown kind.
TEST_SLACK_REPORT = $(REPORT_DIR)/test_slack_compare_report

# report on the sessions in folder $(1), its log in $(1).log
slack_report = $(COMPARE_PYTHON) flow/compare_slack.py report --list $(1)/change_nets.txt --dir $(1) \
  --before $(SLACK_REPORT_CASE)/before --after $(SLACK_REPORT_CASE)/after --modes func --period 1000 \
  --bound 1.0 --grade bpu_1000 --out $(1)/report.txt --table $(1)/report.tsv > $(1).log 2>&1

# case $(1), the good case with file $(2) edited by script $(3), must fail with message $(4)
define slack_report_refuses
	@rm -rf $(TEST_SLACK_REPORT)/$(1) && cp -r $(SLACK_REPORT_CASE) $(TEST_SLACK_REPORT)/$(1)
	@sed -f $(SLACK_REPORT_CASE)/$(3) $(SLACK_REPORT_CASE)/$(2) > $(TEST_SLACK_REPORT)/$(1)/$(2)
	@if $(call slack_report,$(TEST_SLACK_REPORT)/$(1)); then echo "slack comparison passed $(1)"; exit 1; fi
	@grep -qF '$(4)' $(TEST_SLACK_REPORT)/$(1).log && grep -qx 'slack comparison: FAIL (cannot compare)' $(TEST_SLACK_REPORT)/$(1).log \
	  || { echo "slack comparison failed $(1) for another reason"; cat $(TEST_SLACK_REPORT)/$(1).log; exit 1; }
	@echo "slack comparison refuses $(1): $$(grep -F '$(4)' $(TEST_SLACK_REPORT)/$(1).log)"
endef

test-slack-compare-report:
	@rm -rf $(TEST_SLACK_REPORT) && mkdir -p $(TEST_SLACK_REPORT)
	@cp -r $(SLACK_REPORT_CASE) $(TEST_SLACK_REPORT)/good
	@$(call slack_report,$(TEST_SLACK_REPORT)/good) \
	  || { echo "slack comparison refused the good case"; cat $(TEST_SLACK_REPORT)/good.log; exit 1; }
	@grep -qx '  largest move -32.10 ps at u_record.entry\[7\].low_confidence$$_DFF_P_/D; moved by more than 1.0 ps: 3 (change paths 1, side inputs 1, port reference 1, coupling victims 0, failing 0)' \
	    $(TEST_SLACK_REPORT)/good.log \
	  && grep -qx '  largest move -24.20 ps at u_record.entry\[7\].low_confidence$$_DFF_P_/D; moved by more than 1.0 ps: 1 (change paths 1, side inputs 0, port reference 0, coupling victims 0, failing 0)' \
	    $(TEST_SLACK_REPORT)/good.log \
	  && [ "$$(grep -c 'change endpoint on eco_flag_enable' $(TEST_SLACK_REPORT)/good/report.txt)" = 2 ] \
	  && [ "$$(tail -1 $(TEST_SLACK_REPORT)/good.log)" = "slack comparison: pass" ] \
	  || { echo "slack comparison passed the good case otherwise than expected"; cat $(TEST_SLACK_REPORT)/good.log; exit 1; }
	@echo "slack comparison passes the good case:"; grep -E '^  largest move|^slack comparison' $(TEST_SLACK_REPORT)/good.log
	$(call slack_report_refuses,unparsed_slack,after_func_SS.ends,unparsed_slack.sed,FAIL unparsed line in $(TEST_SLACK_REPORT)/unparsed_slack/after_func_SS.ends: endpoint )
	$(call slack_report_refuses,no_end,before_func_FF.paths,no_end.sed,FAIL $(TEST_SLACK_REPORT)/no_end/before_func_FF.paths stops before its end line)
	$(call slack_report_refuses,unknown_kind,change_nets.txt,unknown_kind.sed,FAIL unparsed line 1 of $(TEST_SLACK_REPORT)/unknown_kind/change_nets.txt: rerouted )

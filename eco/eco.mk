# release 2.2: the metal-only change on the routed layout of release 2.1
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/*.sv))

# final DEF of release 2.1 (run r31), the start of the change
RELEASE_2_1_DEF = build/bpu/6_final.def
RELEASE_2_1_SHA256 = 6b482cf1e8f551c254cc956405ce9cc36fdeb1541b0c8771fad8a344ed36c0f0

.PHONY: eco-sources eco-base report-change-survey

# sources of release 2.2: a copy of the frozen RTL and bench with the patches applied, made again whenever the
# content of either changes
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: FORCE
	@mkdir -p $(ECO_SRC)
	@sha256sum $(ECO_BASE_FILES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; rm $@.new; exit 1; }; \
	  done && mv $@.new $@; fi

# the start: the final layout of release 2.1, rebuilt from the frozen sources and checked by its checksum
eco-base: $(ECO_BUILD)/base.sha256

$(ECO_BUILD)/base.sha256: build/bpu/6_final.odb
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(RELEASE_2_1_DEF) | cut -d' ' -f1 > $@.new
	@if [ "$$(cat $@.new)" != $(RELEASE_2_1_SHA256) ]; then \
	  echo "$(RELEASE_2_1_DEF) is not the final layout of release 2.1: its SHA-256 is $$(cat $@.new)"; \
	  rm -f $@.new; exit 1; fi
	@mv $@.new $@
	@echo "release 2.1 final layout: $(RELEASE_2_1_DEF) matches run r31"

# slack of the paths that the change enters and the free spares near them, on the layout of release 2.1 with its
# sign-off extraction at 1 GHz
SURVEY_SIGNOFF ?= build/signoff/bpu_1000

report-change-survey: $(ECO_BUILD)/base.sha256 $(filter $(REPORT_LIB_DIR)/%,$(REPORT_SLOW_LIBS) $(REPORT_FAST_LIBS))
	@mkdir -p $(ECO_BUILD)/reports
	@SURVEY_DEF=$(RELEASE_2_1_DEF) SURVEY_SPEF_DIR=$(SURVEY_SIGNOFF)/parasitics SURVEY_LEFS="$(REPORT_LEFS)" \
	  SURVEY_SLOW_LIBS="$(REPORT_SLOW_LIBS)" SURVEY_FAST_LIBS="$(REPORT_FAST_LIBS)" CLK_PERIOD_PS=1000 \
	  SURVEY_OUT=$(ECO_BUILD)/reports/change_survey.txt openroad -no_splash -threads 1 -exit flow/change_survey.tcl \
	  > $(ECO_BUILD)/reports/change_survey.log 2>&1 || { grep -v '^\[' $(ECO_BUILD)/reports/change_survey.log | tail -5; exit 1; }
	@cat $(ECO_BUILD)/reports/change_survey.txt

# the change on release 2.1's routed database, the route of its nets alone, and the changed layout, which the
# base flow's extraction and GDS then take as its repaired layout
ifeq ($(BUILD),$(ECO_BUILD))
CHANGE_START = build/bpu/6_final.odb
CHANGE_SPARE_TABLE = build/bpu/reports/spares.tsv

$(eval $(call stamp,change,threads $(THREADS),$(ECO_BUILD)/base.sha256 $(CHANGE_SPARE_TABLE) $(FLOW_COMMON) flow/change.tcl flow/change_points.tcl))
$(eval $(call stamp,change_route,threads $(THREADS),$(ECO_BUILD)/7_1_change.odb $(FLOW_COMMON) flow/change_route.tcl))
$(eval $(call stamp,change_finish,threads $(THREADS),$(ECO_BUILD)/7_1_change.def $(ECO_BUILD)/7_2_route_scratch.def $(FLOW_COMMON) flow/change_finish.tcl))

$(ECO_BUILD)/7_1_change.odb: $(STAMPS)/change.sum
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD) CHANGE_START=$(CHANGE_START) CHANGE_SPARE_TABLE=$(CHANGE_SPARE_TABLE) \
	  $(call PNR,$(LOGS)/7_1_change) flow/change.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/7_1_change.log; exit 1; }
	@grep '^change' $(LOGS)/7_1_change.log

$(ECO_BUILD)/7_1_change.def: $(ECO_BUILD)/7_1_change.odb ;

$(ECO_BUILD)/7_2_route_scratch.def: $(STAMPS)/change_route.sum
	BUILD_DIR=$(BUILD) $(call PNR,$(LOGS)/7_2_route) flow/change_route.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/7_2_route.log; exit 1; }
	@grep '^change' $(LOGS)/7_2_route.log

$(ECO_BUILD)/5_5_eco.odb: $(STAMPS)/change_finish.sum
	BUILD_DIR=$(BUILD) CHANGE_START_DEF=$(RELEASE_2_1_DEF) $(call PNR,$(LOGS)/7_3_finish) flow/change_finish.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/7_3_finish.log; exit 1; }
	@grep '^change' $(LOGS)/7_3_finish.log
endif

# release 2.2 is the product: its layout, sign-off and views; release 2.1 stays buildable from the same sources
ifneq ($(BUILD),$(ECO_BUILD))
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD)

.PHONY: eco-synth eco-layout eco-equivalence signoff views check-views signoff-2.1 views-2.1 check-views-2.1

eco-synth: eco-sources
	@$(ECO_MAKE) synth

eco-layout: build/bpu/6_final.gds eco-base eco-synth
	@$(ECO_MAKE) gds

# the changed netlist against the changed RTL, by way of the changed RTL's own synthesis: the RTL against
# that netlist, and that netlist against the changed layout's
eco-equivalence: eco-layout
	@$(ECO_MAKE) synth-equivalence layout-equivalence

signoff: eco-layout
	@$(ECO_MAKE) layout-signoff

views: eco-layout
	@$(ECO_MAKE) layout-views

check-views: eco-layout
	@$(ECO_MAKE) layout-check-views

signoff-2.1:
	@$(MAKE) --no-print-directory layout-signoff

views-2.1:
	@$(MAKE) --no-print-directory layout-views

check-views-2.1:
	@$(MAKE) --no-print-directory layout-check-views
endif

# The spare flip-flop that holds the new CONTROL bit keeps its spare's name in the layout. The proofs read a
# copy of the netlist in which it carries the RTL register's name.
ifeq ($(BUILD),$(ECO_BUILD))
FINAL_EQUIV_SED = $(ECO_BUILD)/eq_names.sed

$(ECO_BUILD)/eq_names.sed: $(ECO_BUILD)/5_5_eco.odb
	@awk '$$1 == "register" { printf "s/ %s / \\\\u_regs.train_mispredict_only$$_DFFE_PP_  /\n", $$3; found = 1 } \
	  END { exit !found }' $(ECO_BUILD)/reports/change_places.txt > $@ || { rm -f $@; echo "no register in the change's places"; exit 1; }
endif

# the changed block with the spares and wiring of the change drawn over faint cells
runs/bpu_change.png: $(ECO_BUILD)/6_final.odb flow/picture_change.py
	PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_LEFS="$(KLAYOUT_LEFS)" \
	  PICTURE_NETS=$(ECO_BUILD)/reports/change_nets.txt PICTURE_SPARES=$(ECO_BUILD)/reports/change_spares.txt \
	  $(PYTHON_EXE) flow/picture_change.py > $(ECO_BUILD)/logs/picture_change.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/logs/picture_change.log; exit 1; }

# every endpoint's slack on the changed layout against release 2.1's, at both grades, with the sign-off
# extraction of each layout; the extraction of release 2.1 serves both grades
ifeq ($(BUILD),$(ECO_BUILD))
BASE_SIGNOFF = build/signoff/base-2.1

.PHONY: compare-with-2.1

compare-with-2.1:
	@signoff run signoff/bpu_1000.toml --only parasitics -j $(THREADS) --out $(BASE_SIGNOFF) > $(BASE_SIGNOFF).txt 2>&1 \
	  || { tail -5 $(BASE_SIGNOFF).txt; exit 1; }
	@grep -q '^PASS  parasitics' $(BASE_SIGNOFF).txt || { tail -5 $(BASE_SIGNOFF).txt; exit 1; }
	@status=0; for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory report-slack-compare GRADE=$$grade COMPARE_BEFORE=$(BASE_SIGNOFF) \
	    COMPARE_AFTER=build/signoff/$$grade-eco > $(LOGS)/slack_compare_$$grade.log 2>&1 || status=1; \
	  tail -1 $(LOGS)/slack_compare_$$grade.log | sed "s/^/$$grade: /"; \
	done; exit $$status
endif

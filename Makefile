include flow/config.mk
include tools/tools.mk

BUILD ?= build/bpu

RTL_DIR ?= rtl
TB_DIR ?= tb
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
SIGNOFF_SDC_DIR = /opt/signoff

export DESIGN_TOP PLATFORM_DIR TECH_LEF CELL_LEFS SYNTH_LIBS SLOW_LIBS FAST_LIBS MACRO_LIBS DONT_USE_CELLS
export THREADS SYNTH_EFFORT RTL_FILES SIGNOFF_SDC_DIR CLK_PERIOD_PS

.PHONY: all synth floorplan place cts route flavours eco final gds views ir ci-flow check-floorplan early FORCE \
        test-floorplan-check test-stray-macro signoff check-slvt check-floorplan-final test-slvt-check \
        test-floorplan-start power-sources report-scan-enable \
        test-report-scan-enable
.DELETE_ON_ERROR:

all: place

# content stamps
# A stage reruns when the checksums of its inputs change; dates alone never rebuild it. The layout stages
# also rerun for another thread count, since their results repeat exactly only at a fixed one.
define stamp
$(STAMPS)/$(1).sum: $(3) FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON = flow/config.mk flow/settings.tcl flow/setup.tcl tools/tools.mk
SDC_FILES = constraints/bpu_func.sdc constraints/bpu_shift.sdc

$(eval $(call stamp,synth,period $(CLK_PERIOD_PS) $(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(SYNTH_EFFORT),$(RTL_FILES) tools/synth.tcl constraints/bpu_func.sdc flow/config.mk))
$(eval $(call stamp,floorplan,threads $(THREADS) period $(CLK_PERIOD_PS),$(BUILD)/synth/synth.v $(FLOW_COMMON) $(SDC_FILES) flow/floorplan.tcl flow/pin_plan.tcl flow/scan.tcl flow/pdn.tcl))
$(eval $(call stamp,place,threads $(THREADS) period $(CLK_PERIOD_PS),$(BUILD)/2_floorplan.odb $(FLOW_COMMON) $(SDC_FILES) flow/place.tcl flow/regions.tcl flow/spares.tcl flow/spare_groups.tcl flow/scan.tcl))
$(eval $(call stamp,cts,threads $(THREADS) period $(CLK_PERIOD_PS),$(BUILD)/3_place.odb $(FLOW_COMMON) $(SDC_FILES) flow/cts.tcl))
$(eval $(call stamp,route,threads $(THREADS) period $(CLK_PERIOD_PS),$(BUILD)/4_cts.odb $(FLOW_COMMON) $(SDC_FILES) flow/route.tcl))
$(eval $(call stamp,flavours,threads $(THREADS) period $(CLK_PERIOD_PS),$(BUILD)/5_3_fill.odb $(FLOW_COMMON) $(SDC_FILES) flow/flavours.tcl))
$(eval $(call stamp,eco,threads $(THREADS) period $(CLK_PERIOD_PS),$(BUILD)/5_4_flavours.odb $(FLOW_COMMON) $(SDC_FILES) flow/eco.tcl))
$(eval $(call stamp,final,threads $(THREADS) period $(CLK_PERIOD_PS),$(BUILD)/5_5_eco.odb $(FLOW_COMMON) $(SDC_FILES) flow/final.tcl))

# synthesis
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/synth.v: $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory check-macro-list
	@mkdir -p $(BUILD)/synth $(LOGS)
	SYNTH_DIR=$(BUILD)/synth SYNTH_SDC=constraints/bpu_func.sdc \
	  $(call SYNTH,$(LOGS)/1_synth) > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }

# floorplan, scan swap, power grid and pins
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS) $(BUILD)/reports
	BUILD_DIR=$(BUILD) $(call PNR,$(LOGS)/2_floorplan) flow/floorplan.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/2_floorplan.log; exit 1; }

# placement
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(STAMPS)/place.sum
	BUILD_DIR=$(BUILD) $(call PNR,$(LOGS)/3_place) flow/place.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/3_place.log; exit 1; }

# floorplan and scan targets on the placed layout
check-floorplan: $(BUILD)/3_place.odb
	CHECK_DEF=$(BUILD)/3_place.def openroad -no_splash -exit checks/floorplan_check.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(LOGS)/check_floorplan.log; exit $$status

# the floorplan check must fail on a pin placed on the wrong edge
test-floorplan-check:
	@mkdir -p $(LOGS)
	@if CHECK_DEF=tests/cases/pin_wrong_edge/bpu.def openroad -no_splash -exit checks/floorplan_check.tcl \
	    > $(LOGS)/test_floorplan_check.log 2>&1; then \
	  echo "floorplan check passed a pin on the wrong edge"; exit 1; fi
	@grep -q 'MISS pin lkp_valid is on the east edge, not west' $(LOGS)/test_floorplan_check.log \
	  || { echo "floorplan check failed for another reason"; cat $(LOGS)/test_floorplan_check.log; exit 1; }
	@echo "floorplan check refuses a pin on the wrong edge"

# the technology setup must refuse an instance of the withdrawn 256x128 shape
test-stray-macro:
	@mkdir -p $(LOGS)
	@if BUILD_DIR=$(BUILD) $(call PNR,$(LOGS)/test_stray_macro) tests/cases/stray_256x128/setup.tcl > /dev/null 2>&1; then \
	  echo "technology setup linked a fakeram_256x128"; exit 1; fi
	@grep -q 'fakeram_256x128' $(LOGS)/test_stray_macro.log \
	  || { echo "technology setup failed for another reason"; tail $(LOGS)/test_stray_macro.log; exit 1; }
	@echo "technology setup refuses fakeram_256x128"

# clock tree, timing and hold repair
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sum
	BUILD_DIR=$(BUILD) $(call PNR,$(LOGS)/4_cts) flow/cts.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/4_cts.log; exit 1; }

# global route, repair, detailed route and fill
route: $(BUILD)/5_3_fill.odb

$(BUILD)/5_3_fill.odb: $(STAMPS)/route.sum
	BUILD_DIR=$(BUILD) $(call PNR,$(LOGS)/5_route) flow/route.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/5_route.log; exit 1; }

# threshold flavours of the cells on the paths that still miss, on the routed block
# The flavours of a cell share its footprint and pins, so no wire changes.
FLAVOUR_LEAKAGE_LIBS = $(call logic_libs,TT,$(LAYOUT_VTS)) $(call seq_libs,TT,$(LAYOUT_VTS))

flavours: $(BUILD)/5_4_flavours.odb

$(BUILD)/5_4_flavours.odb: $(STAMPS)/flavours.sum
	BUILD_DIR=$(BUILD) FLAVOUR_LEAKAGE_LIBS="$(FLAVOUR_LEAKAGE_LIBS)" $(call PNR,$(LOGS)/5_4_flavours) flow/flavours.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/5_4_flavours.log; exit 1; }
	@grep '^flavours' $(LOGS)/5_4_flavours.log

# repair of setup, hold, slew and capacitance on the routed block, incremental detailed route
eco: $(BUILD)/5_5_eco.odb

$(BUILD)/5_5_eco.odb: $(STAMPS)/eco.sum
	BUILD_DIR=$(BUILD) $(call PNR,$(LOGS)/5_5_eco) flow/eco.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/5_5_eco.log; exit 1; }
	@grep '^eco' $(LOGS)/5_5_eco.log

# extraction and final reports
final: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(STAMPS)/final.sum
	BUILD_DIR=$(BUILD) $(call PNR,$(LOGS)/6_final) flow/final.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/6_final.log; exit 1; }

# GDS: the routed DEF with the cells' layouts; the memories have abstracts only
GDS_CELLS = $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(foreach shape,$(MACRO_SHAPES),$(PLATFORM_DIR)/lef/$(shape).lef)

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(abspath $(KLAYOUT_LEFS)) --reference-dir $(BUILD) > $(LOGS)/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; rm -f $@; exit 1; }

# layout pictures
picture-%: $(BUILD)/%.def
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/reports/$*.png PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1

# the small picture of the final block that the run records show
runs/bpu_layout.png: $(BUILD)/6_final.odb
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture_layout.log 2>&1

# the placed block beside it, cells coloured by unit, with macros and pins and no routing
runs/bpu_units.png: $(BUILD)/6_final.odb flow/picture_units.py
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_LEFS="$(KLAYOUT_LEFS)" \
	  $(PYTHON_EXE) flow/picture_units.py > $(LOGS)/picture_units.log 2>&1

# the floorplan and scan targets on the final layout, with the starting utilization from the synthesized netlist
CHECK_FLOORPLAN_FINAL = CHECK_DEF=$(BUILD)/6_final.def CHECK_NETLIST=$(BUILD)/synth/synth.v \
  openroad -no_splash -exit checks/floorplan_check.tcl > $(LOGS)/check_floorplan_final.log 2>&1; \
  check_status=$$?; grep -v '^\[INFO' $(LOGS)/check_floorplan_final.log; test $$check_status = 0

check-floorplan-final: $(BUILD)/6_final.odb
	$(CHECK_FLOORPLAN_FINAL)

# a routed layout whose synthesized netlist fills far less than 53% of the core must fail
test-floorplan-start:
	@mkdir -p $(LOGS)
	@if CHECK_DEF=tests/cases/pin_wrong_edge/bpu.def CHECK_NETLIST=tests/cases/start_utilization/bpu.v \
	    openroad -no_splash -exit checks/floorplan_check.tcl > $(LOGS)/test_floorplan_start.log 2>&1; then \
	  echo "floorplan check passed a starting utilization far from 53%"; exit 1; fi
	@grep -q 'MISS utilization 1.7% is not within 3.0 points of 53%' $(LOGS)/test_floorplan_start.log \
	  || { echo "floorplan check failed for another reason"; cat $(LOGS)/test_floorplan_start.log; exit 1; }
	@echo "floorplan check refuses a starting utilization of 1.7%"

# SLVT share of the final netlist's logic cells, within the core leakage budget
SLVT_LIMIT_PCT = 32

CHECK_SLVT = tclsh checks/vt_share.tcl $(BUILD)/6_final.v $(SLVT_LIMIT_PCT)

check-slvt: $(BUILD)/6_final.odb
	$(CHECK_SLVT)

# the SLVT check must fail on a netlist with two SLVT cells of three
test-slvt-check:
	@mkdir -p $(LOGS)
	@if tclsh checks/vt_share.tcl tests/cases/slvt_over/bpu.v $(SLVT_LIMIT_PCT) > $(LOGS)/test_slvt_check.log 2>&1; then \
	  echo "SLVT check passed a netlist that is two thirds SLVT"; exit 1; fi
	@grep -q 'FAIL SLVT share 66.67% is over 32%' $(LOGS)/test_slvt_check.log \
	  || { echo "SLVT check failed for another reason"; cat $(LOGS)/test_slvt_check.log; exit 1; }
	@echo "SLVT check refuses a netlist that is two thirds SLVT"

# speed grades
# One layout, built to the 1.1 GHz constraints, is signed off at each grade: level bpu_1100 at 0.909 ns, level
# bpu_1000 at 1.0 ns and level bpu at 1.25 ns. GRADE picks the level of the reports and checks that depend on the
# clk period.
GRADES = bpu_1100 bpu_1000 bpu
GRADE ?= bpu_1100
GRADE_PERIOD_PS = $(if $(filter bpu,$(GRADE)),1250,$(if $(filter bpu_1000,$(GRADE)),1000,909))
SIGNOFF_CONFIG = signoff/$(GRADE).toml
SIGNOFF_OUT = build/signoff/$(GRADE)

# sign-off of the layout at every grade: the command's whole run at each, then the project's own checks on that
# same layout, once for those that do not depend on the period and at each grade for the others
# Every part runs, whatever an earlier one gave. No constraint sets set_max_transition -clock_path,
# so the clock slew is judged by the command's clock check alone.
signoff: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	@status=0; \
	for grade in $(GRADES); do \
	  signoff run signoff/$${grade}.toml $(SIGNOFF_FLAGS) --out build/signoff/$${grade} || status=1; \
	done; \
	echo "SLVT share"; { $(CHECK_SLVT); } || status=1; \
	echo "floorplan and scan targets"; { $(CHECK_FLOORPLAN_FINAL); } || status=1; \
	echo "pins of the pin plan"; $(MAKE) --no-print-directory check-pin-plan || status=1; \
	echo "scan shift through every chain"; $(MAKE) --no-print-directory check-scan || status=1; \
	echo "spare cells against the placed layout"; $(MAKE) --no-print-directory check-spares || status=1; \
	echo "four-state outputs after reset"; $(MAKE) --no-print-directory check-four-state || status=1; \
	echo "power window of each grade"; $(MAKE) --no-print-directory check-power-window || status=1; \
	echo "register port with the synchronizers' settle model"; $(MAKE) --no-print-directory bench-sync-settle || status=1; \
	echo "clock gap at each corner"; $(MAKE) --no-print-directory report-clock-gap GRADE=bpu_1100 || status=1; \
	echo "scan_en in mode capture"; $(MAKE) --no-print-directory report-scan-enable GRADE=bpu_1100 || status=1; \
	for grade in $(GRADES); do \
	  echo "$$grade: clock insertion and skew at each corner"; \
	  $(MAKE) --no-print-directory check-clock-insertion GRADE=$$grade || status=1; \
	  echo "$$grade: exception coverage"; $(MAKE) --no-print-directory report-exceptions GRADE=$$grade || status=1; \
	  echo "$$grade: slack of each risk and stage"; $(MAKE) --no-print-directory report-stages GRADE=$$grade || status=1; \
	done; \
	exit $$status

# scan_en paths of mode capture by endpoint kind, at the slow and the fast corner
report-scan-enable:
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	for corner in SS FF; do \
	  libs="$(SLOW_LIBS) $(MACRO_LIBS)"; [ $$corner = FF ] && libs="$(FAST_LIBS) $(MACRO_LIBS)"; \
	  REPORT_CORNER=$$corner REPORT_NETLIST=$(REPORT_NETLIST) REPORT_SPEF=$(REPORT_SPEF_DIR)/$$corner.spef \
	    REPORT_LIBS="$$libs" REPORT_OUT=$(REPORT_DIR)/scan_enable_$(GRADE)_$$corner.txt \
	    $(REPORT_STA) flow/report_scan_enable.tcl > $(REPORT_DIR)/scan_enable_$(GRADE)_$$corner.log 2>&1 \
	    && cat $(REPORT_DIR)/scan_enable_$(GRADE)_$$corner.txt \
	    || { grep -v '^Warning' $(REPORT_DIR)/scan_enable_$(GRADE)_$$corner.log | tail -5; status=1; }; \
	done; \
	exit $$status

# the report must refuse the functional constraints, which hold scan_en at 0
test-report-scan-enable:
	@mkdir -p $(REPORT_DIR)
	@if REPORT_CORNER=SS REPORT_SDC=constraints/bpu_func.sdc REPORT_NETLIST=$(REPORT_NETLIST) \
	    REPORT_SPEF=$(REPORT_SPEF_DIR)/SS.spef REPORT_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	    REPORT_OUT=$(REPORT_DIR)/test_scan_enable_$(GRADE).txt \
	    $(REPORT_STA) flow/report_scan_enable.tcl > $(REPORT_DIR)/test_scan_enable_$(GRADE).log 2>&1; then \
	  echo "scan enable report passed constraints that hold scan_en at 0"; exit 1; fi
	@grep -qx 'FAIL no timed path from scan_en (max)' $(REPORT_DIR)/test_scan_enable_$(GRADE).log \
	  || { echo "scan enable report failed for another reason"; grep -v '^Warning' $(REPORT_DIR)/test_scan_enable_$(GRADE).log | tail -5; exit 1; }
	@echo "scan enable report refuses constraints that hold scan_en at 0"

# the feed points of the sign-off drop analysis, in the configuration's form
power-sources: $(BUILD)/6_final.odb
	@SOURCES_DEF=$(BUILD)/6_final.def openroad -no_splash -exit flow/power_sources.tcl 2>&1 | grep -v '^\['

# continuous integration: the flow through placement and its checks
ci-flow: check-floorplan test-floorplan-check test-floorplan-start test-slvt-check test-stray-macro test-macro-list

# constraints and taps of the placed layout, by the sign-off command
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff-early/$(GRADE)

# static drop at the slow corner, with the memories at their planned power
ir: $(BUILD)/6_final.odb
	BUILD_DIR=$(BUILD) IR_STAGE=6_final $(call PNR,$(LOGS)/6_ir) flow/ir.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/6_ir.log; exit 1; }
	grep -A9 'IR report' $(LOGS)/6_ir.log
include tb/bench.mk
include tools/equivalence.mk
include checks/checks.mk
include flow/ir.mk
include flow/reports.mk
include flow/views.mk
include flow/compare.mk

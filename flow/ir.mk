.PHONY: pin-plan ir-feeds ir-reset-walk ir-reset-walk-study pin-table

# static drop of make ir at the grade's clk period
# The period is private to the target, so a rebuild of the layout that make ir starts keeps the build's period.
ir: private CLK_PERIOD_PS = $(GRADE_PERIOD_PS)

# supply feed study on the final layout
# The study reads the routed database and writes only under IR_FEEDS_DIR; make final builds its input. Every IR
# target takes the memories' planned power, the sign-off results and the clk period of the grade, GRADE.
IR_FEEDS_DIR ?= build/ir-feeds/$(GRADE)
IR_FEEDS_DB ?= $(BUILD)/6_final.odb
TYPICAL_LIBS = $(call logic_libs,TT,$(LAYOUT_VTS)) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
export TYPICAL_LIBS

# conditions of the sign-off drop analysis: typical corner at 0.70 V, and the kit's 0.401 ohm a square on M8 and M9
IR_FEEDS_CORNER = typical
IR_FEEDS_VOLTAGE = 0.70
IR_FEEDS_SHEET = M8 0.401 M9 0.401
IR_FEEDS_ACTIVITY = 0.1
IR_FEEDS_SOURCE_SIZE = strap
IR_FEEDS_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv

# feed patterns: name, then every Nth M9 strap of a net (or its two end straps), then shares of the strap height
IR_FEED_PATTERNS = \
  every-strap:1:0.25,0.75 \
  signed-off:2:0.25,0.75 \
  every-fourth:4:0.25,0.75 \
  one-per-strap:2:0.5 \
  every-fourth-one-per-strap:4:0.5 \
  ends:ends:0.25,0.75 \
  ends-one-per-strap:ends:0.5

ir-feeds: THREADS = 4
ir-feeds:
	@test -f $(IR_FEEDS_DB) || { echo "no routed database $(IR_FEEDS_DB): run make final"; exit 1; }
	@test -z "$(IR_FEEDS_POWER)" || test -f $(IR_FEEDS_POWER) \
	  || { echo "no power file $(IR_FEEDS_POWER): run the sign-off of $(GRADE)"; exit 1; }
	@mkdir -p $(IR_FEEDS_DIR)
	@rm -f $(IR_FEEDS_DIR)/table.txt
	@for entry in $(IR_FEED_PATTERNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; stride=$${rest%%:*}; shares=$$(echo $${rest#*:} | tr , ' '); \
	  BUILD_DIR=$(IR_FEEDS_DIR)/$$name IR_OUT=$(IR_FEEDS_DIR)/$$name IR_DB=$(IR_FEEDS_DB) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	    IR_CORNER=$(IR_FEEDS_CORNER) IR_VOLTAGE=$(IR_FEEDS_VOLTAGE) IR_SHEET="$(IR_FEEDS_SHEET)" \
	    IR_ACTIVITY=$(IR_FEEDS_ACTIVITY) IR_SOURCE_SIZE=$(IR_FEEDS_SOURCE_SIZE) IR_POWER_FILE=$(IR_FEEDS_POWER) IR_PATTERN="stride $$stride shares {$$shares}" \
	    $(call PNR,$(IR_FEEDS_DIR)/$$name) flow/ir_feeds.tcl > /dev/null 2>&1 \
	    || { tail -20 $(IR_FEEDS_DIR)/$$name.log; exit 1; }; \
	  sed "s/^/$$name /" $(IR_FEEDS_DIR)/$$name/result.txt >> $(IR_FEEDS_DIR)/table.txt; \
	done
	@cat $(IR_FEEDS_DIR)/table.txt

# static drop of the reset walk on the final layout, by the flow's drop analysis
# Each case names a factor on the planned power of every 256x64 RAM, and the register files keep theirs.
# The analysis reads the routed database through a link and writes only under IR_WALK_DIR.
IR_WALK_DIR ?= build/ir-reset-walk/$(GRADE)
IR_WALK_DB ?= $(BUILD)/6_final.odb
IR_WALK_CASES ?= planned:1 walk:2 walk-write-bound:4

ir-reset-walk: THREADS = 4
ir-reset-walk:
	@test -f $(IR_WALK_DB) || { echo "no routed database $(IR_WALK_DB): run make final"; exit 1; }
	@mkdir -p $(IR_WALK_DIR)
	@rm -f $(IR_WALK_DIR)/table.txt
	@for entry in $(IR_WALK_CASES); do \
	  name=$${entry%%:*}; scale=$${entry#*:}; case_dir=$(IR_WALK_DIR)/$$name; \
	  rm -rf $$case_dir; mkdir -p $$case_dir/reports; ln -s $(abspath $(IR_WALK_DB)) $$case_dir/6_final.odb; \
	  BUILD_DIR=$$case_dir IR_STAGE=6_final IR_MACRO_SCALE="fakeram_256x64 $$scale" CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	    $(call PNR,$$case_dir/ir) flow/ir.tcl > /dev/null 2>&1 \
	    || { tail -20 $$case_dir/ir.log; exit 1; }; \
	  awk -v name=$$name -v scale=$$scale ' \
	    /^planned power fakeram_256x64 [0-9.]+ mW$$/ { ram = $$4 } \
	    /^Net / { net = $$3 } \
	    /^Total power/ { power = $$4 * 1e3 } \
	    /^Worstcase IR drop/ { drop = $$4 * 1e3 } \
	    /^Percentage drop/ { if (ram == "") exit 1; \
	      printf "%s ram_scale %s ram_mw %s %s power_mw %.1f drop_mv %.2f drop_percent %s\n", name, scale, ram, net, power, drop, $$4; count++ } \
	    END { if (count != 2) exit 1 }' $$case_dir/ir.log >> $(IR_WALK_DIR)/table.txt \
	    || { echo "no drop figures for both nets in $$case_dir/ir.log"; exit 1; }; \
	done
	@cat $(IR_WALK_DIR)/table.txt

# static drop of the reset walk by the feed study's analysis on the signed-off pattern, and the walk's cell power
# The walk cases read the instance power of the walk at the typical corner with sign-off's extraction, and the
# workload case reads sign-off's instance power report. Each case names a factor on the planned power of every
# 256x64 RAM, which the study adds to the file's. The slow corner's cell power is for the flow's analysis.
IR_WALK_STUDY_DIR ?= build/ir-reset-walk-study/$(GRADE)
IR_WALK_SPEF ?= $(SIGNOFF_OUT)/parasitics/TT.spef
IR_WALK_STUDY_CASES ?= workload:signoff:1 walk:walk:2 walk-write-bound:walk:4
IR_WALK_PATTERN = $(filter signed-off:%,$(IR_FEED_PATTERNS))

# VDD drop of the sign-off analysis over the study's on the signed-off pattern (integration notes, Supply connection)
IR_FEEDS_VDD_RATIO = 1.27

ir-reset-walk-study: THREADS = 4
ir-reset-walk-study:
	@for input in $(IR_WALK_DB) $(IR_FEEDS_POWER) $(IR_WALK_SPEF); do \
	  test -f $$input || { echo "no input $$input: run make final and the sign-off of $(GRADE)"; exit 1; }; \
	done
	@rm -rf $(IR_WALK_STUDY_DIR)
	@mkdir -p $(IR_WALK_STUDY_DIR)
	@for run in typical:$(IR_WALK_SPEF) slow:; do \
	  corner=$${run%%:*}; out=$(IR_WALK_STUDY_DIR)/power-$$corner; \
	  BUILD_DIR=$$out WALK_OUT=$$out WALK_DB=$(IR_WALK_DB) WALK_CORNER=$$corner WALK_SPEF=$${run#*:} CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	    $(call PNR,$$out) flow/walk_power.tcl > /dev/null 2>&1 \
	    || { tail -20 $$out.log; exit 1; }; \
	  awk -v corner=$$corner -v period=$(GRADE_PERIOD_PS) '$$2 == corner && $$3 == "cells_mw" && $$4 ~ /^[0-9.]+$$/ && \
	    $$7 == "clk_period_ps" && $$8 + 0 == period { print "cell_power", $$0; count++ } \
	    END { if (count != 2) exit 1 }' $$out/result.txt >> $(IR_WALK_STUDY_DIR)/table.txt \
	    || { echo "no cell power figures at $(GRADE_PERIOD_PS) ps in $$out/result.txt"; exit 1; }; \
	done
	@pattern=$(IR_WALK_PATTERN); rest=$${pattern#*:}; stride=$${rest%%:*}; shares=$$(echo $${rest#*:} | tr , ' '); \
	for entry in $(IR_WALK_STUDY_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; source=$${rest%%:*}; scale=$${rest#*:}; case_dir=$(IR_WALK_STUDY_DIR)/$$name; \
	  case $$source in \
	    signoff) power=$(IR_FEEDS_POWER) ;; \
	    walk) power=$(IR_WALK_STUDY_DIR)/power-typical/instances.tsv ;; \
	    *) echo "case $$entry: power file is signoff or walk"; exit 1 ;; \
	  esac; \
	  BUILD_DIR=$$case_dir IR_OUT=$$case_dir IR_DB=$(IR_WALK_DB) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	    IR_CORNER=$(IR_FEEDS_CORNER) IR_VOLTAGE=$(IR_FEEDS_VOLTAGE) IR_SHEET="$(IR_FEEDS_SHEET)" \
	    IR_ACTIVITY=$(IR_FEEDS_ACTIVITY) IR_SOURCE_SIZE=$(IR_FEEDS_SOURCE_SIZE) IR_POWER_FILE=$$power \
	    IR_MACRO_SCALE="fakeram_256x64 $$scale" IR_PATTERN="stride $$stride shares {$$shares}" \
	    $(call PNR,$$case_dir) flow/ir_feeds.tcl > /dev/null 2>&1 \
	    || { tail -20 $$case_dir.log; exit 1; }; \
	  awk -v name=$$name -v source=$$source -v scale=$$scale -v ratio=$(IR_FEEDS_VDD_RATIO) ' \
	    FNR == NR { if ($$0 ~ /^power file: [0-9.]+ mW in all, [0-9.]+ mW in the cells$$/) { total = $$3; cells = $$7 } \
	      if ($$0 ~ /^planned power fakeram_256x64 [0-9.]+ mW$$/) ram = $$4; next } \
	    $$2 == "strap_count" { \
	      for (i = 2; i < NF; i += 2) field[$$i] = $$(i + 1); \
	      if (total == "" || ram == "" || field["drop_percent"] !~ /^[0-9.]+$$/) exit 1; \
	      split(field["worst_pin"], pin, ","); \
	      scaled = $$1 == "VDD" ? sprintf(" scaled_percent %.2f", field["drop_percent"] * ratio) : ""; \
	      printf "%s power %s ram_scale %s ram_mw %s power_mw %.1f cells_mw %.1f %s drop_percent %s%s worst %s\n", \
	        name, source, scale, ram, total, cells, $$1, field["drop_percent"], scaled, pin[1]; \
	      count++ } \
	    END { if (count != 2) exit 1 }' $$case_dir.log $$case_dir/result.txt >> $(IR_WALK_STUDY_DIR)/table.txt \
	    || { echo "no power or drop figures for both nets in $$case_dir.log and $$case_dir/result.txt"; exit 1; }; \
	done
	@cat $(IR_WALK_STUDY_DIR)/table.txt

# pin table of the integration notes, from the final DEF
PIN_TABLE_DEF ?= $(BUILD)/6_final.def

pin-table:
	@test -f $(PIN_TABLE_DEF) || { echo "no final DEF $(PIN_TABLE_DEF): run make final"; exit 1; }
	@PIN_DEF=$(PIN_TABLE_DEF) openroad -no_splash -exit -threads 4 flow/pin_table.tcl 2>&1 | grep -v '^\[INFO'

# pin plan of the floorplan, written from a final DEF whose pins the later releases keep
PIN_PLAN = flow/pin_plan.tcl
PIN_PLAN_SOURCE ?= the final DEF of release 1.0 (run r15, commit aaa6a11)

pin-plan:
	@test -n "$(PIN_PLAN_DEF)" && test -f "$(PIN_PLAN_DEF)" || { echo "give PIN_PLAN_DEF, the final DEF whose pins to keep"; exit 1; }
	@PIN_DEF=$(PIN_PLAN_DEF) PIN_SOURCE="$(PIN_PLAN_SOURCE)" PIN_PLAN=$(PIN_PLAN) \
	  openroad -no_splash -exit -threads 4 flow/write_pin_plan.tcl 2>&1 | grep -v '^\[INFO'

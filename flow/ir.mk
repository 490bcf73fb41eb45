.PHONY: ir-feeds pin-table

# supply feed study on the final layout
# The study reads the routed database and writes only under IR_FEEDS_DIR; make final builds its input.
IR_FEEDS_DIR ?= build/ir-feeds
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
	@mkdir -p $(IR_FEEDS_DIR)
	@rm -f $(IR_FEEDS_DIR)/table.txt
	@for entry in $(IR_FEED_PATTERNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; stride=$${rest%%:*}; shares=$$(echo $${rest#*:} | tr , ' '); \
	  BUILD_DIR=$(IR_FEEDS_DIR)/$$name IR_OUT=$(IR_FEEDS_DIR)/$$name IR_DB=$(IR_FEEDS_DB) \
	    IR_CORNER=$(IR_FEEDS_CORNER) IR_VOLTAGE=$(IR_FEEDS_VOLTAGE) IR_SHEET="$(IR_FEEDS_SHEET)" \
	    IR_ACTIVITY=$(IR_FEEDS_ACTIVITY) IR_SOURCE_SIZE=$(IR_FEEDS_SOURCE_SIZE) IR_POWER_FILE=$(IR_FEEDS_POWER) IR_PATTERN="stride $$stride shares {$$shares}" \
	    $(call PNR,$(IR_FEEDS_DIR)/$$name) flow/ir_feeds.tcl > /dev/null 2>&1 \
	    || { tail -20 $(IR_FEEDS_DIR)/$$name.log; exit 1; }; \
	  sed "s/^/$$name /" $(IR_FEEDS_DIR)/$$name/result.txt >> $(IR_FEEDS_DIR)/table.txt; \
	done
	@cat $(IR_FEEDS_DIR)/table.txt

# pin table of the integration notes, from the final DEF
PIN_TABLE_DEF ?= $(BUILD)/6_final.def

pin-table:
	@test -f $(PIN_TABLE_DEF) || { echo "no final DEF $(PIN_TABLE_DEF): run make final"; exit 1; }
	@PIN_DEF=$(PIN_TABLE_DEF) openroad -no_splash -exit -threads 4 flow/pin_table.tcl 2>&1 | grep -v '^\[INFO'

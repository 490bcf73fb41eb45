# release 1.1: the change request applied as an ECO to the routed block of release 1.0
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES = $(sort $(wildcard rtl/*.v)) tb/bpu_ref.sv tb/bpu_tb.sv

# final DEF of release 1.0 (run r15), which the ECO must start from
RELEASE_1_0_DEF = build/bpu/6_final.def
RELEASE_1_0_SHA256 = 91a266788973a3788246116e90f2fd97e956e548aa5faa75bce884693a0d5cfb

# the layout of release 1.1 is built in its own folder, whose settings the Makefile gives
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD)

.PHONY: eco-sources eco-synth eco-base eco-layout eco-equivalence eco-full-flow signoff views signoff-1.0 views-1.0

# sources of release 1.1: a copy of the frozen RTL and bench with the change patches applied, made again
# whenever the content of either changes
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: FORCE
	@mkdir -p $(ECO_SRC)
	@sha256sum $(ECO_BASE_FILES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; rm $@.new; exit 1; }; \
	  done && mv $@.new $@; fi

# synthesis of the changed RTL, which equivalence compares the ECO with
eco-synth: eco-sources
	@$(ECO_MAKE) synth

# the start: release 1.0's final layout, rebuilt from the frozen sources and checked by its checksum
eco-base: $(ECO_BUILD)/base.sha256

$(ECO_BUILD)/base.sha256: build/bpu/6_final.odb
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(RELEASE_1_0_DEF) | cut -d' ' -f1 > $@.new
	@if [ "$$(cat $@.new)" != $(RELEASE_1_0_SHA256) ]; then \
	  echo "$(RELEASE_1_0_DEF) is not the final layout of release 1.0: its SHA-256 is $$(cat $@.new)"; \
	  rm -f $@.new; exit 1; fi
	@mv $@.new $@
	@echo "release 1.0 final layout: $(RELEASE_1_0_DEF) matches run r15"

# the functional ECO on release 1.0's routed block, then the post-route ECO stage, extraction and GDS
$(eval $(call stamp,change,threads $(THREADS),$(ECO_BUILD)/base.sha256 build/bpu/6_final.odb $(FLOW_COMMON) $(SDC_FILES) flow/change.tcl))

$(ECO_BUILD)/5_3_change.odb: $(STAMPS)/change.sum
	@mkdir -p $(LOGS) $(BUILD)/reports
	BUILD_DIR=$(BUILD) CHANGE_START=build/bpu/6_final.odb $(call PNR,$(LOGS)/5_3_change) flow/change.tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/5_3_change.log; exit 1; }
	@grep '^change' $(LOGS)/5_3_change.log

eco-layout: eco-base eco-synth
	@$(ECO_MAKE) gds

# the changed block against the changed RTL
eco-equivalence: eco-layout
	@$(ECO_MAKE) final-equivalence

# the whole flow on the changed RTL, to the routed block: the start of the next release of the base layers
eco-full-flow: eco-sources
	@$(MAKE) --no-print-directory BUILD=build/eco-full final

# release 1.1 is the product: its sign-off and views
signoff: eco-layout
	@$(ECO_MAKE) layout-signoff

views: eco-layout
	@$(ECO_MAKE) layout-views

# release 1.0, which stays buildable from the same sources
signoff-1.0:
	@$(MAKE) --no-print-directory layout-signoff

views-1.0:
	@$(MAKE) --no-print-directory layout-views

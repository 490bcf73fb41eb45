EQUIV_DIR ?= build/eq
EQUIV_NETLIST ?= $(BUILD)/3_place.v
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_WALL_S ?= 1800
EQUIV_THREADS ?= 4

.PHONY: equivalence eqcheck test-equivalence final-equivalence

# reference, netlist copy and job in $(1), from netlist $(2) changed by sed script $(3); leaves the exit code in $(1)/exit
# eqcheck refuses inputs in its working folder and paths through the build link, so it runs in the real folder with inputs in in/.
define equivalence_run
	@test -f $(2) || { echo "no netlist $(2)"; exit 1; }
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "no synthesis stages in $(EQUIV_STAGES): synthesize again"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/in

	@gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }

	@sed -f $(if $(3),$(3),/dev/null) $(2) | perl -0777 -pe \
	  's/^(module\s+\w+\s*\()([^;]*?)\);/$$1 . join(",", grep { !\/^\s*scan_out\s*$$\/ } split(\/,\/, $$2)) . ");"/me; \
	   s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m or die "no scan_out port\n"' \
	  > $(1)/in/netlist.v
	@cp -r $(EQUIV_STAGES) $(1)/in/stages

	@sed -e 's|@TOP@|$(DESIGN_TOP)|' -e "s|@LIBERTY@|$$(echo $(EQUIV_LIBS) | sed 's/ /, /g')|" \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/equivalence.yaml > $(1)/job.yaml

	@cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit; }
	@grep -h 'Verdict:' $(1)/run.log | sed 's/.*Verdict: //' | cut -c1-400
endef

# the placed netlist, after scan swap and stitching, against the RTL
equivalence: $(BUILD)/3_place.odb
	$(call equivalence_run,$(EQUIV_DIR)/placed,$(EQUIV_NETLIST),)
	@status=$$(cat $(EQUIV_DIR)/placed/exit); \
	if [ "$$status" = 0 ]; then echo "equivalence: pass"; else echo "equivalence: FAIL (exit $$status)"; exit 1; fi

eqcheck: equivalence

# the same job must find the one gate that tests/cases/eq_gate_swapped changes
test-equivalence: $(BUILD)/3_place.odb
	$(call equivalence_run,$(EQUIV_DIR)/gate_swapped,$(EQUIV_NETLIST),tests/cases/eq_gate_swapped/swap.sed)
	@status=$$(cat $(EQUIV_DIR)/gate_swapped/exit); \
	if [ "$$status" = 1 ]; then echo "equivalence refuses a netlist with one gate changed"; \
	else echo "equivalence gave exit $$status on a netlist with one gate changed, not 1"; exit 1; fi

# the final netlist against the RTL, for a layout that a functional ECO changed after routing
FINAL_EQUIV_SED ?=

final-equivalence: $(BUILD)/6_final.odb $(FINAL_EQUIV_SED)
	$(call equivalence_run,$(EQUIV_DIR)/final,$(BUILD)/6_final.v,$(FINAL_EQUIV_SED))
	@status=$$(cat $(EQUIV_DIR)/final/exit); \
	if [ "$$status" = 0 ]; then echo "final equivalence: pass"; else echo "final equivalence: FAIL (exit $$status)"; exit 1; fi

# netlist $(2), changed by sed script $(3), against the netlist $(4) as golden, both without scan_out; the job in $(1)
define netlist_equivalence_run
	@test -f $(2) || { echo "no netlist $(2)"; exit 1; }
	@test -f $(4) || { echo "no golden netlist $(4)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/in
	@gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@for pair in "$(4) golden" "$(2) netlist"; do set -- $$pair; \
	  sed -f $(if $(3),$(3),/dev/null) $$1 | perl -0777 -pe \
	  's/^(module\s+\w+\s*\()([^;]*?)\);/$$1 . join(",", grep { !\/^\s*scan_out\s*$$\/ } split(\/,\/, $$2)) . ");"/me; \
	   s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m or die "no scan_out port\n"' \
	  > $(1)/in/$$2.v || exit 1; done
	@sed -e 's|@TOP@|$(DESIGN_TOP)|' -e "s|@LIBERTY@|$$(echo $(EQUIV_LIBS) | sed 's/ /, /g')|" \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e "s|in/ref.v', 'in/ref.v.boxes'\]$$|in/golden.v', 'in/ref.v.boxes']|" \
	  -e '/^hints:/d' tools/equivalence.yaml > $(1)/job.yaml
	@grep -q "in/golden.v" $(1)/job.yaml || { echo "the job does not read the golden netlist"; exit 1; }
	@cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit; }
	@grep -h 'Verdict:' $(1)/run.log | sed 's/.*Verdict: //' | cut -c1-400
endef

.PHONY: synth-equivalence layout-equivalence

# the synthesized netlist against the RTL
synth-equivalence: $(BUILD)/synth/synth.v
	$(call equivalence_run,$(EQUIV_DIR)/synth,$(BUILD)/synth/synth.v,)
	@status=$$(cat $(EQUIV_DIR)/synth/exit); \
	if [ "$$status" = 0 ]; then echo "synthesis equivalence: pass"; else echo "synthesis equivalence: FAIL (exit $$status)"; exit 1; fi

# the final netlist against the synthesized one, for a layout that a change made after routing
layout-equivalence: $(BUILD)/6_final.odb $(BUILD)/synth/synth.v $(FINAL_EQUIV_SED)
	$(call netlist_equivalence_run,$(EQUIV_DIR)/layout,$(BUILD)/6_final.v,$(FINAL_EQUIV_SED),$(BUILD)/synth/synth.v)
	@status=$$(cat $(EQUIV_DIR)/layout/exit); \
	if [ "$$status" = 0 ]; then echo "layout equivalence: pass"; else echo "layout equivalence: FAIL (exit $$status)"; exit 1; fi

include tools/sim.mk

comma := ,
BENCH_TOP = bpu_tb
BENCH_DIR = build/tb
BENCH_PERIOD = +period_ns=1.25
BENCH_FILES = $(TB_DIR)/bpu_ref.sv $(TB_DIR)/bpu_tb.sv
BENCH_DESIGN = models/macro_pins.sv $(sort $(wildcard $(RTL_DIR)/*.v)) models/fakeram_256x64.v models/fakeregfile_64x64.v $(BENCH_DIR)/clock_gate_model.v
BENCH_RUNS = test=workload test=random,seeds=3 test=history test=bank test=starve test=repair test=loop \
  test=regport test=reset test=transfer_reset test=mispredict_only test=regport_phase

BENCH_PERIODS = 1.25 1.111 1.0 0.909

.PHONY: bench bench-four-state bench-periods power-window bench-sync-settle check-sync-settle

# the clock gate is a kit cell; this behavioural model stands in for it in simulation
$(BENCH_DIR)/clock_gate_model.v:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  reg enable_latch;' '  always @(CLK or ENA or SE)' '    if (!CLK)' '      enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' 'endmodule' > $@

$(BENCH_DIR)/fast/$(BENCH_TOP): $(BENCH_DESIGN) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/fast
	$(call BENCH_BUILD_FAST,$(BENCH_TOP),$(BENCH_DIR)/fast) $^ > $(BENCH_DIR)/build_fast.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build_fast.log; exit 1; }

# every run from the project root at the period $(1), logs in $(2); a run passes when its last line is BENCH PASS
define BENCH_FAST_RUNS
mkdir -p $(2); failed=0; begin=$$(date +%s.%N); \
for run in $(BENCH_RUNS); do \
  log=$(2)/$$run.fast.log; \
  start=$$(date +%s.%N); \
  $(call BENCH_RUN_FAST,$(BENCH_TOP),$(BENCH_DIR)/fast) +$$(echo $$run | sed 's/$(comma)/ +/g') $(1) > $$log 2>&1; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
    printf '%-24s %6.2f s  pass\n' $$run $$seconds; \
  else \
    printf '%-24s %6.2f s  FAIL  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; failed=1; \
  fi; \
done; \
printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$begin" | bc); \
[ $$failed -eq 0 ]
endef

bench: $(BENCH_DIR)/fast/$(BENCH_TOP)
	@$(call BENCH_FAST_RUNS,$(BENCH_PERIOD),$(BENCH_DIR)/logs)

# the same runs at each period of BENCH_PERIODS, so that no count in the bench holds at 1.25 ns alone
bench-periods: $(BENCH_DIR)/fast/$(BENCH_TOP)
	@failed=0; \
	for period in $(BENCH_PERIODS); do \
	  echo "period $$period ns"; \
	  ( $(call BENCH_FAST_RUNS,+period_ns=$$period,$(BENCH_DIR)/logs/period_$$period) ) || failed=1; \
	done; \
	exit $$failed

# The memories start unknown here, so that a word that the reset walk misses reads as unknown at the outputs.
bench-four-state: $(BENCH_DESIGN) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/logs $(BENCH_DIR)/four_state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/$$run.four_state.log; \
	  $(call BENCH_RUN_FOUR_STATE,$(BENCH_TOP),$(BENCH_DIR)/four_state) $(BENCH_DESIGN) $(BENCH_FILES) \
	    +$$(echo $$run | sed 's/$(comma)/ +/g') $(BENCH_PERIOD) +memories_unknown > $$log 2>&1; \
	  if [ $$? -eq 0 ] && tail -1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-24s pass\n' $$run; \
	  else \
	    printf '%-24s FAIL  %s\n' $$run "$$(grep -m1 'BENCH FAIL' $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Times of the sustained window of test=workload at each grade's period, over which sign-off takes the power.
# The register traffic of the later phase runs on the 10 ns cfg_clk and takes more clk cycles at a shorter
# period, so only this window holds the same cycles at every grade.
POWER_WINDOW_DIR = $(BENCH_DIR)/power_window
POWER_WINDOW_LOGS = $(foreach grade,$(GRADES),$(POWER_WINDOW_DIR)/workload_$(grade).log)

# the clk period of grade $(1) in ns, as the bench takes it
grade_period_ns = $(shell awk 'BEGIN { printf "%.3f", $(foreach GRADE,$(1),$(GRADE_PERIOD_PS)) / 1000 }')

$(POWER_WINDOW_DIR)/$(BENCH_TOP): $(BENCH_DESIGN) $(BENCH_FILES) $(TB_DIR)/power_window_probe.sv
	@mkdir -p $(POWER_WINDOW_DIR)
	@$(call BENCH_BUILD_FAST,$(BENCH_TOP),$(POWER_WINDOW_DIR)) $^ > $(POWER_WINDOW_DIR)/build.log 2>&1 \
	  || { tail -20 $(POWER_WINDOW_DIR)/build.log; exit 1; }

# The runs also follow the make files, which hold the period of each grade. A run that exits with an error
# keeps its output in the .run file, so that it is not taken for a log.
$(POWER_WINDOW_DIR)/workload_%.log: $(POWER_WINDOW_DIR)/$(BENCH_TOP) Makefile $(TB_DIR)/bench.mk
	@$(call BENCH_RUN_FAST,$(BENCH_TOP),$(POWER_WINDOW_DIR)) +test=workload +period_ns=$(call grade_period_ns,$*) \
	  > $@.run 2>&1 || { echo "test=workload failed at $(call grade_period_ns,$*) ns ($@.run)"; exit 1; }
	@mv $@.run $@

power-window: $(POWER_WINDOW_LOGS)
	@$(foreach grade,$(GRADES),\
	  grep -qx 'BENCH PASS' $(POWER_WINDOW_DIR)/workload_$(grade).log \
	    || { echo "test=workload failed at $(call grade_period_ns,$(grade)) ns"; exit 1; }; \
	  grep -E '^POWER WINDOW from_ns [0-9.]+ to_ns [0-9.]+ edges 2000$$' $(POWER_WINDOW_DIR)/workload_$(grade).log \
	    | sed 's/^/$(grade), period $(call grade_period_ns,$(grade)) ns: /' | grep . \
	    || { echo "no window of 2000 clk edges at $(call grade_period_ns,$(grade)) ns"; exit 1; };)

# The register-port runs with the synchronizers' simulation model in place of the wrapper. With +sync_settle=SEED it
# keeps the old value of a first stage on some edges within 5 ps of a change of its input, and the reference model
# takes the same choice, so the comparison stays cycle for cycle. test=random takes its cfg_clk phase from
# +cfg_edge_ps, since it sets none of its own near a clk edge.
SYNC_SETTLE_MODEL = models/bpu_sync_settle.v
SYNC_SETTLE_SEEDS = 1 2
SYNC_SETTLE_RUNS = test=regport test=regport_phase test=transfer_reset test=reset test=random,seeds=3,cfg_edge_ps=-1
SYNC_SETTLE_DIR = $(BENCH_DIR)/sync_settle
SYNC_SETTLE_DESIGN = $(filter-out $(RTL_DIR)/bpu_sync.v,$(BENCH_DESIGN)) $(SYNC_SETTLE_MODEL)

# A log passes when its last line is BENCH PASS, the model took the extra cycle at least once (the design's SYNC
# SETTLE lines), and the reference model counts as many extra cycles as the design printed.
define SYNC_SETTLE_JUDGE
failed=0; \
for seed in $(SYNC_SETTLE_SEEDS); do for period in $(BENCH_PERIODS); do for run in $(SYNC_SETTLE_RUNS); do \
  log=$(SYNC_SETTLE_DIR)/logs/seed_$$seed/period_$$period/$$run.log; \
  if [ ! -f $$log ]; then \
    printf '%-36s %6s %3s  FAIL  no log\n' $$run $$period $$seed; failed=1; continue; \
  fi; \
  request=$$(grep -c '^SYNC SETTLE .*u_request_sync ' $$log); \
  acknowledge=$$(grep -c '^SYNC SETTLE .*u_acknowledge_sync ' $$log); \
  model=$$(sed -n 's/^sync settle: the model took \([0-9]*\) extra cycles$$/\1/p' $$log | tail -1); \
  if ! grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS' || grep -q 'BENCH FAIL' $$log; then \
    verdict="FAIL  $$(grep -m1 'BENCH FAIL' $$log)"; failed=1; \
  elif [ $$((request + acknowledge)) -eq 0 ]; then \
    verdict="FAIL  the model never took the extra cycle"; failed=1; \
  elif [ "$$model" != "$$((request + acknowledge))" ]; then \
    verdict="FAIL  the reference model took $${model:-no} extra cycles"; failed=1; \
  else \
    verdict=pass; \
  fi; \
  printf '%-36s %6s %3s  request %3d  acknowledge %3d  %s\n' $$run $$period $$seed $$request $$acknowledge "$$verdict"; \
done; done; done; \
[ $$failed -eq 0 ]
endef

$(SYNC_SETTLE_DIR)/fast/$(BENCH_TOP): $(SYNC_SETTLE_DESIGN) $(BENCH_FILES)
	@mkdir -p $(SYNC_SETTLE_DIR)/fast
	$(call BENCH_BUILD_FAST,$(BENCH_TOP),$(SYNC_SETTLE_DIR)/fast) $^ > $(SYNC_SETTLE_DIR)/build_fast.log 2>&1 \
	  || { tail -20 $(SYNC_SETTLE_DIR)/build_fast.log; exit 1; }

bench-sync-settle: $(SYNC_SETTLE_DIR)/fast/$(BENCH_TOP)
	@rm -rf $(SYNC_SETTLE_DIR)/logs; \
	begin=$$(date +%s.%N); \
	for seed in $(SYNC_SETTLE_SEEDS); do for period in $(BENCH_PERIODS); do \
	  mkdir -p $(SYNC_SETTLE_DIR)/logs/seed_$$seed/period_$$period; \
	  for run in $(SYNC_SETTLE_RUNS); do \
	    $(call BENCH_RUN_FAST,$(BENCH_TOP),$(SYNC_SETTLE_DIR)/fast) \
	      +$$(echo $$run | sed 's/$(comma)/ +/g') +sync_settle=$$seed +period_ns=$$period \
	      > $(SYNC_SETTLE_DIR)/logs/seed_$$seed/period_$$period/$$run.log 2>&1; \
	  done; \
	done; done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$begin" | bc)
	@$(SYNC_SETTLE_JUDGE)

# the verdict on the logs of the last bench-sync-settle
check-sync-settle:
	@$(SYNC_SETTLE_JUDGE)

# BENCH IN FOUR STATES
# The bench's twelve runs on the RTL, where every register and memory starts unknown. Each run
# compiles and simulates at once, and all twelve take about 12 s. The sources, the runs and
# the pass rule are those of the random-start runs in scripts/bench_runs.mk.
BENCH_FOUR_STATE_DIR ?= build/bench_four_state

.PHONY: bench-four-state bench-four-state-bad

bench-four-state:
	@$(bench_same_levels)
	mkdir -p $(BENCH_FOUR_STATE_DIR)
	printf '%s\n' $(bench_sources) > $(BENCH_FOUR_STATE_DIR)/bench.f
	$(call bench_run_list,$(BENCH_FOUR_STATE_DIR)/runs.txt)
	@failed=0; start_all=$$(date +%s); \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+test=//' | tr -c 'A-Za-z0-9=\n' '_'); \
	  $(call bench_run,$(BENCH_FOUR_STATE_DIR)/$$name.log,$(SIM_RUN) -f $(BENCH_FOUR_STATE_DIR)/bench.f \
	    --top $(bench_top) --seed 1 $$run +period_ns=$(CORE_PERIOD_NS),BENCH PASS); \
	done < $(BENCH_FOUR_STATE_DIR)/runs.txt; \
	echo "bench-four-state: runs ended in $$(( $$(date +%s) - start_all )) s"; \
	exit $$failed

# The copy's flag starts unknown and stays so, and the tiles never read stopped.
bench-four-state-bad:
	$(call bench_bad_copy,$(BENCH_FOUR_STATE_DIR)/bad/delta_emitter.sv)
	printf '%s\n' $(patsubst $(BENCH_BAD_SOURCE),$(BENCH_FOUR_STATE_DIR)/bad/delta_emitter.sv,$(bench_sources)) \
	  > $(BENCH_FOUR_STATE_DIR)/bad/bench.f
	timeout $(BENCH_RUN_SECONDS) $(SIM_RUN) -f $(BENCH_FOUR_STATE_DIR)/bad/bench.f --top $(bench_top) --seed 1 \
	  +test=credits +period_ns=$(CORE_PERIOD_NS) > $(BENCH_FOUR_STATE_DIR)/bad/credits.log 2>&1 || true
	@$(call bench_bad_verdict,$(BENCH_FOUR_STATE_DIR)/bad/credits.log)

# BENCH RUNS BEYOND SIGN-OFF
# The tile's design file lists its own RTL and puts the spine's RTL and the bench under its
# bench, so both design files name the same bench sources in the same order, and one build
# serves both levels. BENCH_DESIGN picks the file that is read. Every rule first checks that
# the other file still names the same sources, top and runs, and stops if it does not,
# because a run would then stand for one level only.
BENCH_DESIGN ?= exedra_npu
BENCH_RUN_SECONDS := 120
BENCH_RUN_MODELS := models/fakeram_256x128.v models/fakeregfile_128x64.v models/asap7_cells.v
BENCH_VERILATOR := verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

bench_design_file = designs/$(BENCH_DESIGN).json
bench_sources = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + design["bench"]["files"]))' $(bench_design_file)) $(BENCH_RUN_MODELS)
bench_top = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(bench_design_file))

define bench_same_levels
	$(PYTHON) -c 'import json, sys; \
	  benches = [json.load(open(name)) for name in sys.argv[1:]]; \
	  keys = [(sorted(d["files"] + d["bench"]["files"]), d["bench"]["top"], d["bench"]["plusargs"]) for d in benches]; \
	  sys.exit(0 if keys[0] == keys[1] else "the tile and the top no longer share one bench: run each design")' \
	  designs/npu_tile.json designs/exedra_npu.json
endef

# $(1) file of runs, one line of plusargs each
bench_run_list = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(bench_design_file) > $(1)

# $(1) log, $(2) command, $(3) last line of a pass. A run passes when it exits 0 within the
# time-out, has printed the bench's pass line and no failure, and its log ends in the pass
# line given, where Verilator's own closing lines (starting with "- ") are passed over.
# A failed run sets the shell variable failed.
define bench_run
	start=$$(date +%s%N); status=0; \
	timeout $(BENCH_RUN_SECONDS) $(2) < /dev/null > $(1) 2>&1 || status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v "^- " $(1) | tail -n 1 || true); \
	if [ $$status -eq 0 ] && [ "$$last" = "$(3)" ] && grep -q "^BENCH PASS$$" $(1) && ! grep -q "BENCH FAIL" $(1); then \
	  echo "pass  $(1) in $$elapsed ms"; \
	else \
	  echo "FAIL  $(1) (exit $$status) in $$elapsed ms"; failed=1; \
	fi
endef

# BAD COPY
# The emitter without the reset of flush_outstanding. A start at 1 or unknown keeps the flag
# set, since only a flush leaving the compare clears it and none can be issued, so the
# emitter reads busy for good and its tile is never stopped.
BENCH_BAD_SOURCE := rtl/delta_emitter.sv
BENCH_BAD_MESSAGE := not stopped after 20000 cycles

# $(1) copy
define bench_bad_copy
	@test -n "$(filter $(BENCH_BAD_SOURCE),$(bench_sources))" || { echo "$(BENCH_BAD_SOURCE) is not in the bench"; exit 1; }
	mkdir -p $(dir $(1))
	perl -0pe "s/if \(!reset_n\) begin\s*flush_outstanding <= 1'b0;\s*end else if \(flush_issue\)/if (flush_issue)/" \
	  $(BENCH_BAD_SOURCE) > $(1)
	@! cmp -s $(BENCH_BAD_SOURCE) $(1) || { echo "the copy of $(BENCH_BAD_SOURCE) has its reset still"; exit 1; }
endef

# $(1) log. Passes only when the bench failed on its own check of a stopped tile.
define bench_bad_verdict
	if grep -q "$(BENCH_BAD_MESSAGE)" $(1) && ! grep -q "^BENCH PASS$$" $(1); then \
	  grep -m 3 "BENCH FAIL" $(1); \
	  echo "pass  the bench failed on the emitter copy without the flush_outstanding reset"; \
	else \
	  tail -n 12 $(1); \
	  echo "FAIL  the bench did not fail as it should on the emitter copy, see $(1)"; exit 1; \
	fi
endef

.PHONY: bench-random bench-random-bad flush-case flush-case-bad

# RANDOM START STATE
# Verilator gives every register and memory a random value, from seeds 1 to 4 and once all
# ones, as the gate-level runs start. Sixty runs take about 80 s after a build of a minute.
BENCH_RANDOM_DIR ?= build/bench_random
BENCH_RANDOM_STARTS := seed1 seed2 seed3 seed4 ones
BENCH_RANDOM_BUILD := $(BENCH_VERILATOR) --x-initial unique --x-assign unique

# $(1) start: seedN or ones
random_start = $(if $(filter ones,$(1)),+verilator+rand+reset+1,+verilator+rand+reset+2 +verilator+seed+$(patsubst seed%,%,$(1)))

bench-random:
	@$(bench_same_levels)
	mkdir -p $(BENCH_RANDOM_DIR)
	$(BENCH_RANDOM_BUILD) --top-module $(bench_top) -Mdir $(BENCH_RANDOM_DIR)/obj $(bench_sources) \
	  > $(BENCH_RANDOM_DIR)/build.log 2>&1 || { tail -40 $(BENCH_RANDOM_DIR)/build.log; exit 1; }
	$(call bench_run_list,$(BENCH_RANDOM_DIR)/runs.txt)
	@failed=0; start_all=$$(date +%s); \
	$(foreach init,$(BENCH_RANDOM_STARTS), \
	  while read -r run; do \
	    name=$(init)_$$(echo "$$run" | sed 's/^+test=//' | tr -c 'A-Za-z0-9=\n' '_'); \
	    $(call bench_run,$(BENCH_RANDOM_DIR)/$$name.log,$(BENCH_RANDOM_DIR)/obj/V$(bench_top) $$run \
	      $(call random_start,$(init)) +period_ns=$(CORE_PERIOD_NS) +verilator+quiet,BENCH PASS); \
	  done < $(BENCH_RANDOM_DIR)/runs.txt;) \
	echo "bench-random: runs ended in $$(( $$(date +%s) - start_all )) s"; \
	exit $$failed

# From all ones the copy's tiles are never stopped, so the first load of a case fails.
bench-random-bad:
	$(call bench_bad_copy,$(BENCH_RANDOM_DIR)/bad/delta_emitter.sv)
	$(BENCH_RANDOM_BUILD) --top-module $(bench_top) -Mdir $(BENCH_RANDOM_DIR)/bad/obj \
	  $(patsubst $(BENCH_BAD_SOURCE),$(BENCH_RANDOM_DIR)/bad/delta_emitter.sv,$(bench_sources)) \
	  > $(BENCH_RANDOM_DIR)/bad/build.log 2>&1 || { tail -40 $(BENCH_RANDOM_DIR)/bad/build.log; exit 1; }
	timeout $(BENCH_RUN_SECONDS) $(BENCH_RANDOM_DIR)/bad/obj/V$(bench_top) +test=credits $(call random_start,ones) \
	  +period_ns=$(CORE_PERIOD_NS) +verilator+quiet > $(BENCH_RANDOM_DIR)/bad/credits.log 2>&1 || true
	@$(call bench_bad_verdict,$(BENCH_RANDOM_DIR)/bad/credits.log)

# FLUSH CASE
# The harness wraps the bench and counts, inside the emitters, the flushes that find both
# records taken and are followed by a free record before the next six operations reach the
# compare. The latency run must reach that case, and the idle run must not.
FLUSH_CASE_DIR ?= build/flush_case
FLUSH_CASE_HARNESS := tests/harness/flush_case_tb.sv
FLUSH_CASE_BINARY := $(FLUSH_CASE_DIR)/obj/Vflush_case_tb

$(FLUSH_CASE_BINARY): $(bench_sources) $(FLUSH_CASE_HARNESS)
	@$(bench_same_levels)
	mkdir -p $(FLUSH_CASE_DIR)
	$(BENCH_VERILATOR) --top-module flush_case_tb -Mdir $(FLUSH_CASE_DIR)/obj $(bench_sources) $(FLUSH_CASE_HARNESS) \
	  > $(FLUSH_CASE_DIR)/build.log 2>&1 || { tail -40 $(FLUSH_CASE_DIR)/build.log; exit 1; }

flush-case: $(FLUSH_CASE_BINARY)
	@failed=0; \
	$(call bench_run,$(FLUSH_CASE_DIR)/latency.log,$(FLUSH_CASE_BINARY) +test=latency +period_ns=$(CORE_PERIOD_NS) \
	  +verilator+quiet,FLUSH CASE PASS); \
	grep "^FLUSH CASE" $(FLUSH_CASE_DIR)/latency.log || true; \
	exit $$failed

flush-case-bad: $(FLUSH_CASE_BINARY)
	timeout $(BENCH_RUN_SECONDS) $(FLUSH_CASE_BINARY) +test=idle +period_ns=$(CORE_PERIOD_NS) +verilator+quiet \
	  > $(FLUSH_CASE_DIR)/idle.log 2>&1 || true
	@grep "^FLUSH CASE" $(FLUSH_CASE_DIR)/idle.log || true; \
	if grep -q "^BENCH PASS$$" $(FLUSH_CASE_DIR)/idle.log && grep -q "^FLUSH CASE FAIL" $(FLUSH_CASE_DIR)/idle.log; then \
	  echo "pass  the harness failed on the idle run, which does not reach the case"; \
	else \
	  echo "FAIL  the harness did not fail as it should on the idle run, see $(FLUSH_CASE_DIR)/idle.log"; exit 1; \
	fi

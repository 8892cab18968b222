# MEMORY BIST WITH PLANTED FAULTS
# The macro list and the fault plan are written from the BIST map at build time. The
# bench reaches each macro of the map by hierarchical reference, so a path that the RTL
# lacks stops the build. A run passes only when the simulator exits 0 and its log ends
# in the bench's pass line.
BIST_FAULTS_DIR := build/bist_faults
BIST_FAULTS_MAP ?= handoff/bist_map.csv
BIST_FAULTS_SECONDS := 600
BIST_FAULTS_ARGS ?=
BIST_FAULTS_MODELS := models/fakeram_256x128.v models/fakeregfile_128x64.v models/asap7_cells.v
BIST_FAULTS_SOURCES := $(TOP_FILES) $(BIST_FAULTS_MODELS) tests/bist/bist_faults_tb.sv

.PHONY: bist-faults bist-faults-bad

# $(1) folder, $(2) BIST map
define bist_faults_build
	mkdir -p $(1)
	$(PYTHON) tests/bist/bist_fault_plan.py --map $(2) --out $(1)/bist_map.svh
	printf '%s\n' +incdir+$(1) $(BIST_FAULTS_SOURCES) > $(1)/sources.f
endef

# $(1) folder, $(2) log, $(3) plusargs; leaves the exit status in $$status. An error on a
# line of the generated include is a macro path that the RTL lacks, and the log is given
# that path.
define bist_faults_run
	status=0; \
	timeout $(BIST_FAULTS_SECONDS) $(SIM_RUN) -f $(1)/sources.f --top bist_faults_tb --seed 1 \
	  +period_ns=$(CORE_PERIOD_NS) $(3) > $(2) 2>&1 || status=$$?; \
	{ grep -o 'bist_map.svh:[0-9]*: error' $(2) || true; } | cut -d: -f2 | sort -un | while read -r line; do \
	  sed -n "$${line}p" $(1)/bist_map.svh | sed -E 's/^ *(.*)[.]fault_[a-z_]+ = .*/unresolved macro path in the BIST map: \1/'; \
	done | sort -u >> $(2);
endef

bist-faults: $(BIST_FAULTS_SOURCES) tests/bist/bist_fault_plan.py $(BIST_FAULTS_MAP)
	$(call bist_faults_build,$(BIST_FAULTS_DIR),$(BIST_FAULTS_MAP))
	@start=$$(date +%s); \
	$(call bist_faults_run,$(BIST_FAULTS_DIR),$(BIST_FAULTS_DIR)/bist_faults.log,$(BIST_FAULTS_ARGS)) \
	cat $(BIST_FAULTS_DIR)/bist_faults.log; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BIST_FAULTS_DIR)/bist_faults.log)" = "BIST FAULTS PASS" ]; then \
	  echo "bist-faults: passed in $$elapsed s"; \
	else \
	  echo "bist-faults: FAILED (exit $$status) in $$elapsed s, see $(BIST_FAULTS_DIR)/bist_faults.log"; exit 1; \
	fi

# BAD INPUTS
# Each must fail with its own line: a planted fault left out of pass 0, a fault on a
# macro that pass 0 must read clean, and a map whose path names no macro of the RTL.
BIST_FAULTS_BAD_DIR := $(BIST_FAULTS_DIR)/bad
BIST_FAULTS_LEFT_OUT := u_tile_nw/u_weight_store.g_macro[0].u_weight.u_macro not seen at map bit 0
BIST_FAULTS_STRAY := pass 0 tile 0: bit 1 set, u_tile_nw/u_weight_store.g_macro[1].u_weight.u_macro has no fault
BIST_FAULTS_BAD_PATH := unresolved macro path in the BIST map: dut.u_tile_se.u_weight_store.g_macro[7].u_weight.u_macro

# $(1) log, $(2) line it must hold
define bist_faults_expect_failure
	if [ $$status -ne 0 ] && grep -qF '$(2)' $(1) && ! grep -q "^BIST FAULTS PASS" $(1); then \
	  echo "pass  $(1) failed (exit $$status) with: $(2)"; \
	else \
	  tail -n 20 $(1); echo "FAIL  $(1) did not fail as it must (exit $$status)"; failed=1; \
	fi;
endef

bist-faults-bad: $(BIST_FAULTS_SOURCES) tests/bist/bist_fault_plan.py $(BIST_FAULTS_MAP)
	$(call bist_faults_build,$(BIST_FAULTS_BAD_DIR),$(BIST_FAULTS_MAP))
	sed -e 's|u_tile_se/u_weight_store.g_macro\[3\]|u_tile_se/u_weight_store.g_macro[7]|' $(BIST_FAULTS_MAP) \
	  > $(BIST_FAULTS_BAD_DIR)/bad_path.csv
	@! cmp -s $(BIST_FAULTS_MAP) $(BIST_FAULTS_BAD_DIR)/bad_path.csv || { echo "bist-faults-bad: the map copy is unchanged"; exit 1; }
	$(call bist_faults_build,$(BIST_FAULTS_BAD_DIR)/path,$(BIST_FAULTS_BAD_DIR)/bad_path.csv)
	@failed=0; \
	$(call bist_faults_run,$(BIST_FAULTS_BAD_DIR),$(BIST_FAULTS_BAD_DIR)/left_out.log,+skip_fault=0) \
	$(call bist_faults_expect_failure,$(BIST_FAULTS_BAD_DIR)/left_out.log,$(BIST_FAULTS_LEFT_OUT)) \
	$(call bist_faults_run,$(BIST_FAULTS_BAD_DIR),$(BIST_FAULTS_BAD_DIR)/stray.log,+stray_macro=1) \
	$(call bist_faults_expect_failure,$(BIST_FAULTS_BAD_DIR)/stray.log,$(BIST_FAULTS_STRAY)) \
	$(call bist_faults_run,$(BIST_FAULTS_BAD_DIR)/path,$(BIST_FAULTS_BAD_DIR)/bad_path.log,) \
	$(call bist_faults_expect_failure,$(BIST_FAULTS_BAD_DIR)/bad_path.log,$(BIST_FAULTS_BAD_PATH)) \
	exit $$failed

# HOLD BUFFER BREAKDOWN
# Every hold buffer of the routed top, by the worst hold path through it in
# each mode and corner, its path class, the tile budget row it touches and
# whether the path would keep the 8 ps floor without its chain. Paths count
# from the project's root.
HOLD_BREAKDOWN_TOP ?= build/exedra_npu/final
HOLD_BREAKDOWN_DIR ?= build/hold_breakdown
HOLD_BREAKDOWN_CTS ?= build/exedra_npu/7_cts.v
HOLD_BREAKDOWN_TIMER ?= sta -no_init -no_splash -threads 2 -exit

hold_breakdown = $(PYTHON) scripts/hold_breakdown.py --top $(HOLD_BREAKDOWN_TOP) --timer "$(HOLD_BREAKDOWN_TIMER)" \
  --jobs 2 --platform-dir $(PLATFORM_DIR) --views-dir $(VIEWS_DIR) --tile-lib-slow $(TILE_LIB_SLOW) \
  --tile-lib-fast $(TILE_LIB_FAST) --budgets handoff/tile_budgets.csv \
  $(if $(wildcard $(HOLD_BREAKDOWN_CTS)),--cts-netlist $(HOLD_BREAKDOWN_CTS))

.PHONY: hold-breakdown hold-breakdown-bad

hold-breakdown: scripts/hold_breakdown.py scripts/hold_breakdown.tcl
	mkdir -p $(HOLD_BREAKDOWN_DIR)
	$(hold_breakdown) --out $(HOLD_BREAKDOWN_DIR) | tee $(HOLD_BREAKDOWN_DIR)/hold_breakdown.log

# A layout folder without its SPEF, and a layout whose hold buffers are renamed
# so that none is found, must both stop the breakdown.
hold-breakdown-bad: scripts/hold_breakdown.py scripts/hold_breakdown.tcl
	rm -rf $(HOLD_BREAKDOWN_DIR)/bad
	mkdir -p $(HOLD_BREAKDOWN_DIR)/bad/no_spef $(HOLD_BREAKDOWN_DIR)/bad/no_hold
	ln -s $(abspath $(HOLD_BREAKDOWN_TOP))/exedra_npu.v $(HOLD_BREAKDOWN_DIR)/bad/no_spef/exedra_npu.v
	sed -E 's/\bhold([0-9]+)/kept\1/g' $(HOLD_BREAKDOWN_TOP)/exedra_npu.v > $(HOLD_BREAKDOWN_DIR)/bad/no_hold/exedra_npu.v
	sed -E 's/\bhold([0-9]+)/kept\1/g' $(HOLD_BREAKDOWN_TOP)/exedra_npu.spef > $(HOLD_BREAKDOWN_DIR)/bad/no_hold/exedra_npu.spef
	for case in no_spef no_hold; do \
	  status=0; $(hold_breakdown) --top $(HOLD_BREAKDOWN_DIR)/bad/$$case --modes func --corners fast \
	    --out $(HOLD_BREAKDOWN_DIR)/bad/$$case/out > $(HOLD_BREAKDOWN_DIR)/bad/$$case.log 2>&1 || status=$$?; \
	  tail -1 $(HOLD_BREAKDOWN_DIR)/bad/$$case.log; \
	  test $$status -eq 1 || { echo "hold-breakdown-bad: $$case exited $$status, expected 1"; exit 1; }; \
	done
	@echo "hold-breakdown-bad: both bad inputs failed, as they must"

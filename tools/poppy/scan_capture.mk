# SCAN CHAIN ORDER AND SCAN CAPTURE
# The order lists every chain of both levels flop by flop, traced through the
# final netlists and checked against the stitch reports. The capture check
# shifts random patterns into every chain of a final netlist at once, gives one
# capture edge, and compares the unloaded bits with the netlist before scan,
# loaded and read by name. The mask is written from the netlists before any
# simulation. Layout and synthesis outputs are named by absolute path, which no
# rule of the flow matches, so make never rebuilds a layout from here.
SCAN_ORDER = $(SCAN_DIR)/scan_chain_order.csv
SCAN_CAPTURE_DIR := build/scan_capture
SCAN_CAPTURE_ORDER ?= $(SCAN_ORDER)
SCAN_CAPTURE_MASK = $(SCAN_CAPTURE_DIR)/mask.csv
SCAN_CAPTURE_TILE_NETLIST ?= $(SCAN_TILE_NETLIST)
SCAN_CAPTURE_PATTERNS ?= 64
SCAN_CAPTURE_SEED ?= 1
SCAN_CAPTURE_CUT_CHAIN := 5
SCAN_CAPTURE_SIM = $(SIM_RUN) -nospecify

.PHONY: scan-order scan-capture-tile scan-capture-top scan-capture-bad scan-capture-bad-swap scan-capture-bad-cut

# CHAIN ORDER
$(SCAN_ORDER): scripts/scan_chain_order.py scripts/scan_chain_list.py \
    $(abspath $(SCAN_TILE_CHAINS) $(SCAN_TILE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TOP_NETLIST))
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_chain_order.py --tile-chains $(SCAN_TILE_CHAINS) --tile-netlist $(SCAN_TILE_NETLIST) \
	  --top-chains $(SCAN_TOP_CHAINS) --top-netlist $(SCAN_TOP_NETLIST) --out $@

scan-order: $(SCAN_ORDER)

# MASK
# Synthesis reads each final netlist into JSON, the top with the tile's module.
$(SCAN_CAPTURE_DIR)/npu_tile.json: $(abspath $(SCAN_TILE_NETLIST)) $(SRAM_VIEWS)
	mkdir -p $(@D)
	$(call netlist_json,npu_tile,$(SCAN_TILE_NETLIST),$(CAPTURE_LIBS),$@) > $(@D)/npu_tile_json.log 2>&1 \
	  || { tail -20 $(@D)/npu_tile_json.log; echo "synthesis could not read $(SCAN_TILE_NETLIST)"; exit 1; }

$(SCAN_CAPTURE_DIR)/exedra_npu.json: $(abspath $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)) $(SRAM_VIEWS)
	mkdir -p $(@D)
	$(call netlist_json,exedra_npu,$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),$(CAPTURE_LIBS),$@) \
	  > $(@D)/exedra_npu_json.log 2>&1 \
	  || { tail -20 $(@D)/exedra_npu_json.log; echo "synthesis could not read $(SCAN_TOP_NETLIST)"; exit 1; }

$(SCAN_CAPTURE_MASK): scripts/scan_capture_mask.py $(SCAN_ORDER) $(SCAN_CAPTURE_DIR)/npu_tile.json \
    $(SCAN_CAPTURE_DIR)/exedra_npu.json
	$(PYTHON) scripts/scan_capture_mask.py --order $(SCAN_ORDER) --tile-json $(SCAN_CAPTURE_DIR)/npu_tile.json \
	  --top-json $(SCAN_CAPTURE_DIR)/exedra_npu.json --out $@

# CELL MODELS
# The same kit models, with their run-time LVT copies, as the four-state reset
# checks of the final netlists.
$(SCAN_CAPTURE_DIR)/models.f: $(RESET_X_DIR)/cells/lvt.f
	mkdir -p $(@D)
	printf '%s\n' $(RESET_X_NETLIST_MODELS) > $@

# CAPTURE RUNS
# $(1) level, $(2) name of the run, $(3) chain order, $(4) more words
scan_capture = $(PYTHON) scripts/scan_capture.py --level $(1) --order $(3) --mask $(SCAN_CAPTURE_MASK) \
  --tile-netlist $(SCAN_CAPTURE_TILE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) \
  --tile-reference $(TILE_NETLIST) --top-reference $(TOP_NETLIST) --models $(SCAN_CAPTURE_DIR)/models.f \
  --simulator "$(SCAN_CAPTURE_SIM)" --patterns $(SCAN_CAPTURE_PATTERNS) --seed $(SCAN_CAPTURE_SEED) \
  --work $(SCAN_CAPTURE_DIR)/$(2) $(4) > $(SCAN_CAPTURE_DIR)/$(2).log 2>&1

SCAN_CAPTURE_INPUTS = $(SCAN_CAPTURE_MASK) $(SCAN_CAPTURE_DIR)/models.f

scan-capture-tile: $(SCAN_CAPTURE_ORDER) $(SCAN_CAPTURE_INPUTS)
	status=0; $(call scan_capture,tile,tile,$(SCAN_CAPTURE_ORDER)) || status=$$?; \
	grep -v "^mismatch: \|^unknown: " $(SCAN_CAPTURE_DIR)/tile.log; grep -m 20 "^mismatch: \|^unknown: " $(SCAN_CAPTURE_DIR)/tile.log || true; \
	test $$status -eq 0 && tail -n 1 $(SCAN_CAPTURE_DIR)/tile.log | grep -qx "SCAN CAPTURE PASS"

scan-capture-top: $(SCAN_CAPTURE_ORDER) $(SCAN_CAPTURE_INPUTS)
	status=0; $(call scan_capture,top,top,$(SCAN_CAPTURE_ORDER)) || status=$$?; \
	grep -v "^mismatch: \|^unknown: " $(SCAN_CAPTURE_DIR)/top.log; grep -m 20 "^mismatch: \|^unknown: " $(SCAN_CAPTURE_DIR)/top.log || true; \
	test $$status -eq 0 && tail -n 1 $(SCAN_CAPTURE_DIR)/top.log | grep -qx "SCAN CAPTURE PASS"

# BAD INPUTS
# Each must fail on mismatches or unknown bits outside the mask: two flops of
# tile chain 0 swapped in a copy of the order, and one scan input left open in a
# copy of the tile netlist, whose unknown shifts into the rest of the chain.
# $(1) name of the run
define scan_capture_failed
	grep -v "^mismatch: \|^unknown: " $(SCAN_CAPTURE_DIR)/$(1).log | tail -n 12; \
	mismatches=$$(sed -n 's/^scan_capture: \([0-9]*\) mismatches,.*/\1/p' $(SCAN_CAPTURE_DIR)/$(1).log); \
	unknown=$$(sed -n 's/^scan_capture: [0-9]* mismatches, \([0-9]*\) unknown bits.*/\1/p' $(SCAN_CAPTURE_DIR)/$(1).log); \
	if [ $$status -eq 1 ] && [ $$(( $${mismatches:-0} + $${unknown:-0} )) -gt 0 ] \
	   && ! grep -q "^SCAN CAPTURE PASS" $(SCAN_CAPTURE_DIR)/$(1).log; then \
	  echo "pass  the check failed on $(1) with $$mismatches mismatches and $$unknown unknown bits, as it must"; \
	else \
	  echo "FAIL  the check did not fail on mismatches for $(1) (exit $$status)"; exit 1; \
	fi
endef

scan-capture-bad-swap: $(SCAN_ORDER) $(SCAN_CAPTURE_INPUTS)
	mkdir -p $(SCAN_CAPTURE_DIR)/bad_swap
	cp $(SCAN_ORDER) $(SCAN_CAPTURE_DIR)/bad_swap/order.csv
	$(PYTHON) tests/faults/swap_chain_order.py $(SCAN_CAPTURE_DIR)/bad_swap/order.csv
	status=0; $(call scan_capture,tile,bad_swap,$(SCAN_CAPTURE_DIR)/bad_swap/order.csv) || status=$$?; \
	$(call scan_capture_failed,bad_swap)

scan-capture-bad-cut: $(SCAN_ORDER) $(SCAN_CAPTURE_INPUTS)
	status=0; $(call scan_capture,tile,bad_cut,$(SCAN_ORDER),--cut-chain $(SCAN_CAPTURE_CUT_CHAIN)) || status=$$?; \
	$(call scan_capture_failed,bad_cut)

scan-capture-bad: scan-capture-bad-swap scan-capture-bad-cut

# SCAN CHAIN LIST AND SHIFT SIMULATION
SCAN_DIR := build/scan
SCAN_TILE_CHAINS := build/npu_tile/scan_chains.txt
SCAN_TOP_CHAINS := build/exedra_npu/scan_chains.txt
SCAN_TILE_NETLIST := build/npu_tile/final/npu_tile.v
SCAN_TOP_NETLIST := build/exedra_npu/final/exedra_npu.v
SCAN_SHIFT_ARGS ?=

.PHONY: scan-list scan-shift-tile scan-shift-top

scan-list:
	$(PYTHON) scripts/scan_chain_list.py --tile-chains $(SCAN_TILE_CHAINS) --tile-netlist $(SCAN_TILE_NETLIST) \
	  --top-chains $(SCAN_TOP_CHAINS) --top-netlist $(SCAN_TOP_NETLIST) --out handoff/scan_chains.csv

# SCAN_SHIFT_ARGS can break a chain in a copy of the netlist, for example
# "--break-chain 5 --break-mode tie", to see the check fail.
scan-shift-tile:
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py --level tile --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS) \
	  --platform-dir $(PLATFORM_DIR) --simulator "$(SIM_RUN)" --work $(SCAN_DIR)/tile $(SCAN_SHIFT_ARGS) \
	  | tee $(SCAN_DIR)/scan_shift_tile.log

scan-shift-top:
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py --level top --tile-netlist $(SCAN_TILE_NETLIST) --tile-chains $(SCAN_TILE_CHAINS) \
	  --top-netlist $(SCAN_TOP_NETLIST) --top-chains $(SCAN_TOP_CHAINS) \
	  --platform-dir $(PLATFORM_DIR) --simulator "$(SIM_RUN)" --work $(SCAN_DIR)/top $(SCAN_SHIFT_ARGS) \
	  | tee $(SCAN_DIR)/scan_shift_top.log

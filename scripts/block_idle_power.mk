# WHOLE-BLOCK IDLE POWER
# Idle over full-load standard-cell power of the four tiles, the spine, the top's
# clock tree and its port buffers, at the slow and typical corners. The final
# folders can point at another build, which is only read, and BLOCK_SOURCE at the
# checkout that built it, whose RTL, bench and cases must match its netlists.

BLOCK_IDLE_DIR ?= build/block_idle_power
BLOCK_IDLE_POWER := $(BLOCK_IDLE_DIR)/block_idle_power.json
BLOCK_TOP_FINAL ?= build/exedra_npu/final
BLOCK_TILE_FINAL ?= build/npu_tile/final
BLOCK_VIEWS_DIR ?= $(VIEWS_DIR)
BLOCK_SOURCE ?= .
BLOCK_TILE_RESULT ?= $(IDLE_POWER)

.PHONY: block-idle-power targets-idle-bad

# Two RTL runs, four gate-level runs of the whole block and four power reports
# take about three minutes. It always runs, because the inputs can come from
# another build.
block-idle-power:
	mkdir -p $(BLOCK_IDLE_DIR)
	$(PYTHON) scripts/block_idle_power.py --platform $(PLATFORM_DIR) --views $(BLOCK_VIEWS_DIR) --source $(BLOCK_SOURCE) \
	  --top-netlist $(BLOCK_TOP_FINAL)/exedra_npu.v --top-spef $(BLOCK_TOP_FINAL)/exedra_npu.spef \
	  --tile-netlist $(BLOCK_TILE_FINAL)/npu_tile.v --tile-spef $(BLOCK_TILE_FINAL)/npu_tile.spef \
	  --simulator "$(SIM_POWER_RUN)" --activity "$(SIM_POWER_ACTIVITY)" --router "$(PNR)" \
	  --tile-result $(BLOCK_TILE_RESULT) --work $(BLOCK_IDLE_DIR)/work --out $(BLOCK_IDLE_POWER) \
	  | tee $(BLOCK_IDLE_DIR)/block_idle_power.txt

# BAD INPUT
# A copy of the result whose idle power at the slow corner is 20% of full load.
# The target judgement must miss on it.
BLOCK_IDLE_BAD := $(BLOCK_IDLE_DIR)/bad
targets-idle-bad:
	@test -f $(BLOCK_IDLE_POWER) || { echo "targets-idle-bad: no $(BLOCK_IDLE_POWER) to copy"; exit 1; }
	mkdir -p $(BLOCK_IDLE_BAD)
	$(PYTHON) -c 'import json, sys; result = json.load(open(sys.argv[1])); slow = result["corners"]["slow"]; \
	  slow["idle"]["standard_cell_w"] = 0.2 * slow["workload"]["standard_cell_w"]; slow["idle_over_full"] = 0.2; \
	  result["idle_over_full"] = 0.2; json.dump(result, open(sys.argv[2], "w"), indent=2)' \
	  $(BLOCK_IDLE_POWER) $(BLOCK_IDLE_BAD)/block_idle_power.json
	status=0; $(PYTHON) scripts/targets.py --only idle_power --block-idle-power $(BLOCK_IDLE_BAD)/block_idle_power.json \
	  --pending $(BLOCK_IDLE_BAD)/pending.txt > $(BLOCK_IDLE_BAD)/targets.txt || status=$$?; \
	cat $(BLOCK_IDLE_BAD)/targets.txt; \
	if [ $$status -ne 0 ] && grep -q "^MISSED idle_power" $(BLOCK_IDLE_BAD)/targets.txt; then \
	  echo "targets-idle-bad: the judgement missed on 20%, as it must"; \
	else \
	  echo "targets-idle-bad: FAIL, the judgement passed 20% (exit $$status)"; exit 1; \
	fi

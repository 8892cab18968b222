# TARGETS NOT MEASURED BY SIGN-OFF
TARGETS_DIR := build/targets
IDLE_POWER := $(TARGETS_DIR)/idle_power.json

.PHONY: idle-power targets

idle-power: $(IDLE_POWER)

# Two RTL runs, four gate-level runs and two power reports take under a minute.
$(IDLE_POWER): build/npu_tile/final/npu_tile.v build/npu_tile/final/npu_tile.spef constraints/npu_tile/func.sdc \
               scripts/idle_power.py scripts/block_idle_power.py $(wildcard scripts/idle_power/*) $(SRAM_VIEWS)
	mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/idle_power.py --platform $(PLATFORM_DIR) --views $(VIEWS_DIR) \
	  --simulator "$(SIM_POWER_RUN)" --activity "$(SIM_POWER_ACTIVITY)" --router "$(PNR)" \
	  --work $(TARGETS_DIR)/idle_power --out $@ | tee $(TARGETS_DIR)/idle_power.txt

targets:
	mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/targets.py --idle-power $(IDLE_POWER) --pending $(TARGETS_DIR)/pending.txt \
	  | tee $(TARGETS_DIR)/targets.txt

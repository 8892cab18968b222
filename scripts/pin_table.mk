# PIN TABLE
# The outline and pin table of the integration notes and the per-bit pin list
# of the hand-off, from the top abstract of a hand-off package. The package is
# not made here, so that a missing one fails instead of starting a run.
# PIN_TABLE_RUN names the run in the text where the manifest's name is not the
# run's own.
PIN_TABLE_DIR := build/pin_table
PIN_TABLE_PACKAGE ?= build/handoff
PIN_TABLE_RUN ?=

# $(1) RST include, $(2) pin list
pin_table = $(PYTHON) scripts/pin_table.py --lef $(PIN_TABLE_PACKAGE)/exedra_npu.lef \
  --tile-lef $(PIN_TABLE_PACKAGE)/npu_tile.lef --manifest $(PIN_TABLE_PACKAGE)/manifest.csv \
  --rtl rtl/exedra_npu.sv $(if $(PIN_TABLE_RUN),--run "$(PIN_TABLE_RUN)") --rst $(1) --csv $(2)

.PHONY: pin-table pin-table-check

pin-table: scripts/pin_table.py
	$(call pin_table,doc/generated/pins.rst,handoff/pins.csv)

# The committed table and list must be those of the package, or the notes
# would describe another layout.
pin-table-check: scripts/pin_table.py
	mkdir -p $(PIN_TABLE_DIR)/check
	$(call pin_table,$(PIN_TABLE_DIR)/check/pins.rst,$(PIN_TABLE_DIR)/check/pins.csv)
	diff doc/generated/pins.rst $(PIN_TABLE_DIR)/check/pins.rst > $(PIN_TABLE_DIR)/check/pins.rst.diff \
	  || { head -10 $(PIN_TABLE_DIR)/check/pins.rst.diff; echo "pin-table-check: doc/generated/pins.rst is out of date; run make pin-table"; exit 1; }
	diff handoff/pins.csv $(PIN_TABLE_DIR)/check/pins.csv > $(PIN_TABLE_DIR)/check/pins.csv.diff \
	  || { head -10 $(PIN_TABLE_DIR)/check/pins.csv.diff; echo "pin-table-check: handoff/pins.csv is out of date; run make pin-table"; exit 1; }
	@echo "pin-table-check: the pin table and list match $(PIN_TABLE_PACKAGE)"

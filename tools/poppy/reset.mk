# FOUR-STATE RESET CHECKS
# Every register and memory starts unknown. No control output of the RTL, and no output port
# of either level's final netlist, may stay unknown once a reset has been applied. A run
# passes only when the simulator exits 0 and its log ends in the bench's pass line.
SIM ?= poppy
RESET_X_DIR := build/reset_x
RESET_X_SECONDS := 300
RESET_X_CASES := both core_alone hclk_alone
RESET_X_MACROS := models/fakeram_256x128.v models/fakeregfile_128x64.v
RESET_X_MODELS := $(RESET_X_MACROS) models/asap7_cells.v
RESET_X_TILE_NETLIST := build/npu_tile/final/npu_tile.v
RESET_X_TOP_NETLIST := build/exedra_npu/final/exedra_npu.v
RESET_X_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_X_CELL_FILES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
                      asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty

.PHONY: reset-x reset-x-tile reset-x-top-netlist reset-x-bad

# $(1) log, $(2) pass line, then the simulator's words
define reset_x_run
	start=$$(date +%s%N); status=0; \
	timeout $(RESET_X_SECONDS) $(SIM) sim $(3) > $(1) 2>&1 || status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -v "has no time unit" $(1) | tail -n 12; \
	if [ $$status -eq 0 ] && tail -n 1 $(1) | grep -q "^$(2)"; then \
	  echo "pass  $(1) in $$elapsed ms"; \
	else \
	  echo "FAIL  $(1) (exit $$status) in $$elapsed ms"; exit 1; \
	fi
endef

# RTL TOP
$(RESET_X_DIR)/top.f: $(TOP_FILES) $(RESET_X_MODELS) tools/poppy/reset_x_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

reset-x: $(RESET_X_DIR)/top.f
	failed=0; \
	for name in $(RESET_X_CASES); do \
	  ( $(call reset_x_run,$(RESET_X_DIR)/top_$$name.log,RESET X PASS,-f $< --top reset_x_tb --seed 1 +case=$$name +all_outputs) ) || failed=1; \
	done; \
	exit $$failed

# TILE NETLIST
# The netlist takes the kit's own cell models, clock gate included, not the RTL's two.
# The kit's cell models are RVT only. The LVT models are run-time copies with the cell names
# changed and the shared primitives left out, because the RVT files define them already.
$(RESET_X_DIR)/cells/lvt.f:
	mkdir -p $(@D)
	for file in $(RESET_X_CELL_FILES); do \
	  sed -E -e 's/(_ASAP7_75t_)R\b/\1L/g' -e '/^primitive/,/^endprimitive/d' \
	    $(RESET_X_CELLS)/$$file.v > $(@D)/$${file}_lvt.v; \
	done
	printf '%s\n' $(foreach file,$(RESET_X_CELL_FILES),$(@D)/$(file)_lvt.v) > $@

# The file lists are written on every run, so that a netlist named on the command line is
# the one simulated.
RESET_X_NETLIST_MODELS = $(foreach file,$(RESET_X_CELL_FILES),$(RESET_X_CELLS)/$(file).v) \
  $(foreach file,$(RESET_X_CELL_FILES),$(RESET_X_DIR)/cells/$(file)_lvt.v) $(RESET_X_MACROS)

reset-x-tile: $(RESET_X_DIR)/cells/lvt.f tools/poppy/tile_reset_x_tb.sv
	@test -f $(RESET_X_TILE_NETLIST) || { echo "reset-x-tile: no $(RESET_X_TILE_NETLIST)"; exit 1; }
	printf '%s\n' $(RESET_X_NETLIST_MODELS) $(RESET_X_TILE_NETLIST) tools/poppy/tile_reset_x_tb.sv \
	  > $(RESET_X_DIR)/tile.f
	$(call reset_x_run,$(RESET_X_DIR)/tile.log,TILE RESET X PASS,-nospecify --threads $(THREADS) -f $(RESET_X_DIR)/tile.f --top tile_reset_x_tb --seed 1)

# TOP NETLIST
# The top's final netlist, with the tile's in all four tile instances, runs the RTL bench's
# cases with every output port checked.
reset-x-top-netlist: $(RESET_X_DIR)/cells/lvt.f tools/poppy/reset_x_tb.sv
	@for netlist in $(RESET_X_TILE_NETLIST) $(RESET_X_TOP_NETLIST); do \
	  test -f $$netlist || { echo "reset-x-top-netlist: no $$netlist"; exit 1; }; \
	done
	printf '%s\n' $(RESET_X_NETLIST_MODELS) $(RESET_X_TILE_NETLIST) $(RESET_X_TOP_NETLIST) \
	  tools/poppy/reset_x_tb.sv > $(RESET_X_DIR)/top_netlist.f
	failed=0; \
	for name in $(RESET_X_CASES); do \
	  ( $(call reset_x_run,$(RESET_X_DIR)/top_netlist_$$name.log,RESET X PASS,-nospecify --threads $(THREADS) \
	    -f $(RESET_X_DIR)/top_netlist.f --top reset_x_tb --seed 1 +case=$$name +all_outputs) ) || failed=1; \
	done; \
	exit $$failed

# BAD INPUT
# A copy of the ISP input buffer whose entry count has no reset. The count then feeds an
# unknown into ev_in_ready, and the bench must say so.
RESET_X_BAD_SOURCE := rtl/npu_ev_in_buffer.sv
RESET_X_BAD_COPY := $(RESET_X_DIR)/bad/npu_ev_in_buffer.sv

reset-x-bad: $(RESET_X_BAD_SOURCE) $(TOP_FILES) $(RESET_X_MODELS) tools/poppy/reset_x_tb.sv
	@test -n "$(filter $(RESET_X_BAD_SOURCE),$(TOP_FILES))" || { echo "reset-x-bad: $(RESET_X_BAD_SOURCE) is not in the design"; exit 1; }
	mkdir -p $(dir $(RESET_X_BAD_COPY))
	perl -0pe "s/if \(!rst_n\) begin\s*count <= '0;\s*end else begin\s*(count <= count_next;)\s*end/\1/" \
	  $(RESET_X_BAD_SOURCE) > $(RESET_X_BAD_COPY)
	@! cmp -s $(RESET_X_BAD_SOURCE) $(RESET_X_BAD_COPY) || { echo "reset-x-bad: the copy has its reset still"; exit 1; }
	printf '%s\n' $(patsubst $(RESET_X_BAD_SOURCE),$(RESET_X_BAD_COPY),$(TOP_FILES)) $(RESET_X_MODELS) \
	  tools/poppy/reset_x_tb.sv > $(RESET_X_DIR)/bad.f
	status=0; \
	timeout $(RESET_X_SECONDS) $(SIM) sim -f $(RESET_X_DIR)/bad.f --top reset_x_tb --seed 1 +case=both \
	  > $(RESET_X_DIR)/bad.log 2>&1 || status=$$?; \
	grep -v "has no time unit" $(RESET_X_DIR)/bad.log | tail -n 12; \
	if [ $$status -eq 1 ] && grep -q "ev_in_ready unknown" $(RESET_X_DIR)/bad.log \
	   && ! grep -q "RESET X PASS" $(RESET_X_DIR)/bad.log; then \
	  echo "pass  the bench fails on the copy without the count reset"; \
	else \
	  echo "FAIL  the bench did not fail as it should on the bad copy (exit $$status)"; exit 1; \
	fi

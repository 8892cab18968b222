# TEAM TOOLS
SYNTH := gatesyn
SIM := poppy
EQUIV := eqcheck
export PNR := laypnr -threads $(THREADS) -no_splash -exit
export TILE_ROUTER_SETTINGS := tools/router_tile.tcl

# SYNTHESIS
# Synthesis runs on the slow corner with the run-time SRAM views. The top reads
# the tile as a black box, timed by the tile's slow Liberty view where layout has
# written one. A newer view does not make the top stale, because that would
# rebuild the top's layout in the middle of a run of the flow.
synth_words = threads=$(THREADS) "libs=$(SLOW_LIBS)" "dont_use=$(DONT_USE)"

$(TILE_NETLIST): tools/synth.tcl $(TILE_FILES) $(wildcard constraints/npu_tile/*.sdc) $(SRAM_VIEWS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl top=npu_tile out=$(@D) sdc=constraints/npu_tile/func.sdc $(synth_words) \
	  "macro_libs=$(SRAM_VIEWS)" "files=$(TILE_FILES)" 2>&1 | tee $(@D)/synth.log

$(TOP_NETLIST): tools/synth.tcl $(TOP_FILES) $(wildcard constraints/exedra_npu/*.sdc)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl top=exedra_npu out=$(@D) sdc=constraints/exedra_npu/func.sdc $(synth_words) \
	  blackbox=npu_tile "macro_libs=$(wildcard $(TILE_LIB_SLOW))" "files=$(TOP_FILES)" 2>&1 | tee $(@D)/synth.log

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so a
# job runs in the real build folder with its inputs one folder below. Stitched
# scan chains are compared with scan_en held at 0, and the rewired scan outputs
# are taken off both designs. Where the reference holds an x (a read that can
# pass the end of an array, say), the job lets it stand for any value, because
# the netlist holds one of them; the findings are printed so that this is seen.
EQUIV_BUDGET_S := 900
UNKNOWN_FINDINGS := ^(x|undriven|full_case|parallel_case) 

comma := ,
space := $() $()
quoted_list = $(subst '$(space)','$(comma)$(space)',$(strip $(foreach item,$(1),'$(item)')))

# $(1) level, $(2) netlist, $(3) synthesis folder, $(4) RTL, $(5) 1 if the scan
# chains are stitched, $(6) macro views, $(7) black boxes
define equiv_job
	rm -rf build/$(1)/equiv
	mkdir -p build/$(1)/equiv/in
	$(if $(6),cp $(6) build/$(1)/equiv/in/)
	cp -r $(3)/stages build/$(1)/equiv/in/stages
	$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(6),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
	  --threads $(THREADS) $(if $(filter 1,$(5)),--remove-port scan_out) \
	  --findings build/$(1)/equiv/in/reference.findings -o build/$(1)/equiv/in/reference.v $(4) \
	  > build/$(1)/equiv/reference.log 2>&1 || { tail -20 build/$(1)/equiv/reference.log; exit 1; }
	$(if $(filter 1,$(5)),$(PYTHON) tools/eqcheck/drop_outputs.py --port scan_out $(2) build/$(1)/equiv/in/netlist.v,cp $(2) build/$(1)/equiv/in/netlist.v)
	golden_x=free; \
	if grep -E "$(UNKNOWN_FINDINGS)" build/$(1)/equiv/in/reference.findings; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(addprefix in/,$(notdir $(6))))|" \
	    -e "s|@CONSTANTS@|$(if $(filter 1,$(5)),{scan_en: 0},{})|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck/$(1).yaml > build/$(1)/equiv/job.yaml
	cd $(realpath build)/$(1)/equiv && status=0 && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equiv-$(1): not proved (exit $$status), see build/$(1)/equiv/eqcheck.log"; exit 1; fi
endef

equiv-tile: $(TILE_LAST_NETLIST) $(TILE_NETLIST) $(SRAM_VIEWS)
	$(call equiv_job,npu_tile,$(TILE_LAST_NETLIST),$(TILE_SYNTH_DIR),$(TILE_FILES),$(TILE_SCAN_STITCHED),$(SRAM_VIEWS))

equiv-top: $(TOP_LAST_NETLIST) $(TOP_NETLIST)
	$(call equiv_job,exedra_npu,$(TOP_LAST_NETLIST),$(TOP_SYNTH_DIR),$(TOP_FILES),$(TOP_SCAN_STITCHED),,npu_tile)
include tools/poppy/reset.mk
include tools/poppy/activity.mk
include tools/poppy/bist_faults.mk
include tools/poppy/bench_runs.mk
include tools/poppy/scan_capture.mk
include tools/scripts.mk

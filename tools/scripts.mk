# NETLIST AS JSON
# Synthesis reads a gate netlist and writes it as JSON for the project's own
# checks, which never call a tool by name. Fill, tap and decap cells have no
# signal pins in the Liberty files, so their unknown pin directions (UTIL-014)
# stay a warning. Any other guess ends the read with exit 2.
# $(1) top, $(2) netlists, $(3) libraries, $(4) JSON file
netlist_json = $(SYNTH) --no-guess --allow UTIL-014 json --top $(1) --threads $(THREADS) \
  $(addprefix --lib ,$(3)) -o $(4) $(2)

# SIMULATOR FOR SCRIPTS
# A script gives the simulator one option file (-f) and its plusargs. The run
# compiles and simulates at once, in four states, so every register starts
# unknown.
SIM_RUN := $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

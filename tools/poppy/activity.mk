# ACTIVITY RUNS FOR POWER
# A script gives the simulator one option file (-f) and its plusargs. Two runs go
# side by side, so each takes half of the threads. Cell tables start at random
# values and other registers at 0, as every node holds a level in silicon. A net
# left unknown would hide its toggles from the power estimate.
SIM_POWER_THREADS := $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
SIM_POWER_RUN := $(SIM) sim --timescale 1ns/1ps -nospecify -initreg random:1 --x-initial 0 \
  --threads $(SIM_POWER_THREADS) --build-threads $(SIM_POWER_THREADS)

# The script fills in the file, the scope (dots between levels) and the start in
# ps. The file is SAIF and holds nets only, not the ports of cells, and covers
# the run from its start to $finish.
SIM_POWER_ACTIVITY := --activity {file} --activity-scope {scope} --activity-from {start_ps}

# exedra-npu

exedra-npu is the sparse delta convolution engine of an always-on camera SoC,
in ASAP7 at 1.475 GHz. The ISP's change detector sends delta events, and the
engine recomputes a 3x3 convolution only where an input changed, so a still
scene costs little. Four identical hardened tiles (`npu_tile`, 64 MAC lanes
and 29 SRAM macros each) sit around a spine (`npu_spine`) that holds the
event router, the AHB-Lite slave and its bridge, the BIST sequencer and the
reset and clock roots. Release 1.2 (commit 0c9d14d) shrank the top level's
die to 464.400 x 438.480 um. Since then the static drop is judged at the
power of the workload's sustained traffic, and both grids were strengthened
to meet it; flat timing and the per-tile budget table time hold at the slow
corner as well as the fast one, and the tile's output hold budgets are set at
each corner. Run 25 built both levels from an empty build folder in a fresh
clone of commit a552ac4, and both whole sign-off runs ended SIGNOFF PASS with
the release bars, the project's own faults and run 23's records included.
doc/release.rst is the release note.

![The routed tile](doc/images/tile.png)

![The routed top level](doc/images/top.png)

The routed tile (written by `make doc/images/tile.png`) and the routed top
level, with the tiles drawn as their abstracts (written by `make top-route` as
its route picture), both from run 25.

## Targets

Every figure is from run 25 (run record of runs 19 to 25): `make signoff
SIGNOFF_RUN_ARGS=--release` in a fresh clone of commit a552ac4 with an empty
build folder, and in parentheses from run 18, the release run of release 1.2.
Run 25's layouts are those of run 23, bit for bit, whose figures
runs/signoff.csv keeps as the record.

| target | limit | measured in run 25 (release 1.2, run 18) | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | tile PASS (30 checks), top PASS (31 checks), both with the release bars, the project's faults and the record (same) | whole runs |
| core clock, tile, all modes and corners | 678 ps (1.475 GHz), hold 8 ps | setup +7.0 ps, hold +13.9 ps (+8.0, +13.2) | tile sign-off |
| core clock, top, all modes and corners | 678 ps, hold 8 ps | setup +38.4 ps, hold +9.5 ps (+42.0, +9.8) | top sign-off |
| flat timing across both levels | every mode, SS and FF | setup +0.9 ps, hold +34.9 ps at SS and +11.7 ps at FF, shift setup +3.65 ns (+2.4, hold at FF alone +10.7, +3.70) | make flat-timing |
| per-tile budgets | at least 300 ps outside each tile port at speed and 4 ns in shift, per port (implementation note, Tile port budgets) | all 120 timed rows held at setup and at hold at SS and FF; least setup margin +17.2 ps (NE scan outputs), least hold margin +25.1 ps at SS (SE link outputs) and +23.0 ps at FF (SW BIST outputs) (all 120 held with hold at FF alone, +27.8 and +24.8 ps) | make tile-budgets |
| input deltas retired per tile | at most 9.0 cycles | 9.00 (same) | bench run workload |
| tile output to another tile's input | at most 6 cycles | 5 (same) | bench run latency |
| BIST of all 116 macros | at most 4,000 cycles | 2,567, each result read over AHB-Lite; every macro fails at its map bit with a planted fault (same) | bench run bist, make bist-faults |
| flops per scan chain | at most 800 | 795 (tile), 113 to 366 (spine); shift simulation passes every chain (same) | handoff/scan_chains.csv, make scan-shift-tile scan-shift-top |
| full scan | every flop on a chain but the named ones | 53,549 of 53,552 flops chained; a capture cycle of 64 patterns a level matches the netlist before scan in every unmasked bit (same) | make scan-capture-tile scan-capture-top |
| outputs known after reset | no output port unknown | none unknown at either level, scan outputs and data ports included (same) | make reset-x reset-x-tile reset-x-top-netlist |
| outline | tile at most 46,190 um2, die at most 221,357 um2; release 1.2 die at most 210,000 um2 | 46,097 um2 (215.568 x 213.840 um), 203,630 um2 (464.400 x 438.480 um) (same) | sign-off goals |
| tile utilization at RTL freeze | 62% | 62.1% placed (64.7% routed) (62.1%, 65.1%) | scripts/targets.py |
| channels between tiles | at most 10 um | 4.3 um (same) | top floorplan check |
| static IR drop | 3% per rail (0.8% tile, 2.2% top) | in the workload's traffic: tile 0.56% VDD, 0.49% VSS; top 1.38% and 1.24%; sums 1.94% and 1.73% (over the whole run: sums 1.98% and 1.77%; release 1.2's layouts in the traffic: tile 1.07% and 1.15%, top 2.93% and 2.55%, run 19) | sign-off ir, scripts/targets.py |
| SLVT share | at most 25% | 0% of 465,022 cells (0% of 474,231) | scripts/targets.py |
| idle standard-cell power | at most 15% of full load, SS 0.63 V 100 C | 5.00% for the whole block at SS (13.23 of 264.66 mW), 3.30% at TT (5.02%, 3.31%) | make block-idle-power |
| test logic at macro read data | none | none in 2,112 read data bits (same) | make check-macro-capture |
| mutants | bars of the sign-off command | tile 30 of 30 and 20 of 20; top 28 of 30 and 17 of 20 (same) | whole runs |

## Use

    make ci          # the test command: what CI runs (.ci/run installs and calls it)
    make bench       # every testbench run in Verilator
    make model       # the two Murphi protocol models (not in CI)
    make tile-final  # the tile from RTL to GDS
    make top-route   # the top level to a routed layout
    make signoff-tile signoff-top   # whole sign-off runs
    make signoff     # both levels to GDS, both whole runs with --record and the own scripts (about three hours, outside CI)
    make signoff SIGNOFF_RUN_ARGS=--release   # the same with the release bars, as run 25 made it
    make handoff HANDOFF_RUN=24   # the hand-off package in build/handoff, with its manifest
    make tile-budgets             # the per-tile budget table, handoff/tile_budgets.csv (tile-budgets-bad, flat-timing-bad must fail)
    make bist-faults              # memory BIST with faults planted in every macro
    make scan-capture-tile scan-capture-top   # a scan capture cycle on each final netlist
    make bench-random bench-four-state flush-case   # bench runs from random and unknown starts, the flush case
    make top-trials               # three top outlines through the clock tree to global route
    make top-demand hold-breakdown   # cell and track demand of the column and strip, every hold buffer of the top
    make top-check-pins           # no scan, event or clock port further from the column than at release 1.1

The sign-off command `signoff` of this machine is a tool that the project
needs; its configuration is in signoff/, and only SIGNOFF PASS counts as
signed off. The team's synthesis, layout, simulation and equivalence tools,
their versions and which step each runs are in tools/README.rst. The open
tools used besides are Verilator, OpenROAD, OpenSTA, KLayout and rumur.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | behavioural models of the SRAM macros and of the two kit cells the RTL instantiates |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and its tests |
| formal/ | the Murphi models of the credit links and the tile pipeline |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow, one Tcl script per stage |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configuration, locked limits and the open items |
| scripts/ | the project's own checks |
| doc/ | specification, interface, implementation, floorplans, verification, review, integration, release note |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | cases/ (inputs the project writes, with their generator) and fixtures/ |

## Closed and open

Every figure of this README comes from run 25, `make signoff
SIGNOFF_RUN_ARGS=--release` in a fresh clone of commit a552ac4 with an empty
build folder, with release 1.2's figure (run 18) in parentheses. The commits
after a552ac4 hold its budget table, hand-off files and documents.

Closed: the specification, interface note and review table (every finding
with its state); the RTL at full size, passing the twelve bench runs; the two
protocol models; coverage and mutants; both levels from an empty build folder
to GDS and SIGNOFF PASS at both levels with the release bars (run 18 at
release 1.2, run 25 on the records of run 23), with sign-off's faults check
passing on five faults of the project's own; the static drop of both levels
in the workload's traffic; flat timing across both levels and the per-tile
budget table, hold at both corners, with the tile's output hold budgets set
at each corner; memory BIST seen to fail at the right bit for every macro and every fault
class that March C- detects, read over AHB-Lite; the scan chain list and
order, the shift simulation of every chain and a capture cycle on both final
netlists; four-state reset checks of the top RTL and of both final netlists;
the bench runs from random and unknown starts by make; the test-logic check
at the macros; the SLVT, utilization, drop sum and whole-block idle power
figures; the hand-off package by make from run 25's layouts, with its
manifest and the SoC-side check of the top's timing model; the top's die
7.8% smaller than release 1.1's, its outline derived from measured demand,
with every release 1.1 target holding and no scan, event or clock port
further from the column.

Open (doc/release.rst gives each with its reason): the power, drop and SRAM
delay figures are estimates on the kit's SRAM stand-ins; the sign-off command
samples DRC windows, traces LVS without device extraction and compares
equivalence with scan off, as the release note lists; five top mutants
survive, argued in the verification note to change no port, one of them now
backed by a run that puts a core reset inside a CHAN write; the fault models
leave out the test muxes and flags of the BIST path; the scan capture runs
without delays; flat timing, the budget table and the hold breakdown run in
open tools, each for a recorded failure of the team's tools
(tools/README.rst); the top has 509 hold buffers (730 in run 18, 593 in
release 1.1), and the hold breakdown was last run on run 18's layout; the
tiles' clocks end 15.7 to 16.6 ps late against the spine's mean after routing
(20 to 21 ps in run 18); CI passed in 1,916 s on commit 969099a, over its
30-minute aim by 116 s.

# exedra-npu

exedra-npu is the sparse delta convolution engine of an always-on camera SoC,
in ASAP7 at 1.475 GHz. The ISP's change detector sends delta events, and the
engine recomputes a 3x3 convolution only where an input changed, so a still
scene costs little. Four identical hardened tiles (`npu_tile`, 64 MAC lanes
and 29 SRAM macros each) sit around a spine (`npu_spine`) that holds the
event router, the AHB-Lite slave and its bridge, the BIST sequencer and the
reset and clock roots. Run 13 rebuilt both levels from an empty
build folder on the rederived tile budgets. The tile's whole run with
`--release` ended SIGNOFF PASS, and every project script passed, the per-tile
budget table included. The top's whole run with `--release` passed every check
but its record (cell area and wire length moved beyond 2% by the last flow
change), so release 1.0 is not made yet (see Closed and open).

![The routed tile](doc/images/tile.png)

The routed tile (written by `make doc/images/tile.png`); the routed top
level, with the tiles drawn as their abstracts, is doc/images/top.png
(written by `make top-route` as its route picture), both from run 11
(commit dc6d2cb).

## Targets

Figures come from run 11 (runs/11_closure.rst) unless the row names run 13
(runs/12_release.rst): `make signoff --release` in a fresh clone with an empty
build folder, the tile's steps on commit d704f50 and the top's on commit
b42bee6, whose tile inputs are the same. runs/signoff.csv keeps the recorded
figures.

| target | limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | run 13: tile PASS with the release bars (28 checks); top 28 checks pass, record fails (cell area 1,929.3 against 1,862.1 um2, wire length beyond 2%) | run 13, whole runs with --release; signoff/pending |
| core clock, tile, all modes and corners | 678 ps (1.475 GHz), hold 8 ps | setup +8.0 ps, hold +13.2 ps | run 13, tile sign-off |
| core clock, top, all modes and corners | 678 ps, hold 8 ps | setup +27.9 ps, hold +11.9 ps | run 13, top sign-off |
| flat timing across both levels | every mode, SS and FF | setup +2.3 ps, hold +13.9 ps, shift setup +3.61 ns (6 sessions) | make flat-timing, run 13 |
| per-tile budgets | at least 300 ps outside each tile port at speed and 4 ns in shift, per port (implementation note, Tile port budgets) | held: all 120 timed rows, least margin +7.7 ps (NW scan outputs at speed) | make tile-budgets, run 13 |
| input deltas retired per tile | at most 9.0 cycles | 9.00 | bench run workload |
| tile output to another tile's input | at most 6 cycles | 5 | bench run latency |
| BIST of all 116 macros | at most 4,000 cycles | 2,567, each result read over AHB-Lite | bench run bist |
| flops per scan chain | at most 800 | 795 (tile), 113 to 366 (spine); shift simulation passes every chain | handoff/scan_chains.csv, make scan-shift-tile scan-shift-top, run 11 |
| outputs known after reset | no output port unknown | none unknown at either level, scan outputs and data ports included | make reset-x reset-x-tile reset-x-top-netlist, run 11 |
| outline | tile at most 46,190 um2, die at most 221,357 um2 | 46,097 um2 (215.568 x 213.840 um), 220,970 um2 (494.208 x 447.120 um) | run 13, sign-off goals |
| tile utilization at RTL freeze | 62% | 61.9% placed (64.7% routed) | scripts/targets.py, run 11 |
| channels between tiles | at most 10 um | 4.3 um | top floorplan check |
| static IR drop | 3% per rail (0.8% tile, 2.2% top) | tile 0.36% VDD, 0.36% VSS; top 1.51% and 1.66%; sums 1.87% and 2.02% | run 13, sign-off ir |
| SLVT share | at most 25% | 0% (471,270 cells) | scripts/targets.py, run 11 |
| idle standard-cell power | at most 15% of full load, SS 0.63 V 100 C | 4.92% for the whole block at SS (13.10 of 266.31 mW), 3.21% at TT | make block-idle-power, run 13 |
| test logic at macro read data | none | none in 2,112 read data bits | make check-macro-capture, run 11 |
| mutants | bars of the sign-off command | tile 30 of 30 and 20 of 20; top 28 of 30 and 17 of 20 | run 13, whole runs |

## Use

    make ci          # the test command: what CI runs (.ci/run installs and calls it)
    make bench       # every testbench run in Verilator
    make model       # the two Murphi protocol models (not in CI)
    make tile-final  # the tile from RTL to GDS
    make top-route   # the top level to a routed layout
    make signoff-tile signoff-top   # whole sign-off runs
    make signoff     # both levels to GDS, both whole runs with --record and the own scripts (about two hours, outside CI)
    make handoff HANDOFF_RUN=11   # the hand-off package in build/handoff, with its manifest
    make tile-budgets             # the per-tile budget table, handoff/tile_budgets.csv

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
| doc/ | specification, interface, implementation, floorplans, verification, review, integration |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | cases/ (inputs the project writes, with their generator) and fixtures/ |

## Closed and open

Figures of this README come from run 13 where a row says so (tile layout of
commit d704f50, top layout of commit b42bee6), else from run 11 (layouts of
commit dc6d2cb, the tile's from commit 1154ae7).

Closed: the specification, interface note and review table (every finding
with its state); the RTL at full size, passing the twelve bench runs; the two
protocol models; coverage and mutants; both levels from an empty build folder
to GDS; the tile's whole sign-off run with the release bars (run 13); flat
timing across both levels; the per-tile budgets, rederived with the top's
share and held at every tile, port group and mode (run 13); the scan chain
list and the shift simulation of every chain; four-state reset checks of the
top RTL and of both final netlists; the test-logic check at the macros; the
SLVT, utilization, drop sum and whole-block idle power figures; the hand-off
package by make (its committed manifest is still run 11's).

Open: the top's record (signoff/pending). Run 13's top run passed 28 checks
and failed only the comparison with runs/signoff.csv, whose top figures were
renewed on the layout built before the routed setup margin rose to 35 ps; the
cell area (+3.6%) and wire length (+2.3%) moved beyond 2%. A top run with
--record on the present layout, then --release at both levels and make
signoff from a fresh clone of that commit, make release 1.0; doc/release.rst
is not written yet. The hand-off manifest and SoC-side check are run 11's.
Run 13's whole steps were not one make signoff: the tile's flow and run, on
commit d704f50, came from make signoff, and the top's flow, run and every
top-dependent script were run again by hand in the same clone on commit
b42bee6, whose tile inputs are the same. Two mutants of the top's draw of
30 and three of its 20 survived run 13 (inside the bars of 26 and 14); the
verification note argues that the run 11 survivors change no port, and run
13's draw has not been read yet. The flush test rests on the present credit
return timing. The scan-output budget margin is thin (+7.7 ps).

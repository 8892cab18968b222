# exedra-npu

exedra-npu is the sparse delta convolution engine of an always-on camera SoC,
in ASAP7 at 1.475 GHz. The ISP's change detector sends delta events, and the
engine recomputes a 3x3 convolution only where an input changed, so a still
scene costs little. Four identical hardened tiles (`npu_tile`, 64 MAC lanes
and 29 SRAM macros each) sit around a spine (`npu_spine`) that holds the
event router, the AHB-Lite slave and its bridge, the BIST sequencer and the
reset and clock roots. Run 11's whole sign-off runs of `npu_tile` and
`exedra_npu`, built from an empty build folder, ended SIGNOFF PASS, and so
did the project's scripts in make signoff. The per-tile budgets do not hold
yet (see Closed and open), so the exit criteria are not all met.

![The routed tile](doc/images/tile.png)

The routed tile (written by `make doc/images/tile.png`); the routed top
level, with the tiles drawn as their abstracts, is doc/images/top.png
(written by `make top-route` as its route picture), both from run 11.

## Targets

Figures come from run 11 (runs/11_closure.rst): the whole sign-off runs of
both levels (`make signoff`, empty build folder, commit dc6d2cb; the tile's
layout from commit 1154ae7, whose tile inputs are the same), the bench, and
the project's own scripts on those layouts. runs/ keeps the table and the
records, and runs/signoff.csv the recorded figures.

| target | limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS at both (tile 27 checks, top 28) | run 11, whole runs with --record |
| core clock, tile, all modes and corners | 678 ps (1.475 GHz), hold 8 ps | setup +9.3 ps, hold +17.6 ps | run 11, tile sign-off |
| core clock, top, all modes and corners | 678 ps, hold 8 ps | setup +32.2 ps, hold +10.9 ps; port skew 13.6 ps (bar 33.9 ps) | run 11, top sign-off |
| flat timing across both levels | every mode, SS and FF | setup +4.4 ps, hold +8.5 ps in every mode (6 sessions) | make flat-timing, run 11 |
| per-tile budgets | 300 ps outside each tile port at speed, 4 ns in shift | not held: 72 of 120 rows over (inputs at speed up to 31 ps, output hold up to 43 ps, test and mode pins in shift up to 0.55 ns); flat timing of the same paths meets | make tile-budgets, run 11; signoff/pending |
| input deltas retired per tile | at most 9.0 cycles | 9.00 | bench run workload |
| tile output to another tile's input | at most 6 cycles | 5 | bench run latency |
| BIST of all 116 macros | at most 4,000 cycles | 2,567, each result read over AHB-Lite | bench run bist |
| flops per scan chain | at most 800 | 795 (tile), 113 to 366 (spine); shift simulation passes every chain | handoff/scan_chains.csv, make scan-shift-tile scan-shift-top, run 11 |
| outputs known after reset | no output port unknown | none unknown at either level, scan outputs and data ports included | make reset-x reset-x-tile reset-x-top-netlist, run 11 |
| outline at RTL freeze | tile 46,190 um2, die 221,357 um2 | 46,189 um2 (216.000 x 213.840 um), 221,357 um2 (495.072 x 447.120 um) | run 11, sign-off goals |
| tile utilization at RTL freeze | 62% | 61.9% placed (64.7% routed) | scripts/targets.py, run 11 |
| channels between tiles | at most 10 um | 4.3 um | top floorplan check |
| static IR drop | 3% per rail (0.8% tile, 2.2% top) | tile 0.36% VDD, 0.30% VSS; top 1.62% and 1.61%; sums 1.98% and 1.91% | run 11, sign-off ir |
| SLVT share | at most 25% | 0% (471,270 cells) | scripts/targets.py, run 11 |
| idle standard-cell power | at most 15% of full load, SS 0.63 V 100 C | 4.85% for the whole block at SS (12.87 of 265.07 mW), 3.16% at TT | make block-idle-power, run 11 |
| test logic at macro read data | none | none in 2,112 read data bits | make check-macro-capture, run 11 |
| mutants | bars of the sign-off command | tile 30 of 30 and 20 of 20; top 27 of 30 and 16 of 20 | run 11, whole runs |

## Use

    make ci          # the test command: what CI runs (.ci/run installs and calls it)
    make bench       # every testbench run in Verilator
    make model       # the two Murphi protocol models (not in CI)
    make tile-final  # the tile from RTL to GDS
    make top-route   # the top level to a routed layout
    make signoff-tile signoff-top   # whole sign-off runs
    make signoff     # both levels to GDS, both whole runs with --record and the own scripts (about three hours, outside CI)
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

Figures of this README come from run 11 (commit dc6d2cb for the layouts).

Closed: the specification, interface note and review table; the RTL at full
size, passing the twelve bench runs; the two protocol models; coverage and
mutants in CI; both levels from an empty build folder to GDS and whole
sign-off runs of both that end SIGNOFF PASS, with their figures recorded in
runs/signoff.csv; flat timing across both levels; the generator of the per-tile
budget table;
the scan chain list and the shift simulation of every chain, every chain
ending on a flop that reset sets; four-state reset checks of the top RTL and
of both final netlists, with every output port known after reset; the
test-logic check at the macros; the SLVT, utilization, drop sum and
whole-block idle power figures; the hand-off package (`make handoff`, with a
manifest and a timing check of the top's model as the SoC would load it)
and the integration note; make signoff, which rebuilds both levels to GDS
and runs both whole sign-off runs and every script above.

Open: the per-tile budgets do not nest yet (three rows in signoff/pending,
summarized in the integration note). The top takes up to 31 ps more than
the 300 ps it gives a tile input, tile outputs fall up to 43 ps short of
their hold budget at the spine's capture registers, and in shift the test
and mode pins carry the top's own 4 ns on top of the tile's. Flat timing
of the same paths meets in every mode, so the budgets and not the paths
need rederiving. Seven mutants of the top's draw survived run 11's whole run
(inside the bars of 26 of 30 and 14 of 20). New bench phases catch two of
them (the first-one finder's prefix and the egress arbiter's rotation) on
copies of the RTL, and the verification note argues that the other five
change no port; the sign-off's own mutant check has not run again since. The
flush test rests on the present credit return timing, and can stop reaching
its mutant if that changes. The tile's repair settings lengthen its flow, and
with it CI, by about 12 minutes. The hand-off package is built by make but
release 1.0 is not made yet.

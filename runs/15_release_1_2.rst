Release 1.2, runs 16 to 18
==========================

Release 1.1 (run 15) signed off a die of 494.208 x 447.120 um, of which the
tiles took 83.4%. Release 1.2 shrinks the spine column and the south strip,
which held 2,086 um2 of standard cells in some 34,000 um2 of rows, and leaves
the RTL, the tile, its flow, the port budgets and the constraints as they
were. Run 16 compares three outlines at global route, run 17 builds the
chosen one and renews the top's record, and run 18 is the release run.

Demand at release 1.1
---------------------

``make top-demand`` on run 15's routed top (top floorplan note, section
Demand) found the column's busiest cut at y = 201 um, 2,687 nets on 3,125
free tracks (89%), nearly all of them short wires of the centre units. Those
units lay in two bands at 50% and 45% density, 195 to 215 um and 255 to
275 um, with 215 to 255 um at 11% and 1%. The nets that run through the
column took 26% of the tracks at their busiest cut. The strip's busiest cut
carried 211 nets on M2, M4 and M6 at 17, 39 and 32%. The global route's
tightest spot was at 118% of what the detailed router can fill.

The outline rule of the floorplan stage now takes the widest of three needs
for the column and the taller of two for the strip (top floorplan note,
section Outline). With the spine of release 1.1 it gives a column of 33.264 um
(the centre units' region over the 117.84 um of tile pins they talk to) and
a strip of 6.48 um (the skid buffers' rows): a die of 464.400 x 438.480 um,
203,630 um2.

First rounds
------------

The first three outlines, the rule's own (33.264 um), 38.448 um and
45.360 um, each ran to global route, with the south units in the strip
beside the bus pins as at release 1.1, and each overflowed there::

    33.264  [WARNING GRT-1285] 1996 nets must cross the edge of the area from (214.9, 279.9)
            to (249.1, 440.6) um, but at these settings the router counts 1725 tracks across it
    38.448  Horizontal congestion at (214.32, 0.57) to (214.89, 4.56): capacity 24 to 26, usage 32 to 35
    45.360  551 nets must cross its edge, and at these settings the router counts 556 tracks
            across it (the strip west of x = 214.9 um)

The placement picture of the first showed the centre region empty in its
middle and the router's cells piled at both ends and beyond them, up to 40 um
outside the region. The scan swap makes each scan flop a new instance, which
had lost the placement group of the flop it replaced, so the regions held the
units' gates and none of their 2,653 registers. With the registers put back
into their groups, no column overflowed in the second round, and the
38.448 um outline routed (tightest spot 109%). The strip still overflowed at
the column's west edge in the other two, at 142% of what detailed routing
can fill in the narrow one and with 444 nets against 540 tracks in the
widest, both on strips of 6.48 um. The wires of the bridge and the AHB-Lite
slave, which sat in the strip beside the bus pins, crossed to the centre
there beside the ports. The south units moved into the column's foot.

The clock tree then left the tiles up to 60 ps late against the spine on
global routes, and up to 30 ps apart. Legalization keeps a cell outside a
group out of a region, and it had moved the tile clock leaves and the new
tile delay buffers 45 um along the column from their pins, out of the centre
region. The placement stage now removes the regions after global placement,
the tree stage puts each tile clock leaf in the middle of its two pins, and
the route stage corrects the balance once more on the global routes.

Trials, run 16
--------------

``make top-trials`` on commit f66e0ab, each outline from the floorplan to
global route with the flow's final steps. Figures are on the global routes,
setup at the slow corner and hold at the fast one.

=================================  ====================  ====================  ====================
figure                             narrow (the rule's)   mid                   bumps24
=================================  ====================  ====================  ====================
column x strip                     33.264 x 6.48 um      38.448 x 6.48 um      45.360 x 6.48 um
die                                464.400 x 438.480     469.584 x 438.480     476.496 x 438.480
die area                           203,630 um2           205,903 um2           208,934 um2
bump columns, VDD / VSS bumps      23, 132 / 121         23, 132 / 121         24, 132 / 132
overflow                           none                  none                  none
tightest spot                      97%                   89%                   87%
wire length                        183,663 um            182,771 um            181,466 um
core_clk                           +47.4 ps              +35.0 ps              +68.3 ps
tile_pins                          +93.3 ps              +92.4 ps              +149.5 ps
ports                              +26.4 ps              +27.2 ps              +35.5 ps
scan_ports                         +63.3 ps              +46.4 ps              +73.1 ps
hold, fast corner                  +10.3 ps              +11.7 ps              +10.9 ps
tiles from the spine mean, tree    -7.6 ps               -12.5 ps              +2.0 ps
the same on global routes          +10.3 to +11.0 ps     +8.9 to +11.2 ps      +3.8 to +6.4 ps
hold buffers                       692                   679                   454
=================================  ====================  ====================  ====================

Release 1.1 read 118% at its tightest spot. All three outlines route, and
their timing differs by less than the steps of the repairs. The trials'
worst paths are the same in each: ``ev_out_ready`` into the egress buffer's
head registers for the ports, an ingress register of the router for
core_clk, and a tile's ``lin_valid`` for the tile pins. We took the rule's
own outline, the narrowest, which meets every group with at least 26 ps and
has 8% less die than release 1.1. The 24 bump columns of the widest were not
needed for drop (see Release run, run 18).

The global route's parasitics leave the port nets unannotated, and the
budget table refuses a layout with loaded nets it can't time. The table was
therefore taken on a detailed route of each outline, which the route stage
makes in about a minute:

===============================  =====================  =====================  =====================
budget table (routed)            narrow (run 17)        mid                    bumps24
===============================  =====================  =====================  =====================
timed rows held                  120 of 120             120 of 120             120 of 120
least setup margin               +27.8 ps (NE scan      +23.7 ps (NW scan      +46.8 ps (NW scan
                                 outputs)               outputs)               outputs)
least hold margin                +24.8 ps (SE BIST)     +22.3 ps (SE BIST)     +22.1 ps (SE BIST)
tiles from the spine mean        +20.3 to +21.1 ps      +19.0 to +20.0 ps      +14.2 to +15.5 ps
hold buffers                     730                    699                    553
===============================  =====================  =====================  =====================

At release 1.1 the least margins were +7.7 ps (NW scan outputs at speed) and
+26.6 ps at hold (SE link inputs). The pin row at 0.384 um brought the north
tiles' scan ports to the column's edges, and their rows gained 16 to 39 ps
in the three outlines. Every row holds in all three, and the narrow outline
keeps the most hold margin of them.

Hold buffers
------------

``make hold-breakdown`` times every hold buffer's worst path in each mode
and corner and asks whether the path would keep the 8 ps floor without its
chain. On run 15's layout 593 hold buffers (48.1 um2) stood in 208 chains,
287 from the tree stage and 306 from routing. 239 were needed at the floor:
229 on ports, where the input delay of 0 counts from the tree's mean
arrival and the skid buffers' registers are clocked 30 to 50 ps later, 7 on
the router's clock gate enable, and 3 on shift paths between the two
clocks. None stood on a tile pin's path, so none drew on the tile's hold
budgets.

Run 17 has 730 hold buffers (58.3 um2), 388 from the tree stage and 342 from
routing, and again none on a tile pin's path:

=========================================  =======  =======  ======
cause (worst path through the buffer)      buffers  needed   padded
=========================================  =======  =======  ======
input minimum delay against late capture   233      189      44
hclk to core_clk skew in shift             232      4        228
spine clock skew                           173      9        164
core_clk to hclk skew in shift             92       0        92
=========================================  =======  =======  ======

We tried four changes against the padding, on the narrow outline:

=====================================================  ==============================
change                                                 hold buffers
=====================================================  ==============================
none (release 1.1's steps)                             692 global route, 730 routed
no hold repair at the tree stage                       616 global route, 671 routed
hold repaired on extracted wires only                  657 routed, hold +6.0 ps
tree with a skew limit of 30 or 60 ps, no hold repair  653 or 604 global route
at the tree stage                                      (616 without the limit)
hclk balanced to the bridge's core registers           738 routed
=====================================================  ==============================

Leaving hold to the global routes saved 59 buffers here (8%), but 144 more
went into the widest outline at global route without the tree stage's
repair, and hold repaired on extracted wires alone ended at +6.0 ps on the
flow's extraction, 1 ps over its margin. The skew limit moved the count by
+37 and -12 buffers, and at 60 ps the ports' setup fell to +5.5 ps on the
global routes. Balancing hclk to the bridge's core registers, which the tree
stage's estimate put at the core mean (503.0 ps against 505.0 ps), moved
nothing. The flow keeps release 1.1's repair steps. Why the repair pads the
shift paths between the two clocks, where 228 of 232 buffers are not needed
at the floor, was not found, and that stays open with the count.

Release run, run 18
-------------------

Run 18 is ``make signoff SIGNOFF_RUN_ARGS=--release`` in a fresh clone of
commit 0c9d14d with an empty build folder, four threads a run, 32 steps in
2 h 34 min. Its layouts are run 17's: the top's DEF, netlist and parasitics
have the same SHA-256 (b7f3735f, 23f211dd, 3bf858a2), and the tile's are
release 1.1's. ``make handoff HANDOFF_RUN=18`` then packed the hand-off from
that clone's layouts.

::

    SIGNOFF PASS npu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       4 of 4 items passed, 216 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS exedra_npu: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  drc          3 of 3 items passed, 4425 s
            note: the deck ran on 414 of the die's 2068 windows; --seed draws others
    PASS  faults       1 of 1 items passed, 6 s
    PASS  record       35 of 35 items passed, 0 s
    flat timing: all 6 sessions met
    tile budgets: all 120 timed rows keep to the tile's budget
    targets: PASS (0 missed or not computed, see build/targets/pending.txt)
    signoff: 32 of 32 steps passed

Every figure of release 1.1 against run 18:

=======================================  =========================  =========================
figure                                   run 15 (release 1.1)       run 18 (release 1.2)
=======================================  =========================  =========================
die                                      494.208 x 447.120 um,      464.400 x 438.480 um,
                                         220,970 um2                203,630 um2
tile                                     215.568 x 213.840 um       the same layout
channels between tiles                   4.3 um                     4.3 um
top cell area                            1,929.3 um2                1,877.6 um2
top wire length                          231,455 um                 160,391 um
top hold buffers                         593                        730
block power                              248.9 mW (6.1 mW top)      249.3 mW (6.4 mW top)
tile timing, every mode and corner       +8.0 ps, hold +13.2 ps     the same
top timing, every mode and corner        +27.9 ps, hold +11.9 ps    +42.0 ps, hold +9.8 ps
top's worst setup path                   ``ev_out_ready`` into the  ``ev_out_ready`` into the
                                         egress head registers      egress head registers
flat timing                              +2.3 ps, hold +13.9 ps,    +2.4 ps, hold +10.7 ps,
                                         shift +3.61 ns             shift +3.70 ns
budget table, least setup / hold         +7.7 / +26.6 ps            +27.8 / +24.8 ps
static drop, top VDD / VSS               1.51% / 1.66%              1.62% / 1.41%
static drop, sum of both levels          1.87% / 2.02%              1.98% / 1.77%
worst VSS drop at a tile                 SE, 11.6 mV                SW, 9.87 mV (SE 9.82 mV)
bumps, VDD / VSS                         132 / 132                  132 / 121
mean clock arrival at the port           400.8 ps core_clk,         478.0 ps core_clk,
registers, slow (hand-off)               423.5 ps hclk              466.7 ps hclk
SoC-side check, event inputs             +52.7 ps setup             +70.5 ps setup
idle power, whole block, SS / TT         4.92% / 3.21%              5.02% / 3.31%
one tile idle (typical)                  1.39%                      1.39%
SLVT share                               0% of 474,868 cells        0% of 474,231 cells
cycles per delta, link latency           9.00, 5                    9.00, 5
BIST cycles                              2,567                      2,567
bist-faults, scan capture, reset-x       pass                       pass, on the new top
                                                                    netlist
mutants, top                             28 of 30, 17 of 20         28 of 30, 17 of 20, the
                                                                    same five survivors
faults check                             4 of 4, 1 of 1             4 of 4, 1 of 1
=======================================  =========================  =========================

The top's power rose by 0.3 mW with its clock and hold buffers, and its idle
share by 0.1 point, since the tiles' clock pins now carry two delay buffers
each. The VDD drop rose with the smaller die and the VSS drop fell, although
the VSS grid lost 11 bumps: the worst VSS node is now the SW tile's supply
pin, at 1.41%, where release 1.1's was the SE tile's at 1.66%. The top's
worst VDD drop is the NW tile's, at 1.62%.

Not run or not checked
----------------------

- The trials' budget tables were taken on detailed routes of each outline,
  not on the global routes, whose parasitics leave port nets unannotated.
  The same table on the global routes was refused by the script, as it
  must be, since a check that can't time a loaded net fails.
- The budget table's first line names no run, since run 18 was started
  without ``TILE_BUDGETS_RUN``. Its rows are those of run 17's table, which
  the same script wrote on the same files.
- Every target was rerun but the tile's own layout checks beyond sign-off's,
  since the tile's layout is release 1.1's.
- CI ran on the commits after the release, which change the CI lanes, the
  hand-off files and documents, and its figures are in the release note.

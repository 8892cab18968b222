Release notes
=============

After release 1.2
-----------------

The static drop is now judged at the power of the workload's sustained
traffic, as the limits of both levels set, and our own flat timing and
per-tile budget table time hold at the slow corner as well as the fast one.
The RTL and the outlines are those of release 1.2. In the traffic window
release 1.2's layouts read 1.07% and 1.15% in the tile and 2.93% and 2.55% at
the top, over both levels' shares, so both grids changed. At the slow corner
the top side of 15 budget rows took more than the tile's output hold budgets,
which had been sized at the fast corner, so those budgets are now set at
each corner.

- The tile's grid stage adds an M5 strap of a rail just inside each row end
  beside a macro where no strap of that rail crosses the rails within 1 um,
  51 straps in all.
- The top carries four M9 straps under each bump column with 16 source points
  a bump, M7 straps over the tiles at 1.35 um, and two rows of seven V6 cuts
  at each crossing with a tile's supply pin.
- Tile outputs hold for 90 ps (link), 100 ps (configuration) and 90 ps (BIST)
  after the clock at SS, and for 70, 60 and 50 ps at FF as before, in every
  mode. The tile meets the slow budgets without repair, so its layout did
  not change.

Run 25 is ``make signoff SIGNOFF_RUN_ARGS=--release`` in a fresh clone of
commit a552ac4 with an empty build folder. Its layouts are those of run 23
(commit ac10e0e) bit for bit, and both levels were judged against the
records that run 23 renewed, since the power, the tile's layout and the
top's grid had moved.

::

    SIGNOFF PASS npu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS exedra_npu: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: 33 of 33 steps passed

What it shows
~~~~~~~~~~~~~

- The static drop sums to 1.94% on VDD and 1.73% on VSS: 0.56% and 0.49% in
  the tile, 1.38% and 1.24% at the top, with each tile at 109.4 mW and the
  block at 445.5 mW in the workload's traffic.
- The tile meets setup by +7.0 ps and hold by +13.9 ps, the top by +38.4 and
  +9.5 ps, in every mode and corner. Flat timing across both levels meets
  setup by +0.9 ps and hold by +34.9 ps at the slow corner and +11.7 ps at
  the fast one.
- All 120 timed rows of the budget table hold, at setup and at hold at both
  corners. The least margins are +17.2 ps at setup (NE scan outputs),
  +25.1 ps at hold at SS (SE link outputs) and +23.0 ps at FF
  (SW BIST outputs).
- The whole block idles at 5.00% of full-load standard-cell power at SS
  (3.30% at TT), and every other script of the project passed, among them
  the SoC-side check of the new hand-off (event inputs +70.4 ps).
- The M7 straps over the tiles leave no top-level track there, and no top
  signal needs one. The top's global route read 99% at its tightest spot.

What stays open
~~~~~~~~~~~~~~~

Every item of release 1.2's list below stays open, with these figures from
run 25:

- The top has 509 hold buffers (730 at release 1.2). The hold breakdown was
  not run on this layout.
- The tiles' clocks end 15.7 to 16.6 ps late against the spine's mean after
  routing (20 to 21 ps at release 1.2), and the block's mean clock arrival
  is 432.9 ps at the slow corner (478.0 ps). Every budget row holds with it.
- Flat setup across both levels is +0.9 ps, inside the SE tile (+2.4 ps at
  release 1.2).
- CI passed in 1,916 s on commit 969099a, over its 30-minute aim by 116 s.

Release 1.2
-----------

Release 1.2 of exedra-npu is commit 0c9d14d. It shrinks the top level's die
from 494.208 x 447.120 um (220,970 um2) to 464.400 x 438.480 um (203,630 um2),
7.8% less, by sizing the spine column and the south strip from their measured
demand. The RTL, the tile and its layout, the port budgets and the
constraints are those of release 1.1.

Run 18 is the release run: ``make signoff SIGNOFF_RUN_ARGS=--release`` in a
fresh clone of commit 0c9d14d with an empty build folder. The top's record
was renewed first on the same layout (run 17), since its size, wire length
and slack figures moved.

::

    SIGNOFF PASS npu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS exedra_npu: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: 32 of 32 steps passed

What changed
~~~~~~~~~~~~

- The floorplan stage sizes the column as the widest of three needs: the
  centre units in a region over the tile pins they talk to, the event and
  clock ports under the column, and the through nets at half the vertical
  tracks. The strip is the taller of the ports' horizontal tracks and the
  skid buffers' rows, and the south units sit in the column's foot. The
  column went from 63.072 to 33.264 um and the strip from 15.12 to 6.48 um.
- The event, clock and tile scan ports stand at 0.384 um, so that none lies
  further from the column than in release 1.1. ``make top-check-pins``
  holds each to its release 1.1 distance.
- The scan swap puts the new scan flops back into their placement groups,
  which they had lost, and the placement stage removes the regions after
  global placement, because legalization kept clock and repair buffers out
  of them.
- The tile clock leaves stand beside their pins, and the balance of the
  spine against the tiles is corrected in both directions, in the tree stage
  and again on the global routes, and reported after routing.
- The bump grid has 23 columns: 132 VDD and 121 VSS bumps (132 of each
  before), and the power sources, the grid and the pins follow the die.
- ``make top-trials``, ``make top-demand`` and ``make hold-breakdown`` report
  the outline trials, the demand and every hold buffer. The top's sign-off
  configuration sets a goal of 210,000 um2 on the die.
- CI runs the tile's early check in a lane of its own.

What it shows
~~~~~~~~~~~~~

Every figure of release 1.1 holds in run 18 (run record of release 1.2
compares each):

- Both whole runs passed with the release bars, the faults and the record
  included. The top's record was renewed on this layout in run 17.
- The top meets setup by +42.0 ps and hold by +9.8 ps in every mode and
  corner (release 1.1: +27.9 and +11.9 ps), and flat timing across both
  levels by +2.4 and +10.7 ps (+2.3 and +13.9 ps). The worst path is still
  ``ev_out_ready`` into the egress buffer's head registers.
- All 120 rows of the per-tile budget table hold. The least setup margin is
  +27.8 ps on the NE scan outputs at speed, where release 1.1 had +7.7 ps on
  the NW ones, and the least hold margin +24.8 ps (+26.6 ps).
- The static drop of both levels sums to 1.98% on VDD and 1.77% on VSS
  (1.87% and 2.02%), the top's share 1.62% and 1.41%, with 121 VSS bumps.
- The whole block idles at 5.02% of full-load standard-cell power at SS
  (4.92%), the block draws 249.3 mW (248.9 mW), and the cycles per delta
  (9.00), link latency (5), BIST cycles (2,567), mutants and coverage are
  unchanged. BIST faults, scan capture and the four-state reset checks pass
  on the new top netlist, and the channels between tiles stay at 4.3 um.
- The top's cell area fell to 1,877.6 um2 (1,929.3 um2) and its wire length
  to 160,391 um (231,455 um), with 730 hold buffers (593).
- The tile's hand-off files have release 1.1's SHA-256: its abstract, its
  three timing views and the BIST map. The top's files are new.
- CI passed 29 of 29 steps on a clean clone of commit ce2bd8d with an empty
  HOME, all lanes in 1,851 s (release 1.1: 1,921 s), and 28 of 28 in 1,881 s
  on commit 3f38b74 before the tile's layout checks were split. That is still
  over the 30-minute aim: the tile's flow (1,023 s) and its routing and slack
  checks (753 s) now set the time, and the split saved less than the macro
  check's share, since that check took 106 s alone.

What stays open
~~~~~~~~~~~~~~~

Every item of release 1.1's and release 1.0's lists below stays open but
the scan-output margin, which the pin row closes (+27.8 ps where it was
+7.7 ps). New with release 1.2:

- The top has 730 hold buffers, 593 at release 1.1. The hold breakdown finds
  202 of them needed at the 8 ps floor and none on a tile pin's path. Four
  changes at the tree and repair steps were tried and none kept a gain
  across outlines (run record of release 1.2).
- The clock balance is corrected on global routes, and detailed routing
  moved it by a further +10 ps, so the tiles end 20 to 21 ps late against
  the spine's mean. Every budget row holds with it.
- The balance step added delay in rounds on both sides of the tree, four
  buffers before the spine's branch and three before each tile's clock pin,
  where one side alone would have balanced it. The block's mean clock
  arrival rose from 400.8 to 478.0 ps at the slow corner, which the SoC's
  port registers must follow (integration note, section Port budgets), and
  the top's clock power with it.
- The strip's track rule counts the 160 ports beside the column, where 218
  nets cross the strip's busiest cut, with M6 at 86% there.
- The trials' budget tables were taken on a detailed route of each outline,
  since the global route's parasitics leave port nets unannotated.
- CI takes 1,851 s against its 30-minute aim (1,800 s).
- The north half of the column holds no cells above the centre region, as
  at release 1.1. The column's height is the tiles'.

Release 1.1
-----------

Release 1.1 of exedra-npu is commit 2ea6f7e. It adds tests, not design: the
RTL is that of release 1.0 and the layouts of both levels are built from the
same inputs. It shows the memory BIST failing where it must, a scan capture
cycle on both final netlists, and faults special to this design caught by
sign-off's ``faults`` check.

Run 15 is the release run: ``make signoff SIGNOFF_RUN_ARGS=--release`` in a
fresh clone of commit 2ea6f7e with an empty build folder.

::

    SIGNOFF PASS npu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS exedra_npu: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: 31 of 31 steps passed

What changed
~~~~~~~~~~~~

- The SRAM models take one planted fault each, off by default: stuck-at,
  transition, address decoder and inter-word coupling faults, the classes
  that the specification's Memory BIST section says March C- detects.
- A fault testbench of the top (``make bist-faults``) plants them in all
  116 macros over five passes and a clean one, and reads each tile's
  BIST_RESULT over AHB-Lite against the BIST map.
- The hand-off gains ``scan_chain_order.csv``, the order and inversions of
  every chain, traced from the final netlists. ``make scan-capture-tile``
  and ``make scan-capture-top`` shift 64 random patterns into every chain,
  take one capture cycle and compare every unloaded bit outside a mask
  fixed from the netlists with the synthesized netlist, loaded and read by
  name.
- Five faults in sign-off's configurations, four at the tile and one at the
  top (verification note, section Faults in sign-off).
- make targets for the bench runs from random and unknown start states
  (``bench-random``, ``bench-four-state``) and a counter of the latency
  run's flush case (``flush-case``), each with a bad input that must fail.
- Run ``core_reset`` cuts a CHAN write with a core reset at each of 16 core
  edges into it and reads every channel word back as 0 after two resets.
  The bench keeps its twelve runs.
- ``make signoff`` runs every new test in its script lane, and CI runs them
  too: the bench tests beside the layout flows and the scan capture checks
  after the top's flow. Only the whole sign-off runs of ``make signoff``
  plant the five faults, since CI runs no ``faults`` check. CI passed 27 of
  27 steps on a clean clone of commit 2ea6f7e with an empty HOME, in 1,921 s
  against 1,766 s before.

What it shows
~~~~~~~~~~~~~

- Every macro of the 116 fails at the BIST_RESULT bit that the BIST map
  names, for every fault class claimed and both macro kinds, read over
  AHB-Lite within 2,567 core cycles a pass, and the flags read clean at the
  next pass. A fail flag lost in the reduction fails the test.
- Every unmasked bit of 64 capture patterns matches the netlist before scan
  at both levels (678,912 bits of the tile, 2,882,944 of the top). The mask
  covers the macro read-data captures and, at the top, three flops outside
  the chains and the 55 they feed. A swapped chain order and an open scan
  input fail the check.
- Sign-off's ``faults`` check passed at both levels: a stuck SRAM cell, test
  logic at a macro's read data, a swapped chain order, a chain ending on a
  flop without reset and a lost BIST fail flag were each caught.
- The bench passes from four random starts, from all ones and from unknown
  state, and the flush case of run ``latency`` is reached.
- Every timing, size, power, drop, budget, coverage and mutant figure of
  release 1.0's table repeats in run 15 (run record of release 1.1). The
  layouts are built from the same inputs, and every file of the hand-off
  package but the GDS, whose time stamps differ, and the budget table,
  whose first line names its run, has the SHA-256 of run 14's.

What stays open
~~~~~~~~~~~~~~~

Every item of release 1.0's list below stays open, but for these, which
release 1.1 closes: the bench's missing scan capture and macro faults, the
RTL runs without a make target, and the flush check that could go empty.

- The surviving top mutant on a channel shift register is now backed by a
  run, not an argument alone, and still survives, since the reset clears
  the value it writes.
- The fault models cover the macros' cells and address decoders, not the
  test muxes, command copies or row flags of the BIST path, and the
  functional check after a failed pass exercises NW only.
- The scan capture runs without delays and pulses both clocks together.
  Masking the 55 flops that the spine's non-scan flops feed is wider than
  needed, since ``test_mode`` makes most of them known.
- March C- with solid backgrounds does not detect coupling between bits of
  one word, as the specification states.

Release 1.0
-----------

Release 1.0 of exedra-npu is commit 9816e78. It holds the RTL as frozen at
commit 6979852 with the one change of commit 5d5d53a (reset of the event
output's head register and of ``ahb_hrdata``), the tile constraints with the
per-port budgets of commit 160d278, the top flow with setup repaired after
routing to a 35 ps margin (commit b42bee6), and the record that the whole
runs compare with (commit 9816e78). Later commits change only documents,
generated tables, the layout pictures and the notes on the team's tools.

Run 14 is the release run. From an empty build folder in a fresh clone of
commit 9816e78 we ran ``make signoff SIGNOFF_RUN_ARGS=--release``, which built
both levels from the RTL to GDS, ran each level's whole sign-off with the
release bars and ran every script of the project. ``make handoff
HANDOFF_RUN=14`` then packed the hand-off from that clone's layouts.

::

    SIGNOFF PASS npu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exedra_npu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 19 of 19 steps passed

Targets
~~~~~~~

Every figure is run 14's, and every limit is the specification's.

=======================================  ======================================  ==========================================
target                                   limit                                   run 14
=======================================  ======================================  ==========================================
core clock, tile, every mode and corner  678 ps (1.475 GHz), hold 8 ps           setup +8.0 ps, hold +13.2 ps
core clock, top, every mode and corner   678 ps, hold 8 ps                       setup +27.9 ps, hold +11.9 ps
flat timing across both levels           every mode, SS and FF                   setup +2.3 ps, hold +13.9 ps,
                                                                                 shift setup +3.61 ns
per-tile budgets                         the tile's port budgets, per port       all 120 timed rows hold, least
                                                                                 +7.7 ps (NW scan outputs at speed)
input deltas retired per tile            at most 9 cycles                        9.00 (bench run ``workload``)
tile output to another tile's input      at most 6 cycles                        5 (bench run ``latency``)
BIST of all 116 macros                   at most 4,000 core cycles               2,567, each result read over AHB-Lite
flops per scan chain                     at most 800                             795 (tile), 113 to 366 (spine), every
                                                                                 chain shifts in simulation
outputs known after reset                no output unknown                       none at either level
tile utilization at RTL freeze           62%                                     62.1% placed (65.1% routed)
channels between tiles                   at most 10 um                           4.3 um
outline                                  tile 46,190 um2, die 221,357 um2        46,097 um2 and 220,970 um2
static IR drop, sum of both levels       3% a rail                               1.87% VDD, 2.02% VSS
SLVT share                               at most 25% of cells                    0% of 474,868 cells
idle standard-cell power                 at most 15% of full load, SS            4.92% (13.10 of 266.31 mW),
                                                                                 3.21% at TT
test logic at macro read data            none                                    none in 2,112 read data bits
mutants                                  sign-off bars (26 of 30, 14 of 20)      tile 30 and 20, top 28 and 17
coverage                                 sign-off bars                           lines 100% at both levels, branches
                                                                                 99.5% (tile) and 99.7% (top)
=======================================  ======================================  ==========================================

The layouts of run 14 are those of run 13 (the same DEF, netlists and
parasitics at both levels, from the same inputs; the GDS files differ only
in the time stamps of their library and cell records), and so is every
timing, power, drop and budget figure. The
tile is 215.568 x 213.840 um and the die 494.208 x 447.120 um. The block's
power is 248.9 mW, 242.9 mW of it in the four tiles, at 60.7 mW each.

Each whole run compares its figures with the record in runs/signoff.csv
(34 figures for the tile, 35 for the top, all within the record's 2%). The
tile's recorded figures are run 11's. The top's size, placement, routing and
timing figures were recorded on run 13's layout, and its power and bench
figures are run 11's.

Hand-off
~~~~~~~~

The package (``make handoff``) holds the top GDS, the top abstract, the top's
Liberty at the slow, typical and fast corners, the top netlist, one SPEF a
corner, one SDC a mode, the tile abstract and its Liberty at each corner, the
per-tile budget table, the BIST map and the scan chain list.
``handoff/manifest.csv`` lists every file with its size, SHA-256, the run and
the commits, and ``handoff/soc_check.txt`` gives the timing check of the top's
model as the SoC loads it. The integration note describes the package, its
pins, budgets, BIST sequence and scan chains.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- Estimates. The SRAM macros are the kit's stand-ins, with typical-only
  timing views (a 10% derate) and the specification's assumed power (3 mW for
  each active 256x128 macro, 1.5 mW for each 128x64 macro). Every path
  through a macro, the power figures, the static drop and the idle ratio
  rest on them. The drop analysis is static, with ideal supplies at the bump
  points, and glitch power is left out of the activity.
- What sign-off did not check. ASAP7 has no LVS deck, so LVS traces the
  GDS's metal and vias to the cells' pins and extracts no device, and the top
  traces the tiles to their pins only. DRC ran on 97 of the tile's 484
  windows and 450 of the die's 2,250, and leaves out the rules that stock
  blocks break too. The kit has no antenna rules. The equivalence check
  compares with ``scan_en`` at 0 and leaves the scan outputs out, and 1,659
  of the tile's 42,438 compare points rest on 20,000 random cycles instead of
  a proof. ``bist_mode`` is listed as static with a reason, which the
  crossing check does not verify. One set of RC rules serves every corner.
- The scan-output budget of the tile holds by +7.7 ps (NW tile at speed),
  where the scan ports carry no function.
- Five top mutants of the sign-off's draw survive (numbers 6, 9, 92, 106 and
  109). The verification note argues that none changes a port, and one of
  them (the channel shift register written in the first cycle of a reset)
  rests on that argument alone, since no run puts a core reset inside a CHAN
  write.
- The testbench takes no scan capture cycles and can't inject a macro
  fault, so a failing BIST result is never seen. The flush check of the
  ``latency`` run rests on the present credit return timing and could stop
  reaching its case, while still passing, if that changes.
- The RTL runs from random and unknown start states were made by hand (on
  commits 7ea0dda and 5d5d53a) and have no make target.
- ``ahb_htrans[0]`` is not decoded, so BUSY is taken as IDLE and SEQ as
  NONSEQ, and the slave takes one transfer at a time.
- Flat timing and the per-tile budget table run in open tools, each for a
  recorded reason. The router's timer takes an output delay's reference pin
  at the other edge, which moves the budget table's output groups, and its
  constraint check lists the unread ``ahb_htrans[0]`` as an unconstrained
  endpoint, which fails flat timing's coverage guard.
- In release 1.0 the one-tile idle power (a figure beside the target, which
  reads the whole block) ran in open tools without a recorded failure of the
  team's tools. Commit 8cf6ce2, after the release, moves it to the team's
  simulator and router, and on run 14's layouts it gives 1.39% against
  1.45%. The difference comes from the old activity writer and from the
  router's internal power of flops, as the notes on the team's tools give.

Floorplan, clocking, power and test
===================================

exedra-npu is built as four hardened copies of ``npu_tile`` around a spine
(``npu_spine``) that is placed flat in the top level ``exedra_npu``. This note
derives the main sizes and margins of that build at 1.475 GHz (678 ps) in
ASAP7. Cell figures come from the slow-corner Liberty of the kit, and macro
figures from its LEF and typical-only Liberty views. A number that rests on an
estimate, or on the typical-only SRAM views, is marked as an estimate. Figures
that only a run can give are left to that run, which is named with them.

Wire delays below come from test paths that we placed in OpenROAD with the
platform's wire RC at the slow corner. A long repeated wire on M4 and M5 costs
about 0.6 ps per um after a launching flop of about 100 ps (estimate).

Tile outline
------------

A tile holds 29 macros, with the sizes of their LEF views in the kit.

==================  ===================  ==============  =====  ==========
macro               contents             size (um)       count  area (um2)
==================  ===================  ==============  =====  ==========
fakeram_256x128     weights              16.72 x 84.00   4      5,617.9
fakeregfile_128x64  pre-activations      8.36 x 33.60    16     4,494.3
fakeregfile_128x64  last-sent values     8.36 x 33.60    8      2,247.2
fakeregfile_128x64  change masks         8.36 x 33.60    1      280.9
total                                                    29     12,640.3
==================  ===================  ==============  =====  ==========

The cell area follows from the register count of the tile pipeline in the
specification (section Tile pipeline). Each flop becomes a scan flop
(``SDFHx1``, 0.3645 um2). The table counts the registers that the stage table
and the units need at 64 lanes.

====================================================================  ======
registers                                                             flops
====================================================================  ======
link input register, input queue (8 x 32), pointers, credit counters  330
sequencer, operation, position and valid bits of P0 to P9             250
weight capture flops at P2 (4 x 128)                                  512
products at P3 and P4 (2 x 64 x 17)                                   2,176
accumulator capture flops at P4 (16 x 64)                             1,024
sums at P5, P6 and P7, kept for forwarding (3 x 64 x 16)              3,072
scaled products at P6 (64 x 24)                                       1,536
activations at P8 (64 x 8)                                            512
last-sent and mask capture flops at P8 (512 + 64)                     576
hand-off at P9 (new activations, deltas, changed set)                 1,152
two position records (2 x (7 + 64 + 64 x 9))                          1,294
channel parameters (64 x 20)                                          1,280
configuration, weight row merge, BIST engine, clock root              400
total (estimate)                                                      14,114
====================================================================  ======

The other 55,900 of the 70,000 cells planned for a tile are taken at 0.085 um2 each
(estimate). That is the area of a two-input gate (``NAND2x1``, 0.087 um2) in a
mix with smaller inverters and larger adder, XOR and buffer cells. The flow does
not use the ``xp`` cells of the kit, which leaves 0.087 um2 as the smallest
two-input gate.

=====================================  =====================  ==========
item                                   basis                  area (um2)
=====================================  =====================  ==========
scan flops                             14,100 x 0.3645        5,140
other cells                            55,900 x 0.085         4,750
macros                                 LEF sizes              12,640
cells and macros                                              22,530
core at 62%, less 0.4% for taps        22,530 / 0.6157        36,600
=====================================  =====================  ==========

The core height is set by one lane-group column. A weight macro (84 um) stands
above the two activation macros (2 x 33.6 um) with a 20.52 um band of logic
between them, which gives 171.72 um. On the 2.16 um grid of rows and M4 tracks
that is 172.8 um, and the width follows as 212.1 um. With a 2.16 um core margin
the tile outline is about 216.4 x 177.1 um (estimate). The tile floorplan
recomputes the outline from the synthesized area at 62%, and since run 10 it
sizes the core for the cells as placed. Run 11's tile is 216.000 x 213.840 um,
because its standard cells took 12,768 um2 after synthesis and 15,833 um2
after routing, against the 9,890 um2 estimated here.

The architecture plan (section First floorplan) took a tile of 185 x 185 um.
At 62% that core holds 21,220 um2 of cells and macros, which leaves 8,580 um2
for cells. After the scan flops, each of the other 55,900 cells would have
0.062 um2, less than any two-input gate that the flow may use. With our estimate
that outline would run at 66%.

Die outline
-----------

The die is two tiles wide with the spine column between them, and two tiles
high above a strip for the chip interfaces.

===================================================  ============
item                                                 um
===================================================  ============
spine column between the west and east tiles         30.24
channel between the north and south tiles            4.32
south strip                                          15.12
width (2 x 216.43 + 30.24)                           463.1
height (15.12 + 2 x 177.12 + 4.32)                   373.7
die area                                             173,000 um2
===================================================  ============

The only channels between tiles are the two gaps between a north and a south
tile, at 4.32 um (16 rows), well under the 10 um limit. The column between the
west and east tiles is not a channel, because it holds the spine. It is at least
30 um wide, which leaves room for the router at the centre and for the repeaters
on the wires to the north tiles. The south strip is at least 15 um high, because
shorter rows beside a macro get no taps. The top floorplan widens either one if
the spine's synthesized area needs it. The die area is within 1% of the
420 x 410 um of the architecture plan, but the die is wider and lower because
the lane-group column fixes the tile height.

Run 11's die is 495.072 x 447.120 um (221,357 um2). The taller tile sets its
height. The top floorplan derived the spine column (63.072 um) from the area
of the centre units and the height of the link zone, and the channel between
north and south tiles is 4.344 um. Release 1.2 derives the column and the
strip from measured demand instead (note "Top floorplan", section Outline):
in run 17 the column is 33.264 um and the strip 6.48 um, and the die
464.400 x 438.480 um (203,630 um2). The strip's rows run the whole die width
under the south tiles' halo, and the tap stage places their taps as in any
other row, so the 15 um floor was not needed.

Floorplan
---------

The spine runs north to south through the centre of the die. The router sits at
the centre, between the link pins of the four tiles.

=========  ==============  ===========  ==========================
tile       instance        orientation  spine edge in the die
=========  ==============  ===========  ==========================
NW         ``u_tile_nw``   R0           east, link pins at the south end
NE         ``u_tile_ne``   MY           west, link pins at the south end
SW         ``u_tile_sw``   MX           east, link pins at the north end
SE         ``u_tile_se``   R180         west, link pins at the north end
=========  ==============  ===========  ==========================

All tile pins are on the spine edge (east in R0), on M4 at a 0.288 um pitch.
The clock, reset and link pins start at the south end of that edge, followed by
status, configuration, BIST and test pins. One netlist suits all four copies,
because MY keeps the vertical order and MX turns the link end toward the
centre. The 193 pins with their group gaps take 63 um of the 213.84 um edge in
run 11, from 4 to 68 um from the tile corner nearest the die centre.

All chip-level ports are on the south edge on M5. The chains of the west tiles
are at the west end, then the bus, the event streams around the clock pins on
the spine's centre line, the test controls and spine chains, and the chains of
the east tiles. The 314 ports take about 265 um of the 495 um edge in run 11
(x = 85.5 to 350.5 um).

The south strip holds the AHB-Lite slave, both halves of the bridge and the
reset synchronizer, each beside its pins. The configuration master and the
BIST sequencer are placed at the centre with the router, because they drive
and read all four tiles. The reset sequencer and its pipeline to the tiles are
placed by timing. Both event streams are registered in buffers placed right
above their pins, for the reason given under Event ports.

Inside a tile the four lane groups of 16 lanes stand side by side from the west
edge. Each group is a pin-facing pair around a channel of about 18 um of lane
logic:

- on the west side, the weight macro at the top and the two activation macros
  at the bottom, in MY with their pins to the east,
- on the east side, the four accumulator macros, in R0 with their pins to the
  west.

A lane's data then stays inside its group. The strip along the spine edge, about
31 um wide, holds the link input, sequencer, configuration, BIST engine and
emitter, with the mask macro (MY) facing the emitter. The macro pins are on M4
on one vertical edge, and no macro is turned by 90 degrees.

Timing budget
-------------

A register-to-register path at the slow corner has the following budget.

=================================================================  ======
item                                                               ps
=================================================================  ======
period                                                             678
setup uncertainty                                                  20
scan flop clock-to-output and setup (RVT 68 + 41, LVT 49 + 29)     100
left for logic and wire                                            558
left after 5% OCV (558 / 1.05)                                     531
SRAM clock-to-output (218 typical + 10%, estimate)                 240
SRAM input setup (50 typical + 10%, estimate)                      55
=================================================================  ======

The SRAM views are typical only and carry a 10% derate in place of 5%. A
read leaves 678 - 20 - 240 - 41 = 377 ps before the capture flop, which sits
at the macro pins and uses almost none of it. A write or an address leaves
678 - 20 - 68 - 55 = 535 ps, or 509 ps after OCV.

The accumulate loop (P4 to P5 and back through forwarding) gets the full 531 ps
for the 16-bit forwarding mux, the add and the saturation.

Hold into the macros is close. The views ask for 50 ps, and with 8 ps of
uncertainty a macro input needs 58 ps at the fast corner. A scan flop and its
output inverter give about 46 ps, and with the BIST test mux about 60 ps
(estimate, ideal clocks, 5% early derate). The hold repair in the routed tile
gives the real count of delay cells.

Tile port budgets
-----------------

Each tile input and output has at least 300 ps outside the tile in ``func``
and ``bist`` (4 ns in ``shift``), counted from the mean clock arrival at the
tile's registers, and outputs may change from the clock on (a hold budget of
0). With 300 ps the tile keeps 678 - 20 - 300 = 358 ps, or 317 ps to an input
register after its setup. A spine flop to tile flop path therefore has 658 ps,
split as below in the plan (estimates).

All of these paths fit with more than 300 ps to spare. The tightest part is the outside
share of the paths from the south strip to the north tiles, at about 245 of
300 ps. A spine register on a tile port path must therefore stay within about
250 um of wire of its pin.

The layouts of run 11 showed more on the top's side than the plan's
estimates (per-tile budget table, "Tile budgets" in the integration note). At
speed the spine took up to 311.0 ps to ``lin_data``, 303.8 ps to the
configuration inputs and 331.0 ps to ``bist_start``, and the scan ports, which
pass from the block's own ports with their 100 ps already spent, 350.7 ps
in and 323.4 ps out. The spine's capture registers are clocked after the
tile's reference register, so the top needed tile outputs to hold 43.2 ps
(link), 27.9 ps (configuration) and 24.1 ps (BIST) after the clock. In shift
the test and mode pins pass from the block's ports through buffer trees to
the tiles, up to 552.7 ps on top of the block's own 4 ns.

The gap between the tile's reference register and the spine's capture
registers grows with the clock trees' delay, so the hold that the top needs
is larger at the slow corner. Run 23's budget table showed 64.9 ps (link),
70.3 ps (configuration) and 57.8 ps (BIST) at SS, against 27.9, 34.0 and
27.0 ps at FF.

The tile's constraints therefore give the top that share: where the top side
took more than the specification's budget, the tile's budget is the run-11
figure plus at least 25 ps, rounded up to 10 ps. The hold budgets follow the
same rule at each corner, from run 11 at FF and run 23 at SS. Every other port
keeps the specification's figure.

==================================================  ======================  ===========
ports                                               top side, run 11        tile budget
==================================================  ======================  ===========
``lin_data``, setup                                 311.0 ps                340 ps
configuration inputs, setup                         303.8 ps                330 ps
``bist_start``, setup                               331.0 ps                360 ps
``scan_in``, setup at speed                         350.7 ps                380 ps
``scan_out``, setup at speed                        323.4 ps                350 ps
``rst_n``, ``lin_valid``, ``lout_credit``, setup    at most 225.8 ps        300 ps
other outputs, setup                                at most 245.6 ps        300 ps
link outputs, hold after the clock, FF              43.2 ps                 70 ps
configuration outputs, hold after the clock, FF     27.9 ps                 60 ps
BIST outputs, hold after the clock, FF              24.1 ps                 50 ps
link outputs, hold after the clock, SS              64.9 ps (run 23)        90 ps
configuration outputs, hold after the clock, SS     70.3 ps (run 23)        100 ps
BIST outputs, hold after the clock, SS              57.8 ps (run 23)        90 ps
``scan_out``, hold after the clock                  none (+63.6 ps over 0)  0
test and mode pins in shift                         up to 4,552.7 ps        5 ns
other ports in shift                                at most 311.0 ps        4 ns
==================================================  ======================  ===========

Link outputs are ``lout_valid``, ``lout_data`` and ``lin_credit``;
configuration inputs ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``,
and outputs ``cfg_ack``, ``cfg_err``, ``cfg_rdata`` and ``tile_idle``; BIST
outputs ``bist_done`` and ``bist_fail``; the test
and mode pins in shift ``bist_mode``, ``scan_en``, ``scan_in`` and
``scan_out``.

The hold budgets are ``set_output_delay -min`` values of -70, -60 and -50 ps
at FF, which make the tile's hold repair keep each output stable that long
after the clock, and -90, -100 and -90 ps at SS, the same in every mode.
Sign-off times one corner a session, and the constraints take the slow budgets
where ``SIGNOFF_ROLE`` is ``slow``. The flow repairs both corners under one
set of constraints, which take the fast budgets. At SS the tile's output
drivers switch at least 162 ps after the reference (run 23), so the slow
budgets hold without repair. The tile had the room: alone, with the 300 ps
budgets of run 11, its tightest paths were 14.3 ps on ``lin_valid`` (kept at
300 ps), 59.5 ps on ``cfg_wdata`` at setup, and 49.9 ps (``scan_out``) to
57.7 ps (``lout_data``) of hold slack on outputs.

The tile captures ``rst_n`` in a leaf register on the ungated branch and fans it
out from there. A synchronous reset to some 14,000 flops needs more than the
317 ps that the tile keeps at the pin, and the ungated register also sees the
reset while the root clock gate is closed.

Both budgets count from the mean clock arrival of their own level. The top's
clock tree must therefore clock each tile clock pin early by the insertion
delay inside the tile, about 300 ps at the slow corner (estimate). A tree that
treats the tile clock pin like a register pin clocks the tile registers that
much after the spine registers. Paths into the tile then miss hold at the fast
corner by nearly the insertion delay there. The timing view that OpenROAD
writes for the tile records its clock tree path, and the OpenROAD tree builder
balances the tile clock pin against it. The flat timing check across both levels
confirms the alignment.

Event ports
-----------

The event streams have 300 ps outside the die each way. The router at the
centre is about 220 um of wire from the event pins, because its placement
region spans y = 201 to 261 um on run 11's die (the plan's 374 um die gave
195 um). A flop placed 220 um from an output pin used 339 of the 358 ps in
our test placement, and one gate after the flop missed by 34 ps. ``ev_in_ready`` has that gate (reset and BIST), and
``ev_out_ready`` arrives at the router about 420 ps into the cycle before the
egress logic starts.

Both streams are therefore registered at the south edge. Each buffer keeps its
port registers within about 20 um of the pins and gives a registered ready.

====================================  ===========================  ======
path                                  estimate                     ps
====================================  ===========================  ======
buffer register to ``ev_out_*`` pin   100 + 20 um                  115 of 358
``ev_in_*`` pin to buffer register    300 + 20 um + setup 41       355 of 658
buffer to router, inside the die      100 + 220 um + setup 41      273 of 658
====================================  ===========================  ======

``ev_in_ready`` is the registered ready of the buffer, gated by the output of
the reset synchronizer and by BIST. The synchronizer therefore sits beside these
pins too. The buffers add a cycle between the pins and the router. The 6-cycle
latency from one tile to another does not pass through them.

Clock structure
---------------

``core_clk`` enters at the south edge on the spine's centre line. A trunk runs
up the column to the centre, where it branches to the four tile clock pins and
to the clock gates of the router. The registers of the south strip take their branch
near the start of the trunk, delayed to match the tiles' mean arrival.

Each tile has one root clock gate (``ICGx2``) about 6 um inside its clock pin.
Its enable is computed one cycle early from registers in the spine-edge strip:

- input queue not empty,
- pipeline or emitter busy,
- output credits outstanding,
- a configuration access,
- BIST started or running,
- tile reset.

The enable is registered in a flop beside the gate, clocked on the ungated
branch ahead of any tree. Because the enable flop resets to 1, the gate is open
through reset and at power-up. The flop has only internal inputs and never sits
on a port path. A status register on a leaf is clocked one insertion delay after
the root, which leaves the enable logic 678 - 20 - 300 - 68 - 41 = 249 ps
(estimate). That suffices because all its terms come from the strip beside the
gate. The flop then reaches the gate enable in 68 + 61 = 129 ps, far inside
the cycle.

The ungated branch of a tile clocks the link input register, the input queue,
the first registers of ``cfg_req`` and ``bist_start``, the ``rst_n`` register
and the output credit counter. No arriving event, request, start or credit is
lost while the gate is closed. The tree balances both branches so that every
port register lies within the 33.9 ps of the mean that sign-off allows. In
run 11 the largest offset at the slow corner was 12.0 ps in the tile and
13.6 ps at the top. The router gates follow the same rules.

``hclk`` enters beside the AHB-Lite pins and clocks only the AHB-Lite slave and
the ``hclk`` side of the bridge, both in the south strip. The bridge handshake
through ``sync_2ff`` and the reset synchronizers are the only crossings. In
``shift`` both clocks run at 10 ns on their own ports, and ``scan_en`` is the
test enable of every clock gate.

Power and IR drop
-----------------

The static drop limit is 3% per rail, 21 mV of the 0.7 V at the typical corner
where the drop is checked. The tile takes 0.8% (5.6 mV) in its M1 and M2 rails
and M5 and M6 straps. The top takes 2.2% (15.4 mV) from the bumps through M9,
M8 and M7 to the tiles' M6 supply pins. The two drops add, and the project's
own check sums them.

The requirements assume 3 mW for each active 256x128 macro and 1.5 mW for each
128x64 macro. A tile then draws 4 x 3 + 25 x 1.5 = 49.5 mW in its SRAMs, and
the die 198 mW (estimates). At 0.7 V that is 71 mA for a tile and 283 mA for
the die.

The Liberty views of the kit charge 1.345 pJ on each edge of a clock pin,
2.69 pJ a cycle, or 3.97 mW a pin at 1.475 GHz. ``fakeram_256x128`` has one
clock pin and ``fakeregfile_128x64`` two (``rclk``, ``wclk``). These figures
therefore give 4.0 and 7.9 mW a macro and 214 mW a tile. That is 4.3 times the
requirements' figure and would put the top's drop near 5%. The flow therefore
makes run-time copies of both views without internal power (``make views``
writes them to ``build/views``) and keeps their timing as the kit gives it.
The limits of the tile add 3.0 and 1.5 mW for each instance in its place.

The SoC feeds the die from 16 um bumps on M9, on a 20 um checkerboard with VDD
and VSS on alternate sites. Each rail then has a bump every 40 um in x and y,
132 of each rail on run 11's die. The SRAMs alone draw about 2.1 mA a bump
(estimate).
The power sources of the drop analysis at the top are points along the M9 straps
under each bump.

Idle power
----------

When a tile has nothing queued, in flight or owed, every enable term is 0 and
its root gate closes. What stays clocked is the ungated branch (about 300 flops,
2% of the flops in a tile, estimate), the trunk and the tile roots, the
ungated link registers of the router and the ``hclk`` side. Idle standard-cell power is then
that clock load with the leakage, which we expected at a few percent of full load
against the limit of 15%.

Measured for the whole block at the slow corner (run 11, from the top's final
netlist with the tile's on each copy and gate-level activity of the bench's
throughput and idle windows), idle is 4.85% of full load (12.87 of 265.07 mW)
and 3.16% at the typical corner. In idle 2,462 of the spine's 2,672 flops are
still clocked, and leakage at SS 100 C is about ten times that at the typical
corner, so these two give most of the idle figure.

Scan
----

Chains never mix clock domains, hold at most 800 flops, and are stitched by
placement after a first global placement. A tile has a single domain, and its
gated and ungated flops share chains. No chain ends on the first flop of a
synchronizer. The ``DFFASRHQNx1`` flops of the reset synchronizer have no scan twin
and stay out of the chains. ``test_mode`` bypasses the synchronizer, which makes
the reset controllable from its pin during scan test.

Each tile has 16 chains and the spine 8, seven on ``core_clk`` and one on
``hclk``. The top has 72 scan inputs and 72 scan outputs. The chain list is
in the integration notes, section Scan chains.

The register table under Tile outline gives about 14,100 flops a tile
(estimate), more than 16 chains of at most 800 can hold. Synthesis gives
12,720 (run 11), so the 16 chains hold 795 flops each and the top keeps 72
scan ports each way. The spine's eight chains hold 113 to 366 flops.

Memory BIST
-----------

In mode ``bist`` every tile runs March C- on all 29 of its macros at once, so
all 116 macros are tested in one pass. March C- makes 10 operations on each
word, one a cycle. The weight macros set the length at 10 x 256 = 2,560
cycles, and the 128-word macros finish after 1,280. The sequencer adds about
ten cycles: the start through the spine and the first tile register, the
engine start, the drain of the read pipeline at the end and the return of
``bist_done``. A pass then takes about 2,570 cycles against the limit of 4,000
(estimate). An engine that left one idle cycle between each read and its write
would take 14 x 256 = 3,584 cycles and still fit, with little margin. The
bench's ``bist`` run measured 2,567 cycles in run 11.

The BIST map and the procedure are in the integration notes, section BIST map.

Layers
------

=====  ===============================  ====================================
level  signals                          power
=====  ===============================  ====================================
tile   M1 to M6, pins on M4             M1 and M2 rails, M5 straps across
                                        the macros' M4 supply pins, M6
                                        straps as supply pins
top    M1 to M7, pins on M5, none       M7 straps across the tiles' M6
       over the tiles                   pins, M8 mesh, M9 under the bumps
=====  ===============================  ====================================

No top-level signal needs to cross a tile, because every tile pin faces the
spine. The two channels between north and south tiles carry no signal.

Figures to be measured
----------------------

Run 11's whole sign-off runs and the project's own scripts on its layouts
give the figures beside the estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 11 17 30 22

   * - figure
     - limit
     - estimate here
     - run 11
     - measured by
   * - tile cell area and flop count
     -
     - 9,890 um2, 14,100 flops
     - 12,768 um2 and 12,720 flops after synthesis (96,838 cells), 15,833 um2
       after routing
     - tile synthesis (``make synth-tile``), sign-off size
   * - tile utilization
     - 62%
     - 62%
     - 61.9% placed, 64.7% routed
     - ``make targets`` after placement, sign-off placement
   * - tile and die outline
     -
     - 216 x 177 um, 463 x 374 um
     - 216.000 x 213.840 um, 495.072 x 447.120 um
     - tile and top floorplan reports
   * - tile insertion delay
     -
     - 300 ps
     - 296 ps mean at the port registers (sign-off clocks, slow corner),
       339.1 ps in the slow timing view
     - tile clock tree, sign-off clocks
   * - tile and event port paths
     - 300 ps (events), per port at the tile (section Tile port budgets)
     - see above
     - sign-off timing met at both levels, and flat timing met (setup
       +4.4 ps, hold +8.5 ps). The budget table had 72 of 120 rows over the
       former 300 ps tile budgets.
     - sign-off timing at both levels, ``make flat-timing``,
       ``make tile-budgets``
   * - static drop
     - 0.8%, 2.2%
     -
     - tile 0.36% (VDD) and 0.30% (VSS), top 1.62% and 1.61%, sums 1.98% and
       1.91%
     - sign-off ``ir`` at both levels, sum of both levels
   * - idle standard-cell power
     - 15%
     - a few percent
     - 4.85% for the whole block at the slow corner, 3.16% at the typical
       corner
     - ``make block-idle-power`` (bench runs ``idle`` and ``workload`` on the
       final netlists)
   * - BIST cycles
     - 4,000
     - 2,570
     - 2,567
     - bench run ``bist``
   * - scan chain length
     - 800
     - 880 at 16 chains
     - 795 (tile), 113 to 366 (spine)
     - tile and top scan stitch, ``make scan-shift-tile scan-shift-top``

Integration notes
=================

``exedra_npu`` is handed to chip integration as one hard block in ASAP7. In
run 25's layout it is |die outline|. Four hardened copies of ``npu_tile``
(|tile outline| each, instances ``u_tile_nw``, ``u_tile_ne``, ``u_tile_sw``
and ``u_tile_se``) sit around the spine, which is flat in the top. Every
signal pin is on the south edge on M5, facing the fabric. The block routes
signals up to M7 and uses M8 and M9 for its power grid alone. Its abstract
blocks M1 to M9 over the whole outline, so no SoC wire may cross it. Ports
and registers are given in the note "Interface of exedra-npu".

This note describes the block at commit a552ac4. Run 25 built both levels
from an empty build folder in a fresh clone of that commit, and the whole
sign-off run of each level ended SIGNOFF PASS with the release bars. The
package described here was built from those layouts. Against release 1.2
(commit 0c9d14d) the RTL, the outline and the pins are unchanged, both power
grids are denser, and the tile's output hold budgets are set at each corner.
Every figure below is run 25's.

Outline and pins
----------------

The floorplan stage derives the outline afresh in every run. The die is two
tile widths plus the spine column, and its height is the south strip for the
pins, two tile heights and the 4.344 um channel between the north and south
tiles. The column and the strip are sized from the spine's demand, the
column on a 0.432 um grid and the strip on a 2.16 um grid, as the note "Top
floorplan" (section Outline) gives. Run 25's die is 464.400 x 438.480 um
(203,630 um2), under the goal of 210,000 um2 of release 1.2 and the area set
at RTL freeze (at most 221,357 um2). Release 1.1's die was 494.208 x
447.120 um, so the block is 29.808 um narrower and 8.640 um lower, and the
SoC must take its outline, pins and bumps from this package.

The pins are placed in groups from west to east with ``core_clk`` on the
spine's centre line, so their x positions move with the die width. The SoC
must therefore take the pins from the abstract of the package it receives,
not from an earlier one. The table below is generated from that abstract by
``make pin-table``, which also writes the full list, one row a bit, to
``handoff/pins.csv``.

.. include:: generated/pins.rst

The event streams and the core clock sit in the middle, under the spine, with
the tile scan chains beside them. The bus, whose budget is 1.1 ns, is at the
west end, and the spine's test pins at the east end. The note "Top floorplan"
(section Pins) explains this order.

Power
-----

The SoC feeds the grid from 16 um bumps on M9. They stand on a 20 um grid,
in a checkerboard centred on the die, with VDD where both the column and the
row index are even and VSS where both are odd. Each rail therefore has a bump
every 40 um in x and y. On run 25's die that gives 23 columns from x =
12.20 um and 22 rows from y = 9.24 um, 132 VDD and 121 VSS bumps. Release
1.1's die had 24 columns and 132 bumps of each rail. The east-most VSS column
now stands at x = 432.20 um, 32.2 um from the east edge over the SE tile.

======  ===================================================  ===============================
layer   shape                                                joined to
======  ===================================================  ===============================
M9      2.0 um straps, four of the column's rail under       bumps
        each bump column, north to south
M8      2.0 um straps, a VDD and VSS pair every 6 um, east   M9 (V8 cuts at 0.114 um)
        to west
M7      0.544 um straps, a pair every 5.4 um over the        M8, tiles' M6 supply pins
        spine and every 1.35 um over the tiles               (two rows of seven V6 cuts)
M1, M2  0.018 um rails of the spine's standard cells         M7 through via stacks
======  ===================================================  ===============================

The tiles keep M5 and M6 for their own grid, and the top adds nothing on
those layers. The sign-off drop analysis is static and takes its supplies at
16 points for each bump, 2 and 6 um above and below its centre on each of its
four straps, 2,112 points for VDD and 1,936 for VSS. It takes the power of the
workload's sustained traffic (28,068 to 31,223 ns of the testbench's
``workload`` run), when every macro is active.

The specification allows a static drop of 3% a rail (21 mV of the 0.7 V at
which the drop is checked). The tile takes 0.8% and the top 2.2%, and the two
drops add, so the project's own check sums them. The note "Floorplan,
clocking, power and test" (section Power and IR drop) derives the split.

=================================  ======  ==========================================
figure                             limit   value
=================================  ======  ==========================================
tile drop, VDD and VSS             0.8%    0.56% (3.92 mV), 0.49% (3.41 mV)
top drop, VDD and VSS              2.2%    1.38% (9.64 mV), 1.24% (8.71 mV)
sum of both levels, VDD and VSS    3%      1.94%, 1.73%
tile power                                 109.4 mW
block power                                445.5 mW, 437.6 mW of it in the four tiles
=================================  ======  ==========================================

These figures are from run 25, in the workload's sustained traffic. The worst
drops of the top lie at ``u_tile_sw``'s supply pins, on the tile's centre
line, where the analysis draws each pin's current, and the tile's at a clock
buffer and a register away from the macros. The block draws about
636 mA at 0.7 V, or 4.8 mA a VDD bump and 5.3 mA a VSS bump. In
idle the whole block draws 5.02% of its full-load standard-cell power at the
slow corner and 3.30% at the typical one. The power figures rest on the specified SRAM
power (3 mW for each active 256x128 macro, 1.5 mW for each 128x64 macro), so
they and the drop are estimates.

Instantiation
-------------

The top has no parameters. The sizing package fixes 64 lanes a tile, 116
macros in all.

.. code-block:: systemverilog

   exedra_npu u_npu (
     .core_clk      (npu_clk),
     .core_rst_n    (npu_rst_n),
     .hclk          (hclk),
     .hresetn       (hresetn),
     .ev_in_valid   (isp_event_valid),
     .ev_in_ready   (isp_event_ready),
     .ev_in_data    (isp_event_data),
     .ev_out_valid  (npu_event_valid),
     .ev_out_ready  (npu_event_ready),
     .ev_out_data   (npu_event_data),
     .ahb_hsel      (hsel_npu),
     .ahb_haddr     (haddr[20:0]),
     .ahb_htrans    (htrans),
     .ahb_hwrite    (hwrite),
     .ahb_hsize     (hsize),
     .ahb_hwdata    (hwdata),
     .ahb_hready    (hready),
     .ahb_hreadyout (hreadyout_npu),
     .ahb_hresp     (hresp_npu),
     .ahb_hrdata    (hrdata_npu),
     .bist_mode     (npu_bist_mode),
     .test_mode     (test_mode),
     .scan_en       (scan_en),
     .scan_in       (npu_scan_in),
     .scan_out      (npu_scan_out)
   );

Clocks, resets and mode pins
----------------------------

================  =============================================================
port              what the SoC must provide
================  =============================================================
``core_clk``      1.475 GHz (678 ps) in function and BIST, 100 MHz in scan
                  shift
``hclk``          400 MHz (2.5 ns), asynchronous to ``core_clk``, 100 MHz in
                  scan shift, from the same source as ``core_clk``
``core_rst_n``    asserted and released at any time, with ``core_clk``
                  running, synchronized inside
``hresetn``       released synchronously to ``hclk``, as AMBA asks of the
                  system, and held low for at least one ``hclk`` edge
``bist_mode``     static, 1 for memory BIST while every tile is stopped
``test_mode``     static, 0 in function and BIST, 1 only in scan test
``scan_en``       0 except during scan shift
================  =============================================================

The timing uncertainty is 20 ps at setup on ``core_clk``, 50 ps on ``hclk``
and 300 ps in scan shift, and 8 ps at hold on every clock. The clocks are
timed at the slow corner (SS, 0.63 V, 100 C) for setup and at the slow and
fast corners for hold.

``core_rst_n`` clears the reset synchronizer and the ``ev_in_ready`` flop at
once. Every other flop of the block resets synchronously, so each clock must
run while its reset is asserted. A reset sequencer in the spine puts the tiles
in reset, holds them for at least 16 cycles and releases the spine last, at
least 32 core cycles in all. ``hresetn`` resets the AHB-Lite slave directly
and is timed like the bus. In scan test ``test_mode`` bypasses the reset
synchronizer, so that ``core_rst_n`` drives the core reset directly.
``test_mode`` also holds every macro's chip enable low.

What each port does around a reset is given below. The counts are core
cycles after ``core_rst_n`` rises, as the specification (section Fixed
latencies) gives them. The interface note (section Meetings on
one resource) gives what happens to traffic in flight.

==================================  ==============================================  ============================================
port                                ``core_rst_n`` low and reset sequence           ``hresetn`` low
==================================  ==============================================  ============================================
``ev_in_ready``                     0 from the moment ``core_rst_n`` falls, as the  unaffected
                                    synchronizer clears it, and rises 34 cycles
                                    after ``core_rst_n`` rises
``ev_out_valid``                    a transfer at the first edge after the fall     unaffected
                                    completes, and it is 0 from then until the
                                    sequence ends
``ev_out_data``                     0 from the first edge after the fall until the  unaffected
                                    first event after the sequence
``ahb_hreadyout``, ``ahb_hresp``    every transfer gets a two-cycle ERROR until     1 and OKAY from the first ``hclk`` edge, and
                                    the sequence has ended and the slave has seen   the first transfer after the release is
                                    it, up to three ``hclk`` cycles more            taken in its first cycle
``ahb_hrdata``                      unaffected, and an ERROR response leaves it     0 from the first ``hclk`` edge
                                    unchanged
``scan_out``                        no function outside scan test                   no function outside scan test
==================================  ==============================================  ============================================

Outside reset ``ev_out_data`` holds the last event's data while
``ev_out_valid`` is low. ``ahb_hrdata`` changes only at the end of an OKAY
transfer, so an ERROR response leaves it as the last OKAY transfer set it, or 0
after ``hresetn``. ``ev_in_ready`` also falls at the first edge after
``bist_mode`` rises, and an event taken at that edge is routed as usual.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers.
The package lists that arrival for each corner and clock
(``exedra_npu_clock_arrival.csv``). In run 25's package it is 432.9 ps for
``core_clk`` and 439.0 ps for ``hclk`` at the slow corner, and 263.4 and
262.4 ps at the fast corner (478.0, 466.7, 289.3 and 278.8 ps at release 1.2,
and 400.8, 423.5, 241.3 and 251.5 ps at release 1.1). The timing model does
not carry it, so the SoC must clock its registers on these ports that much
after the block's clock pins, as for any block with its own clock tree. The
balance step adds delay buffers on both sides of the tree (note "Top
floorplan", section Clocks). Sign-off's clock check gave a skew of 12.6 ps
at the slow corner across the 84 port registers on ``core_clk``, against at
most 33.9 ps.

========================================  ============  ===========  ============  ==========
ports                                     modes         input delay  output delay  clock
========================================  ============  ===========  ============  ==========
``ev_in_*``, ``ev_out_*``                 func, bist    300 ps       300 ps        core_clk
``ahb_*``, ``hresetn``                    func, bist    1.1 ns       1.1 ns        hclk
``scan_in``, ``scan_out`` bits 0 to 70    func, bist    100 ps       100 ps        core_clk
``scan_in[71]``, ``scan_out[71]``         func, bist    100 ps       100 ps        hclk
every port but the clocks and             shift         4 ns         4 ns          either
``test_mode``
========================================  ============  ===========  ============  ==========

The minimum delay is 0 in every row. ``core_rst_n`` must reach the reset
synchronizer within 678 ps of the pin, clock latency not counted, and has no
hold check. Inputs are taken as driven by a ``BUFx4`` and outputs as loaded
with 5 fF. The scan ports carry no function at speed, and their 100 ps only
keeps the chain ends timed. In shift, chain 71 and the bus ports count from
``hclk`` and every other port from ``core_clk``. ``bist_mode``, ``test_mode``
and ``scan_en`` are held by case analysis in function and BIST, and only
``test_mode`` in shift.

Both event streams are registered next to their pins. ``ev_out_ready`` is the
one input on ``core_clk`` that does more than load a flop, because the head
of the output buffer must advance in the cycle of the transfer.
``ahb_htrans[0]`` is not decoded, so BUSY is taken as IDLE and SEQ as NONSEQ,
and the slave takes one transfer at a time.

The SoC can repeat the check of these budgets with ``make handoff-check``. It
reads the block's slow timing model into a wrapper of its own, in a fresh
timing session for each mode, with the SoC's port registers clocked at the
block's mean clock arrival. It refuses a package that differs from its
manifest. ``make handoff-check-bad`` asks the event streams for a whole core
period outside, and must fail. On run 25's package (layouts of commit
ac10e0e, rebuilt bit for bit at commit a552ac4) the check gave, in ps at the
worst port of each group:

=====  ====================  =====  ======  ============  ==========
mode   group                 ports  budget  setup slack   hold slack
=====  ====================  =====  ======  ============  ==========
func   event inputs          34     300     70.4          76.6
func   event outputs         34     300     156.6         104.4
func   bus inputs            61     1,100   823.1         72.2
func   bus outputs           34     1,100   1,048.6       169.8
shift  core inputs           108    4,000   3,683.3       76.6
shift  core outputs          105    4,000   5,293.5       104.4
shift  bus inputs            62     4,000   5,173.1       72.2
shift  bus outputs           35     4,000   5,398.6       169.8
=====  ====================  =====  ======  ============  ==========

BIST gives the same figures as func. The worst setup port is ``ev_out_ready``
among the event inputs and ``bist_mode`` in shift. ``core_rst_n`` and the scan
ports are left untimed in func and BIST, and in shift the model gives
``core_rst_n`` its setup arc but not its removal.

Timing model
------------

The timing models of the block are written at each corner with only that
corner loaded, from the final layout and its extracted parasitics, under the
mission constraints without their driving cells. Otherwise the driver of the
clock port would be counted into every arc. The mission constraints hold no
test pin, so one model serves every mode. Inside the block each tile is timed
by its own views, and the flat timing check of the project covers the paths
across both levels. In run 25 sign-off met setup with +7.0 ps and hold with
+13.9 ps in the tile and +38.4 ps and +9.5 ps in the top, and flat timing
met setup with +0.9 ps and hold with +34.9 ps at the slow corner and
+11.7 ps at the fast one, each the worst of every mode.

Each tile has at least 300 ps outside it on every port in func and BIST and
4 ns in shift, counted from its own mean clock arrival, and more where the
top's side takes more: 340 ps on ``lin_data``, 330 ps on the configuration
inputs, 360 ps on ``bist_start``, 380 ps on ``scan_in`` and 350 ps on
``scan_out`` at speed, and 5 ns on the test and mode pins in shift. Tile
outputs hold for 70 ps (link), 60 ps (configuration) and 50 ps (BIST) after
the clock at the fast corner, and for 90, 100 and 90 ps at the slow corner.
The implementation note's "Tile port budgets" gives the reasons.
Tile inputs are taken as driven by a ``BUFx4`` and outputs as loaded with
4 fF.

Tile budgets
------------

``tile_budgets.csv`` gives, for each tile, port group and mode, how much of
the tile's budget the top uses. The figures come from flat timing of the
layouts on their extracted parasitics, counted in the tile's own terms. Setup
is timed at the slow corner (``setup_top_ns``, ``setup_margin_ns``), and hold
at both the slow corner (``hold_slow_top_ns``, ``hold_slow_margin_ns``) and
the fast one (``hold_fast_top_ns``, ``hold_fast_margin_ns``), each against the
row's -min delay at that corner (``hold_slow_budget_ns``,
``hold_fast_budget_ns``). A negative margin in any of the three
is a group whose top side breaks the tile's budget. The clock rows give each
copy's clock root against the mean of the four, late at the slow corner and
early at both corners.

Run 11, on the former 300 ps budgets, had 72 of its 120 timed rows over,
while flat timing of the same paths met. The budgets were then rederived with
the top's share (section Timing model), and the output hold budgets later at
each corner. In run 25 all 120 timed rows keep to the tile's budget. The
least margins are +17.2 ps on the NE tile's scan outputs at speed, and at
hold +25.1 ps at the slow corner (SE link outputs) and +23.0 ps at the fast
one (SW BIST outputs). ``handoff/tile_budgets.csv`` gives every row.

BIST map
--------

Memory BIST runs March C- on all 116 macros at once. The sequence is:

1. Stop every tile (CTRL run bit 0) and wait until the spine's STATUS shows all
   four stopped.
2. Drive ``bist_mode`` high.
3. Write 1 to bit 0 of BIST_CTRL.
4. Poll BIST_STATUS until it shows done, then read each tile's BIST_RESULT.
5. Drive ``bist_mode`` low, reload the weights and clear every tile.

A pass takes 2,567 core cycles against the 4,000 of the specification (bench
run ``bist``, run 25), and BIST_STATUS gives the count in bits 31 to 16. While
``bist_mode`` is high ``ev_in_ready`` stays low, and CTRL and every "stopped"
word of a tile get ERROR.

==================  ===========  ==================
register            tile         AHB byte address
==================  ===========  ==================
BIST_CTRL           spine        ``0x00_0008``
BIST_STATUS         spine        ``0x00_000C``
BIST_RESULT         NW           ``0x04_0010``
BIST_RESULT         NE           ``0x08_0010``
BIST_RESULT         SW           ``0x0C_0010``
BIST_RESULT         SE           ``0x10_0010``
==================  ===========  ==================

A set bit in BIST_RESULT marks a failed macro. The bits are the same in every
tile. Lane group g holds weight macro g, accumulator macros 4g to 4g + 3 and
activation macros 2g and 2g + 1.

=========  ====================  ===================  =====  ==================================
bit        macro                 tile unit            index  contents
=========  ====================  ===================  =====  ==================================
0 to 3     fakeram_256x128       ``weight_store``     0-3    weights of lanes 16i to 16i + 15
4 to 19    fakeregfile_128x64    ``mac_lanes``        0-15   pre-activations of lanes 4i to
                                                             4i + 3 (bit 4 + i)
20 to 27   fakeregfile_128x64    ``requant_compare``  0-7    last-sent values of lanes 8i to
                                                             8i + 7 (bit 20 + i)
28         fakeregfile_128x64    ``delta_emitter``    0      change masks of all 128 positions
31                                                           pass done
=========  ====================  ===================  =====  ==================================

``bist_map.csv`` lists the 116 macros one a row, with the tile, the address of
its BIST_RESULT, the bit, the macro's instance path in the final netlist, its
cell, unit and index, and the lanes whose data it holds. ``make bist-map``
writes it from the RTL and the tile netlist, and ``make handoff`` refuses a
package whose layouts give another map.

The fault testbench (``make bist-faults``) plants stuck-at, transition,
address and inter-word coupling faults in every macro of the map over five
passes and reads each tile's BIST_RESULT over AHB-Lite. Every macro failed
at the bit that the map names, and a clean pass after the faulted ones read
clean. March C- with solid backgrounds does not detect coupling between bits
of one word.

Scan chains
-----------

The block has 72 chains: 16 in each tile and 8 in the spine. Chain
``16 t + i`` is chain i of tile t (0 NW, 1 NE, 2 SW, 3 SE), and ``scan_out``
uses the same bit as ``scan_in``. Each chain holds at most 800 flops of one
clock domain.

====================  ==============  ============  =========================
``scan_in`` bits      owner           clock         flops a chain
====================  ==============  ============  =========================
0 to 15               ``u_tile_nw``   ``core_clk``  795
16 to 31              ``u_tile_ne``   ``core_clk``  795
32 to 47              ``u_tile_sw``   ``core_clk``  795
48 to 63              ``u_tile_se``   ``core_clk``  795
64 to 70              spine           ``core_clk``  364 to 366
71                    spine           ``hclk``      113
====================  ==============  ============  =========================

A tile holds 12,720 flops, all of them scanned, so its 16 chains leave 80
places free. Every chain ends on a flop that reset sets, so every scan output
is known after reset. The four-state check of both final netlists confirms
this.

In scan test ``test_mode`` is 1 and ``scan_en`` is 1 while shifting. Both
clocks shift at up to 100 MHz from one source. The kit's scan flop has only
an inverted output, so a chain may invert the data it shifts. Every chain of
odd length inverts, and chains 65, 69 and 70 (366, 364 and 366 flops) do not.
The shift simulation of every chain passed at both levels
(``make scan-shift-tile scan-shift-top``).

``scan_chains.csv`` lists every chain of the block, and the tile's own 16
chains by their names inside the tile, each with its ports, length, clock and
edge and its first and last flop. ``make scan-list`` writes it from the chain lists
of the stitch and the final netlists, and ``make handoff`` refuses a package
whose layouts give another list.

``scan_chain_order.csv`` gives the whole order of every chain, of the block
and of the tile, flop by flop from ``scan_in`` (position 0) to ``scan_out``.
Each row holds the level, chain, position, flop instance, cell, clock and
edge, whether the flop's stored value (Q, the complement of the cell's QN) is
the inverse of the bit at ``scan_in``, and whether the bit at ``scan_out``
is the inverse of that value. A tester loads a pattern from it. ``make
handoff`` writes it from the final netlists, tracing each chain through its
scan inputs and checking it against the stitch. It is about 7.6 MB and is
kept in the package only.

A capture cycle was simulated on both final netlists (``make
scan-capture-tile scan-capture-top``, 64 patterns each). The bits that the
SoC's patterns must mask are the capture flops of macro read data (2,112 in
each tile, since the macros are off with ``test_mode`` at 1), the spine's
reset synchronizer and ``ev_in_ready`` flops, which are outside the chains,
and the 55 spine flops that these feed in one cycle. Every other bit
matched the netlist before scan insertion.

Hand-off package
----------------

``make handoff HANDOFF_RUN=NAME`` packs the final layouts of both levels into
``build/handoff``, with the views written from them and a manifest. It never
rebuilds a layout. ``HANDOFF_BUILD`` names another build folder whose layouts
it takes, such as that of a release checkout.

==================================  ===============================================================
file                                contents
==================================  ===============================================================
``exedra_npu.gds``                  layout, with each tile's GDS at its instance; the SRAM
                                    macros are the kit's stand-ins and stay empty cells
``exedra_npu.lef``                  abstract: outline, signal pins, the M8 and M9 supply straps as
                                    pins, obstructions on every layer
``exedra_npu_slow.lib``,            timing model of the block at each corner
``exedra_npu_typical.lib``,
``exedra_npu_fast.lib``
``exedra_npu_clock_arrival.csv``    mean clock arrival at the spine's registers, by corner and clock
``exedra_npu.v``                    final netlist of the top, with the tiles as ``npu_tile``
                                    instances
``exedra_npu_slow.spef``,           parasitics of the top; the kit holds one RC model, so all
``exedra_npu_typical.spef``,        three are the same extraction
``exedra_npu_fast.spef``
``exedra_npu_func.sdc``,            constraints of each mode as read on the final layout, with
``exedra_npu_bist.sdc``,            every port budget resolved
``exedra_npu_shift.sdc``
``npu_tile.lef``,                   tile abstract and timing models
``npu_tile_slow.lib``,
``npu_tile_typical.lib``,
``npu_tile_fast.lib``
``tile_budgets.csv``                per-tile budgets
``bist_map.csv``                    BIST map
``scan_chains.csv``                 scan chain list
``scan_chain_order.csv``            order and inversions of every chain, flop by flop
``manifest.csv``                    size and SHA-256 of every file, the run, the commit of the
                                    layouts and the commit that wrote the views
==================================  ===============================================================

The lists are committed in ``handoff/`` with ``soc_check.txt`` and
``pins.csv``, and each is regenerated by one make target:

===============================  ===============================================================
make target                      writes
===============================  ===============================================================
``make signoff``                 both levels from the sources to GDS, both whole sign-off runs
                                 and the project's own checks (about three hours)
``make handoff HANDOFF_RUN=24``  the package in ``build/handoff`` and ``handoff/manifest.csv``
``make handoff-check``           ``handoff/soc_check.txt``, the port check above
``make tile-budgets``            ``handoff/tile_budgets.csv``
``make bist-map``                ``handoff/bist_map.csv``
``make scan-list``               ``handoff/scan_chains.csv``
``make scan-order``              ``build/scan/scan_chain_order.csv``, as the package holds it
``make pin-table``               the pin table of this note and ``handoff/pins.csv``
``make pin-table-check``         nothing; fails when the pin table or list differs from the
                                 package
===============================  ===============================================================

What is estimated
-----------------

These figures rest on models that the kit does not give in full, and are
estimates:

- every delay through an SRAM, whose views are typical only and carry a 10%
  derate,
- SRAM power, taken as 3 mW for each active 256x128 macro and 1.5 mW for each
  128x64 macro in place of the kit's figures, and so the block's power, the
  static drop and the idle power.

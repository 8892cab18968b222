Static drop in sustained traffic and hold at both corners, runs 19 to 25
========================================================================

Release 1.2 judged the static drop at the power of the whole workload run.
That run loads weights and channels over AHB-Lite for its first 28 us, and
its traffic runs only from 28,068 to 31,223 ns of 59,278 ns, so the tiles
were judged at 61.6 mW where the drop's assumption (every macro active)
belongs to the traffic. The limits of both levels now take the power over
that window (``[power]`` from ``workload_start_ns`` to ``workload_end_ns``).
Our own flat timing and the per-tile budget table timed hold at the fast
corner alone; both now time it at the slow corner too. The RTL is unchanged.

Run 19: release 1.2 in the traffic window
-----------------------------------------

``make flow-tile flow-top`` in an empty build folder at commit c0f46d0 gave
release 1.2's layouts bit for bit (tile DEF e156b571, top DEF b7f3735f).
Sign-off's power and drop checks with the new limits, the tile with
``--only bench,power,ir``::

    PASS  power   activity is counted from 28068 to 31223 ns of the run's 59277.9
    FAIL  ir      fail drop/VDD: 1.0657 % (at most 0.8), 7.46 mV at clkbuf_macro18615 (57.186, 67.77)
                  fail drop/VSS: 1.1474 % (at most 0.8), 8.03 mV at clkbuf_macro18621 (147.582, 34.02)
    figures: power_mw=109.69

A partial run of the top takes each tile's power from the tile's Liberty
(8.0 mW for the block), because only the levels check of a whole run reads
the tile's own figure. The top's drop was therefore judged with a scratch
configuration, outside the repository, that includes the top's and adds
``macro_mw.npu_tile = 109.69``::

    FAIL  ir      fail drop/VDD: 2.9314 % (at most 2.2), 20.5 mV at u_tile_nw (107.784, 328.64)
                  fail drop/VSS: 2.5483 % (at most 2.2), 17.8 mV at u_tile_sw (107.784, 112.296)
    figures: power_mw=446.76

Both levels failed, and the sums were 4.00% and 3.70% against 3%.

Causes
------

The tile's worst nodes were the macros' clock buffers (two BUFx8 at 23 uW
each) at row ends beside a macro. There the first core M5 strap of the rail
stood in the macro's halo, between the macro and the row, and crossed no
rail, so the M1 and M2 rails were fed from the next strap, 3.5 to 4 um in.
Away from such row ends the tile read 2 to 2.5 mV.

The sign-off analysis draws each tile's current at the midpoint of each of
its M6 supply pins, on the tile's centre line (x = 107.784 um in the tile).
Its current file showed 4.9 mA in the last 0.46 um of each pin before that
point, fed through the four V6 cuts of the nearest M7 crossings
(``via6_7_544_160_2_2``, the cut pitch of 0.34 um across the strap). The
rest of the drop lay in M7, M8 and the two M9 straps under each bump.

Run 20: denser tile straps
--------------------------

Halving the tile's M5 strap pitch to 2.16 um everywhere would bring every
row end within 2.16 um of a strap. The route stage ended with 218 router
violations, extraction refused the layout (33 faults) and setup read
-10.3 ps on global-route parasitics, so it was dropped.

Run 21: top grid trials
-----------------------

Three changes were tried at the top, each with the tile of run 19 at
109.69 mW, in scratch builds, from the grid stage on:

- Four M9 straps under each bump column instead of two, with 16 source
  points a bump (4 um apart along each strap) instead of 4. Sets of straps
  closer than 2.4 um lost every other strap in the grid generator, without
  a message, and sign-off refused their source points as lying on no wire.
  At 4.4 um apart all four stand under the 16 um pad.
- Two rows of seven V6 cuts at each crossing of an M7 strap with a tile pin
  (cut pitch 0.08 um, spacing 48 nm against the kit's 45 nm) instead of two
  by two.
- M7 straps over the tiles at 1.35 um instead of 2.7 um.

=================================  ==============  ==============  ============
top drop, tile at 109.69 mW         VDD             VSS             setup, hold
=================================  ==============  ==============  ============
release 1.2 grid (run 19)          2.93% 20.5 mV   2.55% 17.8 mV   +35.3, +10.5
M9 straps, sources and V6 cuts     2.16% 15.2 mV   1.91% 13.4 mV   +34.9, +11.8
the same and M7 at 1.35 um         1.38%  9.7 mV   1.25%  8.7 mV   +30.8, +10.5
=================================  ==============  ==============  ============

Setup and hold are the route stage's own. Both routed with no router
violation, and the global route's tightest spot read 99%. We kept all three
changes: the first two alone leave 0.04% of the top's share.

Run 22: tile row-end straps
---------------------------

The tile's grid stage now adds an M5 strap of a rail just inside each row
end beside a macro where no strap of that rail crosses the rails within
1 um, and a grid of the existing shapes gives the new straps their M2 to
M5 stacks and M5 to M6 vias. The first version skipped a row end when a
strap of either rail stood near it. Built with it, the tile (109.47 mW)
read 3.97 mV (0.57%) on VDD, but VSS stayed at 1.1464% (8.02 mV at
``clkbuf_macro18622``), where a VDD strap had kept the VSS strap out. Each
rail is now judged alone, a strap counts only where it crosses at least 90%
of the row end's height, and a new strap takes the first place inward that
keeps a strap's width from every other M5 strap: 51 straps. The route
stage read +1.6 ps of setup and no router violation.

Run 23: both levels with the records renewed
--------------------------------------------

``make signoff SIGNOFF_RUN_ARGS=--record TILE_BUDGETS_RUN="run 23"`` in a
fresh clone of commit ac10e0e with an empty build folder took 2 h 55 min::

    SIGNOFF PASS npu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS exedra_npu: 30 passed; not applicable: frozen, antenna, rebuilt, record
    FAILED tile-budgets 5045 s
    signoff: 32 of 33 steps passed

The records were renewed, because the power moved to the traffic window and
the tile's layout and the top's grid changed.

=================================  =====================  =====================
figure                             run 18 (release 1.2)   run 23
=================================  =====================  =====================
tile power                         61.6 mW (whole run)    109.4 mW (traffic)
block power                        252.7 mW (whole run)   445.5 mW (traffic)
tile drop, VDD and VSS             0.36%, 0.36%           0.56%, 0.49%
top drop, VDD and VSS              1.62%, 1.41%           1.38%, 1.24%
sum of both levels                 1.98%, 1.77%           1.94%, 1.73%
tile setup, hold                   +8.0, +13.2 ps         +7.0, +13.9 ps
top setup, hold                    +42.0, +9.8 ps         +38.4, +9.5 ps
flat setup                         +2.4 ps                +0.9 ps
flat hold, SS and FF               not timed, +10.7 ps    +34.9, +11.7 ps
flat shift setup                   +3.70 ns               +3.65 ns
budget rows held                   120 of 120 (hold FF)   105 of 120 (hold SS
                                                          and FF)
top cell area, wire length         1,877.6 um2, 160,391   1,853.7 um2, 157,433
                                   um                     um
idle power, SS and TT              5.02%, 3.31%           5.00%, 3.30%
=================================  =====================  =====================

The run-18 drop figures were taken over the whole workload run. The drop of
release 1.2's layouts in the traffic window is that of run 19. Every DRC,
LVS and routing check passed with the denser V6 cuts and the new straps.


Hold at the slow corner
-----------------------

Flat timing now reports hold beside setup in each slow session, and the
budget table emits -min records beside the -max ones in its slow sessions.
On release 1.2's layouts flat timing read +35.9 ps of hold at the slow
corner against +10.7 ps at the fast one in every mode, so no path failed
there. The budget table in functional and BIST mode (its shift sessions were
not run on those layouts) already had 12 of 80 rows below their hold budget
at the slow corner: the config outputs of every tile by 3.1 to 5.2 ps
against their -60 ps minimum delay, and the BIST outputs by 8.7 ps (SW) and
11.6 ps (SE) against -50 ps, as on ``u_tile_se/u_bist.bist_fail`` to
``u_spine.u_bist_seq.fail_q[3]`` (top side -61.6 ps, +24.9 ps of margin at
the fast corner). The grid changes did not cause these misses.
``make flat-timing-bad`` (a 500 ps hold uncertainty, slow corner alone) and
``make tile-budgets-bad`` (a 1 ns minimum delay) show the new checks failing.

Run 24: hold budgets at each corner
-----------------------------------

Run 23's budget table missed hold at the slow corner on 15 rows, the config
outputs of every tile by 0.3 to 10.3 ps and the SW tile's BIST outputs by up
to 7.8 ps. Their hold budgets (60 and 50 ps) had been sized from the top side
at the fast corner (run 11). At SS the clock trees of both levels are slower
and the gap between the tile's reference register and the spine's capture
registers grows with them::

    group                  top side FF   top side SS   budget   margin SS
    link outputs             27.9 ps       64.9 ps      70 ps    +5.1 ps
    configuration outputs    34.0 ps       70.3 ps      60 ps   -10.3 ps
    BIST outputs             27.0 ps       57.8 ps      50 ps    -7.8 ps

The tile's mission constraints now give the output hold budgets at each
corner by the rule of the other budgets, the top side plus at least 25 ps,
rounded up to 10 ps: 90, 100 and 90 ps at SS, and 70, 60 and 50 ps at FF as
before (commit 1919bbc). Sign-off times one corner a session and takes the
slow budgets where ``SIGNOFF_ROLE`` is ``slow``, and the budget table sets
the role in each of its sessions. The flow repairs both corners under one
set of constraints, which keep the fast budgets. At SS the tile's output
drivers switch at least 162 ps after the reference, so the slow budgets need
no repair. A partial tile run (``--only timing``) on run 23's layout with
the new constraints passed, with an output hold of +116.2 ps at SS
(``scan_out[7]``) and +38.7 ps at FF.

``make signoff SIGNOFF_RUN_ARGS=--release TILE_BUDGETS_RUN="run 24"`` in a
fresh clone of commit 1919bbc with an empty build folder rebuilt run 23's
layouts bit for bit (tile DEF c57ee329, top DEF d5521d03) and took
2 h 27 min::

    SIGNOFF PASS npu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS exedra_npu: 31 passed; not applicable: frozen, antenna, rebuilt
    FAILED tile-budgets 4215 s
    signoff: 32 of 33 steps passed

Both levels passed with the release bars against run 23's records. In func
and BIST every row of the budget table held, the least at SS by +25.1 ps
(SE ``lout_data[12]``), but 5 shift rows still missed at SS::

    u_tile_nw config out shift: hold slow top side -0.0603 ns, margin -0.0003 ns at tile_idle
    u_tile_ne config out shift: hold slow top side -0.0659 ns, margin -0.0059 ns at cfg_rdata[14]
    u_tile_sw config out shift: hold slow top side -0.0629 ns, margin -0.0029 ns at cfg_rdata[20]
    u_tile_se config out shift: hold slow top side -0.0703 ns, margin -0.0103 ns at cfg_rdata[20]
    u_tile_sw bist out shift: hold slow top side -0.0578 ns, margin -0.0078 ns at bist_fail

The shift constraints held their own copy of the fast budgets. The budgets
are now in one file, sourced by the mission and the shift constraints
(commit a552ac4). The fast values are unchanged in every mode, so the
flow's constraints did not change.

Run 25: the release bars on commit a552ac4
------------------------------------------

``make signoff SIGNOFF_RUN_ARGS=--release TILE_BUDGETS_RUN="run 25"`` in a
fresh clone of commit a552ac4 with an empty build folder took 2 h 24 min and
rebuilt run 23's layouts bit for bit again::

    SIGNOFF PASS npu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS exedra_npu: 31 passed; not applicable: frozen, antenna, rebuilt
    passed tile-budgets 4374 s
    signoff: 33 of 33 steps passed

Every sign-off, drop, power, flat timing and idle figure is run 23's. The
tile's output hold at SS in its own sign-off is +116.2 ps (``scan_out[7]``)
in every mode, shift included. The hand-off package was rebuilt from these
layouts, and its SoC-side check gives run 23's figures.

=================================  =====================  =====================
budget table, hold at SS           run 23                 run 25
=================================  =====================  =====================
rows held (setup, hold SS and FF)  105 of 120             120 of 120
link outputs, least margin         +5.1 ps                +25.1 ps (SE)
configuration outputs              -10.3 ps               +29.7 ps (SE)
BIST outputs                       -7.8 ps                +32.2 ps (SW)
least hold margin at FF            +23.0 ps (SW BIST)     +23.0 ps (SW BIST)
least setup margin                 +17.2 ps (NE scan)     +17.2 ps (NE scan)
=================================  =====================  =====================

A CI run of commit a552ac4 went beside run 25 for its first half and ended
in 1,821 s with 28 of 29 steps passed. Its ``lock-top`` step failed on
tracebacks that an earlier CI attempt, stopped by hand in the same folder,
had left in its output folder, and passed when run again alone. The hold
breakdown was not run on these layouts.

Open
----

- Flat setup across both levels is +0.9 ps, inside the SE tile.
- The top has 509 hold buffers (730 in run 18), and the hold breakdown was
  last run on run 18's layout.

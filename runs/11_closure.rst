Closing runs of both levels
===========================

We rebuilt both levels from an empty build folder in a fresh clone, ran a
whole sign-off of each with ``--record`` and the project's own scripts, and
then ran each level again with ``--release``. The tile was built with
``make flow-tile`` on commit 1154ae7 and the rest with ``make signoff`` on
commit dc6d2cb, where the tile's inputs are the same (its flow was up to date
and did not run again). Every run used four threads. Both whole runs ended
SIGNOFF PASS, and their figures are in runs/signoff.csv.

::

    SIGNOFF PASS npu_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS exedra_npu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it. The limits it read are the committed ones.

Causes and fixes
----------------

- Scan outputs after reset. The four-state checks now cover every output
  port of both final netlists (``make reset-x-tile reset-x-top-netlist``).
  On run 10's netlists they failed as expected::

      ERROR: tile_reset_x_tb.sv:61: scan_out[1] unknown at cycle 0 after rst_n rose
      scan_out bits unknown: 1 2 3 15
      scan_out bits unknown: 71 1 2 3 15 17 18 19 31 33 34 35 47 49 50 51 63 64 65 70

  The scan stitch now ends every chain on a flop that reset sets, chosen
  among the last quarter of the chain for the most setup slack at its
  output, because the scan output port loads that flop. At the top a wedge
  without such a flop takes the nearest from another wedge (two of eight
  spine chains, 47 and 89 um away), and no chain ends on either stage of a
  synchronizer.
- Data ports after reset. With every output checked, ``ev_out_data`` was
  unknown after every reset and ``ahb_hrdata`` after a transfer refused while
  the core was in reset. The head register now resets to 0 and loads only
  when the head takes an event, and ``ahb_hrdata`` loads only at the end of an
  OKAY transfer (commit 5d5d53a, the only RTL change since the freeze). The
  testbench checks both, and each fix's reversal and six mutants of the new
  lines fail it.
- Tile slack after the new stitch. The first build with reset-flop chain ends
  (commit 70a2efa) left the routed tile at -0.2 ps in the flow. The small
  netlist change had moved the slack after the clock tree from -3.4 to
  -34.5 ps, and the router's repair stopped early on a miss of over 4% of the
  period (RSZ-9962) at its default price of period. Three placements of the
  same design read -1.4, -34.5 and -55.6 ps after the tree. The tile's repairs
  now price period at 10% of area and close every end within reach. That
  lengthens the tile flow from 11 to 23 minutes.
- Idle power is now measured for the whole block at the slow corner (see the
  table). The ungated spine registers (2,462 of 2,672 spine flops are clocked
  in idle) and leakage at 100 C give most of the idle figure.

Results
-------

====================================  ==========================  ============================
figure                                run 10                      run 11
====================================  ==========================  ============================
tile verdict                          OPEN (record)               PASS
tile setup, hold (sign-off)           +7.6 ps, +16.8 ps           +9.3 ps, +17.6 ps
tile flow setup after routing         +2.0 ps                     +3.5 ps
tile cell area, utilization           15,554 um2, 64.1% routed    15,833 um2, 64.7% routed,
                                                                  61.9% placed
tile drop VDD, VSS                    0.36%, 0.30%                0.36%, 0.30%
tile mutants                          30/30, 20/20                30/30, 20/20
top verdict                           FAIL (whole run before the  PASS
                                      final top layout)
top setup, hold (sign-off)            +18.6 ps, +11.1 ps          +32.2 ps, +10.9 ps
                                      (partial run)
top drop VDD, VSS                     1.62%, 1.61% (partial run)  1.62%, 1.61%
top mutants                           -                           27/30, 16/20
die area                              221,357 um2                 221,357 um2 (495.072 x
                                                                  447.120 um)
scan outputs unknown after reset      4 tile, 20 top              none
idle over full load, whole block, SS  not measured                4.85% (12.87 of 265.07 mW)
idle over full load, whole block, TT  not measured                3.16%
idle over full load, one tile, TT     1.50%                       1.37%
====================================  ==========================  ============================

The whole runs took 44 minutes for the tile and 66 for the top, and the
whole ``make signoff`` 17 of 17 steps in 2 hours 40 minutes::

    signoff: 17 of 17 steps passed

Flat timing across both levels (``make flat-timing``, both netlists on their
extracted parasitics, each tile copy by ``read_spef -path``) met in every
session::

    session      check     wns_ps      tns_ps violating      wall peak_gb
    func_slow    setup        4.4         0.0         0   5:41.39     6.5
    func_fast    hold         8.5         0.0         0   6:13.20     6.6
    shift_slow   setup     2988.1         0.0         0   7:25.61     6.5

The target script met every target: SLVT 0% of 471,270 cells, tile
utilization 61.93% after placement, drop sums 1.98% (VDD) and 1.91% (VSS).
The four-state checks, the scan shift of all 16 tile and 72 top chains, the
scan chain list and the macro capture check passed on the same layouts, and
the checker proved both final netlists equal to the RTL.

Open and unchecked
------------------

- Three mutants of the top's draw of 30 and four of its 20 in control logic
  survived (the bars are 26 and 14). Five are in the tiles' RTL, where the
  tile's own draw left none, and two are in the router (the egress arbiter
  and the shadow table). They are listed in the README until the testbench
  reaches them.
- The per-tile budget table is described below.

Release runs
------------

Then each level ran once more with ``--release`` on the same layouts, in
folders of their own (the tile at -j 2 beside the top's whole run, 84
minutes; the top at -j 4). The release bars added only the comparison with
the record, and nothing was open, so both passed as before::

    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS npu_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS exedra_npu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``--record`` and ``--release`` cannot be given together (the command wants the
record written in a run of its own), so ``make signoff`` records and the
release runs follow it.

After the closing runs the testbench gained two phases that catch two of the
top's surviving mutants (commit c0f35f7, and the record's two new bench
figures, written by ``--only design,bench --record`` at both levels). The
bench's other figures are unchanged, and the whole runs above were made with
the bench before them.

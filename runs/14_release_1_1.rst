Release 1.1, run 15
===================

Release 1.0 left the memory BIST, scan capture and the project's own faults
without a test that fails when it should. Release 1.1 adds those tests and
keeps the RTL and the layouts of release 1.0.

Record and release
------------------

- The bench change (run ``core_reset``) and the new SRAM models were run
  through ``--only bench,coverage,mutants --record`` at both levels on
  commit 2ea6f7e. No recorded figure moved: the ``core_reset`` figures are
  printed before the new parts of the run, and runs/signoff.csv came out
  unchanged. Lines and branches stayed at 100% and 99.5% (tile) and 100% and
  99.7% (top), and the mutants at 30 of 30 and 20 of 20 (tile) and 28 of 30
  and 17 of 20 (top).
- Before that, sign-off's gate-level simulation of the tile (``--only
  gatesim``) passed all 24 runs with the new models, from three random
  starts and all ones, since those starts fill the models' variables.
- Run 15 is ``make signoff SIGNOFF_RUN_ARGS=--release TILE_BUDGETS_RUN="run
  15"`` in a fresh clone of commit 2ea6f7e with an empty build folder, four
  threads a run. ``make handoff HANDOFF_RUN=15`` then packed the hand-off
  from that clone's layouts.

Results
-------

::

    SIGNOFF PASS npu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       4 of 4 items passed, 209 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS exedra_npu: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  faults       1 of 1 items passed, 5 s
    PASS  record       35 of 35 items passed, 0 s
    flat timing: all 6 sessions met
    tile budgets: all 120 timed rows keep to the tile's budget
    targets: PASS (0 missed or not computed, see build/targets/pending.txt)
    signoff: 31 of 31 steps passed

Faults
------

Each fault runs in a copy of the project. The times are those of run 15,
from the fault's build to the end of its command, and the clean runs of the
same commands come on top (check-macro-capture 3 s, reset-x-tile 1 s,
scan-capture-tile 26 s, the bench check 103 s).

======================  =====  =================================  ==========  =====================================================
fault                   level  caught by                          time        first failure
======================  =====  =================================  ==========  =====================================================
``sram_stuck_cell``     tile   bench run ``bist``                 101 s       BIST_STATUS 0a0700f6 reports a failure
``capture_test_logic``  tile   ``make check-macro-capture``       4 s         ``rd_out[127] -> u_capture_test_gate``
``chain_order_swap``    tile   ``make scan-capture-tile``         24 s        SCAN CAPTURE FAIL (60 mismatches)
``chain_end_no_reset``  tile   ``make reset-x-tile``              1 s         ``scan_out[0] unknown``
``bist_flag_lost``      top    ``make bist-faults``               2 s          accumulator macro 9 not seen at map bit 13
======================  =====  =================================  ==========  =====================================================

The tile's ``faults`` check took 209 s and the top's 5 s.

New tests
---------

``make bist-faults`` planted 284 faults over five passes. Every tile read
exactly the expected BIST_RESULT in every pass, each pass took 2,567 core
cycles, and the functional check after each failed pass passed::

    pass tile      expected  read
    0    u_tile_nw 95555555  95555555  match
    1    u_tile_nw 86666666  86666666  match
    2    u_tile_nw 98787878  98787878  match
    3    u_tile_nw 9f807f80  9f807f80  match
    4    u_tile_nw 9fff8000  9fff8000  match
    5    u_tile_nw 80000000  80000000  match
    macros faulted 116 of 116, seen at their map bit 116 of 116

The other three tiles read the same values. Every class (stuck-at 0 and 1,
transition up and down, address, idempotent, inversion and state coupling)
was seen in both macro kinds at word 0, at the last word, at bit 0 and at
the top bit.

Scan capture, 64 patterns a level:

==========================  ==============  ==============
figure                      tile            top
==========================  ==============  ==============
chained flops               12,720          53,549
bits compared               678,912         2,882,944
masked, macro read data     135,168 bits    540,672 bits
masked, fan-out of flops    none            3,520 bits
outside the chains
mismatches, unknown bits    0, 0            0, 0
run time                    18 s            100 s
==========================  ==============  ==============

The bad inputs failed as they must: two swapped flops of tile chain 0 with
60 mismatches, an open scan input with 46,098 unknown bits outside the
mask. ``bench-random`` passed 60 runs (165 s), ``bench-four-state`` 12 (12
s), and ``flush-case`` counted the case once (67 s). Each ``-bad`` target
failed as it must.

Compared with release 1.0
-------------------------

Every figure below repeats run 14's. The final netlists, DEF and parasitics
of both levels are built from the same inputs, and the hand-off manifest of
``make handoff HANDOFF_RUN=15`` gives the same SHA-256 as run 14's for the
top netlist, all three SPEF, the top and tile abstracts and Liberty views,
the SDC of every mode, the clock arrival table, the BIST map and the scan
chain list. The top GDS differs in its SHA-256 only. Two builds of this
session from the same inputs (run 15 and a working build) give GDS files
that are equal once the dates of their library and cell records are masked.
The budget table differs from run 14's only in its first line, which names
the run.

=====================================  ===========================  ===========================
figure                                 run 14                       run 15
=====================================  ===========================  ===========================
tile setup, hold                       +8.0 ps, +13.2 ps            +8.0 ps, +13.2 ps
top setup, hold                        +27.9 ps, +11.9 ps           +27.9 ps, +11.9 ps
flat timing setup, hold, shift setup   +2.3 ps, +13.9 ps, +3.61 ns  +2.3 ps, +13.9 ps, +3.61 ns
budget table                           120 rows hold, least +7.7    120 rows hold, least +7.7
tile cell area                         15,946 um2                   15,945.7 um2
top cell area, wire length             1,929.3 um2, 231,455 um      1,929.3 um2, 231,455 um
block power, tile power                248.9 mW, 60.7 mW            248.9 mW, 60.7 mW
drop sums VDD, VSS                     1.87%, 2.02%                 1.87%, 2.02%
idle power, whole block SS and TT      4.92%, 3.21%                 4.92%, 3.21%
utilization placed, routed             62.08%, 65.09%               62.08%, 65.09%
SLVT share                             0% of 474,868                0% of 474,868
mutants tile, top                      30/30 20/20, 28/30 17/20     30/30 20/20, 28/30 17/20
coverage lines, branches               100%, 99.5% and 99.7%        100%, 99.5% and 99.7%
BIST pass                              2,567 cycles                 2,567 cycles
=====================================  ===========================  ===========================

The one-tile idle power, a figure beside the target, gives 1.39% against
run 14's 1.45%, because it moved to the team's simulator and router after
release 1.0 (commit 8cf6ce2), as the release note explains. The checks
counted at each level grow by one, the ``faults`` check, which was not
applicable in run 14. The whole run took 144 minutes against run 14's 123.
The top's sign-off run took 72 minutes and the tile's 49, and the new tests
in the script lane took about 8 minutes.

Not checked
-----------

- The mutant drawn on the channel shift register (number 6 of the top's
  draw) still survives. Run ``core_reset`` now puts a core reset on the
  cycle that writes a channel word and reads the word as 0, and a copy of
  the slice with the change on every lane passes the run, so the value never
  outlives the reset, as argued.
- The functional check after a failed BIST pass runs NW only, and the
  fault models leave out the test muxes, command copies and row flags.
- The scan capture runs without delays, with both clocks pulsed together.
  The tile's root clock gate enable is a random chain bit, so the gated
  flops of a tile captured in 29 of the 64 patterns.
- CI (``.ci/run``) passed 27 of 27 steps on a clean clone of commit
  2ea6f7e with an empty HOME in 1,921 s (1,766 s on the last clone of
  release 1.0's line). Its longest lane is now the top's: flow, early and
  layout checks, equivalence, the tile's early check and the scan capture
  checks. The commits after 2ea6f7e (documents, generated hand-off files, a
  Makefile comment) were not run through CI again.

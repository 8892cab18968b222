Release 1.0, run 14
===================

Run 13's whole top run passed every check but its record. The record's top
figures had been renewed on the layout built before the routed setup margin
rose from 10 to 35 ps, and that change moved the cell area by +3.6% and the
wire length by +2.3%, beyond the record's 2%.

Record and release
------------------

- An ``--only size,placement,routing,timing --record`` run on run 13's top
  layout, whose inputs are those of commit b42bee6, renewed the top's figures
  (commit 9816e78): cell area 1,929.3 um2, wire length 231,455 um, setup
  +27.9 ps, hold +11.9 ps. signoff/pending became empty.
- Run 14 is ``make signoff SIGNOFF_RUN_ARGS=--release TILE_BUDGETS_RUN="run
  14"`` in a fresh clone of commit 9816e78 with an empty build folder, four
  threads a run. ``make handoff HANDOFF_RUN=14`` then packed the hand-off from
  that clone's layouts.

Results
-------

::

    SIGNOFF PASS npu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS exedra_npu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    tile budgets: all 120 timed rows keep to the tile's budget
    targets: PASS (0 missed or not computed, see build/targets/pending.txt)
    signoff: 19 of 19 steps passed
    handoff_manifest: 20 files, 280.9 MB, run 14, layouts of 9816e785d654..., package of 20d0a7e19356...
    soc_check: func PASS, 163 ports timed
    soc_check: shift PASS, 310 ports timed

==========================================  ======================  ======================
figure                                      run 13                  run 14
==========================================  ======================  ======================
tile verdict                                PASS (28 checks)        PASS (29 checks)
top verdict                                 FAIL (record)           PASS (30 checks)
lock check                                  not applicable          passed
top record compared                         33 of 35                35 of 35
tile setup, hold                            +8.0 ps, +13.2 ps       +8.0 ps, +13.2 ps
top setup, hold                             +27.9 ps, +11.9 ps      +27.9 ps, +11.9 ps
flat timing setup, hold                     +2.3 ps, +13.9 ps       +2.3 ps, +13.9 ps
budget rows over                            0 of 120                0 of 120
drop sums VDD, VSS                          1.87%, 2.02%            1.87%, 2.02%
top mutants                                 28/30, 17/20            28/30, 17/20
whole make signoff                          not one run             2 h 3 min, 19 of 19
==========================================  ======================  ======================

The final DEF, netlists and parasitics of both levels are the same files as
run 13's, and the GDS files differ only in the time stamps of their library
and cell records, so every figure of the layouts repeats. The lock check
ran and passed in this clone; in run 13's clone, kept elsewhere on the
machine, it was not applicable. The steps took 831 s (tile flow), 308 s (top flow),
2,384 s (tile whole run), 3,817 s (top whole run) and 2,837 s (budget
table, beside the top's run).

The top's five surviving mutants are numbers 6, 9, 92, 106 and 109 of the
draw, the five that the verification note argues. The hand-off package,
its SoC-side check and the pin table were made from this clone's layouts and
committed as generated. ``make handoff HANDOFF_RUN=14`` in the release
clone itself gave the same size and SHA-256 for 19 of the 20 files. The
budget table differed only in its first line, which names run 13 in that
commit and run 14 here. CI (``.ci/run`` on a clean clone of commit a628494,
empty HOME) passed 16 of 16 steps in 1,638 s.

Open and unchecked
------------------

- Run 14 wrote no record. ``--record`` and ``--release`` don't combine, so
  runs/signoff.csv keeps run 11's tile figures and the top figures recorded
  on run 13's layout, and run 14 compared with them.
- After the release the one-tile idle power run moved to the team's
  simulator and router (commit 8cf6ce2). In a clean clone of that commit,
  on run 14's layouts, ``make idle-power block-idle-power targets`` passed
  with the tile figure at 1.39% (run 14: 1.45%) and the whole-block figures
  unchanged (4.92% SS, 3.21% TT).
- The open items and weaknesses of release 1.0 are listed in the release
  note.

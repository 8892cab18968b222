Rederived budgets, runs 12 and 13
=================================

Run 11's per-tile budget table had 72 of 120 rows over the tile's 300 ps
budgets while flat timing of the same paths met. We rederived the tile's
budgets with the top's share (commit 160d278; implementation note, section
Tile port budgets) and rebuilt both levels from empty build folders in fresh
clones, four threads a run.

Causes and fixes
----------------

- The new constraints changed the tile's synthesis (96,193 cells against
  96,838), so the tile came out 215.568 x 213.840 um and the die
  494.208 x 447.120 um, both inside their goals.
- A first build (commit 6b09a55, stopped after the flows) left the top at
  -8.9 ps after routing: the path from ``ev_out_ready`` to the egress
  buffer's head register read +15.1 ps on global routes. The top's route
  stage now repairs setup and hold on extracted wires, up to two rounds
  (commit 0b1d0d9).
- Run 12 (``make signoff --release`` on commit 0b1d0d9) passed the tile's
  whole run with the release bars. Its budget table, timed on the same
  layouts in a second checkout, held 116 of 120 rows: the north tiles' scan
  outputs at speed took 421.5 ps (NW) against 350 ps, on ``BUFx2``
  feedthroughs. The route stage now sizes those buffers up to ``BUFx6f``
  (commit 063405b). Run 12 was stopped.
- The top's setup slack, cell area and wire length had moved beyond the
  record's 2%, so an ``--only size,placement,routing,timing --record`` run on
  that layout renewed them (commit e6f960f). The narrower die also needed
  new power sources (commit d704f50, after a start whose layout checks
  failed on them).
- Flat timing on run 13's first top layout read -7.4 ps (func and BIST, slow
  corner) on the same ``ev_out_ready`` path, whose budget flat timing counts
  from the mean arrival of every register, the tiles' included, 24 ps worse
  than the top's own timing. The routed setup margin rose from 10 to 35 ps
  (commit b42bee6), and the top's flow, whole run and top-dependent scripts
  ran again by hand in the same clone.

Results (run 13)
----------------

::

    SIGNOFF PASS npu_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  record       33 of 35 items passed, 0 s
    SIGNOFF FAIL exedra_npu (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
    tile budgets: all 120 timed rows keep to the tile's budget
    flat timing: all 6 sessions met
    targets: PASS (0 missed or not computed, see build/targets/pending.txt)

=========================================  ======================  ===================================
figure                                     run 11                  run 13
=========================================  ======================  ===================================
tile setup, hold (sign-off)                +9.3 ps, +17.6 ps       +8.0 ps, +13.2 ps
tile cell area, power                      15,833 um2, 61.6 mW     15,946 um2, 60.7 mW
tile drop VDD, VSS                         0.36%, 0.30%            0.36%, 0.36%
top setup, hold (sign-off)                 +32.2 ps, +10.9 ps      +27.9 ps, +11.9 ps
top drop VDD, VSS                          1.62%, 1.61%            1.51%, 1.66%
top power                                  252.7 mW                248.9 mW
top mutants                                27/30, 16/20            28/30, 17/20
flat timing setup, hold                    +4.4 ps, +8.5 ps        +2.3 ps, +13.9 ps
budget rows over                           72 of 120               0 of 120 (least +7.7 ps)
idle over full load, whole block, SS       4.85%                   4.92% (13.10 of 266.31 mW)
=========================================  ======================  ===================================

The tile's steps came from ``make signoff`` on commit d704f50 (flow 864 s,
whole run with ``--release``). The top's flow, its whole run (3,803 s) and
every script that reads the top layout ran on commit b42bee6 in the same
clone; the tile-only scripts (idle power of one tile, the tile's scan shift
and four-state check, the macro capture check) from make signoff on d704f50.

Open and unchecked
------------------

- The top's record: run 13's cell area (1,929.3 against 1,862.1 um2) and
  wire length (231,460 against 226,170 um) lie beyond 2% of the figures
  renewed before the margin change. A top run with ``--record`` on the
  present layout renews them; then ``--release`` at both levels and one make
  signoff from a fresh clone of that commit make release 1.0.
- Run 13's surviving top mutants (2 of 30, 3 of 20) have not been read.
- The hand-off package was not rebuilt from run 13's layouts.

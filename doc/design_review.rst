Design review
=============

The architecture plan was reviewed independently before design work. Each
finding is a concrete case worked through the plan, and only faults that a
failing case shows are kept. Rows R1 to R12 are that review. Rows S1 to S5 are
a second round on the reset, stop, bridge, event port and BIST behaviour of the
fixed plan. Rows F1 to F4 were found while deriving the sizes and budgets in the
note "Floorplan, clocking, power and test". Rows C1 to C6 were found while
reading the whole sign-off runs of run 10 and closing both levels in run 11,
and C7 to C9 while reading run 11's budget table and building runs 12 to 14.
Rows T1 to T5 are a review of the test plan of release 1.1, and rows V1 to V6
are the weaknesses of release 1.0 that release 1.1 answers with tests. Rows A1
to A5 are a review of the area plan of release 1.2, and rows P1 to P6 are the
items of that plan, each with the run or test that covers it. Rows D1 and D2
were found after release 1.2 in the conditions under which two figures were
judged. The state is that of release 1.2 (run 18), and of run 25 for rows D1
and D2.
Testbench runs are named as the testbench names them (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 29 14 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - ``core_rst_n`` is pulsed while a tile is idle and its root clock
       gate is closed. The synchronous reset sees no clock edge. Run bit,
       rectangle, credits and BIST flags keep their old values while the
       router's are reset. At power-up the gate enable is unknown.
     - high
     - The enable flop resets to 1 and the tile reset is an enable term, so
       the gate is open throughout reset. The reset is held long enough to
       clear the gate latency and the pipeline.
     - run ``core_reset``, four-state reset simulation
     - closed
   * - R2
     - A tile sends its last event, the emitter goes idle and the gate
       closes. The credit then returns on ``lout_credit`` and a counter on
       the gated branch misses it. After four such bursts ``lout_valid``
       never rises again, and the next layer and ``ev_out_`` stop.
     - high
     - The output credit counter is on the ungated branch, and credits
       outstanding keep the gate open. The router gates follow the same
       rule.
     - run ``credits``
     - closed
   * - R3
     - Software clears the run bit of a running tile to load new
       thresholds. Every access to a running tile is refused, including the
       stop itself, clear and status. Only a reset stops the tile, and R1
       shows that it fails on an idle one.
     - high
     - STATUS, CTRL and BIST_RESULT are served at any time. Only the words
       that the pipeline reads are refused while the tile runs. A stop is
       complete when ``tile_idle`` is high with run 0.
     - run ``stop``
     - closed
   * - R4
     - Four tiles run one layer and each has output for ``ev_out_``. One
       round-robin arbiter over five sources gives ``ev_in_`` one cycle in
       five, 0.2 events a cycle, while four tiles at one delta per 9 cycles
       need 0.44.
     - medium
     - Each egress (four tile links and ``ev_out_``) has its own arbiter, so
       traffic into the tiles and out to the SoC moves in the same cycle.
     - run ``workload`` with output to ``ev_out_`` (``delta_cycles``)
     - closed
   * - R5
     - The output link is busy and every other position's changes go to the
       mask. With two changed channels a flush, flushes in tap slots take one
       slot in four, and 9 taps take 12 cycles. A one-position serializer
       reaches this at 30% link load.
     - medium
     - The emitter has two position records, and a flush takes only an idle
       slot, so accumulation never loses a slot to output.
     - run ``workload`` (9 cycles a delta with the output link saturated,
       and every masked change emitted once input stops)
     - closed
   * - R6
     - A plain two-flop synchronizer followed by synchronous reset keeps the
       ready logic live until the third edge after ``core_rst_n`` falls. An
       ISP source holding valid has two or three events taken and then lost.
     - medium
     - A synchronizer of two non-scan ``DFFASRHQNx1`` flops asserts at once
       and releases on ``core_clk``, bypassed by ``test_mode``. Its output
       qualifies every core-domain ready.
     - run ``core_reset`` (reset in mid-traffic, access in the first cycle
       after release)
     - closed
   * - R7
     - The AHB-Lite master starts a transfer at the first edge after
       ``hresetn`` rises. A synchronized reset holds the slave for two more
       edges, so a write is ignored with OKAY and a read returns 0.
     - high
     - ``hresetn`` is released synchronously to ``hclk`` by the system and
       resets the slave directly. An access to the core side while the core
       domain is in reset gets ERROR.
     - run ``ahb_reset``
     - closed
   * - R8
     - Case analysis holds ``scan_en`` at 0 in ``func`` and ``bist`` and at 1
       in ``shift``. The sign-off constraint check rejects an inserted enable
       with one value in every mode, and the enable net is never timed.
     - medium
     - ``shift`` holds only ``test_mode``. ``scan_en`` stays free there and is
       timed as a scan input with the shift budget (4 ns at the top, 5 ns at
       the tile).
     - sign-off ``--early`` at both levels in all modes, full sign-off
     - closed
   * - R9
     - The kit's SRAM views charge 1.345 pJ on each clock edge, about 4 mW a
       clock pin. The 29 macros of a tile then draw 214 mW in place of the
       49.5 mW assumed, and the drop at the top is about 5%. Even at 49.5 mW the
       SRAMs give 1.45 W/mm2 a tile, which with bumps 50 um apart leaves
       little of a 2.0% top-level share for the cells.
     - high
     - The flow uses run-time copies of both views without internal power,
       and the limits add 3 and 1.5 mW for each instance. Bumps are 16 um on
       a 40 um pitch for each rail, fed as points under each bump. The 3% is
       split as 0.8% in the tile and 2.2% at the top.
     - sign-off ``ir`` at both levels, sum of the two drops
     - closed
   * - R10
     - The enable flop beside the root gate captured ``lin_valid`` and
       ``cfg_req`` directly. Its clock arrives about 300 ps before the mean
       at the tile registers, outside the 33.9 ps allowed at port registers,
       and the budget for those inputs is 300 ps short.
     - medium
     - Those inputs are captured first by leaf registers on the ungated
       branch, so the enable flop has only internal inputs. Waking takes one
       cycle more, which the input queue absorbs.
     - sign-off ``clocks`` and port budgets at the tile
     - closed
   * - R11
     - With ``LANES`` at 32 and macro counts scaled as required, a tile has 2
       weight macros (65,536 bits against the 129,024 of a 28 x 64 layer), 8
       accumulator macros (64 positions) and 4 activation macros. The
       required layer at 18 cycles a delta does not fit.
     - medium (requirements conflict)
     - None while ``LANES`` is 64. The reduced limits are 28 x LANES/64 input
       channels and 2 x LANES positions, and the conflict stands as an open
       item if ``LANES`` is ever set below 64.
     - ``LANES`` is 64 in the sizing package, which tile synthesis reads
     - closed at 64 lanes; a conflict of the requirements below 64
   * - R12
     - With "emit when the difference reaches the threshold" and a threshold
       of 0, every update of every channel emits an event of delta 0 and
       floods the output link.
     - medium
     - A zero difference never makes an event.
     - run ``multicast`` with threshold 0 (no event of delta 0)
     - closed
   * - S1
     - ``core_rst_n`` is released while the tiles are still in their
       pipelined reset. The router and the port readies leave reset first,
       send events on full credit counts into tiles that then reset their
       queues, and the link credits no longer match.
     - high
     - One stretched reset sequence. The router, readies and configuration
       master are held until every tile has entered reset, and released
       after the last tile's ``rst_n`` has risen.
     - run ``core_reset``
     - closed
   * - S2
     - Software stops a tile under traffic. New events keep arriving and
       the tile never becomes idle, or a multicast event for it holds its
       router ingress and blocks the other tiles.
     - high
     - The router stops sending new events to a stopped tile at once. The
       tile finishes the event in progress, discards its queue returning the
       credits, and is stopped when idle with run 0.
     - runs ``stop`` and ``credits``
     - closed
   * - S3
     - One clock domain is reset during an AHB-Lite access. The other side
       keeps its half of the handshake, and the next transfer gets the old
       transfer's acknowledge and data.
     - high
     - A four-phase handshake. After a reset of either side the AHB-Lite side
       passes on no request until the core side reports idle, and answers
       ERROR while the core domain is in reset.
     - runs ``ahb_reset`` and ``core_reset``
     - closed
   * - S4
     - The router at the die centre is about 195 um of wire from the event
       pins. In a placed test path a flop 220 um from an output pin used 339
       of the 358 ps left by the 300 ps output delay, and one gate after it
       missed by 34 ps (estimate). ``ev_in_ready`` has that gate, and
       ``ev_out_ready`` has the egress logic after the wire.
     - medium
     - Both event streams are registered in buffers at the south edge, with
       registered readies. The wire to the router becomes a full-cycle path
       inside the die.
     - sign-off timing and port budgets at the top, flat timing check
     - closed
   * - S5
     - BIST is started while a tile runs, or CTRL and loads are accepted
       during BIST. March patterns then overwrite live weights and sums, and
       functional writes corrupt the test and its result.
     - high
     - A BIST start is refused with ERROR unless every tile is stopped. CTRL
       and loads are refused during BIST. Software must reload the weights
       and clear the tiles after BIST.
     - run ``bist``
     - closed
   * - F1
     - The plan's tile of 185 x 185 um at 62% leaves 8,580 um2 for cells.
       About 14,100 scan flops take 5,140 um2 of it, which leaves 0.062 um2
       for each of the other 55,900 cells, below the smallest two-input gate
       that the flow may use (0.087 um2). At 0.085 um2 a cell that outline
       runs at 66% (estimate).
     - medium
     - The tile floorplan sizes the core for 62% after placement, from the
       scan netlist's area and the 5% that repair adds at placement: 211.68
       x 209.52 um core, 216.00 x 213.84 um tile and a die of 495.07 x
       447.12 um (run 10, 62.0% placed).
     - floorplan check in CI (utilization), sign-off placement figures
     - closed
   * - F2
     - Sixteen chains of at most 800 flops hold 12,800. The registers of the
       tile pipeline add up to about 14,100 flops (estimate), and the chains
       would reach about 880.
     - medium
     - The first tile synthesis gave 12,720 flops, so 16 chains of at most
       795 flops hold the tile, and the top keeps 72 scan ports each way.
     - chain length check of the tile flow, scan shift simulation
       (``make scan-shift-tile scan-shift-top``)
     - closed
   * - F3
     - Port budgets count from each level's mean clock arrival. If the top
       tree balances a tile clock pin like a register pin, the tile's
       registers are clocked one insertion delay (about 300 ps at the slow
       corner) after the spine's. The 86 input bits of each tile that the
       spine drives at speed then miss hold at the fast corner by nearly the
       tile's insertion delay there.
     - medium
     - The top tree clocks each tile pin early by the insertion delay of the
       tile, which its timing view records as the clock tree path.
     - sign-off hold at the top, flat timing check
     - closed
   * - F4
     - ``fakeram_256x128`` has no write mask, and a WEIGHT word holds 4 of the
       16 lanes in a macro row. Writing word ``16 r + j`` straight into the
       macro overwrites the other 12 lanes of row r.
     - high
     - The configuration unit of the tile reads the row, merges the 32 bits and
       writes it back, within the 16 cycles allowed for an access.
     - run ``workload`` (weights loaded word by word, results against the
       reference model)
     - closed
   * - C1
     - After any reset, scan chains that end on data flops without reset drive
       unknown values on ``scan_out`` in functional operation: 4 tile chains
       and, at the top, 20 of the 72 scan outputs (run 10 netlists).
     - medium
     - The scan stitch ends every chain of both levels on a flop that reset
       sets, chosen for setup slack near the chain's end, and never on a
       synchronizer stage. No RTL change.
     - ``make reset-x-tile reset-x-top-netlist`` (every output port of both
       final netlists), runs 11 and 14
     - closed
   * - C2
     - With every output checked, ``ev_out_data`` is unknown after reset (the
       head register had no reset and loaded unknown upstream data while
       empty), and ``ahb_hrdata`` takes an unknown word from a transfer
       refused while the core is in reset.
     - low
     - The head register resets to 0 and loads only when the head takes an
       event. ``ahb_hrdata`` loads only at the end of an OKAY transfer. Both
       are stated in the interface note.
     - testbench checks of ``ev_out_data`` while ``ev_out_valid`` is low and
       of HRDATA under ERROR and wait states (all runs),
       ``make reset-x reset-x-top-netlist``
     - closed
   * - C3
     - Idle power was measured on one tile at the typical corner, while the
       target holds for the whole engine at SS 0.63 V 100 C, where leakage is
       about ten times higher and the spine's clock is not gated.
     - medium
     - Idle over full-load standard-cell power is measured for the whole
       block at the slow corner from the top's final netlist and parasitics.
       It is 4.9% (3.2% typical) in run 14. The ungated spine registers and leakage
       at 100 C give most of the idle figure.
     - ``make block-idle-power targets``, runs 11 and 14
     - closed
   * - C4
     - Nothing showed that the top keeps to the 300 ps that each tile port is
       given outside the tile, on all four copies.
     - medium
     - A table of every tile instance, port group and mode, from flat timing
       on extracted parasitics, gives the top side's delay against the budget.
     - ``make tile-budgets`` (handoff/tile_budgets.csv), run 11
     - closed
   * - C5
     - A small netlist change (the new chain ends) moved the tile's slack
       after the clock tree from -3.4 to -34.5 ps, and the routed tile ended
       at -0.2 ps. The router's repair stops on a miss of over 4% of the
       period at its default price of period.
     - medium
     - The tile's repairs price period at 10% of area and close every end
       within reach. The routed tile then read +3.5 ps in the flow and
       +9.3 ps at sign-off.
     - CI's tile flow (negative slack fails), run 11
     - closed
   * - C6
     - The README named one run and commit beside figures of layouts that had
       only partial runs.
     - low
     - Every figure names the whole run and commit that gave it.
     - README, runs/11_closure.rst
     - closed
   * - C7
     - Run 11's budget table found 72 of 120 rows over the tile's 300 ps
       budget: the spine took up to 331.0 ps to ``bist_start``, the scan
       ports carried the block's own 100 ps before their feedthrough, the
       spine's capture registers needed tile outputs held 43.2 ps after the
       clock, and in shift the test and mode pins took up to 552.7 ps on
       top of the block's 4 ns. Flat timing of the same paths met.
     - medium
     - The tile's budgets are rederived per port with the top's share: the
       run-11 top side plus at least 25 ps where it exceeded the
       specification's figure (lin_data 340 ps, configuration inputs 330,
       bist_start 360, scan_in 380, scan_out 350, test and mode pins 5 ns in
       shift), and outputs held 70, 60 and 50 ps after the clock.
     - ``make tile-budgets`` (a step of ``make signoff``), run 13 (all 120
       timed rows hold)
     - closed
   * - C8
     - On the tile of the rederived budgets the top's worst path, from
       ``ev_out_ready`` to the egress buffer's head register, read +15.1 ps
       on global routes and -8.9 ps on extracted wires. The flow repaired
       only hold after routing.
     - medium
     - Setup and hold are repaired on extracted wires after detailed
       routing, up to two rounds, to routed margins of 35 and 5 ps. The
       setup margin is 35 ps, not 10, because flat timing counts the port
       budget from the mean clock arrival of every register, the tiles'
       included, and read that path 24 ps worse than the top's own timing.
     - CI's top flow (negative slack fails), ``make flat-timing``, run 14
     - closed
   * - C9
     - The top's record was renewed on a layout built before the last change
       of the top flow (the routed setup margin), so the whole top run of
       run 13 failed its comparison with the record on cell area (+3.6%) and
       wire length (+2.3%), while every other check passed.
     - low
     - The record is renewed on the present layout, and the release runs
       follow on that commit, from an empty build folder.
     - the release run, run 14 (record compared at both levels)
     - closed
   * - T1
     - The sign-off bench already has twelve runs, its limit, and its runs
       must take under 40 seconds together, because gate simulation and
       mutants repeat them. A fault injection run and a reset-in-CHAN-write
       run make fourteen, and faulting 116 macros one pass each adds about
       74,000 cycles.
     - high
     - Fault injection lives in a testbench of its own, outside the sign-off
       bench. The reset inside a CHAN write goes into the ``core_reset``
       run. Macro k of a tile is faulted in the passes named by the bits of
       k + 1, so five faulted passes and one clean pass cover all 116 macros
       with a known result.
     - ``make bist-faults``; sign-off bench and gate simulation in run 15
     - closed
   * - T2
     - The flush case of run ``latency`` (a flush copy that finds no free
       record while another frees) is state inside the emitter, which the
       sign-off bench may not reach, and the RTL is frozen.
     - medium
     - A harness of its own counts the case inside the design and fails
       when the count is zero.
     - ``make flush-case``, ``make flush-case-bad``
     - closed
   * - T3
     - The hand-off's scan chain list gives each chain's first and last flop,
       length and clock, not the order or polarity of its flops. A tester
       can't load a pattern from it, and swapping two of its rows changes
       nothing a check can see.
     - high
     - The package gains the whole order of every chain with its
       inversions, traced from the final netlists. The scan capture check
       loads and unloads through it.
     - ``make scan-capture-tile scan-capture-top``, ``make
       scan-capture-bad``, sign-off fault ``chain_order_swap``
     - closed
   * - T4
     - With one flop's scan input cut, an unknown shifts into every later
       flop of its chain and spreads through the capture. A mask taken from
       the bits that come out unknown would hide the broken chain.
     - high
     - The mask is written from the netlists before any simulation, by flop
       name and cause (macro read-data captures, flops outside the chains
       and their one-cycle fan-out). Any unknown or mismatch outside it
       fails.
     - ``make scan-capture-bad`` (open scan input: 46,098 unknown bits
       outside the mask)
     - closed
   * - T5
     - ``make check-macro-capture`` reads the tile's final netlist. A fault
       patched into the RTL reaches that netlist only through a whole tile
       layout, so the check would read the clean netlist and catch nothing.
       A lost BIST fail flag is never seen by the sign-off bench, which
       plants no fault.
     - medium
     - The capture fault is built on the copied final netlist. The lost
       fail flag is caught by the fault testbench through the fault's
       command.
     - sign-off ``faults`` check at both levels, run 15
     - closed
   * - V1
     - No macro fault can be planted, so a failing BIST result has never
       been read, and a BIST engine that never flags would pass every run.
     - high
     - Fault hooks in the SRAM models. The fault testbench plants stuck-at,
       transition, address and inter-word coupling faults in all 116
       macros, at the first and last word and the lowest and highest bit,
       and reads every tile's BIST_RESULT over AHB-Lite against the BIST
       map.
     - ``make bist-faults``, ``make bist-faults-bad``, sign-off faults
       ``sram_stuck_cell`` and ``bist_flag_lost``
     - closed
   * - V2
     - No run takes a scan capture cycle, so the functional paths in test
       mode and the chain order are never checked together.
     - high
     - 64 random patterns a level are shifted into every chain of the final
       netlist, captured once and unloaded, and compared with the
       synthesized netlist loaded and read by name.
     - ``make scan-capture-tile scan-capture-top``
     - closed
   * - V3
     - Sign-off's ``faults`` check is not applicable at either level, so no
       project check is shown to catch a fault special to this design.
     - medium
     - Four faults at the tile (a stuck SRAM cell, test logic at a macro's
       read data, a swapped chain order, a chain ending on a flop without
       reset) and one at the top (a lost fail flag).
     - sign-off ``faults`` check, run 15
     - closed
   * - V4
     - The random-start and four-state RTL runs were made by hand, so a
       later change could break them unseen.
     - medium
     - make targets for both, each with a bad input that must fail. The two
       designs name the same bench sources, so one build serves both levels,
       and each target checks that they still do.
     - ``make bench-random bench-four-state`` and their ``-bad`` targets
     - closed
   * - V5
     - The surviving top mutant on a channel shift register's reset rested
       on an argument, since no run put a core reset inside a CHAN write or
       read a channel word after a reset.
     - medium
     - Run ``core_reset`` cuts a CHAN write with a core reset at each of 16
       core edges into it, and reads every channel word of every tile as 0
       after a reset in mid-traffic and after a reset that follows writing
       each with ones. The mutant still survives, as argued: the reset
       clears the written value in its later cycles, and a copy with the
       change passes the run.
     - run ``core_reset``, mutant check of run 15 (28 of 30, 17 of 20, the
       same five survivors)
     - closed
   * - V6
     - The flush check of run ``latency`` could stop reaching its case after
       a change of credit timing and still pass.
     - low
     - See T2.
     - ``make flush-case``
     - closed
   * - A1
     - With a column of 38.448 um and the pin row kept about the centre
       line, the north tiles' scan outputs end about 12 um further from
       their tile's spine edge, some 10 ps on a budget row that holds by
       +7.7 ps. Repair sees the tile's real delay, so only the budget table
       would show it.
     - high
     - The event, clock and tile scan groups go at 0.384 um, so that no
       scan, event or clock port lies further from the column than in
       release 1.1. ``make top-check-pins`` holds each of those 215 ports
       to its release 1.1 distance.
     - ``make top-check-pins`` and its bad case; budget table of runs 17
       and 18
     - closed
   * - A2
     - Placed WNS uses ideal clocks and can't fail on tile-pin paths, and
       the balance step delays only the spine, while the tiles were already
       13.6 to 15.4 ps early in run 11.
     - high
     - Each outline is judged on propagated clocks at global route. The
       balance step buffers the spine's branches or the tiles' clock pins,
       whichever is early, in the tree stage and again on the global routes,
       and the balance is reported after routing.
     - run 16 (trials), ``reports/8_route_tiles.rpt`` and the budget table
       of run 18
     - closed
   * - A3
     - 210,000 um2 allows a column of at most 38.448 um on a 15.12 um
       strip. Below a die width of about 476 um the bump grid loses a
       column (VSS 132 to 121), and a strip of 8.64 um gives the floorplan
       stage a south region of zero height.
     - medium
     - Every trial meets the area goal. The rule's outline takes 23 bump
       columns (132 VDD, 121 VSS), and one trial keeps 24. The south units
       moved to the column's foot, so no region depends on the strip
       height, and the stage stops if the strip leaves fewer than four rows.
     - run 16, floorplan reports, sign-off ``ir`` of run 18
     - closed
   * - A4
     - Taking out a hold cell that the top's timing calls needless can fail
       a tile budget row while the top's hold and flat timing pass.
     - medium
     - Every hold buffer is classed by the fast corner and by the budget
       table. No hold buffer stands on a tile pin's path, at release 1.1 or
       1.2, and no hold cell was taken out.
     - ``make hold-breakdown``, ``make tile-budgets`` in runs 15 and 18
     - closed
   * - A5
     - Release 1.1's CI took 1,921 s against the 30-minute aim, and the top's
       lane is the longest.
     - medium
     - The tile's early check, which reads the tile alone, runs in a lane of
       its own beside the tile's layout check, and the top's lane keeps the
       checks that read the top. No check was dropped.
     - CI of commit ce2bd8d, 29 of 29 steps in 1,851 s
     - open (1,851 s, CI of ce2bd8d)
   * - P1
     - The outline came from one rule, centre area x 1.2 / 0.4 / link zone
       height, which set the width of the whole column.
     - high
     - The floorplan stage takes the widest of the centre units' region
       over the tile pins they talk to, the event and clock ports, and the
       through nets at half the vertical tracks, and the strip from the
       ports' horizontal tracks and the skid buffers' rows. ``make
       top-demand`` measures the routed top against them.
     - floorplan report and ``make top-demand`` of runs 15 and 17
     - closed
   * - P2
     - An outline judged at placement can't show the tile pins' paths or
       the clock balance.
     - high
     - Three outlines taken through the clock tree to global route, judged
       on overflow, timing by group at both corners, the clock balance and
       the budget table.
     - run 16 (``make top-trials``)
     - closed
   * - P3
     - The top adds about 950 hold buffers at routing (run 11).
     - medium
     - Broken down by mode, corner, path class, cause and budget row on
       both releases. Four changes at the cause were tried, and none kept
       its gain across outlines, so the count stands at 730 (593 at release
       1.1).
     - ``make hold-breakdown`` on runs 15 and 17
     - open
   * - P4
     - Everything downstream of the die moves with it.
     - medium
     - Regenerated by the flow: the power sources, the grid, the pins, the
       scan stitch, the clock tree, the SoC-side check, the pin table and
       list, and the integration note.
     - ``make top-check-power-sources``, ``make handoff`` of run 18
     - closed
   * - P5
     - The die must drop to 210,000 um2 or less with every figure of
       release 1.1 holding.
     - high
     - Die 203,630 um2. Every target of release 1.1 was run again and
       compared (release note, section Release 1.2).
     - run 18
     - closed
   * - P6
     - The release needs both levels to pass ``--release`` from a fresh
       clone, the tile unchanged.
     - high
     - Run 18, with the top's record renewed first (run 17). The tile's
       hand-off files keep release 1.1's SHA-256.
     - run 18, hand-off manifest
     - closed
   * - D1
     - The static drop was judged at the power of the whole workload run, of
       which about a tenth is traffic, while the drop assumes every macro
       active. Each tile was judged at 61.6 mW against 109.7 mW in traffic.
     - high
     - The limits take the power over the traffic window. Release 1.2's
       layouts then read 1.07% and 1.15% in the tile and 2.93% and 2.55% at
       the top. Row-end straps in the tile, and at the top four M9 straps a
       bump column, M7 over the tiles at 1.35 um and more V6 cuts, bring them
       to 0.56% and 0.49% in the tile and 1.38% and 1.24% at the top,
       sums 1.94% and 1.73% (runs 23 to 25).
     - runs 19 to 25, sign-off ``ir`` at both levels
     - closed
   * - D2
     - Hold across both levels was timed at the fast corner alone, in flat
       timing and in the budget table, though hold must hold at SS too.
     - medium
     - Both time hold at the slow corner as well. Run 23 read flat hold of
       +34.9 ps at the slow corner and +11.7 ps at the fast one, but 15 of
       the budget table's 120 rows missed hold at the slow corner by up to
       10.3 ps, because the tile's output hold budgets had been sized at the
       fast corner. The tile's constraints now set them at each corner (90,
       100 and 90 ps at SS), and in run 25 all 120 rows hold, the least by
       +25.1 ps at SS. ``make flat-timing-bad`` and ``make tile-budgets-bad``
       show the checks failing.
     - ``make flat-timing``, ``make tile-budgets``, runs 23 to 25
     - closed

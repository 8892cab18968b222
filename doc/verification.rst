Verification
============

The top-level testbench (``exedra_npu_tb``) drives ``exedra_npu`` only at its
ports, loads and reads the tiles over AHB-Lite, and judges what it sees against
the interface note and the specification. We wrote it from those two notes
and from the plan, not from the RTL. Expected values come from a reference
model of the router and the tile, through input files that a generator writes
from the model.

Testbench
---------

The design is instantiated once, as ``dut``. ``core_clk`` takes its period
from ``+period_ns`` (0.678 ns), and ``hclk`` runs at 2.5 ns from an offset
start, so its phase drifts against ``core_clk``. The bench moves its own inputs
half a cycle away from the clock edges. Each run is selected with
``+test=NAME``, ends with ``BENCH PASS`` or prints ``BENCH FAIL`` and calls
``$error``, and has a watchdog (``+watchdog_ns`` shortens it).

Every run starts the same way:

- both resets are asserted from time 0, ``core_rst_n`` is released first and
  ``hresetn`` 48 core cycles later,
- ID is read until the core domain answers,
- every tile is cleared, because reset does not touch the macros
  (specification, section Memories and reset),
- ``ev_out_`` events are judged only from then on. Outputs are judged only
  after reset has acted, since gate-level runs start from random state.

The bench has four parts:

- an AHB-Lite master with one transfer at a time, which fails any transfer
  that waits more than 400 ``hclk`` cycles,
- an event driver, which presents each event after its gap and records the
  longest wait for ``ev_in_ready``,
- a monitor of both event ports (below),
- a worker that loads a case file, waits for quiescence and reads back
  results.

Each of these runs in one process, and the tasks that the runs call only post
a request to it. Verilator copies a task into every caller, so a long
procedure called from many places would make the model very large.

The worker stops a tile (CTRL run 0, then STATUS run 0 and idle) before it
writes a "stopped" word, and clears and starts the tiles that the case file
names. Quiescence is two passes over the four STATUS words with every tile
idle, every input queue empty and no ``ev_out_`` transfer in between.

Reference model and cases
-------------------------

``model/npu_model.py`` models the tile and the router at the level of events,
bit-exact to the specification: the taps and their region check, the
saturating accumulate, requantization, the change rule, the records and
masks, flushes, clear, the destination lookup, multicast and layers. It has
no timing. A record is taken as always free, so its event stream is that of a
tile whose output is never held up. The model can also be told, for each kept
tap of an event, whether a record is free. A tap without one sets mask bits,
and a later flush sends what still differs, lowest position first. The
directed cases below use this to give the exact stream of a tile whose output
is held. ``model/test_npu_model.py`` checks the model with pytest against
hand-worked cases, and checks that the committed case files are exactly what
the generator writes now.

``tests/cases/make_cases.py`` builds each run's stimulus with the model and
writes, for each phase of a run:

===============  ==========================================================
file             contents
===============  ==========================================================
``configN``      AHB-Lite writes (LAYER, RECT, CHAN, WEIGHT rows), and the
                 tiles to clear and start or restart
``eventsN``      ISP events, each with the idle cycles before it, and a
                 header word for the run (a reset point, a burst length or
                 a watched position and channel)
``preactN``      PREACT words and their expected values, or groups of words
                 with one event's own values
``activationN``  final activation of every (position, channel) of the tiles
                 whose pre-activations are exact
``streamN``      exact event stream of each tile, for sparse runs
===============  ==========================================================

Each file starts with a line saying that it is generated. A count and an end
mark let the bench fail on a missing or truncated file.

Pre-activations are exact whatever the timing, because a tile of layer 0
takes its events in ISP order. In later layers the events come in a free
order, so their weights are kept small enough (at most 9 in magnitude, three
input channels) that no order can saturate. Layers that feed another layer use
thresholds of 0 or 1, so their final last-sent values equal their final
activations and the next layer's sums are exact as well.

Checks
------

=====================================  ===========================================================
check                                  rule
=====================================  ===========================================================
pre-activations                        PREACT words read back while stopped equal the model's
last-sent values                       LAST read beside each PREACT pair equals the activation ``a``
                                       of the PREACT just read, or, with a threshold above 1,
                                       differs from it by less than the threshold
event tallies                          for each tile that sends to ``ev_out_``, the deltas of each
                                       (position, channel) add up to a value in 0 to 127, equal to
                                       LAST at readback, and held to the same rule against the
                                       model's final activation at every position and channel
exact streams                          in the sparse runs and the directed cases, each tile's
                                       events arrive in the model's order
output events                          no zero delta, channel below 64, coordinates inside exactly
                                       one tile that sends to ``ev_out_``
``ev_out_`` handshake                  valid and data hold until the transfer
port timing (S4)                       ``ev_in_ready``, ``ev_out_valid`` and ``ev_out_data`` change
                                       only at a ``core_clk`` edge, when ``core_rst_n`` falls or when
                                       ``bist_mode`` changes
unknown values                         no unknown on the event handshakes after reset, or on
                                       HREADYOUT and HRESP while ``hresetn`` is high
AHB-Lite responses                     ERROR is two cycles long, and HRESP is low in OKAY wait states
register values                        as the interface note gives them, after each write or reset
flush order                            once the output opens on held masks, each tile's event
                                       positions rise, after at most ten positions that the
                                       ``ev_out_`` buffer, the router ingress and the two records
                                       already held
credit fingerprint                     one burst into NW from an idle engine, before and after a
                                       core reset, gives the same ``ev_in`` transfers in its first
                                       40 cycles and the same cycles for its first 16 ``ev_out``
                                       events
=====================================  ===========================================================

The output, handshake, port timing and unknown-value checks run throughout
every run.

Runs
----

The last column names the rows of the design review that each run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - run
     - stimulus and checks
     - review rows
   * - ``workload``
     - Four tiles run one layer as quadrants. 1,000 ISP events with no gap, all
       nine taps inside their tile, go to the four tiles in turn. Thresholds of
       1 to 3 saturate ``ev_out_`` while the input runs. ``delta_cycles``
       is four times the cycles between accepted events 200 and 800, divided by
       600, and must be at most 9.0. The output link must carry at least 0.8
       events a cycle. After input stops, tallies prove that every masked
       change was sent. About 4,700 core cycles from the first event to
       quiescence. Then ``ev_out_ready`` is held low while 72 events on a grid
       three positions apart reach every position, which leaves masked changes
       at nearly every position of each tile. When ``ev_out_ready`` rises, the
       flushes must drain them in rising position order (flush order check).
       Last, NE alone is cleared and given weights for input channel 2 in
       tap 4 only, and eight events alternate between its positions 73 and
       88 with ``ev_out_ready`` held low. The first two fill both records, so
       the others leave masked changes at those two positions and nowhere
       else. The first flush must take 73, and the tile must then drain to
       idle with tallies equal to the final activations.
     - R4, R5, F4
   * - ``idle``
     - Four tiles configured and running, no input, 2,000 cycles. No
       ``ev_out_valid``, every tile reads run and idle. Then each tile is moved
       to a rectangle of its own and takes one event at its far corner, where
       only tap 8 is kept. Its first ``ev_out_`` event must come 30 cycles after
       the transfer (4 + 12 + 8 + 5 + 1), with exact streams. Last, every lane
       is set up, with scales up to 255, and each tile takes five pairs of
       corner events, each changing many of the 64 channels. These wide
       records fill both records of every tile and must leave in rising
       channel order (exact streams).
     - none
   * - ``latency``
     - Tile NW alone, weights only in tap 4, three sparse events checked as
       exact streams. ``one_layer_cycles`` must be the sum of the fixed
       latencies, with tap 4 four slots after tap 0 and the transfer one edge
       after ``ev_out_valid`` rises (4 + 12 + 4 + 5 + 1 = 26). Then NE is added
       as layer 1 and one event gives ``two_layer_cycles``.
       ``link_latency_cycles`` is the difference less one tile (16 cycles) plus
       one, because the link is counted to the input register, one edge after
       ``lin_valid``. It must be 5, the fixed latency, and at most 6. Last, the
       pipeline hazards of the pipeline model on NW alone (below).
     - none
   * - ``credits``
     - Fourteen bursts of one to four events, 80 cycles apart. ``ev_out_ready``
       is held low for 40 cycles after bursts 2 to 7, so credits are out when
       the clock gates close, then across six bursts, more events than the
       tile's four credits. Every event arrives (exact stream, then tallies).
     - R2, S2
   * - ``bist``
     - BIST start refused with ``bist_mode`` low and while a tile runs, and CTRL
       refused with ``bist_mode`` high. With ``bist_mode`` high and every tile
       stopped, RECT reads and LAYER writes of every tile are refused. During
       the pass: BIST_STATUS, STATUS, BIST_RESULT and ID served, CTRL, CHAN,
       WEIGHT, RECT and PREACT refused, a second start refused, no ``ev_in_``
       transfer. ``bist_cycles`` at most 4,000, no failed macro in
       BIST_STATUS, every BIST_RESULT 0x8000_0000. Then weights reloaded, tiles
       cleared, traffic checked. With ``test_mode`` high a WEIGHT write and the
       same traffic again must leave NW's weights, pre-activations and
       last-sent values as they were, because every macro's chip enable is
       held low. Last, a core reset must clear every BIST flag.
     - S5, R1
   * - ``multicast``
     - Quadrants. The events open with 20 events into NW, which hold up
       ``ev_in_`` (checked), and then an event at the NW and NE border, which
       NE takes at once and NW only when a credit returns. Its positions in
       both tiles are read back exactly. Then events at the borders (two tiles)
       and the centre (four tiles), at the map edges and beyond it, channels
       of 28 and above, events with no destination, back to back events on one
       position, and a sequence that saturates 16-bit sums both ways.
       Thresholds include 0. ``ev_out_ready`` random (3 of 4 cycles). While
       these events run, PREACT, LAST and WEIGHT reads and WEIGHT, CHAN and
       RECT writes to every tile must get ERROR and change nothing.
     - R12, R3
   * - ``chain``
     - Two layers of two tiles, with layer-0 output at the tile border going to
       both layer-1 tiles, and a channel of 40 that layer 1 must skip. Then
       four layers of one tile each. Then four layers in reverse order (SE, SW,
       NE, NW) on rectangles with origins 16 and 17, and two layers with SW and
       SE feeding NW and NE on rectangles that end at coordinate 255. Between
       them the phases pass events over every pair of tiles in both
       directions. Last, NE and SW in layer 0 both feed NW in layer 1, each
       changing eight channels per event, with every tile keeping tap 4 only,
       so that NW sends NE's share at (20, 7) and SW's at (11, 8). Both
       sources keep a backlog for NW's egress, so its round robin must take
       them in turn. Up to the last event of either source, NW must not send
       more than 6 events in a row from one of them (arbitration check).
     - none
   * - ``stop``
     - Quadrants under sustained random traffic. After 130 events, 16 events
       fill NE's queue and an event at the NW and NE border follows. NE is
       stopped then and must become stopped while the other tiles go on (no
       event waits more than 64 cycles, the input keeps moving). NE's readback
       holds to the rules. NE is then reloaded, cleared and restarted, and its
       pre-activations must hold only the events after the restart.
     - R3, S2
   * - ``core_reset``
     - The traffic before and after the reset opens with the same burst into
       NW, and the two give the same credit fingerprint. A ``core_rst_n`` pulse
       of under one cycle in mid-traffic, dropped in a cycle in which
       ``ev_in_ready`` is high, during a pending AHB-Lite read (ERROR
       expected). No ``ev_in_`` transfer from the next edge, and
       ``ev_out_valid`` low from the edge after, until ``ev_in_ready`` rises 34
       edges after the release. ID is read at once and must be served within
       100 cycles. Every CHAN word of every tile must then read 0. A CHAN
       write is cut by a one-cycle core reset 0 to 15 core edges after its
       transfer starts, 16 times, and must end in ERROR, after which the
       word reads 0. Every CHAN word is written with 0x000F_ABFF, the core is
       reset alone, and every CHAN word must read 0 again. Then full traffic
       must give exact results. Finally every
       tile register, all 64 CHAN words included, is written away from its
       reset value and read back, every CHAN word is set to 0x000F_ABFF (a
       scale of 0xAB sets every flop of its Booth digits), the idle tiles are
       reset, and every tile and spine register is read against its reset
       value.
     - R1, R6, S1, S3
   * - ``ahb_reset``
     - ``hresetn`` pulses of one and two cycles during pending reads and
       writes, under traffic and with stopped tiles, after 1 to 4 cycles of the
       data phase. The next transfer starts in the first cycle after the
       release, must be taken at once and must return its own word, not the
       pending one. The core side keeps working: traffic results are exact.
     - R7, S3
   * - ``ahb_errors``
     - Windows 5 to 7, every size but a word, byte offsets 1 to 3 unmapped
       words, writes to read-only words, RECT with height 0 or over 128
       positions, unused bits, IDLE and BUSY transfers, an unselected transfer,
       "stopped" words of a running tile, and the words served while it runs.
       Every refused write is read back unchanged.
     - R3
   * - ``clear``
     - Clear of an idle running tile (PREACT and LAST read 0, and later results
       exact), then a clear written while ten events on separate positions are
       queued. Each event's positions must read all zero or all its own sum,
       cleared events first, and at least one event on each side of the clear.
       Last, NW is started while 40 events on separate positions stream in
       (below).
     - none

The specification's numbers that the bench uses are the fixed latencies
(``ev_in_`` to ``lin_valid`` 4, ``lin_valid`` to the first ``lout_valid`` 12,
``lout_valid`` to ``ev_out_valid`` 5, the link 5, ``core_rst_n`` rising to
``ev_in_ready`` 34) and the BIST pass of one tile (2,567 cycles). A
``bist_cycles`` other than that gives a note, not a failure.

Counterexamples and review cases
--------------------------------

Each counterexample of the two protocol models (note "Protocol models",
section Counterexamples as tests) and each row of the second review round
(S1 to S5 of the design review table) has a check. We planted the fault that
each check is meant to catch in a copy of the RTL outside the project, one at
a time, and ran the run named. The last column gives the first failure that
the bench printed.

The pipeline model's cases run at the end of ``latency``. Tile NW sends to
``ev_out_``, NE is back in layer 0 and stopped, and every input channel has
its own taps and lanes, so that the roles do not meet by chance. The whole
phase is one exact stream.

.. list-table::
   :header-rows: 1
   :widths: 22 38 22 18

   * - counterexample
     - stimulus and check
     - planted fault
     - first failure
   * - taps three slots apart
     - Tap 8 of one event and tap 0, 1, 2 or 3 of the next event, queued
       behind it, on one position, 1 to 4 slots apart. PREACT of the four
       positions is read back exactly, in two lanes whose threshold of 255
       sends nothing.
     - the add forwards from two stages only
     - event out of the expected order, then PREACT and tally
   * - taps three slots apart, sent
     - As above, in two lanes that send at both taps. The second delta must
       be taken from the new last-sent value (exact stream, tallies).
     - the compare forwards from two stages only
     - event out of the expected order
   * - three changes, output stalled
     - ``ev_out_ready`` low. One event with eight changes uses up NW's
       output credits, then taps 3, 4 and 5 of one event change two lanes
       each. Both records fill, the third change is masked and sent after
       ``ev_out_ready`` rises, in the model's order.
     - the record count ignores the hand-off of the cycle before
     - event out of the expected order
   * - masked change undone
     - Records still full, one lane of a position changes and is brought back
       by the next event. No event may appear for that position and lane, and
       NW must go idle.
     - a flush that finds nothing keeps the mask
     - engine not idle
   * - tap and due flush
     - Records full and a change masked, then 30 events with all nine taps
       kept and no weights. ``ev_out_ready`` rises during them. The last 12 are
       taken exactly 9 cycles apart (``hazard_slot_cycles``), and the masked
       change arrives only after the input has stopped.
     - a due flush goes ahead of a tap
     - 12 events took 109 cycles, not 108

The link model's cases:

.. list-table::
   :header-rows: 1
   :widths: 22 38 22 18

   * - counterexample
     - stimulus and check
     - planted fault
     - first failure
   * - start during a stream
     - ``clear`` run. NW stopped and cleared, 40 events on separate positions
       (weights only in tap 4) arrive two cycles apart, and CTRL sets run after
       the eighth. The events kept must follow every event dropped, and every
       event taken after the write ended must be kept (``start_split``).
     - the tile applies a new run bit 24 cycles late
     - event dropped, though it was taken after the start had ended
   * - multicast to two tiles
     - ``multicast`` run. A border event finds NW out of credit behind 20
       events for NW, and NE free. Its positions in both tiles are read back
       exactly, so a copy lost or taken twice shows.
     - the head leaves once its first destination has taken it
     - tally against final activation
   * - core reset mid-traffic
     - ``core_reset`` run. Reset with events on the tile links, an event
       offered when ``ev_in_ready`` rises is taken at edge 34, and the credit
       fingerprint shows that every credit of the ISP path, the tile links and
       ``ev_out_`` came back.
     - the router's credit counters keep their count over a core reset
     - the burst gave no ``ev_out`` event, and ``ev_in`` took 11 events in
       its first 40 cycles after the reset, 18 before

The second review round:

.. list-table::
   :header-rows: 1
   :widths: 10 50 22 18

   * - row
     - check
     - planted fault
     - first failure
   * - S1
     - ``core_reset``: ``ev_in_ready`` rises 34 edges after the release, after
       the last tile's ``rst_n`` (21), and the credit fingerprint is the same
       before and after the reset.
     - as for core reset mid-traffic
     - as above
   * - S2
     - ``stop``: NE stopped with a full queue and a border event for NW and
       NE behind it. NE must become stopped, the ISP must keep moving with no
       event waiting more than 64 cycles. ``credits``: every event of a burst
       arrives with credits out when the gates close.
     - a stopped tile keeps its queue
     - tile 1 not stopped after 20000 cycles
   * - S3
     - ``ahb_reset``: the transfer after an ``hresetn`` pulse returns its own
       word. ``core_reset``: a read pending across the reset gets ERROR, and the
       first ID read after it returns ID.
     - the slave leaves reset busy
     - address phase waited 7 cycles
   * - S4
     - port timing check in every run.
     - ``ev_in_ready`` gated by ``ev_in_valid``
     - port changed 0.339 ns after an edge
   * - S5
     - ``bist``: start refused while a tile runs, CTRL and every "stopped" word
       refused with ``bist_mode`` high, loads refused during the pass.
     - "stopped" ignores ``bist_mode``
     - RECT read with ``bist_mode`` high accepted

The models' seeded fault of a tile that leaves reset only after the router
was also planted (tiles released 3 cycles after the spine). The run
``core_reset`` still passes. No tile runs after a core reset, and
``ev_in_ready`` rises after the last tile is out of reset, so nothing is sent
into a tile in reset. The design is safe against that order for the reason
of decision 7 in the note "Protocol models".

Checks seen to fail
-------------------

Besides the faults above, these were planted one at a time, some of them
as corrupted copies of the case files. Each check failed as shown, except
where noted.

=====================================================  ============  ===========================================
fault                                                  run           first failure
=====================================================  ============  ===========================================
threshold 0 compares against 0                         multicast     zero delta
``ev_in_ready`` not gated by the reset synchronizer    core_reset    transfer while the input must be refused
window 5 taken                                         ahb_errors    transfer never ends
link input and credit counter on the gated clock       credits       tile still owes expected events
accumulate without saturation                          multicast     tally against final activation
forwarding takes an older sum                          workload      tally against final activation
clear starts inside an event                           clear         event neither cleared nor kept whole
ten slots per event                                    workload      10.00 cycles per delta
BIST start while a tile runs                           bist          start accepted
RECT x0 not reset                                      core_reset    RECT after reset
expected PREACT word changed                           workload      PREACT mismatch
expected final activation changed                      workload      tally against final activation
expected stream changed                                latency       event out of the expected order
one ISP event changed                                  multicast     tally against final activation
case file missing, or count changed                    chain, clear  case file missing or malformed
watchdog set to 5 us                                   workload      watchdog
one node of the pending-flush search stuck at 0        workload      flushed position 64 after position 80
pending search drops positions 72 to 79 toward 88      workload      engine not idle after 60000 cycles
round-robin pointer of NW's egress never moves         chain         28 events in a row from one source
clock gate enable without the MAC stages               idle          corner event sent nothing
clock gate enable without compare stage P6             idle          first ev_out event after 31 cycles
one node of the channel serializer tree stuck          idle          event out of the expected order
SW output ingress always requests the NW egress        chain         tally against final activation
lower bound of RECT with y0 = 16 one row too high      chain         tally against final activation
PREACT read port taken outside the read cycle          multicast     tally against final activation
channel shift not reset                                core_reset    CHAN after reset
channel shift held at 0                                core_reset    tally against final activation
macro writes not blocked by ``test_mode``              bist          WEIGHT written with test_mode high
accumulator writes not blocked by ``test_mode``        bist          PREACT mismatch
one node of the second record's serializer tree stuck  idle          event out of the expected order
compare slices' shift registers without reset          core_reset    CHAN word after a core reset in mid-traffic
=====================================================  ============  ===========================================

Two planted faults were not caught, and cannot be seen at the ports:

- A stopped tile left in the pending set of events already looked up. The
  tile discards those events and returns their credits, so nothing changes
  outside. The directed stop in ``stop`` does not change this.
- The AHB-Lite side of the bridge not waiting for the core side to go idle
  after ``hresetn``. The core side finishes even a memory-word access before
  a new request can reach it, so no response is taken for the wrong
  transfer. The run ``ahb_reset`` tries delays of 1 to 4 cycles and pulses of
  1 and 2 cycles without reaching that window.

Random start states
-------------------

Gate-level runs start from random flop and memory contents, so every run must
also pass on the RTL from random state. The bench judges no output before
reset has acted and clears every tile before use. Sign-off's gate-level
simulation runs all twelve runs on the synthesized and final netlists of both
levels from seeds 1 to 3 and from all ones, and passed in runs 11 and 14.

On the RTL, ``make bench-random`` builds the bench with Verilator's
``--x-initial unique --x-assign unique`` and runs all twelve runs with
``+verilator+rand+reset+2`` and ``+verilator+seed+N`` for N of 1 to 4, and
once from all ones (``+verilator+rand+reset+1``). ``make bench-four-state``
runs all twelve in the four-state simulator from unknown values. A run
passes when it exits 0 within 120 s and ends with ``BENCH PASS``. Both
targets read the bench's files and runs from the design file, and the
tile's design names the same bench sources, runs and top as the top's, so
one build serves both levels. Each target checks that this still holds and
stops otherwise. ``make bench-random-bad`` and ``make
bench-four-state-bad`` run ``credits`` on a copy of the emitter whose
``flush_outstanding`` has no reset. Started at 1 or unknown, the flag never
clears and the tile never stops, and both must fail with "not stopped after
20000 cycles". All these passed in run 15, 60 random-start runs and 12
four-state runs.

The tile's assertion ``queue_overflow`` in ``link_input`` first stopped every
run of seed 1 at time 0, in ``u_tile_se``. It was disabled only by the tile's
registered reset, which holds a random 1 until the spine's reset reaches the
tile, while the input register and queue count hold random values. With
``+verilator+noassert`` all runs of that seed passed. The assertion now skips
queue states that correct operation after reset never holds. With that guard
every run passed with seeds 1 to 4 and from all ones, and the runs ``idle``
and ``credits`` with seeds 5 to 16. A random state that happens to look like
a reset one can still fire it, with a small probability.

In the four-state simulator, which starts from unknown values, all twelve
runs passed once by hand on the RTL of commit 5d5d53a, with the bench before
commit c0f35f7, and once more there from random register contents. No make
target repeats them. In run 11 the simulator also ran ``workload`` and
``idle`` on the RTL and on both levels' final netlists for the whole-block
idle power (``make block-idle-power``), where registers start at random
values and other nets at 0, and all four runs printed ``BENCH PASS``.

Memory BIST with planted faults
-------------------------------

The SRAM models hold one fault each, set by hierarchical reference and off
by default: a cell stuck at 0 or 1, a cell that can't rise or can't fall, an
address that reaches another word, and coupling from an aggressor cell in
one word to a victim cell in another (a rise that sets or inverts the
victim, or a victim held at 0 while the aggressor holds 1). These are the
classes that March C- with solid backgrounds detects, as the specification
gives them. The fault sits in the array, so both ports of the two-port macro
see it.

The fault testbench (``tests/bist/bist_faults_tb.sv``, ``make bist-faults``)
instantiates the top and reaches each macro by the instance path of the BIST
map, which a script turns into the fault plan at build time. A path that
the RTL lacks stops the build. Macro k of a tile (bit k of BIST_RESULT) gets
a fault in pass p when bit p of k + 1 is set, so five passes fault every
macro at least once, 284 faults in all, and each tile's expected result is
known exactly. The classes are spread so that each is planted in both macro
kinds, at word 0 and at the last word that BIST reaches (255 or 127), and at
the lowest and highest bit.

Each pass follows the BIST sequence of the integration note at the core
clock: every tile stopped, ``bist_mode`` high, bit 0 of BIST_CTRL written,
BIST_STATUS polled until done. Every tile's BIST_RESULT must then hold
exactly the faulted macros' bits and bit 31, within 4,000 core cycles (every
pass takes 2,567). The faults are removed, ``bist_mode`` goes low, the
weights are reloaded, every tile is cleared, and the cases of run ``bist``
(``bist_config1``, ``bist_events1``) must give the model's
pre-activations and activations. A sixth pass with no fault must read
clean, which shows that the sticky flags clear at the next ``bist_start``.
The run also checks that every one of the 116 macros was seen at the bit
that the BIST map names.

``make bist-faults-bad`` must fail three times: with one planted fault left
out of pass 0, with a fault on a macro that pass 0 must read clean, and with
a map whose path names no macro of the RTL. The run takes about 2 s in the
simulator.

Scan capture
------------

``make scan-order`` traces every chain of both final netlists from its
``scan_out`` back to its ``scan_in`` through the scan inputs, checks the
order against the stitch reports, and writes the hand-off file
``scan_chain_order.csv``: level, chain, position, flop, cell, clock, edge,
and the inversion from ``scan_in`` to the flop's stored value and from the
flop to ``scan_out``. The tile has 16 chains of 795 flops and the top 72
chains of 113 to 795 flops, 53,549 flops in all.

``make scan-capture-tile`` and ``make scan-capture-top`` simulate each final
netlist with the kit's cell models. With ``test_mode`` at 1 and the resets
held inactive, 64 random patterns are shifted into every chain at once with
``scan_en`` at 1 on a 100 MHz clock that drives every clock port, one
capture edge follows with ``scan_en`` at 0, and the result is shifted out
while the next pattern goes in. The other inputs take a random value for
each pattern. The reference is the synthesized netlist before scan
insertion, in a simulation of its own: each flop is loaded by name with the
value that the pattern and the chain's inversions put in it, read back to
check the load, clocked once and read by name.

The masked bits are written from the netlists before any simulation:

===================================  ==============  ==============
cause                                tile            top
===================================  ==============  ==============
capture flops of macro read data     2,112 flops     8,448 flops
flops outside the chains             none            3 (reset synchronizer, ``ev_in_ready``)
one-cycle fan-out of those flops     none            55 flops
===================================  ==============  ==============

The macros are off with ``test_mode`` at 1, so their capture flops hold
unknown values. The flops outside the chains are never unloaded, and the 55
flops that they feed are masked although ``test_mode`` makes most of them
known. Any unknown or mismatch outside the mask fails. In run 15 the tile
compared 678,912 bits and the top 2,882,944, with no mismatch and no
unknown bit outside the mask.

``make scan-capture-bad`` must fail twice: on a copy of the order with two
flops of tile chain 0 swapped (60 mismatches), and on a copy of the tile
netlist with one flop's scan input left open (46,098 unknown bits outside
the mask). Two flops that hold their value through the capture look the same
either way round, so the swap is made on two link input data flops, which
change. The tile's root clock gate enable is itself a random chain bit, and
the gate was open in 29 of the 64 patterns. The simulation has no delays and
pulses both clocks together, so crossings capture as if synchronous.

Faults in sign-off
------------------

Sign-off's ``faults`` check plants each fault below in a copy of the project
and runs the check or make target named, which must pass without the fault
and fail with it.

==========================  =====  ===============================================  =============================
fault                       level  planted                                          caught by
==========================  =====  ===============================================  =============================
``sram_stuck_cell``         tile   cell 127 of word 255 stuck at 1 in every         bench run ``bist``
                                   256x128 model (a patch)
``capture_test_logic``      tile   an AND gate with ``test_mode`` on one read       ``make check-macro-capture``
                                   data bit, in the copied final netlist
``chain_order_swap``        tile   two flops of tile chain 0 swapped in the chain   ``make scan-capture-tile``
                                   order
``chain_end_no_reset``      tile   ``scan_out[0]`` driven from a link input queue   ``make reset-x-tile``
                                   flop, which has no reset, in the copied final
                                   netlist
``bist_flag_lost``          top    the fail flag of accumulator macro 9 (bit 13)    ``make bist-faults``
                                   masked in the BIST reduction (a patch to the
                                   RTL)
==========================  =====  ===============================================  =============================

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control
logic, at the top level and in the tile, and runs every run against each. The
bars are 26 of 30 and 14 of 20. The first column gives the first draw, on the
bench before the checks above, for which no run record was kept. The second
gives the draws of commit 7ea0dda (the tile's draw gave the same in run 9),
the third run 11's whole sign-off runs and the last two those of runs 14
and 15, the release runs of releases 1.0 and 1.1, on the same draw. The RTL
changed in between, so some of the draws differ.

=====================  ============  ==============  ============  ============  ============
level                  first draw    commit 7ea0dda  run 11        run 14        run 15
=====================  ============  ==============  ============  ============  ============
top, all modules       26 of 30      27 of 30        27 of 30      28 of 30      28 of 30
top, control logic     14 of 20      16 of 20        16 of 20      17 of 20      17 of 20
tile, all modules      29 of 30      30 of 30        30 of 30      30 of 30      30 of 30
tile, control logic    17 of 20      18 of 20        20 of 20      20 of 20      20 of 20
=====================  ============  ==============  ============  ============  ============

Two tile survivors of that draw got checks of their own afterwards, and the
tile's draw then caught 30 of 30 and 20 of 20 (runs 10 and 11, the draw's one
equivalent mutant, a constant bit in the MAC lanes, being replaced):

- ``u_emitter.flush_outstanding`` stuck at 0 issues a flush in every idle
  slot, so that copies of one position's flush are in flight together. It
  shows where the first flush finds no free record and a record frees within
  the next few cycles: a later copy then sends the masked change while taps
  still fill every slot, which the specification defers to the end of the
  input. The ``latency`` run now sets this up (input channels 12 and 13,
  records of 4 and 8 channels) and checks that the change is sent once, after
  the input stops. The case rests on the present credit return timing.
  ``make flush-case`` runs ``latency`` in a harness around the bench that
  counts, inside every tile's emitter, the flushes that find both records
  taken and see one free within the next six cycles, and fails when it counts
  none. It counts one, in NW (run 15). ``make flush-case-bad`` runs ``idle``,
  which never reaches the case, and must fail.
- The clear's pending phase missing from the clearing flag reads 0 for one
  cycle between two clears written back to back. The ``clear`` run writes
  two clears 40 times, against an event stream that starts one core cycle
  later each time so that the gap moves over all nine slots, polls CTRL in
  steps shorter than that window, and fails on a flag that reads 0 and then
  1 with no clear written between.

Survivors of the earlier draws that the new checks kill:

- a tile output ingress requesting another tile's egress while empty
  (``chain``, the new pairs of tiles),
- the lower bound of a grown rectangle with an origin of 16 (``chain``),
- the clock gate enable without the MAC stages, or without compare stage P6
  (``idle``, corner events),
- "stopped" without ``bist_mode`` in one tile (``bist``, every tile),
- a PREACT read port held outside its read cycle (``multicast``, refused
  accesses while the tiles work),
- a node of the second record's serializer tree (``idle``, wide records),
- an accumulator write not blocked by ``test_mode`` in one tile (``bist``).

Of the seven survivors of run 11's draw at the top level, two are killed by
new checks (commit c0f35f7), each seen to fail with the mutant applied to a
copy of the RTL:

- the node of NE's pending-flush search that joins positions 72 to 79 into
  the prefix of 88 (``workload``, positions 73 and 88 alone pending). The
  search then picks 73 and 88 at once, the index reads 89, and the tile
  flushes that empty row again and again, so it never reads idle.
- the round-robin pointer of NW's egress held at its reset value
  (``chain``, two sources for NW). NE then wins every grant while it has an
  event, and NW sends 28 events in a row from NE against at most 2 with the
  pointer moving.

The survivors now, and why no port-level check sees them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - reason
   * - channel shift register written in a cycle of a reset (NE, the
       shift of channel 7, whose write enable ignores the reset)
     - the write lands in one cycle of the reset, which the sequencer holds
       for at least 16 cycles and which clears the register in the cycles
       after, so the value never outlives the reset. Run ``core_reset`` now
       cuts a CHAN write with a core reset at each of 16 core edges into
       it, one of them on the cycle in which the tile writes the word (seen
       with a probe in a copy of the bench), and the word reads 0 after.
       A copy of the slice with this change on every lane passes the run,
       as the argument says
   * - the last-sent macro read in every memory access
     - memory words are served only while the tile is stopped, when nothing
       reads the last-sent capture
   * - a tap's read of the mask macro turned off
     - a tap compares every channel, so the channels of the old mask row that
       still differ are in its changed set anyway, and the others need no
       flush. The read is redundant
   * - the mask macro written while ``test_mode`` is high
     - the mask content is redundant in the same way, and shows only in flush
       timing
   * - the router shadow's write stage loading the low half of the grown
       bound in every cycle but the snoop
     - the access data is steady for the whole access, so the value is the
       same

Run 11's whole top run passed the mutant check with 27 of 30 and 16 of 20,
inside the bars. Runs 14 and 15, on the same draw, caught 28 of 30 and 17
of 20, and their five survivors are exactly the five above (numbers 6, 9,
92, 106 and 109 of the draw). The new parts of run ``core_reset`` did not
change that.

Coverage
--------

The sign-off coverage check runs all twelve runs on the RTL. The whole runs
of run 11 and of run 14 gave the same figures:

==========  ======================  ========================
level       lines                   branches
==========  ======================  ========================
top         993 of 993 (100%)       393 of 394 (99.7%)
tile        530 of 530 (100%)       199 of 200 (99.5%)
==========  ======================  ========================

The branch not reached is the false arm of the guard around the tile's
``queue_overflow`` assertion in ``link_input``. Only a random start, before
reset has acted, makes the guard false, and the coverage runs start from
reset.

Figures
-------

Each run prints ``FIGURE name value`` lines. The sign-off goals read
``delta_cycles``, ``link_latency_cycles`` and ``bist_cycles``. The runs
``workload`` and ``idle`` also print the start and end of their windows
(``workload_start_ns``, ``workload_end_ns``, ``idle_start_ns``,
``idle_end_ns``) for the power estimate. The others are for the run records:
``workload_link_load``, ``one_layer_cycles``, ``two_layer_cycles``,
``hazard_slot_cycles``, ``stop_cycles``, ``stop_input_wait_cycles``,
``core_reset_ready_cycles``, ``core_reset_first_access_cycles``,
``core_reset_burst_inputs``, ``chain_turn_longest_run``,
``chain_turn_switches``, ``clear_split`` and ``start_split``.

Not covered
-----------

- Rows R8, R9, R10, R11, S4 (timing), F1, F2 and F3 of the design review are
  sign-off, flow and size checks, not testbench runs. The bench assumes
  ``LANES`` of 64.
- The sign-off bench can't plant a macro fault, since it may not reach
  inside the design. The fault testbench below does, on the RTL only. It
  models faults of the cells and the address decoder, not of the test
  muxes, command copies or row flags, and its functional check after a
  failed pass exercises NW only.
- The sign-off bench does not exercise scan. ``scan_en`` is held at 0, and
  ``test_mode`` is high only for the check of the macro enables in ``bist``.
  Scan shift and capture are checked on the final netlists below, in zero
  delay with both clocks pulsed together. What ``test_mode`` does to the
  mask macro is not seen, because its content shows only through flushes
  that the stale read data of test mode makes unpredictable.
- Exact event streams are checked only in the sparse runs and the directed
  cases. Elsewhere the output is held to the tallies and the rules above,
  which hold whatever the timing.
- Pre-activations are read at two positions of each tile in most runs, at
  the saturated position in ``multicast`` and at the positions of the
  directed cases. Last-sent values of the tiles that send to ``ev_out_`` are
  checked at every position through the tallies.
- After a core reset no tile runs, so the event taken in the first cycle
  after the reset sequence is dropped by the router. The bench checks that it
  is taken 34 edges after the release and that its credit comes back, but
  can't see it processed.
- Saturation in layers fed by other tiles, and a tile of layer L + 1 that is
  stopped while layer L sends, are not exercised.
- The search for the lowest pending position is checked through a drain
  with nearly every position pending and one with positions 73 and 88 of NE
  alone. A fault in another node that needs its own sparse set of pending
  positions can pass, and reaching every node would take about 900 patterns
  a tile.
- Round robin is checked only at NW's egress, with NE and SW as sources.
  The other egresses and source pairs are seen only through the throughput
  of ``workload`` and the input waits of ``stop``.
- The credit fingerprint compares the engine with itself. A credit count
  that is wrong from the first reset on is seen only as lost throughput.

Running
-------

The model's tests and the check of the case files::

    python3 -m pytest -q model

The case files, after a change of the model or of a run::

    python3 tests/cases/make_cases.py

The bench in Verilator, from the project's root, with the RTL files in the
order of the design's file list (package first), the macro models and the
bench::

    verilator --binary --timing -Wno-fatal -j 4 --top-module exedra_npu_tb \
        -Mdir build/tb/obj -o bench FILES
    build/tb/obj/bench +test=workload +period_ns=0.678

``make bench`` builds and runs all twelve, which together take about 17
seconds in Verilator. The other tests of this note run by make, each with a
``-bad`` target that must fail:

======================================  ==========================================  ==========
target                                  runs                                        time
======================================  ==========================================  ==========
``bench-random``                        twelve runs from four random starts and     2.5 min
                                        all ones
``bench-four-state``                    twelve runs from unknown state              15 s
``flush-case``                          ``latency`` with the flush-case counter     1 min
``bist-faults``                         six BIST passes with planted faults         5 s
``scan-capture-tile``                   64 capture patterns on the tile             25 s
``scan-capture-top``                    64 capture patterns on the top              2 min
======================================  ==========================================  ==========

``make signoff`` runs them all in its script lane. CI runs them all too, the
bench tests beside the layout flows and the scan capture checks after the
top's flow.

Protocol models
===============

Two Murphi models check the ordering rules of exedra-npu before the router
and tile RTL is trusted. The link model follows events and credits as
messages through the router, the credit links and the tiles. The pipeline
model follows the read-modify-write pipeline of a tile cycle by cycle, with its
accumulator, last-sent and mask tables and the emitter records. Both are
built at the smallest size at which requests collide: two sources, two
destinations, a credit count of two and two positions.

The models are checked with rumur (Debian package ``rumur``). ``make model``
generates each checker, compiles it with ``cc -O2 -mcx16`` and runs it on four
threads. It fails on any error, on a cover point that is never reached, and
on a model that runs past five minutes. ``make model-link`` and ``make
model-pipeline`` run one model each, and the output of the checkers is kept
in ``build/model``. ``make model-faults`` runs the seeded faults described
below, each of which must fail. None of these targets is part of CI.

Link model
----------

The router is modelled with one ingress for each source and each receiving
tile, the destination lookup of the head event, the pending mask of a
multicast, a round-robin arbiter on each egress and the ``ev_out_`` skid
buffer. Two receiving tiles (D0 and D1) have an input queue, an output link
back into the router and a run bit. Their emitter is reduced to one record
and one mask bit. As in the design, a tile takes input whatever its output
does.
Events and credit returns travel as separate messages and may be in flight
at any moment. A message that its receiver does not expect in its present
state is an error: an event into a full queue or ingress buffer, a credit
that would take a counter past its depth, and any event or credit that
reaches a tile in reset.

The layer numbers are chosen at the start, which gives three configurations.

==============  ===============================  ===============================================
configuration   layers                           what meets
==============  ===============================  ===============================================
one layer       D0 and D1 at 0, fed by the ISP   ISP multicast to both tiles, both tiles'
                                                 outputs at the ``ev_out_`` egress
two layers      U0 and U1 at 0, D0 and D1 at 1   two sources multicasting to two tiles, meeting
                                                 at both tile egresses
three layers    U0 and U1 at 0, D0 at 1, D1 at   two sources at the D0 egress, D0's output
                2, then ``ev_out_``              looped back into D1, D1 into ``ev_out_``
==============  ===============================  ===============================================

U0 and U1 stand for tiles of layer 0. Their events enter their router
ingress directly, because their links are the same as those of D0 and D1.
Software may stop each receiving tile once and start it again, at any time.
One core reset may come at any time, ordered as the specification gives it (section
Clocks and reset): the router enters reset at once, the tiles follow in any
order, the tiles leave in any order once nothing is in flight toward them,
and the router leaves last.

=========================  ==================================================================
property                   how it is checked
=========================  ==================================================================
no overrun                 the errors above, and on each link the counter, the events in
                           flight and queued and the credits on their way back add up to the
                           depth
no loss or duplication     each event and copy carries the number of older ones from the
                           same source still ahead of it on the same way, which must be 0
                           when it arrives. No copy may be outstanding once the model is
                           drained.
order per source and       the same count, kept separately for each destination
destination
multicast exactly once     a head leaves its ingress only when all its destinations have taken
                           it, or was dropped by a stop, and no destination takes it twice
round robin                an egress never passes over the same waiting ingress twice
stop rule                  a tile discards only events sent before a stop of that tile began,
                           and a stopped tile is in no pending mask
no deadlock                each step lowers a rank, so the state graph has no cycle, and a
                           state without a successor is an error unless the model is
                           drained, so all runs end with all events delivered or
                           discarded, in all three configurations, including a chain whose
                           last queue and ``ev_out_`` are full
=========================  ==================================================================

The ISP and U0 send two events each and U1 one, between resets. The queue,
the ingress buffers and the skid buffer hold two events. The model has
5,037,825 states and takes about 130 s. Its ten cover points (multicast
waiting for credit, two ingresses at one egress, input taken while the next
layer's queue or ``ev_out_`` is full, discards, resets with events in flight)
are all reached.

Pipeline model
--------------

One rule is one clock edge. The model holds stages P2 to P9 of the
specification's stage table (section Tile pipeline), two registers behind P9
that keep the positions of the last two rows written, the three tables, the
two emitter records and the output link. The accumulator is read at the end
of P2 and written at the end of P5. The last-sent and mask tables are read
at the end of P6 and written at the end of P9. A read in the same cycle as a
write to the same row returns the old row. Read data that forwarding will
replace is left undefined, which keeps the state count down and makes a
wrong forwarding choice fail at once.

Each cycle the sequencer either issues a tap of one of the two positions or
leaves the slot idle. An idle slot takes a flush whenever a position has
masked changes and no flush in the pipeline. Before input stops, the
emitter may pick either such position and the output link may stall at any
cycle. After input stops, the emitter picks the lowest position and the
output link is always ready, so the drain is deterministic. Pre-activations
and activations run from 0 to 3 and saturate, the requantizer is the
identity, and the thresholds are 1 and 2 on the two channels. A tap adds +1
or -1 to each channel. A run has at most four taps.

=====================  ===================================================================
property               how it is checked
=====================  ===================================================================
data                   a reference applies each operation alone, in pipeline order. The
                       add and compare stages must see its rows, and each table, with the
                       write pending in P5 or P9, must equal it in each cycle.
flush against update   follows from the reference order, as a flush sees all updates ahead
                       of it, and an update behind it sees the flush
mask set against       the mask bits the compare stage sees must equal the reference,
clear                  which takes a set and a clear in pipeline order, bit by bit
no masked change lost  with no operation of a position in the pipeline, each channel
                       that differs from its last-sent value by its threshold has its mask
                       bit set. After input stops, the pipeline, the records and the masks
                       are empty within 18 cycles.
rate                   a flush never takes a slot in which the sequencer issues a tap
records                a hand-off with no free record is an error
=====================  ===================================================================

The model has 2,359,184 states and takes about 60 s. Its seventeen cover
points are all reached. They include the add taking the sum from each of P5,
P6 and P7, the compare taking its row from P9 and from each of the two rows
written before, a tap masking a change one cycle after a flush of the same
position, and a flush clearing bits with a tap of the same position three
cycles behind it. The longest drain the model finds is 18 cycles, and the
limit is set there.

Decisions
---------

The specification leaves the following open. The models assume them, and
the specification can take them as they stand.

#. The spine keeps a copy of the run bit of each tile for the lookup. A
   stop clears the copy in the spine before the bit in the tile, and a
   start sets the bit in the tile before the copy in the spine. In the other
   order an event sent in between is discarded by a running tile.
#. A stop removes the tile from all pending masks at once. An event
   already sent to it is discarded when it reaches the head of the input
   queue while the run bit of the tile is 0, and its credit is returned as
   for a processed event. An event that reaches the head after a restart is
   processed, even if it was sent before the stop.
#. The destination set is looked up when an event becomes the head of its
   ingress, and it changes only by a stop.
#. ``ev_out_`` is the destination only when no tile has the target layer,
   whatever the tiles' run bits. The output of a layer whose next layer is
   stopped is dropped.
#. An ingress returns its credit when its head leaves, after the last
   destination has taken it, or at the lookup if it has no destination.
#. An egress grants the first requesting ingress after the one it granted
   last.
#. A tile sends nothing between the end of its reset and the end of the
   router reset, because its records and mask summary are reset and its
   input comes only through the router.
#. P5, P6 and P7 carry the sum for forwarding, and two registers behind P9
   keep the last two rows written to the last-sent and mask tables (P10 and
   P11). Forwarding takes the newest matching stage.
#. A flush is matched for forwarding like a tap, and writes back the
   pre-activation it read.
#. The compare stage counts a record as free when it is free at the start of
   the cycle and not being filled by the hand-off in P9. A record emptied in
   the same cycle counts from the next cycle.
#. A tap sets the mask bits of its changed channels only when no record is
   free, and never clears a mask bit. A tap whose changes go to a record
   leaves the other mask bits of the position for a later flush.
#. The last-sent and mask tables are written through the bit write mask of
   the macro. A tap writes the last-sent lanes it hands off, or sets the mask
   bits of the changes it keeps. A flush writes the lanes it hands off and
   clears the bits it read. A flush that finds no free record writes
   nothing.
#. In an idle slot the emitter issues a flush for a position whose mask
   summary is set and which has no flush in P0 to P9. The choice among such
   positions is free, since the model passes with any choice.

Findings
--------

- The stage table ends at P9, but the compare stage misses the rows written
  by the three operations ahead of it, two of which have left P9. The RTL
  needs the two extra row registers of decision 8 (576 data bits each at 64
  lanes).
- The sum must travel with the operation to P7 for the add stage to forward
  from P6 and P7 (1,024 bits in each of P6 and P7 at 64 lanes).
- A record count at P8 that ignores the hand-off in P9 hands a change to a
  full emitter.
- While the last-sent and mask rows are forwarded from all three operations
  ahead, a flush that clears the whole mask row behaves the same as one
  that clears only the bits it read, and the model cannot tell them apart.
  Without mask forwarding, clearing the whole row loses a change, while
  clearing only the bits read, with bit-masked writes, passes all checks.
  The mask part of the compare forwarding could therefore be dropped. We
  keep it, as the specification states.
- The first version of the link model let an upstream tile take input while
  the router was in reset, after the tile reset had ended. Its event was
  dropped at the router in reset and its output credit was never returned.
  The reset order of the specification is safe only because of decision 7.
- Chained layers cannot deadlock. All runs end drained, with a full queue
  at the end of a three-layer chain and a full ``ev_out_``, because a tile
  takes input whatever its output does and layer numbers only grow.

Seeded faults
-------------

Each model was run with deliberate faults, kept as patches that only
``make model-faults`` applies. Each of them fails.

======================================  ==========================================  ======================================
patch                                   fault                                       checker's report
======================================  ==========================================  ======================================
``link_start_order``                    a start sets the spine's run bit first      tile discarded an event sent while it
                                                                                    was running
``link_multicast_pop``                  a multicast head leaves after its first     multicast head left before every
                                        destination takes it                        destination took it
``link_reset_release``                  a tile leaves reset only after the router   deadlock
``link_flush_keeps_mask``               a flush that finds nothing keeps the mask   rule made no progress
``pipeline_acc_forward_two_deep``       the add forwards from P5 and P6 only        add stage sees a stale pre-activation
``pipeline_compare_forward_two_deep``   the compare forwards from P9 and one row    compare stage sees a stale last-sent
                                        written before                              value
``pipeline_record_count_ignores_p9``    the free record count ignores P9            hand-off with no free record
``pipeline_flush_before_tap``           a due flush goes ahead of a tap             flush took a tap slot
======================================  ==========================================  ======================================

Counterexamples as tests
------------------------

Each counterexample above becomes a directed testbench test. A slot is one
cycle of the tap sequencer. Two kept taps of one position a given number of
slots apart are made from the last kept tap of one event and an early kept
tap of the next event, at (x - 2, y - 2) for example.

===============================  ===================================================  ========================================
test                             stimulus                                             expected
===============================  ===================================================  ========================================
start during a stream            ISP events for one tile stream in while software     each event sent to the tile after the
                                 starts the tile                                      start is processed
multicast to two tiles           one event at a quadrant border, with one             both tiles take it exactly once
                                 destination out of credit
core reset mid-traffic           ``core_rst_n`` with events on the tile links, then   the reset completes and the event is
                                 an event in the first cycle the ISP is ready         delivered
masked change undone             two changes of one channel with the records full,    ``tile_idle`` rises and no event is
                                 the second back below threshold                      sent for the channel
taps three slots apart           two kept taps of one position with two slots         the pre-activation holds both
                                 between them                                         products
taps three slots apart, sent     as above, and the first tap sends a change           the delta of the second tap is taken
                                                                                      from the new last-sent value
three changes, output stalled    three taps in a row that each change a channel,      two records are filled, and the third
                                 with ``lout_credit`` held back                       change is masked and sent later
tap and due flush                a masked change waits, then events with all nine     one delta every 9 cycles, and the
                                 taps kept fill every slot                            flush waits for an idle slot
===============================  ===================================================  ========================================

What the models leave out
-------------------------

The link model leaves out:

- cycle timing, including the 5-cycle link between tiles (4 cycles from
  ``lout_valid`` to ``lin_valid``, one more to the input register), and the
  real credit counts (8 into a tile, 4 out of it),
- the links of the layer-0 tiles U0 and U1, which are the same as those of
  D0 and D1, and the tiles' outputs in the two-layer configuration, which
  the one-layer configuration covers,
- event payloads beyond the tiles that an event reaches, and events that
  reach no tile,
- more than two events from one source between resets, a second stop of a
  tile or a second reset in one run, and stops of U0 and U1,
- configuration accesses other than the run bit, clear, BIST and the
  ``hclk`` domain.

The pipeline model leaves out:

- P0 and P1, which touch no table (operations enter at P2, and the emitter
  sees the mask two cycles later than the RTL does),
- clear operations, run and stop, and reset,
- the requantizer arithmetic, a threshold of 0 and events with a zero
  difference,
- the deltas in the records and the order of the events a record sends,
- more than four taps in a run, which made the state space too large to
  check in five minutes.

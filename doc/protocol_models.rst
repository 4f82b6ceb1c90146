Protocol models
===============

Two Murphi models check the flow-control credit protocol and the buffer
pipeline before their RTL is trusted. They are checked with rumur. ``make -C
model`` runs every configuration, compiles the generated C with ``gcc -O2
-mcx16`` on two threads (three for the pipeline model) and fails when a configuration fails, cannot be built,
or runs past five minutes. Every failing variant below is also run, and the
target fails unless it still reports its counterexample, so each check has
been seen to fail on a bad input.

Message model
-------------

``model/fc_messages.m`` holds the link partner, which sends TLPs into our
receive buffer, and the block. Both run FC initialisation per VC (InitFC1,
InitFC2, then UpdateFC). The partner's flit stream carries its TLPs and DLLPs
in order, and our DLLPs travel the other way in a second in-order channel. Each
channel holds two messages.

The partner keeps its own view of its dedicated credits (per VC and FC type)
and of the shared pool (per FC type). Its next TLP goes to dedicated if header
and data both fit, else to shared if both fit there, else it waits and holds
back every later TLP. The block charges its own view the same way, queues the
TLP per VC and FC type, lets any queue head leave in any order that the
ordering rule allows, and returns the freed credits through dedicated or
shared UpdateFC DLLPs, batched at any time. A core reset can happen in any
state. It is a link reset, so both sides restart FC initialisation and
everything buffered or in flight is dropped. A message that a state does not
expect is an assertion.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - credit run
     - order run
   * - VCs, FC types
     - 2, P only
     - 1, P and NP
   * - dedicated per VC and type (header, data)
     - 2, 2
     - 2, 2
   * - shared per type (header, data)
     - 1, 1
     - 1, 1
   * - TLP data credits
     - 0 or 1
     - 0
   * - channel depth
     - 2
     - 2

This is the smallest size at which both VCs compete for the one shared pool,
a VC's dedicated pool runs out after two TLPs, and header and data can decide
differently. A first run with dedicated 2 H and 4 D, shared 1 H and 2 D and
TLPs of 0 to 2 data credits explored more than 10 million states in under
four minutes without finishing, so it was cut down. A run with two VCs and
both FC types was stopped at 3 million states after two minutes, so ordering
is checked on one VC.

Checks
~~~~~~

- The buffer never holds more header or data credits than it advertises.
- Credits are conserved: the partner's pools, TLPs on the link and in the
  buffer, owed returns and UpdateFC DLLPs in flight always add up to the
  advertised total.
- Every arriving TLP fits one pool of our view.
- At quiescence (both sides in FC_ACTIVE for every VC, no TLP on the link or
  in the buffer, no UpdateFC owed or in flight) the partner's dedicated
  credits of every VC and its shared pool equal the initial ones. Two weaker
  forms are kept as separate switches: dedicated never below the initial
  size, and shared never below it.
- No NP TLP leaves before an older P TLP of its VC.
- From every state the partner's waiting TLP can still be sent (rumur
  liveness, so deadlock freedom with the egress draining).

The return rule
~~~~~~~~~~~~~~~

The partner picks dedicated or shared by the last UpdateFC it has applied, and
nothing in a TLP says which pool it used. As soon as a dedicated UpdateFC is
in flight, the same arriving TLP can have been charged to either pool, and the
block sees exactly the same messages in both cases. No return rule that works
only from what the block observes can give back the right pool in both, so the
split drifts under every such rule. The model shows it for three of them.

The rule we chose keeps a mirror of the partner's dedicated limit:

- Per VC and FC type the block keeps a mirror of the partner's dedicated
  credits. Each arriving TLP is charged against the mirror, to dedicated if
  header and data both fit, else to shared, never split.
- When the last DW of the TLP leaves the egress, its credits return to the
  pool it was charged to.
- Credits returned to a dedicated pool enter the mirror one fixed round trip
  after their UpdateFC leaves, that is the DLLP's way to the partner's
  transmit gate plus the way of the partner's next TLP back to the
  allocator. Shared returns need no delay, because a TLP that misses
  dedicated goes to shared whatever the partner's shared view was.

In the model the round trip is an echo that the partner puts into its own
stream when it applies a dedicated UpdateFC. The block adds the credits to its
mirror when the echo arrives, so every TLP ahead of the echo was charged
without them and every TLP behind it with them.

Cost: per pool (4 VCs times 3 FC types) a header and a data counter for the
mirror, which replaces the reserved-region count of the allocator, plus the
grant and a timer for dedicated UpdateFCs in flight. If the credit return
unit sends at most one dedicated UpdateFC per pool per round trip, that is one
grant register and one timer per pool. The round-trip value is an APB
register.

The rule is exact only while the round trip is fixed. A replayed flit on the
partner's side, or a lost DLLP carrying a dedicated UpdateFC, moves the
boundary, and the TLPs caught in it can move credits between their VC's
dedicated pool and the shared pool. Conservation holds under every rule, so the
buffer never overflows, and a link reset restores the split.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - rule
     - result
     - states
     - time (s)
   * - ``fc_credits``
     - mirror
     - every check passes
     - 2,917,620
     - 92
   * - ``fc_order``
     - mirror
     - every check passes
     - 161,064
     - 6
   * - ``fc_newest_view``
     - pool charged by our newest view
     - dedicated below initial
     - 2,432,604
     - 53
   * - ``fc_newest_view_split``
     - same
     - split not initial
     - 733,248
     - 15
   * - ``fc_always_dedicated``
     - always dedicated
     - shared below initial
     - 408,736
     - 7
   * - ``fc_dedicated_first``
     - dedicated until our view is full, then shared
     - dedicated below initial
     - 2,942,448
     - 68
   * - ``fc_no_barrier``
     - mirror, no ordering barrier
     - NP passed an older P
     - 675
     - 0

The state count at which a variant fails changes a little from run to run,
because two threads search in parallel.

Counterexamples
~~~~~~~~~~~~~~~

Pool charged by our newest view. VC0 receives three header-only TLPs. The
partner charges the first two to dedicated and the third to shared. The first
one has left before the third arrives, so our view charges the third to
dedicated. We return one header to VC0 dedicated and the partner sends a TLP
with one data credit into it, which our view, still holding two dedicated
TLPs, charges to shared. At quiescence the partner has VC0 dedicated 2 H and
1 D and shared 1 H and 2 D, so VC0 has lost a data credit for good. With the
check for the exact split the same rule fails earlier, in the other
direction: VC0 dedicated ends at 3 H and shared at 0 H.

Always dedicated. The same three TLPs, with the third returned to dedicated
although the partner took it from shared. VC0 ends at 3 H dedicated and the
shared pool at 0 H, and our view then refuses the next shared TLP, which also
fails the view check.

Dedicated until our view is full, then shared. Credits freed while our view of
VC0 dedicated is full go to shared. A dedicated UpdateFC in flight again makes
the partner charge a one-data TLP to dedicated that our view charged to
shared, and VC0 ends at 2 H and 1 D.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

- An InitFC2 that reaches a VC still in FC_INIT1 carries the limits like an
  InitFC1 (FC_INIT1 records them from either), so our InitFC2 must carry the
  same values as our InitFC1. The first model run failed on exactly this.
- A partner that records our limits from our InitFC2 still waits in
  FC_INIT2 for another InitFC2, an UpdateFC or a TLP. We may already have
  left FC_INIT2, so the credit return unit must send its periodic UpdateFC in
  FC_ACTIVE also when nothing is owed.
- The partner's lost InitFC2 is covered because our FC_INIT2 also ends on its
  UpdateFC or TLP. The model lets the partner skip every InitFC2.
- The shared limits travel with VC0's InitFC1 and InitFC2.
- A TLP that fits neither pool of our view is not an overflow. The total is
  conserved, so the allocator must never treat it as a receiver overflow.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Completions, more than two VCs, and both FC types with two VCs in one run.
- Loss of DLLPs other than InitFC2, flit replay, and the timing of the
  round trip. The echo assumes it is fixed.
- Header credit sizes, infinite credits and counter wrap. Credits are small
  counts in the model.
- The periodic UpdateFC and the partner's own UpdateFC are sent only on an
  idle link, to keep the state count down.
- The transmit credit gate, which uses the same charging order but no return
  rule.

Pipeline model
--------------

``model/buffer_pipeline.m`` follows the buffer pipeline of Revision 2 (line
assembly in the banks) as the plan states it, cycle by cycle. The RTL departs
from it in its write structure: writes take the quad ports first and the
egress picks around them, two write registers a port and a retry register a
vector stand in place of the write queues and their threshold, and E0 copies
the open quad at the pick. The model has not been brought to those yet. One rule is one clock cycle in which
the DWs that reach A2 for each queue and the queue and DW count that E0 takes
are free choices, so every arbitration, every ``eg_stop`` and ``eg_ready``
pattern and every early stop of a beat at a barrier is covered. It holds:

- the free list of line pairs (a scalarset, so symmetric pairs are folded),
  the link macro, and both banks, each quad of each line with its state
  (empty, queued or written) and its content;
- per queue the allocator side (tail pair, open line, fill, which also
  places the open quad) and the egress side (head pair, line, DW offset and
  the next pair once known);
- one quad write queue for each quad port of each bank, and a count of each
  queue's quads still waiting in them;
- the E1 and E2 beat registers, each with the quad that E1 took from the open
  quad register or from a write queue entry.

Each quad carries its queue and its number modulo two lines, and the checker
expects each queue's DWs in order. A beat that carries a stale, unwritten or
foreign quad fails at E2.

Behaviour
~~~~~~~~~

- A run is rotated to its queue's fill and completes quads against the open
  quad. A complete quad of queue *q* at index *k* goes to the write queue of
  port (*k* + skew(*q*)) mod 4 of its line's bank, skew(*q*) = (*q* div 2)
  mod 4, and is written once, whole. A line closes when full.
- Each write queue writes its oldest quad when its bank is not read in that
  cycle. A read takes every quad port of its bank in E2.
- E0 picks only visible DWs: written quads from the head onwards, then the
  open quad if none of the queue's quads still waits. A pick that takes any
  written quad reads the bank, and a pick of open-quad DWs alone does not.
- E0 picks no read of a bank while one of its write queues holds at least
  the threshold, counted at the start of the cycle.
- When A2 completes the open quad in the cycle E0 picks from it, E1 takes
  the quad from its write queue entry (S1). The other form of the rule, in
  which E0 skips the queue for that cycle, is a switch.
- When the egress enters a pair that is still the queue's tail, the next
  pair comes from the allocator when it takes it, in the same cycle if need
  be. Otherwise it is read from the link macro on entry (S2).
- A pair returns to the free list when the E2 read of its last line is done.
- E0 may also pick a read of either bank for queues that are not modelled.
  With three pairs no queue can hold a long backlog in one bank, so these
  picks stand for the reads of the other queues.

The model is sized for the cases that collide: 2 queues (one starting in
each bank, so both banks take quads of both queues), 3 pairs, lines of 2
quads of 2 DW, 2 DWs into A2 every cycle and a write queue of 2 with a
threshold of 1. At 2 DWs a cycle two quads can reach one write queue in the
same cycle. Three queues are needed for two different skews.

Decisions for the RTL
~~~~~~~~~~~~~~~~~~~~~

- A pick reads the bank only if it takes a written quad. A queue whose
  egress keeps up sends most DWs from the open quad register and leaves the
  bank ports to the writes.
- The threshold counts the write queue as it stands at the start of the
  cycle. It must be below the depth, because the reads picked in the two
  cycles before still take the port.
- When the egress leaves a queue's last pair in the cycle in which the
  allocator takes the next one, the new pair starts a fresh head.
- The same-cycle case of S2 matters. The egress can enter the tail pair in
  the cycle in which the allocator takes the next pair, and the link macro
  then still holds the old entry, so the allocator must pass the new pair to
  the head state in that cycle.

Runs
~~~~

``make -C model`` runs three threads. Every run that passes explores its
whole state space unless a bound is given.

.. list-table::
   :header-rows: 1

   * - run
     - change from the size above
     - result
     - states
     - time (s)
   * - ``bp_quads``
     - none, safety only
     - every check passes
     - 999,716
     - 170
   * - ``bp_drain``
     - 2 pairs, with the drain liveness
     - every check passes, the egress can always drain
     - 197,262
     - 136
   * - ``bp_skew``
     - 3 queues, 4 pairs, write queue of 3, first 7 cycles
     - every safety check passes
     - 2,032,191
     - 164
   * - ``bp_skip``
     - E0 skips instead of the write queue bypass, first 10 cycles
     - every safety check passes
     - not yet run to the end
     - 
   * - ``bp_no_s1``
     - E1 copies the open quad register whatever it holds
     - wrong DW sent, after 4 cycles
     - 294
     - 0
   * - ``bp_no_s2``
     - the link macro is read on entry to every pair
     - pair left without its next pair, after 6 cycles
     - 14,405
     - 2
   * - ``bp_depth_one``
     - write queue of 1
     - write queue overflow, after 4 cycles
     - 670
     - 0
   * - ``bp_threshold_full``
     - threshold of 2, equal to the depth
     - write queue overflow, after 8 cycles
     - 471,298
     - 59
   * - ``bp_no_threshold``
     - no threshold
     - write queue overflow, after 8 cycles
     - 507,907
     - 133
   * - ``bp_skew_depth_two``
     - 3 queues, write queue of 2, first 8 cycles
     - write queue overflow, after 6 cycles
     - 427,520
     - 75

The first three rows are from ``make -C model``. The failing rows and
``bp_skew`` were measured with the same settings in separate runs on one to
three threads, and a complete ``make -C model`` with ``bp_skip`` has not yet
been run to the end. The state count at which a failing run stops changes a
little from run to run, because the threads search in parallel.

Write queue depth and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the model's size the smallest safe write queue is as deep as the number of
queues that can line up a quad on one port, with a threshold of 1:

.. list-table::
   :header-rows: 1

   * - queues
     - depth
     - threshold
     - result
   * - 2
     - 1
     - 1
     - overflow
   * - 2
     - 2
     - 1
     - safe (complete)
   * - 2
     - 2
     - 2
     - overflow
   * - 2
     - 2
     - none
     - overflow
   * - 3
     - 2
     - 1
     - overflow
   * - 3
     - 3
     - 1
     - safe for 7 cycles after reset

With three pairs a port can never hold more than three quads, which is why
the three-queue runs use four pairs.

The count at a port peaks when several queues complete a quad on it while
reads picked before the threshold was seen still hold the bank. Scaled to the
design we get these bounds, which the model does not check:

- A run completes at most one quad on each port, so one write queue can take
  ``HDR_SLOTS`` + 1 = 6 quads in one cycle.
- The skew spreads queues that fill in step, but it does not stop an
  adversarial fill. Every one of the 12 queues can be filled so that one more
  3-DW TLP completes a quad on the same port of the same bank. Twelve such
  TLPs take three chunks (5, 5 and 2 starts), so 12 quads reach one write
  queue within three cycles.
- The reads picked in the two cycles before the count was seen hold the
  port, so that burst needs *T* - 1 + 12 entries for a threshold *T*.
- A queue reaches the same port of the same bank once in every 32 of its own
  DWs, so after such a burst the rate into one port is about two quads a
  flit, and the queue drains at one quad a cycle once reads stop.

A two-deep write queue is therefore safe only for traffic that does not line
the queues up. The traffic simulation that sizes the queues must include the
aligned fill (bench case ``bp_port_burst`` below). If 8 queues of 12 entries
of about 136 bits are too many flops for the budget, the alternative is to
stall A2 and absorb the stall ahead of it, which the plan does not provide
today.

What it leaves out
~~~~~~~~~~~~~~~~~~

- The ordering barriers, the P counts and TLP boundaries. The stop of a beat
  at a barrier is covered by the free DW count of a pick, and the ordering
  rules are checked by the message model. The first model of the pipeline
  also settled that a P TLP counts as sent only when its last DW is picked.
- The output FIFO and its pick limit (R3), since ``eg_ready`` only delays
  picks, which the free choice of pick covers. The first model of the
  pipeline checked the limit.
- The link and descriptor write buffers and the macros' read latency. A link
  entry is readable in the cycle after it is written.
- The charge stages and ``HDR_SLOTS``. A0 to A2 are one cycle, and at most
  2 DWs arrive a cycle at the full-size runs, or one pair per queue a cycle.
- Three queues only for the first 7 cycles after reset, and the drain
  liveness only with two pairs. The liveness proof of rumur does not finish
  at three pairs within five minutes.
- Credits, a second VC, beat formatting and the undoing of the skew in E3,
  which the model does as part of the bank read.

Cases for the testbench
-----------------------

Each counterexample above becomes a directed case. The last three come from
the first model of the pipeline, whose rules Revision 2 keeps.

.. list-table::
   :header-rows: 1

   * - name
     - sequence
     - checks
   * - ``fc_initfc2_first``
     - The partner model sends its InitFC2 before we have seen its InitFC1,
       and our InitFC2 reaches it in FC_INIT1.
     - Our InitFC2 carries the InitFC1 values, and a periodic UpdateFC follows
       in FC_ACTIVE so the partner leaves FC_INIT2.
   * - ``fc_initfc2_lost``
     - Drop every InitFC2 of the partner, then send one TLP.
     - The VC reaches FC_ACTIVE on the TLP and the TLP is taken.
   * - ``fc_update_in_flight``
     - VC0 P: three header-only TLPs, the first leaves and its dedicated
       UpdateFC is held in flight while the partner model sends a TLP with
       one data credit.
     - Each TLP is charged to the pool the partner model used, and at the end
       VC0 dedicated is 2 H, 2 D and shared 1 H, 1 D in the partner model.
   * - ``fc_view_mismatch``
     - Round trip of the mirror set one cycle short, same traffic.
     - No receiver-overflow error and no lost TLP; the credit totals match.
   * - ``fc_reset_mid_update``
     - Core reset while a dedicated UpdateFC and TLPs are in flight.
     - FC initialisation restarts on both sides and the split is the initial
       one at the next quiescence.
   * - ``fc_np_after_p``
     - VC0 receives P then NP, the NP queue head eligible first.
     - The NP leaves only after the P.
   * - ``bp_open_quad_complete``
     - ``eg_ready`` high, ``eg_stop[1]`` high, every other queue empty. One flit
       holds five 3-DW TLPs: four to queue 1, then A to queue 0. The sixth TLP,
       B to queue 0, starts the next chunk, so A2 completes queue 0's quad 0
       with B's first DW in the first cycle in which E0 can pick A from the
       open quad. Repeat with ``HDR_SLOTS`` 4 and 6, moving A and B to the
       last slot of the first chunk and the first of the second.
     - A leaves with its own three DWs, then B, every DW checked. The model
       without the S1 rule sends a DW of the next quad in A's place.
   * - ``bp_tail_pair_link``
     - Run queues 0 and 1 until every pair has been used, so that the link
       macro holds old entries, then hold ``rst_n`` low for 20 cycles. After
       the release queue 0 receives one 3-DW TLP a flit, with ``eg_ready``
       high and ``eg_stop`` low, for 40 TLPs (more than three pair
       boundaries). Repeat without the reset.
     - The egress enters each pair while it is still filling. Every TLP of
       queue 0 leaves in order and no DW of another queue appears. The model
       that reads the link macro on entry to the tail pair leaves the pair
       with no valid next pair.
   * - ``bp_read_run_threshold``
     - Queues 0, 2, 4, 6, 8 and 10 each hold one full line in bank 0, and
       ``eg_stop`` holds every odd queue, so the egress reads bank 0 on six
       cycles in a row. In the first two of those cycles queues 1 and 3,
       whose second lines are in bank 0, complete quads on the same port of
       bank 0 (queue 1 with fill 21, queue 3 with fill 17, each then taking
       one 3-DW TLP).
     - No write queue overflow and no lost DW. The model overflows a write
       queue when the threshold equals the depth or is absent.
   * - ``bp_port_burst``
     - Fill the 12 queues so that one more 3-DW TLP completes a quad on port
       2 of bank 0: queues 0 and 8 to 9 DWs, 2 and 10 to 6, 4 to 3, 6 to 13,
       1 and 9 to 25, 3 and 11 to 21, 5 to 17, 7 to 29. With the egress
       reading bank 0, send one flit of twelve 3-DW TLPs, one to each queue.
       At ``HDR_SLOTS`` 5 they take three chunks (5, 5 and 2 starts).
     - Twelve quads reach one write queue within three cycles. No write
       queue overflow and no lost DW. The run reports the high-water mark of
       that write queue, which sizes its depth.
   * - ``bp_ready_low``
     - ``eg_ready`` low for one cycle with three beats in flight.
     - The output FIFO never overflows and no DW is lost.
   * - ``bp_p_spans_lines``
     - A 3-DW P TLP that spans two lines, then an NP of the same VC, with the
       P's second line still open.
     - The NP waits until the P's last DW has been picked.
   * - ``bp_release_late``
     - A pair's last line picked while another queue waits for a free pair.
     - The pair is not reused before its last line has been read.

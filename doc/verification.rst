Saltbush-FCM verification
=========================

The top-level testbench (``tb/saltbush_fcm_tb.sv`` with ``tb/fcm_tb_pkg.sv``) drives every port of
``saltbush_fcm`` and checks every output against a reference model written from the interface note
(Saltbush-FCM interface). It reads no internal signal. It stands the design once as ``dut`` and
uses our behavioural models of the two macro types from ``tb/models``.

Bench structure
---------------

Everything on ``clk`` happens in one step per cycle, at the falling edge. The step reads the
outputs that the next rising edge will sample, drives the inputs for that edge, and settles in the
reference model every transfer that the edge makes. Because nothing is driven near a rising edge,
the same bench runs on the RTL and on zero-delay netlists with buffered clocks. The APB master
works the same way on ``pclk``. At the 1.176 ns period a falling edge of ``pclk`` meets one of
``clk`` every 1,250 cycles, and the order of the two steps at such an edge is free. A run therefore
ends at a rising edge of ``clk``, after the step of its last cycle, so that ``FIGURE cycles`` and
the last trace line name the same cycle.

The step contains these models:

* **Link partner.** It sends flits at the 64 GT/s cadence, four beats and then two or three idle
  cycles, 34 cycles for five flits. Each flit carries 59 TLP DWs. TLPs are packed back to back and
  straddle flits, and when the partner has nothing that fits its credits it pads the rest of the
  beat with NOPs and tries again in the next beat. The partner picks the oldest waiting TLP that
  fits, never lets an NP or Cpl TLP pass an older P of its VC, and charges dedicated credits first
  and then shared credits, as PCIe does, against its own view of our InitFC and UpdateFC DLLPs.
  It records a pool's limits from the first of our InitFC1 and InitFC2 for that pool, as PCIe
  allows. Each flit carries one DLLP of the partner's own flow control for our transmit gate. The
  partner initialises each VC that it enables on its own, as PCIe requires, and sends the shared
  pools with VC0. Its rounds list the pools of every VC still initialising, and a VC moves to
  FC_INIT2 at the end of a round once our P, NP and Cpl values are recorded, and on to UpdateFC
  once our InitFC2 or UpdateFC has followed. UpdateFC DLLPs carry the credits of our granted TLPs,
  and they take turns with the InitFC DLLPs while a VC initialises. By default all four VCs start
  at the release. For a few flits of
  ``burst`` the partner drops the idle cycles and sends a beat in every cycle, which the interface
  allows.
* **Link layer DLLP sink.** ``dllp_ready`` is high for one cycle per flit.
* **Switch core.** It drives ``eg_ready`` and ``eg_stop`` (always ready, or random), reassembles
  each queue's TLPs from the egress beats and compares every DW with the reference.
* **Transmit neighbour.** It presents a new set of one to four candidates every cycle as if every
  earlier candidate will be granted. When a set is refused at candidate *i*, it presents again from
  that candidate four cycles after the refused set. A candidate of class 3 is dropped after its
  refusal, because it can never be granted.
* **APB master** on ``pclk``, with a copy of every configuration register.

The DLLP round trip is the 40 cycles that the specification assumes (Update rate and the credit
loop). The partner builds each flit when its beat 0 is due, and before it places a TLP whose first
DW falls in beat *k* it applies every one of our DLLPs taken 40 or more cycles before that beat.
A TLP on ``rx_data`` in cycle *c* + 40 is thus the first that the partner can have charged against
an UpdateFC taken in cycle *c*, which is the round trip behind the mirror of the return rule.
Credits of our granted TLPs come back from the partner 30 cycles after the grant (60 in parts of
the gate run) and leave in the partner's next free DLLP slot.

Unless a run says otherwise, the configuration is the reset values of the specification (one
header credit in each dedicated pool, 4 data credits in the dedicated P and Cpl pools and 2 in NP,
118 header credits in each shared pool, threshold 8 and 16, timer 1,536),
with TC *i* on VC *i* mod 4.

Reference model
---------------

The model keeps, for each of the 12 queues, its TLPs in stream order, each from the cycle in which
its first DW was taken at the receive port. A line that is still filling leaves the DWs received
so far, so a TLP of 1,024 DWs reaches the egress long before its last DW arrives. The egress
checks are:

* ``eg_dw_valid`` is contiguous and not empty, and ``eg_data``, ``eg_sot`` and ``eg_eot`` are 0
  outside it.
* The first DW of a beat sits at line DW *n* mod 16, where *n* counts the queue's DWs delivered
  since the core reset, because each queue's TLPs are packed back to back in its own lines.
* Every DW equals the reference, ``eg_sot`` marks exactly the first DW of each TLP and ``eg_eot``
  the last. Every TLP leaves once, in order within its queue.
* When an NP or Cpl TLP starts, no older P TLP of its VC is still outstanding.
* A beat held with ``eg_ready`` low does not change.
* After ``eg_stop[q]`` is first sampled high, at most 8 further beats of queue *q* are taken.
* While one queue alone is not stopped and more DWs of its fully received TLPs wait than the picks
  in flight can carry (96 DWs, against 64 in the four cycles from pick to beat), one of its beats
  is on ``eg_data`` in every cycle from the fifth cycle after its ``eg_stop`` fell. The arbiter
  picks a queue with DWs to send in every cycle, so a gap points to a lost prefetch or an ordering
  barrier held too long.
* At the end of every run, after a drain, no TLP is outstanding.

The transmit gate reference predicts every ``tx_grant`` three cycles after its set. It keeps the
partner's dedicated limits per VC and class, the shared limits per class, our consumed counts, and
the initialisation state per VC. It applies each FC DLLP of a beat 3 taken in cycle *u* before the
set of cycle *u*, charges each candidate to dedicated credits if header and data both fit, else to
shared credits, else refuses it with every later candidate, and refuses in full the three sets
after a refusal. Counters use the PCIe modulo check, and an InitFC value of 0 is infinite. A pool's
values come from the first InitFC1 or InitFC2 of that pool. A VC is complete once P, NP and Cpl are
recorded and a later InitFC2, UpdateFC or received TLP of the VC follows.

Our own DLLPs are checked as follows:

* After each core release the first DLLP is InitFC1 of VC0 P. Every InitFC carries the credits
  that the core loaded, in HdrFC [21:14] and DataFC [11:0], and every FC DLLP has HdrScale [23:22]
  and DataScale [13:12] at 00.
* Each VC has its own phase: not started, InitFC1, InitFC2 and UpdateFC, with the shared pools
  in VC0's phase. VC1 to VC3 start only after a partner InitFC of that VC has been taken, and a
  VC starts with InitFC1.
* InitFC DLLPs come in rounds in pool order (P, NP, Cpl of VC0 to VC3, then the shared pools),
  and a round passes over no pool of a VC that is still initialising. A VC changes phase only
  between rounds, after a round that listed all its pools. It may leave InitFC1 only if the
  partner's P, NP and Cpl values were taken before the DLLP that ended that round, and InitFC2
  only if the partner's initialisation of the VC was complete by then. It must move on when that
  partner DLLP came 40 cycles or more before the last DLLP of the round was offered. The margin
  stands for the decode latency, which the bench does not pin down.
* UpdateFC of a pool comes only after its VC has left InitFC2 as above, and two UpdateFC DLLPs
  never follow each other while a VC still initialises, because the two kinds take turns.
* At every UpdateFC, the credits advertised beyond the configured ones, summed over the five pools
  of a class, do not exceed the credits of the TLPs of that class that have left the egress, and no
  dedicated pool gets more than its own VC released. At the end of a run, after the drain and the
  update timer, the two are equal.
* The return rule of the specification should leave every pool, at the end of a run, with exactly
  its configured credits free as the partner sees them (our last advertised limit less the
  partner's consumed count). The bench prints the pools that end otherwise and their number as
  ``pools_split_moved``. The return rule times the partner from the beat on ``rx_data``, so a
  backlog in the beat FIFO moves no TLP, and the partner keeps the round trip exactly. A moved pool
  therefore fails every run, ``line_rate`` included, whose beats of six starts build such a
  backlog. A run with ``+dllp_delay`` set to another value only reports the figure.
* In the line rate window of ``workload`` the shared pools return credits faster than one DLLP a
  flit can carry, so a threshold-due pool waits at every DLLP slot. An UpdateFC that returns less
  than both thresholds is then due only by its timer, and at most one of any four consecutive
  UpdateFC DLLPs may be one.
* A DLLP offered with ``dllp_ready`` low does not change.

The register model counts received TLPs, egress TLPs and grants per VC, DLLPs sent and FC DLLPs
received, from the same events. The counters are compared at the end of every run, when no traffic
flows, together with ``RX_ERRORS`` (0) and ``CORE_STATUS`` (F1h). ``RX_ERRORS`` is also read
before every core reset that follows traffic, so a TLP beyond the advertised credits is not lost
in the reset that clears the bit. A refresh UpdateFC can leave
while ``DLLP_COUNT`` is read, so its sent half may be any value between the counts before and
after the read. The ``registers`` run also reads every APB register at its reset value, and the
``apb_reset`` run reads them again after the APB reset alone.

The configuration snapshot follows the specification (Configuration snapshot): a configuration
write that ends with no wait state before the APB side freezes the registers is loaded, and a
write that waits for the freeze, and every write after it, is not.

The bench numbers the rising edges of ``clk`` from the fall of ``rst_n``, wherever in the period
it falls, so edge 1 is the first edge after the fall. The core is reset at edge 3. From edge 3 to
the second edge after ``rst_n`` rises, ``rx_ready``, ``eg_valid``, ``dllp_valid`` and ``tx_grant``
must be low and ``eg_flush`` high, so no beat or DLLP is taken there. The APB side is checked the
same way on ``pclk``: from the third rising edge after ``presetn`` falls to the second after it
rises, ``apb_pready`` and ``apb_pslverr`` must be low, whatever access is in progress. When
``eg_flush`` is first seen, the switch core drops its unfinished TLPs and the reference drops
everything that had not left. ``rx_ready`` must rise within 600 cycles of the release and stay high
until the next core reset, and ``eg_flush`` must be low once it has risen.

Runs
----

Each run is selected by ``+test=NAME`` and sometimes ``+seed=N``. Every run applies ``clk`` at the
period given by ``+period_ns`` and ``pclk`` at 10 ns, and starts with both resets low, releases
``presetn``, programs the configuration, releases ``rst_n`` and waits for flow-control
initialisation on both sides. The partner holds beat 0 of its first flit on ``rx_data`` during the
reset, so the beat is presented in the first cycle with ``rx_ready`` high in every run.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - what it checks
   * - ``workload``
     - minimum-size TLPs of 3 DWs (Type 10h to 17h, MRd32, Cpl) over all 12 queues at the flit
       cadence, candidates every cycle
     - line rate (``line_rate_pct``); gives the activity for power
   * - ``line_rate``
     - 3-DW TLPs alternating over 2 queues of two classes, over all 12 queues, and over 2 P queues;
       then over queues 0 to 11 in turn, first from a start with every credit back, then with the
       odd and then the even queues stopped until their credits run out and then released (see
       Queues in step); 123 shared header credits a class and one credit in every other field
     - line rate in each case (R1), full line rate in queue order with no beat lost (S4); two
       queues of one class share one shared pool, which the specification does not size for line
       rate
   * - ``single_queue``
     - one queue stopped until its credits are used, then released while it keeps arriving at line
       rate; then single 3-DW and mixed-size streams on one queue; then 3-DW streams on queues 2
       and 7 with one to five TLP starts a beat; then 100 NP on VC0, each after a
       new P, so that the barrier FIFO fills and merges; then 100 minimum TLPs on each queue in
       turn, every queue stopped, each queue then released alone
     - the backlog drains (R6), every DW of a single-queue stream with the egress keeping up (R2,
       S1), a beat every cycle from a lone queue with a backlog (barriers, link and descriptor
       prefetch)
   * - ``egress_random``
     - one backlogged queue released, the switch core not ready for 8 cycles and the queue then
       stopped; then random sizes over all queues, ``eg_ready`` random, ``eg_stop`` toggling per
       queue (two seeds); then, twice on each VC, NP and Cpl TLPs that take dedicated credits 64
       TLPs apart in their queue, the older one held behind a P in the stopped P queue (see below);
       with seed 1, pairs of TLPs with data on every dedicated pool in consecutive chunks (Data room
       behind a dedicated charge); with seed 2, an UpdateFC that meets a beat FIFO backlog (UpdateFC
       met by a backlog); two header credits in every dedicated pool and 114 in each shared pool,
       ``UPDATE_TIMER`` 512
     - held beats, the 8-beat bound after ``eg_stop`` (R3, ``stop_overrun_beats``), ordering, the
       return rule with two TLPs of one dedicated pool outstanding and far apart, the data room that
       a dedicated charge leaves for the next chunk, ``RX_ERRORS`` bit 2 with an exact partner
   * - ``burst``
     - minimum TLPs over 12 queues; every credit filled with all queues stopped and then released;
       16 MRd trickled on VC0 NP, one credit each, after a stopped VC1 NP queue has taken every
       shared NP credit; then pair closes in lockstep and a queue released 0 to 15 cycles after a
       beat that closes pairs on five other queues, and after one that also fills its next pair
       (see Release after a beat that closes pairs)
     - R7, worst fragmentation (R8), credits returned per TLP (R8), link and descriptor writes
       held back, a head pair that closes behind an unwritten link, the release latency at every
       release time against the interface note's bound (``release_latency_max_cycles``,
       ``burst_release_latency_max_cycles``)
   * - ``ordering``
     - random P, NP and Cpl on VC0 and VC2, with the NP, then the Cpl, then VC2 NP queue stopped;
       then directed early group cases, among them a chunk that joins a full barrier FIFO
       (see Joined barrier in a full FIFO), and last two VC0 beats with VC1 P TLPs among their
       TLPs (see P counts within one chunk)
     - NP and Cpl never pass an older P, P flows past a stopped queue (R9), a TLP with no older P
       outstanding leaves while a younger P of its beat is stopped
   * - ``ohc_ts``
     - 1,024 TLPs covering every OHC value with every TS value, for both header sizes and all
       classes; then four TLPs of Length 0 on P and Cpl queues, two of them with OHC 31 and TS 7
       (1,043 DWs); the shared P and Cpl pools hold 64 header and 288 data credits; then a core
       reset to dedicated header limits of 2 under traffic, after refused writes of other values
       (see Dedicated header limits)
     - size decode (R10), the 256 data credits of a 1,024-DW payload at the receive port and in the
       release, the header values that ``DED_CREDITS`` refuses
   * - ``core_reset``
     - single TLPs trickled on queues 0 and 7 across several pairs with the egress idle, from the
       first release and again after a core reset in mid-traffic (see Trickle over stale links);
       core reset alone in mid-traffic; 16 core resets in mid-traffic with ``rst_n`` falling at
       sixteen phases of the ``clk`` period (see Reset at every phase); a core reset in which the
       partner's InitFC2 of VC2 and
       VC3 is lost; VC2 completes on a received TLP and VC3 on an UpdateFC; then VCs started one
       by one by the partner (see VCs started one by one); then a beat out of
       sequence and a stream of TLPs with single NOPs between them, each followed by a read and a
       write of 1 to ``RX_ERRORS``, and a core reset that restores the stream
     - R11, flush, initialisation on both sides and per VC, ``CORE_STATUS``, the error bits and
       their clearing, the next pair of a tail pair that the egress is in (S2)
   * - ``apb_reset``
     - APB reset alone in mid-traffic; APB access in the first ``pclk`` cycle after it; 16 APB
       resets at sixteen phases of the ``pclk`` period during back-to-back reads (see Reset at
       every phase); core register
       accesses during a core reset and in the first ``pclk`` cycle after it ends; six configuration
       writes back to back from the first ``pclk`` cycle after a core release, one of which must
       meet the snapshot; an APB reset while the core loads its configuration, then a core reset;
       then a core reset that ends inside an APB reset, with configuration reads from the first
       ``pclk`` cycle after it (see APB access after an APB reset)
     - R12, the core keeps its TC map and credits, the written value is loaded only at the next
       core reset, an APB reset during the load leaves the core with the frozen words and the
       restored values reach it at the next core reset
   * - ``tx_gate``
     - the review's set R5; a refusal at each of the four positions; sets of four and then random
       sets every cycle while credits run out and come back, some class 3 candidates, infinite pools;
       then sets of four P candidates on VC0 and VC1, so that later candidates share a pool with
       earlier ones; then VC2 alone, whose P pool has infinite header and 1,500 data credits, with
       candidates of up to 400 data credits, so that its room runs through every bit of the 12-bit
       counters; then sets of four NP and Cpl candidates of up to 300 data credits on VC2, whose NP
       and Cpl pools hold 1,024 data credits each; then UpdateFC DLLPs that repeat the VC2 P limit,
       each met by one set of two header-only candidates and a third that fits the room exactly or
       misses it by one credit (Room after an UpdateFC below); then 64 header-only candidates on
       VC3 NP and on VC3 Cpl, whose pools hold 60 header credits (Header credits in HdrFC)
     - every ``tx_grant``, the window rule (R4, R5), ``grant_loop_cycles``, HdrFC read unscaled
   * - ``registers``
     - one queue released while all others are stopped; register access; counters written and
       counted on; then, on the idle block, four single MWr32 on VC0 of Length 1, 1, 64 and 64,
       each sent once the credits of the last have been advertised; DLLP slots after a core reset;
       and last two dedicated CplD of VC2 in one beat after a core reset to two VC2 Cpl headers
       (see Two dedicated TLPs in one chunk)
     - egress latency, reserved bits, ``pslverr`` on unmapped addresses, counters, the UpdateFC
       timer and data threshold (see below)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measurement
   * - ``line_rate_pct``
     - ``workload``
     - 100 times the TLP DWs that the partner placed in 2,000 consecutive flits at the 64 GT/s cadence,
       divided by the 59 DWs that each flit carries, after 1,000 cycles of warm-up. The partner
       always has TLPs waiting, so only a lack of our credits makes it pad, and 100 means line rate.
   * - ``cycles``
     - every run
     - rising edges of ``clk`` in the run
   * - ``egress_stop_to_beat_cycles``
     - ``registers``
     - cycles from the edge that first samples ``eg_stop[q]`` low, for a queue with complete lines
       while every other queue is stopped, to the edge at which the first beat of *q* is on
       ``eg_data``. It must be exactly 5.
   * - ``egress_latency_cycles``
     - ``registers``
     - the same less the one cycle that registers the stop: the arbiter's pick to the beat, which
       the specification bounds at 4
   * - ``stop_overrun_beats``
     - ``egress_random``
     - the most beats of one queue taken after the edge that first samples its ``eg_stop`` high,
       over the run. It must not exceed 8.
   * - ``grant_loop_cycles``
     - ``tx_gate``
     - the gate reference is run with three loop lengths, in which the charges of a set count for the
       set presented 1, 2 or 3 cycles later. The figure is the shortest loop whose predictions match
       every ``tx_grant`` of the run. The run has back-to-back sets on exhausted credits, where the
       three differ.
   * - ``np_stop_to_beat_cycles``, ``cpl_stop_to_beat_cycles``
     - ``younger_p``
     - cycles from the edge that first samples ``eg_stop`` low for VC0 NP (VC1 Cpl) to the edge at
       which the first beat of that queue is on ``eg_data``, with a younger P of the VC stopped.

``line_rate`` and ``single_queue`` print the same measure for their traffic under other names
(``line_rate_two_queues_pct``, ``line_rate_twelve_queues_pct``, ``line_rate_two_p_queues_pct``,
``line_rate_queue_order_start_pct``, ``line_rate_queue_order_pct``, ``line_rate_odd_held_pct``,
``line_rate_even_held_pct``, ``line_rate_after_release_pct``, ``line_rate_single_queue_pct``).
Only ``line_rate_queue_order_start_pct`` has a bar, 100. ``single_queue`` also prints
``backlog_drain_cycles``, the cycles from releasing a queue that holds a full backlog until at most four of its TLPs are left while it
keeps receiving. Every run prints ``pools_split_moved`` (see Reference model).

The round trip can be changed for an experiment with ``+dllp_delay=N``. No run of the design
description uses it.

Line rate in the workload
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification (Update rate and the credit loop) claims line rate for minimum-size TLPs over
all 12 queues at a DLLP round trip of 40 cycles with the reset values. ``workload`` measures that
case and nothing else:

.. list-table::
   :header-rows: 1

   * - item
     - specification
     - ``workload``
   * - TLPs
     - 3 DWs in every class, 19.7 a flit
     - Type 10h to 17h (P), MRd32 (NP) and Cpl, 3 DWs and no data, packed back to back
   * - queues
     - spread over 12, 0.96 a cycle a class
     - each TLP to a random queue of 12, the same on average
   * - flits
     - one every 6.8 cycles, 59 TLP DWs each
     - five in 34 cycles
   * - DLLPs out
     - one a flit
     - ``dllp_ready`` once a flit
   * - round trip
     - 40 cycles from the DLLP taken to the beat of a TLP that uses it
     - the partner applies a DLLP to every TLP whose first beat is on ``rx_data`` 40 or more
       cycles after the DLLP was taken
   * - configuration
     - reset values
     - reset values
   * - switch core
     - keeps up
     - ``eg_ready`` high, no ``eg_stop``

``line_rate_pct`` is 100 times the TLP DWs placed in 2,000 flits, after 1,000 cycles of warm-up,
over the 59 DWs that each flit offers, rounded down. The partner always has TLPs waiting and pads
only when none fits its credits, so 100 is line rate as the specification means it, and every
point below is a share of flit capacity lost to a lack of credits.

Two details favour the block slightly. The partner builds a flit when its beat 0 is due but
applies DLLPs beat by beat, so it gains up to 3 cycles over the partner of the specification,
which builds a whole flit at once and needs one flit of credits ahead (6.6 headers a class). The
random choice of queue, on the other hand, brings bursts on one class that an even spread does
not have, and the partner holds up to 24 waiting TLPs to absorb them. The figure was 95 with the
earlier reset values (112 shared headers, timer 512). With those of the interface note it is 98,
and 99 with ``+dllp_delay=30``, as the specification expects.

Results
-------

We ran the bench on the RTL of this tree, with the per-VC flow-control initialisation, the DLLP
fields at their PCIe places, the ports closed from the reset edge and the return rule timed at the
receive port, in the sign-off run of this tree with mutants and coverage (``signoff run
signoff/saltbush_fcm.toml --only lock,design,bench,mutants,coverage -j 8``). Every run passes.
The times are the simulator's wall time for each run.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles
     - time
     - figures
   * - ``workload``
     - pass
     - 18,172
     - 0.9 s
     - ``line_rate_pct`` 88
   * - ``line_rate``
     - pass
     - 24,031
     - 1.3 s
     - two queues 92, twelve queues 87, two P queues 61, queue order start 100, queue order 84,
       odd held 38, even held 53, after release 85, ``receive_to_release_max_cycles`` 270,
       ``passed_over_beats_max`` 105
   * - ``single_queue``
     - pass
     - 14,966
     - 0.9 s
     - ``line_rate_single_queue_pct`` 61, ``backlog_drain_cycles`` 27
   * - ``egress_random`` (seed 1)
     - pass
     - 30,034
     - 1.6 s
     - ``stop_overrun_beats`` 4
   * - ``egress_random`` (seed 2)
     - pass
     - 27,109
     - 1.3 s
     - ``stop_overrun_beats`` 4
   * - ``burst``
     - pass
     - 50,978
     - 2.8 s
     - ``release_latency_max_cycles`` 10, ``burst_release_latency_max_cycles`` 10
   * - ``ordering`` (seed 3)
     - pass
     - 15,859
     - 0.6 s
     - 
   * - ``ohc_ts``
     - pass
     - 38,486
     - 2.6 s
     - 
   * - ``core_reset``
     - pass
     - 31,522
     - 1.9 s
     - 
   * - ``apb_reset``
     - pass
     - 20,774
     - 1.0 s
     - ``restore_wait_end_edge`` 7, ``config_read_hold_pclk`` 2
   * - ``tx_gate``
     - pass
     - 11,981
     - 0.5 s
     - ``grant_loop_cycles`` 1
   * - ``registers``
     - pass
     - 16,250
     - 0.6 s
     - ``egress_stop_to_beat_cycles`` 5, ``egress_latency_cycles`` 4

Every run prints ``pools_split_moved`` 0. The runs take 300,162 cycles and 16.1 s in all, against
257,883 cycles before this change set's cases were added: the reset phase trials, the VC start
case, the backlog case, the header credit case, the release sweep after a burst (``burst``, from
31,990 to 50,978 cycles), the receive-to-release figures, P counts within one chunk and Two
dedicated TLPs in one chunk. ``core_reset`` grew from 14,371 to 31,522 cycles, for its 16 resets
and the VC start case.

Trace comparison
----------------

``make -C tb trace`` copies the sources once, builds the bench twice from that copy, with
``rtl/fcm_line_bank.sv`` and with the behavioural model of the withdrawn banking in
``tb/withdrawn/fcm_line_bank.sv`` (four 256x128 arrays a bank, same ports and one-cycle read),
runs every run of the design description with ``+trace``, and compares the lines that start with
``T``: one per cycle, with every output port. The bench writes no file, so the make target
redirects each run to ``build/tb/trace``. It fails if any
run differs. ``make -C tb trace-selftest`` does the same with a copy of the withdrawn model that
``tb/withdrawn/swap_dw.patch`` changes to swap two DWs of one column in one bank, and passes only
if that difference is seen.

Equal traces prove nothing when a run stops early, because an assertion that fires at the same
cycle in both builds leaves two equal stumps. ``make -C tb trace`` therefore also fails when any
run of either banking

* exits with a nonzero status,
* has no ``BENCH PASS`` as its last verdict, or prints ``BENCH FAIL``, ``%Error`` or a failed
  assertion,
* has a trace that does not hold one line for every cycle up to the count that the run prints as
  ``FIGURE cycles``, which a run that is cut short never prints.

Each such run is listed with its reason, and the target ends with ``TRACE FAIL: N runs cut short
or without BENCH PASS``.

We saw the check fail once on a scratch copy of the sources. The copy added
``always @(posedge clk) assert (cycle < 2000);`` to the testbench, so every run of both builds
stopped at cycle 2,000 with the same trace. The target as it stood before printed ``0 of 12 runs
differ`` and ``TRACE PASS``. The new target printed the same comparison, then for each of the 24
runs a line such as::

    new run 6 (+test=burst): exit status 1
    new run 6 (+test=burst): no BENCH PASS, [2353000] %Error: saltbush_fcm_tb.sv:2864: Assertion failed ...
    new run 6 (+test=burst): trace ends at cycle 2000 of an unreported end

and ended with ``TRACE FAIL: 24 runs cut short or without BENCH PASS`` and exit status 2.

On the bench of f3bbb72 and the RTL of 542ff23 all 12 traces are identical, and every run holds
every cycle up to its count. The target still ends with ``TRACE FAIL: 2 runs cut short or without
BENCH PASS``, because ``burst`` fails in both builds on the release latency misses, at the same
cycles::

    new run 6 (+test=burst): no BENCH PASS, BENCH FAIL cycle 14334: queue 6: released 6 cycles after ...
    old run 6 (+test=burst): no BENCH PASS, BENCH FAIL cycle 14334: queue 6: released 6 cycles after ...
    0 of 12 runs differ

The ``burst`` trace is complete (23,860 cycles in both), so it is compared in full, but its
checks do not pass.

The comparison has not yet been run on the bench of ca682e9, on which ``burst`` passes.

What is not checked
-------------------

* Which pool each returned credit goes to, beyond the class totals and the split at the end of a
  run above.
* The UpdateFC header threshold. The timer and the data threshold are checked only in the two
  cases of ``registers``, by the share of timer slots under load, and by every credit being
  advertised at the end of a run.
* When the core loads its configuration if its reset ends during an APB reset. The documents
  leave the time open, and the values are the reset values either way.
* A core reset shorter than the 16 ``clk`` cycles that the interface requires. The runs hold
  ``rst_n`` low for at least 20 cycles.
* A counter write in the same cycle as an event, and an ``RX_ERRORS`` write in the same cycle as
  an error.
* The TLP stream after a beat out of sequence or a beat FIFO overflow, which the interface leaves
  undefined until the next core reset. Only the error bits are checked there.
* The high-water marks of the write queue and the write buffers, which no port shows.
* Scan shift, which has its own simulation.
* The release latency after ``eg_stop`` falls after events other than the directed cases. The
  release sweep covers 0 to 15 cycles after two kinds of beat only.
* The storage of bits 7 to 2 of a ``DED_CREDITS`` header field. A header above 2 is refused, so
  the reserved bits are checked with a header of 2.
* How soon a dedicated pool advertises credits at the data threshold. The dedicated P and Cpl
  pools hold fewer data credits than the threshold of 16, so the timed case of ``registers`` runs
  on the shared P pool, and the dedicated pools reach a threshold only in the DLLP slot case, at a
  data threshold of 4.
* Beats in every cycle with minimum-size TLPs. The partner sends flits back to back only with few
  TLP starts a beat, within the header slots of the unpacker.
* That an NP or Cpl TLP never waits for a younger P, in the runs of the design description. They
  check only that it never passes an older one. The ``younger_p`` case (Younger P in the same
  beat below) checks it on its own, and the case in Dedicated TLPs far apart sends the P only
  after the first TLPs have left.

Reset at every phase
--------------------

The interface note requires every port to be closed from the edge at which the logic behind it
is reset. ``core_reset`` runs 16 core resets in mid-traffic, with ``rst_n`` falling at (*i* + 0.5)
/ 16 of the ``clk`` period after a rising edge for trial *i*. The partner keeps ``rx_valid`` high at
every edge of the reset (an empty beat 0 until it holds its first flit), the DLLP sink keeps
``dllp_ready`` high, and the neighbour presents a set of four candidates at the edge before the
fall, which edge 3 answers. In the odd trials ``dllp_ready`` is held low from 30 cycles before the
fall up to edge 2, so that a DLLP is waiting at edge 3. ``RX_ERRORS`` is read before each fall.

``apb_reset`` runs 16 APB resets while the core carries traffic. Back-to-back reads of ``ID``,
``STATUS``, ``TC_MAP`` and ``DED_CREDITS`` run on the APB port, and ``presetn`` falls at (*i* +
0.5) / 16 of the ``pclk`` period. In the even trials edge 2 after the fall is a setup edge, so the
access phase of that read falls on edge 3. The read waits in its access phase up to edge 7 and is
then dropped, and ``ID`` is read in the first ``pclk`` cycle after ``presetn`` rises.

On the RTL of 78e15b9, every core reset failed at
edge 3 (``rx_ready high in core reset (edge 3 after rst_n fell)``, with ``eg_flush`` low and, in
some trials, ``tx_grant`` 1111 or ``dllp_valid`` high), and every even APB trial failed with
``apb_pready 1 apb_pslverr 0 at pclk edge 3 after presetn fell``.

VCs started one by one
----------------------

At DL_Init a PCIe partner initialises VC0 alone, and other VCs only when they are enabled. The
last init case of ``core_reset`` follows that order after a core reset:

* The partner sends InitFC1 of VC0 (and of the shared pools) only, and InitFC2 once it has our
  values. VC0 must complete on both sides, ``CORE_STATUS`` must read 11h, and for 1,500 cycles VC0
  TLPs must reach the egress with their credits returned by UpdateFC, and VC0 candidates must be
  granted. No other VC may start, and a VC1 candidate behind a VC0 candidate is refused.
* VC1 then starts under VC0 traffic and must complete (``CORE_STATUS`` 31h), with InitFC and
  UpdateFC taking turns while it initialises.
* VC2 sends InitFC1 for its P pool only and VC3 for P and NP only, and each then sends only
  InitFC2 for P, NP and Cpl once it has our values. The gate must take the missing values from
  InitFC2, both VCs must complete on both sides (``CORE_STATUS`` F1h), and their candidates must be
  granted.

The DLLP checks above apply throughout. On the RTL of 78e15b9, which starts every VC at once and
leaves InitFC1 only after the partner's InitFC1 of all four VCs, the first check to fail is
``InitFC1 41010004 of VC1 before the partner's first InitFC of that VC``, and with VC0 alone
initialisation never completes and ``CORE_STATUS`` reads 10h. We also saw each of the other phase
checks fail once, each on a scratch copy of the mended ``fcm_credit_ret`` with one change, in
``core_reset`` and ``apb_reset``:

.. list-table::
   :header-rows: 1

   * - change
     - first failure
   * - UpdateFC always ahead of InitFC
     - ``UpdateFC 881fc039 follows an UpdateFC while VC3 is in InitFC2``
   * - shared NP left out of InitFC2 rounds
     - ``InitFC e81d8020: the round passed pool 13 of VC0, which is in InitFC2``
   * - a phase step at any DLLP of the VC
     - ``InitFC2 e81d8020: VC0 changes phase inside a round``
   * - UpdateFC allowed in InitFC2
     - ``UpdateFC 981f8004 of VC0 in its InitFC2 phase, before a full InitFC2 round ...``

UpdateFC met by a backlog
-------------------------

The return rule assumes that the partner applies our UpdateFC, taken at edge *T*, to exactly the
TLPs whose first beat is presented at *T* + 40 or later. The partner of the bench does this for
every TLP, and the last case of ``egress_random`` with seed 2 puts a backlog in the beat FIFO
where it decides. A core reset loads ``TC_MAP`` 0024h, 0004_0001h in every dedicated P pool,
0008_003Ch in the shared P pool, ``UPDATE_THRESHOLD`` 0001_0001h and ``UPDATE_TIMER`` 2000. Then:

* A VC1 MWr of 7 data credits is held in queue 3 by ``eg_stop[3]``. The partner charges it to the
  shared P pool, which keeps one data credit.
* A VC0 MWr of 4 data credits fills VC0's dedicated P pool and leaves. The bench finds *T* on the
  port, the edge at which our UpdateFC for that pool is taken.
* Flits follow back to back from *T* + 38. The beat at *T* + 38 holds four minimum VC2 NP TLPs, each
  followed by a single NOP, which leaves about three beats in the beat FIFO. TLP A, a VC0 MWr of
  one data credit, is presented at *T* + 39 and goes to the shared P pool. TLP B, a VC0 MWr of 4
  data credits, is presented at *T* + 52 and goes to the refilled dedicated pool.

``RX_ERRORS`` must then read 0. The bench also checks that the four TLPs went to the pools above
and that A and B were presented at exactly *T* + 39 and *T* + 52. On the RTL of 78e15b9 the case
failed with
``RX_ERRORS 00000004 after A (1 data credit, cycle 24492) and B (4 data credits, cycle 24505)``.

Open quad picked as it completes
--------------------------------

In the banked line assembly a queue keeps only its open quad in a register, and the egress can
pick DWs of that quad in the cycle in which the next run completes it and moves it to a write
queue. A single queue of 3-DW TLPs with the egress keeping up meets this at most line closes. The
``single_queue`` run sends such a stream on queue 2 and then on queue 7 (whose pairs start in
bank 1), 150 cycles each, with the partner padding each beat after one, two, three, four and then
five TLP starts. The fill of the queue then moves by 3 to 15 DWs a beat, so the open quad is
picked at every fill and arrival phase. Every DW is checked, and the stream is limited by the
credits of one class, so the egress always waits for DWs.

Trickle over stale links
------------------------

When the egress of an idle queue enters the queue's tail pair while it still fills, the link entry
of that pair belongs to the pair's previous owner, or is unknown after a reset. ``core_reset``
sends single TLPs of 5, 7, 11, 3 and 18 DWs in turn on queue 0 and then on queue 7, each once the
last has left and after a random gap of up to 11 cycles, 16 TLPs a queue (141 DWs, more than
four pairs). It does this from the first core release, and again right after the core reset in
mid-traffic, when the link macro holds the links of the random traffic before it. The run fails
if a queue crosses fewer than three pair boundaries.

Queues in step
--------------

3-DW TLPs to queues 0 to 11 in turn fill every queue in step, so each round completes the same
quad position on all of them. ``line_rate`` runs this stream last, with 123 shared header credits
a class and one credit in every other field, the split with the most shared header credits that
fits 29,696 bytes (specification, Update rate and the credit loop).

* The stream starts after every credit is back with the partner. The 381 header credits carry it
  for 16 flits (about 315 TLPs) before the credit loop sets the pace, and those 16 flits must be
  full (``line_rate_queue_order_start_pct`` 100).
* It goes on for 300 cycles, and ``line_rate_queue_order_pct`` is measured over the next 300
  flits.
* The odd queues are stopped, so that the egress reads only the even queues while the writes go
  on. Their shared credits run out after about 250 cycles, and they are released after 400. The
  same follows with the even queues stopped, and then 600 cycles and 100 flits of the full
  stream.

Every DW is checked, ``rx_ready`` must stay high and ``RX_ERRORS`` must read 0 at the end, so a
lost beat fails the run. At the round trip of 40 cycles the credit loop holds the steady stream
at 96% with the reset timer of 1,536 cycles (97, and 98 in the sign-off bench build, with the
earlier timer of 512), and with ``+dllp_delay=10`` the same stream reaches 100,
so the shortfall is the credit loop's and not the allocator's. That experiment now ends with
``RX_ERRORS`` bit 2 set, since a round trip below the 40 cycles that the interface note assumes
is outside the return rule, so it gives the figure only. The specification expects this
split to carry line rate up to a round trip of 51 cycles.

Pair closes in lockstep
-----------------------

The allocator writes one link and one descriptor entry a cycle, lowest queue first, unless a queue
closes a pair again while its last entry still waits. The last part of ``burst`` builds that case
from the interface alone. Pairs are 32 DWs, and each queue packs its TLPs back to back from the
core reset, so the partner counts the DWs that it places in each queue and first tops every queue
up to 31 DWs into a pair. It then waits for the credits and sends each sequence from the start of
a flit, with the flits back to back.

* Queue 11 is stopped with its head in pair A. Queues 0 to 9 each close a pair with a 3-DW TLP,
  and queue 11 then sends a TLP of 33 DWs, which closes A at its second DW and the next pair B at
  its last. The link from A to B waits behind the ten lower queues while B closes, so the head
  stands in a pair that is neither open nor the last closed one and whose link is not yet
  written.
* After a second top-up, queues 0 to 9 again close their pairs first. Queues 10 and 11 then close
  a pair, fill the next one (15 and 14 DWs on queue 10, 29 on queue 11) and close it with one 3-DW
  TLP each.
  Both close in one chunk while their link and descriptor entries still wait, so one of the two
  is written first and the other in the next cycle, ahead of the lower queues that still wait.

The egress checks of the reference cover every DW of both sequences. That the cases are reached
is seen only in the coverage below.

Release after a beat that closes pairs
--------------------------------------

The interface note (Latency) puts the first beat of a queue 5 cycles after its ``eg_stop`` is
first sampled low, when it has complete lines waiting and every other queue is stopped or empty.
The pick can wait while quads are written to the bank ports that the queue's next line needs, or
while the start marks of an older pair are read from the descriptor macro. With no further TLPs
arriving the note bounds the first beat by max(5, 17 - *d*) cycles, where *d* counts from the
last beat with TLP DWs to the release. The last part of ``burst`` checks releases at every
release time from 0 to 15 cycles after a beat that closes pairs on other queues, on queue 6 (P of
VC2):

* Queues 0 to 4 are topped up to 31 DWs into a pair. Queue 6 is topped up to 16 DWs, so that line
  0 of its pair A has left, and is then stopped and given 16 DWs more, which close A exactly.
* After 100 cycles, and once the partner holds the credits for the whole beat, one beat brings a
  3-DW TLP on each of queues 0 to 4, which closes a pair on each of them.
* Queue 6 is released alone *k* cycles after that beat, for *k* = 0 to 15.
* The same 16 releases follow with a beat that also carries the first DW of a 32-DW TLP on queue
  6, which fills its next pair B exactly. The link write from A to B then waits behind the five
  lower ones, and B closes two beats later with no pair after it.

The beat of line 1 of A must come 5 to 8 cycles after the release, at every release time. This
is tighter than the note's bound. The case has met it on every tree so far, so a failure here
is first read against the note's bound.
A release with no beat within 60 cycles also fails. The run prints both rows of the sweep and the
worst case as ``FIGURE release_latency_max_cycles``.

The releases of a quiet queue elsewhere in the bench stay exact. In each of them the queue's head
line is in the banks and nothing has arrived for at least 50 cycles, so no write or descriptor
read is pending and the beat must come exactly 5 cycles after the release:

* ``registers``, one queue released while the others are stopped (``egress_stop_to_beat_cycles``),
* ``single_queue``, each backlog drained alone, where a beat is also required in every cycle from
  the fifth on while 96 DWs or more wait,
* the early gap and shared barrier cases of ``ordering``, and the ``younger_p`` case.

The first lockstep case keeps queue 11 stopped while its link waits, so it reaches that state but
never picks the queue in it. The second sweep does. Each of the 32 cases takes about 270 cycles,
8,700 in all. On the rebuilt buffer path (86e329d) the run prints:

.. code-block:: text

    INFO cycles to the first beat for a release 0 to 15 cycles after the beat, other queues only: 5 5 5 5 6 5 5 5 5 5 5 5 5 5 5 5
    INFO cycles to the first beat for a release 0 to 15 cycles after the beat, next pair filled: 5 5 5 5 6 5 6 5 5 5 5 5 5 5 5 5
    FIGURE release_latency_max_cycles 6

.. list-table::
   :header-rows: 1

   * - release after the beat
     - earlier path, other queues only
     - earlier path, next pair filled
     - rebuilt path, other queues only
     - rebuilt path, next pair filled
   * - 4
     - 5
     - 5
     - 6
     - 6
   * - 6
     - 8
     - 8
     - 5
     - 6
   * - 7
     - 7
     - 7
     - 5
     - 5
   * - 8
     - 6
     - 6
     - 5
     - 5
   * - 13
     - 5
     - 7
     - 5
     - 5
   * - 14
     - 5
     - 6
     - 5
     - 5
   * - every other release
     - 5
     - 5
     - 5
     - 5

We have not traced which of the two waits of the note each 6-cycle release meets. The earlier
form of the check allowed a wait only at release times 6 to 8 and 13 to 14. On the rebuilt path it
failed ``burst`` with two errors, at the 4-cycle release of both rows, the first of them::

    BENCH FAIL cycle 13835: queue 6: released 4 cycles after a beat that closes pairs on queues 0 to 4, its first beat came 6 cycles after eg_stop fell, expected 5

To see the new check fail, we built a scratch copy of the testbench with ``RELEASE_LATENCY_MAX``
set to 5 and ran ``burst`` on it. It failed with three errors, at each 6-cycle release::

    BENCH FAIL cycle 13835: queue 6: released 4 cycles after a beat that closes pairs on queues 0 to 4, its first beat came 6 cycles after eg_stop fell, expected 5 to 5
    BENCH FAIL cycle 18201: queue 6: released 4 cycles after a beat that closes pairs on queues 0 to 4 and fills its next pair, its first beat came 6 cycles after eg_stop fell, expected 5 to 5
    BENCH FAIL cycle 18747: queue 6: released 6 cycles after a beat that closes pairs on queues 0 to 4 and fills its next pair, its first beat came 6 cycles after eg_stop fell, expected 5 to 5
    BENCH FAIL 3 errors

Dedicated header limits
-----------------------

The interface note lets the ``DED_CREDITS`` header field take 1 or 2, and a write of any other
value must end with ``apb_pslverr`` and change nothing. The reset values use 1 in every pool and
``egress_random`` uses 2 in every pool, both under traffic. The last part of ``ohc_ts`` adds:

* writes of the header values 0, 3, 127 and 255 to the first four ``DED_CREDITS`` registers, each
  of which must end with ``apb_pslverr`` and leave the register as it was,
* a core reset with 2 in every dedicated pool and 114 headers with the reset data credits in each
  shared pool (29,512 of the 29,696 bytes, the most with the same header credits in each),
* minimum TLPs on all queues for 1,500 cycles with ``eg_ready`` at 70% and queues stopped at
  random, then random sizes for 1,500 more.

The RTL of d7b60c4 stored any header value, so the refused writes failed the run there with
eight errors, the write and the read back of each. The register block of 542ff23 refuses them, and
the case passes. The traffic with limits of 2 passes on both. An earlier
form of the case loaded header limits of 3 to 127, which the note then allowed. That RTL stopped
on the credit return unit's assertion that it holds a record of every dedicated TLP
(``fcm_credit_ret.sv`` line 1373, at cycle 11,725), because it keeps two records a pool. The note
now refuses those values, so the case no longer loads them.

APB access after an APB reset
-----------------------------

The interface note (Resets) bounds the end of a configuration access just after an APB reset, in
``pclk`` rising edges. ``apb_reset`` checks both cases at the edge at which the access ends:

* An APB reset that begins while the core loads its configuration defers the restore, and an
  access to a configuration register waits for it. The case that releases the core just after a
  ``pclk`` edge and lowers ``presetn`` two edges later reads ``TC_MAP`` in the first ``pclk``
  cycle after ``presetn`` rises. The read must return the reset value and end by edge 8, counting
  the first rising edge after ``presetn`` falls as edge 1 (``restore_wait_end_edge``).
* A core reset that ends inside an APB reset. The last part of ``apb_reset`` holds the core in
  reset, lowers ``presetn``, releases the core two ``pclk`` cycles later and ``presetn`` three
  cycles after that, outside the window in which the note defers the restore. A read of
  ``TC_MAP`` in the first cycle after the rise must end by the fourth rising edge after it. It
  then reads the 12 ``DED_CREDITS`` registers back to back at their reset values and prints the
  most wait states of one read as ``config_read_hold_pclk``. The core must load the reset values,
  and a write of the TC map and one more core reset bring the traffic back to all four VCs.

The note gives 10 and 5 edges where the synchronisers take an extra cycle to settle. A simulation
has no such cycle, so the bench holds the simulation figures.

Dedicated TLPs far apart
------------------------

The last part of ``egress_random`` keeps two dedicated TLPs of one queue outstanding with 64 TLPs
of that queue between them. It runs twice on each VC, for the NP and the Cpl queue together, with
the configuration of the run (two header credits in each dedicated pool).

* W, one MRd32 and one Cpl, takes a dedicated credit of each pool and leaves at once.
* With the P queue of the VC stopped, a P, then X (one more of each, dedicated) and 63 of each,
  which the partner charges to the shared pools because the dedicated ones are full.
* When the UpdateFC that returns W reaches the partner, D (one more of each) is charged to the
  dedicated pools, 64 TLPs after X in its queue.
* The P queue is released, and everything leaves.

The credit of W must come back on the pool's timer, after the 63 TLPs have been placed. Each pass
therefore waits until the timers of both pools have run out and then sends one TLP to each pool,
whose credits are advertised at once and restart both timers within a few cycles of each other.
The second pass first sends one more TLP a pool and waits for its credits, so that X stands one
dedicated TLP further on than in the first pass.

With the timer of 1,536 cycles the earlier form, which sent the restart TLPs without waiting,
failed on both seeds. The NP pool of VC0 had its last UpdateFC just before its restart TLP left,
so its restart credit waited a whole timer period, while the Cpl pool advertised at once. By the
time W left, the Cpl timer had run out, W's credit came back at once, and one of the 63 shared TLPs
was charged to the dedicated Cpl pool. Two restart TLPs a pool failed the same way on VC3 with
seed 1, because the second credit of the NP pool came back just after the pool's UpdateFC had
been loaded. The bench fails the run if a TLP is
not charged as planned. The return rule must then bring every credit back to the pool that the
partner charged, which the pool split at the end of the run checks.

The run programs ``UPDATE_TIMER`` to 512 cycles, which the interface note allows, because these
passes only need a timer to run out. Each pass then waits out timers of 512 cycles instead of
1,536, and the run takes 29,625 cycles with seed 1 and 25,467 with seed 2 instead of 64,132 and
53,758. The order of events in a pass does not change. W's credit still comes back on the timer,
after the 63 TLPs of each class have been placed, and a TLP charged to the wrong pool still fails
the run, which passes on both seeds.

Younger P in the same beat
--------------------------

An NP or Cpl TLP waits only for the P TLPs of its VC that arrived before it (interface note,
Arbitration and ordering). The ``younger_p`` case checks that it does not also wait for a younger
one. It runs once on VC0 NP and once on VC1 Cpl:

* The queue is topped up to 13 DWs into a line, and every queue is stopped.
* One beat carries three 3-DW TLPs: the first TLP of the queue, a P TLP of the same VC, and a
  second TLP of the queue. The first TLP closes the line.
* The queue is released alone, and the P queue of the VC stays stopped for 400 more cycles.

No older P is outstanding, so the first beat of the queue is due exactly 5 cycles after its
``eg_stop`` falls (interface note, Latency). The bench fails the run on any other figure.

The frozen RTL of 9133d4b failed the case. Its allocator pushed one barrier per queue and chunk,
taken as the P count before the last start of that queue in the chunk, so the first TLP got the
barrier of the second one, which counted the younger P, and waited until that P had left. Since
e4b4182 a barrier also records the starts of its chunk that come before a P of the chunk, with
the smaller P count that they wait for, and releases them as soon as that count is reached.

.. list-table::
   :header-rows: 1

   * - figure
     - required
     - 9133d4b (with the testbench of 0d4ea49)
     - e4b4182
   * - ``np_stop_to_beat_cycles``
     - 5
     - 411
     - 5
   * - ``cpl_stop_to_beat_cycles``
     - 5
     - 411
     - 5

The figures are from ``make younger-p``. The run takes 3,588 cycles. With the fix, four runs of
the design description (``workload``, ``egress_random`` with seed 2, ``core_reset`` and
``apb_reset``) give other traces than 9133d4b, each first where a TLP no longer waits for a
younger P of its own chunk; with the release of those starts switched off, all 12 traces equal
the old ones.

The case is not a run of the design description. The sign-off design check allows at most 12 runs,
which the description already has, and coverage and mutants stop when any run fails. It is
therefore one of our own checks. ``make younger-p`` builds the bench as ``make trace`` does, runs
``+test=younger_p``, prints the figures, and fails when the run fails or cannot run. ``make signoff`` runs it with the other own checks, after the
trace comparison, because both use the same bench build.

Joined barrier in a full FIFO
-----------------------------

Each NP and Cpl queue keeps four barrier entries. A chunk whose barrier equals that of the last
entry joins it, and when all four are in use a higher barrier is merged into the last entry,
which the specification allows to delay its TLPs (Ordering). A case near the end of ``ordering`` joins
an equal barrier to a full FIFO on VC0 NP, where nothing may be delayed:

* With only the P queue of VC0 flowing, three beats bring one MRd each, the second and the third
  after a P TLP in their beat. They take three entries, and both P TLPs leave.
* With every queue stopped, one beat brings MRd a, a P TLP and MRd b, which take the fourth entry.
  The next beat brings MRd c. No P arrives between b and c, so c joins the fourth entry.
* The NP queue is released alone for 60 cycles with the P queue still stopped.

The first three MRd and a have no older P outstanding and must leave, while b and c wait for the
P. The bench fails the run if the queue holds anything other than b and c at the end of the 60
cycles.

UpdateFC timer and threshold
----------------------------

``registers`` ends on the idle block with four MWr32 on VC0, each sent once the credits of the
last have been advertised. The bench measures the cycles from the pool's last UpdateFC before the
TLP left to the UpdateFC that advertises the TLP's credits. The dedicated P pool holds 4 data
credits, fewer than the data threshold of 16, so the two TLPs of Length 64 are charged to the
shared P pool, and the first of them restarts that pool's timer.

.. list-table::
   :header-rows: 1

   * - TLP
     - pool
     - returns
     - rule
     - measured
   * - Length 1
     - VC0 P
     - 1 H, 1 D
     - restarts the timer of the pool
     -
   * - Length 1
     - VC0 P
     - 1 H, 1 D
     - below both thresholds, so not before ``UPDATE_TIMER`` less one DLLP slot (1,528 cycles)
     - 1,693 cycles
   * - Length 64
     - shared P
     - 1 H, 16 D
     - restarts the timer of the pool
     -
   * - Length 64
     - shared P
     - 1 H, 16 D
     - reaches the data threshold, so before that time
     - 89 cycles

The measured cycles are from the bench of f3bbb72 with the reset values (threshold 8 and 16, timer
1,536). The last case failed without its restart TLP, because the shared P pool had not sent an
UpdateFC for 3,556 cycles, so its credits were due by the timer as well. With the timer of 512
cycles the same cases ran on the dedicated P pool, which then held 16 data credits. A copy of that
bench that expected a timer of 1,024 cycles failed the second case, and one that expected 64
cycles failed the third.

Delivery after random traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before these cases ``registers`` stops its random traffic and waits until every TLP has been
delivered. The last TLPs can need two timer rounds in a row. The first timer-due UpdateFC DLLPs
free TLPs that wait at the partner for credits. When those TLPs leave, they return credits below
both thresholds, so the last TLPs wait for a second round. No credits move between pools.

We bound one round from the interface note (DLLP out). A pool falls due at most ``UPDATE_TIMER``
+ ceil(``UPDATE_TIMER`` / 8) + 7 cycles after its last UpdateFC. Every one of the 15 pools can be
due in the round, and each takes one DLLP slot, because a pool is due again only after new
credits pass a threshold or after another timer period. The bench offers five slots in every
34-cycle frame, so any 15 slots fall within three frames. Note that the second round runs from
the UpdateFC of the first, so the round trip and the crossing of the buffer count only once, after
the second round.

.. list-table::
   :header-rows: 1

   * - part
     - cycles at ``UPDATE_TIMER`` 1,536
   * - falling due, 1,536 + 192 + 7
     - 1,735
   * - 15 DLLP slots in three frames
     - 102
   * - two rounds
     - 3,674
   * - DLLP round trip of the bench
     - 40
   * - to the TLP's beat on ``rx_data`` (beat 3 to the next beat 0)
     - 4
   * - receive to release, from the specification (Update rate and the credit loop)
     - 36
   * - bound
     - 3,754

The bench computes the bound from the loaded timer. The rounds are counted from the end of the
random traffic, so a pool that sends an UpdateFC while the last granted TLPs drain starts its
timer a little later than the bound assumes. The wait took 3,298 cycles. A copy of the bench that
allowed one round (1,917 cycles) failed:

.. code-block:: text

    BENCH FAIL cycle 6935: bench: TLPs not delivered in 1917 cycles

With the bound, ``registers`` passes in 17,270 cycles.

Coverage
--------

The sign-off command measures line and branch coverage of the RTL over every run of the design
description (``signoff run signoff/saltbush_fcm.toml --only coverage``), with the instances of a
module counted once. The bar is 90% of lines and 90% of branches, and
``coverage/uncovered.txt`` in its output folder lists what no run reaches. CI runs the check
with lock, design, bench and mutants (``make bench``). The first two rows below are on the same
RTL. The third is from ``signoff run signoff/saltbush_fcm.toml --only
lock,design,bench,mutants,coverage -j 4`` on the RTL of 23b7f40, run once with the testbench of
that commit and once with a later testbench, which gave the same figures. The last is
from the same command on the RTL of 2df956e with the testbench described here. The testbench of
072f90d gave the same figures there.

.. list-table::
   :header-rows: 1

   * - bench
     - lines
     - branches
   * - b951ac6
     - 2,350 of 2,359 (99.6%)
     - 630 of 638 (98.7%)
   * - 8f56bea, two exclusions
     - 2,356 of 2,356 (100%)
     - 634 of 634 (100%)
   * - 23b7f40, two exclusions
     - 2,527 of 2,527 (100%)
     - 672 of 672 (100%)
   * - RTL of 2df956e, two exclusions
     - 2,925 of 2,925 (100%)
     - 762 of 764 (99.7%)
   * - ca682e9, two exclusions
     - 3,237 of 3,237 (100%)
     - 756 of 756 (100%)
   * - 7890c1e, one exclusion
     - 2,827 of 2,835 (99.7%)
     - 829 of 832 (99.6%)

The row of 7890c1e is from ``signoff run signoff/saltbush_fcm.toml --only
lock,design,bench,mutants,coverage -j 6`` on the RTL of this tree, which the check counts anew.
Its 8 lines and 3 branches left are listed in ``coverage/uncovered.txt``. On the RTL of ca682e9,
the two branches left were the wrapped arms of the threshold compares in ``fcm_credit_ret.sv``
lines 841 and 843, taken only when a pool's waiting total passes its counter width.

The same two runs measured the mutants. With the testbench of 23b7f40 the runs caught 27 of 30
mutants over all modules and 14 of 20 in control logic. The cases added since (Mutants below)
catch 30 of 30 and 16 of 20, and lengthen the runs by 21,445 cycles to 164,748 in all (17.0 s of
simulation in sequence, against 15.6 s). On the RTL of 2df956e the runs take 170,359 cycles, of
which the two cases for mutants 90 and 105 add 221 to ``ordering`` and 893 to ``burst``. In the
sign-off run above no run took more than 3.8 s.

The runs that closed the gap, and what each point needed:

* ``ohc_ts``: Length 0 in the data credit decode of the unpacker and of the egress release.
* ``apb_reset``: an APB reset that the APB side sees while ``cfg_ack`` is high, which defers its
  restore.
* ``burst``: the urgent choice of the link and descriptor writes, and the egress taking the next
  pair of its head from the pending link write.

Two places are excluded in ``signoff/saltbush_fcm.toml``, each with its reason:

* ``fcm_credit_ret``, the default arm of the FC phase case in the DLLP choice. The case sits inside
  a test that the phase is not idle, and only the idle phase would take that arm.
* ``fcm_reset_sync``, the reset taken straight from the pin. Only ``test_mode`` selects it, and the
  interface holds ``test_mode`` at 0 in functional operation. The scan simulation drives it.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic from the text
of the RTL. The bars are 26 of 30 and 14 of 20. Every change of the RTL text changes the draw.

The RTL of this tree gives a new draw. With the testbench of 126eb76, ``signoff run
signoff/saltbush_fcm.toml --only lock,design,bench,mutants -j 6`` caught 25 of 30 over all
modules, so the first bar failed. With the cases Two dedicated TLPs in one chunk and P counts
within one chunk, ``signoff run signoff/saltbush_fcm.toml --only
lock,design,bench,mutants,coverage -j 6`` passes both bars: 26 of 30 over all modules (one more
proved equivalent) and 17 of 20 in control logic (761 s for the mutants). ``registers`` now
catches mutant 29. The survivors are 3 (bit 0 of the VC0 count of P TLPs before a slot in the
allocator's ordering groups), 12 (the unpacker's ``ahead_write[2]`` stuck at 0), 14 (the
allocator's choice of the link write to do first, which compares a queue's fill with 16,
inverted) and 15 (a carry term of the transmit gate's dedicated room sum) over all modules, and
90 (the egress's load of a head pair's marks from a read that arrives for that pair), 93 (a
redundant term of the idle advance) and 94 (a dedicated data pool's infinite flag in its load) in
control logic. 12 and 94 are argued under Survivors (94 as 95 of the earlier draw). 3 has a case
that does not catch it, and 14, 15, 90 and 93 have neither a test nor a written argument yet.

The draw before it caught 26 of 30 and 16 of 20, with survivors 2, 12, 14, 15, 90, 93, 94 and 96.
The draw on 891c01e is described below.


With the bench of 891c01e, ``signoff run signoff/saltbush_fcm.toml --only
lock,design,bench,mutants -j 3`` caught 23 of 30 over all modules (one more proved equivalent) and
15 of 20 in control logic, so the first bar failed. With the cases of Threshold reserved bits and
Room left at the fourth start the same command caught 25 of 30 and 15 of 20, so the first bar still fails (1,047 s for the mutants).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 6, ``fcm_apb_regs.sv`` line 248
     - bit 5 of the ``UPDATE_THRESHOLD`` header field is stored as 0
     - caught by ``registers``, Threshold reserved bits
   * - 23, ``fcm_credit_ret.sv`` line 288
     - bit 5 of the data room that slot 3 of a set leaves is inverted
     - caught by ``ohc_ts``, Room left at the fourth start
   * - 2, ``fcm_alloc.sv`` line 543
     - one merge flag of a segment that starts inside a quad tests the start lane inverted
     - survives, no input found (Held queues at pair and quad boundaries)
   * - 12, ``fcm_unpack.sv`` line 584
     - the write of the beat FIFO entry two after the head is not seen by the read ahead
     - not visible at the ports (Survivors)
   * - 15, ``fcm_tx_gate.sv`` line 84
     - one carry of the dedicated room sum passes bit 6 when it should not
     - survives, no case yet
   * - 22, ``fcm_alloc.sv`` line 146
     - bit 3 of the queue of segment 4 is lost in one queue compare of the start lane
     - survives, no input found (Held queues at pair and quad boundaries)
   * - 30 and 92, ``fcm_alloc.sv`` line 216
     - a chunk in which queue 5 crosses into a new pair no longer waits for the queue's pending
       link and descriptor write
     - survives, see Survivors
   * - 90, ``fcm_egress.sv`` line 414
     - a link and descriptor read that arrives for the head pair itself is not loaded
     - survives, no case yet
   * - 94, ``fcm_egress.sv`` line 320
     - the idle advance of the egress head ignores a pick of the queue in the same cycle
     - survives, no case yet
   * - 95, ``fcm_tx_gate.sv`` line 249
     - an UpdateFC loads the dedicated data limit of VC2 Cpl even when the partner has made it
       infinite
     - not visible at the ports (Survivors)
   * - 97, ``fcm_unpack.sv`` line 988
     - the chunk valid bit (``ck_valid``) left out of the core reset
     - not visible at the ports (Survivors)

Threshold reserved bits
~~~~~~~~~~~~~~~~~~~~~~~

No run programmed a header threshold of 32 or more. ``registers`` now writes all ones to
``UPDATE_THRESHOLD`` next to the other reserved-bit checks, expects 0x0FFF00FF back, and restores
the programmed value. The core takes the threshold only at a core reset, so the write changes no
traffic. Mutant 6 reads back 0x0FFF00DF.

Room left at the fourth start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pool but the one set up here holds at most 16 dedicated data credits, so the room that a set
hands to the next one never had bit 5 set. At the end of ``ohc_ts`` the case gives pool 3 (VC1 P)
37 data credits and two headers, and takes 9 headers from the shared P pool to keep the buffer
budget. After the core reset it sends one flit:

* three 3-DW TLPs on VC2 and VC3,
* at the fourth start, an MWr of 16 DWs on queue 3 (4 data credits), which leaves 33,
* as the first start of the next chunk, an MWr of 8 DWs on queue 3 (2 data credits).

The partner charges both to pool 3, and the bench checks that it did. A block that took the second
to the shared pool would move two pools, which the end of the run reports. Mutant 23 sees 1 credit
left and fails with ``2 pools moved at the round trip of the return rule``. The case adds about
2,800 cycles to ``ohc_ts``.

Held queues at pair and quad boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three cases were written for mutants 2, 22 and 30. They pass, but they catch none of them on this
RTL, so the places stay open:

* ``burst`` repeats the pair close in lockstep with queue 5 and queue 3, 4 or 11, in both orders
  within the chunk. The other ten queues close a pair first, and both queues are held until their
  last pair has closed, so the egress later follows the links from the macro.
* ``burst`` puts a 3-DW TLP of each of queues 8 to 11 at the fourth start of a flit's first
  chunk, once with an earlier TLP of the same queue in the chunk and once without. The queue
  stands 5 DWs into a pair and queue - 8 at 0, and the queue is held until its quad is written.
* ``single_queue`` ends with a sweep of start lanes. Two TLPs of queue 1 run c DWs into beat 1,
  then come k 3-DW TLPs of queue 4 and a 16-DW TLP of queue 7, whose fill stands 1, 2 or 3 DWs into
  a quad. All 40 pairs of c and k with c + 3k below 14 are sent for each lane, 120 flits in all,
  with queue 7 held. NP TLPs carry no data credits, so the partner never waits for room.

The three add about 8,000 cycles to ``burst`` and 1,900 to ``single_queue``.

The cases DLLP slots, Room after an UpdateFC and Data room behind a dedicated charge closed
survivors of earlier draws, and keep the numbers of those draws.

DLLP slots
~~~~~~~~~~

Two checks cover the order in which the credit return unit offers its pools:

* An UpdateFC that returns no credit must be offered at least 16 x ``UPDATE_TIMER`` cycles after
  the pool's last UpdateFC was offered, because only the refresh sends a pool with nothing
  waiting. The check runs in every run.
* ``registers`` ends with a core reset that takes a header threshold of 2, a data threshold of 4
  (the data credits of a dedicated P or Cpl pool) and two dedicated NP headers on VC1. With
  ``dllp_ready`` held low, five dedicated pools then reach the data threshold (one TLP of 4 data
  credits each), pool 4 reaches the header threshold (two MRd), and pools 1
  and 7 hold one MRd each past their timers. The first pool to fall due is already in the DLLP
  register when the slot opens, and one of the next four DLLPs must be due only by the timer.
  Pool 4 then gets nothing more, so it must stay silent until its refresh.

The phase and the core reset before it lengthen ``registers`` to 10,433 cycles.

Room after an UpdateFC
~~~~~~~~~~~~~~~~~~~~~~

The gate sums the room of each candidate three ways side by side: with the limit it holds, with
the UpdateFC of this cycle and with the next one. Mutant 4 inverts one carry of the second sum for
candidate 2. This changes the room for every operand value, by 16, 48 or 1,360 credits, but no
set of the earlier runs met an UpdateFC of its pool in that position with an outcome that the
change flips.

The case runs at the end of ``tx_gate`` with the partner's credit returns held:

* VC2 P (infinite header credits) is drained to 300 data credits of room.
* The partner sends an UpdateFC that repeats the current VC2 P limit, so the room stays 300.
* One set is presented 1 to 6 cycles after beat 0 of the flit that carries the DLLP: two candidates
  of no data and a third of 301 data credits, which must be refused because the shared P pool holds
  at most 8.
* The same six offsets follow with a third candidate of 300, which must be granted. The returns
  are released before each one and the pool is drained again.

Every set is checked against the reference, whichever sum the gate uses for it. The case adds about
1,000 cycles to ``tx_gate`` (10,731 in all). In the mutant bench of that sign-off run, rebuilt with
this testbench, ``tx_gate`` passes with no mutant and fails with mutant 4, which grants the third
candidate of 301 data credits (``tx_grant`` 0111 for the set of cycle 8,203, expected 0011).

Header credits in HdrFC
~~~~~~~~~~~~~~~~~~~~~~~

In ``tx_gate`` the partner gives VC3 NP and VC3 Cpl 60 header credits and 64 data credits. Its FC
DLLPs for VC3 NP and for the shared NP pool carry HdrScale and DataScale 01, and those for VC3 Cpl
carry 00. The gate must read HdrFC from bits [21:14] unscaled in both cases. At the end of the
run, with every granted credit back with the partner, 16 sets of four header-only candidates are
presented on each pool, and exactly 62 must be granted (60 dedicated and the 2 shared headers of
the class). Every set is also checked against the reference.

With HdrFC read from [23:16] in a scratch copy of the mended unpacker, the reference check fails
first (``tx_grant 0011 for the set of cycle 909 (valid 1111), expected 1111``), and with the error
limit lifted the count fails on both pools (``pool 10: 64 of 64 header-only candidates granted,
expected 62``).

Data room behind a dedicated charge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive side charges each chunk against the room that the chunks before it left in every
dedicated pool. Mutant 91 drops the data room left by a charge of the first start of a chunk to
the VC2 Cpl pool, so the next chunk charges against the room from before it. With one header
credit in a dedicated pool the first charge leaves no header room either way, and in
``egress_random`` (two header credits) no two charges of one pool met in consecutive chunks with
data that decides.

The case runs at the end of ``egress_random`` with seed 1, for every VC and twice, once all pools
of the VC and the three shared pools are free again as the partner sees them. For each class it
sends one flit:

* 0 or 6 DWs of 3-DW MRd on another VC, so that the pair falls on other slots of the chunk,
* a short TLP with data on the class's queue (MWr or CplD of 16 DWs and 4 data credits, CfgWr0 of
  one data credit),
* right behind it a TLP that needs one data credit more than the first left in the dedicated pool
  (MWr or CplD of 13 data credits against the 12 left of 16, FetchAdd of 2 against 1).

The partner charges the first to the dedicated pool and the second to the shared pool, and the
bench checks that it did. The block must charge both the same way, or the credits of the second
go back to the dedicated pool and the pool split at the end of the run fails. In the mutant bench
of that sign-off run, rebuilt with this testbench, ``egress_random`` with seed 1 passes with no
mutant on and fails with mutant 91. The case adds about 5,000 cycles to that run.

Two dedicated TLPs in one chunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit return unit records each dedicated TLP with its position among the TLPs of its queue,
and a release returns credits to the dedicated pool only for the records that it reaches. Mutant
29 of the current draw inverts bit 1 of the position of the second dedicated TLP of the VC2 Cpl
pool in one set. That TLP needs a second dedicated header in the pool, and the runs with two
headers in every pool (``egress_random`` and the end of ``ohc_ts``) did not catch it.

``registers`` ends with a core reset that gives VC2 Cpl two dedicated headers, while VC1 NP goes
back to one so that the advertised credits stay within 29,696 bytes. One beat then carries two
CplD of Length 8 on VC2 (2 data credits each), which the partner charges to the pool and which
fill it. Once both have left, the UpdateFC DLLPs must have returned 2 H 4 D to pool 8 and nothing
to the shared Cpl pool. The case adds about 800 cycles to ``registers``. With the mutation made
by hand in a scratch copy of ``fcm_credit_ret.sv``, the run fails there and again at the pool
split:

.. code-block:: text

    BENCH FAIL cycle 14818: two dedicated CplD of VC2 in one chunk: pool 8 returned 1 H 2 D and shared Cpl 1 H 2 D, expected 2 H 4 D and none
    BENCH FAIL cycle 16996: 2 pools moved at the round trip of the return rule

The mutant bench of the sign-off run fails ``registers`` with mutant 29 on the same two lines.

P counts within one chunk
~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator counts, for each TLP of a chunk, the P TLPs of its VC that come before it in the
chunk, and an NP or Cpl TLP waits until that many more P TLPs of its VC have left. Mutant 3 holds
at 1 the select of bit 0 of these counts (bit 0 of the VC0 count) in their increment. The case
follows our reading that a counted P of another VC then moves the VC0 count by one.

``ordering`` ends with two beats on VC0 that carry VC1 P TLPs as well:

* a VC1 P, an MRd and a Cpl of VC0. Nothing older of VC0 is outstanding, so the MRd and the Cpl
  must leave within 60 cycles.
* a VC0 P, two VC1 P and a Cpl of VC0, with the VC0 P queue stopped for 60 cycles. The Cpl must
  not leave before the P, which the scoreboard checks at every start of an NP or Cpl TLP.

The case adds about 200 cycles to ``ordering``.

The case passes, but it does not catch mutant 3 in the sign-off run above. A scratch copy of the
RTL in which bit 0 of the VC0 count took the incremented value at every segment failed
``ordering`` already after its random traffic (``bench: TLPs not delivered in 4000 cycles``), so
the sign-off's change is narrower than that reading, and we have not found the input that shows
it. The place stays open.

Survivors
~~~~~~~~~

We argue that three survivors change nothing that the ports can show under the rules of the
interface note. The arguments are readings of the RTL, not proofs:

* 95. The data limit and room of a dedicated pool are read only by the data test of its
  candidates, which the infinite flag bypasses, and by the change of limit that the next DLLP
  brings, which enters only candidates whose pool that DLLP loads, never an infinite one. Only a
  core reset clears the flag, and the InitFC1 after it loads limit and room again.
* 97. The read window of the unpacker holds no valid DW from the first edge of the reset on, so
  ``ck_valid`` is 0 once the allocator's reset has cleared ``ck_hold``, within three edges. The
  interface note requires 16 cycles of reset. By our reading a take in those cycles changes only
  registers that the same reset clears and bank quads that are written again before they become
  visible, but we have not rerun this reading against the revised buffer path.
* 12. The beat FIFO has 8 entries and writes only beats in sequence (``beat_ok``), from entry 0
  after every core reset, so entry k always holds beat k mod 4 and the flag of the stale entry
  equals that of the beat being written. The two differ only in the first pass after power-up,
  which carries no TLP because flow-control initialisation takes more than two flits, and after a
  beat out of sequence or a FIFO overflow, after which the stream is undefined until the next core
  reset.

Mutants 30 and 92 take the chunk one cycle earlier, in the cycle in which the link and descriptor
write of queue 5 is chosen. The write registers sample the queue's old pairs and masks at that
edge, so by our reading the same entry is written with the same contents, one cycle before the
pair state moves on, and only later timing changes. We have not shown that the egress cannot read
that entry in the cycle between, so this is an analysis and not a proof, and the places stay open
with 2, 15, 22, 90 and 94.

Scan shift simulation
---------------------

``make scan-sim`` (``scripts/scan_sim/``) flushes a pattern through every chain of a netlist,
``build/flow/final.v`` unless ``NETLIST`` names another. It reads the netlist and the kit's Liberty,
traces each chain from ``scan_in[i]`` through the SI pins and the inverting QN outputs, buffers and
inverters included, to ``scan_out[i]``, and fails when a chain is broken, mixes clocks, or leaves a
scan flop off every chain. Only the scan cone is simulated: the scan flops, the clock gates, and the
logic that reaches a scan input, a scan enable, a clock pin or a scan output. The cells are
Verilog models written from the Liberty functions. Every other pin is left open, so a flop that
captured its functional input during shift would put X on its chain.

Icarus shifts both clocks at 10 ns with ``scan_en`` and ``test_mode`` at 1 and both resets
released. Each chain gets a walking 0011 pattern and then its own LFSR sequence, for its length
plus 256 bits, and the bench compares every bit at ``scan_out`` with what was sent, allowing for the
chain's inversions. The check exits with 1 on a failure and with 2 when it cannot run.

``make scan-sim-selftest`` copies the netlist with the scan inputs of chains 3 and 5 swapped and
one flop of chain 9 taken out of shift, and must see the check fail on exactly those three chains.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - chains
     - time
   * - after the clock tree and setup repair (23b7f40)
     - PASS, no mismatch
     - 15 chains of 2,288 ``clk`` flops, one of 438 ``pclk`` flops; 34,758 scan flops, 2,544
       shift cycles
     - 379 s
   * - the same, spoiled by the selftest
     - FAIL on chains 3, 5 and 9 (selftest PASS)
     - as above
     - 365 s

It does not check capture, the scan enable's timing, or a chain under the delays of the layout,
since the simulation has none.

Four-state simulation
---------------------

``make xsim`` runs a short simulation of the final netlist (``NETLIST``, by default
``build/flow/final.v``) in Icarus Verilog and checks that no control output is unknown (X or Z)
once the resets have taken effect. Every flop and every macro word starts unknown, as Icarus
leaves them, so the run shows any control flop that the resets and the first cycles do not bring
to a value. The testbench is ``scripts/xsim/xsim_tb.sv`` and the runner ``scripts/xsim/run.sh``.

The run starts with ``rst_n`` and ``presetn`` low, ``clk`` at 1.176 ns, ``pclk`` at 10 ns and out of
phase with ``clk``, and ``scan_en`` and ``test_mode`` at 0. ``presetn`` rises after 8 ``pclk``
edges and ``rst_n`` after 100 ``clk`` edges, and the run goes on for 600 ``clk`` cycles after the
release. Once ``rx_ready`` is high there is a little traffic:

* an APB read of ``ID`` and one of ``CORE_STATUS``, which goes through the core handshake,
* one flit with a single MWr32 of one data DW, which leaves as one egress beat,
* one transmit candidate in every cycle, which is refused because the partner never initialises,
* ``dllp_ready`` high in one cycle of eight, and ``eg_ready`` always high.

Checked outputs
~~~~~~~~~~~~~~~

Outputs are sampled at the falling edge of their own clock. The framing fields describe a beat and
are therefore checked like ``eg_data``, only while ``eg_valid`` is high.

.. list-table::
   :header-rows: 1

   * - output
     - checked
     - value required while its reset is low
   * - ``rx_ready``, ``eg_valid``, ``dllp_valid``, ``tx_grant``
     - every ``clk`` cycle
     - 0
   * - ``eg_flush``
     - every ``clk`` cycle
     - 1
   * - ``eg_dw_valid``, ``eg_sot``, ``eg_eot``, ``eg_vc``, ``eg_type``
     - every ``clk`` cycle with ``eg_valid`` high
     -
   * - ``apb_pready``, ``apb_pslverr``
     - every ``pclk`` cycle
     - 0

``eg_data``, ``dllp_data`` and ``apb_prdata`` are data qualified by ``eg_valid``, ``dllp_valid`` and
``apb_pready``, and may be unknown at other times. ``scan_out`` carries the last flop of each chain
and is a data output in functional mode. None of them is checked.

The reset synchroniser takes the low ``rst_n`` at the first and second ``clk`` edge, and the
synchronous reset is applied at the third. Every control output is required to be known from the
third edge of its clock (``clk`` for the core outputs, ``pclk`` for the APB outputs) to the end of
the run, so the check covers the reset, its release, the configuration load and the traffic.
After the release ``rx_ready`` must rise within 600 cycles and stay high, and ``eg_flush`` must
fall and stay low. The testbench prints every unknown sample with its edge (up to 20 for each
output), a table of how many samples of each output were checked and from which edge they were
known, and ``XSIM PASS`` or ``XSIM FAIL``. The runner exits with 1 on a failure and with 2 when the
netlist, a model or a tool is missing, the compile fails or the run exceeds ``XSIM_TIMEOUT``
(1,800 s).

Cell and macro models
~~~~~~~~~~~~~~~~~~~~~

The runner builds ``build/xsim/cells.v`` from the kit's Verilog models of the standard cells. The
kit has only the RVT names, so each cell is repeated under its LVT and SLVT names, and the UDPs that
every kit file repeats are kept once. The scan flops (``SDFHx*``) and the clock gate (``ICGx*``)
are used as the kit models them, which is pessimistic. A flop clocked by an unknown gated clock
becomes unknown unless its data equals its old value. The macros use our own models from
``tb/models``.

The models have no delay, while a buffered clock or a clock gate reaches its flops a few delta
cycles after the unbuffered ones. The runner therefore gives every flop a clock-to-output delay of
10 ps. Without it a flop behind six clock buffers and a clock gate captures the value that its
neighbour on the bare clock takes at the same edge, as a two-flop case in Icarus shows. The netlist
is simulated without SDF, so timing does not take part.

Icarus Verilog 13 does not elaborate the RTL. It rejects variable indices into multi-dimensional
packed arrays in ``fcm_unpack`` and ``fcm_alloc`` inside procedural loops, so the check runs only
on netlists.

Results
~~~~~~~

The final netlist does not exist yet. We ran the check on the netlist written after the clock tree
and setup repair of the frozen RTL (``make xsim NETLIST=...``, runs, First pass), and earlier on the
placed netlist of the development build (34,623 scan flops, 400 clock gates, 18 macros) and on the synthesized netlist, both at
``HDR_SLOTS`` = 4.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - control outputs known from
     - ``rx_ready`` after release
     - compile
     - run (700 cycles)
   * - placed
     - PASS, 0 unknown samples
     - third edge of each clock
     - 30 cycles
     - 57 s
     - 97 s
   * - synthesized
     - PASS, 0 unknown samples
     - third edge of each clock
     - 30 cycles
     - 35 s
     - 62 s
   * - after the clock tree and setup repair (23b7f40)
     - PASS, 0 unknown samples
     - third edge of each clock
     - not recorded
     - not recorded
     - 103 s in all

The one egress beat came out at ``clk`` edge 162 with ``eg_dw_valid`` 000Fh, ``eg_sot`` 0001h,
``eg_eot`` 0008h, VC 0 and class P, as sent.

Selftest
~~~~~~~~

``make xsim-selftest`` must see the check fail on two bad inputs, each run for 100 cycles after
the release. A run that cannot start does not count as a failure.

* ``scripts/xsim/cut_reset.py`` copies the netlist to ``build/xsim/cut`` and follows ``tx_grant[0]``
  back through its buffers to the flop that drives it. That flop then takes its own output back,
  as if it had no reset. The run must report ``tx_grant`` unknown.
* The intact netlist runs with ``+no_core_reset``, so ``rst_n`` never falls. The run must report
  ``rx_ready`` unknown.

On the placed netlist both were reported from ``clk`` edge 3. The cut flop gave 198 unknown
samples of ``tx_grant`` and 97 wrong reset values. Without ``rst_n``, ``rx_ready``, ``eg_valid`` and
``dllp_valid`` stayed unknown to the end. The selftest took 3 min 51 s.

What it does not check
~~~~~~~~~~~~~~~~~~~~~~

* Scan shift and test mode, and the reset path through ``test_mode``.
* A reset of one domain alone and a reset in mid-traffic, which the testbench runs on the RTL.
* Unknown values that come from timing, such as a setup or hold violation or a metastable
  synchroniser, because the netlist runs with no delays.
* The data outputs, and the content of the egress beat beyond the one flit above.
* Unknown state that only a long run or heavier traffic would reach, for example a queue or credit
  pool that this run never touches.

Saltbush-FCM design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. They worked concrete cases through it and reported the faults that they could show (R1 to
R13). A second review of the interface and the specification added R14 to R18. R19 came out of
the credit derivation in the specification, and R20 and R21 out of the message model. Every fix
below is written into the specification or the interface note.

Revision 2 moved line assembly into the banks. It was reviewed in the same way, against the
requirements and the revised plan, and S1 to S5 are its faults. S6 came out of the pipeline
model of Revision 2. The Revision 2 buffer path is now in the RTL. It departs from the plan in
three points that have not had a review of their own: writes take the quad ports first and the
egress picks around them, each port has two write registers and each vector a retry register in
place of write queues, and each NP and Cpl queue has four barrier entries filled by two groups a
chunk. Two later changes came from defects shown at the ports and have not had a review of
their own either: flow control is initialised for each VC on its own, and the return rule times
a dedicated UpdateFC from the cycle in which a TLP's first beat is taken, so chunks stop before
a beat from which an UpdateFC applies. Runs marked planned do not exist yet.

The last column names the testbench run (``+test=``) or the placed run in ``runs/`` that
exercises the case. It does not claim a result.

.. list-table::
   :header-rows: 1
   :widths: 5 38 10 32 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - 3-DW TLPs, each in a different queue from the one before, give six runs a beat. With
       header slots per beat at ``HDR_SLOTS`` = 5 a flit takes 7 cycles against 6.8, and the
       beat FIFO overflows because rx has no backpressure.
     - serious
     - Slots are pooled over a two-beat window: up to ``HDR_SLOTS`` starts and 16 DWs a cycle
       wherever they fall, with ``HDR_SLOTS`` + 1 runs to the allocator. A flit then takes 4
       cycles.
     - ``line_rate``, ``workload``
   * - R2
     - E0 picks an open line in the cycle in which A2 closes it. By E1 the assembly register
       holds the next line and the closed one is only in the write queue, so the beat carries
       the wrong data.
     - serious
     - E0 skips a queue whose head line closes in the same cycle. A closed line is eligible once
       written.
     - ``single_queue``
   * - R3
     - ``eg_ready`` falls for one cycle with four beats in flight. The data of the third read has
       nowhere to go, and the macro output is lost a cycle later.
     - serious
     - A 4-entry output FIFO, and the arbiter picks only when its free entries cover the beats
       in flight. The latency is defined with ``eg_ready`` high and the FIFO empty.
     - ``egress_random``
   * - R4
     - Grants come three cycles after the set. Presenting the same set again double-charges,
       presenting the next set grants past a refusal, and waiting caps the gate at 1.33 grants a
       cycle.
     - serious
     - Window rule: a new set every cycle, grants at *t* + 3 answer the set of *t*, a refusal
       refuses the next three sets in full, and the neighbour presents again from the refused
       candidate.
     - ``tx_gate``
   * - R5
     - Dedicated VC0 P of 3 H and 8 D, shared of 2 H and 8 D, candidates (1, 6), (1, 4), (1, 2).
       One at a time they go dedicated, shared, dedicated, but masked prefix sums send the third
       to shared, so our counts drift from the partner's.
     - moderate
     - Both gates charge in order, dedicated if header and data both fit, else shared, else
       refuse that candidate and every later one. No split between pools.
     - ``tx_gate``
   * - R6
     - Reading the link entry in E1 makes a single queue wait three cycles at every pair
       boundary, 8.0 DWs a cycle against 8.7 arriving, so one queue never drains a backlog.
     - moderate
     - The link entry is read when the egress enters a pair.
     - ``single_queue``
   * - R7
     - Minimum TLPs over 12 queues close 12 lines within about three cycles, with 12 line, link
       and descriptor writes, and a pair's masks can be overwritten before the egress reads
       them.
     - moderate
     - Odd queues start pairs in the other bank, the write queue, write buffers and free list
       are sized for the burst, masks stay with the queue until the egress leaves the pair, and
       egress reads win the bank port.
     - ``burst``
   * - R8
     - Every queue with a partly sent head pair and a 4-byte tail pair: 31,232 bytes of credits
       need 261 pairs of the 256. Returning credits only at pair release instead deadlocks 8 MRd
       on a class whose shared pool is taken.
     - serious
     - Credits return per TLP when its last DW leaves, and the advertised credits fit in
       32,768 - 12 x 256 = 29,696 bytes.
     - ``burst``
   * - R9
     - VC0 receives N1, P1, N2. A beat of the NP line carries N1 and N2, so N2 passes P1.
     - serious
     - Per-VC P counts with barrier FIFOs on the NP and Cpl queues, no passing on RO or IDO, a
       beat stops before a waiting TLP, and ``eg_stop`` holds one queue.
     - ``ordering``
   * - R10
     - A TLP with a trailer is sized wrongly and misframes the rest of the stream.
     - moderate
     - The size decode includes TS, and a header credit covers the largest header with OHC and
       trailer (76 bytes).
     - ``ohc_ts``
   * - R11
     - A core reset alone in mid-traffic loses the beats in reset, and the partner, still in
       DL_Active, ignores our new InitFC and sees about 1,160 spare header credits.
     - serious
     - A core reset is a link reset: ``rx_ready`` low in reset, FC initialisation restarts on
       both sides, and grants wait for the partner's initialisation.
     - ``core_reset``
   * - R12
     - A toggle handshake across a reset of one side repeats the last access or never answers
       the first one, and ``apb_pready`` hangs.
     - serious
     - Four-phase level handshake idle at reset, synchronised core-reset status, and
       ``apb_pslverr`` for a core access during a core reset.
     - ``apb_reset``, ``core_reset``
   * - R13
     - The transmit loop as first planned (select, masked sums, compare, shared sums, compare,
       grant, update) is about 1,850 ps at SS against about 1,060.
     - serious
     - Candidate-only sums for every outcome of the earlier candidates in C1, so the loop holds
       only compares, selects and the update (about 700 ps).
     - placed timing at SS in ``runs/``, ``tx_gate`` for function
   * - R14
     - The partner's InitFC2 for a VC is lost. It has finished its own initialisation and sends
       no more, so the transmit gate refuses that VC forever.
     - serious
     - FC_INIT2 ends on an InitFC2, an UpdateFC or a received TLP for that VC.
     - ``core_reset``
   * - R15
     - A core reset in mid-TLP leaves a truncated TLP in the switch core, which joins it to the
       next TLP of the queue.
     - serious
     - ``eg_flush`` is held high in reset, and the switch core discards every unfinished TLP of
       the port.
     - ``core_reset``
   * - R16
     - An APB reset alone restores ``TC_MAP`` under live traffic, so TLPs in flight change queue
       and their credits return to the wrong pools.
     - serious
     - The active TC map and partition sizes live in the core and are loaded only at the
       release of the core reset.
     - ``apb_reset``
   * - R17
     - The core samples the partition sizes while an APB write changes them and advertises a
       mix of old and new values.
     - serious
     - Configuration snapshot: the APB side freezes its copy until the core has loaded it, and
       InitFC starts only after the load.
     - ``apb_reset``
   * - R18
     - ``eg_stop[q]`` rises with beats of *q* already picked. If the switch core has no room for
       them the port deadlocks.
     - moderate
     - At most 8 further beats of the queue after the stop is sampled (4 in the pipeline, 4 in
       the output FIFO), so the switch core raises ``eg_stop`` while it has room for 8.
     - ``egress_random``
   * - R19
     - Minimum TLPs over all 12 queues with one round robin over the 15 pools. The dedicated
       pools fall due on their timers together and hold the shared pools off for 12 DLLPs
       (82 cycles). Covering that gap takes 184 shared header credits a class, which no split
       within 29,696 bytes allows, so the partner runs dry and pads flits with NOPs.
     - serious
     - Pools due by threshold are served first, and a pool due only by its timer takes at most
       every fourth DLLP. The dedicated pools stay at one header credit.
     - ``workload``
   * - R20
     - We charge received TLPs by our newest limits while an UpdateFC is still on its way. The
       partner goes shared where we went dedicated and later the reverse, and a VC loses
       dedicated data credits for good.
     - serious
     - A mirror of each partner dedicated limit that takes our UpdateFC one fixed round trip
       late, charging by the mirror, and return to the pool charged.
     - message model (``make model``), ``workload``
   * - R21
     - The partner misses our InitFC2 DLLPs. We have seen its own and stop sending them, and with
       nothing owed we send no UpdateFC either, so the partner stays in FC_INIT2.
     - moderate
     - Every pool is refreshed by an UpdateFC at least every 16 x ``UPDATE_TIMER`` cycles, also
       with nothing owed.
     - message model (``make model``), ``core_reset``
   * - R22
     - The block leaves its InitFC1 or InitFC2 round as soon as the partner is ready. The NP and
       Cpl shared pools come last in the round and are then never advertised, and with a fast
       partner line rate falls below 1%.
     - serious
     - Every round of 15 DLLPs is finished before the phase changes.
     - ``workload``, ``core_reset``
   * - R23
     - ``rst_n`` low for a single cycle in mid-traffic. The units leave reset on different
       edges, a stale chunk reaches the cleared allocator, and its free-pair prefetch assertion
       fails.
     - moderate
     - The interface note requires ``rst_n`` low for at least 16 cycles. The RTL is unchanged.
     - none: every bench reset is 20 cycles or longer
   * - S1
     - One queue receives 3-DW TLPs back to back and the egress keeps up. E0 picks the three DWs
       of the open quad in the cycle in which A2 completes that quad with the next TLP. By E1 the
       open quad register holds the next quad and the picked one is still in a write queue, so
       the beat carries the wrong DWs.
     - serious
     - E1 takes the picked quad from wherever it is in that cycle, the write queue entry in this
       case, or E0 skips the queue for that cycle. The beat always carries the DWs that E0
       picked.
     - model ``bp_quads`` and ``bp_skip`` (both forms), ``bp_no_s1`` fails without the rule;
       bench ``single_queue`` (the RTL copies the open quad at the pick)
   * - S2
     - A queue takes a pair and the egress enters it while it is still filling, so the egress
       reads a link entry that the queue has not written (the previous owner's, or unknown after
       reset) and later follows it into another queue's lines.
     - serious
     - While the egress is in a queue's tail pair, the next pair comes from the allocator when
       it takes it, also in the same cycle. The link macro is read only for a pair that the
       queue had left before the egress entered it.
     - model ``bp_quads``, ``bp_no_s2`` fails without the rule; bench ``single_queue`` and
       ``core_reset``
   * - S3
     - Six 16-DW shifters, a 6 x 512 A1 register, the open quads and two-deep write queues
       leave about 2,400 of the allocator's 22,000 cells for the rest of it, and the data path
       alone holds about 12,300 of 15,000 flops.
     - serious
     - A1 rotates each run by its fill modulo 4 only, A2 steers whole quads by index. Budgets
       restated (allocator 26,000 cells, design about 85,000, at most 18,000 flops), each unit
       checked by its own synthesis.
     - ``make unit`` of each revised unit against the budget table (specification, Cells and
       area): not met, the buffer path is more than twice its budget
   * - S4
     - 3-DW TLPs to queues 0 to 11 in turn fill every queue in step, so six quads reach one port
       of each bank within 2.4 cycles and A2 falls to about 81% of line rate. Holding the odd
       queues by ``eg_stop`` also lets the egress read one bank for six cycles in a row.
     - serious
     - Quad skew, skew(*q*) = (*q* div 2) mod 4, undone in E3. E0 picks no read of a bank while
       one of its write queues holds at least the threshold. Write queue depth and threshold
       from the pipeline model and a traffic simulation, and an assertion that the beat FIFO
       never overflows.
     - model ``bp_quads`` and ``bp_skew``; ``bp_threshold_full``, ``bp_no_threshold`` and
       ``bp_depth_one`` overflow; bench ``line_rate`` with 3-DW TLPs in queue order,
       ``bp_read_run_threshold`` and the beat FIFO assertion planned
   * - S5
     - One chunk holds five posted VC0 TLPs while the reserved region is nearly full. The serial
       dedicated-or-shared choice over five TLPs does not fit a cycle (about 1,850 ps for four,
       against about 1,060), and two cycles a chunk give 2.5 TLPs a cycle against 2.9.
     - serious
     - A receive-side charge stage ahead of A0 forms candidate-only sums for every outcome of the
       earlier TLPs, so A0 keeps compares, selects and the update.
     - placed timing of the receive charge at SS, planned; ``line_rate``
   * - S6
     - Every queue is filled so that one more 3-DW TLP completes a quad on the same port of one
       bank (the skew does not prevent it), then one flit sends those twelve TLPs. Twelve quads
       reach one write queue within three cycles while reads picked earlier hold the bank for
       two, so a two-deep queue overflows and ``rx_ready`` cannot hold the input. At the model's
       size the same happens with three queues and a depth of two.
     - serious
     - A1 can stall: a quad whose write register is taken waits in its vector's retry register,
       a second one holds the chunk through ``ck_hold``, and the beat FIFO has eight entries.
       The number of held cycles in a row is not bounded by the design, only measured.
     - model ``bp_skew_depth_two`` (overflow at model size); bench ``workload``, ``burst`` and
       the beat FIFO assertion; bench ``bp_port_burst`` planned

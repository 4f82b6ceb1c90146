Saltbush-FCM specification
==========================

Saltbush-FCM is the receive buffer and shared flow-control credit manager of one PCIe 6.0
flit-mode x4 port. It is one flat level, ``saltbush_fcm``, on ASAP7 with 18 SRAM macros and
one 850 MHz core clock. The unpacker cuts the received TLP stream into chunks of up to 16 DWs.
The allocator rotates each run of a chunk to its queue's fill within a quad, completes quads
against the queue's open-quad register and writes every complete quad once to two interleaved
banks, so a queue's open line lives in the banks and only its open quad in registers. The egress
reader picks among the 12 queues in round robin under the PCIe ordering rule and reads a line
from the banks together with the picked queue's open quad. The credit return unit advertises
the freed space to the link partner, and the transmit credit gate grants the port's own TLPs
against the partner's credits.

The behaviour at the ports and registers is specified in the interface note (Saltbush-FCM
interface) and is not repeated here.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - stages
     - job
   * - flit unpacker
     - ``fcm_unpack``
     - U0 to U2
     - rx register, DLLP decode, beat FIFO of TLP DWs, size decode, start chain
   * - buffer allocator
     - ``fcm_alloc``
     - A0 to A3
     - queue choice, ordering barriers, pair allocation, rotate, merge, bank write
   * - egress reader
     - ``fcm_egress``
     - E0 to E3
     - arbiter, bank and open-quad read, output FIFO, credit and pair release
   * - credit return unit
     - ``fcm_credit_ret``
     -
     - receive-side pools, InitFC and UpdateFC DLLPs
   * - transmit credit gate
     - ``fcm_tx_gate``
     - C0 to C2
     - partner's limits, in-order grants, partner FC initialisation
   * - register blocks
     - ``fcm_apb_regs`` (``pclk``), ``fcm_core_regs`` (``clk``)
     -
     - register map, handshake, configuration snapshot, counters
   * - wrappers
     - ``fcm_line_bank``, ``fcm_sram_256x34``, ``fcm_clock_gate``, ``fcm_sync``,
       ``fcm_reset_sync``
     -
     - every macro, clock gate and synchroniser

Each stage ends in a register. The stages are listed below in the order in which a TLP passes
them.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - U0
     - rx input register, DLLP of beat 3 decoded from the ports into its own register
   * - U1
     - DLLP decode registered, beat written to the beat FIFO (beat 3 keeps only its 11 TLP
       DWs), size, class, TC and data credits decoded at every DW position
   * - U2
     - start chain over a two-beat window at the FIFO head, chunk register
   * - A0
     - queue from ``cfg_tc_map`` and class, queue position of every segment, pairs taken from
       the pool, start masks, ordering groups, and for every complete quad its bank, port and
       address
   * - A1
     - each segment rotated by its fill modulo 4 into one of two 20-DW vectors, the lanes below
       a segment's start lane filled from the queue's earlier DWs, complete quads placed in the
       write registers of their ports, open quads loaded when the chunk leaves
   * - A2
     - quad write from the write registers, one a port and cycle
   * - E0
     - arbiter pick over the visible DWs of each queue, beat end, the picked queue's open quad
       copied
   * - E1
     - bank address and quad enables of the beat, link and descriptor read of a pair entered
   * - E2
     - SRAM read, bank select, quad unskew and open-quad insert, read register
   * - E3
     - beat formatting into the output FIFO, whose head is the output register
   * - C0
     - candidate register with each candidate's pool decode
   * - C1
     - candidate-only demand sums for every outcome of the earlier candidates, each
       candidate's pool room, and the pools that the FC DLLP of the C2 cycle loads
   * - C2
     - compare, grant select and room update in one cycle

A chunk holds at most ``HDR_SLOTS`` TLP starts and at most 16 DWs, taken wherever they fall in
the window. NOPs take no slot, and a NOP run ends the chunk. A run is the DWs of consecutive
TLPs of one queue in a chunk. A chunk therefore has at most ``HDR_SLOTS`` + 1 runs, and the
allocator takes all of them in one cycle. ``HDR_SLOTS`` is 5.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All core units run on ``clk`` with ``rst``, the synchronised core reset, active high and used
as a synchronous reset. The chunk and the decoded DLLPs are register outputs. Queue *q* is
3 x VC + class (P 0, NP 1, Cpl 2).

.. list-table:: Unpacker to allocator, one chunk per cycle
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ck_valid``
     - 1
     - a chunk is presented
   * - ``ck_data``
     - 512
     - DW *k* at [32k+31:32k], DW 0 oldest, TLP DWs only
   * - ``ck_count``
     - 5
     - DWs in the chunk, 1 to 16, at positions 0 to ``ck_count`` - 1
   * - ``ck_sot``, ``ck_eot``
     - 16 each
     - DW *k* is the first or last DW of a TLP
   * - ``ck_slot_valid``
     - ``HDR_SLOTS``
     - slot *s* holds the *s*-th TLP start of the chunk
   * - ``ck_slot_pos``
     - 4 per slot
     - DW position of that start
   * - ``ck_slot_cls``, ``ck_slot_tc``
     - 2, 3 per slot
     - class and TC from the TLP's DW0
   * - ``ck_slot_data_cr``
     - 9 per slot
     - data credits, 0 to 256
   * - ``ck_hold``
     - 1
     - from the allocator, a few gates after its registers: keep the chunk of this cycle for the next
   * - ``ck_time``
     - 8
     - count of the cycle in which the chunk's first beat was taken (Return rule)
   * - ``rx_front_time``
     - 8
     - count of the oldest beat still in the unpacker, or of the current cycle when it holds none

DWs before the first start of a chunk continue the TLP of the previous chunk.

The allocator takes the chunk in every cycle in which ``ck_valid`` is high and ``ck_hold`` is
low. In a cycle with ``ck_hold`` high the chunk register keeps its contents, so every ``ck_*``
signal, ``ck_valid`` included, is the same in the next cycle, and the start chain takes nothing
from the beat FIFO. The FIFO goes on taking beats from the receive port. A hold in a cycle
without a chunk keeps ``ck_valid`` low. The allocator holds while its skid register holds a
chunk that A1 could not take, while its pool has fewer free pairs than a chunk can need, and while
a queue that could cross into a new pair still has its last link unwritten. Each of these is a
register or a compare of registers. The beat FIFO of eight entries absorbs the holds that the
testbench's traffic produces (Beat FIFO depth). ``ck_valid`` and ``ck_slot_valid``
load in every cycle without a hold. The other ``ck_*`` signals load only when a chunk follows,
so while ``ck_valid`` is low they keep the last chunk and carry no meaning.

.. list-table:: Decoded flow-control DLLPs
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``fc_valid``
     - 1
     - one-cycle pulse per decoded InitFC or UpdateFC
   * - ``fc_kind``
     - 2
     - 1 InitFC1, 2 InitFC2, 3 UpdateFC
   * - ``fc_cls``, ``fc_shared``, ``fc_vc``
     - 2, 1, 2
     - pool of the DLLP
   * - ``fc_hdr``, ``fc_data``
     - 8, 12
     - HdrFC and DataFC
   * - ``fc_next_*``
     - as above
     - the same decode registered from the receive ports, one cycle ahead of ``fc_*``

A beat 3 taken at edge *u* is in the U0 register at edge *u*, its DLLP decode is registered at
edge *u* + 1, and ``fc_valid`` is high for the one cycle between edges *u* + 1 and *u* + 2.
Other DLLP types, VCs 4 to 7 and shared DLLPs with nonzero VC bits give no pulse.

The ``fc_next_*`` signals are registered at the edge that takes the beat into U0. Their valid
bit is worked out from ``rx_valid``, ``rx_beat`` and the beat sequence state that the same edge
writes, so it equals the decode of the U0 register. They go only to the transmit gate, which
registers its own copy of them, which must equal ``fc_*``, and uses ``fc_next_*`` in C1 to
prepare the compares of the following cycle.

.. list-table:: Received TLPs, released credits and events
   :header-rows: 1

   * - signal
     - width
     - from
     - meaning
   * - ``rx_tlp_valid``
     - ``HDR_SLOTS``
     - allocator
     - one pulse per received TLP, slot order is arrival order
   * - ``rx_tlp_vc``, ``rx_tlp_cls``, ``rx_tlp_data_cr``
     - 2, 2, 9 per slot
     - allocator
     - VC, class and data credits of that TLP
   * - ``rx_tlp_time_valid``, ``rx_tlp_time``
     - 1, 8
     - allocator
     - a chunk was taken, with or without TLPs, and its ``ck_time``
   * - ``fc_time``, ``fc_apply``
     - 8, 1
     - credit return
     - the cycle count that dates beats, and an UpdateFC in flight reaching its apply time in this
       cycle
   * - ``rel_valid``
     - 1
     - egress
     - an egress beat with TLP ends was taken
   * - ``rel_vc``, ``rel_cls``
     - 2, 2
     - egress
     - queue of the beat
   * - ``rel_hdr``, ``rel_data``
     - 3, 11
     - egress
     - TLPs that ended in the beat (0 to 6) and the sum of their data credits
   * - ``partner_init1``, ``partner_started``, ``partner_done``
     - 4, 4, 4
     - transmit gate
     - partner's limits of P, NP and Cpl recorded, of some pool recorded, and FC initialisation
       complete, per VC
   * - ``own_init_done``
     - 1
     - credit return
     - our FC initialisation of VC 0 complete
   * - ``grant_event``, ``grant_vc``
     - 4, 2 per candidate
     - transmit gate
     - granted candidates, for the counters
   * - ``dllp_sent``
     - 1
     - credit return
     - a DLLP was taken
   * - ``err_beat_seq``, ``err_fifo_overflow``, ``err_credit_overflow``
     - 1 each
     - unpacker, credit return
     - error pulses for ``RX_ERRORS``

Every received TLP appears on ``rx_tlp_*`` before its credits can be released on ``rel_*``.

.. list-table:: Register handshake and configuration
   :header-rows: 1

   * - signal
     - width
     - domain
     - meaning
   * - ``reg_req``
     - 1
     - ``pclk``
     - four-phase request level
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 8, 32
     - ``pclk``
     - held while ``reg_req`` is high (``reg_addr`` is ``apb_paddr[9:2]`` - 40h)
   * - ``reg_ack``
     - 1
     - ``clk``
     - four-phase answer level
   * - ``reg_rdata``, ``reg_err``
     - 32, 1
     - ``clk``
     - held while ``reg_ack`` is high
   * - ``core_in_reset``
     - 1
     - ``clk``
     - core in reset or configuration not yet loaded
   * - ``cfg_req``
     - 1
     - ``clk``
     - the core asks for the configuration
   * - ``cfg_ack``
     - 1
     - ``pclk``
     - the configuration words are frozen
   * - ``apb_tc_map``, ``apb_ded_*``, ``apb_shared_*``, ``apb_update_*``
     - 16, 12 x 20, 3 x 20, 20, 16
     - ``pclk``
     - configuration words, held while ``cfg_ack`` is high
   * - ``cfg_loaded``
     - 1
     - ``clk``
     - the core has loaded its copy
   * - ``cfg_tc_map``, ``cfg_ded_*``, ``cfg_shared_*``, ``cfg_update_*``
     - as above
     - ``clk``
     - the core's loaded copy, used by every core unit

Coding rules
------------

The RTL is read by three tools (Verilator for the testbench, Yosys through ``read_slang`` for
synthesis and for the mutants check, Icarus for the four-state run), and it must mean the same
hardware to each of them.

* Every core flop takes ``rst`` as a synchronous reset, because the kit's scan flops have no
  reset pin. Macros, clock gates and synchronisers are used only through their wrappers.
* A size cast is never used directly as a select index. A cast keeps the signedness of its
  operand (IEEE 1800-2017, 6.24.1), so ``4'(p - 1)`` with an ``int`` *p* is a signed value, and
  Yosys selects nothing for the values 8 to 15 while Verilator wraps them as unsigned. An earlier
  allocator rotated its runs with ``step[4'(p - (1 << s))]`` and passed the testbench in
  Verilator but failed it as Yosys reads it. Such an index is assigned to an unsigned variable
  of its width first. ``scripts/check_size_cast_index.sh`` finds every such select in CI, and
  ``tests/cases/size_cast_index.sv`` is the case that it must reject.

Memories
--------

Line banks
~~~~~~~~~~

The 32 KB buffer is 512 lines of 64 bytes in two interleaved banks. Line *L* is in bank L[0]
at address L[8:1]. The withdrawn 256x128 shape is replaced by eight ``fakeram_256x64`` side by
side in each bank, and a bank is still 512 bits by 256 words.

.. list-table::
   :header-rows: 1

   * - item
     - withdrawn banking
     - new banking
   * - macros per bank
     - 4 x 256x128
     - 8 x ``fakeram_256x64``
   * - column *j* holds
     - DWs 4j to 4j+3
     - DWs 2j and 2j+1
   * - capacity
     - 2 x 256 x 512 bits
     - 2 x 256 x 512 bits
   * - interleave
     - bank L[0], address L[8:1]
     - unchanged
   * - read latency
     - one cycle
     - one cycle
   * - data macro area (um2)
     - 8 x 16.72 x 84 = 11,235.84
     - 16 x 16.72 x 42 = 11,235.84

``fcm_line_bank`` has one clock enable, write enable and address per quad (four a bank). Quad
*j* of a bank is data columns 2j and 2j+1 of the new banking and array *j* of the withdrawn one,
so the two bankings behave the same cycle for cycle. A quad is written whole, once, when it is
complete, so no partial quad reaches the bank. Quad *k* of a line of queue *q* is stored at bank
quad (k + skew(q)) mod 4, with skew(q) = (q div 2) mod 4, and E2 undoes the skew.

Writes take a quad port first. Each port has two write registers, A loaded from vector 0 and B
from vector 1 of A1, and writes one of them a cycle, the one that has waited. E0 picks no beat
that needs a port written in its read cycle, and a read enables only the quads of its beat.

The flow builds its macro list from the kit with ``fakeram_256x128`` removed. An instance of the
withdrawn shape then has no view and fails. A behavioural model of the withdrawn banking (four
256x128 arrays a bank, no kit macro) has the module name ``fcm_line_bank`` and stays with the
testbench, where the same bench runs on both bankings. Simulation uses our own models of
``fakeram_256x64`` and ``fakeram7_256x34``, because the kit's model ORs a write into the old
word and drives X while not enabled.

Link and descriptor macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

A queue allocates a pair of lines at a time. Pair *i* is lines 2i and 2i+1, one in each bank.
Even queues fill line 2i first and odd queues line 2i+1 first, to spread the line closes of
queues running in lockstep over both banks. Each 256x34 macro has one entry per pair.

.. list-table::
   :header-rows: 1

   * - macro
     - entry *i*
     - bits
     - written
     - read
   * - link (``u_link_ram``)
     - next pair of the queue
     - 8
     - after the queue has taken its next pair
     - when the egress enters the pair before *i*, for an older pair
   * - descriptor (``u_desc_ram``)
     - TLP start mask of the pair, whether its last DW ends a TLP, whether DW 15 does
     - 32 + 1 + 1
     - with the link
     - with the link

Per-queue state
~~~~~~~~~~~~~~~

A queue fills its pair to the end before it takes the next one, which comes from a pool of 16
free pairs refilled one a cycle from the free map through a staging register. The allocator keeps for each queue its tail
pair and fill, its previous pair, the start mask of both, whether the last DW received ends a
TLP, the open quad (up to 3 DWs in their lanes) and the visible pair and fill. The link and
descriptor entries of the previous pair are written once the queue has moved on, one queue a
cycle, and a chunk in which a queue would cross again waits for that queue's write.

The visible fill of a queue moves when every quad of a chunk has been written, in chunk order.
While a chunk's quads are being written the open quad register is already ahead, so E0 then
reads only the whole quads of the visible fill. E0 copies the picked queue's open quad at the
pick, so the beat carries the DWs that E0 saw (S1).

The egress keeps for each queue its head pair and position, and the start masks and next pair of
the head pair and of the pair after it. For the allocator's tail and previous pairs these come
from the allocator's view, and the egress copies them while the pair is the previous one. An
older pair is read from the link and descriptor macros when the egress enters the pair before
it, so a queue drained alone crosses pair boundaries without a gap (R6). While the egress is in
the tail pair, the next pair comes from the allocator when the queue takes it (S2).

Ordering and credits
--------------------

Ordering
~~~~~~~~

P TLPs never wait. Each VC counts its P TLPs received and sent. An NP or Cpl TLP records the
received count of its VC as a barrier when it arrives, and the arbiter sends it only when the
sent count has reached the barrier, that is when every older P TLP of the VC has left in full.
Each NP and Cpl queue keeps four barriers. The TLPs of a queue in one chunk form at most two
groups, those with as many P TLPs of the VC before them in the chunk as the queue's first, and
the rest, which take the count before the last of them. A group whose count equals the last
entry's joins it. When the FIFO is full, a new group is merged into the last entry, which can
only delay a TLP. A beat may start the TLPs of every leading entry whose barrier is met. The sum
of those starts is registered, and E0 takes off the starts of the two picks that the counts have
not yet seen, because a pick is taken off the counts from E1; the count that E0 uses is never
above the true one, and a P TLP sent or a group pushed in the meantime only shows a cycle later. Relaxed Ordering and ID-Based Ordering are not used to pass. A beat stops
before the first TLP that must wait, and ``eg_stop[q]`` holds one queue while the others flow.

Charging rule
~~~~~~~~~~~~~

Both gates charge in order. A TLP, received or granted, takes its header and data credits from
the dedicated pool of its VC and class if both fit in what the TLPs before it left there, else
from the shared pool of its class if both fit there. Credits are never split between pools.

* At the transmit gate a candidate that fits in neither pool is refused, together with every
  later candidate of its set.
* At the receive side a dedicated pool is checked against our mirror of the limit that the
  partner holds for it (see Return rule), and the shared pool against the newest limit that we
  have offered for it, in both cases minus the credits charged since reset. A TLP that fits in
  neither pool is beyond the advertised credits. It is flagged in ``RX_ERRORS`` and charged to
  the shared pool.

Return rule
~~~~~~~~~~~

The partner charges a dedicated pool by the limit in the last UpdateFC that it has received. We
cannot see which one that was, so the receive side keeps a mirror of it that follows our own
UpdateFC DLLPs one fixed round trip late. The protocol models (Saltbush-FCM protocol models)
settled the rule below. It passes their checks of overflow, dedicated credits, order and
deadlock, where charging by our newest limit, returning always to the dedicated pool and
returning to the dedicated pool first all fail.

#. Each of the 12 dedicated pools keeps a mirror of the partner's header and data limits. A
   received TLP is charged to its dedicated pool if header and data both fit the mirror, else
   to the shared pool of its class, never split.
#. When the TLP's last DW is taken at the egress, its credits return to the pool that it was
   charged to.
#. A dedicated UpdateFC taken at edge *T* enters the mirror for exactly the TLPs whose first
   beat (the beat that holds DW0) is taken at edge *T* + 40 or later, the TLPs that the partner
   charges with it. At most one dedicated UpdateFC per pool is in flight. Shared returns take
   effect at once.

The 40 cycles (``ROUND_TRIP`` of ``fcm_credit_ret``) are the DLLP round trip assumed under
Update rate and the credit loop. They are counted at the receive port, so the time that a TLP
then spends in the unpacker, including a backlog in the beat FIFO, does not move the mirror.

* An 8-bit count of ``clk`` cycles dates every beat as it is taken into U0, and the beat FIFO
  keeps the count with the beat.
* A chunk carries the count of its first beat to the credit return unit beside
  ``rx_tlp_valid``. A beat taken at or after an apply time (*T* + 40 of an UpdateFC in flight) is
  marked as it is taken, and a chunk never runs into a marked beat from an earlier one, so all
  TLPs of a chunk lie on one side of every apply time.
* A pool's UpdateFC enters the mirror with the first chunk whose count reaches its apply time.
  With no chunk at ``rx_tlp_valid``, it enters as soon as the oldest beat still in the unpacker
  (chunk register, head of the beat FIFO, U0, or else the next beat to come) reaches it, so a
  stream of NOP or continuation beats cannot hold it back. Several pools can enter in one cycle,
  and each slot of the set takes the refill of its own pool.
* Counts are compared modulo 256, which is exact while a beat reaches ``rx_tlp_valid`` within
  128 cycles of being taken. An assertion checks it.

The marks cost a chunk at most one extra cycle per dedicated UpdateFC, and at most one DLLP is
taken per flit. The rule costs, for each dedicated pool, a mirror of 2 + 12 bits, the value of
the UpdateFC in flight, an 8-bit apply time, and a record (position and data credits) of each TLP
charged to it and not yet released, and 9 bits for each beat FIFO entry.

The records bound the dedicated header credits. A pool never holds more dedicated TLPs than its
configured header credits, and ``fcm_credit_ret`` keeps two records a pool, so the header field
of ``DED_CREDITS`` is 1 or 2 and the register block refuses any other value. Zero is refused as
well, because infinite dedicated header credits would leave the number of records unbounded.
The bound also keeps the receive-side charge small: with at most two header credits in a pool,
a slot can only fit when at most one earlier slot of its set went to the same dedicated pool, so
slot *s* has *s* + 1 outcomes in place of 2^\ *s*.

The split is exact only while the partner applies each UpdateFC at the stated round trip. If the
real round trip differs from the constant, or jitters (a replayed flit, a lost DLLP), single
TLPs can move credits between a VC's dedicated pool and the shared pool of its class. Every
freed credit still returns to exactly one pool, so the total is conserved and the buffer never
overflows, and a core reset restores the split.

Charging against freed space would be worse. Freed space reaches our counts before the partner
sees the UpdateFC that returns it. A TLP that the partner had charged to the shared pool would
then land in a dedicated pool on our side, and under steady load the shared pools would drain
into the dedicated pools.

Flow-control initialisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

As in PCIe, each VC is initialised on its own. VC 0 starts after the core has loaded its
configuration, and VC 1, 2 or 3 when the transmit gate has recorded the partner's first InitFC1
or InitFC2 of that VC (``partner_started``), so a partner that uses VC 0 alone completes VC 0
and never starts the others. The three shared pools are advertised with VC 0. Each VC has a
phase: off, InitFC1, InitFC2 and UpdateFC.

The credit return unit sends rounds over the pools of the VCs in an InitFC phase, in pool order:
P, NP and Cpl of VC 0 to VC 3, then the shared P, NP and Cpl pools while VC 0 initialises. A DLLP
is InitFC1 or InitFC2 by the phase of its VC. A VC steps from InitFC1 to InitFC2 when its last
DLLP of a round (Cpl, or shared Cpl for VC 0) is loaded and ``partner_init1`` of the VC is set,
and from InitFC2 to UpdateFC likewise with ``partner_done``, but only at the end of a round that
listed its first pool as well, since a VC that starts part way through a round must not leave
the phase with some pools unsent. Finishing every round matters: the NP and Cpl shared pools come
last, and a round left part way can leave them never advertised, which the top-level bench
showed with a partner 20 cycles faster than the assumed round trip. The partner's DLLP in a beat 3
taken at edge *u* is recorded in the gate at edge *u* + 2, so it counts for a step whose DLLP is
loaded at edge *u* + 3 or later, first presented on ``dllp_data`` at edge *u* + 4.

A pool is sent as UpdateFC once its VC has completed, and its timers start then. While some VC
initialises and completed pools are due, InitFC and UpdateFC DLLPs take turns, so neither waits
more than one slot for the other. ``own_init_done`` (``CORE_STATUS`` [0]) is VC 0's step to
UpdateFC. InitFC1 and InitFC2 carry the same values, the configured credits, because a partner
still in FC_INIT1 records its limits from either.

The transmit gate follows the partner for each VC on its own.

.. list-table::
   :header-rows: 1

   * - partner state of a VC
     - candidates of the VC
     - leaves on
   * - FC_INIT1
     - refused
     - limits of P, NP and Cpl of the VC recorded, each from its first InitFC1 or InitFC2
       (0 is infinite)
   * - FC_INIT2
     - refused
     - InitFC2 or UpdateFC for the VC, or a TLP received on the VC
   * - done
     - charged as above
     - core reset

FC_INIT2 must not wait for InitFC2 alone. A lost InitFC2 would otherwise block the gate for that
VC forever, because a partner that has finished its own initialisation sends no more of them.
A received TLP counts when its ``rx_tlp_valid`` pulse reaches the gate, a few cycles after its
first DW was taken. Every decoded DLLP (InitFC1, InitFC2 or UpdateFC) in a beat 3 taken at
edge *u* takes effect in C2 for the set sampled at edge *u*.

Shared limits come from the first shared InitFC1 or InitFC2. A value of 0 means infinite
credits, as for any pool, and a class whose shared InitFC never arrives has no shared credits. An
UpdateFC sets a limit of a finite kind to its value; for an infinite kind it is ignored. Credits charged to a pool stay counted when its InitFC1 arrives
later. This can only happen with a partner that sends a shared UpdateFC before the shared
InitFC1, because a VC's dedicated pools are charged only after initialisation.

Flow-control updates
~~~~~~~~~~~~~~~~~~~~

Each of the 15 pools (12 dedicated, 3 shared) keeps its advertised limit, its returned credits
not yet advertised, and a timer. A pool is due by threshold when its waiting header or data
credits reach ``UPDATE_THRESHOLD``, and due by timer when any credits wait and ``UPDATE_TIMER``
cycles have passed since its last UpdateFC. One DLLP is offered at a time and held until
``dllp_ready``. The next pool is chosen as follows:

* pools due by threshold are served round robin among themselves,
* a pool due only by its timer is served when no pool is due by threshold, and otherwise takes
  every fourth DLLP, round robin among the timer-due pools,
* a dedicated pool whose last UpdateFC is still within the round trip of the return rule is not
  served.

Every pool is also due by timer, with nothing waiting, when 16 x ``UPDATE_TIMER`` cycles
(28.9 us at the reset value) have passed since its last UpdateFC. The refresh lets a partner that
missed our InitFC2 DLLPs leave FC_INIT2, and it costs 15 DLLPs in 24,576 cycles.

The second level is needed because the dedicated pools fall due on their timers together. With
one round robin over all 15 pools they would hold the shared pools off for 12 DLLPs (82 cycles),
and no credit split that fits the buffer carries minimum-size TLPs through such a gap (see
Update rate and the credit loop).

Reset values
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - pool
     - header
     - data
     - value
   * - ``DED_CREDITS``
     - P of every VC
     - 1
     - 4
     - 0004_0001h
   * - ``DED_CREDITS``
     - NP of every VC
     - 1
     - 2
     - 0002_0001h
   * - ``DED_CREDITS``
     - Cpl of every VC
     - 1
     - 4
     - 0004_0001h
   * - ``SHARED_CREDITS``
     - P
     - 118
     - 32
     - 0020_0076h
   * - ``SHARED_CREDITS``
     - NP
     - 118
     - 2
     - 0002_0076h
   * - ``SHARED_CREDITS``
     - Cpl
     - 118
     - 32
     - 0020_0076h
   * - ``UPDATE_THRESHOLD``
     -
     - 8
     - 16
     - 0010_0008h
   * - ``UPDATE_TIMER``
     -
     -
     -
     - 0000_0600h (1,536 cycles)

These values are derived under Credit and buffer sizing and Update rate and the credit loop.
Every configured credit field must be nonzero, because a zero would be advertised as infinite
credits.

Resets
------

Each domain has a reset synchroniser (``fcm_reset_sync``). Its output asserts at the second
clock edge after the pin falls and releases at the second edge after the pin rises. Functional
flops use it as a synchronous reset, because the kit's scan flops have no reset pin, so they are
reset at the third edge after the fall. The registers behind ``rx_ready``, ``eg_valid``,
``dllp_valid``, ``tx_grant``, ``apb_pready`` and ``apb_pslverr`` would still show their old
values at that edge, so each of these ports is ANDed with the inverted synchroniser output, and
``eg_flush`` is ORed with it. No port then takes a transfer at the edge that resets the logic
behind it. In test mode the synchroniser passes the pin straight through.

A core reset alone is a link reset for this port.

.. list-table::
   :header-rows: 1

   * - item
     - while ``rst_n`` is low
     - after release
   * - ``rx_ready``
     - low from the third edge after the fall
     - high in the cycle after ``cfg_loaded`` rises
   * - buffer, queues, free list, barriers
     - emptied (every pair free)
     - ready when ``cfg_loaded`` rises
   * - ``eg_valid``, ``dllp_valid``, ``tx_grant``
     - low from the third edge after the fall
     - as in operation
   * - ``eg_flush``
     - high from the third edge after the fall, and the switch core discards every unfinished
       TLP of this port
     - low
   * - FC state, both sides
     - cleared, candidates refused
     - VC 0 starts InitFC1 after ``cfg_loaded``
   * - core registers (``CORE_STATUS``, ``RX_ERRORS``, counters)
     - 0
     - counting
   * - core copy of the configuration
     - not used
     - loaded by the snapshot below
   * - APB registers
     - unchanged
     - unchanged
   * - APB access to a core register
     - ends with ``apb_pslverr``
     - served once ``cfg_loaded`` is high

An APB reset alone restores the APB registers to their reset values and changes nothing in the
core. The core keeps its loaded copy, including the TC-to-VC map, and traffic carries on with
the same queues and credits. The restored values take effect at the next core reset. Both resets
together behave as each alone.

The register handshake is idle in reset on both sides and crosses a reset of either side
cleanly.

* A core reset drops ``reg_ack`` and raises ``core_in_reset``. The APB side ends any pending or
  new core access with ``apb_pslverr`` while the synchronised ``core_in_reset`` is high, and
  starts a new request only once it sees ``reg_ack`` low.
* After its reset the core serves a request only after it has seen ``reg_req`` low, so a request
  left high across the reset is never served twice.
* An APB reset drops ``reg_req``. A core that has already seen the request completes it, raises
  ``reg_ack`` and drops it again when it sees ``reg_req`` low. ``reg_write``, ``reg_addr`` and
  ``reg_wdata`` are left out of the APB reset, because the core can still sample them for two
  ``clk`` edges after ``reg_req`` falls.

Configuration snapshot
----------------------

Partition sizes and the TC map reach the core only at the release of the core reset, because the
advertised credits and the queue of every TLP depend on them. The APB side holds its copy
frozen while the core loads it.

.. list-table::
   :header-rows: 1

   * - step
     - domain
     - action
   * - 1
     - ``clk``
     - reset released, ``fcm_core_regs`` raises ``cfg_req``
   * - 2
     - ``pclk``
     - the APB side sees ``cfg_req``, freezes the configuration registers and raises
       ``cfg_ack``, and a write to one of them now waits with ``apb_pready`` low
   * - 3
     - ``clk``
     - the core sees ``cfg_ack``, loads every configuration word, drops ``cfg_req`` and raises
       ``cfg_loaded``
   * - 4
     - ``pclk``
     - the APB side sees ``cfg_req`` low, drops ``cfg_ack`` and unfreezes, and a waiting write
       completes
   * - 5
     - ``clk``
     - ``rx_ready`` rises and InitFC1 starts

Steps 2 and 3 each cost a two-flop synchroniser. The core is ready about 35 ``clk`` cycles after
the release (three ``pclk`` periods and five ``clk`` cycles). The allocator classifies from its
own copy of the TC map, one cycle behind ``cfg_tc_map``, which keeps the long wire from the
register block off the classify path. The copy is safe because a beat taken once
``rx_ready`` has risen needs at least three more cycles to reach A0. An APB reset during the
snapshot keeps ``cfg_ack`` and the frozen words until the core has loaded them, and restores the
reset values once ``cfg_ack`` falls. The core then runs with the values that it loaded, and the
restored ones apply from the next core reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - drives
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - every core unit, through the clock gates below
   * - ``pclk``
     - 10 ns
     - 10 ns
     - ``fcm_apb_regs`` and the synchronisers into the APB domain

The two clocks are asynchronous. Every crossing is one of three kinds.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - crossing
   * - ``rst_n``, ``presetn``
     - pin to ``clk``, ``pclk``
     - ``fcm_reset_sync``
   * - ``reg_req``, ``cfg_ack``
     - ``pclk`` to ``clk``
     - ``fcm_sync``
   * - ``reg_ack``, ``core_in_reset``, ``cfg_req``
     - ``clk`` to ``pclk``
     - ``fcm_sync``
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``pclk`` to ``clk``
     - held word, stable while ``reg_req`` is high
   * - ``reg_rdata``, ``reg_err``
     - ``clk`` to ``pclk``
     - held word, stable while ``reg_ack`` is high
   * - configuration words
     - ``pclk`` to ``clk``
     - held word, stable while ``cfg_ack`` is high

Paths between the domains are constrained with a maximum delay of one core period
(1.176 ns) rather than cut. A held word is stable for at least two destination edges before it
is used, so a skew of up to one period between its bits cannot split a sample.

Clock gates
~~~~~~~~~~~

Every gate is an ``fcm_clock_gate`` with its test enable on ``scan_en``, which lets every gated
flop shift.

.. list-table::
   :header-rows: 1

   * - gated registers
     - gates
     - enable
   * - read register
     - one
     - E2 has a read
   * - output FIFO
     - one per entry
     - E3 writes the entry
   * - beat FIFO data
     - one per entry (8)
     - the entry takes the beat from the U0 register
   * - beat FIFO marks
     - one per entry (8)
     - the boundary chain writes the entry's start and NOP marks
   * - core configuration snapshot
     - one
     - the core loads the configuration (``cfg_req`` and the synchronised ``cfg_ack`` high)
   * - ``reg_rdata``, ``reg_err``
     - one
     - the core serves a register access
   * - APB configuration words (``pclk``)
     - one per word (18)
     - an APB write to the word, or the restore after an APB reset

Scan
----

The design has full scan with 16 chains. Chains 0 to 14 hold the ``clk`` flops, balanced, and
chain 15 holds only the ``pclk`` flops (about 500). No chain crosses a clock domain. ``scan_in``
and ``scan_out`` are on the west edge. The chains are stitched in layout, and the RTL ties
``scan_out`` low. In shift mode both clocks run at 10 ns, and ``scan_en`` and ``test_mode`` are
held by case analysis in the sign-off modes and left free in the flow constraints. With about
29,000 ``clk`` flops a chain is about 1,950 flops long, which is 19.5 us per load at 100 MHz.
The macros are not scanned.

Floorplan
---------

The outline is a 3:2 rectangle of about 300 by 200 um (see Outline). The long north edge abuts
the link-layer neighbour. APB, clocks, resets and scan are on the west edge.

* The sixteen data macros stand in two rows along the south edge, bank 0 on the bottom row and
  bank 1 above it. Column *j* of both banks sits under the north pins of bytes 8j to 8j+7, so
  the bank mux of a column is local and its read data go straight north.
* Columns come in mirrored pairs with their pin edges facing a shared channel. The channel holds
  the pair's bank muxes, write data buffers and the hold buffers on the macro inputs (the macro
  needs 50 ps of hold). It is at least 16.2 um wide and takes whatever the column pitch under
  the pins leaves.
* A macro's signal pins are small M4 squares, which the router reaches only along an M4 track.
  Bank 0 and the link macro, at the core's bottom edge, are flipped about their horizontal axis
  because their pins would otherwise lie half a track pitch off the grid.
* The link and descriptor macros sit at the south-east corner, east of the data columns and
  under the control pins.
* The north band holds, from the edge down, the rx and egress registers under their pins, the
  size decode, the rotate and quad merge, and the read register and output FIFO above the macro
  columns. The quad write registers sit just north of the macro rows, where their data leave
  for the macros.
* Queue state, the free list and the arbiter are in the centre east. The transmit gate and the
  credit return unit are at the north-east under their pins, and the APB block at the west
  edge just above the macro rows.
* Signals use M1 to M7. M8 and M9 carry only the power grid, with straps over the macro rows
  down to the macros' M4 pins.

.. list-table:: Regions at 300 x 200 um
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - data macro row, bank 0
     - 0 to 258
     - 2 to 44
   * - data macro row, bank 1
     - 0 to 258
     - 46 to 88
   * - link and descriptor macros
     - 262 to 300
     - 2 to 44
   * - read register, output FIFO, rotate, quad write registers
     - 0 to 258
     - 90 to 185
   * - rx and egress registers
     - 0 to 258
     - 185 to 200
   * - queue state, arbiter, transmit gate, credit return
     - 258 to 300
     - 46 to 200

Pins
~~~~

The north edge carries 1,189 pins in the neighbour's order (interface note, Pin order). Of
these, 1,024 are the interleaved bytes of ``rx_data`` and ``eg_data`` and 165 are the framing,
DLLP and transmit ports. They alternate between M5 and M7. At an even spread the data bytes take
the west 258 um. A column's eight byte pairs then span 32 um and a mirrored pair of columns 64.5
um, which leaves a channel of 31 um beside the two 16.72 um macros. The west edge carries 119
pins on M4 and M6, placed above the macro rows.

Derivations
-----------

Cells and area
~~~~~~~~~~~~~~

The first plan kept a 512-bit line assembly register for every queue and merged each run into it.
Built, that structure came to about 109,000 cells of a 265,262-cell netlist with about 40,000
flops, and its first detailed-route iteration needed more memory than the machine has. The
revised buffer keeps a queue's open line in the banks, so the design is planned for about
85,000 cells and must stay at or below 100,000 after synthesis, with buffers and ties, and at
or below 18,000 flops. Each unit is synthesised alone against its budget (``make unit``) before
it is integrated, and a unit over its budget needs a written reason and a cut elsewhere.

.. list-table:: Unit budgets at ``HDR_SLOTS`` = 5, against ``make unit``
   :header-rows: 1

   * - unit
     - main contents
     - budget cells (flops)
     - measured cells (flops)
   * - ``fcm_unpack``
     - rx register, beat FIFO, size decode at 16 positions, start chain, DLLP decode
     - 14,000 (3,300)
     - 21,004 (6,477)
   * - ``fcm_alloc``
     - fine rotate, prior and tail quads, open quads, write and retry registers, queue state,
       free pool, start masks, ordering groups
     - 26,000 (7,000)
     - 99,910 (8,052)
   * - ``fcm_egress``
     - arbiter, head state, barriers, bank read and open-quad insert, quad unskew, output FIFO
     - 15,000 (3,500)
     - 48,189 (5,415)
   * - ``fcm_credit_ret``
     - receive-side charge stage and in-order charge, mirrors, UpdateFC and InitFC
     - 14,000 (1,500)
     - 19,684 (2,844)
   * - ``fcm_tx_gate``
     - four candidates, outcome sums, the one-cycle loop
     - 11,000 (1,300)
     - 12,167 (1,499)
   * - ``fcm_apb_regs``, ``fcm_core_regs``
     - APB map, handshake, configuration snapshot, counters
     - 5,000 (1,300)
     - 4,771 (1,290)
   * - whole netlist (``make synth``)
     -
     - 85,000 planned, 100,000 ceiling (18,000)
     - 205,539 (25,662)

Only the register blocks meet their budget. The buffer path is more than twice its budget. The
largest parts of the allocator are the open quads (the prior-lane selects of six segments from 12
open quads and the reload of each open quad from six segment tails), the quad write registers
with their five-way loads, and the start masks; the run records give the breakdown (Revised
buffer path). The whole netlist is over the ceiling, so this is an open item.

The unit figures and how they were measured stand in the run records (Unit budgets of the revised
plan, Revised buffer path).

Outline
~~~~~~~

The macro area from the LEF sizes is 16 x 16.72 x 42 = 11,235.84 um2 for the data macros and
2 x 8.93 x 42 = 750.12 um2 for the link and descriptor macros, 11,986 um2 in all. The earlier
netlists averaged about 0.15 um2 a cell after scan replacement, so 85,000 cells take about
12,750 um2. At 52% the core is then (12,750 + 11,986) / 0.52 = 47,570 um2, about 267 by 178 um
at 3:2. The flow sets the outline from the synthesised area at 52% and an aspect of 1.5, so the
first synthesis of the revised RTL fixes the figure. The two macro rows take 84 um of the height
and leave a north band of about 94 um.

Bank and macro bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~

A flit lasts 6.8 cycles (256 bytes at 64 GT/s on four lanes is 8 ns) and carries 236 TLP
bytes, 3.7 lines or 14.75 quads. Bandwidth is counted in quad-port cycles, 8 a cycle (2 banks by
4 quads), 54 a flit.

.. list-table::
   :header-rows: 1

   * - memory
     - accesses a flit (average)
     - capacity a flit
     - use
   * - quad ports, each quad written once
     - 14.75
     - 54
     - 27%
   * - quad ports, reads (at most one line a cycle)
     - at most 27
     - 54
     - at most 50%
   * - link and descriptor macros (one write, at most one read a pair)
     - 3.7
     - 6.8
     - 54%

Writes take a port first, and each port writes at most one quad a cycle. A chunk's quads go to
the A registers (vector 0) and B registers (vector 1) of their ports. Two quads of one vector on
one port, or a quad whose register is still waiting, use the vector's retry register, and only a
second such quad in one vector holds the chunk (Beat FIFO depth). The egress reads only the quads
that its beat needs and picks no beat whose ports are written in its read cycle.

The burst is worse than the average (R7). With minimum TLPs spread evenly over the 12 queues,
every queue adds 3 DWs in turn, and all 12 lines close within 36 DWs, that is within three
cycles, and half of them are pair closes.

* Quad writes. The skew by queue spreads queues that fill in step over the four ports of a bank,
  and even and odd queues start their pairs in different banks.
* Link and descriptor writes. Up to 12 of each are due within three cycles, against one access a
  cycle on each macro. Each queue keeps the start mask of its previous pair until the queue moves
  on again, so the write waits in the queue state, and a queue that would cross again first has
  its own write done.
* Free pairs. Up to ``HDR_SLOTS`` + 1 queues can need a new pair in one cycle and 12 within three
  cycles. The pool holds 16 pairs, refilled one a cycle from the free map.

The pipeline model reports the high-water marks of these buffers (Saltbush-FCM protocol models).

Credit and buffer sizing
~~~~~~~~~~~~~~~~~~~~~~~~

A header credit must cover the largest header that the interface note accepts: a 4 DW base,
8 OHC DWs (OHC[0] + OHC[1] + 2 x OHC[2] + 4) and a 7 DW trailer, 19 DWs or 76 bytes. A data
credit is 16 bytes. Each queue can hold up to 248 bytes that no credit accounts for: the sent
part of a head pair whose credits have returned but whose lines are not yet free, and the
unfilled part of its tail pair. We round that to 256 bytes, so every advertised credit must fit
in 32,768 - 12 x 256 = 29,696 bytes (R8).

.. list-table:: Bytes advertised at the reset values
   :header-rows: 1

   * - pools
     - header credits
     - data credits
     - bytes
   * - dedicated, 12 pools
     - 12
     - 4 x (4 + 2 + 4) = 40
     - 912 + 640 = 1,552
   * - shared, 3 pools
     - 354
     - 32 + 2 + 32 = 66
     - 26,904 + 1,056 = 27,960
   * - total
     - 366
     - 106
     - 29,512

The modular check of the counters (interface note, Received DLLPs) admits at most 127 header
and 2,047 data credits outstanding in a pool. A configured pool above either figure breaks the
check and must not be used. The reset values are well inside it. The dedicated header credits of
a pool are 1 or 2 (see Return rule).

Update rate and the credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Minimum-size TLPs are 3 DWs in every class (a P TLP of Type 10h to 17h has a 3 DW header and no
data). A flit carries 59 / 3 = 19.7 of them. Spread over the 12 queues that is 2.89 TLPs a
cycle, 0.96 a cycle for each class and 0.24 for each queue. The link layer takes one DLLP a
flit, and an UpdateFC must therefore return 19.7 header credits on average. Few pools must carry
the load.

The credits of a pool must cover everything that its TLPs spend in the loop. We take these
times, in ``clk`` cycles, for the pipeline of Revision 2, where a TLP's credits return when its
last DW leaves the egress in E3:

.. list-table::
   :header-rows: 1

   * - part of the loop
     - cycles
     - basis
   * - DLLP round trip outside the block
     - 40
     - assumed, 20 from ``dllp_valid`` and ``dllp_ready`` to the partner's gate using the new
       limit and 20 from the partner's grant to the TLP's beat on ``rx_data``
   * - receive to release
     - 36
     - U0 to A2 take 6 cycles, the quad write in A3 one more, and E0 to E3 with the release
       register 5. With all 12 queues busy the arbiter serves a queue once in 12 cycles, and DWs
       beyond a line end wait one more round, so without waits for written ports the pick comes
       within 24 cycles. Writes take the ports first, and a queue whose next beat needs all four
       quad ports of its bank waits while writes keep any of them busy. With minimum TLPs on all
       12 queues at the link rate (bench ``line_rate``), a TLP took up to 270 cycles from its
       first beat at ``rx_data`` to its last DW at the egress, and a queue was passed over by
       up to 105 beats of other queues, so this row is not a bound under load.
   * - release to DLLP taken
     - 37
     - the release, split and pool registers take 3 cycles. A shared pool is then loaded at most
       four DLLP slots (27.2) later, because a timer-due dedicated pool takes every fourth slot,
       and the loaded DLLP waits one more flit (6.8) for ``dllp_ready`` with its value fixed.
   * - total loop *T*
     - 113
     -

The round trip is our assumption and must be confirmed by the integration. A partner that builds
a whole flit at once also needs one flit of credits ahead, 6.6 headers a class. The shared
header credits of a class must then be at least 0.96 x 113 + 6.6 = 115.

.. list-table:: Header credits needed for minimum TLPs over all 12 queues at line rate
   :header-rows: 1

   * - where the load is carried
     - per pool
     - in all
     - bytes
     - fits 29,696
   * - 12 dedicated pools, one round robin (each pool waits 13 slots)
     - 0.24 x (76 + 88.4) + 1.6 = 41
     - 492
     - 37,392
     - no
   * - 3 shared pools, one round robin over all 15 pools
     - 0.96 x (76 + 108.8) + 6.6 = 184
     - 564
     - 42,864
     - no
   * - 3 shared pools, two-level service
     - 0.96 x 113 + 6.6 = 115
     - 357
     - 27,132
     - yes

The dedicated pools therefore stay small (one header credit) and the shared pools carry the
load. With one header credit a dedicated pool never reaches the header threshold of 8. Under
minimum-size traffic it falls due only by its timer and takes at most every fourth DLLP. The
threshold of 8 is small beside the shared header credits, and at moderate load a shared pool
returns its credits long before the partner runs short. The data threshold of 16 is one
256-byte payload, half of the shared P and Cpl data credits.

The worst cases of the three parts rarely fall together, but the partner's flit building and
the round robin make the returns bursty, so the workload run needs more than the formula. We
ran it with the credit registers and the timer programmed to the values below (DLLP round trip
40 cycles unless stated):

.. list-table:: Workload run, minimum TLPs on all 12 queues
   :header-rows: 1

   * - shared header a class
     - ``UPDATE_TIMER``
     - UpdateFC due only by the timer, in 2,000 flits
     - ``line_rate_pct``
   * - 112
     - 512
     - 284
     - 95
   * - 116
     - 512
     - 284
     - 97
   * - 120
     - 512
     - 284
     - 98
   * - 126
     - 512
     - 284
     - 99
   * - 112
     - 1,536
     - 96
     - 96
   * - 118
     - 1,536
     - 96
     - 98
   * - 112, round trip 30
     - 512
     - 284
     - 98
   * - 118, round trip 30
     - 1,536
     - 96
     - 99

Two things limit the figure. The first is the shared header credits against the loop: each
header credit a class buys about 0.4 of a point up to 120, and less after that. The second is
the DLLP slots that the dedicated pools take on their timers. At a timer of 512 cycles the 12
dedicated pools take 14% of the slots, and each of those DLLPs returns one header credit. 100%
is not reached within 29,696 bytes at the assumed round trip, since 126 shared header credits a
class leave only 56 bytes for data credits.

The reset values buy what the buffer allows. The dedicated P and Cpl pools keep 4 data credits
(one 64-byte payload) in place of 16, which frees 1,536 bytes for 6 more shared header credits a
class (118). ``UPDATE_TIMER`` is 1,536 cycles, which cuts the timer-only DLLPs to 5% of the slots.
The refresh of 129 timer steps of 192 cycles then comes every 24,768 cycles (29.1 us). A VC that
moves on its dedicated credits alone, while other VCs hold the shared pools, gets about one TLP
in 1,800 cycles. Together these give 98% at a 40-cycle round trip and 99% at 30.

Data credits come second. Line rate with 256-byte writes on one class needs 2.04 data credits a
cycle over the same loop, about 231 credits. The reset values give P 48 (32 shared and 4 for
each VC), which carries such writes at about 20% of line rate. A port that carries mostly large
writes should move bytes from shared header to shared data credits. One header credit buys 4.75
data credits.

Timing of the long paths
~~~~~~~~~~~~~~~~~~~~~~~~

The period is 1,176 ps. After 35 ps of setup uncertainty and 5% OCV a register-to-register path
has about 1,060 ps at SS. The budgets and loops below were worked out for the first plan's buffer
path; the revised path's first placement and its two long loops (the egress's pick with its
barrier update, the allocator's free-pair search) stand in the run records (Revised buffer
path). The SRAM figures come from a typical-only model, and the read path is
an estimate with 10% added to the macro's clock-to-out.

.. list-table::
   :header-rows: 1

   * - path
     - stage
     - parts (ps)
     - total (ps)
   * - read path
     - E2
     - macro clock-to-out 218 + 22, bank mux and source select 45, about 130 um north with two
       repeaters 110, setup 25, clock skew at the macro 30
     - 450
   * - transmit loop
     - C2
     - counter fan-out to the four candidates 90, limit minus consumed minus demand with sign
       test 260, dedicated or shared choice and grant prefix 110, select of the precomputed sums
       90, consumed count update 120, setup 30
     - 700
   * - start chain
     - U2
     - next start of every window position 120, five chained one-hot lookups 5 x 95, 16-DW limit
       and NOP stop 60, slot field select 100, setup 30
     - 785
   * - rotate
     - A1
     - chunk bus across the 16 lanes 180, rotate amount fan-out in the lane 60, 16-way select
       150, setup 25
     - 415
   * - merge
     - A2
     - run-to-queue and span decode 180, enable fan-out to 192 DWs 100, six-way AND-OR 80, clock
       gate enable setup 60, setup 25
     - 445

The transmit loop holds no sum over the candidates. Those are computed in C1 for every outcome
of the earlier candidates (R13). The start chain stays short because U1 stores each DW's size,
so U2 only chases one-hot pointers. The rotate and the merge would fit one stage together (about
900 ps), but each has its own stage in the plan.

The placed trial netlist showed four more loops that were too long. We cut them without moving
any port event by a cycle:

* E0 pick. The allocator registers the starts that the barriers allow for each queue, worked
  out a cycle ahead from the next state of its barrier FIFO, so E0 no longer waits for the
  FIFO select and subtraction. The pair compares are registered as a one-hot choice of the mask
  source (open pair, last closed pair, held descriptor), so the start mask of the head line is
  selected one gate after a register and counted once. Each queue's next head state is formed
  both with and without a pick, and the grant only selects between them at the registers. The round-robin pointer is kept as a mask of the queues above
  the last pick.
* E0 head select. Each queue's eligibility, start count and beat end are worked out twice, from
  the registers that hold when the queue was not picked and from those of a pick, and the
  registered pick selects at the end. The queue picked last cycle is also the last pick, so the
  round robin puts it after every other queue. The arbiter therefore runs on the first set
  alone and falls back to the picked queue only when no other queue is eligible. The link and
  descriptor read requests are formed in the same way for the pair that stays and the pair that
  a pick leaves for. A pick that moves on to the following pair finds its start masks, end flags
  and link in the registers that already hold them for that pair, so the advance state keeps
  only the pair and its valid bits, and the registered pick selects the rest.
* E1 select. E0 registers the head line of every queue (pair, position, start mask, end flag)
  and E1 selects the picked one with the registered one-hot pick. Each macro column has its own
  register of the picked bank, loaded after the grant by the same gates as the read strobes, so
  the bank select of a column drives only its 64 bits. Besides these, only the queue number, the
  read strobes and the pick itself are registered after the grant.
* Bank hold. The E1 read strobes have their own registers, apart from the bank select of the
  512-bit read mux, and the allocator's bank hold takes them at its last gate: a bank is held
  when two or more of its lines wait, or one waits while E1 reads the bank. E0 works out its
  grant for each of the four values of the two hold bits, and the hold selects the grant, the
  read strobes and the barrier pops a few gates before their registers.
* DLLP slot. The credit return unit sums each release both with and without the pool's waiting
  credits, and ``dllp_ready``, which arrives 530 ps into the cycle, only selects between them.
  The shared room is updated the same way.
* C1 sums. The pool decode of each candidate is registered in C0 from the ports. C1 matches the
  FC DLLP of the cycle against each candidate directly and makes the room sums with the old limit
  and with the DLLP's value, so the DLLP from the unpacker only selects a finished sum. An
  InitFC1 that clears a pool gives the new limit as its room.

The global route of the eighth pass showed the next set, mostly wire from registers that
served compares on both sides of the block. We cut them in the same way:

* Queue view. The allocator passes its queue view (open pair, half, fill and last closed pair
  of every queue) a stage early, and the egress registers it beside the head state. The
  compares of the head pair and of the following pair with the open pair, the last closed pair
  and the source of a pending link write are registered a cycle ahead, for the stay and the
  advance state, from the next head state and the allocator's next view and link state. E0
  then starts from those bits instead of 8-bit compares. The link and descriptor requests of
  each queue are registered a cycle ahead in the same way, so only the read in flight, the
  lowest-queue choice (by groups of four queues) and the address select follow a register.
  The allocator keeps its own copy of the last closed pairs for the descriptor writes.
* Bank address. The E1 bank address selects the picked queue's head pair with its own copy of
  the registered pick, which drives nothing else. At the bank the read strobe alone chooses
  between that address and the write address, because the address of an idle bank is free.
* Head half and position. In each view the half that selects a line's masks has one register
  for each mask source, and the position a second register for the start lookup and the fill
  compare, so that none of them drives some fifty select inputs through a buffer chain.
* Barrier retire. Every barrier FIFO entry keeps the starts still left in it as a register of
  its own, so the retire is a short compare against the starts taken last cycle and no
  subtraction reaches the push select.
* Output FIFO enables. ``eg_ready`` enters the clock-gate enables of the output register and
  the ring at their last gate.
* Resets. The allocator and the egress register the core reset again for each region: the
  classify and A0 registers, the free list, the merge and write queue, and each half of the
  barrier FIFOs in the allocator, and each group of three queue heads and the arbiter in the
  egress. That state enters and leaves reset a cycle after the core. The ports do not see it,
  because the E1 to E3 valids, the output FIFO and ``rx_tlp_valid`` are held in reset over both
  cycles, and no chunk reaches the allocator until ``cfg_loaded`` has risen.

Without wires the same netlist still left E0 about 170 ps short of the rest, because synthesis
turned the start count of the head line into a serial adder chain. We made that stage shallower:

* Start count. The start mask of the head line is counted in two halves of eight DWs, each count
  kept as a thermometer (bit *k* - 1 set for at least *k* starts). A TLP is at least 3 DWs long,
  so a half holds at most three starts and a line at most six, and the thermometers stop there.
  The two halves merge into a 6-bit thermometer. The beat takes the rest of the line when the
  bit for one start more than the barriers allow is clear, and the allowed count picks that
  bit one-hot. The starts taken are the sum of the two halves' counts.
* Credit sum. For the same reason three neighbouring DWs of a beat hold at most one TLP start.
  E2 ORs the data credits of each group of three DWs into six registers, and E3 adds six terms
  instead of 16.
* Descriptor request. The queue of the descriptor read in flight is also kept one-hot, so the
  request of each queue starts from a register.

The same global route showed long paths into the transmit gate and within the credit return and
the unpacker. These were cut as follows:

* DLLP ahead of C2. The compare in C2 with the limit of an FC DLLP that arrives in that cycle
  started from the unpacker's register across the block and went through every C2 compare.
  C1 now also matches ``fc_next_*`` against each candidate and makes a third room sum with its
  limit, so C1 registers the room and the infinite flags that the set meets in C2, and C2 holds
  one compare for each outcome and no DLLP logic. The gate's own copy of the decode feeds the
  counter update and the C1 sums of the DLLP of the cycle. As in C2 before, a pool that an
  InitFC1 loads in the C2 cycle is compared from its consumed credits without a clear. The
  match between the pools of the set in C1 and those of the set in C2 is registered in C0, from
  the ports and the set then in C1.
* Grant select. The in-order credit checks and the partner's FC initialisation of each
  candidate's VC form two prefix ANDs that meet at each grant, so a TLP that the allocator
  reports in the C2 cycle passes only the last gate.
* Counter update. Every sum in the gate uses a parallel-prefix adder in place of a ripple carry.
  The data demands of the set in C2 are registered three times, for the counters, the C2
  compares and the C1 room sums, because a single register drove a chain of about 60 loads.
* Return rule. Each pool has its own register of the released TLP count, zero unless the
  release is for that pool, so the count does not fan out from one register to the position
  adders of all 12 pools.
* InitFC phase. The phase step is formed from registers, and ``dllp_ready`` only enables it at
  the phase register.
* Boundary chain. The carried count of the open TLP is registered together with its compares
  against a beat 3 and a full beat, so the chain does not start with an 11-bit compare. The
  exit that the chain selects is compared once at its end (Unpacker cells).

The placement of the ninth pass left the DLLP decode into C1 417 ps short and the charge loop
of the credit return unit 393 ps short, and the synthesis that keeps every register came to
285,587 cells. We cut both paths and took out logic that served no function in the transmit
gate and the credit return unit, with every port event on its cycle:

* DLLP decode. The unpacker decodes the DLLP of a beat 3 straight from the receive ports into
  the ``fc_next_*`` register, with the beat sequence check worked out for the same edge. C1
  then starts from flops in place of the U0 register and the sequence check.
* C1 room. The consumed credits and the charges of the set in C2 are reduced to two
  carry-save rows while the DLLP matches choose the limit, which enters the last carry-save
  level. One sum per room now serves the kept limit, this cycle's DLLP and the next one, where
  there were three.
* C1 demands. In the outcome where no earlier candidate went to a pool kind, the demand there
  is the candidate's own, which C1 already registers. Only the other 11 of the 15 outcome
  demands of each kind have registers.
* C2 header test. Each candidate's header room is tested against the eight possible demands
  straight from its register, and the charge counts only select the result, so the header
  compares hold no adder.
* Pool rooms. The credit return unit writes each dedicated pool's new room a cycle after the
  charge, from the X2 register, and forms the room of the last cycle from it. Within the loop
  the dedicated bits then reach only the four slot rooms of the next set.
* Return records. Only one pool releases in a cycle, so its records are selected first, then
  compared and moved by the release once. Each pool forms its TLPs left after the release once,
  for both the count and the new positions.
* Refill. At most one pool's UpdateFC enters the mirror in a cycle, so one adder forms the
  refilled room.
* InitFC. The advertised limits hold the configuration until the first UpdateFC, so InitFC
  takes its values from them.

Synthesis with these changes gives the cells below.

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells after
   * - ``fcm_tx_gate``
     - 25,456
     - 20,619
   * - ``fcm_credit_ret``
     - 25,216
     - 23,768
   * - ``fcm_unpack``
     - 19,108
     - 19,046

Without wires, the worst slack within the credit return unit rose from 177 to 205 ps and within
the transmit gate from 226 to 268 ps. The path from the unpacker into C1 now starts at the
``fc_next_*`` register, at 344 ps. We estimate that the receive-side charge (mirror, outcome
sums and return records) still takes about three fifths of the credit return unit, and the
return rule needs all of it.

Unpacker cells
~~~~~~~~~~~~~~

The unpacker is budgeted at 14,000 cells and synthesises to 18,102 cells and 4,779 flops at
``HDR_SLOTS`` = 5 (``make unit UNIT=fcm_unpack HDR_SLOTS=5``). It does not meet its budget.
Most of it is storage and data movement that the pipeline and the beat FIFO depth fix:

* The rx register, five FIFO entries and the chunk register hold 3,870 of the flops.
* Every chunk DW passes a five-way entry select and a rotate by 0 to 15 DWs, about 3,000 cells
  for 512 bits.
* The one-hot selects of that path drive 512 or 32 loads each, and synthesis puts about 700 of
  its 1,457 buffers on them.

We measured the structures by the logic that reaches only their registers, in the netlist of
the line above. Logic that feeds several of them is shared out evenly.

.. list-table::
   :header-rows: 1

   * - structure
     - flops
     - other cells
   * - rx register and beat FIFO data
     - 3,079
     - 453 (inverters on the U0 outputs into the entries)
   * - entry select and rotate into ``ck_data``
     - 512
     - 3,061
   * - slot fields (class, TC and data credits decoded at 16 lanes, selected per slot)
     - 56
     - 2,701
   * - size decode at 16 positions (U1)
     - 295
     - 2,419
   * - block tables (U2)
     - 311
     - 913
   * - window and its reads ahead of the writes
     - 68
     - 1,229
   * - start count, chunk end, read position, boundary chain, marks, DLLP
     - 458
     - 2,648

The chunk fields, all but ``ck_valid`` and ``ck_slot_valid``, load on a clock that
``fcm_clock_gate`` stops while ``ck_hold`` is high or no chunk follows. The enable is never
constant, because it contains the first lane of the next chunk, so the flow's timing analysis
sees the clock at these flops whatever ``ck_hold`` does. An enable on ``clk``
cost 1,627 more cells. The read position, the data selects and the two valid bits still hold
through their enables, because they move over NOP runs when no chunk follows. The fields are
stored inverted, since the library's flops have only QN, so no inverter sits at the ports.

The window holds only the start and NOP marks of its valid positions and four entry flags. The
valid and TLP end vectors are formed from them after the register, and the lane valid bits come
from the read position thermometer. The boundary chain compares the exit it selects against
zero, a beat 3 and a full beat once, after the walk, in place of a compare per table entry in
U2. Timed alone at SS with an ideal clock and no wires, the window path, which now ends with
that compare, keeps 286 ps of slack (310 ps before), and the worst path of the unit is still
the read position at 271 ps (250 ps before these cuts).

.. list-table:: ``make unit UNIT=fcm_unpack``
   :header-rows: 1

   * - ``HDR_SLOTS``
     - cells before
     - cells now
     - flops now
   * - 4
     - 20,169
     - 18,198
     - 4,760
   * - 5
     - 20,455
     - 18,102
     - 4,779
   * - 6
     - 20,487
     - 17,779
     - 4,798

Synthesis chooses the polarity of the entry select itself, and a change of a few cells moves
the count elsewhere by up to 400 cells, so we judged each cut by the mean over ``HDR_SLOTS`` 4
to 6. Decoding the data credits once per slot after the select saved about 200 cells but cut
the slot path from about 350 to 190 ps of slack without wires, so the credits are still decoded
per lane. Storing the FIFO data inverted took the 400 inverters from the U0 outputs and put
about as many behind the entries, so the data is stored as received.

The remaining 4,100 cells cannot be cut without moving work out of the unit or changing its
outputs. The data path from the rx register to ``ck_data`` comes to about 7,100 cells, which
leaves about 6,900 of the budget for the marks, the decode and the control, where about 11,000
are used now. The two largest parts are the slot fields and the size decode, each an adder and
a select at every one of the 16 lanes. The slot fields must be ready at the chunk register and
the sizes at U1, so neither can move to a later stage. Meeting the budget would take one of
these:

* The allocator decodes class, TC and data credits itself from ``ck_data`` at
  ``ck_slot_pos``, which changes the interface between the two units and the A0 timing, and
  would take the slot fields (about 2,700 cells) out of the unpacker. The allocator's share of
  that has not been measured.
* The unpacker budget is restated at about 18,100 cells, with the difference cut from another
  unit as the budget rule requires.

Beat FIFO depth
~~~~~~~~~~~~~~~

The beat FIFO has eight entries of one beat each. A beat taken into U0 at edge *u* is written to
an entry at edge *u* + 1, and its marks at edge *u* + 3, when the window first sees it. The
start chain can free the entry at edge *u* + 4 at the earliest. With a beat in every cycle and a
chain that keeps up, the FIFO therefore holds three beats. Each cycle in which the chain falls
behind the arrivals adds at most one more. It falls behind when the header slots end a chunk
early, when a NOP run ends a chunk, and in every held cycle.

The worst stream at the link rate is minimum-size TLPs, with a flit every 6.8 cycles and its four
beats in consecutive cycles. A flit then carries 20 starts, which take 4 chunk cycles at five
slots of the 6.8 that it lasts, and four entries are full at that point. The other four entries
take the cycles that NOP runs inside a flit and held cycles cost, and they drain before the next
flit because 2.8 cycles of each flit are free.

The allocator holds a chunk only when two quads of one vector find their write registers taken in
one cycle, since a single such quad waits in its vector's retry register. Nothing bounds the
number of such cycles in a row, so the bound below is measured and not derived.

.. list-table:: Held cycles, from the testbench runs
   :header-rows: 1

   * - run
     - chunks taken
     - held cycles
   * - ``workload``, minimum TLPs on 12 queues
     - 3,702
     - 81
   * - ``burst``, flits back to back
     - 933
     - 8
   * - ``registers``
     - 290
     - 0

A full FIFO drops the next beat and counts it in ``RX_ERRORS``; no run of the testbench reaches
it. An assertion checks that no beat is ever written into an entry that still holds one. A beat
that meets a full FIFO is the specified overflow, which the ``core_reset`` run provokes with
single NOPs between TLPs, so the assertion is on the storage and not on the arrival.

Transmit gate size
~~~~~~~~~~~~~~~~~~

Each of the 15 pools keeps the partner's limit and the room left under it, the limit less the
credits consumed, and the one-cycle loop updates the room. The first round of cuts brought the
gate from 20,707 to 14,884 cells by replacing the lagged consumed counts with these rooms, so
the compare and the update see the same room. The grants are those of the lagged counts for
every input except the pre-initialisation case noted under Flow-control initialisation. The
gate is now built as follows:

* C1 registers, for every outcome of the earlier candidates, each candidate's data demand in
  its dedicated and in its shared pool and the count of earlier headers in each. Four
  candidates need at most 2,044 data credits, so a demand is kept positive at 11 bits and the
  C2 sum takes it inverted with a carry in.
* C1 also registers the header and data room of each candidate's two pools, selected from the
  values that the pool registers load at the same edge. C2 therefore starts from flops and only
  merges in the rooms that the last set forwards.
* C2 adds the change of limit of this cycle's DLLP to each candidate's header room once per pool
  kind and tests that sum against each header demand that an outcome can have (one to four).
  A data outcome is one sum of the room, the change of limit and the demand. Its sign is the
  compare, and its value is the room that the pool keeps when that outcome is taken.
* The choices of the earlier candidates select the data room of the outcome taken through a
  tree, oldest choice first, so that the latest choice enters at the last level. The header room
  leaves C2 as the sum before the candidate with its count of earlier headers, and the next
  cycle subtracts the count outside the loop.
* Only the last charge to a pool writes it, so at most one candidate writes each pool. The pool
  writes, the DLLP room and the forwarding to the next set are AND-OR selects without priority.
* The change of limit for the DLLP of the next cycle is formed in C1 from the registered limit,
  or from the value of this cycle's DLLP when that DLLP loads the same pool.

Cells and flops are measured with ``make unit UNIT=fcm_tx_gate HDR_SLOTS=5``. The loop is the
worst register-to-register path of the unit netlist in OpenSTA with the LVT SS libraries, ideal
clocks and no wires, inputs driven by ``BUFx2`` and 4 fF on the outputs. With these settings
the 14,884-cell netlist gives 964 ps, where the first round measured 1,012 ps.

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - flops
     - loop (ps)
   * - room per pool updated in the loop (first round)
     - 14,884
     - 1,440
     - 964
   * - pool writes and outcome select as AND-OR, one header sum per count of earlier headers
     - 12,746
     - 1,440
     - 1,046
   * - positive 11-bit demands, one register of the last set's VCs
     - 12,613
     - 1,394
     - 1,066
   * - one header sum per candidate and pool kind, pool rooms selected in C1
     - 12,262
     - 1,499
     - 1,010
   * - change of limit from the registered limit
     - 12,108
     - 1,499
     - 1,029
   * - room of the outcome taken selected by a tree
     - 12,167
     - 1,499
     - 993

At ``HDR_SLOTS`` = 4 the gate has 12,316 cells and 1,499 flops. ``HDR_SLOTS`` only sets the
width of the received-TLP input, so the two figures differ by the mapping alone.

The loop runs from the forward registers through the room merge (161 ps), the carry-save level
(113 ps), the sum (272 ps), the compare and the grant chain (275 ps) and the forward bits of the
next set (172 ps), 993 ps in all against about 700 ps in the plan. The pool select is out of the
loop, but synthesis maps for area against the whole period and spends the slack on the sum,
which it builds as a ripple of seven majority cells. A trial mapping of the same RTL for delay
alone, outside the flow, gives 820 to 850 ps now and 800 ps before this round, so the loop is
about as deep as before.

.. list-table:: Flops by structure
   :header-rows: 1

   * - structure
     - before
     - after
   * - candidate registers (C0, C1 and the last set's pools)
     - 280
     - 216
   * - outcome demands and header counts
     - 296
     - 262
   * - pool limits, rooms and flags
     - 645
     - 645
   * - C1 rooms, infinite flags and DLLP loads
     - 32
     - 192
   * - last set's charges, rooms and forwards
     - 120
     - 125
   * - received DLLP and change of limit
     - 48
     - 48
   * - grants, window and initialisation
     - 19
     - 11

The gate stays 1,167 cells above its budget of 11,000. We found where the cells go by replacing
one structure at a time with inputs and synthesising again. The removals share logic, so they
do not add up.

.. list-table::
   :header-rows: 1

   * - structure taken out
     - cells saved
     - flops among them
   * - the 30 data outcome sums, with the demands and rooms that only they use
     - 4,615
     - 370
   * - pool rooms, their writes and the DLLP room
     - 2,667
     - 316
   * - select of the data room taken, with the low bits of the sums
     - 1,350
     - 0
   * - pool limits and the change of limit
     - 1,251
     - 300
   * - C1 room select
     - 766
     - 0
   * - header sums
     - 755
     - 72
   * - C1 demand sums
     - 737
     - 0

We see no cut of the remaining 1,167 cells that keeps the ports, the grant cycle and the loop:

* The 30 outcome sums are the loop itself. Each needs its full 12 bits, because the room that it
  leaves must be exact.
* The pools need a limit and a room of 8 + 12 bits each (600 flops), because an UpdateFC
  carries an absolute limit and PCIe counters are modular.
* Writing the pools at the end of C2 in place of forwarding them saves 418 cells and adds about
  60 ps to the loop. Plain adders in place of the prefix adders save 280 cells and add about
  50 ps. Both together would leave about 11,500 cells, which we estimate and did not measure.
* Meeting 11,000 cells therefore takes about 1,200 cells of budget from another unit, or a
  grant later than *t* + 3, which the interface note fixes.

Credit return cells
~~~~~~~~~~~~~~~~~~~

The unit synthesis of the credit return unit gave 22,192 cells and 3,018 flops at
``HDR_SLOTS`` = 5 against a budget of 14,000 cells. Two cuts take it to 19,684 cells and 2,844
flops (17,883 and 2,666 at ``HDR_SLOTS`` = 4), with every port event on its cycle:

* Counter widths. A record position and the count of a queue's TLPs not yet released have 8
  bits. A queue holds at most its two dedicated TLPs and the 127 shared header credits that a
  pool may have outstanding (Credit and buffer sizing), so the count stays below 256 while the
  partner keeps to the advertised credits. The header credits waiting in a dedicated pool have 2
  bits. Its room, its records, its waiting credits and its UpdateFC in flight never add up to
  more than its header limit of 1 or 2.
* Pool rooms. The records already select, for every pool, the data credits of the first and the
  second dedicated slot of the set in X2. The held room of each pool now takes both off, a cycle
  after the charge, in place of the slot rooms left in X2 (a register of 14 bits a slot) and a
  five-way priority select per pool. The refill is added to the held room beside that
  subtraction, so the path into the next set's slot rooms does not grow. The loop marks the
  second dedicated slot of a pool, and the records take it from that mark instead of counting
  the dedicated slots of every pool.

Cells and flops were measured with ``make unit UNIT=fcm_credit_ret``. The table counts each cell
with the registers whose inputs it drives, shared equally where it drives several, so the rows
are estimates. About 20 cells at the ports are left out.

.. list-table:: Credit return unit at ``HDR_SLOTS`` = 5
   :header-rows: 1

   * - structure
     - cells before
     - cells after
     - flops after
   * - charge loop: X0 to X2 registers, outcome demands, compares, slot rooms of the next set
     - 5,475
     - 5,336
     - 697
   * - records and return rule
     - 6,586
     - 4,874
     - 649
   * - UpdateFC and InitFC: limits, waiting credits, timers, pool choice, DLLP register
     - 5,480
     - 4,897
     - 850
   * - mirror rooms and the UpdateFC in flight
     - 2,975
     - 2,925
     - 494
   * - shared rooms and credit overflow
     - 1,652
     - 1,631
     - 154

OpenSTA on the unit netlist at SS, with ideal clocks and no wires, gives a worst slack of 106 ps
in the loop, against 157 ps before on the pool room path. The same logic written in another
order gave 203 ps, so the mapping alone moves this figure by about 100 ps.

The unit stays about 5,700 cells above its budget. The budget planned 1,500 flops, but the
return rule and the interface note fix about 2,000:

* The records take 24 entries of an 8-bit position and 9 data credits, an 8-bit count a queue,
  and for every pool the choice of up to two dedicated slots out of five. Two records a pool
  follow from the header limit of 2 in ``DED_CREDITS``.
* The charge loop holds 15 outcome demands of 13 bits and their compares at ``HDR_SLOTS`` = 5,
  and the choice, for every slot of the next set, of the room that the set in the loop leaves.
  That choice alone takes about 1,300 cells, measured by taking it out.
* The 15 pools of the UpdateFC keep a limit of 8 + 12 bits, their waiting credits, an 8-bit
  timer and two flags, which the DLLP fields and the timer steps of the interface note require.
* Each dedicated pool keeps a mirror of 2 + 12 bits and the UpdateFC in flight with its timer
  (Return rule).

A header limit of 1 would leave one record a pool and one outcome a slot. We estimate that this
removes about half of the records and two thirds of the outcome demands, about 4,000 cells, which
still leaves the unit above 14,000. It would change ``DED_CREDITS`` at the ports, so it is not
done. This figure was not measured.

Fixed latencies
~~~~~~~~~~~~~~~

The egress latency counts from the pick, with ``eg_ready`` high and the output FIFO empty. Edge
*p* ends the E0 cycle of the pick.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - *s*
     - ``eg_stop[q]`` sampled low
   * - *p* = *s* + 1
     - E0 pick registered
   * - *p* + 1
     - E1 address and quad enables at the macros, the picked open quad held
   * - *p* + 2
     - E2 read register loaded with the unskewed line and the open quad's DWs
   * - *p* + 3
     - E3 output register loaded, ``eg_valid`` high
   * - *p* + 4
     - the switch core samples the first beat

The first beat is sampled four cycles after the pick, which meets the egress latency of the
block requirements (Fixed latencies) with no spare cycle, and five cycles after ``eg_stop[q]``
is first sampled low.

The grant loop closes in one cycle. The set sampled at edge *t* is answered at edge *t* + 3.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - *t*
     - set sampled into C0
   * - *t* + 1
     - C1 outcome sums and rooms registered, with the change of limit of a beat 3 taken at
       edge *t* (``fc_next_*``)
   * - *t* + 2
     - C2 registers the grants and the room after each candidate, using ``fc_*`` of a beat 3
       taken at edge *t*
   * - *t* + 3
     - the neighbour samples ``tx_grant``

The rooms registered at edge *t* + 2 are the ones that C2 compares for the set of edge *t* + 1
in the very next cycle, so back-to-back sets never see a stale count.

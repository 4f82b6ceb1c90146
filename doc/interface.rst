Saltbush-FCM interface
======================

Saltbush-FCM sits between the link layer of one PCIe 6.0 flit-mode x4 port and the switch core.
It receives the port's flits, keeps their TLPs in a 32 KB buffer, hands them to the switch core,
returns receive credits to the link partner as UpdateFC DLLPs, and gates the port's own transmit
TLPs against the partner's credits. This note gives everything that is seen at the ports and the
registers, so that the block can be verified from it. Sizes and timing derivations are in the
specification.

All ports except the APB group are synchronous to ``clk`` (850 MHz). Every output is driven
from a register. The handshake outputs (``rx_ready``, ``eg_valid``, ``eg_flush``, ``dllp_valid``,
``tx_grant``, ``apb_pready`` and ``apb_pslverr``) also pass through a gate on their domain's
synchronised reset (see Resets). A cycle number *t* below is a rising edge of ``clk``;
"presented in cycle t" means sampled at edge t.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk``
   * - ``rx_valid``
     - in
     - 1
     - a receive beat is presented
   * - ``rx_beat``
     - in
     - 2
     - index of the beat within its flit, 0 to 3
   * - ``rx_data``
     - in
     - 512
     - beat data
   * - ``rx_ready``
     - out
     - 1
     - low only while the core is in reset or loading its configuration
   * - ``eg_valid``
     - out
     - 1
     - an egress beat is presented
   * - ``eg_data``
     - out
     - 512
     - the 16 DWs of one buffer line
   * - ``eg_dw_valid``
     - out
     - 16
     - DWs of the line that this beat delivers
   * - ``eg_sot``
     - out
     - 16
     - DW is the first DW of a TLP
   * - ``eg_eot``
     - out
     - 16
     - DW is the last DW of a TLP
   * - ``eg_vc``
     - out
     - 2
     - virtual channel of the beat's queue
   * - ``eg_type``
     - out
     - 2
     - class of the beat's queue: 0 posted (P), 1 non-posted (NP), 2 completion (Cpl)
   * - ``eg_flush``
     - out
     - 1
     - high while the core is in reset: discard every unfinished TLP of this port
   * - ``eg_ready``
     - in
     - 1
     - the switch core takes the beat
   * - ``eg_stop``
     - in
     - 12
     - hold queue *q* = 3 x VC + class
   * - ``tx_cand_valid``
     - in
     - 4
     - transmit candidates, candidate 0 oldest
   * - ``tx_cand_vc``
     - in
     - 8
     - VC of candidate *i* in bits [2i+1:2i]
   * - ``tx_cand_type``
     - in
     - 8
     - class of candidate *i* in bits [2i+1:2i]; 3 is never granted
   * - ``tx_cand_data``
     - in
     - 36
     - data credits of candidate *i* in bits [9i+8:9i]
   * - ``tx_grant``
     - out
     - 4
     - grants for the set presented three cycles earlier
   * - ``dllp_valid``
     - out
     - 1
     - a DLLP is offered to the link layer
   * - ``dllp_data``
     - out
     - 32
     - the DLLP
   * - ``dllp_ready``
     - in
     - 1
     - the link layer takes the DLLP
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB controls, on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - end of the access
   * - ``apb_pslverr``
     - out
     - 1
     - the access failed
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains

Receive beat
------------

The link layer delivers each 256-byte flit, already corrected and checked, as four beats with
``rx_beat`` 0, 1, 2 and 3, in that order. Beats of one flit may be spread over several cycles
with ``rx_valid`` low between them. A beat is taken in every cycle in which ``rx_valid`` and
``rx_ready`` are high; ``rx_ready`` is low only while the core is in reset or loading its
configuration (see Resets), and a beat presented then is not taken.

Beat DW *k* is ``rx_data[32k+31:32k]``, and flit DW *d* is DW *d* mod 16 of beat *d* / 16. Within
a DW, bits [31:24] hold the byte that comes first on the link. Flit DWs 0 to 58 carry TLPs
(236 bytes). Flit DW 59 bits [15:0] and DW 60 bits [31:16] carry one DLLP, as
``{DW59[15:0], DW60[31:16]}``. The rest of beat 3 is ignored.

A beat whose ``rx_beat`` is not the expected one (0 after beat 3 or after reset, else the next
index) is counted in ``RX_ERRORS`` and dropped, and so is every beat after it up to the next
beat 0. The TLP stream is then undefined until the next core reset.

TLP stream
~~~~~~~~~~

The 59 TLP DWs of consecutive flits form one stream of DWs. TLPs follow each other with no gap,
and a TLP may continue into the next flit. The first DW of a TLP (DW0) gives its size:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:24]
     - Type
   * - [23:21]
     - TC
   * - [20:16]
     - OHC
   * - [15:13]
     - TS
   * - [12:10]
     - Attr
   * - [9:0]
     - Length, in DW; 0 means 1024

A DW0 of all zeros is a NOP TLP of one DW. NOPs are dropped: they take no header slot, no
buffer space and no credit, and never reach the egress.

For any other Type the size in DW is base + OHC DWs + TS + (Length if the TLP has data), where

* base is 4 DW if Type[5] is 1 and 3 DW otherwise,
* the TLP has data if Type[6] is 1,
* OHC DWs are OHC[0] + OHC[1] + 2 x OHC[2] + (0, 1, 2 or 4 for OHC[4:3] = 0, 1, 2, 3),
* TS is the number of trailer DWs (0 to 7).

The class is Cpl if Type[4:0] is 01010b, P if Type[4:3] is 10b or if Type[6] is 1 and Type[4:0]
is 0, and NP otherwise. For example: MRd32 03h and MRd64 20h are NP, MWr32 40h and MWr64 60h
are P, Msg 30h to 37h and MsgD 70h to 77h are P, CfgRd0 04h and CfgWr0 44h are NP, Cpl 0Ah and
CplD 4Ah are Cpl.

A TLP uses one header credit and, if it has data, ceil(Length / 4) data credits (a data credit is
16 bytes). Its VC is ``TC_MAP`` of its TC, as loaded at the last release of the core reset, and
its queue is *q* = 3 x VC + class (P 0, NP 1, Cpl 2).

The block keeps up with flits at most at the link rate: beat 0 of flit *n* + *k* comes at least
6.8\ *k* cycles, rounded down, after beat 0 of flit *n*, with the beats of a flit in consecutive
cycles or spread out. A faster stream can overflow the beat FIFO. A NOP run ends the header slots of its cycle, so
a stream that alternates single NOPs and TLPs can also fall behind the link. An overflow loses a
beat, and ``RX_ERRORS`` counts it.

Received DLLPs
~~~~~~~~~~~~~~

The DLLP field of every flit is decoded with the PCIe layout of an FC DLLP:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:24]
     - type
   * - [23:22]
     - HdrScale
   * - [21:14]
     - HdrFC, header credits
   * - [13:12]
     - DataScale
   * - [11:0]
     - DataFC, data credits

The block does not use scaled flow control. It sends HdrScale and DataScale as 00 and reads
HdrFC and DataFC of a received DLLP unscaled, whatever its scale fields hold. Only the types
below are used; any other type, including 00h, is ignored.

.. list-table::
   :header-rows: 1

   * - type bits [7:4]
     - DLLP
   * - 4h, 5h, 6h
     - InitFC1 for P, NP, Cpl
   * - Ch, Dh, Eh
     - InitFC2 for P, NP, Cpl
   * - 8h, 9h, Ah
     - UpdateFC for P, NP, Cpl

Type bit 3 set marks the shared pool of that class (bits [2:0] then 0); otherwise bits [2:0]
give the VC, and VCs 4 to 7 are ignored. An InitFC value of 0 means infinite credits of that
kind, and an UpdateFC for an infinite kind is ignored. Credit counters follow PCIe: HdrFC is
modulo 256 and DataFC modulo 4096, and a limit of *L* with *C* consumed admits a TLP needing *n*
if (L - C - n) mod 2^width is below 2^(width-1).

Our own DLLPs on ``dllp_data`` use the same format. For example, the InitFC1 for P of VC 0 with
the reset configuration (1 header and 4 data credits) is 4000_4004h.

Egress beat
-----------

Each of the 12 queues keeps its TLPs, in arrival order, packed back to back in its own buffer
lines of 16 DWs. An egress beat carries DWs of one line of one queue: line DW *k* is
``eg_data[32k+31:32k]``, and ``eg_dw_valid`` marks the DWs that this beat delivers, which are
contiguous. ``eg_sot`` and ``eg_eot`` mark the first and last DW of each TLP among them. Bits of
``eg_data``, ``eg_sot`` and ``eg_eot`` outside ``eg_dw_valid`` are 0. ``eg_vc`` and ``eg_type``
name the queue.

A beat is taken in every cycle in which ``eg_valid`` and ``eg_ready`` are both high. While
``eg_valid`` is high and ``eg_ready`` low, the beat is held unchanged.

Within a queue, beats come in stream order, and a beat never repeats a DW. Beats of different
queues may interleave at any beat boundary, also inside a TLP, so the switch core reassembles
each queue's TLPs separately. A line may leave in several beats: a beat stops before the first
TLP that must wait for ordering, and a line that is still being filled leaves the DWs received
so far.

Arbitration and ordering
~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter picks a queue each cycle, round robin over the queues that have DWs to send, are not
stopped and are not waiting for ordering. P TLPs never wait. An NP or Cpl TLP leaves only after
every P TLP of its VC that arrived before it has left in full (its last DW has been taken). An
NP or Cpl TLP can also wait for P TLPs of its VC that arrived after it, within one chunk and
when more than four of its queue's groups wait. P TLPs never wait. Relaxed Ordering and
ID-Based Ordering attributes do not let a TLP pass.

``eg_stop[q]`` holds queue *q*. A queue is not picked from the cycle after ``eg_stop[q]`` is
sampled high. Beats already picked still come: after ``eg_stop[q]`` is first sampled high in
cycle *t*, at most **8** further beats of queue *q* appear (4 in the pipeline and 4 in the output
FIFO), and the switch core must raise ``eg_stop[q]`` while it still has room for them.

Latency
~~~~~~~

The arbiter picks in stage E0. With ``eg_ready`` high and the output FIFO empty, the first beat
of the pick is on ``eg_data`` four cycles after the pick. The earliest externally visible cause
of a pick is the fall of ``eg_stop[q]`` for a queue with complete lines waiting while every other
queue is stopped or empty: that beat appears 5 cycles after the cycle in which ``eg_stop[q]``
is first sampled low (one cycle to register the stop, four from the pick).

The pick can wait while quads are written to the bank ports that the queue's next line needs,
because writes take the ports first, or while the start marks of an older pair are read from the
descriptor macro. Let the last beat with TLP DWs be taken at edge *c* and ``eg_stop[q]`` be first
sampled low at edge *c* + *d*. With no further TLPs arriving, the first beat appears at most
max(5, 17 - *d*) cycles after that sample, so within 17 cycles at every release time: the beat's
last quads reach the write registers 6 cycles after edge *c*, one port can then hold up to eight
quads, written one a cycle, and the pick comes in the cycle of the last write. While TLPs keep
arriving, a wait for written ports has no bound.

Transmit candidates and grants
------------------------------

The neighbour presents a set of up to four candidate TLPs every cycle, in its order of
transmission. ``tx_cand_valid`` is a prefix (bit *i* set only if bit *i*-1 is set). Each candidate
needs one header credit of its VC and class and ``tx_cand_data`` data credits.

The gate keeps, for each VC and class, the partner's dedicated header and data limits and its own
consumed counts, and for each class the shared header and data limits and counts. The set
presented in cycle *t* is answered by ``tx_grant`` in cycle *t* + 3. Candidates are charged in
order. A candidate goes to dedicated credits if both its header and data credits fit in what the
earlier candidates of the set left there, else to shared credits if both fit there, else it is
refused together with every later candidate of the set. Credits are never split between pools.
``tx_grant`` is therefore a prefix of ``tx_cand_valid``.

Window rule. The neighbour presents the next set each cycle as if every earlier candidate will be
granted. When the set of cycle *t* has a refused candidate, the sets of cycles *t* + 1, *t* + 2 and
*t* + 3 are refused in full (nothing of them is charged), and the neighbour presents again from
the refused candidate in cycle *t* + 4 or later, in any order that PCIe ordering allows.

UpdateFC DLLPs received in the DLLP field of a beat 3 taken in cycle *u* count for the set
presented in cycle *u* and later. The credits that a set uses are counted before the next set
is answered, and the update and the charge of one cycle are one step, so the loop from a returned
credit to a grant holds no stale count.

InitFC1 and InitFC2 DLLPs count from the same cycle as UpdateFC DLLPs. The gate records a pool's
limits from the first InitFC1 or InitFC2 of that pool, as PCIe does in FC_INIT1, and ignores later
ones. Until the partner's flow-control initialisation for a VC is complete, candidates of that
VC are refused. It is complete once limits for P, NP and Cpl of that VC are recorded, followed by
an InitFC2, an UpdateFC or a received TLP for that VC; the DLLP that records the last limit does
not count as well, and shared DLLPs complete no VC. A received TLP counts a few cycles after its beat is taken; the exact cycle is
not specified. Shared limits are taken from the first shared InitFC1 or InitFC2, where 0 also
means infinite, and stay 0 (no shared credit) if none arrives.

DLLP out
--------

``dllp_valid`` and ``dllp_data`` hold a DLLP until ``dllp_ready`` is high; the DLLP is taken in
that cycle. The link layer takes at most one DLLP per flit.

Flow control is initialised for each VC on its own. VC 0 starts once the core reset is released
and the configuration has been loaded (see Resets). VC 1, 2 or 3 starts when the partner's first
InitFC1 or InitFC2 of that VC has been recorded, so a VC that the partner does not use never
starts and holds up no other. The three shared pools are advertised with VC 0.

A VC goes through an InitFC1 phase, an InitFC2 phase and then UpdateFC. The block sends rounds
that list the pools of every VC in one of the first two phases, in the order P, NP and Cpl of
VC 0, then of VC 1, VC 2 and VC 3, then the shared P, NP and Cpl pools while VC 0 initialises.
Each DLLP of a round is an InitFC1 or an InitFC2 by the phase of its VC. A VC that starts during
a round is listed from its next pool in round order on. The values are the
configured dedicated and shared credits.

A VC moves on only when a round that listed all its pools sends its last DLLP for that VC (its
Cpl DLLP, or the shared Cpl DLLP for VC 0). It moves from InitFC1 to InitFC2 if the partner's
limits for P, NP and Cpl of the VC have been recorded by then, and from InitFC2 to UpdateFC if
the partner's initialisation of the VC is complete. So every pool is advertised in at least one
InitFC1 and one InitFC2. A partner DLLP in a beat 3 taken at edge *u* counts for that step when
the VC's last DLLP of the round is first presented on ``dllp_data`` at edge *u* + 4 or later.
``CORE_STATUS`` [0] is set when VC 0 enters UpdateFC.

Once its VC has completed, a pool is sent as UpdateFC DLLPs. While some VC still initialises and
pools of a completed VC are due, InitFC and UpdateFC DLLPs take turns. Each UpdateFC carries the
pool's credit limit, the configured credits plus every credit returned to that pool so far. A
pool is due when its returned credits not yet advertised reach the header or data threshold
(``UPDATE_THRESHOLD``), or when any are waiting and ``UPDATE_TIMER`` cycles have passed since the
pool's last UpdateFC, or since its VC completed (the timer counts in steps of
ceil(``UPDATE_TIMER`` / 8) cycles, so a pool falls due up to that step plus 7 cycles later).
Pools due by threshold are served round robin; a pool due only by its timer takes at most one
DLLP slot in four while threshold-due pools wait, and any slot that none of them wants. Every
pool is also sent, with or without credits waiting, after 129 timer steps (at least
16 x ``UPDATE_TIMER`` cycles), so that a partner still in FC_INIT2 completes.

A TLP's credits return when its last DW is taken at the egress. The pool that they return to is
given by the return rule in the specification. The rule assumes that the partner applies an
UpdateFC taken at edge *T* to exactly the TLPs whose first beat (the beat that holds DW0) is
presented at edge *T* + 40 or later. With such a partner ``RX_ERRORS`` [2] is never set. The
round trip is a design constant, not a register.

APB
---

The register block follows AMBA APB (psel, penable, pready, pslverr) on ``pclk``. Registers in the
APB domain answer with ``apb_pready`` in the access phase, except just after an APB reset and while
a configuration load holds a write to them (see Resets); reads are answered at once. Registers in the core domain (addresses
100h to 3FCh) are reached through a handshake and answer a few ``clk`` and ``pclk`` cycles later;
an unused address in that range also ends with ``apb_pslverr``.
An access to an unmapped address ends with ``apb_pslverr`` and has no effect. An access to a core
register while the core is in reset, or before the core has loaded its configuration after a
reset, ends with ``apb_pslverr`` and has no effect. A write to ``ID``, ``STATUS`` or
``CORE_STATUS`` has no effect and ends without ``apb_pslverr``.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 000h
     - ``ID``
     - RO
     - 5342_4643h
     - block identifier
   * - 004h
     - ``STATUS``
     - RO
     - 0
     - [0] core in reset, [1] configuration loaded since the last core reset; both read 0 while
       the configuration is being loaded
   * - 010h
     - ``TC_MAP``
     - RW
     - 0
     - [2i+1:2i] VC of TC *i*
   * - 020h + 4(3v + c)
     - ``DED_CREDITS``
     - RW
     - P and Cpl 0004_0001h, NP 0002_0001h
     - dedicated credits of VC *v* and class *c*: [7:0] header, 1 or 2, [27:16] data. A write
       with a header field of 0 or above 2 ends with ``apb_pslverr`` and changes nothing.
   * - 050h + 4c
     - ``SHARED_CREDITS``
     - RW
     - P and Cpl 0020_0076h, NP 0002_0076h
     - shared credits of class *c*: [7:0] header, [27:16] data
   * - 060h
     - ``UPDATE_THRESHOLD``
     - RW
     - 0010_0008h
     - [7:0] header, [27:16] data; a field of 0 makes a pool due whenever credits wait
   * - 064h
     - ``UPDATE_TIMER``
     - RW
     - 0000_0600h
     - [15:0] cycles of ``clk``; 0 acts as 1
   * - 100h
     - ``CORE_STATUS``
     - RO
     - 0
     - [0] our FC initialisation of VC 0 complete, [7:4] partner's initialisation complete per
       VC
   * - 104h
     - ``RX_ERRORS``
     - RW1C
     - 0
     - [0] beat out of sequence, [1] beat FIFO overflow, [2] TLP beyond the advertised credits,
       also set for a TLP within the credits when the partner's DLLP round trip differs from 40
       cycles
   * - 110h + 4v
     - ``RX_TLP_COUNT``
     - RW
     - 0
     - TLPs received on VC *v*
   * - 120h + 4v
     - ``EG_TLP_COUNT``
     - RW
     - 0
     - TLPs sent on VC *v* at the egress
   * - 130h + 4v
     - ``TX_GRANT_COUNT``
     - RW
     - 0
     - candidates granted on VC *v*
   * - 140h
     - ``DLLP_COUNT``
     - RW
     - 0
     - [15:0] DLLPs sent, [31:16] FC DLLPs received

Reserved bits read 0 and ignore writes. The core registers (100h and up) return to their reset
values at every core reset. Counters wrap. ``DLLP_COUNT`` [31:16] counts the FC DLLPs that are
decoded (VCs 0 to 3 and the shared pools). A write to a counter sets it to the
written value; an event in the same ``clk`` cycle as the write is lost. A write of 1 to an
``RX_ERRORS`` bit clears it; an error in the same cycle sets it again.

The configuration registers (``TC_MAP``, ``DED_CREDITS``, ``SHARED_CREDITS``, ``UPDATE_*``) reach
the core only when the core loads them after its reset is released. Writes to them at other times
are stored and take effect at the next core reset.

Resets
------

A core reset (``rst_n`` low) is a link reset for this port. ``rst_n`` must stay low for at least
16 ``clk`` cycles; a shorter pulse is not supported, because the units leave reset on
different edges and a pipeline stage can then carry a stale chunk into a cleared allocator.
Counting the first rising edge of ``clk`` after ``rst_n`` falls as edge 1, the core's logic is
reset at edge 3 (edge 4 if the reset synchroniser takes an extra cycle to settle in silicon).
From that edge on, and at every edge while the core is in reset, ``rx_ready``, ``eg_valid``,
``dllp_valid`` and ``tx_grant`` are low and ``eg_flush`` is high, so no beat or DLLP is taken at
the edge that resets the logic behind the port. A beat or DLLP taken at edge 1 or 2 is a normal
transfer, and the reset then empties the buffer and the queues. When ``eg_flush`` is high the
switch core discards every unfinished TLP from this port. The APB registers are not changed.
``rx_ready`` rises again once the core has loaded its configuration after ``rst_n`` rises.

After release the core requests the configuration from the APB side. The APB side holds the
configuration registers unchanged until the core has loaded them: a write to one of them in that
time waits (``apb_pready`` low) until the load is done. The core then starts flow-control
initialisation on both sides and raises ``rx_ready``. A beat presented in the first cycle with
``rx_ready`` high is taken. Beats presented before that are not taken; the partner repeats its
InitFC DLLPs, so none of them is lost for good.

An APB reset (``presetn`` low) alone restores the APB registers to their reset values and
changes nothing in the core. ``presetn`` must stay low across at least two rising edges of
``pclk``; a shorter pulse is not supported. The APB logic is reset at the third rising edge of
``pclk`` after ``presetn`` falls, and ``apb_pready`` and ``apb_pslverr`` are low at that edge and
at every edge while the APB side is in reset, so no access ends there. An access still held by
the master after the APB side leaves reset is served as a new access. The core keeps the configuration that it loaded, traffic continues,
and the restored values take effect at the next core reset. The APB side leaves reset at the
second rising edge of ``pclk`` after ``presetn`` rises. An access started in the first two
``pclk`` cycles after the rise is then served normally and ends at the fourth rising edge after
the rise in simulation (the fifth if the reset synchroniser takes an extra cycle to settle).

An APB reset that begins while the core is loading its configuration cannot restore the
configuration registers at once, because the core is still taking them. This happens when
``rst_n`` rises shortly before ``presetn`` falls, or a few ns after (in simulation, from about
40 ns before to 5 ns after, depending on the clock phases). The core then loads the values
written before the APB reset, and the configuration registers return to their reset values once
the load is done. Until then every access to a configuration register waits with ``apb_pready``
low, so that a read never returns a value from before the reset. Counting the first rising edge
of ``pclk`` after ``presetn`` falls as edge 1, such an access ends at edge 8 at the latest in
simulation. In silicon the reset synchroniser and the synchroniser of the load request can each
take one more cycle to settle, so the bound is edge 10. A read returns the reset value with
``apb_pslverr`` low. The wait is seen only after a short APB reset, since a longer one ends after
the restore. Accesses to ``ID``, ``STATUS`` and the core registers do not wait for it.

A core released while ``presetn`` is low waits, with ``rx_ready`` low, until the APB side leaves
reset, and then loads the reset values. Apart from that, both resets together behave as each
alone. In scan shift (``scan_en`` high)
nothing is specified at the functional ports.

Simultaneous requests
---------------------

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - credits returned by an UpdateFC and a set of candidates
     - the returned credits count for that set
   * - a TLP's last DW leaving and the same queue receiving a new TLP
     - both take effect; the credits go to the return rule's pool
   * - release of a pair and its allocation to another queue
     - a pair freed in cycle *t* can be allocated from cycle *t* + 1
   * - ``eg_stop[q]`` rising and a pick of queue *q*
     - the pick stands; it counts among the 8 beats allowed after the stop
   * - an APB write to a counter and an event that counts in it
     - the written value stands and the event is lost
   * - an APB write to an ``RX_ERRORS`` bit and an error of that kind
     - the bit stays set
   * - the edge at which the core's logic is reset (edge 3 of Resets) and a beat, a DLLP
       transfer, a candidate set or an APB core access
     - the beat is not taken, ``dllp_valid``, ``eg_valid`` and ``tx_grant`` are low, the access
       ends with ``apb_pslverr``
   * - the edge at which the APB logic is reset and an APB access
     - ``apb_pready`` is low, so the access does not end there
   * - an InitFC round for one VC and an UpdateFC due for a completed VC
     - they take turns, one DLLP each
   * - two UpdateFC pools due at once
     - served round robin, one DLLP per ``dllp_ready``

Pin order
---------

Every wide bus leaves on the north edge in the link-layer neighbour's pin order. From west to
east: for *k* = 0 to 63, byte *k* of ``rx_data`` (bits [8k+7:8k]) and then byte *k* of
``eg_data``; then ``rx_valid``, ``rx_ready``, ``rx_beat``, ``eg_valid``, ``eg_dw_valid``,
``eg_sot``, ``eg_eot``, ``eg_vc``, ``eg_type``, ``eg_flush``, ``eg_ready`` and ``eg_stop``; then
the ``dllp_`` ports; then the ``tx_`` ports. The west edge holds the APB ports, the clocks, the
resets and the scan ports.

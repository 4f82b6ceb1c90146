Revised buffer path
===================

This record covers the first buffer path of Revision 2 that passes the testbench: the allocator
places each run a quad at a time and keeps only an open quad for each queue, and the egress reads
the banks and that open quad. It replaces the first plan's line assembly registers and lane
slices, and the quad trial of the previous record (First quad-based buffer path) that was never
merged.

Structure
---------

- A0 works out the queue position of every segment of the chunk (segment 0 continues the last
  TLP, segment *s* + 1 starts at slot *s*), the pairs that crossing queues take from a pool of 16,
  the start masks, two ordering groups per NP and Cpl queue, and for every complete quad its bank,
  port and address.
- A1 rotates each segment by its fill modulo 4 into one of two 20-DW vectors (even and odd
  segments), fills the lanes below a segment's start lane from the tail of the queue's latest
  earlier segment in the chunk or from its open quad, and places the complete quads in the write
  registers of their ports (A from vector 0, B from vector 1). A quad that finds its register
  taken waits in its vector's retry register; a second such quad holds the chunk.
- Writes take the quad ports first. E0 picks no beat whose ports are written in its read cycle,
  and a read enables only the quads of its beat.
- The visible fill of a queue moves when every quad of a chunk is written, in chunk order. E0
  copies the picked queue's open quad at the pick (S1).
- The egress keeps the start masks and next pair of its head pair and of the pair after it, from
  the allocator's view for the tail and previous pairs, and reads older pairs from the link and
  descriptor macros one pair ahead (R6, S2).
- Each NP and Cpl queue has four barrier entries, and a beat may start the TLPs of every leading
  entry whose barrier is met.
- The beat FIFO has eight entries.

Faults found by the testbench on the way
----------------------------------------

.. list-table::
   :header-rows: 1

   * - run and first failing line
     - cause
     - fix
   * - ``workload``: ``queue 9: TLP 2883 DW 2 is 98562563, expected 4d67cdf5``
     - the beat FIFO of five entries overflowed under the allocator's holds (68 held cycles in
       1,040, three of them in four cycles)
     - eight entries, later the retry registers
   * - ``ordering +seed=3``: ``queue 10: no beat in the 60 cycles after its eg_stop fell, with TLP
       425 first and no older P of VC3 outstanding``
     - one barrier per chunk, taken after every P of the chunk, made an NP wait for a younger P
       that was stopped
     - two groups per chunk with exact counts
   * - ``ordering +seed=3``: ``queue 1: 5 TLPs waiting 60 cycles after its eg_stop fell, expected
       TLPs 476 and 477 behind the stopped P TLP 475``
     - two barrier entries merged four groups into one
     - four entries
   * - ``burst``: RX_ERRORS bit 1 set, the beat FIFO overflowed
     - chunks waited seven cycles for link writes of other queues, and the pair pool of eight
       ran dry when ten queues closed pairs in one flit
     - wait only for the crossing queue's own write, written first; pool of 16
   * - ``workload``: ``queue 7: TLP 6663 DW 2 is 0a600a11, expected 010b401b``
     - a beat stopped by a barrier inside the open quad read that quad from the bank
     - the open quad copy is used whenever the beat reaches into it
   * - ``burst``: ``released 4 cycles after a beat that closes pairs on queues 0 to 4, its first
       beat came 6 cycles after eg_stop fell, expected 5``
     - writes now take the ports first, so a release can wait a cycle at other release times than
       before
     - the interface note states 5 to 8 at every release time, and the testbench checks that

Figures
-------

.. list-table:: Unit syntheses at ``HDR_SLOTS`` = 5 (``make unit`` of a6d98cb) and the whole netlist
   :header-rows: 1

   * - unit
     - budget
     - cells
     - flops
   * - ``fcm_alloc``
     - 26,000
     - 99,910
     - 8,052
   * - ``fcm_egress``
     - 15,000
     - 48,189
     - 5,415
   * - ``fcm_unpack`` (beat FIFO of eight)
     - 14,000
     - 21,004
     - 6,477
   * - whole netlist, ``make synth`` of b3d03fd
     - 100,000
     - 205,539
     - 25,662

The first plan's netlist had 218,717 cells and 39,333 flops at ``HDR_SLOTS`` = 4. The flops fell
by 35%, the cells by 6%.

Where the allocator's logic goes, counted as generic gates after ``techmap`` and before mapping,
by source section (74,663 gates in all):

.. list-table::
   :header-rows: 1

   * - section
     - gates
   * - write and retry registers, their five-way loads
     - 19,198
   * - prior and tail quads (open-quad selects of six segments, the chain between segments)
     - 16,522
   * - open quads (reload of 12 open quads from six segment tails)
     - 8,076
   * - start masks
     - 4,761
   * - queue state update
     - 4,155
   * - rotate into the two vectors
     - 3,392
   * - everything else (A0 positions, pool, records, ordering groups, link writes)
     - 18,559

In the egress, the barrier FIFOs take about 9,700 gates, the head state and its updates about
7,000, the output FIFO 4,700 and 2,360 flops, and the bank select with the open-quad insert
3,700.

Bench figures of this tree (``signoff run --only lock,design,bench``, all 16 items pass):

.. list-table::
   :header-rows: 1

   * - figure
     - first plan
     - this path
   * - ``line_rate_pct`` (workload)
     - 98
     - 89
   * - ``line_rate_twelve_queues_pct``
     - 96
     - 86
   * - ``line_rate_queue_order_start_pct``
     - 100
     - 100
   * - ``line_rate_single_queue_pct``
     - 59
     - 61
   * - ``release_latency_max_cycles``
     - 8
     - 6
   * - held chunk cycles in the workload
     - none
     - 81 of 3,702 chunks

``HDR_SLOTS``
-------------

The whole netlist counted at each accepted value (``make synth HDR_SLOTS=N``):

.. list-table::
   :header-rows: 1

   * - ``HDR_SLOTS``
     - cells
     - flops
     - testbench
   * - 4
     - 188,244
     - 24,292
     - ``burst`` fails: a release waits 9 cycles, over the interface note's 8; workload line rate 87
   * - 5
     - 202,883
     - 24,617
     - every run passes; workload line rate 89
   * - 6
     - 208,526
     - 24,949
     - not run

Four comes nearest the planned size, but it breaks the release bound of the interface note, and
all three are about twice the ceiling, so the design keeps the planned value of 5. The three
counts are from the RTL before the skid register, which adds a chunk's A1 fields (966 flops) at
every value; with it the count at 5 is 206,106.

Placement
---------

Three placements (``make place THREADS=4``), functional mode at SS with placement parasitics and
ideal clocks:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells (flops) synthesised
     - WNS (ps)
     - TNS (us)
     - worst loop
   * - a6d98cb, skid register, register-only port mask
     - 206,106 (25,583)
     - -5,038.2
     - -20.39
     - egress pick to barrier counts; allocator free-map search to pool
   * - barrier counts from E1, registered met sum, free-pair staging
     - not counted
     - -2,312.3
     - -14.90
     - allocator tail pair through the egress's pick to the open-quad copy; free-map search
   * - b3d03fd, free-map search by groups of 16
     - 205,539 (25,662)
     - -2,397.4
     - -12.22
     - ``u_alloc.a1_valid`` through the port mask and the pick to ``u_egress.e1_ports``

The last placement, unit pairs below zero:

.. list-table::
   :header-rows: 1

   * - start unit -> end unit
     - endpoints below zero
     - worst (ps)
     - worst path
   * - allocator -> egress
     - 1,365
     - -2,397.4
     - ``u_alloc.a1_valid`` -> ``u_egress.e1_ports``
   * - allocator -> allocator
     - 3,417
     - -1,669.4
     - ``u_alloc.a1`` -> ``u_alloc.wr_data`` (A1 rotate, prior lanes and the write-register load)
   * - egress -> egress
     - 218
     - -1,411.4
     - ``u_egress.e1_starts`` -> ``u_egress.bar_count`` (the consume across four entries)

Its floorplan is a core of 336.96 x 224.64 um at 52.00% and 1.50. Placement holds 40,581 um2 of
cells (54%), 210,000 cells after repair, 64 of them SLVT; TNS with the flow's constraints is
-21.91 us and hold at FF before repair is -10.6 ps. The global route estimate of the report
(three maze iterations) ends with congestion: 11,141 congested gcells, 10,000 of them horizontal
(the report stops counting there), and an overflow of at least 38,241.

The first placement had -6,722.0 ps from ``u_alloc.wr_valid`` through the A1 placement,
``ck_hold`` and the take of every A0 register, and through ``port_busy`` into the egress's pick;
the skid register and the register-only port mask removed both. The barrier counts now take a
pick from E1, E0 uses a registered sum less the picks in flight, and the free-map search runs a
cycle ahead of the pool. What remains is the E0 pick itself (eligibility of 12 queues, round
robin, the picked queue's state and beat end, the open-quad copy) and the A1 chain from the
rotate through the prior lanes to the write registers.

.. image:: place_revised_path.png

The picture is the flow's placement density map: the 16 data macros stand in mirrored column
pairs on the south edge, the link and descriptor macros at the south-east corner, the wide
buses on the north edge and APB, clock, reset and scan on the west edge.

What is open
------------

- The buffer path is more than twice its budget, and the whole netlist is at 202,883 cells
  against the ceiling of 100,000. Neither the open quads nor the write registers have a cut that
  keeps their function, so the plan needs another decision on the write structure.
- Line rate fell from 98 to 89 in the workload. A TLP now spends more cycles in the buffer (the
  write registers, the visible fill that moves after the writes, and picks that wait for a port),
  and the credit loop had no margin at the assumed round trip.
- Nothing bounds the allocator's held cycles in a row, so the beat FIFO depth rests on the
  testbench's traffic and not on a derivation.
- A backlog in the beat FIFO lets the return rule's mirror run ahead of the partner, and in one
  case of ``registers`` the pools moved far enough that a TLP needing one header and one data
  credit fitted neither pool until the timer returned credits. With the retry registers that run
  passes, but the weakness remains. Deciding the mirror by a time stamp of each beat was tried and
  did not fix it.
- Placed timing is far from the 5% target (-2,397.4 ps against about -59), and the global route
  estimate is congested.
- Not run on this path: clock tree, routing, gate-level runs, equivalence.

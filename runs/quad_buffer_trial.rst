First quad-based buffer path
============================

We built the revised buffer path of the specification (open quads per queue, quads written
whole through write queues, the skew, the visible fill, the open-quad read at E1) as a first
trial and measured it against the unit budgets. It is not in this tree: it fails three runs of
the current testbench and is nowhere near its budget, so the first plan's buffer path stays
until the write bandwidth plan is decided.

Structure
---------

- A1 rotates each run by its fill modulo 4 into one of two 20-DW vectors (even runs in one, odd
  runs in the other; a TLP is at least 3 DWs, so two runs of one vector never overlap). The
  four quads of each vector give at most 8 complete quads a chunk.
- Each of those 8 candidate quads has 4 write-queue entries of its own, so an entry loads from
  one source. Each bank quad writes one waiting entry a cycle.
- An egress read enables only the bank quads of its beat. A bank is held from E0 picks for a
  cycle, and the next chunk is held by ``ck_hold`` (at most two held cycles in 14), when a
  candidate holds 3 entries.
- S1 is met by skipping a queue whose open quad A2 completes in that cycle.

Figures
-------

.. list-table:: Unit syntheses at ``HDR_SLOTS`` = 5
   :header-rows: 1

   * - unit
     - budget
     - cells
     - flops
   * - ``fcm_alloc``
     - 26,000
     - 122,510
     - 15,513
   * - ``fcm_egress``
     - 15,000
     - 37,472
     - 5,966

The allocator was broken down by synthesising copies with one structure replaced by inputs
(figures good to about 60 cells; the rows overlap, so they add up to more than the total):

.. list-table::
   :header-rows: 1

   * - structure
     - flops
     - cells
   * - quad write queues, port select and arbitration
     - 4,768
     - about 38,000
   * - barriers (counts, FIFOs, early groups)
     - 3,130
     - 26,700
   * - quad formation and open quads
     - 1,152
     - 25,100
   * - start masks
     - 816
     - 8,100
   * - A0 allocation and fills
     - 1,588
     - 7,900
   * - A1 control and rotate
     - 2,453
     - 11,600
   * - visible fill, classify, free list, link and descriptor buffers, open-quad read
     - 1,592
     - 11,400

In the egress, the E0 eligibility of two views a queue takes about 11,000 cells, the head state
6,100, the output FIFO 3,700 and the unskew 3,100.

Exact cuts found (one E0 view, the front DWs of a run taken from the previous run's tail quad)
save about 7,300 cells, and giving up the early barrier groups, a specification change, about
6,600 more. Smaller write queues failed: 2 or 3 entries a candidate, or one write a candidate,
overflowed in the workload or lost line rate (81% at 6 entries). The write queues need an 8-way
select on their load side whatever their shape, so no local cut brings the allocator near
26,000. The budgets need a decision on the write bandwidth plan, for instance fewer write ports
fed through a stall, before the buffer path is written again.

Line rate with this structure reached 96% in the workload and 95% with twelve queues, against
95% and 90% for the first plan's buffer path on the testbench of that time.

Testbench
---------

On the current testbench (new reset values, release latency at every release time) the trial
fails three runs:

- ``workload``: the write-queue overflow assertion of the allocator fires.
- ``burst``: a queue released 13 cycles after a pair-closing beat shows its first beat 7 cycles
  after the release, where the interface note says 5.
- ``registers``: TLPs are not delivered within 3,000 cycles.

Not run on the trial: the trace comparison to the end, mutants, coverage and timing. The write
queue depth rests only on the bench runs, and the pipeline model (S6 in the review table) shows
that 12 queues can be filled so that one flit puts 12 quads into one write queue.

Unit budgets of the revised plan
================================

The revised plan keeps a queue's open line in the banks and budgets every unit for a design of
about 85,000 cells, at most 100,000 (specification, Cells and area). Each unit is synthesised
alone with ``make unit UNIT=NAME HDR_SLOTS=5`` before it is integrated. This record holds the
first round of unit cuts, made with the ports and their cycle timing unchanged, so that the
buffer path of the first plan still runs with them.

.. list-table:: Unit syntheses at ``HDR_SLOTS`` = 5
   :header-rows: 1

   * - unit
     - budget
     - before (cells, flops)
     - after (cells, flops)
     - main change
   * - ``fcm_unpack``
     - 14,000
     - 18,959, 4,885
     - 20,455, 4,885
     - ``ck_hold`` and the beat FIFO assertion; no cut found (specification, Unpacker cells)
   * - ``fcm_credit_ret``
     - 14,000
     - 29,275, 3,738
     - 22,192, 3,018
     - dedicated header limit of 1 or 2, so slot *s* of the receive charge has *s* + 1 outcomes
       in place of 2^s
   * - ``fcm_tx_gate``
     - 11,000
     - 20,707, 1,668
     - 14,884, 1,440
     - each pool keeps its room and the loop updates it (specification, Transmit gate size)
   * - ``fcm_core_regs``, ``fcm_apb_regs``
     - 5,000
     - 7,040, 1,290
     - 4,771, 1,290
     - outputs stored inverted, clock gates on the snapshot, the read data and the APB words
   * - ``fcm_alloc``, ``fcm_egress``
     - 26,000, 15,000
     - first plan
     - first plan
     - the buffer path of Revision 2 is not in this tree yet
   * - ``fcm_unpack``
     - 14,000
     - 20,455, 4,885
     - 18,102, 4,779
     - chunk fields on a clock gated by ``ck_hold`` and the next chunk, stored inverted; window of
       68 bits; exit compares once after the chain (specification, Unpacker cells)

The unpacker first held its chunk register on a clock gated by ``ck_hold`` (18,828 cells). The
top ties ``ck_hold`` low until the revised allocator drives it, and the flow's timing analysis
passes no clock edge through a gate whose enable is constant, so 613 allocator endpoints were
left unconstrained and the CI flow check failed. The register now holds through its enables on
``clk``, which costs 1,627 cells, and the gate can return with the allocator that drives the hold.

In the second round the unpacker came down by 2,353 cells and 106 flops, and it is still 4,102
cells over. The gate that holds the chunk fields now also stops when no chunk follows, so its
enable carries the first chunk lane and is never constant with ``ck_hold`` tied low. In the
whole netlist of the first step (``make synth``, ``HDR_SLOTS`` = 4) the timing analysis with the
flow's constraints reports no unconstrained endpoint, and the gated ``ck_data`` flops are timed
on both sides:

.. code-block:: text

   u_unpack.ck_data_n[100]_reg/D (DFFHQNx1_ASAP7_75t_L) 1122.87  343.30  779.57 (MET)
   u_unpack.u_chunk_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)   1099.19  306.59  792.60 (MET)

.. list-table:: ``make unit UNIT=fcm_unpack HDR_SLOTS=5``
   :header-rows: 1

   * - step
     - cells
     - flops
   * - before
     - 20,455
     - 4,885
   * - chunk fields gated and stored inverted
     - 18,600
     - 4,885
   * - window of 68 bits, lane valid from the read position
     - 18,358
     - 4,827
   * - exit compares after the chain
     - 18,102
     - 4,779

At ``HDR_SLOTS`` = 4, as the top configures it, the unit has 18,198 cells and 4,760 flops
(20,169 before). Two cuts were dropped: the data credits decoded per slot cost 150 ps of slot
path slack, and the FIFO data stored inverted moved its inverters behind the entries. The bench
passed 16 of 16 after each step, but it ties ``ck_hold`` low, so the hold through the new gate
has not been simulated. Placement and timing with wires were not run.

Only the register blocks meet their budget. The loop of the transmit gate grew from 913 to
1,012 ps without wires in the cut, against about 700 ps planned, and none of these units has
been placed since.

The whole netlist (``make synth``, ``HDR_SLOTS`` = 4 as configured) of this tree has 218,717
cells and 39,333 flops, with the allocator at 122,930 and the egress at 37,918 cells. The same
allocator counted 156,898 cells while its 16 lane slices were kept as modules, because
flattening now lets synthesis share logic across the lanes. The netlist is still more than
twice the ceiling of 100,000, and almost all of the excess is the first plan's buffer path.

Not run on these cuts: placement, timing with wires, gate-level runs and equivalence. The bench
(16 of 16), coverage, mutants (survivors 26, 91, 92, 94, 96 and 99) and the trace comparison
(0 of 12 runs differ) pass on the tree with the unpacker, credit return and register cuts
(``signoff run --only lock,design,bench,mutants,coverage -j 6``, ``make trace``), and the bench
passes again with the transmit gate's.

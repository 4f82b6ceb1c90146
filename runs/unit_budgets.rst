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

The unpacker first held its chunk register on a clock gated by ``ck_hold`` (18,828 cells). The
top ties ``ck_hold`` low until the revised allocator drives it, and the flow's timing analysis
passes no clock edge through a gate whose enable is constant, so 613 allocator endpoints were
left unconstrained and the CI flow check failed. The register now holds through its enables on
``clk``, which costs 1,627 cells, and the gate can return with the allocator that drives the hold.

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

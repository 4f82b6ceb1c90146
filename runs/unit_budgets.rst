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
   * - ``fcm_tx_gate``, second cut
     - 11,000
     - 14,884, 1,440
     - 12,167, 1,499
     - pool rooms of the next set selected in C1, one header sum per candidate and pool kind,
       AND-OR pool writes, 11-bit positive demands (specification, Transmit gate size)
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

The second cut of the transmit gate took it from 14,884 to 12,167 cells at ``HDR_SLOTS`` = 5
and from 14,802 to 12,316 at ``HDR_SLOTS`` = 4, still above its budget of 11,000. The excess was
in the pool update (written through a priority chain of the last set's four candidates, then
loaded by the DLLP), in 30 header sums where eight serve, and in the select of the room taken.
The specification (Transmit gate size) lists the changes and where the remaining cells are.
``make unit UNIT=fcm_tx_gate HDR_SLOTS=5`` now reports::

    fcm_tx_gate: 12167 cells, 1499 flops

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells at ``HDR_SLOTS`` = 5
     - 14,884
     - 12,167
   * - cells at ``HDR_SLOTS`` = 4
     - 14,802
     - 12,316
   * - flops
     - 1,440
     - 1,499
   * - buffers
     - 1,429
     - 1,082
   * - worst loop path in the unit netlist (ps)
     - 964
     - 993

The loop is not shorter. It now starts at flops, because the pool select moved to C1, but
synthesis maps for area against the 1,176 ps period and builds the 12-bit sum as a ripple of
seven majority cells, so the path stays near 1,000 ps without wires against about 700 ps
planned. The path was read with OpenSTA on ``build/unit/fcm_tx_gate/synth.v`` (LVT SS, ideal
clock, no wires)::

    Startpoint: ded_forward[15]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: ded_forward[0]_reg (rising edge-triggered flip-flop clocked by clk)
                   993   data arrival time
                   174   slack (MET)

Every step kept the ports and the cycle of every grant. Besides the bench after each step, we
compared each step's gate with the gate of the first round under random candidates, DLLPs and
resets (six seeds of 100,000 to 300,000 cycles each) and found no difference at its ports. That
comparison is kept out of the tree.

On the final RTL, ``signoff run signoff/saltbush_fcm.toml --only lock,design,bench,mutants,coverage
-j 3`` passes every item (bench 16 of 16, coverage 5 of 5, mutants 2 of 2). The mutants check
leaves two survivors in the transmit gate, and no test yet kills either:

* 16, a carry-propagate bit of a dedicated outcome sum stuck at 1 (``prefix_add``). The bench
  never meets a dedicated data room whose sum takes that carry and decides a grant with it.
* 92, the data infinite flag of the dedicated pool of VC 2 Cpl stuck at 0 in its UpdateFC load.
  The bench sends no UpdateFC to a dedicated pool whose data credits are infinite.

The other survivors (7, 94 and 96) are in the register block, the unpacker and the egress.
Not run on this cut: the whole-design synthesis, placement and timing with wires, gate-level
runs, equivalence, the trace comparison, the four-state run and the scan simulation.

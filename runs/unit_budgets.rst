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
   * - ``fcm_credit_ret``, second round
     - 14,000
     - 22,192, 3,018
     - 19,684, 2,844
     - 8-bit record positions, 2-bit dedicated header totals, pool rooms from the records'
       choice of dedicated slots (specification, Credit return cells)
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

Credit return, second round
---------------------------

The credit return unit was still 8,192 cells over its budget after the first round. We found where
the cells go by synthesising copies of the unit with one structure replaced by inputs, and by
counting each cell with the registers that its output reaches. The records of the return rule
came to about 6,600 cells, the charge loop to 5,500 and the UpdateFC pools to 5,500.

Two cuts were kept, both with every port event on its cycle:

* The record positions and the count of a queue's outstanding TLPs went from 9 to 8 bits, and
  the waiting header credits of a dedicated pool from 8 to 2 bits. Both bounds follow from the
  credit limits (specification, Credit return cells).
* Each pool's held room now takes off the data credits of the dedicated slots that the records
  select anyway, so the rooms left by the slots, registered in X2, and the five-way priority
  select per pool are gone. The loop marks the second dedicated slot of a pool, which replaces
  a count per pool in the records.

From ``make unit UNIT=fcm_credit_ret HDR_SLOTS=5``, before and after::

    22192   2870.7 cells
     3018  880.049   DFFHQNx1_ASAP7_75t_L
     1977  144.123   BUFx2_ASAP7_75t_L

    19684 2.64E+03 cells
     2844   829.31   DFFHQNx1_ASAP7_75t_L
     1464  106.726   BUFx2_ASAP7_75t_L

.. list-table:: Credit return unit alone
   :header-rows: 1

   * - ``HDR_SLOTS``
     - cells before
     - flops before
     - cells after
     - flops after
   * - 4
     - 19,506
     - 2,827
     - 17,883
     - 2,666
   * - 5
     - 22,192
     - 3,018
     - 19,684
     - 2,844

Several other cuts synthesised larger or slower and were dropped: one sum of the shared charges in
X3 in place of two (120 cells more, 130 ps less slack in X3), the records as a shift register
without a head pointer (230 more), compares in place of the outcome sums with one subtraction
after the choice (no saving, the loop 210 ps longer), the pool match of two sets registered from
pool numbers (80 more), the return remainders formed after the choice (70 more), and three
registers replaced by decodes or flags of registers already there (140 to 310 more). Taking
the pool rooms straight from the charges in X2, with the refill added after them, saved 860
cells but left the path into the next set's slot rooms 135 ps short without wires. Adding the
refill to the held room instead gave the cut above.

Without wires the worst slack of the unit is 106 ps in the loop (``slot_room_data``), against
157 ps before on the pool room path. The same logic in another source order gave 203 ps.

The unit stays about 5,700 cells over its budget, and the specification (Credit return cells)
names the structures that hold the rest. The bench passes after each cut
(``signoff run signoff/saltbush_fcm.toml --only lock,design,bench -j 3``, 16 of 16), and the
output traces of its 12 runs, printed with ``+trace``, are identical to those of the unit before
the cuts. With mutants and coverage (``--only lock,design,bench,mutants,coverage -j 3``) all
items pass: coverage 5 of 5, mutants 28 of 30 over all modules (two more proved equivalent) and
17 of 20 in control logic. The five credit return mutants of this draw were all caught, and the
survivors (7, 17, 91, 93 and 95) sit in the register block, the transmit gate, the unpacker and
the egress. Not run on these cuts: placement, timing with wires, gate-level runs, equivalence,
the trace comparison of the two bankings and the whole netlist.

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

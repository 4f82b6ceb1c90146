Seventh pass: placement density, routability mode and DW-slice fences
=====================================================================

The sixth pass's global route overflowed by 834, mostly on M6, in one block over the middle
macro columns. We took the RTL of d2d92c7 (the sixth pass's RTL with the ordering fix) from
synthesis to placement in a fresh build folder, then placed it again from the same scan-replaced
database with other placement settings, and compared the placements with ``make route-probe``
(global route estimate, flow layer adjustments, two congestion iterations) on each stitched
database. Global placement ran with 2 to 6 threads.

Placement of d2d92c7
--------------------

.. code-block:: text

   synthesis                 237,726 cells, logic-level worst +75.6 ps (u_alloc starts_taken -> barrier_val)
   floorplan                 core 367.36 x 244.89 um, 89,963 um2, utilisation 51.98%, aspect 1.50
   after placement repair    244,425 cells, 48,725 um2 (54%), SLVT 15 cells
   functional WNS / TNS      -627.0 ps / -381.6 ns

   u_egress -> u_egress       810  -627.0  head_taken[5] -> gen_head_select[2].gen_copy[0].advance
   u_egress -> u_alloc         24  -539.0  head_taken[5] -> taken_last[6]
   u_tx_gate -> u_tx_gate     104  -497.7  c1_ded_earlier[7] -> c1_ded_earlier[15]
   u_egress -> u_line_bank    923  -364.5  e1_queue[1] -> bank 1 column 7 wd_in[22]
   u_alloc -> u_alloc        1620  -209.4  starts_taken[123] -> barrier_val[524]

The placement report also lists 24 D pins of the ordering fix's early-group registers
(``u_alloc.c_early_delta``, ``c_early_count``, ``c_barrier_earlier``) with a slew of up to
1,178 ps against 320, which the placement's design repair left.

Congestion by placement setting
-------------------------------

The density is the placer's target. At 0.62 the cells fill about 80% of the free area, as the
placer's own suggestion lines show (0.56 for 90%, 0.63 for 80%).

.. list-table:: Route probe on the stitched placement (overflow after two iterations)
   :header-rows: 1

   * - setting
     - M2
     - M4
     - M6
     - total
     - wire (m)
   * - density 0.62 (committed)
     - 932
     - 1,285
     - 2,822
     - 5,090
     - 3.296
   * - density 0.62, routability mode
     - 916
     - 1,599
     - 2,419
     - 4,968
     - 3.306
   * - density 0.50
     - 885
     - 6,349
     - 7,011
     - 14,283
     - 3.614
   * - density 0.50, routability mode
     - 1,003
     - 6,863
     - 7,204
     - 15,121
     - 3.615
   * - density 0.70
     - 1,905
     - 1,844
     - 3,694
     - 7,546
     - 3.113
   * - density 0.80
     - 4,309
     - 3,993
     - 5,883
     - 15,138
     - 2.957
   * - density 0.62, DW fences 8 x 100 um
     - 43,559
     - 23,805
     - 29,532
     - 149,853
     - 3.218
   * - density 0.62, DW fences 12 x 140 um
     - 35,069
     - 46,880
     - 22,961
     - 116,129
     - 4.021

Spreading the cells (0.50) lengthens the wires by 10% and moves the hot block into the channels
between the macro columns without thinning it. Packing them (0.70, 0.80) shortens the wires but
crowds M2. The routability mode (``PLACE_ROUTABILITY=1``) takes 2% off the overflow, too little to
matter. The committed 0.62 stays.

The fences (``DW_SLICES=1``, ``flow/dw_slices.tcl``) held the 15,312 line and rotated-segment
registers of the allocator in 16 exclusive regions, one over the macro column of each DW, as the
floorplan's north band has them. The registers' select and merge logic then crowded the edges of
each fence, and the middle block stayed:

.. image:: seventh_pass_placement_congestion.png

(left, density 0.62 without fences; right, with 8 x 100 um fences.) Fences on the registers
alone do not slice the data path, because most of the cells are the merge multiplexers in front
of them, which the placer cannot tell apart by name in the flat netlist.

Diagnosis and next step
-----------------------

The overflow follows the allocator's merge network and the egress's reads of the line
registers, not the placement density. Two ways remain open: the fanout of each rotated segment
bit into the 12 queues' merge multiplexers (24,576 ``merge_lane`` nets), which a change in the
RTL can cut, and fences that take the merge cells too, which needs their names kept through
synthesis (hierarchical synthesis of the merge as a module per DW).

Not run on this pass: the clock tree, global and detailed routing, and the sign-off. The
allocator change of 2df956e (clock-gate enables from registers) came after these placements.

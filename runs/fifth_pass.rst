Fifth pass: synthesis without FSM recoding and scan order by leaf, to the tree
=============================================================================

This pass runs the flow of e16d068 on the frozen RTL of 9133d4b in a build folder of its own,
with 8 threads: synthesis without FSM recoding, and the scan chains ordered by clock leaf in the
tree stage. It had reached the tree and setup repair when this record was written, and global
routing was running.

.. list-table::
   :header-rows: 1

   * - item
     - fourth pass (0f620a9)
     - this pass (e16d068)
   * - synthesised cells, with buffers
     - 214,146
     - 212,925
   * - placed WNS, flow constraints (ps)
     - -2,038.1
     - -2,040.7
   * - functional WNS after the tree and setup repair (ps)
     - -447.7
     - -483.9
   * - hold after the tree, flow constraints, placement parasitics (ps)
     - -163.8
     - -176.0
   * - hold endpoints below zero
     - 15,665
     - 6,021
   * - hold total (ns)
     - -467.1
     - -226.3
   * - cells after setup repair, SLVT share
     - 224,646, 1.3%
     - 223,790, 1.3%
   * - design area after setup repair
     - 46,277 um2, 56%
     - 46,204 um2, 56%

The tree stage's report (``scan_reorder.txt``) has each chain's leaves and link lengths. The
hold count was taken in a separate session on the pass's ``cts.odb`` with the flow's
constraints and placement parasitics. The worst hold path is still a macro write input, and
hold repair stays off (``HOLD_REPAIR = 0``), since about 6,000 endpoints would take the repair
more than an hour and a half at the rate seen in the fourth pass.

Not run yet: global routing (started), detailed routing, fill, GDS and the sign-off run.

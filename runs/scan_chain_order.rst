Scan chain order and the routing demand of the first pass
=========================================================

The first pass could not be routed: global routing on the tree's database left 927,806
overflow with 5.60 m of wire. We traced the demand back stage by stage with a global route
estimate (``make route-probe``, the flow's layer adjustments, 2 congestion iterations, 4
threads) on the databases of the first pass, RTL 23b7f40.

.. list-table::
   :header-rows: 1

   * - database
     - wirelength (m)
     - demand (% of derated tracks)
     - M3 / M5 / M7 (%)
     - overflow
   * - global placement
     - 2.84
     - 38.0
     - 47.1 / 31.4 / 13.3
     - 25,008
   * - scan chains stitched (first pass)
     - 5.45
     - 76.4
     - 95.4 / 84.2 / 71.4
     - 771,885
   * - detailed placement (first pass)
     - 5.51
     - 76.8
     - 98.2 / 83.3 / 70.4
     - 882,229
   * - scan chains stitched, order fixed
     - 2.95
     - 39.5
     - 50.2 / 33.9 / 14.4
     - 25,563

Stitching added 2.6 m of wire, nearly all of it on the vertical layers. The stitch script orders
each chain's flops in a vertical strip by 10 um bands, walking the bands east and west in turn.
It sorted by band first and by position along the band second, and Tcl's ``lsort`` is stable, so
the second sort decided the order: the chain took its flops by x alone and jumped up and down
the 234 um strip at every link. The sorts now run the other way round, position first and band
last. The chain report has a column for the flop to flop distance along each chain, about 7 mm
a chain and 106 mm in all after the fix::

    chain  clock   flops  link (um)  first ...
    0      clk      2288       7269  u_alloc.gen_queue_line\[8\]...
    15     pclk      438       1328  u_apb_regs.apb_prdata\[18\]_reg ...

With the order fixed, the stitched placement needs what global placement needed, and the
congestion that is left sits in the middle of the core, over macro columns 2 to 4, mostly on the
horizontal layers (M2, M4 and M6 with 7,916, 7,011 and 10,156). The first pass's diagnosis,
that the cell count alone made the core unroutable, was wrong.

.. image:: scan_chain_order.png
   :width: 500

Lane anchors, tried and left out
--------------------------------

Before the cause was found we fixed the 20,528 lane-sliced data registers (assembly lines,
beat FIFO, chunk lanes, read and output registers) in bands under their DW's north pins for
global placement. The placer did not converge with them: at an overflow of 0.20 its wirelength
was 2.59 m against 1.91 m without anchors, and it then diverged (16.9 m at iteration 490). The
run was stopped and the anchors were not kept.

Not checked
-----------

These are estimates with 2 congestion iterations, not the flow's global route, and the
databases before the tree carry no clock wiring.

Second pass: the frozen RTL with the scan order fixed, to global and detailed routing
=====================================================================================

This pass took the frozen RTL (23b7f40) from the stitched placement of the first pass's
netlist through placement, the clock tree, setup repair and global routing with the flow of
3641a22, in the build folder under /var/cache. The scan chains were stitched again with the order
fixed (:doc:`scan_chain_order`); synthesis, floorplan, power grid and global placement were
the first pass's, whose stamps were unchanged. Threads were 8 for placement and the tree and 6
for global routing.

Placement, tree and setup repair
--------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - first pass
     - this pass
   * - scan chain length, flop to flop
     - not reported (about 2.6 m by the route estimate)
     - 106 mm over 16 chains
   * - placed WNS, functional mode (ps)
     - -692.1
     - -692.1
   * - design area after placement
     - not reported
     - 44,665 um2, 54%
   * - WNS after the tree and setup repair, functional mode (ps)
     - -471.6
     - -465.9
   * - design area after the tree and setup repair
     - 47,683 um2, 58%
     - 46,142 um2, 56%
   * - SLVT share after setup repair
     - 1.1% (2,588 of 233,588)
     - 1.0% (2,237 of 222,933)

The placed paths are the first pass's: the worst is ``eg_ready`` into the allocator's
``taken_last`` (-692.1 ps with ideal clocks), then the allocator's line close into the egress
E1 stage (-604.2 ps). The tree took 513 s and setup repair 1,508 s::

    Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
       0 |       0 |       0 |        0 | ... | -768.267 |  -412049.1 | -1243469.0 |   5296
   final |       0 |    2306 |        9 | ... | -465.906 |  -288988.1 |  -858679.1 |   5246

Hold on the tree
----------------

Hold was not repaired (``HOLD_REPAIR`` = 0). On the tree, before setup repair, with the flow
constraints at SS and FF, 14,197 endpoints have negative hold slack:

.. list-table::
   :header-rows: 1

   * - endpoint
     - with negative hold slack
     - worst (ps)
   * - scan input (SI)
     - 9,223
     - -134.4
   * - functional data input (D)
     - 3,783
     - -115.6
   * - macro input
     - 1,066
     - -126.7
   * - scan enable (SE)
     - 125
     - -154.1

The worst SI path runs from ``u_credit_ret.x1_need_hdr[130]_reg``, clocked at 371 ps at FF, to
``u_egress.e3_credits[15]_reg``, clocked at 537 ps, next to it in the chain. The first pass put
the skew down to the gated registers arriving about 140 ps before the ungated ones. We measured
that on this tree, gate by gate, with a script that was to put delay buffers in front of each
clock gate: against the ungated registers' median arrival of 634.1 ps at SS, the mean arrival
behind a gate lay between 40.1 ps early and 74.3 ps late, so the gates are not the cause and
the script was not kept. The spread is in the register tree itself. Over all 34,338 clk
register clock pins of the tree, the arrivals are:

.. list-table::
   :header-rows: 1

   * - corner
     - least
     - 1st percentile
     - median
     - 99th percentile
     - greatest
   * - SS, late (ps)
     - 584.6
     - 604.9
     - 647.7
     - 712.4
     - 751.9
   * - FF, early (ps)
     - 349.7
     - 359.0
     - 384.7
     - 443.0
     - 471.5

About 110 ps of spread at FF, and 5% OCV on an insertion delay of about 650 ps at SS (385 at
FF), give hold misses of this size between neighbouring flops. Hold needs either a tree with
less insertion delay and spread or a hold repair that runs at this size.

Global route
------------

With the clock tree's non-default rules on 836 nets, the router overflowed after its 10
congestion iterations and began again with the rules off some of the nets, as in the first
pass. The stage now takes the rules off before routing. Global routing then took 50 minutes and
ended with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1249378        655610           52.47%             3 /  0 / 513
    M3             2022619       1092521           54.02%             1 /  2 / 83
    M4             1896794       1049431           55.33%             3 /  0 / 898
    M5             2196433        979224           44.58%             1 /  2 / 71
    M6             1758418        754261           42.89%             5 /  0 / 2864
    M7             1904990        417788           21.93%             1 /  2 / 45
    Total         11028632       4948835           44.87%            14 /  6 / 4474

    [INFO GRT-0018] Total wirelength: 3384186 um

The flow stops there (``GRT-0116``). Against the first pass (927,806 overflow, 5.60 m, 78% of
the derated tracks) the demand has almost halved. What is left lies over the middle of the core,
above macro columns 3 and 4, which stand back to back, and in a horizontal band just above the
macro rows, mostly on M6 and M4.

.. image:: second_pass_global_route.png
   :width: 500

M4 holds only the macros' pins and M5 to M7 none, so their adjustments (0.2 on M4, 0.1 above)
kept tracks that the detailed router does not need for pin access. A route probe on this
tree's database with 0.1 on M4 and none on M6 and M7, M2, M3 and M5 unchanged, ended its 10
congestion iterations in 25 minutes with 223 overflow (M6 144, M4 46, M2 29) and 3.27 m of
wire, and the flow now uses those adjustments::

    make route-probe PROBE_DB=.../cts.odb PROBE_ITERATIONS=10 THREADS=2 \
        ROUTING_ADJUSTMENT="M2 0.45 M3 0.35 M4 0.1 M5 0.1 M6 0 M7 0"
    Total         11738347       4797018           40.87%             7 /  2 / 223

To reach the sign-off however dirty, the same stage was run again in a second build folder with
``GLOBAL_ROUTE_OVERFLOW=1``, which keeps the routes with their overflow (same result, 3,445 s),
and detailed routing started from it.

Detailed route
--------------

Detailed routing (12 threads) finished pin access and track assignment in 17 minutes, at
5.3 GB. In its first iteration it could not reach the pins of the bank 0 macros::

    [ERROR DRT-0255] Maze Route cannot find path of net line_data\[310\] in worker of routeBox ( 167580 31920 ) ( 171570 35910 ).
    Failed to find a path between pin u_line_bank.gen_bank\[0\].gen_column\[4\].u_macro/wd_in[54] and source aps:

and its memory grew by about 1 GB every 20 seconds, to 45 GB of the machine's 47, so it was
stopped at 10% of the iteration. The macros of the bottom row stood 1.08 um above the core's
edge, where all their M4 pins lie half a track pitch between two M4 tracks
(:doc:`ci_checks_bad_inputs`, Macro pins on M4 tracks). The macro script now flips them, and the
flow was run again from the floorplan (:doc:`third_pass`).

Not run
-------

Fill, the final views, GDS, the sign-off run and the own checks on a final netlist. Timing at
global route was reported only with the flow constraints (WNS -2,672.8 ps on the ``scan_en``
paths, hold -296.7 ps), not in the functional mode.

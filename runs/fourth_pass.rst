Fourth pass: the fixed RTL to GDS
=================================

This pass took the RTL of 9133d4b, with the credit return unit's record index fixed
(:doc:`gatesim_record_index`), from synthesis to global routing with the flow of 11a63d5, in a
build folder of its own under /var/cache, with 8 threads. Global routing ran with
``GLOBAL_ROUTE_OVERFLOW=1``. Nothing else changed from the third pass.

.. list-table::
   :header-rows: 1

   * - item
     - third pass (23b7f40)
     - this pass (9133d4b)
   * - synthesised cells, with buffers
     - 212,084
     - 214,146
   * - core at 52% starting utilisation
     - 351.54 x 234.36 um (52.01%)
     - 352.35 x 234.90 um (52.06%), die 354.51 x 237.06 um
   * - WNS after the tree and setup repair, functional mode (ps)
     - -490.1
     - -447.7
   * - hold after the tree, flow constraints (ps)
     - -157.6
     - -163.8
   * - cells after setup repair, SLVT share
     - 223,138, 1.2%
     - 224,646, 1.3%
   * - design area after setup repair
     - 46,179 um2, 56%
     - 46,277 um2, 56%
   * - global route overflow, wire
     - 350, 3.28 m
     - 191, 3.17 m

The credit return unit grew by about 1,900 cells, since the second dedicated record is now used
and kept. Global routing took 35 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1254922        643176           51.25%             2 /  0 / 24
    M4             2123465       1083544           51.03%             2 /  0 / 56
    M6             2012102        682464           33.92%             4 /  0 / 107
    Total         11796071       4609168           39.07%             8 /  1 / 191

.. image:: fourth_pass_global_route.png
   :width: 500

The tree stage's process had to be stamped by hand: its make was stopped after the repair had
written ``cts.odb``, so the stage was marked done without running it again.

Detailed routing, fill and GDS
------------------------------

Detailed routing then ran from the saved global route with one iteration
(``ROUTE_ITERATIONS=0``, 12 threads), as on the third pass, followed by fill and the GDS stream
(``make final GLOBAL_ROUTE_OVERFLOW=1 ROUTE_ITERATIONS=0`` at 0f620a9, whose flow scripts are
those of 11a63d5). The router's own lines::

    [INFO DRT-0199]   Number of violations = 113278.
    [INFO DRT-0267] cpu time = 13:41:11, elapsed time = 01:22:27, memory = 44907.96 (MB), peak = 47734.64 (MB)
    Total wire length = 2698879 um.
    Total number of vias = 3202707.

.. list-table::
   :header-rows: 1

   * - item
     - third pass
     - this pass
   * - detailed route stage (pin access, iteration)
     - 6,472 s (15 min, 89 min)
     - 5,891 s (12 min, 82 min)
   * - peak memory
     - 47.8 GB
     - 47.7 GB, with up to 25 GB of swap in use
   * - violations after one iteration
     - 120,615
     - 113,278
   * - wire, vias
     - 2.82 m, 3.19 M
     - 2.70 m, 3.20 M
   * - fill cells
     - 1,242,864
     - 1,253,506
   * - fill and GDS
     - 95 s, 89 s
     - 85 s, 69 s

Of the 113,278 violations, 48,286 are end-of-line keep-outs and 19,038 shorts, most on M2
(32,871 and 7,076). The bump pattern of the drop analysis is unchanged, since the die grew by
less than a strap pitch.

.. image:: fourth_pass_final.png
   :width: 500

Own checks on the final netlist
-------------------------------

Run in the pass's checkout with ``make -k -o final -o detail_route own-checks``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-final``
     - pass: die 354.51 x 237.06 um, core 352.35 x 234.90 um at 52.06% and 1.50, SLVT 2,830 of
       224,646 logic cells (1.3%), no 256x128 instance in the netlist or the GDS
   * - ``make scan-sim``
     - pass: 16 chains, 34,986 scan flops (2,303 or 2,304 a chain on ``clk``, 438 on
       ``pclk``), 380 s
   * - ``make xsim``
     - pass: no control output unknown after reset, 95 s

Hold repair probe
-----------------

Hold repair was tried on this pass's ``cts.odb`` in a scratch session (4 threads, placement
parasitics, the HB delay cells allowed), to see whether the flow's ``HOLD_REPAIR`` can be turned
on at this size. It found 15,665 endpoints below zero and in 11 minutes made 630 moves with
1,259 buffers, taking the worst hold slack from -163.8 to -105.5 ps and the total from -467.1
to -413.5 ns. At that rate the whole repair would take about four hours and some 30,000 buffers,
so it was stopped. Hold needs a smaller clock insertion delay and scan chains ordered by clock
leaf before a repair of this kind can finish.

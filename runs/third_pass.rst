Third pass: the frozen RTL with the bottom macro row on the M4 tracks
=====================================================================

This pass took the frozen RTL (23b7f40) from the floorplan to detailed routing with the flow of
a04b21d (its stages before global routing are those of 127ca1c), in the build folder under
/var/cache: 8 threads up to setup repair, 6 for global
routing and 12 for detailed routing. Synthesis was the first pass's, whose stamp was unchanged.
The macro script flipped bank 0 (R180 for the even columns, MX for the odd ones) and the link
macro (MX), so that every macro signal pin lies on an M4 track; everything else was as in the
second pass. Global routing ran with ``GLOBAL_ROUTE_OVERFLOW=1``, so that the pass goes on
with whatever overflow is left.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - power grid
     - 348
   * - global placement
     - 428
   * - placement
     - 725
   * - clock tree
     - 536
   * - setup repair
     - 1,458

.. list-table::
   :header-rows: 1

   * - item
     - second pass
     - this pass
   * - placed WNS, functional mode (ps)
     - -692.1
     - -749.6
   * - WNS after the tree and setup repair, functional mode (ps)
     - -465.9
     - -490.1
   * - TNS after setup repair, functional mode (ps)
     - -288,988
     - -303,075
   * - hold, flow constraints, SS and FF (ps)
     - -154.1
     - -157.6
   * - design area after setup repair
     - 46,142 um2, 56%
     - 46,179 um2, 56%
   * - SLVT share
     - 1.0% (2,237 of 222,933)
     - 1.2% (2,644 of 223,138)

The worst placed paths are those of the earlier passes (``eg_ready`` into the allocator and
the egress, the allocator's line close into the egress E1 stage). The flipped bottom row moved
the macros' clock pins, and the leaf buffers that now feed the bank 0 macros stand up to
163.7 um away (121.6 um before).

Global route
------------

With the adjustments of a04b21d (M4 0.1, M6 and M7 none; :doc:`second_pass`), global routing
took 40 minutes and left 350 overflow, against 4,474 with the old adjustments on the second
pass's placement::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1249348        635297           50.85%             1 /  0 / 32
    M3             2022619       1052147           52.02%             0 /  1 /  3
    M4             2114635       1078503           51.00%             3 /  0 / 64
    M5             2196407        878285           39.99%             0 /  1 /  5
    M6             2003615        753964           37.63%             3 /  0 / 246
    M7             2151683        419640           19.50%             0 /  0 /  0
    Total         11738307       4817836           41.04%             7 /  2 / 350

    [INFO GRT-0018] Total wirelength: 3279366 um

.. image:: third_pass_global_route.png
   :width: 500

With global-route parasitics and the flow constraints, whose worst paths are the ``scan_en``
tree at the core period, WNS is -2,326.8 ps and hold -183.1 ps. The functional mode was not
reported at this stage.

Detailed route
--------------

Detailed routing started with 12 threads and 64 iterations at most. Pin access took 13.6
minutes and track assignment 2.1, and no pin was unreachable this time (no ``DRT-0255``). In
the first iteration the router's memory rose to 43.9 GB of the machine's 47 by 20% of the
design and then held::

    Completing 10% with 0 violations.
    elapsed time = 00:06:19, memory = 24594.46 (MB).
    Completing 20% with 31587 violations.
    elapsed time = 00:13:21, memory = 43464.85 (MB).
    Completing 30% with 34857 violations.
    elapsed time = 00:17:44, memory = 43856.40 (MB).

A 48 GB swap file was added to the machine (outside the project) so that the run would not be
killed. At that rate the first iteration takes about an hour and each later one about as long,
so 64 iterations could not end within the session. The run was stopped and started again with
``ROUTE_ITERATIONS=1``, so that a routed database, however dirty, exists for fill, the final
views and GDS.

The restarted run repeated pin access and then its first iteration, which took 76 minutes with
its memory at a peak of 47.7 GB, 25 GB of it in swap. It ended with 120,615 violations
(mostly end-of-line keep-out, shorts and rechecks on M2 to M6) on 2.82 m of wire and 3.19 million
vias::

    Completing 100% with 98827 violations.
    [INFO DRT-0199]   Number of violations = 120615.
    [INFO DRT-0267] cpu time = 11:36:09, elapsed time = 01:16:18, memory = 44976.07 (MB), peak = 47716.29 (MB)

``ROUTE_ITERATIONS=1`` still runs a second iteration after the first (``-droute_end_iter`` counts
from 0), which could not end before the session did, so the run was stopped and wrote no
database.

Not run
-------

Fill, the final views, GDS, the sign-off run and the own checks on a final netlist. Hold was not
repaired. A routed database at this size needs a detailed route of several hours with about
48 GB, which is the machine's whole memory: the next pass should lower the router's memory
(fewer threads or fewer cells) or route from the saved global route in a session of its own.

Scan chains in the CI check
===========================

The floorplan and scan check in CI read the globally placed database (``global_place.odb``).
The chains are stitched one stage later, in ``scan_stitch``, so the check found no chain there,
said so and passed. None of its chain checks could fail in CI: 16 chains reaching their
``scan_out``, one clock a chain, chain 15 on ``pclk`` alone, no chain ending on a synchroniser's
first stage, and no scan flop left off a chain. The runs below use the netlist of b3d03fd
(205,539 cells, 25,662 scan flops) with ``THREADS=4``.

The check as it was
-------------------

``make ci-flow`` on the tree before the fix passed on the unstitched database::

    openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
        build/flow/floorplan.odb build/flow/global_place.odb flow/config.mk --global
    core 336.960 x 224.640 um, utilisation 52.00%, aspect 1.5000
    cells are not legalised yet: keep-out occupancy left out
    scan chains are not stitched yet: chain checks left out
    die 339.120 x 226.800 um (76912.4 um2), core 336.960 x 224.640 um
    SLVT 0 of 205517 logic cells, 0.0% against at most 32%
    check_floorplan: PASS

Fix
---

``make ci-flow`` now runs through ``scan_stitch``, and ``flow/ci_checks.tcl``,
``scripts/check_floorplan.py`` and ``signoff run --early`` all read ``scan_stitch.odb``. The
check fails on a database whose chains are not stitched, or that has no scan flops. Every caller
gives it a stitched database (``scan_stitch.odb`` in CI, ``place.odb`` and ``final.odb``
elsewhere), so there is no option to leave the chains out. ``--global`` still leaves out only the
count of cells in macro keep-outs, because cells are not legal before detailed placement.

The new check on the unstitched database fails with exit status 1::

    FAIL: scan chains are not stitched: none of the 25662 scan flops takes SI from another scan flop, so the chains cannot be checked on this database
    check_floorplan: FAIL (1)

On the stitched database it traces every chain and passes::

    chain 0: 1681 flops on ['clk']
    ...
    chain 14: 1682 flops on ['clk']
    chain 15: 438 flops on ['pclk']
    check_floorplan: PASS

We also made a copy of the stitched database in which the output buffer of chain 15 takes the
last flop of chain 14. The check fails on it::

    FAIL: chain 15 does not reach scan_out[15]
    FAIL: 438 scan flops are on no chain, for example u_apb_regs.apb_prdata_n\[0\]_reg
    check_floorplan: FAIL (2)

``flow/ci_checks.tcl`` passes on the stitched database (``CI PASS: constraints, endpoints, macros
and supplies``), with the scan inputs now driving flops and the scan outputs driven by them.

The early sign-off run
----------------------

``signoff help early`` says that with unstitched chains the inputs that drive nothing yet, the
delays of the scan outputs and whether exceptions match a path are not judged. On the stitched
database the run times 51,356 more endpoints, which are the SI pins of the 25,662 scan flops and
the 16 scan outputs in both modes. Both runs end in ``SIGNOFF PARTIAL`` with lock, placement,
constrained, exceptions and sdc passed, so CI now runs it on the stitched database.

.. list-table::
   :header-rows: 1

   * - step (``THREADS=4``)
     - on ``global_place.odb``
     - on ``scan_stitch.odb``
   * - ``scan_stitch`` stage
     - not run
     - 9 s
   * - ``flow/ci_checks.tcl``
     - 102 s, pass
     - 73 s, pass
   * - floorplan and scan check
     - 6 s, pass with the chains left out
     - 8 s, pass with 16 chains traced
   * - ``signoff run --early``, timed endpoints
     - 55,146
     - 106,502
   * - ``signoff run --early``, wall time
     - 4 min 11 s
     - 4 min 40 s

The stitch adds 9 s and the chain trace 2 s to the flow part of CI. The early run took 29 s more,
but it runs beside the bench and the trace comparison. ``ci_checks.tcl`` does the same work on
both databases, so we take its shorter second time as variation between runs.

Not checked
-----------

We did not run ``make ci`` as a whole, so its total time with this change is not measured.

CI flow checks on good and bad inputs
=====================================

The CI variant of the flow (``make ci-flow``) runs synthesis through global placement and then
``flow/ci_checks.tcl`` on the globally placed database, followed by ``scripts/check_floorplan.py``.
We ran the checks first on a throw-away stub of the top (the real ports, the three memory
wrappers with all 18 macros, about 54,000 cells of registers and rotate logic), because the RTL
was not complete yet. Each condition was then shown to fail on an input spoiled on purpose.

The first run found a real fault
--------------------------------

The first run on the stub failed on supplies::

    supply pin place3682/VDD is not on a POWER net
    [ERROR PSM-0069] Check connectivity failed on VDD.
    CI FAIL: 7100 supply pins unconnected

Timing-driven global placement keeps the buffers of its internal ``repair_design`` passes
(``place*`` instances), and nothing had connected their supply pins. We added ``global_connect``
after global placement and after ``repair_design`` in the place stage. The grid check in CI now
uses ``check_power_grid -floorplanning``, because cells are not yet legal after global placement
and their rails cannot touch the followpins. The supply pins of every cell are still held to a
supply net of their kind by the script's own loop.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - spoiled how
     - tool lines
     - result
   * - stub database, flow SDC
     - none
     - ``CI PASS: constraints, endpoints, macros and supplies``
     - pass
   * - SDC
     - ``set_false_path -to [get_ports no_such_port]`` appended
     - ``[WARNING STA-0366] port 'no_such_port' not found.``
       ``CI FAIL: 1 constraints match nothing``
     - fail
   * - SDC
     - both output delays of ``dllp_valid`` and ``dllp_data`` removed
     - ``Warning: There are 33 unconstrained endpoints.``
     - fail
   * - database
     - one data macro moved 27 nm west
     - ``macro u_line_bank.gen_bank\[0\].gen_column\[1\].u_macro is off the site grid``
     - fail
   * - database
     - the VDD pin of one cell disconnected
     - ``supply pin _55422_/VDD is not on a POWER net``
     - fail

``scripts/check_floorplan.py`` passed on the stub's floorplan and placed databases (utilisation
52.05%, aspect 1.5002, 16 chains, chain 15 with the 290 ``pclk`` flops only). Given the database
with the moved macro and a copy of the settings with ``MAX_ROUTING_LAYER`` set to M8, it failed
three ways::

    FAIL: bank 1 column 1 does not stand directly above bank 0
    FAIL: 194 cells lie in macro keep-outs
    FAIL: MAX_ROUTING_LAYER = M8 is outside M1 to M7

``scripts/check_no_withdrawn_macro.sh`` passed on the synthesised netlist and on a small GDS
with a ``fakeram_256x64`` reference. It failed on a copy of the netlist in which one instance was
renamed to ``fakeram_256x128``, on a GDS that references that cell, and on a missing file.

On the real RTL
---------------

On the globally placed database of the complete RTL (:doc:`place_first_rtl`) the checks took
about 4 minutes and passed (``CI PASS: constraints, endpoints, macros and supplies``).
``scripts/check_floorplan.py`` passed on its placed database, with the 16 chains traced through
the buffers that repair put on them.

Outline and SLVT share
----------------------

The floorplan check also reports the die and core outline, holds the die to 3:2 within 2% and
counts the SLVT share of the logic cells (fill and taps aside) against ``SLVT_LIMIT_PCT``. On the
placed database of 23b7f40 it passed::

    die 353.700 x 236.520 um (83657.1 um2), core 351.540 x 234.360 um
    SLVT 90 of 229156 logic cells, 0.0% against at most 32%

With a copy of the settings at ``SLVT_LIMIT_PCT`` = 0 it failed with
``FAIL: SLVT share 0.0% is over 0%``, and on a copy of the database whose die was made square it
failed with ``FAIL: die aspect 1.0000 is not 3:2 within 2%`` (among the pin-side failures that a
moved die edge brings).

Macro pins on M4 tracks
-----------------------

The fakeram pins are 24 nm squares in M4, which routes horizontally, so the detailed router
reaches a pin only along an M4 track. The first macro script placed bank 0 and the link macro at
the core's bottom edge, 1.08 um up, where every pin lies half a track pitch (24 nm) between two
M4 tracks, while bank 1 at 43.2 um is on the grid. Detailed routing of the second pass then
failed to reach those pins (``DRT-0255 Maze Route cannot find path``, first on bank 0 columns 3
and 4) and grew past 45 GB within six minutes of its first iteration, when it was stopped. The
macro script now flips a macro about its horizontal axis when its pins would fall between
tracks (bank 0 becomes R180 and MX, the link macro MX), and the floorplan check counts the signal
pins of every macro that lie between M4 tracks. On the new floorplan it passed; on the second
pass's floorplan database it failed on exactly the nine macros at the bottom edge::

    FAIL: bank 0 column 0: 139 of 139 signal pins lie between M4 tracks
    ...
    FAIL: bank 0 column 7: 139 of 139 signal pins lie between M4 tracks
    FAIL: link macro: 79 of 79 signal pins lie between M4 tracks

What was not checked
--------------------

The bad inputs were made from the stub's databases, not from the real RTL's. ``make ci-flow``
was not timed from a clean build folder at the real size. Its stages took about 31 minutes in
all there (synthesis 9.6, power grid 6.8, global placement 9.8, checks 4), well over the 20 minutes
that CI aims at. The stub's
floorplan still had the fixed 16.2 um channels of the first macro script.

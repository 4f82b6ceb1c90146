Ninth pass: detailed routing of the current netlist
===================================================

The eighth pass ended with the first global route of this design without overflow (RTL of
54c21fd, 4.15 m of wire). This pass took that database on through detailed routing, fill and
GDS with ``make signoff``, in a clean checkout of 91448c6 (the flow of 54c21fd with the feed
points of the current core in ``signoff/bumps.toml``). Every stage up to the global route was
kept from the eighth pass, since the stage hashes of its build folder matched the checkout.

The full detailed route does not fit the machine
------------------------------------------------

The first attempt ran the committed default, up to 64 router iterations, at 12 threads. Pin
access took 17 minutes and track assignment 3. The first iteration then grew to 44 GB resident
by 20% of the die and went on into swap, until the router alone held about 60 GB (41 GB
resident, 20 GB swapped) on this 47 GB machine. From then on it ran at about half its speed:

.. code-block:: text

   Completing 10% with 0 violations.        elapsed time = 00:05:51, memory = 29999.80 (MB).
   Completing 20% with 27928 violations.    elapsed time = 00:15:36, memory = 44330.24 (MB).
   Completing 50% with 62698 violations.    elapsed time = 00:41:56, memory = 40109.32 (MB).
   Completing 60% with 71731 violations.    elapsed time = 00:53:56, memory = 41395.94 (MB).

At that rate the first iteration alone would have taken about 100 minutes, and the later ones,
which rip up every region that holds a violation, would not have ended within the session. We
stopped it at 60% of the first iteration.

The second attempt routed one iteration (``ROUTE_ITERATIONS=0``) at 7 threads, to find out how
the router's memory follows its thread count. It does not: the router held 44.9 GB at 20% with
7 threads against 44.3 GB with 12, and 64 GB in all (19 GB swapped) at 70%. Its speed fell by
only a sixth with 7 threads, since it waits on memory:

.. code-block:: text

   Completing 10% with 0 violations.        elapsed time = 00:06:51, memory = 28954.92 (MB).
   Completing 20% with 27928 violations.    elapsed time = 00:16:04, memory = 44870.35 (MB).
   Completing 40% with 39283 violations.    elapsed time = 00:35:45, memory = 45340.82 (MB).
   Completing 60% with 71731 violations.    elapsed time = 01:04:42, memory = 44407.07 (MB).
   Completing 90% with 102586 violations.   elapsed time = 02:00:19, memory = 43490.21 (MB).
   Completing 100% with 128061 violations.
   [INFO DRT-0199]   Number of violations = 156178.
   [INFO DRT-0267] cpu time = 14:41:26, elapsed time = 02:29:46, memory = 40758.65 (MB), peak = 46901.60 (MB)

With pin access (24 minutes) and track assignment the stage took 10,692 s. So a routed netlist
of this size needs about 64 GB for its first router iteration whatever the thread count, and
on this machine each iteration takes two and a half hours. The route that sign-off needs, with
its repair iterations, cannot finish within one session here. We also tried whether a second
``detailed_route`` on a routed database goes on from its wires, which would let the route be
split across sessions: on the platform's small example (430 cells, one iteration, 63
violations), the second call ran the track assignment and a first iteration over all nets
again (49 violations after it) before its repair iterations cleared them. We therefore do not
count on it.

Result of the one-iteration route
---------------------------------

.. image:: ninth_pass_final.png

(The routed layout after fill.)

.. code-block:: text

   Viol/Layer     M2      V2    M3      V3    M4      V4    M5     V5    M6    V6    M7
   CutSpcTbl       0       0     0   2,044     0   2,213     0    471     0   347     0
   EOL         8,948       0 2,051       0 1,875       0   348      0    98     0    26
   Metal Sp.   3,517       0 7,396       0 2,950       0   360      0   318     0    42
   Recheck    14,305       0 9,148       0 3,170       0 1,131      0   271     0    45
   Short      10,064     382 3,717     125 4,888     209 2,692     84 1,767    29   292
   eolKeepOut 51,327       0 6,681       0 9,562       0 2,129      0   594     0    81

   wire 3.54 m (M2 0.44, M3 0.89, M4 0.78, M5 0.66, M6 0.46, M7 0.31), 4,264,431 vias

Two thirds of the violations are on M2, where the end-of-line keep-out of the ASAP7 rules
dominates, at the cells' pin access. The fourth pass's single iteration left 113,278 on a
netlist of 224,646 cells; this one leaves 156,178 on 311,463 logic cells, about the same
density. Fill took 89 s and the GDS 80 s (647 MB, 140 cells, the macros empty as their kit
views are).

The project's own checks
------------------------

Run in the same checkout on the final database, netlist and GDS, beside the sign-off run:

.. code-block:: text

   make check-final   core 387.180 x 258.120 um, utilisation 52.05%, aspect 1.5000
                      16 chains (15 on clk, 2,617 or 2,618 flops; chain 15 438 flops on pclk)
                      SLVT 1736 of 311463 logic cells, 0.6% against at most 32%
                      check_floorplan: PASS; no fakeram_256x128 in final.v or final.gds
   make scan-sim      PASS: 16 chains, 39700 scan flops (2,874 shift cycles, 398 s)
   make xsim          XSIM PASS: unknown samples 0, wrong values 0 (148 s)

A first attempt at ``make check-final`` without the pass's settings on the command line found
the global route stage's hash changed (``GLOBAL_ROUTE_OVERFLOW``) and began the global route
again. It was stopped within a minute, before it wrote anything but the stage's log, and the
stamp was restored by hashing the same inputs, which the detailed route stage's stamp then
matched. The eighth pass's global route log was lost with it; its figures are in that record.

Sign-off run
------------

``make signoff`` went on from the GDS into ``signoff run signoff/saltbush_fcm.toml -j 12``. When
this record was written it had reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  structure    7 of 7 items passed, 262 s
   PASS  coverage     5 of 5 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 634 s
   PASS  mutants      2 of 2 items passed, 685 s
   PASS  grid         7 of 7 items passed, 878 s
   PASS  placement    4 of 4 items passed, 1103 s
   PASS  crossings    8 of 8 items passed, 1542 s
   PASS  gatesim      24 of 24 items passed, 1858 s
   N/A   antenna      the kit has no antenna rules

The run was stopped at the end of the session after it had also reported DRC and the RTL
comparison. The checks that it had not reached were then run on the same build folder with
``signoff run --only``, in two runs with folders of their own (``-j 4`` for the layout checks,
``-j 3`` for the timing checks, 3 h and 4.5 h):

.. code-block:: text

   OPEN  drc          3 of 23 items passed, 3422 s     (211 of 1,053 windows)
   OPEN  rtl          4 of 6 items passed, 3922 s
   OPEN  lvs          6 of 7 items passed, 2832 s      6,974 shorts
   PASS  power        4 of 4 items passed              183.1 mW
   PASS  macros       11 of 11 items passed
   OPEN  ir           0 of 2 items passed              VDD 3.343%, VSS 4.559% (at most 3)
   OPEN  routing      4 of 44 items passed             126,305 router violations
   OPEN  electrical   0 of 13 items passed             3,372 pins over the slew limit at SS
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        27 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       16 of 17 items passed            only the stale pending row fails
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   OPEN  goals        bench_line_rate_pct is measured by the bench run, not by this one
   OPEN  record       no runs/signoff.csv

So every check of the configuration now has a figure on one GDS. The timing figures, extracted
from the one-iteration route:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - -825.1 (4,351 of 81,024 endpoints, -683.8 ns), ``u_egress.asm_read[1]`` to ``bank_read[1]``
     - -29.6 (37 endpoints), a scan input of ``u_alloc.view1_pair``
   * - func TT
     - -284.8 (224 endpoints)
     - -30.3 (58 endpoints)
   * - func FF
     - +17.7
     - -29.4 (107 endpoints), lane register to a data macro's write data
   * - shift SS
     - -96.4 (56 endpoints), ``rst_n`` through the reset synchroniser's bypass to the functional
       registers, against the one-period bound on asynchronous inputs
     - -29.6
   * - shift TT, FF
     - +200.3, +330.8
     - -30.3, -29.4

Clock latency is 574 ps at SS, skew 102 ps, port skew 56 ps and clock slew 54 ps, all within
their bars. Power on the workload run is 183.1 mW (macros 71.3, clock 26.0, leakage 2.8). The
static drop misses at the south-east corner, where the link and descriptor macros sit at the
core's east edge: 23.4 mV on VDD at ``u_desc_ram`` and 31.9 mV on VSS at ``u_link_ram``. The
slew misses are on the long data nets of the one-iteration route, which no repair after routing
has seen.

The RTL comparison failed because synthesis had merged registers with equal inputs: 304 RTL
registers had no partner in the final netlist (``u_egress.head_taken``, the transmit gate's
``c1_data_negated``, copies made on purpose to cut paths), and 6,049 registers and 160 macro
inputs that read them could not be matched. Since 874d70c synthesis keeps such registers apart.
The RTL comparison alone (``signoff run --only rtl`` on a copy of the configuration that points
at the floorplan database of that netlist) then passes, 7 of 7 items, with 69 of 122,550 compare
points resting on 20,000 random cycles.

The long paths after this pass
------------------------------

The RTL was changed for the worst paths of the eighth pass's global route while this pass
routed. ``make -C tb trace`` gives 0 of 12 runs differing, with every trace identical to that
of 54c21fd, and ``signoff run --only lock,design,bench,mutants,coverage -j 3`` passes. Logic
level (``make synth_report``, no wires):

.. list-table::
   :header-rows: 1

   * - item
     - 54c21fd
     - fbf6b17
   * - worst path
     - +121.2 ps (unpacker to allocator)
     - +119.3 ps (unpacker to allocator)
   * - egress to egress, egress to allocator
     - +170.2, +185.1
     - +194.9, +234.6
   * - allocator to link and descriptor addresses, core reset fan-out
     - over +250 (-480.9 and -401.5, -214.1 on the global routes)
     - over +450, over +800
   * - unpacker to transmit gate, credit return, transmit gate
     - over +250, +209.0, +171.0 (-376.2, -336.9, -293.9 on the global routes)
     - +358.9, +205.0, +211.7
   * - cells, area
     - 284,581, 37,139 um2
     - 281,509, 36,608 um2
   * - core and die at 52%
     - 387.18 x 258.12 um, 389.34 x 260.28 um
     - 385.18 x 256.77 um, 387.34 x 258.93 um

The netlist of fbf6b17 was then placed (``make place``, 6 threads, its own build folder;
functional mode, placement parasitics, ideal clocks). Against the eighth pass's placement of
54c21fd, WNS goes from -685.7 to -417.3 ps and TNS from -258.5 to -223.7 ns, in 54,653 um2
(55%):

.. code-block:: text

   u_unpack -> u_tx_gate        176  -417.3  u_unpack.u0_beat[1] -> u_tx_gate.c1_shared_room_hdr[10]
   u_egress -> u_egress         339  -396.4  u_egress.q_half[1] -> gen_head_select[8].gen_copy[2].advance
   u_credit_ret -> u_credit_ret 321  -392.6  x1_need_data[1] -> room_data[78]
   u_egress -> u_link_ram         9  -379.1  pair_is_prev[2] -> addr_in[2]
   u_egress -> u_desc_ram         8  -269.7  pair_is_prev[2] -> addr_in[3]
   u_egress -> u_alloc           31  -255.2  q_half[1] -> u_alloc.taken_last[3]

The new worst path is one that the cuts made: the DLLP decode a cycle ahead (``fc_next_*``) is
formed from the unpacker's U0 register and crosses the block into the transmit gate's C1 room
sums within the cycle. It needs its own register near the gate. The egress E0 stage keeps the
next least margin, through the ready decode and the 12-way arbiter.

Not run in this pass: the router's repair iterations and any repair after routing.

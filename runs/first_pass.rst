First pass to GDS: the frozen RTL through clock tree, routing and sign-off
==========================================================================

This run took the RTL of commit 23b7f40, which is the frozen RTL, from synthesis to GDS with the
flow of commit 0d4ea49 (``make final``, 8 threads, 12 for detailed routing) in a new build folder,
so that every check of the sign-off gets a real figure. It was meant to be dirty: the netlist is
4.6 times the planned size, and the pass goes on past overflow and timing misses that a normal
run would stop at. It stopped in global routing, which did not converge, so there is no
final database, no GDS and no sign-off report of the layout.

.. image:: first_pass.png
   :width: 500

Placement
---------

Synthesis took 348 s and gave 212,084 cells. Floorplan, power grid, scan replacement, global
placement (498 s), scan stitching and placement (588 s) followed. The placed figures, with
placement parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - item
     - third placement (42b36ff)
     - this run (23b7f40)
   * - cells after placement
     - 221,663
     - 229,156 logic cells (fill and taps aside)
   * - core (um)
     - 348.3 x 232.2
     - 351.5 x 234.4
   * - die (um)
     - 350.5 x 234.4
     - 353.7 x 236.5 (83,657.1 um2)
   * - utilisation at floorplan
     - 52.05%
     - 52.01%
   * - WNS / TNS, functional mode, SS (ps)
     - -1,459.3 / -2,548,743
     - -692.1 / -1,375,500
   * - WNS, flow constraints (ps)
     - -2,301.4
     - -1,999.4

The RTL changes after 42b36ff (egress pick, DLLP slot, transmit gate C1 sums, allocator bank
hold and TC map copy) halved the functional WNS. The worst paths by unit
(``build/flow/reports/func_paths_by_unit.txt``)::

    start unit -> end unit             endpoints  worst (ps)  worst path
    port -> u_alloc                           22      -692.1  eg_ready -> u_alloc.taken_last[14]_reg/D
    u_egress -> u_egress                     529      -680.8  u_egress.e2_bank_reg/QN -> u_egress.e3_credits[48]_reg/D
    u_alloc -> u_egress                     1111      -630.9  u_alloc.a1_line_close[2]_reg/QN -> u_egress.e1_end[2]_reg/D
    u_alloc -> u_line_bank                  1112      -590.5  u_alloc.line_addr[90]_reg/QN -> ...gen_column[0].u_macro/wd_in[10]
    port -> u_egress                         219      -544.6  eg_ready -> u_egress.head_half[3]_reg/D
    u_alloc -> u_alloc                       560      -529.4  u_alloc.a1_line_close[2]_reg/QN -> u_alloc.taken_last[22]_reg/D
    u_unpack -> u_tx_gate                     54      -507.0  u_unpack.fc_vc[1]_reg/QN -> u_tx_gate.c1_ded_earlier[11]_reg/D
    u_unpack -> u_unpack                     312      -504.7  u_unpack.read_slot[3]_reg/QN -> u_unpack.data_select[2]_reg/D

The congestion estimate of the placement report (three maze iterations, 0.25 on every layer)
overflowed over the whole middle band of the core, from about 50 to 175 um up: 59,602 vertical
and 46,776 horizontal overflow in 20,000 reported regions. The report's own 14-minute run held
up the clock tree, so the tree was started beside it.

Clock tree and repair
---------------------

The tree took 7 minutes. The 18 macros were taken off the clock before it and put on the ungated
leaf net whose buffer lies nearest to each clock pin afterwards. Those buffers stand 1.4 to
121.6 um from the pins (``build/flow/logs/cts.log``)::

    macro u_line_bank.gen_bank\[0\].gen_column\[0\].u_macro clocked from clknet_leaf_173_clk_regs, buffer 121.6 um away
    macro u_line_bank.gen_bank\[1\].gen_column\[7\].u_macro clocked from clknet_leaf_1303_clk_regs, buffer 1.4 um away

That wire makes the far data macros late. At SS the clock reaches the macro of bank 0, column 4
at 856 ps, against 516 ps at the allocator register that drives its write data, so that input
misses hold by 269 ps. The register tree itself has 331 ps of setup skew from the clock gates
(274 ps) to the latest register (582 ps) (``cts_skew.txt``).

Setup repair in the functional mode first spent more than 15 minutes in its last-gasp phase
without a gain, and was stopped. With that phase skipped and the worst 5% of endpoints taken, it
ran for about 15 minutes::

    Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
       0 |       0 |       0 |        0 | ... | -793.156 |  -547789.9 | -1494074.6 |   5836
   final |       0 |    2537 |       20 | ... | -471.621 |  -388300.2 | -1031656.4 |   5684

Of the 2,537 resized cells, 2,515 were swapped to SLVT, and the SLVT share rose to 1.1% of
233,588 cells. Design area after the tree is 47,683 um2 (58%).

Hold repair found 16,726 endpoints with the scan enable free, at WNS -269.1 ps and TNS
-404,008 ps. Each endpoint made it retime the whole design (the stack stood in
``Sta::worstSlack`` under ``RepairHold::repairEndHold``), and it printed no progress in
25 minutes, so it was stopped and this pass runs with ``HOLD_REPAIR`` = 0. Hold is therefore not
repaired anywhere in this layout.

Global route
------------

The adjustments were changed to keep more tracks on M2 and M3 (0.45 and 0.35) for pin access and
fewer on M5 to M7 (0.1), which carry no cell pins. Global routing was to stop after 10
congestion iterations and go on with the overflow left. The derated resources were::

    Layer     Direction    Resources     Resources    Reduction (%)
    M2         Horizontal    2433387       1249385          48.66%
    M3         Vertical      3267953       2022619          38.11%
    M4         Horizontal    2527677       1896794          24.96%
    M5         Vertical      2634376       2196433          16.62%
    M6         Horizontal    2003615       1758418          12.24%
    M7         Vertical      2151683       1904990          11.47%

Each congestion iteration took about 3.5 minutes. When 10 had left overflow, the router took the
non-default rules off another set of clock nets and started 10 more::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_alloc.gen_queue_line\[8\].gen_half\[0\].gen_dw\[4\].dw_clk
    [INFO GRT-0102] Start extra iteration 1/10

It was in its third round after 77 minutes and was stopped, since it was not converging and the
round count is not bounded by the setting. A second run with 2 iterations a round
(``make global_route CONGESTION_ITERATIONS=2``) was in its sixth round after 21 minutes, with
the rules taken off 278 of the 836 nets that have them, and was stopped too. The router gives no
overflow figure until it ends.

To get one, a scratch run on the same database took the non-default rules off all 836 clock
nets first, with the same adjustments and 2 congestion iterations, so that no further round
could start. It ended after 13 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1249385        875865           70.10%            13 /  2 / 119383
    M3             2022619       1987777           98.28%             2 / 19 / 430651
    M4             1896794       1373090           72.39%            10 /  2 / 66058
    M5             2196433       1860665           84.71%             1 / 11 / 200814
    M6             1758418       1133583           64.47%             9 /  1 / 42579
    M7             1904990       1355262           71.14%             1 /  8 / 68321
    Total         11028639       8586242           77.85%            36 / 43 / 927806

    [INFO GRT-0018] Total wirelength: 5602153 um

The demand is 78% of the derated resources over the whole core, M3 is full, and 927,806 edges
overflow. No setting of the router closes a gap of this size, and the detailed router would not
get through it.

Own checks on the tree's netlist
--------------------------------

The netlist after the tree and setup repair (written from ``cts.odb``) is the latest one. On it
``make scan-sim`` passed (16 chains, 34,758 scan flops, 2,544 shift cycles, 379 s) and
``make xsim`` passed (no control output unknown after reset, 103 s). ``make scan-sim-selftest``
on the same netlist swapped the scan inputs of chains 3 and 5 and held one flop of chain 9 out
of shift, and the check failed on exactly those three chains (``FAIL: 3 of 16 chains fail``),
so the selftest passed.

GDS script on the placed database
---------------------------------

``flow/gds.py`` had not run before. It was run on a DEF written from ``place.odb`` (no wires) and
streamed it in 9 s with every standard cell taken from the kit's GDS as an instance::

    empty cell fakeram7_256x34 (macro without a layout)
    empty cell fakeram_256x64 (macro without a layout)
    wrote .../final.gds with 75 cells, 0 errors

The cells came out at the LEF's scale (SDFHx1 1.388 um wide with its well overhang, against
1.35 um in the LEF), and the die at 353.7 x 236.52 um.

Macro clock trial
-----------------

On the tree's database, a BUFx12 was put beside each macro's clock pin, driven from the leaf
net that the macro had been on. Hold at the bank 0, column 4 macro (SS, flow constraints) went
from -270.8 to -161.5 ps, and that became the worst hold slack of the design::

    before:  66.0  594.5 ^ clkbuf_leaf_1352_clk_regs/Y (BUFx12_ASAP7_75t_L)
            198.6  793.2 ^ u_line_bank.gen_bank[0].gen_column[4].u_macro/clk (fakeram_256x64)
    after:  102.5  679.0 ^ macro_clock_buffer_5/Y (BUFx12_ASAP7_75t_L)
              4.9  683.9 ^ u_line_bank.gen_bank[0].gen_column[4].u_macro/clk (fakeram_256x64)

The flow's tree stage now does the same (36154dc), with the buffer on the side of the macro that
carries the pin. Run alone on this placement, it gave the same tree, bank 0, column 4 clocked at
687.5 ps, and a worst hold slack of -165.2 ps. The count of endpoints with negative hold slack
(``find_timing_paths -slack_max 0``, flow constraints) only went from 6,649 to 6,616, so the
macros are the worst of the hold misses but not the bulk. Hold repair, which works to a 10 ps
margin, had found 16,726. By endpoint, on the tree with the buffers:

.. list-table::
   :header-rows: 1

   * - endpoint
     - with negative hold slack
     - worst (ps)
   * - scan input (SI) of a scan flop
     - 4,965
     - -71.6
   * - macro input
     - 912
     - -165.2
   * - functional data input (D)
     - 613
     - -113.2
   * - scan enable (SE)
     - 126
     - -94.4

The rest of the lateness is the tree's. The launching register sits behind a clock gate and is
clocked at 455 ps, while the ungated register tree reaches its leaf buffers at about 594 ps,
seven levels and four delay buffers down. The tree builder balanced the two subtrees apart.

Diagnosis and next fixes
------------------------

The first point below was wrong. The demand came from the scan chain order, which made every
chain jump the height of the core at each link (:doc:`scan_chain_order`); with the order fixed
the same netlist routes globally with 4,474 overflow (:doc:`second_pass`).

* The congestion comes from the cell count. The core holds 229,000 cells where the plan had
  50,000, at 58% of its area after the tree, and the starting utilisation is a target, so the
  core cannot grow. The allocator (108,895 cells after synthesis) is where area must come from.
  Of the design's 34,758 flops, 18,969 are the allocator's, and 12,288 of those are its 12 line
  assembly registers of 1,024 bits (two lines a queue), whose DWs each queue loads from its own
  select of the rotated lanes (flop names in ``build/flow/synth.v``). Fewer or narrower assembly registers is
  the change with the most weight, and it changes the architecture, so it goes through the
  design review first.
* The macros have a clock buffer beside each clock pin now. It should be fed from a point of the
  tree that arrives with the gated registers, and the gated and ungated subtrees need balancing
  against each other (about 140 ps apart).
* Hold repair needs far fewer endpoints before it can run at this size. Removing the macro
  lateness takes the worst of them, and the scan connections between neighbouring flops on
  different leaves are most of the rest. The chains are stitched by location only, and ordering
  each chain by clock leaf as well would shorten the skew across those connections.

What was not run
----------------

Detailed routing, fill, the final views, GDS, the sign-off run, the bump check on a routed grid,
and the own checks on a final netlist. Hold was not repaired. All timing figures here use
placement parasitics and the typical-only fakeram views, so they are estimates.

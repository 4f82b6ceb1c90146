Runs
====

Each row is one run of the flow (``make place`` unless noted). Slacks are at SS with the 5%
derates of the SDC and 10% on the fakeram cells, whose Liberty is typical only, so every slack
here is an estimate. Placement slacks use placement parasitics and ideal clocks. WNS and TNS are
given for the flow constraints (``scan_en`` and ``test_mode`` free) and for the functional mode.
Hold is at FF, before any hold repair. Overflow is the global route estimate after detailed
placement, or the flow's global route where the stage reached it. The passes (``make final``)
give their figures after the clock tree and setup repair, with propagated clocks, and their hold
is the worst over SS and FF. The third and fourth passes also give the extracted figures of
their sign-off runs. No detailed route has finished yet, so their DRC figures describe one router
iteration.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - stage reached
     - WNS flow / func (ps)
     - TNS flow / func (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, utilisation)
   * - stub pipe-clean
     - stub, 54,396 cells
     - detailed placement
     - -844.5 / -120.3
     - -755,454 / -134
     - -6.7
     - not measured
     - not routed
     - 19,654, 53%
   * - :doc:`synth_first_rtl`
     - RTL at 6c9ccd6 with open edits, 284,602 cells
     - synthesis
     -
     -
     -
     -
     - not routed
     - 35,440 of cells
   * - :doc:`place_first_rtl`
     - the same netlist, 312,688 cells after repair
     - detailed placement
     - -1,969.8 / -1,911.9
     - -29,453,462 / -5,801,568
     - -6.7
     - not measured
     - not routed
     - 55,178, 57%

   * - :doc:`place_second`
     - RTL at 0f61196 with allocator edits, 221,087 cells after repair
     - detailed placement
     - -1,890.9 / -1,799.7
     - -21,173,876 / -3,907,768
     - -6.7
     - not measured
     - not routed
     - 45,060, 56%

   * - :doc:`place_third`
     - RTL at 42b36ff, 221,663 cells after repair
     - detailed placement
     - -2,301.4 / -1,459.3
     - -24,431,754 / -2,548,743
     - -9.8
     - not measured
     - not routed
     - 45,287, 56%

   * - :doc:`first_pass`
     - frozen RTL at 23b7f40, 233,588 cells after the tree and setup repair
     - global route, stopped (did not converge)
     - -2,060.1 / -471.6 (after the tree and setup repair)
     - -22,926,210 / -388,300
     - -269.1 (SS and FF, not repaired)
     - not converged after 77 minutes; 927,806 with the clock rules off (scratch run)
     - not routed
     - 47,683, 58%

   * - :doc:`second_pass`
     - frozen RTL at 23b7f40, scan order fixed, 222,933 cells after the tree and setup repair
     - detailed route, stopped (macro pins off the M4 tracks)
     - -2,071.7 / -465.9 (after the tree and setup repair)
     - -23,110,880 / -288,988
     - -154.1 (SS and FF, not repaired)
     - 4,474 after 10 congestion iterations, 3.38 m of wire
     - not routed
     - 46,142, 56%

   * - :doc:`third_pass`
     - frozen RTL at 23b7f40, bottom macro row flipped, 223,138 cells after the tree and setup repair
     - GDS and a full sign-off run, with one detailed-route iteration (``ROUTE_ITERATIONS=0``)
     - -1,959.0 / -490.1 (after the tree and setup repair); extracted at SS, functional: -1,172.1
     - -22,063,302 / -303,075; extracted at SS, functional: -4,060,000
     - -157.6 (SS and FF, not repaired); extracted: -229.6 at SS, -192.0 at FF (12,489 endpoints)
     - 350 after 10 congestion iterations, 3.28 m of wire
     - 120,615 router violations after the one iteration; 20 kit rules failing on 173 of 864
       windows; 4,971 LVS shorts
     - 46,179, 56%

   * - :doc:`fourth_pass`
     - RTL at 9133d4b (record index fixed), 224,646 cells after the tree and setup repair
     - GDS and a sign-off run, with one detailed-route iteration (``ROUTE_ITERATIONS=0``)
     - -2,087.8 / -447.7 (after the tree and setup repair); -2,519.5 flow at global route;
       extracted at SS, functional: -853.5
     - extracted at SS, functional: -3,207,700
     - -163.8 (SS and FF, not repaired); extracted: -176.5 at SS, -152.1 at FF (11,694 endpoints)
     - 191 after 10 congestion iterations, 3.17 m of wire
     - 113,278 router violations after the one iteration, 2.70 m of wire; 20 kit rules failing on
       173 of 864 windows
     - 46,277, 56%
   * - :doc:`fifth_pass`
     - RTL at 9133d4b, synthesis without FSM recoding, chains ordered by clock leaf; 223,790
       cells after the tree and setup repair
     - global route (stopped there)
     - -2,095.9 / -483.9 (after the tree and setup repair); func -591.1 on the global routes
     - func -1,561,700 on the global routes
     - -176.0 (not repaired), 6,021 endpoints below zero against 15,665 on the fourth pass;
       1,274 with the hold padding of 0328a09
     - 374
     - not routed
     - 46,204, 56%
   * - :doc:`sixth_pass`
     - RTL at 6cbaa14, restructured for timing with its ports unchanged; 253,966 cells after
       the tree, setup repair and hold padding
     - global route (detailed route running)
     - -2,041.0 / -368.4 (after the tree and setup repair); func -547.9 on the global routes
     - func -270,100 after the tree; func -831,800 on the global routes
     - -138.6, 964 endpoints below zero after 12,320 hold pads; -170.4 on the global routes
     - 834
     - not routed
     - 50,467, 57%

   * - :doc:`seventh_pass`
     - RTL at d2d92c7 (ordering fix); 244,425 cells after placement; density 0.62
     - detailed placement, route probe
     - -2,194.2 / -627.0
     - -28,479,050 / -381,591
     - -6.7 (placement, ideal clocks)
     - 5,090 (probe, two iterations); 4,968 to 150,000 for the other settings of the record
     - not routed
     - 48,725, 54%
   * - :doc:`eighth_pass`
     - RTL of 2df956e, 246,056 cells after placement; then the allocator lane slices (fce7314)
       in 12 x 140 um fences, 282,091 cells after placement
     - global route (lanes in 12 x 140 um fences), detailed placement and route probe for the
       others
     - 2df956e: -2,289.2 / -747.8; lanes: -1,716.6 / -867.2 placed, func -829.6 on the global
       routes
     - 2df956e: -27,570,028 / -260,549; lanes: -20,125,078 / -266,677
     - -6.7 (placement, ideal clocks); -23.8 on the global routes after 15,067 hold pads
     - probe: 2,782 (2df956e), 157 (lanes in fences); global route 859 (12 x 140 um fences),
       634 (16 x 105 um)
     - not routed
     - 49,019, 54%; lanes 53,728, 55%
   * - :doc:`eighth_pass` (current RTL)
     - RTL of 54c21fd (lane slices and the new egress pick), 12 x 140 um fences, 294,847 cells
       after placement
     - global route
     - -2,865.9 / -659.7 on the global routes (placed: func -685.7)
     - func -445,320 on the global routes
     - -25.8 on the global routes after 11,445 hold pads
     - 0
     - not routed
     - 58,051, 58% after the tree

   * - :doc:`ninth_pass`
     - RTL of 54c21fd, the eighth pass's global route; 311,463 logic cells in the final database
     - GDS, with one detailed-route iteration (``ROUTE_ITERATIONS=0``), and a sign-off run
     - -2,865.9 / -659.7 on the global routes (eighth pass)
     - func -445,320 on the global routes
     - -25.8 on the global routes after 11,445 hold pads
     - 0
     - 156,178 router violations after the one iteration, 3.54 m of wire
     - 58,051, 58% after the tree

   * - :doc:`ninth_pass` (path cuts)
     - RTL of fbf6b17, 281,509 cells synthesised
     - detailed placement
     - -1,965.2 / -417.3
     - func -223,673
     - not measured (placement, ideal clocks)
     - not measured
     - not routed
     - 54,653, 55%

   * - :doc:`cell_cuts`
     - RTL of 677caf3 (all cell cuts; the allocator's since held back), 212,721 cells synthesised,
       registers with equal inputs kept apart
     - detailed placement
     - -1,990.7 / -490.4
     - func -79,217
     - not measured (placement, ideal clocks)
     - congestion in 880 regions (estimate)
     - not routed
     - 46,068, 54%

   * - :doc:`unit_budgets`
     - this tree's RTL (unit cuts in the unpacker, credit return, transmit gate and register
       blocks), 218,717 cells synthesised at ``HDR_SLOTS`` = 4
     - synthesis
     -
     -
     -
     -
     - not routed
     - not placed
   * - :doc:`revised_buffer_path`
     - RTL at a6d98cb, revised buffer path, 206,106 cells (210,570 after repair)
     - detailed placement
     - -5,038.2 / -5,038.2
     - -30,763,894 / -20,393,582
     - -10.4
     - 11,117 congested gcells (estimate, three iterations)
     - not routed
     - 40,536, 54%
   * - :doc:`revised_buffer_path`
     - RTL at b3d03fd, revised buffer path, 205,539 cells (210,000 after repair)
     - detailed placement
     - -2,397.4 / -2,397.4
     - -21,907,120 / -12,224,382
     - -10.6
     - 11,141 congested gcells (estimate, three iterations)
     - not routed
     - 40,581, 54%
   * - :doc:`fc_dllp_and_reset_mends`
     - RTL at e90e900, FC DLLP, initialisation and reset-edge mends, 208,802 cells (213,420 after
       repair)
     - detailed placement
     - -4,201.3 / -2,955.7
     - -28,459,548 / -14,208,266
     - -10.1
     - 11,281 congested gcells (estimate, three iterations)
     - not routed
     - 41,000, 54%
   * - :doc:`fc_dllp_and_reset_mends`
     - RTL at 67afae0, port gates on the synchroniser register, 207,552 cells (211,946 after
       repair)
     - detailed placement
     - -2,468.6 / -2,468.6
     - -27,015,676 / -13,690,188
     - -10.7
     - 10,791 congested gcells (estimate, three iterations)
     - not routed
     - 40,882, 54%

Records of runs that decided something:

* :doc:`ci_checks_bad_inputs`: the CI checks pass on a good database and fail on each spoiled
  input, and their first run found open supply pins on placement buffers.
* :doc:`ci_scan_chains`: CI judges the stitched database, so the chain checks run, and the
  floorplan check fails on a database without chains.
* :doc:`fc_dllp_and_reset_mends`: five RTL defects shown at the ports (FC DLLP field layout,
  InitFC2 in FC_INIT1, initialisation of all VCs at once, transfers at the reset edge, the return
  rule timed at ``rx_tlp_valid``) mended with a bench test each; the first placement showed
  ``test_mode`` reaching ``apb_pready`` through the new port gate (-4,201.3 ps), so the gates
  take the synchroniser's register, and the placement is back at -2,468.6 ps.
* :doc:`synth_first_rtl`: the complete RTL is 284,602 cells, 5.7 times the plan.
* :doc:`global_place_modes`: global placement is wirelength-driven at this size.
* :doc:`place_first_rtl`: the placed functional-mode WNS is -1.9 ns, and the failing paths are
  listed by unit for the RTL.
* :doc:`place_second`: after the unpacker and credit return shrank, the functional-mode WNS is
  -1.8 ns, led by the egress E1 stage, ``dllp_ready`` into the credit return unit and the
  transmit gate's C1.
* :doc:`place_third`: the trial netlist's best placed figure, functional-mode WNS -1.46 ns; the
  egress E1 stage, ``dllp_ready`` and the unpacker's DLLP fields into the transmit gate limit it.
* :doc:`first_pass`: the frozen RTL through the clock tree and setup repair (functional WNS
  -471.6 ps), then global routing that did not converge; the far macros are clocked up to
  340 ps late, and hold repair cannot run at 16,726 endpoints.
* :doc:`scan_chain_order`: the first pass's routing demand came from the scan chain order,
  which jumped the height of the core at every link; fixed, the stitched placement needs 2.95 m
  of wire instead of 5.45 m.
* :doc:`second_pass`: with the chain order fixed, global routing ends with 4,474 overflow;
  detailed routing could not reach the pins of the bottom macro row, which lay between M4 tracks,
  and the macro script now flips those macros; hold misses come from the register tree's spread
  and OCV, not from the clock gates.
* :doc:`third_pass`: with the bottom macro row on the M4 tracks and global routing keeping
  every M6 and M7 track, the frozen netlist routes globally with 350 overflow; one detailed-route
  iteration then gave a routed database, GDS and the first full sign-off run.
* :doc:`fourth_pass`: the fixed RTL to GDS and a sign-off run. The bench passes at gate level
  on both netlists, setup is -853.5 ps at SS, the RTL comparison fails only because synthesis
  recoded two egress registers as state machines (synthesis now runs without FSM recoding), and
  every scan-input hold miss is a link between two clock leaves (the chains are now ordered by
  leaf after the tree).
* :doc:`fifth_pass`: with both changes, the flow's hold misses after the tree fall from 15,665
  to 6,021 endpoints, and hold padding takes them to 1,274. A repair on the global routes
  cannot run at this congestion, and the bank 0 macros are clocked 100 to 135 ps late.
* :doc:`sixth_pass`: the RTL restructured for timing, with every path at positive slack at logic
  level, takes the functional WNS after the tree from -483.9 to -368.4 ps and the total from
  -696.6 to -270.1 ns; hold padding leaves 964 endpoints.
* :doc:`seventh_pass`: placement density (0.50 to 0.80), the routability mode and DW-slice fences
  on the line registers, compared by a global route estimate of each placement: none thins the
  congested block over the middle macro columns, and 0.62 stays.
* :doc:`gatesim_record_index`: the bench failed at gate level because synthesis read an RTL
  index of the credit return unit as signed; the index is fixed in 9133d4b.
* :doc:`hdr_slots`: 183,207, 193,726 and 213,744 logic cells at 4, 5 and 6 header slots, so the
  design uses 4.
* :doc:`eighth_pass`: the allocator's rotate, bank write select and merge made most of the
  horizontal demand; with each DW lane a module of its own, fenced over its columns, the route
  probe falls from 2,782 to 157 overflow, and with the new egress pick the current RTL routes
  globally without overflow.
* :doc:`ninth_pass`: the first router iteration of the current netlist needs about 64 GB with 7
  or 12 threads and two and a half hours on this 47 GB machine, so a full detailed route does
  not fit a session; one iteration leaves 156,178 violations, and the GDS of that route passes
  the project's own checks.
  Its sign-off run, completed by two runs of the checks it had not reached, gives every check a
  figure: setup -825.1 ps at SS, hold -30.3 ps, drop 4.6% on VSS, 6,974 shorts; the RTL
  comparison failed only because synthesis merged registers with equal inputs.
* :doc:`cell_cuts`: single start counts in the egress and shared sums in the transmit gate and
  credit return take the netlist from 285,587 to 265,262 cells with every trace unchanged; a
  shared rotation in the allocator would take it to 212,721, but the bench fails on that RTL as
  Yosys reads it, so it is held back. Placed with it, TNS falls from -223.7 to -79.2 ns and
  egress E0 is the worst path at -490.4 ps.
* :doc:`unit_budgets`: unit syntheses against the revised plan's budgets; the register blocks
  meet theirs, the unpacker, credit return and transmit gate stay over, and the whole netlist
  of 218,717 cells is still more than twice the ceiling because of the first plan's buffer path.
* :doc:`quad_buffer_trial`: a first quad-based buffer path comes to 122,510 allocator and
  37,472 egress cells against 26,000 and 15,000, with the write queues, barriers and quad
  formation at about 38,000, 27,000 and 25,000; no local cut reaches the budget, so the write
  bandwidth plan needs a decision, and the trial stays out of the tree.

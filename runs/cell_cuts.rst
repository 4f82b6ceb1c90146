Cell cuts in the RTL
====================

The ninth pass showed that a netlist of about 300,000 cells cannot be routed in detail on this
machine. We therefore went through the RTL of every core unit for logic that computes the same
thing more than once, with every port event kept on its cycle. The changes are in the
specification's unit sections. The largest ones:

- Allocator: each run is rotated once, for all lanes, by a step network of 1, 2, 4 and 8 lanes,
  in place of a 16-way select of the chunk bus in every lane slice. The A0 and A1 registers
  that repeated the tail registers and the queue view were removed.
- Egress: the head line's start mask is chosen by registered one-hot source bits and counted
  once, to at most six starts a line (a TLP is at least 3 DWs). The advance state keeps only the
  pair and valid bits. The read and output muxes select one-hot.
- Transmit gate: one C1 room sum per pool kind, with the DLLP limit chosen before the last
  carry-save level. The DLLP decode now comes from a register of its own.
- Credit return: the releasing pool's records are chosen before the compares, and each pool's
  new room is written a cycle late from the X2 register.

Synthesis also keeps registers with equal inputs apart since 874d70c (``runs/ninth_pass.rst``),
so the copies that the RTL makes on purpose survive. Checks on the RTL with all four units' cuts
(677caf3): ``make -C tb trace`` gives 0 of 12 runs differing, every trace is identical (``cmp``)
to that of the starting RTL, and bench and coverage pass. The mutants check then found that the
RTL as Yosys reads it fails the bench before any mutant is planted (``BENCH FAIL cycle 877:
queue 2: TLP 5 starts without eg_sot``, in every run with egress traffic), while Verilator on the
same RTL passes. The same check on each unit's cuts alone fails only with the allocator's. So
Yosys and Verilator read some construct of the reworked allocator differently, and its
synthesised netlist cannot be trusted. The allocator's rework is held back until that construct
is found; the mainline has the egress, transmit gate and credit return cuts only. The figures
below for 677caf3 are those of a netlist that is wrong in the allocator, and serve only as an
estimate of what the cuts give.

.. list-table::
   :header-rows: 1

   * - unit
     - 874d70c
     - 677caf3 (all cuts)
     - current RTL
   * - allocator without lanes, 16 lane slices
     - 47,614, 108,953
     - 54,690, 49,840
     - 47,575, 109,323
   * - egress
     - 52,203
     - 37,712
     - 37,980
   * - transmit gate, credit return, unpacker
     - 25,456, 25,216, 19,108
     - 20,540, 23,868, 19,036
     - 20,497, 23,700, 19,152
   * - whole netlist, flops
     - 285,587, 40,668
     - 212,721, 38,979
     - 265,262, 39,991
   * - logic-level worst path (``make synth_report``)
     - +132.1 ps
     - +128.5 ps (allocator to allocator)
     - not measured

Placement
---------

``make place`` of 677caf3 (all cuts, so an estimate) with 8 threads, in a build folder of its own (functional mode, SS, placement
parasitics, ideal clocks). The core at 52% is now 357.64 x 238.41 um.

.. code-block:: text

   u_egress -> u_egress         212  -490.4  stay_half[11] -> gen_column_select[0].bank_e1[0]
   u_egress -> u_alloc           28  -341.2  stay_half[11] -> u_alloc.taken_last[23]
   u_alloc -> u_tx_gate          21  -198.7  rx_tlp_vc[1] -> u_tx_gate.c1_ded_earlier[3]
   u_unpack -> u_unpack         116  -191.3  cur_onehot[6] -> ck_slot_valid[1]
   u_alloc -> u_alloc           344  -148.6  taken_last[30] -> order_allowed[40]
   u_credit_ret -> u_credit_ret  65  -134.0  x2_dedicated[0] -> slot_room_data[46]
   u_unpack -> u_alloc           52  -131.1  ck_slot_tc[0] -> c_early_count[12]
   u_unpack -> u_tx_gate          2   -58.4  fc_next_valid -> c1_ded_room_data[47]

.. list-table::
   :header-rows: 1

   * - item
     - fbf6b17
     - 677caf3
   * - functional WNS, TNS
     - -417.3 ps, -223.7 ns
     - -490.4 ps, -79.2 ns
   * - cell area after placement
     - 54,653 um2, 55%
     - 46,068 um2, 54%
   * - worst pairs
     - unpacker to transmit gate -417.3, egress E0 -396.4, credit return -392.6
     - egress E0 -490.4, egress to allocator -341.2

.. image:: cell_cuts_place.png

The DLLP path into the transmit gate (-417.3) and the credit return loop (-392.6) are cut. The
egress E0 stage is now the worst: the half-line view (``stay_half``) feeds the bank choice of the
macro columns through the ready decode and the arbiter in one cycle. The placement's global
route estimate still reports congestion (880 regions), and was not compared with the eighth
pass's probe.

Not run: the clock tree and routing of either netlist, the placement of the mainline netlist,
and every sign-off check but lock, design, bench, coverage and mutants. Both netlists are still
above the sign-off bar of 150,000 cells. On the current RTL, lock, design, bench 16 of 16, coverage and mutants pass (signoff run --only, -j 6); the mutants check leaves survivors 91, 92, 94, 96 and 99 in control logic, within its bar, and 91 (credit return) and 96 (egress) come from the cut RTL and have no written argument yet.

FC DLLPs, initialisation per VC, reset-edge ports and the return rule's timing
==============================================================================

Five defects of the RTL were shown at the ports, each against the interface note, the
requirements or PCIe. They were mended in one change set with a bench test for each, and the
mended RTL was synthesised and placed again. The sixth item of the set, the scan chain check in
CI, has its own record (CI scan chains). No routed database of the revised buffer path exists,
so the layout of this change set is a new placement, not an ECO; the project has no ECO script or
patch.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - defect
     - cause
     - mend
   * - FC DLLP fields
     - ``fcm_unpack`` read HdrFC from [23:16] and ``fcm_credit_ret`` sent ``{type, hdr, 4'h0,
       data}``, so a PCIe partner read our InitFC1-P of VC 0 (1 header) as 4 and our shared 118 as
       HdrScale 01 with 216, and our gate read a partner's 60 as 15.
     - PCIe layout in both directions: HdrScale [23:22], HdrFC [21:14], DataScale [13:12],
       DataFC [11:0]. The block sends both scale fields as 00 and reads received HdrFC and
       DataFC unscaled.
   * - InitFC2 in FC_INIT1
     - the gate recorded a pool only from an InitFC1, so a partner that left FC_INIT1 early and
       sent only InitFC2 never completed.
     - a pool's limits come from its first InitFC1 or InitFC2.
   * - initialisation of all four VCs at once
     - InitFC2 waited for the partner's InitFC1 of all four VCs and UpdateFC for all four to
       complete, so a partner using VC 0 alone never completed.
     - a phase per VC: VC 0 starts after the configuration load, VCs 1 to 3 once the partner's
       first InitFC of that VC is recorded; a VC steps at the end of a round that listed all its
       pools; the shared pools follow VC 0; InitFC and UpdateFC DLLPs take turns.
   * - transfers at the reset edge
     - ``rx_ready`` and ``dllp_valid`` (and ``eg_valid``, ``tx_grant``, ``apb_pready``) are
       registers that the synchronous reset clears at the same edge as the logic behind them,
       so they still showed their old values there.
     - each is ANDed with the inverted reset synchroniser register, and ``eg_flush`` ORed with
       it. The gate takes the register alone, not the test bypass (see below).
   * - ``RX_ERRORS`` [2] on legal TLPs
     - a dedicated UpdateFC entered the mirror 46 cycles after it was taken, measured at
       ``rx_tlp_valid`` on the assumption of an empty beat FIFO, so a backlog moved the mirror
       ahead of the partner.
     - beats are dated when taken, chunks stop before a beat from which an UpdateFC applies, and
       the refill enters with the first chunk dated at or after *T* + 40, or when the oldest beat
       still in the unpacker is; several pools can refill in one cycle.

Tests before and after
----------------------

Each test is in the project's bench. On the RTL before the mends (78e15b9) every run fails once
the bench follows the mended interface, so each failure was recorded at the bench commit that
added the test; the directed cases of the second and third rows were reached in a scratch build
with the bench's error stop lifted (not committed).

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - defect
     - test (run)
     - first failing line before the mend
     - after the mend
   * - FC DLLP fields
     - ``tx_gate``: 60 header credits with scale fields 01 and 00, 64 header-only candidates
       must get 62 grants; our scale fields must be 00
     - ``InitFC 40010004 for pool 0, configured 1 H 4 D``
     - passes
   * - InitFC2 in FC_INIT1
     - ``core_reset``: VC2 sends InitFC1 for P only, VC3 for P and NP only, then only InitFC2
     - ``CORE_STATUS after VC2 and VC3 started reads 00000030, expected 000000f1``
     - passes
   * - initialisation per VC
     - ``core_reset``: the partner starts VC 0 alone, traffic on VC 0, VC 1 later; round order,
       phase steps and turns checked in every run
     - ``CORE_STATUS with VC0 alone reads 00000010, expected 00000011``
     - passes
   * - reset edge
     - ``core_reset`` and ``apb_reset``: 16 resets each at 16 clock phases, mid-traffic
     - ``rx_ready high in core reset (edge 3 after rst_n fell)``, ``tx_grant 1111 in core
       reset``, ``apb_pready 1 apb_pslverr 0 at pclk edge 3 after presetn fell``
     - passes
   * - ``RX_ERRORS`` [2]
     - ``egress_random`` seed 2: the directed case, A at *T* + 39 and B at *T* + 52, with *T*
       taken from the port
     - ``RX_ERRORS 00000004 after A (1 data credit, cycle 24492) and B (4 data credits, cycle
       24505) of VC0 P, with our UpdateFC of that pool taken at 24453``
     - passes

With the return rule timed at the port, ``line_rate`` also reports no pool moved between its
dedicated and shared credits, so that run now holds the split exact like the others.

Placement
---------

The first placement of the mended RTL (e90e900) met a new path in the flow constraints, where
``test_mode`` is free::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: apb_pready (output port clocked by pclk)
    -4201.3   slack (VIOLATED)

The port gates had used the synchronised reset, whose test bypass passes the reset pin in test
mode, so ``test_mode``, and ``presetn`` in shift mode, reached an output under the one-period
bound less the 5 ns output delay. The gates now take the synchroniser's register alone, which is
the same signal in functional mode. The functional-mode figures of that placement were -2,955.7
ps, TNS -14.21 us, through the same allocator-to-egress loop as before.

Figures of ``make place THREADS=4`` (SS, ideal clocks, placement parasitics; an estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - b3d03fd (before)
     - 67afae0 (after)
   * - cells synthesised
     - 205,539
     - 207,552 (211,946 after repair)
   * - WNS flow / func (ps)
     - -2,397.4 / -2,397.4
     - -2,468.6 / -2,468.6
   * - TNS flow / func (us)
     - -21.91 / -12.22
     - -27.02 / -13.69
   * - hold at FF (ps)
     - -10.6
     - -10.7
   * - congested gcells (estimate)
     - 11,141
     - 10,791
   * - cell area, utilisation
     - 40,581 um2, 54%
     - 40,882 um2, 54%

The worst functional paths are the same loops as before the mends: the allocator's tail pair
into the egress's E1 open-quad copy (-2,468.6 ps), the write registers into the open quads
(-1,772.2 ps). The core is 338.20 x 225.45 um at 51.95%, and 93 of 211,946 cells are SLVT. The
mended RTL synthesises to 2,013 cells more than b3d03fd (beat dates, per-pool refills, the VC
phases and the port gates). The report by unit reads the 5,000 worst functional endpoints, and
all of them lie in those two loops; endpoints of the new logic beyond those 5,000 were not
listed.

.. image:: place_fc_mends.png

Not run: routing, the clock tree, extraction and the sign-off checks that need them. The design
has no routed database, so there is no ECO to apply.

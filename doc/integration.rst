Saltbush-FCM integration notes
==============================

Saltbush-FCM is one flat hard block with 18 SRAM macros inside. The chip places 32 copies, each
abutting its link-layer neighbour on the long north edge. These notes give what the top level
needs from the block and what the block assumes of the top. The ports, their protocols and the
pin order are in the interface note. The design is not signed off yet, and the README lists what
is open. Views written now describe the current routed database, not a signed-off one.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``saltbush_fcm.gds``
     - the flow's GDS stream, with the kit's cells as instances and the SRAMs as their LEF
       abstracts
   * - abstract
     - ``saltbush_fcm.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``saltbush_fcm.v``
     - the final database, with fill and taps
   * - parasitics
     - ``saltbush_fcm.spef``
     - OpenRCX with the kit's extraction rules
   * - timing model
     - ``saltbush_fcm_ss.lib``, ``saltbush_fcm_ff.lib``
     - ``write_timing_model``, one openroad session for each corner
   * - constraints
     - ``saltbush_fcm.sdc``
     - ``write_sdc`` of the functional mode after the clock tree

Each timing model comes from a session with only its own corner loaded. With both corners in one
session, the fast model would take the slow clock-to-output, which hides hold misses at the top. The
models and the written SDC leave out the constraints' input driving cell, because the model would
otherwise count that cell into every input arc. The top gives the real drivers.

The SRAM views of the kit are typical only, so every path through a macro is an estimate in the
models as it is in the block's own timing.

Pins and abutment
-----------------

The 1,189 north pins alternate between M5 and M7 in the neighbour's order, and the west pins
are on M4 and M6. Signals inside the block use M1 to M7, and M8 and M9 carry only the power
grid. The top must route nothing over the block below M8.

Clocks and port timing
----------------------

``clk`` and ``pclk`` enter on the west edge. The constraints time every port of a clock against
the mean arrival of that clock at the block's registers (``at_mean_arrival`` in the
constraints), so a port budget counts from the registers, not from the clock pin. The top must
balance its own registers that talk to the block against the block's insertion delay, which the
timing model carries. The minimum input and output delays are zero, so the top must deliver
inputs no earlier than its clock edge at the block's registers, and take outputs as the model
gives them.

The fakeram macros need about 50 ps of hold on their inputs at every corner. Those inputs are
inside the block and do not reach the ports.

Resets and test
---------------

``rst_n`` and ``presetn`` are asynchronous and enter only the reset synchronisers of their own
domains. The synchroniser registers also gate ``rx_ready``, ``eg_valid``, ``eg_flush``,
``dllp_valid``, ``tx_grant``, ``apb_pready`` and ``apb_pslverr``, so those outputs change on the
reset as well as on their own registers, from a clock edge in every case; the test bypass does
not reach them. ``scan_en`` and ``test_mode`` must be held low in functional operation. In shift mode
both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high. Chains 0 to 14 shift on
``clk`` and chain 15 holds only the ``pclk`` flops. The scan flops of ASAP7 have only an
inverted output, so a chain may invert its pattern, and the tester must take the chain's
inversion from the netlist. ``make scan-sim`` flushes a pattern through every chain of the final
netlist and reports each chain's length and inversion.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on M9 straps, 1.6 um wide at a 21.6 um pitch, which
the top's bumps or its own grid feed. The drop analysis assumes 20 VDD and 20 VSS bumps at a
43.2 um pitch over the block, each feeding the M9 straps under its 16 um pad
(``signoff/bumps.toml``). The limit of 3% per rail is the block's own. In a chip the drops of
the levels add, so the top's grid and package take their share from the same budget.

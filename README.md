# Saltbush-FCM

Saltbush-FCM is the receive buffer and shared flow-control credit manager of one PCIe 6.0
flit-mode x4 port, one of 32 in a 128-lane switch. It takes the link layer's corrected flits as
four 64-byte beats, keeps their TLPs in a 32 KB buffer of two interleaved banks, hands them to
the switch core from per-VC posted, non-posted and completion queues, returns credits to the
link partner as UpdateFC DLLPs, and gates the port's own transmit TLPs against the partner's
credits. It is one flat level on ASAP7 with 18 SRAM macros (sixteen `fakeram_256x64` after the
memory rebank, two `fakeram7_256x34`) and one 850 MHz core clock.

![placement density of the revised buffer path, RTL of 67afae0](runs/place_fc_mends.png)

**The design is not signed off.** The ninth pass (`runs/ninth_pass.rst`) took the RTL of
54c21fd to GDS with `make signoff` in a clean checkout of 91448c6, with one detailed-route
iteration, which left 156,178 router violations. The first router iteration of that netlist
needs about 64 GB and two and a half hours on this 47 GB machine, so a full detailed route does
not fit; the cell count is the cause. Every check of the sign-off configuration has a figure on
that GDS (the `make signoff` run, completed by `signoff run --only` of the checks it had not
reached): setup, hold, slew, drop, routing, DRC, LVS, the RTL comparison and the size bar fail
(`signoff/pending`).

The design is therefore being revised (specification, Cells and area): a queue's open line
lives in the banks, which are written a quad (4 DWs) at a time, and each queue keeps only its
open quad in registers. That buffer path is in this tree and passes the testbench, and the
withdrawn and new bankings give identical traces (`runs/revised_buffer_path.rst`). It cut the
flops from 39,333 to 25,854 but not the cells: the netlist has 207,552 against the ceiling of
100,000, the allocator and the egress are each more than twice their budgets, the placement
misses timing by 2.5 ns and its route estimate is congested, and line rate fell from 98% to
88%. Routing and sign-off wait for a smaller netlist.

The latest change set mends five defects seen at the ports (`runs/fc_dllp_and_reset_mends.rst`):
FC DLLPs now use the PCIe field layout in both directions, an InitFC2 received in FC_INIT1 is
recorded, flow control is initialised for each VC on its own, `rx_ready`, `eg_valid`,
`dllp_valid`, `tx_grant` and `apb_pready` are low at the edge that resets the logic behind them,
and the return rule times a dedicated UpdateFC from the cycle in which a TLP's first beat is
taken, so `RX_ERRORS[2]` stays clear with a partner that follows the stated 40-cycle round trip.
Each has a bench test that fails on the RTL before the mend. The layout of that change set is a
new placement of the RTL of 67afae0, because no routed database of the revised buffer path
exists; the project has no ECO script or patch. CI now checks the scan chains on the stitched
database (`runs/ci_scan_chains.rst`).

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| withdrawn 256x128 macro | none in netlist or GDS | none in the final netlist and GDS (`make check-final`) | ninth pass, 91448c6 on 54c21fd |
| trace with withdrawn and new banking | identical | identical in all 12 runs, each run complete with its BENCH PASS | `make trace` of this tree's RTL and testbench |
| line rate, minimum-size TLPs, all 12 queues | 100% | 88% (98% with the first plan's buffer path) | bench `workload` of this tree |
| egress latency, pick to port | 4 cycles | 4 cycles (5 from an `eg_stop` release with nothing pending; within max(5, 17 - d) after a burst ended d cycles before the release, as the interface note derives, and 10 at most in the bench's sweeps) | bench `registers` and `burst` of this tree |
| grant-and-return loop | 1 cycle | 1 cycle | bench `tx_gate`, 23b7f40 |
| core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | revised buffer path, placed (an estimate, ideal clocks): -2,468.6 ps, total -13.69 us in the functional mode for the RTL of 67afae0, through the allocator's tail pair into the egress's E1 open-quad copy and the write registers into the open quads (-2,397.4 ps for b3d03fd, -5,038.2 ps on the first placement). First plan, ninth pass: -825.1 ps, 4,351 of 81,024 endpoints below zero (functional mode, extracted, one detailed-route iteration, no repair after routing); -284.8 ps at TT, +17.7 ps at FF; shift mode -96.4 ps at SS (`rst_n` through the reset synchroniser's test bypass). Placed with the held-back allocator rework (677caf3, an estimate): -490.4 ps, total -79.2 ns | `make place` of 67afae0 and b3d03fd; sign-off run, ninth pass, 91448c6 on 54c21fd; `make place` of 677caf3 |
| hold at SS and FF | slack >= 0 | -29.6 ps at SS (37 endpoints), -29.4 ps at FF (107 endpoints, lane registers to data macro inputs among them), -30.3 ps at TT, the same in shift mode | sign-off run, ninth pass, 91448c6 on 54c21fd |
| port budgets | rx, eg 470 ps; tx 590 ps; dllp 530 ps; APB 5 ns | outputs: setup +269.1 ps and hold +5.1 ps at worst over the corners; inputs are in the setup and hold rows above, and 569 of the hold misses at FF start at input ports | sign-off run, fourth pass, 0f620a9 on 9133d4b |
| SLVT share | <= 32% of cells | 0.6% (1,736 of 311,463 logic cells in the final database) | `make check-final`, ninth pass, 91448c6 on 54c21fd |
| starting utilisation | 52% | 51.95% for the 207,552-cell netlist of 67afae0; 52.05% for 54c21fd (ninth pass) | floorplan of 67afae0; `make check-final`, ninth pass |
| outline | about 3:2 | core 338.20 x 225.45 um, 1.50 for 67afae0; the revised plan expected about 267 x 178 um at 85,000 cells | floorplan of 67afae0 |
| static IR drop | <= 3% per rail | VDD 3.343%, VSS 4.559%, at the link and descriptor macros on the core's east edge, on 183.1 mW of workload power | sign-off run, ninth pass, 91448c6 on 54c21fd |
| cells | about 50,000 (85,000 planned, at most 100,000) | 207,552 with buffers and ties, 25,854 flops (`HDR_SLOTS` = 5); 205,539 before this change set; 218,717 and 39,333 with the first plan's buffer path | `make synth` of 67afae0 and b3d03fd, `runs/revised_buffer_path.rst` |

## What is closed and what is open

Closed:

- The revised buffer path in the RTL (`runs/revised_buffer_path.rst`): quads written whole to
  per-quad bank ports, open quads per queue, write registers with a retry register per vector,
  a skid register so that `ck_hold` comes from registers, the S1 and S2 rules, four barrier
  entries per NP and Cpl queue, and the specification, interface note and review table brought
  to it.
- The self-checking testbench with its reference model, 12 runs, among them the revision's
  cases (S1 single-queue stream, S2 trickle across pairs before and after a core reset, S4
  queue-order stream and half the queues held), the dedicated header range, the APB read hold
  after an APB reset inside a core reset, and the release latency after a burst against the
  interface note's derived bound. All 16 items pass on this tree.
- `make trace`: the withdrawn and the new banking, with one port per quad in both, give
  identical traces in all 12 runs, and the target also fails when a run of either banking is cut
  short or lacks its BENCH PASS line (`doc/verification.rst`).
- Coverage of lines and branches passes its bar.
- The coding rule that keeps size casts out of select indices, with its check
  `scripts/check_size_cast_index.sh`, which `make ci` now runs on the RTL, and the case it
  rejects (`tests/cases/size_cast_index.sv`).
- The CI flow checks, `signoff run --early` and the floorplan and scan check, with its 16
  chains, pass on the stitched database of the revised netlist (`runs/ci_scan_chains.rst`).
- FC DLLPs in the PCIe layout, InitFC2 recorded in FC_INIT1, flow-control initialisation per
  VC, no transfer at the edge that resets a port's logic, and the return rule timed at the
  receive port, each with a bench test seen failing before its mend
  (`runs/fc_dllp_and_reset_mends.rst`).
- The protocol models (`make model`, outside CI) and the constraints, flow and own checks of the
  earlier passes, each seen to fail on a bad input.

Open:

- Cells: 207,552 synthesised for this tree against at most 100,000 (25,854 flops against
  18,000). The unit figures below come from the unit syntheses before the last change set. The allocator (99,910) and the egress (48,189) are each more than twice their budgets
  of 26,000 and 15,000. The open quads (selects of six segments from 12 open quads and the reload
  of each from six segment tails) and the quad write registers are the largest parts, and no cut
  that keeps their function was found, so the write structure needs another decision. The
  unpacker (21,004 with its beat FIFO of eight), credit return (19,684) and transmit gate
  (12,167) stay over their budgets too; only the register blocks meet theirs.
- `HDR_SLOTS`: 188,244 cells at 4, 202,883 at 5 and 208,526 at 6 (before the skid register); 4 is
  nearest the plan but breaks the release bound (9 cycles), so 5 stays.
- Placement of 67afae0: -2,468.6 ps in the functional mode at SS (placed, ideal clocks) against
  about -59, through the allocator's tail pair into the egress's E1 open-quad copy and the write
  registers into the open quads, and the global route estimate is congested (10,791 congested
  gcells after three iterations).
- Line rate: 88% in the workload against 100% (98% with the first plan's buffer path).
- Beat FIFO: nothing bounds the allocator's held cycles in a row; eight entries absorb what the
  testbench's traffic produces (81 held cycles in 3,702 chunks of the workload).
- Return rule: the split between dedicated and shared credits is exact only while the partner
  applies each UpdateFC at the assumed 40-cycle round trip; with another round trip single TLPs
  can move between pools and set `RX_ERRORS[2]`, as the interface note states.
- The departures of the implemented buffer path from the plan (writes take the ports first,
  write and retry registers in place of write queues, four barrier entries), flow-control
  initialisation per VC and the return rule timed at the receive port have had no review of
  their own.
- Mutants: both bars pass (26 of 30 over all modules, 17 of 20 in control logic), but survivors 3
  and 14 (allocator), 15 (transmit gate), 12 (unpacker) and 90, 93 and 94 (egress, transmit gate)
  remain; a case aimed at 3 does not catch it (`doc/verification.rst`).
- Routing, the IR drop at the link and descriptor macros (VSS 4.559% on the ninth pass) and the
  shift-mode `rst_n` path: not started on the revision; the ninth pass's figures stand in
  `signoff/pending`.
- Sign-off: no single `make signoff` run has given the whole report, and no run has written
  `runs/signoff.csv`. Flat timing across a hierarchy does not apply: the design is one flat
  level.
- CI time: CI passed in 1,596 s on the landing of 5ac5953, which added the scan stitch, the chain
  trace and the early run on the stitched database (1,184 s on the landing before it), against
  an aim of 20 minutes.

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module,
GNU make and Python 3, and for `make model` the Debian package rumur. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/saltbush_fcm.toml --only lock,design,bench,mutants,coverage`, the
trace comparison, the flow through global placement and the scan stitch, and the check for the
withdrawn macro. The flow's checks, `signoff run --early` and the floorplan and scan check all
judge the stitched database (`build/flow/scan_stitch.odb`), so every CI run traces the chains.

Other targets: `make unit UNIT=fcm_alloc` (one unit synthesised alone, cells and flops for its budget), `make synth`, `make synth_report` (timing of the synthesised netlist at SS with ideal
clocks and no wires, endpoints within 250 ps by unit), `make place`, `make final` (to GDS), `make views` (hand-off views
from the final database), `make bench`, `make trace`,
`make model`, `make younger-p`, `make route-probe PROBE_DB=...` (a global route estimate of any
stage's database), and `make signoff`, which rebuilds everything to GDS, runs the whole
sign-off and then the project's own checks (hours, outside CI). Global routing stops the flow on
overflow; `GLOBAL_ROUTE_OVERFLOW=1` lets a pass go on to detailed routing with it, as the passes
so far have done.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, credits, clocks, floorplan
  and the derivations of the main sizes.
- `doc/interface.rst`: ports, registers, timing rules and simultaneous requests.
- `doc/integration.rst`: the hand-off views, pins, port timing, resets, test and power.
- `doc/design_review.rst`: faults found in the plan, their fixes and the runs that cover them.
- `doc/protocol_models.rst`: the Murphi models and what they settled.
- `doc/verification.rst`: the testbench, its runs and figures.
- `runs/`: the table of runs and a record of each run that decided something.

The figures in this file come from the runs and commits named in the table. The latest are the
bench (16 of 16), trace comparison, mutants and coverage of this tree's RTL and testbench (the
commit that adds this text), `make place` and `make early` of the RTL of 67afae0, which this
tree keeps (`runs/fc_dllp_and_reset_mends.rst`), the placements of a6d98cb and b3d03fd
(`runs/revised_buffer_path.rst`), the unit syntheses of `runs/unit_budgets.rst`, and the ninth
pass (RTL of 54c21fd, flow of 91448c6) for routing and sign-off of the first plan's netlist. No
full `signoff run` was made on this tree: with no routed database its layout checks cannot run.

# Saltbush-FCM

Saltbush-FCM is the receive buffer and shared flow-control credit manager of one PCIe 6.0
flit-mode x4 port, one of 32 in a 128-lane switch. It takes the link layer's corrected flits as
four 64-byte beats, keeps their TLPs in a 32 KB buffer of two interleaved banks, hands them to
the switch core from per-VC posted, non-posted and completion queues, returns credits to the
link partner as UpdateFC DLLPs, and gates the port's own transmit TLPs against the partner's
credits. It is one flat level on ASAP7 with 18 SRAM macros (sixteen `fakeram_256x64` after the
memory rebank, two `fakeram7_256x34`) and one 850 MHz core clock.

![routed layout of the ninth pass, one detailed-route iteration](runs/ninth_pass_final.png)

**The design is not signed off.** The ninth pass (`runs/ninth_pass.rst`) took the RTL of
54c21fd to GDS with `make signoff` in a clean checkout of 91448c6, with one detailed-route
iteration, which left 156,178 router violations. The first router iteration of that netlist
needs about 64 GB and two and a half hours on this 47 GB machine, so a full detailed route does
not fit; the cell count is the cause. Every check of the sign-off configuration has a figure on
that GDS (the `make signoff` run, completed by `signoff run --only` of the checks it had not
reached): setup, hold, slew, drop, routing, DRC, LVS, the RTL comparison and the size bar fail
(`signoff/pending`).

The design is therefore being revised (specification, Cells and area): a queue's open line
moves from a 512-bit register into the banks, which are written a quad (4 DWs) at a time, and
every unit has a cell budget, 85,000 cells planned for the whole design and at most 100,000.
The specification, the pipeline model, the review table and the testbench carry the revision.
The unpacker, credit return unit, transmit gate and register blocks have had their first cuts
(`runs/unit_budgets.rst`), and only the register blocks meet their budget. The revised buffer
path (allocator and egress) is not in this tree yet, so the netlist still has 218,717 cells.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| withdrawn 256x128 macro | none in netlist or GDS | none in the final netlist and GDS (`make check-final`) | ninth pass, 91448c6 on 54c21fd |
| trace with withdrawn and new banking | identical | identical in all 12 runs, each run complete with its BENCH PASS | `make trace` of this tree's RTL and testbench |
| line rate, minimum-size TLPs, all 12 queues | 100% | 98% | bench `workload` of this tree |
| egress latency, pick to port | 4 cycles | 4 cycles (5 to 8 from the `eg_stop` release, as the interface note states) | bench `registers` and `burst` of this tree |
| grant-and-return loop | 1 cycle | 1 cycle | bench `tx_gate`, 23b7f40 |
| core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | -825.1 ps, 4,351 of 81,024 endpoints below zero (functional mode, extracted, one detailed-route iteration, no repair after routing); -284.8 ps at TT, +17.7 ps at FF; shift mode -96.4 ps at SS (`rst_n` through the reset synchroniser's test bypass). Placed with the held-back allocator rework (677caf3, an estimate): -490.4 ps, total -79.2 ns | sign-off run, ninth pass, 91448c6 on 54c21fd; `make place` of 677caf3 |
| hold at SS and FF | slack >= 0 | -29.6 ps at SS (37 endpoints), -29.4 ps at FF (107 endpoints, lane registers to data macro inputs among them), -30.3 ps at TT, the same in shift mode | sign-off run, ninth pass, 91448c6 on 54c21fd |
| port budgets | rx, eg 470 ps; tx 590 ps; dllp 530 ps; APB 5 ns | outputs: setup +269.1 ps and hold +5.1 ps at worst over the corners; inputs are in the setup and hold rows above, and 569 of the hold misses at FF start at input ports | sign-off run, fourth pass, 0f620a9 on 9133d4b |
| SLVT share | <= 32% of cells | 0.6% (1,736 of 311,463 logic cells in the final database) | `make check-final`, ninth pass, 91448c6 on 54c21fd |
| starting utilisation | 52% | 51.95% for the 265,262-cell netlist of 4daf74e; 52.05% for 54c21fd (ninth pass, from its databases) | floorplan of 4daf74e; `make check-final`, ninth pass |
| outline | about 3:2 | core 379.08 x 252.72 um, 1.50 for the netlist of 4daf74e; core 387.18 x 258.12 um, die 389.34 x 260.28 um for 54c21fd; the revised plan expects about 267 x 178 um | floorplan of 4daf74e; `make check-final`, ninth pass |
| static IR drop | <= 3% per rail | VDD 3.343%, VSS 4.559%, at the link and descriptor macros on the core's east edge, on 183.1 mW of workload power | sign-off run, ninth pass, 91448c6 on 54c21fd |
| cells | about 50,000 (85,000 planned, at most 100,000) | 218,717 with buffers and ties, 39,333 flops (`HDR_SLOTS` = 4) | `make synth` of this tree's RTL, `runs/unit_budgets.rst` |

## What is closed and what is open

Closed:

- The specification with the revised plan's budgets, outline and coding rules, the interface
  note, the integration notes, the review table (R1 to R13 of the first plan, S1 to S6 of the
  revision) and the two protocol models (`make model`, outside CI). The buffer pipeline model
  covers the revision: quads written whole, open-quad registers, quad write queues with their
  threshold, the skew, the visible fill and the S1 and S2 rules, each rule shown to fail when it
  is removed (`doc/protocol_models.rst`).
- The self-checking testbench with its reference model, 12 runs, among them the revision's
  cases (S1 single-queue stream, S2 trickle across pairs before and after a core reset, S4
  queue-order stream and half the queues held), the dedicated header range, the APB read hold
  after an APB reset inside a core reset, and the release latency at every release time.
- `make trace`: the withdrawn and the new banking give identical traces in all 12 runs, and the
  target also fails when a run of either banking is cut short or lacks its BENCH PASS line
  (seen failing on runs stopped early, `doc/verification.rst`).
- The coding rule that keeps size casts out of select indices, which Yosys reads as signed and
  Verilator wraps (the cause of the earlier allocator rework's failure as Yosys reads it), with
  its check `scripts/check_size_cast_index.sh` and the case it rejects
  (`tests/cases/size_cast_index.sv`).
- Findings settled: a dedicated header limit is 1 or 2 and the register refuses other values;
  the APB read hold after an APB reset that a core reset ends inside is bounded in the interface
  note (edge 8 after `presetn` falls) and tested; the release latency is stated as 5 to 8 cycles
  and tested at every release time.
- Constraints for the flow and for the sign-off modes `func` and `shift`, and the flow to GDS
  with its own checks (scan shift simulation, four-state Icarus run, floorplan and outline,
  withdrawn macro), each seen to fail on a bad input; all ran on the ninth pass.
- Hand-off views (`make views`), written on the third pass's database.

Open:

- Cells: 218,717 synthesised for this tree against at most 100,000. The first plan's buffer
  path takes 160,848 of them. A first quad-based buffer path was built and measured, but not
  landed: its allocator came to about 123,000 cells and its egress to about 37,000, against
  26,000 and 15,000. Of the allocator, the quad write queues take about 38,000, the barriers
  about 27,000 and quad formation about 25,000, and the exact local cuts found save about
  16,000 in all. The budgets need a decision on the write bandwidth plan (fewer, shared write
  queues with a stall through `ck_hold`) before the buffer path can meet them.
- Unit budgets: the unpacker (20,455 against 14,000), credit return (22,192 against 14,000)
  and transmit gate (14,884 against 11,000) stay over, with the reasons in the specification.
  The transmit gate's loop grew to 1,012 ps without wires in its cut.
- Write-queue bound: the pipeline model shows that two-deep quad write queues overflow and that
  12 queues can be filled so that one flit puts 12 quads into one write queue (S6); no bounded
  design is settled yet.
- Line rate: 98% in the workload at the assumed 40-cycle DLLP round trip with the new reset
  values, against 100% (99% at 30 cycles).
- Floorplan, placement and routing of the revised design, the IR drop at the link and
  descriptor macros (VSS 4.559% on the ninth pass) and the shift-mode `rst_n` path: not started
  on the revision; every figure of the ninth pass stands in `signoff/pending`.
- Sign-off: no single `make signoff` run has given the whole report, and no run has written
  `runs/signoff.csv`.
- Flat timing across a hierarchy does not apply: the design is one flat level.
- Mutants: the bars pass (28 of 30 over all modules, 17 of 20 in control logic), but
  survivors 7 (bit 5 of the `UPDATE_THRESHOLD` header field), 17 (a carry of the transmit
  gate's dedicated room sum) and 96 (the egress's next-pair choice, which the revised buffer
  path replaces) have neither a test nor a written argument yet (`doc/verification.rst`).
- Testbench time: the 12 runs took 43 s under sign-off on a loaded machine, against the 40 s
  that the bench guidance allows; the last run of this tree's bench gave no such note.
- CI took 1,943 s (32 minutes) on the last measured landing, against the aim of 20 minutes;
  synthesis and placement of the netlist and the mutants take most of it, and both shrink with
  the cell count.

## Use

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module,
GNU make and Python 3, and for `make model` the Debian package rumur. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/saltbush_fcm.toml --only lock,design,bench,mutants,coverage`, the
trace comparison, the flow through global placement with its checks, `signoff run --early` on
that database, the floorplan and scan check, and the check for the withdrawn macro.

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
commit that adds this text and its merges of the unit cuts and the testbench), the unit
syntheses of `runs/unit_budgets.rst`, the trial of `runs/quad_buffer_trial.rst`, and the ninth
pass (RTL of 54c21fd, flow of 91448c6) for everything after synthesis.

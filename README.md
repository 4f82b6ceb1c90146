# Saltbush-FCM

Saltbush-FCM is the receive buffer and shared flow-control credit manager of one PCIe 6.0
flit-mode x4 port, one of 32 in a 128-lane switch. It takes the link layer's corrected flits as
four 64-byte beats, keeps their TLPs in a 32 KB buffer of two interleaved banks, hands them to
the switch core from per-VC posted, non-posted and completion queues, returns credits to the
link partner as UpdateFC DLLPs, and gates the port's own transmit TLPs against the partner's
credits. It is one flat level on ASAP7 with 18 SRAM macros (sixteen `fakeram_256x64` after the
memory rebank, two `fakeram7_256x34`) and one 850 MHz core clock.

![global route of the frozen RTL, routing congestion](runs/third_pass_global_route.png)

**The design is not signed off, and no detailed route has finished yet.** The RTL is frozen at
commit 23b7f40. The first pass stopped in global routing. Three faults of the flow caused that
and what followed: the scan chains were ordered by x alone and jumped the height of the core at
every link, which doubled the routing demand (`runs/scan_chain_order.rst`); the bottom row of
macros had its pins half a track off the M4 grid, which the detailed router could not reach;
and global routing held back tracks on M4, M6 and M7 that carry no cell pins
(`runs/second_pass.rst`). With these fixed, global routing of the same netlist ends with 350
overflow on 3.28 m of wire, against 927,806 on 5.60 m (`runs/third_pass.rst`). Its detailed route
ended a first iteration with 120,615 violations in 76 minutes at the machine's whole memory
(47.7 GB) and was stopped before writing a database; no final database, GDS or full sign-off
report exists yet. The figures below come from the runs and commits named in the
table.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| withdrawn 256x128 macro | none in netlist or GDS | none in the synthesised netlist (`scripts/check_no_withdrawn_macro.sh`); no final netlist or GDS yet | CI |
| trace with withdrawn and new banking | identical | identical in all 12 runs | `make trace`, 9b757df |
| line rate, minimum-size TLPs, all 12 queues | 100% | 95% | bench `workload`, 23b7f40 |
| egress latency, pick to port | 4 cycles | 4 cycles (5 from the `eg_stop` release) | bench `registers`, 23b7f40 |
| grant-and-return loop | 1 cycle | 1 cycle | bench `tx_gate`, 23b7f40 |
| core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | -490.1 ps after the clock tree and setup repair (functional mode, placement parasitics, estimate) | `runs/third_pass.rst`, a04b21d on 23b7f40 |
| hold at SS and FF | slack >= 0 | -157.6 ps after the tree, not repaired; 14,197 endpoints below zero on the second pass's tree (flow constraints, placement parasitics) | `runs/third_pass.rst`, `runs/second_pass.rst`, a04b21d on 23b7f40 |
| port budgets | rx, eg 470 ps; tx 590 ps; dllp 530 ps; APB 5 ns | in the constraints; not judged without a routed design | |
| SLVT share | <= 32% of cells | 1.2% (2,644 of 223,138 cells, after setup repair) | `runs/third_pass.rst`, a04b21d on 23b7f40 |
| starting utilisation | 52% | 52.01% | `runs/first_pass.rst`, 23b7f40 |
| outline | about 3:2 | die 353.70 x 236.52 um (83,657 um2), core 351.54 x 234.36 um, 1.50 | `runs/first_pass.rst`, 23b7f40 |
| static IR drop | <= 3% per rail | not measured (no routed database) | |
| cells | about 50,000 | 189,680 logic cells synthesised (212,084 with buffers), against the sign-off bar of 150,000 | `signoff --only size`, 23b7f40 |

## What is closed and what is open

Closed:

- The specification, the interface note, the review table and the two protocol models
  (`make model`, outside CI). The message model settled the return rule of the credit return
  unit; see the specification, Ordering and credits.
- The complete RTL at full size with `HDR_SLOTS` = 4, frozen at 23b7f40. Later RTL changes need
  a reason from a report, a review or a failing test; the reports of the first pass and the
  `younger_p` case below are such reasons.
- The self-checking testbench with its reference model: 16 of 16 bench items pass, line and
  branch coverage are 100% (2,527 lines, 672 branches, two exclusions), and the mutants bars are
  met (30 of 30 over all modules, 16 of 20 in control logic), at 20eed37 with
  `signoff run signoff/saltbush_fcm.toml --only lock,design,bench,mutants,coverage`. Coverage is in
  CI from this commit on.
- The trace comparison of the withdrawn and the new banking.
- Constraints for the flow and for the sign-off modes `func` and `shift`.
- The flow through the clock tree and setup repair: synthesis with the withdrawn macro removed
  from the kit's list, floorplan, macro and pin placement by script, power grid on M8 and M9,
  scan replacement and stitching of 16 chains, placement, clock tree with the macros moved onto
  leaves of the register tree, setup repair. Global and detailed routing, fill, the final views
  and GDS streaming are scripted (`flow/`), and the GDS script was tried on the placed database.
- The project's own checks: the scan shift simulation (`make scan-sim`, with
  `make scan-sim-selftest` on a broken netlist), the four-state simulation in Icarus (`make xsim`,
  with `make xsim-selftest`), the floorplan, outline and SLVT check (`make check-floorplan`), the
  check for the withdrawn macro, and the trace comparison. Each has been seen to fail on a bad
  input. The first two passed on a placed netlist; none has run on a final netlist, which does not
  exist yet.
- The bump pattern for the drop analysis (`scripts/bump_sources.py`, `signoff/bumps.toml`): 20 VDD
  and 20 VSS bumps at a 43.2 um pitch, each fed over the M9 straps under its 16 um pad.

Open:

- Routing. Global routing of the frozen netlist ends with 350 overflow after its 10
  congestion iterations (40 minutes), mostly on M6 over the middle of the core above macro
  columns 3 and 4 and in a band just above the macro rows, where the allocator's line data, line
  loads and the clock nets of its assembly registers cross (`runs/third_pass.rst`). The flow
  stops there unless `GLOBAL_ROUTE_OVERFLOW=1`, with which the pass went on to detailed routing.
  No detailed route has finished: the first iteration left 120,615 violations and needed 47.7 GB.
- Cells: 189,680 logic cells against the sign-off bar of 150,000 and about 50,000 planned. The
  first pass put the routing failure down to the cell count; that was wrong (see Routing), but
  the count stays a miss.
- Timing: functional WNS -490.1 ps after the clock tree and setup repair (placement parasitics,
  `runs/third_pass.rst`). Hold is not repaired: on the second pass's tree 14,197 endpoints miss
  hold by up to 154 ps, 9,223 of them scan inputs between neighbouring flops. The registers'
  clock arrivals spread over about 110 ps at FF (1st to 100th percentile) under an insertion
  delay of about 650 ps at SS, and 5% OCV on that delay adds the rest. Clock gates are not the
  cause: the registers behind each gate arrive within 40 ps early to 74 ps late of the ungated
  median. Hold repair retimed the whole design for each endpoint and could not run at this
  count.
- Ordering: an NP or Cpl TLP that arrives in one chunk with a younger P of its VC and a later
  TLP of its own queue waits for that P. With the P queue stopped it left 411 cycles after its
  `eg_stop` fell, against 5 (`make younger-p`, listed in `signoff/pending`).
- Line rate: 95% in the workload run at the assumed DLLP round trip of 40 cycles, against 100%.
  The credit sizing has no margin at that round trip (specification, Update rate and the
  credit loop), and two queues of one class reach only about 55%.
- Four mutants survive; `doc/verification.rst` says why no test at the ports can catch them.
- Not yet done: hold repair, detailed routing, fill, the final database and GDS, hand-off views
  (GDS, LEF, Liberty, netlist, SPEF, SDC), power and IR drop, gate-level simulation, equivalence,
  crossings on the final netlist and the full sign-off run in both modes. `signoff/pending` lists
  every open item with its figure.
- Flat timing across a hierarchy does not apply: the design is one flat level.
- CI took 44 minutes on a clean checkout of c168dae, against the aim of 20, and coverage adds
  about 6.5 minutes of check time: synthesis, the power grid and global placement of 200,000
  cells take most of it. `make ci` passed at ff33689 in 24 minutes on a build folder that kept
  synthesis to global placement; it was not timed from a clean checkout.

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

Other targets: `make synth`, `make place`, `make final` (to GDS), `make bench`, `make trace`,
`make model`, `make younger-p`, `make route-probe PROBE_DB=...` (a global route estimate of any
stage's database), and `make signoff`, which rebuilds everything to GDS, runs the whole
sign-off and then the project's own checks (hours, outside CI). Global routing stops the flow on
overflow; `GLOBAL_ROUTE_OVERFLOW=1` lets a pass go on to detailed routing with it, as the passes
so far have done.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, credits, clocks, floorplan
  and the derivations of the main sizes.
- `doc/interface.rst`: ports, registers, timing rules and simultaneous requests.
- `doc/design_review.rst`: faults found in the plan, their fixes and the runs that cover them.
- `doc/protocol_models.rst`: the Murphi models and what they settled.
- `doc/verification.rst`: the testbench, its runs and figures.
- `runs/`: the table of runs and a record of each run that decided something.

The figures in this file come from the commits named in the table; the README itself was last
updated with the third pass of the frozen RTL (23b7f40, flow of a04b21d).

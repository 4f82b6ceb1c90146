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
54c21fd, whose global route has no overflow, to GDS with `make signoff` in a clean checkout of
91448c6, with one detailed-route iteration (`ROUTE_ITERATIONS=0`), which left 156,178 router
violations. The first router iteration of this netlist needs about 64 GB whatever its thread
count, against the machine's 47 GB, and two and a half hours, so the full detailed route that
sign-off needs does not fit in one session on this machine; the cell count (about 300,000
against the planned 50,000) is the cause. The project's own checks pass on that GDS and final
netlist. The sign-off run on it had passed lock, design, bench, coverage, structure, equivalence,
mutants, the power grid, placement, crossings and the 24 gate-level runs when this file was
written; its other checks are listed
below as open.

Since that RTL, the long paths of its global route were cut in the RTL with the ports unchanged
cycle for cycle (fbf6b17: traces of all 12 design runs identical, bench, coverage and mutants
pass). Placed, that netlist has a functional WNS of -417.3 ps against -685.7 for 54c21fd; it
has not been routed. The figures below come from the runs and commits
named in the table.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| withdrawn 256x128 macro | none in netlist or GDS | none in the final netlist and GDS (`make check-final`) | ninth pass, 91448c6 on 54c21fd |
| trace with withdrawn and new banking | identical | identical in all 12 runs | `make trace`, fourth pass's checkout, 0f620a9 |
| line rate, minimum-size TLPs, all 12 queues | 100% | 95% | bench `workload`, 23b7f40 |
| egress latency, pick to port | 4 cycles | 4 cycles (5 from the `eg_stop` release) | bench `registers`, 23b7f40 |
| grant-and-return loop | 1 cycle | 1 cycle | bench `tx_gate`, 23b7f40 |
| core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | -853.5 ps, 17,255 of 71,620 endpoints below zero (functional mode, extracted, one detailed-route iteration); -425.4 ps at TT. Flow estimate after the tree and setup repair (placement parasitics): -368.4 ps, total -270.1 ns, on the sixth pass | sign-off run, fourth pass, 0f620a9 on 9133d4b; sixth pass, 6cbaa14 |
| hold at SS and FF | slack >= 0 | -176.5 ps at SS (6,175 endpoints), -152.1 ps at FF (11,694: 8,671 scan inputs fed from another clock leaf, 964 macro inputs, the rest data inputs); not repaired. Flow estimate after the tree's hold padding: -138.6 ps, 964 endpoints, on the sixth pass | sign-off run, fourth pass, 0f620a9 on 9133d4b; sixth pass, 6cbaa14 |
| port budgets | rx, eg 470 ps; tx 590 ps; dllp 530 ps; APB 5 ns | outputs: setup +269.1 ps and hold +5.1 ps at worst over the corners; inputs are in the setup and hold rows above, and 569 of the hold misses at FF start at input ports | sign-off run, fourth pass, 0f620a9 on 9133d4b |
| SLVT share | <= 32% of cells | 0.6% (1,736 of 311,463 logic cells in the final database) | `make check-final`, ninth pass, 91448c6 on 54c21fd |
| starting utilisation | 52% | 52.04% for the netlist of fbf6b17; 52.05% for 54c21fd (ninth pass, from its databases) | floorplan of fbf6b17; `make check-final`, ninth pass |
| outline | about 3:2 | core 385.18 x 256.77 um, 1.50, die 387.34 x 258.93 um (100,294 um2) for fbf6b17; core 387.18 x 258.12 um, die 389.34 x 260.28 um for 54c21fd | floorplan of fbf6b17; `make check-final`, ninth pass |
| static IR drop | <= 3% per rail | not measured yet: the fourth pass's run had not reported power and drop when this file was written | sign-off run, fourth pass |
| cells | about 50,000 | 281,509 with buffers and ties synthesised at fbf6b17; 284,581 at 54c21fd, against the sign-off bar of 150,000 | synthesis of fbf6b17; eighth pass, 54c21fd |

## What is closed and what is open

Closed:

- The specification, the interface note, the integration notes, the review table and the two
  protocol models (`make model`, outside CI). The message model settled the return rule of the
  credit return unit; see the specification, Ordering and credits.
- The complete RTL at full size with `HDR_SLOTS` = 4, frozen at 9133d4b. Changes since then
  have a reason from a report or a failing test: the restructuring for timing of every core unit
  (from the sign-off and global-route timing reports; ports unchanged cycle for cycle, so the
  12 design runs keep their traces), and the ordering fix of e4b4182 (the failing `younger_p`
  case). The current RTL is that of fbf6b17: the allocator lane slices and egress pick of the
  eighth pass, and the cuts of the global route's long paths (queue view, bank address, start
  count, local resets, transmit gate C1 and grant select, credit return and unpacker flags).
  At logic level its worst path has +119.3 ps (unpacker to allocator). Its die and core at the
  52% starting utilisation are in the table of targets.
- The self-checking testbench with its reference model: 16 of 16 bench items pass on the RTL of
  fbf6b17, line coverage is 100% (3,277 lines) and branch coverage 792 of 794 (two exclusions),
  and the mutants bars are met. Coverage is in CI. The ninth pass's sign-off run passed lock,
  design, bench, coverage and mutants on the RTL of 54c21fd, and all 24 gate-level runs on its
  synthesised and final netlists.
- The trace comparison of the withdrawn and the new banking.
- Constraints for the flow and for the sign-off modes `func` and `shift`.
- The flow to GDS: synthesis with the withdrawn macro removed from the kit's list, floorplan,
  macro and pin placement by script, power grid on M8 and M9, scan replacement and stitching of
  16 chains, placement, clock tree with the macros moved onto leaves of the register tree (the
  far ones fed from one level up) and the chains ordered by clock leaf, setup repair, hold
  padding, global and detailed routing, fill, the final views
  and GDS streaming (`flow/`). The fourth pass ran all of it but the leaf ordering, with one
  detailed-route iteration.
- Hand-off views: `make views` writes the GDS, LEF abstract, netlist, SPEF, SDC and a Liberty
  timing model at SS and at FF, each corner in a session of its own (`doc/integration.rst`).
  It ran on the third pass's database; the views of a signed-off database do not exist yet.
- The project's own checks: the scan shift simulation (`make scan-sim`, with
  `make scan-sim-selftest` on a broken netlist), the four-state simulation in Icarus (`make xsim`,
  with `make xsim-selftest`), the floorplan, outline and SLVT check (`make check-floorplan`), the
  check for the withdrawn macro, and the trace comparison. Each has been seen to fail on a bad
  input. On the ninth pass's final netlist and GDS (54c21fd), `make check-final` (core 387.18 x
  258.12 um, 52.05%, aspect 1.50, SLVT 0.6%, 16 chains, no 256x128 instance), `make scan-sim`
  (16 chains, 39,700 scan flops flushed) and `make xsim` (no control output unknown after
  reset) pass, and `make trace` passes on fbf6b17.
- The bump pattern for the drop analysis (`scripts/bump_sources.py`, `signoff/bumps.toml`): 27 VDD
  and 27 VSS bumps at a 43.2 um pitch over the current core, each fed over the M9 straps under
  its 16 um pad.

Open:

- Routing. The current netlists route globally without overflow (eighth pass, 54c21fd: 4.15 m
  of wire), after the eighth pass made each DW lane of the allocator a module fenced over its
  columns (`runs/eighth_pass.rst`). Detailed routing is what stops sign-off now: the first
  router iteration of that netlist takes two and a half hours and about 64 GB, with 7 threads as
  with 12, on this 47 GB machine, and leaves 156,178 violations (ninth pass). The repair
  iterations that a clean route needs would take several more such hours, more than a session,
  and a second `detailed_route` on a routed database starts again from the guides. The passes
  therefore reach GDS with `ROUTE_ITERATIONS=0`, and their routing, DRC and LVS results describe
  that unfinished route. A full route needs a smaller netlist.
- Cells: 281,509 synthesised at fbf6b17, against the sign-off bar of 150,000 and about 50,000
  planned. The allocator's 16 lane slices take about 105,000 of them, since each lane selects
  its rotated DWs from the chunk bus on its own. The count is also why detailed routing does not
  fit the machine.
- Timing: on the global routes of 54c21fd (eighth pass), functional setup -659.7 ps at SS (TNS
  -445.3 ns), led by the egress's assembly-register read into its bank read and the allocator's
  queue view into the link and descriptor addresses, and hold -25.8 ps after 11,445 hold pads.
  The extracted figures of the ninth pass had not reported when this file was written. The RTL
  of fbf6b17 cuts those paths at logic level (egress to egress +194.9 ps, allocator to macro
  addresses over +450 ps). Placed, it gives a functional WNS of -417.3 ps and TNS -223.7 ns,
  against -685.7 and -258.5 for 54c21fd; the worst path is now the unpacker's DLLP decode a
  cycle ahead into the transmit gate's C1 (`runs/ninth_pass.rst`), then egress E0 at -396.4.
- RTL comparison: the fourth pass's failure came from synthesis recoding two egress registers
  as state machines. Synthesis now runs without FSM recoding; the ninth pass's run had not
  reported this check when this file was written.
- Ordering: fixed in e4b4182, after the sixth pass's netlist. An NP or Cpl TLP that arrived in
  one chunk with a younger P of its VC used to wait for that P (411 cycles in `make younger-p`);
  it now leaves 5 cycles after its `eg_stop` falls. Four of the 12 design runs change their
  traces for that reason alone. The change adds 624 flops.
- Line rate: 95% in the workload run at the assumed DLLP round trip of 40 cycles, against 100%.
  The credit sizing has no margin at that round trip (specification, Update rate and the
  credit loop), and two queues of one class reach only about 55%.
- Mutants: on the RTL of fbf6b17 with the new `tx_gate` case, the testbench catches 30 of 30
  over all modules and 17 of 20 in control logic (bars 26 and 14; `signoff run --only
  lock,design,bench,mutants,coverage -j 3` at 28009c6). The case catches survivor 4, an inverted
  carry in the transmit gate's new prefix adder. The survivors 90, 92 and 97 change nothing the
  ports can show under the documented rules (`doc/verification.rst`, Mutants).
- Egress latency after a release: the first beat of a queue released alone by `eg_stop` comes 6
  to 8 cycles after the release, not the 5 that the interface note states, at five release
  times next to a beat that closes pairs on five other queues (`signoff/pending`). The 4-cycle latency
  from the pick holds.
- Found by the new tests and not settled: after an APB reset that a core reset ends inside, the
  RTL holds APB reads of configuration registers for a few `pclk` cycles, which the interface
  note mentions only for writes during a load; and a dedicated header limit above 2 trips the
  credit return unit's record assertion, since it keeps two records a pool, a limit that neither
  the specification nor the interface note states.
- The full sign-off report. The ninth pass's run (`make signoff`, started after the GDS) had
  passed lock, design, bench, coverage, structure, equiv, mutants, grid, placement, crossings
  and gatesim (24 of 24) when this file was written, and was still running its other checks; at this size its timing jobs run
  one at a time and one audit took 91 minutes on the fourth pass. No run has yet produced the
  full report that `make signoff` aims at. `signoff/pending` lists every open item of the
  sign-off runs with its figure.
- Flat timing across a hierarchy does not apply: the design is one flat level.
- CI passed on the landing of f842f4c in 61 minutes (3,663 s), against the aim of 20:
  synthesis (about 13 minutes), the power grid and global placement of 280,000 cells, and the
  mutants take most of it.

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

Other targets: `make synth`, `make synth_report` (timing of the synthesised netlist at SS with ideal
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
ninth pass (RTL of 54c21fd, flow of 91448c6: one-iteration detailed route, GDS, the project's own
checks and the first checks of its sign-off run) and the synthesis, floorplan, traces, bench,
coverage and mutants of the current RTL, fbf6b17. Older rows name the fourth to eighth passes.

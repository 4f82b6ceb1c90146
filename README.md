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
violations. The first router iteration of that netlist needs about 64 GB whatever its thread
count, against the machine's 47 GB, and two and a half hours, so the full detailed route that
sign-off needs does not fit in one session on this machine; the cell count is the cause. Every
check of the sign-off configuration has a figure on that GDS: the run of `make signoff`, stopped
at a session's end, was completed by `signoff run --only` of the checks that it had not reached.
Lock, design, bench, coverage, mutants, structure, equivalence, crossings, gate-level runs, grid,
placement, macros, power, parasitics, corners, clocks, constraints and exceptions pass; setup,
hold, slew, drop, routing, DRC, LVS, the RTL comparison and the size bar fail
(`signoff/pending`). The project's own checks pass on that GDS and final netlist.

Since then the egress, transmit gate and credit return units were cut from 285,587 to 265,262
cells in all with every port event on its cycle, and synthesis keeps registers with equal inputs
apart, which was the cause of the RTL comparison's failure (`runs/cell_cuts.rst`). A rework of
the allocator's rotation that takes the netlist to 212,721 cells passes the bench in Verilator
but not as Yosys reads it, so it is held back; placed with it, the netlist gave a functional WNS
of -490.4 ps and TNS of -79.2 ns. The current netlist has not been placed.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| withdrawn 256x128 macro | none in netlist or GDS | none in the final netlist and GDS (`make check-final`) | ninth pass, 91448c6 on 54c21fd |
| trace with withdrawn and new banking | identical | identical in all 12 runs | `make trace`, fourth pass's checkout, 0f620a9 |
| line rate, minimum-size TLPs, all 12 queues | 100% | 98% | bench `workload`, f3bbb72 |
| egress latency, pick to port | 4 cycles | 4 cycles (5 from the `eg_stop` release) | bench `registers`, 23b7f40 |
| grant-and-return loop | 1 cycle | 1 cycle | bench `tx_gate`, 23b7f40 |
| core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | -825.1 ps, 4,351 of 81,024 endpoints below zero (functional mode, extracted, one detailed-route iteration, no repair after routing); -284.8 ps at TT, +17.7 ps at FF; shift mode -96.4 ps at SS (`rst_n` through the reset synchroniser's test bypass). Placed with the held-back allocator rework (677caf3, an estimate): -490.4 ps, total -79.2 ns | sign-off run, ninth pass, 91448c6 on 54c21fd; `make place` of 677caf3 |
| hold at SS and FF | slack >= 0 | -29.6 ps at SS (37 endpoints), -29.4 ps at FF (107 endpoints, lane registers to data macro inputs among them), -30.3 ps at TT, the same in shift mode | sign-off run, ninth pass, 91448c6 on 54c21fd |
| port budgets | rx, eg 470 ps; tx 590 ps; dllp 530 ps; APB 5 ns | outputs: setup +269.1 ps and hold +5.1 ps at worst over the corners; inputs are in the setup and hold rows above, and 569 of the hold misses at FF start at input ports | sign-off run, fourth pass, 0f620a9 on 9133d4b |
| SLVT share | <= 32% of cells | 0.6% (1,736 of 311,463 logic cells in the final database) | `make check-final`, ninth pass, 91448c6 on 54c21fd |
| starting utilisation | 52% | 51.95% for the current netlist; 52.05% for 54c21fd (ninth pass, from its databases) | floorplan of the current RTL; `make check-final`, ninth pass |
| outline | about 3:2 | core 379.08 x 252.72 um, 1.50 for the current netlist; core 387.18 x 258.12 um, die 389.34 x 260.28 um for 54c21fd | floorplan of the current RTL; `make check-final`, ninth pass |
| static IR drop | <= 3% per rail | VDD 3.343%, VSS 4.559%, at the link and descriptor macros on the core's east edge, on 183.1 mW of workload power | sign-off run, ninth pass, 91448c6 on 54c21fd |
| cells | about 50,000 | 265,262 with buffers and ties synthesised for the current RTL (285,587 at 874d70c; 212,721 with the held-back allocator rework), against the sign-off bar of 150,000 | synthesis of the current RTL, `runs/cell_cuts.rst` |

## What is closed and what is open

Closed:

- The specification, the interface note, the integration notes, the review table and the two
  protocol models (`make model`, outside CI). The message model settled the return rule of the
  credit return unit; see the specification, Ordering and credits.
- The complete RTL at full size with `HDR_SLOTS` = 4, frozen at 9133d4b. Changes since then
  have a reason from a report or a failing test: the restructuring for timing of every core unit
  (from the sign-off and global-route timing reports; ports unchanged cycle for cycle, so the
  12 design runs keep their traces), and the ordering fix of e4b4182 (the failing `younger_p`
  case). The current RTL holds the allocator lane slices and egress pick of the
  eighth pass, the cuts of the global route's long paths, and the cell cuts of the egress,
  transmit gate and credit return units that the routing results call for
  (`runs/cell_cuts.rst`). Its die and core at the
  52% starting utilisation are in the table of targets.
- The self-checking testbench with its reference model: lock, design, bench (16 of 16),
  coverage and mutants pass on the current RTL (`signoff run --only
  lock,design,bench,mutants,coverage -j 6`). Coverage is in CI. The ninth pass's sign-off run
  passed the same checks on the RTL of 54c21fd, and all 24 gate-level runs on its synthesised
  and final netlists.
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
  reset) pass, and `make trace` passes on the current RTL, whose 12 traces are identical to
  those of fbf6b17.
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
- Cells: 265,262 synthesised for the current RTL, against the sign-off bar of 150,000 and about
  50,000 planned. The allocator with its 16 lanes takes about 156,000 of them. Its rework, one
  rotation of each run for all lanes, takes the netlist to 212,721, but Yosys reads some
  construct of it differently from Verilator (the bench fails on the RTL as Yosys reads it), so
  it is held back until that is found. The count is also why detailed routing does not fit the
  machine.
- Timing: extracted from the ninth pass's one-iteration route, functional setup is -825.1 ps
  at SS (4,351 endpoints, TNS -683.8 ns), led by the egress's assembly-register read into its
  bank read, and hold -30.3 ps at worst; shift setup misses by 96.4 ps where `rst_n` reaches the
  functional registers through the reset synchroniser's test bypass. With all the cell cuts
  (677caf3, the allocator's held back since), placement gives a functional WNS of -490.4 ps and
  TNS of -79.2 ns (-417.3 and -223.7 ns for fbf6b17): the DLLP path into the transmit gate and
  the credit return loop are cut, and egress E0 (half-line view into the column bank choice) is
  now the worst path. The current netlist has not been placed.
- RTL comparison: the ninth pass's final netlist fails it because synthesis merged registers
  with equal inputs, so 304 RTL registers had no partner. Synthesis keeps them apart since
  874d70c, and the check alone then passes on that netlist's floorplan database; no routed pass
  has such a netlist yet.
- Static IR drop: 3.343% on VDD and 4.559% on VSS at the link and descriptor macros, which sit
  at the core's east edge, against 3% (ninth pass, 183.1 mW).
- Ordering: fixed in e4b4182, after the sixth pass's netlist. An NP or Cpl TLP that arrived in
  one chunk with a younger P of its VC used to wait for that P (411 cycles in `make younger-p`);
  it now leaves 5 cycles after its `eg_stop` falls. Four of the 12 design runs change their
  traces for that reason alone. The change adds 624 flops.
- Line rate: 95% in the workload run at the assumed DLLP round trip of 40 cycles, against 100%.
  The credit sizing has no margin at that round trip (specification, Update rate and the
  credit loop), and two queues of one class reach only about 55%.
- Mutants: on the current RTL the testbench catches the bars' share (30 over all modules,
  15 of 20 in control logic against 14). Survivors 92, 94 and 99 are in code that the cell cuts
  did not change; 91 (credit return room update) and 96 (egress next-pair choice) come from the
  cut RTL and have no test or written argument yet (`doc/verification.rst`, Mutants, still
  argues the earlier numbering).
- Testbench weakness: `make trace` compares the withdrawn and the new banking, so it still
  passes when an assertion stops every run at the same early cycle. A comparison with the
  traces of the unchanged RTL (`cmp`) caught such a case during the cell cuts; the target
  checks neither the runs' length nor their BENCH PASS line. The egress's start counts (at most
  six a line) rest on every TLP being at least 3 DWs, which only simulation assertions check.
- Egress latency after a release: the first beat of a queue released alone by `eg_stop` comes 6
  to 8 cycles after the release, not the 5 that the interface note states, at five release
  times next to a beat that closes pairs on five other queues (`signoff/pending`). The 4-cycle latency
  from the pick holds.
- Found by the new tests and not settled: after an APB reset that a core reset ends inside, the
  RTL holds APB reads of configuration registers for a few `pclk` cycles, which the interface
  note mentions only for writes during a load; and a dedicated header limit above 2 trips the
  credit return unit's record assertion, since it keeps two records a pool, a limit that neither
  the specification nor the interface note states.
- Sign-off: every check now has a figure on the ninth pass's GDS (the `make signoff` run and
  two `signoff run --only` runs of the checks that it had not reached, `runs/ninth_pass.rst`).
  No single run has yet given the whole report, and no run has written `runs/signoff.csv`.
- Flat timing across a hierarchy does not apply: the design is one flat level.
- CI took 61 to 67 minutes on earlier landings, against the aim of 20: synthesis, the power
  grid and global placement of the netlist, and the mutants take most of it. The source checks,
  the trace comparison and the flow now run side by side (`make ci`), and the netlist is a
  quarter smaller; the time of the next landing's CI has not been measured here.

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
checks and its sign-off run, completed by `signoff run --only` of the checks it had not reached),
the placement of 677caf3 (all cell cuts, the allocator's since held back), and the synthesis,
traces, bench, coverage and mutants of the current RTL (the commit that adds this text). Older
rows name the fourth to eighth passes.

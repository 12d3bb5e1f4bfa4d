# Waitara-RME

Waitara-RME (`waitara_rme`) is the rendezvous match engine of one port of a 400G HPC NIC. It matches RTS
headers against the receives that the host has posted, keeps unmatched RTS as unexpected, arms a get for every
match, and counts get completions against programmed thresholds that fire triggers. It is one flat ASAP7 block
with a 1.25 ns core clock, a 2.5 ns AXI4-Lite clock, 14 SRAM macros and about 99,000 standard cells.

![Clock tree database, run 011](runs/img/cts_011.png)

The design is **not signed off**. The RTL is frozen (see below), the testbench passes with its mutant and
coverage bars, and the flow has built placement, clock trees and a global route with no overflow on the frozen
outline. Detailed routing (run 017) had not ended when this text was written, so there is no GDS, no set of
hand-off views and no whole sign-off run yet. The logic checks (equiv, rtl, crossings, structure) pass on the
netlist after the tree (run 018). The figures below come from the runs and commits named in the table, and this
file's text from commit 616bfbf and later.

## RTL freeze

The RTL is frozen from commit 7e0538e on, with the outline of run 008: core 336.258 x 168.210 um and die
340.578 x 172.530 um, for 54.0% starting utilization. `CORE_OUTLINE` in flow/flow.mk fixes it for the flow, and
the sign-off configuration holds die and core to it. After freeze, an RTL change needs a reason from a report, a
review or a failing test, written in its commit message. The last change before freeze (commit af49513) made the
RETURN_ACK write response wait for receives still in the ingress, which the return_ack test had shown.

## Targets

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Match operations per cycle, sustained | 100% | 100% (`FIGURE match_ops_pct`) | bench `+test=workload`, commit af49513 |
| Completions per cycle, sustained | 100% | 100% (`FIGURE cpl_ops_pct`) | bench `+test=workload`, commit af49513 |
| RTS in to get request out, uncontended | at most 10 cycles | 8 cycles | bench `+test=latency`, commit af49513 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff mutants, commit af49513 |
| Coverage, lines and branches | 90% each | 99.9% and 99.5% | signoff coverage, commit af49513 |
| Setup, every mode, with OCV | 0 ps | func at SS, flow constraints: -12.6 ps placed (ideal clocks, scan_en free); -2.3 ps after the tree and repair; -216.3 ps on global-route parasitics | runs 010, 011 (7e0538e), 017 (55ff243) |
| Hold, every mode | 0 ps | -59.1 ps after the tree and repair, 10,502 hold buffers; -76.4 ps on global-route parasitics, not repaired there | runs 011 (7e0538e), 017 (55ff243) |
| Clock skew, each tree, SS | at most 50 ps | core_clk 147.1 ps, cfg_clk 22.4 ps | run 011, `make clock-tree` |
| Insertion delay, SS | at most 400 ps | core_clk 489.9 ps, cfg_clk 450.4 ps | run 011, `make clock-tree` |
| SLVT share | at most 35% | 9.05% after the tree | run 011, `make slvt-share` |
| Starting utilization | 54% | 53.99% (core 336.258 x 168.210 um) | run 010, `make utilization` |
| Static IR drop at 1.25 x virus power | 3% per rail | 2.43% VDD, 2.33% VSS (estimate on the placement) | runs/ir_floorplan.rst (commit 1cebe6a) |
| Cells | 104,000 ceiling, about 52,000 planned | 98,458 after synthesis | run 010 |

The IR figure is an estimate: the SRAMs have a typical-only model, the activity is a default rate and not the
workload's, and no clock tree was in. Timing figures that involve the SRAMs rest on their typical-only Liberty
views with a 10% derate, and those before routing rest on placement parasitics.

## What is closed and what is open

The scan shift simulation (`make scan-sim`) shifts all 32 chains of the netlist after the tree of run 011.

Closed: the specification (doc/specification.rst, doc/interface.rst), the plan review table
(doc/design_review.rst), the Murphi protocol models (`make model`), the full RTL, frozen, the testbench with
every model counterexample replayed and its twelve runs passing, mutants and coverage above their bars, the
constraints for func, scan_shift and mbist, the flow through placement and clock trees with the floorplan check
and `signoff run --early` passing, and the project's own checks (`make own-checks`, `make reset-x`).

Open, each listed in signoff/pending with its figure: detailed routing, GDS and the whole sign-off run with every
check that needs the final database, setup and hold, and the clock tree's skew and insertion delay. The ECO stage
(`make eco`, repair on extracted parasitics of the routed database) is written but has not been run. The mutants
left standing, the uncovered branches and one difference between the RTL and the specification (a second
receive meeting an uncorrectable descriptor) are named in doc/specification.rst's verification plan. Two more
differences came up in run 018 and are open: the AXI4-Lite readies open about 133 core cycles after the core reset
rises, against 130 in doc/interface.rst, and an entry holding an uncorrectable word keeps its slot for inserts.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/waitara_rme.toml --only lock,design,bench,coverage,mutants` in the background
beside the unit tests (`make unit`), the four-state reset simulation (`make reset-x`), the flow through global and
detailed placement (`make place`), the floorplan and scan check (`make check-floorplan`) and `signoff run
--early` on the placed database, and closes with a line `N passed, N failed`. It passed (6 passed, 0
failed) in 21.4 minutes on commit 659a927, from an empty build folder with an empty HOME.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench runs on the RTL, through signoff |
| `make unit` | unit tests of the shared RTL units |
| `make model` | the Murphi models of the match rules and the match pipeline (about 3 minutes) |
| `make reset-x` | four-state reset simulation in Icarus (18 s on commit 70deb17) |
| `make synth floorplan place cts grt route final views` | the flow stages, each rebuilt when its inputs' content changes |
| `make eco` | timing ECO on the routed database (written, not yet run) |
| `make ir-estimate` | static IR estimate on the placed database with the bump sources |
| `make own-checks` | scan shift simulation, SLVT share, utilization and clock tree targets on the final database |
| `make signoff` | every stage to GDS and the views, then the whole sign-off run and the project's own checks |

Build results go to `build/`. Don't use `make -n`: some recipes run sub-makes, which make then executes.

## Tools

The project needs the tools installed on this machine: `signoff` (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the ASAP7 platform of the
flow, Verilator 5, Icarus Verilog, KLayout, and `rumur` (Debian package) for `make model`.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | behavioural models of the three SRAM macros, for simulation |
| tb/ | the self-checking testbench and its reference model |
| tests/ | unit tests, the reset simulation, and test cases |
| model/ | Murphi models |
| constraints/ | SDC for each mode |
| flow/ | synthesis settings and the flow stages |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, review table, models |
| runs/ | the table of runs, a record of each run that decided something, pictures |

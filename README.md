# Waitara-RME

Waitara-RME (`waitara_rme`) is the rendezvous match engine of one port of a 400G HPC NIC. It matches RTS
headers against the receives that the host has posted, keeps unmatched RTS as unexpected, arms a get for every
match, and counts get completions against programmed thresholds that fire triggers. It is one flat ASAP7 block
with a 1.25 ns core clock, a 2.5 ns AXI4-Lite clock, 14 SRAM macros and about 99,000 standard cells.

![Routed block, run 019: signal routing by layer and the SRAM macros (make layout-views LAYOUT_TAG=_019)](runs/img/routed_019.png)

The design is **not signed off**. The RTL is frozen, with one change after freeze (see below), the testbench
passes with its mutant and coverage bars, and the flow builds the whole block from an empty build folder to a GDS
with no routing violation and the hand-off views (run 019, commit 7743c3b). The whole sign-off run on that
database ends in SIGNOFF FAIL: setup at the slow corner, hold at every corner, removal in scan shift, clock slew,
signal slew and capacitance, and IR drop at the register-file macros are open, each in signoff/pending with its
figure; every other check passes. The flow changed for closure has been run on the changed RTL to global route
(run 023), and no sign-off run has been made on it. The figures below come from the runs and commits named in the
table, and this file's text from commit 84b6f5d and later.

## RTL freeze

The RTL is frozen from commit 7e0538e on, with the outline of run 008: core 336.258 x 168.210 um and die
340.578 x 172.530 um, for 54.0% starting utilization. `CORE_OUTLINE` in flow/flow.mk fixes it for the flow, and
the sign-off configuration holds die and core to it. After freeze, an RTL change needs a reason from a report, a
review or a failing test, written in its commit message. The last change before freeze (commit af49513) made the
RETURN_ACK write response wait for receives still in the ingress, which the return_ack test had shown.

One change was made after freeze (commit bec7a7a), for three differences between the RTL and the specification:
a six-entry repost queue, so that every receive that meets an uncorrectable descriptor is admitted again, and an
entry holding an uncorrectable posted or unexpected word is freed when it is read. The AXI4-Lite readies' timing
after a core reset was corrected in doc/interface.rst to the RTL. The change adds 777 flop bits and 4,629 cells
after synthesis, and the starting utilization on the frozen outline rises to 55.1% (run 023).

## Targets

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Match operations per cycle, sustained | 100% | 100% (`FIGURE match_ops_pct`) | bench `+test=workload +mix=virus`, commit 0f012be |
| Completions per cycle, sustained | 100% | 100% (`FIGURE cpl_ops_pct`) | bench `+test=workload +mix=virus`, commit 0f012be |
| RTS in to get request out, uncontended | at most 10 cycles | 8 cycles | bench `+test=latency`, commit af49513 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | signoff mutants, commit 0f012be (draw after the RTL change) |
| Coverage, lines and branches | 90% each | 100% and 99.8% | signoff coverage, commit 0f012be |
| Setup, every mode, with OCV | 0 ps | sign-off: -258.9 ps at SS in func and mbist (1,513 endpoints), +107.5 ps at TT, +166.5 ps at FF, scan_shift met; flow after the RTL change: -128.3 ps placed (run 023), -124.2 ps at global route (run 024) | run 019 (7743c3b); runs 023 (3b954ec), 024 (240763e) |
| Hold, every mode | 0 ps | sign-off: -145.3 ps SS, -134.1 ps TT, -128.8 ps FF (646 to 1,731 endpoints, scan inputs first); removal in scan_shift -74.8 ps; 10,502 hold buffers from the cts stage; flow: +5.9 ps at global route with 13,222 hold buffers in all, removal +20.2 ps after the scan_shift repair (runs 023, 024) | run 019 (7743c3b); runs 023, 024 |
| Clock skew, each tree, SS | at most 50 ps | core_clk 230.8 ps, cfg_clk 23.5 ps (sign-off SPEF); flow at global route: core_clk 112.7 ps, cfg_clk 9.8 ps | run 019, `make clock-tree`; run 024 (240763e), grt stage |
| Insertion delay, SS | at most 400 ps | core_clk 577.4 ps, cfg_clk 444.6 ps (sign-off SPEF); flow at global route: core_clk 455.6 ps, cfg_clk 397.7 ps | run 019, `make clock-tree`; run 024 (240763e), grt stage |
| SLVT share | at most 35% | 9.07% of 119,194 cells, final netlist | run 019, `make slvt-share` |
| Starting utilization | 54% | 55.1% on the frozen outline after the RTL change (53.99% in run 019); 59.9% after routing in run 019 (sign-off) | run 023 (3b954ec), floorplan |
| Static IR drop at 1.25 x virus power | 3% per rail (sign-off: 2.4% at the virus power) | sign-off on the workload run without the virus mix: 3.42% VDD, 3.16% VSS at the register-file macros' pins; worst standard cell 1.96% and 1.83% | run 019 (7743c3b) |
| Cells | 104,000 ceiling, about 52,000 planned | 103,073 after synthesis (run 023, 3b954ec); 91,051 logic cells in run 019's final netlist, buffers and ties aside (sign-off size) | runs 019, 023 |

Power on the workload at TT is 126.9 mW, 86.2 mW of it in the macros (sign-off, run 019). The macros' power
and IR figures rest on the power stated for them, and timing figures that involve the SRAMs on their
typical-only Liberty views with a 10% derate. Flow figures before routing rest on placement parasitics.

## What is closed and what is open

Closed: the specification (doc/specification.rst, doc/interface.rst), the plan review table
(doc/design_review.rst), the Murphi protocol models (`make model`), the full RTL with its one change after freeze,
the testbench with every model counterexample replayed, directed cases for the changed behaviour and its twelve
runs passing, mutants and coverage above their bars, the constraints for func, scan_shift and mbist, and the flow
from synthesis to the GDS and the hand-off views, which run 019 rebuilt from an empty build folder. In the whole
sign-off run of run 019 these checks pass: lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals. Of the project's own checks on run 019's database, the scan shift simulation
(all 32 chains), the SLVT share and the four-state reset simulation pass, and `make bist-sim` passes all 14
memories (zero delay) and `make check-views` passes on views written from it.

Open, each listed in signoff/pending with its figure (sign-off figures from run 019):

- setup at SS in func and mbist (-258.9 ps), hold at every corner (-145.3 ps at SS) and removal in scan_shift
  (-74.8 ps);
- clock slew at TT on one leaf of 41 pins (341.2 ps against 60);
- signal slew on 2,502 pins and capacitance on 9 at SS, and 14 scan ports without a buffer;
- IR drop at the two register-file macros' supply pins (3.42% against 2.4%);
- the clock trees' skew and insertion delay (core_clk 230.8 ps and 577.4 ps at SS against 50 and 400);
- the starting utilization, 55.1% on the frozen outline after the RTL change, against 54% within one point, which
  the CI floorplan check reports as a listed miss.

The flow was changed at each of these causes (runs 022 and 023): trees built on the clock pins' nets alone with
every clock gate cut into clones of at most 24 registers within 40 um, hold and removal repaired in scan_shift in
a session of its own, the scan inputs buffered after stitching, repair with 20% slew and capacitance margin, hold
repair at global route, denser straps over the register files, every stage after the tree reporting setup at SS
and hold at SS and FF, and an ECO stage that routes only the nets it changes against the usage of all others.
Run 023 takes this flow on the changed RTL to global route. Its tree is about 70 ps shorter than run 019's, but
the spread of its clock arrivals is 170.2 ps at global route, and registers behind a gate arrive one gate delay
after those on a leaf. Run 024, the second attempt, cuts the gates into clones of 16 and gives each leaf's own
registers a buffer: at global route its spread is 112.7 ps (the middle 96% within 58.7 ps), the latest arrival
455.6 ps, and hold is met after the stage's repair with 426 buffers, but the skew and insertion targets are still
missed. Neither run was
routed in detail, because setup at global route misses by about 100 ps on u_match's M2 admission and M4 decision,
which the RTL change lengthened. No sign-off run has been made on either.

The virus workload is now sign-off's workload for power and IR, and its macro busy shares are in the
specification. The hand-off views now include a TT Liberty, a pin order table and a port check; the BIST
simulation runs without SDF because Icarus cannot annotate this flat netlist in reasonable time.

## Known weaknesses

- The detailed router needs 44 to 48 GB on this 47 GB machine and pages into a swap file. Its memory follows the
  design, not the thread count (run 022), and this router has no setting for its batch size.
- Sign-off's parasitics come from one extraction rule set, read at both corners.
- `make bist-sim` runs without SDF: Icarus cannot annotate this flat netlist's SDF in reasonable time.
- The SAIF of `make virus-activity` names nets with escaped `/`, which OpenSTA 3.1's SAIF reader rejects (error 169), so no tool installed here reads it back; it is zero-delay activity without glitches, and its busy shares move slightly with each Verilator build (UD0 57% on run 019's netlist).
- A freed unexpected entry's context-bucket count is not decremented, a wildcard walk neither frees nor stops
  counting an uncorrectable UK word, and the receive or RTS held in a freed entry is lost without notice (the
  specification states each).
- Three mutants survive with a written argument (doc/specification.rst, verification plan). The virus run's power
  window includes its setup and drain cycles.
- Hold repair at global route spends its 3,000 iterations on one endpoint that it cannot mend (run 023).
- The layout pictures infer the unit of cells that synthesis named without one, and label the north row's
  narrow UD and PG halves like the wide ones in the south row.
- The Liberty and LEF loading is repeated in several scripts (flow/setup.tcl, flow/views.tcl,
  scripts/check_clock_tree.tcl, scripts/bist_sdf.tcl), and the two dense grids in flow/pdn.tcl repeat one block.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/waitara_rme.toml --only lock,design,bench,coverage,mutants` in the background
beside the unit tests (`make unit`), the four-state reset simulation (`make reset-x`), the flow through global and
detailed placement (`make place`), the floorplan and scan check (`make check-floorplan`) and `signoff run
--early` on the placed database, and closes with a line `N passed, N failed`. A failing step that is listed in
signoff/pending is reported as a listed miss and does not fail CI; today that is the floorplan check, on the
utilization. CI passed on commit f9da649 in 24.6 minutes (1,478 s). `.ci/run` from a fresh clone of commit
84b6f5d, with an empty build folder and an empty HOME, passed (5 passed, 0 failed, floorplan-check listed) in 30.3
minutes on this machine while a global route and a router probe shared it; placement took 26.5 of them, so CI is
over its 20-minute aim.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench runs on the RTL, through signoff |
| `make unit` | unit tests of the shared RTL units |
| `make model` | the Murphi models of the match rules and the match pipeline (about 3 minutes) |
| `make reset-x` | four-state reset simulation in Icarus (18 s on commit 70deb17) |
| `make synth floorplan place cts grt route final views` | the flow stages, each rebuilt when its inputs' content changes |
| `make eco` | timing ECO on the routed database: global route of every net, repair with the changed nets routed incrementally (`eco_placed.odb`), then detailed routing of those nets only (`eco.odb`); not yet read by `make final` |
| `make ir-estimate` | static IR estimate on the placed database with the bump sources |
| `make congestion-map`, `make ir-map` | the congestion map of the global-routed database; IR drop maps from the last sign-off run's voltages |
| `make own-checks` | scan shift simulation, SLVT share, utilization and clock tree targets on the final database |
| `make bist-sim` | memory BIST through all 14 macros on the final netlist with the macro models, zero delay (about 2.5 minutes); `BIST_STUCK=m:word:bit:value` puts a stuck bit into one macro |
| `make virus-activity` | SAIF of the power-virus workload's measured window (6,000 cycles) on the final netlist, for the top level's power and IR analysis (about 13 minutes, 3.4 GB) |
| `make ir-report IR_RUN=run IR_COMMIT=commit` | doc/ir_report.rst and both rails' drop maps from the last sign-off run, with the drop at 1.25 times the power by linear scaling |
| `make check-views`, `make pin-order` | the port check across the hand-off views, and the pin order table doc/pin_order.rst |
| `make layout-views` | pictures of the cells by unit, the power grid, the clock tree and the routed block (runs/img) |
| `make signoff` | every stage to GDS and the views, then the whole sign-off run and the project's own checks |

`make signoff` runs sign-off with `--record`, which writes the run's main figures to runs/signoff.csv (generated;
the committed copy is from run 019); sign-off's record check compares a later run with them. Build results go to
`build/`. Don't use `make -n`: some recipes run sub-makes, which make then executes.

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

# Waitara-RME

Waitara-RME (`waitara_rme`) is the rendezvous match engine of one port of a 400G HPC NIC. It matches RTS
headers against the receives that the host has posted, keeps unmatched RTS as unexpected, arms a get for every
match, and counts get completions against programmed thresholds that fire triggers. It is one flat ASAP7 block
with a 1.25 ns core clock, a 2.5 ns AXI4-Lite clock, 14 SRAM macros and about 99,000 standard cells.

![Routed block, run 019: signal routing by layer and the SRAM macros (make layout-views LAYOUT_TAG=_019)](runs/img/routed_019.png)

The design is **not signed off**. The RTL is frozen (see below), the testbench passes with its mutant and
coverage bars, and the flow builds the whole block from an empty build folder to a GDS with no routing violation
and the hand-off views (run 019, commit 7743c3b). The whole sign-off run on that database ends in SIGNOFF FAIL:
setup at the slow corner, hold at every corner, removal in scan shift, clock slew, signal slew and capacitance,
and IR drop at the register-file macros are open, each in signoff/pending with its figure; every other check
passes. The figures below come from the runs and commits named in the table, and this file's text from commit
9c1c7b6 and later.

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
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff mutants, run 019 (7743c3b) |
| Coverage, lines and branches | 90% each | 99.9% and 99.5% | signoff coverage, run 019 (7743c3b) |
| Setup, every mode, with OCV | 0 ps | sign-off: -258.9 ps at SS in func and mbist (1,513 endpoints), +107.5 ps at TT, +166.5 ps at FF, scan_shift met; flow: -12.6 ps placed, -2.3 ps after the tree | run 019 (7743c3b); runs 010, 011 (7e0538e) |
| Hold, every mode | 0 ps | sign-off: -145.3 ps SS, -134.1 ps TT, -128.8 ps FF (646 to 1,731 endpoints, scan inputs first); removal in scan_shift -74.8 ps; 10,502 hold buffers from the cts stage | run 019 (7743c3b) |
| Clock skew, each tree, SS | at most 50 ps | core_clk 230.8 ps, cfg_clk 23.5 ps (sign-off SPEF) | run 019, `make clock-tree` |
| Insertion delay, SS | at most 400 ps | core_clk 577.4 ps, cfg_clk 444.6 ps (sign-off SPEF) | run 019, `make clock-tree` |
| SLVT share | at most 35% | 9.07% of 119,194 cells, final netlist | run 019, `make slvt-share` |
| Starting utilization | 54% | 53.99% (core 336.258 x 168.210 um); 59.9% after routing (sign-off) | run 019, `make utilization` |
| Static IR drop at 1.25 x virus power | 3% per rail (sign-off: 2.4% at the virus power) | sign-off at the virus power: 3.42% VDD, 3.16% VSS at the register-file macros' pins; worst standard cell 1.96% and 1.83% | run 019 (7743c3b) |
| Cells | 104,000 ceiling, about 52,000 planned | 98,444 after synthesis; 91,051 logic cells in the final netlist, buffers and ties aside (sign-off size) | run 019 |

Power on the workload at TT is 126.9 mW, 86.2 mW of it in the macros (sign-off, run 019). The macros' power
and IR figures rest on the power stated for them, and timing figures that involve the SRAMs on their
typical-only Liberty views with a 10% derate. Flow figures before routing rest on placement parasitics.

## What is closed and what is open

Closed: the specification (doc/specification.rst, doc/interface.rst), the plan review table
(doc/design_review.rst), the Murphi protocol models (`make model`), the full RTL, frozen, the testbench with
every model counterexample replayed and its twelve runs passing, mutants and coverage above their bars, the
constraints for func, scan_shift and mbist, and the flow from synthesis to the GDS and the hand-off views, which
run 019 rebuilt from an empty build folder. In the whole sign-off run of run 019 these checks pass: lock, design,
size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals. Of the project's own
checks, the scan shift simulation (all 32 chains of the final netlist), the SLVT share, the utilization and the
four-state reset simulation pass.

Open, each listed in signoff/pending with its figure (run 019):

- setup at SS in func and mbist (-258.9 ps), on the posted queue's lookup, where two gates are over the slew
  limit and the launch register is clocked 143 ps after the capture register;
- hold at every corner (-145.3 ps at SS), mostly scan shift paths into registers behind clock gate clones, and
  removal of cfg_rst_n at its synchronizers in scan_shift (-74.8 ps);
- clock slew at TT on one leaf of 41 pins (341.2 ps against 60);
- signal slew on 2,502 pins and capacitance on 9 at SS, and 14 scan ports without a buffer;
- IR drop at the two register-file macros' supply pins (3.42% against 2.4%);
- the clock trees' skew and insertion delay (core_clk 230.8 ps and 577.4 ps at SS against 50 and 400).

The ECO stage (`make eco`: port buffers, delay cells on the reset synchronizers' reset pins, split wide clock
leaves, slew, setup and hold repair on the extracted parasitics of the routed database, then the cleared nets
routed again) is aimed at the first four. Its first run (run 021) reads the same slack as sign-off before any
change, and its repair estimates -32.6 ps of setup and -22.9 ps of hold with 2,477 hold buffers. Routing only
the cleared nets failed (2.7 million router violations a third of the way through the first pass). Routing the
whole design again from its guides ended clean in 2 hours 13 minutes but read -671.8 ps of setup and -275.6 ps
of hold, worse than before the ECO; the clock tree's wires were routed again too, and the paths have not yet
been read for the cause. `make final` reads the database before the ECO, so every sign-off figure here is
from run 019. The clock slew failure is a routing detour of one leaf. The mutants left standing, the uncovered branches
and one difference between the RTL and the specification (a second receive meeting an uncorrectable descriptor)
are named in doc/specification.rst's verification plan. Two more differences are open: the AXI4-Lite readies
open about 133 core cycles after the core reset rises, against 130 in doc/interface.rst, and an entry holding an
uncorrectable word keeps its slot for inserts.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/waitara_rme.toml --only lock,design,bench,coverage,mutants` in the background
beside the unit tests (`make unit`), the four-state reset simulation (`make reset-x`), the flow through global and
detailed placement (`make place`), the floorplan and scan check (`make check-floorplan`) and `signoff run
--early` on the placed database, and closes with a line `N passed, N failed`. CI passed on commit 9c1c7b6 in
17.6 minutes (1,058 s). `.ci/run` from a fresh clone of commit 59a87a8, with an empty build folder and an empty
HOME, passed (6 passed, 0 failed) in 25.2 minutes on this machine while an ECO run shared it; placement took 21.9
of them.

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

# Waitara-RME

Waitara-RME (`waitara_rme`) is the rendezvous match engine of one port of a 400G HPC NIC. It matches RTS
headers against the receives that the host has posted, keeps unmatched RTS as unexpected, arms a get for every
match, and counts get completions against programmed thresholds that fire triggers. It is one flat ASAP7 block
with a 1.25 ns core clock, a 2.5 ns AXI4-Lite clock, 14 SRAM macros and about 99,000 standard cells.

![Routed block, run 041 (final database of the flow at commit dc3cce3, SIGNOFF PASS): signal routing by layer and the SRAM macros (make layout-views LAYOUT_TAG=_041_final)](runs/img/routed_041_final.png)

## Status

The whole sign-off of run 041 ends in **SIGNOFF PASS**, and two of the specification's targets that sign-off
does not measure are missed: the core_clk tree's skew and insertion delay, and the starting utilization
(signoff/pending). This file's layout and sign-off figures come from run 041, and each figure names the run and
commit that made it; the testbench has changed since (Known weaknesses). The tree stage has changed since as well:
the core_clk registers without a clock gate now get their leaf buffers before the tree, and the tree's leaves are
smaller. Run 042 (runs/042-leaf-buffers-before-the-tree.rst) has taken that change through the tree stage alone, so
`make signoff` at this commit builds a layout that no run has routed or signed off yet.

This commit's RTL carries four mends made after freeze (below), and its constraints derate the macros' setup and
hold times and budget the skew between the two clock pins. Run 041 (runs/041-pocket-density-cap.rst) is its
layout: a clean checkout of commit 915bae1 with an empty build folder, taken from synthesis to global route with
the flow of 915bae1, whose placement caps the cell density west of posted bank 0 (commit 3bbf499, after run 040's
global route ended with 102 overflows over that macro). The stages after it ran in the same checkout by content
key, with the flow of 05f64d0 for the detailed route (30 passes, one M3 spacing violation, -41.4 ps of setup on
its own extraction), 879d6c8 for the ECO stage (clock balance and threshold-voltage swaps: +3.2 ps of setup and
+4.7 ps of hold on the route SPEF), and dc3cce3 for the route repair, which routes the violation's net again and,
where the router stops on a pin without access point (DRT-1231), the nets of those pins too; it ended with no
violation. `make signoff` then gave:

- sign-off: SIGNOFF PASS, 27 checks passed (the lock check, not applicable in that checkout, passed alone in one beside the locked limits' source), setup +3.1 ps at SS and
  hold +7.6 ps at FF in every mode, no slew or capacitance miss, DRC, LVS and the routing check clean, IR 2.33% on
  VDD and 2.09% on VSS against 2.4%;
- own checks: scan shift through all 32 chains, SLVT share (7.02%) and the four-state reset simulation pass; the
  clock tree misses at SS (core_clk skew 63.6 ps against 50, latest register 403.1 ps against 400), and the
  starting utilization is 55.74% against 54% within one point;
- `make check-views` passed on the hand-off views.

Run 039 (runs/039-fanout-split-clock-moves.rst) is the last routed layout of the RTL before the four mends. Its
sign-off met setup (+3.0 ps at SS), hold (+2.8 ps at FF) and every slew and capacitance limit in every mode and
corner, and 23 other checks had passed when its record was written, LVS, DRC, clocks and IR (2.30% on VDD) among
them. Its routing check, its verdict and
three of its own checks did not end, and it took synthesis to the tree from run 038's build folder by content key.

Release 1.0 is run 028 (runs/028-release-1.0.rst), `make signoff` and `signoff run --release` in a clean checkout
of commit c1b513c with an empty build folder. Its sign-off is SIGNOFF OPEN, with setup at SS missed by 111.7 ps,
hold at FF by 8.2 ps, and clock and signal slew limits missed. The runs since then, each with its record in runs/
and a row in runs/table.rst, brought the flow to the figures of run 039: layer capacitances fitted to the
extraction (runs 029 and 030), resistance-aware global routing (run 033), repair margins at global route
(run 034), an ECO stage of threshold-voltage swaps that keeps every wire (run 035), a keep-out at the
`u_pg_wide` pin edge that cleared the router's violations and a clock balance by swaps in the tree (runs 036 and
037), nets of many loads split before the global route with clock moves in the ECO (runs 038 and 039), and for this
RTL a cap on the cell density west of posted bank 0 in placement and a route repair after the ECO (run 041).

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

Four more changes were made after freeze, each for a defect that a directed test of the testbench shows on the
RTL of commit 8708278 (cases 5 to 8 of tests/cases/directed_cases.txt), with its cause in the commit message:

| Commit | Defect | Change |
|---|---|---|
| efb3007 | a receive admitted again after an uncorrectable descriptor could be returned by a return mode that a receive behind it started, and was lost | the head of the repost queue also waits while a receive or the end of a walk is in M2 to M4, or a receive from the queue searches |
| 5cff684 | a wildcard search held the receive stream for 524 cycles however few RTS were stored | the walk reads only the live UK entries, from a position in each bank, so a search holds the stream for at most N + 13 cycles (N entries read) |
| 46b6c05 | the REJECT after an uncorrectable descriptor left the blocked counts unchanged while its resend decremented them | that REJECT increments the bucket's count like any other, through a count operation that M1 admits in the cycle after M6 |
| 56cd793 | a SESSION write with gets pending left their entries armed for ever | each pending-get entry keeps a sent flag, and a new session number frees every entry whose get left with the earlier one |

Synthesis of this RTL (run 040) gives 29,675.7 um2 of cells against 29,320.4 um2 before the changes, and the
starting utilization on the frozen outline rises to 55.74%.

## Targets

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Match operations per cycle, sustained | 100% | 100% (`FIGURE match_ops_pct`) | bench `+test=workload +mix=virus`, commit 4d56a0e |
| Completions per cycle, sustained | 100% | 100% (`FIGURE cpl_ops_pct`) | bench `+test=workload +mix=virus`, commit 4d56a0e |
| RTS in to get request out, uncontended | at most 10 cycles | 8 cycles | bench `+test=latency`, commit 4d56a0e |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 (86.7% and 100%) | signoff mutants in run 041's `make signoff` (commit dc3cce3); the same on the testbench of the commit that lands run 040's record |
| Coverage, lines and branches | 90% each | 100% and 99.54% (646 of 649) | signoff coverage, same runs |
| Setup, every mode, with OCV | 0 ps | run 041 sign-off: +3.1 ps at SS in func and mbist, +166.5 ps at TT, +245.1 ps at FF, scan_shift +1,418.6 ps; the route stage read -41.4 ps before the ECO; run 039 (earlier RTL): +3.0 ps | run 041 (final database of the flow at dc3cce3) |
| Setup, release 1.0 | 0 ps | sign-off: -111.7 ps at SS in func and mbist (1,604 endpoints, 30.36 ns), +136.4 ps at TT, +228.6 ps at FF, scan_shift met; the flow's extraction after routing reads the same; -27.9 ps at global route | run 028 (c1b513c) |
| Hold, every mode | 0 ps | run 041 sign-off: +7.6 ps at FF in every mode, +14.0 ps at SS and +14.4 ps at TT in func and mbist, +14.8 and +15.1 ps in scan_shift; run 039 (earlier RTL): +2.8 ps at FF | run 041 (dc3cce3) |
| Hold, release 1.0 | 0 ps | sign-off: -8.2 ps at FF in every mode (23 endpoints in func), +10.5 ps at SS, +5.1 ps at TT; removal met; 11,837 hold buffers from the cts stage and 606 from global route | run 028 (c1b513c) |
| Clock skew, each tree, SS | at most 50 ps | run 041 on sign-off's SPEF, after the ECO stage's clock balance: core_clk 63.6 ps (missed, listed), cfg_clk 20.5 ps (the tree alone: 118.0 ps on the route SPEF); run 039 (earlier RTL): 54.4 ps; best run 037: 53.7 ps; release 1.0: 118.9 ps | run 041, make signoff's clock-tree (scripts/check_clock_tree.sh) |
| Clock skew, release 1.0 | at most 50 ps | core_clk 118.9 ps, cfg_clk 25.0 ps (sign-off SPEF); run 019: 230.8 ps | run 028, `make clock-tree` |
| Insertion delay, SS | at most 400 ps | run 041 on sign-off's SPEF: core_clk 403.1 ps (missed, listed), cfg_clk 380.0 ps; run 039 (earlier RTL): 389.3 ps, met; release 1.0: 464.3 ps | run 041, make signoff's clock-tree |
| Insertion delay, release 1.0 | at most 400 ps | core_clk 464.3 ps, cfg_clk 364.9 ps (sign-off SPEF); run 019: 577.4 ps | run 028, `make clock-tree` |
| SLVT share | at most 35% | 7.02% of the final netlist's 131,665 standard cells after the ECO stage's swaps (run 039: 7.08%, release 1.0: 6.85%) | run 041, scripts/check_vt_share.py |
| Starting utilization | 54% | 55.74% on the frozen outline with the four mends after freeze (55.07% before them, 53.99% in run 019); 54.0% without synthesis's buffers (run 036, taken back for global route's congestion); 59.4% after routing in release 1.0 (sign-off) | run 040 (75a3dd7) and run 041, `make utilization` |
| Static IR drop at 1.25 x virus power | 3% per rail (sign-off: 2.4% at the virus power) | sign-off at the virus power: 2.33% VDD (16.3 mV), 2.09% VSS, worst at the register-file macros' pins; 2.91% and 2.62% at 1.25 times by linear scaling (doc/ir_report.rst) | run 041 (dc3cce3) |
| Cells | 104,000 ceiling, about 52,000 planned | 106,377 after synthesis and 97,992 logic cells, buffers and ties aside, 21,130 registers (sign-off size); 131,665 standard cells in the final netlist | run 041 |

Power on the virus workload at TT is 131.3 mW, 86.2 mW of it in the macros (sign-off, run 041). The macros' power
and IR figures rest on the power stated for them, and timing figures that involve the SRAMs on their
typical-only Liberty views with a 10% derate. Flow figures before routing rest on placement parasitics.

## What is closed and what is open

Closed on this commit: the specification, interface and integration notes (doc/), the plan review table
(doc/design_review.rst), the Murphi protocol models (`make model`), the RTL with its changes after freeze, the
testbench with every model counterexample replayed and a directed case for each defect that those changes mend,
mutants and coverage above their bars, the constraints for func, scan_shift and mbist, and the unit tests and four-state reset simulation in
CI. The flow from synthesis to the GDS and the hand-off views was built from an empty build folder by release
1.0 and run 038, and for this commit's RTL by run 041 (a clean checkout of 915bae1, whose later stages ran by
content key with the flow of the commits that its record names), whose whole sign-off ends in SIGNOFF PASS.

Open, each listed in signoff/pending:

- the core_clk tree at SS on run 041's sign-off SPEF: 63.6 ps of skew against 50 and its latest register at
  403.1 ps against 400, after the ECO stage's clock balance, which left 314 sinks outside its window (run 039, on
  the RTL before the four mends: 54.4 ps and 389.3 ps); run 042's tree stage reads 83.9 ps of spread at SS on
  placement parasitics against run 041's 108.1 ps, and no later stage of it has been judged;
- the starting utilization, 55.74% against 54% within one point, which CI reports as a listed miss on its own.

The allowed skew between the `core_clk` and `cfg_clk` pins, which the constraints hold at 25 ps in either
direction, is met with room on run 041's sign-off parasitics: the register paths between the clocks keep +24.5 ps
and +13.1 ps of hold at FF beyond it (doc/integration.rst).

The routed wires still cost setup against global route: 59.1 ps in run 037, 61.1 ps in run 041, 84 ps in release 1.0. Run 029 traces that to the global router's
estimate, whose layer capacitances lie about 18% below the extraction's, so every repair before routing works on
low loads; `scripts/fit_layer_rc.py` fits the values from a routed block (flow/layer_rc.tcl, generated from run
025), and every stage from placement on uses them from commit 679ed9a (with the platform's resistance from
8c22364), which runs 030 and 031 tried and release 1.0 did not. Repair after detailed routing is the ECO stage (`make eco`), which `make final`
reads: routing the nets that a repair changes needs about as much memory as a whole route, or more (runs 026, 029
and 035), so the stage swaps threshold voltages only and keeps every wire (run 035). Where a setup path has no
faster cell left, it moves the clocks by the same swaps in the tree: a driver of the capturing register's clock
one step slower or one of the launching register's one step faster, kept only where no register below that
driver loses a margin that it met (commit e9e008b).

The virus workload is sign-off's workload for power and IR, and its macro busy shares are in the specification.
The hand-off views include a TT Liberty, a pin order table and a port check. The BIST simulation runs without SDF
because Icarus cannot annotate this flat netlist in reasonable time.

## Known weaknesses

Of the design:

- An RTS admitted in the five cycles between a receive's admission and the count of its descriptor REJECT is
  decided on the count without that increment (doc/specification.rst, "Uncorrectable descriptor").
- With RTS of other keys stored without pause into the bank that a search reads alone, the search can hold the
  receive stream for more than 524 cycles (the term Y of the bound in the specification).
- A completion that carries a valid index and generation it was not given can leave the free count of the
  pending-get table one low until the next SESSION write.
- A freed unexpected entry's context-bucket count is not decremented, a wildcard walk neither frees nor stops
  counting an uncorrectable UK word, and the receive or RTS held in a freed entry is lost without notice (the
  specification states each).
- A queued PR, UK or UD write that drains while the BIST select is set takes an armed injection and writes
  nothing. The BIST procedure selects BIST only with no traffic in flight.

Of the verification:

- The reference model takes a receive again at once after a late REJECT, so an RTS of that receive's key that
  arrives while it waits would be mispredicted; the directed cases avoid it. It flags a GET that still carries the
  earlier session after the SESSION write's response, which backpressure on `get` could cause.
- The search-hold case checks the bound with 1, 16 and 193 stored RTS and no RTS arriving during the search.
- Case 9 reaches every pending-get entry in 16 rounds because the block picks the lowest free entry, and it
  assumes that the egress skid buffer takes two beats while `get_tready` is low. The occupancy task's skip bound
  of 6 cycles is this RTL's figure, not the specification's.
- Three mutants survive with a written argument (doc/specification.rst, verification plan). The virus run's power
  window includes its setup and drain cycles.
- The four-state reset simulation runs on the RTL, converted by Yosys, and not on a netlist.
- The bench's check that an AXI4-Lite access cut by a core reset is answered SLVERR, and the `reset_core` sections
  that split a write and hold a write response across a core reset, came after run 041's sign-off: its gate-level
  simulation ran the earlier bench, and they have run on the RTL only.
- No test of the scan shift simulation runs in CI. It last ran on run 041's final netlist, and passed.
- Sign-off's DRC deck samples 126 of the die's 630 windows, so it cannot show on its own that a layout is clean;
  the routing check and LVS read every net.

Of the flow and the layout:

- The detailed router needs 44 to 48 GB on this 47 GB machine and pages up to 11 GB into a swap file (run 039:
  47.8 GB peak and 7.5 GB in swap, 1 h 53 min; run 041: 47.8 GB, 3 h 28 min for 30 passes, the first four of them
  2 h 26 min). Neither the thread count nor the allocator changes the memory (runs 022 to 035), and an ECO route
  costs about as much (27.1 GB a tenth into its first pass for 125 cleared nets, run 035; 39.8 GB a fifth into it
  for one net, run 041), so the timing ECO does not route, and the route repair runs only where the route left
  violations, alone on the machine: on run 041 it took 47.8 GB and 51 min 38 s for three nets.
- The route repair's first attempt on run 041's ECO database stopped after 17 min 54 s on two scan-enable pins
  without access point (DRT-1231), whose wires it had kept, so `make eco` from an empty build folder runs it twice
  (flow/eco_route.sh). Its first pass then found 61 violations in tiles across the block around three rerouted
  nets, which its later passes cleared; where they lay and why the router finds no access to those pins were not
  traced.
- Runs 039 and 041 met setup at sign-off by +3.0 ps and +3.1 ps, the ECO stage's margin. In run 039 the repost queue's `behind` paths read
  +35.7 ps or more at global route and -47.1 ps after routing, and the ECO's threshold-voltage swaps and two clock
  moves recovered the rest. A route that loses more on those paths leaves a miss that only a new global route can
  repair.
- Global route reads nets with many loads well under their routed slew (226.3 ps at global route and 389.8 ps
  routed at the far pins of a BUFx10 with 105 loads, run 038). The grt stage splits nets with more than 40 logic
  loads only where the driver has 100 ps of setup slack on placement's estimate, so a critical net with many
  loads keeps the gap.
- Placement's cap on the cell density west of posted bank 0 (60%, flow/place.tcl) is a blockage that the
  detailed placer would read as hard, so it is taken off after global placement; cells that repair and the tree
  add later are not held by it. Of the caps tried, 55% could not be legalized with the blockage kept, and 80%
  left 8 overflows in a trial global route (run 041).
- A balanced rebuild of placement's buffer chains made setup worse after repair on run 038's tree (-40.2 ps
  against +27.6 ps), so the chains stay, and the repost queue's select still passes six buffers in series.
- The ECO stage moves a cell one or two threshold-voltage steps only, so a miss on a path whose cells are at the
  end of the ladder needs another stage's repair. Its clock moves for setup are judged by the timing margins and
  the clock slew, not by the skew target, and its clock balance is greedy: it stopped at about 54 ps on the RTL
  before the four mends because the macro clock pins are the earliest sinks and their leaves may not go slower
  past 72 ps of slew at SS, and at 63.6 ps in run 041, with 314 sinks outside its window and the latest behind a
  clock gate that is SL already.
- Each sink's early arrival at SS lies about 18.6 ps under its late one without derates, from the input
  capacitance ranges of the kit's Liberty views (run 037), and `make clock-tree` takes skew as the latest late
  arrival less the earliest early one, so that difference is part of every skew figure.
- The ECO stage's own session read -1464.3 ps after its swaps where a new session read +8.6 ps, for a cause not
  traced, so its report runs in a session of its own (flow/eco_report.tcl).
- Extraction drops the router's patches from the database in the session that runs it, so the route stage writes
  its database before it extracts, and the ECO stage reads the route stage's SPEF.
- Hold repair at global route did not stop at `-max_iterations` (5,020 iterations in 57 minutes at a 25 ps
  margin, run 034).
- The flow's constraints leave `scan_en` free, so that shift paths get hold repair, and so also time the
  scan-enable paths in the functional setup, which sign-off's func mode holds constant.
- Sign-off's parasitics come from one extraction rule set, read at both corners.
- `make bist-sim` runs without SDF: Icarus cannot annotate this flat netlist's SDF in reasonable time.
- The SAIF of `make virus-activity` names nets with escaped `/`, which OpenSTA 3.1's SAIF reader rejects (error
  169), so no tool installed here reads it back. It is zero-delay activity without glitches.
- The sign-off lock check reads the locked limits' source beside the checkout, so a run made in a worktree
  elsewhere reports it not applicable.
- CI took 2,330 s on the last landing (2,830 s and 3,200 s before it), over its 20-minute aim. `make place` is most of it: in the rebuild of
  run 041, synthesis took 4 minutes and placement 27 on four threads, while CI's functional sign-off steps, run
  at `-j 8` beside that rebuild, took 943 s. Without synthesis's buffers placement took 827 s on the earlier RTL,
  but global route then congested (run 036b).
- The layout pictures infer the unit of cells that synthesis named without one, and label the north row's
  narrow UD and PG halves like the wide ones in the south row.
- The Liberty and LEF loading is repeated in several scripts (flow/setup.tcl, flow/views.tcl, flow/eco_clock.tcl,
  scripts/check_clock_tree.tcl, scripts/bist_sdf.tcl), the procedure that finds a cell's next threshold voltage
  stands in both flow/eco.tcl and flow/eco_clock.tcl, the two dense grids in flow/pdn.tcl repeat one block, and
  flow/route.tcl and flow/eco_route.tcl count the router's violations in the same lines.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/waitara_rme.toml --only lock,design,bench,coverage,mutants` in the background
beside the unit tests (`make unit`), the four-state reset simulation (`make reset-x`), the flow through global and
detailed placement (`make place`), the floorplan and scan check (`make check-floorplan`), the utilization check
(`make utilization`) and `signoff run --early` on the placed database, and closes with a line `N passed, N
failed`. A failing step whose name begins a row of signoff/pending is reported as a listed miss and does not fail
CI. Today that is the utilization step alone. The floorplan and scan check judges the core outline, the macros'
places and orientations, the keep-outs, the pin sides, the routing layers and the scan chains, and fails CI on any
of them (it fails on a placed database with one posted-table macro turned from MY to R0). CI took 2,330 s on
the landing before this commit, over its 20-minute aim.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench runs on the RTL, through signoff |
| `make unit` | unit tests of the shared RTL units |
| `make model` | the Murphi models of the match rules and the match pipeline (about 3 minutes) |
| `make reset-x` | four-state reset simulation of the RTL in Icarus, both resets at their minimum length (45 s on commit ade8917) |
| `make synth floorplan place cts grt route eco final views` | the flow stages, each rebuilt when its inputs' content changes |
| `make eco` | ECO on the routed database: a clock balance by threshold-voltage swaps in the core_clk tree for its skew and insertion targets (`eco_clock.odb`), then swaps for the last clock-slew, slew, setup and hold misses (hold at FF, then at SS) on the extracted parasitics with every wire kept (`eco.odb`), a report of its timing in a session of its own, and a route repair that routes the nets of the detailed route's last violations again, and where the router stops on pins without access point (DRT-1231) those pins' nets as well, in up to three attempts (flow/eco_route.sh; `eco_route.odb`, which `make final` reads) |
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
the committed copy is from run 041's sign-off, final database of the flow at commit dc3cce3); sign-off's record check compares a later run with them. Build results go to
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

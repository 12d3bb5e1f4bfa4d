# Waitara-RME

Waitara-RME (`waitara_rme`) is the rendezvous match engine of one port of a 400G HPC NIC. It matches RTS
headers against the receives that the host has posted, keeps unmatched RTS as unexpected, arms a get for every
match, and counts get completions against programmed thresholds that fire triggers. It is one flat ASAP7 block
with a 1.25 ns core clock, a 2.5 ns AXI4-Lite clock, 14 SRAM macros and about 99,000 standard cells.

![Routed block, run 039 (flow of commit 70bcce7 from global route on, final database, not signed off): signal routing by layer and the SRAM macros (make layout-views LAYOUT_TAG=_039)](runs/img/routed_039.png)

## Release 1.0

Release 1.0 is run 028 (runs/028-release-1.0.rst): `make signoff` in a clean checkout of commit c1b513c with an
empty build folder, so that every stage from synthesis to the GDS, the hand-off views, the whole sign-off and the
project's own checks were built and run once, and `signoff run --release` on the same final database. The design
is **not signed off**. The sign-off of `make signoff` ends in SIGNOFF OPEN: 25 checks pass, DRC, LVS, IR,
equivalence and gate-level simulation among them, and slack, clocks and electrical fail, each on its row in
signoff/pending. The release run applies the release bars, under which an open item fails, and ends in
SIGNOFF FAIL: 26 checks pass, the record check among them (its figures within 2% of runs/signoff.csv, which
`make signoff` had just written), and slack, clocks and electrical fail. Setup at SS misses by 111.7 ps, hold at FF by 8.2 ps, 170 register clock pins have more than
60 ps of clock slew at TT, 532 pins miss the slew limit at SS, and the project's own clock-tree and utilization
targets are missed. The figures below are release 1.0's unless a row names another run, and this file's text is
from the commit that lands them (the release's records, after c1b513c).

The scan shift simulation as committed in c1b513c did not start (its list of Liberty files stayed in the shell of
scripts/cell_models.sh, a defect of commit a057957); it is fixed in commit 06f2cc6, and on the release netlist it
then shifts all 32 chains.

## After release 1.0

Four runs since the release used its synthesis and floorplan. Run 030 (runs/030-fitted-capacitance-without-resistance.rst)
sized the clock gate clones by their registers and gave every stage the layer capacitances fitted to the
extraction; it lost the wire resistance with them (`set_layer_rc` without `-resistance` sets zero), which commit
8c22364 fixed. Run 031 (runs/031-fitted-capacitance-global-route.rst) stopped at global route at -154.5 ps, behind
a clock branch that arrived about 150 ps late. Run 032 (runs/032-clock-buffers-across-macros.rst) moved the tree
buffers that stood across a macro from their sinks, and found the cause elsewhere: the global router took a clock
net round the north end of posted bank 0 (202 um of guides for a 32 um box). With resistance-aware global routing,
which takes clock nets onto the upper layers, no clock net detours.

Run 033 (runs/033-resistance-aware-global-route.rst) is the flow of commit 87fc763 routed and signed off with
`make signoff` at commit a051ed7, in a build folder that took synthesis, floorplan, grid, placement and the tree
from run 032 by their content keys; it is not a run from a clean checkout. Global route met setup and hold at both
corners (+0.4 ps and +10.0 ps) for the first time. Its sign-off ends in SIGNOFF FAIL: 23 checks pass, the clocks check
among them (no register clock pin over 60 ps of clock slew at TT, where release 1.0 had 170); slack, electrical
and lvs are open on their rows in signoff/pending; routing fails on the router's three violations, for which the
pending row had been written under drc instead; and drc fails only on that row, since its deck, run on 126 of the
die's 630 windows, did not meet the violations ("remove the row"). The row is now a routing row; no sign-off has
read it. Setup misses by 37.0 ps at SS (92 endpoints, 0.97 ns; release 1.0: 111.7 ps, 1,604 endpoints), hold by
11.3 ps at FF from the scan input scan_in[5], 121 pins miss the slew limit at SS (532), nearly all scan-enable
pins, and the router left an M6 short and two spacing violations at the east edge of the mirrored `u_pg_wide`
macro, which LVS reports.

Run 034 (runs/034-global-route-repair-margins.rst) is the flow of commit 2967ca1 on run 033's tree, in a build
folder that took synthesis to the tree by content key, so it is not a clean-checkout run either. Its grt stage
repairs setup to a 40 ps margin and hold to 18 ps, no longer removes buffers in setup repair (which in run 033
had merged two scan-enable nets into one net of 104 SE pins), and repairs slew again after the first reroute.
Global route read +35.4 ps setup and +18.0 ps hold with no slew miss; the route stage's extraction read -4.4 ps
and -1.4 ps. No whole sign-off ran: slack, electrical and lvs were signed off alone on its final database, and
clocks and routing beside them. Electrical passes at every corner and mode (worst slew 0.312 ns against 0.32),
setup misses by 3.8 ps at SS on two endpoints, hold by 1.4 ps at FF on two, clock slew at TT by 2.1 ps on three
register clock pins (run 033 passed it), and the router left three violations at the same macro edge, two of them
M6 shorts that LVS reports.

Run 035 (runs/035-eco-threshold-voltage-swaps.rst) is the ECO stage on run 034's routed database. A detailed
route of the 125 nets that a repairing ECO had changed reached 27.1 GB a tenth into its first pass and was stopped,
so the stage now closes the last misses by threshold-voltage swaps alone, which the kit draws on one layout a size,
and keeps every wire (commits f6a4158 and a734505): 33 clock gates L to SL for clock slew, 3 buffers faster for
setup, and 3 scan registers slower for hold, on the route stage's SPEF. `make final` reads its database. Sign-off
of slack, clocks, electrical and drc alone on the result (`signoff run --only`, with an `--out` of its own) meets setup (+9.4 ps at SS) and
hold (+0.7 ps at FF) in every mode and corner, clock slew at TT (57.8 ps against 60, run 034: 62.1), the slew
limits, and DRC; routing and LVS were not run again, since no wire changed. Run 036
(runs/036-floorplan-buffers-keepout.rst) keeps cells 5 um from `u_pg_wide`'s pin edge, where the router's
violations stood (170b380), and hangs at most two macro clock pins on one leaf (8c60577), for registers that had
arrived 489 ps late behind one overloaded leaf. Removing synthesis's buffers at the floorplan met the starting
utilization (54.0%) but cost global route 45 congestion iterations and 3.3% more wire, so it was taken back
(9b651a8). Run 036c, this flow from the floorplan on, met global route (+40.3 ps setup, +17.7 ps hold, no
overflow); its detailed route was stopped in its 17th pass of 30 with 9 violations left, held for three passes,
before the router wrote where they lie.

Run 037 (runs/037-route-keepout-clock-balance.rst) routed run 036c's global route to the end: no violation after
22 passes, in 1 h 44 min, so the keep-out at `u_pg_wide`'s pin edge cleared the violations of runs 033 and 034. The
ECO stage then balanced the core_clk tree by threshold-voltage swaps of its buffers and clock gates (616 swaps,
flow/eco_clock.tcl, commit 4324f30): skew from 96.5 to 53.7 ps and insertion from 419.9 to 389.7 ps at SS on the
route SPEF, against 50 and 400 ps. Its timing swaps then met setup and hold in the flow's view. `make signoff` on
the result, in run 036c's worktree and build folder (so not from a clean checkout), passed 27 checks, routing,
LVS, DRC, slack, clocks and IR among them: setup +3.9 ps at SS and hold +4.4 ps at FF in every mode. It failed
electrical: 18 scan-enable pins at SS (25 at FF) over the 0.32 ns slew limit, up to 0.3524 ns, behind two BUFx10
drivers with 86 and 58 loads that have no faster flavour left, and the port `scan_out[22]`, which shared its net
with logic after the chains were stitched (commit 45243a9 buffers every scan output; not yet run). The design is
**not signed off**; the figures in the table below are run 037's unless a row names another run (run 039's rows
name it), and this file's text comes from the commit that lands run 039's record.

Run 038 (runs/038-clean-checkout-scan-enable-split.rst) is the first run since release 1.0 from a clean checkout
with an empty build folder: `make signoff` in a fresh clone, whose flow is that of commit 2aed60b from synthesis
on (the clone was fast-forwarded twice before the grt stage began, each time changing only flow/grt.tcl). It
adds the scan-output buffers (45243a9) and, at global route, splits every net with more than 32 scan-enable pins
into groups behind buffers of their own (323 nets, 700 buffers; c59f458, 2aed60b). Detailed routing ended with
no violation after 15 passes (1 h 34 min, 47.8 GB peak), and no scan-enable pin misses its slew limit any more.
The flow's own view after the ECO stage reads -20.7 ps of setup at SS (the repost queue's `behind` paths, whose
cells are SL already), -3.1 ps of hold at FF, 77 functional pins over the slew limit behind two buffers with 105
and 45 loads, and 56.1 ps of core_clk skew. `make final` wrote its GDS. Its whole sign-off, finished later from the
same build folder by content key, is SIGNOFF OPEN: 25 checks pass, LVS, DRC, routing,
clocks and IR among them (2.30% on VDD, 2.09% on VSS); electrical is open on those slew misses (67 pins at SS, up
to 0.3799 ns; the port buffers pass) and slack on setup (-20.66 ps at SS, 28 endpoints; hold met). Of the own
checks, scan-sim, slvt-share (7.17%) and reset-x pass, and utilization (55.07%) and clock-tree (56.1 ps of
core_clk skew) fail, both listed.

Run 039 (runs/039-fanout-split-clock-moves.rst) changes the grt and ECO stages for run 038's two open checks,
from run 038's tree on (synthesis to the tree taken from its build folder by content key). Before the global
route, the grt stage now splits the logic loads of each net with more than 40 of them and 100 ps of setup slack
into groups of at most 32 behind buffers of their own, and the scan-enable pins as before (flow/fanout.tcl,
78b2f70; 424 and 323 nets, in seconds where run 038's split took 19 minutes). Where a setup path has no faster
cell left, the ECO stage moves the clocks by threshold-voltage swaps in the tree (e9e008b, 70bcce7). Global route
ended at +35.7 ps of setup (run 038: +16.9 ps) with no overflow, detailed routing with no violation after 22
passes (1 h 53 min, 47.8 GB peak), and the route stage read -47.1 ps of setup at the repost queue and no slew
or capacitance miss. The ECO closed the setup miss (+3.0 ps, two clock moves among 119 setup swaps) and the
clock balance left 54.4 ps of core_clk skew. Its sign-off meets setup (+3.0 ps at SS), hold (+2.8 ps at FF) and
every slew and capacitance limit in every mode and corner, and 23 other checks had passed when its record was
written, LVS, DRC, clocks and IR (2.30% on VDD) among them; the routing check, the verdict and three of the own
checks had not ended (see the record).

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
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (90% and 100%) | signoff mutants, run 028 (c1b513c) |
| Coverage, lines and branches | 90% each | 100% and 99.8% | signoff coverage, run 028 (c1b513c) |
| Setup, every mode, with OCV | 0 ps | run 039 sign-off: +3.0 ps at SS in func and mbist, +187.3 ps at TT, +261.8 ps at FF, scan_shift +1,349.9 ps; the route stage read -47.1 ps before the ECO; run 037: +3.9 ps | run 039 (flow of 70bcce7 from global route on) |
| Setup, release 1.0 | 0 ps | sign-off: -111.7 ps at SS in func and mbist (1,604 endpoints, 30.36 ns), +136.4 ps at TT, +228.6 ps at FF, scan_shift met; the flow's extraction after routing reads the same; -27.9 ps at global route | run 028 (c1b513c) |
| Hold, every mode | 0 ps | run 039 sign-off: +2.8 ps at FF in func and mbist, +3.3 ps in scan_shift, +12.0 ps at SS, +6.6 ps at TT; run 037: +4.4 ps at FF | run 039 (70bcce7) |
| Hold, release 1.0 | 0 ps | sign-off: -8.2 ps at FF in every mode (23 endpoints in func), +10.5 ps at SS, +5.1 ps at TT; removal met; 11,837 hold buffers from the cts stage and 606 from global route | run 028 (c1b513c) |
| Clock skew, each tree, SS | at most 50 ps | run 039 on sign-off's SPEF, after the ECO stage's clock balance: core_clk 54.4 ps, cfg_clk 23.7 ps (the tree alone: 93.2 ps on the route SPEF); best run 037: 53.7 ps; release 1.0: 118.9 ps | run 039, scripts/check_clock_tree.sh |
| Clock skew, release 1.0 | at most 50 ps | core_clk 118.9 ps, cfg_clk 25.0 ps (sign-off SPEF); run 019: 230.8 ps | run 028, `make clock-tree` |
| Insertion delay, SS | at most 400 ps | run 039 on sign-off's SPEF: core_clk 389.3 ps, cfg_clk 387.1 ps, met; run 037: 389.7 ps; release 1.0: 464.3 ps | run 039, scripts/check_clock_tree.sh |
| Insertion delay, release 1.0 | at most 400 ps | core_clk 464.3 ps, cfg_clk 364.9 ps (sign-off SPEF); run 019: 577.4 ps | run 028, `make clock-tree` |
| SLVT share | at most 35% | 7.08% of the final netlist's cells after the ECO stage's swaps (run 037: 7.17%, release 1.0: 6.85%) | run 039, scripts/check_vt_share.py |
| Starting utilization | 54% | 55.07% on the frozen outline after the RTL change (53.99% in run 019); 54.0% without synthesis's buffers (run 036, taken back for global route's congestion); 59.4% after routing (sign-off) | run 028, `make utilization` |
| Static IR drop at 1.25 x virus power | 3% per rail (sign-off: 2.4% at the virus power) | sign-off at the virus power: 2.30% VDD (16.1 mV), 2.09% VSS in run 037 as in release 1.0, worst at the register-file macros' pins; 2.87% and 2.60% at 1.25 times by linear scaling (doc/ir_report.rst, release 1.0) | run 037; run 028 (c1b513c) |
| Cells | 104,000 ceiling, about 52,000 planned | 103,059 after synthesis; 95,053 logic cells in the final netlist, buffers and ties aside (sign-off size); 121,180 placed cells | run 028 |

Power on the virus workload at TT is 129.3 mW, 86.2 mW of it in the macros (sign-off, run 028). The macros' power
and IR figures rest on the power stated for them, and timing figures that involve the SRAMs on their
typical-only Liberty views with a 10% derate. Flow figures before routing rest on placement parasitics.

## What is closed and what is open

Closed: the specification (doc/specification.rst, doc/interface.rst), the plan review table
(doc/design_review.rst), the Murphi protocol models (`make model`), the full RTL with its one change after freeze,
the testbench with every model counterexample replayed, directed cases for the changed behaviour and its twelve
runs passing, mutants and coverage above their bars, the constraints for func, scan_shift and mbist, and the flow
from synthesis to the GDS and the hand-off views, which release 1.0 built from an empty build folder. In its
sign-off these checks pass: lock, size, structure, design, equiv, crossings, bench, coverage, placement, gatesim,
grid, drc, mutants, lvs, power, macros, parasitics, corners, ir, rtl, exceptions, constrained, sdc, routing and
goals. On its database and netlist the SLVT share (6.85%) and the four-state reset simulation pass, `make
bist-sim` passes all 14 memories (zero delay, 160 s), `make virus-activity` writes the virus run's activity
(1,000 s), `make check-views` passes on its views, and the scan shift simulation, once fixed, shifts all 32 chains (922 cycles).

Open after run 039, each listed in signoff/pending with its figure, its attempts and its cause: the core_clk
skew (54.4 ps at SS on run 039's sign-off SPEF against 50; best 53.7 ps in run 037; insertion is met at 389.3 ps)
and the starting utilization (55.07% against 54% within one point). Run 039's sign-off met setup (+3.0 ps at SS),
hold (+2.8 ps at FF) and every slew and capacitance limit, in every mode and corner, so the slack and electrical
rows are removed: the whole sign-off failed those two checks only on the rows themselves ("nothing fails under
the pending row"), and a run of the two alone without the rows passed them. Run 039 took synthesis to the tree from run 038's build folder by content key, so it is not
from an empty build folder. Routing, LVS, setup, hold and clock slew were met in run
037's whole sign-off, which did not come from a clean checkout. Release 1.0's open items were:

- setup at SS in func and mbist (-111.7 ps, 1,604 endpoints) and hold at FF (-8.2 ps, 23 endpoints);
- clock slew at TT on 170 register clock pins (78.4 ps against 60), behind clock gate clones whose size does not
  follow their registers' spread;
- signal slew on 532 pins at SS (no capacitance miss remains);
- the clock trees' skew and insertion delay (core_clk 118.9 ps and 464.3 ps at SS against 50 and 400), after
  four attempts on the cause (runs 023, 024, 025 and 028);
- the starting utilization, 55.07% on the frozen outline after the RTL change, against 54% within one point,
  which the CI floorplan check reports as a listed miss.

Against run 025, the split leaf groups of release 1.0 cut the hold buffers of global route from 2,453 to 606,
the setup miss from 130.8 to 111.7 ps and its total from 60.5 to 30.4 ns, the hold miss from 13.6 to 8.2 ps, the
clock slew from 140.9 to 78.4 ps, and the slew misses from 711 to 532 pins. Closed since run 019: hold at SS and
TT, removal in scan_shift, the scan inputs' buffers, capacitance, and the static IR drop (2.30% on VDD and 2.08%
on VSS at the virus power, doc/ir_report.rst). The changes are in runs 022 to 028: trees built on the clock pins'
nets alone with every clock gate cut into clones of at most 16 registers, leaf buffers for groups of at most 12
registers or 30 um with the macros' clock pins left on the leaf, hold and removal repaired in scan_shift in a
session of its own, repair with 20% slew and capacitance margin, two rounds of setup and hold repair at global
route, straps of their own over the register files, and every stage after the tree reporting setup at SS and
hold at SS and FF on the parasitics that sign-off uses.

The routed wires still cost setup against global route: 59.1 ps in run 037, 84 ps in release 1.0. Run 029 traces that to the global router's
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

- The detailed router needs 44 to 48 GB on this 47 GB machine and pages about 1 to 6 GB into a swap file
  (release 1.0: peak 47.8 GB, 84 minutes; run 034: 47.8 GB, 118.5 minutes, up to 3 GB in swap; run 037: 47.7 GB,
  104 minutes). Its memory grows with the wire shapes in the design: 4.5 GB at the
  start of its first pass, 43.5 GB at its end, and 20 to 36 GB before any routing when 2.9 million shapes were
  held as special wires. Neither the thread count nor the allocator changes it (jemalloc: 13.7 GB against 15.0 GB
  at 10% of the pass, runs 022, 025, 026 and 029; on run 034's tree 15.7 GB against 16.5 GB, run 035). An ECO
  route costs more: 27.1 GB a tenth into its first pass for 125 cleared nets (run 035), so the ECO stage does not
  route.
- The scan shift simulation was broken from commit a057957 to the release commit c1b513c, and release 1.0's own
  checks reported it failed; no test of the scan simulation runs in CI, so nothing caught it before the release
  run.
- Sign-off's parasitics come from one extraction rule set, read at both corners.
- `make bist-sim` runs without SDF: Icarus cannot annotate this flat netlist's SDF in reasonable time.
- The SAIF of `make virus-activity` names nets with escaped `/`, which OpenSTA 3.1's SAIF reader rejects (error 169), so no tool installed here reads it back; it is zero-delay activity without glitches, and its busy shares move slightly with each Verilator build (UD0 57% on the netlists of runs 019 and 028).
- A freed unexpected entry's context-bucket count is not decremented, a wildcard walk neither frees nor stops
  counting an uncorrectable UK word, and the receive or RTS held in a freed entry is lost without notice (the
  specification states each).
- Three mutants survive with a written argument (doc/specification.rst, verification plan). The virus run's power
  window includes its setup and drain cycles.
- Hold repair at global route is given 1,000 and 300 iterations, but `-max_iterations` did not stop it: at a
  25 ps margin it had run 5,020 iterations in 57 minutes when it was stopped (run 034).
- The flow's constraints leave `scan_en` free, so that shift paths get hold repair, and so time the scan-enable
  paths in the functional setup as well, which sign-off's func mode holds constant. In run 034 they were the end
  of setup repair at global route (+6.5 ps against a 40 ps margin) and two of the three worst setup endpoints
  after routing.
- The sign-off lock check reads the locked limits' source beside the checkout, so a run made in a worktree
  elsewhere (run 025) reports it not applicable; release 1.0 ran in the checkout and passed it.
- Runs 033 and 034 left three router violations at the east edge of the mirrored `u_get/u_pg_wide` macro after
  30 routing passes, on nets to cells placed just beside its pin edge, which alone faces the logic across a 2 um
  halo. With cells kept 5 um from that edge (commit 170b380), run 037 routed with none. Sign-off's DRC deck
  samples 126 of the die's 630 windows, so it cannot show on its own that a layout is clean; the routing check
  and LVS read every net.
- Run 033's sign-off read a pending row under drc for the router's violations, which belong to the routing
  check, so it ended in SIGNOFF FAIL rather than OPEN. Run 034's partial sign-offs (slack, electrical, lvs,
  clocks and routing, each alone) read the corrected rows with run 033's text. Run 037's whole sign-off read the
  rows of 569c90c without the routing and lvs rows; no sign-off has read this commit's electrical row.
- Run 033 changed two things after run 031 (tree buffers moved across macros, resistance-aware global routing);
  the buffer move was not measured on its own with the new router setting.
- Runs 033 and 034 are not from a clean checkout: their build folders took synthesis to the tree from run 032 by
  content key.
- Runs 033, 034 and 037 are not from a clean checkout: their build folders took earlier stages by content key.
  Run 038 is, and its whole sign-off ran on the flow of 2aed60b (its last part later, from the same build folder
  by content key). Run 039 took synthesis to the tree from run 038's folder by content key, so no
  run has taken this commit's flow from an empty build folder to sign-off.
- Global route reads nets with many loads well under their routed slew: a BUFx10 with 105 loads within 15 x 8 um
  read 226.3 ps at its far pins there and 389.8 ps after routing (run 038, route SPEF), against the kit's 320 ps.
  The grt stage therefore splits the logic loads of nets with more than 40 of them (flow/fanout.tcl, commit
  78b2f70), but only where the driver has 100 ps of setup slack on placement's estimate; a critical net with many
  loads keeps the gap.
- Run 039 meets setup at sign-off by +3.0 ps, the ECO stage's margin: the repost queue's `behind` paths read
  +35.7 ps or more at global route and -47.1 ps after routing (route SPEF), and the ECO's threshold-voltage swaps
  and two clock moves recovered the rest. A route that loses more on those paths would leave a miss that only a
  new global route can repair.
- A balanced rebuild of placement's buffer chains (trees of more than 64 loads and three buffers in series) was
  tried on run 038's tree and left setup at -40.2 ps after repair against +27.6 ps without it (placement's
  estimate), so the chains stay, and the repost queue's select still passes six buffers in series.
- The ECO stage can only move a cell one or two threshold-voltage steps: a miss on a path whose cells are at the
  end of the ladder (as the scan_in[5] path's R hold buffers were, or run 037's two SL scan-enable drivers) needs
  another stage's repair. Its clock moves for setup change the arrivals that `make clock-tree` reads after the
  clock balance, and are judged only by the timing margins and the clock slew, not by the skew target. Its clock balance is greedy and stops at 53.7 ps of skew (run 037): the macro clock pins
  are the earliest sinks, and their leaves may not go slower past 72 ps of slew at SS.
- Each sink's early arrival at SS, without derates, lies about 18.6 ps (5%) under its late one, because the kit's
  Liberty views give every input pin a capacitance range whose lower bound the early arrivals use (run 037), and
  `make clock-tree` takes skew as the latest late arrival less the earliest early one, so that difference is part
  of every skew figure. Its own session's
  timing after the swaps read -1464.3 ps where a new session read +8.6 ps, for a cause not traced, so its report
  runs in a session of its own (flow/eco_report.tcl).
- Extraction drops the router's patches from the database in the session that runs it; a database written after
  it failed sign-off's DRC on 43,003 markers (run 035). The route stage writes its database before it extracts, and
  the ECO stage reads the route stage's SPEF.
- CI took 1,505 s on commit 45243a9 in a fresh clone (1,472 s on 9b651a8), over its 20-minute aim; `make place`
  is 1,335 s of it. Without synthesis's buffers it took 827 s, but global route then congested (run 036b).
- The layout pictures infer the unit of cells that synthesis named without one, and label the north row's
  narrow UD and PG halves like the wide ones in the south row.
- The Liberty and LEF loading is repeated in several scripts (flow/setup.tcl, flow/views.tcl, flow/eco_clock.tcl,
  scripts/check_clock_tree.tcl, scripts/bist_sdf.tcl), the procedure that finds a cell's next threshold voltage
  stands in both flow/eco.tcl and flow/eco_clock.tcl, and the two dense grids in flow/pdn.tcl repeat one block.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/waitara_rme.toml --only lock,design,bench,coverage,mutants` in the background
beside the unit tests (`make unit`), the four-state reset simulation (`make reset-x`), the flow through global and
detailed placement (`make place`), the floorplan and scan check (`make check-floorplan`) and `signoff run
--early` on the placed database, and closes with a line `N passed, N failed`. A failing step that is listed in
signoff/pending is reported as a listed miss and does not fail CI; today that is the floorplan check, on the
utilization. `.ci/run` from a fresh clone of commit 8c60577, with an empty build folder and an empty HOME, passed (6 passed,
0 failed) in 827 s, `make place` 662 s of it, on a floorplan without synthesis's buffers, which commit 9b651a8 took
back (run 036c). From a fresh clone of 9b651a8 in the same way, beside a global route, it passed (5 passed,
0 failed, floorplan-check listed) in 1,472 s, 1,314 s of them in `make place`, over the 20-minute aim. From a
fresh clone of 45243a9, which buffers the scan outputs, it passed the same way in 1,505 s
(1,335 s in `make place`), and every scan output of its placed database has its own buffer. CI took 1,357 s on its last landing before these (1a630a2) and 1,525 s on commit
045d2a2, 1,362 s of them in `make place`.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench runs on the RTL, through signoff |
| `make unit` | unit tests of the shared RTL units |
| `make model` | the Murphi models of the match rules and the match pipeline (about 3 minutes) |
| `make reset-x` | four-state reset simulation in Icarus (18 s on commit 70deb17) |
| `make synth floorplan place cts grt route eco final views` | the flow stages, each rebuilt when its inputs' content changes |
| `make eco` | ECO on the routed database (`eco.odb`, which `make final` reads), with every wire kept: a clock balance by threshold-voltage swaps in the core_clk tree for its skew and insertion targets (`eco_clock.odb`), then swaps for the last clock-slew, slew, setup and hold misses on the extracted parasitics, and a report of its timing in a session of its own |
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
the committed copy is from run 033's sign-off at commit a051ed7); sign-off's record check compares a later run with them. Build results go to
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

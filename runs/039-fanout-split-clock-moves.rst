Run 039: nets with many loads split before global route, and clock moves in the ECO for setup
==============================================================================================

Run 038's whole sign-off was OPEN on two checks. Electrical: 67 functional pins over the slew limit at SS,
behind a BUFx10 with 105 loads and a BUFx5 with 45, which global route had read under it. Slack: -20.66 ps of
setup at the repost queue's ``behind`` registers, 28 endpoints, whose cells the ECO found SL already. This run
changes the grt stage and the ECO stage for those two causes and takes the flow from the global route on.

Cause of the slew misses
------------------------

A probe read run 038's global-route database again (``global_route -resistance_aware``, then
``estimate_parasitics -global_routing``) and its routed database with the route stage's SPEF, at SS:

==============================  ============  ==========
Pin                             global route  routed
==============================  ============  ==========
``_153626_/A`` (load of 16427)  226.3 ps      389.8 ps
``place16427/A``                161.3 ps      n/a
``place14364/Y``                140.1 ps      n/a
==============================  ============  ==========

``net16427`` holds 105 pins (53 NAND2x1 A and 52 OA211x2 A1) within 15 x 8 um: 52.0 to 72.4 fF of pins and
18.2 fF of wire after routing. Its driver is fed by ``place16428``, a BUFx5 with 56 loads; ``net14364`` is the
third of four buffers in series (12, 14, 45 and 15 loads). The routed slew at the far pins of such a net stands
72% above global route's estimate, so a 20% repair margin cannot cover it.

Cause of the setup misses
-------------------------

The worst path at the route stage (route SPEF, SS) runs from ``u_match/m2_q[353]`` through a compare to
``_099976_``, whose select reaches 790 loads through 27 of placement's buffers, six of them in series with 48,
49, 34 and 28 loads: 392 ps from the first of them to the last load's pin. The launching register's clock
arrives at 400.1 ps and the capturing register's at 333.9 ps, so 66 ps of the clock's spread stands against the
path.

Attempts judged before the run
------------------------------

- Rebuilding each buffer tree of placement's repair with more than 64 loads and at least three buffers in series
  as a balanced tree (loads halved across the longer side into groups of at most 24 within 60 um, levels of
  eight above them, one BUFx12f beside the driver), on run 038's tree database with placement's estimate: 75
  trees and 1,674 buffers; after ``repair_design`` and ``repair_timing -setup`` (margin 40 ps, TNS to 10%) the
  worst setup slack was -40.2 ps (TNS -2.99 ns), against +27.6 ps (TNS 0) for the same repair without the
  rebuild. Placement's chains give the critical loads their place near the driver, and the rebuild took that
  away; it was not kept.
- A split of the logic loads of each net with more than 40 of them and at least 100 ps of setup slack at its
  driver, into groups of at most 32 within 40 um behind a BUFx6f each, on the same database: 424 nets and 1,048
  buffers, ``net16427`` (4 groups), ``net16428`` (2) and ``net14364`` (2) among them, the worst setup slack
  unchanged at -41.28 ps and TNS from -6.61 to -4.33 ns. This is commit 78b2f70.
- Clock moves in the ECO (commit e9e008b): where a setup path has no faster logic cell or launching register
  left, a driver of the capturing register's clock goes one threshold-voltage step slower, or one of the
  launching register's faster, from the leaf up to two levels above it, each kept only if the path gains and no
  register below that driver falls under a margin that it met. On run 038's routed database the ECO's worst setup
  went from -20.7 ps (ECO of 2aed60b) to -13.0 ps with the leaf drivers alone (6 moves), and to -3.9 ps with two
  levels (10 moves: six BUFx4f leaf drivers and four BUFx16f leaf buffers of the tree, L to R).

How it ran
----------

- ``git clone`` of the repository at e9e008b into a new folder, ``build`` linked to a new folder into which run
  038's synthesis, floorplan, grid, placement and tree outputs and keys were copied (not linked). Their inputs
  are unchanged since 2aed60b, so ``make signoff`` took them by content key and began at the grt stage
  (``flow: grt.key changed``). This run is therefore not from an empty build folder; run 038 made those stages
  from one.
- During the grt stage the clone was fast-forwarded to 70bcce7, which changes only ``flow/eco.tcl`` (a clock
  slew guard on the clock moves); the ECO stage reads its scripts when it starts, long after that.

Global route
------------

The split ran before the global route, in seconds, where run 038's scan-enable split took 19 minutes after it::

   grt: 323 scan-enable nets split by 774 buffers
   grt: 424 logic nets split by 1048 buffers

Legalization moved no cell more than 5.1 um. The global route had no overflow, and the stage's figures on
global-route parasitics (setup at SS, hold at FF) compare with run 038's:

==============================  ==================  ==================
Global route                    run 038             run 039
==============================  ==================  ==================
Before repair: setup WNS        -64.4 ps            -58.6 ps
Before repair: setup TNS        -21.51 ns           -15.43 ns
Slew and capacitance misses     1,103               1,079
After first repair: setup       -0.7 ps             +22.3 ps
After the stage: setup WNS      +16.9 ps            +35.7 ps
After the stage: hold WNS       +18.0 ps            +18.0 ps
Hold buffers, two rounds         3,302 and 69        3,154 and 47
core_clk spread at SS           86.3 ps             84.5 ps
Overflow                        0                   0
Design area                     34,130 um2          34,286 um2
==============================  ==================  ==================

The worst setup endpoints after the stage are ``u_match/old_rcv_q[1]`` (+35.7 ps) and clock gate enables in
``u_get`` (+37.4 ps); the repost queue's ``behind`` paths are no longer the worst.

Detailed route
--------------

Detailed routing ended with no violation after 22 passes, in 1 h 53 min on 12 threads, with a peak of 47.8 GB
and up to 7.5 GB in swap (run 038: 15 passes, 1 h 34 min, 47.8 GB). Its passes left 67,465, 18,913, 17,588,
2,799, 1,011 and 617 violations, then one M4 spacing violation from the 15th to the 21st pass, cleared in the
22nd. The route stage's view on its own extraction:

=============================  ===============  ===============
Route stage, route SPEF        run 038          run 039
=============================  ===============  ===============
Setup WNS at SS                -37.7 ps         -47.1 ps
Setup TNS                      -1,277.5 ps      -1,211.1 ps
Hold WNS at FF                 -4.1 ps          +1.8 ps
Slew and capacitance misses    80               0
=============================  ===============  ===============

No pin misses its slew or capacitance limit after routing, for the first time since run 035's ECO. The worst
setup paths again end at the repost queue's ``behind`` registers (``u_match/g_repost[1].behind[37]``, -47.1 ps),
which global route had read at +35.7 ps or more: they lost at least 82.8 ps to the routed wires.

A probe of the routed database with the route SPEF gives the worst path: launched at 403.4 ps, captured at
324.9 ps (78.5 ps of the clock against it, 20.3 ps of it given back as reconvergence pessimism), with the select
``place11591`` (BUFx6f, 48 loads) reaching ``_132289_`` after 107.3 ps and a BUFx16f in R that repair had put on
46 loads (``load_slew33079``) reaching ``_133529_`` after 84.6 ps.

ECO stage
---------

The clock balance (691 swaps) took core_clk from 93.2 to 54.4 ps of skew at SS on the route SPEF, with the
latest sink at 389.3 ps (run 038: 96.9 to 56.1 ps, 391.5 ps). The timing ECO then made 119 setup swaps, two of
them clock moves (``clock_match_37420174`` and ``clock_match_37520175``, BUFx4f leaf drivers of the repost
queue's registers, L to R), three for hold and two clock drivers faster for clock slew:

==============================  ==================  ====================
Flow's view, route SPEF         route stage         after ECO
==============================  ==================  ====================
Setup WNS at SS                 -47.1 ps            +3.0 ps (TNS 0)
Hold WNS at FF                  +1.8 ps             +0.3 ps
Slew and capacitance misses     0                   0
==============================  ==================  ====================

No setup endpoint was given up. Hold stops at ``u_match/g_bucket[41].count_q[5]/SI`` (+0.3 ps, under the ECO's
2 ps margin), as in runs 037 and 038. The worst setup endpoints after the ECO are a clock gate enable in
``u_get`` (+3.0 ps) and ``u_match/m2_q[20]`` (+3.3 ps).

Sign-off
--------

``make final`` wrote the final database and GDS, and ``make signoff`` started the whole sign-off
(``signoff run -j 12 --record``) with the pending rows of 70bcce7, which still held rows for slack and electrical.
Both checks met every item and failed on those rows alone::

   FAIL  electrical   19 of 20 items passed, 1995 s
         fail pending/*: nothing fails under the pending row waitara_rme:electrical: remove the row
   FAIL  slack        66 of 67 items passed, 2002 s
         fail pending/*: nothing fails under the pending row waitara_rme:slack: remove the row

Its timing reports (``timing/MODE/CORNER``), worst slack:

============  ==========  ==========  ==========  ==========  ==========  ==========
Mode          Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
============  ==========  ==========  ==========  ==========  ==========  ==========
func, mbist   +3.0 ps     +187.3 ps   +261.8 ps   +12.0 ps    +6.6 ps     +2.8 ps
scan_shift    +1,349.9    +1,509.8    +1,601.5    +12.5 ps    +6.3 ps     +3.3 ps
============  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path runs from the macro ``u_match/u_unexp/g_bank[1].u_ud_wide/u_macro`` to the clock gate enable
``u_get/g_entry[149].u_gate/u_icg_clone1/ENA`` (a path through a macro, whose timing views are typical only), the
next from ``u_match/m3_q[353]`` to ``u_match/m2_q[20]`` (+3.3 ps); the worst hold path is again ``scan_in[11]`` to
``u_match/g_bucket[41].count_q[5]/SI``. IR drop is 2.30% on VDD (16.1 mV) and 2.10% on VSS, against 2.4%.

The two rows are removed in the commit that lands this record. A second run of the two checks alone on the same
final database, in a clone whose ``signoff/pending`` lacked them (``signoff run --only slack,electrical -j 4``,
an ``--out`` of its own), gave::

   PASS  electrical   19 of 19 items passed, 1415 s
   PASS  slack        66 of 66 items passed, 1418 s
   figures: period_ns=1.25 setup_slack_ns=0.003011 hold_slack_ns=0.002829

The whole run's other checks, as far as they had ended when this record was written (67 minutes in)::

   PASS  size, structure, design, equiv, grid, bench, coverage, placement, crossings, gatesim, lvs, power, drc,
         mutants, rtl, parasitics, macros, corners, ir, exceptions, constrained, clocks, sdc
   N/A   rebuilt, frozen, lock (no locked limits beside the clone), antenna

The routing check, the verdict and the project's scan-sim, utilization and reset-x checks in ``make signoff``
had not ended; run 038's routing check passed on the same flow with the same router settings, but this run's
has no result here.

Of the project's own checks, ``scripts/check_clock_tree.sh`` (the script of ``make clock-tree``, run on its own
with a work folder of its own on sign-off's SPEF) reads core_clk 54.4 ps of skew and 389.3 ps of insertion at SS
(earliest ``u_get/u_pg_wide/u_macro/clk`` at 334.9 ps, latest ``u_regs/g_trigger[11].descriptor[10]``), cfg_clk
23.7 and 387.1 ps, and 47.2 ps of core_clk skew at FF: it fails on skew, which stays listed. The SLVT share of
the final netlist is 7.08% (``scripts/check_vt_share.py``, passes).

Pictures: ``runs/img/routed_039.png`` and ``runs/img/clock_tree_039.png`` (``make layout-views
LAYOUT_TAG=_039`` on the final database), and ``runs/img/congestion_039.png`` (``scripts/congestion_map.tcl``
on the grt stage's database, as ``make congestion-map`` runs it).

What follows
------------

- The block meets setup, hold and the slew and capacitance limits in sign-off, and the open items are the
  core_clk skew (54.4 ps against 50; best 53.7 ps in run 037) and the starting utilization, both listed.
- This run took synthesis to the tree from run 038's folder; a run of this commit from an empty build folder
  would repeat them by the same scripts, as run 038 repeated run 036c's.
- Setup at sign-off is +3.0 ps, the ECO's margin: the repost queue's paths lost 82.8 ps from global route to the
  routed wires, and the ECO's threshold-voltage and clock swaps recovered it.

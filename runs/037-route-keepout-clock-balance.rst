Run 037: detailed route with the keep-out, and a clock balance by threshold-voltage swaps
=========================================================================================

Run 036c had met global route with the 5 um keep-out at ``u_pg_wide``'s pin edge and was stopped in its 17th
detailed-route pass. This run routed the same ``grt.odb`` to the end, added a clock-balance step to the ECO stage,
and ran the ECO, ``make final`` and ``make signoff`` on the result. It ran in run 036c's worktree and build folder
(the flow of 9b651a8, whose ``flow/floorplan.tcl`` lacks four comment lines of the committed one), with the ECO
scripts and ``flow/flow.mk`` of 4324f30 copied in before ``make eco`` (its ``flow/eco.tcl`` then differed from
4324f30's in three comment lines), so stages up to the route were taken by their content keys. It is not a
clean-checkout run. Its ``signoff/pending`` was that of 569c90c without the routing and lvs rows.

Detailed route
--------------

``make route`` on 12 threads, alone on the machine, took 1 h 44 min and ended with no violation. Violations by
pass (the stage's output):

::

   67601 17877 17241 1846 730 442 316 267 205 122 39 20 16 9 9 9 1 1 1 1 1 0
   [INFO DRT-0267] cpu time = 15:58:29, elapsed time = 01:44:24, memory = 39123.20 (MB), peak = 47739.02 (MB)
   route: 0 routing violations

The first 16 passes repeated run 036c's exactly. Runs 033 and 034 each ended with three violations at the east
(pin) edge of ``u_get/u_pg_wide``, on nets to cells placed 2.2 to 2.6 um from it; this run, whose floorplan keeps
cells 5 um from that edge (170b380), ended with none. The route stage's own extraction read:

=============================  ===============  ===============
Route stage, route SPEF        run 034          run 037
=============================  ===============  ===============
Setup WNS at SS                -4.4 ps          -18.8 ps
Setup TNS                      -22.2 ps         -392.1 ps
Hold WNS at FF                 -1.4 ps          +2.1 ps
Slew and capacitance misses    0                55
Routing violations             3                0
=============================  ===============  ===============

Setup fell 59.1 ps from global route (+40.3 ps), against 39.8 ps in run 034; the worst paths end at
``u_match/m2_q[8]`` and ``u_match/u_unexp/uk_addr_q[6]``. The 55 slew misses are at SS, against the kit's 320 ps,
and nearly all are scan-enable pins: the SE pins of ``u_regs/g_trigger[1..3].u_gate/u_icg_clone1..3`` (up to
364.8 ps) and of registers in ``u_match/u_unexp/u_queue`` (up to 338.2 ps). Global route had read none.

Clock balance
-------------

The tree left core_clk 96.5 ps of skew and 419.9 ps of insertion at SS on the route SPEF, as ``make clock-tree``
measures them, against targets of 50 and 400 ps. A probe on run 035's database found two things:

- Every sink's early arrival lies about 18.6 ps (5%) under its late one at SS with the derates removed (median
  over 20,661 sinks; 1.3 ps already at the root buffer's input), so the late arrivals must fit in about 31 ps for
  50 ps of skew. The kit's Liberty views give each input pin a capacitance range (BUFx16f's A: 1.64 to 2.25 fF
  rising), and early arrivals are computed on its lower bound: with the ranges deleted from a scratch copy of the
  SS views, the early and late arrivals at the root buffer agreed (96.5 ps at its output, against 94.5 and 96.5
  ps with the ranges).
- One step of threshold voltage moves a sink's arrival by 4.6 to 5.7 ps (L to SL) or 8.1 to 10.1 ps (L to R) per
  BUFx16f level above it, and by 10.6 or 18.0 ps at an ICGx5 leaf. Across nine levels that is more than the spread.

The kit draws R, L and SL alike, so such swaps keep every wire. ``flow/eco_clock.tcl``, a make step of its own
ahead of the timing ECO, reads the route SPEF at SS alone without derates, as ``make clock-tree`` does, and swaps
tree cells greedily: each round takes the swap that most reduces the sum of the sinks' excess over a window (396
and 350 ps at first), measured again after each swap under the swapped cell's parent, and keeps it only if no
sink passes the window or the present extremes; a slower leaf whose sinks read over 72 ps of slew at SS goes back.
Once no swap helps, the window slides down to the earliest sink. On run 037's routed database:

::

   clock-eco: before: latest 419.9 ps, earliest 323.4 ps, skew 96.5 ps, excess 104509.1 ps
   clock-eco: pass 0, 225 swaps: latest 396.6 ps, earliest 336.2 ps, skew 60.4 ps, excess 77.9 ps
   clock-eco: window now 342.2 to 382.2 ps
   clock-eco: pass 1, 386 swaps: latest 389.7 ps, earliest 336.1 ps, skew 53.7 ps, excess 603.2 ps

Its 616 swaps: 161 ICGx5, 73 ICGx4, 67 ICGx2, 99 BUFx16f and 17 BUFx4f L to SL; 87 BUFx16f, 66 ICGx2 and 32
BUFx4f L to R; 14 BUFx16f back from R to L. It takes 9 minutes. The earliest sink left is a macro clock pin
(``u_match/u_unexp/g_bank[1].u_uk/u_macro/clk``); on run 034's database such macro leaves read up to 91 ps of
slew at SS, over the 72 ps that bars a slower leaf. The latest are registers of ``u_match/u_unexp/u_queue``
behind the clock gate clone ``g_slot[1].u_gate/u_icg_clone8``, SL already. Earlier versions of the step, tried on
run 034's routed database, reached 57.0 to 61.8 ps; one whose window slid without holding the extremes let the
root go faster, moved every sink, and read 66.7 ps after five passes.

Timing ECO
----------

``flow/eco.tcl`` now reads the clock balance's database and adds three swaps to those of run 035:

- slew: the driver of each net with a pin over its slew limit goes one step faster, for up to three rounds;
- setup: where no logic cell on a path has a faster flavour, the launching register goes faster, and back if a
  hold path from it falls under the hold margin;
- hold: last, the capturing register's clock driver goes one step faster, kept only if every register on its
  clock net keeps the setup and hold margins.

``make eco`` (``build/flow/eco.log``, ``eco_report.log``):

==============================  ==================  ====================  ==================
Flow's view, route SPEF         route stage         after clock balance   after ECO
==============================  ==================  ====================  ==================
Setup WNS at SS                 -18.8 ps            -28.2 ps              +1.2 ps
Hold WNS at FF                  +2.1 ps             -6.6 ps               +1.1 ps
Slew and capacitance misses     55                  55                    28
core_clk skew, insertion (SS)   96.5, 419.9 ps      53.7, 389.7 ps        53.7, 389.7 ps
==============================  ==================  ====================  ==================

The ECO swapped 1 clock gate faster for clock slew, 3 net drivers for slew (two BUFx10 and a BUFx6f, L to SL), 44
cells for setup, 2 cells slower for hold and the clock gate ``u_match/g_bucket[41].u_gate/u_icg`` faster for hold
(ICGx5 L to SL), whose registers then held +1.1 ps at ``g_bucket[41].count_q[5]/SI``, under the 2 ps margin
with no swap left. Four scan-enable endpoints of ``u_get/g_result[*].u_gate/u_icg_clone3`` keep 1.2 to 1.4 ps of
setup, under the 3 ps margin. The 28 slew misses left lie behind the two BUFx10 drivers, now SL, up to 31.6 ps
over the limit; a stronger cell would need a new route. Without the clock balance (the same ECO on the routed
database, in a scratch build), setup read +3.2 ps, hold +2.1 ps and the same 28 slew misses.

Sign-off
--------

``make signoff`` in the worktree (``signoff run -j 12 --record``, ``make views`` beside it, then the project's own
checks on sign-off's SPEF) ended in:

::

   SIGNOFF FAIL waitara_rme (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

Lock is not applicable because the worktree has no locked limits beside it. Routing passes (5 of 5), as do LVS (7 of
7), DRC (3 of 3, on 126 of the die's 630 windows), slack (66 of 66), clocks (21 of 21, with the R leaves of the
clock balance) and IR. Slack and IR from its reports:

===================  ==============================  ==============================
Mode                 worst setup (SS, TT, FF)        worst hold (SS, TT, FF)
===================  ==============================  ==============================
func, mbist          +3.9, +185.8, +258.1 ps         +11.1, +7.6, +4.4 ps
scan_shift           +1,344, +1,503, +1,595 ps       +11.3, +8.6, +4.5 ps
===================  ==============================  ==============================

The worst setup path runs from the macro ``u_match/u_unexp/g_bank[1].u_ud_wide/u_macro`` to the enable of the clock
gate ``u_get/g_entry[49].u_gate/u_icg``; the worst hold path from ``scan_in[11]`` to
``u_match/g_bucket[41].count_q[5]``. Static IR at the virus power: 2.30% on VDD (16.1 mV) and 2.09% on VSS, as in
release 1.0 (``runs/img/ir_vdd_037.png``).

Electrical fails on two items:

::

   fail slew/func/SS: 18 pins over; worst u_regs/g_trigger[1].u_gate/u_icg_clone3/SE 0.3524 ns (at most 0.32)
   fail slew/func/FF: 25 pins over; worst u_regs/g_trigger[1].u_gate/u_icg_clone3/SE 0.3412 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[22]

The slew misses (the same in every mode; 15 pins at TT) are the scan-enable pins behind the BUFx10 drivers
``place16750`` (86 loads over 89 x 14 um) and ``place17005`` (58 loads over 21 x 12 um), which placement's repair
sized on estimated wires and the ECO took to SL. ``scan_out[22]`` shares the net of its chain's last flop,
``u_get/generation_q[209]``, whose output also feeds three gates: stitching connects the port to that net, and
in run 034 a repair buffer had happened to stand between them. Commit 45243a9 drives each scan output through a
BUFx2 beside its port; it changes the placement stage, and no run has yet taken it through the flow.

The project's own checks on the same database:

=====================  ==============================================================  ======
Check                  Figure                                                          Result
=====================  ==============================================================  ======
scan-sim               32 chains shifted 922 cycles, no mismatch                       pass
slvt-share             8,988 of 125,346 cells, 7.17% (run 035: 6.70%)                  pass
utilization            55.07% at the floorplan against 54% within one point            fail
clock-tree             core_clk 53.7 ps skew and 389.7 ps insertion at SS (46.4 ps     fail
                       skew at FF); cfg_clk 23.3 and 389.8 ps; mean difference 12.8
reset-x                274 core cycles, no control output unknown after reset          pass
check-views            969 ports agree in the netlist, LEF, three Liberty models,      pass
                       SPEF and pin order; three mode SDCs stand alone
=====================  ==============================================================  ======

What was not run: a clean-checkout build, and the release bars (``--release``). The pictures are
``runs/img/routed_037.png`` and ``runs/img/clock_tree_037.png`` (``make layout-views LAYOUT_TAG=_037``).

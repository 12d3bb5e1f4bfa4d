Run 034: repair margins at global route, scan-enable buffers kept
==================================================================

Run 033's tree (run 032's synthesis, floorplan, grid, placement and tree, by their content keys) with three changes
to the grt stage (commits 7aa4022 and 2967ca1), each aimed at a miss of run 033's sign-off:

- Setup is repaired to a margin of 40 ps and hold to 18 ps, because detailed routing took 37.4 ps of setup and
  21.1 ps of hold from what global route had read in run 033.
- Setup repair no longer removes buffers (``repair_timing -skip_buffer_removal``), and slew is repaired again after
  the first reroute.
- The global router's capacity is halved on M2 to M6 in a 3 um strip along the pin edge of ``u_get/u_pg_wide``.

``make grt`` and ``make route`` ran in worktrees with ``build/`` linked to folders of their own, 4 threads a stage
and 12 in detailed routing.

Cause of the scan-enable slew misses
------------------------------------

Run 033's 121 slew misses at SS were nearly all scan-enable (SE) pins, and the worst two shared one net with
104 SE pins. Its SE tree in run 033's ``cts.odb`` and ``grt.odb``, from the clone ``u_get/g_entry[14].u_gate/u_icg_clone1``
up to the port (``PROBE_DB=... openroad se_tree.tcl``, a probe that was not committed):

=====================================  ===========================================  ===========================================
SE net of the clone                     Run 033, cts.odb                             Run 033, grt.odb
=====================================  ===========================================  ===========================================
Its net and driver                      net17031, 61 loads, place17031 BUFx6f        net17032, 104 loads, place17032 BUFx12f
The net above it                        net17032, 44 loads, place17032 BUFx6f        net17047, 26 loads, place17047 BUFx10
=====================================  ===========================================  ===========================================

Setup repair at global route removed ``place17031`` (``RSZ-0059``: 5 buffers removed) and upsized the buffer above,
which then drove both nets' 104 SE pins over 82.6 x 27.5 um. Slew repair runs before setup repair in that stage,
so nothing repaired the merged net again: 129 slew misses after the stage, all on SE pins, against 47 SE pins among
884 before it. The flow's constraints leave ``scan_en`` free and time it as a 625 ps input at 1.25 ns, so the SE
paths stand among the worst setup endpoints and are offered to buffer removal. In run 034's ``grt.odb`` the tree
is as the tree stage left it (place17031 a BUFx10 on 61 loads, place17032 a BUFx8 on 44).

Hold margin
-----------

The first start, with a hold margin of 25 ps, found 10,410 hold endpoints under the margin after the first setup
repair, and repaired them at about 90 iterations a minute: after 57 minutes (5,020 iterations, 1.1% more area)
it was stopped. Its worst endpoint stayed at +10.9 ps from the 40th iteration on
(``u_get/g_entry[52].number_q[0]/SI``). Two more starts ran beside it from the same ``cts.odb``, with 18 ps and
12 ps; the 18 ps start went on to detailed routing, and the 12 ps start ended with +28.5 ps setup and +12.0 ps hold
at global route.

Global route
------------

=============================================  ==========================  ==========================
Flow's own estimate                             Run 033 (87fc763)           Run 034 (2967ca1)
=============================================  ==========================  ==========================
core_clk at global route, SS: mean, spread      404.4 ps, 82.1 ps           404.0 ps, 81.4 ps
cfg_clk at global route, SS: mean, spread       418.8 ps, 12.2 ps           418.8 ps, 12.3 ps
Before repair: setup, hold                      -46.5 ps, +6.0 ps           -46.6 ps, +4.8 ps
Setup endpoints under the margin                664 (0 ps)                  2,790 (40 ps)
Hold endpoints under the margin                 34 (10 ps)                  3,218 (18 ps)
Hold cells, first and second round              32 and 2                    2,461 and 82
After the first round and reroute               +0.4 ps, +5.4 ps            +2.0 ps, +10.3 ps
After the second round: setup, hold             +0.4 ps, +10.0 ps           +35.4 ps, +18.0 ps
Slew and capacitance misses at 20% margin       129                         0
Design area                                     33,772 um2                  34,036 um2
Resource usage, overflow                        37.46%, none                36.28%, none
Stage time                                      35 min                      71 min
=============================================  ==========================  ==========================

The end of the stage, from ``build/flow/grt.log``:

::

   eco: grt_after
   worst slack max 35.4
   tns max 0.0
   worst slack min 18.0
   tns min 0.0
   eco: 0 slew and capacitance violations
   Design area 34036 um2 60% utilization.

Setup repair with the 40 ps margin ended at +6.5 ps in its first round, on the SE pin of a clock gate clone
(``u_get/g_result[7].u_gate/u_icg_clone18/SE``, ``RSZ-0062``), a path that the sign-off modes hold constant.

Detailed route
--------------

``make route`` started at 03:23 and wrote ``routed.odb`` at 05:25: 118.5 minutes of detailed routing on 12
threads (``DRT-0267``: peak 47,828 MB, as in runs 028 and 033, with up to 3 GB in swap), 28 minutes more than
run 033. The violations by pass were 65,375, 16,799, 15,309, 1,525, 535, 289, 235, 200, 172, 138, 74, 45, 44,
44, 22, 21, 21, 21, 16, 12, 12, and 3 from the 22nd pass to the 30th. What took the
extra time was not measured. The three are again at the east edge of ``u_get/u_pg_wide``
(x = 270.162 um), at other heights than in run 033 (``build/flow/route_drc.rpt``):

::

   violation type: Short
   	srcs: net:net10553 net:net33299
   	bbox = (270.1810, 64.3840) - (270.3230, 64.4160) on Layer M6
   violation type: Short
   	srcs: net:net13990 net:net32578
   	bbox = (270.1330, 62.7200) - (270.3150, 62.7520) on Layer M6
   violation type: Metal Spacing
   	srcs: inst:u_get\/u_pg_wide\/u_macro net:net33002
   	bbox = (270.1620, 56.9760) - (270.2290, 57.0000) on Layer M4

Halving the global router's capacity beside the edge did not move them off it. The five nets all cross the macro
or run past it to a cell placed just east of its edge (a probe of ``routed.odb``, not committed): net13990 runs
from a BUFx2 at x = 222.3 um over the macro to a NOR2 at x = 274.7 um, and net33299, net32578 and net33002 are
the nets of repair's long-wire buffers, from x = 254 to 265 um north of the macro to drivers at x = 272.3 to
272.8 um beside it, 2.2 to 2.6 um from the edge. Each must come down from the layers above the macro to M2 or M3
within the 2 um halo, beside the macro's M4 pins and obstructions, and there the router's last passes could not
resolve them. The cause is therefore the placement beside the pin edge, not the global router's capacity in the
strip, and the strip adjustment stays only because it costs nothing measurable (36.28% usage, no overflow). A
wider keep-out on this one pin edge, which alone faces the logic across a 2 um halo, is the next attempt; it
changes the floorplan, and was not run.

The route stage's extraction, read back at both corners (``build/flow/route.log``):

::

   route: 3 routing violations
   eco: route
   worst slack max -4.4
   tns max -22.2
   worst slack min -1.4
   tns min -1.4
   eco: 0 slew and capacitance violations

The three worst setup endpoints at SS are two SE pins of the unexpected queue's clock gates
(``u_match/u_unexp/u_queue/g_slot[3].u_gate/u_icg_clone1/SE``, -4.40 ps) and
``u_match/u_posted/macro_wdata_q[32]/D`` (-3.77 ps). The flow's constraints time ``scan_en`` as a free input,
which sign-off's modes do not, so the functional miss is the write data register's. The worst hold endpoint at FF
is ``u_match/u_posted/u_queue/g_slot[2].bank_q[0]/SI`` (-1.36 ps); run 033's worst, from ``scan_in[5]`` to
``u_get/g_entry[182].number_q[3]/SI``, reads +0.25 ps.

=============================================  ==========================  ==========================
Route stage's extraction                        Run 033 (87fc763)           Run 034 (2967ca1)
=============================================  ==========================  ==========================
Setup at SS, TNS                                -37.0 ps, -1.62 ns          -4.4 ps, -0.02 ns
Hold at FF, TNS                                 -11.1 ps, n/a               -1.4 ps, -1.4 ps        
Slew and capacitance misses at 20% margin       121                         0
Router violations after 30 passes               3                           3
Detailed routing time, peak memory              90.7 min, 47,829 MB         118.5 min, 47,828 MB
Register clock pins over 60 ps at TT            0 (worst 56.7 ps)           3 (worst 62.1 ps)
=============================================  ==========================  ==========================

The clock slew row comes from a probe on ``routed.odb`` and ``route.spef`` at TT alone (the ``clocks`` check's
corner, not committed); its worst pin is ``u_regs/g_trigger[14].descriptor[28]``. Why three pins went over the
limit, with the tree unchanged from run 033, was not traced.

Sign-off, in part
-----------------

No whole sign-off was run for this database (about 87 minutes with the own checks). After
``make final``, ``signoff run signoff/waitara_rme.toml --only slack,electrical,lvs`` ran in the worktree with its
own ``--out``, and ``--only clocks`` and ``--only routing`` beside it, each with its own folder. The worktree held
the pending rows of commit 7aa4022, which are run 033's. The first ended in SIGNOFF FAIL (figures in ns):

::

   FAIL  electrical   19 of 20 items passed, 1177 s
           fail pending/*: nothing fails under the pending row waitara_rme:electrical: remove the row
   OPEN  slack        61 of 66 items passed, 1178 s
           fail setup/func/SS: -0.003768 ns (at least 0), u_match/search_key_q[51]$_DFFE_PP_/QN to
             u_match/u_posted/macro_wdata_q[32]$_DFF_P_/D; 2 of 46187 endpoints miss, by 0.005445 ns in all
           fail hold/func/FF: -0.001355 ns (at least 0), u_match/u_posted/g_bank[1].g_entry[117].entry_lap$_DFF_P_/QN
             to u_match/u_posted/u_queue/g_slot[2].bank_q[0]$_DFF_P_/SI; 2 of 46185 endpoints miss
   OPEN  lvs          6 of 7 items passed, 615 s
           fail shorts: 2 shorts: net13990 to net32578, net10553 to net33299

=============================================  ==========================  ==========================
Sign-off                                        Run 033 (a051ed7)           Run 034 (2967ca1), in part
=============================================  ==========================  ==========================
Setup at SS, func and mbist                     -37.0 ps, 92 endpoints      -3.8 ps, 2 endpoints
Setup at TT and FF                              +177.6 ps, +243.9 ps        +199.4 ps, +267.9 ps
Hold at FF, every mode                          -11.3 ps, 8 endpoints       -1.4 ps, 2 endpoints
Hold at SS and TT                               -6.1 ps, -7.6 ps            +15.7 ps, +7.7 ps
Removal in scan_shift, worst corner             met                         +11.4 ps (FF)
Pins over the slew limit at SS, TT, FF          121, 81, 89                 0, 0, 0
Worst slew                                      0.593 ns (SE pin)           0.312 ns at SS, limit 0.32
LVS shorts                                      1                           2
=============================================  ==========================  ==========================

The clocks check, alone, ended in SIGNOFF FAIL on the three pins that the probe had found:

::

   FAIL  clocks       18 of 21 items passed, 2788 s
           fail slew/func/TT: 62.059 ps (at most 60), u_regs/g_trigger[14].descriptor[28]$_SDFF_PN0_/CLK; 3 of 20816 pins over

The pin's register hangs on the clock gate ``u_regs/g_trigger[14].u_gate/u_icg`` itself (ICGx5, 16 registers over
22.2 x 14.9 um, this one 21 um from the gate). Run 033 passed with 56.7 ps on the same tree, so the change came
with this run's global-route repair or detailed route; which was not traced. A clocks row is added.

The routing check, alone, found the router's three violations and nothing else, and ended OPEN on the routing row
(1,285 s):

::

   OPEN  routing      3 of 6 items passed, 1285 s
           fail rules/Metal_Spacing/M4: 1 ... inst:u_get/u_pg_wide/u_macro and net33002 at 270.195 56.988 um
           fail rules/Short/M6: 2 ... net10553 and net33299 at 270.252 64.400 um, net13990 and net32578 at 270.224 62.736 um

The scan-enable misses are gone at every corner and mode, so the electrical row is removed. Setup misses by
3.8 ps on two endpoints, the posted banks' write data register ``macro_wdata_q[32]``, and hold by 1.4 ps on a
scan input (SI) at FF. Both are within what a repair after detailed routing would take, but no such repair runs
(the ECO stage needs a whole route's memory).

Own checks on the final database, with the route stage's SPEF for the clock tree (sign-off's was not written in
this run): scan shift passes (32 chains, 20,810 flops), SLVT share 6.67% passes, the four-state reset
simulation passes (274 core cycles), utilization fails as listed (55.07%), and the clock-tree targets fail:
core_clk skew 96.1 ps and insertion 424.4 ps at SS (run 033 on sign-off's SPEF: 91.3 and 415.8 ps), the latest
register ``u_regs/g_trigger[14].descriptor[28]``, the same pin as the worst clock slew above.

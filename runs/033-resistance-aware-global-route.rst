Run 033: resistance-aware global routing
=======================================

Run 032 again with commit 87fc763, in which every global route of the flow is resistance-aware
(``global_route -resistance_aware`` in the grt stage, its two incremental routes, the ECO stage and the
congestion map). Synthesis, floorplan, grid, placement and the tree are run 032's (unchanged keys), so this run
changes global routing alone. ``make grt`` and ``make route`` ran in a worktree with ``build/`` linked to a
folder of its own, 4 threads a stage and 12 in detailed routing; grt started at 20:59 and ended at 21:34, and
detailed routing started at 21:35.

Global route
------------

=============================================  ==========================  ==========================  ==========================
Flow's own estimate                             Run 028 (c1b513c)           Run 032 (5cb6172)           Run 033 (87fc763)
=============================================  ==========================  ==========================  ==========================
core_clk at global route, SS: mean, spread      414.7 ps, 94.7 ps           435.9 ps, 168.7 ps          404.4 ps, 82.1 ps
(latest)                                        (457.2 ps)                  (547.7 ps)                  (439.9 ps)
cfg_clk at global route, SS: mean, spread       393.7 ps, 11.4 ps           423.0 ps, 15.2 ps           418.8 ps, 12.2 ps
Global route before repair: setup, hold         -210.2 ps, -19.4 ps         -436.6 ps, -83.0 ps         -46.5 ps, +6.0 ps
Setup TNS and hold TNS before repair            -64.6 ns, -0.23 ns          -228.7 ns, -10.9 ns         -9.11 ns, 0
Slew and capacitance misses at 20% margin,      917                         1,158                       884
before repair
After the first round and reroute               -94.1 ps, +7.6 ps           -259.8 ps, -69.7 ps         +0.4 ps, +5.4 ps
Hold cells, first and second round              590 and 16                  1,532 and 868               32 and 2
After the second round: setup, hold             -27.9 ps, +10.0 ps          -104.4 ps, -9.1 ps          +0.4 ps, +10.0 ps
Setup TNS and hold TNS after the second round   -0.51 ns, 0                 -18.4 ns, -0.01 ns          0, 0
Slew and capacitance misses at 20% margin       132                         440                         129
Design area                                     33,573 um2                  34,003 um2                  33,772 um2
=============================================  ==========================  ==========================  ==========================

Global route used 37.46% of the resources with no overflow (``GRT-0096``), and 1,910,546 um of wire. The end of
the stage, from ``build/flow/grt.log``:

::

   eco: grt_after
   worst slack max 0.4
   tns max 0.0
   worst slack min 10.0
   tns min 0.0
   eco: 129 slew and capacitance violations
   Design area 33772 um^2 60% utilization.

This is the first run in which global route meets setup and hold at both corners. The tree is run 032's, so the
change from run 032 is the router's alone: with the clock nets on the upper layers, the tree arrives as the tree
stage built it (spread 77.2 ps after the leaf buffers, 82.1 ps at global route), and hold repair needed 34 cells
where run 032 needed 2,400.

Detailed route
--------------

``make route`` started at 21:35 and ended at 23:11: 90.7 minutes of detailed routing on 12 threads (``DRT-0267``:
peak 47,829 MB, as in release 1.0, with up to 2 GB in swap), and the extraction and report after it. The
violations by pass were 64,269, 16,471, 15,241, 1,423, 451, 239, 144, 139, 134, 112, 66, 18, 10, 10, and 3 from
the 15th pass to the 30th, where release 1.0 reached 0 at the 8th. The three are at the east edge of the mirrored
``u_get/u_pg_wide`` macro (x = 270.162 um), where run 030 left its one (``build/flow/route_drc.rpt``):

::

   violation type: Metal Spacing
   	srcs: net:_006626_ inst:u_get\/u_pg_wide\/u_macro
   	bbox = (270.1620, 72.0810) - (270.1750, 72.0990) on Layer M2
   violation type: Metal Spacing
   	srcs: inst:u_get\/u_pg_wide\/u_macro net:net33415
   	bbox = (270.1620, 75.5520) - (270.2290, 75.5760) on Layer M4
   violation type: Short
   	srcs: net:net33156 net:net33360
   	bbox = (270.2610, 70.1440) - (270.4670, 70.1760) on Layer M6

The route stage's own extraction, read back at each corner as sign-off reads it (``build/flow/route.log``):

=============================================  ==========================  ==========================
After detailed routing, flow extraction         Run 028 (c1b513c)           Run 033 (87fc763)
=============================================  ==========================  ==========================
Setup at SS, worst and total                    -111.7 ps, -40.2 ns         -37.0 ps, -1.62 ns
Hold, worst and total                           -8.2 ps                     -11.1 ps, -0.025 ns
Slew and capacitance misses at 20% margin       537                         121
Against global route, setup                     -83.8 ps                    -37.4 ps
=============================================  ==========================  ==========================

::

   eco: route
   worst slack max -37.0
   tns max -1622.2
   worst slack min -11.1
   tns min -25.0
   u_match/u_posted/macro_wdata_q[117]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1555.14 1592.15  -37.01 (VIOLATED)
   u_get/g_entry[182].number_q[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  262.63  251.48  -11.15 (VIOLATED)   (fast)
   u_match/repost_stage_q[114]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  245.89  240.94   -4.95 (VIOLATED)   (fast)

The gap between global route and the extraction fell from 83.8 ps (run 028) to 37.4 ps with the fitted layer
capacitances. A probe on the routed database and the route stage's SPEF, one corner a session, counted the
register clock pins over 60 ps of clock slew and the pins over their slew limit:

=============  ===============================================  ============================
Corner         Clock slew at the register clock pins             Pins over their slew limit
=============  ===============================================  ============================
SS             worst 85.7 ps, 384 of 20,816 pins over 60 ps       121
TT             worst 56.7 ps, none over 60 ps                     81
FF             worst 42.1 ps, none over 60 ps                     89
=============  ===============================================  ============================

Sign-off judges clock slew at TT, so the clocks row left signoff/pending before the sign-off run (a051ed7), and
the router's three violations got drc and lvs rows.

Pictures of the final database (``make layout-views LAYOUT_TAG=_033``): ``runs/img/routed_033.png``,
``runs/img/clock_tree_033.png``, ``runs/img/units_033.png`` and ``runs/img/power_grid_033.png``.

Sign-off
--------

``make signoff`` ran in the checkout at commit a051ed7 (the flow of 87fc763, with the pending rows changed), with
``build/`` linked to this run's folder, from 23:17 to 00:34. ``make final`` had written the final database before
it. It is not a run from a clean checkout: synthesis to the tree came from run 032's folder by their content keys.
The verdict, from ``make signoff``'s output:

::

   SIGNOFF FAIL waitara_rme (not signed off): 23 passed; failed: routing, drc; open: lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  drc          3 of 4 items passed, 1194 s
           fail pending/*: nothing fails under the pending row waitara_rme:drc: remove the row
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   FAIL  routing      3 of 7 items passed, 3989 s
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: _006626_ and inst:u_get/u_pg_wide/u_macro at 270.168 72.090 um
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_get/u_pg_wide/u_macro and net33415 at 270.195 75.564 um
           fail rules/Short/M6: 1 in .../routing/violations.txt: net33156 and net33360 at 270.364 70.160 um
           fail shorts: 1 shorts: net33156 to net33360 on M6 at 270.366 70.160 um
   OPEN  lvs          6 of 7 items passed, 820 s
           fail shorts: 1 shorts: net33156 to net33360
   PASS  clocks       21 of 21 items passed, 2934 s

The router's three violations belong to the routing check, which reads the router's own report, and the short
to LVS. The pending row written before the run named drc, whose deck samples 126 of 630 windows and did not meet
them; after the run, that row became a routing row (signoff/pending). No sign-off was run with the corrected rows.

===============================================  ==========================  ==========================
Sign-off                                          Release 1.0 (run 028)       Run 033
===============================================  ==========================  ==========================
Setup at SS, func and mbist: worst, endpoints,    -111.7 ps, 1,604, 30.36 ns  -37.0 ps, 92, 0.97 ns
total
Setup at TT and FF                                +136.4 ps, +228.6 ps        +177.6 ps, +243.9 ps
Hold, worst: SS, TT, FF                           +10.5, +5.1, -8.2 ps        -6.1, -7.6, -11.3 ps
Hold endpoints at FF                              23                          8 (scan_in[5] to
                                                                              u_get/g_entry[182] and
                                                                              neighbours)
Register clock pins over 60 ps of clock slew, TT  170 (worst 78.4 ps)         0 (worst 56.7 ps)
Pins over the slew limit: SS, TT, FF              532, 158, 161               121, 81, 89
Router violations                                 0                           3
Static IR drop, VDD at the virus power            2.30% (16.1 mV)             2.30% (16.1 mV)
Power at TT, of it macros                         129.3 mW, 86.2 mW           129.4 mW, 86.2 mW
Utilization after routing                         59.4%                       59.7%
===============================================  ==========================  ==========================

Passing: lock, size, structure, design, grid, crossings, equiv, bench, gatesim, coverage, placement, mutants,
parasitics, corners, power, rtl, ir, macros, exceptions, constrained, clocks, sdc and goals.

Own checks after the sign-off (``make own-checks reset-x`` with sign-off's SPEF): the scan shift simulation
passes (32 chains, 922 cycles), the SLVT share passes (6.41% of 121,790 cells), the four-state reset simulation
passes (274 core cycles), utilization fails as listed (55.07% against 54%), and the clock-tree check fails:

::

   clock-tree: slow: core_clk 20647 registers, 16 macro pins, arrival min 324.5 mean 376.1 max 415.8 ps, skew 91.3 ps
   clock-tree: slow: FAIL core_clk skew 91.3 ps is above 50 ps
   clock-tree: slow: FAIL core_clk insertion delay 415.8 ps is above 400 ps
   clock-tree: slow: cfg_clk 169 registers, 0 macro pins, arrival min 355.3 mean 376.1 max 381.4 ps, skew 26.1 ps
   clock-tree: fast: core_clk 20647 registers, 16 macro pins, arrival min 197.0 mean 227.5 max 254.2 ps, skew 57.3 ps

Release 1.0 read 118.9 ps and 464.3 ps. The hand-off views were written beside the sign-off (``make views``).

Reading: the slew misses are now nearly all scan-enable pins (SE) of flops and gate clones in ``u_get``,
``u_regs`` and ``u_match/g_bucket``; the clones take their SE pin from the original gate's net, and repair at
global route leaves those nets over the limit. A probe on the final database found the worst two on one net,
``net17032``: a BUFx12f (``place17032``, at (158, 124) um) driving 104 SE pins, 119 to 142 fF, with clock gate clones up to
65 um east of it (x = 223 um). These pins are absent from the grt stage's slew list before repair
(``eco_grt_before.electrical.rpt``) and present after it (``eco_grt_after.electrical.rpt``, 0.52 ns); why repair
leaves them, or makes them, was not traced. The hold misses are eight paths from the scan input
``scan_in[5]`` at FF. Setup misses sit at the posted banks' write data registers, 37 ps after a global route
that met. Each is a next step; none was run in this session.

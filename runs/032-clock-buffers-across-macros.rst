Run 032: tree buffers moved to their sinks' side of a macro, judged at global route, and the router's detour
===========================================================================================================

Run 031 again with commit 5cb6172, which adds ``flow/clock_place.tcl`` to the tree stage: after
``clock_tree_synthesis``, each tree buffer whose straight line to its sinks' centre crosses a macro moves to 1 um
past the macro's far halo on that line, leaves first. Synthesis, floorplan, grid and placement are run 031's
(unchanged keys), and ``make grt`` rebuilt the tree and global route in a worktree with ``build/`` linked to a
folder of its own, on 4 threads a stage. It stops at global route.

The step moved two buffers (``build/flow/cts.log``):

::

   clock_place: clkbuf_6_3__f_core_clk (level 7, 8 sinks) from (46.0, 63.0) to (67.7, 63.3) um, sinks' centre (71.6, 63.3) um
   clock_place: clkbuf_5_28_0_core_clk (level 6, 2 sinks) from (221.0, 83.0) to (218.9, 89.2) um, sinks' centre (217.9, 91.5) um
   cts: 2 tree buffers moved to their sinks' side of a macro

The same step, run in report-only mode on the tree databases of runs 028 and 031, lists one buffer in run 028
(``clkbuf_5_29_0_core_clk``) and the same two in run 031.

=============================================  ==========================  ==========================
Flow's own estimate                             Run 031 (8c22364)           Run 032 (5cb6172)
=============================================  ==========================  ==========================
Tree stage after repair: setup, setup TNS,      -47.4 ps, -7.60 ns,         -70.5 ps, -15.42 ns,
hold                                            +9.7 ps                     +9.7 ps
Hold buffers, cts and cts_scan                  9,863 and 347               10,056 and 326
core_clk at the registers after the leaf        407.9 ps, 74.5 ps           407.9 ps, 77.2 ps
buffers, SS: mean, spread
core_clk at global route, SS: mean, spread      418.3 ps, 181.1 ps          435.9 ps, 168.7 ps
(latest)                                        (548.7 ps)                  (547.7 ps)
Global route before repair: setup, hold         -309.5 ps, -110.0 ps        -436.6 ps, -83.0 ps
After the first round and reroute               -562.5 ps, -97.7 ps         -259.8 ps, -69.7 ps
Hold cells, first and second round              2,563 and 434               1,532 and 868
After the second round: setup, hold             -154.5 ps, -73.9 ps         -104.4 ps, -9.1 ps
Setup TNS and hold TNS after the second round   -63.5 ns, -6.6 ns           -18.4 ns, -0.01 ns
Slew and capacitance misses at 20% margin       560                         440
Design area                                     34,073 um2                  34,003 um2
=============================================  ==========================  ==========================

Moving the buffer did not bring the branch in. The latest registers were again
``u_match/u_posted/macro_wdata_q*``, and the hold path to ``macro_wdata_q[91]`` at SS on global-route parasitics
(a probe session that routed run 032's ``cts.odb`` globally with the stage's settings) shows where the time went:

::

   48.2   20.8   31.9  326.5 ^ clkbuf_5_1_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
         269.1   89.7  416.1 ^ clkbuf_6_3__f_core_clk/A (BUFx16f_ASAP7_75t_L)
   27.7   39.7   59.3  475.4 ^ clkbuf_6_3__f_core_clk/Y (BUFx16f_ASAP7_75t_L)

The net into the moved buffer, ``clknet_5_1_0_core_clk``, has three pins within a box of 31.9 um: its driver at
(44.3, 60.2) um, ``clkbuf_6_2`` at (40.3, 57.5) west of posted bank 0 and the moved ``clkbuf_6_3`` at (67.1,
62.6) east of it. Its guides run 202.4 um: west on M4 to x = 3 um, north to y = 98 um, east on M4 above the
macro's north end, and back down over the macro on M5 to M7. The crossing now sits on the buffer's input instead
of its output, and costs 89.7 ps of wire delay. The guides use no M6 between x = 45 and 58 um, where the gcells'
M6 usage at y = 57 to 63 um reads 5 to 7 of 9 tracks; the router took M4 and M5 steps instead. This is the same
kind of detour that made run 031's branch late.

Probes of the global router on run 032's tree database (each a session of its own on 4 threads, the stage's
layer reserves, clock nets listed when their guides run more than twice their pins' box plus 20 um):

=============================================  ==========================  ===================================
Global route variant                            core_clk at SS: mean,       Clock nets detoured
                                                spread (latest)
=============================================  ==========================  ===================================
As the stage (double spacing on levels 0-5)     435.9 ps, 168.7 ps (547.7)  2: clknet_5_1_0 (202.4 um of guides
                                                                            for 31.9 um), clknet_leaf_5 (106.0
                                                                            for 37.3)
No double spacing on any clock net              442.8 ps, 123.8 ps (503.1)  1: clknet_5_1_0 (126.5 um)
``-resistance_aware``, as the stage             404.4 ps, 82.1 ps (439.9)   none
``-resistance_aware``, no double spacing        404.5 ps, 84.4 ps (443.4)   none
=============================================  ==========================  ===================================

The global router's resistance-aware mode treats clock and double-spaced nets as resistance-aware, and takes
them onto the upper layers. With it, no clock net detours, and core_clk's spread at global route is 82.1 ps,
below run 028's 94.7 ps. Commit 87fc763 gives the flow's global routes (grt, ECO and the congestion map)
``-resistance_aware``; run 033 judges it.

Not done: detailed routing, sign-off, final database, views and own checks. The buffer move stays in the flow, so
that the leaf buffers east of the macro are driven from their own side; whether it helps on its own once the
router is resistance-aware was not measured.

Run 031: fitted wire capacitance with the platform's resistance, judged at global route
======================================================================================

Run 030 again with commit 8c22364, in which ``flow/layer_rc.tcl`` gives each layer the platform's resistance
beside its fitted capacitance and stops a stage whose layers have none. Synthesis, floorplan and grid came from
run 028 (unchanged keys), and ``make grt`` rebuilt placement, the tree and global route in a worktree, with
``build/`` linked to a folder of its own. Started at 16:43, on 4 threads a stage. It stops at global route,
because detailed routing and sign-off (about three hours) would not end inside this session.

Placement is run 030's to the figure (31,906 um2, -169.9 ps), since placement's estimates use the signal wire
value, which carried its resistance in both runs.

=============================================  ==========================  ==========================
Flow's own estimate                             Run 028 (c1b513c)           Run 031 (8c22364)
=============================================  ==========================  ==========================
Tree stage after repair, setup and hold         -3.4 ps, +0.3 ps            -47.4 ps, +9.7 ps
Hold buffers, cts and cts_scan                  11,312 and 525              9,863 and 347
core_clk at the registers after the leaf        385.9 ps, 79.7 ps           407.9 ps, 74.5 ps
buffers, SS: mean, spread
core_clk at global route, SS: mean, spread      414.7 ps, 94.7 ps           418.3 ps, 181.1 ps
(latest)                                        (457.2 ps)                  (548.7 ps)
Global route before repair: setup, hold         -210.2 ps, -19.4 ps         -309.5 ps, -110.0 ps
Setup TNS and hold TNS before repair            -64.6 ns, -0.23 ns          -119.7 ns, -20.4 ns
Slew and capacitance misses at 20% margin       917                         1,103
First round's setup repair, last figure         -28.0 ps                    -40.5 ps
After the first round and reroute                -94.1 ps, +7.6 ps           -562.5 ps, -97.7 ps
Hold repair, first and second round (grt.tcl's   590 and 16 (RSZ-0032)       2,563 cells (RSZ-0032: 470)
count of added cells)                                                        and 434 (RSZ-0032)
After the second round: setup, hold              -27.9 ps, +10.0 ps          -154.5 ps, -73.9 ps
Setup TNS and hold TNS after the second round    -0.51 ns, 0                 -63.5 ns, -6.6 ns
Slew and capacitance misses at 20% margin        132                         560
Design area                                      33,573 um2                  34,073 um2
=============================================  ==========================  ==========================

With the fitted capacitance and the platform's resistance, the estimate at global route moves towards what the
extraction read in runs 028 and 030, and the repair now works against it. The tree is where the run loses. At
the tree stage the registers' spread is 74.5 ps, but at global route the latest register arrives at 548.7 ps
and the spread doubles. The hold misses sit at ``u_match/u_posted/macro_wdata_q`` and their neighbours, the
registers that run 030's extraction showed about 190 ps late. In run 030's routed database that branch is
``clknet_6_3__leaf_core_clk``. Its driver, ``clkbuf_6_3__f_core_clk``, stands at (44, 63) um, west of the posted
bank 0 macro (x = 47.7 to 64.4 um, 84 um tall, M1 to M4 obstructed), and all eight of its leaf buffers stand at
x = 68 to 73 um in the channel east of the macro. The net carries 39.7 fF of wire and costs about 150 ps at SS.
In run 028 the same buffer drove four leaves on its own side and three across, with 15.9 fF of wire (both
read from the route stage's SPEF):

===============================  ==========================  ==========================
clknet_6_3__leaf_core_clk        Run 028                     Run 030
===============================  ==========================  ==========================
Driver                           (41, 72) um                 (45, 63) um
Leaf buffers west, east of PR0   4 and 3 (and one load)      0 and 8
Wire capacitance                 15.9 fF                     39.7 fF
===============================  ==========================  ==========================

Why the buffer stands west of the macro was not traced; its sinks' centre, about (71, 63) um, lies in the east
channel, so the tree builder's own branch point or the legalization of the buffer off the macro is the likely
cause. The placement estimate of the tree stage does not see the crossing. A step after the tree that moves each
such buffer to its sinks' side of the macro is the next change for the clock row.

The stage ended at 18:52 with no overflow (37.99% of the resources used before repair). Its end, from
``build/flow/grt.log``:

::

   eco: grt_after
   worst slack max -154.5
   tns max -63524.0
   worst slack min -73.9
   tns min -6566.3
   u_match/u_unexp/u_queue/g_slot[2].u_gate/u_icg_clone3/ENA (ICGx2_ASAP7_75t_L) 1490.91 1645.42 -154.51 (VIOLATED)
   u_match/u_posted/macro_wdata_q[31]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  391.34  317.43  -73.92 (VIOLATED)   (fast)
   eco: 560 slew and capacitance violations
   Design area 34073 um2 60% utilization.

Hold repair could not mend the late branch (RSZ-0064). After its buffers, their legalization and the reroute,
setup read -562.5 ps, against the first round's -40.5 ps, and the second round brought it back to -154.5 ps. The
run is not routed. It does not show whether the fitted capacitance narrows the 84 ps between global route and
the extraction, since the tree it repairs is not the release's. The next run needs the misplaced tree buffer
moved first; only then can the capacitance change be judged on its own.

Not done: detailed routing, sign-off, final database, views and own checks.

Congestion map of ``grt.odb``, routed globally again with the stage's layer reserves (``make congestion-map``,
38.73% of the resources used, no overflow): ``runs/img/congestion_031.png``. The macros read full because their
obstructions count as used, and the signal rows between the two macro rows are the busiest region.

Run 030: fitted wire capacitance with the resistance lost, and clock gate clones sized by their registers
=========================================================================================================

Two changes on release 1.0's flow, each aimed at a cause that runs 028 and 029 found:

- Every stage from placement on sources ``flow/layer_rc.tcl`` after the platform's ``setRC.tcl`` (679ed9a). Its
  layer capacitances are fitted to run 025's extraction (5 to 43% above the platform's values), and its signal
  wire estimate for placement and for repair's buffering is their mean weighted by use, 0.200 fF/um against
  the platform's 0.173. Run 028 lost 84 ps of setup between global route and the extraction, and left 532 pins
  over the slew limit, which was traced to these low loads.
- Clock gate clones are sized by their registers, ICGx2 up to four, ICGx4 up to eight and ICGx5 up to 16
  (a350a92). Run 028's clock slew miss (78.4 ps at TT on 170 pins) sat behind 23 ICGx2 clones of eight
  registers over about 24 x 15 um, while ICGx3 on up to 16 registers read at most 55.9 ps. A probe on run 028's
  final database with sign-off's TT SPEF listed every gate's registers, spread and worst clock slew. The larger
  gates have the same clock pin capacitance (2.27 fF) and 10 to 16% more area than ICGx2.

Synthesis, floorplan and grid were taken from run 028, whose inputs are unchanged (their keys matched), and
``make route`` rebuilt placement, the tree, global and detailed routing in a worktree at a350a92, with
``build/`` linked to a folder of its own. Started at 13:47, routed at 16:36.

The run failed, and its cause is a defect of the first change: ``set_layer_rc`` given only ``-capacitance``
sets the layer's resistance to zero, in the estimator and in the database's layers. Every stage from placement
on therefore estimated wires on M2 to M7 without resistance, and the tree builder, which takes the clock wire
estimate from M5, balanced the clock tree without it. Global route read setup met, and the extraction read
-183.0 ps of setup and -101.1 ps of hold. The probe of run 029, which moved the global-route estimate from
-131.3 to -332.7 ps with the fitted values, had the same defect. Commit 8c22364 writes the platform's
resistance beside each fitted capacitance and stops a stage whose layers have none; run 031 repeats the run
with it.

Stages
------

=========================  ==============  ==================================================================
Stage                      Ended           Figures
=========================  ==============  ==================================================================
Placement                  14:04           setup -169.9 ps on placement parasitics (run 028: -128.3 ps);
                                           31,906 um2
Tree (cts, cts_scan)       14:33           setup -68.9 ps, hold +11.7 ps on placement parasitics (run 028:
                                           -3.4 and +0.3 ps); 8,168 and 198 hold buffers (11,312 and 525);
                                           725 leaf register groups, 955 gate clones
Global route               15:03           setup +3.1 ps, hold +10.0 ps; 406 hold buffers; no overflow,
                                           38.01% of the resources used; 33,575 um2
Detailed route             16:36           1 violation after 30 passes, 76 minutes on 12 threads, peak 47.8 GB;
                                           extraction: setup -183.0 ps, hold -101.1 ps
=========================  ==============  ==================================================================

The placement and the tree read worse on the higher capacitance. The tree stage's setup repair stopped at -70.6 ps on the clock gate clone
``u_get/g_entry[144].u_gate/u_icg_clone1`` (its enable), which global route then repaired. At global route the
picture changed:

=============================================  ==========================  ==========================
Global route, flow's own estimate               Run 028 (c1b513c)           Run 030 (a350a92)
=============================================  ==========================  ==========================
core_clk at the registers, SS: mean, spread    414.7 ps, 94.7 ps           375.0 ps, 84.1 ps
Setup before repair, TNS                       -210.2 ps, -64.6 ns         -158.1 ps, -2.5 ns
Hold before repair                             -19.4 ps                    -23.4 ps
Slew and capacitance misses at 20% margin      917                         661
After the first round and reroute              -94.1 ps, +7.6 ps           -39.3 ps, +8.7 ps
Hold buffers, first and second round           590 and 16                  406 and 2
After the second round                         -27.9 ps, +10.0 ps          +3.1 ps, +10.0 ps
Setup TNS after the second round               -0.51 ns                    0
Slew and capacitance misses at 20% margin      132                         110
Design area                                    33,573 um2                  33,575 um2
=============================================  ==========================  ==========================

Without wire resistance, these figures are not comparable with run 028's, and the gain at global route is
not real.

Detailed route and extraction
-----------------------------

::

   [INFO DRT-0199]   Number of violations = 67089.      (pass 0)
   [INFO DRT-0199]   Number of violations = 15610.      (pass 1)
   [INFO DRT-0199]   Number of violations = 13960.      (pass 2)
   [INFO DRT-0199]   Number of violations = 814.
   [INFO DRT-0199]   Number of violations = 101.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.      (and in each pass up to the 30th)
   [INFO DRT-0267] cpu time = 13:29:18, elapsed time = 01:15:56, memory = 39837.19 (MB), peak = 47783.65 (MB)

   violation type: Metal Spacing
        srcs: inst:u_get\/u_pg_wide\/u_macro net:net11185
        bbox = (270.1620, 73.5120) - (270.1750, 73.5300) on Layer M2

   eco: route
   worst slack max -183.0
   tns max -92422.2
   worst slack min -101.1
   tns min -19749.1
   u_match/u_unexp/uk_addr_q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1529.83 1712.85 -183.03 (VIOLATED)
   u_match/u_posted/macro_wdata_q[73]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  381.74  280.63 -101.11 (VIOLATED)   (fast)
   eco: 537 slew and capacitance violations

The worst hold path shows the tree built without resistance. The capture register sits behind
``clkbuf_leaf_38_core_clk``, whose input net from ``clkbuf_6_3__f_core_clk`` carries 57.7 fF and costs about
150 ps at SS, so that branch arrives at 527 ps against 336 ps at the launching register:

::

     8   57.7   16.9   25.1  314.9 ^ clkbuf_6_3__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
     6   12.8   30.4  179.6  494.5 ^ clkbuf_leaf_38_core_clk/Y (BUFx16f_ASAP7_75t_L)
    10    6.5   24.7   32.4  526.9 ^ clock_match_35020282/Y (BUFx4f_ASAP7_75t_L)

The worst setup path has the same signature on signal nets, for example 171.5 ps into
``_118449_`` from ``place10349`` (41.2 fF), which repair sized for a wire without resistance.

One routing violation stayed through 22 passes: an M2 spacing between a wire of ``net11185`` and the edge of
the ``u_get/u_pg_wide`` macro. No earlier run left one, and the next routed run will show whether it recurs.

Clock gate clones
-----------------

The second change is judged on the routed database alone, since the slew behind a gate depends on the gate and
its own registers, not on the tree above it. The route stage's SPEF, read at TT (the same extraction that
sign-off reads: on run 028's database the same probe gives sign-off's 78.4 ps on 170 pins):

=================  ======  ===========  ==========================  ==========================
Gate               Gates   Registers    Run 028, median and worst   Run 030, median and worst
=================  ======  ===========  ==========================  ==========================
ICGx2              2,182   1 to 4       9.1 and 78.4 ps (2,350      9.0 and 49.9 ps
                                        gates of 1 to 8)
ICGx3              none    n/a          38.0 and 55.9 ps (529)      n/a
ICGx4              220     5 to 8       n/a                         25.2 and 46.4 ps
ICGx5              536     9 to 16      n/a                         27.2 and 49.9 ps
=================  ======  ===========  ==========================  ==========================

The worst register clock pin reads 54.2 ps at TT (``u_match/m5_q[215]``, behind a leaf buffer), and none is over
60 ps, against 170 in run 028.

Not done
--------

Sign-off, final database, views and own checks were not run on this database.

Pictures of the routed database: ``runs/img/clock_tree_030.png`` and ``runs/img/routed_030.png``
(``make layout-views LAYOUT_SOURCE=... LAYOUT_TAG=_030``).

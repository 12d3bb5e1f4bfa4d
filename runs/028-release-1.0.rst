Run 028: release 1.0, the whole flow and sign-off from a clean checkout
=======================================================================

``make signoff`` in the project's checkout at commit c1b513c, with no change in the working tree and ``build/``
linked to an empty folder, so that every stage from synthesis on was built again. The flow is that of run 025
with the leaf register groups split at 12 registers or 30 um (0007a5a, run 027). ``signoff run --release`` ran
beside the sign-off of ``make signoff`` on the same final database, with its own output folder. Started at 08:29,
on 15 cores and 47 GB.

Stages
------

=========================  ==============  ==================================================================
Stage                      Ended           Figures
=========================  ==============  ==================================================================
Synthesis                  08:31:47        see the cells row of the README
Floorplan and grid         08:32:16
Placement                  08:49:13
Tree (cts, cts_scan)       09:10:02        setup -3.4 ps, hold +0.3 ps on placement parasitics; 11,312 and 525
                                           hold buffers; 729 leaf register groups
Global route               10:00:23        setup -27.9 ps (TNS -0.51 ns), hold +10.0 ps; 606 hold buffers; no
                                           overflow, 38.06% of the resources used
Detailed route             11:28:40        0 violations after 8 passes, 84 minutes on 12 threads, peak 47.8 GB;
                                           extraction: setup -111.7 ps, hold -8.2 ps
Final database and GDS     11:33:34        654,001 fill cells
Sign-off (make signoff)    12:54           SIGNOFF OPEN, 25 checks pass, 80 minutes on 12 jobs beside the release
                                           run and the views
Release bars               13:11           SIGNOFF FAIL, 26 checks pass, 98 minutes on 4 jobs
=========================  ==============  ==================================================================

The tree is run 027's to the figure, since its inputs are the same. At global route, the split leaves change
what the repair meets:

=============================================  ==========================  ==========================
Global route, flow's own estimate               Run 025 (063468a)           Run 028 (c1b513c)
=============================================  ==========================  ==========================
core_clk at the registers, SS: mean, spread    410.0 ps, 121.2 ps          414.7 ps, 94.7 ps
Setup, hold before repair                      -129.3 ps, -32.3 ps         -210.2 ps, -19.4 ps
After the first round and reroute              -119.0 ps, -22.1 ps         -94.1 ps, +7.6 ps
Hold buffers, first and second round           2,254 and 199               590 and 16
After the second round                         -46.7 ps, +3.3 ps           -27.9 ps, +10.0 ps
Setup TNS after the second round               -4.7 ns                     -0.51 ns
Design area                                    33,655 um2                  33,573 um2
=============================================  ==========================  ==========================

With the leaves split, the first hold repair needs a quarter of the buffers, their legalization costs less
setup, and the stage ends 18.8 ps closer on setup with more hold margin.

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 62052.      (pass 0)
   [INFO DRT-0199]   Number of violations = 14856.      (pass 1)
   [INFO DRT-0199]   Number of violations = 12808.      (pass 2)
   [INFO DRT-0199]   Number of violations = 612.
   [INFO DRT-0199]   Number of violations = 65.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:53:06, elapsed time = 01:24:25, memory = 39453.96 (MB), peak = 47817.41 (MB)
   Total wire length = 1692988 um.
   Total number of vias = 1615866.

The router's memory followed run 025's profile (31 GB four minutes into pass 0, 43.2 GB at its end, 47.8 GB at
the peak in pass 1, about 1 GB in swap). Timing on the extracted wires, read back at both corners:

::

   eco: route
   worst slack max -111.7
   tns max -40240.6
   worst slack min -8.2
   tns min -64.9
   u_counter/c2_counter_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1538.64 1650.37 -111.73 (VIOLATED)
   u_match/u_unexp/uk_addr_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1535.09 1632.63  -97.55 (VIOLATED)
   u_regs/wdata_q[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  293.36  285.18   -8.18 (VIOLATED)      (fast corner)
   eco: 537 slew and capacitance violations

The routed wires cost 83.8 ps of setup against global route, as in run 025 (84 ps); run 029 traces that loss to
the global router's estimate, whose layer capacitances lie about 18% below the extraction's.

Sign-off
--------

``make signoff`` ran ``signoff run --record`` on 12 jobs, with ``make views`` beside it, then the project's own
checks. ``signoff run --release -j 4 --out build/signoff_release`` started a minute after it on the same final
database.

::

   OPEN  electrical   10 of 19 items passed, 1968 s
           fail slew/func/SS: 532 pins over; worst place14032/A 0.6383 ns (at most 0.32), place12674/A 0.6267 ns (at most 0.32)
           fail slew/func/TT: 158 pins over; worst place14032/A 0.6096 ns (at most 0.32), place12674/A 0.5839 ns (at most 0.32)
           fail slew/func/FF: 161 pins over; worst place14032/A 0.5961 ns (at most 0.32), place14033/A 0.5689 ns (at most 0.32)
   OPEN  slack        61 of 66 items passed, 1976 s
           fail setup/func/SS: -0.11173 ns (at least 0), u_counter/free_index[3]$_DFFE_PP_/QN to u_counter/c2_counter_q[3]$_DFF_P_/D; 1604 of 46128 endpoints miss, by 30.36 ns in all
           fail hold/func/FF: -0.008184 ns (at least 0), u_cfg/req_wdata[28]$_DFFE_PP_/QN to u_regs/wdata_q[28]$_DFFE_PP_/D; 23 of 46126 endpoints miss, by 0.0609 ns in all
   PASS  ir           2 of 2 items passed, 2016 s
   OPEN  clocks       18 of 21 items passed, 3979 s
           fail slew/func/TT: 78.375 ps (at most 60), u_regs/g_trigger[12].descriptor[11]$_SDFF_PN0_/CLK; 170 of 20816 pins over
   SIGNOFF OPEN waitara_rme (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(The slew and clock items repeat for scan_shift and mbist with the same figures; setup fails in mbist as in func,
and hold at FF in mbist and scan_shift too, on 24 endpoints in scan_shift.) Every failure is on its pending row, so the verdict is OPEN, not FAIL; no pending row was left
without a failure under it.

========================================  ========================  ========================  ========================
Sign-off, whole run                       Run 019 (7743c3b)         Run 025 (36655f9)         Run 028 (c1b513c)
========================================  ========================  ========================  ========================
Verdict                                   FAIL                      FAIL (1)                  OPEN
Setup WNS at SS, func and mbist (ps)      -258.9                    -130.8                    -111.7
Setup endpoints missing, TNS (ns)         1,513, 45.93              1,752, 60.51              1,604, 30.36
Setup at TT and FF (ps)                   +107.5, +166.5            +113.4, +205.8            +136.4, +228.6
Hold WNS at SS, TT, FF (ps)               -145.3, -134.1, -128.8    +21.0, +11.6, -13.6       +10.5, +5.1, -8.2
Hold endpoints missing at FF              1,731                     36                        23
Slew misses at SS, TT, FF (pins)          2,502, 704, 624           711, 150, 136             532, 158, 161
Capacitance misses (pins)                 9 to 10                   1                         0
Clock slew at TT (ps, pins over 60)       341.2, 41                 140.9, 253                78.4, 170
Static IR drop, VDD and VSS               3.42%, 3.16% (2)          2.30%, 2.08%              2.30%, 2.08%
Power (mW)                                126.9 (2)                 128.8                     129.3
Utilization after routing                 n/a                       59.5%                     59.4%
DRC, LVS, routing                         pass                      pass                      pass
========================================  ========================  ========================  ========================

(1) Only on an obsolete pending row (ir). (2) Run 019's workload was the bench run without the virus mix.

The worst clock slew now sits behind a clock gate clone: ``u_regs/g_trigger[12].u_gate/u_icg_clone2``, an ICGx2
that drives 8 registers over 23.8 x 14.6 um (read on the final database). The clones were sized by register
count, not by spread.

Own checks
----------

::

   SCAN-SIM FAIL: the chains do not trace from scan_in to scan_out
   SLVT-SHARE PASS: 6.85% is at most 35%
   UTILIZATION FAIL: 55.07% is not within 1 point of 54%
   clock-tree: slow: core_clk 20647 registers, 16 macro pins, arrival min 345.4 mean 407.9 max 464.3 ps, skew 118.9 ps
   clock-tree: slow: cfg_clk 169 registers, 0 macro pins, arrival min 339.9 mean 360.9 max 364.9 ps, skew 25.0 ps
   clock-tree: slow: mean insertion difference 47.0 ps
   clock-tree: fast: core_clk 20647 registers, 16 macro pins, arrival min 214.2 mean 255.9 max 288.2 ps, skew 74.0 ps
   CLOCK-TREE FAIL: slow session status 1, fast session status 0
   RESET-X PASS

The scan shift simulation did not start: ``scripts/scan_chains.py trace`` got no Liberty file, because commit
a057957 moved the list into ``scripts/cell_models.sh``, which runs in a shell of its own. The check had passed
on run 025 (36655f9), before that commit, and nothing in CI runs it. Commit 06f2cc6 writes the list to the work
folder; with it, ``make -o final scan-sim`` on the release netlist passes, and its ``--mutate
link`` case still fails:

::

   scan-sim: 20810 scan flops, 20810 on the chains, 6 flops without scan
   scan-sim: shifting 922 cycles, longest chain 666
   SCAN-SIM PASS: 32 chains shifted 922 cycles
   scan-sim: ERROR scan flop u_get_out/m_tdata[38]$_DFFE_PP_ is on no chain      (--mutate link)
   SCAN-SIM FAIL: the chains do not trace from scan_in to scan_out

Utilization is the listed miss of the RTL change (55.07% at the floorplan). The clock tree misses both targets
at SS (118.9 ps of skew, 464.3 ps of insertion), its best figures so far.

Beside the sign-off, on the release's final netlist and database: ``make bist-sim`` passed all 14 memories
(zero delay, 160 s), ``make layout-views LAYOUT_TAG=_028`` drew the pictures below, ``make virus-activity``
wrote the virus run's SAIF (1,000 s, 122,863 net bits, 39.8% with activity), and ``make ir-report
IR_RUN=028 IR_COMMIT=c1b513c`` regenerated doc/ir_report.rst and both rails' maps from this sign-off. On the
views that ``make signoff`` wrote, ``make check-views`` passed (969 ports agree in the netlist, LEF, three Liberty
models, SPEF, pin order and pin table; the three mode SDCs stand alone), and ``make pin-order`` wrote
doc/pin_order.rst again without a change.

.. image:: img/routed_028.png

.. image:: img/clock_tree_028.png

.. image:: img/units_028.png

.. image:: img/power_grid_028.png

Release bars
------------

``signoff run --release`` on 4 jobs, from 11:34 to 13:11 (98 minutes), beside ``make signoff``'s run:

::

   FAIL  electrical   10 of 19 items passed, 3106 s
   FAIL  slack        61 of 66 items passed, 3116 s
   FAIL  clocks       18 of 21 items passed, 5119 s
   PASS  routing      5 of 5 items passed, 5809 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF FAIL waitara_rme (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open item fails, so the three pending items fail with the figures of ``make
signoff``'s run. The record check compares the run's main figures with runs/signoff.csv, which ``make signoff``
had just written from the same database, and all 32 lie within 2%. Release 1.0 is therefore made and not signed
off: its GDS, netlist, SPEF, views, pin order, IR report, BIST result and virus activity are those of this run,
and its open items are the pending rows for slack, clocks, electrical, the clock-tree targets and utilization.

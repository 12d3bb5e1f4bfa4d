Run 025: macro clock pins on the leaf, and a second repair round at global route
================================================================================

``make signoff`` at commits 063468a (tree and global route) and 36655f9 (the views beside sign-off) in run 023's
worktree. Synthesis, floorplan and placement were not rebuilt, because their inputs are unchanged since run 023,
so the tree starts from run 023's ``placed.odb``. Two changes follow from reading run 024:

- The leaf buffers of run 024 took the macros' clock pins with the leaf's registers. On run 024's database the
  pin of ``u_match/u_unexp/g_bank[0].u_ud_wide/u_macro`` sat behind a BUFx4f with 25 loads, 70 ps after the
  leaf at 130 ps of slew, at the start of the worst read path (placement parasitics, -41.5 ps into a clock gate
  of ``u_get``). ``buffer_direct_registers`` now leaves macro pins on the leaf.
- In run 024 the global-route stage's setup repair ended at -11.7 ps in its own view, and the hold repair, the
  legalization of its buffers (up to 20.8 um of displacement) and the reroute of the moved nets took the worst
  path to -124.2 ps. The stage now repairs setup and then hold a second time after that reroute, and reroutes
  again.

Tree
----

::

   clock_balance: after the tree core_clk: 20661 pins, slow arrival min 321.0 p2 334.7 mean 377.2 p98 415.3 max 421.7, spread 100.7 ps
   cts: 391 leaf register groups buffered
   clock_balance: after the leaf buffers core_clk: 20661 pins, slow arrival min 342.0 p2 365.6 mean 389.1 p98 414.9 max 421.7, spread 79.7 ps
   cts: macro        16 pins, slow arrival min 343.6 mean 369.4 max 403.3 ps
   cts: 11028 hold buffers
   cts_scan: 520 hold buffers

=============================================  ==========  ==========  ==========  ==========
core_clk, slow corner, placement parasitics    Spread      Latest      Macro mean  Hold bufs
=============================================  ==========  ==========  ==========  ==========
Run 024, with the leaf buffers                 117.1       459.0       419.7       12,796
Run 025, macro pins on the leaf                79.7        421.7       369.4       11,548
=============================================  ==========  ==========  ==========  ==========

With the macros back on their leaves the latest pin is a register again, and the spread after the tree falls
from 117.1 to 79.7 ps. After the tree's repair, setup is -4.3 ps (run 024: -38.4 ps) and hold +0.3 ps on
placement parasitics.

Global route
------------

::

   clock_balance: global route core_clk: 20661 pins, slow arrival min 352.3 p2 376.4 mean 410.0 p98 455.2 max 473.5, spread 121.2 ps
   eco: grt_before        worst slack max -129.3, tns max -33425.4, worst slack min -32.3, tns min -6509.4
   grt: 2254 hold buffers
   max displacement           21.2 u
   eco: grt_rerouted      worst slack max -119.0, tns max -72683.5, worst slack min -22.1, tns min -290.2
   [INFO RSZ-0032] Inserted 199 hold buffers.
   max displacement           16.0 u
   eco: grt_after         worst slack max -46.7, tns max -4688.2, worst slack min 3.3, tns min 0.0
   eco: 299 slew and capacitance violations

=============================================  ===============  ===============
After the global-route stage                   Run 024          Run 025
=============================================  ===============  ===============
Setup WNS (ps), TNS (ns), slow corner          -124.2, -21.2    -46.7, -4.7
Hold WNS (ps), fast corner                     +5.9             +3.3
Overflow                                       0                0
Slew and capacitance misses (flow margin)      178              299
Design area (um2)                              33,577           33,655
=============================================  ===============  ===============

On global-route parasitics the tree is longer and wider than on placement parasitics (mean 410.0 ps, spread
121.2 ps), so the skew and insertion targets stay open. The first repair round repeats run 024: its setup repair
ends near zero in its own view, and after the hold buffers are legalized and their nets rerouted, setup reads
-119.0 ps. The second round starts from there, needs only 199 hold buffers, moves cells by 232.5 um in all
against 5,978.3 um in the first, and leaves setup at -46.7 ps with hold met. The worst endpoint is now
``u_match/u_unexp/ud_wide_wdata_q[1]``. Global routing has no overflow (38.0% of the resources used, M3 at 53.0%).

Detailed route
--------------

The router reached no violation after 13 of its 30 allowed passes, in 82 minutes on 12 threads:

::

   [INFO DRT-0199]   Number of violations = 64336.      (pass 0)
   [INFO DRT-0199]   Number of violations = 15442.      (pass 1)
   [INFO DRT-0199]   Number of violations = 13263.      (pass 2)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:13:02, elapsed time = 01:21:59, memory = 39794.79 (MB), peak = 47431.63 (MB)

The router's own memory lines give its profile by step. Pin access, guides and
track assignment end at 4.5 GB. Memory then grows with the share of pass 0 done, not with the thread count:
16.6 GB at 10%, 32.8 GB at 30%, 43.5 GB at the end of pass 0, and a peak of 47.4 GB in pass 1. Run 022's probes
read 15.0 GB at 4 threads and 16.0 GB at 8 at the same 10%. The machine swapped up to 6 GB. The cause of the
growth was not found; it is not the thread count, the guides (1,427,485, read at 2.6 GB) or the grid's shapes
(region queries of 2.8 million M1 and 4.1 million V1 shapes, read before the 4.5 GB point).

Timing on the extracted wires, read back at both corners:

::

   eco: route
   worst slack max -130.8
   tns max -72200.0
   worst slack min -13.6
   tns min -209.6
   u_match/u_unexp/u_queue/g_slot[3].u_gate/u_icg_clone5/ENA (ICGx2_ASAP7_75t_L) 1518.24 1649.01 -130.76 (VIOLATED)
   u_regs/wdata_q[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  294.89  281.29  -13.61 (VIOLATED)      (fast corner)
   eco: 722 slew and capacitance violations

The routed wires cost 84 ps of setup against global route, and the worst endpoint is a clock gate's enable,
whose check comes one tree level earlier than its registers' and carries the gate's setup time. Hold misses by
13.6 ps at FF, and 722 pins miss the flow's slew and capacitance limits (20% inside sign-off's). The timing
ECO stage exists for this, but ``make final`` does not yet read its database, so sign-off reads this routing.

Sign-off
--------

``make signoff`` then ran the whole sign-off on the final database (``signoff run --record``, 12 jobs, 70
minutes), with the hand-off views written beside it, and then the project's own checks:

::

   SIGNOFF FAIL waitara_rme (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           2 of 3 items passed, 2506 s
           fail pending/*: nothing fails under the pending row waitara_rme:ir: remove the row

The ir check fails only because its pending row from run 019 is no longer needed: both rails now meet the limit,
and the row is removed with this record. Lock was not applicable because the run was made in a worktree outside
the project's checkout, where the locked limits' source is not found; the copied limits are unchanged.

========================================  ========================  ========================
Sign-off, whole run                       Run 019 (7743c3b)         Run 025 (36655f9)
========================================  ========================  ========================
Setup WNS at SS, func and mbist (ps)      -258.9                    -130.8
Setup endpoints missing, TNS (ns)         1,513, 45.93              1,752, 60.51
Setup at TT and FF (ps)                   +107.5, +166.5            +113.4, +205.8
Hold WNS at SS, TT, FF (ps)               -145.3, -134.1, -128.8    +21.0, +11.6, -13.6
Hold endpoints missing at FF              1,731                     36
Removal in scan_shift                     -74.8 ps                  met
Slew misses at SS, TT, FF (pins)          2,502, 704, 624           711, 150, 136
Capacitance misses (pins)                 9 to 10                   1
Clock slew at TT (ps, pins over 60)       341.2, 41                 140.9, 253
Static IR drop, VDD and VSS               3.42%, 3.16% (1)          2.30%, 2.08%
Power (mW)                                126.9 (1)                 128.8
DRC, LVS, routing                         pass                      pass
========================================  ========================  ========================

(1) Run 019's workload was the bench run without the virus mix.

The setup miss is now a clock-gate enable path (``u_match/m5_q[524]`` to
``u_match/u_unexp/u_queue/g_slot[3].u_gate/u_icg_clone5/ENA``), and the flow's own extraction after routing read
exactly sign-off's -130.8 and -13.6 ps. At 1.25 times the virus power the drop derived by linear scaling is 2.87%
on VDD and 2.60% on VSS, within 3% (doc/ir_report.rst, generated from this run). The worst drop is still at the
register-file macros' supply terminals, which now have their own straps.

The clock slew misses come from the leaf buffers: the worst pin (``u_match/u_unexp/lookup_handle[16]``) is one of
24 registers that a single BUFx4f drives over 58.8 x 10.8 um. The next tree attempt sizes or splits those
buffers by their group's span.

Own checks
----------

::

   SCAN-SIM PASS: 32 chains shifted 922 cycles
   SLVT-SHARE PASS: 6.94% is at most 35%
   UTILIZATION FAIL: 55.07% is not within 1 point of 54%
   clock-tree: slow: core_clk 20647 registers, 16 macro pins, arrival min 335.7 mean 404.1 max 464.7 ps, skew 128.9 ps
   clock-tree: slow: cfg_clk 169 registers, 0 macro pins, arrival min 340.0 mean 361.4 max 365.3 ps, skew 25.2 ps
   clock-tree: slow: mean insertion difference 42.7 ps
   clock-tree: fast: core_clk 20647 registers, 16 macro pins, arrival min 207.6 mean 252.6 max 304.1 ps, skew 96.6 ps
   RESET-X PASS

On sign-off's SPEF the third tree attempt reads 128.9 ps of skew and 464.7 ps of insertion at SS, against 230.8
and 577.4 ps in run 019, and still misses 50 and 400 ps. The utilization miss is the listed one of the RTL
change.

Pictures from this run's final database (``make layout-views LAYOUT_TAG=_025``):

.. image:: img/routed_025.png

.. image:: img/clock_tree_025.png

.. image:: img/units_025.png

.. image:: img/power_grid_025.png

Not run: the timing ECO on this database was started as run 026, and ``make final`` does not read it.

Run 019: the whole flow from an empty build folder, and the first whole sign-off run
====================================================================================

``make route``, ``make final views`` and then ``make signoff SIGNOFF_JOBS=12`` on commit 7743c3b, on a machine
whose build folder was empty: every stage from synthesis to the GDS was rebuilt from committed files. The flow
is deterministic at its pinned thread counts: placement, the tree, global route and detailed route gave the
same figures as runs 010, 011 and 017, and the layout picture of the final database is byte for byte the one of
run 017 (``img/route_017.png``).

Stage times
-----------

=====================  ==========  ==============================================================
Stage                  Minutes     Result
=====================  ==========  ==============================================================
synth                  3           98,444 cells
floorplan and pdn      1           core 336.258 x 168.210 um
place                  15          setup -12.56 ps (placement parasitics, ideal clocks)
cts                    22          10,502 hold buffers; setup -2.3 ps, hold -59.1 ps; 33,766 um2
grt                    28          no overflow; -155.8 ps setup, -156.1 ps hold after repair
route                  125         detailed route 1 h 59 min on 8 threads, 0 violations after pass 9
final and views        6           fill, GDS (244 MB), LEF, netlist, Liberty and SPEF per corner
signoff                90          every check, 12 jobs
=====================  ==========  ==============================================================

Detailed routing went through the same passes as run 017 (66,351, 16,604, 14,560, 1,007, 132, 56, 43, ..., 25
and 0 markers) with a peak of 47.6 GB on this 47 GB machine; a 24 GB swap file was in use.

The timing that ``flow/route.tcl`` prints after its own extraction (setup +175.2 ps, hold -151.8 ps) is not
sign-off's: that extraction does not reach the slow corner's delay calculation. The ECO stage now writes the
extracted SPEF and reads it back at each corner.

Congestion after global route (``make congestion-map CONGESTION_PNG=runs/img/congestion_019.png``, which routes
``grt.odb`` globally again with the grt stage's layer reserves):
no overflow; usage M2 36.9%, M3 52.0%, M4 35.9%, M5 40.5%, M6 32.8%, M7 22.3%, 37.41% in all, 1,908,912 um.

.. image:: img/congestion_019.png

Sign-off verdict
----------------

::

   SIGNOFF FAIL waitara_rme (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, crossings,
   placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, record; open: ir, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Each of the sixteen failed checks failed only on its pending row ("nothing fails under the pending row: remove
the row"): their items all pass on this database, and their rows are removed from signoff/pending. The four
open checks fail on measured figures, now written in their pending rows:

======================  ====================================================================================
Check                   Run 019
======================  ====================================================================================
slack, setup            -258.9 ps at SS in func and mbist, 1,513 of 43,912 endpoints, 45.93 ns in all;
                        met at TT (+107.5 ps) and FF (+166.5 ps); scan_shift met (+1,437 ps at SS)
slack, hold             -145.3 ps SS, -134.1 ps TT, -128.8 ps FF in every mode; 646, 1,119 and 1,731 endpoints
slack, removal          scan_shift only: -74.8 ps SS, -55.8 TT, -39.4 FF, cfg_rst_n to u_cfg_reset (6 pins)
clocks                  clock slew 341.2 ps at TT against 60 on 41 pins; port skew passes in every mode
electrical              slew over 0.32 ns on 2,502 pins (SS), 704 (TT), 624 (FF); capacitance on 9 to 10
                        pins; 14 port nets without a buffer (scan_in)
ir                      3.42% on VDD, 3.16% on VSS, against 2.4% (at the test=workload power, not the virus mix)
======================  ====================================================================================

Figures: power 126.9 mW on the workload at TT (macros 86.2 mW, clock 14.6 mW, leakage 2.1 mW); 119,194 placed
cells, 59.9% utilization; 1,663,083 um of wire and 1,623,133 vias; 0 DRC markers in the judged rules (the deck
ran on 126 of 630 windows); LVS traced 119,877 nets with no open and no short; coverage 99.9% of lines and 99.5%
of branches; mutants 26 of 30 (19 of 20 in control).

Worst paths
-----------

=========== ====== ========= =========================================================================
Mode        Corner Slack ps  Path
=========== ====== ========= =========================================================================
func        SS     -258.9    setup, u_match/u_posted/u_queue/g_slot[2].index_q[6] to u_match/u_posted/lookup_hit[3]
func        TT     +107.5    setup, get_tready to u_get_out/m_tdata[68]
func        FF     +166.5    setup, get_tready to u_get_out/m_tdata[23]
func        SS     -145.3    hold, u_match/m6_q[222] to u_match/u_posted/u_queue/g_slot[3].word_q[47] SI
func        TT     -134.1    hold, the same path
func        FF     -128.8    hold, the same path
scan_shift  SS     +1,437.2  output setup, core_rst_n to rts_tready; register setup +4,751 ps
scan_shift  SS     -74.8     removal, cfg_rst_n to u_cfg_reset/stage2 RESETN
scan_shift  SS     -145.3    hold, the same path as in func
mbist       SS     -258.9    setup, the same path as in func
mbist       FF     -128.8    hold, the same path as in func
=========== ====== ========= =========================================================================

The worst setup path is the posted queue's lookup: an ``AOI221x1`` drives 29.9 fF with a 0.70 ns slew and an
``INVx1`` then 19.0 fF with 0.35 ns, 551 ps for the two; both are over the slew limit and were left so by the
grt stage's repair. The launch register sits behind a gate clone of its slot and is clocked 0.503 ns after the
edge, the capture register 0.360 ns: 143 ps of skew against the path. The worst hold paths are scan shift
paths (Q to SI), where the capture register is clocked late behind a gate clone; hold repair ran on placement
parasitics in the cts stage only.

Clock trees and hold buffers
----------------------------

The cts stage added 10,502 hold buffers. ``make clock-tree`` with sign-off's SPEF (``CLOCK_SPEF_SLOW`` and
``CLOCK_SPEF_FAST``): core_clk at SS reaches 19,870 registers and 16 macro clock pins between 346.7 and 577.4
ps, 230.8 ps of skew; cfg_clk 23.5 ps of skew and 444.6 ps of insertion; the two trees' means 3.7 ps apart. At
FF, core_clk skew is 173.8 ps. With placement parasitics (the own checks in ``make signoff``) the same tree
reads 147.3 ps and 491.4 ps at SS.

The 41 clock pins over the slew limit lie behind the gate clones of ``u_match/u_posted/u_queue/g_slot[3]``. The
worst leaf (``clknet_1_0__leaf_...g_slot[3].u_gate/u_icg_clone4_gclk``, a ``BUFx12`` and 10 registers) has its
sinks within 25 x 33 um, but the final DEF gives it 210.7 um of wire on M2 to M4, reaching from 9 to 68 um in x
and 45 to 105 um in y: a detour of the detailed router, not a tree that is too wide.

IR drop
-------

Static drop at the power of the bench run test=workload (this commit predates the virus mix as the workload) from the 56 bump points of each rail: 23.9 mV (3.42%) on VDD and 22.1 mV (3.16%)
on VSS, the worst at the two ``u_counter`` register-file macros in the upper right, where the analysis puts each
macro's whole current on its supply pins. The worst standard cell drops 1.96% on VDD (place8572) and 1.83% on
VSS (u_counter/c6_word_q[37]), within the 2.4%; only the macros' terminals break the limit.
Pictures made by ``make ir-map IR_TAG=_019`` (``scripts/ir_map.py``) from sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` (worst
terminal in each 2 um bin, blue none to red the worst; grey has no terminal, such as the inside of a macro):

.. image:: img/ir_vdd_019.png

.. image:: img/ir_vss_019.png

Own checks
----------

``make own-checks`` on the final database: scan-sim passes (32 chains, 897 shift cycles, 222 s), SLVT share
9.07% (at most 35%), utilization 53.99% at the floorplan (within a point of 54%), clock-tree fails (skew and
insertion above). ``make reset-x`` passes (274 core cycles checked).

Run 041: the cell density west of posted bank 0 capped in global placement, for the RTL mends after freeze
==========================================================================================================

Run 040 took the RTL with the four mends after freeze (efb3007, 5cff684, 46b6c05, 56cd793) and the new
constraints (92fc109) to global route, which stopped on 102 overflows, 78 of them on M6 over posted bank 0's
macro (PR0). This run finds the cause in the placement, changes only flow/place.tcl (commit 3bbf499), and takes
the flow from placement on. Its RTL and constraints are run 040's.

Cause
-----

PR0 is mirrored, so its pins face east, into the channel it shares with PR1. The pocket west of it and below its
top edge (x 2.16 to 45.68 um, y 2.16 to 84.16 um) is part of the band that the specification gives to the ingress
skid buffers, the hash and the arbiter. A cell in the pocket reaches the rest of the block only over the macro,
whose obstructions leave M5 to M7, so that M6 is the one horizontal layer, or through the band above the south
row. A count on the placed databases of runs 040 and 040b (the earlier RTL with the new constraints, which routed
without overflow):

===========================================  ==============  ==============
Placed database                              run 040b        run 040
===========================================  ==============  ==============
Cells in the pocket                          9,254           10,003
Their area, share of the pocket's            1,396.6 um2,    1,523.7 um2,
                                             39.1%           42.7%
Nets with pins on both sides of PR0, and     926             998
one of them below its top edge
HPWL after detailed placement                1,350,244 um    1,488,733 um
===========================================  ==============  ==============

A trial global route of each placed database (no tree, no repair: the grt stage's layer adjustments and
``global_route -allow_congestion -congestion_iterations 10``, two threads) reproduces the difference: run 040b's
ends with 3 overflows and 1,834,871 um, run 040's with 69 and 2,025,195 um, 36 of them on M6; 35 of the 37 places
in its congestion report lie at x 40 to 60 um and y 40 to 100 um, where the grt stage of run 040 overflowed. The trial takes 13 minutes,
so it judges a placement before the tree is built.

Placement's routability mode did not help: in each of its eight routability iterations it inflated the cells by
0.00% of their area, and it ended by reverting to the least congested snapshot (GPL-0089); on run 040b's
database it did the same over 14 iterations.

Change
------

Global placement now sees a blockage over the pocket with a maximum density, and the blockage is destroyed before
the detailed placer, which reads any blockage as hard. Trials from run 040's power grid, two or three at a time
on four threads each:

======================  ==============  ==============  ==============  ==============
Pocket cap              none (run 040)  80%             60% (run 041)   55%
======================  ==============  ==============  ==============  ==============
Cells in the pocket     10,003          7,976           5,781           n/a
Share of its area       42.7%           33.5%           24.4%           n/a
Nets across PR0         998             1,000           921             n/a
Placement WNS, TNS      -245.3 ps,      -216.2 ps,      -166.6 ps,      n/a
                        -270.4 ns       -199.8 ns       -126.3 ns
HPWL                    1,488,733 um    1,434,805 um    1,446,204 um    n/a
Trial global route      69 overflows,   8 overflows,    0 overflows,    n/a
                        2,025,195 um    1,961,877 um    1,939,802 um
======================  ==============  ==============  ==============  ==============

The 55% trial kept the blockage through the detailed placer, which then failed to legalize 3,485 cells
(DPL-0036); trials at 70% and 85% with the blockage kept were stopped in the detailed placer once it had, and
the 60% and 80% trials ran with the blockage destroyed after global placement. The 60% cap is the one that lowers the nets
across PR0 below run 040b's, and the one committed.

The 60% trial took the cap from an environment variable; commit 3bbf499 writes it into the script. A placement
of that commit in a clean clone (own build folder, synthesis to the power grid copied from run 040's, which have
the same content keys) wrote a ``placed.odb`` byte for byte equal to the trial's, so this run goes on from the
trial's database with the key of the committed script.

.. image:: img/units_041.png
   :alt: Cells by unit on the placed database of run 041 (make layout-views LAYOUT_SOURCE=build/flow/placed.odb
         LAYOUT_TAG=_041)

Clock tree
----------

After the tree and its repair, the worst setup slack is -26.9 ps (TNS -0.71 ns) and hold +8.8 ps at FF, with
9,890 hold buffers and 33,906 um2 (run 040: -53.4 ps, -6.43 ns, +8.4 ps, 9,773 hold buffers, 34,026 um2). The
endpoints below zero, on the tree's database with placement's estimate, are ``scan_out`` (14, to -111.0 ps, shift
paths that the flow times in func with ``scan_en`` free), the readies ``rts_tready`` (-26.7 ps), ``cpl_tready``
(-16.8 ps) and ``rcv_tready`` (-12.1 ps), the pending-get free count ``u_get/pg_free`` (4, to -16.2 ps), and five
more in ``u_get`` and the walk's state, each above -4 ps.

Global route
------------

The split before the global route took 380 logic nets apart with 932 buffers and 349 scan-enable nets with 801
(run 040: 386 and 951, 326 and 740). The global route then converged in 10 of its congestion iterations, 31 minutes
in all, without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1524670        868109           56.94%             0 /  0 /  0
    M4             1161823        428512           36.88%             0 /  0 /  0
    M5             1433855        631011           44.01%             0 /  0 /  0
    M6             1490252        403672           27.09%             0 /  0 /  0
    M7             1251998        329985           26.36%             0 /  0 /  0
    Total          7866798       3047325           38.74%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2038158 um

That is 5.8% more wire than run 040b's 1,926,149 um on the earlier RTL, and 7.7% less than run 040's
2,207,686 um. M6 carries 403,672 of demand against run 040's 432,584. On global-route parasitics, before repair,
setup read -35.2 ps (TNS -0.64 ns) and hold -0.2 ps, and core_clk's sinks spread 107.5 ps at SS.

Repair then went as in run 039: ``repair_design`` mended 1,015 slew and 58 capacitance misses with 2,432
buffers in 1,013 nets; setup repair took the worst tenth of 1,778 endpoints under its 40 ps margin (621 cells
resized, 568 of them threshold-voltage swaps, and 38 buffers); hold repair to 18 ps took 3,276 endpoints with
3,237 buffers, and ran on well past its ``-max_iterations 1000``, as in run 034; the second round after rerouting
took 84 endpoints with 78 buffers. The stage took 2 h 35 min. Its report on the rerouted nets:

==============================  ==================  ====================
Flow's view, global route       before repair       after (grt.odb)
==============================  ==================  ====================
Setup WNS at SS                 -35.2 ps            +19.7 ps (TNS 0)
Hold WNS at FF                  -0.2 ps             +18.0 ps
Slew and capacitance misses     n/a                 0
Area                            n/a                 34,778 um2 (61%)
==============================  ==================  ====================

The worst setup endpoints after the stage are the scan-enable pins of the CAM's clock gate clones
(``u_match/u_cam/g_entry[1].u_gate/u_icg_clone17/SE``, +19.7 ps), which the flow times in func with ``scan_en``
free and sign-off's func mode holds constant, then a posted-table clock gate's ``SE`` (+23.2 ps). Run 039 went on
from +35.7 ps at this stage; this run starts detailed routing with 16 ps less. The antenna check found no
violation.

Detailed route
--------------

The first ``make route`` ran on the stage's database on 12 threads. Its passes left 73,687, 22,542, 20,763 and
2,301 violations, the first two ending 54 and 70 minutes into the route, with up to 10 GB in swap at a peak of
47.8 GB. The last reading, 4 h 30 min in and around its twelfth pass, showed 29 violations. Its machine was then
replaced, and the build folder was lost with it, so its result is unknown.

Rebuild from a clean checkout
-----------------------------

A clean checkout of commit 915bae1, whose flow files and RTL are those of 3bbf499, rebuilt the run on a new machine
with an empty build folder (``make route``). Synthesis took 4 minutes, placement 27, the tree 34 and the grt stage
2 h 22 min, on four threads. Every figure that the stages print is the same as above: 5,781 cells in the pocket,
-166.63 ps and -126.34 ns after placement, 9,890 hold buffers and -26.9 ps after the tree, 2,038,158 um of wire
at global route, 3,237 and 78 hold buffers, and +19.7 ps, +18.0 ps and 34,778 um2 after the grt stage. The stages
up to global route therefore repeat exactly from the committed files.

The rebuild's detailed route (``make route``, 12 threads) ended its 30 passes with one violation, in 3 h 28 min,
and the stage took 3 h 39 min with its extraction and report. Its first pass left 73,687 violations and
1,781,166 um of wire, as the first route's did, and the next six left 22,542, 20,763, 2,301, 785, 359 and 137. The
first four took 40, 54, 34 and 18 minutes, with up to 11 GB in swap at a peak of 47.8 GB, and each later pass
under ten. From the 20th pass on one M3 spacing violation stayed::

    [INFO DRT-0267] cpu time = 30:38:50, elapsed time = 03:27:52, memory = 42649.55 (MB), peak = 47837.16 (MB)
    route: 1 routing violations

    violation type: Metal Spacing
            srcs: net:VSS net:net24710
            bbox = (180.7050, 112.8430) - (180.7200, 112.8770) on Layer M3

``net24710`` joins two of the grt stage's hold buffers (``hold24710`` to ``hold31996``). The route has
1,781,648 um of wire and 1,881,813 vias. The route stage's view on its own extraction:

=============================  ===============  ===============
Route stage, route SPEF        run 039          run 041
=============================  ===============  ===============
Setup WNS at SS                -47.1 ps         -41.4 ps
Setup TNS                      -1,211.1 ps      -566.8 ps
Hold WNS at FF                 +1.8 ps          -0.2 ps
Slew and capacitance misses    0                0
Routing violations             0                1
=============================  ===============  ===============

The worst setup endpoints are ``u_match/m2_q[16]`` (-41.4 ps), ``u_match/u_unexp/uk_addr_q[10]`` (-35.6 ps) and
``u_match/m2_q[13]`` (-33.6 ps), so the routed wires cost the match pipeline's worst paths 61.1 ps against the
grt stage's +19.7 ps (run 039: 82.8 ps on the repost queue's paths). The one hold miss is
``u_get/g_entry[54].number_q[7]/SI`` at FF (-0.2 ps).

The congestion map of the rebuild's ``grt.odb`` (``make congestion-map``, which routes it globally again with the
grt stage's layer reserves)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1008490        394736           39.14%             0 /  0 /  0
    M3             1529393        885470           57.90%             0 /  0 /  0
    M4             1165842        435475           37.35%             0 /  0 /  0
    M5             1437552        642019           44.66%             0 /  0 /  0
    M6             1230940        395140           32.10%             0 /  0 /  0
    M7             1251998        317232           25.34%             0 /  0 /  0
    Total          7624215       3070072           40.27%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2054537 um

It converged without overflow after 12 of its extra iterations. The band between the two macro rows carries the
highest usage, and the macros read nearly full because their obstructions leave few tracks over them.

.. image:: img/congestion_041.png
   :alt: Routing congestion of run 041's global-routed database (make congestion-map
         CONGESTION_PNG=runs/img/congestion_041.png)

Paths between the two clocks
----------------------------

The rebuild's ``grt.odb`` was timed once more with the functional constraints, which hold ``scan_en`` and
``test_mode`` low and add the 25 ps inter-clock uncertainty, on the global router's parasitics (flow/setup.tcl's
two corners, the platform's setRC.tcl with flow/layer_rc.tcl, ``set_wire_rc -clock -layer M5``,
``estimate_parasitics -global_routing``, then ``report_checks`` from one clock's register clock pins to the
other's data and asynchronous pins at each corner). The worst register-to-register slacks:

=============================  ===============  ===============  ========================
Direction                      Hold at FF       Hold at SS       Setup at SS
=============================  ===============  ===============  ========================
``core_clk`` to ``cfg_clk``    +18.5 ps         +55.6 ps         +621.8 ps
``cfg_clk`` to ``core_clk``    +23.3 ps         +115.5 ps        +381.7 ps
=============================  ===============  ===============  ========================

The worst hold endpoints are ``u_cfg/rdata[15]`` and ``u_regs/wdata_q[19]``. The report between the clocks without
the register filter also lists two port paths of the shift chain, ``scan_in[31]`` to the ``SI`` pin of
``u_cfg/req_address[2]`` (-171.9 ps of hold at FF) and a ``cfg_clk`` register to ``scan_out[31]`` (-113.3 ps of
setup at SS). The ports are timed on ``core_clk``, and this report does not prune the scan input arcs of a flop
whose ``SE`` is held low. Run 039's sign-off met hold in func mode, and whether it times these two paths on this
layout is not known until it runs. doc/integration.rst gives the two hold figures as estimates.

ECO stage
---------

The clock balance (2,297 swaps, 47 min) took core_clk from 118.0 to 63.7 ps of skew at SS on the route SPEF,
with its sinks between 339.3 and 403.1 ps (run 039: 691 swaps, 93.2 to 54.4 ps, latest 389.3 ps). It ended with
314 sinks outside its window, the latest behind ``u_get/g_entry[248].u_gate/u_icg``, a clock gate that is SL
already. The timing ECO then made 69 setup swaps and three clock drivers faster for clock slew. Its hold repair read the
fast corner alone, so its first run made no hold swap and left ``u_counter/c4_word_q[30]/SI``, a shift path whose
capturing clock the balance had made later, at -3.6 ps of hold at SS, where sign-off checks hold as well. The hold
repair of flow/eco.tcl now takes the fast corner and then the slow one, with the same swaps and the same setup
room. Run again from the clock balance's database, which its content key kept, it made the same 69 setup swaps,
then took that register from L to R and one clock driver (``clock_match_4022429``) from L to SL:

==============================  ==================  ====================  ====================
Flow's view, route SPEF         route stage         after clock balance   after ECO
==============================  ==================  ====================  ====================
Setup WNS at SS                 -41.4 ps            -41.0 ps              +3.2 ps (TNS 0)
Hold WNS, both corners          -0.2 ps (FF)        -3.6 ps (SS)          +4.7 ps (FF)
Hold WNS at SS                  n/a                 -3.6 ps               +10.5 ps
Slew and capacitance misses     0                   0                     0
==============================  ==================  ====================  ====================

No setup endpoint was given up. The worst setup endpoints are a clock gate enable in ``u_get``
(``g_entry[152].u_gate/u_icg_clone1/ENA``, +3.2 ps) and ``u_match/m2_q[21]`` (+3.3 ps), and the worst hold
endpoint is ``u_counter/c1_wdata_q[5]/SI`` at FF (+4.7 ps). The timing ECO and its report took 5 and 4 minutes.

.. image:: img/routed_041_eco.png
   :alt: Signal routing by layer of run 041's ECO database (make layout-views LAYOUT_SOURCE=build/flow/eco.odb
         LAYOUT_TAG=_041_eco)

.. image:: img/clock_tree_041_eco.png
   :alt: Clock nets, buffers and gates of run 041's ECO database (the same command)

Route repair
------------

Sign-off's DRC deck fails on any M3 spacing marker, and the ECO stage swaps threshold voltages only, so it would
leave the violation in the GDS. A new step of ``make eco``, flow/eco_route.tcl, runs after the timing ECO on its
database: it takes the wires of the signal nets that the route's last report names off (here ``net24710``), routes
them again with the detailed router, which keeps every other wire, and writes ``eco_route.odb``, which
``make final`` now reads. The router reads the nets' guides from the database, so they follow their global routes
again.

One try of the step on ``routed.odb``, beside the ECO stage, showed what it costs: the router prepared every
instance's pin access and assigned tracks again, then visited every tile in its first pass, at 23.8 GB a tenth in
and 39.8 GB a fifth in, with no violation found so far. It was stopped there so that the ECO stage would not page.

The step then ran alone in ``make eco`` on the ECO's database (flow of 879d6c8). Its first pass found violations
that the route's last report did not list, 7 at 40% of the tiles, 17 at 60% and 27 at 80%, at up to 47.0 GB, and
17 min 54 s in the router stopped on two scan-enable pins that it could not reach::

    [ERROR DRT-1231] Pin u_match\/u_unexp\/lookup_seq\[22\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_match\/u_unexp\/u_queue\/g_slot\[1\].word_q\[102\]$_DFF_P_/SE does not have access point
    Error: eco_route.tcl, 32 DRT-1231

Neither register was swapped by the ECO stage, and neither pin's net had its wires taken off. The step wrote no
database. The ECO stage's 2,371 threshold-voltage swaps are the only change between the two databases, and they
move no metal: the kit's LEF views of a cell in L, R and SL differ only in their implant layers (compared for
BUFx4f, BUFx16f, ICGx4, SDFHx1 and XNOR2x2).

The mend (commit dc3cce3) takes the wires of those pins' nets off as well. flow/eco_route.sh runs the step, and
where an attempt stops on DRT-1231 it adds the pins that the log names to ``build/flow/eco_route.pins`` and runs
it again, three attempts at most; it fails where an attempt stops for another reason or on pins already listed.
The list belongs to the ECO's database, and the ``eco.odb`` rule deletes it. In this build folder the first
attempt was the failed run above, on the same ``eco.odb`` and route report: its two pins were copied from its log
into the list, and ``make eco`` then ran the second attempt alone. It took the wires of three nets off,
``net24710`` and the two scan-enable nets of those pins (``net34474`` with 19 pins and ``net34430`` with 21):

===============================  ===============  =======================================
Pass                             Violations       Time, peak memory
===============================  ===============  =======================================
Pin access, track assignment     n/a              4 min 31 s
First (every tile)               61               21 min 1 s, 47.8 GB
Second (every tile)              35               22 min 22 s
Third                            27               49 s
Fourth and fifth (guides)        5, 5             2 min 25 s, 1 min 44 s
Sixth (stubborn tiles)           0                3 min 15 s
===============================  ===============  =======================================

It ended with no violation after 51 min 38 s of routing at a 47.8 GB peak, with up to 12 GB in swap, and wrote
``eco_route.odb``. The first pass's 61 violations were M1 and M2 metal spacing (10 and 17), shorts on M2, V2 and M3
(5, 1 and 6), end-of-line keep-outs on M2 to M4 (11), end-of-line spacing on M3 and M4 (3), M3 spacing (3) and
five rechecks. Where they lay was not read out before the later passes cleared them; why the router finds
violations around three rerouted nets in tiles across the block is still open. ``make final`` then wrote the
fill, DEF, netlist and GDS in 1 min 30 s.

Sign-off
--------

``make final`` wrote the final database and GDS from ``eco_route.odb``, and ``make signoff`` in the same clean
checkout ran the hand-off views beside the whole sign-off (``signoff run -j 12 --record``), then the own checks
and the four-state reset simulation. Sign-off ended after 7,052 s::

   PASS  size, structure, design, placement, equiv, grid, crossings, coverage, bench, gatesim, drc, mutants,
         macros, lvs, power, rtl, parasitics, electrical, slack (66 of 66), corners, ir, exceptions, clocks,
         constrained, sdc, routing (5 of 5, no router marker), goals
   N/A   frozen, rebuilt, lock (no locked limits beside the clone), antenna, levels, faults, record
   figures: ... power_mw=131.26 period_ns=1.25 setup_slack_ns=0.003148 hold_slack_ns=0.007631 ...
   SIGNOFF PASS waitara_rme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check, run alone on the same commit's limits in a checkout beside the locked limits' source
(``signoff run --only lock``, an ``--out`` of its own), passed 2 of 2 items. Its timing reports
(``timing/MODE/CORNER``), worst slack:

============  ==========  ==========  ==========  ==========  ==========  ==========
Mode          Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
============  ==========  ==========  ==========  ==========  ==========  ==========
func, mbist   +3.1 ps     +166.5 ps   +245.1 ps   +14.0 ps    +14.4 ps    +7.6 ps
scan_shift    +1,418.6    +1,569.8    +1,657.2    +14.8 ps    +15.1 ps    +7.6 ps
============  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path runs from ``u_match/u_unexp/m6_bank_q`` to the clock gate enable
``u_get/g_entry[152].u_gate/u_icg_clone1/ENA`` (+3.1 ps), the next from ``u_rts_in/m_tdata[30]`` to
``u_match/m2_q[21]`` (+3.2 ps), as in the ECO stage's view on the route SPEF (+3.2 and +3.3 ps). The worst hold
path at FF runs from ``u_get/g_entry[105].number_q[3]`` to ``u_get/g_entry[38].number_q[4]`` (+7.6 ps), and at SS
and TT from ``scan_in[4]`` and ``scan_in[26]`` to shift inputs in ``u_counter``. IR drop is 2.33% on VDD
(16.3 mV) and 2.09% on VSS, against 2.4%, at the macro supply pins of ``u_counter`` (doc/ir_report.rst, written by
``make ir-report IR_RUN=041 IR_COMMIT=dc3cce3``); power on the virus workload at TT is 131.3 mW.

.. image:: img/ir_vdd_041.png
   :alt: VDD drop of run 041's sign-off (make ir-map IR_TAG=_041)

The own checks and the reset simulation after it:

============================  ===========================================================================
Check                         Result
============================  ===========================================================================
scan-sim                      PASS: 32 chains shifted 933 cycles (31 chains of 676 or 677 flops on
                              ``core_clk``, 165 flops on ``cfg_clk``, 21,124 scan flops, six without scan)
slvt-share                    PASS: 7.02% of 131,665 standard cells
utilization                   FAIL, listed: 55.74% against 54% within one point
clock-tree, SS                FAIL, listed: core_clk skew 63.6 ps and latest register at 403.1 ps against
                              50 and 400 ps; cfg_clk 20.5 ps and 380.0 ps; mean difference 1.7 ps
clock-tree, FF                core_clk skew 57.3 ps, cfg_clk 10.2 ps (the targets are at SS)
reset-x                       PASS: both resets at 3 cycles of their clocks, 264 core cycles checked
============================  ===========================================================================

The clock balance's 63.7 ps and 403.1 ps on the route SPEF read 63.6 ps and 403.1 ps on sign-off's. Run 039 read
54.4 ps and 389.3 ps: this RTL's tree came out of the ECO stage's clock balance with 314 sinks outside its
window, the latest behind a clock gate that is SL already. After sign-off, ``make check-views`` passed (969 ports
agree in the netlist, LEF, three Liberty models, SPEF, pin order and pin table, and the three mode SDCs stand
alone), and ``make bist-sim`` on the final netlist passed: 14 of 14 memories pass March C- at zero delay, BIST ends
about 2,600 core cycles after its start, in 212 s.

Paths between the two clocks on sign-off's parasitics
-------------------------------------------------------

The register paths between ``core_clk`` and ``cfg_clk`` timed as in the estimate above, on the final database with
sign-off's SS and FF SPEF and the functional constraints, one corner a session (the clock-tree script's reading of
the kit's views, then ``read_sdc constraints/waitara_rme_func.sdc`` and ``report_checks`` from one clock's register
clock pins to the other's data and asynchronous pins). The slack includes the 25 ps pin skew budget:

=============================  ===============  ===============  ========================
Direction                      Hold at FF       Hold at SS       Setup at SS
=============================  ===============  ===============  ========================
``core_clk`` to ``cfg_clk``    +24.5 ps         +67.2 ps         +631.9 ps
``cfg_clk`` to ``core_clk``    +13.1 ps         +87.6 ps         +401.4 ps
=============================  ===============  ===============  ========================

The worst hold endpoints are ``u_cfg/core_busy_q`` (from ``u_regs/core_busy``) and ``u_regs/epoch_q``.
doc/integration.rst gives these figures in place of the global-route estimate. Of the two shift-chain port paths
that the estimate listed, sign-off's func mode times ``scan_in[31]`` to ``u_cfg/req_address[2]`` with +265.2 ps of
setup at SS, its worst in the ``cfg_clk`` group, and the five worst hold paths of that group at FF, from +16.5 ps,
do not include it; ``scan_out[31]`` is in none of the func reports' worst paths.

.. image:: img/routed_041_final.png
   :alt: Signal routing by layer of run 041's final database (make layout-views LAYOUT_TAG=_041_final)

.. image:: img/clock_tree_041_final.png
   :alt: Clock nets, buffers and gates of run 041's final database (the same command)

What is left
------------

The core_clk tree's skew and insertion targets and the starting utilization, both listed in signoff/pending.
``make`` from an empty build folder would now run the route repair twice, since its first attempt stops on the
same two pins: in this build folder that first attempt was the earlier failed run, whose pins were copied into
the list. The router's new violations in its first pass were not located.

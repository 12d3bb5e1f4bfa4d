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

``make route`` started on the stage's database on 12 threads at the time this record was written. Its result,
the ECO stage, the GDS, the hand-off views, the whole sign-off and the own checks after the GDS are not part of
this record: they have not run on this RTL.

What did not run
----------------

No congestion picture was drawn, since ``make congestion-map`` routes the database globally again, which would
have run beside the detailed route on a machine whose memory that route fills. No sign-off slack exists yet for
the paths between ``core_clk`` and ``cfg_clk`` under the 25 ps skew budget: the figures in doc/integration.rst
are run 040's estimate on the tree's database.

Next
----

Detailed routing, then the ECO stage, ``make final`` and ``make signoff`` with the own checks, from this commit in
a clean checkout, whose stages up to global route this run's build folder holds by content key. Setup at global
route stands 16 ps under run 039's, and run 039's routed wires cost its worst paths 82.8 ps, which its ECO stage
recovered to +3.0 ps; the ECO's margin may not be enough here.

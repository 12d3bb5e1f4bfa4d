Run 040: the RTL mends after freeze and the new constraints, from an empty build folder to global route
=======================================================================================================

Global route of this RTL ends with 102 overflows, 78 of them on M6 over posted bank 0's macro, so the grt stage
stops and writes ``grt_failed.odb``. The same stages on the earlier RTL with the new constraints (run 040b) route
without overflow and meet setup (+38.6 ps) and hold (+17.8 ps) after repair, so the constraints are not the
cause.

This run takes four RTL changes after freeze and two constraint changes through the flow, in a clean checkout of
commit 75a3dd7 with ``build`` linked to a new, empty folder (``make grt``). Its RTL, constraints and flow are
those of the commit that lands this record; the commits in between change only the testbench and the documents.

=========  ==========================================================================================
Commit     Change
=========  ==========================================================================================
efb3007    the repost queue's head waits while a receive or the end of a walk is in M2 to M4
5cff684    the wildcard walk reads only the live UK entries
46b6c05    the REJECT after an uncorrectable descriptor increments its bucket's blocked count
56cd793    a new session number frees the pending-get entries whose get left with the earlier one
92fc109    the macros' setup and hold times take the 10% derate too, and the paths between ``core_clk``
           and ``cfg_clk`` take 25 ps more uncertainty for the skew between the two clock pins
=========  ==========================================================================================

A second clone of commit ade8917 (the RTL of 8708278 with the new constraints) ran the same stages beside it
from an empty build folder, to tell the constraints' share from the RTL's. It is run 040b in runs/table.rst.

Synthesis, floorplan and placement
----------------------------------

Synthesis gave 106,391 cells and 29,675.7 um2 (run 040b: 103,073 and 29,320.4 um2), so the starting
utilization on the frozen outline is 55.74% (``make utilization``; run 040b: 55.07%). Placement's estimate, before
any timing repair, reads -245.3 ps of setup and -270.4 ns of TNS (run 040b: -151.4 ps and -66.7 ns). Grouped by
register, the new misses stand in the pending-get table and the repost queue::

    endpoints   TNS (ps)   group                       run 040b
          512   -37924.1   u_get/generation_q          161   -2178.0
          465   -28090.0   u_match/g_repost            109   -1052.2
          256   -18858.5   u_get/reissued_q              -
          256   -15554.7   u_get/valid_q               193   -3354.6
          256   -14172.4   u_get/sent_q                  -
          128   -16211.3   u_match/u_unexp/uk_wdata_q   28    -645.2

The pending-get paths run from the descriptor's ECC decode in M6 (``u_match/u_unexp/m6_bank_q``) through the
release of the reserved entry into the entry state, and the repost queue's from the M4 decision through the
select of the queue's ``behind`` registers (117, 55, 88 and 26 loads on four buffers in series).

Clock tree
----------

After the tree and its repair, the worst setup slack is -53.4 ps (TNS -6.43 ns) and hold +8.4 ps at FF, with
9,773 hold buffers and 34,026 um2 (run 040b: -22.2 ps, -1.15 ns, +1.3 ps, 11,697 hold buffers, 33,561 um2). The
worst endpoints are the pending-get table's free count, fed from the completion's index in C1::

    Startpoint: u_counter/free_index[0]$_DFFE_PP_
    Endpoint: u_get/pg_free[7]$_SDFF_PN0_
            -51.6   slack (VIOLATED)

and, grouped on the tree's database with placement's estimate: ``scan_out`` (16 endpoints, to -94.3 ps, shift
paths that the flow times in func with ``scan_en`` free), ``u_get/g_entry`` (46, to -24.8 ps), ``u_get/pg_free``
(8, to -40.0 ps), ``u_match/g_repost`` (41, to -14.0 ps), ``u_get/reissued_q``, ``valid_q`` and
``generation_q`` (62, to -16.7 ps), and the ports ``rts_tready`` (-53.4 ps) and ``cpl_tready`` (-36.5 ps).

Global route
------------

The split before the global route took 386 logic nets apart with 951 buffers and 326 scan-enable nets with 740
(run 040b: 414 and 1,035, 310 and 771). The global route then ran its 30 congestion iterations in 51 minutes and
stopped with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1524670        931880           61.12%             0 /  1 /  4
    M4             1161823        470513           40.50%             1 /  0 /  6
    M5             1433855        739450           51.57%             0 /  1 /  7
    M6             1490252        432584           29.03%             3 /  0 / 78
    M7             1251998        334278           26.70%             1 /  2 /  7
    Total          7866377       3319355           42.20%             5 /  4 / 102
    [INFO GRT-0018] Total wirelength: 2207686 um
    [ERROR GRT-0116] Global routing finished with congestion.

Run 040b's global route had no overflow and 1,926,149 um of wire, so this RTL needs 14.6% more. Of the 88 places
in build/flow/congestion.rpt, 86 lie between x = 40 and 60 um and y = 20 and 100 um, over and just above
``u_match/u_posted/g_bank[0].u_pr/u_macro`` (x = 47.7 to 64.4 um, y = 2.2 to 86.2 um), where only M5 to M7 pass
over the macro. The nets named there are mostly the result queue's ``res_rcv_handle``, the pipeline registers
``m5_q``, ``m2_q`` and ``m3_q``, and two clock leaves. A count on the placed databases finds 998 nets whose pins lie
on both sides of that macro below its top edge (run 040b: 926), and 19,259 cells west of it (run 040b: 17,050),
among them the walk's ``candidate_key_q`` and ``best_key_q`` (38 bits each), which run 040b places elsewhere, and
400 more cells of ``u_posted``. The new logic pulls more of the match pipeline to the west side, and its wires
cross the macro on the three layers left there.

.. image:: img/units_040.png
   :alt: Cells by unit on the database that the failed global route wrote (make layout-views
         LAYOUT_SOURCE=build/flow/grt_failed.odb LAYOUT_TAG=_040)

No congestion picture was drawn: ``make congestion-map`` routes the database globally again, which takes as long
as the stage did.

Next
----

The overflow has to be removed before routing, at its cause: fewer nets across posted bank 0, by keeping the walk's
registers and the pipeline registers that they feed east of the macro, or by less wiring in the new logic
itself. The critical setup paths of the tree stage, in the pending-get table's free count and entry state and in
the repost queue, need the same look before a detailed route.

What did not run
----------------

Detailed routing, the ECO stage, the GDS, the hand-off views, the whole sign-off and the own checks after the GDS
did not run on this RTL, since the global route failed. Run 040b stopped at its global route by design. No
sign-off slack exists yet for the paths between ``core_clk`` and ``cfg_clk`` under the new 25 ps skew budget. On
the tree's database with placement's estimate (a probe with the grt stage's wire settings), those paths read
+649.5 ps of setup at SS and +16.4 ps of hold at FF from ``core_clk`` to ``cfg_clk``, and +450.2 ps and +15.1 ps
from ``cfg_clk`` to ``core_clk``, both with the budget already taken off.

Run 013: global route of the clock tree database of run 009
===========================================================

``make route`` on the database of run 009, first at commit fc33291 and then at commit 18808e8, 4 threads for
global routing. The tree left 10,217 clock nets, against 3,647 in global route 004, and the tree builder had given
4,456 of them the double-spacing rule.

First attempts
--------------

With the rule on every clock net, the router spent its congestion iterations taking it off one net at a time
(``GRT-0273``), and the run was stopped. With the rule kept only on the trunk's upper levels and the reserve of
run 004 (0.45 on M2, 0.35 on M3, 0.25 on M4, 0.15 above), the first pass overflowed on every layer, and after
eighteen of thirty iterations the run was stopped:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              785100        286589           36.50%             5 /  0 / 1239
   M3             1244896        664343           53.37%             1 / 15 / 26830
   M4             1154463        426095           36.91%             5 /  1 / 5900
   M5             1427129        612120           42.89%             1 /  7 / 7685
   Total          6794542       2672009           39.33%            18 / 28 / 48157

The overflow of that first pass, summed in 20 um squares (x east, y north, um), sat in the get arm's corner east
of the south macro row and under the north-east macros:

::

         260   280   300   320
   100   175   799   955    69
    80   503  5563  7747  2798
    60   402  5429  8852  2163
    40    13   359  1042    14

Result
------

With 0.30 on M2, 0.20 on M3 and M4 and 0.10 above (commit 18808e8), global routing converged after 16 iterations
with no overflow:

::

   M2             1016814        373342           36.72%             0 /  0 /  0
   M3             1528625        784610           51.33%             0 /  0 /  0
   Total          7633141       2861598           37.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1905081 um
   route: before repair
   worst slack max -140.1
   tns max -93288.6
   worst slack min -133.1

On global-route parasitics setup is 121 ps worse than after the tree and hold 54 ps worse. The repair that
follows found 508 slew and 51 capacitance violations (1,378 buffers), left setup unrepaired on 3,500 endpoints
after its tenth, and began hold repair on 6,274 endpoints. That repair had not ended after 85 minutes, and the run was
stopped, so detailed routing, fill and the GDS were not reached. Hold repair on global-route parasitics has to
come down from that, with margin for it at the tree, before a routing run fits in a session.

The lower reserve leaves the detailed router less slack in the crowded corner. Probe 012 shows that about 6,650
of the clock nets need not exist, which is the better cure.

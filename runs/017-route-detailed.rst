Run 017: global and detailed routing of the frozen design
=========================================================

``make route`` from the clock tree database of run 011: global routing and repair at commit 55ff243 on 4 threads
(now the grt stage), then detailed routing at commit 7c7f59d on 8 threads from the saved ``grt.odb``. The first
start of detailed routing stopped at once (``DRT-0509``: the layer flags of ``detailed_route`` are no longer
accepted), which is why the two stages were split.

Global route and repair
-----------------------

Global routing converged with no overflow in 7.3 minutes (1,874,011 um). Slew repair added 803 buffers on 344
nets, and setup repair on a tenth of 2,246 endpoints brought the worst functional path to -35.2 ps. Hold was not
repaired. After legalization and the incremental reroute the stage reported:

::

   route: after repair
   worst slack max -155.8
   tns max -10028.3
   worst slack min -156.1
   route: max slew violations 651, max capacitance violations 5
   Design area 33891 um^2 60% utilization.

A fresh global route of ``grt.odb`` in a scratch session read -216.3 ps setup and -76.4 ps hold. The worst setup
paths end on ``u_match/u_posted/macro_wdata_q``, the write-data ECC of the posted banks, where an ``AO21x1`` and an
``XNOR2x2`` take 216 and 293 ps on long wires. Of the 495 hold endpoints under -20 ps, all but four are scan
inputs.

The database after global route and repair (cell outlines; macros in the two rows):

.. image:: img/grt_017.png

Detailed route
--------------

The router used about 45 GB on this 47 GB machine (peak 47.7 GB in its second pass), so a 16 GB swap file was
added while it ran, and other jobs were kept to two cores.

=========  ==========  ===========
Pass       Minutes     Violations
=========  ==========  ===========
0          33.7        66,351
1          42.0        16,604
2          31.8        14,560
3          17.9        1,007
4 to 8     7.2         25
9          8.2         0
=========  ==========  ===========

Detailed routing took 2 hours 22 minutes and ended clean after pass 9, with 1,663,083 um of wire and 1,623,133
vias:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:21:59, elapsed time = 02:22:12, memory = 37525.61 (MB), peak = 47718.25 (MB)
   route: 0 routing violations

After pass 1 the markers were mostly end-of-line keep-out and spacing on M2 to M4, with 2,495 shorts:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       93    286      0   2737      0    353      0     61      0     12      0      3
   Short                0    820     60    954     10    539      6     83      1     19      1      2
   eolKeepOut           0   3657      0   1538      0   1673      0    288      0     31      0      9

``make final`` then filled the rows and streamed the GDS in about a minute (the three macros have no layout and
are left empty, ``GDS_ALLOW_EMPTY``), and ``make views`` wrote the LEF, netlist, Liberty and SPEF at both corners
and the SDC of each mode in seven minutes. The two SPEF files are the same, because the platform's extraction
rules have one corner.

.. image:: img/route_017.png

Run 029: probes of the router's memory, an ECO route in a scratch design, and wire parasitics
==============================================================================================

Three probes on run 025's and run 026's databases, in worktrees of their own beside the release run (run 028),
with scripts that were not committed, except the capacitance fit (``scripts/wire_layers.tcl``,
``scripts/fit_layer_rc.py``). None of them changes the flow; each decides what the next closure run tries.

Router memory and the allocator
-------------------------------

The detailed router's memory grows with the share of its first pass done, not with the thread count (runs 022
and 025). If the growth came from the allocator's per-thread arenas, another allocator would change it. Run 025's
``grt.odb`` was routed for the first pass only, on 4 threads, once with jemalloc preloaded
(``LD_PRELOAD=libjemalloc.so.2``, Debian's package on this machine) and once with glibc limited to two arenas
(``MALLOC_ARENA_MAX=2``), and each was stopped early:

===========================================  ====================  ====================  ====================
First pass, 4 threads                        glibc (run 022)       jemalloc              glibc, 2 arenas
===========================================  ====================  ====================  ====================
Memory when the pass starts                  3.2 GB                2.7 GB                n/a
At 10% of the pass (elapsed)                 15.0 GB (5:07)        13.7 GB (3:31)        n/a
At 20% of the pass (elapsed)                 n/a                   23.1 GB (6:52)        n/a
===========================================  ====================  ====================  ====================

With two arenas, pin access alone ran about three times slower and the probe was stopped before the pass began.
jemalloc saves about a tenth and grows at the same rate, so the growth is data that the router keeps, not
fragmentation.

ECO route with every kept wire held as a special wire
-----------------------------------------------------

The router's first pass rips up and routes again every regular net in each region it visits, so routing
run 026's 2,598 cleared nets on the ECO's database grew like a whole route. The probe held every other net
instead, in three sessions:

1. ``eco_placed.odb`` written as DEF, with the list of nets to route: 2,751 nets without a wire, 121,902 with one.
2. A scratch design read from that DEF, every routed net's wire turned into special wires (its segments as
   rectangles and its vias at their origins, 2,927,624 shapes in all, 2 minutes), then a global and a detailed
   route.
3. The new wires appended to ``eco_placed.odb`` net by net (``dbWire::append`` from the scratch database), each
   compared with its source shape by shape.

Step 3 was tried with run 025's routed wires as the source: 201 of 201 copies were equal to their sources. Step 2
did not reach the routing:

::

   eco_scratch: 121902 nets held as special wires (2927624 shapes), 2751 nets to route
   [INFO GRT-0096] Final congestion report:
   Total          7620663        151774            1.99%             0 /  0 /  0
   [INFO DRT-0267] cpu time = 00:15:42, elapsed time = 00:01:59, memory = 4146.95 (MB), peak = 4268.57 (MB)
   ...
   [INFO DRT-0178] Init guide query.

The router's memory rose to 20 GB while it built its region query of the special wires, and to 36 GB during the
guide query, before its first pass, and the probe was stopped so that the release run would not swap. Two
findings follow. The global router does not count special wires against its capacity (1.99% usage with every
other wire present), so it would route the cleared nets through full regions; the ECO's own guides, which do
count the kept wires, would have to be read in instead. And the router held about 5.5 kB for each special shape after its region query (16 GB above its 4 GB start
for 2.93 million shapes) and 11 kB by the guide query, against about 13 kB for each wire shape in a whole route
(39 GB over pass 0 for some 3 million shapes), so its memory follows the number of wire shapes in the design,
whether it routes them or not. Holding the kept
wires does not bring an ECO route below the memory of a whole route on this design.

Wire parasitics: global-route estimate against extraction
---------------------------------------------------------

Run 025's routed wires cost 84 ps of setup against global route, and repair before detailed routing works on
the global router's estimate. Run 025's ``grt.odb`` was routed globally again and read with
``estimate_parasitics -global_routing`` (the flow's layer values from the platform's ``setRC.tcl``), and its
``routed.odb`` with the route stage's SPEF, at SS, in two sessions. The worst path of run 025's sign-off, stage by
stage (cap in fF, then delay in ps, from ``report_checks -fields {cap slew}``):

=============================================  ======================  ======================
Stage (u_match/m5_q[524] to the gate's ENA)    Global-route estimate   Extraction
=============================================  ======================  ======================
place13654/Y, load and delay                   31.7 fF, 40.2 ps        37.3 fF, 38.8 ps
place13653/Y, delay with its input wire        82.3 ps                 120.4 ps
place9879/Y, load                              28.1 fF                 50.0 fF
place9878/Y, delay with its input wire         71.3 ps                 156.0 ps
wire17204/Y, delay with its input wire         68.3 ps                 85.5 ps
Data arrival at the ENA pin                    1,447.8 ps              1,649.0 ps
Slack                                          +67.3 ps                -130.8 ps
=============================================  ======================  ======================

Over every 20th net (5,960 nets with some wire), the extracted wire capacitance was 0.89 of the estimate at the
median, but 1.11 to 1.21 of it on nets of 1 fF and more, 1.14 in sum (why the small nets read less was not
looked into). The gap sits on the long nets that set the paths. A fit of the
extraction against the routed length by layer (every 10th routed net, 5,546 with at least 2 um of wire, least
squares over the SPEF's total capacitance and the sum of its resistors) gives:

=======  ==============  ======================  ======================  ==================  ==================
Layer    Share of wire   C, setRC.tcl (fF/um)    C, extraction fit       R, setRC.tcl        R, extraction fit
=======  ==============  ======================  ======================  ==================  ==================
M2       8.3%            0.185                   0.194                   46.2 ohm/um         29.7 ohm/um
M3       26.6%           0.154                   0.175                   36.3 ohm/um         31.3 ohm/um
M4       16.5%           0.189                   0.226                   20.3 ohm/um         18.0 ohm/um
M5       23.1%           0.172                   0.203                   19.3 ohm/um         19.0 ohm/um
M6       13.9%           0.176                   0.208                   11.9 ohm/um         11.9 ohm/um
M7       11.6%           0.147                   0.211                   12.5 ohm/um         12.5 ohm/um
=======  ==============  ======================  ======================  ==================  ==================

The vias fit 17.6 ohm on V1 to V3, 12.2 on V4 and V5 and 8.6 on V6, as ``setRC.tcl`` has them. The platform's
layer values are 5 to 43% low in capacitance (about 18% weighted by the wire's share; the fit counts coupling
capacitance as grounded, as sign-off's timing reads it), and at or above the extraction in resistance. Every stage from
placement on repairs against the low values, so long nets come out under-buffered and the routed block loses
what the estimate promised. The next closure run sets each signal layer's capacitance to the fitted value before
placement's repair, and keeps the platform's resistance, which is on the safe side.

The fit is written by ``scripts/fit_layer_rc.py`` from a dump of routed length by layer
(``scripts/wire_layers.tcl``) and the route stage's SPEF, as ``flow/layer_rc.tcl``; no stage sources it yet. Read
on the same global route of run 025's ``grt.odb`` with those values and no repair, the estimate's worst setup
slack moved from -131.3 to -332.7 ps, on another path (``u_match/u_posted/u_queue/popping`` to
``u_match/u_posted/macro_wdata_q[122]``), where an AO21x1 sized for the lower values drives 51.1 fF at 788 ps of
slew. The values change what repair has to do from placement on; whether they bring the flow's estimate to the
extraction can only be read on a run from placement, which is left to the next closure run.

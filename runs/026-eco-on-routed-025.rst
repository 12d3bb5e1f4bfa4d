Run 026: timing ECO on run 025's routed database
================================================

``flow/eco.tcl`` and ``flow/eco_route.tcl`` at commit a057957 (the same ECO scripts as run 025's commit), run by
hand in a worktree of their own on a copy of run 025's ``routed.odb``, while run 025's sign-off ran. This is the
first run of the ECO stage as it was rewritten after run 021.

Repair
------

The stage reads its own extraction back at both corners, which gives run 025's sign-off figures, and then repairs
slew, setup and hold on the routed database:

::

   eco: before
   worst slack max -130.8
   tns max -72200.0
   worst slack min -13.6
   tns min -209.6
   eco: 722 slew and capacitance violations
   [INFO RSZ-0034] Found 539 slew violations.
   [INFO RSZ-0038] Inserted 493 buffers in 538 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
       final |       0 |     725 |        0 |     27 |    96 |    +0.0% |  -34.712 |  -117003.3 |    -2240.6 |    259 | u_match\/u_unexp\/u_queue\/g_slot\[3\].u_gate\/u_icg_
       final |       0 |      55 |            0 |    +0.0% |   5.258 |   0.000 | u_match/u_unexp/uk_wdata_q[54]$_DFF_P_/SI
   total displacement        633.2 u
   max displacement           20.4 u
   eco: 2598 nets cleared for routing

By the repair's own view, setup rises from -130.8 to -34.7 ps and hold from -13.6 to +5.3 ps, with 493 slew
buffers, 725 resized cells, 27 clones and 55 hold buffers. The new nets carry no parasitics in that view
(EST-0027), so the figure is optimistic until they are routed and extracted. Legalization moved 1,186 cells, and
the 2,598 nets on new, moved or resized cells were cleared and routed globally against the others
(``eco_placed.odb``).

Routing the cleared nets
------------------------

``flow/eco_route.tcl`` keeps every other wire and routes the cleared nets in detail. Its memory grew faster than
the whole route of run 025, and it was stopped at 20% of its first pass:

::

   [INFO DRT-0267] cpu time = 00:00:04, elapsed time = 00:00:04, memory = 4492.39 (MB), peak = 4530.32 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:02:46, memory = 25570.38 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:05:47, memory = 44028.97 (MB).

=============================================  ==============  ==============
Router memory in its first pass (MB)           Run 025, all    Run 026, ECO
=============================================  ==============  ==============
At the start of pass 0                         4,468           4,492
At 10% of pass 0                               16,586          25,570
At 20% of pass 0                               26,504          44,029
=============================================  ==============  ==============

An earlier start of the same route beside the sign-off run read 25.6 GB at 10% as well. With 2,598 nets to
route instead of 124,197, the router needs more memory, not less: the growth follows the routing regions that it
visits and the wires already in them, not the nets that it routes or its thread count. On this 47 GB machine the
ECO route cannot finish in this form, so no timing after the ECO was read, and ``make final`` still reads
``routed.odb``.

Next attempt: route the cleared nets in a scratch session from the DEF in which every kept net is a special net
with its shapes as special wires, so that the router holds them as fixed shapes, and splice the new wiring back
into the database. Its memory has not been measured.

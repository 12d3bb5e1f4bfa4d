Run 015: routing of the frozen design, stopped in hold repair
=============================================================

``make route`` at commit 360128b on the clock tree database of run 011, 4 threads. The stage capped hold repair
on global-route parasitics with ``repair_timing -hold -max_iterations 1500`` and detailed routing at 30 passes.

Global routing converged with no overflow after ten extra iterations, in 6.6 minutes:

::

   M2             1016845        369496           36.34%             0 /  0 /  0
   M3             1528625        780196           51.04%             0 /  0 /  0
   Total          7633172       2811257           36.83%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1874011 um
   route: before repair
   worst slack max -156.8
   tns max -47640.6
   worst slack min -75.7

Slew repair added 803 buffers. Setup repair on a tenth of 2,246 failing endpoints took the worst functional path
from -74.9 to -35.2 ps, and every worst endpoint after it is a scan enable (``SE``) pin. Hold repair then found
4,928 endpoints, all of them scan inputs (``SI``):

::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -75.720 | -29077.906 | u_get/out_image_q[171]$_DFF_P_/SI
        1500 |       0 |     230 |            0 |    +0.6% | -47.599 | -5123.707 | u_match/u_cam/g_entry[1].value[34]$_DFF_P_/SI
        2720 |       0 |    1667 |            0 |    +1.1% | -47.599 | -2708.257 | u_match/u_cam/g_entry[1].value[34]$_DFF_P_/SI

The iteration cap did not stop the repair. Between iterations 2,060 and 2,720 it added about 1,200 buffers and
gained 0.1 ns of TNS, so the run was stopped after 55 minutes of hold repair and 80 in all. Commit 55ff243 takes
hold repair out of the routing stage and leaves it to an ECO on extracted parasitics.

A hold miss on a scan input comes from the skew between the launching and the capturing register, since the
chains join neighbours with no logic between them. The skew between gated and free branches of core_clk (147 ps in
run 011) is the cause to remove, and ordering each chain by clock branch as well as by place would shorten the list.

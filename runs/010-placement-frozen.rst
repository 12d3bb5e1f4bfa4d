Run 010: placement of the frozen RTL
====================================

``make place`` inside ``.ci/run`` on commit 7e0538e, the RTL freeze, from an empty build folder with an empty
HOME, 4 threads, 22 minutes, while a routing run shared the machine. The outline is the fixed one.

::

   98458 2.88E+04 cells
   floorplan: core 336.258 x 168.210 um, die 340.578 x 172.530 um, utilization 54.0%
   Design area 30890 um^2 55% utilization.
   worst slack max -12.56
   tns max -106.89

.. image:: img/placement_010.png

Placed setup at SS is within the 62 ps that this stage allows. The RETURN_ACK change took 295 cells off run
008's count, and the new placement no longer shows the weak drivers of run 008's worst path, so every failing
endpoint is now a scan-enable input: ``scan_en`` arrives 625 ps into the cycle and fans out through five levels of
repair buffers to the clock gates' SE pins (nine endpoints, -12.6 ps) and to the scan flops' SE pins.

::

   scan_en (in)                                      1  5.9    1880.9
   place12599/Y (BUFx2_ASAP7_75t_L)                 25  145.2  2327.3
   u_cfg/rdata[31]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L)        2332.9

=================  ==============  ==============
Figure             Run 008         Run 010
=================  ==============  ==============
Commit             ae628bd         7e0538e
Synthesized cells  98,753          98,458
Setup WNS (ps)     -100.9          -12.6
Setup TNS (ns)     -20.9           -0.1
Area (um2)         30,974 (55%)    30,890 (55%)
=================  ==============  ==============

The change in slack between runs 008 and 010 is larger than two small RTL changes explain, and shows how much
the placed slack of this block varies from one placement to the next. In func mode ``scan_en`` is held at 0 by
the mode's constraints at sign-off, where these paths are not timed as data. The flow leaves it free so that
the shift paths get hold repair.

Not checked: hold, the clock tree and routing of this netlist, and the other modes.

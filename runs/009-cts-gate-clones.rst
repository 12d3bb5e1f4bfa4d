Run 009: clock trees with cloned clock gates
============================================

``make cts`` on the placed database of run 008 (commit ae628bd with the stage's changes in the tree), 4 threads,
26 minutes. A first attempt with the gates only sized and ``-no_insertion_delay`` was stopped in its setup repair:
its tree left 252 ps of setup skew, with the registers behind the 35 gates of over 64 registers (up to 189)
arriving 170 ps after the rest.

Three trees of the same placed database (run 007's netlist) had been compared first, tree only, with the
macros hung on the register tree and without the cfg_clk delay:

=====================================  ==========  ===========  =============================
Figure (slow corner, ps)               As before   Gates sized  Gates sized, no insertion delay
=====================================  ==========  ===========  =============================
Clock gates, mean arrival              511.4       489.0        375.5
Registers, mean arrival                583.1       554.2        440.3
Setup TNS before repair (ns)           -304.3      -296.5       -109.0
=====================================  ==========  ===========  =============================

The stage now splits every gate into clones of at most 24 registers, grouped west to east (234 clones), sizes
each clone to ICGx2 or ICGx3 in LVT, and builds the tree with ``-no_insertion_delay``, so that the gates are
balanced with the registers. It then hangs the 16 macro clock pins on the register tree, and adds BUFx2 delay
buffers at the cfg_clk root, measured one at a time, until the two clocks' mean arrivals meet.

::

   cts: 234 clock gate clones
   cts: mean arrival core_clk 432.8 ps, cfg_clk 105.3 ps
   cts: 18 delay buffers on cfg_clk, mean arrival 430.0 ps against 432.8 ps
   cts: gate       2217 pins, slow arrival min 392.8 mean 410.9 max 433.1 ps
   cts: register  20038 pins, slow arrival min 391.1 mean 458.9 max 528.4 ps
   cts: macro        16 pins, slow arrival min 408.4 mean 433.1 max 461.7 ps
   [INFO RSZ-0032] Inserted 10518 hold buffers.
   worst slack max -19.1
   tns max -702.8
   worst slack min -79.1
   Design area 33865 um^2 60% utilization.

.. image:: img/cts_009.png

==================  =========  ==============  ==============
Figure              Run 008    Tree            After repair
==================  =========  ==============  ==============
Setup WNS (ps)      -100.9     -162.9          -19.1
Setup TNS (ns)      -20.9      -147.8          -0.7
Hold WNS (ps)       n/a        -110.3          -79.1
Setup skew, core    n/a        208.6           207.6
Area (um2)          30,974     n/a             33,865 (60%)
==================  =========  ==============  ==============

The worst setup path is the one of runs 007 and 008 seen from the other side: the UD narrow macro's read data
through the SEC-DED decode into the get arm's arm logic (``u_get/valid_q[194]``, -19.1 ps). The tree still
misses its targets. The trunk has eight buffer levels to the leaves (392 ps at SS) and the tree builder puts two
more levels under each gate, so the gated registers arrive about 70 ps after the free ones and the latest at
528 ps, against at most 50 ps of skew and 400 ps of insertion. Hold repair stopped at -79.1 ps with 10,518
buffers, mostly on scan inputs between gated and free registers.

Not checked: the figures are on placement parasitics with the typical-only SRAM views derated, so they are
estimates, and only the functional mode was timed.

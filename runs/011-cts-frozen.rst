Run 011: clock trees of the frozen RTL
======================================

``make cts`` on the placed database of run 010 (commit 7e0538e), 4 threads, 30 minutes, beside a routing run.
The stage is that of run 009: 234 gate clones, the tree with ``-no_insertion_delay``, the macros on the register
tree, the cfg_clk delay chain, then repair at both corners.

::

   cts: 234 clock gate clones
   cts: mean arrival core_clk 429.2 ps, cfg_clk 106.6 ps
   cts: 18 delay buffers on cfg_clk, mean arrival 430.0 ps against 429.2 ps
   [INFO RSZ-0032] Inserted 10502 hold buffers.
   worst slack max -2.3
   tns max -3.2
   worst slack min -59.1
   Design area 33766 um^2 60% utilization.

.. image:: img/cts_011.png

Setup is nearly met. The worst endpoints are the clock gates' SE pins, reached from ``scan_en``, which the
functional mode holds at 0 at sign-off. The worst hold path is ``u_get/wide_corrected_q`` to
``u_get/out_index_q[5]`` (-59.1 ps). Hold repair stopped with misses between registers whose clocks arrive up to
200 ps apart, a gated register launching and a free one capturing.

``make clock-tree`` on this database (placement parasitics, no OCV):

==============================  ========  =========  ======
Figure at SS                    core_clk  cfg_clk    Target
==============================  ========  =========  ======
Skew (ps)                       147.1     22.4       50
Insertion delay, latest (ps)    489.9     450.4      400
Mean difference (ps)            12.9                 50
==============================  ========  =========  ======

==================  ==============  ==============  ==============
Figure              Run 009         Run 011, tree   Run 011, repair
==================  ==============  ==============  ==============
Setup WNS (ps)      -19.1           -198.1          -2.3
Setup TNS (ns)      -0.7            -95.2           -0.003
Hold WNS (ps)       -79.1           -89.1           -59.1
Hold buffers        10,518          n/a             10,502
Area (um2)          33,865          n/a             33,766 (60%)
==================  ==============  ==============  ==============

The skew comes from the subtrees that the tree builder still puts under each gate clone (two BUFx12 levels, about
50 ps) and from the eight trunk levels. Bringing the gated registers back toward the free ones, by building the
gated nets without their own buffers or by delaying the free leaves, is the next step for the tree, with the
hold buffers that the skew costs.

Not checked: routing of this database, the other modes, and extracted parasitics.

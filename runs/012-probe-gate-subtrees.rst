Probe 012: clock gates driving their registers without subtrees
===============================================================

A scratch session on the database of run 011 took out every buffer that the tree builder had put below a clock
gate or gate clone and connected the registers straight to the gate's output, then timed it on placement
parasitics (``flow/cts.tcl`` was not changed and no database was written).

::

   exp: removed 6651 gate subtree buffers
   cts: register  20039 pins, slow arrival min 367.6 mean 438.7 max 511.4 ps
   worst slack max 7.8
   worst slack min -57.1
   exp: max slew violations 5

==========================  ==============  ==============
Figure                      Run 011         Probe 012
==========================  ==============  ==============
Clock buffers below gates   6,651           0
Register arrival, mean      455.3           438.7
Register arrival, latest    514.4           511.4
Setup skew, core_clk        185.9           177.0
Setup WNS (ps)              -2.3            7.8
Hold WNS (ps)               -59.1           -57.1
Max slew violations         0               5
==========================  ==============  ==============

A gate clone of at most 24 registers drives them without its own tree, with five slew misses left. Taking the
subtrees out removes about 6,650 cells and as many clock nets, which global routing had found crowded in the get
arm's corner, and brings the gated registers 17 ps earlier on average. The latest registers are not behind
gates, so the skew and insertion misses lie in the trunk and its leaves, not in the gates' subtrees.

Next: build the gated nets without subtrees in ``flow/cts.tcl``, repair the few slew misses, and look at the
trunk's latest leaves for the skew.

Not checked: hold repair and routing after the change, and extracted parasitics.

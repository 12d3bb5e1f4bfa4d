Run 027: leaf register groups split by size, tree probe
=======================================================

``flow/cts.tcl`` alone, with the change to ``buffer_direct_registers`` in ``flow/clock_balance.tcl`` that this
record commits, on run 023's placement (the same ``placed.odb`` as run 025), in a worktree of its own. Run 025's
sign-off read 140.9 ps of clock slew at TT on 253 register clock pins, the worst behind one BUFx4f that drives 24
registers over 58.8 x 10.8 um. A leaf's own register group now gets one BUFx4f for every 12 registers or every
30 um of width plus height, whichever needs more, split along the group's longer side.

::

   cts: 391 leaf register groups buffered          (run 025)
   cts: 729 leaf register groups buffered          (run 027)
   clock_balance: after the leaf buffers core_clk: 20661 pins, slow arrival min 342.0 p2 358.0 mean 385.9 p98 414.8 max 421.7, spread 79.7 ps
   cts: 11312 hold buffers

The clock pins' slew was read on each stage's ``cts_func.odb`` with placement parasitics at SS
(a short script of the probe, not committed), with 60 ps as the mark, although sign-off's limit applies at TT:

=============================================  ==============  ==============
core_clk register clock pins, SS, placement    Run 025         Run 027
=============================================  ==============  ==============
Median slew (ps)                               49.4            28.8
98th percentile, latest (ps)                   70.8, 157.9     69.1, 160.5
Pins over 60 ps behind a BUFx4f                227             0
Pins over 60 ps behind a clock gate clone      1,472           1,459
Pins over 60 ps behind a leaf (macros)         3               3
Setup, hold after the tree's repair (ps)       -4.3, +0.3      -3.4, +0.3
Hold buffers after the tree                    11,028          11,312
=============================================  ==============  ==============

The split removes the slew misses behind the leaf buffers and leaves the arrivals as they were (mean 385.9
against 389.1 ps). The remaining slow pins lie behind clock gate clones (ICGx2 with up to 8 registers and ICGx3
with up to 16) and at three macro pins, the worst the register files' read clocks, 38 to 47 um from their leaf.
Whether the gate clones' pins meet 60 ps at TT after routing was not read. The change was not taken to global
route or sign-off.

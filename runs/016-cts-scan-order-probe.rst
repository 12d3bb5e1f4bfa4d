Run 016: probe, scan chains ordered by clock gate
=================================================

Floorplan, placement and ``make cts`` at commit 9d81bed with one change to ``serpentine_order`` in
flow/scan.tcl, in a scratch worktree, 4 threads. Within each 20 um stretch of a 5 um band, the flops behind each
clock gate were stitched together, gated groups first and free flops last. A chain would then step from a late
clock to an earlier one inside a stretch, which is safe for hold. The change is not committed.

The question was whether the hold misses on scan inputs (run 015) come from steps between gated and free branches.
They mostly don't. The count of failing hold endpoints after the tree hardly moved:

=============================  ==========  ==========
After the tree and repair      Run 011     Run 016
=============================  ==========  ==========
Hold endpoints before repair   10,154      9,958
Hold buffers                   10,502      11,020
Setup WNS after repair (ps)    -2.3        -9.2
Hold WNS after repair (ps)     -59.1       -26.6
Area (um2)                     33,766      33,784
=============================  ==========  ==========

Register clock arrivals were the same in both (368 to 516 ps at SS), so the misses follow the spread of arrivals
between neighbouring leaves of the tree, not the gate boundary. A tree with less skew is the fix, and chain order
alone does not remove the hold buffers.

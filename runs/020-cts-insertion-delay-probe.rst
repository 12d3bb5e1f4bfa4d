Run 020: probe, the tree built with insertion delay counted
=========================================================

``make cts`` stage script at commit 7743c3b with one change, in a scratch worktree, 4 threads, on the placed
database of run 019 (the same as run 010's): ``-no_insertion_delay`` left off ``clock_tree_synthesis``, so that the
tree builder counts the clock gates' and the macros' insertion delay when it balances the register tree. The change
is not committed.

The question was whether the tree builder's own latency balancing lowers core_clk's skew, and with it the hold
buffers. It does not: the skew and the hold buffers both rose.

=================================  ==========  ==========
From flow/build/cts.log            Run 019     Run 020
=================================  ==========  ==========
core_clk setup skew, after tree    187.0 ps    240.2 ps
core_clk hold skew, after tree     -200.6 ps   -177.7 ps
Setup WNS after the tree           -198.1 ps   -232.7 ps
Hold WNS after the tree            -89.1 ps    -79.5 ps
Hold buffers                       10,502      12,974
Setup WNS after repair             -2.3 ps     -13.3 ps
Hold WNS after repair              -59.1 ps    -50.2 ps
Area after repair (um2)            33,766      33,960
=================================  ==========  ==========

The skews are OpenSTA's report_clock_skew with 38 ps of uncertainty in them, on placement parasitics with both
corners loaded. In run 020 the latest leaf is a counter bank's SRAM read clock, which the stage hangs on the register
tree after it is built, and the earliest a clock gate clone's input, which the builder now clocks early to pay for
the gate. The flag stays on.

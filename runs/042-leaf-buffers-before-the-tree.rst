Run 042: leaf buffers before the tree and smaller leaves, for the core_clk skew and insertion targets
=====================================================================================================

Run 041 signed off with the core_clk tree at 63.6 ps of skew and its latest register at 403.1 ps at SS, after the
ECO stage's clock balance had taken the routed tree from 118.0 ps. Run 039, on the RTL before the four mends, had
read 54.4 ps and 389.3 ps. This run finds where the spread comes from in the tree stage, changes only
flow/cts.tcl and flow/clock_balance.tcl, and takes the flow from the tree on. Its RTL, constraints and placement are
run 041's.

The placement was taken from a clean checkout of commit 9198d44, whose flow files are run 041's, and its placed
database prints run 041's figures (HPWL 1,446,204 um, -166.63 ps). The tree stage of that commit, run again in
this build folder, printed run 041's figures too (814 gate clones, 108.1 ps of spread after the leaf buffers, 9,890
hold buffers, 33,906 um2). Its slack after repair was not read before the log was overwritten, so the table of runs
gives it as n/a. The grt stage on that tree read the same 107.5 ps of spread at SS at global route, and was then
stopped.

Cause
-----

The tree stage's own report shows the spread before any routing. On placement parasitics at SS, run 041's tree
read::

    clock_balance: after the tree core_clk: 20975 pins, slow arrival min 340.8 p2 348.9 mean 396.0 p98 443.4 max 465.1, spread 124.2 ps
    clock_balance: after the leaf buffers core_clk: 20975 pins, slow arrival min 357.0 p2 372.7 mean 405.2 p98 442.2 max 465.1, spread 108.1 ps

The arrivals of every sink and of every cell above it were read out of run 041's ``cts.odb`` with the same
parasitics. The leaves' inputs arrive between 308.6 and 331.8 ps. Most of the spread comes from the last two cells.

- The tree's 468 leaves are all BUFx16f, and their own delay went from 26 to 73 ps. The tree builder had balanced
  its leaves for the registers that it saw. The leaf buffers of the directly clocked registers were inserted after
  the tree and took those registers off the leaves. After that, 260 leaves drove four loads or fewer (36 ps at
  the mean). The leaves of clock gates still drove 20 to 29 (49 to 52 ps at the mean, 73 ps at most).
- A heavy leaf's slew also slowed the gates behind it. ICGx4 clones of eight registers took 48 ps at the mean and
  69 ps at most, and ICGx2 clones of one to three registers took 30 ps.

The latest registers were ``u_get/g_entry[246]`` and ``g_entry[248]``, behind ``clkbuf_leaf_295_core_clk``. That
leaf drove 25 gates and two macro clock pins, and its output arrived at 394.0 ps. The ICGx4 behind it then arrived
at 462.6 ps. The same registers were the latest in run 041's sign-off, behind the same gate, which the ECO stage
had made SL.

Trials
------

Each trial ran flow/cts.tcl up to the tree's report on run 041's placement, with three to five threads, side by
side. The figures are those of ``clock_balance: after the tree``, at SS on placement parasitics, in ps:

==================================================  =======  =======  =======  =======  ======
Tree stage                                          Min      p2       p98      Max      Spread
==================================================  =======  =======  =======  =======  ======
Run 041 (leaf buffers after the tree, 24 in 40 um)  357.0    372.7    442.2    465.1    108.1
Leaf buffers before the tree, 24 in 40 um           309.4    374.9    433.4    452.2    142.8
The same, leaves of 12 in 25 um                     351.6    368.7    422.7    444.6    93.0
The same, leaves of 8 in 20 um                      361.0    377.1    425.2    447.9    86.9
The same, leaves of 16 in 30 um (this run)          353.7    369.6    416.6    437.6    83.9
16 in 30 um, gate clones within 25 um               353.7    368.2    431.3    439.7    86.0
16 in 30 um, gate clones of 12                      347.9    363.6    425.3    440.6    92.7
12 in 25 um, gate clones of 8                       353.9    368.0    432.2    463.8    109.9
==================================================  =======  =======  =======  =======  ======

With the leaf buffers before the tree and leaves of 24, the leaves drove 25 to 29 sinks. Their delay rose to 51 to
90 ps, and a posted macro hung on a higher net arrived at 309.4 ps. Gate clones of eight made more sinks and more
leaves, and their spread went up. Two trials of a balance by cell size after the tree also ran. One split the
latest leaves and then made early leaves and gates smaller. The other took every leaf and gate a size at a time
toward a common arrival. Each changed its parent's load, so that its siblings moved as well, and both ended
wider, at 111.9 and 141.0 to 153.7 ps. They are not in the flow.

Change
------

flow/cts.tcl puts core_clk's directly clocked registers behind leaf buffers before the tree. Each buffer drives at
most 12 registers within 30 um, cut along the longer side as the gate clones are. The buffer is BUFx5, because the
tree builder skips a clock net that already drives one of the buffers in its list (CTS-0105). The tree builder
then sees only clock gate clones and leaf buffers as sinks. It clusters at most 16 of them within 30 um on a leaf,
in place of 24 within 40 um. A macro clock pin is hung on the nearest leaf that drives leaf buffers. The step that
added the leaf buffers after the tree, and its procedures in flow/clock_balance.tcl, are removed.

Tree stage
----------

``make cts`` with the change, on four threads, 41 minutes::

    cts: 1049 leaf buffers for directly clocked registers
    clock_balance: after the tree core_clk: 20975 pins, slow arrival min 353.7 p2 369.6 mean 389.1 p98 416.6 max 437.6, spread 83.9 ps
    cts: mean arrival core_clk 361.5 ps, cfg_clk 112.3 ps
    cts: 14 delay buffers on cfg_clk, mean arrival 367.0 ps against 361.5 ps

==============================================  ==================  ==================
Tree stage, placement parasitics                run 041             run 042
==============================================  ==================  ==================
core_clk spread at SS after the tree            108.1 ps            83.9 ps
core_clk latest, mean at SS                     465.1, 405.2 ps     437.6, 389.1 ps
Setup WNS, TNS after repair                     -26.9 ps, -0.71 ns  -25.1 ps, -1.38 ns
Hold WNS after repair                           +8.8 ps             -0.7 ps
Hold buffers                                    9,890               9,127
Area after repair                               33,906 um2          33,708 um2
==============================================  ==================  ==================

The latest registers are now in the posted table's queue, ``u_match/u_posted/u_queue/g_slot[0]`` and ``[3]``.
They sit behind ICGx5 clones of 16 registers, on leaves that arrive at 373 to 382 ps. The earliest sinks are the
macro clock pins at 353.7 ps. The hold report after repair reads -0.7 ps at its worst, where run 041's read +8.8 ps.
The grt stage repairs hold again to 18 ps.

.. image:: img/clock_tree_042_cts.png
   :alt: Clock nets, buffers and gates of run 042's tree stage (make layout-views LAYOUT_SOURCE=build/flow/cts.odb
         LAYOUT_TAG=_042_cts)

Global route
------------

``make grt`` on this tree (four threads) reads, after the global route and before any repair::

    clock_balance: global route core_clk: 20975 pins, slow arrival min 347.3 p2 365.1 mean 386.1 p98 416.9 max 439.5, spread 92.2 ps

Run 041's grt stage read 107.5 ps there, with its latest register at 459.4 ps and a mean of 400.7 ps. cfg_clk reads
a mean of 415.2 ps, as in run 041, so the two clocks' mean arrivals now lie 29.1 ps apart (run 041: 14.5 ps). The
stage's repair had not ended when this record was written.

What is left
------------

The spread that decides the targets is the one on the routed wires after the ECO stage's clock balance. Run 041's
spread rose from 108.1 ps here to 107.5 ps at global route and 118.0 ps on the route SPEF. No stage after the tree
has been judged yet for this run. The grt stage was started on this tree, and the detailed route, the ECO stage
and sign-off have not run. Nothing in this record shows that the targets are met.

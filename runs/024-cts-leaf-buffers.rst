Run 024: clock tree, second attempt, on run 023's placement
==========================================================

``make grt`` at commit 240763e in run 023's worktree. Placement was not rebuilt (its inputs are unchanged), so the
tree and global route start from run 023's ``placed.odb``. Two changes follow from run 023's reading of the tree:
clock gates are cut into clones of at most 16 registers (24 before), and the registers that a leaf buffer drives
directly get a BUFx4f of their own at their centre (``buffer_direct_registers`` in ``flow/clock_balance.tcl``), so
that every register sits one cell below the leaves, as the gated ones do.

Tree
----

::

   cts: 896 clock gate clones
   clock_balance: after the tree core_clk: 20661 pins, slow arrival min 321.0 p2 334.7 mean 377.2 p98 415.3 max 421.7, spread 100.7 ps
   cts: 391 leaf register groups buffered
   clock_balance: after the leaf buffers core_clk: 20661 pins, slow arrival min 342.0 p2 365.5 mean 389.2 p98 415.8 max 459.0, spread 117.1 ps
   cts: 12236 hold buffers
   cts: register  20816 pins, slow arrival min 339.5 mean 387.3 max 442.9 ps
   cts: macro        16 pins, slow arrival min 358.0 mean 419.7 max 457.4 ps

============================================  ==========  ==========  ==========  ==========  ==========
core_clk, slow corner, placement parasitics   Earliest    2nd pct     98th pct    Latest      Hold bufs
============================================  ==========  ==========  ==========  ==========  ==========
Run 023, clones of 24, after the tree         316.0       324.7       438.3       456.3       10,929
Run 024, clones of 16, after the tree         321.0       334.7       415.3       421.7       n/a
Run 024, with the leaf buffers                342.0       365.5       415.8       459.0       12,236
============================================  ==========  ==========  ==========  ==========  ==========

Clones of 16 alone narrowed the spread from 140.3 to 100.7 ps. The leaf buffers brought 96% of the clock pins
within 50.3 ps (365.5 to 415.8 ps), against 80.6 ps before them, but the tails widened: the latest are now the
macros' clock pins (``u_match/u_unexp/g_bank[0].u_ud_narrow/u_macro/clk`` at 457.4 ps), which the stage hangs
on a leaf before the leaf buffers are added, so that they now sit behind a BUFx4f with the leaf's registers. The
functional hold repair after the tree added 12,236 buffers against 10,929 in run 023; which paths took them was
not read. Setup after the tree's repair is -38.4 ps and hold +0.4 ps on placement
parasitics.

The scan_shift session then needed far fewer buffers than in run 023 (worst hold before its repair -61.6 ps, after
+10.6 ps):

::

   cts_scan: 560 hold buffers

In all, the two hold repairs after the tree added 12,796 buffers, against 17,644 in run 023.

Next for the tree: leave the macros' clock pins on the leaf itself when the leaf's registers get their buffer, and
read the hold endpoints by the clock pins at each end before the third attempt.

Global route
------------

::

   clock_balance: global route core_clk: 20661 pins, slow arrival min 342.9 p2 366.4 mean 394.1 p98 425.1 max 455.6, spread 112.7 ps
   clock_balance: global route cfg_clk: 169 pins, slow arrival min 387.9 p2 388.9 mean 395.0 p98 397.6 max 397.7, spread 9.8 ps
   eco: grt_before
   worst slack max -162.4
   tns max -46020.6
   worst slack min -16.9
   tns min -400.1

========================================  ===============  ===============
At global route, before its repair        Run 023          Run 024
========================================  ===============  ===============
core_clk spread, slow corner (ps)         170.2            112.7
core_clk middle 96% (ps)                  135.0            58.7
core_clk latest arrival (ps)              507.1            455.6
Setup WNS (ps), TNS (ns)                  -146.0, -70.3    -162.4, -46.0
Hold WNS (ps), TNS (ns)                   -30.6, -7.8      -16.9, -0.4
========================================  ===============  ===============

On global-route parasitics the second attempt halves the spread of the middle 96% and takes 51 ps off the latest
arrival, which is still above the 400 ps insertion target, and the skew target of 50 ps is not met. Hold before the
stage's repair is almost met. The worst setup endpoint before repair is u_match/m5_q[170], the M4 decision that the
placed run 023 showed worst; run 023 after its repair ended at the M2 admission.

After the stage's repair and the incremental route of the moved nets:

::

   [INFO RSZ-0094] Found 1086 endpoints with setup violations.
   grt: 426 hold buffers
   eco: grt_after
   worst slack max -124.2
   tns max -21191.3
   worst slack min 5.9
   tns min 0.0
   eco: 178 slew and capacitance violations
   Design area 33577 um^2 59% utilization.

Hold is met at both corners on global-route parasitics with 426 buffers (run 023: -23.7 ps after 3,111), global
routing has no overflow (38.0% usage), and setup misses by 124.2 ps (21.2 ns in all) at ``u_match/best_key_q``,
the M4 decision's result. Timing is not nearly met, so this run was not routed in detail either. The next work is
that path and the M2 admission of run 023, which the RTL change lengthened, and the macros' clock pins in the tree.

Not checked in this run: detailed routing, extraction, sign-off, and the electrical violations' nets.

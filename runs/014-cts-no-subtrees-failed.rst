Run 014: clock tree without gate subtrees, stopped by a crash
=============================================================

``make cts`` on the placed database of run 010 with commit 53beff5, which takes out the buffers below each
clock gate right after the tree (as in probe 012) with ``odb::dbInst_destroy`` and ``odb::dbNet_destroy``, and
sizes clones of more than 16 registers to ICGx4. The tree and the delay chain were built, and the stage then
crashed in its first repair:

::

   cts: 6651 buffers below the clock gates taken out
   cts: 17 delay buffers on cfg_clk, mean arrival 412.6 ps against 410.2 ps
   worst slack max -171.5
   worst slack min -73.3
   cts: max slew violations 337, max capacitance violations 1, max fanout violations 0
   cts: register  20039 pins, slow arrival min 368.8 mean 437.2 max 497.9 ps
   Signal 11 received
    2# sta::dbNetwork::net(sta::Term const*) const in /usr/local/bin/openroad.bin
    4# rsz::RepairDesign::repairDriver(...) in /usr/local/bin/openroad.bin

Before the crash the tree showed what probe 012 predicted: register arrivals 17 ps earlier on average and the
latest at 497.9 ps against 514.4 ps in run 011. It also showed 337 slew violations, against 5 in the probe,
where the larger gates kept ICGx3; which gates they are was not looked at.

The crash comes from the repair reading a net that the script had destroyed behind the timer's back, or a
port-level term of one, most likely the empty nets left between removed buffers. The change was reverted, so
the flow is that of run 011 again. A scratch session on run 011's database then tried the resizer's own
``remove_buffers`` with the 6,651 names listed, which removed 25,728 buffers, the trunk as well, and left
162,247 slew violations:

::

   exp: 6651 subtree buffers
   [INFO RSZ-0026] Removed 25728 buffers.

The next attempt should therefore build the gated nets without trees in the first place, or destroy the buffers
before the timer is first built on the database (in a session of its own that writes the database).

Not checked: anything after the tree.

Run 038: a clean checkout, and the scan-enable nets split at global route
==========================================================================

Run 037's whole sign-off failed electrical alone: 18 scan-enable pins over the slew limit at SS behind two BUFx10
drivers that global route had read under it, and the port ``scan_out[22]``, which shared a net with logic. This
run takes the flow from a clean checkout with an empty build folder, with two changes since run 037: every scan
output behind a buffer of its own (45243a9), and, at global route, the scan-enable pins of any net with more than
32 of them split into groups behind buffers of their own (c59f458, 2aed60b).

How it ran
----------

- ``git clone`` of the repository at 2fd4185 into a new folder, ``build`` linked to a new, empty folder, and
  ``make signoff`` started (``time make signoff``). During synthesis, the checkout was fast-forwarded to
  c59f458, which changes only ``flow/grt.tcl``; every stage reads its scripts when it starts, so synthesis,
  floorplan, grid, placement and the tree ran on files identical to those of c59f458.
- The grt stage stopped 14 minutes in, at the first buffer of the split:

  ::

     Signal 8 received
      2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
      3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
      4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

  ``insert_buffer`` legalizes each new buffer through the detailed placer, whose grid a session builds on that
  placer's first run; the grt stage had not run it yet. (The split had been tried on run 036c's global-route
  database in a session that did not crash; a second trial, on this run's tree with the placer run first, split
  323 nets with 700 buffers and ended normally.) Commit 2aed60b runs the placer once before the split; the
  checkout was fast-forwarded to it and ``make signoff`` started again in the same build folder, so synthesis to
  the tree were taken by their content keys, unchanged, and the grt stage and all after it ran from 2aed60b.
  Files read by synthesis to the tree are identical in 2fd4185, c59f458 and 2aed60b.

Synthesis to the tree
---------------------

Synthesis, floorplan, grid, placement and the tree repeated run 036c's figures: placement -118.75 ps of setup
(TNS -42.8 ns), 31,886 um2 against 31,885 (the 32 scan-output buffers), and after the tree -33.3 ps of setup,
+9.7 ps of hold and 9,994 hold buffers, the core_clk sinks arriving over the same spread. Placement took 16
minutes, the tree 16.

Global route
------------

The split took 323 nets apart with 700 BUFx6f buffers:

::

   grt: split net16750, 84 scan-enable pins over 89.4 x 13.5 um into 3, 2 other loads
   grt: split net17005, 58 scan-enable pins over 21.0 x 12.1 um into 2, 0 other loads
   grt: 323 scan-enable nets split by 700 buffers

(names from the trial on run 036c's database, where the two drivers of run 037's misses drove these nets.) With
global-route parasitics loaded, each insertion updates them, and the split took 19 minutes.

=============================  ===============  ===============
Global route, after repair     run 036c         run 038
=============================  ===============  ===============
Setup WNS at SS                +40.3 ps         +16.9 ps
Hold WNS at FF                 +17.7 ps         +18.0 ps
Slew and capacitance misses    0                0
core_clk spread at SS          87.2 ps          86.3 ps
Hold buffers                   3,281            3,302
Area                           34,055 um2       34,130 um2
=============================  ===============  ===============

The worst setup path ends at the clock gate enable ``u_get/g_entry[80].u_gate/u_icg/ENA``. The stage took 88
minutes.

Detailed route
--------------

``make route`` on 12 threads ended with no violation after 15 passes, in 1 h 34 min, with a peak of 47.8 GB
(up to 7.3 GB in the swap file). Violations by pass:

::

   66225 17949 16272 2217 689 434 144 108 75 76 47 47 4 4 0
   [INFO DRT-0267] cpu time = 14:34:45, elapsed time = 01:33:44, memory = 39053.01 (MB), peak = 47801.96 (MB)
   route: 0 routing violations

=============================  ===============  ===============
Route stage, route SPEF        run 037          run 038
=============================  ===============  ===============
Setup WNS at SS                -18.8 ps         -37.7 ps
Setup TNS                      -392.1 ps        -1,277.5 ps
Hold WNS at FF                 +2.1 ps          -4.1 ps
Slew and capacitance misses    55               80
Of them on scan-enable pins    55               0
=============================  ===============  ===============

No scan-enable pin misses its slew limit any more. The 80 misses are functional pins (A and A1 of gates
``_153444_`` to ``_153644_``, up to 406.5 ps at SS against 320) on two nets that placement's repair buffered:
``net16427``, a BUFx10 with 105 loads over 15 x 8 um, and ``net14364``, a BUFx5 with 45 loads over 25 x 17 um
(a probe of the routed database). Global route read none over the limit. In run 037 the same kind of net read up
to 324.9 ps (``_172401_/A``). The worst setup paths end at ``u_match/g_repost[*].behind[111..118]``, the repost
queue of the change after freeze, which global route read at +16.9 ps or more (its worst path was +16.9 ps);
the worst hold path,
as in run 037, ends at the scan input of ``u_match/g_bucket[41].count_q[5]``.

ECO stage
---------

The clock balance (683 swaps, 8 minutes) took core_clk from 96.9 to 56.1 ps of skew and from 420.5 to 391.5 ps of
insertion at SS on the route SPEF (run 037: 53.7 and 389.7 ps). The earliest sinks are again macro clock pins;
the latest, ``u_match/u_cam/g_entry[0].value[54]``, sits behind a clock gate clone that is SL already.

The timing ECO made 121 swaps; the two slew drivers went from L to SL, with no faster flavour left:

==============================  ==================  ====================
Flow's view, route SPEF         route stage         after ECO
==============================  ==================  ====================
Setup WNS at SS                 -37.7 ps            -20.7 ps (TNS -488.0 ps)
Hold WNS at FF                  -4.1 ps             -3.1 ps
Slew and capacitance misses     80                  77 (up to 403.5 ps)
==============================  ==================  ====================

Setup stops at the repost queue, where every cell on the worst paths is SL already::

   eco: setup at u_match/g_repost[1].behind[111]$_DFFE_PP_/D has no faster cell left (-19.3 ps)

Hold stops at ``u_match/g_bucket[41].count_q[5]/SI`` (-3.1 ps at FF), whose clock gate the ECO took to SL.

Sign-off
--------

``make final`` wrote the final database and GDS; ``make signoff`` then started the whole sign-off
(``signoff run -j 12 --record``) and ``make views``. The session closed before either ended. In the next
session the clone was fast-forwarded to 842795d, which changes no file that a stage reads (records, README and
``signoff/pending`` only), and ``make signoff`` was run again in it: every stage through ``make final`` and the
views were taken by their content keys, and the whole sign-off and the project's own checks ran to the end
(71 minutes for the sign-off command). The verdict read the pending rows of 842795d::

   SIGNOFF OPEN waitara_rme (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 67 pins over; worst _153626_/A 0.3799 ns (at most 0.32)
         fail slew/func/TT: 55 pins over; worst _153626_/A 0.384 ns (at most 0.32)
         fail slew/func/FF: 70 pins over; worst _153626_/A 0.4035 ns (at most 0.32)
         (the same in scan_shift and mbist)
   OPEN  slack        64 of 66 items passed
         fail setup/func/SS: -0.02066 ns (at least 0), u_match/m3_q[353]$_SDFF_PN0_/QN to
         u_match/g_repost[1].behind[111]$_DFFE_PP_/D; 28 of 46103 endpoints miss, by 0.488 ns in all
         (the same in mbist)
   PASS  size, structure, placement, design, equiv, grid, lvs, bench, coverage, gatesim, crossings, drc,
         mutants, macros, power, parasitics, corners, ir, rtl, exceptions, constrained, clocks, sdc, routing,
         goals

Lock is not applicable in a clone without the locked limits beside it. Port_buffers passed, so every scan
output is buffered, and no scan-enable pin misses its slew limit; the slew misses are the two functional nets
above. Hold passed in every mode and corner, where the flow's view read -3.1 ps at FF. IR drop is 2.30% on VDD
(16.1 mV, at ``u_counter/g_bank[1].u_ct/u_macro``) and 2.09% on VSS, against 2.4%; the clocks check reads
47.5 ps of clock slew at TT (at most 60) and at most 14.8 ps of port skew at SS.

The project's own checks: scan-sim passes (32 chains shifted 922 cycles), slvt-share passes (7.17%), reset-x
passes (274 core cycles); utilization fails at 55.07% and clock-tree at 56.1 ps of core_clk skew at SS on
sign-off's SPEF (insertion 391.5 ps, earliest ``u_match/u_unexp/g_bank[1].u_uk/u_macro/clk``, latest
``u_match/u_cam/g_entry[0].value[54]``), both listed in ``signoff/pending``. The pictures of the final database
are ``runs/img/routed_038.png`` and ``runs/img/clock_tree_038.png`` (``make layout-views LAYOUT_TAG=_038``).

What follows
------------

- The split closes the scan-enable class of run 037's electrical miss. Nets with many loads on functional logic
  show the same gap between global route and the routed wires; a split or a fanout limit for them, judged at
  global route against the routed figure, is the next candidate.
- The repost queue's ``behind`` paths lost at least 54.6 ps from global route to the route stage (+16.9 ps or
  more, to -37.7 ps); run 037's worst path lost 59.1 ps from +40.3 ps. Global route ended at +16.9 ps against its 40 ps setup
  margin, since its repair works on the worst tenth of the endpoints under that margin; a margin that holds for
  every endpoint before routing is the other candidate.

Run 023: the closure flow on the changed RTL, synthesis to global route
=======================================================================

``make grt`` and then ``make route`` in a worktree of commit 3b954ec (the RTL of bec7a7a with its six-entry repost
queue, and the flow changes of 5757da9 to 3b954ec), with the route stage of 32f3be2 and later (twelve threads), on
an empty build folder. Every figure is from the stage logs of this run.

Stage times
-----------

=====================  ==========  ==============================================================
Stage                  Minutes     Result
=====================  ==========  ==============================================================
synth                  3           103,073 cells (98,444 in run 019)
floorplan and pdn      1           utilization 55.1% on the frozen outline (54.0% in run 019)
place                  21          setup -128.3 ps, TNS -25.1 ns (placement parasitics, ideal clocks)
cts                    16          779 gate clones, 13 cfg_clk delay buffers, 10,929 hold buffers
cts_scan               4           6,715 hold buffers in scan_shift
grt                    see below
=====================  ==========  ==============================================================

The synthesized netlist is 4,629 cells larger, most of it the repost queue, and the floorplan reaches 55.1%, so
``make check-floorplan`` and ``make utilization`` fail on the 54% target (both listed in signoff/pending). The
placed setup miss lies on u_match's M4 decision (``u_match/fwd_uk_index_equal_q[0]`` to ``u_match/m5_q[173]``,
-128.3 ps, 23 levels), which now also frees an entry that holds an uncorrectable word; run 019's placement read
-12.6 ps. ``signoff run --early`` on the placed database passes (placement, constrained, sdc).

Placement order
---------------

Buffering every port after the chains were stitched, so that the scan inputs get their buffer, left scan_en to
repair_design after placement, which drove it through 19 BUFx16f in series:

::

   19   26.7   32.5   70.2 2002.3 v load_slew2165/Y (BUFx16f_ASAP7_75t_R)
   ...
   27   32.7   36.2   54.4 3072.7 v load_slew2009/Y (BUFx16f_ASAP7_75t_R)
                            -672.8   slack (VIOLATED)

The placed setup slack was -2,510 ps. The ports are now buffered before global placement, as in run 019, where the
timing-driven placement builds scan_en a tree of four levels, and the 32 scan inputs get a buffer each after
stitching (``place: 32 scan input buffers``).

Clock tree
----------

Trees on the two clock pins' nets, with every gate cut into clones of at most 24 registers within 40 um (run 022).
The spread of the register and macro clock arrivals at the slow corner:

==============================================  ==========  ==========  ==========  =========
core_clk clock pins, slow corner                Earliest    Mean        Latest      Spread
==============================================  ==========  ==========  ==========  =========
Run 019 after repair, placement parasitics      367.6       455.3       514.4       146.8
Run 023 after the tree, placement parasitics    316.0       375.8       456.3       140.3
Run 023 after repair, placement parasitics      316.3       374.5       445.1       128.8
Run 023 at global route                         336.9       409.9       507.1       170.2
==============================================  ==========  ==========  ==========  =========

The rows after repair count the registers alone (report_sink_classes); the others count the macros' clock pins too.

The tree is about 70 ps shorter than run 019's, but its spread is not smaller, and hold repair after the tree
still added 10,929 buffers (10,502 in run 019). Which leaves hold the earliest and latest registers was not read
in this run. The skew target of 50 ps is not met by this attempt, the first of the three that the specification's
rule for a missed target asks for.

Scan shift hold
---------------

The scan_shift session found the reset ports' removal and the BIST's paths into the macros short, which the
functional constraints do not time:

::

   cts_scan: before repair
   worst slack min -81.8
   tns min -10409.8
   Startpoint: cfg_rst_n (input port clocked by scan_clk)
           -81.8   slack (VIOLATED)
   Startpoint: u_mbist/bist_we$_SDFF_PN0_
           -56.0   slack (VIOLATED)
   [INFO RSZ-0032] Inserted 6715 hold buffers.
   cts_scan: after repair
   worst slack min 7.1

Removal of cfg_rst_n is now +20.2 ps at the synchronizer, so the ECO's fixed delay cells are taken out. The
6,715 buffers are the price of timing scan_shift's hold at 15 ps of margin with scan_en free.

Where the spread lies
~~~~~~~~~~~~~~~~~~~~~

A scratch session on ``cts.odb`` (placement parasitics, slow corner) grouped the registers by the cell that drives
their clock pin:

::

   groups gate: 2762, mean arrival p0 343.4 p10 366.2 p50 379.3 p90 407.4 p100 443.7
   groups buffer: 388, mean arrival p0 316.1 p10 330.9 p50 344.2 p90 361.3 p100 415.9
   spread within a group: p50 0.0 p90 1.6 max 104.8
   gate input to its registers: p10 24.1 p50 24.7 p90 49.5
   latest groups:
     443.7 gate 24 regs, input 368.1, at (301, 45) u_get\/g_result\[8\].u_gate\/u_icg_clone1
   earliest groups:
     318.6 buffer 24 regs, input 279.1, at (272, 113) clkbuf_leaf_341_core_clk

The clock gates sit at the level of the leaf buffers, so the registers behind a gate arrive one gate delay later
than the registers on a leaf: 35 ps apart at the median. The latest are the get arm's result clones of 24
registers, where an ICGx3 takes 75 ps to drive its registers, and the earliest are leaves of 24 ungated
registers in the counter logic. The second attempt should therefore clock the leaves that drive registers
directly one gate delay later (or the gates one level earlier), and cut the gates into clones small enough to
keep the gate delay near its median.

Global route
------------

Global routing has no overflow with the register files' denser straps on M5 to M7 (usage M2 37.8%, M3 53.9%, M4
35.2%, M5 43.2%, M6 30.4%, M7 23.7%, 38.1% in all, against 40.5% on M5 and 37.4% in all in run 019):

::

   clock_balance: global route core_clk: 20661 pins, slow arrival min 336.9 p2 345.2 mean 409.9 p98 480.2 max 507.1, spread 170.2 ps
   eco: grt_before
   worst slack max -146.0
   tns max -70306.5
   worst slack min -30.6

The setup repair found 1,714 failing endpoints and the hold repair 3,008; after repair, rerouting the moved nets:

::

   [INFO RSZ-0032] Inserted 753 hold buffers.
   grt: 3111 hold buffers
   eco: grt_after
   worst slack max -98.9
   tns max -17721.6
   worst slack min -23.7
   tns min -331.9
   eco: 55 slew and capacitance violations
   Design area 34074 um^2 60% utilization.

The hold repair ran its 3,000 iterations with the worst endpoint at -23.7 ps throughout
(``u_match/u_posted/u_queue/g_slot[0].word_q[61]`` scan input). The worst setup paths end at ``u_match/m2_q[6]`` and
``u_match/u_unexp/uk_addr_q[0]`` (-98.9 and -95.5 ps), the admission into M2, which the repost queue of the RTL
change now also feeds. With -98.9 ps of setup and 17.7 ns of TNS at global route, timing is not nearly met, so the
detailed route that followed was stopped during pin access and this run ends at ``grt.odb``. The admission path
is the next setup work, at the RTL or in placement.

Detailed router memory
----------------------

Run 022 found that the router's memory follows the design, not the thread count. A probe with
``-droute_end_iter 1`` on this run's ``grt.odb`` at twelve threads measures it for the smaller tree:


::

   Number of components:     136241
   Number of nets:           130224
       Completing 10% with 0 violations.
       elapsed time = 00:01:41, memory = 16162.77 (MB).
       Completing 80% with 40493 violations.
       elapsed time = 00:17:39, memory = 43421.35 (MB).
   [INFO DRT-0199]   Number of violations = 65085.
   [INFO DRT-0267] cpu time = 04:27:20, elapsed time = 00:24:22, memory = 42890.75 (MB), peak = 45350.41 (MB)

==========================  ===================  ===================
First pass                  Run 019, 8 threads   Run 023, 12 threads
==========================  ===================  ===================
Components, nets            126,841, 119,875     136,241, 130,224
Memory at 10%               16.0 GB              16.2 GB
Elapsed, violations         26 min 27 s, 66,351  24 min 22 s, 65,085
Peak                        45.6 GB              45.4 GB
==========================  ===================  ===================

With 7% more cells and nets (the repost queue and the scan_shift hold buffers) the router peaked at the same 45 GB,
and twelve threads took the first pass only two minutes faster, while the cts stage of run 024 shared the machine.
The memory is therefore not yet brought inside the machine: the remaining levers are fewer cells (the 17,644
hold buffers of this run are 13% of them) and the router's own data per region, which this run did not measure.
The probe was stopped after its first pass.

Not checked in this run: detailed routing, extraction and sign-off.

Run 022: probes on run 019's databases: the clock tree, the detailed router's memory and the ECO's global route
==============================================================================================================

Scratch sessions on the placed, global-routed and routed databases of run 019 (commit 7743c3b), with the stage
scripts of commits 5757da9 to d638c93. No database of these probes is used by the flow.

Clock tree
----------

Run 019's tree hangs a subtree of its own below each of 234 gate clones and reached 147.3 ps of core_clk skew and
491.4 ps of insertion on placement parasitics. The probes build trees on the two clock pins' nets alone
(``clock_tree_synthesis -clk_nets``), so that each clone drives its registers directly, and read the spread of the
register arrivals at the slow corner on placement parasitics (``report_clock_spread``):

::

   clock_balance: before balancing core_clk: 19884 pins, slow arrival min 315.3 p2 323.7 mean 386.0 p98 467.8 max 499.1, spread 183.8 ps
   clock_balance: after balancing core_clk: 19884 pins, slow arrival min 321.3 p2 340.2 mean 430.3 p98 468.4 max 561.2, spread 239.9 ps
   clock_balance: before balancing core_clk: 19884 pins, slow arrival min 323.5 p2 329.4 mean 378.9 p98 437.8 max 454.0, spread 130.5 ps

======================================================  ==========  ==========  ==========  =========
Tree (slow corner, placement parasitics)                Earliest    Mean        Latest      Spread
======================================================  ==========  ==========  ==========  =========
Run 019: subtrees below 234 clones                      346.7       436.2       577.4       230.8
  (sign-off SPEF; 147.3 ps of skew on placement)
Root trees, 234 clones cut west to east                 315.3       386.0       499.1       183.8
  the same, early leaves padded with delay cells        322.1       455.3       596.1       274.0
  the same, early leaves padded with BUFx2 chains       321.3       430.3       561.2       239.9
Root trees, 729 clones by bisection, 24 within 40 um    323.5       378.9       454.0       130.5
======================================================  ==========  ==========  ==========  =========

Padding (``flow/clock_balance.tcl``) pads each early leaf at its driver's input towards the 95th percentile of the
leaf means. The delay cells (HB1xp67 to HB4xp67) have weak outputs, and their slow edge into the leaf buffer or gate
behind them overshot the target by up to 70 ps. Chains of BUFx2 brought 96% of the registers within 128 ps but
raised the latest by 62 ps, most likely where legalization moved the chain cells away from their leaf, and left
the earliest where a leaf also feeds a late gate. Moving late gates one level up the tree and upsizing late leaf
drivers loaded the trunk, and the latest arrival rose to 910.8 ps. The flow therefore builds the root trees, cuts
every gate into clones of at most 24 registers whose box is at most 40 um in half perimeter, and pads nothing.
The earlier cut ordered the registers west to east only, so a clone could take a column of registers the full
height of the core (``img/clock_tree_019.png`` shows them as long horizontal leaves in the get arm).

Detailed router memory
----------------------

``detailed_route -droute_end_iter 1`` on run 019's ``grt.odb`` with four threads, against the route stage's eight:

=========================  ===========  ===========
At 10% of the first pass   8 threads    4 threads
=========================  ===========  ===========
Elapsed                    1 min 58 s   5 min 07 s
Memory                     16.0 GB      15.0 GB
=========================  ===========  ===========

The memory does not follow the thread count. It grows through the first pass as the router takes its workers
batch by batch, so it follows the design (cells, nets and guides for each region), and the route stage keeps eight
threads. This router has no setting for its batch size. The tree of the probes has about 6,650 fewer clock buffers
and nets than run 019's, and the hold buffers should follow the skew, so run 023 measures the memory again.

The ECO's global route
----------------------

Run 021's ECO routed the cleared nets in a fresh session with ``global_route``, whose congestion report gave 7.6%
usage in all: the router saw none of the wires that stayed, planned the cleared nets through full regions, and the
detailed router then met 2.7 million violations. The probe shows the same for the incremental mode:

::

   probe: start_incremental took 17 s
   probe: clearing _005000_
   M2              589445             0            0.00%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 0

In a fresh session ``global_route -start_incremental`` has no usage, and a net whose wire is destroyed is not seen
as changed. The ECO stage (``flow/eco.tcl``) now routes every net globally first, then starts the incremental
mode before its repairs, so that the nets it changes are routed against the usage of all the others, and the routing
stage (``flow/eco_route.tcl``) keeps every wire it did not clear, the clock tree's included.

Not checked here: the trees after hold repair, on global-route or extracted parasitics, and the ECO stage itself.

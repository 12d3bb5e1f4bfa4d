Waitara-RME integration notes
=============================

``waitara_rme`` is hardened as one flat ASAP7 block, and the NIC carries one per port. You connect it between
the port's receive pipeline (west), its transmit scheduler (east) and the host's AXI4-Lite bus (north). Signals,
headers and registers are specified in *Waitara-RME interface* (doc/interface.rst), and the internals in
*Waitara-RME specification* (doc/specification.rst). The block is not signed off yet (see the last section).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Modes
   * - ``core_clk``
     - ``core_clk``
     - 1.25 ns (800 MHz)
     - func, mbist
   * - ``cfg_clk``
     - ``cfg_clk``
     - 2.5 ns (400 MHz)
     - func, mbist
   * - ``scan_clk``
     - ``core_clk`` and ``cfg_clk``
     - 10 ns (100 MHz)
     - scan_shift

``cfg_clk`` must come from the same source as ``core_clk`` at half its rate, with each of its rising edges on a
rising edge of ``core_clk``. At the block pins ``cfg_clk`` therefore rises together with every second rising
edge of ``core_clk`` and falls together with the rising edge in between (waveform 0 and 1.25 ns in the block's
SDC). The block finds the phase itself from a ``cfg_clk`` flop that toggles every cycle, so no phase signal is
needed.

The block times the paths between the two clocks as synchronous, with one core period each and no synchronizer.
Its functional and BIST constraints allow 25 ps of skew between the rising edges at the ``core_clk`` and ``cfg_clk``
pins in either direction, as an inter-clock uncertainty added to the common one (63 ps for setup and 33 ps for
hold). Your tree must deliver the two clocks to the pins within that skew. With ``cfg_clk`` late, the hold checks
from ``core_clk`` to ``cfg_clk`` bind, and with ``cfg_clk`` early, those from ``cfg_clk`` to ``core_clk``. On run
041's final database, with sign-off's extracted parasitics and the functional constraints in one session for each
corner, they keep +24.5 ps (``core_clk`` to ``cfg_clk``) and +13.1 ps (``cfg_clk`` to ``core_clk``) of hold at FF
beyond the budget, +67.2 ps and +87.6 ps at SS, and the setup checks at SS keep +631.9 ps and +401.4 ps. These
paths lie inside the block and are
not in the Liberty models, so a skew between the two pins comes off their slack without showing in your timing
run. The Liberty models contain the insertion delay of the block's own trees in their arcs, so you add no latency
for them.

In scan shift your clock controller drives ``scan_clk`` on both ``core_clk`` and ``cfg_clk``, from the same
edge. The block has no clock multiplexer of its own.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer of their own
clock. They may be asserted at any time, alone or together, with the clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Released into
   * - ``core_rst_n``
     - 3 ``core_clk`` cycles (3.75 ns)
     - ``u_core_reset`` on ``core_clk``, and ``u_core_reset_cfg`` on ``cfg_clk`` for the AXI4-Lite slave
   * - ``cfg_rst_n``
     - 3 ``cfg_clk`` cycles (7.5 ns)
     - ``u_cfg_reset`` on ``cfg_clk``

At power-up, assert both resets and start the clocks before you release them. Release ``core_rst_n`` first and
``cfg_rst_n`` with it or later. This order is the one that the four-state reset simulation (``make reset-x``,
``cfg_rst_n`` two ``cfg_clk`` cycles after ``core_rst_n``) and the testbench's reset of both domains (three core
cycles apart) check. A reset of one domain alone, in either domain, is allowed at any time (interface, "Clocks and
resets").

The release needs no timing from your side. Each reset pin reaches only the clear pins of its synchronizers,
and the block bounds that path itself (one core period from ``core_rst_n``, one ``cfg_clk`` period from
``cfg_rst_n``). In ``test_mode`` the
synchronizers are bypassed and the reset pins act directly.

After a core reset the block sweeps its counter memories for 128 core cycles, and bit 0 of ``STATUS`` (core
ready) then reads 1. The three input streams stay closed until your software writes ``SESSION``, which it must
do after every core reset with a number that differs from the previous one. Completions of gets sent before the
reset carry the old number and are dropped. A cfg reset alone leaves the core and its traffic running.

Port budgets
------------

Each port has a budget for the part of the cycle that lies outside the block, counted from the mean clock
arrival at the block's registers. An input must reach its pin within its budget after the clock edge, and the
path from an output pin to your register may take its budget before the next edge. The block has the rest.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input and output delay, max (min 0)
   * - west
     - ``rts_*``, ``rcv_*``, ``cpl_*``
     - ``core_clk``
     - 0.5 ns
   * - east
     - ``get_*``, ``trg_*``
     - ``core_clk``
     - 0.625 ns
   * - north
     - ``cfg_*``
     - ``cfg_clk``
     - 1.1 ns
   * - north
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (func and mbist)
     - ``core_clk``
     - 0.625 ns
   * - every edge
     - every port in scan shift
     - ``scan_clk``
     - 4.0 ns

Each port is timed with a BUFx4_ASAP7_75t_R driver and a 10 fF load. Keep your drivers and loads at the pins
near those. In a top-level timing run the Liberty models give the block's side of each path (see "Hand-off
views").

Floorplan and pins
------------------

The die is 340.578 x 172.530 um (core 336.258 x 168.210 um), long side east to west, fixed at RTL freeze. Ingress
streams sit on the west edge (receives north of the RTS pins, completions south of them), get requests and
triggers on the east edge (triggers to the south), and AXI4-Lite, clocks, resets and test pins on the north
edge. The south edge has no pins. Signal pins are on M4 (west and east) and M5 (north), and no signal uses M8
or M9.

.. list-table:: Signal pins by edge (``make views``, run 041 database)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - From (um)
     - To (um)
   * - west
     - 454
     - M4
     - 45.516
     - 163.884
   * - north
     - 191
     - M5
     - 107.628
     - 204.300
   * - east
     - 324
     - M4
     - 45.516
     - 95.724

*Waitara-RME pin order* (doc/pin_order.rst) gives every pin with its edge, layer, position and order along its
edge. It is generated by ``make pin-order`` (scripts/pin_order.tcl) from the final database, and ``make views``
writes the same table as ``waitara_rme_pins.csv``.

Power grid and bumps
--------------------

The block has one supply pair, VDD and VSS. It contains the top's M8 and M9 grid over its area: 1.6 um straps at
a pitch of 8 um for each net, with VDD and VSS alternating every 4 um (M8 horizontal, M9 vertical). The LEF
gives these straps as the supply pins, on both layers.

.. list-table:: Supply straps in the LEF (``make views``, run 041 database)
   :header-rows: 1

   * - Net
     - M9 straps, left edge x (um)
     - M8 straps, lower edge y (um)
   * - VSS
     - 2.36 + 8n, 42 straps from y = 2.151 to 170.379
     - 2.36 + 8n, 21 straps
   * - VDD
     - 6.36 + 8n, 42 straps from y = 2.151 to 170.379
     - 6.36 + 8n, 21 straps

Your grid must continue these straps at the same pitch and offset. The gaps between them are not obstructed,
so your router may use M8 and M9 there.

The static drop limit is 3% of the supply at 1.25 times the virus power, which is 2.4% (16.8 mV at 0.7 V) at
the virus power. The block's share of it covers the path from the bump pads to the cell rails, and is split
into 1.4% in M8 and M9 and 1.0% from M8 down (specification, "Power grid"). The drop of the package and of the
chip above the bumps is not part of it.

The share holds only if your bumps feed the grid as the analysis assumes:

* bumps at a 50 um pitch over the block, 7 x 4 centred on the die, alternating VDD and VSS, with VDD at the
  south-west corner (first bump centre at 20.289, 11.265 um);
* each bump a 16 um pad footprint on the M9 straps of its net under it, which puts four M8 to M9 crossings of
  its net under each pad.

The crossings are listed in signoff/power_sources.toml, which ``make power-sources`` (flow/bumps.tcl) writes
from the grid, and sign-off feeds the grid there. The pad size and the bump positions are assumptions that you
must confirm. With a single source point a bump, the drop in M8 and M9 would be about three times as high
(12.9 against 3.8 mV, estimate in the specification).

In the sign-off of run 041 the block's worst drop is 2.33% on VDD (16.3 mV) and 2.09% on VSS at the virus power,
at the supply pins of the two register-file macros, within its 2.4% share, and 2.91% and 2.62% at 1.25 times that
power by linear scaling. Power on the virus workload at TT is 131.3 mW, 86.2 mW of it in the macros. The IR
report in doc/ir_report.rst gives both rails' maps and worst instances.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - 1 for the whole scan test. It bypasses the reset synchronizers, so the reset pins act directly.
   * - ``scan_en``
     - 1 to shift, 0 to capture. It is also the test enable of every clock gate.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 32 chains, each within one clock tree and with no lockup latch

Chains 0 to 30 are on the ``core_clk`` tree and hold 676 or 677 flops, and chain 31 is on the ``cfg_clk`` tree
with 165 flops, 21,124 in all (``make scan-sim`` on the run 041 netlist). Every flop except the six reset synchronizer flops is
on a chain. The chains are stitched in layout, so the pattern generator must take the order and length of each
chain from the final netlist, in which scripts/scan_chains.py traces them from ``scan_out`` back to
``scan_in``. Each ASAP7 scan flop has only an inverted output, which inverts the data once per flop, so a chain
of odd length inverts what it shifts.
``scan_out`` is tied low in the RTL and connected only in the final netlist.

Shift and capture as follows:

1. Hold ``test_mode`` at 1, and ``core_rst_n`` and ``cfg_rst_n`` at 1 (released), for the whole test.
2. Set ``scan_en`` to 1 and pulse ``scan_clk`` on both clock pins at most every 10 ns, once for each flop of the
   longest chain (677).
3. Set ``scan_en`` to 0 and give one capture pulse.
4. Set ``scan_en`` to 1 and shift the response out while you shift the next pattern in.

The scan_shift budget of 4.0 ns applies here. ``scan_in`` and ``scan_en`` must reach their pins within 4.0 ns
after the ``scan_clk`` edge, and your capture of ``scan_out`` may take 4.0 ns before the next edge. Shifting on
the final netlist passes in Verilator (``make scan-sim``, 933 cycles on the run 041 netlist). The capture pulse and the reset
pins' direct action in ``test_mode`` are timed in the scan_shift mode but have not been simulated.

Memory BIST
-----------

Memory BIST runs at the core clock under register control, as the interface describes. BIST overwrites the
memories. Apply a core reset before traffic resumes.

Memory BIST simulation
----------------------

``make bist-sim`` runs the memory BIST on the final netlist (build/flow/final/waitara_rme.v) in Icarus Verilog,
with the behavioural models of the three macros from models/. It depends on the flow's ``final`` target, so
make first brings the final database up to date, and ``make -o final bist-sim`` takes the netlist as it stands.
The testbench (tests/bist/bist_tb.v) takes these steps:

1. It holds ``test_mode`` and ``scan_en`` at 0, as the mbist constraints do, keeps the streams idle, and asserts
   both resets for 8 core cycles with the clocks running.
2. It reads ``ID`` and polls ``STATUS`` until the core is ready. ``SESSION`` is left unwritten, so the streams
   stay closed.
3. It writes ``BIST_CONTROL`` with 0x3FFF0002 (select, every memory), checks ``STATUS[6]``, and then writes
   0x3FFF0003 to start.
4. It polls ``BIST_STATUS`` every 64 core cycles until done, and checks that busy was seen, that busy is clear
   at the end and that ``IRQ_STATUS[5]`` is set.

A monitor on each macro's pins counts the reads and writes while BIST is selected, and compares each word read
with the word last written to that address. A memory passes when its bit of the failed mask is clear, the
monitor saw the March C- number of accesses and no read mismatch, and every word written was all zeros or all
ones.

.. list-table:: Memories and their March C- accesses
   :header-rows: 1

   * - m
     - Memory
     - Macro instances
     - Writes and reads, each
   * - 0 to 3
     - PR0 to PR3
     - ``u_match/u_posted/g_bank[0..3].u_pr/u_macro``
     - 1,280
   * - 4, 5
     - UK0, UK1
     - ``u_match/u_unexp/g_bank[0..1].u_uk/u_macro``
     - 1,280
   * - 6, 8
     - UD0 and UD1 wide half
     - ``u_match/u_unexp/g_bank[0..1].u_ud_wide/u_macro``
     - 1,280
   * - 7, 9
     - UD0 and UD1 narrow half
     - ``u_match/u_unexp/g_bank[0..1].u_ud_narrow/u_macro``
     - 1,280
   * - 10, 11
     - PG wide and narrow half
     - ``u_get/u_pg_wide/u_macro``, ``u_get/u_pg_narrow/u_macro``
     - 1,280
   * - 12, 13
     - CT0, CT1
     - ``u_counter/g_bank[0..1].u_ct/u_macro``
     - 640

The run prints one line for each memory and a summary line that begins with ``BIST-SIM PASS`` or ``BIST-SIM
FAIL``. It exits non-zero on any failure, and also when no verdict comes within 12,000 core cycles or within
``BIST_TIMEOUT`` seconds (1,800 by default). ``BIST_BUILD`` sets the work folder, build/bist by default. On the
netlist of run 041 every memory passes, BIST ends about 2,600 core cycles after its start, and
scripts/bist_sim.sh took 212 s on this machine, of which the compilation took 17 s (160 s on release 1.0's
netlist, run 028).

The simulation has zero delay and reads no SDF, so it checks the BIST logic and its connections in the netlist,
but not their timing. Timing in the mbist mode rests on sign-off's STA alone. ``make bist-sdf``
(scripts/bist_sdf.tcl) writes SDF of the final database at SS and FF into build/bist/sdf, one corner a session,
with the mbist constraints, parasitics extracted with the platform's rules, and no OCV derates. Icarus 13 cannot
use it in reasonable time, because it looks up every instance by a linear search of the flat top module. In a
trial on the start of the SS file, with its escaped names rewritten, it annotated 2,000 interconnect delays in
61 s and 1,680 cells in 26 s, which puts the whole file (295,348 interconnect delays and 237,920 cells) at
about 3.5 hours a corner. Its SDF reader also stops at the first conditional delay as OpenSTA writes it, splits
escaped instance names at their dots, and found no path for 409 of those 2,000 interconnect delays.

scripts/bist_models.py derives the cell models from the kit's RVT Verilog models, copies them for the L and SL
cells, and removes their timing sections. The kit's clock gate model, a latch and an AND gate, is used as it
is. Each flop's output is delayed by 10 ps, so that its fanout changes only after the clock edge has reached
every flop through the zero-delay tree and its clock gates. Without that delay the first AXI4-Lite read is
never answered.

To see the run fail, put a stuck bit into one macro with ``BIST_STUCK=m:word:bit:value``. The script then
builds a copy of that memory's model with the bit stuck, and a copy of the netlist in which only that macro
uses it, both in the work folder. ``make bist-sim BIST_STUCK=6:90:77:1`` (bit 77 of word 90 of UD0's wide half
stuck at 1) fails memory 6 alone, with the failed mask at 0x0040 and 3 read mismatches, one for each read of 0
in March C-.

Initiator and completion contracts
----------------------------------

Every RTS gets exactly one immediate answer on ``get``: a GET, an ACCEPT or a REJECT. The initiator side of the
NIC must keep two rules, or messages of one key can be matched out of send order.

* Resend every rejected RTS with ``retry`` set until it is answered by GET or ACCEPT, in its original order.
* Set ``first`` only when every earlier RTS of the same key has been answered by GET or ACCEPT.

A REJECT can also come later for an RTS that was already accepted, when its stored descriptor proved
uncorrectable. Resend it like any other. The order of that RTS against later RTS of its key is then lost, and the
event is logged.

The completion source must return the index, generation and session of the get in each completion, send one
completion per response segment, and set ``last`` on exactly one of them, the last sent. With 256 pending-get
entries, one match a cycle needs the gets to complete within about 500 core cycles on average.

Return mode and the interrupt
-----------------------------

When the wildcard table is full, the block returns the receive and every receive after it, and sets
``IRQ_STATUS[2]``. Your driver reads ``RETURN``, writes ``RETURN_ACK``, waits for its write response, and then
reposts, in order, the receive whose handle ``RETURN`` gives and the last ``RETURN[31:16]`` - 1 receives that it
presented before the ``RETURN_ACK`` write. It must not present receives between the ``RETURN_ACK`` write and its
response.

``cfg_irq`` is a level on ``cfg_clk``, high while any enabled bit of ``IRQ_STATUS`` is set. ``IRQ_ENABLE`` resets
to 0. Enable the sources you handle after each core reset. The bits are cleared by writing 1.

Hand-off views
--------------

``make views`` writes the views from the final database (build/flow/final/waitara_rme.odb) into build/views, in
one OpenROAD session for each corner and one for each mode (flow/views.tcl). The GDS is written before, by the
final stage.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - build/flow/final/waitara_rme.gds
     - the routed and filled block. The SRAM and register-file macros are empty cells, because the kit's
       macros have no layout.
   * - waitara_rme.lef
     - abstract with the signal pins, obstructions on M1 to M7 over the die, and the M8 and M9 supply straps as
       the VDD and VSS pins
   * - waitara_rme_slow.lib, waitara_rme_typical.lib, waitara_rme_fast.lib
     - timing models at SS, TT and FF, each from a session that loads that corner alone, so that one corner's
       clock-to-output does not leak into another
   * - waitara_rme.v
     - the final netlist with its scan chains, without tap and fill cells
   * - waitara_rme.spef
     - parasitics of the routed block, extracted with the platform's rules
   * - waitara_rme_func.sdc, waitara_rme_scan_shift.sdc, waitara_rme_mbist.sdc
     - the constraints of each mode as timed on the built trees, standing alone
   * - waitara_rme_pins.csv
     - the pin order

The slow corner's session extracts the parasitics and writes the SPEF, and every session reads it back, since
the delay calculation does not take the extraction alone. The extraction rules hold a single corner, so one SPEF
serves all three corners. The timing models come from the functional constraints without the port drivers, so
that the arcs do not count a driver, and with no source latency, since your tree supplies it. They contain the
block's clock tree delay as clock tree path arcs and in each constraint and clock-to-output arc. Their cell area
is the die's area, and VDD and VSS are supply pins. The SRAM macros have a typical Liberty view only, which
every corner reads, so every timing figure that involves them is an estimate.

Each mode SDC is written by OpenSTA after the project's constraints have been applied to the built database with
its parasitics. It sources no file and reads none. Its input and output delays refer to one register clock pin
inside the block (``-reference_pin``) and its times are in ps, so read it with the netlist and the ASAP7 Liberty
files. The order of some lines differs from one run to the next.

``make check-views`` (scripts/check_views.py) reads the views and fails when they disagree. It checks that the
netlist, the LEF, the three Liberty models, the SPEF, the pin order and doc/pin_order.rst name the same 969
ports with the same directions and bus bits, that each pin in the pin order has the layer and position of its
LEF pin, and that each mode SDC stands alone and names only existing ports. A missing view fails the check.
``make check-views VIEWS_BUILD=folder`` checks the views in another folder.

Power-virus activity
--------------------

``make virus-activity`` gives you the switching activity of the block on its power-virus workload, for your
power and IR analysis at the top level. It runs the bench's sign-off workload (``+test=workload +mix=virus``, see
"Power virus" in *Waitara-RME specification*) on the final netlist (build/flow/final/waitara_rme.v) with the
behavioural models of the three macros, and writes the activity as SAIF to
build/activity/waitara_rme_virus.saif.gz. Like ``make bist-sim`` it depends on the flow's ``final`` target, and
``make -o final virus-activity`` takes the netlist as it stands. ``ACTIVITY_NETLIST`` names another netlist and
``ACTIVITY_BUILD`` another work folder. Sign-off's power check takes its activity from its own run and does not
read this file.

The whole run is simulated, but the file covers only the bench's measured window. That window is the 6,000 core
cycles (7,500 ns at 1.25 ns) that follow the storing of 256 RTS and 600 cycles of warm-up, in which the bench
counts its throughput and the busy share of each macro. The setup before it and the drain after it are left out,
so that the file holds the steady state of the virus. The window opens on the ``core_clk`` edge of its
first cycle and closes on the edge after its last. The file has these contents:

.. list-table::
   :header-rows: 1

   * - Item
     - Content
   * - scope
     - ``waitara_rme_tb/dut``. Read the file with the instance path of the block in your design in its place.
   * - nets
     - every bit of every net of the final netlist, ports included, with the names of the netlist. Characters
       other than letters, digits and ``_`` are escaped with a backslash (``u_get\/u_pg_wide\/rdata\[3\]``).
   * - T0, T1, TC
     - time at 0 and at 1 in ps, and the toggle count, within the window. TX is 0, because the simulation has
       two states.
   * - DURATION
     - 7,500,000 ps

The simulation has zero delay, so the toggle counts hold the functional transitions without glitches, and every
net of a clock tree toggles twice a cycle while its clock runs. The macros are represented by the nets at their
pins only, and their internal power must come from their own models.

scripts/virus_activity.sh derives the cell models from the kit's Liberty files as ``make scan-sim`` does, converts
the bench and the netlist with Verilator, compiles them with 3 jobs (``ACTIVITY_JOBS``) and runs the workload
(limit ``ACTIVITY_TIMEOUT``, 1,800 s by default). The kit's Verilog cell models, which ``make bist-sim`` uses in
Icarus, take Verilator past 10 GB on this netlist. The harness tests/activity/virus_activity_main.cpp opens a
SAIF trace of the netlist's nets at the window's first edge and closes it after the last. Verilator counts a
net that is 1 when its trace opens as one toggle, so the harness also records every net's value at that edge,
and scripts/virus_activity_saif.py takes the extra toggle out, checks the result and writes the file. On the
netlist of release 1.0 (run 028, commit c1b513c) the target's recipe took 1,000 s on this machine, beside the two
sign-off runs of that release: 300 s of conversion, 680 s of compilation and 13 s of simulation. On the netlist
of run 019 it took 774 s, also beside other jobs, with these peaks:

.. list-table:: ``make -o final virus-activity`` on the run 019 netlist
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - Verilator conversion
     - 217 s
     - 2.0 GB
   * - compilation, 3 jobs
     - 537 s
     - 3.3 GB
   * - simulation of 7,183 cycles
     - 15 s
     - 63 MB

The bench passes on the release netlist with both throughput figures at 100%, and its busy shares are the RTL
run's (57% for UD0, 48% and 52% for CT0 and CT1). The bench's random stream changes with the build: on run 019's
netlist a build without the net traces opened the window 10 cycles earlier. The run on the release netlist printed
the window and a few nets as a check:

.. code-block:: text

   virus-activity: window cycles 1078 to 7078 (6000 cycles of core_clk at 1.25 ns), 1346.875 ns to 8846.875 ns
   virus-activity: 122863 net bits in waitara_rme, 48921 with activity (39.8%)
   virus-activity: core_clk toggles 2.000 per cycle
   virus-activity: u_get/u_pg_wide/u_macro clk (clknet_leaf_337_core_clk) toggles 2.000 per cycle
   virus-activity: u_get/u_pg_wide/u_macro rd_out (128 bits) toggles 0.217 per bit and cycle, 120 bits toggled
   virus-activity: macro clock pins 16 of 16 active, 2.000 to 2.000 toggles per cycle

The file is about 0.6 MB compressed and 7.2 MB as text. The target fails with a line that begins with
``VIRUS-ACTIVITY FAIL`` in these cases:

* a tool or an input is missing, or the build fails;
* the simulation fails or exceeds its limit, or the bench prints ``BENCH FAIL`` or an error, or does not end
  with ``BENCH PASS``, or ends before its window closes;
* a trace is missing or truncated, or has a line that the script cannot read;
* the window's length in the trace differs from its cycles;
* no net toggles, ``core_clk`` does not toggle exactly twice a cycle, a macro clock pin has no net or no
  activity, or the read data of the PG wide macro never toggles.

With the clock pin of UD0's narrow half tied low in a copy of the netlist, the bench fails at cycle 487 on a get
beat whose UD fields are missing, and the target stops there. ``make virus-activity-test``
(tests/activity/saif_check_test.py) checks the SAIF step on small made-up inputs, a good one and nine damaged
ones.

The installed OpenSTA 3.1 cannot use this file as it is. Its SAIF reader stops at the first name that contains
``/``. It also takes from a SAIF file only the nets that are pins of the scope instance, so in a copy of the file
without those names it annotated the 969 ports and nothing else (``read_saif`` with the TT Liberty files and the
final netlist).

What is not signed off
----------------------

The views that ``make views`` builds at this commit are those of run 041, whose final database comes from the flow
of commit dc3cce3. Its whole sign-off ends in SIGNOFF PASS: setup is met by +3.1 ps at SS and hold by +7.6 ps at
FF in every mode, every slew and capacitance limit is met, and DRC, LVS, the routing check and IR pass. Two
targets of the specification that sign-off does not measure are missed, and signoff/pending lists them with their
figures and causes:

- the ``core_clk`` tree at SS, on sign-off's parasitics (``make clock-tree``): 63.6 ps of skew against 50 and its
  latest register at 403.1 ps against 400 (``cfg_clk``: 20.5 ps and 380.0 ps). The Liberty models carry the
  trees as built;
- the starting utilization, 55.74% against 54% within one point.

Release 1.0 (run 028, commit c1b513c) did not pass sign-off: its sign-off ended in SIGNOFF OPEN, with setup at SS
missed by 111.7 ps and hold at FF by 8.2 ps. README.md gives the state of the design.

Run 008: placement with the cfg_clk reset synchronizer and four wildcard entries
===============================================================================

``make place`` on commit ae628bd, 4 threads. Synthesis took 3 minutes and placement 19.

::

   98753 2.88E+04 cells
   floorplan: core 336.258 x 168.210 um, die 340.578 x 172.530 um, utilization 54.0%
   Design area 30974 um^2 55% utilization.
   worst slack max -100.94
   tns max -20867.75

.. image:: img/placement_008.png

The three AXI4-Lite ready outputs no longer fail. Their readies now come from ``u_core_reset_cfg``, a
synchronizer of ``core_rst_n`` on ``cfg_clk``, and no longer appear among the failing endpoints. Four wildcard
entries in place of eight took 9,215 cells off the synthesized count, far more than the 625 an entry estimated
before. The saving was not broken down by unit.

The worst path is a placement-repair miss, not a logic depth problem. A scan flop with one drive drives five
loads (149 ps), and a BUFx5 drives 30 loads (181 ps):

::

   u_match/fwd_uk_index_equal_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      5  149.4  149.4
   ...
   place9051/Y (BUFx5_ASAP7_75t_L)                                     30  181.4  993.2
   ...
   u_match/m5_q[177]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)                          1284.8
   slack (VIOLATED)                                                            -100.9

The placement stage repairs slew and capacitance only, and timing is repaired after the tree. The failing
endpoints by group are the best key and M5 stage of the match pipeline (82), the unexpected store's write data
(98), the trigger stream's data (32) and the get arm's result queue (16 entries a bit).

=================  ==============  ==============
Figure             Run 007         Run 008
=================  ==============  ==============
Synthesized cells  107,968         98,753
Setup WNS (ps)     -183.9          -100.9
Setup TNS (ns)     -6.6            -20.9
Area (um2)         31,286 (55%)    30,974 (55%)
=================  ==============  ==============

Not checked: the placed slack with setup repair at this stage, hold, and the other modes. The placed WNS is
outside the 62 ps that the placement stage allows, and is listed in signoff/pending until the tree's repair has
been measured.

Run 018: logic checks on the netlist after the tree
===================================================

``signoff run --only gatesim,equiv,rtl,structure,crossings`` at commit 360128b, 4 jobs, in a scratch worktree
whose final database was the clock tree database of run 011 (``cts.odb``). The netlist differs from a routed one
only by the buffers that routing repair adds, so this run was made to find logic faults before routing ended.

=============  =======  ==========================================================================
Check          Time     Result
=============  =======  ==========================================================================
equiv          95 s     passed; compared with scan_en and test_mode at 0
rtl            1269 s   passed; 6,618 of 62,306 compare points rest on 20,000 random cycles
crossings      117 s    passed
structure      32 s     80 constant outputs and 114 unread inputs not listed
gatesim        590 s    20 of 24 items passed
=============  =======  ==========================================================================

Structure
---------

The constant outputs are ``cfg_bresp[0]``, ``cfg_rresp[0]``, ``get_tdata[255:198]`` and ``trg_tdata[63:44]``, and
the unread inputs ``cfg_awaddr[1:0]``, ``cfg_araddr[1:0]``, ``rts_tdata[255:227]``, ``rcv_tdata[127:90]`` and
``cpl_tdata[63:21]``. All are reserved or fixed bits of doc/interface.rst. Commit 449ba3c lists them under
``[[allow]]``, and structure then passed on the same netlist (28 s).

Gate-level simulation
---------------------

Four runs failed from random or all-ones starts, on the synthesized or the final netlist:

::

   fail synth/test=completions: fails from ones: BENCH FAIL no trigger at the threshold (cycle 687)
   fail final/test=completions: fails from seed2, seed3, ones
   fail final/test=ecc: fails from seed3: BENCH FAIL UD memory 6: ECC_COUNT[3] 00010000 changed as well
   fail final/test=reset_core: fails from seed2, seed3: BENCH FAIL slave took 172 core cycles after the core reset release

None is an RTL fault. The bench counted trigger beats driven from the power-up state before the first reset, it
drew random keys that landed on entries earlier steps had left uncorrectable (each lookup there is logged again,
as doc/interface.rst requires), and it charged the slave with cycles in which the bench itself held ``bready`` or
``rready`` low. Commit f9e46b9 changes the bench. Its ecc and reset_core runs then passed on the RTL from 30 seeds
each, and all 48 gate runs passed on the same netlist, built and run outside signoff with its command lines. With the
changed bench, signoff's gatesim passed on the same netlist (1,250 s on 2 jobs), its only failure being the
pending row that it no longer needed.

Two differences from the specification came up and stay open: the AXI4-Lite readies open about 133 core cycles
after the core reset pin rises, where doc/interface.rst says 130, and an entry that holds an uncorrectable word
keeps its slot for inserts, which the specification's "counts as an empty entry" leaves unsettled.

.. ----------------------------------------------------------------------------
.. cts_probe.rst  A first clock tree on the placed design
.. ----------------------------------------------------------------------------

############################################
Run: clock-tree probe on the first placement
############################################

1 Run
=====

A scratch OpenROAD session read the placed database of ``place_first.rst``,
built the core and register trees with ``clock_tree_synthesis
-sink_clustering_enable -repair_clock_nets`` (BUFx12, BUFx8 and BUFx4, clock
wires at M5's RC), read the constraints again with the tree built and timed
setup at SS with placement-estimated wires, before any repair. It is not a
flow stage, and nothing of it is kept.

2 What it showed
================

A first try inside the flow stopped in repair at -543.7 ps: the scan enable
was timed from the mean clock arrival of the registers (652 ps, behind the S1
clock gate) into the SE pins of clock gates and flip-flops that sit early on
the tree. Functional mode holds ``scan_en`` low, so the sign-off modes now hold
it by case analysis, and the flow, which keeps it free for hold repair of the
shift paths, times only its hold. With that change the probe read:

.. code-block:: text

   Clock clk_core
    669.10 source latency core_reset_sync.rst$_DFF_P_/CLK ^
   -184.34 target latency s2_gate.gate/CLK ^
    512.77 setup skew
   tns max -967.10
   wns max -243.78
   sequencer.s2_start  ->  s2_gate.gate (clock gating check)      -243.78
   reencoder.rb_en     ->  codeword_buffers.g_buffer[1].sram.macro  -79.32

3 Diagnosis
===========

The tree builder balances the ungated flip-flops against the gated subtrees by
putting five delay buffers ahead of them, so ordinary flip-flops see about
650 ps of latency while the clock pins of the stage clock gates sit at about
185 ps. The gate enables come from the sequencer's flip-flops, late on the
tree, and lose the difference against the early gate clock. The second group
is the write data path of the codeword buffers seen at placement.

Two more probes on the same placement changed only the tree builder's
options. With ``-balance_levels`` the tree and the figures were the same. With
``-no_insertion_delay`` the delay buffers ahead of the ungated flip-flops went,
and the skew moved to the macros:

.. code-block:: text

    669.39 source latency codeword_buffers.g_buffer[2].sram.macro/clk ^
   -280.01 target latency output_stage.hold_data_q[4]$_DFFE_PP_/CLK ^
    394.94 setup skew
   tns max -1676.17
   wns max -149.19

4 Next
======

The stage gates need their enables from flip-flops on their own early branch,
or the tree must place the gates near their sinks with shallow gated subtrees
so that the ungated branch needs no delay buffers. The SRAM clocks, each behind
its own access gate, must join the register tree at the latency of the
flip-flops that talk to them, as the specification's hookup after the tree
intends, rather than set the insertion target for the whole tree. The write data to the
codeword buffers needs a register next to the buffer row. Neither is done yet.

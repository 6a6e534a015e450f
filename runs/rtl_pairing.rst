.. ----------------------------------------------------------------------------
.. rtl_pairing.rst  Netlist-against-RTL proof and register arrays
.. ----------------------------------------------------------------------------

#################################################
Run: netlist-against-RTL proof and register names
#################################################

1 Cause
=======

The ``rtl`` check on the globally routed netlist of 2c48a28 left 2,400 RTL
registers and 2,568 netlist registers without a partner, and 3,207 of 9,776
next states different (``logic_grt.rst``). The slang front end reads every
unpacked array as a memory. In the coarse step of synthesis the memory passes
merge each array's constant-index ports into wide ports and widen 32 arrays by
2 to 32 times, and the memory mapping then names each flip-flop after the wide
row. The following table gives a few of the names traced.

==============================  ==============================
RTL register                    Flip-flop in the netlist
==============================  ==============================
``synd_q[10][0]``               ``synd_q[0][100]``
``synd_q[32][0]``               ``synd_q[1][0]``
``entry_rel[k][b]``             ``entry_rel[k/16][6(k%16)+b]``
read-address registers (17)     ``_128533_`` to ``_128549_``
==============================  ==============================

Where a row name meets a real RTL name, the proof paired the wrong bits, which
gave the differing next states. Registers that read the arrays
(``bank_synd``, ``entry_x``, ``cand_lambda``, ``X_run_q``) kept their names and
failed only because their inputs were unpaired.

The six EVU memory inputs (``addr_in[5:4]`` and ``clk`` of both 64x28 macros)
are no functional difference. ``flush_address_q[5:4]`` is loaded with ones and
read only through ``flush_write_q`` one cycle later, and it has no reset, so
synthesis ties it off. A Verilator comparison of the RTL and the synthesized
netlist on all twelve bench runs matched every EVU macro clock edge after reset
(``ce``, ``we``, ``addr`` and write data, 1,622 to 20,987 edges a run).

2 Fix
=====

``flow/scripts/synth_memories.tcl`` maps the arrays to word flip-flops in
the canonicalization hook of synthesis, before any port is merged, and the
five tied-off bits (``flush_address_q[5:4]`` of both EVUs and
``input_stage.entry_valid[0]``) are listed under ``[[retimed]]`` with their
reason. No RTL file changed.

3 Results
=========

Synthesis and floorplan were run with the fix in a scratch build, and the
check was run on that floorplanned database with copies of the configuration
(``signoff run ... --only rtl``). The layout of this record's build has not
been rebuilt with the fix.

==============================  ================  ============  ====================
Figure                          2c48a28, routed   Word mapping  Word mapping and
                                globally                        ``[[retimed]]``
==============================  ================  ============  ====================
Verdict                         FAIL              FAIL          PASS, 7 of 7 items
Registers differing             3,207 of 9,776    71 of 12,032  0 (11,660 proved)
Macro inputs differing          6                 4             0 (519 proved)
Unpaired RTL / netlist regs     2,400 / 2,568     5 / 0         none
Cells after synthesis           71,969            71,853        71,853
Registers after synthesis       12,022            12,018        12,018
Check time                      995 s             642 s         1,466 s
==============================  ================  ============  ====================

.. code-block:: text

   PASS  rtl  7 of 7 items passed, 1466 s
     note: not a full proof: 376 of 36618 compare points rest on 20000 random
           cycles (stage2.evu1.memory.macro/addr_in[4], ...)
     note: always X in the RTL's random cycles, so not compared there:
           reencoded_values.macro/wd_in[60], ... wd_in[63]

The twelve bench runs pass on the new netlist in a Verilator gate simulation.
Not yet run on it: placement, the clock tree, routing and the clone pairing,
``equiv``, and the sign-off gate simulation.

.. ----------------------------------------------------------------------------
.. logic_grt.rst  Logic checks and scan shift on the global-route netlist
.. ----------------------------------------------------------------------------

##################################################
Run: logic checks on the globally routed netlist
##################################################

1 Run
=====

Detailed routing adds no logic cell, so the logic checks were run on the
globally routed database of the build at 2c48a28 (``route_first.rst``,
section 4), with a copy of the configuration whose ``files.odb`` names
``5_1_grt.odb``:

.. code-block:: text

   signoff run build/grt_logic.toml --only size,equiv,rtl,structure,crossings

The scan shift simulation ran on a copy of the same database with the chain
list of its placement, as ``checks/scan_shift.sh``.

2 Results
=========

.. code-block:: text

   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 53 s
           note: unread inputs that are listed: 31
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed, 149 s
   FAIL  rtl          4 of 6 items passed, 995 s
           fail registers: 3207 of 9776 registers' next states differ from the RTL
           fail macros: 6 of 523 macro inputs differ from the RTL
           note: 2400 registers of the RTL have no partner
           note: 2568 registers of the final netlist have no partner: _128542_, ...

   scan_shift: chain 0, 1737 flops, inverting, 0 of 1747 bits wrong at scan_out
   scan_shift: chain 7, 49 flops, inverting, 0 of 3435 bits wrong at scan_out
   SCAN SHIFT PASS

Equivalence with the synthesized netlist now passes with the leaf clock gates,
the clones and the EVU memories back behind the S2 gate. The comparison with
the RTL fails because the proof pairs only part of the registers. Part of the
netlist's flip-flops carry generated names (``_128542_``, clocked by
``s2_clk``), but some RTL registers whose names the netlist keeps, such as
``input_stage.X_run_q``, were not paired either, and the cause has not been
found. The synthesized netlist passes the bench (12 of 12 in gate simulation)
and is proved equal to this one, so the miss does not show a functional
difference, but it stays open (``signoff/pending``). Every chain shifted its pattern through, 1,737 or 1,738
flip-flops on chains 0 to 6 and 49 on chain 7.

.. ----------------------------------------------------------------------------
.. route_first.rst  Global and first detailed route of the first pass
.. ----------------------------------------------------------------------------

#########################################
Run: first global and detailed route
#########################################

1 Run
=====

``make grt`` and then ``make route`` at commit 8bd9832, eight threads, on the
clock-tree database of ``cts.rst``. Global routing with its repair took
1,038 s. Detailed routing was stopped in its second pass, after 2 h 18 min.

2 Global route
==============

Global routing found no overflow with the stock capacity reduction of a
quarter on every layer. Signals used M2 and M3 most, and M5 to M7 were nearly
empty.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              583167        259249           44.46%             0 /  0 /  0
   M3              843514        267737           31.74%             0 /  0 /  0
   M4              627573        119228           19.00%             0 /  0 /  0
   M5              697491         28932            4.15%             0 /  0 /  0
   M6              522647         31972            6.12%             0 /  0 /  0
   M7              523978          1265            0.24%             0 /  0 /  0
   Total          3798370        708383           18.65%             0 /  0 /  0

Repair with global-route parasitics started at -52.9 ps on 34 endpoints, all
in the re-encoder's buffer-read stage (``reencoder.product_s2``), and ended at
+0.1 ps setup and +10.0 ps hold at SS, with 7 buffers for setup and 151 for
hold.

Sign-off's logic checks were run on this database with ``--only
size,equiv,rtl,structure,crossings``, since detailed routing adds no logic
cell. ``size`` and ``crossings`` passed. ``structure`` listed the 31 write-data
bits of the register port that no register reads. ``equiv`` failed on two
registers:

.. code-block:: text

   fail registers: 2 of 12219 registers' next states differ from the synthesised
        netlist: stage2.evu0.memory.clock_gate.gate, stage2.evu1.memory.clock_gate.gate
   fail macros: 2 of 523 macro inputs differ from the synthesised netlist:
        stage2.evu1.memory.macro/clk, stage2.evu0.memory.macro/clk

The two EVU memories sit inside S2, so their access gates are clocked behind
the S2 clock gate. ``clock_attach.tcl`` hung every access gate on the ungated
core tree, which clocked these two memories outside the S2 window. The script
now returns each gate to the clock source it had (15d0813), and the write-data
bits are listed under ``[[allow]]`` with their reason. The equivalence check
was not run again on a corrected database in this pass.

3 Detailed route
================

The first pass of the detailed router took 1 h 37 min and left 21,317
violations, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
   CutSpcTbl            0      0      0      0     92      0     44      0      0      0      0
   EOL                  0   1142      0    100      0     47      0      3      0      1      0
   Metal Spacing       21    554      0    309      0    174      0     32      0    798      0
   Recheck             22   4968      0   2686      0    377      0     28      0      5      1
   Short                0   2116     76    290      1    100      5      7      3     35      0
   eolKeepOut           0   6606      0    436      0    203      0     19      0     16      0

The second pass reached 20% in 25 minutes, so the route would have needed
several more hours, and it was stopped. Wire length after the first pass was
413,000 um with 802,000 vias, 31% of it on M2 and only 8% on M5 to M7.

4 Second global route
=====================

The clock tree was built again with the corrected hookup (15d0813) and
globally routed with ``grt_layers.tcl`` (2c48a28). The tree step gave the same
figures as before but 4,850 hold buffers in place of 4,981. Global routing
again found no overflow, and M2's demand fell by 37% while M4 to M6 took the
difference:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              283506        163611           57.71%             0 /  0 /  0
   M3              578373        240707           41.62%             0 /  0 /  0
   M4              558757        185527           33.20%             0 /  0 /  0
   M5              784928         60182            7.67%             0 /  0 /  0
   M6              587566         54777            9.32%             0 /  0 /  0
   M7              587810          1221            0.21%             0 /  0 /  0
   Total          3380940        706025           20.88%             0 /  0 /  0

Repair ended at +8.5 ps setup and +10.0 ps hold at SS, with 6 buffers for
setup and 186 for hold, in 995 s.

5 Second detailed route
=======================

``make route`` on the second global route, started at reduced priority beside
the CI run, was stopped by the end of the session in its second pass. Its
first pass took 1 h 18 min against 1 h 37 min and left 18,127 violations
against 21,317. M2 lost about a fifth of its markers, while metal spacing on M6,
where the routes moved and where the supply stacks' landing pads sit, rose
from 798 to 1,283:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    141      0     65      0      1      0
   EOL                  0    683      0     45      0     37      0      6      0      1
   Metal Spacing       29    409      0    171      0    199      0     43      0   1283
   Recheck             21   4492      0   2668      0    490      0     41      0      6
   Short                0   1119     43    124      0    118      1     24      6     62
   eolKeepOut           0   5346      0    220      0    165      0     39      0     29

The pass is still too slow to finish the route within a working session, so
the next run starts with it. The M6 markers near the supply stacks are to be
read from the router's report before that run.

6 Next
======

``grt_layers.tcl`` now holds back 60% of M2, 45% of M3, 30% of M4 and 15% of
M5 to M7 at global routing, so that routes leave M2 and M3 for the empty upper
layers. A clean-clone ``make signoff`` of 7bfd68e ran synthesis to global
route in the same time as this build (synthesis 366 s, floorplan 186 s,
placement 1,239 s, clock tree 469 s, global route 1,198 s) and was stopped in
detailed routing, to leave the machine to this run.

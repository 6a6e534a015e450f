.. ----------------------------------------------------------------------------
.. eco1.rst  ECO 1 run: counters restarted by their read
.. ----------------------------------------------------------------------------

##################################################
Run: ECO 1, counters restarted by their read
##################################################

1 Change
========

This is release 1.2's record. The make targets and patches that it names are
those of 65370a6; release 1.3 carries the change in its sources.

Release 1.2 changes CORRECTED, FAILURES and DECODE_INTERVAL so that a read
returns the value and restarts the counter in the core cycle that serves it
(the ECO's own document, sections 2 and 3). The RTL, bench and interface
document changes are patches in ``eco/``, applied by ``make eco1-source`` to a
copy under ``build/eco1/src``. The layout change is a script on the release
1.1 final database (``make eco1``). Release 1.1's sources and scripts are
unchanged, and its database was rebuilt at 4449acb from an empty build folder
in a clean clone with the same netlist (``6_final.v`` byte for byte).

2 Failing case first
====================

The patched bench was run on the release 1.1 RTL (a clean clone with only
``eco/bench.patch`` applied, ``signoff run signoff/sabang_rsd.toml --only
lock,design,bench``). Four runs fail, as the changed behaviour requires, and
the workload run's sum of firmware reads gives:

::

   ERROR core edge 36939: CORRECTED reads over the workload add up to 2127, the output codewords to 97
   ERROR core edge 36939: FAILURES reads over the workload add up to 7, the output codewords to 1
   BENCH FAIL workload: CORRECTED reads over the workload add up to 2127, the output codewords to 97 (4 errors)

On the patched RTL (``make eco1-bench``) all twelve runs pass, 16 of 16
items, and the same run prints ``workload reads add up to 97 corrected and 1
failures, the output codewords to 97 and 1``.

The first failures of the other three runs on the release 1.1 RTL:

=================  ====================================================================
Run                First failure
=================  ====================================================================
core_reset         second CORRECTED read after a core reset returned 22, expected 0
reg_reset          FAILURES in the first cycle after a register reset 2 cycles into a
                   CORRECTED read read 1, expected 0
clears             DECODE_INTERVAL reads across the stage-1 end of sweep codeword 2
                   returned 1922 and 1922, expected about 1923 in exactly one
=================  ====================================================================

3 Directed checks
=================

Each outcome of the ECO document's table of requests that meet has a check
in one of the existing twelve runs, since the bench holds twelve runs at
most. The table gives the run and the message on failure. Each check was seen
to fail on the release 1.1 RTL or on a one-line fault in a scratch copy of the
patched RTL.

=========================================  ==================  ====================================================
Outcome                                    Run                 Message on failure
=========================================  ==================  ====================================================
Read and increment in one core cycle       ``clears``          CORRECTED/FAILURES read meeting the count of sweep
                                                               codeword K ...; reads over the read sweep add up to
                                                               X, its codewords to Y
Busy time merged in a read's serve cycle   ``clears``          DECODE_INTERVAL reads across the stage-1 end of
                                                               sweep codeword K returned A and B
Read and write clear back to back          ``clears``          ... after a read and a clear back to back with a
                                                               count between them returned V, expected 0
Write clear and read back to back          ``clears``          ... read just after a clear returned V, expected N
Read at saturation                         none                out of a bench's reach (2^32 events); proved by
                                                               ``checks/counter_read.sh``
Register reset after the core served       ``reg_reset``       CORRECTED after a register reset that met a served
                                                               read returned V, expected 0
Register reset before the core served      ``reg_reset``       FAILURES after a register reset that met a read the
                                                               core had not served returned V, expected 1
Core reset during a read                   ``core_reset_       CORRECTED read met by a core reset 1 cycle in
                                           access``            returned V, expected 0
First access after a core reset            ``core_reset``      first/second CORRECTED/FAILURES read after a core
                                                               reset returned V, expected N
First access after a register reset        ``reg_reset``       CORRECTED in the first cycle after a register reset
                                                               returned V, expected N
Sum of reads over a workload               ``workload``        CORRECTED/FAILURES reads over the workload add up to
                                                               X, the output codewords to Y
=========================================  ==================  ====================================================

The read sweeps were placed with a probe in a scratch build, which showed the
serve cycle on the count cycle twice for CORRECTED and FAILURES and once for
DECODE_INTERVAL. They depend on the crossing latency and the codeword spacing,
so a later change there can leave them passing without meeting the count
cycle. Two messages were never seen to fail: a CORRECTED read after a core
reset that met a read, and a FAILURES read after a core reset that met a
CORRECTED read.

``checks/counter_read.sh`` proves with ``abc pdr`` (no depth bound) that,
from any start state of the counters (saturated ones included) and any ratio
of the two clocks, each read returns the count of its serve cycle and the
counter restarts with that cycle's event, and, by k-induction, that
``busy_max`` follows a model of the merge with restart and clear. It reads
``serve``, the counters and the sequencer's run and count registers by name.
Resets and synchronizer timing are outside it. It passes on the patched RTL
(74 s) and fails on the release 1.1 RTL and on four broken copies.

4 ECO stage
===========

``eco/counter_read.tcl`` finds the 76 counter flip-flops, the handshake
registers and the one-hot select bits by name and adds 102 gates in front of
the counters' D pins (the ECO document, section 6). Fill and decap cells within
2 um along each new gate's row give way, the legalizer places the new gates
with every start cell locked, and fill closes the gaps.

The detailed router routes every regular net of a design again: on the whole
database its first pass took 9 min 46 s for a tenth of the die. So
``eco/def_nets.py`` writes a scratch design in which every held net is a
special net with flush wires of its shapes, ``eco/route_touched.tcl`` routes
the touched nets there, and their routes are spliced back and read into a new
database (``eco/def_to_db.tcl``). ``eco/repair.tcl`` extracts it and times
both corners, and repairs only a miss.

The router checks no corner spacing against special nets: the first such
route left nine convex corners of held nets on M2 and M3 closer than the
20 nm corner spacing to new wires, which sign-off's routing check found and
the router did not. Two remedies did not serve. Corner guards around every
held shape left 283 violations after three passes, since they also block
legal wires past line ends. Routing the nine held nets with the change, by a
hand-made list, left four new corners on M3 against their own neighbours
(sign-off run at 8e7a3aa).

The route now goes in passes (``eco/stage.sh``). After each splice,
``eco/route_check.tcl`` runs the router's own checker (``drt::check_drc``) on
the spliced database, in the box around every net rerouted so far, and checks
each marker on a rerouted net once more in a 4 um box centred on it, since the
checker also marks shapes cut at the edges of its own tiles. A marker found
again sends the pass's own nets through another pass. Its held net stays where
it is, with a guard (the marker's box widened by 10 nm) added to its shape in
the scratch design only; on M2, where a guard shorts the new net's pin access,
the held net goes through the pass as well. Rerouting the held nets on M3 too
was tried first and moved the corners to their neighbours (9, 3, 6 and 2
markers in four passes). The passes stop at six, and the router at 20
iterations, so that a guard that no iteration can clear leaves its marker to
the check.

5 Results
=========

The ECO stage and both sign-off runs come from one ``make signoff`` in a clean
clone of the repository (build folder under ``/var/cache``), started at
65370a6. Its release 1.1 stages had been built from an empty build folder at
4449acb and were kept, since their inputs' content had not changed; the ECO
stage, both sets of views, both recorded sign-off runs and both sets of own
checks ran in that ``make signoff``. The release 1.2 views of 274bad8 were
written from the ECO database of the same scripts in the working build, and
sign-off's rebuilt check found them equal to the views of this run (5 of 5).

The ECO stage's own lines (12 threads):

::

   eco1: 102 cells and 102 nets added
   eco1: 763 fill and decap cells removed around the new cells
   eco1: new cells placed at most 1.24 um from their targets
   eco1: 207 nets to route, 180367 instances (115 more)
   eco1: pass 1_1, 9 markers counted, 9 nets to route again, 6 guards added
   eco1: counted: Corner Spacing M3 net:_002277_ net:eco1_read_corrected_n at 137.2860 19.7690 137.3040 19.7710
   eco1: pass 1_2, 1 markers counted, 1 nets to route again, 1 guards added
   eco1: pass 1_3, 0 markers counted, 0 nets to route again, 0 guards added
   eco1: round 1, pass 3: the router's checker counts no marker on a rerouted net
   eco1: after route, setup 19.2 ps, hold 2.3 ps
   eco1: 210 nets rerouted in all

The nine markers of the first pass were all corner spacing, six on M3 (held
nets ``net7061``, ``clknet_1_1__leaf_s2_gate.gate_leaf74_gclk``, ``_008306_``
twice, ``net6357`` and ``net7942``, each given a guard) and three on M2 (held
nets ``_008290_``, ``_008713_`` and ``_032346_``, routed with the pass). The
router ended each pass with no violation, after 5, 4 and 2 iterations. In
each pass the checker also marked 109 places on no rerouted net, at the edges
of its own tiles; sign-off's routing check found none of them.

==============================  ======================  ================================
Figure                          Release 1.1             ECO database
==============================  ======================  ================================
Cells (instances)               180,252                 180,367 (102 gates, 763 fill
                                                        cells replaced by 776)
Cell area                       11,223.3 um2            11,232.8 um2
Nets rerouted                   \-                      210 (goal 210), 0 router
                                                        violations
Wire length                     408,131 um              408,661 um
Setup, SS, sign-off             +19.2 ps                +19.2 ps
Hold, SS and FF, sign-off       +5.4 ps                 +5.4 ps
Hold, flow extraction           +2.3 ps                 +2.3 ps, no repair needed
Power (sign-off's corner)       31.64 mW                31.54 mW
Stage time                      route 6,535 s           1,390 s, final report and GDS
                                                        519 s
Routing, DRC, LVS, drop         pass                    pass
Frozen keep list                \-                      6 of 6, no change
Equivalence                     6 of 6                  6 of 6 against the patched RTL
Sign-off verdict                SIGNOFF PASS, 30        SIGNOFF PASS, 31 checks
                                checks
==============================  ======================  ================================

The release 1.1 column is the same ``make signoff``'s run of
``signoff/sabang_rsd.toml`` on the rebuilt database; its stage time is the
signed-off build's (``runs/stage_clone.rst``). The same stage took 1,209 s
in the working build (at aa859ef) and 1,390 s in the clean clone.

::

   PASS  routing      6 of 6 items passed, 1796 s
   PASS  frozen       6 of 6 items passed, 462 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 1389 s
   SIGNOFF PASS sabang_rsd_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS sabang_rsd: 30 passed; not applicable: frozen, antenna, levels, record

The release run (``signoff run signoff/sabang_rsd_eco1.toml --release``, same
clone and commit) followed:

::

   PASS  faults       4 of 4 items passed, 1993 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sabang_rsd_eco1: 32 passed; not applicable: antenna, levels

6 What failed or went unchecked
===============================

- The route passes of the clean-clone build: its first repair session stopped
  with a segmentation fault in the timer's arrival update, on a database that
  the working build's session had timed. ``eco/stage.sh`` now starts such a
  session again, three times at most; in the run above the first session
  passed. The cause in the timer is not known.
- The router's checker marks places at the edges of its own tiles; the passes
  count only markers found again in a box of their own. A marker that the
  second box also cuts would be left out, and only sign-off's routing check
  would show it.
- Guards are kept in the scratch design only. A guard that no iteration can
  clear stops the router at 20 iterations; that did not happen on this change.
- The buffer branch of ``eco/repair.tcl`` has still not run, since the ECO
  database met timing without a repair.

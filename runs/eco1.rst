.. ----------------------------------------------------------------------------
.. eco1.rst  ECO 1 run: counters restarted by their read
.. ----------------------------------------------------------------------------

##################################################
Run: ECO 1, counters restarted by their read
##################################################

1 Change
========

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

The ECO stage (``make eco1`` at 9bd69b2, 12 threads) gave the figures below.
The sign-off run of ``signoff/sabang_rsd_eco1.toml`` was still running when
this record was written; the table gives its finished checks.

==============================  ======================  ================================
Figure                          Release 1.1             ECO database
==============================  ======================  ================================
Cells (instances)               180,252                 180,367 (102 gates, 763 fill
                                                        cells replaced by 776)
Nets routed by the stage        \-                      215, 0 router violations after
                                                        five passes
Setup, flow extraction (SS)     +19.2 ps                +19.2 ps
Hold, flow extraction           +2.3 ps                 +2.3 ps, no repair needed
Stage time                      route 6,535 s           596 s, final report and GDS 391 s
Sign-off routing                pass                    fail, 4 corner-spacing
                                                        violations on M3
Sign-off DRC, LVS               pass                    pass
Frozen keep list                \-                      6 of 6, no change
Equivalence                     6 of 6                  6 of 6 against the patched RTL
Own checks                      6 of 6                  7 of 7
==============================  ======================  ================================

::

   FAIL  routing      5 of 6 items passed, 1874 s
         fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: _031663_ and net6357 at 141.867 3.300 um, ...
   PASS  frozen       6 of 6 items passed, 588 s
   PASS  equiv        6 of 6 items passed, 933 s

6 What failed or went unchecked
===============================

- Routing fails on four corner-spacing violations on M3 between rerouted and
  held nets (``signoff/pending``). The route that holds untouched nets as
  special nets cannot see corner spacing against them.
- The nets-rerouted goal (207) was set before the nine held nets were added to
  the route, which now routes 215.
- The rtl, goals, faults and record checks had not finished. No release run
  and no ``make signoff`` from a clean checkout were made for release 1.2.

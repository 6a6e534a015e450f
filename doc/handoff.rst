.. ----------------------------------------------------------------------------
.. handoff.rst  Hand-off report of the decoder block
.. ----------------------------------------------------------------------------

######################################
Sabang-RSD hand-off report
######################################

1 Design
========

Sabang-RSD is a re-encoded low-complexity Chase soft-decision decoder for
RS(458,410) over GF(2^10), hardened as one flat ASAP7 block (sign-off level
``sabang_rsd``). It decodes the stream of one read-channel group at a fixed
latency of 10,950 core cycles and corrects up to 24 symbol errors, plus the
flips of its 256 test vectors. The specification is ``doc/specification.rst``,
the ports and registers are in ``doc/interface.rst``, and what the chip must
provide is in ``doc/integration.rst``.

The table gives the block's fixed figures, from the specification and the
floorplan.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Die                        189.000 x 151.200 um (28,576.8 um2), 1.25:1
Core                       183.600 x 146.880 um (26,967.2 um2)
Macros                     five ``fakeram_256x64``, one ``fakeram7_128x64``,
                           two ``fakeram7_64x28``
Clocks                     ``clk_core`` 1,066.7 MHz, ``clk_reg`` 200 MHz,
                           asynchronous
Modes                      ``func``, ``shift`` (scan at 100 MHz)
Corners                    SS 0.63 V 100 C with 5% OCV, FF for hold
Layers                     signals M1 to M7, supply M8 and M9
Scan                       eight chains, chain 7 on ``clk_reg``
=========================  ====================================================

The cell count, cell area, clone count and scan chain lengths of the handed-off
block are those of the release run, and are taken from its sign-off run and
``make own-checks``.

2 Sign-off status
=================

The block is not signed off. The clean build of 014d0ff ran ``make signoff``
from a clean checkout, with detailed routing stopped after the router's first
pass, and ended in SIGNOFF FAIL with 21 checks passed
(``runs/clean_signoff.rst``). The same build, routed to the end of the
router's schedule, passes the routing, DRC and LVS checks
(``runs/route_full.rst``). Every miss stands in ``signoff/pending`` with its
figure.

The table gives the targets of the specification with the figures of the
clean build of 014d0ff. The release run's figures replace them once that run
has finished.

=========================  ===========================  ==================================
Target                     Required                     Clean build of 014d0ff
=========================  ===========================  ==================================
Verdict                    SIGNOFF PASS                 SIGNOFF FAIL, 21 checks passed
Function                   bit-exact against the model  12 of 12 bench runs pass
Decode interval            at most 3,600 cycles         2,102 cycles
Setup at SS                0 ps or more                 +34.3 ps
Hold at SS and FF          0 ps or more                 -2.2 ps at FF on 1 of 25,515
                                                        endpoints
Routing, DRC, LVS          clean                        fail on the first-pass route,
                                                        pass on the full route
Netlist against RTL        every register matched       3,609 of 12,129 registers differ
Static drop                at most 2.5% per rail        VDD 1.79%, VSS 2.27%
Power at SS (workload)     figure only                  31.3 mW
SLVT share                 at most 28% of cells         17.41%
Stage-slack spread         at most 140.6 ps             227.7 ps
Clone loads                at most 24 on any copy       23
Scan shift                 every chain                  eight chains pass
Views check                pass                         not run on that build
=========================  ===========================  ==================================

3 Stage-slack spread
====================

The pipeline stages of the re-encoder, recovery and EVU datapaths carry the
register suffix ``_s<n>``, and each group of endpoints with one unit and one
stage is a row. The spread is the difference between the largest and the
smallest worst slack of the groups, and it must stay within 15% of the core
period (140.6 ps). The table gives each group's worst setup slack at SS on the
extracted final database, and how far it lies above the least of them
(``checks/handoff_tables.py``, grouping by ``checks/stage_balance.tcl``).
``make views-check`` writes the table to ``build/checks/handoff_tables.rst``,
and it is copied here from the release run, with the run named under it.

On the final database of 014d0ff the spread was 227.7 ps, with recovery stage
2 at 95.1 ps and recovery stage 3 at 322.8 ps (``signoff/pending``).

4 Register clones
=================

The discrepancy registers of both interpolators and their selection and point
registers are cloned from placed timing so that no copy drives more than 24 loads. Each clone is placed at the centre
of its loads, named ``<register>_clone<n>``, and joins the scan chains. The
table lists every cloned register with its original and its clones, the loads
of each in the final database (counted through buffers and inverters) and the
centre of each copy in die coordinates. It is written by
``checks/handoff_tables.py`` from the release run's final database and clone
report, with the loads counted by ``checks/clone_loads.tcl``, and copied here
from that run.

.. ----------------------------------------------------------------------------
.. place_ci.rst  Placement of the CI run at commit 444c011
.. ----------------------------------------------------------------------------

##########################################
Run: placement in the CI run, 444c011
##########################################

1 Run
=====

``bash .ci/run`` ran on a clean clone of commit 444c011 with an empty build
folder: the function sign-off (lock, design, bench, coverage, mutants), the
model cross-check, the four-state reset simulation, synthesis, floorplan and
placement on eight threads, the early sign-off on the placed database and the
floorplan check. It ended with ``5 passed, 0 failed`` after about 40 minutes.
The commit differs from the first placement's in the functional-mode case
analysis of ``scan_en``, the supply connection after detailed placement and
RTL assertions, which synthesis removes.

2 Figures
=========

The figures were read from the CI run's databases with the functional-mode
constraints, SS Liberty and placement-estimated wires, ideal clocks.

============================  ===============================================
Item                          Value
============================  ===============================================
Cells after synthesis         71,977, area 13,375.2 um2 with macros
Design area after placement   14,229 um2, 53% of the core
Setup at SS                   no negative slack; worst clk_core path +106.0 ps
                              (``reencoder.rb_wdata[43]``)
Hold at SS                    +12.7 ps worst
SLVT share                    15.69% (10,746 of 68,499 cells)
Stage-slack spread            220.4 ps (recovery stage 2 at 131.9 ps,
                              EVU 1 stage 2 at 352.3 ps), limit 140.6 ps
Floorplan check               every item passes, chains not yet stitched,
                              0 unconnected supply pins
Early sign-off                lock, placement, constrained, exceptions and
                              sdc pass
============================  ===============================================

The stage-slack spread is judged after route, but at this stage it already
shows the two long stages: the recovery unit's operand stage and the
re-encoder's buffer-read stage both carry about 740 ps of path, against the
450 to 550 ps that the specification sizes them to. The EVU's second stage, at
about 520 ps, is within that range.

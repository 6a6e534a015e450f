.. ----------------------------------------------------------------------------
.. stage_rebalance.rst  Datapath stages moved across their registers
.. ----------------------------------------------------------------------------

################################################
Run: datapath stage rebalancing after the freeze
################################################

1 Reason
========

The stage-balance check failed at every database so far: 220.4 ps at
placement, 324.1 ps after the clock tree and 305.2 ps on the final database
of 6234ef8, against 140.6 ps. The re-encoder's buffer-read stage was long and
the recovery unit's third stage and both EVUs' second stage short. The RTL is
changed after the freeze with this report as its reason.

2 Changes
=========

No stage is added or removed, and every changed register loads and is read in
the same cycle as before, so each unit's port behaviour and the fixed latency
stay as they were. The following table gives the moves.

==============  ===============================================================
Unit            Move
==============  ===============================================================
Re-encoder      The buffer-read stage selects the symbol and registers delta
                (``delta_s2``). The product with g and its reduction move to
                the assemble cycle and end in ``rw_wdata``.
Recovery 2, 3   The operand's final squaring moves from ``opa_s2`` into the
                multiply stage under a new flag ``square_s2``.
Recovery 4      ``raise_s4`` and ``lower_s4`` become ``flip_write_s4`` and
                ``difference_s4``, and both compares run in the count-update
                cycle against ``flip_delta_q``.
EVU             The no-change substitution (d0 = 1, d1 = 0, factor 1) moves
                from stage 1 to the multiplier inputs of stage 2, the leaf
                output index is selected in stage 2 from three registered
                balance flags, and the Q0/Q1 result order is set in stage 2.
==============  ===============================================================

3 Results
=========

The bench passed all twelve runs before and after the change
(``signoff run ... --only lock,design,bench``, decode interval 2,102 cycles),
and five faults planted by hand in the moved logic each made it fail. The
stage balance was measured with the project's check on two scratch
placements of the synthesis with the word-flop mapping (estimated wires,
ideal clocks, SS), before and after the change, as the following table gives
in ps of worst slack.

=================  ======  ======
Group              Before  After
=================  ======  ======
recovery:1         272.2   283.2
recovery:2         192.8   202.0
recovery:3         323.2   313.0
recovery:4         198.2   288.8
reencoder:1        235.3   300.2
reencoder:2        130.7   294.6
evu0:1             231.0   301.2
evu0:2             332.3   279.4
evu1:1             163.0   228.2
evu1:2             308.6   301.7
**Spread**         201.7   111.0
=================  ======  ======

The worst slack of the placement rose from 30.0 ps to 33.8 ps. Synthesis gave
72,064 cells against 71,861 (+0.3%) and 12,013 flip-flops against 12,018.
Placement alone moves a group by up to 50 ps where the logic is unchanged, and
recovery:2 (the codeword-buffer select into ``opa_s2``) is the longest group
left, so the figure after route can differ.

CI ran on a clean clone with this change and the word-flop mapping and passed
6 of 6 (bench, coverage, mutants, the flow through placement, the early
sign-off, the floorplan and clone checks). Not yet run on it: the clock tree,
routing, the stage balance after route, equivalence and the sign-off gate
simulation.

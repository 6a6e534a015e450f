.. ----------------------------------------------------------------------------
.. bench_reset.rst  Core reset inside stage 2
.. ----------------------------------------------------------------------------

###################################
Run: core reset inside stage 2
###################################

1 Reason
========

No bench run reset the core while stage 2 was working on a codeword. The
resets of ``core_reset`` landed while codewords were in stage 1 or arriving,
so a stage-2 register or sequencer window without a reset could pass every
run.

2 Change
========

The bench has twelve runs, the most that the sign-off command accepts, so the
``core_reset`` run was extended (commit 332861e). Its first four codewords are
unchanged, and eight more were added to ``tests/cases/core_reset.hex`` by
``tests/cases/gen_cases.py``. The bench still drives and reads ports only.

The run first decodes codeword 6 alone and measures its stage-2 busy time from
DECODE_INTERVAL. The register is cleared after stage 1 must have ended
(T+3,611) and read before stage 3 can end (T+7,271), which gives 2,099 cycles.
The bench computes each reset point from that figure and the schedule of the
specification, prints it, and fails if it lies outside stage 2:

::

   codeword 6 decoded alone: stage 2 from edge 37256, busy 2099 cycles
   core reset sampled at edge 57123, 1579 cycles into stage 2 of codeword 6 (busy 2099 cycles when decoded alone)
     codeword 4 has sent 101 of 229 output beats, 5 is 1593 cycles into stage 3, 7 1565 cycles into stage 1, 8 has sent 97 beats
   core reset sampled at edge 67092, 524 cycles into stage 2 of codeword 6 (busy 2099 cycles when decoded alone)
     codeword 9 510 cycles into stage 1

The first reset has the minimum width (16 cycles) and falls during the tree
walk, while codeword 4 is leaving, codeword 5 is in stage 3, codeword 7 in
stage 1 and codeword 8 arriving. The second lasts 800 cycles and falls during
the common-point interpolation. After each reset the run checks that no
output beat follows, that STATUS reads 1 during the reset and 0 after it, that
CORRECTED, FAILURES and DECODE_INTERVAL read 0, and that the next two codewords
(one corrected with count 26, one failing) leave bit-exact at 10,950 cycles.

3 Results
=========

The bench check passed all twelve runs. The ``core_reset`` run takes 0.44 s
instead of 0.12 s, and the twelve runs together 2.65 s instead of 2.23 s.
Line and branch coverage stayed at 99.7% and 98.8%, with the same list of
uncovered lines, since every reset branch was already reached at time 0. Gate
simulation passed 24 of 24 items on the placed netlist of the build started at
0ac30c2 (``signoff run ... --only gatesim``, 561 s).

Three scratch copies of the RTL, each with one reset removed, were built with
the bench check's own Verilator command. The following table gives the runs
that failed.

======================================  ==============  ===================================
Reset removed                           Bench before    Bench after
======================================  ==============  ===================================
``rsd_stage2`` ``state_q``              12 runs pass    ``core_reset`` fails: codeword 10
                                                        flagged failed with count 0
``rsd_sequencer`` ``s2_run_q``          12 runs pass    ``core_reset`` fails: an output
                                                        beat 1,522 cycles after codeword 6
``rsd_evu`` ``mode_q``                  12 runs pass    12 runs pass
======================================  ==============  ===================================

The EVU's walk-mode register is loaded at the next stage-2 start before the
EVU is used again, and the stage-2 clock is gated off until then, so no port
test is expected to see it.

4 Second mutant draw
====================

The second draw (``signoff run ... --only mutants --seed 2``) was run again
with the extended bench, while the flow ran beside it. It caught 25 of 30
(83.3%) and 15 of 20 in control logic. The survivors are the five of the
earlier run (4, 17, 21, 23, 24) and in control logic 91, 92, 93, 96 and 98.
Mutant 98 (the bit 4 of ``s2_count_q`` set to 1 where ``s2_run_q`` is cleared)
was proved equivalent in the earlier run, which then drew mutant 110 in its
place and caught it. In this run the proof did not finish, so 98 counts as a
survivor and the control count fell from 16 to 15. Every other verdict is the
same as in the earlier run.

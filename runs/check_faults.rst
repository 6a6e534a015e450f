.. ----------------------------------------------------------------------------
.. check_faults.rst  Faults planted in the project's own checks
.. ----------------------------------------------------------------------------

==========================================
Faults in the Project's Own Checks
==========================================

1. Design of the faults
=======================

Every check that the project writes itself is shown to fail on a damaged input.
Each fault is either a patch of the RTL or an OpenROAD script that rewrites a
database in the copy of the build in place. The scripts take the database
through ``DATABASE``, and each check command names the same path, so a fault can
be moved from the placed database to ``6_final.odb`` by changing one path in its
build, command and needs. Every run below used ``3_place.odb`` of 13:01 (MD5
``59ff4c7f...``) unless stated otherwise. Copies were made under
``build/faults_work/``.

The faults are listed in the following table.

===============  ===================================  ========================================================  ========================
Fault            File                                 Damage                                                    Check
===============  ===================================  ========================================================  ========================
xprop_run_reset  tests/faults/output_run_reset.patch  ``run_q`` of the output beat schedule left without reset  ``make xprop``
slvt_swap        tests/faults/slvt_swap.tcl           12,000 RVT cells swapped to their SLVT twins              checks/slvt_share.tcl
stage_slow       tests/faults/stage_slow.tcl          four HB4xp67 before each D pin of ``evu0`` stage 2 (43)   checks/stage_balance.tcl
clone_overload   tests/faults/clone_overload.tcl      ``stage2.state_q[1]_clone1`` given 30 loads               checks/clone_loads.tcl
pin_side         tests/faults/pin_side.tcl            ``out_valid`` moved from the east edge to the west        ``make -o place check``
scan_link        tests/faults/scan_link.tcl           SI of chain 3 flop 401 moved onto the SI net of flop 400  checks/scan_shift.sh
===============  ===================================  ========================================================  ========================

The floorplan check is run as ``make -o place check``. Without ``-o place`` the
target would first compare the stage stamps, and any mismatch in a copy would
start the flow again.

2. Results
==========

Each check was run on a clean copy and on a damaged copy. The following table
gives the exit codes and the last line of each run.

=============  =====  ========================================================  =====  ===================================================================
Check          Clean  Clean verdict                                             Fault  Fault verdict
=============  =====  ========================================================  =====  ===================================================================
xprop          0      XPROP PASS: no control output unknown in 200 core cycles  2      XPROP FAIL: 13 unknown samples, 26 failed assertions
slvt_share     0      SLVT SHARE PASS: 10749 SLVT of 68719 cells, 15.64%        1      SLVT SHARE FAIL: 22749 SLVT of 68719 cells, 33.10% (limit 28.0%)
stage_balance  1      STAGE BALANCE FAIL: spread 226.4 ps                       1      STAGE BALANCE FAIL: spread 469.4 ps, stage2.evu0:2 to stage2.evu1:2
clone_loads    0      CLONE LOADS PASS: at most 23 loads on a driver            1      CLONE LOADS FAIL: at most 30 loads on a driver (limit 24)
floorplan      0      FLOORPLAN CHECK PASS                                      2      FLOORPLAN CHECK FAIL (1), pin sides: out_valid (west)
scan_shift     \-     not run                                                   1      SCAN SHIFT FAIL: 11596 mismatches
=============  =====  ========================================================  =====  ===================================================================

An exit code of 2 comes from make, around a script that exited with 1.

The xprop fault leaves ``run_q`` unknown, so ``issue`` turns unknown every
sixteenth cycle and the beat pipeline carries it to the port registers::

  unknown core output at 37520: valid 1 fail 0 count 000000 data xxxxxxxxxxxxxxxxxxxx
  unknown output samples                                 13  FAIL

The scan fault drops flop 400 (``stage2.interpolator1.select_q_clone13``) from
the shift path. Chain 3 is then one flop shorter than its list, and only that
chain is wrong at ``scan_out``::

  scan_shift: chain 3 flop 401 (...column1_q[1][34]$_DFFE_PP_) holds 1 at QN after edge 1737, 0 expected
  scan_shift: chain 3, 1737 flops, inverting, 861 of 1747 bits wrong at scan_out
  SCAN SHIFT FAIL: 11596 mismatches

The simulation took 15 min 4 s.

3. Stage balance
================

The stage balance check fails on the clean placed database, so the fault
cannot yet be shown to turn a pass into a failure. It was also run on
``4_cts.odb`` of 13:29, where the clean spread is larger still. The following
table gives the group slacks that the fault moves.

=========================  =============  =============  ===========  ===========
Figure                     3_place clean  3_place fault  4_cts clean  4_cts fault
=========================  =============  =============  ===========  ===========
stage2.evu0:2 slack (ps)   313.4          -117.5         306.6        -126.2
smallest group slack (ps)  125.4          -117.5         -8.4         -126.2
largest group slack (ps)   351.9          351.9          315.7        315.7
spread (ps, limit 140.6)   226.4          469.4          324.1        442.0
=========================  =============  =============  ===========  ===========

The fault lowers its stage by about 430 ps at both stages of the flow, so the
spread fails wherever the clean design meets the 140.6 ps bar. A first form of
the fault, which swapped the 623 cells of the stage's input cone to the
smallest RVT size, lowered the stage by only 60.7 ps and was replaced. Its
entry names ``6_final.odb`` and will need a run once that database exists.

4. Sign-off run
===============

The four faults that pass on the clean placed database were run by
``signoff run --only faults`` from a copy of the configuration holding them::

  PASS  faults       4 of 4 items passed, 359 s
          pass clone_overload: the command exited with 1 and printed 'CLONE LOADS FAIL'
          pass slvt_swap: the command exited with 1 and printed 'SLVT SHARE FAIL'
          pass xprop_run_reset: the command exited with 2 and printed 'XPROP FAIL'
          pass pin_side: the command exited with 2 and printed 'FLOORPLAN CHECK FAIL'

The stage balance fault, run the same way on the placed database, was refused
because its command fails without the fault::

  ERROR faults       0 of 1 items passed, 59 s
          error stage_slow: the command fails without the fault: STAGE BALANCE FAIL: spread 226.4 ps over 10 groups

5. Not run or not shown
=======================

The following items were not run or not shown:

- The scan shift simulation was run once, on the damaged copy. A clean run on
  this placed database was not made, and the fault's sign-off run, which
  takes two simulations, was left out. Its entry is marked ``release = true``.
- The stage balance fault has no clean pass to start from (section 3).
- No fault was run on ``6_final.odb``, which does not exist yet. With
  ``SPEF`` set, the chains that the stage fault adds carry no parasitics from
  the extraction, which was not tried.
- No check missed a fault that it should catch. Note that the stage balance
  check judges only the spread, so a group with negative slack is listed as
  PASS and a slowdown shared by every stage is not seen.

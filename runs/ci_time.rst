.. ----------------------------------------------------------------------------
.. ci_time.rst  CI run time, sequential and in three groups
.. ----------------------------------------------------------------------------

####################################################
Run: CI run time, c686e8b, d859048 and 53507d0
####################################################

1 Runs
======

Each run was ``bash .ci/run`` on a clean clone with an empty build folder and
an empty HOME. The commit c686e8b runs the steps of ``make ci`` one after the
other, as before, and prints each step's time; it already lacks the patched
copy's steps of ECO 1, which release 1.3 removed. The commit d859048 runs them
in three groups side by side: the flow to placement with the early sign-off,
the floorplan check and the clone check (eight threads), the function checks
of sign-off (lock, design, bench, coverage and mutants on six jobs), and the
model cross-check, the four-state reset simulation and the read-restart proof
(one thread each). That is 15 threads on the 15 cores. Nothing is cached
between runs, and every step and bar is the same in both.

Both runs shared the machine with a release build of the block (synthesis,
floorplan and placement on eight threads, then the clock tree), so their
times are those of a loaded machine.

2 Step times
============

The following table gives each step's time in seconds, as the run printed it.
The placement step of d859048 holds synthesis (172 s), floorplan (93 s) and
placement (347 s); in c686e8b the early step holds them (204, 106 and 392 s).

====================  =============  =============
Step                  c686e8b (s)    d859048 (s)
====================  =============  =============
mutants               548            630
crosscheck            15             11
xprop                 2              1
place                 (in early)     615
early                 774            69
check                 68 (failed)    69
clones                1              1
own-counter_read      45             47
Total                 1,453          754
====================  =============  =============

The run of d859048 ended with ``8 passed, 0 failed, 0 not run, 754 s``: 12.6
minutes against 24.2, under the aim of 20 minutes. The longest group is the
flow (754 s to the end of the clone check), with the mutants step beside it
(630 s on six jobs, against 548 s with the machine's default). The critical
path is synthesis, floorplan and placement, which the requirements ask for in
full.

3 What failed
=============

The floorplan check of c686e8b failed with 2,480 unconnected supply pins on
the spare cells. The floorplan created them dont_touch, and
``global_connect`` leaves dont_touch cells alone. The spare-cell script now
connects their supply pins itself (d9731ce), and the check of d859048 passed
with none unconnected. The sequential run went on after the failure, so its
time includes every step.

4 Release commit
================

The same run on a clean clone of 53507d0, the release 1.3 records on top of
the release commit, with nothing else on the machine, ended with ``8 passed, 0
failed, 0 not run`` after 881 s (``ci exit 0 after 881 s``). Its steps took
714 s (place: synthesis 213 s, floorplan 100 s, placement 399 s), 85 s
(early), 81 s (check), 1 s (clones), 666 s (mutants), 11 s (crosscheck), 2 s
(xprop) and 51 s (own-counter_read). The two grouped runs differ by 127 s on
the same steps, which sets how far one run's time can be trusted.

5 Release 1.4
=============

Release 1.4 adds a fourth group, the lock, design and bench of the ECO 2
patched copy (``make eco2-bench``, two jobs), beside the three others. A run of
``.ci/run`` with an empty HOME on a clean clone of e4c60d2 ended with ``9
passed, 0 failed, 0 not run, 895 s``. It shared the machine with the ECO 2
stage of the release build (eight threads), so its time is that of a loaded
machine. Its steps took 752 s (place), 71 s (early), 71 s (check), 1 s
(clones), 676 s (mutants), 13 s (crosscheck), 2 s (xprop), 52 s
(own-counter_read) and 41 s (eco2-bench). The new group ends long before the
flow group, which stays the critical path.

6 Release 1.5
=============

Release 1.5 drops the ECO 2 group, so three groups run again. A run of
``.ci/run`` with an empty HOME on a clean clone of 451afd3 ended with ``8
passed, 0 failed, 0 not run, 851 s``, sharing the machine with the synthesis,
floorplan and placement of the release build. Its steps took 700 s (place),
75 s (early), 75 s (check), 1 s (clones), 650 s (mutants), 11 s (crosscheck),
2 s (xprop) and 51 s (own-counter_read). Later commits change no file that
these steps read except the Makefile's sign-off target.

7 Release 1.6
=============

Release 1.6 runs the early sign-off of both speed grades in the flow group,
one after the other. A run of ``.ci/run`` with an empty HOME on a clean clone
of 024d5d0 ended with ``8 passed, 0 failed, 0 not run, 1088 s``, sharing the
machine with the floorplan, placement and clock tree of the release build
(eight threads). Its steps took 834 s (place), 170 s (early, both grades), 83 s
(check), 1 s (clones), 684 s (mutants), 12 s (crosscheck), 3 s (xprop) and
61 s (own-counter_read). The flow group stays the critical path, and the second
early run adds about 90 s to it.

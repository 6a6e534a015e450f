.. ----------------------------------------------------------------------------
.. closure_trial.rst  SRAM clocks, clones, stages and first route pass
.. ----------------------------------------------------------------------------

##########################################################
Closure trial: SRAM clocks, clones, stages and first pass
##########################################################

1 Build
=======

One build from an empty build folder, stage by stage, with the RTL of
4801190 and the flow scripts as committed in 45e80b3 (clock attachment),
1b53e52 (cloning) and e3f9b98 (global-route layer derates): synthesis 200 s,
floorplan 90 s, placement 340 s, clock tree and global route 394 s for the
last stage. Detailed routing ran as a trial in a copy of that build with
``DETAILED_ROUTE_END_ITERATION = 1`` on 12 threads. Nothing of this build was
run through the whole sign-off, so no figure here is a sign-off figure.

2 SRAM clock arrival
====================

Each SRAM access gate used to hang on the register leaf net nearest its
macro, so the macro clock came one gate and one wire after the registers that
talk to it. The clock attachment now measures the delay from the gate's clock
pin to the macro, and tries the clock-tree nets within 60 um whose root
arrival best meets the mean clock arrival of the registers on the worst path
of every macro pin. The EVU gates, which are gated by the stage-2 clock,
each get a copy of the stage gate with the same enables beside them. The
script reports the arrival at SS with estimated wires, against that mean:

=============================  =========  ========  ==============  =============
Macro                          Registers  Mean ps   Nearest leaf    Attached
=============================  =========  ========  ==============  =============
g_buffer[0]                    405        366.0     +100.7          -0.2
g_buffer[1]                    406        366.0     +107.4          +1.8
g_buffer[2]                    406        366.0     +101.0          +18.4
g_buffer[3]                    406        367.2     +92.8           +19.2
g_buffer[4]                    404        367.3     +101.5          +5.0
reencoded_values               221        368.7     +127.6          +0.1
stage2.evu0.memory             85         369.1     +127.1          +15.6
stage2.evu1.memory             83         368.6     +125.0          +15.7
=============================  =========  ========  ==============  =============

At global route, with estimated wires and one corner loaded a session, the
SRAM inputs keep the hold margin of the repair:

=======  ===========================================  ===========================
Corner   Worst SRAM input hold                        Worst SRAM input setup
=======  ===========================================  ===========================
FF       +9.40 ps (g_buffer[1] wd_in[10])             +395.6 ps
SS       +52.8 ps (evu0 wd_in[7])                     +16.1 ps (g_buffer[1] we_in)
=======  ===========================================  ===========================

Whole-design slack at global route: setup +4.63 ps at SS, hold +9.40 ps at FF
and +20.5 ps at SS. The extracted hold at FF after a full route was not
measured, since the route was not run to its end.

3 Stage balance
===============

The flip pass of the recovery unit now registers both test entries straight
from the codeword buffer and chooses the half and the operand at the
multiplier (4801190). The stage-balance check gave, with estimated wires at
SS:

=================  =========  ===========
Group              Placement  Global route
=================  =========  ===========
recovery:1         292.2      286.1
recovery:2         190.7      137.8
recovery:3         258.2      239.5
recovery:4         211.1      157.8
reencoder:1        282.8      250.1
reencoder:2        280.6      232.6
evu0:1             207.9      150.9
evu0:2             266.0      251.2
evu1:1             248.2      234.5
evu1:2             250.8      236.5
**Spread**         101.5      148.3
=================  =========  ===========

The spread passes at placement and misses the 140.6 ps limit by 7.7 ps at
global route, where recovery:2 drops by 53 ps once the clocks are
propagated. The figure after route was not measured.

4 Register clones
=================

The netlist-against-RTL check (``signoff run ... --only rtl`` on a scratch
copy of the configuration pointing at each database) was run on placements
with and without clones of the stage-2 state registers:

=====================================  ======  ==================  =============
Netlist                                Clones  Next states         Unpaired
=====================================  ======  ==================  =============
placed, state registers cloned         184     3,643 of 12,181     31 RTL, 189
                                               differ              netlist
placed, state registers not cloned     180     11,864 proved, 0    none
                                               differ
clock tree, state registers not        180     11,860 proved, 0    none
cloned                                         differ
=====================================  ======  ==================  =============

The four clones of ``state_q[1]`` matched their original pin for pin (D,
clock, scan enable, cell and the inverter for the other polarity), and the
original kept its instance and name, yet the check paired none of them and
then no other clone. With the state and phase registers left out of cloning
the check passes on both netlists. The final netlist was not checked. The
clone-load check passed on the placement (180 clones, at most 23 loads), as
did the floorplan check.

5 First detailed-route pass
===========================

The supply stacks under the M9 straps put a pad on M4 and M6 every 2.7 um,
which global routing derated only by their area. With M4 held back by 0.45
and M6 by 0.3 (e3f9b98), global routing used 62.7% of M2, 42.8% of M3, 44.3%
of M4 and 16.5% of M6, with no overflow. The first pass of detailed routing
then ended as follows:

==============================  ===============  ===================
Build                           First pass       Time, 12 threads
==============================  ===============  ===================
014d0ff                         15,036           \-
this build                      1,075            28 min 51 s
==============================  ===============  ===================

The later passes were not run, so the time of a clean route is not known yet.

The clean build of b553d07 later showed that ``DETAILED_ROUTE_END_ITERATION
= 1`` runs iterations 0 and 1, so 1,075 is the count after iteration 1 and
compares with 1,054 on 014d0ff, not with 15,036 (``clean_release.rst``).

6 Not run
=========

The full detailed route, the ECO stage (``ECO_REPAIR`` is now 1 and the stage
first tries regular-Vt swaps for hold, but it has not been run), the final
stage, GDS, the whole sign-off run and the project's own checks on a final
database.

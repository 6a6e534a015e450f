.. ----------------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ----------------------------------------------------------------------------

#############
Flow runs
#############

Each row is one run of the flow on the full design. Slacks are at SS with 5%
derates and the specification's uncertainty, in ps. Hold is the worst over the
slow and fast corners. Overflow is from global routing. Area is the standard
cell area reported by the stage, without macros. A dash means the stage did
not produce the figure.

==============================  ==============  =======  =======  ==============  ==========  ======  ==========  ============================
Run                             Stage reached   WNS      TNS      Hold            Overflow    DRC     Area (um2)  Record
==============================  ==============  =======  =======  ==============  ==========  ======  ==========  ============================
synthesis, LANES 8              synthesis       \-       \-       \-              \-          \-      9,696.6     ``synth_lanes.rst``
synthesis, LANES 6              synthesis       \-       \-       \-              \-          \-      9,322.9     ``synth_lanes.rst``
first placement, LANES 6        placement       -7.8     -18.4    -4.2 (ideal     0 (trial)   \-      10,197      ``place_first.rst``
                                                                  clocks, no
                                                                  repair)
placement in CI, 444c011        placement       0.0      0.0      +12.7 (SS,      \-          \-      10,181      ``place_ci.rst``
                                                                  ideal clocks)
CI b7bdb34, clones, chains      placement       0.0      0.0      +10.6 (SS,      \-          \-      \-          ``README.md``
                                                                  ideal clocks)
clock tree, 8bd9832             clock tree      +4.0     0.0      +10.0 (SS,      \-          \-      \-          ``cts.rst``
                                                                  estimated)
first route, 8bd9832            detailed route  +0.1     0.0      +10.0 (SS,      0           21,317  \-          ``route_first.rst``
                                (stopped)       (grt)             grt)
second global route, 2c48a28    global route    +8.5     0.0      +10.0 (SS,      0           \-      \-          ``route_first.rst``
                                                (grt)             grt)
first pass to GDS, 6234ef8      GDS, sign-off   met      0.0      -11.6 (FF,      0           16,857  11,426.8    ``route.rst``,
                                (route stopped  (extr.)           extracted)                                      ``signoff.rst``
                                after one
                                pass)
clean checkout, 014d0ff         GDS, sign-off   +34.3    0.0      -2.2 (FF,       0           15,036  11,253.3    ``clean_signoff.rst``
(make signoff)                  (route stopped  (extr.)           extracted)
                                after one
                                pass)
full route, 014d0ff build       GDS, routing,   +38.8    0.0      -4.2 (FF,       0           0       \-          ``route_full.rst``
(trial)                         DRC, LVS        (extr.)           extracted)
                                checks
closure trial (4801190 RTL,     global route,   +4.6     0.0      +9.4 (FF,       0           1,075   \-          ``closure_trial.rst``
e3f9b98 flow)                   first route                       estimated)                  (2nd
                                pass                                                          iter.)
clean build, b553d07            GDS, whole      +23.6    0.0      +1.6 (FF,       0           0       11,238.2    ``clean_release.rst``
(full route, ECO)               sign-off run,   (extr.)           extracted)
                                own checks
release 1.0, b2a4eb2            signoff         +23.6    0.0      +1.6 (FF,       0           0       11,238.2    ``clean_release.rst``
(same database)                 --release                         extracted)
cb_last_q cloned, 0ac30c2       GDS, whole      +19.2    0.0      +5.4 (FF,       0           0       11,223.3    ``stage_clone.rst``
(full route, ECO)               sign-off run,   (extr.)           extracted)
                                own checks;
                                SIGNOFF PASS
release 1.1, 73a3170            signoff         +19.2    0.0      +5.4 (FF,       0           0       11,223.3    ``stage_clone.rst``
(same database)                 --release;                        extracted)
                                SIGNOFF PASS
ECO 1, 9bd69b2                  ECO stage,      +19.2    0.0      +2.3 (flow,     \-          4       \-          ``eco1.rst``
(release 1.2 candidate)         sign-off run    (flow)            extracted)
                                (partial)
ECO 1 route passes, 65370a6     make signoff    +19.2    0.0      +5.4 (FF,       \-          0       11,232.8    ``eco1.rst``
(release 1.2, clean clone)      in a clean                        extracted)
                                clone; SIGNOFF
                                PASS (both),
                                --release PASS
CI time, c686e8b, d859048,      placement       \-       \-       \-              \-          \-      \-          ``ci_time.rst``
53507d0 (1,453, 754 and
881 s; every step passed
in the last two)
release 1.3, 8d9b5ad, clean     GDS, SIGNOFF    +43.5    0.0      +0.1 (FF,       0           0       11,444.6    ``release13.rst``
clone, 62 spare clusters        PASS, release                     extracted)
                                run PASS
release 1.4, ECO 2 in metal,    GDS, SIGNOFF    +43.4    0.0      +0.1 (FF,       0           0       11,444.6    ``eco2.rst``
e4c60d2, clean clone, 44        PASS, release                     extracted)
spares, 103 nets rerouted       PASS
clock tree A, no buffers        clock tree      \-       \-       \-              \-          \-      \-          ``power.rst``
below leaf gates (1.4 RTL),
26.96 mW estimated
clock tree B, A and no          clock tree      +3.8     0.0      +15.0 (flow,    \-          \-      \-          ``power.rst``
dummy loads, 26.50 mW           (repaired)      (est.)            estimated)
estimated
release 1.5, fddf8f7 build,     GDS, make       +50.6    0.0      +6.6 (worst,    0           0       11,220      ``power.rst``
630046b and 1559fc0 sign-off,   signoff, see    (extr.)           extracted)
clean clone, 27.14 mW           README
release 1.5 at 1,200 MHz,       sign-off        -53.6    -1,095   +6.6 (FF,       \-          \-      \-          ``speed.rst``
1559fc0 database, grade 1200    timing, power,  (63                sign-off)
constraints, VSS drop 2.51%     ir (run A, B)   ends)
run G: stock flow at grade      GDS, sign-off   +15.0    0.0      +5.0 (FF,       0           \-      \-          ``speed.rst``
1200, cc38e52, 30.17 mW,        timing, power,                    sign-off)
VSS drop 2.52% (fails)          ir
run H: G with enable trees,     global route    +3.7     0.0      +15.0 (flow,    0           \-      \-          ``speed.rst``
d020489 (G: +2.4 at global      (repaired)      (est.)            estimated)
route)
release 1.6, 024d5d0 build,     GDS, make       +36.3    0.0      +6.3 (FF,       0           0       11,225      ``speed.rst``
ECO 08fec39, sign-off 4a914a3,  signoff, both   (1,200            sign-off)
clean clone, 30.18 mW at 1,200  grades          MHz)
MHz, spread 116.6 ps
release 1.7, 22cc4ba build,     GDS, make       +49.4    0.0      +8.3 (FF,       0           0       11,220      ``clone_crossing.rst``
sign-off a61c298 and 46a1ddc,   signoff, both   (1,200            sign-off)
clean clone, S2 state clones,   grades          MHz)
shift crossing hold
release 1.8, 0f8f52a build,     GDS, make       +49.4    0.0      +8.3 (FF,       0           0       11,220      ``supply_space.rst``
sign-off 87120ba, clean clone,  signoff, both   (1,200            sign-off)
M8 straps across back-to-back   grades          MHz)
codeword buffers
==============================  ==============  =======  =======  ==============  ==========  ======  ==========  ============================

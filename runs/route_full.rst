.. ----------------------------------------------------------------------------
.. route_full.rst  Trial: the router's full schedule on the build of 014d0ff
.. ----------------------------------------------------------------------------

###############################################
Trial: detailed route to the end of its schedule
###############################################

1 What ran
==========

The global-routed database of the clean-checkout build of 014d0ff
(``clean_signoff.rst``) was copied with its stage stamps into a second build
folder, and ``make route`` ran there with ``DETAILED_ROUTE_END_ITERATION``
taken out of ``flow/config.mk``, so that the router follows its own schedule.
Threads were 12, as in every route. For its first hour the sign-off run and
the own checks of the clean build, and later a CI run, shared the machine,
so the times below are longer than on an idle machine. After this trial the
setting was committed (``flow/config.mk``); the whole sign-off run of the
clean checkout (``clean_signoff.rst``) still stopped after the first pass.

An earlier trial ran the router on the routed database of 6234ef8 with
``-droute_end_iter 1``: it started again with iteration 0 and its first 10%
went no faster than a fresh route's, so a route cannot be resumed in parts.

2 Progress by iteration
=======================

=========  ===========  ==========  ==================================
Iteration  Elapsed      Violations  Note
=========  ===========  ==========  ==================================
0          56 min 24 s  15,036      same count as the clean build's
                                    first pass (38 min 51 s there,
                                    alone on the machine)
1          61 min 59 s  1,054       every net routed again
2          21 min 45 s  374
3          6 min 25 s   3
end        1 min 43 s   0           the router's last steps took the
                                    count to 1, 1 and 0
=========  ===========  ==========  ==================================

The router reported no violation after 2 h 28 min 23 s (24 h 36 min of CPU),
and the route stage, with pin access and fill, took 9,340 s. The first pass
reproduces the clean build's 15,036 violations exactly, as a route at a fixed
thread count should. So a clean route fits one uninterrupted run of about two
and a half hours on this machine.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 24:35:31, elapsed time = 02:28:23, memory = 23680.91 (MB), peak = 27208.22 (MB)

3 Sign-off checks on the full route
===================================

The ECO stage (no repair), the final report and the GDS then ran on this
route (``make gds``), and
``signoff run signoff/sabang_rsd.toml --only routing,drc,lvs,slack,clocks,ir -j 11``
judged it:

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 311 s
   FAIL  lvs          7 of 8 items passed, 373 s
           fail pending/*: nothing fails under the pending row sabang_rsd:lvs: remove the row
   PASS  clocks       16 of 16 items passed, 712 s
   FAIL  drc          3 of 4 items passed, 1266 s
           fail pending/*: nothing fails under the pending row sabang_rsd:drc: remove the row
   PASS  ir           2 of 2 items passed, 1327 s
   FAIL  routing      6 of 7 items passed, 1333 s
           fail pending/*: nothing fails under the pending row sabang_rsd:routing: remove the row

* Routing: no open, no short, no rule violation, nothing above M7 or M9.
* DRC: no class beyond a stock block's in the 61 windows drawn (25,103 markers
  in 18 rules that stock blocks break too), and no database wire missing from
  the GDS.
* LVS: no short and no open over 77,078 nets.
* Setup +38.8 ps. Hold at FF misses by 4.2 ps on 3 of 25,515 endpoints, the
  worst ``recovery.cb_wdata[46]`` into ``g_buffer[1]`` ``wd_in[46]``, func and
  shift. Static drop VDD 1.79% and VSS 2.27%; clocks pass.

The routing, DRC and LVS rows were removed from ``signoff/pending`` after this
run. The other checks, the own checks and ``make views`` were not run on this
route.

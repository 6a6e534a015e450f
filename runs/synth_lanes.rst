.. ----------------------------------------------------------------------------
.. synth_lanes.rst  First synthesis and the choice of LANES
.. ----------------------------------------------------------------------------

#######################################
Run: first synthesis, LANES 8 and 6
#######################################

1 Runs
======

The full RTL was synthesized twice with the flow's settings (``flow/config.mk``:
slow-corner Liberty, LVT, RVT and SLVT allowed, ``-noabc``, an empty adder map,
DFFHQx4 barred), with ``VERILOG_TOP_PARAMS`` set to ``LANES 8`` and
``LANES 6``. The table gives the figures of ``synth_stat.txt``.

=======  ===========  ==============  ================  ===========
LANES    Cells        Area (um2)      Sequential cells  SLVT share
=======  ===========  ==============  ================  ===========
8        75,479       13,744.5        12,095            19.4%
6        71,992       13,370.8        12,035            20.7%
=======  ===========  ==============  ================  ===========

2 Decision
==========

Both counts lie above the planned 48,000 cells, and every accepted value from
6 to 12 adds lanes, so ``LANES`` = 6 is the value nearest the planned size.
The top's default is set to 6. The planned size is corrected to about 72,000
cells, within the specification's bound of 96,000 cells. The difference from
the planned size comes mostly from the 12,000 flip-flops (the double-banked sorter and
syndromes, the re-encoder's coefficient ring, the interpolators' coefficients
and the recovery unit's Chien registers) and from the unoptimized mapping that
``-noabc`` gives.

The workload run of the bench prints ``FIGURE decode_interval 2102`` at
``LANES`` = 6 (bound 3,600). The same run on copies of the RTL with the top's
default set to 8 and 12 printed 1,926 and 1,923. At 12 the re-encoder's 1,923
busy cycles bind, and S2 is shorter.

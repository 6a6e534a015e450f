.. ----------------------------------------------------------------------------
.. assertions.rst  RTL assertions seen to fire on bad inputs
.. ----------------------------------------------------------------------------

###########################################
Run: RTL assertions on bad inputs
###########################################

The internal bounds that the ports cannot show are RTL assertions, run by every
bench run. The table lists them. Each was run once on a copy of the RTL outside
the repository with the change in the last column, through the ``workload`` run
of the bench in Verilator, and fired. The unchanged RTL passes all twelve runs.

========================  ==========================================  ========================================
Assertion                 Property                                    Bad input that made it fire
========================  ==========================================  ========================================
``sabang_rsd`` checks     S1 and S3 address only the buffer of the    S1's buffer number off by one codeword;
                          codeword that owns their window             fired at 3,586 ns
``rsd_cwbuf`` ownership   S3 reads words 229 to 240 only after S1     S1's write of word 240 not seen by the
                          wrote them for this codeword, the output    switch; fired at 10,378 ns
                          reads only complete codewords
``rsd_cwbuf`` one client  at most one client per buffer per cycle     S1's writes sent to the next buffer,
                                                                      which the input stage was filling;
                                                                      fired at 3,603 ns
``rsd_interpolator``      the broadcast discrepancy registers hold    registers reloaded in every cycle of a
                          still through a coefficient-update pass,    pass; fired at 6,978 ns
                          so each update is one cycle from them
``rsd_evu``               no more than 6 cycles from the SRAM read    read stamp taken 4 cycles earlier, as a
                          of a value to its written-back value        7-cycle recurrence would give; fired at
                                                                      6,980 ns
``rsd_sram_128x64``       at most one request per cycle on the        S1 granted in every cycle, with both
                          shared port                                 requests raised together in a small
                                                                      testbench of the wrapper; fired at 11 ns
========================  ==========================================  ========================================

Two weaknesses showed on the way. The EVU's bound is measured with a 3-bit
cycle stamp, so a recurrence of 8 cycles or more wraps and is not seen: with
the read stamp taken 5 cycles earlier the assertion stayed silent. The 128x64
bad grant did not fire in the twelve bench runs, because S1's writes and S2's
reads never fell in one cycle there, so the wrapper's assertion was shown in
its own small testbench.

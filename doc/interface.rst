.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and reset behaviour
.. ----------------------------------------------------------------------------

######################################
Sabang-RSD interface
######################################

1 Ports
=======

Every data port is synchronous to one clock and sampled on its rising edge.
The table lists the ports by edge.

=====  ================  =====  ==========  ====================================================
Edge   Port              Width  Clock       Use
=====  ================  =====  ==========  ====================================================
West   ``in_valid``      1      clk_core    one beat, valid-only
West   ``in_data``       52     clk_core    symbol 0 at [25:0], symbol 1 at [51:26]
East   ``out_valid``     1      clk_core    one corrected beat
East   ``out_data``      20     clk_core    symbol 0 at [9:0], symbol 1 at [19:10]
East   ``out_fail``      1      clk_core    decode failure of this codeword
East   ``out_count``     6      clk_core    symbols corrected in this codeword
South  ``clk_core``      1                  core clock, 1,066.7 MHz
South  ``clk_reg``       1                  register-port clock, 200 MHz, asynchronous
South  ``rst_core_n``    1      async       core-domain reset, active low
South  ``rst_reg_n``     1      async       register-domain reset, active low
South  ``scan_en``       1      both        scan shift enable, 0 in functional use
South  ``scan_in``       8      both        scan chain inputs, chain 7 on clk_reg
South  ``scan_out``      8      both        scan chain outputs
South  ``reg_req``       1      clk_reg     access request, held until acknowledged
South  ``reg_write``     1      clk_reg     1 for a write
South  ``reg_addr``      16     clk_reg     byte address
South  ``reg_wdata``     32     clk_reg     write data
South  ``reg_ack``       1      clk_reg     one-cycle acknowledge
South  ``reg_rdata``     32     clk_reg     read data, valid with ``reg_ack``
=====  ================  =====  ==========  ====================================================

2 Symbol input
==============

2.1 Beats
---------

A beat is one cycle with ``in_valid`` at 1. Each 26-bit symbol field holds the
hard decision at [9:0], the second choice at [19:10] and the reliability at
[25:20], where 0 is the least reliable. A codeword is 229 beats. Symbol 0 of
beat 0 is the coefficient of x^457 and symbol 1 of beat 228 the coefficient of
x^0, so arrival symbol m is the coefficient of x^(457-m). ``in_data`` is
ignored when ``in_valid`` is 0.

2.2 Framing
-----------

The port carries no start marker. The table gives the rules that frame the
stream into codewords.

=========================================  ===========================================================
Event                                      Outcome
=========================================  ===========================================================
Beat 16 to 32 cycles after the last        accepted as the next beat of the codeword
accepted beat
32 or more consecutive cycles with         a partial codeword is discarded, and the next beat is beat 0
``in_valid`` at 0
Beat less than 16 cycles after the last    discarded, STATUS.SPACING_ERROR set, the partial codeword
accepted beat                              discarded, no beat accepted until 32 idle cycles have passed
Core reset                                 every codeword in flight is dropped. The first beat that can
                                           be accepted is sampled at the 35th rising ``clk_core`` edge
                                           after ``rst_core_n`` rises, with ``in_valid`` at 0 at every
                                           edge before it from the third on (section 6)
229th beat accepted                        the codeword is complete and the next beat is beat 0
=========================================  ===========================================================

A beat in the first cycle after a core reset ends is therefore not accepted.
Neither is any beat of a stream that continues without a 32-cycle gap, and
framing starts again at the first beat after such a gap. A discarded partial
codeword produces no output and changes no counter. Consecutive codewords of a
continuous stream (one beat every 16 cycles) end 3,664 cycles apart, which is
the closest spacing that the decoder must sustain.

3 Corrected output
==================

3.1 Timing
----------

If edge T samples the last beat of a codeword, the first output beat of that
codeword is sampled at edge T + 10,950, that is ``out_valid`` is 1 in the cycle
between edges T + 10,949 and T + 10,950. The following beats are exactly 16
cycles apart, 229 beats in all, in the input order. The latency is the same for
every codeword, error pattern and mode, and the output has no handshake.

3.2 Values
----------

``out_fail`` and ``out_count`` hold the same value on every beat of a codeword.
``out_data``, ``out_fail`` and ``out_count`` are 0 in every cycle in which
``out_valid`` is 0. The table gives the outcomes. MODE bit 0 is the value
taken at the codeword's first beat.

=====================  ==========  =================================  ==========  ===============================
Outcome                MODE bit 0  ``out_data``                       out_fail    out_count
=====================  ==========  =================================  ==========  ===============================
Corrected              1           the kept candidate's codeword      0           symbols in which the kept
                                                                                  candidate differs from the
                                                                                  hard decisions (0 to 32)
Corrected              0           the hard decisions                 0           as with MODE bit 0 at 1
Decode failure         0 or 1      the hard decisions                 1           0
=====================  ==========  =================================  ==========  ===============================

With correction disabled the decoder runs exactly as with correction enabled
and reports the same verdict and count, but the hard decisions leave
unchanged. CORRECTED and FAILURES count every codeword in the same way in both
modes. The decoded values are defined by the reference model and the decoding
algorithm of the specification.

4 Register port
===============

4.1 Protocol
------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until it samples ``reg_ack`` at 1.
``reg_ack`` is 1 for exactly one cycle per access. For a read, ``reg_rdata``
holds the value in that cycle. For a write, ``reg_rdata`` is 0 in that cycle.
``reg_rdata`` is 0 whenever ``reg_ack`` is 0.
A ``reg_req`` still at 1 in the cycle after ``reg_ack`` starts a new access.
Only one access is in progress at a time.

4.2 Register map
----------------

Registers are 32 bits at byte addresses. Every address that the table does
not list is unmapped, 0x0001 to 0x0003 among them. Unmapped addresses read 0
and ignore writes, and both are acknowledged.

========  ===================  ==========  ============================================================
Address   Register             Access      Content
========  ===================  ==========  ============================================================
0x0000    MODE                 read/write  bit 0: correction enable (1 after a register reset). At 0
                                           the hard decisions are output with the decoder's verdict and
                                           count (section 3.2)
0x0004    STATUS               read/write  bit 0: core in reset, bit 1: SPACING_ERROR (sticky).
                                           A write of any value clears SPACING_ERROR.
0x0008    CORRECTED            read/write  sum of ``out_count`` over the output codewords since the last
                                           read, write or core reset, saturating at 0xFFFFFFFF. A read
                                           returns it and restarts it. A write of any value clears it.
0x000C    FAILURES             read/write  number of output codewords with ``out_fail`` set since the
                                           last read, write or core reset, saturating at 0xFFFFFFFF. A
                                           read returns it and restarts it. A write of any value clears it.
0x0010    DECODE_INTERVAL      read/write  longest busy time of any decode stage, in core cycles, since
                                           the last read, write or core reset. A read returns it and
                                           restarts it. A write of any value clears it.
========  ===================  ==========  ============================================================

Bits not listed read 0. CORRECTED and FAILURES change when the first beat of a
codeword leaves the output port. A read of CORRECTED, FAILURES or
DECODE_INTERVAL returns the value at the start of the core cycle that serves
it, and in that cycle the register restarts from the event of that cycle
alone, so that each event counts in exactly one read period. DECODE_INTERVAL is at most 3,600 in normal
operation.

4.3 Where each value is held
----------------------------

The table gives the domain that holds each value and its value after a reset
of one domain alone.

=======================  ==========  ======================  ========================
Value                    Held in     After a core reset      After a register reset
=======================  ==========  ======================  ========================
MODE                     clk_reg     unchanged               1
STATUS bit 0             clk_reg     1 during the reset      follows the core
STATUS.SPACING_ERROR     clk_core    0                       unchanged
CORRECTED                clk_core    0                       unchanged
FAILURES                 clk_core    0                       unchanged
DECODE_INTERVAL          clk_core    0                       unchanged
=======================  ==========  ======================  ========================

4.4 Access service
------------------

Reads of MODE, STATUS and unmapped addresses, and writes to MODE and unmapped
addresses, are answered in the register domain at any time, also while the core
is in reset. STATUS is read from register-domain copies of the core's values.
A STATUS read that starts after the ``reg_ack`` of a STATUS write shows
SPACING_ERROR at 0 unless a spacing error has come since.
Reads of CORRECTED, FAILURES and DECODE_INTERVAL, and writes to STATUS,
CORRECTED, FAILURES and DECODE_INTERVAL, cross to the core and return a value
taken in the core domain at the moment the core serves them.

5 Requests that meet
====================

The table gives the outcome wherever two events meet on one register, resource
or reset.

=================================================  ===============================================
Case                                               Outcome
=================================================  ===============================================
Core-held register accessed while the core is      no ``reg_ack`` until the core reset has ended,
in reset                                           except for an access that the core served
                                                   before its reset took effect (next row). The
                                                   access is then served with the post-reset
                                                   state (a read returns 0)
Core reset while a crossing access waits for       an access that the core served before its
the core                                           reset took effect may still be acknowledged
                                                   with that value within three ``clk_reg``
                                                   cycles after ``rst_core_n`` falls; otherwise
                                                   it is served once after the reset ends, with
                                                   the post-reset state. It is never
                                                   acknowledged twice and never lost
Register reset during an access                    the access is abandoned without ``reg_ack``.
                                                   The first access after the reset returns its
                                                   own register's value, never a stale one
Access in the first cycle after a register reset   held until the register side leaves reset, then
ends                                               served normally
Counter clear and increment in the same core       the clear wins, and the counter reads 0
cycle
Counter read and increment in the same core        the read returns the value without the
cycle                                              increment, which starts the next period
Counter read and write clear back to back          the read returns the count and restarts it,
                                                   and the write clears what came between the
                                                   two serve cycles
Counter read at saturation                         the read returns 0xFFFFFFFF and the counter
                                                   restarts
Register reset after the core has served a         the counter has restarted, and the value the
counter read                                       read took is lost
Counter clear while a codeword is decoding         counts restart from 0; a codeword whose first
                                                   output beat leaves after the clear is counted
DECODE_INTERVAL clear while a stage is busy        that stage's busy time is recorded when it ends
MODE write while a codeword is arriving            applies from the next codeword whose first beat
                                                   is accepted 16 or more core cycles after the
                                                   ``clk_reg`` edge at which ``reg_ack`` rises. A
                                                   first beat within those 16 cycles may take
                                                   either value (order free)
MODE write or register reset while a codeword is   the codeword keeps the value taken at its first
in stage 1, 2 or 3                                 beat until its last output beat
Register reset while codewords arrive              MODE is 1 from the first codeword whose first
                                                   beat is accepted 16 or more core cycles after
                                                   ``rst_reg_n`` rises. A first beat accepted
                                                   while ``rst_reg_n`` is low, or within those 16
                                                   cycles, may take either value (order free)
Core reset while a codeword decoded with           the codeword is dropped like any other, and
correction disabled is in flight                   MODE keeps its value
Counter read or clear in the count cycle of a      as for any codeword: a read returns the value
codeword decoded with correction disabled          without the increment, a clear wins
STATUS write and a new spacing error in the same   the error wins, and SPACING_ERROR reads 1
core cycle
Beat in the first cycle after a core reset ends    not accepted (framing waits for a 32-cycle gap)
=================================================  ===============================================

6 Resets
========

Both reset ports are asynchronous and active low. ``rst_core_n`` must stay low
for at least 16 ``clk_core`` cycles and at least 3 ``clk_reg`` cycles.
``rst_reg_n`` must stay low for at least 3 ``clk_reg`` cycles. Each is
synchronized in its own domain by two flip-flops without an asynchronous
clear, so both edges of the port act at the third rising edge of its clock
after the port changes. Counting from E1, the first rising edge after the
port falls, the logic is reset from E3 on, and after the port rises it runs
normally from E3 on.

Until the reset acts, the ports keep working. The table gives what the first
two edges after a fall can still carry.

==============================  ================================================================
Port                            At E1 and E2 after the reset port falls
==============================  ================================================================
``in_valid``, ``in_data``       a beat sampled at E1 or E2 can still be accepted, into a codeword
                                that the reset then drops
``out_*``                       an output beat that is due still leaves in the cycles up to E3,
                                and ``out_valid`` is 0 from E3 on
``reg_ack``, ``reg_rdata``      after a ``rst_reg_n`` fall, an access can still be acknowledged
                                at E1 or E2 of ``clk_reg``. After a ``rst_core_n`` fall, an
                                access that the core served before E3 may still be acknowledged
                                (section 5)
==============================  ================================================================

During a core reset ``out_valid`` is 0, no beat is accepted and every codeword
in flight is dropped. During a register reset ``reg_ack`` is 0, no access is
accepted, and the core keeps decoding and counting. Either domain may be reset
while the other runs.

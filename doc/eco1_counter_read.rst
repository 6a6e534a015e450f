.. ----------------------------------------------------------------------------
.. eco1_counter_read.rst  ECO 1: counters restarted by their read (release 1.2)
.. ----------------------------------------------------------------------------

######################################################
Sabang-RSD ECO 1: counters restarted by their read
######################################################

This document specifies the first functional change to the signed-off block
(release 1.1), made as an engineering change order (ECO) on its routed
database. It uses the words and tables of the interface document and changes
only what it names here. Release 1.2 is release 1.1 with this change.
From release 1.3 on, the change is part of the RTL, the testbench and the
interface document, and this document stays as release 1.2's record. The
make targets and patches that it names are those of 65370a6.

1 Reason
========

In release 1.1, CORRECTED, FAILURES and DECODE_INTERVAL are cleared only by a
write, and a clear wins over an increment in its core cycle. Firmware that
reads a counter and then writes it to clear it loses every event between the
core's service of the read and its service of the write, and the event in the
write's own cycle. A controller that sums FAILURES over a tape under-counts.

2 Behaviour after the change
============================

2.1 Register map
----------------

The rows of CORRECTED, FAILURES and DECODE_INTERVAL in the register map of the
interface document become:

========  ===================  ==========  ============================================================
Address   Register             Access      Content
========  ===================  ==========  ============================================================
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

Every other row, the protocol, the reset values and the place where each value
is held are unchanged.

2.2 The serve cycle
-------------------

A read of a core-held register crosses to the core, as in release 1.1, and the
core serves it in one core cycle, the serve cycle. The value that ``reg_rdata``
returns is the register's value at the start of the serve cycle. In the same
cycle the register restarts:

=================  ==========================================================
Register           Value after the serve cycle
=================  ==========================================================
CORRECTED          ``out_count`` of a codeword whose count is taken in the
                   serve cycle, else 0
FAILURES           1 if a codeword whose count is taken in the serve cycle
                   has ``out_fail`` set, else 0
DECODE_INTERVAL    the busy time that is merged into it in the serve cycle,
                   else 0
=================  ==========================================================

So every event belongs to exactly one read period: an event before the serve
cycle is in the value returned, and an event in the serve cycle or after it is
in the next period. No event is lost and none is counted twice. The sum of the
values returned by consecutive reads, with no write, core reset or saturation
between them, equals the count over the same time.

A codeword's CORRECTED and FAILURES counts are taken in one core cycle near
the first beat of its output, as in release 1.1. A stage's busy time reaches
DECODE_INTERVAL four core cycles after the stage ends, through a merge of
three compares; a busy time counts in the period in which it reaches the
register.

2.3 Writes
----------

A write to CORRECTED, FAILURES or DECODE_INTERVAL clears it as in release 1.1:
the clear wins over an increment in its serve cycle, and a DECODE_INTERVAL
clear also empties the merge of busy times. Firmware written for release 1.1,
which reads and then writes, keeps working; the write then clears what came
after the read.

3 Requests that meet
====================

The table extends the interface document's table of requests that meet with
every case where two things meet on one counter.

=================================================  ===============================================
Case                                               Outcome
=================================================  ===============================================
Read and increment in the same core cycle          the read returns the value without the
                                                   increment, and the increment is the first
                                                   event of the new period (CORRECTED reads
                                                   ``out_count`` next, FAILURES 1)
Busy time merged in the serve cycle of a           the read returns the maximum before it, and
DECODE_INTERVAL read                               the new period starts at that busy time
Read and write-clear back to back                  the read returns the count and restarts it;
                                                   the write, served later, clears what came
                                                   between the two serve cycles, and that is
                                                   lost, as for any write
Write-clear and then read back to back             the read returns only what came after the
                                                   clear's serve cycle
Read at saturation                                 the read returns 0xFFFFFFFF, and the counter
                                                   restarts as after any read. How far beyond
                                                   saturation the count went is not known
Register reset during a read                       the read ends without ``reg_ack``. If the
                                                   core served it before the request fell, the
                                                   counter restarted in that serve cycle and the
                                                   value it took is lost; otherwise the counter
                                                   is untouched. The first read after the reset
                                                   returns what came after the last serve cycle.
                                                   Firmware that must not lose a count does not
                                                   reset the register port during an access
Core reset during a read                           the counters are 0 after the reset. The read
                                                   is served once after the reset ends and
                                                   returns what came after the reset. If the
                                                   core had served it before the reset, the
                                                   returned value is either that value or the
                                                   post-reset one, never both, since the events
                                                   before the reset are cleared by it in either
                                                   case
First access after a core reset ends               the counters start at 0; the first read
                                                   returns what came after the reset and
                                                   restarts them
First access after a register reset ends           the core kept counting; the first read
                                                   returns what came after the last serve cycle
                                                   of a read or write, or after the last core
                                                   reset, whichever is later
=================================================  ===============================================

4 What does not change
======================

Ports, pins, outline, latency, the output beats, MODE, STATUS, the reset
values, the register-port protocol, the crossing handshake and the scan
chains are as in release 1.1. The change adds no register and no port; it
changes only the next-state logic of the three counters.

5 Bench runs
============

Each outcome of section 3 has a directed check in the patched bench, given by
run and message in the ECO's run record. The run that sums every CORRECTED and
FAILURES read over a workload and compares the sums with the reference
model's totals fails on the release 1.1 RTL and passes on the patched RTL.

6 Implementation
================

6.1 RTL
-------

The RTL change is a patch of the release 1.1 sources, applied to a copy of the
project by ``make eco1-source``. In ``rsd_registers`` each counter gets a read
strobe (``serve``, no write, the counter's select code), and the strobe loads
the serve cycle's event in place of the sum. ``busy_restart`` carries the
DECODE_INTERVAL strobe to ``rsd_sequencer``, where it loads the merged busy
time in place of the maximum. A reset and a write clear keep priority over
the strobes. The change adds no register, so the scan chains and the clock
tree are untouched.

6.2 Netlist change
------------------

The ECO stage finds every register by name in the release 1.1 database and
puts gates in front of the D pins of the 76 counter flip-flops. The table
lists the gates that it adds.

============================  =====  ===================================================
Gates                         Cells  Function
============================  =====  ===================================================
Read strobes                  7      ``serve`` without a write or core reset, then one
                                     inverted strobe per counter; DECODE_INTERVAL's yields
                                     to the write clear of the cycle before
CORRECTED bits 0 to 5         12     load ``out_count`` of the serve cycle
CORRECTED bits 6 to 31        26     load 0
FAILURES bit 0                2      load ``out_fail`` of the serve cycle
FAILURES bits 1 to 31         31     load 0
DECODE_INTERVAL bits 0 to 11  24     load the merged busy time
Total                         102
============================  =====  ===================================================

Synthesis recodes the held select of the register port one-hot, and the
stage uses its bits 2, 1 and 3 for CORRECTED, FAILURES and DECODE_INTERVAL.
Equivalence against the synthesis of the patched RTL proves that choice.
The core reset is taken from the reset tree's net of the right polarity that
lies nearest the counters.

6.3 Placement and route
-----------------------

Fill and decap cells give way in a window of 2 um along each new gate's row.
Every start cell is locked while the legalizer places the new gates, and fill
then closes the gaps. The detailed router routes every regular net of a
design from its guides, so the touched nets (the new nets, the old
next-state nets and the sources with new loads) are routed in a scratch
design in which every other net is a special net with its wiring, and their
routes are spliced back into the layout. The router checks no corner spacing
against special nets, so its own checker then runs around the new wires, and
the nets at each convex corner that it marks are routed once more, with the
held shape guarded, or on M2 with the held net routed too, until no marker is
left (at most six passes).

.. ----------------------------------------------------------------------------
.. eco2_fail_report.rst  ECO 2: failure reports with correction disabled
.. ----------------------------------------------------------------------------

##############################################################
Sabang-RSD ECO 2: failure reports with correction disabled
##############################################################

This document specifies ECO 2, a functional change to the signed-off release
1.3 block, made as an engineering change order. It uses the words and tables
of the interface document and changes only what it names here.

1 Reason
========

In release 1.3, a codeword that arrives with correction disabled (MODE bit 0
at 0) skips recovery and leaves with ``out_fail`` and ``out_count`` at 0
(interface document, section 3.2). A drive verifies each write by reading the
tape back with correction disabled, because the data must not be altered, and
it needs the verdict and error count of every codeword to judge the write.
Release 1.3 gives it neither.

2 Behaviour after the change
============================

2.1 Output values
-----------------

With correction disabled the decoder runs every stage exactly as with
correction enabled, and only ``out_data`` differs. The table replaces the
table of outcomes in section 3.2 of the interface document. MODE bit 0 is the
value taken when the codeword's first beat is accepted.

==============  ==========  ================================  ========  ==================================
Outcome         MODE bit 0  ``out_data``                      out_fail  out_count
==============  ==========  ================================  ========  ==================================
Corrected       1           the kept candidate's codeword     0         symbols in which the kept
                                                                        candidate differs from the hard
                                                                        decisions (0 to 32)
Corrected       0           the hard decisions                0         as with MODE bit 0 at 1
Decode failure  0 or 1      the hard decisions                1         0
==============  ==========  ================================  ========  ==================================

With correction disabled ``out_data`` carries the hard decisions exactly as
received, on every beat, whatever the decoder found. ``out_fail`` and
``out_count`` are those of the reference model for the same codeword with
correction enabled, so the count includes flipped test positions and can reach
32. Latency, output spacing, the decode interval bound of 3,600 cycles and
every behaviour with correction enabled are unchanged.

2.2 Counters
------------

CORRECTED adds ``out_count`` and FAILURES counts ``out_fail`` for every output
codeword in both modes, in the same core cycle near its first output beat as
with correction enabled. Reads, writes and resets act on them as the interface
document states. With correction disabled, stage 3 now runs and its
busy time enters DECODE_INTERVAL as it does with correction enabled.

2.3 Documents
-------------

The change rewrites section 3.2 of the interface document, adds a sentence to
its MODE row in section 4.2 and four rows to its table of requests that meet
in section 5. The specification's sections 3.7 and 5.2 state the new outcome
and the buffer fields that stage 3 writes with correction disabled.

3 Requests that meet
====================

The table gives every case where the change meets another request, its
outcome, the bench run that checks it and the message that the run prints on
failure. ``mode`` is the patched bench's run of that name. K stands for the
codeword's index in the run's cases, and the other capitals for printed
values.

.. list-table::
   :header-rows: 1
   :widths: 24 32 8 36

   * - Case
     - Outcome
     - Run
     - Message on failure
   * - MODE write of 0 while a codeword arrives and the one three before it
       is in stage 3
     - The arriving codeword and those in stages 1 to 3 are corrected. From
       the next codeword whose first beat is accepted 16 or more core cycles
       after ``reg_ack`` the hard decisions leave with the verdict and count.
     - ``mode``
     - ``codeword K beat B at edge E: out_data D fail F count C, expected D
       fail F count C (correction on)``, or ``MODE write of 0 acknowledged
       at edge E is not within 400 cycles of the stage-3 start of codeword
       K`` when the write missed stage 3
   * - MODE write of 1 while a disabled-mode codeword is in stage 3 and a
       later one arrives
     - Those two and the codewords between them keep correction disabled,
       with their verdict and count. Correction applies from the next first
       beat, as above.
     - ``mode``
     - as above, with ``(correction off)`` and ``MODE write of 1``
   * - MODE write acknowledged within 16 cycles of a first beat
     - The codeword may take either value (order free). Its ``out_fail``,
       ``out_count`` and counter updates are the same in both, and
       ``out_data`` differs only at corrected symbols.
     - ``mode``
     - ``codeword K beat B ... (correction either)``, or ``MODE write at edge
       E is not within 16 cycles of the first beat at edge F``
   * - Register reset with MODE at 0 while a codeword arrives and the one
       three before it is in stage 3
     - MODE is 1 from the first codeword whose first beat is accepted 16 or
       more core cycles after ``rst_reg_n`` rises. Codewords already framed
       keep correction disabled. The first access after the reset reads MODE
       as 1, and the counters keep counting.
     - ``mode``
     - ``MODE in the first cycle after a register reset in disabled-mode
       traffic read V, expected 1``, an output mismatch as above, or
       ``register reset at edge E is not within 400 cycles of the stage-3
       start of codeword K``
   * - Core reset while a disabled-mode codeword is in stage 3, the next in
       stage 2 and the third in stage 1
     - All three are dropped with no output, and the counters are 0. MODE
       stays 0. The first codeword after the 32-cycle gap leaves with the
       hard decisions, its verdict and count.
     - ``mode``
     - ``MODE during a core reset read V, expected 0``, ``MODE after a core
       reset read V, expected 0``, ``CORRECTED after a core reset in
       disabled-mode traffic read V, expected 0``, ``out_valid at edge E with
       no codeword due``
   * - Counter read served in the count cycle of a disabled-mode codeword
     - The read returns the count without that codeword, which starts the next
       period. Reads over a disabled-mode stream add up to the counts of its
       codewords.
     - ``mode``
     - ``CORRECTED read at the count of disabled-mode codeword K (mode codeword
       N) read V, expected S``, ``CORRECTED reads over the disabled-mode
       stream add up to X, its codewords to Y`` (FAILURES alike)
   * - Counter clear served in the count cycle of a disabled-mode codeword
     - The clear wins, and the counter reads 0.
     - ``mode``
     - ``CORRECTED after a clear at the count of a disabled-mode codeword read
       V, expected S`` (FAILURES alike). The bench accepts either order here,
       because it cannot see the serve cycle.
   * - Decode failure with correction disabled (no passing vector, one
       passing vector or two that fail their root count)
     - The hard decisions leave with ``out_fail`` at 1 and ``out_count`` at 0,
       and FAILURES counts the codeword.
     - ``mode``
     - ``codeword K beat B at edge E: ... expected D fail 1 count 0
       (correction off)``
   * - Codeword with no error, correction disabled
     - The hard decisions leave with ``out_fail`` and ``out_count`` at 0.
     - ``mode``
     - as above, ``expected D fail 0 count 0 (correction off)``
   * - Correction at flipped test positions or by the second candidate,
       correction disabled
     - The count includes every flipped position whose second choice differs
       from the hard decision (26 and 32 in the cases), and the hard decisions
       leave unchanged.
     - ``mode``
     - as above, with the model's count
   * - Ten disabled-mode codewords back to back, each codeword buffer used
       twice
     - Nothing that stage 3 writes reaches ``out_data`` of the codeword or of
       a later one in the same buffer.
     - ``mode``
     - as above
   * - Stage 3 busy time of a disabled-mode codeword
     - Counted in DECODE_INTERVAL, at most 3,600 cycles.
     - ``mode``
     - ``DECODE_INTERVAL V, over the 3600-cycle stage limit``
   * - Output timing with correction disabled
     - First beat at T + 10,950, beats 16 cycles apart, as with correction
       enabled.
     - ``mode``
     - ``out_valid at edge E before codeword K is due (latency L, expected
       10950)``, ``codeword K beat B missing at edge E``

4 What does not change
======================

Ports, pins, outline, latency, output spacing, the register map, MODE,
STATUS, the reset values, the register-port protocol, the crossing handshake
and the scan chains are as in release 1.3. Everything that the block does with
correction enabled is unchanged. The change adds no register and no port.

5 Bench
=======

The bench holds twelve runs at most, and release 1.3 uses all twelve, so the
change extends the ``mode`` run and its cases, and the other eleven runs are
unchanged. The reference model gives the hard decisions with the verdict and
count of correction enabled when it decodes with correction disabled, and the
case generator asserts this for every case. The bench takes the disabled-mode
``out_data`` from the input field of each case word and the verdict and count
from its expected fields. It reads its cases from the folder that ``+cases``
names, else from ``tests/cases``, so that a patched copy signed off from the
project's root runs its own cases.

The ``mode`` run sends 23 codewords without a pause: four corrected, ten with
correction disabled (corrections at reliable and flipped positions, the
second candidate kept, no error, 32 corrected symbols and three kinds of
failure), four corrected, one at a MODE write next to its first beat, two with
correction disabled and two corrected. It then sends three disabled-mode
codewords that a core reset drops and two after the gap. The first beats of
the ten disabled-mode codewords come 17 to 30 cycles after the last beat
before them, which moves each count against the ``clk_reg`` edges, and gaps
of 19 cycles place the two clears. In a probe build of the patched RTL, five
of the ten reads at the counts of the disabled-mode stream and both clears
were served in the count cycle of their codeword. The gaps and the crossing
latency place them, so a later change there can leave these checks passing
without meeting the count cycle.

On the release 1.3 RTL the patched bench fails the ``mode`` run at the first
disabled-mode codeword:

::

   ERROR core edge 29369: codeword 1 beat 0 at edge 29370: out_data bf908 fail 0 count 0, expected bf908 fail 0 count 20 (correction off)
   BENCH FAIL mode: codeword 1 beat 0 at edge 29370: out_data bf908 fail 0 count 0, expected bf908 fail 0 count 20 (correction off) (10 errors)

With the RTL patch applied, all twelve runs pass (16 of 16 items). The
planted fault ``tests/faults/eco2_writes_corrections.patch`` lets stage 3
write its corrections into the hard-decision fields with correction disabled,
and the ``mode`` run fails on it at the first corrected symbol of a
disabled-mode codeword.

6 RTL change
============

The RTL change is a patch of ``rsd_recovery``. Stage 3 starts its search for
every codeword that has a candidate, and the verdict and count registers take
the result in both modes. Each correction is written with a read-modify-write
of one buffer word. With correction disabled it goes into the symbol's
second-choice field instead of its hard-decision field, so the hard decisions
leave unchanged, and the flip pass reads the same difference between the two
fields as with correction enabled, so the count is the same.

These writes matter to the count only at a root that is also a flipped test
position of the kept candidate, and no kept candidate has such a root
(specification, section 3.7, which corrects the earlier claim here that one
could when its test vector lies more than 24 symbols from every codeword). The
writes therefore serve no input. Release 1.5 leaves them out: with correction
disabled stage 3 writes nothing, and the count is unchanged against the model.

7 Gate-level change
===================

The change is made in metal on the release 1.3 layout. Every cell keeps its
master and its place, and 44 spare cells of the clusters of specification
section 7.5 join the logic. No state bit is added, because
``recovery.mode_q`` already holds the mode of the codeword in stage 3 and is
on a leaf of the clock tree and in a scan chain. ``eco/eco2_change.tcl``
finds each gate by query from register names, and the instance names of the
table are those of the release 1.3 netlist, for reference.

The table gives the gates of each part of the RTL change.

=============================  ==========================================  ==========================================
RTL change                     Release 1.3 gates                           Change
=============================  ==========================================  ==========================================
Stage 3 starts without the     ``_125764_`` (NOR2x1) and ``_125755_``      The input that reads ``sequencer.s3_mode``
mode                           (OAI22x1), in front of                      moves to the net of a sibling input of the
                               ``recovery.control_q``                      same AND or OR group, which holds the
                                                                           value that the mode gave at 1
Verdict and count without the  ``_113507_`` (OR3x1), ``_094662_``          The input that reads ``recovery.mode_q``
mode                           (NAND2x1), ``_094668_``, ``_094672_`` and   moves to the net of ``recovery.fail_q``,
                               ``_094680_`` (AND4x1), in front of          a sibling of the same group
                               ``recovery.res_fail`` and ``res_count``
Hard-decision fields written   per symbol, the select that the ten         The select reaches the masks through an
only with correction enabled   NOR2 masks of the write word's hard bits    OR2 with the inverted mode
                               share (``recovery.cb_wdata``)
Second-choice fields written   per second-choice bit, the inverter         Per symbol an OR2 of the select with the
with correction disabled       that loads the read word into               mode, and per bit a NOR2 mask of that
                               ``recovery.cb_wdata``                       select and the merge value, and an XOR2
                                                                           of the inverter's output and the mask in
                                                                           front of the flip-flop
=============================  ==========================================  ==========================================

Seven gate inputs move, and the spare cells are taken by kind as follows.

========  ====  =====================================================
Kind      Used  Role
========  ====  =====================================================
XOR2x1    20    second-choice bits 10 to 19 and 36 to 45
NOR2x1    20    their masks
OR2x2     4     the hard-field and second-field selects of each symbol
========  ====  =====================================================

``eco/spare_select.tcl`` takes each spare as the nearest unused one of its
kind to the other pins of the nets that it joins, the XOR2 cells first, then
the masks and then the selects, so that each is placed by pins already
chosen. Replaced inputs are on other nets, no input of a used spare stays on
its tie, and the spare outputs join only the change. The change touches 102
nets: the 44 new spare outputs, 20 read nets and 10 merge values that gain a
load, 2 selects, the mode and its inverse, the nets whose pins move and the
tie nets that the spares leave. Their present wires lie on M1 to M5, so the
change needs the masks of M1 to M5 and V1 to V4, and the route is held to M5.

The stage-3 paths to ``recovery.cb_wdata`` had 290 to 380 ps of setup slack
at the slow corner in release 1.3, which leaves room for the spares' wires of
up to about 40 um.

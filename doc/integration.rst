.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes for the decoder block
.. ----------------------------------------------------------------------------

######################################
Sabang-RSD integration notes
######################################

1 Design
========

Sabang-RSD is a hardened ASAP7 block (``sabang_rsd``) of 189.000 x 151.200 um
that decodes the RS(458,410) soft-decision stream of one read-channel group. It
runs from two clocks, ``clk_core`` at one of two speed grades and ``clk_reg``
at 200 MHz, and holds eight SRAM macros. Signals are routed on M1 to M7 and
the supply mesh is on M8 and M9. The ports, registers and reset behaviour are
specified in ``doc/interface.rst``, and the hand-off report
(``doc/handoff.rst``) gives the sign-off status.

One layout serves two speed grades of ``clk_core``, each eight times the read
channel's symbol clock. The chip runs the block at one of them and uses that
grade's mode constraints, and the function, the latency and every cycle count
are the same at both. The table gives what differs between the grades. The
budgets are the locked limits of each grade's sign-off configuration, and the
power and drop were measured by that grade's sign-off run on the workload at
SS.

======================  ========================  =============================
Item                    Grade 1066                Grade 1200
======================  ========================  =============================
``clk_core``            1,066.7 MHz (937.5 ps)    1,200 MHz (833.3 ps)
Symbol clock            133.33 Msymbol/s          150 Msymbol/s
``in_*`` input delay    375 ps                    334 ps
``out_*`` output delay  470 ps                    418 ps
``reg_*`` each way      2,250 ps                  2,250 ps
Mode constraints        ``sabang_rsd_func.sdc``,  ``sabang_rsd_1200_func.sdc``,
                        ``sabang_rsd_shift.sdc``  ``sabang_rsd_1200_shift.sdc``
Macro power assumed     9.8 mW                    11.04 mW
Power at SS             26.88 mW                  29.90 mW
Static drop, VDD        1.52% (9.55 mV)           1.69% (10.7 mV)
Static drop, VSS        1.77% (11.1 mV)           1.97% (12.4 mV)
======================  ========================  =============================

Each figure in these notes is either a design value of the floorplan and
constraints, or is named with the run and the script that measured it. The
current build is release 1.8, implemented against grade 1200 and judged at
both grades by the recipe of ``make signoff`` at 87120ba
(``doc/releases.rst``, section 2.2). Its views are byte-equal to release
1.7's, so every figure taken from the views is the same for both releases.

2 Pins
======

2.1 Placement
-------------

Every signal pin is a 0.024 x 0.2 um rectangle on the die edge, placed by
``flow/scripts/pins.tcl``. The table gives the pins by edge and layer.

=====  =====  ==================================================  =====
Edge   Layer  Ports                                               Pins
=====  =====  ==================================================  =====
West   M4     ``in_valid``, ``in_data[51:0]``                     53
East   M4     ``out_valid``, ``out_fail``, ``out_count[5:0]``,    28
              ``out_data[19:0]``
South  M5     ``reg_wdata``, ``reg_addr``, ``reg_write``,         52
              ``reg_req``, ``rst_reg_n``, ``clk_reg``
South  M5     ``clk_core``                                        1
South  M5     ``rst_core_n``, ``scan_en``, ``reg_ack``,           51
              ``reg_rdata``, ``scan_in[7:0]``, ``scan_out[7:0]``
=====  =====  ==================================================  =====

The west and east buses are centred on the logic band below the codeword
buffer row, so the west pins face the read channel, which abuts the block, and
the east pins lie below the monitor keep-out (section 8). ``clk_core`` is at
the centre of the south edge, under the root of the core clock tree. The
register port and its clock lie west of it, and scan and the core reset east.
Pins are 0.192 um apart on the west and east edges and 0.096 um apart on the
south edge. ``checks/views_check.py`` holds every pin of the LEF to this plan.

2.2 Port timing budgets
-----------------------

The specification's budgets are counted from the mean clock arrival at the
block's registers, so the chip sees them relative to its clock at the block's
pin plus that mean arrival (section 3). The table gives the budgets of each
grade, which are the locked limits of its sign-off configuration.

==========================  ========  ==========  ==========  ========
Ports                       Clock     Grade 1066  Grade 1200  Min (ps)
                                      max (ps)    max (ps)
==========================  ========  ==========  ==========  ========
``in_*`` inputs             clk_core  375         334         0
``out_*`` outputs           clk_core  470         418         0
``reg_*`` inputs            clk_reg   2,250       2,250       0
``reg_*`` outputs           clk_reg   2,250       2,250       0
==========================  ========  ==========  ==========  ========

The budgets leave the specification's uncertainty of 28 ps for setup and 8 ps
for hold to the block at both grades. ``checks/views_check.py`` gives, for
each grade, port group and corner, the least setup and hold margin left by the
block against these budgets, once from each Liberty model and once from the
layout with its 5% derates. The table gives the least margin of each group on
the final database of release 1.8, from the models and from the layout with
derates.

=====  ======  ==================  ======  ==========  ========  ================
Grade  Corner  Group               Budget  Model (ps)  Layout    Least port
                                   (ps)                (ps)
=====  ======  ==================  ======  ==========  ========  ================
1200   SS      ``in_*`` setup      334     317.2       301.3     ``in_data[25]``
1200   SS      ``in_*`` hold       334     95.9        79.2      ``in_valid``
1200   SS      ``out_*`` setup     418     226.9       207.4     ``out_data[4]``
1200   SS      ``reg_*`` in hold   2,250   63.2        56.6      ``reg_write``
1200   FF      ``in_*`` hold       334     37.4        28.4      ``in_data[51]``
1200   FF      ``out_*`` setup     418     307.0       296.1     ``out_data[7]``
1200   FF      ``reg_*`` in hold   2,250   23.7        20.1      ``reg_write``
1066   SS      ``in_*`` setup      375     380.4       364.5     ``in_data[25]``
1066   SS      ``in_*`` hold       375     95.9        79.2      ``in_valid``
1066   SS      ``out_*`` setup     470     279.1       259.6     ``out_data[4]``
1066   SS      ``reg_*`` in hold   2,250   63.2        56.6      ``reg_write``
1066   FF      ``in_*`` hold       375     37.4        28.4      ``in_data[51]``
1066   FF      ``out_*`` setup     470     359.2       348.3     ``out_data[7]``
1066   FF      ``reg_*`` in hold   2,250   23.7        20.1      ``reg_write``
=====  ======  ==================  ======  ==========  ========  ================

Every setup margin of the ``reg_*`` ports exceeds 2,330 ps at both grades.
The output hold margin against the minimum budget is not checked, because the
models give no minimum clock-to-output. ``reg_wdata[31:1]`` are not read (MODE
holds one bit, and a counter write clears whatever the data), so they have no
timing arc. The scan and reset ports are timed in the sign-off modes only
(section 5 and section 6).

3 Clocks
========

Both clocks enter on the south edge and are asynchronous to each other. Every
crossing between them is a handshake behind two-flop synchronizers, so the
chip needs no phase relation between them. The insertion delay is the arrival
of the rising edge at each sink, from an ideal edge at the block's clock pin,
on the extracted final database. Each sink counts at the midpoint of its early
and late arrival under the 5% derates, which is the arrival that the port
budgets count from. ``checks/clock_insertion.tcl`` measures it in one session
a corner and prints, for ``clk_core`` and ``clk_reg``, the count, least, mean
and largest arrival at the registers, and for ``clk_core`` also at the eight
SRAM clock pins. The insertion delay does not depend on the core period
(the two grades gave equal figures on release 1.5's database), so ``make
views-check`` measures it at grade 1200, against which the layout is
implemented. The table gives its figures on the final database of release
1.8, equal to release 1.7's. Release 1.6's means were 227.4 ps at SS and 137.3 ps at FF for the
``clk_core`` registers.

======  ====================  =======  ========  =========  ========
Corner  Sinks                 Count    Min (ps)  Mean (ps)  Max (ps)
======  ====================  =======  ========  =========  ========
SS      ``clk_core`` regs     12322    203.9     229.6      258.4
SS      SRAM clock pins       8        230.0     247.1      265.8
SS      ``clk_reg`` regs      49       51.6      54.0       55.8
FF      ``clk_core`` regs     12322    124.7     138.7      154.9
FF      SRAM clock pins       8        135.6     144.5      155.9
FF      ``clk_reg`` regs      49       32.1      33.9       35.3
======  ====================  =======  ========  =========  ========

The chip balances its clock to the mean arrival at the registers, because the
port budgets of section 2.2 count from it. Every SRAM clock is gated at its
macro, and each gate hangs on the point of the register tree whose arrival,
with the gate and its wire, meets the mean arrival of the registers that talk
to that macro. Their timing lies inside the block and is
signed off there. Figures through the SRAM clock gates rest on the
typical-only SRAM views and are estimates.

4 Resets
========

Each domain has its own active-low reset port, asserted asynchronously and
released through a synchronizer in its own domain. The logic resets
synchronously, so the clock of a domain must run while its reset is low. The
minimum widths and the release latency are given in ``doc/interface.rst``
(section 6). The sequence for each domain is as follows.

==============  ==================================================================
Domain          Sequence
==============  ==================================================================
``clk_core``    Start ``clk_core`` and ``clk_reg``, hold ``rst_core_n`` low for
                its minimum width in both clocks, then release it. Keep
                ``in_valid`` low until the 35th rising ``clk_core`` edge after
                ``rst_core_n`` rises, the first edge at which a beat is
                accepted, because framing starts only after a 32-cycle gap
                that begins once the logic has left reset.
``clk_reg``     Start ``clk_reg``, hold ``rst_reg_n`` low for its minimum width,
                then release it. Start register accesses after the release
                latency.
==============  ==================================================================

The two resets need no order between them, and either domain can be reset
while the other runs. At power-up both are held low until both clocks run.
``scan_en`` must be 0 in functional use. What each register holds after a reset
of one domain alone is given in ``doc/interface.rst`` (section 4.3).

5 Scan
======

Full scan is stitched in the layout in eight chains. In shift mode
``scan_en`` is 1, every clock gate is open, and both clocks run at 100 MHz.
The scan flip-flop of the kit has only an inverted output, so the chains are
stitched from QN to the next scan input and each flip-flop holds the
inversion of its predecessor. A chain of an even length passes data through
uninverted. Chains 0 to 6 are balanced strips of core flip-flops, spare
flip-flops included, with 1,760 or 1,761 flip-flops each in release 1.8, and
chain 7 holds the 49 flip-flops of the ``clk_reg`` domain. The order of every
flip-flop is in the flow's chain report (``scan_chains.rpt``).

Chains 0 to 6 hold the ``clk_core`` domain and chain 7 the ``clk_reg`` domain,
so a shift needs both clocks. A capture cycle clocks both domains on one
tester edge, so the shift-mode constraints of both grades check hold between
the registers of the two clocks, with no exception (112 endpoints into the
``clk_core`` domain and 35 into the ``clk_reg`` domain). No chain ends on the
first stage of a synchronizer. ``scan_en`` also drives the test enable of every stage clock
gate. The shift simulation (``checks/scan_shift.sh``) on release 1.8's final
netlist passes on all eight chains, with no wrong bit at any scan output.

6 Register port
===============

The register port is a request and acknowledge port on ``clk_reg`` with a
16-bit byte address and 32-bit data. Its protocol, register map and the
outcome of accesses that meet a reset are specified in ``doc/interface.rst``
(sections 4 and 5). Its budget is 45% of the 5 ns period in each direction
(section 2.2).

7 Supplies and static drop
==========================

The block has one supply pair, ``VDD`` and ``VSS``, with pins on M9 only. Each
net has vertical straps of 1.2 um at a pitch of 5.4 um over the whole core
(``flow/scripts/pdn.tcl``), and the two nets alternate 2.7 um apart. M8
straps inside the block join them, so the chip connects only on M9. From
release 1.6 the M8 grid between the macros has two straps of each net every
2.7 um, and from release 1.8 each M8 strap over a back-to-back pair of codeword
buffers runs unbroken across both macros (specification, section 7.3). The M9 straps, and so the supply pins of
the abstract, are those of release 1.5.

The block's static drop was analysed with the chip's bumps landing on M9, one
VDD and one VSS bump every 50 um in each direction (VDD at (25 + 50i,
25 + 50j) um, VSS offset by 25 um in both directions), each fed as a set of
points on the straps under its 16 um pad (``signoff/power_sources.toml``). The
SRAMs were counted at each grade's macro power (9.8 mW at grade 1066, 11.04 mW
at grade 1200) on top of their own Liberty power. The table gives the result
of each grade's whole sign-off run of release 1.8, at SS with the workload's
power at that grade.

=====  ========  ====  ================  =====  =====  ==============================
Grade  Power     Rail  Block drop        Limit  Left   Worst point
=====  ========  ====  ================  =====  =====  ==============================
1200   29.90 mW  VDD   1.69% (10.7 mV)   2.5%   0.81%  codeword buffer ``g_buffer[2]``
                 VSS   1.97% (12.4 mV)   2.5%   0.53%  codeword buffer ``g_buffer[0]``
1066   26.88 mW  VDD   1.52% (9.55 mV)   2.5%   0.98%  codeword buffer ``g_buffer[2]``
                 VSS   1.77% (11.1 mV)   2.5%   0.73%  codeword buffer ``g_buffer[0]``
=====  ========  ====  ================  =====  =====  ==============================

In a hierarchy the drops of the levels add, so the limit of 2.5% per rail is
shared between the block and the chip. The chip's grid, from its supply to the
bumps over the block, may therefore drop no more than the room left in the
table at the grade that the chip runs, at 0.63 V, unless the chip's analysis
is run flat. The block's figures hold only for bumps at the assumed pitch and
positions.

8 Monitor keep-out
==================

The north-east corner of the block is kept free for the chip's process and
voltage monitor. The keep-out runs from (161.30, 124.04) um to the die corner
at (189.00, 151.20) um, which is 25 x 25 um of the core plus the margins out
to the die edge. The block has no cells, no rows and no wiring on M1 to M4
there. The chip may place its monitor cells there and route them on M1 to M4.
The block's own wiring may pass over the keep-out on M5 to M7, and its supply
straps on M8 and M9 cross it, so the abstract keeps those layers obstructed.
The monitor's supply is the chip's to route. ``checks/views_check.py`` checks
that no obstruction or pin of the LEF on M1 to M4 enters the square.

9 Views
=======

``make views`` writes the hand-off views into ``build/views`` from the final
database of the run. Each timing model is written in a session of its own,
with that corner's libraries alone, from the final constraints without input
driving cells. One pair of models serves both grades. They are written from
the constraints of grade 1200, and on release 1.5's final database models
written at the two grades had 611 of their 612 tables equal in every value and
the last one within 0.13 fs (``flow/scripts/views.tcl``). The mode
constraints are written once for each grade. ``make release-views`` copies
the abstract, both models and the four mode constraints into ``handoff/``,
where each file's first line names the script that wrote it. The table gives
the views and their use.

==============================  ==============================================================
View                            Use
==============================  ==============================================================
``sabang_rsd.gds``              layout, merged into the chip's GDS
``sabang_rsd.lef``              abstract for the chip's placement and routing, with the
                                keep-out open on M1 to M4
``sabang_rsd_slow.lib``         timing model at SS (0.63 V, 100 C) for chip-level setup,
                                both grades
``sabang_rsd_fast.lib``         timing model at FF (0.77 V, 0 C) for chip-level hold,
                                both grades
``sabang_rsd.v``                netlist for gate-level simulation, LVS and flat timing
``sabang_rsd.spef``             parasitics for flat timing, at both corners (the kit has
                                one set of extraction rules)
``sabang_rsd_func.sdc``         functional constraints of grade 1066 as signed off, with
                                each port budget's reference pin resolved
``sabang_rsd_shift.sdc``        shift-mode constraints of grade 1066, written the same way
``sabang_rsd_1200_func.sdc``    functional constraints of grade 1200, written the same way
``sabang_rsd_1200_shift.sdc``   shift-mode constraints of grade 1200, written the same way
==============================  ==============================================================

The timing models are nominal at their corner. ``write_timing_model`` leaves
the derates out of setup and hold but counts them into clock-to-output once
timing has been updated, so ``flow/scripts/views.tcl`` removes them before it
writes a model. The chip must apply its own on-chip variation to the block's
arcs or time the block flat. ``write_timing_model`` also drops the wire from
the last output driver to each output pin, so ``views.tcl`` shifts each
output's delay tables to the arrival at the pin at the SDC's port load (10 fF
on ``out_*``, 5 fF on ``reg_*``). At other loads the shift is an
approximation, and the output transition tables are those of the driver.

``checks/views_check.py`` compares each model with a timing session of its
own on the final database and its SPEF at the same corner, once at each
grade, holds each grade's mode constraints to its period and port budgets,
and holds the LEF to the pin plan, the keep-out, the supply layers and
release 1.5's abstract.

10 What was not checked
=======================

The following were not checked at the block's level, and the chip must cover
them.

- Flat timing of the chip with the block's netlist and SPEF. The models stand
  in for it at the chip level, with the limits given in section 9.
- The SRAM views are typical-only, so every timing figure that passes through
  an SRAM (its clock arrival included) carries a 10% derate and is an
  estimate.
- The output hold margin against the minimum output budget, and the output
  transition at the pin, which the models give without the last wire.
- Clock-to-output at loads other than the SDC's port load. The check matches
  the model to the layout at that load only, which is where ``views.tcl``
  shifts the tables.
- The scan and reset ports against chip-level budgets, which the specification
  does not give. The block times them in its own sign-off modes.
- Antenna rules on nets that cross the block's edge, because the abstract
  carries no antenna values.
- The static drop of the chip's own grid, and the block's drop with any bump
  pattern other than the one in section 7.

11 Release 1.2
==============

Release 1.2 is release 1.1 with one functional change, made as an ECO on the
routed database. A read of CORRECTED, FAILURES or DECODE_INTERVAL now returns
the value and restarts the register in the core cycle that serves it, so that
a controller can sum the values it reads without losing or doubling an event.
A write still clears, as before. The change is specified in the ECO's own
document, and the interface document of the patched copy carries it.

Nothing else changes for the chip. Ports, pins, outline, latency, the output
beats, the other registers and the reset values are those of release 1.1, and
the clock tree, the scan chains and every placed cell of release 1.1 are
where they were. The release 1.2 views are in ``handoff/eco1/`` at 65370a6. Their
abstract holds the same pins with the same shapes and the same obstructions
as release 1.1's (``checks/lef_compare.py``), with the supply pins written
first instead of last. The timing models and mode
constraints were written again from the ECO database, and the port budgets
are referenced to the register whose clock arrival is nearest the mean on
that database, which can be another register than in release 1.1.

Firmware written for release 1.1, which reads a counter and then writes it to
clear it, keeps working. The write then clears only the events after the read.

12 Release 1.3
==============

Release 1.3 is the base for the block's next tape-out. For the chip it
changes the following:

- The read restart of release 1.2 is the block's own behaviour, specified in
  sections 4.2 and 5 of the interface document, the latter with the cases
  where a read meets an event. Firmware written for release 1.2 works unchanged.
- The abstract is byte-equal to release 1.1's and holds the same 187 pins,
  shapes and obstructions as release 1.2's (``checks/lef_compare.py``).
  Floorplans built for either release need no change.
- The placement, clock tree and routing are new. The timing models, the mode
  constraints and the clock insertion of section 3 were measured again, and the
  port budgets count from the register whose arrival is nearest the new mean.
  Chip timing must be run again with the release 1.3 views.
- Each of chains 0 to 6 holds 17 or 18 more flip-flops (1,761 or 1,762 in
  all), the 124 spare flip-flops, so scan patterns must be generated again.
  Chain 7 is unchanged at 49.
- 62 clusters of spare cells (``spare_c<cluster>_*``) are placed FIXED over
  the core, every standard cell within 20 um of one. A later fix on this block
  can be a metal-only change, which leaves the chip's base layers as they are.
- The workload's power at SS is 32.12 mW, 0.58 mW above release 1.2's, and
  the static drop is unchanged within 0.01 points.

13 Release 1.4
==============

Release 1.4 is release 1.3 with one functional change, made in metal alone
on its routed database (ECO 2). With MODE bit 0 at 0 a codeword's
``out_data`` still carries the hard decisions, and ``out_fail`` and
``out_count`` now carry the verdict and the count that correction would have
given, where release 1.3 left both at 0. CORRECTED and FAILURES count them in
both modes. A drive's read-after-write verify can therefore read each
codeword's error count without altering the data. Firmware that relied on
both fields reading 0 with correction disabled must look at MODE instead.
Everything with correction enabled, the latency and the output beats are
unchanged.

For the chip, nothing else changes:

- Ports, pins, outline and the port budgets are those of release 1.3. The
  abstract holds the same 187 pins, shapes and obstructions
  (``checks/lef_compare.py``), with the supply pins written first, and the
  mode constraints are byte-equal. The timing models were written again from
  the ECO database.
- Every cell, the clock tree and the scan chains are those of release 1.3,
  and 44 spare cells now serve the change. The chains keep their order and
  length, but the changed logic captures other values, so test patterns must
  be simulated again on the release 1.4 netlist.
- Only the masks of M1 to M5 and V1 to V4 change. The base layers, V0 and
  every layer from V5 up, the supply mesh on M8 and M9 among them, are those
  of release 1.3.

14 Release 1.5
==============

Release 1.5 is rebuilt from its RTL with release 1.4's function and draws
27.14 mW at SS on the workload, against 32.13 mW for release 1.4. The chip's
power budget for the block can fall by 5.0 mW. No pin, port budget or
supply changes:

- Ports, pins, outline and the port budgets are those of release 1.4. The
  abstract holds the same 187 pins, shapes and obstructions as release 1.4's
  (the views check compares them pin for pin). It is not byte-equal to
  release 1.4's, which lists the supply pins first. The mode constraints keep
  their port delays.
- The timing models now carry pg_pin groups for VDD and VSS with a voltage
  map, and the die area as the cell area. A tool that read VDD and VSS as
  signal pins of the old models no longer sees them as such.
- The netlist, the clock tree and the scan chains are new. The chains keep
  their ports and count, but not their order or length, so test patterns
  must be generated again on the release 1.5 netlist.
- The block's clock insertion delay changes with the new tree: the mean
  arrival at the ``clk_core`` registers is 239.8 ps at SS and 142.1 ps at FF,
  about 20 and 15 ps earlier than release 1.4's (section 3).

15 Release 1.6
==============

Release 1.6 adds a 1,200 MHz grade to the 1,066.7 MHz grade on one layout,
for a read channel at 150 Msymbol/s. The chip chooses the grade by the clock
it gives ``clk_core`` and the mode constraints it reads (section 1). The
function, the latency in cycles, the ports and the registers are those of
release 1.5, and firmware needs no change. For the chip the following
changes:

- The mode constraints come in two pairs. ``sabang_rsd_func.sdc`` and
  ``sabang_rsd_shift.sdc`` keep their names and hold grade 1066, with the
  port budgets of release 1.5. ``sabang_rsd_1200_func.sdc`` and
  ``sabang_rsd_1200_shift.sdc`` hold grade 1200, with 334 ps on ``in_*``,
  418 ps on ``out_*`` and a crossing bound of 833.3 ps. The register port
  keeps 2,250 ps each way at both grades.
- One pair of timing models serves both grades (section 9). The models
  and the clock tree are new, so chip timing must be run again with the
  release 1.6 views at the chosen grade.
- The abstract is compared pin for pin with release 1.5's: 187 of 187 pins
  are equal, and the file is byte-equal to release 1.5's. The supply pins are
  those of release 1.5, since the grid changes on M8 only (section 7).
- The workload's power at SS is 27.15 mW at grade 1066 and 30.18 mW at grade
  1200, against 27.14 mW for release 1.5. The static drop and the room left
  to the chip's grid are given for each grade in section 7.
- The netlist and the scan chains are new. The chains keep their ports and
  count, so test patterns must be generated again on the release 1.6
  netlist.
- The clock insertion delay is given in section 3. The mean arrival at the
  ``clk_core`` registers is 227.4 ps at SS and 137.3 ps at FF, against 239.8 ps
  and 142.1 ps for release 1.5.

16 Release 1.7
==============

Release 1.7 is a new layout of release 1.6's function. The ports, the
registers, the latency in cycles and the abstract (187 of 187 pins, byte-equal
to release 1.5's) are unchanged, and firmware needs no change. For the chip
the following changes:

- The S2 state and phase are scalar one-hot flip-flops, and the state bit
  that selects the interpolators' operands has four clones. The netlist and
  the scan chains are new; the chains keep their ports, count and lengths, so
  test patterns must be generated again on the release 1.7 netlist.
- The shift-mode constraints of both grades check hold between the
  ``clk_core`` and ``clk_reg`` registers (section 5). Chip-level timing of a
  capture cycle must keep that check, with both clocks from one tester edge.
- The timing models and the clock tree are new, so chip timing must be run
  again with the release 1.7 views. The mean arrival at the ``clk_core``
  registers is 229.6 ps at SS and 138.7 ps at FF (section 3).
- The workload's power at SS is 26.88 mW at grade 1066 and 29.90 mW at grade
  1200 (section 7).

17 Release 1.8
==============

Release 1.8 changes the block's M8 supply straps over the two back-to-back
pairs of codeword buffers, inside the block, and nothing the chip sees
besides the GDS. The abstract, the SS and FF models and the mode constraints
of both grades are byte-equal to release 1.7's; the cell count and area, the
wire length (413,288 um), the slacks and the scan chains' lengths equal
release 1.7's in the sign-off runs; and the static drop changed by at most
0.04 points (section 7). The GDS of every release from 1.0 to 1.7 breaks
M8.S.1 at 72 places over those pairs, so a chip takes release 1.8's GDS; a
chip built on release 1.7's views takes it with no other change.

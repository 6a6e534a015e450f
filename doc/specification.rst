.. ----------------------------------------------------------------------------
.. specification.rst  Sabang-RSD decoder specification
.. ----------------------------------------------------------------------------

##########################################
Sabang-RSD soft-decision RS decoder
##########################################

1 Design
========

Sabang-RSD is a re-encoded low-complexity Chase (LCC) soft-decision decoder for
the RS(458,410) code over GF(2^10), hardened as one flat block (sign-off level
``sabang_rsd``) at 1,066.7 MHz. An enterprise tape-drive controller carries two
of them, one for each read-channel group. The read channel delivers two symbols
per beat, one beat every 16 core cycles, each symbol with a hard decision, a
second choice and a 6-bit reliability. The decoder tests 256 vectors built from
the eight least reliable positions and writes the corrected codeword out at a
fixed latency of 10,950 cycles.

The decoding scheme is selection-then-interpolation: the re-encoded points are
interpolated once over their common part, the selection value of every test
vector is found by tracking evaluation values through a depth-first walk of the
test-vector tree, and only the two vectors that pass the selection test are
interpolated in full. This follows Algorithm B of "Novel Interpolation and
Polynomial Selection for Low-Complexity Chase Soft-Decision Reed-Solomon
Decoding" (Section III). The reference model (``model/rsd_model.py``) is the
normative definition of every decoded output. The interface, registers and
reset behaviour seen at the pins are specified in ``doc/interface.rst``.

2 Code and symbol order
=======================

2.1 Field and code
------------------

The field is GF(2^10) with the polynomial x^10 + x^3 + 1 and primitive element
alpha = 0x002. A codeword is c(x) = c_0 + c_1 x + ... + c_457 x^457 with
c(alpha^j) = 0 for j = 1 to 48, so t = 24.

Position i has the locator value X_i = alpha^i and the evaluation point
x_i = alpha^-i. In this reversed evaluation map a codeword is
c_i = v_i f(x_i) with deg f <= 409 and column multipliers
v_i = x_i^48 / prod_{l != i} (x_i - x_l). The write path presets the message
symbol f(0) to zero. Because sum_i v_i f(x_i) x_i^-49 = f(0) / A(0) with
A(x) = prod_i (x - x_i), every written codeword also has alpha^49 as a root,
and a decoded word was written by the write path only if S_49 = 0. The preset
point is x = 0, a finite point, so the selection value is an ordinary
evaluation.

2.2 Symbol order
----------------

The write path sends the coefficient of the highest power first. Symbol 0 of
beat 0 carries c_457, symbol 1 of beat 0 carries c_456, and symbol 1 of beat 228
carries c_0. Arrival symbol m (m = 2b + s for beat b and symbol s) is position
i = 457 - m. The output uses the same order and packing.

3 Decoding algorithm
====================

3.1 Syndromes and reliability order
-----------------------------------

The input stage accumulates S_j = r(alpha^j) of the hard decisions r for
j = 1 to 49 while the codeword arrives. It also keeps the 48 least reliable
positions in order of reliability, least reliable first. Equal reliabilities
are ordered by arrival, the earlier symbol first. The sorted index k runs from
0 to 47. Indices 0 to 7 are the test positions and indices 8 to 47 are the
common points.

3.2 Re-encoding and coordinate transform
----------------------------------------

Re-encoding finds the codeword that equals the hard decisions on the 410 most
reliable positions. Its difference from the hard decisions is the erasure
pattern of the 48 least reliable positions, and the coordinate transform
divides out the factor that the 410 zero points force on every interpolation
polynomial. Both steps fold into the following values, all computed in S1.

- Erasure locator Gamma(x) = prod_k (1 + X_k x), degree 48, Gamma_0 = 1.
- Erasure evaluator Omega(x) = S(x) Gamma(x) mod x^48, with
  S(x) = S_1 + S_2 x + ... + S_48 x^47.
- Preset-point value D = sum_{l=0..48} Gamma_l S_{49-l}.
- For each sorted index k, with X = X_k:

  - y_h[k] = X * sum_{m=0..47} Omega_m X^(47-m), which equals Omega(x_k) X^48,
  - g[k] = X * sum_{m odd} Gamma_m X^(48-m), which equals Gamma'(x_k) X^48,
  - delta[k] = second[k] XOR hard[k] and y_s[k] = y_h[k] XOR delta[k] g[k].

The transformed point of position k is (x_k, y_h[k]) for the hard decision and
(x_k, y_s[k]) for the second choice. The preset point is (0, D). All y values
carry the common factor 1 / prod_k X_k, which is left out because it scales
every discrepancy of the interpolation alike and changes no decision. The
values need no division, so S1 uses four general multipliers and no inverter.

3.3 Interpolation
-----------------

A bivariate polynomial Q = a(x) + b(x) y carries a weight w, the
(1, k-1)-weighted degree in transformed coordinates. Interpolation starts from
Q0 = 1 with w0 = 1 and Q1 = y with w1 = 0. One iteration at the point
(xp, yp) does the following.

1. The discrepancies are d0 = a0(xp) + b0(xp) yp and d1 = a1(xp) + b1(xp) yp.
2. When both are zero, nothing changes.
3. Otherwise the selected index s is 0 when d0 is nonzero and either d1 is zero
   or w0 <= w1, and 1 otherwise. The other index is o.
4. Qo becomes d_s Qo + d_o Qs, also when d_o is zero.
5. Qs becomes (x + xp) Qs, and w_s grows by 1.

The output polynomial is the one of smaller weight, Q0 on a tie. Its b(x) is
the error locator. The registers hold 24 coefficients of a (degree 0 to 23) and
25 of b (degree 0 to 24), and terms above are dropped. The output never has
a higher weight than 24, and a polynomial whose weight passes 24 never feeds the
other one, so the truncation changes no output.

The three phases of Algorithm B are as follows.

- B1 interpolates the 40 common points, k = 8 to 47 in that order, at
  (x_k, y_h[k]). The polynomial evaluator of interpolator 1 gives the
  discrepancies from the stored coefficients.
- B2 finds the selection value of every test vector. During B1 each
  evaluation-value update unit (EVU) tracks the values V0, V1 of Q0, Q1 at the
  16 test points and at the preset point, starting from V0 = 1, V1 = y, with
  the iteration's own update (Vo becomes d_s Vo + d_o Vs, Vs becomes
  (x + xp) Vs). The tree walk then applies one iteration per level, with the
  tracked values at the chosen point as its discrepancies.
- B3 interpolates the two selected vectors from the B1 state with the eight
  discrepancies that the EVU recorded on their paths.

3.4 Test vectors and tree
-------------------------

Vector index v runs from 0 to 255. Bit n of v selects, at sorted index k = n,
the hard decision (0) or the second choice (1). The test order is ascending v.
Tree level L (0 to 7) decides bit 7 - L, so the root decides the eighth least
reliable position and the leaves the least reliable one. A depth-first walk
with the hard-decision child first visits the leaves in ascending v. The root
split gives EVU 0 the vectors 0 to 127 and EVU 1 the vectors 128 to 255.

3.5 Selection test
------------------

A vector passes when the tracked preset-point value of its output polynomial is
zero. For a vector within t errors of a codeword this holds exactly when the
corrected word has S_49 = 0, that is when its f(0) is zero. The two candidates
are the first two passing vectors in test order.

3.6 Candidate check and failure rule
------------------------------------

For each candidate the degree of Lambda = b is the index of its highest nonzero
coefficient. A zero Lambda fails. The roots are the positions i = 0 to 457 with
Lambda(x_i) = 0. A candidate passes when its root count equals its degree. The
first candidate in test order that passes is kept. The decode fails when no
vector passes the selection test or no candidate passes the check.

3.7 Correction
--------------

The kept vector's errors are relative to its own test vector TV, which holds the
second choice at each flipped position. The error value at a root i is
e_i = Omega_TV(x_i) / Lambda'(x_i), with Omega_TV = S_TV Lambda mod x^48 and
the test vector's syndromes S_j + sum_{flipped k} delta[k] X_k^j (j = 1 to 48).
S3 computes the same value without forming Omega_TV. Writing
S_TV(x) Lambda(x) = Omega_TV(x) + x^48 H(x), a root gives
Omega_TV(x_i) = x_i^48 H(x_i), and H needs only S_25 to S_48 because
deg Lambda <= 24. The divisor is inverted as a^1022 on the shared multiplier.
The output at a root is TV_i + e_i, at a flipped position that is not a root it
is the second choice, and elsewhere the hard decision. ``out_count`` is the
number of positions whose output differs from the hard decision, at most
24 + 8 = 32.

On a failure the hard decisions are output with ``out_fail`` set and
``out_count`` = 0. With correction disabled (MODE bit 0 = 0) S3 runs as with
correction enabled and reaches the same verdict and count, but writes nothing
into the codeword buffer, and the hard decisions are output unchanged, at the
same latency.

The count needs no write. The flip pass reads the hard decision and the second
choice of each flipped position after the root writes, and a root write could
change that difference only at a root of the kept locator that is also one of
the kept vector's own flipped positions. No kept candidate has such a root.
Let a passing vector v have Lambda_v(x_k) = 0 at its flipped position k, and
let v' be v with bit k cleared. The two test vectors differ only in the y-value
at x_k, where the constraint a(x_k) + b(x_k) y = a(x_k) does not depend on y,
so Q_v also meets the 48 constraints of v'. Interpolation over 48 points from
the weights (1, 0) raises one weight a point, so the two final weights add up
to 49 and the output is, up to a scalar, the lowest polynomial of weight 24 or
less, of which every other is a multiple (section 3.3). If the solutions over the other 47 points have a lowest
element P of weight below 24, Q_v' is either Q_v or P, with
Q_v = (x + x_k) P. If both their weights are 24, Q_v' is a multiple of Q_v. In
each case Q_v' passes the selection test, since Q_v(0, preset) = x_k P(0,
preset), and Lambda_v' divides Lambda_v, so it has as many distinct roots as
its degree. As v' < v in test order, v' is a candidate ahead of v that passes
its check, so v is never kept. The model asserts the property for every
codeword that it decodes. The weight argument rests on section 3.3's claim
that truncation changes no output. It was checked on samples (400 random
inputs, and 1,396,990 roots on flipped positions among 591,173 passing vectors
of 6,000 inputs with 18 to 32 errors, each with v' passing), not proved
formally.

3.8 Model checks
----------------

``model/crosscheck.py`` decodes every test vector of random cases with a plain
Berlekamp-Massey, Chien and Forney decoder written apart from the model. It
checks that every word of the write-path encoder has S_1 to S_49 at zero, that
for every test vector that the plain decoder corrects the model's selection
test passes exactly when the corrected word has S_49 = 0, and that the kept
output equals the plain decoder's first selected vector.

4 Units and schedule
====================

4.1 Units
---------

The block is a macro-pipeline of an arrival stage, three decode stages and an
output stage. The table lists each unit.

=================  ====================  =======  ==============================================
Unit               Module                Stage    Function
=================  ====================  =======  ==============================================
Input stage        ``rsd_input``         arrival  beat register, framing, buffer write, sorter,
                                                  syndromes S_1 to S_49, double-banked for S1
Re-encoder         ``rsd_reencoder``     S1       Gamma, Omega, D, transformed points
Interpolator 1     ``rsd_interpolator``  S2       polynomial evaluator and update, B1 and B3
Interpolator 2     ``rsd_interpolator``  S2       update only, B1 and B3 of the second candidate
EVU 0 and 1        ``rsd_evu``           S2       value tracking in B1, tree walk of one half in B2
Selector           ``rsd_selector``      S2       first two passing vectors, B3 hand-over
S2 control         ``rsd_stage2``        S2       B1, B2, B3 sequencing, 128x64 reads
Recovery           ``rsd_recovery``      S3       Chien search, root count, Forney, correction
Buffer switch      ``rsd_cwbuf``         all      five codeword buffers and their clients
Output stage       ``rsd_output``        output   corrected port, flag and count
Sequencer          ``rsd_sequencer``     all      stage windows, busy time
Register block     ``rsd_registers``     clk_reg  register port, counters, crossings
=================  ====================  =======  ==============================================

The sizing parameter ``LANES`` sets the GF(2^10) multiply lanes of each
interpolator, accepted from 6 to 12. The first synthesis gave 71,992 cells at
6 and 75,479 at 8, both above the planned 48,000, so ``LANES`` is 6, the
accepted value nearest the planned size. The bench's workload run reads a
decode interval of 2,102 cycles at 6, 1,926 at 8 and 1,923 at 12 (where the
re-encoder's 1,923 cycles bind), so every accepted value keeps within 3,600.

4.2 Stage windows
-----------------

Edge T is the clock edge that samples the last beat of a codeword at the port,
and cycle c is the cycle that follows edge c. The table gives the windows.

=========  ==================  ===========================
Stage      Start pulse cycle   Window (cycles)
=========  ==================  ===========================
S1         T + 1               T + 1 to T + 3,650
S2         T + 3,651           T + 3,651 to T + 7,300
S3         T + 7,301           T + 7,301 to T + 10,950
Output     T + 10,930          first beat sampled at T + 10,950
=========  ==================  ===========================

Each stage must finish within 3,600 cycles of its start, which leaves 50 cycles
for the hand-over. The busy time of a stage is its done cycle minus its start
cycle, and DECODE_INTERVAL holds the largest busy time since it was cleared.
Last beats of consecutive codewords are at least 3,664 cycles apart, so a stage
never holds two codewords.

4.3 Buffers
-----------

Codeword sequence number q counts accepted codeword starts from core reset.
Codeword q uses codeword buffer q mod 5 and 128x64 half q mod 2. A codeword
holds its buffer from its first beat t0 to its last output beat at
t0 + 3,648 + 10,950 + 3,648 = t0 + 18,246, and the fifth codeword after it
starts no earlier than t0 + 5 x 3,664 = t0 + 18,320, so five buffers suffice.
S1 writes everything that S3 needs into the codeword's own buffer (words 229 to
240), because the 128x64 half of codeword q is rewritten by S1 of codeword q+2,
28 cycles into S3 of codeword q.

The 128x64 port is shared in fixed slots. S2 reads in even cycles and S1 writes
in odd cycles, and each holds its request until its slot comes.

5 Memories
==========

5.1 Macros
----------

Eight single-port SRAM macros are used, each behind its own wrapper, which
gates the macro clock with the access enable and holds the chip enable low in
reset. Their views are typical-only, so their timing carries a 10% derate and
every result that rests on them is an estimate.

==================  ===================  =====  ============  ===============================
Memory              Macro                Count  Size (um)     Wrapper
==================  ===================  =====  ============  ===============================
Codeword buffer     ``fakeram_256x64``   5      16.72 x 42.0  ``rsd_sram_256x64``
Re-encoded values   ``fakeram7_128x64``  1      16.72 x 21.6  ``rsd_sram_128x64``
Evaluation values   ``fakeram7_64x28``   2      14.63 x 6.0   ``rsd_sram_64x28``
==================  ===================  =====  ============  ===============================

5.2 Codeword buffer words
-------------------------

The table gives the layout of one codeword buffer.

==========  ==========================================================================
Words       Content
==========  ==========================================================================
0 to 228    beat b as received, symbol 0 at [25:0], symbol 1 at [51:26], [63:52] zero.
            S3 rewrites the hard-decision fields [9:0] and [35:26] in place, or
            with correction disabled the second-choice fields [19:10] and [45:36].
229 to 236  S_1 to S_48, six per word, S_{6q+1} of word 229+q at [9:0]
237 to 240  test positions k = 2w at [28:0] and k = 2w+1 at [60:32] of word 237+w,
            each {delta[28:19], X[18:9], position[8:0]}
241 to 255  unused
==========  ==========================================================================

5.3 Re-encoded values
---------------------

Half h of the 128x64 occupies addresses 64h to 64h + 63.

=========  ==========================================================================
Words      Content
=========  ==========================================================================
0 to 19    common points k = 8+2w at [29:0] and 9+2w at [59:30], each {0, y_h[19:10], x[9:0]}
20 to 23   test points k = 2w at [29:0] and 2w+1 at [59:30] (w = word - 20), each
           {y_s[29:20], y_h[19:10], x[9:0]}
24         D at [9:0]
=========  ==========================================================================

5.4 Evaluation values
---------------------

Each EVU owns one 64x28, whose words hold one value pair (V0, V1) and a zero
flag for each value. Words 0 to 44 hold the values of the nodes at tree depths
1 to 5 on the current path, one word per (depth, point). Words 48 to 63 hold
the B1 results and later the discrepancy records of the unit's first two
passing vectors. The discrepancy pairs and the values at depths 6 and 7 stay
in flip-flops, so that the last two levels, which hold three quarters of the
tree's nodes, run without a memory round trip. No more than 6 cycles pass from
the read of a value to the write of its updated value (3 in this design), and
an assertion in the RTL checks the bound.

During B1 the work is split: EVU 0 tracks the hard-decision points and the
preset point, EVU 1 the second-choice points. The two units then run the root
edge in step, each reading the other's memory. EVU 0 stops after its second
passing vector, and EVU 1 after its second or as soon as EVU 0 has two.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The two clocks are asynchronous to each other and enter on the south edge.
The block has two speed grades on one layout, and the table gives each
clock's period at each.

============  ===================  ===================  ============  ====================================
Clock         Func, grade 1066     Func, grade 1200     Shift period  Domain
============  ===================  ===================  ============  ====================================
``clk_core``  0.9375 ns            0.8333 ns            10 ns         decoding logic and the eight SRAMs
``clk_reg``   5.0 ns               5.0 ns               10 ns         register port and its crossing side
============  ===================  ===================  ============  ====================================

The core clock is eight times the symbol clock of the read channel: 133.33
Msymbol/s at the base grade (1,066.7 MHz) and 150 Msymbol/s at the faster
grade (1,200 MHz). Function, decode latency and the decode interval in
cycles are the same at both grades. The mode constraints of both grades come
from one source (``constraints/grade.tcl``, selected by ``SABANG_GRADE``),
and the layout is implemented against grade 1200 (section 8). Every stage
unit is clock-gated outside its window by ``rsd_clock_gate``, an integrated
clock gate whose test enable is ``scan_en``. The S1, S2 and S3 gates are
forced open while the core is in reset, and the port registers are on ungated
clocks, so every register with a reset sees it. The input stage's symbol and
bank gates are not forced open, because the registers behind them have no
reset and restart on the first beat of a codeword.

6.2 Resets
----------

Each domain has an active-low reset port that is asserted asynchronously and
synchronized in its own domain by ``rsd_reset_sync``. The logic resets
synchronously because the kit's scan flip-flops have no asynchronous reset.
``rst_core_n`` must stay low for at least 16 ``clk_core`` cycles and 3
``clk_reg`` cycles, so that the register side sees every core reset.
``rst_reg_n`` must stay low for at least 3 ``clk_reg`` cycles.

A core reset alone drops every codeword in flight, drives ``out_valid`` low and
clears the core-held counters and the sticky spacing error. Framing then waits
for 32 consecutive idle cycles on ``in_valid``, because a stream at one beat
every 16 cycles never has such a gap and a reset in mid-codeword must not
splice two codewords. A register reset alone returns the register side to idle
and MODE to 1, and leaves the core running. ``doc/interface.rst`` gives the
value of every register after each reset alone.

6.3 Framing
-----------

Beats of one codeword are 16 to 32 cycles apart. Any run of 32 or more idle
cycles discards a partial codeword and restarts framing at beat 0, so the read
channel's gap between records, or after its own reset, always restarts it. A
beat that comes less than 16 cycles after the last accepted beat is discarded
and sets the sticky spacing error, the partial codeword is discarded, and
framing waits for a 32-cycle gap. Accepted beats are therefore always at least
16 cycles apart and the schedule holds.

6.4 Crossings
-------------

Register accesses to core-held state cross by a four-phase level handshake with
held data, through two-flop synchronizers. The held data registers have no
reset. After its own reset each side waits until it sees the other side's
signal low. When the register side sees the core in reset it drops its request
and raises it again after the reset, once the core's acknowledge is low. MODE
crosses to the core through a synchronizer and is sampled when the first beat
of a codeword is accepted, so a codeword is never processed in two modes.

6.5 Modes
---------

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1,
every stage clock gate is open, and both clocks run at 100 MHz in phase. The
SRAM access gates have their test enable tied low and follow the access
enable in every mode, so ``scan_en`` does not reach them. Eight scan
chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chain 7 holds the
``clk_reg`` domain, and no chain ends on the first stage of a synchronizer.
Capture cycles also run at the shift clock, with ``scan_en`` low for one cycle,
and one tester edge clocks both domains, so hold between their registers is
checked in this mode (section 8.3). No at-speed capture is supported.

7 Floorplan
===========

7.1 Outline
-----------

The die is a rectangle exactly 1.25 wide to 1 tall, with core margins in the
same ratio, snapped to the 0.054 x 0.27 um site grid. The core area is the
synthesized cell area plus the macro area (5 x 702.24 + 361.15 + 2 x 87.78 =
4,047.9 um2), divided by the starting utilization of 0.53. The core height is
the square root of that area divided by 1.25. A core of k x 1.35 um by
k x 1.08 um is exactly 1.25:1 and lies on the site grid for every whole k, so
the height is rounded to the nearest multiple of 1.08 um, and each margin is
two such steps (2.70 um at the sides, 2.16 um at the top and bottom). The
flip-flops are counted at the area of their scan twins, which replace them
straight after the floorplan. With 10,312.9 um2 of cells this gives a core of
183.600 x 146.880 um and a die of 189.000 x 151.200 um at 53.3% starting
utilization (``runs/place_ci.rst``). The outline is frozen at RTL freeze.

7.2 Regions
-----------

Data flows from west to east. The table gives the regions in core coordinates
from the south-west corner. They were laid out for a core of about 160 um,
and the placement scripts scale them to the 183.6 um core.

=======================  =============  ==============  ==========================================
Region                   x (um)         y (um)          Contents
=======================  =============  ==============  ==========================================
Codeword buffer row      0 to 130       north 42        five ``fakeram_256x64``, paired face to
                                                        face (MY, R0) around shared pin channels
Keep-out                 east 25        north 25        no cells, no routing on M1 to M4
Input                    0 to 30        below the row   input register at the west pins, sorter,
                                                        syndromes
Re-encoder               30 to 60       below the row   re-encoder, ``fakeram7_128x64`` on the
                                                        south edge
Interpolation            60 to 115      below the row   interpolators, EVUs, both
                                                        ``fakeram7_64x28`` on the south edge
Recovery and output      115 to 160     below keep-out  recovery, output register at the east pins
Register block           south centre   south 15        register block, crossings, reset
                                                        synchronizers
=======================  =============  ==============  ==========================================

Macros stay R0 or MY so that their M4 pins keep the horizontal direction of M4,
and their pins face open channels with room for hold buffers. The ``in_*``
pins are on the west edge at mid-height of the logic band, the ``out_*`` pins
on the east edge below the keep-out, and every other pin on the south edge
with ``clk_core`` at its centre. The interpolation region is congestion-bound,
so its density is capped by the placement density and by soft blockages at the
channel mouths.

7.3 Power grid
--------------

Signals route on M1 to M7. The supply mesh is on M8 (horizontal) and M9
(vertical). The M9 straps are 1.2 um wide, one of each net every 5.4 um, and
are the block's supply pins. Cell rails on M1 and M2 reach the M9 straps
through stacked vias at each crossing, and the macro pins on M4 join the mesh
the same way. Each stack's cut array is capped so that its landing pads block
two or three tracks, because full-width stacks every 0.54 um would take over a
fifth of the vertical tracks under the straps. Every pad in a stack has the
minimum width of its layer and runs in the layer's routing direction. A wider
pad counts as wide metal, whose spacing of 0.072 um on M5 and M6 would close
three to five tracks round each of the 16,539 stacks.

Between the macros each net has two M8 straps every 2.7 um. They are 0.4 um
wide, each centred on a rail of its net, and the two straps of a net lie
0.54 um apart with a rail of the other net between them, whose stack pads
clear both by 0.05 um. Each strap joins every M9 strap of its net that it
crosses through two rows of V8 cuts at 0.114 um pitch. The M8 straps also run
over the macros, one on every third supply pin, centred on it so that the
pin's stacks land in the strap, with the nets alternating 1.152 um apart.
Without them a macro's current can leave only along the M9 straps above it,
and the drop at the codeword-buffer SRAMs, which lie between the bump columns,
was 5%. The codeword buffers stand back to back in two pairs 0.02 um apart,
with their pins at the same heights, so each strap over such a pair runs
unbroken across both macros: two straps ending at the gap would face each
other 0.02 um apart, under M8's spacing of 0.04 um. Every M8 and M9 gap of the
final GDS is measured over the whole die against its rule (own check
``checks/supply_space.py``), since sign-off's DRC samples the die in windows,
and its deck, which measures gaps by projection, misses some gaps at short
edges.

The grid is fed as the chip's bumps land on M9, one VDD and one VSS bump every
50 um in each direction, each a set of points on the straps under a 16 um pad.
The VSS bumps lie in the columns at 50, 100 and 150 um, so the current of the
west 47 um of the block, the west codeword buffer included, reaches them along
M8. Static drop must stay within 2.5% per rail. The analysis adds the
specified macro powers (1.5 mW for each 256x64 and 128x64 and 0.4 mW for each
64x28, 9.8 mW in all, or 1.69 mW and 0.45 mW, 11.0 mW in all, at the
1,200 MHz grade) to the macros' own Liberty power, which stays small because
every SRAM clock is gated by its access.

The second M8 strap of each net was added for the 1,200 MHz grade, at which
release 1.5's grid, with one strap of each net every 2.7 um, read 2.51% on
VSS. The table gives the drop of each grid that was tried. Each figure is
sign-off's IR check (``signoff/sabang_rsd_1200.toml``, checks grid, power
and ir, 30.16 mW) on release 1.5's final database. For each change the M8
straps and V8 cuts of that database were removed and drawn again by the grid
script with the change, which redraws release 1.5's grid exactly without it. In
every row the worst point is the west codeword buffer on VSS and the third
codeword buffer from the west on VDD.

=========================================  ======  ======  ===============================
Grid                                       VDD %   VSS %   Run folder
=========================================  ======  ======  ===============================
Release 1.5                                1.96    2.51    ``build/signoff/an1200_ir``
Three rows of V8 cuts at each crossing     1.94    2.48    ``build/signoff/grid_vD``
An M8 strap 0.3 um wide on each macro pin  1.88    2.41    ``build/signoff/grid_vB``
Two M8 straps of each net every 2.7 um     1.73    1.99    ``build/signoff/grid_pair``
Both of the last two                       1.65    1.89    ``build/signoff/grid_vAB``
=========================================  ======  ======  ===============================

The drop of the west codeword buffer is set by the path along M8 to the VSS
bump column, and the straps over the macro itself take little of it, so the
grid keeps one strap on every third macro pin. The ``grid_pair`` database also
passed sign-off's routing and DRC checks (``build/signoff/grid_pair_rules``,
the deck on 61 of the die's 304 windows), with markers only in the rule classes
that a stock block breaks, the M8 width and spacing rules among them.

7.4 Clock tree, scan and clones
-------------------------------

The core tree is built on M5 and above from the south-centre root, with
BUFx12, BUFx8 and BUFx4 and clock wires estimated at M5's resistance. Each
stage clock gate is split before the tree is built into leaf gates, each at the
centre of at most 24 of its registers and sharing its enable and scan enable,
so that the tree sees every gate at leaf level. A single gate over a whole unit
would put its clock pin several buffer levels ahead of its registers, and the
enable would lose that difference. The tree builder is given the two clock
ports alone, so a leaf gate drives its registers with no buffer below it, and
it inserts no dummy loads. Each leaf gate is sized for its registers: ICGx3 up
to 8, ICGx5 up to 16 and ICGx8DC up to 24 (section 7.6). Sign-off holds the
registers' clock slew at TT to 60 ps. With ICGx4 for 24 registers the
clock-tree database read up to 68 ps at TT (99 ps at SS, against 32 ps below
the buffered leaves of release 1.4), with 24 registers over the limit. With
ICGx5 it read 59 ps and with ICGx8DC 42 ps, so the largest clusters take the
ICGx8DC. The tree
builder balances the gates' clock pins against the ungated registers, and the
mean clock arrival of the gated registers came within 8 ps of the ungated
ones'. The SRAM access gates are placed at their macros' clock pins, sized to
x4 for the 25 fF pin, and taken off the clock before the tree is built. Each
is then hung on the leaf net of the ungated tree nearest to it. An access gate
behind a stage gate (the EVU memories, behind S2) gets a copy of the stage gate
beside it, with the same enable and scan enable, and the copy joins the tree,
so that its macro is clocked about one gate delay after the registers and
gated as before. Scan flip-flops are swapped in after the floorplan and
stitched by location after cloning, in eight chains: seven balanced chains of
core flip-flops, each a vertical strip walked up and back down so that it
starts and ends near the scan pins, and chain 7 with every ``clk_reg``
flip-flop. A synchronizer's first stage sits directly ahead of its second, so
no chain ends on one. After global placement the registers broadcast to every
coefficient lane of the interpolators (the discrepancy registers
``disc_keep_q`` and ``disc_other_q``, and with them the selection and point
registers ``select_q`` and ``xp_q``), the stage-control flip-flops of S2
(``state_*_q`` and ``phase_*_q``) and the number of the buffer that the recovery
unit read last (``cb_last_q``, which selects the read data of recovery stages
2 and 4) are cloned from placed timing, so that no register or clone drives
more than 24 loads. Every bit of these registers is judged, and a bit is
cloned when its loads, counted through repair buffers, exceed one group.
Each clone takes a group of at most 22
loads by location, leaving room for its scan successor and one inverter, is
placed at the centre of its loads, is named ``<register>_clone<n>``, joins the
scan chains and is listed in the run's clone report.

The S2 state and phase are one-hot, one scalar flip-flop a state:
``state_idle_q``, ``state_common_q``, ``state_drain_q``, ``state_walk_q`` and
``state_select_q``, and ``phase_fetch_q``, ``phase_evaluate_q`` and
``phase_wait_q`` (the last phase, ``ITERATE``, is the one with none of these
set). Synthesis keeps each flip-flop under its RTL name, so that it and its
clones are paired by the netlist-against-RTL check. Only ``state_select_q`` is
broadcast: it selects the operands of both interpolators' lanes, about 95
loads, and gets four clones. The other state and phase flip-flops drive 5 to
10 loads within a few micrometres of themselves, which is one group.


7.5 Spare cells
---------------

Spare cells let a functional fix after tape-out be made in the metal layers
alone: the new logic is wired from cells that are already on the die, and the
base layers keep every cell and its place. They are placed in clusters, each
the same, on a pattern over the free standard-cell area.

**Content.** A fix on this block has so far looked like ECO 1 (release 1.2):
102 gates of the kinds NOR2, NOR3, AND2, AND4, OR2, NAND2, AO21 and INV. The
GF(2^10) arithmetic (syndromes, constant multipliers, the coordinate
transform) is built from XOR networks, so a fix there needs XOR2 and XNOR2. A
timing fix on a long net needs a buffer, and a new state bit a scan
flip-flop. Each cluster holds, in three rows:

.. spare cluster content

=========================  =====  ===  ===========================================
Cell                       Count  Row  Reason
=========================  =====  ===  ===========================================
SDFHx1_ASAP7_75t_L         2      1    a new state bit, or two; the chains' own
                                       master, so a used spare keeps the scan
                                       structure
XOR2x1_ASAP7_75t_L         1      1    GF(2^10) addition and constant multiplies
TIELOx1_ASAP7_75t_L        1      1    ties the row's inputs
INVx2_ASAP7_75t_L          2      2    inversion, as in ECO 1
NAND2x1_ASAP7_75t_L        2      2    general logic, as in ECO 1
NOR2x1_ASAP7_75t_L         3      2    the kind that ECO 1 used most for events
NOR3x1_ASAP7_75t_L         1      2    three-input event merge, as in ECO 1
XOR2x1_ASAP7_75t_L         2      2    GF(2^10) addition and constant multiplies
TIELOx1_ASAP7_75t_L        1      2    ties the row's inputs
AND2x2_ASAP7_75t_L         1      3    general logic, as in ECO 1
AND4x1_ASAP7_75t_L         1      3    a decode of four bits, as in ECO 1
OR2x2_ASAP7_75t_L          1      3    general logic, as in ECO 1
AO21x1_ASAP7_75t_L         2      3    select-or-hold of a register bit, as in
                                       ECO 1's counters
BUFx4_ASAP7_75t_L          2      3    a timing fix: a net split or a long net
                                       rebuffered
XOR2x1_ASAP7_75t_L         1      3    GF(2^10) addition and constant multiplies
XNOR2x1_ASAP7_75t_L        1      3    GF(2^10) compare and inverted addition
TIELOx1_ASAP7_75t_L        1      3    ties the row's inputs
=========================  =====  ===  ===========================================

That is 25 cells a cluster: 20 gates, 2 flip-flops and 3 tie cells, 11.5 um of
row in three rows of at most 4.1 um (3.1 um2). The gates take the x1 and x2
drives that ECO 1 used, since a spare's load is a few local pins (the ``xp``
sizes are barred in synthesis and repair); the buffers are x4, enough for a
net across a cluster's reach at the core period. Every spare cell is low-Vt
(L), the flavour of the flow's flip-flops, taps, ties and clock buffers. A
metal-only change cannot change a cell's threshold, so the spares carry the
flavour that serves a fix on a timed path: regular-Vt gates would be slow for
a setup fix, and super-low-Vt would add leakage on every spare for the rare
fix that needs it.

The pattern guarantees one cluster within 20 um of every point. About half of
the rows' sites have a second cluster within that distance, and a centre's
nearest lattice neighbours lie 32 um away, so the content is sized for a fix
served by one cluster. Five XOR-type gates cover a GF(2^10) term of up to five
bits, or a parity or compare fix. A wider change, such as adding a full
10-bit term or ECO 1, which rewrote 96 counter bits in one region, needs the
clusters of a wider area or a change of the base layers.

**Pattern.** The free standard-cell area is what the rows cover after the
floorplan: the flow cuts them at the macros' halos and at the keep-out, and the
placed taps and the keep-out's hard blockage are taken off. The pin channels
between the codeword buffers keep their rows, since hold buffers are placed
there, and get clusters like any other area. Cluster centres start on a
checkerboard lattice: points 16 um apart in x and y from (8, 8) um off the
core's south-west corner, of which those with an even sum of indices are kept.
Its worst point lies exactly one pitch from the nearest centre in Manhattan
distance (a corner of a lattice square whose other diagonal holds the two
centres), where a square lattice of the same pitch would need twice the
clusters for the same distance. Each centre moves to the nearest window, within
6 um, where the whole cluster (three rows of 4.1 um) fits on free sites; one
with no such window, under a macro, is dropped. Every third row is then
sampled every 1 um, and while a sample lies more than 18 um from every centre,
a cluster is added at the worst sample. The 2 um between that 18 um and the
requirement's 20 um covers the sampling (at most 0.5 um along a row and
0.41 um across rows) and the difference between a sample and a cell's centre.
On this floorplan the lattice gives 44 clusters of its 50 points and the fill
adds 18, 62 in all (1,550 cells, 192.5 um2, about 1.7% of the cell area
against the limit of 2%). The figures of a build are in its run record.

**Ties, clock and scan.** One tie cell in each row of a cluster drives every
input of its row; the outputs are left unconnected. A flip-flop's data input is
tied the same way, its clock pin joins ``clk_core`` before the tree is built,
so that the tree builder hangs it on a nearby leaf net, and its scan enable
joins ``scan_en``, so that the stitcher puts it in the chain of its strip. A
change that uses a spare flip-flop then rewires only its data input and
output, and touches neither the tree nor the chains. The tree builder clusters
sinks by place, and a cluster's two flip-flops lie together, so some leaf
buffers serve spare flip-flops alone (19 of the 51 leaf nets that reach spare
flip-flops in the release 1.3 build). Such a leaf is balanced like any other
and costs one clock buffer. The scan path into and out of a spare flip-flop
can hold hold buffers, as any scan path can. The spare flip-flops stay on the
ungated tree. On the workload they take 0.14 mW. A clock gate in each
cluster, closed by a tie and opened by a metal change (through an inverter,
since the clusters hold only TIELO), would save at most that and part of the
leaf wires, less the 62 gates' own clock power, because the tree above would
still drive the gates. Section 7.6 does not need it. A spare flip-flop that
serves a gated unit is clocked in every cycle, so such a change adds a
select-or-hold on the unit's enable (an AO21 of the cluster).

**Kept.** The cells are created by ``flow/scripts/spare_cells.tcl`` at the end
of the floorplan, after the taps and the grid and before global placement, so
that the placer spreads the logic round them, the stitcher and the tree
builder take them like any other cell, and they lie on the pattern rather than
wherever placement leaves room. Put into free sites after placement, they would
miss the pattern in the dense interpolation region. They are FIXED, so that no
placement, legalisation or fill moves them, and dont_touch, so that no repair,
resizing or buffer removal changes them. The flip-flops cannot be dont_touch
while the tree is built, since the tree builder cannot connect a dont_touch
sink, nor during a timing repair, since hold repair stops (RSZ-3009) when the
only load of a violating scan net is a dont_touch flip-flop. They are
dont_touch between the repairs, and each repair (after the tree, after global
routing and in the ECO stage) fails its stage if it changed the master, place
or orientation of a spare flip-flop (``flow/scripts/spare_guard.tcl``). The
threshold swaps of the ECO stages skip dont_touch cells. Their names begin with
``spare_c<cluster>_``. The own check ``checks/spare_cells.tcl`` holds the final
database to this section: the count by kind in each cluster against the table,
every cell of its master at its place, inputs tied within the cluster and
outputs open, the flip-flops on a leaf net of the ``clk_core`` tree, on
``scan_en`` and in a chain, the
distance of every placed standard cell to a cluster centre and the area share.

7.6 Power
---------

Power is sign-off's figure at SS on the workload run (six codewords of the
committed workload cases at the core period), with the macros' specified
9.8 mW added (section 7.3). The release 1.5 target is at most 28.9 mW, 10%
below release 1.4's 32.13 mW. The macros' share is fixed, so the target takes
14% of the 22.3 mW that the cells draw.

Release 1.6 keeps the 28.9 mW goal at grade 1066 on the layout that is
implemented for grade 1200, and sets the goal of grade 1200 at 32.5 mW, the
28.9 mW scaled by the clock ratio 1,200 / 1,066.7. At grade 1200 the workload
runs at 833.3 ps, and the macros' specified power is 11.04 mW (1.69 mW for
each 256x64 and 128x64, 0.45 mW for each 64x28). Both goals were set before
the build, in ``signoff/sabang_rsd.toml`` and ``signoff/sabang_rsd_1200.toml``.
Release 1.5's layout drew 30.16 mW at grade 1200 (``runs/speed.rst``, section
2.4).

Release 1.4 drew its power as follows (``power/breakdown.py`` on sign-off's
instance table and activity of the release 1.4 run). Each stage gate is open
in 59.2% of the workload's cycles, the symbol gate in 7.4% and the bank gate
in fewer than 0.1%.

==================================  =======  ========  ==========
Group                               Cells    Power mW  Leakage mW
==================================  =======  ========  ==========
Clock tree above the leaf gates     324      3.12      0.01
Clock tree below the leaf gates     2,043    6.54      0.11
Clock tree dummy loads              659      0.66      0.02
Stage and input leaf gates          681      0.66      0.00
Flip-flops behind a gate            11,661   6.25      0.30
Flip-flops on the ungated tree      595      0.63      0.01
Spare cells                         1,550    0.15      0.02
Logic and data buffers              60,173   2.13      0.79
SRAM macros (Liberty)               8        2.19      1.03
SRAM macros (specified)             8        9.80      ..
Total                                        32.13     2.29
==================================  =======  ========  ==========

The clock network took 10.98 mW of it, and the largest single part was the tree
that the tree builder had built below every leaf gate: a BUFx12 root and two
BUFx12 leaves for at most 24 registers, 2,043 buffers in all. The measures
below were chosen from these figures. Each was estimated on a clock-tree
database with release 1.4's workload activity (``power/cts_estimate.tcl``),
which on release 1.3's own clock-tree database read 32.42 mW against the
routed sign-off figure of 32.13 mW.

=========================================  ==========  ========  =====================
Measure                                    Expected    Taken     Reason
=========================================  ==========  ========  =====================
Leaf gates drive their registers, with no  5.1 mW      yes       the buffers below the
buffers below them                                               gates, less the last
                                                                 nets' switching
                                                                 (1.45 mW) that the
                                                                 gates take over
No dummy loads in the tree                 0.66 mW     yes       setup met after the
                                                                 tree without them
Branch gates above the leaf gates          1.4 mW      no        see below
Spare flip-flops gated closed              < 0.14 mW   no        section 7.5
Operand isolation of idle units            < 0.1 mW    no        see below
Threshold recovery after the route         < 0.5 mW    no        see below
=========================================  ==========  ========  =====================

A gate on a unit's branch of the tree above its leaf gates would save the
branch's power in the unit's idle cycles: 0.78 mW for the input stage, whose
gates are open in 4.9% of the cycles, 0.35 mW for S2 and 0.15 and 0.13 mW for
S3 and S1. The tree builder clusters sinks by place across units, so such a
branch exists only if the unit's leaf gates are placed apart and given a tree
of their own, which it does not balance against the rest. It is kept as the
next measure if the target is missed. An RTL simulation of the workload with
the gates' enables (``power/idle_toggles.sh``) found no GF multiplier operand
and no codeword-buffer address or data pin toggling while its gate is closed
through. The idle toggles that remain are the bank registers' data inputs,
which the syndrome and sorter logic must drive in every cycle, and a few
read-data buses, so operand isolation has little to save. Leakage of the SLVT
cells is 0.67 mW at SS, and a swap to LVT of cells with slack would save part
of it at the cost of setup margin, which the target does not need.

The two measures taken gave 26.50 mW on the release 1.5 clock-tree database
(5.21 mW of clock tree and gates, against 10.98 mW before), so the target leaves about 2.4 mW for the change from
the clock tree to the routed sign-off figure and for the new netlist's own
activity.

8 Timing
========

8.1 Budgets of the two grades
-----------------------------

The slow corner is SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at
FF. The layout is implemented against grade 1200 and signed off at both
grades, so grade 1066 keeps 104.2 ps more of every core-clock budget. The
table gives each grade's core-clock budgets. Uncertainty is 28 ps for setup
and 8 ps for hold at both grades.

==========================  =================  =================  ==========================
Budget                      Grade 1066         Grade 1200         Derivation
==========================  =================  =================  ==========================
Core period                 937.5 ps           833.3 ps           8 x symbol clock
Path per stage at SS        about 805 ps       about 700 ps       period less uncertainty,
                                                                  skew (about 60 ps), derate
``in_*`` input delay        375 ps             334 ps             40% of the period
``out_*`` output delay      470 ps             418 ps             50.2% of the period
Scan ports, ``scan_en``     375 ps             334 ps             as ``in_*``
Crossing and reset bound    937.5 ps           833.3 ps           one core period
Stage spread limit          140.6 ps           125.0 ps           15% of the period
==========================  =================  =================  ==========================

The symbol port leaves 499 ps after its 334 ps input delay at grade 1200 and
the corrected port 415 ps after its 418 ps output delay, so both stay
registered at the pins with their registers within 30 ps of the mean clock
arrival. The register port budget is 45% of 5 ns each way at both grades.
SLVT cells stay at or below 28% of the cell count.

8.2 Measures for grade 1200
---------------------------

Release 1.5's layout, timed at grade 1200, missed setup at SS in functional
mode by 53.6 ps on 63 endpoints (1,095 ps in all); hold, the stage spread
(124.9 ps) and shift mode met (``runs/speed.rst``, section 2). Of the 63
misses, 52 were stage clock-gate enables, all from the core reset, 9 were
clones of interpolator 1's ``select_q`` (up to 9.8 ps) and 2 were
``recovery.cb_addr`` bits after the codeword-buffer read (up to 16.1 ps).
The measures follow from those paths.

- Enable trees. On the worst path the reset reached the S3 gates' enable
  through four levels of its own repair tree (about 220 ps), the enable
  logic, and then nine repeaters strung along the enable net (about 335 ps),
  since the split gates' enable nets were buffered for slew alone. At the
  clock-tree stage the enable nets of the split gates now get buffer trees by
  location (leaf groups of at most 8 gates, a middle level above 8 groups),
  and the reset's loads inside the enables' logic move to the reset
  register's own output, so that the forced-open term starts at the register
  (``flow/scripts/enable_tree.tcl``). On release 1.5's tree database at grade
  1200 the worst enable slack after slew repair moved from -108.7 ps to
  -87.2 ps before timing repair, with the reset tree off the path.
- The registered forced-open term that review P1 names was not taken. A copy
  of the reset register loaded from the synchronizer's first stage breaks
  the synchronizer structure (a first stage feeds only its second), and a
  copy loaded from the reset itself keeps the gates open for one edge after
  reset ends, which clocks every unit once with reset low; no RTL changes,
  and every cycle count stays as it is.
- The remaining paths (the ``select_q`` clones, the read-data paths and
  the SRAM write data) are left to the flow's repair against the grade 1200
  constraints, judged at the clock-tree stage and at global route.

Hold must be at least +2 ps at FF. On release 1.5 the route's hold loss at
FF lies mostly in the data path. From the clock-tree database to the
extracted routed database both clock arrivals of the 200 endpoints with the
least hold slack came about 19 ps earlier, and the clock network cost only
1.5 ps on average, nearly all of it lost reconvergence credit. The median
endpoint lost 2.2 ps and the 1st percentile 12.7 ps. The largest losses are
on SRAM write inputs (median 5.6 ps, worst 20.5 ps), because the estimates
give the wires more capacitance than the extraction finds (68.8 pF from
placement and 86.0 pF from the global route, against 61.5 pF), while the
registers behind leaf clock gates lost at most 6.7 ps. The repair after the
tree and after global route therefore holds a margin of 15 ps: the floor of
2 ps, the route's 10.9 ps at the 1st percentile of the larger of the two
losses, 1 ps for the difference to sign-off and 1 ps to spare. Covering the
worst SRAM pin from the tree would take 24 ps, and over 10,000 endpoints lie
below that after the 15 ps repair, so the tail is left to the ECO stage,
which repairs any hold below 3 ps (the floor and the difference to
sign-off) on the extracted routed database to a margin of 5 ps.

8.3 Stage balance, ports and shift mode
---------------------------------------

The stage-balance limit (15% of the period: 125.0 ps at grade 1200, 140.6 ps
at grade 1066) binds harder than the period in the re-encoder, recovery and
EVU datapaths. Each of their pipeline stages, SRAM read stages included, is
sized to a path delay of 450 to 550 ps at SS, so a read stage carries the
operand select after the 240 ps read (218 ps clock-to-output with the 10%
derate). Their pipeline registers carry the suffix ``_s<n>`` so that the
stage-balance script can group the endpoints. Every group's slack moves by
the same 104.2 ps between the grades, so the spread is the same figure at
both and is judged against the tighter limit.

Crossings and reset inputs are bounded by a maximum delay of one core period
of the grade. Functional mode cuts the hold check between the clocks, since the
handshake orders each capture. A shift-mode capture cycle clocks both domains
on one tester edge (section 6.5), so shift mode checks hold between the
registers of the two clocks. The flow's form of the functional constraints
keeps that check too: with both clocks' first edges at 0, its tightest
crossing hold is the capture cycle's, and repair meets it. The ``clk_reg``
registers are clocked about 100 ps earlier than the ``clk_core`` ones at FF,
so hold buffers are placed on the short paths from ``request_q``,
``mode_q`` and the held data into the core domain.

In shift mode ``scan_en`` is timed like any other input instead of being held
at 1 by case analysis, so that its rise and fall are checked at the scan
enable of every flip-flop and the test enable of every stage clock gate. Its
input delay is 4 ns (40% of the shift period) from the mean clock arrival.
Once uncertainty and the enable's setup are taken off, about 5.9 ns at SS
remain for its buffer tree, less the skew between the mean arrival and the
clock pin of an early clock gate. The tester drives it in phase with both
clocks, so it carries an input delay on each clock. Its setup is checked at
every enable from both, and its hold against the enable's own clock. In shift
mode the crossing bound of one core period starts at registers, so it covers
the handshake paths as in functional mode and leaves the enable to the shift
period. With the enable free, the data input of every flip-flop is also timed
at 10 ns, which is the capture cycle. Functional mode holds ``scan_en`` at 0,
so its edge is never timed against the core period. The flow's own
constraints leave it free with only its setup cut, so that the flow buffers
its fanout and repairs its hold at the ``clk_core`` enables. Its setup, and
its hold at the ``clk_reg`` enables, are judged in shift mode.

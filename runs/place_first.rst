.. ----------------------------------------------------------------------------
.. place_first.rst  First placement of the full design
.. ----------------------------------------------------------------------------

#########################################
Run: first placement at LANES 6
#########################################

1 Run
=====

``make place`` took the full RTL at ``LANES`` = 6 through synthesis, the
floorplan and placement with eight threads. The floorplan script sized the
core from the synthesized netlist, counting every flip-flop at the area of its
scan twin.

=========================  ==============================================
Item                       Value
=========================  ==============================================
Cells after synthesis      71,992 (8 macros, 12,022 flip-flops, 13 clock gates)
Cell area for sizing       10,312.9 um2 (scan flip-flops), macros 4,047.9 um2
Core                       183.600 x 146.880 um (1.25:1)
Die                        189.000 x 151.200 um, margins 2.700 and 2.160 um
Starting utilization       53.26% measured at the floorplan
Cells after placement      68,658 standard cells, SLVT 15.8%
=========================  ==============================================

2 Timing at SS
==============

Setup at SS with 5% derates, 28 ps uncertainty, scan flip-flops and clock gates,
ideal clocks, estimated wires: worst slack -7.8 ps, total -18.4 ps, four
failing endpoints. The target for this stage is a worst slack no worse than
-47 ps (5% of the period), so no RTL change was made for it. Hold over both
corners before any hold repair read -4.2 ps (total -85.1 ps) on the write data
of the 128x64. The failing paths, from the tool's report:

.. code-block:: text

   reencoder.rb_en/QN  codeword_buffers.g_buffer[1].sram.macro/wd_in[41]   -7.8
   reencoder.rb_en/QN  codeword_buffers.g_buffer[1].sram.macro/wd_in[44]   -5.3
   reencoder.rb_en/QN  codeword_buffers.g_buffer[1].sram.macro/wd_in[43]   -4.1
   reencoder.rb_en/QN  codeword_buffers.g_buffer[1].sram.macro/wd_in[39]   -1.1

Every one runs from the re-encoder's buffer enable, in the south-west, through
the buffer switch's write multiplexer to a codeword buffer on the north edge,
over two long-wire buffers, with an INVx1 driving the macro pin at a 259 ps
slew. The remedy is to register the switch's write data next to the buffer row,
or to let repair after the clock tree upsize the last driver.

3 Congestion
============

A global route of the placed design (no clock tree) finished with no overflow
at 16.4% usage: M2 41.8%, M3 28.7%, M4 15.3%, M5 to M7 under 5%. Cell density
by region was 46% to 50% against the 0.55 density setting, 48.5% in the
interpolation region.

4 Checks
========

``make check`` passed every floorplan item (utilization, aspect, margins,
macro orientation and edges, keep-out cells, blockage and M1 to M4
obstruction, pin sides, layers, scan flip-flops) on this database. On a copy
with one codeword buffer turned to R180 it failed macro orientation, macro
edges and the input pin height, and exited with status 1. The supply item,
added after this run, found 5,556 supply pins of repair buffers unconnected,
so a global connection now follows detailed placement.

``signoff run --early`` on the placed database passed lock, placement (taps),
constrained, exceptions and sdc in both modes, with the verdict SIGNOFF
PARTIAL and the note that the reset inputs are bounded by a maximum delay
alone.

5 Stage times
=============

==================  ==========
Stage               Wall time
==================  ==========
make synth          4:11
make floorplan      3:20
make place          about 24:00 (global placement 7:30, resize 3:00, detailed 3:10)
==================  ==========

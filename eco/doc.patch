diff -ru da/doc/interface.rst db/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -132,16 +132,22 @@
 0x0000    MODE                 read/write  bit 0: correction enable (1 after a register reset)
 0x0004    STATUS               read/write  bit 0: core in reset, bit 1: SPACING_ERROR (sticky).
                                            A write of any value clears SPACING_ERROR.
-0x0008    CORRECTED            read/write  sum of ``out_count`` over the output codewords, saturating
-                                           at 0xFFFFFFFF. A write of any value clears it.
-0x000C    FAILURES             read/write  number of output codewords with ``out_fail`` set, saturating
-                                           at 0xFFFFFFFF. A write of any value clears it.
+0x0008    CORRECTED            read/write  sum of ``out_count`` over the output codewords since the last
+                                           read, write or core reset, saturating at 0xFFFFFFFF. A read
+                                           returns it and restarts it. A write of any value clears it.
+0x000C    FAILURES             read/write  number of output codewords with ``out_fail`` set since the
+                                           last read, write or core reset, saturating at 0xFFFFFFFF. A
+                                           read returns it and restarts it. A write of any value clears it.
 0x0010    DECODE_INTERVAL      read/write  longest busy time of any decode stage, in core cycles, since
-                                           it was cleared. A write of any value clears it.
+                                           the last read, write or core reset. A read returns it and
+                                           restarts it. A write of any value clears it.
 ========  ===================  ==========  ============================================================
 
 Bits not listed read 0. CORRECTED and FAILURES change when the first beat of a
-codeword leaves the output port. DECODE_INTERVAL is at most 3,600 in normal
+codeword leaves the output port. A read of CORRECTED, FAILURES or
+DECODE_INTERVAL returns the value at the start of the core cycle that serves
+it, and in that cycle the register restarts from the event of that cycle
+alone, so that each event counts in exactly one read period. DECODE_INTERVAL is at most 3,600 in normal
 operation.
 
 4.3 Where each value is held
@@ -193,6 +199,15 @@
 ends                                               served normally
 Counter clear and increment in the same core       the clear wins, and the counter reads 0
 cycle
+Counter read and increment in the same core        the read returns the value without the
+cycle                                              increment, which starts the next period
+Counter read and write clear back to back          the read returns the count and restarts it,
+                                                   and the write clears what came between the
+                                                   two serve cycles
+Counter read at saturation                         the read returns 0xFFFFFFFF and the counter
+                                                   restarts
+Register reset after the core has served a         the counter has restarted, and the value the
+counter read                                       read took is lost
 Counter clear while a codeword is decoding         counts restart from 0; a codeword whose first
                                                    output beat leaves after the clear is counted
 DECODE_INTERVAL clear while a stage is busy        that stage's busy time is recorded when it ends

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -93,18 +93,23 @@
 
 ``out_fail`` and ``out_count`` hold the same value on every beat of a codeword.
 ``out_data``, ``out_fail`` and ``out_count`` are 0 in every cycle in which
-``out_valid`` is 0. The table gives the three outcomes.
+``out_valid`` is 0. The table gives the outcomes. MODE bit 0 is the value
+taken at the codeword's first beat.
 
-=====================  =================================  ==========  ===============================
-Outcome                ``out_data``                       out_fail    out_count
-=====================  =================================  ==========  ===============================
-Corrected              the kept candidate's codeword      0           symbols that differ from the
-                                                                      hard decision (0 to 32)
-Decode failure         the hard decisions                 1           0
-Correction disabled    the hard decisions                 0           0
-=====================  =================================  ==========  ===============================
-
-The decoded values are defined by the reference model and the decoding
+=====================  ==========  =================================  ==========  ===============================
+Outcome                MODE bit 0  ``out_data``                       out_fail    out_count
+=====================  ==========  =================================  ==========  ===============================
+Corrected              1           the kept candidate's codeword      0           symbols in which the kept
+                                                                                  candidate differs from the
+                                                                                  hard decisions (0 to 32)
+Corrected              0           the hard decisions                 0           as with MODE bit 0 at 1
+Decode failure         0 or 1      the hard decisions                 1           0
+=====================  ==========  =================================  ==========  ===============================
+
+With correction disabled the decoder runs exactly as with correction enabled
+and reports the same verdict and count, but the hard decisions leave
+unchanged. CORRECTED and FAILURES count every codeword in the same way in both
+modes. The decoded values are defined by the reference model and the decoding
 algorithm of the specification.
 
 4 Register port
@@ -129,7 +134,9 @@
 ========  ===================  ==========  ============================================================
 Address   Register             Access      Content
 ========  ===================  ==========  ============================================================
-0x0000    MODE                 read/write  bit 0: correction enable (1 after a register reset)
+0x0000    MODE                 read/write  bit 0: correction enable (1 after a register reset). At 0
+                                           the hard decisions are output with the decoder's verdict and
+                                           count (section 3.2)
 0x0004    STATUS               read/write  bit 0: core in reset, bit 1: SPACING_ERROR (sticky).
                                            A write of any value clears SPACING_ERROR.
 0x0008    CORRECTED            read/write  sum of ``out_count`` over the output codewords since the last
@@ -215,6 +222,17 @@
                                                    is accepted 16 or more core cycles after
                                                    ``reg_ack``. A first beat within 16 cycles of
                                                    ``reg_ack`` may take either value (order free)
+MODE write or register reset while a codeword is   the codeword keeps the value taken at its first
+in stage 1, 2 or 3                                 beat until its last output beat
+Register reset while codewords arrive              MODE is 1 from the first codeword whose first
+                                                   beat is accepted 16 or more core cycles after
+                                                   ``rst_reg_n`` rises. A first beat accepted
+                                                   while ``rst_reg_n`` is low, or within those 16
+                                                   cycles, may take either value (order free)
+Core reset while a codeword decoded with           the codeword is dropped like any other, and
+correction disabled is in flight                   MODE keeps its value
+Counter read or clear in the count cycle of a      as for any codeword: a read returns the value
+codeword decoded with correction disabled          without the increment, a clear wins
 STATUS write and a new spacing error in the same   the error wins, and SPACING_ERROR reads 1
 core cycle
 Beat in the first cycle after a core reset ends    not accepted (framing waits for a 32-cycle gap)
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -173,8 +173,9 @@
 24 + 8 = 32.
 
 On a failure the hard decisions are output with ``out_fail`` set and
-``out_count`` = 0. With correction disabled (MODE bit 0 = 0) the hard decisions
-are output with ``out_fail`` and ``out_count`` at 0, at the same latency.
+``out_count`` = 0. With correction disabled (MODE bit 0 = 0) S3 runs as with
+correction enabled and reaches the same verdict and count, but the hard
+decisions are output unchanged, at the same latency.
 
 3.8 Model checks
 ----------------
@@ -284,7 +285,8 @@
 Words       Content
 ==========  ==========================================================================
 0 to 228    beat b as received, symbol 0 at [25:0], symbol 1 at [51:26], [63:52] zero.
-            S3 rewrites the hard-decision fields [9:0] and [35:26] in place.
+            S3 rewrites the hard-decision fields [9:0] and [35:26] in place, or
+            with correction disabled the second-choice fields [19:10] and [45:36].
 229 to 236  S_1 to S_48, six per word, S_{6q+1} of word 229+q at [9:0]
 237 to 240  test positions k = 2w at [28:0] and k = 2w+1 at [60:32] of word 237+w,
             each {delta[28:19], X[18:9], position[8:0]}

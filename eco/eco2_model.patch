--- a/model/rsd_model.py
+++ b/model/rsd_model.py
@@ -364,15 +364,15 @@
 def decode(beats, correction_enabled=True, trace=False):
     """beats: 229 input words of 52 bits. Returns (output beats, fail, count[, trace])."""
     hard, second, reliability = beats_to_symbols(beats)
-    if not correction_enabled:
-        result = (symbols_to_output_beats(hard), False, 0)
-        return result + ({},) if trace else result
     synd = syndromes(hard, 49)
     positions = sort_unreliable(reliability)
     reencoded = reencode(synd, positions, hard, second)
     stage2_result = stage2(reencoded)
     output, fail, count, kept = recover(hard, second, synd, reencoded, stage2_result)
-    result = (symbols_to_output_beats(output), fail, count)
+
+    # Correction disabled delivers the hard decisions with the same verdict and count
+    delivered = output if correction_enabled else hard
+    result = (symbols_to_output_beats(delivered), fail, count)
     if trace:
         info = {"syndromes": synd, "positions": positions, "reencoded": reencoded,
                 "stage2": stage2_result, "kept": kept, "output": output}
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -7,8 +7,10 @@
 #
 # One file per bench run, named after its +test argument. Each word is
 # {1'b0, fail, count[5:0], out_data[19:0], in_data[51:0]} for one beat, with
-# the expected output of the reference model with correction enabled. A
-# codeword takes 229 words starting at word 229 * n.
+# the expected output of the reference model with correction enabled. With
+# correction disabled the model gives the hard decisions of in_data with the
+# same fail and count, which every case asserts. A codeword takes 229 words
+# starting at word 229 * n.
 
 import os
 import random
@@ -167,7 +169,8 @@
         self.errors = sum(1 for h, c in zip(hard, codeword) if h != c)
         self.positions = info["positions"]
         hard_only, fail_off, count_off = model.decode(self.beats, correction_enabled=False)
-        assert hard_only == model.symbols_to_output_beats(hard) and not fail_off and count_off == 0
+        assert hard_only == model.symbols_to_output_beats(hard)
+        assert fail_off == self.fail and count_off == self.count
         assert self.count <= 32
 
     def corrected(self):
@@ -372,13 +375,37 @@
 
 
 def mode(rng):
-    return [
+    everything = tuple(range(TEST))
+    cases = [
         make(rng, "corrected", soft=(2,), reliable=17).expect(corrected=True, count=18),
         make(rng, "correction disabled, 20 errors", soft=(1,), reliable=19).expect(corrected=True, count=20),
         make(rng, "correction disabled, failing pattern", reliable=30).expect(corrected=False),
         make(rng, "either mode", soft=(0,), reliable=14).expect(corrected=True, count=15),
         make(rng, "corrected again, failing pattern", reliable=31).expect(corrected=False),
+        make(rng, "flips at k 3 and 6 plus 23 others", soft=(3, 6), hard_test=(1,), reliable=23)
+        .expect(corrected=True, count=26, kept=0x48),
+    ]
+    cases.append(search(
+        rng, "first candidate fails its root count, second kept",
+        lambda: make(rng, "", soft=everything, reliable=24),
+        lambda case: case.corrected() and len(case.candidates) == 2 and case.kept == case.candidates[1],
+        400))
+    cases.append(search(
+        rng, "two passing vectors, both fail their root count",
+        lambda: make(rng, "", hard_test=(2,), reliable=29),
+        lambda case: case.fail and len(case.candidates) == 2, 600))
+    cases += [
+        make(rng, "no errors").expect(corrected=True, count=0, kept=0),
+        make(rng, "every test position flipped plus 24 others", soft=everything, reliable=24)
+        .expect(corrected=True, count=32, kept=0xFF),
     ]
+    cases.append(search(
+        rng, "one passing vector that fails its root count",
+        lambda: make(rng, "", reliable=30),
+        lambda case: case.fail and len(case.passing) == 1, 200))
+    cases.append(make(rng, "24 errors at t", soft=(4,), hard_test=(6,), common=(30, 47), reliable=20)
+                 .expect(corrected=True, count=24, kept=0))
+    return cases
 
 
 def core_reset(rng):

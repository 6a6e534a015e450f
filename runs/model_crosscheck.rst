.. ----------------------------------------------------------------------------
.. model_crosscheck.rst  Reference model against a plain decoder
.. ----------------------------------------------------------------------------

##########################################
Run: model cross-check
##########################################

1 Run
=====

``python3 model/crosscheck.py 10 7`` decoded ten random cases (0, 8, 20 and
24 errors, then 25 to 34 errors with 1 to 8 of them at the least reliable
positions with the right second choice). For each case every one of the 256
test vectors was decoded by the plain Berlekamp-Massey, Chien and Forney
decoder of the script. The tool's lines:

.. code-block:: text

   case  0 errors  0 flips 0: 256 vectors compared, fail 0, right 1, ok
   case  3 errors 24 flips 0:  64 vectors compared, fail 0, right 1, ok
   case  4 errors 25 flips 1: 128 vectors compared, fail 0, right 1, ok
   case  7 errors 28 flips 5:  16 vectors compared, fail 0, right 1, ok
   case  8 errors 30 flips 6:   0 vectors compared, fail 1, right 0, ok
   10 passed, 0 failed

Every encoded word had S_1 to S_49 at zero, the model's selection test agreed
with S_49 of the plainly corrected word on every vector that the plain decoder
corrected, and the kept output equalled the plain decoder's first selected
vector. Cases 8 and 9 have no test vector within t errors, and both decoders
give up.

2 The check on a bad input
==========================

A copy of the model outside the repository had the term Gamma_0 S_49 left out of
the preset-point value D. The same script then reported the fault:

.. code-block:: text

   case  1 errors  8 flips 0: 256 vectors compared, fail 1, right 0, MISMATCH
       vector 0: plain selection True, model False
       and 252 more
   1 passed, 1 failed

and exited with status 1.

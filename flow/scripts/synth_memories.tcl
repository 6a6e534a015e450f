# ----------------------------------------------------------------------------
# synth_memories.tcl  Map register arrays to word flops
# ----------------------------------------------------------------------------

# The slang front end reads every unpacked array as a memory, and the memory
# passes of synth then merge its constant-index ports into wide words, so that
# a flop of synd_q[12] comes out named synd_q[0][123]. Mapping the arrays here,
# before any port is merged, keeps one register per word under the array's
# own name.
memory_collect
memory_map
opt_clean

=====================================
r01 first synthesis
=====================================

The whole RTL at eight combiner lanes was synthesized at the SS corner with the constraints of mode
``func`` (``make synth``, commit bda3140 with the reset bypass of 8c7a475). Synthesis kept every register
under its own name and polarity.

======================== ============ ====================================================
Figure                   Value        Note
======================== ============ ====================================================
cells                    47,446       of which 15,282 registers
standard cell area       7,742 um2    by the cells' LEF sizes
macro area               47,800 um2   16 fakeram7_256x256 and 2 fakeram7_64x256
worst slack (estimate)   0 ps         synthesis' own estimate of the layout at 909 ps
======================== ============ ====================================================

The units were also synthesized one at a time during RTL design. Their counts are listed in the following
table, against the plan's estimates.

=================== ======= ========== ======
Unit                Cells   Registers  Plan
=================== ======= ========== ======
combiner            11,361  660        13,000
estimate_updater    8,771   1,575      2,200
lane_aligner        8,638   4,450      7,000
context_pipe        7,143   3,445      3,500
detector            5,892   2,025      2,500
bank_pair (all 8)   3,976   16         4,500
stream_table        1,427   456        1,000
context_sequencer   1,322   424        800
lane_input (all 8)  2,056   not kept   1,000
link and queue      2,083   not kept   3,300
=================== ======= ========== ======

The block came out about 8,000 cells above the plan's 39,000, mostly in the estimate updater, which
computes candidate estimates at cycle 8 and carries them to the decision, and in the detector's edge store
(1,536 metric flops). COMBINER_LANES stays at 8. Only 8 lanes are built in this revision, and the combiner
is not where the excess lies, so fewer lanes would halve the throughput to save a part of the smallest
excess. The placed count (r02) is therefore above the plan's 50,000, and is tracked in the README.

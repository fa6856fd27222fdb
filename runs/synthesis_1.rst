=====================================================
Synthesis run 1: first full-size netlist
=====================================================

The first synthesis with every unit written ran on the RTL of the unit
commits up to 0806459 (the sequencer followed in 495a295), through
``make synth`` and ``make synth-count`` (``tools/synth.mk``). It decided the
size of the block against the plan's unit table and gave the first outline.

1. Cells by unit
================

The counting run keeps every module, so its total lies about 3% above the
flat netlist's (31,407 against 30,440 cells). The table compares it with the
plan's first estimates.

================= ===== ======== ======== ========
Unit              Inst  Plan     Measured Change
================= ===== ======== ======== ========
tda_pixel_in      2     600      308      -49%
tda_window        2     3,000    1,217    -59%
tda_bank_port     6     5,400    3,562    -34%
tda_label_count   2     2,400    5,044    +110%
tda_event_queue   2     1,000    805      -20%
tda_sequencer     1     800      1,953    +144%
tda_divider       1     1,500    918      -39%
tda_lbp_norm      1     1,800    2,432    +35%
tda_lane          2     10,000   6,741    -33%
tda_descriptor    1     2,500    6,303    +152%
tda_desc_out      1     300      362      +21%
tda_ring          1     1,000    382      -62%
tda_status        1     2,000    1,304    -35%
Units total             32,300   31,331   -3%
================= ===== ======== ======== ========

The flat netlist held 30,440 cells and 7,233 registers. With the plan's 10%
for the clock tree, repair and hold buffers that would be about 33,500 placed
cells, against the specification's estimate of 34,000.

2. Where the units differ
=========================

The label counts are twice the estimate: sixteen 20-bit saturating counts a
view with a merge adder that reads two of them through 16-way multiplexers.
The sequencer holds two merge buffers of two 96-bit words a view (384 of its
550 registers), which keep read data and write data of the bank ports apart.
The descriptor unit holds the 59-byte fraction buffer, the latched lane sums
and a 26 x 26 bit multiplier for the features. The lanes and windows came in
under the estimate. No function was cut or added to move the total.

3. Equivalence and constraints
==============================

The equivalence check proved the flat netlist equal to the RTL in about 18 s (exit 0), and
failed, as it should, on a copy with one nand2 swapped for a nor2. The early
sign-off check on the netlist passed lock, sdc (23 items), constrained (19)
and exceptions (3) in both modes.

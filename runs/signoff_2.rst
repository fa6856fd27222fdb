=====================================================
Sign-off run 2: clean layout, one testbench miss
=====================================================

The second whole sign-off ran on a layout of the netlist synthesized from the
RTL of commit 7139cdd (30,688 cells in the synthesized netlist). It carried
the two fixes of run 1 and new global routing shares, and was run with
``--record``, which wrote the first row of ``runs/signoff.csv``. The run took
26 minutes on 8 cores. Every layout, timing and deck check passed, and only
the mutant check failed.

1. Changes since run 1
======================

The flow changed in three places.

* The wire estimates of every flow step follow the kit's max extraction
  rules, which sign-off uses at the slow corner, in place of the platform's
  wire values. The clock tree is therefore balanced on the wires that
  sign-off extracts.
* The clock tree and global routing hooks lift the case analysis on
  ``scan_en``, repair the scan enable tree with a 20% slew margin, and read
  the constraints again.
* The shares of the tracks held back in global routing became 0.15, 0.20,
  0.10 and 0.10 on met1 to met4. With the new estimates the placement moved,
  and 0.25, 0.25, 0.15 and 0.10 left one track of overflow in the rear banks'
  channel, and 0.20 on met1 one track at the bottom edge of ``front_line0``.
  The layers are used to 7 to 15% and the detailed routes had been clean, so
  less capacity is held back.

2. Results
==========

The sign-off report ended with the lines below.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 446 s
   PASS  slack        45 of 45 items passed, 449 s
   PASS  clocks       16 of 16 items passed, 623 s
   PASS  routing      6 of 6 items passed, 655 s
   PASS  lvs          11 of 11 items passed, 857 s
   FAIL  mutants      1 of 2 items passed, 870 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1554 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tda (not signed off): 28 passed; failed: mutants

Sign-off's slack at each mode and corner is given below, in ns.

========= ============== ========= ========
Mode      Corner         Setup     Hold
========= ============== ========= ========
func      ss_100C_1v60   1.761     0.419
func      tt_025C_1v80   3.484     0.186
func      ff_n40C_1v95   4.172     0.105
shift     ss_100C_1v60   8.589     0.467
shift     tt_025C_1v80   10.488    0.186
shift     ff_n40C_1v95   11.394    0.105
========= ============== ========= ========

The mean clock arrival at the registers is given below, in ns. The skew over
all clocks and corners was 0.145 ns and the skew at port registers 0.073 ns.

========== ============ ============ ============
Clock      ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
========== ============ ============ ============
clk        3.577        2.011        1.355
ring_clk   1.184        0.672        0.458
========== ============ ============ ============

The layout had 44,739 placed cells with 489,647 um2 of cell area, no global
routing overflow, no router violation and no DRC marker. The static drop was
0.09% at 125 mW.

3. Diagnosis
============

Five mutants survived: a bit of the window's left column, a bit of a label
count, the descriptor clock gate's scan enable, a bank's read enable and the
first stage of the clk reset synchronizer. They lie in the RTL and its
testbench, not in the layout, so the item stands in ``signoff/pending`` with
its figure until the testbench gains the cases.

The reset simulation of the routed netlist found ``scan_out[0]`` and
``scan_out[6]`` unknown after reset in functional mode, because those chains
ended on registers whose data is unknown until they are first written. Sign-off
run 3 records the two layouts that followed.

4. Not checked
==============

The SRAM inputs were again outside the antenna check, density rules were not
run, and the SRAM paths are estimates on a typical view.

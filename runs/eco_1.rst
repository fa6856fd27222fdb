=====================================================
ECO 1: LBP fractions rounded to nearest
=====================================================

ECO 1 (revision ``tda_eco1``) makes each LBP fraction the nearest integer to
256 x bin / N, limited to 255, in the output stage of ``tda_lbp_norm``. The
RTL change is ``eco/tda_eco1/10-rtl.patch``. It was synthesized in the
patched copy and put onto the routed base database
(``build/flow_work/results/sky130hd/tda/base/5_route.odb``, the base of
commit d4fbbee) by ``flow/eco.tcl`` through ``make eco-layout``.

1. Change at gate level
=======================

The script compares the new netlist with the database by the values that
both give on the same random words at their registers, ports and macro
outputs. Exactly eight endpoints differ, the D pins of
``u_descriptor.u_lbp_norm.fraction[0]`` to ``fraction[7]``. No register is
added or removed. The cone behind them was copied from the new netlist down
to nets that the database already carries, and a net was reused only where
the two were proved equal over every value of their leaves (14 leaves at
most). The old one-step correction (r0 >= N), its incrementer and the limit
became dead and were swept.

.. code-block:: text

   Endpoints whose function changed: 8
   Registers added: 0, removed: 0
   Cells after routing    added  142, removed   68, resized    0, moved    0
   Nets rerouted: 243
   Router violations: 0

The 142 new cells (18 of them full adders) form 3N, compare 2 r0 with N
and with 3N, add the two flags to q0 and limit the sum at 255. Two of them
are buffers that the repair of the new nets added.
The 68 removed cells are the old output logic, two of its repair buffers and
two cells that the layout's repair had remapped. Every cell of the start was
locked during legalization, so no existing cell moved.

The first attempt matched nets by their random words alone. Two parts of the
old comparator agreed with parts of the new one on all 512 words but differ
near ties, and the equivalence check found the netlist NOT-EQUIVALENT
(``desc_data[0]``, suspect ``_30163_``, net ``_05050_``). Matches are since
taken only where they are proved. The first routed revision then failed
sign-off's slew limit on four pins of new cells (``eco1_cell_93/Y``,
0.610 ns against 0.5 ns at ss): the synthesized sizes take no wire into
account. ``repair_design`` now runs on the nets that the edit made or
loaded, with every cell of the start held, and added the two buffers.

2. Results
==========

The table below compares the base with the revision. The sign-off figures
come from ``signoff run signoff/tda.toml --only slack,electrical`` on the
base and ``signoff run signoff/tda_eco1.toml --only
slack,electrical,frozen,goals`` on the revision, both with four jobs.

============================== ============ ============
Figure                         Base         ECO 1
============================== ============ ============
Setup slack, func, ss (ns)     1.984        1.759
Hold slack, func, ff (ns)      0.098        0.098
Setup slack, shift, ss (ns)    8.537        8.537
Cells added                    \-           142
Cells removed                  \-           68
Cells resized                  \-           0
Cells moved                    \-           0
Nets rerouted (sign-off)       \-           331
============================== ============ ============

Sign-off's checks ended as below on the revision. The goals check reported
errors only because its bench and outline figures come from checks that
were not run.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 165 s
   PASS  electrical   19 of 19 items passed, 192 s
   PASS  slack        45 of 45 items passed, 192 s
   figures: period_ns=12.5 setup_slack_ns=1.7589 hold_slack_ns=0.098337

The new logic sets the worst func path at ss, from
``u_descriptor.u_lbp_norm.s5_count[1]`` through 25 new cells to
``fraction[4]`` (1.759 ns). In the base the worst one ran between two bank
write registers (``u_front_port_p90.write_word[1]`` to ``write_word[14]``,
1.984 ns). The script's own report read 1.983 ns before the edit on
sign-off's parasitics of the base, and 1.440 ns after it on its own
extraction.

The project's own checks on the revision passed: the chain trace (7,233
flops on eight chains, as listed), the check that the ten SRAMs and the
2,446 grid shapes on met4 and met5 are unchanged (and its test, which moves
one SRAM by one site and sees the check fail), the scan shift simulation
(``SCAN SHIFT PASS: 8 chains, 7233 flops``) and the four-state reset
simulation (``XCHECK PASS: rtl PASS, synth PASS, routed PASS``). The
equivalence check of ``final.v`` against the patched RTL ended
``EQUIVALENT (exit 0)`` with ``scan_en`` held at 0, and sign-off's own
comparison with the resynthesized netlist (``--only equiv``) passed 6 of 6
items in 27 s.

3. Whole sign-off
=================

The whole sign-off of the revision then ran once (``signoff run
signoff/tda_eco1.toml -j 7``). Every check of the layout passed, among them
DRC, LVS, antennas, the grid and its drop, crossings, the netlist bench
(gatesim), coverage and the frozen check. The bench and mutant builds were
killed for lack of memory, because a second sign-off ran beside it, and a
run of ``--only bench,mutants`` with two jobs then passed both (bench 14 of
14, mutants 29 of 30 and 19 of 20 in control logic, survivors 12 and 100 as
on the base). The goals lacked the bench figures in the first run, and the
record check failed because ``runs/signoff.csv`` held no row for the
revision yet.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tda_eco1
   figures: synth_cells=30592 cell_area_um2=4.8947e+05 power_mw=125.89
     setup_slack_ns=1.7589 hold_slack_ns=0.098337
   SIGNOFF FAIL tda_eco1 (not signed off): 27 passed; failed: bench,
     mutants, goals, record

The drop is unchanged by the edit, as below.

============================== ============ ============
Figure (whole sign-off)        Base, run 8  ECO 1
============================== ============ ============
Setup slack, func, ss (ns)     1.984        1.759
Hold slack, func, ff (ns)      0.098        0.098
Static drop, VSS               0.436%       0.436%
Power, typical (mW)            125.88       125.89
Routed cells                   44,774       44,848
============================== ============ ============

4. Not checked
==============

The script's own before and after slacks come from one session that holds
all three corners, and differ from sign-off's, which times one corner at a
time.

Neither ECO adds or removes a register, so the script's path for new flops
(scan flop, nearest clock leaf net, chain link) and for removed ones ran
only on a throwaway variant of the RTL outside the project, with one flop
added and one removed. There the chain trace, the scan shift simulation and
the equivalence check passed. The endpoints are found by random words, so a
change that none of them shows would be missed, and the equivalence check
of the patched netlist is what rules that out.

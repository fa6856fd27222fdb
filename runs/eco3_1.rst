=====================================================
ECO 3 run 1: SATURATED on spare cells, metal only
=====================================================

ECO 3 (revision ``tda_100_eco3``) adds the read-only ring register SATURATED
at 0x04 and makes VERSION read 0x0101. The RTL change is
``eco/tda_100_eco3/10-rtl.patch``. It was put onto revision B's routed
database (``5_route.odb`` of the grade's copy, commit 28c2602) by
``flow/eco_metal.tcl`` through ``make eco-layout-tda_100_eco3``, binding the
change to spare cells. This was the project's first run of the path that
joins new flops to a clock leaf, the core reset and the scan chains on a
metal-only change.

1. Change at gate level
=======================

The change is written by hand in ``flow/eco3_table.tcl`` as gates of the
spare types, and is not derived from a resynthesized netlist. The copy of
resynthesized cones that ECO 1 and ECO 2 used would have copied the whole
read multiplexer behind ``ring_out_data[0]`` (its cone has more than the 14
leaves that a net match may be proved over), and it makes new cells of any
type, where a metal-only change has 15 types a cluster. The table reads
database nets that are found by their function over named registers and
proved equal over every value of their leaves: the snapshot strobe of
``tda_status`` (38 buffered copies), the ring's byte-2 read condition, the
decode of address 0x03 and two counter-read decodes that together select
0x04. The proof of the whole edit is the equivalence check of the routed
netlist with the patched RTL.

The table holds 20 gates and 4 flops. The flag OR of header bits 24 and 25
is formed beside ``u_descriptor.pair_saturated`` (cluster 02) and sent on by
a spare ``buf_8``. The front view's flags and ring bit 0 take the spares of
cluster 01, beside the status snapshot registers, and the rear view's flags,
ring bit 1 and the 0x04 decode those of cluster 00, beside the ring's
registers. Both clusters hold too few NAND and NOR cells, so an ``o22ai``
with A2 and B2 left on the tie serves as a NAND, and an ``fa_1`` with its
carry input left on the tie as an AND.

.. code-block:: text

   Spares used by type: nand2_1 4 buf_8 6 sdfrtp_1 4 mux2_1 2 inv_1 4 o21ai_0 2
                        nor2_1 2 o22ai_1 2 a21oi_1 2 fa_1 1
   Cells added 0, removed 0, resized 0, moved 0
   Nets rerouted: 64
   Antenna violations: 0
   Router violations: 0

Only the 4 spare flops of clusters 00 and 01 lie within 40 um of a clk leaf
whose path to the port has no clock gate (18 of the 64 spare flops do, the
rest of them far from the status logic). Each joined the nearest such leaf
(``clknet_leaf_8_clk``, ``_9_clk`` and ``_38_clk``, branches of 3.2 to
19.6 um, 10 buffers and inverters to ``clk``). The 174 data and scan inputs
of the registers on those leaves had 0.197 ns of hold at ff before and
0.195 ns after, in both modes. Reset and scan enable were taken from the
nearest ``u_status.snapshot_data`` registers.

Chains 0 and 1 held 1,022 flops and chains 2 to 6 held 1,021, so the four
flops went to four of chains 2 to 6, which gives 1,022 on six chains and
1,021 on chain 6. Chains 2 to 6 come no nearer than about 110 um to
``tda_status``, so three of the four flops take links that need 575 to
778 um of new wire, and the fourth one of 230 um. No spare delay cell was needed for hold in shift mode.

2. Results
==========

The table below gives the worst slack of the whole block before and after
the edit, from the script's own extraction at each corner.

====== ============== =============== =============== ============== ==============
Mode   Corner         Setup before    Setup after     Hold before    Hold after
====== ============== =============== =============== ============== ==============
func   ss_100C_1v60   0.302           0.302           0.453          0.452
func   tt_025C_1v80   1.519           1.517           0.187          0.189
func   ff_n40C_1v95   1.985           1.986           0.097          0.096
shift  ss_100C_1v60   5.927           5.681           0.453          0.452
shift  tt_025C_1v80   7.956           7.813           0.187          0.189
shift  ff_n40C_1v95   8.949           8.834           0.097          0.096
====== ============== =============== =============== ============== ==============

The routed netlist was proved equal to the patched RTL (``make
eco-equivalence-tda_100_eco3``, EQUIVALENT, exit 0, in 52 s). The chain
trace found 7,237 flops on 8 chains as listed, the scan shift simulation
passed on all 8 chains, the four-state reset simulation passed on the RTL
and both netlists, SRAM placement and the grid's straps were unchanged, and
the script's stop test passed its ten cases (``make
eco-checks-tda_100_eco3``). The mask compare of this revision, which is not
yet in the project, was run from the working tree and found every layer
below mcon, met5, via4 and the grid's shapes on met1 to met4 and via1 to
via4 unchanged (222 s).

Sign-off's checks ended as below (``signoff run signoff/tda_100_eco3.toml
--only slack,electrical,frozen``).

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 333 s
           note: clock_tree: frozen.except allows 4 changes
   FAIL  electrical   17 of 19 items passed, 368 s
           fail slew/func/ss_100C_1v60: 8 pins over; worst
             u_sequencer.g_view[0].count_latched[16]$_DFFE_PP0P_/SCD 0.8002 ns (at most 0.5),
             spare_01_01/Q 0.8001 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 8 pins over (the same pins)
   PASS  slack        45 of 45 items passed, 368 s
   figures: period_ns=10 setup_slack_ns=0.31622 hold_slack_ns=0.083541

3. Misses and open items
========================

Two scan nets break the 0.5 ns slew limit at ss, and the script and
sign-off's electrical check fail on them. The 8 pins that sign-off lists are
those of these two nets. The miss stands in ``signoff/pending``.

* ``eco3_front_saturated``, the scan output of ``u_status.saturated[0]``
  (``spare_01_01``) to ``u_sequencer.g_view[0].count_latched[16]`` 309 um
  away, 0.80 ns. Three new flops need a far scan hop, and clusters 00 and 01
  hold only two ``buf_8``. A delay cell or other spare drives no better than
  the flop itself.
* ``u_sequencer.g_view[0].count_latched[12]``, the scan input of that flop,
  0.63 ns on its own loads too. The nearest free ``buf_8`` lies 120 um from
  the driver. With a reach of 90 um, three nets failed instead of two, and a
  choice of chain links that favours links with a buffer near their first
  flop found none within a quarter more wire, so the runs were stopped.

Both nets carry data only in shift mode. Two ways out are open: a second
``buf_8`` in each status cluster in a later revision, or a move of one
status-area flop from chain 0 or 1 into a chain of 1,021 before the change,
so that the new flops can join chains that pass ``tda_status``. Neither is
allowed on revision B as it stands.

The whole sign-off of the revision, its bench runs for SATURATED and VERSION,
DRC, LVS and the antenna check of sign-off were not run here.

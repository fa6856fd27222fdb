=====================================================
ECO 3 run 2: front flags on cluster 07
=====================================================

Run 1 of ECO 3 left two scan hops of the new flops over the specification's
0.5 ns slew limit at ss. This run moves the front view's two flags and their
four gates to spare cluster 07 and teaches ``flow/eco_metal.tcl`` to buffer
far loads on existing nets and on spare buffers' own nets. The result was
judged on the script's outputs in a scratch folder, not in the revision's
build folder.

1. Cause
========

Every new flop must sit within 40 um of an ungated clk leaf, and only 18
of the 64 spare flops do. Near ``tda_status`` these are the four of
clusters 00 and 01, 97 um apart, which hold one ``buf_8`` each. Chains 0
and 1 hold 1,022 flops and chains 2 to 6 hold 1,021, so the four flops go
to four different chains among 2 to 6. Only chain 5 passes within about
120 um of cluster 00, and every other link lies 280 um or more away, so
three flops need a strong driver for their scan output within about 120 um
(the distance that an ``sdfrtp_1`` or a ``dlygate4sd3_1`` drives at ss
within the limit). Only two ``buf_8`` lie that near, and the third hop was
the one at 0.80 ns.

Two of the candidate fixes were rejected on this count and not run.
Repeaters from clusters on the way do not help, because the next cluster
beyond the pair (31) lies 230 um from cluster 00, twice what a delay cell
or a flop can drive. An inverter pair is no spare buffer or delay cell, and
an ``inv_1`` drives about as far as the flop. Choosing chain links by the
distance to the nearest free buffer does not help either, since the output
hop needs a buffer beside the new flop itself. A search over all links of
chains 2 to 6 for the four flops, with 120 um allowed to a flop or delay
cell and 600 um to a ``buf_8``, found no output path that avoids
``spare_00_12`` or ``spare_01_12`` except that of ``spare_00_01`` on
chain 5.

2. Fix
======

The front flags (``u_status.saturated[0]`` and ``snapshot_data[192]``) and
their NAND, inverter, AOI and mux take cluster 07 (table place
``front_flags``), 230 um east of the status registers. Its two flops lie
3.6 um from ``clknet_leaf_79_clk`` and ``clknet_leaf_81_clk``, whose paths
to ``clk`` hold 11 buffers and inverters and no gate, and beside links of
chains 2 and 3 with 12 and 119 um of hops in all. The rear flags stay on
cluster 00, on chains 5 and 4 as in run 1, so cluster 00's and 01's buffers
are free for the rear copy's scan output and for a functional net. Chain 6
keeps 1,021 flops and the others reach 1,022.

The functional nets that now cross 500 to 650 um are paths of clk at 10 ns,
and each takes a spare ``buf_8``. The new flops' D pins keep 4.94 to
5.44 ns of setup slack at ss, and the ring's output bits 0 and 1 keep 5.81
and 5.70 ns.

.. code-block:: text

   Net _01914_ reaches 657 um: 2 loads driven on by buf_8 spare_01_12, 22 um from the driver
   Net eco3_front_copy reaches 614 um: 1 loads driven on by buf_8 spare_07_12, 13 um from the driver
   Net u_status.event_seen\[3\] reaches 519 um: 1 loads driven on by buf_8 spare_31_12, 109 um from the driver
   Net eco3_header_drive reaches 916 um: 1 loads driven on by buf_8 spare_21_12, 433 um from the driver

Three changes of the script serve this. A table pin on an existing net
(``take_snapshot`` and ``front_described`` here) is now held to the same
120 um as a new net, and when it lies further out it takes the copy of
that function whose driver has a free buffer within reach. A net driven by
a spare ``buf_8`` may reach 600 um (``ECO_BUFFER_SPAN``), and its loads
beyond that take a second buffer on the way. A new flop far from the named
registers takes the nearest reset net that comes from the same source with
the same polarity (``rst_n`` through the reset tree), so the front flags
take ``net22606`` and ``net22451`` beside cluster 07. The script's own
electrical check now covers every pin of a new or rewired net in both
modes, where run 1 looked only at the spare cells' pins and at func mode.

3. Results
==========

The table below compares the two runs. Timing comes from the script's own
extraction at each corner, and the slew is the worst pin of a new or
rewired net at ss.

=============================== ============== ==============
Figure                          Run 1          Run 2
=============================== ============== ==============
Setup, func, ss                 0.302 ns       0.302 ns
Hold, func, ff                  0.096 ns       0.096 ns
Setup, shift, ss                5.681 ns       5.697 ns
Hold, shift, ff                 0.096 ns       0.096 ns
Worst slew, both modes, ss      0.800 ns       0.436 ns
Pins over 0.5 ns, ss            8              0
Hold of joined leaves, ff       0.195 ns       0.173 ns
Spare buf_8 used                6              7
Nets rerouted                   64             66
Cells added, removed, resized,  0              0
moved
=============================== ============== ==============

The worst slew is now on ``_02149_``, the VERSION decode, at
``spare_01_07/B1``, the same net as in run 1. The joined leaves' 198 data
and scan inputs had 0.177 ns of hold at ff before the edit and 0.173 ns
after.

Against the scratch outputs, the netlist was proved equal to the patched
RTL (the equivalence tool in the patched copy, equivalent, exit 0). The chain trace
found 7,237 flops on 8 chains as listed, the scan shift simulation passed
on all 8 chains, the four-state reset simulation passed on the RTL and both
netlists, SRAM placement and the grid's straps were unchanged, the stop
test of the script passed its ten cases, and the mask compare passed on
every layer below mcon, on met5 and via4 and on the grid's shapes (184 s).
A second run of the committed script gave the same report, netlist and DEF.

Sign-off's checks on a scratch copy of the configuration that points at
these outputs:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 347 s
           note: clock_tree: frozen.except allows 4 changes
   FAIL  electrical   19 of 20 items passed, 421 s
           fail pending/*: nothing fails under the pending row tda_100_eco3:electrical: remove the row
   PASS  slack        45 of 45 items passed, 421 s
   figures: period_ns=10 setup_slack_ns=0.31635 hold_slack_ns=0.083541

Every slew, capacitance and fanout item passed in both modes, and the one
failing item is sign-off's demand that the pending row go, which is removed
with this record. The electrical check was not run again after the removal.

4. Open items
=============

The front flags now sit 230 um east of ``tda_status`` rather than beside
it, which the plan's description of the change does not foresee. Their
paths have the slack shown above, but the plan's text on where the flags
sit needs the same review as any other change of the architecture.
``net10748`` (a copy of ``u_descriptor.lbp_saturated``) still carries a
load 244 um away for which no buffer lay within reach, and
``u_status.event_seen[9]`` and ``_02149_`` one at 123 and 120 um, as in
run 1. All three stay within the limit.

After this change the free ``buf_8`` nearest the status logic are those of
clusters 23 and 27, so a second change there would meet the same count. A
later revision's spare plan would remove the cause with a second ``buf_8``
in each cluster near the ring and status logic, or with spare flops on the
ungated leaves beside ``tda_status``.

This record's figures come from the scratch outputs. The revision's own
build folder was not rebuilt here, and the whole sign-off of the revision,
its bench runs for SATURATED and VERSION, DRC, LVS and sign-off's antenna
check were not run.

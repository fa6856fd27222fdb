=====================================================
Layout cells: what the flow adds to the netlist
=====================================================

The routed base of sign-off run 7 had 43,817 cells against 30,688 from
synthesis (+43%), where the specification expected about 10%. The cells of
each routed layout were sorted by the step that added them, with
``scripts/added_cells.py``: instance names tell the steps apart, buffers
already in the placed DEF belong to placement, and the chain of buffers in
front of a cell's input is followed back to its root net to find the scan
enable and reset trees. Area is from the cells' LEF and power from the
sign-off's instance table of the workload run.

1. Hold buffers on chain links between clock branches
=====================================================

Of the 83 hold buffers in run 7, 61 fed a scan flop's SCD pin, so they served
shift mode alone. Every one of these sat on a chain link whose two flops hung
on different clock branches, one below a view's or the descriptor's clock
gate and one on the free tree (60 of 61; the last sat behind the ring's
``scan_in`` port). The chains had been stitched along one curve through all
clk flops, which crossed between gated and free branches at hundreds of
links, and the skew between those branches needed a hold buffer at some of
them. This is a defect of the stitching, and it was fixed at its cause:
``flow/scan_stitch.tcl`` now keeps the flops of each clock branch together on
the curve (commit d4fbbee).

=============================== ============= ==============
Figure                          Run 7         Run 8
=============================== ============= ==============
Hold buffers, shift mode (SCD)  61            1
Hold buffers, function          21            50
Chain wire, clk chains          123,500 um    145,200 um
Setup slack, func, ss           1.651 ns      1.984 ns
Hold slack, func, ff            0.098 ns      0.098 ns
Routed cells                    43,817        44,774
=============================== ============= ==============

The chains are 22 mm longer, since each branch's group starts where the
previous one ends, and their wires took no further repair. The rest of the
change in cell count comes from the repair after the tree, which rebuilt
more cones of logic on the new placement (4,812 cells in place of 3,385
synthesized ones, against 2,477 in run 7), and the two layouts are otherwise
alike. The ECO room was measured again on the new base: each of the three
sites still holds 150 cells within 50 um without moving a cell.

2. Cells by step
================

The table below gives the routed base of sign-off run 8 (layout of commit
d4fbbee). The power share is of the block's 125.9 mW, SRAMs included.

.. code-block:: text

   Class                                              Cells     Area um2  Power %
   synthesized logic (scan flops swapped in)          27303       377612    16.28
   placement buffering (slew, load, fanout, gain)      8254        47906     2.55
   setup repair, restructured logic                    4812        27640     0.09
   setup repair buffers                                1478         8514     0.45
   scan enable tree                                     972         6655     0.00
   clock tree buffers                                   823        12980     9.83
   slew, load and fanout repair                         793         5749     0.27
   port buffers                                         101          604     0.08
   antenna diodes                                        84          210     0.00
   antenna repair buffers                                59          403     0.01
   hold, function                                        50          223     0.02
   tie cells                                             36          135     0.00
   scan output gates                                      8           63     0.00
   hold, scan data                                        1            9     0.00
   all logic cells                                    44774       488704
   synthesized netlist                                30688

No cell of the reset trees was found apart: the reset nets' buffers sit in
the placement class, because the placer buffered them. No hold buffer sits
on a path that is constant or false in its mode, since both modes' hold
buffers end on a data or scan pin that the mode times.

3. Why the rest are needed
==========================

Placement buffering is the largest class. The placer is timing driven, and
it keeps the buffers and sizes that its repair passes add during placement,
for the 0.5 ns slew limit at the slow corner and for gain. The block's
outline is fixed by the specification's 44% starting utilization of a large
L (8.2 mm2), so nets are long, and a small driver reaches 0.5 ns over a few
hundred microns at ss.

To see whether the placer's buffers are needed, the placement ran once with
``GPL_KEEP_OVERFLOW = 0``, so that it keeps none of them (folder
``exp_keep0``, through the tree and its repair):

=============================== =============== =================
Figure                          Run 7 base      Placer keeps none
=============================== =============== =================
Buffers kept by the placer      11,963          188
Slew buffers at placement's end 1,001           6,428
Rebuffer cells after the tree   11,086          5,488
Cells after the tree            43,534          41,841
Setup slack after the tree,     1.587 ns        0.923 ns
func, ss
=============================== =============== =================

The buffers then come later, from the slew repair at the end of placement
and from setup repair, and the layout ends 1,693 cells (3.9%) smaller but
0.66 ns slower. The base keeps the placer's buffers. The scan enable tree
holds 972 buffers because ``scan_en`` reaches 7,233 scan flops and three
clock gates and must meet the slew limit, which sign-off checks on every
net, constant or not. The clock trees, the port buffers, the antenna cells,
the tie cells and the eight scan output gates are each needed by their own
rule.

The specification's size section now gives these figures in place of the
10% it assumed.

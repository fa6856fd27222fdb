=====================================================
Placement run 1: the L floorplan at 12.5 ns
=====================================================

The first placement on the designed floorplan ran ``make flow-place`` on the
netlist of synthesis run 1 (30,440 cells) with the hooks of commit 75d8dd8.
It decided the outline, the macro arrangement and the placement density.

1. Outline
==========

The floorplan script sized the outline from the netlist by the 44% rule over
the L-shaped core.

============================== ===============================
Item                           Value
============================== ===============================
Die                            2865.80 x 2866.88 um
Notch                          1146.32 x 1147.84 um
L core                         6,780,168 um2
Cells (scan flops), taps       392,689 and 69,983 um2
Macros                         2,520,324 um2
Utilization, sized             44.00%
Utilization, placed            45.36%
============================== ===============================

The placed figure is higher because placement adds port, fanout and repair
buffers. The rear column of macros needs a height of at least 2733.7 um, so
the square outline has little room to shrink.

2. Timing
=========

The placed timing at ss_100C_1v60 with 5% derate and 0.35 ns uncertainty,
estimated wires and ideal clocks, had no failing endpoint.

.. code-block:: text

   WNS (setup)                   0.000 ns
   TNS (setup)                   0.000 ns
   Worst slack (setup)           0.185 ns
   Worst slack (hold)            0.151 ns
   u_front_port_lbp -> u_front_port_lbp     17 paths   0.185 ns
   u_descriptor -> u_descriptor            118 paths   0.615 ns

The worst path is the bank update loop (forwarding match to the write
register), about 5.6 ns of it in the 16-bit saturating adder. No path needed
an RTL change to reach the 5% bound of -0.63 ns.

3. Density
==========

Five densities were placed once each to see how far logic strays from the
macro pins it serves: 0.30 spread the update loops away from the banks and
missed by 3.6 ns, and 0.90 overflowed the trial global route. 0.60, the
densest setting that stayed under full routing use, was kept. The slack of
single runs moved by about 0.5 ns between them, so slack did not choose it.

.. ==========================================================================
.. r03-place-9taps.rst -- first placement and clock tree, 9 taps
.. ==========================================================================

R03 First placement, 9 taps
===========================

.. image:: r03-place-9taps.png
   :width: 480

The full RTL at NUM_TAPS = 9 was taken through the floorplan, scan
replacement, global and detailed placement and the clock tree. Timing is at
ss_100C_1v60 with 5% OCV, 10% on the SRAM's typical-only view, the
uncertainties of the specification, scan flip-flops and the 54 clock gates,
and wires estimated from placement.

A first placement from a synthesis aimed at the sign-off period missed the
ACS recursion by 0.13 ns. The path ran through a ripple of six full adders in
the candidate sum. Synthesis was then aimed 5% beyond the sign-off derate,
which gave the figures below. The worst slack by stage is listed in the
following table.

=============================  ===============  ================
Path                           Placed (ideal)   After the tree
=============================  ===============  ================
ch_clk setup, worst            +0.74 ns         +0.55 ns
sys_clk setup, worst           +5.78 ns         +5.66 ns
ACS recursion                  +0.97 ns         +0.67 ns
Branch metric into ACS                          +0.59 ns
LMS product stage                               +0.61 ns
FIR stages                     +1.14 ns         +0.84 ns
Hold at ff_n40C_1v95                            +0.15 ns
=============================  ===============  ================

After the tree the worst ch_clk endpoint was scan_out[5], whose 10 ns budget
is applied in mode func as well so that no output is untimed. The ch_clk tree
had a latency of 2.3 to 2.4 ns and a skew of 99 ps. Utilization after
placement was 45.3% on a die of 1592.52 um x 2067.20 um. The placed netlist
was proved equal to the RTL with scan_en held at 0, and the early sign-off on
the placed DEF passed.

One route of this database gave no router or antenna violation and 1.61 m of
signal wire. It was not signed off, because the RTL and NUM_TAPS changed after
it. The LMS product stage and the ACS compare both end in ripple chains of
seven to eight full adders (0.9 ns each at ss), and they are the paths to
watch at 13 taps.

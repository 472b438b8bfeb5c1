.. ==========================================================================
.. integration.rst -- Clarence-RDC chip integration notes
.. ==========================================================================

====================================
Clarence-RDC chip integration notes
====================================

1 Design
========

``clarence_rdc`` is delivered as one hard block in sky130hd, 1618.28 um wide
and 2102.56 um high, with six sky130_sram_1kbyte_1rw1r_32x256_8 macros inside.
Signals are routed on met1 to met4, and the supply grid uses met4 and met5.
The ports, packets, registers and reset behaviour are specified in the
interface document (Clarence-RDC interface, ports and registers).

Chip integration receives six builds of the block, which together form
Release 1.3 (release run R22). The frozen design is built and signed off on
the kit as released. The ECO is built on the late kit update, which bans 14
cells and raises met1 to met3 capacitance by 12%, and is signed off with the
same limits. Both have the outline above, and their layouts and figures are
those of Release 1.0's release run R11: R19 rebuilt their final DEFs equal
byte for byte to those built again from Release 1.0's tree, and R22 rebuilt
them equal to R19's. The ECO moves no
macro, pin or grid shape, so the outline, pins and supply straps of sections
2 and 3 hold for both builds. Their netlist, timing and parasitics differ,
and every figure below names the run it belongs to.

The third build, the compact derivative, is laid out natively on the late kit
update in a smaller outline, 1288.92 um wide and 1675.52 um high, with the
same function, ports, clocks and budgets. Section 11 gives its outline, pins,
grid, clock latency, ECC slack, power and views, from its sign-off run R13,
whose layout R19 rebuilt byte for byte and signed off. The fourth and fifth
builds share that outline (section 12): the spare base, Release 1.3's RTL
with spare cells (R17), and revision 2 of the register map, made on the spare
base's layout in metal alone (R18). The sixth build, the fast speed grade,
has the same outline, pins and function at ch_clk 85 MHz (section 13, R21).
The following table gives the build that a chip takes from Release 1.3.

=========================================  ==================  ========================
Chip                                       Build               Views
=========================================  ==================  ========================
on the kit as released                     frozen design       ``make views``
new, on the late kit update                compact derivative  ``make compact-views``
new, late update, later change in metal    spare base          ``make spare-views``
on the spare base's base layers, rev. 2    revision 2          ``make rev2-views``
Release 1.0's outline, late kit update     ECO                 ``make eco-views``
late kit update, 170 Mb/s (section 13.1)   fast speed grade    ``make fast-views``
=========================================  ==================  ========================

All six builds ended SIGNOFF PASS with the release bars in R22.

Release 1.3's builds carry the two RTL defects that section 8 of the design
review findings describes. Their LMS update can let the equalizer slide by
one sample and lose lock at the 22 dB working level, and a ch reset can
change the FIFO's write input between ch_clk edges and deliver a stale or
mixed word. The block's RTL (NUM_TAPS = 13) holds the mends of both. Taps at
equal distance from the main tap share one LMS step, and the FIFO's write
valid is a register under the FIFO write side's own reset. The six builds of
the mended RTL keep the outlines, pins and supply grids of sections 2, 3, 11
and 13, and were laid out again and signed off in run R24. Their latency, port
timing, power and view figures are given in that run's record. The figures in
the sections below are those of Release 1.3's builds, and the next release
will carry the builds of the mended RTL with their own. Chips should take the
builds of the mended RTL once that release delivers them.

2 Pins
======

Every signal pin lies on the die edge. The west and east pins are met3
rectangles of 0.8 um by 0.3 um on the 0.68 um met3 track grid, spaced about
2.72 um apart. The north and south pins are met2 rectangles of 0.28 um by
0.8 um on the 0.46 um met2 track grid. They are spread over the channel between
the two macro columns, and each ecc_s pin stands directly below the ecc_n pin
of the same bit.

The pins are listed by bus in the following table. The position is the pin
centre along its edge, y on the west and east edges and x on the north and
south edges, in um from the block's lower left corner. Buses run from their
highest bit at the low end of the range to bit 0 at the high end.

======  =====  ==================  =====  =====================
Side    Layer  Pins                Count  Position (um)
======  =====  ==================  =====  =====================
west    met3   scan_mode           1      1003.34
west    met3   scan_en             1      1006.06
west    met3   scan_in[7:0]        8      1008.78 to 1027.82
west    met3   scan_out[7:0]       8      1030.54 to 1049.58
west    met3   ch_rst_n            1      1052.30
west    met3   adc_data0[7:0]      8      1055.02 to 1074.06
west    met3   ch_clk              1      1076.78
west    met3   adc_data1[7:0]      8      1079.50 to 1098.54
east    met3   cmd_valid           1      302.26
east    met3   cmd_data[15:0]      16     304.98 to 345.78
east    met3   cmd_ready           1      348.50
east    met3   sys_rst_n           1      351.22
east    met3   sys_clk             1      353.94
east    met3   det_ready           1      356.66
east    met3   det_valid           1      359.38
east    met3   det_resp            1      362.10
east    met3   det_data[15:0]      16     364.82 to 405.62
north   met2   ecc_n_valid         1      1006.25
north   met2   ecc_n_be[15:0]      16     1007.17 to 1016.83
north   met2   ecc_n_data[127:0]   128    1017.29 to 1098.25
south   met2   ecc_s_valid         1      1006.25
south   met2   ecc_s_be[15:0]      16     1007.17 to 1016.83
south   met2   ecc_s_data[127:0]   128    1017.29 to 1098.25
======  =====  ==================  =====  =====================

The supply pins VDD and VSS are the met5 straps of section 3. The positions
were read from the final DEF of R11 and agree with the abstract LEF of the
views.

3 Power grid
============

The block's supply pins are its horizontal met5 straps, where the chip grid
joins. Below them, vertical met4 straps and the met1 cell rails feed the cells,
and the met5 straps drop onto the met4 rings of the SRAMs. The met5 straps are
listed in the following table.

==========================  ===============================================
Item                        Value
==========================  ===============================================
Layer, direction            met5, horizontal
Width                       1.6 um
Pitch of each net           27.2 um, VSS and VDD alternate every 13.6 um
First strap (VSS)           centre at y = 35.56 um
First VDD strap             centre at y = 49.16 um
Last straps                 VSS at y = 2075.56 um, VDD at y = 2089.16 um
Straps of each net          76
Length                      x = 10.12 um to 1608.16 um (the core)
==========================  ===============================================

The strap heights are set by the floorplan so that every strap keeps at least
4.34 um from the faces of the macros. The offset of the first strap, 24.68 um
above the core edge, is therefore a property of this floorplan and not of the
chip grid. A chip grid that joins the block must continue its met5 straps at
these heights from the west or east edge. The straps begin 10.12 um inside the
die edge, so each join crosses that margin on met5.

The abstract LEF obstructs li1 and met1 to met4 over the whole outline. met5
is left open, because it holds only the supply straps, which are pins, and
the chip grid shares that layer. The parent may use met5 over the block in the
12.0 um gaps between the straps, and no other layer. The block contains no
metal fill, and its metal density has not been checked on any layer. Fill and
density checks inside the outline are left to the chip's fill step on the
merged GDS.

4 Clocks
========

4.1 Clock pins
--------------

The block has two clocks, which are asynchronous to each other. The clock
pins are listed in the following table.

=======  ========  ===========  ============================================
Clock    Edge      Frequency    Source
=======  ========  ===========  ============================================
ch_clk   west      75 MHz       the front end's recovered channel clock
                                divided by two
sys_clk  east      50 MHz       the SoC's system clock
=======  ========  ===========  ============================================

The divider belongs to the front end. The block must receive the divided
clock itself at ch_clk, and the ADC samples must be launched by edges of that
divided clock, because their 5.3 ns input delay counts from the same phase at
the block's edge. In the chip's constraints, ch_clk is therefore a clock
generated from the recovered clock with a division by two, and the block's
ADC budget refers to it. ch_clk may stop while the front end relocks, which
the interface document covers in section 2.

No path crosses between ch_clk and sys_clk outside the block. The chip's
constraints must treat the two clocks as asynchronous.

4.2 Clock latency
-----------------

The port budgets of the interface document count from the mean arrival of
each clock at the block's own registers. The Liberty models carry the
insertion delay as minimum and maximum clock tree path tables, so a chip
timing run with the models sees it. The chip's clock tree must deliver ch_clk
and sys_clk to the block's pins earlier than to the registers that talk to the
block, by the mean latency below.

The latencies are listed in the following table, from the clock pin to the
sinks, without derates. The mean is taken over the register clock pins (3,777
on ch_clk and 517 on sys_clk). The minimum and maximum also cover the twelve
SRAM clock pins of ch_clk.

=======  ============  ======================  ======================
Clock    Corner        Frozen (R11)            ECO (R11)
                       min / mean / max        min / mean / max
                       (ns)                    (ns)
=======  ============  ======================  ======================
ch_clk   ss_100C_1v60  2.272 / 2.492 / 2.554   2.333 / 2.583 / 2.826
ch_clk   tt_025C_1v80  1.261 / 1.405 / 1.433   1.294 / 1.454 / 1.591
ch_clk   ff_n40C_1v95  0.852 / 0.953 / 0.974   0.871 / 0.983 / 1.066
sys_clk  ss_100C_1v60  1.318 / 1.356 / 1.380   1.345 / 1.384 / 1.423
sys_clk  tt_025C_1v80  0.741 / 0.759 / 0.778   0.757 / 0.774 / 0.808
sys_clk  ff_n40C_1v95  0.503 / 0.517 / 0.530   0.513 / 0.527 / 0.550
=======  ============  ======================  ======================

These figures were measured by ``make boundary`` and ``make eco-boundary`` on
the final layouts of R11 with the SPEF of the views, in mode func with
propagated clocks. Each SPEF is extracted with the kit's rules of its corner,
as the sign-off extracts. The figures are the rising-edge arrivals at the
register and SRAM clock pins. The ch_clk means at ss_100C_1v60 agree
with the sign-off's clock latencies of 2.49 ns and 2.58 ns in R11. The
ECO's clock trees are slower because the clock buffers that the kit update
bans (clkbuf_16) were swapped to clkbuf_8.

5 Resets
========

Each clock domain has its own active-low reset, and each can be asserted
alone. The ports behave as the following table summarizes. The edge-by-edge
behaviour is given in section 7 of the interface document.

=========  ======================  =============================================
Reset      Assertion and release   Behaviour at the ports
=========  ======================  =============================================
sys_rst_n  synchronized to         cmd_ready and det_valid are low from E2, the
           sys_clk, low for at     third sys_clk edge that samples the reset.
           least one sys_clk       With R0 the first edge that samples it
           period                  released, cmd_ready rises at R5 and
                                   det_valid at R8 at the earliest. A command
                                   packet cut by the reset is lost without a
                                   response. The ch side keeps running.
ch_rst_n   asserts at once, even   adc_data0 and adc_data1 are ignored. The sys
           with ch_clk stopped,    ports keep working. Commands that need the ch
           and releases at the     domain complete with status 4, the word on
           eighth ch_clk edge      det_data is held until taken, and the
           that samples it high    detected-word FIFO is emptied.
=========  ======================  =============================================

Neither reset affects the ECC pass-through (section 6). Either reset can be
asserted while the other domain runs.

6 ECC pass-through
==================

The ECC buffer controller's write bus enters on the north edge, crosses the
block in the channel between the two macro columns and leaves on the south
edge. It passes two register stages on sys_clk, the first at the north end of
the channel and the second at the south end. ecc_s_valid repeats ecc_n_valid
exactly two sys_clk cycles later, in every cycle and without stalls. ecc_s_be
and ecc_s_data repeat the byte enables and data of each valid beat two cycles
later and hold their value between beats. The stages take no reset from this
block, so a sys or ch reset drops no beat.

The budgets of the bus are listed in the following table. They are external
delays on sys_clk at 20 ns, counted from the block's mean sys_clk arrival
(section 4.2), with a sky130_fd_sc_hd__buf_4 driving each input and 15 fF on
each output. The slacks were measured by ``make boundary`` on the frozen layout of R11 with the SPEF
of the views, the setup slack at ss_100C_1v60 and the hold slack at
ff_n40C_1v95.

==================================  ========  ========  =========  ========
Ports                               Max (ns)  Min (ns)  Setup      Hold
                                                        slack      slack
==================================  ========  ========  =========  ========
ecc_n_valid, ecc_n_be, ecc_n_data   11.0      0.0       +5.516 ns  +0.271 ns
(input)
ecc_s_valid, ecc_s_be, ecc_s_data   10.0      0.0       +7.065 ns  +0.235 ns
(output)
==================================  ========  ========  =========  ========

7 Scan
======

Every flip-flop is on one of eight scan chains, and no chain mixes clocks. The
chains shift with both clocks at 25 MHz (40 ns), and scan_en and scan_mode
are both 1 while they shift. scan_mode holds the asynchronous resets released
and bypasses the reset synchronizers. In functional operation both must be 0.
Each is held constant in each sign-off mode, so their changes are not timed by
the block. scan_in has an input budget and scan_out an output budget of 10 ns
on the chain's clock.

The chains are listed in the following table. The ECO leaves them as stitched,
so both builds have the same chains.

=====  =======  ===========  ============  ============
Chain  Clock    Input        Output        Length (R11)
=====  =======  ===========  ============  ============
0      ch_clk   scan_in[0]   scan_out[0]   631
1      ch_clk   scan_in[1]   scan_out[1]   629
2      ch_clk   scan_in[2]   scan_out[2]   631
3      ch_clk   scan_in[3]   scan_out[3]   630
4      ch_clk   scan_in[4]   scan_out[4]   627
5      ch_clk   scan_in[5]   scan_out[5]   629
6      sys_clk  scan_in[6]   scan_out[6]   260
7      sys_clk  scan_in[7]   scan_out[7]   257
=====  =======  ===========  ============  ============

8 Power and IR drop
===================

Power is computed at tt_025C_1v80 in mode func, with ch_clk at 75 MHz and
sys_clk at 50 MHz as the testbench runs them. The activity comes from the
testbench's workload case, 24,000 ch_clk cycles of random data at 23 dB with
the reset settings, which ran at 150.004 Mb/s. The sign-off adds 6 mW for each
SRAM macro to the power of its typical view. The static IR drop is computed
at that power with the supply fed at every met5 pin.

Static drops of the block and of the chip grid add, and the limit of 3% per
rail covers both. The figures are listed in the following table.

==============================  ===========================  ===========
Figure                          Frozen (R11)                 ECO (R11)
==============================  ===========================  ===========
Power on the workload           91.9 mW                      92.7 mW
Static IR drop, worst rail      0.797 mV (0.044%)            0.044%
Left to the chip grid           53.2 mV (2.956% of 1.80 V)   2.956%
==============================  ===========================  ===========

9 Views
=======

The views of the frozen design are written by ``make views`` into
``build/flow/views`` and belong to the kit as released. The views of the ECO
are written by ``make eco-views`` into ``build/eco/views`` and belong to the
late kit update. Both folders hold the same files, which are listed in the
following table.

=========  =======================================  ==========================
View       Files                                    Content
=========  =======================================  ==========================
GDS        ``clarence_rdc.gds``                     the final layout
LEF        ``clarence_rdc.lef``                     abstract with pins and
                                                    obstructions (section 3)
Liberty    ``clarence_rdc_ss_100C_1v60.lib``,       timing model of mode func
           ``clarence_rdc_tt_025C_1v80.lib``,       at each corner
           ``clarence_rdc_ff_n40C_1v95.lib``
Netlist    ``clarence_rdc.v``                       the final netlist without
                                                    tap, fill and decap cells
SPEF       ``clarence_rdc_ss_100C_1v60.spef``,      extracted with the kit's
           ``clarence_rdc_tt_025C_1v80.spef``,      max, nom and min rules
           ``clarence_rdc_ff_n40C_1v95.spef``
SDC        ``clarence_rdc_func.sdc``,               block constraints of each
           ``clarence_rdc_shift.sdc``,              mode
           ``clarence_rdc_common.sdc``
=========  =======================================  ==========================

The signal pins are drawn in the GDS on the metal's drawing layer as well as
on its pin layer, so a parent's wire that ends on a pin meets drawn metal.

The ECO's SPEF and timing models use the late kit update's met1 to met3
capacitance, and its netlist holds none of the banned cells. A chip built on
the kit as released must take the frozen design's views, and a chip built on
the late kit update must take the compact derivative's (section 11) or, where
its floorplan holds Release 1.0's outline, the ECO's.

The SDC of each mode holds the clocks, the derates, the scan control values,
the slew limit and the exceptions of the reset inputs and the clock crossings.
It sets no input driver, output load or port delay. The parent sets these from
the budgets of the interface document, section 2, and for the ECC bus from
section 6 above.

10 Caveats
==========

The following limits apply to the views and to the figures above.

* The SRAM macros have a typical view only, which stands in at every corner
  with a 10% derate on its arcs. Timing through the SRAMs, their power and
  the IR drop that rests on it are estimates.
* The setup and hold arcs of the Liberty models hold the block's own derates
  (5% OCV and the SRAMs' 10%). Their clock-to-output and clock-tree arcs are
  nominal, so the parent applies its cell-delay derate to the block's
  instance as to any cell, and no check derate. Without that derate the
  model's output arrivals were 0.12 to 0.21 ns early at ss_100C_1v60, and
  with it they agreed with the flat block within 6 ps.
* The models lump the wire of each input at its pin. On the longest north
  inputs (about 175 fF, such as ecc_n_data[126]) the model's setup slack is
  pessimistic and its hold slack optimistic by up to 0.15 ns at ss_100C_1v60
  (0.17 ns for the ECO).
* Mode shift has constraints in the views but no timing model.
* The Liberty models are written in mode func, with scan_en and scan_mode at
  0. scan_en and scan_mode have no arcs, and mode shift is not modelled.
* The reset inputs are bounded by a maximum delay that ignores the clock
  latency. The models fold the latency into their setup arcs, so at the
  parent those arcs are tighter than the block's own sign-off.
* The clock latencies of section 4.2 and the slacks of section 6 were measured
  by the project on the SPEF of the views, which equals the sign-off
  extraction but for its date line, not by the sign-off run.
* Metal fill and metal density are not handled in the block (section 3).

11 Compact derivative
=====================

The derivative's figures in this section come from its sign-off run R13.
Release 1.1's release run R16 and Release 1.2's release run R19 rebuilt the
same final layout, byte for byte, signed it off with the release bars and
measured the same clock latencies, port slacks and view differences.

11.1 Outline and pins
---------------------

The compact derivative is 1288.92 um wide and 1675.52 um high (2,159,611 um2),
with the core from (10.12, 10.88) to (1278.80, 1664.64) um. The six SRAMs
stand in two columns of three against the north-east corner of the core, and
the ECC channel runs between them from x = 677.12 to 778.78 um. The pins keep
the sides, layers, shapes and order of section 2. Their positions are listed
in the following table, in the form of section 2, as
``scripts/boundary_tables.py`` writes them from the final DEF of R13.

======  =====  ==================  =====  =====================
Side    Layer  Pins                Count  Position (um)
======  =====  ==================  =====  =====================
west    met3   scan_mode           1      789.82
west    met3   scan_en             1      792.54
west    met3   scan_in[7:0]        8      795.94 to 814.30
west    met3   scan_out[7:0]       8      817.70 to 836.06
west    met3   ch_rst_n            1      838.78
west    met3   adc_data0[7:0]      8      841.50 to 860.54
west    met3   ch_clk              1      863.94
west    met3   adc_data1[7:0]      8      865.98 to 885.02
east    met3   cmd_valid           1      88.06
east    met3   cmd_data[15:0]      16     90.78 to 131.58
east    met3   cmd_ready           1      134.30
east    met3   sys_rst_n           1      137.02
east    met3   sys_clk             1      139.74
east    met3   det_ready           1      142.46
east    met3   det_valid           1      145.18
east    met3   det_resp            1      147.90
east    met3   det_data[15:0]      16     150.62 to 191.42
north   met2   ecc_n_valid         1      681.95
north   met2   ecc_n_be[15:0]      16     682.87 to 692.53
north   met2   ecc_n_data[127:0]   128    692.99 to 773.95
south   met2   ecc_s_valid         1      681.95
south   met2   ecc_s_be[15:0]      16     682.87 to 692.53
south   met2   ecc_s_data[127:0]   128    692.99 to 773.95
======  =====  ==================  =====  =====================

11.2 Power grid
---------------

The grid is built as in section 3, and its met5 straps are listed in the
following table. The abstract LEF obstructs li1 and met1 to met4 over the
outline and leaves met5 open, as in section 3.

==========================  ===============================================
Item                        Value
==========================  ===============================================
Layer, direction            met5, horizontal
Width                       1.6 um
Pitch of each net           27.2 um, VSS and VDD alternate every 13.6 um
First strap (VSS)           centre at y = 29.36 um
First VDD strap             centre at y = 42.96 um
Last straps                 VDD at y = 1647.76 um, VSS at y = 1661.36 um
Straps                      61 of VSS, 60 of VDD
Length                      x = 10.12 um to 1278.80 um (the core)
==========================  ===============================================

The offset of the first strap, 18.48 um above the core edge, keeps every
strap at least 4.34 um from the macro faces of this floorplan, so it differs
from Release 1.0's 24.68 um. A chip grid continues the straps at these
heights.

11.3 Clock latency
------------------

The latencies are listed in the following table, measured as in section 4.2
(``make compact-boundary`` on the final layout of R13 with the SPEF of its
views, extracted with the late kit update's rules at each corner).

=======  ============  ======================
Clock    Corner        Compact (R13)
                       min / mean / max (ns)
=======  ============  ======================
ch_clk   ss_100C_1v60  2.473 / 2.706 / 2.835
ch_clk   tt_025C_1v80  1.356 / 1.498 / 1.552
ch_clk   ff_n40C_1v95  0.902 / 1.002 / 1.037
sys_clk  ss_100C_1v60  1.856 / 1.915 / 1.969
sys_clk  tt_025C_1v80  1.040 / 1.070 / 1.094
sys_clk  ff_n40C_1v95  0.699 / 0.721 / 0.739
=======  ============  ======================

The ch_clk tree is 0.2 ns later than the frozen design's at ss, and the
sys_clk tree 0.56 ns later, because it now reaches the ECC first stage at the
north end of the channel as well as the logic of the south band.

11.4 ECC pass-through
---------------------

The bus behaves as in section 6. Its first stage stands in the channel
between the top banks and its second in the bottom rows of the core, so the
pin wires are at most about 370 um at the north and 130 um at the south. The
slacks, measured as in section 6 on R13, are listed in the following table.

==================================  ========  ========  =========  ========
Ports                               Max (ns)  Min (ns)  Setup      Hold
                                                        slack      slack
==================================  ========  ========  =========  ========
ecc_n_valid, ecc_n_be, ecc_n_data   11.0      0.0       +5.835 ns  +0.088 ns
(input)
ecc_s_valid, ecc_s_be, ecc_s_data   10.0      0.0       +7.398 ns  +0.207 ns
(output)
==================================  ========  ========  =========  ========

The input hold slack is smaller than Release 1.0's +0.271 ns, because the
1500 um of wire that delayed the north inputs there is gone.

11.5 Scan
---------

The derivative's chains are stitched for its own placement, with the clocks,
ports and rules of section 7, and their lengths are listed in the following
table.

=====  =======  ===============
Chain  Clock    Length (R13)
=====  =======  ===============
0      ch_clk   631
1      ch_clk   630
2      ch_clk   631
3      ch_clk   627
4      ch_clk   630
5      ch_clk   628
6      sys_clk  259
7      sys_clk  258
=====  =======  ===============

11.6 Power and IR drop
----------------------

Power and IR drop are computed as in section 8. The figures are listed in
the following table.

==============================  ===========================
Figure                          Compact (R13)
==============================  ===========================
Power on the workload           93.6 mW
Static IR drop, worst rail      0.797 mV (0.044%)
Left to the chip grid           53.2 mV (2.956% of 1.80 V)
==============================  ===========================

11.7 Views
----------

``make compact-views`` writes the derivative's views into
``build/compact/views``, with the files of section 9. Its SPEF and timing
models are extracted with the late kit update's rules of each corner, and
its netlist holds none of the banned cells. The view check passed at every
corner in R13, with the worst port difference 0.066 ns at ss_100C_1v60,
0.047 ns at tt_025C_1v80 and 0.030 ns at ff_n40C_1v95 (cmd_data[3] at each),
against 0.152 ns for the frozen design at ss in R11, whose worst port was a
long north input. The caveats of section 10 hold for the derivative too.

12 Spare base and revision 2
============================

Two more builds are laid out in the compact outline of section 11 on the late
kit update. ``clarence_rdc_compact_spare`` is the block's RTL (register map
revision 1) with 83 groups of spare cells. ``clarence_rdc_compact_rev2`` is
register map revision 2, made on the spare base's layout in metal and vias
alone. Both keep the compact derivative's outline, pins, met5 grid, clocks
and budgets, so sections 11.1 and 11.2 hold for them. Their sign-off runs are
R17 and R18, and Release 1.2's release run R19 rebuilt both layouts and
signed them off with the release bars, with the same figures.

12.1 Builds
-----------

The builds are listed with the chips that take them in the following table.

=================================  ============  ========  ==================================
Build                              Kit           Register  Chip
                                                 map
=================================  ============  ========  ==================================
clarence_rdc (frozen design)       as released   rev. 1    on the kit as released
clarence_rdc_eco                   late update   rev. 1    Release 1.0's outline, late update
clarence_rdc_compact               late update   rev. 1    new, late update, no later change
                                                           foreseen
clarence_rdc_compact_spare         late update   rev. 1    new, late update, base layers that
                                                           take a later change in metal
clarence_rdc_compact_rev2          late update   rev. 2    on the spare base's base layers,
                                                           with the overflow flag
=================================  ============  ========  ==================================

A chip that has taken the spare base's base layers can move to revision 2,
or to a later metal revision, by its metal masks alone. The compact derivative
has no spares, and any change to it needs new base layers.

12.2 Spare cells
----------------

Each group holds two nand2_2, two nor2_2, two inv_2, an a21oi_2, an o21ai_2,
a mux2_2, an xor2_2, two buf_4, two nand4_2 and two nor4_2, with a conb_1
whose LO output holds every input of the group. The outputs are open. The
instances are named ``spare_gNNN_<kind>_<k>`` and the tie cells
``spare_gNNN_tie``. The 83 groups stand on a 140 um grid over the rows of the
core, with every logic cell within 100 um of a group's centre (99.6 um at
most in R17) and every group within 150 um of its nearest neighbour (141.5
um at most). The 1,328 spares are 4.16% of the 31,911 logic cells. The centre
and cells of each group are listed in ``doc/spare_groups.csv``, which
``make spare-group-table`` writes from the final DEF. The spares are fixed
and dont-touch, and the picture in the README rings the groups.

12.3 Metal-only revisions
-------------------------

A revision is made by a scripted stage on a copy of the spare base's final
routed database (``eco/rev2.tcl`` for revision 2). It finds the registers
and nets by name, moves spare inputs from their tie net to logic nets, drives
the changed register inputs from the spares, and routes the changed nets on
met1 to met4. Antenna violations are cured with metal bridges, because a diode
is a base-layer cell. No cell is added, removed, moved or resized, and the
supply grid keeps every shape. The sign-off's frozen check and a project check
of the supply nets show this (R18).

Against the spare base, revision 2 changes the GDS layers in the following
table and no other. The layers were compared as merged shapes of the whole
layout, cells included (``make rev2-layers``).

=========  =============  ====================================================
Layer      GDS number     Change
=========  =============  ====================================================
mcon       67/44          contacts to the pins of the used spares
met1       68/20          wires
via        68/44          vias
met2       69/20          wires
via2       69/44          vias
met3       70/20          wires
via3       70/44          vias
met4       71/20          wires (the supply straps unchanged)
=========  =============  ====================================================

li1 (67/20) is unchanged, since the new contacts land inside the cells' li1
pins. via4, met5 and every layer below li1 are unchanged. A chip therefore
needs new masks for mcon and met1 to met4 with their vias.

12.4 Register map revision 2
----------------------------

Revision 2 differs from revision 1 in ID and STATUS only, as the interface
(section 6.1) gives. ID reads 0xC12D in place of 0xC11D. STATUS bit 3
(overflow) reads 1 while OVERFLOW is not zero and clears with it, and
OVERFLOW saturates at 0xFFFF. A host that polls STATUS for an exact value,
such as 0x0002 for the ch side running with its held set, must mask bit 3 in
revision 2, because the flag stays set from the first dropped word until
OVERFLOW is cleared. Software can tell the revisions apart by ID[7:4].

12.5 Changes that cannot be made in metal
-----------------------------------------

A change that needs a new register or any other state cannot be made in
metal. The spares are combinational, because a flip-flop would need a scan
connection and a clock-tree sink. A new port, clock or reset, and a change
that needs more spares than lie within reach of the logic that it changes,
need new base layers as well.

12.6 Clock latency
------------------

The spare base has its own clock trees, built after the spares were fixed,
so its latencies differ from the compact derivative's of section 11.3;
revision 2 keeps the base's trees, and its latencies differ only by the
loads that the change put on the nets. They are listed in the following
table, measured as in section 4.2 (``make spare-boundary`` and ``make
rev2-boundary`` in the release run R19, with the SPEF of each build's
views).

=======  ============  ======================  ======================
Clock    Corner        Spare base (R19)        Revision 2 (R19)
                       min / mean / max (ns)   min / mean / max (ns)
=======  ============  ======================  ======================
ch_clk   ss_100C_1v60  2.320 / 2.507 / 2.610   2.320 / 2.508 / 2.610
ch_clk   tt_025C_1v80  1.282 / 1.393 / 1.441   1.282 / 1.393 / 1.441
ch_clk   ff_n40C_1v95  0.856 / 0.931 / 0.965   0.856 / 0.931 / 0.967
sys_clk  ss_100C_1v60  2.179 / 2.251 / 2.432   2.185 / 2.254 / 2.432
sys_clk  tt_025C_1v80  1.214 / 1.246 / 1.309   1.217 / 1.248 / 1.309
sys_clk  ff_n40C_1v95  0.808 / 0.835 / 0.852   0.810 / 0.835 / 0.852
=======  ============  ======================  ======================

The sys_clk tree of the spare base is 0.34 ns later at ss than the compact
derivative's. The port slacks that the same targets print are not tabulated
here; the sign-off's slack check and the view check passed on both builds
(R19).

13 Fast speed grade
===================

``clarence_rdc_fast`` runs ch_clk at 85 MHz (11.764 ns), for 170 Mb/s. It has
the block's function and register map revision 1 (ID 0xC11D), and the
compact derivative's outline, pins and met5 grid on the late kit update, so
sections 11.1 and 11.2 hold for it. It has its own placement, clock trees
and spare groups, and therefore its own Liberty views and clock latencies.
Its sign-off run is R21.

13.1 Which chips take it
------------------------

A chip on the late kit update that reads 170 Mb/s can take the fast grade in
place of the compact derivative or the spare base, with no change to its
floorplan, pin connections or register driver, if its demodulator meets the
stall allowance of the interface (section 9):

- det_ready low for at most 70 sys_clk cycles (1.4 us) at a time, and
- det_ready high in at least 22% of the sys_clk cycles over any long
  interval.

The released builds allow 80 cycles, and a demodulator written to that rule
can drop words on the fast grade, since a stall of 75 cycles can lose a word
at 85 MHz (R20). The ch_clk source must meet 11.764 ns, and every other
clock, budget, driver and load is that of the compact derivative. The fast
grade's spare groups take later changes in metal, as section 12.3 describes
for the spare base. A chip that needs register map revision 2 at 85 MHz
needs a metal revision of the fast grade, which is not made.

13.2 Clock latency
------------------

The latencies are listed in the following table, measured as in section 4.2
(``make fast-boundary`` on the final layout of R21 with the SPEF of its
views).

=======  ============  ======================  ======================
Clock    Corner        Fast grade (R21)        Spare base (R19)
                       min / mean / max (ns)   min / mean / max (ns)
=======  ============  ======================  ======================
ch_clk   ss_100C_1v60  2.542 / 2.739 / 2.857   2.320 / 2.507 / 2.610
ch_clk   tt_025C_1v80  1.416 / 1.536 / 1.608   1.282 / 1.393 / 1.441
ch_clk   ff_n40C_1v95  0.944 / 1.029 / 1.072   0.856 / 0.931 / 0.965
sys_clk  ss_100C_1v60  1.590 / 1.645 / 1.681   2.179 / 2.251 / 2.432
sys_clk  tt_025C_1v80  0.877 / 0.917 / 0.948   1.214 / 1.246 / 1.309
sys_clk  ff_n40C_1v95  0.582 / 0.619 / 0.644   0.808 / 0.835 / 0.852
=======  ============  ======================  ======================

The ch_clk tree is 0.23 ns later at ss than the spare base's, and the
sys_clk tree 0.61 ns earlier. The six SRAMs' 12 clock pins arrive within the
registers' spread at every corner (2.558 to 2.819 ns at ss).

13.3 Port timing
----------------

The port slacks against the budgets of section 11, with the clocks of the
fast grade, are listed in the following table, from the same run.

=====================  ==============  ==============  ==============
Ports                  ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
                       setup / hold    setup / hold    setup / hold
=====================  ==============  ==============  ==============
adc_data inputs        4.397 / 0.491   5.220 / 0.171   5.547 / 0.112
cmd inputs             5.677 / 0.756   7.667 / 0.299   8.387 / 0.161
cmd_ready output       8.768 / 1.123   9.546 / 0.569   9.875 / 0.326
det outputs            9.040 / 0.763   9.677 / 0.400   9.979 / 0.231
ecc_n inputs           5.906 / 0.449   7.119 / 0.170   7.572 / 0.101
ecc_s outputs          7.889 / 0.806   8.557 / 0.348   8.877 / 0.185
=====================  ==============  ==============  ==============

The ADC inputs keep 4.4 ns at ss, although ch_clk is 1.569 ns shorter,
because their path is a single register behind a short wire. The scan ports
of the ch_clk chains have a budget of 8 ns in functional mode in place of
10 ns, where no chain shifts; in shift mode they keep 10 ns.

13.4 Power and IR drop
----------------------

Power and IR drop are computed as in section 8, on the workload at 85 MHz,
by the sign-off of R21. The figures are listed in the following table. The
fast grade takes 10.5% more than the spare base at 75 MHz, of which the
SRAMs take 54%; the chip's supply and its grid budget (section 3) must allow
for it.

==============================  ======================  ======================
Figure                          Fast grade (R21)        Spare base (R17)
==============================  ======================  ======================
Power on the workload           102.7 mW                92.9 mW
SRAMs                           55.6 mW                 53.3 mW
Static IR drop, worst rail      0.832 mV (0.046%)       0.797 mV (0.044%)
==============================  ======================  ======================

13.5 Views
----------

``make fast-views`` writes the fast grade's views into ``build/fast/views``,
with the files of section 9. The SDC of the views are
``clarence_rdc_fast_func.sdc`` and ``clarence_rdc_fast_shift.sdc``, which
source ``clarence_rdc_common.sdc`` and set the crossing and reset bounds to
11.764 ns. The view check passed at every corner in R21, with the worst port
difference 0.028 ns at ss (ecc_n_data[21]), within its tolerance of
0.155 ns.

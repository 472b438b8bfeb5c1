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

Chip integration receives two builds of the block. The frozen design is built
and signed off on the kit as released. The ECO is built on the late
kit update, which bans 14 cells and raises met1 to met3 capacitance by 12%,
and is signed off with the same limits. These notes belong to Release 1.0,
whose release run R11 built both from a clean checkout and signed them off
with the release bars, and its figures are used below. R11 gave the layouts
and figures of the earlier run R10 unchanged. The ECO moves no macro, pin
or grid shape, so the outline, pins and supply straps below hold for both
builds. Its netlist, timing and parasitics differ, and every figure below
names the run it belongs to.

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
the late kit update must take the ECO's.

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

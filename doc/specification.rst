.. ==========================================================================
.. specification.rst -- Clarence-RDC block specification
.. ==========================================================================

==========================================
Clarence-RDC PRML read channel, block spec
==========================================

1 Design
========

Clarence-RDC is the PRML read channel of the disc-drive SoC. The analog front
end's ADC delivers two signed 8-bit samples in every ch_clk cycle, and the
block detects both channel bits of every cycle without stalls, for 150 Mb/s of
channel bits at 75 MHz. Samples pass a limit equalizer, a two-lane adaptive FIR
trained by decision-directed LMS, a run-length-limited (RLL) slicer and a
radix-4 Viterbi detector with 16 pattern-adaptive reference levels for the
PR(1,2,2,2,1) target. Final decisions leave as 16-bit words on a valid/ready
stream in the sys_clk domain. A command stream on sys_clk configures the block,
and read responses return as tagged packets in the output stream. The 145-signal
write bus of the ECC buffer controller crosses the block from north to south
through two sys_clk register stages.

The block is one flat level, ``clarence_rdc``, in sky130hd with six
sky130_sram_1kbyte_1rw1r_32x256_8 macros. What is seen at the ports and
registers is specified in the interface document (``doc/interface.rst``). The
datapath arithmetic, bit for bit, is in section 3, which is also what the
reference model in ``model/`` implements.

1.1 Targets
-----------

The targets are listed in the following table. The sign-off limits in
``signoff/clarence_rdc.limits.toml`` hold the same figures.

=========================  ===================================================
Item                       Target
=========================  ===================================================
ch_clk                     75 MHz (13.333 ns), setup uncertainty 0.4 ns
sys_clk                    50 MHz (20 ns), setup uncertainty 0.6 ns,
                           asynchronous to ch_clk
Scan shift                 both clocks at 25 MHz (40 ns), scan_en = 1
Hold uncertainty           50 ps at every corner
Corners                    ss_100C_1v60 (setup), tt_025C_1v80,
                           ff_n40C_1v95 (hold), 5% OCV
Size                       about 28,500 cells at NUM_TAPS = 13 (corrected
                           estimate, section 8.1), at most 57,000, six SRAM
                           macros
Outline                    rectangle, height 1.3 times width, 45% utilization,
                           fixed at RTL freeze (1618.28 um x 2102.56 um,
                           at most 3,402,531 um2)
Layers                     signals met1 to met4, supply grid met4 and met5
Static IR drop             3% per rail, 6 mW per SRAM macro
Hold buffers               under 8% of cell area, before and after the ECO
                           (under 4% in the frozen design)
Adaptation latency         at most 15 ch_clk cycles, ADC port to coefficient
ACS recursion              one ch_clk cycle
Throughput                 2 channel bits every ch_clk cycle, 150 Mb/s
=========================  ===================================================

2 Block structure
=================

The units are listed in the following table in data-flow order. The clock
column gives the domain of each unit.

=====================  ==========  =========================================
Module                 Clock       Function
=====================  ==========  =========================================
rdc_equalizer          ch_clk      ADC input register, limit equalizer, FIR,
                                   LMS update, RLL slicer
rdc_detector           ch_clk      branch metrics, ACS, best state and early
                                   decision, trace-back, reference training
rdc_sram (6 copies)    ch_clk      SRAM macro and its read capture register
rdc_packer             ch_clk      two final bits per cycle into 16-bit words
rdc_async_fifo         both        16-word detected-word FIFO, Gray pointers
rdc_cmd_decoder        sys_clk     command packet decoder
rdc_regs               sys_clk     register file and held configuration set
rdc_cfg_xfer           both        configuration transfer, sys to ch
rdc_readback           both        read-back of ch state, ch to sys
rdc_output_arbiter     sys_clk     detected words and response packets
rdc_ecc_pass           sys_clk     two pass-through stages of the ECC bus
rdc_reset_ctrl         both        reset synchronizers and stretching
rdc_clock_gate         any         wrapper of sky130_fd_sc_hd__sdlclkp
rdc_sync               any         two-flop synchronizer
=====================  ==========  =========================================

The parameter NUM_TAPS sets the FIR length within 7 to 13. It is set to 13,
the largest value, as section 8.1 explains.

3 Datapath
==========

.. include:: spec_datapath.rst

4 Memories
==========

The six macros are instances of one wrapper module, ``rdc_sram``, placed in the
top as ``u_survivor_bank0`` to ``u_survivor_bank3``, ``u_history_bank0`` and
``u_history_bank1``. Port 0 (read-write) is used only to write and port 1
(read-only) only to read. A read and a write of one address in one cycle never
occur, because the trace-back and the training read words that were written at
least one block earlier.

The macro registers its inputs on the rising edge, and read data appears after
the falling edge. It is captured at the next rising edge by a register in the
wrapper that is placed within 20 um of the macro's pins, because dout drives at
most 27.56 fF. No other logic sits on that path. The read latency is therefore
two edges from the address register to the captured data.

The macros hold no reset state. A valid flag follows each sample through the
history ring and the trace-back, derived from counters that restart with the ch
reset, so stored words from before a reset are never used. After a ch reset the
first detected word leaves D_final plus one word time after the first sample,
and the reference levels restart from the ideal PR(1,2,2,2,1) levels.

The address and mask pins of the macro carry a 0.04 ns slew limit that no cell
of the kit meets. The flow times them against a run-time copy of the macro's
view without that limit, the SDC holds them to its own maximum transition, and
the pins are listed under ``[[timing.macro_pin]]`` in the sign-off
configuration. The macros have a typical view only, so their arcs are derated
by 10% at every corner, and every figure that rests on them is an estimate.

5 Clocks, resets and crossings
==============================

5.1 Clocks
----------

Two clocks enter the block, and they are asynchronous to each other. The
clocks are listed in the following table by mode.

=======  ========  ==========  ==============  ===============================
Mode     Clock     Period      Setup uncert.   Loads
=======  ========  ==========  ==============  ===============================
func     ch_clk    13.333 ns   0.4 ns          datapath, memories, packer,
                                               FIFO write side
func     sys_clk   20 ns       0.6 ns          commands, registers, FIFO read
                                               side, arbiter, ECC stages
shift    ch_clk    40 ns       0.4 ns          six scan chains
shift    sys_clk   40 ns       0.6 ns          two scan chains
=======  ========  ==========  ==============  ===============================

The SRAM clock pins are sinks of the ch_clk register tree, so that the macros
and their capture and write registers are clocked together. The registers on
port paths are kept near the mean clock arrival, because the port budgets count
from it.

5.2 Resets
----------

ch_rst_n is asserted asynchronously, because ch_clk can stop while the front
end relocks, and it is released through a two-flop synchronizer. sys_rst_n is
asserted and released through its synchronizer, because sys_clk runs freely and
the sys ports must change only at clock edges. Each internal reset is
stretched to cover three periods of the other clock, so a one-cycle ch reset is
always seen by the sys side. The ch internal reset is released at the eighth
ch_clk edge and lasts at least 93.3 ns, and the sys internal reset lasts at
least three sys_clk cycles (60 ns).

A reset of one domain resets that domain's logic only. One FIFO and handshake
reset clears both FIFO pointers, both toggles of each handshake and their
synchronizers. It is a sys_clk register that asserts one edge after the sys
side sees the ch internal reset, or with the sys internal reset, so the sys
side of every crossing changes only at sys_clk edges. The ch side takes it
through its own reset synchronizers. The ch ends of the handshakes are also
reset at once by the ch internal reset, and a command that waits on a
handshake gives the ch reset priority over an answer. The
behaviour at the ports around each reset is given in the interface document.

The ECC pass-through stages take no reset from this block, because they belong
to the ECC controller's path, and a sys reset must drop none of its beats.

5.3 Crossings
-------------

The crossings are listed in the following table. Every crossing path is bounded
by a maximum delay of 13.333 ns in the constraints.

============================  ================================================
Crossing                      Scheme
============================  ================================================
Detected words, ch to sys     16-word FIFO, Gray pointers through two-flop
                              synchronizers
Configuration, sys to ch      held register set, taken by ch_clk on a
                              synchronized toggle, acknowledged by a toggle
Read-back of ch state         request toggle, holding register captured in
                              ch_clk, acknowledge toggle
Reset status, each way        two-flop synchronizer of the other domain's
                              reset state
============================  ================================================

6 Test and clock gating
=======================

Clock gates are the kit's sky130_fd_sc_hd__sdlclkp behind the wrapper
``rdc_clock_gate``, with the test enable on scan_en. Coefficients, reference
levels, configuration registers, the FIFO store and the ECC data stages are
gated. The ECC data stages are enabled by each stage's input valid. The ECC
valid stages are not gated.

Every flip-flop is a scan flip-flop. The flip-flops are swapped for scan
flip-flops by a database script after the floorplan and stitched by location
after global placement. Eight chains are built, six on ch_clk (scan_in[5:0],
scan_out[5:0]) and two on sys_clk (scan_in[7:6], scan_out[7:6]). No chain mixes
clocks or ends on a synchronizer's first stage. scan_mode holds the
asynchronous resets released and bypasses the reset synchronizers. The shift
mode sets scan_en = 1 and runs both clocks at 40 ns.

7 Floorplan and power
=====================

7.1 Outline
-----------

The outline follows from 45% utilization of cells, taps and macros over the
core, as the sign-off placement figures count it, with the die's height 1.3
times its width. It was derived from the scan-inserted netlist plus taps and
fixed at RTL freeze. The derivation at NUM_TAPS = 13 is given in the following
table, as the floorplan script prints it.

=====================================  ==========================
Item                                   Area or size
=====================================  ==========================
Standard cells before scan             286,295 um2
Scan flip-flops (4,280 swapped)        +26,855 um2
Six macros, 479.78 um x 397.5 um each  1,144,275 um2
Taps (1.64% of the free rows)          35,713 um2
Core at 45%                            3,318,082 um2
Core                                   1598.04 um x 2080.80 um
Die (frozen)                           1618.28 um x 2102.56 um
=====================================  ==========================

The die's height is 1.2993 times its width, the nearest that the row height
and site width allow. The plan had estimated 1675 um x 2180 um for about
40,000 cells. The block came to about 28,500 cells (section 8.1), so the
outline is smaller. The sign-off limits hold the frozen die area,
3,402,531 um2, as a goal. The outline is fixed in the flow's configuration and is
not derived again, so an ECO keeps it.

7.2 Macro field and channels
----------------------------

The macros stand in a field of two columns of three on the east side. The
history banks are placed in the west column, next to the datapath, and the
survivor banks take the rest. A vertical channel at least 100 um wide between
the columns carries the ECC bus from its north pins to its south pins, with the
first register stage at the channel's north end and the second at its south
end.

The macros have pins on all four faces, with the data buses on the north and
south faces, so every face gets a routing channel: at least 40 um on the north
and south faces and 20 um elsewhere. Along each face with data pins, two cell
rows next to the macro hold that macro's capture and write registers, and the
rest of the channel is kept free of cells by placement blockages. The capture
registers then lie within 20 um of the dout pins.

The field as built is listed in the following table. Each bank is mirrored
about the x axis (MX), so the read port (dout1) faces south and the write port
(din0) north. The face channels were widened to 60 um because at 40 um the
read nets of u_history_bank0 overflowed global routing at the channel's mouth
(R04 in ``runs/``).

===========  ==========================================================
Column       Banks, north to south
===========  ==========================================================
west         u_history_bank0, u_history_bank1, u_survivor_bank0
east         u_survivor_bank1, u_survivor_bank2, u_survivor_bank3
===========  ==========================================================

The macro edges that face the ECC channel stand 0.8 um past the 6.9 um
global-routing grid, and the met5 straps are offset to stay clear of every
macro face, because a met4 strap that ended just above a din0 pin let the
router reach that pin inside the macro's obstruction.

The datapath core, from the equalizer to the best state and the reference
training, is placed west of the field, next to the ADC pins. Trace-back, the
output packer, the FIFO, the command logic and the east pins are placed in a
band south of the field.

7.3 Pins
--------

The pins are placed by side as the following table shows.

=======  ==================================================================
Side     Pins
=======  ==================================================================
west     ch_clk, ch_rst_n, adc_data0, adc_data1, scan_en, scan_mode,
         scan_in, scan_out
east     sys_clk, sys_rst_n, cmd_valid, cmd_data, cmd_ready, det_valid,
         det_data, det_resp, det_ready
north    ecc_n_valid, ecc_n_be, ecc_n_data (over the ECC channel)
south    ecc_s_valid, ecc_s_be, ecc_s_data (under the ECC channel)
=======  ==================================================================

7.4 Power grid and IR budget
----------------------------

The grid uses met1 rails on the cell rows, vertical met4 straps and horizontal
met5 straps. The supply pins are the met5 straps, where the chip grid joins.
The met5 straps cross the macros and connect to the macros' met4 rings
(vccd1 and vssd1). Signals use met1 to met4 only.

The static IR-drop limit is 3% of the supply on each rail. The drops of the
block and of the chip grid above it add, so the 3% is shared between the two
levels. The block is signed off against the whole 3%, with its supply fed at
every met5 pin, and its own drop (0.044% in R08) is what it takes from the
budget. The rest is left to the chip grid, as the integration notes state in
their section on power. The sign-off power run takes 6 mW for each SRAM macro, as the limits state, and the
cell power from the workload's activity.

8 Implementation flow
=====================

8.1 Synthesis and size
----------------------

The RTL is synthesized flat at the slow corner with the kit's cells and the
SRAM views, with registers kept as written so that sign-off's register
comparison holds.

The plan estimated about 40,000 cells, with about 1,500 cells a tap, and
chose NUM_TAPS at the first synthesis as the value that comes nearest that
size. The first synthesis gave 22,977 cells at NUM_TAPS = 9 (R01), 58% of the
estimate, because the front end, the detector and the control logic all came
in smaller than planned. The sweep over NUM_TAPS (R02) gave about 1,100 cells
a tap and 27,209 cells at 13 taps, so 13 taps is the value nearest the plan
and the size target is corrected to the measured figure. After the fixes of
the design reviews the block has 28,513 cells at NUM_TAPS = 13 (R08), so the
size target is about 28,500 cells. The sign-off limit on cells is twice that
estimate, 57,000. Nothing is added to reach any size. The estimates are
listed in the following table.

=========================  =========  ===================================
Estimate                   Cells      Source
=========================  =========  ===================================
Plan                       40,000     about 1,500 cells a tap
First synthesis, 9 taps    22,977     R01
Tap sweep, 13 taps         27,209     R02
Frozen RTL, 13 taps        28,513     R08
Corrected target           28,500     this section
Sign-off ceiling           57,000     twice the corrected target
=========================  =========  ===================================

8.2 Layout
----------

The layout is built with OpenROAD-flow-scripts and the project's own hooks for
the floorplan, power grid, scan, clock tree and repair. Timing is repaired at
the slow and fast corners together, and the SDC is read again after the clock
tree, because the port budgets count from the mean clock arrival.

8.3 ECO for the late kit update
-------------------------------

After the frozen design signs off, the late kit update is applied at run time
to copies of the kit. It consists of a dont-use list of the 14 banned cells
(every dlygate4sd1 to 3, dlymetal6s2s to 6s, clkbuf_16, a2111oi and o2111ai
cell), the layer RC with met1 to met3 capacitance raised by 12%, and the kit's
three extraction rule sets with the coupling and ground capacitance of met1 to
met3 raised by 12%. The ECO is a script on a copy of the routed frozen
database, written as a flow variant of its own with its GDS.

Banned delay cells are swapped one for one to the clkdlybuf4s cell nearest in
delay at ff_n40C_1v95, and clkbuf_16 to clkbuf_8 in place. An a2111oi has no
allowed equivalent, so it is split into an a211oi followed by a nor2b, and an
o2111ai into an o211ai followed by a nand2b, with D1 on the second stage. The
second stage keeps the instance's name and place. Unchanged cells are locked
while the new cells are legalized, and only the nets of changed cells are
routed again. Hold is repaired at the fast corner and setup at the slow
corner only where a miss remains.

The ECO leaves no banned instance, changes no more than 3% of the instances
beyond the banned ones and moves no macro, pin or grid shape. The project's
ECO check measures the three conditions against the frozen database, and the
sign-off configuration of the ECO keeps the ports, clock tree, placement, pins,
pin order, outline and the met5 grid of the frozen layout. The split gates add
a net inside each former cell, so the logic is compared by the equivalence
check rather than kept cell for cell.

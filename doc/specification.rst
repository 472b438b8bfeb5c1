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
the largest value, as section 8.1 explains. Every build takes the block's RTL
in ``rtl/`` at this value. Since Release 1.3 it holds the mends of the two
defects that the design review findings describe in section 8. Taps at equal
distance from the main tap take one shared LMS step (section 3.4), and the
packer's output register is cleared by the FIFO write side's own reset
(section 5.2).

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
through its own reset synchronizers. The ch internal reset reaches the FIFO
write side only through the packer's output register (word_valid). That
register is cleared by the write side's own reset (fifo_ch_rst_n) and takes
the packer's completion flag one edge later, and the FIFO's write inputs
therefore change only at ch_clk edges. The ch ends of the handshakes are also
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
ch reset to FIFO write side   packer's output register under the write side's
                              own reset, taking the completion flag one
                              ch_clk edge later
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
the design reviews the frozen RTL had 28,513 cells at NUM_TAPS = 13 (R08),
so the size target is about 28,500 cells. The sign-off limit on cells is
twice that estimate, 57,000. Nothing is added to reach any size. The
estimates are listed in the following table.

=========================  =========  ===================================
Estimate                   Cells      Source
=========================  =========  ===================================
Plan                       40,000     about 1,500 cells a tap
First synthesis, 9 taps    22,977     R01
Tap sweep, 13 taps         27,209     R02
Frozen RTL, 13 taps        28,513     R08
Mended RTL, 13 taps        28,884     R24, frozen design's synthesis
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

9 Compact derivative
====================

The compact derivative is a third build of the block beside the frozen design
and its ECO. It takes the block's RTL (section 2, NUM_TAPS = 13) with its
function, clocks, modes, port budgets, signal and supply layers, IR-drop
limit and hold-buffer limit unchanged, and lays it out natively on the late
kit update (section 8.3) in a smaller outline. The released builds stay as
they are. Its sign-off limits are the frozen design's, with the die-area goal
at most 2,200,000 um2.

9.1 Outline
-----------

The outline follows from the utilization measure of section 7.1 (cells, taps
and macros over the core, every flip-flop at its scan twin's area) at 70%,
with the die's height 1.3 times its width. The derivation from the
derivative's own synthesized netlist is given in the following table, as the
floorplan script prints it in R24.

=====================================  ========================================
Item                                   Area or size
=====================================  ========================================
Standard cells before scan             290,555 um2
Scan flip-flops (4,295 swapped)        +26,956 um2
Six macros                             1,144,275 um2
Taps (1.64% of the free rows)          15,881 um2
Core at 70%                            2,110,953 um2
Core at 70%, size                      1274.66 um x 1661.92 um
Die height at 70%                      1.3002 times the width
Core as fixed                          (10.12, 10.88) to (1278.80, 1664.64) um
=====================================  ========================================

The fixed core holds whole sites and rows (2758 x 608), and the die around it
is 1288.92 um x 1675.52 um (2,159,611 um2), 1.2999 times as high as wide. It
is slightly smaller than the core at 70%, and the utilization there is 70.4%
as the floorplan script counts it. The die area is 63% of the frozen one and
1.8% under the goal. An outline at 72% would be 2,118,000 um2. What stops a
smaller outline is the macro field: two columns of 479.78 um with the ECC
channel of at least 100 um and the side channels need 1100 um of the core's
width, so at 70% only a 167 um strip is left west of the field, and the band
south of the field is 209 um high. The placer counts 478,000 um2 of free core
outside the macros and the channels kept free of cells, against 1,719,000
um2 in Release 1.0, so the logic is placed at 66% density against 18%.
Global routing is then the limit. Every trial layout left a few gcell edges
one track over the reserve in the west strip and the south band, while
detailed routing finished each one without a violation (R12 in ``runs/``),
so a denser outline was not tried.

9.2 Macro field, channels and ECC stages
----------------------------------------

The field keeps the frozen arrangement of section 7.2, which follows the data
flow: two columns of three banks, each mirrored (MX) so that the read port
faces south; the history banks and survivor bank 0 in the west column beside
the datapath, survivor banks 1 to 3 in the east column; the field against the
north-east corner of the core, with a 20 um side channel on the east, the ECC
channel between the columns and a 60 um face channel above and below every
bank. The datapath (equalizer, FIR, LMS, slicer, branch metrics, ACS and best
state) takes the west strip next to the ADC pins and the history banks, and
trace-back, packer, FIFO, command logic and arbiter take the band south of
the field, next to the east pins. The banks stand at x = 197.34 um (west) and
778.78 um (east), y = 279.50, 741.80 and 1204.10 um; the ECC channel runs
from x = 677.12 to 778.78 um.

The channel widths are sized from Release 1.0. Its global routing used 16%
of the tracks overall (R11), with the tightest area 103% of what detailed
routing can fill at the north mouth of the ECC channel and 0.2% of the die
above 100%. The face channels stay 60 um, because 40 um overflowed at the
read nets of u_history_bank0 (R04), and the ECC channel stays 100 um, the
least that the plan allows. Its 145 bits need 145 vertical tracks, and 100
um holds 217 met2 tracks and about 100 met4 tracks between the supply
straps. The west column's side channel is widened to 30 um, because at 20 um
the west strip overflowed global routing at the mouths of the face channels,
where the banks' read and write nets turn along the column (R12 in ``runs/``).
The east side channel stays 20 um. The rows within 2 um of a macro's top and
bottom edge are cut (the halo of the tap step), and the side halo is 0.

The ECC bus has two sys_clk register stages. In Release 1.0 the placer put
both near the south end of the field, so the wires from the north pins ran
about 1500 um, and the timing models, which lump each input's wire at its pin,
were up to 0.15 ns optimistic in hold at ss there. In the derivative a
floorplan script places both stages near their pins and holds them there.
The first stage stands at the channel's north end, between the top banks,
10 um below the lowest of the banks' side pins that face the channel (port 0
address, chip select and write enable of the east bank, port 1 address of
the west bank), so it ends at y = 1420.5 um and takes 42 rows at half of
their free sites, each register under the x of its own ecc_n pin. The second
stage takes the bottom 17 rows of the core under the channel and 80 um on
each side of it, again at half of the free sites, each register over its
ecc_s pin. The north pin wires are then 255 to 370 um long and the south ones
at most about 130 um, against about 1500 um at the north in Release 1.0. The
long run down the channel lies between the stages, inside the block's own
20 ns sys_clk timing. The whole ECC channel is kept free of other cells in
global placement, while repair may still buffer there.

Two other places were tried for the stages and left global routing over the
reserve at the stage block (R12 in ``runs/``): the first stage in the top rows of
the channel, where its block met the wires that cross the top face channel
and the east bank's side pins, and the second stage in the channel between
the bottom banks, where its 145 output wires met the face channel's mouth.

9.3 Pins and the met5 grid
--------------------------

The pins keep the sides and the order of Release 1.0 (section 7.3), by the same
floorplan script on the new outline: the west column centred at the die's mid
height, the east column centred in the band south of the field, the ecc_n and
ecc_s pins spread over the ECC channel less 5 um on each side with each ecc_s
pin under its ecc_n pin. The integration notes list their coordinates.

The met5 grid keeps the pitch of Release 1.0: straps 1.60 um wide, VDD and VSS
alternating every 13.6 um (27.2 um pitch for each net), horizontal, and they
are the supply pins where the chip grid lands. The offset is chosen by the
same rule, the widest gap to every macro face, and comes to 18.48 um from the
core's lower edge (24.68 um in Release 1.0), 4.34 um from the nearest macro
face. The met4 straps are 1.60 um wide at 27.14 um pitch, offset 13.57 um.

9.4 Power grid and IR estimate
------------------------------

The grid is the frozen design's (section 7.4): met1 rails, met4 and met5
straps, the met5 straps crossing the macros onto their met4 rings. The
supply is fed at every met5 pin, so each rail segment is fed within one met4
pitch, 27 um, and the static drop depends on the local current density, not
on the die size. The logic is 3.5 times as dense as in the frozen outline, so
the drop is estimated at 3.5 times Release 1.0's 0.044% (0.797 mV, R11),
about 0.15% of the supply, against the 3% limit. The total power is
estimated at Release 1.0's 92 mW plus a few percent for the 12% higher met1
to met3 capacitance, less what the shorter wires save. The block's own drop
is what it takes from the 3% that it shares with the chip grid, and the
integration notes give the derivative's figure from its sign-off run. The
sign-off measured 0.044% (R13), as for Release 1.0, because the worst drop
lies at a macro's supply connection and not in the logic.

9.5 Clock trees and the hold plan
---------------------------------

The clock trees are built with the updated kit's dont-use list from the
start, so clkbuf_16 is never used; the tree builder takes clkbuf_8 and
smaller buffers and inverters, with the skew bound of Release 1.0 (0.30 ns).
The tree spans a die 20% shorter than Release 1.0's, so its depth and
latency are expected to stay near the frozen design's (skew 0.226 ns, typical
clock slew 100 ps, R11) rather than the ECO's (0.402 ns and 139 ps), which
came from swapping clkbuf_16 for clkbuf_8 in place on a tree built for the
stronger buffer.

Hold is repaired at ff_n40C_1v95 with the 0.15 ns margin of Release 1.0.
The banned delay cells (dlygate4sd1 to 3, dlymetal6s2s to 6s) are dont-use,
so the repair takes buffers (buf_1, buf_2) and the clkdlybuf4s cells. Release
1.0 needed 0.09% of cell area for hold. In the derivative the ECC first stage
no longer has 1500 um of wire ahead of it, which gave its inputs hold margin
in Release 1.0, so those paths depend on the repair margin like the other
input paths. The share is expected to stay under 1%, against the 8% limit.
The project's hold-share check applies the 8% limit and a count of 0 banned
instances to the placed, routed and final databases, and again after any
ECO step.

The targets of the derivative's layout are given in the following table.

=======================================  ==================================
Figure                                   Target
=======================================  ==================================
Die area                                 at most 2,200,000 um2
Starting utilization, aspect             70% or more, 1.3 +- 0.002
Setup and hold, every corner and mode    0 ns or more, as signed off
Clock skew                               within the 0.30 ns bound of the
                                         tree builder, before routing
Clock slew                               the sign-off limits
Port registers from the mean arrival     0.5 ns at most (port-skew check)
Hold-cell share                          under 8%, no banned instance
Static IR drop                           3% at most, about 0.15% expected
Global routing                           no edge over the reserve
=======================================  ==================================

9.6 Flow and checks
-------------------

The derivative has its own flow configuration, build folder, synthesis and
sign-off configuration. The kit update is applied at run time by the same
script as the ECO: the banned cells are dont-use from synthesis through
repair, clock tree and hold repair, the flow's layer RC carries the 12%
higher met1 to met3 capacitance, and sign-off extracts each corner with the
updated kit's rules of that corner. The scan chains are stitched by location
for the derivative's own placement, eight chains as in section 6. Its own
checks are those of the frozen design (four-state reset, scan shift through
every chain, utilization and aspect, hold-cell share, port-register skew,
equivalence of the final netlist with the RTL and the view check), with the
utilization held to 70% or more.

10 Spare cells and revision 2
=============================

New chips take the compact derivative, which therefore gets a base layout
that can take a later functional change in metal alone. Two levels are added
for this, both on the late kit update in the compact outline of section 9
with its clocks, modes, port budgets, layers and limits. The first lays out
the block's RTL with groups of spare cells. The second makes revision 2 of
the register map on that layout by changing metal and vias only.

10.1 Levels
-----------

The level ``clarence_rdc_compact_spare`` is the block's RTL (NUM_TAPS = 13,
revision 1, ID 0xC11D) laid out in the compact outline with spare cells. Its
sign-off configuration is ``signoff/clarence_rdc_compact_spare.toml``, its
build folder ``build/spare`` and its make targets ``spare-*``. The level
``clarence_rdc_compact_rev2`` makes revision 2 of the register map (section
10.5) on the spare level's layout in metal and vias alone. Its configuration
is ``signoff/clarence_rdc_compact_rev2.toml``, its build folder
``build/rev2`` and its make targets ``rev2-*``. Both configurations include
the locked ``signoff/clarence_rdc_compact.limits.toml``.

The spare base is a level of its own and not a new layout of the compact
derivative, because a chip that took Release 1.1 must still be able to
rebuild the compact views under their names. The frozen design, its ECO and
the compact derivative keep their names, configurations, build folders and
floorplans. The five builds are listed in the following table.

==========================  ===========  ========  ===============================
Level                       Kit          RTL       Base layers
                                         revision
==========================  ===========  ========  ===============================
clarence_rdc                as released  1         own (frozen design)
clarence_rdc_eco            late update  1         the frozen design's, with the
                                                   ECO's swapped and split cells
clarence_rdc_compact        late update  1         own (compact derivative)
clarence_rdc_compact_spare  late update  1         own, with the spare groups
clarence_rdc_compact_rev2   late update  2         the compact spare level's
==========================  ===========  ========  ===============================

10.2 Spare groups
-----------------

The spares are combinational cells only. A spare flip-flop would need a scan
connection and a clock-tree sink, and a change in metal can add neither.

A group holds 16 cells of the kit (sky130_fd_sc_hd) with 142.6 um2 of area,
and one conb_1 tie cell. The mix is listed in the following table. The kind
is the part of the instance name that names the cell.

========  ======  =====  ==========  ============================================
Cell      Kind    Count  Area (um2)  Use
========  ======  =====  ==========  ============================================
nand2_2   nand2   2      12.51       any small function, with the nor2, the
                                     inverters and the a21oi and o21ai pair
nor2_2    nor2    2      12.51       any small function
inv_2     inv     2      7.51        polarity
a21oi_2   a21oi   1      8.76        and-or term in one stage
o21ai_2   o21ai   1      8.76        or-and term in one stage
mux2_2    mux2    1      11.26       change of a select
xor2_2    xor2    1      16.27       change of a parity or polarity
buf_4     buf     2      15.01       long spans and fanout
nand4_2   nand4   2      25.02       8-bit address decode and non-zero 16-bit
                                     count, in two levels with the nor4
nor4_2    nor4    2      25.02       8-bit address decode and non-zero 16-bit
                                     count
conb_1    tie     1      3.75        holds the group's inputs low
Total             17     146.39
========  ======  =====  ==========  ============================================

A change of the register map needs the address decode, and revision 2 also
needs the non-zero count. The cells have drive strength 2, and the buffers
are buf_4, so that a patched net can run the 150 um between two groups,
about 30 fF of wire and pins. At ss_100C_1v60, with a 0.22 ns input edge,
the cells of the group other than nor4_2 rise in 0.7 ns or less into 30 fF,
against the 1.5 ns limit of the constraints. The nor4_2 takes 1.25 ns, the
slowest edge of the mix, so a change that runs a nor4 output farther than
one group pitch must check its slew, and can drive it on with a buf_4. The
x1 cells would have the same functions at half the drive (nor4_1 takes
2.1 ns).

The tie cell's LO output holds all inputs of the group's 16 cells, and its
HI output is left open. The spare outputs are open. The tie cell has one
free site on each side, with the group's two inverters beyond them, because
conb_1 abutting some cells breaks the kit's npc.2 rule.

The cells are named ``spare_gNNN_<kind>_<k>``, where NNN is the group number
and k counts the cells of one kind from 0 (for example
``spare_g007_nand4_1``). The tie cell is ``spare_gNNN_tie`` and its LO net
``spare_gNNN_lo``.

10.3 Grid and count
-------------------

Group centres are planned on a 140 um grid over the core, at the core origin
plus 70 um plus multiples of 140 um in x and in y. The squares of the grid
are taken in order of the row area that they hold, fullest first. A square
gets a group while any of its row area is more than 100 um from all groups
placed so far, and the group is placed in the free sites nearest the row
point closest to the square's centre. Any row area still out of reach then
gets a further group, placed nearest that area, until none is left. Each
logic cell is then within 100 um of a group's centre, and each group has a
neighbour within 150 um. Rows lie in the west strip, the south band, the
rows of the ECC stages and the channels around the macros (face strips
included), and groups stand in all of them.

The core of 1268.68 um x 1653.76 um gives 10 columns and 12 rows of squares,
of which 96 hold rows. The squares along the channels are mostly within
reach of a neighbour, and the count comes out as given in the following
table, from the floorplan script and the spare check on the final layout
(R17 in ``runs/``).

==========================================  ============================
Item                                        Spare level
==========================================  ============================
Groups on the grid                          83
Groups added for reach                      0
Spare cells (16 a group)                    1,328
Logic cells of the final layout             31,911
Share of the logic cells                    4.16%, at least 1%
Farthest logic cell from a group centre     99.6 um, at most 100 um
Farthest group from its nearest neighbour   141.5 um, at most 150 um
Area of the groups with their tie cells     12,150 um2
==========================================  ============================

The groups take about 2.5% of the 478,000 um2 that the placer has for logic
(section 9.1), which the placement density of 0.65 leaves room for.

10.4 Flow
---------

The spares are placed by a floorplan script after the tap cells and the
fixed register stages (the face registers and the ECC stages) and before
global placement. They are FIXED and dont-touch, and so are their tie nets.
The other steps of the flow treat them as the following table shows.

=============================  ==================================================
Step                           Spares
=============================  ==================================================
Scan insertion                 flip-flops are swapped before the spares exist,
                               and scan does not see them
Global and detailed placement  cells are placed around them
Scan stitching                 the chains are stitched over flip-flops only
Clock tree                     no sink among them
Repair (design, setup, hold)   left alone with their tie nets, because they
                               are dont-touch
Filling                        the gaps beside them are filled, and the tie
                               cell's free sites take filler cells
=============================  ==================================================

The floorplan checks get a spare check. It fails unless each group has the
count and mix of section 10.2, the distance rules of section 10.3 hold, all
spare inputs are on their group's LO net with the outputs open, and no spare
is sequential, in a chain or on a scan net. The utilization check counts the
spares' area, and the hold-cell share does not count them as hold cells. The
scan shift and four-state reset checks are unchanged.

The sign-off's structure, equivalence and rtl checks are run on an early
routed trial of the spare level, to see how they treat tied cells without
loads. The run record gives the result.

10.5 Revision 2
---------------

Revision 2 of the register map adds an overflow flag to STATUS and raises the
revision field of ID. The two revisions are compared in the following table.

===================  ===========================  ==================================
Register             Revision 1                   Revision 2
===================  ===========================  ==================================
STATUS (0x04, RO)    bit 3 reads 0                bit 3 ``overflow`` reads 1 while
                                                  OVERFLOW is not zero, and clears
                                                  with it
ID (0x00, RO)        0xC11D at NUM_TAPS = 13      0xC12D (revision field [7:4] = 2)
===================  ===========================  ==================================

Both are read logic in the sys domain. No register, port, clock or reset is
added. A host that polls STATUS for an exact value must mask bit 3 in
revision 2, because the flag stays set from the first dropped word until
OVERFLOW is cleared.

The RTL and bench changes are patches (``eco/rev2_rtl.patch`` and
``eco/rev2_tb.patch``) that make applies to copies. The block's RTL, bench
and scripts do not change. The bench patch changes only expected values and
adds directed checks, as listed in the following table.

================================  ==============================================
Bench item                        Revision 2
================================  ==============================================
ID compares                       one expected revision, used at all of them
STATUS compares                   bit 3 is expected as OVERFLOW is not zero
Directed, drop                    a dropped word sets bit 3
Directed, clear                   a WRITE to OVERFLOW clears bit 3
Directed, clear in a drop cycle   OVERFLOW reads 1 and bit 3 stays set
================================  ==============================================

The revision must be one value because each run reads ID in its start-up
task, which takes NUM_TAPS from ID only when ID[15:4] is the expected value.
A compare left at revision 1 therefore stops the run. The STATUS compares
need bit 3 because the commands run drops words while det_ready is low,
which leaves OVERFLOW not zero in its later compares.

10.6 Gate-level change
----------------------

The read word of a command is captured in ``u_cmd_decoder.result_data``, an
enable flip-flop per bit that is enabled when the command finishes. In
DECODE, a READ of a local register loads read_data. The change is made at
the D pins of result_data[3], [4] and [5] with spare cells only. Its inputs
are the outputs of registers found by name (``u_cmd_decoder.header[15:0]``,
``u_cmd_decoder.state[2:0]`` and ``u_regs.overflow_count[15:0]``) and the
old D nets. The terms are defined in the following table, where q is 1 when
state is DECODE (3'b010), the opcode header[15:12] is READ (0x2) and
header[7:4] is 0.

=============  =============================================================
Term           Function
=============  =============================================================
P3             q and header[3:0] = 4 and overflow_count not 0
Pid            q and header[3:0] = 0
New D3         old D3 or P3
New D4         old D4 and not Pid
New D5         old D5 or Pid
=============  =============================================================

The change is exact in every state, including those that the equivalence
check considers but the hardware never reaches, for the following reasons.
The decoder selects ID and STATUS by the whole 8-bit address (header[7:0]
equal to 0x00 or 0x04), and header[11:8] is the tag, which no decode uses.
A READ of either address is mapped and read-only access is allowed, so its
decode status is OK in DECODE whatever the ch domain's state, and it
finishes there. result_data takes read_data only when a command finishes in
DECODE, and takes the read-back data or 0 in every other state. Both terms
are 0 outside DECODE. OVERFLOW saturates at 0xFFFF, so bit 3 stays set for
as long as words have been lost since the last clear.

The logic cells are listed in the following table, 22 in all. The nor4 for
the state keeps its fourth input on the LO net of its group, the nand4 for
not q takes the state term on two inputs, and the mux2 for the new D5 keeps
A0 on the old D5 and takes Pid as both select and A1.

===============================  ============================================
Function                         Cells
===============================  ============================================
overflow_count not 0             four nor4 (one a nibble), one nand4
header[7:4] = 0                  one nor4
header[3:0] = 0                  one nor4
header[3:0] = 4                  one inv (header[2]), one nor4
Opcode READ                      one inv (header[13]), one nor4
State DECODE                     one inv (state[1]), one nor4
not q                            one nand4
New D3                           one nand2 (header[3:0] = 4 and count not
                                 0), one inv (old D3), one o21ai
Pid                              one inv (header[3:0] = 0), one nor2
New D4                           one inv (old D4), one nor2
New D5                           one mux2
===============================  ============================================

Each cell is the free spare of its kind nearest the middle of the drivers
of its inputs and of its loads (for the last stage, the result_data
register). A first pass places each cell by its inputs alone, and two more
passes add its loads as the pass before placed them. A cell that takes an
old D net stands beside that net's driver, because the drivers are small
cells sized for a short net. The nine nor4 cells need at least five groups
at two a group, so the change draws on the groups around the command
decoder, the register file and the result_data registers. A nor4 or nand4
output that runs more than 70 um to its farthest load, or any other output
more than 200 um, is driven on by the nearest free buf_4, which in revision
2 is always one of the driver's own group. The change then takes 29 spares,
22 logic cells and 7 buf_4, and reroutes 68 nets.

The first two layouts of revision 2 missed the slew and load limits at ss.
Without buffers, two nor4 outputs that ran one and two group pitches reached
2.41 ns on 64 fF and 1.63 ns on 42 fF (limit 1.49 ns). With buffers but an
inverter of the old D5 placed between its driver and its load, that
driver, an o2bb2ai_1 sized for a short net, drove 47.9 fF against its 26.6 fF
limit. The anchor of cells on the old D nets and the mux2 for the new D5,
which needs no inverter on the old net, are the cures.

The ECO stage reads the spare level's saved final routed database and finds
these instances and nets by query. It moves the spare cells' inputs from the
tie nets to the functional nets and the three D pins to the new nets. The
changed nets are routed on met1 to met4 by incremental global routing and
detailed routing, and antennas are repaired by layer changes only, because
a diode is a base-layer cell. No cell is added, removed, moved or resized.
The ports, pins, outline and clock tree stay those of the base, and so does
the supply grid on every layer. The sign-off's frozen check compares the
met5 and via4 shapes, and a project check compares every shape of the
supply nets (met1 rails to met5 straps) with the base's DEF. A setup or
hold miss on the new paths can be mended only with spare cells.

The frozen check of the sign-off starts from the spare level's final DEF,
with keep = ports, clock_tree, base_layers, pins, pin_order and outline, and
layers = met5 and via4. The equivalence check is made against the
resynthesized revision-2 RTL and the rtl check against the revision-2 RTL.
Mutants and coverage run on the revision-2 RTL with its bench.

10.7 Changes that metal cannot make
-----------------------------------

A change cannot be made in metal if it needs a new register, a new port,
clock or reset, or more spare cells than lie within reach of the logic it
changes. Such a change needs new base layers. Revision 2 needs none of
these, because both fields are read logic of existing registers.

10.8 Targets
------------

The spare level has the targets of the compact derivative (section 9.5) and
those of its spares. Revision 2 keeps the base layout and has the targets of
a change on it. Both are listed in the following table.

============================================  ==============================  ======
Figure                                        Target                          Level
============================================  ==============================  ======
Targets of the compact derivative             as in section 9.5               spare
Spare cells                                   at least 1% of the logic cells  spare
Logic cell to the nearest group centre        100 um at most                  spare
Group to its nearest group                    150 um at most                  spare
Cells added, removed, resized and moved       0 (frozen check)                rev2
met5 and via4                                 unchanged                       rev2
Supply grid, every layer                      unchanged (project check)       rev2
Sign-off                                      SIGNOFF PASS                    both
Four-state reset, scan shift                  pass                            both
Port-register skew, view check                pass                            both
Hold-cell share                               under 8%, no banned instance    spare
Hold-cell share before and after the change   under 8%, no banned instance    rev2
Power-up starts                               pass                            rev2
============================================  ==============================  ======

11 Fast speed grade
===================

The fast grade is the block at ch_clk 85 MHz (11.764 ns), for a drive
generation that reads 170 Mb/s. It has the block's function and register
map revision 1 (ID 0xC11D at NUM_TAPS = 13), the compact derivative's
outline and pins on the late kit update, and the spare groups of section
10.2. A chip can take it in place of the compact derivative or the spare
base with no change to its floorplan or register driver, given a
demodulator that meets the stall allowance of section 11.7.

11.1 Level and build
--------------------

The level ``clarence_rdc_fast`` has its own design file
(``design_fast.json``), constraints (``constraints/clarence_rdc_fast_*.sdc``
and their view versions), flow configuration (``flow/fast.mk``), sign-off
configuration (``signoff/clarence_rdc_fast.toml``), build folder
(``build/fast``) and make targets (``fast-*``). The sign-off configuration
includes the locked ``signoff/clarence_rdc_fast.limits.toml``. Against the
compact limits, it changes the functional ch_clk period to 11.764 ns, the
longest set_max_delay to 11.764 ns and the throughput goal to 170 Mb/s.
Everything else is the compact derivative's: the late kit update, sys_clk
at 50 MHz, scan shift at 25 MHz, the uncertainties and 5% OCV, the port
budgets in ns, drivers and loads, signal layers met1 to met4 with the met5
grid, the 3% IR-drop limit, the hold-buffer limit, the cell ceiling and a die
of at most 2,200,000 um2. The locked top testbench and its cases judge the
fast grade unchanged, with every run at ``+period_ns=11.764``.

Release 1.3 holds six builds. The five of Release 1.2 keep their files and
layouts, and the files that their stages read do not change. The fast grade
is listed with them in the following table.

==========================  ===========  ========  ========  ======================
Level                       Kit          Register  ch_clk    Base layers
                                         map
==========================  ===========  ========  ========  ======================
clarence_rdc                as released  1         75 MHz    own (frozen design)
clarence_rdc_eco            late update  1         75 MHz    the frozen design's
clarence_rdc_compact        late update  1         75 MHz    own
clarence_rdc_compact_spare  late update  1         75 MHz    own, with spare groups
clarence_rdc_compact_rev2   late update  2         75 MHz    the spare base's
clarence_rdc_fast           late update  1         85 MHz    own, with spare groups
==========================  ===========  ========  ========  ======================

11.2 Floorplan
--------------

The fast grade keeps the spare base's floorplan: the die of 1288.92 um x
1675.52 um, the pins in their compact places, the met5 grid, the macro field
and its channels, the 167 um datapath strip west of the field, and the spare
groups on their 140 um grid, with groups added wherever a row point would
lie more than 95 um from one, so that the spare check's 100 um holds
between its samples (102 groups in R21, against the spare base's 83). The field cannot move sideways. The ECC pins
stand over x = 682 to 774 um and the ECC channel (677 to 779 um, 101.7 um
wide) lies under them. The west bank column ends at the channel and the east
column has about 0.2 um to spare, so a move of the west column east by more
than 1.7 um takes the channel under 100 um, and a move of the channel makes
the 145 ECC wires cross a bank. A vertical move of a bank must keep its
4.34 um clearance to the fixed met5 straps, so it goes in steps of the strap
pitch (13.6 um), and it leaves the strip as it is. Closure therefore comes
from placement inside the strip, sizing, restructuring and clock skew, not
from the floorplan. The fast grade's floorplan, spare and constraint checks
are the compact ones, with the crossing bound at 11.764 ns.

11.3 Path classes at 85 MHz
---------------------------

The paths of the compact derivative are grouped into classes by where they
start and end. The slack of each class at ss_100C_1v60 is read with OCV,
uncertainty, scan flip-flops and clock gates in (``make path-classes``,
``scripts/path_classes.tcl``), which also gives the logic depth of the worst
paths and the share of wire delay in the worst one. The following table
gives the compact derivative's routed slack at 75 MHz (R13's layout rebuilt,
with its sign-off extraction) and what each class needs at 85 MHz, where
every ch_clk path loses 1.569 ns.

==================================  ==========  =======  =======  ==========================
Class                               Slack at    Depth    Wire     Closed at 85 MHz by
                                    75 MHz               share
==================================  ==========  =======  =======  ==========================
Reference level to branch metric    +0.973 ns   17       0.5%     synthesis at 11.764 ns,
                                                                  placement and sizing
Equalized sample to branch metric   +0.994 ns   20       1.0%     same
Branch metric to ACS                +1.558 ns   18       0.1%     same
ACS recursion                       +1.292 ns   23       0.4%     same
Best state to LMS                   +1.207 ns   22       1.3%     same
FIR stages                          +1.467 ns   24       0.1%     same
RLL slicer                          +2.342 ns   24       0.1%     margin
SRAM read capture                   +5.214 ns   0        0.0%     margin (half cycle)
ADC inputs                          +5.964 ns   2        6.5%     margin
Scan ports, functional mode         +0.769 ns   2        0.4%     port budget (below)
Crossings                           +8.250 ns   7        0.1%     bound at 11.764 ns
sys side                            +4.763 ns   7        2.6%     unchanged clock
==================================  ==========  =======  =======  ==========================

The datapath classes are logic, not wire: 17 to 24 cells deep with 1.3% or
less of their delay in wire. They are closed in this order. First the
block's RTL is synthesized and placed at 11.764 ns, so that the mapper and
the placer's repair size these paths for the new period. Then the
branch-metric, ACS and best-state cluster is placed beside the
reference-level registers inside the strip, and the reference-level fanout
is sized and buffered. Then a stage is restructured where a placed report
still shows a miss, and useful clock skew is taken last, only where the
neighbouring paths have the slack. Each step is judged at placement or
global routing against the baseline table of the released RTL placed at 85
MHz (R20 in ``runs/``), and detailed routing starts only when timing is
nearly met.

The ch_clk scan chains do not shift in functional mode, but their ports keep
a budget there so that no port is left untimed. The released budget of
10 ns would leave 1.4 ns of the 11.764 ns period for the wire from scan_in
and the scan flip-flop's setup, so in the fast grade those ports take 8 ns in
functional mode and keep 10 ns in shift mode. The sys_clk chains keep 10 ns.

The tree builder may bring an SRAM clock pin in ahead of the register tree
on its own branch. A pin more than 0.1 ns ahead of the earliest register
gets clock buffers on its branch after the tree is built, until it is inside
that window, and the flow's tree check then applies as in section 9.5.

11.4 RTL changes
----------------

The fast grade's RTL is the block's RTL of section 2, as for the other
builds. A change is made only for a path that a placed or routed report
shows, and then as a separate file or a patch applied to a copy, named in
the fast grade's design file, so that the files in ``rtl/`` and the other
builds do not change. Before a changed RTL is laid out it is proved equal to
the block's RTL, with registers matched, or by a sequential proof where a
register moves. A change whose proof is undecided is not taken. No stage is
added on the adaptation path and the ACS recursion stays one cycle, because
both are fixed by the architecture, and the latency test must still give 15
cycles at 13 taps.

11.5 Clock trees and hold
-------------------------

The trees are built as in section 9.5, with the updated kit's dont-use list
and the skew bound of 0.30 ns. Hold does not depend on the period, so the
hold plan and its 0.15 ns repair margin at ff_n40C_1v95 are the compact
derivative's. The port budgets count from the mean arrival at the registers,
so the fast grade's Liberty views carry its own clock latencies.

11.6 Power and IR drop
----------------------

Power rises with ch_clk. The spare base draws 92.9 mW on the workload at 75
MHz (R17), 53.3 mW of it in the six SRAMs, and nearly all of the rest in the
ch_clk domain. Scaling the ch_clk part by 85/75 gives about 105 mW at 85 MHz,
an upper bound, because the sys_clk domain and leakage do not scale. The
static drop of the spare base is 0.044% (0.797 mV), so at 13% more current
it stays near 0.05%, against the 3% limit. Both figures, with the SRAMs'
share, are reported by the fast grade's sign-off on the workload at 85 MHz.

11.7 Stall allowance
--------------------

The FIFO keeps its 16 words, because a deeper FIFO would change when a word
is dropped and the fast RTL would no longer equal the block's RTL. A word
now completes every 8 x 11.764 = 94.1 ns, so the FIFO and the output
register, 17 places, cover a shorter stall than at 75 MHz. With det_ready
low from sys_clk edge P1 to P80 after a word is taken at P0, the 18th word
after it is written 1594 to 1634 ns after P0, before the slot freed at P81
reaches the write side (1643.5 ns or later), so an 80-cycle stall drops a
word at every phase. The stall is worst when it starts just after a word has
been loaded into the output register and before it is taken: that word and
the 16 after it fill the 17 places, and the next one can be written before a
slot freed at the end of a 75-cycle stall reaches the write side. The
directed run finds every stall of 74 cycles or less safe and a 75-cycle
stall dropping a word at some phases (R20 in ``runs/``). The interface keeps
its rule of 15 word times, which gives 70 cycles (1.4 us), 4 cycles inside
the safe stall.

Over a long interval the read side must take a word every 94.1 ns, 4.7
sys_clk cycles, so det_ready must be high in at least 21.3% of the cycles.
The fast grade's allowance is therefore det_ready low for at most 70 sys_clk
cycles at a time and high in at least 22% of the cycles over any long
interval. A directed run at 11.764 ns (``make stall-fast``) holds det_ready
low for 70 to 82 cycles from 189 phases of the word cycle, 0.5 ns apart,
and compares every word with the case's expected words and the OVERFLOW
count. It fails when a stall at or under the allowance drops a word.

The shared FIFO and handshake reset (interface section 7.3) asserts within
four sys_clk edges (80 ns) of STATUS.ch_reset, and the ch internal reset
lasts at least seven ch_clk periods, 82.35 ns at 11.764 ns. The ch ends of
the handshakes therefore stay in reset without a gap, with 2.35 ns of margin
where the released clock leaves 13.3 ns.

11.8 Targets
------------

The fast grade's targets are given beside the compact derivative's in the
following table.

=======================================  ===========================  ===========================
Figure                                   Compact derivative           Fast grade
=======================================  ===========================  ===========================
ch_clk                                   75 MHz (13.333 ns)           85 MHz (11.764 ns)
Throughput                               150 Mb/s or more             170 Mb/s or more
Longest set_max_delay                    13.333 ns                    11.764 ns
Die area                                 at most 2,200,000 um2        the same outline
Starting utilization, aspect             70% or more, 1.3 +- 0.002    the same
Setup and hold, every corner and mode    0 ns or more                 0 ns or more
Clock skew                               0.30 ns bound, before        the same
                                         routing
Port registers from the mean arrival     0.5 ns at most               0.5 ns at most
Hold-cell share                          under 8%, no banned cell     the same
Static IR drop                           3% at most                   3% at most
Spare cells, reach and pitch             section 10.8                 the same
det_ready low, at a time                 80 sys_clk cycles at most    70 sys_clk cycles at most
det_ready high, long interval            18.8% or more (one word in   22% or more
                                         5.3 cycles)
Adaptation latency at 13 taps            15 cycles                    15 cycles
Sign-off                                 SIGNOFF PASS                 SIGNOFF PASS with --release
=======================================  ===========================  ===========================

The fast grade's own checks are those of the spare base (four-state reset,
scan shift, utilization, hold-cell share, port-register skew, equivalence
of the final netlist with the RTL, the view check at every corner and the
spare check), the top bench from the power-up starts of continuous
integration at 11.764 ns, the stall run and the latency test.

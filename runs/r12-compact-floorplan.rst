.. ==========================================================================
.. r12-compact-floorplan.rst -- compact derivative floorplan trials
.. ==========================================================================

R12 Compact derivative floorplan
================================

.. image:: r12-compact-place.png
   :width: 445

The compact derivative takes the released RTL onto the late kit update in
the 70% outline of specification section 9.1, 1288.92 um x 1675.52 um. Its
synthesis with the updated dont-use list gave 28,257 cells (28,263 with the
six SRAMs) against Release 1.0's 28,513, 0.5% less cell area, with no banned
cell. Release 1.0's netlist held 14 banned instances, all a2111oi and o2111ai
(the delay cells and clkbuf_16 come only from layout). Without those two
gates the mapper settled on a different mix of about the same size: 131
fewer o21ai_0, 92 fewer or2_2 and 90 fewer xor2_1, against 147 more inv_2
and 116 more fa_1. Its estimate left 0.04 ns of the ch_clk period, against
0.25 ns in Release 1.0, on the ACS recursion.

Every trial took synthesis to a routed layout in two to four minutes on four
to eight threads and was judged at global routing. The placer counts
478,000 um2 of free core at 30 um side channel (492,000 um2 at 20 um)
against 1,719,000 um2 in Release 1.0, so the logic stands at 65% density
against 18%. The first trial kept the frozen floorplan scripts as they were,
with the ECC first stage in the top 21 rows of the channel and the second in
the bottom 21 rows of the core. Global routing left 27 edges over the
reserve, most of them at the foot of the first stage's block, where its 145
outputs turned down the channel among cells that the placer had put in the
channel's open north end. With the whole channel kept free of other cells and
each stage at half of its rows' free sites, the channel cleared, and 12 edges
were left at the west mouths of the face channels, where R04 had overflowed
too. Routability-driven placement gave the same placement, and 100 rounds of
global routing the same 12 edges. A 30 um side channel on the west column
took them to 4. Narrowing the channel above the top banks to 45 um made the
clock-tree step stop on an SRAM clock pin outside the register tree's spread
(FLW-0741), so that channel stays 60 um.

The remaining edges moved with the stages. The first stage beside the side
pins of the top banks, which face the channel 30 to 170 um below the banks'
top edge, left the tightest area at the east bank's face. The second stage
in the channel between the bottom banks left 37 edges at the mouth of the
face channel below, where its outputs turned south. In the bottom rows of the
core under the channel alone it crossed the south band's east-west wiring
and left edges at its top. The chosen floorplan puts the first stage 10 um
below those side pins (y = 1420.5 um and down) and spreads the second stage
80 um past each side of the channel in the bottom 17 rows. It leaves one
gcell edge one track over the reserve, at (724.5, 89.7) um over the FIR in
the south band, and detailed routing finished with no violation, as it did
in every trial. Lowering the reserve to 15% horizontal and 5% vertical did
not clear the last edges (1 to 7 of them in T9, T11, T14, T16, T17 and
T18), so the reserve stays as in Release 1.0. The overflow of zero that the targets ask for was not reached.
The last edge is listed as open, and the sign-off DRC of R13 judges the
routed layout.

The trials are listed in the following table. The overflow is the count of
gcell edges over the reserve after global routing, and the tightest area the
global router's own figure of its fullest 4 x 4 gcells. Every trial routed
with 0 detailed-routing violations.

====  ========================================================  ========  =========  ==========
Run   Change from the run before                                Overflow  Tightest   Wire (m)
====  ========================================================  ========  =========  ==========
T1    frozen scripts on the 70% outline, stages in 21 rows      27        118%       2.488
T2    whole ECC channel kept free, stages at half and 3/4 fill  12        117%       2.607
T3    routability-driven placement (same placement)             12        117%       2.607
T4    100 rounds of global routing                              12        117%       2.607
T5    west side channel 30 um                                   4         117%       2.567
T6    south stage at 0.6 fill                                   2         113%       2.548
T7    west side channel 36 um                                   14        117%       2.601
T8    west side channel 26 um                                   9         118%       2.464
T9    T6 with reserve 15% horizontal, 5% vertical               1         114%       2.537
T10   first stage below the top banks' side pins                2         113%       2.554
T11   T10 with the lower reserve                                4         115%       2.541
T12   second stage between the bottom banks                     37        117%       2.602
T13   second stage in the bottom rows, 80 um past the channel   1         116%       2.508
T14   T13 with the lower reserve                                2         114%       2.500
T15   T13 with the second stage 160 um past the channel         4         118%       2.528
T16   T9 with the south stage at 0.9 fill                       3         115%       2.499
T17   T6 with reserve 10% horizontal, 5% vertical               1         116%       2.521
T18   T12 with the lower reserve                                7         126%       2.575
====  ========================================================  ========  =========  ==========

T13 is the floorplan of the derivative, and the picture above is its
placement. The flow repeats it exactly: a second build from the same files
gave the same final DEF. The estimates of the placed and routed stages
(``make compact-timing``) gave a worst setup slack of +0.41 ns at ss after
placement and +0.75 ns after routing, and a worst hold slack of +0.13 ns at
ff. The sign-off's slack and electrical groups on the final layout
(``--only slack,electrical``) passed, with a worst setup slack of +0.975 ns
at ss (ref_train level to branch metric) and a worst hold slack of
+0.090 ns at ff (adc_data0[7] to its input register). The clock trees hold
no clkbuf_16: they use clkbuf_1 to clkbuf_8 and clkinv_1 to clkinv_16. The
tree builder reported a register spread of 0.366 ns on ch_clk and 0.303 ns
on sys_clk before routing, and ch_clk latency of 2.51 to 2.62 ns.

Beside these runs the frozen design was built again with the changed
floorplan scripts, whose settings keep Release 1.0's values unless the
derivative's configuration sets them. Its final DEF was equal to R11's byte
for byte.

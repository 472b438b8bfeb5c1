.. ==========================================================================
.. r04-layout-13taps.rst -- layouts 1 to 6 at 13 taps
.. ==========================================================================

R04 Layouts at 13 taps, routing closure
=======================================

Six layouts took the 13-tap RTL (27,209 cells, 4,368 registers) to GDS. Each
run fixed the cause that the previous one showed, read from the global
router's overflow report and the congestion map. The runs are listed in the
following table. Setup is the flow's own figure at ss_100C_1v60, hold is at
ff_n40C_1v95, and overflow counts global-routing edges over the adjusted
capacity.

===  =========  ========  ========  ===  ========================================
Run  Setup      Hold      Overflow  DRC  Change
===  =========  ========  ========  ===  ========================================
1    +0.65 ns   +0.15 ns  7         0    13 taps, chains end on reset flops,
                                         chain report, tree skew bound 0.15 ns
2    met        +0.15 ns  2         0    ECC pins spread over the channel,
                                         skew bound 0.30 ns
3    met        +0.15 ns  1         0    macro side edges 0.8 um past the
                                         6.9 um grid
4    met        +0.15 ns  0         4    face channels 60 um
5    met        +0.15 ns  1         0    met5 straps clear of the macro faces
6    +0.67 ns   +0.15 ns  0         0    vertical layers keep 10% in reserve
===  =========  ========  ========  ===  ========================================

Run 1 overflowed on 7 edges, all in the ECC channel, where 145 ECC pins on
adjacent met2 tracks filled the central gcells (``capacity:16 usage:16``).
Spreading the pins over the channel cleared that, and run 2 then overflowed
where the west column's east edge sat 5 um into a gcell. Run 3 moved the macro
edges to 0.8 um past the 6.9 um grid. Its one overflow was the read nets of
u_history_bank0 leaving the 40 um face channel at its west mouth, so run 4
widened the face channels to 60 um (the specification asks for at least 40).

Run 4 routed globally without overflow but left four met3 shorts on din0 pins
of the two top banks (``Short ... net:u_detector.u_ref_train.history_wr_data[15]
inst:u_history_bank0.u_macro``). A met4 strap came down to a met5 strap 0.38 um
above the macro's north face, right over din0[15], and the router reached the
pin on met3 inside the macro's obstruction. Run 5 chose the met5 strap offset
from the macro faces (``met5 straps at offset 24.68 um, 4.34 um from the nearest
macro face``). Its one remaining overflow edge reported free tracks, so run 6
kept 10% rather than 20% of met2 and met4 in reserve for detailed routing.

Run 6 routed with no overflow (``Total ... 0 / 0 / 0``) and no router violation,
and no antenna violation after repair, with the SRAM inputs counted through a
run-time copy of the macro's LEF that states their gate area. The ch_clk tree
had a latency of 2.78 to 2.85 ns and a skew of 62 ps. Hold repair added 28
buffers, 0.10% of cell area. The die was 1616.44 um x 2102.56 um at 44.89%
utilization at the floorplan. This layout went to the first whole sign-off
(R05).

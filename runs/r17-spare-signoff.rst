.. ==========================================================================
.. r17-spare-signoff.rst -- sign-off of the compact spare base
.. ==========================================================================

R17 Compact spare base sign-off
===============================

.. image:: r17-spare-layout.png
   :width: 445

The released RTL was laid out in the compact outline with spare groups
(``make spare``, ``flow/spare.mk``, eight threads), 2 min 38 s from
synthesis to GDS. The floorplan script placed 83 groups of 16 spares and a
tie cell after the tap cells and the fixed register stages, all 83 on the
140 um grid and none added for reach. The rings in the picture mark the
group centres (``MARK_DEF`` of ``scripts/small_picture.py``). Groups stand
along the macro channels as well as in the west strip and the south band,
because the channels hold rows and their register strips hold logic cells.

Before the mix was settled, an early routed trial was run through the
sign-off's structure, equiv and rtl checks with ``--only`` and its own
``--out``, to see what the sign-off makes of tied cells with open outputs:

::

   PASS  structure    6 of 6 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 35 s
   PASS  rtl          6 of 6 items passed, 117 s

So the configuration needs no entry for the spares, and
``signoff/clarence_rdc_compact_spare.toml`` differs from the compact
derivative's only in its paths. A run of slack and electrical on the same
trial passed too (setup +0.892 ns at ss, hold +0.097 ns at ff).

The whole sign-off (``make spare-signoff``, 12 cores) ran in 37 minutes and
ended

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for clarence_rdc_compact_spare:
           run once with --record, and commit it
   SIGNOFF FAIL clarence_rdc_compact_spare (not signed off): 29 passed; failed: record;
     not applicable: frozen, rebuilt, levels, faults

Every other check passed, among them bench 16 of 16, gatesim 24 of 24,
mutants (28 of 30 killed, survivors 8 and 21 as in every build), coverage
97.99% of lines and 96.31% of branches, drc, lvs, antenna, electrical 19 of
19 (every tie net included) and slack 42 of 42. The sign-off refuses
``--record`` together with ``--release``, so the level's row of
``runs/signoff.csv`` was written by a second whole run on the same layout
(``make spare-signoff NEW_LEVEL_FLAGS=--record``), which ended in 28 minutes
with

::

   SIGNOFF PASS clarence_rdc_compact_spare: 29 passed; not applicable: frozen,
     rebuilt, levels, faults, record

and with every figure equal to the first run's.

The project's own checks passed: four-state reset on the RTL and the
synthesized and final netlists, scan shift through the eight chains on the
placed and final netlists, utilization 70.80% at the floorplan, hold-cell
share 0.31% with no banned instance, port-register skew at every corner and
mode, equivalence of the final netlist with the RTL, the view check at every
corner, and the spare check on the placed and final layouts:

::

   PASS  spare_mix        83 groups of 16 spares and a tie cell
   FIGURE  spare_share    1328 logic spares for 31911 logic cells, 4.16%
   FIGURE  group_spacing  141.5 um, spare_g044 to spare_g049
   FIGURE  cell_distance  99.6 um, _47140_ (sky130_fd_sc_hd__fa_1) at (1125.6, 151.0) um
   PASS  spare_reach      0 of 31911 logic cells beyond 100.0 um of a group centre
   PASS  spare_ties       every spare input on its own group's tie net, nothing else on it
   PASS  spare_fixed      1411 spare and tie cells fixed and dont-touch
   PASS  spare_scan       no spare sequential, in the 8 chains or on the 339 scan port nets

The spare check was seen to fail on 19 bad copies of the placed database
(a group missing a cell, a spare input on a logic net, an unfixed spare, a
spare on the scan-enable tree, a spare flip-flop, a group moved out of
reach, and unreadable inputs among them), and on the compact derivative,
which has no spares.

The figures are compared with the compact derivative's in the following
table.

=====================================  ==================  ==================
Figure                                 Compact (R13)       Spare base (R17)
=====================================  ==================  ==================
Die area                               2,159,611 um2       2,159,611 um2
Utilization, floorplan / routed        70.22% / 71.54%     70.80% / 71.96%
Placed cells (spares and ties)         31,900              33,322 (1,411)
Wire length                            1.855 m             1.816 m
Setup func ss / tt / ff                +0.973 / +1.967 /   +0.892 / +2.009 /
                                       +2.318 ns           +2.340 ns
Hold func ss / tt / ff                 +0.279 / +0.174 /   +0.435 / +0.201 /
                                       +0.090 ns           +0.097 ns
Setup shift ss                         +8.250 ns           +8.604 ns
Global routing, edges over reserve     1 (one track)       3 (one or two
                                                           tracks)
Clock skew                             0.314 ns            0.278 ns
Clock slew at tt                       104 ps              115 ps
Power on the workload                  93.6 mW             92.9 mW
Static IR drop                         0.044% (0.797 mV)   0.044% (0.797 mV)
Hold-cell share                        0.28%               0.31%
DRC, LVS, antennas                     0, pass, pass       0, pass, pass
=====================================  ==================  ==================

The spares add 12,150 um2, 0.58 points of utilization at the floorplan. The
worst setup path is still the reference level to the branch metric, 0.081
ns tighter than R13's. The placement differs throughout once fixed cells
stand in the rows, and neither this nor the 2% shorter wire was traced to a
single cause. Global routing left three gcell edges over the reserve
(one or two tracks), all at x = 697 to 704 um and y = 69 to 83 um in the
south band, under the ECC channel where the second ECC stage stands, on
FIR partial-sum nets. Detailed routing finished with no violation, as for
R13. The edges over the reserve stay an open item of the compact outline.

Not checked: metal density and fill, as for the released builds. The SRAM
timing and power rest on the typical-only view.

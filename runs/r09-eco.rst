.. ==========================================================================
.. r09-eco.rst -- ECO for the late kit update
.. ==========================================================================

R09 ECO for the late kit update
===============================

.. image:: r09-eco.png
   :width: 445

The late kit update bans dlygate4sd1 to 3, dlymetal6s2s to 6s, clkbuf_16 and
every a2111oi and o2111ai cell, and raises met1 to met3 capacitance by 12%.
The frozen layout of R08 held 41 banned instances: 25 clkbuf_16 in the
clock trees, 9 o2111ai_1, 4 a2111oi_0, 2 a2111oi_1 and one dlygate4sd2_1 on
the input port buffer ``input520``. ``eco/kit_update.tcl`` writes the update
from the installed kit into ``build/eco/kit``: the dont-use list of 14 cells,
the clkdlybuf4s replacement of each banned delay cell by its delay at
ff_n40C_1v95, the layer RC of the platform with met1 to met3 capacitance
times 1.12, and the kit's three extraction rule sets and the platform's rules
with the coupling and ground capacitance of met1 to met3 wires times 1.12.
The sign-off corners take the scaled rule set of their own RC (max at
ss_100C_1v60, nom at tt_025C_1v80, min at ff_n40C_1v95), as the frozen
sign-off takes the unscaled ones.

``eco/eco.tcl`` runs on a copy of the frozen final database that ``make eco``
takes from the frozen build. Extracted with the updated rules, the unchanged
layout gave a worst hold slack of +0.134 ns and a worst setup slack of
+0.532 ns on the flow's constraints, so the update alone left no miss. The
round swapped the 25 clkbuf_16 in place to clkbuf_8 and the dlygate4sd2_1 to
clkdlybuf4s25_1, and split each a2111oi into a211oi and nor2b and each
o2111ai into o211ai and nand2b, with D1 on the second stage. The second stage
keeps the instance name and place, and the first stage is a new cell named
after it with ``_head``. With every unchanged cell locked, detailed placement
moved only the 15 new cells (4.6 um at most) and ``input520``, which went one
site left to make room for the wider cell. The 84 nets of the changed cells
lost their wires and were routed again, and the router bridged 3 antenna
violations on them. No hold miss remained at ff and no setup miss at ss, so
no buffer was added. The round takes 41 s, and the final report and GDS
merge of the ECO variant take another 30 s.

Two attempts at the sign-off configuration failed before the whole run. With
``placement`` kept, the frozen check reported ``input520 (was 11.04 397.12
R0, is 10.58 397.12 R0)``, which is now listed under ``except`` with the 25
clock buffers that ``clock_tree`` reports. With ``logic`` kept, it reported
53 registers such as ``u_cmd_decoder.cmd_ready (its logic differs from
_31616__head.Y on)``, because the net between the two stages of a split gate
is new. ``logic`` is therefore left out, and the equivalence check proves the
function instead. The first whole run was stopped after three minutes,
because a rebuild of the ECO layout removed its GDS while it ran (``files.gds:
there is no file``). The second whole run, with ``--record``, ended
``SIGNOFF PASS clarence_rdc_eco: 30 passed; not applicable: rebuilt, levels,
faults, record`` in 58 minutes, beside a whole run of the frozen design.

The main figures of the frozen layout's sign-off (R08, kit as released) and
of the ECO's sign-off (kit update) are compared in the following table.

======================================  ==================  ==================
Figure                                  R08                 R09 (ECO)
======================================  ==================  ==================
Banned instances (own script)           41                  0
Changed beyond the banned (own script)                      0 (0.00%)
Cells added, resized, moved                                 15, 41, 1 (0.20%)
Nets routed again (sign-off)                                128
Hold cells (own script)                 42, 0.09%           42, 0.09%
Hold buffers added by the ECO                               0
Setup slack func ss / tt / ff (ns)      +0.906 / +2.029 /   +0.760 / +1.955 /
                                        +2.351              +2.314
Hold slack func ss / tt / ff (ns)       +0.432 / +0.231 /   +0.384 / +0.204 /
                                        +0.136              +0.127
Setup slack shift ss (ns)               +8.853              +8.845
Hold slack shift ff (ns)                +0.136              +0.127
Clock latency, skew at ss (ns)          2.49, 0.226         2.58, 0.402
Clock pin slew at typical (ps)          100.4               138.8
Port-register skew (ns)                 0.055               0.113
Wire capacitance at ss (pF)             314.8               347.3
Power on the workload (mW)              91.9                92.7
IR drop                                 0.044%              0.044%
DRC, LVS, router violations, antennas   0, pass, 0, pass    0, pass, 0, pass
Cell area (um2)                         331,698             331,490
======================================  ==================  ==================

The worst setup path at ss stays in the FIR's partial sums
(``u_equalizer.u_fir.partial0[2][4]`` to ``partial0[1][23]``), and the worst
hold at ff is ``u_detector.u_ref_train.history_wr_en[1]`` to
``read_bank_delay[2]`` on the scan input, in both modes. The clock skew grew
because the leaf buffers that became clkbuf_8 clock their registers later
than the rest of the tree. The worst clock pin slew, 138.8 ps at
``u_equalizer.u_lms.gradient0[5][5]`` behind ``clkbuf_leaf_136_ch_clk``,
leaves 11 ps to the 150 ps limit.

``make eco-check`` gave the results in the following table on the same
layout.

==========================  ==================================================
Check                       Result
==========================  ==================================================
ECO conditions              pass: 0 banned instances left, 0 of 31,291 start
                            cells changed beyond the banned ones, 0 macro,
                            0 pin and 0 grid shapes changed
Hold-cell share             0.09% (limit 8%), 0 banned instances
Equivalence with the RTL    equivalent, with scan_en held at 0
Four-state reset            pass on the ECO netlist
Scan shift                  pass through all eight chains
==========================  ==================================================

The ECO check was seen to fail on a spoiled copy of the ECO layout
(``eco/spoil_layout.tcl``), in which one clkbuf_8 was set back to clkbuf_16,
one register moved one site and the det_valid pin moved two met3 tracks. It
counted the moved register (``changed beyond the banned 1 (0.003 %, limit
3.0 %)``) and ended ``eco_check: FAIL 2 pin shapes differ from the start; 1
banned instances left``. With the limit set to 0% it failed on the share too.

The hold and setup repair steps of the round did not run, because nothing
missed, and the delay-cell map was exercised by one cell only. The clock pin
slew keeps 11 ps to its limit after the swap to clkbuf_8, which leaves little
room for a later change to the clock tree. Timing through the SRAMs rests on
their typical view and is an estimate.

.. ==========================================================================
.. r05-first-signoff.rst -- first whole sign-off runs
.. ==========================================================================

R05 First whole sign-off runs
=============================

.. image:: layout.png
   :width: 445

The sign-off command ran whole, in modes func and shift at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, first on layout 6 of R04 (S1) and then on
layout 8 (S2). Layout 7 added a check after the clock tree that every SRAM
clock pin arrives within the register tree's spread widened by 0.1 ns, which
stopped the flow once (``[ERROR FLW-0741] u_history_bank0.u_macro/clk0 is
clocked outside the register tree's spread``) until the bound was set. Layout 8
was resynthesized from the RTL with the training step rounded toward zero and
the unused memory bits tied off (28,275 cells, 4,280 registers).

S1 failed every function check on one RTL fault. Reference training shifted its
step with a floor, where the model rounds toward zero, so every level settled
half a step low and the words left the model (``det word 72 of case workload is
0cf1, the model gives 0671``). The crossing check failed on ``336 crossings with
no [[crossing]] entry``, and the entries were added from the specification's
crossing table. Both were fixed before S2.

S2 failed three checks. The bench check failed only on seven open-item rows
under which nothing failed any more (``nothing fails under the pending row ...
remove the row``), and those rows were removed. The mutant check caught 23 of 30
mutants over all modules (76.7% against 85%) and 18 of 20 in control logic
(90% against 70%). The record check failed because ``runs/signoff.csv`` had no
row yet. Every other check passed, DRC and LVS included. The figures are listed
in the following table, with S1's in brackets.

==============================  =================  =================
Item                            func               shift
==============================  =================  =================
Setup, ss_100C_1v60             +1.224 (+0.738)    +9.106 (+9.206)
Setup, tt_025C_1v80             +2.037 (+2.012)    +11.295 (+11.284)
Setup, ff_n40C_1v95             +2.353 (+2.355)    +12.152 (+12.045)
Hold, ss_100C_1v60              +0.361 (+0.387)    +0.527 (+0.387)
Hold, tt_025C_1v80              +0.209 (+0.169)    +0.259 (+0.169)
Hold, ff_n40C_1v95              +0.140 (+0.090)    +0.140 (+0.090)
==============================  =================  =================

The other figures of S2 are listed in the following table.

=======================================  ==================================
Figure                                   S2
=======================================  ==================================
ch_clk latency and skew                  2.764 ns, 0.175 ns
Clock slew at typical                    103.4 ps
Port-register skew                       0.075 ns
Static IR drop                           0.797 mV, 0.044%
Power (workload)                         91.7 mW, of which SRAM 53.3 mW
Router violations, DRC, LVS              0, 0, pass
Utilization (routed)                     45.49%
Die                                      1618.28 um x 2102.56 um
Cells (synthesis, placed)                28,269, 31,225
Hold cells (own script)                  0.09% of 332,249 um2
Instances the late kit update bans       9
Channel rate (workload)                  150.004 Mb/s
Coverage, lines and branches             97.5%, 95.4%
=======================================  ==================================

The IR drop is small because the block's supply pins are its met5 straps, and
the chip grid feeds every one of them. The power run adds the 6 mW per macro
that the limits state. The SRAM timing and power rest on the macros'
typical-only view, with a 10% derate on timing, so every SRAM figure is an
estimate.

.. ==========================================================================
.. r13-compact-signoff.rst -- sign-off of the compact derivative
.. ==========================================================================

R13 Compact derivative sign-off
===============================

.. image:: r13-compact-layout.png
   :width: 445

The routed layout of R12's floorplan T13 was signed off with
``signoff/clarence_rdc_compact.toml``, which includes the derivative's locked
limits and extracts each corner with the late kit update's rules
(``make compact-signoff``, 12 sign-off cores). The first whole run ended
``SIGNOFF FAIL clarence_rdc_compact: 28 passed; failed: gatesim, record``
in 45 minutes. The record failed only because ``runs/signoff.csv`` had no row
for the derivative yet. The gate-level bench failed nine runs of the final
netlist from random start 1, each with one stray word at the start:

::

   fail final/test=ch_reset_short: fails from seed1: BENCH FAIL (20 errors),
     after: ERROR 184.100 ns: det word 0 of case short is e501, the model gives 1c3c
   ERROR 4264.100 ns: det word 1 of case short is 1c3c, the model gives 873e

The bench raises det_ready when its power-on reset falls (160.5 ns) and
takes a word at the next sys_clk edges, while the interface lets det_valid
keep its power-up value until E2, the third edge that samples the reset
(interface section 7). From start 1 the final netlist powers up with a
word on det_data and det_valid set, the bench takes it at 184.1 ns, and
every later word is then compared one place off. The same bench runs were
repeated with other random starts on the binaries that the sign-off had
built. The released frozen netlist of R11 fails the same way from starts 26,
42 and 73 (det word 0 is 0c64 at 184.1 ns), the RTL from start 69, and the
derivative's synthesized netlist fails a neighbouring check from start 16
(a word that changes before it is taken, at 44.1 ns, before any reset).
The sign-off's own rule is that a bench judges no output before reset has
acted, so this is a fault of the bench, which may not change in this job,
and no layout or flow change can remove it. It is listed in ``tb/pending``
with that reason, and the derivative cannot be signed off until the bench
waits for the reset.

The derivative's own equivalence check failed in the first run, because the
flow writes its own final netlist and the copy without scan outputs was never
made. That copy is now written from the final database, and the check
proved the final netlist equal to the RTL.

The second whole run, at commit 3f723db with ``--record`` to add the
derivative's row to ``runs/signoff.csv``, ended in 37 minutes with

::

   OPEN  gatesim      15 of 24 items passed, 2128 s
   SIGNOFF OPEN clarence_rdc_compact (not signed off): 28 passed; open: gatesim;
     not applicable: frozen, rebuilt, levels, faults, record

and the project's own checks passed: four-state reset on the RTL and the
synthesized and final netlists, scan shift through all eight chains on the
placed and final netlists, utilization (70.22% at the floorplan, height
1.2999 times width), hold-cell share (0.28% routed and final, 0 banned
instances), port-register skew at every corner and mode, equivalence of the
final netlist with the RTL, and the view check at every corner (worst port
difference 0.066, 0.047 and 0.030 ns).

The main figures are compared with Release 1.0's in the following table. The
frozen and ECO figures are R11's, and their slacks by corner come from R08
and R09, whose layouts R11 repeated.

=====================================  ==================  ==================  ==================
Figure                                 Frozen (R11)        ECO (R11)           Compact (R13)
=====================================  ==================  ==================  ==================
Kit                                    as released         late update         late update
Die                                    1618.28 x 2102.56   same                1288.92 x 1675.52
Die area                               3,402,531 um2       same                2,159,611 um2
Utilization, floorplan / routed        45.0% / 45.48%      same                70.22% / 71.54%
Synthesized cells                      28,513              28,513              28,257
Placed cells                           31,291              31,306 (15 added)   31,900
Wire length                            1.774 m             1.774 m             1.855 m
Setup func ss / tt / ff                +0.906 / +2.029 /   +0.760 / +1.955 /   +0.973 / +1.967 /
                                       +2.351 ns           +2.314 ns           +2.318 ns
Hold func ss / tt / ff                 +0.432 / +0.231 /   +0.384 / +0.204 /   +0.279 / +0.174 /
                                       +0.136 ns           +0.127 ns           +0.090 ns
Setup shift ss                         +8.853 ns           +8.845 ns           +8.250 ns
Clock skew                             0.226 ns            0.402 ns            0.314 ns
ch_clk latency at ss, mean             2.49 ns             2.58 ns             2.70 ns
Clock slew at tt                       100 ps              139 ps              104 ps
Hold-cell share                        0.09%               0.09%               0.28%
Power on the workload                  91.9 mW             92.7 mW             93.6 mW
Static IR drop                         0.044% (0.797 mV)   0.044%              0.044% (0.797 mV)
DRC, LVS, antennas                     0, pass, pass       0, pass, pass       0, pass, pass
=====================================  ==================  ==================  ==================

What moved the figures:

- The wire is 4.6% longer, not shorter, in spite of a die 37% smaller. The
  logic is packed into a 167 um strip and a 209 um band around the macro
  field, so the datapath stretches about 1400 um along the strip, where
  Release 1.0 spread it over a wide west region. The split of wire by layer
  was not compared with Release 1.0's. The wire capacitance at ss is 400 pF.
- Setup at ss is 0.07 ns better than the frozen design's. The worst path is
  now the reference level to the branch metric (+0.973 ns), and the ACS
  recursion, the worst path of Release 1.0, is not the limit. The 12% higher
  met1 to met3 capacitance is in the repair's estimates from placement on, so
  repair buffered for it, while the ECO met it on wires laid out for the
  released kit (+0.760 ns).
- The hold slack at ff fell to +0.090 ns (adc_data0[7] to its register), and
  the ECC inputs to +0.088 ns (integration notes, section 11.4), because the
  input wires are short. Hold repair at ff with the 0.15 ns margin added
  buffers and clkdlybuf4s cells for 0.28% of the cell area, against the 8%
  limit.
- The clock trees were built without clkbuf_16 from the start. The skew is
  0.314 ns and the typical slew 104 ps, against the ECO's 0.402 ns and 139 ps
  with clkbuf_8 swapped into a tree built for clkbuf_16. The sys_clk tree is
  0.56 ns later than the frozen design's, because it reaches the ECC first
  stage at the north end of the channel.
- The static IR drop equals Release 1.0's, 0.797 mV, and its worst point
  lies at the supply connection of u_history_bank0, so the macros and not
  the denser logic set it. The plan's estimate of about 0.15% had scaled the
  logic's drop, which is not the worst one.
- Power rose 1.8% over the frozen design. The higher wire capacitance, the
  hold buffers and the longer sys_clk tree each add to it; their shares were
  not separated.

What limits the outline: the macro field needs 1100 um of the core's width
and 1372 um of its height, so at 70% the logic has a 167 um strip and a
209 um band at 65% placement density. Global routing then leaves one gcell
edge one track over the reserve (R12), and detailed routing ends with no
violation. A denser outline would shrink the strip and the band further, and
was not tried.

Not checked: metal density and fill, as for Release 1.0. The SRAM timing and
power rest on the typical-only view. The gate-level bench runs stay open as
above.

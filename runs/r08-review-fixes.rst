.. ==========================================================================
.. r08-review-fixes.rst -- sign-off after the second review's fixes
.. ==========================================================================

R08 Sign-off after the second review's fixes
============================================

.. image:: r08-layout.png
   :width: 445

A second review of the plan gave four cases (design review S1 to S4). Each was
run first as a directed test on the frozen RTL of commit 295c3b0. S1 and S3
failed there, S2 and S4 passed. The RTL was changed for S1 and S3 at commits
061c775 and ca20d60, which is a change after the RTL freeze, made for a
failing test.

The shared FIFO and handshake reset used to assert at once in the sys domain
on a ch reset. In the control unit bench the FIFO read side and the sys ends
of both handshakes changed off a sys_clk edge at 23 of 24 reset phases, for
example ``xfer_sys_rst_n changed 10.716 ns after a sys_clk edge``. The shared
reset is now a sys_clk register one edge behind STATUS.ch_reset, the FIFO
write side takes only that reset, and a waiting command gives the ch reset
priority over an answer. The ch reset synchronizer grew from five to eight
stages, so that the ch reset outlasts the four sys_clk edges in which the
shared reset asserts. The same bench now sees no such change. With ch_clk
stopped and ch_rst_n high, the frozen RTL hung on the first ch command, in
both benches (``no response within 3000 sys_clk cycles``). A wait on the ch
side now ends after 256 cycles with status 5, and STATUS.ch_stalled shows it.
The first status 5 came 260 cycles after the command and the next ones after
5 cycles, and the posted write landed when ch_clk ran again.

The layout was rebuilt from the frozen outline with the flow unchanged. The
synthesized netlist grew from 28,269 to 28,513 cells. The sign-off command
ran whole on the tree of commit 656a3c7 and ended ``SIGNOFF FAIL
clarence_rdc (not signed off): 29 passed; failed: record``, because setup
slack and the number of excepted endpoints had moved from the recorded
figures. A second whole run with ``--record`` on the same layout wrote
``runs/signoff.csv`` and ended ``SIGNOFF PASS clarence_rdc: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. The project's own checks
passed on the same layout, as listed in the last table.

The worst setup path at ss moved to the FIR's carry-save stage
(``u_equalizer.u_fir.product_carry0[10][1]`` to ``partial0[5][22]``), which
places differently with the larger netlist. The main figures are compared in
the following table.

================================  ==================  ==================
Figure                            R07                 R08
================================  ==================  ==================
Synthesized cells                 28,269              28,513
Placed cells                      31,225              31,291
Cell area (um2)                   332,249             331,698
Setup slack func ss / tt / ff     +1.224 / +2.037 /   +0.906 / +2.029 /
(ns)                              +2.353              +2.351
Hold slack func ss / tt / ff      +0.361 / +0.209 /   +0.432 / +0.231 /
(ns)                              +0.140              +0.136
Setup slack shift ss (ns)         +9.106              +8.853
Port-register skew (ns)           0.075               0.055
Clock latency, skew (ns)          2.76, 0.175         2.49, 0.226
IR drop                           0.044%              0.044% (0.797 mV)
Power on the workload (mW)        91.7                91.9
DRC, LVS, router violations       0, pass, 0          0, pass, 0
Coverage lines / branches         97.5% / 95.4%       98.0% / 96.3%
Mutants all / control             26 of 30 / 19 of    26 of 30 / 19 of
                                  20                  20
Utilization routed                45.49%              45.48%
Banned by the late kit update     9                   41
================================  ==================  ==================

The mutants that survive are those of R07, except that mutant 17 (lane-0
limit 64 read as 96) is now drawn as mutant 16, the same change in lane 1.
The branch that sends a held-register WRITE to status 0 when a ch reset
arrives during its transfer is not reached by any run. The 41 banned
instances (25 clkbuf_16, 9 o2111ai_1, 4 a2111oi_0, 2 a2111oi_1 and 1
dlygate4sd2_1) are for the ECO.

The project's own checks on this layout gave the following results.

=========================  ===================================================
Check                      Result
=========================  ===================================================
Four-state reset           pass on the RTL, the synthesized and final netlists
Scan shift                 pass, chains of 631, 629, 631, 630, 627, 629, 260
                           and 257 flops
Utilization                44.96% at the floorplan
Hold-cell share            0.09% (42 cells), limit 4%
Port-register skew         pass at ff in both modes
Unit benches               control (FIFO, commands, ECC) and detector cases 0
                           to 2 pass
=========================  ===================================================

.. ==========================================================================
.. r06-frozen-signoff.rst -- whole sign-off on the frozen outline
.. ==========================================================================

R06 Whole sign-off on the frozen outline
========================================

.. image:: layout.png
   :width: 445

The outline was fixed in the flow's configuration at the die of R05
(1618.28 um x 2102.56 um, core 1598.04 um x 2080.80 um), and the layout was
rebuilt from the floorplan on the frozen RTL (commit 21d3cd7). The rebuilt
layout gave the same figures as R05, as the flow is deterministic at a fixed
thread count. The sign-off command then ran whole with ``--record``, which
wrote ``runs/signoff.csv``.

The run ended ``SIGNOFF FAIL clarence_rdc (not signed off): 28 passed; failed:
mutants``. The mutant check caught 25 of 30 mutants over all modules (83.3%
against 85%) and 19 of 20 in control logic (95% against 70%). The open-item
row for the mutant score was committed after this run had started, so the run
did not read it. The survivors are listed in the following table.

======  ===============================================  ======================================
Mutant  Change                                           Why no run shows it
======  ===============================================  ======================================
6       best-state compare, LSB of state 8's metric      a one-count tie that no case turns into
        inverted                                         a different early or final decision
8       STEP register clocked on the falling edge        the register is written long before it
                                                         is read, so no port shows the edge
17      branch-metric limit 64 read as 96                the squared error saturates at 255 in
                                                         both forms (not proved)
21      detector metric_valid loses its reset            the ch reset is held for four clock
                                                         edges, which clear it through eq_valid
28      state 0's metric LSB stuck at 0                  as mutant 6, a one-count shift that no
                                                         case turns into a decision
======  ===============================================  ======================================

The bench added the settings and noisy cases and a mid-case ch reset in the
iso2t case to reach these, which raised the score from 23 to 25. The score
stays an open item in ``tb/pending``.

The timing figures are listed in the following table.

===================  ===========  ==========  ===========  ==========
Corner               func setup   func hold   shift setup  shift hold
===================  ===========  ==========  ===========  ==========
ss_100C_1v60         +1.224 ns    +0.361 ns   +9.106 ns    +0.527 ns
tt_025C_1v80         +2.037 ns    +0.209 ns   +11.295 ns   +0.259 ns
ff_n40C_1v95         +2.353 ns    +0.140 ns   +12.152 ns   +0.140 ns
===================  ===========  ==========  ===========  ==========

The 13-tap placement behind this layout had, at ss_100C_1v60 with ideal clocks,
a worst ch_clk slack of +0.87 ns (ACS recursion +1.54 ns, FIR stages
+1.39 ns) and a worst sys_clk slack of +5.52 ns. After the clock tree the
worst ch_clk slack was +1.15 ns and the worst sys_clk slack +5.38 ns.

The other figures of the run are listed in the following table.

=======================================  ==================================
Figure                                   R06
=======================================  ==================================
ch_clk latency, skew, slew at typical    2.764 ns, 0.175 ns, 103.4 ps
Port-register skew                       0.075 ns
Static IR drop                           0.797 mV, 0.044%
Power (workload)                         91.7 mW, of which SRAMs 53.3 mW
Router violations, DRC, LVS, antennas    0, 0, pass, pass
Utilization (routed)                     45.49%
Die and core area                        3.403 mm2, 3.325 mm2
Cells (synthesis, placed)                28,269, 31,225
Cell area                                332,249 um2
Signal wire                              1.756 m (met1 to met4)
Hold cells (own script)                  0.09% of cell area
Instances the late kit update bans       9
Coverage, lines and branches             97.5%, 95.4%
Channel rate (workload)                  150.004 Mb/s
=======================================  ==================================

The project's own checks passed on this layout: the four-state reset check on
the RTL, the synthesized and the final netlist, the scan shift through all
eight chains (630, 627, 630, 630, 626, 629, 253 and 255 flip-flops), the
utilization (44.95% at the floorplan, die height 1.2993 times width) and the
hold-cell share. Metal density was not checked and no metal fill was added.
The SRAM timing and power rest on the macros' typical-only view, so those
figures are estimates.

.. ==========================================================================
.. index.rst -- table of layout and sign-off runs
.. ==========================================================================

=================
Clarence-RDC runs
=================

Every run that decided something has a record beside this file. The
following table gives the stage each run reached and its main figures. Setup
slack is the worst at ss_100C_1v60 (ch_clk / sys_clk), hold is the worst at
ff_n40C_1v95, and cell area excludes the six SRAMs. An empty cell was not
measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - NUM_TAPS
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `R01 <r01-first-synthesis.rst>`_
     - 9
     - synthesis
     -
     -
     -
     -
     -
     - 244,795
   * - `R02 <r02-tap-sweep.rst>`_
     - 7 to 13
     - synthesis
     -
     -
     -
     -
     -
     -
   * - `R03 <r03-place-9taps.rst>`_
     - 9
     - clock tree
     - +0.55 / +5.66
     - 0
     - +0.15
     -
     -
     -
   * - `R04 <r04-layout-13taps.rst>`_ (run 6)
     - 13
     - GDS
     - +0.67 (flow)
     - 0
     - +0.15 (flow)
     - 0
     - 0
     - 332,270
   * - `R05 <r05-first-signoff.rst>`_ (S2)
     - 13
     - sign-off
     - +1.224 (worst of both)
     - 0
     - +0.140
     - 0
     - 0
     - 332,249
   * - `R06 <r06-frozen-signoff.rst>`_
     - 13
     - sign-off
     - +1.224 (worst of both)
     - 0
     - +0.140
     - 0
     - 0
     - 332,249
   * - `R07 <r07-signoff-pass.rst>`_
     - 13
     - sign-off pass
     - +1.224 (worst of both)
     - 0
     - +0.140
     - 0
     - 0
     - 332,249
   * - `R08 <r08-review-fixes.rst>`_
     - 13
     - sign-off pass
     - +0.906 (worst of both)
     - 0
     - +0.136
     - 0
     - 0
     - 331,698
   * - `R09 <r09-eco.rst>`_ (ECO)
     - 13
     - sign-off pass
     - +0.760 (worst of both)
     - 0
     - +0.127
     - 0
     - 0
     - 331,490
   * - `R10 <r10-closure.rst>`_ (both)
     - 13
     - sign-off pass
     - +0.906 / +0.760 (frozen / ECO)
     - 0
     - +0.136 / +0.127
     - 0
     - 0
     - 331,698 / 331,490
   * - `R11 <r11-release.rst>`_ (both, release)
     - 13
     - sign-off pass with the release bars
     - +0.906 / +0.760 (frozen / ECO)
     - 0
     - +0.136 / +0.127
     - 0
     - 0
     - 331,698 / 331,490
   * - `R12 <r12-compact-floorplan.rst>`_ (compact, trials)
     - 13
     - routed, 18 floorplan trials
     - +0.975 (T13, slack group only)
     -
     - +0.090
     - 1 (T13)
     - 0 (router)
     -
   * - `R13 <r13-compact-signoff.rst>`_ (compact)
     - 13
     - sign-off open (gate-level bench)
     - +0.973
     - 0
     - +0.090
     - 1
     - 0
     - 341,215
   * - `R14 <r14-clean-rebuild.rst>`_ (all three, clean clone)
     - 13
     - frozen and ECO pass, compact open
     - +0.906 / +0.760 / +0.973
     - 0
     - +0.136 / +0.127 / +0.090
     - 0 / 0 / 1
     - 0
     - 331,698 / 331,490 / 341,215
   * - `R15 <r15-bench-power-up.rst>`_ (top bench, power-up starts)
     - 13
     - bench and function checks
     -
     -
     -
     -
     -
     -
   * - `R16 <r16-release.rst>`_ (Release 1.1, all three)
     - 13
     - sign-off pass with the release bars
     - +0.906 / +0.760 / +0.973
     - 0
     - +0.136 / +0.127 / +0.090
     - 0 / 0 / 1
     - 0
     - 331,698 / 331,490 / 341,215
   * - `R17 <r17-spare-signoff.rst>`_ (spare base)
     - 13
     - sign-off pass (record run)
     - +0.892
     - 0
     - +0.097
     - 3
     - 0
     - 349,916
   * - `R18 <r18-rev2-signoff.rst>`_ (revision 2)
     - 13
     - sign-off pass (record run)
     - +0.892
     - 0
     - +0.101
     - 3 (the base's)
     - 0
     - 349,916
   * - `R19 <r19-release.rst>`_ (Release 1.2, all five)
     - 13
     - sign-off pass with the release bars
     - +0.906 / +0.760 / +0.973 / +0.892 / +0.892
     - 0
     - +0.136 / +0.127 / +0.090 / +0.097 / +0.101
     - 0 / 0 / 1 / 3 / 3 (the base's)
     - 0
     - 331,698 / 331,490 / 341,215 / 349,916 / 349,916
   * - `R20 <r20-fast-closure.rst>`_ (fast grade)
     - 13
     - placement baseline and two attempts through the clock tree
     - -0.092 placed (baseline), +0.351 after the tree (attempt 2)
     -
     -
     -
     -
     -
   * - `R21 <r21-fast-signoff.rst>`_ (fast grade)
     - 13
     - sign-off pass (record run)
     - +0.836
     - 0
     - +0.101
     - 31
     - 0
     - 364,998
   * - `R22 <r22-release.rst>`_ (Release 1.3, all six)
     - 13
     - sign-off pass with the release bars
     - +0.906 / +0.760 / +0.973 / +0.892 / +0.892 / +0.836
     - 0
     - +0.136 / +0.127 / +0.090 / +0.097 / +0.101 / +0.101
     - 0 / 0 / 1 / 3 / 3 (the base's) / 31
     - 0
     - 331,698 / 331,490 / 341,215 / 349,916 / 349,916 / 364,998
   * - `R23 <r23-lms-centring.rst>`_ (LMS tap centring)
     - 7 to 13
     - model lock study, self-test and unit benches
     -
     -
     -
     -
     -
     -
   * - `R24 <r24-mended-rtl.rst>`_ (mended RTL, all six)
     - 13
     - sign-off pass (record run)
     - +0.852 / +0.639 / +0.920 / +0.999 / +0.999 / +0.876
     - 0
     - +0.138 / +0.150 / +0.113 / +0.102 / +0.102 / +0.111
     - 5 / 5 (the frozen's) / 7 / 14 / 14 (the base's) / 118
     - 0
     - 334,272 / 334,341 / 344,565 / 358,553 / 358,553 / 363,123

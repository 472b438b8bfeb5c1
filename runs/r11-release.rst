.. ==========================================================================
.. r11-release.rst -- release run of Release 1.0
.. ==========================================================================

R11 Release 1.0
===============

.. image:: r11-layout.png
   :width: 445

R11 is the release run of Release 1.0. It was made on the tree of commit
e20bf5b, cloned afresh into an empty folder, with ``build/`` a link to an
empty folder. Nothing was changed in the clone. The commits after e20bf5b
change only the README and the run records.

Commands
--------

The following commands were run one after the other in the clone. The wall
times are from the shell's clock.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=12   exit 0, 1 h 23 min 16 s
   make views FLOW_THREADS=8                                              exit 0, 0 s (up to date)
   make eco-views FLOW_THREADS=8                                          exit 0, 1 s (up to date)
   make view-check                                                        exit 0, 7 s
   make eco-view-check                                                    exit 0, 8 s
   make boundary                                                          exit 0, 9 s
   make eco-boundary                                                      exit 0, 7 s

``make signoff`` built the frozen design from the RTL to GDS, ran its
sign-off and the project's own checks, including the view check of its
views, then built the ECO on the late kit update from the frozen routed
database, ran its sign-off and its own checks, including the ECO's view
check. Both sign-off runs were given ``--release``. ``make views`` and
``make eco-views`` found their views already written by ``make signoff``
from the same inputs, and rebuilt nothing. The view checks and the boundary
measurements ran again on those views.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS clarence_rdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_eco: 31 passed; not applicable: rebuilt, levels, faults

Lines from the report of the frozen design:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 891 s
   PASS  lvs          10 of 10 items passed, 1396 s
   PASS  mutants      2 of 2 items passed, 1900 s
         note: survivor 8 (all): rtl/rdc_clock_gate.sv:13: u_cfg_xfer.u_ack_sync.clk inverted at pin CLK of u_regs.u_step_gate.u_cell
         note: survivor 21 (all): rtl/rdc_detector.sv:88: u_detector.metric_valid is never reset
   PASS  drc          3 of 3 items passed, 1936 s
         note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_channel_mbps=150 bench_cycles=24830 synth_cells=28513 die_area_um2=3.4025e+06 core_area_um2=3.3252e+06 cell_area_um2=3.317e+05 wire_length_um=1.7736e+06 power_mw=91.889 period_ns=13.333 setup_slack_ns=0.90587 hold_slack_ns=0.13591 timed_endpoints=19414 exceptions=8 excepted_endpoints=372 max_delays_ns=13.333

Lines from the report of the ECO:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 203 s
   PASS  slack        42 of 42 items passed, 224 s
   PASS  drc          3 of 3 items passed, 2690 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_channel_mbps=150 bench_cycles=24830 synth_cells=28513 die_area_um2=3.4025e+06 core_area_um2=3.3252e+06 cell_area_um2=3.3149e+05 wire_length_um=1.7739e+06 power_mw=92.727 period_ns=13.333 setup_slack_ns=0.76015 hold_slack_ns=0.12689 timed_endpoints=19414 exceptions=8 excepted_endpoints=372 max_delays_ns=13.333 eco_changed_pct=0.19998

The project's own checks ended as follows. The lines are from the log of
``make signoff``, the first seven for the frozen design and the rest for the
ECO; the equivalence line sums up the equivalence checker's verdict.

.. code-block:: text

   reset_x_check: PASS rtl
   reset_x_check: PASS clarence_rdc
   reset_x_check: PASS 6_final
   scan_shift: PASS                      (placed and final netlists, 8 chains)
   utilization: PASS
   hold_share: PASS                      (placement, route, final; 0.09%)
   port_skew: PASS                       (every corner and mode)
   view_check: PASS                      (frozen, ss 0.152, tt 0.086, ff 0.050 ns)
   eco_check: PASS
   hold_share: PASS                      (ECO, 0.09%, 0 banned)
   equivalence: equivalent               (ECO netlist against the RTL, scan_en = 0)
   reset_x_check: PASS 6_final           (ECO netlist)
   scan_shift: PASS                      (ECO netlist, 8 chains)
   view_check: PASS                      (ECO, ss 0.171, tt 0.096, ff 0.054 ns)

Figures against the README's table
----------------------------------

Every figure that the README's table gives was measured again here and is the
same as in R10, to the last digit that the reports print.

======================================  ==================  ==================
Figure                                  Target              R11
======================================  ==================  ==================
Setup slack func ss, frozen / ECO       0 or more           +0.906 / +0.760 ns
Hold slack func ff, frozen / ECO        0 or more           +0.136 / +0.127 ns
Setup slack shift ss, frozen / ECO      0 or more           +8.853 / +8.845 ns
Throughput                              150 Mb/s            150.004 Mb/s
Cells synthesized, placed               at most 57,000      28,513, 31,291
Die area                                at most 3,402,531   3,402,531 um2
Utilization routed                      about 45%           45.48%
Static IR drop, both                    3% a rail, shared   0.044% (0.797 mV)
Power frozen / ECO                      none                91.9 / 92.7 mW
Hold-cell share                         under 8% (4%)       0.09%
DRC, LVS, antennas (both)               clean               0, pass, pass
Coverage lines, branches                90%, 90%            98.0%, 96.3%
Mutants all, control                    85%, 70%            93.3%, 100%
Banned cells after the ECO              0                   0 (41 before)
ECO changes beyond the banned           at most 3%          0 (0.20% with the
                                                            swaps)
Clock skew, frozen / ECO                none                0.226 / 0.402 ns
Clock slew at tt, frozen / ECO          150 ps              100 / 139 ps
View check worst difference at ss       per-port tolerance  0.152 / 0.171 ns
======================================  ==================  ==================

What differs from the earlier runs
----------------------------------

- The verdict lines count one check more than R10's (30 and 31 against 29
  and 30). R10 was run with ``--record``, which rewrote ``runs/signoff.csv``
  and so left the record check with nothing to compare. This run had no
  ``--record``, so the record check compared every main figure with
  ``runs/signoff.csv`` and passed (17 and 18 items).
- With ``--release`` nothing may be open. Nothing was: ``tb/pending`` holds
  no row and there is no ``signoff/pending``. The project has no extra bench,
  which a release would not count, and lists no fault.
- The layout, the netlists and the views are those of R10. The flow's stages
  are keyed by the content of their inputs and run with a fixed thread count,
  and the release clone gave the same results: the LEF, the netlists, the
  SDC and the three Liberty models of each build are equal byte for byte to
  R10's, each SPEF differs only in its date line, and each GDS only in the
  dates of its library and structure records. The picture above is equal to
  R10's byte for byte.
- The boundary measurements (clock latency and ECC port slack, integration
  notes sections 4.2 and 6) gave R10's figures at every corner for both
  builds.

Not run or not checked
----------------------

The unit benches, the model check and the equivalence check of the placed
netlist belong to ``make ci`` and were not part of this run; ``make ci`` ran
on the same commit in the landing checks. Metal density was not checked and
no fill was added (left to the chip). Timing and power through the SRAMs rest
on their typical view and are estimates. The open items of the README stand
as they were before this run.

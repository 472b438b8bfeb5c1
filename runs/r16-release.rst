.. ==========================================================================
.. r16-release.rst -- release run of Release 1.1
.. ==========================================================================

R16 Release 1.1
===============

.. image:: r13-compact-layout.png
   :width: 445

R16 is the release run of Release 1.1. It was made on the tree of commit
30d61c3, cloned afresh into an empty folder beside the project, with
``build/`` a link to an empty folder. Nothing was changed in the clone.
Commit 30d61c3 holds the fixed top bench of R15, the empty bench pending
list and the power-up targets. The commits after it add the netlist option
of the power-up runs, its clock-gate models and documents, none of which
``make signoff`` or the views read. The layouts are those of R11 and R13,
so the pictures of those records stand (the derivative's above).

1 Commands
----------

The following commands were run one after the other in the clone. The wall
times are from the shell's clock.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=12   exit 0, 2 h 10 min 57 s
   make views FLOW_THREADS=8                                              exit 0, 0 s (up to date)
   make eco-views FLOW_THREADS=8                                          exit 0, 1 s (up to date)
   make compact-views FLOW_THREADS=8                                      exit 0, 1 s (up to date)
   make view-check                                                        exit 0, 9 s
   make eco-view-check                                                    exit 0, 9 s
   make compact-view-check                                                exit 0, 8 s
   make boundary                                                          exit 0, 10 s
   make eco-boundary                                                      exit 0, 9 s
   make compact-boundary                                                  exit 0, 9 s

``make signoff`` built the frozen design from the RTL to GDS and ran its
sign-off and own checks, then the ECO on the late kit update from the frozen
routed database with its sign-off and checks, then the compact derivative
from the RTL on the late kit update with its sign-off and checks. All three
sign-off runs were given ``--release``. The views were already written by
``make signoff`` from the same inputs, so the view targets rebuilt nothing,
and the view checks and boundary measurements ran again on them. The whole
run took 2 h 11 min 53 s.

2 Verdicts
----------

.. code-block:: text

   SIGNOFF PASS clarence_rdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

No item was open: ``tb/pending`` holds no row, and there is no
``signoff/pending``. Lines from the derivative's report:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1189 s
   PASS  slack        42 of 42 items passed, 1817 s
   PASS  ir           2 of 2 items passed, 1896 s
   PASS  gatesim      24 of 24 items passed, 1923 s
   PASS  mutants      2 of 2 items passed, 1998 s
   PASS  drc          3 of 3 items passed, 2514 s
         note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_channel_mbps=150 bench_cycles=24830 synth_cells=28257 die_area_um2=2.1596e+06 core_area_um2=2.0981e+06 cell_area_um2=3.4121e+05 wire_length_um=1.855e+06 power_mw=93.596 period_ns=13.333 setup_slack_ns=0.97294 hold_slack_ns=0.089915 timed_endpoints=19414 exceptions=8 excepted_endpoints=372 max_delays_ns=13.333

Lines from the reports of the frozen design and the ECO:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2090 s      (frozen)
   PASS  record       17 of 17 items passed, 0 s         (frozen)
   PASS  gatesim      24 of 24 items passed, 2235 s      (ECO)
   PASS  record       18 of 18 items passed, 0 s         (ECO)

The record check of each build compared its main figures with
``runs/signoff.csv`` and passed, and no figure moved, so the file was not
renewed. Every figure line printed by the three reports equals R11's for the
frozen design and the ECO and R13's for the derivative.

The project's own checks passed on every build: four-state reset on the
RTL, the synthesized and the final netlists, scan shift on 8 chains,
utilization (45.0% frozen, 70.22% compact), hold-cell share (0.09% frozen
and ECO, 0.28% compact, 0 banned), port-register skew at every corner and
mode, the ECO's conditions and its equivalence with the RTL, the
derivative's final netlist equivalent with the RTL, and the view check at
ss, tt and ff on all three builds.

3 Layouts
---------

The final DEFs of the frozen design and of the ECO are equal to R11's byte
for byte, and the derivative's to R13's. The clock latencies and port
slacks that ``make boundary``, ``make eco-boundary`` and ``make
compact-boundary`` printed equal those of R11 and R13 line for line.

4 Power-up starts
-----------------

The sign-off's gate-level bench binaries of this run, built with the fixed
bench, were run again from the starts that had failed before (R15). Every
run of the derivative's final netlist from start 1 and of its synthesized
netlist from start 16 passed (48 of 48), and every run of the frozen final
netlist and of the RTL from starts 26, 42, 73, 69, 28, 31 and 47 (168 of
168). The binaries of R13 still fail the same netlists from starts 1 and 16
(det word e501 at 184.1 ns, and a held word 5a45 that changed at 44.1 ns).

5 Not run
---------

Continuous integration was not part of the release run. It was rehearsed
separately from a clean clone (README). Metal density was not checked and
no fill was added, as in Release 1.0.

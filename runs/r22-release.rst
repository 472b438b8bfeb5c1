.. ==========================================================================
.. r22-release.rst -- release run of Release 1.3
.. ==========================================================================

R22 Release 1.3
===============

.. image:: r21-fast-layout.png
   :width: 445

R22 is the release run of Release 1.3. It was made on the tree of commit
556efc0, cloned afresh into an empty folder beside the project folder, with
``build/`` a link to an empty folder. Nothing was changed in the clone.
Commit 556efc0 holds the fast grade with its ``runs/signoff.csv`` rows
(R21), the empty bench pending list, and every released build's sources as
in Release 1.2. The layouts of the five released builds are those of R11,
R13, R17 and R18, and the fast grade's is R21's, so the pictures of those
records stand (the fast grade's above).

1 Commands
----------

The following commands were run one after the other in the clone, by a
shell loop that logged each command's exit status and wall time.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=5 SIGNOFF_CORES=5      exit 0, 2 h 28 min 22 s
   make views FLOW_THREADS=8                                                exit 0, 1 s
   make eco-views FLOW_THREADS=8                                            exit 0, 0 s
   make compact-views FLOW_THREADS=8                                        exit 0, 1 s
   make spare-views FLOW_THREADS=8                                          exit 0, 2 s
   make rev2-views FLOW_THREADS=8                                           exit 0, 1 s
   make fast-views FLOW_THREADS=8                                           exit 0, 1 s
   make view-check                                                          exit 0, 8 s
   make eco-view-check                                                      exit 0, 7 s
   make compact-view-check                                                  exit 0, 8 s
   make spare-view-check                                                    exit 0, 8 s
   make rev2-view-check                                                     exit 0, 6 s
   make fast-view-check                                                     exit 0, 7 s
   make boundary                                                            exit 0, 6 s
   make eco-boundary                                                        exit 0, 7 s
   make compact-boundary                                                    exit 0, 8 s
   make spare-boundary                                                      exit 0, 8 s
   make rev2-boundary                                                       exit 0, 8 s
   make fast-boundary                                                       exit 0, 9 s

The whole run took 2 h 29 min 58 s, from 14:55:32 to 17:25:30 UTC.

``make signoff`` ran three chains side by side, each with five flow threads
and five sign-off cores on the machine's 15: the frozen design from the RTL
to GDS with its sign-off and own checks and then the ECO from the frozen
routed database; the compact derivative and then the fast grade, each from
the RTL; the spare base from the RTL and then revision 2 from the spare
base's final database. All six sign-off runs were given ``--release``. The
views were already written by ``make signoff`` from the same inputs, so the
view targets rebuilt nothing, and the view checks and boundary measurements
ran again on them.

2 Verdicts
----------

.. code-block:: text

   SIGNOFF PASS clarence_rdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_compact_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_compact_rev2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

No item was open: ``tb/pending`` holds no row, and there is no
``signoff/pending``. The clone stood beside the project folder, so every
sign-off compared the locked limits (lock check passed).

Lines from the reports (name, check, items, seconds into the run):

.. code-block:: text

   frozen    PASS  gatesim  24 of 24, 3306 s   PASS  drc  3 of 3, 2918 s   PASS  record  17 of 17   PASS  lock  3 of 3
   ECO       PASS  gatesim  24 of 24, 4013 s   PASS  drc  3 of 3, 3118 s   PASS  record  18 of 18   PASS  lock  2 of 2
   compact   PASS  gatesim  24 of 24, 3422 s   PASS  drc  3 of 3, 1222 s   PASS  record  17 of 17   PASS  lock  3 of 3
   spare     PASS  gatesim  24 of 24, 2901 s   PASS  drc  3 of 3, 1644 s   PASS  record  17 of 17   PASS  lock  2 of 2
   rev2      PASS  gatesim  24 of 24, 4627 s   PASS  drc  3 of 3, 2243 s   PASS  record  17 of 17   PASS  lock  2 of 2
   fast      PASS  gatesim  24 of 24, 3482 s   PASS  drc  3 of 3, 1841 s   PASS  record  17 of 17   PASS  lock  3 of 3
   rev2      PASS  frozen    8 of 8             (0 cells added, removed, resized or moved; 69 nets rerouted)

The record check of each build compared its main figures with
``runs/signoff.csv`` and passed. The figures of the five released builds
equal R19's (setup +0.90587, +0.76015, +0.97294, +0.89247 and +0.89247 ns;
hold +0.13591, +0.12689, +0.08991, +0.09691 and +0.10064 ns; power 91.889,
92.727, 93.596, 92.913 and 92.918 mW), and the fast grade's equal R21's
(setup +0.83605 ns, hold +0.10083 ns, power 102.701 mW, 170.01 Mb/s). The
file was not renewed in this run, since the sign-off refuses ``--record``
with ``--release``; the fast grade's rows were written by R21 on the same
layout.

The project's own checks passed on every build: four-state reset on the
RTL, the synthesized and the final netlists, scan shift on 8 chains,
utilization (44.96% frozen, 70.22% compact, 70.80% spare base, 71.21% fast
grade), hold-cell share (0.09% frozen and ECO, 0.28% compact, 0.31% spare
base and revision 2, 0.22% fast grade, 0 banned), port-register skew at
every corner and mode, the ECO's conditions and its equivalence with the
RTL, the final netlists of the derivative, the spare base and the fast grade
equivalent with the RTL and revision 2's with the revision-2 RTL, the spare
check on the placed and final spare base and fast grade (83 and 102 groups)
and on revision 2 with the spares it took, revision 2's supply grid against
the base's, the top bench of revision 2 from the six power-up starts of CI
(72 of 72 at 13.333 ns) and of the fast grade (72 of 72 at 11.764 ns), the
fast grade's latency test (15 cycles at 13 taps), and the view check at
ss, tt and ff on all six builds, by ``make signoff`` and again by the view
check targets (worst port difference at ss 0.152, 0.171, 0.066, 0.055,
0.055 and 0.028 ns). The view check's change for antenna diodes
(R21) left the five released builds' figures as in R19.

3 Layouts
---------

The final DEFs of the five builds of Release 1.2 equal R19's, by the sha256
hashes that R19 recorded, and the fast grade's equals R21's:

.. code-block:: text

   frozen design  6_final.def  sha256 f4c28ce3f22495946c7ccc4a47538f9cb8d5d2d07e20cb0aa3eb75fb87fc99e8  equal to R19's
   ECO            6_final.def  sha256 bc8bba86a0196357211ee5e0e9ddf65f4a4b155a3196a764f6a2f7a0154b4406  equal to R19's
   compact        6_final.def  sha256 a6be7fa985bb34bce5ea147a44bb3854db89fb11f086f76d356ecc3f7a34bc7b  equal to R19's
   spare base     6_final.def  sha256 a1097bef053d268171d9de9b9f25d5f9fdf52c7cd6fc14b210012e136af8c55d  equal to R19's
   revision 2     6_final.def  sha256 0812213fef3bed5918277acb36351a7253fddbc103f17a12822d22bc80b37053  equal to R19's
   fast grade     6_final.def  sha256 bc0417d62daf90e114429761787b5df75bd61e39e7104eb92c57498795ab6f4f  equal to R21's

The final DEFs of the five released builds equal R19's, which shows that
the changes to shared files for the fast grade (the make file, the
constraint check, the view check and the power-up starts) left their
layouts unchanged. The fast grade's final DEF, built here from an empty
build folder, equals that of its record run R21 in the project folder, so its
layout is rebuilt exactly from the committed files.

4 Not checked
-------------

The lock check compared the locked limits of the six configurations; the
release bars held nothing open. Metal density and fill were not checked,
and the SRAM timing and power rest on the macros' typical-only view, as in
every earlier release.

.. ==========================================================================
.. r19-release.rst -- release run of Release 1.2
.. ==========================================================================

R19 Release 1.2
===============

.. image:: r17-spare-layout.png
   :width: 445

R19 is the release run of Release 1.2. It was made on the tree of commit
df10e60, cloned afresh into an empty folder outside the project folder, with
``build/`` a link to an empty folder. Nothing was changed in the clone.
Commit df10e60 holds the two new levels and their ``runs/signoff.csv`` rows
(R17, R18), the empty bench pending list and every released build's sources
as in Release 1.1. The layouts are those of R11, R13, R17 and R18, so the
pictures of those records stand (the spare base's above).

1 Commands
----------

The following commands were run one after the other in the clone, by a
shell loop that logged each command's exit status and wall time.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=12     exit 0, 3 h 56 min 6 s
   make views FLOW_THREADS=8                                                exit 0, 1 s
   make eco-views FLOW_THREADS=8                                            exit 0, 0 s
   make compact-views FLOW_THREADS=8                                        exit 0, 2 s
   make spare-views FLOW_THREADS=8                                          exit 0, 1 s
   make rev2-views FLOW_THREADS=8                                           exit 0, 2 s
   make view-check                                                          exit 0, 8 s
   make eco-view-check                                                      exit 0, 9 s
   make compact-view-check                                                  exit 0, 9 s
   make spare-view-check                                                    exit 0, 9 s
   make rev2-view-check                                                     exit 0, 9 s
   make boundary                                                            exit 0, 10 s
   make eco-boundary                                                        exit 0, 10 s
   make compact-boundary                                                    exit 0, 8 s
   make spare-boundary                                                      exit 0, 10 s
   make rev2-boundary                                                       exit 0, 10 s

``make signoff`` built the frozen design from the RTL to GDS and ran its
sign-off and own checks, then the ECO on the late kit update from the frozen
routed database, then the compact derivative, then the spare base from the
RTL, and then revision 2 from the spare base's final database, each with its
sign-off and own checks. All five sign-off runs were given ``--release``.
The views were already written by ``make signoff`` from the same inputs, so
the view targets rebuilt nothing, and the view checks and boundary
measurements ran again on them. The whole run took 3 h 57 min 44 s, from 07:03 to 11:01 UTC.

2 Verdicts
----------

.. code-block:: text

   SIGNOFF PASS clarence_rdc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_compact_spare: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_compact_rev2: 30 passed; not applicable: lock, rebuilt, levels, faults

No item was open: ``tb/pending`` holds no row, and there is no
``signoff/pending``. The clone stood outside the project folder, where the
sign-off finds no locked limits to compare, so the lock check was not
applicable in this run (in R16 the clone stood beside the project, and the
check passed). The locked files of the same commit were compared in a second
clone beside the project with ``signoff run signoff/NAME.toml --only lock``
for each of the five configurations, and each ended ``PASS lock``.

Lines from the reports (name, check, items, seconds into the run):

.. code-block:: text

   frozen    PASS  gatesim  24 of 24, 2380 s   PASS  drc  3 of 3, 2493 s   PASS  record  17 of 17
   ECO       PASS  gatesim  24 of 24, 1803 s   PASS  drc  3 of 3, 2252 s   PASS  record  18 of 18
   compact   PASS  gatesim  24 of 24, 1856 s   PASS  drc  3 of 3, 1750 s   PASS  record  17 of 17
   spare     PASS  gatesim  24 of 24, 1675 s   PASS  drc  3 of 3, 1821 s   PASS  record  17 of 17
   rev2      PASS  gatesim  24 of 24, 2437 s   PASS  drc  3 of 3, 3314 s   PASS  record  17 of 17
   rev2      PASS  frozen    8 of 8,   260 s   (0 cells added, removed, resized or moved; 69 nets rerouted)

The record check of each build compared its main figures with
``runs/signoff.csv`` and passed. The figures of the frozen design, the ECO
and the derivative equal R11's and R13's (setup +0.90587, +0.76015 and
+0.97294 ns; hold +0.13591, +0.12689 and +0.08991 ns; power 91.889, 92.727
and 93.596 mW), and those of the spare base and revision 2 equal R17's and
R18's (setup +0.89247 ns for both; hold +0.09691 and +0.10064 ns; power
92.913 and 92.918 mW). The sign-off refuses ``--record``
together with ``--release``, so the two new levels' rows had been written by
the runs R17 and R18; no figure moved, and the file was not renewed.

The project's own checks passed on every build: four-state reset on the
RTL, the synthesized and the final netlists, scan shift on 8 chains,
utilization (44.96% frozen, 70.22% compact, 70.80% spare base), hold-cell
share (0.09% frozen and ECO, 0.28% compact, 0.31% spare base and revision
2, 0 banned), port-register skew at every corner and mode, the ECO's
conditions and its equivalence with the RTL, the final netlists of the
derivative and the spare base equivalent with the RTL and revision 2's with
the revision-2 RTL, the spare check on the placed and final spare base and
on revision 2 with the 29 spares it took, revision 2's supply grid against
the base's, the top bench of revision 2 from the six power-up starts of CI,
and the view check at ss, tt and ff on all five builds (worst port
difference at ss 0.152, 0.171, 0.066, 0.055 and 0.055 ns).

3 Layouts
---------

R11's and R13's own final DEFs were not kept, so they were built again on
this machine from the trees of their commits, flow only, in clones of their
own: the frozen design and the ECO from commit e20bf5b (Release 1.0, R11),
and the derivative from commit 3f723db (R13). R19's final DEFs equal them
byte for byte (``cmp``):

.. code-block:: text

   frozen design  6_final.def  sha256 f4c28ce3f22495946c7ccc4a47538f9cb8d5d2d07e20cb0aa3eb75fb87fc99e8  equal to e20bf5b's
   ECO            6_final.def  sha256 bc8bba86a0196357211ee5e0e9ddf65f4a4b155a3196a764f6a2f7a0154b4406  equal to e20bf5b's
   compact        6_final.def  sha256 a6be7fa985bb34bce5ea147a44bb3854db89fb11f086f76d356ecc3f7a34bc7b  equal to 3f723db's
   spare base     6_final.def  sha256 a1097bef053d268171d9de9b9f25d5f9fdf52c7cd6fc14b210012e136af8c55d  equal to R18's rebuild
   revision 2     6_final.def  sha256 0812213fef3bed5918277acb36351a7253fddbc103f17a12822d22bc80b37053  equal to R18's rebuild

The spare base's and revision 2's DEFs are compared with those that R18's
run built on this machine from the tree of commit cf64fac, whose build
inputs are those of df10e60 (the spare base from the RTL, revision 2 from
it); R17's own files were on an earlier machine and were not
kept, and R17's figures are matched by the record check. The hashes are
given so that a later rebuild can be compared without the files.

The clock latencies that ``make boundary``, ``make eco-boundary`` and
``make compact-boundary`` printed equal, line for line, those that the
integration notes give from R11 (section 4.2) and R13 (section 11.3). Those
of the spare base and revision 2 are new in the integration notes (section
12.6).

4 Not run
---------

Continuous integration was not part of the release run. A rehearsal of it
from a clean clone of commit 3b5c657 ran beside the release run from 10:03
to 10:22 and ended with exit status 0 (README). Metal density was not checked and no
fill was added, as in Releases 1.0 and 1.1. ``runs/signoff.csv`` was not
renewed, as said above.

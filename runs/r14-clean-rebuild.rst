.. ==========================================================================
.. r14-clean-rebuild.rst -- clean rebuild of the three builds
.. ==========================================================================

R14 Clean rebuild of the three builds
=====================================

.. image:: r13-compact-layout.png
   :width: 445

Commit 92841a7 was cloned into a fresh folder beside the project, with
``build/`` a link to an empty folder, and ``make signoff FLOW_THREADS=8
SIGNOFF_CORES=12`` ran the frozen design, its ECO and the compact derivative
from the sources, each with its sign-off and own checks. ``make views``,
``make eco-views``, ``make view-check``, ``make eco-view-check``, ``make
boundary``, ``make eco-boundary`` and ``make compact-boundary`` followed. The
sign-off runs had no ``--release``, because the derivative has an open item
and a release lists none (R13), so this run is not Release 1.1. It shows that
the released builds are unchanged by the derivative's work, and that the
derivative is rebuilt exactly from a clean checkout. The picture is the
derivative's, which equals R13's.

The verdicts were:

::

   SIGNOFF PASS clarence_rdc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS clarence_rdc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN clarence_rdc_compact (not signed off): 29 passed; open: gatesim;
     not applicable: frozen, rebuilt, levels, faults

The final DEFs of the frozen design and of the ECO are equal to R11's byte
for byte, under the updated lock and with the floorplan scripts that now
also serve the derivative. The derivative's final DEF is equal to R13's byte
for byte.

``make signoff`` ended with exit status 0 after 2 h 12 min (7,940 s), and the
views, view checks and boundary measurements that followed took another
47 s, each with exit status 0, because the views were up to date and only
the checks ran again. The project's own checks passed on every build:
four-state reset, scan shift, utilization, hold-cell share, port-register
skew and the view check at ss, tt and ff on the frozen design; the ECO's
conditions, hold-cell share, equivalence with the RTL, four-state reset,
scan shift and view check; and on the derivative four-state reset, scan
shift, utilization (70.22%), hold-cell share (0.28%, 0 banned), port skew,
equivalence of the final netlist with the RTL and the view check. The
derivative's record check ran this time against the row that R13 wrote, and
passed, so it counts 29 checks against R13's 28.

The derivative's gate-level bench failed the same nine runs from random
start 1 as in R13, with the same stray word:

::

   fail final/test=workload: fails from seed1: BENCH FAIL (2963 errors),
     after: ERROR 184.100 ns: det word 0 of case workload is e501, the model gives 3e06

It stays on the pending list for the reason given in R13. The clock
latencies and the ECC port slacks measured by the boundary targets equal
those of R11 for the frozen design and the ECO, and those of R13 for the
derivative, at every corner.

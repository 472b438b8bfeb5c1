.. ==========================================================================
.. r24-mended-rtl.rst -- six builds of the mended RTL signed off
.. ==========================================================================

R24 Six builds of the mended RTL
================================

.. image:: r24-layout.png
   :width: 445

R24 lays out all six builds again from the RTL that holds the mends of
design review section 8 (D1, the shared LMS step of tap pairs, and D2, the
packer's output register under the FIFO write side's reset), and signs each
off with ``--record``. The RTL and every other input of the builds are those
of commit a78c843, with the ECO's sign-off configuration of commit 88c1c96.
The outlines, pins, macro fields, supply grids and flow settings are those of
Release 1.3, so each build's floorplan is kept and its netlist, placement,
clock trees and wiring are new. The picture above shows the routed frozen
layout; those of the compact derivative, the spare base and the fast grade
are ``r24-compact-layout.png``, ``r24-spare-layout.png`` and
``r24-fast-layout.png``.

1 Commands
----------

A first start of the frozen chain on commit 4d93d15 was stopped after
synthesis, whose estimate named the LMS product stage the latest path of the
block with 0.17 ns to spare at 13.333 ns, because that RTL summed each tap
pair's two samples ahead of the multiplier. The compact floorplan of that
netlist also printed 69.9%, under the 70% of specification section 9.1.
Commit a78c843 keeps one product per tap and sums a pair's four products in
the update stage; its synthesis estimate met 13.333 ns and 11.764 ns, and
the compact floorplan printed 70.4%.

The three chains of ``make signoff`` were then started one by one in the
project folder, with an empty ``build/`` apart from the compact floorplan that the
compact chain took over. The ECO's sign-off of the first chain failed on its
frozen check and was stopped and run again after the fix of section 3.

.. code-block:: text

   make frozen-chain  SIGNOFF_FLAGS=--record FLOW_THREADS=5 SIGNOFF_CORES=5   00:58 UTC
   make compact-floorplan FLOW_THREADS=4                                      00:58, for the outline figure
   make compact-chain SIGNOFF_FLAGS=--record FLOW_THREADS=5 SIGNOFF_CORES=5   01:05
   make spare-chain   SIGNOFF_FLAGS=--record FLOW_THREADS=5 SIGNOFF_CORES=5   01:05
   make eco-signoff   SIGNOFF_FLAGS=--record FLOW_THREADS=5 SIGNOFF_CORES=5   02:25, after the fix
   make boundary compact-boundary spare-boundary                              after the first sign-offs
   make eco-boundary rev2-boundary fast-boundary                              after the last ones
   make layout-picture, compact-, spare- and fast-layout-picture

2 Verdicts
----------

.. code-block:: text

   SIGNOFF PASS clarence_rdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS clarence_rdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS clarence_rdc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS clarence_rdc_compact_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS clarence_rdc_compact_rev2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS clarence_rdc_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines from the reports and the own checks:

.. code-block:: text

   frozen   PASS  drc  3 of 3 items passed, 1600 s    PASS  crossings  9 of 9 items passed, 1672 s
   frozen   N/A   record  15 figures were written to runs/signoff.csv, not compared
   frozen   FIGURE utilization_pct 45.06   FIGURE hold_share_pct 0.11   view port difference 0.153 / 0.084 / 0.048 ns
   ECO      FIGURE eco_changed_beyond_banned 0   cells added 14, resized 14, moved 0 (0.097%)   view 0.172 / 0.092 / 0.053 ns
   compact  FIGURE utilization_pct 70.46   FIGURE hold_share_pct 0.27   view 0.050 / 0.036 / 0.026 ns
   compact  equivalence of the final netlist with the RTL: proved, exit status 0
   spare    PASS  spare_reach  0 of 32853 logic cells beyond 100.0 um of a group centre, farthest 99.4 um
   rev2     FIGURE rev2_spares_used 27   FIGURE rev2_nets_rerouted 67   FIGURE rev2_cells_changed 0
   rev2     special_nets: PASS, the supply grid is the base's on every layer
   fast     FIGURE utilization_pct 71.26   FIGURE hold_share_pct 0.24   view 0.039 / 0.028 / 0.021 ns
   fast     powerup_starts: PASS fast_ci: 72 runs at ch_clk 11.764 ns from starts 1 16 26 42 69 73
   fast     LATENCY NUM_TAPS=13 lane 0: 15 cycles, lane 1: 15 cycles

Every own check of each build passed: four-state reset, scan shift through
the 8 chains, utilization and aspect, hold-cell share, port-register skew,
the view check at ss, tt and ff, and, by build, the equivalence of the final
netlist with the RTL, the ECO conditions, the spare check, revision 2's
checks and power-up starts, and the fast grade's power-up starts at
11.764 ns and latency test. The record check wrote each build's main figures
to ``runs/signoff.csv``.

3 The ECO's frozen check
------------------------

The ECO's first sign-off ended with ``FAIL frozen 8 of 9 items passed`` and
``fail listed: 26 frozen.except names that match no change``. The list named
the 25 clock buffers that the ECO had swapped from clkbuf_16 to clkbuf_8 in
Release 1.0's frozen tree, and one input buffer that a delay-cell swap had
moved. The frozen layout of the mended RTL holds no clkbuf_16 and no banned
delay cell: the ECO round found 14 banned instances, all a2111oi and
o2111ai cells, split them in place and swapped none.

.. code-block:: text

   FIGURE eco_banned_start 14
   FIGURE eco_swapped 0
   FIGURE eco_split 14
   FIGURE eco_hold_buffers 0

The list was removed (commit 88c1c96), so the frozen check keeps the whole
clock tree, and the ECO's sign-off was run again.

4 Figures
---------

The following table gives the main figures of the six sign-off reports, as
``scripts/compare_figures.py`` prints them from each ``report.json``.

========================  ============  ============  ============  ============  ============  ============
Figure                    Frozen        ECO           Compact       Spare         Rev 2         Fast
========================  ============  ============  ============  ============  ============  ============
ch_clk period             13.333 ns     13.333 ns     13.333 ns     13.333 ns     13.333 ns     11.764 ns
Setup func ss_100C_1v60   +0.852 ns     +0.639 ns     +0.920 ns     +0.999 ns     +0.999 ns     +0.876 ns
Setup func tt_025C_1v80   +2.034 ns     +2.026 ns     +2.015 ns     +2.006 ns     +2.002 ns     +2.238 ns
Setup func ff_n40C_1v95   +2.349 ns     +2.343 ns     +2.350 ns     +2.373 ns     +2.372 ns     +2.655 ns
Hold func ss_100C_1v60    +0.466 ns     +0.469 ns     +0.434 ns     +0.394 ns     +0.394 ns     +0.433 ns
Hold func tt_025C_1v80    +0.235 ns     +0.237 ns     +0.200 ns     +0.185 ns     +0.186 ns     +0.199 ns
Hold func ff_n40C_1v95    +0.138 ns     +0.150 ns     +0.113 ns     +0.102 ns     +0.102 ns     +0.111 ns
Setup shift ss_100C_1v60  +8.778 ns     +8.615 ns     +8.327 ns     +8.645 ns     +8.642 ns     +6.963 ns
Hold shift ff_n40C_1v95   +0.138 ns     +0.150 ns     +0.113 ns     +0.102 ns     +0.102 ns     +0.111 ns
Utilization               45.55%        45.55%        71.70%        72.37%        72.37%        72.59%
Cell area                 334,272 um2   334,341 um2   344,565 um2   358,553 um2   358,553 um2   363,123 um2
Cells synthesized         28,878        28,878        29,009        29,009        29,297        29,267
Cells placed              31,747        31,761        33,022        34,264        34,264        34,705
Wire length               1,826,566 um  1,826,857 um  1,912,420 um  1,952,014 um  1,956,586 um  1,972,367 um
Clock latency             2.680 ns      2.764 ns      2.615 ns      2.610 ns      2.611 ns      2.457 ns
Clock skew                0.248 ns      0.250 ns      0.249 ns      0.388 ns      0.388 ns      0.369 ns
Clock slew                106 ps        112 ps        110 ps        107 ps        107 ps        106 ps
Power on the workload     91.6 mW       92.6 mW       93.6 mW       94.3 mW       94.3 mW       101.1 mW
SRAMs' power              53.3 mW       53.3 mW       53.3 mW       53.3 mW       53.3 mW       55.6 mW
Clock power               8.4 mW        8.7 mW        8.2 mW        8.4 mW        8.4 mW        8.9 mW
Static IR drop            0.797 mV      0.797 mV      0.797 mV      0.797 mV      0.797 mV      0.832 mV
Throughput                150.00 Mb/s   150.00 Mb/s   150.00 Mb/s   150.00 Mb/s   150.00 Mb/s   170.01 Mb/s
========================  ============  ============  ============  ============  ============  ============

The following table compares the main figures with Release 1.3's release run
R22, whose layouts were those of R11 (frozen and ECO), R13 (compact), R17 and
R18 (spare base and revision 2) and R21 (fast grade).

========================  ===================  ===================  ===================  ===================
Figure                    Frozen / ECO         Compact              Spare / rev 2        Fast
========================  ===================  ===================  ===================  ===================
Setup ss, R22             +0.906 / +0.760 ns   +0.973 ns            +0.892 / +0.892 ns   +0.836 ns
Setup ss, R24             +0.852 / +0.639 ns   +0.920 ns            +0.999 / +0.999 ns   +0.876 ns
Hold ff, R22              +0.136 / +0.127 ns   +0.090 ns            +0.097 / +0.101 ns   +0.101 ns
Hold ff, R24              +0.138 / +0.150 ns   +0.113 ns            +0.102 / +0.102 ns   +0.111 ns
Cells synthesized, R22    28,513               28,257               28,257 / 28,866      29,278
Cells synthesized, R24    28,878               29,009               29,009 / 29,297      29,267
Routed utilization, R22   45.48%               71.54%               71.96%               72.68%
Routed utilization, R24   45.55%               71.70%               72.37%               72.59%
Hold-cell share, R22      0.09%                0.28%                0.31%                0.22%
Hold-cell share, R24      0.11%                0.27%                0.24%                0.24%
Clock skew, R22           0.226 / 0.402 ns     0.314 ns             0.278 ns             0.314 ns
Clock skew, R24           0.248 / 0.250 ns     0.249 ns             0.388 ns             0.369 ns
Power, R22                91.9 / 92.7 mW       93.6 mW              92.9 mW              102.7 mW
Power, R24                91.6 / 92.6 mW       93.6 mW              94.3 mW              101.1 mW
Banned cells at the ECO   41 (R22)             0                    0                    0
Banned cells, R24         14, all split        0                    0                    0
Mutants, R22              93.3%, 100%          93.3%, 100%          93.3%, 100%          93.3%, 100%
Mutants, R24              90.0%, 100%          90.0%, 100%          90.0%, 100%          90.0%, 100%
========================  ===================  ===================  ===================  ===================

The mended RTL has 365 more cells after synthesis at 13.333 ns than
Release 1.3's: the update stage adds the four products of each tap pair, and
the packer has one register more. The frozen ECO setup slack fell from
+0.852 to +0.639 ns because of the update's 12% higher met1 to met3
capacitance, as Release 1.3's did (from +0.906 to +0.760 ns). No clkbuf_16 is left in
the frozen tree, so the ECO leaves the tree as it is and its skew stays at
the frozen design's, where Release 1.3's ECO had raised it to 0.402 ns.

5 Boundary timing
-----------------

``make boundary`` and its five counterparts measure the clock latency and
the port slack on the views' SPEF at each corner. The following table gives
the mean ch_clk register latency at ss and the worst port slack of each
build, with the interface it belongs to.

===========  ===================  ==================================  ==================================
Build        ch_clk latency, ss   Worst setup port slack              Worst hold port slack
===========  ===================  ==================================  ==================================
frozen       2.681 ns mean        +5.669 ns (ecc in, ss_100C_1v60)    +0.206 ns (adc in, ff_n40C_1v95)
ECO          2.764 ns mean        +5.541 ns (ecc in, ss_100C_1v60)    +0.209 ns (adc in, ff_n40C_1v95)
compact      2.616 ns mean        +4.114 ns (cmd in, ss_100C_1v60)    +0.096 ns (ecc in, ff_n40C_1v95)
spare        2.610 ns mean        +4.316 ns (cmd in, ss_100C_1v60)    +0.115 ns (adc in, ff_n40C_1v95)
rev2         2.611 ns mean        +4.315 ns (cmd in, ss_100C_1v60)    +0.113 ns (adc in, ff_n40C_1v95)
fast         2.457 ns mean        +3.714 ns (adc in, ss_100C_1v60)    +0.085 ns (adc in, ff_n40C_1v95)
===========  ===================  ==================================  ==================================

The compact derivative's ECC inputs keep the thinnest hold margin of the
75 MHz builds, and the fast grade's ADC inputs that of all builds.

6 Global routing
----------------

The following table gives the gcell edges over the reserve after the first
global route and after the repair steps, from each build's global-route log
(the count at the end of the first route and after the last incremental
route). Every such edge still has free tracks, detailed routing ended without
a violation, and the sign-off's routing and DRC checks passed on every build.

===========  ===============  ==============  ==============
Build        First route      After repair    R21 or R22
===========  ===============  ==============  ==============
Frozen       5                5               0
Compact      7                7               1
Spare base   14               12              3
Fast grade   118              113             31, 7
===========  ===============  ==============  ==============

The fast grade's count rose with the new netlist. Its detailed routing and
DRC are clean, so no change to its floorplan or routing settings was made in
this run; the count is listed as open in the README.

7 Mutants
---------

The mended RTL changed the sign-off's mutant draw. Of its 30 mutants of
the whole design, 27 were caught on every build (90.0%), and all 20 of the
control draw (100%). Mutant 8 (the STEP register's clock gate clocked from
the inverted clock) and mutant 22 (metric_valid without its reset) are
Release 1.3's survivors 8 and 21 and show nothing at a port (design review
section 3). Mutant 11 holds the trace-back's state 1 in every trace step; the
top bench does not see it, but the detector unit bench does. On a copy of
the RTL with the fault, ``tests/unit/detector.sh verilator`` failed cases 0
to 2 of detector_tb and 1 to 3 of detector_model_tb. ``make unit-faults``
(``scripts/unit_faults.sh``, in CI) now runs detector_tb case 0 on that copy
and passes only on a mismatch:

.. code-block:: text

   unit_faults: unit_fault_trace_state caught: MISMATCH edge 976: final bits of pair 703 are 11, expected 10
   unit_faults: PASS

With a patch that changes nothing in function it failed as it must
(``unit_faults: FAIL harmless_try passed the detector unit bench``).

8 Not run or open
-----------------

- No release run: the sign-off refuses ``--record`` with ``--release``, and
  the runs were made in the project folder, not in a clean clone.
- The integration notes keep Release 1.3's figures. The boundary figures of
  section 5 are not yet carried into them.
- The RTL was not simulated over 150,000 pairs at the top level, and no
  gate-level run beyond the sign-off's bench and the power-up starts of the
  revision-2 and fast builds was made.

.. ==========================================================================
.. r21-fast-signoff.rst -- whole sign-off of the fast grade at 85 MHz
.. ==========================================================================

R21 Fast grade sign-off
=======================

.. image:: r21-fast-layout.png
   :width: 445

R21 is the whole sign-off of ``clarence_rdc_fast`` with ``--record``, on
the layout that R20's second attempt took to routing, with the fixes below.
The picture shows its routed layout (``make fast-layout-picture``), in the
colours of the other records, with the 102 spare groups ringed: the macro
field, channels, pins and the 167 um datapath strip stand in their compact
places.

1 Fixes after R20
-----------------

Two earlier whole sign-offs and the project's own checks on the same
configuration asked for four fixes. None touches the RTL, the clocks or the
floorplan's macro field.

- The first whole sign-off failed only the exceptions check: 6 of the 14
  exceptions had no reason above them. Each reset and crossing bound of the
  fast constraints now carries its own (commit 3f84a61).
- The spare check's reach item failed on one repair inverter 100.1 um from
  its group, between the 10 um samples of the floorplan script's coverage.
  The groups now cover every row point within 95 um (``RDC_SPARE_REACH`` in
  ``flow/fast.mk``), which takes 102 groups instead of 83 (commit 0284909).
- The view check reported a missing ch_rst_n fall arc: the reset bound made
  an antenna diode on the ch_rst_n input net an endpoint of the flat
  figures, which no timing model keeps. Paths that end at antenna diodes are
  now left out of the flat figures (commit 01551e3). The final layout has no
  such diode on a reset input, so the change is not exercised here; the
  released builds' view checks pass with it in R22.
- The second whole sign-off failed DRC on one rule, m3.7 (minimum enclosed
  area), at a met3 ring of a single net at (151.43, 663.00) um. The kit's
  technology LEF does not state that rule, so the router did not know it.
  The fast grade's platform copy now states 0.2 um2 for met3 and met4
  (``flow/enclosed_area.py``, commit 30e28cc). A run of ``signoff --only
  drc,slack`` on the new layout passed before this run.

2 Run
-----

The layout was built afresh from the tree of commit 13b1a16 with an empty
build folder (``make fast-signoff NEW_LEVEL_FLAGS=--record FLOW_THREADS=8
SIGNOFF_CORES=14``): synthesis to GDS took 4 min 29 s, and the sign-off and
the own checks another 40 minutes, 44 min 21 s in all. Its final DEF has
sha256 ``bc0417d62daf90e114429761787b5df75bd61e39e7104eb92c57498795ab6f4f``.
The run ended with exit status 0 and

::

   PASS  slack        42 of 42 items passed, 301 s
   PASS  routing      6 of 6 items passed, 1224 s
   PASS  coverage     3 of 3 items passed, 1381 s
   PASS  bench        16 of 16 items passed, 1389 s
   PASS  exceptions   3 of 3 items passed, 1447 s
   PASS  lvs          10 of 10 items passed, 1704 s
   PASS  gatesim      24 of 24 items passed, 1907 s
   PASS  drc          3 of 3 items passed, 2081 s
   PASS  mutants      2 of 2 items passed, 2109 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS clarence_rdc_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench, gate-level bench, coverage and mutants ran the locked bench at
``+period_ns=11.764``. Coverage was 97.995% of lines and 96.309% of
branches, mutants 28 of 30 caught (93.3%; survivors 8 and 21 as in every
build) and 20 of 20 control mutants. The goals item read 170.01 Mb/s (at
least 170) and a die of 2,159,611 um2 (at most 2,200,000). The exceptions
check counted 14 exceptions in the two modes, every one with a reason and a
path (8 on the released builds, where no mode file sets the bounds again).
The run wrote the level's 15 rows of ``runs/signoff.csv``.

The project's own checks passed (``LEVEL_CHECKS`` of ``make
fast-signoff``):

::

   reset_x_check: PASS rtl / PASS clarence_rdc (synthesized) / PASS 6_final
   scan_shift: 4294 flops on 8 chains, PASS on the placed and final netlists
   utilization     71.21 % at the floorplan (at least 70.0), die height / width 1.2999
   hold_share      0.00 % placed, 0.22 % routed and final (148 cells, 809.5 um2), 0 banned
   port_skew       PASS at every corner and mode, placed and final
                   (ch_clk 0.095 ns, sys_clk 0.054 ns at ss, final)
   equiv-final     EQUIVALENT (final netlist against the released RTL, scan_en = 0)
   view_check      PASS at ss, tt and ff; worst port difference 0.028 / 0.017 / 0.012 ns
   check-spares    8 passed, 0 failed, on the placed and final layouts
                   (102 groups, 4.92% of the logic cells, spacing 141.5 um, farthest cell 96.0 um)
   powerup_starts  PASS fast_ci: 72 runs at ch_clk 11.764 ns from starts 1 16 26 42 69 73
   latency         worst 15 cycles at 13 taps (limit 15), 14 at 7 and 9 taps

3 Path classes, routed
----------------------

The path-class table of R20 on the final layout with the sign-off's SPEF at
ss_100C_1v60 (``make fast-path-classes PATH_CLASSES_STAGE=6_final``):

======================================  ========  ========  =====  ======
Class                                   Placed    Routed    Depth  Wire %
                                        (R20)
======================================  ========  ========  =====  ======
Limit equalizer                           +1.007    +1.431     23     0.3
Reference level to branch metric          +0.052    +0.907     18     0.2
Equalized sample to branch metric         -0.092    +0.835     19     0.4
Branch metric to ACS                      -0.034    +0.880     22     0.7
ACS recursion                             +0.347    +1.142     24     0.3
Best-state search                         +0.474    +0.950     27     2.7
Best state to LMS                         +0.555    +1.008     19     0.3
LMS update                                +0.697    +1.120     14     0.1
FIR stages                                +0.474    +1.086     14     0.1
RLL slicer                                +1.607    +1.423     25     0.1
Reference training                        +0.330    +1.147     34     0.4
SRAM read capture                         +4.642    +4.433      0     0.0
SRAM write and address                    +7.884    +7.414      4     7.1
ADC inputs                                +4.789    +4.397      1     2.4
Scan inputs, functional mode              +0.232    +1.556      1     0.2
Scan outputs, functional mode             +0.254    +1.060      2     2.7
ch_clk to sys_clk                         +6.566    +5.587     13     2.2
sys_clk to ch_clk                         +9.219    +8.527      2     1.0
sys side                                  +5.877    +5.677      6     0.1
Other ch_clk                              +1.682    +1.643     19     0.4
Design                                    -0.092    +0.835
======================================  ========  ========  =====  ======

The placed column is R20's baseline at commit 4227893, before the two
attempts; the routed column is this layout. The worst path runs from the
RLL slicer's corrected sample to a branch metric register (u_equalizer.
u_rll_slicer.corrected1[1] to u_detector.u_branch_metric.metric1[7]),
19 cells deep with 0.4% of its delay in wire, as in the sign-off's slack
check (+0.836 ns). The ACS recursion keeps one cycle with +1.142 ns.

4 Global routing
----------------

The first global routing ended with 31 gcell edges one track over the
reserve, every one with free tracks, against 1 on the compact derivative and
3 on the spare base (their rebuilds in R22). Its tightest area, (69.0,
662.4) to (96.6, 690.0) um at the west edge, reached 110% of what detailed
routing can fill, and 1.7% of the die stood above 100% (3.1% and 2.9% on the
other two). After the repair steps' incremental routing 7 edges remained,
against 5 and 8 on the other two. Detailed routing ended with no violation,
and the sign-off's DRC is clean. The 31 edges stay an open item of the fast
grade.

5 Against the compact derivative and the spare base
---------------------------------------------------

The main figures of the sign-off reports of the compact derivative (R13),
the spare base (R17) and the fast grade, side by side
(``scripts/compare_figures.py``, which fails when a report lacks a figure,
as seen on a report holding only the period). The compact and spare
columns come from their rebuilds in the release run R22, whose final DEFs
equal R13's and R17's by R19's hashes and whose figures equal those
records'.

::

   ========================  =============  ================  ================
   Figure                    Compact (R13)  Spare base (R17)  Fast grade (R21)
   ========================  =============  ================  ================
   ch_clk period             13.333 ns      13.333 ns         11.764 ns
   Setup func ss_100C_1v60   +0.973 ns      +0.892 ns         +0.836 ns
   Setup func tt_025C_1v80   +1.967 ns      +2.009 ns         +2.223 ns
   Setup func ff_n40C_1v95   +2.318 ns      +2.340 ns         +2.646 ns
   Hold func ss_100C_1v60    +0.279 ns      +0.435 ns         +0.418 ns
   Hold func tt_025C_1v80    +0.174 ns      +0.201 ns         +0.188 ns
   Hold func ff_n40C_1v95    +0.090 ns      +0.097 ns         +0.101 ns
   Setup shift ss_100C_1v60  +8.250 ns      +8.604 ns         +7.025 ns
   Hold shift ff_n40C_1v95   +0.090 ns      +0.097 ns         +0.101 ns
   Utilization               71.54%         71.96%            72.68%
   Cell area                 341,215 um2    349,916 um2       364,998 um2
   Cells synthesized         28,257         28,257            29,278
   Cells placed              31,900         33,322            34,903
   Wire length               1,854,984 um   1,816,166 um      1,950,242 um
   Clock latency             2.705 ns       2.507 ns          2.738 ns
   Clock skew                0.314 ns       0.278 ns          0.314 ns
   Clock slew                104 ps         115 ps            112 ps
   Power on the workload     93.6 mW        92.9 mW           102.7 mW
   SRAMs' power              53.3 mW        53.3 mW           55.6 mW
   Clock power               8.2 mW         8.1 mW            9.3 mW
   Static IR drop            0.797 mV       0.797 mV          0.832 mV
   Throughput                150.00 Mb/s    150.00 Mb/s       170.01 Mb/s
   ========================  =============  ================  ================

Further figures, from the same reports, the project's own checks and the
flow logs:

=======================================  ==============  ================  ================
Figure                                   Compact (R13)   Spare base (R17)  Fast grade (R21)
=======================================  ==============  ================  ================
SRAMs' share of the workload power       57.0%           57.4%             54.2%
Static IR drop, share of the supply      0.044%          0.044%            0.046%
Utilization at the floorplan             70.22%          70.80%            71.21%
Hold-cell share, final                   0.28%           0.31%             0.22%
Global routing, edges over the reserve   1 (5 after      3 (8 after        31 (7 after
                                         repair)         repair)           repair)
DRC, LVS, antennas                       0, pass, pass   0, pass, pass     0, pass, pass
=======================================  ==============  ================  ================

Worst slack of each path class on the routed layouts with the sign-off's
SPEF at ss_100C_1v60, each at its own ch_clk period (``make
compact-path-classes``, ``spare-path-classes`` and ``fast-path-classes``
with ``PATH_CLASSES_STAGE=6_final``), in ns:

======================================  =============  ================  ================
Class                                   Compact (R13)  Spare base (R17)  Fast grade (R21)
                                        13.333 ns      13.333 ns         11.764 ns
======================================  =============  ================  ================
Limit equalizer                           +2.401         +1.728            +1.431
Reference level to branch metric          +0.973         +0.892            +0.907
Equalized sample to branch metric         +0.994         +0.966            +0.835
Branch metric to ACS                      +1.558         +1.368            +0.880
ACS recursion                             +1.292         +1.228            +1.142
Best-state search                         +1.662         +1.389            +0.950
Best state to LMS                         +1.207         +1.034            +1.008
LMS update                                +1.446         +1.349            +1.120
FIR stages                                +1.467         +1.199            +1.086
RLL slicer                                +2.342         +2.179            +1.423
Reference training                        +1.426         +1.298            +1.147
SRAM read capture                         +5.214         +5.291            +4.433
SRAM write and address                    +9.730         +8.848            +7.414
ADC inputs                                +5.964         +5.920            +4.397
Scan inputs, functional mode              +1.146         +1.368            +1.556
Scan outputs, functional mode             +0.769         +0.903            +1.060
ch_clk to sys_clk                         +8.250         +8.603            +5.587
sys_clk to ch_clk                        +11.050        +11.276            +8.527
sys side                                  +4.763         +4.309            +5.677
Other ch_clk                              +2.381         +1.484            +1.643
======================================  =============  ================  ================

The fast grade gives up 1.569 ns of period and ends 0.056 ns below the
spare base's worst setup slack (+0.836 against +0.892 ns at ss). Synthesis at the new period
made the netlist 3.6% larger in cells (29,278 against 28,257) and the cell
area 4.3% larger than the spare base's, and the wire 7.4% longer. The
crossing classes lose about the period difference, since their bound
follows the period. The scan output class of the compact derivative
(+0.769 ns, scan_out[1] in functional mode) is a port path with the 10 ns
budget, which the sign-off's slack check judges as an output path; the
fast grade's 8 ns functional budget gives its scan ports more room. Power
rises 10.5% over the spare base, of which 2.3 mW is the SRAMs' and 1.2 mW
the clock trees'.

6 Not checked
-------------

Metal density and fill, as for the released builds. The SRAM timing and
power rest on the typical-only view. The stall run (R20) runs the RTL only
and does not exercise the 22% rule.

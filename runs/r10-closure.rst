.. ==========================================================================
.. r10-closure.rst -- closure tests and sign-off under the updated limits
.. ==========================================================================

R10 Closure tests and sign-off under the updated limits
=======================================================

.. image:: r10-layout.png
   :width: 445

The locked limits now hold the outline fixed at RTL freeze as a goal
(``die_area_um2`` at most 3,402,531 um2) and a cell ceiling of 57,000, twice
the estimate corrected at the first synthesis (specification, section 8.1).
The RTL is that of R08 (commit ca20d60). What changed since R08 is in the
tests, the hand-off views and the final GDS.

Tests
-----

Every row of the interface document's table of concurrent requests that no
run checked, and every mutant that survived R08, got a directed test exact to
the cycle (design review, section 3). No test failed on the design, so the
RTL stayed as it was. The new tests are listed in the following table.

=========================  ===================================================
Test                       Checks
=========================  ===================================================
equalizer_collision_tb     host coefficient write before, in and after an LMS
                           update of that tap, 48 cases at each of 7, 9, 11
                           and 13 taps
equalizer_step_tb          STEP written, its value before every sys_clk edge,
                           and the first LMS steps with the new value
detector_model_tb 0 to 4   exact best-state tie, branches 64 above a level,
                           host level writes against training and a double
                           update, near-ties on trained off-grid levels, a
                           reset pulse between two edges, every cycle against
                           the reference model
control_overflow_tb        OVERFLOW saturation at 0xFFFF, oldest words kept,
                           a drop in the cycle of a WRITE or READ of OVERFLOW
control_held_tb            held WRITE cut by a ch reset (status 0), the ch
                           copy cycle by cycle, the copy kept through a sys
                           reset
bench held_sys_reset       CTRL written 0, a sys reset through the data, no
                           tap moves (after run sys_reset)
bench case directed        the tie and the saturation through the equalizer,
                           words and final state against the model (after run
                           settings)
=========================  ===================================================

The sign-off bench allows twelve runs, so the two new bench scenarios follow
an earlier run after both resets (``+then=NAME``). Each unit test was seen
to fail on a copy of the RTL with a fault put in by hand: adaptation or
training winning the collision, a kept step, one increment at a double
update, saturation removed, a FIFO that overwrites, the cut branch answering
status 4, and mutants 6, 8, 16, 21 and 101 themselves.

The mutant check now catches 28 of 30 mutants over all modules (93.3%, 86.7%
in R08) and 20 of 20 in control logic (100%, 95% in R08). Mutant 101 is caught by held_sys_reset, mutants 6 and 16 by
the case directed. The two that survive cannot be shown at a port:

- Mutant 8 clocks the STEP register's clock gate with the inverted sys_clk,
  so STEP is loaded half a cycle early, at the falling edge inside its WRITE.
  Its only readers, the configuration transfer and a later READ, take it one
  edge or more after both versions hold the new value. The unit bench sees
  it only by sampling STEP between edges (``STEP reads 0x0010 ahead of the
  rising edge, expected 0x0011``).
- Mutant 21 removes the reset of the detector's metric_valid, whose input is
  eq_valid or the sample flag, both in reset. In mode func the detector's
  reset is the last stage of the eight-stage ch synchronizer, which releases
  only at a ch_clk edge after at least seven edges low, so metric_valid has
  loaded 0 before the release, from any start state and with ch_clk stopped
  during the reset. Only scan_mode rising while the reset is held releases it
  with no edge inside. Then one stale ACS step is taken and one survivor word
  is written to bank 0, address 0 (unit case 4 shows it at the detector's
  ports), and pair 0 overwrites that word before it is read, so nothing
  reaches a block port.

Views and GDS
-------------

The hand-off views now follow sign-off (integration notes, section 9). Each
corner's SPEF is extracted as sign-off extracts it, with the kit's max, nom
and min rules (the ECO's with the updated rules), and equals sign-off's SPEF
but for its date line. The router's own extraction gave 331.7 pF against
sign-off's 314.8 pF at ss_100C_1v60 and is no longer used for the views. One
timing model per corner is written from that SPEF without the parent's
drivers, loads and port delays. The view check (``make view-check``,
``eco-view-check``) times each model in a wrapper with the specification's
budgets and compares 361 ports with the flat block. The tolerance is 20 ps
per port, for the model's table interpolation, and 1.5 ps more for each fF of
an input's pin capacitance, because the model lumps the input's wire at its
pin. It failed on the ss model checked against the ff flat timing
(``view_check: FAIL 1265 misses``), on a model with one port's arcs removed,
on a LEF that obstructs met5, and on a missing or cut file.

The final GDS of both builds now has its signal pin shapes on the drawing
datatype as well as the pin datatype (``flow/pin_shapes.py``), so that a
parent's wire that ends on a pin meets drawn metal. 47.6 um2 of met2 and
7.8 um2 of met3 pin area had no drawn metal before.

The routed pictures of R08 and R09 showed a bright vertical line from the
north to the south edge through the west macro column. It was not a layout
shape. The 152 met5 supply pin shapes all have their midpoint at
x = 809.14 um, and the viewer's pin markers there stacked into a band. Drawn
one layer at a time, the band came only with met5, and it went away with the
pin names turned off, with nothing else in the picture changed. The picture
script now leaves the supply pins out of the drawing (the straps stay, as
wires of the supply nets), and a legend of the layer colours is drawn under
it.

Sign-off
--------

The whole build was rebuilt from an empty build folder with ``make signoff
SIGNOFF_FLAGS=--record FLOW_THREADS=8 SIGNOFF_CORES=12`` on the tree of
commit 4a90dbe. It took 1 h 26 min and ended with exit status 0. The two
sign-off runs ended as follows.

.. code-block:: text

   SIGNOFF PASS clarence_rdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS clarence_rdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Lines from the reports of the frozen design:

.. code-block:: text

   PASS  goals        2 of 2 items passed
         pass die_area_um2: 3.4025e+06 (at most 3.4025e+06)
   PASS  size         cells: 28503 cells (at most 85500), buffers and ties aside; 57000 planned
   PASS  mutants      93.333 % (at least 85), 28 of 30 caught
                      100 % (at least 70), 20 of 20 caught (1 set aside)
         note: survivor 8 (all): rtl/rdc_clock_gate.sv:13: u_cfg_xfer.u_ack_sync.clk inverted at pin CLK of u_regs.u_step_gate.u_cell
         note: survivor 21 (all): rtl/rdc_detector.sv:88: u_detector.metric_valid is never reset
   PASS  coverage     lines 97.995 %, branches 96.309 %

The layout is the same as that of R08 (31,291 placed cells, the same cell
area and slack), because the RTL, the flow settings and the outline did not
change, and the ECO round reproduced R09 exactly. The main figures are
compared in the following table.

======================================  ==================  ==================
Figure                                  R08 / R09           R10
======================================  ==================  ==================
Limits                                  80,000 cells, no    57,000 cells, die
                                        die-area goal       area at most
                                                            3,402,531 um2
Die area (um2)                          3,402,531           3,402,531
Cells synthesized, placed               28,513, 31,291      28,513, 31,291
Setup slack func ss, frozen / ECO (ns)  +0.906 / +0.760     +0.906 / +0.760
Hold slack func ff, frozen / ECO (ns)   +0.136 / +0.127     +0.136 / +0.127
Setup slack shift ss, frozen / ECO      +8.853 / +8.845     +8.853 / +8.845
IR drop, frozen and ECO                 0.044%              0.044%
Power frozen / ECO (mW)                 91.9 / 92.7         91.9 / 92.7
DRC, LVS, antennas (both)               0, pass, pass       0, pass, pass
Mutants all, control                    86.7%, 95%          93.3%, 100%
Coverage lines, branches                98.0%, 96.3%        98.0%, 96.3%
View check, worst port difference at    not run             0.152 / 0.171 ns
ss, frozen / ECO                                            (tolerance 0.283 /
                                                            0.314)
======================================  ==================  ==================

The project's own checks passed on both builds, as the following table
lists.

==========================  ==================================================
Check                       Result
==========================  ==================================================
Four-state reset            pass on the RTL, the synthesized, the final and the
                            ECO netlist
Scan shift                  pass through all eight chains (631, 629, 631, 630,
                            627, 629, 260, 257), placed, final and ECO
Utilization                 44.96% at the floorplan
Hold-cell share             0.09%, before and after the ECO
Port-register skew          pass at every corner and mode
ECO conditions              0 banned left, 0 changed beyond the banned, 0 macro,
                            pin or grid changes
Equivalence of the ECO      equivalent, with scan_en held at 0
View check                  pass at every corner, both builds, 361 ports and
                            720 arcs each
==========================  ==================================================

Not run or not checked: the unit benches and the model check ran in the
landing checks, not in this run. Metal density was not checked. Timing and
power through the SRAMs rest on their typical view and are estimates. The
release bars (``--release``) were not applied.

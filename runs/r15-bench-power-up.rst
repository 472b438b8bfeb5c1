.. ==========================================================================
.. r15-bench-power-up.rst -- top bench from any power-up state
.. ==========================================================================

R15 Top bench from any power-up state
=====================================

The compact derivative's sign-off R13 failed nine gate-level runs of its
final netlist from random start 1, where the bench took the word e501 at
184.1 ns, before the power-on sys reset had acted. The bench raised
det_ready when its power-on reset fell and took the words of the next
sys_clk edges, and it judged the held-word rule before any reset at all,
while the interface (section 7.1) lets det_valid and det_data keep their
power-up values until E2 of the first sys reset. Reruns of the sign-off's
bench binaries from other starts failed Release 1.0's frozen final netlist
(starts 26, 42 and 73), the RTL (start 69) and the compact synthesized
netlist (start 16, a held word that changed at 44.1 ns).

1 Fix
-----

Commit 2eee645 changes only ``tb/clarence_rdc_tb.sv``. Until E2 of the first
sys reset the bench keeps det_ready low, takes no det or cmd transfer and
judges no rule on those ports. From E2 on, every rule and comparison applies
as before, mid-run sys and ch resets included. The ECC port's edge rule is
unchanged. The diff against Release 1.0's bench (commit e20bf5b) is the
following.

::

   @@ -153,8 +153,12 @@
   -    // det_ready stays low until then, because the outputs mean nothing yet.
   +    // The outputs mean nothing until the power-on sys reset has acted, at
   +    // E2 of the first sys reset (interface section 7.1): until then the
   +    // bench takes no transfer and judges no rule on the det and cmd ports,
   +    // and det_ready stays low. reset_acted is set at that edge.
        bit powered = 1'b0;
   +    bit reset_acted = 1'b0;
   @@ -390,7 +394,9 @@  ready_driver
   -        if (ready_percent >= 100)
   +        if (!reset_acted)
   +            det_ready = 1'b0;
   +        else if (ready_percent >= 100)
   @@ -531,6 +537,8 @@  sys_reset_edges
   +            if (sys_edges_low == 2)
   +                reset_acted = 1'b1;
   @@ sys_monitor
   -        if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
   +        if (reset_acted && cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
   -        if (held_valid === 1'b1 && held_ready !== 1'b1 && sys_edges_low < 0
   +        if (reset_acted && held_valid === 1'b1 && held_ready !== 1'b1 && sys_edges_low < 0
   -        if (det_valid === 1'b1 && det_ready === 1'b1) begin
   +        if (reset_acted && det_valid === 1'b1 && det_ready === 1'b1) begin
   -        end else if (response_half && det_valid !== 1'b1 && sys_edges_low < 0) begin
   +        end else if (reset_acted && response_half && det_valid !== 1'b1 && sys_edges_low < 0) begin
   -        end else if (det_valid === 1'bx && sys_edges_low < 0 && $realtime > 200.0) begin
   +        end else if (reset_acted && det_valid === 1'bx && sys_edges_low < 0 && $realtime > 200.0) begin
   @@ output edge rule
   -    always @(cmd_ready or det_valid or det_data or det_resp or ecc_s_valid or ecc_s_be or ecc_s_data) begin
   -        if ($realtime > 100.0 && $realtime != last_sys_edge_time)
   +    always @(cmd_ready or det_valid or det_data or det_resp) begin
   +        if (reset_acted && $realtime > 100.0 && $realtime != last_sys_edge_time)
   +            error(...);
   +    end
   +
   +    always @(ecc_s_valid or ecc_s_be or ecc_s_data) begin
   +        if ($realtime > 100.0 && $realtime != last_sys_edge_time)

The full diff is ``git show 2eee645``. The bench's row in ``tb/pending`` was
removed (commit cf5c7ec).

2 Power-up starts
-----------------

``scripts/powerup_starts.sh`` builds the top bench in the sign-off's
simulator and runs every run of the bench list from numbered random power-up
starts, each of which sets every register and memory bit from its seed as
the sign-off's gate-level runs do. A netlist is first flattened into logic
and flip-flops from the cells' Liberty functions (section 4). The table
gives each design, the starts and runs, and the result with the previous
bench (Release 1.0's) and with the fixed one.

===========================  ================  ==============================  ===================
Design                       Starts (runs)     Previous bench                  Fixed bench
===========================  ================  ==============================  ===================
RTL                          1 to 50 (all 12)  564 of 600 pass, every run      600 of 600 pass
                                               fails from 28, 31 and 47
RTL                          69 (all 12)       nine runs fail (c757)           12 of 12 pass
Compact final netlist        1 to 300          fail from 53, 67, 75, 155,      
                             (ch_reset_short)  177, 191 and 89, pass from
                                               the other 293
Compact final netlist        1 to 50 (2 runs)  pass                            100 of 100 pass
Compact final netlist        1, 53, 67, 75,                                    96 of 96 pass
                             89, 155, 177,
                             191 (all 12)
Frozen final netlist         1 to 300          the same seven starts fail
                             (ch_reset_short)
Frozen final netlist         1 to 50 (2 runs)  pass                            100 of 100 pass
Frozen final netlist         26, 42, 73 and                                    120 of 120 pass
                             the seven above
                             (all 12)
Compact synthesized netlist  1 to 300          the same seven starts fail
                             (ch_reset_short)
Compact synthesized netlist  1 to 50 (2 runs)  pass                            100 of 100 pass
Compact synthesized netlist  16 and the seven                                  96 of 96 pass
                             above (all 12)
===========================  ================  ==============================  ===================

The two runs of the 1-to-50 netlist rows are ``commands`` and
``ch_reset_short``. ``make powerup-ci`` ran the RTL from starts 1, 16, 26,
42, 69 and 73 (72 of 72 runs passed, 2 min 36 s). From the starts that
failed on a netlist, the previous bench either found a held word that
changed at 44.1 ns, before any reset (53, 67, 75, 155, 177, 191), or took a
stray word at 184.1 ns, before E2 (89):

::

   ERROR 44.100 ns: det word 997b (resp 1) changed to 0000 (resp 0, valid 0) before it was taken
   ERROR 184.100 ns: det word 0 of case short is 1e19, the model gives 1c3c

The sign-off's own bench binaries were run again from the named starts, as
when the failures were first found. Those of the release run R16, built with
the fixed bench, passed every run of the frozen final netlist and of the RTL
from starts 26, 42, 73, 69, 28, 31 and 47 (168 of 168), and every run of
the derivative's final netlist from start 1 and of its synthesized netlist
from start 16 (48 of 48).
Those of R11 and R13, built with the previous bench, still fail run
``ch_reset_short`` of the frozen final netlist from starts 26, 42 and 73
(det word 0 is 0c64, f56a and 7907 at 184.1 ns), of the derivative's final
netlist from start 1 (e501) and of its synthesized netlist from start 16 (a
held word 5a45 that changed at 44.1 ns).

3 Faults the bench must catch
-----------------------------

``make powerup-faults`` applies each patch of ``tests/cases/faults`` to a copy
of the RTL and runs the fixed bench on it from start 1. Both were caught
with the expected error:

::

   powerup_faults: powerup_fault_valid caught: ERROR 224.100 ns: det_valid is 1 after E2, R-1 of a sys reset
   powerup_faults: powerup_fault_hold caught: ERROR 4284.100 ns: det word 1c3c (resp 0) changed to 1c3d (resp 0, valid 1) before it was taken
   powerup_faults: PASS, every fault caught

The first copy loads det_valid and a word in reset, so det_valid is high
after E2 of the power-on reset and before R8. The second inverts bit 0 of a
word that is offered and not taken. The check itself was seen to fail with
a copy of the bench whose errors count nothing
(``powerup_faults: FAIL a fault was not caught as expected``).

4 Netlist model
---------------

The first netlist runs used the kit's Verilog cell models, whose flip-flops
and latches are primitives with state tables. The sign-off's simulator ran
the compact final netlist with them to wrong det words from every start
(word 0 was 70f3 where the model gives 1c3c, two bits off), with and
without a unit delay on the flip-flops. The project's simulator ran the
same netlist with the same models to matching words. The script therefore
flattens a netlist by its cells' Liberty functions and models the three
integrated clock gates, whose Liberty holds a state table, in
``tb/cell_models.v``. With that model the compact final netlist passed.

Start numbers of the RTL name the same states as in the sign-off's RTL
bench: its Release 1.0 binary failed starts 28, 31 and 47 with the same held
words (4925, 0ace, e32d at 44.1 ns) and start 69 with c757. A flattened
netlist is modelled differently from the sign-off's gate-level model, so its
start numbers name other states, and start 1 of the compact final netlist
passed the previous bench here. The failing starts of each netlist were
therefore screened afresh with the previous bench, and the fixed bench was
run from those starts and from the named ones.

5 Sign-off function checks
--------------------------

``signoff run signoff/clarence_rdc.toml --only lock,design,bench,mutants,coverage``
with the fixed bench (18 min, 10 cores) passed every check:

::

   PASS  bench        16 of 16 items passed, 912 s
   PASS  coverage     3 of 3 items passed, 1021 s
   PASS  mutants      2 of 2 items passed, 1088 s
   figures: bench_channel_mbps=150 bench_cycles=24830

Lines 97.995% (782 of 798) and branches 96.309% (287 of 298), mutants 28 of
30 over all modules and 20 of 20 in control logic, with the same survivors
8 and 21 as before. Bench cycles (24,830) and throughput (150.004 Mb/s) are
unchanged, so no figure of ``runs/signoff.csv`` moved.

6 Other findings
----------------

Bringing the runs to the project's simulator showed two more weaknesses of
the bench, listed as B2 and B3 in design review section 5 and left open,
since the fix touches nothing but the power-up start. ``load_case`` reads the
key values with ``atoi()``, which the project's simulator reads without a
sign, so in it every negative final coefficient or level fails its check
(``COEF 2 reads -5 at the end of case short, the model gives 0``). The ECC
driver and the command filler draw from one generator in the same time step,
so the ECC stimulus depends on the simulator's order. The power-up runs use
the sign-off's simulator for both reasons (tools notes, section 4).

.. ==========================================================================
.. r20-fast-closure.rst -- fast grade at 85 MHz, baseline and closure
.. ==========================================================================

R20 Fast grade baseline and closure
===================================

The released RTL was synthesized and laid out with ch_clk at 11.764 ns in
the spare base's floorplan (``make fast``, ``flow/fast.mk``). Each attempt
below is a commit, rebuilt from synthesis, and judged with the path-class
table (``make fast-path-classes``) at ss_100C_1v60 with OCV, uncertainty,
scan flip-flops and clock gates in, on estimated wires. A layout takes about
2 minutes on eight threads, so every attempt went through the clock tree and
global routing before the next was chosen.

Baseline
--------

Commit 4227893 lays out the released RTL with the fast constraints and
nothing else changed. Synthesis at the new period gave 29,284 cells (23,870
at the flow's first, untimed try) and estimated the clock met with 0.26 ns
to spare. The placed table is the baseline of every later attempt.

======================================  ========  =======  =====  =====  ======
Class                                   Slack ns  Failing  Depth  Max    Wire %
======================================  ========  =======  =====  =====  ======
Limit equalizer                           +1.007        0     23     28     0.8
Reference level to branch metric          +0.052        0     18     20     0.5
Equalized sample to branch metric         -0.092        2     17     19     0.6
Branch metric to ACS                      -0.034        2     21     23     0.1
ACS recursion                             +0.347        0     25     25     0.2
Best-state search                         +0.474        0     26     26     1.6
Best state to LMS                         +0.555        0     17     23     0.6
LMS update                                +0.697        0     20     22     0.0
FIR stages                                +0.474        0     15     23     0.0
RLL slicer                                +1.607        0     25     26     0.1
Reference training                        +0.330        0     29     35     0.2
SRAM read capture                         +4.642        0      0      0     0.0
SRAM write and address                    +7.884        0      4      4     3.8
ADC inputs                                +4.789        0      1      1     3.3
Scan inputs, functional mode              +0.232        0      1      1    13.5
Scan outputs, functional mode             +0.254        0      3      3     0.1
ch_clk to sys_clk                         +6.566        0      8      8     2.2
sys_clk to ch_clk                         +9.219        0      2      2     0.5
sys side                                  +5.877        0      4      6     5.3
Other ch_clk                              +1.682        0     13     20     0.7
Design                                    -0.092        4
======================================  ========  =======  =====  =====  ======

The datapath classes are logic: 15 to 29 cells deep, with 1.6% or less of
the worst path's delay in wire. Synthesis at the new period closed most of
the 1.569 ns that every ch_clk path loses. On the compact derivative's
routed layout at 75 MHz the reference level to branch metric had +0.973 ns
and the ACS recursion +1.292 ns, so the same netlist would have missed by
0.6 and 0.3 ns. The clock tree stage then stopped on the flow's own check:

::

   u_survivor_bank2.u_macro/clk1        2.266 ns (-0.330 ns from the mean)
   [ERROR FLW-0741] u_survivor_bank2.u_macro/clk1 is clocked outside the register tree's spread

The registers' clock arrivals spread from 2.534 to 2.663 ns, and the tree
builder had hung survivor bank 2's read clock on a short branch of its own.

Attempt 1: SRAM clock pins balanced
-----------------------------------

Commit b11bbaa gives an SRAM clock pin that arrives more than 0.1 ns ahead
of the earliest register clock buffers on its own branch after the tree is
built (``flow/fast_post_cts.tcl``). One clkbuf_1 moved survivor bank 2's
read clock from 2.266 to 2.503 ns, inside the window, and the flow's check
passed. After the tree and its repair the worst class was the scan ports in
functional mode:

::

   scan inputs                             0.028   scan_in[5] -> u_detector.u_branch_metric.metric0[81]/SCD
   scan outputs                            0.057   scan_out[0]
   best state to LMS                       0.047
   branch metric to ACS                    0.066
   design                                  0.028

A development layout of the same configuration, with a tighter balance
window, missed by 0.106 ns at global routing on scan_in[4] to a scan
flip-flop's SCD pin: the input buffer, a hold buffer and the flip-flop's
0.52 ns scan setup fill the 1.36 ns that a 10 ns input budget leaves of
11.764 ns. The scan ports have that budget only so that no port is untimed
in functional mode, where no chain shifts.

Attempt 2: scan port budgets in functional mode
-----------------------------------------------

Commit b6ecd7f gives the ports of the six ch_clk chains 8 ns of the period
in functional mode, in the constraints and in the sign-off configuration.
Shift mode keeps 10 ns, and the sys_clk chains keep 10 ns. The table of
the three stages:

======================================  ==========  ==========  ==========
Class                                   Placed      Clock tree  Attempt 1,
                                                                clock tree
======================================  ==========  ==========  ==========
Reference level to branch metric          -0.254      +0.423      +0.257
Equalized sample to branch metric         +0.037      +0.391      +0.294
Branch metric to ACS                      -0.199      +0.400      +0.066
ACS recursion                             +0.095      +0.382      +0.102
Best state to LMS                         +0.117      +0.351      +0.047
FIR stages                                +0.460      +0.416      +0.140
Reference training                        +0.089      +0.546      +0.522
Scan inputs                               +1.689      +1.874      +0.028
Scan outputs                              +1.058      +1.190      +0.057
Design                                    -0.254      +0.351      +0.028
======================================  ==========  ==========  ==========

Attempt 1's layout, routed globally, left 476 gcell edges over the routing
reserve. The placed netlist of attempt 2 differs from attempt 1's, because synthesis reads the
changed constraints, and its placed slack is worse. After the tree and its
repair every datapath class had 0.35 ns or more, 0.3 ns better than in
attempt 1 on the tightest ones. The scan paths, which sizing can hardly
mend, no longer hold the worst slack. Whether the repair gained on the
datapath because of that, or from the different netlist, was not traced.
This layout went on to routing and to the whole sign-off (R21).

No RTL change was needed, so the fast grade's design file names the released
RTL files (``make fast-rtl`` fails if it names any other). The macro field,
channels and strip kept their compact places.

Stall allowance
---------------

The directed stall run (``make stall-fast``, ``tests/unit/stall.sh``) builds
its own testbench around the fast grade's RTL with ch_clk at 11.764 ns and
the workload case. It holds det_ready low for 70 to 82 sys_clk cycles from
189 phases of the word cycle, 0.5 ns apart, in 8 runs with their own ch_clk
start offsets and random power-up seeds. After each stall it drains the
FIFO, compares every word with the case's expected words, and requires
OVERFLOW to equal the words lost. It ran 2,457 stalls in 35 s:

::

   FIGURE stall_longest_safe_cycles 74
   FIGURE stall_shortest_losing_cycles 75
   FIGURE stall_shortest_losing_phases_ns 76.601 to 79.601
   stall: PASS, stalls of up to 74 sys_clk cycles lose no word at any tested phase

Stalls of 75 cycles lose a word at 7 of 189 phases, those where the stall
starts just after a word has been loaded into the output register, 76 cycles
at 47 phases, and 80 cycles at every phase. The design review's failing case
F1 gave 76 cycles as the worst safe stall, counting from the edge at which a
word is taken. The run shows two cycles less, and the allowance of 70 cycles
keeps 4. The same sweep with 80 cycles claimed safe fails on the lost words
(``make stall-fast-bad``, which passes only when that failure is seen). The
run does not exercise the 22% rule, and it runs the RTL only.

.. ==========================================================================
.. spec_datapath.rst -- Datapath arithmetic, loops and test channel
.. ==========================================================================

The datapath takes one pair of ADC samples in every ch_clk cycle and hands two
final decisions per cycle to the word packer. Channel sample n is carried by
pair k = n div 2, with adc_data0 as lane 0 (n = 2k) and adc_data1 as lane 1
(n = 2k + 1). Every unit handles both lanes in the same cycle. This section
defines the arithmetic bit for bit. The reference model in ``model/`` follows
it, and the expected results of the test cases in ``tests/cases`` come from
that model.

3.1 Number formats
------------------

All words are two's complement unless marked unsigned. A right shift written
``>>>`` floors. sat_w(v) clamps v to the signed w-bit range. tz(v, s) shifts v
right by s bits and rounds toward zero, which is v >>> s for v >= 0 and
-((-v) >>> s) otherwise. The word formats are listed in the following table.

=======================  =====  ==============================================
Quantity                 Bits   Format
=======================  =====  ==============================================
ADC sample x(n)          8      signed
Clip level L             7      unsigned, register CLIP, reset 24
Equalizer output z(n)    8      signed, saturated
Coefficient c_i          12     signed, weight c_i / 256
FIR output y(n)          10     signed, saturated, ideal value 8 t(n)
LMS error e(n)           11     signed
Slicer offsets           6      signed, reset 0
Detector input y'(n)     10     signed, saturated
Reference level r_j      10     signed, reset 8 t_j
Branch metric            8      unsigned, 255 when saturated
Path metric              12     signed, relative to state 0
=======================  =====  ==============================================

Here t(n) is the ideal PR(1,2,2,2,1) level of the five NRZ bits a(n-2) to
a(n+2), with a = 1 for a mark and a = 0 for a space:

.. code-block:: text

   t(n) = sum over j = 0..4 of h_j (2 a(n-2+j) - 1),   h = (1, 2, 2, 2, 1)

t takes the nine values -8 to 8 in steps of 2. The level index q = (t + 8) / 2
(0 to 8) is what the early decision passes to the LMS update.

3.2 Limit equalizer
-------------------

The limit equalizer lifts short marks without adding intersymbol interference
to long ones. Each sample is clipped to the level L, and a fixed three-tap
boost of the clipped samples is added to the unclipped sample:

.. code-block:: text

   c(n) = min(max(x(n), -L), L)
   b(n) = (2 c(n) - c(n-1) - c(n+1)) >>> 2
   z(n) = sat8(x(n) + b(n))

On a long run the clipped neighbours equal the centre, so b(n) = 0 and the
plateau passes unchanged. On a 2T mark of +20 between long spaces at L = 24, the
boost is (40 + 24 - 20) >>> 2 = 11, so the mark leaves at +31. The output keeps
the unclipped sample because clipping it would map a 4T plateau and a 3T peak
to the same value (design review O4). Lane 1 needs c(n+1) from lane 0 of the
next pair, so the equalizer takes that pair as look-ahead.

Each sample is clipped with the L that holds while its pair is in the ADC input
register. After a change of CLIP, the three clipped samples of one output can
therefore have been clipped with different levels.

3.3 Adaptive FIR
----------------

The FIR has N = NUM_TAPS taps (7 to 13, 13 as built) and the main tap
M = (N - 1) div 2:

.. code-block:: text

   y(n) = sat10((sum over i = 0..N-1 of c_i z(n + M - i)) >>> 8)

The reset coefficients are c_M = 256 and 0 elsewhere, a unit-gain pass. The
filter is a two-lane transposed form. Every product c_i z(m) is formed with
the coefficient held in the cycle in which the pair of z(m) is in the product
stage, which is cycle k + 3 for pair k. The products of one output therefore
use coefficients of several cycles. Because the update from pair k is
registered at edge k + 14 (k + 15 at N = 11 and 13), the products of pair k use
the coefficients after the updates of pairs up to k - 11 (k - 12 at N = 11 and
13). The model applies exactly this rule to every product.

3.4 LMS update
--------------

The coefficients are trained by decision-directed LMS from the early decision
of section 3.9. The error is the FIR output minus the ideal level of the
early-decided pattern, as in the adaptive PR equalizer paper (section 2.2):

.. code-block:: text

   e(n)  = y(n) - 8 t_early(n)
   g_i   = sum over both lanes of tz(e(n), 3 + MU) * tz(z(n + M - i), 4)
   s_M   = g_M
   s_i   = tz(g_i + g_(2M-i), 1)      for i != M
   c_i  <= sat12(c_i - s_i)

Taps at equal distance from the main tap (c_(M-d) and c_(M+d)) take one shared
step, the mean of their two gradients rounded toward zero, while the main tap
takes its own full step. The reset coefficients are symmetric about the main
tap, so the equalizer stays symmetric and its delay stays at M samples. With a
step of its own for every tap, the taps drifted at the working level until a
response one sample off decoded as well, and the loop then held that wrong
solution (run R23). A host write to one tap of a pair keeps its asymmetry,
because both taps of the pair take the same steps after it. The hardware keeps
one product per tap and lane, and the update stage adds the four products of a
tap pair, halves the sum and applies it to both taps. The adaptation latency of
section 3.12 is unchanged.

The update is applied when CTRL.lms_en is set, with the terms of both lanes of
a pair in the same cycle. MU is STEP[1:0] (reset 1). A host write to a
coefficient in the cycle of an update wins. The target is the fixed ideal level
and not the trained reference level, so that the equalizer gain and the
reference levels cannot drift together. Truncated words replace the step-size
multiply, as the adaptive PR equalizer paper does (section 3.1.2).

Note the sign of the update. The paper's equation (2) adds the product, which
with e = y - t makes every tap grow on a gain error until it saturates (design
review O1). All three shifts round toward zero. A floor shift turns every small
negative error or sample into -1, and in the model that bias drove all taps
negative from the reset coefficients at every MU.

The convergence from a main tap written 30% high (c_6 = 333 at N = 13) is
shown in the following table for both signs of the update. It was printed by
``python3 model/studies.py lms`` on the test channel of section 3.14 at 22 dB
with the shared step (run R23).
The error is the rms difference between y(n) and 8 t(n) over the 500 samples
before each pair.

==================  ========  ========  ========  ========  ========  ========
Update              Pair 250  Pair 500  1,000     2,000     4,000     19,990
==================  ========  ========  ========  ========  ========  ========
c - e x: c_6        234       206       176       162       149       119
c - e x: rms error  12.0      9.0       7.2       6.2       6.2       4.6
c + e x: c_6        1832      2047      2047      2047      2047      2047
c + e x: rms error  337.8     445.0     449.2     444.3     440.0     452.3
==================  ========  ========  ========  ========  ========  ========

With the subtracting update the main tap settles and the neighbouring taps take
the shaping (c = 7, 2, -13, -12, 15, 43, 131, 43, 15, -12, -13, 2, 7 at the
end of the workload case). With the adding update the taps run to the 12-bit limit and
half the bits are wrong. The step size that MU selects is listed in the
following table from the same study.

====  ===========  ==========================================================
MU    Error shift  Result from c_6 = 333 at 22 dB
====  ===========  ==========================================================
0     3            oscillates and never locks (rms error 37)
1     4            locks within about 1,300 cycles, reset value
2     5            c_6 reaches 221 after 20,000 cycles, 14 bit errors
3     6            no step at all, since tz(e, 6) = 0 for abs(e) < 64
====  ===========  ==========================================================

MU = 1 is therefore the only useful setting on this channel. A smaller step
needs more coefficient bits, not a larger shift, because the shift widens the
dead zone of the error.

3.5 RLL slicer
--------------

The slicer corrects the amplitude of 2T runs in a one-cycle feedback loop.
Its run decisions come from the limit-equalizer output, delayed to align with
y(n):

.. code-block:: text

   s(n) = (z(n) >= 0)
   r(n) = 1 when s(n-1) != s(n) = s(n+1) != s(n+2)
               or s(n-2) != s(n-1) = s(n) != s(n+1)

On the FIR output a 2T run between long runs has the ideal samples 0 and 0, so
a decision taken there would place the 2T correctly only about half the time
under noise (design review O3). The boost of the limit equalizer makes a 2T run
cross zero with margin, so its decisions are made on z(n).

Two offsets, off_mark for s(n) = 1 and off_space for s(n) = 0, are subtracted
from flagged samples:

.. code-block:: text

   y'(n)  = sat10(y(n) - off_p)  when r(n) and CTRL.slicer_en, else y(n)
   off_p <= sat6(off_p + sum over flagged lanes of polarity p of sign(y(n) - off_p))
                                 when CTRL.slicer_en

The new offsets are used in the next cycle. The offsets settle on the median of
y(n) over the 2T samples of each polarity, whose ideal value is 0. In the iso2t
case (2T marks 10 counts high, LMS off) they settle at off_mark = 15 and
off_space = -10.

3.6 Branch metrics
------------------

The d=1 code forbids the bit strings 010 and 101, which leaves 16 of the 32
five-bit patterns. They are numbered j = 0 to 15 in ascending order of their
value, with a(n-2) as the most significant bit. Each pattern has one reference
level r_j, reset (and restarted after a ch reset) to its ideal level 8 t_j. The
patterns are listed in the following table.

==  =======  ===  ===  =============
j   Pattern  t_j  q    Reset r_j
==  =======  ===  ===  =============
0   00000    -8   0    -64
1   00001    -6   1    -48
2   00011    -2   3    -16
3   00110    0    4    0
4   00111    2    5    16
5   01100    0    4    0
6   01110    4    6    32
7   01111    6    7    48
8   10000    -6   1    -48
9   10001    -4   2    -32
10  10011    0    4    0
11  11000    -2   3    -16
12  11001    0    4    0
13  11100    2    5    16
14  11110    6    7    48
15  11111    8    8    64
==  =======  ===  ===  =============

Each lane compares its detector input with all 16 levels, so 32 metrics are
registered per cycle:

.. code-block:: text

   BM(n, j) = 255                        when abs(y'(n) - r_j) >= 64
            = ((y'(n) - r_j)^2) >> 4     otherwise (at most 248)

The square is scaled by 1/16 before it is saturated, so a metric saturates
only at an error of four level steps (64), where the scaled square would be
256. Two level steps of distance plus up to 31 counts of noise stay below
saturation, and a path comparison can be changed by saturation only when an
error of four steps or more occurs.

3.7 Trellis
-----------

A state holds the last four NRZ bits {a(m-3), a(m-2), a(m-1), a(m)}, with a(m)
as the least significant bit. The d=1 code leaves 10 of the 16 states, as the
HD-DVD PRML detector paper derives for a target of memory length 5 (section
3.2, table 2). One radix-4 step consumes both lanes of a pair. The state after
the step of pair k is {a(2k), a(2k+1), a(2k+2), a(2k+3)}, because the window of
sample n is centred on n. A transition from p to s appends two bits and is
allowed when the six-bit string contains no 010 or 101. Its lane-0 pattern is
the upper five bits of that string and its lane-1 pattern the lower five. The
26 transitions are listed in the following table, with the predecessors in the
order that the 2-bit decision counts them.

=====  =====  =====================  ====================
State  Bits   Predecessors 0, 1, 2   Patterns j (lane 0/1)
=====  =====  =====================  ====================
0      0000   0, 5, 7                0/0, 8/0, 11/8
1      0001   0, 5, 7                0/1, 8/1, 11/9
2      0011   0, 5, 7                1/2, 9/2, 12/10
3      0110   1, 6                   2/3, 10/3
4      0111   1, 6                   2/4, 10/4
5      1000   3, 8                   5/11, 13/11
6      1001   3, 8                   5/12, 13/12
7      1100   2, 4, 9                3/5, 6/13, 14/13
8      1110   2, 4, 9                4/6, 7/14, 15/14
9      1111   2, 4, 9                4/7, 7/15, 15/15
=====  =====  =====================  ====================

3.8 Add-compare-select and metric width
---------------------------------------

Each candidate is the predecessor's metric plus the lane-0 and lane-1 branch
metrics of the transition. The new metric of a state is the smallest candidate
minus the registered (old) metric of state 0, which keeps the metrics relative
as the HD-DVD PRML detector paper describes (section 4.2.2). Ties go to the
predecessor with the lower state number. The decision is the index of the
chosen predecessor in the table above, and the 10 decisions of a cycle are
stored as 20 bits with state i at bits 2i+1 and 2i. All metrics start at 0 and
stay at 0 until the branch metrics of pair 0 arrive.

The width follows from the spread of the metrics. Every state is reached from
every state in three radix-4 steps, and one step adds at most 2 x 255 = 510.
Call A_k(s) the unnormalized metric after step k. The stored metric is
A_k(s) - A_(k-1)(0), and both terms lie within 1,530 of the smallest metric
three steps earlier, so

.. code-block:: text

   -1530 <= PM(s) <= 1530,    -1530 <= candidate <= 1530 + 510 = 2040

Both ranges fit 12-bit two's complement (-2048 to 2047) without wrap. The model
checks the bound in its self-test, and the largest range it met in the test
cases is -792 to 1055.

3.9 Best state and early decision
---------------------------------

The best state is the smallest of the 10 metrics, with ties to the lower state
number. The early decision of pair k is taken after the step of pair k + 1.
From the best state after that step, its decision leads to the state after
step k, and that state's decision to the state after step k - 1. The six bits
a(2k-2) to a(2k+3) give the windows of samples 2k and 2k+1 and so the level
indices q0 and q1. The errors against the nine ideal levels are computed in
advance and selected in the product stage, so the deeper decision costs no
edge.

A decision at zero depth, from the best state after the pair's own step, sees
the newest bit of lane 1 through one sample only. The error rates of both
depths are listed in the following table, as printed by
``python3 model/studies.py early`` (13 taps, three seeds of 20,000 pairs at
22 dB, the first 4,000 pairs skipped).

=====================  ===========  ===========  ============================
LMS runs from          Depth        Lane 0       Lane 1
=====================  ===========  ===========  ============================
one step deeper        1 (used)     2.50e-04     5.42e-04
one step deeper        0 (watched)  1.17e-03     2.35e-02
zero depth             0 (used)     4.46e-03     2.94e-02
zero depth             1 (watched)  1.92e-03     2.69e-03
=====================  ===========  ===========  ============================

At the working noise level a zero-depth decision is wrong for one lane-1 bit in
43, against one in 1,800 a step deeper. An LMS loop fed from zero-depth
decisions gives 19 bit errors in 96,000 bits after the warm-up, and the
deeper decision none.

3.10 Trace-back and final decisions
-----------------------------------

The 20 decision bits of each pair are written into one survivor word. Pairs are
grouped in blocks of 64 from pair 0 on, and pair k goes to bank (k div 64) mod 4
at address k mod 64. In block period p the banks take four roles: bank p mod 4
is written, block p - 1 is traced back from its best state at its end, block
p - 2 is held, and block p - 3 is decoded from the state that the trace of
block p - 2 found at its start. The decoded bits come out in reverse order and
leave through a 128-bit reversal buffer in order, two per cycle. The final
bits of pair k are a(2k) and a(2k+1), bits 3 and 2 of the decoded state after
the step of pair k. Bit 0 of final_bits is the earlier one. The trace-back
depth is 128 to 256 bits.

The final decisions of pair k are registered at edge k + D_final, counted from
the cycle in which the pair is at the ADC ports. D_final is 270 at N = 7 and 9
and 271 at N = 11 and 13. Where the paths of two blocks disagree, the decoded
bits can join into a pattern that the code forbids. They are passed on
unchanged.

3.11 History ring and reference training
----------------------------------------

The two 10-bit detector inputs of every pair are written into a 512-pair ring
across the two history banks, at address k mod 512 with the bank taken from
address bit 8. Reference training reads each word back when the final
decisions of its pair are known. A sample n is trained when the five bits of
its window are valid final bits and form one of the 16 patterns, so pair 0 is
never trained and a window across a block seam that the code forbids is
skipped. With j the final pattern of sample n:

.. code-block:: text

   r_j <= sat10(r_j + tz(y'(n) - r_j, 3 + TS))     when CTRL.train_en

TS is STEP[5:4] (reset 1). The update from both samples of pair k is
registered at edge k + 272 (k + 273 at N = 11 and 13), one edge after the final
bits of pair k + 1, and is first seen by the branch metrics of pair k + 264.
Two updates of one level at one edge add both increments, each computed from
the old value. A host write to a level at the same edge wins. The shift rounds
toward zero for the same reason as in the LMS update, since a floor shift
settles every level half a step (8 counts at TS = 1) low.

3.12 Pipeline and adaptation latency
------------------------------------

Each step of the datapath is registered at a fixed edge after its pair is at
the ADC ports, as listed in the following table. The detector's steps are
fixed relative to the detector input. The last column names the held field that
a step takes, as the ch copy holds it in the cycle that ends at the step's edge.

===========================================  ==========  ============  =================
Step                                         N = 7, 9    N = 11, 13    Held field taken
===========================================  ==========  ============  =================
ADC input register                           1           1
Limit equalizer, clipping stage              2           2             CLIP
Limit equalizer, with the next pair          3           3
FIR products in carry-save form              4           4
FIR transposed add                           5           5
FIR output y, main cursor                    7           8
RLL slicer output y' and offsets             8           9             CTRL.slicer_en
Branch metrics                               9           10
ACS step of the pair                         10          11
ACS step one deeper                          11          12
Best state and early decision                12          13
Error candidates of the nine levels          12          13            MU
Error selection and error-sample products    13          14
Coefficient registers                        14          15            CTRL.lms_en
Final decisions (D_final)                    270         271
Reference level update                       272         273           TS, CTRL.train_en
===========================================  ==========  ============  =================

The adaptation latency, from an ADC sample at the port to the coefficient
update that it causes, is therefore 14 cycles, or 15 at 11 and 13 taps, within
the limit of 15. The four feedback loops and the pair that first sees the
result of pair k are listed in the following table.

======================  ==================  ================================
Loop                    Closes in           First pair that sees pair k
======================  ==================  ================================
ACS recursion           1 cycle             k + 1
RLL slicer offsets      1 cycle             k + 1
LMS coefficients        11 cycles           k + 11 (k + 12 at N = 11, 13)
Reference training      264 cycles          k + 264
======================  ==================  ================================

3.13 Output packer
------------------

The packer collects the final bits into 16-bit words, bit 0 first. The first
word starts with the first valid final bit after a ch reset, which is a(2P) of
the pair registered at C9 + P in the interface document's numbering, and every
word holds 8 pairs. A sys reset does not move the word boundary.

3.14 Test channel
-----------------

The test cases use the linear optical channel of the HD-DVD PRML detector
paper (section 2, equation (1)), in which the read signal is the recorded NRZ
pattern convolved with a Gaussian spot:

.. code-block:: text

   f(t) = 2 / (S T sqrt(pi)) exp(-(2t / (S T))^2)

Here T is the bit length and S the normalized density. The cases use S = 4.0,
below the paper's 5.25 for HD-DVD, so that the spot is close to the five-bit
PR(1,2,2,2,1) target and nine taps can equalize it. The sampled response of
one bit cell, p_k = (erf(2(k + 1/2)/S) - erf(2(k - 1/2)/S)) / 2, is listed in
the following table against the target scaled to the same sum.

===========  ======  ======  ======  ======  ======
Offset k     0       +-1     +-2     +-3     +-4
===========  ======  ======  ======  ======  ======
p_k          0.276   0.217   0.106   0.032   0.006
h_k / 8      0.250   0.250   0.125   0       0
===========  ======  ======  ======  ======  ======

A sample is A times the sum of (2a - 1) p_k over the bits within eight bit
lengths, with A = 72, so a long mark reads +72 and a long space -72. The
reset coefficients pass this at a gain of 72/64 = 1.125. Optional asymmetry
adds a fixed number of counts to every sample of a 2T mark. White Gaussian
noise is added at SNR = 20 log10(A / sigma). The sum is rounded to the
nearest integer and clipped to -128 to 127. The working level is 22 dB (sigma
= 5.7 counts). There the model's bit error rate after a warm-up of 4,000 pairs
was 2.5e-6 at 9 taps and 2.2e-6 at 13 taps, over 32 seeds of 150,000 pairs
each, with no 4,000-pair window above 8 wrong bits (run R23).

The NRZ data obey the d=1 constraint with runs of 2 to 8 bits. Run lengths are
drawn independently with the maxentropic weights lambda^-L, where lambda =
1.6013 solves the sum of lambda^-L over L = 2 to 8 equal to 1. The weights are
listed in the following table.

======  =====  =====  =====  =====  =====  =====  =====
Run     2      3      4      5      6      7      8
======  =====  =====  =====  =====  =====  =====  =====
Share   0.390  0.244  0.152  0.095  0.059  0.037  0.023
======  =====  =====  =====  =====  =====  =====  =====

The capture range of the LMS loop depends on the amplitude. From a main tap of
333 at 22 dB with 13 taps, the loop locked in 12 of 12 seeds with A = 64, in 11
of 12 with A = 72 and in 7 of 12 with A = 80, where the total gain of 1.63
saturates the branch metrics before the first update (``python3
model/studies.py lms``, last table, run R23). With 9 taps the figures were 12,
11 and 8 of 12.

3.15 Known limits of the adaptive loop
--------------------------------------

The following weaknesses were found with the model and are not corrected in
the design.

* MU cannot slow the loop usefully, as section 3.4 shows.
* The capture range from a mis-set main tap ends near a total gain of 1.5. One
  seed in 12 already fails at 1.46 (A = 72, main tap 333), at 9 taps and at 13.
* Because the taps of a pair share their step, the loop can only learn a
  response that is symmetric about the main tap. An asymmetric pulse is left
  to the pattern-adaptive reference levels of section 3.11, and only a host
  write gives the equalizer an asymmetric shape, which the loop then keeps.
  The test channel is symmetric, so no case covers an asymmetric pulse.
* Lock with the shared step has been measured over 150,000 pairs per seed in
  the model only. No longer model run and no top-level RTL run of that length
  has been made with it.

3.16 Reference model and test cases
-----------------------------------

The model needs Python 3 with NumPy and runs from the repository root. Its
commands are listed in the following table.

==============================================  ==================================
Command                                         Action
==============================================  ==================================
``python3 model/selftest.py``                   self-test, exit 1 on a failure
``python3 model/selftest.py --old-update``      self-test with a step of its own
                                                for every tap, fails the lock
                                                cases
``python3 model/gen_cases.py``                  writes every case into tests/cases
``python3 model/gen_cases.py --check``          compares the cases with the files
``python3 model/gen_cases.py NAME``             one case only
``python3 model/gen_cases.py --num-taps N``     cases for another FIR length
``python3 model/studies.py early``              early-decision study (section 3.9)
``python3 model/studies.py lms``                LMS study (sections 3.4 and 3.14)
``python3 model/studies.py lock``               lock over 32 seeds at 7 to 13
                                                taps, with and without the
                                                shared step (``--workers N``)
==============================================  ==================================

The self-test runs the model at 22 dB for 150,000 pairs on seed 1 at 13 taps,
seed 7 at 13 taps and seed 1 at 9 taps, in three processes side by side. It
fails when any 4,000-pair window after the 4,000-pair warm-up holds more than
8 wrong bits, and when fewer bits than expected were decoded. Each of the
three cases lost lock with a step of its own for every tap.

The cases are generated from fixed seeds with NumPy's PCG64 generator, so the
generator reproduces them bit for bit on the same NumPy. The FIR length is taken
from the NUM_TAPS default of ``rtl/clarence_rdc.sv``. Only the .det and .key
files depend on it. Each case NAME has four
files. NAME.adc holds one line per ch_clk cycle with four hex digits
{adc_data1, adc_data0}. Line k is at the ADC ports in cycle k, and line 0 is
registered at edge C9 of the interface document. NAME.bits holds the
transmitted bits on the same lines as one hex digit {a(2k+1), a(2k)}, with 0 on
lines without data. NAME.det holds the expected detected words in four hex
digits. NAME.key holds ``name value`` lines in decimal. Every file ends with
300 lines of zero input so that all data leave within the file, and the input
stays 0 after the last line.

The cases are listed in the following table.

============  ======  =======  =====================================================
Case          Cycles  Words    Content
============  ======  =======  =====================================================
workload      24,000  2,965    random data at 23 dB, reset settings
lms_mis_set   4,556   535      256 zero lines, c_6 written to 333, random data
iso2t         4,256   497      256 zero lines, CTRL = 6 (LMS off), 2T runs between
                               long runs, 2T marks 10 counts high, 22 dB
short         3,000   340      random data at 22 dB, reset settings
settings      4,256   497      256 zero lines, CLIP = 39, lms_mu = 2,
                               train_shift = 2, amplitude 80, 22 dB
noisy         4,256   497      256 zero lines, CTRL = 5 (training off), 16 dB,
                               frequent bit errors
============  ======  =======  =====================================================

No word differs from the transmitted bits after the warm-up in any case but
noisy, at 9 or 13 taps. The noisy case runs 6 dB below the working level,
where 19 of its 275 compared words differ from the transmitted bits at 13 taps
(18 of 274 at 9 taps), as its compare_errors states. It holds the RTL to the
model bit for bit in a regime where a one-count difference in any metric grows
into different words. The workload runs 1 dB above the working level, so that
no error event is expected in its 47,400 data bits. The same data at 22 dB
also decode without a differing word at 13 taps. The generator reports such
words and writes their count to compare_errors.

Writes that a case needs are made during its zero lead-in and must be
acknowledged before cycle write_before_cycle. Zero input makes the cycle at
which they land irrelevant, since x = 0 gives no LMS step and no slicer flag,
and the decoded 2T pattern of zero input meets its levels exactly. The key
fields are listed in the following table. Cycles and edges count from cycle 0,
in which line 0 is at the ports.

==========================================  ==================================
Key                                         Meaning
==========================================  ==================================
cycles, words                               lines of NAME.adc and NAME.det
first_pair                                  line of the pair of det bit 0
data_first_line, data_last_line             lines that carry data
d_final                                     D_final of section 3.10
first_word_edge                             edge that registers the last final
                                            bit of word 0
compare_first_word, compare_last_word       det words that must equal the
                                            transmitted bits
compare_errors                              differing words in that range
ctrl, clip, lms_mu, train_shift             register settings of the case
seed, snr_centi_db, density_centi,          channel of section 3.14
amplitude, asymmetry
write_before_cycle                          deadline of the lead-in writes
coef_write_index, coef_write_value          coefficient written in the lead-in
main_tap_min, main_tap_max,                 range that c_M keeps from that
main_tap_from_cycle                         cycle on
slicer_mark_min, slicer_mark_max,           range that off_mark keeps from
slicer_mark_from_cycle                      that cycle on
final_from_cycle                            from this cycle on the values
                                            below no longer change
coef_final_i, slicer_mark_final,            final coefficients, offsets and
slicer_space_final, ref_final_j             reference levels
==========================================  ==================================

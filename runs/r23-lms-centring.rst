.. ==========================================================================
.. r23-lms-centring.rst -- shared LMS step for tap pairs
.. ==========================================================================

R23 LMS tap centring
====================

At the working level of 22 dB, the LMS loop of Release 1.3 lost lock on some
seeds of the test channel in the reference model. Seed 1 at 13 taps with the
reset settings (CTRL 7, CLIP 24, STEP 0x11) decoded without a window out of
lock up to pair 48,000. From there to the end of the 150,000-pair run, 26 of
the 37 windows of 4,000 pairs had more than 8 wrong bits, with 59,334 wrong
bits in all, about 2,300 in every window of 8,000 bits. The main tap ended at
78, against about 100 on the seeds that kept lock.

1 Cause and fix
---------------

Every tap took the step of its own gradient, and no term of the update held
the equalizer's delay. The taps drifted until a response one sample off
decoded as well as the right one, and the loop then held that wrong
solution. The specification listed the missing tap-centring rule as a known
limit, seen at 20 dB, while one run of 60,000 pairs at 22 dB had shown only a
slow drift of the main tap.

Taps at equal distance from the main tap now take one shared step, the mean
of their two steps rounded toward zero. The main tap keeps its own full
step. The reset coefficients are symmetric, so the equalizer stays symmetric
about the main tap. A host write keeps its own asymmetry, because both taps
of a pair take the same steps after it. The rule is fixed and adds no
register. The specification gives it in section 3.4.

The model has it as ``Settings.symmetric_step``, which is on by default.
Turned off, it gives the old update, and only the studies and the self-test's
``--old-update`` do so. The RTL keeps one product per tap and lane, and the
update stage adds the four products of a tap pair, halves the sum toward zero
and applies it to both taps. The main tap takes the sum of its two products
as before. The test cases were regenerated from the model, and ``python3
model/gen_cases.py --check`` passes on them. Their .adc and .bits files are
unchanged, and only noisy has differing words after the warm-up (19 of 275).

2 Lock over 32 seeds
--------------------

The following table gives the lock study over seeds 1 to 32 of 150,000 pairs
at 22 dB. A window is 4,000 pairs after the 4,000-pair warm-up, and it is out
of lock with more than 8 wrong bits. Each seed has 37 windows, the last one
short. The error rate is the wrong bits over the bits compared after the
warm-up, about 291,780 in each run. ``old`` is the model with
``symmetric_step`` off. The command was ``python3 studies.py lock --workers 4``,
run from ``model/`` (23 min 8 s).

=====  =======  ==========  ============  ==========  ==========  ================
Taps   Update   Seeds out   Windows out   Wrong bits  Error rate  Main tap at end
                of lock     of lock                               min/median/max
=====  =======  ==========  ============  ==========  ==========  ================
7      old      0           0 of 1,184    27          2.89e-6     92 / 98.5 / 111
7      shared   0           0 of 1,184    25          2.68e-6     90 / 99 / 111
9      old      4           64 of 1,184   138,080     1.48e-2     77 / 98.5 / 106
9      shared   0           0 of 1,184    23          2.46e-6     90 / 99 / 108
11     old      10          161 of 1,184  615,665     6.59e-2     -98 / 95 / 107
11     shared   0           0 of 1,184    17          1.82e-6     92 / 101 / 107
13     old      12          94 of 1,184   184,457     1.98e-2     63 / 95.5 / 104
13     shared   0           0 of 1,184    21          2.25e-6     89 / 101 / 108
=====  =======  ==========  ============  ==========  ==========  ================

With the old update the seeds out of lock were 1, 5, 14 and 20 at 9 taps, 9,
10, 13, 15, 21, 27, 28, 29, 30 and 31 at 11 taps, and 1, 3, 5, 6, 7, 12, 15,
17, 19, 22, 25 and 30 at 13 taps. Some of them lost lock only briefly. Seeds
3, 5, 6 and 19 at 13 taps, 14 at 9 taps and 9 and 13 at 11 taps had one or two
such windows with 9 to 87 wrong bits in all. The others had 900 or more
wrong bits. Four of them at 11 taps ended with a negative main tap, down to
-98. The report's lines for the seeds of the self-test are the following.

::

   taps  update  seed   from pair    windows   wrong bits   main tap
   9     old     1      24000        32        72462        78
   13    old     1      48000        26        59334        78
   13    old     7      80000        18        38574        68

At 7 taps the old update kept lock on all 32 seeds. An earlier top-level
RTL simulation of the old design, not part of this record, lost lock after
168,000 pairs on a seed outside this set. A run of 150,000 pairs without a
window out of lock is therefore no proof of lock over a longer run, for
either update. With the shared step no window at any tap count was out of
lock.

3 Self-test
-----------

The model's self-test (``make model-check``, in continuous integration) now
runs seeds 1 and 7 at 13 taps and seed 1 at 9 taps, 150,000 pairs each at
22 dB, in three processes side by side. It fails on any window out of lock,
on fewer decoded bits than expected, and when a run cannot be made. The whole
self-test took 24 s. With the old update (``python3 model/selftest.py
--old-update``) it exits with status 1 and prints the following lines.

::

   FAIL LMS loop holds lock, seed 1 at 13 taps: 26 of 37 windows over 8 wrong bits from pair 48000, 59334 of 291784 bits wrong, main tap 78
   FAIL LMS loop holds lock, seed 7 at 13 taps: 18 of 37 windows over 8 wrong bits from pair 80000, 38574 of 291784 bits wrong, main tap 68
   FAIL LMS loop holds lock, seed 1 at 9 taps: 32 of 37 windows over 8 wrong bits from pair 24000, 72462 of 291782 bits wrong, main tap 78
   27 passed, 3 failed

With the shared step (``python3 model/selftest.py``) it exits with status 0.

::

   ok   LMS loop holds lock, seed 1 at 13 taps: 0 of 37 windows over 8 wrong bits, 4 of 291784 bits wrong, main tap 105
   ok   LMS loop holds lock, seed 7 at 13 taps: 0 of 37 windows over 8 wrong bits, 0 of 291784 bits wrong, main tap 100
   ok   LMS loop holds lock, seed 1 at 9 taps: 0 of 37 windows over 8 wrong bits, 2 of 291782 bits wrong, main tap 101
   30 passed, 0 failed

A worker that raised an exception, put in by hand, gave ``FAIL LMS loop holds
lock: cannot run: RuntimeError('no channel')``. ``make model-check`` passed
as a whole (1 min 6 s), the case files and the detector cases included.

4 Unit benches
--------------

Three equalizer unit benches computed the old update in their own reference
arithmetic. Their reference now gives the taps of a pair the mean of their
two steps, rounded toward zero. ``equalizer_lms_tb`` has a new case whose
pair of steps sums to -131, which halves to -65 toward zero and to -66 with a
floor. In
``equalizer_collision_tb`` the shared step of taps 0 and 12 rounded to zero
at the edge after their first step, at 13 taps, so the bench's own check that
a collided step is real failed. Its first step is now the first of two real
steps in a row, as its middle step already was.

The following table gives the results of ``tests/unit/equalizer.sh`` with
``JOBS=2`` and a build folder of its own, on the new RTL in both simulators
and on a copy of the RTL with ``rdc_lms.sv`` of Release 1.3 (written with
``git show b1ddf97:rtl/rdc_lms.sv``, passed as ``RTL_DIR``).

========================  ===========  =================  =================  ======================
Bench                     Taps         Verilator, new     Icarus, new        Verilator, old RTL
========================  ===========  =================  =================  ======================
equalizer_limit_tb        9            pass               pass
equalizer_fir_tb          7 to 13      pass               pass
equalizer_lms_tb          7 to 13      pass (6 steps)     pass (6 steps)     fails, 6 mismatches
                                                                             at every tap count
equalizer_collision_tb    7 to 13      pass (36           pass (36           fails, 8,242 to 14,632
                                       collisions)        collisions)        mismatches
equalizer_step_tb         9, 13        pass               pass               fails, 820 and 1,257
                                                                             mismatches
latency_tb                7, 9, 13     14, 14, 15 cycles  14, 14, 15 cycles
========================  ===========  =================  =================  ======================

Both simulators ended with ``PASS front-end unit tests: 18 passed, 0 failed``.
On the old RTL the run ended with ``FAIL front-end unit tests: 0 passed, 10
failed``. Lines of its output at 9 taps were the following.

::

   MISMATCH low levels: c3 = 28, expected 83
   MISMATCH low levels: c5 = 138, expected 83
   MISMATCH odd pair sum: c3 = 21, expected 65
   MISMATCH odd pair sum: c5 = 110, expected 65
   MISMATCH ch edge 43 (pair 29, mu 0): c0 = -9, expected -4
   MISMATCH mu 1 c4 before first step: edge 30 c0 = 23, expected 11

A copy of the new RTL that halves with a plain arithmetic shift failed
``equalizer_lms_tb`` at 9 taps with ``MISMATCH odd pair sum: c3 = 66,
expected 65``.

5 Other figures
---------------

The LMS study was run again with the shared step (``python3
model/studies.py lms``, and ``--num-taps 9``), and its tables in
specification sections 3.4 and 3.14 were updated. The capture from a main
tap of 333 at A = 80 rose from 4 to 7 of 12 seeds at 13 taps, and at A = 72
one seed in 12 (306) fails at 9 taps as well as at 13. From a scratch
script, the case generator's build step gave every case at 9 taps no
differing word after the warm-up but noisy (18 of 274), and the workload at
22 dB instead of 23 dB no differing word at 13 taps. The early-decision study
(``python3 model/studies.py early``) gives new rates with the shared step,
and its table in specification section 3.9 and the cover of design review O2
were updated. A loop fed from zero-depth decisions now keeps lock on its three
seeds, with 19 bit errors.

6 Not run
---------

- No top-level RTL bench run of 150,000 pairs. The top bench ran the
  regenerated cases on the final RTL (commit a78c843) with ``signoff run
  signoff/clarence_rdc.toml --only lock,design,bench``, which ended with
  ``PASS  bench  16 of 16 items passed``.
- No model run longer than 150,000 pairs, and no seed beyond 32.
- No synthesis, layout, equivalence check or sign-off was run for this
  record.
- No channel with an asymmetric pulse, which the shared step cannot learn.

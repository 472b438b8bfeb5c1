.. ==========================================================================
.. r02-tap-sweep.rst -- cell count against NUM_TAPS
.. ==========================================================================

R02 Cell count against NUM_TAPS
===============================

NUM_TAPS may be set within 7 to 13, and the plan chooses the value that
brings the block nearest 40,000 cells. The RTL was synthesized at each odd
value with the same settings as R01, after the FIR products were narrowed to
20 bits (162 register bits that were always constant at 9 taps).

The counts are listed in the following table.

========  =======  =========
NUM_TAPS  Cells    Registers
========  =======  =========
7         20,834   3,540
9         23,297   3,806
11        24,960   4,102
13        27,209   4,368
========  =======  =========

Each tap adds about 1,100 cells against the 1,500 of the plan, so even 13
taps stays far below 40,000. NUM_TAPS is set to 13, the value nearest the
planned size. At 13 taps the later lane's main cursor comes one cycle later,
and the adaptation latency is 15 ch_clk cycles with no spare edge (measured by
the front end's latency test).

.. ==========================================================================
.. r01-first-synthesis.rst -- first synthesis of the full RTL
.. ==========================================================================

R01 First synthesis
===================

The first complete RTL (every unit at full size, NUM_TAPS = 9) was
synthesized flat at ss_100C_1v60 with registers kept as written. The count
is the one that the plan asks to be recorded before NUM_TAPS is chosen.

The synthesis summary is quoted below.

.. code-block:: text

   cells      22,977
   registers   3,967
   area        1,389,070 um2 with the six SRAMs (244,795 um2 of cells)

The count is 58% of the planned 39,500. The front end came to about
10,700 cells against 16,500 planned, and the detector and control came in
under their plan in the same proportion. Nothing was added to reach the
planned size.

The outline derived from this netlist, with scan flip-flops and taps at 45%
utilization and a height of 1.3 times the width, is a core of
1572.28 um x 2045.44 um (die 1592.52 um x 2067.20 um), smaller than the
planned 1675 um x 2180 um. It is recomputed at every floorplan until RTL
freeze.

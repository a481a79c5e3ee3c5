..
   ===========================================================================
   01-first-synthesis.rst  Cell count and the choice of N_TAPS
   ===========================================================================

=====================================
Run 01: First synthesis and N_TAPS
=====================================

The first synthesis of the full RTL ran at N_TAPS = 17, flat, with the slow
corner Liberty, the kit's LEF for the wire estimate and registers kept by
name. It gave 93,165 cells, of which 7,143 were registers, against the
planned 105,000. A second synthesis at N_TAPS = 13 gave 81,441 cells, so one
tap per neighbor costs about 2,950 cells.

.. table:: Cell count by N_TAPS

   ======  =======  ================
   N_TAPS  Cells    Without buffers
   ======  =======  ================
   13      81,441
   17      93,165
   21      105,565  about 104,500
   ======  =======  ================

N_TAPS = 21, the top of the accepted range of 5 to 21, brings the count
nearest to 105,000, so it is the top's default. The canceller is about half
of the design (52,649 cells at N_TAPS = 17 in a hierarchical count), the
equalizer 20,028 and the Viterbi detector 14,284.

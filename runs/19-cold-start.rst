..
   ===========================================================================
   19-cold-start.rst  Cold-start convergence over 64 seeds
   ===========================================================================

====================================================
Run 19: Cold-start convergence over 64 channel seeds
====================================================

Run 07 gave the cold-start range as 0 to 14% crosstalk per neighbor from
three channel seeds, 40, 41 and 42. A functional review of release 1.4 ran
the cold start on the RTL over 16 seeds at each point, with the run lengths
of the test vectors, and saw every seed converge at 12%, 15 of 16 at 13% and
9 of 16 at 14%. The seeds that failed ended with ``dm_sync`` low. Three seeds
cannot show a limit that fails in about half of them, so this run repeats
the cold start on the reference model over 64 seeds at each point from 10 to
15%. The RTL, the constraints and the layout were not changed.

The run is ``tests/range/cold_start.py`` at commit df968b8, on the RTL and
model of release 1.4. It uses the channel and measures of run 07
(``tests/range/operating_range.py``): N = 21, 1 LSB of noise on every
sample of every beam, whole-bit sampling, 20,000 cycles, bits counted over
pairs 10,000 to 19,999 (20,000 bits) at the alignment with the fewest errors
within 8 bits of the nominal latency, and runs of 2 to 8 bits with the
generator's weights (0.33, 0.25, 0.17, 0.11, 0.07, 0.04, 0.03) and at most
six 2T runs in a row. A seed converged when it had no bit error in that
window and ``dm_sync`` stayed set from some cycle to the end. The seeds are
40 to 103, so the first three are run 07's.

::

   python3 tests/range/cold_start.py --out build/cold_start

   crosstalk  converged  lock cycle   failed: errors of bits  sync  failed seeds
        0.10   64 of 64      276-546                     none     -
        0.11   64 of 64      363-690                     none     -
        0.12   64 of 64     401-1152                     none     -
        0.13   58 of 64     561-1178       4127-5072 of 20000 0.000  44 53 67 73 80 85
        0.14   48 of 64     732-2122       4186-5238 of 20000 0.000  44 49 51 53 56 64 67 68 73 80 85 86 93 99 102 103
        0.15   12 of 64    1006-2219       3838-5236 of 20000 0.000  40 42 44 45 46 ... (52 seeds)
   largest crosstalk with every seed converged: 0.12
   384 runs, seeds 40 to 103, 164 s on 8 workers

The lock cycle is the least and largest over the seeds that converged. The
sync column is the largest share of counted pairs with ``dm_sync`` set among
the seeds that failed: every failed seed kept ``dm_sync`` low over all of
them, as the failures of run 07 did. Each case either converged with no
error or failed with 3,838 to 5,238 wrong bits, and no seed locked with
errors or ran without error and unlocked.

.. table:: Cold start against crosstalk, 64 seeds

   =============  =============  ======================
   Crosstalk (%)  Converged      Lock, converged seeds
   =============  =============  ======================
   10             64 of 64       276 to 546 cycles
   11             64 of 64       363 to 690 cycles
   12             64 of 64       401 to 1,152 cycles
   13             58 of 64, 91%  561 to 1,178 cycles
   14             48 of 64, 75%  732 to 2,122 cycles
   15             12 of 64, 19%  1,006 to 2,219 cycles
   =============  =============  ======================

The cold-start range is therefore 0 to 12%, the largest crosstalk at which
every seed converged, and above it 91% of seeds converge at 13%, 75% at 14%
and 19% at 15%. Seeds 40 to 42 all converged at 14%, which is why run 07 put
the limit there. The specification's sections 10.1, 10.4 and 10.5, the
design review's W1 and the README take these figures. The largest lock time
of a cold start in the range is 1,152 cycles, at 12%, against 1,158 at 14%
in run 07.

The failed seeds ended with ``ERR_AVG`` at 2,643 to 5,163 and the
equalizer main tap at 661 to 835, against 948 to 957 in the seeds that
converged, so section 10.1 now gives the ranges of runs 07 and 19 together
(3,044 to 4,745 and 690 to 843 in run 07). In the seeds that converged from
10 to 12%, every coefficient came within 32 LSB of its end value from cycle
6,600 to 9,300 on, inside the 9,800 of run 07 and earlier than its 7,400 in
some seeds; at 15% one seed took until cycle 11,000. Section 10.4 keeps
run 07's figure.

The review counted 8,400 to 9,100 wrong bits of 20,002 in its failed seeds
on the RTL. This run counts 3,838 to 5,238 of 20,000, since it takes the
alignment with the fewest errors within 8 bits, where a misconverged
equalizer has moved the detected bits. Both count a failed seed as failed.
The shares differ from the review's, 91% against 15 of 16 at 13% and 75%
against 9 of 16 at 14%, which 16 seeds cannot separate.

Not run: the RTL over the same 64 seeds (the model matches it bit for bit in
the vector cases and the spot checks of run 07), crosstalk below 10% over
more than three seeds, and the warm, preset, staged and closed-loop starts
over more seeds, whose ranges in section 10 still rest on seeds 40 to 42.

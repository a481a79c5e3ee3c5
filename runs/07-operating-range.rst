..
   ===========================================================================
   07-operating-range.rst  Operating range of the read channel
   ===========================================================================

=====================================
Run 07: Operating range on the model
=====================================

The read channel's range had not been measured. An earlier estimate put the
cold-start limit at 16 to 18% crosstalk per neighbor and called the timing
loop's phase detector weak, and no file recorded either. This run measures
bit errors, lock and coefficient settling on the reference model against
crosstalk, noise, frequency offset and phase step, from reset and from
programmed coefficients, and checks the testbench against the model at three
of the points. The RTL was not changed.

The sweep is ``tests/range/operating_range.py`` at commit 90a6db5, on the
RTL of commit 4384e8f. It ran 470 cases of 20,000 cycles (the phase detector
response 44 cases of 4,000), 8,696,000 cycles in all, in 360 s on 3 worker
processes, and wrote a CSV of every case and the summary below it in
``build/range``. The channel seeds are 40, 41 and 42 at every point, and 40
alone for the phase detector response. Every figure of the specification's
Operating range section comes from this run. A few lines of the summary:

::

   sweep          value start       BER        errors   lock cycle settle cycle  sync
   crosstalk       0.14 cold     <5e-05      0/ 60000     871-1158    8900-9800 1.000
   crosstalk       0.15 cold    1.4e-01   8598/ 60000       1 of 3   8900-19200 0.333
   crosstalk       0.16 cold    2.2e-01  13261/ 60000       0 of 3  18600-19000 0.000
   crosstalk        0.3 staged   <5e-05      0/ 60000    6306-7864  13800-14500 1.000
   loop            0.14 warm     <5e-05      0/ 60000      47-9366   7400-18000 1.000
   loop            0.16 warm    1.7e-04     10/ 60000     47-15529  11700-18100 0.952
   loop            0.18 warm    7.5e-02   4509/ 60000       2 of 3  19200-19700 0.500
   frequency      -1000 warm    1.2e-01   7027/ 60000       1 of 3  17500-19000 0.333
   phase            0.4 warm    4.4e-02   2614/ 60000  16103-17773  18100-18200 0.527
   crosstalk 0.00  slope +21.2
   crosstalk 0.10  slope +24.8
   crosstalk 0.20  slope  +1.1
   crosstalk 0.30  slope  -0.3
   470 runs, 8696000 cycles, 360 s on 3 workers

The table sets the earlier estimate against the measurement.

.. table:: Estimate and measurement

   ===================================  ======================  ==========================================
   Figure                               Estimate                Run 07
   ===================================  ======================  ==========================================
   Cold-start crosstalk limit           16 to 18%               14% (15% fails in 2 seeds of 3)
   Warm-start crosstalk limit                                   30% or more, whole-bit sampling
   Crosstalk limit, timing loop closed                          14% (16% gives 1.7e-4, 18% slips)
   Phase detector slope at 0, 10, 20%   weak                    21.2, 24.8 and 1.1 per bit period
   Frequency pull-in, cold and warm                             -600 to +300 and -600 to +1,500 ppm
   Phase step kept without errors                               -0.4 to +0.2 bit
   ===================================  ======================  ==========================================

The staged start points to the cause of the cold-start failure. Held at step
code 15 for the first 8,000 cycles (``STEP`` 0xF8, then 0x88), the equalizer
leaves the canceller to converge alone, which it does up to 30%. With both
adapting from reset, the equalizer follows the uncancelled crosstalk and
settles on a wrong response, with a large first tap (747 in
``range_xt20_cold`` below) and the main tap at 690 to 843. The phase detector
reads the center beam ahead of the canceller, so at 20% crosstalk its output
carries almost no phase information, and the loop then slips even with the
canceller at its final coefficients. Both stay open as W1 and W2 of the
design review, with W3 to W5 for the pull-in range, large phase steps and
the lock indication at low signal-to-noise ratio.

The spot check wrote vector cases with the same generator at three points,
seed 40, into a scratch folder, and ran the testbench on them with the
Verilator build of ``tb/bench.py`` and with the four-state simulator, from
that folder:

::

   python3 tests/range/operating_range.py --vectors SCRATCH/tests/cases

   range_xt10_cold: 20000 cycles, 19987 dm words, 19662 with dm_sync, mismatches: dm 0, fe_freq 0, coefficients 0
   range_xt20_cold: 20000 cycles, 19987 dm words, 0 with dm_sync, mismatches: dm 0, fe_freq 0, coefficients 0
   range_loop20_warm: 20000 cycles, 19987 dm words, 7721 with dm_sync, mismatches: dm 0, fe_freq 0, coefficients 0

``range_xt10_cold`` is a cold start at 10%, ``range_xt20_cold`` a failing
cold start at 20%, and ``range_loop20_warm`` a warm start at 20% with the
loop closed at +300 ppm, where the loop slips. The RTL matches the model bit
for bit at all three, in ``dm_sync``, ``dm_bits``, ``fe_freq`` in every
cycle and the coefficients read back, in both simulators. Each case took
under 0.9 s of CPU time in Verilator. With one ``dm`` word of
``range_xt20_cold`` flipped, both simulators reported ``mismatches: dm 1``
and ``BENCH FAIL``. The cases are not part of the bench's regression, whose
cases are unchanged.

Not run: other channel shapes, delays, tap counts or gain settings, gaps in
``fe_valid``, defects, and registers other than ``CTRL``, ``STEP`` and the
canceller coefficients. The crosstalk and noise sweeps sample at whole bit
periods, so the timing loop does not act on them, and the closed-loop
crosstalk sweep ran only from a warm start at +300 ppm. Frequency offsets are
constant from S_0, with no step after lock. Bit error rates below 5e-5 and
``ERR_THR`` values other than the default were not measured. The staged start
changes ``STEP`` during traffic, which ran on the model alone, and no bench
case writes a setting during traffic.

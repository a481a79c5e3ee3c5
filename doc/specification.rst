..
   ===========================================================================
   specification.rst  Itabirite-RDC read channel specification
   ===========================================================================

==================================
Itabirite-RDC Read Channel
==================================

1 Design
========

Itabirite-RDC is the read channel of an archival optical drive. One
instance takes three beams from the analog front end, two 8-bit samples per
beam per cycle at 160 MHz, aligns the two neighbor tracks to the center
track, cancels their crosstalk from the center signal, equalizes the result
toward a PR(1,2,2,2,1) target and detects it with a 16-state Viterbi
detector. It returns a 16-bit frequency word to the front end's sample-clock
synthesizer and two detected bits per cycle to the demodulator, which is
320 Mb/s of channel bits. The chip stacks two instances north over south, and
the north and south edges connect by abutment.

The block is one flat level, ``itabirite_rdc``, with six single-port
256x64 SRAMs (``RM_IHPSG13_1P_256x64_c2_bm_bist``) on IHP SG13G2. Its units
are listed below in data-flow order.

.. table:: Units

   ===================  =========  ==================================================
   Unit                 Instances  Function
   ===================  =========  ==================================================
   ``rdc_gain``         3          Input register and gain normalization
   ``rdc_delay_line``   3          Programmable delay of 0 to 4,096 samples
   ``rdc_timing_loop``  1          Phase detector and loop filter, ``fe_freq``
   ``rdc_canceller``    1          N-tap FIR on each neighbor, subtracted from center
   ``rdc_equalizer``    1          11-tap FIR toward PR(1,2,2,2,1)
   ``rdc_adapt``        1          Tentative decisions, error, holds, sign broadcast
   ``rdc_viterbi``      1          16 states, radix 4, register exchange 48 deep
   ``rdc_lock_detect``  1          Error and signal averages, ``dm_sync``
   ``rdc_regs``         1          APB slave and ``pclk`` registers
   ``rdc_cfg_cdc``      1          Handshake to ``clk`` and the sample-domain settings
   ``sram_256x64``      6          Wrapper of the kit SRAM
   ``clock_gate``       many       Wrapper of ``sg13g2_slgcp_1``
   ``sync_2ff``         several    Two-flop synchronizer
   ``reset_sync``       4          Reset synchronizer with test bypass
   ===================  =========  ==================================================

N, the canceller taps per neighbor, is the parameter ``N_TAPS`` of
``itabirite_rdc`` (range 5 to 21). The first synthesis gave 93,165 cells at
N = 17 and about 2,950 cells per tap, so N = 21 brings the count nearest to
105,000 (105,565 cells at the first synthesis with N = 21).

The RTL is frozen at N = 21. After scan insertion the standard cells take
1,421,878 um2 (1,312,738 um2 synthesized and 109,140 um2 for the scan flops),
and with the six SRAMs (559,083 um2) at 62% utilization and a 1.5:1 ratio the
core is fixed at 2,189.28 by 1,459.08 um (3.194 mm2). Later RTL changes need
a reason from a report, a review or a failing test.

2 Number formats
================

Every interface between units uses the formats below. ``rnd(v, k)`` is
``v / 2^k`` rounded to nearest with ties away from zero, which is
``(v + 2^(k-1) - (v < 0)) >>> k`` in two's complement. ``sat_n(v)``
clamps ``v`` to the n-bit two's-complement range. ``>>>`` is an arithmetic
shift right, so it rounds toward minus infinity.

.. table:: Formats

   ========================  =====================================================
   Signal                    Format
   ========================  =====================================================
   Sample                    8-bit two's complement
   Gain ``g``                10-bit unsigned, 8 fraction bits
   Gain output               ``sat_8(rnd(x * g, 8))``
   Canceller coefficient     12-bit two's complement, 11 fraction bits
   Canceller FIR output      ``sat_10(rnd(sum, 9))``, 2 fraction bits
   Cancelled sample ``z``    ``sat_10(4 * center - fir_a - fir_b)``
   Equalizer coefficient     12-bit two's complement, 10 fraction bits
   Equalized sample ``y``    ``sat_10(rnd(sum, 10))``, 2 fraction bits
   Detector sample ``d``     ``sat_6(rnd(y, 4))``
   Decision ``a``            +1 or -1, stored as bit 1 or 0
   Target ``t(k)``           ``32 * (a(k) + 2a(k-1) + 2a(k-2) + 2a(k-3) + a(k-4))``
   Error ``e(k)``            ``y(k) - t(k)``, 11-bit two's complement
   Accumulator               20-bit two's complement, saturating
   Coefficient               accumulator bits 19:8
   Step                      4 bits per filter, right shift of the update
   Delay                     13 bits per beam, 0 to 4,096 samples
   Frequency word            16-bit unsigned
   ========================  =====================================================

``sign(v)`` below is +1 for ``v >= 0`` and -1 otherwise. ``sgn(e)`` is +1, 0
or -1 for a positive, zero or negative error.

3 Sample pipeline
=================

3.1 Timing reference
--------------------

Edges are counted from the edge S at which a pair is sampled from
``fe_data_c``, ``fe_data_a``, ``fe_data_b`` and ``fe_valid``. Bits 7:0 carry
the earlier sample and bits 15:8 the later one. A pair with ``fe_valid`` low
is dropped. Every stage register loads only when the pair that it receives is
valid, through a clock gate, so the samples stay adjacent in every filter and
a cycle without a valid pair changes no sample state. The table gives the edge
at which each result is registered.

.. table:: Pipeline edges

   =======  ======  =========================================================
   Edge     Alias   Registered result
   =======  ======  =========================================================
   S                Input pair, ``fe_valid``, servo sync bus
   S+1              Gain outputs, three beams
   S+2              Phase detector output
   S+3              Loop filter and ``fe_freq``
   S+9              Delay-line outputs, three beams (latency 8 for every delay)
   S+10     E0      Canceller tap lines and aligned center pair
   S+11     E1      Canceller partial products
   S+12     E2      Canceller adder trees
   S+13     E3      Each neighbor FIR, rounded and saturated
   S+14     E4      Cancelled pair ``z``, equalizer tap line
   S+15     E5      Equalizer partial products
   S+16     E6      Equalizer adder trees
   S+17     E7      Equalized pair ``y``, detector pair ``d``
   S+18     E8      Branch metrics; decisions and error signs of the pair before
   S+19     E9      Add-compare-select; error signs copied beside each filter
   S+20     E10     ``dm_bits``, ``dm_valid``; coefficient accumulators
   =======  ======  =========================================================

With ``fe_valid`` high in every cycle, pair p reaches E0 one cycle after
pair p-1. The error signs of pair p need the equalized pair p+1 (section 3.6),
so they are registered at E8 of pair p+1, copied at E9 of pair p+1 and applied
to the accumulators at E10 of pair p+1. From the canceller input register of
pair p to the coefficient that it updates is therefore 11 cycles, within the
limit of 12.

3.2 Gain
--------

Each beam has its own gain ``GAIN_C``, ``GAIN_A`` and ``GAIN_B``. The output
of each sample is ``sat_8(rnd(x * g, 8))``.

3.3 Delay line
--------------

The delay line of beam b returns, for the n-th valid sample since the last
``clk`` reset, the gain output of sample ``n - D_b``. Its latency is 8 cycles
for every delay from 0 to 4,096. Each line holds eight samples (four pairs)
per 64-bit word in two ``sram_256x64`` banks, with even words in bank 0 and
odd words in bank 1, which gives 512 words or 4,096 samples. Staging and window
registers hold the rest of the largest delay. Delays shorter than the memory
round trip are served from registers.

A four-pair frame has one write slot and one read slot, two valid pairs apart,
so no SRAM is accessed in two consecutive cycles. The kit SRAM's read data
settles 5.2 ns after the clock at the slow corner, so the capture register
loads it on the second edge after the read. An assertion in the wrapper shows
that the capture register loads only then and that the SRAM sees no access in
between, and the SDC carries the two-cycle multicycle path that this proves.
The SRAM inputs are launched from falling-edge registers, which gives the
1.0 ns of input hold that the macro needs at the slow corner. ``A_BM`` is tied
high, since every write is a whole word, ``A_DLY`` is tied to 1 and the BIST
inputs are tied inactive.

The SRAMs keep their contents through a reset, so each beam counts the valid
pairs written since the last ``clk`` reset or write of its delay, saturating at
4,095. Pair m of beam b is filled when this count, pair m included, is at
least ``floor(D_b / 2) + 2``. A pair is live when all three beams are filled.
The live flag travels with the pair. At E0 every sample of a pair that is not
live enters the canceller as zero, so no stale or unknown word reaches the
filters.

3.4 Canceller
-------------

The center beam is delayed by ``floor((N-1)/2)`` samples after its delay
line, so that it meets the canceller's middle tap. After E0 of pair p the
neighbor tap line ``TA[k]`` holds ``x_a(2p + 1 - k)`` for ``k = 0 .. N+25``,
and ``TB`` likewise. The FIR output of sample n is

``fir_a(n) = sat_10(rnd(sum_{i=0}^{N-1} CA_i * x_a(n - i), 9))``

where ``CA_i`` is the coefficient of tap i as it stands after E0 of the pair.
The cancelled sample is ``z(n) = sat_10(4 * c(n) - fir_a(n) - fir_b(n))``,
with ``c`` the aligned center sample.

3.5 Equalizer
-------------

After E4 of pair p the equalizer tap line ``TZ[k]`` holds ``z(2p + 1 - k)`` for
``k = 0 .. 23``. The equalized sample is

``y(n) = sat_10(rnd(sum_{j=0}^{10} EQ_j * z(n - j), 10))``

where ``EQ_j`` is the coefficient of tap j as it stands after E4 of the pair.
Tap 5 is the main tap, ``j0 = 5``. The detector sample is
``d(n) = sat_6(rnd(y(n), 4))``. The equalizer also passes ``z`` of the pair
to E7 beside ``y``, for the averages.

3.6 Tentative decisions and error
---------------------------------

The target has a null at a quarter of the sample rate, so a plain sign of
``y(k)`` is zero at every 2T run. A tentative decision is therefore taken
from the middle of the response with decision feedback,
``a(k-2) = sign(y(k) - 32 a(k-4))``, which is exact with at least 32 units
of margin on every pattern of minimum run length 2 (d = 1). Each sample phase
forms its own chain.

When pair p+1 is registered at E7, the decision stage computes, in the next
cycle, for k = 2p and 2p+1:

* ``a(2p) = sign(y(2p+2) - 32 a(2p-2))`` and
  ``a(2p+1) = sign(y(2p+3) - 32 a(2p-1))``;
* ``e(k) = y(k) - t(k)``, with ``t(k)`` from ``a(k-4) .. a(k)``;
* the error signs ``sgn(e(2p))`` and ``sgn(e(2p+1))``, and the update flag,
  which is set when pair p is live and no hold is active (section 3.8).

These are registered at E8 of pair p+1 (the error stage), together with
``e``, ``y`` and ``z`` of pair p. The decision registers ``a(2p-4) ..
a(2p-1)`` start at -1 after reset, and the stored pair at zero and not live,
so the first valid pair after reset makes an error-stage entry that is not
live.

3.7 Coefficient update
----------------------

The error signs and the update flag are the only signals broadcast to the
filters. They are registered again beside each filter at E9 of pair p+1. At
E10 of pair p+1, when the update flag is set, every accumulator moves by two
updates, one per sample phase, read from fixed positions of the tap lines as
they stand after E9 of pair p+1:

.. table:: Update terms

   =============  ===============================================  ============================
   Filter         Term u                                           Accumulator
   =============  ===============================================  ============================
   Canceller a    ``s0 * TA[26+i] + s1 * TA[25+i]``                ``acc += (u << 8) >>> STEP_C``
   Canceller b    ``s0 * TB[26+i] + s1 * TB[25+i]``                ``acc += (u << 8) >>> STEP_C``
   Equalizer      ``s0 * TZ[13+j] + s1 * TZ[12+j]``                ``acc -= (u << 6) >>> STEP_E``
   =============  ===============================================  ============================

Here ``s0 = sgn(e(2p))`` and ``s1 = sgn(e(2p+1))``, and ``w >>> s`` rounds
half up for a step s above 0, as ``(w + 2^(s-1)) >>> s``, so that the finest
steps carry no bias. Each accumulator saturates at 20 bits. With a valid pair in every cycle these positions are
``x(2p - j0 - i)``, ``x(2p + 1 - j0 - i)``, ``z(2p - j)`` and ``z(2p + 1 - j)``,
so the equalizer moves against the error and the canceller, whose output is
subtracted, moves with it. A gap in ``fe_valid`` would leave the tap lines
short of these positions, so a filter applies an update only when its tap line
has loaded a valid pair at every edge since pair p+1 entered it: the canceller
at each of the 9 edges after E0 of pair p+1, and the equalizer at each of the 5
edges after E4 of pair p+1. Other updates are dropped. Step code 0 moves a coefficient by at most 256 LSB
per update, and code 15 by less than one LSB, so every code is usable.

An APB write of a coefficient sets its accumulator to the written value in
bits 19:8 and zero below. It wins over an update in the same cycle, and later
updates start from the written value.

3.8 Holds
---------

The servo sync bus ``sync_in`` is registered at every edge and leaves on
``sync_out``. Bit 23, the write gate, passes a two-flop synchronizer whose
output ``wg`` loads at edge T the bit sampled from ``sync_in`` at edge T-2.
Below, a register that loads at edge T reads every other register as it stands
before T, so it sees the bit sampled at T-3.

Adaptation holds, and the update flag is clear, while any of these is true:

* ``CTRL.ADAPT_EN`` is 0;
* ``wg`` is set, or the hold count is not zero. The count loads
  ``floor(D_max / 2) + 48`` at every edge while ``wg`` is set, where ``D_max``
  is the largest of the three delays, and otherwise counts down by one at each
  edge at which the gain stage holds a valid pair. It is zero after reset,
  when the fill already holds adaptation;
* the equalizer input average ``SIG_AVG`` is below ``SIG_THR``, which keeps a
  blank track or a long dropout from driving the equalizer toward zero.

These are read at the edge at which the error stage loads (E8 of pair p+1).
The timing loop holds while ``wg`` is set and for 4 cycles after it falls,
which covers its own input latency. Its count loads 4 at every edge while
``wg`` is set and otherwise counts down to zero. It does not hold for the fill of the
delay lines, because it works ahead of them.

3.9 Viterbi detector
--------------------

The detector runs radix 4, two trellis steps per cycle, over 16 states. The
state before step k is ``(b(k-1), b(k-2), b(k-3), b(k-4))`` with b(k-1) in
bit 3, where b is the stored decision bit. At E8 the two-step branch metric of
each of the 64 patterns ``w = (b(k+1) .. b(k-4))`` of pair p (k = 2p) is
registered:

``BM2[w] = floor((d(k) - t'(k))^2 / 2) + floor((d(k+1) - t'(k+1))^2 / 2)``

with the detector target ``t'(k) = 2 * (a(k) + 2a(k-1) + 2a(k-2) + 2a(k-3) +
a(k-4))``. Halving the square keeps the largest branch metric at 1,152. At
E9 the new state ``s' = (b(k+1), b(k), b(k-1), b(k-2))`` takes the least of
the four candidates ``PM[s] + BM2[{s', u}]`` over its predecessors
``s = {s'[1:0], u}``, u = 0 .. 3, with 14-bit modulo metrics. Candidate i is
less than candidate j when ``(c_i - c_j) mod 2^14`` is 2^13 or more. Of
several equal candidates the lowest u is taken. The survivor of ``s'`` becomes
``{SURV[s][45:0], u}``.

The comparator sees the metric spread plus a two-step branch metric, six
trellis steps of the largest branch metric in all, which is 6,912 and below
2^13, so the modulo comparison is exact. An assertion checks the spread in the
testbench. At E10 ``dm_bits`` takes bits 47:46 of state 0's survivor, so
``dm_bits[0]`` is the earlier bit, and ``dm_valid`` is set for a live pair.
Metrics and survivors are zero after reset. A valid pair that is not live
moves the metrics and survivors like any other, and only ``dm_valid`` shows
that it is not live.

3.10 Timing loop
----------------

The timing loop works on the gain-normalized center beam ahead of its delay
line, so its latency is fixed whatever the programmed delay. For a valid pair
``(g0, g1)``, with ``g_prev`` the later sample of the pair before, the phase
detector registers at S+2

``pd = sign(g0) g_prev - sign(g_prev) g0 + sign(g1) g0 - sign(g0) g1``.

A larger ``fe_freq`` raises the sample rate. The loop gains assume that one
LSB of ``fe_freq`` moves the sample rate by 2^-14 of its nominal value, and
the default ``LOOP`` of 0x90 (KP 0, KI 9) recovers a quarter-sample phase step
and a frequency offset of 3e-4 within 1,500 cycles at that gain.

At S+3, when ``CTRL.LOOP_EN`` is 1 and the loop does not hold, the integrator
and the frequency word load

``integ = sat_24(integ + pd)`` and
``fe_freq = min(max(FREQ_NOM + (pd >>> KP) + (integ >>> KI), 0), 65535)``,

with the new ``integ``. While ``LOOP_EN`` is 0 the integrator is cleared and
``fe_freq`` follows ``FREQ_NOM`` at every edge, whatever the hold. While the
loop holds, neither changes.

3.11 Averages and lock
----------------------

One edge after the error stage loads, ``rdc_lock_detect`` updates three
16-bit averages from the pair in the error stage, live or not:

``avg = avg - (avg >> 5) + |v(2p)| + |v(2p+1)|``

for ``v = e`` (``ERR_AVG``), ``z`` (``SIG_AVG``) and ``y`` (``OUT_AVG``). In
steady state an average is 32 times the mean magnitude of a pair, at most
49,152, so none can overflow. At every edge ``dm_sync`` loads 1 when the
error-stage pair is live, ``ERR_AVG < ERR_THR``, ``SIG_AVG >= SIG_THR`` and
``OUT_AVG >= SIG_THR``, and 0 otherwise, with the averages as they stand
before the edge. A lost signal or the zeros of a
delay-line fill therefore never read as lock.

4 Clocks, modes and resets
==========================

.. table:: Clocks and modes

   ==========  ===========================  ====================================
   Name        Value                        Notes
   ==========  ===========================  ====================================
   ``clk``     6.25 ns (160 MHz)            Sample clock, southwest corner
   ``pclk``    20 ns (50 MHz)               APB clock, asynchronous to ``clk``
   ``func``    both clocks at their rates   ``scan_en`` = 0, ``test_mode`` = 0
   ``shift``   both clocks at 40 ns         ``scan_en`` = 1, ``test_mode`` = 1
   ==========  ===========================  ====================================

Setup uncertainty is 3% of the period and hold uncertainty is 50 ps in every
mode, with 5% OCV early and late. Setup and hold are closed at the slow corner
(1.08 V, 125 C), and hold also at the fast corner.

``clk`` tracks the disc's channel rate and can run as slow as 40 MHz. Every
clock gate is a ``clock_gate`` wrapper of ``sg13g2_slgcp_1`` with its test
enable on ``scan_en``. In test mode both raw resets bypass their synchronizers,
so the tester controls every flop.

4.1 Resets
----------

``rst_n`` and ``presetn`` are active low, asserted asynchronously and released
through ``reset_sync``, whose two stages hold the reset for two more edges of
its own clock after the pin rises. A reset of one domain leaves the other domain working.

A ``clk`` reset clears the sample datapath, the tap lines, the delay-line
pointers and fill counts, the coefficients to their defaults, the integrator
and the settings to their defaults. While it is asserted ``fe_valid`` is
ignored and ``dm_valid`` is low, and the ``pclk`` side shows it as
``STATUS.CLK_RST``.

A ``presetn`` reset returns the ``pclk`` registers to their defaults, and the
sample domain keeps its settings. A transfer in flight is abandoned and never
completed with reset values (section 5.3).

Each reset must stay asserted for at least 4 cycles of the slower of ``clk``
and ``pclk``. For ``rst_n`` this lets the ``pclk`` side see the reset and drop
a request before the ``clk`` side's request synchronizer leaves reset, so no
stale request is acted on. For ``presetn`` it lets the ``clk`` side see the
synchronized reset flag and return its acknowledge to idle before the ``pclk``
side accepts a new access. At 160 and 50 MHz this is 80 ns, and at the lowest
sample rate of 40 MHz it is 100 ns.

5 Control interface
===================

5.1 APB
-------

The APB slave is 32 bits wide on ``pclk``, with byte addresses on ``paddr``
of which bits 1:0 are ignored. The ``pclk`` registers complete without wait
states. Every address from 0x100 up is in the sample domain and is reached
through a four-phase handshake, so its access ends when the ``clk`` side
acknowledges, after about 6 ``pclk`` cycles at the nominal rates. Unmapped
addresses read as 0 and ignore writes, without an error. The register map is
in the interface document.

5.2 Errors and timeout
----------------------

A sample-domain access ends with ``pslverr`` in its first access cycle while
``STATUS.CLK_RST`` or ``STATUS.PENDING`` is set. Otherwise a request is raised
and a counter runs. If ``TIMEOUT`` ``pclk`` cycles pass without an
acknowledge, the access ends with ``pslverr`` and ``STATUS.PENDING`` is set.
The request then stays raised, so a write that timed out still takes effect
if ``clk`` starts again, and software must treat it as unknown. While it is
pending, every further sample-domain access ends with ``pslverr`` at once, so
no later access is ever completed by an older one's acknowledge.
``STATUS.PENDING`` clears when that acknowledge arrives and has been returned
to idle.

``STATUS.CLK_RST`` is the ``pclk`` side's synchronized copy of the ``clk``
reset (section 5.3), and every decision of the ``pclk`` side that depends on
that reset takes the copy. It is set at the second ``pclk`` edge after
``rst_n`` falls and clears at the fourth ``pclk`` edge after ``rst_n`` rises.
A ``clk`` reset therefore drops a pending or waiting request and clears
``STATUS.PENDING`` at the third ``pclk`` edge after ``rst_n`` falls, and an
access that is still waiting ends with ``pslverr`` in the cycle that
follows. An access whose acknowledge reached the first stage of its
synchronizer before the reset did still completes without ``pslverr``, and a
read then returns the value from before the reset.

``STATUS.CLK_RUN`` is 1 while ``clk`` runs. The sample domain toggles a flag
every 8 ``clk`` cycles, and ``CLK_RUN`` falls when no toggle has been seen for
64 ``pclk`` cycles. After a ``presetn`` reset it is valid once 64 ``pclk``
cycles have passed.

5.3 Handshake
-------------

The ``pclk`` side holds the address, write data and direction in registers
that are never reset and change only when a new request starts. A new request
starts only when the synchronized acknowledge is low. After ``presetn`` the
acknowledge synchronizer starts at 1, so the ``pclk`` side waits until the
``clk`` side shows idle. The ``clk`` side ignores requests, and holds its
acknowledge low, while its synchronized copy of ``presetn`` shows the ``pclk``
domain in reset. A request that the ``clk`` side has already accepted is
completed with the held data, never with reset values.

Each side watches the other domain's reset through a ``reset_sync`` of its own
clock, which asserts with the far pin and so at no particular edge, followed
by a two-flop synchronizer of the same clock. Only the synchronizer's copy is
used, so it changes at the observing clock's edges alone. The copy is reset
by the observing domain's own reset to the value that shows the far domain in
reset. The table below gives its latency in edges of the observing clock.

.. table:: Reset flag copies

   ==============================  ===========================  ============================  ==============================
   Copy                            Shows the far reset from     Until                         Current after the own reset
   ==============================  ===========================  ============================  ==============================
   ``presetn`` seen by ``clk``     2nd ``clk`` edge after       4th ``clk`` edge after        2 ``clk`` edges after the
                                   ``presetn`` falls            ``presetn`` rises             ``clk`` side leaves reset
   ``rst_n`` seen by ``pclk``      2nd ``pclk`` edge after      4th ``pclk`` edge after       2 ``pclk`` edges after the
   (``STATUS.CLK_RST``)            ``rst_n`` falls              ``rst_n`` rises               ``pclk`` side leaves reset
   ==============================  ===========================  ============================  ==============================

The ``clk`` side's copy becomes current at the same edge as its request
synchronizer, so the ``clk`` side's own reset adds no wait. The
``pclk`` side begins no access, local or not, before its copy is current, so
an access that is set up while ``presetn`` is asserted or in the four
``pclk`` cycles after it rises begins at the fifth rising ``pclk`` edge after
``presetn`` rises. It is neither refused nor shown a ``CLK_RST`` that only
reflects the reset value. Until its copy shows a ``presetn`` the ``clk`` side
can still accept a request raised before it, which then completes there with
the held data as above.

While ``clk`` is stopped its copy cannot change. If ``clk`` stops in the one
cycle after the ``clk`` side has seen a request and before it accepts it,
and ``presetn`` follows, that request is accepted at the first ``clk`` edge
after ``clk`` starts again, with the held words present at that edge. When
a later request has replaced those words meanwhile, that request is carried
out twice, 4 ``clk`` cycles apart, and acknowledged once.

6 Floorplan
===========

The core is a 1.5:1 rectangle with the long edges north and south, at 62%
starting utilization counting standard cells after scan insertion and the six
SRAMs. The plan's estimate of 1.9 mm2 of cells gave a core of 2,440 by
1,630 um. The measured 1.42 mm2 after scan insertion fixes it at RTL freeze
at 2,189.28 by 1,459.08 um, and the region boundaries below scale with it.
Data flows west to east.

.. table:: Regions

   ============  =============  ============================================================
   Region        x (um)         Contents
   ============  =============  ============================================================
   West strip    0 to 180       Input registers, gain, timing loop, ``fe_freq``, clock entry
   SRAM block    180 to 1000    Three delay-line pairs stacked north to south (a, c, b)
   Canceller     1000 to 1750   Neighbor a taps north, neighbor b taps south, center between
   Equalizer     1750 to 2050   Equalizer taps and accumulators
   East strip    2050 to 2440   Decisions, Viterbi, lock detect, APB, ``dm_`` outputs
   ============  =============  ============================================================

Each beam's two SRAMs face a shared channel of about 120 um, bank 1 in R0 on
top and bank 0 mirrored below, which holds the delay-line logic and the
capture registers. The pairs are at least 40 um apart, and the SRAMs have
halos and soft blockages at the channel mouths. East and west pins are on
Metal3, north and south pins on Metal4, and every north pin sits at the same
x offset and on the same layer as its south partner.

7 Clock tree
============

The sample clock enters at the southwest corner and must reach registers
across the outline with an insertion delay of at most 2.7 ns and a skew of at
most 0.6 ns at every corner. A buffered trunk on Metal5 with double width and
spacing runs from the corner to the sink centroid near the canceller, and a
balanced tree with leaf clusters of at most 8 follows. The slow-corner budget
is 1.1 ns for the trunk, 1.4 ns for the tree and 0.2 ns of margin. The SRAM
clock pins are balanced with the registers, and clock gates sit at the roots
of their groups. The ``pclk`` tree is local to the east strip.

8 Power grid
============

The grid uses Metal1 rails, Metal5 horizontal straps that also cross the
SRAMs' Metal4 supply pins, and TopMetal1 vertical straps that run the full
height and are the block's supply pins. TopMetal2 belongs to the chip. Static
IR drop must stay within 3% on each rail. The block is designed to 2%, and
the chip keeps the remaining 1% for its own TopMetal2 grid.

9 Test
======

All flops are scan flops. Chains 0 to 15 are in the ``clk`` domain and 16 to
17 in the ``pclk`` domain. They are stitched by location after the first
global placement, start at the south ``scan_in`` pins, end at the north
``scan_out`` pins through a lock-up latch, and never end on a synchronizer's
first stage. The lock-up latch holds the last bit for half a shift cycle, so
that a stacked neighbor whose shift clock arrives up to 0.6 ns late still
captures the right bit. The SRAMs are not scanned, and their inputs are
observed through the capture registers.

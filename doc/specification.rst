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
loads it on the second edge after the read. Two assertions of the delay line
check in simulation that the capture register loads only then and that the
SRAM sees no access in between, and the SDC carries the two-cycle multicycle
path that they check.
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
``sync_out``. The register has no reset, so it forwards the bus during
``rst_n`` too, and the instance above keeps its holds while this instance is
reset. Its ``clk`` must run while the bus is in use (design review H1). Bit 23, the write gate, passes a two-flop synchronizer whose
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
   ``shift``   both clocks at 40 ns         ``scan_en`` timed (section 9.1),
                                            ``test_mode`` = 1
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
and ``pclk``. ``pclk`` must run for at least 4 of its cycles while ``rst_n``
is asserted, so a ``rst_n`` that begins and ends while ``pclk`` is stopped is
not allowed. For ``rst_n`` this lets the ``pclk`` side see the reset and drop
a request before the ``clk`` side's request synchronizer leaves reset, so no
stale request is acted on. For ``presetn`` it lets the ``clk`` side see the
synchronized reset flag and return its acknowledge to idle before the ``pclk``
side accepts a new access. At 160 and 50 MHz this is 80 ns, and at the lowest
sample rate of 40 MHz it is 100 ns.

4.2 Duty cycle
--------------

The ``clk`` high phase at the pin must last between 45% and 52.5% of the
period, which at 160 MHz is at least 2.81 ns high and at least 2.97 ns low.
The same least phases hold at every sample rate. Transfers between the two
edges of ``clk`` have half a period: the SRAM inputs are launched on the
falling edge and captured on the rising edge, the reset release and the
write data reach those falling-edge launch registers from rising-edge
registers, the lock-up latches open on the falling edge, and ``scan_in``
counts its budget from the falling edge. The latch of each clock gate is
inside its cell, whose enable is timed against the rising edge, so the gates
need only the cells' own pulse widths, which are below 0.4 ns.

The worst transfer of each kind at an exact 50% is listed below, from the
layout of commit 06f1952 with sign-off's wires and the period's uncertainty
(run 12). The high phase binds where setup runs from the rising to the
falling edge and where hold runs from the falling to the rising edge, and
the low phase binds the other two.

.. table:: Half-cycle transfers of ``clk`` at 50% (ns)

   =================================================  ============  ======  ==========  ==========
   Transfer                                           Check         Phase   Slow        Fast
   =================================================  ============  ======  ==========  ==========
   Reset release into the SRAM launch registers       recovery      high    +0.398      +1.965
   Write data into the SRAM launch registers          setup         high    +0.828      +2.184
   Into the lock-up latches                           setup         high    +0.726      +2.146
   Launch registers to the SRAM inputs                hold          high    +2.340      +2.810
   Launch registers to the SRAM inputs                setup         low     +1.335      +2.323
   Falling-edge registers to scan inputs              setup         low     +1.073      +2.239
   Lock-up latches to ``scan_out``                    output setup  low     +0.650      +1.102
   ``scan_in`` to the first scan flop                 setup         low     +0.184      +0.907
   Rising-edge registers into the launch registers    hold          low     +3.630      +3.280
   =================================================  ============  ======  ==========  ==========

The slow corner binds. The high phase can be 0.398 ns short of half the
period, set by the reset release, and the low phase 0.184 ns, set by the
functional budget of ``scan_in``. The window takes 0.3125 ns and 0.15625 ns
of them, rounded down to steps of 2.5% of the period, and sign-off then
read +0.085 ns and +0.025 ns on those two paths of that layout. The release
1.1 layout was placed and routed with the window applied, and sign-off reads
+0.338 ns on the reset release there (run 13). Without the port budgets of
``scan_in`` and ``scan_out`` the low phase could be 1.073 ns short. Sign-off
times the window as extra uncertainty on every transfer between the two
edges, and the Liberty views give the internal part as the
``min_pulse_width`` of ``clk`` (2.679 ns high and 2.003 ns low at the slow
corner on the release 1.2 layout, after an ideal edge at the pin), since the
chip times the port budgets against its own edges.

4.3 Crosstalk
-------------

The block must meet timing with its coupling capacitances scaled to bound a
neighbor that switches in the same window. Setup and recovery are met at
the slow corner with every coupling capacitance of sign-off's extraction
counted twice (a neighbor switching against the victim), and hold and
removal at the fast corner with every coupling capacitance removed (a
neighbor switching with the victim). The bound applies to every endpoint in
functional and shift mode, and each corner is also met at factor 1. No
timing window narrows it. Couplings under 0.1 fF, which the extraction
grounds, are not scaled. ``make coupling`` is the gate, and the routing and
ECO stages repair against the same bound, each mode timed with its own
constraints as the gate times it.

A net on which a glitch is a failure must keep its coupling capacitance at
or below 30% of its total capacitance at the slow corner. These nets are
the whole clock network of ``clk`` and ``pclk``, every net that reaches an
asynchronous clear or preset through buffers and inverters, the last stage
of each reset synchronizer, and the buffer trees of ``scan_en`` and
``test_mode``. The total is the extracted wire capacitance and the input
pins of the loads. A quiet victim whose neighbors all switch at once sees a
glitch of at most Vdd x Cc / (Cc + Cg), because its driver's hold is not
counted, so the limit holds the glitch to 0.30 Vdd. ``make glitch-screen``
applies the limit, and the ECO stage gives a net over it three times the
minimum spacing to its neighbors and routes it again.

The limit rests on a transient sweep of every cell type and pin that
receives one of these nets (``make glitch-sweep``). Each is simulated from
the kit's transistor netlist at the three operating points of the Liberty models:
``mos_ss`` at 1.08 V and 125 C, ``mos_tt`` at 1.20 V and 25 C, and
``mos_ff`` at 1.32 V and -40 C. The SRAM's ``A_CLK`` reaches only the control
block of the macro, which is simulated from the macro's CDL with the
self-timed pulse inputs held idle. The pin sees a pulse of the coupled-step
shape away from its quiet level, rising in 0.1 ns as a neighbor's edge
couples it and decaying with a time constant of 10 ns, so it keeps 75% of
its height to the end of the 3 ns observed and takes no credit for the
driver's hold either. The other inputs hold the cell where the pin matters
most, with the stored state opposite to the one that the pin would force.
A data or select pin (``D``, ``SCD`` and ``SCE`` of the flip-flops, ``SCE``
of the clock gate) sees a clock edge 0.2, 0.4 or 0.8 ns into the pulse. A
cell is upset when any output departs from its undisturbed waveform by more
than 10% of Vdd, which every flip of a flip-flop, latch or clock gate does.
Outputs carry 5 fF. The threshold is the lowest upsetting height, found to
0.16% of Vdd in steps of 5% and five bisections.

The lowest threshold of each group of receivers is given below, from the
receivers of the release 1.2 layout.

.. table:: Glitch threshold by receiver (% of Vdd, lowest over the group's cells, pins and cases)

   ================================  ====  =======  ====  ==================================
   Receiver                          Slow  Typical  Fast  Binding case
   ================================  ====  =======  ====  ==================================
   Scan flip-flop ``CLK``            55.6  53.4     52.0  falling, clock high
   Scan flip-flop ``RESET_B``        57.8  55.8     54.4  falling, clock high
   Scan flip-flop ``SCE``            56.7  53.0     51.6  falling, edge 0.8 ns in
   Scan flip-flop ``D`` and ``SCD``  58.3  54.2     52.7  rising, edge 0.8 ns in
   Lock-up latch ``GATE_N``          55.3  53.9     53.0  falling, latch closed
   Lock-up latch ``RESET_B``         54.5  53.0     51.9  falling, latch closed
   Clock gate ``CLK``                54.4  53.0     51.9  falling, enable dropping
   Clock gate ``SCE``                56.9  53.9     52.5  falling, edge 0.8 ns in
   SRAM ``A_CLK``                    55.9  53.9     52.2  falling, read started
   Buffers and delay cells           52.8  51.2     49.7  falling (``sg13g2_buf_4``)
   Inverters                         46.9  46.9     46.2  falling (``sg13g2_inv_16``)
   Multiplexers                      55.0  53.3     52.2  rising (``sg13g2_mux2_1`` ``A0``)
   AND and OAI gates                 48.9  48.0     47.2  rising (``sg13g2_o21ai_1`` ``B1``)
   ================================  ====  =======  ====  ==================================

A receiver's limit is its threshold less 6% of Vdd, the 60 mV supply noise
budget of section 8.1 at 1.08 V, taken whole as a shift between the
victim's driver and its receiver. The inverters at the fast corner are the
weakest receivers and allow 40.2%, so the limit of 30% stays, 10.2% below
them. The chip's wires over the block are counted
net by net. The screen adds to each net the capacitance of a switching
TopMetal2 plane over its whole routed length, the largest increase that
the platform's extraction rules give for a plane above a wire on each layer
(0.0315 fF/um on TopMetal1, 0.0024 fF/um at most on Metal1 to Metal5). The
share with that plane must stay within the limit of every receiver on the
net. The chip therefore needs no keep-out over the block.

5 Control interface
===================

5.1 APB
-------

The APB slave is 32 bits wide on ``pclk``, with byte addresses on ``paddr``
of which bits 1:0 are ignored. The ``pclk`` registers complete without wait
states. Every address from 0x100 up is in the sample domain and is reached
through a four-phase handshake, so its access ends when the ``clk`` side
acknowledges, after about 7 ``pclk`` cycles at the nominal rates. Unmapped
addresses read as 0 and ignore writes, without an error of their own, and
writes to read-only registers are ignored. From 0x100 up they are
sample-domain accesses, with the handshake and its errors. The register map
is in the interface document.

5.2 Errors and timeout
----------------------

A sample-domain access ends with ``pslverr`` in its first access cycle while
``STATUS.CLK_RST`` or ``STATUS.PENDING`` is set in its setup cycle. Otherwise
a request is raised and a counter runs. If ``TIMEOUT`` ``pclk`` cycles pass
without an acknowledge, the access ends with ``pslverr`` and
``STATUS.PENDING`` is set. The request then stays raised, so a write that
timed out still takes effect if ``clk`` starts again, and software must treat
it as unknown. While it is pending, every further sample-domain access ends
with ``pslverr`` at once, so no later access is ever completed by an older
one's acknowledge. ``STATUS.PENDING`` clears when that acknowledge arrives and
has been returned to idle.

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
64 ``pclk`` cycles. The flag does not toggle while ``rst_n`` is asserted, so
``CLK_RUN`` also falls in a ``clk`` reset longer than 64 ``pclk`` cycles.
After a ``presetn`` reset it is valid once 64 ``pclk`` cycles have passed.

5.3 Handshake
-------------

The ``pclk`` side holds the address, write data and direction in registers
that are never reset and load only at the edge that starts a new request. The
request line rises one ``pclk`` edge later. Both the request and the flag
between the two edges are cleared only at a ``pclk`` edge, so the line never
carries a pulse shorter than a cycle. A new request starts only when the
synchronized acknowledge is low and the ``clk`` side shows itself ready. After
``presetn`` the acknowledge synchronizer starts at 1, so the ``pclk`` side
waits until the ``clk`` side shows idle.

The ``clk`` side takes a request when it is idle, its copy of ``presetn`` shows
the ``pclk`` domain out of reset, and it has seen the request line low since
it last took one and since either reset. It holds its acknowledge low while
its copy shows the ``pclk`` domain in reset. A request that the ``clk`` side
has already taken is completed with the held words, never with reset values,
but its acknowledge is withheld once the copy has shown a ``presetn``, so no
later access can take it for its own.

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

The ``clk`` side's ready flag returns to the ``pclk`` side through a
two-flop synchronizer. The flag is cleared by ``presetn`` as soon as it
arrives, even with ``clk`` stopped, and by ``rst_n``, and it is set at the
``clk`` edge after the ``clk`` side's ``presetn`` copy has become current
again. It is therefore low from ``presetn`` until the 5th ``clk`` edge after
``presetn`` rises, and until the 5th ``clk`` edge after ``rst_n`` rises. The
``pclk`` side sees it 2 ``pclk`` edges later.

The ``pclk`` side begins no access, local or not, before its own copy is
current, so an access that is set up while ``presetn`` is asserted or in the
four ``pclk`` cycles after it rises begins at the fifth rising ``pclk`` edge
after ``presetn`` rises. A sample-domain access then also waits for the ready
flag, and its request rises at the fourth ``pclk`` edge after the flag. At a
40 MHz ``clk`` and a 50 MHz ``pclk`` the flag rises 100 to 125 ns after
``presetn`` or ``rst_n`` rises, and the request 160 to 205 ns after the
reset. With ``clk`` stopped the access times out and stays owed, as any
timed-out access does, and its request is raised once ``clk`` runs and the
flag has risen.

The table below gives the longest sample-domain access at the slowest rates,
40 MHz ``clk`` and 50 MHz ``pclk``, in ``pclk`` cycles from the first access
cycle to the one in which ``pready`` is high. It covers an access that is set
up with the handshake idle, one that is set up back to back in the cycle after
the last access's ``pready``, and the first access after ``rst_n``. A
coefficient write takes as long as a register access. A read of an unmapped
address from 0x200 to 0x3FF takes as long as a coefficient read. An access
that has not seen its acknowledge by the end of access cycle ``TIMEOUT`` ends
with ``pslverr`` in the next cycle, so an access of N cycles needs a
``TIMEOUT`` of at least N - 1, which is given beside each length. ``TIMEOUT``
must be at least the values of the last row (14, or 19 where coefficients are
read), or an access can time out with ``clk`` running.

.. table:: Handshake latency at 40 MHz clk and 50 MHz pclk

   =========================  ===============  =============  ================  =============
   Access set up              Register access  Least          Coefficient read  Least
                                               ``TIMEOUT``                      ``TIMEOUT``
   =========================  ===============  =============  ================  =============
   With the handshake idle    11               10             16                15
   Back to back               14               13             19                18
   First after ``rst_n``      15               14             20                19
   =========================  ===============  =============  ================  =============

With the handshake idle, the setup edge registers the start of the access,
and the first two access edges hold the words and raise the request. The
acknowledge register of the ``clk`` side loads within 4 ``clk`` cycles of the
request. These are up to one cycle until the first synchronizer flop takes the
request (a whole cycle when the edges coincide), one to the second flop, one to
accept the request and one to carry it out. A coefficient read is carried out
in 5 cycles, 8 in all. The acknowledge synchronizer then takes up to one
``pclk`` cycle to its first flop and one to its second, ``xfer_done`` is
loaded at the next edge, and ``pready`` is high in the cycle after it. At 40
and 50 MHz, 4 ``clk`` cycles are exactly 5 ``pclk`` cycles, which gives
2 + 5 + 4 = 11 cycles, or 16 for a coefficient read.

A new request starts only when the synchronized acknowledge of the last one is
low. The last request falls at the edge that loads its ``xfer_done``. Its
acknowledge falls up to 3 ``clk`` cycles later (75 ns), after the phase, the
second synchronizer flop and the release, and the synchronized copy is low up
to two ``pclk`` cycles after that. The next request can therefore start at the
sixth ``pclk`` edge after the fall at the latest. An access that is set up in
the cycle after the last one's ``pready`` reaches its first access edge at the
third edge after the fall, so it can wait 3 cycles more than with the handshake
idle. Every idle cycle between the two accesses shortens the wait by one, and
after three or more the figures of the idle handshake apply.

The first access after ``rst_n`` also waits for the ready flag, and its
request rises at most 205 ns after ``rst_n`` rises. An access that is set up
in the first cycle in which ``STATUS.CLK_RST`` is clear has its setup edge at
the fifth ``pclk`` edge after ``rst_n`` rises, more than 80 ns after it, so
its request rises up to 4 cycles later than with the handshake idle. Each
later setup cycle shortens this by one. These 4 cycles and the whole
synchronizer cycles of the idle handshake come together only when ``rst_n``
rises at a ``clk`` edge that coincides with a ``pclk`` edge, and the ``pclk``
side's reset synchronizer takes it at that edge while the ``clk`` side's takes
it a cycle later. That needs the two synchronizers to resolve the same edge
differently, which a simulation without delays does not model, so there the
first access after ``rst_n`` is no longer than one set up back to back. After
``presetn``, ``TIMEOUT`` returns to 255, and an access that follows the write
of a lower value waits no longer than one that is set up back to back.

At the nominal rates of 160 and 50 MHz, a register access takes at most 7
cycles and a coefficient read at most 8, because the acknowledge returns to
idle before the next access reaches its first access edge, and the ready flag
reaches the ``pclk`` side in time for the first access after ``rst_n``.

Because the held words change only while the ready flag is high, a ``presetn``
with ``clk`` stopped leaves them as the last request left them. If ``clk``
stops after the ``clk`` side has seen a request and before it has taken it,
and ``presetn`` follows, that request is taken at the first ``clk`` edge after
``clk`` starts again, with its own words, and its acknowledge is withheld. A
write issued after the ``presetn`` waits, owed, until the ready flag rises,
and is then carried out once and acknowledged once (design review D1 to D3). A
request that stays raised because ``pclk`` is stopped is not taken a second
time after a ``presetn``, because the ``clk`` side must first see the line
low. After a ``rst_n`` this rests on the ``pclk`` cycles that section 4.1
requires while ``rst_n`` is asserted, in which the ``pclk`` side drops the
request.

A ``presetn`` that reaches some flops of the ``pclk`` domain before the edge
that holds the words, and others after it, has reached every flop by the next
edge, which then leaves the request low (design review L3). The held words of
a raised request are therefore always those of an APB access that the block
took, or of an owed access staged from one. This needs the spread of the
reset's arrival over the ``pclk`` domain to stay below half a ``pclk``
period, 10 ns, so that the clock gate of the held words never opens on a
changing enable.

6 Floorplan
===========

The core is a 1.5:1 rectangle with the long edges north and south. At RTL
freeze the standard cells after scan insertion (1,421,878 um2) and the six
SRAMs (559,083 um2) at 62% utilization needed 3,195,098 um2, or 2,189.2 by
1,459.5 um at 1.5:1. Rounded to 4,561 sites of 0.48 um and 386 rows of
3.78 um, the core is 2,189.28 by 1,459.08 um. Margins of 11.52 um east and west and 11.34 um north and south
keep the core on the site and row grid and make the die 2,212.32 by
1,481.76 um (3,278,127 um2). Coordinates below are in um from the core's
lower left corner. Data flows west to east, from the front-end pins on the
west edge to the detected bits and the APB on the east edge.

6.1 SRAM block and keep-outs
----------------------------

The floorplan fixes the six SRAMs and nothing else. They form one column,
centred between x = 180 and 1,000 um, of three sandwiches that stand a, c, b
from north to south in the order of the beams' input pins. Each sandwich
holds one beam's two banks with their pin edges facing a channel of 120 um,
bank 1 in R0 above and bank 0 mirrored below. The channel holds that beam's
delay-line logic and capture registers. The sandwiches are at least 40 um
apart, and the column is centred in the core height. The SRAMs are placed as
follows.

.. table:: SRAM placement (um)

   ========  ===========  ==================  ==================
   Beam      Orientation  x                   y
   ========  ===========  ==================  ==================
   a bank 1  R0           197.8 to 982.2      1,191.3 to 1,310.1
   a bank 0  MX           197.8 to 982.2      952.6 to 1,071.3
   c bank 1  R0           197.8 to 982.2      790.7 to 909.4
   c bank 0  MX           197.8 to 982.2      551.9 to 670.7
   b bank 1  R0           197.8 to 982.2      390.0 to 508.8
   b bank 0  MX           197.8 to 982.2      151.2 to 270.0
   ========  ===========  ==================  ==================

Rows stop 10 um short of every SRAM. Soft blockages of 30 um cover both
mouths of each channel, and soft blockages cover the strips between the
sandwiches and the parts of the column above and below them. Global
placement therefore puts logic into the SRAM column only in its three
channels, and the column's other rows are left to routing and to repair
buffers. Wires cross
the SRAMs on TopMetal1 alone. The logic west of the column and all logic
east of it are placed by timing-driven global placement without regions.

6.2 Pins
--------

Every signal pin is placed by coordinate from the committed pin map
``flow/pin_map.csv``, which holds the positions of release 1.0 (routed
layout of commit 34dc6ce). The chip was floorplanned on that map, so no
position of it is given up. East and west pins are Metal3 shapes of 0.72 by
0.20 um, north and south pins Metal4 shapes of 0.20 by 0.72 um, all at the
die edge. ``make check-pin-map`` compares the built LEF, DEF and pin map
view with the committed map, pin by pin, and fails on any pin that moved or
changed layer.

The pins of each group stand in the ranges below, in die coordinates.

.. table:: Pin placement (um)

   =====  ==============================================================  ===========================
   Edge   Pins                                                            Range
   =====  ==============================================================  ===========================
   West   ``clk``                                                         y = 25.62, lowest on the edge
   West   ``fe_valid``, ``fe_freq``, ``rst_n``                            y = 239.82 to 254.10
   West   ``fe_data_b``                                                   y = 254.94 to 267.54
   West   ``fe_data_c``                                                   y = 963.06 to 984.06
   West   ``fe_data_a``                                                   y = 1,044.54 to 1,130.22
   East   APB, ``pclk`` and ``presetn``                                   y = 41.58 to 496.86
   East   ``dm_sync``, ``dm_valid``, ``dm_bits``                          y = 525.42 to 900.06
   South  ``sync_in``, ``scan_in``, ``scan_en``, ``test_mode``            x = 1,126.08 to 2,137.44, 23.52 apart
   North  ``sync_out``, ``scan_out``, ``scan_en_out``, ``test_mode_out``  x of the south partner
   =====  ==============================================================  ===========================

Release 1.1 let the pin placer choose the east and west pins inside edge
ranges and so moved 111 of the 154 east and west pins from these positions
(``fe_data_c[0]`` by 485 um). Release 1.2 puts every one of them back.

6.3 Units as placed
-------------------

The placement picture shows the routed layout of release 1.3 (layout inputs
of commit ff92d81, stage ``7_eco``) with each cell coloured by the
top-level unit that it belongs to. Registers and clock gates carry their
unit in their name. Every other cell is counted with the unit that most of
its loads belong to, or with that of its drivers when its loads have none
(``make units``).

.. image:: placement.png

Each unit's cells are located as given below, in um from the core's lower
left corner. The box holds the middle 90% of the unit's cell centres in
each direction, which leaves out the buffers on its longest wires. Cells at
the ends of the scan chains and cells that take no unit from their loads or
drivers are not listed, and neither are the spare cells (section 6.4).

.. table:: Units in the routed layout of release 1.3

   =============================  ======  ===========  ==============  ==============  ==============
   Unit                           Cells   Area (um2)   Centroid x, y   x, 90% box      y, 90% box
   =============================  ======  ===========  ==============  ==============  ==============
   ``u_gain_a``                   854     9,867        61, 1,397       7 to 114        1,351 to 1,450
   ``u_gain_c``                   851     10,015       40, 1,100       7 to 76         1,034 to 1,181
   ``u_gain_b``                   836     9,994        74, 57          7 to 111        6 to 108
   ``u_timing_loop``              1,060   13,719       39, 456         5 to 84         266 to 992
   ``u_delay_a``                  2,701   59,677       246, 1,173      27 to 837       694 to 1,332
   ``u_delay_c``                  2,689   59,931       205, 807        20 to 817       686 to 962
   ``u_delay_b``                  2,695   59,636       289, 266        31 to 825       112 to 376
   ``u_canceller``, neighbor a    32,559  386,418      1,312, 1,096    918 to 1,663    796 to 1,412
   ``u_canceller``, center        1,090   20,490       927, 728        390 to 1,694    467 to 1,094
   ``u_canceller``, neighbor b    32,523  383,056      1,309, 382      914 to 1,638    51 to 705
   ``u_equalizer``                20,901  253,287      1,929, 377      1,748 to 2,156  51 to 701
   ``u_adapt``                    758     12,770       457, 534        17 to 1,716     342 to 686
   ``u_lock_detect``              800     10,629       134, 514        70 to 164       418 to 595
   ``u_viterbi``                  16,715  229,641      1,952, 1,106    1,740 to 2,161  792 to 1,397
   ``u_regs``                     120     1,970        1,781, 436      1,714 to 2,184  403 to 482
   ``u_cfg_cdc``                  1,783   33,882       859, 522        27 to 1,917     361 to 750
   Reset synchronizers            46      1,201        1,346, 544      94 to 2,025     334 to 1,378
   Sync bus register              204     3,476        1,384, 687      1,137 to 1,629  2 to 1,453
   Clock tree                     1,682   31,411       1,117, 744      49 to 2,085     115 to 1,389
   =============================  ======  ===========  ==============  ==============  ==============

The west strip holds the input registers and gains in beam order a, c and b
from north to south, with the timing loop and the lock detect between gain
c and gain b. Each delay line fills its beam's SRAM channel and the part of
the west strip beside it. East of the SRAM column, neighbor a of the
canceller takes the north half of the core and neighbor b the south half,
side by side with the center path between them. The Viterbi detector lies
along the east edge in the north and the equalizer along the east edge in
the south, so both sit next to the demodulator pins. ``u_cfg_cdc`` spreads
in a band at y = 357 to 747 um from the APB pins to the units whose
settings it holds. The sync bus registers stand near mid-height above their
south pins.

The rest of this section gives the placement study of the routed layout of
commit 34dc6ce (release 1.0), which decided the floorplan's regions.

Two units lie against the data flow. The adaptation (``u_adapt``) and the
lock detect sit in the west strip beside the timing loop and ``u_cfg_cdc``,
which holds their settings and reads their status, although their data comes
from the equalizer in the south of the core and ``dm_sync`` leaves on the
east edge. The sign broadcast from the adaptation crosses the core to
neighbor a (2,860 um at +1.428 ns). The worst paths of these links in the
layout of commit 34dc6ce are given below, beside its worst paths, at the
slow corner with the platform's Liberty files and the flow's extracted wires
(``make paths``). The span is the distance from a path's start to its end.

.. table:: Links against the data flow, commit 34dc6ce, func mode, slow corner

   ======================================  ===========  ============  =====================================
   Link                                    Slack (ns)   Span (um)     Note
   ======================================  ===========  ============  =====================================
   Equalizer to adaptation                 +1.647       1,689         ``out_y`` to the error registers
   Adaptation to lock detect               +0.684       126           ``err_y`` to the error average
   Lock detect to ``dm_sync``              +1.418       2,093         2.8 ns outside budget
   Viterbi to ``dm_bits``, ``dm_valid``    +2.354       116           2.8 ns outside budget
   Delay lines to canceller                +1.081       1,387         beam a to the neighbor a tap line
   Worst setup, coefficient update         +0.202       179           sign to accumulator in neighbor a
   Worst recovery, reset tree              +0.960       428           ``clk`` reset to a beam c bank
   ======================================  ===========  ============  =====================================

None of these links binds, since each has more slack than the worst setup
path of the layout. What binds is the coefficient broadcast and update
class, at +0.202 ns of flow slack at the slow corner, with 919 of its 1,128
endpoints within 0.625 ns of failing. Its worst path runs 179 um from a sign
register of neighbor a to one of that filter's coefficient accumulators, not
along the broadcast from the adaptation. The worst recovery path (+0.960 ns,
in the reset tree) has more slack than the adaptation to lock detect link.

A fence for the adaptation and lock detect registers east of the canceller
(x = 1,690 to 1,790, y = 640 to 900) was tried on the layout of commit
aff4108 through placement and scan stitching with three placement seeds,
timed in the same way on estimated wires with ideal clocks. It raised the
equalizer link from +1.32 to +1.44 ns to +2.37 to +2.81 ns and ``dm_sync``
from +1.06 to +1.32 ns to +1.52 to +1.56 ns, but lowered the worst setup
slack from +0.39 to +0.45 ns to +0.25 to +0.43 ns, so the floorplan has no
region for them. The fence was not tried on the layout of commit 34dc6ce,
where that area lies inside neighbor b.

6.4 Spare cells
---------------

The base layers hold 111 groups of spare cells for metal-only fixes, 1,998
cells and 33,432 um2 in all, 2.0% of the cell area in the release 1.4
layout (layout inputs of 3c9439e, ``7_eco.def`` MD5 8d76f426). A group
serves the
small fixes that a read channel needs after tape-out: a gate or an
inverted select in the control, a sign or carry bit in a filter's adder
tree, a stronger driver, a multiplexer for a bypass, and a register to
retime or hold a bit. Each group holds the cells below.

.. table:: Cells of one spare group

   =====================  =====  ==========================================
   Cell                   Count  Use
   =====================  =====  ==========================================
   ``sg13g2_nand2_2``     2      gate, inverted select
   ``sg13g2_nor2_2``      2      gate
   ``sg13g2_inv_4``       2      inversion, driver
   ``sg13g2_buf_4``       1      driver, delay
   ``sg13g2_mux2_2``      1      bypass, select
   ``sg13g2_xor2_1``      1      sign, carry or parity bit
   ``sg13g2_a21oi_2``     1      and-or term
   ``sg13g2_o21ai_1``     1      or-and term
   ``sg13g2_sdfrbpq_1``   2      scan register with asynchronous reset
   ``sg13g2_tiehi``       1      constant one for a fix
   ``sg13g2_tielo``       4      tie of the spare inputs, eight to a cell
   =====================  =====  ==========================================

The groups are shared out over the units by their cell area in the release
1.2 placement, one for about 16,000 um2 and at least two a unit. The table
below gives the groups of each unit and the clock that a spare register
takes there once a fix uses it. The units on ``pclk`` were found from the
synthesized netlist by tracing every register's clock pin to its port.

.. table:: Spare groups by unit

   ============================  ======  ===================================
   Unit                          Groups  Clock of a used spare register
   ============================  ======  ===================================
   ``u_canceller.u_neighbor_a``  25      ``clk``
   ``u_canceller.u_neighbor_b``  25      ``clk``
   ``u_canceller``               2       ``clk``
   ``u_equalizer``               16      ``clk``
   ``u_viterbi``                 15      ``clk``
   ``u_delay_a``                 4       ``clk``
   ``u_delay_b``                 4       ``clk``
   ``u_delay_c``                 4       ``clk``
   ``u_timing_loop``             2       ``clk``
   ``u_adapt``                   2       ``clk``
   ``u_lock_detect``             2       ``clk``
   ``u_gain_a``                  2       ``clk``
   ``u_gain_b``                  2       ``clk``
   ``u_gain_c``                  2       ``clk``
   ``u_cfg_cdc``                 2       ``clk`` or ``pclk``, as the side
                                         that the fix changes
   ``u_regs``                    2       ``pclk``
   ============================  ======  ===================================

Within a unit the groups stand at the centres of clusters of its registers.
The ECO stage places them into free sites near those centres before the
decap cells fill the rest of the rows, with every other cell locked.

Every spare input is tied low, so that no spare cell toggles, and every
output is left open. The spare registers are scan flops of the type that
the design's registers use, and their data, scan data, scan enable, reset
and clock pins are all tied low, so they sit in reset with the clock held
low. Spare cells carry the prefix ``spare_``. The spare registers stay off
the scan chains while their clock pins are tied (section 9). The tie nets
keep three times the minimum spacing to their neighbors, because the
coupling bound (section 4.3) counts a tie net as an aggressor like any
other, and in release 1.3 they cost the accumulator paths beside them up
to 64 ps under the bound (run 18).

A metal-only fix takes the spare's inputs off its tie net, joins them and
its output to the logic on Metal2 to TopMetal1, and leaves every cell and
the base layers in place. A spare register that a fix uses takes its clock
from the nearest leaf of the tree that the table gives, and its reset from
the reset net of that clock's registers in its unit. The same fix must
stitch it into a chain of its clock: scan data from the output of a
neighbouring flop on the chain, the next flop's scan data from the spare's
output, and scan enable from a nearby buffer of the ``scan_en`` tree.
``u_cfg_cdc`` holds 220 registers on ``clk`` and 104 on ``pclk``, so its
spare registers can serve either side. Its second group stands in the east
strip among registers of both clocks. Its first group stands in the west,
about 87 um from the nearest of its registers, because that cluster's centre
falls between registers spread along the outline, so a fix there needs
longer wires.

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

The tree builder prices the trunk by the capacitance of Metal4 and Metal5.
The stages before routing raise the signals' wire capacitance at the slow
corner by their coupling share (1.23), but the clock nets, under the
trunk's double spacing and on the upper layers, keep 2.7% of their
capacitance in coupling pairs, so the tree is priced with that share
counted twice (1.03). Priced with the signals' share, the tree of release
1.2 came out three levels deeper and 0.33 ns later.

8 Power grid
============

The grid uses Metal1 rails, Metal5 horizontal straps that also cross the
SRAMs' Metal4 supply pins, and TopMetal1 vertical straps that run the full
height and are the block's supply pins. TopMetal2 belongs to the chip. Static
IR drop must stay within 3% on each rail. The block is designed to 2%, and
the chip keeps the remaining 1% for its own TopMetal2 grid.

8.1 Decoupling
--------------

The slow corner times the cells at 1.08 V, 10% below the nominal 1.20 V.
Static IR drop may take 3% of it (the block 2% and the chip 1%), and the
chip's supply is taken to hold 1.20 V within 2% at the block's feeds, which
leaves 5% (60 mV) for the droop within a cycle. The droop is held at the
slow corner, because that is where a lower supply costs timing.

Every gap of four sites or more in the rows holds one of the kit's decap
cells, placed before the last routing pass of the ECO stage, and narrower
gaps hold filler cells. Idle logic, the SRAMs and the wires of nets that
rest at 1 add their own capacitance between the rails. Each cell type is
measured on the kit's transistor netlist with the slow models at 125 C: the
cell settles with its inputs tied to the rails, the supply then steps by
10 mV, and the charge that the step draws gives the capacitance. Logic cells
are read in up to eight input states (every state of up to three free
inputs), with resets released and scan off, and weighted by their count in
the routed netlist. The SRAM's periphery is read with its bit cell array
left out, and one column of the array at rest (bit lines at VDD, word lines
low) is counted for each of its 128 columns. A wire that rests at 1 holds
its extracted capacitance to VDD through its driver, and the wires count as
they stand at the start of the simulated cycles. The table gives what the
release 1.4 layout holds (run 18, ``make droop``).

.. table:: Capacitance between VDD and VSS at the slow corner, release 1.4 layout

   =========================  =======  ============  ==========
   Part                       Cells    C each (fF)   Total (nF)
   =========================  =======  ============  ==========
   ``sg13g2_decap_8``         48,869   33.82         1.653
   ``sg13g2_decap_4``         15,864   17.09         0.271
   Logic cells at rest        124,269  6.84 (mean)   0.850
   SRAMs at rest              6        53,259        0.320
   Wires resting at 1                                0.421
   Total                                             3.515
   =========================  =======  ============  ==========

The current comes from the timed workload of the integration notes
(Itabirite-RDC Integration Notes, section 6.3). The routed netlist runs the
sign-off workload from reset with the slow corner's delays, written from
the flow's slow extraction, and dumps 160 cycles from the middle of its
timed stretch. The droop reads the 24 cycles about the heaviest of them.
Each transition draws its driver's internal energy from the slow Liberty
view, read at a 0.15 ns input slew and the net's load, and a rising
transition also charges the net's wire and pin capacitance to 1.08 V. The
charge flows evenly over the output transition time of the view. An input
pin draws the energy of the tables whose condition holds at its edge, or
of its table without a condition where none holds, and an SRAM access draws
its energy over 1 ns from its clock edge. The charge is summed in bins of
50 ps on a grid of 8 by 6 tiles of 276.5 by 247.0 um. OpenSTA, reading the
same dumped cycles, gives the cells 13.1% more than this model at the slow
corner. It charges a table without a condition on every transition, where
the model charges it only where no other table holds (integration notes,
section 6.4).

The glitches that the delays bring raise the block's power over the
zero-delay simulation of the same stretch by 48.2% at the slow corner,
48.1% at the typical and 49.3% at the fast corner (release 1.4 layout,
run 18). Sign-off's power check reads the
zero-delay activity, so its figure is low for the workload by that much.
The timing views and the integration notes carry the timed figures. The
table gives the slow corner's timed current on the same layout.

.. table:: Supply current at the slow corner, timed workload, release 1.4 layout

   =============================================  ==============
   Figure                                         Value
   =============================================  ==============
   Mean current, 1,280 cycles, OpenSTA            188.9 mA
   Mean current, 160 dumped cycles, model         174.8 mA
   Mean charge of a dumped cycle, model           1,092 pC
   Charge of the heaviest dumped cycle, model     1,263 pC
   Highest 50 ps bin, whole block, model          863 mA
   Highest 50 ps bin, one tile, model             85.7 mA
   =============================================  ==============

The droop is solved in ngspice on the tiles. Each tile holds its own
capacitance between the rails, draws its binned current and reaches the
feed points through a loop resistance, its VDD and VSS paths in series. A
tile's resistance is its current-weighted mean static drop over its own
current, from sign-off's IR runs with each instance's TopMetal2 feeds
(Itabirite-RDC Integration Notes, section 6.2), scaled by 1.40 from 25 C to
125 C. With the lower instance's feeds the tiles read from 158 mOhm up, and
all tiles in parallel 8.2 mOhm. A tile that draws little current of its own
reads high, because its drop comes mostly from its neighbors (up to 45 Ohm
in the column of tiles at x = 415 um, which holds mostly SRAMs and decap
cells), so the method errs high there. A tile's time constant is about
25 ps, so the grid follows the current within the cycle, and the
capacitance mainly smooths the clock edge. The chip's side
is an ideal supply at the feed points, and then the chip impedance of the
integration notes (section 6.5).

The table gives the droop on the release 1.4 layout with the current above
(run 18, ``make droop`` in the release build).

.. table:: Droop at the slow corner, release 1.4 layout

   ========  =========================  ==========  =============  =====
   Feeds     Chip side                  Droop (mV)  Tile (um)      Limit
   ========  =========================  ==========  =============  =====
   Lower     Ideal at the feed points   26.4        (691, 370)     60
   Lower     50 mOhm with 9 pH          52.0        (691, 864)     60
   Upper     Ideal at the feed points   28.2        (691, 370)     60
   Upper     50 mOhm with 9 pH          52.8        (691, 370)     60
   ========  =========================  ==========  =============  =====

Tiles are named by their centres. The worst tiles, in the column at
x = 691 um, hold SRAMs, whose accesses the model draws within 1 ns and
which switch about 60 pC in the heaviest cycle. Every
droop includes the block's static drop under the workload's mean current,
which the static limit counts as well, so the figures err high. ``make
droop`` runs the analysis on a layout and fails over 60 mV, and ``make
droop-fault`` must see it fail with the capacitance removed, with the
current scaled to 1.25 times the limit, and with the current file cut short.

9 Test
======

All flops are scan flops, the spare registers of section 6.4 included. Chains
0 to 15 are in the ``clk`` domain and 16 to 17 in the ``pclk`` domain. They
are stitched by location after the first global placement, start at the south
``scan_in`` pins, end at the north ``scan_out`` pins through a lock-up latch,
and never end on a synchronizer's first stage. The lock-up latch holds the
last bit for half a shift cycle, so that a stacked neighbor whose shift clock
arrives up to 0.6 ns late still captures the right bit. The SRAMs are not
scanned, and their inputs are observed through the capture registers.

A spare register is on no chain while its clock pin is driven by a tie low
cell. The scan check exempts only those. A spare register whose clock pin
is on any other net must be a scan flop on a chain, or the check fails
(``make check-scan``). A copy of the routed netlist in which a spare
register of ``u_adapt`` retimes a register's output on that register's
clock leaf, with its scan pins still tied, must fail the check on that
spare (``make check-scan-spare-fault``).

9.1 Scan enable
---------------

``scan_en`` reaches the test enable of every chained scan flop and clock gate,
7,678 pins, through a buffer tree built from the placed pins. The spare
registers' test enables are tied low until a fix uses them. The pins are
halved along the longer side of their box until a group holds at most 8 (4
above the lowest level), and each group gets a buffer at its centre. The port
buffer at the south pin drives the top of the tree and, on a branch of its
own, the buffer of ``scan_en_out``, so the feed-through to a stacked neighbor
passes no part of the tree. The layout times ``scan_en`` from the mean
register arrival at the functional period, which keeps the tree within reach
of the falling-edge flops half a period after the edge.

``scan_en`` changes at a rising shift edge of ``clk``. Times here count from
the mean ``clk`` arrival at the registers, the reference of every port
budget, with the shift period T = 40 ns and 1.2 ns of setup uncertainty.
Each instance takes ``scan_en`` within a window [Amin, Amax] and passes it to
``scan_en_out`` with a pin-to-pin delay between Dmin and Dmax.

.. table:: Scan enable budget of an instance

   ========================================  ========  ================================================
   Item                                      Value     Reason
   ========================================  ========  ================================================
   Amin                                      0 ns      no change before the edge reaches the registers
   Amax                                      10 ns     a quarter of T, as for the scan ports
   Share to every SE pin                     8.8 ns    T/2 - 1.2 ns - Amax, since the earliest capture
                                                       is a falling-edge flop of chain 0 at T/2
   Dmin                                      0.6 ns    the skew between stacked instances
   Dmax                                      3.0 ns    feed-through with its hold padding and margin
   ========================================  ========  ================================================

In a stacked pair the chip launches ``scan_en`` into the lower instance
within [A0min, A0max]. The upper instance, whose clock may be 0.6 ns early or
late, sees it within [A0min + Dmin - 0.6, A0max + Dmax + 0.6] of its own mean
arrival. One budget serves both instances when the three conditions below
hold.

* A0min >= Amin, for the lower instance.
* A0min >= Amin - Dmin + 0.6 and A0max <= Amax - Dmax - 0.6, for the upper
  instance.

With Dmin >= 0.6 ns the first condition implies the second, so the chip's
launch window is [Amin, Amax - Dmax - 0.6] = [0, 6.4 ns]. A smaller Dmin would
raise the chip's earliest launch by 0.6 ns less Dmin. The windows at each pin
are as follows, in ns after the mean arrival of the instance named.

.. table:: Scan enable windows of a stacked pair

   ==============================================  ========  ========
   Pin                                             Earliest  Latest
   ==============================================  ========  ========
   Lower ``scan_en``, chip launch                  0.0       6.4
   Lower ``scan_en_out``                           0.6       9.4
   Upper ``scan_en``, upper clock 0.6 ns early     1.2       10.0
   Upper ``scan_en``, upper clock 0.6 ns late      0.0       8.8
   Budget of each instance                         0.0       10.0
   ==============================================  ========  ========

The shift constraints time ``scan_en`` on ``clk`` with this window and hold
``scan_en_out`` to [Dmin, Dmax] by output delays. Chains 16 and 17 and the
``pclk`` clock gates take ``scan_en`` as a crossing from ``clk``, bounded to
T/2 from the ``clk`` edge. ``test_mode`` is a static mode pin. It is set with
the clocks stopped, reaches the four reset bypasses and ``test_mode_out``
through a small tree of its own, and sign-off holds it at 1 in shift.

10 Operating range
==================

The figures of this section were measured on the reference model, which the
RTL matches bit for bit, in run 07 (commit 90a6db5), and the cold-start range
in run 19 (commit df968b8). The channel is the three-track channel of the test
vectors, with PR(1,2,2,2,1) beams of 64 LSB peak, the extra center response
(-0.05, 1, 0.12, -0.04), delays of 12, 24 and 0 samples on c, a and b, and
Gaussian noise on every sample of every beam, 1 LSB rms unless stated. Its
bits come in runs of 2 to 8 bits, drawn with the weights 0.33, 0.25, 0.17,
0.11, 0.07, 0.04 and 0.03 from the shortest run to the longest, with at most
six 2T runs in a row. The crosstalk X of a neighbor is the main tap of its
response into the center beam, (0.15X, X, 0.15X) for a and (0.15X, X, 0.08X)
for b, so it is the neighbor's amplitude in the center beam relative to its
own. N is 21, ``fe_valid`` is high in every cycle, and every register keeps
its default except the delays, ``CTRL`` (adaptation and loop enabled) and the
canceller coefficients of a programmed start.

Each point was run with the channel seeds 40, 41 and 42 for 20,000 cycles, and
the cold start from 10 to 15% also with the 64 seeds 40 to 103. Bit errors are
counted over pairs 10,000 to 19,999, which is 20,000 bits per seed and 60,000
per point of three seeds, at the bit alignment with the fewest errors within 8
bits of the nominal latency. A point without errors therefore has a bit error
rate below 5e-5, and lower rates were not measured. Lock is ``dm_sync``
(section 3.11). The lock time is the cycle, counted from S_0, after which
``dm_sync`` stays set to the end of the run, and a point where some seeds
never reach that state gives the number of seeds that did. The four start
conditions are listed below.

.. table:: Start conditions

   ========  ==================================================  ================================
   Start     Canceller coefficients at S_0                       ``STEP``
   ========  ==================================================  ================================
   Cold      Reset values                                        0x88
   Warm      The channel's own crosstalk taps, 2048 times the    0x88
             response, on the three middle taps
   Preset    The warm values for X = 15%, whatever the channel   0x88
   Staged    Reset values                                        0xF8 until cycle 8,000, then 0x88
   ========  ==================================================  ================================

10.1 Crosstalk
--------------

In this sweep the samples are taken at whole bit periods. The timing loop
runs, but its frequency word does not steer the sampling, which section 10.3
covers. The table gives the bit error rate and the lock time in cycles
(least and largest of the three seeds) for each start.

.. table:: Crosstalk per neighbor against start

   ===  ======  =========  ======  =====  ======  =======  ======  ===========
   X    Cold               Warm           Preset           Staged
   ---  -----------------  -------------  ---------------  -------------------
   (%)  BER     Lock       BER     Lock   BER     Lock     BER     Lock
   ===  ======  =========  ======  =====  ======  =======  ======  ===========
   0    < 5e-5  47-56      < 5e-5  47-56  1.4e-1  1 of 3   < 5e-5  47-56
   2    < 5e-5  47-56      < 5e-5  47-55  < 5e-5  699-960  < 5e-5  47-56
   4    < 5e-5  47-56      < 5e-5  47-56  < 5e-5  314-640  < 5e-5  47-56
   6    < 5e-5  47-108     < 5e-5  47-56  < 5e-5  224-369  < 5e-5  47-171
   8    < 5e-5  206-286    < 5e-5  47-56  < 5e-5  46-132   < 5e-5  239-328
   10   < 5e-5  315-523    < 5e-5  47-56  < 5e-5  47-53    < 5e-5  444-552
   12   < 5e-5  453-756    < 5e-5  47-56  < 5e-5  47-53    < 5e-5  592-725
   14   < 5e-5  871-1,158  < 5e-5  47-56  < 5e-5  47-54    < 5e-5  763-1,026
   15   1.4e-1  1 of 3     < 5e-5  47-54  < 5e-5  47-54    < 5e-5  1,106-1,268
   16   2.2e-1  0 of 3     < 5e-5  47-56  < 5e-5  47-56    < 5e-5  1,213-1,420
   18   2.1e-1  0 of 3     < 5e-5  47-54  < 5e-5  47-56    < 5e-5  1,572-1,706
   20   2.1e-1  0 of 3     < 5e-5  47-56  < 5e-5  47-70    < 5e-5  2,196-2,376
   22   2.1e-1  0 of 3     < 5e-5  47-56  < 5e-5  122-182  < 5e-5  2,766-3,043
   24   2.3e-1  0 of 3     < 5e-5  47-54  < 5e-5  289-389  < 5e-5  3,429-4,087
   26   2.4e-1  0 of 3     < 5e-5  47-54  < 5e-5  392-554  < 5e-5  4,313-4,810
   28   2.4e-1  0 of 3     < 5e-5  47-56  < 5e-5  712-866  < 5e-5  5,113-6,507
   30   2.4e-1  0 of 3     < 5e-5  47-54  2.4e-1  0 of 3   < 5e-5  6,306-7,864
   ===  ======  =========  ======  =====  ======  =======  ======  ===========

Over the 64 seeds 40 to 103 (run 19), every cold start converged up to 12%,
with lock from 276 to 1,152 cycles between 10 and 12%. Above it 58 of 64
seeds converged at 13% (91%), 48 of 64 at 14% (75%) and 12 of 64 at 15%
(19%). The cold-start range is therefore 0 to 12%. The cold columns of the
table above come from seeds 40 to 42 alone, all of which converged at 14%.

A cold start that fails keeps ``dm_sync`` low over the measured pairs and ends
with ``ERR_AVG`` at 2,643 to 5,163 and the equalizer main tap at 661 to 843,
against about 950 where it converges (runs 07 and 19). The preset coefficients
behave like a cold start with the difference between the programmed and the
actual crosstalk. They converge while that difference is 13% or less and fail
at 15%, as a cold start does. Wherever adaptation converges, every coefficient
is within 32 LSB of its value at the end of the run from cycle 7,400 to 9,800
on, or 11,600 to 14,500 after a staged start. A warm start settles no sooner
than a cold one, since the equalizer must still learn the extra center
response.

The step codes change the cold-start limit only a little. The table gives the
bit error rate and lock time from a cold start with other ``STEP`` values.

.. table:: Cold start against step codes

   ========  ========  ===========  ========  ======
   ``STEP``  X = 16%                X = 20%
   --------  ---------------------  ----------------
   Value     BER       Lock         BER       Lock
   ========  ========  ===========  ========  ======
   0x88      2.2e-1    0 of 3       2.1e-1    0 of 3
   0x78      1.8e-1    0 of 3       1.9e-1    0 of 3
   0x87      < 5e-5    609-970      2.5e-1    0 of 3
   0x97      < 5e-5    501-772      3.4e-1    0 of 3
   0x98      < 5e-5    1,664-2,168  3.2e-1    0 of 3
   0xA8      < 5e-5    1,106-1,426  2.4e-1    0 of 3
   ========  ========  ===========  ========  ======

10.2 Noise
----------

The noise sweep runs at X = 10% with whole-bit sampling. The signal-to-noise
ratio is the power of the center track's own signal, without crosstalk, over
the noise power of one sample. The ``dm_sync`` share is the share of
``dm_valid`` cycles with ``dm_sync`` set over pairs 10,000 to 19,999, and
``ERR_AVG`` is its value at the end of the run, both for the warm start and
averaged over the seeds.

.. table:: Noise

   =====  =====  ========  ========  =============  ===========
   Noise  SNR    Cold      Warm      ``dm_sync``    ``ERR_AVG``
   (LSB)  (dB)   BER       BER       share          at end
   =====  =====  ========  ========  =============  ===========
   1      31.4   < 5e-5    < 5e-5    1.000          240
   2      25.4   < 5e-5    < 5e-5    1.000          411
   3      21.9   < 5e-5    < 5e-5    0.999          573
   4      19.4   < 5e-5    < 5e-5    0.916          722
   5      17.4   8.8e-2    9.3e-4    0.461          1,162
   6      15.8   2.6e-1    1.9e-1    0.016          3,168
   8      13.3   2.6e-1    2.6e-1    0.000          4,132
   =====  =====  ========  ========  =============  ===========

``ERR_AVG`` follows the noise and reaches the default ``ERR_THR`` of 1,024 at
times before any bit is wrong, so at 19.4 dB ``dm_sync`` drops in 8% of the
cycles while the bits are still correct. At 17.4 dB a cold start misconverges
as in section 10.1.

10.3 Timing recovery
--------------------

The timing loop was run closed, as in the timing cases of the test vectors.
The samples are interpolated from the continuous track signal at instants
that the model's own ``fe_freq`` steers, and one ``fe_freq`` LSB moves the
sample rate by 2^-14, so a frequency offset f needs ``fe_freq`` about
16,384 f above ``FREQ_NOM``. X is 10% unless stated, and ``LOOP`` keeps its
default of 0x90.

The phase detector works on the center beam ahead of the canceller (section
3.10), so the neighbors' signal reaches it uncancelled. The table gives the
mean of ``pd`` per valid pair at a fixed sampling phase, with ``LOOP_EN`` at 0,
over 4,000 cycles of seed 40. Its standard deviation is 28 to 35 at every
point. The slope is fitted from -0.1 to +0.3 bit, around the lock point.

.. table:: Phase detector output against sampling phase

   ===========  ======  ======  ======  ======
   Phase (bit)  X = 0%  10%     20%     30%
   ===========  ======  ======  ======  ======
   -0.5         +11.8   +3.7    +0.3    +0.2
   -0.4         +0.2    +0.6    +0.1    -0.1
   -0.3         -11.5   -2.5    +0.1    +0.1
   -0.2         -7.7    -5.0    -0.0    +0.5
   -0.1         -4.4    -4.6    -0.1    +0.5
   0.0          -2.5    -3.0    +0.0    +0.4
   +0.1         -0.4    -0.1    +0.0    +0.2
   +0.2         +1.6    +2.8    +0.5    +0.3
   +0.3         +4.2    +4.8    +0.3    +0.3
   +0.4         +7.9    +5.6    +0.5    -0.7
   +0.5         +11.8   +3.6    +0.6    +0.3
   Slope        +21.2   +24.8   +1.1    -0.3
   ===========  ======  ======  ======  ======

Where the loop holds, it locks with the sampling instant 0.097 to 0.117 bit
after the bit center (0.107 on average), with 0.021 bit rms jitter, and the
256-pair average of the phase wanders within 0.06 bit of its mean. The
equalizer takes up the offset. With the loop closed the crosstalk limit falls
to that of the detector. The table gives a warm start with a frequency offset
of +300 ppm from S_0. Slips are whole bits of phase drift over pairs 9,000 to
19,999, summed over the seeds.

.. table:: Crosstalk with the timing loop closed, warm start, +300 ppm

   =====  ========  =============  =============  ===========  =====
   X (%)  BER       Lock           ``dm_sync``    Phase rms    Slips
                                   share          (bit)
   =====  ========  =============  =============  ===========  =====
   10     < 5e-5    47-56          1.000          0.021        0
   12     < 5e-5    47-56          1.000          0.028        0
   14     < 5e-5    47-9,366       1.000          0.036        0
   16     1.7e-4    47-15,529      0.952          0.064        0
   18     7.5e-2    2 of 3         0.500          0.288        19
   20     3.6e-2    18,216-19,821  0.581          0.243        14
   25     9.2e-2    1 of 3         0.368          0.293        12
   30     2.0e-1    1 of 3         0.133          0.272        13
   =====  ========  =============  =============  ===========  =====

The next table gives a constant frequency offset present from S_0. The loop's
own figures are the same for both starts, because it works ahead of the
canceller. ``fe_freq`` is the mean over the last 5,000 cycles, less
``FREQ_NOM``, and the drift is the largest excursion of the sampling phase
from its start before pair 10,000, in the worst seed.

.. table:: Frequency offset

   ======  ======  =======  ======  =============  ===========  =====  =====
   Offset  Cold             Warm                   ``fe_freq``  Drift  Slips
   ------  ---------------  ---------------------  -----------  -----  -----
   (ppm)   BER     Lock     BER     Lock           offset       (bit)
   ======  ======  =======  ======  =============  ===========  =====  =====
   -2,000  2.2e-1  0 of 3   2.0e-1  0 of 3         -30.5        35.2   31
   -1,500  2.0e-1  0 of 3   1.9e-1  0 of 3         -24.2        15.2   0
   -1,000  1.9e-1  0 of 3   1.2e-1  1 of 3         -15.6        4.2    0
   -600    < 5e-5  324-469  < 5e-5  47-56          -10.2        0.2    0
   -300    < 5e-5  349-525  < 5e-5  47-56          -5.4         0.2    0
   0       < 5e-5  397-562  < 5e-5  47-56          -0.4         0.2    0
   +100    < 5e-5  391-564  < 5e-5  47-54          +1.2         0.2    0
   +300    < 5e-5  545-700  < 5e-5  47-56          +4.5         0.3    0
   +600    1.3e-1  1 of 3   < 5e-5  47-1,941       +9.7         1.3    0
   +1,000  1.4e-1  1 of 3   < 5e-5  1,320-4,064    +16.7        5.4    0
   +1,500  2.4e-1  0 of 3   < 5e-5  10,728-13,983  +24.1        18.5   0
   +2,000  2.3e-1  0 of 3   2.5e-1  0 of 3         +27.1        39.5   35
   +3,000  2.1e-1  0 of 3   2.4e-1  0 of 3         +19.1        53.2   125
   ======  ======  =======  ======  =============  ===========  =====  =====

From +600 and from -1,000 ppm on, the loop pulls in slowly and the phase
drifts by a bit or more before the loop holds the frequency. Adaptation runs
through the drift, and a cold start then misconverges as in section 10.1. A
warm start converges up to +1,500 ppm, but at -1,000 ppm it fails in 2 seeds
of 3 (``ERR_AVG`` 3,078 and 3,545 at the end), so the range is lopsided. At
2,000 ppm the loop no longer holds the frequency and slips throughout.

The last table gives a phase step of the sampling instant at pair 10,000,
after lock, which is the same for both starts except for the bit errors.
Recovery is the number of pairs from the step until the 256-pair average of
the phase first comes back within 0.05 bit of its value before the step.
``dm_sync`` low counts the ``dm_valid`` cycles without ``dm_sync`` after the
step in the worst seed. The bit errors are those of pairs 10,000 to 19,999,
cold and warm.

.. table:: Phase step after lock

   ===========  ===========  =============  ==============  =====
   Step (bit)   Recovery     ``dm_sync``    Bit errors      Slips
                (pairs)      low (cycles)   cold, warm
   ===========  ===========  =============  ==============  =====
   -0.4         484-600      97             0, 0            0
   -0.3         406-503      0              0, 0            0
   -0.2         361-484      0              0, 0            0
   +0.1         283-380      0              0, 0            0
   +0.2         394-445      0              0, 0            0
   +0.3         474-499      292            2, 4            0
   +0.4         604-713      5,018          2,643, 2,614    0
   +0.5         650-765      263            21, 21          3
   ===========  ===========  =============  ==============  =====

Because the loop locks 0.107 bit late, a step of +0.4 bit puts the sampling
instant half a bit from the bit center, where the tentative decisions fail,
while a step of -0.4 bit leaves it 0.29 bit early. Adaptation runs on through
the 600 or so pairs of recovery, the equalizer is pulled away, and
``dm_sync`` stays low for about 5,000 cycles. After a step of +0.5 bit the
loop locks on the next bit in every seed, so one bit is lost.

10.4 Range
----------

The table gives the range over which no bit error was seen in run 07, and
for the cold start in any of the 64 seeds of run 19, with the conditions of
the sections above.

.. table:: Operating range

   ===========================================  ==========================  ===========================================
   Parameter                                    Range                       Condition
   ===========================================  ==========================  ===========================================
   Crosstalk per neighbor, cold start           0 to 12%                    Whole-bit sampling, all 64 seeds from 10
                                                                            to 12%; 91% converge at 13%, 75% at 14%
   Crosstalk per neighbor, warm start           0 to 30%                    Whole-bit sampling
   Crosstalk per neighbor, preset for 15%       2 to 28%                    Whole-bit sampling
   Crosstalk per neighbor, staged start         0 to 30%                    Whole-bit sampling
   Crosstalk per neighbor, timing loop closed   0 to 14%                    Warm start, +300 ppm
   Signal-to-noise ratio                        19.4 dB and above           X = 10%, ``dm_sync`` steady from 21.9 dB
   Frequency offset, cold start                 -600 to +300 ppm            X = 10%
   Frequency offset, warm start                 -600 to +1,500 ppm          X = 10%, lock within 14,000 cycles
   Phase step after lock, ``dm_sync`` kept      -0.3 to +0.2 bit            X = 10%
   Phase step after lock, no bit errors         -0.4 to +0.2 bit            X = 10%
   Lock time, cold start                        47 to 1,152 cycles          X up to 12%
   Lock time, staged start                      47 to 7,864 cycles          X up to 30%
   Coefficients within 32 LSB of final          7,400 to 9,800 cycles       Cold and warm starts that converge
   ===========================================  ==========================  ===========================================

10.5 Known weaknesses
---------------------

The items below fall short of what the canceller's 30% range and the timing
loop's purpose would need. The RTL is frozen, so they stay as listed, with
the workarounds that run 07 measured.

1. Cold-start adaptation converges in every seed only up to 12% crosstalk per
   neighbor. Above it a share of seeds misconverges with ``dm_sync`` low: 6 of
   64 at 13%, 16 of 64 at 14% and 52 of 64 at 15% (run 19), and every seed
   from 16% (run 07). With step codes 0x87, 0x97, 0x98 and 0xA8 the three
   seeds of run 07 converge at 16% but not at 20%. A warm start with
   coefficients within 13% of the channel's crosstalk, or the staged start,
   which holds the equalizer at step code 15 for the first 8,000 cycles,
   converges up to 30%. The staged start needs a ``STEP`` write during
   traffic, which was run on the model alone.
2. The phase detector sees the uncancelled crosstalk, and its slope falls to
   nothing at 20%. With the timing loop closed the block holds timing only up
   to 14% crosstalk (16% gives a bit error rate of 1.7e-4, and 18% slips),
   even from a warm start. Above that the loop must stay off (``LOOP_EN``
   at 0), and the front end must hold the sample clock on the channel rate
   by other means. Moving the detector behind the canceller would bring back
   the delay-dependent loop latency of design review finding R3.
3. The loop pulls in slowly, and adaptation runs during the pull-in. A cold
   start acquires only offsets from -600 to +300 ppm, and a warm start from
   -600 to +1,500 ppm.
4. A phase step of +0.3 bit or more drops ``dm_sync``. A step of +0.4 bit
   upsets adaptation for about 5,000 cycles, with a bit error rate of 4.4e-2
   over the 10,000 pairs that follow, and +0.5 bit slips one bit.
5. With the default ``ERR_THR``, ``dm_sync`` drops below about 22 dB
   signal-to-noise ratio while the bits are still correct. Other thresholds
   were not measured.

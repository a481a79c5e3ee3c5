..
   ===========================================================================
   verification.rst  Test plan of the read channel testbench
   ===========================================================================

==================================
Itabirite-RDC Verification
==================================

1 Testbench
===========

The self-checking testbench ``itabirite_rdc_tb`` (``tb/itabirite_rdc_tb.sv``)
holds the design once, as ``dut``, with its default parameters, and drives
only its ports. It was written from the specification and the interface
document. It uses no DPI, writes no file and reads only the vectors in
``tests/cases`` with ``$readmemh``. Every run selects its tests and vector
cases with ``+test=NAME,NAME``, which run in that order, ends with
``BENCH PASS`` on success, and prints ``BENCH FAIL``
and raises ``$error`` on any failed check. A watchdog of 2.5 ms of simulated
time (``+watchdog_us``) ends a run that hangs.

The clocks are generated in the testbench. ``clk`` runs at ``+period_ns``
(6.25 ns unless a run gives its own). ``pclk`` runs at 20.014 ns with a 3.3 ns
offset, so its phase against ``clk`` drifts through every value during a run.
``+pclk_ns`` and ``+pclk_offset_ns`` set another period and offset. At 20 ns
with a 2.5 ns offset and a 40 MHz ``clk``, a rising ``pclk`` edge falls on a
rising ``clk`` edge every 100 ns.
Inputs of the ``clk`` domain change at the falling edge of ``clk`` and APB
signals at the falling edge of ``pclk``. APB responses are sampled at the
rising edge that ends the cycle. The minimum reset of section 4.1 of the
specification is applied as 4 periods of the slower clock plus 0.1 ns.

At power-up both resets are asserted 0.5 ns after time 0, before the first
clock edge, with ``test_mode`` high for that instant. The test-mode bypass of
the reset synchronizers then gives every flop a falling reset edge whatever
its start state, as the level-sensitive reset of silicon would, and a random
start cannot leave a gated register unset in an event-driven simulator.

2 Runs
======

The bench has the twelve runs below, listed in ``design.json``. Each vector
case follows the procedure of section 4, and the other tests need no
vectors. Covers names the findings of the design review and the sections of
the specification, and the times are CPU seconds in Verilator on the RTL at
commit 0e262a1, three runs at a time.

.. table:: Runs

   ===================================================================================  ===============================================  ==================  =====
   Plusargs                                                                             Checks                                           Covers              s
   ===================================================================================  ===============================================  ==================  =====
   ``+test=workload``                                                                   Vector case, sustained valid pairs, adaptation   R1, R2, throughput  1.4
                                                                                        and loop on; prints ``FIGURE channel_mbps``
   ``+test=lead_b``                                                                     Vector case, neighbor b leads, 10% valid gaps    beam order          0.8
   ``+test=delay_limits,delay_zero,delay_short_1,delay_short_2,delay_short_3``          Vector cases, delay 4,096 on a with 2,048 on c,  R5, R6, R4, 3.3     1.5
                                                                                        then every delay 0 and step code 15, then
                                                                                        delays 1 to 9 on each beam
   ``+test=cold_start_defect,coef_limits,coef_limits_mirror``                           Vector cases, adaptation from reset defaults,    R2, 3.7             1.2
                                                                                        defect and recovery, then every canceller
                                                                                        accumulator at both limits
   ``+test=write_gate,blank_track``                                                     Vector cases, write gate with delay 4,096 on b,  R7, S4, R5, S1      1.6
                                                                                        and the bench's own hold checks (section 4),
                                                                                        then a blank stretch with adaptation on
   ``+test=timing_d0,timing_d4096``                                                     Vector cases, phase step and frequency offset    R3, S4, R5          1.4
                                                                                        at D_c = 0 and 4,096
   ``+test=registers,latency``                                                          Register map, resets of one domain, test         5.1, 5.3            1.6
                                                                                        feed-through, servo bus register, then
                                                                                        back-to-back accesses (section 5.6)
   ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``                           Each reset alone and both together at minimum    R6, 4.1             0.6
                                                                                        length in mid-traffic, first access after each,
                                                                                        from a random start
   ``+test=cdc_reset_sweep``                                                            ``presetn``, ``rst_n`` and both at 36 points     R8, 4.1             1.3
                                                                                        of a sample-domain write, ``presetn`` at 30
                                                                                        points of a read
   ``+test=clk_stop,clk_stop_presetn``                                                  ``clk`` stopped during reads and writes and as   R9, S6, 5.2, 5.3    1.0
                                                                                        an access ends, ``presetn`` with ``clk``
                                                                                        stopped, then ``clk`` stopped at 58 points
                                                                                        around a request and ``presetn``, and a
                                                                                        reset with ``pclk`` stopped
   ``+test=latency,cdc_reset_sweep +period_ns=25``                                      Back-to-back accesses and the sweep above with   S5, 5.3             1.9
                                                                                        ``clk`` at 40 MHz, slower than ``pclk``
   ``+test=latency +period_ns=25 +pclk_ns=20 +pclk_offset_ns=2.5``                      Back-to-back accesses at 40 MHz with             S5, 5.3             1.1
                                                                                        coinciding edges, the bound of 5.3 exact
   ===================================================================================  ===============================================  ==================  =====

All runs together take about 15.4 s of CPU time. The cases hold 136,000
stimulus cycles.

3 Checks in every run
=====================

The checks below run all the time, alongside the test. Each prints its first
failures and counts toward the verdict.

.. table:: Port checks

   ===========================================  ===================================================
   Check                                        Rule
   ===========================================  ===================================================
   ``dm_valid`` during ``rst_n``                Low at every ``clk`` edge while ``rst_n`` is low, and
                                                50 ps after ``rst_n`` falls
   ``sync_out``                                 ``sync_in`` of the previous edge, at every edge and
                                                through ``rst_n``
   Unknown outputs                              After the first reset: ``dm_valid``, ``dm_sync``,
                                                ``fe_freq``, ``sync_out``, ``pready``, ``pslverr``
                                                and the feed-throughs never unknown, ``dm_bits``
                                                known with ``dm_valid``, ``prdata`` known on a read
   Feed-throughs                                ``scan_en_out`` and ``test_mode_out`` equal their
                                                inputs
   Transfers in reset                           No transfer completes while ``presetn`` is low
   ===========================================  ===================================================

The unknown-value check acts only in the four-state simulator, since
Verilator has two states.

4 Vector cases
==============

The reference model writes the vectors (``tests/cases/README.rst``). For
each case the bench first checks that the design has the canceller tap count
of the vectors, by writing the last coefficient of neighbor a and the one past
it. It then follows this procedure:

1. Both resets for 16 ``pclk`` cycles with every input idle, then 8 cycles.
2. Every write of ``NAME.cfg.hex``, each ending with ``pready`` and no
   ``pslverr``.
3. 40 idle ``clk`` cycles.
4. Line i of ``NAME.in.hex`` sampled at edge S_0 + i, then idle inputs.
5. At every ``clk`` cycle with ``dm_valid``, ``dm_sync`` and ``dm_bits`` equal
   to the next word of ``NAME.out.hex``. After edge S_0 + i, ``fe_freq`` equal to
   line i of ``NAME.freq.hex``, for every stimulus line and 24 more. Every word
   of ``NAME.out.hex`` must be seen.
6. After 64 idle cycles, every coefficient read over APB equal to
   ``NAME.coef.hex``.

A mismatch is reported with the case, the edge counted from S_0 and the
expected and received values. The first three of each kind are printed, and
the totals close the case. The workload run also prints the throughput from
the first to the last ``dm_valid``, as two bits per cycle at the measured
share of cycles with ``dm_valid``, and the times of that stretch, which
sign-off takes as the window for power.

Where the stimulus raises the write gate (``sync_in[23]``), the bench adds two
checks that follow from section 3.8 of the specification rather than from the
model. ``fe_freq`` must not change from 6 edges after the first line with the
gate to 2 edges after the gate falls. ``SSTAT`` read during the gate shows
``WRITE_GATE`` and ``ADAPT_HOLD``, and five coefficients read 20 lines after
the gate rises equal those read shortly before the hold of
``floor(D_max / 2) + 48`` valid pairs ends.

Two groups of cases aim at logic that the channel cases leave idle. The
``delay_short`` cases give every beam delays from 1 to 9, odd and even, which
the delay line serves from its staging registers rather than from the SRAMs.
The ``coef_limits`` cases write every canceller coefficient at a limit and
feed constant neighbors of +1 and -1 with the center near full scale, so the
error keeps one sign and each accumulator saturates at every update. The
center then changes sign, and the stimulus ends with every accumulator 766
LSB inside the limit that it last saturated at. A saturation value wrong in
any of bits 1 to 19 therefore reads back as a different coefficient.

5 Reset and handshake tests
===========================

5.1 Registers
-------------

The ``registers`` test reads every register after reset, including every
coefficient of 32 canceller indexes and 16 equalizer indexes, and finds the
canceller tap count from the indexes that keep a written value. It writes
ones and two patterns to each setting and checks the field widths and the
clamp of ``DELAY_x`` at 4,096, writes every setting with a distinct value to
find crosstalk, and checks that byte offsets 1 to 3 reach the same word.
Unmapped addresses of both domains must read 0 without error and leave every
register unchanged. ``pclk`` registers must complete without wait states, and
sample-domain accesses within 12 cycles. ``fe_freq`` must follow ``FREQ_NOM``
while ``LOOP_EN`` is 0. ``presetn`` alone must reset ``TIMEOUT`` and keep the
settings and coefficients, and ``rst_n`` alone must do the opposite.

5.2 Resets in mid-traffic
-------------------------

The ``resets`` test compares the design with itself. A reference stimulus of
1,200 cycles with 90% valid pairs runs after a clean reset with adaptation and
the loop enabled, and its ``dm`` words, ``fe_freq`` in every cycle, status,
averages and six coefficients are recorded. Later the same stimulus is
replayed after each reset under test and must give the same record. Before
each reset the delay lines are filled with random pairs at delays up to
4,096, and valid pairs keep arriving during the reset. The steps are:

* the power-up reset at its minimum length, after which 600 valid pairs with
  every delay 0 must give 599 ``dm`` words (section 3.3);
* ``rst_n`` held for longer, with ``STATUS.CLK_RST`` read and sample-domain
  reads and writes refused at once, while ``TIMEOUT`` stays writable;
* ``rst_n`` alone at minimum length, followed by a write in the first
  ``pclk`` cycle after it ends, which must either fail or take effect, and by
  the reset values of settings, status and averages, with ``TIMEOUT`` kept;
* ``presetn`` alone at minimum length in the middle of the replay, during a
  sample-domain read, followed by a read of ``ID`` in the first cycle after it
  ends; the replay must stay equal and the settings kept;
* both resets together at minimum length, followed by the same first-cycle
  read and the reset values;
* a valid pair in the first ``clk`` cycle after ``rst_n`` ends. The number of
  pairs dropped at the release must be 0 to 3, and the rest must give the same
  output as a clean start on those pairs.

``presetn`` is released through a two-stage synchronizer, and the ``pclk``
side begins no access until its copy of the ``clk`` reset flag is current,
two edges later (specification 5.3). Every ``ID`` read set up in the cycle
in which ``presetn`` rises must therefore end in its fifth access cycle or
later, here and in the sweep of section 5.3.

The run starts Verilator from random register values. The four-state runs of
``tools/sim.mk`` start the same test from unknown and from random values.

5.3 Resets during a transfer
----------------------------

The ``cdc_reset_sweep`` test applies each reset at three points of each of the
first 12 ``pclk`` cycles of a sample-domain write of ``GAIN_A``, with the
other settings at distinct non-default values. After ``presetn`` an access
in the first cycle must complete, ``GAIN_A`` must hold the old or the new
value and every other setting its value, so no setting ever takes a reset
value (R8). Half the points keep the transfer up through ``presetn``, which
checks that ``pready`` stays low. After ``rst_n`` the write must have ended,
and ``GAIN_A`` must read its default in the first cycle (unless that access
ends with ``pslverr``) and again 12 and 32 cycles later, so that no stale
request is acted on. Both resets together must leave ``TIMEOUT`` and
``GAIN_A`` at their defaults. ``presetn`` during a read must change nothing.
The run at a 25 ns ``clk`` repeats the sweep with the sample clock slower than
``pclk``.

5.4 Stopped clock
-----------------

The ``clk_stop`` test stops ``clk`` low and checks that ``CLK_RUN`` is still
set after 40 ``pclk`` cycles and clear after 80. A read, a write and a
coefficient read then end with ``pslverr`` after ``TIMEOUT`` cycles (20, 24 and
the default 255, within 3 cycles), ``PENDING`` is set, and further
sample-domain accesses end with ``pslverr`` in their first cycle while
``pclk`` registers still work. When ``clk`` starts again ``PENDING`` clears,
the timed-out write has taken effect and the refused write has not.

In one step ``clk`` stops at the edge at which a write ends, before the
``clk`` side has seen its request fall, so its acknowledge stays high. The
next write cannot raise its request, times out after 24 cycles and sets
``PENDING``. When ``clk`` starts again the old handshake returns to idle,
and the timed-out write must then be raised and take effect (section 5.2 of
the specification).

A ``rst_n`` while a write is pending clears ``PENDING`` at once and the write
is never acted on. With ``clk`` still stopped and ``rst_n`` low, a
``presetn`` follows, and ``STATUS`` must read only ``CLK_RST`` 4 and 24
cycles after it, since no toggle of the running flag can arrive. A ``rst_n``
during a waiting read ends it with ``pslverr`` within 6 cycles.

5.5 presetn with a stopped clock
--------------------------------

The ``clk_stop_presetn`` test counts the writes that the ``clk`` side carries
out by their effect at the ports. Every write of a delay restarts that
beam's fill, and with a valid pair in every cycle the pairs until the beam
is filled again give no ``dm`` word. A write of ``DELAY_x`` = D therefore
leaves one run of ``floor(D / 2) + 1`` missing words (specification 3.3),
and a second write of the same value a few cycles later lengthens that run.
The test first measures the runs with ``clk`` running, for ``DELAY_C`` of 0
and 2 and ``DELAY_A`` of 20 and 22, and requires the formula.

Each of 58 trials then writes ``DELAY_C`` (W1) and stops ``clk`` at a point
between one ``pclk`` cycle before the edge that raises W1's request (the
second edge after the setup edge) and 3.6 ``clk`` cycles after it.
``presetn`` follows at its minimum length, and W1's access is abandoned.
``DELAY_A`` (W2), written after ``presetn``, must time out with
``PENDING`` set. When ``clk`` starts again ``PENDING`` must clear, the next
accesses must complete normally, and the missing words must form one run
for W1 when ``clk`` had at least one edge after W1's request rose, followed
by exactly one run for W2. The read-back of both delays must agree. The
trials must include stops after one and after two ``clk`` edges, which lie
between the request's capture and its acceptance.

Two more steps leave a timed-out write of ``DELAY_A`` raised and stop
``pclk`` low. ``clk`` starts, the write is carried out, and ``presetn`` or
``rst_n`` pulses before ``pclk`` starts again. After ``presetn`` the write
must leave one run of missing words, and after ``rst_n`` ``DELAY_A`` must read
its default.

5.6 Handshake latency
---------------------

The ``latency`` test makes 240 register accesses and 240 coefficient reads
at each ``TIMEOUT`` that it sets, and counts those that time out. Each access
is set up in the cycle after the last one's ``pready``, so it waits for the
last handshake to return to idle. The accesses come in chains of five, and
each chain starts from an idle handshake in the next of five consecutive
``pclk`` cycles, the period over which the edges of a 40 MHz ``clk`` and a
20 ns ``pclk`` repeat. Left alone, a chain could settle into a few of those
cycles and miss the longest one. An access that times out is left to
recover before the next.

The checks depend on what the run's clocks can reach, as given below.

.. table:: Latency checks

   ==========================================  ==============================================================
   Run                                         Checks
   ==========================================  ==============================================================
   Every run                                   None times out at the reset ``TIMEOUT``, at the least
                                               ``TIMEOUT`` (14 and 19) or at the back-to-back one (13 and 18)
   ``clk`` at 160 MHz                          No register access longer than 7 cycles and no coefficient
                                               read longer than 8
   ``clk`` at 40 MHz with coinciding edges     Some time out at 12 and 17, so the back-to-back bound is
                                               exact
   ==========================================  ==============================================================

Only coinciding edges make each synchronizer take a whole cycle, so the run
with a drifting ``pclk`` stays a cycle short of the bound and is not held
to it. The first access after ``rst_n`` (15 and 20 cycles) is not reached by
any run, because it needs the two reset synchronizers to take one edge in
different cycles (section 9). The figures at commit 0e262a1 are below, with
the longest access that did not time out.

.. table:: Latency runs at commit 0e262a1

   ================================================  ==================  ===============  ==================
   Run                                               Longest access,     Timed out at     Timed out at
                                                     register and coef.  13 and 18        12 and 17
   ================================================  ==================  ===============  ==================
   ``registers,latency`` (160 MHz)                   7 and 8             0 and 0          not run
   ``latency,cdc_reset_sweep`` (40 MHz, drifting)    13 and 18           0 and 0          not run
   ``latency`` (40 MHz, coinciding edges)            14 and 19           0 and 0          48 and 48 of 240
   ================================================  ==================  ===============  ==================

None timed out at 14 and 19 in any run.

5.7 presetn inside a pclk cycle
-------------------------------

Two checks outside the bench show that a ``presetn`` arriving inside a
``pclk`` cycle never raises a request over damaged words. After every trial
they read each setting over APB, which must hold the value of the last
APB write to it, or for the setting just written the new value.

``make check-handshake-sdf`` takes a routed netlist (``NETLIST``, with its
SPEF files in ``SPEF_DIR``), writes its delays at the slow and fast corners
and simulates ``tests/handshake/handshake_sdf_tb.sv`` with them in four
shards per corner. ``presetn`` falls in 10 ps steps from 3 ns before to
1 ns after the edge that holds the words and the edge that raises the
request, for a write that starts from APB and for an owed one, with ``clk``
at a new phase in each trial, 1,604 trials per corner. The bench also
reads the request line and the held words of the netlist, and every
request must rise over the words of its own write.

``make check-handshake-reset`` models the reset's path delay on the RTL
(``tests/handshake/handshake_reset_tb.sv``). ``presetn`` is forced onto the
staged data flops at once and reaches every other flop through the pin
2 ns later. It falls in 10 ps steps around the two edges of an owed
request at eight ``clk`` phases, 802 trials.

The results below are from the bench at commit 165b7d2, on the release 1.0
RTL and netlist (7e17523) and on the release 1.1 RTL (faf4a54) and a
netlist routed from it.

.. table:: presetn inside a cycle

   ==========================  ===========  =====================  =====================  ======
   Check                       Release      Requests over damaged  Settings written       Time
                                            words                  wrongly                
   ==========================  ===========  =====================  =====================  ======
   ``check-handshake-sdf``     1.0, slow    31 of 1,604            0                      23 s
   ``check-handshake-sdf``     1.0, fast    15 of 1,604            0                      21 s
   ``check-handshake-sdf``     1.1, slow    0 of 1,604             0                      29 s
   ``check-handshake-sdf``     1.1, fast    0 of 1,604             0                      26 s
   ``check-handshake-reset``   1.0          not read               8 of 802               3 s
   ``check-handshake-reset``   1.1          not read               0 of 802               3 s
   ==========================  ===========  =====================  =====================  ======

On the release 1.0 netlist every damaged request came from an APB write
with ``presetn`` 0.09 to 0.40 ns (slow) or 0 to 0.14 ns (fast) before the
edge that held the words, and held a mix of reset and written bits. The
``clk`` side never took one, because its copy of ``presetn`` always fell
before its request synchronizer rose, so no setting was written wrongly on
that layout. The RTL model, where the ``clk`` side sees ``presetn`` 2 ns
late, writes the staged data's reset value 0 into a setting.

6 Simulators and models
=======================

Sign-off builds the bench in Verilator and supplies the models itself. It
makes the clock gate ``sg13g2_slgcp_1`` from the kit's Liberty and takes the
SRAM from the kit's Verilog with ``FUNCTIONAL`` defined. For runs outside
sign-off, ``tb/bench.py`` builds the same bench in Verilator with the kit's
own cell and SRAM Verilog read in place, runs the runs of ``design.json``
three at a time and prints a line per run. ``tools/sim.mk`` runs the bench in
the four-state simulator, with the same kit models:

.. table:: Own simulation targets

   ===============================  ==================================================
   Command                          Runs
   ===============================  ==================================================
   ``python3 tb/bench.py``          Every run in Verilator, logs in ``build/tb``
   ``sim-xcheck``                   ``registers``, ``resets`` and ``delay_zero`` from an
                                    all-unknown start, with the unknown-output check
   ``sim-random``                   ``resets`` and ``cdc_reset_sweep`` from three random
                                    starts of the design
   ``sim-all``                      Every run, four-state
   ===============================  ==================================================

The last three are targets of ``make -f tools/sim.mk``.

7 Checks seen to fail
=====================

Each check was seen to fail on a fault planted in a copy of the RTL, outside
the repository, or on a departure of the RTL from the specification that the
bench found. The faults and the first error reported are listed below.

.. table:: Planted faults

   ===========================================  =====================  ===================================================
   Fault                                        Run                    First error
   ===========================================  =====================  ===================================================
   ``ID`` value off by one                      ``registers``          ID read returns 52444300
   ``sync_out[0]`` inverted                     ``registers``          sync_out differs from sync_in of the last edge
   No timeout on a waiting access               ``clk_stop``           no ``pready`` within 300 cycles
   ``PENDING`` never set                        ``clk_stop``           STATUS after a timed-out read is 0
   ``STATUS.CLK_RST`` no longer refuses         ``resets``             pslverr after 2 cycles, not at once
   Fill count kept through ``rst_n``            ``resets``             SSTAT shows FILLED after ``rst_n``
   ``ERR_AVG`` kept through ``rst_n``           ``resets``             ERR_AVG not 0 after ``rst_n``
   Held data cleared by ``presetn``, and the    ``cdc_reset_sweep``    GAIN_A reads 0 after ``presetn`` in cycle 1
   ``clk`` side blind to ``presetn``
   Timing loop ignores the write gate           ``write_gate``         fe_freq moved after edge S0+7007 while the write
                                                                       gate was set
   Adaptation hold of ``floor(D_max / 8)``      ``write_gate``         five coefficients moved during the write-gate hold
   Canceller sign copy one edge later, so the   ``workload``           53 coefficients differ, the first 0x200
   loop takes 12 cycles
   ``dm_valid`` kept through ``rst_n``          ``resets``             dm_valid did not fall with rst_n
   ``ERR_AVG`` without reset, four-state        ``sim-xcheck``         unknown prdata on a read of 0x134
   Design with 17 taps, vectors with 21         any vector case        case is for 21 taps, which the design lacks
   ``LOOP`` reset to 0x84, not 0x90             ``registers``,         LOOP reads 84, and ``fe_freq`` differs from
                                                every vector case      S_0 + 3 on
   Adaptation hold reading ``SIG_AVG`` one      every vector case      coefficients differ by 1 to 2 LSB, isolated
   edge late                                                           ``dm_sync`` words
   ===========================================  =====================  ===================================================

Either of two faults alone, the held data cleared by ``presetn`` or the
``clk`` side blind to it, leaves the sweep passing, because the other
protection of section 5.3 still holds.

The sync bus bench of two instances (``tests/syncbus``, ``make
check-syncbus``) has its own bad inputs, which ``make check-syncbus-fault``
runs and requires to fail. At commit 127cf43, with words held for one servo
cycle (30.03 ns), the upper instance's ``sync_out`` showed values that were
neither the expected word, the next one nor a mix of the two, and reached
only word 978 of 3,000, while the lower instance, behind a single crossing,
kept all of them. With both write-gate synchronizers bypassed by a forced
signal, the timing loop and the accumulators of both instances moved inside
the specified holds (250 errors).

Two runs of the sync bus bench reset the lower instance three times while
the write gate is set, for 100 ns and for 1 us. Every word must still reach
both ``sync_out`` ports in order, and the upper instance's synchronized gate
must stay set through each reset (design review H1). On the release 1.0
RTL, whose ``sync_out`` is reset, both failed: the upper ``sync_out`` showed
000000 and its gate dropped at 21 and 129 edges.

On the release 1.0 handshake the new bench tests failed as below, at the
bench of commit 165b7d2.

.. table:: Release 1.0 failures

   ===========================================  ============================  ===================================================
   Behaviour of release 1.0                     Run                           First error
   ===========================================  ============================  ===================================================
   Held words replaced while ``clk`` is         ``clk_stop_presetn``          DELAY_A = 20 refilled over 14 pairs, one write
   stopped, W2 carried out twice                                              takes 11: W2 was carried out again 3 clk cycles
                                                                              later (15 of 58 trials)
   A raised request taken again after           ``clk_stop_presetn``          missing dm words 12 12, the write of DELAY_A = 22
   ``presetn`` with ``pclk`` stopped                                          must leave one run of 12
   A raised request taken again after           ``clk_stop_presetn``          DELAY_A after rst_n with a stale request raised
   ``rst_n`` with ``pclk`` stopped                                            reads 0x14, expected 0
   ``sync_out`` reset by ``rst_n``              ``resets``                    sync_out is 000000 during rst_n
   ===========================================  ============================  ===================================================

On the release 1.1 RTL the ``latency`` run at 40 MHz failed against the
former handshake table of specification 5.3, whose least ``TIMEOUT`` was 8
for a register access and 13 for a coefficient read. At those values 187 and
189 of 240 accesses timed out with ``clk`` running, and none timed out at 11
and 16. The recounted table gives 14 and 19. The table below compares the
runs at commit 06f1952 with the former values, at commit a557b61 with the
new ones, and at commit 0e262a1 with back-to-back accesses in both 40 MHz
runs. At the first two commits the longest accesses at the reset ``TIMEOUT``
took 12 and 17 cycles.

.. table:: Latency run at 40 MHz

   =======  ==============================================  ==============  ==================
   Commit   Step                                            ``TIMEOUT``     Timed out of 240
   =======  ==============================================  ==============  ==================
   06f1952  At the least ``TIMEOUT``                        8 and 13        187 and 189
   06f1952  One below                                       7 and 12        240 and 240
   a557b61  At the least ``TIMEOUT``                        14 and 19       0 and 0
   a557b61  One below                                       13 and 18       0 and 0
   0e262a1  At the least ``TIMEOUT``, either run            14 and 19       0 and 0
   0e262a1  At the back-to-back ``TIMEOUT``, either run     13 and 18       0 and 0
   0e262a1  One below that, coinciding edges                12 and 17       48 and 48
   =======  ==============================================  ==============  ==================

At commit a557b61 the step one below failed, because the bench could not
reach the longest access of the specification. Its master left an idle
cycle after every access, which removes one cycle of the back-to-back wait.
In the simulation no ``clk`` edge ever fell on a ``pclk`` edge, which is
where a synchronizer takes a whole cycle of its clock, and that removed
another. Its longest accesses therefore took 12 and 17 cycles, two less than
the back-to-back figures of the table. The ``registers,latency`` run at the
nominal rates passed at commit a557b61, with sample-domain reads of 6 to 7
cycles and coefficient reads of at most 8.

From commit 21e40ff the test sets up its accesses back to back, and
specification 5.3 gives the back-to-back bound apart from the first access
after ``rst_n``. A run with coinciding edges was added at commit 0e262a1.
At that commit every latency run passes, with the figures of section 5.6.
With a drifting ``pclk`` the longest accesses take 13 and 18 cycles, and
with coinciding edges 14 and 19, exactly the back-to-back row of the table.

The latency checks were also run on two copies of the RTL with a planted
fault, at the bench of commit 21e40ff.

.. table:: Latency checks on planted faults

   ===========================================  ===============================  ===================================================
   Fault                                        Run                              First error
   ===========================================  ===============================  ===================================================
   One more ``pclk`` flop ahead of the          ``latency`` with coinciding      20 register accesses timed out at ``TIMEOUT`` 14
   acknowledge synchronizer                     edges                            (longest 16 and 21 cycles)
   The same                                     ``latency,cdc_reset_sweep``      11 register accesses timed out at ``TIMEOUT`` 13
                                                                                 (longest 15 and 20 cycles)
   The same                                     ``registers,latency``            register accesses took up to 9 access cycles at a
                                                                                 160 MHz clk, more than 7
   Request synchronizer of one flop             ``latency`` with coinciding      no register accesses timed out at ``TIMEOUT`` 12
                                                edges                            (longest 11 and 16 cycles)
   ===========================================  ===============================  ===================================================

With the single request flop the other two runs pass, since only coinciding
edges reach the bound.

Sign-off's mutation check left the survivors below on an earlier bench. Each
was given a test and rerun on the present bench with sign-off's own mutant
build, with the result shown. Numbers are those of sign-off's draw.

.. table:: Mutants caught by added tests

   ===  ============================================  ===============================  ===================================================
   No.  Mutant                                        Run, case or step                First error
   ===  ============================================  ===============================  ===================================================
   21   ``u_pclk_reset.stage1`` never reset, so       ``resets``, ``presetn alone``;   ID read set up as ``presetn`` rose ended after 2
        ``presetn`` leaves one edge early             ``cdc_reset_sweep``              access cycles
   24   Bit 0 of the older sample stuck at 0 in       ``delay_short_1`` and            dm word 19, then 51 coefficients differ
        ``u_delay_a``                                 ``delay_short_3``
   28   Bit 1 of the saturation value inverted in     ``coef_limits``                  COEF_B[18] reads 7FC, expected 7FD
        ``u_neighbor_b.g_coef[18].u_acc``
   94   A timed-out request never owed, in            ``clk_stop``, ``write behind a   GAIN_B reads 1B1 after ``clk`` restarts, expected
        ``u_cfg_cdc.owed``                            held acknowledge``               1C7
   99   Enable of ``u_delay_a.g_slot[3]`` stuck at 1  ``delay_short_1`` and            dm word 19, then 95 dm words and 49 coefficients
                                                      ``delay_short_3``                differ
   108  ``u_cfg_cdc.u_run_sync.stage1`` inverted      ``clk_stop``, ``presetn with     STATUS reads 3 after ``presetn``, expected 2
                                                      clk stopped``
   ===  ============================================  ===============================  ===================================================

Mutant 21 survived the reset-flag change of finding L1 until the first
access was expected in its fifth cycle. At release 1.0 sign-off set
mutant 0 (``u_cfg_cdc.op_data`` never reset) aside as a change of scan mode
alone and drew another, so both draws were caught in full (30 of 30 and 20
of 20). On the release 1.1 RTL and bench (commit 188350d) the sign-off
command counts it as a survivor, so 29 of 30 and 20 of 20 are caught, with
three control mutants proved equivalent. Why mutant 0 cannot be caught in
functional mode is given in section 9: the register is loaded at every
accept before it is read, so its reset value reaches no port.

8 Reset-domain crossings
========================

``rst_n`` and ``presetn`` are asserted asynchronously, so a register that one
of them resets can change at any moment against the clock of a register
outside that reset. Sign-off's crossing check does not judge these paths,
and ``make check-rdc`` does. Yosys elaborates the flat RTL with ``N_TAPS`` =
21 and ``test_mode`` tied to 0, which is functional mode and removes the
test bypass of the reset synchronizers. The logic is mapped to gates with
every register kept by name, and the clock gate and SRAM cells are black
boxes read from the kit's Liberty. Assertions are not read.

For every register the check finds its clock and its reset set, which holds
the reset ports whose assertion reaches its asynchronous pins through logic
or through other registers' asynchronous pins. The output of a reset
synchronizer therefore asserts with its input port. A register without
reset, and an SRAM, takes the resets that all of its readers share, because
a value upset by such a reset is then read only by logic held in the same
reset, and is no worse than its value after power-up. An output port counts
as a reader without reset.

A crossing is a path through logic alone from a register or port that reset
R asserts to the data or enable input of a register whose set lacks R, or
to the enable of a clock gate that clocks such a register. The first stage
of a synchronizer is exempt when its data input comes straight from the
source and its output goes only to the data input of one register on the
same clock. The report in ``build/checks/rdc`` lists every crossing with its
source, target, clock, reset sets and the pin or clock gate that it enters,
and names the readers that give a target without reset its set. The check
fails on any crossing, and also on an unknown cell, a combinational loop, an
elaboration error or a run over 600 seconds. It is structural, so a
crossing that the handshake makes harmless is still reported, and it does
not judge paths to output ports.

8.1 Planted crossings
---------------------

``make check-rdc-fault`` runs the same check on
``tests/rdc/reset_crossing_fault.sv``. That design holds three planted
crossings (a reset flag of the other domain used as data and as a clock
gate enable, and a register without reset read by the other domain) beside
a two-flop synchronizer and a register without reset read in its own
domain. The target passes only when exactly the three planted register pairs
are reported, which it does. Each of the faults below, planted in a copy of
the script, made it fail.

.. table:: Faults planted in the check

   ===================================================  ===================================================
   Fault                                                Result of ``check-rdc-fault``
   ===================================================  ===================================================
   Clock gate enables not examined                      crossing ``u_b_reset_seen.stage2`` to ``a_word``
                                                        missing
   No synchronizer exemption                            extra crossing ``b_count`` to
                                                        ``u_toggle_sync.stage1``
   Registers without reset take no set from readers     extra crossing ``a_busy`` to ``a_data``
   ===================================================  ===================================================

8.2 Results
-----------

The check was run on the RTL of two commits, first without and then with
the list of accepted targets, with the results below.

.. table:: Reset-domain crossing check

   ======================================  ======  ==============  ===============================================
   RTL                                     Result  Register pairs  Crossings
   ======================================  ======  ==============  ===============================================
   aff4108, signed off                     FAIL    48              23 from the reset-seen flags (review finding
                                                                   L1), 24 from ``presetn`` into ``request`` and
                                                                   the held words, 1 from ``read_data`` into
                                                                   ``read_copy``
   86214ad, reset-seen flags synchronized  FAIL    60              28 from ``presetn`` into ``request`` and the
                                                                   held words, 32 from ``rst_n`` into
                                                                   ``read_data``
   a88731b, with the accepted targets      PASS    0               60 pairs accepted into five targets
   aff4108 RTL, with the accepted targets  FAIL    23              the flags' pairs and ``read_data`` into
                                                                   ``read_copy``, and the ``read_data`` entry
                                                                   unused
   ======================================  ======  ==============  ===============================================

At aff4108 the flags reach the handshake state, ``armed``, ``abandoned``,
``acknowledge`` and the request-word clock gate on the ``clk`` side, and
``ready_q``, ``error_q``, ``busy``, ``start_q``, ``xfer_done``,
``xfer_error`` and the staged and read-copy clock gates on the ``pclk``
side. These lines are from its report:

.. code-block:: text

   source                          resets   target                    clock  target resets    through                                    bits
   u_pclk_reset_seen.stage2        presetn  u_cfg_cdc.state           clk    rst_n            D                                          2
   u_pclk_reset_seen.stage2        presetn  u_cfg_cdc.op_data         clk    rst_n            clock gate u_cfg_cdc.u_op_gate.u_cell      16
   u_clk_reset_seen.stage2         rst_n    u_regs.ready_q            pclk   presetn          D                                          1
   u_clk_reset_seen.stage2         rst_n    u_cfg_cdc.xfer_done       pclk   presetn          D                                          1
   u_cfg_cdc.read_data             rst_n    u_cfg_cdc.read_copy       pclk   presetn          D                                          17

At 86214ad every flag passes a synchronizer first (four first stages are
exempt, against two at aff4108), and no crossing from the flags is left.
Two groups remain. Both are accepted by target register, with the reasons
in ``tests/rdc/accepted_crossings.txt``, and an accepted target that no
crossing reaches fails the check. The first group is review finding L3,
which release 1.1 closed (Itabirite-RDC Design Review, section 1):

* ``presetn`` reaches the data input of ``request``, which is cleared
  synchronously, and the data and clock gate enable of the held words,
  which have no reset and are read by ``op_*`` in the ``clk`` domain. A
  ``presetn`` that falls just before the ``pclk`` edge at which a request
  starts can raise ``request`` for one cycle with held words written by a
  clock gate whose enable is falling. The ``clk`` side refuses it only
  while its copy of the flag falls no later than the request synchronizer
  rises, and a first stage that resolves late makes the flag one edge late.
* ``rst_n`` reaches the data input and the clock gate enable of
  ``read_data``, which has no reset and is read by ``read_copy`` in the
  ``pclk`` domain. A ``rst_n`` that falls at the edge that loads
  ``read_data`` and raises ``acknowledge`` can leave the word upset while a
  short pulse of ``acknowledge`` still reaches the ``pclk`` side.

.. code-block:: text

   source                             resets   target                  clock  target resets      through                                       bits
   u_pclk_reset.stage2                presetn  u_cfg_cdc.request       pclk   none (readers)     D                                             1
   u_regs.start_q                     presetn  u_cfg_cdc.held_data     pclk   rst_n (readers)    clock gate u_cfg_cdc.u_held_gate.u_cell       16
   u_cfg_cdc.u_settings.gain_a        rst_n    u_cfg_cdc.read_data     clk    presetn (readers)  D                                             10
   u_cfg_cdc.state                    rst_n    u_cfg_cdc.read_data     clk    presetn (readers)  clock gate u_cfg_cdc.u_read_data_gate.u_cell  17

9 Not covered
=============

The bench cannot see inside the design, so these rest on other checks:

* The Viterbi metric spread (R12) is checked by the assertion in
  ``rdc_viterbi``, which is active in every run, and the SRAM access pattern
  by the assertions in the delay line. No run drives a worst-case noise
  pattern at the detector.
* The adaptation loop latency of 11 cycles (R10) is covered only through the
  bit-exact match of coefficients with adaptation on, which a loop one cycle
  longer fails (section 7). Placed timing of the loop, R11, R13 and R14
  belong to sign-off timing and power.
* Step codes 5, 6, 8 and 15 of the canceller and 5, 7, 8 and 15 of the
  equalizer are checked on the design, and the others only in the model
  test, which covers every code (R4).
* The scan shift through the chains (S3) needs the stitched netlist and has
  its own simulation.
* The first access after ``rst_n`` at 40 MHz, 15 cycles or 20 for a
  coefficient read (specification 5.3), is derived and not simulated. Its
  last cycle needs the reset synchronizers of the two clocks to take one
  ``rst_n`` edge in different cycles, which a simulation without delays does
  not model. The request times after a reset are not measured either.
* ``clk`` at 40 MHz runs with traffic only in the sync bus bench, which
  checks the bus and the write-gate holds but not the detected bits.
* Whether a write to a read-only register ends with ``pslverr`` is not
  specified, so it is not checked. ``TIMEOUT`` = 0 is not run.
* The request words of the ``clk`` side (``op_data`` in ``rdc_cfg_cdc``) are
  loaded at every accepted request, which is the only way into the execute
  state, and nothing reads them outside that state. Their reset value never
  reaches a port in functional mode, so mutant 0, which removes that reset,
  cannot be caught. It shows only with ``scan_en`` high, where every gated
  register loads at every edge. There ``fe_freq`` shows the held APB write
  data one edge early after ``rst_n``, where the design shows 0 for that
  edge, which was seen in a separate run. The bench never drives ``scan_en``
  with traffic, because the scan-inserted netlist shifts its chains there.
* After a ``presetn`` with ``clk`` stopped, ``CLK_RUN`` reads 1 for 64
  ``pclk`` cycles whenever the running flag stopped at 1, since the
  synchronizer leaves reset at 0 and takes the flag for a toggle. This was
  seen at 9 of 16 stop points in a separate run. The specification does not
  say what ``CLK_RUN`` shows in that window, so ``clk_stop`` checks only a
  ``presetn`` with ``clk`` stopped in reset, where the flag is 0.
* The unknown-output check acts only in the four-state runs, which sign-off
  does not repeat. Gate-level runs, coverage and mutants are sign-off's.
* The netlist sweep of section 5.7 reports timing-check violations without
  acting on them, so a flop that samples a changing input takes the value
  that the delays give it and never goes metastable. Its owed requests run
  at four ``clk`` phases only, and no formal model of the reset's arrival
  was built.

..
   ===========================================================================
   design_review.rst  Review findings and their tests
   ===========================================================================

==================================
Itabirite-RDC Design Review
==================================

1 Findings
==========

The plan was reviewed before design work in three independent passes, which
looked at ordinary operation, at limits, errors and mode changes, and at
budgets. A second reading of the plan added six cases (S1 to S6), a review
of the design as built added the cases numbered from L1, and the
measurement of the operating range on the frozen design added five
weaknesses (W1 to W5). For release 1.1 a reading of release 1.0 as a chip
team would read it before accepting the macro added H1 to H8, and a review
of the new settings handshake, before its RTL was written, added D1 to D9.
For release 1.2 the same reading of release 1.1 added H9 to H14, and for
release 1.3 a reading of release 1.2 added H15 to H21.
The table gives each failing case, its severity, the
fix now in the specification and the test or run that covers it. Bench runs
are named by their ``+test`` plusarg, model tests by their pytest name.

.. table:: Findings

   ====  =========================================================  ========  ==============================================  =======================================
   ID    Failing case                                               Severity  Fix                                             Test or run
   ====  =========================================================  ========  ==============================================  =======================================
   R1    PR(1,2,2,2,1) has a null at a quarter of the sample rate,  critical  Decision feedback a(k-2) = sign(y(k) -          ``test_decision_margin`` (model),
         so a plain sign decision is wrong at every 2T run                    32 a(k-4)), specification 3.6                   bench ``workload``
   R2    e = y - target with acc += sign(e) x grows a main tap      critical  Equalizer moves against the error, canceller    ``test_cold_start_converges`` (model),
         whose output is too high                                             with it, regressor aligned at j0 (3.7)          bench ``cold_start_defect``
   R3    A phase detector behind the delay line sees 12 to 2,060    major     Phase detector ahead of the delay line at a     ``test_timing_recovery`` (model),
         cycles of delay, so no loop gain is stable over the range            fixed latency (3.10)                            bench ``timing_d0``, ``timing_d4096``
   R4    A left-shift step does not fit the 20-bit accumulator      minor     Right shift of the update, every code usable    ``test_step_codes`` (model)
   R5    A 12-bit delay stops at 4,095                              minor     13-bit delay, 0 to 4,096 (3.3)                  bench ``delay_limits``
   R6    After a clk reset the delay lines read unwritten words     critical  Fill count per beam, live flag, zero forced     bench ``delay_limits``, four-state run
         and an X reaches every accumulator                                   at the canceller input (3.3)                    of the simulator
   R7    The write-gate hold ends before the delayed samples leave  major     Adaptation holds floor(D_max/2) + 48 pairs      bench ``write_gate``
                                                                              after the gate falls (3.8)
   R8    An asynchronous clear of the request looks like a new      major     Held data never reset, requests ignored while   bench ``cdc_reset_sweep``
         request to the clk side                                              the pclk domain is in reset (5.3)
   R9    An APB access hangs while clk is stopped                   major     pclk timeout with pslverr, CLK_RUN status       bench ``clk_stop``
                                                                              (5.2)
   R10   Error-sign broadcast and accumulator add in one cycle      major     Signs registered again beside each filter,      placed timing at the slow corner,
         across 1.9 mm                                                        multipliers read accumulators (3.7)             loop latency unit test
   R11   Sync-bus output budget against the insertion delay         major     Port budgets from the mean arrival, sync        sign-off slack on ``sync_in`` and
                                                                              delays set to the period minus 2.2 ns           ``sync_out``
   R12   The Viterbi bound ignored the two-step branch metric       major     Squared error halved, spread bound 6,912        RTL assertion in every bench run,
                                                                              (3.9)                                           ``test_metric_spread`` (model)
   R13   SRAM input hold of about 1 ns at the slow corner           minor     Inputs launched from falling-edge registers     sign-off hold at slow and fast corners
   R14   The whole 3% IR drop was given to the block                minor     Block grid designed to 2% (section 8)           sign-off IR run with the chip's feeds
   S1    A blank track reads as lock and LMS drives the equalizer   major     Adaptation holds while SIG_AVG < SIG_THR, and   bench ``blank_track``,
         toward zero for good                                                 dm_sync needs both averages (3.8, 3.11)         ``test_blank_track`` (model)
   S2    The sync bus crosses between two independent sample        major     The write gate passes a two-flop synchronizer   open, see 2, and ``check-syncbus``
         clocks of stacked instances                                          before use (3.8). The servo holds each word     with words held 60 ns
                                                                              and level 60 ns (integration notes, 3)
   S3    Scan shift between stacked instances has no hold margin    major     Lock-up latch at every chain end (section 9)    ``check-scan``, ``stack-scan`` (run 08)
   S4    The timing loop holds for a delay that it does not see     major     Loop holds only for the gate and 4 cycles       bench ``write_gate``, ``timing_d4096``
   S5    At a 40 MHz clk a presetn can load cleared data            major     Data registers never reset, new request only    bench ``cdc_reset_sweep``
                                                                              after the clk side is idle (5.3)
   S6    A timed-out request has no defined fate                    major     Request stays pending, PENDING status,          bench ``clk_stop``
                                                                              immediate pslverr until it ends (5.2)
   L1    A reset-seen flag falls with the far reset pin and feeds   major     Each flag passes a two-flop synchronizer of     ``check-rdc``, bench
         logic directly. presetn falling 50 ps before the clk edge            the observing clock, reset to the in-reset      ``cdc_reset_sweep``, ``clk_stop``
         at which request_sync has just risen splits the state                value, and only the copy is used. Accesses
         register from the op gate, so the block repeats the last             wait until the pclk copy is current, read
         request with its words (a DELAY_A write refills beam a)              data is never reset (5.2, 5.3)
   L2    scan_in was timed from the rising edge, which left 30 ns   minor     scan_in counts from the falling edge that       sign-off slack in both modes,
         inside where abutment gives about 10 ns                              launches it in the neighbour (constraints)      ``stack``
   L3    A presetn within the reset's path delay before the pclk    minor     The request rises one pclk edge after the edge  ``check-handshake-sdf``,
         edge that raises a request can raise it with held words              that holds its words, and both are cleared      ``check-handshake-reset``,
         written by a falling gate enable, and a clk edge between             only at a pclk edge from the synchronized       ``check-reset-spread``
         the request's rise and the flag's fall lets the clk side             reset state (5.3)
         accept it
   D1    A staging flag cleared by presetn at the pin falls at no   major     The flag is cleared only at a pclk edge, from   ``check-rdc``,
         particular edge, so it can open the held words' gate and             presetn or the synchronized clk reset (5.3)     ``check-handshake-reset``
         raise the request in one cycle, which reopens L3
   D2    presetn while pclk is stopped with a request raised: the   major     The clk side takes a request only after it has  bench ``clk_stop_presetn``,
         clk side takes the raised request again once its presetn             seen the request low since it last took one     pclk-stopped step after presetn
         copy clears, and the write is carried out twice                      and since either reset (5.3)
   D3    rst_n while pclk is stopped with a request raised: after   major     As D2, and pclk must run for at least 4 of      bench ``clk_stop_presetn``,
         the clk reset the stale request is taken and overwrites              its cycles while rst_n is asserted, so a        pclk-stopped step after rst_n
         the reset value                                                      rst_n inside a pclk stop is not allowed (4.1)
   D4    The ready flag's input comes from a flop that rst_n        minor     The ready flag is reset by presetn and by       ``check-rdc``
         clears at no particular edge, so rst_n can set the flag              rst_n
         metastable
   D5    The latency and least TIMEOUT of 5.3 did not follow the    minor     Latency counted again from the RTL (5.3)        bench ``latency`` at 40 MHz
         new handshake, so an access can time out with clk running
         at the stated least TIMEOUT
   D6    The L3 fix needs presetn to reach every pclk flop within   minor     Bound of 10 ns stated in 5.3 and measured on    ``check-reset-spread``, slow and fast
         half a pclk period, which nothing measured                           the layout
   D7    A test that writes one register twice passes on the        minor     The test counts delay writes by the refill      bench ``clk_stop_presetn`` fails on
         faulty RTL, because a repeated write of the same value               that each one leaves at the ports               release 1.0
         leaves the same state
   D8    A sweep with SDF samples the reset's arrival on one        minor     None beyond the RTL model with a 2 ns path      ``check-handshake-sdf``,
         layout only                                                          delay. No formal model of the reset's arrival   ``check-handshake-reset``
                                                                              was built
   D9    Crossing entries of the request and held words stay        minor     Entries removed or restated with the new        ``check-rdc``
         accepted after the fix, so a later fault there would pass            reasons
         unseen
   W1    Cold-start adaptation misconverges above 12% crosstalk     major     None, RTL frozen. Warm or staged start (10.5)   runs 07 and 19, model sweeps and bench
         per neighbor in a share of seeds, and dm_sync stays low                                                              spot check ``range_xt20_cold``
   W2    The phase detector sees uncancelled crosstalk, so with     major     None, RTL frozen. Loop off above 14% (10.5);    run 07, model sweep and bench spot
         the loop closed timing holds only up to 14%                          a fix reopens R3                                check ``range_loop20_warm``
   W3    The loop pulls in slowly, so a cold start acquires -600    minor     None, RTL frozen (10.5)                         run 07, model sweep
         to +300 ppm and a warm start -600 to +1,500 ppm
   W4    A phase step of +0.3 bit or more drops dm_sync, +0.4       minor     None, RTL frozen (10.5)                         run 07, model sweep
         upsets adaptation and +0.5 slips a bit
   W5    dm_sync drops below about 22 dB SNR at the default         minor     None, ERR_THR is programmable (10.5)            run 07, model sweep
         ERR_THR while the bits are still correct
   H1    A reset of the lower instance for 1 us with the write      major     The forwarding register has no reset, the       ``check-syncbus`` reset runs of 100 ns
         gate set blanks the bus: the upper sync_out shows 0 and              write-gate synchronizer keeps its own, and the  and 1 us, bench ``resets``
         the upper instance's holds drop                                      lower instance's clk must run while the bus is
                                                                              in use (integration notes)
   H2    The notes, the Liberty and the integration SDC give three  major     One mean register arrival, measured on          ``check-latency`` within 10 ps,
         different mean register arrivals (1.918, 2.070 and 2.107             sign-off's extraction, used by the clock        ``check-liberty`` clock-tree-path arcs
         ns, slow)                                                            check, the views and the notes
   H3    scan_en is timed in no mode, so a change at a shift edge   major     Buffered scan_en tree, a budget per instance    sign-off shift slack on scan_en,
         misses setup by 0.244 ns with 0.6 ns of skew between                 (9.1), timed in shift mode. test_mode stays     ``stack`` with scan_en at 0.6 ns of
         abutted instances                                                    static with its own tree                        skew
   H4    No clk duty-cycle window is stated, so a clock at 33%      minor     Duty-cycle window in 4.1 and the notes, timed   sign-off slack with the window
         high passes the chip's timing and fails the half-cycle               as uncertainty on half-cycle transfers,
         paths inside the block                                               Liberty pulse widths from those paths
   H5    Coupling is timed by neither the router nor sign-off, and  minor     Stated, and the binding classes timed again     ``make coupling``, run 14
         no document says so                                                  with coupling capacitance counted twice
   H6    No decoupling cells and no supply currents for the chip    minor     Stated, with average and peak current per rail  ``make supply-current``, run 14
         to size its own                                                      at typical and fast
   H7    The abutted seam of two instances was never checked as     minor     DRC and connectivity on a clip of the stacked   ``make seam``, run 14
         layout                                                               pair around the seam
   H8    The upper instance's supply feeds, at other heights than   minor     IR run with the upper instance's feed points,   ``make feeds``, run 14
         the lower one's, were not analysed                                   both figures in the notes
   H9    111 of the 154 east and west pins moved between release    major     Every signal pin placed by coordinate from      ``check-pin-map`` on the LEF, DEF and
         1.0 and 1.1 while the records said they had not, so a                release 1.0's map (``flow/pin_map.csv``),       pin map view, failing on a pin moved
         chip floorplanned on 1.0 connects to the wrong places                erratum in the README                           by one track or on another layer
   H10   The abstract obstructs every layer over the outline, pins  major     Obstructions cut back around each pin and       ``check-lef`` clearances,
         and straps included, and no router has reached it                    strap by the layer's minimum spacing            ``harness`` and ``harness-fault``,
                                                                                                                              run 15
   H11   The Liberty views carry no power, so the chip counts both  major     Leakage and clock-pin energy per cycle from     ``check-liberty`` against sign-off's
         instances at 0 mW                                                    the workload, related pins on every signal      power, ``check-liberty-power-fault``
                                                                              pin
   H12   The block holds no decoupling, for an M1.b failure that    major     Decap cells in every gap of four sites or more  sign-off DRC with the extra rules,
         no run holds                                                         before a last routing pass, the need derived    LVS and IR on the release 1.2
                                                                              in the specification (8.1)                      layout, run 16
   H13   With coupling counted twice setup falls to -0.394 ns, so   major     Routing and ECO repair against the bound, weak  ``make coupling`` as a gate,
         a chip that analyses crosstalk finds the block short                 drivers resized, quiet nets spaced (4.3)        ``glitch-screen``, run 16
   H14   The abutment figures in the notes come from an earlier     minor     Every integration figure taken again on the     ``make integration``, ``stack``,
         layout                                                               release 1.2 layout                              run 16
   H15   The power views read 11.6% under the signed-off power,     major     Views from sign-off's power engine on one       ``check-liberty`` against sign-off's
         and their check compared the view with its own session               library copy, the gap traced to the engines     report of the same layout,
                                                                              (run 17)                                        ``check-liberty-power-fault``
   H16   The decoupling need charges a whole cycle's charge to the  major     Rail capacitance measured, current from a       ``make droop`` against 60 mV,
         capacitance, counts no intrinsic capacitance and states              timed simulation in 50 ps bins, droop solved    ``droop-fault``
         a 0.52 V droop                                                       on tiles behind a stated chip impedance (8.1)
   H17   The hold across the seam at 0.6 ns of skew keeps           major     The sync bus constraints budget the full        ``make stack`` on sign-off's SPEF
         +0.053 ns only at coupling factor 1 on the layout tool's             stated skew, 0.40 ns (0.15 ns in, 0.25 ns       at the bound, 50 ps at the limit,
         extraction, and +0.018 ns at factor 0 on sign-off's                  out), and the notes state it as the limit       ``stack-timing-fault``, run 17
   H18   The mean clk arrival rose 0.33 ns from release 1.1 with    major     Tree priced on the clock nets' own coupling     Clock check against the previous
         no word in the README                                                share, changes declared per corner              release's views, 30 ps planted
                                                                                                                              change fails, run 17
   H19   The 30% glitch limit rests on a hand-run sweep of one      minor     Sweep deck generated and run by make for every  ``glitch-sweep``, ``glitch-screen``
         buffer, while the screened nets end on other receivers               receiver at three corners, limit from the       by receiver, four planted faults
                                                                              weakest with a 6% margin and a chip plane
   H20   No spare cells, so a one-gate fix needs a new mask set     major     111 spare groups, 1,998 cells, inputs tied,     Equivalence, structure, LVS and
                                                                              outputs open, placed before the decap cells     sign-off on the release 1.3 layout
   H21   The harness never routes to the outer north and south      minor     The harness routes the lower instance's south   ``harness``, ``harness-fault`` with
         pins                                                                 and the upper instance's north pins too         covered south and north pins
   H22   The views, the notes' supply currents and the droop read   major     One power and supply current per corner from a  ``check-liberty`` against the timed
         a zero-delay workload, 37% under the project's own timed             timed simulation of the routed netlist with     figure of the same layout,
         simulation at the slow corner, and the views called it an            that corner's delays, read by sign-off's power  ``check-liberty-power-fault`` with that
         upper bound                                                          engine, the zero-delay figure kept as the       figure missing or of another layout,
                                                                              correlation with sign-off (6.3, 6.4, 8.1)       run 18
   H23   The spare registers are no scan flops, and the scan bench  major     Spare registers are scan flops with every       ``check-scan``, and
         leaves out every ``spare_`` flop, so a retiming fix on a             input tied, exempt from the chains only while   ``check-scan-spare-fault`` with a
         spare register of ``u_adapt`` passes unscanned. The                  the clock pin is on a tie cell. ``u_regs``      clocked spare of ``u_adapt`` off
         ``u_regs`` spares were to take a ``clk`` leaf                        spares take ``pclk`` (6.4, 9)                   the chains
   H24   Release 1.3 misses the crosstalk bound that release 1.2    major     The routing and ECO repairs time each mode      ``make coupling`` on the release 1.4
         met, without a word, and its ECO stage took a path that              with its own constraints, as the gate does,     layout with nothing pending, run 18
         neither mode has for its worst                                       and the spares' tie nets keep three times the
                                                                              spacing (4.3)
   H25   The skew between two instances' clock pins was cut from    minor     The 0.6 ns limit again, 0.40 ns of it budgeted  ``make stack`` at 0.6 ns either way
         0.6 to 0.40 ns, and the pair's shift simulation with it              by the sync bus constraints and the rest held   with 50 ps kept, shift at plus and
                                                                              by the pair's measured margin (notes 5, 9)      minus 0.6 ns, run 18
   H26   The droop, current, capacitance, feed and seam figures     major     ``make signoff`` runs every integration         ``make release`` on the release commit,
         are the release 1.2 layout's                                         analysis and its planted faults on the built    run 18
                                                                              layout beside sign-off
   H27   ``make release`` was not shown to exit 0 on the release    minor     ``make release`` in a clean checkout of the     That run's result and step times in the
         commit                                                               commit that the README names                    README
   ====  =========================================================  ========  ==============================================  =======================================

2 Open cases
============

S2 stays open. The write gate, which is the only bit that the block reads,
passes a two-flop synchronizer behind the bus register, so a metastable
capture cannot reach the holds. The address and frame sync are forwarded
after one register on each instance's own ``clk``, so with two independent
sample clocks each register is an asynchronous capture that can take a word
half old and half new or miss a one-cycle pulse. A full fix needs a clock
shared by both instances at the sync ports, which the fixed port list does
not have. The integration notes (section 3) derive the condition under which
the bus works: the servo holds every word and every frame-sync and
write-gate level for at least 60 ns, which is 2.4 periods of the slowest
sample clock (25 ns), and the chip takes the address from the upper
instance's ``sync_out`` at a frame-sync edge.

The sync bus bench (``check-syncbus``) stacks two instances on independent
clocks and drives 3,000 words from a servo on a 30.03 ns clock, each held
for two of its cycles (60.06 ns), with every bit of each crossing arriving at
a random time within 4.4 ns. The three runs at commit 127cf43 are listed
below. In every run each word reached both ``sync_out`` ports whole and in
order, frame sync changed only on whole words, and in both instances the
timing loop and the coefficient accumulators stayed frozen exactly while the
holds of specification section 3.8 were active and moved again after every
hold that ended.

.. table:: Sync bus bench at commit 127cf43

   ======================  =====  ===============================  ===========================
   Clocks, lower, upper    Gates  Mixed samples at the upper port  Holds ended, loop, adapt
   ======================  =====  ===============================  ===========================
   25.0 ns, 24.93 ns       40     397                              27 and 17 in each instance
   6.25 ns, 25.0 ns        33     507                              33 and 18, 24 and 18
   25.0 ns, 6.25 ns        29     1,234                            23 and 18, 28 and 18
   ======================  =====  ===============================  ===========================

With both clocks near 40 MHz, words held 53 ns lost a word at the upper
instance twice in 6,000, and words held 55 ns lost none, which agrees with
the tight bound of 54.4 ns for two clocks of exactly 25 ns. The bench fails
on words held 30 ns and on synchronizers bypassed by a forced signal
(Itabirite-RDC Verification, section 7).

S3 is built: every chain ends in a lock-up latch, and the scan shift check
passes through all 18 chains of the final netlist. Two abutted instances
were timed flat and shifted through all 18 pairs of chains with 0.6 ns of
skew either way (Run 08 and the integration notes, section 9).

Release 1.1 closes the case that L1 left, in which a request was carried
out twice. While ``clk`` was stopped its copy of ``presetn`` could not
change, so a request that the ``clk`` side had seen just before ``clk``
stopped was still taken at the first edge after ``clk`` restarted, even
after a ``presetn``. If a later request had replaced the held words
meanwhile, that request was carried out twice, 4 cycles apart, and
acknowledged once. The ``clk`` side now returns a ready flag, which
``presetn`` clears at once even with ``clk`` stopped, and the ``pclk`` side
changes the held words only while the flag is high (specification 5.3). The
bench test ``clk_stop_presetn`` saw the second write carried out twice in 15
of 58 trials on release 1.0 and passes on release 1.1 (Itabirite-RDC
Verification, section 5.5).

L3 is closed in release 1.1. The request rises one ``pclk`` edge after the
edge that holds its words, and the staging flag and the request are cleared
only at a ``pclk`` edge. A ``presetn`` that reaches some flops before the
holding edge and others after it has reached them all by the next edge,
which then leaves the request low, provided that the reset's arrival
spreads over less than half a ``pclk`` period (10 ns). ``check-reset-spread``
measures that spread on the release 1.1 layout at 5.8 ns slow and 2.2 ns
fast (run 13). On the release 1.0
netlist the sweep with SDF raised 31 (slow) and 15 (fast) of 1,604 requests
over damaged words, and the RTL model with a 2 ns reset path wrote a wrong
setting in 8 of 802 trials. On release 1.1 neither found one
(Itabirite-RDC Verification, section 5.7). The structural crossing check
(``check-rdc``) still lists the register pairs into the held words and
``read_data``, which the handshake reads only while they are stable, and
the staging flag, whose reason is given beside it in
``tests/rdc/accepted_crossings.txt``.

W1 to W5 are open. The RTL is frozen, so they are listed in the
specification's operating range, section 10.5, with the workarounds that
run 07 measured. A cold start converges in every seed only up to 12%
crosstalk per neighbor (W1, run 19), and with the timing loop closed the
block works only up to 14%, whatever the start (W2).

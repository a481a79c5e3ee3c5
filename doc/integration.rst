..
   ===========================================================================
   integration.rst  Notes for chip integration
   ===========================================================================

==================================
Itabirite-RDC Integration Notes
==================================

1 Outline and pins
==================

Itabirite-RDC is a hard macro of 2,212.32 by 1,481.76 um, with the long
edges north and south. The core of 2,189.28 by 1,459.08 um sits 11.52 um
inside the east and west edges and 11.34 um inside the north and south
edges. The chip stacks two instances, one per pickup, north over south in
the same orientation, with the lower instance's north edge on the upper
instance's south edge. The lower instance's south pins and the upper
instance's north pins are the chip's connections, and the pins between them
meet by abutment.

All layout figures in these notes come from the signed-off layout of
commit 34dc6ce (run 10, with the stacked pair in run 08), unless a figure
names another run.

The pin map view ``views/itabirite_rdc_pins.csv`` lists every signal pin
with its direction, edge, layer, position and size, and is written from the
final layout. The pins of each edge are summarized below. Positions are in
die coordinates, y along the east and west edges and x along the north and
south edges. Pin timing is given in the interface document (Itabirite-RDC
Interface, section 1).

.. table:: Pins by edge

   =====  ======  =====  ===========================================================  =====================
   Edge   Layer   Pins   Signals, in order along the edge                             Span (um)
   =====  ======  =====  ===========================================================  =====================
   West   Metal3  67     ``clk``, then ``fe_valid``, ``fe_freq`` and ``rst_n``,       y 25.62 to 1,373.82
                         then ``fe_data_b``, ``fe_data_c`` and ``fe_data_a`` upward
   East   Metal3  87     APB with ``pclk`` and ``presetn`` up to y 496.86, then       y 41.58 to 963.06
                         ``dm_sync``, ``dm_valid`` and ``dm_bits`` upward
   South  Metal4  44     ``sync_in[0..23]``, ``scan_in[0..17]``, ``scan_en``,         x 1,126.08 to 2,137.44
                         ``test_mode``, eastward
   North  Metal4  44     ``sync_out``, ``scan_out``, ``scan_en_out``,                 x 1,126.08 to 2,137.44
                         ``test_mode_out``, each at its south partner's x
   =====  ======  =====  ===========================================================  =====================

West and east pins are 0.72 by 0.20 um, and north and south pins 0.20 by
0.72 um, all at the die edge. The 44 north and south pairs stand 23.52 um
apart over the east half of the outline, and every north pin has exactly
the x and the layer of its south partner. The supply pins are the TopMetal1
straps of section 6.

2 Clocks and resets
===================

2.1 Sample clock
----------------

``clk`` enters at the southwest corner, on the west edge 25.62 um above the
south edge, beside the front end. ``pclk`` enters on the east edge at
y = 440.58 um and is asynchronous to ``clk``. Port budgets count from the
mean register arrival, so the chip balances its clock against that mean and
not against the pin. The insertion delay from the pin must stay within
2.7 ns at every corner, with a skew within 0.6 ns.

The mean register arrival of a clock is the mean, over its flip-flops and
latches, of the clock arrival midway between the early and the late path,
counted from the edge that triggers the register after an ideal edge at the
clock pin. SRAM clock pins and clock gates are left out. The Liberty views
state it in their headers and the integration SDC repeats them. The
``sg13g2_buf_4`` driver that the SDC sets on the clock pins adds its own
delay, which the chip's timer adds to its own tree.

The figures below were measured by the project's clock check (``make
check-latency``, run 13) on the release 1.1 layout (``7_eco``) in
functional mode, without OCV derates, with the wires extracted as sign-off
extracts them (the kit's rules, 1.12 and 0.88 times nominal capacitance at
the slow and fast corners, and the technology LEF's via resistances). The
check holds each mean within 10 ps of the Liberty header of its corner. The
minimum and the maximum take the SRAM clock pins in, and lie within 5 ps of
the Liberty's clock tree path arcs.

.. table:: Clock insertion delay from the pin (ns)

   ==========================  =========  ==========  =========  ==========  ===========  ==========
   Corner                      clk, min   clk, mean   clk, max   clk, skew   pclk, mean   pclk, max
   ==========================  =========  ==========  =========  ==========  ===========  ==========
   Slow, 1.08 V, 125 C         1.771      1.868       1.975      0.204       0.955        0.995
   Typical, 1.20 V, 25 C       1.158      1.214       1.288      0.130       0.615        0.640
   Fast, 1.32 V, -40 C         0.795      0.834       0.898      0.103       0.423        0.437
   ==========================  =========  ==========  =========  ==========  ===========  ==========

The chip must keep the ``clk`` high phase at the pin between 45% and 52.5%
of the period, at least 2.81 ns high and 2.97 ns low at 160 MHz, because the
SRAM inputs, the reset release into the SRAM launch registers, the lock-up
latches and the ``scan_in`` budget run between the two edges (Itabirite-RDC
Read Channel, section 4.2). The window holds at the pin, so it includes
the duty-cycle distortion of the chip's own clock tree.
The Liberty views carry the internal part as the ``min_pulse_width`` of
``clk`` (2.464 ns high and 2.121 ns low at the slow corner, run 13), which
the chip's timer checks at the pin, and the integration SDC carries the
window as extra uncertainty between the edges of ``clk``.

``clk`` tracks the disc's channel rate and can run from 160 MHz down to
40 MHz. ``fe_freq`` is a frequency word. A larger word must raise the sample
rate, and the loop gains assume that one LSB moves the rate by 2^-14 of its
nominal value. A synthesizer with a gain more than about twice this figure
needs other ``LOOP`` settings.

2.2 Resets
----------

``rst_n`` and ``presetn`` are asserted asynchronously and must stay low for
at least 4 cycles of the slower of ``clk`` and ``pclk`` (100 ns with ``clk``
at 40 MHz). Either can be applied alone. A ``clk`` reset returns the sample
domain's settings to their defaults, so software must program them again,
and ``STATUS.CLK_RST`` shows the reset on the APB side.

3 Servo sync bus
================

3.1 One sample clock
--------------------

``sync_in`` is registered once on the instance's ``clk`` and leaves on
``sync_out``. Bit 0 is frame sync, bits 22:1 the address and bit 23 the write
gate. The block reads only the write gate, through a two-flop synchronizer
behind the bus register, and only forwards the address and frame sync. When
both instances run on one sample clock, the path between them is the lower
instance's output part and the upper instance's input part, and each part
fits 2.2 ns of the 6.25 ns period. The SDC sets both external delays to the
period minus 2.2 ns.

The bus register has no reset, so a ``rst_n`` of the lower instance passes
the bus on unchanged and the upper instance's write gate stays set through
it. Only the write-gate synchronizer is reset. The register still needs the
lower instance's ``clk``, which must therefore run while the bus is in use
(design review H1).

3.2 Independent sample clocks
-----------------------------

Each instance reads its own disc side, so in the chip the two sample clocks
are independent, and each bus register is an asynchronous capture. An edge
that falls within a window w after a change of the word can take each bit
old or new, so the register can hold a mix of two words for one period, and
a one-cycle pulse can be missed. At the abutment w is at most 4.4 ns, the
two 2.2 ns parts with setup included. The chip must keep the arrival of the
servo's bus at the lower instance's ``sync_in`` pins within the same 4.4 ns,
or add its excess to the hold below.

With T_L and T_U the periods of the lower and upper ``clk``, a word that the
servo holds for H is taken whole at every lower edge from w after its change
up to the next change. There are at least floor((H - w) / T_L) such edges,
so the lower ``sync_out`` shows the word whole for more than H - w - T_L.
The upper instance takes it whole at an edge that falls in that interval at
least w after its start, and such an edge is certain when
H - w - T_L - w >= T_U. The least hold is therefore

``H = T_L + T_U + 2w = 25 + 25 + 2 x 4.4 = 58.8 ns``

with both clocks at 40 MHz, which is rounded up to 60 ns, 2.4 periods of the
slowest sample clock. Frame sync and the write gate are bits of the word, so
each of their levels, high and low, must last as long. Every further
instance in a chain adds one period and one window.

The write gate passes the lower register, the upper register and the upper
instance's two synchronizer stages, and the holds act at the next edge. The
upper instance's holds therefore start up to T_L + 4 T_U + 2w = 134 ns after
the servo sets the gate. They end as late after the servo clears it, and the
counts of the specification (Itabirite-RDC Read Channel, section 3.8) then
run on. The condition for two instances is summarized below.

.. table:: Sync bus condition with independent sample clocks

   ==========================================================  ==========  =====================
   Quantity                                                    Value       Periods of 25 ns
   ==========================================================  ==========  =====================
   Hold of each bus word                                       >= 60 ns    2.4
   Hold of each frame-sync level, high and low                 >= 60 ns    2.4
   Hold of each write-gate level, high and low                 >= 60 ns    2.4
   Arrival spread of the servo's bus at the lower ``sync_in``  <= 4.4 ns
   Servo's gate to the upper instance's holds                  <= 134 ns   5.4
   ==========================================================  ==========  =====================

3.3 What the chip must do
-------------------------

The upper instance's ``sync_out`` is the chip's only copy of the bus. The
chip must:

1. Hold each bus word, and each level of frame sync and the write gate, for
   at least 60 ns, and change the address and frame sync in different words,
   so that no frame-sync edge comes within 60 ns of an address change.
2. Keep the arrival spread of the servo's bus at the lower instance's
   ``sync_in`` pins within 4.4 ns, setup and hold of the capture register
   included.
3. Register the upper instance's ``sync_out`` on the upper instance's
   ``clk``, with the part of the period that the block's 2.2 ns leaves, and
   take the address at a frame-sync edge. A sample taken at an address change
   can hold a mix of two words for up to one period of the lower ``clk`` and
   must not be used.
4. Allow for the gate latency of the table when the write gate must cover a
   write.
5. Keep the lower instance's ``clk`` running while the bus is in use, also
   while that instance is held in reset.

The block itself never reads the address or frame sync, so a mixed word or a
missed pulse cannot disturb it. This condition keeps design review case S2
open, because the fixed port list has no clock that both instances share. The
sync bus bench (``make check-syncbus``) runs two instances on independent
clocks with the 60 ns hold, and its results are in the design review
(Itabirite-RDC Design Review, section 2).

4 Scan and test mode
====================

The block has 18 chains, 0 to 15 on ``clk`` with 462 or 463 flops each and
16 and 17 on ``pclk`` with 59 and 60. They run from ``scan_in`` on the south
edge to ``scan_out`` on the north edge, and each ends in a lock-up latch that
holds its last bit for half a shift cycle. Shift runs at 25 MHz on both
clocks with ``scan_en`` and ``test_mode`` high. Every clock gate takes
``scan_en`` as its test enable, and in test mode both resets reach every flop
straight from their pins. In functional mode both are low.

``scan_en`` and ``test_mode`` leave on ``scan_en_out`` and ``test_mode_out``
without a register, so the chip drives them once, at the lower instance, and
the stacked chains form 18 chains of twice the length, from the lower
instance's ``scan_in`` to the upper instance's ``scan_out``. The SRAMs are
not scanned, and their inputs are observed through the capture registers.
The SRAMs' BIST is not reachable from the block's ports (section 8).

``scan_en`` may change at a rising shift edge while the clocks run, as a
tester's protocol switches between shift and capture. The chip must launch
it so that it reaches the lower instance's ``scan_en`` pin between 0 and
6.4 ns after that instance's mean ``clk`` arrival at its registers, the
reference of every port budget (section 2.1). The upper instance then
receives it within its own budget at up to 0.6 ns of skew between the
instances' clocks either way (Itabirite-RDC Read Channel, section 9.1).
``test_mode`` is a static mode pin. The chip sets it before a test and
changes it only with the shift clocks stopped.

5 Abutment
==========

Two stacked instances meet at 44 Metal4 pin pairs and at the TopMetal1
supply straps, which stand at the same x in both. Each instance is signed
off alone, against the external delays below, which are all that the
constraints state about the neighbor.

.. table:: External delays at the north and south edges

   ============================================  ========  =======  =========================================  ========
   Ports                                         Clock     Edge     Max                                        Min
   ============================================  ========  =======  =========================================  ========
   ``sync_in``, ``sync_out``                     ``clk``   rising   6.25 ns less 2.2 ns (4.05 ns), both modes  -0.15 ns
   ``scan_in``, chains 0 to 15                   ``clk``   falling  a quarter of the period (10 ns in shift)   0 ns
   ``scan_out``, chains 0 to 15                  ``clk``   rising   a quarter of the period (10 ns in shift)   0 ns
   ``scan_in``, chains 16 and 17                 ``pclk``  falling  a quarter of the period (10 ns in shift)   0 ns
   ``scan_out``, chains 16 and 17                ``pclk``  rising   a quarter of the period (10 ns in shift)   0 ns
   ``scan_en``, shift                            ``clk``   rising   10 ns                                      0 ns
   ``scan_en_out``, shift                        ``clk``   rising   ``scan_en`` + 3.0 ns, pin to pin           +0.6 ns
   ``test_mode`` and ``test_mode_out``                              none, constant in each mode
   ============================================  ========  =======  =========================================  ========

On one sample clock the two 2.2 ns parts of the sync bus take 4.4 ns of the
6.25 ns period, which leaves 1.85 ns for the setup uncertainty (0.19 ns) and
for the clock skew between the two instances' mean arrivals. The minimum
delays of -0.15 ns make each instance keep 0.15 ns of hold on its own part
of the bus, so the two parts together keep 0.3 ns against an upper clock
that arrives late, and hold repair pads both ends of the bus. A larger share
would cost more setup at the slow corner than the 2.2 ns part leaves.

In shift the lower instance's lock-up latch launches ``scan_out`` on the
falling edge, which gives the upper instance's first flop half a shift cycle
of hold against a late clock, for the 0.6 ns of skew between the instances'
shift clocks that the specification allows (Itabirite-RDC Read Channel,
section 9). ``scan_in`` therefore counts its quarter period from the falling
edge, while ``scan_out`` counts from the rising edge that captures it in the
neighbor. On independent sample clocks the sync bus abutment is an
asynchronous crossing, which section 3.2 covers.

``scan_en`` is timed in shift as an input on ``clk``, within 0 to 10 ns of
the mean register arrival, and ``scan_en_out`` follows it 0.6 to 3.0 ns later
pin to pin. The constraints carry the feed-through as output delays of 25.8 ns
and -0.55 ns, which give back the 1.2 ns and 0.05 ns of clock uncertainty that
the timer charges to a path that no register captures. Chains 16 and 17 and
the ``pclk`` clock gates take ``scan_en`` as a crossing from ``clk``, bounded
to half the shift period, so the chip must run ``clk`` and ``pclk`` in phase
while ``scan_en`` changes. Section 4 gives the chip's launch window.

6 Power
=======

6.1 Grid and feeds
------------------

The block's supply pins are TopMetal1 straps 4.0 um wide that run its full
height, 29 for VDD and 29 for VSS. They stand in pairs 8 um apart centre to
centre, every 75.6 um, with VSS centres at x = 31.52 + 75.6 k um and VDD
centres at x = 39.52 + 75.6 k um for k = 0 to 28. Metal1 rails and Metal5
straps over the SRAMs carry the supply down inside the block. Stacked
instances' straps meet at the same x, so their grids join by abutment.

TopMetal2 belongs to the chip, and no block shape uses it. The block's IR
analysis assumes chip TopMetal2 straps running east to west every 200 um
from y = 100 um of the lower instance's origin, with a feed wherever one
crosses a TopMetal1 strap. The die height of 1,481.76 um is no multiple of
200 um, so the upper instance meets the same straps at y = 18.24 + 200 k um
of its own origin, in eight rows where the lower instance has seven. The
static IR-drop limit of 3% per rail is shared. The block is designed to 2%,
and the remaining 1% belongs to the chip's own grid, from its supply to
those feed points (Itabirite-RDC Read Channel, section 8). A chip grid with
another TopMetal2 pitch or direction gives other feed points, and the IR
analysis must then be run again with them (``make feeds``).

6.2 Static IR drop with both feed sets
--------------------------------------

Sign-off's IR check was run once with each instance's feed points, at the
power of the sign-off workload at the typical corner (run 14, release 1.1
layout). Each instance is fed alone, although the two grids join at
the seam. The drops are given below against the limit and the block's
share.

.. table:: Static IR drop by instance (run 14)

   ========  ==========================  ==========  ================  ================  =====  =====
   Instance  Feed rows, y (um)           Feeds, net  VDD drop          VSS drop          Limit  Share
   ========  ==========================  ==========  ================  ================  =====  =====
   Lower     100 to 1,300, 7 rows        203         0.144% (1.72 mV)  0.111% (1.33 mV)  3%     2%
   Upper     18.24 to 1,418.24, 8 rows   232         0.145% (1.74 mV)  0.105% (1.26 mV)  3%     2%
   ========  ==========================  ==========  ================  ================  =====  =====

Both feed sets keep every rail below 0.15%, well inside the block's 2%. The
upper instance's extra row does not lower its VDD drop, since the worst
place, a clock buffer at the east edge (x = 2,194 um, y = 945 um), lies
between rows of both feed sets. The
remaining 1% of the limit is the chip's, from its supply to the feed
points of both instances.

6.3 Supply current and decoupling
---------------------------------

The block holds no decoupling cells. Its rows hold plain filler cells,
because the kit's decap cells broke rule M1.b of the kit's deck in an
earlier layout, and the flow leaves them out. Abutted to logic cells in
both orientations, the decap cells alone pass the deck (``make decap-drc``,
run 14), so the failure arises only in the routed layout, and decap cells
were not tried again in this release. The chip must therefore supply all
decoupling of the block's rails.

The current below comes from the sign-off workload (the testbench's
sustained workload run, 24,000 cycles at 160 MHz with 320 Mb/s out) on the
routed netlist of the release 1.1 layout, in a zero-delay simulation, so glitches
are not counted (run 14, ``make supply-current``). The stretch average
takes the activity of the whole sustained stretch, as sign-off's power check
does. The cycle average and the peaks read 320 single ``clk`` cycles about
the middle of the stretch, each from just after a falling edge, and the
100 ns peak is the highest mean over 16 consecutive cycles. Current is the
power at the corner's nominal supply, and each row's current enters at VDD
and leaves at VSS alike. The SRAM model draws all its power from ``VDD!``,
so the split between ``VDD!`` and ``VDDARRAY!`` is not given, and both join
the block's VDD (section 8).

.. table:: Supply current at the typical corner, 1.20 V, 25 C (mA, run 14)

   ====================================  ===============  =============  ============  ==========
   Rail                                  Stretch average  Cycle average  Peak, 100 ns  Peak cycle
   ====================================  ===============  =============  ============  ==========
   Cells, VDD and VSS                    120.6            119.7          123.2         128.3
   SRAMs, VDD! with VDDARRAY!, and VSS!  4.0              10.0           10.1          25.7
   Block, VDD and VSS pins               124.6            129.7          133.2         153.6
   ====================================  ===============  =============  ============  ==========

.. table:: Supply current at the fast corner, 1.32 V, -40 C (mA, run 14)

   ====================================  ===============  =============  ============  ==========
   Rail                                  Stretch average  Cycle average  Peak, 100 ns  Peak cycle
   ====================================  ===============  =============  ============  ==========
   Cells, VDD and VSS                    134.0            133.0          136.9         142.5
   SRAMs, VDD! with VDDARRAY!, and VSS!  4.8              11.7           11.9          29.3
   Block, VDD and VSS pins               138.8            144.7          148.6         171.2
   ====================================  ===============  =============  ============  ==========

The SRAMs draw their access energy in two cycles of every four (about 16
and 30 mW at the typical corner, against under 1 mW in the other two), so
their cycle average is two and a half times the stretch average, which
treats the enable and the clock as independent. Use the cycle figures for
the SRAMs. The block's current therefore follows a four-cycle pattern
(on the first 1.1 layout, commit 06f1952, a mean of 166 mA at the fast
corner in the cycle of the larger SRAM access and 136 mA in the two quiet
cycles). The largest cycle draws 1,070 pC at the fast corner against
904 pC in an average cycle.

On the first 1.1 layout, OpenROAD's power engine read the same activity
13% higher (172.1 mW against 152.5 mW at the typical corner), almost all of it in the
flip-flops' internal energy (59.3 against 40.8 mW). The Liberty gives their
clock pins both state-dependent tables and a default table, and for a
flip-flop whose data is steady the difference is about the default
table's energy, which OpenROAD appears to add to the state-dependent one. The chip should allow this
margin when it sizes its decoupling.

7 Keep-outs
===========

The LEF abstract obstructs Metal1 to TopMetal1 over the whole outline and
has no shape on TopMetal2, so chip routes cross the block on TopMetal2 only,
beside the chip's own supply straps there. The chip places nothing inside the
outline. Between two stacked instances there is no gap and no halo, because
the north and south pins and the supply straps meet at the shared edge. The
east and west pins on Metal3 need the chip's routing access from outside the
outline. Inside the block, rows stop 10 um short of every SRAM and soft
blockages keep logic out of the SRAM block's outer strips, which needs
nothing from the chip.

8 SRAMs
=======

The block holds six single-port 256x64 SRAMs
(``RM_IHPSG13_1P_256x64_c2_bm_bist``), two per beam in the delay lines, and
no SRAM pin reaches a block port. Their supply pins ``VDD!`` and
``VDDARRAY!`` join the block's VDD and ``VSS!`` its VSS, so the array has no
separate supply. The wrapper ties the inputs below.

.. table:: SRAM tie-offs

   ====================================================  ========  ===========================================
   Pin                                                   Tied to   Reason
   ====================================================  ========  ===========================================
   ``A_BM[63:0]``                                        1         every write is a whole word
   ``A_DLY``                                             1         delay selection (specification, 3.3)
   ``A_BIST_EN``                                         0         BIST off, the functional inputs select
   ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,       0         unused with BIST off
   ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``,
   ``A_BIST_BM``
   ====================================================  ========  ===========================================

The contents survive a reset, and the delay lines refill their valid counts
after one, so the chip needs no memory initialization. A chip memory test
cannot reach these SRAMs, since their BIST inputs are tied inside the block.

9 Abutment results
==================

Two abutted instances were timed flat from the routed netlist and the
extracted wires of each corner, at the slow and fast corners in both modes,
and a pattern was shifted through all 18 pairs of chains with 0.6 ns of skew
either way (Run 11: Scan enable tree and budget, ``make stack`` on the layout
of commit f72b5c7). ``scan_en`` was launched at the lower instance's pin
within the chip's window of section 4 and caught in the upper instance at a
shift edge. When both instances run from one sample clock and one APB clock,
the skew between their clock pins must stay within the limits below. A
positive skew is an upper clock later than the lower one.

.. table:: Skew between the instances' clock pins

   ==========  ==========  ===========  ================================================
   Mode        Late, max   Early, max   Set by
   ==========  ==========  ===========  ================================================
   Functional  0.776 ns    2.577 ns     Sync bus hold at the fast corner, setup at the
                                        slow corner
   Shift       1.437 ns    7.872 ns     ``scan_en`` hold at the fast corner, setup at
                                        the slow corner
   ==========  ==========  ===========  ================================================

At 0.6 ns of skew either way the pair meets sync bus hold and setup in
functional mode. The worst sync slacks are 0.176 ns for hold, at the fast
corner with the upper clock late, and 1.977 ns for setup, at the slow corner
with the upper clock early. In shift the chains keep at least 19.522 ns of
hold and 16.255 ns of setup across the abutment, and ``scan_en``, changed at
a shift edge, keeps 0.837 ns of hold and 7.272 ns of setup in the upper
instance. The shift through both instances read every bit right at the upper
``scan_out`` and at the joint, without delays and with the routed delays of
both corners. The joined nets meet their slew, capacitance and fanout limits,
with a worst slew of 0.262 ns at the slow corner.

The Liberty views are written from the platform's Liberty that sign-off
reads, with ``scan_en`` and ``test_mode`` left free, so they carry the scan
arcs and both feed-throughs. A pair of models in place of the netlists gives
slacks within 2 ps of the flat pair on the sync bus, 6 ps on the chains and
4 ps on the feed-throughs, in every mode, corner and skew. No model slack
exceeds the flat one by more than 2 ps (the ``scan_en`` hold).

``test_mode`` must be changed only with the shift clocks stopped. Changed at
a shift edge from the lower instance's mean arrival, it would keep 0.373 ns of
hold in the upper instance at the fast corner with the upper clock late, but
it reaches the reset bypass of every flop, so the chip sets it before a test
and holds it.

The chip must hold the skew between the instances' clock pins within
0.6 ns, which lies inside the measured limits with 0.176 ns to spare late
and 1.977 ns early. The limits hold only for instances on one clock. With
independent sample clocks the sync bus is an asynchronous crossing
(section 3), and design review case S2 stays open.

10 Coupling
===========

Crosstalk is timed by neither the router nor sign-off. Both read every
coupling capacitance as a capacitance to ground at its nominal value, so
no slack in these notes or in the Liberty views includes the effect of a
neighbor that switches in the same window. The exposure was measured by
timing the release 1.1 layout again on sign-off's extraction, with the
coupling capacitances scaled: by 2 for setup at the slow corner, a neighbor
switching the other way, and by 0 for hold at the fast corner, a neighbor
switching with the victim (run 14, ``make coupling``). The factor applies to
every net at once, clock nets included, which is the worst alignment of
all neighbors and partly cancels on the clock tree. The extraction keeps
only couplings above 0.1 fF as pairs, 25% of the wire capacitance at both
corners, and grounds the smaller ones, which are not scaled.

The worst slack of each class in functional mode is given below. Shift
mode adds nothing binding, since its setup slack stays above 0.5 ns and
its hold equals the functional figures.

.. table:: Slack with coupling grounded and scaled, functional mode (ns, run 14)

   ================================  =========  =========  ======  ==============  ========  ========  ======
   Class                             Setup, x1  Setup, x2  Change  Factor at zero  Hold, x1  Hold, x0  Change
   ================================  =========  =========  ======  ==============  ========  ========  ======
   Coefficient broadcast and update  +0.176     -0.162     -0.338  1.52            +0.218    +0.202    -0.016
   Canceller adder trees             +0.188     -0.394     -0.582  1.32            +0.142    +0.141    -0.001
   Sync bus ports                    +0.184     -0.062     -0.246  1.75            +0.139    +0.108    -0.031
   All port paths                    +0.184     -0.062     -0.246  1.75            +0.139    +0.108    -0.031
   Equalizer                         +0.252     -0.182     -0.434  1.58            +0.161    +0.158    -0.003
   Viterbi ACS                       +0.222     -0.170     -0.392  1.57            +0.239    +0.233    -0.006
   SRAM access, two-cycle read       +1.203     +0.907     -0.296                  +0.358    +0.308    -0.050
   Scan chain links                  +0.132     +0.087     -0.045                  +0.138    +0.129    -0.009
   Crossings                         +3.788     +2.940     -0.848                  +0.169    +0.167    -0.002
   Reset tree                        +3.312     +2.916     -0.396                  +0.168    +0.167    -0.001
   Other                             +0.530     +0.023     -0.507                  +0.141    +0.140    -0.001
   All endpoints                     +0.132     -0.394     -0.526  1.25            +0.138    +0.108    -0.030
   ================================  =========  =========  ======  ==============  ========  ========  ======

Counted twice, the coupling takes setup negative in six classes, by up
to 0.394 ns in the canceller's adder trees, and the functional setup
slack of +0.132 ns, as this session reads it, holds only up to a factor of
1.25. Hold stays positive with every coupling removed, at +0.108 ns on
``sync_out``. The block is
therefore not signed off against crosstalk. A chip flow that analyses
crosstalk must include the block's nets, and the binding classes above are
where it will find the block short.

11 Seam
=======

The abutted seam was checked as layout on a clip of the stacked pair (run
14, ``make seam``). The pair is the macro's GDS twice, the upper instance
directly above the lower, and the clip holds a band 20 um either side of the
shared edge over the full width and 5 um beyond it. The kit's KLayout deck
ran on the clip flat, with its main and extra rules and without the density
and antenna rules, which need the whole chip. Markers within 1 um of the
band's cut edges come from the cut and are counted apart. The connectivity
check extracts Metal1 to TopMetal1 and their vias in the clip. It requires
every north pin of the lower instance to join exactly its south partner and
no other pin, with the joined net's metal equal to the sum of its halves,
and every TopMetal1 strap to cross the seam unbroken on its own net.

.. table:: Seam checks (run 14, release 1.1 layout)

   ===============================================  =============================================
   Check                                            Result
   ===============================================  =============================================
   DRC markers inside the band                      0
   DRC markers within 1 um of the cut edges         7,001, front-end and Metal1 to Metal5 shapes
   North pins joined to their south partner alone   44 of 44
   Supply straps continuous across the seam         58 of 58
   ===============================================  =============================================

Three planted faults failed as they must: a 0.1 um gap between the
instances gave 44 M4.b and 58 TM1.b markers and 102 opens, the upper
instance moved east by one pin pitch gave 102 misses, and a Metal4 bar
across two pin pairs gave a short (``make seam-fault``). The clip cuts every
cell in the band, so devices there are checked only by the deck, and no LVS
ran on the pair.


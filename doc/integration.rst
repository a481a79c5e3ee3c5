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

Layout figures in these notes come from the signed-off layout of release
1.4 (run 18, layout inputs of 3c9439e, ``7_eco.def`` 8d76f426), and every
integration analysis that they quote runs in the release build on that
layout (``make signoff``).

The pin map view ``views/itabirite_rdc_pins.csv`` lists every signal pin
with its direction, edge, layer, position and size, and is written from the
final layout. Every pin stands where release 1.0 placed it (Itabirite-RDC
Specification, section 6.2), and ``make check-pin-map`` holds the built LEF,
DEF and pin map view to that map. The pins of each edge are summarized below
from the pin map view of the release 1.4 layout. Positions are in die
coordinates, y along the east and west edges and x along the north and
south edges. Pin timing is given in the interface document (Itabirite-RDC
Interface, section 1).

.. table:: Pins by edge

   =====  ======  =====  ===========================================================  =====================
   Edge   Layer   Pins   Signals, in order along the edge                             Span (um)
   =====  ======  =====  ===========================================================  =====================
   West   Metal3  67     ``clk``, then ``fe_valid``, ``fe_freq`` and ``rst_n``,       y 25.62 to 1,130.22
                         then ``fe_data_b``, ``fe_data_c`` and ``fe_data_a`` upward
   East   Metal3  87     APB with ``pclk`` and ``presetn`` up to y 496.86, then       y 41.58 to 900.06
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
y = 448.14 um and is asynchronous to ``clk``. Port budgets count from the
mean register arrival, so the chip balances its clock against that mean and
not against the pin. The insertion delay from the pin must stay within
2.7 ns at every corner, with a skew within 0.6 ns. Release 1.4 keeps the
mean arrival of release 1.3 within 3 ps at every corner.

The mean register arrival of a clock is the mean, over its flip-flops and
latches, of the clock arrival midway between the early and the late path,
counted from the edge that triggers the register after an ideal edge at the
clock pin. SRAM clock pins and clock gates are left out. The Liberty views
state it in their headers and the integration SDC repeats them. The
``sg13g2_buf_4`` driver that the SDC sets on the clock pins adds its own
delay, which the chip's timer adds to its own tree.

The figures below were measured by the project's clock check (``make
check-latency``, run 18) on the release 1.4 layout (``7_eco``) in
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
   Slow, 1.08 V, 125 C         1.901      2.005       2.152      0.251       0.962        1.019
   Typical, 1.20 V, 25 C       1.222      1.286       1.408      0.187       0.624        0.642
   Fast, 1.32 V, -40 C         0.833      0.880       0.984      0.152       0.428        0.448
   ==========================  =========  ==========  =========  ==========  ===========  ==========

The chip must keep the ``clk`` high phase at the pin between 45% and 52.5%
of the period, at least 2.81 ns high and 2.97 ns low at 160 MHz, because the
SRAM inputs, the reset release into the SRAM launch registers, the lock-up
latches and the ``scan_in`` budget run between the two edges (Itabirite-RDC
Read Channel, section 4.2). The window holds at the pin, so it includes
the duty-cycle distortion of the chip's own clock tree.
The Liberty views carry the internal part as the ``min_pulse_width`` of
``clk`` (2.018 ns high and 2.014 ns low at the slow corner, run 18), which
the chip's timer checks at the pin, and the integration SDC carries the
window as extra uncertainty between the edges of ``clk``.

``clk`` tracks the disc's channel rate and can run from 160 MHz down to
40 MHz. ``fe_freq`` is a frequency word. A larger word must raise the sample
rate, and the loop gains assume that one LSB moves the rate by 2^-14 of its
nominal value. A synthesizer with a gain more than about twice this figure
needs other ``LOOP`` settings.

2.2 Resets
----------

``rst_n`` and ``presetn`` are asserted asynchronously and must stay low for at
least 4 cycles of the slower of ``clk`` and ``pclk`` (100 ns with ``clk`` at
40 MHz). ``pclk`` must run for at least 4 of its cycles while ``rst_n`` is
asserted, so a ``rst_n`` that begins and ends while ``pclk`` is stopped is not
allowed. Either reset can be applied alone. A ``clk`` reset returns the sample
domain's settings to their defaults, so software must program them again, and
``STATUS.CLK_RST`` shows the reset on the APB side.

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
   ``sync_in``                                   ``clk``   rising   6.25 ns less 2.2 ns (4.05 ns), both modes  -0.15 ns
   ``sync_out``                                  ``clk``   rising   6.25 ns less 2.2 ns (4.05 ns), both modes  -0.25 ns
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
for the clock skew between the two instances' mean arrivals. The chip may
leave up to 0.6 ns of skew between the two instances' clock pins, either
way (section 9). The minimum delays budget 0.40 ns of it for hold: each
instance keeps 0.15 ns on its inputs and 0.25 ns on its outputs, so a lower
instance's outputs and an upper instance's inputs together keep 0.40 ns
against an upper clock that arrives late, and hold repair pads both ends of
the bus. The rest is the pair's own hold margin, which ``make stack``
requires to be 50 ps or more at 0.6 ns on the released layout under the
coupling bound (section 9). The input leg runs from the south edge to the
bus register and has no setup to spare at the slow corner. The output
leg's hold delay cells take about three times as long at the slow corner
as at the fast one, so a 0.45 ns output share, which would budget the
whole 0.6 ns, cost that leg its setup in a trial build: ``sync_out[14]``
missed by 0.206 ns at the slow corner through a 1.07 ns delay cell
(run 18).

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
power of the sign-off workload at the typical corner (run 18, release 1.4
layout, ``make feeds`` in the release build). Each instance is fed alone,
although the two grids join at the seam. The drops are given below against
the limit and the block's share. Sign-off's power reads the zero-delay
workload, so under the timed workload of section 6.3, 48% more, the drops
are about 1.5 times these, still within 0.25%.

.. table:: Static IR drop by instance (run 18)

   ========  ==========================  ==========  ================  ================  =====  =====
   Instance  Feed rows, y (um)           Feeds, net  VDD drop          VSS drop          Limit  Share
   ========  ==========================  ==========  ================  ================  =====  =====
   Lower     100 to 1,300, 7 rows        203         0.150% (1.81 mV)  0.129% (1.54 mV)  3%     2%
   Upper     18.24 to 1,418.24, 8 rows   232         0.153% (1.84 mV)  0.119% (1.43 mV)  3%     2%
   ========  ==========================  ==========  ================  ================  =====  =====

Both feed sets keep every rail below 0.16%, well inside the block's 2%. The
worst place of VDD, a buffer near the northeast corner (x = 1,964 um,
y = 1,255 um), is the same for both feed sets. The remaining 1% of the limit is the
chip's, from its supply to the feed points of both instances.

6.3 Supply current
------------------

The block's supply current comes from the sign-off workload (the
testbench's sustained workload run, 24,000 cycles at 160 MHz with 320 Mb/s
out) on the routed netlist, simulated at each corner with that corner's
delays, written from the flow's extraction of that corner, so that the
glitches the delays bring are counted (``make timed-power``). OpenSTA, the
engine of sign-off's power check, reads the simulator's activity on every
cell pin with the library copy of the timing views (section 6.4). Current
is the power at the corner's nominal supply, and each row's current enters
at VDD and leaves at VSS alike.

The simulator writes its activity file about 18 times slower than it
simulates, so the timed stretch is the first 1,280 cycles of the sustained
stretch (3,881.35 to 11,881.35 ns), not all 24,000. A second run of each
corner writes the first half alone, and ``make timed-power`` fails where
the two halves differ by more than 2%. Over the same 1,280 cycles the
zero-delay simulation reads within 0.3% of the whole sustained stretch at
every corner, so the stretch stands for the workload. The table gives
these checks (release 1.4 layout, run 18).

.. table:: Timed stretch against its halves and the zero-delay workload (mW)

   ========  =======  ==========  ===========  ==========  ==============  ========
   Corner    Timed    First half  Second half  Zero-delay  Zero-delay,     Glitches
             stretch                           stretch     whole workload
   ========  =======  ==========  ===========  ==========  ==============  ========
   slow      204.01   203.36      204.89       137.69      137.31          +48.2%
   typical   247.08   246.94      247.52       166.87      166.44          +48.1%
   fast      305.13   304.99      305.64       204.34      203.81          +49.3%
   ========  =======  ==========  ===========  ==========  ==============  ========

The glitches double the transitions: over the slow corner's stretch a net
outside the clock tree makes 0.59 transitions per ``clk`` cycle on average,
against 0.29 without delays. The stretch average is OpenSTA's reading of
the whole timed stretch. The cycle
figures read 160 single ``clk`` cycles from the start of the stretch's
second half (7,881.35 ns), each from 0.1 ns after a falling edge, in the
value dump of the same run. Each transition there charges its driver's
internal energy and, when it rises, its net's capacitance (specification,
section 8.1). OpenSTA reads the cells of the same 160 cycles 13.1% above
this model at the slow corner, 12.6% at the typical and 9.5% at the fast
corner, for the reason that section 6.4 gives. The cells' cycle figures
are therefore the model's scaled to OpenSTA's reading of those cycles, and
the SRAMs' are the model's own, which charges each access in its cycle.
The 100 ns peak is the highest mean over 16 consecutive cycles. The SRAM
model draws all its power from ``VDD!``, so the split between ``VDD!`` and
``VDDARRAY!`` is not given, and both join the block's VDD (section 8). The
tables give the current by corner (release 1.4 layout, run 18).

.. table:: Supply current at the slow corner, 1.08 V, 125 C (mA)

   ====================================  ===============  =============  ============  ==========
   Rail                                  Stretch average  Cycle average  Peak, 100 ns  Peak cycle
   ====================================  ===============  =============  ============  ==========
   Cells, VDD and VSS                    185.3            187.5          191.2         202.9
   SRAMs, VDD! with VDDARRAY!, and VSS!  3.6              9.1            9.1           24.0
   Block, VDD and VSS pins               188.9            196.6          200.3         225.6
   ====================================  ===============  =============  ============  ==========

.. table:: Supply current at the typical corner, 1.20 V, 25 C (mA)

   ====================================  ===============  =============  ============  ==========
   Rail                                  Stretch average  Cycle average  Peak, 100 ns  Peak cycle
   ====================================  ===============  =============  ============  ==========
   Cells, VDD and VSS                    201.9            203.6          208.2         221.6
   SRAMs, VDD! with VDDARRAY!, and VSS!  4.0              9.7            9.7           25.7
   Block, VDD and VSS pins               205.9            213.4          217.9         243.4
   ====================================  ===============  =============  ============  ==========

.. table:: Supply current at the fast corner, 1.32 V, -40 C (mA)

   ====================================  ===============  =============  ============  ==========
   Rail                                  Stretch average  Cycle average  Peak, 100 ns  Peak cycle
   ====================================  ===============  =============  ============  ==========
   Cells, VDD and VSS                    226.4            228.2          233.8         250.6
   SRAMs, VDD! with VDDARRAY!, and VSS!  4.8              11.2           11.2          29.0
   Block, VDD and VSS pins               231.2            239.5          245.0         276.7
   ====================================  ===============  =============  ============  ==========

The simulator filters a pulse at a cell's output that is shorter than the
delay of the cell path, as SDF annotation does by default, and it has no
option for this. Its pulse limits come from the SDF file instead, where
each cell path can carry a reject limit below its delay, and a limit above
the delay acts as the delay. The first 320 cycles of the stretch were run
again at the slow corner with every cell path's limit set to half its
delay and to zero, which passes every pulse as a transport delay would
(``make timed-pulses``). The zero-delay run of the same cycles filters
every glitch, and is as far as a run can go the other way. The table gives
OpenSTA's reading of each. It was taken on the release 1.3 layout (ff92d81,
``7_eco.def`` 710cd69e) and not again on release 1.4, whose glitch share
it matches within 0.2 points (first table).

.. table:: Power of the first 320 timed cycles by pulse limit, slow corner

   ===========================================  ==========  ==================
   Pulse limit of each cell path                Power (mW)  Against the figure
   ===========================================  ==========  ==================
   Every pulse filtered (zero-delay run)        138.26      -31.9%
   The path's delay (inertial, the figure)      202.88
   Half the path's delay                        259.41      +27.9%
   None (transport)                             404.60      +99.4%
   ===========================================  ==========  ==================

A cell does not pass a full pulse much shorter than its own delay, so the
transport run counts glitches that the layout filters, and no run here
shows that the inertial figure counts too many. A pulse a little shorter
than the delay still swings the output part of the way and draws some
charge, which the inertial run leaves out. The figures of this section
therefore take the inertial run as it stands.

The SRAMs draw their access energy in two cycles of every four, so their
cycle average is more than twice the stretch average, which treats the
enable and the clock as independent. Use the cycle figures for the SRAMs.
The block's current therefore follows a four-cycle pattern. In the model
the heaviest dumped cycle switches 1,594 pC at the fast corner, against
1,372 pC in an average cycle. Sign-off's power check reads the zero-delay
activity of the whole sustained stretch, so its figure is low for the
workload by the glitch share of the first table.

6.4 Power in the timing views
-----------------------------

Each corner's Liberty view carries the block's power under the sign-off
workload: a cell leakage (``leakage_power``, related to VDD) and an
``internal_power`` group on ``clk`` and on ``pclk`` that holds the energy of
one clock cycle as its rise energy, with no fall energy. Every signal pin
names VDD as its ``related_power_pin`` and VSS as its
``related_ground_pin``. A timer that charges the clock pins at their
clocks' rates reads the block's workload power from the view: leakage plus
each clock's energy times its rate.

The figures come from OpenSTA's power analysis, the engine of sign-off's
power check, on the routed layout at each corner, with one copy of the
platform's libraries, that corner's extracted wires and the timed activity
of section 6.3 at that corner, read on every cell pin, so the glitches are
counted. The clock pins are charged at 160 MHz for ``clk`` and 50 MHz for
``pclk``. A cell belongs to ``pclk`` when ``pclk`` alone clocks it or
launches the data at its outputs (the ``pclk`` tree, its 128 registers and
the logic behind them), and every other cell, the SRAMs included, to
``clk``. The views give the figures below (release 1.4 layout, run 18).

.. table:: Power in the Liberty views, timed sign-off workload

   ===============  =======  ==========  ===========  =========
   Corner           Leakage  clk energy  pclk energy  Total at
                    (uW)     (pJ/cycle)  (pJ/cycle)   rate (mW)
   ===============  =======  ==========  ===========  =========
   slow, 1.08 V     118.5    1,272.7     5.04         204.01
   typical, 1.20 V  68.4     1,541.9     6.23         247.08
   fast, 1.32 V     218.8    1,903.3     7.58         305.13
   ===============  =======  ==========  ===========  =========

The energies hold for the workload's activity. A chip that runs the
channel at another activity must scale the ``clk`` energy: the clock tree
and the flip-flops' clock pins run with the clock whatever the data, and
the rest follows the data's toggle rate. The ``pclk`` energy holds for an
idle APB, and an access adds to it.

The view check holds each view's power to the timed figure of the same
layout at its corner (section 6.3) within 1%. At the typical corner it
also holds the zero-delay figure of the whole sustained stretch, which
reads the activity that sign-off reads, to sign-off's figure within 1%:
166.44 mW against 166.50 mW (-0.04%, run 18). Both reports name the layout by the
checksum of its DEF, and the check fails where either is missing or of
another layout.

OpenSTA charges a pin's ``internal_power`` table that has no ``when``
condition on every transition of the pin, on top of the tables whose
conditions hold. The dump's model of section 6.3 charges such a table only
where no conditional table holds, and reads each driver at a fixed input
slew. On the same 160 timed cycles OpenSTA reads the cells 13.1%, 12.6%
and 9.5% above that model at the slow, typical and fast corners, and the
block 9.3%, 8.9% and 6.1% above it (``make timed-power``). That is the
measured difference between the engine and the model on this design. The
views and the currents keep OpenSTA's figures, which sign-off reads.

6.5 Decoupling and droop
------------------------

The block holds 3.515 nF between VDD and VSS at the slow corner, 1.924 nF
of it in its decap cells and the rest in idle logic, the SRAMs and wires
resting at 1 (Itabirite-RDC Read Channel, section 8.1, release 1.4
layout). The decap cells add 40 uA of leakage at the typical corner. Under
the timed workload at the slow corner the block draws 189.7 mA on average
(section 6.3), and its current follows the sample clock. The table gives
the dump model's current through the heaviest of the 160 dumped cycles
(the second, 1,263 pC switched), unscaled, in steps of 0.5 ns, counted from
0.1 ns after a falling edge of ``clk`` at the pin, so the rising edge at the
pin falls 3.0 ns into the cycle (release 1.4 layout, run 18, ``make
timed-power``).

.. table:: Block current through the heaviest dumped cycle, slow corner, model

   ==============  =========  ======================
   Time in cycle   Mean (mA)  Highest 50 ps bin (mA)
   ==============  =========  ======================
   0.0 to 0.5 ns   286.8      303.4
   0.5 to 1.0 ns   264.7      278.3
   1.0 to 1.5 ns   250.7      259.4
   1.5 to 2.0 ns   387.5      778.1
   2.0 to 2.5 ns   155.7      209.9
   2.5 to 3.0 ns   62.5       96.3
   3.0 to 3.5 ns   14.9       32.7
   3.5 to 4.0 ns   2.0        5.9
   4.0 to 4.5 ns   9.4        20.5
   4.5 to 5.0 ns   75.5       195.4
   5.0 to 5.5 ns   426.0      860.5
   5.5 to 6.0 ns   421.1      541.2
   6.0 to 6.25 ns  343.8      406.9
   ==============  =========  ======================

The clock tree's insertion delay of about 2.0 ns places both edges of the
tree inside the cycle. The falling edge switches the tree at about 1.9 ns,
and the rising edge reaches the registers at about 5.0 ns, where the peak
of 861 mA lies. The logic then settles into the first 2.5 ns of the next
cycle. The SRAMs are accessed in every second cycle, most heavily in every
fourth.

The droop analysis (``make droop``) reads the 24 dumped cycles about the
heaviest one (176.1 mA on average, 863 mA in the highest 50 ps bin) with
the tile resistances of the feeds' IR runs (``make feeds``), both on the
release 1.4 layout in the release build (run 18).

The droop of 26.4 mV with ideal feeds, 28.2 mV with the upper instance's,
holds only while the chip keeps the impedance at the feeds low. At the feed
points of each instance together, the chip's loop impedance between VDD
and VSS must stay at or below 50 mOhm from DC to 880 MHz, above which the
block's own capacitance carries the current. The analysis models it as
50 mOhm in series with 9 pH, and the droop is then 52.0 mV with the lower
instance's feeds and 52.8 mV with the upper's, against the 60 mV of the
specification. The largest flat impedance that holds 60 mV is 64.9 mOhm to
697 MHz. A chip grid that
feeds the block at other points must rerun ``make feeds`` and ``make
droop``, which read the feed points of section 6.1.

7 Keep-outs
===========

The LEF abstract obstructs Metal1 to TopMetal1 over the whole outline,
except a clearance around each pin shape: the shape grown by its layer's
minimum spacing, 0.21 um on Metal3 and Metal4 and 1.64 um around the
TopMetal1 straps. No shape of another net lies within that distance of a
pin in the signed-off layout (``make check-lef`` reads every shape), and no
chip wire fits into a clearance, so chip metal inside the outline can only
land on a pin. The chip reaches each east and west pin on Metal3 and each
north and south pin on Metal4 with a wire that crosses the edge on the
pin's own track, and drops TopVia2 vias from its TopMetal2 grid onto the
straps. TopMetal2 holds no shape of the abstract, so chip routes cross the
block there. ``make harness`` places two abutted abstracts in a harness
with a 20.16 um margin and routes 396 nets to ports on its edge: the 67
west and 87 east pins of each instance, the 44 south pins of the lower
instance and the 44 north pins of the upper one. The 44 pin pairs between
the instances are joined by abutment, and a TopMetal2 grid is dropped onto
the 116 TopMetal1 straps. Each port is offset four tracks from its pin, so
every wire turns in the margin and enters the outline on the pin's own
track. The harness routes with no router violation, no open and no chip
shape over an obstruction, and a covered west, south or north pin, a moved
pin layer, an open, a lost port, a port off the edge and a bare strap each
fail it (``make harness`` and ``make harness-fault``, run 18). The chip
places nothing inside the outline, and two stacked instances need no gap and
no halo, because the north and south pins and the straps meet at the
shared edge. Inside the block, rows stop 10 um short of every SRAM and soft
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

Two abutted instances were timed flat from the routed netlist and sign-off's
extraction of the same layout, at the slow and fast corners in both modes,
with coupling counted once as sign-off reads it and under the bound of the
specification (section 4.3), twice at the slow corner for setup and not at
all at the fast corner for hold (run 18, ``make stack`` on the release 1.4
layout). A pattern was shifted through all 18 pairs of chains at 0.6 ns of
skew either way. ``scan_en`` was launched at the lower instance's pin
within the chip's window of section 4 and caught in the upper instance at
a shift edge. When both instances run from one sample clock and one APB
clock, the skew between their clock pins must stay within 0.6 ns. The sync
bus constraints budget 0.40 ns of it (section 5), and the pair's measured
margin holds the rest. A positive skew is an upper clock later than the
lower one.

.. table:: Worst slack across the abutment under the coupling bound, 0.6 ns of skew (ns)

   ===================  ==============  ===========================
   Check                At 0.6 ns       Where
   ===================  ==============  ===========================
   Sync bus setup       +1.679          slow x2 func, skew -0.6
   Sync bus hold        +0.166          fast x0 func, skew +0.6
   Chains, setup        +16.352         slow x2 shift, skew -0.6
   Chains, hold         +19.517         fast x0 shift, skew +0.6
   ``scan_en``, setup   +6.071          slow x2 shift, skew -0.6
   ``scan_en``, hold    +0.829          fast x0 shift, skew +0.6
   ===================  ==============  ===========================

At 0.6 ns of skew either way every check across the abutment keeps at
least 50 ps, and ``make stack`` fails where one does not. The upper clock
may be at most 0.766 ns late, or 0.716 ns with 50 ps kept, which the sync
bus hold sets at the fast corner without coupling, and at most 2.279 ns
early, or 2.229 ns with 50 ps kept, which the sync bus setup sets at the
slow corner with coupling counted twice. The joined nets meet their slew,
capacitance and fanout limits, with a worst slew of 0.225 ns at the slow
corner. The pattern shifted through the 18 chain pairs arrived whole at
plus and minus 0.6 ns, untimed and with the slow corner's delays (5,208
bits at the upper ``scan_out`` pins and 12,738 at the joint, none wrong).
The pair was timed on sign-off's extraction of the same layout, from a
sign-off run of its parasitics check alone.

A pair of Liberty models in place of the netlists gives slacks within a few
picoseconds of the flat pair on sign-off's extraction. ``test_mode`` must be
changed only with the shift clocks stopped, because it reaches the reset
bypass of every flop, so the chip sets it before a test and holds it. The
limits hold only for instances on one clock. With independent sample clocks
the sync bus is an asynchronous crossing (section 3), and design review
case S2 stays open.

10 Coupling
===========

Sign-off reads every coupling capacitance as a capacitance to ground at its
nominal value. The block is closed against the crosstalk bound of the
specification (Itabirite-RDC Read Channel, section 4.3): setup and recovery
at the slow corner with every coupling pair of sign-off's extraction counted
twice, a neighbor switching the other way, and hold and removal at the fast
corner with none, a neighbor switching with the victim, in functional and
shift mode. The routing and ECO stages repair against that bound, and
``make coupling`` is a gate that fails on any negative endpoint under it. The
extraction keeps couplings above 0.1 fF as pairs, 22% of the wire
capacitance of the release 1.4 layout at both corners, and grounds the
smaller ones, which are not scaled. The factor applies to every net at once,
clock nets included.

On the release 1.4 layout every endpoint keeps positive slack under the
bound (run 18): setup +0.021 ns with coupling counted twice, at the sync
bus input ``sync_in[11]``, and hold +0.106 ns without coupling, at the
front-end input ``fe_data_a[7]``. Couplings above 0.1 fF make up 22% of the
wire capacitance at both corners. The worst slack of each class in
functional mode is given below. Shift mode keeps at least +0.049 ns of
setup under the bound, on the ``scan_en`` feed-through, and +0.106 ns of
hold.

.. table:: Slack with coupling grounded and scaled, functional mode (ns, run 18)

   ================================  =========  =========  ======  ========  ========
   Class                             Setup, x1  Setup, x2  Change  Hold, x1  Hold, x0
   ================================  =========  =========  ======  ========  ========
   Coefficient broadcast and update  +0.185     +0.050     -0.135  +0.199    +0.192
   Canceller adder trees             +0.287     +0.040     -0.247  +0.136    +0.135
   Sync bus ports                    +0.102     +0.021     -0.081  +0.135    +0.125
   Other ports                       +0.102     +0.021     -0.081  +0.119    +0.106
   Equalizer                         +0.375     +0.109     -0.266  +0.127    +0.122
   Viterbi ACS                       +0.350     +0.107     -0.243  +0.230    +0.223
   SRAM access, two-cycle read       +0.964     +0.582     -0.382  +0.309    +0.264
   Scan chain links                  +0.093     +0.064     -0.029  +0.112    +0.112
   Crossings                         +4.099     +3.657     -0.442  +0.140    +0.138
   Reset tree                        +4.393     +4.329     -0.064  +0.166    +0.165
   Other                             +0.482     +0.267     -0.215  +0.129    +0.122
   All endpoints                     +0.093     +0.021     -0.072  +0.112    +0.106
   ================================  =========  =========  ======  ========  ========

The canceller's adder trees and the coefficient update lose most to the
bound, 0.25 and 0.14 ns, and keep +0.040 and +0.050 ns. A chip flow that
analyses crosstalk with the bound finds the block met, as one that reads
coupling once does.

``make glitch-screen`` lists every net on which a glitch is a failure (the
clock networks, the reset trees after their synchronizers, and the trees of
``scan_en`` and ``test_mode``) with its coupling as a share of its
capacitance and its largest aggressor, against the specification's limit of
30%. The ECO stage gave the 98 nets that were over it before the spare
and decap cells three times the minimum spacing, and the 2 that the decap
pass took over it afterwards. The release 1.4 layout passes the screen,
with 5,826 nets within the limit and the worst at 30.0% (run 18).

.. table:: Glitch screen of the release 1.4 layout by group (run 18)

   ==========  =====  ====  ============================
   Group       Nets   Over  Worst share
   ==========  =====  ====  ============================
   Clock       1,840  0     27.2%
   Reset       1,769  0     29.8%
   scan_en     2,192  0     30.0%
   test_mode   25     0     27.6%
   ==========  =====  ====  ============================

The chip may route TopMetal2 over the block without a keep-out over these
nets. The screen also counts, on every one of them, a switching TopMetal2
plane over its whole routed length (specification, section 4.3), and holds
the share with that plane to the swept limit of each cell type that the net
drives. No chip wire couples more than the plane, and the block's own
TopMetal1 straps only shield it. The receivers that come closest to their
limits on the release 1.4 layout are given below, with the least headroom
first (``make glitch-screen`` with the receiver sweep of ``make
glitch-sweep``, run 18).

.. table:: Share with a chip plane against the receiver's limit, release 1.4 layout

   ==========================  =====================  ===============  =====
   Receiver                    Worst net              With chip plane  Limit
   ==========================  =====================  ===============  =====
   ``sg13g2_inv_1`` ``A``      ``net49784``           34.0%            40.6%
   ``sg13g2_buf_1`` ``A``      ``net81244``           37.0%            44.9%
   ``sg13g2_buf_2`` ``A``      ``net68404``           35.0%            45.2%
   Scan flip-flop ``D``        ``net14114``           35.7%            46.7%
   ``sg13g2_inv_4`` ``A``      ``net40124``           28.9%            40.2%
   ==========================  =====================  ===============  =====

11 Seam
=======

The abutted seam was checked as layout on a clip of the stacked pair (run
18, ``make seam`` on the release 1.4 layout). The pair is the macro's GDS
twice, the upper instance
directly above the lower, and the clip holds a band 20 um either side of the
shared edge over the full width and 5 um beyond it. The kit's KLayout deck
ran on the clip flat, with its main and extra rules and without the density
and antenna rules, which need the whole chip. Markers within 1 um of the
band's cut edges come from the cut and are counted apart. The connectivity
check extracts Metal1 to TopMetal1 and their vias in the clip. It requires
every north pin of the lower instance to join exactly its south partner and
no other pin, with the joined net's metal equal to the sum of its halves,
and every TopMetal1 strap to cross the seam unbroken on its own net.

.. table:: Seam checks (run 18, release 1.4 layout)

   ===============================================  =============================================
   Check                                            Result
   ===============================================  =============================================
   DRC markers inside the band                      0
   DRC markers within 1 um of the cut edges         9,136, front-end and Metal1 to Metal5 shapes
   North pins joined to their south partner alone   44 of 44
   Supply straps continuous across the seam         58 of 58
   ===============================================  =============================================

Three planted faults failed as they must on the release 1.4 layout: a
0.1 um gap between the instances gave 44 M4.b and 58 TM1.b markers and
opens, the upper instance moved east by one pin pitch gave misses, and a
Metal4 bar across two pin pairs gave a short (``make seam-fault``, run
18). The clip cuts every
cell in the band, so devices there are checked only by the deck, and no LVS
ran on the pair.


12 Spare cells
==============

The block holds 111 groups of spare cells in its base layers, 1,998 cells
and 33,432 um2 in the release 1.4 layout (run 18), spread over the units by their logic (specification, section
6.4). Each group holds two each of ``sg13g2_nand2_2``,
``sg13g2_nor2_2``, ``sg13g2_inv_4`` and ``sg13g2_sdfrbpq_1``, one each of
``sg13g2_buf_4``, ``sg13g2_mux2_2``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_2``,
``sg13g2_o21ai_1`` and ``sg13g2_tiehi``, and four ``sg13g2_tielo`` that tie
the inputs. Every input is tied low, every output is open, and the names
start with ``spare_``. The spare registers are scan flops with their clock
pins tied low, and they stay off the scan chains while their clocks are
tied. The equivalence check, LVS and sign-off take the spares as placed.

A metal-only fix is an ECO on the released database. It takes the spare's
inputs off their tie net, joins them and the spare's output to the logic,
and routes only the nets that it touched again, with every cell, its place
and the base layers unchanged. The LEF abstract, the pins and the supply
straps stay as they are, so the chip needs no change for such a fix, but
the timing views and the netlist must be taken again.

A spare register that a fix uses takes the clock of its unit's registers,
as the table below gives, from the nearest leaf of that clock's tree. The
fix must also stitch it into a chain of the same clock, with its scan data
from a neighbouring flop on the chain and its scan enable from the
``scan_en`` tree, and enter it in the chain list, or the scan check of the
block fails on it. The chip's scan patterns must then be generated again,
because that chain is one flop longer.

.. table:: Clock of a used spare register

   ================  ==========================================
   Unit              Clock
   ================  ==========================================
   ``u_regs``        ``pclk``
   ``u_cfg_cdc``     ``clk`` or ``pclk``, as the side that the
                     fix changes
   Every other unit  ``clk``
   ================  ==========================================

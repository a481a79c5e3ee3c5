..
   ===========================================================================
   integration.rst  Notes for chip integration
   ===========================================================================

==================================
Itabirite-RDC Integration Notes
==================================

1 Placement and stacking
========================

The chip stacks two instances, one per pickup, north over south. Every north
pin sits at the same x offset and on the same layer (Metal4) as its south
partner, so the lower instance's ``sync_out``, ``scan_out``, ``scan_en_out``
and ``test_mode_out`` meet the upper instance's ``sync_in``, ``scan_in``,
``scan_en`` and ``test_mode`` by abutment. The lower instance's south pins and
the upper instance's north pins are the chip's connections. The TopMetal1
supply straps line up north to south, so the two grids join by abutment too.

2 Clocks
========

``clk`` enters at the southwest corner pin. Port budgets count from the mean
clock arrival at the block's registers, so the chip balances its clock
against that mean and not against the pin. The insertion delay from the pin
is at most 2.7 ns at every corner.

``fe_freq`` is a frequency word. A larger word must raise the sample rate,
and the loop gains assume that one LSB moves the rate by 2^-14 of its nominal
value. A synthesizer with a gain more than about twice this figure needs
other ``LOOP`` settings.

3 Servo sync bus
================

``sync_in`` is registered once on the instance's ``clk`` and leaves on
``sync_out``. Each instance's internal part of the path between two stacked
instances fits 2.2 ns of the 6.25 ns period. The write gate (bit 23) passes a
two-flop synchronizer before the block uses it, so a capture across two
different sample clocks cannot disturb the holds. The address bits (22:1) and
frame sync (bit 0) are forwarded without synchronization. When the two
instances run on independent sample clocks, the chip must therefore sample the
upper instance's ``sync_out`` as a bus that can change at any time, for
example by holding it stable for several cycles and reading it twice. This is
an open point of the design review (S2).

4 Scan
======

The block has 18 chains, 0 to 15 on ``clk`` and 16 and 17 on ``pclk``, which
run from ``scan_in`` on the south edge to ``scan_out`` on the north edge. Each
chain ends in a lock-up latch that holds its last bit for half a shift cycle,
so an abutted instance whose shift clock arrives up to 0.6 ns later still
captures the right bit. Shift runs at 25 MHz with ``scan_en`` and
``test_mode`` high, and in test mode both resets reach every flop directly
from their pins.

5 Power
=======

The block's supply pins are TopMetal1 straps that run its full height.
TopMetal2 belongs to the chip and no block shape uses it. The static IR-drop
limit of 3% per rail is shared: the block is designed to 2% with feeds only
where the chip's TopMetal2 straps cross the block's TopMetal1 straps, and the
chip's own grid keeps the remaining 1%.

6 Resets
========

``rst_n`` and ``presetn`` are asserted asynchronously and must stay low for at
least 4 cycles of the slower of ``clk`` and ``pclk``. Either can be applied
alone. A ``clk`` reset returns the sample domain's settings to their defaults,
so software must program them again, and ``STATUS.CLK_RST`` shows the reset on
the APB side.

7 Abutment results
==================

Two abutted instances were timed flat from the routed netlist and its
parasitics, at the slow and fast corners in both modes, and a pattern was
shifted through all 18 pairs of chains with 0.6 ns of skew either way
(Run 08: Two abutted instances, on the layout of commit aff4108). When
both instances run from one sample clock and one APB clock, the skew
between their clock pins must stay within the limits below. A positive
skew is an upper clock later than the lower one.

.. table:: Skew between the instances' clock pins

   ==========  ==========  ===========  ================================================
   Mode        Late, max   Early, max   Set by
   ==========  ==========  ===========  ================================================
   Functional  0.46 ns     3.3 ns       Sync bus hold at the fast corner, setup at the
                                        slow corner
   Shift       0.88 ns     10.2 ns      ``scan_en`` changed on a shift edge at the lower
                                        instance's pin
   ==========  ==========  ===========  ================================================

The functional late limit is less than 0.6 ns, because the sync ports
keep no hold margin for skew between instances, and at 0.6 ns the sync
bus misses hold by 0.132 ns. This stays open until the macro's
constraints change. The chains alone allow about half a shift period
either way, through the lock-up latches. ``test_mode`` must be changed
with the shift clocks stopped.

The Liberty views carry no arc through ``scan_en`` to ``scan_en_out`` or
``test_mode`` to ``test_mode_out``, so shift mode across a pair is timed
on the netlist. ``scan_in`` of chains 1 to 5 loads its driver with up to
0.22 pF of wire. The limits hold only for instances on one clock. With
independent sample clocks the sync bus is an asynchronous crossing
(section 3).

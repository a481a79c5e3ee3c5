..
   ===========================================================================
   11-scan-enable.rst  Scan enable tree and its shift budget
   ===========================================================================

========================================
Run 11: Scan enable tree and budget
========================================

Design review H3 found ``scan_en`` timed in no mode. Both modes held it
constant, and the layout left it free but without a launch, so repair built
its 7,678 loads into chains for fanout alone. On the 1.0 layout the tree had
1,703 cells and its loads sat 1 to 47 cells deep, ``scan_en`` took up to
14.85 ns to an SE pin and 5.99 ns to ``scan_en_out`` at the slow corner, and a
stacked pair changing it at a shift edge missed setup by 0.244 ns. The chip was
asked to change it only with the shift clocks stopped.

This run covers the layout of commit f72b5c7, built with ``make all eco`` on
the RTL of commit 14b00c1 and timed with ``make ci-layout ci-timing``, the
sign-off command's slack, sdc, constrained, exceptions and electrical checks,
``make stack-timing stack-timing-fault stack-scan stack-scan-fault`` and the
views of the stack's models. The same RTL with the 1.0 flow gives the baseline.

1 Cause and fix
===============

The tree is now built in the placement stage from the placed loads
(``flow/scan_enable.tcl``). The loads are halved along the longer side of
their box until a group holds at most 8 (4 above the leaves), each group gets
a buffer at its centre, and the port buffer drives the top of the tree and,
on a branch of its own, the buffer of ``scan_en_out``. These buffers are kept
against setup repair, which else took them out and strung the net into a
chain again. The layout times ``scan_en`` from the mean ``clk`` arrival at the
functional period and holds the feed-through to 0.6 to 2.5 ns, so repair
works on its arrival like any other net.

Shift mode no longer holds ``scan_en``. ``constraints/scan_enable.sdc`` takes
it within 0 to 10 ns of the mean ``clk`` arrival, holds ``scan_en_out`` 0.6
to 3.0 ns behind it, and bounds the ``pclk`` side's enable pins as a crossing
to 20 ns (Itabirite-RDC Read Channel, section 9.1). A first version gave
``scan_en`` an input delay on each clock and cut the cross-clock launches with
false paths. Sign-off failed it: the false paths matched no path in its count,
and the crossings they removed had no bound.

::

   FAIL  exceptions   fail paths: 2 of 12 exceptions match no path in any mode
   FAIL  constrained  fail crossings/shift: clk to pclk: no bound on the paths to
                      u_cfg_cdc.held_address[10]$_DFF_P_/SCE ... and 124 more

2 Tree
======

The placement stage built 1,364 buffers in 5 levels (1,024, 256, 64, 16 and
4) and removed the 1,656 cells of the tree that fanout repair had made after
global placement. Repair then added repeaters on the long wires and the hold
stage padded the feed-through. The report of ``make eco_timing`` reads:

::

   SCAN_EN slow 7678 loads, 2129 cells, 15 to 25 cells deep, scan_en_out 16 deep; SE 1.521 to 4.004 ns, scan_en_out 1.861 to 2.059 ns
   SCAN_EN fast 7678 loads, 2129 cells, 15 to 25 cells deep, scan_en_out 16 deep; SE 0.655 to 1.627 ns, scan_en_out 0.792 to 0.874 ns

The 1.0 database, timed with the same report and constraints, compares as
follows (pin-to-pin delays in ns, routed wires of each layout).

.. table:: Scan enable tree, 1.0 against this run

   ==========================  ================  ================
   Figure                      1.0 (34dc6ce)     This run
   ==========================  ================  ================
   Cells                       1,703             2,129
   Cells from pin to a load    1 to 47           15 to 25
   SE pins, slow               0.207 to 14.850   1.521 to 4.004
   SE pins, fast               0.082 to 5.574    0.655 to 1.627
   ``scan_en_out``, slow       5.102 to 5.985    1.861 to 2.059
   ``scan_en_out``, fast       1.811 to 2.114    0.792 to 0.874
   ==========================  ================  ================

3 Timing
========

Sign-off's slack, sdc, constrained, exceptions and electrical checks passed.
The worst ``scan_en`` slacks in shift are given below in ns. The worst setup at
the slow corner is a ``pclk`` clock gate under the 20 ns crossing bound.

.. table:: Sign-off slack of scan_en in shift (ns)

   ===============================================  ========  ========
   Endpoint                                         Slow      Fast
   ===============================================  ========  ========
   SE pins, setup                                   +4.760    +7.691
   SE pins of falling-edge flops, setup             +6.194    +7.691
   SE pins, hold                                    +1.520    +0.601
   ``scan_en_out``, setup                           +0.923    +2.119
   ``scan_en_out``, hold                            +1.273    +0.197
   ===============================================  ========  ========

In sign-off the functional slack did not drop against the baseline (11 ps
better in setup, 10 ps in hold), though the flow's own figure reads 44 ps
worse, since the repaired paths differ between the two layouts. Neither
reaches the +0.230 ns of 1.0, which the baseline on this RTL already misses. Other layouts of this work
(the variants of section 1) ranged from +0.023 to +0.168 ns in the flow, so
run-to-run spread is larger than the change.

.. table:: Functional slack (ns)

   ==========================  ==============  ==============  ==============
   Check                       1.0, sign-off   Baseline        This run
   ==========================  ==============  ==============  ==============
   Setup, slow, flow           +0.202          +0.118          +0.074
   Setup, slow, sign-off       +0.230          +0.102          +0.113
   Hold, fast, flow            +0.140          +0.140          +0.141
   Hold, fast, sign-off        +0.128          +0.131          +0.141
   ==========================  ==============  ==============  ==============

``make ci-layout ci-timing`` passed, with shift at +0.694 ns setup (slow) and
+0.109 ns hold (fast) in the flow.

4 Stacked pair
==============

``scan_en`` binds again in shift, launched at the lower instance's pin 0 to
6.4 ns after its mean ``clk`` arrival (2.131 ns slow, 0.886 ns fast, measured
on the flat pair). ``make stack-timing`` passed all 64 cases.

::

   STACK upper clock at most 0.776 ns late (sync hold, fast func)
   STACK upper clock at most 2.577 ns early (sync setup, slow func)
   PASS  stack-timing: 64 cases

.. table:: scan_en between the instances, flat (ns)

   =====  =========  =========  =========  =========
   Check  Slow -0.6  Slow +0.6  Fast -0.6  Fast +0.6
   =====  =========  =========  =========  =========
   Setup  7.272      7.872      9.881      10.481
   Hold   3.469      2.869      1.437      0.837
   =====  =========  =========  =========  =========

The models agree with the flat pair within 4 ps on the feed-throughs. The
timing fault target first passed as a target, since the joined nets' worst
slew at the fast corner fell from 0.135 to 0.089 ns, under the planted 0.1 ns.
With 0.05 ns planted it fails on the 25 ns skew (scan hold -4.878 ns,
``scan_en`` hold -23.563 ns) and on 22 pins of the joined nets.

The shift through both instances read all 5,218 bits at the upper
``scan_out`` and 12,743 at the joint right, untimed and with the delays of
each corner at both skews, and both fault runs failed (2,663 wrong bits). The
timed runs report 215 setup checks at the slow corner and 1,281 at the fast
one, on the functional data pins of the delay lines' falling-edge launch
registers and of ``u_cfg_cdc.op_address``, which ``scan_en`` deselects.

5 Not checked
=============

The full sign-off run, the views, the project's clock, scan, equivalence and
Liberty checks were not run on this layout. The committed views are those of
1.0, so ``make views`` and ``views-commit`` are owed. The typical corner of
the pair was not timed. ``test_mode`` has its own small tree but is timed in
no mode, as a static pin. The last rebuild of the layout ran on 2 threads,
and its figures equal those of the 8-thread run.

..
   ===========================================================================
   18-spare-scan-flops.rst  Spare registers as scan flops
   ===========================================================================

=============================================
Run 18: Spare registers as scan flops
=============================================

In release 1.3 the spare registers were ``sg13g2_dfrbpq_1``, and the scan
bench left out every flop whose name starts with ``spare_``, both from the
chain check and from the scan flop check (design review H23). A metal fix
that clocks a spare register and puts it into a functional path, but does
not stitch it, therefore passed ``make check-scan``. The spare registers
are now ``sg13g2_sdfrbpq_1`` with every input tied low, and the bench
exempts a spare register only while its clock pin is driven by a tie low
cell, as the layout gate does.

1 Layout
========

The ECO stage ran again at four threads on the release 1.3 routed database
(``6_final`` of the release 1.3 build, whose layout inputs equal this
checkout's), with the layout inputs of commit a25eb27. It took 810 s. The
new layout's ``7_eco.def`` has MD5 89188ec6, against 710cd69e for release
1.3. Its report ends as follows::

   ECO spare cells 1998 in 111 groups, 33432 um2
   ECO decap cells sg13g2_decap_8 48246, sg13g2_decap_4 16125, 729792 um2
   ECO final, coupling bound: slow setup  -0.081 hold   0.308, fast setup   0.770 hold   0.073
   ECO final, coupling as sign-off reads it: slow setup   0.008 hold   0.302, fast setup   0.768 hold   0.093
   ECO router violations 0, antenna violations 0

Each scan flop is 14.5 um2 larger than the plain flop, so the spares grew
by 3,222 um2, to 2.0% of the cell area, and the decap cells lost 3,307 um2.
The tie cells stay at four a group, because the 32 tied inputs still fit
eight to a cell. The table compares the two layouts.

.. table:: Release 1.3 against the scan flop spares

   ==============================================  ===========  ===========
   Figure                                          Release 1.3  This run
   ==============================================  ===========  ===========
   Spare cells                                     1,998        1,998
   Spare area (um2)                                30,210       33,432
   Decap area (um2)                                733,099      729,792
   Setup, func slow (ns)                           +0.039       +0.035
   Hold, func fast (ns)                            +0.097       +0.096
   Setup, shift slow (ns)                          +0.663       +0.663
   Setup under the coupling bound, ECO (ns)        -0.079       -0.081
   Router and antenna violations                   0            0
   ``scan_en`` loads                               7,683        7,683
   ==============================================  ===========  ===========

The timing rows are the stage's own reports (``make eco_timing``). The
slack under the coupling bound stays the open item that
``signoff/pending`` lists, 2 ps lower. The spares' scan enable pins are
tied, so the ``scan_en`` tree keeps its loads.

2 Checks
========

``make check-scan`` passed on the new netlist, with 222 spare registers
off the chains::

   scan_bench: 18 chains, 7530 flops, lengths 63 to 463, 222 spare registers with a tied clock off the chains
   scan: 18 chains, 663 cycles, 4404 bits compared, 0 wrong
   PASS  check-scan on build/flow/7_eco.v

``make check-scan-spare-fault`` copies the netlist, puts
``spare_u_adapt_0_sg13g2_sdfrbpq_1_0`` behind ``u_adapt.decision[0]`` on
that register's clock leaf and reset, and leaves its scan pins tied. The
next flop's scan data moves to the register's new output, so the chain
still shifts. The check stopped on the spare, and the target passed::

   scan_bench: 1 spare registers are clocked but on no chain, first spare_u_adapt_0_sg13g2_sdfrbpq_1_0 with CLK on clknet_leaf_10__000479_
   PASS  check-scan-spare-fault: the clocked spare off the chains fails

With the bench of release 1.3 in place of the new one, ``check-scan``
passed on the same copy (4,404 bits, 0 wrong), and the fault target failed,
which is the case of H23. A first version of the copy left the chain
through the spare, and the release 1.3 bench failed it in simulation with
99 wrong bits, so that copy did not show H23.

The layout gate (``make ci-layout``) passed in both modes with the 222
spare clock pins as its only unclocked pins, and ``make ci-router`` and
``make ci-timing`` passed. ``make check-equiv`` proved the new netlist
equal to the RTL in 58 s. Sign-off's ``structure``, ``crossings`` and
``clocks`` checks passed on this layout, each run alone with
``--only``, with the same notes as release 1.3 for ``structure``.

3 Not run
=========

No full sign-off, no DRC or LVS, no coupling gate or glitch screen, and no
views were run on this layout, so the committed views still belong to
release 1.3. No metal-only fix was made with a spare register, so the
stitch that section 6.4 of the specification asks for is described and not
shown.

..
   ===========================================================================
   15-handoff-review.rst  Release 1.1 read again for pins, views and coupling
   ===========================================================================

===================================================
Run 15: Release 1.1 read again for hand-off
===================================================

The reading of release 1.1 for hand-off found six faults that sign-off does
not judge (design review H9 to H14). Before the layout was built again, each
new check and analysis ran on the release 1.1 layout (layout inputs of
commit 2069303, ``7_eco.def`` MD5 ``cf004267``), where each must fail, with
the build given by ``INTEGRATION_FLOW`` and ``FINAL_DB``. The scripts are
those committed for release 1.2. Run 16 gives the same checks on the
release 1.2 layout.

1 Pin map (H9)
==============

``scripts/check_pin_map.py`` compares each pin of a built LEF, DEF and pin
map view with ``flow/pin_map.csv``, which holds release 1.0's positions. On
the release 1.1 layout it lists 111 of the 154 east and west pins in all
three files, and the LEF of commit 34dc6ce passes:

::

   miss  lef views/itabirite_rdc.lef: 111 of 242 pins differ from the map
   miss  lef views/itabirite_rdc.lef: dm_bits[0] at (2211.600 973.040), not (2211.600 896.600)
   ok    lef 34dc6ce:views/itabirite_rdc.lef: 242 pins as in the map

``make check-pin-map-fault`` moves ``fe_valid`` by one Metal3 track in a copy
of the LEF and puts ``pready`` on Metal5 in a copy of the DEF, and both fail.

2 LEF abstract and harness (H10)
================================

The detailed router's handling of a pin inside its own macro's obstruction
was read in OpenROAD's source before the cut was chosen. Pin access
(``src/drt/src/pa/FlexPA_acc_point.cpp``, ``genAPsFromRect``,
``filterPlanarAccess``, ``filterViaAccess``) places access points on the pin
and checks a stub one pitch past it against the instance's own shapes, and a
pin without an access point stops the run (DRT-0073). The maze router
(``src/drt/src/dr/FlexDR_init.cpp``, ``initMazeCost_fixedObj``) blocks the
grid under every obstruction and then unblocks the planar edges under each
instance pin. An edge pin whose layer crosses the edge therefore stays
reachable under its own obstruction. Four harness runs with the release 1.1
abstract showed it, at four threads in both the router and OpenROAD 26Q2.

.. table:: Harness on the release 1.1 abstract

   ==========================================  ==============================  ==============================
   Abstract                                    OpenROAD 26Q2                   The router
   ==========================================  ==============================  ==============================
   As committed, pins under the obstruction    0 violations                    0 violations
   ``clk`` on Metal4, the wrong way            0 violations                    0 violations
   ``clk`` moved 5 um inside the outline       stops, no access point          15 shorts through obstructions
   New cut                                     0 violations                    0 violations
   ==========================================  ==============================  ==============================

So the chip router does reach these pins, but only because it exempts a
macro's own pins: every edge wire and every strap via of the harness
overlapped an obstruction (312 overlaps), which any tool or check that
honours the obstruction rejects. ``flow/views_abstract.tcl`` now replaces
each layer's obstruction with the outline less every pin shape on it, grown
by the layer's minimum spacing (0.21 um on Metal3 and Metal4, 1.64 um on
TopMetal1). In a DRC-clean layout no shape of another net enters that
clearance, and no chip wire fits into it. The LEF check proves both on the
final layout (``clearances`` reads every routed, special, cell and macro
shape). The harness (``make harness``) routes two abutted abstracts with a
port for every east and west pin, the 44 pairs joined by abutment and a
TopMetal2 grid onto the straps.

.. table:: Harness results on the release 1.1 layout

   ==============================  ==========  =====  ========  ===============  =======
   Abstract                        Violations  Opens  Overlaps  Straps, no via   Verdict
   ==============================  ==========  =====  ========  ===============  =======
   Release 1.1 as committed        0           0      312       0 of 116         FAIL
   New cut                         0           0      0         0 of 116         PASS
   New cut, ``clk`` covered        0           0      2         0                FAIL
   Routed, then tampered           1           2      0         1                FAIL
   ==============================  ==========  =====  ========  ===============  =======

The covered pin is caught by the harness's own overlap verdict, since
neither router flags it. The harness routes no chip net across the block on
TopMetal2 and checks no antennas. Its scripts read shapes through the
router's shape iterator, and under OpenROAD they stop with an error.

3 Power in the Liberty views (H11)
==================================

A power session at each corner (``flow/views_power.tcl``) reads the final
database, the corner's libraries and extracted wires and the sign-off
workload's activity, and the view writer adds the leakage, one internal
energy per cycle on ``clk`` and ``pclk`` and the related supply pins of
every signal pin. A cell counts for ``pclk`` only where ``pclk`` alone
clocks it or launches its data (499 cells), and every other cell, the SRAMs
included, for ``clk``.

::

   POWER slow_1p08V_125C leakage 105.379 uW, clk 768.573 pJ at 160.000 MHz, pclk 4.040 pJ at 50.000 MHz, total 123.279 mW
   POWER typ_1p20V_25C leakage 23.014 uW, clk 932.896 pJ at 160.000 MHz, pclk 4.994 pJ at 50.000 MHz, total 149.536 mW
   POWER fast_1p32V_m40C leakage 50.830 uW, clk 1143.214 pJ at 160.000 MHz, pclk 6.109 pJ at 50.000 MHz, total 183.271 mW
   LIBERTY typ_1p20V_25C power model 149.5 mW against sign-off's 169.2 mW of the same layout, -11.6 % within -15 % to +2 %

The typical figure equals run 14's stretch current (124.6 mA at 1.2 V).
Sign-off and the session agree on switching power (65.67 mW), leakage, the
clock tree (27.6 mW) and the SRAMs (4.76 mW), and differ in the flip-flops'
internal power (65.9 against 46.7 mW). The kit's scan flip-flop gives its
``CLK`` pin seven tables with a ``when`` condition and one default table.
OpenSTA's power engine, which sign-off runs, charges the default table on
every edge on top of the conditional ones. With those default tables
deleted from a copy of the typical library, OpenROAD's flip-flop internal
power fell from 59.9 to 37.0 mW on the same activity, and the router's
timer reads 40.2 mW. The check therefore allows 15% below sign-off and 2%
above it, and 1% against the project's own typical session where no
sign-off report of the same layout exists. A clock energy scaled by 1.25
and a pin without its related supply pins both fail the check.

4 Coupling gate, diagnosis and glitch screen (H13)
==================================================

The coupling table of run 14 passed whatever the slack. It is now a gate
that fails on any negative endpoint under the bound of the specification
(section 4.3), on a missing or unreadable reading and on a failed session.

::

   COUPLING fail coupling/setup/func x2: 437 of 15399 endpoints negative, total -29.226 ns, worst -0.394 ns
   FAIL  coupling: negative slack under the bound in coupling/setup/func; setup x2 -0.394 ns, hold x0 +0.108 ns

.. table:: Negative setup endpoints with coupling counted twice, release 1.1

   ================================  =========  ==========  ==========
   Class                             Endpoints  Worst (ns)  Sum (ns)
   ================================  =========  ==========  ==========
   Coefficient broadcast and update  162        -0.163      -5.19
   Canceller adder trees             114        -0.394      -15.07
   Viterbi ACS                       139        -0.170      -7.61
   Equalizer                         18         -0.182      -1.25
   Sync bus ports                    4          -0.062      -0.12
   ================================  =========  ==========  ==========

The nets on the failing paths were read one by one. Coupling is spread
evenly, 23 to 28% of the wire capacitance on every layer and in every
region, so counting it twice adds about a quarter to every wire. The
failing paths are the deepest wire-loaded ones with thin margin (canceller
chains of 21 to 26 stages, Viterbi 31, coefficient update 36), which lose a
median 0.38 ns against a median margin of +0.30 ns. On a canceller path
about half the loss sits in two to five nets of 70 to 1,400 um and half in
about 20 short carry nets. 181 of the 262 nets of 100 um or more on failing
paths had a driver of strength 1 or 2, which adds a median 9.7 ps per fF of
coupling against 0.9 ps for strength 8. Only 21 of them had a single
aggressor of 10 fF or more, high fanout carried 15% of the added delay and
congestion little, and the ``sync_out`` registers sit mid-die with about
740 um of wire on each side. Repair against the extraction read with the
coupling doubled, tried on a copy of the database with the fillers removed,
took the failing endpoints from 440 to 12 and the worst from -0.394 to
-0.064 ns by resizing 436 cells (+1,048 um2). The flow was changed
accordingly (run 16).

The glitch screen lists every clock, reset and test-control net with its
coupling share and largest aggressor, against the specification's 30%
limit.

::

   GLITCH limit 30% of the net's capacitance, 6082 nets, 106 over
   GLITCH clock: 1816 nets, 0 over, worst 26.5% on clknet_leaf_3__000437_
   GLITCH reset: 1931 nets, 23 over, worst 54.8% on net998 (68.59 fF, 37.58 fF coupling, largest net41086 11.32 fF)
   GLITCH scan_en: 2316 nets, 82 over, worst 59.0% on scan_en_tree_1_433_net
   GLITCH test_mode: 19 nets, 1 over, worst 42.1% on net22025

81 of the 106 are driven by repair buffers and 25 by ``scan_en`` tree
buffers. The 30% limit comes from a DC sweep of the kit's ``sg13g2_buf_1``
in ngspice 45 with the kit's corner models: its input reaches unity gain at
0.445 Vdd rising and 0.568 Vdd falling at the slow corner (0.444 and 0.566
typical, 0.439 and 0.572 fast). That deck was run by hand and is not in the
repository.

Every planted fault of both targets failed: grounded couplings, an unscaled
reading, a hold reading with 5,426 negative endpoints, a reading without its
end line or with an unreadable line, sessions killed by a time-out, and a
clock net whose ground capacitance was removed in a copy of the SPEF (22.3%
before, 49.4% after). The gate took 3 min 15 s at four threads.

4a Decap cells after routing (H12)
==================================

``make decap-after-route`` removes the fillers of the routed release 1.1
layout, fills every gap with decap cells (widest first) and filler cells,
streams the GDS and runs the kit's deck. It gave no M1.b marker: the kit's
Metal1 rules over the whole layout found none, the router's own check none,
the main deck without the extra rules only ``metal1_pin_Offgrid`` markers
inside the SRAM macro (the same as in the release 1.1 GDS), and the full
deck with the extra rules none in a 300 by 300 um canceller window. A decap
cell's Metal1 stays 0.13 um (``sg13g2_decap_4``) or 0.175 um
(``sg13g2_decap_8``) inside its edge, and came no closer than 0.235 um to
other Metal1 and 0.260 um to the router's Metal1, against 0.18 um for M1.b
(``doc/decap_spacing.png`` shows that closest pair). The fault target moves
every decap cell 0.1 um off the site grid, which gave 289 router violations
and 38 M1.b markers in the window. The failure in the earlier note was
therefore not reproduced, and its cause stays unknown.

``make decap-capacitance`` simulates the two cells from the kit's
transistor netlists with its models between VDD and VSS:

::

   sg13g2_decap_4   typ     1.20     25     7.258   17.92   2.469       17.92      393           22.6        0.33
   sg13g2_decap_8   typ     1.20     25    12.701   35.47   2.793       35.47      196           22.8        0.67

(cell, corner, supply, temperature, area in um2, capacitance in fF, fF/um2,
capacitance at 1 GHz, series resistance in ohm, its corner in GHz and
leakage in nA). The series resistance leaves the cells' corner above
14 GHz at every corner. Half the gate width and a missing model folder both
fail the check.

5 Flow against sign-off in shift mode
=====================================

The flow read shift-mode setup on the ``scan_en`` feed-through 0.206 ns
worse than sign-off (+0.513 against +0.719 ns), and 0.19 ns of it remained
on sign-off's own SPEF file (run 13). Sign-off's recorded timing script was
run again in a scratch folder and gave its figure exactly, and the flow's
report session ran on the same SPEF, in the same reading order. Stage by
stage, every cell and wire of the data path agreed within 0.2 ps, and so
did the constraints as both timers hold them (derates, load, driving cell,
uncertainty, port delays, CRPR), the Liberty files and the reading order.

.. table:: Feed-through, shift mode, slow corner, both on sign-off's SPEF (ns)

   ====================================  ========  ======
   Stage                                 Sign-off  Flow
   ====================================  ========  ======
   Launch reference latency (late)       2.0202    2.0249
   Data path, ``scan_en`` to the port    2.2813    2.2811
   Capture reference latency             2.0202    1.8321
   Slack                                 +0.7187   +0.5260
   ====================================  ========  ======

Both port delays count from one register's clock pin. Sign-off takes an
output delay's reference arrival on the data's own side, late for setup,
so the pin's latency cancels and the slack is the 3.0 ns window less the
path. The router's timer takes it on the capturing side, early (0.95) for
setup, with no reconvergence credit against the input's reference path, so
the derate spread of a 2.0 ns latency (0.193 ns) is lost. The other 10 ps
are the router's own extraction. The flow stays pessimistic by that amount
on the feed-through, and the pending row was closed. A restatement of the
output delays in the flow's report session brought the two within 0.2 ps
on this path, but it made other output ports read up to 70 ps better than
sign-off on the router's extraction, so it was not kept.

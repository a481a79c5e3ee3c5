..
   ===========================================================================
   16-release-1.2.rst  Layout and sign-off of release 1.2
   ===========================================================================

=============================================
Run 16: Layout and sign-off of release 1.2
=============================================

Release 1.2 keeps the RTL and every target of release 1.1 and answers the
hand-off review of release 1.1 (design review H9 to H14, run 15). The block
was laid out again from synthesis in the same outline, with every signal
pin placed from release 1.0's pin map, the routing and ECO stages repairing
against the coupling bound of the specification (section 4.3), quiet nets
spaced, and decap cells in the free rows, followed by the ECO stage. The
layout inputs are those of commit 5cf34c9, and its ``7_eco.def`` has the
MD5 da32789b81d8a3478499dca365e04e1d.

1 Layout
========

Three builds decided the layout. Each was judged by the flow's timing at
global route, by the ECO stage's reading of sign-off's extraction with the
bound, and by ``make coupling`` and ``make glitch-screen`` on the result.

* Build 1 placed the pins from the map, estimated wires before routing
  with the slow corner's capacitance raised by the coupling share (1.23),
  extracted each routing and ECO round as sign-off does and read it with
  the bound, and filled the free rows with decap cells before a last
  routing pass. Global route read -0.709 ns against -0.509 ns for release
  1.1, the raised estimate's share. After routing the bound read -0.213 ns
  and the repair rounds took it to -0.058 ns. The gate then failed on five
  sync bus inputs only, at -0.064 ns (``sync_in[18]`` through two
  ``buf_1`` repeaters and a hold delay cell over about 740 um into its
  register), with the canceller at +0.008 ns, the coefficient paths at
  +0.025 ns and every other class positive. The glitch screen listed 106
  nets over its limit. Sign-off's reading (coupling x1) was +0.046 ns.
* Build 2 reran the ECO stage with two additions: buffers and inverters of
  strength 1 or 2 that drive 100 um or more on a path under the margin take
  strength 4, and a register driving such a net gets a buffer; and nets
  over the glitch limit take three times the minimum spacing and are routed
  again. The glitch step took 107 nets over the limit to 1 and then 0. The
  ECO repair, however, stopped at the same slack and its later rounds lost
  ground (-0.103 ns), and its log showed why: setup repair gave up where it
  judged the area dearer than the period gained. The hold margin of 0.1 ns
  at coupling x0 also churned the sync bus paths.
* Build 3 let the routing and ECO repairs trade more area for period (a
  setting of the layout tool, ``tools/repair.tcl``) and lowered the hold
  margin to 0.05 ns, since the stages now read the same extraction as
  sign-off. The ECO stage's worst path was then the reset release into the
  SRAM launch registers, whose recovery read -0.060 ns with coupling counted
  twice. Spacing the 98 reset and ``scan_en`` nets over the glitch limit
  took it to +0.008 ns, since those nets carried the coupling.

::

   ROUTE routed: setup -0.213 ns, hold 0.041 ns
   ROUTE repair round 4: 2 nets routed again, setup -0.059 ns, hold 0.073 ns, 497 s
   ECO weak drivers of long nets: 5 resized, 1 registers buffered
   ECO glitch screen round 1: 98 nets over the limit
   ECO glitch round 1, coupling bound: slow setup   0.008 hold   0.314, fast setup   0.730 hold   0.073
   ECO nets with three times the spacing: 99
   ECO decap cells sg13g2_decap_8 50763, sg13g2_decap_4 14085, 746954 um2
   ECO final, coupling as sign-off reads it: slow setup   0.027 hold   0.312, fast setup   0.729 hold   0.088
   ECO router violations 0, antenna violations 0

The ECO stage times the test controls free, so its worst path is one that
sign-off's modes do not have. On build 3 the gate passed:

::

   PASS  coupling: every endpoint positive under the bound; setup x2 +0.010 ns, hold x0 +0.071 ns, func and shift
   PASS  glitch-screen: 6468 nets within 30%, worst net51719 at 29.9%

.. table:: Coupling gate by build, functional mode (ns)

   ==============================  ===========  =========  =========
   Figure                          Release 1.1  Build 1    Build 3
   ==============================  ===========  =========  =========
   Setup, x1                       +0.132       +0.042     +0.071
   Setup, x2                       -0.394       -0.064     +0.010
   Endpoints negative at x2        437          5          0
   Recovery, x2                    +0.211       +0.066     +0.056
   Hold, fast, x0                  +0.108       +0.098     +0.087
   Nets over the glitch limit      106          106        0
   Coupling share of the wires     23%                     20%
   ==============================  ===========  =========  =========

The full flow of build 1 took 29 minutes at eight threads, the ECO stage of
build 2 13 minutes, and build 3 from routing 26 minutes, with the machine
shared.

2 Sign-off
==========

``signoff run signoff/itabirite_rdc.toml --record -j 10`` on the build of
the layout passed every check in 86 minutes, with the integration
analyses, the stacked-pair check and the views running beside it. It wrote
the new figures to ``runs/signoff.csv``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        39 of 39 items passed, 507 s
   PASS  clocks       16 of 16 items passed, 882 s
   PASS  power        4 of 4 items passed, 1576 s
   PASS  lvs          10 of 10 items passed, 1910 s
   PASS  ir           2 of 2 items passed, 2417 s
   PASS  routing      6 of 6 items passed, 4292 s
   PASS  drc          3 of 3 items passed, 5152 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS itabirite_rdc: 30 passed; not applicable: frozen, levels, faults, record

The DRC ran 862 rules, the kit's extra rules among them, with no marker on
the layout with its 64,848 decap cells, and LVS compared 227,395
instances, 122,979 nets and 244 ports with no fault. The static IR drop is
0.164% (1.97 mV) with the configured feed points.

The main figures are compared with run 13 below.

.. table:: Run 16 against run 13

   =======================================  ==============  ==============
   Figure                                   Run 13          Run 16
   =======================================  ==============  ==============
   Setup slack, func, slow (ns)             +0.170          +0.073
   Recovery slack, func, slow (ns)          +0.338          +0.125
   Hold slack, fast (ns)                    +0.138          +0.097
   Setup slack, shift, slow (ns)            +0.719          +0.826
   Setup slack, coupling x2 (ns)            -0.394          +0.010
   Synthesized cells                        104,709         104,709
   Cell area (um2)                          1,611,360       1,647,831
   Utilization after routing                67.9%           69.1%
   Wire length (um)                         5,538,390       5,431,572
   Power, workload, typical (mW)            169.2           169.4
   IR drop, VDD                             0.14%           0.16%
   Clock-pin slew, typical (ps)             54.7            60.5
   Clock skew, slow (ns)                    0.20            0.26
   Port register skew, clk, slow (ns)       0.107           0.116
   Mean register arrival, clk, slow (ns)    1.868           2.198
   =======================================  ==============  ==============

Setup, recovery and hold at coupling x1 fell, and each is explained by
what the repair now aims at.

* The routing and ECO stages repair against the coupling bound with a
  margin of 0.05 ns, where release 1.1 repaired on the router's own
  extraction with 0.2 ns. The canceller, coefficient and Viterbi paths now
  keep their slack under the bound, and the worst path at x1 is a
  ``scan_in`` input into its first scan flop (+0.073 ns), whose budget
  counts from the falling edge with the duty-cycle window and which
  coupling hardly moves (+0.066 ns at x2).
* Recovery (+0.125 ns) is the reset release into the SRAM launch registers
  of beam c, as in run 13. The flow read it at -0.060 ns under the bound
  until the reset nets over the glitch limit were spaced.
* The hold margin at coupling x0 is 0.05 ns, against 0.1 ns before, and
  the worst hold is the sync bus output ``sync_out[20]`` at the fast corner.
* The clock tree was built against the raised slow-corner wire estimate
  and has 1,662 buffers against 1,609. Its mean register arrival is
  0.33 ns later and its skew 0.06 ns larger, within the 2.7 ns insertion
  (2.33 ns at most) and 0.6 ns skew limits. The cause inside the tree
  builder was not looked into.

Cell area rose 2.3% with the repairs against the bound, and wire length
fell 1.9%.

3 Flow against sign-off
=======================

The flow's routed timing report (``make eco_timing``) is compared with
sign-off's items below (``scripts/correlation.py``, sign-off figures from
the recorded run of the same database).

.. table:: Flow slack against sign-off slack, final database (ns)

   =====  ======  ========  =========  =========  ==========
   Mode   Corner  Check     Flow       Sign-off   Difference
   =====  ======  ========  =========  =========  ==========
   func   slow    setup        +0.076     +0.073    +0.003
   func   slow    hold         +0.289     +0.313    -0.024
   func   slow    recovery     +0.111     +0.125    -0.014
   func   slow    removal      +0.959     +0.960    -0.001
   func   fast    setup        +0.751     +0.757    -0.006
   func   fast    hold         +0.093     +0.097    -0.004
   func   fast    recovery     +1.569     +1.568    +0.001
   func   fast    removal      +0.338     +0.338    -0.000
   shift  slow    setup        +0.592     +0.826    -0.234  
   shift  slow    hold         +0.289     +0.313    -0.024
   shift  slow    recovery     +0.983     +1.036    -0.053  
   shift  fast    setup        +2.025     +2.126    -0.101  
   shift  fast    hold         +0.089     +0.097    -0.008
   shift  fast    recovery     +4.084     +4.099    -0.015
   =====  ======  ========  =========  =========  ==========

Three differences exceed 25 ps, all in shift mode and all on the flow's
pessimistic side. The same report session on sign-off's slow SPEF file read
shift recovery at +1.035 ns and hold at +0.312 ns, equal to sign-off within
1 ps, so those differences are the router's extraction. Shift setup read
+0.601 ns there, 0.225 ns short of sign-off: that is the ``scan_en``
feed-through, whose output delay the flow's timer counts from its
reference pin's early arrival (run 15, section 5). The spread of that
pin's late latency of 2.36 ns at the 0.95 and 1.05 derates is
0.10 / 1.05 x 2.36 = 0.225 ns, which is the difference. In functional mode
every check agrees within 25 ps.

4 Checks of the views and the pair
==================================

Every view check passed on the committed views of this layout, and each
planted fault failed (``views/itabirite_rdc_checks.txt``): the LEF with its
pin clearances (0 shapes of another net inside a clearance among 6,270,868
layout shapes), the pin match of the 44 north and south pairs, the pin map
(242 pins as in ``flow/pin_map.csv`` in the LEF, the DEF and the pin map
view), and the Liberty views at three corners, 918 arcs each within 5% or
100 ps, with their power groups. ``make harness`` routed two abutted
abstracts with no violation, no open and no chip shape over an obstruction,
with a TopVia2 on each of the 116 straps, and ``make harness-fault`` saw
the covered pin and the tampered harness fail.

::

   POWER typ_1p20V_25C leakage 69.703 uW, clk 933.553 pJ at 160.000 MHz, pclk 4.908 pJ at 50.000 MHz, total 149.684 mW

The decap cells raise the typical leakage from 23 to 70 uW.

``make stack`` timed two abutted instances flat at 0.6 ns of clock skew
either way in all 64 cases of mode, corner, skew and group, and shifted a
pattern through all 18 chain pairs at both skews, untimed and with the slow
corner's routed delays:

::

   STACK upper clock at most 0.653 ns late (sync hold, fast func)
   STACK upper clock at most 2.631 ns early (sync setup, slow func)
   PASS  stack-timing: 64 cases

The worst setup across the seam is +0.583 ns (scan links, slow, functional
mode, upper clock early) and the worst hold +0.053 ns (sync bus, fast,
upper clock late), against +0.253 and +0.147 ns in run 13. The worst hold
path runs 0.70 ns at the fast corner from the lower ``sync_out[20]``
register's clock pin through the two port buffers and the upper instance's
input wire to its register at mid-height. It is 0.094 ns closer to failing
than in run 13, whose path report was not kept, so the stages that moved
were not compared. The pair of Liberty models reads within
3 ps of the flat pair where hold binds, and up to 35 ps apart at the slow
corner on the sync bus and 84 ps on ``test_mode``.

5 Integration analyses
======================

``make integration`` ran on this layout (``INTEGRATION_COMMIT=1f2c6cc``,
which holds these layout inputs and the views). The integration notes give
its figures: supply current and decoupling (section 6.3), power in the
views (6.4), coupling and the glitch screen (10) and the seam (11).

::

   CURRENT typ 1.20 V block: stretch 124.7 mA, cycles 129.8 mA, peak 100 ns 133.4 mA, peak cycle 153.6 mA
   CURRENT fast 1.32 V block: stretch 139.3 mA, cycles 145.1 mA, peak 100 ns 149.2 mA, peak cycle 171.7 mA,
           charge of the peak cycle 1073 pC
   SEAM drc build/integration/seam/drc/seam_seam_full.lyrdb: 0 markers inside y 1462.76 to 1500.76 um,
        9247 within 1 um of the cut edges
   SEAM connectivity: 44 north pins, 44 south pins, 44 pairs checked, 58 supply straps across the seam

::

   FEEDS lower VDD: 203 feeds, drop 0.164 % (1.97 mV), limit 3 %, block share 2 %
   FEEDS upper VDD: 232 feeds, drop 0.159 % (1.90 mV), limit 3 %, block share 2 %
   PASS  glitch-screen: 6468 nets within 30%, worst net51719 at 29.9%

Every analysis passed, and ``make integration-faults`` saw each planted
fault fail.

6 Not run or left open
======================

The recording run could not compare with ``runs/signoff.csv``, which it
wrote. ``make release`` in a clean checkout of commit f4d8f66, with the
locked limits beside it, rebuilt the same ``7_eco.def`` (MD5 da32789b...)
and compared every recorded figure:

::

   PASS  lvs          10 of 10 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 1842 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 3634 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS itabirite_rdc: 31 passed; not applicable: frozen, levels, faults

Every own-check target and its fault test passed but ``checks``, whose
clock check found the README's mean register arrival still at release
1.1's figures (``miss  readme slow clk: README.rst gives 1.868 ns, Liberty
2.198 ns``). The README was corrected in the next commit, and the check
passes there.

The following were not run, or stay open:

* The margins under the coupling bound are small (10 ps in the canceller's
  adder trees, 15 ps on the sync bus inputs). No timing window narrows the
  bound, and coupling from chip wires over the block is not included.
* The glitch screen bounds a glitch by the coupling share alone, with every
  aggressor switching at once and the driver's hold ignored. No noise
  analysis was run. The 30% limit rests on a DC sweep of one cell that was
  run by hand (run 15).
* The placed decap cells hold 11.5% of the capacitance that a peak cycle
  needs, and their capacitance comes from the cell netlists without the
  wells and the cell wiring.
* The clock tree's mean arrival rose by 0.33 ns, and the cause inside the
  tree builder was not looked into.
* The sync bus hold across the seam fell by 0.094 ns, and the path was not
  compared stage by stage with run 13's.
* The harness routes no chip net across the block on TopMetal2 and checks
  no antennas.
* The earlier M1.b failure of decap cells was not reproduced, so its cause
  is unknown.
* Not run this session: the four-state simulator runs of every bench test
  (only the four-state reset check ran, in CI), and the first access after
  ``rst_n`` in simulation. Shift mode and the stacked pair are timed without
  the duty-cycle window.

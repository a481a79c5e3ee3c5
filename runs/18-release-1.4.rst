..
   ===========================================================================
   18-release-1.4.rst  Layout and sign-off of release 1.4
   ===========================================================================

=============================================
Run 18: Layout and sign-off of release 1.4
=============================================

Release 1.4 keeps the RTL, the pin map of release 1.0, the outline and every
target of the specification, and answers the review of release 1.3 for
hand-off (design review H22 to H27). The block was laid out again from
synthesis, with the routing and ECO repairs timing each mode with its own
constraints, scan flops as spare registers (``18-spare-scan-flops.rst``),
the spares' tie nets spaced and a glitch screen after the decap pass. The
layout inputs are those of commit 3c9439e, whose ``7_eco.def`` has the MD5
8d76f426.

1 Layout
========

Four builds decided the layout. Each was judged by the routing stage's
reading of sign-off's extraction under the coupling bound and then by
``make coupling``.

.. table:: Builds of release 1.4

   =====  ==========================================  ===================  ======================  =====
   Build  Change                                      Route, bound (ns)    After the stage (ns)    Kept
   =====  ==========================================  ===================  ======================  =====
   1      0.45 ns sync output share, modes' union     -0.657               -0.303 at factor 1,     no
          in the routing repair                                            ``6_final``
   2      build 1 with each mode timed on its own     -0.688, stopped      -0.302 at factor 1,     no
          in the routing repair                                            ``6_final``
   3      0.25 ns share, each mode on its own in the  +0.021               gate +0.021 x2,         no
          routing and ECO repairs, spare tie nets                          +0.106 x0, glitch
          spaced                                                           screen 2 nets over
   4      build 3's ECO stage with a glitch screen    +0.021               gate +0.021 x2,         yes
          after the decap pass                                             +0.106 x0, screen
                                                                           passes
   =====  ==========================================  ===================  ======================  =====

Build 1 raised the sync bus output share of the minimum delays from 0.25 to
0.45 ns, so that the constraints would budget the whole 0.6 ns of skew
between two instances. Synthesis gave the same netlist, but the placement
changed with the constraints, and the timing loop's frequency update
(``u_timing_loop.phase[0]`` into ``fe_freq[4]``, 45 cells) came out
-0.303 ns at the slow corner with coupling counted once, with its capture
clock 0.156 ns before its launch clock through two different clock gates.
The output leg itself missed too: ``sync_out[14]`` took a 1.07 ns hold
delay cell at the slow corner for the 0.45 ns share at the fast one and
missed setup by 0.206 ns. Build 2 gave the routing repair each mode's own
constraints. The ten worst paths after it were all the timing loop's, and
its repair resized 12 cells on them and still left -0.54 ns, so the stage
stopped after two rounds without gain. Build 3 went back to the 0.25 ns share, which keeps release 1.3's
placement and clock tree, and kept the repair by mode.

::

   ROUTE routed: setup -0.404 ns, hold 0.001 ns
   ROUTE repair round 1: 10356 nets routed again, setup -0.042 ns, hold 0.085 ns, 314 s
   ROUTE repair round 3: 111 nets routed again, setup 0.023 ns, hold 0.103 ns, 633 s
   ROUTE repair round 4: 26 nets routed again, setup 0.021 ns, hold 0.103 ns, 763 s
   ECO round 1, coupling bound: func_fast setup   0.756 hold   0.112, func_slow setup   0.050 hold   0.299, shift_fast setup   1.841 hold   0.112, shift_slow setup   0.051 hold   0.299, worst setup at sync_out[3]$_DFF_P_/D
   ECO bound spacing round 1: 0 nets
   ECO glitch screen round 1: 97 nets over the limit
   ECO spare cells 1998 in 111 groups, 33432 um2
   ECO decap cells sg13g2_decap_8 48869, sg13g2_decap_4 15864, 735810 um2
   ECO final, coupling bound: func_fast setup   0.770 hold   0.112, func_slow setup   0.035 hold   0.294, shift_fast setup   1.841 hold   0.112, shift_slow setup   0.051 hold   0.294, worst setup at sync_out[11]$_DFF_P_/D
   ECO final, coupling as sign-off reads it: func_fast setup   0.751 hold   0.112, func_slow setup   0.086 hold   0.290, shift_fast setup   1.814 hold   0.112, shift_slow setup   0.126 hold   0.290, worst setup at u_delay_b.capture_word[28]$_DFF_PP0_/SCD
   ECO router violations 0, antenna violations 0
   PASS  coupling: every endpoint positive under the bound; setup x2 +0.021 ns, hold x0 +0.106 ns, func and shift

Build 3 passed the coupling gate and was signed off by a recording run
(section 7), but ``make glitch-screen`` on it, run in the integration
analyses, found two nets over the 30% limit: the reset net ``net68471``
into ``u_neighbor_a.taps[65]`` at 30.7% and the ``scan_en`` net
``net56600`` into two clock gates at 30.2%. The ECO stage screens those
nets before it places the spare and decap cells, and the decap pass then
routes the layout once more, which moved them. Build 4 reran the ECO
stage with the screen repeated after the decap pass, which spaced the two
nets and routed them again; every other figure of the stage stayed the
same.

::

   ECO glitch screen after the decap cells, round 1: 2 nets over the limit
   ECO glitch screen after the decap cells, round 2: 0 nets over the limit
   ECO nets with three times the spacing after the decap cells: 100

The ECO stage's spacing of the nets on paths under the bound found none
to space, so it did not act on this layout. It stands in the flow for a
layout that misses after repair, and was not exercised here. The ECO's own
reading of the bound (+0.035 ns) and the gate's (+0.021 ns) differ because
the ECO reads the constraints with the routed wires already loaded, which
moves the reference pin of some port budgets.

2 The ECO stage's reading of release 1.3
========================================

Run 17 reported that the ECO stage, reading both corners in one session,
read the recovery of the reset tree into the Viterbi detector at
-0.101 ns, against +0.180 ns in a session of one corner and a positive
sign-off figure. The release 1.3 layout was read again in the ECO's own
setup, once with both corners and once with the slow corner alone, with the
coupling bound.

* The recovery into ``u_viterbi.path_metric[86]`` reads +0.272 ns in both
  sessions. The slack line of the ECO stage named the endpoint of the first
  path group's worst path, the asynchronous group, beside the worst slack
  of all groups, so the -0.079 ns and the Viterbi endpoint in one line came
  from two different paths. The line now names the endpoint of the worst
  path.
* The worst slack was -0.079 ns in both sessions, so the number of corners
  was not the cause. It was ``scan_en`` into the scan enable pins of the
  delay lines' falling-edge registers (``u_delay_c.u_bank0.launch_addr[7]``
  and 7 more of the 8 worst paths). The flow times the union of both modes,
  with ``scan_en`` and ``test_mode`` free, and times ``scan_en`` at the
  functional period so that its tree is built for the earliest capture.
  Neither sign-off mode has that path: the functional mode holds
  ``scan_en`` at 0, and shift mode runs at 40 ns.
* Read in one scene for each mode and corner, with each mode's own
  constraints as the gate reads them, the same layout gives -0.0473 ns at
  ``u_canceller.u_neighbor_b.g_coef[19].u_acc.acc[9]`` and 31 endpoints at
  or below zero, the gate's -0.047 ns and 30 endpoints.

The routing and ECO stages now read sign-off's extraction in that way
(``flow/modes.tcl``). The two sign-off modes are scenes of one session,
each at both corners, and every repair and slack line covers the four.
On the release 1.3 layout the ECO's setup repair in that reading still took
back every move on the canceller's paths, so the gain came from the routing
stage, whose repair rounds route the touched nets again: on the same
placement and tree it ended at +0.021 ns with the bound, against -0.100 ns
in release 1.3.

3 What release 1.3's first build cost the bound
===============================================

Release 1.3's first build made three changes at once: the clock tree
priced on the clock nets' own coupling share (1.03 in place of the signals'
1.23), the spare cells, and a 0.25 ns sync output share in place of
0.15 ns.

The spare cells were measured on the release 1.3 layout: the spare
instances and their 444 tie nets were removed from the final database,
which was extracted again and timed as the gate times it.

.. table:: Release 1.3 under the bound, with and without the spare cells (ns)

   ==============================================================  ============  ================
   Endpoint                                                        As released   Spares removed
   ==============================================================  ============  ================
   ``u_neighbor_b.g_coef[19].u_acc.acc[9]``                        -0.047        +0.017
   ``u_neighbor_b.g_coef[19].u_acc.acc[17]``                       -0.035        +0.011
   ``u_neighbor_a.g_coef[8].u_acc.acc[17]``                        -0.025        +0.007
   ``u_neighbor_b.g_coef[2].u_acc.acc[13]``                        -0.043        -0.030
   ``u_neighbor_a.u_fir_late.partial_q[64]``                       -0.035        -0.035
   Worst of all endpoints                                          -0.047        -0.035
   ==============================================================  ============  ================

The spare groups of the canceller sit among the accumulators of
``g_coef[19]``, ``g_coef[8]`` and ``g_coef[2]``, and the bound counts a tie
net as an aggressor like any other net. Removing them gave those paths 13
to 64 ps back, took the endpoints below zero from 30 to 20, and gave 34
endpoints within 50 ps of zero more than 10 ps. The adder trees of the
canceller did not move. The tie nets now keep three times the spacing.

No path under the bound in release 1.3 passes a cell or net of the sync
bus, so the 0.25 ns output share cost the bound nothing directly. Its
effect is through the placer: build 1 above, with a 0.45 ns share, moved the
timing loop's frequency update by 0.33 ns without touching it.

The clock tree pricing was measured on release 1.4's own placement: the
clock tree, routing and ECO stages were run again from ``3_2_stitch`` with
the tree priced on the signals' coupling share (1.23), as release 1.2 did,
and everything else as in build 3.

.. table:: The clock tree's pricing under the bound, same placement (ns)

   ==============================  ==============  ==============
   Figure                          Priced at 1.23  Priced at 1.03
   ==============================  ==============  ==============
   Routing stage, bound            -0.065          +0.021
   ECO final, bound, func slow     -0.081          +0.035
   Gate, setup x2                  -0.081          +0.021
   Endpoints under zero at x2      4               0
   Gate, hold x0                   +0.056          +0.106
   Sign-off reading, func slow     +0.092          +0.086
   ==============================  ==============  ==============

On this placement the pricing of release 1.3 gained the bound 0.10 ns and
the hold 50 ps, so it cost release 1.3 nothing. The worst path priced at
1.23 runs from ``u_neighbor_b.taps[8]`` into ``u_fir_early.partial_q[31]``,
in the canceller's adder trees. The comparison is of two trees on one
placement in this release's flow. Release 1.3's own first build differed
from release 1.2 in its placement as well, which no rebuild separated.

4 Power with the glitches
=========================

The timed workload (``make timed-power``, integration notes 6.3 and 6.4)
runs the routed netlist at each corner with that corner's delays over
1,280 cycles from the start of the sustained stretch, and OpenSTA reads
its activity. On the final layout:

::

   POWER slow timed 204.009 mW, 188.9 mA; halves 203.355 and 204.889 mW (+0.75 %)
   POWER slow zero-delay same stretch 137.692 mW, whole sustained stretch 137.311 mW; timed over zero-delay +48.2 %
   POWER typ timed 247.081 mW, 205.9 mA; halves 246.937 and 247.522 mW (+0.24 %)
   POWER fast timed 305.131 mW, 231.2 mA; halves 304.994 and 305.635 mW (+0.21 %)
   CYCLES slow heaviest 1 at 7887.600 ns, 1263 pC switched by the model, mean cycle 1092 pC
   PASS  timed-power: 3 corners, halves within 2 %

The views carry these figures, and the view check holds each to them
within 1% (section 7). The simulator's pulse rejection, and the runs that
bracket its effect, are described in the integration notes (6.3). The
bracket was run on the release 1.3 layout only. The power engine reads the
cells 9.5 to 13.1% above the dump's own charge model on the same cycles,
so the cycle figures are scaled to the engine's reading.

5 Skew between instances
========================

The chip may again leave 0.6 ns between the two instances' clock pins.
Build 1 showed what a 0.45 ns output share costs (section 1), so the
constraints keep the 0.40 ns budget, 0.15 ns on the inputs and 0.25 ns on
the outputs, and ``make stack`` holds the pair's own margin to 50 ps at
0.6 ns either way. It timed two abutted instances flat on sign-off's
extraction of the final layout (a sign-off run of the parasitics check
alone, whose report names the same DEF), under the coupling bound, in 128
cases, and shifted a pattern through all 18 chain pairs at plus and minus
0.6 ns, untimed and with the slow corner's delays.

::

   STACK worst at the skew limit (+-0.60 ns): sync setup +1.679 ns (slow x2 func, skew -0.60)
   STACK worst at the skew limit (+-0.60 ns): sync hold +0.166 ns (fast x0 func, skew +0.60)
   STACK worst at the skew limit (+-0.60 ns): scan_en hold +0.829 ns (fast x0 shift, skew +0.60)
   STACK upper clock at most 0.766 ns late, 0.716 ns with 0.050 ns kept (sync hold, fast x0 func)
   PASS  stack-timing: 128 cases, every binding check across the seam keeps 0.050 ns at up to 0.60 ns of skew either way
   stack-scan: 5208 bits at the upper scan_out compared, 0 wrong; 12738 at the joint, 0 wrong

Release 1.3's layout kept +0.144 ns of sync hold at 0.6 ns, and this one
keeps +0.166 ns.

6 Integration analyses and own checks
=====================================

``make signoff`` now runs every integration analysis that the notes quote,
with its planted faults, on the layout that it builds, beside sign-off
(``make integration-steps``), so that no figure can come from an earlier
layout. On the final layout they ran in the working build with the files
of the final commit, beside the recording run, and the own checks before
it:

::

   PASS  coupling: every endpoint positive under the bound; setup x2 +0.021 ns, hold x0 +0.106 ns, func and shift
   PASS  glitch-sweep: 33 receivers, 261 runs, weakest sg13g2_inv_16/A at 46.2% Vdd (fast, falling)
   PASS  glitch-screen: 5826 nets within 30%, worst scan_en_tree_4_1354_net at 30.0%, every net within its receiver's limit with a chip plane, weakest sg13g2_inv_16/A 40.2%
   PASS  timed-power: 3 corners, halves within 2 %
   PASS  decap-drc: 10 cells in two rows, no marker
   PASS  decap-capacitance: sg13g2_decap_4=17.92 sg13g2_decap_8=35.47 fF within 5%
   PASS  seam drc
   PASS  seam connectivity
   PASS  feeds: every drop within the block's share, see build/integration/feeds/feeds.rpt
   DROOP capacitance logic 0.850 nF, decap 1.924 nF, SRAM 0.320 nF, wires held high 0.421 nF, total 3.515 nF
   DROOP lower ideal feeds: 26.4 mV in tile (2, 1) at 7918.25 ns, within 60 mV
   DROOP upper 50 mOhm and 9 pH at the feeds: 52.8 mV in tile (2, 1) at 8018.28 ns, within 60 mV
   PASS  droop: 52.8 mV within 60 mV
   TIME  integration  3223 s  exit 0
   TIME  integration-faults  547 s  exit 0

Every planted fault of the analyses failed as it must: the coupling gate's
garbled and missing readings, the glitch screen's four, the timed power's
three, the decap row gap and the capacitance deck, the seam's gap, pitch
and bridge, the feeds moved 20 um and a 0.05% share, and the droop without
capacitance, with 1.25 times the current and cut short.

Every own check of ``make own-checks`` passed on the final layout with its
planted faults, apart from the clock check's reading of the notes. The 2
nets that build 4 routed again moved the mean ``pclk`` arrival by 1 ps at
the slow and typical corners, and once the notes gave the views' figures
``check-latency`` passed. The scan shift ran through all 18 chains
with the 222 tied spares exempt, and its planted clocked spare failed it as
it must.

7 Sign-off
==========

``signoff run signoff/itabirite_rdc.toml --record -j 10`` ran twice. On
build 3, with the views of commit 5ddd573, it passed in 93 minutes. On the
final layout (build 4), with the views of commit be12eca, it passed in 84
minutes beside the integration analyses, and wrote ``runs/signoff.csv``.
Its DRC ran the kit's 862 rules and ended last.

::

   PASS  lvs          10 of 10 items passed, 2016 s
   PASS  ir           2 of 2 items passed, 2776 s
   PASS  drc          3 of 3 items passed, 5005 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS itabirite_rdc: 30 passed; not applicable: frozen, levels, faults, record

.. table:: Sign-off figures against release 1.3 (run 17)

   =================================  ===========  ===========  ===========
   Figure                             Release 1.3  Build 3      Release 1.4
   =================================  ===========  ===========  ===========
   Setup, func slow (ns)              +0.106       +0.108       +0.087
   Hold, func fast (ns)               +0.093       +0.112       +0.112
   Recovery, func slow (ns)           +0.581       +0.813       +0.813
   Shift setup, slow (ns)             +0.868       +0.332       +0.332
   Power, zero-delay, typical (mW)    166.9        166.5        166.5
   IR drop, VDD and VSS (%)           0.15, 0.12   0.15, 0.13   0.15, 0.13
   Cell area (um2)                    1,643,433    1,643,551    1,643,551
   Utilization (%)                    69.0         69.0         69.0
   Wire length (um)                   5,508,465    5,504,888    5,505,078
   =================================  ===========  ===========  ===========

The functional setup of the final layout ends at ``scan_in[4]`` into the
scan data pin of ``u_delay_b.capture_word[28]``, a port path of the
functional mode, where the flow's ECO stage read +0.086 ns on both builds.

Every figure kept its margin but one. The shift mode's worst setup is the
``scan_en`` feed-through, from ``scan_en`` to ``scan_en_out``, which the
budget allows 3.0 ns pin to pin. The flow used to time the union of the
modes, in which the feed-through is held to 2.5 ns, and repair kept it
there. Timed in shift mode alone, the routing and ECO repairs hold it to
the 3.0 ns budget only, and it came out 0.54 ns later than in release 1.3.
It keeps +0.332 ns at sign-off and +0.049 ns under the coupling bound, and
the pair keeps its ``scan_en`` checks (section 4).

The flow's routed timing report (``make eco_timing``) against sign-off's
items (``scripts/correlation.py``), both on the final layout. The sign-off
column is from ``signoff run --only slack`` on a rebuild of that layout
from commit 0c8c0d5, whose ``7_eco.def`` has the release's MD5 (8d76f426),
since the recording run's report did not survive the machine it ran on.
Its worst setup, hold and recovery equal the recording run's.

.. table:: Flow slack against sign-off slack, final database (ns)

   =====  ======  ========  =========  =========  ==========
   Mode   Corner  Check     Flow       Sign-off   Difference
   =====  ======  ========  =========  =========  ==========
   func   slow    setup        +0.088     +0.087    +0.001
   func   slow    hold         +0.258     +0.290    -0.032
   func   slow    recovery     +0.762     +0.813    -0.051
   func   slow    removal      +0.938     +0.939    -0.001
   func   fast    setup        +0.772     +0.764    +0.008
   func   fast    hold         +0.101     +0.112    -0.011
   func   fast    recovery     +1.961     +1.957    +0.004
   func   fast    removal      +0.328     +0.328    -0.000
   shift  slow    setup        +0.123     +0.332    -0.209
   shift  slow    hold         +0.258     +0.290    -0.032
   shift  slow    recovery     +0.725     +0.763    -0.038
   shift  fast    setup        +1.818     +1.904    -0.086
   shift  fast    hold         +0.101     +0.112    -0.011
   shift  fast    recovery     +3.960     +3.975    -0.015
   =====  ======  ========  =========  =========  ==========

Six differences exceed 25 ps, all with the flow below sign-off. The
report stage reads the router's own extraction, which runs pessimistic
against sign-off's, as in run 16, and in shift mode it counts the
``scan_en`` budgets from another reference pin. These causes were not
taken again on this layout by reading sign-off's SPEF in the report
session.

8 Release procedure
===================

``make release`` began in a clean checkout of commit aca804a, with the
locked limits beside it, on the build 3 layout. It was stopped 16 minutes
in, during routing, when the integration analyses of the same layout in
the working build found the glitch screen failing on two nets. It was not
run again on the final commit, so release 1.4 has not shown its documented
procedure to exit 0 (design review H27 stays open). The final layout's
recording run, the own checks and the integration analyses ran in the
working build on the files of the final commit instead, each as ``make
signoff`` runs it.

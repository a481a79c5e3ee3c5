..
   ===========================================================================
   13-release-1.1.rst  Layout and sign-off of release 1.1
   ===========================================================================

=============================================
Run 13: Layout and sign-off of release 1.1
=============================================

Release 1.1 changes the settings handshake (design review L3, D1 to D9),
removes the reset of the sync bus register (H1), builds and times the
``scan_en`` tree (H3, run 11) and adds the ``clk`` duty-cycle window to the
functional constraints (H4, run 12). The block was laid out again from
synthesis in the outline, pin map and floorplan of release 1.0, followed by
the ECO stage. The layout inputs are those of commit 2069303, and its
``7_eco.def`` has the MD5 cf004267b1eb87fe30413ca96b19c47e.

1 Layout
========

Four builds decided the layout. Their figures are sign-off's, from
``signoff run --only slack,electrical,...`` on each database.

* The first build of the new RTL and ``scan_en`` tree, without the window
  (commit 06f1952), passed slack at +0.149 ns setup (``sync_in[4]`` to its
  bus register), +0.398 ns recovery and +0.128 ns hold. Its worst recovery
  path ran 1,439 um from the ``clk`` reset synchronizer, which the placer
  had put 900 um east of the SRAM launch registers, to those registers,
  which capture on the falling edge.
* A build that placed the synchronizer and its test-mode bypass at the
  centre of the falling-edge registers and gave them a reset branch of
  their own raised the flow's recovery from +0.339 to +0.607 ns, but the
  placement that followed lost setup (-0.093 ns in the flow, and -0.209 ns
  with the window). It was not kept.
* The same run showed the routing stage's repair leaving strings of up to
  seven buffers in series on a path, each driving the next alone (0.8 ns of
  a coefficient path). The ECO stage now removes three or more such buffers
  on a path under its margin and lets its repair buffer the wire again.
  On the build with the window this raised sign-off's recovery from +0.309
  to +0.407 ns and hold from +0.132 to +0.138 ns at the same setup.
* Repair at the clock tree moved a flop of the ``presetn`` synchronizer of
  the ``clk`` domain onto the port's own net, which sign-off's port-buffer
  check failed. The ECO stage gives such a load a buffer of its own.

The stage logs of the final build:

::

   ROUTE routed: setup -0.028 ns, hold -0.068 ns
   ROUTE repair round 3: 11077 nets routed again, setup 0.005 ns, hold 0.133 ns, 124 s
   ECO start: slow setup   0.005 hold   0.384, fast setup   0.786 hold   0.133
   ECO buffer between port presetn and u_pclk_reset_seen.stage2$_DFF_PN0_/RESET_B
   ECO buffers in chains removed: 3
   ECO round 3: slow setup   0.009 hold   0.383, fast setup   0.786 hold   0.140
   ECO cells added 169, removed 3, resized 2586, nets routed again 6572
   ECO router violations 0, antenna violations 0

2 Sign-off
==========

``signoff run signoff/itabirite_rdc.toml -j 6 --record`` on the build of
the layout passed every check, in 90 minutes beside the release run, CI
and the integration analyses. Its figures equal those that the partial
recorded run had written to ``runs/signoff.csv``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        39 of 39 items passed, 612 s
   PASS  clocks       16 of 16 items passed, 959 s
   PASS  lvs          10 of 10 items passed, 1906 s
   PASS  ir           2 of 2 items passed, 3113 s
   PASS  mutants      2 of 2 items passed, 4068 s
   PASS  drc          3 of 3 items passed, 5358 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS itabirite_rdc: 30 passed; not applicable: frozen, levels, faults, record

The DRC ran 862 rules, the kit's extra rules among them, with no marker, and
LVS compared 234,946 instances, 123,391 nets and 244 ports with no fault.

The main figures are compared with run 10 below.

.. table:: Run 13 against run 10

   =======================================  ==============  ==============
   Figure                                   Run 10          Run 13
   =======================================  ==============  ==============
   Setup slack, func, slow (ns)             +0.230          +0.170
   Recovery slack, func, slow (ns)          +1.002          +0.338
   Hold slack, fast (ns)                    +0.128          +0.138
   Setup slack, shift, slow (ns)            +4.441          +0.719
   Synthesized cells                        104,348         104,709
   Cell area (um2)                          1,642,721       1,611,360
   Die area (um2)                           3,278,127       3,278,127
   Wire length (um)                         5,881,460       5,538,390
   Power, workload, typical (mW)            170.6           169.2
   IR drop, VDD and VSS                     0.12%, 0.11%    0.14%, 0.11%
   Clock-pin slew, typical (ps)             54.6            54.7
   Port register skew, clk, slow (ns)       0.141           0.107
   Mean register arrival, clk, slow (ns)    2.070 (Lib.)    1.868
   =======================================  ==============  ==============

Three margins fell, and each is explained by the paths that moved.

* Setup fell from +0.230 to +0.170 ns. In run 10 the coefficient class bound
  in the flow at +0.202 ns. It binds again (+0.090 ns in the flow), now with
  1,056 of its 1,128 endpoints within 0.625 ns against 919, while the
  ``scan_en`` tree grew from 1,703 to 2,315 cells among the canceller's
  logic. Sign-off reads the coefficient paths as better than the flow does
  (section 3), and its worst path is the sync bus input ``sync_in[8]`` into
  its bus register, which stands near mid-height, about 730 um from the
  south pins, and has 2.2 ns of the period (+0.149 ns in the first build).
* Recovery fell from +1.002 to +0.338 ns. The duty-cycle window adds
  0.3125 ns of uncertainty to the reset release into the falling-edge SRAM
  launch registers (the flow reads +0.585 ns without it and +0.273 ns with
  it). The rest is the reset tree: 15 stages and 782 um of wire on the worst
  path against 11 stages and 648 um in run 10.
* Shift-mode setup fell from +4.441 to +0.719 ns because ``scan_en`` is now
  timed in shift mode (H3), and its feed-through to ``scan_en_out`` binds.
  Run 10 held ``scan_en`` constant.

Hold rose from +0.128 to +0.138 ns, and power, cell area and wire length
fell by 1%, 2% and 6%.

3 Flow against sign-off
=======================

The flow's routed timing report (``make eco_timing``) is compared with
sign-off's items below (``scripts/correlation.py``, sign-off figures from
the recorded run of the same database).

.. table:: Flow slack against sign-off slack, final database (ns)

   =====  ======  ========  =========  =========  ==========
   Mode   Corner  Check     Flow       Sign-off   Difference
   =====  ======  ========  =========  =========  ==========
   func   slow    setup        +0.090     +0.170    -0.080
   func   slow    hold         +0.383     +0.401    -0.018
   func   slow    recovery     +0.273     +0.338    -0.065
   func   slow    removal      +1.141     +1.136    +0.005
   func   fast    setup        +0.786     +0.777    +0.009
   func   fast    hold         +0.140     +0.138    +0.002
   func   fast    recovery     +1.755     +1.780    -0.025
   func   fast    removal      +0.431     +0.408    +0.023
   shift  slow    setup        +0.513     +0.719    -0.206
   shift  slow    hold         +0.383     +0.401    -0.018
   shift  slow    recovery     +0.993     +1.025    -0.032
   shift  fast    setup        +1.986     +2.072    -0.086
   shift  fast    hold         +0.140     +0.138    +0.002
   shift  fast    recovery     +4.183     +4.193    -0.010
   =====  ======  ========  =========  =========  ==========

Five differences exceed 25 ps, and the flow is the pessimistic side in
each. In functional mode the cause is the router's extraction: the same
report session, given sign-off's slow SPEF file in place of the router's,
read +0.170 ns setup, +0.400 ns hold and +0.338 ns recovery, equal to
sign-off's within 1 ps. In shift mode the binding path is the ``scan_en``
feed-through to ``scan_en_out``, and the same session on sign-off's SPEF
still read +0.527 ns slow and +1.986 ns fast, so that difference is not
the extraction. Its cause was not found. It lies on the safe side, and
sign-off's figure is the one that the release states.

4 Binding paths
===============

``make paths`` gives the three worst paths of each check and mode with
their largest stage delays, and the endpoints within 10% of the period by
unit class (``runs/13-binding-paths.rst``). ``make units`` gives the
placement by unit in ``doc/placement.png``. In functional mode at the slow
corner the coefficient class binds at +0.090 ns in the flow, followed by the
canceller adder trees (+0.102 ns, 309 endpoints within 0.625 ns), the
Viterbi ACS (+0.147 ns, 594 within) and the equalizer (+0.194 ns). Hold
binds at +0.140 ns on a scan link in the delay line.

5 Not run or left open
======================

The recording run could not compare with ``runs/signoff.csv``, which it
wrote. ``make release`` in a clean checkout of commit 188350d rebuilt the
same ``7_eco.def`` (MD5 cf004267...), passed all 13 own-check targets with
their fault tests, and its release run compared every recorded figure:

::

   PASS  drc          3 of 3 items passed, 1973 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS itabirite_rdc: 30 passed; not applicable: lock, frozen, levels, faults

Its stacked-pair check (``make stack``) timed two abutted instances flat
at 0.6 ns of clock skew either way, with ``scan_en`` binding, in all 64
cases of mode, corner, skew and group: the worst setup across the seam is
+0.253 ns (scan links, slow, functional mode) and the worst hold +0.147 ns
(sync bus, fast), with ``scan_en`` at +0.780 ns hold, and the shift simulation passed
through all 18 chain pairs at both skews.

The lock check had no locked copy beside that checkout. Mutant 0 survives
as at release 1.0 (29 of 30 caught). The cause of the flow's 0.206 ns
pessimism on the ``scan_en`` feed-through in shift mode was not found.
Shift mode and the stacked-pair check are timed without the duty-cycle
window. Crosstalk is measured (run 14) and not signed off.

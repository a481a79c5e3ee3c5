..
   ===========================================================================
   10-resign.rst  Sign-off of the final layout inside the frozen outline
   ===========================================================================

=============================================
Run 10: Re-sign inside the frozen outline
=============================================

The RTL changed after the freeze for review finding L1, the reset-seen flags
now pass two-flop synchronizers of the observing domain, and the scan input
budget of finding L2 and the sync bus hold share for stacked instances
changed the constraints. The layout stages now time and repair on
sign-off's Liberty files and wires (run 09). This run rebuilt everything
from the committed files of commit 34dc6ce and signed it off in the frozen
outline, which the locked limits now bound (die area at most 3,280,000 um2).

1 Layout changes
================

Three builds on the way showed the binding class and what moved it.

* After the reset-flag change the routing stage stalled at +0.127 ns on the
  coefficient update paths, and the ECO needed 5,693 resized cells to reach
  +0.163 ns. Timing repair from the clock tree on may now swap pins and
  rebuild logic, which gave +0.196 ns on the same netlist with nothing left
  for the ECO (commit 375bc6f).
* The constraints were read before the extraction in the routing stage, so
  the port budgets of the sync bus counted from a mean clock arrival 30 ps
  off sign-off's, and an input path read +0.196 ns there and +0.162 ns in a
  session that read them in sign-off's order. Both stages now read the
  constraints again after each extraction (commit cec430a).
* Hold repair had turned the sync bus port buffers into delay cells that
  drive the wires between the edges, and the canceller and coefficient paths
  lost 0.4 to 1.5 ns on unbuffered wires of 450 to 860 um. The sync bus port
  buffers are now sized to buf_4 and kept, and wires over 250 um are buffered
  at placement and after the tree (commit 5a02afe). The routed slack before
  repair rose from +0.002 to +0.151 ns and after it to +0.202 ns.

The stage logs of the final build:

::

   ROUTE routed: setup 0.151 ns, hold 0.062 ns
   ROUTE repair round 2: 124 nets routed again, setup 0.202 ns, hold 0.140 ns
   ECO start: slow setup   0.202 hold   0.399, fast setup   1.007 hold   0.140
   ECO cells added 0, removed 0, resized 0, nets routed again 0
   ECO router violations 0, antenna violations 0

The ECO stage ran its repair rounds on the final build and changed nothing,
since both margins held. Two builds of the same commit gave the same
``7_eco.def`` (MD5 dca456ee...), so the layout repeats at the pinned 8
threads.

2 Sign-off
==========

``signoff run signoff/itabirite_rdc.toml -j 10 --record`` on the build of
commit 34dc6ce passed every check. It ran beside other jobs and took 104
minutes, 43 of them in DRC.

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        39 of 39 items passed, 259 s
   PASS  clocks       16 of 16 items passed, 455 s
   PASS  lvs          10 of 10 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1060 s
   PASS  drc          3 of 3 items passed, 2586 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS itabirite_rdc: 30 passed; not applicable: frozen, levels, faults, record

The main figures are given below, against run 06.

.. table:: Run 10 against run 06

   =======================================  ==============  ==============
   Figure                                   Run 06          Run 10
   =======================================  ==============  ==============
   Setup slack, func, slow (ns)             +0.288          +0.230
   Recovery slack, func, slow (ns)          +0.199          +1.002
   Worst max-delay check, func, slow (ns)   +0.199          +0.230
   Hold slack, fast (ns)                    +0.084          +0.128
   Setup slack, shift, slow (ns)            +1.700          +4.441
   Synthesized cells                        104,461         104,348
   Cell area (um2)                          1,543,260       1,642,721
   Die area (um2)                           3,278,127       3,278,127
   Power, workload, typical (mW)            163.0           170.6
   IR drop, VDD and VSS                     0.11%           0.12%, 0.11%
   Clock-pin slew, typical (ps)             58.8            54.6
   Port register skew, clk, slow (ns)       0.116           0.141
   =======================================  ==============  ==============

Every margin of run 06 is kept: the worst max-delay check rose from +0.199
to +0.230 ns and fast-corner hold from +0.084 to +0.128 ns. The die-area
goal is met at 3,278,127 um2 against 3,280,000. The worst shift-mode setup path is now ``presetn`` into its
synchronizer, at +4.441 ns.

3 Flow against sign-off
=======================

The flow's routed timing report (``make eco_timing``, one session a mode
and corner) is compared with sign-off's items below
(``scripts/correlation.py``; sign-off's port items are folded into setup
and hold, as the flow counts them).

.. table:: Flow slack against sign-off slack, final database (ns)

   =====  ======  ========  =========  =========  ==========
   Mode   Corner  Check     Flow       Sign-off   Difference
   =====  ======  ========  =========  =========  ==========
   func   slow    setup        +0.202     +0.230    -0.028
   func   slow    hold         +0.399     +0.406    -0.007
   func   slow    recovery     +0.960     +1.002    -0.042
   func   slow    removal      +0.698     +0.695    +0.003
   func   fast    setup        +1.022     +1.007    +0.015
   func   fast    hold         +0.140     +0.128    +0.012
   func   fast    recovery     +2.161     +2.186    -0.025
   func   fast    removal      +0.255     +0.256    -0.001
   shift  slow    setup        +4.434     +4.441    -0.007
   shift  slow    hold         +0.399     +0.406    -0.007
   shift  slow    recovery     +1.195     +1.217    -0.022
   shift  fast    setup        +5.589     +5.589    -0.000
   shift  fast    hold         +0.140     +0.128    +0.012
   shift  fast    recovery     +4.234     +4.239    -0.005
   =====  ======  ========  =========  =========  ==========

Two differences exceed 25 ps, setup (28 ps) and recovery (42 ps) at the slow
corner, and the flow is the pessimistic side in both. Their cause is the
router's extraction, which gives the same routed wires 3.6% more capacitance
than sign-off's. Timed on sign-off's own SPEF file, the router's timer agreed
with sign-off within 2 ps (run 09). The recovery path runs 428 um of the
reset tree's wire, where that capacitance counts most. At the fast corner
the extra capacitance slows the flow's short paths, so its hold reads 12 ps
better than sign-off's, within the 25 ps. The Liberty files, derates and
constraints are the same on both sides.

4 Binding paths
===============

``make paths`` gives the three worst paths of each check and mode with
their largest stage delays, and the endpoints within 10% of the period by
unit class (``runs/10-binding-paths.rst``). At the slow corner in functional
mode the coefficient broadcast and update class binds at +0.202 ns in the
flow, with 919 of its 1,128 endpoints within 0.625 ns, followed by the
canceller adder trees (+0.227 ns, 226 within 0.625 ns) and the sync bus
port paths (+0.241 ns). The reset tree (+0.960 ns), the SRAM read after its
two-cycle path (+1.299 ns) and the crossings (+4.315 ns) are far from
binding. Hold binds at +0.140 ns in the delay line and on scan links.

The coefficient paths run from the error sign registers beside each filter
through 40 to 47 stages of the accumulator's adder, and the clock gates of
the accumulators place their registers' clock 0.15 ns before the sign
registers' on the worst path (2.068 against 2.218 ns). The next step for margin there would be useful skew on the
accumulators' gated branches, by buffers on their leaf nets after the tree,
and then a register stage in the accumulate path, which is an RTL change.

5 Not run or left open
======================

The full run was made with ``--record``, so the record check was not
applicable there. The release run (``signoff run --release -j 10``) on the
same build and configuration then passed 31 checks, the record check
against ``runs/signoff.csv`` among them, in 20 minutes:

::

   PASS  drc          3 of 3 items passed, 1016 s
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS itabirite_rdc: 31 passed; not applicable: frozen, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

A release run leaves out the kit's extra DRC rules at this size, and the
recording run above ran them (862 rules).

``make release`` in a clean checkout of commit 46e25dc rebuilt the layout
(the same ``7_eco.def``), the views and the own checks with their fault
tests, which all passed, and its release run gave the same figures:

::

   SIGNOFF PASS itabirite_rdc: 30 passed; not applicable: lock, frozen, levels, faults

The lock check had no locked copy to compare beside that checkout, which
is why it was not applicable there. Typical
corner slack was timed by sign-off but not compared with the flow. The
stacked pair, the own checks and the views are recorded in run 08, in
``views/itabirite_rdc_checks.txt`` and in the README.

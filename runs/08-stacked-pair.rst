..
   ===========================================================================
   08-stacked-pair.rst  Timing and scan shift of two abutted instances
   ===========================================================================

=====================================
Run 08: Two abutted instances
=====================================

The chip stacks two instances north over south, so the lower instance's
``sync_out``, ``scan_out``, ``scan_en_out`` and ``test_mode_out`` meet the
upper instance's ``sync_in``, ``scan_in``, ``scan_en`` and ``test_mode``
by abutment. This run times the pair across the abutment, compares it
with the macro's Liberty views and shifts a pattern through both
instances' chains. It covers two layouts. Sections 1 to 6 come from
``make stack-timing``, ``make stack-scan`` and their fault targets with the
scripts of commit b3de79c, on the routed and repaired database of commit
aff4108 (``7_eco``) and the views written from it. The timing sessions took
78 s and the simulations 3.4 minutes, on 3 threads. Section 7 repeats the
run on the final database of commit 34dc6ce (``7_eco``), after the sync bus
and ``scan_in`` constraints and the verdict's binding groups had changed,
and its figures replace those of sections 2 to 5 for the final layout.

1 Set-up
========

``scripts/stack_netlist.py`` writes a top netlist with the routed netlist
twice, ``u_lower`` and ``u_upper``, joined by 44 nets (24 sync, 18 scan
and the two feed-throughs). Each instance has its own clock ports at the
top, and the lower one keeps the macro's port names.

Each instance reads the SPEF of the corner by path, with sign-off's wire
capacitance (1.12 times nominal at the slow corner, 0.88 at the fast). A
SPEF ends at the instance's ports, so the timer would join the two halves
of an abutted net without the far half's resistance. That half is not
small: the upper instance's ``scan_in[1]`` wire holds 0.78 kohm and
0.22 pF. ``scripts/stack_spef.py`` therefore writes each joined net whole,
the two halves meeting at the port, and the session reads it after the
instances' files.

The mode's own constraint file (``func.sdc`` or ``shift.sdc``) is read
with each clock defined on the ports of both instances, so both get the
mode's period, uncertainty, derates and case analysis. The upper
instance's ``clk`` and ``pclk`` ports carry a source latency of -0.6 ns
(upper clock early) or +0.6 ns (late). Paths between the instances are
thus timed as paths of one clock, and each instance's tree is derated on
its own, with no common clock path. The clock ports are ideal, and one
corner is loaded per session, with the platform's Liberty that sign-off
reads.

The groups and the modes in which their slack binds are as follows.

.. table:: Groups

   ===========  ====================================================  ==========
   Group        Paths                                                 Binds in
   ===========  ====================================================  ==========
   sync         Lower ``sync_out`` register to upper register          func
   scan         Lower lock-up latch to the upper chain's first flop   shift
   scan_en      Lower south pin through the feed-through to upper     shift
                flops
   test_mode    As ``scan_en``                                        none
   ===========  ====================================================  ==========

The functional mode holds ``scan_en`` low, so the scan flops take their
functional input and the chains carry nothing. Shift holds it high, so
the sync registers shift and their bus input carries nothing.
``test_mode`` is set before a test and held through it. The feed-throughs
are timed in shift only, as a change launched at the lower instance's
south pin with no external delay by each clock and caught by the same
clock in the upper instance. The functional mode holds both at 0, and no
path runs through them.

2 Flat timing
=============

The worst slack of each group, in ns, is given below for the upper clock
0.6 ns early (-0.6) and 0.6 ns late (+0.6).

.. table:: Flat slack between the instances (ns)

   ===========  =====  =====  =========  =========  =========  =========
   Group        Mode   Check  Slow -0.6  Slow +0.6  Fast -0.6  Fast +0.6
   ===========  =====  =====  =========  =========  =========  =========
   sync         func   setup      2.700      3.900      4.480      5.680
   sync         func   hold       2.012      0.812      1.068     -0.132
   sync         shift  setup     35.437     36.637     37.218     38.418
   sync         shift  hold       2.012      0.812      1.068     -0.132
   scan         func   setup     -0.360      0.840      1.362      2.562
   scan         func   hold       4.638      3.438      4.053      2.853
   scan         shift  setup     15.502     16.702     17.224     18.424
   scan         shift  hold      21.509     20.309     20.888     19.688
   scan_en      shift  setup      9.617     10.217     14.990     15.590
   scan_en      shift  hold       2.710      2.110      0.879      0.279
   test_mode    shift  setup     14.346     14.946     16.796     17.396
   test_mode    shift  hold       1.166      0.566      0.392     -0.208
   ===========  =====  =====  =========  =========  =========  =========

One binding case fails: the sync bus hold at the fast corner with the
upper clock late. Its path takes 0.48 ns from the lower register's clock
pin to the upper register's D pin, where the skew, the two trees'
derates, the uncertainty and the hold time need 0.62 ns:

::

   Startpoint: u_lower/sync_out[21]$_DFF_PP0_
   Endpoint: u_upper/sync_out[21]$_DFF_PP0_
     0.001    0.803 ^ u_lower/sync_out[21]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     0.236    1.038 v u_lower/sync_out[21]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     0.080    1.143 v u_lower/output15480/X (sg13g2_buf_1)
     0.101    1.245 v u_upper/input15401/X (sg13g2_buf_2)
     0.042    1.286 v u_upper/sync_out[21]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
     0.600    0.600   clock source latency
     0.001    1.487 ^ u_upper/sync_out[21]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    -0.119    1.419   library hold time
             -0.132   slack (VIOLATED)

The skew is a source latency and changes nothing else, so the slack of
every path between the instances moves one for one with it. The binding
slacks then bound the skew: the upper clock may arrive at most 0.468 ns
late (sync hold, fast corner) and at most 3.300 ns early (sync setup,
slow corner). The joined nets meet their slew, capacitance and fanout
limits. Their worst slew is 1.390 ns at ``u_upper/scan_in_buffer_120356/A``
at the slow corner, where the lower instance's ``buf_1`` port buffer
drives the 0.22 pF of the upper instance's ``scan_in[1]`` wire.

3 Liberty models
================

The same pair was timed with two instances of the macro's Liberty model.
The views are written with the kit's Liberty, so the flat pair was also
timed with those libraries. The worst case of each group compares as
follows (ns).

.. table:: Flat and model slack at the worst case of each group (ns)

   ===========  =====  =====  ======  =====  ==========  ===================  =========
   Group        Mode   Check  Corner  Skew   Flat        Flat, kit libraries  Model
   ===========  =====  =====  ======  =====  ==========  ===================  =========
   sync         func   setup  slow    -0.6       2.700                2.661      2.660
   sync         func   hold   fast    +0.6      -0.132               -0.158     -0.159
   scan         func   setup  slow    -0.6      -0.360               -0.402     -0.431
   scan         shift  setup  slow    -0.6      15.502               15.460     15.432
   scan         shift  hold   fast    +0.6      19.688               19.677     19.677
   scan_en      shift  setup  slow    -0.6       9.617                9.377    no path
   scan_en      shift  hold   fast    +0.6       0.279                0.231    no path
   test_mode    shift  setup  slow    -0.6      14.346               14.283    no path
   test_mode    shift  hold   fast    +0.6      -0.208               -0.228    no path
   ===========  =====  =====  ======  =====  ==========  ===================  =========

The session with the kit's libraries splits each difference into a part
from the libraries and a part from the model. The ranges below (ns, model
minus flat) cover both modes and both skews.

.. table:: Model against flat timing (ns)

   ===========  =====  ======  ================  ================  ================
   Group        Check  Corner  Model - flat      Libraries         Model
   ===========  =====  ======  ================  ================  ================
   sync         setup  slow    -0.040            -0.039 to -0.038  -0.002 to -0.001
   sync         setup  fast    -0.028 to -0.027  -0.027 to -0.026  -0.001
   sync         hold   slow    -0.036            -0.036            0.000
   sync         hold   fast    -0.027            -0.026            -0.001
   scan         setup  slow    -0.071 to -0.070  -0.042            -0.029 to -0.028
   scan         setup  fast    -0.050            -0.029 to -0.028  -0.022 to -0.021
   scan         hold   slow    -0.036 to -0.032  -0.036 to -0.032  0.000
   scan         hold   fast    -0.026 to -0.011  -0.026 to -0.011  0.000
   scan_en      both   both    no model path
   test_mode    both   both    no model path
   ===========  =====  ======  ================  ================  ================

Every difference over 25 ps has one of two causes. The views are written
from the kit's Liberty (revision 0.1.4), while flat timing and sign-off
read the platform's copy (revision 0.1.3), whose pin capacitances and
capacitance ranges differ. That accounts for 11 to 42 ps on the sync bus and
the chains, and for up to 0.24 ns on the longer feed-through paths. The
model itself stays within 2 ps on the sync bus and the scan hold. The
remaining 21 to 29 ps on the scan setup come from the long ``scan_in``
wires of chains 1 to 5, which the model gives as pin capacitance of up to
0.218 pF. The neighbor's port buffer then sees a lumped load with no wire
resistance, and the model is slower than the routed wire. The model is
pessimistic in every case.

The models have no arc through either feed-through. They are written in
the functional mode, where ``scan_en`` and ``test_mode`` are held at 0,
and ``scan_en_out`` and ``test_mode_out`` come out as constant pins
without a timing group. An integrator who times shift mode with the
models sees no path from the lower instance's test controls to the upper
instance (miss M2).

4 Shift simulation
==================

``scripts/stack_scan_bench.py`` writes a bench for the pair from the chain
list of the stitched layout, with the pattern of the single-instance scan
bench. Both instances shift at 25 MHz, with the upper instance's clocks
shifted by ``+skew_ns``. Each bit enters the lower ``scan_in`` a quarter
period before the lower clock edge. The upper ``scan_out`` is read a
quarter period after the upper edge and compared with the bit that entered
two chain lengths earlier (926 shifts on chains 0 to 7, 924 on 8 to 15,
118 and 120 on 16 and 17). The joint between the instances is read and
compared as well. The untimed runs use the kit's cell models without
delays. The timed runs annotate the delays that the flat shift sessions
write, with the late values at the slow corner and the early ones at the
fast, and report timing checks without turning a violation into an
unknown value.

.. table:: Shift through both instances, all 18 chains

   ======================  ======  ======================  ====================  ======
   Run                     Skew    Upper scan_out, wrong   Joint, wrong          Result
   ======================  ======  ======================  ====================  ======
   Untimed                 -0.6    5,230 bits, 0           12,749 bits, 0        pass
   Untimed                 +0.6    5,230 bits, 0           12,749 bits, 0        pass
   Slow corner delays      -0.6    5,230 bits, 0           12,749 bits, 0        pass
   Slow corner delays      +0.6    5,230 bits, 0           12,749 bits, 0        pass
   Fast corner delays      -0.6    5,230 bits, 0           12,749 bits, 0        pass
   Fast corner delays      +0.6    5,230 bits, 0           12,749 bits, 0        pass
   ======================  ======  ======================  ====================  ======

The timed runs report 1,621 (slow) and 1,628 (fast) setup violations, all
on ``u_cfg_cdc.op_address`` and ``op_data`` registers, in both instances
alike. Their functional input comes from the ``pclk`` side's held words,
which shift too while ``clk`` and ``pclk`` run in phase. ``scan_en``
deselects that input, and the chains read right, so these do not concern
the abutment.

The bench was seen to fail on two bad inputs (``make stack-scan-fault``).
With the upper clock 21 ns late, past the half period that the lock-up
latches hold, 2,669 of the 5,230 bits at the upper ``scan_out`` are wrong.
With the lower instance's lock-up latches forced transparent and the upper
clock 0.6 ns late, the same 2,669 bits are wrong. By hand, the untimed
bench also passes at +19 and -19 ns and fails at -21 ns (2,674 wrong).
With the routed delays of either corner and the latches forced
transparent, the upper ``scan_out`` still reads right at +0.6 ns, since
the lower instance's path out takes longer than the skew (the joint, read
on the latch's timing, is then wrong). The lock-up
latches widen the window to half a shift period.

The timing verdict was seen to fail too (``make stack-timing-fault``). With
the upper clock 25 ns late and a 0.3 ns slew limit on every pin, it
reports the scan hold (-4.712 ns), the ``scan_en`` hold (-24.121 ns) and
11 pins of the joined nets over the limit.

5 Misses
========

``make stack-timing`` fails on the misses below. M1 and M2 lie in the
macro's interface constraints and in the script that writes its views, so
they are reported and left as they are. M3 and M4 are in cases that do
not bind.

.. table:: Misses

   ====  ==========================================  ========  ===============================================
   ID    Case                                        Figure    Cause
   ====  ==========================================  ========  ===============================================
   M1    Sync hold, fast, func, upper clock 0.6 ns   -0.132    The sync ports have minimum external delays of
         late                                                  0 on both sides, so neither instance keeps hold
                                                               margin for skew between instances
   M2    Feed-throughs, both corners, shift, with    no path   The views are written in the functional mode,
         the Liberty models                                    where both test controls are constant
   M3    Scan setup, slow, func, upper clock 0.6 ns  -0.360    The ``scan_in`` budget counts from the rising
         early (not binding)                                   edge, while the neighbor launches ``scan_out``
                                                               on the falling edge
   M4    ``test_mode`` hold, fast, shift, upper      -0.208    ``test_mode`` changed on a shift edge reaches
         clock 0.6 ns late (not binding)                       the upper instance too early
   ====  ==========================================  ========  ===============================================

M1 is cured at the chip by holding the upper clock at most 0.468 ns late,
or in the macro by a negative minimum output delay on ``sync_out`` that
keeps hold margin for the skew (at least the 0.132 ns missing here), with
the bus repaired against it. M3
binds only if the chains ever shift at the functional rate. M4 means that
``test_mode`` changes with the clocks stopped.

6 Not checked
=============

The typical corner was not timed. Coupling capacitance is taken as ground
capacitance, so crosstalk is not covered. The chip's clock drivers and
any wire between the abutted pins are left out, and the clock ports are
ideal. The bounds of section 2 hold for two instances on one sample clock
only; with independent sample clocks the sync bus is an asynchronous
crossing (design review S2). The simulation covers shift alone, with no
capture cycle and no traffic on the sync bus. The Liberty models are
functional-mode views and were used in shift mode as they are.

7 Final layout
==============

The run was repeated with ``make stack stack-timing-fault stack-scan-fault``
on the final database of commit 34dc6ce (``7_eco``), with the scripts of
commit 71a1e00 and the views written again from that database. The pass
took 4 minutes 57 s on 3 threads, the views included. It stopped at the
timing fault target (section 7.5), so the bench's fault target did not run.

7.1 Changes
-----------

The constraints, the verdict and the inputs of the sessions differ from
sections 1 to 6 as follows.

.. table:: Changes since the layout of commit aff4108

   ====================================  ===================================  ==============================================
   Item                                  Sections 1 to 6                      Section 7
   ====================================  ===================================  ==============================================
   Sync bus minimum delay                0 ns                                 -0.15 ns, so each side keeps 0.15 ns of hold
                                                                              for skew between stacked instances
   ``scan_in`` maximum delay             a quarter period after the rising    a quarter period after the falling edge
                                         edge                                 (review finding L2)
   Groups that bind in shift             scan, ``scan_en``                    scan, with ``scan_en`` held like ``test_mode``
   Wires                                 each corner's SPEF at sign-off's     the flow's timing extraction of each corner
                                         capacitance (1.12 and 0.88)
   Libraries of the views                kit's Liberty, revision 0.1.4        platform's Liberty, which sign-off reads
   Test controls in the views            held at 0, no feed-through arcs      left free, with both feed-through arcs
   ====================================  ===================================  ==============================================

``scan_out`` still counts from the rising edge. The chip now changes
``scan_en`` and ``test_mode`` only with the shift clocks stopped, at least
25 ns before the next edge, because the enable trees of the two instances
take up to 20 ns to settle. On this layout the worst ``scan_en`` path runs
5.95 ns to the lower instance's north pin and another 14.0 ns to a
falling-edge flop of the upper instance, half a shift period after the
launching edge:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_upper/u_delay_b.u_bank0.launch_wdata[37]$_DFF_N_
     0.000    0.000 v scan_en (in)
     0.214    5.951 v u_lower/output18766/X (sg13g2_buf_1)
     0.240    6.192 v u_upper/input18687/X (sg13g2_buf_1)
     0.001   19.987 v u_upper/u_delay_b.u_bank0.launch_wdata[37]$_DFF_N_/SCE (sg13g2_sdfrbpq_1)
    -0.600   19.400   clock source latency
     0.003   21.324 ^ u_upper/u_delay_b.u_bank0.launch_wdata[37]$_DFF_N_/CLK (sg13g2_sdfrbpq_1)
    -1.200   20.124   clock uncertainty
    -0.381   19.743   library setup time
             -0.244   slack (VIOLATED)

A change at a shift edge keeps 0.405 ns of hold at the fast corner with the
upper clock late and misses setup by 0.244 ns at the slow corner with the
upper clock early. It would have to reach the lower instance's pin between
0.405 and 0.244 ns before the edge, a window of 0.16 ns, so ``scan_en`` is
held. With ``scan_en`` still binding, an earlier pass on this layout failed
on that case alone:

::

   STACK upper clock at most 0.356 ns early (scan_en setup, slow shift)
   STACK miss slow shift skew -0.60 scan_en setup: flat slack -0.244 ns
   FAIL  stack-timing: 1 misses

7.2 Timing
----------

The binding slacks between the instances, flat and with two Liberty models,
are given below in ns for the upper clock 0.6 ns early (-0.6) and 0.6 ns
late (+0.6).

.. table:: Binding slack between the instances, layout of commit 34dc6ce (ns)

   =====  =====  =====  ======  =========  =========  =========  =========
   Group  Mode   Check  Timing  Slow -0.6  Slow +0.6  Fast -0.6  Fast +0.6
   =====  =====  =====  ======  =========  =========  =========  =========
   sync   func   setup  flat        2.246      3.446      4.216      5.416
   sync   func   setup  model       2.244      3.444      4.215      5.415
   sync   func   hold   flat        2.566      1.366      1.325      0.125
   sync   func   hold   model       2.566      1.366      1.325      0.125
   scan   shift  setup  flat       16.590     17.790     17.548     18.748
   scan   shift  setup  model      16.585     17.785     17.544     18.744
   scan   shift  hold   flat       20.934     19.734     20.713     19.513
   scan   shift  hold   model      20.934     19.734     20.713     19.513
   =====  =====  =====  ======  =========  =========  =========  =========

Every binding case passes, and the sync hold at the fast corner with the
upper clock late went from -0.132 to +0.125 ns. Its path now passes a
delay cell and a hold buffer in the upper instance (1.594 ns arrival against
1.469 ns required). The joined nets meet their slew, capacitance and
fanout limits, with a worst slew of 0.401 ns (slow) and 0.135 ns (fast) at
``u_upper/max_length39130/A``. The verdict reads:

::

   STACK upper clock at most 0.725 ns late (sync hold, fast func)
   STACK upper clock at most 2.846 ns early (sync setup, slow func)
   PASS  stack-timing: 64 cases

The slacks move one for one with the skew, so the binding slacks bound it
as follows. The shift limits follow from the scan slacks in the same way.
The late one was also printed by the timing fault session (section 7.5),
and the early one is the slow scan setup at -0.6 plus 0.6 ns.

.. table:: Skew limits, layout of commit 34dc6ce

   ==========  ==========  ===========  ==================================================
   Mode        Late, max   Early, max   Set by
   ==========  ==========  ===========  ==================================================
   Functional  0.725 ns    2.846 ns     Sync hold at the fast corner, sync setup at the
                                        slow corner
   Shift       20.113 ns   17.190 ns    Scan hold at the fast corner, scan setup at the
                                        slow corner
   ==========  ==========  ===========  ==================================================

The held controls are still timed for a change at a shift edge, and their
slacks are reported without binding the verdict (flat, ns).

.. table:: Slack of the held test controls, changed at a shift edge (ns)

   =========  =====  =====  =========  =========  =========  =========
   Group      Mode   Check  Slow -0.6  Slow +0.6  Fast -0.6  Fast +0.6
   =========  =====  =====  =========  =========  =========  =========
   scan_en    shift  setup     -0.244      0.356     11.569     12.169
   scan_en    shift  hold       3.394      2.794      1.005      0.405
   test_mode  shift  setup     15.065     15.665     17.107     17.707
   test_mode  shift  hold       0.544     -0.056      0.035     -0.565
   =========  =====  =====  =========  =========  =========  =========

7.3 Liberty models
------------------

The views and the flat pair now read the same platform Liberty, so the
session with the view libraries matches the flat one to the picosecond in
every case, and the whole difference is the model's. Model minus flat slack
is 0 ps on every sync and scan hold and on the ``scan_en`` hold, -1 to
-2 ps on the sync setup, -3 to -5 ps on the scan setup and -2 to -8 ps on
the ``scan_en`` setup. The ``test_mode`` setup is 3 to 4 ps worse in the
model and its hold 2 to 3 ps better, the only optimistic case. Every
difference is below the 25 ps that would need an explanation here, and the
feed-through arcs that section 3 found missing (M2) are now in the models.

7.4 Shift simulation
--------------------

The bench was written again from the final chain list, with 926 shifts on
chains 0 to 9, 924 on 10 to 15, and 124 and 122 on 16 and 17. The results
are given below.

.. table:: Shift through both instances, all 18 chains, layout of commit 34dc6ce

   ======================  ======  ======================  ====================  ======
   Run                     Skew    Upper scan_out, wrong   Joint, wrong          Result
   ======================  ======  ======================  ====================  ======
   Untimed                 -0.6    5,218 bits, 0           12,743 bits, 0        pass
   Untimed                 +0.6    5,218 bits, 0           12,743 bits, 0        pass
   Slow corner delays      -0.6    5,218 bits, 0           12,743 bits, 0        pass
   Slow corner delays      +0.6    5,218 bits, 0           12,743 bits, 0        pass
   Fast corner delays      -0.6    5,218 bits, 0           12,743 bits, 0        pass
   Fast corner delays      +0.6    5,218 bits, 0           12,743 bits, 0        pass
   ======================  ======  ======================  ====================  ======

The delays annotate 250,952 of the 250,964 instances fully and 12 in part.
The slow runs report no timing check violation. The fast runs report 574
setup violations each, 296 in the lower and 278 in the upper instance, all at
``u_cfg_cdc.u_request_sync.stage1``, each 14 ps short of a 179 ps limit.
The report does not name the pin. The flop's functional input is the
``pclk`` side's request, which shifts too while ``clk`` and ``pclk`` run in
phase, and the chains read right, so these do not concern the abutment.

7.5 Fault targets
-----------------

``make stack-timing-fault`` first failed as a target. With the upper clock
25 ns late the verdict reported the scan hold miss, but the planted 0.3 ns
slew limit found no pin of the joined nets over it, since their worst slew
at the fast corner is now 0.135 ns:

::

   STACK joined nets fast shift: 0 pins over their limits, worst slew 0.135 ns at u_upper/max_length39130/A
   STACK miss fast shift skew +25.00 scan hold: flat slack -4.887 ns
   FAIL  stack-timing-fault: no scan hold or slew miss

The planted limit was lowered to 0.1 ns (commit a48b8d3), below the joined
nets' slew, and both fault targets were then run on this layout:

::

   STACK miss fast shift skew +25.00 scan hold: flat slack -4.887 ns
   STACK miss fast shift: 8 pins of the joined nets over their limits
   PASS  stack-timing-fault: the 25 ns skew and the 0.1 ns slew limit fail
   PASS  stack-scan-fault: +skew_ns=21 fails
   PASS  stack-scan-fault: +skew_ns=0.6 +bypass_lockup fails

7.6 Misses and checks not made
------------------------------

The misses of section 5 compare with the final layout as follows (ns).

.. table:: Misses of section 5 on the two layouts

   ====  ================================================  =========  =========  ==========================================
   ID    Case                                              aff4108    34dc6ce    State
   ====  ================================================  =========  =========  ==========================================
   M1    Sync hold, fast, func, upper clock 0.6 ns late    -0.132     0.125      met, through the -0.15 ns minimum delays
   M2    ``scan_en`` hold, fast, shift, upper clock        no path    0.405      the models carry both feed-throughs
         0.6 ns late, with the Liberty models
   M3    Scan setup, slow, func, upper clock 0.6 ns early  -0.360     0.728      met, ``scan_in`` from the falling edge
   M4    ``test_mode`` hold, fast, shift, upper clock      -0.208     -0.565     held, changed with the clocks stopped
         0.6 ns late
   ====  ================================================  =========  =========  ==========================================

The ``scan_en`` setup at the slow corner with the upper clock early
(-0.244 ns) joins M4 as a case that holding the control removes. The slew
half of the timing fault target needs a lower limit or the slow corner
before it fails again, and the bench's fault target is still to be run on
this layout. The typical corner was not timed. As in section 6, coupling
capacitance is taken as ground capacitance, the chip's clock drivers and
any wire between the abutted pins are left out, the clock ports are ideal,
and the simulation covers shift alone. The bounds hold for two instances on
one sample clock only (design review S2).

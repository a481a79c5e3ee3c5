..
   ===========================================================================
   09-flow-correlation.rst  Layout stages timed as sign-off times them
   ===========================================================================

=======================================
Run 09: Flow timing against sign-off
=======================================

Run 06 closed a recovery miss of 1 ps only through the ECO stage, because
the layout stages timed the design differently from sign-off. They read the
kit's newer Liberty files where sign-off reads the platform's copies, they
estimated and extracted wires at nominal capacitance with cut resistances a
tenth of the LEF's, and the routing stage repaired on nominal extracted
wires. This run moved every stage onto sign-off's terms and measured what
difference is left.

The changes, in the commits named:

* Every stage, synthesis included, reads the platform's Liberty files
  (commit bd264e1). The two sets hold the same cells, and the kit's copy
  read up to 0.13 ns slower on a path in run 06.
* Wire estimates take each corner's capacitance scale (1.12 slow, 0.88
  fast) and the LEF's cut resistances, and the routing stage and the ECO
  repair on wires extracted as sign-off extracts them, one SPEF file a
  corner (bd264e1).
* The routed timing report runs one session for each mode and corner, as
  sign-off does, and gives recovery and removal apart from setup and hold
  (bd264e1).
* The routing stage and the ECO read the constraints again after each
  extraction, and the SPEF files once more behind them. The port budgets
  count from the mean clock arrival that the constraints find when read, so
  reading them before the extraction moved the budgets of the port paths by
  about 30 ps against sign-off's order (commit of this record).

The first correlation was measured on the build of bd264e1, before the
reset-flag change of finding L1, with ``signoff run --only
slack,electrical,clocks`` on its ECO output (``scripts/correlation.py``).

.. table:: Flow slack against sign-off slack, build of bd264e1 (ns)

   =====  ======  ========  =========  =========  ==========
   Mode   Corner  Check     Flow       Sign-off   Difference
   =====  ======  ========  =========  =========  ==========
   func   slow    setup        +0.229     +0.266    -0.037
   func   slow    hold         +0.384     +0.411    -0.027
   func   slow    recovery     +0.868     +0.905    -0.037
   func   slow    removal      +0.665     +0.683    -0.018
   func   fast    setup        +1.104     +1.081    +0.023
   func   fast    hold         +0.135     +0.139    -0.004
   func   fast    recovery     +2.103     +2.115    -0.012
   func   fast    removal      +0.260     +0.265    -0.005
   shift  slow    setup        +3.252     +3.274    -0.022
   shift  slow    hold         +0.385     +0.411    -0.026
   shift  slow    recovery     +1.495     +1.517    -0.022
   shift  fast    setup        +5.074     +5.080    -0.006
   shift  fast    hold         +0.135     +0.139    -0.004
   shift  fast    recovery     +4.304     +4.308    -0.004
   =====  ======  ========  =========  =========  ==========

The flow reads the slow corner 20 to 40 ps worse than sign-off. The cause
is the extraction. The router's extraction gives the same routed wires
3.6% more capacitance in total than sign-off's (median 6.8% a net, over the
115,919 nets that both annotate). Timed on sign-off's own slow SPEF file,
the router's timer read the recovery path of that build at 0.532 ns where
sign-off read 0.533, and the worst setup at 0.24 where sign-off read 0.242,
so the two timers agree within 2 ps and the whole difference lies in the
extracted capacitance. The router's older extraction engines (three of its
selectable versions) read that recovery path 28 ps closer to sign-off. The default engine was
kept, since it errs on the safe side.

A fresh build of bd264e1 reached +0.229 ns setup and +0.135 ns hold in the
flow, and the ECO stage changed nothing. The table for the final database
is in run 10.

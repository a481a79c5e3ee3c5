..
   ===========================================================================
   06-eco.rst  ECO on the routed database for the recovery miss
   ===========================================================================

=====================================
Run 06: ECO on the routed layout
=====================================

Run 04 left one recovery path 1 ps short at the slow corner, from the ``clk``
reset synchronizer through the reset tree to the handshake's request
synchronizer. The flow had seen +0.107 ns on it. Taking the difference apart
on this path showed three causes: the flow's extraction at nominal
capacitance where sign-off takes 1.12 times it at the slow corner, 2-ohm
via resistances that the platform's RC script saves into the database where
sign-off uses the LEF's (20 ohm for Via1 to Via4), and the kit's newer
Liberty against the platform's copy that sign-off reads.

The routed timing reports now extract at nominal and write one SPEF per
corner with the capacitance unit scaled by 1.12 and 0.88, with the LEF's via
resistances, as sign-off does. They read 0.13 ns worse than sign-off at the
slow corner, so the landing gate is pessimistic. The ECO (``flow/eco.tcl``)
reads ``6_final``, removes the fillers and repairs setup with recovery
included, in up to three rounds of incremental global route, repair,
detailed placement and detailed route. It resized 58 cells, added none and
rerouted 134 nets. The failing path's buffers went from buf_2 to buf_8 and
buf_4.

::

   ECO round 1: slow setup  -0.032 hold   0.309, fast setup   1.016 hold   0.062
   ECO round 2: slow setup   0.021 hold   0.309, fast setup   1.016 hold   0.062
   ECO cells added 0, removed 0, resized 58, nets routed again 134
   ECO router violations 0, antenna violations 0

.. table:: Slack before and after the ECO (ns)

   ==========================  =============  ============  ===============  ==============
   Mode, corner, check         Flow before    Flow after    Sign-off before  Sign-off after
   ==========================  =============  ============  ===============  ==============
   func, slow, setup           -0.129         +0.021        -0.001           +0.199
   func, fast, hold            +0.062         +0.062        +0.084           +0.084
   shift, slow, setup          +0.415         +0.621        +0.506           +0.706
   shift, fast, hold           +0.062         +0.062        +0.084           +0.084
   ==========================  =============  ============  ===============  ==============

The full sign-off run on the ECO output (layout and configuration of commit
25a65b7, 40 minutes on 10 cores, with ``--record``) passed every check:

::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 2250 s
   PASS  lvs          10 of 10 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1071 s
   SIGNOFF PASS itabirite_rdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a recording run, and the next run
compares against the ``runs/signoff.csv`` that this one wrote. The flow's
routing stage still repairs on nominal wires, so the next change of the
layout should move that repair to the sign-off wires as well.

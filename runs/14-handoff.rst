..
   ===========================================================================
   14-handoff.rst  Coupling, supply current, seam and feeds for hand-off
   ===========================================================================

=============================================
Run 14: Integration analyses for hand-off
=============================================

The reading of release 1.0 for hand-off found four analyses missing (design
review findings H5 to H8): coupling, which neither the router nor sign-off
times, the supply current that the chip needs for its decoupling, the
abutted seam as layout, and the IR drop with the upper instance's feeds.
This run finished their scripts and ran each one, with its planted fault,
on a trial layout of release 1.1: commit 06f1952, ``7_eco.def`` with MD5
``72571a18``, built by ``make all eco`` and not signed off. Every target
reruns on another layout through ``make integration
INTEGRATION_COMMIT=<commit>`` and names it in its reports.

::

   make integration INTEGRATION_COMMIT=06f1952
   make integration-faults INTEGRATION_COMMIT=06f1952

Sections 1 to 7 give that run. The same targets then ran on the release 1.1
layout (commit 2069303, ``7_eco.def`` MD5 ``cf004267``), and the integration
notes give those figures. The two layouts compare as follows.

.. table:: Trial layout against the release 1.1 layout

   ==============================================  ================  ================
   Figure                                          06f1952           2069303
   ==============================================  ================  ================
   Setup, slow, coupling x1 and x2 (ns)            +0.177, -0.490    +0.132, -0.394
   Coupling factor at zero setup slack             1.27              1.25
   Hold, fast, coupling x1 and x0 (ns)             +0.128, +0.068    +0.138, +0.108
   Coupling pairs, share of wire capacitance       23%               25%
   Block current, typical, stretch and peak (mA)   127.1, 156.7      124.6, 153.6
   Block current, fast, stretch and peak (mA)      141.6, 174.9      138.8, 171.2
   Seam DRC markers inside the band                0                 0
   Seam pin pairs and straps joined                44, 58            44, 58
   IR drop, lower instance, VDD and VSS            0.113%, 0.106%    0.144%, 0.111%
   IR drop, upper instance, VDD and VSS            0.115%, 0.096%    0.145%, 0.105%
   ==============================================  ================  ================

On the release layout ``make integration`` passed every analysis, and
``make integration-faults`` saw every planted fault fail its analysis, as in section 6.

1 Changes to the scripts
========================

The scripts stood as an unchecked draft. Running them showed these faults,
each fixed before the figures below were taken.

* The coupling sessions read the router's extraction, which keeps 474.8 pF
  of the slow corner's 995.7 pF as coupling pairs, where sign-off's
  extraction keeps 222.6 of 962.0 pF. They now read OpenROAD's extraction
  of the DEF, which sign-off runs, and read it after the constraints, so
  that the port loads are timed.
* The simulator's activity file names the flat netlist's nets and none of
  its pins, so the power session annotated 242 of 353,892 pins, the ports.
  ``scripts/saif_pins.py`` now gives each pin its net's activity.
* The simulator writes activity from a start time to the end of the run,
  which ran 11 us past the sustained stretch. Two runs, from the stretch's
  start and from its end, now give the stretch as their difference, and
  both must print the same figures.
* The supply-current and decap targets were named but had no rules, the
  corner sessions took their libraries from a shell variable that make
  never saw, and the drop table stopped at the first failed IR check
  without a figure. Each now has its rule and its planted fault.

2 Coupling
==========

Setup was timed again at the slow corner with every coupling pair counted
twice, and hold at the fast corner with none, on every net at once, by the
router's timer on sign-off's extraction. The
report of ``make coupling`` reads:

::

   COUPLING wires slow: 962.0 pF, of which 222.6 pF (23%) coupling
   COUPLING func slow setup canceller x1 +0.276 x2 -0.490 at u_canceller.u_neighbor_b.taps[43]$_DFF_PP0_/Q
            -> u_canceller.u_neighbor_b.u_fir_early.partial_q[52]$_DFF_PP0_/D
   COUPLING func slow setup coefficient x1 +0.252 x2 -0.148
   COUPLING func slow setup sync_port x1 +0.177 x2 -0.130 at sync_out[8]$_DFF_P_/Q -> sync_out[8]
   COUPLING func fast hold all x1 +0.128 x0 +0.068 at sync_out[11]$_DFF_P_/Q -> sync_out[11]

The worst functional slacks compare as follows (ns).

.. table:: Coupling exposure of the binding classes

   ================================  ========  =========  ========  ========
   Class                             Setup x1  Setup x2   Hold x1   Hold x0
   ================================  ========  =========  ========  ========
   Coefficient broadcast and update  +0.252    -0.148     +0.190    +0.181
   Canceller adder trees             +0.276    -0.490     +0.142    +0.142
   Sync bus ports                    +0.177    -0.130     +0.138    +0.068
   All endpoints                     +0.177    -0.490     +0.128    +0.068
   ================================  ========  =========  ========  ========

The grounded readings agree with the flow's own timing within 1 ps (+0.178
and +0.127 ns). Setup holds up to a coupling factor of 1.27, and hold keeps
a margin with every coupling removed. The block is not signed off against
crosstalk, and the integration notes say so (section 10).

3 Supply current and decap cells
================================

The sign-off workload ran three times on the routed netlist in the
simulator, each to BENCH PASS, with the stretch from 3,881.2 to 153,637.5 ns.
The power sessions read the stretch whole and 320 single cycles from
78,762.6 ns, at the typical and fast corners:

::

   CURRENT typ 1.20 V block: stretch 127.1 mA, cycles 132.1 mA, peak 100 ns 135.8 mA, peak cycle 156.7 mA (window 158)
   CURRENT fast 1.32 V block: stretch 141.6 mA, cycles 147.4 mA, peak 100 ns 151.6 mA, peak cycle 174.9 mA (window 158)
   CURRENT fast 1.32 V sram: stretch 4.8 mA, cycles 11.7 mA, peak 100 ns 11.9 mA, peak cycle 29.3 mA (window 250)

The SRAMs read 4.76 mW over the stretch at the typical corner and 12.0 mW
cycle by cycle, since their access energy depends on the enable in the
same cycle as the clock. The integration notes give the rails (section
6.3). Sign-off's power session, OpenROAD on the same activity, reads
172.1 mW at the typical corner where the router's timer reads 152.5 mW.
Fed the same pin activities, the two agree on switching power and differ
by 18.5 mW in the flip-flops' internal power, where the Liberty gives the
clock pin both state-dependent and default tables. Which engine counts
them right was not settled, and the notes give the margin.

Two rows of decap cells between logic cells, in both orientations, passed
the kit's deck with no marker (``make decap-drc``), and with a 0.1 um gap
between the cells they broke M1.b and Act.b (``make decap-drc-fault``).
The M1.b failure that keeps decap cells out of the layout is therefore not
one of abutment, and no run record holds it. Decap cells in the routed
layout were not tried.

4 Seam
======

``make seam`` clipped the stacked pair to 20 um either side of the shared
edge and ran the kit's deck with its extra rules (112 s on 4 cores):

::

   SEAM drc build/integration/seam/drc/seam_seam_full.lyrdb: 0 markers inside y 1462.76 to 1500.76 um,
        7141 within 1 um of the cut edges
   SEAM connectivity: 44 north pins, 44 south pins, 44 pairs checked, 58 supply straps across the seam
   PASS  seam connectivity

The pair's GDS is built by ``scripts/seam.py`` from the macro's GDS. The
stacked-pair targets of ``stack.mk`` build the pair's netlist and
parasitics, and no GDS of the pair.

5 IR drop with both feed sets
=============================

``make feeds`` wrote a copy of the sign-off configuration for each
instance and ran sign-off's IR check on both side by side, two cores each
(20 minutes). The lower instance's feeds found from the layout equal those
of the configuration.

::

   FEEDS lower VDD: 203 feeds, drop 0.113 % (1.35 mV), limit 3 %, block share 2 %, at _140497_ (999.4, 385.1) um
   FEEDS lower VSS: 203 feeds, drop 0.106 % (1.27 mV), limit 3 %, block share 2 %, at _104230_ (1596.0, 820.5) um
   FEEDS upper VDD: 232 feeds, drop 0.115 % (1.38 mV), limit 3 %, block share 2 %, at max_length41373 (1214.5, 710.4) um
   FEEDS upper VSS: 232 feeds, drop 0.096 % (1.15 mV), limit 3 %, block share 2 %, at _158722_ (2199.3, 978.8) um

Release 1.0 read 0.12% and 0.11% with the lower instance's feeds (run 10).

6 Planted faults
================

Each analysis failed on its planted fault, for the planted reason.

.. table:: Fault targets

   ========================  ==============================================  ==========================================
   Target                    Fault                                           Result
   ========================  ==============================================  ==========================================
   ``coupling-fault``        couplings grounded at extraction                refused, no coupling capacitance
   ``coupling-fault``        scaled reading equal to the grounded one        refused, coupling not scaled
   ``supply-current-fault``  the simulator's net activity, no pins           refused, activity on 0.1% of the pins
   ``decap-drc-fault``       0.1 um gap between the cells                    M1.b and Act.b
   ``seam-fault``            0.1 um gap between the instances                44 M4.b, 58 TM1.b, 102 opens
   ``seam-fault``            upper instance one pin pitch east               102 connectivity misses
   ``seam-fault``            Metal4 bar across two pin pairs                 short, 2 misses
   ``feeds-fault``           straps taken 20 um higher                       feeds differ from the configuration's
   ``feeds-fault``           block share of 0.05%                            4 drops over the share, failed
   ========================  ==============================================  ==========================================

7 Not run
=========

The layout is a trial, and the final layout of release 1.1 was not
analysed. Sign-off and the project's other checks were not run on it.
Crosstalk was bounded by a uniform factor, with no timing windows, and the
couplings under 0.1 fF, grounded in the extraction, were not scaled. The
typical corner was not timed for coupling. The current leaves out glitches,
and the split between the SRAMs' ``VDD!`` and ``VDDARRAY!``. The peaks come
from 320 cycles at the stretch's middle and not from the whole stretch.
Each instance was fed alone, not the joined grid of the pair. The seam had
no LVS, density or antenna check, and the clip cuts every cell in the band.

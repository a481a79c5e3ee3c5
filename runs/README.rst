..
   ===========================================================================
   README.rst  Table of the runs
   ===========================================================================

==================================
Itabirite-RDC Runs
==================================

Each row is a run that decided something. Slacks are at the slow corner for
setup and the fast corner for hold, with the timer named in the run's record.
The stacked-pair rows give the worst binding slack across the abutment at
0.6 ns of skew, and in run 17 at the limit of 0.40 ns that release 1.3
stated.

.. table:: Runs

   ===  =========  ====================  ========  =======  =======  ========  =====  ============  ======================================
   Run  Commit     Stage reached         WNS (ns)  TNS      Hold     Overflow  DRC    Area (mm2)    Record
   ===  =========  ====================  ========  =======  =======  ========  =====  ============  ======================================
   01   before     synthesis                                                           1.75 cells    ``01-first-synthesis.rst``
        e58f299
   02   e58f299    placement             +0.216    0        +0.093                     3.21 core     ``02-trial-placement.rst``
   02   213ccd4    scan stitch           +0.260    0        +0.196                     3.19 core     ``02-trial-placement.rst``
   03   213ccd4    detailed route        +0.107    0        +0.097   0         0       3.19 core     ``03-route-closure.rst``
   04   213ccd4    sign-off              -0.001    -0.001   +0.084   0         0       3.19 core     ``04-first-signoff.rst``
   05   986456c    sign-off, recorded    -0.001    -0.001   +0.084   0         0       3.19 core     ``05-recorded-signoff.rst``
   06   25a65b7    ECO, sign-off PASS    +0.199    0        +0.084   0         0       3.19 core     ``06-eco.rst``
   07   90a6db5    model, range                                                                     ``07-operating-range.rst``
   08   b3de79c    pair, aff4108 layout  -0.132             -0.132                                  ``08-stacked-pair.rst``
   08   34dc6ce    pair, final layout    +2.246             +0.125                                  ``08-stacked-pair.rst``
   09   bd264e1    ECO, slack sign-off   +0.266    0        +0.139                    3.19 core     ``09-flow-correlation.rst``
   10   34dc6ce    sign-off PASS         +0.230    0        +0.128   0         0      3.19 core     ``10-resign.rst``
   11   f72b5c7    ECO, slack sign-off   +0.113    0        +0.141                    3.19 core     ``11-scan-enable.rst``
   11   f72b5c7    pair, scan_en binds   +1.977             +0.176                                  ``11-scan-enable.rst``
   12   06f1952    slack sign-off, duty  +0.025    0        +0.128                                  ``12-clock-latency-duty.rst``
   13   2069303    sign-off PASS         +0.170    0        +0.138   0         0      3.19 core     ``13-release-1.1.rst``
   13   2069303    pair, scan_en binds   +0.253             +0.147                                  ``13-release-1.1.rst``
   14   06f1952    integration analyses  +0.177    0        +0.128                                  ``14-handoff.rst``
   14   2069303    integration analyses  +0.132    0        +0.138                                  ``14-handoff.rst``
   15   2069303    coupling gate, x2     -0.394    -29.226  +0.108                                  ``15-handoff-review.rst``
   16   before     build 1, gate, x2     -0.064    -0.140   +0.070   0         0                    ``16-release-1.2.rst``
        86714f6
   16   5cf34c9    build 3, gate, x2     +0.010    0        +0.071   0         0      3.19 core     ``16-release-1.2.rst``
   16   5cf34c9    sign-off PASS         +0.073    0        +0.097   0         0      3.19 core     ``16-release-1.2.rst``
   16   5cf34c9    pair, 0.6 ns skew     +0.583             +0.053                                  ``16-release-1.2.rst``
   17   5cf34c9    power views study                                                                ``17-power-views.rst``
   17   before     build 1, ECO, x2      -0.087             +0.073   0         0                    ``17-release-1.3.rst``
        ff92d81
   17   before     build 2, route, x2    -0.729             +0.029                                  ``17-release-1.3.rst``
        ff92d81
   17   before     build 3, route, x2    -0.661             +0.037                                  ``17-release-1.3.rst``
        ff92d81
   17   ff92d81    build 4, gate, x2     -0.047    -0.553   +0.068   0         0      3.19 core     ``17-release-1.3.rst``
   17   ff92d81    sign-off PASS         +0.106    0        +0.093   0         0      3.19 core     ``17-release-1.3.rst``
   17   ff92d81    pair, 0.40 ns skew    +1.948             +0.344                                  ``17-release-1.3.rst``
   18   a25eb27    ECO, scan spares      +0.035    0        +0.096   0         0      3.19 core     ``18-spare-scan-flops.rst``
   18   794cfb1    build 1, share 0.45   -0.303    -4.514   +0.041                                  ``18-release-1.4.rst``
   18   5ddd573    clock 1.23, gate x2   -0.081    -0.255   +0.056   0         0                    ``18-release-1.4.rst``
   18   6eee9df    build 3, gate, x2     +0.021    0        +0.106   0         0      3.19 core     ``18-release-1.4.rst``
   18   6eee9df    build 3, sign-off     +0.108    0        +0.112   0         0      3.19 core     ``18-release-1.4.rst``
   18   3c9439e    build 4, gate, x2     +0.021    0        +0.106   0         0      3.19 core     ``18-release-1.4.rst``
   18   3c9439e    sign-off PASS         +0.087    0        +0.112   0         0      3.19 core     ``18-release-1.4.rst``
   18   3c9439e    pair, 0.6 ns skew     +1.679             +0.166                                  ``18-release-1.4.rst``
   19   df968b8    model, cold 64 seeds                                                             ``19-cold-start.rst``
   ===  =========  ====================  ========  =======  =======  ========  =====  ============  ======================================

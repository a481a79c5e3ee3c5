..
   ===========================================================================
   README.rst  Table of the runs
   ===========================================================================

==================================
Itabirite-RDC Runs
==================================

Each row is a run that decided something. Slacks are at the slow corner for
setup and the fast corner for hold, with the timer named in the run's record.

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
   ===  =========  ====================  ========  =======  =======  ========  =====  ============  ======================================

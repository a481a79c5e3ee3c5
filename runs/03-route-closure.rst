..
   ===========================================================================
   03-route-closure.rst  Routing layers, SRAM spacing and blockages
   ===========================================================================

=====================================
Run 03: Closing the routed layout
=====================================

The first routed attempts kept signals on Metal2 to Metal5. The SRAMs block
Metal1 to Metal4, so Metal5 was the only layer across the SRAM block in one
direction and TopMetal1 the only upright one above it. Global routing then
reported 3,299 edges over the reduced capacity and -0.354 ns of setup slack,
and repair after routing left -0.862 ns.

Each change below was judged at global route before detailed routing.
Signals were allowed up to TopMetal1 (TopMetal2 stays the chip's), which cut
the crowded edges to 1,027. Canceller logic still spilled into the strips
between the SRAM pairs, so its wires went round the macros and the repair
reroute did not close (704 router violations left, most of them over SRAM
a1). Soft blockages over every part of the SRAM block outside the channels
kept that logic east of the block.

.. table:: Runs at global route and after routing

   ================================  ============  ===============  =============
   Change                            Over reduced  Setup at global  Routed setup
                                     capacity      route (ns)       (ns)
   ================================  ============  ===============  =============
   Metal2 to Metal5                  3,299         -0.354           -0.862
   Routability-driven placement      2,972         -0.551           not routed
   Signals up to TopMetal1           1,027         -0.076           -0.515
   SRAM pairs 40 um apart            1,064         -0.805           +0.081
   Soft blockages beside the pairs   340           +0.116           +0.107
   ================================  ============  ===============  =============

Against the physical tracks the overflow is zero in every run. The final
route has no router violation and no antenna violation. The flow's own
timing after routing, on its nominal extraction, is +0.107 ns of setup at
the slow corner and +0.097 ns of hold at the fast corner, in both modes. The
figures come from the build of commit 213ccd4.

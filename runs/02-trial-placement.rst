..
   ===========================================================================
   02-trial-placement.rst  Placed timing of the trial netlist
   ===========================================================================

=====================================
Run 02: Placed timing at 160 MHz
=====================================

The full design at N_TAPS = 21 was placed on the planned floorplan and timed
at the slow corner (1.08 V, 125 C) with ideal clocks, 5% OCV and 3% setup
uncertainty. Setup met with 0.216 ns to spare, against the target of no
worse than -0.31 ns. The worst paths were:

::

   Startpoint: u_clk_reset.stage2$_DFF_PN0_
   Endpoint:   u_delay_b.u_bank0.launch_wdata[55]$_DFF_NP0_
               (recovery check against rising-edge clock clk')
      2.090   data arrival time
      2.664   data required time

   worst ns endpoints  start unit -> end unit
      0.146       466  u_canceller.u_neighbor_b -> u_canceller.u_neighbor_b
      0.288       477  u_canceller.u_neighbor_a -> u_canceller.u_neighbor_a
      0.322       263  u_viterbi -> u_viterbi

The reset reached 432 falling-edge launch registers of the SRAM wrappers in
half a cycle. The macro ignores address and data while ``A_MEN`` is low, so
those registers lost their reset, and only the enable, write and read
launches keep one. An earlier run at N_TAPS = 17 had shown a coefficient
write decode with one index net driving every tap (-0.017 ns), which is now
registered beside the taps.

.. table:: Before and after

   ================================  ===========  ===========
   Figure                            Before       After
   ================================  ===========  ===========
   Setup WNS, placed, ideal clocks   +0.216 ns    +0.226 ns
   Setup WNS after scan stitching                 +0.260 ns
   Hold WNS, placed                  +0.093 ns    +0.196 ns
   Utilization after placement       64.3%        64.1%
   ================================  ===========  ===========

The after figures come from the build of commit 213ccd4 (stages 3_1_place
and 3_2_stitch). Placement takes 13 s and the scan stitch with a second
placement 10 s on 8 threads.

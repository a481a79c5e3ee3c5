..
   ===========================================================================
   04-first-signoff.rst  First sign-off of the routed macro
   ===========================================================================

=====================================
Run 04: First full sign-off
=====================================

The sign-off command ran every check on the routed layout of commit 213ccd4
in both modes, in 38 minutes on 10 cores. Of 30 checks, 27 passed, three
failed and four had nothing to judge (frozen, rebuilt, levels, faults). DRC
(862 rules, the extra rules included) and LVS (229,801 instances) came back
clean.

::

   FAIL  structure    6 of 7 items passed, 73 s
         fail unread_input: 18 unread inputs not listed under [[allow]] ...
   FAIL  slack        38 of 39 items passed, 265 s
         fail recovery/func/slow_1p08V_125C: -0.001004 ns (at least 0),
         u_clk_reset.stage2$_DFF_PN0_/Q to u_cfg_cdc.u_request_sync.stage1$_DFF_PP0_/RESET_B
   PASS  drc          3 of 3 items passed, 2258 s
   PASS  lvs          10 of 10 items passed, 861 s
   PASS  ir           2 of 2 items passed, 908 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL itabirite_rdc (not signed off): 27 passed; failed: structure, slack, record

The unread inputs are ``paddr[1:0]``, which word-aligned registers ignore,
and ``pwdata[31:16]``, since no register is wider than 16 bits. They are now
listed with that reason. The record check had no ``runs/signoff.csv`` yet.

The recovery miss is 1 ps on the reset tree from the ``clk`` reset
synchronizer in the west strip to the handshake's request synchronizer in
the east strip. The flow repairs and reports on the nominal extraction, where
this path had about 0.1 ns of slack, and sign-off times the slow corner with
1.12 times the nominal capacitance. The fix is an ECO stage that repairs with
the sign-off scaling. Until it lands, the item stands in ``signoff/pending``.

.. table:: Sign-off figures

   ============================================  =================
   Figure                                        Value
   ============================================  =================
   Setup, func, slow                             +0.155 ns
   Setup, shift, slow                            +1.702 ns
   Hold, func and shift, fast                    +0.084 ns
   Recovery, func, slow                          -0.001 ns
   Clock insertion delay (slow, mean)            1.983 ns
   Clock skew                                    0.338 ns
   Clock-pin slew, typical                       58.8 ps
   Port register skew, clk                       0.116 ns
   IR drop, VDD and VSS                          0.11%
   Power, workload at typical                    162.9 mW
   Placed cells                                  115,571
   Utilization (cells and SRAMs over core)       65.8%
   Router violations                             0
   Coverage, lines and branches                  99.1%, 98.8%
   Throughput                                    320 Mb/s
   ============================================  =================

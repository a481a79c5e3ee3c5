..
   ===========================================================================
   12-clock-latency-duty.rst  Mean register arrival and the clk duty cycle
   ===========================================================================

=====================================================
Run 12: Mean register arrival and clk duty cycle
=====================================================

The release 1.0 documents gave three mean register arrivals for the slow
corner (1.918 ns in the integration notes, 2.070 ns in the Liberty headers,
2.107 ns in the integration SDC), and the clock check still extracted with
the platform's default wire values. No document bounded the ``clk`` duty
cycle, and the Liberty pulse widths of ``clk`` were its cells'. This run
measured both on the full layout of commit 06f1952 (``7_eco``), built by
the flow from synthesis.

1 What was run
==============

On that layout: ``make views``; ``check-latency``, ``check-latency-fault``,
``check-clocks``, ``check-liberty``, ``check-liberty-fault``, ``check-lef``,
``check-lef-fault``, ``check-pin-match`` and ``check-pin-match-fault``, all
on the views in ``build/views`` (the committed views were not refreshed);
``signoff run --only slack,constrained,exceptions,clocks`` before and after
the duty-cycle constraints, and ``--only sdc`` after them; ``make
half-cycle`` before and after. The layout was not built again for the
window, and shift mode and the stacked pair were not timed with it.

2 Mean register arrival
=======================

The views' parasitics and the clock check's are one OpenROAD extraction of
the final DEF with the kit's rules, the LEF's cut resistances and a
capacitance scale of 1.12 slow and 0.88 fast. The typical file equals
sign-off's own, line for line below the header. In one session with the
functional SDC, the project's mean register arrival of ``clk`` read
2.0745 ns slow and sign-off's ``mean_clock_arrival`` 2.0759 ns, both with
the port driver, so the two definitions agree within 1.4 ps. Without the
driver, after an ideal edge at the pin, the clock check and each Liberty
header gave the figures below.

.. table:: Mean register arrival, clock check against Liberty header (ns)

   =======  ======  ===========  =======  =========
   Corner   Clock   Clock check  Liberty  Off (ps)
   =======  ======  ===========  =======  =========
   slow     clk     2.0386       2.039    +0.4
   slow     pclk    1.0333       1.033    -0.3
   typ      clk     1.3049       1.305    +0.1
   typ      pclk    0.6638       0.664    +0.2
   fast     clk     0.8832       0.883    -0.2
   fast     pclk    0.4527       0.453    +0.3
   =======  ======  ===========  =======  =========

``check-latency`` first stopped with a Tcl error once the README carried
its row, because the README figures were read into an array named like the
notes' dict. That was fixed, and the notes and the README now state the
figures above. The planted 11 ps offset fails as it should:

.. code-block:: text

   miss  latency typ clk: clock check 1.3049 ns, Liberty 1.316 ns, off +11.1 ps (limit 10 ps)
   PASS  check-latency-fault: the planted offset fails

The clock check's latest and earliest ``clk`` sinks (2.206 and 1.926 ns
slow) equal the Liberty's clock tree path arcs. ``check-liberty`` compares
those arcs now, 12 a corner, all within 0.1 ps, and 918 arcs a corner in
all, worst 0.7% (fast). Only the minimum periods of both clocks and the
pulse widths of ``pclk`` are left out.

3 Duty cycle
============

``make half-cycle`` found no half-cycle transfer that ends at a clock gate,
since the gates' enables are checked against the rising edge. The transfers between the two
edges of ``clk`` are listed in the specification, section 4.2. At the slow
corner the reset release into the SRAM launch registers (+0.398 ns) binds
the high phase, and the functional ``scan_in`` budget, counted from the
falling edge (+0.184 ns to ``u_canceller.u_neighbor_b.taps[22]``), binds the
low phase. A window of 45% to 52.5% high, timed as extra uncertainty of
0.3125 and 0.15625 ns between the edges, gave these figures.

.. table:: Half-cycle transfers before and after the window (ns)

   =================================================  ============  ========  ========  ========  ========
   Transfer                                           Check         Slow      Slow      Fast      Fast
                                                                    before    after     before    after
   =================================================  ============  ========  ========  ========  ========
   Reset release into the SRAM launch registers       recovery      +0.398    +0.086    +1.965    +1.652
   Write data into the SRAM launch registers          setup         +0.828    +0.515    +2.184    +1.871
   Into the lock-up latches                           setup         +0.726    +0.413    +2.146    +1.833
   Launch registers to the SRAM inputs                hold          +2.340    +2.027    +2.810    +2.497
   Launch registers to the SRAM inputs                setup         +1.335    +1.179    +2.323    +2.167
   Falling-edge registers to scan inputs              setup         +1.073    +0.917    +2.239    +2.082
   Lock-up latches to ``scan_out``                    output setup  +0.650    +0.494    +1.102    +0.946
   ``scan_in`` to the first scan flop                 setup         +0.184    +0.028    +0.907    +0.750
   Rising-edge registers into the launch registers    hold          +3.630    +3.474    +3.280    +3.124
   =================================================  ============  ========  ========  ========  ========

Sign-off's functional mode with the window passed slack, constrained,
exceptions, clocks and sdc. Its worst figures moved as below, and hold is
unchanged, since the binding hold path (``scan_lockup_middle_0`` to a
falling-edge flop's scan input) runs from one falling edge to the next.

.. table:: Sign-off, functional mode (ns)

   =====================  ========  ========  =======================================================
   Item                   Before    After     Path after
   =====================  ========  ========  =======================================================
   setup, slow            +0.149    +0.025    ``scan_in[5]`` to ``taps[22]`` scan input
   recovery, slow         +0.398    +0.085    reset release to ``u_delay_c.u_bank1.launch_enable``
   setup, fast            +0.897    +0.740    ``scan_in[5]`` to ``taps[22]`` scan input
   hold, fast             +0.128    +0.128    ``scan_lockup_middle_0`` to ``launch_wdata[2]``
   =====================  ========  ========  =======================================================

The Liberty views now give ``clk`` the least phases that the internal
half-cycle transfers leave, 2.719 ns high and 2.059 ns low slow, 1.705 and
1.302 ns typical, 1.158 and 0.889 ns fast, in place of the cells' 0.668 and
0.457 ns. The first comparison failed at every corner (flat 4.480 ns low at
the slow corner against the model's 2.866 ns), because the Liberty check's
flat side counts the port budgets from the clock pins while the views count
them from the mean arrival. The port paths are now left out of the pulse
widths on both sides, since the chip times them against its own edges.
``check-liberty-fault`` now also plants a high pulse a quarter short, which
fails.

4 Left open
===========

* The layout was not repaired for the window. The layout stages read it,
  so the next flow run starts again at placement and should widen the
  +0.025 ns on ``scan_in[5]``. A 55% upper bound would need 0.128 ns more
  there.
* The committed views are still those of commit 34dc6ce until ``make
  views-commit``, so ``check-latency`` against ``views/`` fails.
* Shift mode has no window, at 40 ns, and the stacked-pair timing was not
  run with the window.

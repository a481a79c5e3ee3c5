..
   ===========================================================================
   interface.rst  Ports and registers of the read channel
   ===========================================================================

==================================
Itabirite-RDC Interface
==================================

1 Ports
=======

The block has the ports below. Samples carry the earlier sample in bits 7:0
and the later one in bits 15:8. Beam ``c`` is the center track, and ``a`` and
``b`` are the neighbors. Delays are the external budgets that the SDC sets,
counted from the mean clock arrival at the registers.

.. table:: Ports

   =====================================  ===  =====  ======  =========  ==============
   Port                                   Dir  Width  Edge    Clock      Delay (max)
   =====================================  ===  =====  ======  =========  ==============
   ``clk``                                in   1      west               southwest pin
   ``rst_n``                              in   1      west    async
   ``fe_data_c``, ``_a``, ``_b``          in   16     west    ``clk``    2.5 ns
   ``fe_valid``                           in   1      west    ``clk``    2.5 ns
   ``fe_freq``                            out  16     west    ``clk``    2.5 ns
   ``dm_bits``                            out  2      east    ``clk``    2.8 ns
   ``dm_valid``, ``dm_sync``              out  1      east    ``clk``    2.8 ns
   ``pclk``, ``presetn``                  in   1      east
   ``psel``, ``penable``, ``pwrite``      in   1      east    ``pclk``   10 ns
   ``paddr``                              in   12     east    ``pclk``   10 ns
   ``pwdata``                             in   32     east    ``pclk``   10 ns
   ``prdata``                             out  32     east    ``pclk``   10 ns
   ``pready``, ``pslverr``                out  1      east    ``pclk``   10 ns
   ``sync_in``                            in   24     south   ``clk``    section 1.1
   ``sync_out``                           out  24     north   ``clk``    section 1.1
   ``scan_in``                            in   18     south   both       shift only
   ``scan_out``                           out  18     north   both       shift only
   ``scan_en``                            in   1      south   ``clk``    shift, 10 ns
   ``test_mode``                          in   1      south   static
   ``scan_en_out``, ``test_mode_out``     out  1      north              feed-through
   =====================================  ===  =====  ======  =========  ==============

1.1 Servo sync bus
------------------

``sync_in`` is registered once on ``clk`` and leaves on ``sync_out``. The
register has no reset and forwards the bus while ``rst_n`` is low, as long as
``clk`` runs. Bit 0 is
frame sync, bits 22:1 the address and bit 23 the write gate, which is the only
bit that the block reads. Between two stacked instances the path is one
instance's output part plus the other's input part, so each part must fit
2.2 ns. The SDC sets both external delays to the period minus 2.2 ns. This
holds for two instances on one sample clock. On independent clocks the
abutment is an asynchronous crossing, and the integration notes (section 3)
give the condition that the servo must meet.

1.2 Output timing
-----------------

``fe_freq`` changes 3 edges after the pair that moved it was sampled.
``dm_bits``, ``dm_valid`` and ``dm_sync`` are registered outputs.
``dm_valid`` is set for each live pair, one detected pair per valid input pair,
20 edges after the input pair was sampled. ``dm_bits[0]`` of aligned pair p
is the center-track bit of aligned sample ``2p - 55 - floor((N-1)/2)``, which
is 65 samples back for N = 21, because of the decision depth.

2 Registers
===========

Addresses are byte addresses. Registers below 0x100 are in the ``pclk``
domain. The rest are in the sample domain, where reads return the active
value, and are reached through the handshake of the specification, section
5.3. Reserved bits read as 0.

.. table:: pclk registers

   =======  ===========  ====  ============  ========================================================
   Address  Name         Type  Reset         Fields
   =======  ===========  ====  ============  ========================================================
   0x000    ``ID``       RO    0x52444301    Block identifier
   0x004    ``STATUS``   RO    0             [0] CLK_RUN, [1] CLK_RST, [2] PENDING
   0x008    ``TIMEOUT``  RW    0xFF          [7:0] handshake timeout in ``pclk`` cycles, 0 acts as 1
   =======  ===========  ====  ============  ========================================================

.. table:: Sample-domain registers

   ===============  ============  ====  ==========  =================================================
   Address          Name          Type  Reset       Fields
   ===============  ============  ====  ==========  =================================================
   0x100            ``CTRL``      RW    0           [0] ADAPT_EN, [1] LOOP_EN
   0x104            ``GAIN_C``    RW    0x100       [9:0] gain, 8 fraction bits
   0x108            ``GAIN_A``    RW    0x100       [9:0]
   0x10C            ``GAIN_B``    RW    0x100       [9:0]
   0x110            ``DELAY_C``   RW    0           [12:0] delay in samples, values over 4,096 store 4,096
   0x114            ``DELAY_A``   RW    0           [12:0]
   0x118            ``DELAY_B``   RW    0           [12:0]
   0x11C            ``STEP``      RW    0x88        [3:0] STEP_C, [7:4] STEP_E
   0x120            ``LOOP``      RW    0x90        [3:0] KP, [7:4] KI
   0x124            ``FREQ_NOM``  RW    0x8000      [15:0] nominal frequency word
   0x128            ``ERR_THR``   RW    0x0400      [15:0] lock threshold on ``ERR_AVG``
   0x12C            ``SIG_THR``   RW    0x0800      [15:0] signal threshold on ``SIG_AVG`` and ``OUT_AVG``
   0x130            ``SSTAT``     RO    0x4         [0] LOCK, [1] LIVE, [2] ADAPT_HOLD, [3] WRITE_GATE,
                                                    [4] FILLED_C, [5] FILLED_A, [6] FILLED_B
   0x134            ``ERR_AVG``   RO    0           [15:0]
   0x138            ``SIG_AVG``   RO    0           [15:0] equalizer input average
   0x13C            ``OUT_AVG``   RO    0           [15:0] equalizer output average
   0x140            ``FREQ``      RO    0x8000      [15:0] present ``fe_freq``
   0x200 + 4i       ``COEF_A``    RW    0           [11:0] canceller tap i of neighbor a, i < N
   0x280 + 4i       ``COEF_B``    RW    0           [11:0] canceller tap i of neighbor b, i < N
   0x300 + 4j       ``COEF_E``    RW    see text    [11:0] equalizer tap j, j < 11
   ===============  ============  ====  ==========  =================================================

``LOCK`` is ``dm_sync``, ``LIVE`` the live flag of the pair in the error
stage, ``ADAPT_HOLD`` is set while any hold of the specification, section
3.8, holds adaptation, ``WRITE_GATE`` is ``wg``, and ``FILLED_x`` is set
while the beam's fill count is at least floor(D_x / 2) + 2 for its present
delay, so a ``DELAY_x`` write clears it at once. ``SSTAT`` resets to 0x4,
since after a ``clk`` reset ``ADAPT_EN`` is 0 and ``ADAPT_HOLD`` reads 1.

Coefficient reads return accumulator bits 19:8 sign-extended to 32 bits.
After a ``clk`` reset every canceller coefficient is 0 and the equalizer has
0x400 (1.0) on its main tap 5 and 0 elsewhere. Writing ``DELAY_x`` restarts
that beam's fill count, even with an unchanged value. The sample-domain
registers keep their values through a ``presetn`` reset.

3 Concurrent requests
=====================

The outcome is defined wherever two requests meet on one register or
resource.

.. table:: Outcomes

   ===============================================  =========================================================
   Case                                             Outcome
   ===============================================  =========================================================
   Coefficient write while adaptation moves it      The write wins in its cycle. Later updates start from it.
   Coefficient read while adaptation moves it       The value of one cycle is returned. Which cycle is free.
   Setting written during traffic                   Takes effect at one ``clk`` edge. Pairs before it use the
                                                    old value and pairs after it the new one.
   Delay written during traffic                     The beam refills. Pairs are not live until it is filled.
   Access while ``clk`` is in reset                 Ends with ``pslverr`` at once, no effect.
   Access while a timed-out request is pending      Ends with ``pslverr`` at once, no effect.
   Access with ``clk`` stopped                      Ends with ``pslverr`` after ``TIMEOUT`` cycles. A write
                                                    stays pending and takes effect if ``clk`` starts again.
   ``presetn`` during a sample-domain access        The access is abandoned. If the ``clk`` side has accepted
                                                    it, it completes there with the held data.
   ``rst_n`` during a sample-domain access          The access ends with ``pslverr``, unless its acknowledge
                                                    was already on its way (specification, section 5.2). It
                                                    then completes, and a read returns the value from before
                                                    the reset. The write may or may not have taken effect
                                                    before the reset, and the reset then returns the setting
                                                    to its default.
   ``fe_valid`` during ``rst_n``                    Ignored.
   ===============================================  =========================================================

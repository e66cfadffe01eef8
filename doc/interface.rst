IBDFE engine interface
======================

The engine has three valid/ready stream ports on ``core_clk`` (samples in,
weights in, symbols out), an APB slave on ``apb_clk``, two asynchronous
resets and the scan ports. This document gives every port and register, the
rules of each transfer, and the outcome wherever two requests meet on one
resource. The arithmetic behind the data is in the specification.

Ports
-----

=====================  ====  =====  ===========================================
port                   dir   width  meaning
=====================  ====  =====  ===========================================
``core_clk``           in    1      engine clock, 941 ps
``core_rst_n``         in    1      engine reset, active low, asynchronous
``apb_clk``            in    1      register clock, 10 ns, asynchronous
``apb_rst_n``          in    1      register interface reset, active low
``samples_valid``      in    1      a sample beat is offered
``samples_ready``      out   1      the engine takes the beat
``samples_data``       in    96     four samples; sample ``j`` in bits
                                    ``24j+23:24j``, I in the low 12 bits,
                                    Q in the high 12 bits, Q1.11
``weights_valid``      in    1      a weight beat is offered
``weights_ready``      out   1      the engine takes the beat
``weights_data``       in    64     one bin: FF.I in 15:0, FF.Q in 31:16,
                                    FB.I in 47:32, FB.Q in 63:48, Q2.14
``symbols_valid``      out   1      a symbol beat is offered
``symbols_ready``      in    1      the demapper takes the beat
``symbols_last``       out   1      the beat is the block's last
``symbols_data``       out   64     two symbols; the earlier in 31:0, each
                                    with I in the low and Q in the high 16 bits
``apb_psel``           in    1      APB select
``apb_penable``        in    1      APB access phase
``apb_pwrite``         in    1      APB write
``apb_paddr``          in    12     byte address, word aligned
``apb_pwdata``         in    32     write data
``apb_prdata``         out   32     read data, valid with ``apb_pready``
``apb_pready``         out   1      access complete
``apb_pslverr``        out   1      access refused, valid with ``apb_pready``
``scan_en``            in    1      scan shift enable, 0 in functional use
``scan_in``            in    16     scan chain inputs
``scan_out``           out   16     scan chain outputs
=====================  ====  =====  ===========================================

A transfer on a stream port happens in a cycle in which valid and ready are
both high at the rising edge of ``core_clk``. A source holds valid and its
data until the transfer. The engine's ready outputs are registered, so they
never depend on valid in the same cycle. ``symbols_valid``, ``symbols_last``
and ``symbols_data`` stay stable until the transfer.

Blocks, weights and symbols
---------------------------

A block is 128 sample beats. Beat ``i`` (0 to 127) carries block positions
``4i`` to ``4i + 3``, position ``4i + j`` in sample ``j``. Positions 0 to 63
are the guard and 64 to 511 the data. The engine counts beats from the first
beat after ``core_rst_n``, which is position 0 of a block. A weight load is
512 beats, beat ``k`` carrying bin ``k``, and its first beat after
``core_rst_n`` is bin 0.

Each block gives 224 symbol beats. Beat ``i`` (0 to 223) carries the
equalized data symbols of positions ``64 + 2i`` and ``65 + 2i``, and
``symbols_last`` is high on beat 223 only. Blocks leave in the order of their
first accepted sample, each equalized with the weights that were loaded when
its first sample was accepted.

Admission
---------

The engine holds one block in flight and takes the next block's samples
during the in-flight block's last slice.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition
     - outcome
   * - after ``core_rst_n``, no complete weight load yet
     - ``samples_ready`` stays low
   * - idle engine, weights loaded, both valid rise in the same cycle
     - the weights go first; no sample is taken until the 512th bin
   * - idle engine, samples offered alone for at least one cycle, then
       ``weights_valid`` rises
     - the grant passes to the samples and the block is taken first; the
       weights wait until it has left
   * - a weight load has begun and ``weights_valid`` drops for some cycles
     - ``samples_ready`` stays low until the 512th bin, so no block uses a
       partial weight set
   * - weights offered while a block is in flight, loaded or partly loaded
     - ``weights_ready`` stays low until the block's last symbol beat has
       been taken and no block is loaded, and is high from the second cycle
       after that transfer
   * - ``weights_valid`` high during a last slice
     - no new block is started; the weights are taken once the block has
       left
   * - samples offered while set A is busy
     - ``samples_ready`` stays low until the last slice begins
   * - ``symbols_ready`` low
     - the slicer stalls; nothing is lost

The grant in detail: in an idle engine the grant is with the weights port,
and ``weights_ready`` is high. The grant passes to the sample port after a
cycle in which ``samples_valid`` is high, ``weights_valid`` is low, a
complete weight set is loaded, no weight load is under way and set A is free.
It stays with the sample port until the block's 128th beat, and
``samples_ready`` is high while the grant is with the sample port.
``samples_ready`` and ``weights_ready`` are never high in the same cycle.

Registers
---------

All registers are 32 bits at word-aligned byte addresses. Fields not listed
read as zero.

=======  ================  ======  ========  ====================================
offset   name              access  reset     fields
=======  ================  ======  ========  ====================================
0x000    ``PASSES``        RW      3         1:0 pass count, 1 to 3
0x004    ``MODULATION``    RW      1         1:0 data modulation, 0 to 2
                                             (0 pi/2-BPSK, 1 QPSK, 2 16-QAM)
0x008    ``FB_SCALE2``     RW      16384     15:0 feedback scale of pass 2,
                                             unsigned Q2.14, 0 to 16384
0x00C    ``FB_SCALE3``     RW      16384     15:0 feedback scale of pass 3
0x010    ``TAPS``          RW      0         15:0 tap c1, 31:16 tap c2, signed
                                             Q2.14
0x014    ``CONTROL``       W       none      0: write 1 to clear ``BLOCK_COUNT``.
                                             The register takes only 0 and 1
                                             and reads as 0.
0x018    ``STATUS``        R       0         0 block in flight, from the start
                                             of a block's received FFT until
                                             its last symbol beat has been
                                             taken. A block loading into an
                                             idle engine shows only in bit 3.

                                             1 weights loaded, 0 from the
                                             cycle after a load's first bin is
                                             taken and 1 from the cycle after
                                             its 512th.

                                             2 weight load under way, from
                                             the cycle after a load's first
                                             bin is taken until its 512th is
                                             taken.

                                             3 next block loading or loaded,
                                             from the cycle after a block's
                                             first sample beat is taken
                                             through the first cycle of its
                                             received FFT.

                                             5:4 current pass, 1 from the
                                             start of the received FFT. In a
                                             decision FFT it is the pass just
                                             sliced, and it steps as the next
                                             weighting begins. It is 0 once
                                             the last slice has ended with no
                                             block loaded, even while bit 0
                                             still shows queued symbols.
0x01C    ``BLOCK_COUNT``   R       0         blocks whose last symbol has left,
                                             mod 2^32
=======  ================  ======  ========  ====================================

An access completes with ``apb_pslverr`` high, and changes nothing, when it
is a write of a value out of range (the whole 32-bit word counts, so
``PASSES`` takes only 1, 2 or 3), a write to ``STATUS`` or ``BLOCK_COUNT``,
any access to an unlisted address (a read then returns 0), or any access
while the core side is in reset.

The registers live in the ``core_clk`` domain. An access is forwarded to it,
and ``apb_pready`` rises once the core side has answered. An access has at
least two wait states, and at the rated clocks (``core_clk`` 941 ps,
``apb_clk`` 10 ns) at most four. A write takes effect in the core domain
before ``apb_pready`` rises. A read returns the value at the moment the core
side takes the request.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The pass count, modulation, feedback scales and taps are copied into a
shadow in the cycle that a block's received FFT starts, and the block uses
the shadow throughout. A write that completes before that cycle applies to
the block. A write that completes after it applies to the next block. The
received FFT starts within 8 cycles after both the block's last sample beat
has been taken and the previous block's last slice has ended. For a
write whose forwarding is under way across that cycle, either outcome is
allowed; the testbench must accept both. ``BLOCK_COUNT`` counts a block in
the cycle after its last symbol beat is taken. A ``CONTROL`` clear in that
same cycle wins, and the block is not counted.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - outcome
   * - ``core_rst_n`` alone
     - the block in flight, any partly loaded block and any queued symbols
       are dropped; the weight-loaded state is cleared; the registers return
       to their reset values; ``samples_ready``, ``weights_ready`` and
       ``symbols_valid`` are low from the assertion until after the
       synchronized reset ends
   * - ``apb_rst_n`` alone
     - the APB side returns to idle, with ``apb_pready`` low from the
       assertion; the engine and its registers continue; an access that it
       interrupts may or may not take effect
   * - both together
     - both of the above
   * - APB access during ``core_rst_n``
     - an access that begins while ``core_rst_n`` is low completes with
       ``apb_pslverr``
   * - a request still high when a reset ends
     - ignored by the core side until it has been seen low, so no access is
       repeated

The APB side sees the end of a core reset through its own two-flop
synchronizer, so an access that begins within 4 ``apb_clk`` cycles after
``core_rst_n`` rises may still complete with ``apb_pslverr``. Such a refused
access changes nothing, and later accesses complete normally.

``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles and at least
4 ``apb_clk`` cycles. ``apb_rst_n`` must stay low for at least 4 ``apb_clk``
cycles and at least 4 ``core_clk`` cycles. After ``core_rst_n`` rises, ``weights_ready`` of an idle engine is
high within four ``core_clk`` cycles. An APB access that begins in the first
``apb_clk`` cycle after ``apb_rst_n`` rises completes normally.

After ``core_rst_n`` the engine counts positions and bins from zero. The
sources must abandon any partial block or weight load and start again at
sample 0 of a block and bin 0 of a load, and the demapper must discard any
partial block of symbols that it had received.

Scan
----

In functional use ``scan_en`` is held at 0. With ``scan_en`` at 1 and both
clocks at 10 ns, each ``scan_in[i]`` shifts through chain ``i`` to
``scan_out[i]``. A chain's flops have inverting outputs, so a bit leaves
inverted when its chain holds an odd number of inversions; the chain list
gives each chain's length and polarity.

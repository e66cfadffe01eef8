place-1: first placement of the full design
===========================================

The first synthesis of the complete RTL gave 67,782 cells and 12,060 um2 of
standard cells, against the plan's 50,000 cells and 7,000 um2. With the
macros (3,832 um2) at 54% the core came out at 184.9 x 123.1 um. Global
placement, scan stitching (16 chains of 373 or 374 flops) and repair ended at
61% utilization.

.. code-block:: text

   Placed timing at ss: setup WNS -347.0 TNS -85220.2 ps, hold WNS 33.9 TNS 0.0 ps
   Placed timing at ff: setup WNS 69.4 TNS 0.0 ps, hold WNS -10.4 TNS -1694.2 ps

Every failing endpoint sits behind a multiplier or a wide sum:

=====================================  ========  =================================
endpoint group                         WNS (ps)  cause
=====================================  ========  =================================
``u_fft.u_butterfly`` products         -347      16 x 8 half products and their
                                                 difference in one cycle
``u_weighting`` lane products          -294      full 16 x 16 products in one cycle
``u_slicer`` predictor products        -182      16 x 8 tap product in one cycle
``u_ws`` write register                -108      twiddle rounding and saturation
                                                 unregistered before the write
``u_fft`` staging registers            -83       read capture to staging mux
=====================================  ========  =================================

A stand-alone synthesis at SS with LVT cells, without wires, took 546 ps for
an 8 x 8 product, 759 ps for 16 x 8, 870 ps for 16 x 16 and 722 ps for a
four-operand 32-bit sum. Placement adds about 250 ps (scan flop clock to
output, setup, uncertainty, derate and repair buffers), so one cycle holds an
8 x 8 product or a two-operand sum with its rounding, and no more. The fix is
in the RTL: split every product into 8-bit partial products, register them,
and sum in the following cycles, inside the cycle budget of the schedule.

place-2 and place-3: pipelined products and setup repair at placement
=====================================================================

Between place-1 and place-2 every product of the transform, the weighting
and the slicer was rebuilt from registered 8 x 8 partial products summed in
the following stages, the transform's write data was registered ahead of the
workspace ports, the block count's increment was taken off the
``symbols_ready`` input, and synthesis moved to LVT with SLVT (vt-1). The
design grew to 77,856 cells and 7,718 scan flops in 16 chains of 482 or 483.

place-2 still failed by 98 ps. Two groups were left:

.. code-block:: text

   u_fft.u_butterfly.g_multiply[1].biased_im[16]  -98.32  31-bit rounding add
   u_fft.u_butterfly.y_re[1][71]                  -86.57  radix2_base select

The second path spent 520 ps in a chain of six placement buffers, because
the stage-5 select ``radix2_base`` drives about 170 loads and the placement
stage ran only ``repair_design``. place-3 adds a setup repair before
legalization, which resized 544 cells (474 of them by threshold voltage),
inserted 60 buffers and cloned one driver.

=======================  ========  ========
figure                   place-2   place-3
=======================  ========  ========
setup WNS at SS (ps)     -98.3     -8.4
setup TNS at SS (ps)     -3,233    -14
hold WNS at FF (ps)      -12.7     -12.7
utilization              56%       57%
=======================  ========  ========

The hold misses at FF are on the SRAM write-data pins with ideal clocks and
are for the clock-tree stage to repair. The remaining setup misses sit in
the same butterfly adder, which is being shortened in the RTL.

place-4 (commit 6412195) takes the last three RTL changes: the product
rounding adds its low bits in the reduction cycle, the stage-5 and direction
selects are copied so that no copy drives more than about 34 loads, and the
weighting output detects saturation from the registered sum. Setup is then
met at SS with placement parasitics (WNS +6.1 ps, no failing endpoint) at
57% utilization. The CI run in a fresh clone reproduced the same figures on
four threads.

cts-10: delay buffers for early registers
=========================================

Record signoff-10 found a tree whose skew at SS was 73.1 ps at the tree
stage and 76.8 ps on global-route parasitics, against the own check's
80 ps, with a few registers far ahead of the rest. The tree stage now
ends with one more step: on the SS placement estimate, a leaf whose
registers arrive over 20 ps before the mean of every register clock pin
gets a BUFx4 in front of its buffer, and a register on a net that also
drives buffers gets a BUFx4 of its own. The step runs twice. The trial ran
the tree and global-route stages of the committed scripts on signoff-10's
placed database in a scratch folder, at four and eight threads.

.. code-block:: text

   Early leaf clknet_2_2_0_core_clk_regs: 1 registers, clkbuf_delay_1 in front of clkbuf_2_2_0_core_clk_regs
   Early leaf clknet_2_1_0_core_clk_regs: 2 registers, clkbuf_delay_2 in front of clkbuf_2_1_0_core_clk_regs
   Early register u_weighting.wg_wr_data0\[51\]$_DFFE_PP_ on clknet_3_1_0_clk_mem: clkbuf_delay_3 of its own
   Early registers, round 1: mean 272.4 ps, 3 nets
   Early leaf clknet_delay_3: 1 registers, clkbuf_delay_4 in front of clkbuf_delay_3
   Early registers, round 2: mean 272.3 ps, 1 nets
   Tree clock at ss: 7518 sinks, insertion mean 272.3 max 301.6 ps, skew 49.2 ps
   Repaired global-route clock at ss: 7518 sinks, insertion mean 311.0 max 337.0 ps, skew 61.0 ps
     (u_sequencer.enable_pred$_DFF_P_/CLK to u_ws.rd_data1[40]$_DFFE_PP_/CLK)

=============================  ==============  ==========
figure (SS unless marked)      signoff-10      cts-10
=============================  ==============  ==========
tree skew                      73.1 ps         49.2 ps
global-route skew              76.8 ps         61.0 ps
global-route insertion, max    340.6 ps        337.0 ps
setup after repair             +7.1 ps         +8.6 ps
hold at FF after repair        +15.0 ps        +15.0 ps
global-route overflow          0               0
=============================  ==============  ==========

The earliest register is now ``u_sequencer.enable_pred`` on the third
second-level leaf of the ungated branch, which read 252.4 ps at the tree
stage, just inside the 20 ps. A limit of 15 ps would also have taken that
leaf and the one of the sequencer's phase registers, and was not tried.
The slowest clock pins on global-route parasitics are on the ungated
branch's root net (65.3 ps at SS at ``clkbuf_feed_1/A``), as in
signoff-10, and are judged by the own check at TT on the routed tree.

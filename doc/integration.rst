Integration notes
=================

The engine is delivered as a flat hard block, ``ibdfe``, with its GDS, a LEF
abstract, Liberty models at SS and FF, the netlist, the parasitics, the
constraints, and the order and list of its scan chains. The baseband places 28
copies and feeds them in turn. This page lists what the top level must do for
a copy to work as specified.

Clocks
------

``core_clk`` and ``apb_clk`` enter on the south edge and are asynchronous to
each other. The block's port budgets count from the mean arrival of
``core_clk`` at the block's port registers. The sample distributor and the
demapper must balance their own registers to that arrival, which the hand-off
gives for each corner. Balancing them to another figure moves the difference
straight into the port budgets: a distributor that launches 50 ps later than
the block's registers take the clock leaves 50 ps less for the input paths
inside the block, and a demapper that captures 50 ps later eats 50 ps of the
symbol outputs' hold margin.

The arrivals below are the mean arrivals at the block's registers in the
heads of the Liberty models of run signoff-12 (SS and FF), and of a TT model
written the same way from the same database (``flow/views_liberty.tcl`` with
``KIT_CORNERS=tt``, not delivered). They count from the block's clock pin,
with no driving cell, as the models do.

======  ============================  ============================
corner  ``core_clk`` mean arrival     ``apb_clk`` mean arrival
======  ============================  ============================
SS      259.7 ps                      50.2 ps
TT      204.4 ps                      38.7 ps
FF      174.5 ps                      32.5 ps
======  ============================  ============================

In mode ``shift`` both clocks run at 10 ns and must be pulsed in phase. The
shift constraints time the scan paths between the two domains at their
common edges, and the lockup latches of chain 0 depend on it (Scan, below).

Port budgets
------------

Each interface has a budget, the part of the clock cycle that belongs to the
top level. It counts from the mean arrival of the interface's clock in the
table above. For an input, the budget is the latest time after that arrival
at which the signal may reach the block's pin, and the block's own paths take
the rest of the cycle. For an output, the block drives the pin by the period
less the budget, and the budget covers the top level's path from the pin to
its register, setup included. The minimum is zero both ways. An input must
therefore not change before the mean arrival of the edge that launches it,
and the top level's path from an output must cover the hold time of its
register on its own.

=========  ===  ======================================  ========  =========  ========
interface  dir  ports                                   clock     top level  block
=========  ===  ======================================  ========  =========  ========
samples    in   ``samples_valid``, ``samples_data``     core_clk  376 ps     565 ps
samples    out  ``samples_ready``                       core_clk  376 ps     565 ps
weights    in   ``weights_valid``, ``weights_data``     core_clk  470 ps     471 ps
weights    out  ``weights_ready``                       core_clk  470 ps     471 ps
symbols    in   ``symbols_ready``                       core_clk  423 ps     518 ps
symbols    out  ``symbols_valid``, ``symbols_last``,    core_clk  423 ps     518 ps
                ``symbols_data``
APB        in   ``apb_psel``, ``apb_penable``,          apb_clk   4,500 ps   5,500 ps
                ``apb_pwrite``, ``apb_paddr``,
                ``apb_pwdata``
APB        out  ``apb_prdata``, ``apb_pready``,         apb_clk   4,500 ps   5,500 ps
                ``apb_pslverr``
scan       in   ``scan_en``, ``scan_in``                core_clk  376 ps     565 ps
scan       out  ``scan_out``                            core_clk  376 ps     565 ps
=========  ===  ======================================  ========  =========  ========

The budgets are those of mode ``func``, with periods of 941 ps and 10 ns, in
``constraints/stream_ports.sdc``, ``apb_ports.sdc`` and ``scan_ports.sdc`` and
in the port limits of ``signoff/ibdfe.limits.toml``. For example, at SS the
sample distributor must get ``samples_data`` from its register to the block's
pin by 376 ps after ``core_clk`` reaches the block's registers, which in run
signoff-12 is 259.7 ps after the clock pin on average. ``samples_ready`` leaves
the block by 565 ps after that arrival and must reach the distributor's
register within the remaining 376 ps. The figures hold at SS with the top
level's own derates.

In mode ``shift`` every port has 4,000 ps of the 10 ns cycle in both
directions. The resets have no budget (Resets, below).

Sources and sinks
-----------------

The front end must deliver each block with the guard first: block positions
0 to 63 are the guard and 64 to 511 the data. The channel estimator delivers
the 512 bins of a weight load in order, bin 0 first.

After ``core_rst_n`` the engine takes the next sample beat as sample 0 of a
block and the next weight beat as bin 0 of a load. The front end and the
channel estimator must therefore abandon any partial block or load when the
engine is reset and start again at those boundaries. The demapper must
discard any partial block of symbols that it received before the reset.

Resets
------

``core_rst_n`` must be held low for at least 16 ``core_clk`` cycles and
4 ``apb_clk`` cycles, and ``apb_rst_n`` for at least 4 cycles of each clock.
Either may be asserted at any time. The block synchronizes both.

Inside the block each reset is timed from its pin to its synchronizer within
941 ps, and hold on it is not checked, because the synchronizer absorbs the
release. The top level can therefore drive either reset from any clock domain
and needs no timing budget for it.

Physical
--------

Samples and weights enter on the west edge, symbols leave on the east edge,
and APB, clocks, resets and scan are on the south edge. The block uses M1 to
M7 for signals and supply. M8 and M9 over the block belong to the top level.

Outline
~~~~~~~

The die is 200.88 x 133.92 um (26,901.8 um2) and holds a core of
194.4 x 129.6 um whose lower-left corner is at (3.24, 2.16) um, as
``flow/floorplan.tcl`` sets them at the current commit. Both are 3:2, since
the top level places the block by its die outline. The seven SRAMs stand
along the north edge of the core.

The layout figures below come from the build of run signoff-12, which has
this outline, unless noted. Signoff-12 has the outline and the supply straps
of release 1.3 (run signoff-9), but its pins and its chain order are new, so
its abstract and its chain order view differ from those of release 1.3. They
equal those of run signoff-11, the build before it. Run signoff-13, the
build of release 1.4, repeated signoff-12 byte for byte (final DEF, netlist
and views).

Pins
~~~~

Every signal pin is a rectangle 0.024 um wide that reaches 0.084 um into the
die from its edge, on M4 on the west and east edges and on M5 on the south
edge. The pins sit on the kit's M4 and M5 tracks (pitch 0.048 um, offset
0.012 um from the block's origin), at least two tracks apart and at least
4 um from a corner (``flow/pins.tcl``). The counts by direction are given in
the table under Trial of the views.

The flow fixes the edge and the layer of every port, not the order along the
edge. The pin placer puts each pin next to the logic that it serves, so the
bits of a bus are not in index order, and the sample and weight pins are
interleaved over the west edge. The spans below are those of the final DEF
of run signoff-12, whose abstract has the same pins. Another build may
choose the positions along every edge afresh, so the top level must take the
pin positions from the abstract of the build that it receives. Between
release 1.3 and signoff-11, 330 of the 349 signal pins moved along their
edges, and the abstract changed with them. Every pin kept its edge and
layer, and only ``core_clk``, ``scan_in[15:0]``, ``samples_data[62]`` and
``symbols_last`` kept their places.

======  =====  ===============================================  ====  =====================
edge    layer  ports                                            pins  signoff-12 span (um)
======  =====  ===============================================  ====  =====================
west    M4     ``samples_data[95:0]``, ``samples_valid``,       98    y 77.004 to 113.196
               ``samples_ready``
west    M4     ``weights_data[63:0]``, ``weights_valid``,       66    y 85.548 to 125.292
               ``weights_ready``
east    M4     ``symbols_data[63:0]``, ``symbols_last``,        67    y 9.324 to 48.780
               ``symbols_valid``, ``symbols_ready``
south   M5     ``scan_in[15:0]``, ``scan_en``                   17    x 4.044 to 10.380
south   M5     ``scan_out[15:0]``                               16    x 42.924 to 44.364
south   M5     ``core_clk``                                     1     x 61.644
south   M5     the 81 APB ports, ``apb_clk``, ``core_rst_n``,   84    x 162.636 to 191.244
               ``apb_rst_n``
inside  M7     ``VDD``, ``VSS``                                 2     18 straps each
======  =====  ===============================================  ====  =====================

Supply
~~~~~~

``VDD`` and ``VSS`` are pins of 18 vertical M7 straps each, 0.544 um wide,
0.192 um apart and repeated every 10.8 um, running from y = 2.151 to
131.769 um (``flow/pdn.tcl``, offset 2.0 um from the core's west edge). In
the current floorplan the strap centres are at x = 5.240 + 10.8n um for
``VSS`` and x = 5.976 + 10.8n um for ``VDD`` (n = 0 to 17), which the
final DEF of run signoff-12 confirms.

M8 is horizontal in this kit, so the top level's M8 straps cross the block
from west to east and land on every M7 strap of their own net. A strap at any
y between 2.151 and 131.769 um reaches all 18, and the 2.16 um bands above
and below the core have no M7 strap. Each crossing takes a V7 array by the
kit's ``M8_M7`` rule: 32 nm cuts at a 110 nm pitch, no M7 enclosure and
11 nm of M8 enclosure on two sides, so five cuts fit across an M7 strap. The
abstract leaves V7 and M8 free over the whole block.

IR drop
~~~~~~~

In run signoff-12, sign-off measured a static drop of 0.91% (6.37 mV), the
worse of ``VDD`` and ``VSS`` (``VDD`` read 5.36 mV, 0.77%), at the
60.38 mW of ``test=workload`` at TT and 0.7 V. The figure is an estimate,
because the SRAMs' power is that of their typical-only views plus the fixed
figures of the sign-off limits (2.5 to 6.0 mW a macro). Against the limit
of 2% (14 mV) the block uses 0.91%, or 45% of the budget, which leaves
1.09% (7.6 mV) for the top level's grid down to the straps. (Runs
signoff-2, signoff-3, signoff-4, signoff-6, signoff-9 and signoff-11, of
earlier builds with the same grid, read 0.91%, 1.33%, 1.12%, 1.00%, 0.94% and
0.91%.)

Sign-off took both nets as ideal supplies over their 18 M7 pin shapes, that
is along the whole length of every strap. The drop along a strap between two
of the top level's M8 crossings is therefore not in the figure above and
comes out of the top level's share. It is estimated here from the currents that
signoff-2 found in each strap (up to 13 mA, 89 mA in all per net, most of it
in the straps over the workspace SRAMs) and sign-off's 0.401 ohm per square
for M7, taking the worst alignment of the top level's grid to the block and
ignoring the block's M5 and M6 straps, which makes the estimate somewhat
pessimistic. The strap currents of the later builds were not read, so the
table below was not re-measured on signoff-12.

=============================  ============================
M8 pitch of each net           largest drop along a strap
=============================  ============================
5.4 um                         1.5 mV (0.2%)
10.8 um                        5.6 mV (0.8%)
21.6 um                        29 mV (4.2%)
=============================  ============================

A ``VDD`` and a ``VSS`` M8 strap every 5.4 um over the block keep the straps'
share small (1.5 mV of the 7.6 mV left). At 10.8 um the straps alone would
take 5.6 mV, which leaves only 2.0 mV for the rest of the top level's
grid.

Power
-----

The table gives the block's power in mW for the testbench's three windows at
each corner, from the final netlist and SPEF of run signoff-12 with the
activity of a zero-delay gate-level simulation (``make power-figures``).
The SRAM column and the totals rest on the typical-only SRAM views, which
serve every corner, so they are estimates. Glitch power is left out.

=========  ======  =======  =======  ==============
test       corner    total    SRAMs  standard cells
=========  ======  =======  =======  ==============
idle       TT        2.264    0.902           1.361
idle       SS        3.553    0.902           2.651
idle       FF        2.575    0.902           1.673
one pass   TT       11.612    5.504           6.108
one pass   SS       11.869    5.504           6.365
one pass   FF       13.489    5.504           7.985
full load  TT       36.400   17.268          19.132
full load  SS       34.236   17.268          16.968
full load  FF       42.542   17.268          25.274
=========  ======  =======  =======  ==============

Idle is 20,000 cycles after reset, configuration and the weight load with
no block in flight. One pass covers three 8,650-cycle slots, each a block
of one pass and its gap. Full load runs from the first to the last
``symbols_last`` of blocks of three passes back to back. At full load the
standard cells take 19.132 mW at TT, against 20.968 mW in release 1.1, since
the clock tree lost its dummy loads and its leaf buffers are sized to their
load. Leakage at full load is about 0.15 mW at TT and 1.2 mW at SS.
Sign-off's own figure at TT adds fixed SRAM figures and comes to 60.38 mW,
which is the power behind the IR drop above.

Without the SRAMs, sign-off's power check gives 18.683 mW and the table
above 19.132 mW at TT. On the final netlist and SPEF of run signoff-7 the
two read 18.397 and 18.839 mW (the same figures as signoff-6), and we
repeated both in OpenSTA on that netlist and SPEF, changing one input at a
time:

============================  ==========  =============  ==========  ===========  =======
mW at TT, standard cells      sequential  combinational  clock tree  clock gates    total
============================  ==========  =============  ==========  ===========  =======
own full-load figure               5.417         10.318       3.089        0.015   18.839
averaged over the whole run       -0.116         -0.303      -0.042        0.000   -0.460
sign-off's simulation             -0.001         -0.001       0.000        0.000   -0.002
sign-off's SRAM views              0.000         +0.021       0.000        0.000   +0.021
sign-off's figure                  5.301         10.034       3.047        0.015   18.397
============================  ==========  =============  ==========  ===========  =======

The 0.44 mW is the averaging window. The table averages full load from the
first to the last ``symbols_last`` (7,441.9 to 27,781.6 ns), while sign-off
averages the whole ``test=workload`` run from 0 to 27,920.9 ns, with reset,
configuration and the weight load, and that alone takes 0.460 mW off, spread
over the groups by their activity. Sign-off's SRAM views treat the clocked
read arcs as combinational, which changes the slew of the 512 read-data bits
and adds 0.021 mW in the cells that they drive. The two simulations agree
within 0.002 mW over the same run, and parasitics, corner and the set of
cells play no part.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. They
shift in mode ``shift``, with ``scan_en`` at 1 and both clocks at 10 ns
(100 MHz), and ``scan_en`` also opens every clock gate through its test
input. In functional use ``scan_en`` must be held at 0. The scan ports'
budgets are under Port budgets.

Every scan flop is an ``SDFHx1_ASAP7_75t_L``, 7,571 in all. The ten flops of
the synchronizers and reset synchronizers are not scanned. The full order of
every chain is delivered as the chain order view, ``ibdfe_chains.txt``, which
the views step writes by tracing the chains through the final database
(``flow/views_chains.tcl``). The table below is taken from that file for the
final database of run signoff-12, which equals signoff-11's. Its chains
have the lengths of release 1.3's, but the order of the flops along them is
new. The scan shift
simulation of the same database shifted through every chain and found every
flop and lockup latch holding its bit in the file's order.

=====  =====  ====================================================================  ====================================================================  =================
chain  flops  first element (after ``scan_in``)                                     last element (drives ``scan_out``)                                    clocks
=====  =====  ====================================================================  ====================================================================  =================
0      474    ``u_apb_regs.response_data\[4\]$_SDFFCE_PP0P_``                       ``u_weighting.lanes\[0\].u_lane.bs_q_qi_n\[14\]$_DFFE_PP_``           core_clk, apb_clk
1      474    ``u_weighting.lanes\[0\].u_lane.bs_q_qi_n\[10\]$_DFFE_PP_``           ``u_weighting.lanes\[0\].u_lane.d_stage2\[25\]$_DFF_P_``              core_clk
2      474    ``u_weighting.lanes\[0\].u_lane.d_stage2\[18\]$_DFF_P_``              ``u_stream_out.g_slot\[8\].low\[7\]$_DFFE_PP_``                       core_clk
3      473    ``u_stream_out.g_slot\[14\].low\[27\]$_DFFE_PP_``                     ``u_stream_out.g_slot\[0\].high\[23\]$_DFFE_PP_``                     core_clk
4      473    ``u_stream_out.g_slot\[2\].high\[9\]$_DFFE_PP_``                      ``u_weighting.lanes\[0\].u_lane.a_i\[14\]$_DFF_P_``                   core_clk
5      473    ``u_weighting.lanes\[0\].u_lane.a_i\[13\]$_DFF_P_``                   ``u_weighting.lanes\[0\].u_lane.f_q\[13\]$_DFFE_PP_``                 core_clk
6      473    ``u_weighting.lanes\[0\].u_lane.k3_x\[11\]$_DFF_P_``                  ``u_slicer.lanes\[0\].u_lane.p1_i_high\[15\]$_DFF_P_``                core_clk
7      473    ``u_slicer.lanes\[0\].u_lane.low_i\[21\]$_DFF_P_``                    ``u_fft.u_butterfly.g_multiply\[0\].low_high\[3\]\[8\]$_DFFE_PP_``    core_clk
8      473    ``u_fft.u_butterfly.g_multiply\[0\].low_low\[3\]\[6\]$_DFFE_PP_``     ``u_fft.u_twiddle0.cos_first$_DFFE_PP_``                              core_clk
9      473    ``u_fft.u_twiddle0.cos_magnitude\[5\]$_SDFFCE_PP0P_``                 ``u_fft.u_butterfly.g_multiply\[2\].rounded\[14\]$_DFFE_PP_``         core_clk
10     473    ``u_fft.u_butterfly.y_im\[0\]\[57\]$_DFFE_PP_``                       ``u_fft.u_butterfly.y_im\[1\]\[14\]$_DFFE_PP_``                       core_clk
11     473    ``u_fft.u_butterfly.y_im\[1\]\[31\]$_DFFE_PP_``                       ``u_fft.u_twiddle1.sin_magnitude\[7\]$_SDFFCE_PP0P_``                 core_clk
12     473    ``u_fft.u_twiddle1.sin_magnitude\[0\]$_SDFFCE_PP0P_``                 ``u_slicer.lanes\[0\].u_lane.zs4_i\[12\]$_DFF_P_``                    core_clk
13     473    ``u_slicer.lanes\[0\].u_lane.zs3_q\[9\]$_DFF_P_``                     ``u_weighting.wt_word\[34\]$_DFFE_PP_``                               core_clk
14     473    ``u_weighting.wt_word\[35\]$_DFFE_PP_``                               ``u_weighting.wg_wr_data0\[15\]$_DFFE_PP_``                           core_clk
15     473    ``u_slicer.sl_wr_data0\[15\]$_DFFE_PP_``                              ``u_ws.write0_address_q\[6\]$_DFFE_PP_``                              core_clk
=====  =====  ====================================================================  ====================================================================  =================

Every chain begins and ends on ``core_clk``, which times the scan ports.
Chain 0 alone passes through the ``apb_clk`` domain, 73 flops between two
lockup latches. The stitch inserts them as ``DLLx1_ASAP7_75t_L``, and the
final netlist of run signoff-12 has them as ``DLLx1_ASAP7_75t_R``. In the file
a latch takes a position of its own, so chain 0 has 476 positions for its
474 flops:

========  ======  ========  ========================================================================
position  kind    clock     instance
========  ======  ========  ========================================================================
237       flop    core_clk  ``u_weighting.lanes\[0\].u_lane.sb_i\[8\]$_DFF_P_``
238       latch   core_clk  ``scan_lockup_0``
239       flop    apb_clk   ``u_apb_regs.hold_wdata\[11\]$_DFFE_PP_``, first of the 73
311       flop    apb_clk   ``u_apb_regs.hold_index\[0\]$_DFFE_PP_``, last of the 73
312       latch   apb_clk   ``scan_lockup_1``
313       flop    core_clk  ``u_weighting.lanes\[0\].u_lane.sb_i\[0\]$_DFF_P_``
========  ======  ========  ========================================================================

Each latch is clocked by the domain that launches into it and is transparent
while that clock is low, so it holds the bit for half a cycle and adds no
shift cycle. The latches tolerate less than half a cycle of skew between the
two clocks, so the tester must pulse ``core_clk`` and ``apb_clk`` in phase
during shift.

In shift the paths into and out of both latches are timed for setup and hold,
those between the clocks at their common edges. The table gives their slack in
ps on the build of run signoff-12, from ``scripts/checks/lockup_slack.tcl`` on
the final database and SPEF, one corner a session. That session leaves
``scan_en`` free, because OpenSTA passes no clock edge through a clock gate
whose test input is held at 1. Sign-off times the same mode with ``scan_en``
held at 1. The flops are those at positions 237, 239, 311 and 313 above.

==============  =============================  ======  ======  ======  ======  ======  ======
path            from, to                       SS      SS      TT      TT      FF      FF
                                               setup   hold    setup   hold    setup   hold
==============  =============================  ======  ======  ======  ======  ======  ======
into latch 0    ``sb_i[8]`` (core_clk) to      4926.4  46.5    4934.6  27.0    4941.4  19.0
                ``scan_lockup_0``
out of latch 0  ``scan_lockup_0`` to           4510.8  5357.0  4633.6  5257.7  4699.5  5203.3
                ``hold_wdata[11]`` (apb_clk)
into latch 1    ``hold_index[0]`` (apb_clk)    4904.9  48.9    4922.7  29.1    4934.0  20.6
                to ``scan_lockup_1``
out of latch 1  ``scan_lockup_1`` to           4954.2  4913.4  4978.3  4914.1  4990.7  4913.9
                ``sb_i[0]`` (core_clk)
==============  =============================  ======  ======  ======  ======  ======  ======

The paths out of the latches are the ones that cross between the clocks, and
they keep about half a cycle both ways. The smallest figure is hold into
``scan_lockup_0`` at FF, on a path inside the ``core_clk`` domain.

The power recovery at global routing resized both latches from the
stitch's ``DLLx1_ASAP7_75t_L`` to ``DLLx1_ASAP7_75t_R`` (they are L in the
tree stage's database and R from the global-route stage on). We keep the R
latch. On the final database and SPEF of run signoff-7, with the L master
put back in a scratch session, the two differ as below (slack in ps).

==============  ============  ============  ============  ============
path            SS setup      SS hold       FF setup      FF hold
                R / L         R / L         R / L         R / L
==============  ============  ============  ============  ============
into latch 0    4913 / 4913   60.4 / 57.7   4933 / 4933   27.6 / 24.4
out of latch 0  4526 / 4550   5340 / 5323   4709 / 4717   5195 / 5190
into latch 1    4904 / 4904   50.3 / 47.6   4934 / 4933   21.4 / 19.4
out of latch 1  4980 / 5010   4886 / 4858   5011 / 5022   4897 / 4888
==============  ============  ============  ============  ============

The R latch costs 8 to 30 ps of setup out of the latch, where every path
keeps more than 4.5 ns of the 10 ns shift period. The only tight checks are
hold into the latches, and there R gains 2 to 3 ps (21.4 against 19.4 ps at
FF into ``scan_lockup_1``). The leakage saved is negligible (about 2 nW at
TT for the pair).

``SDFHx1`` has only an inverting output, ``QN``, and each flop drives the next
scan input from it. The latches do not invert, and in signoff-12's order
view the inversion changes at every flop and nowhere else. A bit is
therefore inverted once for every flop that it passes, so chains 3 to 15
(odd length) return their input inverted and chains 0 to 2 return it
unchanged. The order view gives the inversion at every element, so
a pattern tool or a test can take it from there.

``scan_en`` is held constant in both sign-off modes, so its switching is not
signed off. The flow gives it ten ``core_clk`` cycles (9.41 ns) to every flop
and clock gate, so a pattern must let ``scan_en`` settle for one whole 10 ns
cycle after each change before the next clock edge.

Chain files
~~~~~~~~~~~

``ibdfe_chains.txt`` is the chain order view. After two header lines that
begin with ``#``, it has one line per flop or lockup latch, in shift order
from ``scan_in`` to ``scan_out``, with six fields separated by spaces:

==========  =====================================================================
field       contents
==========  =====================================================================
chain       chain number, 0 to 15
position    place in the chain from ``scan_in``, counted from 1, latches included
kind        ``flop`` or ``latch``
clock       clock port behind the element's clock pin, through the clock tree and
            the clock gates (``core_clk`` or ``apb_clk``)
inverted    1 where the bit at the element's data pin (``SI`` or ``D``) is the
            complement of the bit that entered ``scan_in``, else 0
instance    instance name
==========  =====================================================================

The lines around the first latch of signoff-12's file are

.. code-block:: text

   0 237 flop core_clk 0 u_weighting.lanes\[0\].u_lane.sb_i\[8\]$_DFF_P_
   0 238 latch core_clk 1 scan_lockup_0
   0 239 flop apb_clk 1 u_apb_regs.hold_wdata\[11\]$_DFFE_PP_

The views step fails and writes no file if a chain cannot be traced from
``scan_in`` to its own ``scan_out``, if there are not 16 chains, if an element
appears twice or if a scan flop is on no chain.

``ibdfe_scan_chains.txt`` is a copy of the list that the stitch writes
(``scan_chains.txt`` in the build folder, from ``flow/scan_stitch.tcl``). It
has one line per chain with four fields: chain number, flop count, first flop
and last flop. Instance names in both files are written as in the database
and the DEF, with a backslash before each bracket. Signoff-11's stitch list
gives the same lengths and end flops as its order view.

Views
-----

The top level gets the block as the views below. ``make views`` writes them
from the final database into ``views/`` of the build folder (another folder
can be given as ``VIEWS_DIR``). The abstract, the two Liberty models and the
chain order view are committed under ``views/``. A rebuild from the same
database gives every view byte for byte.

=========================  ===========================================  ===========================
file                       contents                                     written by
=========================  ===========================================  ===========================
``ibdfe.lef``              abstract: outline, pins, M7 supply straps,   ``flow/views.tcl``
                           obstructions
``ibdfe_ss.lib``           timing model in func at SS                   ``flow/views_liberty.tcl``
``ibdfe_ff.lib``           timing model in func at FF                   ``flow/views_liberty.tcl``
``ibdfe_func.sdc``         the block's constraints in func              ``flow/views_sdc.tcl``
``ibdfe_shift.sdc``        the block's constraints in shift             ``flow/views_sdc.tcl``
``ibdfe.v``                netlist, as the finish stage wrote it        ``flow/views.tcl`` (copy)
``ibdfe.gds``              layout, as the finish stage wrote it         ``flow/views.tcl`` (copy)
``ibdfe_ss.spef``          parasitics for SS                            ``flow/views.tcl``
``ibdfe_ff.spef``          parasitics for FF                            ``flow/views.tcl``
``ibdfe_chains.txt``       chain order view (see Scan)                  ``flow/views_chains.tcl``
``ibdfe_scan_chains.txt``  scan chain list (see Scan)                   ``flow/views.tcl`` (copy)
=========================  ===========================================  ===========================

Both SPEF files come from the kit's one extraction rules file, so they differ
only in a comment line. Their date line is blanked.

Abstract
~~~~~~~~

The abstract is written from the database rather than by
``write_abstract_lef``. That command either lists every internal shape, implant
layers included, or with ``-bloat_occupied_layers`` covers each layer with one
rectangle that also covers the pins on it (the top level's router then finds
no access, DRT-0073) and stops 1.2 um short of the top edge. Our abstract
covers the whole die on M1 to M7 and on the cuts V1 to V6, less a clearance
of one track pitch around each signal pin and of one spacing around each
supply strap. V7 onto the straps and everything above M7 is left to the top
level.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner, from the
final SPEF, by ``write_timing_model``. With both corners loaded the fast model
would get the slow corner's clock-to-output. The constraints are those of
``constraints/views/``, which have no driving cell and no load on the ports,
because ``write_timing_model`` counts a driving cell's delay into every arc.

``write_timing_model`` sets the SDC's derates aside, so the script moves each
setup, hold and clock-to-output arc by the difference that the block's derates
make to that port's slack. The arcs therefore already hold the block's on-chip
variation, and the top level must not derate the block again. The clock tree
paths on the clock pins and the arcs of the two resets are left without
derates.

A Liberty pin has one clock-to-output arc for both checks. The SS model holds
the late arrival and the FF model the early one, so output setup is exact at
SS and output hold is exact at FF. Output hold at SS and output setup at FF
come out optimistic at the top level (by up to 263.0 ps on ``samples_ready``
in run signoff-12) and must be taken from the block's own figures instead.
The head of each model gives those figures, with the mean clock arrivals at
the block's registers.
Its budgets count from the mean arrival, whereas sign-off counts from the
register nearest the mean, with derates, which moved the figures of the
eco-2 build by up to 17 ps.

The model's area is the die outline (26,901.8 um2), and VDD and VSS are power
pins. No port's paths reach an SRAM, so no arc rests on the typical-only SRAM
views. A pin whose paths did would be marked ``estimate`` in the model.

Trial of the views
~~~~~~~~~~~~~~~~~~

``make views-trial`` runs ``scripts/views/trial.tcl`` at SS and at FF. It
reads the technology and cell LEFs, the abstract and one model into a fresh
session, places ``ibdfe`` as a macro in a test top whose ports are wired
straight through, and sets the interface budgets on the top's ports. The
budgets count from the block's mean arrival, as the top level's registers
will be balanced to it. The trial fails on a missing file, on any difference
between the abstract's pins and the final DEF (name, direction, layer, shape,
edge), on an obstruction over a signal pin, on a port without a setup or hold
path, on a negative slack, and on a model figure more than 2 ps from the
block's own.

The trial ran in run signoff-12, on the views of its build, and passed at
both corners. The models' heads gave mean arrivals of 259.7 ps for
``core_clk`` and 50.2 ps for ``apb_clk`` at SS, and 174.5 and 32.5 ps at
FF. The abstract's 351 pins equal those of the final DEF, and no obstruction
covers a signal pin.

======  =====  =========  =========
edge    layer  direction  pins
======  =====  =========  =========
west    M4     input      162
west    M4     output     2
east    M4     input      1
east    M4     output     66
south   M5     input      68
south   M5     output     50
inside  M7     supply     2
======  =====  =========  =========

Slack in ps from the models at the top level. The figures marked with an
asterisk are the block's own, where the model is optimistic (output hold at
SS and output setup at FF, by up to 263.0 ps on ``samples_ready``). The SS and
FF models agreed with the block's own figures within 0.5 ps everywhere else.

=========  ====  ======  =========  ========  =========  ========
interface  dir   budget  SS setup   SS hold   FF setup   FF hold
=========  ====  ======  =========  ========  =========  ========
samples    in    376     94.4       58.6      269.9      18.0
samples    out   376     59.5       205.6 *   252.9 *    104.3
weights    in    470     44.4       53.8      184.5      18.7
weights    out   470     27.8       152.7 *   188.6 *    77.7
symbols    in    423     85.2       84.0      261.2      30.7
symbols    out   423     169.8      53.2 *    330.6 *    18.3
APB        in    4500    5046.9     46.5      5265.7     16.8
APB        out   4500    5272.3     76.8 *    5376.8 *   35.6
scan       in    376     272.1      52.4      390.2      22.9
scan       out   376     194.1      90.1 *    335.4 *    36.7
=========  ====  ======  =========  ========  =========  ========

On the eco-2 build, the trial was seen to fail on an abstract with ``weights_data[0]`` moved to
the east edge (its edge differs from the DEF, and the obstruction covers it),
on an SS model without the setup arc of ``samples_data[5]`` (no setup path),
and with the FF model or the DEF missing.

Not checked
~~~~~~~~~~~

- The abstract against the GDS, beyond the pins, and routing into the pins
  by a top level's detailed router.
- The SDC files read back by a top level, and the shift mode's timing (there
  is no model in shift).
- The resets at the top level, which are timed inside the block only.
- Antenna figures: the kit's LEFs have none, so the abstract has none.

Metal-only fixes
----------------

The block carries 60 groups of spare gates in its rows (see the
specification's section on spare cells), so that a late functional fix
can be made in the metal and via layers alone once the base layers are on
masks. A fix is written as a change file of new gates, cuts and joins on
register pins and named nets, and the ECO stage maps it to spares and
routes it:

.. code-block:: text

   make eco-metal START=<final database> CHANGE=<change file> ECO_OUT=<folder>

The stage writes the changed database, netlist, DEF, SPEF and GDS into the
folder, with ``eco_report.txt`` (spares used, their distance to their
loads, nets rerouted, the layers whose shapes changed, timing at SS and
FF). The fix is then judged by its own sign-off configuration, with the
released final database as the start of the frozen check, as
``signoff/ibdfe_eco_dry.toml`` does for the dry run (``make eco-dry``).

A fix changes the wires and vias of the nets that it touches, from M1 (the
short pieces by which the router reaches a pin) up to M7, and keeps every
cell, every place and the fill. The top level gets new copies of the views
that follow the wiring and the function:

=========================  =============================================
view                       after a metal-only fix
=========================  =============================================
``ibdfe.gds``              rebuilt (the metal and via layers change)
``ibdfe.v``                rebuilt (spares join the logic)
``ibdfe_ss.spef``,         rebuilt
``ibdfe_ff.spef``
``ibdfe_ss.lib``,          rebuilt, since port timing can move
``ibdfe_ff.lib``
``ibdfe_func.sdc``,        unchanged, unless the fix touches a port
``ibdfe_shift.sdc``        budget
``ibdfe.lef``              unchanged: outline, pins and straps stay, and
                           the obstructions already cover M1 to M7
``ibdfe_chains.txt``,      unchanged: spares are not flops, and no flop
``ibdfe_scan_chains.txt``  moves
=========================  =============================================

A fix that needs a new register is not metal-only in this block, since
there are no spare flip-flops. On release 1.3's own database the stage
stops at its comparison with the start on the two supply nets, whose
spare pins the start's DEF lists as ordinary pins as well (record
eco-dry-2). Its outputs are written before that comparison and passed
sign-off there, but until the spares' supply pins are marked special a
fix on that database needs the comparison read by hand.

Not checked at the top level
----------------------------

Beyond the views' own list, the hand-off has not been checked for the
following:

- A flat timing run of a top level with the block's netlist and parasitics.
  The block is timed alone against its budgets, and the models only in the
  trial's test top.
- IR drop with the top level's M8 straps. Sign-off fed the M7 straps as ideal
  supplies, and the drop along the straps above is our estimate.
- Current density in the straps and in the V7 arrays, which sign-off does not
  judge.
- Power-aware simulation. The block has one supply and no power intent file,
  and ``ibdfe.v`` has no supply ports, so the top level connects ``VDD`` and
  ``VSS`` through the abstract's pins only.
- Scan beyond the shift. No pattern tool has read the netlist, no capture
  was timed, the switching of ``scan_en`` was timed in the flow only, and
  the lockup-latch figures above come from a session with ``scan_en`` free
  and from a shift simulation without delays.
- The chain list of a later build. The views step copies it unchecked.
  Signoff-11's list was compared with the chain order view of the same build,
  which is traced from the final database, and agreed with it.

IBDFE engine specification
==========================

The IBDFE engine equalizes one 512-symbol single-carrier block of the 60 GHz
modem at a time. A block holds 64 guard symbols followed by 448 data symbols.
A memory-based transform takes the block to the frequency domain, the
weighting unit applies a feedforward and a feedback weight to every bin, the
transform takes the result back to the time domain, and the slicer makes hard
decisions with the help of a two-tap noise predictor. Except in the last
pass, the decisions go through the transform again and feed the next pass.
One to three passes run per block.

The engine is one flat ASAP7 block, ``ibdfe``, clocked by ``core_clk`` at
941 ps (1.0625 GHz at SS, 0.63 V, 100 C). Its registers are reached over APB
on ``apb_clk`` at 100 MHz, which is asynchronous to ``core_clk``. The
baseband instantiates 28 engines and hands each one block in turn. What is
seen at the ports and registers is specified in the interface specification.

Parameters
----------

=========  =======  ===========================================================
name       value    meaning
=========  =======  ===========================================================
``LANES``  1        bins per cycle through weighting and slicing (1 or 2)
=========  =======  ===========================================================

The cell count that sets ``LANES`` is recorded under `Size and flop budget`_.

Data flow
---------

.. code-block:: text

   samples --> stream_in --> set A --+
                                     |          u_rx (Y, pass 1 -> 2, 3)
   weights --> stream_in --> u_wt ---|-----+       |
                                     v     v       v
                  fft_engine <--> ws_ports <--> weighting
                  (A <-> B)          ^  ^
                                     |  +------> slicer <--> u_err
                                     |              |
                                     +--------------+--> stream_out --> symbols

The workspace holds two sets, A and B, each of two single-port macros. A
transform stage reads one set and writes the other. Every transform starts
from set A and leaves its result in set B.

Number formats and rounding
---------------------------

All arithmetic is two's complement and bit-exact to the reference model.

============================  ==========================================
quantity                      format
============================  ==========================================
input sample I, Q             12 bits, Q1.11
transform data I, Q           16 bits
twiddle cos, sin              14 bits, Q1.13
weights F, B (I, Q)           16 bits, Q2.14
feedback scale s_p            16 bits unsigned, Q2.14, at most 16384
predictor taps c1, c2         16 bits signed, Q2.14
stored error I, Q             8 bits
decision, slicer output I, Q  16 bits
============================  ==========================================

Two operations are used throughout. ``rnd(x, s)`` divides ``x`` by ``2^s``
and rounds half away from zero. In hardware it is

.. code-block:: text

   rnd(x, s) = (x + 2^(s-1) - (x < 0 ? 1 : 0)) >>> s

``sat_w(x)`` clamps ``x`` to the range of a ``w``-bit signed number. For
example ``rnd(-3, 1) = -2``, ``rnd(3, 1) = 2``, ``rnd(-2, 1) = -1`` and
``sat_16(32768) = 32767``.

A sample enters the transform as ``x = s << 4``, so a full-scale sample
becomes a full-scale 16-bit point.

Transform
---------

The transform is a 512-point decimation-in-frequency FFT with four radix-4
stages and one radix-2 stage. It runs one radix-4 butterfly, or two radix-2
butterflies, per cycle, which is four points a cycle. The inverse transform
uses the same stages with conjugate twiddles. Each radix-4 stage scales by
1/4 and the radix-2 stage by 1/2, so both directions scale by 1/512.

Point positions
~~~~~~~~~~~~~~~

A set holds 512 points. Point position ``n`` (0 to 511) lies in word
``w = n >> 1`` (0 to 255), in the low half (bits 31:0) when ``n`` is even and
in the high half (bits 63:32) when it is odd. A point is ``{Q, I}`` with I in
the low 16 bits. Word ``w`` lies in bank ``P(w) = w[0] ^ w[2] ^ w[4] ^ w[6]``
at macro address ``w[7:1]``.

================  ========================  =====
set               bank 0                    bank 1
================  ========================  =====
A                 ``u_ws0``                 ``u_ws1``
B                 ``u_ws2``                 ``u_ws3``
================  ========================  =====

Every access pattern below reads two words that lie in different banks and
writes two words that lie in different banks, so a macro never gets two
requests in one cycle. The parity ``P`` changes whenever exactly one of the
bits 0, 2, 4 or 6 of the word index changes.

Stages
~~~~~~

Stage ``s`` (1 to 4) combines the points ``b``, ``b + S``, ``b + 2S`` and
``b + 3S`` with the stride ``S = 128, 32, 8, 2``. The butterfly bases ``b``
are the positions whose stage digit is zero: ``n[8:7]`` in stage 1,
``n[6:5]`` in stage 2, ``n[4:3]`` in stage 3 and ``n[2:1]`` in stage 4. The
radix-2 stage 5 combines ``2w`` and ``2w + 1``. Results are written in place,
into the same positions of the other set.

=====  ======  =========  ==========  ========================================
stage  reads   writes     stride      words read in a pair of cycles
=====  ======  =========  ==========  ========================================
1      A       B          128         ``w, w+64`` then ``w+128, w+192``
2      B       A          32          ``w, w+16`` then ``w+32, w+48``
3      A       B          8           ``w, w+4`` then ``w+8, w+12``
4      B       A          2           ``w, w+1`` then ``w+2, w+3``
5      A       B          1           ``w, w+1`` in one cycle
=====  ======  =========  ==========  ========================================

In stages 1 to 4 one word holds the same input of two neighbouring
butterflies ``b`` and ``b + 1``, so the engine reads two words in the first
cycle, holds them in a four-point staging register, reads the other two in
the second cycle and then runs butterflies ``b`` and ``b + 1``. The pairs are
taken in increasing order of ``b``, so a stage reads for exactly 128 cycles.
The write path collects the outputs of the two butterflies into the four
words ``w(b), w(b+S), w(b+2S), w(b+3S)`` and writes them two a cycle, in the
same order as they were read. Stage 5 reads words ``2c`` and ``2c + 1`` in
cycle ``c`` (0 to 127).

A stage starts reading only when the previous stage has written its last
word. The gap between the last read of one stage and the first read of the
next is the turnaround, which must not exceed 12 cycles.

Butterflies
~~~~~~~~~~~

For the radix-4 butterfly with inputs ``a0`` to ``a3`` (16-bit complex):

.. code-block:: text

   t0 = a0 + a2        t1 = a0 - a2
   t2 = a1 + a3        t3 = a1 - a3
   y0 = t0 + t2        y2 = t0 - t2
   forward:  y1 = t1 - j t3    y3 = t1 + j t3
   inverse:  y1 = t1 + j t3    y3 = t1 - j t3
   v_k = sat_16(rnd(y_k, 2))          for I and Q separately

where ``t1 - j t3 = (t1.I + t3.Q) + j (t1.Q - t3.I)``. The outputs are then
multiplied by the twiddles. With ``v = (vr, vi)`` and ``W = (c, d)``:

.. code-block:: text

   out.I = sat_16(rnd(vr * c - vi * d, 13))
   out.Q = sat_16(rnd(vr * d + vi * c, 13))

A twiddle whose exponent is zero passes the point unchanged, so ``v0`` is
never multiplied. The radix-2 butterfly gives
``out0 = sat_16(rnd(a0 + a1, 1))`` and ``out1 = sat_16(rnd(a0 - a1, 1))`` with
no twiddle.

Twiddles
~~~~~~~~

In stage ``s`` (1 to 4), output ``k`` of the butterfly with base ``b`` is
multiplied by ``W^e`` with ``e = (b mod S) * k * 4^(s-1)``, taken mod 512.
The twiddle is

.. code-block:: text

   forward: c = sat_14(round(8192 cos(2 pi e / 512)))
            d = sat_14(round(-8192 sin(2 pi e / 512)))
   inverse: d = sat_14(round(8192 sin(2 pi e / 512)))

with rounding half away from zero. ``sat_14`` turns +8192 into 8191, which
only matters at ``e = 128`` and ``e = 384`` (sin = 1), since ``e = 0`` is not
multiplied. The twiddle generator holds the 129 values of ``cos`` over the
first quadrant in a table and builds the others by symmetry. The table is
generated with the model and committed with its generator.

Frequency order
~~~~~~~~~~~~~~~

After stage 5, bin ``k`` lies at position ``p(k)``, the base-4 digit
reversal of ``k``:

.. code-block:: text

   p(k) = {k[1:0], k[3:2], k[5:4], k[7:6], k[8]}

Bins ``k`` and ``k + 1`` (``k`` even) differ in ``p[7]``, so their words lie
in different banks. The same reversal holds for the inverse transform, whose
time sample ``n`` lies at ``p(n)``.

Weighting
---------

The weighting unit takes the bins in natural order, ``k = 0`` to 511, and
computes for each bin

.. code-block:: text

   A  = F * Y                                 (complex, exact)
   Bs = sat_16(rnd(s_p * B, 14))              (I and Q separately)
   C  = Bs * D                                (complex, exact)
   Z  = sat_16(rnd(A - C, 11))                (I and Q separately)

``F`` and ``B`` are the bin's feedforward and feedback weights, ``Y`` is the
received spectrum and ``D`` the spectrum of the previous pass's decisions. In
pass 1 the feedback term is zero (``C = 0``) and the feedback multipliers are
idle. The shift of 11, three less than the 14 fraction bits of the weights,
is the weighting gain step: it multiplies the spectrum by 8 to use the
16-bit range of the inverse transform.

=======  =============================  ================================
pass     reads                          writes
=======  =============================  ================================
1        Y at ``p(k)`` in B, ``u_wt``   Z to A (natural pairs), Y to u_rx
2, 3     Y from u_rx, D at ``p(k)`` in  Z to A (natural pairs)
         B, ``u_wt``
=======  =============================  ================================

``u_rx`` and ``u_wt`` hold two bins a word in natural order: word ``i`` holds
bin ``2i`` in its low half and bin ``2i + 1`` in its high half. A weight
entry is ``{FB.Q, FB.I, FF.Q, FF.I}`` from bit 63 down, the same as the
weights port. Z is written as natural pairs, word ``k >> 1`` of set A, since
the inverse transform takes its input in natural order.

Slicer and noise predictor
--------------------------

The slicer takes the time samples in natural order, ``n = 0`` to 511 (64 to
511 in the last pass), reading ``z`` at position ``p(n)`` of set B. For each
symbol

.. code-block:: text

   z' = sat_16(z << 6)                                    (slicer gain step)
   q  = rnd(c1 * e[n-1] + c2 * e[n-2], 8)                 (I and Q separately)
   u  = sat_16(z' - q)
   d  = decide(u, n)
   e  = sat_8(rnd(z' - d, 6))                             (I and Q separately)

``e[n-1]`` and ``e[n-2]`` are the stored errors of the previous pass, with
indices taken mod 512, so ``n = 0`` uses ``e[511]`` and ``e[510]``. In pass 1
``q = 0`` and the predictor is idle. The taps are real and act on I and Q
alike.

Decisions use these levels (I and Q separately, a tie at zero counts as
positive):

==============  ========================================================
modulation      decision
==============  ========================================================
pi/2-BPSK       ``n`` even: ``d = (±16384, 0)`` by the sign of ``u.I``;
                ``n`` odd: ``d = (0, ±16384)`` by the sign of ``u.Q``
QPSK            ``±11585`` by the sign of each component
16-QAM          ``+15543`` if ``v >= 10362``, ``+5181`` if
                ``0 <= v < 10362``, ``-5181`` if ``-10362 <= v < 0``,
                ``-15543`` if ``v < -10362``
==============  ========================================================

Guard positions 0 to 63 are always decided as pi/2-BPSK, because the guard
sequence is pi/2-BPSK, whatever the data modulation. They are never output.

Except in the last pass, the slicer writes ``d`` to set A as natural pairs
(word ``n >> 1``) and ``e`` to ``u_err``, four symbols a word: symbol ``n``
takes bits ``16(n mod 4) + 15`` down to ``16(n mod 4)`` of word ``n >> 2``,
with I in the low byte. In the last pass it writes neither, and instead sends
``u`` of the data positions 64 to 511 to the symbol port. Each output symbol
is ``{u.Q, u.I}``.

Because the transforms scale by 1/512 each, the weighting gain step (x8) and
the slicer gain step (x64) restore the time-domain amplitude: a QPSK symbol
of amplitude 16384 leaves the inverse transform at about 256 and reaches the
decision at about 16384. The model's report gives the cost of these steps
against floating point.

Schedule
--------

=====================  ==========  =========  ============================
phase                  reads       writes     cycles
=====================  ==========  =========  ============================
sample load            port        A          128, overlapped
received FFT           A, B        B          5 x (128 + turnaround)
weighting, pass p      B, u_rx,    A, u_rx    512 / ``LANES`` + latency
                       u_wt
IFFT                   A, B        B          5 x (128 + turnaround)
slice                  B, u_err    A, u_err   512 / ``LANES`` + latency
decision FFT           A, B        B          5 x (128 + turnaround)
last slice             B, u_err    symbols    448 / ``LANES`` + latency
=====================  ==========  =========  ============================

A block with ``P`` passes runs the received FFT, then for each pass the
weighting, the IFFT and the slice, and a decision FFT after every slice but
the last. At three passes this is six transforms, three weighting phases,
two full slices and one last slice. With the pipelines as built, a transform
takes at most 686 cycles (a turnaround of 11), a weighting phase 524, a full
slice 523 and a last slice 459, so a block takes 6 x 686 + 3 x 524 +
2 x 523 + 459 = 7,193 cycles plus one cycle between successive phases, 12 in
all. The testbench measures 7,205 against the required 7,300. Each further
cycle of transform turnaround costs 30 cycles a block, so the turnaround must
not exceed 12 cycles.

At ``LANES = 2`` the transforms are unchanged, and a weighting phase takes
268 cycles, a full slice 267 and a last slice 235. A block then takes 1,879,
3,790 and 5,701 cycles at one, two and three passes, gaps included, as a
build of the testbench with the top at ``LANES = 2`` measures at the ports.

The next block's samples are taken into set A during the last slice, so
under back-to-back load the block period equals this processing time. A
source at full rate delivers the next block's 128 beats in about the first
128 cycles of the 459-cycle last slice, and the block then waits for the
slice to end before its received FFT starts. Its latency from the last
sample beat to the last symbol beat is therefore 7,537 cycles at three
passes (5,809 at ``LANES = 2``), against the bound of 7,800. These two
figures were measured at the ports over the later blocks of
``test=workload``, with a probe added to the testbench, which itself reports
only the period. A block that reaches an idle engine starts its received FFT
three cycles after its last sample beat. ``test=rotation`` offers one block
every 8,650 cycles and measures a latency of 7,208 cycles.

The sequencer copies the configuration (pass count, modulation, feedback
scales, taps) into a shadow register in the cycle that a block's received
FFT starts. That cycle is after the previous block's last slice, so a
register write applies to the next block whose FFT starts after it.

Memories
--------

=============  ===================  =======  =========================
instance       macro                words    contents
=============  ===================  =======  =========================
``u_ws0..3``   fakeram7_128x64      128x64   workspace sets A and B
``u_rx``       fakeram_256x64       256x64   Y, two bins a word
``u_wt``       fakeram_256x128      256x128  F and B, two bins a word
``u_err``      fakeregfile_128x64   128x64   errors, four symbols a word
=============  ===================  =======  =========================

Each macro sits behind a wrapper (``ram_128x64``, ``ram_256x64``,
``ram_256x128``, ``regfile_128x64``) whose macro instance is ``u_ram``. The
project's own behavioural model of each macro reads synchronously (data one
cycle after the clock edge that took the address, old data on a write to the
same address), writes whole words, and keeps ``rd_out`` unchanged while
``ce_in`` is low. The register file has separate read and write clocks and
ports, and is always written with a full mask. Every macro has a 218 ps
access and 50 ps setup and hold in a typical-only view, so the constraints
derate them by 10%.

Reads go straight from a unit's address register through the bank mux to the
macro, and the data is taken into a read capture register one cycle later.
Writes pass through a register in the workspace ports. A unit that asks for a
read in cycle ``t`` therefore has the data in cycle ``t + 2``, and a write
asked for in cycle ``t`` reaches the macro in cycle ``t + 1``.

Module boundaries
-----------------

===============  ==============================================================
module           role
===============  ==============================================================
``ibdfe``        top: ports, clock gates, reset synchronizers, macro wrappers,
                 the ``u_wt`` port mux
``stream_in``    sample and weight ports, admission, sample words to set A,
                 weight words to ``u_wt``
``stream_out``   symbol FIFO, two symbols a beat, ``symbols_last``, credit
``fft_engine``   stage and address sequencing, staging register, write pairing;
                 contains ``fft_butterfly`` and ``twiddle_gen``
``ws_ports``     logical word requests to the four workspace macros, bank mux,
                 read capture, write register, one-request-per-macro assertion
``weighting``    bin sequencing, ``u_rx`` and ``u_wt`` access; contains
                 ``weight_lane`` x ``LANES``
``slicer``       symbol sequencing, ``u_err`` access, credit; contains
                 ``slicer_lane`` x ``LANES``
``sequencer``    phases, passes, shadow copy, start pulses, gate enables,
                 status
``apb_regs``     APB slave on ``apb_clk``, four-phase crossing, registers on
                 ``core_clk``
===============  ==============================================================

Each client of ``ws_ports`` (sample load, transform, weighting, slicer)
presents up to two reads and two writes a cycle as logical word indices
(0 to 255) and a set. ``ws_ports`` maps them to banks and addresses and
returns the read data in request order. The schedule never lets two clients
reach one macro in a cycle; ``ws_ports`` holds an assertion for it that is
active in every simulation.

Configuration and flow control
------------------------------

The registers are listed in the interface specification. Their values live
in the ``core_clk`` domain. An APB access is forwarded by a four-phase
request and acknowledge through two-flop synchronizers, with address and
data held stable while the request is high, and ``apb_pready`` stays low
until the acknowledge returns.

Admission follows a grant. In an idle engine the grant is with the weights
port. It passes to the sample port after a cycle in which ``samples_valid``
is high and ``weights_valid`` is low, provided that a complete weight set is
loaded and no weight load is under way, and it stays there until the block's
128th beat. A weight load that has begun keeps the grant until its 512th bin,
whatever ``weights_valid`` does in between. Weights are accepted only while
no block is in flight, loaded or partly loaded. Samples are accepted while
set A is free: in an idle engine, and during a last slice once no next block
is loaded. ``samples_ready`` and ``weights_ready`` are registered outputs and
are never high together.

Resets
------

Each reset is asserted asynchronously, synchronized in its own domain by
``reset_sync`` (two flops), and used synchronously. While the synchronized
reset is asserted, every clock-gate enable is forced on, so that the
synchronous reset reaches flops behind gates that were closed.

The minimum length of ``core_rst_n`` is 16 ``core_clk`` cycles and
4 ``apb_clk`` cycles, whichever is longer. It covers the synchronizer
(2 cycles), the gate-enable register and the gate latch (2 cycles), the
deepest reset pipeline (the symbol FIFO and the slicer pipeline, under 12
cycles) and the APB side's view of the core reset through its own
synchronizer (3 ``apb_clk`` cycles). The minimum length of ``apb_rst_n`` is
4 ``apb_clk`` cycles and 4 ``core_clk`` cycles, which lets the core side see
the request fall.

A core reset drops the block in flight, any partly loaded block and the
weight-loaded state. An APB access that meets it completes with
``apb_pslverr``. After either reset the core side ignores a request that was
already high until it has seen it low.

Clocking and gating
-------------------

``core_clk`` enters on the south edge. One level of clock gates (kit ICG
cells, test enable on ``scan_en``) sits near the root. A gate's enable is
registered one cycle ahead from unit, lane and pass terms, so no gate drives
another gate.

==================  ==========================================================
gate                on while
==================  ==========================================================
``u_cg_fft``        a transform phase is running
``u_cg_wsrd``       any workspace user is active (read capture; also clocks
                    ``u_ws0..3``)
``u_cg_wswr``       any workspace writer is active (write register)
``u_cg_wlane[i]``   weighting phase, lane ``i``
``u_cg_wfb``        weighting phase of pass 2 or 3 (feedback multipliers)
``u_cg_slane[i]``   slice phase, lane ``i``
``u_cg_pred``       slice phase of pass 2 or 3 (noise predictor)
``u_cg_sin``        sample port may accept, or a block is loading
``u_cg_win``        weights port may accept, or a load is under way
``u_cg_sout``       symbol FIFO not empty, or last slice running
``u_cg_reg``        a register access is in progress
``u_cg_mem``        weighting, slice or weight load (``u_rx``, ``u_wt``,
                    ``u_err`` interface and clock pins)
==================  ==========================================================

Before the tree is built, every gate is moved to the centre of the
registers that it clocks, so that the distance from the root is carried by
the balanced tree above the gates rather than by the leaf level below them.
Each SRAM clock pin is driven by a buffer of its own, fed from two levels
above the nearest leaf of its branch, because the buffer and the large pin
add about one level's delay. The tree uses SLVT buffers on M5 and above.
It has no dummy loads. Each leaf buffer is the smallest of BUFx4, BUFx6f
and BUFx8 that keeps its registers' clock pins within 45 ps at SS on the
placement estimate, so the leaves are balanced by the size of their buffer
and their place rather than by added load. The one exception is a register
that arrives more than 20 ps before the mean at SS on that estimate, such as
one on a short second-level leaf of the ungated branch. Its leaf gets a
BUFx4 in front of its buffer (or the register a BUFx4 of its own, where its
net also drives buffers), because such gaps nearly double on global-route
parasitics.

Idle macros are stopped by ``ce_in`` (``ren_in``, ``wen_in``), never by a gate
of their own. Multiplier operand registers hold their value while their unit
is idle. ``apb_clk`` has its own small tree.

Size and flop budget
--------------------

The full design first synthesized to 67,782 ASAP7 cells with ``LANES = 1``,
already a third over the plan's 50,000, so ``LANES`` stays at 1: two lanes
would add a second weighting and slicer lane, about 24,000 cells, and buy
cycles that the schedule does not need. After the products were pipelined
for the clock (see the run records), the design synthesizes to 78,830 cells
and 13,456 um2 including the SRAMs' Liberty area. Sign-off's size check
leaves out the 5,358 buffers and ties and counts 73,465 cells against its
bar of 75,000, which is 1.5 times the planned 50,000 (run signoff-10).

The table gives each unit's generic cell count (Yosys ``synth`` with the
hierarchy kept, before mapping) and its flops in the mapped netlist, both
of the RTL of run signoff-10.

======================  ==============  =====  ====================================
unit                    generic cells   flops  clock
======================  ==============  =====  ====================================
transform               34,417          2,609  ``u_cg_fft``
workspace ports         3,568           286    ``u_cg_wsrd``, ``u_cg_wswr``
weighting               19,277          1,987  lane, feedback and memory gates
slicer                  5,488           1,007  lane, predictor and memory gates
stream ports            4,073           1,382  ``u_cg_sin``, ``u_cg_win``,
                                               ``u_cg_sout``, free clock
sequencer, registers    802             306    ``u_cg_reg``, free clocks
reset synchronizers     6               4      free clocks
total                   67,631          7,581
======================  ==============  =====  ====================================

The transform and the weighting are over their planned 19,000 and 13,000
cells because every product is built from registered 8 x 8 partial products,
which the plan did not foresee. The stream ports are
over their 2,000 because the 32-symbol output FIFO is built from flops.

About 120 flops run on free clocks: the sequencer's phase state and gate
enables, the admission control of the stream ports, the APB side of the
registers and the synchronizers. That leaves more than 98% of the flops
behind clock gates, against the plan's 93% and the requirement's 90%. The
project's gated-flop script measures the figure on each netlist.

Scan
----

Sixteen chains, balanced by flop count, each in one clock domain or with a
lockup latch where it changes domain. The flops are swapped to scan flops
after the floorplan and stitched by location after global placement, ordered
by gate group. In ``shift`` both clocks run at 10 ns and ``scan_en`` makes
every clock gate transparent. The flow's constraints leave ``scan_en`` free,
so that shift paths get hold repair, and only the sign-off modes hold it by
case analysis. Synchronizer and reset synchronizer flops are not scanned.

Floorplan
---------

Data flows from west to east: samples and weights enter on the west edge,
symbols leave on the east edge, and APB, clocks, resets and scan sit on the
south edge. The macros stand on the north edge, away from the pin edges.

The core is sized from the synthesized netlist so that standard cells and
SRAMs fill 54% of a 3:2 rectangle. The height is a multiple of 2.16 um
(eight rows), so an SRAM flush with the top edge has its M4 pins on track.
The netlist of the frozen RTL brings 9,795.5 um2 of standard cells and
3,832.2 um2 of SRAMs to the floorplan (run signoff-3), which is 54.09% of the
frozen core given below. ``u_wt`` (84 um tall) stands in the north-west
corner, mirrored so that its pins face east, and ``u_rx`` faces it across a
10.8 um channel that holds the weighting's memory interface and the hold
buffers on the SRAM inputs. The four workspace macros form two stacked pairs
in the middle of the north edge around a 15.1 um channel for the bank muxes
and read capture, with set A (the west pair) mirrored so that every pin faces
the channel. The two SRAMs of a pair stand 2.16 um apart, since a lower
SRAM's top-edge pin cannot be reached within M4 spacing of an SRAM stacked
flush on it.
``u_err`` stands in the north-east corner with its pins facing west towards
the slicer. Every SRAM keeps a 2 um halo free of rows.

The RTL is frozen at the sources of commit 6412195, and the outline with
it: a core of 194.4 x 129.6 um (25,194.2 um2, aspect 1.50) inside a die of
200.88 x 133.92 um (26,901.8 um2). The die is 3:2 as well, because the
top level places the block by the outline of its abstract. It leaves
2.16 um (one row pair) above and below the core and 3.24 um at the sides,
under the specification's bound of 26,950 um2. After the freeze an RTL
change needs a reason from a report, a review or a failing test.

The latest build is that of run signoff-12. Its database holds 424,455
instances:

=====================  =========  ==============
instances              count      area (um2)
=====================  =========  ==============
standard cells         82,110     10,749.1
tap cells              3,256      94.9
fill cells             339,082    9,474.0
SRAMs                  7          3,832.2
=====================  =========  ==============

The 82,110 cells are those that sign-off counts as placed: every cell in
the rows with a signal pin, so the tie cells and the 930 spare cells are
included and the tap and fill cells are not. They are 64% over the plan's
50,000, because synthesis already gives 78,823 and placement, the tree,
hold repair and the spares add about 3,300. Standard cells, tap cells and
SRAMs fill the core to 58.3%.

Threshold voltage
-----------------

Synthesis maps to LVT with SLVT where it helps, and flops and clock gates
are LVT. Clock buffers are SLVT (see `Clocking and gating`_). RVT is not
offered to synthesis, because the mapper then took it for two thirds of the
logic and the placed design lost 27 ps. The power recovery at global
routing may move cells with slack to RVT. SLVT stays far under its cap of
25% of cells (7% after placement).

Power
-----

Power is that of the standard cells at TT (0.7 V, 25 C), from a zero-delay
gate-level simulation of the testbench with the final netlist and its
extracted parasitics, averaged over each test's window. The SRAMs rest on
typical-only views, so their power is an estimate and is not held to these
targets.

==================================  ==========================================
figure                              target
==================================  ==========================================
full load (``test=workload``)       at most 19.29 mW (release 1.2), 8% under
                                    release 1.1's 20.968 mW
idle (``test=idle``)                at most 15% of full load, and not above
                                    release 1.1's 1.663 mW
one pass (``test=onepass``)         at most 50% of full load, and not above
                                    release 1.1's 6.822 mW
==================================  ==========================================

The full-load window runs from the first to the last ``symbols_last`` of
three back-to-back blocks. The power-ratios and power-target scripts hold
the final netlist to the table, and ``make signoff`` fails on either.

Spare cells and metal-only fixes
--------------------------------

The block is placed 28 times on the chip, so once its base layers are on
masks a late functional fix must be made in the metal and via layers alone,
with cells that are already there. The block therefore carries groups of
spare gates in its rows, and the flow has a metal-only ECO stage that uses
them. The RTL and the targets are unchanged by either.

Spare groups
~~~~~~~~~~~~

A group is a cluster of gates in two or three neighbouring rows with one
tie-low cell. Every input of every gate in the group is on that tie cell's
net, and every output is open. The gates are LVT, the flow's main flavour,
because a late fix often lands on a path with little slack. They take the
smallest drive that the flow offers to the optimizer (x1, or x2 where the
kit has no x1), since a fix drives a few loads within about 20 um.
``BUFx4`` is the exception, for a fix that has to drive a wide net or a
long wire. The tie cell is RVT, so that the tie repair of placement, which
works on the LVT tie cell, never takes it for one of its own.

Every group holds the common set of ten functions (inv, buf, nand2, nor2,
nand3, nor3, ao21, oa21, ao22, xor2). A group is complete while it still
has a free gate of each. The kit has no multiplexer cell, and a 2:1
selection is an ``ao22`` with an ``inv`` on the select.

===============  =============================================  ==========
kind             gates                                          count
===============  =============================================  ==========
control          common set, inv, nand2, nor2, aoi21, oai21,    16 + tie
                 and2
data             common set, inv, ao22, oa22, xor2, xnor2, maj  16 + tie
small control    common set                                     10 + tie
===============  =============================================  ==========

A control group serves decode, status and enable fixes, so it adds NAND
and NOR gates and the AND-OR-invert forms. A data group serves a bit of an
arithmetic path, so it adds the exclusive ORs and a majority gate for a
carry. A grid group is a control group where at least 30% of the registers
within 18 um belong to the control units named below, and a data group
otherwise. A fix is written in the common set where it can be, because the
extras of one kind may be out of reach.

The groups are placed after global placement and before legalization,
which then moves the logic around them. The flow finds their places by
query:

#. A grid of 8 x 6 points over the core, 24.3 um apart in x and 21.6 um in
   y, so that every point of the core lies within 16.3 um of a grid point.
   A grid point on an SRAM or its halo is dropped.
#. More groups where the grid leaves rows farther than 18 um from every
   group, which happens in the channels between the SRAMs. Each is placed
   where it covers the most of those rows.
#. Small control groups where the registers of the sequencer, the
   registers, the stream ports and the slicer are farther than 13 um from
   a group. Fixes are likeliest there.

Group centres keep 7 um from the core's edges, so that the gates, which
spread about 2 um around the centre, keep 5 um from the port buffers under
the pin tracks. No group lies in an SRAM halo, since those have no rows.
The trial on release 1.2's global placement gave 59 groups (38 on the
grid, 7 in the channels, 14 small control) with 919 cells in 103.9 um2,
1.2% of the standard cells and 1.0% of their area. The placement of run
signoff-12 gives 60 groups with 930 cells in 105.1 um2 (1.1% and 1.0%).

Spare cells and tie cells are named ``spare_gNN_FUNCTION_K`` and
``spare_gNN_tie``, on the net ``spare_gNN_tie_lo``. Their supplies are
connected as they are placed, since ``global_connect`` leaves dont-touch
cells alone. They are fixed in place and marked dont-touch, which holds them from sizing, buffering,
power recovery, hold repair and the flow's ECO stage. They have no clock
pin, so the tree builder never sees them.

There are no spare flip-flops. The project's clock-tree check counts the
clock pin of every register as a sink of a tree and fails on one that no
clock reaches, and the scan check holds every flop to the chain order, so
a flop with a tied clock and no chain fails both. A fix that needs a new
register is not a metal-only fix in this block. It can reuse a register
that the fix itself frees, or it needs new base layers.

The spare-cell check (``scripts/checks/spare_cells.tcl``, part of
``make signoff``) measures the count (700 to 1,000), the area share (at
most 1.5% of the standard-cell area), the distance from every standard
cell to the centroid of its nearest complete group (at most 20 um, and
15 um for the registers of the control units) and the distance of every
spare from the core's edges (at least 5 um). It also checks that every
spare is fixed and dont-touch, that its inputs are on its own tie net and
its supply pins on the supplies, and that none is sequential. The distance limits hold a release's unused
groups. On a database in which an ECO has used spares the distances are
printed and not judged, and every used spare must drive a net.

Sign-off reads the spares as dead logic. With a group added to release
1.2's final database, the structure check listed nothing (tied inputs and
open outputs are not among its findings) and equivalence passed, so
``signoff/ibdfe.toml`` needs no entry for them. The gated-flop figure is
unchanged, because no spare is a flop.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

The stage (``flow/eco_metal.tcl``) takes a routed and finished database of
the block and a change file, and writes the changed database, netlist,
DEF, SPEF and GDS. A change file has one command a line. Net references
are resolved on the start database before anything changes, where
``INSTANCE/PIN`` is the net now on an existing pin, ``net:NAME`` an
existing net and ``new:NAME`` a net that the change creates.

=============================================  ===============================
command                                        meaning
=============================================  ===============================
``cell NAME FUNCTION PIN=NET ...``             a new gate of a spare function,
                                               with every pin given
``cut INSTANCE/PIN``                           the pin leaves its net
``join INSTANCE/PIN NET``                      the pin joins a net
=============================================  ===============================

A gate input given as ``tie0`` stays on the tie net of the spare's own
group, which turns a nor3 into a nor2, for example. The stage rejects a
cut pin that joins no net, and a gate output given a net that already has
a driver.

Each new gate is mapped to the nearest free spare of its function, nearest
to the centroid of the existing pins that it connects to, within a reach
of 30 um. The stage stops with a plain message when no free spare of the
function lies within reach, or when the change needs more gates of a
function than the groups within reach hold. The mapped spare keeps its
name. Its inputs are cut from the tie net and joined to the change's nets.

Only the nets whose pins changed are routed again: the new nets, the nets
that lost or gained a pin, and the tie nets of the groups used. OpenROAD's
detailed router, run on a whole database, also moves the wires of
neighbouring nets and the clock trunks, and marking wires fixed does not
stop it. The stage therefore routes in a scratch session read from the
DEF, in which every other net is made special with its shapes (the
router's patches included) as special wiring, and splices the new wiring
of the changed nets into the patched DEF. In that session the router
checks its new wires against special wiring for shorts and plain spacing
only, so the spliced result is checked again by the router with every net
regular, around each changed net. A marker on a changed net sends the
changed nets round again with a keepout over the marker, up to three
rounds, after which the stage stops. The database is built from the
spliced DEF, so cells, their places, the fill and every other wire stay
exactly as they were, which the stage checks net by net against the start.

The flow's own ECO stage (``flow/eco.tcl``), which repairs the routed
design on extracted parasitics, routes the nets on new or resized cells,
and the nets whose M1 or M2 wires pass over them, the same way, instead of
clearing every wire and routing the whole design again. If router markers
remain after three rounds, it clears every wire and routes the whole
design as before. Cells that the repair moves or resizes leave the router
less room than fixed spares do, and in the stage's one trial (record
eco-2) the rounds did not converge and it fell back.

Dry run
~~~~~~~

The stage is tried once on a scratch copy of the candidate's finished
build with a change typical of a late fix. The changed RTL (a patch to
the released sources) and the change file are its test input under
``tests/cases/eco_dry``. The released RTL does not change, and the dry
run's layout is not released. Sign-off judges the dry run by its own
configuration (``signoff/ibdfe_eco_dry.toml``, with the same limits), with
the candidate's final database as the start of its frozen check (base
layers, placement, pins and outline kept, wires on the metal and via
layers free to change). It also runs equivalence of the changed netlist
with a synthesis of the changed RTL, routing, DRC, LVS and timing in both
modes at every corner. The dry run's RTL patch changes what a read of
``CONTROL`` returns, which the released testbench checks, so the bench,
gate simulation and the power workload are not run on it. A real fix
carries a testbench patch with its RTL patch.

A metal-only fix changes the wires and vias from M2 and V1 upwards, and
keeps the cells, their places and the fill. The GDS, netlist, SPEF and
Liberty views are rebuilt, and the LEF and the scan chain order stay as
they are.

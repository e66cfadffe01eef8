Reference model report
======================

The reference model computes, bit for bit, what the engine must put on the
symbol port for a given block, weight set and register setting. It follows
the arithmetic of the specification (Number formats and rounding, Transform,
Weighting, Slicer and noise predictor) on a 512-point image of each workspace
set, stage by stage, so that every intermediate array can be compared with
the RTL. A floating-point twin runs the same chain with the same scaling and
gain steps but without rounding or saturation, and we use it to price the
fixed-point formats.

=============================  ===============================================
file                           content
=============================  ===============================================
``model/ibdfe_model.py``       bit-exact model, floating-point twin, hex
                               files, ``dump`` and ``check`` commands
``model/channel.py``           multipath channel, symbols, weight and register
                               design
``model/gen_cases.py``         writes the vectors in ``tests/cases``
``model/replay_map.py``        cycle-by-cycle replay of the workspace accesses
``model/test_model.py``        self-checks of the model and the vectors
``model/report_figures.py``    the figures of this report
=============================  ===============================================

Channel and weights
-------------------

Every packet gets its own channel: 24 complex Gaussian taps with an
exponential power-delay profile (decay constant 6 symbols), normalized to
unit energy. The 24 taps lie well inside the 64-symbol guard, and we model
the received block as a circular convolution, since the next block's guard
acts as the cyclic prefix. Complex white noise is added at the stated SNR
(symbol energy over noise density). The front end is assumed to scale the
signal to 724 LSB rms per component, which is 9 dB below the 12-bit full
scale, and the samples are rounded and clipped to 12 bits.

The weights are a standard IBDFE choice with one feedforward and one
feedback weight per bin for the whole packet. F is the linear MMSE
equalizer ``H* / (|H|^2 + N0)``, normalized so that the mean of ``F H`` is
one, and B is ``F H - 1``. With correct decisions and a feedback scale of
one, ``F Y - B D`` then leaves the symbol plus filtered noise, with no
residual interference. F is scaled by ``1024 / g`` for the sample gain g,
which makes the slicer input 16384 times the symbol, the level of the
decision table.

The per-pass scale ``s_p`` is the reliability of the previous pass's
decisions (the correlation between decision and symbol). We predict it from
the SINR of the previous pass under a Gaussian error model: pass 1 has
SINR ``1 / (mean|B|^2 + N0 mean|F|^2)``, and each later pass replaces
``mean|B|^2`` by ``(1 - s^2) mean|B|^2``. This scale also minimizes the
residual interference of the next pass. The two predictor taps solve the
two-tap prediction equations for the error spectrum
``N0 |F|^2 + (1 - s_2^2) |B|^2`` and are rounded to Q2.14. Weights and
registers are computed from the true channel, so channel estimation error is
not included.

One detail matters for the fixed-point chain. At this sample level the
Q2.14 value of F equals the equalizer gain, so with the weighting gain step
of 8 the gain is limited to 2 per component. Bins in deep fades need more.
We clip F to the Q2.14 range, rescale it so that its mean gain stays one,
and take B from the clipped F, so that the feedback still cancels exactly
the interference that the clipped F leaves. At 16-QAM SNRs about 11% of the
F components are clipped.

Symbol error rate per pass
--------------------------

Each point is 40 channels of 4 blocks, 71,680 data symbols, at 3 passes. The
symbol error rate of pass p is taken from the decisions on ``u`` of that
pass at positions 64 to 511.

=======  ========  =======  =======  =======  =======  =======  =======
mod.     SNR (dB)  fixed 1  fixed 2  fixed 3  float 1  float 2  float 3
=======  ========  =======  =======  =======  =======  =======  =======
QPSK     6         0.1422   0.1322   0.1299   0.1422   0.1319   0.1300
QPSK     9         0.0608   0.0442   0.0423   0.0608   0.0443   0.0425
QPSK     12        0.0175   0.0068   0.0059   0.0174   0.0069   0.0058
16-QAM   18        0.1304   0.0680   0.0508   0.1304   0.0682   0.0507
16-QAM   21        0.0878   0.0172   0.0068   0.0879   0.0171   0.0069
16-QAM   24        0.0566   0.0035   0.0006   0.0567   0.0037   0.0006
=======  ========  =======  =======  =======  =======  =======  =======

Passes 2 and 3 lower the error rate at every point. The gain grows with SNR,
because the feedback only helps once most decisions are right: QPSK at
12 dB falls by a factor of 3, and 16-QAM at 24 dB by a factor of 90. Pass 3
adds little for QPSK and a factor of 1.3 to 6 for 16-QAM.

Cost of the fixed-point chain
-----------------------------

The fixed-point chain and its floating-point twin give the same error rates
within the statistical spread at every point above. To see the arithmetic on
its own, we also measure the difference between the two chains' slicer
outputs relative to the symbol power. In pass 1 this difference holds only
the arithmetic (16-bit transforms with their rounding, the x8 and x64 gain
steps and the 16-bit slicer input). In pass 3 it also holds the 8-bit stored
errors and any decision that differs between the chains.

=======  ========  =========  =========  ===========  ===========
mod.     SNR (dB)  EVM fixed  EVM float  fixed-float  fixed-float
                   pass 3     pass 3     pass 1       pass 3
=======  ========  =========  =========  ===========  ===========
QPSK     6         -3.8 dB    -3.7 dB    -34.5 dB     -29.3 dB
QPSK     9         -6.3 dB    -6.3 dB    -44.1 dB     -32.2 dB
QPSK     12        -9.0 dB    -9.0 dB    -48.5 dB     -38.9 dB
16-QAM   18        -13.7 dB   -13.7 dB   -48.5 dB     -36.8 dB
16-QAM   21        -16.8 dB   -16.8 dB   -48.6 dB     -39.7 dB
16-QAM   24        -19.9 dB   -19.9 dB   -48.6 dB     -43.4 dB
QPSK     40        -31.0 dB   -31.1 dB   -48.5 dB     -48.4 dB
16-QAM   40        -28.6 dB   -28.6 dB   -48.6 dB     -45.5 dB
=======  ========  =========  =========  ===========  ===========

The arithmetic floor is about -48.5 dB. It is set by the inverse transform,
whose output carries a unit symbol at only 256 LSB (the transforms scale by
1/512 each, and the x8 step restores only part of it before the inverse
transform). This is about 30 dB below the EVM of 16-QAM at its working
SNR, so the gain steps cost nothing measurable. At QPSK and 6 or 9 dB the
pass 1 difference is larger because the slicer input saturates at twice the
symbol level (0.5% of components at 6 dB), which changes no decision. The
EVM floor of -29 to -31 dB at 40 dB SNR is shared by the twin, so it comes
from the inputs (the 12-bit samples clipped at 9 dB back-off, and the noise
that F raises in faded bins), not from the chain.

Components at their limits, as a share of all components of the block (for
16-QAM the largest share over the three points):

=======  ========  ==========  ===========  ===========  ============
mod.     SNR (dB)  Z pass 1    z' pass 1    z' pass 3    e pass 2
=======  ========  ==========  ===========  ===========  ============
QPSK     6         0           0.47%        0.27%        25%
QPSK     9         0           0.07%        0.02%        15%
QPSK     12        0           0.004%       0.001%       5%
16-QAM   18 to 24  0           0.001%       0            0.03%
=======  ========  ==========  ===========  ===========  ============

The 8-bit error covers plus or minus 8192, half the unit symbol level, which
is less than the QPSK decision half-width of 11585, so a quarter of the QPSK
errors saturate at 6 dB. This only reaches the noise predictor, whose taps
are small for this channel (the median tap is 700 to 2,300 LSB, 0.04 to
0.14), and switching the taps off changes the pass 3 error rate by less
than 0.002 at every point (for example 0.0423 with taps and 0.0435 without
at QPSK 9 dB).

The weight range has a larger effect than any of the internal formats. We
ran the twin once more with unclipped, unrounded weights and unquantized
samples. After 3 passes the engine's chain is as good or better, but a
single pass at 16-QAM is clearly worse:

=======  ========  ==============  ==============  ==============  ==============
mod.     SNR (dB)  engine pass 1   unclipped p. 1  engine pass 3   unclipped p. 3
=======  ========  ==============  ==============  ==============  ==============
QPSK     12        0.0175          0.0171          0.0059          0.0063
16-QAM   18        0.1304          0.0934          0.0508          0.0707
16-QAM   21        0.0878          0.0299          0.0068          0.0138
16-QAM   24        0.0566          0.0037          0.0006          0.0013
=======  ========  ==============  ==============  ==============  ==============

One-pass 16-QAM therefore needs either a wider feedforward range (a larger
weighting gain step, or more integer bits in the weights) or a higher sample
level from the front end. Raising the sample level to 6 dB below full scale
(``--sample-rms 1024``) clips about 4.5% of the sample components and is
worse at every point. The pass 3 error rate rises from 0.0059 to 0.0102 for
QPSK at 12 dB and from 0.0068 to 0.0868 for 16-QAM at 21 dB.

Workspace access replay
-----------------------

``model/replay_map.py`` replays the workspace requests of two back-to-back
blocks cycle by cycle at ``LANES`` = 1 and 2 and 1 to 3 passes: the sample
load (two words a cycle), every transform stage with its two-cycle read pairs
and paired writes, the weighting reads at ``p(k)`` and Z writes as natural
pairs, the slicer reads at ``p(n)`` and its d writes, and the next block's
sample load in the first 128 cycles of the last slice. A read reaches its
macro in the cycle it is asked for and a write one cycle later. The
latencies are the largest that the schedule allows: the last word of a
butterfly pair reaches the macro 9 cycles after the pair's second read, and a
weighting or slicer word 12 cycles after its last read. The next phase reads
in the cycle after the previous one's last write.

The replay fails on two requests to one macro in a cycle, on a word written
with only one of its points new, on a read that comes before the write it
depends on or after a later phase has overwritten the word, and on a
turnaround over 9 cycles or a lane latency over 12. It passes in all six
configurations:

=========  ======  =============  ======================================
``LANES``  passes  block period   phases
=========  ======  =============  ======================================
1          3       7,190 cycles   6 x 685 + 3 x 524 + 2 x 524 + 460
1          1       2,354 cycles   2 x 685 + 524 + 460
2          3       5,686 cycles   6 x 685 + 3 x 268 + 2 x 268 + 236
2          1       1,874 cycles   2 x 685 + 268 + 236
=========  ======  =============  ======================================

With the bank map ``w[0] ^ w[6]`` of the first plan (``--bank-map 'w0^w6'``)
the replay fails, as it should, in every stage 2 and stage 3, and in no
other phase:

.. code-block:: text

   LANES = 1, 3 passes, bank map w0^w6: block period 7190 cycles, 21376 reads, 18432 writes
     FAIL two requests to one macro in a cycle: 6144
       cycle 266: u_ws2 gets 2 requests: read word 0 (block 0 received FFT stage 2), read word 16 (block 0 received FFT stage 2)
       cycle 267: u_ws2 gets 2 requests: read word 32 (block 0 received FFT stage 2), read word 48 (block 0 received FFT stage 2)
       cycle 268: u_ws3 gets 2 requests: read word 1 (block 0 received FFT stage 2), read word 17 (block 0 received FFT stage 2)
       ... 6138 more
   FAIL

The other faults can be injected as well. With ``--fault
last-slice-writes`` the last slice writes d to set A while the next block
loads there. At ``LANES`` = 1 this gives 58 macro conflicts and 221 sample
words that a decision write lands on after the sample. With ``--fault
unpaired-writes`` the weighting and the slicer write every point on its own,
which gives 5,120 partial-word writes (and at ``LANES`` = 2 also two writes
to one macro). ``--transform-latency 10`` or ``--lane-latency 13`` fails the
limits.

Self-checks
-----------

``model/test_model.py`` holds 17 checks. The forward and inverse transforms
agree with numpy's FFT (scaled by 1/512) within 2 LSB on 20 random inputs
each. A tone at every bin k lands at position ``p(k)`` in both directions,
``p`` is a permutation, and bins k and k + 1 lie in different banks. Because
both directions scale by 1/512, a forward transform followed by the inverse
returns ``x / 512``, so the round-trip check goes through the weighting
(F = 1, gain 8) and compares z with ``x / 64``. It agrees within 3 LSB of z.
The twiddles are checked at their saturating exponents, against a quarter-wave
table built by symmetry, and against ``twiddle.hex``. The other checks cover
the decision table and its thresholds, the predictor's use of the previous
pass's errors modulo 512, and every committed vector file recomputed from the
model. The checks fail as they should when the model is corrupted with
``--inject``: truncating instead of rounding fails 8 checks, bit reversal
instead of digit reversal 7, conjugated twiddles 10, and guard symbols
decided as data 4.

Points of the specification settled by the model
-------------------------------------------------

The specification was implemented as written. These points needed a reading
and should be stated in it:

#. The noise predictor uses the previous pass's errors for every n, also
   where the current pass has already rewritten that ``u_err`` word. The
   slicer writes word m once it has the errors of symbols 4m to 4m + 3, and
   symbols 4m + 4 and 4m + 5 then need the previous pass's errors of 4m + 2
   and 4m + 3 from that word. The slicer must read each word before it
   overwrites it, or hold the old errors.
#. The twiddle exponents that occur are 0 to 381, so ``e = 384`` and
   ``e = 256`` never occur, and ``sat_14`` matters only at ``e = 128`` in the
   inverse transform (d = 8192 becomes 8191). In the forward transform
   ``d(128) = -8192`` is exact. A quarter-wave table must hold the
   unsaturated 8192 at its first entry and saturate after the sign, otherwise
   the forward ``d(128)`` becomes -8191.
#. The turnaround is read as the number of cycles without reads between two
   stages, so the next stage's first read comes 10 cycles after the last
   read. This matches the 5 x (128 + 9) cycles of the Schedule section.
#. The Schedule section adds 24 cycles to the block time. The replay, with
   the largest latencies allowed, needs no extra cycles and gives 7,190.
#. ``Bs = sat_16(rnd(s_p B, 14))`` cannot saturate, since ``s_p`` is at most
   16384.

What was not run
----------------

No vector has been compared with an RTL simulation for this report. The
channel model has no estimation error, timing or
frequency offset, phase noise or front-end nonlinearity, and the weights,
scales and taps come from the true channel. pi/2-BPSK data was not measured
for error rate (it appears only in the vectors). Each Monte-Carlo point has
71,680 symbols, so error rates below about 1e-4 are not resolved. The replay
covers only the four workspace macros, not ``u_rx``, ``u_wt`` or ``u_err``,
and only the latencies at the limits, not a real pipeline's.

Reproducing the figures
-----------------------

Every figure and table above comes from these commands (about 2 minutes in
all):

.. code-block:: text

   python3 model/report_figures.py
   python3 model/report_figures.py --sample-rms 1024
   python3 model/replay_map.py
   python3 model/replay_map.py --bank-map 'w0^w6' --lanes 1 --passes 3
   python3 model/replay_map.py --fault last-slice-writes --lanes 1 --passes 3
   python3 model/replay_map.py --fault unpaired-writes --passes 3
   python3 model/test_model.py
   python3 model/test_model.py --inject rounding
   python3 model/gen_cases.py

Verification
============

The top-level testbench, ``ibdfe_tb``, stands in for everything around one
engine: the front end on the sample port, the channel estimator on the
weight port, the demapper on the symbol port and a register master on APB.
It is based on the interface specification and the specification alone, so
where the design and the documents part, the bench follows the documents.
Every symbol beat is compared with the reference model's vectors, bit for
bit, and a monitor holds every port to the interface's rules in every run.

Testbench
---------

The bench is plain SystemVerilog for Verilator (``--binary --timing``). It
instantiates the engine once as ``dut``, with no parameter override. The
bench and its monitor read nothing inside the engine, and sign-off's design
check holds them to that. The white-box checks are kept in a file of their
own, which ``run_bench.sh`` binds into the RTL modules. Sign-off never
compiles that file, because it is not among the bench files in
``design.json``, so the sign-off bench, coverage, mutant and gate-level runs
are made without it. The checks are described under White-box checks, in
the Mutants section.

=================================  ===========================================
file                               content
=================================  ===========================================
``tests/tb/ibdfe_tb.sv``           clocks and resets, the three stream
                                   sources and sinks, the APB master, the
                                   register mirror and the twelve tests
``tests/tb/ibdfe_tb_monitor.sv``   port protocol and admission checks
``tests/tb/ibdfe_tb_whitebox.sv``  checks of internal rules (clock gate
                                   windows, held multiplier operands,
                                   transform state, error reads, reset
                                   release), bound into the RTL modules
``tests/tb/runs.txt``              the runs, one plusargs line each
``tests/tb/run_bench.sh``          builds the bench with the white-box
                                   checks under ``build/bench`` and runs
                                   every line of ``runs.txt``
=================================  ===========================================

The sample source sends whole blocks of 128 beats, the weight source whole
loads of 512 bins, each optionally with random gaps after the first beat.
Both hold valid and data until the transfer and drive random data while
valid is low. The symbol sink drives ``symbols_ready`` high, at random, or
low for a set time. When a block's first sample is taken, the sink queues
the block's expected symbols, since blocks leave in the order of their first
sample. A block is checked against ``symbols.hex`` of its case, and the bench
also checks that the weight set loaded at its first sample is the one its
vectors were made with.

Each run takes ``+test=NAME``, an optional ``+seed=N`` for ``$urandom``
(default 1) and an optional ``+apb_ns=P`` for the ``apb_clk`` period
(default 10 ns). The ``core_clk`` period comes from ``+period_ns``, which
sign-off appends to every run. A run ends with ``BENCH PASS`` or
``BENCH FAIL``, after a line that gives its length in core cycles.

Vectors
-------

The reference model writes one folder per case under ``tests/cases``:
``samples.hex`` (128 beats a block), ``weights.hex`` (512 bins a set),
``blocks.hex`` (eight words a block: pass count, modulation, the two
feedback scales, taps, weight set and two spare words) and ``symbols.hex``
(224 beats a block). The ``race`` case adds ``blocks_alt.hex`` and
``symbols_alt.hex``, which hold a second configuration of its block 1 (two
passes instead of three) and the symbols it gives.

==============  ======  ====================================================
case            blocks  content
==============  ======  ====================================================
``workload``    4       QPSK, three passes, one weight set
``onepass``     3       QPSK, one pass
``mixed``       6       every modulation, one to three passes, two weight
                        sets (blocks 0 to 2 use set 0, blocks 3 to 5 set 1)
``impulse``     2       block 0 has impulses at samples 1 and 129
``extreme``     2       16-QAM, three passes, saturation in every stage
``race``        2       block 1 with two configurations
``ties``        2       feedback scales and taps that put the rounding of
                        ``Bs`` and ``q`` on exact halves
==============  ======  ====================================================

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 56 8 18

   * - run
     - what it does
     - review
     - interface rules
   * - ``test=workload``
     - Four three-pass blocks back to back, with the next block offered from
       the first cycle it can be taken. ``samples_ready`` must stay high
       through every 128-beat load.
     - R1, R4
     - Blocks, weights and symbols; Admission
   * - ``test=rotation``
     - The same blocks, one every 8,650 cycles.
     -
     - Blocks, weights and symbols
   * - ``test=onepass``
     - One-pass blocks, one every 8,650 cycles.
     -
     - Blocks, weights and symbols
   * - ``test=idle``
     - Weights loaded, then 20,000 cycles with no block. ``weights_ready``
       must stay high, and ``samples_ready`` and ``symbols_valid`` low.
     -
     - Admission
   * - ``test=mixed``
     - The ``mixed`` case with all five registers written before each block,
       gaps on both input ports and random ``symbols_ready`` stalls. The
       second weight set is offered with gaps while the next block waits.
     - R2, S1
     - Admission; Registers
   * - ``test=apb``
     - Reset values, writes and reads of every register, refused writes (out
       of range, read only, unmapped) that change nothing, STATUS in a weight
       load and through two blocks, BLOCK_COUNT while blocks leave, and
       CONTROL. ``apb_clk`` runs at 13.3 ns.
     - R5
     - Registers
   * - ``test=admission``
     - Samples 300 cycles ahead of the first weights, samples and weights in
       the same idle cycle, samples alone for exactly one cycle before
       weights, weights offered in the last pass of a back-to-back pair,
       samples ahead of weights again after a core reset, and last a block
       that waits through a reload of set 0 while the next set is offered
       one cycle after the reload's 512th bin. That block must be taken
       first and use set 0.
     - R2
     - Admission
   * - ``test=config``
     - Register scrambling in every phase of a block, the next block's
       configuration written as its first sample is taken, and eight blocks
       whose pass count write is swept across the sample that starts their
       received FFT.
     - R5
     - Configuration timing
   * - ``test=core_reset``
     - Minimum-length core resets in a weight load, in a block load, in a
       received FFT (300 cycles after the block's last sample, with the
       butterfly pipeline full), in a block's processing during an APB
       access, and with the symbol FIFO full. Then a longer reset with a
       write inside it, and a reset swept in 4-cycle steps over an APB
       write, after which the register must hold its reset value. Then
       recovery.
     - R3, S3
     - Resets
   * - ``test=apb_reset``
     - ``apb_rst_n`` at its minimum length, swept in core-cycle steps over
       six ``apb_clk`` cycles from the start of an access, while one-pass
       blocks run. ``apb_clk`` runs at 7.7 ns.
     -
     - Resets
   * - ``test=both_resets``
     - Both resets together at random points of the traffic, four times, then
       recovery.
     -
     - Resets
   * - ``test=extreme``
     - The ``extreme`` and ``impulse`` cases with gaps and stalls on every
       port, then the ``ties`` case with ``symbols_ready`` low in 75% of the
       cycles. The sink then takes under one symbol a cycle, so the symbol
       FIFO fills and the last slice stalls while the noise predictor runs.
     - R1
     - Blocks, weights and symbols

Every run but ``test=idle`` checks every symbol beat of every block that
leaves the engine. Blocks dropped by a core reset are not expected, and the
demapper's partial block is discarded.

Checks in every run
-------------------

The monitor samples the ports at each rising edge of ``core_clk`` from the
end of the first core reset on.

* ``samples_ready`` and ``weights_ready`` are never high together.
* ``samples_ready`` is low until a complete weight load after
  ``core_rst_n``, and low from the first to the 512th bin of every load.
* ``weights_ready`` is low while any block is partly loaded, loaded or in
  flight, that is from its first sample until its last symbol beat has been
  taken.
* ``samples_ready`` is low while a complete next block waits in set A.
* No block's first sample is taken while a block is in the engine and
  ``weights_valid`` was high in the cycle before.
* ``symbols_valid``, ``symbols_last`` and ``symbols_data`` are held until
  the transfer, ``symbols_valid`` is low with no block in the engine, and
  ``symbols_last`` is high on beat 223 and on no other.
* ``samples_ready``, ``weights_ready`` and ``symbols_valid`` are low at
  every edge while ``core_rst_n`` is low, and ``weights_ready`` is high
  within four cycles after ``core_rst_n`` rises.
* ``apb_pready`` is low in ``apb_rst_n`` (from its fourth edge on) and rises
  no earlier than the third cycle of the access phase, except near a core
  reset. No stream output is unknown after reset.

The watchdog ends a run that passes its cycle budget, that moves no beat
for 20,000 cycles with work outstanding, or that has a block in the engine
and no ``symbols_last`` for 30,000 cycles. The engine's own assertions (one
request per macro, idle multiplier operands) also fail a run, and so do the
white-box checks in the builds of ``run_bench.sh``.

Figures
-------

=====================  ==================  ===================================
figure                 run                 meaning
=====================  ==================  ===================================
``block_cycles``       ``test=workload``   largest gap in cycles between
                                           successive ``symbols_last`` beats
``latency_cycles``     ``test=rotation``   largest gap in cycles from a
                                           block's last sample beat to its
                                           last symbol beat
``window_from_ns``,    ``test=workload``,  the window of steady activity for
``window_to_ns``       ``test=onepass``,   power: the first to the last
                       ``test=idle``       ``symbols_last`` in the workload,
                                           three 8,650-cycle slots in the
                                           one-pass run, 20,000 idle cycles
=====================  ==================  ===================================

Timing assumptions of the bench
-------------------------------

The ports do not show when a received FFT starts, so the bench takes it to
have started 64 cycles after both the block's last sample and the previous
block's last symbol. A configuration write for the next block is issued
only after that point and before the next block is offered, so its outcome
is certain. In ``test=config``, the block's last sample is held back and
released at a swept offset from the start of a ``PASSES`` write. A write
that completed before the last sample must apply to the block, one that
began more than 64 cycles after it must not, and for every other offset
either configuration is accepted, as the interface allows.

The interface gives the outcome of an APB access in the first cycle after
``apb_rst_n`` (it completes normally) but not after ``core_rst_n``. The bench
accepts either outcome there, as long as it is consistent: a refused write
leaves the register at its reset value, and a completed one changes it.

Running
-------

``tests/tb/run_bench.sh`` builds the bench with Verilator (two jobs) from
the RTL listed in ``design.json``, the macro models, the clock gate model,
the monitor, the bench and the white-box checks. It runs every line of
``runs.txt`` with the period of the first clock in ``design.json``, prints
one line per run (result, seconds, cycles, figures) and exits non-zero if a
run fails. The build and logs are kept in ``build/bench``, or under
``$BUILD_DIR`` when it is set. ``RTL_ROOT`` builds from a copy of the RTL
instead, and ``BENCH_PLUSARGS`` adds plusargs to every run.

Run as ``BUILD_DIR=<empty folder> bash tests/tb/run_bench.sh`` on the RTL
of f75bb8a, all twelve runs passed. The build took 43 s and the runs
1.26 s together, 46 s in all. The times vary with the load on the machine.

Sign-off builds its own bench from the files in ``design.json``, without
the white-box checks. In
``signoff run signoff/ibdfe.toml --only design,bench,coverage -j 3`` the
design check found no place where the bench reaches inside the design, and
the twelve runs passed, 58 s for the bench with its build.

What the bench does not cover
-----------------------------

* ``scan_en`` is held at 0, and ``scan_out`` is not checked. The scan shift
  simulation covers the chains.
* Outputs are checked only where the interface defines them: symbol data
  while valid, read data and ``apb_pslverr`` with ``apb_pready``.
* Verilator has two states, so the bench's unknown-value checks only act in
  a gate-level simulation. The four-state run below covers the reset from an
  unknown start, with idle inputs only.
* ``LANES = 2`` is not built, since the bench does not override parameters.
  The schedule's figures at ``LANES = 2`` come from a scratch copy of the
  bench with the parameter set in its instance.
* The APB task drives the bus with non-blocking assignments inside a task
  called from an ``initial`` block, which Verilator runs as blocking ones
  (its INITIALDLY warning). Which of the drive and the design's sampling
  comes first at that edge is then left to the simulator's scheduling. In
  every run so far the design sampled the bus as intended (four wait states
  at the rated clocks), but the bench does not guarantee it.

Four-state reset simulation
---------------------------

``tests/xprop/run_xprop.sh`` builds ``tests/xprop/ibdfe_xprop_tb.v`` with
Icarus Verilog (``iverilog -g2012``) from the RTL in ``design.json``, the
macro models and a clock gate model, and exits non-zero if anything is
missing or a check fails. Every flop starts at X. Both resets are held low
from the start for their minimum lengths and released together:
``core_rst_n`` for 43 ``core_clk`` cycles (4 ``apb_clk`` cycles at 941 ps)
and ``apb_rst_n`` for 4 ``apb_clk`` cycles. The engine then idles for 400
cycles, and one read of ``PASSES`` must return 3 without ``apb_pslverr``.

``samples_ready``, ``weights_ready``, ``symbols_valid``, ``symbols_last``
and ``scan_out`` are checked at every ``core_clk`` edge from the 16th edge of
the core reset on, and ``apb_pready`` and ``apb_pslverr`` at every
``apb_clk`` edge from the 4th edge of the APB reset on. We start inside the
reset because the minimum lengths are derived to cover the synchronizers,
the forced gate enables and the deepest reset pipeline.

The run is made twice, with different clock gate models. Icarus takes a
rise from 0 to X as a clock edge, so with the kit model a flop behind a gate
whose enable is unknown is still reset, and a gate that the reset does not
force open goes unnoticed. The second model,
``tests/xprop/icg_closed_on_x.v``, keeps such a gate closed.

============================================  ==========  ==================
RTL                                           kit model   closed on X
============================================  ==========  ==================
as committed                                  pass        pass
``rst`` removed from ``enable_sout``          pass        fail
reset of ``out_last`` in ``stream_out``        fail        fail
removed
============================================  ==========  ==================

Both faulty copies were made under ``/tmp`` and run with the copy's root as
the script's argument. With the missing reset, ``symbols_last`` stays X from
the first checked edge on.

The lanes' idle-operand assertions (``weight_lane`` and ``slicer_lane``)
compare the operand registers with their copies from the cycle before. The
operands have no reset, so at the first gated edge after the reset both
sides are X and the assertions report five messages, although nothing has
changed. The script lists them and leaves them to the RTL. They do not
occur in the two-state bench or at gate level, where the assertions are
absent.

Coverage
--------

Line and branch coverage of the RTL over all twelve runs, from
``signoff run signoff/ibdfe.toml --only design,bench,coverage -j 3`` on the
RTL of f75bb8a. Sign-off measures it on its own bench, so the white-box
checks play no part in it. Constant functions and code that constants
switch off (9 points) are not counted.

========  =================  =======  ========
measure   covered            percent  bar
========  =================  =======  ========
lines     1114 of 1118       99.6     90
branches  601 of 607         99.0     90
========  =================  =======  ========

Coverage has not dropped. The previous measurement, on an earlier revision
of the RTL, gave 1080 of 1084 lines and 595 of 601 branches. The totals grew
with the RTL, and the same four lines and six branches are left, so no
branch is newly uncovered. The four lines are the two ``default`` items
below (``sequencer`` lines 141 to 143, ``twiddle_rom`` line 139).

No exclusions are used. Five of the six branches left cannot be reached by
a legal input:

* ``fft_butterfly``, the negative limit in ``saturate17``. After the
  butterfly sums and ``rnd(x, 1)`` or ``rnd(x, 2)``, the most negative result
  is exactly -32768, so only the positive limit is ever taken.
* ``weight_lane``, the limits of ``Bs`` (I and Q). A feedback scale is at
  most 16384 (1.0), so ``|Bs|`` never exceeds ``|B|``. The registers refuse
  larger scales.
* ``sequencer``, the ``default`` of the phase decode, and ``twiddle_rom``,
  the ``default`` for an index above 128. Neither value is ever produced.

The sixth, the limit of the Q part of a twiddle product in ``fft_butterfly``,
can be reached (full-scale points near 45 degrees), but no top-level block
drives it. We left it, as both bars are met.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic,
with bars of 26 and 14 caught. The mutant runs build the bench around
Yosys's flattened reading of the RTL, without its assertions, and start every
flop at all ones. The counts below come from
``signoff run signoff/ibdfe.toml --only bench,mutants``, once as it stands
and once with ``--seed 2``, on the bench with the white-box checks below.
The earlier columns are the runs of the same draws before them.

=======  ===========  ===========  ===============  ===============
seed     all,         all,         control,         control,
         earlier      now          earlier          now
=======  ===========  ===========  ===============  ===============
1        30 of 30     30 of 30     16 of 20         16 of 20
2        28 of 30     28 of 30     18 of 20         18 of 20
=======  ===========  ===========  ===============  ===============

No count moved. The survivors of seed 1 are the same four as before. In
seed 2, ``u_cg_fft`` with its test enable inverted is no longer drawn: mutant
15 is now ``scan_en`` stuck at 1 on the pin of ``u_cg_reg``, which the prover
showed to be equivalent, and its replacement (31, in ``weight_lane``) survives.
The new checks below did not add a catch, for the reason given next.

Two survivors of an earlier draw of seed 2 were real gaps in the bench, and
the ``ties`` blocks under heavy back-pressure now catch both:

* ``weight_lane``, bit 0 of a half product of ``s * B`` stuck at 1. This
  changes ``Bs`` only where ``s * B`` is a negative exact half, and no block
  had a feedback scale of 8192 together with odd negative weights. Block 0
  of ``ties`` now differs in 57 of 224 beats.
* ``slicer``, bit 12 of the newer error word inverted. The register then
  toggles while it holds, and the fault only reaches ``q`` when the slicer
  stalls between two uses of the word, which needs a full symbol FIFO in a
  pass with the predictor. The earlier stall rates (30 to 40%) never filled
  the FIFO.

White-box checks
~~~~~~~~~~~~~~~~

The remaining survivors change nothing at the ports, but several break a
rule that the specification states for the inside of the design, such as
idle multiplier operands holding their value and each clock gate closing
outside its unit's phase. The sign-off bench cannot check those rules. Its
design check refuses ``dut.`` references and ``bind`` in the bench's files,
and the mutant and gate-level builds have no RTL hierarchy to reach, since
Yosys flattens the design and renames its registers.

We therefore keep these checks in ``tests/tb/ibdfe_tb_whitebox.sv``, which
``tests/tb/run_bench.sh`` compiles after the bench and binds into the RTL
modules by name. The file is not among the bench files in ``design.json``,
so sign-off never compiles it, and the gate-level runs are unaffected. As a
test, it was also elaborated with Verilator together with the flattened
synthesis netlist of an earlier gate-level run (the sign-off command line,
with the file added). It built without errors and left no bound instance,
because the netlist instantiates none of the RTL modules that the binds
name. Every check fails the run through ``$error``.

==========================  =================  ================================
check                       bound into         fails when
==========================  =================  ================================
gate window                 ``fft_engine``,    the unit's gated clock pulses
(``u_cg_fft``,              ``weighting``,     outside the window from the edge
``u_cg_wlane``,             ``slicer``         that takes its start pulse to
``u_cg_wfb``,                                  the edge after the one that
``u_cg_slane``,                                takes its done pulse, reset
``u_cg_pred``)                                 edges aside; ``u_cg_wfb`` and
                                               ``u_cg_pred`` only in passes 2
                                               and 3
held operands               ``weight_lane``    F and Y change on an edge
                            (three groups),    without ``in_valid``, s and B
                            ``twiddle_gen``    without ``in_valid`` of a later
                                               pass, the Bs and D copies
                                               without their stage flag, or a
                                               twiddle lookup register without
                                               ``load_lookup``
transform state             ``fft_engine``     ``radix2`` differs from
                                               ``stage == 5``, or one edge of
                                               reset leaves a pair token, a
                                               read or write enable, the stage
                                               or ``done`` set
error reads                 ``slicer``         a slice of pass 2 or 3 makes
                                               other than 129 ``u_err`` reads
                                               (the word of ``e[n0-2]``, then
                                               words 0 to 127), or a last slice
                                               other than 113 (word 15, then
                                               16 to 127)
reset release               ``reset_sync``     the synchronized reset ends
                                               before or after the second
                                               edge that samples its input high
==========================  =================  ================================

``test=core_reset`` now also resets the engine 300 cycles into a received
FFT, with its butterfly pipeline full, which the transform state check needs
to see a pair token survive the reset.

Each check was seen to fail. A scratch copy of the RTL
carried one change made by hand, and
``run_bench.sh`` was pointed at it with ``RTL_ROOT``. The copies of
``weight_lane`` had the lane's own assertions removed, as in the mutant
runs, so that only the white-box check could report. The clean RTL passes
all twelve runs, also from the all-ones start with the RTL's assertions
removed (``BENCH_PLUSARGS=+verilator+rand+reset+1``), since those
assertions fire before the first reset from that start.

=====================================  ==========  ================================
change                                 runs that   first message
                                       fail
=====================================  ==========  ================================
``weight_lane``, F and Y loaded        11 of 12    F and Y changed on an edge
without ``in_valid``                               without valid data
``u_cg_fft`` test enable inverted      12 of 12    ``u_cg_fft``: gated clock
                                                   pulses while its unit is idle
``radix2`` left at 1 after stage 5     11 of 12    radix2 1 in stage 0
``err_left`` bit 2 stuck at 1          7 of 12     130 ``u_err`` reads in a
                                                   slice, expected 129
``sin_first`` of twiddle 1 loaded on   12 of 12,   twiddle lookup changed on an
``~load_lookup``                       also from   edge without valid data
                                       all ones
``pair_token`` never reset             1 of 12     pipeline not cleared by the
                                                   reset (``pair_token
                                                   0101010``)
``u_apb_rst`` first stage never        12 of 12    rst 0 after 1 edge with rst_n
reset                                              high
``feedback_on`` term inverted          7 of 12     ``u_cg_wfb``: gated clock
                                                   pulses while its unit is idle
test enables of ``u_cg_wlane``,        12 of 12    each of the three gates
``u_cg_slane`` and ``u_cg_pred``
inverted
``weight_lane``, s, B and the Bs and   12 of 12    s and B, then Bs and D
D copies loaded on every edge
=====================================  ==========  ================================

``test=idle`` runs no block, so the F and Y, ``radix2`` and ``err_left``
changes pass it, and the runs with one-pass blocks only make no error reads.
Only ``test=core_reset`` resets the engine inside a transform.

Survivors
~~~~~~~~~

The survivors of the two draws above change nothing at the ports under legal
inputs. For the eight of the earlier draws, each was run against an
unmutated copy in lockstep through all twelve runs, from the all-ones start
that the mutant runs use, and every output agreed in every cycle. That was
not repeated for these runs, and mutant 31 has had no lockstep run.

=========================================  ==================================  ==========================
survivor                                   why the ports cannot show it        white-box check
=========================================  ==================================  ==========================
``fft_engine``, ``radix2`` left at 1       ``radix2`` only steers the          transform state
after stage 5 (seed 1)                     butterfly inputs, which load on
                                           read data, and the next start
                                           clears it first
``slicer``, ``err_left`` bit 2 stuck       the count never reaches zero, so    error reads
at 1 (seed 1)                              one extra ``u_err`` read follows
                                           the last symbol of a pass; its
                                           word is replaced by the next
                                           pass's two prefill reads
``weight_lane``, operand registers         operands of invalid cycles are      held operands
loaded without ``in_valid`` (seed 1)       dropped with their valid flag,
                                           so this costs power only
``twiddle_gen``, ``sin_first`` of          that multiplier never sees an       held operands (lookup)
twiddle 1 loaded on the wrong cycles       exponent of 128 or 384, so the
(seed 1)                                   flag is 0 except from a power-up
                                           state with a zero sine index;
                                           from an all-zero start ten runs
                                           fail, from all ones none can
``fft_engine``, ``pair_token`` never       the tokens shift out within seven   transform state
reset (seed 2)                             transform clock edges, well inside
                                           a 16-cycle reset
``u_apb_rst`` first stage never reset      the APB side leaves reset one       reset release
(seed 2)                                   cycle earlier, which a master
                                           that holds ``apb_psel`` low in
                                           reset cannot see
``feedback_on`` term inverted (seed 2)     the feedback gate opens one cycle   gate window
                                           later and also runs outside the
                                           weighting phase of passes 2 and
                                           3; no feedback operand is loaded
                                           in that first cycle
``weight_lane``, bit 32 of ``sum_q``       ``v = A - C + 1023`` lies between   none
stuck at 1 in the ``z_under_q`` test       ``-2^32 + 2^16 + 1023`` and
(seed 2, mutant 31)                        ``2^32 - 2^16 + 1023``, as each
                                           product part is a sum of two
                                           16 x 16 products, so bit 32 is
                                           always set when bit 33 is; the
                                           change is equivalent, but the
                                           prover did not finish it
=========================================  ==================================  ==========================

``u_cg_fft`` with its test enable inverted, a survivor of the earlier seed 2
draw, is caught by the gate window check and is no longer drawn.


Gate-level power and operand activity
-------------------------------------

``scripts/checks/power_ratios.sh`` and ``scripts/checks/operand_toggles.sh``
run ``test=idle``, ``test=onepass`` and ``test=workload`` on the final
netlist in Verilator, with cell models made from the TT Liberty files, the
clock gate model and the SRAM models. Each test runs once to pass and to
report its window, and once more to write a VCD of that window alone. The
windows are 20,000 idle cycles after reset, configuration and the weight
load, three whole 8,650-cycle one-pass slots (a block and its gap each), and
full load from the first to the last ``symbols_last``.

OpenROAD's ``report_power`` at TT reads each VCD with the final SPEF.
Standard-cell power is the total without the seven SRAMs, and idle and
one-pass power must stay under 15% and 50% of full load.
``scripts/checks/power_target.sh`` (``make power-target``) then reads the
same logs and fails if full load is over release 1.2's 19.29 mW, or idle or
one-pass power over release 1.1's 1.663 and 6.822 mW. It was seen to fail
on a full-load log edited to 19.30 mW and on a log older than the netlist.
The operand check takes the idle condition of every multiplier group from the RTL's
assertions (the group's clock gate closed, or none of its load flags set)
and fails on any change of an operand register on an idle ``core_clk`` edge
in ``test=idle`` and ``test=onepass``.

==============================  ==================  ==========================
figure (signoff-6, TT)          measured            limit
==============================  ==================  ==========================
full load, standard cells       18.839 mW           19.29 mW
idle, standard cells            1.336 mW (7.1%)     15% of full load, 1.663 mW
one-pass, standard cells        6.001 mW (31.9%)    50% of full load, 6.822 mW
operand bits watched            821
operand changes while idle      0                   0
==============================  ==================  ==========================

The activity comes from a zero-delay simulation, so glitch power is left
out, and the SRAMs' share rests on their typical-only views.

Power figures
~~~~~~~~~~~~~

``scripts/checks/power_figures.sh`` (``make power-figures``, part of
``make signoff``) reads the same three VCDs with the final netlist and SPEF
at TT, SS and FF, one OpenROAD session a test and corner. The figures below
are in mW from run signoff-6. The SRAM column, and every total, is an
estimate, because the SRAMs have typical-only views that serve every corner.

=========  ======  =======  =======  ==============  ========  =========  =======
test       corner    total    SRAMs  standard cells  internal  switching  leakage
=========  ======  =======  =======  ==============  ========  =========  =======
idle       TT        2.238    0.902           1.336     0.832      0.317    0.187
idle       SS        3.479    0.902           2.576     0.762      0.249    1.565
idle       FF        2.553    0.902           1.650     1.142      0.400    0.108
one-pass   TT       11.505    5.504           6.001     3.549      2.291    0.161
one-pass   SS       11.728    5.504           6.224     3.104      1.776    1.345
one-pass   FF       13.359    5.504           7.855     4.796      2.966    0.093
full load  TT       36.106   17.267          18.839    10.948      7.751    0.140
full load  SS       33.917   17.267          16.650     9.490      5.993    1.166
full load  FF       42.166   17.267          24.899    14.746     10.071    0.081
=========  ======  =======  =======  ==============  ========  =========  =======

The corners are those of the standard-cell Liberty files: TT at 0.7 V and
25 C, SS at 0.63 V and 100 C, FF at 0.77 V and 0 C. Leakage at SS is about
eight times that at TT, so the idle block draws most at SS. In run signoff-6,
sign-off's power check reports 60.09 mW for ``test=workload`` at TT, of
which 41.69 mW in the SRAMs. It adds the fixed SRAM figures of the sign-off
limits (2.5 to 6.0 mW a macro) to what the SRAM views give, which the
figures above do not. Both SRAM figures are estimates.

Without the SRAMs, sign-off's report comes to 18.397 mW and the table above
to 18.839 mW at TT, both in run signoff-6. Runs signoff-3 (20.429 and
20.902 mW) and signoff-4 (20.496 and 20.968 mW) showed 0.47 mW between the
two, which we traced to the averaging window on signoff-3. The 0.44 mW of
signoff-6 was traced once more, by group, on the build of signoff-7 (whose
figures equal signoff-6's), and has the same cause: the window takes
0.460 mW off and sign-off's SRAM views add 0.021 mW (integration notes,
Power). The
table averages full load from the first to the last ``symbols_last`` (7,441.9
to 27,781.6 ns, the same in signoff-3 and signoff-6), while sign-off's power
settings name the test but no window, so sign-off averages the whole
``test=workload`` run from 0 to 27,920.9 ns, with reset, configuration, the
weight load and the first block up to its last symbol. We repeated both
figures on the database of signoff-3 in OpenSTA, changing one input at a
time. The own session on a VCD of the whole run gives 20.407 mW, and
20.431 mW with sign-off's SRAM views, within 0.003 mW of signoff-3's sign-off
figure. Sign-off's SRAM views take the clocked output arcs as combinational,
which adds 0.025 mW of internal power to the standard cells. Parasitics,
corner, cells and clocks play no part. In signoff-3, sign-off's extraction
equals the final SPEF apart from its date line, both read the TT cell views
and power the same 81,976 cells, and with every pin annotated from the
simulation the figure is the same with the own clocks or with the port loads
and drivers alone.

Spare cells and the metal-only ECO stage
----------------------------------------

The spare cells and the ECO stage are covered by an own check, by runs of
the stage on bad change files and by one dry run judged by sign-off.

====================================  ==========================================
check or run                          fails when
====================================  ==========================================
``scripts/checks/spare_cells.tcl``     fewer than 700 or more than 1,000 spares,
(``make signoff``)                    more than 1.5% of the cell area, a cell
                                      farther than 20 um (a control register
                                      15 um) from a complete group, a spare
                                      closer than 5 um to the core's edge, a
                                      spare not fixed or not dont-touch, an
                                      input off its own tie net, a supply pin
                                      on no supply, a sequential spare
ECO stage, change file errors         a gate with no free spare of its function
                                      within reach, more gates of a function
                                      than the groups within reach hold, a cut
                                      that no join reconnects, a gate output
                                      onto a driven net
ECO stage, result                     a router marker on a changed net after
                                      three rounds, an unchanged net, cell or
                                      supply that differs from the start
dry run (``make eco-dry``)            any of frozen, equiv, structure, routing,
                                      drc, lvs or the timing group
====================================  ==========================================

The spare-cell check was seen to fail on tightened limits, on a copy with
one spare input cut from its tie net, on a copy without one group's nand3,
on a partly used cell and on the placed database of run signoff-8, whose
spares had no supplies. The change-file errors, the empty change file (every
net unchanged) and a change using ``tie0`` were run on a development
database with four spare groups added to release 1.2's final database,
each with the plain message of the specification. Those change files are
not committed, since they name that database's spares. The stage's compare
was seen to fail on a DEF with one coordinate of one net moved by 1 nm.

Not covered: the bench and gate simulation of the dry run's patched RTL,
which the released testbench contradicts by design (record eco-dry-1), and
a fix that uses a function only some groups hold far from those groups,
which the stage refuses with a message rather than builds from other
functions.

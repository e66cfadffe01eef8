Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Every finding below held for the plan as first written, and the
plan was changed as stated. A second reading of the plan found the cases S1
to S4. The last column names the test
or run that covers each fix.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first radix-4 stage needs points 128 apart in one word, but samples
       arrive in order and words are written whole, which would need a
       3,072-flop buffer and a late start.
     - high
     - Time-ordered data is stored in natural pairs, and the first stage
       reads two words per cycle over two cycles into a four-point staging
       register. The bank is the parity of word bits 0, 2, 4 and 6, which
       also keeps stage 2 free of collisions.
     - address-map replay at ``LANES`` = 1 and 2 (fails on the old map);
       transform unit vectors after every stage; ``impulse`` case;
       ``samples_ready`` held through every load in ``test=workload``
   * - R2
     - After reset a block loads before any weights and can never start,
       both valid in one idle cycle took a beat of each, and new weights
       could wait for ever under back-to-back load.
     - high
     - ``samples_ready`` stays low until a complete weight load; a single
       grant decides between the ports, with the weights first; no new block
       is started while ``weights_valid`` is high.
     - admission run of the testbench (samples 300 cycles before weights,
       both valid together, weights during a last slice); ready exclusion
       checked in every run
   * - R3
     - Gate enables go idle at reset, so flops behind closed gates keep
       their state and the symbol FIFO count stays unknown.
     - high
     - The synchronized reset forces every gate enable on, and the reset
       length covers synchronizer, enable register, gate latch and the
       deepest reset pipeline.
     - four-state Icarus run; gate-level runs from random and all-ones
       starts; minimum-length core reset runs
   * - R4
     - The last slice wrote decisions to set A while the next block loaded
       into it, so one single-port macro got two writes.
     - high
     - The last pass writes neither decisions nor errors, and set A belongs
       to the sample port during the last slice.
     - one-request-per-macro assertion in the workspace ports, active in
       every run; ``test=workload`` with the next block offered at once
   * - R5
     - The configuration copy point was undefined, so a write during the
       next block's load could change the block still being sliced.
     - medium
     - The shadow is copied in the cycle that a block's received FFT starts.
     - configuration timing run with writes in every phase, including the
       race at the copy point
   * - R6
     - With ``scan_en`` held at 1 the timer passes no edge through the
       clock gates, so the flow leaves shift paths unrepaired for hold.
     - medium
     - The flow's constraints leave ``scan_en`` free, only sign-off's modes
       hold it, and chains are ordered by gate group.
     - sign-off hold in ``shift`` at the fast corner; scan shift simulation
       through every chain
   * - R7
     - The workspace ports were ungated, which left only 86 to 89% of flops
       behind gates and raised the idle power.
     - medium
     - Gates for the read capture and for the write path, and a flop budget
       per unit with at least 93% gated.
     - gated-flop script on the synthesized and final netlists; idle power
       ratio
   * - R8
     - A macro's own clock gate added after the tree is never balanced and
       breaks skew and hold at the macro inputs; the register file has two
       clock pins, so there are eight macro clock pins.
     - medium
     - No macro gates; idle macros are stopped by their enables, and each
       macro clock pin hangs on a leaf of a gated branch that is on whenever
       a user of the macro is active.
     - insertion and skew script over all sinks with the eight macro clock
       pins; fast-corner hold at the macro inputs
   * - S1
     - A gap in ``weights_valid`` in the middle of a second weight load let
       a waiting block start with part old and part new weights.
     - high
     - A weight load keeps the grant from its first bin to its 512th,
       whatever ``weights_valid`` does.
     - mixed run with gaps in the second weight load while samples wait
   * - S2
     - Port budgets referenced to the block's own clock arrival hide the
       difference to the outside trees' latency if those are balanced to
       another figure.
     - medium
     - The outside trees are balanced to the block's measured mean clock
       arrival at its port registers, which the hand-off gives for each
       corner, and the budgets count from that same arrival.
     - integration notes; port-register arrival figures in the sign-off
       timing report
   * - S3
     - After a core reset in mid-block the sources continue their partial
       transfer, and every later block is misaligned.
     - medium
     - After ``core_rst_n`` the first beat is sample 0 of a block and bin 0
       of a load; the sources and the demapper restart at those boundaries.
     - interface specification; core reset runs restart the sources there
   * - S4
     - The guard positions in the block were not defined, so the model, the
       slicer and the front end could disagree.
     - medium
     - The guard is positions 0 to 63 and the data 64 to 511, in the
       specification, the model, the slicer and the vectors.
     - slicer lane vectors; every top-level case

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

Spare cells and metal-only fixes
--------------------------------

The plan for spare cells and the metal-only ECO stage (the specification's
section of that name) was reviewed in the same way by one reviewer, who
worked its cases on a trial placement of the spares, on release 1.2's
finished build and on a first draft of the stage. The plan was then fixed
as stated below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The first gate of a change file mapped to a spare aborted the stage
       (ODB-0372, an input cannot leave the dont-touch tie net), with a
       crash instead of a message.
     - high
     - The stage lifts dont-touch on the spare and on the nets that it
       cuts or joins for the edit only, and reports any database error as
       a plain message.
     - dry run eco-dry-1
   * - E2
     - After any ECO the spare-cell check fails by design: the dry run
       leaves two groups incomplete, and the worst distance rises from
       17.1 to 24.6 um (20.5 um for a control register).
     - high
     - The distance limits hold an unused set of groups, that of a release.
       On a database with spares in use the distances are printed and not
       judged, and every used spare must drive a net.
     - spare-cell check on the release build and on the dry run's database
   * - E3
     - The held nets' shapes were read as paths and vias only. The router's
       136,137 patch rectangles of release 1.2's DEF were left out of the
       scratch session, so new wires could short to them unseen.
     - high
     - Held shapes are taken from the DEF's wiring with its patches. A
       trial of the stage then still met two M3 corner-spacing errors
       (M3.S.6) in sign-off's DRC, because the scratch router checks new
       wires against special wiring without the corner and end-of-line
       rules. The router's own check now runs on the spliced result around
       every changed net, and a marker sends the nets round again with a
       keepout over it, up to three rounds.
     - sign-off's routing and DRC checks on the dry run; the stage's
       trial, whose first round had two markers and the second none
   * - E4
     - The dry run's RTL change (a read of ``CONTROL`` now ends in an
       error) contradicts the released testbench, which reads ``CONTROL``
       as 0 after reset. Bench, gate simulation and the power workload
       would fail on the dry run.
     - high
     - The dry run is judged by the frozen check, equivalence, routing,
       DRC, LVS and timing, which its configuration names. A real fix
       carries a testbench patch with its RTL patch. The bench on the
       patched RTL is recorded as a known difference.
     - dry run eco-dry-1
   * - E5
     - The functions were split by group kind. and2, oa21, aoi21 and
       oai21 stood only in 13 control groups, and maj, xnor2 and oa22 only
       in data groups, so a carry fix in the slicer's predictor found no
       ``maj`` within 30 um.
     - medium
     - Every group holds a common set of ten functions (inv, buf, nand2,
       nor2, nand3, nor3, ao21, oa21, ao22, xor2), which is also the
       complete set. A fix is written in those functions where it can be.
       The others are extras of one kind, and the stage stops with a
       message where none is in reach.
     - spare-cell check (every group complete); the stage's out-of-reach
       run
   * - E6
     - Using a nor3 as a nor2 needs its third input tied low, but the
       change file had no way to name the mapped spare's tie net, and the
       spare-cell check failed such a cell as partly used.
     - medium
     - The change file's ``tie0`` names the tie net of the spare's own
       group. The check accepts own-group ties on a spare that drives a
       net.
     - the stage's tests; spare-cell check
   * - E7
     - The 5 um edge margin held the group's centre, and one gate stood
       4.0 um from the east edge.
     - low
     - Centres keep 7 um from the core's edges, and the spare-cell check
       holds every spare to 5 um.
     - spare-cell check
   * - E8
     - RVT spares are 22 to 30% slower at SS than LVT (NAND2x1 21.6 against
       17.3 ps), while 561 register inputs have under 60 ps of setup slack.
       LVT would add 1 uW of leakage, 0.08% of idle.
     - low
     - The spare gates are LVT. The tie cells stay RVT, so that the tie
       repair of placement, which works on the LVT tie cell, never takes
       them.
     - power-target and SLVT checks; the dry run's timing
   * - E9
     - A ``cut`` without a ``join`` left an input floating, and a gate
       output given an existing driven net made a second driver. The stage
       accepted both.
     - low
     - The stage rejects both with a message.
     - the stage's tests

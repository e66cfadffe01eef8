Integration notes
=================

The engine is delivered as a flat hard block, ``ibdfe``, with its GDS, a LEF
abstract, Liberty models at SS and FF, the netlist, the parasitics and the
constraints. The baseband places 28 copies and feeds them in turn. This page
lists what the top level must do for a copy to work as specified.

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

The arrivals below come from the sign-off timing of the routed design at the
commit that the README names (run signoff-2). They are estimates until the
design is signed off.

======  ============================  ============================
corner  ``core_clk`` mean arrival     ``apb_clk`` mean arrival
======  ============================  ============================
SS      264 ps                        58 ps
TT      203 ps                        44 ps
FF      169 ps                        37 ps
======  ============================  ============================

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

Physical
--------

Samples and weights enter on the west edge, symbols leave on the east edge,
and APB, clocks, resets and scan are on the south edge. The block uses M1 to
M7 for signals. Its supply pins are M7 straps, on which the top level's M8
straps land. M8 and M9 over the block belong to the top level.

Views
-----

The top level gets the block as the views below. ``make views`` writes them
from the final database into ``views/`` of the build folder (another folder
can be given as ``VIEWS_DIR``). The abstract and the two Liberty models are
committed under ``views/``. A rebuild from the same database gives every view
byte for byte.

====================  ===========================================  ===========================
file                  contents                                     written by
====================  ===========================================  ===========================
``ibdfe.lef``         abstract: outline, pins, M7 supply straps,   ``flow/views.tcl``
                      obstructions
``ibdfe_ss.lib``      timing model in func at SS                   ``flow/views_liberty.tcl``
``ibdfe_ff.lib``      timing model in func at FF                   ``flow/views_liberty.tcl``
``ibdfe_func.sdc``    the block's constraints in func              ``flow/views_sdc.tcl``
``ibdfe_shift.sdc``   the block's constraints in shift             ``flow/views_sdc.tcl``
``ibdfe.v``           netlist, as the finish stage wrote it        ``flow/views.tcl`` (copy)
``ibdfe.gds``         layout, as the finish stage wrote it         ``flow/views.tcl`` (copy)
``ibdfe_ss.spef``     parasitics for SS                            ``flow/views.tcl``
``ibdfe_ff.spef``     parasitics for FF                            ``flow/views.tcl``
====================  ===========================================  ===========================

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
come out optimistic at the top level (by up to 260 ps on ``samples_ready``)
and must be taken from the block's own figures instead. The head of each model
gives those figures, with the mean clock arrivals at the block's registers.
Its budgets count from the mean arrival, whereas sign-off counts from the
register nearest the mean, with derates, which moved the figures of the run
below by up to 17 ps.

The model's area is the die outline (26,613 um2), and VDD and VSS are power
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

The trial was run on the eco-2 build of commit 1382507 (the routed database
as it is now). The models' heads gave mean arrivals of 240.0 ps for
``core_clk`` and 48.8 ps for ``apb_clk`` at SS, and 159.5 and 32.6 ps at FF.
The abstract's 351 pins equal those of the DEF.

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
asterisk are the block's own, where the model is optimistic. The SS and FF
models agreed with the block's own figures within 0.5 ps everywhere else.

=========  ====  ======  =========  ========  =========  ========
interface  dir   budget  SS setup   SS hold   FF setup   FF hold
=========  ====  ======  =========  ========  =========  ========
samples    in    376     90.8       49.3      260.4      14.2
samples    out   376     78.2       180.5 *   222.3 *    103.4
weights    in    470     62.3       64.0      200.0      17.8
weights    out   470     59.9       140.0 *   181.9 *    75.5
symbols    in    423     71.1       80.9      237.8      36.3
symbols    out   423     172.6      48.2 *    288.8 *    16.9
APB        in    4500    5177.2     42.6      5315.0     14.7
APB        out   4500    5312.1     73.5 *    5389.5 *   33.8
scan       in    376     279.1      27.3      368.9      17.3
scan       out   376     220.3      82.2 *    353.3 *    37.0
=========  ====  ======  =========  ========  =========  ========

The trial was seen to fail on an abstract with ``weights_data[0]`` moved to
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

.. ------------------------------------------------------------------
.. user_guide.rst  Preparing, running and reading cuamba-cts
.. ------------------------------------------------------------------

======================
cuamba-cts user guide
======================

1 Design
========

cuamba-cts replaces the stock tree builder at the clock tree step of a
hierarchical top level. It reads the placed top-level database, one set of
views per partition master and the constraints of every mode, and builds a
buffered trunk from the clock root net to every partition clock pin,
balanced at the slow and the fast corner at once. The flow then repairs,
routes and extracts the top level as it would after the stock tree, and the
tool's last refine round corrects the trunk on the routed database. Every
database edit is written to a change list that replays onto a fresh copy of
the database.

A block owner provides the partition views and one configuration file, and
runs the commands below in this order.

============================== ================================================
Command                        Step
============================== ================================================
``cuamba-cts check``           Reads every input and rejects bad ones, writes
                               nothing
``cuamba-cts build``           Builds the trunk on the placed database
``cuamba-cts refine``          Last refine round on the flow's routed database
``cuamba-cts replay``          Applies one stage of the change list to a fresh
                               database and compares the result
``cuamba-cts eco``             Rebalances a refined trunk after a partition is
                               hardened again (section 9)
============================== ================================================

The examples in this guide were run on the small test case at commit
417d0e1 with ``CUAMBA_THREADS=3``, on a fresh clone with the virtual
environment of the README. Those of section 9, and the build and refine
before them, were run again at commit 9490551 with ``CUAMBA_THREADS=2``
and gave the same figures for the build and refine. The small case is
built by::

    make small

which writes ``build/cases/small/placed.odb`` and the bad variants of
section 4 in a few seconds. Its configuration is
``tests/cases/small/cuamba.toml``. The guide is read beside the cuamba-cts
specification, which holds the formats and the method in full.

2 Partition views
=================

2.1 Views of a master
---------------------

Each partition master needs the views below. Copies of one master share
them, so a repeated master's internal latency is never tuned per copy.

================================ ==============================================
View                             Use
================================ ==============================================
Abstract (LEF)                   Outline, blockages and the clock pin, whose
                                 centre after the instance's orientation is
                                 the leaf location
Timing model (Liberty)           Model of the partition per corner, for the
                                 timing sessions of the tool and the flow
Latency table (JSON)             Mean latency from the clock pin to the
                                 registers against clock-pin slew, per corner
================================ ==============================================

In swchip the partition flow writes them, with the final netlist and the
SPEF per corner that the judge reads, into
``build/partition/VARIANT/KIND/views`` by::

    make -f flow/partition/Makefile KIND=hdr_parser VARIANT=full PERIOD_PS=1200 NUM_CORES=3 views

``flow/scripts/views/write_views.py`` prints one line per corner with the
sink count, the clock pin capacitance and the mean latency at the first and
the last slew point. The full parser's slow table, for example, holds 2383
sinks, 6.075 fF and a mean latency of 187.44 ps at 25 ps of slew rising to
218.32 ps at 145 ps.

2.2 One session per corner
--------------------------

Every timing model and every latency table is written in an OpenROAD
session with only its own corner's Liberty loaded
(``flow/scripts/views/load_corner.tcl``). With two corners in one session,
OpenSTA gives a fast view the slow clock-to-output, and a clock that passes
a divider takes its latency from the corners mixed. The fast views of
swchip are about half their slow ones (306.8 against 571.2 ps on the
parser's first rising arc), which is a quick check that a view was written
alone. The tool itself times each mode and corner in a session of its own
for the same reason.

2.3 Abstract
------------

The abstract is ``write_abstract_lef -bloat_occupied_layers`` of the routed
partition. The clock pin named in the configuration must be in it. The
tool reads its outline and pins only, and a trunk wire may cross the
partition on the trunk layers within the longest unbuffered length.

2.4 Timing model
----------------

The Liberty model is ``write_timing_model`` of the routed partition with
its extracted parasitics. It is written without derates, because the top
level derates the whole instance, apart from the SRAMs' extra share of
their 10%. Its clock pin carries ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs against clock-pin transition, which the stock
tree builder of the baseline reads as the macro insertion delay, and a
``default_max_transition`` of the kit's cells (320 ps), so that the top
level checks the nets that join two partitions.

2.5 Latency table
-----------------

The latency table (format ``cuamba-latency/1``, section 4 of the
specification) holds per corner the clock net's capacitance and, at each
slew point set on the clock port, the mean, earliest and latest late
arrival at the register and SRAM clock pins, with the partition's own
extracted parasitics and 5% late derate (10% on the fakeram). swchip's
views use the points 25, 60, 100 and 145 ps. The tool interpolates the mean
linearly in slew, so two copies that receive 25 and 145 ps of slew get
their own latency. A leaf whose slew lies outside the table is extrapolated
from the two end points and marked in the report. The table must satisfy the
rules below, or ``check`` rejects it.

* Every corner of the configuration is present.
* Each corner has at least three points, with increasing slew.
* The slew range of each corner contains ``balance.target_slew_ps``.
* ``master`` and ``clock_pin`` match the configuration's partition entry.

The fields of the table are listed below. The small case's
``tests/cases/small/part_a.latency.json`` is a complete example.

=========================== ====================================================
Field                       Content
=========================== ====================================================
``format``                  ``cuamba-latency/1``
``master``, ``clock_pin``   Master and clock pin, as in the partition entry
``sinks``                   Number of register and SRAM clock pins
``generated_by``            Writer of the file, optional
``corners.NAME.pin_cap_ff`` Capacitance of the net behind the clock pin (fF)
``corners.NAME.points``     One entry per slew point, holding ``slew_ps``,
                            ``mean_ps``, ``min_ps`` and ``max_ps``
=========================== ====================================================

2.6 Views of another block
--------------------------

``flow/scripts/views/write_views.py`` writes the three views of one master
from a routed ORFS run, and can serve a block other than swchip's when the
block follows the conventions below.

* The run folder holds ``results/6_final.odb``, ``6_final.v`` and
  ``6_final.spef``, and the views are written into its ``views`` folder.
* The clock port is named ``clk`` and lies on M5 at the middle of the
  bottom edge.
* Liberty files are given for the three corners ``slow``, ``fast`` and
  ``typical``.
* The block's SDC sets its own derates, and every register clock pin is
  reached by a clock.

It is called as below, with each corner's Liberty files as one
space-separated argument::

    python3 flow/scripts/views/write_views.py --kind MASTER --run RUN_FOLDER \
        --sdc BLOCK.sdc --period PERIOD_PS --slow "..." --fast "..." --typical "..." --jobs 3

A block that differs writes its views with its own scripts, following
sections 2.2 to 2.5 and the fields above. ``check`` then reads them as it
reads swchip's. The script was not run for this guide.

3 Configuration
===============

The configuration is one TOML file (section 3 of the specification).
Relative paths count from the file's folder, and ``$NAME`` or ``${NAME}``
expands from the environment, so the kit is named as
``$FLOW_HOME/platforms/asap7/...``. An unknown key, a missing key or a
wrong type stops every command with exit status 2. The keys are listed
below with the values of the small case and of the full swchip
(``flow/top/cuamba_full.toml``). The small case's paths are given from the
repository root, and its file writes them from its own folder
(``../../../build/cases/small/placed.odb``).

=========================== ================================ ===================================
Key                         Small case                       Full swchip, and notes
=========================== ================================ ===================================
design.database             ``build/cases/small/placed.odb`` ``start/results/3_place.odb``; must
                                                             exist for every command
design.output               ``build/cases/small/out``        ``cuamba/tool``; replaced by each
                                                             build and refine
design.lef                  kit technology LEF               the same; layer data only
design.rc_script            kit ``setRC.tcl``                the same
design.rcx_rules            (default)                        ``rcx_patterns.rules`` beside
                                                             rc_script when left out
balance.period_ps           400                              1200; must equal the period of
                                                             the views
balance.skew_fraction       0.03                             0.03
balance.target_slew_ps      60                               60; slew at every leaf, slow
                                                             corner
balance.setup_guard_ps      (default 0)                      30; measured as in section 3.1
corner.name                 slow, fast                       slow, fast; both required,
                                                             typical optional
corner.liberty              kit RVT files of the corner      ``*RVT_SS*`` and ``*RVT_FF*``
                                                             globs
corner.derate               0.05                             0.05
mode.name, mode.sdc         func, test                       func.sdc and test.sdc, read in
                                                             order
clocks.root_net             ``clk_root``                     ``clk_root``, the root mux output
clocks.divider              ``u_div``, pin CLK, mode func    ``u_div/register``, pin CLK
clocks.merge                ``u_bypass``, A1 func, B1 test,  ``u_bypass/mux``, the same pins
                            output Y
partition                   part_a, part_b                   hdr_parser, pkt_buffer, out_sched
trunk.buffers               BUFx4, BUFx6f, BUFx8, BUFx12f    the same
trunk.delay_cells           HB1xp67 to HB4xp67               the same
trunk.layers                M6, M7                           the same
trunk.ndr                   width 1, spacing 2               the same (item 8 of the known
                                                             issues)
trunk.max_fanout            8                                8
trunk.grid_um               5.0                              5.0
trunk.halo_um               2.0                              2.0
trunk.dont_touch_nets       none                             none; the database's own
                                                             dont_touch marks are always kept
=========================== ================================ ===================================

``corner``, ``mode``, ``partition``, ``clocks.divider`` and
``clocks.merge`` are arrays of tables (``[[corner]]`` and so on), one entry
per item. A divider entry holds ``instance``, ``clock_pin`` and ``mode``, and
a merge entry ``instance``, ``inputs`` (a table from mode name to input pin)
and ``output``. ``tests/cases/small/cuamba.toml`` shows every key in use.

The skew bound of every mode is ``skew_fraction * period_ps``, which is
12 ps on the small case (0.03 x 400 ps) and 36 ps on swchip (0.03 x
1200 ps), also in the test mode whose clock runs at 2T. Each partition
entry holds ``master``, ``lef``, ``clock_pin``, ``latency`` and
``liberty``, the last a table of one timing model per configured corner.

The swchip constraints read the period from the environment variable
``PERIOD_PS``, so a hand run of the full configuration needs
``PERIOD_PS=1200`` set. ``flow/chip.mk`` sets it from the partition views,
and refuses to run the tool when the configuration's period differs.

3.1 Setup guard
---------------

Setup recovery counts an inter-partition pair as failing while the tool's
own setup slack on it lies below ``balance.setup_guard_ps`` (G). The tool
times the partitions through their timing models, whose check arcs are
scalar and carry no derate, while the judge times their netlists flat. The
tool therefore reads the failing pairs optimistically, and G must cover
that optimism. It is measured before the tool runs, on the stock
baseline's routed database, which is timed by both. The figures are listed
below, both in ps at the slow corner in the judge's functional mode.

=============== ======================================= ======================================
Figure          Source                                  Field
=============== ======================================= ======================================
Tool slack      The tool's timing session on the        ``paths[].setup_ps`` of
                baseline's ``6_final.odb`` and          ``setup_guard/timing_func_slow.json``
                ``6_final.spef``                        (``cuamba-timing/1``)
Flat slack      The judge of the baseline               ``setup_list[].slack_ps`` of
                                                        ``judge/baseline/judge.json``
=============== ======================================= ======================================

For every pair (launch and capture partition instance) with a failing
endpoint in the judge, the difference is the tool slack less the worst flat
slack of that pair. G is the largest difference rounded up to a whole ps,
and 0 when every difference is negative. ``make setup_guard VARIANT=full``
(after ``judge_baseline``) runs the session, prints one row per pair and
the value, and writes ``build/top/full/setup_guard.json``. For another
configuration or database, ``flow/top/setup_guard.py`` is called with the
judge file, ``--config``, ``--database``, ``--spef`` and ``--work``. Called so
on copies of release 1.1's baseline database and judge file (run 19), it
gave the rows below for arrangement A in 17 s, so G = 28 ps. The make
target itself was not run for this guide.

============================================ ======== ======== ==========
Pair                                         Tool     Flat     Difference
============================================ ======== ======== ==========
g_parser[1].u_parser to g_buffer[0].u_buffer -23.14   -50.16   27.03
g_parser[3].u_parser to g_buffer[1].u_buffer +13.77   -5.48    19.25
============================================ ======== ======== ==========

A's configured 30 ps was read later, on run 15's cuamba result, where the
tool's final stage gave the first pair -6.64 ps against the judge's
-35.70 ps (29.06 ps, rounded up). The difference follows the slew at the
capture port, which the flow's repair sets, so it moves between databases.
On release 1.1's own result (run 19, with G = 30 ps) the same pair reads
+27.31 ps against -8.85 ps, a difference of 36.2 ps. No run has been made
with the larger value. After each judged run the figure is therefore read
again from the tool's last final timing::

    python3 flow/top/setup_guard.py build/top/full/judge/cuamba/judge.json \
        --timing build/top/full/cuamba/tool/timing/final_N/timing_func_slow.json

where N is the highest round number, which times the judged database. A
larger G lets recovery spend more of the skew bound, so a raised value
needs a new judged run before it is kept.

The script exits with status 2 and prints no value when a figure is
missing. A baseline without failing inter-partition endpoints gives no
flat figure, since the judge lists failing endpoints only. G then stays 0
until a judged cuamba run has failing endpoints to measure. A pair that
fails in the judge but has no setup path in the tool's timing points to a
clock missing from the constraints or to a view, and is mended there
rather than guessed. The tool's pair query on the placed database
(``pairs/pairs_func_slow.json``, ``cuamba-pairs/1``) is refused. It times
ideal clocks before the flow's repair and read A's two pairs at -74.01 and
+6.44 ps, 23.9 ps pessimistic and 11.9 ps optimistic against the flat
figures.

4 Input checks
==============

``check`` reads the configuration, the views and the database, dumps the
database in an OpenROAD session and reads every SDC with the timer. In the
same timing session of each mode it checks that the mode's constants
(``set_case_analysis`` on ``test_mode`` in the small case) select the merge
mux input that ``clocks.merge`` gives the mode, and no other mode's input.
It prints one line and writes nothing::

    $ cuamba-cts check --config tests/cases/small/cuamba.toml
    cuamba-cts check: .../tests/cases/small/cuamba.toml: 12 clock sinks, 2 partition masters, inputs accepted

A rejected input exits with status 2 and one line ``FILE: OBJECT: RULE``,
and the input database is never written. The cases below were each run
with ``check``. ``build`` reads its inputs in the same way before it writes
anything, and tests/tool/test_check.py runs the database and view cases
against both commands.

======================== ==================================================================== ===========================
Input                    Message (paths shortened)                                            Reason
======================== ==================================================================== ===========================
Rotated partition        ``rotated/placed.odb: u_a1: partition instance is rotated (R90),     The trunk model has no
                         only R0, MX and MY are accepted``                                    rotation
Unplaced partition       ``unplaced/placed.odb: u_a2: partition instance is not placed``      Its pin has no location
dont_touch clock sink    ``dont_touch_sink/placed.odb: u_rst_sync0/CLK: cell with a pin on    ODB-0369 and ODB-0370
                         a clock net is dont_touch (ODB-0369 and ODB-0370 would stop the      would stop the edit
                         edit)``
Corner missing in table  ``missing_corner/part_b.latency.json: corners.fast: configured       No latency at that corner
                         corner is missing``
Two slew points          ``two.latency.json: corners.fast.points: has 2 slew points, at       Slew dependence needs
                         least 3 are needed``                                                 three points
Slews out of order       ``order.latency.json: corners.slow.points[2].slew_ps: slews must     Interpolation needs
                         increase``                                                           rising slew
Target slew off table    ``part_a.latency.json: corners.slow.points: slew range 20 to 200 ps  The leaves would all be
                         does not contain the target slew 500 ps``                            extrapolated
Table for another pin    ``part_a.latency.json: clock_pin: table is for pin clk, not clk_in`` The table belongs to
                                                                                              another pin
Clock pin not in LEF     ``part_a.lef: part_a/clk_in: clock pin is not in the abstract``      No leaf location
SDC unreadable           ``unreadable.sdc: sdc: cannot be read by the timer ([ERROR           No timing of that mode
                         STA-0341] incomplete command at end of file.)``
Merge inputs swapped     ``swapped.toml: clocks.merge[u_bypass].inputs.func: pin B1 is not    The trunk would feed the
                         selected in mode func, whose constraints select A1 of u_bypass``     divided leaf through the
                                                                                              wrong input
No case analysis         ``config.toml: clocks.merge[u_bypass].inputs.test: mode test         The test leg cannot be
                         selects pin A1 of mode func as well as B1; its constraints must      told from the functional
                         select one input``                                                   path
Unknown key              ``unknown_key.toml: balance.skew_bound_ps: unknown key``             A misspelt key would be
                                                                                              ignored
Missing key              ``missing_key.toml: balance.target_slew_ps: missing key``            No default is assumed
Wrong type               ``wrong_type.toml: trunk.max_fanout: must be an integer``            No conversion is guessed
======================== ==================================================================== ===========================

The first four cases are the small case's bad variants, which ``make
small`` builds with ``tests/cases/small/build.py --variant NAME``. Each
variant has its own configuration beside its database and is checked
with it, for example::

    $ cuamba-cts check --config build/cases/small/rotated/config.toml

The ``missing_corner`` variant differs from the good case in its latency
table alone, so it is rejected only through its own configuration. The
other cases were made by editing a copy of ``tests/cases/small``. A clock
pin renamed in the configuration alone is rejected by the table's
``clock_pin`` first, so the clock pin case renames it in the table as
well. ``refine`` and ``replay`` add checks of their own, listed in
sections 6.4 and 7.

Note that ``check`` does not build the tree. Faults that only the tree
construction finds are reported by ``build`` alone, also with status 2: a
merge mux that drives no clock sink, a divider whose mode no merge mux
takes, a pin on the root net that is not a configured merge input, and a
merge that no cell and wire combination can balance within the stage and
detour limits (``CONFIG: trunk: ...``).

5 Building the trunk
====================

``build`` reads the placed database (or ``--database``), builds and embeds
the tree, realizes it in an OpenROAD session (cells, legalization with
every other cell locked, routing of the trunk nets alone on the trunk
layers with the trunk rule, extraction), times each mode and corner in a
session of its own and runs refine rounds until every leaf is within the
bound or no move helps::

    $ cuamba-cts build --config tests/cases/small/cuamba.toml
    cuamba-cts build: u_a0/clk               func  slow  predicted   685.1 ps slew   43.7, timed   706.8 ps slew   49.0, gap  +21.7 ps
    ...
    cuamba-cts build: .../cases/small/out: skew func/fast 3.3 ps, func/slow 11.2 ps, test/fast 3.3 ps, test/slow 11.2 ps, bound 12.0 ps

It took 3.3 and 2.6 minutes in two runs on 3 threads, with other jobs
loading the machine, and exited with status 0. The prediction lines compare
the delay model with the first timing of the realized trunk, before any
refine round, and are also written to ``prediction.txt``. An undone round
prints a line such as ``cuamba-cts: final round 1 undone, ...`` on stderr.
The output folder is written aside and replaces ``design.output`` only when
every step has passed, so a failed build leaves the previous output as it
was. Its main files are listed below.

================ ==============================================================
File             Content
================ ==============================================================
trunk.odb        Placed top level with the trunk, for the flow's next step
changes.tcl      Change list, stage ``place``
trunk.def        Placement of the trunk cells and routing of the trunk nets
report.txt       Report per leaf, mode and corner (section 8)
report.json      The same, format ``cuamba-report/1``
trunk.json       Trunk structure, which refine reads
timing/, edits/  Timing and edits of each round, ``rejected/`` for undone ones
================ ==============================================================

The trunk cells are named ``cuamba_buf_N`` and ``cuamba_dly_N`` and their
nets ``cuamba_net_N``. The cells are placed FIRM, because the flow's
padded legalization would otherwise move an abutting cell off the ends of
its wires.

``--threads N`` (or CUAMBA_THREADS, 3 by default) is the most OpenROAD
threads that the tool uses at once. Each routing session runs N threads,
and the timing sessions run one thread each, at most N of them (and never
more than four) side by side. ``check`` reads CUAMBA_THREADS too. On a
shared machine, N is therefore the number of cores to give the tool.

6 Place in the flow
===================

6.1 Steps
---------

The tool runs at the clock tree step on the placed database, in place of
the stock tree builder, and the flow's own steps follow with their usual
settings. The steps of swchip's cuamba run (target ``cuamba`` of
``flow/chip.mk``) are listed below.

=========== ==================================================================
Step        Action
=========== ==================================================================
build       ``cuamba-cts build --database start/results/3_place.odb
            --output cuamba/tool``
cts         ``cuamba_tree.tcl`` on ``trunk.odb``: detailed placement, then the
            baseline's ``cts_post.tcl`` (SDC read again on the built tree,
            divided clock latency, setup and hold repair, detailed placement)
route       Global routing with the trunk lifted off (section 6.2), the
            repair after it, detailed routing
final       Fill, extraction and the flow's final report
refine      ``cuamba-cts refine --output cuamba/tool --database
            results/6_final.odb --spef results/6_final.spef``
report      The final report again on ``tool/final.odb``, in ``cuamba/final``,
            which holds the judged files
=========== ==================================================================

At full size the chain is run as ``make full`` runs it (run 14), with the
partition views and the start database in place::

    make cuamba VARIANT=full TOP_CORES=5

The top-level Makefile sets CUAMBA_THREADS to 8 unless it is given. This
guide did not run it. Each stage runs again only when the content of its
inputs changed. The tool's exit status is kept in ``tool/build_status`` and
``tool/refine_status``. Status 1 lets the run go on to the judge, and
status 2 or 3 stops it.

6.2 Global-route lift
---------------------

The trunk reaches the route stage already routed, and that breaks the
flow's repair after global routing. ``estimate_parasitics -global_routing``
gives a routed net no parasitics, so the repair timed the trunk as ideal
wires, and with a routed net in the block the global router rebuilds its
grid without the other nets' usage at every incremental start. On run 12
the repair was about 47 ps optimistic on the worst path and put 54% of the
guide length of the nets that it rerouted on M2, against 36% in the
baseline.

The route stage therefore passes two hooks to ORFS.
``flow/top/grt_lift.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) records the wire and
guides of every routed net that is not special and removes them, so that
the global router routes the trunk like any clock net and the repair times
it with parasitics. ``flow/top/grt_restore.tcl`` (``POST_GLOBAL_ROUTE_TCL``)
lays the recorded guides and wires back before ``5_1_grt.odb`` is written,
and stops when a lifted net is gone, its pins changed, or its wire differs
from the record. Detailed routing thus starts from the tool's own trunk. A
flow without lifted nets, such as the baseline, is unchanged by the hooks.
Note that ``results/route.guide`` is written before the second hook and so
holds the global router's guides for the trunk, not the tool's.

6.3 Refine on the routed database
---------------------------------

After routing and extraction, refine times the routed database with its
SPEF, corrects each leaf on the part of its path that it does not share,
reroutes only the nets it touched, and appends stage ``final`` to the
change list. It works on the build output folder, ``design.output`` or
``--output``. The report then describes this database, which is the one
judged. On the small case the flow is stood in for by a hold repair
after the tree, set up as the top flow's, and a plain route of every
net::

    $ python3 tests/cases/small/build.py --route build/cases/small/out/trunk.odb --out build/cases/small/route
    routed: .../small/route/routed.odb
    $ cuamba-cts refine --config tests/cases/small/cuamba.toml \
        --database build/cases/small/route/routed.odb --spef build/cases/small/route/routed.spef

The route took 2.0 minutes and refine 1.7 minutes. The stand-in runs
OpenROAD on 3 threads whatever ``CUAMBA_THREADS`` is (``ORD-0030`` in
``route.log``), so it takes one core more than a tool run on two
threads. The stand-in's repair
inserted six hold buffers on the u_a3 to u_b0 path (``route.log``), as the
small case's README explains. Refine printed nothing and exited with
status 0. Its one final round resized ``cuamba_dly_11`` to
``HB4xp67_ASAP7_75t_R``, and the func slow setup slack from u_a3 to u_b0
went from -14.4 to +1.8 ps between ``timing/final_0`` and
``timing/final_1``. The final rows give a leaf skew of 11.2 ps at func
slow against the bound of 12 ps, and the worst inter-partition hold slack
is +22.3 ps (u_b0 to u_a2, test slow, in the ``paths`` of
``timing/final_1/timing_test_slow.json``). Refine adds ``final.odb``,
``final.spef`` and the ``final`` rows of ``report.txt`` to the output
folder, and ``report.json`` then holds stage ``final``. A missed bar
prints a ``bar missed:`` line and gives status 1, and an undone round
prints a ``final round N undone`` line.

6.4 What refine refuses
-----------------------

Refine exits with status 2 and writes nothing in the cases below.

==================================== ===============================================================
Case                                 Message
==================================== ===============================================================
Output already refined               ``out/changes.tcl: stage final: the build output was refined
                                     already; build again to refine anew``
No ``--spef``                        ``CONFIG: refine: --spef is required, since the routed database
                                     is timed from its parasitics``
Broken trunk wire                    ``cut/cut.odb: trunk net cuamba_net_32: wire is in 2 pieces
                                     between its pins (cuamba_buf_17/Y, cuamba_buf_18/A; u_b0/clk)``
Trunk net without wire               ``cut/nowire.odb: trunk net cuamba_net_32: has no wire``
==================================== ===============================================================

The last case was made from the small case's ``routed.odb`` by
``odb::dbWire_destroy`` on the net's wire in an OpenROAD session.

The second refine is refused because it would start from the refined trunk
description on the flow's unrefined database. A new refine needs a new
build, and ``build --output DIR`` makes one beside the first. The refined
output is refused before ``--spef`` is looked at, so the missing ``--spef``
shows on an output that is not yet refined. The wire check joins segments,
vias and patches per layer, and a failure on a database that the tool's own
sessions wrote is a failed session (status 3) instead.

7 Replay
========

The change list is plain OpenROAD and odb Tcl in two stages, each marked by
``# cuamba-cts stage: place`` or ``final`` lines (one line per round). Stage
``place`` applies to the placed database at the clock tree step and creates
the trunk. Stage ``final`` applies to the flow's routed database, removes
the fill before it places its cells, puts fill back and reroutes the nets
that it touched. The header records the digest of the netlist, placement
and routing that each stage expects. Each stage is replayed onto a fresh
copy and compared with the tool's own result::

    $ mkdir -p build/cases/small/fresh
    $ cp build/cases/small/placed.odb build/cases/small/route/routed.odb build/cases/small/fresh/
    $ cuamba-cts replay --config tests/cases/small/cuamba.toml --changes build/cases/small/out/changes.tcl \
        --stage place --database build/cases/small/fresh/placed.odb \
        --output build/cases/small/fresh/place.odb --compare build/cases/small/out/trunk.odb
    $ cuamba-cts replay --config tests/cases/small/cuamba.toml --changes build/cases/small/out/changes.tcl \
        --stage final --database build/cases/small/fresh/routed.odb \
        --output build/cases/small/fresh/final.odb --compare build/cases/small/out/final.odb

Each prints one line of counts and exits with status 0, the place stage
in about 1 s and the final stage in about a minute. On the small case they
printed::

    cuamba-cts replay: stage place against build/cases/small/out/trunk.odb: 59 instances, 64 connected nets (143 terminals), 42 trunk nets with 287 wire segments, 359 vias and 138 patches compared, 0 differences
    cuamba-cts replay: stage final against build/cases/small/out/final.odb: 614277 instances, 70 connected nets (155 terminals), 42 trunk nets with 287 wire segments, 359 vias and 139 patches compared, 0 differences

The final stage's instances include the fill cells. At full size the place
stage printed::

    cuamba-cts replay: stage place against .../cuamba/tool/trunk.odb: 12788 instances, 4831 connected nets (33899 terminals), 36 trunk nets with 297 wire segments, 369 vias and 125 patches compared, 0 differences

A difference in netlist, placement or trunk wires prints one
``cuamba-cts replay: difference: ...`` line each and exits with status 1.
At most 50 of these lines are printed, then one line with the count of the
rest and the folder that holds the two compared snapshots.
Stage ``place`` compared by mistake with ``final.odb`` found 1228454
differences, most for fill cells. A database
whose digest differs from the stage's, such as ``trunk.odb`` given
to stage ``place`` a second time, is refused with status 2::

    $ cp build/cases/small/out/trunk.odb build/cases/small/fresh/again.odb
    $ cuamba-cts replay --config tests/cases/small/cuamba.toml --changes build/cases/small/out/changes.tcl \
        --stage place --database build/cases/small/fresh/again.odb --output build/cases/small/fresh/again_out.odb
    build/cases/small/fresh/again.odb: stage place: netlist, placement and routing digest differs from the one the stage expects

Replay writes ``replay_STAGE.stage.tcl`` and its log beside the output
database, also when it refuses the input, and ``--compare`` writes its two
snapshots into ``compare_STAGE`` beside the output database, so a replay
against a finished run writes nothing into that run's folder.

8 Reading the report
====================

8.1 Rows and headings
---------------------

``report.txt`` has one block per mode and corner, headed by its target,
skew and bound, for example::

    mode func  corner slow  target 905.2 ps  skew 11.2 ps  bound 12.0 ps
    instance  master  clock     pin_arrival_ps  slew_ps  latency_ps  leaf_arrival_ps  offset_ps  elements  reason
    u_a0      part_a  clk                713.0     49.0       192.2            905.2        0.0  -         -
    u_b0      part_b  clk_div2           635.4     73.0       261.9            897.3       -7.9  cuamba_buf_15:BUFx6f_ASAP7_75t_R:detour 162.5um ...  -

The rows above are those of the small case's place stage, with the columns
narrowed and the element list cut. The target of a mode and corner is the
latest partition leaf arrival, and the skew is the spread of the partition
leaves. After refine the file holds the ``place`` blocks, then the
``final`` ones. The columns are listed below.

================= ============================================================
Column            Meaning
================= ============================================================
instance          Leaf instance: a partition, or a top-level register
master            Its master (a kit cell for a register)
clock             Clock that reaches it in the mode, such as ``clk_div2``
                  behind the divider or ``test_clk`` in test mode
pin_arrival_ps    Arrival at the clock pin from the root net's driver output,
                  timed by the tool's own session
slew_ps           Slew at the clock pin; a ``*`` marks a slew outside the
                  latency table, whose latency is extrapolated
latency_ps        Latency from the table at that slew (0 for a register)
leaf_arrival_ps   pin_arrival_ps + latency_ps
offset_ps         leaf_arrival_ps less the target
elements          Balancing elements on the leaf's unshared path, each as
                  ``INSTANCE:MASTER``, a detour stage with its length
reason            Reason for a residual over the bound (section 8.2), else ``-``
================= ============================================================

The last line of each stage sums the trunk, for example ``trunk: 21
buffers, 19 delay cells, 1307.6 um wire, 391.5 um detour, 4.724 um2 cell
area``, and ``bar missed:`` lines follow when the tool's own bars are
missed. Top-level registers (the reset synchronizers) are reported with
zero latency and are neither counted in the skew nor corrected. Their rows
are wider than the columns, because their names and masters are long.

``report.json`` holds the same figures for scripts. Its leaves carry the
pin name and an ``extrapolated`` flag, its elements a ``kind``
(``delay_cell``, ``buffer`` or ``detour``), and its ``trunk`` object the
totals of the last line.

8.2 Residual reasons
--------------------

A leaf whose offset exceeds the bound gets one reason from the list below
(section 5.5 of the specification).

================= ============================================================
Reason            Meaning
================= ============================================================
corner_ratio      The slow to fast ratio needed is beyond every cell and wire
                  combination on the unshared path
no_free_site      No legal site within reach for the element needed
shared_path       The correction lies on a path shared with leaves that need
                  the opposite one
mode_conflict     The correction would move another mode's arrival
hold_limit        Every candidate move creates an inter-partition hold
                  violation
root_late         The root cannot deliver the arrival that a generated clock
                  needs, and padding the rest is limited
slew_limit        Every candidate move breaks a slew, capacitance or fanout
                  limit
route_limit       The round that made the correction was undone because its
                  rerouting took a trunk net off the trunk layers
timed_worse       The round was undone because its timing left a mode over
                  the bound and more than 2 ps worse than before
round_limit       The rounds stopped, at six made or three undone, before a
                  round settled the leaf
not_counted       A top-level register, reported but not counted
step_size         The residual is smaller than the smallest available step
================= ============================================================

In the runs of sections 5 and 6.3 every partition leaf ends within the
bound, and the only reason shown is ``not_counted``. It marks the reset
synchronizers ``u_rst_sync0`` and ``u_rst_sync1``, which arrive 24.1 ps
after the target at slow in both modes. At fast they lie within the bound
(10.5 ps at func fast and 11.6 ps at test fast in the place stage), so
their reason there is ``-``. An undone round is kept under
``rejected/STAGE_N_tryK/`` with its edits and timing. Those runs undid no
round and wrote no ``rejected`` folder.

8.3 Exit status
---------------

The exit statuses are listed below.

====== ========================================================================
Status Meaning
====== ========================================================================
0      Success
1      ``build``, ``refine`` or ``eco`` wrote its outputs, but the tool's own timing
       shows a leaf skew over the bound, a trunk slew, capacitance or fanout
       violation, or an inter-partition hold violation; ``replay --compare``
       found a difference
2      Bad or unsupported input, one ``FILE: OBJECT: RULE`` line, nothing
       written
3      An OpenROAD session failed. The message names its log (``log:
       PATH``) where it is kept: with the working files beside the output
       folder as ``NAME.failed`` for ``build``, ``refine`` and ``eco``, in
       the scratch folder ``cuamba-check-*`` (``cuamba-eco-*`` for the
       eco's input checks) of the temporary folder for ``check``
====== ========================================================================

Status 1 is the tool's own reading of its bars. The bars that the chip is
judged on (setup endpoints, area, slack and the rest) are read by the
flat judge on the final database, not by the tool.

9 Eco
=====

9.1 Rebalancing for new views
-----------------------------

A partition hardened again in the same outline and with the same pins
changes only its timing model, latency table and clock-pin load.
``cuamba-cts eco`` rebalances a refined trunk for such views on the routed
and extracted database that the refine left, and keeps every cell whose
branch needs no change. Its configuration is the build's, with the new
views. The small case's drop (``tests/cases/small_drop``, written by its
``views.py``) lowers part_a's latency by 12 ps at the slow corner and 5 ps
at the fast one and adds 0.6 fF to its clock pin::

    $ cuamba-cts eco --config drop.toml --previous OUT --database OUT/final.odb \
        --spef OUT/final.spef --rebuild REBUILD --output ECO

Every option is required, although ``--help`` shows all but ``--config``
in brackets. ``OUT`` is the refined output of the build on the old views.
``--rebuild`` is the refined output of a full build on the new views, whose
edits the report counts beside the eco's. The database and SPEF must be the
ones that refine wrote, whose digests its ``report.json`` records, and
``--output`` must be a new folder apart from the other two.

No configuration of the drop is committed. On the small case it is made
from ``build/cases/small/config.toml``, the copy with absolute paths that
``make small`` writes, by pointing part_a's ``latency`` and its slow and
fast models at ``tests/cases/small_drop`` and ``design.output`` at the
rebuild's folder. part_a's abstract is unchanged. Note that
``clocks.merge`` holds an ``output`` key too, which must stay ``Y``. After
the build, route and refine of section 6.3, the rebuild and the eco are
run from the repository root by::

    $ mkdir -p build/cases/small_drop
    $ sed -e 's#tests/cases/small/part_a\.latency#tests/cases/small_drop/part_a.latency#' \
          -e 's#tests/cases/small/part_a_\(slow\|fast\)\.lib#tests/cases/small_drop/part_a_\1.lib#g' \
          -e '/^\[design\]/,/^\[/s#^output = .*#output = "'$PWD'/build/cases/small_drop/rebuild"#' \
          build/cases/small/config.toml > build/cases/small_drop/drop.toml
    $ cuamba-cts build --config build/cases/small_drop/drop.toml
    $ python3 tests/cases/small/build.py --route build/cases/small_drop/rebuild/trunk.odb \
        --out build/cases/small_drop/rebuild_route
    $ cuamba-cts refine --config build/cases/small_drop/drop.toml \
        --database build/cases/small_drop/rebuild_route/routed.odb \
        --spef build/cases/small_drop/rebuild_route/routed.spef
    $ cuamba-cts eco --config build/cases/small_drop/drop.toml --previous build/cases/small/out \
        --database build/cases/small/out/final.odb --spef build/cases/small/out/final.spef \
        --rebuild build/cases/small_drop/rebuild --output build/cases/small_drop/eco

The rebuild's build exited with status 1 on a ``bar missed: leaf skew
12.5 ps over 12.0 ps in test/slow`` line, and its refine with status 0.
The eco only counts the rebuild's edits, so a missed bar there does not
stop it. The stand-in route reads the Liberty files of ``cuamba.toml``,
so its hold repair of the rebuild sees part_a's old models. With
``CUAMBA_THREADS=2`` on a loaded machine the rebuild took 13 minutes
(build 8.1, route 2.3 and refine 2.9) and the eco 4.4 minutes.

The eco times the kept trunk with the new models, each mode and corner in a
session of its own, and takes as required change of each partition leaf
its arrival in the previous report less its new arrival. Leaves within
2 ps at every mode and corner get no edit. The others are matched one by
one, largest change first, at the pin nearest the root whose leaves all
need a change. Each candidate (a delay cell or buffer resized, added or
removed, a swap between delay cell and buffer, a detour lengthened or
shortened) is characterized at both corners with its driving stage, so its
effect on the siblings under the same driver counts. An edit may match
some of the leaves at its pin and bring the others nearer, which then take
edits of their own lower down. Every single edit is tried before any pair.

The plan is made twice, once with the previous arrivals as aims and once
with every aim moved by the one shift per corner that would put the most
leaves on their aims. A common shift changes no skew, and when a drop moves
every copy of one master alike it can leave fewer branches to edit. The
plan with fewer unmatched leaves, then fewer edits, is kept.
``ECO/eco/plan.txt`` lists every candidate tried with the tests that it
failed, and ``ECO/eco/required.json`` the required changes of both shifts
and the one kept. A failed test is named by its letter in rule 4 of the
specification's section 5.7.3, as listed below, so ``fails af`` marks a
candidate that missed its own leaves and pushed a mode over the bound.

====== ==================================================================
Letter Test that the candidate failed
====== ==================================================================
a      A leaf of its branch ends farther from its aim, or none ends within
       the 2 ps tolerance
b      Another counted leaf is moved off its aim
c      A slew, capacitance or fanout limit
d      An inter-partition hold slack becomes negative or worse
e      No free site for a cell that is inserted, moved or grows
f      A mode and corner is pushed over the skew bound
====== ==================================================================

Each plan line starts with the candidate's level of rule 3 of that section
(1 and 2 for single edits of groups 1 and 2, 3 and 4 for pairs).

The plan is applied in rounds of stage ``eco``, each timed and checked as
a refine round is. An undone round bans its edits (after a hold failure
only those that reach the failing path) and the plan is made again.
Refine corrections follow only where a mode is still over the bound. The
first round takes the fill out of the routed database, in the change list,
and no round puts it back, so ``eco.odb`` holds no fill, as a build's
``trunk.odb`` does, and replay removes the same fill.

On the small case both shifts left every changed leaf matched, with four
edits unshifted and five shifted, so the unshifted aims were kept. The
first round was undone, which the eco prints once for each mode that it
pushed over the bound, and the second plan kept two edits. The eco printed
the lines below and exited with status 0::

    cuamba-cts: eco round 1 undone, func/slow skew 5.8 ps became 12.2 ps (eco_1_try1)
    cuamba-cts: eco round 1 undone, test/slow skew 5.5 ps became 12.2 ps (eco_1_try1)
    cuamba-cts eco: build/cases/small_drop/eco: skew func/fast 3.2 ps, func/slow 9.8 ps, test/fast 4.8 ps, test/slow 9.8 ps, bound 12.0 ps, 2 trunk edits against 46 of the full rebuild

The undone round is kept in ``ECO/rejected/eco_1_try1``. The output
folder holds the previous output's files, its change list with stage
``eco`` appended, ``eco.odb`` and ``eco.spef``, and the report rows of
stage ``eco`` followed by the edit counts of section 9.2. The eco wrote
nothing into ``--previous`` or ``--rebuild``.

9.2 Flow after the eco
----------------------

The flow treats ``eco.odb`` as a build's ``trunk.odb``: repair, which finds
free sites because the eco took the fill out, incremental routing, fill and
extraction. ``cuamba-cts refine --output ECO`` then runs the eco's last
round as stage ``eco_final``, which handles fill as stage ``final`` does,
checks the given database's trunk against ``trunk.def``, lists the flow's
data-path edits apart from the trunk edits, and records the digests of
``eco_final.odb`` and ``eco_final.spef``. On the small case the stand-in
route of section 6.3 plays the flow::

    $ python3 tests/cases/small/build.py --route build/cases/small_drop/eco/eco.odb \
        --out build/cases/small_drop/eco_route
    $ cuamba-cts refine --config build/cases/small_drop/drop.toml --output build/cases/small_drop/eco \
        --database build/cases/small_drop/eco_route/routed.odb \
        --spef build/cases/small_drop/eco_route/routed.spef

The route took 1.5 minutes and refine 2.0 minutes. Refine printed nothing,
exited with status 0 and made no edit, and the skews of ``eco_final`` equal
the eco's. ``report.txt`` holds the rows of stage ``eco``, then those of
``eco_final``, and each stage ends with the edit counts. After
``eco_final`` they read::

    trunk edits, full rebuild in ../rebuild
    kind                    eco  eco_final  rebuild
    delay_cell_added          0          0       21
    delay_cell_removed        0          0        0
    delay_cell_resized        0          0        0
    swapped                   0          0        0
    detour_lengthened         0          0        3
    detour_shortened          0          0        0
    buffer_added              1          0       20
    buffer_removed            0          0        0
    buffer_resized            1          0        2
    total                     2          0       46

    flow's data-path edits between the eco and its last round: 0 inserted, 0 removed, 0 resized, 0 moved

After the eco alone the ``eco_final`` column holds ``-``. The ``rebuild``
column counts every cell of the rebuild's trunk as added, and
``report.json`` holds the same counts under ``edits``.

Stage ``eco`` replays onto a fresh copy of the previous ``final.odb`` as
the stages of section 7 do::

    $ mkdir -p build/cases/small_drop/fresh
    $ cp build/cases/small/out/final.odb build/cases/small_drop/fresh/
    $ cuamba-cts replay --config build/cases/small_drop/drop.toml \
        --changes build/cases/small_drop/eco/changes.tcl --stage eco \
        --database build/cases/small_drop/fresh/final.odb \
        --output build/cases/small_drop/fresh/eco.odb --compare build/cases/small_drop/eco/eco.odb
    cuamba-cts replay: stage eco against build/cases/small_drop/eco/eco.odb: 66 instances, 71 connected nets (157 terminals), 43 trunk nets with 292 wire segments, 363 vias and 140 patches compared, 0 differences

It took 11 s. The 66 instances show that the replay took the fill out, as
the eco did. Stage ``eco_final`` was not replayed for this guide.

9.3 What the eco refuses
------------------------

The eco exits with status 2 and writes nothing in the cases below. All
but the last are run on the small case by tests/tool/test_eco.py, and the
last by tests/unit/test_cli.py.

======================================= =======================================================
Case                                    Message
======================================= =======================================================
Clock pin moved in the abstract         ``part_a_pin_moved.lef: part_a: pin clk has shapes M5
                                        (23.964 0 24.036 0.3), the database's master M5 (19.964 0
                                        20.036 0.3); the eco needs the same outline and pins``
Larger outline                          ``part_a_outline.lef: part_a: outline 40 x 32 um differs
                                        from the database's 40 x 30 um; ...``
Configured cell in no library           ``CONFIG: trunk.buffers: cell BUFx99_ASAP7_75t_R is not in
                                        the Liberty files of corner slow``
Trunk cell moved by one site            ``moved.odb: digest: netlist, placement and routing digest
                                        ... differs from ... of final.odb in the previous report``
SPEF that refine was given              ``routed.spef: spef: SHA-256 differs from that of final.spef
                                        in the previous report, whose arrivals were timed with it``
Build output not refined                ``OUT/changes.tcl: --previous: holds the stages place, where
                                        a refined build output holds exactly place and final, in
                                        that order``
Output inside ``--previous``            ``OUT/eco: output: lies inside or contains the --previous
                                        folder, into which nothing is written``
Output that exists                      ``ECO: output: exists, and the eco writes a new folder``
``--previous`` given as ``--rebuild``   ``OUT: rebuild: is, lies inside or contains the --previous
                                        folder, whose edits are not a rebuild's``
No ``--spef``                           ``CONFIG: eco: --spef is required, since the routed database
                                        is timed from its parasitics``
======================================= =======================================================

The two abstracts of the first cases are written by the drop's
``views.py`` beside its other views. A configuration for the moved pin is
``drop.toml`` with part_a's ``lef`` pointed at
``tests/cases/small_drop/part_a_pin_moved.lef``::

    $ sed 's#tests/cases/small/part_a\.lef#tests/cases/small_drop/part_a_pin_moved.lef#' \
          build/cases/small_drop/drop.toml > build/cases/small_drop/pin_moved.toml
    $ cuamba-cts eco --config build/cases/small_drop/pin_moved.toml --previous build/cases/small/out \
        --database build/cases/small/out/final.odb --spef build/cases/small/out/final.spef \
        --rebuild build/cases/small_drop/rebuild --output build/cases/small_drop/eco_pin

It exited with status 2 after 23 s, since the abstract is compared with
the database in an OpenROAD session. The existing output, ``--previous``
given as ``--rebuild`` and the missing ``--spef`` exited with status 2 in
under a second. None of the four created its output folder, and the
first three changed no file under ``build/cases``.

A trunk cell whose master is in neither ``trunk.buffers`` nor
``trunk.delay_cells`` is refused too, since the eco characterizes and
resizes trunk cells as cells of the configured kit.

10 Limits
=========

The tool has the limits below. The README's known issues hold the figures.

* A rotated partition instance (R90, R180, R270 and the mirrored
  rotations) is rejected; R0, MX and MY are accepted.
* The eco sums the changes of a pair of candidates, each characterized on
  the kept trunk. A pair in which one part removes the driver of the
  other's pin is mispredicted, and only the timed check of its round
  catches it (section 9.1).
* The trunk rule on the kit's M6 and M7 is double spacing at the minimum
  width, since their width tables allow no double width (item 8).
* A mode other than the divider's has its corrections on its own leg to
  the merge mux only, and a test-leg round that moves a functional arrival
  by more than 2 ps is undone (items 24 and 25).
* The flow's later repair and routing move the leaves. Refine reads the
  routed database and corrects them. On the small case's stand-in flow it
  meets the bound with 0.8 ps to spare (item 23). On the reduced chip the
  divided branch comes out about 20 ps early after routing, which refine
  corrects (item 20).
* The tool does not touch the flow's data path, so setup between
  partitions after the flow's repair is only steered through the trunk's
  topology and setup recovery (items 1 and 4).
* ``refine`` and ``replay`` load the whole configuration, so
  ``design.database`` must still exist although they do not read it.
* No test has an instance name that holds a ``/`` of its own (item 17).

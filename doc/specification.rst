.. ------------------------------------------------------------------
.. specification.rst  cuamba-cts inputs, outputs and judged figures
.. ------------------------------------------------------------------

=========================
cuamba-cts specification
=========================

1 Function
==========

cuamba-cts builds the clock trunk of a hierarchical chip at the clock tree
step of the top level. It reads the placed top-level database, the partition
abstracts, each partition's timing model and latency table per corner, and the
constraints of every mode. It places and routes a buffered trunk from the
clock root to every partition clock pin and balances the arrival at the
partitions' registers at the slow and the fast corner at once, in every mode.
It writes a replayable change list, the trunk's placement and routing, a
report for each instance and corner, and a new database. When a partition is
hardened again in the same outline with new views, it rebalances the routed
trunk with the fewest edits that the new latencies allow, and appends them to
the change list.

Times are in ps, capacitances in fF, lengths in um and areas in um2 in every
file that the tool reads or writes, whatever the units of the Liberty, LEF or
database. The ASAP7 SDC is also in ps and fF.

2 Commands
==========

Every command takes ``--config FILE`` (section 3). The commands are listed
below.

============================== ===============================================
Command                        Action
============================== ===============================================
``cuamba-cts check``           Reads and checks every input, writes nothing
``cuamba-cts build``           Builds the trunk and writes the outputs of
                               section 6 into the output folder
``cuamba-cts refine``          Runs the last refine round on the flow's
                               routed and extracted database and appends the
                               ``final`` stage to the change list, or the
                               ``eco_final`` stage to that of an eco output
``cuamba-cts replay``          Applies one stage of a change list to a fresh
                               copy of a database, and with ``--compare DB``
                               compares the result with a reference database
``cuamba-cts eco``             Rebalances the routed trunk of a refined
                               output for new partition views with the
                               fewest edits, and writes a new output folder
                               whose change list ends with stage ``eco``
                               (section 5.7)
============================== ===============================================

The exit status is 0 on success, 1 when the trunk was built but a bar of
section 7 is missed (the report says which), 2 on bad or unsupported input,
and 3 when an OpenROAD session failed. On exit status 2 the message names the file, the object and the rule
(``FILE: OBJECT: RULE``), and nothing is written. The input database is never
written.

On exit status 3 the message names the failed session, gives the path of its
log at the place where the log is kept after the command has ended
(``log: PATH``), names the folder of kept working files, and shows the log's
last 25 lines. ``build`` and ``refine`` keep their working files beside the
output folder as ``NAME.failed`` (section 6), so the log lies in that folder,
in the subfolder where the session ran (``out.failed/sdc/sdc_func.log`` for
the SDC check of mode ``func``). ``check`` keeps its scratch folder
(``cuamba-check-*`` in the system's temporary folder) after a failed session,
and deletes it otherwise. A fault that the tool finds outside a session's
process, such as ``openroad`` missing from PATH or a trunk net that a
session left unjoined (section 5.6), has no log line.

The options beyond ``--config`` are listed below.

=========== =================== ===============================================
Command     Option              Meaning
=========== =================== ===============================================
check       ``--database DB``   Placed top level, in place of
                                design.database
build       ``--database DB``   Placed top level, in place of
                                design.database
build       ``--output DIR``    Output folder, in place of design.output
build       ``--threads N``     Most OpenROAD threads at once
refine      ``--database DB``   The flow's routed and extracted top level
refine      ``--output DIR``    Output folder of the build, in place of
                                design.output
refine      ``--spef FILE``     Its parasitics
refine      ``--threads N``     Most OpenROAD threads at once
replay      ``--changes FILE``  Change list
replay      ``--stage NAME``    Stage to apply, ``place`` by default
replay      ``--database DB``   Fresh copy of the database the stage expects
replay      ``--output DB``     Database to write
replay      ``--compare DB``    Reference to compare the result with
eco         ``--previous DIR``  Refined build output whose trunk the database
                                holds
eco         ``--database DB``   That output's routed and extracted top level
                                (its ``final.odb``, or a copy)
eco         ``--spef FILE``     Its parasitics
eco         ``--rebuild DIR``   Refined output of a full build on the new
                                views, whose edits the report counts beside
                                the eco's (section 6.3)
eco         ``--output DIR``    Output folder, which must not exist yet
=========== =================== ===============================================

Every option of ``eco`` is required. Its configuration names the new views,
and ``design.output`` is not used.

Paths given as options count from the current folder, and paths in the
configuration file from the file's folder.

The tool runs at most N OpenROAD threads at once. N is ``--threads``, else
the environment variable CUAMBA_THREADS, else 3, and ``check`` and
``replay``, which take no ``--threads``, read CUAMBA_THREADS in the same
way. Each routing session (the trunk's realization and the edit session of
every refine round) runs N threads. Every other session runs one thread,
and the sessions that the tool starts side by side (the SDC check, the
divider delays, the pair timing and the timing of each mode and corner) run
at most min(N, 4) at once, so with N = 1 they run one after another. A value
of CUAMBA_THREADS that is not a whole number of 1 or more stops every command
with exit status 2 and the message ``cuamba-cts: CUAMBA_THREADS: RULE``
before any session.

The input is rejected in each of these cases:

* a partition instance that is rotated (R90, R180, R270 or a mirrored
  rotation); R0, MX and MY are accepted,
* a partition instance that is not placed,
* a latency table that lacks a configured corner, has fewer than three slew
  points in a corner, has slews that do not increase, or whose slew range
  does not contain the target slew,
* a partition clock pin that the abstract lacks,
* a cell with a pin on a clock net that is dont_touch (ODB-0369 and ODB-0370
  would stop the edit),
* an SDC file that the timer cannot read,
* a merge mux input that its mode's constraints do not select, or another
  mode's input that they select as well (section 3),
* an output that ``refine`` has already refined (its change list ends with
  stage ``final`` or ``eco_final``),
* a routed database given to ``refine`` in which the wire of a trunk net
  does not join every pin of the net (section 5.6),
* an unknown key, a missing key or a wrong type in the configuration.

``eco`` also rejects its input in each of the cases below.

* ``--previous`` or ``--rebuild`` is not a refined build output. It lacks
  ``changes.tcl``, ``trunk.json``, ``trunk.def`` or ``report.json`` (and
  ``plan.json`` for the rebuild), its change list does not hold exactly
  the stages ``place`` and ``final``, in that order, or its report does not
  record the digests of ``final.odb`` and ``final.spef`` (section 6.2). An
  eco output is therefore refused as ``--previous``, and so is an output
  refined by a release that did not record the digests.
* ``--rebuild`` and ``--previous`` are the same folder, or one lies inside
  the other.
* ``--output`` exists, or lies inside ``--previous`` or ``--rebuild``, or
  contains either of them.
* The database's netlist, placement and routing digest (section 6.1) differs
  from the one that the previous report records for ``final.odb``, or the
  SHA-256 of the file given as ``--spef`` differs from the one that it
  records for ``final.spef``. A SPEF extracted again from the same database
  is refused too, because the previous arrivals, which are the aims of the
  eco, were timed with the output's own.
* The previous report has no ``final`` row for a leaf, mode or corner that
  the database and the configuration give.
* The database's trunk is not the one that the previous change list left.
  A cell or net of the previous output's ``trunk.def`` is missing from the
  database, or has another master, location, orientation or set of pins, or
  the database holds a cell or net named ``cuamba_*`` that the DEF lacks.
* A trunk net's wire does not join every pin of the net (section 5.6).
* A configured abstract differs from the partition master in the database
  (section 8.1) in its outline, or in the layer or shapes of a pin, a moved
  clock pin included, or it adds or lacks a pin.
* A master is missing. The master of a trunk cell in the database, or a
  configured trunk cell, is not in the database's libraries or in the
  Liberty files of every corner.
* ``--spef`` is not given, or the database or the SPEF does not exist.

3 Configuration
===============

The configuration is one TOML file. Relative paths count from the folder of
the file, and ``$NAME`` expands from the environment. An unknown key is an
error. An example follows.

.. code-block:: toml

   [design]
   database = "../build/top/3_place.odb"   # placed top level, read only
   output   = "../build/cuamba"            # written by build and refine
   lef      = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"]
   rc_script = "$FLOW_HOME/platforms/asap7/setRC.tcl"   # layer RC for timing
   rcx_rules = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"   # extraction

   [balance]
   period_ps     = 500          # T of the functional root clock
   skew_fraction = 0.03         # bound in every mode is skew_fraction * period_ps
   target_slew_ps = 60          # one slew for every leaf, at the slow corner
   setup_guard_ps = 0.0         # setup recovery counts a pair failing below it

   [[corner]]
   name    = "slow"             # slow, fast or typical
   liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/*RVT_SS*"]
   derate  = 0.05               # early and late, cells and nets

   [[corner]]
   name    = "fast"
   liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/*RVT_FF*"]
   derate  = 0.05

   [[mode]]
   name = "func"
   sdc  = ["../flow/top/func.sdc"]

   [[mode]]
   name = "test"
   sdc  = ["../flow/top/test.sdc"]

   [clocks]
   root_net = "clk_root"        # output net of the root mux, the trunk root

   [[clocks.divider]]
   instance  = "u_div"          # register; its clock pin is a trunk node
   clock_pin = "CLK"
   mode      = "func"           # the mode whose leaves it feeds

   [[clocks.merge]]
   instance = "u_bypass"        # a mux with one input per mode
   inputs   = { func = "A", test = "B" }
   output   = "Y"

   [[partition]]
   master    = "hdr_parser"
   lef       = "../build/partition/full/hdr_parser/views/hdr_parser.lef"
   clock_pin = "clk"
   latency   = "../build/partition/full/hdr_parser/views/hdr_parser.latency.json"
   liberty   = { slow = "...hdr_parser_slow.lib", fast = "...hdr_parser_fast.lib" }

   [trunk]
   buffers      = ["BUFx4_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R",
                   "BUFx8_ASAP7_75t_R", "BUFx12f_ASAP7_75t_R"]
   delay_cells  = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R",
                   "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]
   layers       = ["M6", "M7"]  # routing range of every trunk net
   ndr          = { width = 1, spacing = 2 }   # M6 and M7 allow no 2x width
   max_fanout   = 8
   grid_um      = 5.0           # embedding grid
   halo_um      = 2.0           # kept free around partitions and macros
   dont_touch_nets = []         # nets and their cells that the tool must
                                # leave alone, in addition to the database's

Each key is described below.

=========================== ======== =========================================
Key                         Type     Meaning
=========================== ======== =========================================
design.database             path     Placed top-level database (.odb)
design.output               path     Output folder
design.lef                  paths    Technology LEF, read for layer data only
design.rc_script            path     Tcl with set_layer_rc for every layer
design.rcx_rules            path     Extraction rules of the trunk nets; by
                                     default rcx_patterns.rules beside
                                     rc_script
balance.period_ps           float    Functional period T
balance.skew_fraction       float    Skew bound as a fraction of T
balance.target_slew_ps      float    Slew at every leaf clock pin, slow corner
balance.setup_guard_ps      float    Setup slack below which recovery counts
                                     a pair as failing (section 5.5); at
                                     least 0, and 0 when left out
corner.name                 string   slow, fast or typical
corner.liberty              globs    Kit Liberty files of the corner
corner.derate               float    Early and late derate of cells and nets
mode.name                   string   Mode name
mode.sdc                    paths    SDC files of the mode, read in order
clocks.root_net             string   Net that the trunk starts from
clocks.divider              table    Clock divider register and its mode
clocks.merge                table    Mux with one input pin per mode
partition.master            string   Partition master name
partition.lef               path     Abstract
partition.clock_pin         string   Clock pin of the master
partition.latency           path     Latency table (section 4)
partition.liberty           table    Timing model per corner name
trunk.buffers               strings  Buffers the trunk may use
trunk.delay_cells           strings  Delay cells the trunk may use
trunk.layers                strings  Routing layers of trunk nets
trunk.ndr                   table    Width and spacing multipliers of the
                                     layers' minimum; on a layer with a
                                     width table the widest legal width
                                     not above the request is taken
trunk.max_fanout            int      Largest fanout of one trunk driver
trunk.grid_um               float    Embedding grid pitch
trunk.halo_um               float    Keep-out around partitions and macros
trunk.dont_touch_nets       strings  Extra nets that the tool leaves alone
=========================== ======== =========================================

A corner named ``slow`` and one named ``fast`` must be present. The skew
bound is the same in every mode, ``skew_fraction * period_ps``, also in a mode
whose clock runs at another period.

Each ``clocks.merge`` entry gives, for every mode, the input pin of the mux
that passes that mode's clock. ``check`` and ``build`` compare it with the
constraints before anything is built or written. For each mode, one session
at the slow corner reads the mode's SDC files on the placed database, with
``::clock_tree_built`` unset, and a configured input counts as selected in
that mode when at least one of its timing arcs to the mux output
(``clocks.merge.output``) is left enabled. An arc is disabled by a constant
of the mode, as set by ``set_case_analysis``, ``set_logic_zero`` or
``set_logic_one`` and propagated by the timer through the select logic, or
by ``set_disable_timing``. Modes are taken in the order of the
configuration, and muxes in the order of their entries. In every mode the
mode's own input must be selected, and the configured input of any other
mode must not be. The configuration is rejected in the cases below, with the
configuration file as ``FILE`` and ``clocks.merge[INSTANCE].inputs.MODE`` as
``OBJECT``, MODE being the mode whose timing found the fault.

================================= ===========================================
Case                              Rule
================================= ===========================================
The mux has no such pin           ``INSTANCE has no pin PIN``
The pin has no arc to the output  ``pin PIN has no timing arc to the mux
                                  output OUTPUT``
The mode does not select its pin  ``pin PIN is not selected in mode MODE,``
(inputs swapped, for example)     ``whose constraints select PINS of``
                                  ``INSTANCE``, PINS being the selected
                                  configured pins joined by ``and``, or
                                  ``no configured input``
The mode also selects the pin of  ``mode MODE selects pin OTHER of mode``
another mode (no constant on the  ``OWNER as well as PIN; its constraints``
select)                           ``must select one input``
================================= ===========================================

4 Latency table
===============

Each partition master has one latency table, a JSON file written by the
partition flow. Its format name is ``cuamba-latency/1``.

.. code-block:: json

   {"format": "cuamba-latency/1",
    "generated_by": "flow/scripts/views/latency_table.tcl",
    "master": "hdr_parser", "clock_pin": "clk", "sinks": 2310,
    "corners": {
      "slow": {"pin_cap_ff": 3.1,
               "points": [{"slew_ps": 25.0, "mean_ps": 212.4,
                           "min_ps": 196.0, "max_ps": 229.8}]},
      "fast": {"pin_cap_ff": 2.9, "points": []}}}

The fields are listed below.

================= ============================================================
Field             Meaning
================= ============================================================
sinks             Number of register and SRAM clock pins in the partition
pin_cap_ff        Capacitance of the clock port's net inside the partition
slew_ps           Transition set on the clock port
mean_ps           Mean late arrival at the sinks, from the clock port
min_ps, max_ps    Earliest and latest late arrival at the sinks
================= ============================================================

Arrivals are taken with the partition's own extracted parasitics, one corner
loaded in the session, 5% late derate on cells and nets and 10% on the
fakeram instances, which have one timing view. Every corner has at least three
points with increasing slew. In every point ``min_ps <= mean_ps <= max_ps``
must hold, equal values included, and a point out of this order is refused.
A corner without ``pin_cap_ff``, or a point without one of its four fields,
is refused with the rule ``missing field``. The mean is the partition's
latency. Between points it is interpolated linearly in slew. Outside the
range it is extrapolated from the two end points, and the report marks the
leaf.

5 Method
========

5.1 Leaves and nodes
--------------------

A leaf is a clock sink of the trunk: a partition clock pin, whose latency is
taken from its master's table at the slew that it receives, or a top-level
register clock pin, whose latency is zero. Copies of one master share one
table, so their internal latency is never tuned per copy. A leaf's location is
its pin's centre after the instance's orientation is applied.

The clock divider's clock pin is an internal node. In the divider's mode its
required arrival at each corner is the mode's target less the delay from the
divider's clock pin to the merge mux input, timed on the placed database with
every gate between them, less the mux, the subtree behind the mux and the
latency of that subtree's leaves. Where the root cannot deliver that
early, the target of the mode moves later and every other branch is padded.

The target of a mode and corner is the latest arrival among its partition
leaves. Top-level registers are balanced to it where a merge allows, and are
reported but not counted in the skew.

A merge mux has one input per mode. The leg from the trunk to the input of a
mode other than the divider's is a branch of its own, and offsets of that mode
are corrected on that leg alone. Offsets of the divider's mode are corrected
upstream of the divider or in the subtree behind the mux. After each move,
both modes are timed again.

A correction on the leg to a merge mux input (the test leg) changes no net
that another mode's leaves use. The leg's first cell, whose input pin loads
the net where the leg joins the trunk, is neither resized, swapped, moved
nor removed, and no cell is inserted on that net, because a new load there
would move every functional arrival behind it. A removal of that cell would
join the leg's first net onto the net where it joins, with the same effect.
The leg's own nets, from the first cell's output to the mux input, take the
corrections. The divider's leg is not held to this. A cell that it adds on
its joining net moves the test-mode arrival of every leaf but the divided
one by the same amount (2.6 ps at the slow corner in the first round of the
full chip's build), and the test leg then corrects the divided leaf without
moving functional arrival, so the rounds cannot swing between the modes.

5.2 Delay model
---------------

Every subtree carries a delay pair (slow, fast) from its input pin to its
leaves' arrivals, an input capacitance pair and the change of that delay per
ps of input slew. Slews are carried from stage to stage, and a chain whose
slew at a partition pin exceeds the target slew is not used. A stage is a trunk cell and
the wire that it drives. Cell delay and output slew are the rise arcs of the
cell's NLDM tables, interpolated bilinearly in input slew and load and
extrapolated linearly outside them. Wire delay is the Elmore delay
``r * l * (c * l / 2 + C_load)`` with the layer's resistance and capacitance
per um of the trunk rule, its spacing included, and wire slew is
``sqrt(s_in**2 + (ln 9 * t_wire)**2)``. The resistance and capacitance are
extracted from a probe wire drawn with the trunk rule on each trunk layer,
and do not change between corners in this kit. The latency tables hold
derated arrivals, so the derate is taken out of them before they are added
to the trunk's underated delays.

5.3 Two-corner merge
--------------------

Two subtrees are merged so that both components of their delay pairs agree.
Wire adds nearly the same delay at both corners, while cell delay scales with
the corner, so the slow to fast difference is set by cells and the rest by
wire. A merge chooses, for each branch, the wire length (at least its share of
the subtrees' Manhattan distance), the buffer stages and the delay cells.
Among the combinations whose residual is within the merge tolerance at both
corners, the one with the least added cell area is taken, and then the one
with the least wire. A merge with no such combination within the stage and
detour limits raises ``InfeasibleMerge``. Extra length on a branch is a
detour, and is always realized by placing a stage off the direct path so that
the pin positions force the length, never by a wire that a router could
straighten.

5.4 Topology and embedding
--------------------------

The topology follows the clustering algorithm of "A Clustering-Based
Optimization Algorithm in Zero-Skew Routings" (section IV), on a nearest
neighbour graph whose distance between two subtrees is the cost of merging
them, followed by its improvement step (section V) on subtrees of up to six
nodes under the sum of the merge costs. As in the paper, where two subtrees
of unequal delay are a wire detour apart rather than their Manhattan
distance, the distance is the merge's own cost, not the distance of their
locations.

The merge cost is the sum of:

- the wire length through legal area, detour included;
- the cell area of the balancing elements, at 200 um of wire per um2;
- 100 um per ps of residual above the merge tolerance;
- the setup cost of the clock path that the merge's branches add below the
  merge point. A path between two partitions loses the slow corner's
  derate times the clock path that its launch and capture do not share,
  and a branch is unshared for exactly the pairs of leaves that have one
  end below it. A branch of slow delay d costs
  ``100 um/ps * derate * d * W_cut / W_total``, where ``W_cut`` is the
  weight of the leaf pairs that it separates and ``W_total`` the weight of
  every pair.

The pair weights come from the worst setup slack ``s`` between the two
partitions at the slow corner in any mode, timed on the placed database with
ideal clocks before the trunk exists (one OpenROAD session per mode): a pair
weighs ``max(0.1 T - s, 0.05 T)``, summed over both directions, and a pair with
no path between its partitions weighs nothing. A divider's clock pin and a
merge mux input stand for the partitions behind the mux, and a top-level
register for none. Where no pair has a path, every pair of partition leaves
weighs 1. The effect is that delay which balances a generated clock, or a
group of leaves far from the rest, stands once on the path that the leaves
it delays share, and that partitions with critical paths between them are
joined low in the tree.

A merge mux input that serves one mode alone (the test input of
the bypass mux) is left out of the clustering and joins the tree of the
other leaves at its top, so that its whole path from the root is a branch of its own that no
other leaf uses, as the architecture requires of the test leg.

The tree is then embedded top-down. Every trunk cell stands on a free site of the site
map, which holds the channels and free top-level area and excludes partitions
and macros with their halos, blockages, placed cells and the cells of
dont_touch nets. A wire may cross a partition on the trunk layers within the
longest unbuffered length, which follows from the target slew at the slow
corner.

5.5 Realization, timing and refinement
--------------------------------------

The tool creates the cells and nets, legalizes the new cells with every
other cell locked, routes the trunk nets alone on the trunk layers with the
trunk rule, extracts them, and times each mode and corner in an OpenROAD
session of its own. Such a session sets the Tcl global
``::clock_tree_built`` to 1 before it reads the mode's SDC files, as the
flow does after its own tree, so a clock that the constraints create only
once the tree is built (the divided clock of the test chip) exists and the
paths that it clocks are timed. The sessions on the placed database before
the trunk, for ``cuamba-pairs/1``, for the divider's delay and for the SDC
check, leave it unset. The trunk cells are written with the placement status FIRM (FIXED in DEF),
because the flow's later legalization pads cells and would move an abutting
trunk cell off the end of its wire. Extraction follows the kit's layer RC
script, as the flow's does, since that script also sets the via resistances.
A routed database is timed from its SPEF, which must annotate every driver
that has a load. A driver without one (a dummy clock load of the stock tree,
whose output has no net) is passed over, as the judge passes it over.
A leaf's arrival is its pin arrival plus its latency at the slew it
receives. A refine round corrects each leaf's offset from its mode's target
on the part of its path that it does not share, by a delay cell, a buffer
size or a detour stage. A resize stays within the cell's own kind, buffer or
delay cell, read from its master, also after a detour has moved it. A
detour's predicted delay includes the slower input edge that the longer wire
from the stage's driver gives it, and a detour is not offered when that edge
would end over the target slew at the slow corner and more than 1 ps
(``DETOUR_SLEW_MARGIN_PS``) slower than its timed edge. A move is rejected
when it creates an inter-partition hold violation in any mode or corner, or
moves another mode's arrival.

Once every mode and corner is within the bound and the worst inter-partition
setup slack is below the setup guard G (``balance.setup_guard_ps``), a round
without corrections may shift a partition's arrival to recover that slack. G
covers the optimism of the tool's timing on the partitions' timing models
against a flat timing of the chip, so a pair counts as failing below +G ps
rather than below 0. Its candidates are the moves of a correction (a delay
cell or buffer inserted, a cell resized, or a detour stage) on the unshared
path of any partition leaf, and a delay cell or buffer inserted at, or a
resize of, any trunk cell on a partition leaf's path, shared or not, since
partitions that one stage drives together have no unshared path of their
own. A move at a shared cell changes every leaf behind it. On one mode's own
leg to a merge input, a move on a net that another mode also uses is left
out, as for a correction, and a move that changes one mode alone is timed in
a round of its own. Of those whose predicted skew in every mode and corner
is no higher than the bound less 2 ps (``RECOVERY_SKEW_MARGIN_PS``), or than
its skew before the move where that was higher, which keep hold, leave the
worst setup slack no lower and raise the setup sum by more than 1 ps, the
one with the highest sum is taken, then the one with the highest worst
slack, and then the one with the least cell area (that of the inserted or
new cell, none for a detour). The setup sum is the sum of min(0, s - G) over
every pair, mode and corner, where s is the pair's predicted setup slack, so
with G = 0 it is the sum of the negative slacks. The worst setup slack is
min(s) with no guard. One such move is made a round. The error of the
predicted delay is covered by the timed check below, not by the 2 ps.

A cell that a round inserts at a pin stands 3 um up the net towards its
driver (or half way, on a shorter net), so that no trunk net is left a few
tens of nm long between abutting cells, which the flow's router, held to the
trunk layers for clock nets, can leave unrouted.

Each round is checked again on its timing, and a round that creates or
worsens an inter-partition hold violation is undone and planned again
without the moves that reached that path. A round made on the test leg alone
is undone and planned again without its moves, with the reason
``mode_conflict``, when its timing moves the arrival of any leaf of another
mode at either corner by more than 2 ps (``ARRIVAL_NOISE_PS``). The margin
is for coupling. A rerouted wire changes the capacitance of its untouched
neighbours, and on the small case a buffer inserted on the divider's leg
moved the test-mode arrival behind the bypass mux by 1.2 ps through the mux
output net, which both modes use. A round whose rerouting takes a trunk net
off the trunk layers for longer than pin access allows (2 um of wire for
each pin of the net) is undone and planned again without any of its moves. A
round whose timing leaves a mode and corner over the bound with a skew more
than 2 ps (``ARRIVAL_NOISE_PS``) above its skew before the round is undone
and planned again without any of its moves, with the reason ``timed_worse``.
A setup recovery round is also undone in that way when its timing leaves any
mode and corner above max(bound - 2 ps, its skew before the round). The
comparison has no noise margin, so a skew exactly at that ceiling keeps the
round. A correction on one mode's own leg is made in a round of its own. A
move is a cell with its kind of change and its new master or location, so a
cell whose move was undone may still take another. Rounds stop when every
leaf is within the bound, setup and hold are not improved further, no move
helps, or three rounds have been undone. An undone round is kept under
``rejected/STAGE_N_tryK/`` with its edits and, where it was timed, its
timing. Every residual above the bound gets one reason from the list below.
A round that is undone gives its reason to the leaves whose arrival its
moves changed, in every mode they changed, and when it corrected the latest
leaf of a mode at either corner, which sets the mode's target, to every leaf
of that mode. A reason that a later round's planning gives a leaf takes the
place of the undo's.

================= ============================================================
Reason            Meaning
================= ============================================================
corner_ratio      The slow to fast ratio needed is beyond every cell and wire
                  combination on the unshared path
min_delay         The leaf must arrive earlier, and no edit at its pins takes
                  off as much delay as it needs (``eco`` only)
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
timed_worse       The round that made the correction was undone because its
                  timing left a mode over the bound and worse than before
round_limit       The rounds stopped, at six made or three undone, before a
                  round settled the leaf
not_counted       A top-level register, which is reported but neither counted
                  in the skew nor corrected
step_size         The residual is smaller than the smallest available step
================= ============================================================

5.5.1 Round control
~~~~~~~~~~~~~~~~~~~

The rounds of ``build`` and ``refine`` are run by the module ``rounds``. It
is given the OpenROAD session as an object and imports nothing from
OpenROAD, so the rounds can run on a stand-in session. ``MAX_ROUNDS`` and
``MAX_REJECTIONS`` hold the limits above on rounds made and undone. The calls
are listed below.

================== ============================ ==============================
Call               Arguments                    Result
================== ============================ ==============================
``refine_rounds``  ``inputs, trunk, session,    ``(analysis, timings,
                   work, database, stage,       database)`` of the last kept
                   spef=None``                  round, with every residual's
                                                reason set. ``trunk`` is
                                                updated in place
``time_database``  ``session, config,           ``{(mode, corner): timing}``,
                   database, folder,            read as
                   spef=None``                  ``refine.collect_timing``
                                                reads it
``check_round``    ``inputs, trunk, planner,    ``(analysis, rejection)`` of a
                   timings, after_timings,      timed round. The analysis is
                   analysis``                   None when a hold path broke,
                                                and the rejection None when
                                                the round is kept
``missed_bars``    ``analysis, timings``        One sentence per missed bar,
                                                empty when every bar is met
``database_after`` ``result, folder, default``  The database that a session
                                                names when it exists, else
                                                ``folder / default``
``spef_after``     ``result``                   The SPEF that a session names
                                                when it exists, else None
``round_files``    ``work, stage``              Paths that an edit session of
                                                the stage replaces
``save_round``     ``work, stage``              ``(keep, saved)``, the copies
                                                in ``work/.undo`` and the
                                                paths copied
``restore_round``  ``work, stage, keep,         None. The saved files are put
                   saved``                      back and those that the edit
                                                made are deleted
``set_aside``      ``work, stage, number,       ``rejected/STAGE_N_tryK``,
                   attempt``                    holding the round's edits and
                                                timing
``undo_round``     ``work, stage, keep, saved,  The folder of ``set_aside``,
                   trunk, trunk_before,         after the files and ``trunk``
                   number, attempt``            are put back
================== ============================ ==============================

A rejection is a ``Rejection(moves, reason, leg, details)``. ``moves`` are
the move keys that are banned, ``reason`` is one of the reasons above,
``leg`` names the mode of a ``mode_conflict`` round and is None otherwise,
and each detail is printed to standard error as ``cuamba-cts: STAGE round
N undone, DETAIL (STAGE_N_tryK)``, with ``on the LEG leg`` after the round
number when ``leg`` is set.

``inputs`` must hold ``config`` (with ``balance.bound_ps``, ``mode_names``
and ``corner_names``), ``tables`` (a ``LatencyTable`` per master), ``tech``
and ``site_map``. The site map is copied before each round and put back when
the round is undone. The session must provide the members below.

================= ============================ ===============================
Member            Arguments                    Use
================= ============================ ===============================
``time_all``      ``config, database,          Returns the ``cuamba-timing/1``
                  folder``, and ``spef=``      documents or their paths, as a
                  only when a SPEF is given    list or a dict, or None, in
                                               which case the ``*.json`` files
                                               of ``folder`` are read
``apply_edits``   ``config, database,          Applies a ``cuamba-edits/1``
                  edits_json, work``           file and returns
                                               ``{"database": PATH, "spef":
                                               PATH}``. In the final stage a
                                               round whose SPEF does not exist
                                               stops with ``CuambaError``
``OffRangeError`` Exception class              Raised by ``apply_edits`` when
                                               a trunk net left the trunk
                                               layers
================= ============================ ===============================

5.6 Trunk connectivity
----------------------

The wire of every trunk net must join all of the net's pins. The tool checks
this on the database that ``refine`` is given, where a failure is bad input
(exit 2), and on each database that its own sessions write, after the last
round of ``build`` and of ``refine``, where a failure is a failed session
(exit 3). The message names the first net that fails and how.

Each wire segment counts as its centre line widened by half the layer's
width on every side, each patch as its rectangle, and each via as a point on
its bottom and top layers that joins the two. Shapes on one layer that touch
or overlap are joined. A pin is reached when a shape on one of the pin's
layers touches one of its rectangles, and a pin's own metal joins every
shape that reaches it. A net fails when it has no wire, when a pin is not
reached, or when the pins fall into more than one joined group. A piece of
wire that reaches no pin is not a failure. The trunk nets are the root net,
the output net of each merge mux and every net whose name begins with
``cuamba_``, and nets are checked in the order of their names.

5.7 Eco
-------

A partition that is hardened again in the same outline and with the same
pins leaves the top placement legal, and only its timing model, latency
table and clock-pin load change. ``eco`` rebalances the trunk of a refined
output for such views on the routed and extracted top level that the
output's last stage left. It keeps the trunk's topology and every cell whose
branch needs no change, and writes a new output folder, which holds the
previous one's files and the stage ``eco``::

    cuamba-cts eco --config NEW.toml --previous OLD_DIR --database OLD_DIR/final.odb \
        --spef OLD_DIR/final.spef --rebuild REBUILD_DIR --output ECO_DIR

5.7.1 Required change
~~~~~~~~~~~~~~~~~~~~~

The kept trunk is timed on the given database and SPEF with the new timing
models, each mode and corner in a session of its own (section 5.5), into
``timing/eco_0``. The new models give the new clock-pin loads, so every leaf
that shares a driver with a changed partition is timed with the load that
the new pin leaves on that driver. A partition leaf's arrival takes its
latency from the new table at the slew that it receives.

The aim of every leaf, mode and corner is its leaf arrival in the previous
report (stage ``final``) moved by the shift t of the corner, and its required
change r is the aim less the new arrival. A counted leaf is changed when
abs(r) exceeds ``ECO_TOLERANCE_PS`` (2.0 ps) in any mode and corner. The
tolerance is the coupling noise of section 5.5, below which a timed shift
cannot be told from an edit's own. Leaves whose required change is within it
get no edit, siblings of changed leaves included.

The shift is one pair (t_slow, t_fast) for every leaf and mode, so it changes
no skew and no inter-partition path. It saves edits when a drop moves every
copy of one master alike, because delaying the few other branches then
takes fewer edits than speeding up every copy, and a copy with too little
removable delay cannot be sped up at all. The shift moves the partitions
against the top-level registers and ports by t, as a rebuild moves them.
Two shifts are tried. The first is zero. The candidates for the second are
the leaves' own changes of arrival, the pair (-r_slow, -r_fast) that the
zero shift gives each counted leaf in each mode. The candidate that leaves
the most counted leaves with abs(r) at most ``ECO_TOLERANCE_PS`` at both
corners in every mode is taken, ties going to the least abs(t_slow) +
abs(t_fast), then to the lower t_slow and then to the lower t_fast. The plan
of section 5.7.3 is made for each shift. The plan with fewer unmatched
changed leaves is kept, then the one with fewer edits (a pair counts as
two), then the one with the zero shift. The count of leaves only proposes
the second shift, since changed leaves that share a pin may need one edit
where each branch left outside the shift needs its own. The required
changes of both shifts and the shift kept are written to
``eco/required.json``.

5.7.2 Candidate edits
~~~~~~~~~~~~~~~~~~~~~

An edit pin is the input pin of a trunk cell or a leaf pin. The kinds of
candidate at an edit pin p are listed below, in two groups.

===== ===================== ==================================================
Group Kind                  Candidates at p
===== ===================== ==================================================
1     delay_cell_resized    The delay cell whose input is p, to each other
                            delay cell master
1     buffer_resized        The buffer whose input is p, to each other buffer
                            master
1     swapped               That delay cell to each buffer master, or the
                            buffer whose input is p to each delay cell master
1     detour_shortened      The stage at p, where it has a detour, moved
                            towards the straight line between its driver and
                            its load by 5, 10, 20, 40 and 80 um, never past it
1     detour_lengthened     The stage at p moved off its direct path as a
                            refine detour is (section 5.5)
1     delay_cell_added      Each delay cell master inserted at p, placed as a
                            refine insertion is
1     delay_cell_removed    The delay cell whose input is p removed, its
                            loads joined to its input net
2     buffer_removed        The buffer whose input is p removed in the same
                            way
2     buffer_added          Each buffer master inserted at p, on the free
                            site nearest the middle of the straight line
                            from p's driver to p
===== ===================== ==================================================

A detour move applies to a stage that drives one load, with the reach of
section 5.5. A buffer resize lets a path of buffers alone be sped up without
a change in its number of stages. Every candidate is characterized at both
corners with the delay model of section 5.2, from the timed arrivals and
slews of the kept trunk. Its change of arrival is taken over three stages:
the stage that drives p's net, whose delay and output slew change with the
load that the candidate leaves on it, the edited stage, and each stage whose
input slew the edit changes. The first term reaches every leaf below that
driver, siblings included. A changed slew at a partition pin changes its
latency by its table. Changes further down are left out, and the timed check
of the round covers them. A detour is characterized in the same way, so its
slow to fast ratio is that of its wire with the driving stage and not that
of the wire alone. A removed cell's input and output nets are taken as one
net routed straight from the driver to each load, since the router
straightens a wire between fixed pins.

5.7.3 Selection
~~~~~~~~~~~~~~~

The plan is made by the rules below, which fix the order of trial, the
acceptance test and the tie-breaks.

1. The changed leaves are taken one at a time, in order of decreasing
   largest abs(r) over modes and corners, ties by pin name. A leaf that an
   earlier edit has matched is skipped. A leaf that an edit moved without
   matching it is taken again at once, with its new r.
2. The edit pins of a leaf are the pins of its path, in the mode of its
   largest abs(r), whose counted users in every mode are all changed and not
   yet matched, and which the leg rules of section 5.1 allow. They are
   listed from the root end, so the first is the root of the leaf's changed
   subtree. A pin, and the cell whose input it is, take at most one edit in
   the plan.
3. Candidates are tried in four levels. The first level that holds a
   passing candidate gives the edit: group 1 singles, then group 2 singles,
   then pairs of group 1 candidates at two different edit pins, then a
   group 2 single paired with a group 1 single at another edit pin. Every
   single is therefore tried before any pair. Within a level the edit pins
   are taken from the root end, a pair at the higher of its two pins, and
   the first pin with a passing candidate gives the edit.
4. A candidate's change D is taken at every leaf that it reaches (section
   5.7.2), siblings below its driver included, and is zero elsewhere. A
   pair's D at a leaf is the sum of its two candidates' changes at that
   leaf, so a leaf below the higher pin alone gets that pin's change alone.
   The branch of a single is the set of leaves that use its pin, and that of
   a pair the union of the sets of its two pins. A candidate passes when
   every test below holds.

   a. Every leaf of the branch ends with abs(r - D) no larger than its
      abs(r), and at least one ends with abs(r - D) at most
      ``ECO_TOLERANCE_PS``, at both corners in every mode in which it uses
      a pin of the candidate. An edit at a pin shared by leaves of unequal
      r can thus take their common part and leave the rest to lower pins.
   b. Every other counted leaf ends with abs(r - D) at most the larger of
      ``ECO_TOLERANCE_PS`` and its abs(r) before the candidate.
   c. At the slow corner the slew at every pin whose slew the candidate
      changes is at most the target slew, or at most
      ``DETOUR_SLEW_MARGIN_PS`` above its timed slew where that was already
      above. The driver's load is within its Liberty maximum capacitance at
      both corners, and its fanout within ``trunk.max_fanout``.
   d. No inter-partition hold slack becomes negative, or more negative, as
      the refine planner predicts it (section 5.5).
   e. Every inserted or moved cell, and a resized or swapped cell that grows,
      finds free sites in the site map, where fill counts as free (section
      8.1).
   f. No mode and corner is pushed over the skew bound, or further over it.

5. Among the passing candidates of the chosen pin the key below is the
   least, compared item by item.

   a. The number of the branch's leaves that it leaves unmatched.
   b. The kind rank: delay_cell_resized and buffer_resized 1, swapped 2,
      detour_shortened and detour_lengthened 3, delay_cell_added 4,
      delay_cell_removed 5, buffer_removed and buffer_added 6. A pair ranks
      as its higher rank, then its lower one. A resize or a swap is
      therefore taken over a bare removal whenever both match the same
      leaves.
   c. The sum of abs(r - D) over the branch's leaves, modes and corners.
   d. The change of capacitance on the driver's net at the slow corner, as
      an absolute value.
   e. The cell area added, negative for a removal.
   f. The instance name, then the master name.

6. The chosen edit updates the predicted arrivals and slews, the trunk
   description and the site map, and r becomes r - D at every leaf. The
   leaves of its branch that end within ``ECO_TOLERANCE_PS`` at both
   corners in every mode are matched. The others keep their new r and
   their lower edit pins (rule 1).
7. A changed leaf that has no edit pin from the start gets ``shared_path``,
   or ``mode_conflict`` where a leg rule removed its pins. A leaf whose
   every candidate failed, or whose edit pins have all taken an edit, is
   judged by the candidates last tried for it. It gets ``slew_limit`` when
   each one failed test c, ``hold_limit`` when each failed c or d,
   ``no_free_site`` when each failed c, d or e, and ``min_delay`` when r is
   below -``ECO_TOLERANCE_PS`` at a corner and no candidate, pairs
   included, moves the leaf earlier there by abs(r) - ``ECO_TOLERANCE_PS``
   or more. It gets ``step_size`` when the least change that any candidate
   gives it at either corner is more than twice its abs(r), and
   ``corner_ratio`` otherwise. The leaf is unmatched, and the plan goes on
   with the next.

The candidates tried, the test that each failed and the edit chosen for
each branch are written to ``eco/plan.txt``.

5.7.4 Rounds and new target
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan is applied as rounds of stage ``eco`` with the round control of
section 5.5.1. Its edits on one mode's own leg go in a round of their own
after the others. Each round is timed and checked as a refine round is, and
an undone round bans edits as refine bans moves (section 5.5). A round that
creates or worsens an inter-partition hold violation bans only the edits
whose predicted change reaches a partition of the failing path, or every
edit of the round when none does. A round undone for ``mode_conflict``,
``route_limit`` or ``timed_worse`` bans every edit it made. Each banned edit
keeps the undo's reason, and the plan is made again, with the same shift,
from the same timing without them. An edit is keyed as a refine move is, so
a banned cell can still take an edit of another kind. The target of every
mode moves by the shift kept, since the aims are the previous arrivals moved
by it. A wholly new target is taken only where the timed skew of a mode and
corner is over the bound after the plan, because a changed leaf could not be
matched or the residuals added up. Refine rounds of section 5.5 then follow
in the same stage, with the mode's latest partition leaf as the target. They
make corrections only, without setup recovery, and the plan's rounds count
towards ``MAX_ROUNDS`` and ``MAX_REJECTIONS``. Stage ``eco`` is written even
when it makes no edit. Its edit sessions write ``eco.odb`` and ``eco.spef``,
which holds every net as in stage ``final``. New cells and nets are named by
section 6.1.

5.7.5 Fill
~~~~~~~~~~

The routed database is filled, and the design dump leaves the fill out of
the site map's obstructions (section 8.1). The first edit session of stage
``eco`` takes out every fill cell, as a round of stage ``final`` does, and
no session of the stage puts fill back, so ``eco.odb`` holds no fill, like a
build's ``trunk.odb``. The removal is written to the change list in the
stage's first round, before that round's cells are legalized, and a stage
without edits still makes it. Replay of the stage therefore removes the same
fill at the same point and adds none, and needs no step beyond the change
list. A replay onto a database without fill is refused by the stage's
digest. Stage ``eco_final`` handles fill as stage ``final`` does (section
6.1), round by round and in the change list.

5.7.6 Flow after the eco
~~~~~~~~~~~~~~~~~~~~~~~~

The flow treats ``eco.odb`` as it treats a build's ``trunk.odb``. With the
baseline's settings it runs the repair that follows the tree step, which
finds the free sites that it needs because the eco has taken the fill out,
routes the nets that the repair changed incrementally, keeping the trunk's
wires, and fills and extracts the result. ``cuamba-cts refine --output
ECO_DIR`` then runs the eco's last round on that database and its SPEF as
stage ``eco_final``, with the rules of sections 5.5 and 5.6. Refine of an
eco output also checks the given database's trunk against ``trunk.def`` by
the rule of section 2, and lists the flow's data-path edits (section 6.3).
Its report describes the database that is judged.

6 Outputs
=========

The output folder holds the files below.

==================== ==========================================================
File                 Content
==================== ==========================================================
changes.tcl          The change list (section 6.1)
trunk.def            Placement of the trunk cells and routing of trunk nets
                     after the last kept round
report.txt           Report per instance, mode and corner (section 6.2)
report.json          The same report for scripts
trunk.odb            The placed top level with the trunk, for the flow
==================== ==========================================================

``cuamba-cts refine`` adds ``final.odb`` and ``final.spef``, the routed
database after the last refine round and its parasitics, and appends stage
``final`` to the change list and its rows to the report.

``refine`` needs ``--spef``, writes stage ``final`` even when it makes no
edit, appends its rows to ``report.txt``, and leaves stage ``final`` in
``report.json``. It records in ``report.json`` the netlist, placement and
routing digest of ``final.odb`` (section 6.1) and the SHA-256 of
``final.spef``, which ``eco`` checks its inputs against (section 2).

Every edit session rewrites ``trunk.def`` from the database that it writes,
and an undone round puts back the file of the round before. ``build`` and
``refine`` write ``trunk.json`` once their rounds have ended. After either
command both files therefore describe the trunk of its last kept round,
cells inserted, resized and moved by refine rounds included, as
``trunk.odb`` or ``final.odb`` holds it.

The folder also keeps the working files of the run: the design dump
(``design.json``), the plan (``plan.json``), the trunk structure that refine
reads (``trunk.json``, format ``cuamba-trunk/1``), the edits and timing
files of each refine round (``edits/`` and ``timing/``) and of undone rounds
(``rejected/``), the SDC and divider
checks (``sdc/`` and ``divider/``), the probe wires' parasitics
(``probe_*.spef``), and the predicted against timed arrival of every leaf
(``prediction.txt``). After a failed session (exit 3) the working files are
kept beside the output folder as ``out.failed``, and the message names the
failed session's log in that folder (section 2).

An eco output starts as a copy of the previous folder. ``eco`` adds
``eco.odb``, which holds no fill (section 5.7.5), and ``eco.spef``, appends
stage ``eco`` to ``changes.tcl``, rewrites ``trunk.def``, ``trunk.json``,
``report.txt`` and ``report.json`` for stage ``eco``, and keeps the previous
report as ``previous.json``. Its working files go to ``eco/``
(``required.json``, ``plan.txt`` and the design dump of the given database),
beside the rounds' ``edits/`` and ``timing/``. ``refine`` on an eco output
adds ``eco_final.odb`` and ``eco_final.spef``, appends stage ``eco_final``
and its rows, leaves stage ``eco_final`` in ``report.json``, and records the
digests of those two files in place of those of ``final.odb`` and
``final.spef``. Nothing is written into ``--previous`` or ``--rebuild``.

6.1 Change list
---------------

The change list is a Tcl file of plain OpenROAD and odb commands that an
``openroad`` session sources with the database loaded. Names are
deterministic: ``cuamba_buf_N``, ``cuamba_dly_N`` and ``cuamba_net_N``, with
N counted from 1 in the order of a depth-first walk of the trunk from the
root, children in order of increasing instance name of their first leaf.
Cells and nets that a later round or stage adds take the next number above
the highest that the change list has used, in the order of the round's
edits, so the name of a removed cell or net is never used again.
Commands come in replay order: cells, nets, connections, placement, then the
trunk wires. Running the list twice on the same database in a row is an
error that the list detects at its start.

The list is divided into stages, each opened by a comment line of its own,
``# cuamba-cts stage: NAME``. The stage ``place`` applies to the placed
database at the clock tree step and creates the trunk. The stage ``final``
holds the last refine round's edits, applies to the flow's routed database,
and ends by rerouting the nets it touched. A round on a filled database
removes the fill cells before it places its cells, and puts fill of the same
masters back after a placement pass with every cell locked, which makes the
placer read the database again when several rounds are replayed in one
session. The stages ``eco`` and ``eco_final`` of an eco output apply to the
previous output's routed database and to the flow's routed database after
the eco, in that order. Stage ``eco`` removes the fill in its first round
and puts none back, and stage ``eco_final`` handles fill as stage ``final``
does (section 5.7.5). The list of an eco output thus holds ``place``,
``final``, ``eco`` and ``eco_final``. ``cuamba-cts replay --stage NAME``
applies one stage. The header records the tool version and a digest of the
netlist, placement and routing (the wire shapes of every net) that each
stage expects, and replay refuses a database whose digest differs.

6.2 Report
----------

The report has one row per leaf, mode and corner, with the columns below, and
a heading per mode and corner with its target, skew and bound.

================= ============================================================
Column            Meaning
================= ============================================================
instance          Leaf instance
master            Its master
clock             Clock that reaches it in the mode
pin_arrival_ps    Arrival at the clock pin from the root net's driver output
slew_ps           Slew at the clock pin
latency_ps        Latency at that slew (zero for a top-level register)
leaf_arrival_ps   pin_arrival_ps + latency_ps
offset_ps         leaf_arrival_ps less the mode and corner's target
elements          Balancing elements on the leaf's unshared path: delay
                  cells, buffer stages and detour stages, each with its
                  master, and a detour stage with its length
reason            Reason from section 5.5 where abs(offset) exceeds the bound
================= ============================================================

The JSON copy, format ``cuamba-report/1``, holds the same figures:

.. code-block:: json

   {"format": "cuamba-report/1", "stage": "place", "period_ps": 500.0,
    "bound_ps": 15.0,
    "modes": [{"name": "func", "corners": [{"name": "slow",
      "target_ps": 612.0, "skew_ps": 9.1,
      "leaves": [{"instance": "u_parser0", "master": "hdr_parser",
        "pin": "clk", "clock": "clk", "pin_arrival_ps": 401.2,
        "slew_ps": 58.3, "latency_ps": 212.4, "leaf_arrival_ps": 613.6,
        "offset_ps": 1.6, "extrapolated": false,
        "elements": [{"kind": "delay_cell", "instance": "cuamba_dly_3",
                      "cell": "HB2xp67_ASAP7_75t_R"},
                     {"kind": "detour", "instance": "cuamba_buf_7",
                      "cell": "BUFx4_ASAP7_75t_R", "length_um": 42.0}],
        "reason": null}]}]}],
    "trunk": {"buffers": 14, "delay_cells": 3, "detour_um": 42.0,
              "wire_um": 3120.0, "cell_area_um2": 21.4}}

After ``refine`` the JSON copy also holds ``written``, the database and SPEF
that the stage wrote, by file name in the output folder, with the digest of
the database in the form of the change list's header and the SHA-256 of the
SPEF as 64 hexadecimal digits. The field is missing before refine.

.. code-block:: json

   {"written": {"database": "final.odb",
                "digest": "INSTANCES-NETS-CRC32-ADLER32",
                "spef": "final.spef", "spef_sha256": "HEX64"}}

6.3 Edit counts
---------------

The report of an eco output counts the trunk edits by kind beside those of a
full rebuild, which is a build and refine on the drop's own start database
with the new views (``--rebuild``). Each kind is listed below.

==================== =========================================================
Kind                 Edit
==================== =========================================================
delay_cell_added     ``insert`` of a delay cell
delay_cell_removed   ``remove`` of a delay cell
delay_cell_resized   ``resize`` of a delay cell to another delay cell
swapped              ``resize`` of a delay cell to a buffer, or of a buffer to
                     a delay cell
detour_lengthened    ``move`` whose ``detour_um`` is positive
detour_shortened     ``move`` whose ``detour_um`` is negative
buffer_added         ``insert`` of a buffer
buffer_removed       ``remove`` of a buffer
buffer_resized       ``resize`` of a buffer to another buffer
==================== =========================================================

The eco's counts are those of the kept rounds of stages ``eco`` and
``eco_final``, read from ``edits/``. The rebuild's are read from its output
folder, where every cell of ``plan.json`` counts once, as ``buffer_added``
or ``delay_cell_added`` by its master (a detour stage is a buffer), and
every kept round of stages ``place`` and ``final`` counts by the table.
Undone rounds, under ``rejected/``, are not counted. ``report.txt`` ends
with one line per kind and a total, in the columns ``eco``, ``eco_final``
and ``rebuild``, and the rebuild's folder. Before refine the ``eco_final``
column reads ``-``.

Refine of an eco output also lists the flow's data-path edits between the
eco and its last round. A snapshot of ``eco.odb`` and one of the given
database, as ``replay --compare`` takes them, are compared over every cell
that is neither a trunk cell nor fill. The cells that the flow inserted,
removed or resized are listed by name and master, and the cells that it
moved are counted. The trunk edits and these edits are never added
together. ``report.json`` holds both, as below.

.. code-block:: json

   {"edits": {"rebuild": "../drop_rebuild/tool",
              "kinds": {"delay_cell_removed": {"eco": 1, "eco_final": 0,
                                               "rebuild": 0}}},
    "flow_edits": {"inserted": [{"instance": "hold1203",
                                 "master": "BUFx2_ASAP7_75t_R"}],
                   "removed": [], "resized": [{"instance": "_08412_",
                   "from": "BUFx2_ASAP7_75t_R", "to": "BUFx4_ASAP7_75t_R"}],
                   "moved": 14}}

Every residual above the bound in an eco output carries a reason from
section 5.5, as in a build. A changed leaf that the plan left unmatched
keeps the plan's reason unless a later round gives it another.

7 Judged figures
================

The figures below are read on the whole chip after routing and extraction,
by the judge, which is a fresh OpenSTA process for each mode and corner. It
reads the corner's Liberty files, the top's final netlist and each partition's
final netlist, links the chip flat, reads the top's SPEF and each partition
instance's SPEF by ``read_spef -path``, reads the mode's SDC, and sets 5% early
and late derates on cells and nets and 10% on instances that have only one
timing view. Clocks are propagated.

================================ =============================================
Figure                           Definition
================================ =============================================
Leaf arrival                     Of a partition instance: the mean late
                                 arrival, with the late derate, over every
                                 register and SRAM clock pin inside it, from
                                 the source of the mode's root clock,
                                 including the source latency of a generated
                                 clock
Leaf skew (mode, corner)         Largest less smallest leaf arrival over
                                 every partition instance. Top-level
                                 registers are reported, not counted
Port reference register (mode,   The pin that the port delays are
corner)                          referenced to, the register nearest the
                                 mean clock arrival as the constraints pick
                                 it, with its late and early arrival from the
                                 source of the mode's root clock, full
                                 derates. Reported, with no bar
Inter-partition path             A timing path whose launch register lies
                                 in one partition instance and whose capture
                                 register lies in another
Inter-partition setup failing    An endpoint inside a partition instance that
endpoint                         has an inter-partition setup path with
                                 negative slack in the func mode at the slow
                                 corner, full derates, common path pessimism
                                 removed
Inter-partition hold violation   An endpoint with an inter-partition hold path
                                 with negative slack in any mode at the slow
                                 or fast corner, full derates, common path
                                 pessimism removed
Trunk electrical violation       A slew, capacitance or fanout limit broken on
                                 a net from the root net down to the
                                 partition clock pins, at any corner
Top-level cell area              Sum of the areas of the top level's standard
                                 cells, without taps, end caps, fill and
                                 decaps; partitions are not counted
Noise band of a figure           The absolute difference of that figure
                                 between the baseline and the baseline's
                                 rerun with another router seed
================================ =============================================

The bars, for the tool's result against the baseline on the same placed
database, are listed below. For the parser drop, the eco result and the full
rebuild are each judged against the drop's own baseline and noise run.

========================================= ====================================
Figure                                    Bar
========================================= ====================================
Leaf skew, each mode, slow and fast       At most ``skew_fraction * T``
Trunk slew, capacitance, fanout           0 violations
Inter-partition hold violations           0, apart from listed ones shown to
                                          be unfixable by trunk edits
Inter-partition setup failing endpoints   At most half the baseline's
Top-level cell area                       At most 1.02 times the baseline's
Every other figure (slack, router DRC,    No worse than the baseline by more
wire length, power)                       than its noise band
Tool run time at full size, rerouting     Under 20 minutes
excluded
Replay onto a fresh database              The same netlist, placement and
                                          trunk wires
========================================= ====================================

8 Exchange files
================

The tool's Python side and its OpenROAD sessions exchange the JSON files
below. Each has a ``format`` field, and a reader refuses another format.

8.1 Design, ``cuamba-design/1``
-------------------------------

Written by the dump session from the placed database.

=============== ==============================================================
Field           Content
=============== ==============================================================
dbu_per_um      Database units per um
die, core       ``[x0, y0, x1, y1]`` in um
site            ``{"name", "width_um", "height_um"}`` of the standard rows
rows            ``[{"x0", "y0", "x1", "orient"}]``, one per row
blocks          Partitions and macros: ``{"name", "master", "kind"
                ("partition" or "macro"), "origin" (lower-left corner of
                the placed outline), "orient", "bbox",
                "placed", "dont_touch"}``
obstructions    Placed standard cells and blockages: ``{"bbox", "kind"
                ("cell", "blockage", "dont_touch"), "name"}``. Cells of
                LEF class CORE SPACER (fill, and in this kit the decaps)
                are left out, so the site map counts their sites as free.
                Taps and end caps (CORE WELLTAP, ENDCAP) are of kind
                ``cell``
root            ``{"net", "driver": "INST/PIN", "location": [x, y]}``
sinks           Every load of the root net and of a merge mux output:
                ``{"pin": "INST/PIN", "instance", "master", "kind"
                ("partition", "register", "divider", "merge" or
                "other"), "location", "net"}``. A load of kind
                ``other``, such as a data pin, stays on the root net
merges          ``{"instance", "inputs": {MODE: "PIN"}, "output_net",
                "location"}``
layers          ``{"name", "direction", "pitch_um", "width_um",
                "r_ohm_per_um", "c_ff_per_um", "rule_r_ohm_per_um",
                "rule_c_ff_per_um"}`` per routing layer, the last two from
                the probe wire of the trunk rule
dont_touch      Names of dont_touch nets and instances
digest          The database's netlist, placement and routing digest
                (section 6.1), which ``eco`` compares with the previous
                report's
masters         Every partition master of the database, as
                ``{NAME: {"size": [w, h], "pins": {PIN: [[layer, x0, y0,
                x1, y1]]}}}`` with the shapes in the master's frame. ``eco``
                compares a configured abstract with it to the database unit
=============== ==============================================================

8.2 Plan, ``cuamba-plan/1``
---------------------------

Written by the Python side for the realization session.

=============== ==============================================================
Field           Content
=============== ==============================================================
cells           ``{"name", "master", "location": [x, y], "orient"}``, the
                location being the wanted lower-left corner
nets            ``{"name", "driver": "INST/PIN", "loads": ["INST/PIN"],
                "path": [[x, y], ...]}``, the path being the intended
                route through its stage pins, for reference
moves           Existing sinks moved from the root net:
                ``{"pin": "INST/PIN", "from_net", "to_net"}``
=============== ==============================================================

8.3 Timing, ``cuamba-timing/1``
-------------------------------

Written by one timing session per mode and corner.

=============== ==============================================================
Field           Content
=============== ==============================================================
mode, corner    Names
pins            ``{"pin", "arrival_ps", "slew_ps"}`` at every leaf and
                trunk cell input, rise, late, from the root net's driver
                output
paths           Worst inter-partition ``{"from", "to", "setup_ps",
                "hold_ps"}`` per ordered pair of instances, named as the
                database names them (``g_parser\[1\].u_parser``)
electrical      Slew, capacitance and fanout violations on trunk nets
=============== ==============================================================

8.4 Pairs, ``cuamba-pairs/1``
-----------------------------

Written by one session per mode at the slow corner on the placed database,
with ideal clocks and the corner's derates, before the trunk is planned.
Its ``mode``, ``corner`` and ``paths`` fields are those of
``cuamba-timing/1``; instances are named as the database names them, with
the brackets of generated names escaped.

8.5 Edits, ``cuamba-edits/1``
-----------------------------

Written by the Python side for a refine or eco round, as ``{"format", "stage",
"edits": [...]}``. Each edit is one of the objects below, applied in order.
The session legalizes moved and new cells with every other cell locked,
reroutes the nets whose pins changed, and appends the edits to the change
list under the stage given.

========== ===================================================================
op         Fields
========== ===================================================================
insert     ``name``, ``master``, ``net``, ``loads`` (pins moved from ``net``
           to the new cell's output net ``output_net``), ``location``
resize     ``instance``, ``master``. In stage ``eco`` the master may be of
           the other kind (a swap), with the same signal pin names
move       ``instance``, ``location``, and ``detour_um``, the change of the
           stage's detour length, which the session does not read
remove     ``instance``. The cell's loads are moved to its input net, and the
           cell and its output net are deleted (stage ``eco`` only)
========== ===================================================================

8.6 Routes, ``cuamba-routes/1``
-------------------------------

Written by the routes session for the check of section 5.6. Lengths are in
database units. ``nets`` is an object keyed by net name, and the fields
below the first three are those of each net.

=============== ==============================================================
Field           Content
=============== ==============================================================
database        The database read
dbu_per_um      Database units per um
nets            ``{NAME: {...}}``, one entry per trunk net
routed          False when the net has no wire
pins            ``{"pin": "INST/PIN" or "PIN/NAME", "origin": [x, y],
                "orient", "shapes": [[layer, x0, y0, x1, y1]]}``, the
                shapes in the master's frame. A shape is turned by the
                orientation about the master's origin and then moved by
                ``origin``, the placed position of the master's origin
                (``[0, 0]`` and ``R0`` for a port)
segments        ``[layer, x0, y0, x1, y1, width]``, the centre line of a
                wire segment and the layer's width
vias            ``[bottom_layer, top_layer, x, y]``
patches         ``[layer, x0, y0, x1, y1]``
=============== ==============================================================

8.7 SDC check, ``cuamba-sdc/1``
-------------------------------

Written by one session per mode at the slow corner on the placed database,
for the checks of sections 2 and 3.

=============== ==============================================================
Field           Content
=============== ==============================================================
mode            Name
files           ``{"path", "error"}`` per SDC file in the order read,
                ``error`` being null or the first timer warning or error
                that the file drew. Reading stops at a file that fails
merges          ``{"instance", "output", "inputs": {PIN: STATE}}`` per
                configured merge mux, with one entry for each configured
                input pin. STATE is ``selected``, ``disabled``, ``no_arc``
                (the pin has no timing arc to the output) or ``missing``
                (the mux has no such pin)
=============== ==============================================================

9 Python interface
==================

The algorithms are plain Python and import nothing from OpenROAD. The
interface below is stable, because the tests use it.

================================================ =============================
Call                                             Result
================================================ =============================
``config.load(path)``                            ``Config``, or ``InputError``
``latency.LatencyTable.load(path)``              Table, or ``InputError``
``LatencyTable.latency(corner, slew_ps)``        Mean latency in ps
``LatencyTable.pin_cap(corner)``                 Pin capacitance in fF
``liberty.read(paths)``                          ``Library`` of NLDM cells
``Library.cell(name)``                           ``Cell`` with ``area``,
                                                 ``input_cap(pin)``,
                                                 ``delay(in_slew, load)``,
                                                 ``slew(in_slew, load)``
``model.Pair(slow, fast)``                       Two-corner value
``model.Subtree(location, delay, cap)``          Subtree seen from its input
``merge.merge(a, b, tech)``                      ``Merge`` with ``delay``,
                                                 ``cap``, ``location``,
                                                 ``branches`` (two
                                                 ``Branch``: ``length_um``,
                                                 ``detour_um``, ``cells``),
                                                 ``area_um2`` and
                                                 ``residual`` (a ``Pair``)
``topology.cluster(points, k, ...)``             Binary tree over the points;
                                                 ``combine`` and ``distance``
                                                 take two ``topology.Node``,
                                                 the distance by default the
                                                 Manhattan one
``trunk.build_tree(leaves, tech, ...)``          Balanced ``TreeNode`` over
                                                 ``trunk.Leaf`` objects, with
                                                 ``bound_ps``, ``site_map`` and
                                                 ``pair_weights``, a dict
                                                 ``{(i, j): weight}`` over
                                                 leaf indices (section 5.4)
``cli.check_merge_inputs(config, selections)``   Nothing, or ``InputError``
                                                 for the first fault of
                                                 section 3; ``selections``
                                                 is ``{mode: {instance:
                                                 {pin: STATE}}}`` with the
                                                 states of ``cuamba-sdc/1``
``cli.pair_weights(leaves, represents, ...)``    ``{(i, j): weight}`` from
                                                 ``slacks``, a dict
                                                 ``{(launch, capture): ps}``,
                                                 ``period_ps`` and
                                                 ``represents``, the
                                                 partitions that a divider or
                                                 mux leaf stands for, by pin
``merge.branch_delays(a, b, estimate)``          The delays of the branches
                                                 of ``merge.estimate(a, b,
                                                 tech)`` towards ``a`` and
                                                 ``b``, in that order
``topology.improve(tree, cost, m=6)``            Tree of no greater cost
``sitemap.SiteMap.from_design(design)``          Site map
``SiteMap.is_free(x, y, width_um)``              Whether a cell fits there
``SiteMap.nearest_free(x, y, width_um)``         Nearest free location
``geometry.pin_location(block, pin_offset)``     Pin centre after orientation
================================================ =============================

``tech`` is a ``Technology``, built by ``model.Technology.build(config,
libraries)`` or by hand in tests, holding per corner the allowed buffers and
delay cells as ``Cell`` objects (``{corner: {name: Cell}}``), the wire
resistance in ohm and capacitance in fF per um, the leaf target slew, the
merge tolerance in ps (``tolerance_ps``, 1.0 by default), and the merge
limits: ``max_stages``, the most cells on one branch (16 by default), and
``max_detour_um``, the longest detour of one branch (twice the longest
unbuffered length by default). ``setup_derate`` (the slow corner's derate,
0 by default, which turns the setup cost off) and ``setup_weight_um`` (100 um
per ps by default) set the setup cost of section 5.4. A branch's ``cells``
are cell names, from the merge node towards the child, and its ``delay`` is
the two-corner delay from the merge point to the child's input. ``InputError``, ``InfeasibleMerge`` and
``SessionError`` live in ``errors`` and ``openroad``.

The site map takes ``SiteMap.from_design(design, halo_um, max_unbuffered_um,
dont_touch)``, and ``SiteMap.route_ok(path, limit_um=None)`` tells whether a
path of points crosses every partition within the longest unbuffered length,
whatever the direction in which a segment runs. ``LatencyTable.extrapolated(
corner, slew_ps)`` tells whether a latency was extrapolated.

``routes.check(document)`` takes a ``cuamba-routes/1`` document and gives
the failures of section 5.6 as a list of sentences per net name, with no
entry for a net that passes. It raises ``routes.RouteData`` for another
format.

The module ``eco`` holds the method of section 5.7, with the constants
``ECO_TOLERANCE_PS`` and ``KIND_RANK`` (the ranks of rule 5b of section
5.7.3). Its calls are listed below.

==================================================== ==========================
Call                                                 Result
==================================================== ==========================
``eco.required(analysis, previous, shift=None)``     ``{(pin, mode, corner):
                                                     ps}``, the required change
                                                     of every counted leaf,
                                                     from the ``Analysis`` of
                                                     the kept trunk and the
                                                     previous
                                                     ``cuamba-report/1``
                                                     document, with the aims
                                                     moved by ``shift``
                                                     (``{corner: ps}``, zero
                                                     when None)
``eco.shift(required)``                              ``{corner: ps}``, the
                                                     second shift of section
                                                     5.7.1, from the required
                                                     changes of the zero shift
``eco.Planner(trunk, analysis, ..., required)``      Planner of one eco round.
                                                     ``run()`` gives the edits
                                                     of section 8.5, ``chosen``
                                                     holds ``(kind, edits,
                                                     branch)`` in the order
                                                     made, ``reasons`` holds
                                                     ``{(pin, mode): reason}``
                                                     for every unmatched
                                                     changed leaf, and
                                                     ``residual`` the predicted
                                                     r after the plan.
                                                     ``edit_count`` counts a
                                                     pair as two
``eco.count_edits(documents, plan=None)``            ``{kind: count}`` over
                                                     ``cuamba-edits/1``
                                                     documents, with the cells
                                                     of a ``cuamba-plan/1``
                                                     document counted as added
``lef.abstract_differences(path, master, stored)``   One sentence per
                                                     difference in outline or
                                                     pins between an abstract
                                                     and its ``masters`` entry
                                                     (section 8.1), empty when
                                                     they agree
==================================================== ==========================

The arguments of ``eco.Planner`` are those of ``refine.Planner``, with
``required`` from ``eco.required``. A test builds ``trunk``, ``timings`` and
``tech`` by hand as it does for refine.

``cuamba-cts replay`` exits 2 when it refuses a database whose digest
differs. With ``--compare`` it compares the instances with their masters,
the net of every instance and port terminal, the placement of every
instance and the wire shapes of every trunk net with the reference, prints
one line for each of the first 50 differences and one line with the count
of each part compared, and exits 1 on any difference. The snapshots of both
databases are written to ``compare_STAGE`` in the folder of ``--output``.
Beyond 50 differences, one more line gives the count of the rest and names
that folder.

The module ``openroad`` runs every OpenROAD session. Each call starts a fresh
``openroad -exit -no_init`` process with the tool's own Tcl, raises
``SessionError`` with the log's last lines when the process fails or a
written file is missing, and is the only place that knows the Tcl scripts.
A ``SessionError`` holds the session's ``message``, the path of its ``log``
(None when no session ran), and the log's last lines (``tail``). Its text
is the message, then ``log: PATH``, then ``working files kept in FOLDER``
once the command has kept them, and the last lines below a line that names
the log again. The module variable ``SESSION_THREADS`` holds N of section 2.

======================================================= ======================
Call                                                    Writes and returns
======================================================= ======================
``dump_design(config, database, out_json)``             ``cuamba-design/1``
``realize(config, database, plan_json, out_dir)``       ``trunk.odb``,
                                                        ``changes.tcl`` stage
                                                        ``place``,
                                                        ``trunk.def``
``apply_edits(config, database, edits_json, out_dir)``  New database,
                                                        ``trunk.def``
                                                        rewritten from it,
                                                        stage appended to
                                                        ``changes.tcl``
``time_all(config, database, out_dir, spef=None)``      ``cuamba-timing/1``
                                                        per mode and corner,
                                                        sessions in parallel
``pair_slacks(config, database, out_dir)``              ``cuamba-pairs/1`` per
                                                        mode at the slow
                                                        corner; returns
                                                        ``{(launch, capture):
                                                        ps}``, the worst over
                                                        the modes
``trunk_routes(config, database, out_json)``            ``cuamba-routes/1``
``check_sdc(config, database, out_dir)``                ``cuamba-sdc/1`` per
                                                        mode; returns the
                                                        list of (path,
                                                        message) problems,
                                                        with ``selections``
                                                        as for
                                                        ``check_merge_inputs``
``replay(config, changes, stage, database, out_db)``    The edited database
``compare(config, database_a, database_b, out_dir)``    List of differences
                                                        in netlist, placement
                                                        and trunk wires, with
                                                        ``counts`` of the
                                                        parts compared. The
                                                        snapshots go to
                                                        ``out_dir``, or to
                                                        the output folder's
                                                        ``compare`` without
                                                        it
======================================================= ======================

In stage ``eco`` the first ``apply_edits`` removes every fill cell and puts
none back, and in stage ``eco_final`` it handles fill as in stage ``final``.
Both are written to the change list, so ``replay`` applies an eco stage as
it applies any other. ``apply_edits`` writes the database and SPEF of those
stages under the stage's name. Its result also holds ``written_digest``,
the digest of the database that it wrote, which ``refine`` records with
the SPEF's SHA-256 (section 6.2).

Floorplan
=========

The top ``fence_tracker`` is a rectangle, wider west to east. The epoch engine ``u_epoch`` stands as a
column on the west edge of the core. East of it, across the west channel, the four slices are stacked
north to south as lanes, ``u_slice0`` at the north. Each slice reads its write requests at its west
end and meets the link ports at its east end. An east strip of top logic holds the east port
registers, the GO and snoop steering, the merges and the credit counters. A south strip holds the
register file, the synchronizers and the clock, reset and scan entry. The north tenth of the outline
is a reserve that holds no cell and no strap, and no pin or signal route other than the two error
outputs and their nets, which run in a corridor above the east strip. The partitions are hardened once and placed by abstract, so the four slices have identical
layouts.

.. image:: ../runs/line_slice_placed.png
   :width: 100%

Outlines
--------

A partition's core area is its synthesized cell area, with every flop counted at the size of the scan
flop that replaces it, plus its macro area, divided by its utilization target (Sainfoin-FTR
requirements, Targets: 52% in the slices, 54% in the epoch engine). Taps are not counted when the
outline is sized and add about 0.2 points. Each core has a margin of 1.08 um (four rows) to its die.
The slice's core is at most 246.942 um wide (``CORE_WIDTH_MAX``), the width that the top's outline
was planned with, since the top's outline goal leaves no room for a wider slice. The set-conflict
buffer's pick of the port and crossing fixes made the slice's cells need 250.236 um at 52%, so the
slice keeps its width and its utilization at floorplan is 52.7%.

The slice height is fixed by its macros. Two macros of 21.6 um stacked two rows (0.54 um) apart, with
13 rows (3.51 um) above and below, give a core of 50.76 um and a die of 52.92 um. The width follows from the area. The engine
is exactly as tall as the slice stack beside it, four slice dies and three gaps of 2.16 um, which is
a die of 218.16 um and a core of 216.00 um. Its width follows from its area.

.. list-table:: Outlines at placement (runs ``line_slice-20261227-1211``, ``epoch_engine-20261227-1035`` and ``fence_tracker-20261227-1427``, floorplan and placement logs)
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Flops
     - Cell area with scan (um2)
     - Macro area (um2)
     - Die (um)
     - Utilization at floorplan
     - Utilization placed
   * - ``line_slice``
     - 28,455
     - 3,613
     - 3,715.0
     - 2,889.2
     - 249.102 x 52.920
     - 52.7%
     - 53.5%
   * - ``epoch_engine``
     - 38,923
     - 5,383
     - 5,255.0
     - 1,076.8
     - 56.484 x 218.160
     - 54.0%
     - 54.2%
   * - ``fence_tracker``
     - 8,363
     - 1,673
     - 1,244.5
     - 65,052.5 (partitions)
     - 332.586 x 259.740
     - 86.7%
     - 87.1%

The top's width is the west column, the engine, the west channel (10.8 um planned, 10.80 um between
the engine and each slice in ``make check-final-fence_tracker`` on run ``fence_tracker-20261226-1340``,
against a limit of 12 um), the slice and the east strip. The west column is 3.24 um wide,
which leaves 2.16 um of rows beside the engine's halo. It holds the cells that read the west ports:
their port buffers and the registers that sample the west handshakes and the descriptor's upper
bits for the event counters, with their reset gates and reset copy. These cells must stand west of
the engine, because no signal crosses the engine from west to east below M8. Global placement puts
them level with their pins and keeps every other cell out of the column (``global_place.tcl``).
Without the column, the first global route of the top overflowed on 10,902 edges, nearly all over
the engine, where descriptor bits ran to their port buffers in the west channel and back. The east strip is at least 10.8 um wide, and wider where the top's own cells, taken at
50% utilization, need more than the west channel and the south strip give them. The south strip is
12.96 um tall. The core height is the south strip plus the slice stack and one row of headroom,
because ``place_macro`` moves a macro onto its pin tracks (the engine by 0.024 um). The die adds the
margins and the north reserve, which is one ninth of the rest and so one tenth of the die (26.19 um
of 259.74 um).

Line slice
----------

The eight ``fakeram7_128x64`` macros (16.72 x 21.6 um) stand in four columns of two. Macro ``4b+w``
holds way ``w`` of bank ``b``. Bank 0 is placed at the west end with its pins facing east (MY), and
bank 1 at the east end with its pins facing west (R0), so that a snoop's four ways come out on one
side. The logic lies between the two banks.

The two macros of a column stand two rows apart (``MACRO_STACK_GAP``), which ``place_macro`` turns into
0.528 um when it moves each macro onto its pin tracks (lower macro at 4.608 um, upper at 26.736 um from
the die's south edge). The upper macro's lowest pin (``rd_out[0]``) lies 0.048 um above its edge, and
with the macros abutted the wire to it broke M4 spacing to the lower macro.

.. list-table:: Slice macro columns (x from the core's west edge)
   :header-rows: 1

   * - Column
     - Macros
     - Orientation
     - Pin edge faces
   * - west outer, at 4.32 um
     - 0, 1
     - MY
     - the 6.48 um pin channel to the west inner column
   * - west inner, 6.48 um further east
     - 2, 3
     - MY
     - the logic
   * - east inner
     - 4, 5
     - R0
     - the logic
   * - east outer, 4.32 um from the east edge
     - 6, 7
     - R0
     - the 6.48 um pin channel to the east inner column

The macro pins are on M4 along the macro's left edge and need hold buffers at every corner, about
five an input. The pin channels keep 4.32 um of rows between the keep-outs for them. The 4.32 um
strips between the outer columns and the die edge carry the port buffers and the routes of the ports
around the macros.

Epoch engine
------------

The four register files stand in one column 4.32 um from the west core edge, all MY, so their pins
face east into the logic. From south to north they are the flag queue (``fakeregfile_64x64``), the
acked counts, issued copy B and issued copy A (``fakeregfile_128x64``), 2.16 um apart and centred on
the core height. Copy B, which both pipelines read, lies between the acked counts and copy A.

Keep-outs
---------

Rows are cut 1.08 um around every macro, so no cell stands closer to one. At the top the same halo
keeps the top's cells off the partitions. The north reserve of the top has no rows, and M1 to M7 carry
routing obstructions over it, except for a corridor 6.48 um wide above the east strip, in which the
two error outputs are placed. The corridor can't stand above a slice, because no signal crosses a
slice from west to east below M8. The two error registers, with the inverter or buffer between each
and its pin, are fixed at the north end of the east strip, under the corridor.

Pins
----

Signal pins are placed by ``place_pins`` on M4 on the west and east edges and on M5 on the south and
north edges, at least 0.144 um apart and 2.16 um from the corners. West and east pins of the top stay
below the north reserve. The slice's ``core_clk`` is placed by ``place_pin`` at y = 47.82 um
(``CLOCK_PIN_Y``), where the top was planned with it, because ``place_pins`` follows the macros' clock
pins and moved it by 0.288 um once the columns got their gap. Every other slice pin keeps its place.

.. list-table:: Pin edges
   :header-rows: 1

   * - Level
     - West
     - East
     - South
     - North
   * - ``line_slice``
     - ``core_clk``, ``rst_n``, ``scan_*``, ``wr_*``, ``rt_*``
     - ``iw_*``, ``go_*``, ``sn_*``, ``sr_*``, ``sq_*``, ``err_go``, ``occupancy``
     -
     -
   * - ``epoch_engine``
     - ``desc_*``, ``fc_*``
     - ``is_*``, ``fr_*``, ``flag_inside``, ``rt_*``, ``err_desc_*``
     - ``core_clk``, ``rst_n``, ``scan_*``, ``query_*``
     -
   * - ``fence_tracker``
     - ``desc_*``, ``fc_*``
     - ``iw_*``, ``go_*``, ``snp_*``, ``sr_*``
     - clocks, resets, AHB-Lite, ``scan_en``, ``test_mode``, ``scan_*``
     - ``err_link``, ``err_descriptor``

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - partitions
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - top
     - M1 to M7, over a partition on M7 only
     - M1 and M2 rails, M5 to M9 straps

Power grid
----------

In a partition, M1 and M2 rails follow the rows. M5 straps (0.12 um wide, 5.4 um pitch) cross them and
the macros, whose M4 rails they pick up, and M6 straps (0.288 um wide, 5.4 um pitch) cross the M5
straps. In the engine, the M5 straps over each register file and its halo are placed at a 1.8 um pitch
(``MACRO_STRAP_PITCH``) in place of the core's. A register file is only 8.36 um wide, so at 5.4 um two
straps of each net crossed it, and the flag queue's macro dropped 1.023% against the partition's 1.0%.
Every M6 strap is a supply pin of the partition. The top's own rows have the same rails and M5 and M6
straps. M7 straps (0.544 um wide, 10.8 um pitch) run north to south over the whole core and join the
partitions' M6 pins, which run west to east, to the M8 straps above (2.0 um wide, 10.8 um pitch). M9
straps (2.0 um wide, 12.5 um pitch) carry the supply from the bumps. M8 and M9 carry no signals, so
their straps are as wide as the layers allow and dense. With 1.6 um straps at 21.6 and 25.0 um the
top's own drop check read 3.40% on VDD. With the present grid and the partitions' power only it
read 0.68% (Top power grid and bumps, run record), and with the top's own cells as well 1.03% on VDD and 1.09%
on VSS (``make top-ir-fence_tracker`` on layout ``fence_tracker-20261226-1340``).
M7 keeps narrow straps because the top's signals cross the partitions on it. The vias from M6 to M7
are cut at a 0.078 um pitch and those from M8 to M9 at 0.114 um, within the kit's cut spacing. The
static drop is shared as 1.0% inside each partition and 2.0% at the top (Sainfoin-FTR plan, Floorplan).

Port budgets
------------

Budgets are in ps against the mean clock arrival at the registers of the level. The top's budgets
are the specification's (Sainfoin-FTR requirements, Targets).

.. list-table:: Top budgets in func
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``desc_*``, ``fc_*``
     - ``core_clk``
     - 500
     - 560
   * - ``go_*``, ``snp_*``, ``iw_*``, ``sr_*``
     - ``core_clk``
     - 680
     - 625
   * - AHB-Lite
     - ``hclk``
     - 1,250
     - 1,250
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_*``, ``err_*``
     - ``core_clk`` (``hclk`` for ``hresetn``, ``scan_in[1]``, ``scan_out[1]``)
     - 625
     - 625

The partitions' budgets are derived in the Specification chapter, section Partition port budgets,
from one period shared across the channel: 250 ps for the driving partition's clock to output, 300
ps for the top's channel and its steering or merge logic, 665 ps for the receiving partition and 35
ps of uncertainty. The engine's west ports add 50 ps for the top's port buffer and wire to the top's
own budgets.

.. list-table:: Partition budgets in func
   :header-rows: 1

   * - Level
     - Ports
     - Input delay
     - Output delay
   * - ``epoch_engine``
     - ``desc_*``, ``fc_*``
     - 550
     - 610
   * - ``epoch_engine``
     - every other port
     - 550
     - 965
   * - ``line_slice``
     - every port
     - 550
     - 965

In shift, every port of every level has 4,000 ps each way, as at the top. Minimum delays are 0.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF, as at the top. The partitions'
clock ports have no driving cell, because the timing model would count it into every arc.

Scan
----

Synthesis maps every flop to ``DFFHQN``, and before global placement each is rebuilt as the ``SDFH``
of the same drive and threshold with its scan enable on ``scan_en``. After global placement the scan
flops of a partition are split by position into its two chains, and the top's flops by clock into
chain 0 (``core_clk``) and chain 1 (``hclk``). Each chain snakes through bands of 40 rows. At the top,
the flops behind one clock gate are linked together and the groups follow one another from west to
east, because a link between two branches of the tree carries their skew into its hold check. The
first and last flops of a top chain are port registers, so they are taken from the plain clock tree
(the one nearest each end of the chain), where the clock arrives near the mean of the port
registers. ``SDFH`` has only an inverted output, so every link inverts. A chain never ends on a
synchronizer's first stage: where one would be last, it trades places with the flop before it. The reset synchronizers of the top
keep their asynchronous flops, which have no scan twin, so they are not on a chain, and ``test_mode``
bypasses them.

The layout flow reads the constraints with ``scan_en`` and ``test_mode`` free, so that the scan enable
gets a buffer tree and the scan paths get hold repair. Sign-off holds them by case analysis in each
mode.

Clock tree
----------

Each level's tree is built from LVT buffers (``BUFx24`` at the root, ``BUFx12`` below, clusters of
20 sinks within 40 um), with clock wires estimated on M5. Before the tree is built, the macros' clock
pins are taken off the net, because the tree builder would give them a tree of their own clocked well
apart from their flops. Afterwards each macro clock pin gets a ``BUFx12`` beside its pin, driven from
the net one level above the nearest flop's leaf, so that the macro is clocked with the flops it talks
to. The constraints are then read again, since the port budgets count from the mean clock arrival,
which exists only once the tree is built, and setup and hold are repaired with a 10 ps hold margin.

At the top, a tree built over the whole die put its branch buffers over the partitions, legalized up
to 110 um away, and balanced the partitions' insertion delay against the clock gates' branches
coarsely: the top's registers arrived 355 to 882 ps after the clock pin. The top's own registers
lie in strips around the partitions, so its clock is distributed by ``top_clock.tcl``. A root buffer
at the clock pin drives four taps, one for each of the south, west and east strips and one for the
west column, the east strip's through a repeater halfway along the south strip. The south strip's
tap stands in that strip, and the others at the middle height of their sinks, each fed through a
repeater at the foot of its strip. The tree builder then works below each tap and each clock gate.

Each partition's clock pin has a tap of its own, a ``BUFx24`` just outside the partition's edge at the
pin, fed by a trunk in the south strip and, where a tap lies more than 100 um from the nearest trunk
buffer, by repeaters up the channel between the engine and the slices. The views' insertion delays
are taken with a sharp edge at the pin. When one shared branch drove the engine's pin over a long
wire, its edge there was 275 ps at SS, and flat timing found the engine's registers 110 ps after the
slices' registers, where the views put them 49 ps apart.

A partition's arrival is counted as the arrival at its clock pin plus the middle of its view's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (200 ps and 254 ps at SS for a slice, 186 ps
and 232 ps for the engine). Each early branch is padded with ``BUFx12`` buffers ahead of its tap
until its arrival is within 10 ps of its aim, and the last two pads of each branch then take
whichever of ``BUFx2``, ``BUFx4f``, ``BUFx12`` and ``BUFx24`` brings the branch nearest the aim. The
aim is the latest branch, and 20 ps later for the slices (``CLOCK_SLICE_LAG``). The views' setup
arcs carry no derate, so flat timing reads a slice's input paths about 30 ps longer than the top's
timing on the views does (``wr_addr[15]``: 245 ps in the view, 275 ps flat), and the slices' write
inputs, behind the address fold and the steering in the west channel, were the only paths that
flat timing failed. The slices' outputs had 80 ps of setup and their inputs 45 ps of hold to spare.

The tree builder does not balance a clock gate's branch against the plain registers beside it, so a
gate whose registers arrive late is moved up its tree one level at a time, and one whose registers
arrive early is padded. A gate goes no higher than its tap's net, and onto that net only from within
45 um of the tap. With the west tap in the south strip, the steering's gates in the west channel
loaded its net with 165 um of wire and made the whole west branch 38 ps late, and held below the tap
they left their own registers 60 to 75 ps late. Clock buffers left without a load by the moves
are removed, and the branches are padded and trimmed again once the cells are legal. The fabric
clock ``hclk`` has no tap, and its two gates are balanced against its plain registers in the same
way, since its port budgets count from the mean arrival of all of its registers. Unbalanced, the
read gate's registers arrived 110 ps before the plain registers at FF, which pulled the mean early
and failed hold on five AHB-Lite inputs by 2.9 ps.

The tree builder can also hang a register on a leaf far from it. Registers more than 45 um from their
leaf buffer get a ``BUFx12`` leaf of their own beside them, driven from the net above the old leaf, or
through a repeater halfway where that net's driver is more than 90 um away. The error registers at the
north end of the east strip were 85 um from their leaf, with a 101 ps clock edge at TT.

Partition pins
--------------

A partition's timing view has scalar setup and hold arcs, taken at the edge of the constraints'
driving cell. A slow edge at an input pin lengthens the paths inside: on a slice, a 180 ps edge at
``wr_addr[22]`` cost 44 ps of setup slack against an ideal one, and a 60 ps edge 20 ps. Each view
therefore gives every input pin a ``max_transition`` of 60 ps (``VIEW_MAX_TRANSITION``), so that the
top repairs its nets into the pins and sign-off judges them. The
top's setup is repaired with a 15 ps margin (``ROUTE_SETUP_MARGIN``) to cover the rest.

The views' setup arcs also leave out the 5% derates on the paths inside a partition. On one routed
top, the worst slice input read 14.1 ps of slack on the views and -20.6 ps in flat timing. The layout
flow therefore scales the views' setup arcs by 1.15 (``VIEW_CHECK_DERATE``) from global placement
on, in the flow's part of the constraints, which read -21.3 ps on that input. Sign-off and the
hand-off views keep the plain arcs. The scaling first applied only from the clock tree on, and the
timing-driven placement, which saw the plain arcs, put the steering for ``u_slice0`` 170 um south of
its pins (run ``fence_tracker-20261225-1200``, Flat timing at the top, run record).

Routing and repair
------------------

Global routing leaves M2 half its tracks and the layers above three quarters, for pin access. Slews,
setup and hold are repaired against the global routes. In the partitions, ``repair_design`` after the
tree and at global route works to 75% of the slew limit and 80% of the capacitance limit
(``REPAIR_SLEW_MARGIN`` 25, ``REPAIR_CAP_MARGIN`` 20), because the long nets of the ``scan_en`` tree
gain slew once they are routed. The top does the same. At the top the input ports' hold paths are
repaired to 30 ps more than the rest (``PORT_HOLD_MARGIN``, a flow-only minimum input delay of
-30 ps). Their budgets count from the mean clock arrival, while the registers that take them sit up
to 60 ps later in the tree, and routing moved those arrivals by up to 20 ps from the estimates that
the repair saw. A margin of 30 ps on every path had buffered each scan path instead
(Flat timing at the top, run record).

At the top, the detailed route stage then judges hold at SS, TT and FF in both modes on the routed
parasitics (``eco_hold.tcl``), reading each mode's constraints after the other mode's case values
are taken off. Each endpoint still under 10 ps (``ECO_HOLD_MARGIN``) gets a
``BUFx2_ASAP7_75t_R`` delay cell for each 15 ps it is short, at most three, where setup through it
keeps 100 ps, and each buffer or inverter that drives a pin above 95% of the slew limit at any
corner in either mode takes the next larger size. A partition input pin above 95% of its view's limit
at any corner in either mode gets a ``BUFx4f`` of its own, beside the pin, or halfway along the net where the driver stands more than 60 um away
(``ECO_PIN_REACH``), since a buffer beside the pin takes the long wire's slow edge at its input. The
new and resized cells alone are legalized, with two free sites on each side. Every wire is then taken
up, and the layout is routed again from a global route of its own with the resources of the global
route stage (``hold_groute.tcl``) and by the detailed route stage itself (``hold_droute.tcl``), each in
a session of its own, as in the stages before. In that global route every signal net longer than
150 um (half perimeter) takes the clock tree's double-spacing rule. These are the links that cross
the die in the channels between the slices, where the coupling of a neighbour on the next track can
slow a 250 um run on M2 past the slew limit. The router is never run incrementally on a routed
layout that it reads back, because it then reports violations at the clock gates' pins in wires that
its own session passed, and can stop on a pin without an access point (DRT-1231). A violation left
after the second route stops the stage.

A last repair on the routed layout makes threshold swaps only, which keep every cell's footprint and
pins. The kit gives some sizes of a cell one footprint, so a swap that also changes the drive (OR4x1
to OR4x2, a wider cell) is taken back, and the cell is held while the repair runs again. It is judged in func with ``scan_en`` held low, as sign-off judges it. At the top, a path under
the hold margin at FF first has one cell moved to the next slower threshold in each round, where setup
through that cell keeps 100 ps, and a driver above 95% of the slew limit moves to the next faster one,
where hold keeps its margin. Setup is repaired after that. The parasitics are read before the
constraints, as in sign-off, since the port budgets take the mean clock arrival when the constraints
are read. The swaps are found on the routed database and written into its DEF, which is then read back
whole (``eco.tcl``, ``scripts/apply_swaps.py``, ``eco_def.tcl``, ``eco_apply.tcl``), because the router
drops the wires of every net on a cell whose master changes within a session.

Supply bumps
------------

VDD and VSS bumps each stand on a 50 um grid, the two grids offset by half a pitch in both
directions. A bump column is centred on an M9 strap of its own net, and the rows are centred on the
straps' height, so that the north and south slices have bumps of both nets over them. Sign-off feeds
the grid at five points along that strap under each 16 um pad, which ``flow/scripts/bumps.tcl`` finds
in the top's power grid and writes as the sign-off configuration's supply sources. The straps end at
the north reserve, so every bump also lies inside the second revision's outline.

Sign-off's drop check gives each partition's whole power to one node at the partition's centre,
whereas the current enters the top's grid at every via between an M7 strap and the partition's M6
pins. ``make top-ir-TOP`` (``scripts/top_ir.tcl``) solves the top's grid with the partition's power
spread evenly over those vias, and the top's cells at sign-off's total for them, shared out by a flat
activity of 0.1. It fails above the top's 2.0% share.

Second revision
---------------

The second revision, ``fence_tracker_rev2`` in ``flow/`` and ``signoff/``, cedes the north reserve to the
link controller. It is the base revision's design and flow with two settings changed:
``NORTH_RESERVE`` is 0, so the outline ends one core margin above the partitions (332.586 x
233.550 um against 332.586 x 259.740 um, 26.19 um or 10.08% of the base height ceded), and
``PIN_FILE`` names ``flow/fence_tracker/pins.csv``. That file holds every signal pin of the base
revision's routed layout (``make pins-fence_tracker``, ``scripts/export_pins.tcl``), and the
revision's floorplan places each pin exactly there, moving the two error outputs straight down to the
new north edge. The partitions' GDS, abstracts and views are the same files as the base revision's.
Every bump of the base revision already lies inside the new outline, so both revisions are judged with
the same 35 VDD and 28 VSS bumps.

``scripts/check_floorplan.py`` holds the routed revision to the pin file, pin by pin, with the error
outputs on the new north edge, and to an outline that ends within the core margin above the core and
at or below the base revision's 90% line (233.766 um). No cell, pin, signal wire or via, supply strap
or via may reach above the new north edge, and the channels between partitions stay within 12 um. In
the base revision the same script allows in the north tenth only the two error outputs, their nets
in the corridor that the routing blockages leave, and nothing of the supply. Each of these rules was
seen to fail on a damaged copy of the routed layout (``make check-floorplan-faults``, Floorplan check on
the second revision's routed layout, run record). Sign-off's ``rebuilt`` check compares the committed pin file
with one written again from the base layout.

Flow
----

Synthesis runs in OpenROAD-flow-scripts with the slang front end and the macros as black boxes. The
later stages are the project's own scripts in ``flow/scripts`` and save a database each in
``build/LEVEL``: ``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``global_place.odb``, ``placed.odb``,
``cts.odb``, ``groute.odb``, ``routed.odb`` and ``final.odb``, followed by ``final.gds`` and, for a
partition, its abstract and one timing view a corner in ``abstract/``. A stage reruns when the hash of
its input files and settings changes. The top is synthesized and floorplanned against the abstracts of
its routed partitions, so the partitions are built first.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth-LEVEL``, ``floorplan-``, ``pdn-``, ``global-place-``, ``place-``, ``cts-``, ``groute-``, ``final-LEVEL``
     - the level through that stage
   * - ``make gds-LEVEL``, ``abstract-LEVEL``
     - the level's GDS, or a partition's abstract and timing views
   * - ``make place``
     - every level through placement, partitions first
   * - ``make ci-place``
     - ``line_slice`` through global placement, failing on an unconstrained endpoint, an unmatched
       constraint, an illegal macro or an unconnected supply
   * - ``make check-floorplan-LEVEL``, ``check-final-LEVEL``
     - ``scripts/check_floorplan.py`` on the placed or the routed level
   * - ``make image-LEVEL``
     - ``runs/LEVEL_placed.png``

Partitions are routed with 4 threads and the top with 7 (``NUM_CORES``), and a run repeats exactly at
the same thread count.

Top routed
==========

The top was taken to GDS three times on the partitions' final views. The first routed pass
(``fence_tracker-20261224-0829`` to the global route, ``-0845`` for the detailed route and repair)
followed three changes to the floorplan and the clock, after the first tree had missed setup by
0.562 ns and hold by 0.361 ns (Top clock tree, first pass).

West column
-----------

The west pins lie west of the engine, and the only rows near them were in the channel east of it.
No signal can cross the engine from west to east below M8, so the first global route of the placed
top overflowed on 10,902 edges over the engine. A column of rows
3.24 um wide (``WEST_COLUMN``) now stands between the die's west edge and the engine, and the registers
that sample the west ports, with their reset gates and a reset copy, are placed there as FIRM cells
under a temporary blockage during global placement. Global route then had no overflow.

Top clock
---------

The tree builder balanced the top's registers against the partitions' insertion delay with a chain of
delay buffers ahead of the register tree, while the clock gates hung near the root, so arrivals at
the top's registers spread from 355 to 882 ps. ``flow/scripts/top_clock.tcl`` now takes the partition
clock pins and the strips' sinks off the port net, builds a root buffer and a tap for each of the
south strip, the west column, the west and east parts of the top and the partitions, and builds a
tree below each tap with the clock gates' outputs listed, so that gated branches get their own trees.
Each tap is then padded in steps of about one buffer (``CLOCK_PAD_STEP``, 20 ps) to the latest branch,
taking a partition's arrival as its pin's arrival plus the middle of its view's insertion delay. The
branches' mean arrivals came out between 479 and 491 ps at SS:

.. code-block:: text

   branch arrivals after padding: south 481.6 column 487.4 west 479.0 east 491.0 ...

Each unit of the top also takes its reset from a register copy of its own, so that no one flop drives
every reset and clock-gate enable (RTL change after freeze, from the reset fan-out path of -208 ps in the
run record Top clock tree, first pass).

First routed pass and its sign-off
----------------------------------

The first routed pass had one router marker, an M4 spacing violation at ``err_link``'s pin, 0.054 um
from the north reserve's obstruction. Its full sign-off failed the structure check (26 unread AHB-Lite
inputs), crossings (280 unlisted), routing (that marker), the static drop (9.56%), shift-mode slack
(-4.03 ns on ``core_rst_n`` through the ``test_mode`` bypass), slew (13 pins, worst 362 ps) and the
levels and record items. The second pass changed:

* the error pins to a micron inside the corridor over the east strip,
* the unread inputs and the crossings listed with their reasons in the sign-off configuration,
* slew and load repaired to 75% and 80% of the limits, as in the partitions,
* the reset ports held deasserted in shift by case analysis (a ``set_max_delay`` of the shift period
  there broke the specification's bound of 1.25 ns on every ``set_max_delay``),
* M8 and M9 straps at 2.0 um and 10.8 and 12.5 um, and the bump rows centred on the straps
  (Top power grid and bumps).

Second pass
-----------

Run ``fence_tracker-20261224-1543`` (8 threads) repeated the earlier run's placement, tree and global
route exactly, and routed with no marker. Its sign-off missed hold at FF on eight paths from the AHB-Lite
inputs by up to 6 ps, and the slew limit at ``place1366/Y`` by 1.3 ps:

.. code-block:: text

   fail hold/func/FF: -0.005963 ns (at least 0), scan_in[1] to u_register_file.u_query_handshake.u_acknowledge_sync.meta$_DFF_P_/SI; 8 of 3906 endpoints miss
   fail slew/func/SS: 1 pins over; worst place1366/Y 0.3213 ns (at most 0.32)

The input delays of ``hclk`` ports count from the mean arrival of ``hclk``, which the gated copy
registers pull early (141 ps at FF), while the register file's own registers sit at about 192 ps.
The routed-layout repair now also swaps thresholds for hold and slew (``ECO_HOLD_MARGIN``, 10 ps):
a cell on a path under the margin takes the next slower threshold if setup through it keeps 100 ps,
and a driver above 95% of the slew limit the next faster one. On this run it made 8 swaps for hold
and 8 for slew, and the flow's worst hold on the AHB-Lite inputs rose from -2.2 to +7.5 ps at FF.

Sign-off of the repaired layout
-------------------------------

The full ``signoff run`` (8 jobs, 68 minutes, DRC most of it) on ``fence_tracker-20261224-1723``:

.. code-block:: text

   SIGNOFF FAIL fence_tracker (not signed off): 26 passed; failed: ir, slack, clocks, levels, record
   fail hold/func/FF: -0.002947 ns (at least 0), hwdata[4] to u_register_file.u_ahb_regs.write_data[4]$_DFFE_PP_/D; 5 of 3906 endpoints miss
   fail slew/func/TT: 101.43 ps (at most 60), u_register_file.u_errors.err_link$_SDFF_PN0_/CLK; 3 of 1656 pins over
   fail drop/VDD: 4.8541 % (at most 2), 34 mV at u_slice2 (196.155, 95.397)
   fail line_slice: build/signoff/line_slice/report.json says FAIL

DRC, LVS, routing, equivalence, crossings, structure, constraints, slew, gate-level simulation,
bench, coverage and mutants passed. The threshold swaps lifted the AHB-Lite inputs from -6.0 to
-2.9 ps, less than the flow had predicted. The flow read the constraints before the parasitics, so
its mean ``hclk`` arrival, from which the inputs' delay counts, was 151.6 ps at FF where sign-off's
is 141.2 ps, and the paths' cells are now all at the slowest threshold. The clock-pin slew at the
error registers was also in the first sign-off of this layout, before the repair: the tree put the
two registers, fixed at the north end of the east strip, on a leaf 90 um to their south.

The drop is the tool's (Top power grid and bumps), and ``levels`` fails because the partitions'
last runs failed on pending rows that no longer failed, since removed. The top had no row in
``runs/signoff.csv``.

Flat timing (``make flat-timing``) on the same netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - -82.2 ps (329 endpoints, all crossing into a partition)
     - +27.5 ps
   * - func, FF
     - +278.6 ps
     - -2.9 ps (5 endpoints, the AHB-Lite inputs)
   * - shift, SS
     - +994.2 ps
     - +19.1 ps

The worst flat path runs from ``u_epoch/is_addr[21]`` through the top's steering into
``u_slice0/wr_addr[22]``, which the top's own timing on the slice's view meets by 10.4 ps with a
library setup time of 189.9 ps at the pin. The top drives that pin with a 176 ps slew (an OA21x2
into 23.4 fF), and the slice's input path starts with two hold buffers. Whether the view's arc at
that slew explains the 93 ps difference is not yet checked. The first flat run of shift failed by
4.26 ns on ``scan_en`` into ``hclk`` registers under the functional bound from ``core_clk`` to
``hclk``, which the flat script applies because it times shift with ``scan_en`` free; those paths
now have a false path in the flat script's shift mode, with its reason.

Not done: a leaf buffer for the error registers and the balancing of the ``hclk`` branches, which
both need the tree rebuilt, and the partitions' boundary slews.

The top's first rows in ``runs/signoff.csv`` were written by ``signoff run --record`` with size,
placement, routing, power, slack and bench only, and its power again once the slice's new power was
recorded (197.9 mW with four slices at 39.46 mW).

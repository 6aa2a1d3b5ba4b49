Integration notes
=================

``fence_tracker`` is placed between the RDMA transmit engine on its west edge and the coherent link
layer on its east edge. It is delivered as a hard macro in two revisions. The base revision
``fence_tracker`` keeps the north tenth of its outline free of cells, straps and signal routes but for
the two error outputs and their nets in a corridor above the east strip, and the
second revision ``fence_tracker_rev2`` cedes that tenth to the link controller. Both revisions contain
the same module ``fence_tracker``, the same partitions at the same positions and the same pins. The
ports, link rules and registers are specified in Interface, and the floorplan and power grid are
derived in Floorplan.

Outline and pins
----------------

.. list-table:: Outlines
   :header-rows: 1

   * - Revision
     - Outline (um)
     - North edge
   * - ``fence_tracker``
     - 332.586 x 259.740
     - The north 26.19 um is a reserve. It holds no cell, no strap and no signal route, and M1 to M7
       are obstructed over it, except for a corridor 6.48 um wide above the east strip that carries
       the two error outputs.
   * - ``fence_tracker_rev2``
     - 332.586 x 233.550
     - The outline ends one core margin (1.08 um) above the partitions. The error outputs stand on
       the new north edge.

The pin order of the base revision is given by ``flow/fence_tracker/pins.csv``, which lists every
signal port with its layer, centre, size and edge, measured from the die's south-west corner. The
second revision places every pin at exactly the same coordinates, and moves only the two error
outputs straight down to its own north edge. Pins on the west and east edges are on M4 (0.084 x
0.024 um), and pins on the south and north edges on M5 (0.024 x 0.084 um). Pins stand at least
0.144 um apart and 2.16 um from the corners. The bits of a bus are interleaved with those of other
buses on the same edge, so the exact order is that of the pin file.

.. list-table:: Pins of both revisions (span along the edge, um)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span
   * - West
     - M4
     - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``, ``fc_valid``, ``fc_ready``,
       ``fc_domain[6:0]``, ``fc_epoch[1:0]``
     - y = 117.660 to 129.756
   * - East
     - M4
     - ``iw_valid``, ``iw_addr[45:0]``, ``iw_tag[11:0]``, ``iw_flag``, ``iw_credit``, ``go_valid``,
       ``go_ready``, ``go_tag[11:0]``, ``snp_valid``, ``snp_addr[45:0]``, ``snp_id[7:0]``,
       ``snp_credit``, ``sr_valid``, ``sr_ready``, ``sr_id[7:0]``, ``sr_hit``
     - y = 119.676 to 139.980
   * - South
     - M5
     - ``core_clk`` (x = 30.972), ``core_rst_n`` (x = 161.580), ``hclk`` (x = 167.052), ``hresetn``,
       ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``, AHB-Lite (``hsel``,
       ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``,
       ``hrdata[31:0]``, ``hreadyout``, ``hresp``)
     - x = 2.172 to 170.940
   * - North
     - M5
     - ``err_link`` (x = 325.164), ``err_descriptor`` (x = 325.308)
     - y = 259.698 in the base revision, 233.508 in the second

The abstract gives VDD and VSS as pins on the M9 straps, which are fed from the bumps below.

Power
-----

.. list-table:: Supply layers
   :header-rows: 1

   * - Layer
     - Straps
     - Role
   * - M1, M2
     - rails along the rows
     - cells of the top
   * - M5, M6
     - 0.12 um and 0.288 um wide, 5.4 um pitch
     - the top's own rows
   * - M7
     - 0.544 um wide, 10.8 um pitch, north to south over the whole core
     - joins the partitions' M6 supply pins to M8
   * - M8
     - 2.0 um wide, 10.8 um pitch, west to east
     - carries no signals
   * - M9
     - 2.0 um wide, 12.5 um pitch, north to south
     - carries no signals, and takes the supply from the bumps

VDD and VSS bumps each stand on a 50 um grid, and each bump column is centred on an M9 strap of its
own net. The bumps are the same in both revisions, because the M9 straps end at the north reserve and
every bump lies inside the second revision's outline. The positions below are those of the supply
sources in ``signoff/fence_tracker.bumps.toml``, which is identical for the second revision and
feeds the grid at five points 3.2 um apart along the strap under each 16 um pad.

.. list-table:: Bumps (pad centres, um)
   :header-rows: 1

   * - Net
     - Bumps
     - Columns (x)
     - Rows (y)
   * - VDD
     - 35
     - 9.68 to 309.68, 7 at a 50 um pitch
     - 16.775 to 216.775, 5 at a 50 um pitch
   * - VSS
     - 28
     - 31.08 to 331.08, 7 at a 50 um pitch
     - 41.775 to 191.775, 4 at a 50 um pitch

The static drop is shared as 1.0% of the supply inside each partition and 2.0% in the top's grid,
from the bumps to the partitions' pins. On the release layout ``fence_tracker-20261226-1340``,
sign-off's power check took 198.53 mW for the top's cells and the partitions together, which is 0.28 A
on each rail at the 0.70 V against which the drop is given, or on average 8.1 mA a VDD bump and
10.1 mA a VSS bump. The top's drop check (``make top-ir-fence_tracker``) read 1.03% on VDD and 1.09%
on VSS on that layout. These figures rest on the macros' typical-only Liberty views, and the drop
check spreads the top's own power over its cells by a flat activity scaled to sign-off's total, so
they are estimates.

Clocks and port budgets
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - ``func``
     - 1.25 ns (800 MHz)
     - 35 ps
     - 8 ps
   * - ``hclk``
     - ``func``
     - 2.5 ns (400 MHz)
     - 75 ps
     - 8 ps
   * - both
     - ``shift``
     - 10 ns (100 MHz)
     - as in ``func``
     - 8 ps

The two clocks are asynchronous. Paths between them are bounded by a maximum delay of 1.25 ns
without clock latency and have no hold check. Setup is met at SS (0.63 V, 100 C), and hold at SS and
at FF. ``core_clk`` is balanced inside the block across the partitions and the top's own registers.

Port budgets count from the mean clock arrival at the block's registers. Each port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The outside delay is what the chip may spend outside
the pin, and the rest of the period less the setup uncertainty is left to the block.

.. list-table:: Top port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Left inside
   * - West inputs (``desc_valid``, ``desc_data``, ``fc_ready``)
     - ``core_clk``
     - 500 ps
     - 715 ps
   * - West outputs (``desc_ready``, ``fc_valid``, ``fc_domain``, ``fc_epoch``)
     - ``core_clk``
     - 560 ps
     - 655 ps
   * - East inputs (``go_*``, ``snp_*``, ``iw_credit``, ``sr_ready``)
     - ``core_clk``
     - 680 ps
     - 535 ps
   * - East outputs (``iw_*``, ``go_ready``, ``snp_credit``, ``sr_*``)
     - ``core_clk``
     - 625 ps
     - 590 ps
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 1,250 ps
     - 1,175 ps
   * - Error outputs (``err_link``, ``err_descriptor``)
     - ``core_clk``
     - 625 ps
     - 590 ps
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` and ``scan_in[11:2]``
     - ``core_clk``
     - 625 ps
     - 590 ps
   * - ``scan_out[0]`` and ``scan_out[11:2]``
     - ``core_clk``
     - 625 ps
     - 590 ps
   * - ``hresetn``, ``scan_in[1]``
     - ``hclk``
     - 625 ps
     - 1,800 ps
   * - ``scan_out[1]``
     - ``hclk``
     - 625 ps
     - 1,800 ps

Scan chain 1 is the top's ``hclk`` chain, so its ports are timed against ``hclk``. In ``func``
``scan_en`` and ``test_mode`` are held low by case analysis. In ``shift`` every port has an outside
delay of 4.0 ns of the 10 ns period, counted from the same clock as in ``func``. Minimum input and
output delays are zero, and the block repairs its own hold against them. ``core_rst_n`` and
``hresetn`` are asynchronous inputs that reach only synchronizer flip-flops. Beyond their budgets
above, each is bounded to 1.25 ns without clock latency and has no hold check.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in their
own domain. A core reset ends at the third rising edge of ``core_clk`` after ``core_rst_n`` rises,
and an ``hclk`` reset at the second rising edge of ``hclk`` after ``hresetn`` rises.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles and 4 ``hclk`` cycles (10 ns)
   * - ``hresetn``
     - 4 ``hclk`` cycles (10 ns)

A core reset alone clears all tracking state, credits, sticky error bits and event counters, and the
128-word zeroing of the count macros follows it. The register file keeps running. Until the
synchronized core reset is released in ``hclk``, an access to a core-dependent register ends with an
ERROR response, and no access hangs. ``ERR_MASK`` and ``QUERY`` keep their values, and the register
file's copies of counters, occupancies and query state are cleared. ``desc_ready`` falls at the first
``core_clk`` edge of the reset and the east readies and credits at the second, and a transfer taken
at those two edges is dropped. ``desc_ready`` stays low for at least 128 cycles after the reset.

An ``hclk`` reset alone clears the register file, ``ERR_MASK`` included, and abandons any handshake it
had started. Tracking goes on, and the status bits and event counters, which are kept in
``core_clk``, keep their values. A reset of ``hclk`` alone does not touch the core ports. While
``hresetn`` is asserted, the AHB-Lite master must drive ``htrans`` IDLE, and it must not start a
transfer before the first cycle after the ``hclk`` reset. A master released by the same ``hresetn``
through a two-flop synchronizer meets this.

Link layer
----------

The link layer must keep these rules. The block relies on them and does not check them beyond the
errors that it reports.

* ``core_rst_n`` is asserted only together with the link layer's own reset. No GO or snoop for a write
  issued before the reset may arrive after it, and both sides start again with no credits. A GO for
  an old tag would otherwise retire a new write that took the same tag.
* GOs and issued-write credits must be returned without waiting for snoop responses, because a
  snoop can wait on a pending write, and that write is retired only by its GO.
* The host gives exactly one GO for each issued write. A GO for a tag that is not pending is dropped
  and raises ``err_link``.
* The block grants snoop credits at most one every second cycle and never has more than
  ``SNOOP_QUEUE_DEPTH`` (8) snoops in flight, counted from ``snp_credit`` to the response. A snoop sent
  without a credit is dropped and raises ``err_link``. Saved credits may be spent back to back.
* ``go_valid`` may be held while ``go_ready`` is low. Every other east input is taken in the cycle in
  which it is valid.

Transmit engine
---------------

* A later plain write to a line can leave east ahead of a flag write to that line that is still held
  behind older epochs. The transmit engine must not write the flag's line again until the completion
  of the flag's epoch has been reported, which needs a fence after the flag.
* ``desc_ready`` is low during a core reset and the zeroing after it, while a fence waits for a free
  epoch slot of its domain, and while the flag queue is full.
* ``fc_ready`` held low stops only the descriptor input, through fences that wait, and never the east
  links.

Test
----

Scan has 12 chains, listed in Specification, Design for test. In the ``shift`` mode ``scan_en`` and
``test_mode`` are high and both clocks run at 100 MHz. ``test_mode`` bypasses the reset
synchronizers, and ``core_rst_n`` and ``hresetn`` must be held deasserted while the chains shift.

Hand-off views
--------------

``make handoff`` gathers the views of every level in ``build/handoff/LEVEL``, and ``make
handoff-LEVEL`` those of one level. The views are built from the routed layout and are not committed.
The chip integrates one of the two top revisions. The partitions' views are delivered because the
tops are linked against them. The second revision's views are under ``fence_tracker_rev2``, and their
module is ``fence_tracker``.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 26 14 38 22

   * - File
     - Corner or mode
     - Content, and what it rests on
     - Estimate mark
   * - ``LEVEL.gds``
     - none
     - The layout, with the partitions' layouts merged at the top. The macros' cells are empty,
       because the kit's SRAM and register-file models have no layout.
     - none
   * - ``LEVEL.lef``
     - none
     - The abstract: outline, pins and supply pins, and every used layer blocked over the outline.
     - none
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - Timing models of the routed layout and its parasitics, each written in a session with only its
       own corner loaded and with no driving cell on the clocks. Every arc through a macro rests on
       the macro's typical model.
     - the library's ``comment`` begins with ``ESTIMATE:``
   * - ``LEVEL.v``
     - none
     - The routed netlist.
     - none
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - SS, TT, FF
     - The routed parasitics. The kit has one set of extraction rules, for one corner, so the three
       files are copies of one extraction and are equal.
     - none
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``func``, ``shift``
     - The constraints of each mode as the timer holds them. Each port budget counts from the clock
       pin of the register whose arrival is nearest the mean (``-reference_pin``).
     - none
   * - ``LEVEL_pins.csv``
     - none
     - The pin order: each signal port's layer, centre, size and edge.
     - none
   * - ``PARTITIONS.sha256``
     - tops only
     - Checksums of the partition views that the top was built with and judged by: each partition's
       GDS, abstract and three timing views, under their hand-off names.
     - none
   * - ``SHA256SUMS``
     - none
     - Checksums of every file above, the marked timing views included.
     - none

The kit's SRAM and register-file macros have one Liberty view, at TT, which the flow and sign-off
use at every corner. The timing views of every level contain paths through macros, at the top
through the partitions, so all three carry the mark. The SS and FF figures of those paths are
estimates, and so are the power, current and drop figures above. The mark is added to the hand-off
copy only. The layout, abstract, netlist, pin order and parasitics hold no timing, and the
constraints hold the project's budgets, so none of them rests on the macro models. The partitions'
constraints derate the macros by 10% early and late, because their models are typical only. That
derate is a margin chosen by the project and is not taken from the models.

A model's setup and hold arcs are scalars, taken at the edge of the constraints' driving cell, so
every input pin of a model carries a ``max_transition`` of 60 ps, which the integrating design must
meet. The models also leave out the 5% derates on the paths inside the block.

A top's ``PARTITIONS.sha256`` is written from the files that the top's settings name for synthesis,
placement, stream-out and sign-off. A timing view is hashed in its hand-off form, with the mark, so
that every line can be matched with the partition's own ``SHA256SUMS``. Both revisions must list the
same ten files.

Readback
--------

Each level's views are read back by ``scripts/handoff_readback.tcl`` in a fresh OpenROAD session, from
``build/handoff/LEVEL`` and the kit's files only (``make handoff-check-LEVEL``). A top is linked against
the partitions' hand-off abstracts and slow views, and a partition against the kit's cells and its
macros. The check prints one line for each item and ends with PASS or FAIL, and it exits with a
nonzero status on FAIL. An item that can't be run fails.

.. list-table:: Readback items
   :header-rows: 1

   * - Item
     - Passes when
   * - file set, ``sha256 FILE``
     - every view is present and listed in ``SHA256SUMS``, and each file's checksum matches
   * - ``spef corners``
     - the three parasitics files are equal
   * - ``note lib CORNER``
     - the library comment of each timing view begins with ``ESTIMATE:``
   * - ``partition PARTITION``
     - at a top, the partition's abstract and slow view match both the partition's ``SHA256SUMS``
       and the top's ``PARTITIONS.sha256``
   * - partition views
     - at a top, those views read without a message
   * - link
     - the netlist links with no warning or error, and every instance other than a decap or filler
       has a timing model
   * - ``sdc func``, ``sdc shift``
     - each mode's constraints read without any warning or error and define a clock
   * - ports and supplies
     - the abstract's pins, each corner's Liberty pins and the pin file name exactly the netlist's
       ports, with the same directions, and the supplies are VDD and VSS in the abstract and in
       every Liberty view
   * - pin order on the abstract
     - every pin of the pin file lies on its port's shape in the abstract, on the same layer

``make handoff-check`` also runs ``make handoff-check-partitions``, which compares the two tops'
``PARTITIONS.sha256`` line by line and checks every line against the partition's ``SHA256SUMS`` and
against the file in the partition's hand-off folder. Any difference fails it.

The results and the checksums of the views that were read are in the run record Hand-off readback.

What is not signed off and why
------------------------------

Release 1.1 was judged on the layouts ``line_slice-20261227-2348``,
``epoch_engine-20261227-2348``, ``fence_tracker-20261228-0034`` and
``fence_tracker_rev2-20261228-0034`` (README, Status). Both partitions give SIGNOFF PASS. Both tops
give SIGNOFF OPEN with one item open, the static drop (``ir``) below, so the block is not signed off
in full. The open items are also listed in the
README, Open items.

Static drop at the top
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's drop check puts the whole power of each partition at one node at the partition's centre,
and on both tops it reads 5.06% on VDD (at ``u_slice2``) and 4.93% on VSS (at ``u_slice0``) against
the top's 2.0%. In the layout a partition's current enters the top's grid through every via between
the top's M7 straps and the partition's M6 supply pins. The project takes the reading as a fault of
the tool, and the row stands open in sign-off's pending list with the reason ``tool:``. ``make
top-ir-TOP`` solves the same grid, resistances and bumps with each partition's current at those vias
and stands in for the check. It reads 1.07% on VDD and 1.06% on VSS on ``fence_tracker-20261228-0034`` and on
``fence_tracker_rev2-20261228-0034`` (Top power grid and bumps). In a run in
which no run of the partitions has judged their GDS, the check takes no partition power and reads
about 0.7%, which is not a judgment of the design.

Link run at seeds 8, 19 and 27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``+seed=8`` and 19 of seeds 1 to 30 the link run fails its descriptor-rate check in the
full-set phase. Seven directed writes fill one set's four ways and three of its four conflict
entries, random writes land in the same set before its first GO, and the in-order input stops at the
ninth write held in the set. At seed 27 a random write takes a way of that set before the directed
writes, so only three of the line's four writes leave before the first GO. Spread addresses put 0.5
writes in a set in a 512-cycle round trip, and Interface states the rate that such a stream gets.
The row stands in sign-off's pending list, and the run list uses seed 1 (Link run, full-set phase).

Flag release and bypass
~~~~~~~~~~~~~~~~~~~~~~~

The top buffers two released flags for each slice, and the engine releases a flag only while its
slice has one of its two release credits, which ``fr_done`` gives back. While one domain's flag waits
in a slice for a way, later flags for that slice stay in the flag queue and the flags for the other
slices are released past them. The queue holds 64 flags, so a stream that queues more flags for the
waiting flag's slice than that stops the descriptor input until the way frees.

One finding of the review of the flag change is not fixed in this revision (Design review, Review of
the flag change). While one domain's flag waits in a slice for a way, no flag can skip the queue
(F-10). The descriptor rate then falls to 97.95% with one flag in 48 descriptors, and to 99.25% with
one in 128, for as long as the wait lasts.

Mutant survivors in the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release counts only the mutants that the design's own testbench catches. ``line_slice`` then
catches 28 of 30 and 17 of 20 control mutants, against bars of 85% and 70%. Mutants 1, 9, 91, 100
and 104 survive, and 95 is proved equivalent. ``epoch_engine`` catches 29 of 30 and 19 of 20, and
mutants 6 and 95 survive. The figures are from the release runs of release 1.2.

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Reason
   * - ``line_slice`` 1
     - It changes the default read of the set-conflict buffer's pick, which is used only when nothing
       is offered, so it is equivalent at the slice's ports.
   * - ``line_slice`` 9, 91 and 100
     - 9 and 91 change the upper entries of a slice's immediate-answer buffer, which holds eight
       answers. The top's eight snoop credits and the two answers that its response merge holds leave
       at most six in a slice. 100 keeps a slice's input buffer out of reset, which shows only after a
       reset shorter than the eight-cycle minimum. The slice's own testbench, an extra bench of its
       sign-off, catches all three, but an extra bench does not count at a release (Mutants with the
       slice testbench).
   * - ``line_slice`` 104
     - It clears the GO queue's fourth entry when a push meets a pop of a full queue, which needs a
       fifth GO credit that the top never gives (Mutants with the slice testbench, Survivors).
   * - ``epoch_engine`` 6
     - The flag store's write clock is inverted, which changes a port only if a pop reads the entry
       being written, and a pop never does (Unit testbenches of the engine and the register file,
       Survivor).
   * - ``epoch_engine`` 95
     - The release output's registers load in every cycle instead of only after a read, which changes
       ``fr_slice``, ``fr_addr``, ``fr_domain`` and ``fr_epoch`` only while ``fr_valid`` is low. The
       top reads them only with ``fr_valid``, and the engine's own testbench misses it too.

Typical-only macro models
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAM and register-file macros are modelled at TT only. Sign-off's setup at SS and hold at
SS and FF, the hand-off timing views and every power, current and drop figure take the macros' TT
timing at every corner, so every figure on a macro path is an estimate. Models at SS and FF are
needed to close this item.

Clock spread of the copy gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``hclk`` registers reach their clock over 297.1 to 381.8 ps at SS, a spread of 84.7 ps on
``fence_tracker-20261226-1340`` (flat timing in ``make signoff`` at ``451f678``). The earliest and
the latest of them are both behind the copy gate, because the tree builder gives that gate one tree
over registers along the south and east strips. No target rests on it, and every ``hclk`` path
meets setup and hold in sign-off and in flat timing (Top clock tree and partition pins).

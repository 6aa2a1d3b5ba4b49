Integration notes
=================

These notes are for the chip team that places ``fence_tracker`` between the RDMA transmit engine
(west) and the coherent link layer (east). The ports, link rules and registers are specified in the
Interface chapter, and the outline, pins and grid in the Floorplan chapter.

Link layer
----------

The link layer must follow these rules, which the block relies on and does not check beyond the
errors it reports.

* The block grants snoop credits at most one every second cycle, and never has more than
  ``SNOOP_QUEUE_DEPTH`` (8) snoops in flight, counted from ``snp_credit`` to the response. A snoop
  sent without a credit is dropped and raises ``err_link``. Saved credits may be spent back to back.
* GOs and issued-write credits must be returned without waiting for snoop responses. A snoop can wait
  on a pending write, and that write is retired only by its GO.
* ``core_rst_n`` is asserted only together with the link layer's own reset. No GO or snoop for a
  write issued before the reset may arrive after it, and both sides start again with no credits. A
  GO for an old tag would otherwise retire a new write that took the same tag.
* ``go_valid`` may be held with ``go_ready`` low. Every other east input is taken in the cycle in
  which it is valid.

Transmit engine
---------------

* A later plain write to a line may be issued ahead of a flag write to that line that is still held
  behind older epochs. The transmit engine must wait for the completion of the flag's epoch before it
  writes the flag's line again.
* Descriptors are refused (``desc_ready`` low) for 129 cycles after the core reset while the epoch
  counters are cleared, while a fence waits for a free epoch slot of its domain, and while the flag
  queue is full.
* ``fc_ready`` held low stops only the descriptor input, through fences that wait, and never the
  east links.

Clocks, resets and test
-----------------------

``core_clk`` (800 MHz) and ``hclk`` (400 MHz) are asynchronous. Both resets are asserted
asynchronously and released through a synchronizer in their own domain. The minimum lengths are
given in the Specification chapter, section Resets. The AHB-Lite master must keep ``htrans`` at IDLE
until the first ``hclk`` cycle after ``hresetn`` has been released through its synchronizer (two
edges).

Scan uses 12 chains with ``scan_en`` and ``test_mode`` high in the ``shift`` mode, both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, and ``core_rst_n`` and ``hresetn`` must
be held deasserted while the chains shift.

Hand-off views
--------------

``make handoff`` builds every level to its GDS and gathers its views in ``build/handoff/LEVEL``. The
second revision's views are under ``fence_tracker_rev2``, and its module is still ``fence_tracker``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the layout, with the macros' and, at the top, the partitions' layouts merged
   * - ``LEVEL.lef``
     - the abstract: outline, pins, and every used layer blocked over the outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, each written in a session with only its own corner loaded
       and with no driving cell on the clocks
   * - ``LEVEL.v``
     - the routed netlist
   * - ``LEVEL.spef``
     - the routed parasitics. The kit has one set of extraction rules, so one file serves every corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as the timer holds them. Each port budget counts from the
       clock pin of the register whose arrival is nearest the mean (``-reference_pin``).
   * - ``LEVEL_pins.csv``
     - the pin order: each signal port's layer, centre, size and edge
   * - ``SHA256SUMS``
     - checksums of the files above

A timing model's setup and hold arcs are scalars, taken at the sharp edge of the constraints' driving
cell (``BUFx4``). Every input pin of a model therefore has a ``max_transition`` of 60 ps, which the
integrating design must meet. The models also leave out the 5% derates on the paths inside, which
flat timing shows to be worth up to 30 ps on a slice's inputs. Figures that rest on the macros'
typical-only Liberty views are estimates. The run records are in ``runs/`` of the repository.

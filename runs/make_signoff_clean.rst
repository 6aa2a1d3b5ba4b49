Clean sign-off run at 0a68e61
=============================

Commit ``0a68e61`` was cloned into an empty folder, beside the locked limits, and
``make signoff SIGNOFF_FLAGS=--record`` ran there with nothing else on the machine, from 2026-12-26
05:04 to 09:52 UTC. It is the first run of the order that ``make signoff`` now keeps: the
partitions built side by side, their sign-off beside the two builds of the top, then the tops' two
sign-off runs with the floorplan checks and the four-state simulation beside them, and last the
checks that read what sign-off wrote (scan shift, flat timing and the drop stand-in). Once each
sign-off step had ended, ``make release-run-LEVEL`` ran ``signoff run --release`` on the same build,
the partitions beside the tops' builds and the tops after ``make signoff``, followed by
``make handoff`` and ``make handoff-check``.

The earlier run of the same design at ``bfd8a17`` (Release run from a clean checkout) needed three
steps repeated by hand. Its own checks ran in one group beside the level runs, so the drop stand-in
read reports that did not exist yet, and the machine ran out of memory. The order that followed it
(``12b8231``) put scan shift and flat timing ahead of the tops' sign-off, whose netlists and
parasitics they read. That was seen before it ran, and ``0a68e61`` moved both behind the tops'
sign-off.

Build
-----

Every level was built from synthesis, with 4 threads for the partitions and 7 for the tops.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Synthesis to GDS
     - Routed repair
   * - ``line_slice``
     - ``line_slice-20261226-0504``
     - 05:06 to 06:24
     - setup +0.013 ns, hold +0.003 ns, 30,213 cells
   * - ``epoch_engine``
     - ``epoch_engine-20261226-0504``
     - 05:07 to 06:37
     - setup +0.011 ns, hold +0.006 ns, 42,005 cells
   * - ``fence_tracker``
     - ``fence_tracker-20261226-0639``
     - 06:40 to 08:19
     - setup +0.013 ns, hold +0.010 ns, 16,611 cells
   * - ``fence_tracker_rev2``
     - ``fence_tracker_rev2-20261226-0639``
     - 06:40 to 08:17
     - setup +0.015 ns, hold +0.010 ns, 16,610 cells

The detailed routes took 53 and 59 minutes in the partitions and 42 minutes in each top, which ran
beside the partitions' sign-off. ``placed.def``, ``routed.def``, ``final.def``, ``final.v``, the
abstracts and the partitions' Liberty views are identical, byte for byte, to those of the release
run at ``bfd8a17`` and of the main build, and so are the partitions' ``final.odb``. The GDS files are
identical but for the dates in their headers.

Memory peaked at 41.4 GB of 47 GB at 08:32, with three Yosys processes of the tops' two sign-off runs
at about 7 GB each. The partitions' sign-off beside the tops' builds peaked at 35.2 GB.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``signoff run --release``
   * - ``line_slice``
     - ``SIGNOFF PASS``, 28 passed; setup +13.0 ps, hold +2.8 ps; mutants 29 of 30 and 15 of 20
     - ``SIGNOFF PASS``, 29 passed
   * - ``epoch_engine``
     - ``SIGNOFF PASS``, 28 passed; setup +11.1 ps, hold +6.1 ps; mutants 29 of 30 and 20 of 20
     - ``SIGNOFF PASS``, 29 passed
   * - ``fence_tracker``
     - ``SIGNOFF OPEN``, 29 passed, only ``ir`` open (5.05% on VDD, 4.92% on VSS); setup +12.9 ps at
       SS, hold +10.1 ps at FF; ``gatesim`` 24 of 24; mutants 30 of 30 and 20 of 20
     - ``SIGNOFF FAIL``, 30 passed, failed only ``ir``, the open item (a release run fails every
       open item)
   * - ``fence_tracker_rev2``
     - ``SIGNOFF FAIL``, 28 passed, ``rebuilt`` failed (below), only ``ir`` open (5.05%, 4.92%);
       setup +14.9 ps at SS, hold +10.1 ps at FF; ``gatesim`` 24 of 24; mutants 30 of 30 and 20 of 20;
       outline 77,675 um2. ``signoff run --only rebuilt`` after the pin file was written: PASS, 2 of 2
     - ``SIGNOFF FAIL``, 30 passed, failed only ``ir``; ``rebuilt`` passed, the pin file having
       been written

The locked limits stood beside the checkout, so every run compared them (lock, 2 of 2 items), and each
partition and the base revision passed one item more than at ``bfd8a17``. The figures are otherwise those of that run. The
static drop check, tried again in full, read the same 5.05% on VDD at ``u_slice2`` and 4.92% on VSS at
``u_slice0``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 804 s
           fail drop/VDD: 5.0459 % (at most 2), 35.3 mV at u_slice2 (196.155, 95.397) [open: tool: ...
           fail drop/VSS: 4.9154 % (at most 2), 34.4 mV at u_slice0 (196.155, 205.173) [open: tool: ...

.. list-table:: The project's own checks in ``make signoff``
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final-LEVEL``
     - PASS at every level
   * - ``four-state``
     - PASS
   * - ``scan-shift-LEVEL``
     - PASS: 3,586 and 5,425 bits in the partitions, 1,699 in each top
   * - ``flat-timing``, ``flat-timing-rev2``
     - PASS in func and shift at SS and FF: func setup +9.8 ps and +11.1 ps at SS, hold +27.5 ps at SS
       and +6.1 ps at FF on both revisions, no violation at any of the 1,169 boundary pins
   * - ``top-ir-fence_tracker``, ``top-ir-fence_tracker_rev2``
     - PASS on both, 1.03% on VDD and 1.09% on VSS against 2.0%

``make signoff`` ended with ``make signoff: not signed off``.

Release runs of the tops
------------------------

The tops' release runs ran from 09:52 to 11:22 in the same checkout, once ``make signoff`` had ended.
Each failed only ``ir``, with the same 5.05% and 4.92%, and passed every other check, the second
revision's ``rebuilt`` among them.

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran in the same checkout from 09:55 to 10:01, beside the
tops' release runs, and again after them. Both ended without error, and the readback printed PASS at
all four levels. The partitions' views are one set for both revisions.

What failed or went unchecked
-----------------------------

Pin file. The second revision's ``rebuilt`` check compares the committed pin file
(``flow/fence_tracker/pins.csv``) with the one written from the base revision's layout, and
``make signoff`` never wrote that file:

.. code-block:: text

   ERROR rebuilt      1 of 2 items passed, 0 s
           error run: rebuilt.built: there is no file build/fence_tracker/pins.csv

In the run at ``bfd8a17`` the second revision's sign-off was run again after ``make handoff`` had
written the file, which hid the gap. ``make pins-fence_tracker`` in the same checkout then wrote a file
equal to the committed one, rebuilding nothing, and ``signoff run --only rebuilt`` passed (2 of 2).
``make signoff`` now writes the file before the tops' sign-off (commit ``a3b71b2``). The second
revision's full sign-off was not run again, because a third top run beside the two release runs would
not fit in memory. Its release run, a full run on the same layout, stands for it.

Static drop. Both tops keep the open ``ir`` row, a fault of the tool (``signoff/pending``), with
``make top-ir-TOP`` standing in.

Not run. ``make signoff`` at ``a3b71b2``, with the pin step, has not been run from a clean checkout.

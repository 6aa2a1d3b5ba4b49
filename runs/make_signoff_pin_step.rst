Clean sign-off run with the pin step
====================================

Commit ``451f678`` was cloned into an empty folder, beside the locked limits, and
``make signoff SIGNOFF_FLAGS=--record`` ran there with nothing else on the machine, from 2026-12-26
11:41 to 17:27 UTC. It is the first clean run with the step that writes the base revision's pin file
before the tops' sign-off (commit ``a3b71b2``), whose lack failed the second revision's ``rebuilt``
check in the clean run at ``0a68e61`` (Clean sign-off run at 0a68e61). It is also the first clean
run in which the partitions' own testbenches run as extra benches of their sign-off (commits
``1be5d04`` and ``54b9820``). Once each partition's sign-off had ended, ``make release-run-LEVEL``
ran ``signoff run --release`` on the same build, beside the tops' builds.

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
     - ``line_slice-20261226-1141``
     - 11:43 to 13:20
     - setup +0.013 ns, hold +0.003 ns, 30,213 cells
   * - ``epoch_engine``
     - ``epoch_engine-20261226-1141``
     - 11:43 to 13:37
     - setup +0.011 ns, hold +0.006 ns, 42,005 cells
   * - ``fence_tracker``
     - ``fence_tracker-20261226-1340``
     - 13:41 to 15:34
     - setup +0.013 ns, hold +0.010 ns, 16,611 cells
   * - ``fence_tracker_rev2``
     - ``fence_tracker_rev2-20261226-1340``
     - 13:41 to 15:32
     - setup +0.015 ns, hold +0.010 ns, 16,610 cells

The detailed routes took 64 minutes in the slice, 75 in the engine and 49 and 48 in the tops, by the
router's own elapsed time (``DRT-0267``), against 53 to 59 and 42 in the run at ``0a68e61``, with the
same thread counts. ``placed.def``, ``routed.def``,
``final.def`` and ``final.v`` of every level, and the partitions' ``final.odb``, abstracts and
Liberty views, are identical byte for byte to those of the main build, which equal those of the runs
at ``0a68e61`` and ``bfd8a17``. The GDS files are identical but for the dates in their headers.

Memory peaked at 43.9 GB of 47 GB at 15:54, with three Yosys processes of the tops' two sign-off runs
at about 7.5 GB each (41.4 GB in the run at ``0a68e61``). The partitions' sign-off and release runs
beside the tops' builds peaked at 36.7 GB.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``signoff run --release``
   * - ``line_slice``
     - ``SIGNOFF PASS``, 28 passed; setup +13.0 ps, hold +2.8 ps; mutants 30 of 30 and 17 of 20 with
       the slice's own testbench as an extra bench (survivors 95, 105 and 110)
     - ``SIGNOFF PASS``, 29 passed; mutants 29 of 30 and 15 of 20, by the design's bench alone, as a
       release counts them (survivors 9, 91, 95, 101, 105 and 110)
   * - ``epoch_engine``
     - ``SIGNOFF PASS``, 28 passed; setup +11.1 ps, hold +6.1 ps; mutants 29 of 30 and 20 of 20
       (survivor 6)
     - ``SIGNOFF PASS``, 29 passed
   * - ``fence_tracker``
     - ``SIGNOFF OPEN``, 29 passed, only ``ir`` open (5.05% on VDD, 4.92% on VSS); setup +12.9 ps at
       SS, hold +10.1 ps at FF; ``gatesim`` 24 of 24; mutants 30 of 30 and 20 of 20
     - ``SIGNOFF FAIL``, 30 passed, failed only ``ir``, the open item (a release run fails every
       open item)
   * - ``fence_tracker_rev2``
     - ``SIGNOFF OPEN``, 29 passed, only ``ir`` open (5.05%, 4.92%); ``rebuilt`` 2 of 2 (the pin file
       written by ``make signoff`` equals the committed one); setup +14.9 ps at SS, hold +10.1 ps at
       FF; ``gatesim`` 24 of 24; mutants 30 of 30 and 20 of 20; outline 77,675 um2
     - ``SIGNOFF FAIL``, 30 passed, failed only ``ir``; ``rebuilt`` passed

The partitions' release runs ran from 14:21 to 14:58. The static drop check at the tops read the same
5.05% on VDD at ``u_slice2`` and 4.92% on VSS at ``u_slice0`` as before:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 856 s
           fail drop/VDD: 5.0459 % (at most 2), 35.3 mV at u_slice2 (196.155, 95.397) [open: tool: ...
           fail drop/VSS: 4.9154 % (at most 2), 34.4 mV at u_slice0 (196.155, 205.173) [open: tool: ...

The locked limits stood beside the checkout, so every run compared them. The partitions and the base
revision passed both lock items (the three locked files unchanged, and the locked limits of their own
name included). The second revision passed the first item, 1 of 1, since no locked limits file has its
name; its configuration includes the base revision's locked limits file.

.. list-table:: The project's own checks in ``make signoff``
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final-LEVEL``
     - PASS at every level (channels 10.80 um between the engine and the slices, 2.14 to 2.18 um
       between slices)
   * - ``four-state``
     - PASS
   * - ``scan-shift-LEVEL``
     - PASS: 3,586 and 5,425 bits in the partitions, 1,699 in each top
   * - ``flat-timing``, ``flat-timing-rev2``
     - PASS in func and shift at SS and FF on both revisions: func setup +9.8 ps and +11.1 ps at SS, hold +27.5 ps at SS and +6.1 ps at FF, no violation at any of the 1,169 boundary pins
   * - ``top-ir-fence_tracker``, ``top-ir-fence_tracker_rev2``
     - PASS on both, 1.03% on VDD and 1.09% on VSS against 2.0%

``make signoff`` ended "not signed off", for the tops' open ``ir`` rows alone. Every own check passed in the run itself.

Before and after, by class of violation
---------------------------------------

The closure began from the tops of runs ``fence_tracker-20261225-0457`` and
``fence_tracker_rev2-20261225-0458`` and from the bench before the flag change (Flat timing at the
top, Tops after the flag change and Bench seed sweep, run records). The figures after are those of
this run, from sign-off's ``slack`` and ``electrical`` items, the flat timing of ``make flat-timing``
and ``flat-timing-rev2``, and the bench.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Class
     - Before
     - After
   * - Sign-off hold at SS (``scan_in[0]`` into the top chain's first register)
     - -9.8 ps and -13.6 ps
     - +32.9 ps at SS in func and shift on both revisions, at ``count_copy[172]``
   * - Sign-off hold at FF
     - -2.5 ps and -3.8 ps
     - +10.1 ps on both revisions, at ``u_steer.tail_valid[3]`` (shift input)
   * - Flat hold at FF (``g_count[1]`` into the snapshot registers)
     - -1.1 ps and -1.5 ps
     - +6.1 ps on both revisions
   * - Slew against Liberty's 320 ps at SS
     - 3 pins up to 332.1 ps and 331.6 ps
     - none, and the partition inputs at most 56.4 ps against their 60 ps
   * - Sign-off setup at SS
     - +16.7 ps and +19.2 ps
     - +12.9 ps and +14.9 ps
   * - Flat setup at SS
     - +11.1 ps on both (-17.8 ps after the first round of the flag change)
     - +9.8 ps and +11.1 ps
   * - Workload write rate, seeds 1 to 30
     - 98.09% at seed 7 and 97.35% at seed 20
     - 99.33% or more at every seed (99.42% at seed 1)
   * - Link run rate check, seeds 1 to 30
     - misses at seeds 5, 16 and 24
     - misses at seeds 5, 8 and 9, in the pending list (Link run, full-set phase, run record)
   * - Static drop at the top (sign-off's ``ir``)
     - 5.05% and 4.92%, open as a fault of the tool
     - the same, still open, and 1.03% and 1.09% by ``make top-ir-TOP``

What failed or went unchecked
-----------------------------

Static drop. Both tops keep the open ``ir`` row, a fault of the tool (``signoff/pending``), with
``make top-ir-TOP`` standing in. It fails each top's release run.

Tops' release runs. The second revision's release run ran from 17:08 to 18:29, started once its own
sign-off had ended, and the base revision's from 17:27 to 18:46, once ``make signoff`` had ended. Each
failed only ``ir``, with the same 5.05% and 4.92%, and passed every other item (30).

Hand-off. ``make handoff`` and ``make handoff-check`` ran in the same checkout after the tops' release
runs, until 18:52. Both ended without error, and the readback printed PASS at all four levels.

Release 1.1 from a clean checkout
=================================

Commit ``80fd904`` was cloned into an empty folder beside the locked limits, with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there from 2026-12-27 23:48 to 2026-12-28
02:21 UTC. Nothing else ran on the machine but, in the same checkout, the partitions' release runs
(``make release-run-line_slice release-run-epoch_engine``, 01:13 to 01:31, beside the tops' builds),
then the tops' release runs, ``make handoff`` and ``make handoff-check`` once ``make signoff`` had
ended.

Build
-----

Every level was built from synthesis, 4 threads in the partitions and 7 in the tops, as the committed
configuration sets them. No stage was run by hand.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - GDS written
     - Last repair (``eco`` row of ``runs/runs.csv``)
   * - ``line_slice``
     - ``line_slice-20261227-2348``
     - 00:29
     - setup +0.010 ns, hold +0.002 ns, 30,944 cells
   * - ``epoch_engine``
     - ``epoch_engine-20261227-2348``
     - 00:33
     - setup +0.011 ns, hold +0.006 ns, 42,005 cells
   * - ``fence_tracker``
     - ``fence_tracker-20261228-0034``
     - 01:34
     - setup +0.029 ns, hold +0.010 ns, 17,985 cells
   * - ``fence_tracker_rev2``
     - ``fence_tracker_rev2-20261228-0034``
     - 01:33
     - setup +0.032 ns, hold +0.010 ns, 17,985 cells

Each top's routed hold repair added 60 cells and resized 2 drivers (``eco_hold.log``), and its second
detailed route took 29 minutes and ended with no violation.

Every stage row of these runs in ``runs/runs.csv`` (synthesis to the last repair) has the same
figures as the layouts signed off before, which were partly built by scripts run outside ``make``
(Port and crossing fixes, Tops of this round): ``line_slice-20261227-1211``,
``epoch_engine-20261227-1035``, and for the tops ``fence_tracker-20261227-1734`` to placement and
global route and ``fence_tracker-20261227-2118`` and ``fence_tracker_rev2-20261227-2129`` to the last
repair. The earlier build's files are not on this machine, so the layouts were not compared byte for
byte. The base top's layout picture drawn from this build
(``make image-fence_tracker IMAGE_STAGE=final IMAGE_LAYERS=M7``) has no pixel that differs from the
picture committed before from ``fence_tracker-20261227-2118`` (ImageMagick ``compare -metric AE``: 0),
and the files differ only in their metadata. ``runs/fence_tracker_final.png`` is now the picture of
this build.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``signoff run --release``
   * - ``line_slice``
     - ``SIGNOFF PASS``, 28 passed; setup +10.6 ps at SS, hold +2.4 ps at FF; mutants 29 of 30 and 19
       of 20 with the slice's own testbench as an extra bench
     - ``SIGNOFF PASS``, 29 passed; mutants 28 of 30 and 17 of 20 (survivors 1, 9, 91, 100 and 104;
       95 proved equivalent)
   * - ``epoch_engine``
     - ``SIGNOFF PASS``, 28 passed; setup +11.1 ps, hold +6.1 ps; mutants 29 of 30 and 20 of 20
     - ``SIGNOFF PASS``, 29 passed; mutants 29 of 30 and 20 of 20 (survivor 6)
   * - ``fence_tracker``
     - ``SIGNOFF OPEN``, 29 passed, open ``ir`` (5.06% on VDD at ``u_slice2``, 4.93% on VSS at
       ``u_slice0``); setup +24.8 ps at SS, hold +10.0 ps at FF; ``gatesim`` 24 of 24; mutants 30 of 30
       and 20 of 20; DRC 3 of 3, LVS 7 of 7, ``rebuilt`` 1 of 1, ``levels`` 2 of 2, ``goals`` 5 of 5
     - ``SIGNOFF FAIL``, 30 passed, failed only ``ir`` (the open item, as a release run fails every
       open item); mutants 30 of 30 and 20 of 20
   * - ``fence_tracker_rev2``
     - ``SIGNOFF OPEN``, 29 passed, open ``ir`` (the same figures); setup +27.4 ps at SS, hold +10.0 ps at
       FF; ``gatesim`` 24 of 24; mutants 30 of 30 and 20 of 20; DRC 3 of 3, LVS 7 of 7, ``rebuilt`` 2 of
       2, ``levels`` 2 of 2, ``goals`` 6 of 6, outline 77,675 um2
     - ``SIGNOFF FAIL``, 30 passed, failed only ``ir`` (the open item, as a release run fails every
       open item); mutants 30 of 30 and 20 of 20

With ``--record`` every level rewrote its rows of ``runs/signoff.csv`` with the same values, so the
file is unchanged. The lock check compared the locked limits in every run. The static drop of the
tops is the open item of the tool (listed in ``signoff/pending``): signoff 1.6d, tried again on these
layouts, gives the figures of the earlier layouts.

.. list-table:: The project's own checks in ``make signoff``
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final-LEVEL``
     - PASS at every level, 0 failures
   * - ``check-floorplan-faults``
     - PASS, 21 damaged copies, 0 wrong
   * - ``four-state``
     - PASS
   * - ``scan-shift-LEVEL``
     - PASS: 3,655 and 5,425 bits in the partitions, 1,715 in each top
   * - ``flat-timing``, ``flat-timing-rev2``
     - PASS: func setup +11.1 ps at SS and hold +6.1 ps at FF in both revisions, shift hold +6.1 ps at
       FF, no violation at any boundary pin
   * - ``top-ir-fence_tracker``, ``top-ir-fence_tracker_rev2``
     - PASS: 1.07% on VDD and 1.06% on VSS against 2.0%

``make signoff`` ended with ``make signoff: not signed off``, because the tops are open on ``ir``;
every own check passed and every other check of the four runs passed.

Hand-off
--------

``make handoff`` and ``make handoff-check`` ended without error after ``make signoff``, beside the tops'
release runs: the readback printed PASS at all four levels, and ``handoff-check-partitions`` found
both revisions' lists of partition views identical and as listed in the partitions' ``SHA256SUMS``.
The GDS in the hand-off folders (its library and structure headers carry the date of writing, so
the checksums differ from those of the earlier build):

.. list-table::
   :header-rows: 1

   * - Level
     - GDS, first 16 hex digits of SHA-256
   * - ``line_slice``
     - ``5d9bec54f0f61113``
   * - ``epoch_engine``
     - ``2be8df3d154b4302``
   * - ``fence_tracker``
     - ``37f9673f3711b44b``
   * - ``fence_tracker_rev2``
     - ``74354e7e36c72943``

CI
--

After the runs above, ``.ci/run`` ran in another clean clone of ``80fd904`` with ``HOME`` set to an
empty folder and only ``PATH`` in the environment, and passed in 6 min 8 s.

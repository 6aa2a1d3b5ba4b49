Release run from a clean checkout
=================================

Commit ``bfd8a17`` was cloned into an empty folder and ``make signoff SIGNOFF_FLAGS=--record`` was run
there with nothing else on the machine, from 2026-12-25 22:52 to 2026-12-26 03:30 UTC. Beside it, in the
same checkout, ``make release-run-LEVEL`` ran ``signoff run --release`` on each level once its views
existed, and ``make handoff`` and ``make handoff-check`` built and read back the hand-off views once the
tops' sign-off had started.

Build
-----

Every level was built from synthesis with 4 threads for the partitions and 7 for the tops, as the
committed configuration sets them.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - GDS written
     - Routed repair
   * - ``line_slice``
     - ``line_slice-20261225-2252``
     - 00:18
     - setup +0.013 ns, hold +0.003 ns, 30,213 cells
   * - ``epoch_engine``
     - ``epoch_engine-20261225-2252``
     - 00:32
     - setup +0.011 ns, hold +0.006 ns, 42,005 cells
   * - ``fence_tracker``
     - ``fence_tracker-20261226-0034``
     - 02:00
     - setup +0.013 ns, hold +0.010 ns, 16,611 cells, 24 delay cells, 50 nets rerouted
   * - ``fence_tracker_rev2``
     - ``fence_tracker_rev2-20261226-0034``
     - 01:58
     - setup +0.015 ns, hold +0.010 ns, 16,610 cells, 23 delay cells, 48 nets rerouted

The detailed routes took 58 and 64 minutes in the partitions and 28 and 26 minutes in the tops, and
the tops' routed repairs 25 minutes each. The results equal the layouts signed off before in the main
checkout (partitions ``line_slice-20261224-1016`` and ``epoch_engine-20261224-1004``, tops
``fence_tracker-20261225-1931`` and ``fence_tracker_rev2-20261225-1932``):

.. list-table::
   :header-rows: 1

   * - Files, every level
     - Against the earlier build
   * - ``placed.def``, ``routed.def``, ``final.def``, ``final.v``, abstract LEF, the partitions' Liberty
       views
     - identical, byte for byte
   * - ``final.gds``
     - identical but for the dates in its library and structure headers
   * - ``final.spef``
     - identical but for its ``*DATE`` line
   * - ``synth.v``
     - differs only in the source paths written into ``src`` attributes
   * - ``epoch_engine`` hand-off SDC
     - the same lines, two ``set_timing_derate`` lines of the register-file macro in another order

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``signoff run --release``
   * - ``line_slice``
     - ``SIGNOFF PASS``, 27 passed; setup +13.0 ps, hold +2.8 ps; mutants 29 of 30 and 15 of 20
     - ``SIGNOFF PASS``, 28 passed
   * - ``epoch_engine``
     - ``SIGNOFF PASS``, 27 passed; setup +11.1 ps, hold +6.1 ps; mutants 29 of 30 and 20 of 20
     - ``SIGNOFF PASS``, 28 passed
   * - ``fence_tracker``
     - ``SIGNOFF OPEN``, 28 passed, open ``ir`` (5.05% on VDD, 4.92% on VSS); setup +12.9 ps at SS,
       hold +10.1 ps at FF; ``gatesim`` 24 of 24; mutants 30 of 30 and 20 of 20
     - ``SIGNOFF FAIL``, 30 passed, failed only ``ir`` (the open item, as a release run
       fails every open item)
   * - ``fence_tracker_rev2``
     - stopped by the kernel for memory (below); run again: ``SIGNOFF OPEN``, 29 passed, open
       ``ir`` (5.05%, 4.92%); setup +14.9 ps at SS, hold +10.1 ps at FF; ``gatesim`` 24 of 24; mutants
       30 of 30 and 20 of 20
     - ``SIGNOFF FAIL``, 30 passed, failed only ``ir``

With ``--record`` every level rewrote its rows of ``runs/signoff.csv`` with the same values, so the
file is unchanged. The partitions' surviving mutants are the ones listed in the second mutant pass
(``line_slice`` 9, 91, 95, 101, 105 and 110, ``epoch_engine`` 6).

.. list-table:: The project's own checks in ``make signoff``
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final-LEVEL``
     - PASS at every level, 0 failures
   * - ``scan-shift-LEVEL``
     - PASS: 3,586 and 5,425 bits in the partitions, 1,699 in each top
   * - ``four-state``
     - PASS
   * - ``flat-timing``, ``flat-timing-rev2``
     - PASS: func setup +9.8 ps and +11.1 ps at SS, hold +27.5 ps at SS and +6.1 ps at FF, in func and
       shift, no violation at any boundary pin
   * - ``top-ir-fence_tracker``, ``top-ir-fence_tracker_rev2``
     - FAIL in ``make signoff`` (below); run again after the reports existed: PASS on both, 1.03%
       on VDD and 1.09% on VSS against 2.0%

``make signoff`` ended with ``make signoff: not signed off``, because the tops are open and for the
three failures below.

What failed
-----------

Memory. The tops' release runs were started beside ``make signoff``'s sign-off step, which ran the
four levels' sign-off and the own checks four at a time. Each top's run peaks at about 7 GB in the
command itself and 8 GB in Yosys. The kernel stopped both release runs, four Yosys processes and then
the second revision's own sign-off run:

.. code-block:: text

   Out of memory: Killed process 9483 (python3) total-vm:9860444kB, anon-rss:6024148kB ... oom_score_adj:500
   Out of memory: Killed process 9487 (python3) total-vm:10255392kB, anon-rss:6649668kB ... oom_score_adj:500
   Out of memory: Killed process 17324 (yosys.bin) total-vm:9636688kB, anon-rss:7735276kB ... oom_score_adj:0
   Out of memory: Killed process 8177 (python3) total-vm:11125912kB, anon-rss:7417200kB ... oom_score_adj:0

The second revision's sign-off was run again in the same checkout by its own target
(``make signoff-run-fence_tracker_rev2 SIGNOFF_FLAGS=--record``), from 03:07, and the tops' release
runs were started again one at a time beside it. With three tops' runs at once the kernel stopped one
more Yosys process at 03:24, the equivalence proof of the base revision's release run, which that run
reports as ``survivors were not tried for equivalence: yosys exited with -9``; its mutants had no
survivor (30 of 30 and 20 of 20). ``make signoff`` now runs the partitions' sign-off
and the own checks first, then the tops' two runs, and then the tops' drop checks (commit
``12b8231``); that order has not been run from a clean checkout.

Drop stand-in. ``make top-ir-TOP`` reads the tops' and the partitions' sign-off reports, and ran
beside the runs that write them:

.. code-block:: text

   top_ir: FAIL, cannot read build/signoff/fence_tracker/report.json

Lock. The checkout's folder had no locked limits beside it, so the lock check was N/A in
``make signoff``'s runs of ``line_slice``, ``epoch_engine`` and ``fence_tracker`` and in the partitions'
release runs. With the locked limits made reachable, ``signoff run --only lock`` on the same
checkout passed for those three levels (2 of 2 items each), and the second revision's rerun and the
tops' release runs compared the lock as part of the run.

Hand-off
--------

``make handoff`` and ``make handoff-check`` ended without error, and the readback printed PASS at all
four levels. The partitions' views are one set for both revisions. The views differ from those read
back earlier (Hand-off readback) only as in the build table above.

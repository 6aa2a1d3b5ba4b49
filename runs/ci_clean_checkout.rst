CI from a clean checkout
========================

Commit ``73a7e22`` was cloned into an empty folder beside the locked limits, and ``.ci/run`` ran there
with an empty HOME and nothing in the environment but ``PATH``:

.. code-block:: text

   env -i HOME=/tmp/s12_emptyhome PATH="$PATH" TERM=dumb ./.ci/run

The clone had no ``build`` folder, so ``.ci/run`` linked one to ``/tmp/sainfoin-ci-build``, which had
been removed before. Every package that it checks for was already installed, so it installed
nothing. The run started at 20:46:39 and ended at 21:02:46 UTC on 2026-12-26, 967 s, with exit
status 0. It shared the machine with ``make signoff``, whose two partition sign-off runs used four
jobs each, and the load average stood between 15 and 26 on 15 cores.

.. code-block:: text

   ci-place: pass
   PASS  mutants      2 of 2 items passed, 577 s      (epoch_engine)
   PASS  mutants      2 of 2 items passed, 651 s      (line_slice)
   PASS  mutants      2 of 2 items passed, 964 s      (fence_tracker)
   SIGNOFF PARTIAL fence_tracker (not signed off): 5 passed; not run: gatesim, size, ...

Each ``signoff run`` in CI runs some checks only (``--only`` or ``--early``), so its verdict is
SIGNOFF PARTIAL by design. CI fails on any check that fails, and every one of them passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
   * - ``make ci`` on 2026-12-24, in three chains (function checks, the slice's placement, the
       syntheses of the top and the engine)
     - 30 min 24 s
   * - ``.ci/run`` from a clean checkout of ``f9c57d2``, 2026-12-26
     - 20 min 0 s
   * - ``.ci/run`` from a clean checkout of ``73a7e22``, beside ``make signoff`` (this record)
     - 16 min 7 s
   * - the CI of the landing that ended at ``b378f17``, as the CI service reported it
     - 12 min 52 s

The top's mutants take the longest part, 964 s of the 967 s here, and run from the start beside the
other chains. CI runs no layout stage beyond the slice's global placement and
none of the Murphi model runs (``make model``).

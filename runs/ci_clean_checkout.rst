CI from a clean checkout
========================

Commit ``73a7e22`` was cloned into an empty folder beside the locked limits, and ``.ci/run`` ran there
with HOME set to a new empty folder and nothing else in the environment but ``PATH`` and ``TERM``:

.. code-block:: text

   env -i HOME="$empty_folder" PATH="$PATH" TERM=dumb ./.ci/run

The clone had no ``build`` folder, so ``.ci/run`` linked one to ``/tmp/sainfoin-ci-build``, which had
been removed before. Every package that it checks for was already installed, so it installed
nothing. The run started at 20:46:39 and ended at 21:02:46 UTC on 2026-12-26, 967 s, with exit
status 0. It shared the machine with ``make signoff``, whose two partition sign-off runs used four
jobs each.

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
   * - ``make ci`` on 2026-12-24 (``make -j 3 ci-function ci-place ci-synth-top synth-epoch_engine``),
       from a log kept outside the repository
     - 30 min 24 s
   * - ``make ci`` in a clean clone of ``f9c57d2``, 2026-12-26 10:07:20 to 10:27:19, from a log kept
       outside the repository
     - 19 min 59 s
   * - ``.ci/run`` from a clean checkout of ``73a7e22``, beside ``make signoff`` (this record)
     - 16 min 7 s
   * - the CI of the landing that ended at ``b378f17``, as the CI service reported it
     - 12 min 52 s

The top's mutants take the longest part, 964 s of the 967 s here, and run from the start beside the
other chains. CI runs no layout stage beyond the slice's global placement and
none of the Murphi model runs (``make model``).

Bench seed sweep
================

Each run of the bench was repeated at ``+seed=1`` to ``30`` with the sign-off command's own Verilator
build of the bench (the binary and command line beside its logs), on the RTL of the commit that added
the partition reset register.

.. list-table::
   :header-rows: 1

   * - Run
     - Failing seeds
     - Failure
   * - ``+test=order``
     - none
     -
   * - ``+test=random``
     - none
     -
   * - ``+test=latency``
     - none
     -
   * - ``+test=link``
     - 5, 16, 24
     - descriptor rate 89.67%, 76.67%, 59.33% while one set is full
   * - ``+test=workload``
     - 7, 20
     - write rate 98.09%, 97.35% (GO rate 98.14%, 97.38%)

On the RTL before the reset register the workload failed at seeds 13 and 19 and the link run at 6, 15
and 19, so the misses move with the timing and are not new.

The workload misses were traced with counters bound into a private build of the bench (not part of the
project). At seed 20 the engine's input waited 229 cycles, 218 of them for a slice's write credit. The
slices' inputs waited because their issue queues were full (366 cycles in ``u_slice3``), and the
issued-write merge saw flags at the heads of slices 2 and 3 that the flag order did not yet allow
(214 and 240 cycles), with 220 cycles in which a write waited and none was taken. The earlier flag
they wait for sits in a set-conflict buffer until its GO returns. This is listed as L-07 in the review
table and as ``bench-workload-seeds`` in the pending list. The run list keeps seed 1 (write rate 99.42%).

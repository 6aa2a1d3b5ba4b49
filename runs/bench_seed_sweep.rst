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

After the flag change (review L-07)
-----------------------------------

The sweep was repeated on the RTL of the commit that registered the domain check of the flag change,
with the same Verilator build of the sign-off command and ``+seed=1`` to ``30`` for each run, and 30
runs of ``+test=latency`` added.

.. list-table::
   :header-rows: 1

   * - Run
     - Failing seeds
     - Figures
   * - ``+test=workload``
     - none
     - write rate 99.33% to 99.65%, lowest at seed 6 (GO rate 99.34%); seed 7 99.49%, seed 20 99.57%
   * - ``+test=order``
     - none
     -
   * - ``+test=random``
     - none
     -
   * - ``+test=latency``
     - none
     - write latency 4 cycles and snoop latency 5 cycles at every seed
   * - ``+test=link``
     - 5, 8, 9
     - descriptor rate below 99% while one set is full

The workload no longer stops behind a flag. The link run's misses are the full-set phase, in which one
set already holds its four ways and three conflict entries and random writes fill the fourth entry
(Link run, full-set phase). Which seeds miss moves with the random traffic of that phase, which
the flag change shifts, so seeds 8 and 9 are new and 16 and 24 pass.

Intermediate versions of the change failed and were not committed beyond the first:

* With the domain rule, ``+test=order`` failed at seeds 10 and 25: a plain write took 14 cycles against
  7 plus one for each of the 6 flags issued meanwhile, because 150 flags of one domain filled the flag
  queue and the write waited at the epoch stage behind a flag. The bench's DR-06 case also waited a
  fixed 200 cycles after the input emptied, 5 cycles less than the 69 flags then left needed. The
  specification now states the rate of one domain's flags and excludes writes held behind a full flag
  queue from the latency bound, and the bench follows it. Its first exclusion, from 48 outstanding
  flags as in its input liveness check, left 336 measured writes in ``+test=latency`` against the 1,000
  that the run needs, so the exclusion starts at the flag queue's 64 entries.
* Two other ways of ageing flags were tried at seed 1 and dropped: ageing only in cycles in which a
  plain write took the slot (867 writes measured in ``+test=latency``), and ageing except while the
  slice or the domain held a flag (589). Flags age as before.
* The first commit compared a buffer head's domain with the held flags in the cycle of entry. The top's
  placement read the path from the release order's head through that compare into the slices'
  ``wr_valid`` 45.4 ps short at SS (on the views with the 1.15 setup scaling), and the clock-tree stage
  started its repair at -150.4 ps. The compare now feeds a register, made for each buffer head as it
  will be after the edge. A version that registered the compare of the present heads, and held a new
  head or a flag that had just entered for a cycle, failed the workload at seed 23 (98.68%), since a
  released flag then missed the idle cycle that its own intake slot leaves. Holding released flags for
  two cycles after ``is_*`` waited, in place of the check of ``is_flag``, gave the same miss.

After the port and crossing fixes
---------------------------------

The sweep was repeated on the RTL of commit ``72ca658``, the last RTL change of the port and
crossing fixes (Design review, P-1 to P-8), with the sign-off command's Verilator build of the bench
and ``+seed=1`` to ``30`` for each run, 240 runs in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Failing seeds
     - Figures
   * - ``+test=workload``
     - none
     - write rate 99.41% to 99.65%, lowest at seed 18 (GO rate 99.40% or more); seed 1 99.46%, seed 7
       99.48%, seed 20 99.52%
   * - ``+test=latency``
     - none
     - write latency 4 cycles and snoop latency 5 cycles at every seed
   * - ``+test=order_flags``, ``+test=random``, ``+test=slices_random``, ``+test=errors``,
       ``+test=resets_handshakes``
     - none
     -
   * - ``+test=link``
     - 8, 19, 27
     - descriptor rate 43.00% and 36.67% while one set is full at seeds 8 and 19; at seed 27 only three
       of the line's four writes leave before the first GO

The link run's misses are the full-set phase of the earlier sweeps, at other seeds. At seed 27 a
random write takes a way of the directed set before the directed writes arrive.

First RTL on the top-level testbench
====================================

The eleven runs of the top-level testbench were first run together on the complete RTL through
``signoff run signoff/fence_tracker.toml --only lock,design,bench``. Three runs failed.

.. code-block:: text

   fail run/test=workload: BENCH FAIL: cycle 3679: plain write 2140985456e8 (slice 3 set 107,
     taken at 3669) took 9 cycles from west to east, bound 7 with 0 flags issued meanwhile
   fail run/test=link: BENCH FAIL: cycle 6131: plain write 2deaa46e46b8 (slice 0 set 29,
     taken at 6121) took 9 cycles from west to east, bound 7 with 0 flags issued meanwhile
   fail run/test=order: BENCH FAIL: cycle 2426: 10 writes issued behind a fence that must wait

Latency
-------

The plain writes that took 8 and 9 cycles waited at the issued-write merge while younger writes of
other slices went first under round robin. The merge now takes the oldest write first (a 4 by 4 age
matrix), and a slice keeps a write buffer for each bank, so that snoop bursts to one bank no longer
hold back allocation. The latency run then measured 4 cycles for writes and 5 for snoop misses, counted
from the edge that captures the request to the edge that loads the east output register.

Rates
-----

With the latency fixed the workload still failed on its rates.

.. code-block:: text

   BENCH FAIL: cycle 11561: write rate 98.77% below 99%
   BENCH FAIL: cycle 11561: GO rate 98.77% below 99%

The traffic holds one flag in 64 descriptors and one fence in 256. Every flag took an intake slot and,
after its release, a steering slot of its own. A released flag may only take a cycle in which no plain
write is steered, and after 32 cycles it takes one from the plain stream, which stops the intake for
that cycle. A flag whose epoch is already the head of its domain, with no earlier flag of its domain
anywhere in the block, now takes the plain path in intake order and spends only its own intake slot.

Fences
------

The order run took a fourth fence of one domain while its oldest completion waited in the ``fc_*``
register with ``fc_ready`` low. The engine had counted the completion as reported when it was picked.
The unreported count now falls only when the completion leaves the block.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench_write_rate_pct
     - 98.77
     - 99.58
   * - bench_go_rate_pct
     - 98.77
     - 99.60
   * - bench_write_latency_cycles
     - 9
     - 4
   * - bench_snoop_latency_cycles
     - 5
     - 5
   * - bench_flag_issue_cycles
     - 121
     - 8
   * - runs passed
     - 8 of 11
     - 11 of 11

The figures after the fix come from ``signoff run signoff/fence_tracker.toml --only
lock,design,bench`` on commit "Fence slot held until its completion leaves". Two weaknesses remain
outside the run list, which uses seed 1: with seeds 2, 9, 12, 15 and 16 the order run's flag bound
fails when a flag's set is full, and with seeds 7, 8 and 21 the link run's rate check fails while one
set is full. Both stand in ``signoff/pending``.

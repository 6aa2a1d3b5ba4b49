Partitions from a clean checkout
================================

A fresh clone of commit ``6dd5dc1`` in a folder of its own, with an empty ``build/``, ran the first
step of ``make signoff`` (``make -j 2 gds-line_slice gds-epoch_engine``) at the lowest scheduling
priority, beside the two tops' rebuilds and sign-off runs in the main checkout. It was meant to show
that the partitions rebuild from committed files alone, ahead of a full clean run.

Memory
------

Each partition's detailed route takes 10 to 13 GB at 4 threads. With both tops routing beside them,
the kernel stopped the partitions' detailed routes three times for lack of memory:

.. code-block:: text

   Out of memory: Killed process 3755 (openroad.bin) total-vm:13690568kB, anon-rss:13125988kB
   Out of memory: Killed process 3098 (openroad.bin) total-vm:11915016kB, anon-rss:11363236kB
   Out of memory: Killed process 10883 (openroad.bin) total-vm:11153108kB, anon-rss:10635800kB oom_score_adj:1000

The make was started again each time, and its stages up to global routing were kept. From the second
start on, the clean run was given the highest OOM score, so that the kernel would stop it ahead of the
main runs. A full clean run needs the machine to itself, or the partitions one at a time.

Results
-------

Both partitions reached their GDS (``epoch_engine`` at the third start of its detailed route), and
each then ran ``signoff run signoff/LEVEL.toml -j 4`` in the clean checkout. Their files match the
signed-off build's:

.. list-table::
   :header-rows: 1

   * - File
     - Clean checkout against the signed-off build, both partitions
   * - ``placed.def``, ``routed.def``, ``final.def``, ``final.v``, abstract LEF
     - identical, byte for byte
   * - ``synth.v``
     - differs only in the source paths that Yosys writes into ``src`` attributes (``line_slice``)
   * - ``final.spef``
     - identical but for its ``*DATE`` line
   * - ``final.gds``
     - identical but for the dates in its library and structure headers: the same digest of every
       record once those dates are zeroed (4,814,694 records for ``line_slice``, 6,365,700 for
       ``epoch_engine``)

The flow's figures repeat the signed-off run's (``line_slice``: global route -0.018 ns and 30,213
cells, routed repair +0.013 ns). Sign-off in the clean checkout:

.. code-block:: text

   SIGNOFF PASS line_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS epoch_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``epoch_engine``'s figures in that run: setup slack +11.1 ps, hold slack +6.1 ps, write, GO and
descriptor rates 99.42%, 99.43% and 99.92%, 38,919 cells after synthesis. This was not one
``make signoff``: its detailed routes were started again after being stopped, and it covered only the
partitions. The date comparison of the GDS was made with a short record reader that zeroes the
BGNLIB and BGNSTR dates before hashing; it is not part of the project.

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

``line_slice`` reached its GDS. Its files match the signed-off build's:

.. list-table::
   :header-rows: 1

   * - File
     - Clean checkout against the signed-off build
   * - ``placed.def``, ``routed.def``, ``final.def``, ``final.v``
     - identical, byte for byte
   * - ``synth.v``
     - differs only in the source paths that Yosys writes into ``src`` attributes
   * - ``final.spef``, ``final.gds``
     - differ, and carry the time at which they were written; not compared further

The flow's figures repeat the signed-off run's (global route -0.018 ns and 30,213 cells, routed
repair +0.013 ns). ``epoch_engine`` had not finished its detailed route when this was written, and no
sign-off ran in the clean checkout.

Partitions' first full sign-off
===============================

``signoff run signoff/line_slice.toml`` and ``signoff run signoff/epoch_engine.toml`` (4 jobs each,
both modes, SS, TT and FF) on the final databases and GDS of runs ``line_slice-20261224-0413`` and
``epoch_engine-20261224-0413``. Each took about 35 minutes.

.. code-block:: text

   SIGNOFF FAIL line_slice (not signed off): 23 passed; failed: rtl, routing, clocks, electrical, record
   SIGNOFF FAIL epoch_engine (not signed off): 25 passed; failed: ir, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``line_slice``
     - ``epoch_engine``
   * - setup slack, worst mode and corner
     - +0.016 ns
     - +0.014 ns
   * - hold slack, worst mode and corner
     - +0.007 ns
     - +0.005 ns
   * - clock latency, skew, port skew
     - 0.236, 0.061, 0.048 ns
     - 0.244, 0.037, 0.015 ns
   * - clock-pin slew at TT
     - 64.6 ps (limit 60)
     - 39.8 ps
   * - static IR drop (share 1.0%)
     - 0.437%
     - 1.023%
   * - power at the workload
     - 38.0 mW
     - 36.6 mW
   * - router violations, DRC, LVS
     - 4, pass, pass
     - 0, pass, pass
   * - utilization
     - 53.5%
     - 55.4%
   * - mutants (all, control)
     - 96.7%, 70.0%
     - 86.7%, 85.0%

Passed at both levels: lock, design, bench, coverage (100% of lines and branches), mutants, gate-level
simulation of every run on the synthesized and final netlists, size, structure, crossings, equivalence
of the final and synthesized netlists, placement, macros, grid, power, parasitics, slack in every mode
and corner, constraints, exceptions, DRC and LVS. The engine also passed ``rtl``.

The first runs, on the databases before the routed-layout repair wrote its swaps through the DEF,
failed LVS with 10 open nets in the slice (``rt_epoch[0]``: ``output4660/Y on M1 ... does not reach
port``), which is how the lost wires were found. The slice's structure check also listed two unread
inputs, ``sn_addr[1:0]``, which only the top's steering reads, and they are now listed with that
reason.

The failing items stand in the pending list with their figures. A second full run of each with
``--record`` (6 jobs each, same databases) wrote the baseline ``runs/signoff.csv`` (23 figures a
level) and repeated every result above; its only failure was the pending rows for ``record``
themselves, which were then removed:

.. code-block:: text

   SIGNOFF FAIL line_slice (not signed off): 23 passed; failed: record; open: rtl, routing, clocks, electrical
   SIGNOFF FAIL epoch_engine (not signed off): 25 passed; failed: record; open: ir, electrical
           fail pending/*: nothing fails under the pending row line_slice:record: remove the row

Not run: the top's sign-off and flat timing. The scan shift simulation passed on both partitions'
final netlists (3,586 bits in 153 s, and 5,425 bits in 420 s on a loaded machine).

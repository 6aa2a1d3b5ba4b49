Top power grid and bumps
========================

The top's first routed layout (``fence_tracker-20261224-0845``) failed sign-off's static drop check
at 9.56% on VDD and 8.80% on VSS, against the top's share of 2.0%. Its solver script gives each
partition's power to the partition instance, and the solver then puts that current at one node at the
instance's centre:

.. code-block:: text

   u_slice0,VDD,M1,196.8030,205.5570,0.633054
   u_slice1,VDD,M1,196.8030,150.5010,0.639217
   u_epoch,VDD,M1,32.5620,121.3410,0.681693

In the layout, a partition's current enters the top's grid through every via between an M7 strap and
its M6 supply pins (230 vias a net on each slice, 200 on the engine). ``scripts/top_ir.tcl`` solves
the same grid, resistances and bump points with the current spread evenly over those vias. Run with
one tap at each centre in place of the vias, it gives sign-off's figures exactly (66.9 mV, 9.56% on
VDD, and 61.6 mV, 8.80% on VSS), so only the way the current enters differs. The sign-off item stays
open with the reason 'tool:' in the pending list, and ``make top-ir-fence_tracker`` stands in for it.

With the current at the vias, the first layout still dropped 3.40% on VDD (at a tap of ``u_slice0``
near the north-east corner) and 2.38% on VSS. Two causes were found. The bump rows started half a
pitch above the die's south edge, so the row that would have fed the north slice's VDD ran past the
end of the M9 straps and was left out, and no VDD bump stood north of y = 181 um. And the M8 and M9
straps (1.6 um at 21.6 and 25.0 um) were narrow and sparse for about 2.2 W/mm2. The bump rows are now
centred on the straps' height, and M8 and M9, which carry no signals, have straps at their maximum
width of 2.0 um, at 10.8 and 12.5 um. Both were judged on the power grid stage alone, with the
partitions' power only (188 mW):

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - VDD
     - VSS
   * - 1.6 um straps at 21.6 and 25.0 um, rows from the south edge (routed layout, with the top's cells)
     - 3.40%
     - 2.38%
   * - 2.0 um straps at 21.6 and 25.0 um, rows centred
     - 1.53%
     - 1.82%
   * - 2.0 um straps at 10.8 and 12.5 um, rows centred (now built)
     - 0.68%
     - 1.02%

The top's cells alone dropped 0.67% on VDD and 0.85% on VSS on the first layout, at clock buffers in
the south-west. On the rebuilt and routed top (``fence_tracker-20261224-1723``), with the top's cells
and the partitions together (192 mW), ``make top-ir-fence_tracker`` gives:

.. code-block:: text

   load       net   power_mW  drop_mV  drop_%  worst instance node (x, y um)
   all        VDD   192.00     7.96   1.14  clkbuf_1_0_0_clock_tap_partitions_net (62.4240, 85.5900)
   all        VSS   192.00     7.11   1.02  top_ir_tap_u_slice0_VSS_151 (154.2800, 224.0730)
   top_ir: PASS

Sign-off's own check on that layout reads 4.85% on VDD and 4.73% on VSS, with the current at the
partitions' centres, and stays open as a fault of the tool.

The script spreads each partition's current evenly over its vias and leaves out where the current is
drawn inside the partition, whose own drop is judged at its own level (1.0%). The top's cells get
sign-off's total for them, spread by a flat activity of 0.1 rather than the workload's. It was seen to
fail on a bumps file with a single VDD point (237%), with a limit below the result, with an empty VSS
source list, with a partition's power left out, with an unreadable report, and on a copy of the
database without the engine's M6/M7 vias.

Sign-off 1.6d
-------------

Sign-off 1.6d's drop check, run alone on the routed top (``signoff run --only ir``), passed at 1.41% on
VDD and 1.06% on VSS, and the pending row and ``make top-ir-fence_tracker`` were withdrawn on that figure. The run had
no power check, so the partitions' power was left out. The full run on the rebuilt top
(``fence_tracker-20261224-2101``) again puts each partition's power at its centre:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1109 s
   fail drop/VDD: 5.0459 % (at most 2), 35.3 mV at u_slice2 (196.155, 95.397)
   fail drop/VSS: 4.9154 % (at most 2), 34.4 mV at u_slice0 (196.155, 205.173)

The row is back in the pending list with the reason 'tool:', and ``make top-ir-fence_tracker`` stands
in for the check again. On that layout it reads:

.. code-block:: text

   load       net   power_mW  drop_mV  drop_%  worst instance node (x, y um)
   all        VDD   198.00     6.29   0.90  clkbuf_4_6__f_clock_tap_west_net_regs (69.6060, 61.8300)
   all        VSS   198.00     7.38   1.05  top_ir_tap_u_slice0_VSS_151 (154.2800, 224.0730)
   top_ir: PASS

Top clock tree, first pass
==========================

``fence_tracker`` was synthesized and placed against the routed partitions' abstracts and timing views
(runs ``fence_tracker-20261224-0335`` with 8 threads, and ``fence_tracker-20261224-0424`` with 4 after
the partitions' last views). Placement met setup at SS with ideal clocks (+0.065 ns, +0.075 ns).

The first placement, with ``scan_en`` and ``test_mode`` both free in the flow, reported -0.287 ns
from paths that exist only in test: ``scan_en`` into clock-gate enables, and ``core_rst_n`` straight
through the reset synchronizers' ``test_mode`` bypass. The flow's constraints now hold ``test_mode``
low and take ``scan_en``'s own paths out, while leaving ``scan_en`` free for its buffer tree.

The tree (run ``fence_tracker-20261224-0353``) takes the partitions' clock pins as sinks with the
insertion delay of their views (``max_clock_tree_path`` 266 ps at SS for a slice). To match them the
builder put 52 delay buffers in front of the top's register tree, so the top's registers sit at
about 590 ps at SS before repair, and near 950 ps after it, while the top's clock gates hang near the
root:

.. code-block:: text

   26.7  487.3 ^ delaybuf_24_core_clk/Y (BUFx24_ASAP7_75t_L)
   35.2  522.5 ^ u_steer.g_release[1].u_head_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   ...
   Startpoint: u_core_reset.held$_DFF_PN0_
   Endpoint: u_register_file.u_core_regs.g_count[5].u_count_gate.u_icg
     245.1 1072.4 ^ _08891_/Y (INVx4_ASAP7_75t_R)
     257.6 1616.1 v _11832_/Y (OAI21x1_ASAP7_75t_R)
                    -208.0   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - TNS
     - hold at FF
   * - after the tree, before repair
     - -0.555 ns (411 endpoints)
     -
     - -0.438 ns
   * - after the tree, hold repair only (capped at 20% buffers)
     - -0.562 ns
     - -92.419 ns
     - -0.361 ns
   * - global route, before repair
     - -1.812 ns
     - -135.5 ns
     - -1.361 ns

The tree was built again on the placement against the partitions' last views (run
``fence_tracker-20261224-0504``, 6 threads): -0.489 ns and -96.635 ns of setup, -0.389 ns of hold, in
the flow's mode with ``scan_en`` free. The same tree judged in func straight after it was built,
before repair, gave -0.143 ns of setup (the reset into the clock gates' enables), -3.05 ns of TNS and
-0.073 ns of hold. Built with ``-no_insertion_delay`` instead, the partitions' flops land about 266 ps
after the top's and the worst setup path, from ``u_epoch`` into the flag order, fell to -0.257 ns, so
balancing against the partitions' views stays.

Setup repair after the tree made no progress in 15 minutes and was taken out of this pass
(``ROUTE_SETUP_MARGIN``). The global route needed over 40 extra iterations for overflow and its hold
repair started at -1.361 ns on scan paths (``clear_bits[2]/SI``), so the run was stopped before
detailed routing. The top has no routed database, GDS or sign-off run yet.

Global routing from the second tree needed about 40 extra iterations for overflow, and its hold
repair then stood at -1.249 ns (-238.8 ns TNS, first endpoint ``u_register_file.u_core_regs.clear_bits``
on a scan input) without progress for 25 minutes, and it was stopped too. Hold that bad on scan
links points at clock arrivals that differ by more than a nanosecond once the clock nets are routed
around the partitions, which block M1 to M6, rather than on the straight M5 wires that the tree was
built against.

The causes are structural: the core reset fans out from one synchronizer flop to about 1,300 flops
and every clock gate's enable through a buffer chain, the clock gates sit at the root of a tree that
the partitions' insertion delay makes long, and the core reset's 1.25 ns bound counts from the
late mean arrival. The next pass needs the top's reset registered per region, as in the partitions,
the clock gates fed from the balanced tree, and a clock trunk planned over the partitions on M7.

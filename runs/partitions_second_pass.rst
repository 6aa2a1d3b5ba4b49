Partitions' second pass
=======================

The second pass changes three things in the partitions' flow and was run from synthesis with 4
threads for each partition, side by side. Both runs reached global route. Detailed routing was
stopped in its first optimization iteration (9,279 markers in the slice, 9,334 in the engine, both
normal for that stage), so there is no routed database, GDS, abstract or sign-off run of this pass.
The rows in ``runs/runs.csv`` are ``line_slice-20261224-0712`` and ``epoch_engine-20261224-0712``
(synthesis), ``-0720`` (placement), ``-0815`` (clock tree) and ``-0847`` (global route). A first
attempt at the clock tree and global route stopped without a result and wrote no rows.

Stacked slice macros
--------------------

With the two macros of a column abutted, the upper macro's ``rd_out[0]`` (0.048 um above its edge on
M4) gave the four M4 spacing markers of the first pass. The columns now stand two rows apart inside
the same core height, which ``place_macro`` makes 0.528 um (macros at 4.608 um and 26.736 um). The
gap alone moved ``core_clk`` by 0.288 um, since ``place_pins`` follows the macros' clock pins:

.. code-block:: text

   < core_clk M4 0 47808 84 47832
   > core_clk M4 0 48096 84 48120

``core_clk`` is now placed at its first-pass position before ``place_pins`` runs. Every pin of
both partitions, supply pins included, was then compared shape by shape with the first pass's placed
databases, with no difference. Whether the markers are gone is not yet known, because detailed
routing did not finish.

Slews after routing
-------------------

The first pass's slice had no slew violation after the tree, but 62 pins over 320 ps at global route
and 69 after detailed routing, nearly all on the ``scan_en`` tree (``load_slew1555/A`` 509 ps at
global route, 645 ps routed). The branch driven by ``load_slew1671`` (``BUFx16f_ASAP7_75t_SL``)
has 93 sinks. Repair after the tree judges it on placement estimates and found it within the limit,
and the routed wire adds the rest, while the routed layout gets no new buffers. The engine had no
violation at global route and 31 after routing, so global route alone does not show all of them.
``repair_design`` in the partitions now works to 75% of the slew limit and 80% of the capacitance
limit after the tree and at global route:

.. code-block:: text

   line_slice global route:   [INFO RSZ-0034] Found 10 slew violations.
                              [INFO RSZ-0038] Inserted 17 buffers in 10 nets.
   epoch_engine global route: [INFO RSZ-0034] Found 1 slew violations.

Engine grid
-----------

The engine's register files are 8.36 um wide, so the core's M5 straps at 5.4 um crossed each with two
straps of a net, and the flag queue's macro dropped 1.023% at sign-off. The macro grid now has its own
M5 straps at 1.8 um, which replace the core's over each macro and its halo. An OpenROAD analysis
(``analyze_power_grid``, default activity, 57.5 mW) on the first pass's routed engine with its grid
rebuilt gave:

.. list-table::
   :header-rows: 1

   * - M5 pitch over the register files
     - Flag queue macro
     - Worst node
   * - 5.4 um (first pass)
     - 4.96 mV
     - 5.19 mV (0.74%), in the logic at (43.2, 60.2)
   * - 1.8 um
     - 2.01 mV
     - 5.19 mV (0.74%), unchanged
   * - 1.35 um
     - 1.93 mV
     - 5.19 mV (0.74%), unchanged

This analysis is not the sign-off one (its power is the workload's, 36.6 mW on the engine, and its
worst node was the macro at 7.16 mV), so it only shows the direction. The sign-off figure needs the
routed engine.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``line_slice-20261224-0413``
     - ``line_slice-20261224-0847``
     - ``epoch_engine-20261224-0413``
     - ``epoch_engine-20261224-0847``
   * - setup slack at global route (SS)
     - -0.002 ns
     - -0.029 ns
     - +0.020 ns
     - +0.008 ns
   * - hold slack at global route (FF)
     - +0.009 ns
     - +0.006 ns
     - +0.010 ns
     - +0.010 ns
   * - pins over the slew limit at global route
     - 62
     - 0
     - 0
     - 0
   * - pins over the slew limit routed
     - 69
     - not routed
     - 31
     - not routed
   * - router markers
     - 4
     - not routed
     - 0
     - not routed
   * - static IR drop at sign-off
     - 0.437%
     - not run
     - 1.023%
     - not run
   * - cells, utilization at global route
     - 30,320, 53.5%
     - 30,221, 53.2%
     - 41,984, 55.4%
     - 42,005, 55.4%

The slice's worst setup path at global route ends at ``scan_out[1]`` (-28.7 ps), and after the tree
the slice was already at -0.041 ns against 0.000 in the first pass. In the first pass the routed-layout
repair recovered a similar miss, but that is not known for this pass.

Not checked
-----------

Detailed routing, the routed-layout repair, GDS, abstracts, ``signoff run`` and the clock-pin slew
of ``u_write.wr_credit`` (64.6 ps at TT in the first pass), which this pass did not address. To
continue, ``make final-LEVEL gds-LEVEL abstract-LEVEL`` resumes both partitions at detailed routing.

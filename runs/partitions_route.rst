Partitions to GDS
=================

``line_slice`` and ``epoch_engine`` were taken from placement to GDS with 7 threads (``make
final-LEVEL``, ``make gds-LEVEL abstract-LEVEL``). Figures are at SS for setup and FF for hold, from
the flow's own reports: placement and global routing use estimated parasitics, the detailed-route and
final rows use the layout extracted by OpenRCX. The flow's constraints leave ``scan_en`` free up to
the detailed route, so those rows include the scan enable's own paths; the final row is judged in
func with ``scan_en`` low, as sign-off judges it.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``line_slice`` WNS / TNS / hold (ns)
     - ``epoch_engine`` WNS / TNS / hold (ns)
   * - placed
     - -0.022 / -0.022 / 0.000
     - +0.035 / 0 / -0.012
   * - clock tree and repair
     - 0.000 / 0 / +0.010
     - +0.023 / 0 / +0.009
   * - global route (overflow 0 on both)
     - -0.002 / -0.002 / +0.009
     - +0.020 / 0 / +0.010
   * - detailed route, extracted
     - -0.032 / -2.104 / +0.004, 4 router violations
     - -0.008 / -0.039 / +0.005, 0 router violations
   * - final, threshold swaps, func
     - +0.010 / 0 / +0.004 (5 swaps)
     - +0.014 / 0 / +0.005 (2 swaps)

Clock tree. The first tree put the slice's macro clock pins on leaf nets, where the pin saw a
128 ps slew and a latency of up to 355 ps against 265 to 304 ps at the flops. Each macro pin now has a
``BUFx12`` of its own, fed from the net one level above the nearest flop's leaf. The macros then have
28 ps of slew and land with the flops.

Routed-layout repair. A repair that inserted buffers on the routed layout (13 buffers for 9 slew
nets and 8 resized cells in the engine) left the detailed router with 24 to 26 violations, M1 spacing
and shorts around the new cells, that did not fall over several iterations of 9 minutes, and it was
stopped. A repair limited to threshold swaps lost the wires of the swapped cells' nets (10 nets in the
slice, among them ``rt_epoch[0]``, which the sign-off LVS reported as open), because the router drops a
net's wires when a cell on it changes master. The swaps are therefore found on the routed database and
written into its DEF, which is read back whole.

Open after this run:

* The slice's detailed route leaves 4 metal-spacing violations on M4, where the lowest read-data pin
  (``rdata[0]``) of each upper macro of a stack is routed against the lower macro's outline::

     violation type: Metal Spacing
         srcs: inst:g_macro\[0\].u_sram.u_macro net:g_macro\[1\].u_sram.rdata\[0\]
         bbox = (22.0960, 26.4960) - (22.1200, 26.5440) on Layer M4

  The vertical gap between stacked macros is the fix, which changes the slice floorplan.
* Slews over the 320 ps limit after routing, which the threshold swaps did not mend: in the slice a
  branch of the ``scan_en`` tree (up to 645 ps at 69 pins), in the engine 31 pins at up to 360 ps.

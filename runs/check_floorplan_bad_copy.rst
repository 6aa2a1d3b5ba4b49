Floorplan check on a damaged copy
=================================

``scripts/check_floorplan.py`` was run on the placed ``line_slice`` (``build/line_slice/placed.def``)
and then on a copy in ``build/check_bad/`` in which macro ``g_macro[0]`` had been moved 3 um east
and turned to R180, and pin ``wr_valid`` had been moved from the west edge to the east edge. The
check must fail on the copy, and it did, with exit status 1:

.. code-block:: text

   FAIL  g_macro\[0\].u_sram.u_macro is R0 or MY (S)
   FAIL  g_macro\[0\].u_sram.u_macro has a clear 6.48 um pin channel on its west edge
   FAIL  no cell within the 1.08 um keep-out of g_macro\[0\].u_sram.u_macro (PHY_EDGE_ROW_10_2_Left_376 ...)
   FAIL  g_macro\[1\].u_sram.u_macro has a clear 6.48 um pin channel on its east edge
   FAIL  pin wr_valid is on the east edge, planned west
   line_slice: 5 failures

The moved macro now stands in the pin channel of its neighbour in the west outer column, which the
fourth line reports. On the intact database the same command reports no failure, with both scan
chains traced from ``scan_in`` to ``scan_out`` through 1,690 flops each.

.. list-table::
   :header-rows: 1

   * - Input
     - Failures
     - Exit status
   * - ``build/line_slice/placed.def``
     - 0
     - 0
   * - damaged copy
     - 5
     - 1

The first runs of the check on the intact database failed for two faults of the check itself, both
mended before this record: the LEF reader gave the last macro of one file the size of the next file's
site (utilization read 28.6%), and the chain trace stopped at the input buffer that ``buffer_ports``
puts behind ``scan_in``. Routing layers are judged on settings, pins and straps only, because no
signal is routed at this stage.

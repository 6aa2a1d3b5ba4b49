Line slice placement
====================

``line_slice`` at ``SNOOP_QUEUE_DEPTH`` 8, taken through ``make place-line_slice`` with 4 threads
(``NUM_CORES=4``), slow (SS) and fast (FF) corners, ideal clocks and placement parasitics. Setup
repair ran at both corners. Hold was reported and not repaired, because the tree is not built yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at synthesis (flops)
     - 28,295 (3,543)
   * - die
     - 251.802 x 52.920 um
   * - cells placed, with taps, buffers and scan flops
     - 29,486
   * - cell area placed
     - 3,720.7 um2
   * - utilization (cells and macros over the core)
     - 52.0% at floorplan, 52.2% placed
   * - SLVT share of cells
     - 16.2%
   * - WNS and TNS at SS in func
     - +0.019 ns, 0
   * - worst hold at FF, ideal clocks
     - 0.000 ns
   * - scan chains
     - 1,772 and 1,771 flops, stitched

The worst endpoints are reached from ``rst_n``, which arrives 625 ps after the clock by its budget and
then fans out to every flop of the slice:

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_pending.pending[133][2]$_SDFF_PN0_
                                 19.0   slack (MET)

The worst path between registers runs from the set-conflict count to the write buffer, in about 16
levels:

.. code-block:: text

   Startpoint: u_write.u_conflict.count[2]$_SDFF_PN0_
   Endpoint: g_buffer[1].u_buffer.entry_domain[1][6]$_DFFE_PP_
                  116.4   slack (MET)

With ``SNOOP_QUEUE_DEPTH`` 16 (run ``line_slice-20261223-1959``) the slice had 31,576 cells at
synthesis and 32,666 placed, with a WNS of +0.043 ns. The worst path between registers was then the
snoop set read, from ``u_snoop.input_addr`` through the address fold (three XNOR levels), a set decode
of fanout 53 and about 20 levels in all to the macro address, with 43 ps to spare.

Not checked here: hold with a real tree (the macro inputs need 50 ps, about five buffers each), the
shift mode, routing and the static drop. The early sign-off run on this database fails only on its
``sdc`` check, because the slice's configuration has no ``[[timing.port]]`` entries yet; the budgets
that those entries need are in the floorplan document.

Tops after the flag change
==========================

The flag change (review L-07) touched only the top's RTL, so both revisions of the top were rebuilt
from synthesis while the partitions kept their signed-off layouts. The same rebuild brought the hold
repair of the input ports ahead of routing and the repair of hold and slew on the routed layout, which
the earlier tops (runs ``fence_tracker-20261225-0457`` and ``fence_tracker_rev2-20261225-0458``)
missed by up to 13.6 ps and 12 ps. All runs used 7 threads a revision.

First synthesis of the flag change
----------------------------------

The first version (runs ``fence_tracker-20261225-0908`` and ``fence_tracker_rev2-20261225-0908``,
7,149 cells after synthesis) compared the head of the release order with the flags held in the slices
in the cycle in which the flag entered. Placement read the path from the release order's head register
through that compare into ``u_slice0/wr_valid`` 45.4 ps short at SS, on the views with their setup
arcs scaled by 1.15:

.. code-block:: text

   u_steer.next_slice[0]$_SDFFE_PN0P_/QN   64.5
   place2720/Y (BUFx10, fanout 47)          153.9
   _07182_/Y (XNOR2x2)                      339.1   domain compare
   _07252_/Y (OR4x1)                        437.0
   u_slice0/wr_valid                        718.6   required 673.2   slack -45.4

The clock-tree stage started its repair at -150.4 ps on 133 endpoints and was stopped. The compare
now feeds a register for each buffer head as it will be after the edge, and the placement of the
next synthesis (``fence_tracker-20261225-0948``, 7,353 cells) read +20 ps (Bench seed sweep, run
record, has the versions that failed the bench).

Hold margin on the input ports
------------------------------

The flow's constraints give the input ports a minimum input delay of -30 ps
(``PORT_HOLD_MARGIN``), which sign-off's constraints do not. The clock-tree stage then reached -1 ps
of setup and +10 ps of hold (16,194 cells), and global routing +12 ps and +10 ps with no overflow
(16,424 cells, against 14,959 in the earlier tops). The difference is mostly hold buffers on the
input ports' paths.

Repair on the routed layout
---------------------------

Hold at SS, TT and FF in both modes, and the slew of every pin, are now judged on the routed
parasitics before the threshold swaps (``eco_hold.tcl``, Floorplan, Routing). It was first tried on
the earlier base top:

.. list-table::
   :header-rows: 1

   * - Try
     - Outcome
   * - On the database read back from the routed DEF (after the swaps)
     - The router reported 138,688 violations at 30% and 215,448 at 60% of its first pass; stopped
   * - On the router's own database
     - 57 delay cells, 4 drivers resized, 115 nets routed again; 244, 143, 143 and 0 violations in
       four passes. Worst hold +12.4 ps at SS, +17.7 at TT and +7.0 at FF in func, all positive in
       shift; ``u_slice0/sn_addr[21]`` 61.5 ps against its view's 60 ps

On the new base top it added 25 delay cells and routed clean, but the final layout read 117.6 ps at
``u_slice0/wr_valid`` against the view's 60 ps. The pin is driven by a ``BUFx24`` placement buffer
170 um away in the west channel (placed there since the clock-tree stage). Partition pins past 95% of
their limit now get a ``BUFx4f`` beside them. On the second revision the router stopped twice on
DRT-1231 (``u_steer.g_release[3].head_data[11]$_DFF_P_/D`` had no access point, next to a new delay
cell), so new cells keep a free site on each side, and a stop on DRT-1231 routes the nets of the
cells near the changes again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``fence_tracker-20261225-0457``)
     - After (``fence_tracker-20261225-1200``)
   * - Cells of the top
     - 14,959
     - 16,455
   * - Sign-off hold, worst
     - -9.8 ps at SS, -2.5 ps at FF
     - met in every mode and corner
   * - Sign-off slew, worst
     - 332.1 ps against 320 ps
     - met, partition pins too
   * - Flat timing, setup at SS
     - +11.1 ps
     - -17.8 ps on 40 paths into ``u_slice0``
   * - Flat timing, hold
     - -4.1 ps at SS, -1.1 ps at FF
     - +27.5 ps at SS, +6.1 ps at FF
   * - Sign-off verdict
     - ``SIGNOFF FAIL`` (hold, slew; ``ir`` open)
     - ``SIGNOFF FAIL``, 25 passed (``levels``, ``gatesim``; ``ir`` open; ``slack`` and ``electrical``
       only on their emptied pending rows)

The flat setup miss runs from ``u_epoch/is_addr[42]`` through the steering's write select and the
``BUFx24`` placement buffer in the south of the west channel, 170 um from ``u_slice0/wr_valid``, and
through the buffer that the routed repair put beside the pin:

.. code-block:: text

   u_steer ... _07415_/Y (AO32x1)     1011.4
   place2242/Y (BUFx24)               1053.7
   eco_pin_65871/Y (BUFx4f)           1133.7   80.0 ps behind the long wire
   u_slice0/... entry[1][51]/D        1660.1   required 1642.4   slack -17.8

Sign-off on the partitions' views reads these paths as met. The second revision's routed repair
stopped three times on DRT-1231 at ``u_steer.g_release[3].head_data[11]$_DFF_P_/D``, a pin that the
repair did not touch: as first written, with a free site beside each new cell and the nets of the
cells near the changes routed again (141 violations left), and with access points found for every
pin. It has no final layout from the current RTL.

Top placement
=============

``fence_tracker`` against the abstracts and slow and fast timing models of the placed partitions,
taken through ``make place-fence_tracker`` with 4 threads. The partitions' models come from
placement, not routing, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells at synthesis (flops)
     - 7,312 (1,667)
   * - die
     - 332.424 x 259.740 um, north reserve 26.19 um
   * - west channel
     - 10.776 um
   * - top cells placed
     - 11,259
   * - WNS and TNS at SS in func
     - -0.196 ns, -0.196 ns
   * - scan chains
     - 1,314 flops on ``core_clk``, 347 on ``hclk``, stitched

The one failing endpoint is the flag-order register, and its path crosses the die twice:

.. code-block:: text

   Startpoint: u_steer.next_slice[1]$_SDFFE_PN0P_
   Endpoint: u_flag_order.room$_SDFF_PN1_
     1   35.1   31.4  145.2  801.4 v wire1827/Y (BUFx16f_ASAP7_75t_R)
     4    4.6   26.5  157.8  959.2 v place1177/Y (BUFx10_ASAP7_75t_L)
   ...
     1   36.7   31.4  138.9 1234.0 v wire1823/Y (BUFx16f_ASAP7_75t_R)
     1    1.5   20.4  152.2 1386.2 v place1126/Y (BUFx6f_ASAP7_75t_L)
                               -195.7   slack (VIOLATED)

``ftr_flag_order`` is fed by the steering in the west channel and gives ``allowed`` to the issued-write
merge in the east strip, which answers with ``issued`` in the same cycle. Both ends of that loop are
combinational, so its cells are split between the two sides, and the path runs about 260 um east
through the south strip and back, which costs about 600 ps of wire and repeaters on top of some 15
gate levels. Earlier RTL showed the same shape from ``u_epoch/is_slice[0]`` and
``u_flag_order.read_pointer`` (-104 to -125 ps). The fix belongs in the RTL: a register on ``allowed``
or ``issued``, so that each crossing starts at a flop, or the flag order kept whole beside the merge
with only registered signals to the steering.

The six flops of the reset synchronizers have an asynchronous reset and no scan twin, so they stay
off the chains, and ``check_floorplan.py`` fails the top on that count. Not checked here: hold with a
real tree, shift mode, the crossings between ``core_clk`` and ``hclk``, and the drop at the bumps.

Flag-order path removed
-----------------------

With one flag at a time in each slice, at most four flags are ever in the flag order, so its room
flag could never fall and was removed together with the path above. The partitions' budgets were set
at the same time to the split that the specification derives (550 ps in, 965 ps out), and the
partitions were placed again before the top.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at SS, func
     - TNS
     - Top cells placed
   * - ``fence_tracker-20261223-2135``
     - -0.196 ns
     - -0.196 ns
     - 11,259
   * - ``fence_tracker-20261223-2202``
     - +0.010 ns
     - 0
     - 11,080

The partitions in the second run placed at +0.001 ns (``line_slice-20261223-2153``) and +0.009 ns
(``epoch_engine-20261223-2156``), the same figures as their runs at 4 threads, so the placement
repeats across thread counts here. Hold and the reset fan-out are left to the clock-tree stage.

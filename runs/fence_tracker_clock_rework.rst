Top clock tree and partition pins
=================================

The top of run ``fence_tracker-20261224-1723`` failed two sign-off items and flat timing. Hold at FF
missed by 2.9 ps on five AHB-Lite inputs, three error registers had a 101 ps clock edge at TT against
60 ps, and flat timing across the hierarchy missed setup at SS by 82.2 ps on 329 paths from the
epoch engine into the slices. The top was rebuilt from synthesis as ``fence_tracker-20261224-2101``
(8 threads), with the routed-layout repair on it.

Causes
------

``hclk`` clocks the register file only, behind two clock gates. The tree builder balanced the plain
registers (eight delay buffers) against the copy gate's branch but left the read gate's registers
110 ps early at FF. The port budgets count from the mean arrival of all ``hclk`` registers (141 ps at
FF), so the AHB-Lite inputs, captured by plain registers at 192 ps, lost their hold margin.

The error registers stand fixed at the north end of the east strip, and the tree builder hung them on
a leaf buffer 85 um to the south.

All five partition clock pins hung on one branch of a shared tap. A ``BUFx12`` drove the engine's pin
over a long wire, with a 275 ps edge there at SS, and the engine's inner tree then ran 120 ps longer
than its view's insertion delay, which is taken with a sharp edge. Flat timing found the engine's
registers 110 ps after the slices' registers:

.. code-block:: text

   183.2  369.7 ^ u_epoch/clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
                534.6 ^ u_epoch/is_addr[21]$_DFFE_PP_/CLK
               1674.0 ^ u_slice0/u_write.u_input.entry[2][7]$_DFFE_PP_/CLK   (424.0 in the cycle)

The data side had the same fault. The views' setup and hold arcs are scalars, and the top drove
``u_slice0/wr_addr[22]`` with a 176 ps edge. On the slice alone, with an ideal clock and input delay,
the slack of that input fell with the input's edge:

.. list-table::
   :header-rows: 1

   * - Edge at ``wr_addr[22]``
     - 0 ps
     - 20 ps
     - 60 ps
     - 100 ps
     - 180 ps
   * - Slack
     - 1064.9 ps
     - 1058.0 ps
     - 1044.8 ps
     - 1035.0 ps
     - 1020.6 ps

Fixes
-----

- Each partition's clock pin has a ``BUFx24`` tap beside it, fed by a trunk in the south strip and
  repeaters up the channel, and padded on its own against the other branches.
- ``hclk``'s gates are balanced against its plain registers, as the core clock's gates are.
- A register more than 45 um from its leaf gets a leaf of its own. Five groups were moved in this run,
  among them the two error registers.
- The views give each input pin a ``max_transition`` of 60 ps, which the top repairs and sign-off
  judges, and the routed-layout repair swaps a driver to a faster threshold where a partition pin is
  within 5% of its limit (``u_slice0/sn_addr[21]`` read 60.27 ps after routing, 58.3 ps after the
  swap).
- The top's setup repair keeps a 15 ps margin for what the views still leave out.
- The routed-layout repair reads the parasitics before the constraints, so its mean clock arrivals
  equal sign-off's.

After the tree (CTS stage, placement parasitics, SS), the ``hclk`` registers arrived as follows:

.. code-block:: text

   plain registers of tap fabric: 83, arrival 311.2 to 312.8 ps
   registers of gate u_register_file.u_ahb_regs.u_copy_gate.u_icg: 236, arrival 277.8 to 376.3 ps
   registers of gate u_register_file.u_ahb_regs.u_read_gate.u_icg: 32, arrival 313.8 to 314.7 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fence_tracker-20261224-1723``
     - ``fence_tracker-20261224-2101``
   * - Sign-off setup, func SS
     - +10.4 ps
     - +13.8 ps
   * - Sign-off hold, func FF
     - -2.9 ps (5 endpoints)
     - +5.7 ps
   * - Clock-pin slew at TT, worst
     - 101.4 ps (3 pins over 60 ps)
     - 39.5 ps
   * - Flat timing, func SS setup
     - -82.2 ps (329 endpoints)
     - -11.2 ps (17 endpoints)
   * - Flat timing, func FF hold
     - -2.9 ps
     - +3.0 ps
   * - Cells
     - 14,846
     - 14,923

The copy gate's registers still spread over 98 ps, since the tree builder gave that gate one tree over
registers strewn along the south and east strips. Flat timing keeps 17 paths from
``u_epoch/is_addr[16]`` into ``u_slice0``'s write queue short by up to 11.2 ps. The engine's branch was
padded 18 ps past that slice's (509.3 against 491.5 ps on placement estimates), because a pad is
23 ps and the padding stops within 10 ps of the latest branch. The 5% derates add about 30 ps between
a late launch and an early capture on clock paths of this length, and the views' setup arcs carry no
early derate, which flat timing puts on the slice's inner clock path (about 10 ps). These remain open.

Flat timing also counts 1,209 drivers without parasitics, all of them outputs that drive no wire:
615 unused macro read bits (608 in the slices, 7 in the engine), 562 dummy clock loads, the 26
unread AHB-Lite inputs, and five clock buffers and one repeater of the top that were left without
loads once their gates were moved up the tree. The script fails on any of them, so its verdict stays
FAIL even where slack is met.

On the layout of release 1.0 (``fence_tracker-20261226-1340``) the spread is 84.7 ps. Flat timing in
``make signoff`` at ``451f678`` reads ``hclk`` arrivals of 297.1 to 381.8 ps at SS, and a query of the
clock pins behind the copy gate on that layout found ``count_copy[67]`` the earliest (297.1 ps) and
``count_copy[59]`` the latest (381.8 ps), both behind the gate.

Top error outputs across the north reserve
==========================================

The first placement of ``fence_tracker`` put the corridor for ``err_link`` and ``err_descriptor``
through the north reserve at the middle of the north edge, and left the error registers to the
placer, which put them in the register file in the south strip. The route from there to the pins
crosses the whole slice stack, where no buffer can stand, and the output buffer could not be
legalized next to its pin, because the reserve has no rows:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  output835
   [INFO DPL-0035]  output834
   [ERROR DPL-0036] Detailed placement failed.

With the legalizer allowed 200 rows of movement the placement finished, but the wire stayed:

.. code-block:: text

     2   40.1  507.4  224.7  224.7 ^ u_register_file.u_errors.err_link$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     1   18.4   92.2  235.1  459.8 ^ place685/Y (BUFx3_ASAP7_75t_L)
   ...
                             -98.6   slack (VIOLATED)

A signal can't cross a slice from west to east at the top, because M7 runs north to south and M8
carries power. The corridor now stands above the east strip, and each error register, with the
inverter between it and its pin, is fixed at the north end of the east strip, under the corridor.

.. list-table::
   :header-rows: 1

   * - Version
     - ``err_link`` slack at SS (ps)
     - Top WNS at placement (ns)
   * - corridor at the middle, registers free
     - -98.6
     - -0.099
   * - corridor above the east strip, registers fixed
     - +405.2
     - -0.104

The worst path of the top is now a different one (``u_epoch/is_slice[0]`` to
``u_flag_order.room``), which the placement record of the top describes. The same run showed the
engine 0.024 um outside the top's core, because ``place_macro`` moves a macro onto its pin tracks;
the core now has one row of headroom above the stack, and the macro check asks for the
manufacturing grid in place of the site grid.

Epoch engine placement
======================

``epoch_engine``, taken through ``make place-epoch_engine`` with 4 threads, slow and fast corners,
ideal clocks and placement parasitics. Setup repair ran at both corners; hold was reported only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at synthesis (flops)
     - 39,536 (5,382)
   * - die
     - 56.862 x 218.160 um
   * - cells placed
     - 41,468
   * - cell area placed
     - 5,350.3 um2
   * - utilization
     - 54.0% at floorplan, 54.4% placed
   * - SLVT share of cells
     - 12.1%
   * - WNS and TNS at SS in func
     - -0.021 ns, -0.264 ns (20 endpoints)
   * - worst hold at FF, ideal clocks
     - -0.012 ns
   * - scan chains
     - 2,691 and 2,691 flops, stitched

The engine has twice the cells of its estimate (19,000), and more than the 38,000 named in its limits
file already at synthesis, which makes it 57 um wide in place of about 33.

Every failing endpoint is reached from ``rst_n``. The run ``epoch_engine-20261223-2040`` shows the
shape of these paths:

.. code-block:: text

      625.0  625.0 v input external delay
   ...  22 buffers in series (wire1199 ... wire1146, BUFx16f), 630 to 1053 ps
       18.2 1071.1 v _72165_/Y (AND3x1_ASAP7_75t_SL)
   ...  seven levels of AND and AO gates
       28.2 1224.3 v _72201_/Y (AO221x1_ASAP7_75t_SL)
        0.0 1224.3 v u_completion.g_group[2].u_arbiter.last[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 -32.4   slack (VIOLATED)

and in this run the worst is ``rst_n`` to ``u_flag_queue.g_group[4].u_arbiter.last[10]`` at -21.2 ps.
``repair_design`` drives the reset through the 218 um column as a chain of 22 buffers (about 420 ps),
and the round-robin arbiters of the completion and flag queues use the reset seven gates before their
flops. A register stage for the reset inside the engine, or a reset applied at the flop input of the
arbiters, would take these paths out of the budget. The worst path between registers has 134 ps to
spare (``u_flag_queue.stage_domain[0]`` to ``u_flag_queue.link_epoch[12]``). The miss is within 5% of
the period (62 ps).

An earlier SDC of the engine left three new ports without a budget (``is_flag``, ``fr_done`` and
``flag_inside``), which ``check_setup`` reported and the early sign-off run failed
(``constrained``: 2 inputs have no set_input_delay). ``fr_done`` and ``flag_inside`` come from
registers of the top's steering and flag order, so they take the top's half-period budget, and
``is_flag`` joins the other ``is_*`` outputs. ``flag_inside`` had no planned pin edge either, and is now
placed on the east edge.

The worst hold endpoint is a register file input, which needs 50 ps of hold in the macro's typical
view:

.. code-block:: text

   Startpoint: u_flag_queue.stage_addr[14]$_DFF_P_
   Endpoint: u_flag_queue.u_flags.u_macro
     50.0   58.0   library hold time
           -11.8   slack (VIOLATED)

It is left to hold repair after the clock tree. Not checked here: the shift mode, routing and the
static drop.

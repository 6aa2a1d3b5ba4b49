Steering placement against the views
====================================

Runs ``fence_tracker-20261225-1618`` and ``fence_tracker_rev2-20261225-1619`` rebuilt both revisions
of the top from global placement (7 threads each), after the flat timing of
``fence_tracker-20261225-1200`` had missed setup at SS by 17.8 ps on 40 paths into ``u_slice0``.

Cause
-----

Every failing path ran from ``u_epoch/is_addr[42]`` through the flag address compare of the
steering into ``u_slice0/wr_valid``, and on into the slice's input entries. The compare and the
``wr_valid`` logic for ``u_slice0`` stood at the south end of the west channel, and the last
placement buffer (``place2242``, at y = 32.9 um) drove 170 um of M5 to the pin at y = 201.8 um:

.. code-block:: text

   slew 117.6 ps at u_slice0/wr_valid against 60 ps, a buffer beside it
     1   35.1   15.8   23.6 1053.7 ^ place2242/Y (BUFx24_ASAP7_75t_SL)
     1    0.9   15.8   80.0 1133.7 ^ eco_pin_65871/Y (BUFx4f_ASAP7_75t_SL)
                            -17.8   slack (VIOLATED)

The flow scaled the partitions' setup arcs by 1.15 from the clock tree on, but the timing-driven
global placement and the placement repair saw the plain arcs, on which the path had room. The
routed-layout repair also judged setup on the plain arcs, and its buffer beside the pin took the
long wire's slow edge at its input (80 ps with the wire).

Fix
---

* The scaling moved into the flow's part of the top's constraints, so that global placement,
  placement repair and every later stage see it. Sign-off, the hand-off constraints and the timing
  views are read without it.
* The routed-layout repair applies the same scaling, and puts a partition pin's buffer halfway along
  the net where the driver stands more than 60 um from the pin (``ECO_PIN_REACH``).
* Where the repair's incremental route stops on DRT-1231 or leaves violations, every wire is taken up
  and the whole layout is routed again along its guides. Neither revision needed it in this round,
  so that branch has not run.

Results
-------

The driver of ``u_slice0/wr_valid`` was placed 35 um from its pin (``place2266`` at y = 166.6 um).
Both revisions kept the same placement, tree and global route, since the second revision's top logic
stands where the base revision's does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``-20261225-1200``)
     - Base (``-20261225-1618``)
     - Second revision (``-20261225-1619``)
   * - Setup at placement, scaled arcs
     - +0.020 ns on plain arcs (placement of run ``-20261225-0948``)
     - +0.003 ns
     - +0.003 ns
   * - Setup and hold after the routed repair (flow)
     - +0.018 / +0.010 ns
     - +0.013 / +0.010 ns
     - +0.015 / +0.010 ns
   * - Routed repair
     - 25 delay cells, 6 pin buffers
     - 14 delay cells, 1 driver resized, 10 pin buffers (one halfway)
     - 14 delay cells, 1 driver resized, 9 pin buffers (one halfway)
   * - Incremental route
     - clean
     - clean
     - clean (three earlier tries stopped on DRT-1231)
   * - Cells of the top
     - 16,455
     - 16,611
     - 16,610
   * - Flat setup / hold, func SS
     - -17.8 ps (40 paths) / +27.5 ps
     - +9.8 / +27.5 ps
     - +11.1 / +27.5 ps
   * - Flat hold, func FF
     - +6.1 ps
     - +6.1 ps
     - +6.1 ps
   * - Flat setup / hold, shift SS and FF
     - met
     - +924.7 / +27.5 ps, +1,108.7 / +6.1 ps
     - +924.7 / +27.5 ps, +1,108.7 / +6.1 ps

Flat timing (``make flat-timing``, ``make flat-timing-rev2``) passes in both modes at SS and FF on
both revisions, from the final netlists and parasitics that sign-off wrote.

Sign-off and the floorplan check
--------------------------------

Both layouts gave ``SIGNOFF OPEN`` with 29 items passed and only the drop check open, as a fault of
the tool (base: setup +12.9 ps at SS, hold +10.1 ps at FF; second revision: +14.9 ps and +10.1 ps).
``make check-final-fence_tracker`` then failed on one item:

.. code-block:: text

   FAIL  u_epoch is fixed
   FAIL  u_slice0 is fixed
   fence_tracker: 5 failures

The floorplan leaves the partitions LOCKED. The routed repair locked every PLACED cell around its
legalization and then released every LOCKED one, the partitions and taps among them. It now releases
only the cells that it locked. Both revisions were rebuilt from detailed routing with that change
(runs ``fence_tracker-20261225-1931`` and ``fence_tracker_rev2-20261225-1932``). Their flow figures
repeat the runs above exactly, their final netlists are byte for byte the same, and their final DEFs
differ only in the placement status of fixed instances. ``make check-final-TOP`` passes on both (0
failures, 42 items on the second revision), and their full sign-off runs repeat the verdicts and
figures above:

.. code-block:: text

   SIGNOFF OPEN fence_tracker (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
   SIGNOFF OPEN fence_tracker_rev2 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

Flat timing, the scan shift simulation and the drop stand-in on the rebuilt layouts repeat the figures
above exactly (func SS setup +9.8 and +11.1 ps, drop 1.03% and 1.09%). The second revision's detailed-route log was overwritten
by a second start of that stage, which ``make check-final-fence_tracker_rev2`` triggered while the
rebuild was under way and which was stopped before it wrote anything else.

Not checked
-----------

The full reroute after a stopped incremental route has not run on either revision.

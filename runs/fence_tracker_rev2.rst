Second revision
===============

Run ``fence_tracker_rev2-20261224-2219`` (8 threads) built the second revision from synthesis with the
base revision's flow, RTL and partition GDS, ``NORTH_RESERVE`` at 0 and the pins of
``flow/fence_tracker/pins.csv``. The flow's figures follow the base revision's run
``fence_tracker-20261224-2101`` closely, since the top's logic, strips and partitions stand where they
stood:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Second revision
   * - Die (um)
     - 332.586 x 259.740
     - 332.586 x 233.550
   * - Die area (sign-off, um2)
     - 86,385.9
     - 77,675.5
   * - Cells of the top
     - 14,923
     - 14,923
   * - Setup, func SS (sign-off)
     - +13.8 ps
     - +14.3 ps
   * - Hold, func FF (sign-off)
     - +5.7 ps
     - +3.1 ps
   * - Flat timing, func SS setup
     - -11.2 ps (17 endpoints)
     - -11.3 ps (21 endpoints)
   * - Drop, sign-off's solver
     - 5.05% / 4.92%
     - 5.05% / 4.92%
   * - Drop, ``make top-ir-TOP``
     - 0.90% / 1.05%
     - 0.90% / 1.05%

``make check-final-fence_tracker_rev2`` found every one of the 337 signal pins where the pin file puts
it and the outline ending 1.08 um above the core:

.. code-block:: text

   ok    the outline ends 1.08 um above the core (at most the margin, 1.08 um)
   ok    the pin file names every signal port (337 in the file, 337 in the layout)
   ok    every pin stands where the pin file puts it

The check was seen to fail on a copy of the pin file with one west pin moved 1,000 um north
(``desc_valid moved, 1 in all``). Its bumps are the base revision's 35 VDD and 28 VSS, all inside the
new outline, and the scan shift simulation passes on its final netlist (1,692 bits).

The first full sign-off run passed 29 items and failed only the drop check, whose pending row was
added after the run had started, and it wrote the revision's record. The second full run, on the same
layout and with the row in place, ended:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1010 s
   SIGNOFF OPEN fence_tracker_rev2 (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, faults

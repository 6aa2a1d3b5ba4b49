Floorplan check on the second revision's routed layout
======================================================

``scripts/check_floorplan.py`` now holds both tops' routed layouts to the north strip. Until this
change it held the second revision only to an outline ending within the core margin above the core,
and the base revision only to cells and pins in the north tenth. The check now reads every signal
wire and via, every special wire and via, every pin shape and the routing blockages of the DEF. Wire
ends are taken as OpenDB takes them. A signal wire runs half its width past each end unless the DEF
gives an extension, and a special wire ends at its points (the M5 strap at x = 330.972 um reads
1.327 to 232.493 um in both the DEF and ``final.odb``). A statement that it can't read, or a missing
NETS, SPECIALNETS or PINS section, fails the check, so that no rule passes for want of input.

Rules
-----

The base revision's outline follows from the settings by the floorplan's own rule. The core is the
south strip, the engine and one row (12.96 + 218.16 + 0.27 = 231.39 um), the margins make it
233.55 um, and the reserve is a ninth of that rounded up to whole rows (97 rows, 26.19 um), so the
base outline is 259.740 um tall and its 90% line lies at 233.766 um. The check also requires the
same height from the pin file's north pins (259.698 + 0.084 / 2 um), which were taken from the base
layout. The corridor is read from the DEF blockages, which leave 323.946 to 330.426 um open on M1
to M7 (Floorplan, Keep-outs).

.. list-table::
   :header-rows: 1

   * - Level
     - Rule
     - Limit
   * - Second revision
     - Outline height
     - at most 1.08 um above the core, and at or below 233.766 um
   * - Second revision
     - Instances, pin shapes, signal wires and vias, special wires and vias
     - none above the north edge (233.550 um)
   * - Second revision
     - Every signal pin, west, east and south pins included
     - within 0.001 um of the pin file, on the same layer
   * - Second revision
     - ``err_link`` and ``err_descriptor``
     - on the north edge (0.5 um), at the pin file's x, centred 0.042 um below the edge
   * - Both
     - Channel between facing partitions
     - at most 12 um
   * - Base revision
     - Cells, and signal pins other than the two error outputs
     - none above 233.766 um
   * - Base revision
     - Routing blockages over the north tenth
     - one corridor, the same on M1 to M7, at most 6.48 um wide
   * - Base revision
     - Signal wires and vias above 233.766 um
     - inside the corridor, and only on the nets of the two error outputs
   * - Base revision
     - Special wires and vias, supply pin shapes
     - none above 233.766 um

Damaged copies
--------------

``make check-floorplan-faults`` (``scripts/check_floorplan_faults.py``) copies both routed tops into
``build/check_floorplan_faults``, damages one copy per rule and runs the check on each. It fails
unless each damaged copy fails with its own rule's message and both intact copies pass, and a damage
that does not match exactly where it should counts as a failure. It ran on the layouts below and
ended ``check_floorplan_faults: 21 cases, 0 wrong`` (exit 0, 94 s with two checks at a time). The
y of 240 um lies inside the ceded strip.

.. list-table:: Second revision
   :header-rows: 1

   * - Damage
     - Failure
   * - ``err_link``'s output buffer moved to y = 240 um
     - ``no instance reaches above the north edge at 233.550 um (output3111 to 240.270 um, 1 in all)``
   * - M5 wire added to ``err_link`` up to 240 um
     - ``no signal wire or via reaches above the north edge (err_link M5 to 240.012 um, 1 in all)``
   * - VIA45 added to ``err_link`` at 240 um
     - ``no signal wire or via reaches above the north edge (err_link M5 to 240.023 um, 3 in all)``
   * - M7 strap added to VDD up to 240 um
     - ``no supply strap or via reaches above the north edge (VDD M7 to 240.000 um, 1 in all)``
   * - ``desc_data[0]`` moved to y = 240 um
     - ``no pin shape reaches above the north edge (desc_data[0] M4 to 240.012 um, 1 in all)``
   * - ``desc_data[0]`` moved one M4 track north (0.048 um)
     - ``every pin stands where the pin file puts it (desc_data[0] moved, 1 in all)``
   * - ``err_link`` moved to y = 232.0 um
     - ``pin err_link is on the inside edge, planned north``
   * - ``u_slice2`` moved 1.296 um east
     - ``channel between u_epoch and u_slice2 is 12.10 um (at most 12 um)``
   * - Outline raised to 234.0 um
     - ``the outline ends at 234.000 um, at or below the base revision's 90% line (233.766 um of 259.740 um)``
   * - Outline raised to 233.7 um
     - ``the outline ends 1.23 um above the core (at most the margin, 1.08 um)``
   * - SPECIALNETS section removed
     - ``every route, strap and pin shape of the layout is read (no SPECIALNETS section)``
   * - ``VIRTUAL`` point added to a route of ``err_link``
     - ``every route, strap and pin shape of the layout is read (1 unread, first M5 ( 325164 232524 ) VIRTUAL ( 1 2 ))``

.. list-table:: Base revision
   :header-rows: 1

   * - Damage
     - Failure
   * - ``err_link``'s output buffer moved to y = 240 um
     - ``no cell in the north tenth (output3111 to 240.270 um, 1 in all)``
   * - M3 wire added to ``err_link`` at x = 100 um
     - ``no signal route in the north tenth outside the corridor (err_link M3 at x 99.999 um to 240.009 um, 1 in all)``
   * - M3 wire added to ``desc_data[0]`` inside the corridor
     - ``no net but the error outputs' is routed in the north tenth (desc_data[0] M3 to 240.009 um, 1 in all)``
   * - M7 strap added to VDD up to 240 um
     - ``no supply strap, via or pin in the north tenth (VDD M7 to 240.000 um, 1 in all)``
   * - ``desc_data[0]`` moved to y = 240 um
     - ``no pin but the error outputs in the north tenth (desc_data[0] to 240.012 um, 1 in all)``
   * - Blockages east of the corridor started 0.54 um further east
     - ``the blockages on M1 to M7 leave one corridor over the north tenth, at most 6.48 um wide (323.946 to 330.966 um)``
   * - BLOCKAGES section removed
     - ``the blockages on M1 to M7 leave one corridor over the north tenth, at most 6.48 um wide (0.000 to 332.586 um)``

Some copies failed a second rule as well, as expected from the damage. A pin moved into the strip or
off the north edge is also away from its place in the pin file. Moving ``u_slice2`` east also put
``FILLER_248_5947`` inside its keep-out. Both raised outlines left the two north pins below the new
edge, away from the pin file's places, and the one raised to 234.0 um also broke the core margin
rule (1.53 um above the core). Without a SPECIALNETS section
the existing rule on strap layers now fails too, with ``supply straps end at M9 ()``, because it
used to pass when it found no strap at all. The demonstration itself was seen to fail: with the
channel limit raised to 100 um in a copy of the check and one damage aimed at a pin that does not
exist, it reported both cases and exited 1.

Routed levels
-------------

The check was run on each level's ``final.def`` with the arguments of ``level-check-final``. The
tops' routed layouts were being rebuilt at the time, so these results belong to the files with the
digests below, which are also the ones the damaged copies were made from.

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.def`` (SHA-256)
     - Failures
     - Exit status
   * - ``line_slice``
     - ``2ca0b52b2d0b``
     - 0
     - 0
   * - ``epoch_engine``
     - ``06a3e5dac6e5``
     - 0
     - 0
   * - ``fence_tracker``
     - ``ba01de90aea7``
     - 0
     - 0
   * - ``fence_tracker_rev2``
     - ``14e071a54083``
     - 0
     - 0

The partitions' outputs are line for line those of the check before this change. Both tops' placed
layouts also pass. A top's check now takes about 8 s and 320 MB, against 2 s before.

Not checked
-----------

The base revision's strip rules start at the 90% line (233.766 um). The reserve as built starts at
233.550 um, and shapes between the two lines are held only by the routing blockages. For the second
revision only the north edge is checked, not shapes beyond the west, east or south edges. A pin is
compared with the pin file by its placement and layer, not by the size of its shape, and the pin
file is taken as the base revision's pins, which sign-off's ``rebuilt`` check compares with the base
layout. Partitions are taken as their LEF outlines, not their GDS. A via defined with ORIGIN or
OFFSET, a polygon or a via in a pin, a STYLE and any routing statement other than points, RECT
patches, vias, SHAPE, TAPER and MASK is counted as unread and fails the check. The Specification
(Floorplan) placed the top's power grid in the base revision's north strip, whereas the Floorplan
(Keep-outs) and the layout have no strap there. The check follows the layout, and the Specification
now says that the grid ends below the strip.

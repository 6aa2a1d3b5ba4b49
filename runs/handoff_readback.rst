Hand-off readback
=================

``scripts/handoff_readback.tcl`` reads one level's hand-off views back in a fresh OpenROAD session,
from ``build/handoff/LEVEL`` and the kit's technology and cell LEFs and SS Liberty files. A partition
is linked against the kit's cells and its own macros (``fakeram7_128x64``, or the two
``fakeregfile`` macros). A top is linked against the partitions' hand-off abstracts and slow views,
whose checksums must match the partitions' own ``SHA256SUMS``. Each mode's constraints are then read
into the linked netlist, and every warning or error printed while a mode is read fails that mode.
The netlist's ports are compared, by name and direction, with the abstract's pins, with each
corner's Liberty pins and with the pin file, and each pin of the pin file must lie on its abstract
shape. The kit's own Liberty files print 30 warnings (STA-1212, timing groups on output ports),
which are counted and not judged.

Results
-------

``make handoff`` wrote the views of all four levels, the tops from layouts
``fence_tracker-20261225-1931`` and ``fence_tracker_rev2-20261225-1932``, and ``make handoff-check``
read each back in a session of its own:

.. list-table:: Readback of ``build/handoff``
   :header-rows: 1

   * - Level
     - Result
     - Instances linked
   * - ``line_slice``
     - PASS, 25 items
     - 70,124
   * - ``epoch_engine``
     - PASS, 25 items
     - 91,769
   * - ``fence_tracker``
     - PASS, 28 items
     - 47,270
   * - ``fence_tracker_rev2``
     - PASS, 28 items
     - 47,269

.. code-block:: text

   PASS  partition line_slice           line_slice.lef, line_slice_slow.lib from build/handoff/line_slice
   PASS  partition epoch_engine         epoch_engine.lef, epoch_engine_slow.lib from build/handoff/epoch_engine
   PASS  link                           fence_tracker, 47269 instances (35919 without timing, decaps and fillers)
   PASS  sdc func                       2 clocks, read without a message
   PASS  ports lib slow                 337 of 337 ports
   PASS  pin order on lef               337 pins on their abstract shapes
   handoff_readback fence_tracker_rev2: PASS

Both revisions link against the same partition views. Their files in the partitions' hand-off are
byte for byte the files in ``build/line_slice`` and ``build/epoch_engine`` that both tops read when
they were built and streamed out:

.. list-table:: Partition views (SHA-256, first 16 digits)
   :header-rows: 1

   * - File
     - ``line_slice``
     - ``epoch_engine``
   * - GDS
     - ``2bca135faed57232``
     - ``d99f0d43ddfc1771``
   * - LEF
     - ``a37402213edecc91``
     - ``e111ae2bec7a4db8``
   * - slow, typical, fast Liberty
     - ``1b4f75c5fb712352``, ``4e7b789a714802da``, ``33f613a8c6d79630``
     - ``440c6e993b19d332``, ``573764cced91714a``, ``97f991638f45bb48``
   * - netlist, SPEF
     - ``d83ccbf0d4969d4e``, ``ecaf29b07aef1a4f``
     - ``f13c4731da2971c6``, ``fcf8025ae4ec6654``
   * - func, shift constraints
     - ``b1c9848ace47558d``, ``74c98d4b4e2f15ed``
     - ``65a8fe2eaa586467``, ``6889430d5ebef401``
   * - pin file
     - ``dccb897d13d6b472``
     - ``534f8a9d86bfd363``

.. list-table:: Top views (SHA-256, first 16 digits)
   :header-rows: 1

   * - File
     - ``fence_tracker``
     - ``fence_tracker_rev2``
   * - GDS, LEF
     - ``b21ef7481b5066d6``, ``f6b6f370804ff001``
     - ``211a2587e086d8eb``, ``a4ed87d61e0c1cad``
   * - slow, typical, fast Liberty
     - ``e0f94db19fe1d3ab``, ``8fd189d95a0e36ee``, ``765817f58c19c66d``
     - ``78ccf5dc8bed8419``, ``4942ad83a3ff566f``, ``c05b592f2e33dfd7``
   * - netlist, SPEF
     - ``34b57641db42865d``, ``056ea888c08a944d``
     - ``44d4541bcca72d94``, ``db3fb55f46fc0940``
   * - func, shift constraints
     - ``e21ab9c274f41b88``, ``cab0b807960cae83``
     - ``e21ab9c274f41b88``, ``79172a2bed389fe6``
   * - pin file
     - ``aaf20b3124fe8225``
     - ``3c39e9be13255545``

The tops' views were first written from layouts ``-1618`` and ``-1619``, and again from the rebuilt
layouts. Their abstracts, Liberty views, netlists, constraints and pin files came out the same. The
GDS and SPEF files differ. Both carry the time at which they were written, and their contents were
not compared further.

The engine's constraint files differ from those of the scratch copy that an earlier readback used
(``ed843b45a54a70d7``, ``2be9c2e2c81d01c8``), which were written by the same script from the same
layout. The difference was not examined. The two tops' func constraints are identical, because both
revisions have the same tree and port budgets.

The slow, typical and fast views of every level, and so every figure read from them, rest on the
macros' typical-only Liberty views and are estimates.

Bad inputs
----------

Each item was seen to fail once, on a copy of the ``line_slice`` hand-off in the scratch folder with
one fault, its ``SHA256SUMS`` rewritten unless the fault was the checksum itself.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing items (first message)
   * - ``go_tag[3]`` renamed ``go_tg[3]`` in one line of the func constraints
     - ``sdc func``: ``[WARNING STA-0366] port 'go_tg[3]' not found.``
   * - ``err_go`` removed from the netlist's port list
     - ``sdc func`` and ``sdc shift`` (``port 'err_go' not found``), and ``ports lef``, ``ports lib``
       at each corner and ``ports pin order`` (``not in the netlist: err_go``)
   * - one byte of the pin file changed, checksum kept
     - ``sha256 line_slice_pins.csv``, and ``pin order on lef`` for the changed row
   * - ``err_go`` made an input in the abstract
     - ``ports lef``: ``direction differs: err_go (output, input)``
   * - ``go_credit`` renamed in the typical view
     - ``ports lib typical``: ``[WARNING STA-1110] ... port go_credit not found in cell line_slice_typical/line_slice``
   * - ``err_go`` moved 2 um in the pin file
     - ``pin order on lef``: ``off its abstract pin: err_go``
   * - SPEF removed
     - ``file set`` (``absent: line_slice.spef``) and ``sha256 line_slice.spef``
   * - engine's slow view altered under a top
     - ``partition epoch_engine``: ``absent or not as listed: epoch_engine_slow.lib``
   * - kit folder without the kit
     - ``kit views`` (``ORD-0001``), then ``link`` (``no technology has been read``)

The missing engine hand-off above is the failing case of ``partition views`` and ``link`` at a top.

Partition views of the two tops
-------------------------------

Both tops take the partitions' views from the same paths, ``build/line_slice/abstract``,
``build/epoch_engine/abstract`` and each partition's ``final.gds``, because the second revision's
settings include the base revision's. Whether the two layouts were built from the same contents was
checked from what each layout holds, on the tops' layouts of 25 December 06:01. On the current
layouts only the checksums above were compared.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Result
   * - abstracts
     - each partition master in the two tops' ``final.odb`` (written at 06:01 on 25 December, copied
       to the scratch folder before the tops' rebuild reached them): size, pins with direction, type
       and shapes, and obstructions, against the current LEF files
     - the two tops hold identical masters (268 lines for ``line_slice``, 327 for
       ``epoch_engine``). They differ from the LEF files only in ``core_clk``, which the databases
       mark as a clock pin and the LEF as a signal pin. Every shape is the same.
   * - GDS
     - every cell under the partition's cell, by its shapes and placements with repeats removed, in
       the partition's ``final.gds`` and in each top's GDS
     - identical in both tops: 194 cells and 772,940 items under ``line_slice``, 203 cells and
       1,017,976 items under ``epoch_engine``, and no cell differs
   * - Liberty
     - no copy is kept in a top's layout
     - not compared. The six Liberty files were last written on 24 December between 20:43 and
       20:51, before either top's ``final.odb``, and have not been written since.

A GDS file carries the time at which it was written, so the cells were compared rather than the
files' checksums. The tops' GDS files hold every standard cell's shapes three times
(``INVx1_ASAP7_75t_R`` has 153 shapes in a top's GDS and 51 in a partition's), which fits one copy
from the kit's layouts and one from each partition's GDS being merged at stream-out. The repeats
are identical, so the layout is the same, but a first comparison of flattened shapes with repeats
counted read 23.9 million shapes under ``line_slice`` in the base top against 8.8 million in the
partition's own file.

Not checked
-----------

The SPEF and GDS files are checked by their checksums only. No timing was run on the views, and the
views' arcs were not compared with the layout. The modes are read one after the other in one session,
so shift is read over func.

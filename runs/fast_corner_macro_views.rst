Macro views at the fast corner
==============================

The macros have one typical Liberty view, which the flow gives to both the slow and the fast corner.
Read twice, OpenSTA keeps only the first copy:

.. code-block:: text

   [WARNING STA-1140] /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_128x64.lib line 1, library fakeram7_128x64 already exists.

so the fast corner had no view of its own for the macros. Reading the shared view once, without a
corner, is refused once two corners are defined:

.. code-block:: text

   [ERROR STA-0103] -scene keyword required with multi-scene analysis.

``load.tcl`` now reads a view that two corners share from a copy in ``build/LEVEL/views/`` whose
library is renamed with the corner (``fakeram7_128x64_fast``). The SDC derates the macros by
``get_lib_cells */fakeram7_128x64``, which matches both copies.

.. list-table::
   :header-rows: 1

   * - Version
     - Fast corner macro view
   * - same file read for each corner
     - missing (STA-1140)
   * - one read without a corner
     - refused (STA-0103)
   * - renamed copy for the second corner
     - present, no warning

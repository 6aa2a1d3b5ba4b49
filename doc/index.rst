Sainfoin-FTR
============

Sainfoin-FTR is the memory-ordering fence tracker of a 400G coherent-attached RDMA NIC. It tracks every
line write between the RDMA transmit engine and the coherent link layer until the host has globally
observed it, holds snoops to lines with pending writes, orders flag writes behind fences and reports
fence completion. It is built in the ASAP7 kit at 800 MHz as the top ``fence_tracker`` with four
hardened ``line_slice`` partitions and one hardened ``epoch_engine``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   integration
   floorplan
   design_review

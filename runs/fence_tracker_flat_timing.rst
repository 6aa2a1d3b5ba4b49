Flat timing at the top
======================

Flat timing of the base top ``fence_tracker-20261224-2101`` missed setup at SS by 11.2 ps on 17
paths, all from the epoch engine's write registers into ``u_slice0``'s write queue, while the top's
sign-off timing on the partitions' views read +13.8 ps. Hold, FF and shift passed. Both tops were
rebuilt from the clock tree four times in this round (7 threads each). The first three rebuilds were
stopped or judged at routing and are recorded here because they decided the fix.

Causes
------

The worst path, read on the views and flat on the same layout:

.. code-block:: text

   views:  u_epoch/is_addr[16] (epoch_engine)   381.2  0.6650
           u_slice0/wr_addr[15] (line_slice)           1.1788   library setup time -0.2449   slack 0.0200
   flat:   u_epoch/is_addr[16]$_DFFE_PP_/CLK     512.7
           u_slice0/u_write.u_input.entry[2][2]$_DFFE_PP_/CLK 1670.6, setup 24.5   slack -11.2

The clock-to-output arc of a view matches flat timing (381.2 ps against 380.3 ps), because the top's
5% late derate applies to it. The setup arc does not: the view gives 244.9 ps, and flat timing reads
275.1 ps (454.7 ps of data path inside the slice, 24.5 ps of setup, less 204.1 ps of early-derated
clock). A setup arc carries no derate, so the 5% on the data path inside and on the capture clock
is missing from the top's view of every partition input.

On the clock side, the engine's branch had been padded 18 ps past ``u_slice0``'s. Padding used whole
``BUFx12`` steps of 23 ps, and ``u_slice0`` was the latest branch before padding, so it got none.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Rebuild
     - Change
     - Result
   * - 1
     - slices aimed 20 ps after the other branches, last two pads trimmed by master
     - stopped in detailed routing: the west branch ended 38 ps late, because the steering's clock
       gates in the west channel had been moved onto the west tap's net in the south strip, 165 um away
   * - 2
     - gates held below their tap
     - stopped after the tree: the steering gates' registers arrived 541 to 556 ps, 60 to 75 ps after
       the west strip's plain registers
   * - 3
     - strip taps at the middle height of their sinks, gates onto a tap's net only from within 45 um
     - second revision routed: branches within 7 ps of their aims on placement estimates, but flat
       timing -20.6 ps on 44 paths and the routed-layout hold repair left -1.3 ps
   * - 4
     - the top's repair scales the views' setup arcs by 1.15, and the routed-layout hold repair may
       slow a launching flop
     - see Results

Rebuild 3 showed that the slices' lag alone does not close flat timing. The top's repair stops each
path at its margin on the views, so a path given 20 ps by the clock was simply repaired 20 ps less:
the worst path's data part was 1,180.5 ps against 1,121.7 ps before. With the views' setup arcs
scaled by 1.15, that slice input read -21.3 ps on the views of the same layout, against -20.6 ps in
flat timing, and rebuild 4 was repaired against those figures.

The hold left at -1.3 ps in rebuild 3 ran from ``g_count[1]`` registers into the snapshot registers,
through four hold buffers that were already RVT, so no cell on the path could take a slower
threshold. The routed-layout hold repair now slows the launching flop instead, where its output has
more than 100 ps of setup.

A refresh of the partitions' stage stamps after the script edits rebuilt the clock tree and global
route of both partitions once (at 4 threads, runs ``line_slice-20261225-0433`` and ``-0436``,
``epoch_engine-20261225-0445`` and ``-0448``). Their figures repeat those of the signed-off runs
exactly (``line_slice`` groute -0.018 ns and 30,213 cells, ``epoch_engine`` groute +0.008 ns and
42,005 cells), and their routed and final databases were not rebuilt.

Results
-------

Rebuild 4 (``fence_tracker-20261225-0457`` and ``fence_tracker_rev2-20261225-0458``, 7 threads). The
clock branches at legal places on placement estimates:

.. code-block:: text

   branch arrivals at legal places: south 472.9 column 473.8 west 473.3 east 473.7 u_epoch 479.2
     u_slice3 495.1 u_slice2 494.1 u_slice1 493.3 u_slice0 497.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``-20261224-2101``)
     - Base (``-20261225-0457``)
     - Second revision (``-20261225-0458``)
   * - Flat setup at SS, all paths
     - -11.2 ps, 17 paths
     - +11.1 ps
     - +11.1 ps
   * - Flat setup at SS, between partitions
     - -11.2 ps
     - +15.5 ps
     - +16.5 ps
   * - Flat hold at SS / FF
     - +21.0 / +3.0 ps
     - -4.1 / -1.1 ps
     - -5.1 / -1.5 ps
   * - Sign-off setup at SS (views)
     - +13.8 ps
     - +16.7 ps
     - +19.2 ps
   * - Sign-off hold at SS / FF
     - met / +5.7 ps
     - -9.8 / -2.5 ps
     - -13.6 / -3.8 ps
   * - Slew over 320 ps at SS
     - none
     - 3 pins, up to 332.1 ps
     - 3 pins, up to 331.6 ps
   * - Cells of the top
     - 14,923
     - 14,959
     - 14,959

Flat timing now meets setup in every mode and corner, and misses hold in func and shift on the
same two paths as sign-off (shift -6.2 ps at SS on the base revision). Sign-off fails on two hold paths and three
slew pins, which the earlier top did not show:

.. code-block:: text

   fail hold/func/SS: -0.009824 ns (at least 0), scan_in[0] to u_steer.g_release[3].tail_data[3]$_DFF_P_/SI
   fail hold/func/FF: -0.00247 ns (at least 0), scan_in[0] to u_steer.g_release[3].tail_data[3]$_DFF_P_/SI; 5 of 3906 endpoints miss
   fail slew/func/SS: 3 pins over; worst _11910_/A 0.3321 ns (at most 0.32), wire3339/A 0.3268 ns (at most 0.32)

The scan input's budget counts from the mean clock arrival (405.8 ps at SS), and the chain's first
register, in the west channel, is clocked at 462.9 ps behind one RVT input buffer. On global-route
parasitics the path had +14.1 ps at SS, and the snapshot path +11.6 ps at FF, so both lost 13 to
25 ps to routing. The routed-layout repair judges hold at FF only and adds no buffers, and the cells
of both paths were already RVT. The rows stand in ``signoff/pending``. A hold margin of about 30 ps
at the top ahead of routing, or hold buffers in the routed-layout repair, is the next step; neither
was run.

A fifth rebuild (``fence_tracker-20261225-0722`` and ``fence_tracker_rev2-20261225-0723``) raised the top's hold margin ahead of routing from 10 ps to 30 ps and the slew margin
from 25 to 35. After the clock tree, hold repair had inserted 2,791 buffers and reached the buffer cap
(``RSZ-0060``) with -37 ps left at FF, and setup had fallen to +8 ps. Global routing repaired the
rest (+20 ps setup, +30 ps hold at FF) with 17,582 cells against 14,959, and the run was stopped in
detailed routing. The flow times the
functional mode with ``scan_en`` free, so every short scan path between neighbouring flops asked
for the full margin. A margin that applies to the port paths alone, or hold buffers added in the
routed-layout repair for the few endpoints left, is still to be written. The layout of rebuild 4
stands.

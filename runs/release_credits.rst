Release credits
===============

Cause
-----

The engine's flag queue popped released flags in one order and held the popped flag on ``fr_*``,
with one skid entry behind it, until the top took it. The top took a release only while that
slice's two-entry release buffer had room (``fr_ready = !tail_valid[fr_slice]``). With a flag
waiting for a way in slice 2 and both buffered flags for slice 2 waiting behind it, the next flag
released for slice 2 stayed on ``fr_*`` and every later release of every domain waited behind it.
The flag queue then filled and the descriptor input stopped (review row F-3, fixed only in part
before).

Fix
---

The engine holds two release credits for each slice, one for each entry of the top's buffer
(commits ``546df60`` and ``246c142``). A domain requests a release only while its first flag's slice
has a credit, a group drops a held pick whose slice has run out, and the final pick takes the
credit. ``fr_done`` has a bit for each slice and gives the credit back, so every release finds room,
``fr_ready`` and the skid entry are gone, and ``fr_valid`` lasts one cycle. The engine's own
testbench then found that a dropped pick lost its domain's turn, because a group's arbiter moved its
pointer when it loaded a pick (domain 36 dropped at cycles 744, 768, 792 and 812 while domain 32 of
the same group was released five times). The pointer now moves only with a pick that the final pick
takes, to that pick's domain.

Testbench
---------

``flags_past_full_release`` was added to ``+test=order``, so it runs in the top's ``order_flags``
run and in the engine's bench. A flag of domain 127 waits for a way in slice 2 behind four held
writes of domain 126. Plain writes then come at one a cycle to every slice, and every 48th
descriptor is a flag of a new domain for each slice in turn, over 2,400 cycles, with GOs after 100
to 150 cycles. The bench built from the RTL before the change and the same testbench:

.. code-block:: text

   before: flags past a full release buffer, slice 2: 9 of 42 flags for other slices issued, 7 of them
           in the window, longest 43 cycles; 14 flags for slice 2 held; 2393 writes taken in 2400 cycles
           BENCH FAIL: cycle 16487: flags past a full release buffer, slice 2: 9 of 42 flags for other
           slices issued, 0 after more than 56 cycles
   after:  flags past a full release buffer, slice 2: 42 of 42 flags for other slices issued, 36 of
           them in the window, longest 43 cycles; 14 flags for slice 2 held; 2364 writes taken in
           2400 cycles

The 12 runs of the top's run list were run on both RTLs (Verilator, outside sign-off). Every run
passes after the change, and the figures that the documents give are unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Write and GO rate, ``+test=workload`` at seed 1
     - 99.46%, 99.49%
     - 99.46%, 99.49%
   * - Plain-write and snoop-miss latency
     - 4, 5 cycles
     - 4, 5 cycles
   * - Descriptor rate while a flag waits for a way, one flag in 48 and in 128
     - 97.95%, 99.25%
     - 97.95%, 99.25%
   * - From a flag's draining GO to its ``iw_valid``
     - 49 to 51 cycles
     - 49 to 51 cycles
   * - ``flags_past_waiting``, slices 0 and 3
     - 98.00%, 43 cycles
     - 98.00%, 43 cycles
   * - ``flags_past_full_release``
     - 99.71%, 9 of 42 flags issued (FAIL)
     - 98.50%, 42 of 42 within 43 cycles

One other figure moved. ``flag_issue_cycles`` of ``+test=order``, the longest any flag took from
being free to leaving east, went from 7 to 150 cycles. At the new timing a flag of domain 22, in the
case of a released flag behind a plain stream to its slice, landed on a full set of slice 2 and
waited for a way (taken at cycle 7597, issued at 7747). Flags that wait for a way are outside the
flag bound, and the bench's bound check passed.

The unit testbenches of the engine and the steering, and both protocol models, were brought to the
credits in the same round (commits ``246c142`` and ``6648f19``; Protocol models, Runs).

Layout
------

The engine keeps its die of 56.484 x 218.160 um (``CORE_WIDTH_MAX``), so its utilization rises from
55.4% to 58.8% routed and the top's floorplan is unchanged. The first build of the new engine
(``epoch_engine-20261228-0530``) was stopped at its global route when the rotation fix above was made.
The second (``epoch_engine-20261228-0547``) closed after its repair (setup +11 ps, hold +5 ps), and its
sign-off passed every check but ``electrical``: the ``scan_en`` net to the 64 release output registers
reached 0.344 ns at FF against 0.32 ns. Read back from its ``groute.odb``, that net already stood at
0.340 ns at SS when the global-route stage ended, because the slew repair comes before the timing
repair, whose unbuffering can leave nets past the limit. With ``REPAIR_DESIGN_AFTER_TIMING`` the engine
repairs slew and load once more at the end of that stage (3 nets, commit ``a0aab5e``).

.. list-table:: ``make signoff SIGNOFF_FLAGS=--record`` at ``a0aab5e``, 06:54 to 09:40 UTC
   :header-rows: 1

   * - Level
     - Last repair (``eco`` row)
     - Sign-off
   * - ``line_slice-20261228-0654``
     - setup +0.010 ns, hold +0.002 ns, 30,944 cells
     - ``SIGNOFF PASS`` 28; release run ``SIGNOFF PASS`` 29
   * - ``epoch_engine-20261228-0654``
     - setup +0.026 ns, hold +0.007 ns, 44,496 cells
     - ``SIGNOFF PASS`` 28, mutants 29 of 30 and 19 of 20 (survivors 6 and 95); release run ``SIGNOFF PASS`` 29
   * - ``fence_tracker-20261228-0741``
     - setup +0.015 ns, hold +0.010 ns, 17,341 cells
     - ``SIGNOFF FAIL`` 28 passed, failed ``electrical``, open ``ir``
   * - ``fence_tracker_rev2-20261228-0741``
     - setup +0.020 ns, hold +0.010 ns, 17,339 cells
     - ``SIGNOFF FAIL`` 28 passed, failed ``electrical``, open ``ir``

The tops' ``electrical`` failures are slews at ``u_slice0`` inputs against the 60 ps of the slice's
view: ``go_tag[3]`` at 64.3 ps (SS) on the base revision, and 65.0 ps there and 62.3 ps at
``sn_addr[24]`` on the second. The routed repair buffers slice inputs past 57 ps, and these were under
that when it ran, then rose in the second detailed route. Flat timing failed on both revisions by 7.0
ps and 6.4 ps at SS on 8 and 7 endpoints, all from the engine's ``is_valid`` register through the
steering into ``u_slice0``'s input buffer. Every other own check passed (floorplan and layout at every
level, floorplan faults 21 of 21, four-state, scan shift, ``top-ir`` 1.02% and 1.19%).

Not run: the tops' release runs, the hand-off of this build. Not fixed: the two items above, which are
listed in ``signoff/pending``. The ``runs/runs.csv`` rows of the stopped and first engine builds were
copied from the build's reports.

Link run, full-set phase
========================

The phase of ``+test=link`` in which one line is written five times in a round trip writes line L
five times (a fence after each), one other line of the same set and L once more, all to set 77 of
slice 2, with a round trip of 512 cycles. Random plain writes go on at one descriptor a cycle over
all 128 domains and all lines. The set takes four of the seven directed writes into its ways and
three into the slice's set-conflict buffer, which holds four. The phase then requires a descriptor
rate of 99% over cycles 200 to 500 after the directed writes were queued (t0 below), before the
first GO of the set returns at about t0 + 519.

Over ``+seed=1`` to ``30``, with the sign-off command's Verilator build of the bench on the RTL of the
first flag change (review L-07), the phase missed at five seeds.

Counts at the stop
------------------

The counts come from a private copy of the bench, not part of the project, that reads the slices'
set-conflict buffers and input buffers at the first cycle in which ``desc_valid`` was high and
``desc_ready`` low, and the bench's own write records for set 77 of slice 2. Random writes are those
of the background traffic, told from the directed ones by their lines.

.. list-table::
   :header-rows: 1

   * - Seed
     - Descriptor rate
     - Random writes to the set after t0
     - Input stopped
     - Writes held in the set
     - Of them random
   * - 5
     - 89.67%
     - t0 + 171, t0 + 457
     - t0 + 469
     - 9 (4 ways, 4 conflict, 1 waiting)
     - 2
   * - 8
     - 47.00%
     - t0 + 299, t0 + 309
     - t0 + 341
     - 9 (4, 4, 1)
     - 2
   * - 16
     - 76.67%
     - t0 + 103, t0 + 413
     - t0 + 430
     - 9 (4, 4, 1)
     - 2
   * - 18
     - 0.00%
     - t0 + 178, t0 + 181
     - t0 + 193
     - 9 (4, 4, 1)
     - 2
   * - 24
     - 59.33%
     - t0 + 254, t0 + 353
     - t0 + 378
     - 9 (4, 4, 1)
     - 2

At every failing seed the four ways hold directed writes, and the conflict buffer holds four entries
of set 77, the three directed ones and the first random write. The second random write waits at the
head of the slice's input buffer, three writes to other sets of slice 2 fill the buffer behind it, the
top runs out of write credits for slice 2 and the engine's output and skid stop with writes to slice 2.
The descriptor input stops 12 to 32 cycles after the second random write and stays stopped until the
first GO frees a way. Seed 3 also saw two random writes, the second at t0 + 498, and its input stopped
at t0 + 510, after the window, so it passed. No seed saw a random write to another full set of slice 2
in the conflict buffer.

On the RTL that registered the flag domain check, the background traffic of the phase shifts and the
phase misses at seeds 5, 8 and 9 instead. Seeds 5 and 8 are as above. At seed 9 (descriptor rate
15.33%) random writes reached set 77 at t0 + 219 and t0 + 228, the input stopped at t0 + 246, and the set
again held 9 writes, 4 ways, 4 conflict entries and 1 waiting, 2 of them random. Over its 30 seeds 14
random writes reached the set between t0 and t0 + 512, and three seeds had two.

Spread addresses
----------------

Uniformly spread lines put one write a cycle over 4 x 256 = 1,024 sets, which is 0.5 writes in one set
in a 512-cycle round trip. Taken as a Poisson count, a given set receives two or more in the 497
cycles of the window in 8.6% of runs (9.0% over a whole round trip), or 2.6 seeds in 30. The 30 seeds
put 17 random writes into set 77 of slice 2 between t0 and t0 + 512, 0.57 a seed, so the traffic is as
spread as intended. Six seeds had two of them, against 2.6 expected, which is unlikely but within reach of
chance for 30 runs (about 4%).

Conclusion
----------

The design does what the specification states: a full set-conflict buffer stops the slice's input
only when a write needs it, and the in-order descriptor input then stops behind that slice. The phase
leaves one spare conflict entry in slice 2, so with random traffic going on it misses its 99% bound
whenever two random writes land in set 77 of slice 2 before about t0 + 497, which uniformly spread
addresses do at about one seed in eleven. The failures are a property of the test, not of the design.
Neither the design nor the bound was changed. The phase would hold its bound if the background
traffic during the phase kept out of that set.

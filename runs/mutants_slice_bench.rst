Mutants with the slice testbench
================================

The mutants of ``line_slice`` were judged by the top-level testbench alone, which drives the slice as
``dut.u_slice0``, and the draw left six survivors (29 of 30, and 15 of 20 in control logic). Four of
them need states that the top never drives at the slice's ports, as given in Mutants after the packed
snoop queue, Survivors. The slice's own testbench (``line_slice_tb``) drives the slice at its ports,
and it now runs as an extra bench of the slice's sign-off. An extra bench counts for coverage and
mutants but not at a release.

The testbench had not been run since each partition began to register ``rst_n`` at its port. Its
drivers sent the first write in the cycle after ``rst_n`` rose, and the slice, which stays in reset
for one more edge, dropped it. The first run against the current RTL failed 1,147 checks:

.. code-block:: text

   BENCH FAIL cycle 12: write latency -5 cycles, expected 2
   BENCH FAIL cycle 12: first write took tag ffffffff
   BENCH FAIL cycle 14: issued write carries the wrong flag

The testbench now drives and judges the ports from the second edge after ``rst_n`` rises, as
Specification, Resets gives for a partition. Every earlier test then passes unchanged. The same
testbench also passed on the RTL from before the reset register. No RTL fault was found.

New tests
---------

The tests are split into four runs. The snoop checks gained one rule, that immediate answers leave in
the order of their snoops.

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - Survivors reached
   * - ``+test=paths``
     - the earlier directed tests
     -
   * - ``+test=random``
     - the earlier random tests, with every ready at 100% and at 60%
     - 9, 91
   * - ``+test=answers``
     - Misses with ``sr_ready`` held low fill the answer FIFO to its 8 entries. Answers then enter it
       at 6 and 7 entries, with ``sr_ready`` raised for exactly the cycle of a push and without it.
       The ids of each round are xored with a base, and the bases are complementary in pairs. A
       stream of misses at the in-flight limit follows, with ``sr_ready`` at 35%. A model of the FIFO
       checks ``sr_valid`` and ``sr_id`` in every cycle, and the test fails if any of these levels
       was not reached.
     - 9, 91
   * - ``+test=resets``
     - Core resets of 8 cycles (the minimum) and of 1, 2 and 3 cycles, first with every queue of the
       slice occupied (a full input buffer, two conflict entries, a full issue FIFO, held retires and
       GOs, two queued hits and six held answers), then during random traffic. From the second edge
       of the reset until 40 cycles after it, with every ready high, all valids, both credits and
       ``err_go`` must stay low and ``occupancy`` at zero. After that, a write to the set that was full
       takes way 0, a snoop to a line that was pending is answered at once, and the traffic drains.
     - 101, at lengths 1 to 3

Result
------

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 747 s
   100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - all
     - 29 of 30
     - 30 of 30
   * - control
     - 15 of 20
     - 17 of 20

The draw did not move. Sign-off's report credits mutants 9, 91 and 101 to ``line_slice_tb`` run
``test=random``. On sign-off's own mutated bench, ``answers`` and ``random`` fail for 9 (``sr_id 26,
expected 24``) and 91 (``sr_id 7, expected 6``). From a start of zeros only ``resets`` fails for 101
(``3 cycles into a reset of 1: iw 1 ... wr_credit 1``). From the all-ones start that sign-off uses,
every run fails for 101, because the 4-cycle reset at the start of each test does not drain an input
buffer that starts full. With no mutant every run passes from either start. Coverage stays at 100% of
lines and branches. A release counts the top-level testbench alone, so the release figures stay at
29 of 30 and 15 of 20.

The four runs take 0.05, 0.02, 0.02 and 0.03 s on the RTL (6,386, 1,301, 1,058 and 2,243 cycles), and
0.31 s together on the mutated netlist.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - 105, GO queue push and pop when full
     - A push into the full queue would need a fifth GO credit. The four queued GOs hold all four
       credits, and a pop's credit comes back on ``go_credit`` only after the pop's edge. A push at
       the next edge would already find three GOs queued. The testbench, like the top, counts the
       pulse at that edge and pushes at the one after.
   * - 95 and 110, conflict buffer retry bits
     - Equivalent at the slice's ports. A slot's retry bit is written by the fill that takes an entry
       into it, and afterwards it is derived only from filled slots. The last slot's value on a pop and
       the reset value only reach slots that are empty, because a pop lowers the count by one and a
       push and a pop never meet. A k-induction run (SymbiYosys, depth 8) of each mutant against
       the conflict buffer, driven as the write path drives it, found the outputs and the retry bits
       of filled slots equal in every cycle after a reset. That run was made once on a scratch copy
       and is not part of the repository, so it is not repeated by any target.

Command
-------

.. code-block:: text

   nice -n 19 signoff run signoff/line_slice.toml --only lock,design,bench,coverage,mutants -j 2 --out /var/cache/sainfoin-unit/line_slice

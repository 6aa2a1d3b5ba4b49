Mutants of the top after the flag change
========================================

The top's full sign-off on layout ``fence_tracker-20261225-1200`` left two survivors in its draw, 4 and
90. The run on layout ``fence_tracker-20261225-1618``, with the bench that answers survivor 4, caught
28 of 30 and 19 of 20 and left three:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4212 s
   note: survivor 0 (all): rtl/slice_snoop_queue.sv:65: 'free[i] & ~behind[i]' inverted in '{8{free[i] & ~behind[i]}} & slot_set[i]', in the logic of u_slice2.u_queue.take_set
   note: survivor 23 (all): rtl/ftr_flag_order.sv:37: u_flag_order.held_domain[26] stuck at 1 in 'held_domain[s] <= entered_domain[s];', in the logic of u_flag_order.held_domain
   note: survivor 90 (control): rtl/slice_snoop_queue.sv:110: u_slice3.u_queue.g_slot[4].shift stuck at 1 as the condition of 'end else if (shift) begin', in the logic of u_slice3.u_queue.slot_hit

Mutants 0 and 23 had been caught by the paired run ``test=random_slices,seed=3``, with the random
traffic first from reset. That pairing was swapped to ``slices_random`` after its gate-level run
failed, and with it both went free. The draw itself did not move.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Answer
   * - 4, ``pop`` inverted in the flag queue's list head update (domain 7)
     - a flag pushed in the cycle in which its domain's last queued flag leaves, or one cycle later
       with a later flag still queued, leaves the list head on a freed entry: a flag is released twice
       or skipped
     - flags pushed at each of 24 offsets around the release of their domain's queued flag, in
       ``order_flags``. Caught in the run on layout ``-1618`` (``test=order_flags``)
   * - 23, bit 5 of slice 3's held flag domain stuck at 1
     - a flag of a domain with bit 5 low, held for a way in slice 3, no longer stops the domain's next
       flag from entering another slice, and the later flag leaves east first
     - a flag held for a way in each slice in turn while the domain's next flag is released to the
       next slice, for domains 0 and 127, in ``order_flags``. Sign-off's mutated netlist bench rebuilt
       with this testbench fails ``order_flags`` only (``flag ... of domain 0 left out of intake
       order``), and passes every run with no mutant on
   * - 0, the answer select of slot 3 of ``u_slice2``'s snoop queue, set bit 6
     - the set kept with a queued answer is wrong, so a new snoop to that line, free by then, is
       answered at once and leaves ahead of the queued answer for the same line
     - four snoops held in the first four slots of each slice, the chosen slot's set the complement of
       the others, its answer held in the slice and a new snoop sent to its line, in the slices test.
       Sign-off's mutated netlist bench with this testbench fails ``slices_random`` (``snoop id 17 ...
       answered before the earlier snoop id 10 to that line``)
   * - 90, slot 4's shift enable in ``u_slice3``'s snoop queue stuck at 1
     - slot 4 takes slot 5's hit bit in cycles in which it neither loads nor shifts, which shows only
       where slot 5 holds a hit-low answer for a cycle, so one of the queued snoops can be answered as
       a miss while its write is pending
     - one snoop waiting on a line and five on a line of the other bank, a new snoop to the first line
       just after its GO, and the five's GO at 14 offsets, in every slice, in the slices test. Sign-off's
       mutated netlist bench with this testbench fails ``slices_random`` (``snoop id 166 ... answered as
       a miss while a write issued at 111631 waited for its GO``)

The answers were checked on sign-off's own mutated netlist bench rebuilt with the new testbench in a
scratch folder, which passes every run from ones and from zeros with no mutant on, and on copies of
the RTL with the one change. Mutants 1, 24, 101 and 111, which the slices run caught before, still
fail it at the same cycles. The slices run grew from 119,190 to 125,200 cycles and the flags run from
24,015 to 37,993, and the twelve runs took 11 to 13 s together.

Sign-off's check with the current bench (``signoff run signoff/fence_tracker.toml --only
lock,design,bench,mutants``, 4 jobs) then caught every mutant of the draw:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 119 s
   PASS  mutants      2 of 2 items passed, 926 s
   100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

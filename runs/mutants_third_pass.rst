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
   * - 0, 90
     - see below
     - see below

The answers were checked on sign-off's own mutated netlist bench, or on a copy of the RTL with the
one change, rebuilt in a scratch folder with the bench's compile options. The mutant check itself has
not been run again with these tests.

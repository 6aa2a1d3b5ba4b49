Mutants after the packed snoop queue
====================================

Packing the slice's snoop-queue arrays changed the netlist from which sign-off samples its mutants,
and the slice then caught 13 of 20 control mutants (65%, at least 70%), which failed continuous
integration. The testbench gained checks that reach the survivors' states. The runs below are
``signoff run --only lock,design,bench,coverage,mutants`` on each level with the new testbench.

.. list-table::
   :header-rows: 1

   * - Level
     - all, before
     - all, after
     - control, before
     - control, after
   * - ``line_slice``
     - 28 of 30
     - 29 of 30
     - 13 of 20
     - 15 of 20
   * - ``epoch_engine``
     - 26 of 30
     - 29 of 30
     - 17 of 20
     - 20 of 20
   * - ``fence_tracker``
     - not recorded
     - 28 of 30
     - not recorded
     - 18 of 20

The changes are these. Idle snoop cycles carry random address and id values from a stream of their
own, which a credited link allows, so that a stale id loaded into an answer entry shows. In each slice,
two queued answers wait in the slice's answer registers with the output blocked, and new snoops to
those now free lines must wait behind them. In every domain a write with its GO held is followed by a
fence, and no completion may appear before the GO. Two flags a domain in consecutive flag-queue
entries, in epoch 0 and then in epoch 3, exercise every link and list tail. Two flags of one domain
arrive at 24 offsets after the GO of the domain's held write. The completion and flag-release logs
are checked for round robin. The bench list's cycles rose from 270,345 to 275,203.

Survivors
---------

These survive, and no test at the system's ports is known to reach them. The reasons come from
reading the RTL, and the first three were confirmed by a monitor bound into the FIFOs for the
twelve bench runs (outside the repository), which saw at most 6 answers held and no push at 6 or
more, 60 resets with the input buffer occupied and none released with anything left in it, and no
push to a full GO queue.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``line_slice`` 9 and 91, answer FIFO entries 5 and 6
     - At most 8 snoops are in the block, and 2 of them sit in the top's response register and skid
       entry whenever the FIFO stops popping, so the FIFO never takes a push at 6 entries or more.
   * - ``line_slice`` 101, input buffer without reset
     - During reset the buffer pops every cycle and empties in about 5 cycles, and the shortest core
       reset (8 core cycles) holds the slice in reset about 10.
   * - ``line_slice`` 105, GO queue push and pop when full
     - The top's credit counter (4 credits, returned a cycle after the pop) never lets a push meet a
       full queue.
   * - ``line_slice`` 95 and 110, conflict buffer retry bits
     - Equivalent at the slice's ports: the retry bits of empty slots only move into empty slots,
       and a slot's bit is written when the slot is filled.
   * - ``epoch_engine`` 6, flag register file's write clock inverted
     - The write moves half a cycle earlier with the same data, which matters only for a read of the
       word being written, and a pop never reads the entry being allocated.
   * - ``fence_tracker`` 4, 11, 105 and 111
     - Not analysed.

The first four would be caught by a bench that drives a slice at its own ports, which the project
does not have.

After the flag change
---------------------

``make function-fence_tracker`` on the RTL and bench of the flag change (review L-07), with the bench's
run list at 12 runs, caught 29 of 30 mutants (96.7%, at least 85%) and 19 of 20 control mutants (95%,
at least 70%). The two survivors are ``fence_tracker`` 4 (the flag queue's pop inverted in the logic
of ``list_epoch``) and 90 (``u_slice3.u_queue.g_slot[4].shift`` stuck at 1, in the logic of
``slot_hit``). Survivor 90 needs a fifth snoop queued in slice 3, and the latency run queued more than
one snoop in slice 0 only, so it now fills each slice's queue in turn, one slice a round. Whether that
catches it shows at the next mutants run. Survivor 4 has not been analysed.

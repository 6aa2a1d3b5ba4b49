Testbench cases of P-5 and P-8
==============================

The cases of review rows P-5 and P-8 run from the repository. P-5 can fail only when the bits of a
word that crosses together resolve in different cycles. The bench-only model
``tb/models/sync_2ff_late.sv`` (module ``sync_2ff``) gives that. Its first stage takes a changing
input one edge late at random and never two, from a stream of its own for each instance
(``+sync_seed``, and ``+sync_late_percent``, 50 by default). P-8 needs a credit pattern that no run
of the top-level testbench makes, which the steering's own testbench (``ftr_steer_tb``) drives.

Every run below is at commit ``95cc497``. The runs before the fixes used scratch checkouts outside
the repository, with the testbenches, the model and the Makefile of ``95cc497`` copied in.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Check
   * - ``mask_rewrite`` (register file's testbench)
     - With ``ERR_STAT`` 0x1b set, ``ERR_MASK`` is written 32 times between 0x09 and 0x12, each of
       which leaves one link and one descriptor error unmasked. ``err_link`` and ``err_descriptor``
       are counted low in every core cycle, and each rewrite fails if either was low.
   * - ``mask_rewrite_keeps_errors`` (``+test=errors``)
     - The top-level case, 24 rewrites between 5'b01001 and 5'b10010 with the outputs watched in
       every core cycle. It is unchanged.
   * - ``aged_flag_on_returning_credit`` (steering's testbench)
     - Slice 1 is out of credits and a flag for it is buffered. Its credits come back one at a time,
       6 cycles apart, and a plain write to another line of slice 1 reaches ``is_*`` in each cycle in
       which a credit shows. Plain writes to the other slices fill ``is_*`` in between. The flag must
       enter within ``FLAG_AGE_LIMIT`` + 8 = 40 cycles of being buffered.

The steering's testbench also checks in every cycle that at most one write enters the slices, that
no slice takes a write without a credit, and that a released flag enters only a slice free of flags,
while no slice holds its domain, in its domain's release order, and neither in the cycle after
``is_*`` waited nor while a flag is on ``is_*``. Its other cases are domain order across slices with
both flags aged, an aged flag against a write to another line and to its own line, a flag on
``is_*`` against a released flag, and 20,000 cycles of random traffic.

At the current RTL
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Command
     - Result at ``95cc497``
     - Wall time (2 threads)
   * - ``make unit-regs-sync``
     - PASS at sync seeds 1 to 16, 1,140 to 1,226 late edges a run, error outputs low in 0 cycles
     - 17 s
   * - ``make bench-sync``
     - PASS in all 9 runs: ``+test=errors`` at sync seeds 1 to 8 (140 to 184 late edges, error
       outputs low in 0 cycles) and ``+test=resets_handshakes +seed=3`` at sync seed 1 (1,954)
     - 57 s
   * - ``make unit-steer``
     - PASS, 196,117 checks. The aged flag entered 34 cycles after being buffered, after 4 credits
       had gone to plain writes before it aged. The longest wait of a released flag in the random
       traffic was 41 cycles.
     - 8 s
   * - ``make unit-regs``
     - PASS, 4,807 checks
     - 17 s

The register file's testbench with the model also passed at sync seeds 1 to 200, and the steering's
testbench at ``+seed=1`` to ``+seed=40``.

Before the fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - RTL
     - Command
     - Result
   * - ``29e37f7``, the parent of ``3ff269d``
     - ``make unit-regs-sync``
     - FAIL at all 16 sync seeds. From 7 to 18 of the 32 rewrites fail at each seed, and no other
       check fails (seed 1: ``ERR_MASK rewrite 0 to 0x12 with ERR_STAT 0x1b: err_link low in 0
       cycles, err_descriptor in 1``, 15 of 4,807 checks). With ``+sync_late_percent=0`` the same
       build passes at sync seeds 1 to 4.
   * - ``29e37f7``
     - ``make bench-sync``
     - FAIL, but not at P-5: that RTL predates the P-1 fix, and every ``+test=errors`` run stops at
       the failure limit in ``snoop_before_grant`` (cycle 6871, a snoop response for id 255 that is
       not in flight), before the mask case.
   * - ``596d957``, the main line before the merge of ``3ff269d``, with the same register file and
       the P-1 to P-3 fixes
     - ``make bench-sync``
     - FAIL. Every ``+test=errors`` run fails in ``mask_rewrite_keeps_errors`` alone, in 7 to 13 of
       24 rewrites (sync seed 1: ``cycle 7840: ERR_MASK 01001 to 10010 with ERR_STAT 11011:
       err_link low for 1 cycles, err_descriptor for 1``, 13 failures). With
       ``+sync_late_percent=0`` it passes. ``+test=resets_handshakes`` fails the P-4 case
       ``access_at_core_reset_fall`` 16 times, with or without the model.
   * - ``62041f0``, the parent of ``72ca658``
     - ``make unit-steer``
     - FAIL, one check: ``aged flag of slice 1 enters within 40 cycles of being buffered (buffered
       at cycle 11, not entered after 16 credits)``. All 16 credits went to plain writes, 12 of them
       after the flag aged. The same at ``+seed=2`` to ``+seed=10``.
   * - ``72ca658``
     - the steering's testbench
     - PASS, the aged flag entered 34 cycles after being buffered.

The RTL of ``29e37f7`` has no ``sampled_reset_sync.sv``, which the register file's testbench
instantiates for its own ``hclk`` view of the core reset, and its register file has no
``core_hclk_rst_n`` port. The file of ``95cc497`` was copied into that checkout, and the port's
connection was removed from the testbench copy there.

The steering's checks of order and entry were also run against scratch copies of ``ftr_steer``
with one rule removed. Each failed: without the older-flag count (145 failed checks, release order),
without the domain check of the flag bits (150, a domain in two slices), without the skid rule
(2, a flag entering after ``is_*`` waited), without the rule for a flag on ``is_*`` (3), and without
the line compare of an aged flag (9). A copy that drops the hold of an aged flag on the plain writes
of its slice passes. The hold never decides: when the slice has a credit the aged flag takes the slot
and every plain write waits, and when it has none the plain write has no credit either.

Limits
------

The model delays a change by one edge at most and only in the first stage, and never gives a value
other than the old or the new. The P-8 case keeps plain writes to slice 1 off ``is_*`` until a credit
shows. A plain write to the flag's slice that waits on ``is_*`` when the credit returns still takes it
(review row P-9, open).

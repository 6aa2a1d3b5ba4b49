Unit testbenches of the engine and the register file
====================================================

The epoch engine's own testbench (``epoch_engine_tb``) drives ``epoch_engine`` at its ports, and the
register file's (``fence_tracker_regs_tb``) drives ``ftr_register_file`` with a model of the engine's
query path. Neither had been run since each partition began to register ``rst_n`` at its port and
each unit of the top began to take the core reset from a register of its own. The engine's testbench
now runs as an extra bench of the engine's sign-off, and the register file's runs as ``make
unit-regs``, which ``ci-function`` now includes.

Engine testbench
----------------

Against the current RTL the testbench passed unchanged, in both of its runs:

.. code-block:: text

   +test=directed   writes 2201, flags released 277, flags bypassed 23, fences 1078, cycles 9735   BENCH PASS
   +test=random     writes 5206, flags released 617, flags bypassed 454, fences 1562, cycles 16623  BENCH PASS

The engine keeps ``desc_ready`` low for the 128-cycle zeroing after a reset, so no descriptor met the
cycle in which the engine is still in reset behind its port register, and no retire or release
report was pending across a reset. Three changes bring the testbench in line with Specification,
Resets and Interface, Conventions:

* The drivers of ``rt_valid`` and ``fr_done`` started at the first edge after ``rst_n`` rose, where
  the engine drops them. They now start at the second edge, as the monitors already did.
* The outputs were judged once, at the end of an 8-cycle reset. They are now judged in every cycle.
  ``desc_ready`` and ``fc_valid`` must be low from the first edge of a reset, because their port
  registers take ``rst_n`` directly, and ``query_state`` from the second. From the second edge until
  the first descriptor taken after the reset, ``is_valid``, ``fr_valid``, ``fc_valid`` and both error
  pulses must stay low.
* A valid output that falls without its transfer now fails (Interface, Conventions).

On scratch copies of the RTL these checks fail as intended. With ``fc_valid`` reset through the
registered reset, the report is ``desc_ready 0, fc_valid 1 after 1 edges of a reset``. With the west
input registers reset the same way, it is ``desc_ready 1, fc_valid 0 after 1 edges of a reset``, and
with ``is_valid`` left without a reset, ``is_valid 1, fr_valid 0, fc_valid 0, errors 00 after a reset,
before any descriptor``. The mended testbench also passes on the RTL from before the reset register.
No RTL fault was found.

The directed tests are split into three runs and a reset test is added. Every run also passes from an
all-ones start and from random starts (``+verilator+rand+reset+1`` and ``+2``).

.. list-table::
   :header-rows: 1

   * - Run
     - Tests
     - Cycles
     - Seconds
   * - ``+test=paths``
     - write and completion latency, a retire meeting the next write of its slot in each stage of the
       count pipelines, reserved descriptors
     - 2,486
     - 0.03
   * - ``+test=flags``
     - flag streams and release rotation, the plain path for free flags, a full flag queue
     - 2,222
     - 0.02
   * - ``+test=fences``
     - completions held by ``fc_ready``, a reset with every slot outstanding, a full flag queue
     - 6,584
     - 0.12
   * - ``+test=resets``
     - Resets of 8, 3 and 2 cycles, each with a completion, a release and a write held at the ports
       and ``desc_ready`` high, then one during the zeroing. The test fails if any of these outputs
       was low before the reset. After each, every domain must read idle at epoch 0 through
       ``query_state``, ``desc_ready`` must stay low for at least 128 cycles, and writes, fences and
       flags queued behind closed epochs must drain.
     - 7,495
     - 0.08
   * - ``+test=random +seed=1``, ``+seed=2``
     - the earlier random test
     - 16,623 and 16,480
     - 0.18 each

Result
------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 347 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  mutants      2 of 2 items passed, 572 s
   96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   note: survivor 6 (all): rtl/regfile_64x64.sv:12: u_completion.g_group[0].u_arbiter.core_clk inverted at pin wclk of u_flag_queue.u_flags.u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants, all
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 20 of 20
     - 20 of 20
   * - lines, branches
     - 100%, 100%
     - 100%, 100%

The figures did not move, because the top-level testbench already caught every mutant but 6 and
nothing at the engine's ports reaches 6. The six runs take 0.76 s together on the mutated netlist.
Alone, from the all-ones start that the mutant runs use, the engine's testbench catches 43 of the 50
mutants (25 of 30 and 18 of 20). It misses 6, 8, 12, 18, 23, 92 and 95. Apart from 6, these were not
analysed, and the top-level testbench catches all of them.

Survivor
--------

Mutant 6 inverts the write clock of the flag store, so that a write takes place at the falling edge
in the middle of its cycle and not at the rising edge that ends it. The write enable, address and data
come from flip-flops of the flag queue's push stage (``stage_valid``, ``alloc_entry``, the staged
flag) and the mask is constant, so the same word reaches the same entry half a cycle early. The store
is read only at rising edges, on a pop. The mutant therefore differs only when a pop reads, at the
edge that ends the write's cycle, the entry being written. The model then returns the old word and
the mutant the new one.

That read never happens. The entry being written is free, since ``alloc_entry`` is chosen from the
free map less the entry already staged. A pop reads the head of a domain's list, and an entry joins
its list at the edge at which it is written. It can be popped no earlier than three edges later,
because the group pick and the grant each take a register. An entry freed by a pop can be allocated
at the next edge at the earliest and written at the one after. Nothing at the engine's ports can make
a pop and a write meet on one entry, so no test is written for 6.

The all-ones start of the mutant runs comes closest, before the engine's reset acts at the second
edge. The push stage then holds an all-ones flag for entry 63 in the first cycle, and the second
cycle pops entry 63. The mutant can miss that first write, since its write clock has no rising edge
before the first falling edge of ``core_clk``. The word that the write would leave and the all-ones
word already in the entry agree in the 57 bits that reach ``fr_*``, so the ports see the same values.

A scratch copy of the RTL with the write clock inverted passes all six runs from zeros, all ones and
random starts. A monitor in another scratch copy of the flag queue counted pops, writes and writes to
the entry being popped over the five test runs and the three starts. It saw up to 618 pops and no
write to the entry being popped. Neither copy is part of the repository.

Register file testbench
-----------------------

This testbench also passed unchanged (4,054 checks, 0.03 s), but it drove the register file's core
reset straight from the reset synchronizer, while the top gives the register file a register of its
own (Specification, Resets). Its ``hclk`` resets were one cycle long, against the 4-cycle minimum in
Specification, Minimum lengths, and its model of the engine's query path kept its value through a
core reset. The testbench now registers the synchronized core reset for the register file and for
the query model, counts events and waits for the end of a core reset on the registered copy, holds
``hclk`` resets for 4 and 16 cycles, and clears the query model in reset. After a core reset alone it
reads every counter copy, every occupancy copy and ``QSTATE`` as zero before it takes a new snapshot.
It passes with 4,689 checks in 0.03 s, and from all-ones and random starts. The new reads fail on a
scratch copy in which the core reset does not clear the copies (``read of 0x020 gives 0x00000008,
expected 0x00000000``).

``make unit-regs`` builds the testbench with Verilator into ``build/unit_regs`` and passes only if no
line reads ``BENCH FAIL`` and the last line before Verilator's own summary is ``BENCH PASS``. The
clock gate is the behavioural model of the scan shift simulation, because Verilator can't read the
latch primitive of the kit's model. The build takes about 30 s at two jobs. Run by hand on a copy of
the testbench with one expected value changed (the ID read as ``32'h4654_5202``), the target failed
with exit status 2:

.. code-block:: text

   BENCH FAIL at 43.38 ns: read of 0x000 gives 0x46545201, expected 0x46545202
   BENCH FAIL: 1 of 4689 checks failed
   unit-regs: FAIL
   make: *** [Makefile:410: unit-regs] Error 1

A copy that prints one more line after ``BENCH PASS`` failed the same way. The unchanged testbench
passes with ``unit-regs: PASS``.

Not checked
-----------

* A reset of one cycle at the engine's port, below the 8-cycle minimum, is left out of the testbench.
  On a scratch copy of the test, ``desc_ready`` rose for one cycle just after it (``desc_ready rose 1
  cycles after reset``), because the port register leaves reset before the zeroing restarts.
* The engine's testbench was not run on the netlists (gate simulation was not part of this run), and a
  release counts the top-level testbench alone, so the release figures stay as they were.
* ``make ci-function`` was not run as a whole, only ``make unit-regs``.

Commands
--------

.. code-block:: text

   nice -n 19 signoff run signoff/epoch_engine.toml --only lock,design,bench,coverage,mutants -j 2 --out /var/cache/sainfoin-unit2/epoch_engine
   nice -n 19 make unit-regs
   nice -n 19 make unit-regs UNIT_REGS_BENCH=/var/cache/sainfoin-unit2/regs_bad_tb.sv

Protocol models
===============

The ordering protocol of the fence tracker is checked with two Murphi models
before its RTL is signed off. ``model/ftr_messages.m`` describes the protocol
as messages between the transmit engine, the epoch engine, the top steering,
two line slices and the host on the coherent link. ``model/ftr_pipeline.m``
describes one line slice and the epoch engine cycle by cycle, with the tables
that their pipelines read in one cycle and write in a later one, the flag path
from intake to the issued-write merge, and the top steering between them. Both
are checked with ``rumur`` (Debian package ``rumur``). ``make model`` runs
``model/run_models.sh``, which generates the verifier of each run, compiles it
with ``cc -O2 -mcx16``, runs it with two threads and a limit of 300 s, and
exits nonzero when a run fails, errors or reaches the limit. The runs are not
part of CI.

Message model
-------------

Each rule of the message model is one step of one agent, and the checker tries
every order of steps. A message that arrives in a state that does not expect it
is an error: a GO for a tag that is not issued, a retire for an epoch with
nothing outstanding, an issued write for a tag that the host still holds, a
write into a full slice input, a snoop into a full queue.

The model contains:

* the transmit engine, which offers plain writes, flags and fences for any
  slice, line and domain, and takes fence completions whenever one is offered;
* the epoch engine, with its open and head epochs, the count of unreported
  completions, the outstanding count of every epoch, the ``is_*`` register and
  the skid entry behind it, the flag queue kept in intake order with release
  of the first flag of any domain whose epoch is the head and whose slice has
  fewer than ``RELEASE_DEPTH`` released flags, the intake bypass of free flags
  onto ``is_*``, and the fence limit of three closed and unreported epochs;
* the top steering, with a write credit for each slice, the released flags of
  every slice in release order with an age each, the flag age priority and its
  yield to a write to its own line on ``is_*`` (L-01), the flag-held bit and
  domain of each slice, the entry rules for released flags, and the record
  that ``is_*`` waited;
* each slice, with its input buffer, set-conflict buffer, the ways of one set,
  allocation of the first free way, the issue register, the GO queue (which is
  the GO credit), the snoop queue, the queued-answer register and the
  immediate-answer buffer, and the response merge that takes immediate answers
  first;
* the issued-write merge, which takes one write at a time from the slices'
  issue registers and clears the flag-held bit of a slice when it takes that
  slice's flag;
* the host, which takes an issued write when it holds an issued-write credit,
  returns credits and GOs in any order, and sends snoops while fewer than the
  snoop limit are in the block.

The full size is the smallest at which requests collide: two slices, one line
in each, two domains, two ways of one set (so that a third write to the set
meets a full set), four epoch slots, two flag queue entries, two released
flags a slice, a two-entry ``is_*``, one write credit a slice, one entry of
set-conflict buffer, slice input and GO queue, one issued-write credit and a
snoop limit of two. Lines are identified by slice and line, so two slices
never share a line. ``WRITE_LIMIT`` bounds the writes that are taken and not
yet retired, and at the full size it bounds nothing.

Epochs are numbered from the oldest epoch of their domain whose completion has
not left, and every epoch of the domain is renumbered when that completion
leaves. This removes the rotation of the 2-bit epoch numbers from the state. A
slot reused before its completion has left then shows up as an epoch number
past three, which the checker reports as a range error.

Flag steering
~~~~~~~~~~~~~

The steering follows the specification (Top logic, Steering). Any released
flag can enter its slice when no older released flag of its domain is
buffered, its slice holds no flag, no slice holds a flag of its domain, no
flag is in the ``is_*`` register, and ``is_*`` has not waited. It enters only
in a step in which the write on ``is_*`` can't be steered by itself, unless it
is aged. An aged flag meets the same conditions before it takes priority over
the plain write, and yields to a write to its own line in ``is_*``.

The design enters only the flag that it picked, and only an aged pick holds
the plain write. The model lets any aged flag hold it, and lets a flag stay
unaged for any number of steps, so its steps include those of every pick of
the design. A flag that is not aged can't enter while an aged flag holds the
plain write, as in the design, where that aged flag is the pick.

The top sees the ``is_*`` register and never the skid entry. The design's
register ``stalled`` holds ``is_valid && (!is_ready || is_flag)`` of the
previous cycle. The model keeps its first part as a bit, ``is_waited``, which
is set by a step in which ``is_*`` holds a write that cannot be steered, and
by every step that loads the skid entry, and is cleared when ``is_*`` moves.
The engine loads the skid only in a cycle in which ``is_*`` waits, and
``is_*`` then waits in every cycle until it moves, so ``stalled`` is set in
the design whenever the skid holds a write. The bit is therefore set in every model state that
corresponds to a design state with a full skid. A model step that loads the
skid while ``is_*`` could have been steered has no design counterpart, and the
bit only keeps released flags out of it. The second part covers the cycle
in which the flag bits of the slices do not yet show a flag from ``is_*``,
which the message model sets in the step of the entry, so it needs no bit.

Each flag rule has a constant that switches it off, which the variant runs
use.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Constant
     - Rule
   * - ``AGED_FLAG_YIELDS``
     - An aged flag yields to a write to its own line in ``is_*`` (L-01).
   * - ``RELEASE_DOMAIN_ORDER``
     - A released flag waits while an older released flag of its domain is
       buffered.
   * - ``ONE_FLAG_PER_SLICE``
     - A released flag, or a flag in ``is_*``, waits while its slice holds a
       flag.
   * - ``ONE_SLICE_PER_DOMAIN``
     - A released flag waits while any slice holds a flag of its domain.
   * - ``RELEASE_WAITS_FOR_IS_FLAG``
     - A released flag waits while a flag is in the ``is_*`` register.
   * - ``RELEASE_WAITS_AFTER_IS_WAIT``
     - A released flag waits while ``is_waited`` is set.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Rule
   * - Ownership
     - Every tag is free, allocated and waiting in the issue register, or
       issued and held by exactly one of the host and the GO queue. A way is
       allocated only when no GO for its tag is outstanding.
   * - Credits
     - The write credits of a slice and its input buffer add up to the credit
       count.
   * - Fence completion
     - A completion is reported for the oldest epoch of its domain, and only
       when every write of that epoch has had its GO sent by the host.
       Completions of older epochs have left before it.
   * - Flag release
     - A flag is released, and leaves east, only when every write of the older
       epochs of its domain has had its GO sent.
   * - Flag order
     - Flags of one domain leave east in intake order.
   * - Line order
     - A write leaves east only when every older plain write to its line has
       left, and a slice issues the writes of one line in the order in which
       they entered it. A write may leave ahead of an older flag to its line
       that has not yet entered the slice.
   * - Flags in the slices
     - A slice holds at most one flag, no two slices hold flags of one domain,
       and the flag-held bit of a slice is set exactly when the slice holds a
       flag. Each is checked only while its rule is on.
   * - Snoop order
     - Answers for one line leave in snoop arrival order.
   * - Snoop hit
     - An answer has ``sr_hit`` high exactly when its snoop found a pending
       write to its line.
   * - Deadlock
     - Unless the tracker is empty, some step other than a new descriptor or
       snoop can be taken, with the host returning credits and GOs and taking
       completions and responses.
   * - Drain
     - From every reachable state the empty tracker can be reached (a rumur
       ``liveness`` property).

The checker must also reach the following states, each of which is declared as
a cover and fails the run when it is missing: a held flag passed by a younger
write to its line, a flag of one domain released past a waiting flag of
another, a flag that can be released while the first flag of another domain
waits because its slice has ``RELEASE_DEPTH`` released flags, a released flag
that can enter ahead of an older released flag of another domain that can't, a
free flag taken onto ``is_*``, a flag that left east past a flag that entered
another slice before it, a snoop queued behind an earlier snoop to its line
with its own wait mask empty, and three closed and unreported epochs in one
domain. A cover is not required in a run whose settings exclude it.

Pipeline model
--------------

The pipeline model has a single rule, one clock cycle, whose parameters are
that cycle's inputs: a descriptor (none, a plain write, a flag or a fence)
with its slice, line and domain, a GO for any tag that the host holds, a
snoop, ``fc_ready``, which buffered flag reaches the age limit, if any, and
whether slice 1 moves. Every register takes its next value from the current
ones, and the tables follow the macro behavior: a single-port macro does one
read or one write a cycle, and a 1R1W macro read in the cycle of a write to the
same word returns the old word.

Slice 0 is the slice under test. It contains the slice input, the pending
vector, the two way macros of one set, the write buffer, the issue register,
the GO queue, the GO read with the write-buffer bypass (DR-01), the GO
completion stage that clears the pending bit, wakes snoops and retires, and the
snoop pipeline: input register, set read (skipped when no way of the set is
pending), compare, snoop queue, queued-answer register, immediate-answer buffer
and east output register. The bank port gives the snoop lookup first choice.
The entry write and the GO read share it when they need different macros and
alternate when they need the same one. Snoops arrive at most every second
cycle, and ``sr_ready`` and ``iw_ready`` are held high. The entry word carries
the flag bit, and a flag passes the slice like a plain write. The set-conflict
buffer is left out. With one set, every write would follow the one ahead of it
into that buffer, which then acts as a deeper slice input.

Slice 1 stands in for the other slices. It has one entry, which is its write
credit. The environment issues its write east in any later cycle and returns
the GO and the retire in any cycle after that in which slice 0 sends no retire.
A flag can thus wait in slice 1 for as long as a flag waiting for a way or a GO
would.

The epoch engine part contains the west input register and the epoch stage.
A fence closes the open epoch of its domain while the domain has a free slot.
A plain write, or a flag that is free, is taken while the skid entry behind
``is_*`` is empty and is loaded into ``is_*`` or, when ``is_*`` waits, into the
skid. Any other flag is taken into the push stage of the flag queue while the
queue and its push stage have room. A flag is free exactly when all of the
following hold, as ``in_bypass`` in the engine:

* ``head`` equals ``tail`` in its domain,
* no flag of its domain is in the queue or the push stage,
* the release count is zero,
* no slice holds a flag (``flag_inside``), and
* no flag is on ``is_*`` or in the skid entry.

Every taken write and flag goes through the issue pipeline, which adds one to
the open epoch's count, writes copies A and B and clears the balanced bit. It
forwards the update written in the previous cycle to the same slot. The ack
pipeline reads acked and copy B in its first stage and writes acked and the
balanced bit in its second. It forwards its own previous update and takes copy
B from the issue write stage when that stage writes the same slot in the cycle
of the read. Head advance, the unreported counts and round-robin completion
reporting run from the flip-flops.

The flag queue keeps each domain's flags in intake order. The engine holds
``RELEASE_DEPTH`` release credits for each slice, one for each entry of that
slice's release buffer in the top. A domain requests a release while its first
flag's epoch equals ``head``, that flag's slice has a credit, and no grant for
the domain is pending. The pick register loads round robin over the requests
(one group of domains) when it is empty, and also when its flag's slice has no
credit, which drops the pick. The rotation moves on only with a pick that is
taken. A pick whose slice has a credit moves into the grant register and takes
the credit. The grant pops the flag in its own cycle,
and the flag goes through the read stage to ``fr_*``, which is valid for one
cycle and has no handshake. A domain whose first flag waits for a credit holds
its own later flags, and the flags of other domains go on. The release count
goes up with a pop and down with ``fr_done``, and the ``fr_done`` bit of a
slice gives that slice's credit back.

The steering of the top is modelled as built:

* the write credits of slice 0, returned two cycles after the slice input
  frees an entry;
* a release buffer for each slice, which takes every flag on ``fr_*``, with
  the age of each flag and its count of the older buffered flags of its
  domain, which goes down in the cycle after ``fr_done`` when the slice that
  the flag entered shows that domain;
* the registered pick, formed for a cycle in which the picked flag stays and
  for one in which it enters, from the buffered flags that meet the entry
  rules and the flag being buffered. An aged flag is picked without a write
  credit of its slice and holds back the plain writes to that slice until the
  credit comes;
* ``is_ready``, the aged pick's priority and its yield to a write to its own
  line on ``is_*`` (L-01), and the entry of the picked flag only in a cycle in
  which no plain write is steered;
* the flag bit and domain of each slice, set in the cycle after a flag enters
  and cleared in the cycle after the merge takes it, with ``flag_inside`` as
  their OR;
* ``stalled`` (``is_*`` waited or held a flag in the previous cycle), and
  ``fr_done``, one bit for each slice, set in the cycle after a released flag
  enters that slice.

The age counter is left out. Any buffered flag can reach the limit at any edge
after the one at which it was buffered, one flag at an edge, which covers every
age limit of one cycle or more, since flags are buffered one a cycle.

Counters are 2 bits wide and wrap. The 16-bit counters of the design hold more
than the number of writes that can be outstanding, and the model keeps the same
relation with an assumption that no epoch has more than ``OUTSTANDING_LIMIT``
writes outstanding. The engine run allows two and counts modulo three.
``REDUCE_STATE``, which every run but ``pipeline_engine`` sets, shifts every
count of a slot by its acked count at the end of each cycle, together with the
copies of those counts in the pipeline registers, and resets the word of a free
way to the power-up word when the GO read has its bypass and no snoop is sent.
The counts are compared only for equality, and a free way's word is then never
read, so the runs see the same behavior with fewer states.

Each flag rule has a constant that switches it off, for the variant runs.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Constant
     - Rule
   * - ``BYPASS_SEES_PUSH_STAGE``
     - A flag is not free while a flag of its domain is in the push stage of
       the flag queue.
   * - ``BYPASS_WAITS_FOR_RELEASED``
     - A flag is not free while the release count is not zero.
   * - ``BYPASS_WAITS_FOR_SLICES``
     - A flag is not free while a slice holds a flag.
   * - ``BYPASS_WAITS_FOR_IS_FLAG``
     - A flag is not free while a flag is on ``is_*`` or in the skid entry.
   * - ``AGED_FLAG_YIELDS``
     - An aged flag yields to a write to its own line on ``is_*`` (L-01).
   * - ``ONE_FLAG_PER_SLICE``
     - A released flag is not picked while its slice holds a flag, and a flag
       on ``is_*`` is not steered while its slice holds a flag.
   * - ``ONE_SLICE_PER_DOMAIN``
     - A released flag is not picked while a slice holds a flag of its domain.
   * - ``RELEASE_DOMAIN_ORDER``
     - A released flag is not picked while its count of older buffered flags
       of its domain is not zero.
   * - ``RELEASE_WAITS_FOR_IS_FLAG``
     - A released flag waits while a flag is on ``is_*``.
   * - ``RELEASE_WAITS_AFTER_IS_WAIT``
     - A released flag waits in the cycle after one in which ``is_*`` waited.
   * - ``RELEASE_WAITS_AFTER_IS_FLAG``
     - A released flag waits in the cycle after one in which a flag was on
       ``is_*``.
   * - ``RELEASE_CREDITS``
     - A domain requests a release, and a pick is granted, only while the
       slice of its first flag has a release credit.

``FLAG_BYPASS`` switches the intake bypass off as a whole, and
``GO_READ_BYPASS`` and ``ACK_FORWARDS_ISSUE`` switch off the two forwarding
paths of DR-01 and DR-03.

The pipeline model checks the following, in addition to ownership of ways and
tags, the GO retiring the domain and epoch of its own write, the snoop compare
selecting the word of the current owner of each pending way, snoop order and
hit as in the message model, and deadlock in the same sense as the message
model.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Rule
   * - Counts
     - Copies A and B agree, the balanced bit of every closed epoch is exact,
       and head never advances past an epoch with a write outstanding.
   * - Fence completion
     - Completions are reported in order and only for epochs whose writes
       have all had their GOs sent.
   * - Flag release
     - A flag is popped from the queue only when its epoch is ``head`` and
       every write of the older epochs of its domain has had its GO sent, and
       it leaves east only under the same condition.
   * - Flag order
     - Flags of one domain leave east in intake order.
   * - Line order
     - A flag leaves east only when every older plain write to its line has
       left. Plain writes to one line leave in intake order in the model by
       construction.
   * - Credits
     - The write credits of slice 0, its slice input and the credit on its
       way back add up to the credit count, and no write enters a full slice
       input or a full skid entry.
   * - Release count
     - The release count equals the flags in the read stage, on ``fr_*`` and
       in the release buffers, and those whose ``fr_done`` bit is pending.
   * - Release credits
     - The credits of a slice and its flags in the grant register, the read
       stage, on ``fr_*``, in its release buffer and with a pending
       ``fr_done`` bit add up to ``RELEASE_DEPTH``. A flag on ``fr_*`` always
       finds room in its slice's release buffer, which is checked also with
       ``RELEASE_CREDITS`` false.
   * - Flags in the slices
     - A slice holds at most one flag, no two slices hold flags of one domain,
       and the flag bit of a slice is set exactly when the slice holds a flag
       and names that flag's domain. Each is checked only while its rule is
       on.

Covers require a GO read whose entry is still in the write buffer,
back-to-back updates of one slot in the issue and in the ack pipeline, an ack
read in the cycle in which the issue pipeline writes copy B of its slot, three
closed epochs in one domain, a free flag on ``is_*`` and one in the skid entry,
a released flag entering its slice, a flag granted while the first flag of
another domain, at its head epoch, waits for a credit of another slice, an aged
flag picked while ``is_*`` holds a write, a flag picked while a buffered flag
in another slice can't enter, and a write in the slice input behind a flag. A
cover is not required in a run whose settings exclude it.

Runs
----

Neither model finishes in 300 s at its full size, so ``run_models.sh`` checks
each in parts, by overriding constants of the model. A run whose verifier
takes longer than 300 s is cut down until it fits, and the table says what it
leaves out. The runs named ``no_*`` switch one rule off and pass only when
the verifier fails with the expected message. The table gives the states
explored and the time of each run, including generation and compilation, on
two threads, on a machine shared with other jobs. The message rows are from
one pass of ``run_models.sh`` in parts, the message runs and their variants
beside the pipeline runs and theirs, at most two runs at a time (load average
3 to 7 on 15 cores). The pipeline rows are from a later pass of the pipeline
runs alone, three and then four at a time beside a layout run (load average
about 6 before they started). A run that fails stops at its first error, after a number of states
that depends on the order of the threads.

The ``is_*`` register, its skid entry and the credit loop made the first two
pipeline runs larger. ``pipeline_slice`` went over the limit without
``REDUCE_STATE``. ``pipeline_engine`` went over it with no bound on the writes
in the block (325 s), and took 276 s (2,736,261 states) with four, which leaves
too little margin under that load, so it runs with three. ``pipeline_credits``
took 231 s (1,567,956 states) with four writes in the block, which leaves
little margin under the same load, so it also runs with three.

.. list-table::
   :header-rows: 1
   :widths: 20 50 12 8 10

   * - Run
     - Settings
     - States
     - Time (s)
     - Result
   * - messages_ordering
     - one slice, one domain, one line, flags and fences, no snoops, no
       skid entry, one released flag, at most five writes in the block
     - 4,025,456
     - 120
     - pass
   * - messages_domains
     - one slice, two domains, one line, flags in both, fences in one, no
       plain writes, no snoops, no skid entry, one released flag
     - 611,620
     - 32
     - pass
   * - messages_snoops
     - one slice, one domain, two lines, plain writes and snoops, no
       flags or fences, no skid entry
     - 236,746
     - 19
     - pass
   * - messages_slices
     - two slices, two domains, one line a slice, one way, plain writes
       in one domain, flags in both, no fences, no snoops, one flag queue
       entry, one released flag a slice, at most five writes in the block
     - 3,584,538
     - 193
     - pass
   * - messages_release
     - two slices, two domains, one line a slice, one way, plain writes
       in one domain, flags in both, no fences, no snoops, two flag queue
       entries, two released flags a slice, at most four writes in the
       block
     - 1,045,654
     - 63
     - pass
   * - messages_fences
     - as ``messages_slices`` with fences in one domain and at most three
       writes in the block
     - 1,366,424
     - 71
     - pass
   * - pipeline_slice
     - slice 0 only, one domain, two lines, plain writes and snoops, no
       fences or flags, ``REDUCE_STATE``
     - 334,596
     - 74
     - pass
   * - pipeline_engine
     - slice 0 only, one domain, one line, three epoch slots with a fence
       limit of two, writes and fences, no snoops or flags, slice input,
       write buffer and GO queue of one entry, at most two writes
       outstanding an epoch and three in the block, counts modulo three
     - 1,604,286
     - 129
     - pass
   * - pipeline_flags
     - slice 0 only, one domain, one line, one way, two epoch slots,
       plain writes, flags and fences, no snoops, slice input of two
       entries, flag queue, release buffer, write buffer and GO queue of one
       entry, at most four writes in the block, counts modulo five,
       ``REDUCE_STATE``
     - 149,504
     - 19
     - pass
   * - pipeline_steering
     - slices 0 and 1, two domains, one line a slice, one way, one epoch
       slot, plain writes in one domain, flags in both, no fences or snoops,
       sizes and counts as ``pipeline_flags``
     - 1,213,331
     - 188
     - pass
   * - pipeline_credits
     - as ``pipeline_steering`` with two flag queue entries and at most
       three writes in the block
     - 104,462
     - 25
     - pass
   * - no_yield
     - ``messages_ordering`` with ``AGED_FLAG_YIELDS`` false, must fail
       on line order
     - 11,424
     - 15
     - fails as expected (line order)
   * - no_wait_rule
     - ``messages_slices`` with ``RELEASE_WAITS_AFTER_IS_WAIT`` false,
       must fail on flag or line order
     - 13,501
     - 16
     - fails as expected (flag order)
   * - no_domain_rule
     - ``messages_slices`` with ``ONE_SLICE_PER_DOMAIN`` false, must fail
       on flag order
     - 8,684
     - 15
     - fails as expected (flag order)
   * - no_is_flag_rule
     - ``messages_slices`` with ``RELEASE_WAITS_FOR_IS_FLAG`` false, must
       fail on flag order or two slices holding flags of one domain
     - 2,958
     - 15
     - fails as expected (two slices hold flags of one domain)
   * - no_one_flag_rule
     - ``messages_slices`` with ``ONE_FLAG_PER_SLICE`` false, must fail
       on flag order or two slices holding flags of one domain
     - 47,108
     - 15
     - fails as expected (two slices hold flags of one domain)
   * - no_release_order
     - ``messages_release`` with ``RELEASE_DOMAIN_ORDER`` false, must
       fail on flag order
     - 23,367
     - 15
     - fails as expected (flag order)
   * - no_push_stage
     - ``pipeline_flags`` with ``BYPASS_SEES_PUSH_STAGE`` false, must
       fail on flag order
     - 6,507
     - 12
     - fails as expected (flag order)
   * - no_released_wait
     - ``pipeline_flags`` with ``BYPASS_WAITS_FOR_RELEASED`` false, must
       fail on flag order
     - 12,098
     - 12
     - fails as expected (flag order)
   * - no_inside_wait
     - ``pipeline_steering`` with ``BYPASS_WAITS_FOR_SLICES`` false, must
       fail on flag order or two slices holding flags of one
       domain
     - 4,448
     - 11
     - fails as expected (two slices hold flags of one domain)
   * - no_is_flag_bypass
     - ``pipeline_steering`` with ``BYPASS_WAITS_FOR_IS_FLAG`` false,
       must fail on flag order or two slices holding flags of one
       domain
     - 2,073
     - 11
     - fails as expected (two slices hold flags of one domain)
   * - no_pipeline_yield
     - ``pipeline_steering`` with ``AGED_FLAG_YIELDS`` false, must fail
       on line order
     - 841,786
     - 122
     - fails as expected (line order)
   * - no_pipeline_wait
     - ``pipeline_steering`` with ``RELEASE_WAITS_AFTER_IS_WAIT`` false,
       must fail on flag or line order
     - 517,906
     - 73
     - fails as expected (flag order)
   * - no_pipeline_is_flag
     - ``pipeline_steering`` with ``RELEASE_WAITS_FOR_IS_FLAG`` false,
       must fail on flag order or two slices holding flags of one
       domain
     - 641,300
     - 89
     - fails as expected (flag order)
   * - no_pipeline_one
     - ``pipeline_steering`` with ``ONE_FLAG_PER_SLICE`` false, must fail
       on flag order or two slices holding flags of one domain
     - 377,755
     - 51
     - fails as expected (two slices hold flags of one domain)
   * - no_pipeline_domain
     - ``pipeline_steering`` with ``ONE_SLICE_PER_DOMAIN`` false, must
       fail on flag order
     - 271,998
     - 37
     - fails as expected (flag order)
   * - no_after_is_flag
     - ``pipeline_steering`` with ``RELEASE_WAITS_AFTER_IS_FLAG`` false,
       must fail on a slice holding two flags, two slices holding flags of
       one domain or flag order
     - 300,558
     - 43
     - fails as expected (two slices hold flags of one domain)
   * - no_pipeline_release
     - ``pipeline_steering`` with ``RELEASE_DOMAIN_ORDER`` false, must
       fail on flag order or two slices holding flags of one domain
     - 406,849
     - 55
     - fails as expected (two slices hold flags of one domain)
   * - no_release_credit
     - ``pipeline_flags`` with ``RELEASE_CREDITS`` false, must fail on a
       flag released into a full release buffer
     - 39,823
     - 11
     - fails as expected (release buffer full)

All message runs other than ``messages_slices``, ``messages_release`` and
``messages_fences`` have one slice and no skid entry, so they check the flag
rules only within a slice. The two-slice runs hold a released flag for each
slice, and only ``messages_release`` holds two for one slice. The split leaves
out these combinations, which no run checks: snoops together with flags or
fences, two lines together with two domains, fences in two domains at once,
two slices with snoops, with two ways, two released flags of one slice
together with fences or more than four writes in the block, or two slices with
more than five writes in the block (three with fences).

In the pipeline model no run checks snoops together with fences or flags, more
than one domain in the engine run, the fourth epoch slot and counts that wrap
at four in the engine run (the message model keeps all four slots), fences
together with two slices, two ways or two lines together with flags, a
release buffer of two entries (so every run has one release credit a slice), a
flag queue of two entries with more than three writes in the block, or more
than four writes in the block (three in the engine run). Slice 1 holds one
write, so a second flag in one slice is checked only in slice 0. The top's
release buffers have two entries and the flag queue's pick works in groups of
16 domains, which these runs do not reach, so the entry of a buffer's tail
ahead of its head is checked only in the message model, where the release list
has no order by slice. The descriptor skid entry of the west port, the
set-conflict buffer and a stalled issued-write merge are left out of the
pipeline model.
Forwarding between updates of different domains is therefore checked only as
forwarding between different epochs of one domain. The models contain at most
two slices, so the steering of writes and snoops over four slices (DR-04,
DR-05) is covered only as far as two slices show it. Error paths, resets, the
register file, the age counter, the latency bounds and the throughput are not
modelled.

Findings
--------

Released flag passes a write in the skid entry
  This is a fault of the steering as it was specified before the
  ``is_*`` wait rule, found by the message model with two slices. The top saw
  only the ``is_*`` register, and the engine's skid entry behind it can hold a
  write that is older than a released flag. Two traces show it.

  In the first, flag F1 (slice 1, domain 0) is free and taken onto ``is_*``,
  plain write P1 (slice 1) is loaded into the skid, and F1 is steered into
  slice 1, which moves P1 onto ``is_*``. P1 then waits because F1 holds slice
  1's credit. Plain write P2 (slice 0, line A) is loaded into the skid. Flag F2
  (slice 0, line A, domain 1) finds a slice holding a flag, so it takes the
  queue, and it is released at once because its epoch is the head. No plain
  write can be steered and the top sees no flag on ``is_*``, so F2 enters
  slice 0 and leaves east ahead of P2, an older plain write to its line.

  In the second, plain writes P1 and P2 to slice 1 are taken, P1 is steered
  and takes slice 1's credit, and P2 waits on ``is_*``. Flag F1 (slice 1,
  domain 0) is free and is loaded into the skid. Flag F2 (slice 0, domain 0)
  finds a flag behind ``is_*``, so it takes the queue and is released at once.
  No slice holds a flag of domain 0, so F2 enters slice 0 and leaves east
  ahead of F1, an older flag of its domain.

  The fix, now in the steering (``stalled`` in the top), is that a
  released flag also waits while ``is_*`` waited in the previous cycle, and an
  aged flag meets the same condition. The engine loads its skid only in such a
  cycle. Both traces lie within the ``messages_slices`` settings, which pass
  with the rule. The ``no_wait_rule`` run, the same settings without the rule,
  fails with the second trace. With the flag order check also removed, a
  scratch copy fails with the first (line order).

Aged flag passes an older plain write to its line
  This is a fault of the protocol as first specified, found by the message
  model with one slice. Plain write P1 to line A enters the slice and takes its
  last write credit. Plain write P2 to line A waits in ``is_*`` for a credit.
  Flag F to line A is taken in after P2 and released at once, because its
  epoch is the head. F ages in the release buffer while the slice has no
  credit. When P1 is allocated and the credit returns, the aged F goes ahead
  of P2, so F is issued east before P2. The host then writes P2's data over
  the flag, and a consumer that polls the flag can wait for ever. The age
  limit of 32 cycles is reached in practice when the slice input is held by a
  full set for a GO round trip. The fix, now in the steering, is that an aged
  flag yields to a write in ``is_*`` to its own line, which then takes the
  credit first (L-01). ``messages_ordering`` passes with the rule, and
  ``no_yield``, the same settings without it, fails on line order. The directed bench test holds the GOs of
  the set of line A so that writes to A fill its ways, the set-conflict buffer
  and the slice input, then sends a plain write to A and a flag to A in one
  domain with no fence, waits more than 32 cycles, returns one GO, and checks
  that the plain write leaves east before the flag.

Flag rules of the slices
  ``no_domain_rule`` fails with a younger flag of a domain leaving east ahead
  of an older one that waits in the other slice's input. ``no_is_flag_rule``
  fails when a released flag enters slice 0 while an older flag of its domain
  is in ``is_*``, which is then steered into slice 1, so two slices hold flags
  of one domain. ``no_one_flag_rule`` was expected to fail on flag order and
  fails earlier, on the same invariant as ``no_is_flag_rule``. A second flag
  (domain 1) enters a slice that holds a flag of domain 0, the slice's
  flag-held bit then names domain 1 only, and a younger flag of domain 0
  enters the other slice. The one-flag rule is thus what keeps the domain rule
  exact, because the top keeps one domain for each slice.

Held flags are passed by younger writes to their line
  The model reaches a state in which a flag still held in the flag queue or
  the release buffer has been passed by a younger plain write to its line.
  This is the rule that the specification states: a flag keeps its place
  against older plain writes to its line, and takes its place against younger
  writes only when it enters its slice. Software that writes a line with a
  flag and then with a plain write before the flag's epoch drains gets the
  flag's value last.

GO read without the write-buffer bypass (DR-01)
  A copy of the pipeline model with ``GO_READ_BYPASS`` false fails in the
  ``pipeline_slice`` settings with ``GO read the word of another write``: a
  write is allocated while snoops keep the bank busy, its GO returns after the
  shortest round trip and the GO read wins the alternation, reading the word
  of the previous occupant. With the bypass the run passes, and the cover
  shows that a GO read of a way whose entry is still in the write buffer does
  occur. The directed bench test sends a snoop every second cycle to one bank,
  writes to a free way of that bank, returns the GO at the shortest round
  trip, and checks the retired domain and epoch through the fence completion
  of that epoch.

Ack forwarding from the issue pipeline (DR-03)
  A copy with ``ACK_FORWARDS_ISSUE`` false, in the ``pipeline_engine``
  settings, fails after 11,061 states with ``balanced bit of a closed epoch is
  exact``. Write W1 to epoch 0 of a domain is issued and its GO returns. The
  retire of W1 reads copy B in the cycle in which the issue pipeline writes the
  count of a second write W2 to the same epoch, so the 1R1W macro returns the
  old count. A fence closes epoch 0 and the ack then finds acked equal to
  issued, so epoch 0 is marked drained with W2 outstanding and its completion
  would leave before the GO of W2. With the forward the run passes. The
  directed bench test sends a write to a domain while a GO of the same domain
  and epoch retires in the same cycle as the write's count update, then a
  fence, and checks that the fence completes only after the write's GO.

Flag path at cycle level
  The pipeline runs with the built flag path pass, so within their sizes the
  model finds no fault of the intake bypass, the release pipeline or the
  steering. Every variant fails. Two of them depend on timing that only the
  pipeline model has. In ``no_push_stage`` an empty epoch is closed, flag F1
  is taken before ``head`` catches up and goes into the push stage, and in the
  next cycle ``head`` equals ``tail``, so flag F2 of the same domain finds no
  list entry, skips the queue and leaves east ahead of F1. In
  ``no_after_is_flag`` a flag from ``is_*`` enters slice 0 in the cycle in
  which a released flag of another domain is buffered for slice 0 and picked.
  The pick sees only the flag bits of that cycle, and the bit of slice 0 is
  set at the same edge, so the released flag enters slice 0 in the next cycle
  and the slice holds two flags. In ``no_pipeline_release`` a flag enters one slice and a
  younger flag of its domain, buffered for the other, is picked at the same
  edge, before the flag bits show the domain, so two slices hold flags of one
  domain. The count of older flags is what keeps the younger flag out in that
  cycle. ``no_inside_wait`` and
  ``no_is_flag_bypass`` fail only with two slices, because one slice keeps the
  order of the writes that enter it. In ``no_release_credit`` flag F1 waits in
  the one-entry release buffer of slice 0 while plain writes take the slice's
  write credits, and flag F2 of its domain is granted at the head epoch and
  reaches ``fr_*`` with that buffer full.

Within one slice, the snoop limit counted from credit to response keeps the
snoop queue and the immediate-answer buffer from overflowing (DR-05), and a
flag of one domain is released past a waiting flag of another (DR-06), with no
deadlock in either run. An earlier version of the ``pipeline_slice`` run never
reached a state with two buffered words for one way. The current runs do not
check this.

Variants outside the run list are run by adding them through ``EXTRA_RUNS``
(``name model settings``, separated by semicolons), and ``MODEL_DIR`` and
``ONLY`` select a copy of the models and the runs to make.

Decisions
---------

These decisions were made to write the models. The specification states them.

* A snoop and a write to one line are ordered by the snoop compare. A write
  allocated before the compare cycle is seen, whether or not it has left east,
  and the snoop waits for its GO and is answered with ``sr_hit`` high. A write
  allocated in the compare cycle or later is ordered after the snoop. The host
  must therefore return the GO of an issued write, and issued-write credits,
  without waiting for any snoop response, because a snoop can wait on a write
  that it sent after the snoop.
* A GO and a snoop to one line that meet in the slice are ordered by the GO
  completion stage. A GO clear in the compare cycle counts as done, so the
  snoop is answered as a miss. A GO still in the GO queue makes the snoop wait.
* A snoop whose wait mask is empty but which follows an earlier snoop to its
  line in the snoop queue or the queued-answer register is queued, and is
  answered with ``sr_hit`` low.
* Immediate answers take the east output ahead of queued ones. This keeps
  per-line order because a snoop is answered immediately only when no earlier
  snoop to its line is queued.
* When the issue pipeline clears a balanced bit in the cycle in which the ack
  pipeline writes the same bit, the clear wins.
* The write-buffer bypass takes the youngest buffered word of the way.
* The macros start with an arbitrary word, taken as a plain write to line 0,
  domain 0 and epoch 0.
* The issued-write merge takes a flag whenever its slice's issue register
  holds it, with no regard to flags in other slices (L-07).

The message model also makes these abstractions:

* The release buffers of the slices are kept as one list in release order,
  from which any flag can enter that has no older flag of its domain ahead of
  it. A flag is released only while the list holds fewer than
  ``RELEASE_DEPTH`` flags of its slice, which stands for the engine's release
  credits, and the pick, grant, read stage and ``fr_*`` are one step. The
  design returns a credit in the cycle after the entry, where the model makes
  the room in the step of the entry. That cycle only delays releases, which
  the model can also do in any step.
* The age counter is left out. Any released flag can become aged in any
  step, which includes every step in which the 32-cycle limit can be reached.
* ``is_waited`` stands for the first part of ``stalled`` as described under
  Flag steering.
  The model clears it in the step in which ``is_*`` moves, where the design
  clears it a cycle later. That cycle keeps released flags out in the design
  and adds no order to the model.
* ``MERGE_IN_ENTRY_ORDER`` makes the merge take flags in the order in which
  they entered the slices. It is off in every run.

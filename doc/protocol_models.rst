Protocol models
===============

The ordering protocol of the fence tracker is checked with two Murphi models
before its RTL is signed off. ``model/ftr_messages.m`` describes the protocol
as messages between the transmit engine, the epoch engine, the top steering, one
line slice and the host on the coherent link. ``model/ftr_pipeline.m``
describes the line slice and the epoch engine cycle by cycle, with the tables
that their pipelines read in one cycle and write in a later one. Both are
checked with ``rumur`` (Debian package ``rumur``). ``make model`` runs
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
  line and domain, and takes fence completions whenever one is offered;
* the epoch engine, with its open and head epochs, the count of unreported
  completions, the outstanding count of every epoch, the ``is_*`` output
  register, the flag queue kept in intake order with release of the first
  flag of any domain whose epoch is the head, and the fence limit of three
  closed and unreported epochs;
* the top steering, with the slice write credits, the flag release buffer and
  the flag age priority (a released flag may age only while its slice has no
  credit, and an aged flag goes ahead of the plain write);
* the slice, with its input buffer, set-conflict buffer, two ways of one set,
  allocation of the first free way, the issue register, the GO queue (which is
  the GO credit), the snoop queue, the queued-answer register and the
  immediate-answer buffer, and the response merge that takes immediate answers
  first;
* the host, which takes an issued write when it holds an issued-write credit,
  returns credits and GOs in any order, and sends snoops while fewer than the
  snoop limit are in the block.

The size is the smallest at which requests collide: two ways and one set, so
that a third write to the set meets a full set, two lines, two domains, four
epoch slots, two flag queue entries, one entry of set-conflict buffer, release
buffer, slice input and GO queue, one issued-write credit and a snoop limit of
two. Epochs are numbered from the oldest epoch of their domain whose completion
has not left, and every epoch of the domain is renumbered when that completion
leaves. This removes the rotation of the 2-bit epoch numbers from the state.
A slot reused before its completion has left then shows up as an epoch number
past three, which the checker reports as a range error.

The model is checked for these properties:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Rule
   * - Ownership
     - Every tag is free, allocated and waiting in the issue register, or
       issued and held by exactly one of the host and the GO queue. A way is
       allocated only when no GO for its tag is outstanding.
   * - Fence completion
     - A completion is reported for the oldest epoch of its domain, and only
       when every write of that epoch has had its GO sent by the host.
       Completions of older epochs have left before it.
   * - Flag release
     - A flag is released only when every write of the older epochs of its
       domain has had its GO sent.
   * - Line order
     - A write leaves east only when every older plain write to its line has
       left, and the slice issues the writes of one line in the order in which
       they entered it. A write may leave ahead of an older flag to its line
       that has not yet entered the slice.
   * - Snoop order
     - Answers for one line leave in snoop arrival order.
   * - Snoop hit
     - An answer has ``sr_hit`` high exactly when its snoop found a pending
       write to its line.
   * - Deadlock
     - Unless the tracker is empty, some step other than a new descriptor or
       snoop can be taken, with the host returning credits and GOs and taking
       completions and responses.

The checker must also reach the following states, each of which is declared as
a cover and fails the run when it is missing: a held flag passed by a younger
write to its line, a flag of one domain released past a waiting flag of
another, a snoop queued behind an earlier snoop to its line with its own wait
mask empty, and three closed and unreported epochs in one domain.

Pipeline model
--------------

The pipeline model has a single rule, one clock cycle, whose parameters are
that cycle's inputs: a descriptor (none, a plain write or a fence), a GO for any
tag that the host holds, a snoop, and ``fc_ready``. Every register takes its
next value from the current ones, and the tables follow the macro behavior:
a single-port macro does one read or one write a cycle, and a 1R1W macro read
in the cycle of a write to the same word returns the old word.

The slice part contains the west input register, the slice input (two
entries), the pending vector, the two way macros of one set, the write buffer,
the issue register, the GO queue, the GO read with the write-buffer bypass
(DR-01), the GO completion stage that clears the pending bit, wakes snoops and
retires, and the snoop pipeline: input register, set read (skipped when no way
of the set is pending), compare, snoop queue, queued-answer register,
immediate-answer buffer and east output register. The bank port gives the
snoop lookup first choice. The entry write and the GO read share it when they
need different macros and alternate when they need the same one. Snoops arrive
at most every second cycle. ``sr_ready`` is held high.

The epoch engine part contains the epoch stage, which reads copy A of the open
epoch or closes it for a fence, and the issue write stage, which adds one,
writes copies A and B and clears the balanced bit. It forwards the update
written in the previous cycle to the same slot. The ack pipeline reads acked
and copy B in its first stage and writes acked and the balanced bit in its
second. It forwards its own previous update and takes copy B from the issue
write stage when that stage writes the same slot in the cycle of the read.
Head advance, the unreported counts and round-robin completion reporting run
from the flip-flops.

Counters are 2 bits wide and wrap. The 16-bit counters of the design hold more
than the number of writes that can be outstanding, and the model keeps the same
relation with an assumption that no epoch has more than three writes
outstanding (two in the engine run).

The pipeline model checks ownership of ways and tags, that a GO retires the
domain and epoch of its own write, that the snoop compare selects the word of
the current owner of each pending way, snoop order and hit as in the message
model, that copies A and B agree, that the balanced bit of every closed epoch
is exact, that head never advances past an epoch with a write outstanding, that
completions are reported in order and only for drained epochs, and deadlock in
the same sense as the message model. Covers require a GO read whose entry is
still in the write buffer, back-to-back updates of one slot in the issue and in
the ack pipeline, an ack read in the cycle in which the issue pipeline writes
copy B of its slot, and three closed epochs in one domain.

Runs
----

Neither model finishes in 300 s at its full size, so ``run_models.sh`` checks
each in parts, by overriding constants of the model. The table gives the
parts, the states explored and the time on two threads. A run that fails
stops at its first error, after a number of states that depends on the order
of the threads.

.. list-table::
   :header-rows: 1
   :widths: 22 46 12 8 12

   * - Run
     - Settings
     - States
     - Time (s)
     - Result
   * - messages_ordering
     - one domain, one line, flags and fences, no snoops
     - 14,821,512
     - 156
     - pass
   * - messages_domains
     - two domains, one line, flags in both, fences in one, no plain writes,
       no snoops
     - 1,350,300
     - 20
     - pass
   * - messages_snoops
     - one domain, two lines, plain writes and snoops, no flags or fences
     - 142,048
     - 6
     - pass
   * - pipeline_slice
     - one domain, two lines, plain writes and snoops, no fences
     - 1,288,848
     - 92
     - pass
   * - pipeline_engine
     - one domain, one line, three epoch slots with a fence limit of two,
       writes and fences, no snoops, write buffer and GO queue of one entry,
       at most two writes outstanding an epoch
     - 6,401,664
     - 226
     - pass

The split leaves out these combinations, which no run checks: snoops together
with flags or fences, two lines together with two domains, fences in two
domains at once, and, in the pipeline model, snoop traffic together with the
epoch engine's fences, more than one domain in the engine, and the fourth
epoch slot in the engine's cycle-level run (the message model keeps all four).
Forwarding
between updates of different domains is therefore checked only as forwarding
between different epochs of one domain. The models contain one slice, so the
steering of writes and snoops over four slices (DR-04, DR-05) is not covered,
nor are the error paths, resets, the register file, the latency bounds and the
throughput.

Findings
--------

Aged flag passes an older plain write to its line
  This is a fault of the protocol as specified, found by ``messages_ordering``.
  Plain write P1 to line A enters the slice and takes its last write credit.
  Plain write P2 to line A waits in ``is_*`` for a credit. Flag F to line A is
  taken in after P2 and released at once, because its epoch is the head. F
  ages in the release buffer while the slice has no credit. When P1 is
  allocated and the credit returns, the aged F goes ahead of P2, so F is issued
  east before P2. The host then writes P2's data over the flag, and a consumer
  that polls the flag can wait for ever. The age limit of 32 cycles is reached
  in practice when the slice input is held by a full set for a GO round trip.
  The fix, now in the steering, is that an aged flag yields to a plain write
  in ``is_*`` to its own line, which then takes the credit first. The model
  has this rule on by default (``AGED_FLAG_YIELDS``), and the
  ``messages_ordering`` run then passes (14,821,512 states, 145 s). With
  ``AGED_FLAG_YIELDS=false`` the same run fails as described. The directed bench test holds the GOs of the set of line A
  so that writes to A fill its ways, the set-conflict buffer and the slice
  input, then sends a plain write to A and a flag to A in one domain with no
  fence, waits more than 32 cycles, returns one GO, and checks that the plain
  write leaves east before the flag.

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
  ``pipeline_slice`` settings with ``GO read the word of another write``
  (see Script check): a write is allocated while snoops keep the
  bank busy, its GO returns after the shortest round trip and the GO read
  wins the alternation, reading the word of the previous occupant. With the
  bypass the run passes, and the cover shows that a GO read of a way whose
  entry is still in the write buffer does occur. The directed bench test sends
  a snoop every second cycle to one bank, writes to a free way of that bank,
  returns the GO at the shortest round trip, and checks the retired domain
  and epoch through the fence completion of that epoch.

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

Within one slice, the snoop limit counted from credit to response keeps the
snoop queue and the immediate-answer buffer from overflowing (DR-05), and a
flag of one domain is released past a waiting flag of another (DR-06), with no
deadlock in either run. An earlier version of the ``pipeline_slice`` run never
reached a state with two buffered words for one way. The current runs do not
check this.

Script check
------------

``run_models.sh`` was run on a copy of the models in ``build/model/broken``
with ``GO_READ_BYPASS`` set false in the pipeline model, limited to
``pipeline_slice`` (``MODEL_DIR`` and ``ONLY`` select the copy and the run). It
reported the failure and exited with status 1::

  run                                states  seconds  result
  pipeline_slice                     898167       58  FAIL: Assertion failed: ... GO read the word of another write

The trace writes two entries, keeps the bank busy with snoops every second
cycle, returns the GO of the second write at the shortest round trip, and
reads the previous word of its way.

Variants are run by adding them through ``EXTRA_RUNS``, for example
``EXTRA_RUNS="messages_ordering_no_yield ftr_messages DOMAINS=1 LINES=1
SNOOP_TRAFFIC=false FENCE_DOMAINS=1 PLAIN_DOMAINS=1 AGED_FLAG_YIELDS=false"``,
which fails with the aged flag overtaking an older plain write. The
``pipeline_engine`` run takes about 230 s of its 300 s limit.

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
* A flag ages only while its slice has no write credit. Ageing while plain
  writes take the credit instead leads to the same states.
* The macros start with an arbitrary word, taken as line 0, domain 0 and
  epoch 0.

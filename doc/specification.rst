Specification
=============

Sainfoin-FTR is the memory-ordering fence tracker of a 400G coherent-attached RDMA NIC. It sits between
the NIC's RDMA transmit engine, on its west edge, and the coherent link layer, on its east edge. It
takes one 64-bit write descriptor a cycle from the transmit engine, gives every line write a
transaction tag, sends it east as an issued write and retires it when the host returns the tag in a
global-observation (GO) acknowledgment. Snoops from the link layer to lines with pending writes are
held until those writes are globally observed. Flag writes are held until every older epoch of their
ordering domain has drained, and fences report their completion to the transmit engine.

The block runs on ``core_clk`` at 800 MHz and carries an AHB-Lite register file on ``hclk``
(400 MHz, asynchronous to the core). It is built in the ASAP7 kit as a hierarchy of hardened
partitions under the top ``fence_tracker``.

.. list-table:: Levels
   :header-rows: 1

   * - Level (module)
     - Instances
     - Cells at synthesis (estimate)
     - Macros
   * - ``fence_tracker`` (top)
     - 1
     - 12,000 of its own
     - none of its own
   * - ``line_slice``
     - 4 (``u_slice0`` to ``u_slice3``), identical GDS
     - 20,000 each
     - 8 x ``fakeram7_128x64``
   * - ``epoch_engine``
     - 1 (``u_epoch``)
     - 19,000
     - 3 x ``fakeregfile_128x64``, 1 x ``fakeregfile_64x64``

Where this specification and the Sainfoin-FTR requirements differ, the requirements hold. This
specification carries the fixes of both design reviews (Design review). The ports, the register map
and every ordering rule seen from outside are given in Interface.

Function
--------

A descriptor names a line, one of 128 ordering domains and a type. A plain write is steered by a hash
of its line address to one of four identical line slices. The slice allocates an entry for it in a
four-way set-associative array, and the entry's location is the write's transaction tag. The write
then leaves east with its tag (``iw_*``). When the host returns the tag (``go_*``), the slice clears
the entry and sends a retire, carrying the write's domain and epoch, to the epoch engine. The block
accepts one line write and retires one GO per cycle, sustained, with addresses spread over the slices.
At 800 MHz and 64 bytes a line this is 51.2 GB/s of line writes.

The writes of a domain are grouped into epochs. A fence closes the open epoch of its domain and opens
the next one. An epoch has drained when it is closed, every write counted in it has been retired and
every older epoch of its domain has drained. Each drained epoch is reported west as a fence
completion (``fc_*``) carrying the domain and the epoch number.

A flag write is counted in the open epoch of its domain when it is taken, like a plain write, but it
is held in the epoch engine's flag queue until every older epoch of its domain has drained. It is then
released to its slice and handled from there as a plain write with ``iw_flag`` set.

A snoop (``snp_*``) is steered to its slice by the same hash. If the line has no pending write, the
snoop is answered at once with ``sr_hit`` low. Otherwise it waits in the slice's snoop queue until
every write to the line that was pending when the snoop looked has been retired, and is then answered
with ``sr_hit`` high.

Descriptor and tag
------------------

.. list-table:: Write descriptor (``desc_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 45:0
     - Line address (byte address bits 51:6)
   * - 52:46
     - Ordering domain, 0 to 127
   * - 54:53
     - Type: 0 plain, 1 flag, 2 fence, 3 reserved
   * - 63:55
     - Reserved, must be zero

The line address of a fence is ignored and not checked. A descriptor with the reserved type or with a
nonzero reserved field is taken and dropped, and sets an error (Interface, Errors).

The transaction tag is 12 bits, ``{slice[1:0], set[7:0], way[1:0]}``, the location of the entry. A
slice sees and produces only the low 10 bits. The top adds the slice number to tags on their way east
and removes it from GO tags on their way in. A slice does not know its number.

Address hash
------------

Slice and set come from a fold of the line address ``a``::

   fold[9:0] = a[9:0] ^ a[19:10] ^ a[29:20] ^ a[39:30] ^ {4'b0, a[45:40]}
   slice     = fold[1:0]
   set[7:0]  = {fold[2], fold[9:3]}

Set bit 7 selects one of the slice's two banks of four macros (one macro a way), and set bits 6:0
address the word in the macro. The stored tag is ``a[45:10]``. The fold can be undone::

   fold[9:0] = {set[6:0], set[7], slice}
   a[9:0]    = fold ^ a[19:10] ^ a[29:20] ^ a[39:30] ^ {4'b0, a[45:40]}

Two lines with the same slice, set and stored tag are therefore the same line, and a tag compare
within a set is an address compare.

The split puts slice and bank on the lowest fold bits. Consecutive lines differ in ``a[0]`` and up,
so a sequential stream rotates over all four slices and both banks of each slice, and a given macro
sees one write in every eight consecutive lines. An earlier split took the slice from ``fold[9:8]``
and the bank from ``fold[7]``. A sequential stream then stayed in one slice and one bank, and since
the first free way of an empty set is way 0, every entry write and every GO read went to one
single-port macro, which halved the write rate (Design review, R2-4).

Epoch engine
------------

The epoch engine owns the west port registers and the per-domain ordering state. It passes plain
writes to the top in intake order (``is_*``), releases flags (``fr_*``), counts retires (``rt_*``)
and reports fence completions west.

Per-domain state
~~~~~~~~~~~~~~~~

Each domain keeps the following in flip-flops.

.. list-table::
   :header-rows: 1

   * - State
     - Width
     - Reset
     - Meaning
   * - ``tail``
     - 2
     - 0
     - Open epoch
   * - ``head``
     - 2
     - 0
     - Oldest epoch that has not drained
   * - ``balanced``
     - 4
     - all ones
     - One bit a slot, set while the slot's acked count equals its issued count
   * - ``unreported``
     - 2
     - 0
     - Drained epochs whose completion has not yet left west

Epoch numbers are 2 bits, which gives a domain four epoch slots. The counts are kept in the three
128x64 1R1W macros, one word a domain holding four 16-bit counts, one a slot. Issued counts are held
in two copies, A and B, written together, so that the issue and ack pipelines each have a read port
of their own. Acked counts are the third macro. Counts wrap, and a slot is balanced when its acked
count equals its issued count. Wrapping is safe because fewer than 65,536 writes can be outstanding
in the block. At most 4,096 are pending in the slices, 64 are held as flags and a few
tens sit in buffers.

After the core reset the engine writes zero into all 128 words of the three count macros, one word a
cycle, and ``desc_ready`` stays low until the last word is written.

Issue pipeline
~~~~~~~~~~~~~~

Descriptors are taken in order. The west input register has a skid entry, which lets ``desc_ready``
come from a register.

.. list-table:: Issue pipeline
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle before it
   * - 0
     - West input register
     - Descriptor from the pins
   * - 1
     - Epoch stage (``is_*`` for a plain write), read address of copy A
     - Type and reserved-bit check, ``tail`` of the domain, slice from the fold. A fence advances
       ``tail``. A flag is written into the flag queue.
   * - 2
     - Copies A and B written, ``balanced`` bit of the slot cleared
     - Count of the slot in copy A plus one

A plain or flag write adds one to the issued count of its domain's open epoch. The macro returns the
old word when an address is read in the cycle in which it is written. A back-to-back update to the
same domain therefore takes the count forwarded from the update ahead of it. An update two cycles apart reads
the macro.

A fence waits while the domain's closed undrained epochs and its unreported
completions together number three (``tail - head + unreported == 3``). A slot is therefore reused
only after the completion of the epoch that last used it has left west. A waiting fence, or a flag
that must take the flag queue while it is full, stays in the west input register, and one descriptor
behind it is taken into the skid entry.

Ack pipeline
~~~~~~~~~~~~

The ack pipeline takes one retire a cycle from the top's retire register, which matches the GO rate,
and never refuses one.

.. list-table:: Ack pipeline
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle before it
   * - 0
     - Retire register (top)
     - Round robin over the four slices' retires
   * - 1
     - Read addresses of the acked macro and of copy B
     - Domain of the retire
   * - 2
     - Acked count written, ``balanced`` bit of the slot set or cleared
     - Acked count plus one, compared with the issued count

The acked count is forwarded between back-to-back retires to one domain. The issued count is
forwarded from the issue pipeline's write of copy B when that write is in the same cycle as the
read. When a newly counted write and a retire set the ``balanced`` bit of the same slot in the same
cycle, the new write wins and the bit is cleared. Drain detection needs no macro cycle of its own.

Head advance and completion reporting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain's own logic advances ``head`` in any cycle in which the head epoch is closed
(``head != tail``) and balanced, and adds one to ``unreported``. Completions are reported round robin
over the domains whose ``unreported`` count is not zero, first within groups of 16 domains and then
over the eight groups. The reported epoch is ``fc_epoch = head - unreported``, the oldest unreported
one, and a report that leaves west subtracts one from ``unreported``.

``fc_ready`` held low therefore stops only the reporting. Head advance, retires, GOs and snoop
answers go on, and the descriptor input stops only when a fence has to wait for a slot.

Flag queue and release
~~~~~~~~~~~~~~~~~~~~~~

Flags are held in the 64x64 1R1W macro, kept as one linked list a domain. The links, the epoch of
each entry and the free map are held in flip-flops. A domain's first flag is released when the
domain's ``head`` equals the flag's epoch, that is, when every older epoch of the domain has drained.
Releases are picked round robin among the domains whose first flag is free, in two levels like the
completions, and leave on ``fr_*`` with the flag's slice, line, domain and epoch. Flags of one domain
leave in intake order, while flags of different domains leave in any order. A flag that waits in one
domain does not hold the flags of another.

The engine holds two release credits for each slice, one for each entry of that slice's release
buffer in the top. A flag is picked only while its slice has a credit, and the pick takes it.
``fr_done[s]`` gives it back once a released flag has entered slice s. Every released flag thus finds
room in the top, so ``fr_*`` has no ready and is valid for one cycle a flag. A domain whose first flag
is for a slice with no credit is passed over, and a group's pick whose slice has run out of credits
is dropped and made again, so flags for a slice whose buffered flags can't enter wait in the queue
while the flags for other slices are released. A group's turn passes only when the final pick takes
its pick, so a domain whose pick was dropped keeps its place in the rotation.

A flag that is free when it is taken skips the queue and leaves on ``is_*`` with ``is_flag`` high,
in intake order with the plain writes, so that it needs no steering slot of its own. It is free when
``head`` equals ``tail`` in its domain and no flag of its domain is in the queue or its push stage.
So that it can't overtake an earlier flag of its domain further on, it also takes the queue while any
released flag has not yet entered its slice, while any slice holds a flag (``flag_inside``) and
while a flag is in the ``is_*`` register or its skid entry. The engine counts a release when the
queue pops it and uncounts it on ``fr_done``, which the top pulses for the slice that a released flag
has entered. The top raises ``fr_done`` and ``flag_inside`` in the same cycle, the one after the flag
enters, so the engine's release count and ``flag_inside`` overlap and no flag can skip the queue
between them.

Line slice
----------

A slice holds up to 1,024 pending line writes in a four-way, 256-set array of eight 128x64
single-port macros, two banks of four. A macro word holds one entry.

.. list-table:: Entry word
   :header-rows: 1

   * - Bits
     - Field
   * - 35:0
     - Stored tag, line address bits 45:10
   * - 42:36
     - Domain
   * - 44:43
     - Epoch
   * - 45
     - Flag
   * - 63:46
     - Zero

The pending state of every entry is kept in a 1,024-bit vector of flip-flops, so that allocation and
retirement spend no macro cycle.

Write path
~~~~~~~~~~

Writes arrive from the top on ``wr_*`` into a four-entry input buffer, whose set is computed on entry.
The top holds ``WR_CREDITS`` (4) credits for each slice, and the slice returns one on ``wr_credit``
when an input entry frees. The credit loop (steer, input entry, allocation, ``wr_credit`` register,
top counter) must close within four cycles, so that one slice can take a write every cycle.

Allocation reads the set's four pending bits, takes the first free way, sets its pending bit and
places the entry in the write buffer. The write leaves toward the top on ``iw_*`` with its tag
``{set, way}`` in the next cycle. A second write to a line that is already pending takes another way
and gets its own tag.

A write whose set has no free way moves into the four-entry set-conflict buffer. Later writes to a set
that has an entry in the conflict buffer follow it there, which keeps writes to one line in order.
Writes to other sets go on past it. A conflict entry tries again when a way of its set is freed or
when the entry ahead of it in its set leaves, and a retry takes the allocation slot ahead of the input
buffer. The entry that tries is the oldest one that may try among the first entries of their sets,
so an entry of one set never waits for an older entry of another set, and entries of one set keep
their order. The buffer chooses it a cycle ahead and holds it in a register of its own, so a retry
starts one cycle after the way is freed, and after each retry or failed try the choice is made
again in the following cycle. Only a full conflict buffer stops the slice's input.

Write buffer
~~~~~~~~~~~~

Entry writes wait in a small write buffer until their macro is free. The snoop compare and the GO path
both read the write buffer by set and way. An entry is thus visible from the cycle after its
allocation, whether or not it has reached its macro. An entry retired while still in the buffer is dropped from
it without a macro write.

GO path
~~~~~~~

A GO enters on ``go_*`` into a four-entry GO queue, credited by the top with ``GO_CREDITS`` (4) a
slice. It selects its entry by tag. If the tag is not pending, the GO is dropped, nothing is retired
and ``err_go`` pulses. Otherwise the GO reads the entry's domain and epoch from the macro, or from the
write buffer while the entry is still there, clears the pending bit, wakes the snoops waiting on that
entry and sends a retire (``rt_*``) to the epoch engine.

.. list-table:: GO pipeline without waiting
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle before it
   * - 0
     - East input register (top)
     - GO from the pins
   * - 1
     - Slice GO queue
     - Steering by tag bits 11:10, GO credit taken
   * - 2
     - Macro address captured, write buffer looked up, pending bit checked
     - Head of the GO queue, when its macro is free of an entry write
   * - 3
     - Retire register (``rt_*``), pending bit cleared, waiting snoops woken
     - Domain and epoch from the macro word or the write buffer
   * - 4
     - Top retire register
     - Round robin over the slices
   * - 5, 6
     - Ack pipeline in the engine
     - As in the ack pipeline table

While the retire merge takes the slice's retires, a GO that reads the macro waits at edge 2 for a
snoop set read of its bank and for an entry write to the same bank, with which it takes turns. A GO
whose entry is still in the write buffer takes its word from there and does not wait.

The write-buffer bypass is needed because a GO can return before its own entry write has reached the
macro (Design review, DR-01). A write that leaves east at once while snoops hold its bank, and whose GO
comes back over the shortest round trip, would otherwise read the previous occupant's word and retire
the wrong domain and epoch.

Macro schedule
~~~~~~~~~~~~~~

In each cycle the macros of a slice serve one snoop lookup (the four macros of one bank), one entry
write and one GO read, wherever these do not touch the same bank. The snoop lookup never waits. An
entry write and a GO read that meet in one bank take turns. A snoop whose set has no pending way
skips the macro read, and the top grants snoop credits at most one every second cycle. Over any run
longer than the snoop credit count, snoop lookups therefore take at most half of the cycles of a bank,
and entry writes and GO reads keep their rate (Design review, DR-02).

Snoop path
~~~~~~~~~~

.. list-table:: Snoop pipeline
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle before it
   * - 0
     - East input register (top)
     - Snoop from the pins
   * - 1
     - Slice snoop register
     - Credit check and steering by the fold in the top
   * - 2
     - Set read: macro address captured, pending ways of the set registered
     - Set from the fold, pending vector lookup. No macro read when no way of the set is pending.
   * - 3
     - Compare register: wait mask
     - Four-way compare of the stored tags, with the write buffer, the allocation register and GO
       clears not yet in the pending vector taken into account
   * - 4
     - Immediate-answer register, or snoop queue entry
     - Answer or queue decision

The wait mask holds the pending ways of the set whose tag matches the snoop's line. The immediate
path has a fixed latency whether or not the macro was read.

A snoop with an empty wait mask is answered at once on ``sr_*`` with hit low, unless an earlier snoop
to the same line is still in the snoop queue or in the queued-answer output register. In that case,
and whenever the mask is not empty, the snoop enters the snoop queue. A GO clear in the cycle of the answer or
queue decision also clears its way from the mask of the snoop being decided, so a snoop whose last
way retires in that cycle is answered at once with hit low.

Snoop queue and answer ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The snoop queue has ``SNOOP_QUEUE_DEPTH`` entries, each with its snoop identifier and wait mask. A
retire clears its way from every waiting mask. A queued snoop is answered once its mask is empty,
with hit high if the mask was not empty when it entered and low if it was queued only behind an
earlier snoop to its line. Queued snoops are answered in arrival order among those that are free, so
answers for one line leave in arrival order.

Immediate answers leave on ``sr_*`` through a FIFO of ``SNOOP_QUEUE_DEPTH`` entries, and queued
answers on a port of their own (``sq_*``). The snoop pipeline never waits, because the top never lets
more than ``SNOOP_QUEUE_DEPTH`` snoops into the block and so neither the queue nor the FIFO can fill. A
queued answer never delays an immediate one (Design review, R2-5).

Top logic
---------

Steering
~~~~~~~~

The top steers plain writes from the engine's ``is_*`` register to the slice given by ``is_slice``.
``is_ready`` is high when the top holds a write credit for that slice and no aged flag takes the cycle.
It is formed in the top from top registers and ``is_slice``.

A flag on ``is_*`` (``is_flag`` high) is steered like a plain write, with ``wr_flag`` set. Released
flags wait in a two-entry release buffer for each slice, filled from ``fr_*``, which never sends a
slice more flags than its buffer has room for (Flag queue and release). A released
flag enters its slice only in a cycle in which no plain write is steered to any slice. At most one
write thus enters the slices in a cycle, and writes reach the issued-write merge one a cycle, which
keeps the plain-write latency fixed. New descriptors do not wait for released flags (Design review,
DR-07), except for the aged flags below and the one-flag rule of a slice.

A slice holds one flag at a time, and no two slices hold flags of one domain. The top keeps, for
each slice, a bit that says it holds a flag and that flag's domain. The bit is set when a flag enters
the slice and cleared when the issued-write merge takes the slice's flag. A released flag enters its
slice only when

* no older released flag of its domain waits in a release buffer,
* that slice holds no flag and no slice holds a flag of its domain,
* no flag waits on ``is_*``, and
* ``is_*`` neither waited nor held a flag in the previous cycle.

The last rule is needed because the engine's skid entry behind ``is_*`` is not visible to the top.
The engine loads it only in a cycle in which ``is_*`` waits, and it can hold a flag that skipped the
queue or a plain write to the released flag's line, both older than the released flag. The flag on
``is_*`` or in the skid is older than every released flag of its domain, because the engine lets a
flag skip the queue only while no flag of its domain is held, released or in a slice. The released flag
that enters is chosen a cycle ahead, before the flag bits show a flag that enters from ``is_*``, so
released flags also stay out in the cycle after such a flag enters. An aged flag that can't enter for these reasons holds back no
plain write. A flag on ``is_*`` still waits for its slice to be free of flags, and it holds the
writes behind it while it waits. No released flag can enter a slice while it is on ``is_*`` or in
the skid, so that wait does not arise in practice.

The flag in either entry of a release buffer can enter its slice, and a released flag that can't
enter holds back no flag of another domain. Each buffered flag keeps a count of the older released flags of its domain
in the buffers. The count is taken when the flag is buffered and goes down by one in the cycle after
each of them enters, when that slice's flag bit shows the domain. The flags of a domain therefore
enter in release order, which is their intake order.

One released flag is picked a cycle ahead, from registers, among those that meet the first two rules
and whose slice has a credit, or that are aged. Aged flags come first, then buffer heads before tails and lower slice
numbers first. A flag buffered in the cycle of the pick is picked only when no other flag qualifies.
The pick is formed twice, once for a cycle in which the picked flag stays and once for a cycle in
which it enters, which leaves out its slice, and the flag decision only selects one of the two.

A flag that has waited ``FLAG_AGE_LIMIT`` (32) cycles in its release buffer is aged, and ages
saturate at the limit. An aged flag that is picked takes the next credit of its slice. In a cycle in
which that slice has a credit it takes the steering slot, and the plain write of that cycle waits,
whatever its slice (Design review, R2-3). While the slice has none, plain writes to that slice wait
and the others go on, so a credit that comes back for one cycle at a time can't pass the flag by
(Design review, P-8). An aged
flag still yields to a plain write to its own line that waits on ``is_*``, because that write can be
older than the flag and writes to one line must keep their order (Design review, L-01).

A flag in a slice therefore never waits for a flag in another slice, and the issued-write merge takes
every flag as soon as it reaches its slice's output (Design review, L-07). A flag that waits in its
slice's set-conflict buffer for a way holds back only the later flags of its domain and the flags for
its slice, which wait in the release buffer and the flag queue, with the later flags of their domains.
Plain writes of every slice, the merge and the flags of other domains for other slices go on (Design
review, F-3). Flags of one domain
leave east in intake order, because at most one of them is in the slices at a time and they enter in
release order. Flags of different domains leave in any order.

A domain's flags pass through the slices one at a time. The pick is made one cycle ahead, from
registers, so the next flag of a domain enters in the second cycle after the merge takes the one
before, and with no other traffic a domain's flags leave east one every four cycles at best. A
stream in which one domain's flags come faster than that fills the flag queue, and the descriptor
input then takes one descriptor for each flag that leaves.

GO and snoop steering
~~~~~~~~~~~~~~~~~~~~~

GOs are taken into the east input register, which has a skid entry so that ``go_ready`` comes from a
register. A GO is steered by its tag bits 11:10, when the top holds a GO credit for that slice. The
tag bus goes to all four slices.

Snoops are taken into the east input register and steered by the fold of their address. A snoop
with a credit is always taken, and the snoop input register needs no skid.

Merges
~~~~~~

The issued writes of the four slices are merged into the east output register, one a cycle, while
the top holds an issued-write credit. A write that reached the merge earlier leaves first, and writes
that arrive together leave in slice order. A flag takes part in the merge like a plain write. Snoop
answers are merged into the east response register with every immediate answer ahead of every queued
one, round robin within each class. The response register has a skid entry because ``sr_ready`` must
go straight into a register. Retires are merged round robin into one register toward the engine, one
a cycle.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Credit
     - Held by
     - Count
     - Returned by
   * - Slice write input
     - Top, per slice
     - ``WR_CREDITS`` = 4
     - ``wr_credit`` pulse
   * - Slice GO queue
     - Top, per slice
     - ``GO_CREDITS`` = 4
     - ``go_credit`` pulse
   * - Issued write
     - Top
     - at most ``IW_CREDIT_MAX`` = 32
     - ``iw_credit`` from the link layer
   * - Snoop
     - Link layer
     - at most ``SNOOP_QUEUE_DEPTH``
     - ``snp_credit`` from the top

The top grants a snoop credit in every cycle in which it did not grant one in the cycle before and the
snoops it has admitted number less than ``SNOOP_QUEUE_DEPTH``. A snoop counts from its credit until
the third cycle after the one in which its answer leaves (``sr_valid`` and ``sr_ready``). This bound
keeps one slow line from filling a slice's queue and holding snoops to other slices in the top
(Design review, DR-05).

Errors
~~~~~~

Errors are single-cycle events in ``core_clk`` that set sticky status bits, also in ``core_clk``.
The status bits cross into ``hclk`` as levels, one synchronizer a bit. The error mask crosses into
``core_clk`` as one word under a four-phase handshake, because the outputs OR the masked bits, and a
mix of old and new mask bits could drop an output for a cycle while its error stays set. The mask
crosses after every write of ``ERR_MASK`` and again after a reset of either domain, and the core keeps
its copy through a core reset. The core clears its copy while it sees an ``hclk`` reset, as ``ERR_MASK``
is cleared, so the copy is known from power-up on and never masks an error that ``ERR_MASK`` does not.
A clear (write one to ``ERR_STAT``) crosses into ``core_clk`` under a
four-phase handshake too. ``err_link`` and ``err_descriptor`` are registered in ``core_clk`` from the
unmasked status bits. The conditions and what is dropped are listed in Interface, Errors.

Register file
~~~~~~~~~~~~~

The AHB-Lite register file is in the ``hclk`` domain. It holds the control, error status and mask,
the snapshot of six event counters and four slice occupancies, and the domain query. The event
counters, 32 bits each, count in ``core_clk`` and are copied in one core cycle when a snapshot
request arrives there. ``hsel``, ``htrans`` and ``hready`` feed the ``hreadyout`` and ``hresp``
registers directly, because the data phase must see the answer in its first cycle (Design review,
DR-10), and read data comes from a register after one wait state. The map is in Interface, Register
map.

Crossings
~~~~~~~~~

Every crossing between ``hclk`` and ``core_clk`` is either a two-flop synchronizer (``sync_2ff``) on a
single bit, or data held stable under a four-phase handshake (snapshot, query, error clear, error
mask). The register file sees the core reset through a two-flop synchronizer of its own in ``hclk``
without an asynchronous clear, so that its fall, like its rise, reaches every ``hclk`` register at the
same edge. This reset is asserted from the second rising ``hclk`` edge after ``core_rst_n`` falls and
released at the second after it rises. Either edge is one later when the first edge samples
``core_rst_n`` as it changes. ``test_mode`` bypasses the synchronizer, as it does the reset
synchronizers. The requesting side of a handshake in ``hclk`` abandons its request while that reset
is asserted. The core sees the ``hclk`` reset through a synchronizer of the same kind in ``core_clk``,
which only clears its copy of the error mask. The core side of the snapshot takes no new copy while the
core is in reset, so the data under the handshake holds still until the register file sees the reset.

Latency bounds
--------------

Both bounds are counted in ``core_clk`` cycles at the ports, from the edge at which the input register
captures the request to the edge at which the output register is loaded with the answer. The spare
cycles between the designed count and the bound are kept for a repeater stage, should layout need one.

.. list-table:: Plain write, west input register to east output register (bound 7)
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - West input register
     - ``epoch_engine``
   * - 1
     - Epoch stage (``is_*``)
     - ``epoch_engine``
   * - 2
     - Slice input buffer
     - ``line_slice``
   * - 3
     - Issue register (``iw_*``), loaded from the allocation in the same cycle
     - ``line_slice``
   * - 4
     - East output register, ``iw_valid`` high
     - top (merge)

The write takes 4 cycles against 7, as the top-level testbench measures it (``+test=latency``), and this holds while the write's set has a free way, no
set-conflict buffer is draining into the allocation stage, an issued-write credit is held, no aged
flag takes the steering slot and no flag ahead of the write waits for room in the flag queue. The latency counts from the descriptor's acceptance and leaves out any
time spent with ``desc_ready`` low.

.. list-table:: Snoop miss, east input register to east output register (bound 6)
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - East input register
     - top
   * - 1
     - Slice snoop register
     - ``line_slice``
   * - 2
     - Set read (macro address captured)
     - ``line_slice``
   * - 3
     - Compare
     - ``line_slice``
   * - 4
     - Immediate-answer register
     - ``line_slice``
   * - 5
     - East response register, ``sr_valid`` high
     - top (merge)

A snoop to a line with no pending write takes 5 cycles against 6 while ``sr_ready`` is high. Because
snoops enter at most one a cycle and an immediate answer has a fixed latency, two immediate answers
can't reach the merge in the same cycle, and queued answers don't take the port from them. The bound does not
cover a snoop that finds no pending write but follows an earlier snoop to the same line that has not
yet been answered, because per-line answer order takes precedence.

The far slice's steering, the set read, the four-way compare and the output merge each take one
stage. None of them can be spread over more stages without breaking a bound.

Sizes
-----

.. list-table:: Size estimates
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - Placed
     - Cells placed
   * - ``line_slice``
     - 20,000
     - 4
     - 80,000
   * - ``epoch_engine``
     - 19,000
     - 1
     - 19,000
   * - ``fence_tracker`` (own cells)
     - 12,000
     - 1
     - 12,000
   * - Total
     - 51,000 unique
     -
     - about 111,000, with 36 macros

The snoop queue depth moves the size most. ``SNOOP_QUEUE_DEPTH`` is planned at 16 and accepted from 8
to 24. It is set after the first synthesis to the value within that range that brings the placed
total nearest 111,000 cells, and is fixed in the package ``ftr_pkg``. Partitions are instantiated
without parameter overrides.

The first synthesis counted 26,827 cells in a slice (run ``line_slice-20261223-1814``), 36,219 in the
epoch engine (``epoch_engine-20261223-1814``) and 6,728 of the top's own (``fence_tracker-20261223-1903``).
Placed, that was 27,804, 37,850 and 10,554 cells, or about 159,600 with four slices, against the
estimate of 111,000. The queue depth is therefore the lowest accepted value, 8. The engine is well
above its estimate mainly because of the per-domain flag list pointers and domain state in
flip-flops, and the slice because of its write buffers (eight entries a bank).

Floorplan
---------

The outline is a rectangle, wider west to east. The epoch engine is a column on the west edge, with
the descriptor and fence-completion pins on its west side. The four slices are stacked north to south
as lanes that run from the engine's side to the east strip, so that each slice takes its requests at
its west end and meets the link ports at its east end. Between the engine and the lanes is a channel
for the steering, the release buffers and the retire merge. An east strip of top logic holds the east
port registers, the GO and snoop steering, the merges and the credit counters. A south strip holds the
register file, the synchronizers and the clock, reset and scan entry. The north tenth of the outline
is kept free for the second revision. The pin sides follow the Sainfoin-FTR requirements, Floorplan.

Macros keep R0 or MY. Their pins are on M4 along one long edge (the west edge in R0), and that edge
faces the logic that reads them, with a pin-access channel in front of it. The macro placement and
the channel widths are in Floorplan.

First sizes
~~~~~~~~~~~

The first sizes come from the macro sizes, the cell estimates and the utilization targets, with
utilization counted as cells and macros over the partition area. The mean placed cell is taken as
0.15 um2, an estimate for a mix of about one scan flip-flop (0.36 um2) in five cells with small
combinational cells. The final outline follows from the synthesized area.

.. list-table:: Partition sizes (first estimate)
   :header-rows: 1

   * - Item
     - ``line_slice``
     - ``epoch_engine``
   * - Macros
     - 8 x 16.72 x 21.6 = 2,889 um2
     - 3 x 8.36 x 33.6 + 8.36 x 28.0 = 1,077 um2
   * - Cells
     - 20,000 x 0.15 = 3,000 um2
     - 19,000 x 0.15 = 2,850 um2
   * - Utilization target
     - 52%
     - 54%
   * - Area
     - 5,889 / 0.52 = 11,325 um2
     - 3,927 / 0.54 = 7,272 um2
   * - Shape
     - 218 x 52 um (lane)
     - 34 x 214 um (column)

The lane height of 52 um takes a macro (21.6 um) with its pin-access channel and the standard-cell
rows of the lane. Four lanes and three channels of 2 um between them (halo and straps only) give a
stack 214 um tall, which sets the engine's height. Its four macros stacked in one column need
128.8 um.

.. list-table:: Outline (first estimate)
   :header-rows: 1

   * - West to east
     - um
     - South to north
     - um
   * - Core margin
     - 2
     - Core margin
     - 2
   * - Epoch engine
     - 34
     - South strip
     - 10
   * - West channel (limit 12)
     - 10
     - Slice stack
     - 214
   * - Slice lane
     - 218
     - Margin below the north strip
     - 2
   * - East strip
     - 12
     - North strip, a tenth of the height
     - 26
   * - Core margin
     - 2
     -
     -
   * - Width
     - 278
     - Height
     - 254

The top's 12,000 cells (about 1,800 um2) are spread over the west channel, the east strip and the
south strip, about 7,500 um2 in all, which leaves those areas mostly to routing.

In the base revision the north strip holds only the two error outputs and their nets to their
registers just south of the strip, in a corridor above the east strip. The top's power grid ends below
the strip. The second revision moves the north edge down by a
tenth of the base height (to 233.55 um). West, east and south pins keep their positions, the error
outputs move along the new north edge, and the partitions are reused with identical GDS at the same
positions. The strip then holds none of the block's cells, pins, routing or straps, and the channel
limit, every target and both latency bounds still hold.

Power grid and IR drop
----------------------

Partitions place their supply pins on M6. The top's grid is on M8 and M9. M8 runs the same way as M6
(horizontal). The two are joined through M7 by short straps or via stacks at a fixed pitch, whose
M7 tracks are reserved in the crossing budget (Design review, DR-09).

The top is fed from a bump array with VDD and VSS each on a 50 um pitch. Each bump is given to the
sign-off drop check as points on the M9 straps under its 16 um pad, because one feed point a bump
concentrates the current and exceeds the top's share. The second revision is checked with only the
bumps that remain inside its outline.

.. list-table:: Static IR drop shares
   :header-rows: 1

   * - Level
     - Share of the supply
   * - Each ``line_slice``, each ``epoch_engine``
     - 1.0%
   * - ``fence_tracker`` (bumps to partition pins)
     - 2.0%
   * - Total, as drops add along the path
     - 3.0%

Macro power is taken at full activity as 1.5 mW for each single-port and 2.0 mW for each 1R1W macro,
which gives 12 mW in a slice, 8 mW in the engine and 56 mW in the block.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
   * - ``line_slice``, ``epoch_engine``
     - M1 to M6
     - pins on M6
   * - ``fence_tracker``
     - M1 to M7, over partitions M7 only
     - M8 and M9

Plain channels between partitions are at most 12 um wide.

Clocks and timing
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - ``func``
     - 1.25 ns (800 MHz)
     - 35 ps
     - 8 ps
   * - ``hclk``
     - ``func``
     - 2.5 ns (400 MHz)
     - 75 ps
     - 8 ps
   * - both
     - ``shift``
     - 10 ns (100 MHz)
     - as in ``func``
     - 8 ps

Setup is met at SS, 0.63 V, 100 C and hold at SS and at FF. ``hclk`` is asynchronous to ``core_clk``.
Paths between the two clocks are bounded by a maximum delay of 1.25 ns without clock latency and have
no hold check. This lets the data held under a handshake settle before the request is seen on the
other side. ``core_rst_n`` and ``hresetn`` are asynchronous inputs that reach only synchronizer
flip-flops.

``core_clk`` enters on the south edge and is balanced across the five partition clock pins and the
top's own registers, allowing for each partition's insertion delay from its timing view. The mean
clock arrival at the registers is then the same at all levels, and the port budgets of the levels
add up. ``hclk`` clocks only the register file.

Top port budgets
~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The time left inside the block is the
period less the outside delay and the setup uncertainty. Ports are driven by ``BUFx4_ASAP7_75t_R``
and loaded with 10 fF.

.. list-table:: Top port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Left inside
   * - West inputs (``desc_valid``, ``desc_data``, ``fc_ready``)
     - ``core_clk``
     - 500 ps
     - 715 ps
   * - West outputs (``desc_ready``, ``fc_valid``, ``fc_domain``, ``fc_epoch``)
     - ``core_clk``
     - 560 ps
     - 655 ps
   * - East inputs (``go_*``, ``snp_*``, ``iw_credit``, ``sr_ready``)
     - ``core_clk``
     - 680 ps
     - 535 ps
   * - East outputs (``iw_*``, ``go_ready``, ``snp_credit``, ``sr_*``)
     - ``core_clk``
     - 625 ps
     - 590 ps
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 1,250 ps
     - 1,175 ps
   * - Others (``core_rst_n``, ``scan_en``, ``test_mode``, error outputs, scan ports but chain 1's)
     - ``core_clk``
     - 625 ps
     - 590 ps
   * - ``hresetn``, ``scan_in[1]``, ``scan_out[1]`` (chain 1 is the ``hclk`` chain)
     - ``hclk``
     - 625 ps
     - 1,800 ps

In ``shift`` every port has an outside delay of 4.0 ns of the 10 ns period.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every input of a partition goes into a register and every output comes from one. A path from one
partition to another passes the top's channel and shares one period between the driving partition's
clock-to-output, the channel and the receiving partition's input path and setup. The steering stage is
the example: it runs from the engine's ``is_*`` register through the west channel, where the top
checks the write credit, to the input buffer of the farthest slice. The same split serves every path
that leaves or enters a partition, with a top register at one end where there is no partition there.

.. list-table:: One period across the channel (1,250 ps)
   :header-rows: 1

   * - Share
     - Budget
   * - Driving partition, clock to output pin
     - 250 ps
   * - Top channel (wire, repeaters, steering or merge logic)
     - 300 ps
   * - Receiving partition, input pin to register setup
     - 665 ps
   * - Setup uncertainty, charged once
     - 35 ps

From this split each partition output gets an output delay of 1,250 - 35 - 250 = 965 ps, and each
partition input an input delay of 250 + 300 = 550 ps, which leaves 665 ps inside.

The engine's west pins face the top's west pins across the core margin, and 50 ps is allowed for the
top's port buffer and wire. The engine's descriptor inputs and ``fc_ready`` thus get an input delay of
500 + 50 = 550 ps, the same as its inner inputs, and its fence-completion outputs and ``desc_ready``
get an output delay of 560 + 50 = 610 ps, which leaves 605 ps inside. The slices have no top ports.
Their east pins meet top registers in the east strip and use the general split.

.. list-table:: Partition port budgets in ``func``
   :header-rows: 1

   * - Partition ports
     - Input delay
     - Output delay
   * - ``epoch_engine`` west (``desc_*``, ``fc_*``)
     - 550 ps
     - 610 ps
   * - ``epoch_engine`` other (``is_*``, ``fr_*``, ``rt_*``, query)
     - 550 ps
     - 965 ps
   * - ``line_slice`` all
     - 550 ps
     - 965 ps

Minimum input and output delays are zero at all levels. Each level repairs its hold without help
from outside.

Threshold voltage
~~~~~~~~~~~~~~~~~

At most 35% of the cells of each level may be SLVT. LVT is not restricted.

Design for test
---------------

The design is full scan. Every flip-flop uses a synchronous reset, so that every one can be a scan
flip-flop, and only the reset synchronizers assert asynchronously. There are 12 chains, each inside
one level and one clock domain.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in``/``scan_out`` bits
     - Level
     - Clock
   * - 0
     - top
     - ``core_clk``
   * - 1
     - top
     - ``hclk``
   * - 3:2
     - ``u_epoch``
     - ``core_clk``
   * - 5:4
     - ``u_slice0``
     - ``core_clk``
   * - 7:6
     - ``u_slice1``
     - ``core_clk``
   * - 9:8
     - ``u_slice2``
     - ``core_clk``
   * - 11:10
     - ``u_slice3``
     - ``core_clk``

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, with the test
enable tied to ``scan_en``. Only wide registers loaded by an enable are gated, never a single
flip-flop. The reset synchronizers pass their input straight through while ``test_mode`` is high, so
the reset pins control every flip-flop's reset in test. The two-flop data synchronizers are ordinary
scan flip-flops.

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high, both clocks at
100 MHz, resets deasserted).

Resets
------

``core_rst_n`` and ``hresetn`` are active low, asserted asynchronously and released through a reset
synchronizer in their own domain. Logic behind them uses the synchronized reset synchronously. A
core reset ends, for the logic behind it, at the third rising edge of ``core_clk`` after
``core_rst_n`` rises, and an ``hclk`` reset at the second rising edge of ``hclk`` after ``hresetn``
rises. The cycle that begins there is the first cycle after the reset. The register file keeps
running through a core reset and sees it through a synchronizer that samples its assertion too
(Crossings).

The synchronized core reset is registered once more before it reaches any logic, because it fans
out to thousands of flip-flops and clock-gate enables and needs a whole cycle to do so. Each
partition registers ``rst_n`` at its port (the engine's reset paths were 134 ps short at placement
without it), and each unit of the top takes it from a register of its own among its flip-flops (the
top's single reset net missed its clock gates' enables by 143 ps after the clock tree). The top's
logic and the partitions therefore enter reset at the second core edge after ``core_rst_n`` falls
and leave it at the third edge after it rises, together. The engine's west port registers
(``desc_ready``, the input register and its skid, ``fc_valid`` and its skid) take ``rst_n``
directly, so that those ports fall in the first cycle of a reset.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - What it must cover
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles, 4 ``hclk`` cycles (10 ns)
     - Every core register clears within two core edges, acknowledges included. The register file
       sees the reset at the second or third ``hclk`` edge after ``core_rst_n`` falls and drops its
       requests at the next, at most 7.5 ns after the fall. The core sees them low within three more
       core edges, 11.25 ns after the fall, and takes no request before the third core edge after
       ``core_rst_n`` rises, at least 2.5 ns after the rise. This needs 8.75 ns. The register file
       sees every acknowledge low within 10 ns of the fall, before it leaves the reset. The core then
       leaves reset with every handshake idle on both sides.
   * - ``hresetn``
     - 4 ``hclk`` cycles (10 ns)
     - One ``hclk`` edge clears every ``hclk`` register and drops every request. The core side sees
       the request low and withdraws its acknowledge within two synchronizer stages, one cycle of
       sampling uncertainty and its acknowledge register, 4 ``core_clk`` or 2 ``hclk`` cycles. The
       3 ``hclk`` cycles needed are rounded up to the core reset's 10 ns.

Both resets are thus held at least 10 ns. Every core pipeline clears within two clock edges in
reset, and every ``hclk`` pipeline within one, because every valid bit and state register has a
synchronous reset.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears all tracker state: pending vectors, queues and buffers, epochs, counts
(through the 128-cycle zeroing), credits, sticky error bits and event counters. The register file
keeps running. While it sees the core reset (Crossings), accesses to core-dependent registers end
with an ERROR response (Interface, Register access). A handshake in progress is
abandoned by its requester in ``hclk``, and an access waiting on it ends with ERROR. No access
hangs. ``ERR_MASK`` and ``QUERY`` keep their values. The register file's copies of counters,
occupancies and query state are cleared. A query that the reset abandoned, after its ``QUERY`` write
was answered OKAY, is sent again once the register file sees the reset released, so ``QSTATE[31]``
rises for it with the state after the reset.

An ``hclk`` reset alone clears the register file, including ``ERR_MASK``, ``QUERY`` and the copies, and
abandons any handshake it had started. The core side completes a request that it had already seen,
and the answer is discarded. Tracking goes on. Status bits and event counters live in ``core_clk`` and
keep their values. The core's copy of the mask is cleared with ``ERR_MASK``, so a pending masked error
reaches its error output within two core cycles of the core seeing the ``hclk`` reset.

No port accepts a transfer while the logic behind it is in reset. ``desc_ready`` stays low during the
core reset and until the 128-word zeroing has finished, ``go_ready`` and ``snp_credit`` stay low during
the core reset, and every valid output is low. The rules for inputs that carry no handshake of their
own are in Interface, Reset.

Core reset and the link layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` is asserted only together with the link layer's reset (Design review, R2-2). No GO or
snoop for a write issued before the reset is delivered after it, and credits restart from zero on both
sides. Descriptors, epochs and held flags taken before a core reset are forgotten, and no completion
is reported for them.

Targets
-------

.. list-table:: Targets checked at sign-off
   :header-rows: 1

   * - Target
     - Limit
   * - Write rate, sustained, spread addresses (``FIGURE write_rate_pct``)
     - at least 99% of one a cycle
   * - GO rate, sustained (``FIGURE go_rate_pct``)
     - at least 99% of one a cycle
   * - Plain-write latency (``FIGURE write_latency_cycles``)
     - at most 7 cycles
   * - Snoop-miss latency (``FIGURE snoop_latency_cycles``)
     - at most 6 cycles
   * - Setup and hold
     - met in ``func`` and ``shift``, slow and fast corners
   * - SLVT share
     - at most 35% of cells
   * - Utilization
     - 52% slices, 54% epoch engine
   * - Static IR drop
     - 1.0% each partition, 2.0% top
   * - Channels between partitions
     - at most 12 um

These are targets. Measured figures are kept in the run records and the README.

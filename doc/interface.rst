Interface
=========

``fence_tracker`` takes write descriptors from the RDMA transmit engine on its west edge and returns
fence completions there. It exchanges issued writes, GO acknowledgments, snoops and snoop responses
with the coherent link layer on its east edge. The AHB-Lite register file, clocks, resets and scan sit
on the south edge, and two error outputs on the north edge. This section gives everything that can be
seen at these ports and registers. How the block produces it is in Specification.

Conventions
-----------

The ports of the west and east edges and the error outputs are sampled and driven on the rising edge
of ``core_clk``, and the AHB-Lite group on the rising edge of ``hclk``. Every input goes straight into
a register and every output comes from one, readies included, with the AHB-Lite address phase as the
exception described under Register access.

On a valid/ready link a transfer takes place at a rising edge at which valid and ready are both high.
Once valid is high it stays high, with its data unchanged, until the transfer. The block keeps this
rule on its outputs and expects it on its inputs. Ready may fall without a transfer.

On a credited link every cycle in which valid is high is a transfer, and the sender must hold a
credit for it. Credits are returned on a separate wire, one credit for every cycle in which that wire
is high.

Ports
-----

.. list-table:: West edge
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Link
   * - ``desc_valid``
     - in
     - 1
     - ``core_clk``
     - descriptor, valid/ready
   * - ``desc_ready``
     - out
     - 1
     - ``core_clk``
     - descriptor, valid/ready
   * - ``desc_data``
     - in
     - 64
     - ``core_clk``
     - descriptor, valid/ready
   * - ``fc_valid``
     - out
     - 1
     - ``core_clk``
     - fence completion, valid/ready
   * - ``fc_ready``
     - in
     - 1
     - ``core_clk``
     - fence completion, valid/ready
   * - ``fc_domain``
     - out
     - 7
     - ``core_clk``
     - fence completion, valid/ready
   * - ``fc_epoch``
     - out
     - 2
     - ``core_clk``
     - fence completion, valid/ready

.. list-table:: East edge
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Link
   * - ``iw_valid``
     - out
     - 1
     - ``core_clk``
     - issued write, credited
   * - ``iw_addr``
     - out
     - 46
     - ``core_clk``
     - issued write, credited
   * - ``iw_tag``
     - out
     - 12
     - ``core_clk``
     - issued write, credited
   * - ``iw_flag``
     - out
     - 1
     - ``core_clk``
     - issued write, credited
   * - ``iw_credit``
     - in
     - 1
     - ``core_clk``
     - issued-write credit return
   * - ``go_valid``
     - in
     - 1
     - ``core_clk``
     - GO acknowledgment, valid/ready
   * - ``go_ready``
     - out
     - 1
     - ``core_clk``
     - GO acknowledgment, valid/ready
   * - ``go_tag``
     - in
     - 12
     - ``core_clk``
     - GO acknowledgment, valid/ready
   * - ``snp_valid``
     - in
     - 1
     - ``core_clk``
     - snoop, credited
   * - ``snp_addr``
     - in
     - 46
     - ``core_clk``
     - snoop, credited
   * - ``snp_id``
     - in
     - 8
     - ``core_clk``
     - snoop, credited
   * - ``snp_credit``
     - out
     - 1
     - ``core_clk``
     - snoop credit grant
   * - ``sr_valid``
     - out
     - 1
     - ``core_clk``
     - snoop response, valid/ready
   * - ``sr_ready``
     - in
     - 1
     - ``core_clk``
     - snoop response, valid/ready
   * - ``sr_id``
     - out
     - 8
     - ``core_clk``
     - snoop response, valid/ready
   * - ``sr_hit``
     - out
     - 1
     - ``core_clk``
     - snoop response, valid/ready

.. list-table:: South edge
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Link
   * - ``core_clk``
     - in
     - 1
     - own
     - core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     - own
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - fabric reset, active low
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - AHB-Lite slave
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - AHB-Lite slave
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - AHB-Lite slave
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - AHB-Lite slave
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - AHB-Lite slave
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - AHB-Lite slave
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - AHB-Lite slave
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan
   * - ``test_mode``
     - in
     - 1
     - static in ``func``
     - scan
   * - ``scan_in``
     - in
     - 12
     - clock of its chain
     - scan
   * - ``scan_out``
     - out
     - 12
     - clock of its chain
     - scan

.. list-table:: North edge
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Link
   * - ``err_link``
     - out
     - 1
     - ``core_clk``
     - level, sticky and masked
   * - ``err_descriptor``
     - out
     - 1
     - ``core_clk``
     - level, sticky and masked

``hburst``, ``hprot`` and ``hmastlock`` are not ports. Bursts are carried out as single transfers. The
scan chains and their clocks are listed in Specification, Design for test.

Links
-----

Descriptors
~~~~~~~~~~~

A descriptor (``desc_data``, format in Specification, Descriptor and tag) is taken when ``desc_valid``
and ``desc_ready`` are both high. ``desc_ready`` may be low for many cycles, for example while a fence
waits for an epoch slot, while the flag queue is full, after a reset during the zeroing of the count
macros, or while the slices are not taking writes. One descriptor can be taken every cycle.

Fence completions
~~~~~~~~~~~~~~~~~

A completion (``fc_domain``, ``fc_epoch``) is given when ``fc_valid`` and ``fc_ready`` are both high.
Each domain's epochs are numbered from 0 after the core reset, and each fence closes the domain's open
epoch ``e`` and opens ``e + 1`` (modulo 4). The completion of epoch ``e`` of a domain is reported once
every write and flag counted in epochs up to ``e`` of that domain has had its GO taken. Completions of
one domain are reported in epoch order, exactly once each. Completions of different domains are
interleaved in any order. ``fc_ready`` may be held low for any time, which in the end holds only the
descriptor input.

Issued writes
~~~~~~~~~~~~~

Each cycle with ``iw_valid`` high is one issued write and spends one issued-write credit.
``iw_addr`` is the line, ``iw_tag`` the transaction tag and ``iw_flag`` marks a released flag.
A tag is unique among the writes that are pending and is reused only after the GO of the write that
held it. The block starts with no credits after the core reset. Each cycle with ``iw_credit`` high
returns one credit. The block holds at most ``IW_CREDIT_MAX`` (32) credits, and a credit beyond that
is an error.

GO acknowledgments
~~~~~~~~~~~~~~~~~~

A GO (``go_tag``) is taken when ``go_valid`` and ``go_ready`` are both high. It must carry the tag of
an issued write that has not yet had its GO. One GO can be taken every cycle. ``go_ready`` does not
depend on the tag, and a GO for a tag that is not pending is taken and dropped (Errors).
A GO takes effect when its slice handles it, after the earlier GOs to that slice. This can be many
cycles after its transfer while earlier GOs wait (Specification, GO path). Until then its write is
pending for a snoop.

Snoops
~~~~~~

Each cycle with ``snp_valid`` high is one snoop (``snp_addr``, ``snp_id``) and spends one snoop
credit. Each cycle with ``snp_credit`` high grants one credit. The block never raises ``snp_credit``
in two cycles in a row, and it keeps the credits that it has granted and that no taken response has
yet matched at or below ``SNOOP_QUEUE_DEPTH``. A snoop with a credit is never refused. A snoop without
one is an error.

Snoop responses
~~~~~~~~~~~~~~~

A response (``sr_id``, ``sr_hit``) is given when ``sr_valid`` and ``sr_ready`` are both high. Every
snoop taken with a credit gets exactly one response, carrying its ``snp_id``. ``sr_hit`` high means
that the line had pending writes when the snoop looked, and that every one of them has since had its
GO taken. ``sr_hit`` low means that it had none. ``snp_id`` values are returned unchanged and are not
checked.

The link layer must return issued-write credits and GOs without waiting for snoop responses, because
a response can wait for a GO.

Register map
------------

Registers are 32 bits wide at word addresses of ``haddr[11:0]``. Bits not listed read as zero and
ignore writes, and writes to RO registers are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4654_5201
     - Identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] snapshot: write 1 to start, reads 1 while in progress
   * - 0x008
     - ``ERR_STAT``
     - W1C
     - 0
     - [4:0] error status (Errors)
   * - 0x00C
     - ``ERR_MASK``
     - RW
     - 0
     - [4:0] a set bit keeps that error off its output, the status still records it
   * - 0x010
     - ``QUERY``
     - RW
     - 0
     - [6:0] domain to query, a write starts the query
   * - 0x014
     - ``QSTATE``
     - RO
     - 0
     - [31] valid, [9:6] balanced, [5:4] unreported, [3:2] tail, [1:0] head
   * - 0x020
     - ``CNT_DESC``
     - RO
     - 0
     - Descriptors taken and kept (dropped ones are not counted)
   * - 0x024
     - ``CNT_ISSUED``
     - RO
     - 0
     - Issued writes, flags included
   * - 0x028
     - ``CNT_GO``
     - RO
     - 0
     - GOs taken, those dropped as not pending included
   * - 0x02C
     - ``CNT_SNOOP``
     - RO
     - 0
     - Snoops taken with a credit
   * - 0x030
     - ``CNT_HIT``
     - RO
     - 0
     - Responses given with ``sr_hit`` high
   * - 0x034
     - ``CNT_FENCE``
     - RO
     - 0
     - Fence completions given
   * - 0x040 to 0x04C
     - ``OCC0`` to ``OCC3``
     - RO
     - 0
     - [10:0] pending entries of slice 0 to 3, 0 to 1,024

All other addresses are unmapped. They read as zero, ignore writes and answer OKAY, even while the
core is in reset.

Counters and occupancies are read from a snapshot. A write of 1 to ``CTRL[0]`` asks the core to copy
all six 32-bit event counters and the four occupancies in one core cycle. ``CTRL[0]`` reads 1 until the
copy has reached the register file, and the copies then hold until the next snapshot. The event
counters wrap at 2\ :sup:`32`. A write of 0 to ``CTRL[0]`` has no effect.

A write to ``QUERY`` clears ``QSTATE[31]`` and asks the epoch engine for the state of that domain.
When the answer has arrived, ``QSTATE[9:0]`` holds it and ``QSTATE[31]`` is set. The state is a sample
of live state, taken a few core cycles after the request reaches the core. A query right after the
core reset returns 0x8000_03C0 for every domain (``balanced`` = 0xF, zero elsewhere). A query whose
``QUERY`` write was answered OKAY and that a core reset cut short is asked again once the reset is
over, so ``QSTATE[31]`` always rises for it.

A write of ones to ``ERR_STAT`` clears those status bits in the core. An error that occurs again sets
its bit again.

Register access
~~~~~~~~~~~~~~~

``hsel``, ``htrans`` and ``hready`` feed the ``hreadyout`` and ``hresp`` registers directly. The
answer to an address phase is therefore seen in the first cycle of its data phase.

- IDLE and BUSY transfers, and cycles without ``hsel``, get a zero-wait OKAY.
- Every NONSEQ or SEQ transfer takes one wait state (``hreadyout`` low for one cycle) and then
  completes with OKAY. Read data comes from a register.
- A transfer waits longer while the handshake behind its register is busy: any access to
  ``ERR_STAT`` while a clear is crossing, a write to ``CTRL`` while a snapshot is in progress, a
  write to ``QUERY`` while a query is in progress and a write to ``ERR_MASK`` while the mask is
  crossing. A read of ``ERR_STAT`` after a clear therefore no longer shows the cleared bits, unless
  their errors have occurred again.
- A transfer with ``hsize`` other than a word (3'b010) ends with ERROR and has no effect.
- While the core is in reset, a transfer to a core-dependent register ends with ERROR and has no
  effect (Reset). Every register except ``ID``, ``ERR_MASK`` and reads of ``CTRL`` is core-dependent.
  The register file sees the core reset from the second rising ``hclk`` edge after ``core_rst_n``
  falls until the second after it rises, either edge one later when the first edge samples
  ``core_rst_n`` as it changes. A transfer ends with ERROR if its address phase or a wait state lies
  in a cycle that begins in that time.
- ERROR takes two cycles, the first with ``hreadyout`` low and ``hresp`` high, the second with both
  high.

Errors
------

.. list-table::
   :header-rows: 1

   * - ``ERR_STAT`` bit
     - Condition
     - Output
     - What is dropped
   * - 0
     - GO for a tag that is not pending (never issued, or already retired)
     - ``err_link``
     - The GO, which is taken and retires nothing
   * - 1
     - ``iw_credit`` high while the block already holds ``IW_CREDIT_MAX`` credits. A write with
       ``iw_valid`` high in the cycle of the credit or in one of the two cycles after it has already
       spent its credit.
     - ``err_link``
     - That credit
   * - 2
     - ``snp_valid`` high while the link layer holds no credit
     - ``err_link``
     - The snoop, which gets no response
   * - 3
     - Descriptor of the reserved type 3
     - ``err_descriptor``
     - The descriptor, taken and discarded
   * - 4
     - Descriptor with bits 63:55 not zero
     - ``err_descriptor``
     - The descriptor, taken and discarded

A descriptor can set bits 3 and 4 together. A dropped descriptor belongs to no epoch and is counted
nowhere. A second GO for one tag finds the tag not pending, unless a new write has taken the tag in
between. A snoop credit can be spent from the cycle in which ``snp_credit`` is high for it. ``err_link`` is high while any of bits 2:0 is set and not masked, ``err_descriptor`` while
bit 3 or 4 is set and not masked. Each output rises within eight core cycles of the transfer that
caused its error and stays high until the bit is cleared or masked.
For bit 0 the eight cycles count from the GO taking effect. For bits 3 and 4 they count from the
later of the transfer and the next cycle with ``desc_ready`` high.

A GO whose tag has been given to a later write retires that later write, because a tag names a
location and the block can't tell the two apart. The host must give exactly one GO for each issued
write.

A write to ``ERR_MASK`` reaches the error outputs as one word. An output that has an unmasked error
both before and after the write stays high throughout.

Requests that meet
------------------

Writes to one line
~~~~~~~~~~~~~~~~~~

Two writes to one line are both taken and get tags of their own. Plain writes to one line leave east
in intake order, and a flag never leaves ahead of an earlier plain write to its line. Their GOs may
come back in any order, and each retires its own write. A later write to a line whose set is full waits
in the slice's set-conflict buffer behind the earlier ones without holding writes to other sets.
The conflict buffer holds four writes. A ninth write to one set within a round trip, with four writes
pending in the set and four in the buffer, waits at its slice's input, and because descriptors are
taken in order the descriptor input stops at the next write for that slice until a GO of that set
returns. Spread addresses put about 0.5 writes into one set in a round trip of 512 cycles, so a stream
meets this only when it writes one set or one line that often, as the link run's full-set phase does.

Such a stream gets no descriptor taken from the stop until the first GO of that set returns, which is
at most one round trip after the set's first write. Over the same round trip it gets the descriptors
taken before the stop. In the link run's full-set phase (round trip of 512 cycles, directed writes
and random writes at one descriptor a cycle), the descriptor rate over cycles 200 to 500 of the phase
was 43.00% and 36.67% at seeds 8 and 19 of 30, and 99% or more at the other 28 seeds
(``+test=link``, Bench seed sweep).

Flags of one domain leave in intake order. Flags of different domains to one line leave in any order.

Flags and fences of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flag belongs to the epoch that is open in its domain when it is taken. It is released when every
older epoch of its domain has drained, and after release it leaves east like a plain write, with
``iw_flag`` high. A flag does not wait for the completions of older epochs to be reported, only for
them to drain.

Plain writes taken after a flag do not wait for it. A later plain write to the same line can therefore
leave east before a flag that is still held (Design review, R2-1). The transmit engine must wait for
the completion of the flag's epoch before it rewrites that line. That completion needs a fence after
the flag.

A fence completes when its epoch has drained, which includes the GO of every flag of that epoch. A
fence closes its epoch when it leaves the west input register, behind the descriptors taken before it,
so while a write ahead of it waits for its slice (for example for issued-write credits) the fence waits
too. A fence that closes an epoch with no writes completes as soon as it has closed it and every older
epoch of its domain has completed.
A fence is held at the descriptor input while three epochs of its domain are closed and not yet
reported, which limits a domain to three outstanding completions.

A released flag waits in a small buffer for its slice and enters the slice in a cycle in which no
plain write enters any slice. A released flag that has waited ``FLAG_AGE_LIMIT`` (32) cycles takes its
slice's next entry slot ahead of new descriptors (Design review, R2-3), unless a plain write to the
flag's own line is waiting at the engine, which then goes first. A stream of plain writes to other
lines therefore can't hold a released flag back for longer than that. Under a stream of plain writes
at one a cycle, with write and issued-write credits held and a free way in the flag's set, a flag
whose last older epoch drains with a GO has ``iw_valid`` high 49 cycles after the edge at which that
GO is taken, counted like the write latency. The GO reaches the engine's release output in 13
cycles, the flag is buffered in one, ages in 32 and passes its slice to the east output register in
3. Each GO or retire queued ahead of that GO's retire, each cycle in which its slice's GO read waits
for the bank, and each released flag or plain write to the flag's line that goes ahead of the flag
adds one cycle. Under such a stream with the other GOs returning after 64 cycles, 40 flags took 49
to 51 cycles (``+test=flags``).

At most one flag of a domain is in the slices at a time, and a slice holds one flag. Because of this
rule a domain's flags leave east one every four cycles at best, and a descriptor stream whose flags of
one domain come faster than that fills the flag queue, after which the descriptor input takes one
descriptor for each flag that leaves.

A flag whose set is full waits in its slice for a GO that frees a way. Meanwhile later flags of its
domain, and the released flags for its slice, wait in the block. The top buffers two released flags
for each slice, and further flags for that slice stay in the flag queue, which releases the flags for
the other slices past them. Plain writes of every slice, the flags already in other slices and the
flags of other domains for other slices go on (Design review, L-07 and F-3). A flag of another domain
taken meanwhile can't skip the queue, because a flag is in a slice, so it takes a second steering slot
later and costs the descriptor input about one cycle. With one flag in 48 descriptors the descriptor
rate was 97.95% while a flag waited for a way, and 99.25% with one in 128 (``+test=flags``). It was
98.00% with one flag in 48 while a flag waited for a way and two more flags waited in the top, one for
the same slice and one of the same domain. With one flag in 48 for each slice in turn while a flag
waited for a way, the flags for the other three slices left east within 43 cycles of intake, the 14
flags for the waiting flag's slice stayed in the block, and the descriptor rate was 98.50%
(``+test=order``).

A snoop and a write to one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A snoop and a write to one line meet inside their slice at the edge at which the snoop's compare
register is loaded, three ``core_clk`` cycles after the snoop is taken at the east input register. A
write is pending for the snoop if it was allocated at an earlier edge and the clear of its entry by a
GO had not taken place by that edge. A clear that takes place at that same edge counts as done.

.. list-table::
   :header-rows: 1

   * - Case
     - What the host sees
   * - The write left east before the snoop was taken, and its GO is taken after the snoop
     - The snoop is answered with ``sr_hit`` high, after the write's GO
   * - The write was taken at the west port after the snoop's response left
     - The snoop did not see it
   * - The snoop is taken while the write is inside the block and has not yet left east
     - Either outcome: ``sr_hit`` low, before or after the write leaves east, or the write leaves,
       its GO is taken, and then the snoop is answered with ``sr_hit`` high

A snoop waits only for the writes that were pending when it looked. Later writes to its line do not
lengthen its wait.

A GO and a snoop to one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A snoop that waits for a write is answered after that write's GO has been taken, never before. A snoop
taken in the same cycle as the GO of the last pending write to its line, or after it, may be answered
with ``sr_hit`` high or low. If high, its response follows without any further action of the host.

Snoop answer order
~~~~~~~~~~~~~~~~~~

Responses for one line leave in the order in which the snoops were taken. A snoop that finds no
pending write but follows an earlier snoop to its line that has not yet been answered is answered
after it, with ``sr_hit`` low. Responses for different lines leave in any order. Immediate answers
(no pending write) leave ahead of answers for snoops that waited (Design review, R2-5).

Reset
-----

A core reset ends, for the logic behind it, at the third rising edge of ``core_clk`` after
``core_rst_n`` rises, and an ``hclk`` reset at the second rising edge of ``hclk`` after ``hresetn``
rises. The cycle that begins there is the first cycle after the reset. The minimum lengths and what a
reset of one domain alone does are given in Specification, Resets.

A core reset starts at the fall of ``core_rst_n``, but the ports follow it only at the rising
``core_clk`` edges after that. ``desc_ready`` falls at the first edge and the east readies and credits
at the second, because the top's units take the reset from registers of their own. A transfer taken
at those first two edges is dropped. Since ``core_rst_n`` is asserted only together with the link
layer's reset, the link layer offers nothing then. The table below holds from the third edge.

.. list-table:: Core ports around a core reset
   :header-rows: 1

   * - Port
     - During the reset
     - After the reset
   * - ``desc_ready``
     - low
     - low for at least 128 more cycles, until the count macros are zeroed
   * - ``go_ready``
     - low
     - low in the first cycle, then as usual
   * - ``snp_credit``
     - low
     - low in the first cycle, then grants counted from zero
   * - ``iw_credit``
     - ignored
     - counted from the first cycle, from zero
   * - ``snp_valid``, ``go_valid``, ``desc_valid``
     - ignored, no error
     - as usual
   * - ``iw_valid``, ``sr_valid``, ``fc_valid``
     - low
     - low until there is something to send
   * - ``err_link``, ``err_descriptor``
     - low
     - low until a new error
   * - AHB-Lite, core-dependent registers
     - ERROR once the register file sees the reset (Register access)
     - ERROR until the register file sees the reset released (Register access), then as usual with
       counters at zero

``core_rst_n`` is asserted only together with the link layer's reset (Design review, R2-2). After it
no GO or snoop for a write issued before the reset is delivered, and credits restart from zero on both
sides.

While ``hresetn`` is asserted ``hreadyout`` is high, ``hresp`` is OKAY and the AHB-Lite master must
drive ``htrans`` IDLE. The master must not start a transfer before the first cycle after the ``hclk``
reset, which holds for a master released by the same ``hresetn`` through a two-flop synchronizer. A
transfer in that first cycle is carried out normally. A transfer started earlier, while the register
file is still in reset, changes no register. A reset of ``hclk`` alone does not touch the core ports.

Latency
-------

The write latency is counted from the rising edge at which a plain write's descriptor is taken at the
west port to the rising edge after which ``iw_valid`` is high for it. The snoop latency is counted from
the rising edge at which a snoop is taken to the rising edge after which ``sr_valid`` is high with its
response. The bounds are 7 cycles for a plain write and 6 cycles for a snoop to a line with no pending
write. The design takes 4 cycles for a plain write and 5 for a snoop miss. The conditions under which each bound holds are given in
Specification, Latency bounds.

Partition ports
---------------

The hardened partitions are instantiated without parameter overrides. Every port is on ``core_clk``.
``rst_n`` is the synchronized core reset, synchronous and active low. ``scan_out`` is tied low in the
RTL and the chains are stitched in the flow.

.. list-table:: ``epoch_engine``
   :header-rows: 1

   * - Group
     - Port
     - Direction
     - Width
     - Link
   * - control
     - ``core_clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - clock, reset, scan
   * - control
     - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - scan
   * - west
     - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 64
     - valid/ready, as at the top
   * - west
     - ``fc_valid``, ``fc_ready``, ``fc_domain``, ``fc_epoch``
     - out, in, out, out
     - 1, 1, 7, 2
     - valid/ready, as at the top
   * - plain writes
     - ``is_valid``, ``is_ready``, ``is_slice``, ``is_addr``, ``is_domain``, ``is_epoch``, ``is_flag``
     - out, in, out, out, out, out, out
     - 1, 1, 2, 46, 7, 2, 1
     - valid/ready, intake order, ``is_flag`` marks a flag that skipped the queue
   * - flag releases
     - ``fr_valid``, ``fr_slice``, ``fr_addr``, ``fr_domain``, ``fr_epoch``
     - out
     - 1, 2, 46, 7, 2
     - valid for one cycle a flag, always taken, at most two a slice without ``fr_done``
   * - flag status
     - ``fr_done``, ``flag_inside``
     - in, in
     - 4, 1
     - from top registers: a released flag entered slice s (``fr_done[s]``, pulse), a slice holds a flag
   * - retires
     - ``rt_valid``, ``rt_domain``, ``rt_epoch``
     - in
     - 1, 7, 2
     - one a cycle at most, never refused
   * - errors
     - ``err_desc_type``, ``err_desc_bits``
     - out
     - 1 each
     - one-cycle pulses
   * - query
     - ``query_domain``, ``query_state``
     - in, out
     - 7, 10
     - ``query_state`` registered, as in ``QSTATE[9:0]``

``is_ready`` may be formed in the top from top registers and ``is_slice``.

.. list-table:: ``line_slice``
   :header-rows: 1

   * - Group
     - Port
     - Direction
     - Width
     - Link
   * - control
     - ``core_clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - clock, reset, scan
   * - control
     - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - scan
   * - writes
     - ``wr_valid``, ``wr_addr``, ``wr_domain``, ``wr_epoch``, ``wr_flag``
     - in
     - 1, 46, 7, 2, 1
     - credited, ``WR_CREDITS``
   * - writes
     - ``wr_credit``
     - out
     - 1
     - credit return, registered
   * - retires
     - ``rt_valid``, ``rt_ready``, ``rt_domain``, ``rt_epoch``
     - out, in, out, out
     - 1, 1, 7, 2
     - valid/ready
   * - issued writes
     - ``iw_valid``, ``iw_ready``, ``iw_addr``, ``iw_tag``, ``iw_flag``
     - out, in, out, out, out
     - 1, 1, 46, 10, 1
     - valid/ready
   * - GO
     - ``go_valid``, ``go_tag``
     - in
     - 1, 10
     - credited, ``GO_CREDITS``
   * - GO
     - ``go_credit``
     - out
     - 1
     - credit return, registered
   * - snoops
     - ``sn_valid``, ``sn_addr``, ``sn_id``
     - in
     - 1, 46, 8
     - never refused
   * - immediate answers
     - ``sr_valid``, ``sr_ready``, ``sr_id``
     - out, in, out
     - 1, 1, 8
     - valid/ready, hit always low
   * - queued answers
     - ``sq_valid``, ``sq_ready``, ``sq_id``, ``sq_hit``
     - out, in, out, out
     - 1, 1, 8, 1
     - valid/ready
   * - status
     - ``err_go``
     - out
     - 1
     - one-cycle pulse, GO for a tag that is not pending
   * - status
     - ``occupancy``
     - out
     - 11
     - pending entries, registered

The slice has no snoop credit of its own, because the top bounds the snoops in the whole block.

Design review
=============

Before design work, the architecture (Sainfoin-FTR architecture) was reviewed by reviewers who had
no part in it and were given only the requirements and the architecture. They worked concrete cases
through it step by step, recomputed its budgets and reported only the faults that they could show
with a failing case. The architecture was then fixed. The changed architecture was reviewed again in
the same way, and that review's cases are rows R2-1 to R2-5.

The column on coverage names the bench runs (``+test=NAME`` of the top-level testbench), the protocol
models (Protocol models) and the sign-off checks that must cover each case. Their results are kept
in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - A write leaves east at once while snoop lookups to its bank keep its entry write in the write
       buffer. Its GO comes back over the shortest round trip and the GO read reaches the macro
       first and retires the previous occupant's domain and epoch.
     - high
     - The GO path also reads the write buffer by set and way.
     - ``+test=link`` (GOs at the shortest round trip during snoop bursts to one bank),
       pipeline model
   * - DR-02
     - One miss snoop a cycle to one bank takes its four macros in every cycle. Entry writes and GO
       reads to that bank never run, the write buffer and GO queue fill and only snoops move.
     - high
     - Snoop credits at most one every second cycle, and no macro read for a set with no pending way.
     - ``+test=link`` (misses to one bank at the credit limit with writes and GOs
       running, rates kept)
   * - DR-03
     - Drain checks at each fence's close and at each head advance share the ack pipeline with
       retires. A fence every eight writes needs 1.11 slots a cycle, and a bounded check queue can
       fill and wait on itself. With ``fc_ready`` low a full completion queue holds retires, then GOs,
       then snoop answers.
     - high
     - Balanced bits and head advance in flip-flops per domain, unreported completions counted per
       domain and reported round robin, a fence waits while three epochs are closed and unreported.
       The ack pipeline takes only retires.
     - ``+test=order`` (all 128 domains, three epochs each, ``fc_ready`` low),
       ``+test=order`` with a fence every eight writes, pipeline model
   * - DR-04
     - A write that waits on a full set uses up its slice's credits and stops the in-order steering
       for every slice. At a 512-cycle GO round trip the write rate falls to about 0.87, and a line
       written five times within one round trip stops the block.
     - high
     - A four-entry set-conflict buffer in each slice. Later writes to the same set follow it there.
     - ``+test=workload`` at a 512-cycle round trip, ``+test=link`` (one line five times in
       a round trip)
   * - DR-05
     - Sixteen snoops held on one line fill slice 0's queue, a 17th snoop to slice 0 waits in the top,
       and a miss to slice 1 behind it waits for a GO under the host's control. Wake-up answers from
       three slices can also hold a miss in the merge for three cycles, 8 against 6.
     - high
     - At most ``SNOOP_QUEUE_DEPTH`` snoops in the block from credit to answer, and immediate answers
       ahead of queued ones in the slice and in the merge.
     - ``+test=link`` (``SNOOP_QUEUE_DEPTH`` hits to one line, then misses to each slice),
       ``+test=latency`` with a full queue and wake-up bursts
   * - DR-06
     - A flag of one domain waits a round trip at the head of a single flag FIFO. Flags of other
       domains that are free to go wait behind it, and after 64 flags intake stops for every domain.
     - medium
     - One linked list a domain in the flag macro, released round robin among domains whose first
       flag is free.
     - ``+test=order`` (one domain's flag waits while another streams flags)
   * - DR-07
     - A flag takes an intake slot and later a steering slot. Three writes and a flag then run at
       0.8 writes a cycle. If releases go ahead of new descriptors, 64 released flags delay a plain write
       to 69 cycles.
     - medium
     - A two-entry release buffer per slice, entered in cycles in which no plain write is steered.
     - ``+test=workload`` with flags, ``+test=latency`` while flags release
   * - DR-08
     - A core reset alone during a counter snapshot leaves ``hreadyout`` low for the whole reset,
       and AHB-Lite has no time-out. A one-cycle error pulse passes a two-flop synchronizer into
       ``hclk`` only about half the time.
     - medium
     - Sticky error bits in ``core_clk`` that cross as levels, a four-phase handshake for the clear,
       the core reset synchronized into ``hclk`` with ERROR answers while it is set, and minimum reset
       lengths of 10 ns. The mask crosses as one word under a four-phase handshake of its own.
     - ``+test=resets`` (each reset alone and both together at the minimum length, with an access in
       the first cycle after), ``+test=handshake_resets`` (each reset in each cycle of a handshake),
       ``+test=errors``
       (errors injected under traffic)
   * - DR-09
     - At an estimated 1.4 to 1.7 W/mm2, one feed point a bump at a 50 um pitch gives about 2.3 to
       2.9% drop at the top against its 2.0% share. M8 runs the same way as the partitions' M6
       supply pins, so the two can't meet without M7.
     - medium
     - Each bump is given as points on the M9 straps under its 16 um pad, and M6 is joined to M8
       through M7 at a fixed pitch on reserved tracks.
     - Sign-off drop check of ``fence_tracker``, base and second revision
   * - DR-10
     - With 1,250 ps port budgets on a 2,500 ps ``hclk``, a registered address phase can change
       ``hreadyout`` only one cycle into the data phase, and holding it low when idle breaks the
       zero-wait answer to IDLE.
     - medium
     - ``hsel``, ``htrans`` and ``hready`` feed the ``hreadyout`` and ``hresp`` registers directly,
       with 1,175 ps available. Transfers take one wait state.
     - ``+test=ahb`` (IDLE, back-to-back read and write, read after write to one register)
   * - DR-11
     - The kit's ``fakeram7_128x64`` model is an empty stub, and the ``fakeregfile`` models have
       single-port ports and OR each write into the word, so the zeroing after reset would clear
       nothing.
     - medium
     - The project's own models of all three macros, written from their Liberty and LEF.
     - Sign-off macro check, every bench run on those models
   * - R2-1
     - A flag to a line is held for an older epoch while a later plain write to the same line leaves
       at once. The flag is written after it, so the line ends with the older data.
     - medium
     - None in the design, because holding plain writes behind flags would cost the write rate.
       Settled in the specification: a later plain write may overtake a held flag to its line, and
       the transmit engine waits for the completion of the flag's epoch before rewriting that line.
     - ``+test=order`` (the order is one that the specification permits), message model
   * - R2-2
     - After a core reset a GO or snoop for a write issued before it arrives. Its tag may now name a
       new write, which it would retire, draining that write's epoch early.
     - high
     - None in the design. Settled in the specification as the reset rule: ``core_rst_n`` is asserted
       only together with the link layer's reset, nothing for an earlier write is delivered
       afterwards, and credits restart from zero on both sides.
     - ``+test=resets`` (link model reset with the block, traffic before and after),
       message model
   * - R2-3
     - A released flag enters its slice only in a cycle with no plain write. Under a sustained
       stream of plain writes that cycle never comes. The flag's epoch then never drains and the
       domain's fences never complete.
     - medium
     - Flag aging. A released flag that has waited 32 cycles takes its slice's next entry slot ahead
       of new descriptors.
     - ``+test=order`` (release under a full-rate plain stream), message model
   * - R2-4
     - With the slice and bank on the high fold bits, sequential lines stay in one slice and one
       bank, and every entry write and GO read lands on way 0, one single-port macro. A sequential
       stream runs at half rate.
     - high
     - New fold split, slice = ``fold[1:0]`` and set = ``{fold[2], fold[9:3]}``.
     - ``+test=order`` (sequential stream at full rate), ``+test=workload``
   * - R2-5
     - A slice with one answer port sends a queued answer that has just been woken ahead of a miss.
       A burst of wake-ups then delays the miss past the 6-cycle bound.
     - high
     - A separate port for queued answers (``sq_*``), so an immediate answer never waits for a
       queued one in the slice.
     - ``+test=latency`` with wake-up bursts, ``+test=link``

Later findings
--------------

The following faults were found after the reviews, by the protocol models and the top-level
testbench, and fixed in the design. The fixes have not had a separate review of the kind described
above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L-01
     - Plain write P2 to line A waits for a write credit of its slice. Flag F to line A, taken in
       after P2, is released at once and ages in its release buffer. When the credit returns the
       aged flag goes first and is issued east ahead of the older P2, whose data then overwrites the
       flag.
     - high
     - An aged flag yields to a plain write to its own line waiting at the engine's output.
     - message model (``messages_ordering``, and the variant without the rule fails)
   * - L-02
     - Three epochs of one domain are closed and unreported, the oldest completion waits in the
       ``fc_*`` register with ``fc_ready`` low. The unreported count had already dropped, so a
       fourth fence was taken and writes behind it were issued into a slot still in use.
     - high
     - The unreported count drops only when the completion leaves the block.
     - ``+test=order``, the engine's unit bench
   * - L-03
     - With one flag in 64 descriptors and one fence in 256, every flag took an intake slot and
       later a steering slot, and aged flags took slots from the plain stream. The write and GO
       rates were 98.77% against 99%.
     - medium
     - A flag whose epoch is already the head of its domain, with no earlier flag of the domain
       anywhere in the block, goes down the plain path in intake order.
     - ``+test=workload``
   * - L-04
     - Two flags of one domain to different sets of one slice. The first waits in the set-conflict
       buffer for a free way while the second is allocated and issued ahead of it.
     - medium
     - Each slice holds at most one flag at a time. A flag for a slice that already holds one waits
       at the steering.
     - ``+test=order`` (seeds 7, 9 and 14 showed it before the fix; the bench's run list uses seed 1)
   * - L-05
     - The synchronized core reset enters a partition at the end of its 550 ps input budget and
       reaches about 4,000 flip-flops through a chain of buffers. At placement the engine's reset
       paths missed setup by 134 ps (1,467 endpoints after the clock tree).
     - medium
     - Each partition registers ``rst_n`` at its port and resets its logic a cycle later. The
       engine's west port registers keep the direct reset, so no descriptor is taken and no
       completion offered in the first cycle of a reset.
     - ``+test=resets``, ``+test=handshake_resets``, ``+test=ahb`` (port checks during reset)
   * - L-06
     - A GO clear is formed by shifting its valid bit by the way bits of its tag. Before the first
       GO the tag is unknown in four-state simulation, so the shift gives an unknown mask even with
       the valid bit low. Pending bits and snoop masks then turn unknown and a snoop is never
       answered. Gates do not show this, but it hides real unknowns.
     - low
     - The masks are selected by the valid bit (five places in the slice).
     - four-state simulation (``make four-state``)
   * - L-07
     - Flag F1 meets a full set and waits in its slice's set-conflict buffer for a GO. Flag F2,
       released later into another slice, reaches the head of that slice's issue queue and must
       leave east after F1, so the queue stops. The slice returns no write credits, the in-order
       steering stops every slice, and the issued-write merge takes nothing for about 220 cycles.
       The workload run's write rate falls to 97.35% (seed 20) and 98.09% (seed 7) of 30 seeds.
     - high
     - Flags no longer leave east in one order over all slices. No two slices hold flags of one
       domain, a released flag enters only when its domain has none in the slices, and the merge
       takes a flag as soon as it reaches its slice's output (Top logic, Steering). The change had
       the review below (rows F-1 to F-10).
     - ``+test=workload`` at seeds 1, 7 and 20, the 30-seed sweep (Bench seed sweep, run record),
       ``+test=flags`` case (c), message model
   * - L-08
     - The top's tree is balanced against the partitions' insertion delay (266 ps at SS in a slice),
       so its registers sit 590 to 950 ps down the tree, while its clock gates hang near the root.
       The core reset leaves one synchronizer flop for about 1,300 flops and every clock gate's
       enable, and misses the gates' setup by 0.56 ns. The reset input's 1.25 ns bound counts from
       the late mean arrival and misses too.
     - high
     - Each unit of the top takes the core reset from a register of its own, so the top leaves
       reset with the partitions, one core edge later than before. The top's clock is distributed
       by hand to a tap for each strip of top logic and one for the partitions' clock pins, the
       early branches are padded to the latest, and clock gates are moved up their trees until
       their registers arrive with the plain ones (Floorplan, Clock tree).
     - ``+test=resets`` (ports during and after reset), the top's layout flow
       (Top routed, run record)
   * - L-09
     - The top samples ``desc_valid``, ``desc_ready``, ``fc_valid``, ``fc_ready`` and the
       descriptor's upper bits for its event counters, and buffers every west port. The pins and the
       engine's west pins lie west of the engine, and the only rows near them were in the west
       channel, east of it. No signal crosses the engine from west to east below M8, so the first
       global route of the top overflowed on 10,902 edges over the engine.
     - high
     - A column of rows 3.24 um wide west of the engine holds the west ports' buffers and the cells
       that read those ports. Global placement puts them level with their pins and keeps every
       other cell out of the column, and the column has a clock tap of its own.
     - the top's global route (no overflow)

Review of the flag change
-------------------------

The fix of L-07 changes the architecture, so it had a review of the same kind, from the requirements
and the specification alone. The message model, extended to two slices and to the engine's skid entry
in the same step, found F-1 and F-2 on its own as well. Rows F-1 to F-9 are that review's cases, and
F-10 was found by the bench's case for L-07.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F-1
     - A flag that skips the queue lands in the engine's skid entry behind a stalled plain write, where
       the top can't see it. A flag of another domain is released and enters the skipped flag's slice,
       where it waits for a way. The skipped flag then reaches ``is_*`` and waits for its slice to be
       free of flags, and every plain write waits for a GO round trip. Had the released flag been of
       the same domain, it would have left east ahead of the older skipped flag.
     - high
     - A released flag does not enter a slice in the cycle after one in which ``is_*`` waited, since
       only such a cycle can load the skid, nor while a flag is on ``is_*``.
     - message model (the variant without the rule fails), ``+test=flags`` case (b)
   * - F-2
     - A plain write to line L waits in the skid behind a write that has no credit. A flag to L is
       released at once, enters its slice in a cycle in which no plain write is steered, and leaves
       east ahead of the older write.
     - high
     - As for F-1. The aged flag's yield to a write to its own line (L-01) still looks only at
       ``is_*``, which the rule makes enough.
     - message model, ``+test=flags`` case (a)
   * - F-3
     - Read as one order per slice, the release order would let a domain's second flag enter an idle
       slice ahead of its first. Read as one order over all slices, a released flag whose domain
       already has a flag in a slice, or whose slice holds a flag, holds back every later released
       flag. Once a slice's release buffer is full the engine's release output waits, the flag queue
       fills and the descriptor input stops.
     - medium
     - Only the flags of one domain keep their release order, through a count in each buffered flag
       of the older released flags of its domain. Any other released flag can enter, from either
       entry of its slice's buffer (Top logic, Steering). The engine holds a release credit for each
       entry of each slice's buffer and passes over the domains whose first flag is for a slice with
       no credit (Flag queue and release), so flags for a slice whose buffered flags can't enter wait
       in the flag queue, and the flags for other slices are released past them.
     - ``+test=flags``, ``flags_past_waiting`` (with a flag waiting for a way in slice 0 and then 3,
       and a flag of another domain for that slice and a second flag of the waiting flag's domain for
       the next slice held behind it, 37 of 37 flags of new domains leave within 43 cycles of
       intake), ``+test=order``, ``flags_past_full_release`` (a flag waits for a way in slice 2 while
       one flag in 48 descriptors is released for each slice in turn, 42 of 42 flags for the other
       slices leave within 43 cycles of intake and 14 wait for slice 2), case (d)
       (``FIGURE flag_release_order_wait_cycles``, 44 cycles at seed 1), the engine's and the
       steering's testbenches (release credits), message model (``no_release_order`` fails),
       pipeline model (``no_pipeline_release`` and ``no_release_credit`` fail, ``pipeline_credits``
       reaches a release past a slice with no credit)
   * - F-4
     - A domain's flags pass the slices one at a time, one every four cycles, and flags of random
       domains and slices would run at about 0.6 writes a cycle if every descriptor were a flag.
     - medium
     - None. The rates are stated in the specification. The sustained rate is met with a flag in 64
       descriptors (``+test=workload``, lowest write rate 99.33% over 30 seeds).
     - ``+test=order`` (150 flags of one domain within four cycles each), ``+test=workload``
   * - F-5
     - Four flags of four domains age in consecutive cycles and take four steering slots, and a plain
       write behind them takes 8 cycles against 7.
     - medium
     - None. The bound holds for writes that no aged flag delays (Latency bounds), as since R2-3.
     - ``+test=latency`` (one cycle allowed for each flag issued meanwhile)
   * - F-6
     - A snoop is decided for the queue in the cycle in which the GO of its last way is cleared. The
       specification cleared ways only from waiting masks, so the snoop could wait for ever.
     - low
     - The slice already clears the way from the mask being decided. The specification now says so.
     - ``+test=slices`` (GO sweep): in every slice, a snoop to a line with one to three pending ways,
       taken from four cycles before the GO of the last way to four after, and a second snoop behind
       it. Each is answered in order, within 16 cycles, and with hit high only if taken before that
       GO. The sweep fails unless a snoop taken at the edge of that GO is answered as a miss, which
       only a clear in the cycle of its decision allows. Each run of the sweep has 12 such snoops, and
       the other runs of the top's and the slice's run lists have none.
   * - F-7
     - If ``flag_inside`` reached the engine a cycle after ``fr_done`` had taken the flag out of the
       release count, a flag could skip the queue while a flag sat in a slice.
     - low
     - The top raises both in the cycle after the flag enters, so they overlap. The specification
       now states it.
     - message model (bypass conditions), ``+test=order``
   * - F-8
     - At the first edges after ``core_rst_n`` falls, ``desc_ready`` and ``go_ready`` still show their
       old values, so a transfer is taken and dropped, while the interface said the ports were low
       during the reset.
     - low
     - The interface now states that the ports fall at the first and second edges and that transfers
       there are dropped. The link layer is in reset with the core then.
     - ``+test=resets`` offers a descriptor of each type and the GO of a pending write at the first
       and second edges of a core reset. It checks that ``desc_ready`` is still high at the first
       edge and ``go_ready`` at both, that the ports are low from the third edge, and that nothing of
       these transfers is issued, retired, completed, counted or flagged as an error after the reset.
   * - F-9
     - The first sizes of the floorplan came before the first synthesis and were too small for the
       measured cell counts.
     - low
     - The outlines were derived again from the synthesized sizes (Floorplan), and they are now
       the locked outline goals.
     - sign-off ``goals`` (``die_area_um2``) at every level
   * - F-10
     - Found by the bench's L-07 case. While one domain's flag waits in a slice for a way, no flag can
       skip the queue, since the engine's bypass needs every slice free of flags. Each flag of another
       domain then takes an intake slot and later a steering slot, and the descriptor rate falls to
       97.95% with one flag in 48 descriptors (99.25% with one in 128) for as long as the wait lasts.
     - medium
     - None in this revision. The bypass could allow flags in slices of other domains, which would
       change the engine's bypass rules and the protocol models' checks of them. The rate is stated in
       the interface.
     - ``+test=flags`` case (c)

The review also worked these cases through and found them sound: a flag that skips the queue never
passes an older flag of its domain that is queued, released, in a slice or on ``is_*``; two flags of one
domain and one epoch released back to back; release against the 2-bit epoch wrap; a fence straight
after a write of its domain; issue and ack forwarding on one slot; the unreported count; the aged
flag's yield without deadlock; a flag waiting for a way depends only on GOs of issued writes; a flag
behind an older write to its line already in the slice; per-line snoop order; the reset release
edges; the port budgets across a channel; and the outline with its north strip.

Port and crossing faults
------------------------

Faults P-1 to P-5 were found at the ports after release 1.0 and fixed in the top and in
``line_slice``. Each fix had a review of the kind described above, from the specification and the
RTL, with scratch simulations outside the repository. Those reviews found P-6 to P-8 in the fixes, and
P-9 in the design before them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P-1
     - Every snoop credit is held. A response frees one, and ``snp_credit`` rises for it three
       cycles later. A snoop sent in the cycle before, with no credit, is judged a cycle after it was
       on the pins, finds the credit being granted and is answered. The snoop then sent on that
       credit is dropped as one without a credit and never answered.
     - high
     - The check leaves out the grant shown in the judging cycle (``link_credits > snp_credit``).
     - ``+test=errors``, ``snoop_before_grant``
   * - P-2
     - Sets A and B of one slice are full, and a fifth write of each waits in the set-conflict
       buffer, A's first. A GO frees a way of B. B's write stays behind A's entry until A gets a way,
       and with a flag at the head later writes to other full sets fill the buffer and stop the
       descriptor input.
     - high
     - The buffer offers the oldest entry that may try among the first entries of their sets,
       chosen a cycle ahead (Write path).
     - ``+test=slices``, ``conflict_other_set`` and ``conflict_four_sets``; the slice's own
       testbench, ``test_conflict_pass``
   * - P-3
     - A flag waits in slice s for a way, and a flag of another domain is released for s. Every
       later released flag waits behind it in one release order, the release buffers and the flag
       queue fill, and the descriptor input falls to 56% to 59%.
     - high
     - Only a domain's flags keep their release order (F-3).
     - ``+test=order_flags``, ``flags_past_waiting``
   * - P-4
     - ``core_rst_n`` falls during an access to a core-dependent register. The register file's view of
       it was cleared asynchronously and fed the next state of ``phase``, ``hresp``, ``hreadyout``
       and ``commit``, so a fall inside the capture window of some of them left a lost write
       answered OKAY, a three-cycle ``hresp`` or an ERROR with the write taking effect.
     - high
     - The view is a two-flop synchronizer without a clear, so every ``hclk`` register takes the
       fall at one edge (Crossings).
     - ``+test=resets_handshakes``, ``access_at_core_reset_fall`` (16 falls in the address phase and
       the wait state)
   * - P-5
     - ``ERR_MASK`` changes from 5'b00001 to 5'b00010 with status bits 0 and 1 set. The mask bits
       crossed one by one, and a core cycle that sees 5'b00011 drops ``err_link`` for a cycle.
     - medium
     - The mask crosses as one word under a four-phase handshake (Errors).
     - ``+test=errors``, ``mask_rewrite_keeps_errors``, and the register file's testbench,
       ``mask_rewrite``, each run with a synchronizer model that takes a changing input one edge
       late at random (``make bench-sync``, ``make unit-regs-sync``). Without it every bit resolves
       at one edge and neither case can fail.
   * - P-6
     - Found in the fix of P-5. The core's copy of the mask had no reset and was loaded only by a
       crossing, which can't start before both resets end. After power-up, or during an ``hclk``
       reset, ``err_link`` was unknown, or held low by a stale mask, for the whole ``hclk`` reset.
     - high
     - The core sees the ``hclk`` reset through a synchronizer of its own and clears its copy while it
       lasts, as ``ERR_MASK`` is cleared.
     - ``+test=errors``, ``error_in_hclk_reset``
   * - P-7
     - Found in the fix of P-4. A ``QUERY`` write answered OKAY just before the register file sees a
       core reset has its request abandoned by the reset, and ``QSTATE[31]`` never rises.
     - medium
     - The query stays wanted until its answer returns and is sent again after the reset.
       The core's snapshot registers also take no copy during a core reset, since the register file
       can still take the copy until it sees the reset.
     - ``+test=resets_handshakes``, ``access_at_core_reset_fall`` polls ``QSTATE`` after each OKAY
   * - P-8
     - Found in the fix of P-3. The pick of the next released flag asked for its slice's credit in
       the cycle of the pick and again at entry. A credit that came back for one cycle at a time went
       to plain writes to other lines, and an aged flag never entered.
     - medium
     - An aged flag is picked without a credit and takes the slice's next one.
     - the steering's testbench, ``aged_flag_on_returning_credit`` (``make unit-steer``), since no
       run of the top-level bench makes this credit pattern
   * - P-9
     - Found by the same review, in the design before P-3. When the credit comes back in the cycle in
       which a plain write to the aged flag's slice waits on ``is_*``, the F-1 rule keeps released
       flags out in the next cycle and the write takes the credit. Repeated, this holds the aged flag
       back without limit.
     - low
     - None in this revision. It needs the slice's credit to return in exactly those cycles, and
       letting the flag in would break F-1, whose rule lives in the epoch engine's skid.
     - none

The reviews also worked these cases through and found them sound, in simulation where noted: a legal
snoop in the very cycle of its grant and back-to-back snoops on banked credits (20 seeds of 200,000
cycles); the conflict buffer's pick against a push, a clear and a failed try in the same cycle, a pop
from every slot and a full buffer (50 seeds of 300,000 cycles, with the pending vector checked every
cycle); the older-flag counts, the second pick, the F-1, F-2 and L-01 rules, one flag per slice and
one slice per domain (480 runs of a bench of ``ftr_steer``); and the register file's answers around
resets of either domain at random phase, with accesses in the first cycle after each reset (64 runs,
about 120,000 core resets).

The reviews also checked and found sound the forwarding on issued-count copies A and B, the race
between a fence and the last retire of its epoch, the per-line snoop order, the tag and fold widths,
the macro stages at the slow corner (compare about 0.57 ns and counter update about 0.62 ns of
1.25 ns), 200 um of M7 at about 36 ps, the pins and tracks on the slice edges and in the west channel,
and the 12 scan chains. These figures are estimates from the review, not measurements.

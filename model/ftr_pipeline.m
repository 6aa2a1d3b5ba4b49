const
  DOMAINS: 2;
  EPOCHS: 4;
  SLICES: 2;
  WAYS: 2;
  LINES: 2;
  COUNT_MOD: 4;
  OUTSTANDING_LIMIT: 3;
  SLICE_IN_DEPTH: 2;
  WRITE_BUFFER_DEPTH: 2;
  GO_QUEUE_DEPTH: 2;
  SNOOP_LIMIT: 2;
  FLAG_SLOTS: 2;
  RELEASE_DEPTH: 2;
  FLAG_IDS: 2;
  WRITE_LIMIT: 8;
  -- bypasses under test
  GO_READ_BYPASS: true;
  ACK_FORWARDS_ISSUE: true;
  FLAG_BYPASS: true;
  -- renumber each slot's counts from its acked count and forget the words
  -- of free ways, which changes nothing that the checks can see
  REDUCE_STATE: false;
  -- flag rules of the engine and the steering, each switched off by one variant
  BYPASS_SEES_PUSH_STAGE: true;
  BYPASS_WAITS_FOR_RELEASED: true;
  BYPASS_WAITS_FOR_SLICES: true;
  BYPASS_WAITS_FOR_IS_FLAG: true;
  AGED_FLAG_YIELDS: true;
  ONE_FLAG_PER_SLICE: true;
  ONE_SLICE_PER_DOMAIN: true;
  RELEASE_DOMAIN_ORDER: true;
  RELEASE_WAITS_FOR_IS_FLAG: true;
  RELEASE_WAITS_AFTER_IS_WAIT: true;
  RELEASE_WAITS_AFTER_IS_FLAG: true;
  RELEASE_CREDITS: true;
  -- traffic a run may switch off
  SNOOP_TRAFFIC: true;
  FENCE_TRAFFIC: true;
  FENCE_DOMAINS: 2;
  FLAG_TRAFFIC: true;
  FLAG_DOMAINS: 2;
  PLAIN_DOMAINS: 2;

type
  domain_t: 0..DOMAINS-1;
  epoch_t: 0..EPOCHS-1;
  slice_t: 0..SLICES-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  count_t: 0..COUNT_MOD-1;
  outstanding_t: 0..COUNT_MOD;
  seq_t: 0..FLAG_IDS-1;
  backlog_t: 0..WRITE_LIMIT;
  kind_t: enum { PLAIN, FENCE, FLAG };

  word_t: record
    line: line_t;
    domain: domain_t;
    epoch: epoch_t;
    flag: boolean;
  end;

  -- seq numbers the flags of a domain in intake order and is reference
  -- state, not built
  write_t: record
    valid: boolean;
    slice: slice_t;
    word: word_t;
    seq: seq_t;
  end;

  buffered_t: record
    way: way_t;
    word: word_t;
  end;

  update_t: record
    valid: boolean;
    domain: domain_t;
    epoch: epoch_t;
    value: count_t;
  end;

  pick_t: record
    valid: boolean;
    domain: domain_t;
    slice: slice_t;
  end;

  -- a buffered flag: head (slot 0) or tail of its slice's release buffer
  slot_t: 0..RELEASE_DEPTH-1;
  older_t: 0..SLICES*RELEASE_DEPTH;

  steer_pick_t: record
    valid: boolean;
    slice: slice_t;
    slot: slot_t;
  end;

  snoop_t: record
    valid: boolean;
    line: line_t;
    mask: array [way_t] of boolean;
    hit: boolean;
    waited: boolean;
    rank: 0..SNOOP_LIMIT;
  end;

  flag_ref_t: record
    live: boolean;
    slice: slice_t;
    line: line_t;
    older: backlog_t;
  end;

var
  -- west input register
  west: record
    valid: boolean;
    kind: kind_t;
    slice: slice_t;
    line: line_t;
    domain: domain_t;
  end;

  -- epoch engine tables
  tail: array [domain_t] of epoch_t;
  head: array [domain_t] of epoch_t;
  unreported: array [domain_t] of 0..EPOCHS-1;
  balanced: array [domain_t] of array [epoch_t] of boolean;
  copy_a: array [domain_t] of array [epoch_t] of count_t;
  copy_b: array [domain_t] of array [epoch_t] of count_t;
  acked: array [domain_t] of array [epoch_t] of count_t;
  report_next: domain_t;
  completion: record
    valid: boolean;
    domain: domain_t;
    epoch: epoch_t;
  end;

  -- is_* register and its skid entry
  is_out: write_t;
  is_skid: write_t;

  -- issue pipeline, write stage
  issue: record
    valid: boolean;
    domain: domain_t;
    epoch: epoch_t;
    read_a: count_t;
  end;
  issue_last: update_t;

  -- flag queue: push stage, lists kept in intake order, release pick,
  -- grant, read stage, the fr_* output and a release credit for each entry
  -- of a slice's release buffer
  push_stage: write_t;
  flag_queue: array [0..FLAG_SLOTS-1] of write_t;
  flag_count: 0..FLAG_SLOTS;
  pick: pick_t;
  pick_last: domain_t;
  grant: pick_t;
  flag_read: write_t;
  fr_out: write_t;
  release_credit: array [slice_t] of 0..RELEASE_DEPTH;
  released: 0..SLICES*RELEASE_DEPTH+4;

  -- ack pipeline
  retire: record
    valid: boolean;
    domain: domain_t;
    epoch: epoch_t;
  end;
  ack: record
    valid: boolean;
    domain: domain_t;
    epoch: epoch_t;
    read_acked: count_t;
    read_b: count_t;
  end;
  ack_last: update_t;

  -- top steering: write credits of slice 0, release buffers with the age
  -- of each flag and the count of older buffered flags of its domain, the
  -- registered pick, the flag bits of the slices
  credit_count: 0..SLICE_IN_DEPTH;
  credit_return: boolean;
  release: array [slice_t] of array [slot_t] of write_t;
  release_count: array [slice_t] of 0..RELEASE_DEPTH;
  release_aged: array [slice_t] of array [slot_t] of boolean;
  release_older: array [slice_t] of array [slot_t] of older_t;
  steer_pick: steer_pick_t;
  stalled: boolean;
  fr_done: array [slice_t] of boolean;
  holding: array [slice_t] of boolean;
  held_domain: array [slice_t] of domain_t;

  -- slice 1 stands in for the other slices: one entry that the
  -- environment issues east and retires when it likes
  other: record
    valid: boolean;
    issued: boolean;
    write: write_t;
  end;

  -- slice 0 tables
  slice_in: array [0..SLICE_IN_DEPTH-1] of write_t;
  slice_in_count: 0..SLICE_IN_DEPTH;
  pending: array [way_t] of boolean;
  macro: array [way_t] of word_t;
  write_buffer: array [0..WRITE_BUFFER_DEPTH-1] of buffered_t;
  write_buffer_count: 0..WRITE_BUFFER_DEPTH;
  write_turn: boolean;
  iw_out: record
    valid: boolean;
    way: way_t;
  end;
  go_queue: array [0..GO_QUEUE_DEPTH-1] of way_t;
  go_queue_count: 0..GO_QUEUE_DEPTH;
  go_done: record
    valid: boolean;
    way: way_t;
    word: word_t;
  end;

  -- snoop pipeline
  snoop_read: record
    valid: boolean;
    line: line_t;
    rank: 0..SNOOP_LIMIT;
  end;
  snoop_compare: record
    valid: boolean;
    line: line_t;
    rank: 0..SNOOP_LIMIT;
    read: boolean;
    data: array [way_t] of word_t;
  end;
  snoop_queue: array [0..SNOOP_LIMIT-1] of snoop_t;
  snoop_count: 0..SNOOP_LIMIT;
  queued_out: snoop_t;
  immediate: array [0..SNOOP_LIMIT-1] of snoop_t;
  immediate_count: 0..SNOOP_LIMIT;
  response_out: snoop_t;
  snoop_last_cycle: boolean;

  -- east side and reference state, not built
  host_pending: array [way_t] of boolean;
  owner: array [way_t] of write_t;
  unobserved: array [domain_t] of array [epoch_t] of outstanding_t;
  unacked: array [domain_t] of array [epoch_t] of outstanding_t;
  oldest: array [domain_t] of epoch_t;
  plain_out: array [slice_t] of array [line_t] of backlog_t;
  flag_ref: array [domain_t] of array [seq_t] of flag_ref_t;
  flag_next: array [domain_t] of seq_t;
  flag_expect: array [domain_t] of seq_t;
  flag_out: array [domain_t] of 0..FLAG_IDS;

-- functions

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_snoop(var s: snoop_t);
begin
  undefine s;
  s.valid := false;
end;

function closed_epochs(d: domain_t): 0..EPOCHS-1;
begin
  return (tail[d] + EPOCHS - head[d]) % EPOCHS;
end;

function set_has_pending(): boolean;
begin
  return exists w: way_t do pending[w] endexists;
end;

function buffered_index(w: way_t): 0..WRITE_BUFFER_DEPTH;
var found: 0..WRITE_BUFFER_DEPTH;
begin
  found := WRITE_BUFFER_DEPTH;
  for i := 0 to WRITE_BUFFER_DEPTH-1 do
    if i < write_buffer_count & write_buffer[i].way = w then found := i; endif;
  endfor;
  return found;
end;

function snoops_in_block(): 0..SNOOP_LIMIT+2;
var n: 0..SNOOP_LIMIT+2;
begin
  n := snoop_count + immediate_count;
  if snoop_read.valid then n := n + 1; endif;
  if snoop_compare.valid then n := n + 1; endif;
  if queued_out.valid then n := n + 1; endif;
  if response_out.valid then n := n + 1; endif;
  return n;
end;

function unanswered_snoops(l: line_t): 0..SNOOP_LIMIT;
var n: 0..SNOOP_LIMIT;
begin
  n := 0;
  for i := 0 to SNOOP_LIMIT-1 do
    if i < snoop_count & snoop_queue[i].line = l then n := n + 1; endif;
    if i < immediate_count & immediate[i].line = l then n := n + 1; endif;
  endfor;
  if snoop_read.valid & snoop_read.line = l then n := n + 1; endif;
  if snoop_compare.valid & snoop_compare.line = l then n := n + 1; endif;
  if queued_out.valid & queued_out.line = l then n := n + 1; endif;
  return n;
end;

function mask_empty(s: snoop_t): boolean;
begin
  return forall w: way_t do !s.mask[w] endforall;
end;

-- writes in the west register or taken and not yet acked, for the traffic
-- limit of a run
function writes_in_block(): 0..DOMAINS*EPOCHS*COUNT_MOD+1;
var n: 0..DOMAINS*EPOCHS*COUNT_MOD+1;
begin
  n := 0;
  for d: domain_t do for e: epoch_t do n := n + unacked[d][e]; endfor; endfor;
  if west.valid & west.kind != FENCE then n := n + 1; endif;
  return n;
end;

function flags_out(d: domain_t): 0..FLAG_IDS+1;
begin
  return flag_out[d] + (west.valid & west.kind = FLAG & west.domain = d ? 1 : 0);
end;

function is_flag(w: write_t): boolean;
begin
  return w.valid & w.word.flag;
end;

function queue_holds(d: domain_t): boolean;
begin
  return exists i: 0..FLAG_SLOTS-1 do i < flag_count & flag_queue[i].word.domain = d endexists;
end;

function first_queued(d: domain_t): 0..FLAG_SLOTS;
begin
  for i := 0 to FLAG_SLOTS-1 do
    if i < flag_count & flag_queue[i].word.domain = d then return i; endif;
  endfor;
  return FLAG_SLOTS;
end;

function flag_inside(): boolean;
begin
  return exists s: slice_t do holding[s] endexists;
end;

function queue_full(): boolean;
begin
  return flag_count + (push_stage.valid ? 1 : 0) = FLAG_SLOTS;
end;

-- intake bypass: a free flag goes out on is_* with the plain writes
function flag_bypass(d: domain_t): boolean;
begin
  return FLAG_BYPASS & head[d] = tail[d] & !queue_holds(d) &
    !(BYPASS_SEES_PUSH_STAGE & push_stage.valid & push_stage.word.domain = d) &
    (!BYPASS_WAITS_FOR_RELEASED | released = 0) &
    (!BYPASS_WAITS_FOR_SLICES | !flag_inside()) &
    (!BYPASS_WAITS_FOR_IS_FLAG | (!is_flag(is_out) & !is_flag(is_skid)));
end;

function west_accept(): boolean;
var d: domain_t;
begin
  if !west.valid then return false; endif;
  d := west.domain;
  if west.kind = FENCE then
    return closed_epochs(d) + unreported[d] < EPOCHS-1;
  elsif west.kind = PLAIN | flag_bypass(d) then
    return !is_skid.valid;
  else
    return !queue_full();
  endif;
end;

-- steering, from the top's registers and is_*

function credit_ok(s: slice_t): boolean;
begin
  if s = 0 then return credit_count > 0; endif;
  return !other.valid;
end;

function buffered_flags(): 0..SLICES*RELEASE_DEPTH;
var n: 0..SLICES*RELEASE_DEPTH;
begin
  n := 0;
  for t: slice_t do n := n + release_count[t]; endfor;
  return n;
end;

function slice_holds_flag_of(d: domain_t): boolean;
begin
  return exists u: slice_t do holding[u] & held_domain[u] = d endexists;
end;

-- a buffered flag that the pick may choose, from registers only. An aged
-- flag is picked without a write credit and waits there for the next one
function eligible(t: slice_t; i: slot_t): boolean;
begin
  return i < release_count[t] &
    (!RELEASE_DOMAIN_ORDER | release_older[t][i] = 0) &
    (!ONE_SLICE_PER_DOMAIN | !slice_holds_flag_of(release[t][i].word.domain)) &
    (!ONE_FLAG_PER_SLICE | !holding[t]) &
    (credit_ok(t) | release_aged[t][i]);
end;

function pick_entry(): write_t;
begin
  return release[steer_pick.slice][steer_pick.slot];
end;

function pick_free(): boolean;
begin
  return steer_pick.valid & !stalled &
    (!RELEASE_WAITS_FOR_IS_FLAG | !is_flag(is_out));
end;

function pick_urgent(): boolean;
begin
  if !steer_pick.valid then return false; endif;
  return release_aged[steer_pick.slice][steer_pick.slot] & pick_free() &
    !(AGED_FLAG_YIELDS & is_out.valid & is_out.slice = steer_pick.slice &
      is_out.word.line = release[steer_pick.slice][steer_pick.slot].word.line);
end;

function pick_credit(): boolean;
begin
  return steer_pick.valid & credit_ok(steer_pick.slice);
end;

function is_ready(): boolean;
var s: slice_t;
begin
  s := is_out.slice;
  return credit_ok(s) & !(pick_urgent() & pick_credit()) & !(pick_urgent() & steer_pick.slice = s) &
    !(is_out.word.flag & ONE_FLAG_PER_SLICE & holding[s]);
end;

function plain_go(): boolean;
begin
  return is_out.valid & is_ready();
end;

function flag_go(): boolean;
begin
  return pick_free() & pick_credit() & (pick_urgent() | !plain_go());
end;

-- the release pick of the engine's flag queue
function release_credit_ok(s: slice_t): boolean;
begin
  return !RELEASE_CREDITS | release_credit[s] > 0;
end;

-- a domain at its head epoch whose first flag's slice has no credit
function flag_waits_for_credit(d: domain_t): boolean;
var i: 0..FLAG_SLOTS;
begin
  i := first_queued(d);
  return i < FLAG_SLOTS & flag_queue[i].word.epoch = head[d] & !release_credit_ok(flag_queue[i].slice);
end;

function flag_request(d: domain_t): boolean;
var i: 0..FLAG_SLOTS;
begin
  i := first_queued(d);
  return i < FLAG_SLOTS & flag_queue[i].word.epoch = head[d] & release_credit_ok(flag_queue[i].slice) &
    !(grant.valid & grant.domain = d);
end;

-- a pick whose slice has lost its credit is dropped and picked again
function pick_ready(): boolean;
begin
  return pick.valid & release_credit_ok(pick.slice);
end;

-- popped flags for slice s in the read stage and on fr_*
function release_in_flight(s: slice_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if flag_read.valid & flag_read.slice = s then n := n + 1; endif;
  if fr_out.valid & fr_out.slice = s then n := n + 1; endif;
  return n;
end;

function done_count(): 0..SLICES;
var n: 0..SLICES;
begin
  n := 0;
  for t: slice_t do if fr_done[t] then n := n + 1; endif; endfor;
  return n;
end;

-- reference checks of a write that leaves east: a flag must be the oldest
-- flag of its domain still out, with no older plain write to its line left
-- and every older epoch of its domain observed
procedure epochs_before(d: domain_t; e: epoch_t; message_release: boolean);
var before: boolean; x: epoch_t;
begin
  before := true;
  for k := 0 to EPOCHS-1 do
    x := (oldest[d] + k) % EPOCHS;
    if x = e then before := false; endif;
    if before then
      if message_release then
        assert unobserved[d][x] = 0 "flag released before an older epoch of its domain drained";
      else
        assert unobserved[d][x] = 0 "flag left before an older epoch of its domain drained";
      endif;
    endif;
  endfor;
end;

procedure leave_east(w: write_t);
var d: domain_t; s: slice_t; l: line_t;
begin
  s := w.slice;
  l := w.word.line;
  d := w.word.domain;
  if w.word.flag then
    assert flag_ref[d][w.seq].live "flag left east twice";
    assert w.seq = flag_expect[d] "flag order: flag left ahead of an older flag of its domain";
    assert flag_ref[d][w.seq].older = 0 "line order: flag left ahead of an older plain write to its line";
    epochs_before(d, w.word.epoch, false);
    undefine flag_ref[d][w.seq];
    flag_ref[d][w.seq].live := false;
    flag_out[d] := flag_out[d] - 1;
    flag_expect[d] := (flag_expect[d] + 1) % FLAG_IDS;
    if flag_out[d] = 0 then
      flag_next[d] := 0;
      flag_expect[d] := 0;
    endif;
  else
    -- plain writes to one line leave in intake order, so a flag with an
    -- older write still counted is passed by none younger than it
    plain_out[s][l] := plain_out[s][l] - 1;
    for dd: domain_t do for q: seq_t do
      if flag_ref[dd][q].live & flag_ref[dd][q].slice = s & flag_ref[dd][q].line = l & flag_ref[dd][q].older > 0 then
        flag_ref[dd][q].older := flag_ref[dd][q].older - 1;
      endif;
    endfor; endfor;
  endif;
end;

-- flags in a slice: slice 0 from its input to the merge, slice 1 until it issues
function slice_flags(s: slice_t): 0..SLICE_IN_DEPTH+1;
var n: 0..SLICE_IN_DEPTH+1;
begin
  n := 0;
  if s = 0 then
    for i := 0 to SLICE_IN_DEPTH-1 do
      if i < slice_in_count & slice_in[i].word.flag then n := n + 1; endif;
    endfor;
    if iw_out.valid & owner[iw_out.way].word.flag then n := n + 1; endif;
  elsif other.valid & !other.issued & other.write.word.flag then
    n := 1;
  endif;
  return n;
end;

function slice_holds_domain(s: slice_t; d: domain_t): boolean;
begin
  if s = 0 then
    return (exists i: 0..SLICE_IN_DEPTH-1 do
              i < slice_in_count & slice_in[i].word.flag & slice_in[i].word.domain = d endexists) |
           (iw_out.valid & owner[iw_out.way].word.flag & owner[iw_out.way].word.domain = d);
  endif;
  return other.valid & !other.issued & other.write.word.flag & other.write.word.domain = d;
end;

startstate
begin
  undefine west;
  west.valid := false;
  for d: domain_t do
    tail[d] := 0;
    head[d] := 0;
    unreported[d] := 0;
    oldest[d] := 0;
    flag_next[d] := 0;
    flag_expect[d] := 0;
    flag_out[d] := 0;
    for e: epoch_t do
      balanced[d][e] := true;
      copy_a[d][e] := 0;
      copy_b[d][e] := 0;
      acked[d][e] := 0;
      unobserved[d][e] := 0;
      unacked[d][e] := 0;
    endfor;
    for q: seq_t do
      undefine flag_ref[d][q];
      flag_ref[d][q].live := false;
    endfor;
  endfor;
  report_next := 0;
  undefine completion;
  completion.valid := false;
  clear_write(is_out);
  clear_write(is_skid);
  undefine issue;
  issue.valid := false;
  undefine issue_last;
  issue_last.valid := false;

  clear_write(push_stage);
  for i := 0 to FLAG_SLOTS-1 do clear_write(flag_queue[i]); endfor;
  flag_count := 0;
  undefine pick;
  pick.valid := false;
  pick_last := DOMAINS-1;
  undefine grant;
  grant.valid := false;
  clear_write(flag_read);
  clear_write(fr_out);
  for t: slice_t do release_credit[t] := RELEASE_DEPTH; endfor;
  released := 0;

  undefine retire;
  retire.valid := false;
  undefine ack;
  ack.valid := false;
  undefine ack_last;
  ack_last.valid := false;

  credit_count := SLICE_IN_DEPTH;
  credit_return := false;
  for s: slice_t do
    for i := 0 to RELEASE_DEPTH-1 do
      clear_write(release[s][i]);
      release_aged[s][i] := false;
      release_older[s][i] := 0;
    endfor;
    release_count[s] := 0;
    holding[s] := false;
    undefine held_domain[s];
    for l: line_t do plain_out[s][l] := 0; endfor;
  endfor;
  undefine steer_pick;
  steer_pick.valid := false;
  stalled := false;
  for t: slice_t do fr_done[t] := false; endfor;
  undefine other;
  other.valid := false;

  for i := 0 to SLICE_IN_DEPTH-1 do clear_write(slice_in[i]); endfor;
  slice_in_count := 0;
  for w: way_t do
    pending[w] := false;
    host_pending[w] := false;
    clear_write(owner[w]);
  endfor;
  -- the macros power up with arbitrary words, taken here as a plain write
  -- to line 0 in domain 0 and epoch 0
  for w: way_t do
    macro[w].line := 0;
    macro[w].domain := 0;
    macro[w].epoch := 0;
    macro[w].flag := false;
  endfor;
  undefine write_buffer;
  write_buffer_count := 0;
  write_turn := true;
  undefine iw_out;
  iw_out.valid := false;
  undefine go_queue;
  go_queue_count := 0;
  undefine go_done;
  go_done.valid := false;

  undefine snoop_read;
  snoop_read.valid := false;
  undefine snoop_compare;
  snoop_compare.valid := false;
  for i := 0 to SNOOP_LIMIT-1 do
    clear_snoop(snoop_queue[i]);
    clear_snoop(immediate[i]);
  endfor;
  snoop_count := 0;
  immediate_count := 0;
  clear_snoop(queued_out);
  clear_snoop(response_out);
  snoop_last_cycle := false;
end;

-- one clock cycle; the ruleset picks this cycle's inputs: the descriptor
-- (0 none, 1 plain, 2 fence, 3 flag) with its slice, line and domain, the
-- GO (way + 1, or 0), the snoop (line + 1, or 0), fc_ready, the buffered
-- flag that reaches the age limit (slice + SLICES * slot + 1, or 0), and
-- whether slice 1 moves
ruleset kind: 0..3; slice: slice_t; line: line_t; domain: domain_t; go: 0..WAYS; snoop: 0..LINES;
        fc_ready: boolean; age: 0..SLICES*RELEASE_DEPTH; step: boolean do
rule "cycle"
  (kind = 1 -> domain < PLAIN_DOMAINS & writes_in_block() < WRITE_LIMIT) &
  (kind = 2 -> FENCE_TRAFFIC & domain < FENCE_DOMAINS) &
  (kind = 3 -> FLAG_TRAFFIC & domain < FLAG_DOMAINS & writes_in_block() < WRITE_LIMIT & flags_out(domain) < FLAG_IDS) &
  (kind = 0 | kind = 2 -> slice = 0 & line = 0) &
  (kind = 0 -> domain = 0) &
  (go != 0 -> host_pending[go-1]) &
  (snoop != 0 -> SNOOP_TRAFFIC & !snoop_last_cycle & snoops_in_block() < SNOOP_LIMIT) &
  (fc_ready -> completion.valid) &
  (age != 0 -> (age - 1) / SLICES < release_count[(age - 1) % SLICES] &
                !release_aged[(age - 1) % SLICES][(age - 1) / SLICES]) &
  (step -> other.valid)
==>
var
  next_west_valid: boolean;
  d: domain_t;
  e: epoch_t;
  value: count_t;
  issue_write: update_t;
  ack_write: update_t;
  new_acked: count_t;
  seen_b: count_t;
  new_balanced: boolean;
  advance: array [domain_t] of boolean;
  reported: boolean;
  report_domain: domain_t;
  way: way_t;
  free_found: boolean;
  bank_snoop: boolean;
  do_write: boolean;
  do_read: boolean;
  read_way: way_t;
  read_word: word_t;
  index: 0..WRITE_BUFFER_DEPTH;
  cleared: array [way_t] of boolean;
  s: snoop_t;
  match: boolean;
  earlier: boolean;
  woken: boolean;
  next_issue_valid: boolean;
  next_issue_domain: domain_t;
  next_issue_epoch: epoch_t;
  next_read_a: count_t;
  taken: write_t;
  bypass: boolean;
  accepted: boolean;
  steer_plain: boolean;
  steer_flag: boolean;
  go_slice: slice_t;
  steered: write_t;
  entered: array [slice_t] of boolean;
  issued: array [slice_t] of boolean;
  pop: boolean;
  consume: boolean;
  popped: write_t;
  found: 0..FLAG_SLOTS;
  chosen: boolean;
  choice: domain_t;
  delivered: write_t;
  is_waiting: boolean;
  is_flag_now: boolean;
  next_steer: steer_pick_t;
  popped_input: boolean;
  stay: steer_pick_t;
  after: steer_pick_t;
  fresh: older_t;
  fresh_free: boolean;
begin
  ---- epoch engine, from this cycle's registers

  -- issue write stage: the macro read of copy A was launched last cycle, and
  -- only the update written last cycle can be missing from it
  undefine issue_write;
  issue_write.valid := false;
  if issue.valid then
    d := issue.domain;
    e := issue.epoch;
    if issue_last.valid & issue_last.domain = d & issue_last.epoch = e then
      value := issue_last.value;
    else
      value := issue.read_a;
    endif;
    issue_write.valid := true;
    issue_write.domain := d;
    issue_write.epoch := e;
    issue_write.value := (value + 1) % COUNT_MOD;
  endif;

  -- ack update stage
  undefine ack_write;
  ack_write.valid := false;
  if ack.valid then
    d := ack.domain;
    e := ack.epoch;
    if ack_last.valid & ack_last.domain = d & ack_last.epoch = e then
      new_acked := (ack_last.value + 1) % COUNT_MOD;
    else
      new_acked := (ack.read_acked + 1) % COUNT_MOD;
    endif;
    seen_b := ack.read_b;
    ack_write.valid := true;
    ack_write.domain := d;
    ack_write.epoch := e;
    ack_write.value := new_acked;
    new_balanced := new_acked = seen_b;
    unacked[d][e] := unacked[d][e] - 1;
  endif;

  -- head advance and completion report, from the flops
  for dd: domain_t do
    advance[dd] := head[dd] != tail[dd] & balanced[dd][head[dd]];
    if advance[dd] then
      assert unobserved[dd][head[dd]] = 0 & unacked[dd][head[dd]] = 0
        "epoch counted as drained with a write not yet observed";
    endif;
  endfor;
  reported := false;
  undefine report_domain;
  if !completion.valid | fc_ready then
    undefine completion;
    completion.valid := false;
    for i := 0 to DOMAINS-1 do
      if !reported & unreported[(report_next + i) % DOMAINS] > 0 then
        reported := true;
        report_domain := (report_next + i) % DOMAINS;
      endif;
    endfor;
    if reported then
      d := report_domain;
      e := (head[d] + EPOCHS - unreported[d]) % EPOCHS;
      assert e = oldest[d] "completion out of order";
      assert unobserved[d][e] = 0 "fence completed before every write of its epoch was observed";
      oldest[d] := (oldest[d] + 1) % EPOCHS;
      completion.valid := true;
      completion.domain := d;
      completion.epoch := e;
      report_next := (d + 1) % DOMAINS;
    endif;
  endif;

  -- steering decisions, from the top's registers and is_*
  steer_plain := plain_go();
  steer_flag := flag_go();
  undefine go_slice;
  clear_write(steered);
  for t: slice_t do entered[t] := false; issued[t] := false; endfor;
  if steer_flag then
    go_slice := steer_pick.slice;
    steered := pick_entry();
    entered[go_slice] := true;
  elsif steer_plain then
    go_slice := is_out.slice;
    steered := is_out;
    entered[go_slice] := is_out.word.flag;
  endif;
  if steer_flag & steer_plain then error "two writes steered in one cycle"; endif;
  is_waiting := is_out.valid & !steer_plain;
  is_flag_now := is_flag(is_out);

  -- the next pick, from this cycle's registers and the flag being
  -- buffered: aged flags first, heads before tails, slices in order, and
  -- the buffered flag when no other is eligible. When the picked flag
  -- enters, its slice is left out
  delivered := fr_out;
  fresh := 0;
  if delivered.valid then
    for t: slice_t do
      for i := 0 to RELEASE_DEPTH-1 do
        if i < release_count[t] & release[t][i].word.domain = delivered.word.domain then fresh := fresh + 1; endif;
      endfor;
    endfor;
  endif;
  fresh_free := delivered.valid & (!RELEASE_DOMAIN_ORDER | fresh = 0) &
    (!ONE_SLICE_PER_DOMAIN | !slice_holds_flag_of(delivered.word.domain)) &
    (!ONE_FLAG_PER_SLICE | !holding[delivered.slice]) & credit_ok(delivered.slice);
  for version := 0 to 1 do
    undefine next_steer;
    next_steer.valid := false;
    for aged_pass := 0 to 1 do
      for i := 0 to RELEASE_DEPTH-1 do
        for t: slice_t do
          if !next_steer.valid & eligible(t, i) & (aged_pass = 1 | release_aged[t][i]) &
             !(version = 1 & steer_pick.valid & steer_pick.slice = t) then
            next_steer.valid := true;
            next_steer.slice := t;
            next_steer.slot := i;
          endif;
        endfor;
      endfor;
    endfor;
    if !next_steer.valid & fresh_free & !(version = 1 & steer_pick.valid & steer_pick.slice = delivered.slice) then
      next_steer.valid := true;
      next_steer.slice := delivered.slice;
      next_steer.slot := release_count[delivered.slice];
    endif;
    if version = 0 then stay := next_steer; else after := next_steer; endif;
  endfor;


  -- the merge takes slice 0's flag as soon as it reaches the issue register
  issued[0] := iw_out.valid & owner[iw_out.way].word.flag;
  if SLICES > 1 then
    issued[SLICES-1] := step & !other.issued & other.write.word.flag;
  endif;

  -- epoch stage: a fence closes the open epoch, a plain write or a free flag
  -- goes to is_* or its skid, and a flag that is not free takes the queue
  next_issue_valid := false;
  undefine next_issue_domain;
  undefine next_issue_epoch;
  undefine next_read_a;
  clear_write(taken);
  bypass := false;
  accepted := west_accept();
  next_west_valid := west.valid & !accepted;
  if accepted then
    d := west.domain;
    if west.kind = FENCE then
      tail[d] := (tail[d] + 1) % EPOCHS;
    else
      bypass := west.kind = FLAG & flag_bypass(d);
      taken.valid := true;
      taken.slice := west.slice;
      taken.word.line := west.line;
      taken.word.domain := d;
      taken.word.epoch := tail[d];
      taken.word.flag := west.kind = FLAG;
      if west.kind = FLAG then
        taken.seq := flag_next[d];
        flag_ref[d][flag_next[d]].live := true;
        flag_ref[d][flag_next[d]].slice := west.slice;
        flag_ref[d][flag_next[d]].line := west.line;
        flag_ref[d][flag_next[d]].older := plain_out[west.slice][west.line];
        flag_next[d] := (flag_next[d] + 1) % FLAG_IDS;
        flag_out[d] := flag_out[d] + 1;
      else
        plain_out[west.slice][west.line] := plain_out[west.slice][west.line] + 1;
      endif;
      next_issue_valid := true;
      next_issue_domain := d;
      next_issue_epoch := tail[d];
      next_read_a := copy_a[d][tail[d]];
      unobserved[d][tail[d]] := unobserved[d][tail[d]] + 1;
      unacked[d][tail[d]] := unacked[d][tail[d]] + 1;
    endif;
  endif;

  -- is_* and skid; is_* moves when it is empty or steered
  if !is_out.valid | steer_plain then
    if is_skid.valid then
      is_out := is_skid;
      clear_write(is_skid);
    elsif taken.valid & (west.kind = PLAIN | bypass) then
      is_out := taken;
    else
      clear_write(is_out);
    endif;
  elsif taken.valid & (west.kind = PLAIN | bypass) then
    if is_skid.valid then error "write into a full skid entry"; endif;
    is_skid := taken;
  endif;

  -- flag release: a pick whose slice has a credit is granted and takes the
  -- credit, the grant pops at once, and the read stage goes out on fr_*
  pop := grant.valid;
  consume := pick_ready();
  clear_write(popped);
  if pop then
    found := first_queued(grant.domain);
    if found = FLAG_SLOTS then error "grant for a domain with no queued flag"; endif;
    popped := flag_queue[found];
    assert popped.slice = grant.slice "grant holds the slice of another flag";
    assert popped.word.epoch = head[popped.word.domain] "flag released ahead of its epoch";
    epochs_before(popped.word.domain, popped.word.epoch, true);
    for j := 0 to FLAG_SLOTS-1 do
      if j >= found & j + 1 < FLAG_SLOTS then flag_queue[j] := flag_queue[j+1]; endif;
    endfor;
    clear_write(flag_queue[FLAG_SLOTS-1]);
    flag_count := flag_count - 1;
  endif;

  -- round robin over the domains whose first flag is free and has a credit,
  -- whose turn passes only with a pick that is taken
  chosen := false;
  undefine choice;
  for i := 1 to DOMAINS do
    if !chosen & flag_request((pick_last + i) % DOMAINS) then
      chosen := true;
      choice := (pick_last + i) % DOMAINS;
    endif;
  endfor;
  if RELEASE_CREDITS then
    for t: slice_t do
      release_credit[t] := release_credit[t] + (fr_done[t] ? 1 : 0) - (consume & pick.slice = t ? 1 : 0);
    endfor;
  endif;
  if consume then
    grant := pick;
    pick_last := pick.domain;
    undefine pick;
    pick.valid := false;
  else
    undefine grant;
    grant.valid := false;
    undefine pick;
    pick.valid := false;
    if chosen then
      pick.valid := true;
      pick.domain := choice;
      pick.slice := flag_queue[first_queued(choice)].slice;
    endif;
  endif;

  fr_out := flag_read;
  if pop then
    flag_read := popped;
  else
    clear_write(flag_read);
  endif;

  -- the push stage joins its domain's list
  if push_stage.valid then
    flag_queue[flag_count] := push_stage;
    flag_count := flag_count + 1;
  endif;
  if taken.valid & west.kind = FLAG & !bypass then
    push_stage := taken;
  else
    clear_write(push_stage);
  endif;

  -- ack read stage: acked and copy B are read now, so copy B being written
  -- this cycle is forwarded
  if retire.valid then
    ack.valid := true;
    ack.domain := retire.domain;
    ack.epoch := retire.epoch;
    ack.read_acked := acked[retire.domain][retire.epoch];
    ack.read_b := copy_b[retire.domain][retire.epoch];
    if ACK_FORWARDS_ISSUE & issue_write.valid & issue_write.domain = retire.domain & issue_write.epoch = retire.epoch then
      ack.read_b := issue_write.value;
    endif;
  else
    undefine ack;
    ack.valid := false;
  endif;

  -- table writes at the clock edge; the issue clear wins over an ack of the
  -- same slot in the same cycle
  if ack_write.valid then
    acked[ack_write.domain][ack_write.epoch] := ack_write.value;
    balanced[ack_write.domain][ack_write.epoch] := new_balanced;
  endif;
  if issue_write.valid then
    copy_a[issue_write.domain][issue_write.epoch] := issue_write.value;
    copy_b[issue_write.domain][issue_write.epoch] := issue_write.value;
    balanced[issue_write.domain][issue_write.epoch] := false;
  endif;
  issue_last := issue_write;
  ack_last := ack_write;
  for dd: domain_t do
    if advance[dd] then
      head[dd] := (head[dd] + 1) % EPOCHS;
      unreported[dd] := unreported[dd] + 1;
    endif;
  endfor;
  if reported then
    unreported[report_domain] := unreported[report_domain] - 1;
  endif;

  if next_issue_valid then
    issue.valid := true;
    issue.domain := next_issue_domain;
    issue.epoch := next_issue_epoch;
    issue.read_a := next_read_a;
  else
    undefine issue;
    issue.valid := false;
  endif;

  ---- slice 0

  -- GO completion: clear pending, wake snoops, retire
  for w: way_t do cleared[w] := false; endfor;
  undefine retire;
  retire.valid := false;
  if go_done.valid then
    way := go_done.way;
    assert pending[way] "GO completion for a way that is not pending";
    assert go_done.word = owner[way].word "GO read the word of another write";
    cleared[way] := true;
    retire.valid := true;
    retire.domain := go_done.word.domain;
    retire.epoch := go_done.word.epoch;
  endif;

  -- bank port: the snoop lookup goes first, then the entry write and the GO
  -- read, which alternate when they need the same macro
  bank_snoop := snoop_read.valid & set_has_pending();
  do_write := false;
  do_read := false;
  if !bank_snoop then
    do_write := write_buffer_count > 0;
    do_read := go_queue_count > 0;
    if do_write & do_read & write_buffer[0].way = go_queue[0] then
      do_write := write_turn;
      do_read := !write_turn;
      write_turn := !write_turn;
    endif;
  endif;

  -- GO read, with the write buffer bypass
  undefine go_done;
  go_done.valid := false;
  if do_read then
    read_way := go_queue[0];
    index := buffered_index(read_way);
    if GO_READ_BYPASS & index < WRITE_BUFFER_DEPTH then
      read_word := write_buffer[index].word;
    else
      read_word := macro[read_way];
    endif;
    go_done.valid := true;
    go_done.way := read_way;
    go_done.word := read_word;
    for i := 0 to GO_QUEUE_DEPTH-1 do
      if i + 1 < go_queue_count then go_queue[i] := go_queue[i+1]; else undefine go_queue[i]; endif;
    endfor;
    go_queue_count := go_queue_count - 1;
  endif;

  -- snoop compare, seeing the write buffer and this cycle's GO clear
  if snoop_compare.valid then
    s.valid := true;
    s.line := snoop_compare.line;
    s.rank := snoop_compare.rank;
    for w: way_t do
      index := buffered_index(w);
      match := false;
      if pending[w] & !cleared[w] then
        if index < WRITE_BUFFER_DEPTH then
          match := write_buffer[index].word.line = s.line;
        elsif snoop_compare.read then
          match := snoop_compare.data[w].line = s.line;
        else
          error "compare has no word for a pending way";
        endif;
      endif;
      s.mask[w] := match;
      assert match = (pending[w] & !cleared[w] & owner[w].word.line = s.line) "snoop compare picked the wrong word";
    endfor;
    s.waited := !mask_empty(s);
    s.hit := s.waited;
    earlier := (queued_out.valid & queued_out.line = s.line) |
               exists i: 0..SNOOP_LIMIT-1 do i < snoop_count & snoop_queue[i].line = s.line endexists;
  endif;

  -- queued snoops wake on the GO clear
  for i := 0 to SNOOP_LIMIT-1 do
    if i < snoop_count then
      for w: way_t do
        if cleared[w] then snoop_queue[i].mask[w] := false; endif;
      endfor;
    endif;
  endfor;

  -- response merge and east output, sr_ready held high
  clear_snoop(response_out);
  if immediate_count > 0 then
    response_out := immediate[0];
    for i := 0 to SNOOP_LIMIT-2 do
      immediate[i] := immediate[i+1];
    endfor;
    clear_snoop(immediate[SNOOP_LIMIT-1]);
    immediate_count := immediate_count - 1;
  elsif queued_out.valid then
    response_out := queued_out;
    clear_snoop(queued_out);
  endif;
  if response_out.valid then
    assert response_out.rank = 0 "snoop answers for one line left out of arrival order";
    assert response_out.hit = response_out.waited "snoop hit differs from its wait on a pending write";
    for i := 0 to SNOOP_LIMIT-1 do
      if i < snoop_count & snoop_queue[i].line = response_out.line then snoop_queue[i].rank := snoop_queue[i].rank - 1; endif;
      if i < immediate_count & immediate[i].line = response_out.line then immediate[i].rank := immediate[i].rank - 1; endif;
    endfor;
    if snoop_read.valid & snoop_read.line = response_out.line then snoop_read.rank := snoop_read.rank - 1; endif;
    if snoop_compare.valid & snoop_compare.line = response_out.line then
      snoop_compare.rank := snoop_compare.rank - 1;
      s.rank := s.rank - 1;
    endif;
  endif;

  -- wake the oldest queued snoop whose line is free
  woken := false;
  if !queued_out.valid then
    for i := 0 to SNOOP_LIMIT-1 do
      if !woken & i < snoop_count & mask_empty(snoop_queue[i]) &
         !(exists j: 0..SNOOP_LIMIT-1 do j < i & snoop_queue[j].line = snoop_queue[i].line endexists) then
        woken := true;
        queued_out := snoop_queue[i];
        undefine queued_out.mask;
        for j := 0 to SNOOP_LIMIT-2 do
          if j >= i then snoop_queue[j] := snoop_queue[j+1]; endif;
        endfor;
        clear_snoop(snoop_queue[SNOOP_LIMIT-1]);
        snoop_count := snoop_count - 1;
      endif;
    endfor;
  endif;

  -- compare result enters the queue or the immediate answer buffer
  if snoop_compare.valid then
    if s.waited | earlier then
      if snoop_count = SNOOP_LIMIT then error "snoop into a full snoop queue"; endif;
      snoop_queue[snoop_count] := s;
      snoop_count := snoop_count + 1;
    else
      if immediate_count = SNOOP_LIMIT then error "snoop into a full answer buffer"; endif;
      undefine s.mask;
      immediate[immediate_count] := s;
      immediate_count := immediate_count + 1;
    endif;
  endif;

  -- set read; the macro read is skipped when no way of the set is pending
  if snoop_read.valid then
    snoop_compare.valid := true;
    snoop_compare.line := snoop_read.line;
    snoop_compare.rank := snoop_read.rank;
    snoop_compare.read := bank_snoop;
    if bank_snoop then
      for w: way_t do snoop_compare.data[w] := macro[w]; endfor;
    else
      undefine snoop_compare.data;
    endif;
  else
    undefine snoop_compare;
    snoop_compare.valid := false;
  endif;

  -- snoop input register
  if snoop != 0 then
    snoop_read.rank := unanswered_snoops(snoop - 1);
    snoop_read.valid := true;
    snoop_read.line := snoop - 1;
  else
    undefine snoop_read;
    snoop_read.valid := false;
  endif;
  snoop_last_cycle := snoop != 0;

  -- entry write into the macro
  if do_write then
    macro[write_buffer[0].way] := write_buffer[0].word;
    for i := 0 to WRITE_BUFFER_DEPTH-1 do
      if i + 1 < write_buffer_count then write_buffer[i] := write_buffer[i+1]; else undefine write_buffer[i]; endif;
    endfor;
    write_buffer_count := write_buffer_count - 1;
  endif;

  -- pending clear at the clock edge
  for w: way_t do
    if cleared[w] then
      pending[w] := false;
      clear_write(owner[w]);
    endif;
  endfor;

  -- issued write leaves east through the merge; the host holds its tag
  -- until it sends the GO
  if iw_out.valid then
    assert !host_pending[iw_out.way] "issued write for a tag the host holds";
    leave_east(owner[iw_out.way]);
    host_pending[iw_out.way] := true;
    undefine iw_out;
    iw_out.valid := false;
  endif;

  -- allocation: first free way, entry into the write buffer, tag east
  popped_input := false;
  if slice_in_count > 0 & write_buffer_count < WRITE_BUFFER_DEPTH then
    free_found := false;
    for w: way_t do
      if !free_found & !pending[w] then
        free_found := true;
        way := w;
      endif;
    endfor;
    if free_found then
      assert !host_pending[way] & !(go_done.valid & go_done.way = way) &
        !(exists i: 0..GO_QUEUE_DEPTH-1 do i < go_queue_count & go_queue[i] = way endexists)
        "tag reused before its GO";
      pending[way] := true;
      owner[way] := slice_in[0];
      write_buffer[write_buffer_count].way := way;
      write_buffer[write_buffer_count].word := slice_in[0].word;
      write_buffer_count := write_buffer_count + 1;
      iw_out.valid := true;
      iw_out.way := way;
      for i := 0 to SLICE_IN_DEPTH-1 do
        if i + 1 < slice_in_count then slice_in[i] := slice_in[i+1]; else clear_write(slice_in[i]); endif;
      endfor;
      slice_in_count := slice_in_count - 1;
      popped_input := true;
    endif;
  endif;

  -- steered write into the slice input
  if steered.valid & go_slice = 0 then
    if slice_in_count = SLICE_IN_DEPTH then error "write into a full slice input"; endif;
    slice_in[slice_in_count] := steered;
    slice_in_count := slice_in_count + 1;
  endif;

  -- GO input from the host, refused while the GO queue stays full
  if go != 0 & go_queue_count < GO_QUEUE_DEPTH then
    way := go - 1;
    d := owner[way].word.domain;
    e := owner[way].word.epoch;
    unobserved[d][e] := unobserved[d][e] - 1;
    host_pending[way] := false;
    go_queue[go_queue_count] := way;
    go_queue_count := go_queue_count + 1;
  endif;

  ---- slice 1: issue east, then GO and retire when slice 0 retires nothing

  if step & !other.issued then
    leave_east(other.write);
    other.issued := true;
  elsif step & !retire.valid then
    d := other.write.word.domain;
    e := other.write.word.epoch;
    unobserved[d][e] := unobserved[d][e] - 1;
    retire.valid := true;
    retire.domain := d;
    retire.epoch := e;
    undefine other;
    other.valid := false;
  endif;
  if steered.valid & go_slice != 0 then
    if other.valid then error "write into a full slice input"; endif;
    other.valid := true;
    other.issued := false;
    other.write := steered;
  endif;

  ---- top registers

  -- ageing: the age counter is left out, and a flag buffered before this
  -- edge may reach the limit at any edge from now on
  if age != 0 then
    release_aged[(age - 1) % SLICES][(age - 1) / SLICES] := true;
  endif;

  -- each count of older flags goes down in the cycle after a flag of its
  -- domain entered, when that slice's flag bit shows the domain
  for u: slice_t do
    if fr_done[u] then
      for t: slice_t do
        for i := 0 to RELEASE_DEPTH-1 do
          if i < release_count[t] & release_older[t][i] > 0 & release[t][i].word.domain = held_domain[u] then
            release_older[t][i] := release_older[t][i] - 1;
          endif;
        endfor;
      endfor;
    endif;
  endfor;

  -- release buffers
  if steer_flag then
    for i := 0 to RELEASE_DEPTH-1 do
      if i >= steer_pick.slot & i + 1 < RELEASE_DEPTH then
        release[go_slice][i] := release[go_slice][i+1];
        release_aged[go_slice][i] := release_aged[go_slice][i+1];
        release_older[go_slice][i] := release_older[go_slice][i+1];
      endif;
    endfor;
    clear_write(release[go_slice][RELEASE_DEPTH-1]);
    release_aged[go_slice][RELEASE_DEPTH-1] := false;
    release_older[go_slice][RELEASE_DEPTH-1] := 0;
    release_count[go_slice] := release_count[go_slice] - 1;
  endif;
  if delivered.valid then
    release[delivered.slice][release_count[delivered.slice]] := delivered;
    release_aged[delivered.slice][release_count[delivered.slice]] := false;
    release_older[delivered.slice][release_count[delivered.slice]] := fresh;
    release_count[delivered.slice] := release_count[delivered.slice] + 1;
  endif;
  if steer_flag then steer_pick := after; else steer_pick := stay; endif;

  stalled := (RELEASE_WAITS_AFTER_IS_WAIT & is_waiting) | (RELEASE_WAITS_AFTER_IS_FLAG & is_flag_now);
  released := released + (pop ? 1 : 0) - done_count();
  for t: slice_t do fr_done[t] := false; endfor;
  if steer_flag then fr_done[go_slice] := true; endif;
  for t: slice_t do
    if entered[t] then
      holding[t] := true;
      held_domain[t] := steered.word.domain;
    elsif holding[t] & issued[t] then
      holding[t] := false;
      undefine held_domain[t];
    endif;
  endfor;
  credit_count := credit_count - (steered.valid & go_slice = 0 ? 1 : 0) + (credit_return ? 1 : 0);
  credit_return := popped_input;

  -- the counts are compared only for equality, so a slot shifted by its
  -- acked count behaves the same, and a free way's word is never read
  -- while the GO read has its bypass and no snoop looks
  if REDUCE_STATE then
    for dd: domain_t do for ee: epoch_t do
      value := acked[dd][ee];
      if value != 0 then
        acked[dd][ee] := 0;
        copy_a[dd][ee] := (copy_a[dd][ee] + COUNT_MOD - value) % COUNT_MOD;
        copy_b[dd][ee] := (copy_b[dd][ee] + COUNT_MOD - value) % COUNT_MOD;
        if issue.valid & issue.domain = dd & issue.epoch = ee then
          issue.read_a := (issue.read_a + COUNT_MOD - value) % COUNT_MOD;
        endif;
        if issue_last.valid & issue_last.domain = dd & issue_last.epoch = ee then
          issue_last.value := (issue_last.value + COUNT_MOD - value) % COUNT_MOD;
        endif;
        if ack.valid & ack.domain = dd & ack.epoch = ee then
          ack.read_acked := (ack.read_acked + COUNT_MOD - value) % COUNT_MOD;
          ack.read_b := (ack.read_b + COUNT_MOD - value) % COUNT_MOD;
        endif;
        if ack_last.valid & ack_last.domain = dd & ack_last.epoch = ee then
          ack_last.value := (ack_last.value + COUNT_MOD - value) % COUNT_MOD;
        endif;
      endif;
    endfor; endfor;
    if GO_READ_BYPASS & !SNOOP_TRAFFIC then
      for w: way_t do
        if !pending[w] & buffered_index(w) = WRITE_BUFFER_DEPTH then
          macro[w].line := 0;
          macro[w].domain := 0;
          macro[w].epoch := 0;
          macro[w].flag := false;
        endif;
      endfor;
    endif;
  endif;

  -- descriptor input, refused while the west register stays full
  if kind != 0 & !next_west_valid then
    west.valid := true;
    west.kind := (kind = 1 ? PLAIN : (kind = 2 ? FENCE : FLAG));
    west.domain := domain;
    west.slice := slice;
    if kind = 2 then undefine west.line; else west.line := line; endif;
  elsif !next_west_valid then
    undefine west;
    west.valid := false;
  endif;
end;
endruleset;

-- the 16-bit counts never wrap past an outstanding write, which these
-- reduced counts can only keep by bounding what is outstanding
assume "fewer outstanding writes than the count range"
  forall d: domain_t do forall e: epoch_t do unacked[d][e] <= OUTSTANDING_LIMIT endforall endforall;

invariant "outstanding limit below the count range"
  OUTSTANDING_LIMIT < COUNT_MOD;

invariant "copies A and B agree"
  forall d: domain_t do forall e: epoch_t do copy_a[d][e] = copy_b[d][e] endforall endforall;

invariant "each pending way has one owner"
  forall w: way_t do
    pending[w] = owner[w].valid &
    (host_pending[w] -> pending[w])
  endforall;

invariant "balanced bit of a closed epoch is exact"
  forall d: domain_t do forall e: epoch_t do
    ((e + EPOCHS - head[d]) % EPOCHS < closed_epochs(d) &
     !(retire.valid & retire.domain = d & retire.epoch = e) &
     !(ack.valid & ack.domain = d & ack.epoch = e)) ->
    balanced[d][e] = (unacked[d][e] = 0)
  endforall endforall;

invariant "write credits conserved"
  credit_count + slice_in_count + (credit_return ? 1 : 0) = SLICE_IN_DEPTH;

invariant "release count covers the flags between pop and their slice"
  released = (flag_read.valid ? 1 : 0) + (fr_out.valid ? 1 : 0) + buffered_flags() + done_count();

invariant "release credits cover the flags between grant and their slice"
  !RELEASE_CREDITS |
  forall t: slice_t do
    release_credit[t] + (grant.valid & grant.slice = t ? 1 : 0) + release_in_flight(t) + release_count[t] +
    (fr_done[t] ? 1 : 0) = RELEASE_DEPTH
  endforall;

-- fr_* has no handshake, and the top takes every released flag
invariant "released flag finds room in its release buffer"
  !fr_out.valid | release_count[fr_out.slice] < RELEASE_DEPTH;

invariant "a slice holds at most one flag"
  !ONE_FLAG_PER_SLICE |
  forall t: slice_t do slice_flags(t) <= 1 endforall;

invariant "no two slices hold flags of one domain"
  !ONE_SLICE_PER_DOMAIN |
  forall d: domain_t do forall t: slice_t do forall u: slice_t do
    t != u -> !(slice_holds_domain(t, d) & slice_holds_domain(u, d))
  endforall endforall endforall;

invariant "flag bit of a slice names its flag"
  !ONE_FLAG_PER_SLICE |
  forall t: slice_t do
    holding[t] = (slice_flags(t) > 0) &
    (holding[t] -> slice_holds_domain(t, held_domain[t]))
  endforall;

cover "GO read of a way whose entry is still in the write buffer"
  !SNOOP_TRAFFIC | (go_queue_count > 0 & buffered_index(go_queue[0]) < WRITE_BUFFER_DEPTH);

cover "issue update forwarded to the next update of its slot"
  issue.valid & issue_last.valid & issue_last.domain = issue.domain & issue_last.epoch = issue.epoch;

cover "ack update forwarded to the next update of its slot"
  (SLICES = 1 & WAYS = 1) | ack.valid & ack_last.valid & ack_last.domain = ack.domain & ack_last.epoch = ack.epoch;

cover "ack read while the issue pipeline writes copy B of its slot"
  retire.valid & issue.valid & issue.domain = retire.domain & issue.epoch = retire.epoch;

cover "three closed epochs in one domain"
  !FENCE_TRAFFIC | exists d: domain_t do closed_epochs(d) + unreported[d] = EPOCHS-1 endexists;

cover "free flag taken onto is_*"
  !FLAG_TRAFFIC | !FLAG_BYPASS | is_flag(is_out) | is_flag(is_skid);

cover "released flag entered its slice"
  !FLAG_TRAFFIC | exists t: slice_t do fr_done[t] endexists;

cover "flag granted while a flag for a slice with no credit waits"
  !FLAG_TRAFFIC | !RELEASE_CREDITS | SLICES = 1 | DOMAINS = 1 | FLAG_DOMAINS < 2 | FLAG_SLOTS = 1 |
  (grant.valid &
   exists d: domain_t do
     d != grant.domain & flag_waits_for_credit(d) & flag_queue[first_queued(d)].slice != grant.slice
   endexists);

cover "aged flag picked while is_* holds a write"
  !FLAG_TRAFFIC | (steer_pick.valid & release_aged[steer_pick.slice][steer_pick.slot] & is_out.valid);

cover "flag picked past a buffered flag that can't enter"
  !FLAG_TRAFFIC | SLICES = 1 |
  (steer_pick.valid & exists t: slice_t do t != steer_pick.slice & release_count[t] > 0 & !eligible(t, 0) endexists);

cover "write behind a flag in the slice input"
  !FLAG_TRAFFIC | SLICE_IN_DEPTH = 1 | (slice_in_count > 1 & slice_in[0].word.flag);

cover "flag in the skid entry"
  !FLAG_TRAFFIC | !FLAG_BYPASS | is_flag(is_skid);

-- deadlock: with the inputs idle apart from GOs, fc_ready, ageing and
-- slice 1, some register changes in the next cycle until the tracker is empty

function quiescent(): boolean;
begin
  return !west.valid & !is_out.valid & !is_skid.valid & !issue.valid & slice_in_count = 0 &
    write_buffer_count = 0 & (forall w: way_t do !pending[w] endforall) & !retire.valid & !ack.valid &
    !push_stage.valid & flag_count = 0 & !flag_read.valid & !fr_out.valid & buffered_flags() = 0 &
    !pick.valid & !grant.valid & !other.valid & done_count() = 0 &
    snoops_in_block() = 0 & !completion.valid &
    (forall d: domain_t do head[d] = tail[d] & unreported[d] = 0 endforall);
end;

function can_progress(): boolean;
begin
  return
    west_accept() | issue.valid | retire.valid | ack.valid | go_done.valid | iw_out.valid |
    plain_go() | flag_go() | done_count() > 0 | credit_return |
    (steer_pick.valid != (exists t: slice_t do exists i: slot_t do eligible(t, i) endexists endexists)) |
    (exists t: slice_t do exists i: slot_t do i < release_count[t] & !release_aged[t][i] endexists endexists) |
    push_stage.valid | pick.valid | grant.valid | flag_read.valid | fr_out.valid |
    (exists d: domain_t do flag_request(d) endexists) |
    other.valid |
    (slice_in_count > 0 & write_buffer_count < WRITE_BUFFER_DEPTH & exists w: way_t do !pending[w] endexists) |
    write_buffer_count > 0 | go_queue_count > 0 |
    (exists w: way_t do host_pending[w] endexists) |
    snoop_read.valid | snoop_compare.valid | queued_out.valid | immediate_count > 0 | response_out.valid |
    (exists i: 0..SNOOP_LIMIT-1 do
       i < snoop_count & mask_empty(snoop_queue[i]) &
       !(exists j: 0..SNOOP_LIMIT-1 do j < i & snoop_queue[j].line = snoop_queue[i].line endexists)
     endexists) |
    completion.valid |
    (exists d: domain_t do unreported[d] > 0 | (head[d] != tail[d] & balanced[d][head[d]]) endexists);
end;

invariant "no deadlock"
  quiescent() | can_progress();

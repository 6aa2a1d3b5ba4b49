const
  LINES: 2;
  DOMAINS: 2;
  WAYS: 2;
  EPOCHS: 4;
  FLAG_SLOTS: 2;
  SNOOP_LIMIT: 2;
  WR_CREDITS: 1;
  IW_CREDITS: 1;
  MAX_COUNT: 9;
  MAX_RANK: 8;
  -- the proposed aged-flag rule, and the traffic a run may switch off
  AGED_FLAG_YIELDS: true;
  SNOOP_TRAFFIC: true;
  ORDER_TRAFFIC: true;
  FENCE_DOMAINS: 2;
  PLAIN_DOMAINS: 2;

type
  line_t: scalarset(LINES);
  domain_t: 0..DOMAINS-1;
  epoch_t: 0..EPOCHS-1;
  way_t: 0..WAYS-1;
  count_t: 0..MAX_COUNT;
  rank_t: 0..MAX_RANK;
  entry_state_t: enum { FREE, ALLOCATED, ISSUED };

  -- older_plain counts older plain writes to the line not yet issued,
  -- slice_rank the writes to the line ahead of this one in the slice
  write_t: record
    valid: boolean;
    line: line_t;
    domain: domain_t;
    epoch: epoch_t;
    flag: boolean;
    older_plain: rank_t;
    slice_rank: rank_t;
    passed: boolean;
    bypassed: boolean;
  end;

  entry_t: record
    state: entry_state_t;
    write: write_t;
  end;

  tag_reg_t: record
    valid: boolean;
    way: way_t;
  end;

  snoop_t: record
    valid: boolean;
    line: line_t;
    mask: array [way_t] of boolean;
    hit: boolean;
    waited: boolean;
    rank: 0..SNOOP_LIMIT;
  end;

var
  -- transmit engine
  completion: record
    valid: boolean;
    domain: domain_t;
  end;

  -- epoch engine
  -- epochs are numbered from the oldest one whose completion has not left,
  -- so head is the unreported count and the open epoch follows the closed ones
  closed: array [domain_t] of 0..EPOCHS-1;
  unreported: array [domain_t] of 0..EPOCHS-1;
  outstanding: array [domain_t] of array [epoch_t] of count_t;
  issue_out: write_t;
  flag_queue: array [0..FLAG_SLOTS-1] of write_t;
  flag_count: 0..FLAG_SLOTS;

  -- top steering
  release: write_t;
  release_aged: boolean;
  wr_credit: 0..WR_CREDITS;

  -- slice
  slice_in: write_t;
  conflict: write_t;
  entry: array [way_t] of entry_t;
  issue_reg: tag_reg_t;
  go_queue: tag_reg_t;
  snoop_queue: array [0..SNOOP_LIMIT-1] of snoop_t;
  snoop_count: 0..SNOOP_LIMIT;
  queued_out: snoop_t;
  immediate: array [0..SNOOP_LIMIT-1] of snoop_t;
  immediate_count: 0..SNOOP_LIMIT;

  -- east links
  iw_credit: 0..IW_CREDITS;
  host_pending: array [way_t] of boolean;
  response_out: snoop_t;

  -- reference state, not built
  unobserved: array [domain_t] of array [epoch_t] of count_t;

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

function same_line(w: write_t; l: line_t): boolean;
begin
  return w.valid & w.line = l;
end;

function plain_backlog(l: line_t): rank_t;
var n: rank_t;
begin
  n := 0;
  if same_line(issue_out, l) then n := n + 1; endif;
  if same_line(slice_in, l) & !slice_in.flag then n := n + 1; endif;
  if same_line(conflict, l) & !conflict.flag then n := n + 1; endif;
  for w: way_t do
    if entry[w].state = ALLOCATED & entry[w].write.line = l & !entry[w].write.flag then n := n + 1; endif;
  endfor;
  return n;
end;

function slice_backlog(l: line_t): rank_t;
var n: rank_t;
begin
  n := 0;
  if same_line(slice_in, l) then n := n + 1; endif;
  if same_line(conflict, l) then n := n + 1; endif;
  for w: way_t do
    if entry[w].state = ALLOCATED & entry[w].write.line = l then n := n + 1; endif;
  endfor;
  return n;
end;

-- a plain write that leaves passes every write to its line whose older_plain
-- count is already zero, which can only be an older flag, and slice order
-- decides whether that flag had entered the slice ahead of it
procedure note_issue(var x: write_t; l: line_t; plain: boolean; in_slice: boolean);
begin
  if same_line(x, l) then
    if plain then
      if x.older_plain > 0 then
        x.older_plain := x.older_plain - 1;
      elsif !in_slice then
        x.passed := true;
      endif;
    endif;
    if in_slice then
      assert x.slice_rank > 0 "line order: slice issued a younger write first";
      x.slice_rank := x.slice_rank - 1;
    endif;
  endif;
end;

function unanswered_snoops(l: line_t): 0..SNOOP_LIMIT;
var n: 0..SNOOP_LIMIT;
begin
  n := 0;
  for i := 0 to SNOOP_LIMIT-1 do
    if i < snoop_count & snoop_queue[i].line = l then n := n + 1; endif;
    if i < immediate_count & immediate[i].line = l then n := n + 1; endif;
  endfor;
  if queued_out.valid & queued_out.line = l then n := n + 1; endif;
  if response_out.valid & response_out.line = l then n := n + 1; endif;
  return n;
end;

function snoops_in_block(): 0..SNOOP_LIMIT;
var n: 0..SNOOP_LIMIT;
begin
  n := snoop_count + immediate_count;
  if queued_out.valid then n := n + 1; endif;
  if response_out.valid then n := n + 1; endif;
  return n;
end;

function mask_empty(s: snoop_t): boolean;
begin
  return forall w: way_t do !s.mask[w] endforall;
end;

function free_way_exists(): boolean;
begin
  return exists w: way_t do entry[w].state = FREE endexists;
end;

function first_free_way(): way_t;
begin
  for w: way_t do
    if entry[w].state = FREE then return w; endif;
  endfor;
  error "no free way";
end;

function head(d: domain_t): epoch_t;
begin
  return unreported[d];
end;

function tail(d: domain_t): epoch_t;
begin
  return unreported[d] + closed[d];
end;

procedure count_write(d: domain_t);
begin
  outstanding[d][tail(d)] := outstanding[d][tail(d)] + 1;
  unobserved[d][tail(d)] := unobserved[d][tail(d)] + 1;
end;

procedure renumber(var w: write_t; d: domain_t);
begin
  if w.valid & w.domain = d then
    assert w.epoch > 0 "write left behind in a completed epoch";
    w.epoch := w.epoch - 1;
  endif;
end;

procedure allocate(var w: write_t);
var way: way_t;
begin
  way := first_free_way();
  assert !host_pending[way] & !(go_queue.valid & go_queue.way = way)
    "tag reused before its GO";
  entry[way].state := ALLOCATED;
  entry[way].write := w;
  issue_reg.valid := true;
  issue_reg.way := way;
  clear_write(w);
end;

function flag_ready(i: 0..FLAG_SLOTS-1): boolean;
begin
  return i < flag_count & !release.valid & head(flag_queue[i].domain) = flag_queue[i].epoch &
    !(exists j: 0..FLAG_SLOTS-1 do j < i & flag_queue[j].domain = flag_queue[i].domain endexists);
end;

function snoop_ready(i: 0..SNOOP_LIMIT-1): boolean;
begin
  return i < snoop_count & mask_empty(snoop_queue[i]) & !queued_out.valid &
    !(exists j: 0..SNOOP_LIMIT-1 do j < i & snoop_queue[j].line = snoop_queue[i].line endexists);
end;

-- start

startstate
begin
  undefine completion;
  completion.valid := false;
  for d: domain_t do
    closed[d] := 0;
    unreported[d] := 0;
    for e: epoch_t do
      outstanding[d][e] := 0;
      unobserved[d][e] := 0;
    endfor;
  endfor;
  clear_write(issue_out);
  for i := 0 to FLAG_SLOTS-1 do clear_write(flag_queue[i]); endfor;
  flag_count := 0;
  clear_write(release);
  release_aged := false;
  wr_credit := WR_CREDITS;
  clear_write(slice_in);
  clear_write(conflict);
  for w: way_t do
    entry[w].state := FREE;
    clear_write(entry[w].write);
    host_pending[w] := false;
  endfor;
  undefine issue_reg;
  issue_reg.valid := false;
  undefine go_queue;
  go_queue.valid := false;
  for i := 0 to SNOOP_LIMIT-1 do
    clear_snoop(snoop_queue[i]);
    clear_snoop(immediate[i]);
  endfor;
  snoop_count := 0;
  immediate_count := 0;
  clear_snoop(queued_out);
  clear_snoop(response_out);
  iw_credit := IW_CREDITS;
end;

-- transmit engine

rule "take completion" completion.valid ==>
begin
  undefine completion;
  completion.valid := false;
end;

-- epoch engine intake

ruleset l: line_t; d: domain_t do
  rule "take plain" d < PLAIN_DOMAINS & !issue_out.valid ==>
  begin
    count_write(d);
    issue_out.older_plain := plain_backlog(l);
    issue_out.valid := true;
    issue_out.line := l;
    issue_out.domain := d;
    issue_out.epoch := tail(d);
    issue_out.flag := false;
  end;

  rule "take flag" ORDER_TRAFFIC & flag_count < FLAG_SLOTS ==>
  begin
    count_write(d);
    flag_queue[flag_count].older_plain := plain_backlog(l);
    flag_queue[flag_count].valid := true;
    flag_queue[flag_count].line := l;
    flag_queue[flag_count].domain := d;
    flag_queue[flag_count].epoch := tail(d);
    flag_queue[flag_count].flag := true;
    flag_queue[flag_count].passed := false;
    flag_queue[flag_count].bypassed := false;
    flag_count := flag_count + 1;
  end;
endruleset;

ruleset d: domain_t do
  rule "take fence" ORDER_TRAFFIC & d < FENCE_DOMAINS & closed[d] + unreported[d] < EPOCHS-1 ==>
  begin
    assert outstanding[d][tail(d) + 1] = 0 & unobserved[d][tail(d) + 1] = 0
      "epoch slot reused before its completion left";
    closed[d] := closed[d] + 1;
  end;
endruleset;

-- drain and completion

ruleset d: domain_t do
  rule "advance head" closed[d] > 0 & outstanding[d][head(d)] = 0 ==>
  begin
    closed[d] := closed[d] - 1;
    unreported[d] := unreported[d] + 1;
  end;

  -- the reported epoch is head less the unreported count, which must be the
  -- oldest, after which every epoch of the domain is renumbered
  rule "report completion" unreported[d] > 0 & !completion.valid ==>
  begin
    assert head(d) - unreported[d] = 0 "completion out of order";
    assert unobserved[d][0] = 0 "fence completed before every write of its epoch was observed";
    for e: epoch_t do
      if e < EPOCHS-1 then
        outstanding[d][e] := outstanding[d][e+1];
        unobserved[d][e] := unobserved[d][e+1];
      else
        outstanding[d][e] := 0;
        unobserved[d][e] := 0;
      endif;
    endfor;
    renumber(issue_out, d);
    renumber(release, d);
    renumber(slice_in, d);
    renumber(conflict, d);
    for w: way_t do renumber(entry[w].write, d); endfor;
    for i := 0 to FLAG_SLOTS-1 do renumber(flag_queue[i], d); endfor;
    unreported[d] := unreported[d] - 1;
    completion.valid := true;
    completion.domain := d;
  end;
endruleset;

-- flag release

ruleset i: 0..FLAG_SLOTS-1 do
  rule "release flag" flag_ready(i)
  ==>
  var d: domain_t;
  begin
    d := flag_queue[i].domain;
    for e: epoch_t do
      if e < flag_queue[i].epoch then
        assert unobserved[d][e] = 0 "flag released before an older epoch drained";
      endif;
    endfor;
    for j := 0 to FLAG_SLOTS-2 do
      if j < i then flag_queue[j].bypassed := true; endif;
    endfor;
    release := flag_queue[i];
    undefine release.bypassed;
    release_aged := false;
    for j := 0 to FLAG_SLOTS-2 do
      if j >= i then flag_queue[j] := flag_queue[j+1]; endif;
    endfor;
    clear_write(flag_queue[FLAG_SLOTS-1]);
    flag_count := flag_count - 1;
  end;
endruleset;

-- steering

-- a flag ages only while its slice has no credit, and once aged it goes
-- ahead of the plain write
rule "age flag" release.valid & !release_aged & wr_credit = 0 ==>
begin
  release_aged := true;
end;

-- AGED_FLAG_YIELDS lets a plain write to the aged flag's own line go first
function yield_to_plain(): boolean;
begin
  return AGED_FLAG_YIELDS & issue_out.valid & release.valid & issue_out.line = release.line;
end;

rule "steer plain" issue_out.valid & wr_credit > 0 & (!release_aged | yield_to_plain()) ==>
begin
  if slice_in.valid then error "write into a full slice input"; endif;
  wr_credit := wr_credit - 1;
  issue_out.slice_rank := slice_backlog(issue_out.line);
  slice_in := issue_out;
  clear_write(issue_out);
end;

rule "steer flag" release.valid & wr_credit > 0 & (release_aged | !issue_out.valid) & !yield_to_plain() ==>
begin
  if slice_in.valid then error "write into a full slice input"; endif;
  wr_credit := wr_credit - 1;
  release.slice_rank := slice_backlog(release.line);
  slice_in := release;
  undefine slice_in.passed;
  clear_write(release);
  release_aged := false;
end;

-- slice allocation

rule "allocate from conflict buffer" conflict.valid & free_way_exists() & !issue_reg.valid ==>
begin
  allocate(conflict);
end;

-- writes behind a conflict entry follow it, so the input waits while the buffer is full
rule "take slice input" slice_in.valid & !conflict.valid & (!free_way_exists() | !issue_reg.valid) ==>
begin
  if free_way_exists() then
    allocate(slice_in);
  else
    conflict := slice_in;
    clear_write(slice_in);
  endif;
  wr_credit := wr_credit + 1;
end;

rule "issue write" issue_reg.valid & iw_credit > 0 ==>
var way: way_t; l: line_t; plain: boolean;
begin
  way := issue_reg.way;
  if entry[way].state != ALLOCATED then error "issue of an entry that is not allocated"; endif;
  if host_pending[way] then error "issued write for a tag the host holds"; endif;
  l := entry[way].write.line;
  assert entry[way].write.older_plain = 0 "line order: write issued ahead of an older plain write to its line";
  assert entry[way].write.slice_rank = 0 "line order: slice issued a younger write first";

  entry[way].state := ISSUED;
  plain := !entry[way].write.flag;
  undefine entry[way].write.older_plain;
  undefine entry[way].write.slice_rank;
  note_issue(issue_out, l, plain, false);
  note_issue(release, l, plain, false);
  note_issue(slice_in, l, plain, true);
  note_issue(conflict, l, plain, true);
  for w: way_t do
    if entry[w].state = ALLOCATED then note_issue(entry[w].write, l, plain, true); endif;
  endfor;
  for i := 0 to FLAG_SLOTS-1 do
    if i < flag_count then note_issue(flag_queue[i], l, plain, false); endif;
  endfor;

  iw_credit := iw_credit - 1;
  host_pending[way] := true;
  undefine issue_reg;
  issue_reg.valid := false;
end;

-- host

rule "return iw credit" iw_credit < IW_CREDITS ==>
begin
  iw_credit := iw_credit + 1;
end;

-- the GO queue holds one entry, which is the GO credit
ruleset way: way_t do
  rule "send go" host_pending[way] & !go_queue.valid ==>
  var d: domain_t; e: epoch_t;
  begin
    d := entry[way].write.domain;
    e := entry[way].write.epoch;
    unobserved[d][e] := unobserved[d][e] - 1;
    host_pending[way] := false;
    go_queue.valid := true;
    go_queue.way := way;
  end;
endruleset;

rule "retire go" go_queue.valid ==>
var way: way_t; d: domain_t; e: epoch_t;
begin
  way := go_queue.way;
  if entry[way].state != ISSUED then error "GO for a tag that is not pending"; endif;
  d := entry[way].write.domain;
  e := entry[way].write.epoch;
  if outstanding[d][e] = 0 then error "retire for an epoch with nothing issued"; endif;
  outstanding[d][e] := outstanding[d][e] - 1;
  entry[way].state := FREE;
  clear_write(entry[way].write);
  for i := 0 to SNOOP_LIMIT-1 do
    if i < snoop_count then snoop_queue[i].mask[way] := false; endif;
  endfor;
  undefine go_queue;
  go_queue.valid := false;
end;

-- snoops

-- a snoop takes its credit and is looked up in one step, and the compare
-- sees every allocated entry of its line, issued east or not
ruleset l: line_t do
  rule "look up snoop" SNOOP_TRAFFIC & snoops_in_block() < SNOOP_LIMIT ==>
  var s: snoop_t; earlier: boolean;
  begin
    s.valid := true;
    s.line := l;
    s.rank := unanswered_snoops(l);
    for w: way_t do
      s.mask[w] := entry[w].state != FREE & entry[w].write.line = l;
    endfor;
    s.waited := !mask_empty(s);
    earlier := (queued_out.valid & queued_out.line = l) |
               exists i: 0..SNOOP_LIMIT-1 do i < snoop_count & snoop_queue[i].line = l endexists;
    s.hit := s.waited;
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
  end;
endruleset;

ruleset i: 0..SNOOP_LIMIT-1 do
  rule "wake snoop" snoop_ready(i)
  ==>
  begin
    queued_out := snoop_queue[i];
    undefine queued_out.mask;
    for j := 0 to SNOOP_LIMIT-2 do
      if j >= i then snoop_queue[j] := snoop_queue[j+1]; endif;
    endfor;
    clear_snoop(snoop_queue[SNOOP_LIMIT-1]);
    snoop_count := snoop_count - 1;
  end;
endruleset;

-- immediate answers go ahead of queued ones
rule "merge immediate answer" immediate_count > 0 & !response_out.valid ==>
begin
  response_out := immediate[0];
  for j := 0 to SNOOP_LIMIT-2 do
    immediate[j] := immediate[j+1];
  endfor;
  clear_snoop(immediate[SNOOP_LIMIT-1]);
  immediate_count := immediate_count - 1;
end;

rule "merge queued answer" queued_out.valid & immediate_count = 0 & !response_out.valid ==>
begin
  response_out := queued_out;
  clear_snoop(queued_out);
end;

rule "take snoop response" response_out.valid ==>
var l: line_t;
begin
  l := response_out.line;
  assert response_out.rank = 0 "snoop answers for one line left out of arrival order";
  assert response_out.hit = response_out.waited "snoop hit differs from its wait on a pending write";
  clear_snoop(response_out);
  for i := 0 to SNOOP_LIMIT-1 do
    if i < snoop_count & snoop_queue[i].line = l then snoop_queue[i].rank := snoop_queue[i].rank - 1; endif;
    if i < immediate_count & immediate[i].line = l then immediate[i].rank := immediate[i].rank - 1; endif;
  endfor;
  if queued_out.valid & queued_out.line = l then queued_out.rank := queued_out.rank - 1; endif;
end;

-- ownership

invariant "each tag has one owner"
  forall w: way_t do
    (entry[w].state = FREE ->
       !host_pending[w] & !(go_queue.valid & go_queue.way = w) & !(issue_reg.valid & issue_reg.way = w)) &
    (entry[w].state = ALLOCATED ->
       issue_reg.valid & issue_reg.way = w & !host_pending[w] & !(go_queue.valid & go_queue.way = w)) &
    (entry[w].state = ISSUED ->
       (host_pending[w] ? 1 : 0) + (go_queue.valid & go_queue.way = w ? 1 : 0) = 1)
  endforall;

invariant "write credits conserved"
  wr_credit + (slice_in.valid ? 1 : 0) = WR_CREDITS;

invariant "drained epoch has no unobserved write"
  forall d: domain_t do forall e: epoch_t do
    (e < tail(d) & outstanding[d][e] = 0) -> unobserved[d][e] = 0
  endforall endforall;

-- witnesses

cover "held flag passed by a younger write to its line"
  !ORDER_TRAFFIC | PLAIN_DOMAINS = 0 | (release.valid & release.passed) |
  exists i: 0..FLAG_SLOTS-1 do i < flag_count & flag_queue[i].passed endexists;

cover "flag of one domain released past a waiting flag of another"
  !ORDER_TRAFFIC | DOMAINS = 1 | exists i: 0..FLAG_SLOTS-1 do i < flag_count & flag_queue[i].bypassed endexists;

cover "snoop queued behind an earlier snoop with its own mask empty"
  !SNOOP_TRAFFIC | exists i: 0..SNOOP_LIMIT-1 do i < snoop_count & !snoop_queue[i].waited endexists;

cover "three closed epochs in one domain"
  !ORDER_TRAFFIC | exists d: domain_t do closed[d] + unreported[d] = EPOCHS-1 endexists;

-- deadlock: with injection stopped and the host answering, some step can
-- always be taken until the tracker is empty

function quiescent(): boolean;
begin
  return !issue_out.valid & flag_count = 0 & !release.valid & !slice_in.valid &
    !conflict.valid & (forall w: way_t do entry[w].state = FREE endforall) &
    snoops_in_block() = 0 & !completion.valid &
    (forall d: domain_t do closed[d] = 0 & unreported[d] = 0 endforall);
end;

function can_progress(): boolean;
begin
  return completion.valid |
    (exists d: domain_t do
       (closed[d] > 0 & outstanding[d][head(d)] = 0) | (unreported[d] > 0 & !completion.valid)
     endexists) |
    (exists i: 0..FLAG_SLOTS-1 do flag_ready(i) endexists) |
    (release.valid & !release_aged & wr_credit = 0) |
    (issue_out.valid & wr_credit > 0 & (!release_aged | yield_to_plain())) |
    (release.valid & wr_credit > 0 & (release_aged | !issue_out.valid) & !yield_to_plain()) |
    (conflict.valid & free_way_exists() & !issue_reg.valid) |
    (slice_in.valid & !conflict.valid & (!free_way_exists() | !issue_reg.valid)) |
    (issue_reg.valid & iw_credit > 0) |
    iw_credit < IW_CREDITS |
    (exists w: way_t do host_pending[w] & !go_queue.valid endexists) |
    go_queue.valid |
    (exists i: 0..SNOOP_LIMIT-1 do snoop_ready(i) endexists) |
    (immediate_count > 0 & !response_out.valid) |
    (queued_out.valid & immediate_count = 0 & !response_out.valid) |
    response_out.valid;
end;

invariant "no deadlock"
  quiescent() | can_progress();

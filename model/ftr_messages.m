const
  SLICES: 2;
  LINES: 1;
  DOMAINS: 2;
  WAYS: 2;
  EPOCHS: 4;
  FLAG_SLOTS: 2;
  RELEASE_DEPTH: 2;
  RELEASE_SLOTS: SLICES * RELEASE_DEPTH;
  IS_DEPTH: 2;
  SNOOP_LIMIT: 2;
  WR_CREDITS: 1;
  IW_CREDITS: 1;
  MAX_COUNT: 9;
  MAX_RANK: 8;
  -- flag rules of the steering and the engine, each switched off by one variant
  AGED_FLAG_YIELDS: true;
  AGED_FLAG_NEEDS_ROOM: true;
  ONE_FLAG_PER_SLICE: true;
  ONE_SLICE_PER_DOMAIN: true;
  RELEASE_WAITS_FOR_IS_FLAG: true;
  RELEASE_WAITS_AFTER_IS_WAIT: true;
  RELEASE_DOMAIN_ORDER: true;
  MERGE_IN_ENTRY_ORDER: false;
  FLAG_BYPASS: true;
  BYPASS_WAITS_FOR_RELEASED: true;
  BYPASS_WAITS_FOR_SLICES: true;
  BYPASS_WAITS_FOR_IS_FLAG: true;
  -- traffic a run may switch off
  SNOOP_TRAFFIC: true;
  ORDER_TRAFFIC: true;
  FENCE_DOMAINS: 2;
  PLAIN_DOMAINS: 2;
  WRITE_LIMIT: 16;

type
  slice_t: scalarset(SLICES);
  line_t: scalarset(LINES);
  domain_t: 0..DOMAINS-1;
  epoch_t: 0..EPOCHS-1;
  way_t: 0..WAYS-1;
  count_t: 0..MAX_COUNT;
  rank_t: 0..MAX_RANK;
  entry_state_t: enum { FREE, ALLOCATED, ISSUED };

  -- older_plain counts older plain writes to the line not yet issued,
  -- slice_rank the writes to the line ahead of this one in the slice,
  -- flag_rank the older flags of the domain not yet issued, and
  -- entry_rank the flags that entered the slices before this one and are
  -- still there
  write_t: record
    valid: boolean;
    slice: slice_t;
    line: line_t;
    domain: domain_t;
    epoch: epoch_t;
    flag: boolean;
    older_plain: rank_t;
    slice_rank: rank_t;
    flag_rank: rank_t;
    entry_rank: rank_t;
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
    slice: slice_t;
    line: line_t;
    mask: array [way_t] of boolean;
    hit: boolean;
    waited: boolean;
    rank: 0..SNOOP_LIMIT;
  end;

  snoop_side_t: record
    queue: array [0..SNOOP_LIMIT-1] of snoop_t;
    count: 0..SNOOP_LIMIT;
    queued_out: snoop_t;
    immediate: array [0..SNOOP_LIMIT-1] of snoop_t;
    immediate_count: 0..SNOOP_LIMIT;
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
  flag_queue: array [0..FLAG_SLOTS-1] of write_t;
  flag_count: 0..FLAG_SLOTS;

  -- is_* register (entry 0) and its skid entry
  issue_out: array [0..IS_DEPTH-1] of write_t;
  issue_count: 0..IS_DEPTH;

  -- the top's record that is_* waited, set when the skid entry loads and
  -- cleared when is_* moves
  is_waited: boolean;

  -- top steering: released flags of every slice in release order, each
  -- with its age, flag bits of the slices
  release: array [0..RELEASE_SLOTS-1] of write_t;
  release_count: 0..RELEASE_SLOTS;
  release_aged: array [0..RELEASE_SLOTS-1] of boolean;
  wr_credit: array [slice_t] of 0..WR_CREDITS;
  flag_held: array [slice_t] of boolean;
  flag_domain: array [slice_t] of domain_t;

  -- slices
  slice_in: array [slice_t] of write_t;
  conflict: array [slice_t] of write_t;
  entry: array [slice_t] of array [way_t] of entry_t;
  issue_reg: array [slice_t] of tag_reg_t;
  go_queue: array [slice_t] of tag_reg_t;
  snoops: array [slice_t] of snoop_side_t;

  -- east links
  iw_credit: 0..IW_CREDITS;
  host_pending: array [slice_t] of array [way_t] of boolean;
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

function same_line(w: write_t; s: slice_t; l: line_t): boolean;
begin
  return w.valid & w.slice = s & w.line = l;
end;

function plain_backlog(s: slice_t; l: line_t): rank_t;
var n: rank_t;
begin
  n := 0;
  for i := 0 to IS_DEPTH-1 do
    if i < issue_count & same_line(issue_out[i], s, l) & !issue_out[i].flag then n := n + 1; endif;
  endfor;
  if same_line(slice_in[s], s, l) & !slice_in[s].flag then n := n + 1; endif;
  if same_line(conflict[s], s, l) & !conflict[s].flag then n := n + 1; endif;
  for w: way_t do
    if entry[s][w].state = ALLOCATED & entry[s][w].write.line = l & !entry[s][w].write.flag then n := n + 1; endif;
  endfor;
  return n;
end;

function slice_backlog(s: slice_t; l: line_t): rank_t;
var n: rank_t;
begin
  n := 0;
  if same_line(slice_in[s], s, l) then n := n + 1; endif;
  if same_line(conflict[s], s, l) then n := n + 1; endif;
  for w: way_t do
    if entry[s][w].state = ALLOCATED & entry[s][w].write.line = l then n := n + 1; endif;
  endfor;
  return n;
end;

-- writes taken and not yet retired, for the traffic limit of a run
function writes_in_block(): 0..MAX_COUNT*2;
var n: 0..MAX_COUNT*2;
begin
  n := issue_count + flag_count + release_count;
  for s: slice_t do
    if slice_in[s].valid then n := n + 1; endif;
    if conflict[s].valid then n := n + 1; endif;
    for w: way_t do
      if entry[s][w].state != FREE then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

-- flags that have entered a slice and not yet left east
function slice_flags(s: slice_t): rank_t;
var n: rank_t;
begin
  n := 0;
  if slice_in[s].valid & slice_in[s].flag then n := n + 1; endif;
  if conflict[s].valid & conflict[s].flag then n := n + 1; endif;
  for w: way_t do
    if entry[s][w].state = ALLOCATED & entry[s][w].write.flag then n := n + 1; endif;
  endfor;
  return n;
end;

function flags_in_slices(): rank_t;
var n: rank_t;
begin
  n := 0;
  for s: slice_t do n := n + slice_flags(s); endfor;
  return n;
end;

function is_domain_flag(w: write_t; d: domain_t): boolean;
begin
  return w.valid & w.flag & w.domain = d;
end;

function slice_holds_domain(s: slice_t; d: domain_t): boolean;
begin
  return is_domain_flag(slice_in[s], d) | is_domain_flag(conflict[s], d) |
    exists w: way_t do entry[s][w].state = ALLOCATED & is_domain_flag(entry[s][w].write, d) endexists;
end;

function domain_flags(d: domain_t): rank_t;
var n: rank_t;
begin
  n := 0;
  for i := 0 to FLAG_SLOTS-1 do
    if i < flag_count & flag_queue[i].domain = d then n := n + 1; endif;
  endfor;
  for i := 0 to IS_DEPTH-1 do
    if i < issue_count & is_domain_flag(issue_out[i], d) then n := n + 1; endif;
  endfor;
  for i := 0 to RELEASE_SLOTS-1 do
    if i < release_count & release[i].domain = d then n := n + 1; endif;
  endfor;
  for s: slice_t do
    if is_domain_flag(slice_in[s], d) then n := n + 1; endif;
    if is_domain_flag(conflict[s], d) then n := n + 1; endif;
    for w: way_t do
      if entry[s][w].state = ALLOCATED & is_domain_flag(entry[s][w].write, d) then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

-- a plain write that leaves passes every write to its line whose older_plain
-- count is already zero, which can only be an older flag, and slice order
-- decides whether that flag had entered the slice ahead of it
procedure note_issue(var x: write_t; s: slice_t; l: line_t; plain: boolean; in_slice: boolean);
begin
  if same_line(x, s, l) then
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

procedure note_flag_issue(var x: write_t; d: domain_t; rank: rank_t; in_slice: boolean);
begin
  if is_domain_flag(x, d) then
    assert x.flag_rank > 0 "flag order: a younger flag of the domain left first";
    x.flag_rank := x.flag_rank - 1;
  endif;
  if in_slice & x.valid & x.flag then
    if x.entry_rank > rank then x.entry_rank := x.entry_rank - 1; endif;
  endif;
end;

function unanswered_snoops(s: slice_t; l: line_t): 0..SNOOP_LIMIT;
var n: 0..SNOOP_LIMIT;
begin
  n := 0;
  for i := 0 to SNOOP_LIMIT-1 do
    if i < snoops[s].count & snoops[s].queue[i].line = l then n := n + 1; endif;
    if i < snoops[s].immediate_count & snoops[s].immediate[i].line = l then n := n + 1; endif;
  endfor;
  if snoops[s].queued_out.valid & snoops[s].queued_out.line = l then n := n + 1; endif;
  if response_out.valid & response_out.slice = s & response_out.line = l then n := n + 1; endif;
  return n;
end;

function snoops_in_block(): 0..SNOOP_LIMIT;
var n: 0..SNOOP_LIMIT;
begin
  n := 0;
  for s: slice_t do
    n := n + snoops[s].count + snoops[s].immediate_count;
    if snoops[s].queued_out.valid then n := n + 1; endif;
  endfor;
  if response_out.valid then n := n + 1; endif;
  return n;
end;

function immediate_waiting(): boolean;
begin
  return exists s: slice_t do snoops[s].immediate_count > 0 endexists;
end;

function mask_empty(x: snoop_t): boolean;
begin
  return forall w: way_t do !x.mask[w] endforall;
end;

function free_way_exists(s: slice_t): boolean;
begin
  return exists w: way_t do entry[s][w].state = FREE endexists;
end;

function first_free_way(s: slice_t): way_t;
begin
  for w: way_t do
    if entry[s][w].state = FREE then return w; endif;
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

procedure allocate(s: slice_t; var w: write_t);
var way: way_t;
begin
  way := first_free_way(s);
  assert !host_pending[s][way] & !(go_queue[s].valid & go_queue[s].way = way)
    "tag reused before its GO";
  entry[s][way].state := ALLOCATED;
  entry[s][way].write := w;
  issue_reg[s].valid := true;
  issue_reg[s].way := way;
  clear_write(w);
end;

-- released flags of one slice, which the engine's release credits keep
-- within the depth of that slice's release buffer
function slice_released(s: slice_t): 0..RELEASE_SLOTS;
var n: 0..RELEASE_SLOTS;
begin
  n := 0;
  for i := 0 to RELEASE_SLOTS-1 do
    if i < release_count & release[i].slice = s then n := n + 1; endif;
  endfor;
  return n;
end;

-- the first queued flag of its domain, at the head epoch
function flag_first(i: 0..FLAG_SLOTS-1): boolean;
begin
  return i < flag_count & head(flag_queue[i].domain) = flag_queue[i].epoch &
    !(exists j: 0..FLAG_SLOTS-1 do j < i & flag_queue[j].domain = flag_queue[i].domain endexists);
end;

function flag_ready(i: 0..FLAG_SLOTS-1): boolean;
begin
  return flag_first(i) & slice_released(flag_queue[i].slice) < RELEASE_DEPTH;
end;

function snoop_ready(s: slice_t; i: 0..SNOOP_LIMIT-1): boolean;
begin
  return i < snoops[s].count & mask_empty(snoops[s].queue[i]) & !snoops[s].queued_out.valid &
    !(exists j: 0..SNOOP_LIMIT-1 do j < i & snoops[s].queue[j].line = snoops[s].queue[i].line endexists);
end;

-- intake bypass: a free flag goes out on is_* with the plain writes
function flag_bypass(d: domain_t): boolean;
begin
  return FLAG_BYPASS & closed[d] = 0 &
    !(exists i: 0..FLAG_SLOTS-1 do i < flag_count & flag_queue[i].domain = d endexists) &
    (!BYPASS_WAITS_FOR_RELEASED | release_count = 0) &
    (!BYPASS_WAITS_FOR_SLICES | !(exists s: slice_t do flag_held[s] endexists)) &
    (!BYPASS_WAITS_FOR_IS_FLAG |
     !(exists i: 0..IS_DEPTH-1 do i < issue_count & issue_out[i].flag endexists));
end;

-- steering

-- the top sees only the is_* register, never the skid entry
function is_flag_waiting(): boolean;
begin
  return issue_count > 0 & issue_out[0].flag;
end;

-- released flag i has an older released flag of its domain ahead of it
function older_released(i: 0..RELEASE_SLOTS-1): boolean;
begin
  return exists j: 0..RELEASE_SLOTS-1 do j < i & release[j].domain = release[i].domain endexists;
end;

function flag_may_enter(w: write_t): boolean;
begin
  return (!ONE_FLAG_PER_SLICE | !flag_held[w.slice]) &
    (!ONE_SLICE_PER_DOMAIN | !(exists s: slice_t do flag_held[s] & flag_domain[s] = w.domain endexists)) &
    (!RELEASE_WAITS_FOR_IS_FLAG | !is_flag_waiting()) &
    (!RELEASE_WAITS_AFTER_IS_WAIT | !is_waited);
end;

-- any released flag may enter, but not ahead of an older one of its domain
function release_may_enter(i: 0..RELEASE_SLOTS-1): boolean;
begin
  return i < release_count & (!RELEASE_DOMAIN_ORDER | !older_released(i)) & flag_may_enter(release[i]);
end;

function yield_to_plain(i: 0..RELEASE_SLOTS-1): boolean;
begin
  return AGED_FLAG_YIELDS & issue_count > 0 & i < release_count &
    issue_out[0].slice = release[i].slice & issue_out[0].line = release[i].line;
end;

-- the design picks one released flag a cycle, and only an aged pick holds
-- the plain write. Any aged flag here may hold it, and since a flag may
-- also stay unaged, the steps include each pick of the design
function flag_urgent(i: 0..RELEASE_SLOTS-1): boolean;
begin
  return i < release_count & release_aged[i] & !yield_to_plain(i) &
    (!AGED_FLAG_NEEDS_ROOM | release_may_enter(i));
end;

-- the write on is_* can go, leaving the released flags aside
function plain_can_go(): boolean;
var s: slice_t;
begin
  if issue_count = 0 then return false; endif;
  s := issue_out[0].slice;
  if wr_credit[s] = 0 then return false; endif;
  if issue_out[0].flag & ONE_FLAG_PER_SLICE & flag_held[s] then return false; endif;
  return true;
end;

function steer_plain_ok(): boolean;
begin
  if !plain_can_go() then return false; endif;
  for i := 0 to RELEASE_SLOTS-1 do
    if flag_urgent(i) then
      if release[i].slice = issue_out[0].slice then return false; endif;
      if wr_credit[release[i].slice] > 0 & release_may_enter(i) then return false; endif;
    endif;
  endfor;
  return true;
end;

-- the design's pick is the only flag that can enter in a cycle, so a flag
-- that is not aged enters only when the write on is_* can't go by itself,
-- never while another aged flag holds that write
function steer_flag_ok(i: 0..RELEASE_SLOTS-1): boolean;
begin
  return release_may_enter(i) & wr_credit[release[i].slice] > 0 &
    (flag_urgent(i) | !plain_can_go());
end;

procedure enter_slice(var w: write_t);
var s: slice_t;
begin
  s := w.slice;
  if slice_in[s].valid then error "write into a full slice input"; endif;
  wr_credit[s] := wr_credit[s] - 1;
  w.slice_rank := slice_backlog(s, w.line);
  if w.flag then
    w.entry_rank := flags_in_slices();
    flag_held[s] := true;
    flag_domain[s] := w.domain;
  endif;
  undefine w.passed;
  slice_in[s] := w;
  clear_write(w);
end;

-- slice

function allocate_ok(s: slice_t): boolean;
begin
  return conflict[s].valid & free_way_exists(s) & !issue_reg[s].valid;
end;

-- writes behind a conflict entry follow it, so the input waits while the buffer is full
function take_input_ok(s: slice_t): boolean;
begin
  return slice_in[s].valid & !conflict[s].valid & (!free_way_exists(s) | !issue_reg[s].valid);
end;

function issue_ok(s: slice_t): boolean;
var way: way_t;
begin
  if !issue_reg[s].valid | iw_credit = 0 then return false; endif;
  way := issue_reg[s].way;
  if MERGE_IN_ENTRY_ORDER & entry[s][way].write.flag & entry[s][way].write.entry_rank > 0 then return false; endif;
  return true;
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
  for i := 0 to FLAG_SLOTS-1 do clear_write(flag_queue[i]); endfor;
  flag_count := 0;
  for i := 0 to IS_DEPTH-1 do clear_write(issue_out[i]); endfor;
  issue_count := 0;
  is_waited := false;
  for i := 0 to RELEASE_SLOTS-1 do
    clear_write(release[i]);
    release_aged[i] := false;
  endfor;
  release_count := 0;
  for s: slice_t do
    wr_credit[s] := WR_CREDITS;
    flag_held[s] := false;
    undefine flag_domain[s];
    clear_write(slice_in[s]);
    clear_write(conflict[s]);
    for w: way_t do
      entry[s][w].state := FREE;
      clear_write(entry[s][w].write);
      host_pending[s][w] := false;
    endfor;
    undefine issue_reg[s];
    issue_reg[s].valid := false;
    undefine go_queue[s];
    go_queue[s].valid := false;
    for i := 0 to SNOOP_LIMIT-1 do
      clear_snoop(snoops[s].queue[i]);
      clear_snoop(snoops[s].immediate[i]);
    endfor;
    snoops[s].count := 0;
    snoops[s].immediate_count := 0;
    clear_snoop(snoops[s].queued_out);
  endfor;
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

ruleset s: slice_t; l: line_t; d: domain_t do
  rule "take plain" d < PLAIN_DOMAINS & issue_count < IS_DEPTH & writes_in_block() < WRITE_LIMIT ==>
  var w: write_t;
  begin
    clear_write(w);
    w.older_plain := plain_backlog(s, l);
    count_write(d);
    w.valid := true;
    w.slice := s;
    w.line := l;
    w.domain := d;
    w.epoch := tail(d);
    w.flag := false;
    if issue_count > 0 then is_waited := true; endif;
    issue_out[issue_count] := w;
    issue_count := issue_count + 1;
  end;

  -- a free flag that finds is_* full holds the input like a plain write
  rule "take flag" ORDER_TRAFFIC & writes_in_block() < WRITE_LIMIT &
    (flag_bypass(d) -> issue_count < IS_DEPTH) & (!flag_bypass(d) -> flag_count < FLAG_SLOTS) ==>
  var w: write_t;
  begin
    clear_write(w);
    w.older_plain := plain_backlog(s, l);
    w.flag_rank := domain_flags(d);
    w.valid := true;
    w.slice := s;
    w.line := l;
    w.domain := d;
    w.epoch := tail(d);
    w.flag := true;
    w.passed := false;
    if flag_bypass(d) then
      if issue_count > 0 then is_waited := true; endif;
      issue_out[issue_count] := w;
      issue_count := issue_count + 1;
    else
      w.bypassed := false;
      flag_queue[flag_count] := w;
      flag_count := flag_count + 1;
    endif;
    count_write(d);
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
    for i := 0 to IS_DEPTH-1 do renumber(issue_out[i], d); endfor;
    for i := 0 to RELEASE_SLOTS-1 do renumber(release[i], d); endfor;
    for i := 0 to FLAG_SLOTS-1 do renumber(flag_queue[i], d); endfor;
    for s: slice_t do
      renumber(slice_in[s], d);
      renumber(conflict[s], d);
      for w: way_t do renumber(entry[s][w].write, d); endfor;
    endfor;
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
    for j := 0 to FLAG_SLOTS-1 do
      if j < i then flag_queue[j].bypassed := true; endif;
    endfor;
    release[release_count] := flag_queue[i];
    undefine release[release_count].bypassed;
    release_count := release_count + 1;
    for j := 0 to FLAG_SLOTS-1 do
      if j >= i & j + 1 < FLAG_SLOTS then flag_queue[j] := flag_queue[j+1]; endif;
    endfor;
    clear_write(flag_queue[FLAG_SLOTS-1]);
    flag_count := flag_count - 1;
  end;
endruleset;

-- steering

-- the age counter is left out, and a released flag may count as aged from
-- any step on
ruleset i: 0..RELEASE_SLOTS-1 do
  rule "age flag" i < release_count & !release_aged[i] ==>
  begin
    release_aged[i] := true;
  end;
endruleset;

-- is_* held for a cycle with nothing loaded behind it
rule "is_* waits" issue_count > 0 & !is_waited & !steer_plain_ok() ==>
begin
  is_waited := true;
end;

rule "steer plain" steer_plain_ok() ==>
begin
  enter_slice(issue_out[0]);
  for i := 0 to IS_DEPTH-1 do
    if i + 1 < IS_DEPTH then issue_out[i] := issue_out[i+1]; endif;
  endfor;
  clear_write(issue_out[IS_DEPTH-1]);
  issue_count := issue_count - 1;
  is_waited := false;
end;

ruleset i: 0..RELEASE_SLOTS-1 do
  rule "steer flag" steer_flag_ok(i) ==>
  begin
    enter_slice(release[i]);
    for j := 0 to RELEASE_SLOTS-1 do
      if j >= i & j + 1 < RELEASE_SLOTS then
        release[j] := release[j+1];
        release_aged[j] := release_aged[j+1];
      endif;
    endfor;
    clear_write(release[RELEASE_SLOTS-1]);
    release_aged[RELEASE_SLOTS-1] := false;
    release_count := release_count - 1;
  end;
endruleset;

-- slice allocation

ruleset s: slice_t do
  rule "allocate from conflict buffer" allocate_ok(s) ==>
  begin
    allocate(s, conflict[s]);
  end;

  rule "take slice input" take_input_ok(s) ==>
  begin
    if free_way_exists(s) then
      allocate(s, slice_in[s]);
    else
      conflict[s] := slice_in[s];
      clear_write(slice_in[s]);
    endif;
    wr_credit[s] := wr_credit[s] + 1;
  end;

  -- issued-write merge
  rule "issue write" issue_ok(s) ==>
  var way: way_t; l: line_t; d: domain_t; plain: boolean; rank: rank_t;
  begin
    way := issue_reg[s].way;
    if entry[s][way].state != ALLOCATED then error "issue of an entry that is not allocated"; endif;
    if host_pending[s][way] then error "issued write for a tag the host holds"; endif;
    l := entry[s][way].write.line;
    d := entry[s][way].write.domain;
    assert entry[s][way].write.older_plain = 0 "line order: write issued ahead of an older plain write to its line";
    assert entry[s][way].write.slice_rank = 0 "line order: slice issued a younger write first";

    entry[s][way].state := ISSUED;
    plain := !entry[s][way].write.flag;
    undefine entry[s][way].write.older_plain;
    undefine entry[s][way].write.slice_rank;
    for i := 0 to IS_DEPTH-1 do
      if i < issue_count then note_issue(issue_out[i], s, l, plain, false); endif;
    endfor;
    for i := 0 to RELEASE_SLOTS-1 do
      if i < release_count then note_issue(release[i], s, l, plain, false); endif;
    endfor;
    for i := 0 to FLAG_SLOTS-1 do
      if i < flag_count then note_issue(flag_queue[i], s, l, plain, false); endif;
    endfor;
    note_issue(slice_in[s], s, l, plain, true);
    note_issue(conflict[s], s, l, plain, true);
    for w: way_t do
      if entry[s][w].state = ALLOCATED then note_issue(entry[s][w].write, s, l, plain, true); endif;
    endfor;

    if !plain then
      assert entry[s][way].write.flag_rank = 0 "flag order: flag left ahead of an older flag of its domain";
      for e: epoch_t do
        if e < entry[s][way].write.epoch then
          assert unobserved[d][e] = 0 "flag left before an older epoch of its domain drained";
        endif;
      endfor;
      rank := entry[s][way].write.entry_rank;
      undefine entry[s][way].write.flag_rank;
      for i := 0 to IS_DEPTH-1 do
        if i < issue_count then note_flag_issue(issue_out[i], d, rank, false); endif;
      endfor;
      for i := 0 to RELEASE_SLOTS-1 do
        if i < release_count then note_flag_issue(release[i], d, rank, false); endif;
      endfor;
      for i := 0 to FLAG_SLOTS-1 do
        if i < flag_count then note_flag_issue(flag_queue[i], d, rank, false); endif;
      endfor;
      for t: slice_t do
        note_flag_issue(slice_in[t], d, rank, true);
        note_flag_issue(conflict[t], d, rank, true);
        for w: way_t do
          if entry[t][w].state = ALLOCATED then note_flag_issue(entry[t][w].write, d, rank, true); endif;
        endfor;
      endfor;
      flag_held[s] := false;
      undefine flag_domain[s];
    endif;

    iw_credit := iw_credit - 1;
    host_pending[s][way] := true;
    undefine issue_reg[s];
    issue_reg[s].valid := false;
  end;
endruleset;

-- host

rule "return iw credit" iw_credit < IW_CREDITS ==>
begin
  iw_credit := iw_credit + 1;
end;

-- the GO queue holds one entry, which is the GO credit
ruleset s: slice_t; way: way_t do
  rule "send go" host_pending[s][way] & !go_queue[s].valid ==>
  var d: domain_t; e: epoch_t;
  begin
    d := entry[s][way].write.domain;
    e := entry[s][way].write.epoch;
    unobserved[d][e] := unobserved[d][e] - 1;
    host_pending[s][way] := false;
    go_queue[s].valid := true;
    go_queue[s].way := way;
  end;
endruleset;

ruleset s: slice_t do
  rule "retire go" go_queue[s].valid ==>
  var way: way_t; d: domain_t; e: epoch_t;
  begin
    way := go_queue[s].way;
    if entry[s][way].state != ISSUED then error "GO for a tag that is not pending"; endif;
    d := entry[s][way].write.domain;
    e := entry[s][way].write.epoch;
    if outstanding[d][e] = 0 then error "retire for an epoch with nothing issued"; endif;
    outstanding[d][e] := outstanding[d][e] - 1;
    entry[s][way].state := FREE;
    clear_write(entry[s][way].write);
    for i := 0 to SNOOP_LIMIT-1 do
      if i < snoops[s].count then snoops[s].queue[i].mask[way] := false; endif;
    endfor;
    undefine go_queue[s];
    go_queue[s].valid := false;
  end;
endruleset;

-- snoops

-- a snoop takes its credit and is looked up in one step, and the compare
-- sees every allocated entry of its line, issued east or not
ruleset s: slice_t; l: line_t do
  rule "look up snoop" SNOOP_TRAFFIC & snoops_in_block() < SNOOP_LIMIT ==>
  var x: snoop_t; earlier: boolean;
  begin
    x.valid := true;
    x.slice := s;
    x.line := l;
    x.rank := unanswered_snoops(s, l);
    for w: way_t do
      x.mask[w] := entry[s][w].state != FREE & entry[s][w].write.line = l;
    endfor;
    x.waited := !mask_empty(x);
    earlier := (snoops[s].queued_out.valid & snoops[s].queued_out.line = l) |
               exists i: 0..SNOOP_LIMIT-1 do i < snoops[s].count & snoops[s].queue[i].line = l endexists;
    x.hit := x.waited;
    if x.waited | earlier then
      if snoops[s].count = SNOOP_LIMIT then error "snoop into a full snoop queue"; endif;
      snoops[s].queue[snoops[s].count] := x;
      snoops[s].count := snoops[s].count + 1;
    else
      if snoops[s].immediate_count = SNOOP_LIMIT then error "snoop into a full answer buffer"; endif;
      undefine x.mask;
      snoops[s].immediate[snoops[s].immediate_count] := x;
      snoops[s].immediate_count := snoops[s].immediate_count + 1;
    endif;
  end;
endruleset;

ruleset s: slice_t; i: 0..SNOOP_LIMIT-1 do
  rule "wake snoop" snoop_ready(s, i)
  ==>
  begin
    snoops[s].queued_out := snoops[s].queue[i];
    undefine snoops[s].queued_out.mask;
    for j := 0 to SNOOP_LIMIT-2 do
      if j >= i then snoops[s].queue[j] := snoops[s].queue[j+1]; endif;
    endfor;
    clear_snoop(snoops[s].queue[SNOOP_LIMIT-1]);
    snoops[s].count := snoops[s].count - 1;
  end;
endruleset;

-- immediate answers of every slice go ahead of queued ones
ruleset s: slice_t do
  rule "merge immediate answer" snoops[s].immediate_count > 0 & !response_out.valid ==>
  begin
    response_out := snoops[s].immediate[0];
    for j := 0 to SNOOP_LIMIT-2 do
      snoops[s].immediate[j] := snoops[s].immediate[j+1];
    endfor;
    clear_snoop(snoops[s].immediate[SNOOP_LIMIT-1]);
    snoops[s].immediate_count := snoops[s].immediate_count - 1;
  end;

  rule "merge queued answer" snoops[s].queued_out.valid & !immediate_waiting() & !response_out.valid ==>
  begin
    response_out := snoops[s].queued_out;
    clear_snoop(snoops[s].queued_out);
  end;
endruleset;

rule "take snoop response" response_out.valid ==>
var s: slice_t; l: line_t;
begin
  s := response_out.slice;
  l := response_out.line;
  assert response_out.rank = 0 "snoop answers for one line left out of arrival order";
  assert response_out.hit = response_out.waited "snoop hit differs from its wait on a pending write";
  clear_snoop(response_out);
  for i := 0 to SNOOP_LIMIT-1 do
    if i < snoops[s].count & snoops[s].queue[i].line = l then
      snoops[s].queue[i].rank := snoops[s].queue[i].rank - 1;
    endif;
    if i < snoops[s].immediate_count & snoops[s].immediate[i].line = l then
      snoops[s].immediate[i].rank := snoops[s].immediate[i].rank - 1;
    endif;
  endfor;
  if snoops[s].queued_out.valid & snoops[s].queued_out.line = l then
    snoops[s].queued_out.rank := snoops[s].queued_out.rank - 1;
  endif;
end;

-- ownership

invariant "each tag has one owner"
  forall s: slice_t do forall w: way_t do
    (entry[s][w].state = FREE ->
       !host_pending[s][w] & !(go_queue[s].valid & go_queue[s].way = w) &
       !(issue_reg[s].valid & issue_reg[s].way = w)) &
    (entry[s][w].state = ALLOCATED ->
       issue_reg[s].valid & issue_reg[s].way = w & !host_pending[s][w] &
       !(go_queue[s].valid & go_queue[s].way = w)) &
    (entry[s][w].state = ISSUED ->
       (host_pending[s][w] ? 1 : 0) + (go_queue[s].valid & go_queue[s].way = w ? 1 : 0) = 1)
  endforall endforall;

invariant "write credits conserved"
  forall s: slice_t do wr_credit[s] + (slice_in[s].valid ? 1 : 0) = WR_CREDITS endforall;

invariant "drained epoch has no unobserved write"
  forall d: domain_t do forall e: epoch_t do
    (e < tail(d) & outstanding[d][e] = 0) -> unobserved[d][e] = 0
  endforall endforall;

invariant "a slice holds at most one flag"
  !ONE_FLAG_PER_SLICE |
  forall s: slice_t do slice_flags(s) <= 1 endforall;

invariant "no two slices hold flags of one domain"
  !ONE_SLICE_PER_DOMAIN |
  forall d: domain_t do forall s: slice_t do forall t: slice_t do
    s != t -> !(slice_holds_domain(s, d) & slice_holds_domain(t, d))
  endforall endforall endforall;

invariant "flag bit of a slice names its flag"
  !ONE_FLAG_PER_SLICE |
  forall s: slice_t do
    flag_held[s] = (slice_flags(s) > 0)
  endforall;

-- witnesses

cover "held flag passed by a younger write to its line"
  !ORDER_TRAFFIC | PLAIN_DOMAINS = 0 |
  (exists i: 0..RELEASE_SLOTS-1 do i < release_count & release[i].passed endexists) |
  (exists i: 0..FLAG_SLOTS-1 do i < flag_count & flag_queue[i].passed endexists);

cover "flag of one domain released past a waiting flag of another"
  !ORDER_TRAFFIC | DOMAINS = 1 | FLAG_SLOTS = 1 |
  exists i: 0..FLAG_SLOTS-1 do i < flag_count & flag_queue[i].bypassed endexists;

cover "flag may be released past a flag whose slice has no room"
  !ORDER_TRAFFIC | SLICES = 1 | DOMAINS = 1 | FLAG_SLOTS = 1 |
  exists i: 0..FLAG_SLOTS-1 do exists j: 0..FLAG_SLOTS-1 do
    flag_ready(i) & flag_first(j) & slice_released(flag_queue[j].slice) = RELEASE_DEPTH
  endexists endexists;

cover "released flag may enter ahead of an older released flag of another domain"
  !ORDER_TRAFFIC | DOMAINS = 1 | RELEASE_SLOTS = 1 |
  exists i: 0..RELEASE_SLOTS-1 do i > 0 & steer_flag_ok(i) & !steer_flag_ok(0) endexists;

cover "free flag taken onto is_*"
  !ORDER_TRAFFIC | !FLAG_BYPASS | exists i: 0..IS_DEPTH-1 do i < issue_count & issue_out[i].flag endexists;

cover "flag left east past a flag that entered another slice before it"
  !ORDER_TRAFFIC | SLICES = 1 | DOMAINS = 1 |
  exists s: slice_t do exists w: way_t do
    entry[s][w].state = ISSUED & entry[s][w].write.flag & entry[s][w].write.entry_rank > 0
  endexists endexists;

cover "snoop queued behind an earlier snoop with its own mask empty"
  !SNOOP_TRAFFIC |
  exists s: slice_t do exists i: 0..SNOOP_LIMIT-1 do
    i < snoops[s].count & !snoops[s].queue[i].waited
  endexists endexists;

cover "three closed epochs in one domain"
  !ORDER_TRAFFIC | FENCE_DOMAINS = 0 | exists d: domain_t do closed[d] + unreported[d] = EPOCHS-1 endexists;

-- deadlock: with injection stopped and the host answering, some step can
-- always be taken until the tracker is empty, and the empty state can
-- always be reached

function quiescent(): boolean;
begin
  return issue_count = 0 & flag_count = 0 & release_count = 0 &
    (forall s: slice_t do
       !slice_in[s].valid & !conflict[s].valid & (forall w: way_t do entry[s][w].state = FREE endforall)
     endforall) &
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
    (exists i: 0..RELEASE_SLOTS-1 do i < release_count & !release_aged[i] endexists) |
    steer_plain_ok() |
    (exists i: 0..RELEASE_SLOTS-1 do steer_flag_ok(i) endexists) |
    (exists s: slice_t do
       allocate_ok(s) | take_input_ok(s) | issue_ok(s) | go_queue[s].valid |
       (exists w: way_t do host_pending[s][w] & !go_queue[s].valid endexists) |
       (exists i: 0..SNOOP_LIMIT-1 do snoop_ready(s, i) endexists) |
       (snoops[s].immediate_count > 0 & !response_out.valid) |
       (snoops[s].queued_out.valid & !immediate_waiting() & !response_out.valid)
     endexists) |
    iw_credit < IW_CREDITS |
    response_out.valid;
end;

invariant "no deadlock"
  quiescent() | can_progress();

liveness "tracker can drain"
  quiescent();

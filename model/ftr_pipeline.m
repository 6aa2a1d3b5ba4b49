const
  DOMAINS: 2;
  EPOCHS: 4;
  WAYS: 2;
  LINES: 2;
  COUNT_MOD: 4;
  OUTSTANDING_LIMIT: 3;
  SLICE_IN_DEPTH: 2;
  WRITE_BUFFER_DEPTH: 2;
  GO_QUEUE_DEPTH: 2;
  SNOOP_LIMIT: 2;
  -- bypasses under test, and the traffic a run may switch off
  GO_READ_BYPASS: true;
  ACK_FORWARDS_ISSUE: true;
  SNOOP_TRAFFIC: true;
  FENCE_TRAFFIC: true;
  FENCE_DOMAINS: 2;

type
  domain_t: 0..DOMAINS-1;
  epoch_t: 0..EPOCHS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  count_t: 0..COUNT_MOD-1;
  outstanding_t: 0..COUNT_MOD;

  word_t: record
    line: line_t;
    domain: domain_t;
    epoch: epoch_t;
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

  snoop_t: record
    valid: boolean;
    line: line_t;
    mask: array [way_t] of boolean;
    hit: boolean;
    waited: boolean;
    rank: 0..SNOOP_LIMIT;
  end;

var
  -- west input register
  west: record
    valid: boolean;
    fence: boolean;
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

  -- issue pipeline, write stage
  issue: record
    valid: boolean;
    word: word_t;
    read_a: count_t;
  end;
  issue_last: update_t;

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

  -- slice tables
  slice_in: array [0..SLICE_IN_DEPTH-1] of word_t;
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
  owner: array [way_t] of word_t;
  unobserved: array [domain_t] of array [epoch_t] of outstanding_t;
  unacked: array [domain_t] of array [epoch_t] of outstanding_t;
  oldest: array [domain_t] of epoch_t;

-- functions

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

function writes_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if issue.valid then n := n + 1; endif;
  return n;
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
    for e: epoch_t do
      balanced[d][e] := true;
      copy_a[d][e] := 0;
      copy_b[d][e] := 0;
      acked[d][e] := 0;
      unobserved[d][e] := 0;
      unacked[d][e] := 0;
    endfor;
  endfor;
  report_next := 0;
  undefine completion;
  completion.valid := false;
  undefine issue;
  issue.valid := false;
  undefine issue_last;
  issue_last.valid := false;
  undefine retire;
  retire.valid := false;
  undefine ack;
  ack.valid := false;
  undefine ack_last;
  ack_last.valid := false;

  undefine slice_in;
  slice_in_count := 0;
  for w: way_t do
    pending[w] := false;
    host_pending[w] := false;
    undefine owner[w];
  endfor;
  -- the macros power up with arbitrary words, taken here as line 0, domain 0, epoch 0
  for w: way_t do
    macro[w].line := 0;
    macro[w].domain := 0;
    macro[w].epoch := 0;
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
-- (0 none, 1 plain, 2 fence), the GO (way + 1, or 0), the snoop (line + 1,
-- or 0) and fc_ready
ruleset kind: 0..2; line: line_t; domain: domain_t; go: 0..WAYS; snoop: 0..LINES; fc_ready: boolean do
rule "cycle"
  (kind = 2 -> FENCE_TRAFFIC & domain < FENCE_DOMAINS) &
  (snoop != 0 -> SNOOP_TRAFFIC) &
  (kind != 1 -> line = 0) &
  (kind = 0 -> domain = 0) &
  (go != 0 -> host_pending[go-1]) &
  (snoop != 0 -> !snoop_last_cycle & snoops_in_block() < SNOOP_LIMIT)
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
  word: word_t;
  earlier: boolean;
  woken: boolean;
  next_issue_valid: boolean;
  next_word: word_t;
  next_read_a: count_t;
  moved: boolean;
begin
  ---- epoch engine, from this cycle's registers

  -- issue write stage: the macro read of copy A was launched last cycle, and
  -- only the update written last cycle can be missing from it
  undefine issue_write;
  issue_write.valid := false;
  if issue.valid then
    d := issue.word.domain;
    e := issue.word.epoch;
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

  -- epoch stage: a fence closes the open epoch, a write launches its read of
  -- copy A; writes wait while the slice input has no room for them
  next_issue_valid := false;
  undefine next_word;
  undefine next_read_a;
  next_west_valid := west.valid;
  if west.valid then
    d := west.domain;
    if west.fence then
      if closed_epochs(d) + unreported[d] < EPOCHS-1 then
        tail[d] := (tail[d] + 1) % EPOCHS;
        next_west_valid := false;
      endif;
    elsif slice_in_count + writes_in_flight() < SLICE_IN_DEPTH then
      next_issue_valid := true;
      next_word.line := west.line;
      next_word.domain := d;
      next_word.epoch := tail[d];
      next_read_a := copy_a[d][tail[d]];
      unobserved[d][tail[d]] := unobserved[d][tail[d]] + 1;
      unacked[d][tail[d]] := unacked[d][tail[d]] + 1;
      next_west_valid := false;
    endif;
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

  ---- slice

  -- GO completion: clear pending, wake snoops, retire
  for w: way_t do cleared[w] := false; endfor;
  undefine retire;
  retire.valid := false;
  if go_done.valid then
    way := go_done.way;
    assert pending[way] "GO completion for a way that is not pending";
    assert go_done.word = owner[way] "GO read the word of another write";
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
      assert match = (pending[w] & !cleared[w] & owner[w].line = s.line) "snoop compare picked the wrong word";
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
      undefine owner[w];
    endif;
  endfor;

  -- issued write leaves east; the host holds its tag until it sends the GO
  if iw_out.valid then
    assert !host_pending[iw_out.way] "issued write for a tag the host holds";
    host_pending[iw_out.way] := true;
    undefine iw_out;
    iw_out.valid := false;
  endif;

  -- allocation: first free way, entry into the write buffer, tag east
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
      write_buffer[write_buffer_count].word := slice_in[0];
      write_buffer_count := write_buffer_count + 1;
      iw_out.valid := true;
      iw_out.way := way;
      for i := 0 to SLICE_IN_DEPTH-1 do
        if i + 1 < slice_in_count then slice_in[i] := slice_in[i+1]; else undefine slice_in[i]; endif;
      endfor;
      slice_in_count := slice_in_count - 1;
    endif;
  endif;

  -- write stage output into the slice input
  if issue_write.valid then
    if slice_in_count = SLICE_IN_DEPTH then error "write into a full slice input"; endif;
    slice_in[slice_in_count] := issue.word;
    slice_in_count := slice_in_count + 1;
  endif;

  -- pipeline registers
  if next_issue_valid then
    issue.valid := true;
    issue.word := next_word;
    issue.read_a := next_read_a;
  else
    undefine issue;
    issue.valid := false;
  endif;

  -- GO input from the host, refused while the GO queue stays full
  if go != 0 & go_queue_count < GO_QUEUE_DEPTH then
    way := go - 1;
    d := owner[way].domain;
    e := owner[way].epoch;
    unobserved[d][e] := unobserved[d][e] - 1;
    host_pending[way] := false;
    go_queue[go_queue_count] := way;
    go_queue_count := go_queue_count + 1;
  endif;

  -- descriptor input, refused while the west register stays full
  if kind != 0 & !next_west_valid then
    west.valid := true;
    west.fence := kind = 2;
    west.domain := domain;
    if kind = 1 then west.line := line; else undefine west.line; endif;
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
    pending[w] = !isundefined(owner[w].line) &
    (host_pending[w] -> pending[w])
  endforall;

invariant "balanced bit of a closed epoch is exact"
  forall d: domain_t do forall e: epoch_t do
    ((e + EPOCHS - head[d]) % EPOCHS < closed_epochs(d) &
     !(retire.valid & retire.domain = d & retire.epoch = e) &
     !(ack.valid & ack.domain = d & ack.epoch = e)) ->
    balanced[d][e] = (unacked[d][e] = 0)
  endforall endforall;

cover "GO read of a way whose entry is still in the write buffer"
  !SNOOP_TRAFFIC | (go_queue_count > 0 & buffered_index(go_queue[0]) < WRITE_BUFFER_DEPTH);

cover "issue update forwarded to the next update of its slot"
  issue.valid & issue_last.valid & issue_last.domain = issue.word.domain & issue_last.epoch = issue.word.epoch;

cover "ack update forwarded to the next update of its slot"
  ack.valid & ack_last.valid & ack_last.domain = ack.domain & ack_last.epoch = ack.epoch;

cover "ack read while the issue pipeline writes copy B of its slot"
  retire.valid & issue.valid & issue.word.domain = retire.domain & issue.word.epoch = retire.epoch;

cover "three closed epochs in one domain"
  !FENCE_TRAFFIC | exists d: domain_t do closed_epochs(d) + unreported[d] = EPOCHS-1 endexists;

-- deadlock: with the inputs idle apart from GOs and fc_ready, some register
-- changes in the next cycle until the tracker is empty

function quiescent(): boolean;
begin
  return !west.valid & !issue.valid & slice_in_count = 0 & write_buffer_count = 0 &
    (forall w: way_t do !pending[w] endforall) & !retire.valid & !ack.valid &
    snoops_in_block() = 0 & !completion.valid &
    (forall d: domain_t do head[d] = tail[d] & unreported[d] = 0 endforall);
end;

function can_progress(): boolean;
begin
  return
    (west.valid & (west.fence -> closed_epochs(west.domain) + unreported[west.domain] < EPOCHS-1) &
     (!west.fence -> slice_in_count + writes_in_flight() < SLICE_IN_DEPTH)) |
    issue.valid | retire.valid | ack.valid | go_done.valid | iw_out.valid |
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

const
  ENGINES: 2;
  TAGS: 2;                               -- engine 0; engine 1 has one
  LINES: 2;
  ENTRIES: 2;
  REQ_CREDITS: 2;

type
  engine_t: 0..ENGINES-1;
  tag_t: 0..TAGS-1;
  line_t: scalarset(LINES);
  entry_t: 0..ENTRIES-1;
  half_t: 0..1;
  credit_t: 0..REQ_CREDITS;
  class_t: enum { READ, BLOCK };
  progress_t: enum { IDLE, PIPE, WAITING };

  -- input choices of one cycle
  response_in_t: 0..ENTRIES+ENGINES*TAGS;  -- 0 none, then tracked ids, then untracked ids

  vector_t: array [entry_t] of boolean;

  snoop_t: record
    valid: boolean;
    line: line_t;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
    class: class_t;
    tag: tag_t;
  end;

  slot_t: record
    valid: boolean;
    line: line_t;
    class: class_t;
    tag: tag_t;
    vec: vector_t;
  end;

  engine_state_t: record
    rd: request_t;                       -- queue read stage
    cmp: request_t;
    slot: array [half_t] of slot_t;
    rp: half_t;
    progress: array [tag_t] of progress_t;   -- ghost
    next_tag: tag_t;                          -- ghost: tag of the next request
    grant_tag: tag_t;                         -- ghost: tag the next grant must carry
  end;

  window_entry_t: record
    valid: boolean;
    line: line_t;
    blocked: boolean;
    closing: boolean;
    attached: array [engine_t] of boolean;
    stale: boolean;                      -- ghost: a blocking grant or snoop of the line came after its issue
  end;

  tag_slot_t: record
    valid: boolean;
    tag: tag_t;
  end;

  grant_q_t: record
    valid: boolean;
    engine: engine_t;
    merge: boolean;
  end;

  id_t: record
    valid: boolean;
    tracked: boolean;
    entry: entry_t;
    engine: engine_t;
    tag: tag_t;
  end;

  read_word_t: record
    valid: boolean;
    tracked: boolean;
    slot: array [engine_t] of tag_slot_t;
    engine: engine_t;
    tag: tag_t;
  end;

var
  -- ENGINE QUEUES (compare stage and head slots)
  engine: array [engine_t] of engine_state_t;

  -- WINDOW AND TAG MACROS
  window: array [entry_t] of window_entry_t;
  word: array [entry_t] of array [engine_t] of tag_slot_t;

  -- GRANT REGISTERS
  grant_q: grant_q_t;
  rec_hit_q: array [engine_t] of boolean;
  rec_entry_q: entry_t;
  alloc_q: entry_t;
  any_free_q: boolean;

  -- CACHE PORT
  snp_q: snoop_t;
  snp_in: snoop_t;                       -- snoop handshake of this cycle, clear between cycles
  rsp_q: id_t;
  rsp_q2: id_t;
  rsp_q3: read_word_t;
  req_pool: credit_t;
  rtn_q: boolean;
  d2h: id_t;

  -- DERIVED (functions of the state above, kept to make the guards cheap)
  issue: slot_t;                         -- copy of the held slot
  issue_hit: boolean;
  issue_idx: entry_t;
  record_now: boolean;                   -- allocation record of this cycle
  block_now: boolean;                    -- blocking_applies
  block_entry_now: entry_t;
  elig: array [engine_t] of boolean;

  -- HOST
  host_tracked: array [entry_t] of boolean;
  host_untracked: array [engine_t] of array [tag_t] of boolean;
  host_credits: credit_t;

-- HELPERS

function last_tag(e: engine_t): tag_t;
begin
  if e = 0 then return TAGS - 1; else return 0; endif;
end;

function next(e: engine_t; t: tag_t): tag_t;
begin
  if t = last_tag(e) then return 0; else return t + 1; endif;
end;

function hit(v: vector_t): boolean;
begin
  return exists k: entry_t do v[k] endexists;
end;

function index(v: vector_t): entry_t;
var result: entry_t;
begin
  result := 0;
  for k: entry_t do
    if v[k] then result := k; endif;
  endfor;
  return result;
end;

function bits(v: vector_t): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for k: entry_t do
    if v[k] then count := count + 1; endif;
  endfor;
  return count;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.line;
  undefine s.class;
  undefine s.tag;
  undefine s.vec;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.line;
  undefine r.class;
  undefine r.tag;
end;

procedure clear_id(var r: id_t);
begin
  r.valid := false;
  undefine r.tracked;
  undefine r.entry;
  undefine r.engine;
  undefine r.tag;
end;

procedure clear_tag_slot(var t: tag_slot_t);
begin
  t.valid := false;
  undefine t.tag;
end;

procedure clear_read_word(var r: read_word_t);
begin
  r.valid := false;
  undefine r.tracked;
  for e: engine_t do
    clear_tag_slot(r.slot[e]);
  endfor;
  undefine r.engine;
  undefine r.tag;
end;

procedure complete(e: engine_t; t: tag_t);
begin
  assert engine[e].progress[t] = WAITING "completion for a tag that is not outstanding";
  engine[e].progress[t] := IDLE;
end;

-- ELIGIBILITY
-- Everything here reads registered state only, as in the grant loop.

function usable(k: entry_t; e: engine_t): boolean;
begin
  if !window[k].valid | window[k].blocked | window[k].closing | window[k].attached[e] then
    return false;
  endif;
  if snp_q.valid then return false; endif;
  if rsp_q.valid & rsp_q.tracked & rsp_q.entry = k then return false; endif;
  if grant_q.valid & grant_q.merge & grant_q.engine = e & issue_idx = k then
    return false;
  endif;
  if block_now & block_entry_now = k then return false; endif;
  return true;
end;

function merge_ok(e: engine_t): boolean;
var s: slot_t;
begin
  s := engine[e].slot[engine[e].rp];
  if !s.valid | s.class != READ then return false; endif;
  return exists k: entry_t do s.vec[k] & usable(k, e) endexists;
end;

function eligible(e: engine_t): boolean;
begin
  if !engine[e].slot[engine[e].rp].valid then return false; endif;
  return merge_ok(e) | req_pool != 0;
end;

function loadable(e: engine_t): boolean;
begin
  return !engine[e].cmp.valid | !engine[e].slot[0].valid | !engine[e].slot[1].valid;
end;

-- The issue stage works on the slot granted in the previous cycle, which rp has
-- moved past.
procedure derive();
var h: slot_t;
begin
  record_now := false;
  block_now := false;
  undefine block_entry_now;
  if grant_q.valid then
    h := engine[grant_q.engine].slot[1 - engine[grant_q.engine].rp];
    issue := h;
    issue_hit := hit(h.vec);
    issue_idx := index(h.vec);
    if !grant_q.merge then
      record_now := h.class = READ & !issue_hit & !rec_hit_q[grant_q.engine] & any_free_q;
      block_now := h.class = BLOCK & (issue_hit | rec_hit_q[grant_q.engine]);
      if block_now then
        if issue_hit then block_entry_now := issue_idx; else block_entry_now := rec_entry_q; endif;
      endif;
    endif;
  else
    clear_slot(issue);
    undefine issue_hit;
    undefine issue_idx;
  endif;
  for e: engine_t do
    elig[e] := eligible(e);
  endfor;
end;

-- CLOCK EDGE

procedure cycle(response_in: response_in_t; credit_in: boolean; winner: engine_t);
var
  gw: engine_t;
  h: slot_t;
  h_hit: boolean;
  h_idx: entry_t;
  rec_valid: boolean;
  rec_entry: entry_t;
  rec_line: line_t;
  block_applies: boolean;
  block_k: entry_t;
  freeing: vector_t;
  do_grant: boolean;
  w_merge: boolean;
  w_slot: slot_t;
  merge_k: entry_t;
  rec_hit: array [engine_t] of boolean;
  cmp_vec: array [engine_t] of vector_t;
  rec_match: array [engine_t] of array [half_t] of boolean;
  free_found: boolean;
  free_k: entry_t;
  read_k: entry_t;
  accepted: boolean;
  rp: half_t;
  target: half_t;
  slot_free: boolean;
  load: boolean;
  written: vector_t;
  next_q3: read_word_t;
  next_q2: id_t;
  next_d2h: id_t;
  pool: -2..REQ_CREDITS+2;
  e2: engine_t;
  t2: tag_t;
begin
  -- ISSUE STAGE OF THE PREVIOUS GRANT
  rec_valid := record_now;
  block_applies := block_now;
  if grant_q.valid then
    gw := grant_q.engine;
    h := issue;
    h_hit := issue_hit;
    h_idx := issue_idx;
  endif;
  if rec_valid then
    rec_entry := alloc_q;
    rec_line := h.line;
    assert !window[rec_entry].valid "allocation into a valid entry";
    assert forall k: entry_t do !window[k].valid | window[k].line != rec_line endforall
      "second entry for one line";
  endif;
  if block_applies then
    block_k := block_entry_now;
  endif;

  for k: entry_t do
    freeing[k] := rsp_q2.valid & rsp_q2.tracked & rsp_q2.entry = k;
    written[k] := false;
  endfor;

  -- GRANT OF THIS CYCLE
  do_grant := elig[winner];
  if do_grant then
    w_slot := engine[winner].slot[engine[winner].rp];
    w_merge := merge_ok(winner);
    assert w_slot.tag = engine[winner].grant_tag "engine granted out of order";
    if w_merge then
      merge_k := index(w_slot.vec);
      assert usable(merge_k, winner) "merge target is not the matching entry";
      assert !window[merge_k].stale "merge into an entry after a blocking grant or snoop of its line";
    else
      assert req_pool > 0 "request credit overdrawn";
    endif;
  endif;

  -- compares of this cycle
  for e: engine_t do
    rec_hit[e] := false;
    for p: half_t do
      rec_match[e][p] := false;
    endfor;
    for k: entry_t do
      cmp_vec[e][k] := false;
    endfor;
    if rec_valid then
      rec_hit[e] := engine[e].slot[engine[e].rp].valid & engine[e].slot[engine[e].rp].line = rec_line;
      for p: half_t do
        rec_match[e][p] := engine[e].slot[p].valid & engine[e].slot[p].line = rec_line;
      endfor;
    endif;
    if engine[e].cmp.valid then
      for k: entry_t do
        cmp_vec[e][k] := (window[k].valid & window[k].line = engine[e].cmp.line)
                         | (rec_valid & rec_entry = k & rec_line = engine[e].cmp.line);
      endfor;
    endif;
  endfor;

  free_found := false;
  free_k := 0;
  for k: entry_t do
    if !free_found & !window[k].valid & !(rec_valid & rec_entry = k) then
      free_found := true;
      free_k := k;
    endif;
  endfor;

  -- ghost: a blocking grant makes every entry already issued for its line stale
  if do_grant & w_slot.class = BLOCK then
    for k: entry_t do
      if window[k].valid & window[k].line = w_slot.line then
        window[k].stale := true;
      endif;
    endfor;
  endif;

  -- TAG MACROS
  -- merge write of the previous grant
  if grant_q.valid & grant_q.merge then
    assert window[h_idx].valid "merge written after its entry was freed";
    assert !word[h_idx][gw].valid "tag slot overwritten";
    word[h_idx][gw].valid := true;
    word[h_idx][gw].tag := h.tag;
    written[h_idx] := true;
  endif;

  -- tag read two cycles after the response handshake
  clear_read_word(next_q3);
  if rsp_q2.valid then
    next_q3.valid := true;
    next_q3.tracked := rsp_q2.tracked;
    if rsp_q2.tracked then
      read_k := rsp_q2.entry;
      assert !written[read_k] & !(rec_valid & rec_entry = read_k) "tag word read at the edge it is written";
      for e: engine_t do
        assert !window[read_k].attached[e] | word[read_k][e].valid "fan-out read before the merge was written";
        next_q3.slot[e] := word[read_k][e];
      endfor;
    else
      next_q3.engine := rsp_q2.engine;
      next_q3.tag := rsp_q2.tag;
    endif;
  endif;

  -- allocation write
  if rec_valid then
    for e: engine_t do
      clear_tag_slot(word[rec_entry][e]);
    endfor;
    word[rec_entry][gw].valid := true;
    word[rec_entry][gw].tag := h.tag;
  endif;

  -- COMPLETIONS
  if rsp_q3.valid then
    if rsp_q3.tracked then
      for e: engine_t do
        if rsp_q3.slot[e].valid then
          complete(e, rsp_q3.slot[e].tag);
        endif;
      endfor;
    else
      complete(rsp_q3.engine, rsp_q3.tag);
    endif;
  endif;
  rsp_q3 := next_q3;

  -- WINDOW
  -- snoop register
  if snp_q.valid then
    for k: entry_t do
      if window[k].valid & window[k].line = snp_q.line then
        window[k].blocked := true;
      endif;
    endfor;
  endif;

  -- blocking grant of the previous cycle
  if block_applies then
    if window[block_k].valid then
      window[block_k].blocked := true;
    endif;
  endif;

  -- merge attach
  if grant_q.valid & grant_q.merge then
    window[h_idx].attached[gw] := true;
  endif;

  -- registered response
  clear_id(next_q2);
  if rsp_q.valid then
    accepted := !rsp_q.tracked | (window[rsp_q.entry].valid & !window[rsp_q.entry].closing);
    if !accepted then
      error "response dropped";
    endif;
    if rsp_q.tracked then
      window[rsp_q.entry].closing := true;
    endif;
    next_q2 := rsp_q;
  endif;

  -- free after the tag read
  for k: entry_t do
    if freeing[k] then
      window[k].valid := false;
      undefine window[k].line;
      window[k].blocked := false;
      window[k].closing := false;
      window[k].stale := false;
      for e: engine_t do
        window[k].attached[e] := false;
        clear_tag_slot(word[k][e]);
      endfor;
    endif;
  endfor;

  -- allocation record loads its entry
  if rec_valid then
    window[rec_entry].valid := true;
    window[rec_entry].line := rec_line;
    window[rec_entry].blocked := snp_q.valid & snp_q.line = rec_line;
    window[rec_entry].closing := false;
    window[rec_entry].stale := do_grant & w_slot.class = BLOCK & w_slot.line = rec_line;
    for e: engine_t do
      window[rec_entry].attached[e] := (e = gw);
    endfor;
  endif;

  -- ghost: a snoop taken this cycle makes every entry already issued for its line stale
  if snp_in.valid then
    for k: entry_t do
      if window[k].valid & window[k].line = snp_in.line & !(rec_valid & rec_entry = k) then
        window[k].stale := true;
      endif;
    endfor;
  endif;

  -- D2H REQUEST AND HOST
  if d2h.valid then
    host_credits := host_credits + 1;
    if d2h.tracked then
      assert !host_tracked[d2h.entry] "tracked id reused while outstanding";
      host_tracked[d2h.entry] := true;
    else
      assert !host_untracked[d2h.engine][d2h.tag] "untracked id reused while outstanding";
      host_untracked[d2h.engine][d2h.tag] := true;
    endif;
  endif;
  clear_id(next_d2h);
  if grant_q.valid & !grant_q.merge then
    next_d2h.valid := true;
    next_d2h.tracked := rec_valid;
    if rec_valid then
      next_d2h.entry := rec_entry;
    else
      next_d2h.engine := gw;
      next_d2h.tag := h.tag;
    endif;
  endif;
  d2h := next_d2h;

  -- response handshake
  clear_id(rsp_q);
  if response_in != 0 then
    rsp_q.valid := true;
    if response_in <= ENTRIES then
      rsp_q.tracked := true;
      rsp_q.entry := response_in - 1;
      host_tracked[response_in - 1] := false;
    else
      e2 := (response_in - ENTRIES - 1) / TAGS;
      t2 := (response_in - ENTRIES - 1) % TAGS;
      rsp_q.tracked := false;
      rsp_q.engine := e2;
      rsp_q.tag := t2;
      host_untracked[e2][t2] := false;
    endif;
  endif;
  rsp_q2 := next_q2;

  -- snoop handshake
  snp_q := snp_in;
  snp_in.valid := false;
  undefine snp_in.line;

  -- credits
  pool := req_pool;
  if rtn_q then pool := pool + 1; endif;
  if do_grant & !w_merge then pool := pool - 1; endif;
  assert pool >= 0 & pool <= REQ_CREDITS "request pool out of range";
  req_pool := pool;
  rtn_q := credit_in;
  if credit_in then
    host_credits := host_credits - 1;
  endif;

  -- ENGINE QUEUES
  for e: engine_t do
    rp := engine[e].rp;
    slot_free := !engine[e].slot[0].valid | !engine[e].slot[1].valid;
    load := engine[e].rd.valid & (!engine[e].cmp.valid | slot_free);

    -- the slot granted now keeps its contents for the issue stage of the next cycle
    for p: half_t do
      if engine[e].slot[p].valid & !(do_grant & winner = e & p = rp) then
        for k: entry_t do
          engine[e].slot[p].vec[k] := (engine[e].slot[p].vec[k] | (rec_match[e][p] & rec_entry = k)) & !freeing[k];
        endfor;
      elsif !engine[e].slot[p].valid then
        clear_slot(engine[e].slot[p]);
      endif;
    endfor;

    if engine[e].cmp.valid & slot_free then
      if engine[e].slot[rp].valid then target := 1 - rp; else target := rp; endif;
      engine[e].slot[target].valid := true;
      engine[e].slot[target].line := engine[e].cmp.line;
      engine[e].slot[target].class := engine[e].cmp.class;
      engine[e].slot[target].tag := engine[e].cmp.tag;
      for k: entry_t do
        engine[e].slot[target].vec[k] := cmp_vec[e][k] & !freeing[k];
      endfor;
      clear_request(engine[e].cmp);
    endif;

    if do_grant & winner = e then
      engine[e].slot[rp].valid := false;
      engine[e].rp := 1 - rp;
      engine[e].progress[w_slot.tag] := WAITING;
      engine[e].grant_tag := next(e, engine[e].grant_tag);
    endif;

    if load then
      assert !engine[e].cmp.valid "compare stage overwritten";
      engine[e].cmp := engine[e].rd;
      clear_request(engine[e].rd);
    endif;
  endfor;

  -- GRANT REGISTERS
  grant_q.valid := do_grant;
  if do_grant then
    grant_q.engine := winner;
    grant_q.merge := w_merge;
    for e: engine_t do
      rec_hit_q[e] := rec_hit[e];
    endfor;
    if rec_valid then rec_entry_q := rec_entry; else undefine rec_entry_q; endif;
    any_free_q := free_found;
    if free_found then alloc_q := free_k; else undefine alloc_q; endif;
  else
    undefine grant_q.engine;
    undefine grant_q.merge;
    for e: engine_t do
      rec_hit_q[e] := false;
    endfor;
    undefine rec_entry_q;
    any_free_q := false;
    undefine alloc_q;
  endif;

  derive();
end;

startstate "reset"
begin
  for e: engine_t do
    clear_request(engine[e].rd);
    clear_request(engine[e].cmp);
    for p: half_t do
      clear_slot(engine[e].slot[p]);
    endfor;
    engine[e].rp := 0;
    for t: tag_t do
      engine[e].progress[t] := IDLE;
    endfor;
    engine[e].next_tag := 0;
    engine[e].grant_tag := 0;
  endfor;
  for k: entry_t do
    window[k].valid := false;
    undefine window[k].line;
    window[k].blocked := false;
    window[k].closing := false;
    window[k].stale := false;
    for e: engine_t do
      window[k].attached[e] := false;
      clear_tag_slot(word[k][e]);
    endfor;
    host_tracked[k] := false;
  endfor;
  grant_q.valid := false;
  undefine grant_q.engine;
  undefine grant_q.merge;
  for e: engine_t do
    rec_hit_q[e] := false;
    for t: tag_t do
      host_untracked[e][t] := false;
    endfor;
  endfor;
  undefine rec_entry_q;
  undefine alloc_q;
  any_free_q := false;
  snp_q.valid := false;
  undefine snp_q.line;
  snp_in.valid := false;
  undefine snp_in.line;
  clear_id(rsp_q);
  clear_id(rsp_q2);
  clear_read_word(rsp_q3);
  req_pool := REQ_CREDITS;
  rtn_q := false;
  clear_id(d2h);
  host_credits := 0;
  derive();
end;

-- ENGINES
-- A request enters the queue's read stage at any time and moves to the compare
-- stage in the first cycle the compare stage can take it.

ruleset e: engine_t; l: line_t; c: class_t do
  rule "engine request"
    !engine[e].rd.valid & engine[e].progress[engine[e].next_tag] = IDLE
  ==>
  begin
    engine[e].rd.valid := true;
    engine[e].rd.line := l;
    engine[e].rd.class := c;
    engine[e].rd.tag := engine[e].next_tag;
    engine[e].progress[engine[e].next_tag] := PIPE;
    engine[e].next_tag := next(e, engine[e].next_tag);
  end;
endruleset;

-- CYCLES
-- Each cycle chooses the host's snoop, response and credit return, and the
-- winner among the eligible engines. The arbiter's age, weight and starvation
-- state is left out, so any eligible engine may win.

ruleset response_in: response_in_t; credit_in: boolean; winner: engine_t do
  rule "cycle"
    (elig[winner] | (winner = 0 & !elig[1]))
    & (response_in = 0
       | (response_in <= ENTRIES & host_tracked[response_in - 1])
       | (response_in > ENTRIES
          & host_untracked[(response_in - ENTRIES - 1) / TAGS][(response_in - ENTRIES - 1) % TAGS]))
    & (!credit_in | host_credits > 0)
  ==>
  begin
    cycle(response_in, credit_in, winner);
  end;
endruleset;

ruleset l: line_t; response_in: response_in_t; credit_in: boolean; winner: engine_t do
  rule "cycle with snoop"
    (elig[winner] | (winner = 0 & !elig[1]))
    & (response_in = 0
       | (response_in <= ENTRIES & host_tracked[response_in - 1])
       | (response_in > ENTRIES
          & host_untracked[(response_in - ENTRIES - 1) / TAGS][(response_in - ENTRIES - 1) % TAGS]))
    & (!credit_in | host_credits > 0)
  ==>
  begin
    snp_in.valid := true;
    snp_in.line := l;
    cycle(response_in, credit_in, winner);
  end;
endruleset;

-- PROPERTIES

invariant "at most one valid entry per line"
  forall i: entry_t do forall j: entry_t do
    i = j | !window[i].valid | !window[j].valid | window[i].line != window[j].line
  endforall endforall;

invariant "head slot vectors name exactly the valid entries of their line"
  forall e: engine_t do forall p: half_t do
    !engine[e].slot[p].valid
    | forall k: entry_t do
        engine[e].slot[p].vec[k] = (window[k].valid & window[k].line = engine[e].slot[p].line)
      endforall
  endforall endforall;

invariant "head slot vectors are one-hot or zero"
  forall e: engine_t do forall p: half_t do
    !engine[e].slot[p].valid | bits(engine[e].slot[p].vec) <= 1
  endforall endforall;

invariant "older head slot is valid when the younger is"
  forall e: engine_t do
    !engine[e].slot[1 - engine[e].rp].valid | engine[e].slot[engine[e].rp].valid
  endforall;

invariant "attached bits match the tag slots"
  forall k: entry_t do forall e: engine_t do
    !window[k].valid | window[k].attached[e] = word[k][e].valid
  endforall endforall;

invariant "request credits are conserved"
  req_pool + (rtn_q ? 1 : 0) + host_credits
  + ((grant_q.valid & !grant_q.merge) ? 1 : 0) + (d2h.valid ? 1 : 0) = REQ_CREDITS;

liveness "every request completes"
  forall e: engine_t do forall t: tag_t do engine[e].progress[t] = IDLE endforall endforall;

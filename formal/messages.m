const
  ENGINES: 2;
  TAGS: 1;                               -- two requests of one engine are in the pipeline model
  LINES: 2;
  ENTRIES: 2;
  REQ_CREDITS: 1;
  DATA_CREDITS: 5;                       -- engine writes need DATA_RESERVE + 4
  DATA_RESERVE: 1;
  RESETS: 2;

type
  engine_t: scalarset(ENGINES);
  line_t: scalarset(LINES);
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  fill_t: 0..TAGS;
  req_count_t: 0..REQ_CREDITS;
  data_count_t: 0..DATA_CREDITS;
  epoch_t: 0..1;
  era_t: 0..RESETS;
  class_t: enum { READ, WRITE };
  progress_t: enum { IDLE, QUEUED, WAITING };
  link_state_t: enum { LINK_RUN, LINK_WAIT_RELEASE, LINK_WAIT_LOW, LINK_WAIT_HIGH };

  request_t: record
    state: progress_t;
    line: line_t;
    class: class_t;
    era: era_t;                          -- ghost
  end;

  id_t: record
    tracked: boolean;
    entry: entry_t;
    engine: engine_t;
    tag: tag_t;
  end;

  window_entry_t: record
    valid: boolean;
    line: line_t;
    blocked: boolean;
    closing: boolean;
    attached: array [engine_t] of boolean;
    slot: array [engine_t] of tag_t;
    stale: boolean;                      -- ghost: a write or snoop of the line came after its issue
    era: era_t;                          -- ghost
  end;

  d2h_t: record
    valid: boolean;
    id: id_t;
    epoch: epoch_t;
    class: class_t;
    era: era_t;                          -- ghost
  end;

  response_t: record
    valid: boolean;
    id: id_t;
    epoch: epoch_t;
    era: era_t;                          -- ghost
  end;

  outstanding_t: record
    valid: boolean;
    epoch: epoch_t;
    era: era_t;                          -- ghost
  end;

  snoop_t: record
    valid: boolean;
    line: line_t;
  end;

var
  -- ENGINES
  request: array [engine_t] of array [tag_t] of request_t;
  queue: array [engine_t] of array [tag_t] of tag_t;
  fill: array [engine_t] of fill_t;

  -- WINDOW AND RESPONSE PATH
  window: array [entry_t] of window_entry_t;
  snp_q: snoop_t;
  rsp_q: response_t;
  rsp_q2: response_t;

  -- CREDITS
  req_pool: req_count_t;
  data_pool: data_count_t;
  req_rtn_q: boolean;
  data_rtn_q: boolean;
  snp_data_ready: boolean;
  snp_unused_q: boolean;                 -- snp_ready_q & !snp_valid_q

  -- THIS CYCLE (always clear between clock edges, except rsp_in)
  issue: d2h_t;
  take_req: boolean;
  take_data: boolean;
  snp_in: snoop_t;
  rsp_in: response_t;

  -- RESET
  pin: boolean;                          -- rst_core_n low
  sync1: boolean;
  rst_early: boolean;
  rst: boolean;
  ready: boolean;                        -- registered !rst_early
  epoch: epoch_t;
  era: era_t;                            -- ghost: core resets so far
  resets_left: 0..RESETS;

  -- LINK LAYER AND HOST
  link: link_state_t;
  link_req_free: req_count_t;
  link_req_out: req_count_t;
  link_data_free: data_count_t;
  link_data_out: data_count_t;
  host_tracked: array [entry_t] of outstanding_t;
  host_untracked: array [engine_t] of array [tag_t] of outstanding_t;

-- HELPERS

function write_ok(): boolean;
var take: 0..1;
begin
  if data_pool != 0 then take := 1; else take := 0; endif;
  return data_pool - take > DATA_RESERVE;
end;

function hit_entry(line: line_t; var found: boolean): entry_t;
var result: entry_t;
begin
  found := false;
  result := 0;
  for k: entry_t do
    if window[k].valid & window[k].line = line then
      found := true;
      result := k;
    endif;
  endfor;
  return result;
end;

function usable(k: entry_t; e: engine_t): boolean;
begin
  return window[k].valid & !window[k].blocked & !window[k].closing & !window[k].attached[e]
         & !snp_q.valid
         & !(rsp_q.valid & rsp_q.id.tracked & rsp_q.id.entry = k);
end;

function merge_ok(e: engine_t): boolean;
var t: tag_t; found: boolean; k: entry_t;
begin
  if fill[e] = 0 then return false; endif;
  t := queue[e][0];
  if request[e][t].class != READ then return false; endif;
  k := hit_entry(request[e][t].line, found);
  return found & usable(k, e);
end;

function eligible(e: engine_t): boolean;
var t: tag_t;
begin
  if rst | fill[e] = 0 then return false; endif;
  t := queue[e][0];
  if merge_ok(e) then return true; endif;
  return req_pool != 0 & (request[e][t].class != WRITE | write_ok());
end;

function data_home(): 0..DATA_CREDITS+2;
var count: 0..DATA_CREDITS+2;
begin
  count := data_pool;
  if snp_data_ready then count := count + 1; endif;
  if snp_unused_q then count := count + 1; endif;
  return count;
end;

procedure clear_entry(k: entry_t);
begin
  window[k].valid := false;
  undefine window[k].line;
  window[k].blocked := false;
  window[k].closing := false;
  for e: engine_t do
    window[k].attached[e] := false;
    undefine window[k].slot[e];
  endfor;
  window[k].stale := false;
  undefine window[k].era;
end;

procedure clear_response(var r: response_t);
begin
  r.valid := false;
  undefine r.id;
  undefine r.epoch;
  undefine r.era;
end;

procedure clear_d2h(var r: d2h_t);
begin
  r.valid := false;
  undefine r.id;
  undefine r.epoch;
  undefine r.class;
  undefine r.era;
end;

procedure clear_outstanding(var o: outstanding_t);
begin
  o.valid := false;
  undefine o.epoch;
  undefine o.era;
end;

procedure clear_snoop(var s: snoop_t);
begin
  s.valid := false;
  undefine s.line;
end;

procedure clear_request(e: engine_t; t: tag_t);
begin
  request[e][t].state := IDLE;
  undefine request[e][t].line;
  undefine request[e][t].class;
  undefine request[e][t].era;
end;

-- Every register of the core domain is cleared, the epoch excepted. Every request
-- the engines have outstanding is lost.
procedure reset_core();
begin
  for e: engine_t do
    for t: tag_t do
      clear_request(e, t);
      undefine queue[e][t];
    endfor;
    fill[e] := 0;
  endfor;
  for k: entry_t do
    clear_entry(k);
  endfor;
  clear_snoop(snp_q);
  clear_response(rsp_q);
  clear_response(rsp_q2);
  req_pool := 0;
  data_pool := 0;
  req_rtn_q := false;
  data_rtn_q := false;
  snp_data_ready := false;
  snp_unused_q := false;
end;

-- LINK LAYER SIDE OF THE PORT

-- A request that reaches the link layer after rst_core_n fell belongs to the old
-- credit state and is discarded.
procedure link_take_request();
var e: engine_t; t: tag_t; k: entry_t;
begin
  if link = LINK_RUN then
    assert link_req_out > 0 "request credit overdrawn";
    link_req_out := link_req_out - 1;
    link_req_free := link_req_free + 1;
    if issue.class = WRITE then
      assert link_data_out > 0 "data credit overdrawn by a write";
      link_data_out := link_data_out - 1;
      link_data_free := link_data_free + 1;
    endif;
    if issue.id.tracked then
      k := issue.id.entry;
      assert !host_tracked[k].valid "tracked id issued twice";
      host_tracked[k].valid := true;
      host_tracked[k].epoch := issue.epoch;
      host_tracked[k].era := issue.era;
    else
      e := issue.id.engine;
      t := issue.id.tag;
      assert !host_untracked[e][t].valid "untracked id issued twice";
      host_untracked[e][t].valid := true;
      host_untracked[e][t].epoch := issue.epoch;
      host_untracked[e][t].era := issue.era;
    endif;
  endif;
end;

procedure link_take_snoop_data();
begin
  if link = LINK_RUN then
    assert link_data_out > 0 "data credit overdrawn by a snoop response";
    link_data_out := link_data_out - 1;
    link_data_free := link_data_free + 1;
  endif;
end;

-- The link layer restarts its credit state when rst_core_n falls and forgets
-- every request it holds, so no response to a request from before the reset
-- reaches the port.
procedure link_restart();
begin
  link := LINK_WAIT_RELEASE;
  link_req_free := REQ_CREDITS;
  link_req_out := 0;
  link_data_free := DATA_CREDITS;
  link_data_out := 0;
  for k: entry_t do
    clear_outstanding(host_tracked[k]);
  endfor;
  for e: engine_t do
    for t: tag_t do
      clear_outstanding(host_untracked[e][t]);
    endfor;
  endfor;
  clear_response(rsp_in);
end;

-- ENGINE SIDE OF THE PORT

procedure engine_complete(e: engine_t; t: tag_t);
begin
  assert request[e][t].state = WAITING "completion for a tag that is not outstanding";
  clear_request(e, t);
end;

-- GRANT
-- The winner is any eligible engine, which covers every age, weight and
-- starvation state of the arbiter. The grant updates the window in its own
-- cycle here. The cycles between grant, issue and window update are in the
-- pipeline model.

procedure grant(e: engine_t);
var t: tag_t; line: line_t; found: boolean; k: entry_t; free_found: boolean; free: entry_t;
begin
  t := queue[e][0];
  line := request[e][t].line;
  k := hit_entry(line, found);

  if request[e][t].class = READ & merge_ok(e) then
    -- merge
    assert !window[k].stale "merge into an entry issued before a write or snoop of its line";
    window[k].attached[e] := true;
    window[k].slot[e] := t;
  else
    take_req := true;
    issue.valid := true;
    issue.epoch := epoch;
    issue.class := request[e][t].class;
    issue.era := era;
    free_found := false;
    free := 0;
    for j: entry_t do
      if !free_found & !window[j].valid then
        free_found := true;
        free := j;
      endif;
    endfor;

    if request[e][t].class = READ & !found & free_found then
      -- allocate
      window[free].valid := true;
      window[free].line := line;
      window[free].blocked := false;
      window[free].closing := false;
      window[free].attached[e] := true;
      window[free].slot[e] := t;
      window[free].stale := false;
      window[free].era := era;
      issue.id.tracked := true;
      issue.id.entry := free;
      undefine issue.id.engine;
      undefine issue.id.tag;
    else
      -- untracked
      issue.id.tracked := false;
      undefine issue.id.entry;
      issue.id.engine := e;
      issue.id.tag := t;
      if request[e][t].class = WRITE then
        take_data := true;
        if found then
          window[k].blocked := true;
          window[k].stale := true;
        endif;
      endif;
    endif;
  endif;

  request[e][t].state := WAITING;
  for i: tag_t do
    if i + 1 < fill[e] then
      queue[e][i] := queue[e][i + 1];
    endif;
  endfor;
  fill[e] := fill[e] - 1;
  undefine queue[e][fill[e]];
end;

-- CLOCK EDGE
-- The request, the snoop register, the response stages and the credit registers
-- move as the RTL's registers do. The D2H request reaches the link layer in the
-- cycle of its grant, and a completion reaches its engine in the cycle that frees
-- the entry.

procedure clock_edge(return_req: boolean; return_data: boolean; snoop_data_valid: boolean);
var
  take: boolean;
  req_next: -2..REQ_CREDITS+2;
  data_next: -3..DATA_CREDITS+3;
  left: -2..DATA_CREDITS;
  k: entry_t;
  e: engine_t;
  t: tag_t;
  accepted: boolean;
  early: boolean;
begin
  -- port transfers of this cycle
  if issue.valid & !rst_early then
    link_take_request();
  endif;
  if snp_data_ready & snoop_data_valid then
    link_take_snoop_data();
  endif;
  if return_req then
    link_req_free := link_req_free - 1;
    link_req_out := link_req_out + 1;
  endif;
  if return_data then
    link_data_free := link_data_free - 1;
    link_data_out := link_data_out + 1;
  endif;

  if link = LINK_WAIT_LOW & !ready then
    link := LINK_WAIT_HIGH;
  elsif link = LINK_WAIT_HIGH & ready then
    link := LINK_RUN;
  endif;

  if rst then
    reset_core();
  else
    -- tag read, free and completions
    if rsp_q2.valid then
      if rsp_q2.id.tracked then
        k := rsp_q2.id.entry;
        for i: engine_t do
          if window[k].attached[i] & !rst_early then
            engine_complete(i, window[k].slot[i]);
          endif;
        endfor;
        clear_entry(k);
      elsif !rst_early then
        engine_complete(rsp_q2.id.engine, rsp_q2.id.tag);
      endif;
    endif;

    -- registered response: accept and close
    clear_response(rsp_q2);
    if rsp_q.valid then
      accepted := rsp_q.epoch = epoch;
      if rsp_q.id.tracked then
        k := rsp_q.id.entry;
        accepted := accepted & window[k].valid & !window[k].closing;
        if accepted then
          assert window[k].era = rsp_q.era "response completes an entry it was not issued for";
          window[k].closing := true;
        endif;
      elsif accepted then
        e := rsp_q.id.engine;
        t := rsp_q.id.tag;
        assert request[e][t].state = WAITING & request[e][t].era = rsp_q.era
          "response completes a request it was not issued for";
      endif;
      if !accepted then
        error "response dropped: no request of this epoch holds its id";
      endif;
      rsp_q2 := rsp_q;
    endif;
    if ready & rsp_in.valid then
      rsp_q := rsp_in;
    else
      clear_response(rsp_q);
    endif;

    -- snoop register blocks its line, then the next snoop is taken
    if snp_q.valid then
      for j: entry_t do
        if window[j].valid & window[j].line = snp_q.line then
          window[j].blocked := true;
        endif;
      endfor;
    endif;
    if ready & snp_in.valid then
      for j: entry_t do
        if window[j].valid & window[j].line = snp_in.line then
          window[j].stale := true;
        endif;
      endfor;
      snp_q := snp_in;
    else
      clear_snoop(snp_q);
    endif;

    -- credit pools
    take := data_pool != 0;
    req_next := req_pool;
    if req_rtn_q then req_next := req_next + 1; endif;
    if take_req then req_next := req_next - 1; endif;
    data_next := data_pool;
    if data_rtn_q then data_next := data_next + 1; endif;
    if snp_unused_q then data_next := data_next + 1; endif;
    if take then data_next := data_next - 1; endif;
    if take_data then
      left := data_pool - 1;
      if take then left := left - 1; endif;
      assert left >= DATA_RESERVE "engine write took the data reserve";
      data_next := data_next - 1;
    endif;
    assert req_next >= 0 "request pool negative";
    assert data_next >= 0 "data pool negative";
    assert req_next <= REQ_CREDITS "request pool above the credits given";
    assert data_next <= DATA_CREDITS "data pool above the credits given";
    req_pool := req_next;
    data_pool := data_next;
    snp_unused_q := snp_data_ready & !snoop_data_valid;
    snp_data_ready := !rst_early & take;
    req_rtn_q := ready & return_req;
    data_rtn_q := ready & return_data;
  endif;

  -- reset synchronizer and epoch
  if rst & !rst_early then
    epoch := 1 - epoch;
    era := era + 1;
  endif;
  early := rst_early;
  rst := rst_early;
  rst_early := sync1;
  sync1 := pin;
  ready := !early;

  clear_d2h(issue);
  take_req := false;
  take_data := false;
  clear_snoop(snp_in);
  clear_response(rsp_in);
end;

startstate "power on"
begin
  reset_core();
  clear_d2h(issue);
  take_req := false;
  take_data := false;
  clear_snoop(snp_in);
  clear_response(rsp_in);
  pin := false;
  sync1 := false;
  rst_early := false;
  rst := false;
  ready := true;
  epoch := 0;
  era := 0;
  resets_left := RESETS;
  link := LINK_RUN;
  link_req_free := REQ_CREDITS;
  link_req_out := 0;
  link_data_free := DATA_CREDITS;
  link_data_out := 0;
  for k: entry_t do
    clear_outstanding(host_tracked[k]);
  endfor;
  for e: engine_t do
    for t: tag_t do
      clear_outstanding(host_untracked[e][t]);
    endfor;
  endfor;
end;

-- ENGINES
-- Engines take the lowest idle tag. Tags are interchangeable, so this loses nothing.

ruleset e: engine_t; t: tag_t; l: line_t; c: class_t do
  rule "engine request"
    ready & fill[e] < TAGS & request[e][t].state = IDLE
    & forall u: tag_t do u >= t | request[e][u].state != IDLE endforall
  ==>
  begin
    request[e][t].state := QUEUED;
    request[e][t].line := l;
    request[e][t].class := c;
    request[e][t].era := era;
    queue[e][fill[e]] := t;
    fill[e] := fill[e] + 1;
  end;
endruleset;

-- HOST RESPONSES

ruleset k: entry_t do
  rule "host response, tracked"
    ready & !rsp_in.valid & host_tracked[k].valid
  ==>
  begin
    rsp_in.valid := true;
    rsp_in.id.tracked := true;
    rsp_in.id.entry := k;
    undefine rsp_in.id.engine;
    undefine rsp_in.id.tag;
    rsp_in.epoch := host_tracked[k].epoch;
    rsp_in.era := host_tracked[k].era;
    clear_outstanding(host_tracked[k]);
  end;
endruleset;

ruleset e: engine_t; t: tag_t do
  rule "host response, untracked"
    ready & !rsp_in.valid & host_untracked[e][t].valid
  ==>
  begin
    rsp_in.valid := true;
    rsp_in.id.tracked := false;
    undefine rsp_in.id.entry;
    rsp_in.id.engine := e;
    rsp_in.id.tag := t;
    rsp_in.epoch := host_untracked[e][t].epoch;
    rsp_in.era := host_untracked[e][t].era;
    clear_outstanding(host_untracked[e][t]);
  end;
endruleset;

-- RESET PIN

rule "rst_core_n asserted"
  !pin & resets_left > 0
==>
begin
  pin := true;
  resets_left := resets_left - 1;
  link_restart();
end;

rule "rst_core_n released"
  pin & sync1
==>
begin
  pin := false;
  if link = LINK_WAIT_RELEASE then
    link := LINK_WAIT_LOW;
  endif;
end;

-- CYCLES
-- Each cycle chooses the grant, the host's snoop, the link layer's credit
-- returns (one of each kind at most) and the device cache's d2h_snp_data_valid.
-- After rst_core_n is released the link layer returns no credit until it has
-- seen d2h_crd_ready low and then high again.

ruleset winner: engine_t; l: line_t; return_req: boolean; return_data: boolean; snoop_data_valid: boolean do
  rule "cycle with grant and snoop"
    eligible(winner) & ready
    & (!return_req | (ready & link = LINK_RUN & link_req_free > 0))
    & (!return_data | (ready & link = LINK_RUN & link_data_free > 0))
  ==>
  begin
    grant(winner);
    snp_in.valid := true;
    snp_in.line := l;
    clock_edge(return_req, return_data, snoop_data_valid);
  end;
endruleset;

ruleset winner: engine_t; return_req: boolean; return_data: boolean; snoop_data_valid: boolean do
  rule "cycle with grant"
    eligible(winner)
    & (!return_req | (ready & link = LINK_RUN & link_req_free > 0))
    & (!return_data | (ready & link = LINK_RUN & link_data_free > 0))
  ==>
  begin
    grant(winner);
    clock_edge(return_req, return_data, snoop_data_valid);
  end;
endruleset;

ruleset l: line_t; return_req: boolean; return_data: boolean; snoop_data_valid: boolean do
  rule "cycle with snoop"
    ready
    & (!return_req | (ready & link = LINK_RUN & link_req_free > 0))
    & (!return_data | (ready & link = LINK_RUN & link_data_free > 0))
  ==>
  begin
    snp_in.valid := true;
    snp_in.line := l;
    clock_edge(return_req, return_data, snoop_data_valid);
  end;
endruleset;

ruleset return_req: boolean; return_data: boolean; snoop_data_valid: boolean do
  rule "cycle"
    (!return_req | (ready & link = LINK_RUN & link_req_free > 0))
    & (!return_data | (ready & link = LINK_RUN & link_data_free > 0))
  ==>
  begin
    clock_edge(return_req, return_data, snoop_data_valid);
  end;
endruleset;

-- PROPERTIES

invariant "at most one valid entry per line"
  forall i: entry_t do forall j: entry_t do
    i = j | !window[i].valid | !window[j].valid | window[i].line != window[j].line
  endforall endforall;

invariant "an attached engine has a request waiting on the entry"
  forall k: entry_t do forall e: engine_t do
    !(window[k].valid & window[k].attached[e])
    | (request[e][window[k].slot[e]].state = WAITING)
  endforall endforall;

invariant "link credit bookkeeping"
  link_req_free + link_req_out = REQ_CREDITS & link_data_free + link_data_out = DATA_CREDITS;

invariant "no request waits on a quiet unit"
  link != LINK_RUN
  | !(forall k: entry_t do !window[k].valid endforall
      & !rsp_q.valid & !rsp_q2.valid & !rsp_in.valid
      & forall k: entry_t do !host_tracked[k].valid endforall
      & forall e: engine_t do forall t: tag_t do !host_untracked[e][t].valid endforall endforall)
  | forall e: engine_t do forall t: tag_t do request[e][t].state != WAITING endforall endforall;

invariant "a write finds a data credit once every data credit is home"
  rst | rst_early | data_home() < DATA_CREDITS
  | forall e: engine_t do
      fill[e] = 0 | request[e][queue[e][0]].class != WRITE | write_ok()
    endforall;

liveness "every request completes"
  forall e: engine_t do forall t: tag_t do request[e][t].state = IDLE endforall endforall;

-- sizes
const
  QUEUES: 2;
  RECORDS: 2;
  LINES: 2;
  ROB_LINES: 2;
  REQ_DEPTH: 1;
  RSP_DEPTH: 1;
  INV_TAGS: 1;
  EPOCHS: 4;

-- protocol options, each false value fails a check
  COMPLETE_OLDEST: true;
  MISS_AFTER_ALLOCATION: true;
  IOMMU_SINKS_REQUESTS: true;
  RECORD_STALE_FLAG: true;
  INVALIDATIONS: true;
  HOST_DISABLE: true;
  REDIRECTS: true;
  PROGRESS: false;

type
  queue_t: scalarset(QUEUES);
  slot_t: 0..RECORDS-1;
  order_index_t: 0..RECORDS-1;
  order_count_t: 0..RECORDS;
  line_t: 0..LINES-1;
  position_t: 0..LINES;
  age_t: 0..EPOCHS-1;
  inv_t: 0..INV_TAGS-1;
  rob_index_t: 0..ROB_LINES-1;
  rob_count_t: 0..ROB_LINES;
  req_index_t: 0..REQ_DEPTH-1;
  req_count_t: 0..REQ_DEPTH;
  rsp_index_t: 0..RSP_DEPTH-1;
  rsp_count_t: 0..RSP_DEPTH;
  marks_t: array [inv_t] of boolean;

  slot_state_t: enum { FREE, MISS, WAIT, FAULTED, VOID, REPLAY };

  record_t: record
    state: slot_state_t;
    queue: queue_t;
    line: line_t;
    age: age_t;
    stale: boolean;
    passed: boolean;
    watch: rob_index_t;
    completed: boolean;
  end;

  -- the lines of a queue share one page.
  -- epochs are kept relative to the queue's own epoch: age = epoch[q] - line epoch.
  -- old and stale are checker state, not hardware.
  read_t: record
    queue: queue_t;
    line: line_t;
    age: age_t;
    inv: boolean;
    returned: boolean;
    old: marks_t;
    stale: boolean;
  end;

  tlb_t: record
    valid: boolean;
    old: marks_t;
  end;

  req_kind_t: enum { MISS_REQ, INV_DONE };
  req_t: record
    kind: req_kind_t;
    tag: slot_t;
    inv_tag: inv_t;
    queue: queue_t;
    line: line_t;
  end;

  rsp_kind_t: enum { XLATE, FAULT, COMPLETE, INVAL };
  rsp_t: record
    kind: rsp_kind_t;
    tag: slot_t;
    inv_tag: inv_t;
    queue: queue_t;
    line: line_t;
    read: boolean;
    old: marks_t;
  end;

  page_request_t: record
    tag: slot_t;
    queue: queue_t;
    line: line_t;
  end;

  iommu_miss_t: record
    valid: boolean;
    queue: queue_t;
    line: line_t;
  end;

var
  -- block: queues
  enabled: array [queue_t] of boolean;
  position: array [queue_t] of position_t;
  next_issue: array [queue_t] of position_t;
  suspend: array [queue_t] of boolean;
  miss_wait: array [queue_t] of boolean;

  -- block: translation cache, allocation stage, reorder buffer
  tlb: array [queue_t] of tlb_t;
  pipe_full: boolean;
  pipe: read_t;
  rob: array [rob_index_t] of read_t;
  rob_count: rob_count_t;

  -- block: fault_unit
  slots: array [slot_t] of record_t;
  order: array [order_index_t] of slot_t;
  order_count: order_count_t;
  inv_active: boolean;
  inv_tag: inv_t;

  -- link
  req: array [req_index_t] of req_t;
  req_count: req_count_t;
  rsp: array [rsp_index_t] of rsp_t;
  rsp_count: rsp_count_t;

  -- iommu
  readable: array [queue_t] of boolean;
  inv_open: array [inv_t] of boolean;
  iommu_miss: array [slot_t] of iommu_miss_t;
  page_requests: array [order_index_t] of page_request_t;
  page_request_count: order_count_t;

  -- host and fabric stop acting, used by the progress check
  frozen: boolean;

-- helpers
function no_marks(): marks_t;
var m: marks_t;
begin
  for t: inv_t do m[t] := false; endfor;
  return m;
end;

function rob_has(q: queue_t): boolean;
begin
  for i: rob_index_t do
    if i < rob_count then
      if rob[i].queue = q then return true; endif;
    endif;
  endfor;
  return false;
end;

function youngest_in_rob(q: queue_t): rob_index_t;
var found: rob_index_t;
begin
  for i: rob_index_t do
    if i < rob_count then
      if rob[i].queue = q then found := i; endif;
    endif;
  endfor;
  return found;
end;

function pipe_has(q: queue_t): boolean;
begin
  if pipe_full then return pipe.queue = q; endif;
  return false;
end;

function inv_busy(): boolean;
begin
  if pipe_full then
    if pipe.inv then return true; endif;
  endif;
  for i: rob_index_t do
    if i < rob_count then
      if rob[i].inv then return true; endif;
    endif;
  endfor;
  return false;
end;

function holds(s: slot_t; q: queue_t): boolean;
begin
  if slots[s].state = FREE then return false; endif;
  return slots[s].queue = q;
end;

function slot_of(q: queue_t; state: slot_state_t): boolean;
begin
  for s: slot_t do
    if holds(s, q) & slots[s].state = state then return true; endif;
  endfor;
  return false;
end;

procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

procedure push_req(m: req_t);
begin
  assert req_count < REQ_DEPTH "request channel overflow";
  req[req_count] := m;
  req_count := req_count + 1;
end;

procedure pop_req();
begin
  for i: req_index_t do
    if i + 1 < req_count then req[i] := req[i + 1]; endif;
  endfor;
  req_count := req_count - 1;
  undefine req[req_count];
end;

procedure push_rsp(m: rsp_t);
begin
  assert rsp_count < RSP_DEPTH "response channel overflow";
  rsp[rsp_count] := m;
  rsp_count := rsp_count + 1;
end;

procedure pop_rsp();
begin
  for i: rsp_index_t do
    if i + 1 < rsp_count then rsp[i] := rsp[i + 1]; endif;
  endfor;
  rsp_count := rsp_count - 1;
  undefine rsp[rsp_count];
end;

procedure pop_order();
begin
  for i: order_index_t do
    if i + 1 < order_count then order[i] := order[i + 1]; endif;
  endfor;
  order_count := order_count - 1;
  undefine order[order_count];
end;

procedure append_order(s: slot_t);
begin
  assert order_count < RECORDS "fault order overflow";
  order[order_count] := s;
  order_count := order_count + 1;
end;

-- epoch change of a queue (disable, jump or return)
procedure bump_epoch(q: queue_t);
begin
  if pipe_has(q) then
    pipe.age := (pipe.age + 1) % EPOCHS;
    pipe.stale := true;
  endif;
  for i: rob_index_t do
    if i < rob_count then
      if rob[i].queue = q then
        rob[i].age := (rob[i].age + 1) % EPOCHS;
        rob[i].stale := true;
      endif;
    endif;
  endfor;
  for s: slot_t do
    if holds(s, q) then
      if slots[s].state = FAULTED then
        slots[s].state := VOID;
      elsif slots[s].state = REPLAY then
        free_slot(s);
      elsif slots[s].state = MISS | slots[s].state = WAIT then
        if RECORD_STALE_FLAG then
          slots[s].stale := true;
        else
          slots[s].age := (slots[s].age + 1) % EPOCHS;
        endif;
      endif;
    endif;
  endfor;
  suspend[q] := false;
end;

-- fetch engine
ruleset q: queue_t do
  rule "lookup hit"
    enabled[q] & position[q] < LINES & !suspend[q] & !miss_wait[q] & !pipe_full
    & tlb[q].valid
  ==>
  begin
    pipe_full := true;
    pipe.queue := q;
    pipe.line := position[q];
    pipe.age := 0;
    pipe.inv := false;
    pipe.returned := false;
    pipe.old := tlb[q].old;
    pipe.stale := false;
    position[q] := position[q] + 1;
  end;

  rule "lookup miss"
    enabled[q] & position[q] < LINES & !suspend[q] & !miss_wait[q]
    & !tlb[q].valid
    & (exists s: slot_t do slots[s].state = FREE endexists | slot_of(q, REPLAY))
    & (!MISS_AFTER_ALLOCATION | !pipe_has(q))
  ==>
  var chosen: slot_t;
  begin
    chosen := 0;
    if slot_of(q, REPLAY) then
      for s: slot_t do
        if holds(s, q) & slots[s].state = REPLAY then chosen := s; endif;
      endfor;
    else
      for s: slot_t do
        if slots[s].state = FREE then chosen := s; endif;
      endfor;
    endif;
    slots[chosen].state := MISS;
    slots[chosen].queue := q;
    slots[chosen].line := position[q];
    if RECORD_STALE_FLAG then
      slots[chosen].stale := false;
    else
      slots[chosen].age := 0;
    endif;
    slots[chosen].completed := false;
    slots[chosen].passed := !rob_has(q);
    if rob_has(q) then
      slots[chosen].watch := youngest_in_rob(q);
    else
      undefine slots[chosen].watch;
    endif;
    miss_wait[q] := true;
  end;
endruleset;

rule "allocate and issue"
  pipe_full & rob_count < ROB_LINES
==>
begin
  if !pipe.stale then
    assert pipe.line = next_issue[pipe.queue] "queue lines issued out of order";
    next_issue[pipe.queue] := pipe.line + 1;
  endif;
  rob[rob_count] := pipe;
  rob_count := rob_count + 1;
  for s: slot_t do
    if holds(s, pipe.queue) & slots[s].state = REPLAY then free_slot(s); endif;
  endfor;
  pipe_full := false;
  undefine pipe;
end;

ruleset i: rob_index_t do
  rule "last beat"
    i < rob_count & !rob[i].returned
  ==>
  begin
    rob[i].returned := true;
    rob[i].inv := false;
  end;
endruleset;

-- parser: consume the head line, optionally redirect on it
procedure consume(redirect: boolean);
var head: read_t;
begin
  head := rob[0];
  assert (head.age = 0) = !head.stale "stale line matches a wrapped epoch";
  for s: slot_t do
    if slots[s].state != FREE & !slots[s].passed then
      if slots[s].watch = 0 then
        assert slots[s].queue = head.queue "record watches a line of another queue";
        slots[s].passed := true;
        undefine slots[s].watch;
      else
        slots[s].watch := slots[s].watch - 1;
      endif;
    endif;
  endfor;
  for i: rob_index_t do
    if i + 1 < rob_count then rob[i] := rob[i + 1]; endif;
  endfor;
  rob_count := rob_count - 1;
  undefine rob[rob_count];
  if redirect then
    bump_epoch(head.queue);
    position[head.queue] := 0;
    next_issue[head.queue] := 0;
  endif;
end;

rule "parse line"
  rob_count > 0 & rob[0].returned
==>
begin
  consume(false);
end;

rule "parse line with jump or return"
  REDIRECTS & rob_count > 0 & rob[0].returned & rob[0].age = 0
==>
begin
  consume(true);
end;

-- fault_unit: request port, INV_DONE first
rule "send inv_done"
  inv_active & !inv_busy() & req_count < REQ_DEPTH
==>
var m: req_t;
begin
  assert !pipe_full | !pipe.old[inv_tag] "inv_done sent while a read with the old translation waits to issue";
  for i: rob_index_t do
    if i < rob_count then
      assert rob[i].returned | !rob[i].old[inv_tag] "inv_done sent before a read with the old translation returned";
    endif;
  endfor;
  for q: queue_t do
    assert !tlb[q].valid | !tlb[q].old[inv_tag] "inv_done sent with the old translation cached";
  endfor;
  undefine m;
  m.kind := INV_DONE;
  m.inv_tag := inv_tag;
  push_req(m);
  inv_active := false;
  undefine inv_tag;
end;

ruleset s: slot_t do
  rule "send miss"
    slots[s].state = MISS & req_count < REQ_DEPTH
    & !(inv_active & !inv_busy())
    & !(exists t: slot_t do t < s & slots[t].state = MISS endexists)
  ==>
  var m: req_t;
  begin
    undefine m;
    m.kind := MISS_REQ;
    m.tag := s;
    m.queue := slots[s].queue;
    m.line := slots[s].line;
    push_req(m);
    slots[s].state := WAIT;
  end;
endruleset;

-- fault_unit: response port
procedure fault_record(s: slot_t);
var q: queue_t;
begin
  q := slots[s].queue;
  miss_wait[q] := false;
  if (RECORD_STALE_FLAG & slots[s].stale) | (!RECORD_STALE_FLAG & slots[s].age != 0) then
    slots[s].state := VOID;
  else
    slots[s].state := FAULTED;
    suspend[q] := true;
  endif;
  append_order(s);
end;

rule "take xlate"
  rsp_count > 0 & rsp[0].kind = XLATE
==>
var s: slot_t; q: queue_t;
begin
  s := rsp[0].tag;
  assert slots[s].state = WAIT "xlate for a record that is not waiting";
  q := slots[s].queue;
  if rsp[0].read then
    tlb[q].valid := true;
    tlb[q].old := rsp[0].old;
    miss_wait[q] := false;
    free_slot(s);
  else
    -- no read permission
    fault_record(s);
  endif;
  pop_rsp();
end;

rule "take fault"
  rsp_count > 0 & rsp[0].kind = FAULT
==>
var s: slot_t;
begin
  s := rsp[0].tag;
  assert slots[s].state = WAIT "fault for a record that is not waiting";
  fault_record(s);
  pop_rsp();
end;

rule "take complete"
  rsp_count > 0 & rsp[0].kind = COMPLETE
==>
var target: order_index_t; found: boolean;
begin
  found := false;
  target := 0;
  if COMPLETE_OLDEST then
    for i: order_index_t do
      if !found & i < order_count then
        if !slots[order[i]].completed then target := i; found := true; endif;
      endif;
    endfor;
  else
    found := order_count > 0;
  endif;
  assert found "complete with no record waiting for it";
  assert order[target] = rsp[0].tag "complete out of fault order";
  assert !slots[order[target]].completed "second complete for a record";
  slots[order[target]].completed := true;
  pop_rsp();
end;

rule "take inval"
  rsp_count > 0 & rsp[0].kind = INVAL & !inv_active
==>
begin
  tlb[rsp[0].queue].valid := false;
  tlb[rsp[0].queue].old := no_marks();
  if pipe_full then pipe.inv := true; endif;
  for i: rob_index_t do
    if i < rob_count then
      if !rob[i].returned then rob[i].inv := true; endif;
    endif;
  endfor;
  inv_active := true;
  inv_tag := rsp[0].inv_tag;
  pop_rsp();
end;

-- fault_unit: retirement in arrival order
rule "retire"
  order_count > 0 & slots[order[0]].completed
  & (slots[order[0]].state = VOID | slots[order[0]].passed)
==>
var s: slot_t; q: queue_t;
begin
  s := order[0];
  q := slots[s].queue;
  if slots[s].state = VOID then
    free_slot(s);
  else
    assert slots[s].state = FAULTED "retired record neither void nor faulted";
    assert position[q] = slots[s].line "replay does not start at the faulting line";
    assert !(pipe_has(q) & !pipe.stale) "replay starts before an older line of the queue was allocated";
    for i: rob_index_t do
      if i < rob_count then
        assert rob[i].queue != q | rob[i].stale "replay starts before the parser passed the older lines";
      endif;
    endfor;
    slots[s].state := REPLAY;
    slots[s].completed := false;
    suspend[q] := false;
  endif;
  pop_order();
end;

-- host
ruleset q: queue_t do
  rule "disable"
    HOST_DISABLE & !frozen & enabled[q]
  ==>
  begin
    enabled[q] := false;
    bump_epoch(q);
  end;

  rule "enable"
    !frozen & !enabled[q] & !pipe_has(q) & !rob_has(q)
  ==>
  begin
    enabled[q] := true;
    position[q] := 0;
    next_issue[q] := 0;
  end;
endruleset;

rule "freeze host"
  PROGRESS & !frozen
==>
begin
  frozen := true;
end;

-- iommu: request channel
rule "iommu takes miss"
  req_count > 0 & req[0].kind = MISS_REQ
  & (IOMMU_SINKS_REQUESTS | !(exists t: slot_t do iommu_miss[t].valid endexists))
==>
var m: req_t;
begin
  m := req[0];
  assert !iommu_miss[m.tag].valid "miss tag already pending at the iommu";
  for i: rsp_index_t do
    if i < rsp_count then
      assert rsp[i].kind = INVAL | rsp[i].tag != m.tag "miss tag still in use on the response channel";
    endif;
  endfor;
  for i: order_index_t do
    if i < page_request_count then
      assert page_requests[i].tag != m.tag "miss tag still held by a page request";
    endif;
  endfor;
  iommu_miss[m.tag].valid := true;
  iommu_miss[m.tag].queue := m.queue;
  iommu_miss[m.tag].line := m.line;
  pop_req();
end;

rule "iommu takes inv_done"
  req_count > 0 & req[0].kind = INV_DONE
==>
var t: inv_t;
begin
  t := req[0].inv_tag;
  assert inv_open[t] "inv_done without an open invalidation";
  inv_open[t] := false;
  for i: rob_index_t do
    if i < rob_count then rob[i].old[t] := false; endif;
  endfor;
  pop_req();
end;

-- iommu: answers
procedure open_page_request(s: slot_t);
begin
  assert page_request_count < RECORDS "page request queue overflow";
  page_requests[page_request_count].tag := s;
  page_requests[page_request_count].queue := iommu_miss[s].queue;
  page_requests[page_request_count].line := iommu_miss[s].line;
  page_request_count := page_request_count + 1;
end;

ruleset s: slot_t do
  rule "iommu answers xlate"
    iommu_miss[s].valid & rsp_count < RSP_DEPTH
    & readable[iommu_miss[s].queue]
  ==>
  var m: rsp_t;
  begin
    undefine m;
    m.kind := XLATE;
    m.tag := s;
    m.read := true;
    m.old := no_marks();
    push_rsp(m);
    undefine iommu_miss[s];
    iommu_miss[s].valid := false;
  end;

  rule "iommu answers xlate without read"
    iommu_miss[s].valid & rsp_count < RSP_DEPTH
    & !readable[iommu_miss[s].queue]
  ==>
  var m: rsp_t;
  begin
    open_page_request(s);
    undefine m;
    m.kind := XLATE;
    m.tag := s;
    m.read := false;
    m.old := no_marks();
    push_rsp(m);
    undefine iommu_miss[s];
    iommu_miss[s].valid := false;
  end;

  rule "iommu answers fault"
    iommu_miss[s].valid & rsp_count < RSP_DEPTH
    & !readable[iommu_miss[s].queue]
  ==>
  var m: rsp_t;
  begin
    open_page_request(s);
    undefine m;
    m.kind := FAULT;
    m.tag := s;
    push_rsp(m);
    undefine iommu_miss[s];
    iommu_miss[s].valid := false;
  end;
endruleset;

-- iommu: page requests complete in fault order
procedure complete_head(map: boolean);
var m: rsp_t;
begin
  if map then
    readable[page_requests[0].queue] := true;
  endif;
  undefine m;
  m.kind := COMPLETE;
  m.tag := page_requests[0].tag;
  push_rsp(m);
  for i: order_index_t do
    if i + 1 < page_request_count then page_requests[i] := page_requests[i + 1]; endif;
  endfor;
  page_request_count := page_request_count - 1;
  undefine page_requests[page_request_count];
end;

rule "iommu completes page request"
  page_request_count > 0 & rsp_count < RSP_DEPTH
==>
begin
  complete_head(true);
end;

rule "iommu completes page request unresolved"
  page_request_count > 0 & rsp_count < RSP_DEPTH
==>
begin
  complete_head(false);
end;

-- iommu: mapping changes
ruleset q: queue_t do
  ruleset t: inv_t do
    rule "iommu invalidates page"
      INVALIDATIONS & readable[q] & !inv_open[t] & rsp_count < RSP_DEPTH
    ==>
    var m: rsp_t;
    begin
      readable[q] := false;
      inv_open[t] := true;
      if tlb[q].valid then tlb[q].old[t] := true; endif;
      if pipe_full then
        if pipe.queue = q then pipe.old[t] := true; endif;
      endif;
      for i: rob_index_t do
        if i < rob_count then
          if rob[i].queue = q & !rob[i].returned then rob[i].old[t] := true; endif;
        endif;
      endfor;
      for i: rsp_index_t do
        if i < rsp_count then
          if rsp[i].kind = XLATE then
            if rsp[i].read & slots[rsp[i].tag].queue = q then
              rsp[i].old[t] := true;
            endif;
          endif;
        endif;
      endfor;
      undefine m;
      m.kind := INVAL;
      m.inv_tag := t;
      m.queue := q;
      push_rsp(m);
    end;
  endruleset;
endruleset;

-- checks
invariant "a queue owns at most one live record"
  forall q: queue_t do
    (forall s: slot_t do
      forall u: slot_t do
        (s != u & holds(s, q) & holds(u, q)) -> (slots[s].state = VOID | slots[u].state = VOID)
      endforall
    endforall)
  endforall;

invariant "miss_wait matches a reserved record"
  forall q: queue_t do
    miss_wait[q] = (slot_of(q, MISS) | slot_of(q, WAIT))
  endforall;

invariant "suspend matches a faulted record"
  forall q: queue_t do
    suspend[q] = slot_of(q, FAULTED)
  endforall;

invariant "fault order holds exactly the faulted and void records"
  forall s: slot_t do
    (slots[s].state = FAULTED | slots[s].state = VOID)
    = (exists i: order_index_t do i < order_count & order[i] = s endexists)
  endforall;

function on_link(s: slot_t): boolean;
begin
  if iommu_miss[s].valid then return true; endif;
  for i: req_index_t do
    if i < req_count then
      if req[i].kind = MISS_REQ & req[i].tag = s then return true; endif;
    endif;
  endfor;
  for i: rsp_index_t do
    if i < rsp_count then
      if rsp[i].kind != INVAL & rsp[i].tag = s then return true; endif;
    endif;
  endfor;
  for i: order_index_t do
    if i < page_request_count then
      if page_requests[i].tag = s then return true; endif;
    endif;
  endfor;
  return false;
end;

invariant "every miss and page request on the link holds a record"
  forall s: slot_t do on_link(s) -> slots[s].state != FREE endforall;

liveness "every enabled queue can finish its lines"
  !PROGRESS | !frozen |
  ((forall q: queue_t do enabled[q] -> position[q] = LINES endforall)
   & !pipe_full & rob_count = 0 & !inv_active
   & (forall s: slot_t do slots[s].state = FREE endforall)
   & page_request_count = 0 & rsp_count = 0 & req_count = 0);

rule "rest"
  frozen
  & (forall q: queue_t do enabled[q] -> position[q] = LINES endforall)
  & !pipe_full & rob_count = 0 & !inv_active
  & (forall s: slot_t do slots[s].state = FREE endforall)
  & page_request_count = 0 & rsp_count = 0 & req_count = 0
==>
begin
end;

startstate
begin
  for q: queue_t do
    enabled[q] := true;
    position[q] := 0;
    next_issue[q] := 0;
    suspend[q] := false;
    miss_wait[q] := false;
    tlb[q].valid := false;
    tlb[q].old := no_marks();
    readable[q] := false;
  endfor;
  pipe_full := false;
  undefine pipe;
  undefine rob;
  rob_count := 0;
  for s: slot_t do
    free_slot(s);
    undefine iommu_miss[s];
    iommu_miss[s].valid := false;
  endfor;
  undefine order;
  order_count := 0;
  inv_active := false;
  undefine inv_tag;
  undefine req;
  req_count := 0;
  undefine rsp;
  rsp_count := 0;
  for t: inv_t do inv_open[t] := false; endfor;
  undefine page_requests;
  page_request_count := 0;
  frozen := false;
end;

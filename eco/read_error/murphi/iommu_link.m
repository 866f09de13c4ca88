-- sizes
const
  QUEUES: 2;
  SLOTS: 2;
  RECORDS: 2;
  LINES: 2;
  ROB_LINES: 1;
  REQ_DEPTH: 1;
  RSP_DEPTH: 1;
  INV_TAGS: 1;
  EPOCHS: 4;
  OUT_DEPTH: 1;

-- protocol options, the design's choice first
  MISS_NEEDS_RECORD: false;
  STALE_ANSWER_VOID: true;
  MISS_STALE_FLAG: true;
  COMPLETE_IN_ARRIVAL_ORDER: true;
  MISS_AFTER_ALLOCATION: true;
  IOMMU_SINKS_REQUESTS: true;

-- read errors: an enable also waits for the queue's lines in the parser.
-- false lets repeated disables wrap the epoch of a line held there.
  PARSER_LIVE: true;

-- environment
  UNREADABLE_XLATE: false;
  INVALIDATIONS: false;
  HOST_DISABLE: false;
  REDIRECTS: true;
  PROGRESS: false;
  READ_ERRORS: true;

type
  queue_t: scalarset(QUEUES);
  slot_t: 0..SLOTS-1;
  record_index_t: 0..RECORDS-1;
  order_index_t: 0..RECORDS-1;
  order_count_t: 0..RECORDS;
  line_t: 0..LINES-1;
  position_t: 0..LINES;
  age_t: 0..EPOCHS-1;
  inv_t: 0..INV_TAGS-1;
  rob_index_t: 0..ROB_LINES-1;
  rob_count_t: 0..ROB_LINES;
  watch_t: 0..ROB_LINES;
  out_index_t: 0..OUT_DEPTH-1;
  out_count_t: 0..OUT_DEPTH;
  req_index_t: 0..REQ_DEPTH-1;
  req_count_t: 0..REQ_DEPTH;
  rsp_index_t: 0..RSP_DEPTH-1;
  rsp_count_t: 0..RSP_DEPTH;
  marks_t: array [inv_t] of boolean;

  -- miss slots: a miss to send, a miss sent, a fault's page until its PAGE leaves
  slot_state_t: enum { SLOT_FREE, SLOT_READY, SLOT_SENT, SLOT_PAGE };

  slot_entry_t: record
    state: slot_state_t;
    queue: queue_t;
    line: line_t;
    stale: boolean;
    age: age_t;
  end;

  -- fault records, taken at a fault answer in arrival order
  record_state_t: enum { RECORD_FREE, RECORD_FAULT, RECORD_VOID };

  record_entry_t: record
    state: record_state_t;
    queue: queue_t;
    line: line_t;
    slot: slot_t;
    passed: boolean;
    watch: watch_t;
    page_sent: boolean;
    completed: boolean;
  end;

  -- each line of a queue is on a page of its own.
  -- epochs are kept relative to the queue's own epoch: age = epoch[q] - line epoch.
  -- old and stale are checker state, not hardware.
  read_t: record
    queue: queue_t;
    line: line_t;
    age: age_t;
    inv: boolean;
    returned: boolean;
    bad: boolean;
    old: marks_t;
    stale: boolean;
  end;

  -- a stop waits in the doorbell unit, then its notice waits for the port
  stop_state_t: enum { STOP_NONE, STOP_WAIT, STOP_NOTICE };

  out_t: record
    queue: queue_t;
    notice: boolean;
  end;

  tlb_t: record
    valid: boolean;
    old: marks_t;
  end;

  req_kind_t: enum { MISS, INV_DONE, PAGE };
  req_t: record
    kind: req_kind_t;
    tag: slot_t;
    record_tag: record_index_t;
    inv_tag: inv_t;
    queue: queue_t;
    line: line_t;
  end;

  rsp_kind_t: enum { XLATE, FAULT, COMPLETE, INVAL };
  rsp_t: record
    kind: rsp_kind_t;
    tag: slot_t;
    record_tag: record_index_t;
    inv_tag: inv_t;
    queue: queue_t;
    line: line_t;
    read: boolean;
    old: marks_t;
  end;

  page_request_t: record
    record_tag: record_index_t;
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
  record_wait: array [queue_t] of boolean;

  -- block: translation cache, allocation stage, reorder buffer
  tlb: array [queue_t] of array [line_t] of tlb_t;
  pipe_full: boolean;
  pipe: read_t;
  rob: array [rob_index_t] of read_t;
  rob_count: rob_count_t;

  -- block: parser (skid, decode register and the wait for the stop decision as
  -- one stage), dispatcher port
  decode_full: boolean;
  decode: read_t;
  stop: stop_state_t;
  stop_queue: queue_t;
  out: array [out_index_t] of out_t;
  out_count: out_count_t;

  -- block: fault_unit
  slots: array [slot_t] of slot_entry_t;
  records: array [record_index_t] of record_entry_t;
  order: array [order_index_t] of record_index_t;
  order_count: order_count_t;
  inv_active: boolean;
  inv_tag: inv_t;

  -- link
  req: array [req_index_t] of req_t;
  req_count: req_count_t;
  rsp: array [rsp_index_t] of rsp_t;
  rsp_count: rsp_count_t;

  -- iommu
  readable: array [queue_t] of array [line_t] of boolean;
  inv_open: array [inv_t] of boolean;
  iommu_miss: array [slot_t] of iommu_miss_t;
  page_requests: array [order_index_t] of page_request_t;
  page_request_count: order_count_t;

  -- progress checks: the host stops, then page-ins may stop as well
  frozen: boolean;
  held: boolean;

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

function decode_has(q: queue_t): boolean;
begin
  if decode_full then return decode.queue = q; endif;
  return false;
end;

-- lines the parser takes before the queue's youngest line, decode stage first
function youngest_ahead(q: queue_t): watch_t;
var found: watch_t; skip: watch_t;
begin
  found := 0;
  skip := 0;
  if decode_full then skip := 1; endif;
  for i: rob_index_t do
    if i < rob_count then
      if rob[i].queue = q then found := i + skip; endif;
    endif;
  endfor;
  return found;
end;

-- one bad line at a time from the reorder buffer until its stop ends
function bad_in_flight(): boolean;
begin
  if stop != STOP_NONE then return true; endif;
  if decode_full then return decode.bad; endif;
  return false;
end;

function stopped(q: queue_t): boolean;
begin
  return stop = STOP_WAIT & stop_queue = q;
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

function slot_held(s: slot_t; q: queue_t): boolean;
begin
  if slots[s].state != SLOT_READY & slots[s].state != SLOT_SENT then return false; endif;
  return slots[s].queue = q;
end;

function record_held(r: record_index_t; q: queue_t): boolean;
begin
  if records[r].state = RECORD_FREE then return false; endif;
  return records[r].queue = q;
end;

function has_fault_record(q: queue_t): boolean;
begin
  for r: record_index_t do
    if record_held(r, q) & records[r].state = RECORD_FAULT then return true; endif;
  endfor;
  return false;
end;

function slots_in_use(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state = SLOT_READY | slots[s].state = SLOT_SENT then n := n + 1; endif;
  endfor;
  return n;
end;

function records_in_use(): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for r: record_index_t do
    if records[r].state != RECORD_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

procedure free_record(r: record_index_t);
begin
  undefine records[r];
  records[r].state := RECORD_FREE;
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

-- epoch change of a queue (disable, jump or return)
procedure bump_epoch(q: queue_t);
begin
  if pipe_has(q) then
    pipe.age := (pipe.age + 1) % EPOCHS;
    pipe.stale := true;
  endif;
  if decode_has(q) then
    decode.age := (decode.age + 1) % EPOCHS;
    decode.stale := true;
  endif;
  if stopped(q) then
    stop := STOP_NONE;
    undefine stop_queue;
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
    if slot_held(s, q) then
      if MISS_STALE_FLAG then
        slots[s].stale := true;
      else
        slots[s].age := (slots[s].age + 1) % EPOCHS;
      endif;
    endif;
  endfor;
  for r: record_index_t do
    if record_held(r, q) & records[r].state = RECORD_FAULT then
      records[r].state := RECORD_VOID;
    endif;
  endfor;
  suspend[q] := false;
  record_wait[q] := false;
end;

-- fetch engine
ruleset q: queue_t do
  rule "lookup hit"
    enabled[q] & position[q] < LINES & !suspend[q] & !miss_wait[q] & !record_wait[q]
    & !pipe_full & tlb[q][position[q]].valid
  ==>
  begin
    pipe_full := true;
    pipe.queue := q;
    pipe.line := position[q];
    pipe.age := 0;
    pipe.inv := false;
    pipe.returned := false;
    pipe.bad := false;
    pipe.old := tlb[q][position[q]].old;
    pipe.stale := false;
    position[q] := position[q] + 1;
  end;

  -- the old protocol reserved a fault record for every miss sent
  rule "lookup miss"
    enabled[q] & position[q] < LINES & !suspend[q] & !miss_wait[q] & !record_wait[q]
    & !tlb[q][position[q]].valid
    & (exists s: slot_t do slots[s].state = SLOT_FREE endexists)
    & (!MISS_NEEDS_RECORD | slots_in_use() + records_in_use() < RECORDS)
    & (!MISS_AFTER_ALLOCATION | !pipe_has(q))
  ==>
  var chosen: slot_t;
  begin
    chosen := 0;
    for s: slot_t do
      if slots[s].state = SLOT_FREE then chosen := s; endif;
    endfor;
    slots[chosen].state := SLOT_READY;
    slots[chosen].queue := q;
    slots[chosen].line := position[q];
    if MISS_STALE_FLAG then
      slots[chosen].stale := false;
    else
      slots[chosen].age := 0;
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

  rule "last beat with error"
    READ_ERRORS & i < rob_count & !rob[i].returned
  ==>
  begin
    rob[i].returned := true;
    rob[i].inv := false;
    rob[i].bad := true;
  end;
endruleset;

-- parser: the head line is read once both its beats are in
rule "read head line"
  rob_count > 0 & rob[0].returned & !decode_full & !(rob[0].bad & bad_in_flight())
==>
begin
  decode := rob[0];
  undefine decode.inv;
  undefine decode.returned;
  undefine decode.old;
  decode_full := true;
  for i: rob_index_t do
    if i + 1 < rob_count then rob[i] := rob[i + 1]; endif;
  endfor;
  rob_count := rob_count - 1;
  undefine rob[rob_count];
end;

-- the line leaves the decode stage, optionally redirecting its queue
procedure leave_decode(redirect: boolean);
var q: queue_t;
begin
  q := decode.queue;
  assert (decode.age = 0) = !decode.stale "stale line matches a wrapped epoch";
  for r: record_index_t do
    if records[r].state != RECORD_FREE & !records[r].passed then
      if records[r].watch = 0 then
        assert records[r].queue = q "record watches a line of another queue";
        records[r].passed := true;
        undefine records[r].watch;
      else
        records[r].watch := records[r].watch - 1;
      endif;
    endif;
  endfor;
  undefine decode;
  decode_full := false;
  if redirect then
    bump_epoch(q);
    position[q] := 0;
    next_issue[q] := 0;
  endif;
end;

procedure push_out(q: queue_t; notice: boolean);
begin
  assert out_count < OUT_DEPTH "dispatcher port overflow";
  out[out_count].queue := q;
  out[out_count].notice := notice;
  out_count := out_count + 1;
end;

rule "drop line"
  decode_full & (decode.age != 0 | stopped(decode.queue))
==>
begin
  leave_decode(false);
end;

rule "stop on bad line"
  decode_full & decode.bad & decode.age = 0 & !stopped(decode.queue)
==>
begin
  assert enabled[decode.queue] "current bad line of a disabled queue";
  stop := STOP_WAIT;
  stop_queue := decode.queue;
  leave_decode(false);
end;

-- a good line ends a packet
rule "parse line"
  decode_full & decode.age = 0 & !stopped(decode.queue) & !decode.bad & out_count < OUT_DEPTH
==>
begin
  push_out(decode.queue, false);
  leave_decode(false);
end;

rule "parse line with jump or return"
  REDIRECTS & decode_full & decode.age = 0 & !stopped(decode.queue) & !decode.bad
==>
begin
  leave_decode(true);
end;

-- doorbell unit: the stop acts as a disable
rule "apply stop"
  stop = STOP_WAIT
==>
var q: queue_t;
begin
  q := stop_queue;
  stop := STOP_NOTICE;
  enabled[q] := false;
  bump_epoch(q);
end;

rule "load notice"
  stop = STOP_NOTICE & out_count = 0
==>
begin
  push_out(stop_queue, true);
  stop := STOP_NONE;
  undefine stop_queue;
end;

rule "dispatcher takes"
  out_count > 0
==>
begin
  for i: out_index_t do
    if i + 1 < out_count then out[i] := out[i + 1]; endif;
  endfor;
  out_count := out_count - 1;
  undefine out[out_count];
end;

-- fault_unit: request port, INV_DONE first, then misses and page requests in either order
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
    for l: line_t do
      assert !tlb[q][l].valid | !tlb[q][l].old[inv_tag] "inv_done sent with the old translation cached";
    endfor;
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
    slots[s].state = SLOT_READY & req_count < REQ_DEPTH
    & !(inv_active & !inv_busy())
    & !(exists t: slot_t do t < s & slots[t].state = SLOT_READY endexists)
  ==>
  var m: req_t;
  begin
    undefine m;
    m.kind := MISS;
    m.tag := s;
    m.queue := slots[s].queue;
    m.line := slots[s].line;
    push_req(m);
    slots[s].state := SLOT_SENT;
  end;
endruleset;

-- page requests go in arrival order, so their completions come back in it
ruleset i: order_index_t do
  rule "send page request"
    i < order_count & req_count < REQ_DEPTH
    & !(inv_active & !inv_busy())
    & !records[order[i]].page_sent
    & (!COMPLETE_IN_ARRIVAL_ORDER
       | !(exists j: order_index_t do j < i & !records[order[j]].page_sent endexists))
  ==>
  var m: req_t;
  begin
    undefine m;
    m.kind := PAGE;
    m.record_tag := order[i];
    m.queue := records[order[i]].queue;
    m.line := records[order[i]].line;
    push_req(m);
    records[order[i]].page_sent := true;
    assert slots[records[order[i]].slot].state = SLOT_PAGE "page request without its slot";
    free_slot(records[order[i]].slot);
    undefine records[order[i]].slot;
  end;
endruleset;

-- fault_unit: response port
procedure fault_answer(s: slot_t);
var q: queue_t; r: record_index_t; stale: boolean;
begin
  q := slots[s].queue;
  if MISS_STALE_FLAG then
    stale := slots[s].stale;
  else
    stale := slots[s].age != 0;
  endif;
  miss_wait[q] := false;
  if stale & STALE_ANSWER_VOID then
    -- off the queue's path: no record, no page request
  elsif exists t: record_index_t do records[t].state = RECORD_FREE endexists then
    r := 0;
    for t: record_index_t do
      if records[t].state = RECORD_FREE then r := t; endif;
    endfor;
    records[r].state := RECORD_FAULT;
    records[r].queue := q;
    records[r].line := slots[s].line;
    records[r].slot := s;
    records[r].passed := !rob_has(q) & !decode_has(q);
    if rob_has(q) | decode_has(q) then
      records[r].watch := youngest_ahead(q);
    else
      undefine records[r].watch;
    endif;
    records[r].page_sent := false;
    records[r].completed := false;
    assert order_count < RECORDS "fault order overflow";
    order[order_count] := r;
    order_count := order_count + 1;
    suspend[q] := true;
    undefine slots[s];
    slots[s].state := SLOT_PAGE;
    return;
  else
    assert !MISS_NEEDS_RECORD "fault answer without its reserved record";
    record_wait[q] := true;
  endif;
  free_slot(s);
end;

rule "take xlate"
  rsp_count > 0 & rsp[0].kind = XLATE
==>
var s: slot_t; q: queue_t;
begin
  s := rsp[0].tag;
  assert slots[s].state = SLOT_SENT "xlate for a slot whose miss was not sent";
  q := slots[s].queue;
  if rsp[0].read then
    tlb[q][slots[s].line].valid := true;
    tlb[q][slots[s].line].old := rsp[0].old;
    miss_wait[q] := false;
    free_slot(s);
  else
    -- no read permission
    fault_answer(s);
  endif;
  pop_rsp();
end;

rule "take fault"
  rsp_count > 0 & rsp[0].kind = FAULT
==>
var s: slot_t;
begin
  s := rsp[0].tag;
  assert slots[s].state = SLOT_SENT "fault for a slot whose miss was not sent";
  fault_answer(s);
  pop_rsp();
end;

rule "take complete"
  rsp_count > 0 & rsp[0].kind = COMPLETE
==>
var r: record_index_t; found: boolean;
begin
  r := rsp[0].record_tag;
  assert records[r].state != RECORD_FREE "complete for a free record";
  assert records[r].page_sent "complete for a record whose page request was not sent";
  assert !records[r].completed "second complete for a record";
  found := false;
  for i: order_index_t do
    if i < order_count & !found then
      if order[i] = r then
        found := true;
      else
        assert records[order[i]].completed "complete out of arrival order";
      endif;
    endif;
  endfor;
  records[r].completed := true;
  pop_rsp();
end;

rule "take inval"
  rsp_count > 0 & rsp[0].kind = INVAL & !inv_active
==>
begin
  tlb[rsp[0].queue][rsp[0].line].valid := false;
  tlb[rsp[0].queue][rsp[0].line].old := no_marks();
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

-- fault_unit: retirement in arrival order frees the record for any waiting fault
rule "retire"
  order_count > 0 & records[order[0]].completed
  & (records[order[0]].state = RECORD_VOID | records[order[0]].passed)
==>
var r: record_index_t; q: queue_t;
begin
  r := order[0];
  q := records[r].queue;
  if records[r].state = RECORD_FAULT then
    assert position[q] = records[r].line "replay does not start at the faulting line";
    assert !(pipe_has(q) & !pipe.stale) "replay starts before an older line of the queue was allocated";
    assert !(decode_has(q) & !decode.stale) "replay starts before the parser passed the older lines";
    for i: rob_index_t do
      if i < rob_count then
        assert rob[i].queue != q | rob[i].stale "replay starts before the parser passed the older lines";
      endif;
    endfor;
    suspend[q] := false;
  endif;
  free_record(r);
  pop_order();
  for p: queue_t do record_wait[p] := false; endfor;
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
    & (!PARSER_LIVE | !decode_has(q))
    & !(stop = STOP_NOTICE & stop_queue = q)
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

rule "hold page requests"
  frozen & !held
==>
begin
  held := true;
end;

-- iommu: request channel
rule "iommu takes miss"
  req_count > 0 & req[0].kind = MISS
  & (IOMMU_SINKS_REQUESTS | !(exists t: slot_t do iommu_miss[t].valid endexists))
==>
var m: req_t;
begin
  m := req[0];
  assert !iommu_miss[m.tag].valid "miss tag already pending at the iommu";
  for i: rsp_index_t do
    if i < rsp_count then
      assert (rsp[i].kind != XLATE & rsp[i].kind != FAULT) | rsp[i].tag != m.tag
        "miss tag still in use on the response channel";
    endif;
  endfor;
  iommu_miss[m.tag].valid := true;
  iommu_miss[m.tag].queue := m.queue;
  iommu_miss[m.tag].line := m.line;
  pop_req();
end;

rule "iommu takes page request"
  req_count > 0 & req[0].kind = PAGE
==>
var m: req_t;
begin
  m := req[0];
  for i: order_index_t do
    if i < page_request_count then
      assert page_requests[i].record_tag != m.record_tag "record tag already held by a page request";
    endif;
  endfor;
  for i: rsp_index_t do
    if i < rsp_count then
      assert rsp[i].kind != COMPLETE | rsp[i].record_tag != m.record_tag "record tag still in use on the response channel";
    endif;
  endfor;
  assert page_request_count < RECORDS "page request queue overflow";
  page_requests[page_request_count].record_tag := m.record_tag;
  page_requests[page_request_count].queue := m.queue;
  page_requests[page_request_count].line := m.line;
  page_request_count := page_request_count + 1;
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

-- iommu: answers, which start no page-in
procedure answer(s: slot_t; kind: rsp_kind_t; permitted: boolean);
var m: rsp_t;
begin
  undefine m;
  m.kind := kind;
  m.tag := s;
  m.queue := iommu_miss[s].queue;
  m.line := iommu_miss[s].line;
  if kind = XLATE then
    m.read := permitted;
    m.old := no_marks();
  endif;
  push_rsp(m);
  undefine iommu_miss[s];
  iommu_miss[s].valid := false;
end;

ruleset s: slot_t do
  rule "iommu answers xlate"
    iommu_miss[s].valid & rsp_count < RSP_DEPTH
    & readable[iommu_miss[s].queue][iommu_miss[s].line]
  ==>
  begin
    answer(s, XLATE, true);
  end;

  rule "iommu answers xlate without read"
    UNREADABLE_XLATE & iommu_miss[s].valid & rsp_count < RSP_DEPTH
    & !readable[iommu_miss[s].queue][iommu_miss[s].line]
  ==>
  begin
    answer(s, XLATE, false);
  end;

  rule "iommu answers fault"
    iommu_miss[s].valid & rsp_count < RSP_DEPTH
    & !readable[iommu_miss[s].queue][iommu_miss[s].line]
  ==>
  begin
    answer(s, FAULT, false);
  end;
endruleset;

-- iommu: page requests complete in the order they came
procedure complete_head(map: boolean);
var m: rsp_t;
begin
  if map then
    readable[page_requests[0].queue][page_requests[0].line] := true;
  endif;
  undefine m;
  m.kind := COMPLETE;
  m.record_tag := page_requests[0].record_tag;
  push_rsp(m);
  for i: order_index_t do
    if i + 1 < page_request_count then page_requests[i] := page_requests[i + 1]; endif;
  endfor;
  page_request_count := page_request_count - 1;
  undefine page_requests[page_request_count];
end;

rule "iommu completes page request"
  page_request_count > 0 & rsp_count < RSP_DEPTH & !held
==>
begin
  complete_head(true);
end;

rule "iommu completes page request unresolved"
  page_request_count > 0 & rsp_count < RSP_DEPTH & !held
==>
begin
  complete_head(false);
end;

-- iommu: mapping changes
ruleset q: queue_t do
  ruleset l: line_t do
    ruleset t: inv_t do
      rule "iommu invalidates page"
        INVALIDATIONS & readable[q][l] & !inv_open[t] & rsp_count < RSP_DEPTH
      ==>
      var m: rsp_t;
      begin
        readable[q][l] := false;
        inv_open[t] := true;
        if tlb[q][l].valid then tlb[q][l].old[t] := true; endif;
        if pipe_full then
          if pipe.queue = q & pipe.line = l then pipe.old[t] := true; endif;
        endif;
        for i: rob_index_t do
          if i < rob_count then
            if rob[i].queue = q & rob[i].line = l & !rob[i].returned then rob[i].old[t] := true; endif;
          endif;
        endfor;
        for i: rsp_index_t do
          if i < rsp_count then
            if rsp[i].kind = XLATE then
              if rsp[i].read & rsp[i].queue = q & rsp[i].line = l then
                rsp[i].old[t] := true;
              endif;
            endif;
          endif;
        endfor;
        undefine m;
        m.kind := INVAL;
        m.inv_tag := t;
        m.queue := q;
        m.line := l;
        push_rsp(m);
      end;
    endruleset;
  endruleset;
endruleset;

-- ownership
invariant "a queue holds at most one miss slot"
  forall q: queue_t do
    forall s: slot_t do
      forall u: slot_t do
        (s != u & slot_held(s, q)) -> !slot_held(u, q)
      endforall
    endforall
  endforall;

invariant "miss_wait matches a miss slot"
  forall q: queue_t do
    miss_wait[q] = (exists s: slot_t do slot_held(s, q) endexists)
  endforall;

invariant "a queue owns at most one live fault record"
  forall q: queue_t do
    forall r: record_index_t do
      forall u: record_index_t do
        (r != u & record_held(r, q) & records[r].state = RECORD_FAULT) -> !(record_held(u, q) & records[u].state = RECORD_FAULT)
      endforall
    endforall
  endforall;

invariant "suspend matches a fault record"
  forall q: queue_t do
    suspend[q] = has_fault_record(q)
  endforall;

invariant "a queue waits for a record only while every record is taken"
  forall q: queue_t do
    record_wait[q] -> (!miss_wait[q] & !suspend[q]
                       & forall r: record_index_t do records[r].state != RECORD_FREE endforall)
  endforall;

invariant "a slot keeps a fault's page exactly until its page request leaves"
  forall s: slot_t do
    (slots[s].state = SLOT_PAGE)
    = (exists r: record_index_t do
         records[r].state != RECORD_FREE & !records[r].page_sent & records[r].slot = s
       endexists)
  endforall;

invariant "a waiting stop belongs to an enabled queue"
  stop = STOP_WAIT -> enabled[stop_queue];

invariant "a stopped queue stays disabled until its notice leaves"
  stop = STOP_NOTICE -> !enabled[stop_queue];

-- order
invariant "arrival order holds exactly the taken records"
  forall r: record_index_t do
    (records[r].state != RECORD_FREE)
    = (exists i: order_index_t do i < order_count & order[i] = r endexists)
  endforall;

invariant "page requests sent form a prefix of the arrival order"
  forall i: order_index_t do
    forall j: order_index_t do
      (i < j & j < order_count) -> (records[order[j]].page_sent -> records[order[i]].page_sent)
    endforall
  endforall;

function slot_on_link(s: slot_t): boolean;
begin
  if iommu_miss[s].valid then return true; endif;
  for i: req_index_t do
    if i < req_count then
      if req[i].kind = MISS & req[i].tag = s then return true; endif;
    endif;
  endfor;
  for i: rsp_index_t do
    if i < rsp_count then
      if (rsp[i].kind = XLATE | rsp[i].kind = FAULT) & rsp[i].tag = s then return true; endif;
    endif;
  endfor;
  return false;
end;

function record_on_link(r: record_index_t): boolean;
begin
  for i: req_index_t do
    if i < req_count then
      if req[i].kind = PAGE & req[i].record_tag = r then return true; endif;
    endif;
  endfor;
  for i: rsp_index_t do
    if i < rsp_count then
      if rsp[i].kind = COMPLETE & rsp[i].record_tag = r then return true; endif;
    endif;
  endfor;
  for i: order_index_t do
    if i < page_request_count then
      if page_requests[i].record_tag = r then return true; endif;
    endif;
  endfor;
  return false;
end;

invariant "every miss on the link holds its slot"
  forall s: slot_t do slot_on_link(s) -> slots[s].state = SLOT_SENT endforall;

invariant "every page request on the link holds its record"
  forall r: record_index_t do record_on_link(r) -> records[r].state != RECORD_FREE endforall;

-- progress
function drained(): boolean;
begin
  return (forall q: queue_t do enabled[q] -> position[q] = LINES endforall)
    & !pipe_full & rob_count = 0 & !inv_active
    & !decode_full & stop = STOP_NONE & out_count = 0
    & (forall s: slot_t do slots[s].state = SLOT_FREE endforall)
    & (forall r: record_index_t do records[r].state = RECORD_FREE endforall)
    & page_request_count = 0 & rsp_count = 0 & req_count = 0;
end;

liveness "with the host stopped every queue finishes and the link drains"
  !PROGRESS | !frozen | held | drained();

-- a queue stopped only by its own fault may wait for page-ins, every other queue must finish
liveness "open page requests stop no other queue"
  !PROGRESS | !held
  | (forall q: queue_t do
       enabled[q] -> (position[q] = LINES | suspend[q] | record_wait[q])
     endforall);

-- a drained block and stopped page-ins are not deadlocks
rule "rest"
  held | drained()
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
    record_wait[q] := false;
    for l: line_t do
      tlb[q][l].valid := false;
      tlb[q][l].old := no_marks();
      readable[q][l] := false;
    endfor;
  endfor;
  pipe_full := false;
  undefine pipe;
  undefine rob;
  rob_count := 0;
  decode_full := false;
  undefine decode;
  stop := STOP_NONE;
  undefine stop_queue;
  undefine out;
  out_count := 0;
  for s: slot_t do
    free_slot(s);
    undefine iommu_miss[s];
    iommu_miss[s].valid := false;
  endfor;
  for r: record_index_t do free_record(r); endfor;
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
  held := false;
end;

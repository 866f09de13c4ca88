-- sizes. three epochs let a held bad line see a disable and a redirect
-- without a wrap, and one pointer value keeps the run within five minutes.
const
  QUEUES: 2;
  POINTERS: 1;
  EPOCHS: 3;

-- design options
  SINGLE_PORT: true;
  BYPASS_FROM_C: true;
  BYPASS_FROM_LAST_WRITE: false;
  EPOCH_CONDITION: true;
  SUM_EPOCH_INCREMENTS: true;
  ENABLE_BUMPS_EPOCH: true;

-- read errors: an enable also waits for the queue's bad line in the parser.
-- false lets repeated disables and enables wrap the epoch of that line.
  PARSER_LIVE: true;

type
  queue_t: 0..QUEUES-1;
  pointer_t: 0..POINTERS-1;
  level_t: 0..1;
  epoch_t: 0..EPOCHS-1;
  changes_t: 0..EPOCHS;

  row_t: record
    ring_ptr: pointer_t;
    ib_ptr: pointer_t;
    level: level_t;
    fresh: boolean;
  end;

  op_kind_t: enum { NONE, FORGET, READ, UPDATE, JUMP, RETURN_OP, ENABLE };

  op_t: record
    kind: op_kind_t;
    queue: queue_t;
    epoch: epoch_t;
    level: level_t;
    pointer: pointer_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    row: row_t;
    write: boolean;
  end;

  write_t: record
    valid: boolean;
    queue: queue_t;
    row: row_t;
    write: boolean;
  end;

  -- what the fetch engine and parser last read of a queue
  view_t: record
    valid: boolean;
    enabled: boolean;
    epoch: epoch_t;
    level: level_t;
    changes: changes_t;
  end;

  -- a bad line from the parser's decode stage until its notice
  bad_state_t: enum { BAD_NONE, BAD_DECODE, BAD_STOP, BAD_NOTICE };

  bad_t: record
    state: bad_state_t;
    queue: queue_t;
    epoch: epoch_t;
    changes: changes_t;
  end;

var
  sram: array [queue_t] of row_t;
  epoch: array [queue_t] of epoch_t;

  -- ports
  fetch_in: stage_t;
  config_in: stage_t;
  inc_valid: boolean;
  inc_queue: queue_t;
  inc_stop: boolean;

  -- doorbell flags and parser
  enabled: array [queue_t] of boolean;
  last_valid: boolean;
  last_queue: queue_t;
  last_epoch: epoch_t;
  bad: bad_t;

  -- pipeline
  stage_b: stage_t;
  stage_c: write_t;
  last_write: write_t;

  -- reference, updated in acceptance order (ops at stage b, which keeps that order)
  reference: array [queue_t] of row_t;
  reference_epoch: array [queue_t] of epoch_t;
  view: array [queue_t] of view_t;
  fetch_wait: 0..3;

-- op semantics on one row
function applies(kind: op_kind_t; op: op_t; row: row_t; current: epoch_t): boolean;
begin
  switch kind
    case UPDATE:
      return (!EPOCH_CONDITION | op.epoch = current) & op.level = row.level;
    case JUMP:
      return (!EPOCH_CONDITION | op.epoch = current) & row.level = 0;
    case RETURN_OP:
      return (!EPOCH_CONDITION | op.epoch = current) & row.level = 1;
    case ENABLE:
      return true;
  else
    return false;
  endswitch;
end;

function modify(op: op_t; row: row_t): row_t;
var result: row_t;
begin
  result := row;
  switch op.kind
    case UPDATE:
      if row.level = 0 then result.ring_ptr := op.pointer; else result.ib_ptr := op.pointer; endif;
      result.fresh := false;
    case JUMP:
      result.ring_ptr := op.pointer;
      result.level := 1;
      result.ib_ptr := 0;
      result.fresh := true;
    case RETURN_OP:
      result.level := 0;
      result.fresh := true;
    case ENABLE:
      result.ring_ptr := 0;
      result.level := 0;
      result.fresh := true;
  else
  endswitch;
  return result;
end;

function bumps_epoch(kind: op_kind_t): boolean;
begin
  return kind = JUMP | kind = RETURN_OP | (ENABLE_BUMPS_EPOCH & kind = ENABLE);
end;

-- an epoch change of a queue makes every held view older. a view that saw
-- EPOCHS changes may match again, so it is no longer checked.
procedure note_change(q: queue_t);
begin
  if view[q].valid then
    if view[q].changes < EPOCHS then view[q].changes := view[q].changes + 1; endif;
  endif;
  if bad.state != BAD_NONE then
    if bad.queue = q & bad.changes < EPOCHS then bad.changes := bad.changes + 1; endif;
  endif;
end;

procedure reference_inc(q: queue_t);
begin
  reference_epoch[q] := (reference_epoch[q] + 1) % EPOCHS;
  note_change(q);
end;

procedure reference_apply(op: op_t);
var q: queue_t;
begin
  q := op.queue;
  if applies(op.kind, op, reference[q], reference_epoch[q]) then
    reference[q] := modify(op, reference[q]);
    if bumps_epoch(op.kind) then reference_inc(q); endif;
  endif;
  if op.kind = READ then
    view[q].valid := true;
    view[q].enabled := enabled[q];
    view[q].epoch := reference_epoch[q];
    view[q].level := reference[q].level;
    view[q].changes := 0;
  endif;
  if op.kind = ENABLE & !ENABLE_BUMPS_EPOCH then note_change(q); endif;
end;

-- epoch changes a held view will see, counting those still at the ports.
-- a bad line holds back only the parser's redirects, and the host through PARSER_LIVE.
function window_open(q: queue_t; host: boolean): boolean;
var count: 0..EPOCHS + 4; held: boolean;
begin
  count := 0;
  held := false;
  if bad.state != BAD_NONE & !host then
    if bad.queue = q then count := bad.changes; held := true; endif;
  endif;
  if view[q].valid then
    held := true;
    if view[q].changes > count then count := view[q].changes; endif;
  endif;
  if !held then return true; endif;
  if inc_valid then
    if inc_queue = q then count := count + 1; endif;
  endif;
  if config_in.valid then
    if config_in.op.queue = q & config_in.op.kind = ENABLE & ENABLE_BUMPS_EPOCH then count := count + 1; endif;
  endif;
  if fetch_in.valid then
    if fetch_in.op.queue = q & bumps_epoch(fetch_in.op.kind) then count := count + 1; endif;
  endif;
  if stage_b.valid then
    if stage_b.op.queue = q & bumps_epoch(stage_b.op.kind) then count := count + 1; endif;
  endif;
  return count < EPOCHS - 1;
end;

procedure clock(disabling: boolean; disable_queue: queue_t; decide: boolean);
var
  row: row_t;
  next_b: stage_t;
  next_c: write_t;
  writing: boolean;
  take_fetch: boolean;
  take_config: boolean;
  jump_queue: queue_t;
  jump_valid: boolean;
  op: op_t;
  next_inc_valid: boolean;
  next_inc_queue: queue_t;
  next_inc_stop: boolean;
  stopping: boolean;
  step_coming: boolean;
  q: queue_t;
begin
  writing := stage_c.valid & stage_c.write;

  -- doorbell unit: a host disable, or else a waiting stop, loads the epoch step
  undefine next_inc_queue;
  next_inc_valid := false;
  next_inc_stop := false;
  stopping := false;
  if disabling then
    next_inc_valid := true;
    next_inc_queue := disable_queue;
  endif;
  if bad.state = BAD_STOP then
    if disabling & disable_queue = bad.queue then
      undefine bad;
      bad.state := BAD_NONE;
    elsif !disabling then
      assert bad.changes = 0 "stop applied after its queue's epoch moved";
      next_inc_valid := true;
      next_inc_queue := bad.queue;
      next_inc_stop := true;
      stopping := true;
      bad.state := BAD_NOTICE;
    endif;
  endif;

  -- parser: the bad line leaves the decode stage
  if decide then
    q := bad.queue;
    step_coming := (inc_valid & inc_queue = q) | (disabling & disable_queue = q)
                   | (last_valid & last_queue = q & last_epoch = bad.epoch);
    if epoch[q] = bad.epoch & !step_coming then
      bad.state := BAD_STOP;
    else
      assert bad.changes != 0 | step_coming "bad line dropped while its queue goes on";
      undefine bad;
      bad.state := BAD_NONE;
    endif;
  endif;

  -- parser: last redirect clears once its queue's epoch moves
  if last_valid then
    if epoch[last_queue] != last_epoch then
      last_valid := false;
      undefine last_queue;
      undefine last_epoch;
    endif;
  endif;

  -- stage b: bypass, modify
  undefine next_c;
  next_c.valid := false;
  jump_valid := false;
  if stage_b.valid then
    op := stage_b.op;
    row := stage_b.row;
    if BYPASS_FROM_LAST_WRITE & last_write.valid then
      if last_write.queue = op.queue then row := last_write.row; endif;
    endif;
    if BYPASS_FROM_C & writing then
      if stage_c.queue = op.queue then row := stage_c.row; endif;
    endif;
    assert row = reference[op.queue] "op misses an earlier op to its queue";
    assert epoch[op.queue] = reference_epoch[op.queue] "op sees the wrong epoch";
    next_c.valid := true;
    next_c.queue := op.queue;
    next_c.write := false;
    if applies(op.kind, op, row, epoch[op.queue]) then
      if op.kind = UPDATE then
        assert view[op.queue].changes = 0 | view[op.queue].changes = EPOCHS "update overtaken by a redirect was applied";
      endif;
      next_c.row := modify(op, row);
      next_c.write := true;
      if bumps_epoch(op.kind) then
        jump_valid := true;
        jump_queue := op.queue;
      endif;
    endif;
    if !next_c.write then undefine next_c.row; endif;
    reference_apply(op);
  endif;

  -- stage c: write
  if writing then
    sram[stage_c.queue] := stage_c.row;
    if BYPASS_FROM_LAST_WRITE then
      last_write := stage_c;
      undefine last_write.write;
    endif;
  endif;

  -- stage a: arbitrate, read
  undefine next_b;
  next_b.valid := false;
  take_fetch := false;
  take_config := false;
  if !(SINGLE_PORT & writing) then
    if fetch_in.valid then
      take_fetch := true;
    elsif config_in.valid then
      take_config := true;
    endif;
  endif;

  -- epoch port first, so an op accepted at this edge sees the increment
  if inc_valid then
    if inc_stop then
      assert bad.state = BAD_NOTICE & bad.queue = inc_queue "stop step without its stop";
      assert bad.changes = 0 "stop lands after its queue's epoch moved";
    endif;
    reference_inc(inc_queue);
  endif;

  if fetch_in.valid & !take_fetch then
    assert fetch_wait < 2 "fetch port op waits more than two cycles";
    fetch_wait := fetch_wait + 1;
  else
    fetch_wait := 0;
  endif;

  if take_fetch | take_config then
    if take_fetch then op := fetch_in.op; else op := config_in.op; endif;
    next_b.valid := true;
    next_b.op := op;
    next_b.row := sram[op.queue];
    undefine next_b.write;
    if take_fetch then
      undefine fetch_in;
      fetch_in.valid := false;
    else
      enabled[op.queue] := true;
      undefine config_in;
      config_in.valid := false;
    endif;
  endif;
  if SINGLE_PORT & writing & next_b.valid then
    error "sram read and write in one cycle";
  endif;

  -- epoch flops
  if SUM_EPOCH_INCREMENTS then
    if inc_valid then epoch[inc_queue] := (epoch[inc_queue] + 1) % EPOCHS; endif;
    if jump_valid then epoch[jump_queue] := (epoch[jump_queue] + 1) % EPOCHS; endif;
  else
    if jump_valid then
      epoch[jump_queue] := (epoch[jump_queue] + 1) % EPOCHS;
    elsif inc_valid then
      epoch[inc_queue] := (epoch[inc_queue] + 1) % EPOCHS;
    endif;
  endif;
  if disabling then enabled[disable_queue] := false; endif;
  if stopping then enabled[next_inc_queue] := false; endif;
  inc_valid := next_inc_valid;
  if next_inc_valid then inc_queue := next_inc_queue; else undefine inc_queue; endif;
  inc_stop := next_inc_stop;

  stage_b := next_b;
  stage_c := next_c;
  if !stage_c.valid then undefine stage_c; stage_c.valid := false; endif;
  if !stage_b.valid then undefine stage_b; stage_b.valid := false; endif;
end;

-- fetch engine and parser
function read_in_flight(q: queue_t): boolean;
begin
  if stage_b.valid then
    return stage_b.op.queue = q & stage_b.op.kind = READ;
  endif;
  return false;
end;

function read_pending(q: queue_t): boolean;
begin
  if fetch_in.valid then
    if fetch_in.op.queue = q & fetch_in.op.kind = READ then return true; endif;
  endif;
  return read_in_flight(q);
end;

-- one redirect at a time. while a bad line waits, its queue's redirects come
-- from packets ahead of it, and none come from the beats its stop drops.
function redirect_free(q: queue_t): boolean;
begin
  if last_valid then return false; endif;
  if bad.state = BAD_NONE | bad.queue != q then return true; endif;
  if bad.state = BAD_DECODE then return bad.epoch = view[q].epoch; endif;
  return bad.epoch != view[q].epoch;
end;

function fetch_allowed(kind: op_kind_t; q: queue_t; p: pointer_t): boolean;
begin
  switch kind
    case NONE:
      return q = 0 & p = 0;
    case FORGET:
      return p = 0 & view[q].valid & !fetch_in.valid & !(stage_b.valid & stage_b.op.queue = q);
    case READ:
      return !fetch_in.valid & p = 0 & enabled[q];
    case UPDATE:
      return !fetch_in.valid & view[q].valid & !read_in_flight(q);
    case JUMP:
      return !fetch_in.valid & view[q].valid & !read_in_flight(q) & window_open(q, false)
             & redirect_free(q) & view[q].level = 0;
    case RETURN_OP:
      return !fetch_in.valid & view[q].valid & !read_in_flight(q) & window_open(q, false) & p = 0
             & redirect_free(q) & view[q].level = 1;
  else
    return false;
  endswitch;
end;

-- one cycle: at most one new input from the fetch engine, parser or doorbell_config, then the clock edge.
-- kind ENABLE is the configuration port's, and a disable comes alone.
ruleset kind: op_kind_t; q: queue_t; pointer: pointer_t; disable: boolean; decide: boolean do
  rule "cycle"
    (kind = ENABLE -> (pointer = 0 & !disable & !config_in.valid & !enabled[q] & !read_pending(q)
                       & !(bad.state = BAD_NOTICE & bad.queue = q)
                       & !(PARSER_LIVE & bad.state != BAD_NONE & bad.queue = q)))
    & (disable -> (kind = NONE & pointer = 0 & enabled[q]))
    & (kind = ENABLE | disable | fetch_allowed(kind, q, pointer))
    & (!decide | bad.state = BAD_DECODE)
    & !(decide & (kind = JUMP | kind = RETURN_OP))
  ==>
  var redirect_epoch: epoch_t;
  begin
    undefine redirect_epoch;
    if kind = FORGET then
      undefine view[q];
      view[q].valid := false;
    elsif kind = ENABLE then
      -- the enable has waited for the lines of the queue's earlier reads
      if window_open(q, true) then
        undefine config_in;
        config_in.valid := true;
        config_in.op.kind := ENABLE;
        config_in.op.queue := q;
        if view[q].valid then view[q].enabled := false; endif;
      endif;
    elsif kind != NONE then
      undefine fetch_in;
      fetch_in.valid := true;
      fetch_in.op.kind := kind;
      fetch_in.op.queue := q;
      if kind != READ then fetch_in.op.epoch := view[q].epoch; endif;
      if kind = UPDATE then fetch_in.op.level := view[q].level; endif;
      if kind = UPDATE | kind = JUMP then fetch_in.op.pointer := pointer; endif;
      if kind = JUMP | kind = RETURN_OP then redirect_epoch := view[q].epoch; endif;
    endif;
    clock(disable & window_open(q, true), q, decide);
    if kind = JUMP | kind = RETURN_OP then
      last_valid := true;
      last_queue := q;
      last_epoch := redirect_epoch;
    endif;
  end;
endruleset;

ruleset q: queue_t do
  rule "bad line reaches the parser"
    bad.state = BAD_NONE & view[q].valid & view[q].enabled & view[q].changes < EPOCHS
  ==>
  begin
    bad.state := BAD_DECODE;
    bad.queue := q;
    bad.epoch := view[q].epoch;
    bad.changes := view[q].changes;
  end;
endruleset;

-- the notice waits for the port, so it may load in any later cycle
rule "load notice"
  bad.state = BAD_NOTICE & !inc_stop
==>
begin
  undefine bad;
  bad.state := BAD_NONE;
end;

-- checks
invariant "idle pipeline holds the reference"
  (!stage_b.valid & !stage_c.valid)
  -> forall q: queue_t do sram[q] = reference[q] & epoch[q] = reference_epoch[q] endforall;

invariant "a waiting stop belongs to an enabled queue"
  bad.state = BAD_STOP -> enabled[bad.queue];

startstate
begin
  for q: queue_t do
    sram[q].ring_ptr := 0;
    sram[q].ib_ptr := 0;
    sram[q].level := 0;
    sram[q].fresh := true;
    reference[q] := sram[q];
    epoch[q] := 0;
    reference_epoch[q] := 0;
    undefine view[q];
    view[q].valid := false;
  endfor;
  undefine fetch_in;
  fetch_in.valid := false;
  undefine config_in;
  config_in.valid := false;
  inc_valid := false;
  undefine inc_queue;
  inc_stop := false;
  for q: queue_t do enabled[q] := true; endfor;
  last_valid := false;
  undefine last_queue;
  undefine last_epoch;
  undefine bad;
  bad.state := BAD_NONE;
  undefine stage_b;
  stage_b.valid := false;
  undefine stage_c;
  stage_c.valid := false;
  undefine last_write;
  last_write.valid := false;
  fetch_wait := 0;
end;

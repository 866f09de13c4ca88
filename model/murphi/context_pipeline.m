-- sizes
const
  QUEUES: 2;
  POINTERS: 2;
  BASES: 2;
  EPOCHS: 4;

-- design options
  SINGLE_PORT: true;
  BYPASS_FROM_C: true;
  BYPASS_FROM_LAST_WRITE: false;
  EPOCH_CONDITION: true;
  SUM_EPOCH_INCREMENTS: true;
  ENABLE_BUMPS_EPOCH: true;

type
  queue_t: scalarset(QUEUES);
  pointer_t: 0..POINTERS-1;
  base_t: 0..BASES-1;
  level_t: 0..1;
  epoch_t: 0..EPOCHS-1;
  changes_t: 0..EPOCHS-1;

  row_t: record
    base: base_t;
    ring_ptr: pointer_t;
    ib_ptr: pointer_t;
    level: level_t;
    fresh: boolean;
  end;

  op_kind_t: enum { READ, UPDATE, JUMP, RETURN_OP, BASE, ENABLE };

  op_t: record
    kind: op_kind_t;
    queue: queue_t;
    epoch: epoch_t;
    level: level_t;
    pointer: pointer_t;
    base: base_t;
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
    epoch: epoch_t;
    level: level_t;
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

  -- pipeline
  stage_b: stage_t;
  stage_c: write_t;
  last_write: write_t;

  -- reference, updated in acceptance order (ops at stage b, which keeps that order)
  reference: array [queue_t] of row_t;
  reference_epoch: array [queue_t] of epoch_t;
  view: array [queue_t] of view_t;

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
    case BASE, ENABLE:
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
    case BASE:
      result.base := op.base;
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

-- an epoch change of a queue makes every held view older
procedure note_change(q: queue_t);
begin
  if view[q].valid then
    assert view[q].changes < EPOCHS - 1 "environment exceeded the epoch window";
    view[q].changes := view[q].changes + 1;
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
    view[q].epoch := reference_epoch[q];
    view[q].level := reference[q].level;
    view[q].changes := 0;
  endif;
  if op.kind = ENABLE & !ENABLE_BUMPS_EPOCH then note_change(q); endif;
end;

-- epoch changes a held view will see, counting those still at the ports
function window_open(q: queue_t): boolean;
var count: 0..EPOCHS + 2;
begin
  if !view[q].valid then return true; endif;
  count := view[q].changes;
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

-- one clock edge of the whole pipeline
rule "clock"
  true
==>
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
begin
  writing := stage_c.valid & stage_c.write;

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
        assert view[op.queue].changes = 0 "update overtaken by a redirect was applied";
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
  if inc_valid then reference_inc(inc_queue); endif;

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
  inc_valid := false;
  undefine inc_queue;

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

procedure send_fetch(kind: op_kind_t; q: queue_t; p: pointer_t);
begin
  undefine fetch_in;
  fetch_in.valid := true;
  fetch_in.op.kind := kind;
  fetch_in.op.queue := q;
  if kind != READ then
    fetch_in.op.epoch := view[q].epoch;
  endif;
  if kind = UPDATE then
    fetch_in.op.level := view[q].level;
  endif;
  if kind = UPDATE | kind = JUMP then
    fetch_in.op.pointer := p;
  endif;
end;

ruleset q: queue_t do
  rule "fetch read"
    !fetch_in.valid
  ==>
  begin
    send_fetch(READ, q, 0);
  end;

  ruleset p: pointer_t do
    rule "fetch update"
      !fetch_in.valid & view[q].valid & !read_in_flight(q)
    ==>
    begin
      send_fetch(UPDATE, q, p);
    end;

    rule "parser jump"
      !fetch_in.valid & view[q].valid & !read_in_flight(q) & window_open(q)
    ==>
    begin
      send_fetch(JUMP, q, p);
    end;
  endruleset;

  rule "parser return"
    !fetch_in.valid & view[q].valid & !read_in_flight(q) & window_open(q)
  ==>
  begin
    send_fetch(RETURN_OP, q, 0);
  end;

  -- doorbell_config
  rule "disable"
    !inc_valid & window_open(q)
  ==>
  begin
    inc_valid := true;
    inc_queue := q;
  end;

  rule "config enable"
    !config_in.valid & window_open(q)
  ==>
  begin
    undefine config_in;
    config_in.valid := true;
    config_in.op.kind := ENABLE;
    config_in.op.queue := q;
  end;

  ruleset b: base_t do
    rule "config base"
      !config_in.valid
    ==>
    begin
      undefine config_in;
      config_in.valid := true;
      config_in.op.kind := BASE;
      config_in.op.queue := q;
      config_in.op.base := b;
    end;
  endruleset;

  rule "fetch engine forgets"
    view[q].valid & !fetch_in.valid & !(stage_b.valid & stage_b.op.queue = q)
  ==>
  begin
    undefine view[q];
    view[q].valid := false;
  end;
endruleset;

-- checks
liveness "fetch port drains"
  !fetch_in.valid;

liveness "config port drains"
  !config_in.valid;

invariant "idle pipeline holds the reference"
  (!stage_b.valid & !stage_c.valid)
  -> forall q: queue_t do sram[q] = reference[q] & epoch[q] = reference_epoch[q] endforall;

startstate
begin
  for q: queue_t do
    sram[q].base := 0;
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
  undefine stage_b;
  stage_b.valid := false;
  undefine stage_c;
  stage_c.valid := false;
  undefine last_write;
  last_write.valid := false;
end;

-- CONSTANTS

const
  ROWS: 2;
  NIBBLES: 2;
  HANDLES: 4;
  MAX_REFERENCES: 2;

  -- set false to see the faults that the design rules prevent
  MASKED_WRITE: true;
  BYPASS: true;
  CLEAR_AFTER_RESET: true;
  HOLD_UNTIL_RAISED: true;

type
  Handle: 0..HANDLES-1;
  RowIndex: 0..ROWS-1;
  Nibble: 0..NIBBLES-1;
  Count: 0..15;
  References: 0..MAX_REFERENCES;
  ClearIndex: 0..ROWS;

  Operation: enum { INIT, RAISE, RELEASE };
  Life: enum { H_FREE, H_LIVE };

  RowData: array [Nibble] of Count;

  Offer: record
    valid: boolean;
    handle: Handle;
  end;

  Stage: record
    valid: boolean;
    operation: Operation;
    handle: Handle;
    expect: Count;
  end;

  ReadStage: record
    valid: boolean;
    operation: Operation;
    handle: Handle;
    expect: Count;
    data: RowData;
  end;

  Bypass: record
    valid: boolean;
    handle: Handle;
    value: Count;
  end;

-- STATE

var
  regfile: array [RowIndex] of RowData;
  clearing: boolean;
  clear_row: ClearIndex;

  offer: array [Operation] of Offer;
  accepted: Stage;
  modify: ReadStage;
  last: Bypass;

  life: array [Handle] of Life;
  held: array [Handle] of References;
  freed: array [Handle] of boolean;
  stale: array [Handle] of boolean;
  expected: array [Handle] of Count;

-- HELPERS

function row_of(h: Handle): RowIndex;
begin
  return h / NIBBLES;
end;

function nibble_of(h: Handle): Nibble;
begin
  return h % NIBBLES;
end;

function apply(operation: Operation; value: Count): Count;
begin
  switch operation
  case INIT:
    return 1;
  case RAISE:
    return (value + 1) % 16;
  else
    return (value + 15) % 16;
  endswitch;
end;

function in_flight(h: Handle): boolean;
begin
  return (accepted.valid & accepted.handle = h) | (modify.valid & modify.handle = h);
end;

function offered(o: Operation; h: Handle): boolean;
begin
  return offer[o].valid & offer[o].handle = h;
end;

procedure clear_offer(o: Operation);
begin
  offer[o].valid := false;
  undefine offer[o].handle;
end;

procedure flush_pipeline();
begin
  accepted.valid := false;
  undefine accepted.operation;
  undefine accepted.handle;
  undefine accepted.expect;
  modify.valid := false;
  undefine modify.operation;
  undefine modify.handle;
  undefine modify.expect;
  undefine modify.data;
  last.valid := false;
  undefine last.handle;
  undefine last.value;
end;

-- START

ruleset garbage: Count do
  startstate "power up"
  begin
    for r: RowIndex do
      for n: Nibble do
        regfile[r][n] := (garbage + r * NIBBLES + n) % 16;
      endfor;
    endfor;
    for o: Operation do
      clear_offer(o);
    endfor;
    flush_pipeline();
    for h: Handle do
      life[h] := H_FREE;
      held[h] := 0;
      freed[h] := false;
      stale[h] := false;
      if CLEAR_AFTER_RESET then
        expected[h] := 0;
      else
        expected[h] := regfile[row_of(h)][nibble_of(h)];
      endif;
    endfor;
    clearing := CLEAR_AFTER_RESET;
    clear_row := 0;
  end;
endruleset;

-- ONE CYCLE

procedure cycle();
var h: Handle;
var old, value: Count;
var row: RowData;
begin
  -- write and zero test
  if modify.valid then
    h := modify.handle;
    if BYPASS & last.valid & last.handle = h then
      old := last.value;
    else
      old := modify.data[nibble_of(h)];
    endif;
    value := apply(modify.operation, old);
    assert value = modify.expect "update lost";

    if modify.operation = RELEASE & value = 0 then
      if life[h] != H_LIVE then error "pages of a free handle freed"; endif;
      if freed[h] then error "page list freed twice"; endif;
      freed[h] := true;
    endif;

    last.valid := true;
    last.handle := h;
    last.value := value;
  else
    last.valid := false;
    undefine last.handle;
    undefine last.value;
  endif;

  -- read sees the row before this edge's write
  if accepted.valid then
    row := regfile[row_of(accepted.handle)];
  endif;

  if modify.valid then
    if MASKED_WRITE then
      regfile[row_of(modify.handle)][nibble_of(modify.handle)] := last.value;
    else
      modify.data[nibble_of(modify.handle)] := last.value;
      regfile[row_of(modify.handle)] := modify.data;
    endif;
  endif;

  if accepted.valid then
    modify.valid := true;
    modify.operation := accepted.operation;
    modify.handle := accepted.handle;
    modify.expect := accepted.expect;
    modify.data := row;
  else
    modify.valid := false;
    undefine modify.operation;
    undefine modify.handle;
    undefine modify.expect;
    undefine modify.data;
  endif;

  -- clear after reset, one row per cycle
  if clearing then
    for n: Nibble do
      regfile[clear_row][n] := 0;
    endfor;
    clear_row := clear_row + 1;
    if clear_row = ROWS then
      clearing := false;
      clear_row := 0;
    endif;
    accepted.valid := false;
    undefine accepted.operation;
    undefine accepted.handle;
    undefine accepted.expect;
    return;
  endif;

  -- one update per cycle, init before raise before release
  accepted.valid := false;
  undefine accepted.operation;
  undefine accepted.handle;
  undefine accepted.expect;
  for o: Operation do
    if !accepted.valid & offer[o].valid then
      h := offer[o].handle;
      accepted.valid := true;
      accepted.operation := o;
      accepted.handle := h;
      expected[h] := apply(o, expected[h]);
      accepted.expect := expected[h];
      switch o
      case INIT:
        life[h] := H_LIVE;
        held[h] := 1;
        stale[h] := false;
      case RAISE:
        held[h] := held[h] + 1;
      else
      endswitch;
      clear_offer(o);
    endif;
  endfor;
end;

rule "clock"
  true
==>
begin
  cycle();
end;

-- SOURCES

ruleset h: Handle do

  -- a stale release must transfer before its handle is published again
  rule "count set at publication"
    !clearing & !offer[INIT].valid & life[h] = H_FREE & !freed[h] & !in_flight(h)
    & !offered(RELEASE, h)
  ==>
  begin
    offer[INIT].valid := true;
    offer[INIT].handle := h;
  end;

  rule "raise offered"
    !offer[RAISE].valid & held[h] > 0 & held[h] < MAX_REFERENCES
  ==>
  begin
    offer[RAISE].valid := true;
    offer[RAISE].handle := h;
  end;

  rule "release offered"
    !offer[RELEASE].valid & held[h] > 0
    & !(HOLD_UNTIL_RAISED & held[h] = 1 & offered(RAISE, h))
  ==>
  begin
    offer[RELEASE].valid := true;
    offer[RELEASE].handle := h;
    held[h] := held[h] - 1;
  end;

  -- the queue manager should drop its handles at a reset, and one stale release is allowed
  rule "stale release offered"
    !clearing & !offer[RELEASE].valid & stale[h] & life[h] = H_FREE & !offered(INIT, h)
  ==>
  begin
    offer[RELEASE].valid := true;
    offer[RELEASE].handle := h;
    stale[h] := false;
  end;

  rule "pages returned"
    freed[h] & !in_flight(h)
  ==>
  begin
    freed[h] := false;
    life[h] := H_FREE;
  end;

endruleset;

-- RESET

rule "core reset"
  !clearing
==>
begin
  flush_pipeline();
  for o: Operation do
    clear_offer(o);
  endfor;
  for h: Handle do
    stale[h] := life[h] = H_LIVE & !freed[h];
    life[h] := H_FREE;
    held[h] := 0;
    freed[h] := false;
    if CLEAR_AFTER_RESET then
      expected[h] := 0;
    else
      expected[h] := regfile[row_of(h)][nibble_of(h)];
    endif;
  endfor;
  clearing := CLEAR_AFTER_RESET;
  clear_row := 0;
end;

-- INVARIANTS

invariant "counts match when the pipeline is empty"
  !clearing & !accepted.valid & !modify.valid ->
    forall h: Handle do
      regfile[row_of(h)][nibble_of(h)] = expected[h]
    endforall;

invariant "a handle with no reference left has been freed"
  forall h: Handle do
    life[h] = H_LIVE & held[h] = 0 & !offered(RELEASE, h) & !offered(RAISE, h)
      & !in_flight(h) -> freed[h]
  endforall;

invariant "nothing accepted while clearing"
  clearing -> !accepted.valid & !modify.valid;

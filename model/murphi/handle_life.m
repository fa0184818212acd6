-- CONSTANTS

const
  PAGES: 2;
  PORTS: 2;
  LINES: 2;
  MAX_REFERENCES: 2;

  -- set false to see the faults that the design rules prevent
  LAST_PAGE_RULE: true;
  DRAIN_BEFORE_FREE: true;
  HOLD_UNTIL_RAISED: true;
  HOLD_UNTIL_REQUESTED: true;
  FREE_AFTER_READS: true;

type
  Page: 0..PAGES-1;
  Port: 0..PORTS-1;
  Line: 0..LINES-1;
  LineCount: 0..LINES;
  Epoch: 0..1;
  References: 0..MAX_REFERENCES;
  Count: 0..15;

  WriterState: enum { W_IDLE, W_WAIT_PAGE, W_WRITE, W_DRAIN, W_PUBLISH };
  ReaderState: enum { R_IDLE, R_READ };

  Writer: record
    state: WriterState;
    page: Page;
    issued: LineCount;
    committed: LineCount;
  end;

  Reader: record
    state: ReaderState;
    handle: Page;
    epoch: Epoch;
    issued: LineCount;
    granted: LineCount;
  end;

  Cell: record
    written: boolean;
    epoch: Epoch;
  end;

  Row: record
    valid: boolean;
    epoch: Epoch;
  end;

  WriteMessage: record
    valid: boolean;
    page: Page;
    epoch: Epoch;
  end;

  ReadMessage: record
    valid: boolean;
    epoch: Epoch;
  end;

  Slot: record
    valid: boolean;
    handle: Page;
  end;

-- STATE

var
  free: array [Page] of boolean;
  epoch: array [Page] of Epoch;
  tie: Port;
  memory: array [Page] of array [Line] of Cell;
  row: array [Page] of Row;
  count: array [Page] of Count;
  freeing: array [Page] of boolean;

  writer: array [Port] of Writer;
  grant: array [Port] of Slot;
  write_message: array [Port] of array [Line] of WriteMessage;
  commits: array [Port] of LineCount;
  publish: array [Port] of Slot;

  reader: Reader;
  read_message: array [Line] of ReadMessage;

  held: array [Page] of References;
  raise_link: Slot;
  release_link: Slot;
  request_link: Slot;

-- HELPERS

function holders(p: Page): 0..PORTS;
var n: 0..PORTS;
begin
  n := 0;
  for w: Port do
    if (writer[w].state = W_WRITE | writer[w].state = W_DRAIN) & writer[w].page = p then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function reader_busy(p: Page): boolean;
begin
  return reader.state = R_READ & reader.handle = p & reader.granted < LINES;
end;

procedure take_page(w: Port; p: Page);
begin
  assert free[p] "page handed out twice";
  free[p] := false;
  epoch[p] := 1 - epoch[p];
  grant[w].valid := true;
  grant[w].handle := p;
end;

procedure return_page(p: Page);
begin
  assert !free[p] "page returned twice";
  free[p] := true;
end;

function lowest(): Page;
begin
  for p: Page do
    if free[p] then return p; endif;
  endfor;
  error "no free page";
end;

function highest(): Page;
var h: Page;
begin
  h := 0;
  for p: Page do
    if free[p] then h := p; endif;
  endfor;
  return h;
end;

function any_free(): boolean;
begin
  return exists p: Page do free[p] endexists;
end;

procedure clear_writer(w: Port);
begin
  writer[w].state := W_IDLE;
  undefine writer[w].page;
  undefine writer[w].issued;
  undefine writer[w].committed;
end;

procedure clear_reader();
begin
  reader.state := R_IDLE;
  undefine reader.handle;
  undefine reader.epoch;
  undefine reader.issued;
  undefine reader.granted;
end;

procedure clear_slot(var s: Slot);
begin
  s.valid := false;
  undefine s.handle;
end;

-- START

startstate
begin
  for p: Page do
    free[p] := true;
    epoch[p] := 0;
    row[p].valid := false;
    undefine row[p].epoch;
    count[p] := 0;
    freeing[p] := false;
    held[p] := 0;
    for l: Line do
      memory[p][l].written := false;
      undefine memory[p][l].epoch;
    endfor;
  endfor;
  tie := 0;
  for w: Port do
    clear_writer(w);
    clear_slot(grant[w]);
    clear_slot(publish[w]);
    commits[w] := 0;
    for l: Line do
      write_message[w][l].valid := false;
      undefine write_message[w][l].page;
      undefine write_message[w][l].epoch;
    endfor;
  endfor;
  clear_reader();
  for l: Line do
    read_message[l].valid := false;
    undefine read_message[l].epoch;
  endfor;
  clear_slot(raise_link);
  clear_slot(release_link);
  clear_slot(request_link);
end;

-- PAGE ALLOCATOR

rule "allocate"
  exists w: Port do writer[w].state = W_WAIT_PAGE & !grant[w].valid endexists & any_free()
==>
var want0, want1: boolean;
var low, high: Page;
begin
  want0 := writer[0].state = W_WAIT_PAGE & !grant[0].valid;
  want1 := writer[1].state = W_WAIT_PAGE & !grant[1].valid;
  low := lowest();
  high := highest();
  if want0 & want1 & low = high & LAST_PAGE_RULE then
    take_page(tie, low);
    tie := 1 - tie;
  else
    if want0 then take_page(0, low); endif;
    if want1 & !(want0 & low = high & LAST_PAGE_RULE) then take_page(1, high); endif;
  endif;
end;

-- WRITE ENGINES

ruleset w: Port do

  rule "packet starts"
    writer[w].state = W_IDLE
  ==>
  begin
    writer[w].state := W_WAIT_PAGE;
  end;

  rule "grant arrives"
    grant[w].valid
  ==>
  begin
    if writer[w].state != W_WAIT_PAGE then error "unexpected grant"; endif;
    writer[w].state := W_WRITE;
    writer[w].page := grant[w].handle;
    writer[w].issued := 0;
    writer[w].committed := 0;
    clear_slot(grant[w]);
  end;

  rule "line issued"
    writer[w].state = W_WRITE & writer[w].issued < LINES
  ==>
  begin
    alias m: write_message[w][writer[w].issued] do
      if m.valid then error "write slot still in use"; endif;
      m.valid := true;
      m.page := writer[w].page;
      m.epoch := epoch[writer[w].page];
    endalias;
    writer[w].issued := writer[w].issued + 1;
  end;

  rule "framing drop"
    writer[w].state = W_WRITE & writer[w].issued > 0 & writer[w].issued < LINES
  ==>
  begin
    writer[w].state := W_DRAIN;
    if !DRAIN_BEFORE_FREE then
      return_page(writer[w].page);
      clear_writer(w);
    endif;
  end;

  rule "commit arrives"
    commits[w] > 0
  ==>
  begin
    if writer[w].state != W_WRITE & writer[w].state != W_DRAIN then
      error "unexpected commit";
    endif;
    if writer[w].committed >= writer[w].issued then error "commit without a write"; endif;
    writer[w].committed := writer[w].committed + 1;
    commits[w] := commits[w] - 1;
  end;

  rule "drop drained"
    writer[w].state = W_DRAIN & writer[w].committed = writer[w].issued
  ==>
  begin
    return_page(writer[w].page);
    clear_writer(w);
  end;

  rule "row written"
    writer[w].state = W_WRITE & writer[w].committed = LINES
  ==>
  var p: Page;
  begin
    p := writer[w].page;
    for l: Line do
      assert memory[p][l].written & memory[p][l].epoch = epoch[p]
        "handle published before its lines committed";
    endfor;
    if row[p].valid | count[p] != 0 then error "row of a live handle overwritten"; endif;
    row[p].valid := true;
    row[p].epoch := epoch[p];
    count[p] := 1;
    writer[w].state := W_PUBLISH;
  end;

  rule "handle published"
    writer[w].state = W_PUBLISH & !publish[w].valid
  ==>
  begin
    publish[w].valid := true;
    publish[w].handle := writer[w].page;
    clear_writer(w);
  end;

endruleset;

-- SLICES

ruleset w: Port; l: Line do
  rule "line written to its bank"
    write_message[w][l].valid
  ==>
  begin
    alias m: write_message[w][l] do
      memory[m.page][l].written := true;
      memory[m.page][l].epoch := m.epoch;
      m.valid := false;
      undefine m.page;
      undefine m.epoch;
    endalias;
    commits[w] := commits[w] + 1;
  end;
endruleset;

ruleset l: Line do
  rule "line read from its bank"
    read_message[l].valid
  ==>
  begin
    alias c: memory[reader.handle][l] do
      if !c.written | c.epoch != read_message[l].epoch then
        error "read sees a reallocated page";
      endif;
    endalias;
    read_message[l].valid := false;
    undefine read_message[l].epoch;
    reader.granted := reader.granted + 1;
  end;
endruleset;

-- READ ENGINE

rule "request accepted"
  request_link.valid & reader.state = R_IDLE
==>
var h: Page;
begin
  h := request_link.handle;
  if !row[h].valid | count[h] = 0 then error "read of a freed handle"; endif;
  reader.state := R_READ;
  reader.handle := h;
  reader.epoch := row[h].epoch;
  reader.issued := 0;
  reader.granted := 0;
  clear_slot(request_link);
end;

rule "read line issued"
  reader.state = R_READ & reader.issued < LINES
==>
begin
  read_message[reader.issued].valid := true;
  read_message[reader.issued].epoch := reader.epoch;
  reader.issued := reader.issued + 1;
end;

rule "read done"
  reader.state = R_READ & reader.granted = LINES
==>
begin
  clear_reader();
end;

-- REFERENCE COUNTS AND FREEING

rule "raise applied"
  raise_link.valid
==>
var h: Page;
begin
  h := raise_link.handle;
  if count[h] = 0 then error "raise of a freed handle"; endif;
  count[h] := count[h] + 1;
  held[h] := held[h] + 1;
  clear_slot(raise_link);
end;

rule "release applied"
  release_link.valid
==>
var h: Page;
begin
  h := release_link.handle;
  if count[h] = 0 then error "release of a freed handle"; endif;
  count[h] := count[h] - 1;
  if count[h] = 0 then
    if freeing[h] then error "handle freed twice"; endif;
    freeing[h] := true;
  endif;
  clear_slot(release_link);
end;

ruleset h: Page do
  rule "pages freed"
    freeing[h] & !(FREE_AFTER_READS & reader_busy(h))
  ==>
  begin
    freeing[h] := false;
    row[h].valid := false;
    undefine row[h].epoch;
    return_page(h);
  end;
endruleset;

-- QUEUE MANAGER

ruleset w: Port do
  rule "handle taken"
    publish[w].valid
  ==>
  var h: Page;
  begin
    h := publish[w].handle;
    if held[h] != 0 then error "live handle published again"; endif;
    held[h] := 1;
    clear_slot(publish[w]);
  end;
endruleset;

ruleset h: Page do

  rule "raise sent"
    held[h] > 0 & !raise_link.valid & held[h] < MAX_REFERENCES
  ==>
  begin
    raise_link.valid := true;
    raise_link.handle := h;
  end;

  -- the last reference is kept until a waiting raise or read request on it has transferred
  rule "release sent"
    held[h] > 0 & !release_link.valid
    & !(HOLD_UNTIL_REQUESTED & held[h] = 1 & request_link.valid & request_link.handle = h)
    & !(HOLD_UNTIL_RAISED & held[h] = 1 & raise_link.valid & raise_link.handle = h)
  ==>
  begin
    release_link.valid := true;
    release_link.handle := h;
    held[h] := held[h] - 1;
  end;

  rule "read requested"
    held[h] > 0 & !request_link.valid
  ==>
  begin
    request_link.valid := true;
    request_link.handle := h;
  end;

endruleset;

-- INVARIANTS

invariant "no page handed out twice"
  forall p: Page do
    holders(p) + (row[p].valid ? 1 : 0) <= 1
    & (free[p] -> holders(p) = 0 & !row[p].valid)
  endforall;

invariant "count matches the references held"
  forall p: Page do
    row[p].valid & !freeing[p] ->
      count[p] = held[p]
        + (release_link.valid & release_link.handle = p ? 1 : 0)
        + (exists w: Port do publish[w].valid & publish[w].handle = p endexists ? 1 : 0)
        + (exists w: Port do writer[w].state = W_PUBLISH & writer[w].page = p endexists ? 1 : 0)
  endforall;

const
  WRITES: 3;           -- writes the packet core sends
  CLASSES: 2;
  SLOTS: 3;            -- buffer slots, one beat each
  WINDOW: 2;           -- data writes of one class between arrival and grant
  CPL_DEPTH: 2;        -- completion queue entries
  POOL_HEADER: 2;      -- controller's pool per class
  POOL_DATA: 3;        -- in data credits
  CPL_CHECK_DATA: 2;   -- completion need as checked
  APB_ACCESSES: 3;     -- accesses software makes to the vector

type
  write_id_t: 0..WRITES-1;
  class_t: 0..CLASSES-1;
  slot_t: 0..SLOTS-1;
  part_t: 0..1;
  version_t: 0..1;     -- MSI-X address and data, as a version number

  kind_t: enum { DATA, COMPLETION, INTERRUPT };

  -- ONE: one beat and one TLP. TWO: two beats cut into two TLPs, the first
  -- taking beat 0 and the head of beat 1, the second the rest of beat 1.
  shape_t: enum { ONE, TWO };

  write_state_t: enum { ABSENT, STAGING, QUEUED, ISSUING, ISSUED, DONE };

  write_t: record
    kind: kind_t;
    class: class_t;
    shape: shape_t;
    state: write_state_t;
    slot: array [part_t] of slot_t;
  end;

  beat_t: record
    valid: boolean;
    id: write_id_t;
    beat: part_t;
  end;

  tlp_t: record
    valid: boolean;
    kind: kind_t;
    from_pending: boolean;
    id: write_id_t;
    class: class_t;
    part: part_t;
    payload: array [part_t] of write_id_t;
    version: version_t;
  end;

  return_t: record
    valid: boolean;
    class: class_t;
    header: 0..POOL_HEADER;
    data: 0..POOL_DATA;
  end;

  reader_step_t: enum { IDLE, READ_FIRST, READ_SECOND, SEND };

  reader_t: record
    step: reader_step_t;
    id: write_id_t;
    part: part_t;
    payload: array [part_t] of write_id_t;
  end;

  merge_t: record
    valid: boolean;
    id: write_id_t;
    payload: write_id_t;
  end;

  grant_t: record
    valid: boolean;
    id: write_id_t;
    part: part_t;
  end;

  head_state_t: enum { EMPTY, LOADING, HELD, REQUEST };

  apb_op_t: enum { MASK, UNMASK, MOVE };

var
  -- packet core and the checker's record of every write
  write: array [write_id_t] of write_t;
  sent: 0..WRITES;
  sending_second: boolean;
  pkt: beat_t;

  -- staging
  content: array [slot_t] of write_id_t;
  slot_free: array [slot_t] of boolean;
  staging: beat_t;

  -- per-class windows, as queues of write ids
  window: array [class_t] of array [0..WINDOW-1] of write_id_t;
  window_count: array [class_t] of 0..WINDOW;

  -- credits
  header: array [class_t] of 0..POOL_HEADER;
  data: array [class_t] of 0..POOL_DATA;
  fc: return_t;

  -- reader and transmit port
  reader: reader_t;
  merge: merge_t;
  last_grant: grant_t;
  tx: tlp_t;

  -- completion unit and MSI-X vector
  cpl: array [0..CPL_DEPTH-1] of write_id_t;
  cpl_count: 0..CPL_DEPTH;
  head: head_state_t;
  head_version: version_t;
  table_version: version_t;
  table_mask: boolean;
  table_pending: boolean;

  -- software on APB
  apb_left: 0..APB_ACCESSES;

  -- controller
  held_header: array [class_t] of 0..POOL_HEADER;
  held_data: array [class_t] of 0..POOL_DATA;
  accepted: array [write_id_t] of boolean;
  interrupts_sent: 0..WRITES;

-- FUNCTIONS

function tlp_data(shape: shape_t; part: part_t): 1..2;
begin
  if shape = TWO & part = 0 then
    return 2;
  end;
  return 1;
end;

function last_part(shape: shape_t; part: part_t): boolean;
begin
  return shape = ONE | part = 1;
end;

function window_head(c: class_t): boolean;
begin
  if window_count[c] = 0 then
    return false;
  end;
  return write[window[c][0]].state = QUEUED | write[window[c][0]].state = ISSUING;
end;

function earlier_data_accepted(id: write_id_t): boolean;
begin
  return forall v: write_id_t do
    v >= id | write[v].kind != DATA | accepted[v]
  end;
end;

function interrupts_written(): 0..WRITES;
var count: 0..WRITES;
begin
  count := 0;
  for v: write_id_t do
    if v < sent then
      if write[v].kind = INTERRUPT then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function tlp_need(t: tlp_t): 1..2;
begin
  if t.kind = DATA then
    return tlp_data(write[t.id].shape, t.part);
  end;
  return 1;
end;

-- Credits debited for TLPs that the controller has not yet taken.
function in_flight_header(c: class_t): 0..2;
var count: 0..2;
begin
  count := 0;
  if tx.valid then
    if tx.class = c then
      count := count + 1;
    end;
  end;
  if reader.step != IDLE then
    if write[reader.id].class = c then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_flight_data(c: class_t): 0..4;
var count: 0..4;
begin
  count := 0;
  if tx.valid then
    if tx.class = c then
      count := count + tlp_need(tx);
    end;
  end;
  if reader.step != IDLE then
    if write[reader.id].class = c then
      count := count + tlp_data(write[reader.id].shape, reader.part);
    end;
  end;
  return count;
end;

function lowest_free_slot(): slot_t;
begin
  for s: slot_t do
    if slot_free[s] then
      return s;
    end;
  end;
  error "no free slot";
end;

procedure pop_window(c: class_t);
begin
  for i: 0..WINDOW-2 do
    if i + 1 < window_count[c] then
      window[c][i] := window[c][i+1];
    else
      undefine window[c][i];
    end;
  end;
  undefine window[c][WINDOW-1];
  window_count[c] := window_count[c] - 1;
end;

procedure pop_cpl();
begin
  for i: 0..CPL_DEPTH-2 do
    if i + 1 < cpl_count then
      cpl[i] := cpl[i+1];
    else
      undefine cpl[i];
    end;
  end;
  undefine cpl[CPL_DEPTH-1];
  cpl_count := cpl_count - 1;
  head := EMPTY;
  undefine head_version;
end;

procedure free_slot(s: slot_t);
begin
  assert !slot_free[s] "slot freed twice";
  slot_free[s] := true;
  undefine content[s];
end;

procedure clear_tx();
begin
  undefine tx;
  tx.valid := false;
end;

procedure present(t: tlp_t);
begin
  assert !tx.valid "TLP presented over another";
  tx := t;
  if t.kind = INTERRUPT then
    assert !table_mask "interrupt presented while its vector is masked";
    assert t.version = table_version "interrupt presented with a replaced address";
  end;
end;

-- INITIAL STATE

startstate "reset"
begin
  undefine write;
  for v: write_id_t do
    write[v].state := ABSENT;
    accepted[v] := false;
  end;
  sent := 0;
  sending_second := false;
  undefine pkt;
  pkt.valid := false;

  undefine content;
  for s: slot_t do
    slot_free[s] := true;
  end;
  undefine staging;
  staging.valid := false;

  undefine window;
  for c: class_t do
    window_count[c] := 0;
    header[c] := POOL_HEADER;
    data[c] := POOL_DATA;
    held_header[c] := 0;
    held_data[c] := 0;
  end;
  undefine fc;
  fc.valid := false;

  undefine reader;
  reader.step := IDLE;
  undefine merge;
  merge.valid := false;
  undefine last_grant;
  last_grant.valid := false;
  clear_tx();

  undefine cpl;
  cpl_count := 0;
  head := EMPTY;
  undefine head_version;
  table_version := 0;
  table_mask := false;
  table_pending := false;

  apb_left := APB_ACCESSES;

  interrupts_sent := 0;
end;

-- PACKET CORE

ruleset kind: kind_t; class: class_t; shape: shape_t do
rule "core sends the first beat of a write"
  !pkt.valid & !sending_second & sent < WRITES
  & (kind = DATA | shape = ONE)
  & (kind != INTERRUPT | class = 1)
==>
begin
  write[sent].kind := kind;
  write[sent].class := class;
  write[sent].shape := shape;
  pkt.valid := true;
  pkt.id := sent;
  pkt.beat := 0;
  sending_second := shape = TWO;
  if shape = ONE then
    sent := sent + 1;
  end;
end;
endruleset;

rule "core sends the second beat"
  !pkt.valid & sending_second
==>
begin
  pkt.valid := true;
  pkt.id := sent;
  pkt.beat := 1;
  sending_second := false;
  sent := sent + 1;
end;

-- STAGING

rule "stage takes a data beat"
  pkt.valid & write[pkt.id].kind = DATA
  & (exists s: slot_t do slot_free[s] end)
  & (pkt.beat = 1 | window_count[write[pkt.id].class] < WINDOW)
==>
var id: write_id_t;
    c: class_t;
    slot: slot_t;
begin
  slot := lowest_free_slot();
  id := pkt.id;
  c := write[id].class;
  if pkt.beat = 0 then
    assert !staging.valid & write[id].state = ABSENT "first beat while a write is staging";
    window[c][window_count[c]] := id;
    window_count[c] := window_count[c] + 1;
  else
    assert staging.valid & staging.id = id & write[id].state = STAGING "second beat of no staging write";
  end;
  content[slot] := id;
  slot_free[slot] := false;
  write[id].slot[pkt.beat] := slot;

  -- eligible only with every beat staged
  if last_part(write[id].shape, pkt.beat) then
    write[id].state := QUEUED;
    undefine staging;
    staging.valid := false;
  else
    write[id].state := STAGING;
    staging.valid := true;
    staging.id := id;
    staging.beat := pkt.beat;
  end;
  undefine pkt;
  pkt.valid := false;
end;

rule "stage takes a completion or interrupt"
  pkt.valid & write[pkt.id].kind != DATA & cpl_count < CPL_DEPTH
==>
begin
  assert !staging.valid & pkt.beat = 0 "completion inside a data write";
  write[pkt.id].state := QUEUED;
  cpl[cpl_count] := pkt.id;
  cpl_count := cpl_count + 1;
  undefine pkt;
  pkt.valid := false;
end;

-- ARBITER: DATA TLPS

ruleset c: class_t do
rule "arbiter grants a data TLP"
  reader.step = IDLE & window_head(c)
  & header[c] >= 1
  & data[c] >= tlp_data(write[window[c][0]].shape, (write[window[c][0]].state = ISSUING ? 1 : 0))
==>
var id: write_id_t;
    part: part_t;
begin
  id := window[c][0];
  part := (write[id].state = ISSUING ? 1 : 0);
  header[c] := header[c] - 1;
  data[c] := data[c] - tlp_data(write[id].shape, part);

  reader.id := id;
  reader.part := part;
  undefine reader.payload;
  if part = 1 & merge.valid & last_grant.valid & last_grant.id = id & last_grant.part = 0 then
    -- back to back: the merge register still holds the shared beat
    assert merge.id = id "merge register holds another write";
    reader.payload[0] := merge.payload;
    free_slot(write[id].slot[1]);
    reader.step := SEND;
  else
    reader.step := READ_FIRST;
  end;
  undefine merge;
  merge.valid := false;

  if last_part(write[id].shape, part) then
    write[id].state := ISSUED;
    pop_window(c);
  else
    write[id].state := ISSUING;
  end;
  last_grant.valid := true;
  last_grant.id := id;
  last_grant.part := part;
end;
endruleset;

-- READER

rule "reader reads the first beat of a TLP"
  reader.step = READ_FIRST
==>
var id: write_id_t;
begin
  id := reader.id;
  if reader.part = 0 then
    reader.payload[0] := content[write[id].slot[0]];
    free_slot(write[id].slot[0]);
    if write[id].shape = TWO then
      reader.step := READ_SECOND;
    else
      reader.step := SEND;
    end;
  else
    -- resumed after a credit stop: read the shared beat again
    reader.payload[0] := content[write[id].slot[1]];
    free_slot(write[id].slot[1]);
    reader.step := SEND;
  end;
end;

rule "reader reads the shared beat"
  reader.step = READ_SECOND
==>
begin
  reader.payload[1] := content[write[reader.id].slot[1]];
  merge.valid := true;
  merge.id := reader.id;
  merge.payload := reader.payload[1];
  reader.step := SEND;
end;

rule "reader presents a data TLP"
  reader.step = SEND & !tx.valid
==>
var t: tlp_t;
begin
  undefine t;
  t.valid := true;
  t.kind := DATA;
  t.from_pending := false;
  t.id := reader.id;
  t.class := write[reader.id].class;
  t.part := reader.part;
  t.payload := reader.payload;
  present(t);
  undefine reader;
  reader.step := IDLE;
end;

-- COMPLETION UNIT

rule "completion head loads"
  cpl_count > 0 & head = EMPTY
==>
begin
  if write[cpl[0]].kind = INTERRUPT then
    head := LOADING;
    head_version := table_version;
  else
    head := HELD;
  end;
end;

rule "MSI-X read data reaches the head"
  head = LOADING
==>
begin
  head := HELD;
end;

rule "completion head is released"
  head = HELD & earlier_data_accepted(cpl[0])
==>
begin
  if write[cpl[0]].kind = INTERRUPT & table_mask then
    table_pending := true;
    write[cpl[0]].state := DONE;
    pop_cpl();
  else
    head := REQUEST;
  end;
end;

rule "masked interrupt leaves the request"
  head = REQUEST & write[cpl[0]].kind = INTERRUPT & table_mask
==>
begin
  table_pending := true;
  write[cpl[0]].state := DONE;
  pop_cpl();
end;

rule "arbiter grants the completion head"
  head = REQUEST & reader.step = IDLE & !tx.valid
  & !(write[cpl[0]].kind = INTERRUPT & table_mask)
  & header[write[cpl[0]].class] >= 1 & data[write[cpl[0]].class] >= CPL_CHECK_DATA
==>
var t: tlp_t;
    c: class_t;
begin
  c := write[cpl[0]].class;
  header[c] := header[c] - 1;
  data[c] := data[c] - 1;
  undefine t;
  t.valid := true;
  t.kind := write[cpl[0]].kind;
  t.from_pending := false;
  t.id := cpl[0];
  t.class := c;
  t.part := 0;
  t.payload[0] := cpl[0];
  if t.kind = INTERRUPT then
    t.version := head_version;
  end;
  present(t);
  write[cpl[0]].state := ISSUED;
  pop_cpl();
  undefine merge;
  merge.valid := false;
  undefine last_grant;
  last_grant.valid := false;
end;

-- A pending interrupt goes with TC 0, so in class 0.
rule "arbiter grants the pending interrupt"
  table_pending & !table_mask & reader.step = IDLE & !tx.valid
  & header[0] >= 1 & data[0] >= CPL_CHECK_DATA
==>
var t: tlp_t;
begin
  header[0] := header[0] - 1;
  data[0] := data[0] - 1;
  undefine t;
  t.valid := true;
  t.kind := INTERRUPT;
  t.from_pending := true;
  t.class := 0;
  t.part := 0;
  t.version := table_version;
  present(t);
  table_pending := false;
  undefine merge;
  merge.valid := false;
  undefine last_grant;
  last_grant.valid := false;
end;

-- SOFTWARE ON APB

-- An access is taken as one step, as its effect in the core is what the
-- checks look at.
ruleset op: apb_op_t do
rule "software writes the vector"
  apb_left > 0
==>
begin
  switch op
  case MASK:
    table_mask := true;
  case UNMASK:
    table_mask := false;
  case MOVE:
    table_version := 1 - table_version;
    -- the held copy and a read in flight take the new value too
    if head = LOADING | head = HELD | head = REQUEST then
      if write[cpl[0]].kind = INTERRUPT then
        head_version := table_version;
      end;
    end;
  endswitch;
  apb_left := apb_left - 1;
end;
endruleset;

-- CONTROLLER

rule "controller accepts a TLP"
  tx.valid
==>
var c: class_t;
    need: 1..2;
    id: write_id_t;
begin
  c := tx.class;
  need := tlp_need(tx);
  assert held_header[c] + 1 <= POOL_HEADER & held_data[c] + need <= POOL_DATA
    "controller received a TLP beyond its credits";
  held_header[c] := held_header[c] + 1;
  held_data[c] := held_data[c] + need;

  if tx.kind = DATA then
    id := tx.id;
    assert tx.payload[0] = id "data TLP carries another write's payload";
    if write[id].shape = TWO & tx.part = 0 then
      assert tx.payload[1] = id "data TLP carries another write's payload";
    end;
    assert forall v: write_id_t do
        v >= id | write[v].kind != DATA | write[v].class != c | accepted[v]
      end "data TLPs of one class out of order";
    if last_part(write[id].shape, tx.part) then
      accepted[id] := true;
      write[id].state := DONE;
    end;
  elsif tx.from_pending then
    interrupts_sent := interrupts_sent + 1;
  else
    id := tx.id;
    assert earlier_data_accepted(id) "completion or interrupt passed earlier data";
    assert forall v: write_id_t do
        v >= id | write[v].kind = DATA | write[v].state = DONE
      end "completions out of order";
    assert tx.payload[0] = id "completion carries another write's payload";
    accepted[id] := true;
    write[id].state := DONE;
    if tx.kind = INTERRUPT then
      interrupts_sent := interrupts_sent + 1;
    end;
  end;
  clear_tx();
end;

ruleset c: class_t do
rule "controller returns credits"
  held_header[c] > 0 & !fc.valid
==>
begin
  fc.valid := true;
  fc.class := c;
  fc.header := held_header[c];
  fc.data := held_data[c];
  held_header[c] := 0;
  held_data[c] := 0;
end;
endruleset;

rule "arbiter takes returned credits"
  fc.valid
==>
begin
  assert header[fc.class] + fc.header <= POOL_HEADER & data[fc.class] + fc.data <= POOL_DATA
    "more credits returned than were granted";
  header[fc.class] := header[fc.class] + fc.header;
  data[fc.class] := data[fc.class] + fc.data;
  undefine fc;
  fc.valid := false;
end;

-- END OF THE RUN

rule "all writes done"
  sent = WRITES & !pkt.valid & !staging.valid & cpl_count = 0
  & reader.step = IDLE & !tx.valid & !fc.valid
  & (forall c: class_t do window_count[c] = 0 & held_header[c] = 0 end)
  & (forall v: write_id_t do write[v].state = DONE end)
  & (!table_pending | table_mask)
==>
begin
end;

-- PROPERTIES

invariant "credits are conserved"
  forall c: class_t do
    header[c] + held_header[c] + (fc.valid & fc.class = c ? fc.header : 0)
      + in_flight_header(c) = POOL_HEADER
    & data[c] + held_data[c] + (fc.valid & fc.class = c ? fc.data : 0)
      + in_flight_data(c) = POOL_DATA
  end;

invariant "no more interrupt messages than interrupt writes"
  interrupts_sent <= interrupts_written();

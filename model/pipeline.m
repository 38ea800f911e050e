const
  CLASSES: 2;
  TAG_MOD: 8;          -- the 16-bit arrival tag, reduced
  TAG_HALF: 4;         -- stands for 2^15
  WINDOW: 2;           -- data writes of one class between tag and retirement
  CPL_DEPTH: 2;        -- completion queue entries
  OUT_DEPTH: 2;        -- granted TLPs between the arbiter and tx_
  POOL_HEADER: 2;      -- controller's pool per class
  POOL_DATA: 3;
  MAX_DATA: 2;         -- data credits of a maximal TLP
  CPL_DATA: 1;         -- data credits of a completion, as for an interrupt

  -- Writes the stage can still take before a registered room flag shows
  -- them: the one in its push register and the one it takes in the cycle
  -- that reads the flag.
  ROOM_RESERVE: 2;

  -- Tags the stage can still assign before tag_room shows them.
  TAG_RESERVE: 1;

  PROGRESS_CYCLES: 16;

type
  class_t: 0..CLASSES-1;
  tag_t: 0..TAG_MOD-1;
  credit_t: -4..8;
  window_count_t: 0..WINDOW;
  cpl_count_t: 0..CPL_DEPTH;
  out_count_t: 0..OUT_DEPTH;
  data_t: 1..MAX_DATA;
  wait_t: 0..WINDOW+1;

  -- ONE: a single maximal TLP; TWO: a maximal TLP then one of one credit
  shape_t: enum { ONE, TWO };

  write_t: record
    tag: tag_t;
    shape: shape_t;
  end;

  window_t: record
    entry: array [0..WINDOW-1] of write_t;
    count: window_count_t;   -- writes not yet retired
    issued: window_count_t;  -- of these, writes whose last TLP is granted
    part: 0..1;              -- next TLP of the head write
  end;

  cpl_t: record
    tag: tag_t;
    class: class_t;
    earlier: array [class_t] of wait_t;   -- unaccepted earlier data writes
  end;

  tlp_t: record
    completion: boolean;
    class: class_t;
    last: boolean;
    data: data_t;
  end;

  kind_t: enum { DATA, COMPLETION };

  pending_t: record
    valid: boolean;
    kind: kind_t;
    class: class_t;
    shape: shape_t;
    tag: tag_t;
    earlier: array [class_t] of wait_t;
  end;

  debit_t: record
    valid: boolean;
    class: class_t;
    data: 0..MAX_DATA;
  end;

  return_t: record
    valid: boolean;
    class: class_t;
    header: 0..POOL_HEADER;
    data: 0..POOL_DATA;
  end;

  class_flag_t: record
    valid: boolean;
    class: class_t;
  end;

  state_t: record
    -- input skid, stage push register, tag counter
    skid: pending_t;
    push: pending_t;
    next_tag: tag_t;

    -- room flags, registered at their sources
    class_room: array [class_t] of boolean;
    cpl_room: boolean;
    tag_room: boolean;

    -- window with issued writes, completion queue and head
    window: array [class_t] of window_t;
    cpl: array [0..CPL_DEPTH-1] of cpl_t;
    cpl_count: cpl_count_t;
    head_loaded: boolean;
    compare: boolean;
    release: boolean;

    -- credits
    header: array [class_t] of credit_t;
    data: array [class_t] of credit_t;
    debit: debit_t;
    fc: return_t;

    -- stage A bits
    covers_one: array [class_t] of boolean;
    covers_two: array [class_t] of boolean;
    cpl_covers_one: boolean;
    cpl_covers_two: boolean;

    -- stage B
    continuing: class_flag_t;     -- class of a write granted part-way
    round_robin: class_t;

    -- TLP builder and transmit port
    out: array [0..OUT_DEPTH-1] of tlp_t;
    out_count: out_count_t;
    grant_room: boolean;
    retire: class_flag_t;

    -- controller and checker
    held_header: array [class_t] of 0..POOL_HEADER;
    held_data: array [class_t] of 0..POOL_DATA;
    unaccepted: array [class_t] of wait_t;
  end;

var
  s: state_t;

-- FUNCTIONS

function tlp_data(shape: shape_t; part: 0..1): data_t;
begin
  if shape = TWO & part = 1 then
    return 1;
  end;
  return MAX_DATA;
end;

function last_part(shape: shape_t; part: 0..1): boolean;
begin
  return shape = ONE | part = 1;
end;

-- Serial arithmetic on the reduced tag.
function distance(a: tag_t; b: tag_t): 0..TAG_MOD-1;
begin
  return (b - a + TAG_MOD) % TAG_MOD;
end;

function earlier(a: tag_t; b: tag_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < TAG_HALF;
end;

function debit_header(var t: state_t; c: class_t): 0..1;
begin
  if t.debit.valid & t.debit.class = c then
    return 1;
  end;
  return 0;
end;

function debit_data(var t: state_t; c: class_t): 0..MAX_DATA;
begin
  if t.debit.valid & t.debit.class = c then
    return t.debit.data;
  end;
  return 0;
end;

function class_bit(var t: state_t; c: class_t): boolean;
begin
  if t.debit.valid & t.debit.class = c then
    return t.covers_two[c];
  end;
  return t.covers_one[c];
end;

function out_header(var t: state_t; c: class_t): 0..OUT_DEPTH;
var sum: 0..OUT_DEPTH;
begin
  sum := 0;
  for i: 0..OUT_DEPTH-1 do
    if i < t.out_count then
      if t.out[i].class = c then
        sum := sum + 1;
      end;
    end;
  end;
  return sum;
end;

function out_data(var t: state_t; c: class_t): 0..OUT_DEPTH*MAX_DATA;
var sum: 0..OUT_DEPTH*MAX_DATA;
begin
  sum := 0;
  for i: 0..OUT_DEPTH-1 do
    if i < t.out_count then
      if t.out[i].class = c then
        sum := sum + t.out[i].data;
      end;
    end;
  end;
  return sum;
end;

function cpl_bit(var t: state_t): boolean;
begin
  if t.debit.valid & t.debit.class = t.cpl[0].class then
    return t.cpl_covers_two;
  end;
  return t.cpl_covers_one;
end;

function head_waiting(var t: state_t; c: class_t): boolean;
begin
  return t.window[c].count > t.window[c].issued;
end;

procedure clear_pending(var p: pending_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_debit(var d: debit_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_return(var r: return_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_flag(var r: class_flag_t);
begin
  undefine r;
  r.valid := false;
end;

function skid_taken(var t: state_t): boolean;
begin
  if !t.skid.valid | !t.tag_room then
    return false;
  end;
  if t.skid.kind = DATA then
    return t.class_room[t.skid.class];
  end;
  return t.cpl_room;
end;

-- Only tag differences matter, so every tag is kept relative to the next one.
procedure rebase(var t: state_t);
var base: tag_t;
begin
  base := t.next_tag;
  t.next_tag := 0;
  for c: class_t do
    for i: 0..WINDOW-1 do
      if i < t.window[c].count then
        t.window[c].entry[i].tag := (t.window[c].entry[i].tag - base + TAG_MOD) % TAG_MOD;
      end;
    end;
  end;
  for i: 0..CPL_DEPTH-1 do
    if i < t.cpl_count then
      t.cpl[i].tag := (t.cpl[i].tag - base + TAG_MOD) % TAG_MOD;
    end;
  end;
  if t.push.valid then
    t.push.tag := (t.push.tag - base + TAG_MOD) % TAG_MOD;
  end;
end;

-- INITIAL STATE

startstate "reset"
begin
  undefine s;
  clear_pending(s.skid);
  clear_pending(s.push);
  s.next_tag := 0;
  for c: class_t do
    s.class_room[c] := true;
    s.window[c].count := 0;
    s.window[c].issued := 0;
    s.window[c].part := 0;
    s.header[c] := POOL_HEADER;
    s.data[c] := POOL_DATA;
    s.covers_one[c] := false;
    s.covers_two[c] := false;
    s.held_header[c] := 0;
    s.held_data[c] := 0;
    s.unaccepted[c] := 0;
  end;
  s.cpl_room := true;
  s.tag_room := true;
  s.cpl_count := 0;
  s.head_loaded := false;
  s.compare := false;
  s.release := false;
  clear_debit(s.debit);
  clear_return(s.fc);
  s.cpl_covers_one := false;
  s.cpl_covers_two := false;
  clear_flag(s.continuing);
  s.round_robin := 0;
  s.out_count := 0;
  s.grant_room := true;
  clear_flag(s.retire);
end;

-- ONE CLOCK CYCLE

procedure clock(var t: state_t; offer: 0..4; tx_ready: boolean; returned: 0..CLASSES);
var
  n: state_t;
  c: class_t;
  head_header: credit_t;
  head_data: credit_t;
  need: data_t;
  granted: boolean;
  by_round_robin: boolean;
  grant_class: class_t;
  grant_completion: boolean;
  tlp: tlp_t;
  popped: boolean;
  taken: boolean;
  blocked: boolean;
  accepted_last: boolean;
  accepted_class: class_t;
begin
  n := t;

  -- CREDIT COUNTERS
  for k: class_t do
    n.header[k] := t.header[k] - debit_header(t, k);
    n.data[k] := t.data[k] - debit_data(t, k);
    assert n.header[k] >= 0 & n.data[k] >= 0 "credit counter below zero";
    if t.fc.valid & t.fc.class = k then
      n.header[k] := n.header[k] + t.fc.header;
      n.data[k] := n.data[k] + t.fc.data;
    end;
  end;

  clear_return(n.fc);
  if returned != 0 then
    c := returned - 1;
    if t.held_header[c] > 0 then
      n.fc.valid := true;
      n.fc.class := c;
      n.fc.header := t.held_header[c];
      n.fc.data := t.held_data[c];
      n.held_header[c] := 0;
      n.held_data[c] := 0;
    end;
  end;

  -- PUSH REGISTER LANDS
  if t.push.valid then
    if t.push.kind = DATA then
      c := t.push.class;
      assert t.window[c].count < WINDOW "window overflow";
      n.window[c].entry[t.window[c].count].tag := t.push.tag;
      n.window[c].entry[t.window[c].count].shape := t.push.shape;
      n.window[c].count := t.window[c].count + 1;
    else
      assert t.cpl_count < CPL_DEPTH "completion queue overflow";
      n.cpl[t.cpl_count].tag := t.push.tag;
      n.cpl[t.cpl_count].class := t.push.class;
      n.cpl[t.cpl_count].earlier := t.push.earlier;
      n.cpl_count := t.cpl_count + 1;
    end;
  end;

  -- RETIREMENT
  if t.retire.valid then
    c := t.retire.class;
    assert t.window[c].issued > 0 "retire without an issued write";
    for i: 0..WINDOW-2 do
      n.window[c].entry[i] := n.window[c].entry[i+1];
    end;
    undefine n.window[c].entry[WINDOW-1];
    n.window[c].count := n.window[c].count - 1;
    n.window[c].issued := n.window[c].issued - 1;
  end;

  -- STAGE B
  granted := false;
  grant_completion := false;
  by_round_robin := false;
  if t.grant_room then
    if t.continuing.valid then
      c := t.continuing.class;
      if head_waiting(t, c) & t.window[c].part = 1 & class_bit(t, c) then
        granted := true;
        grant_class := c;
      end;
    end;
    if !granted & t.release then
      if cpl_bit(t) then
        granted := true;
        grant_completion := true;
        grant_class := t.cpl[0].class;
      end;
    end;
    if !granted then
      for step: 0..CLASSES-1 do
        c := (t.round_robin + step) % CLASSES;
        if !granted & head_waiting(t, c) then
          if class_bit(t, c) then
            granted := true;
            by_round_robin := true;
            grant_class := c;
          end;
        end;
      end;
    end;
  end;

  clear_debit(n.debit);
  popped := false;
  if granted then
    c := grant_class;
    n.debit.valid := true;
    n.debit.class := c;
    tlp.class := c;
    tlp.completion := grant_completion;
    if grant_completion then
      for k: class_t do
        assert t.cpl[0].earlier[k] = 0 "completion granted before earlier data was accepted";
      end;
      n.debit.data := CPL_DATA;
      tlp.data := CPL_DATA;
      tlp.last := true;
      popped := true;
      clear_flag(n.continuing);
    else
      need := tlp_data(t.window[c].entry[t.window[c].issued].shape, t.window[c].part);
      n.debit.data := need;
      tlp.data := need;
      tlp.last := last_part(t.window[c].entry[t.window[c].issued].shape, t.window[c].part);
      if tlp.last then
        n.window[c].issued := n.window[c].issued + 1;
        n.window[c].part := 0;
        clear_flag(n.continuing);
      else
        n.window[c].part := 1;
        n.continuing.valid := true;
        n.continuing.class := c;
      end;
      if by_round_robin then
        n.round_robin := (c + 1) % CLASSES;
      end;
    end;
  end;

  -- COMPLETION QUEUE POP
  if popped then
    for i: 0..CPL_DEPTH-2 do
      n.cpl[i] := n.cpl[i+1];
    end;
    undefine n.cpl[CPL_DEPTH-1];
    n.cpl_count := n.cpl_count - 1;
  end;

  -- TRANSMIT PORT AND CONTROLLER
  accepted_last := false;
  if t.out_count > 0 & tx_ready then
    c := t.out[0].class;
    assert t.held_header[c] + 1 <= POOL_HEADER & t.held_data[c] + t.out[0].data <= POOL_DATA
      "controller received a TLP beyond its credits";
    n.held_header[c] := n.held_header[c] + 1;
    n.held_data[c] := n.held_data[c] + t.out[0].data;
    if !t.out[0].completion & t.out[0].last then
      accepted_last := true;
      accepted_class := c;
    end;
    for i: 0..OUT_DEPTH-2 do
      n.out[i] := n.out[i+1];
    end;
    undefine n.out[OUT_DEPTH-1];
    n.out_count := n.out_count - 1;
  end;
  if granted then
    n.out[n.out_count] := tlp;
    n.out_count := n.out_count + 1;
  end;
  n.grant_room := n.out_count < OUT_DEPTH;

  clear_flag(n.retire);
  if accepted_last then
    n.retire.valid := true;
    n.retire.class := accepted_class;
    n.unaccepted[accepted_class] := n.unaccepted[accepted_class] - 1;
    for i: 0..CPL_DEPTH-1 do
      if i < n.cpl_count then
        if n.cpl[i].earlier[accepted_class] > 0 then
          n.cpl[i].earlier[accepted_class] := n.cpl[i].earlier[accepted_class] - 1;
        end;
      end;
    end;
  end;

  -- STAGE A
  for k: class_t do
    head_header := t.header[k] - debit_header(t, k);
    head_data := t.data[k] - debit_data(t, k);
    if head_waiting(t, k) then
      need := tlp_data(t.window[k].entry[t.window[k].issued].shape, t.window[k].part);
      n.covers_one[k] := head_header >= 1 & head_data >= need;
      n.covers_two[k] := head_header >= 2 & head_data >= need + MAX_DATA;
    else
      n.covers_one[k] := false;
      n.covers_two[k] := false;
    end;
  end;
  if t.head_loaded then
    c := t.cpl[0].class;
    head_header := t.header[c] - debit_header(t, c);
    head_data := t.data[c] - debit_data(t, c);
    n.cpl_covers_one := head_header >= 1 & head_data >= CPL_DATA;
    n.cpl_covers_two := head_header >= 2 & head_data >= CPL_DATA + MAX_DATA;
  else
    n.cpl_covers_one := false;
    n.cpl_covers_two := false;
  end;

  -- RELEASE COMPARE
  n.head_loaded := t.cpl_count > 0 & !popped;
  n.release := t.compare & t.head_loaded & !popped;
  n.compare := false;
  if t.head_loaded & !popped then
    blocked := false;
    for k: class_t do
      if t.window[k].count > 0 then
        if earlier(t.window[k].entry[0].tag, t.cpl[0].tag) then
          blocked := true;
        end;
      end;
    end;
    n.compare := !blocked;
  end;

  -- STAGE PARSER
  clear_pending(n.push);
  taken := skid_taken(t);
  if taken then
    n.push := t.skid;
    n.push.tag := t.next_tag;
    n.next_tag := (t.next_tag + 1) % TAG_MOD;
    if t.skid.kind = DATA then
      n.unaccepted[t.skid.class] := n.unaccepted[t.skid.class] + 1;
    else
      n.push.earlier := n.unaccepted;
    end;
    clear_pending(n.skid);
  end;

  -- room flags as the window and the completion unit register them
  for k: class_t do
    n.class_room[k] := n.window[k].count + ROOM_RESERVE <= WINDOW;
  end;
  n.cpl_room := n.cpl_count + ROOM_RESERVE <= CPL_DEPTH;
  n.tag_room := true;
  for k: class_t do
    if n.window[k].count > 0 then
      if distance(n.window[k].entry[0].tag, t.next_tag) + TAG_RESERVE >= TAG_HALF then
        n.tag_room := false;
      end;
    end;
  end;

  -- PACKET CORE
  if !n.skid.valid & offer != 0 then
    n.skid.valid := true;
    if offer = 4 then
      n.skid.kind := COMPLETION;
      n.skid.class := 0;
    else
      n.skid.kind := DATA;
      n.skid.class := (offer = 3 ? 1 : 0);
      n.skid.shape := (offer = 2 ? TWO : ONE);
    end;
  end;

  rebase(n);
  t := n;
end;

-- DRAIN

-- Work left, weighted so that no step of the engine raises it: a write moving
-- from the skid to the push register and on into a queue, a grant moving a TLP
-- from a queue to the transmit side, and so on.
function work(var t: state_t): 0..32;
var sum: 0..32;
begin
  sum := (t.skid.valid ? 5 : 0) + (t.push.valid ? 4 : 0) + t.cpl_count + t.out_count;
  for c: class_t do
    sum := sum + t.window[c].count;
    for i: 0..WINDOW-1 do
      if i >= t.window[c].issued & i < t.window[c].count then
        sum := sum + (t.window[c].entry[i].shape = TWO ? 2 : 1);
        if i = t.window[c].issued then
          sum := sum - t.window[c].part;
        end;
      end;
    end;
  end;
  return sum;
end;

-- With no new writes, tx_ready high and every held credit returned in turn,
-- the work left never grows and falls within PROGRESS_CYCLES, so every state
-- drains.
function progresses(var t: state_t): boolean;
var copy: state_t;
    before: 0..32;
    after: 0..32;
begin
  copy := t;
  before := work(copy);
  if before = 0 then
    return true;
  end;
  for i: 0..PROGRESS_CYCLES-1 do
    clock(copy, 0, copy.out_count > 0, (copy.held_header[i % CLASSES] > 0 ? i % CLASSES + 1 : 0));
    after := work(copy);
    if after > before then
      return false;
    end;
    if after < before then
      return true;
    end;
  end;
  return false;
end;

-- offer: 0 nothing, 1 a one-TLP write of class 0, 2 a two-TLP write of
-- class 0, 3 a one-TLP write of class 1, 4 a completion of class 0.
-- returned: 0 nothing, else the controller returns all it holds of class
-- returned-1.

ruleset offer: 0..4; tx_ready: boolean; returned: 0..CLASSES do
rule "cycle"
  (offer = 0 | !s.skid.valid | skid_taken(s))
  & (!tx_ready | s.out_count > 0)
  & (returned = 0 | s.held_header[returned - 1] > 0)
==>
begin
  clock(s, offer, tx_ready, returned);
end;
endruleset;

-- PROPERTIES

invariant "credits are conserved"
  forall c: class_t do
    s.header[c] - debit_header(s, c) + out_header(s, c) + s.held_header[c]
      + (s.fc.valid & s.fc.class = c ? s.fc.header : 0) = POOL_HEADER
    & s.data[c] - debit_data(s, c) + out_data(s, c) + s.held_data[c]
      + (s.fc.valid & s.fc.class = c ? s.fc.data : 0) = POOL_DATA
  end;

invariant "live data tags stay within half the tag range"
  forall c: class_t do
    s.window[c].count = 0 | distance(s.window[c].entry[0].tag, s.next_tag) <= TAG_HALF
  end;

invariant "every state drains once the controller keeps up"
  progresses(s);

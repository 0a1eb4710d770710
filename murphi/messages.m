const
  CONTEXTS: 2;
  SEQS: 16;
  HALF: 8;
  NODES: 2;
  CAP: 2;
  TAGS: 3;
  MAXLEN: 2;
  QUEUE: 1;

type
  context_t: scalarset(CONTEXTS);
  seq_t: 0..SEQS-1;
  len_t: 0..MAXLEN;
  offset_t: 0..MAXLEN;
  tag_t: scalarset(TAGS);
  free_t: 0..NODES;
  slot_t: 0..CAP-1;
  count_t: 0..CAP;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;

  command_kind_t: enum { DESC, OPEN, CLOSE };
  release_kind_t: enum { DELIVERED, DROPPED, OPEN_DONE, CLOSE_DONE, REFUSED };
  reason_t: enum { NONE, NO_PAYLOAD, COVERED, NO_NODE, AT_CAP, NOT_OPEN, FLUSHED };
  phase_t: enum { IDLE, HEAD_RELEASE, CLOSING };
  reply_t: enum { NO_REPLY, WANT_OPEN_DONE, WANT_CLOSE_DONE, WANT_REFUSED };

  command_t: record
    kind: command_kind_t;
    tag: tag_t;
    start: seq_t;
    length: len_t;
  end;

  release_t: record
    kind: release_kind_t;
    reason: reason_t;
    tag: tag_t;
    start: seq_t;
    length: len_t;
    offset: offset_t;
    clipped: boolean;
  end;

  pending_t: record
    tag: tag_t;
    start: seq_t;
    length: len_t;
    offset: offset_t;
    clipped: boolean;
  end;

  descriptor_t: record
    sent: boolean;
    start: seq_t;
    length: len_t;
    taken: array [offset_t] of boolean;
  end;

var
  commands: array [context_t] of record
    count: queue_count_t;
    entry: array [queue_index_t] of command_t;
  end;

  releases: array [context_t] of record
    count: queue_count_t;
    entry: array [queue_index_t] of release_t;
  end;

  engine: array [context_t] of record
    open: boolean;
    expected: seq_t;
    phase: phase_t;
    count: count_t;
    list: array [slot_t] of pending_t;
  end;

  free_nodes: free_t;

  host: array [context_t] of record
    open: boolean;
    reply: reply_t;
    delivered: seq_t;
    tags: array [tag_t] of descriptor_t;
  end;

function distance(a: seq_t; b: seq_t): 0..SEQS-1;
begin
  return (a + SEQS - b) % SEQS;
end;

function before(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= HALF;
end;

function at_or_before(a: seq_t; b: seq_t): boolean;
begin
  return a = b | before(a, b);
end;

function wrap(a: 0..2*SEQS): seq_t;
begin
  return a % SEQS;
end;

function free_node_exists(): boolean;
begin
  return free_nodes > 0;
end;

function pending_total(): 0..CONTEXTS*CAP;
var total: 0..CONTEXTS*CAP;
begin
  total := 0;
  for c: context_t do
    total := total + engine[c].count;
  end;
  return total;
end;

function room(c: context_t): boolean;
begin
  return releases[c].count < QUEUE;
end;

procedure emit(c: context_t; r: release_t);
begin
  assert releases[c].count < QUEUE "release queue overflow";
  releases[c].entry[releases[c].count] := r;
  releases[c].count := releases[c].count + 1;
end;

procedure emit_drop(c: context_t; tag: tag_t; start: seq_t; length: len_t; offset: offset_t; reason: reason_t);
var r: release_t;
begin
  r.kind := DROPPED;
  r.reason := reason;
  r.tag := tag;
  r.start := start;
  r.length := length;
  r.offset := offset;
  r.clipped := false;
  emit(c, r);
end;

procedure emit_reply(c: context_t; kind: release_kind_t);
var r: release_t;
begin
  undefine r;
  r.kind := kind;
  r.reason := NONE;
  r.clipped := false;
  emit(c, r);
end;

procedure pop_command(c: context_t);
begin
  for i: queue_index_t do
    if i + 1 < commands[c].count then
      commands[c].entry[i] := commands[c].entry[i + 1];
    end;
  end;
  commands[c].count := commands[c].count - 1;
  undefine commands[c].entry[commands[c].count];
end;

procedure pop_release(c: context_t);
begin
  for i: queue_index_t do
    if i + 1 < releases[c].count then
      releases[c].entry[i] := releases[c].entry[i + 1];
    end;
  end;
  releases[c].count := releases[c].count - 1;
  undefine releases[c].entry[releases[c].count];
end;

procedure remove_first(c: context_t);
begin
  free_nodes := free_nodes + 1;
  for i: slot_t do
    if i + 1 < engine[c].count then
      engine[c].list[i] := engine[c].list[i + 1];
    end;
  end;
  engine[c].count := engine[c].count - 1;
  undefine engine[c].list[engine[c].count];
end;

function head_ready(c: context_t): boolean;
begin
  return engine[c].count > 0 & at_or_before(engine[c].list[0].start, engine[c].expected);
end;

-- first arrival wins: mark every byte that a pending segment already holds
procedure mark_taken(c: context_t; tag: tag_t);
var byte: seq_t;
begin
  for o: offset_t do
    host[c].tags[tag].taken[o] := false;
    if o < host[c].tags[tag].length then
      byte := wrap(host[c].tags[tag].start + o);
      for i: slot_t do
        if i < engine[c].count then
          if at_or_before(engine[c].list[i].start, byte)
             & before(byte, wrap(engine[c].list[i].start + engine[c].list[i].length)) then
            host[c].tags[tag].taken[o] := true;
          end;
        end;
      end;
    end;
  end;
end;

procedure take_descriptor(c: context_t; d: command_t);
var
  r: release_t;
  p: pending_t;
  finish: seq_t;
  gap_start: seq_t;
  gap_end: seq_t;
  new_start: seq_t;
  new_end: seq_t;
  position: count_t;
  bounded: boolean;
begin
  finish := wrap(d.start + d.length);
  mark_taken(c, d.tag);

  if !engine[c].open then
    emit_drop(c, d.tag, d.start, d.length, 0, NOT_OPEN);
    return;
  end;

  -- old
  if d.length = 0 | at_or_before(finish, engine[c].expected) then
    emit_drop(c, d.tag, d.start, d.length, 0, NO_PAYLOAD);
    return;
  end;

  -- in order: front trim to E, end clipped to the first pending start
  if at_or_before(d.start, engine[c].expected) then
    new_end := finish;
    r.clipped := false;
    if engine[c].count > 0 then
      if before(engine[c].list[0].start, finish) then
        new_end := engine[c].list[0].start;
        r.clipped := true;
      end;
    end;
    r.kind := DELIVERED;
    r.reason := NONE;
    r.tag := d.tag;
    r.offset := distance(engine[c].expected, d.start);
    r.start := engine[c].expected;
    r.length := distance(new_end, engine[c].expected);
    emit(c, r);
    engine[c].expected := new_end;
    if head_ready(c) then
      engine[c].phase := HEAD_RELEASE;
    end;
    return;
  end;

  -- out of order, checks in the order of the specification
  if engine[c].count = CAP then
    emit_drop(c, d.tag, d.start, d.length, 0, AT_CAP);
    return;
  end;
  if !free_node_exists() then
    emit_drop(c, d.tag, d.start, d.length, 0, NO_NODE);
    return;
  end;

  -- equal starts sort after the pending segment
  position := 0;
  for i: slot_t do
    if i < engine[c].count then
      if at_or_before(engine[c].list[i].start, d.start) then
        position := i + 1;
      end;
    end;
  end;

  if position = 0 then
    gap_start := engine[c].expected;
  else
    gap_start := wrap(engine[c].list[position - 1].start + engine[c].list[position - 1].length);
  end;
  bounded := position < engine[c].count;
  if bounded then
    gap_end := engine[c].list[position].start;
  end;

  new_start := d.start;
  if before(new_start, gap_start) then
    new_start := gap_start;
  end;
  new_end := finish;
  p.clipped := false;
  if bounded then
    if before(gap_end, new_end) then
      new_end := gap_end;
      p.clipped := true;
    end;
  end;

  if !before(new_start, new_end) then
    emit_drop(c, d.tag, d.start, d.length, 0, NO_PAYLOAD);
    return;
  end;

  -- insert
  p.tag := d.tag;
  p.start := new_start;
  p.length := distance(new_end, new_start);
  p.offset := distance(new_start, d.start);
  free_nodes := free_nodes - 1;
  for i: slot_t do
    if engine[c].count >= position + i + 1 then
      engine[c].list[engine[c].count - i] := engine[c].list[engine[c].count - 1 - i];
    end;
  end;
  engine[c].list[position] := p;
  engine[c].count := engine[c].count + 1;
end;

function places(c: context_t; t: tag_t): 0..QUEUE+CAP+QUEUE;
var found: 0..QUEUE+CAP+QUEUE;
begin
  found := 0;
  for i: queue_index_t do
    if i < commands[c].count then
      if commands[c].entry[i].kind = DESC & commands[c].entry[i].tag = t then
        found := found + 1;
      end;
    end;
    if i < releases[c].count then
      if (releases[c].entry[i].kind = DELIVERED | releases[c].entry[i].kind = DROPPED)
         & releases[c].entry[i].tag = t then
        found := found + 1;
      end;
    end;
  end;
  for i: slot_t do
    if i < engine[c].count then
      if engine[c].list[i].tag = t then
        found := found + 1;
      end;
    end;
  end;
  return found;
end;

-- Every stored sequence of a context is rotated so that E reads 0. The engine
-- only ever compares differences, so this loses nothing and keeps states that
-- differ by an offset from counting twice.
procedure rotate(c: context_t);
var shift: seq_t;
begin
  shift := engine[c].expected;
  engine[c].expected := 0;
  host[c].delivered := distance(host[c].delivered, shift);
  for i: slot_t do
    if i < engine[c].count then
      engine[c].list[i].start := distance(engine[c].list[i].start, shift);
    end;
  end;
  for i: queue_index_t do
    if i < commands[c].count then
      if commands[c].entry[i].kind != CLOSE then
        commands[c].entry[i].start := distance(commands[c].entry[i].start, shift);
      end;
    end;
    if i < releases[c].count then
      if releases[c].entry[i].kind = DELIVERED | releases[c].entry[i].kind = DROPPED then
        releases[c].entry[i].start := distance(releases[c].entry[i].start, shift);
      end;
    end;
  end;
  for t: tag_t do
    if host[c].tags[t].sent then
      host[c].tags[t].start := distance(host[c].tags[t].start, shift);
    end;
  end;
end;

ruleset c: context_t do

  -- host side

  ruleset t: tag_t; k: 0..3; l: 1..MAXLEN do
    rule "send descriptor"
      !host[c].tags[t].sent & commands[c].count < QUEUE
    ==>
    begin
      host[c].tags[t].sent := true;
      host[c].tags[t].start := wrap(engine[c].expected + SEQS - 1 + k);
      host[c].tags[t].length := l;
      undefine host[c].tags[t].taken;
      commands[c].entry[commands[c].count].kind := DESC;
      commands[c].entry[commands[c].count].tag := t;
      commands[c].entry[commands[c].count].start := host[c].tags[t].start;
      commands[c].entry[commands[c].count].length := l;
      commands[c].count := commands[c].count + 1;
    end;
  end;

  rule "send open"
    host[c].reply = NO_REPLY & commands[c].count < QUEUE
  ==>
  begin
    host[c].reply := (host[c].open ? WANT_REFUSED : WANT_OPEN_DONE);
    commands[c].entry[commands[c].count].kind := OPEN;
    commands[c].entry[commands[c].count].start := host[c].delivered;
    commands[c].count := commands[c].count + 1;
  end;

  rule "send close"
    host[c].reply = NO_REPLY & commands[c].count < QUEUE
  ==>
  begin
    host[c].reply := (host[c].open ? WANT_CLOSE_DONE : WANT_REFUSED);
    commands[c].entry[commands[c].count].kind := CLOSE;
    commands[c].count := commands[c].count + 1;
  end;

  -- engine side, one operation of a context at a time

  rule "engine takes command"
    engine[c].phase = IDLE & commands[c].count > 0 & room(c)
  ==>
  var command: command_t;
  begin
    command := commands[c].entry[0];
    pop_command(c);
    switch command.kind
    case DESC:
      take_descriptor(c, command);
    case OPEN:
      if engine[c].open then
        emit_reply(c, REFUSED);
      else
        engine[c].open := true;
        engine[c].expected := command.start;
        emit_reply(c, OPEN_DONE);
      end;
    case CLOSE:
      if engine[c].open then
        engine[c].phase := CLOSING;
      else
        emit_reply(c, REFUSED);
      end;
    end;
    rotate(c);
  end;

  rule "head release"
    engine[c].phase = HEAD_RELEASE & room(c)
  ==>
  var
    r: release_t;
    p: pending_t;
    finish: seq_t;
  begin
    p := engine[c].list[0];
    finish := wrap(p.start + p.length);
    assert p.start = engine[c].expected "head release would trim";
    r.kind := DELIVERED;
    r.reason := NONE;
    r.tag := p.tag;
    r.start := p.start;
    r.length := p.length;
    r.offset := p.offset;
    r.clipped := p.clipped;
    emit(c, r);
    engine[c].expected := finish;
    remove_first(c);
    if !head_ready(c) then
      engine[c].phase := IDLE;
    end;
    rotate(c);
  end;

  rule "close flush"
    engine[c].phase = CLOSING & room(c)
  ==>
  var p: pending_t;
  begin
    if engine[c].count > 0 then
      p := engine[c].list[0];
      emit_drop(c, p.tag, p.start, p.length, p.offset, FLUSHED);
      remove_first(c);
    else
      engine[c].open := false;
      engine[c].phase := IDLE;
      emit_reply(c, CLOSE_DONE);
    end;
  end;

  -- release checks at the receiver

  rule "receive release"
    releases[c].count > 0
  ==>
  var
    r: release_t;
    d: descriptor_t;
  begin
    r := releases[c].entry[0];
    pop_release(c);
    switch r.kind
    case DELIVERED, DROPPED:
      assert host[c].tags[r.tag].sent "release of a descriptor that is not outstanding";
      d := host[c].tags[r.tag];
      if r.kind = DELIVERED then
        assert host[c].open "delivery on a closed context";
        assert r.start = host[c].delivered "delivered bytes not contiguous or out of order";
        assert r.length > 0 "empty delivery";
        assert r.offset + r.length <= d.length "delivery beyond the descriptor";
        assert wrap(d.start + r.offset) = r.start "handle and sequence trimmed apart";
        for o: offset_t do
          if o >= r.offset & o < r.offset + r.length then
            assert !d.taken[o] "first arrival lost a byte to a later one";
          end;
        end;
        assert r.clipped = (r.offset + r.length < d.length) "end clipped bit wrong";
        host[c].delivered := wrap(host[c].delivered + r.length);
      else
        assert r.reason != COVERED "covered drop produced";
        if r.reason != FLUSHED then
          assert r.start = d.start & r.length = d.length "arrival drop not as received";
        end;
      end;
      host[c].tags[r.tag].sent := false;
      undefine host[c].tags[r.tag].start;
      undefine host[c].tags[r.tag].length;
      undefine host[c].tags[r.tag].taken;
    case OPEN_DONE:
      assert host[c].reply = WANT_OPEN_DONE "unexpected open done";
      host[c].open := true;
      host[c].reply := NO_REPLY;
    case CLOSE_DONE:
      assert host[c].reply = WANT_CLOSE_DONE "unexpected close done";
      host[c].open := false;
      host[c].reply := NO_REPLY;
    case REFUSED:
      assert host[c].reply = WANT_REFUSED "unexpected refusal";
      host[c].reply := NO_REPLY;
    end;
  end;

end;

startstate
begin
  for c: context_t do
    commands[c].count := 0;
    undefine commands[c].entry;
    releases[c].count := 0;
    undefine releases[c].entry;
    engine[c].open := true;
    engine[c].expected := 0;
    engine[c].phase := IDLE;
    engine[c].count := 0;
    undefine engine[c].list;
    host[c].open := true;
    host[c].reply := NO_REPLY;
    host[c].delivered := 0;
    for t: tag_t do
      host[c].tags[t].sent := false;
      undefine host[c].tags[t].start;
      undefine host[c].tags[t].length;
      undefine host[c].tags[t].taken;
    end;
  end;
  free_nodes := NODES;
end;

-- ownership
invariant "every node free or in exactly one list"
  free_nodes + pending_total() = NODES;

invariant "pending list sorted, disjoint and after E"
  forall c: context_t do
    forall i: slot_t do
      i < engine[c].count
      -> (before(engine[c].expected, engine[c].list[i].start)
            | (engine[c].phase = HEAD_RELEASE & i = 0 & engine[c].list[i].start = engine[c].expected))
         & engine[c].list[i].length > 0
         & (i + 1 < engine[c].count
            -> at_or_before(wrap(engine[c].list[i].start + engine[c].list[i].length), engine[c].list[i + 1].start))
    endforall
  endforall;

invariant "descriptor in exactly one place"
  forall c: context_t do
    forall t: tag_t do
      places(c, t) = (host[c].tags[t].sent ? 1 : 0)
    endforall
  endforall;

invariant "filled gap left pending"
  forall c: context_t do
    engine[c].phase = IDLE -> !head_ready(c)
  endforall;

invariant "closed context holds nodes"
  forall c: context_t do
    !engine[c].open -> engine[c].count = 0
  endforall;

liveness "everything released and every list empty"
  forall c: context_t do
    commands[c].count = 0 & releases[c].count = 0 & engine[c].count = 0
    & engine[c].phase = IDLE & host[c].reply = NO_REPLY
    & forall t: tag_t do !host[c].tags[t].sent endforall
  endforall;

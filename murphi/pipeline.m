const
  CONTEXTS: 2;
  LEVELS: 2;
  NODES: 5;
  CAP: 2;
  SEQS: 8;
  HALF: 4;
  LIST: 4;
  WRITES: 4;
  FREE_POP_WAITS: true;

type
  context_t: 0..CONTEXTS-1;
  node_t: 0..NODES-1;
  bank_t: 0..1;
  level_t: 0..LEVELS-1;
  search_level_t: -1..LEVELS-1;
  seq_t: 0..SEQS-1;
  offset_t: 0..3;
  list_index_t: 0..LIST-1;
  list_count_t: 0..LIST;
  write_index_t: 0..WRITES-1;

  word_t: record
    next: array [level_t] of node_t;
    next_start: array [level_t] of seq_t;
    tail: array [level_t] of node_t;
    tail_end: seq_t;
  end;

  phase_t: enum {
    IDLE, FRONT, CLASSIFY, SEARCH, HOP, APPEND_READ, ALLOC, WRITE,
    CONTEXT_WRITE, RELEASE_READ, RELEASE_DATA, RELEASE_WRITE
  };

  write_t: record
    valid: boolean;
    node: node_t;
    word: word_t;
  end;

  slot_t: record
    phase: phase_t;
    offset: offset_t;
    level: level_t;
    start: seq_t;
    inserting: boolean;
    head_word: word_t;
    current: node_t;
    current_start: seq_t;
    current_word: word_t;
    search_level: search_level_t;
    pred: array [level_t] of node_t;
    pred_start: array [level_t] of seq_t;
    pred_word: array [level_t] of word_t;
    new_node: node_t;
    writes: array [write_index_t] of write_t;
    released: node_t;
    head_write: boolean;
    push: boolean;
  end;

  entry_t: record
    node: node_t;
    start: seq_t;
    level: level_t;
  end;

var
  memory: array [node_t] of word_t;

  table: array [context_t] of record
    expected: seq_t;
    pending: list_count_t;
    top: level_t;
  end;

  free_list: array [bank_t] of record
    head: node_t;
    successor: node_t;
    loaded: boolean;
  end;

  counter: array [bank_t] of node_t;

  queue_valid: boolean;
  queue: record
    context: context_t;
    offset: offset_t;
    level: level_t;
  end;

  slot: array [context_t] of slot_t;

  -- abstract list of each context, sorted by start
  list: array [context_t] of record
    count: list_count_t;
    entry: array [list_index_t] of entry_t;
  end;

  delivered: array [context_t] of seq_t;

function wrap(a: 0..2*SEQS): seq_t;
begin
  return a % SEQS;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function at_or_before(a: seq_t; b: seq_t): boolean;
begin
  return distance(b, a) < HALF;
end;

function bank_of(n: node_t): bank_t;
begin
  return n % 2;
end;

function tail_node(c: context_t; t: node_t): node_t;
begin
  return (t = 0 ? c : t);
end;

procedure zero_word(var w: word_t);
begin
  for l: level_t do
    w.next[l] := 0;
    w.next_start[l] := 0;
    w.tail[l] := 0;
  end;
  w.tail_end := 0;
end;

procedure clear_slot(c: context_t);
begin
  undefine slot[c];
  slot[c].phase := IDLE;
end;

-- abstract list updates

procedure list_insert(c: context_t; n: node_t; s: seq_t; level: level_t);
var position: list_count_t;
begin
  position := 0;
  for i: list_index_t do
    if i < list[c].count then
      if at_or_before(list[c].entry[i].start, s) then
        position := i + 1;
      end;
    end;
  end;
  for i: list_index_t do
    if list[c].count >= position + i + 1 then
      list[c].entry[list[c].count - i] := list[c].entry[list[c].count - 1 - i];
    end;
  end;
  list[c].entry[position].node := n;
  list[c].entry[position].start := s;
  list[c].entry[position].level := level;
  list[c].count := list[c].count + 1;
end;

procedure list_remove_first(c: context_t);
begin
  for i: list_index_t do
    if i + 1 < list[c].count then
      list[c].entry[i] := list[c].entry[i + 1];
    end;
  end;
  list[c].count := list[c].count - 1;
  undefine list[c].entry[list[c].count];
end;

-- stored sequences of an idle context are rotated so that E reads 0
procedure rotate(c: context_t);
var
  shift: seq_t;
  n: node_t;
begin
  shift := table[c].expected;
  table[c].expected := 0;
  delivered[c] := distance(delivered[c], shift);
  for i: list_index_t do
    if i < list[c].count then
      list[c].entry[i].start := distance(list[c].entry[i].start, shift);
    end;
  end;
  for i: 0..LIST do
    if i = 0 then
      n := c;
    elsif i <= list[c].count then
      n := list[c].entry[i - 1].node;
    end;
    if i <= list[c].count then
      for l: level_t do
        if memory[n].next[l] != 0 then
          memory[n].next_start[l] := distance(memory[n].next_start[l], shift);
        end;
      end;
    end;
  end;
  -- An empty list's tail end goes stale as E moves. It is never read while the
  -- list is empty, so it is parked at E here to keep states from multiplying.
  if list[c].count = 0 then
    memory[c].tail_end := 0;
  else
    memory[c].tail_end := distance(memory[c].tail_end, shift);
  end;
end;

-- insert writes: new node, each distinct predecessor and the head word

procedure add_write(c: context_t; n: node_t; w: word_t);
var done: boolean;
begin
  done := false;
  for i: write_index_t do
    if !done & !slot[c].writes[i].valid then
      slot[c].writes[i].valid := true;
      slot[c].writes[i].node := n;
      slot[c].writes[i].word := w;
      done := true;
    end;
  end;
  assert done "insert needs more writes than modelled";
end;

function write_of(c: context_t; n: node_t): 0..WRITES;
begin
  for i: write_index_t do
    if slot[c].writes[i].valid & slot[c].writes[i].node = n then
      return i;
    end;
  end;
  return WRITES;
end;

procedure build_writes(c: context_t; with_node: boolean);
var
  new_word: word_t;
  new_node: node_t;
  s: seq_t;
  i: 0..WRITES;
  last_anywhere: boolean;
begin
  new_node := slot[c].new_node;
  s := slot[c].start;
  for k: write_index_t do
    slot[c].writes[k].valid := false;
    undefine slot[c].writes[k].node;
    undefine slot[c].writes[k].word;
  end;

  zero_word(new_word);
  for l: level_t do
    if l <= slot[c].level then
      new_word.next[l] := slot[c].pred_word[l].next[l];
      new_word.next_start[l] := slot[c].pred_word[l].next_start[l];
    end;
  end;
  if with_node then
    add_write(c, new_node, new_word);
  end;

  for l: level_t do
    if l <= slot[c].level then
      i := write_of(c, slot[c].pred[l]);
      if i = WRITES then
        add_write(c, slot[c].pred[l], slot[c].pred_word[l]);
        i := write_of(c, slot[c].pred[l]);
      end;
      slot[c].writes[i].word.next[l] := new_node;
      slot[c].writes[i].word.next_start[l] := s;
    end;
  end;

  -- tail shortcut, rewritten whenever the new node is last at any level
  last_anywhere := false;
  for l: level_t do
    if l <= slot[c].level & new_word.next[l] = 0 then
      last_anywhere := true;
    end;
  end;
  if last_anywhere then
    i := write_of(c, c);
    if i = WRITES then
      add_write(c, c, slot[c].head_word);
      i := write_of(c, c);
    end;
    for l: level_t do
      if l <= slot[c].level & new_word.next[l] = 0 then
        slot[c].writes[i].word.tail[l] := new_node;
      end;
    end;
    if new_word.next[0] = 0 then
      slot[c].writes[i].word.tail_end := wrap(s + 1);
    end;
  end;
end;

function writes_in(c: context_t; b: bank_t): 0..WRITES;
var count: 0..WRITES;
begin
  count := 0;
  for i: write_index_t do
    if slot[c].writes[i].valid then
      if bank_of(slot[c].writes[i].node) = b then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function pending_write(c: context_t; b: bank_t): 0..WRITES;
begin
  for i: write_index_t do
    if slot[c].writes[i].valid then
      if bank_of(slot[c].writes[i].node) = b then
        return i;
      end;
    end;
  end;
  return WRITES;
end;

function any_write(c: context_t): boolean;
begin
  for i: write_index_t do
    if slot[c].writes[i].valid then return true; end;
  end;
  return false;
end;

-- one search step: descend or move, in the cycle after a tower read
procedure search_step(c: context_t);
var
  level: search_level_t;
  moved: boolean;
  w: word_t;
begin
  level := slot[c].search_level;
  w := slot[c].current_word;
  moved := false;
  while level >= 0 & !moved do
    if w.next[level] != 0 & at_or_before(w.next_start[level], slot[c].start) then
      slot[c].current := w.next[level];
      slot[c].current_start := w.next_start[level];
      moved := true;
    else
      slot[c].pred[level] := slot[c].current;
      slot[c].pred_start[level] := slot[c].current_start;
      slot[c].pred_word[level] := w;
      level := level - 1;
    end;
  end;
  slot[c].search_level := level;
  if moved then
    slot[c].phase := SEARCH;
  else
    -- equal starts sort after the pending node, so a duplicate is clipped to nothing
    if slot[c].pred[0] != c & slot[c].pred_start[0] = slot[c].start then
      clear_slot(c);
    else
      slot[c].phase := ALLOC;
    end;
  end;
end;

-- an append reads the tail predecessors that the new level needs
procedure append_next(c: context_t);
var wanted: boolean;
begin
  wanted := false;
  for l: level_t do
    if !wanted & l <= slot[c].level & isundefined(slot[c].pred_word[l].tail_end) then
      slot[c].current := slot[c].pred[l];
      wanted := true;
    end;
  end;
  slot[c].phase := (wanted ? APPEND_READ : ALLOC);
end;

procedure classify(c: context_t);
var
  e: seq_t;
  s: seq_t;
  empty: boolean;
begin
  e := table[c].expected;
  s := wrap(e + slot[c].offset);
  slot[c].start := s;
  empty := slot[c].head_word.next[0] = 0;

  if slot[c].offset = 0 then
    -- in order, one byte: released whole
    assert delivered[c] = s "release out of order";
    delivered[c] := wrap(s + 1);
    table[c].expected := wrap(s + 1);
    slot[c].inserting := false;
    if !empty & slot[c].head_word.next_start[0] = wrap(s + 1) then
      slot[c].released := slot[c].head_word.next[0];
      slot[c].phase := RELEASE_READ;
    else
      slot[c].phase := CONTEXT_WRITE;
    end;
    return;
  end;

  if table[c].pending = CAP then
    clear_slot(c);
    return;
  end;

  slot[c].inserting := true;
  if empty | at_or_before(slot[c].head_word.tail_end, s) then
    for l: level_t do
      slot[c].pred[l] := tail_node(c, slot[c].head_word.tail[l]);
      if slot[c].pred[l] = c then
        slot[c].pred_word[l] := slot[c].head_word;
      else
        undefine slot[c].pred_word[l];
      end;
    end;
    append_next(c);
  else
    for l: level_t do
      slot[c].pred[l] := c;
      slot[c].pred_start[l] := e;
      slot[c].pred_word[l] := slot[c].head_word;
    end;
    slot[c].current := c;
    slot[c].current_start := e;
    slot[c].current_word := slot[c].head_word;
    slot[c].search_level := table[c].top;
    search_step(c);
  end;
end;

procedure release_data(c: context_t);
var
  n: node_t;
  w: word_t;
  e: seq_t;
begin
  n := slot[c].released;
  w := slot[c].current_word;
  e := table[c].expected;
  assert list[c].count > 0 & list[c].entry[0].node = n "head release reads a node not first in the list";
  assert list[c].entry[0].start = e "head release would trim";
  assert delivered[c] = e "release out of order";
  delivered[c] := wrap(e + 1);
  table[c].expected := wrap(e + 1);
  table[c].pending := table[c].pending - 1;
  list_remove_first(c);
  for l: level_t do
    if slot[c].head_word.next[l] = n then
      slot[c].head_word.next[l] := w.next[l];
      slot[c].head_word.next_start[l] := w.next_start[l];
    end;
    if slot[c].head_word.tail[l] = n then
      slot[c].head_word.tail[l] := 0;
    end;
  end;
  if slot[c].head_word.next[0] = 0 then
    slot[c].head_word.tail_end := table[c].expected;
  end;
  slot[c].head_write := true;
  slot[c].push := true;
  slot[c].phase := RELEASE_WRITE;
end;

-- ownership and data walks

function in_free_chain(b: bank_t; n: node_t): boolean;
var
  at: node_t;
  steps: 0..NODES;
begin
  at := free_list[b].head;
  steps := 0;
  while at != 0 & steps < NODES do
    if at = n then return true; end;
    at := memory[at].next[0];
    steps := steps + 1;
  end;
  return false;
end;

function free_chain_length(b: bank_t): 0..NODES;
var
  at: node_t;
  steps: 0..NODES;
begin
  at := free_list[b].head;
  steps := 0;
  while at != 0 & steps < NODES do
    at := memory[at].next[0];
    steps := steps + 1;
  end;
  return steps;
end;

function in_counter(n: node_t): boolean;
begin
  return counter[bank_of(n)] != 0 & n >= counter[bank_of(n)];
end;

function in_list(c: context_t; n: node_t): boolean;
begin
  for i: list_index_t do
    if i < list[c].count then
      if list[c].entry[i].node = n then return true; end;
    end;
  end;
  return false;
end;

function held_by_slot(c: context_t; n: node_t): boolean;
begin
  switch slot[c].phase
  case WRITE, CONTEXT_WRITE:
    return slot[c].inserting & slot[c].new_node = n;
  case RELEASE_WRITE:
    return slot[c].push & slot[c].released = n;
  else
    return false;
  end;
end;

function owners(n: node_t): 0..4;
var count: 0..4;
begin
  count := 0;
  if in_counter(n) then count := count + 1; end;
  if in_free_chain(bank_of(n), n) then count := count + 1; end;
  for c: context_t do
    if in_list(c, n) then count := count + 1; end;
    if held_by_slot(c, n) then count := count + 1; end;
  end;
  return count;
end;

function level_agrees(c: context_t; l: level_t): boolean;
var
  at: node_t;
  last: node_t;
  last_end: seq_t;
begin
  at := c;
  last := 0;
  for i: list_index_t do
    if i < list[c].count then
      if list[c].entry[i].level >= l then
        if memory[at].next[l] != list[c].entry[i].node then return false; end;
        if memory[at].next_start[l] != list[c].entry[i].start then return false; end;
        at := list[c].entry[i].node;
        last := at;
      end;
    end;
  end;
  if memory[at].next[l] != 0 then return false; end;
  return memory[c].tail[l] = last;
end;

function words_agree(c: context_t): boolean;
var tail_end: seq_t;
begin
  for l: level_t do
    if !level_agrees(c, l) then return false; end;
  end;
  if list[c].count > 0 then
    tail_end := wrap(list[c].entry[list[c].count - 1].start + 1);
  end;
  if list[c].count > 0 & memory[c].tail_end != tail_end then return false; end;
  if table[c].pending != list[c].count then return false; end;
  for i: list_index_t do
    if i < list[c].count then
      if list[c].entry[i].level > table[c].top then return false; end;
    end;
  end;
  return true;
end;

-- one clock cycle

ruleset arrival: 0..CONTEXTS; offset: 0..2; level: level_t do
  rule "cycle"
    (arrival = 0 & offset = 0 & level = 0) | (arrival > 0 & !queue_valid)
  ==>
  var
    port: array [bank_t] of boolean;
    unit_used: array [bank_t] of boolean;
    context_read: boolean;
    context_write: boolean;
    granted: array [context_t] of boolean;
    write_grant: array [context_t] of array [bank_t] of boolean;
    head_grant: array [context_t] of boolean;
    push_grant: array [context_t] of boolean;
    refill_grant: array [bank_t] of boolean;
    b: bank_t;
    i: 0..WRITES;
    n: node_t;
    w: word_t;
    got: boolean;
  begin
    for k: bank_t do
      port[k] := false;
      unit_used[k] := false;
      refill_grant[k] := false;
    end;
    context_read := false;
    context_write := false;
    for c: context_t do
      granted[c] := false;
      head_grant[c] := false;
      push_grant[c] := false;
      for k: bank_t do write_grant[c][k] := false; end;
    end;

    -- port priority: head release, insert writes, free-list refill, search, front head read
    for c: context_t do
      if slot[c].phase = RELEASE_READ then
        b := bank_of(slot[c].released);
        if !port[b] then port[b] := true; granted[c] := true; end;
      end;
      if slot[c].phase = RELEASE_WRITE then
        if slot[c].head_write then
          b := bank_of(c);
          if !port[b] then port[b] := true; head_grant[c] := true; end;
        end;
        if slot[c].push then
          b := bank_of(slot[c].released);
          if !port[b] & !unit_used[b] then
            port[b] := true;
            unit_used[b] := true;
            push_grant[c] := true;
          end;
        end;
      end;
    end;

    for c: context_t do
      if slot[c].phase = WRITE then
        for k: bank_t do
          if pending_write(c, k) != WRITES & !port[k] then
            port[k] := true;
            write_grant[c][k] := true;
          end;
        end;
      end;
    end;

    for k: bank_t do
      if !free_list[k].loaded & free_list[k].head != 0 & !port[k] then
        port[k] := true;
        refill_grant[k] := true;
      end;
    end;

    for c: context_t do
      if slot[c].phase = SEARCH | slot[c].phase = APPEND_READ then
        b := bank_of(slot[c].current);
        if !port[b] then port[b] := true; granted[c] := true; end;
      end;
    end;

    for c: context_t do
      if slot[c].phase = FRONT then
        b := bank_of(c);
        if !port[b] & !context_read then
          port[b] := true;
          context_read := true;
          granted[c] := true;
        end;
      end;
    end;

    -- free-list refill reads land in the successor register
    for k: bank_t do
      if refill_grant[k] then
        free_list[k].successor := memory[free_list[k].head].next[0];
        free_list[k].loaded := true;
      end;
    end;

    -- slots, in context order
    for c: context_t do
      switch slot[c].phase
      case IDLE:

      case FRONT:
        if granted[c] then
          slot[c].head_word := memory[c];
          slot[c].phase := CLASSIFY;
        end;

      case CLASSIFY:
        classify(c);

      case SEARCH:
        if granted[c] then
          slot[c].current_word := memory[slot[c].current];
          slot[c].phase := HOP;
        end;

      case HOP:
        search_step(c);

      case APPEND_READ:
        if granted[c] then
          w := memory[slot[c].current];
          for l: level_t do
            if l <= slot[c].level & slot[c].pred[l] = slot[c].current then
              slot[c].pred_word[l] := w;
            end;
          end;
          append_next(c);
        end;

      case ALLOC:
        -- the new node comes from the bank with fewer pending writes
        for k: write_index_t do
          slot[c].writes[k].valid := false;
        end;
        slot[c].new_node := 0;
        build_writes(c, false);
        b := (writes_in(c, 1) < writes_in(c, 0) ? 1 : 0);
        if counter[b] = 0 & free_list[b].head = 0 then
          b := 1 - b;
        end;
        got := false;
        if counter[b] != 0 then
          slot[c].new_node := counter[b];
          counter[b] := (counter[b] + 2 < NODES ? counter[b] + 2 : 0);
          got := true;
        elsif free_list[b].head != 0 & !unit_used[b] then
          assert FREE_POP_WAITS | free_list[b].loaded
            "free-list pop while the successor register is not loaded";
          if free_list[b].loaded then
            unit_used[b] := true;
            slot[c].new_node := free_list[b].head;
            free_list[b].head := free_list[b].successor;
            free_list[b].successor := 0;
            free_list[b].loaded := free_list[b].head = 0;
            got := true;
          end;
        end;
        if got then
          build_writes(c, true);
          slot[c].phase := WRITE;
        else
          for k: write_index_t do
            undefine slot[c].writes[k];
          end;
          undefine slot[c].new_node;
          if counter[b] = 0 & free_list[b].head = 0 then
            -- no free node: dropped
            clear_slot(c);
          end;
        end;

      case WRITE:
        for k: bank_t do
          if write_grant[c][k] then
            i := pending_write(c, k);
            memory[slot[c].writes[i].node] := slot[c].writes[i].word;
            slot[c].writes[i].valid := false;
            undefine slot[c].writes[i].node;
            undefine slot[c].writes[i].word;
          end;
        end;
        if !any_write(c) then
          slot[c].phase := CONTEXT_WRITE;
        end;

      case CONTEXT_WRITE:
        if !context_write then
          context_write := true;
          if slot[c].inserting then
            table[c].pending := table[c].pending + 1;
            if slot[c].level > table[c].top then
              table[c].top := slot[c].level;
            end;
            list_insert(c, slot[c].new_node, slot[c].start, slot[c].level);
          end;
          clear_slot(c);
          rotate(c);
        end;

      case RELEASE_READ:
        if granted[c] then
          slot[c].current_word := memory[slot[c].released];
          slot[c].phase := RELEASE_DATA;
        end;

      case RELEASE_DATA:
        release_data(c);

      case RELEASE_WRITE:
        if head_grant[c] then
          memory[c] := slot[c].head_word;
          slot[c].head_write := false;
        end;
        if push_grant[c] then
          n := slot[c].released;
          b := bank_of(n);
          zero_word(w);
          w.next[0] := free_list[b].head;
          memory[n] := w;
          free_list[b].successor := free_list[b].head;
          free_list[b].loaded := true;
          free_list[b].head := n;
          slot[c].push := false;
        end;
        if !slot[c].head_write & !slot[c].push then
          if slot[c].head_word.next[0] != 0
             & slot[c].head_word.next_start[0] = table[c].expected then
            slot[c].released := slot[c].head_word.next[0];
            slot[c].phase := RELEASE_READ;
          else
            slot[c].phase := CONTEXT_WRITE;
          end;
        end;

      end;
    end;

    -- distributor: same-context hold until the last write has landed
    if queue_valid then
      if slot[queue.context].phase = IDLE then
        slot[queue.context].phase := FRONT;
        slot[queue.context].offset := queue.offset;
        slot[queue.context].level := queue.level;
        queue_valid := false;
        undefine queue;
      end;
    end;
    if arrival > 0 then
      queue_valid := true;
      queue.context := arrival - 1;
      queue.offset := offset;
      queue.level := level;
    end;
  end;
end;

startstate
begin
  for n: node_t do
    zero_word(memory[n]);
  end;
  for c: context_t do
    table[c].expected := 0;
    table[c].pending := 0;
    table[c].top := 0;
    clear_slot(c);
    list[c].count := 0;
    undefine list[c].entry;
    delivered[c] := 0;
  end;
  for k: bank_t do
    free_list[k].head := 0;
    free_list[k].successor := 0;
    free_list[k].loaded := true;
    counter[k] := CONTEXTS + k;
  end;
  queue_valid := false;
  undefine queue;
end;

invariant "node in exactly one of counter, free list, a list or in flight"
  forall n: node_t do
    n < CONTEXTS | owners(n) = 1
  endforall;

invariant "successor register agrees with the free list"
  forall k: bank_t do
    (free_list[k].loaded & free_list[k].head != 0)
    -> free_list[k].successor = memory[free_list[k].head].next[0]
  endforall;

invariant "tower words agree with the list"
  forall c: context_t do
    slot[c].phase = IDLE -> words_agree(c)
  endforall;

invariant "filled gap left pending"
  forall c: context_t do
    (slot[c].phase = IDLE & list[c].count > 0) -> list[c].entry[0].start != table[c].expected
  endforall;

liveness "pipeline drains"
  !queue_valid & forall c: context_t do slot[c].phase = IDLE endforall;

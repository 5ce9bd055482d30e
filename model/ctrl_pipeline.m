-- Replay controller pipeline, cycle by cycle

const
  SLICES: 2;
  INDICES: 5;
  CELLS: 10;
  NONE: 10;
  POOL: 2;
  QUEUE: 3;
  WINDOW: 2;
  MODULUS: 4;
  MAX_FRAME: 2;
  AHEAD: 4;
  D: 3;
  FRAMES_PER_RUN: 4;
  NACKS_PER_RUN: 1;

  -- Set to 0 to admit frames on all free cells, counting those that the walkers
  -- have not yet moved from the free chains into the pools.
  ADMIT_ON_POOLS: 1;

  -- Set to 0 to leave spliced cells in the class's tail pair.
  TAIL_CLEANUP: 1;

  -- Set to 0 to let a walker hand out the second cell of its chain's tail pair.
  WALKER_STOPS_AT_TAIL: 1;

  -- Set to 0 to let the bank choice ignore the read for slot n + D.
  BANK_AVOIDS_READ: 1;

  -- Set to 0 to let a walker read while its link SRAM is taken.
  WALKER_WAITS_FOR_PORT: 1;

  -- The read sequencer's pool rule: 0 never, 1 always, 2 only while a cell can
  -- enter in the next slot.
  READ_CHECKS_POOLS: 2;

type
  slice_t: 0..SLICES-1;
  index_t: 0..INDICES-1;
  cell_t: 0..CELLS-1;
  link_t: 0..CELLS;
  class_t: 0..1;
  free_t: 0..1;
  seq_t: 0..MODULUS-1;
  count_t: 0..CELLS;
  kind_t: enum { ACK, NACK };

  word_t: record
    next: cell_t;
    after: cell_t;
  end;

  write_t: record
    index: index_t;
    word: word_t;
  end;

  list_t: record
    cells: array [0..CELLS-1] of cell_t;
    length: count_t;
  end;

  free_r: record
    tail1: cell_t;
    tail2: cell_t;
    first: cell_t;
    second: cell_t;
    reading: boolean;
    cells: list_t;
  end;

  frame_r: record
    length: 1..MAX_FRAME;
    complete: boolean;
    delivered: boolean;
  end;

  request_r: record
    valid: boolean;
    kind: kind_t;
    seq: seq_t;
  end;

  class_r: record
    tail1: link_t;
    tail2: link_t;
    oldest1: link_t;
    oldest2: link_t;
    ack_seq: seq_t;
    next_seq: seq_t;
    sent_limit: seq_t;
    frames: array [seq_t] of frame_r;
    cells: list_t;
    send: count_t;
    phase: 0..1;
    chase_wait: 0..1;
    reading: boolean;
    rewind: boolean;
    waiting: request_r;
    loop: request_r;
    preference: slice_t;
  end;

  read_r: record
    valid: boolean;
    cell: cell_t;
  end;

var
  word: array [cell_t] of word_t;
  queue: array [slice_t] of array [0..QUEUE-1] of write_t;
  queue_count: array [slice_t] of 0..QUEUE;
  pool: array [slice_t] of array [0..POOL-1] of cell_t;
  pool_count: array [slice_t] of 0..POOL;
  free: array [free_t] of free_r;
  next_free: free_t;
  class: array [class_t] of class_r;
  reads: array [0..AHEAD] of read_r;
  active: link_t;
  in_ready: boolean;
  ingress_open: boolean;
  ingress_class: class_t;
  entered: 0..FRAMES_PER_RUN;
  nacks: 0..NACKS_PER_RUN;

-- pointers and sequence numbers

function slice_of(p: cell_t): slice_t;
begin
  return p / INDICES;
end;

function index_of(p: cell_t): index_t;
begin
  return p % INDICES;
end;

function cell_at(s: slice_t; i: index_t): cell_t;
begin
  return s * INDICES + i;
end;

function distance(later: seq_t; earlier: seq_t): 0..MODULUS;
begin
  return (later + MODULUS - earlier) % MODULUS;
end;

function plus(s: seq_t; n: 0..MODULUS): seq_t;
begin
  return (s + n) % MODULUS;
end;

function outstanding(c: class_t): 0..MODULUS;
begin
  return distance(class[c].next_seq, class[c].ack_seq);
end;

-- cells of a class ahead of frame s on its chain
function offset_of(c: class_t; s: seq_t): count_t;
var
  total: count_t;
  q: seq_t;
begin
  total := 0;
  q := class[c].ack_seq;
  for i: 0..MODULUS-1 do
    if i < distance(s, class[c].ack_seq) then
      total := total + class[c].frames[q].length;
      q := plus(q, 1);
    end;
  end;
  return total;
end;

-- cells up to and including frame s
function through(c: class_t; s: seq_t): count_t;
begin
  return offset_of(c, s) + class[c].frames[s].length;
end;

-- the frame that holds the cell at a place on the class chain
function frame_at(c: class_t; place: count_t): seq_t;
var
  q: seq_t;
  found: seq_t;
begin
  q := class[c].ack_seq;
  found := q;
  for i: 0..MODULUS-1 do
    if i < outstanding(c) then
      if offset_of(c, q) <= place then
        found := q;
      end;
      q := plus(q, 1);
    end;
  end;
  return found;
end;

-- ghost lists

procedure list_append(var l: list_t; p: cell_t);
begin
  l.cells[l.length] := p;
  l.length := l.length + 1;
end;

procedure list_drop(var l: list_t; n: count_t);
begin
  for i: 0..CELLS-1 do
    if i + n < l.length then
      l.cells[i] := l.cells[i + n];
    end;
  end;
  for i: 0..CELLS-1 do
    if i >= l.length - n then
      undefine l.cells[i];
    end;
  end;
  l.length := l.length - n;
end;

function on_list(l: list_t; p: cell_t): boolean;
begin
  return exists i: 0..CELLS-1 do i < l.length & l.cells[i] = p end;
end;

function in_pool(p: cell_t): boolean;
begin
  return exists s: slice_t do
    exists i: 0..POOL-1 do i < pool_count[s] & pool[s][i] = p end
  end;
end;

function homes(p: cell_t): 0..6;
var
  n: 0..6;
begin
  n := 0;
  for c: class_t do
    if on_list(class[c].cells, p) then n := n + 1; end;
  end;
  for f: free_t do
    if on_list(free[f].cells, p) then n := n + 1; end;
  end;
  if in_pool(p) then n := n + 1; end;
  return n;
end;

-- free cells that can be given to new frames
function free_cells(): count_t;
var
  n: count_t;
begin
  n := pool_count[0] + pool_count[1];
  if ADMIT_ON_POOLS = 0 then
    for f: free_t do
      n := n + free[f].cells.length - 2;
    end;
  end;
  return n;
end;

function promised(): count_t;
var
  s: seq_t;
begin
  if ingress_open then
    s := plus(class[ingress_class].next_seq, MODULUS - 1);
    return MAX_FRAME - class[ingress_class].frames[s].length;
  else
    return 0;
  end;
end;

-- link SRAM read with forwarding from the write queue
function link_read(p: cell_t): word_t;
var
  w: word_t;
  s: slice_t;
begin
  w := word[p];
  s := slice_of(p);
  for i: 0..QUEUE-1 do
    if i < queue_count[s] & queue[s][i].index = index_of(p) then
      w := queue[s][i].word;
    end;
  end;
  return w;
end;

procedure queue_write(p: cell_t; next: cell_t; after: cell_t);
var
  s: slice_t;
begin
  s := slice_of(p);
  assert queue_count[s] < QUEUE "link write queue overflows";
  queue[s][queue_count[s]].index := index_of(p);
  queue[s][queue_count[s]].word.next := next;
  queue[s][queue_count[s]].word.after := after;
  queue_count[s] := queue_count[s] + 1;
end;

procedure queue_drain(s: slice_t);
var
  p: cell_t;
begin
  p := cell_at(s, queue[s][0].index);
  word[p] := queue[s][0].word;
  for i: 0..QUEUE-2 do
    queue[s][i] := queue[s][i + 1];
  end;
  undefine queue[s][QUEUE-1];
  queue_count[s] := queue_count[s] - 1;
end;

procedure take_port(var port: array [slice_t] of boolean; s: slice_t);
begin
  assert !port[s] "link SRAM gets two accesses in a cycle";
  port[s] := true;
end;

function forwarded(p: cell_t): boolean;
begin
  return exists i: 0..QUEUE-1 do
    i < queue_count[slice_of(p)] & queue[slice_of(p)][i].index = index_of(p)
  end;
end;

-- the class chain's successors of the cell at a place, as the words must hold them
procedure check_word(c: class_t; place: count_t; w: word_t);
begin
  assert w.next = class[c].cells.cells[place + 1] "chase read a wrong next cell";
  assert w.after = class[c].cells.cells[place + 2] "chase read a wrong cell after next";
end;

-- splice the first n cells of class c onto free chain f
procedure splice(c: class_t; n: count_t; f: free_t);
var
  t1: cell_t;
  t2: cell_t;
  s1: cell_t;
  s2: cell_t;
  last: cell_t;
  before: cell_t;
begin
  t1 := free[f].tail1;
  t2 := free[f].tail2;
  s1 := class[c].oldest1;
  cover "splice of one cell" n = 1;
  cover "splice of several cells" n >= 2;
  cover "splice takes the class chain's tail pair" n + 2 > class[c].cells.length;
  cover "splice passes the send position" class[c].send < n;
  assert s1 = class[c].cells.cells[0] "oldest frame's first cell is wrong";
  queue_write(t1, t2, s1);
  if n >= 2 then
    s2 := class[c].oldest2;
    assert s2 = class[c].cells.cells[1] "oldest frame's second cell is wrong";
    queue_write(t2, s1, s2);
    before := class[c].cells.cells[n - 2];
    last := class[c].cells.cells[n - 1];
    free[f].tail1 := before;
    free[f].tail2 := last;
  else
    free[f].tail1 := t2;
    free[f].tail2 := s1;
  end;

  for i: 0..CELLS-1 do
    if i < n then
      list_append(free[f].cells, class[c].cells.cells[i]);
    end;
  end;
  list_drop(class[c].cells, n);

  -- new oldest frame's first two cells, or the append path fills them later
  if class[c].cells.length >= 1 then
    class[c].oldest1 := class[c].cells.cells[0];
  else
    class[c].oldest1 := NONE;
  end;
  if class[c].cells.length >= 2 then
    class[c].oldest2 := class[c].cells.cells[1];
  else
    class[c].oldest2 := NONE;
  end;

  -- A splice that takes the chain's last cells removes them from the tail pair, so
  -- the next append cannot write a word on the free chain.
  if TAIL_CLEANUP = 1 then
    if class[c].cells.length = 0 then
      class[c].tail1 := NONE;
      class[c].tail2 := NONE;
    elsif class[c].cells.length = 1 then
      class[c].tail1 := NONE;
    end;
  end;

  -- send position
  if class[c].send >= n then
    class[c].send := class[c].send - n;
  else
    assert !class[c].reading "ACK moved the send position inside a frame";
    class[c].send := 0;
    class[c].phase := 0;
    class[c].chase_wait := 0;
  end;
end;

-- apply the loop register of class c
procedure apply_loop(c: class_t; f: free_t);
var
  s: seq_t;
  n: count_t;
  q: seq_t;
  frames: 0..MODULUS;
begin
  s := class[c].loop.seq;
  if class[c].loop.kind = ACK then
    frames := distance(s, class[c].ack_seq) + 1;
  else
    frames := distance(s, class[c].ack_seq);
  end;
  n := 0;
  q := class[c].ack_seq;
  for i: 0..MODULUS-1 do
    if i < frames then
      assert class[c].frames[q].complete "ACK for a frame still entering";
      n := n + class[c].frames[q].length;
      undefine class[c].frames[q];
      q := plus(q, 1);
    end;
  end;
  if n > 0 then
    splice(c, n, f);
    class[c].ack_seq := q;
  end;
  if class[c].loop.kind = NACK then
    cover "NACK while the class's frame is being read" class[c].reading;
    if class[c].reading then
      class[c].rewind := true;
    else
      class[c].send := 0;
      class[c].phase := 0;
      class[c].chase_wait := 0;
    end;
  end;
  class[c].loop.valid := false;
  undefine class[c].loop.kind;
  undefine class[c].loop.seq;
end;

-- in the window when the loop applies it
function loop_in_window(c: class_t): boolean;
var
  s: seq_t;
begin
  s := class[c].loop.seq;
  if class[c].loop.kind = ACK then
    return distance(s, class[c].ack_seq) < distance(class[c].sent_limit, class[c].ack_seq);
  else
    return distance(s, class[c].ack_seq) <= distance(class[c].sent_limit, class[c].ack_seq);
  end;
end;

-- cells that the loop register frees
function loop_cells(c: class_t): count_t;
var
  s: seq_t;
begin
  s := class[c].loop.seq;
  if class[c].loop.kind = ACK then
    return through(c, s);
  else
    return offset_of(c, s);
  end;
end;

-- the splice would take a frame that is still being read
function loop_blocked(c: class_t): boolean;
begin
  return class[c].reading & class[c].send <= loop_cells(c);
end;

-- room in the link write queues for the splice's words and the next append
function loop_has_room(c: class_t; f: free_t): boolean;
var
  need: array [slice_t] of 0..3;
begin
  for s: slice_t do
    need[s] := 1;
  end;
  need[slice_of(free[f].tail1)] := need[slice_of(free[f].tail1)] + 1;
  if loop_cells(c) >= 2 then
    need[slice_of(free[f].tail2)] := need[slice_of(free[f].tail2)] + 1;
  end;
  return forall s: slice_t do queue_count[s] + need[s] <= QUEUE end;
end;

-- start state: free chains built, nothing stored

startstate "chains built and pools filled"
var
  f: free_t;
  p: cell_t;
begin
  undefine word;
  undefine queue;
  undefine pool;
  for s: slice_t do
    queue_count[s] := 0;
    pool_count[s] := 0;
  end;

  -- build chain f from the cells of index parity f, in order of index then slice
  for g: free_t do
    undefine free[g].cells;
    free[g].cells.length := 0;
    for i: index_t do
      for s: slice_t do
        if i % 2 = g then
          list_append(free[g].cells, cell_at(s, i));
        end;
      end;
    end;
    for i: 0..CELLS-1 do
      if i + 2 < free[g].cells.length then
        p := free[g].cells.cells[i];
        word[p].next := free[g].cells.cells[i + 1];
        word[p].after := free[g].cells.cells[i + 2];
      end;
    end;
    free[g].tail1 := free[g].cells.cells[free[g].cells.length - 2];
    free[g].tail2 := free[g].cells.cells[free[g].cells.length - 1];

    -- let the walker fill the pools up to the tail pair
    while free[g].cells.length > 2 & pool_count[slice_of(free[g].cells.cells[0])] < POOL do
      p := free[g].cells.cells[0];
      pool[slice_of(p)][pool_count[slice_of(p)]] := p;
      pool_count[slice_of(p)] := pool_count[slice_of(p)] + 1;
      list_drop(free[g].cells, 1);
    end;
    free[g].first := free[g].cells.cells[0];
    free[g].second := free[g].cells.cells[1];
    free[g].reading := false;
  end;
  next_free := 0;

  for c: class_t do
    class[c].tail1 := NONE;
    class[c].tail2 := NONE;
    class[c].oldest1 := NONE;
    class[c].oldest2 := NONE;
    class[c].ack_seq := 0;
    class[c].next_seq := 0;
    class[c].sent_limit := 0;
    undefine class[c].frames;
    undefine class[c].cells;
    class[c].cells.length := 0;
    class[c].send := 0;
    class[c].phase := 0;
    class[c].chase_wait := 0;
    class[c].reading := false;
    class[c].rewind := false;
    class[c].waiting.valid := false;
    undefine class[c].waiting.kind;
    undefine class[c].waiting.seq;
    class[c].loop.valid := false;
    undefine class[c].loop.kind;
    undefine class[c].loop.seq;
    class[c].preference := c;
  end;

  for j: 0..AHEAD do
    reads[j].valid := false;
    undefine reads[j].cell;
  end;
  active := NONE;
  in_ready := false;
  ingress_open := false;
  undefine ingress_class;
  entered := 0;
  nacks := 0;
end;

-- inputs of one cycle

-- arrival 0 is none, 1 continues the open frame, 2 to 5 start a frame of
-- class (arrival - 2) / 2 with one or two cells
function arrival_legal(arrival: 0..5): boolean;
begin
  if arrival = 0 then
    return true;
  elsif arrival = 1 then
    return ingress_open;
  else
    return !ingress_open & in_ready;
  end;
end;

-- ack 0 is none, else kind, class and sequence offset from the oldest frame
function ack_kind(ack: 0..12): kind_t;
begin
  if (ack - 1) / 6 = 0 then
    return ACK;
  else
    return NACK;
  end;
end;

function ack_class(ack: 0..12): class_t;
begin
  return ((ack - 1) / 3) % 2;
end;

function ack_offset(ack: 0..12): 0..2;
begin
  return (ack - 1) % 3;
end;

-- the partner can only acknowledge frames whose last cell has left
function delivered_through(c: class_t; frames: 0..MODULUS): boolean;
begin
  return forall i: 0..MODULUS-1 do
    i >= frames | class[c].frames[plus(class[c].ack_seq, i)].delivered
  end;
end;

function ack_legal(ack: 0..12): boolean;
var
  c: class_t;
  window: 0..MODULUS;
begin
  if ack = 0 then
    return true;
  end;
  c := ack_class(ack);
  if class[c].waiting.valid | class[c].loop.valid then
    return false;
  end;
  if ack_kind(ack) = NACK & nacks = NACKS_PER_RUN then
    return false;
  end;
  window := distance(class[c].sent_limit, class[c].ack_seq);
  if ack_kind(ack) = ACK then
    return ack_offset(ack) < window & delivered_through(c, ack_offset(ack) + 1);
  else
    return ack_offset(ack) <= window & delivered_through(c, ack_offset(ack));
  end;
end;

-- the bank choice may take a slice that the read for slot n + D leaves free and
-- whose pool is not empty
function bank_allowed(s: slice_t): boolean;
var
  read_slice: link_t;
begin
  read_slice := NONE;
  if BANK_AVOIDS_READ = 1 & reads[D].valid then
    read_slice := slice_of(reads[D].cell);
  end;
  return pool_count[s] > 0 & s != read_slice;
end;

-- one clock cycle

ruleset arrival: 0..5; ack: 0..12 do
  rule "cycle"
    arrival_legal(arrival) & ack_legal(ack)
  ==>
  var
    pools_at_start: array [slice_t] of 0..POOL;
    queue_at_start: array [slice_t] of 0..QUEUE;
    port: array [slice_t] of boolean;
    chase_at_start: array [class_t] of 0..1;
    walker_at_start: array [free_t] of boolean;
    read_class: link_t;
    read_cell: cell_t;
    chase: boolean;
    chase_cell: cell_t;
    place: count_t;
    q: seq_t;
    c: class_t;
    s: link_t;
    x: cell_t;
    w: word_t;
    want: boolean;
    f: free_t;
    splices: 0..2;
    d: 0..MODULUS;
    ack_seq_in: seq_t;
    ready_next: boolean;
    pool_rule: boolean;
    taking: 0..MAX_FRAME;
  begin
    if ack != 0 then
      ack_seq_in := plus(class[ack_class(ack)].ack_seq, ack_offset(ack));
    else
      undefine ack_seq_in;
    end;
    for t: slice_t do
      pools_at_start[t] := pool_count[t];
      queue_at_start[t] := queue_count[t];
      port[t] := false;
    end;

    -- in_ready for the next slot counts the cell of this slot and the rest of
    -- the frame that stays open
    taking := 0;
    if arrival >= 1 then
      taking := 1;
    end;
    if ingress_open & arrival = 0 then
      taking := promised();
    elsif arrival >= 2 & (arrival - 2) % 2 = 1 then
      taking := 2;
    end;
    ready_next := entered + (arrival >= 2 ? 1 : 0) < FRAMES_PER_RUN
                & free_cells() >= taking + MAX_FRAME
                & forall k: class_t do
                    outstanding(k) + (arrival >= 2 & (arrival - 2) / 2 = k ? 1 : 0) < WINDOW
                  end;
    -- a cell can enter in slot n + 1 if a frame stays open or in_ready is high
    pool_rule := READ_CHECKS_POOLS = 1
               | (READ_CHECKS_POOLS = 2
                  & ((ingress_open & arrival != 1) | (arrival >= 2 & (arrival - 2) % 2 = 1) | ready_next));
    for k: class_t do
      chase_at_start[k] := class[k].chase_wait;
    end;
    for g: free_t do
      walker_at_start[g] := free[g].reading;
    end;

    -- give a full queue's oldest write the port
    for t: slice_t do
      if queue_at_start[t] = QUEUE then
        take_port(port, t);
        queue_drain(t);
        cover "full link write queue goes ahead of the reads" true;
      end;
    end;

    -- choose the read for slot n + AHEAD
    read_class := NONE;
    undefine read_cell;
    chase := false;
    undefine chase_cell;
    for k: class_t do
      if read_class = NONE & (active = NONE | active = k)
         & class[k].send < class[k].cells.length
         & (class[k].phase = 1 | chase_at_start[k] = 0) then
        place := class[k].send;
        x := class[k].cells.cells[place];
        cover "pool rule holds a read" pool_rule & pools_at_start[1 - slice_of(x)] < 2;
        if !pool_rule | pools_at_start[1 - slice_of(x)] >= 2 then
          want := class[k].phase = 0 & place + 3 < class[k].cells.length;
          if want then
            chase_cell := class[k].cells.cells[place + 1];
          end;
          if !want | !port[slice_of(chase_cell)] then
            read_class := k;
            read_cell := x;
            chase := want;
          end;
        end;
      end;
    end;
    if read_class != NONE then
      c := read_class;
      place := class[c].send;
      if chase then
        take_port(port, slice_of(chase_cell));
        cover "chase read forwarded from the write queue" forwarded(chase_cell);
        w := link_read(chase_cell);
        check_word(c, place + 1, w);
        class[c].chase_wait := 1;
      end;
      reads[AHEAD].valid := true;
      reads[AHEAD].cell := read_cell;
      q := frame_at(c, place);
      if place = offset_of(c, q) & distance(q, class[c].ack_seq) >= distance(class[c].sent_limit, class[c].ack_seq) then
        class[c].sent_limit := plus(q, 1);
      end;
      class[c].send := place + 1;
      class[c].phase := 1 - class[c].phase;
      if place + 1 = through(c, q) & class[c].frames[q].complete then
        class[c].frames[q].delivered := true;
        class[c].reading := false;
        active := NONE;
        if class[c].rewind then
          class[c].rewind := false;
          class[c].send := 0;
          class[c].phase := 0;
          class[c].chase_wait := 0;
        end;
      else
        class[c].reading := true;
        active := c;
      end;
    end;

    -- walkers hand out two cells and read the next word
    for g: free_t do
      if !walker_at_start[g]
         & (WALKER_STOPS_AT_TAIL = 0 | (free[g].second != free[g].tail1 & free[g].second != free[g].tail2)) then
        assert free[g].first = free[g].cells.cells[0] & free[g].second = free[g].cells.cells[1] "walker lost its place";
        s := slice_of(free[g].first);
        if slice_of(free[g].second) = s then
          want := pool_count[s] + 2 <= POOL;
        else
          want := pool_count[s] < POOL & pool_count[slice_of(free[g].second)] < POOL;
        end;
        cover "walker waits for a chase read" want & port[slice_of(free[g].second)];
        if want & (!port[slice_of(free[g].second)] | WALKER_WAITS_FOR_PORT = 0) then
          take_port(port, slice_of(free[g].second));
          cover "walker read forwarded from the write queue" forwarded(free[g].second);
          w := link_read(free[g].second);
          assert w.next = free[g].cells.cells[2] & w.after = free[g].cells.cells[3] "walker read a wrong link word";
          for h: 0..1 do
            if h = 0 then x := free[g].first; else x := free[g].second; end;
            assert homes(x) = 1 "walker hands out a cell that has another home";
            undefine word[x];
            pool[slice_of(x)][pool_count[slice_of(x)]] := x;
            pool_count[slice_of(x)] := pool_count[slice_of(x)] + 1;
          end;
          list_drop(free[g].cells, 2);
          free[g].first := w.next;
          free[g].second := w.after;
          free[g].reading := true;
        end;
      end;
    end;

    -- queued link writes take the ports that are left
    for t: slice_t do
      if !port[t] & queue_at_start[t] > 0 then
        take_port(port, t);
        queue_drain(t);
      end;
    end;

    -- the loop of each class
    splices := 0;
    for k: class_t do
      if class[k].loop.valid then
        if !loop_in_window(k) then
          class[k].loop.valid := false;
          undefine class[k].loop.kind;
          undefine class[k].loop.seq;
        else
          f := (next_free + splices) % 2;
          cover "splice waits for a frame being read" loop_blocked(k);
          cover "splice waits for room in the link write queues" !loop_blocked(k) & loop_cells(k) > 0 & !loop_has_room(k, f);
          if !(loop_blocked(k) | (loop_cells(k) > 0 & !loop_has_room(k, f))) then
            if loop_cells(k) > 0 then
              splices := splices + 1;
            end;
            apply_loop(k, f);
          end;
        end;
      end;
    end;
    next_free := (next_free + splices) % 2;

    -- ingress cell of slot n: bank choice and append
    if arrival >= 1 then
      if arrival = 1 then
        c := ingress_class;
      else
        c := (arrival - 2) / 2;
      end;
      s := NONE;
      for h: 0..SLICES-1 do
        if s = NONE & bank_allowed((class[c].preference + h) % SLICES) then
          s := (class[c].preference + h) % SLICES;
        end;
      end;
      assert s != NONE "write finds no bank";
      cover "bank choice steers around the read for slot n + D"
        reads[D].valid & pool_count[slice_of(reads[D].cell)] > 0;
      class[c].preference := (s + 1) % SLICES;

      -- The write reaches slice s's data SRAMs in cycle n + 1 + s and the read for
      -- slot n + j in cycle n + j - 2 + s.
      for j: D..AHEAD do
        if reads[j].valid & slice_of(reads[j].cell) = s & j - 2 = 1 then
          error "data SRAM gets a write and a read in one cycle";
        end;
      end;
      pool_count[s] := pool_count[s] - 1;
      x := pool[s][pool_count[s]];
      undefine pool[s][pool_count[s]];
      for j: D..AHEAD do
        assert !(reads[j].valid & reads[j].cell = x) "cell written before its pending read";
      end;
      assert homes(x) = 0 "pool gives out a cell that has another home";

      -- append
      if class[c].tail1 != NONE then
        queue_write(class[c].tail1, class[c].tail2, x);
      end;
      class[c].tail1 := class[c].tail2;
      class[c].tail2 := x;
      list_append(class[c].cells, x);
      if class[c].oldest1 = NONE then
        class[c].oldest1 := x;
      elsif class[c].oldest2 = NONE then
        class[c].oldest2 := x;
      end;

      -- frame bookkeeping
      if arrival >= 2 then
        q := class[c].next_seq;
        class[c].frames[q].length := 1;
        class[c].frames[q].complete := (arrival - 2) % 2 = 0;
        class[c].frames[q].delivered := false;
        class[c].next_seq := plus(q, 1);
        entered := entered + 1;
        ingress_open := !class[c].frames[q].complete;
        if ingress_open then
          ingress_class := c;
        else
          undefine ingress_class;
        end;
      else
        q := plus(class[c].next_seq, MODULUS - 1);
        class[c].frames[q].length := class[c].frames[q].length + 1;
        class[c].frames[q].complete := true;
        ingress_open := false;
        undefine ingress_class;
      end;

      -- bypass when the class has nothing unsent and slot n is free
      if class[c].send + 1 = class[c].cells.length & !reads[0].valid & (active = NONE | active = c) then
        if class[c].send = offset_of(c, q) & distance(q, class[c].ack_seq) >= distance(class[c].sent_limit, class[c].ack_seq) then
          class[c].sent_limit := plus(q, 1);
        end;
        class[c].send := class[c].cells.length;
        class[c].phase := 0;
        class[c].chase_wait := 0;
        if class[c].frames[q].complete then
          class[c].frames[q].delivered := true;
          class[c].reading := false;
          active := NONE;
          if class[c].rewind then
            class[c].rewind := false;
            class[c].send := 0;
          end;
        else
          class[c].reading := true;
          active := c;
        end;
      end;

    end;

    -- descriptor lookup, one cycle from the waiting entry to the loop register
    for k: class_t do
      if class[k].waiting.valid & !class[k].loop.valid then
        class[k].loop := class[k].waiting;
        class[k].waiting.valid := false;
        undefine class[k].waiting.kind;
        undefine class[k].waiting.seq;
      end;
    end;

    -- ACK/NACK register into the class's waiting entry
    if ack != 0 then
      c := ack_class(ack);
      q := ack_seq_in;
      if ack_kind(ack) = NACK then
        nacks := nacks + 1;
      end;
      if !class[c].waiting.valid then
        class[c].waiting.valid := true;
        class[c].waiting.kind := ack_kind(ack);
        class[c].waiting.seq := q;
      else
        d := distance(q, class[c].waiting.seq);
        if (d > 0 & d * 2 < MODULUS) | (d = 0 & ack_kind(ack) = ACK) then
          class[c].waiting.kind := ack_kind(ack);
          class[c].waiting.seq := q;
        end;
      end;
    end;

    in_ready := ready_next;

    -- advance the read slots and the two-cycle link loops
    for j: 0..AHEAD-1 do
      reads[j] := reads[j + 1];
    end;
    undefine reads[D - 1].cell;
    reads[AHEAD].valid := false;
    undefine reads[AHEAD].cell;
    for k: class_t do
      if chase_at_start[k] = 1 then
        class[k].chase_wait := 0;
      end;
    end;
    for g: free_t do
      if walker_at_start[g] then
        free[g].reading := false;
      end;
    end;
  end;
end;

-- checks

invariant "free chain registers match the chain"
  forall f: free_t do
    free[f].tail1 = free[f].cells.cells[free[f].cells.length - 2]
    & free[f].tail2 = free[f].cells.cells[free[f].cells.length - 1]
  end;

invariant "oldest frame registers match the chain"
  forall c: class_t do
    (class[c].cells.length >= 1 -> class[c].oldest1 = class[c].cells.cells[0])
    & (class[c].cells.length = 0 -> class[c].oldest1 = NONE)
    & (class[c].cells.length >= 2 -> class[c].oldest2 = class[c].cells.cells[1])
    & (class[c].cells.length <= 1 -> class[c].oldest2 = NONE)
  end;

invariant "send position inside the chain"
  forall c: class_t do class[c].send <= class[c].cells.length end;

-- Every wait in the pipeline ends by itself except those on free cells. This state
-- has stored frames and no way left to free a cell or to send one.
function no_way_out(): boolean;
begin
  return (exists k: class_t do class[k].cells.length > 0 end)
    & !ingress_open & !in_ready
    & (forall k: class_t do
         class[k].send >= class[k].cells.length
         | (READ_CHECKS_POOLS = 1
            & pool_count[1 - slice_of(class[k].cells.cells[class[k].send])] < 2)
       end)
    & (forall g: free_t do
         free[g].cells.length < 4
         | free[g].second = free[g].tail1 | free[g].second = free[g].tail2
       end)
    & (forall k: class_t do
         (class[k].loop.valid & loop_in_window(k) & loop_blocked(k))
         | (!class[k].loop.valid & !class[k].waiting.valid
            & (outstanding(k) = 0 | !class[k].frames[class[k].ack_seq].delivered))
       end);
end;

invariant "no deadlock"
  !no_way_out();

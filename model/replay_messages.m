-- Replay protocol, message level

const
  EXPRESS_FRAMES: 2;
  PREEMPTABLE_FRAMES: 3;
  FRAMES: 3;
  LOSSES: 2;
  MODULUS: 8;

  -- Numbering starts two below the wrap, so every run crosses it.
  FIRST_SEQ: 6;

  WINDOW: 2;
  LINK_DEPTH: 2;
  BACK_DEPTH: 2;
  EXPRESS: 0;
  PREEMPTABLE: 1;

  -- Set to 0 to keep a pending rewind unchanged when an ACK passes it.
  REWIND_FOLLOWS_ACK: 1;

  -- Set to 0 to let a splice free a frame that is still being read.
  SPLICE_WAITS: 1;

  -- Set to 0 to resume a cut frame from the class's send position.
  OWN_RESUME: 1;

  -- Set to 0 to stop the partner from repeating its ACK or NACK.
  PARTNER_TIMER: 1;

type
  class_t: 0..1;
  seq_t: 0..MODULUS-1;
  frame_t: 0..FRAMES;
  count_t: 0..MODULUS;
  kind_t: enum { ACK, NACK };
  egress_t: enum { IDLE, IN_EXPRESS, IN_PREEMPTABLE };
  assembly_t: enum { NONE, OPEN, CUT };

  cell_t: record
    class: class_t;
    seq: seq_t;
    frame: frame_t;
    first: boolean;
    last: boolean;
    frag_start: boolean;
    frag_end: boolean;
    frag_count: 0..3;
    corrupt: boolean;
  end;

  message_t: record
    kind: kind_t;
    class: class_t;
    seq: seq_t;
  end;

  sender_t: record
    ack_seq: seq_t;
    ack_frame: frame_t;
    next_seq: seq_t;
    next_frame: frame_t;
    sent_limit: seq_t;
    send_seq: seq_t;
    send_frame: frame_t;
    send_cell: 0..1;
    length: array [seq_t] of 1..2;
    held: array [seq_t] of boolean;
    held_frame: array [seq_t] of frame_t;
    rewind: boolean;
    rewind_seq: seq_t;
    rewind_frame: frame_t;
    waiting: boolean;
    waiting_kind: kind_t;
    waiting_seq: seq_t;
  end;

  partner_t: record
    expect_seq: seq_t;
    expect_frame: frame_t;
    assembly: assembly_t;
    assembly_seq: seq_t;
    assembly_frame: frame_t;
    assembly_corrupt: boolean;
    nack_owed: boolean;
    timer: boolean;
  end;

var
  sender: array [class_t] of sender_t;
  egress: egress_t;
  suspended: boolean;
  resume_seq: seq_t;
  resume_frame: frame_t;

  out_full: boolean;
  out_cell: cell_t;
  out_cuttable: boolean;

  link: array [0..LINK_DEPTH-1] of cell_t;
  link_count: 0..LINK_DEPTH;
  back: array [0..BACK_DEPTH-1] of message_t;
  back_count: 0..BACK_DEPTH;

  partner: array [class_t] of partner_t;
  losses: 0..LOSSES;

-- modulo arithmetic on sequence numbers

function distance(later: seq_t; earlier: seq_t): count_t;
begin
  return (later + MODULUS - earlier) % MODULUS;
end;

function plus_one(s: seq_t): seq_t;
begin
  return (s + 1) % MODULUS;
end;

function minus_one(s: seq_t): seq_t;
begin
  return (s + MODULUS - 1) % MODULUS;
end;

function within(s: seq_t; low: seq_t; high: seq_t): boolean;
begin
  return distance(s, low) <= distance(high, low);
end;

-- sender state queries

function frames_of(c: class_t): frame_t;
begin
  if c = EXPRESS then
    return EXPRESS_FRAMES;
  else
    return PREEMPTABLE_FRAMES;
  end;
end;

function has_frame(c: class_t): boolean;
begin
  return distance(sender[c].send_seq, sender[c].ack_seq)
       < distance(sender[c].next_seq, sender[c].ack_seq);
end;

-- the class has a frame on the egress at its send position
function mid_frame(c: class_t): boolean;
begin
  if c = EXPRESS then
    return egress = IN_EXPRESS;
  else
    return egress = IN_PREEMPTABLE | (suspended & OWN_RESUME = 0);
  end;
end;

-- the class has a frame on the egress or cut
function in_frame(c: class_t): boolean;
begin
  if c = EXPRESS then
    return egress = IN_EXPRESS;
  else
    return egress = IN_PREEMPTABLE | suspended;
  end;
end;

function open_frame_seq(c: class_t): seq_t;
begin
  if c = PREEMPTABLE & suspended then
    return resume_seq;
  else
    return sender[c].send_seq;
  end;
end;

-- the frame on the egress or cut lies in [ack_seq, upto]
function reading_covered(c: class_t; upto: seq_t): boolean;
begin
  return SPLICE_WAITS = 1
       & in_frame(c)
       & within(open_frame_seq(c), sender[c].ack_seq, upto);
end;

-- The partner's timer fires once after each step of progress (a frame delivered or
-- freed, or a loss), so a state that makes no progress without it ends stuck and is
-- reported as a deadlock.
procedure arm_timers();
begin
  for c: class_t do
    partner[c].timer := true;
  end;
end;

-- link to the partner

procedure push_back(kind: kind_t; c: class_t; s: seq_t);
begin
  assert back_count < BACK_DEPTH "partner answers with no room on the link";
  back[back_count].kind := kind;
  back[back_count].class := c;
  back[back_count].seq := s;
  back_count := back_count + 1;
end;

procedure pop_link();
begin
  for i: 0..LINK_DEPTH-2 do
    link[i] := link[i+1];
  end;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
end;

procedure pop_back();
begin
  for i: 0..BACK_DEPTH-2 do
    back[i] := back[i+1];
  end;
  undefine back[BACK_DEPTH-1];
  back_count := back_count - 1;
end;

-- read one cell out of storage into the output register

procedure read_cell(c: class_t; s: seq_t; f: frame_t; index: 0..1; frag_start: boolean; frag_count: 0..3);
begin
  assert sender[c].held[s] "cell read from freed storage";
  assert sender[c].held_frame[s] = f "cell read from storage of another frame";
  out_full := true;
  out_cell.class := c;
  out_cell.seq := s;
  out_cell.frame := f;
  out_cell.first := index = 0;
  out_cell.last := index + 1 = sender[c].length[s];
  out_cell.frag_start := frag_start;
  out_cell.frag_end := false;
  out_cell.frag_count := frag_count;
  out_cell.corrupt := false;
  out_cuttable := c = PREEMPTABLE & !out_cell.last;
  if index = 0 & distance(s, sender[c].ack_seq) >= distance(sender[c].sent_limit, sender[c].ack_seq) then
    sender[c].sent_limit := plus_one(s);
  end;
end;

-- move the class's send position after a frame's last cell
procedure end_of_frame(c: class_t);
begin
  if sender[c].rewind then
    sender[c].send_seq := sender[c].rewind_seq;
    sender[c].send_frame := sender[c].rewind_frame;
    sender[c].rewind := false;
    undefine sender[c].rewind_seq;
    undefine sender[c].rewind_frame;
  else
    sender[c].send_seq := plus_one(sender[c].send_seq);
    sender[c].send_frame := sender[c].send_frame + 1;
  end;
  sender[c].send_cell := 0;
end;

-- free frames ack_seq .. upto
procedure splice(c: class_t; upto: seq_t);
var
  count: count_t;
  s: seq_t;
  send_behind: boolean;
  rewind_behind: boolean;
begin
  count := distance(upto, sender[c].ack_seq) + 1;
  send_behind := distance(sender[c].send_seq, sender[c].ack_seq) < count;
  rewind_behind := sender[c].rewind & distance(sender[c].rewind_seq, sender[c].ack_seq) < count;
  s := sender[c].ack_seq;
  for i: 1..MODULUS do
    if i <= count then
      assert sender[c].held[s] "splice of a frame that is not held";
      assert sender[c].held_frame[s] < partner[c].expect_frame "frame freed before the partner has it";
      sender[c].held[s] := false;
      undefine sender[c].held_frame[s];
      undefine sender[c].length[s];
      s := plus_one(s);
    end;
  end;
  sender[c].ack_seq := s;
  sender[c].ack_frame := sender[c].ack_frame + count;
  arm_timers();
  assert send_behind = (sender[c].send_frame < sender[c].ack_frame) "send position compare disagrees with the frame numbers";

  -- an ACK that passes the send position moves it to the new oldest frame
  if send_behind & !mid_frame(c) then
    cover "ACK passes the send position" true;
    sender[c].send_seq := sender[c].ack_seq;
    sender[c].send_frame := sender[c].ack_frame;
    sender[c].send_cell := 0;
  end;

  -- a pending rewind that the ACK passes moves with it
  cover "ACK passes a pending rewind" rewind_behind;
  if rewind_behind & REWIND_FOLLOWS_ACK = 1 then
    sender[c].rewind_seq := sender[c].ack_seq;
    sender[c].rewind_frame := sender[c].ack_frame;
  end;
end;

-- a cell of frame f or older of the class is still on its way to the partner
function crossing(c: class_t; f: frame_t): boolean;
begin
  return (out_full & out_cell.class = c & out_cell.frame <= f)
       | exists i: 0..LINK_DEPTH-1 do
           i < link_count & link[i].class = c & link[i].frame <= f
         end;
end;

-- apply a waiting ACK or NACK in the acknowledge loop
procedure apply_waiting(c: class_t);
var
  s: seq_t;
begin
  s := sender[c].waiting_seq;
  if sender[c].waiting_kind = ACK then
    if distance(s, sender[c].ack_seq) < distance(sender[c].sent_limit, sender[c].ack_seq) then
      cover "ACK crosses a cell of a frame it frees" crossing(c, sender[c].ack_frame + distance(s, sender[c].ack_seq));
      splice(c, s);
    end;
  else
    if within(s, sender[c].ack_seq, sender[c].sent_limit) then
      cover "NACK while the class's frame is cut" c = PREEMPTABLE & suspended;
      cover "NACK while the class's frame is on the egress" mid_frame(c);
      cover "NACK repeated after its replay started" s = sender[c].ack_seq & (sender[c].send_seq != s | mid_frame(c));
      if s != sender[c].ack_seq then
        splice(c, minus_one(s));
      end;
      if in_frame(c) & (OWN_RESUME = 1 | !suspended | c = EXPRESS) then
        sender[c].rewind := true;
        sender[c].rewind_seq := s;
        sender[c].rewind_frame := sender[c].ack_frame;
      else
        sender[c].send_seq := s;
        sender[c].send_frame := sender[c].ack_frame;
        sender[c].send_cell := 0;
      end;
    end;
  end;
  sender[c].waiting := false;
  undefine sender[c].waiting_kind;
  undefine sender[c].waiting_seq;
end;

function waiting_blocked(c: class_t): boolean;
var
  s: seq_t;
begin
  s := sender[c].waiting_seq;
  if sender[c].waiting_kind = ACK then
    return distance(s, sender[c].ack_seq) < distance(sender[c].sent_limit, sender[c].ack_seq)
         & reading_covered(c, s);
  else
    return within(s, sender[c].ack_seq, sender[c].sent_limit)
         & s != sender[c].ack_seq
         & reading_covered(c, minus_one(s));
  end;
end;

-- partner side

procedure partner_finish(c: class_t);
var
  d: count_t;
  s: seq_t;
  f: frame_t;
begin
  s := partner[c].assembly_seq;
  f := partner[c].assembly_frame;
  if partner[c].assembly_corrupt then
    partner[c].nack_owed := true;
    push_back(NACK, c, partner[c].expect_seq);
  else
    d := distance(s, partner[c].expect_seq);
    if d = 0 then
      assert f = partner[c].expect_frame "frame delivered out of order or twice";
      partner[c].expect_seq := plus_one(s);
      partner[c].expect_frame := partner[c].expect_frame + 1;
      partner[c].nack_owed := false;
      arm_timers();
      push_back(ACK, c, s);
    elsif d * 2 < MODULUS then
      assert f > partner[c].expect_frame "frame ahead of the partner has a stale number";
      partner[c].nack_owed := true;
      push_back(NACK, c, partner[c].expect_seq);
    else
      assert f < partner[c].expect_frame "frame behind the partner has a stale number";
      push_back(ACK, c, minus_one(partner[c].expect_seq));
    end;
  end;
  partner[c].assembly := NONE;
  undefine partner[c].assembly_seq;
  undefine partner[c].assembly_frame;
  partner[c].assembly_corrupt := false;
end;

procedure partner_receive(x: cell_t);
var
  c: class_t;
begin
  c := x.class;
  switch partner[c].assembly
  case NONE:
    if !x.first then
      error "continuation cell without a frame start";
    end;
    partner[c].assembly_seq := x.seq;
    partner[c].assembly_frame := x.frame;
    partner[c].assembly_corrupt := x.corrupt;
    if x.last then
      partner_finish(c);
    elsif x.frag_end then
      partner[c].assembly := CUT;
    else
      partner[c].assembly := OPEN;
    end;
  case OPEN:
    if x.first | x.frag_start then
      error "frame start inside an open frame";
    end;
    if x.frame != partner[c].assembly_frame & !x.corrupt then
      error "cell of another frame inside an open frame";
    end;
    partner[c].assembly_corrupt := partner[c].assembly_corrupt | x.corrupt;
    assert x.last "frame longer than two cells";
    partner_finish(c);
  case CUT:
    if x.first | !x.frag_start | x.frag_count != 1 then
      error "cut frame not resumed by its next fragment";
    end;
    if x.frame != partner[c].assembly_frame & !x.corrupt then
      error "resumed fragment belongs to another frame";
    end;
    partner[c].assembly_corrupt := partner[c].assembly_corrupt | x.corrupt;
    assert x.last "frame longer than two cells";
    partner_finish(c);
  end;
end;

-- start state

startstate "reset"
begin
  for c: class_t do
    sender[c].ack_seq := FIRST_SEQ;
    sender[c].ack_frame := 0;
    sender[c].next_seq := FIRST_SEQ;
    sender[c].next_frame := 0;
    sender[c].sent_limit := FIRST_SEQ;
    sender[c].send_seq := FIRST_SEQ;
    sender[c].send_frame := 0;
    sender[c].send_cell := 0;
    for s: seq_t do
      undefine sender[c].length[s];
      sender[c].held[s] := false;
      undefine sender[c].held_frame[s];
    end;
    sender[c].rewind := false;
    undefine sender[c].rewind_seq;
    undefine sender[c].rewind_frame;
    sender[c].waiting := false;
    undefine sender[c].waiting_kind;
    undefine sender[c].waiting_seq;

    partner[c].expect_seq := FIRST_SEQ;
    partner[c].expect_frame := 0;
    partner[c].assembly := NONE;
    undefine partner[c].assembly_seq;
    undefine partner[c].assembly_frame;
    partner[c].assembly_corrupt := false;
    partner[c].nack_owed := false;
    partner[c].timer := false;
  end;
  egress := IDLE;
  suspended := false;
  undefine resume_seq;
  undefine resume_frame;
  out_full := false;
  undefine out_cell;
  out_cuttable := false;
  undefine link;
  link_count := 0;
  undefine back;
  back_count := 0;
  losses := 0;
end;

-- ingress: a whole frame is stored

ruleset c: class_t; length: 1..2 do
  rule "frame enters"
    sender[c].next_frame < frames_of(c)
    & distance(sender[c].next_seq, sender[c].ack_seq) < WINDOW
  ==>
  var
    s: seq_t;
  begin
    s := sender[c].next_seq;
    assert !sender[c].held[s] "storage of a held frame reused";
    sender[c].held[s] := true;
    sender[c].held_frame[s] := sender[c].next_frame;
    sender[c].length[s] := length;
    sender[c].next_seq := plus_one(s);
    sender[c].next_frame := sender[c].next_frame + 1;
  end;
end;

-- egress: choose the next cell in the order of service

rule "egress reads a cell"
  !out_full
  & (egress != IDLE | has_frame(EXPRESS) | suspended | has_frame(PREEMPTABLE))
==>
var
  c: class_t;
begin
  if egress = IN_EXPRESS then
    c := EXPRESS;
    read_cell(c, sender[c].send_seq, sender[c].send_frame, 1, false, 0);
    egress := IDLE;
    end_of_frame(c);
  elsif egress = IN_PREEMPTABLE then
    c := PREEMPTABLE;
    read_cell(c, sender[c].send_seq, sender[c].send_frame, 1, false, 0);
    egress := IDLE;
    end_of_frame(c);
  elsif has_frame(EXPRESS) then
    c := EXPRESS;
    read_cell(c, sender[c].send_seq, sender[c].send_frame, 0, false, 0);
    if out_cell.last then
      end_of_frame(c);
    else
      sender[c].send_cell := 1;
      egress := IN_EXPRESS;
    end;
  elsif suspended then
    c := PREEMPTABLE;
    suspended := false;
    cover "cut frame resumed" true;
    if OWN_RESUME = 1 then
      read_cell(c, resume_seq, resume_frame, 1, true, 1);
      if sender[c].rewind then
        end_of_frame(c);
      end;
    else
      read_cell(c, sender[c].send_seq, sender[c].send_frame, 1, true, 1);
      end_of_frame(c);
    end;
    undefine resume_seq;
    undefine resume_frame;
  else
    c := PREEMPTABLE;
    read_cell(c, sender[c].send_seq, sender[c].send_frame, 0, false, 0);
    if out_cell.last then
      end_of_frame(c);
    else
      sender[c].send_cell := 1;
      egress := IN_PREEMPTABLE;
    end;
  end;
end;

-- egress: send the output register, cutting a preemptable frame for a waiting express one

rule "egress sends a cell"
  out_full & link_count < LINK_DEPTH
==>
begin
  if out_cuttable & egress = IN_PREEMPTABLE & has_frame(EXPRESS) then
    out_cell.frag_end := true;
    suspended := true;
    resume_seq := sender[PREEMPTABLE].send_seq;
    resume_frame := sender[PREEMPTABLE].send_frame;
    egress := IDLE;
    if OWN_RESUME = 1 then
      sender[PREEMPTABLE].send_seq := plus_one(resume_seq);
      sender[PREEMPTABLE].send_frame := resume_frame + 1;
      sender[PREEMPTABLE].send_cell := 0;
    end;
  end;
  link[link_count] := out_cell;
  link_count := link_count + 1;
  out_full := false;
  undefine out_cell;
  out_cuttable := false;
end;

-- The partner receives a cell, which the link may corrupt. It takes a cell only
-- when it has room to answer, so answers are lost only by the link.

ruleset corrupt: boolean do
  rule "partner receives a cell"
    link_count > 0 & back_count < BACK_DEPTH & (!corrupt | losses < LOSSES)
  ==>
  var
    x: cell_t;
  begin
    x := link[0];
    pop_link();
    if corrupt then
      x.corrupt := true;
      losses := losses + 1;
      arm_timers();
    end;
    partner_receive(x);
  end;
end;

-- the partner repeats its ACK or NACK when the link is quiet

ruleset c: class_t do
  rule "partner timer"
    PARTNER_TIMER = 1 & partner[c].timer
    & link_count = 0 & back_count = 0 & !out_full
    & (partner[c].nack_owed | partner[c].expect_frame > 0)
  ==>
  begin
    partner[c].timer := false;
    if partner[c].nack_owed then
      push_back(NACK, c, partner[c].expect_seq);
    else
      push_back(ACK, c, minus_one(partner[c].expect_seq));
    end;
  end;
end;

rule "link loses an ACK or NACK"
  back_count > 0 & losses < LOSSES
==>
begin
  pop_back();
  losses := losses + 1;
  arm_timers();
end;

-- ACK/NACK enters the class's waiting entry

rule "ACK or NACK arrives"
  back_count > 0
==>
var
  m: message_t;
  d: count_t;
begin
  m := back[0];
  pop_back();
  if !sender[m.class].waiting then
    sender[m.class].waiting := true;
    sender[m.class].waiting_kind := m.kind;
    sender[m.class].waiting_seq := m.seq;
  else
    d := distance(m.seq, sender[m.class].waiting_seq);
    assert d * 2 != MODULUS "sequence comparison is ambiguous";
    if (d > 0 & d * 2 < MODULUS) | (d = 0 & m.kind = ACK) then
      sender[m.class].waiting_kind := m.kind;
      sender[m.class].waiting_seq := m.seq;
    end;
  end;
end;

ruleset c: class_t do
  rule "acknowledge loop"
    sender[c].waiting & !waiting_blocked(c)
  ==>
  begin
    apply_waiting(c);
  end;
end;

-- checks

invariant "send position inside the stored frames"
  forall c: class_t do
    sender[c].send_frame >= sender[c].ack_frame
    & sender[c].send_frame <= sender[c].next_frame
  end;

invariant "window holds at most WINDOW frames"
  forall c: class_t do
    sender[c].next_frame - sender[c].ack_frame <= WINDOW
  end;

invariant "partner never ahead of the sender"
  forall c: class_t do
    partner[c].expect_frame <= sender[c].next_frame
    & sender[c].ack_frame <= partner[c].expect_frame
  end;

cover "ACK waits for a frame being read"
  exists c: class_t do
    sender[c].waiting & waiting_blocked(c)
  end;

-- the finished state is the only one allowed to have nothing left to do

function finished(): boolean;
begin
  return forall c: class_t do
    sender[c].ack_frame = frames_of(c) & partner[c].expect_frame = frames_of(c)
  end;
end;

rule "finished"
  finished()
==>
begin
end;

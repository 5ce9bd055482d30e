-- Descriptor SRAM pairs, cycle by cycle

const
  MODULUS: 4;

  -- Set to 0 to let a descriptor read go while the write buffer drains.
  DESCRIPTOR_HOLDS_READ: 1;

  -- Cycles in a row that a read may be held by writes, and that a lookup may
  -- wait in all.
  HOLD_LIMIT: 2;
  LOOKUP_WAIT_LIMIT: 3;

type
  class_t: 0..1;
  memory_t: 0..1;
  seq_t: 0..MODULUS-1;
  kind_t: enum { ACK, NACK };

  lookup_r: record
    valid: boolean;
    kind: kind_t;
    seq: seq_t;
    held: 0..HOLD_LIMIT;
    wait: 0..LOOKUP_WAIT_LIMIT;
  end;

  buffer_r: record
    valid: boolean;
    half: 0..1;
    row: 0..MODULUS/2-1;
  end;

var
  row_version: array [memory_t] of array [0..1] of array [0..MODULUS/2-1] of 0..1;
  row_latest: array [memory_t] of array [0..1] of array [0..MODULUS/2-1] of 0..1;
  buffer: array [memory_t] of buffer_r;
  buffer_version: array [memory_t] of 0..1;
  write_seq: array [class_t] of seq_t;
  lookup: array [class_t] of lookup_r;
  last_winner: array [memory_t] of class_t;
  wrote_last: array [memory_t] of boolean;
  read_last: array [memory_t] of boolean;

function plus(s: seq_t; n: 0..MODULUS): seq_t;
begin
  return (s + n) % MODULUS;
end;

-- SRAM k holds class k's even frames and class k XOR 1's odd ones
function memory_of(c: class_t; s: seq_t): memory_t;
begin
  if s % 2 = 0 then
    return c;
  else
    return 1 - c;
  end;
end;

startstate "empty"
begin
  undefine row_version;
  undefine row_latest;
  for m: memory_t do
    buffer[m].valid := false;
    undefine buffer[m].half;
    undefine buffer[m].row;
    last_winner[m] := 0;
    wrote_last[m] := false;
    read_last[m] := false;
  end;
  undefine buffer_version;
  for k: class_t do
    write_seq[k] := 0;
    lookup[k].valid := false;
    undefine lookup[k].kind;
    undefine lookup[k].seq;
    lookup[k].held := 0;
    lookup[k].wait := 0;
  end;
end;

-- Each cycle at most one class writes a
-- descriptor (one append a cycle), and a class's writes alternate between its two
-- SRAMs. ACK lookups read one row and NACK lookups one row in each SRAM of the pair.

function row_of(c: class_t; s: seq_t): 0..MODULUS/2-1;
begin
  return s / 2;
end;

function lookup_needs(c: class_t; m: memory_t): boolean;
var
  s: seq_t;
begin
  s := lookup[c].seq;
  if lookup[c].kind = ACK then
    return memory_of(c, s) = m;
  else
    return memory_of(c, s) = m | memory_of(c, plus(s, MODULUS - 1)) = m;
  end;
end;

function row_written(c: class_t; s: seq_t): boolean;
begin
  return !isundefined(row_latest[memory_of(c, s)][s % 2][row_of(c, s)]);
end;

-- the read of one descriptor returns its latest write
procedure check_row(c: class_t; s: seq_t);
var
  m: memory_t;
  v: 0..1;
begin
  m := memory_of(c, s);
  if buffer[m].valid & buffer[m].half = s % 2 & buffer[m].row = row_of(c, s) then
    v := buffer_version[m];
    cover "descriptor read forwarded from the write buffer" true;
  else
    v := row_version[m][s % 2][row_of(c, s)];
  end;
  assert v = row_latest[m][s % 2][row_of(c, s)] "descriptor read misses the latest write";
end;

-- writer 0 is none, else class writer - 1 writes its next descriptor
-- ack 0 is none, else kind, class and sequence of a new lookup
ruleset writer: 0..2; ack: 0..2*2*MODULUS do
  rule "descriptor cycle"
    (ack = 0
       | (!lookup[((ack - 1) / MODULUS) % 2].valid
          & row_written(((ack - 1) / MODULUS) % 2, (ack - 1) % MODULUS)
          & ((ack - 1) / (2 * MODULUS) = 0
             | row_written(((ack - 1) / MODULUS) % 2, plus((ack - 1) % MODULUS, MODULUS - 1)))))
  ==>
  var
    c: class_t;
    s: seq_t;
    m: memory_t;
    w: memory_t;
    write: array [memory_t] of boolean;
    half: array [memory_t] of 0..1;
    row: array [memory_t] of 0..MODULUS/2-1;
    version: array [memory_t] of 0..1;
    blocked: array [memory_t] of boolean;
    granted: array [memory_t] of boolean;
    order: array [0..1] of class_t;
    accesses: 0..2;
  begin
    for n: memory_t do
      write[n] := false;
      granted[n] := false;
      undefine half[n];
      undefine row[n];
      undefine version[n];
    end;

    -- the write of this cycle
    if writer > 0 then
      c := writer - 1;
      s := write_seq[c];
      w := memory_of(c, s);
      write[w] := true;
      half[w] := s % 2;
      row[w] := row_of(c, s);
      if isundefined(row_latest[w][s % 2][row_of(c, s)]) then
        version[w] := 0;
      else
        version[w] := 1 - row_latest[w][s % 2][row_of(c, s)];
      end;
      write_seq[c] := plus(s, 1);
    end;

    -- a second write to a full buffer holds that cycle's reads
    for n: memory_t do
      blocked[n] := write[n] & buffer[n].valid & DESCRIPTOR_HOLDS_READ = 1;
    end;

    -- lookups: the one that has waited longer first, else the class that lost
    -- last time
    if lookup[1].valid & (!lookup[0].valid | lookup[1].wait > lookup[0].wait) then
      order[0] := 1;
    elsif lookup[0].valid & (!lookup[1].valid | lookup[0].wait > lookup[1].wait) then
      order[0] := 0;
    else
      order[0] := 1 - last_winner[0];
    end;
    order[1] := 1 - order[0];
    for i: 0..1 do
      c := order[i];
      if lookup[c].valid then
        if exists n: memory_t do lookup_needs(c, n) & blocked[n] end then
          assert lookup[c].held < HOLD_LIMIT "descriptor read held by writes too many cycles in a row";
          cover "descriptor read held by a second write" true;
          cover "descriptor read held two cycles in a row" lookup[c].held = 1;
          cover "two writes to one descriptor SRAM in consecutive cycles with reads in both"
            exists n: memory_t do lookup_needs(c, n) & blocked[n] & wrote_last[n] & read_last[n] end;
          lookup[c].held := lookup[c].held + 1;
          assert lookup[c].wait < LOOKUP_WAIT_LIMIT "descriptor lookup waits too long";
          lookup[c].wait := lookup[c].wait + 1;
        elsif exists n: memory_t do lookup_needs(c, n) & granted[n] end then
          cover "descriptor lookup waits for the other class" true;
          lookup[c].held := 0;
          assert lookup[c].wait < LOOKUP_WAIT_LIMIT "descriptor lookup waits too long";
          lookup[c].wait := lookup[c].wait + 1;
        else
          cover "held descriptor read goes after its hold" lookup[c].held > 0;
          for n: memory_t do
            if lookup_needs(c, n) then
              granted[n] := true;
              last_winner[n] := c;
            end;
          end;
          check_row(c, lookup[c].seq);
          if lookup[c].kind = NACK then
            check_row(c, plus(lookup[c].seq, MODULUS - 1));
          end;
          lookup[c].valid := false;
          undefine lookup[c].kind;
          undefine lookup[c].seq;
          lookup[c].held := 0;
          lookup[c].wait := 0;
        end;
      end;
    end;
    last_winner[1] := last_winner[0];

    -- SRAM and buffer
    for n: memory_t do
      accesses := 0;
      if granted[n] then
        accesses := accesses + 1;
      end;
      if write[n] & buffer[n].valid then
        row_version[n][buffer[n].half][buffer[n].row] := buffer_version[n];
        accesses := accesses + 1;
      elsif !write[n] & buffer[n].valid & !granted[n] then
        row_version[n][buffer[n].half][buffer[n].row] := buffer_version[n];
        buffer[n].valid := false;
        undefine buffer[n].half;
        undefine buffer[n].row;
        undefine buffer_version[n];
        accesses := accesses + 1;
      end;
      assert accesses <= 1 "descriptor SRAM gets two accesses in a cycle";
      if write[n] then
        buffer[n].valid := true;
        buffer[n].half := half[n];
        buffer[n].row := row[n];
        buffer_version[n] := version[n];
        row_latest[n][half[n]][row[n]] := version[n];
      end;
      wrote_last[n] := write[n];
      read_last[n] := granted[n];
    end;

    -- new lookup from the ACK input register
    if ack != 0 then
      c := ((ack - 1) / MODULUS) % 2;
      lookup[c].valid := true;
      if (ack - 1) / (2 * MODULUS) = 0 then
        lookup[c].kind := ACK;
      else
        lookup[c].kind := NACK;
      end;
      lookup[c].seq := (ack - 1) % MODULUS;
    end;
  end;
end;


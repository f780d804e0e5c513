const
  TILES : 3;
  BEATS : 3;
  DEPTH : 2;
  PIPE : 3;
  SKIP_MAX : 2;
  QUEUE : 3;

  -- faulty designs, chosen by the makefile through VARIANT
  EARLY_CLEAR : 1;
  FORWARD_FIRST : 2;
  CREDIT_ON_ACCEPT : 3;
  DEEP_RECEIVER : 4;
  STUCK_FULL : 5;
  RESEND : 6;
  DROP_ON_STALL : 7;
  LATE_HEADER : 8;
  SET_AT_LOAD : 9;
  VARIANT : 0;

type
  tile_id : 0..TILES-1;
  beat_index : 0..BEATS-1;
  own_index : 0..BEATS;
  parity : 0..1;
  skip_count : 0..SKIP_MAX;
  slot : 0..QUEUE;
  decision : enum { TAKE, SKIP };
  path : enum { NONE, OWN, FORWARD };

  beat : record
    source : tile_id;
    index : beat_index;
    seq : parity;
    skip : skip_count;
  end;

  queue : record
    entry : array [0..QUEUE-1] of beat;
    count : slot;
  end;

var
  -- tiles and their ring nodes
  tile : array [tile_id] of record
    own : own_index;
    seq : parity;
    skips : skip_count;
    header_skip : skip_count;
    forwarding : boolean;
    sent : boolean;
  end;

  -- hop h runs from tile h to node h+1, the last hop to the receiver
  hop : array [tile_id] of record
    credit : slot;
    returning : slot;
    buffer : queue;
  end;

  -- trigger unit
  pipe : record
    entry : array [0..PIPE-1] of decision;
    count : 0..PIPE;
  end;
  in_flight : boolean;
  snapshot : parity;

  -- receiver and packer
  packets : 0..TILES;
  all_received : boolean;
  timestamp : parity;
  fifo_full : boolean;

  -- order checker at the receiver
  expect : record
    source : tile_id;
    index : beat_index;
    seq : parity;
    skip : skip_count;
  end;

function capacity(h : tile_id) : slot;
begin
  if h = TILES-1 & VARIANT = DEEP_RECEIVER then
    return BEATS;
  end;
  return DEPTH;
end;

procedure push(h : tile_id; b : beat);
begin
  alias q : hop[h].buffer do
    assert q.count < capacity(h) "input buffer overflow";
    q.entry[q.count] := b;
    q.count := q.count + 1;
  end;
end;

procedure pop(h : tile_id);
begin
  alias q : hop[h].buffer do
    for i : 1..QUEUE-1 do
      if i < q.count then
        q.entry[i-1] := q.entry[i];
      end;
    end;
    undefine q.entry[q.count-1];
    q.count := q.count - 1;
  end;
end;

function choice(h : tile_id) : path;
var
  upstream : boolean;
begin
  upstream := h > 0 & hop[h-1].buffer.count > 0;
  alias t : tile[h] do
    if t.forwarding then
      if upstream then return FORWARD; end;
      return NONE;
    end;
    if t.own > 0 & t.own < BEATS then
      return OWN;
    end;
    if t.own = 0 & !(VARIANT = FORWARD_FIRST & upstream) then
      return OWN;
    end;
    if upstream then
      return FORWARD;
    end;
    return NONE;
  end;
end;

-- receiver input
procedure accept(b : beat);
begin
  assert in_flight "beat outside a snapshot";
  assert b.source = expect.source "packets out of order or interleaved";
  assert b.index = expect.index "beat lost, repeated or out of order";
  assert b.seq = expect.seq "beat of another snapshot";

  if b.index = 0 then
    if b.source = TILES-1 then
      expect.skip := b.skip;
    else
      assert b.skip = expect.skip "tiles report different skip counts";
    end;
  end;

  if b.index < BEATS-1 then
    expect.index := b.index + 1;
  elsif b.source > 0 then
    expect.source := b.source - 1;
    expect.index := 0;
  else
    expect.source := TILES-1;
    expect.index := 0;
    expect.seq := 1 - expect.seq;
    undefine expect.skip;
  end;

  if VARIANT = EARLY_CLEAR then
    if b.index = 0 then
      packets := packets + 1;
    end;
  elsif b.index = BEATS-1 then
    packets := packets + 1;
  end;
  if packets = TILES then
    all_received := true;
    packets := 0;
  end;

  if VARIANT = CREDIT_ON_ACCEPT then
    hop[TILES-1].returning := hop[TILES-1].returning + 1;
  end;
end;

procedure send(h : tile_id; b : beat);
begin
  hop[h].credit := hop[h].credit - 1;
  push(h, b);
  if h = TILES-1 then
    accept(b);
  end;
end;

startstate
begin
  for h : tile_id do
    tile[h].own := BEATS;
    tile[h].seq := 1;
    tile[h].skips := 0;
    undefine tile[h].header_skip;
    tile[h].forwarding := false;
    tile[h].sent := false;
    hop[h].credit := capacity(h);
    hop[h].returning := 0;
    undefine hop[h].buffer.entry;
    hop[h].buffer.count := 0;
  end;
  undefine pipe.entry;
  pipe.count := 0;
  in_flight := false;
  snapshot := 0;
  packets := 0;
  all_received := false;
  undefine timestamp;
  fifo_full := false;
  expect.source := TILES-1;
  expect.index := 0;
  expect.seq := 0;
  undefine expect.skip;
end;

-- trigger decision
rule "trigger"
  pipe.count < PIPE
==>
begin
  if in_flight then
    pipe.entry[pipe.count] := SKIP;
  else
    pipe.entry[pipe.count] := TAKE;
    if VARIANT != SET_AT_LOAD then
      in_flight := true;
    end;
    timestamp := snapshot;
    snapshot := 1 - snapshot;
  end;
  pipe.count := pipe.count + 1;
end;

-- every tile registers the decision on the same edge
rule "decision reaches the tiles"
  pipe.count > 0
==>
begin
  for h : tile_id do
    alias t : tile[h] do
      if pipe.entry[0] = TAKE then
        assert t.own = BEATS "take reaches a draining tile";
        in_flight := true;
        t.own := 0;
        t.seq := 1 - t.seq;
        t.sent := false;
        if VARIANT != LATE_HEADER then
          t.header_skip := t.skips;
          t.skips := 0;
        end;
      elsif t.skips < SKIP_MAX then
        t.skips := t.skips + 1;
      end;
    end;
  end;
  for i : 1..PIPE-1 do
    if i < pipe.count then
      pipe.entry[i-1] := pipe.entry[i];
    end;
  end;
  undefine pipe.entry[pipe.count-1];
  pipe.count := pipe.count - 1;
end;

ruleset h : tile_id do

  rule "send own beat"
    hop[h].credit > 0 & choice(h) = OWN
  ==>
  var
    b : beat;
  begin
    alias t : tile[h] do
      b.source := h;
      b.index := t.own;
      b.seq := t.seq;
      if t.own = 0 then
        assert !t.sent "packet leaves its tile twice for one take";
        if VARIANT = LATE_HEADER then
          b.skip := t.skips;
          t.skips := 0;
        else
          b.skip := t.header_skip;
        end;
      else
        undefine b.skip;
      end;
      if t.own = BEATS-1 then
        t.sent := true;
        undefine t.header_skip;
        if VARIANT = RESEND then
          t.own := 0;
        else
          t.own := BEATS;
        end;
      else
        t.own := t.own + 1;
      end;
    end;
    send(h, b);
  end;

  rule "forward beat"
    hop[h].credit > 0 & choice(h) = FORWARD
  ==>
  var
    b : beat;
  begin
    b := hop[h-1].buffer.entry[0];
    pop(h-1);
    hop[h-1].returning := hop[h-1].returning + 1;
    tile[h].forwarding := b.index < BEATS-1;
    send(h, b);
  end;

  -- faulty node that pops its input while the output has no credit
  rule "drop beat on stall"
    VARIANT = DROP_ON_STALL & hop[h].credit = 0 & choice(h) = FORWARD
  ==>
  begin
    pop(h-1);
    hop[h-1].returning := hop[h-1].returning + 1;
  end;

  rule "credit returns"
    hop[h].returning > 0
  ==>
  begin
    assert hop[h].credit < capacity(h) "credit beyond the buffer depth";
    hop[h].returning := hop[h].returning - 1;
    hop[h].credit := hop[h].credit + 1;
  end;

end;

-- packer takes a beat unless the record fifo is full
rule "receiver pops"
  hop[TILES-1].buffer.count > 0 & !fifo_full
==>
var
  b : beat;
begin
  b := hop[TILES-1].buffer.entry[0];
  if b.index = 0 then
    assert b.seq = timestamp "header packed with the timestamp of another take";
  end;
  pop(TILES-1);
  if VARIANT != CREDIT_ON_ACCEPT then
    hop[TILES-1].returning := hop[TILES-1].returning + 1;
  end;
end;

rule "in-flight flag clears"
  all_received
==>
begin
  in_flight := false;
  all_received := false;
end;

rule "record fifo fills"
  !fifo_full
==>
begin
  fifo_full := true;
end;

rule "record fifo drains"
  fifo_full & VARIANT != STUCK_FULL
==>
begin
  fifo_full := false;
end;

liveness "ring returns to idle"
  !in_flight & forall h : tile_id do tile[h].own = BEATS & hop[h].buffer.count = 0 endforall;

const
  RING_DEPTH : 4;
  OWN_BEATS : 5;
  UP_BEATS : 3;

  -- faulty designs, chosen by the makefile through VARIANT
  LATE_CREDIT : 1;
  FILL_GAPS : 2;
  LOST_CREDIT : 3;
  UNCHECKED_POP : 4;
  CREDIT_AT_WRITE : 5;
  VARIANT : 0;

type
  slot : 0..RING_DEPTH;
  source : enum { OWN, UPSTREAM };
  beat_index : 0..OWN_BEATS-1;
  parity : 0..1;
  path : enum { IDLE, SEND_OWN, SEND_FORWARD };

  beat : record
    origin : source;
    packet : parity;
    index : beat_index;
  end;

var
  -- in full-speed mode the upstream sends and the downstream pops
  -- whenever they can
  full_speed : boolean;

  -- node under test
  buffer : array [0..RING_DEPTH-1] of beat;
  fill : slot;
  credit : slot;
  out_valid : boolean;
  out : beat;
  credit_out : boolean;
  credit_late : boolean;
  own : 0..OWN_BEATS;
  own_packet : parity;
  forwarding : boolean;

  -- upstream node
  up_credit : slot;
  up_valid : boolean;
  up_out : beat;
  up_next : 0..UP_BEATS;
  up_packet : parity;

  -- downstream node
  down_fill : slot;
  down_credit_out : boolean;
  down_credit_late : boolean;

  -- stream checker at the downstream input
  in_packet : boolean;
  current : beat;
  last_packet : array [source] of parity;

function bit(x : boolean) : 0..1;
begin
  if x then return 1; end;
  return 0;
end;

function is_last(b : beat) : boolean;
begin
  if b.origin = OWN then
    return b.index = OWN_BEATS-1;
  end;
  return b.index = UP_BEATS-1;
end;

function arbiter() : path;
begin
  if forwarding then
    if fill > 0 | VARIANT = UNCHECKED_POP then
      return SEND_FORWARD;
    end;
    if VARIANT = FILL_GAPS & own < OWN_BEATS then
      return SEND_OWN;
    end;
    return IDLE;
  end;
  if own < OWN_BEATS then
    return SEND_OWN;
  end;
  if fill > 0 then
    return SEND_FORWARD;
  end;
  return IDLE;
end;

-- the last own beat has left once the downstream node has written it
function draining() : boolean;
begin
  return own < OWN_BEATS | (out_valid & out.origin = OWN & is_last(out));
end;

procedure check(b : beat);
begin
  if in_packet then
    assert b.origin = current.origin & b.packet = current.packet "packets interleaved";
    assert b.index = current.index + 1 "beat lost or repeated";
  else
    assert b.index = 0 "packet without its header";
    assert b.packet != last_packet[b.origin] "packet lost or sent twice";
    last_packet[b.origin] := b.packet;
  end;
  in_packet := !is_last(b);
  if in_packet then
    current := b;
  else
    undefine current;
  end;
end;

ruleset mode : boolean do
  startstate
  begin
    full_speed := mode;
    undefine buffer;
    fill := 0;
    credit := RING_DEPTH;
    out_valid := false;
    undefine out;
    credit_out := false;
    credit_late := false;
    own := OWN_BEATS;
    own_packet := 1;
    forwarding := false;
    up_credit := RING_DEPTH;
    up_valid := false;
    undefine up_out;
    up_next := UP_BEATS;
    up_packet := 1;
    down_fill := 0;
    down_credit_out := false;
    down_credit_late := false;
    in_packet := false;
    undefine current;
    for s : source do
      last_packet[s] := 1;
    end;
  end;
end;

-- one clock edge, with the neighbours' and the trigger's inputs of the
-- cycle before it
ruleset take : boolean; up_start : boolean; up_go : boolean; down_go : boolean do
  rule "clock edge"
    !full_speed | (up_go & down_go)
  ==>
  var
    choice : path;
    send : boolean;
    pop : boolean;
    down_pop : boolean;
    up_send : boolean;
    sent : beat;
    write : boolean;
    returned : boolean;
    up_returned : boolean;
    busy : boolean;
  begin
    -- arbiter and credit check
    busy := draining();
    choice := arbiter();
    send := choice != IDLE & credit > 0;
    pop := send & choice = SEND_FORWARD;
    if full_speed then
      assert send | !(own < OWN_BEATS | forwarding | fill > 0) "bubble in a drain";
    end;

    -- beat for the output register
    if send then
      if choice = SEND_OWN then
        sent.origin := OWN;
        sent.packet := own_packet;
        sent.index := own;
      else
        assert fill > 0 "input buffer underflow";
        sent := buffer[0];
      end;
    end;

    -- downstream node takes the output register into its buffer
    if out_valid then
      assert down_fill < RING_DEPTH "downstream buffer overflow";
      check(out);
    end;
    down_pop := down_fill > 0 & down_go;
    down_fill := down_fill + bit(out_valid) - bit(down_pop);

    -- credit counter
    returned := down_credit_out;
    if VARIANT = LATE_CREDIT then
      down_credit_out := down_credit_late;
      down_credit_late := down_pop;
    else
      down_credit_out := down_pop;
    end;
    if VARIANT = LOST_CREDIT & send & returned then
      credit := credit - 1;
    else
      assert credit + bit(returned) - bit(send) <= RING_DEPTH "credit beyond the buffer depth";
      credit := credit + bit(returned) - bit(send);
    end;

    -- output register
    out_valid := send;
    if send then
      out := sent;
    else
      undefine out;
    end;

    -- input buffer pop and write
    write := up_valid;
    if write then
      assert fill < RING_DEPTH "input buffer overflow";
    end;
    if pop then
      for i : 1..RING_DEPTH-1 do
        if i < fill then
          buffer[i-1] := buffer[i];
        end;
      end;
      undefine buffer[fill-1];
      fill := fill - 1;
    end;
    if write then
      buffer[fill] := up_out;
      fill := fill + 1;
    end;

    -- credit register back to upstream
    up_returned := credit_out;
    if VARIANT = LATE_CREDIT then
      credit_out := credit_late;
      credit_late := pop;
    elsif VARIANT = CREDIT_AT_WRITE then
      credit_out := write;
    else
      credit_out := pop;
    end;

    -- forwarding lock and shadow drain
    if choice = SEND_FORWARD & send then
      forwarding := !is_last(sent);
    end;
    if take & !busy then
      own := 0;
      own_packet := 1 - own_packet;
    elsif choice = SEND_OWN & send then
      own := own + 1;
    end;

    -- upstream node
    if up_next = UP_BEATS & up_start then
      up_next := 0;
      up_packet := 1 - up_packet;
    end;
    up_send := up_next < UP_BEATS & up_credit > 0 & up_go;
    up_credit := up_credit + bit(up_returned) - bit(up_send);
    up_valid := up_send;
    if up_send then
      up_out.origin := UPSTREAM;
      up_out.packet := up_packet;
      up_out.index := up_next;
      if up_next = UP_BEATS-1 then
        up_next := UP_BEATS;
      else
        up_next := up_next + 1;
      end;
    else
      undefine up_out;
    end;
  end;
end;

invariant "credits conserved on the output hop"
  credit + bit(out_valid) + down_fill + bit(down_credit_out) + bit(down_credit_late) = RING_DEPTH;

invariant "credits conserved on the input hop"
  up_credit + bit(up_valid) + fill + bit(credit_out) + bit(credit_late) = RING_DEPTH;

liveness "node returns to idle"
  own = OWN_BEATS & !forwarding & fill = 0 & !out_valid & down_fill = 0 & !up_valid & up_next = UP_BEATS;

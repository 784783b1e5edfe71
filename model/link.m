-- Inula-CLB link protocol: two link ends, their frames and their receive queues

const
  SEQS: 4;
  WINDOW: 2;
  INIT_FRAMES: 2;
  FIELD_MAX: 1;
  QUEUE_DEPTH: 2;
  CHANNEL_DEPTH: 2;
  FAIL_LIMIT: 2;
  FLIT_IDS: 2;
  DISTURBANCES: 2;
  RESET_DISTURBANCES: 1;

  -- Before a reset only end 0 sends flits. Both ways, the run takes far over five minutes.
  FLITS_BOTH_WAYS: false;
  LIMIT_0: 1;
  LIMIT_1: 2;

  -- Rule changes found by this model. Set one to false to see its counterexample.
  FIX_ACK_WHEN_FULL: true;
  FIX_RESET_DRAIN: true;
  FIX_INIT_ACK_CHECK: true;
  FIX_INIT_RESEND: true;
  FIX_NO_INIT_IN_RUN: true;

type
  EndId: 0..1;
  Seq: 0..SEQS-1;
  Slot: 0..WINDOW-1;
  Count: 0..4;
  Int: -16..16;
  QueueIndex: 0..QUEUE_DEPTH-1;
  ChannelIndex: 0..CHANNEL_DEPTH-1;

  -- FLIT_IDS marks a flit sent after a partner reset, FLIT_IDS + 1 a garbage write
  FlitValue: 0..FLIT_IDS+1;

  Kind: enum { INIT_FRAME, SEQ_FRAME, ACK_FRAME };
  LinkState: enum { DOWN, INIT, RUN, FAILED };
  Fault: enum { NO_FAULT, CLEAN_RESET, DIRTY_RESET };

  Frame: record
    kind: Kind;
    seq: Seq;
    has_flit: boolean;
    flit: FlitValue;
    credit: 0..FIELD_MAX;
    ack: Seq;
    nak: boolean;
  end;

  Kept: record
    kind: Kind;
    has_flit: boolean;
    flit: FlitValue;
    credit: 0..FIELD_MAX;
  end;

  ChannelState: record
    count: 0..CHANNEL_DEPTH;
    frames: array [ChannelIndex] of Frame;
  end;

  EndState: record
    state: LinkState;
    cause: 0..6;

    next_seq: Seq;
    acked_seq: Seq;
    replay_on: boolean;
    replay_seq: Seq;
    buffer: array [Slot] of Kept;
    timeouts: 0..FAIL_LIMIT;
    init_acked: boolean;
    far: Count;

    expected_seq: Seq;
    advert_done: boolean;
    ack_owed: boolean;
    nak_owed: boolean;
    nak_out: boolean;
    returns: Count;

    queue: array [QueueIndex] of FlitValue;
    used: 0..QUEUE_DEPTH;
    pending: boolean;

    send_id: 0..FLIT_IDS-1;
    take_id: 0..FLIT_IDS-1;
  end;

var
  side: array [EndId] of EndState;

  -- channel[r] carries the frames that end r sends
  channel: array [EndId] of ChannelState;
  disturbances: 0..DISTURBANCES;
  fault: Fault;
  reset_end: EndId;
  flits_sent: array [EndId] of boolean;
  flits_accepted: boolean;
  probe_sent: boolean;

-- helpers

function Limit(r: EndId): Count;
begin
  if r = 0 then return LIMIT_0; else return LIMIT_1; endif;
end;

function Advert(r: EndId; i: Int): Count;
var v: Int;
begin
  v := Limit(r) - FIELD_MAX * i;
  if v < 0 then return 0; endif;
  if v > FIELD_MAX then return FIELD_MAX; endif;
  return v;
end;

function Dist(a: Int; b: Int): Int;
begin
  return (a - b + 2 * SEQS) % SEQS;
end;

function Outstanding(r: EndId): Int;
begin
  return Dist(side[r].next_seq, side[r].acked_seq + 1);
end;

function WindowFull(r: EndId): boolean;
begin
  return Outstanding(r) >= WINDOW;
end;

function Live(r: EndId): boolean;
begin
  return side[r].state = INIT | side[r].state = RUN;
end;

function Min(a: Int; b: Int): Int;
begin
  if a < b then return a; else return b; endif;
end;

-- After a reset has led to FAILED at either end, only the frames still
-- arriving at the other end can do harm.
function Frozen(): boolean;
begin
  return fault != NO_FAULT & exists r: EndId do side[r].state = FAILED end;
end;

-- A queue write is committed on the edge after it. Only a frame arriving
-- back-to-back at the same end may come first, which keeps out interleavings
-- that the commit does not affect.
function Settled(): boolean;
begin
  return !Frozen() & !side[0].pending & !side[1].pending;
end;

-- transmit choices

function AckOnlyAllowed(r: EndId): boolean;
begin
  alias s: side[r] do
    if !Live(r) | s.replay_on | !(s.ack_owed | s.nak_owed) then return false; endif;
    if s.nak_owed | s.state = INIT | s.returns = 0 then return true; endif;
    return FIX_ACK_WHEN_FULL & WindowFull(r);
  end;
end;

function CanSend(r: EndId): boolean;
begin
  alias s: side[r] do
    if !Live(r) then return false; endif;
    if s.replay_on then return true; endif;
    if s.state = INIT & s.next_seq < INIT_FRAMES & !WindowFull(r) then return true; endif;
    if s.state = RUN & !WindowFull(r) & (s.far > 0 | s.returns > 0) then return true; endif;
    return AckOnlyAllowed(r);
  end;
end;

-- The replay timer is far longer than a round trip, so when it expires the
-- partner has answered everything that reached it. An earlier timeout uses up
-- one disturbance, like a lost or corrupted frame.
function Paced(r: EndId): boolean;
var p: EndId;
begin
  p := 1 - r;
  return channel[0].count = 0 & channel[1].count = 0 &
         !(Live(p) & (side[p].ack_owed | side[p].nak_owed) & CanSend(p));
end;

-- state canonicalisation

procedure Tidy(r: EndId);
var needed: boolean;
    x: Int;
begin
  alias s: side[r] do
    if Live(r) then
      for k: Slot do
        needed := false;
        for j := 0 to WINDOW - 1 do
          if j < Outstanding(r) & (s.acked_seq + 1 + j) % WINDOW = k then needed := true; endif;
          if s.replay_on then
            if j < Dist(s.next_seq, s.replay_seq) & (s.replay_seq + j) % WINDOW = k then needed := true; endif;
          endif;
        endfor;
        if !needed then undefine s.buffer[k]; endif;
      endfor;

      for i: QueueIndex do
        x := 0;
        if s.pending then x := 1; endif;
        if i >= s.used + x then undefine s.queue[i]; endif;
      endfor;

      if !s.replay_on then undefine s.replay_seq; endif;
    endif;
  end;
end;

procedure ResetSide(r: EndId);
begin
  undefine side[r];
  alias s: side[r] do
    s.state := DOWN;
    s.cause := 0;
    s.next_seq := 0;
    s.acked_seq := SEQS - 1;
    s.replay_on := false;
    s.timeouts := 0;
    s.init_acked := false;
    s.far := 0;
    s.expected_seq := 0;
    s.advert_done := false;
    s.ack_owed := false;
    s.nak_owed := false;
    s.nak_out := false;
    s.returns := 0;
    s.used := 0;
    s.pending := false;
    s.send_id := 0;
    s.take_id := 0;
  end;
end;

-- Entering FAILED discards everything the side holds.
procedure Fail(r: EndId; code: Int);
begin
  undefine side[r];
  side[r].state := FAILED;
  side[r].cause := code;
  side[r].pending := false;
end;

procedure Push(r: EndId; f: Frame);
begin
  channel[r].frames[channel[r].count] := f;
  channel[r].count := channel[r].count + 1;
end;

procedure Pop(c: EndId);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    channel[c].frames[i] := channel[c].frames[i + 1];
  endfor;
  undefine channel[c].frames[CHANNEL_DEPTH - 1];
  channel[c].count := channel[c].count - 1;
end;

-- live header and ack payment
procedure Send(r: EndId; var f: Frame);
begin
  f.ack := Dist(side[r].expected_seq, 1);
  f.nak := side[r].nak_owed;
  Push(r, f);
  side[r].ack_owed := false;
  side[r].nak_owed := false;
end;

procedure EnterRun(r: EndId);
begin
  if side[r].state = INIT & side[r].advert_done & side[r].init_acked then
    side[r].state := RUN;
    if FIX_NO_INIT_IN_RUN & side[r].replay_on then
      side[r].replay_on := false;
    endif;
  endif;
end;

-- transmit side of an ack or nak
procedure TakeAck(r: EndId; a: Seq; nak: boolean);
begin
  alias s: side[r] do
    if Dist(a, s.acked_seq) > Outstanding(r) then
      Fail(r, 4);
      return;
    endif;

    if a != s.acked_seq then
      s.acked_seq := a;
      s.timeouts := 0;
      if s.state = INIT & a = INIT_FRAMES - 1 then s.init_acked := true; endif;
    endif;

    if nak then
      if Outstanding(r) > 0 then
        s.replay_on := true;
        s.replay_seq := (a + 1) % SEQS;
      else
        s.replay_on := false;
      endif;
    endif;
  end;
end;

-- Speculative queue write at receive edge 3, with the commit of the previous
-- frame on the same edge. Returns whether the slot was written.
function QueueWrite(r: EndId; write: boolean; value: FlitValue): boolean;
var offset: Int;
    not_full: boolean;
    address: Int;
begin
  alias s: side[r] do
    offset := 0;
    if s.pending then offset := 1; endif;
    not_full := s.used + offset < QUEUE_DEPTH;
    address := (s.used + offset) % QUEUE_DEPTH;
    if s.pending then
      s.used := s.used + 1;
      s.pending := false;
    endif;
    if write & not_full then
      s.queue[address] := value;
      return true;
    endif;
    return false;
  end;
end;

procedure ReceiveBad(r: EndId; garbage: boolean);
var wrote: boolean;
begin
  alias s: side[r] do
    if !Live(r) then return; endif;
    wrote := QueueWrite(r, garbage, FLIT_IDS + 1);
    if !s.nak_out then
      s.nak_owed := true;
      s.nak_out := true;
    endif;
    Tidy(r);
  end;
end;

procedure Receive(r: EndId; f: Frame);
var wrote: boolean;
begin
  alias s: side[r] do
    if !Live(r) then return; endif;

    if f.kind = SEQ_FRAME & f.has_flit then
      wrote := QueueWrite(r, true, f.flit);
    else
      wrote := QueueWrite(r, false, 0);
    endif;

    -- An INIT frame that acks none of our frames, after the partner has acked
    -- our last INIT frame, comes from a reset partner. Its ack is not taken.
    if FIX_INIT_ACK_CHECK & f.kind = INIT_FRAME & s.advert_done & s.init_acked & f.ack = SEQS - 1 then
      Fail(r, 3);
      return;
    endif;

    TakeAck(r, f.ack, f.nak);
    if s.state = FAILED then return; endif;

    if f.kind = ACK_FRAME then
      -- nothing more is taken

    elsif (f.kind = INIT_FRAME & !s.advert_done) | (f.kind = SEQ_FRAME & s.advert_done) then
      if f.seq = s.expected_seq then
        assert s.far + f.credit <= Limit(1 - r) "far credits above the partner's limit";
        s.far := s.far + f.credit;
        if f.kind = SEQ_FRAME & f.has_flit then
          assert wrote "accepted flit met a full queue";
          if fault = DIRTY_RESET then
            assert r != reset_end "flit accepted by a reset end after a partner reset";
            assert f.flit != FLIT_IDS "flit from a reset partner accepted";
          endif;
          s.pending := true;
          if fault = NO_FAULT then flits_accepted := true; endif;
        endif;
        if f.kind = INIT_FRAME & f.seq = INIT_FRAMES - 1 then s.advert_done := true; endif;
        s.expected_seq := (s.expected_seq + 1) % SEQS;
        s.ack_owed := true;
        s.nak_owed := false;
        s.nak_out := false;
      elsif Dist(s.expected_seq - 1, f.seq) < SEQS / 2 then
        s.ack_owed := true;
      elsif !s.nak_out then
        s.nak_owed := true;
        s.nak_out := true;
      endif;

    elsif f.kind = INIT_FRAME then
      if s.expected_seq = INIT_FRAMES & f.seq <= INIT_FRAMES - 1 then
        s.ack_owed := true;
      else
        Fail(r, 3);
        return;
      endif;

    elsif f.kind = SEQ_FRAME then
      Fail(r, 6);
      return;

    else
      error "frame not expected in this state";
    endif;

    EnterRun(r);
    Tidy(r);
  end;
end;

-- ledger helpers

function FlitsInFlight(x: EndId): Int;
var n: Int;
    y: EndId;
begin
  y := 1 - x;
  n := 0;
  for j := 0 to WINDOW - 1 do
    if j < Dist(side[x].next_seq, side[y].expected_seq) then
      if side[x].buffer[(side[y].expected_seq + j) % WINDOW].has_flit then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function CreditsInFlight(y: EndId): Int;
var n: Int;
    x: EndId;
begin
  x := 1 - y;
  n := 0;
  for j := 0 to WINDOW - 1 do
    if j < Dist(side[y].next_seq, side[x].expected_seq) then
      n := n + side[y].buffer[(side[x].expected_seq + j) % WINDOW].credit;
    endif;
  endfor;
  return n;
end;

function Unadvertised(y: EndId): Int;
var n: Int;
begin
  if side[y].state = DOWN then return Limit(y); endif;
  if side[y].state = RUN then return 0; endif;
  n := 0;
  for i := 0 to INIT_FRAMES - 1 do
    if i >= side[y].next_seq then n := n + Advert(y, i); endif;
  endfor;
  return n;
end;

function InWindow(x: EndId): boolean;
begin
  return Dist(side[1 - x].expected_seq, side[x].acked_seq + 1) <= Outstanding(x);
end;

function Ledger(x: EndId): boolean;
var y: EndId;
    held: Int;
begin
  y := 1 - x;
  held := side[y].used;
  if side[y].pending then held := held + 1; endif;
  return side[x].far + FlitsInFlight(x) + held + side[y].returns
         + CreditsInFlight(y) + Unadvertised(y) = Limit(y);
end;

-- both ends in RUN with nothing in flight, and end 0 holding a credit for a new flit
function Ready(): boolean;
begin
  for r: EndId do
    if side[r].state != RUN | channel[r].count != 0 | side[r].replay_on | Outstanding(r) != 0 then
      return false;
    endif;
  endfor;
  return side[0].far > 0;
end;

-- start

startstate "both ends down"
begin
  for r: EndId do
    ResetSide(r);
    channel[r].count := 0;
    undefine channel[r].frames;
  endfor;
  disturbances := DISTURBANCES;
  fault := NO_FAULT;
  undefine reset_end;
  for r: EndId do flits_sent[r] := false; endfor;
  flits_accepted := false;
  probe_sent := false;
end;

-- link ends

ruleset r: EndId do

  -- Frames still in flight from before the end left DOWN are dropped, which
  -- models ignoring every received frame for one PHY round trip.
  rule "link enabled and PHY up"
    Settled() & side[r].state = DOWN
  ==>
  begin
    side[r].state := INIT;
    if FIX_RESET_DRAIN then
      channel[1 - r].count := 0;
      undefine channel[1 - r].frames;
    endif;
  end;

  rule "send replayed frame"
    Settled() & Live(r) & side[r].replay_on & channel[r].count < CHANNEL_DEPTH
  ==>
  var f: Frame;
      k: Kept;
  begin
    alias s: side[r] do
      -- INIT frames are rebuilt, since a resend also covers acknowledged ones
      if s.state = INIT | isundefined(s.buffer[s.replay_seq % WINDOW].kind) then
        k.kind := INIT_FRAME;
        k.has_flit := false;
        undefine k.flit;
        k.credit := Advert(r, s.replay_seq);
      else
        k := s.buffer[s.replay_seq % WINDOW];
      endif;
      undefine f;
      f.kind := k.kind;
      f.seq := s.replay_seq;
      f.has_flit := k.has_flit;
      if k.has_flit then f.flit := k.flit; endif;
      f.credit := k.credit;
      Send(r, f);
      s.replay_seq := (s.replay_seq + 1) % SEQS;
      if s.replay_seq = s.next_seq then s.replay_on := false; endif;
      Tidy(r);
    end;
  end;

  rule "send INIT frame"
    Settled() & side[r].state = INIT & !side[r].replay_on & side[r].next_seq < INIT_FRAMES &
    !WindowFull(r) & channel[r].count < CHANNEL_DEPTH
  ==>
  var f: Frame;
  begin
    alias s: side[r] do
      undefine f;
      f.kind := INIT_FRAME;
      f.seq := s.next_seq;
      f.has_flit := false;
      f.credit := Advert(r, s.next_seq);
      s.buffer[s.next_seq % WINDOW].kind := f.kind;
      s.buffer[s.next_seq % WINDOW].has_flit := false;
      s.buffer[s.next_seq % WINDOW].credit := f.credit;
      s.next_seq := s.next_seq + 1;
      Send(r, f);
      Tidy(r);
    end;
  end;

  ruleset with_flit: boolean do
    rule "send sequenced frame"
      Settled() & side[r].state = RUN & !side[r].replay_on & !WindowFull(r) &
      channel[r].count < CHANNEL_DEPTH &
      ((with_flit & side[r].far > 0 & (r = 0 | FLITS_BOTH_WAYS | (fault != NO_FAULT & !probe_sent))) | (!with_flit & side[r].returns > 0))
    ==>
    var f: Frame;
    begin
      alias s: side[r] do
        undefine f;
        f.kind := SEQ_FRAME;
        f.seq := s.next_seq;
        f.has_flit := with_flit;
        if with_flit then
          if fault = DIRTY_RESET & reset_end = r then
            f.flit := FLIT_IDS;
          else
            f.flit := s.send_id;
          endif;
          s.send_id := (s.send_id + 1) % FLIT_IDS;
          s.far := s.far - 1;
          if fault = NO_FAULT then flits_sent[r] := true; endif;
          if r = 1 & !FLITS_BOTH_WAYS then probe_sent := true; endif;
        endif;
        f.credit := Min(s.returns, FIELD_MAX);
        s.returns := s.returns - f.credit;
        s.buffer[s.next_seq % WINDOW].kind := SEQ_FRAME;
        s.buffer[s.next_seq % WINDOW].has_flit := with_flit;
        if with_flit then s.buffer[s.next_seq % WINDOW].flit := f.flit; endif;
        s.buffer[s.next_seq % WINDOW].credit := f.credit;
        s.next_seq := (s.next_seq + 1) % SEQS;
        Send(r, f);
        Tidy(r);
      end;
    end;
  end;

  rule "send ack-only frame"
    Settled() & AckOnlyAllowed(r) & channel[r].count < CHANNEL_DEPTH
  ==>
  var f: Frame;
  begin
    undefine f;
    f.kind := ACK_FRAME;
    Send(r, f);
  end;

  rule "replay timeout"
    Settled() & Live(r) & !side[r].replay_on & (disturbances > 0 | Paced(r)) &
    (Outstanding(r) > 0 | (FIX_INIT_RESEND & side[r].state = INIT & side[r].next_seq = INIT_FRAMES))
  ==>
  begin
    alias s: side[r] do
      if !Paced(r) then disturbances := disturbances - 1; endif;
      if s.state = RUN then
        s.timeouts := s.timeouts + 1;
        if s.timeouts = FAIL_LIMIT then
          if fault = NO_FAULT & side[1 - r].state != FAILED then
            assert DISTURBANCES - disturbances >= FAIL_LIMIT "replay timeouts fatal after fewer disturbances than FAIL_LIMIT";
          endif;
          Fail(r, 5);
          return;
        endif;
      endif;
      s.replay_on := true;
      s.replay_seq := (s.acked_seq + 1) % SEQS;
      if FIX_INIT_RESEND & s.state = INIT then s.replay_seq := 0; endif;
      Tidy(r);
    end;
  end;

  rule "receive frame"
    !side[1 - r].pending & channel[1 - r].count > 0
  ==>
  var f: Frame;
  begin
    f := channel[1 - r].frames[0];
    Pop(1 - r);
    Receive(r, f);
  end;

  ruleset garbage: boolean do
    rule "receive frame with bad CRC"
      !Frozen() & !side[1 - r].pending & disturbances > 0 & channel[1 - r].count > 0
    ==>
    begin
      disturbances := disturbances - 1;
      Pop(1 - r);
      ReceiveBad(r, garbage);
    end;
  end;

  rule "frame lost"
    Settled() & disturbances > 0 & channel[1 - r].count > 0
  ==>
  begin
    disturbances := disturbances - 1;
    Pop(1 - r);
  end;

  rule "queue write committed"
    Live(r) & side[r].pending
  ==>
  begin
    side[r].used := side[r].used + 1;
    side[r].pending := false;
  end;

  rule "flit to mesh"
    Settled() & Live(r) & side[r].used > 0
  ==>
  var value: FlitValue;
  begin
    alias s: side[r] do
      value := s.queue[0];
      assert value != FLIT_IDS + 1 "garbage flit delivered";
      if fault = DIRTY_RESET then
        assert r != reset_end "flit delivered by a reset end after a partner reset";
        assert value != FLIT_IDS "flit from a reset partner delivered";
      endif;
      assert value = s.take_id "flit delivered out of order";
      s.take_id := (s.take_id + 1) % FLIT_IDS;
      for i := 0 to QUEUE_DEPTH - 2 do
        if isundefined(s.queue[i + 1]) then
          undefine s.queue[i];
        else
          s.queue[i] := s.queue[i + 1];
        endif;
      endfor;
      undefine s.queue[QUEUE_DEPTH - 1];
      s.used := s.used - 1;
      s.returns := s.returns + 1;
    end;
  end;

  rule "core reset of one end"
    Settled() & fault = NO_FAULT
  ==>
  begin
    if flits_accepted | flits_sent[1 - r] then fault := DIRTY_RESET; else fault := CLEAN_RESET; endif;
    reset_end := r;
    if disturbances > RESET_DISTURBANCES then disturbances := RESET_DISTURBANCES; endif;
    undefine flits_sent;
    undefine flits_accepted;
    ResetSide(r);
  end;

end;

rule "no further disturbances"
  Settled() & disturbances > 0
==>
begin
  disturbances := 0;
end;

-- properties

invariant "fatal events only after a reset"
  fault = NO_FAULT -> forall r: EndId do side[r].state != FAILED | side[r].cause = 5 end;

invariant "far credits within the partner's limit"
  forall r: EndId do Live(r) -> side[r].far <= Limit(1 - r) end;

invariant "receiver within the sender's window"
  fault = NO_FAULT -> forall x: EndId do side[1 - x].state = FAILED | side[x].state = FAILED | InWindow(x) end;

invariant "credits conserved"
  (fault = NO_FAULT & forall r: EndId do side[r].state != FAILED end) ->
  forall x: EndId do Ledger(x) end;

invariant "owed ack can leave"
  forall r: EndId do
    (Live(r) & (side[r].ack_owed | side[r].nak_owed) & channel[r].count < CHANNEL_DEPTH) -> CanSend(r)
  end;

-- Every state with disturbances left has a twin without them, reached by the
-- rule above, and progress is required from that twin.
liveness "link progresses"
  disturbances > 0 | (Ready() & fault != DIRTY_RESET) | exists r: EndId do side[r].state = FAILED end;

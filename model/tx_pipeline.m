-- Inula-CLB transmit pipeline, one rule per clk edge, from the arbiter pick
-- (edge 2) through the packer register (edge 3) to the replay buffer and the
-- edge-4 select

const
  SEQS: 16;
  WINDOW: 8;

  -- Rule changes found by this model. Set one to false to see its counterexample.
  FIX_WINDOW_COUNTS_PICK: true;
  FIX_REPLAY_WAITS_FOR_PIPELINE: true;

type
  Seq: 0..SEQS-1;
  Slot: 0..WINDOW-1;
  Int: -32..32;
  Partner: enum { QUIET, ACK, NAK };

var
  pick_valid: boolean;
  packer_valid: boolean;
  packer_seq: Seq;

  read_valid: boolean;
  read_seq: Seq;
  read_data: Seq;
  ram: array [Slot] of Seq;

  next_seq: Seq;
  acked_seq: Seq;
  replay_on: boolean;
  replay_seq: Seq;

  -- the next sequence number to leave as a new frame, so every lower one has been sent
  sent_seq: Seq;

function Dist(a: Int; b: Int): Int;
begin
  return (a - b + 2 * SEQS) % SEQS;
end;

function Outstanding(): Int;
begin
  return Dist(next_seq, acked_seq + 1);
end;

-- Every outstanding frame is in the replay buffer or still in the packer register.
function WindowHeld(): boolean;
var s: Int;
begin
  for j := 0 to WINDOW - 1 do
    if j < Outstanding() then
      s := (acked_seq + 1 + j) % SEQS;
      if !(packer_valid & packer_seq = s) then
        if isundefined(ram[s % WINDOW]) then return false; endif;
        if ram[s % WINDOW] != s then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

startstate "idle after reset"
begin
  pick_valid := false;
  packer_valid := false;
  undefine packer_seq;
  read_valid := false;
  undefine read_seq;
  undefine read_data;
  undefine ram;
  next_seq := 0;
  acked_seq := SEQS - 1;
  replay_on := false;
  undefine replay_seq;
  sent_seq := 0;
end;

-- partner: an ack or nak naming a frame already sent, or nothing
-- timer: the replay timer expires, only while frames are outstanding and no replay runs
-- flit: the arbiter has a flit and a far credit
ruleset partner: Partner; named: Seq; timer: boolean; flit: boolean do
  rule "clock edge"
    (partner = QUIET | Dist(named, acked_seq) <= Dist(sent_seq, acked_seq + 1)) &
    (partner != QUIET | named = 0) &
    (!timer | (!replay_on & Outstanding() > 0))
  ==>
  var write: boolean;
      read: boolean;
      request: boolean;
      window_used: Int;
      old_next: Seq;
      progress: boolean;
  begin
    -- replay buffer port
    write := packer_valid;
    if FIX_REPLAY_WAITS_FOR_PIPELINE then
      read := replay_on & !packer_valid & !pick_valid;
    else
      read := replay_on;
    endif;
    assert !(write & read) "replay buffer read and write on one edge";

    -- edge-4 select
    assert !(read_valid & packer_valid) "replayed and new frame at the select together";
    if read_valid then
      assert read_data = read_seq "replayed frame differs from the frame written";
    elsif packer_valid then
      assert packer_seq = sent_seq "new frame out of sequence order";
      sent_seq := (sent_seq + 1) % SEQS;
    endif;

    if read then
      assert !isundefined(ram[replay_seq % WINDOW]) "replay read of a slot never written";
      read_valid := true;
      read_seq := replay_seq;
      read_data := ram[replay_seq % WINDOW];
      replay_seq := (replay_seq + 1) % SEQS;
      if replay_seq = next_seq then
        replay_on := false;
        undefine replay_seq;
      endif;
    else
      read_valid := false;
      undefine read_seq;
      undefine read_data;
    endif;

    if write then
      ram[packer_seq % WINDOW] := packer_seq;
    endif;

    -- packer register
    old_next := next_seq;
    packer_valid := pick_valid;
    if pick_valid then
      assert Dist(next_seq, acked_seq + 1) < WINDOW "frame packed beyond the window";
      packer_seq := next_seq;
      next_seq := (next_seq + 1) % SEQS;
    else
      undefine packer_seq;
    endif;

    -- ack, nak and timeout
    request := false;
    progress := partner != QUIET & named != acked_seq;
    if partner != QUIET then
      if named != acked_seq then
        acked_seq := named;
      endif;
      if partner = NAK then
        if (named + 1) % SEQS != next_seq then
          replay_on := true;
          replay_seq := (named + 1) % SEQS;
          request := true;
        else
          replay_on := false;
          undefine replay_seq;
        endif;
      endif;
    endif;
    -- Ack progress restarts the timer, so an expiry on the same edge is dropped.
    if timer & partner != NAK & !progress then
      replay_on := true;
      replay_seq := (acked_seq + 1) % SEQS;
      request := true;
    endif;

    -- arbiter pick, stopped at once by a replay request
    window_used := Dist(old_next, acked_seq + 1);
    if FIX_WINDOW_COUNTS_PICK & pick_valid then window_used := window_used + 1; endif;
    pick_valid := flit & !request & !replay_on & window_used < WINDOW;
  end;
end;

invariant "outstanding frames held" WindowHeld();

invariant "window never exceeded" Outstanding() <= WINDOW;


liveness "pipeline drains" Outstanding() = 0 & !replay_on & !pick_valid & !packer_valid & !read_valid;

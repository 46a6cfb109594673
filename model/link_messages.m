-- CONSTANTS

const
  SEQUENCES: 8;             -- 3-bit sequence numbers
  HALF: 4;
  RING: 2;                  -- replay ring slots
  NAKS: 4;                  -- 2-bit NAK event numbers
  DEPTH: 4;                 -- flits in flight per direction, at most
  VALUES: 6;                -- payload values, relative to the last delivered one
  QUIET: true;              -- INIT_WAIT ignores every flit for one round trip after reset
  ROUNDS: 40;               -- rounds allowed for progress on a clean channel
  TIMER_ROUNDS: 8;

-- TYPES

type
  Side: 0..1;
  Sequence: 0..SEQUENCES-1;
  NakNumber: 0..NAKS-1;
  Index: 0..RING-1;
  Count: 0..RING;
  Position: 0..DEPTH;
  Value: 0..VALUES;
  LinkState: enum { INIT_WAIT, INIT_SEEN, RUN };
  FlitType: enum { NOP_FLIT, PAYLOAD_FLIT, INIT_FLIT, INIT_SEEN_FLIT };

  -- LOSSY_RESETS: loss, full buffers and resets of either end at any time
  -- ONE_RESET: both ends running, one reset of end 0, a long round trip
  -- NOISE: votes and bypass on a channel that loses nothing, then one bad
  -- byte in every flit
  Scenario: enum { LOSSY_RESETS, ONE_RESET, NOISE };

  Flit: record
    kind: FlitType;
    sequence: Sequence;
    value: Value;
    ack: Sequence;
    nak: NakNumber;
    echo: NakNumber;
    vote: boolean;          -- true votes bypass
    announce: boolean;
    bypass_sequence: Sequence;
  end;

  Channel: record
    count: Position;
    flits: array [0..DEPTH-1] of Flit;
  end;

  Slot: record
    valid: boolean;
    sequence: Sequence;
    value: Value;
  end;

  Node: record
    state: LinkState;
    quiet: boolean;

    next: Sequence;
    acked: Sequence;
    ring: array [Index] of Slot;
    write_index: Index;
    replaying: boolean;
    replay_sequence: Sequence;
    replay_index: Index;
    far_nak: NakNumber;

    expected: Sequence;
    nak: NakNumber;
    nak_pending: boolean;

    vote: boolean;
    far_vote: boolean;
    announcing: boolean;
    bypass_sequence: Sequence;
    armed: boolean;
    armed_sequence: Sequence;
    bypass: boolean;
  end;

-- STATE

var
  scenario: Scenario;
  node: array [Side] of Node;
  channel: array [Side] of Channel;     -- channel[s] carries the flits sent by s
  noisy: boolean;                       -- every flit from now on has one bad byte
  resets_left: 0..1;

  -- checking state
  value_next: array [Side] of Value;    -- next payload value that s takes from its protocol layer
  abandoned_below: array [Side] of Value;  -- values from 1 up to this one, sent to s, were discarded
  old_count: array [Side] of Position;  -- old flits, at the head of channel[s], sent before the last reset of s
  stale_count: array [Side] of Position;   -- flits at the head of channel[s] sent before s got every old flit
  run_from_old: array [Side] of boolean;   -- s entered RUN on a flit from before a far reset
  far_reset_in_run: array [Side] of boolean;  -- the far end was reset since s entered RUN
  discards: 0..1;                       -- discards at end 1 in ONE_RESET

-- HELPERS

function Other(s: Side): Side;
begin
  return 1 - s;
end;

function Depth(): Position;
begin
  if scenario = ONE_RESET then
    return DEPTH;
  endif;
  return 2;
end;

function Unacked(s: Side): Count;
begin
  return (node[s].next - node[s].acked - 1 + SEQUENCES) % SEQUENCES;
end;

function Oldest(s: Side): Index;
begin
  return (node[s].write_index - Unacked(s) + RING) % RING;
end;

function Room(s: Side): boolean;
begin
  return channel[s].count < Depth();
end;

procedure Push(s: Side; flit: Flit);
begin
  channel[s].flits[channel[s].count] := flit;
  channel[s].count := channel[s].count + 1;
  if QUIET & old_count[Other(s)] > 0 then
    stale_count[s] := channel[s].count;
  endif;
end;

procedure Pop(s: Side);
begin
  for i: 0..DEPTH-2 do
    channel[s].flits[i] := channel[s].flits[i + 1];
  endfor;
  undefine channel[s].flits[DEPTH - 1];
  channel[s].count := channel[s].count - 1;
  if old_count[s] > 0 then
    old_count[s] := old_count[s] - 1;
  endif;
  if stale_count[s] > 0 then
    stale_count[s] := stale_count[s] - 1;
  endif;
end;

-- PAYLOAD VALUES

-- Values of the stream sent by s are kept relative to the last value that the
-- far end delivered, which is 0. Anything at or below 0 is old.
procedure Shift(s: Side; amount: Value);
begin
  for i: Index do
    if !isundefined(node[s].ring[i].value) then
      if node[s].ring[i].value > amount then
        node[s].ring[i].value := node[s].ring[i].value - amount;
      else
        node[s].ring[i].value := 0;
      endif;
    endif;
  endfor;
  for i: 0..DEPTH-1 do
    if i < channel[s].count then
      if channel[s].flits[i].kind = PAYLOAD_FLIT then
        if channel[s].flits[i].value > amount then
          channel[s].flits[i].value := channel[s].flits[i].value - amount;
        else
          channel[s].flits[i].value := 0;
        endif;
      endif;
    endif;
  endfor;
  value_next[s] := value_next[s] - amount;
  if abandoned_below[Other(s)] > amount + 1 then
    abandoned_below[Other(s)] := abandoned_below[Other(s)] - amount;
  else
    abandoned_below[Other(s)] := 1;
  endif;
end;

-- Once no discarded value can still arrive, the gap is closed so that the
-- values stay small.
procedure Rebase(s: Side);
var low: boolean;
begin
  low := false;
  for i: Index do
    if node[s].ring[i].valid then
      if node[s].ring[i].value >= 1 & node[s].ring[i].value < abandoned_below[Other(s)] then
        low := true;
      endif;
    endif;
  endfor;
  for i: 0..DEPTH-1 do
    if i < channel[s].count then
      if channel[s].flits[i].kind = PAYLOAD_FLIT then
        if channel[s].flits[i].value >= 1 & channel[s].flits[i].value < abandoned_below[Other(s)] then
          low := true;
        endif;
      endif;
    endif;
  endfor;
  if !low & abandoned_below[Other(s)] > 1 then
    Shift(s, abandoned_below[Other(s)] - 1);
  endif;
end;

procedure Abandon(s: Side);
begin
  if abandoned_below[Other(s)] < value_next[s] then
    abandoned_below[Other(s)] := value_next[s];
  endif;
end;

procedure Deliver(s: Side; value: Value);
begin
  assert value >= 1 "payload delivered twice or out of order";
  assert value <= abandoned_below[s] "payload lost without a discard";
  Shift(Other(s), value);
end;

-- LINK STATE

procedure ClearLink(s: Side);
begin
  alias n: node[s] do
    n.quiet := false;
    n.next := 0;
    n.acked := SEQUENCES - 1;
    for i: Index do
      n.ring[i].valid := false;
      undefine n.ring[i].sequence;
      undefine n.ring[i].value;
    endfor;
    n.write_index := 0;
    n.replaying := false;
    undefine n.replay_sequence;
    undefine n.replay_index;
    n.far_nak := 0;
    n.expected := 0;
    n.nak := 0;
    n.nak_pending := false;
    n.far_vote := false;
    n.announcing := false;
    undefine n.bypass_sequence;
    n.armed := false;
    undefine n.armed_sequence;
    n.bypass := false;
  endalias;
  run_from_old[s] := false;
  far_reset_in_run[s] := false;
end;

procedure UpdateModes(s: Side);
begin
  alias n: node[s] do
    if !n.vote | !n.far_vote then
      n.bypass := false;
      n.armed := false;
      undefine n.armed_sequence;
      n.announcing := false;
      undefine n.bypass_sequence;
    elsif !n.announcing then
      n.announcing := true;
      n.bypass_sequence := (n.next + 2) % SEQUENCES;
    endif;
  endalias;
end;

procedure EnterRun(s: Side; old: boolean);
begin
  node[s].state := RUN;
  run_from_old[s] := old;
  far_reset_in_run[s] := false;
end;

procedure Discard(s: Side);
begin
  assert run_from_old[s] | far_reset_in_run[s] "INIT taken in RUN without a new reset of the far end";
  if scenario = ONE_RESET & s = 1 then
    assert discards = 0 "second discard for one reset";
    discards := 1;
  endif;
  Abandon(s);
  ClearLink(s);
  UpdateModes(s);
end;

procedure Failure(s: Side);
begin
  alias n: node[s] do
    if !n.nak_pending then
      n.nak := (n.nak + 1) % NAKS;
      n.nak_pending := true;
    endif;
  endalias;
end;

procedure StopReplay(s: Side);
begin
  node[s].replaying := false;
  undefine node[s].replay_sequence;
  undefine node[s].replay_index;
end;

-- A released slot keeps its flit while a running replay may still send it,
-- since acks do not move the replay pointer.
procedure Forget(s: Side);
var ahead: Count;
begin
  alias n: node[s] do
    for i: Index do
      if !n.ring[i].valid & !isundefined(n.ring[i].sequence) then
        ahead := 0;
        if n.replaying then
          ahead := (n.next - n.replay_sequence + SEQUENCES) % SEQUENCES;
        endif;
        if n.replaying ->
           (i - n.replay_index + RING) % RING >= ahead then
          undefine n.ring[i].sequence;
          undefine n.ring[i].value;
        endif;
      endif;
    endfor;
  endalias;
end;

procedure StartReplay(s: Side);
begin
  alias n: node[s] do
    if Unacked(s) > 0 then
      n.replaying := true;
      n.replay_sequence := (n.acked + 1) % SEQUENCES;
      n.replay_index := Oldest(s);
    else
      StopReplay(s);
    endif;
  endalias;
  Forget(s);
end;

procedure TakeAck(s: Side; ack: Sequence);
var taken: Count; first: Index;
begin
  alias n: node[s] do
    if (ack - n.acked + SEQUENCES) % SEQUENCES >= 1
       & (ack - n.acked + SEQUENCES) % SEQUENCES <= Unacked(s) then
      taken := (ack - n.acked + SEQUENCES) % SEQUENCES;
      first := Oldest(s);
      for k: 0..RING-1 do
        if k < taken then
          alias slot: n.ring[(first + k) % RING] do
            assert slot.valid & slot.sequence = (n.acked + 1 + k) % SEQUENCES "ack frees a slot it does not cover";
            assert slot.value = 0 "ack covers a flit that was never delivered";
            slot.valid := false;
          endalias;
        endif;
      endfor;
      n.acked := ack;
    endif;
  endalias;
  Forget(s);
end;

-- RECEIVE

procedure Run(s: Side; flit: Flit; full: boolean);
var distance: Sequence;
begin
  alias n: node[s] do
    -- echo before the sequence check
    if n.nak_pending & flit.echo = n.nak then
      n.nak_pending := false;
    endif;

    -- a new NAK replays from the ack held before this header
    if flit.nak != n.far_nak then
      n.far_nak := flit.nak;
      StartReplay(s);
    endif;
    TakeAck(s, flit.ack);

    if scenario = NOISE then
      n.far_vote := flit.vote;
      UpdateModes(s);
      if flit.announce & n.vote & n.far_vote & !n.bypass then
        if (flit.bypass_sequence - n.expected + SEQUENCES) % SEQUENCES < HALF then
          n.armed := true;
          n.armed_sequence := flit.bypass_sequence;
        endif;
      endif;
    endif;

    if flit.kind = PAYLOAD_FLIT then
      distance := (flit.sequence - n.expected + SEQUENCES) % SEQUENCES;
      if distance = 0 then
        if full then
          Failure(s);
        else
          Deliver(s, flit.value);
          n.expected := (n.expected + 1) % SEQUENCES;
        endif;
      elsif distance < HALF then
        Failure(s);
      endif;
    endif;

    if n.armed then
      if n.expected = n.armed_sequence then
        n.bypass := true;
        n.armed := false;
        undefine n.armed_sequence;
      endif;
    endif;
  endalias;
end;

procedure Receive(s: Side; flit: Flit; good: boolean; full: boolean; old: boolean);
begin
  alias n: node[s] do
    if n.quiet then
      return;
    endif;
    switch n.state
    case INIT_WAIT:
      if good then
        switch flit.kind
        case INIT_FLIT:
          n.state := INIT_SEEN;
        case INIT_SEEN_FLIT:
          EnterRun(s, old);
        case NOP_FLIT, PAYLOAD_FLIT:
        else
          error "unexpected flit in INIT_WAIT";
        endswitch;
      endif;
    case INIT_SEEN:
      if good then
        switch flit.kind
        case INIT_FLIT:
        case INIT_SEEN_FLIT:
          EnterRun(s, old);
        case NOP_FLIT, PAYLOAD_FLIT:
          EnterRun(s, old);
          Run(s, flit, full);
        else
          error "unexpected flit in INIT_SEEN";
        endswitch;
      endif;
    case RUN:
      if !good then
        Failure(s);
      else
        switch flit.kind
        case INIT_FLIT:
          Discard(s);
          n.state := INIT_SEEN;
        case INIT_SEEN_FLIT:
        case NOP_FLIT, PAYLOAD_FLIT:
          Run(s, flit, full);
        else
          error "unexpected flit in RUN";
        endswitch;
      endif;
    else
      error "unknown link state";
    endswitch;
  endalias;
end;

-- TRANSMIT

function Header(s: Side; kind: FlitType): Flit;
var flit: Flit;
begin
  undefine flit;
  flit.kind := kind;
  if kind = NOP_FLIT | kind = PAYLOAD_FLIT then
    alias n: node[s] do
      flit.ack := (n.expected - 1 + SEQUENCES) % SEQUENCES;
      flit.nak := n.nak;
      flit.echo := n.far_nak;
      flit.vote := n.vote;
      flit.announce := n.announcing;
      if n.announcing then
        flit.bypass_sequence := n.bypass_sequence;
      endif;
    endalias;
  endif;
  return flit;
end;

procedure Reset(s: Side);
begin
  Abandon(s);
  ClearLink(s);
  node[s].state := INIT_WAIT;
  node[s].vote := false;
  node[s].quiet := QUIET;
  far_reset_in_run[Other(s)] := true;

  -- every flit in flight, either way, comes from before the reset
  old_count[s] := channel[s].count;
  if QUIET then
    stale_count[Other(s)] := channel[Other(s)].count;
  endif;
end;

-- SEND AND RECEIVE STEPS

function CanSendInit(s: Side): boolean;
begin
  return node[s].state != RUN & Room(s);
end;

procedure SendInit(s: Side);
begin
  if node[s].state = INIT_WAIT then
    Push(s, Header(s, INIT_FLIT));
  else
    Push(s, Header(s, INIT_SEEN_FLIT));
  endif;
end;

function CanReplay(s: Side): boolean;
begin
  return node[s].state = RUN & node[s].replaying & Room(s);
end;

procedure SendReplay(s: Side);
var flit: Flit;
begin
  alias n: node[s] do
    alias slot: n.ring[n.replay_index] do
      assert !isundefined(slot.sequence) "replay reads a slot that holds no flit";
      assert slot.sequence = n.replay_sequence "replay reads a slot that is not its flit";
      flit := Header(s, PAYLOAD_FLIT);
      flit.sequence := slot.sequence;
      flit.value := slot.value;
    endalias;
    Push(s, flit);
    n.replay_sequence := (n.replay_sequence + 1) % SEQUENCES;
    n.replay_index := (n.replay_index + 1) % RING;
    if n.replay_sequence = n.next then
      StopReplay(s);
    endif;
  endalias;
  Forget(s);
end;

-- payload goes from end 0 to end 1 only, and end 1 sends headers
function CanSendNew(s: Side): boolean;
begin
  return node[s].state = RUN & !node[s].replaying & Unacked(s) < RING
         & value_next[s] < VALUES & Room(s) & s = 0;
end;

procedure SendNew(s: Side);
var flit: Flit;
begin
  alias n: node[s] do
    alias slot: n.ring[n.write_index] do
      assert !slot.valid "ring slot overwritten while unacknowledged";
      slot.valid := true;
      slot.sequence := n.next;
      slot.value := value_next[s];
    endalias;
    flit := Header(s, PAYLOAD_FLIT);
    flit.sequence := n.next;
    flit.value := value_next[s];
    Push(s, flit);
    n.next := (n.next + 1) % SEQUENCES;
    n.write_index := (n.write_index + 1) % RING;
    value_next[s] := value_next[s] + 1;
  endalias;
end;

-- a NOP only into an empty channel, since a queue of headers adds nothing
function CanSendNop(s: Side): boolean;
begin
  return node[s].state = RUN & !node[s].replaying & channel[s].count = 0;
end;

function CanTime(s: Side): boolean;
begin
  return node[s].state = RUN & Unacked(s) > 0 & !node[s].replaying;
end;

procedure ReceiveHead(s: Side; good: boolean; full: boolean);
var flit: Flit; decoded: boolean; old: boolean;
begin
  flit := channel[Other(s)].flits[0];
  old := old_count[Other(s)] > 0;
  Pop(Other(s));
  decoded := good & !(noisy & node[s].bypass);
  Receive(s, flit, decoded, full, old);
  Rebase(0);
  Rebase(1);
end;

function CanEndQuiet(s: Side): boolean;
begin
  return node[s].quiet & old_count[s] = 0 & stale_count[Other(s)] = 0;
end;

function Progress(): boolean;
begin
  return node[0].state = RUN & node[1].state = RUN & Unacked(0) = 0 & Unacked(1) = 0;
end;

-- SYMMETRY

-- Without resets the protocol only compares and increments sequence and NAK
-- numbers, so in NOISE each stream is turned to start at the oldest
-- unacknowledged flit and at the last NAK acted on. The ring is turned the
-- same way.
procedure TurnSequences(amount: Sequence);
begin
  alias a: node[0] do
    a.next := (a.next - amount + SEQUENCES) % SEQUENCES;
    a.acked := (a.acked - amount + SEQUENCES) % SEQUENCES;
    for i: Index do
      if !isundefined(a.ring[i].sequence) then
        a.ring[i].sequence := (a.ring[i].sequence - amount + SEQUENCES) % SEQUENCES;
      endif;
    endfor;
    if a.replaying then
      a.replay_sequence := (a.replay_sequence - amount + SEQUENCES) % SEQUENCES;
    endif;
    if a.announcing then
      a.bypass_sequence := (a.bypass_sequence - amount + SEQUENCES) % SEQUENCES;
    endif;
  endalias;
  alias b: node[1] do
    b.expected := (b.expected - amount + SEQUENCES) % SEQUENCES;
    if b.armed then
      b.armed_sequence := (b.armed_sequence - amount + SEQUENCES) % SEQUENCES;
    endif;
  endalias;
  for i: 0..DEPTH-1 do
    if i < channel[0].count then
      alias flit: channel[0].flits[i] do
        if flit.kind = PAYLOAD_FLIT then
          flit.sequence := (flit.sequence - amount + SEQUENCES) % SEQUENCES;
        endif;
        if flit.kind = PAYLOAD_FLIT | flit.kind = NOP_FLIT then
          if flit.announce then
            flit.bypass_sequence := (flit.bypass_sequence - amount + SEQUENCES) % SEQUENCES;
          endif;
        endif;
      endalias;
    endif;
    if i < channel[1].count then
      alias flit: channel[1].flits[i] do
        if flit.kind = PAYLOAD_FLIT | flit.kind = NOP_FLIT then
          flit.ack := (flit.ack - amount + SEQUENCES) % SEQUENCES;
        endif;
      endalias;
    endif;
  endfor;
end;

procedure TurnNaks(s: Side; amount: NakNumber);
begin
  node[Other(s)].nak := (node[Other(s)].nak - amount + NAKS) % NAKS;
  node[s].far_nak := (node[s].far_nak - amount + NAKS) % NAKS;
  for i: 0..DEPTH-1 do
    if i < channel[Other(s)].count then
      alias flit: channel[Other(s)].flits[i] do
        if flit.kind = PAYLOAD_FLIT | flit.kind = NOP_FLIT then
          flit.nak := (flit.nak - amount + NAKS) % NAKS;
        endif;
      endalias;
    endif;
    if i < channel[s].count then
      alias flit: channel[s].flits[i] do
        if flit.kind = PAYLOAD_FLIT | flit.kind = NOP_FLIT then
          flit.echo := (flit.echo - amount + NAKS) % NAKS;
        endif;
      endalias;
    endif;
  endfor;
end;

procedure TurnRing(amount: Index);
var ring: array [Index] of Slot;
begin
  alias a: node[0] do
    ring := a.ring;
    for i: Index do
      a.ring[i] := ring[(i + amount) % RING];
    endfor;
    a.write_index := (a.write_index - amount + RING) % RING;
    if a.replaying then
      a.replay_index := (a.replay_index - amount + RING) % RING;
    endif;
  endalias;
end;

procedure Canonical();
begin
  if scenario = NOISE then
    TurnSequences((node[0].acked + 1) % SEQUENCES);
    TurnRing(Oldest(0));
    TurnNaks(0, node[0].far_nak);
    TurnNaks(1, node[1].far_nak);
  endif;
end;

-- RULES

ruleset s: Side do

  rule "send INIT or INIT_SEEN"
    CanSendInit(s)
  ==>
  begin
    SendInit(s);
    Canonical();
  endrule;

  rule "send replayed flit"
    CanReplay(s)
  ==>
  begin
    SendReplay(s);
    Canonical();
  endrule;

  rule "send new flit"
    CanSendNew(s)
  ==>
  begin
    SendNew(s);
    Canonical();
  endrule;

  rule "send NOP"
    CanSendNop(s)
  ==>
  begin
    Push(s, Header(s, NOP_FLIT));
    Canonical();
  endrule;

  rule "replay timer"
    CanTime(s)
  ==>
  begin
    StartReplay(s);
    Canonical();
  endrule;

  ruleset good: boolean; full: boolean do
    rule "receive"
      channel[Other(s)].count > 0
      & (good | scenario = LOSSY_RESETS | (scenario = ONE_RESET & resets_left = 0))
      & (!full | (good & scenario = LOSSY_RESETS
                  & channel[Other(s)].flits[0].kind = PAYLOAD_FLIT))
    ==>
    begin
      ReceiveHead(s, good, full);
      Canonical();
    endrule;
  endruleset;

  rule "reset"
    scenario = LOSSY_RESETS | (scenario = ONE_RESET & s = 0 & resets_left > 0)
  ==>
  begin
    if scenario = ONE_RESET then
      resets_left := 0;
    endif;
    Reset(s);
    Rebase(0);
    Rebase(1);
    Canonical();
  endrule;

  rule "quiet time ends"
    CanEndQuiet(s)
  ==>
  begin
    node[s].quiet := false;
    Canonical();
  endrule;

  -- Any window may vote either way while the channel is clean. Once every
  -- flit has a bad byte, every window has errors and the vote is FEC.
  rule "vote changes"
    scenario = NOISE & (!noisy | node[s].vote)
  ==>
  begin
    node[s].vote := !node[s].vote;
    UpdateModes(s);
    Canonical();
  endrule;

endruleset;

rule "channel starts hitting every flit"
  scenario = NOISE & !noisy
==>
begin
  noisy := true;
  Canonical();
endrule;

-- PROGRESS

-- From every state the link is driven on a channel that loses nothing, with
-- no new payload and no reset, in rounds of one receive and one send at each
-- end. The timer fires every TIMER_ROUNDS rounds. Progress must come within
-- ROUNDS rounds, after which the state is put back.
rule "progress on a clean channel"
  true
==>
var
  saved_node: array [Side] of Node;
  saved_channel: array [Side] of Channel;
  saved_value_next: array [Side] of Value;
  saved_abandoned_below: array [Side] of Value;
  saved_old_count: array [Side] of Position;
  saved_stale_count: array [Side] of Position;
  saved_run_from_old: array [Side] of boolean;
  saved_far_reset_in_run: array [Side] of boolean;
  saved_discards: 0..1;
  reached: boolean;
begin
  saved_node := node;
  saved_channel := channel;
  saved_value_next := value_next;
  saved_abandoned_below := abandoned_below;
  saved_old_count := old_count;
  saved_stale_count := stale_count;
  saved_run_from_old := run_from_old;
  saved_far_reset_in_run := far_reset_in_run;
  saved_discards := discards;

  reached := Progress();
  for round: 1..ROUNDS do
    if !reached then
      for s: Side do
        if channel[Other(s)].count > 0 then
          ReceiveHead(s, true, false);
        endif;
      endfor;
      for s: Side do
        if CanEndQuiet(s) then
          node[s].quiet := false;
        endif;
        if noisy & node[s].vote then
          node[s].vote := false;
          UpdateModes(s);
        endif;
        if round % TIMER_ROUNDS = 0 & CanTime(s) then
          StartReplay(s);
        endif;
        if CanSendInit(s) then
          SendInit(s);
        elsif CanReplay(s) then
          SendReplay(s);
        elsif CanSendNop(s) then
          Push(s, Header(s, NOP_FLIT));
        endif;
      endfor;
      reached := Progress();
    endif;
  endfor;
  assert reached "no progress on a clean channel";

  node := saved_node;
  channel := saved_channel;
  value_next := saved_value_next;
  abandoned_below := saved_abandoned_below;
  old_count := saved_old_count;
  stale_count := saved_stale_count;
  run_from_old := saved_run_from_old;
  far_reset_in_run := saved_far_reset_in_run;
  discards := saved_discards;
endrule;

-- START

procedure Start(first: Scenario; state: LinkState);
begin
  scenario := first;
  for s: Side do
    ClearLink(s);
    node[s].state := state;
    node[s].vote := false;
    channel[s].count := 0;
    undefine channel[s].flits;
    value_next[s] := 1;
    abandoned_below[s] := 1;
    old_count[s] := 0;
    stale_count[s] := 0;
  endfor;
  noisy := false;
  resets_left := 1;
  discards := 0;
end;

startstate "both ends after reset, resets and loss"
begin
  Start(LOSSY_RESETS, INIT_WAIT);
endstartstate;

startstate "both ends running, one reset of end 0"
begin
  Start(ONE_RESET, RUN);
endstartstate;

startstate "both ends running, votes and bypass"
begin
  Start(NOISE, RUN);
endstartstate;

-- PROPERTIES

invariant "replay pointer at most a ring behind the next sequence"
  forall s: Side do
    node[s].replaying ->
      ((node[s].next - node[s].replay_sequence + SEQUENCES) % SEQUENCES >= 1
       & (node[s].next - node[s].replay_sequence + SEQUENCES) % SEQUENCES <= RING)
  endforall;

invariant "valid slots are exactly the unacknowledged flits"
  forall s: Side do
    forall i: Index do
      node[s].ring[i].valid = ((i - Oldest(s) + RING) % RING < Unacked(s))
    endforall
  endforall;

invariant "link state clean before RUN"
  forall s: Side do
    node[s].state != RUN -> (Unacked(s) = 0 & node[s].expected = 0 & !node[s].bypass)
  endforall;

invariant "one reset of end 0 is answered by one discard at end 1"
  scenario = ONE_RESET & resets_left = 0 & node[0].state = RUN -> discards = 1;

-- CONSTANTS

const
  SEQUENCES: 8;             -- 3-bit sequence numbers
  HALF: 4;
  RING: 4;                  -- replay ring slots
  BANK_SLOTS: 2;            -- slots per bank
  NAKS: 2;                  -- NAK numbers are only compared for equality
  SWITCH_PAST_START: true;  -- false arms only for S at or ahead of expected and switches at S, as link_rx does
  TURN_SEQUENCES: true;     -- false gives traces with the real sequence numbers

  -- stages from T0 to the transmit port: T0, T1 and T2
  T0_TO_PORT: 3;
  BOUNDARY_WAIT: 3;

  -- latency table of the plan without the boundary wait, and the limits
  ACK_FEC_STAGES: 7;
  ACK_BYPASS_STAGES: 6;
  REPLAY_FEC_STAGES: 8;
  REPLAY_BYPASS_STAGES: 7;
  ACK_FEC_LIMIT: 10;
  ACK_BYPASS_LIMIT: 7;
  REPLAY_FEC_LIMIT: 11;
  REPLAY_BYPASS_LIMIT: 8;

-- TYPES

type
  Sequence: 0..SEQUENCES-1;
  Index: 0..RING-1;
  Bank: 0..(RING + BANK_SLOTS - 1) / BANK_SLOTS - 1;
  Count: 0..RING;
  Beat: 0..3;
  NakNumber: 0..NAKS-1;
  Age: 0..15;
  SlotType: enum { NOP, PAYLOAD };

  -- TRANSMIT: the transmit pipeline in full, with far headers at any cycle
  -- out of the receive pipeline, whose mode may change at any cycle
  -- RECEIVE: the receive pipeline in full, with the ack and NAK registers,
  -- votes and arming, and a transmit side that sends NOP slots
  Scenario: enum { TRANSMIT, RECEIVE };

  -- 0 failed verdict, 1 NOP, 2 PAYLOAD in order, 3 PAYLOAD in order with
  -- the receive buffer full, 4 PAYLOAD after a gap, 5 duplicate PAYLOAD
  FlitChoice: 0..5;

  -- 0 vote FEC, 1 vote bypass, 2 to 5 vote bypass and announce S at
  -- expected + 0, + 1, + 2 and - 1
  ModeChoice: 0..5;

  Cell: record
    sequence: Sequence;
    beat: Beat;
  end;

  Header: record
    flit: FlitChoice;
    echo_match: boolean;    -- echo field equals rx_nak_num
    mode: ModeChoice;
    ack_step: Count;        -- far ack as a distance from acked, read a cycle later
    nak_change: boolean;    -- far NAK number differs from echo, read a cycle later
  end;

  Pending: record
    age: Age;               -- cycles since the flit's last beat at the receive port
    register_age: Age;      -- its age when the register took it
    bypass: boolean;        -- the flit had a bypass verdict
  end;

-- STATE

var
  scenario: Scenario;

  -- receive port and decode
  beat_valid: boolean;
  beat_index: Beat;
  flit_complete: boolean;
  locate_valid: boolean;
  locate_fec: boolean;

  -- link_rx
  rx_ack_seq: Sequence;
  rx_nak_num: NakNumber;
  nak_pending: boolean;
  far_valid: boolean;
  far_vote: boolean;        -- true votes bypass
  local_vote: boolean;
  rx_armed: boolean;
  rx_bypass: boolean;
  bypass_start: Sequence;

  -- tx_framer
  select_beat: Beat;
  next_sequence: Sequence;
  acked_sequence: Sequence;
  unacked: Count;
  ring_next: Index;
  ring_oldest: Index;
  echo: NakNumber;
  replay_active: boolean;
  replay_sequence: Sequence;
  replay_index: Index;
  timer_running: boolean;   -- replay_timer is not zero
  slot_type: SlotType;
  slot_write: boolean;
  slot_index: Index;
  slot_sequence: Sequence;

  -- tx_ingress read side
  stage_beat: Beat;

  -- replay_ring, and the beat that it gives T0 in the next cycle
  ring: array [Index] of array [Beat] of Cell;
  ring_out_valid: boolean;
  ring_out: Cell;

  -- checking state
  flit_age: Age;            -- cycles since the last beat of the flit in decode
  far_age: Age;             -- age of the flit whose header is in the far registers
  far_bypass: boolean;      -- and whether its verdict was in bypass
  header_pending: Pending;  -- rx_ack_seq or rx_nak_num changed, not yet in a header
  replay_pending: Pending;  -- new far NAK number, no replayed beat at T0 yet
  last_chosen: Sequence;    -- last PAYLOAD flit given a slot
  restart_pending: boolean; -- a replay started since then
  votes_were_bypass: boolean;  -- both votes showed bypass in the cycle before

-- HELPERS

function BankOf(index: Index): Bank;
begin
  return index / BANK_SLOTS;
end;

function Advance(index: Index; distance: Count): Index;
begin
  return (index + distance) % RING;
end;

function Distance(later: Sequence; earlier: Sequence): Sequence;
begin
  return (later - earlier + SEQUENCES) % SEQUENCES;
end;

function Unacknowledged(q: Sequence): boolean;
begin
  return Distance(q, acked_sequence) >= 1 & Distance(q, acked_sequence) <= unacked;
end;

function Boundary(): boolean;
begin
  return select_beat = 0;
end;

function SlotBeat(): Beat;
begin
  return (select_beat + 3) % 4;
end;

function VerdictNow(): boolean;
begin
  return (flit_complete & rx_bypass) | (locate_valid & locate_fec);
end;

function FarHeaderNow(): boolean;
begin
  return scenario = TRANSMIT & far_valid;
end;

function PortFree(): boolean;
begin
  return !beat_valid | beat_index = 3;
end;

procedure Older(var pending: Pending);
begin
  if !isundefined(pending.age) then
    pending.age := pending.age + 1;
  endif;
end;

procedure Shift(var q: Sequence; amount: Sequence);
begin
  if !isundefined(q) then
    q := Distance(q, amount);
  endif;
end;

-- RING CELLS
-- A cell is kept while its flit is unacknowledged, while a running replay
-- may still send it, or while the current slot reads it. Any other cell is
-- undefined, so a read of it fails.

function Needed(q: Sequence): boolean;
begin
  if Unacknowledged(q) then
    return true;
  endif;
  if replay_active then
    if Distance(q, replay_sequence) < Distance(next_sequence, replay_sequence) then
      return true;
    endif;
  endif;
  if slot_type = PAYLOAD then
    return q = slot_sequence;
  endif;
  return false;
end;

procedure TrimRing();
begin
  for i: Index do
    for k: Beat do
      if !isundefined(ring[i][k].sequence) then
        if !Needed(ring[i][k].sequence) then
          undefine ring[i][k];
        endif;
      endif;
    endfor;
  endfor;
end;

-- SYMMETRY
-- Both pipelines only add to sequence numbers and compare them, and the
-- ring index is a counter of its own, so each sequence space is turned to
-- start after its last ack. The states then differ only in what matters.

procedure TurnSequences();
var
  amount: Sequence;
begin
  if !TURN_SEQUENCES then
    return;
  endif;
  amount := (acked_sequence + 1) % SEQUENCES;
  Shift(next_sequence, amount);
  Shift(acked_sequence, amount);
  Shift(replay_sequence, amount);
  Shift(slot_sequence, amount);
  Shift(last_chosen, amount);
  Shift(ring_out.sequence, amount);
  for i: Index do
    for k: Beat do
      Shift(ring[i][k].sequence, amount);
    endfor;
  endfor;

  amount := (rx_ack_seq + 1) % SEQUENCES;
  Shift(rx_ack_seq, amount);
  Shift(bypass_start, amount);
end;

-- CLOCK
-- One lclk cycle: the registers of both pipelines load from this cycle's
-- values. header holds the inputs from the far end in this cycle.

procedure Clock(arrive: boolean; staged: boolean; flip: boolean; expire: boolean; header: Header);
var
  port_valid: boolean;
  port_first: boolean;
  port_last: boolean;

  bypass_flit: boolean;
  fec_flit: boolean;
  verdict: boolean;
  good: boolean;
  flit_sequence: Sequence;
  accept: boolean;
  good_failure: boolean;
  pending_kept: boolean;
  announced: Sequence;
  arm: boolean;
  leave_bypass: boolean;
  bypass_due: boolean;
  reached: boolean;
  new_ack: Sequence;
  new_nak: NakNumber;
  new_pending: boolean;
  new_far_vote: boolean;
  new_armed: boolean;
  new_bypass: boolean;

  far_ack_seq: Sequence;
  far_nak_num: NakNumber;
  ack_distance: Sequence;
  ack_taken: boolean;
  acked_after: Sequence;
  oldest_after: Index;
  unacked_after: Count;
  nak_new: boolean;
  replay_start: boolean;
  replay_empty: boolean;
  replay_candidate: boolean;
  candidate_sequence: Sequence;
  candidate_index: Index;
  choose_replay: boolean;
  choose_new: boolean;
  write_wanted: boolean;
  read_wanted: boolean;
  write_index: Index;
  read_index: Index;
  write_cell: Cell;
  out: Cell;
begin
  -- RECEIVE PORT
  -- The PHY sends whole flits, four beats in a row, with any gap between
  -- flits.
  if !PortFree() then
    port_valid := true;
    port_first := false;
    port_last := beat_index = 2;
  else
    port_valid := arrive;
    port_first := arrive;
    port_last := false;
  endif;

  -- VERDICT
  -- A bypass verdict comes with flit_complete, a FEC verdict one cycle later
  -- out of the locate stage.
  bypass_flit := flit_complete & rx_bypass;
  fec_flit := locate_valid & locate_fec;
  verdict := bypass_flit | fec_flit;
  assert !(bypass_flit & fec_flit) "two verdicts in one cycle";
  assert !(verdict & far_valid) "far header registers overwritten in use";
  good := verdict & header.flit != 0;

  new_ack := rx_ack_seq;
  new_nak := rx_nak_num;
  new_pending := nak_pending;
  new_far_vote := far_vote;
  arm := false;
  accept := false;

  if scenario = RECEIVE & good then
    good_failure := false;
    if header.flit >= 2 then
      switch header.flit
        case 2, 3: flit_sequence := (rx_ack_seq + 1) % SEQUENCES;
        case 4: flit_sequence := (rx_ack_seq + 2) % SEQUENCES;
        else flit_sequence := rx_ack_seq;
      endswitch;
      accept := header.flit = 2;
      good_failure := header.flit = 3 | header.flit = 4;
    endif;

    -- the echo is looked at before the sequence
    pending_kept := nak_pending & !header.echo_match;
    if accept then
      new_ack := flit_sequence;
    endif;
    if good_failure & !pending_kept then
      new_nak := (rx_nak_num + 1) % NAKS;
    endif;
    new_pending := pending_kept | good_failure;

    new_far_vote := header.mode != 0;
    if header.mode >= 2 then
      switch header.mode
        case 2: announced := (rx_ack_seq + 1) % SEQUENCES;
        case 3: announced := (rx_ack_seq + 2) % SEQUENCES;
        case 4: announced := (rx_ack_seq + 3) % SEQUENCES;
        else announced := rx_ack_seq;
      endswitch;
      if SWITCH_PAST_START then
        arm := true;
      else
        arm := Distance(announced, (rx_ack_seq + 1) % SEQUENCES) < HALF;
      endif;
    endif;
  elsif scenario = RECEIVE & verdict then
    if !nak_pending then
      new_nak := (rx_nak_num + 1) % NAKS;
    endif;
    new_pending := true;
  endif;

  -- RECEIVE MODE
  -- Once armed, every flit from S on is decoded in bypass while both votes
  -- stay bypass, and no flit before S is. The checks take expected as it
  -- stands when the flit is decoded.
  leave_bypass := !local_vote | !far_vote;
  reached := false;
  if rx_armed then
    reached := (rx_ack_seq + 1 - bypass_start + SEQUENCES) % SEQUENCES < HALF;
  endif;
  if scenario = RECEIVE & flit_complete then
    if rx_bypass then
      assert votes_were_bypass "flit decoded in bypass after a vote showed FEC";
    elsif reached & !leave_bypass then
      error "flit at or past S decoded in FEC while armed";
    endif;
    cover rx_bypass & reached & Distance(bypass_start, rx_ack_seq) = 1 "flit S decoded in bypass";
  endif;

  bypass_due := false;
  if rx_armed then
    if SWITCH_PAST_START then
      bypass_due := Distance((rx_ack_seq + 1) % SEQUENCES, bypass_start) < HALF;
    else
      bypass_due := Distance(bypass_start, rx_ack_seq) = 1;
    endif;
  endif;
  new_armed := !leave_bypass & (rx_armed | arm);
  new_bypass := !leave_bypass & (rx_bypass | bypass_due);
  if new_bypass & !rx_bypass then
    assert reached "receive mode switches before S";
    cover scenario = RECEIVE & Distance(bypass_start, rx_ack_seq) = 1 "switch to bypass at S";
    cover scenario = RECEIVE & Distance(bypass_start, rx_ack_seq) != 1 "switch to bypass past S";
  endif;

  -- ACK TAKING
  ack_taken := false;
  nak_new := false;
  if FarHeaderNow() then
    far_ack_seq := (acked_sequence + header.ack_step) % SEQUENCES;
    if header.nak_change then
      far_nak_num := (echo + 1) % NAKS;
    else
      far_nak_num := echo;
    endif;
    ack_distance := Distance(far_ack_seq, acked_sequence);
    ack_taken := ack_distance != 0 & ack_distance <= unacked;
    nak_new := far_nak_num != echo;
  endif;
  acked_after := acked_sequence;
  oldest_after := ring_oldest;
  unacked_after := unacked;
  if ack_taken then
    acked_after := far_ack_seq;
    oldest_after := Advance(ring_oldest, ack_distance);
    unacked_after := unacked - ack_distance;
  endif;

  -- REPLAY START AND SOURCE CHOICE
  replay_start := nak_new | expire;
  replay_empty := unacked = 0;
  if replay_start then
    replay_candidate := !replay_empty;
    candidate_sequence := (acked_sequence + 1) % SEQUENCES;
    candidate_index := ring_oldest;
  else
    replay_candidate := replay_active;
    if replay_active then
      candidate_sequence := replay_sequence;
      candidate_index := replay_index;
    endif;
  endif;
  choose_replay := Boundary() & replay_candidate;
  choose_new := Boundary() & !replay_start & !replay_active & staged & unacked != RING;

  cover replay_start & replay_active & !replay_empty "replay restarted while it runs";
  cover expire & !replay_empty "timer starts a replay";

  if Boundary() & staged & unacked = RING then
    cover !replay_start & !replay_active "ring full stalls a staged unit";
  endif;

  -- ORDER
  -- The first flit of a replay may have been acked since the replay
  -- started, but no unacknowledged flit may be skipped.
  if choose_new then
    cover slot_type = PAYLOAD & !slot_write "new flit right after a replayed one";
    assert last_chosen = (next_sequence + SEQUENCES - 1) % SEQUENCES
         | acked_after = (next_sequence + SEQUENCES - 1) % SEQUENCES
      "new flit sent while a replay still owes flits";
  endif;
  if choose_replay then
    if replay_start then
      assert candidate_sequence = (acked_sequence + 1) % SEQUENCES "replay does not start after the ack";
    elsif restart_pending then
      assert candidate_sequence = (acked_sequence + 1) % SEQUENCES
           | Distance((acked_sequence + 1) % SEQUENCES, candidate_sequence) <= RING
        "replay skips an unacknowledged flit";
    else
      assert candidate_sequence = (last_chosen + 1) % SEQUENCES "replayed flits out of order";
    endif;
    assert Distance(next_sequence, candidate_sequence) >= 1
         & Distance(next_sequence, candidate_sequence) <= RING
      "replay of a flit that was never sent";
    cover !Unacknowledged(candidate_sequence) "replay sends a flit acked since it started";
  endif;

  -- RING ACCESS, ONE CYCLE BEFORE T0
  -- The write of a new beat and the read of a replayed beat are worked out
  -- apart, so that a cycle that wants both would show.
  write_wanted := false;
  read_wanted := false;
  if Boundary() then
    write_wanted := choose_new;
    read_wanted := choose_replay;
    if choose_new then
      write_index := ring_next;
      write_cell.sequence := next_sequence;
    endif;
    if choose_replay then
      read_index := candidate_index;
    endif;
  elsif slot_type = PAYLOAD then
    write_wanted := slot_write;
    read_wanted := !slot_write;
    if slot_write then
      write_index := slot_index;
      write_cell.sequence := slot_sequence;
    else
      read_index := slot_index;
    endif;
  endif;
  if write_wanted & read_wanted then
    assert BankOf(write_index) != BankOf(read_index) "ring read and write on one bank in one cycle";
    error "ring read and write in one cycle";
  endif;

  if write_wanted then
    write_cell.beat := stage_beat;
    if !isundefined(ring[write_index][select_beat].sequence) then
      assert !Unacknowledged(ring[write_index][select_beat].sequence)
           | ring[write_index][select_beat].sequence = write_cell.sequence
        "ring slot overwritten while unacknowledged";
    endif;
    out := write_cell;
  elsif read_wanted then
    assert !isundefined(ring[read_index][select_beat].sequence) "replay reads a cell that holds no flit";
    out := ring[read_index][select_beat];
    if select_beat = 0 & slot_type = PAYLOAD & slot_write then
      cover BankOf(read_index) = BankOf(slot_index) "replay read on the bank that the last new flit wrote";
    endif;
  endif;

  -- T0
  -- The slot registers describe the beat at T0, and the header takes
  -- rx_ack_seq and rx_nak_num as they stand in this cycle.
  if slot_type = PAYLOAD then
    assert ring_out_valid "PAYLOAD beat at T0 without ring data";
    assert ring_out.sequence = slot_sequence & ring_out.beat = SlotBeat()
      "beat at T0 is not the beat written for its sequence";
  else
    assert !ring_out_valid "ring data at T0 in a NOP slot";
  endif;

  if SlotBeat() = 0 then
    if !isundefined(header_pending.age) then
      assert header_pending.age - header_pending.register_age <= BOUNDARY_WAIT "ack or NAK waits past the flit boundary";
      if header_pending.bypass then
        assert header_pending.register_age + T0_TO_PORT = ACK_BYPASS_STAGES "bypass ack latency differs from the plan";
        assert header_pending.register_age + T0_TO_PORT <= ACK_BYPASS_LIMIT "bypass ack latency over the limit";
      else
        assert header_pending.register_age + T0_TO_PORT = ACK_FEC_STAGES "FEC ack latency differs from the plan";
        assert header_pending.register_age + T0_TO_PORT <= ACK_FEC_LIMIT "FEC ack latency over the limit";
      endif;
      cover header_pending.bypass & header_pending.age = header_pending.register_age "bypass ack with no boundary wait";
      cover !header_pending.bypass & header_pending.age = header_pending.register_age "FEC ack with no boundary wait";
      cover header_pending.bypass & header_pending.age = header_pending.register_age + BOUNDARY_WAIT "bypass ack after the longest wait";
      cover !header_pending.bypass & header_pending.age = header_pending.register_age + BOUNDARY_WAIT "FEC ack after the longest wait";
      undefine header_pending;
    endif;
    if slot_type = PAYLOAD & !slot_write & !isundefined(replay_pending.age) then
      -- the ring address stage, then the boundary wait
      assert replay_pending.age - replay_pending.register_age <= 1 + BOUNDARY_WAIT "replay waits past the flit boundary";
      if replay_pending.bypass then
        assert replay_pending.register_age + 1 + T0_TO_PORT = REPLAY_BYPASS_STAGES "bypass replay latency differs from the plan";
        assert replay_pending.register_age + 1 + T0_TO_PORT <= REPLAY_BYPASS_LIMIT "bypass replay latency over the limit";
      else
        assert replay_pending.register_age + 1 + T0_TO_PORT = REPLAY_FEC_STAGES "FEC replay latency differs from the plan";
        assert replay_pending.register_age + 1 + T0_TO_PORT <= REPLAY_FEC_LIMIT "FEC replay latency over the limit";
      endif;
      cover replay_pending.bypass & replay_pending.age = replay_pending.register_age + 1 "bypass replay with no boundary wait";
      cover !replay_pending.bypass & replay_pending.age = replay_pending.register_age + 1 "FEC replay with no boundary wait";
      cover replay_pending.bypass & replay_pending.age = replay_pending.register_age + 1 + BOUNDARY_WAIT "bypass replay after the longest wait";
      cover !replay_pending.bypass & replay_pending.age = replay_pending.register_age + 1 + BOUNDARY_WAIT "FEC replay after the longest wait";
      undefine replay_pending;
    endif;
  endif;

  -- LATENCY START
  Older(header_pending);
  Older(replay_pending);
  if (new_ack != rx_ack_seq | new_nak != rx_nak_num) & isundefined(header_pending.age) then
    header_pending.age := flit_age + 1;
    header_pending.register_age := flit_age + 1;
    header_pending.bypass := bypass_flit;
  endif;
  -- a later start with nothing unacknowledged ends the replay unsent
  if replay_start & replay_empty then
    undefine replay_pending;
  endif;
  if nak_new & !replay_empty & isundefined(replay_pending.age) then
    replay_pending.age := far_age + 1;
    replay_pending.register_age := far_age;
    replay_pending.bypass := far_bypass;
  endif;

  -- REGISTERS: RECEIVE
  far_valid := good;
  if good then
    far_age := flit_age + 1;
    far_bypass := bypass_flit;
  else
    undefine far_age;
    undefine far_bypass;
  endif;

  if port_last then
    flit_age := 1;
  elsif verdict then
    undefine flit_age;
  elsif !isundefined(flit_age) then
    flit_age := flit_age + 1;
  endif;

  locate_valid := flit_complete;
  if flit_complete then
    locate_fec := !rx_bypass;
  else
    undefine locate_fec;
  endif;
  flit_complete := beat_valid & beat_index = 3;
  if port_first then
    beat_index := 0;
  elsif port_valid then
    beat_index := beat_index + 1;
  else
    undefine beat_index;
  endif;
  beat_valid := port_valid;

  rx_ack_seq := new_ack;
  rx_nak_num := new_nak;
  nak_pending := new_pending;
  if scenario = RECEIVE then
    votes_were_bypass := !leave_bypass;
    far_vote := new_far_vote;
    if flip then
      local_vote := !local_vote;
    endif;
    if arm then
      bypass_start := announced;
    endif;
    rx_armed := new_armed;
    rx_bypass := new_bypass;
    if !rx_armed then
      undefine bypass_start;
    endif;
  elsif flip then
    rx_bypass := !rx_bypass;
  endif;

  -- REGISTERS: TRANSMIT
  if write_wanted then
    ring[write_index][select_beat] := write_cell;
  endif;
  ring_out_valid := write_wanted | read_wanted;
  if ring_out_valid then
    ring_out := out;
  else
    undefine ring_out;
  endif;

  if choose_replay | choose_new then
    restart_pending := false;
  elsif replay_start then
    restart_pending := true;
  endif;

  if Boundary() then
    slot_write := choose_new;
    if choose_replay then
      slot_type := PAYLOAD;
      slot_index := candidate_index;
      slot_sequence := candidate_sequence;
      last_chosen := candidate_sequence;
    elsif choose_new then
      slot_type := PAYLOAD;
      slot_index := ring_next;
      slot_sequence := next_sequence;
      last_chosen := next_sequence;
    else
      slot_type := NOP;
      undefine slot_index;
      undefine slot_sequence;
    endif;
  endif;

  if choose_new | stage_beat != 0 then
    stage_beat := (stage_beat + 1) % 4;
  endif;

  if ack_taken | replay_start then
    timer_running := false;
  elsif unacked != 0 then
    timer_running := true;
  endif;

  if choose_replay then
    replay_active := (candidate_sequence + 1) % SEQUENCES != next_sequence;
    replay_sequence := (candidate_sequence + 1) % SEQUENCES;
    replay_index := Advance(candidate_index, 1);
  elsif replay_start then
    replay_active := !replay_empty;
    replay_sequence := (acked_sequence + 1) % SEQUENCES;
    replay_index := ring_oldest;
  endif;
  if !replay_active then
    undefine replay_sequence;
    undefine replay_index;
  endif;

  if nak_new then
    echo := far_nak_num;
  endif;

  acked_sequence := acked_after;
  ring_oldest := oldest_after;
  unacked := unacked_after;
  if choose_new then
    unacked := unacked + 1;
    next_sequence := (next_sequence + 1) % SEQUENCES;
    ring_next := Advance(ring_next, 1);
  endif;

  select_beat := (select_beat + 1) % 4;

  TrimRing();
  TurnSequences();
end;

-- RULES
-- Each rule is one cycle. The far end and the protocol layer choose the
-- inputs: a flit starting at the receive port, a unit staged at a
-- boundary, a change of mode (the local vote in RECEIVE, the receive mode
-- itself in TRANSMIT), the replay timer firing and the header fields read
-- in this cycle. The timer may fire in any cycle while it runs, which
-- stands for every REPLAY_TIMEOUT. In TRANSMIT the far ack and NAK number
-- are chosen in the cycle that reads the far registers rather than the one
-- that loads them, which is the same, since nothing reads them between.

function InputsAllowed(arrive: boolean; staged: boolean; expire: boolean): boolean;
begin
  return (PortFree() | !arrive)
       & ((scenario = TRANSMIT & Boundary()) | !staged)
       & ((scenario = TRANSMIT & timer_running) | !expire);
end;

ruleset arrive: boolean; staged: boolean; flip: boolean; expire: boolean do
  rule "cycle"
    !VerdictNow() & !FarHeaderNow() & InputsAllowed(arrive, staged, expire)
  ==>
  var header: Header;
  begin
    undefine header;
    Clock(arrive, staged, flip, expire, header);
  end;
endruleset;

ruleset arrive: boolean; staged: boolean; flip: boolean; expire: boolean;
        flit: FlitChoice; echo_match: boolean; mode: ModeChoice do
  rule "cycle with a verdict"
    VerdictNow() & InputsAllowed(arrive, staged, expire)
    & (scenario = RECEIVE | (flit <= 1 & !echo_match & mode = 0))
    & (flit != 0 | (!echo_match & mode = 0))
    & (nak_pending | !echo_match)
  ==>
  var header: Header;
  begin
    undefine header;
    header.flit := flit;
    header.echo_match := echo_match;
    header.mode := mode;
    Clock(arrive, staged, flip, expire, header);
  end;
endruleset;

ruleset arrive: boolean; staged: boolean; flip: boolean; expire: boolean;
        ack_step: Count; nak_change: boolean do
  rule "cycle with a far header"
    FarHeaderNow() & InputsAllowed(arrive, staged, expire) & ack_step <= unacked
  ==>
  var header: Header;
  begin
    undefine header;
    header.ack_step := ack_step;
    header.nak_change := nak_change;
    Clock(arrive, staged, flip, expire, header);
  end;
endruleset;

-- START
-- Both ends in RUN right after the INIT exchange, in FEC mode.

ruleset start: Scenario do
  startstate "link in RUN"
  begin
    scenario := start;

    beat_valid := false;
    flit_complete := false;
    locate_valid := false;
    rx_ack_seq := SEQUENCES - 1;
    rx_nak_num := 0;
    nak_pending := false;
    far_valid := false;
    far_vote := false;
    local_vote := false;
    rx_armed := false;
    rx_bypass := false;

    select_beat := 0;
    next_sequence := 0;
    acked_sequence := SEQUENCES - 1;
    unacked := 0;
    ring_next := 0;
    ring_oldest := 0;
    echo := 0;
    replay_active := false;
    timer_running := false;
    slot_type := NOP;
    slot_write := false;
    stage_beat := 0;
    ring_out_valid := false;

    last_chosen := SEQUENCES - 1;
    restart_pending := false;
    votes_were_bypass := false;
  end;
endruleset;

-- PROPERTIES

invariant "unacknowledged count matches the sequence numbers"
  unacked = Distance(next_sequence, (acked_sequence + 1) % SEQUENCES);

invariant "ring index counter matches the unacknowledged count"
  ring_next = Advance(ring_oldest, unacked);

liveness "a replay ends"
  !replay_active;

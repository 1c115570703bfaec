const
  DATA_WORDS: 6;
  RECORD_LENGTH: 2;
  RECORDS: DATA_WORDS / RECORD_LENGTH;
  REPLAY_DEPTH: 4;
  MAX_RESETS: 2;
  MAX_READ_BURSTS: 1;
  HIGH_RUN_CAP: 4;

  -- offer rule: 0 offers a word every second clock, 1 at every clock while
  -- the last ft_txe_n sample was low, 2 at every clock whatever the sample
  OFFER_RULE: 0;

  -- lengths of an ft_txe_n high run that the chip may give, 0 for any length
  REFUSAL_MIN: 1;
  REFUSAL_MAX: 0;

  -- data words that the chip takes before its first refusal, 0 for none
  FIRST_REFUSAL: 0;

  -- true when the reset clears the data output registers at once
  DATA_CLEARED_BY_RESET: false;

  -- 1 offers the next word right behind a re-offered one without waiting,
  -- 2 updates the room flag only when a word enters the buffer, from high
  -- at reset
  PLANTED_FAULT: 0;

  HEADER: DATA_WORDS + 1;
  RESYNC: DATA_WORDS + 2;
  CORRUPT: DATA_WORDS + 3;
  EXHAUSTED: DATA_WORDS + 1;
  POINTER_RANGE: 2 * REPLAY_DEPTH;

type
  value_t: 1..DATA_WORDS + 3;
  data_t: 1..DATA_WORDS + 1;
  record_t: 0..RECORDS;
  epoch_t: 0..MAX_RESETS;
  pointer_t: 0..POINTER_RANGE - 1;
  slot_t: 0..REPLAY_DEPTH - 1;
  position_t: 0..RECORD_LENGTH - 1;
  run_t: 0..HIGH_RUN_CAP;
  stall_t: 0..7;
  phase_t: enum {SEND_HEADER, SEND_RESYNC, SEND_DATA};
  bus_t: enum {BUS_IDLE, BUS_WRITE, BUS_WRITE_LEAVE, BUS_READ_ENTER, BUS_READ, BUS_READ_LEAVE};
  host_t: enum {HOST_HUNT, HOST_HEADER, HOST_ALIGNED};

  word_t: record
    value: value_t;
    epoch: epoch_t;
  end;

  stream_t: record
    phase: phase_t;
    next: data_t;
  end;

var
  -- source, the upstream multiplexer
  source: stream_t;

  -- replay buffer
  replay: array [slot_t] of word_t;
  fill_pointer: pointer_t;
  accept_pointer: pointer_t;
  upstream_ready: boolean;

  -- pin registers: strobe and data for the next edge, txe_n and rxf_n of the last edge
  strobe: boolean;
  pins: word_t;
  offered: boolean;
  pins_following: pointer_t;
  pins_reoffer: boolean;
  txe_seen: boolean;
  rxf_seen: boolean;

  -- bus direction
  bus_state: bus_t;
  oe_n: boolean;
  data_oe: boolean;
  read_bursts_left: 0..MAX_READ_BURSTS;

  -- chip and acceptor
  high_run: run_t;
  run_refused: boolean;
  took: boolean;
  taken: word_t;

  -- host
  host_state: host_t;
  host_position: position_t;
  host_record: record_t;
  host_last: record_t;
  host_realigned: boolean;

  -- checker
  epoch: epoch_t;
  resets_left: 0..MAX_RESETS;
  chip_epoch: epoch_t;
  chip_expect: stream_t;
  epoch_start: data_t;
  stall: stall_t;

function pointer_add(pointer: pointer_t; step: 0..1): pointer_t;
begin
  return (pointer + step) % POINTER_RANGE;
end;

function slot(pointer: pointer_t): slot_t;
begin
  return pointer % REPLAY_DEPTH;
end;

function record_of(value: value_t): record_t;
begin
  return (value - 1) / RECORD_LENGTH + 1;
end;

function record_start(number: record_t): data_t;
begin
  return (number - 1) * RECORD_LENGTH + 1;
end;

function is_record_start(value: value_t): boolean;
begin
  return value <= DATA_WORDS & (value - 1) % RECORD_LENGTH = 0;
end;

function rank(value: value_t): 0..DATA_WORDS + 2;
begin
  if value = HEADER then return 0;
  elsif value = RESYNC then return 1;
  else return value + 1;
  end;
end;

function expected_rank(stream: stream_t): 0..DATA_WORDS + 2;
begin
  switch stream.phase
    case SEND_HEADER: return 0;
    case SEND_RESYNC: return 1;
    else return stream.next + 1;
  end;
end;

-- the stream of each epoch must reach the chip whole and in order
procedure chip_take(word: word_t);
begin
  assert word.value != CORRUPT "corrupted word taken by the chip";
  assert word.epoch >= chip_epoch "word from before a reset taken after the resynchronization record";
  if word.epoch > chip_epoch then
    chip_epoch := word.epoch;
    chip_expect.phase := SEND_HEADER;
    chip_expect.next := epoch_start;
  end;
  assert rank(word.value) <= expected_rank(chip_expect) "word overtaken";
  assert rank(word.value) >= expected_rank(chip_expect) "word taken twice";
  switch chip_expect.phase
    case SEND_HEADER: chip_expect.phase := SEND_RESYNC;
    case SEND_RESYNC: chip_expect.phase := SEND_DATA;
    else chip_expect.next := chip_expect.next + 1;
  end;
end;

-- the host parses records and realigns on the resynchronization record
procedure host_receive(value: value_t);
begin
  if value = HEADER then
    cover "host drops a cut record" host_state = HOST_ALIGNED & host_position > 0;
    host_state := HOST_HEADER;
    undefine host_record;
    undefine host_position;
  elsif host_state = HOST_HEADER & value = RESYNC then
    host_state := HOST_ALIGNED;
    host_position := 0;
    host_realigned := true;
  elsif host_state = HOST_ALIGNED then
    assert value != RESYNC "resynchronization word without its header";
    if host_position = 0 then
      assert is_record_start(value) "host record alignment lost";
      host_record := record_of(value);
    else
      assert value = record_start(host_record) + host_position "host record broken";
    end;
    if host_position = RECORD_LENGTH - 1 then
      cover "record reaches the host twice" host_record = host_last & host_realigned;
      assert host_record > host_last | (host_record = host_last & host_realigned) "record out of order at the host";
      host_last := host_record;
      host_realigned := false;
      host_position := 0;
      undefine host_record;
    else
      host_position := host_position + 1;
    end;
  else
    host_state := HOST_HUNT;
    undefine host_record;
    undefine host_position;
  end;
end;

procedure source_push(var buffer_word: word_t);
begin
  buffer_word.epoch := epoch;
  switch source.phase
    case SEND_HEADER:
      buffer_word.value := HEADER;
      source.phase := SEND_RESYNC;
    case SEND_RESYNC:
      buffer_word.value := RESYNC;
      source.phase := SEND_DATA;
    case SEND_DATA:
      buffer_word.value := source.next;
      source.next := source.next + 1;
  end;
end;

procedure clear_bridge();
begin
  undefine replay;
  fill_pointer := 0;
  accept_pointer := 0;
  upstream_ready := PLANTED_FAULT = 2;
  strobe := false;
  undefine pins;
  offered := false;
  undefine pins_following;
  undefine pins_reoffer;
  txe_seen := true;
  rxf_seen := true;
  bus_state := BUS_IDLE;
  oe_n := true;
  data_oe := false;
end;

procedure bridge_reset(resume: data_t);
begin
  epoch := epoch + 1;
  resets_left := resets_left - 1;
  clear_bridge();
  source.phase := SEND_HEADER;
  source.next := resume;
  epoch_start := resume;
  stall := 0;
end;

startstate
begin
  source.phase := SEND_HEADER;
  source.next := 1;
  clear_bridge();
  read_bursts_left := MAX_READ_BURSTS;
  high_run := 0;
  run_refused := false;
  took := false;
  undefine taken;
  host_state := HOST_HUNT;
  undefine host_position;
  undefine host_record;
  host_last := 0;
  host_realigned := false;
  epoch := 0;
  resets_left := MAX_RESETS;
  chip_epoch := 0;
  chip_expect.phase := SEND_HEADER;
  chip_expect.next := 1;
  epoch_start := 1;
  stall := 0;
end;

-- One rising edge of ft_clk. txe_n and rxf_n are the chip's flags at this
-- edge, source_valid says whether a data word waits at the multiplexer.
ruleset txe_n: boolean; rxf_n: boolean; source_valid: boolean do
  rule "edge"
    (REFUSAL_MIN <= 1 | high_run = 0 | high_run >= REFUSAL_MIN | txe_n) &
    (REFUSAL_MAX = 0 | high_run < REFUSAL_MAX | !txe_n) &
    (txe_n -> (FIRST_REFUSAL = 0 | (chip_expect.phase = SEND_DATA & chip_expect.next > FIRST_REFUSAL))) &
    (!rxf_n -> (read_bursts_left > 0 | !rxf_seen)) &
    (source_valid -> source.phase = SEND_DATA)
  ==>
  var
    accepted: boolean;
    accept_next: pointer_t;
    fill_next: pointer_t;
    candidate: pointer_t;
    candidate_ready: boolean;
    host_has_data: boolean;
    write_allowed: boolean;
    drive: boolean;
    push: boolean;
    words_waiting: boolean;
    bus_next: bus_t;
    read_entering: boolean;
    read_staying: boolean;
    waiting: boolean;
    transfer: boolean;
    reoffer: boolean;
  begin
    -- combinational logic of the cycle before the edge
    accepted := offered & !txe_seen;
    accept_next := pointer_add(accept_pointer, accepted ? 1 : 0);
    host_has_data := !rxf_seen;

    if accepted then
      assert took "word confirmed that the chip did not take";
      assert taken = replay[slot(accept_pointer)] "confirmed word differs from the word taken";
    else
      assert !took "word taken and not confirmed";
    end;

    if OFFER_RULE != 0 then
      if strobe then
        candidate := pins_following;
      elsif offered then
        candidate := pointer_add(accept_pointer, 1);
      else
        candidate := accept_pointer;
      end;
      candidate_ready := (OFFER_RULE = 2 | !txe_seen) & candidate != fill_pointer;
      if OFFER_RULE = 2 & offered & txe_seen then
        candidate := accept_pointer;
        candidate_ready := true;
      end;
    elsif PLANTED_FAULT = 1 & strobe & pins_reoffer then
      candidate := pointer_add(accept_next, 1);
      candidate_ready := candidate != fill_pointer;
    else
      candidate := accept_next;
      candidate_ready := !strobe & accept_next != fill_pointer;
    end;

    write_allowed := (bus_state = BUS_IDLE | bus_state = BUS_WRITE) & !host_has_data;
    drive := write_allowed & candidate_ready;
    reoffer := drive & !strobe & offered & txe_seen;
    words_waiting := fill_pointer != accept_next;

    bus_next := bus_state;
    switch bus_state
      case BUS_IDLE:
        if host_has_data then bus_next := BUS_READ_ENTER;
        elsif words_waiting then bus_next := BUS_WRITE;
        end;
      case BUS_WRITE:
        if host_has_data then bus_next := BUS_WRITE_LEAVE; end;
      case BUS_WRITE_LEAVE:
        bus_next := BUS_READ_ENTER;
      case BUS_READ_ENTER:
        bus_next := BUS_READ;
      case BUS_READ:
        if !host_has_data then bus_next := BUS_READ_LEAVE; end;
      case BUS_READ_LEAVE:
        bus_next := BUS_IDLE;
    end;
    assert drive -> bus_next = BUS_WRITE "word driven outside the write state";
    read_entering := (bus_state = BUS_IDLE & host_has_data) | bus_state = BUS_WRITE_LEAVE;
    read_staying := bus_state = BUS_READ_ENTER | (bus_state = BUS_READ & host_has_data);

    push := upstream_ready & (source.phase != SEND_DATA | (source_valid & source.next <= DATA_WORDS));
    fill_next := pointer_add(fill_pointer, push ? 1 : 0);

    -- the chip at the edge
    assert !(strobe & !oe_n) "ft_wr_n low while ft_oe_n is low";
    assert !(data_oe & !oe_n) "bus driven from both ends";
    assert strobe -> data_oe "word offered on an undriven bus";
    waiting := fill_pointer != accept_next;
    transfer := strobe & !txe_n;
    if transfer then
      chip_take(pins);
      host_receive(pins.value);
      took := true;
      taken := pins;
    else
      took := false;
      undefine taken;
    end;

    -- acceptor history
    cover "refusal of one clock" !txe_n & run_refused & high_run = 1;
    cover "refusal of two clocks" !txe_n & run_refused & high_run = 2;
    cover "refusal of three clocks" !txe_n & run_refused & high_run = 3;
    cover "refusal of four clocks or more" !txe_n & run_refused & high_run = HIGH_RUN_CAP;
    cover "word waits while the bus turns to read" bus_state = BUS_WRITE & host_has_data & waiting;
    if txe_n then
      if high_run < HIGH_RUN_CAP then high_run := high_run + 1; end;
      if strobe then run_refused := true; end;
    else
      high_run := 0;
      run_refused := false;
    end;
    if !rxf_n & rxf_seen then
      read_bursts_left := read_bursts_left - 1;
    end;

    -- a word that waits while the chip is willing and the bus is free
    if !txe_n & waiting & !transfer & (bus_state = BUS_IDLE | bus_state = BUS_WRITE) & !host_has_data then
      if stall < 7 then stall := stall + 1; end;
    else
      stall := 0;
    end;

    -- registers at the edge
    if push then
      source_push(replay[slot(fill_pointer)]);
    end;
    if accepted then
      undefine replay[slot(accept_pointer)];
    end;
    fill_pointer := fill_next;
    accept_pointer := accept_next;
    if PLANTED_FAULT != 2 | push then
      upstream_ready := (fill_next + POINTER_RANGE - accept_next) % POINTER_RANGE < REPLAY_DEPTH;
    end;

    offered := strobe;
    strobe := drive;
    if drive then
      pins := replay[slot(candidate)];
    else
      undefine pins;
    end;
    if drive & OFFER_RULE != 0 then
      pins_following := pointer_add(candidate, 1);
    else
      undefine pins_following;
    end;
    if PLANTED_FAULT = 1 & drive then
      pins_reoffer := reoffer;
    else
      undefine pins_reoffer;
    end;
    txe_seen := txe_n;
    rxf_seen := rxf_n;

    bus_state := bus_next;
    oe_n := !(read_entering | read_staying);
    data_oe := bus_next = BUS_WRITE;
  end;
end;

-- A bridge reset between two edges, from RESET_CONTROL or from PLL C losing
-- lock. The multiplexer resumes at the next record, or writes again the
-- record of the oldest word not confirmed, as for a closing record.
ruleset rewrite: boolean; corrupt_taken: boolean do
  rule "bridge reset"
    resets_left > 0 &
    (rewrite -> (fill_pointer != accept_pointer & replay[slot(accept_pointer)].value <= DATA_WORDS)) &
    (corrupt_taken -> (DATA_CLEARED_BY_RESET & strobe))
  ==>
  var
    resume: data_t;
  begin
    cover "reset during a refusal with a word not confirmed" fill_pointer != accept_pointer & high_run > 0;
    cover "reset after the chip took a word not yet confirmed" took;
    cover "reset inside the resynchronization record" chip_epoch = epoch & chip_expect.phase = SEND_RESYNC;
    -- The reset clears the data pins while the chip samples a strobe that
    -- has not yet risen, so the chip takes a word of mixed bits.
    if corrupt_taken then
      high_run := 0;
      run_refused := false;
      pins.value := CORRUPT;
      chip_take(pins);
      host_receive(pins.value);
    end;

    if rewrite then
      resume := record_start(record_of(replay[slot(accept_pointer)].value));
    elsif source.phase = SEND_DATA & source.next <= DATA_WORDS & !is_record_start(source.next) then
      resume := record_start(record_of(source.next)) + RECORD_LENGTH;
    else
      resume := source.next;
    end;

    took := false;
    undefine taken;
    bridge_reset(resume);
  end;
end;

-- order, data and confirmation are asserted in the rules
invariant "every pushed word reaches the chip once the buffer is empty"
  (fill_pointer = accept_pointer & !strobe & !offered) ->
    ((chip_epoch = epoch & chip_expect = source) |
     (chip_epoch < epoch & source.phase = SEND_HEADER));

invariant "host aligned after the resynchronization record"
  (chip_epoch = epoch & chip_expect.phase = SEND_DATA) -> host_state = HOST_ALIGNED;

-- the full-rate rules wait for a low ft_txe_n sample after a refusal
invariant "a word waits at most one willing edge"
  stall <= (OFFER_RULE = 0 ? 1 : 2);

liveness "every word reaches the host"
  source.phase = SEND_DATA & source.next = EXHAUSTED & chip_epoch = epoch & chip_expect = source;


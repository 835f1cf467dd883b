-- ============================================================================
-- bank_pipeline.m : request, grant and read return, cycle by cycle
-- ============================================================================

const
  ENGINES    : 3;
  BANKS      : 2;
  ROWS       : 2;
  DEPTH      : 4;
  WORDS      : 8;
  SHORTEST   : 2;
  LONGEST    : 3;
  WRITE_GAP  : 4;
  SERIALS    : 4;
  PATIENCE   : ENGINES - 1;

  -- Switches for the rules under test. The settings below are the
  -- specified ones; the make target flips each one to show its failure.
  FRESH_AT_DISPATCH : true;
  READY_NEEDS_ROOM  : true;
  URGENT_PRIORITY   : false;

  -- With one engine, RIVALS lets any free bank refuse it as if an unseen
  -- engine had won, and RESULT_STALLS lets the normalizer leave its result.
  RIVALS        : false;
  RESULT_STALLS : false;

  -- One more register on every return path, as placement may need.
  REPEATER      : false;

type
  engine_t  : 0..ENGINES-1;
  choice_t  : 0..ENGINES;
  bank_t    : 0..BANKS-1;
  row_t     : 0..ROWS-1;
  word_t    : 0..WORDS-1;
  index_t   : 0..LONGEST-1;
  count_t   : 0..LONGEST;
  length_t  : SHORTEST..LONGEST;
  lag_t     : SHORTEST..DEPTH+1;
  gap_t     : 0..WRITE_GAP-1;
  serial_t  : 0..SERIALS-1;
  wait_t    : 0..ENGINES;

  tag_t : record
    gen    : boolean;
    engine : engine_t;
    index  : index_t;
    last   : boolean;
    serial : serial_t;
  end;

  -- The pins hold a whole word number. Only its row reaches the macro, the
  -- rest is kept to judge the data that comes back.
  pins_t : record
    ce   : boolean;
    we   : boolean;
    word : word_t;
    tag  : tag_t;
  end;

  beat_t : record
    valid : boolean;
    fresh : boolean;
    tag   : tag_t;
  end;

  generator_t : record
    busy   : boolean;
    word   : word_t;
    index  : index_t;
    length : length_t;
    gen    : boolean;
    serial : serial_t;
  end;

  offset_t : record
    valid   : boolean;
    gen     : boolean;
    serial  : serial_t;
    next    : count_t;
    length  : length_t;
    aborted : boolean;
  end;

  consumer_t : record
    current : offset_t;
    waiting : offset_t;
    held    : boolean;
    result  : boolean;
  end;

var
  written   : word_t;
  filled    : 0..DEPTH+1;
  gap       : gap_t;
  generator : array [engine_t] of generator_t;
  pointer   : array [bank_t] of engine_t;
  abort     : array [engine_t] of boolean;
  refused   : array [engine_t] of boolean;
  urgent    : array [engine_t] of boolean;
  waited    : array [engine_t] of wait_t;
  pins      : array [bank_t] of pins_t;
  memory    : array [bank_t] of array [row_t] of word_t;
  macro_out : array [bank_t] of beat_t;
  read_data : array [bank_t] of beat_t;
  repeated  : array [bank_t] of beat_t;
  input     : array [engine_t] of beat_t;
  consumer  : array [engine_t] of consumer_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank_of(w : word_t) : bank_t;
begin
  return w % BANKS;
end;

function row_of(w : word_t) : row_t;
begin
  return (w / BANKS) % ROWS;
end;

function lag_of(w : word_t) : 0..WORDS-1;
begin
  return (written + WORDS - w) % WORDS;
end;

function ready(e : engine_t) : boolean;
begin
  if generator[e].busy | consumer[e].held | consumer[e].waiting.valid then
    return false;
  end;
  if READY_NEEDS_ROOM & consumer[e].current.valid & consumer[e].result then
    return false;
  end;
  return true;
end;

procedure clear_offset(var x : offset_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_beat(var x : beat_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_pins(var x : pins_t);
begin
  undefine x;
  x.ce := false;
end;

-- A finished offset needs the result register, or else the accumulator
-- holds it. Only one finished offset can wait this way.
procedure hand_over(e : engine_t);
begin
  if !RESULT_STALLS then
    return;
  end;
  if !consumer[e].result then
    consumer[e].result := true;
  elsif !consumer[e].held then
    consumer[e].held := true;
  else
    error "completion lost";
  end;
end;

procedure finish(e : engine_t);
begin
  hand_over(e);
  consumer[e].current := consumer[e].waiting;
  clear_offset(consumer[e].waiting);
  if consumer[e].current.valid & consumer[e].current.aborted then
    hand_over(e);
    clear_offset(consumer[e].current);
  end;
end;

-- ----------------------------------------------------------------------------
-- Engine side
-- ----------------------------------------------------------------------------

procedure take_beat(e : engine_t);
var
  tag : tag_t;
begin
  tag := input[e].tag;
  if consumer[e].current.valid & tag.gen = consumer[e].current.gen then
    assert tag.serial = consumer[e].current.serial "beat of an earlier offset accepted";
    assert !consumer[e].held "beat while the accumulator holds a result";
    assert tag.index = consumer[e].current.next "beat out of order";
    assert input[e].fresh "stale data";
    consumer[e].current.next := consumer[e].current.next + 1;
    if tag.last then
      assert consumer[e].current.next = consumer[e].current.length "offset ended early";
      finish(e);
    end;
  elsif consumer[e].waiting.valid & tag.gen = consumer[e].waiting.gen then
    error "beat of the next offset before the current one ended";
  else
    assert !(consumer[e].current.valid & tag.serial = consumer[e].current.serial)
      "beat of the current offset dropped";
  end;
end;

procedure take_abort(e : engine_t);
var
  target : boolean;
begin
  target := generator[e].gen;
  if consumer[e].current.valid & consumer[e].current.gen = target then
    finish(e);
  elsif consumer[e].waiting.valid & consumer[e].waiting.gen = target then
    consumer[e].waiting.aborted := true;
  else
    error "abort of no offset";
  end;
end;

procedure take_start(e : engine_t; length : length_t);
var
  start : offset_t;
begin
  start.valid := true;
  start.gen := !generator[e].gen;
  start.serial := (generator[e].serial + 1) % SERIALS;
  start.next := 0;
  start.length := length;
  start.aborted := false;
  if consumer[e].current.valid | consumer[e].held then
    assert !consumer[e].waiting.valid "second start while one waits";
    consumer[e].waiting := start;
  else
    consumer[e].current := start;
  end;
end;

-- ----------------------------------------------------------------------------
-- Return path and banks
-- ----------------------------------------------------------------------------

procedure return_path();
var
  found  : boolean;
  source : array [bank_t] of beat_t;
begin
  if REPEATER then
    source := repeated;
    repeated := read_data;
  else
    source := read_data;
  end;
  for e : engine_t do
    found := false;
    clear_beat(input[e]);
    for b : bank_t do
      if source[b].valid & source[b].tag.engine = e then
        assert !found "two beats for one engine in one cycle";
        found := true;
        input[e] := source[b];
      end;
    end;
  end;
end;

procedure bank_edge();
begin
  for b : bank_t do
    read_data[b] := macro_out[b];
    clear_beat(macro_out[b]);
    if pins[b].ce & !pins[b].we then
      assert !isundefined(memory[b][row_of(pins[b].word)]) "read of a row never written";
      macro_out[b].valid := true;
      macro_out[b].fresh := memory[b][row_of(pins[b].word)] = pins[b].word;
      macro_out[b].tag := pins[b].tag;
    elsif pins[b].ce & pins[b].we then
      memory[b][row_of(pins[b].word)] := pins[b].word;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Loop block
-- ----------------------------------------------------------------------------

procedure loop_block(announce : boolean; who : choice_t; lag : lag_t; length : length_t;
                     rival : boolean);
var
  request   : array [engine_t] of boolean;
  priority  : array [engine_t] of boolean;
  granted   : array [engine_t] of boolean;
  write_bank : bank_t;
  candidate : engine_t;
  winner    : choice_t;
  first     : word_t;
  stale     : boolean;
begin
  -- requests and overrun
  for e : engine_t do
    request[e] := generator[e].busy;
    priority[e] := URGENT_PRIORITY & urgent[e];
    granted[e] := false;
    abort[e] := false;
  end;
  if announce then
    write_bank := bank_of(written);
    for e : engine_t do
      if generator[e].busy & lag_of(generator[e].word) >= DEPTH then
        abort[e] := true;
      end;
    end;
  end;

  -- one access per bank
  for b : bank_t do
    clear_pins(pins[b]);
    if announce & write_bank = b then
      pins[b].ce := true;
      pins[b].we := true;
      pins[b].word := written;
    elsif !rival then
      winner := ENGINES;
      for step : 0..ENGINES-1 do
        candidate := (pointer[b] + step) % ENGINES;
        if winner = ENGINES & request[candidate] & priority[candidate]
           & bank_of(generator[candidate].word) = b then
          winner := candidate;
        end;
      end;
      for step : 0..ENGINES-1 do
        candidate := (pointer[b] + step) % ENGINES;
        if winner = ENGINES & request[candidate]
           & bank_of(generator[candidate].word) = b then
          winner := candidate;
        end;
      end;
      if winner != ENGINES then
        granted[winner] := true;
        pointer[b] := (winner + 1) % ENGINES;
        pins[b].ce := true;
        pins[b].we := false;
        pins[b].word := generator[winner].word;
        pins[b].tag.gen := generator[winner].gen;
        pins[b].tag.engine := winner;
        pins[b].tag.index := generator[winner].index;
        pins[b].tag.last := generator[winner].index = generator[winner].length - 1;
        pins[b].tag.serial := generator[winner].serial;
      end;
    end;
  end;

  -- refusal history and waiting bound
  for e : engine_t do
    urgent[e] := URGENT_PRIORITY & request[e] & !granted[e] & refused[e];
    refused[e] := request[e] & !granted[e];
    if RIVALS then
      waited[e] := 0;
    elsif refused[e] & !(announce & bank_of(generator[e].word) = write_bank) then
      assert waited[e] < PATIENCE "engine refused too often at a free bank";
      waited[e] := waited[e] + 1;
    elsif !refused[e] then
      waited[e] := 0;
    end;
  end;

  -- advance
  for e : engine_t do
    if abort[e] then
      undefine generator[e].word;
      undefine generator[e].index;
      undefine generator[e].length;
      generator[e].busy := false;
    elsif granted[e] then
      if generator[e].index = generator[e].length - 1 then
        undefine generator[e].word;
        undefine generator[e].index;
        undefine generator[e].length;
        generator[e].busy := false;
      else
        generator[e].word := (generator[e].word + 1) % WORDS;
        generator[e].index := generator[e].index + 1;
      end;
    end;
  end;

  -- dispatch
  if who != ENGINES then
    first := (written + WORDS - lag) % WORDS;
    stale := lag > DEPTH | (announce & lag = DEPTH);
    generator[who].gen := !generator[who].gen;
    generator[who].serial := (generator[who].serial + 1) % SERIALS;
    if FRESH_AT_DISPATCH & stale then
      abort[who] := true;
    else
      generator[who].busy := true;
      generator[who].word := first;
      generator[who].index := 0;
      generator[who].length := length;
    end;
  end;

  -- writer
  if announce then
    written := (written + 1) % WORDS;
    if filled <= DEPTH then
      filled := filled + 1;
    end;
    gap := WRITE_GAP - 1;
  elsif gap > 0 then
    gap := gap - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset announce : boolean; who : choice_t; lag : lag_t; length : length_t;
        drain : choice_t; rival : boolean do
  rule "cycle"
    (announce -> gap = 0)
    & (rival -> RIVALS)
    & (!RESULT_STALLS -> drain = ENGINES)
    & (who = ENGINES -> lag = SHORTEST & length = SHORTEST)
    & (who != ENGINES -> ready(who) & lag >= length & lag <= filled)
  ==>
  begin
    -- engines
    for e : engine_t do
      if drain = e & consumer[e].result then
        consumer[e].result := consumer[e].held;
        consumer[e].held := false;
      end;
      if input[e].valid then
        take_beat(e);
      end;
      if abort[e] then
        take_abort(e);
      end;
      if who = e then
        take_start(e, length);
      end;
    end;

    return_path();
    bank_edge();
    loop_block(announce, who, lag, length, rival);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  written := 0;
  filled := 0;
  gap := 0;
  for e : engine_t do
    undefine generator[e];
    generator[e].busy := false;
    generator[e].gen := false;
    generator[e].serial := 0;
    abort[e] := false;
    refused[e] := false;
    urgent[e] := false;
    waited[e] := 0;
    clear_beat(input[e]);
    clear_offset(consumer[e].current);
    clear_offset(consumer[e].waiting);
    consumer[e].held := false;
    consumer[e].result := false;
  end;
  for b : bank_t do
    pointer[b] := 0;
    clear_pins(pins[b]);
    undefine memory[b];
    clear_beat(macro_out[b]);
    clear_beat(read_data[b]);
    clear_beat(repeated[b]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no word older than the buffer is requested"
  forall e : engine_t do
    generator[e].busy -> (lag_of(generator[e].word) >= 1 & lag_of(generator[e].word) <= DEPTH)
  end;

invariant "every busy engine has a receiving offset"
  forall e : engine_t do
    generator[e].busy -> (consumer[e].current.valid | consumer[e].waiting.valid)
  end;

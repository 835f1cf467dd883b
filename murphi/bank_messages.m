-- ============================================================================
-- bank_messages.m : bank requests, grants, refusals and tagged returns
-- ============================================================================

const
  ENGINES   : 3;
  BANKS     : 2;
  ROWS      : 2;
  DEPTH     : 4;
  WORDS     : 8;
  SHORTEST  : 2;
  LONGEST   : 3;
  IN_FLIGHT : 4;

  -- Specified settings. The make target flips each one to show its failure.
  EQUAL_LATENCY   : true;
  URGENT_PRIORITY : false;
  PATIENCE        : 2;

type
  engine_t : 0..ENGINES-1;
  choice_t : 0..ENGINES;
  bank_t   : 0..BANKS-1;
  word_t   : 0..WORDS-1;
  index_t  : 0..LONGEST-1;
  count_t  : 0..LONGEST;
  length_t : SHORTEST..LONGEST;
  lag_t    : SHORTEST..DEPTH-1;
  wait_t   : 0..PATIENCE;
  slot_t   : 0..IN_FLIGHT-1;
  fill_t   : 0..IN_FLIGHT;

  message_t : enum { READ, GRANT, REFUSE, DATA, ABORT };

  beat_t : record
    engine : engine_t;
    gen    : boolean;
    index  : index_t;
    last   : boolean;
    fresh  : boolean;
  end;

  queue_t : record
    fill : fill_t;
    beat : array [slot_t] of beat_t;
  end;

  engine_state_t : record
    busy    : boolean;
    word    : word_t;
    index   : index_t;
    length  : length_t;
    gen     : boolean;
    asked   : boolean;
    next    : count_t;
    open    : boolean;
    dropped : boolean;
    refused : boolean;
    urgent  : boolean;
    waited  : wait_t;
  end;

var
  written : word_t;
  filled  : 0..DEPTH;
  pointer : array [bank_t] of engine_t;
  engine  : array [engine_t] of engine_state_t;
  memory  : array [bank_t] of array [0..ROWS-1] of word_t;
  returns : array [bank_t] of queue_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank_of(w : word_t) : bank_t;
begin
  return w % BANKS;
end;

function row_of(w : word_t) : 0..ROWS-1;
begin
  return (w / BANKS) % ROWS;
end;

function lag_of(w : word_t) : 0..WORDS-1;
begin
  return (written + WORDS - w) % WORDS;
end;

function queue_of(b : bank_t) : bank_t;
begin
  if EQUAL_LATENCY then
    return 0;
  end;
  return b;
end;

procedure push(q : bank_t; beat : beat_t);
begin
  assert returns[q].fill < IN_FLIGHT "return path full";
  returns[q].beat[returns[q].fill] := beat;
  returns[q].fill := returns[q].fill + 1;
end;

-- A message that the engine's state does not expect is an error.
procedure receive(e : engine_t; kind : message_t; beat : beat_t);
begin
  switch kind
  case GRANT:
    assert engine[e].busy & engine[e].asked "grant without a request";
    engine[e].asked := false;
    if engine[e].index = engine[e].length - 1 then
      engine[e].busy := false;
      undefine engine[e].word;
      undefine engine[e].index;
    else
      engine[e].word := (engine[e].word + 1) % WORDS;
      engine[e].index := engine[e].index + 1;
    end;
  case REFUSE:
    assert engine[e].busy & engine[e].asked "refusal without a request";
    engine[e].asked := false;
  case ABORT:
    assert engine[e].busy "abort of an idle engine";
    engine[e].busy := false;
    engine[e].asked := false;
    engine[e].open := false;
    engine[e].dropped := true;
    undefine engine[e].word;
    undefine engine[e].index;
    undefine engine[e].next;
  case DATA:
    if engine[e].open & beat.gen = engine[e].gen then
      assert beat.index = engine[e].next "beat out of order";
      assert beat.fresh "stale data";
      engine[e].next := engine[e].next + 1;
      if beat.last then
        assert engine[e].next = engine[e].length "offset ended early";
        engine[e].open := false;
        undefine engine[e].next;
      end;
    elsif beat.gen = engine[e].gen & !engine[e].dropped then
      error "beat for a finished offset";
    end;
  else
    error "unknown message";
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- One gen bit tells an aborted offset's beats from the next offset's only
-- while no beat two offsets old can still be in flight.
function reused(e : engine_t) : boolean;
begin
  for q : bank_t do
    for s : slot_t do
      if s < returns[q].fill then
        if returns[q].beat[s].engine = e & returns[q].beat[s].gen != engine[e].gen then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

ruleset e : engine_t; lag : lag_t; length : length_t do
  rule "dispatch"
    !engine[e].busy & !engine[e].open & !reused(e) & lag >= length & lag <= filled
  ==>
  begin
    engine[e].busy := true;
    engine[e].word := (written + WORDS - lag) % WORDS;
    engine[e].index := 0;
    engine[e].length := length;
    engine[e].gen := !engine[e].gen;
    engine[e].next := 0;
    engine[e].open := true;
    engine[e].dropped := false;
  end;
end;

-- Every bank decides in the same cycle. A write announce refuses every read
-- at its bank and aborts the engines whose word it overwrites. The return
-- path is bounded, so a cycle waits until it has room for every bank.
ruleset announce : boolean do
  rule "arbitrate"
    (exists e : engine_t do engine[e].busy end | announce)
    & forall q : bank_t do returns[q].fill + BANKS <= IN_FLIGHT end
  ==>
  var
    winner   : choice_t;
    next     : engine_t;
    beat     : beat_t;
    granted  : array [engine_t] of boolean;
    priority : array [engine_t] of boolean;
    asking   : array [engine_t] of boolean;
    none     : beat_t;
  begin
    undefine none;
    for e : engine_t do
      granted[e] := false;
      asking[e] := engine[e].busy;
      engine[e].asked := engine[e].busy;
      priority[e] := URGENT_PRIORITY & engine[e].urgent;
    end;

    for b : bank_t do
      if !(announce & bank_of(written) = b) then
        winner := ENGINES;
        for step : 0..ENGINES-1 do
          next := (pointer[b] + step) % ENGINES;
          if winner = ENGINES & asking[next] & priority[next] & bank_of(engine[next].word) = b then
            winner := next;
          end;
        end;
        for step : 0..ENGINES-1 do
          next := (pointer[b] + step) % ENGINES;
          if winner = ENGINES & asking[next] & bank_of(engine[next].word) = b then
            winner := next;
          end;
        end;
        if winner != ENGINES then
          granted[winner] := true;
          pointer[b] := (winner + 1) % ENGINES;
          beat.engine := winner;
          beat.gen := engine[winner].gen;
          beat.index := engine[winner].index;
          beat.last := engine[winner].index = engine[winner].length - 1;
          beat.fresh := memory[b][row_of(engine[winner].word)] = engine[winner].word;
          push(queue_of(b), beat);
        end;
      end;
    end;

    for e : engine_t do
      if asking[e] then
        if !granted[e] & !(announce & bank_of(engine[e].word) = bank_of(written)) then
          assert engine[e].waited < PATIENCE "engine refused too often at a free bank";
          engine[e].waited := engine[e].waited + 1;
        elsif granted[e] then
          engine[e].waited := 0;
        end;
        engine[e].urgent := URGENT_PRIORITY & !granted[e] & engine[e].refused;
        engine[e].refused := URGENT_PRIORITY & !granted[e];
        if granted[e] then
          receive(e, GRANT, none);
        else
          receive(e, REFUSE, none);
        end;
      else
        engine[e].urgent := false;
        engine[e].refused := false;
        engine[e].waited := 0;
      end;
    end;

    if announce then
      for e : engine_t do
        if engine[e].busy & lag_of(engine[e].word) >= DEPTH then
          receive(e, ABORT, none);
          engine[e].urgent := false;
          engine[e].refused := false;
          engine[e].waited := 0;
        end;
      end;
      memory[bank_of(written)][row_of(written)] := written;
      written := (written + 1) % WORDS;
      if filled < DEPTH then
        filled := filled + 1;
      end;
    end;
  end;
end;

ruleset q : bank_t do
  rule "deliver"
    returns[q].fill > 0
  ==>
  var
    beat : beat_t;
  begin
    beat := returns[q].beat[0];
    for s : 0..IN_FLIGHT-2 do
      returns[q].beat[s] := returns[q].beat[s + 1];
    end;
    undefine returns[q].beat[IN_FLIGHT-1];
    returns[q].fill := returns[q].fill - 1;
    receive(beat.engine, DATA, beat);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  written := 0;
  filled := 0;
  for b : bank_t do
    pointer[b] := 0;
    undefine memory[b];
    undefine returns[b];
    returns[b].fill := 0;
  end;
  for e : engine_t do
    undefine engine[e];
    engine[e].busy := false;
    engine[e].gen := false;
    engine[e].asked := false;
    engine[e].open := false;
    engine[e].dropped := false;
    engine[e].refused := false;
    engine[e].urgent := false;
    engine[e].waited := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a busy engine reads only words in the buffer"
  forall e : engine_t do
    engine[e].busy -> (lag_of(engine[e].word) >= 1 & lag_of(engine[e].word) <= DEPTH)
  end;


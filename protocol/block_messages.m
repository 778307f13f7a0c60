-- Block message protocol

const
  -- size
  CARRIERS : 2;
  BEATS : 2;
  PATHS : 1;
  WORDS : 2;
  SKID_DEPTH : 1;
  CREDITS : 1;
  QUEUE_DEPTH : 2;
  READ_DEPTH : 1;

  -- options
  TAG_COUNT : 3;
  SOURCE_FAULTS : true;
  SPLIT_PATHS : false;
  ENGINE_REPEATS : true;
  CLOSE_CANCEL : true;
  LATE_ANY_TIME : false;
  RELEASE_WAITS_FOR_READ : true;
  CHECK_LIVENESS : true;

-- Bin j of every beat goes to word j of its path and word w sits in bank w,
-- so every beat has one bin in each bank and carriers on one path collide in
-- both banks. One bin at a time is tracked: it adds one to its word and every
-- other bin adds zero. Sums are exact, so checking each choice of tracked bin
-- checks every sum.

type
  carrier_t : 0 .. CARRIERS - 1;
  count_t : 0 .. BEATS;
  path_t : 0 .. PATHS - 1;
  word_t : scalarset(WORDS);
  buffer_t : 0 .. 1;
  tag_t : scalarset(TAG_COUNT);
  sum_t : 0 .. 1;
  fill_t : enum { EMPTY, OPEN, ENDED };
  enables_t : 0 .. (1 << CARRIERS) - 1;

  beat_r : record
    carrier : carrier_t;
    keep : boolean;
    opens : boolean;
    closes : boolean;
    bins : array [word_t] of boolean;
  end;

  update_r : record
    path : path_t;
    buffer : buffer_t;
    value : sum_t;
  end;

  read_r : record
    path : path_t;
    word : word_t;
    buffer : buffer_t;
    repeat : boolean;
  end;

var
  -- source and software
  source_tag : tag_t;
  source_previous_tag : tag_t;
  source_sent : array [carrier_t] of count_t;
  source_started : boolean;
  source_previous : boolean;

  -- intake
  tag_held : boolean;
  block_open : boolean;
  open_tag : tag_t;
  last_valid : boolean;
  last_tag : tag_t;
  active : array [carrier_t] of boolean;
  delivered : array [carrier_t] of count_t;
  close_pending : boolean;
  skid : array [0 .. SKID_DEPTH - 1] of beat_r;
  skid_count : 0 .. SKID_DEPTH;
  credit : 0 .. CREDITS;
  credit_return : 0 .. CREDITS;

  -- scheduler
  beats : array [0 .. CREDITS - 1] of beat_r;
  beat_count : 0 .. CREDITS;

  -- banks
  queue : array [word_t] of array [0 .. QUEUE_DEPTH - 1] of update_r;
  queue_count : array [word_t] of 0 .. QUEUE_DEPTH;
  memory : array [buffer_t] of array [path_t] of array [word_t] of sum_t;
  marked : array [path_t] of array [word_t] of boolean;

  -- buffer control and readout
  fill_state : fill_t;
  fill_select : buffer_t;
  block_ready : array [path_t] of boolean;
  requests : array [path_t] of 0 .. WORDS;
  path_done : array [path_t] of boolean;
  released : array [path_t] of boolean;
  reads : array [0 .. READ_DEPTH - 1] of read_r;
  read_count : 0 .. READ_DEPTH;

  -- reference
  expected : array [buffer_t] of array [path_t] of array [word_t] of sum_t;
  requested : array [path_t] of array [word_t] of boolean;
  current_opened : boolean;
  current_open : boolean;
  close_stale : boolean;

-- functions

function PathOf(c : carrier_t) : path_t;
begin
  if SPLIT_PATHS then
    return c % PATHS;
  else
    return 0;
  end;
end;

function Tracking() : boolean;
begin
  return (exists w : word_t do exists i : 0 .. QUEUE_DEPTH - 1 do
            i < queue_count[w] & queue[w][i].value = 1 end end)
    | (exists b : buffer_t do exists p : path_t do exists w : word_t do
         memory[b][p][w] = 1 | expected[b][p][w] = 1 end end end);
end;

function Complete() : boolean;
begin
  return forall d : carrier_t do !active[d] | delivered[d] = BEATS end;
end;

function Opens(tag : tag_t) : boolean;
begin
  return !tag_held
    | (!(last_valid & tag = last_tag) & (!block_open | tag != open_tag));
end;

function ReadInFlight(p : path_t) : boolean;
begin
  return exists i : 0 .. READ_DEPTH - 1 do i < read_count & reads[i].path = p end;
end;

-- intake

procedure Emit(c : carrier_t; keep : boolean; opens : boolean; closes : boolean);
begin
  assert skid_count < SKID_DEPTH "skid buffer overflows";
  skid[skid_count].carrier := c;
  skid[skid_count].keep := keep;
  skid[skid_count].opens := opens;
  skid[skid_count].closes := closes;
  skid_count := skid_count + 1;
end;

procedure EndBlock();
begin
  last_tag := open_tag;
  last_valid := true;
  undefine open_tag;
  block_open := false;
  undefine active;
  undefine delivered;
  if CLOSE_CANCEL then
    close_pending := false;
  end;
  close_stale := close_pending;
  current_open := false;
end;

procedure OpenBlock(c : carrier_t; index : count_t; tag : tag_t; late : boolean;
                    enables : enables_t);
begin
  assert !late & !current_opened "a beat that does not start its block opens one";
  open_tag := tag;
  block_open := true;
  tag_held := true;
  for d : carrier_t do
    active[d] := ((enables >> d) & 1) = 1;
    if active[d] then
      delivered[d] := 0;
    end;
  end;
  current_opened := true;
  current_open := true;

  -- the opening beat goes on even when dropped, to carry the boundary
  if active[c] then
    assert index = 0 "a block opens on a later beat";
    delivered[c] := 1;
    if Complete() then
      Emit(c, true, true, true);
      EndBlock();
    else
      Emit(c, true, true, false);
    end;
  else
    Emit(c, false, true, false);
  end;
end;

procedure Judge(c : carrier_t; index : count_t; tag : tag_t; late : boolean;
                enables : enables_t);
begin
  if !tag_held then
    OpenBlock(c, index, tag, late, enables);
  elsif last_valid & tag = last_tag then
    assert late | (current_opened & !current_open) "a beat of a live block is taken as late";
    cover "a late beat is dropped" late;
  elsif !block_open then
    OpenBlock(c, index, tag, late, enables);
  elsif tag != open_tag then
    cover "an empty block is closed by the next block" forall d : carrier_t do !active[d] end;
    cover "a short block is closed by the next block" exists d : carrier_t do active[d] end;
    EndBlock();
    OpenBlock(c, index, tag, late, enables);
  else
    assert !late & current_open "a beat joins a block that is not its own";
    if !active[c] then
      cover "a beat of an inactive carrier is dropped" true;
    elsif delivered[c] = BEATS then
      cover "a beat beyond N/8 is dropped" true;
    else
      assert index = delivered[c] "a beat lands at another beat index";
      delivered[c] := delivered[c] + 1;
      if Complete() then
        Emit(c, true, false, true);
        EndBlock();
      else
        Emit(c, true, false, false);
      end;
    end;
  end;
end;

-- source

-- ENABLE matters only when a block opens, so the sending rule chooses the
-- enables there instead of keeping them as state.
ruleset c : carrier_t; enables : enables_t do
  rule "source sends a beat"
    skid_count < SKID_DEPTH & source_sent[c] < BEATS
    & (enables = 0 | Opens(source_tag))
  ==>
  begin
    Judge(c, source_sent[c], source_tag, false, enables);
    source_sent[c] := source_sent[c] + 1;
    source_started := true;
  end;
end;

ruleset c : carrier_t do
  rule "source sends a beat beyond N/8"
    SOURCE_FAULTS & skid_count < SKID_DEPTH & source_sent[c] = BEATS
  ==>
  begin
    Judge(c, BEATS, source_tag, false, 0);
  end;

  -- A late beat is sent only while its successor is open at the intake,
  -- unless LATE_ANY_TIME is set.
  rule "source sends a late beat"
    SOURCE_FAULTS & skid_count < SKID_DEPTH & source_previous & source_started
    & (LATE_ANY_TIME | current_open)
  ==>
  begin
    Judge(c, 0, source_previous_tag, true, 0);
  end;
end;

-- The next tag differs from the last one, and with TAG_COUNT above two also
-- from the one before.
ruleset tag : tag_t do
  rule "source starts the next block"
    source_started & tag != source_tag
    & (TAG_COUNT = 2 | !source_previous | tag != source_previous_tag)
    & (SOURCE_FAULTS | forall d : carrier_t do source_sent[d] = BEATS end)
  ==>
  begin
    source_previous_tag := source_tag;
    source_tag := tag;
    for d : carrier_t do
      source_sent[d] := 0;
    end;
    source_started := false;
    source_previous := true;
    current_opened := false;
    current_open := false;
  end;
end;

-- software

rule "software writes CLOSE"
  block_open & !close_pending
==>
begin
  close_pending := true;
  close_stale := false;
end;

-- intake issue

rule "intake sends a close"
  close_pending & block_open & skid_count < SKID_DEPTH
==>
begin
  assert !close_stale "a close ends a block that opened after it was written";
  cover "a close ends a block" true;

  -- a close beat belongs to no carrier
  Emit(0, false, false, true);
  undefine skid[skid_count - 1].carrier;
  EndBlock();
  close_pending := false;
end;

rule "intake issues a beat"
  skid_count > 0 & credit > 0
==>
var
  beat : beat_r;
begin
  assert beat_count < CREDITS "beat buffer overflows";
  beat := skid[0];
  for w : word_t do
    beat.bins[w] := beat.keep;
  end;
  beats[beat_count] := beat;
  beat_count := beat_count + 1;
  credit := credit - 1;

  for i : 0 .. SKID_DEPTH - 1 do
    if i + 1 < SKID_DEPTH then
      skid[i] := skid[i + 1];
    end;
  end;
  undefine skid[SKID_DEPTH - 1];
  skid_count := skid_count - 1;
end;

rule "scheduler returns a credit"
  credit_return > 0
==>
begin
  assert credit < CREDITS "credit count overflows";
  credit := credit + 1;
  credit_return := credit_return - 1;
end;

-- scheduler

rule "scheduler takes a block boundary"
  beat_count > 0 & beats[0].opens & fill_state != ENDED
==>
begin
  if fill_state = OPEN then
    cover "a start beat ends the open block" true;
    fill_state := ENDED;
  else
    fill_state := OPEN;
    beats[0].opens := false;
  end;
end;

ruleset w : word_t; value : sum_t do
  rule "scheduler queues a bin"
    beat_count > 0 & !beats[0].opens & beats[0].bins[w]
    & queue_count[w] < QUEUE_DEPTH & (value = 0 | !Tracking())
  ==>
  begin
    assert fill_state = OPEN "a bin arrives while no block is open";
    queue[w][queue_count[w]].path := PathOf(beats[0].carrier);
    queue[w][queue_count[w]].buffer := fill_select;
    queue[w][queue_count[w]].value := value;
    queue_count[w] := queue_count[w] + 1;
    beats[0].bins[w] := false;
  end;
end;

rule "scheduler retires a beat"
  beat_count > 0 & !beats[0].opens
  & forall w : word_t do !beats[0].bins[w] end
==>
begin
  if beats[0].closes then
    assert fill_state = OPEN "an end marker arrives while no block is open";
    fill_state := ENDED;
  end;

  for i : 0 .. CREDITS - 1 do
    if i + 1 < CREDITS then
      beats[i] := beats[i + 1];
    end;
  end;
  undefine beats[CREDITS - 1];
  beat_count := beat_count - 1;
  credit_return := credit_return + 1;
end;

-- banks

ruleset w : word_t do
  rule "bank writes an update"
    queue_count[w] > 0
  ==>
  var
    update : update_r;
  begin
    update := queue[w][0];
    assert update.buffer = fill_select "an update reaches a buffer other than its own";
    if update.value = 1 then
      assert memory[fill_select][update.path][w] = 0 "a word takes the tracked bin twice";
      memory[fill_select][update.path][w] := 1;
      expected[update.buffer][update.path][w] := 1;
    end;

    for i : 0 .. QUEUE_DEPTH - 1 do
      if i + 1 < QUEUE_DEPTH then
        queue[w][i] := queue[w][i + 1];
      end;
    end;
    undefine queue[w][QUEUE_DEPTH - 1];
    queue_count[w] := queue_count[w] - 1;
  end;

  rule "bank serves a read"
    read_count > 0 & reads[0].word = w
  ==>
  var
    read : read_r;
    buffer : buffer_t;
    value : sum_t;
  begin
    read := reads[0];
    buffer := 1 - fill_select;
    assert read.buffer = buffer "a read reaches a buffer other than the one requested";
    if marked[read.path][w] then
      value := 0;
    else
      value := memory[buffer][read.path][w];
    end;
    if read.repeat then
      assert value = 0 "a repeated read returns data";
      cover "a repeated read returns zero" true;
    else
      assert value = expected[buffer][read.path][w] "a read returns a wrong sum";
      cover "a read returns a sum" value > 0;
      expected[buffer][read.path][w] := 0;
    end;
    marked[read.path][w] := true;

    for i : 0 .. READ_DEPTH - 1 do
      if i + 1 < READ_DEPTH then
        reads[i] := reads[i + 1];
      end;
    end;
    undefine reads[READ_DEPTH - 1];
    read_count := read_count - 1;
  end;

  ruleset p : path_t do
    rule "bank clears a word"
      marked[p][w]
    ==>
    begin
      memory[1 - fill_select][p][w] := 0;
      marked[p][w] := false;
    end;
  end;
end;

-- engine

ruleset p : path_t; w : word_t do
  rule "engine requests a word"
    block_ready[p] & read_count < READ_DEPTH
    & (ENGINE_REPEATS | !requested[p][w])
  ==>
  begin
    reads[read_count].path := p;
    reads[read_count].word := w;
    reads[read_count].buffer := 1 - fill_select;
    reads[read_count].repeat := requested[p][w];
    read_count := read_count + 1;
    requested[p][w] := true;
    requests[p] := requests[p] + 1;
    if requests[p] = WORDS then
      block_ready[p] := false;
      path_done[p] := true;
    end;
  end;
end;

-- buffer control

ruleset p : path_t do
  rule "buffer control releases a path"
    path_done[p] & !released[p]
    & forall w : word_t do !marked[p][w] end
    & (!RELEASE_WAITS_FOR_READ | !ReadInFlight(p))
  ==>
  begin
    released[p] := true;
  end;
end;

rule "buffer control swaps"
  fill_state = ENDED
  & forall p : path_t do released[p] end
  & forall w : word_t do queue_count[w] = 0 end
==>
begin
  assert read_count = 0 "swap while a read is on its way";
  assert forall p : path_t do forall w : word_t do !marked[p][w] end end
    "swap while a clear is pending";
  assert beat_count = 0 | beats[0].opens "swap while a bin of the block waits";
  assert forall p : path_t do !block_ready[p] end "block ready rises without falling";
  cover "a skipped word carries into the next fill"
    exists p : path_t do exists w : word_t do expected[1 - fill_select][p][w] > 0 end end;

  fill_select := 1 - fill_select;
  fill_state := EMPTY;
  for p : path_t do
    block_ready[p] := true;
    requests[p] := 0;
    path_done[p] := false;
    released[p] := false;
    for w : word_t do
      requested[p][w] := false;
    end;
  end;
end;

-- reset

ruleset tag : tag_t do
  startstate
  begin
    source_tag := tag;
    undefine source_previous_tag;
    for c : carrier_t do
      source_sent[c] := 0;
    end;
    source_started := false;
    source_previous := false;

    tag_held := false;
    block_open := false;
    undefine open_tag;
    last_valid := false;
    undefine last_tag;
    undefine active;
    undefine delivered;
    close_pending := false;
    undefine skid;
    skid_count := 0;
    credit := CREDITS;
    credit_return := 0;

    undefine beats;
    beat_count := 0;

    undefine queue;
    for w : word_t do
      queue_count[w] := 0;
    end;
    for b : buffer_t do
      for p : path_t do
        for w : word_t do
          memory[b][p][w] := 0;
          expected[b][p][w] := 0;
        end;
      end;
    end;

    -- after the sweep both buffers are zero and count as read
    fill_state := EMPTY;
    fill_select := 0;
    for p : path_t do
      block_ready[p] := false;
      requests[p] := 0;
      path_done[p] := false;
      released[p] := true;
      for w : word_t do
        marked[p][w] := false;
        requested[p][w] := false;
      end;
    end;
    undefine reads;
    read_count := 0;

    current_opened := false;
    current_open := false;
    close_stale := false;
  end;
end;

-- properties

invariant "credits are conserved"
  credit + credit_return + beat_count = CREDITS;

invariant "an idle fill buffer holds its expected sums"
  (forall w : word_t do queue_count[w] = 0 end)
  -> forall p : path_t do forall w : word_t do
       memory[fill_select][p][w] = expected[fill_select][p][w] end end;

cover "cb_ready falls" skid_count = SKID_DEPTH;
cover "a start beat waits for the swap"
  beat_count > 0 & beats[0].opens & fill_state = ENDED;

-- A swap needs an ended block and both paths read and released, and a block
-- ends only through beats that the bus takes, so swaps that go on in both
-- directions show that the source and the engine both progress.
liveness "swaps go on" !CHECK_LIVENESS | fill_select = 0;
liveness "swaps go on" !CHECK_LIVENESS | fill_select = 1;

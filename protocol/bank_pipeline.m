-- Accumulation bank pipeline

const
  -- size
  WORDS : 2;
  QUEUE_DEPTH : 2;
  WRITE_DEPTH : 3;
  SUM_MIN : -1;
  SUM_MAX : 1;

  -- bounds
  SWAP_BOUND : 14;
  IN_FLIGHT_MAX : 3;

  -- options
  DONE_CYCLES : 4;
  FORWARD_QUEUE : true;
  FORWARD_WRITEBACK : true;
  BUSY_LAGS : false;
  IDLE_ONLY_IN_ENDED : false;
  ENGINE_REPEATS : true;

-- One rule is one clock cycle. Registers are read at the start of the rule
-- and written at its end, so every value that a stage uses is the one that
-- the previous edge left.

type
  word_t : 0 .. WORDS - 1;
  buffer_t : 0 .. 1;
  sum_t : SUM_MIN .. SUM_MAX;
  bin_t : -1 .. 1;
  fill_t : enum { EMPTY, OPEN, ENDED };
  operation_t : enum { NONE, UPDATE, READOUT };
  port_t : enum { PORT_IDLE, PORT_READ, PORT_WRITEBACK, PORT_CLEAR, PORT_UPDATE };
  schedule_t : enum { WAIT, BIN, LAST_BIN, BOUNDARY };

  update_r : record
    word : word_t;
    bin : bin_t;
    buffer : buffer_t;
    expect : sum_t;
  end;

  stage_r : record
    operation : operation_t;
    word : word_t;
    bin : bin_t;
    buffer : buffer_t;
    expect : sum_t;
    data : sum_t;
    marked : boolean;
  end;

  write_r : record
    word : word_t;
    buffer : buffer_t;
    data : sum_t;
  end;

  last_write_r : record
    valid : boolean;
    word : word_t;
    data : sum_t;
  end;

  request_r : record
    valid : boolean;
    word : word_t;
    expect : sum_t;
  end;

var
  -- memory
  memory : array [buffer_t] of array [word_t] of sum_t;
  fill_select : buffer_t;
  fill_state : fill_t;

  -- update path
  queue : array [0 .. QUEUE_DEPTH - 1] of update_r;
  queue_count : 0 .. QUEUE_DEPTH;
  read_stage : stage_r;
  merge_stage : stage_r;
  write_queue : array [0 .. WRITE_DEPTH - 1] of write_r;
  write_count : 0 .. WRITE_DEPTH;
  last_write : last_write_r;

  -- readout and clears
  marked : array [word_t] of boolean;
  clear_waiting : boolean;
  clear_word : word_t;
  request : request_r;
  block_ready : boolean;
  requests : 0 .. WORDS;
  requested : array [word_t] of boolean;

  -- buffer control
  path_done : boolean;
  done_count : 0 .. DONE_CYCLES;
  released : boolean;
  busy : boolean;
  pending : boolean;
  idle_before : boolean;
  swap_wait : 0 .. SWAP_BOUND;

  -- reference sums
  reference : array [buffer_t] of array [word_t] of sum_t;

-- functions

function Saturate(x : -4 .. 4) : sum_t;
begin
  if x > SUM_MAX then
    return SUM_MAX;
  elsif x < SUM_MIN then
    return SUM_MIN;
  else
    return x;
  end;
end;

function InFlight() : 0 .. 2 + WRITE_DEPTH;
var
  count : 0 .. 2 + WRITE_DEPTH;
begin
  count := write_count;
  if read_stage.operation = UPDATE then
    count := count + 1;
  end;
  if merge_stage.operation = UPDATE then
    count := count + 1;
  end;
  return count;
end;

function Updating(buffer : buffer_t; word : word_t) : boolean;
begin
  return (exists i : 0 .. QUEUE_DEPTH - 1 do
            i < queue_count & queue[i].buffer = buffer & queue[i].word = word end)
    | (read_stage.operation = UPDATE & read_stage.buffer = buffer & read_stage.word = word)
    | (merge_stage.operation = UPDATE & merge_stage.buffer = buffer & merge_stage.word = word)
    | (exists i : 0 .. WRITE_DEPTH - 1 do
         i < write_count & write_queue[i].buffer = buffer & write_queue[i].word = word end);
end;

function AnyMarked() : boolean;
begin
  return exists w : word_t do marked[w] end;
end;

procedure ClearStage(var stage : stage_r);
begin
  undefine stage;
  stage.operation := NONE;
end;

-- one cycle

ruleset schedule : schedule_t; word : word_t; positive : boolean; read : 0 .. WORDS do
  rule "clock"
    -- scheduler: a bin needs an open block and room in the queue
    ((schedule = WAIT | schedule = BOUNDARY) & word = 0 & positive
     | (schedule = BIN | schedule = LAST_BIN) & fill_state = OPEN
       & queue_count < QUEUE_DEPTH)
    & (schedule != BOUNDARY | fill_state != ENDED)
    -- engine: one request a cycle while block ready is high
    & (read = 0 | block_ready & (ENGINE_REPEATS | !requested[read - 1]))
  ==>
  var
    port : port_t;
    read_buffer : buffer_t;
    clear_found : boolean;
    clear_next : word_t;
    base : sum_t;
    merged : sum_t;
    merging : boolean;
    next_read : stage_r;
    next_merge : stage_r;
    next_busy : boolean;
    next_pending : boolean;
    next_idle : boolean;
    swap : boolean;
    release : boolean;
    bin : bin_t;
  begin
    read_buffer := 1 - fill_select;

    -- arbitrate the port
    -- An update read needs an empty write queue and no waiting clear, which
    -- the order below already gives.
    if request.valid then
      port := PORT_READ;
    elsif write_count > 0 then
      port := PORT_WRITEBACK;
    elsif clear_waiting then
      port := PORT_CLEAR;
    elsif queue_count > 0 then
      port := PORT_UPDATE;
    else
      port := PORT_IDLE;
    end;
    cover "a read takes the port from a writeback" port = PORT_READ & write_count > 0;
    cover "a writeback holds back a waiting clear" port = PORT_WRITEBACK & clear_waiting;
    cover "a clear takes the port from an update" port = PORT_CLEAR & queue_count > 0;
    cover "an update takes the port between two clears" port = PORT_UPDATE & AnyMarked();

    -- find the next clear in the registered map
    clear_found := AnyMarked();
    clear_next := 0;
    for w : word_t do
      if marked[w] & !marked[clear_next] then
        clear_next := w;
      end;
    end;

    -- merge from the read register or a forwarded value
    merging := merge_stage.operation = UPDATE;
    if merging then
      assert merge_stage.buffer = fill_select "an update merges into a buffer other than its own";
      base := merge_stage.data;
      if FORWARD_WRITEBACK & last_write.valid & last_write.word = merge_stage.word then
        cover "the merge takes the previous writeback" true;
        base := last_write.data;
      end;
      if FORWARD_QUEUE then
        for i : 0 .. WRITE_DEPTH - 1 do
          if i < write_count & write_queue[i].word = merge_stage.word then
            cover "the merge takes a write queue entry" true;
            base := write_queue[i].data;
          end;
        end;
      end;
      merged := Saturate(base + merge_stage.bin);
      assert merged = merge_stage.expect "a merge misses an earlier update of its word";
      cover "a sum saturates" base + merge_stage.bin > SUM_MAX | base + merge_stage.bin < SUM_MIN;
    end;

    -- check readout data leaving the read register
    if merge_stage.operation = READOUT then
      assert merge_stage.data = merge_stage.expect "a readout read returns wrong data";
      cover "a read of a marked word returns zero" merge_stage.marked;
    end;

    -- registered flags see this cycle
    -- busy includes a bin that the scheduler queues in this cycle, unless
    -- BUSY_LAGS, which leaves it a cycle behind the queue.
    next_busy := queue_count > 0 | InFlight() > 0
                 | !BUSY_LAGS & (schedule = BIN | schedule = LAST_BIN);
    next_pending := AnyMarked();
    if IDLE_ONLY_IN_ENDED then
      next_idle := fill_state = ENDED & !busy;
    else
      next_idle := !busy;
    end;

    -- release and swap
    release := path_done & done_count >= DONE_CYCLES & !pending;
    swap := fill_state = ENDED & released & !busy & idle_before;

    -- the port operation
    ClearStage(next_read);
    switch port
    case PORT_READ:
      next_read.operation := READOUT;
      next_read.word := request.word;
      next_read.buffer := read_buffer;
      next_read.expect := request.expect;
      next_read.data := memory[read_buffer][request.word];
      next_read.marked := marked[request.word];
      marked[request.word] := true;
    case PORT_WRITEBACK:
      assert write_queue[0].buffer = fill_select "a writeback goes to a buffer other than its own";
      memory[fill_select][write_queue[0].word] := write_queue[0].data;
      last_write.valid := true;
      last_write.word := write_queue[0].word;
      last_write.data := write_queue[0].data;
      for i : 0 .. WRITE_DEPTH - 1 do
        if i + 1 < WRITE_DEPTH then
          write_queue[i] := write_queue[i + 1];
        end;
      end;
      undefine write_queue[WRITE_DEPTH - 1];
      write_count := write_count - 1;
    case PORT_CLEAR:
      assert marked[clear_word] "a clear finds its word unmarked";
      assert !Updating(read_buffer, clear_word) "a clear hits a word being updated";
      memory[read_buffer][clear_word] := 0;
      marked[clear_word] := false;
    case PORT_UPDATE:
      assert queue[0].buffer = fill_select "an update reads a buffer other than its own";
      next_read.operation := UPDATE;
      next_read.word := queue[0].word;
      next_read.bin := queue[0].bin;
      next_read.buffer := queue[0].buffer;
      next_read.expect := queue[0].expect;
      next_read.data := memory[fill_select][queue[0].word];
      for i : 0 .. QUEUE_DEPTH - 1 do
        if i + 1 < QUEUE_DEPTH then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    else
    end;
    if port != PORT_WRITEBACK then
      undefine last_write;
      last_write.valid := false;
    end;

    -- clear register
    -- A clear drops the waiting flag for a cycle, and the search then sees
    -- the map without the cleared word, so clears come at most every other
    -- cycle.
    if port = PORT_CLEAR then
      clear_waiting := false;
      undefine clear_word;
    elsif !clear_waiting then
      clear_waiting := clear_found;
      if clear_found then
        clear_word := clear_next;
      else
        undefine clear_word;
      end;
    end;

    -- read register
    next_merge := read_stage;
    if read_stage.operation = READOUT & read_stage.marked then
      next_merge.data := 0;
    end;

    -- write queue takes the merged word
    if merging then
      assert write_count < WRITE_DEPTH "the write queue overflows";
      write_queue[write_count].word := merge_stage.word;
      write_queue[write_count].buffer := merge_stage.buffer;
      write_queue[write_count].data := merged;
      write_count := write_count + 1;
      cover "the write queue fills" write_count = WRITE_DEPTH;
    end;

    read_stage := next_read;
    merge_stage := next_merge;

    -- scheduler
    if positive then
      bin := 1;
    else
      bin := -1;
    end;
    -- With IDLE_ONLY_IN_ENDED the idle flag counts only in ENDED, so there
    -- the cover asks for an idle bank alone.
    cover "the last bin enters a bank idle for two cycles"
      schedule = LAST_BIN & !busy & released & (idle_before | IDLE_ONLY_IN_ENDED);
    switch schedule
    case BIN, LAST_BIN:
      reference[fill_select][word] := Saturate(reference[fill_select][word] + bin);
      queue[queue_count].word := word;
      queue[queue_count].bin := bin;
      queue[queue_count].buffer := fill_select;
      queue[queue_count].expect := reference[fill_select][word];
      queue_count := queue_count + 1;
      if schedule = LAST_BIN then
        fill_state := ENDED;
      end;
    case BOUNDARY:
      if fill_state = EMPTY then
        fill_state := OPEN;
      else
        fill_state := ENDED;
      end;
    else
    end;

    -- engine request
    if read = 0 then
      undefine request;
      request.valid := false;
    else
      request.valid := true;
      request.word := read - 1;
      if requested[read - 1] then
        request.expect := 0;
      else
        request.expect := reference[read_buffer][read - 1];
        reference[read_buffer][read - 1] := 0;
      end;
      requested[read - 1] := true;
      requests := requests + 1;
    end;

    -- path done and release
    if path_done then
      if done_count < DONE_CYCLES then
        done_count := done_count + 1;
      end;
    end;
    if read != 0 & requests = WORDS then
      block_ready := false;
      path_done := true;
      done_count := 1;
    end;
    if release then
      released := true;
    end;

    idle_before := next_idle;
    busy := next_busy;
    pending := next_pending;

    -- Once the block has ended and the last request is in, neither the
    -- scheduler nor the engine can act, so the swap must follow unaided.
    if fill_state = ENDED & path_done & !swap then
      assert swap_wait < SWAP_BOUND "no swap within SWAP_BOUND cycles of the end and the last request";
      swap_wait := swap_wait + 1;
    end;

    if swap then
      assert queue_count = 0 & InFlight() = 0 "swap while an update is on its way";
      assert !request.valid "swap while a read is on its way";
      assert !AnyMarked() "swap while a clear is pending";
      fill_select := 1 - fill_select;
      fill_state := EMPTY;
      block_ready := true;
      requests := 0;
      for w : word_t do
        requested[w] := false;
      end;
      path_done := false;
      done_count := 0;
      released := false;
      swap_wait := 0;
    end;
  end;
end;

-- reset

startstate
begin
  -- the sweep leaves both buffers zero and released
  for b : buffer_t do
    for w : word_t do
      memory[b][w] := 0;
      reference[b][w] := 0;
    end;
  end;
  fill_select := 0;
  fill_state := EMPTY;

  undefine queue;
  queue_count := 0;
  ClearStage(read_stage);
  ClearStage(merge_stage);
  undefine write_queue;
  write_count := 0;
  undefine last_write;
  last_write.valid := false;

  for w : word_t do
    marked[w] := false;
    requested[w] := false;
  end;
  clear_waiting := false;
  undefine clear_word;
  undefine request;
  request.valid := false;
  block_ready := false;
  requests := 0;

  path_done := false;
  done_count := 0;
  released := true;
  busy := false;
  pending := false;
  idle_before := false;
  swap_wait := 0;
end;

-- properties

invariant "no more than IN_FLIGHT_MAX updates are between read and write"
  InFlight() <= IN_FLIGHT_MAX;

-- The design picks the forwarding source during the read stage from the
-- merging update and the oldest write queue entry alone, which is complete
-- only while the queue holds at most one entry.
invariant "an update's read stage sees at most one write queue entry"
  read_stage.operation = UPDATE -> write_count <= 1;

invariant "an idle bank holds the reference sums"
  (queue_count = 0 & InFlight() = 0)
  -> forall w : word_t do memory[fill_select][w] = reference[fill_select][w] end;

cover "three updates are between read and write" InFlight() = 3;
cover "the swap takes the whole bound" swap_wait = SWAP_BOUND;

-- Sequencer and bank messages

const
  SUBBANKS: 2;
  ROWS: 2;
  LANES: 2;

  -- Read-return queue cut to two entries for run time
  QUEUE_DEPTH: 2;
  BEATS: 2;
  WAIT_LIMIT: 8;

type
  SubBank: 0..SUBBANKS-1;
  Row: 0..ROWS-1;
  Lane: 0..LANES-1;
  Entry: 0..QUEUE_DEPTH-1;
  Count: 0..QUEUE_DEPTH;
  Kind: enum { READ, NARROW, FULL };

  -- Operations offered to an issue register
  -- Sub-bank 1 has one word, which keeps the run under five minutes.
  Code: enum {
    NONE,
    READ_S0R0, READ_S0R1, READ_S1R0,
    NARROW_S0R0, NARROW_S0R1, NARROW_S1R0,
    FULL_S0R0, FULL_S0R1, FULL_S1R0
  };

  Operation: record
    kind: Kind;
    sub: SubBank;
    row: Row;
  end;

  -- Broadcast lane operation with its tags
  LaneOp: record
    valid: boolean;
    op: Operation;
    forward: boolean;
    supersede: boolean;
  end;

  -- Return word of one lane
  ReturnWord: record
    valid: boolean;
  end;

  -- Read expected back on a lane, by queue entry
  Expect: record
    valid: boolean;
    entry: Entry;
  end;

  QueueEntry: record
    filled: boolean;
  end;

  BufferState: record
    full: boolean;
    row: Row;
  end;

var
  waiting: boolean;
  waiting_op: Operation;
  wait: 0..WAIT_LIMIT;
  broadcast: array [Lane] of LaneOp;
  bank_input: array [Lane] of LaneOp;
  select: array [Lane] of LaneOp;
  write_back: array [Lane] of LaneOp;
  -- Each sub-bank stands in its own bank partition on one side.
  bank_return: array [SubBank] of array [Lane] of ReturnWord;
  sequencer_return: array [Lane] of ReturnWord;
  expect: array [1..5] of array [Lane] of Expect;
  scoreboard: array [1..2] of array [SubBank] of boolean;
  last_writes: array [Lane] of LaneOp;
  buffer: array [SubBank] of BufferState;
  queue: array [Entry] of QueueEntry;
  queue_count: Count;
  beats: 0..BEATS;

-- Decode an offered operation
function Decode(code: Code): Operation;
var
  op: Operation;
begin
  op.kind := READ;
  op.sub := 0;
  op.row := 0;
  switch code
  case NARROW_S0R0, NARROW_S0R1, NARROW_S1R0:
    op.kind := NARROW;
  case FULL_S0R0, FULL_S0R1, FULL_S1R0:
    op.kind := FULL;
  end;
  switch code
  case READ_S0R1, NARROW_S0R1, FULL_S0R1:
    op.row := 1;
  case READ_S1R0, NARROW_S1R0, FULL_S1R0:
    op.sub := 1;
  end;
  return op;
end;

-- Sub-bank written back in this cycle's slot
function Busy(sub: SubBank): boolean;
begin
  return scoreboard[2][sub];
end;

-- Sub-bank of an offered operation
function CodeSub(code: Code): SubBank;
begin
  switch code
  case READ_S1R0, NARROW_S1R0, FULL_S1R0:
    return 1;
  else
    return 0;
  end;
end;

-- Operation in IR0 for an offer
function FirstOperation(first: Code): Operation;
begin
  if waiting then
    return waiting_op;
  end;
  return Decode(first);
end;

-- Whether IR0 issues, so that IR1 matters
function FirstIssues(first: Code): boolean;
var
  op: Operation;
begin
  if !waiting & first = NONE then
    return false;
  end;
  op := FirstOperation(first);
  return !Busy(op.sub) & (op.kind != READ | queue_count < QUEUE_DEPTH);
end;

-- Whether IR1 passes its own tests
function SecondIssues(first: Code; second: Code): boolean;
var
  op: Operation;
  other: Operation;
  reads: 0..2;
begin
  op := FirstOperation(first);
  other := Decode(second);
  reads := (op.kind = READ ? 1 : 0) + (other.kind = READ ? 1 : 0);
  return other.sub != op.sub
         & !Busy(other.sub)
         & queue_count + reads <= QUEUE_DEPTH;
end;

-- Narrow write of the last cycle to the same word
function RecordHit(op: Operation): boolean;
begin
  for l: Lane do
    if last_writes[l].valid
       & last_writes[l].op.kind = NARROW
       & last_writes[l].op.sub = op.sub
       & last_writes[l].op.row = op.row then
      return true;
    end;
  end;
  return false;
end;

procedure ClearLane(var message: LaneOp);
begin
  undefine message;
  message.valid := false;
end;

procedure ClearReturn(var message: ReturnWord);
begin
  undefine message;
  message.valid := false;
end;

procedure ClearExpect(var message: Expect);
begin
  undefine message;
  message.valid := false;
end;

procedure Clock(first: Code; second: Code; ready: boolean);
var
  ir: array [Lane] of Operation;
  ir_valid: array [Lane] of boolean;
  issue: array [Lane] of boolean;
  free: Count;
  old_buffer: array [SubBank] of BufferState;
  merged: array [SubBank] of boolean;
  merged_row: array [SubBank] of Row;
  sub: SubBank;
  row: Row;
  taken: 0..LANES;
  popped: 0..2;
  entry: Entry;
begin
  -- Load the issue registers
  if waiting then
    ir[0] := waiting_op;
    ir_valid[0] := true;
  else
    ir[0] := Decode(first);
    ir_valid[0] := first != NONE;
  end;
  ir[1] := Decode(second);
  ir_valid[1] := second != NONE;

  -- Decide issue
  free := QUEUE_DEPTH - queue_count;
  issue[0] := ir_valid[0]
              & !Busy(ir[0].sub)
              & (ir[0].kind != READ | free >= 1);
  if issue[0] & ir[0].kind = READ then
    free := free - 1;
  end;
  issue[1] := issue[0]
              & ir_valid[1]
              & !Busy(ir[1].sub)
              & ir[1].sub != ir[0].sub
              & (ir[1].kind != READ | free >= 1);

  -- Bound the wait of IR0 while the link takes beats
  if issue[0] | !ready then
    wait := 0;
  elsif ir_valid[0] then
    assert wait < WAIT_LIMIT "IR0 waits past its bound with the link ready";
    wait := wait + 1;
  end;

  -- Sequencer: form a beat from the queue as it was before the edge
  popped := 0;
  if beats < BEATS & queue_count > 0 & queue[0].filled then
    popped := 1;
    if queue_count > 1 & queue[1].filled then
      popped := 2;
    end;
  end;

  -- Sequencer: write returned words into the queue
  for l: Lane do
    if sequencer_return[l].valid then
      assert expect[5][l].valid "return for a lane with no read";
      entry := expect[5][l].entry;
      assert entry < queue_count & !queue[entry].filled "return for a queue entry that is not waiting";
      queue[entry].filled := true;
    else
      assert !expect[5][l].valid "read with no return";
    end;
  end;

  -- Sequencer: pop the link and move the beat out
  if ready & beats > 0 then
    beats := beats - 1;
  end;
  if popped > 0 then
    beats := beats + 1;
    for i: Entry do
      if i + popped < queue_count then
        queue[i] := queue[i + popped];
      else
        undefine queue[i];
      end;
    end;
    queue_count := queue_count - popped;
  end;

  -- Top: merge the bank returns into the sequencer return register
  for l: Lane do
    ClearReturn(sequencer_return[l]);
    for s: SubBank do
      if bank_return[s][l].valid then
        assert !sequencer_return[l].valid "two banks answer one lane";
        sequencer_return[l] := bank_return[s][l];
      end;
    end;
  end;

  -- Bank: check slot ownership
  for s: SubBank do
    taken := 0;
    for l: Lane do
      if bank_input[l].valid & bank_input[l].op.sub = s then
        assert taken = 0 "two accesses to one sub-bank in one slot";
        taken := taken + 1;
      end;
    end;
    for l: Lane do
      if write_back[l].valid & write_back[l].op.sub = s then
        assert taken = 0 "write-back meets an access in its slot";
      end;
    end;
  end;

  -- Bank: write back merged words
  old_buffer := buffer;
  for l: Lane do
    if write_back[l].valid then
      sub := write_back[l].op.sub;
      assert old_buffer[sub].full & old_buffer[sub].row = write_back[l].op.row "write-back with no merged word";
    end;
  end;

  -- Bank: select returns and merge narrow writes
  for s: SubBank do
    merged[s] := false;
    undefine merged_row[s];
    undefine buffer[s];
    buffer[s].full := false;
  end;
  for l: Lane do
    for s: SubBank do
      ClearReturn(bank_return[s][l]);
    end;
  end;
  for l: Lane do
    if select[l].valid then
      sub := select[l].op.sub;
      row := select[l].op.row;
      if select[l].forward then
        assert old_buffer[sub].full & old_buffer[sub].row = row "forward with no merged word";
      end;
      if select[l].op.kind = READ then
        bank_return[sub][l].valid := true;
      else
        merged[sub] := true;
        merged_row[sub] := row;
        buffer[sub].full := true;
        buffer[sub].row := row;
      end;
    end;
  end;

  -- Bank: load the buffer for a supersede-tagged write
  for l: Lane do
    if bank_input[l].valid & bank_input[l].supersede then
      sub := bank_input[l].op.sub;
      assert merged[sub] & merged_row[sub] = bank_input[l].op.row "supersede with no merge to replace";
      buffer[sub].full := true;
      buffer[sub].row := bank_input[l].op.row;
    end;
  end;

  -- Bank: advance the stages
  for l: Lane do
    if select[l].valid & select[l].op.kind = NARROW then
      write_back[l] := select[l];
      write_back[l].forward := false;
      write_back[l].supersede := false;
    else
      ClearLane(write_back[l]);
    end;
    if bank_input[l].valid & bank_input[l].op.kind != FULL then
      select[l] := bank_input[l];
    else
      ClearLane(select[l]);
    end;
    bank_input[l] := broadcast[l];
  end;

  -- Sequencer: advance the expected returns
  for k := 5 to 2 by -1 do
    expect[k] := expect[k - 1];
    for l: Lane do
      if expect[k][l].valid then
        expect[k][l].entry := expect[k][l].entry - popped;
      end;
    end;
  end;

  -- Sequencer: issue and allocate queue entries in port order
  for l: Lane do
    ClearLane(broadcast[l]);
    ClearExpect(expect[1][l]);
    if issue[l] then
      broadcast[l].valid := true;
      broadcast[l].op := ir[l];
      broadcast[l].forward := ir[l].kind != FULL & RecordHit(ir[l]);
      broadcast[l].supersede := ir[l].kind = FULL & RecordHit(ir[l]);
      if ir[l].kind = READ then
        entry := queue_count;
        queue[entry].filled := false;
        queue_count := queue_count + 1;
        expect[1][l].valid := true;
        expect[1][l].entry := entry;
      end;
    end;
  end;

  -- Sequencer: shift the scoreboard and the write record
  scoreboard[2] := scoreboard[1];
  for s: SubBank do
    scoreboard[1][s] := false;
  end;
  for l: Lane do
    ClearLane(last_writes[l]);
    if issue[l] & ir[l].kind != READ then
      last_writes[l].valid := true;
      last_writes[l].op := ir[l];
      if ir[l].kind = NARROW then
        scoreboard[1][ir[l].sub] := true;
      end;
    end;
  end;

  -- Keep the oldest operation that did not issue
  assert !ir_valid[1] | issue[1] "offered IR1 did not issue";
  undefine waiting_op;
  waiting := false;
  if ir_valid[0] & !issue[0] then
    waiting_op := ir[0];
    waiting := true;
  elsif ir_valid[1] & !issue[1] then
    waiting_op := ir[1];
    waiting := true;
  end;
end;

startstate
begin
  waiting := false;
  undefine waiting_op;
  wait := 0;
  for l: Lane do
    ClearLane(broadcast[l]);
    ClearLane(bank_input[l]);
    ClearLane(select[l]);
    ClearLane(write_back[l]);
    ClearLane(last_writes[l]);
    ClearReturn(sequencer_return[l]);
    for s: SubBank do
      ClearReturn(bank_return[s][l]);
    end;
    for k: 1..5 do
      ClearExpect(expect[k][l]);
    end;
  end;
  for s: SubBank do
    scoreboard[1][s] := false;
    scoreboard[2][s] := false;
    undefine buffer[s];
    buffer[s].full := false;
  end;
  undefine queue;
  queue_count := 0;
  beats := 0;
end;

-- Clock edge with the operations offered and the link's ready
-- IR1 is offered only when it issues, since an IR1 that waits is the same as
-- one offered a cycle later. IR0 keeps its operation until it issues.
ruleset first: Code; second: Code; ready: boolean do
  rule "clock"
    (!waiting | first = NONE)
    & (second = NONE | FirstIssues(first) & SecondIssues(first, second))
  ==>
  begin
    Clock(first, second, ready);
  end;
end;

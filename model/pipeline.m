-- Issue and bank pipeline

const
  SUBBANKS: 2;
  ROWS: 2;
  BYTES: 2;
  LANES: 2;
  STAGES: 4;
  RECORD_AGES: 2;
  MAX_READS: 6;
  WAIT_LIMIT: 2;

  -- Only this word carries data; the others check ownership, order and tags.
  WATCH_SUB: 0;
  WATCH_ROW: 0;

type
  SubBank: 0..SUBBANKS-1;
  Row: 0..ROWS-1;
  ByteLane: 0..BYTES-1;
  Value: 0..1;
  Word: array [ByteLane] of Value;
  Lane: 0..LANES-1;
  Stage: 1..STAGES;
  Age: 1..RECORD_AGES;
  Rank: 0..MAX_READS-1;
  Kind: enum { READ, NARROW, FULL };

  -- Operations offered to an issue register
  -- Sub-bank 1 has one word, which keeps the run under five minutes.
  Code: enum {
    NONE,
    READ_S0R0, READ_S0R1, READ_S1R0,
    NARROW_S0R0_B0, NARROW_S0R0_B1, NARROW_S0R1, NARROW_S1R0,
    FULL_S0R0, FULL_S0R1, FULL_S1R0
  };

  Operation: record
    kind: Kind;
    sub: SubBank;
    row: Row;
    lane: ByteLane;
    data: Word;
  end;

  Slot: record
    valid: boolean;
    op: Operation;
    forward: boolean;
    supersede: boolean;
    rank: Rank;
    expect: Word;
  end;

  WriteEntry: record
    valid: boolean;
    sub: SubBank;
    row: Row;
    narrow: boolean;
  end;

var
  waiting: boolean;
  waiting_op: Operation;
  wait: 0..WAIT_LIMIT;
  pipe: array [Stage] of array [Lane] of Slot;
  scoreboard: array [1..2] of array [SubBank] of boolean;
  write_record: array [Age] of array [Lane] of WriteEntry;
  buffer: array [SubBank] of Word;
  buffer_full: array [SubBank] of boolean;
  buffer_row: array [SubBank] of Row;
  sram: Word;
  reference: Word;
  reads: 0..MAX_READS;

function Watched(sub: SubBank; row: Row): boolean;
begin
  return sub = WATCH_SUB & row = WATCH_ROW;
end;

-- Decode an offered operation
function Decode(code: Code): Operation;
var
  op: Operation;
begin
  undefine op;
  op.kind := READ;
  op.sub := 0;
  op.row := 0;
  switch code
  case READ_S0R1, NARROW_S0R1, FULL_S0R1:
    op.row := 1;
  case READ_S1R0, NARROW_S1R0, FULL_S1R0:
    op.sub := 1;
  end;
  switch code
  case NARROW_S0R0_B0, NARROW_S0R1, NARROW_S1R0:
    op.kind := NARROW;
    op.lane := 0;
  case NARROW_S0R0_B1:
    op.kind := NARROW;
    op.lane := 1;
  case FULL_S0R0, FULL_S0R1, FULL_S1R0:
    op.kind := FULL;
  end;
  return op;
end;

-- Tags from the write record
function ForwardHit(op: Operation): boolean;
begin
  for l: Lane do
    if write_record[1][l].valid
       & write_record[1][l].narrow
       & write_record[1][l].sub = op.sub
       & write_record[1][l].row = op.row then
      return true;
    end;
  end;
  return false;
end;

-- Narrow write of an older age in the same sub-bank
function NarrowAtAge(op: Operation; age: Age): boolean;
begin
  for l: Lane do
    if write_record[age][l].valid
       & write_record[age][l].narrow
       & write_record[age][l].sub = op.sub then
      return true;
    end;
  end;
  return false;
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

-- Whether IR0 can issue, so that IR1 matters
function FirstIssues(first: Code): boolean;
begin
  if waiting then
    return !Busy(waiting_op.sub);
  end;
  return first != NONE & !Busy(CodeSub(first));
end;

-- Whether IR1 passes its own tests
function SecondIssues(first: Code; second: Code): boolean;
var
  sub: SubBank;
begin
  if waiting then
    sub := waiting_op.sub;
  else
    sub := CodeSub(first);
  end;
  return CodeSub(second) != sub & !Busy(CodeSub(second));
end;

procedure ClearSlot(var slot: Slot);
begin
  undefine slot;
  slot.valid := false;
end;

procedure Clock(first: Code; second: Code);
var
  ir: array [Lane] of Operation;
  ir_valid: array [Lane] of boolean;
  issue: array [Lane] of boolean;
  issued: array [Lane] of Slot;
  old_buffer: array [SubBank] of Word;
  old_full: array [SubBank] of boolean;
  old_row: array [SubBank] of Row;
  word: Word;
  returned: 0..LANES;
  accesses: 0..LANES;
  in_flight: boolean;
  slot: Slot;
  sub: SubBank;
  watched: boolean;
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

  -- Check slot ownership
  for s: SubBank do
    accesses := 0;
    for l: Lane do
      if pipe[2][l].valid & pipe[2][l].op.sub = s then
        assert accesses = 0 "two SRAM accesses to one sub-bank in one slot";
        accesses := accesses + 1;
      end;
    end;
    for l: Lane do
      if pipe[4][l].valid & pipe[4][l].op.sub = s then
        assert accesses = 0 "write-back meets an access in its slot";
      end;
    end;
  end;

  -- Decide issue
  issue[0] := ir_valid[0] & !Busy(ir[0].sub);
  issue[1] := issue[0]
              & ir_valid[1]
              & !Busy(ir[1].sub)
              & ir[1].sub != ir[0].sub;

  -- Bound the wait of IR0
  if issue[0] then
    wait := 0;
  elsif ir_valid[0] then
    assert wait < WAIT_LIMIT "IR0 waits past the scoreboard bound";
    wait := wait + 1;
  end;

  -- Keep the buffer as it was before the edge
  old_buffer := buffer;
  old_full := buffer_full;
  old_row := buffer_row;
  for s: SubBank do
    buffer_full[s] := false;
  end;

  -- Return reads and merge narrow writes
  returned := 0;
  for l: Lane do
    slot := pipe[3][l];
    if slot.valid then
      sub := slot.op.sub;
      watched := Watched(sub, slot.op.row);
      undefine word;
      if slot.forward then
        assert old_full[sub] & old_row[sub] = slot.op.row "forward from a write buffer without the word";
        if watched then
          word := old_buffer[sub];
        end;
      elsif watched then
        word := sram;
      end;
      if slot.op.kind = READ then
        assert slot.rank = returned "read returns out of issue order";
        if watched then
          assert word = slot.expect "read returns data other than the last write";
        end;
        returned := returned + 1;
      else
        if watched then
          word[slot.op.lane] := slot.op.data[slot.op.lane];
        end;
        buffer[sub] := word;
        buffer_full[sub] := true;
        buffer_row[sub] := slot.op.row;
      end;
    end;
  end;
  reads := reads - returned;

  -- Access the SRAM in slot A
  for l: Lane do
    slot := pipe[2][l];
    if slot.valid then
      sub := slot.op.sub;
      watched := Watched(sub, slot.op.row);
      if slot.op.kind = FULL then
        if watched then
          sram := slot.op.data;
        end;
        if slot.supersede then
          buffer[sub] := slot.op.data;
          buffer_full[sub] := true;
          buffer_row[sub] := slot.op.row;
        end;
      end;
    end;
  end;

  -- Write back merged words
  for l: Lane do
    slot := pipe[4][l];
    if slot.valid then
      sub := slot.op.sub;
      assert old_full[sub] & old_row[sub] = slot.op.row "write-back with no merged word";
      if Watched(sub, slot.op.row) then
        sram := old_buffer[sub];
      end;
    end;
  end;

  -- Drop buffer words that no stage can read again
  -- A word is read only at the edge after it was loaded, so an older word
  -- that a stage still reads shows up as an error.
  for s: SubBank do
    if !buffer_full[s] then
      undefine buffer[s];
      undefine buffer_row[s];
    end;
  end;

  -- Tag and retire into the reference in port order
  for l: Lane do
    ClearSlot(issued[l]);
    if issue[l] then
      issued[l].valid := true;
      issued[l].op := ir[l];
      issued[l].forward := ir[l].kind != FULL & ForwardHit(ir[l]);
      issued[l].supersede := ir[l].kind = FULL & ForwardHit(ir[l]);
      for age: Age do
        if age > 1 then
          assert !NarrowAtAge(ir[l], age) "operation issues under an older narrow write";
        end;
      end;
      watched := Watched(ir[l].sub, ir[l].row);
      switch ir[l].kind
      case READ:
        issued[l].rank := reads;
        reads := reads + 1;
        if watched then
          issued[l].expect := reference;
        end;
      case NARROW:
        if watched then
          -- Invert the written bytes, so that every write changes the word.
          reference[ir[l].lane] := 1 - reference[ir[l].lane];
          issued[l].op.data[ir[l].lane] := reference[ir[l].lane];
        end;
      case FULL:
        if watched then
          for b: ByteLane do
            reference[b] := 1 - reference[b];
          end;
          issued[l].op.data := reference;
        end;
      end;
    end;
  end;

  -- Advance the bank stages
  for l: Lane do
    if pipe[3][l].valid & pipe[3][l].op.kind = NARROW then
      slot := pipe[3][l];
      ClearSlot(pipe[4][l]);
      pipe[4][l].valid := true;
      pipe[4][l].op.sub := slot.op.sub;
      pipe[4][l].op.row := slot.op.row;
    else
      ClearSlot(pipe[4][l]);
    end;
    if pipe[2][l].valid & pipe[2][l].op.kind != FULL then
      pipe[3][l] := pipe[2][l];
      if pipe[3][l].op.kind = READ then
        pipe[3][l].rank := pipe[3][l].rank - returned;
      end;
    else
      ClearSlot(pipe[3][l]);
    end;
    pipe[2][l] := pipe[1][l];
    if pipe[2][l].valid & pipe[2][l].op.kind = READ then
      pipe[2][l].rank := pipe[2][l].rank - returned;
    end;
    pipe[1][l] := issued[l];
  end;

  -- Shift the scoreboard and the write record
  scoreboard[2] := scoreboard[1];
  for s: SubBank do
    scoreboard[1][s] := false;
  end;
  for age := RECORD_AGES to 2 by -1 do
    write_record[age] := write_record[age - 1];
  end;
  for l: Lane do
    undefine write_record[1][l];
    write_record[1][l].valid := false;
    if issue[l] & ir[l].kind != READ then
      write_record[1][l].valid := true;
      write_record[1][l].sub := ir[l].sub;
      write_record[1][l].row := ir[l].row;
      write_record[1][l].narrow := ir[l].kind = NARROW;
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

  -- Compare memories once the pipeline is empty
  in_flight := false;
  for stage: Stage do
    for l: Lane do
      if pipe[stage][l].valid then
        in_flight := true;
      end;
    end;
  end;
  if !in_flight then
    assert sram = reference "SRAM differs from the port-order memory";
  end;
end;

startstate
begin
  waiting := false;
  undefine waiting_op;
  wait := 0;
  for stage: Stage do
    for l: Lane do
      ClearSlot(pipe[stage][l]);
    end;
  end;
  for age: Age do
    for l: Lane do
      undefine write_record[age][l];
      write_record[age][l].valid := false;
    end;
  end;
  for s: SubBank do
    scoreboard[1][s] := false;
    scoreboard[2][s] := false;
    undefine buffer[s];
    undefine buffer_row[s];
    buffer_full[s] := false;
  end;
  for b: ByteLane do
    sram[b] := 0;
    reference[b] := 0;
  end;
  reads := 0;
end;

-- Clock edge with the operations offered in this cycle
-- IR1 is offered only when it issues, since an IR1 that waits is the same as
-- one offered a cycle later. IR0 keeps its operation until it issues.
ruleset first: Code; second: Code do
  rule "clock"
    (!waiting | first = NONE)
    & (second = NONE | FirstIssues(first) & SecondIssues(first, second))
  ==>
  begin
    Clock(first, second);
  end;
end;

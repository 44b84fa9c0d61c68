-- One bank's read-add-write pipeline, S2 to S7, one rule firing per core_clk edge

const
  ENTRIES     : 2;
  PACKETS_MAX : 2;
  BYTES_MAX   : 1;
  LENGTH_MAX  : 1;

type
  entry_index : 0 .. ENTRIES - 1;
  copy_index  : scalarset(2);
  stage_index : 3 .. 7;
  history_index : 0 .. 2;

  counter_value : record
    packets : 0 .. PACKETS_MAX;
    bytes   : 0 .. BYTES_MAX;
  end;

  -- A counted error stays marked in the macro until the word is rewritten clean.
  ecc_state : enum { CLEAN, CORRECTABLE, UNCORRECTABLE, CORRECTABLE_COUNTED, UNCORRECTABLE_COUNTED };

  memory_word : record
    value : counter_value;
    ecc   : ecc_state;
  end;

  op_kind : enum { BUBBLE, UPDATE, READ_CLEAR, OTHER_UPDATE };
  source  : enum { FROM_READ, FROM_S6, FROM_S7, FROM_HISTORY0, FROM_HISTORY1, FROM_HISTORY2 };

  operation : record
    kind      : op_kind;
    entry     : entry_index;
    copy      : copy_index;
    length    : 0 .. LENGTH_MAX;
    select    : source;
    read_word : memory_word;
    sum       : counter_value;
  end;

  written : record
    valid : boolean;
    entry : entry_index;
    copy  : copy_index;
    value : counter_value;
  end;

  scanner_state : enum { SCAN_IDLE, SCAN_WAIT };

var
  stage   : array [stage_index] of operation;
  history : array [history_index] of written;
  memory  : array [copy_index] of array [entry_index] of memory_word;
  active  : copy_index;
  scanner : scanner_state;

-- counter arithmetic

function zero() : counter_value;
var value : counter_value;
begin
  value.packets := 0;
  value.bytes := 0;
  return value;
end;

function saturating_add(base : counter_value; length : 0 .. LENGTH_MAX) : counter_value;
var value : counter_value;
begin
  value.packets := (base.packets = PACKETS_MAX) ? PACKETS_MAX : base.packets + 1;
  value.bytes := (base.bytes + length > BYTES_MAX) ? BYTES_MAX : base.bytes + length;
  return value;
end;

function frozen() : copy_index;
begin
  for c : copy_index do
    if c != active then
      return c;
    endif;
  endfor;
  error "no frozen copy";
end;

-- S2 compares against S3 to S7, newest first

function forward_select(op : operation) : source;
begin
  if stage[3].kind != BUBBLE & stage[3].entry = op.entry & stage[3].copy = op.copy then
    return FROM_S6;
  elsif stage[4].kind != BUBBLE & stage[4].entry = op.entry & stage[4].copy = op.copy then
    return FROM_S7;
  elsif stage[5].kind != BUBBLE & stage[5].entry = op.entry & stage[5].copy = op.copy then
    return FROM_HISTORY0;
  elsif stage[6].kind != BUBBLE & stage[6].entry = op.entry & stage[6].copy = op.copy then
    return FROM_HISTORY1;
  elsif stage[7].kind != BUBBLE & stage[7].entry = op.entry & stage[7].copy = op.copy then
    return FROM_HISTORY2;
  endif;
  return FROM_READ;
end;

-- S5 forward select and add, with the reference check

procedure check_forward(entry : entry_index; copy : copy_index; op : operation);
begin
  assert entry = op.entry & copy = op.copy "forwarded value belongs to another counter";
end;

-- Every older operation has landed except those in S6 and S7, so the
-- counter's value is the newest of those two or else the macro word now.
function reference(op : operation) : counter_value;
begin
  if stage[6].kind != BUBBLE & stage[6].entry = op.entry & stage[6].copy = op.copy then
    return stage[6].sum;
  elsif stage[7].kind != BUBBLE & stage[7].entry = op.entry & stage[7].copy = op.copy then
    return stage[7].sum;
  endif;
  return memory[op.copy][op.entry].value;
end;

procedure stage_five(var op : operation);
var
  base      : counter_value;
  restart   : boolean;
  expected  : counter_value;
begin
  restart := false;
  expected := reference(op);
  cover "operation at S5 takes the read data" op.select = FROM_READ;
  cover "forward from S6" op.select = FROM_S6;
  cover "forward from S7" op.select = FROM_S7;
  cover "forward from history 0" op.select = FROM_HISTORY0;
  cover "forward from history 1" op.select = FROM_HISTORY1;
  cover "forward from history 2" op.select = FROM_HISTORY2;

  switch op.select
  case FROM_READ:
    switch op.read_word.ecc
    case UNCORRECTABLE:
      assert memory[op.copy][op.entry].ecc = UNCORRECTABLE "uncorrectable event without a bad word, or counted twice";
      memory[op.copy][op.entry].ecc := UNCORRECTABLE_COUNTED;
      cover "uncorrectable error restarts the counter" true;
      restart := true;
    case CORRECTABLE:
      assert memory[op.copy][op.entry].ecc = CORRECTABLE "correctable event without a bad word, or counted twice";
      memory[op.copy][op.entry].ecc := CORRECTABLE_COUNTED;
      cover "correctable error corrected" true;
      base := op.read_word.value;
    case CLEAN:
      base := op.read_word.value;
    else
      error "read data carries a counted error";
    endswitch;
  case FROM_S6:
    check_forward(stage[6].entry, stage[6].copy, op);
    base := stage[6].sum;
  case FROM_S7:
    check_forward(stage[7].entry, stage[7].copy, op);
    base := stage[7].sum;
  case FROM_HISTORY0:
    assert history[0].valid "forward from an empty history entry";
    check_forward(history[0].entry, history[0].copy, op);
    base := history[0].value;
  case FROM_HISTORY1:
    assert history[1].valid "forward from an empty history entry";
    check_forward(history[1].entry, history[1].copy, op);
    base := history[1].value;
  case FROM_HISTORY2:
    assert history[2].valid "forward from an empty history entry";
    check_forward(history[2].entry, history[2].copy, op);
    base := history[2].value;
  endswitch;

  if restart then
    base := zero();
    expected := zero();
  endif;
  assert base = expected "counter differs from the sum of its increments";

  if op.kind = UPDATE then
    cover "packets saturate" base.packets = PACKETS_MAX;
    cover "bytes saturate below the packet limit"
      base.bytes = BYTES_MAX & op.length > 0 & base.packets < PACKETS_MAX;
    op.sum := saturating_add(base, op.length);
  else
    op.sum := zero();
  endif;
  undefine op.select;
  undefine op.read_word;
  undefine op.length;
end;

-- one core_clk edge

-- The operation in S2 during this cycle comes in as granted.
procedure clock(granted : operation);
var
  write_op  : operation;
  read_word : memory_word;
  moving    : operation;
begin
  write_op := stage[7];
  moving := granted;

  -- S5 result into S6
  if stage[5].kind != BUBBLE then
    stage_five(stage[5]);
  endif;

  -- S2 read, seen before the S7 write at this edge
  if moving.kind != BUBBLE then
    cover "same entry of the old copy in flight after a swap"
      exists s : stage_index do
        stage[s].kind != BUBBLE & stage[s].entry = moving.entry & stage[s].copy != moving.copy
      endexists;
    moving.select := forward_select(moving);
    undefine read_word;
    if moving.select = FROM_READ then
      if write_op.kind = BUBBLE | write_op.entry != moving.entry | write_op.copy != moving.copy then
        read_word := memory[moving.copy][moving.entry];
      endif;
    endif;
    moving.read_word := read_word;
  endif;

  -- S7 write and history shift
  history[2] := history[1];
  history[1] := history[0];
  if write_op.kind != BUBBLE then
    memory[write_op.copy][write_op.entry].value := write_op.sum;
    memory[write_op.copy][write_op.entry].ecc := CLEAN;
    history[0].valid := true;
    history[0].entry := write_op.entry;
    history[0].copy := write_op.copy;
    history[0].value := write_op.sum;
  else
    undefine history[0];
    history[0].valid := false;
  endif;

  -- advance
  stage[7] := stage[6];
  stage[6] := stage[5];
  stage[5] := stage[4];
  stage[4] := stage[3];
  stage[3] := moving;
end;

function bubble() : operation;
var op : operation;
begin
  undefine op;
  op.kind := BUBBLE;
  return op;
end;

function in_flight(copy : copy_index) : boolean;
begin
  for s : stage_index do
    if stage[s].kind != BUBBLE & stage[s].copy = copy then
      return true;
    endif;
  endfor;
  return false;
end;

ruleset first : copy_index do
startstate "after the clear sweep"
begin
  for s : stage_index do
    stage[s] := bubble();
  endfor;
  for h : history_index do
    undefine history[h];
    history[h].valid := false;
  endfor;
  for c : copy_index do
    for e : entry_index do
      memory[c][e].value := zero();
      memory[c][e].ecc := CLEAN;
    endfor;
  endfor;
  active := first;
  scanner := SCAN_IDLE;
end;
endruleset;

-- grants from the arbiter

rule "no grant"
  true
==>
begin
  clock(bubble());
end;

-- Only entry 0 carries counts. Entry 1 stands for every other counter of the
-- bank: it takes the same slots and compares, and its value stays zero, so
-- a forward from it into entry 0 shows up as a wrong counter or a wrong sum.
ruleset length : 0 .. LENGTH_MAX do
  rule "update granted"
    true
  ==>
  var op : operation;
  begin
    undefine op;
    op.kind := UPDATE;
    op.entry := 0;
    op.copy := active;
    op.length := length;
    clock(op);
  end;
endruleset;

rule "read-and-clear granted"
  true
==>
var op : operation;
begin
  undefine op;
  op.kind := READ_CLEAR;
  op.entry := 0;
  op.copy := active;
  clock(op);
end;

rule "other counter granted"
  true
==>
var op : operation;
begin
  undefine op;
  op.kind := OTHER_UPDATE;
  op.entry := 1;
  op.copy := active;
  clock(op);
end;

-- epoch swap and scanner

rule "epoch swap"
  scanner = SCAN_IDLE
==>
begin
  for e : entry_index do
    assert memory[frozen()][e].value = zero() "new active copy holds counts from an older epoch";
  endfor;
  active := frozen();
  scanner := SCAN_WAIT;
  clock(bubble());
end;

-- The scanner owns the frozen copy's ports, so its 256 reads and zero writes
-- are one step here. It waits for the last old-copy write to land.
rule "scanner exports and zeroes the frozen copy"
  scanner = SCAN_WAIT & !in_flight(frozen())
==>
begin
  for e : entry_index do
    memory[frozen()][e].value := zero();
    memory[frozen()][e].ecc := CLEAN;
  endfor;
  scanner := SCAN_IDLE;
end;

-- bit errors in the active copy, one bad word at a time

function all_clean() : boolean;
begin
  return forall c : copy_index do forall e : entry_index do memory[c][e].ecc = CLEAN endforall endforall;
end;

rule "correctable error appears"
  all_clean()
==>
begin
  memory[active][0].ecc := CORRECTABLE;
end;

rule "uncorrectable error appears"
  all_clean()
==>
begin
  memory[active][0].ecc := UNCORRECTABLE;
end;


-- Register port handshake across reg_clk and core_clk, as messages

const
  REQUESTS_PER_RUN : 3;
  RESETS_PER_RUN   : 2;
  UPDATES_PER_RUN  : 2;
  COUNTER_MAX      : 3;
  CHANNEL_DEPTH    : 4;

type
  request_id : 0 .. REQUESTS_PER_RUN - 1;
  count      : 0 .. 15;
  counter    : 0 .. COUNTER_MAX;

  operation : enum { READ_CLEAR, RECOVERY_READ, RECOVERY_CLEAR };

  result : record
    csr_error : boolean;
    value    : counter;
    valid    : boolean;
    id       : request_id;
    life     : boolean;
  end;

  requester_state : enum { REQUESTER_IDLE, REQUESTER_WAIT, REQUESTER_DROPPED };
  reg_state       : enum { REG_IDLE, REG_SEND, REG_HOLD, REG_ANSWER, REG_CLOSE };
  core_state      : enum { CORE_IDLE, CORE_BUSY, CORE_CAUGHT, CORE_ACK };
  core_phase      : enum { CORE_RUN, CORE_RESET, CORE_SWEEP };

  to_core_kind : enum { REQ_RISE, REQ_FALL, REG_RESET_ON, REG_RESET_OFF };
  to_reg_kind  : enum { ACK_RISE, ACK_FALL, CORE_RESET_ON, CORE_RESET_OFF };

  to_core_message : record
    kind       : to_core_kind;
    op         : operation;
    id         : request_id;
    delivered  : boolean;
    withdrawal : boolean;
  end;

  to_reg_message : record
    kind   : to_reg_kind;
    answer : result;
  end;

  channel_index : 0 .. CHANNEL_DEPTH - 1;
  channel_fill  : 0 .. CHANNEL_DEPTH;

var
  -- requester on the csr_* pins
  requester       : requester_state;
  requester_op    : operation;
  requester_id    : request_id;
  requests_issued : 0 .. REQUESTS_PER_RUN;
  recovery_known  : boolean;
  recovery_seen   : counter;

  -- reg domain
  reg_reset      : boolean;
  reg            : reg_state;
  csr_ack        : boolean;
  reg_op         : operation;
  reg_id         : request_id;
  reg_req_low    : boolean;
  reg_shown      : boolean;
  reg_result     : result;
  ack_sync       : boolean;
  core_reset_seen : boolean;

  -- core domain
  phase           : core_phase;
  core            : core_state;
  req_sync        : boolean;
  req_op          : operation;
  req_id          : request_id;
  core_op         : operation;
  core_id         : request_id;
  core_result     : result;
  reg_reset_seen  : boolean;
  count_value     : counter;
  recovery_valid  : boolean;
  recovery_value  : counter;
  recovery_claimed : boolean;

  -- synchronizers, oldest message first
  to_core      : array [channel_index] of to_core_message;
  to_core_fill : channel_fill;
  to_reg       : array [channel_index] of to_reg_message;
  to_reg_fill  : channel_fill;

  -- ghost state for the checks
  life            : boolean;
  offered         : count;
  returned        : count;
  updates_left    : 0 .. UPDATES_PER_RUN;
  resets_left     : 0 .. RESETS_PER_RUN;
  executions      : array [request_id] of 0 .. 2;

-- channels

procedure send_to_core(kind : to_core_kind);
begin
  assert to_core_fill < CHANNEL_DEPTH "reg to core synchronizer overflow";
  undefine to_core[to_core_fill];
  to_core[to_core_fill].kind := kind;
  to_core_fill := to_core_fill + 1;
end;

procedure send_request(op : operation; id : request_id);
begin
  send_to_core(REQ_RISE);
  to_core[to_core_fill - 1].op := op;
  to_core[to_core_fill - 1].id := id;
end;

procedure send_request_fall(delivered : boolean; withdrawal : boolean);
begin
  send_to_core(REQ_FALL);
  to_core[to_core_fill - 1].delivered := delivered;
  to_core[to_core_fill - 1].withdrawal := withdrawal;
end;

procedure send_to_reg(kind : to_reg_kind);
begin
  assert to_reg_fill < CHANNEL_DEPTH "core to reg synchronizer overflow";
  to_reg[to_reg_fill].kind := kind;
  undefine to_reg[to_reg_fill].answer;
  to_reg_fill := to_reg_fill + 1;
end;

procedure send_answer(answer : result);
begin
  assert to_reg_fill < CHANNEL_DEPTH "core to reg synchronizer overflow";
  to_reg[to_reg_fill].kind := ACK_RISE;
  to_reg[to_reg_fill].answer := answer;
  to_reg_fill := to_reg_fill + 1;
end;

procedure pop_to_core();
begin
  for i : channel_index do
    if i < CHANNEL_DEPTH - 1 then
      to_core[i] := to_core[i + 1];
    endif;
  endfor;
  undefine to_core[CHANNEL_DEPTH - 1];
  to_core_fill := to_core_fill - 1;
end;

procedure pop_to_reg();
begin
  for i : channel_index do
    if i < CHANNEL_DEPTH - 1 then
      to_reg[i] := to_reg[i + 1];
    endif;
  endfor;
  undefine to_reg[CHANNEL_DEPTH - 1];
  to_reg_fill := to_reg_fill - 1;
end;

-- requester samples the answer

procedure requester_take(answer : result);
begin
  assert requester = REQUESTER_WAIT "csr_ack rose with no request";
  assert answer.id = requester_id "answer belongs to another request";
  if !answer.csr_error then
    if requester_op = READ_CLEAR & answer.life = life then
      returned := returned + answer.value;
    endif;
    if requester_op = RECOVERY_READ then
      recovery_known := answer.valid;
      if answer.valid then
        recovery_seen := answer.value;
        if answer.life = life & !recovery_claimed then
          assert recovery_valid & recovery_value = answer.value "recovery changed while valid";
          returned := returned + answer.value;
          recovery_claimed := true;
        endif;
      else
        undefine recovery_seen;
      endif;
    endif;
  endif;
  requester := REQUESTER_DROPPED;
  reg_req_low := true;
end;

-- reg side pieces

procedure reg_raise_ack();
begin
  csr_ack := true;
  reg_shown := true;
  reg := REG_ANSWER;
  requester_take(reg_result);
end;

procedure reg_close(delivered : boolean);
begin
  reg := REG_CLOSE;
  send_request_fall(delivered, false);
end;

procedure reg_clear();
begin
  reg := REG_IDLE;
  csr_ack := false;
  reg_req_low := false;
  reg_shown := false;
  undefine reg_op;
  undefine reg_id;
  undefine reg_result;
end;

-- core side pieces

procedure core_clear();
begin
  core := CORE_IDLE;
  undefine core_op;
  undefine core_id;
  undefine core_result;
end;

procedure core_answer(answer : result);
begin
  core := CORE_ACK;
  core_result := answer;
  send_answer(answer);
end;

procedure execute();
var answer : result;
begin
  answer.csr_error := false;
  answer.id := core_id;
  answer.life := life;
  answer.value := 0;
  answer.valid := false;
  executions[core_id] := executions[core_id] + 1;
  assert executions[core_id] = 1 "request executed twice";

  switch core_op
  case READ_CLEAR:
    if recovery_valid then
      cover "read-and-clear refused while recovery is valid" true;
      answer.csr_error := true;
    else
      answer.value := count_value;
      recovery_value := count_value;
      recovery_valid := true;
      recovery_claimed := false;
      count_value := 0;
    endif;
  case RECOVERY_READ:
    answer.valid := recovery_valid;
    if recovery_valid then
      answer.value := recovery_value;
    endif;
  case RECOVERY_CLEAR:
  endswitch;

  core_answer(answer);
end;

-- reset views

function core_sees_reg_reset() : boolean;
begin
  for i : channel_index do
    if i < to_core_fill & (to_core[i].kind = REG_RESET_ON | to_core[i].kind = REG_RESET_OFF) then
      return false;
    endif;
  endfor;
  return reg_reset_seen = reg_reset;
end;

function reg_sees_core_reset() : boolean;
begin
  for i : channel_index do
    if i < to_reg_fill & (to_reg[i].kind = CORE_RESET_ON | to_reg[i].kind = CORE_RESET_OFF) then
      return false;
    endif;
  endfor;
  return core_reset_seen = (phase = CORE_RESET);
end;

function withdrawal_in_flight() : boolean;
begin
  for i : channel_index do
    if i < to_core_fill & to_core[i].kind = REQ_FALL then
      if to_core[i].withdrawal then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function unclaimed() : counter;
begin
  if recovery_valid & !recovery_claimed then
    return recovery_value;
  endif;
  return 0;
end;

-- quiescence

function quiet() : boolean;
begin
  return requester = REQUESTER_IDLE & reg = REG_IDLE & core = CORE_IDLE
       & !reg_reset & phase = CORE_RUN & to_core_fill = 0 & to_reg_fill = 0
       & !req_sync & !ack_sync & !csr_ack;
end;

startstate "power-up"
begin
  requester := REQUESTER_IDLE;
  undefine requester_op;
  undefine requester_id;
  requests_issued := 0;
  recovery_known := false;
  undefine recovery_seen;

  reg_reset := false;
  reg_clear();
  ack_sync := false;
  core_reset_seen := false;

  phase := CORE_RUN;
  core_clear();
  req_sync := false;
  undefine req_op;
  undefine req_id;
  reg_reset_seen := false;
  count_value := 0;
  recovery_valid := false;
  recovery_claimed := false;
  undefine recovery_value;

  undefine to_core;
  to_core_fill := 0;
  undefine to_reg;
  to_reg_fill := 0;

  life := false;
  offered := 0;
  returned := 0;
  updates_left := UPDATES_PER_RUN;
  resets_left := RESETS_PER_RUN;
  for i : request_id do
    executions[i] := 0;
  endfor;
end;

-- requester

ruleset op : operation do
  rule "requester raises csr_req"
    requester = REQUESTER_IDLE & !csr_ack & requests_issued < REQUESTS_PER_RUN
    & (op != RECOVERY_CLEAR | recovery_known)
  ==>
  begin
    requester := REQUESTER_WAIT;
    requester_op := op;
    requester_id := requests_issued;
    requests_issued := requests_issued + 1;
    if op != RECOVERY_CLEAR then
      recovery_known := false;
      undefine recovery_seen;
    endif;
  end;
endruleset;

rule "requester gives up during reg reset"
  requester = REQUESTER_WAIT & reg_reset
==>
begin
  requester := REQUESTER_DROPPED;
  reg_req_low := true;
end;

rule "requester sees csr_ack low"
  requester = REQUESTER_DROPPED & !csr_ack
==>
begin
  requester := REQUESTER_IDLE;
  undefine requester_op;
  undefine requester_id;
end;

-- reg side

rule "reg side takes a request"
  reg = REG_IDLE & !reg_reset & !ack_sync & requester = REQUESTER_WAIT
==>
begin
  reg := REG_SEND;
  reg_op := requester_op;
  reg_id := requester_id;
  reg_req_low := false;
  reg_shown := false;
  send_request(reg_op, reg_id);
end;

rule "reg side answers a held result after reset"
  reg = REG_HOLD & !reg_reset & !reg_req_low
==>
begin
  cover "held result answers csr_req after reg reset" true;
  reg_raise_ack();
end;

rule "reg side closes a held result"
  reg = REG_HOLD & reg_req_low
==>
begin
  cover "read-and-clear result dropped into recovery"
    reg_op = READ_CLEAR & !reg_shown & !reg_result.csr_error;
  reg_close(reg_shown);
end;

rule "reg side sees csr_req fall"
  reg = REG_ANSWER & reg_req_low
==>
begin
  csr_ack := false;
  reg_close(true);
end;

rule "reg side withdraws during a reset of both"
  reg_reset & core_reset_seen & reg != REG_IDLE
==>
begin
  if reg = REG_SEND | reg = REG_HOLD then
    cover "request withdrawn in a reset of both" true;
    send_request_fall(reg_shown, true);
  endif;
  reg_clear();
end;

rule "reg side receives"
  to_reg_fill > 0
==>
var message : to_reg_message;
begin
  message := to_reg[0];
  pop_to_reg();
  switch message.kind
  case ACK_RISE:
    assert !ack_sync & reg = REG_SEND "unexpected acknowledge";
    ack_sync := true;
    reg_result := message.answer;
    if reg_req_low then
      cover "answer arrives after csr_req was dropped" true;
      reg_close(false);
    elsif reg_reset then
      reg := REG_HOLD;
    else
      reg_raise_ack();
    endif;
  case ACK_FALL:
    assert ack_sync & (reg = REG_CLOSE | reg = REG_IDLE) "unexpected acknowledge fall";
    ack_sync := false;
    if reg = REG_CLOSE then
      reg_clear();
    endif;
  case CORE_RESET_ON:
    core_reset_seen := true;
  case CORE_RESET_OFF:
    core_reset_seen := false;
  endswitch;
end;

-- core side

rule "core side starts the operation"
  core = CORE_IDLE & req_sync & phase = CORE_RUN
==>
begin
  core := CORE_BUSY;
  core_op := req_op;
  core_id := req_id;
end;

rule "core side completes the operation"
  core = CORE_BUSY & phase = CORE_RUN
==>
begin
  execute();
end;

rule "core side answers a caught access"
  core = CORE_CAUGHT & phase = CORE_RUN
==>
var answer : result;
begin
  cover "caught access answered with csr_error" true;
  answer.csr_error := true;
  answer.value := 0;
  answer.valid := false;
  answer.id := core_id;
  answer.life := life;
  core_answer(answer);
end;

rule "core side receives"
  to_core_fill > 0
==>
var message : to_core_message;
begin
  message := to_core[0];
  pop_to_core();
  switch message.kind
  case REQ_RISE:
    assert !req_sync & core = CORE_IDLE "unexpected request";
    req_sync := true;
    req_op := message.op;
    req_id := message.id;
  case REQ_FALL:
    assert req_sync & core != CORE_BUSY "unexpected request fall";
    req_sync := false;
    undefine req_op;
    undefine req_id;
    switch core
    case CORE_ACK:
      if message.delivered & core_result.life = life & recovery_valid then
        if core_op = READ_CLEAR & !core_result.csr_error then
          recovery_valid := false;
          undefine recovery_value;
        elsif core_op = RECOVERY_CLEAR then
          assert recovery_claimed "recovery cleared before it was read";
          recovery_valid := false;
          recovery_claimed := false;
          undefine recovery_value;
        endif;
      endif;
      send_to_reg(ACK_FALL);
      core_clear();
    case CORE_CAUGHT:
      cover "caught access withdrawn" true;
      core_clear();
    endswitch;
  case REG_RESET_ON:
    reg_reset_seen := true;
  case REG_RESET_OFF:
    reg_reset_seen := false;
  endswitch;
end;

-- traffic

rule "update reaches the counter"
  phase = CORE_RUN & updates_left > 0 & count_value < COUNTER_MAX
==>
begin
  count_value := count_value + 1;
  offered := offered + 1;
  updates_left := updates_left - 1;
end;

-- resets

rule "reg reset asserted"
  !reg_reset & resets_left > 0
==>
begin
  reg_reset := true;
  resets_left := resets_left - 1;
  csr_ack := false;
  if reg = REG_ANSWER then
    reg := REG_HOLD;
  endif;
  send_to_core(REG_RESET_ON);
end;

-- A reset lasts 16 reg_clk cycles, far longer than the 3 core_clk cycles
-- that the core needs to see it, so the core always sees it before it ends.
rule "reg reset released"
  reg_reset & core_sees_reg_reset()
==>
begin
  reg_reset := false;
  send_to_core(REG_RESET_OFF);
end;

rule "core reset asserted"
  phase = CORE_RUN & resets_left > 0
==>
begin
  phase := CORE_RESET;
  resets_left := resets_left - 1;
  if core = CORE_BUSY then
    core := CORE_CAUGHT;
  endif;
  count_value := 0;
  recovery_valid := false;
  recovery_claimed := false;
  undefine recovery_value;
  life := !life;
  offered := 0;
  returned := 0;
  for i : request_id do
    executions[i] := 0;
  endfor;
  send_to_reg(CORE_RESET_ON);
end;

rule "core reset released"
  phase = CORE_RESET
==>
begin
  phase := CORE_SWEEP;
  send_to_reg(CORE_RESET_OFF);
end;

-- The sweep takes 256 core_clk cycles after the reset, far longer than the
-- 3 reg_clk cycles that the reg side needs to see the reset end, so a
-- withdrawal launched while it still saw the reset has arrived by then.
rule "clear sweep ends"
  phase = CORE_SWEEP & reg_sees_core_reset() & !withdrawal_in_flight()
==>
begin
  phase := CORE_RUN;
end;

-- end of a run

rule "run ends"
  quiet() & requests_issued = REQUESTS_PER_RUN
==>
begin
  requests_issued := 0;
  offered := count_value + unclaimed();
  returned := 0;
  updates_left := UPDATES_PER_RUN;
  resets_left := RESETS_PER_RUN;
  for i : request_id do
    executions[i] := 0;
  endfor;
end;

-- checks

invariant "no count lost or counted twice"
  quiet() -> offered = count_value + returned + unclaimed();

invariant "csr_ack only answers a waiting request"
  csr_ack -> reg = REG_ANSWER;

liveness "every run completes"
  quiet() & requests_issued = REQUESTS_PER_RUN;

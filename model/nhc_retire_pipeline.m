-- queue engine retire path of one port, cycle by cycle. the rule "core_clk
-- cycle" is one clock cycle: every table is read as it stood at the start of
-- the cycle and written at the edge. the other rules are events that land
-- between two edges: ingest completing a unit, the drive fetching an entry
-- (the entry builder only reads the tables), software, and the receive path
-- reset, whose synchronized output acts at an edge.
--
-- left out: data reads and the crossbar (the drive completes a command only
-- after its reads, which the message model checks), the receive FIFO and
-- decoder latency (a completion entry offered in a cycle is the decoder's
-- output in that cycle), the allocator's output register (a launched
-- descriptor is in the port's input register at the next edge), transmit
-- latency, ring timing, completion entries rewritten out of the drive's own
-- sequence and reads of foreign banks (both in the message model), more than
-- one drive, core and ring resets. the drive repeats a completed command only
-- within STALE_WINDOW of its own later completions, and remembers one
-- whenever it has none.
--
-- generations are kept relative to each slot's current one, as in the
-- message model. a submission ages every command ID of its slot by one, and
-- a command ID matches when its relative generation is 0.
--
-- deadlock is the verifier's stuttering check. ingest may stop for good at
-- any time and starts again only once the port has drained, so a state from
-- which only idle cycles can follow is a hang.

const
  SLOTS: 2;
  BANKS: 3;
  SQ_ENTRIES: 3;
  CQ_ENTRIES: 3;
  GENERATIONS: 4;
  RETRY_LIMIT: 1;
  DRIVE_LIMIT: 2;
  COMMANDS: 2;
  STALE_WINDOW: 1;
  RX_RESETS: 1;

  -- 0 is the specified design, every other value one known wrong rule
  FAULT: 0;
  FAULT_DOORBELL_CLEAR_WINS: 1;
  FAULT_DISCARD_NOT_DEFERRED: 2;
  FAULT_DESCRIPTOR_BYPASS: 3;
  FAULT_RESUBMIT_AT_RETIRE: 4;
  FAULT_RETIRE_IN_ENABLE_CYCLE: 5;

type
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  sq_t: 0..SQ_ENTRIES-1;
  cq_t: 0..CQ_ENTRIES-1;
  gen_t: 0..GENERATIONS-1;
  command_t: 0..COMMANDS-1;

  slot_rec: record
    busy: boolean;
    submitted: boolean;
    failed: boolean;
    retry: 0..RETRY_LIMIT;
    bank: bank_t;
  end;

  bank_state_t: enum { in_pool, filled, owned };

  command_rec: record
    valid: boolean;
    gen: gen_t;
    slot: slot_t;
    bank: bank_t;
  end;

  entry_rec: record
    valid: boolean;
    cq_entry: cq_t;
    phase: boolean;
    gen: gen_t;
    slot: slot_t;
    good: boolean;
  end;

  entry_action: enum {
    entry_none,
    entry_good_0, entry_good_1, entry_error_0, entry_error_1,
    entry_repeat_good, entry_repeat_error,
    entry_old_queue_0, entry_old_queue_1
  };

var
  -- queue engine registers
  slot: array [slot_t] of slot_rec;
  sq_map: array [sq_t] of slot_t;
  sq_tail: sq_t;
  sq_doorbell: boolean;
  cq_head: cq_t;
  cq_phase: boolean;
  cq_doorbell: boolean;
  enabled: boolean;
  enable_request: boolean;
  halted: boolean;
  unit_enable: boolean;
  descriptor_valid: boolean;
  descriptor_bank: bank_t;
  discard_valid: boolean;
  discard_slot: slot_t;
  bank_free_valid: boolean;
  bank_free_bank: bank_t;

  -- allocator and pool
  bank_state: array [bank_t] of bank_state_t;
  ready: array [0..BANKS-1] of bank_t;
  ready_count: 0..BANKS;
  stored: array [bank_t] of boolean;
  recording: boolean;

  -- drive
  command: array [command_t] of command_rec;
  drive_sq_head: sq_t;
  drive_sq_tail: sq_t;
  drive_cq_tail: cq_t;
  drive_cq_phase: boolean;
  drive_cq_head: cq_t;
  drive_queues: boolean;
  repeat_valid: boolean;
  repeat_gen: gen_t;
  repeat_slot: slot_t;
  repeat_age: 0..STALE_WINDOW;

  resets_left: 0..RX_RESETS;

function sq_next(i: sq_t): sq_t;
begin
  return (i + 1) % SQ_ENTRIES;
end;

function cq_next(i: cq_t): cq_t;
begin
  return (i + 1) % CQ_ENTRIES;
end;

function sq_distance(first: sq_t; last: sq_t): 0..SQ_ENTRIES-1;
begin
  return (last + SQ_ENTRIES - first) % SQ_ENTRIES;
end;

function cq_distance(first: cq_t; last: cq_t): 0..CQ_ENTRIES-1;
begin
  return (last + CQ_ENTRIES - first) % CQ_ENTRIES;
end;

function owned_count(): 0..BANKS;
var n: 0..BANKS;
begin
  n := 0;
  for b: bank_t do
    if bank_state[b] = owned then
      n := n + 1;
    end;
  end;
  return n;
end;

function slot_holds(b: bank_t): boolean;
begin
  return exists s: slot_t do slot[s].busy & slot[s].bank = b end;
end;

function drive_names(b: bank_t): boolean;
begin
  return exists t: command_t do command[t].valid & command[t].bank = b end;
end;

function pending(s: slot_t): boolean;
begin
  return slot[s].busy & !slot[s].submitted & !slot[s].failed;
end;

function cq_room(): boolean;
begin
  return cq_next(drive_cq_tail) != drive_cq_head;
end;

function drained(): boolean;
begin
  return enabled & !halted & !descriptor_valid & !bank_free_valid & ready_count = 0
    & forall s: slot_t do !slot[s].busy end
    & forall b: bank_t do bank_state[b] = in_pool end;
end;

function entry_possible(a: entry_action): boolean;
begin
  switch a
  case entry_none:
    return true;
  case entry_good_0, entry_error_0:
    return command[0].valid & cq_room();
  case entry_good_1, entry_error_1:
    return command[1].valid & cq_room();
  case entry_repeat_good, entry_repeat_error:
    return repeat_valid & cq_room();
  case entry_old_queue_0, entry_old_queue_1:
    return halted & !drive_queues;
  end;
  return false;
end;

function older(g: gen_t): gen_t;
begin
  return (g + GENERATIONS - 1) % GENERATIONS;
end;

-- a submission of slot s moves every command ID of s one generation back
procedure age_slot(s: slot_t);
begin
  for t: command_t do
    if command[t].valid & command[t].slot = s then
      command[t].gen := older(command[t].gen);
    end;
  end;
  if repeat_valid then
    if repeat_slot = s then
      repeat_gen := older(repeat_gen);
    end;
  end;
end;

procedure forget_repeat();
begin
  repeat_valid := false;
  undefine repeat_gen;
  undefine repeat_slot;
  undefine repeat_age;
end;

procedure reset_drive();
begin
  undefine command;
  for t: command_t do
    command[t].valid := false;
  end;
  drive_sq_head := 0;
  drive_sq_tail := 0;
  drive_cq_tail := 0;
  drive_cq_phase := true;
  drive_cq_head := 0;
  forget_repeat();
end;

procedure clear_slot(var entry: slot_rec);
begin
  undefine entry;
  entry.busy := false;
end;

startstate "enabled and empty"
begin
  undefine slot;
  for s: slot_t do
    slot[s].busy := false;
  end;
  undefine sq_map;
  sq_tail := 0;
  sq_doorbell := false;
  cq_head := 0;
  cq_phase := true;
  cq_doorbell := false;
  enabled := true;
  enable_request := false;
  halted := false;
  unit_enable := true;
  descriptor_valid := false;
  undefine descriptor_bank;
  discard_valid := false;
  undefine discard_slot;
  bank_free_valid := false;
  undefine bank_free_bank;

  for b: bank_t do
    bank_state[b] := in_pool;
  end;
  undefine ready;
  ready_count := 0;
  undefine stored;
  recording := true;

  reset_drive();
  drive_queues := true;
  resets_left := RX_RESETS;
end;

-- events between edges

rule "ingest completes a unit in the lowest free bank"
  recording & exists b: bank_t do bank_state[b] = in_pool end
==>
var b: bank_t;
begin
  undefine b;
  for c: bank_t do
    if bank_state[c] = in_pool & isundefined(b) then
      b := c;
    end;
  end;
  assert !slot_holds(b) "ingest writes a bank that a slot holds";
  assert !drive_names(b) "ingest writes a bank that the drive reads";
  bank_state[b] := filled;
  stored[b] := false;
  ready[ready_count] := b;
  ready_count := ready_count + 1;
end;

rule "recording stops"
  recording
==>
begin
  recording := false;
end;

rule "recording starts again once drained"
  !recording & drained()
==>
begin
  recording := true;
end;

rule "drive fetches an entry"
  drive_queues & drive_sq_head != drive_sq_tail
  & exists t: command_t do !command[t].valid end
==>
var i: sq_t;
    s: slot_t;
    t: command_t;
begin
  i := drive_sq_head;
  assert !isundefined(sq_map[i]) "entry read of an entry that is not built";
  s := sq_map[i];
  assert slot[s].busy & slot[s].submitted & !slot[s].failed "entry names a slot that is not submitted";
  assert !exists u: command_t do
    command[u].valid & command[u].slot = s & command[u].gen = 0
  end "drive receives a command ID that it already holds";
  undefine t;
  for u: command_t do
    if !command[u].valid & isundefined(t) then
      t := u;
    end;
  end;
  command[t].valid := true;
  command[t].gen := 0;
  command[t].slot := s;
  command[t].bank := slot[s].bank;
  undefine sq_map[i];
  drive_sq_head := sq_next(drive_sq_head);
end;

rule "software asks to discard a failed slot"
  !discard_valid & exists s: slot_t do slot[s].busy & slot[s].failed end
==>
begin
  for s: slot_t do
    if !discard_valid & slot[s].busy & slot[s].failed then
      discard_valid := true;
      discard_slot := s;
    end;
  end;
end;

rule "receive path reset"
  !halted & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  halted := true;
  sq_doorbell := false;
  cq_doorbell := false;
end;

-- software deletes and creates both queues on the drive and writes
-- control.enable 0, then 1
rule "software recreates the queues"
  halted & drive_queues
==>
begin
  reset_drive();
  drive_queues := false;
  enabled := false;
end;

rule "software writes control.enable 1"
  halted & !drive_queues & !enable_request
==>
begin
  enable_request := true;
end;

-- one clock cycle: a completion entry may arrive, the transmit assembler
-- may take one pending doorbell

ruleset drive: entry_action; transmit: boolean do
rule "core_clk cycle"
  entry_possible(drive)
  & (!transmit | enabled & !halted & (sq_doorbell | cq_doorbell))
==>
var
  next_slot: array [slot_t] of slot_rec;
  next_sq_map: array [sq_t] of slot_t;
  next_sq_tail: sq_t;
  next_sq_doorbell: boolean;
  next_cq_head: cq_t;
  next_cq_phase: boolean;
  next_cq_doorbell: boolean;
  next_bank_free_valid: boolean;
  next_bank_free_bank: bank_t;
  next_descriptor_valid: boolean;
  next_descriptor_bank: bank_t;
  was_enabled: boolean;

  entry: entry_rec;
  t: command_t;
  head_to_compare: cq_t;
  phase_to_compare: boolean;

  retire_slot: slot_t;
  retire_frees: boolean;
  retire_advances: boolean;
  take_slot: slot_t;
  submit_slot: slot_t;
  resubmit_slot: slot_t;
  i: sq_t;
begin
  next_slot := slot;
  next_sq_map := sq_map;
  next_sq_tail := sq_tail;
  next_sq_doorbell := sq_doorbell;
  next_cq_head := cq_head;
  next_cq_phase := cq_phase;
  next_cq_doorbell := cq_doorbell;
  next_bank_free_valid := false;
  undefine next_bank_free_bank;
  undefine retire_slot;
  undefine take_slot;
  undefine submit_slot;
  undefine resubmit_slot;
  retire_frees := false;
  retire_advances := false;
  was_enabled := enabled & !halted;

  -- completion entry offered by the decoder
  undefine entry;
  entry.valid := false;
  switch drive
  case entry_good_0, entry_good_1, entry_error_0, entry_error_1:
    if drive = entry_good_0 | drive = entry_error_0 then
      t := 0;
    else
      t := 1;
    end;
    entry.valid := true;
    entry.cq_entry := drive_cq_tail;
    entry.phase := drive_cq_phase;
    entry.gen := command[t].gen;
    entry.slot := command[t].slot;
    entry.good := drive = entry_good_0 | drive = entry_good_1;
    if entry.good then
      stored[command[t].bank] := true;
    end;
    if repeat_valid then
      if repeat_age = STALE_WINDOW then
        forget_repeat();
      else
        repeat_age := repeat_age + 1;
      end;
    end;
    if !repeat_valid then
      repeat_valid := true;
      repeat_gen := command[t].gen;
      repeat_slot := command[t].slot;
      repeat_age := 0;
    end;
    undefine command[t];
    command[t].valid := false;

  case entry_repeat_good, entry_repeat_error:
    entry.valid := true;
    entry.cq_entry := drive_cq_tail;
    entry.phase := drive_cq_phase;
    entry.gen := repeat_gen;
    entry.slot := repeat_slot;
    entry.good := drive = entry_repeat_good;
    forget_repeat();

  -- an entry of the deleted queues, written where the new queue starts
  case entry_old_queue_0, entry_old_queue_1:
    entry.valid := true;
    entry.cq_entry := 0;
    entry.phase := true;
    if drive = entry_old_queue_0 then
      entry.slot := 0;
    else
      entry.slot := 1;
    end;
    entry.gen := 0;
    entry.good := true;
  else
  end;

  if entry.valid & drive != entry_old_queue_0 & drive != entry_old_queue_1 then
    drive_cq_tail := cq_next(drive_cq_tail);
    if drive_cq_tail = 0 then
      drive_cq_phase := !drive_cq_phase;
    end;
  end;

  -- retire: ID lookup, phase check, slot free
  head_to_compare := cq_head;
  phase_to_compare := cq_phase;
  if FAULT = FAULT_RETIRE_IN_ENABLE_CYCLE & enable_request then
    head_to_compare := 0;
    phase_to_compare := true;
  end;
  if entry.valid
     & (enabled & !halted | FAULT = FAULT_RETIRE_IN_ENABLE_CYCLE & enable_request)
     & entry.cq_entry = head_to_compare & entry.phase = phase_to_compare then
    retire_advances := true;
    next_cq_head := cq_next(head_to_compare);
    if next_cq_head = 0 then
      next_cq_phase := !phase_to_compare;
    else
      next_cq_phase := phase_to_compare;
    end;
    next_cq_doorbell := true;
    if slot[entry.slot].busy & entry.gen = 0 & slot[entry.slot].submitted then
      retire_slot := entry.slot;
      if entry.good then
        assert stored[slot[retire_slot].bank] "bank freed before the drive wrote its unit";
        retire_frees := true;
        next_bank_free_valid := true;
        next_bank_free_bank := slot[retire_slot].bank;
        clear_slot(next_slot[retire_slot]);
      else
        next_slot[retire_slot].submitted := false;
        if slot[retire_slot].retry < RETRY_LIMIT then
          next_slot[retire_slot].retry := slot[retire_slot].retry + 1;
          if FAULT = FAULT_RESUBMIT_AT_RETIRE then
            resubmit_slot := retire_slot;
          end;
        else
          next_slot[retire_slot].failed := true;
        end;
      end;
    end;
  end;

  -- descriptor takes the lowest slot that is free at the start of the cycle
  if descriptor_valid then
    for s: slot_t do
      if isundefined(take_slot)
         & (!slot[s].busy | FAULT = FAULT_DESCRIPTOR_BYPASS & !next_slot[s].busy) then
        take_slot := s;
      end;
    end;
    assert !isundefined(take_slot) "descriptor finds no free slot";
    assert !slot_holds(descriptor_bank) "descriptor for a bank that a slot holds";
    next_slot[take_slot].busy := true;
    next_slot[take_slot].submitted := false;
    next_slot[take_slot].failed := false;
    next_slot[take_slot].retry := 0;
    next_slot[take_slot].bank := descriptor_bank;
    if !isundefined(retire_slot) then
      if take_slot = retire_slot then
        assert FAULT = FAULT_DESCRIPTOR_BYPASS "descriptor takes the slot that retires";
        -- the retire's write lands after the descriptor's
        clear_slot(next_slot[retire_slot]);
      end;
    end;
  end;

  -- submission of the lowest pending slot, one a cycle
  if enabled & !halted then
    for s: slot_t do
      if isundefined(submit_slot) & pending(s) then
        submit_slot := s;
      end;
    end;
  end;
  if !isundefined(submit_slot) then
    assert isundefined(retire_slot) | submit_slot != retire_slot "submission of the slot that retires";
    assert isundefined(take_slot) | submit_slot != take_slot "submission of the slot a descriptor takes";
    assert isundefined(sq_map[sq_tail]) "submission overwrites an entry the drive has not fetched";
    next_sq_map[sq_tail] := submit_slot;
    next_slot[submit_slot].submitted := true;
    next_sq_tail := sq_next(sq_tail);
    next_sq_doorbell := true;
  end;
  if !isundefined(resubmit_slot) then
    assert isundefined(submit_slot) "resubmission and submission share an SQ entry";
    assert isundefined(sq_map[sq_tail]) "resubmission overwrites an entry the drive has not fetched";
    next_sq_map[sq_tail] := resubmit_slot;
    next_slot[resubmit_slot].submitted := true;
    next_sq_tail := sq_next(sq_tail);
    next_sq_doorbell := true;
  end;

  -- discard request, held while a good completion uses the bank-free output
  if discard_valid then
    if !slot[discard_slot].busy | !slot[discard_slot].failed then
      discard_valid := false;
      undefine discard_slot;
    elsif !retire_frees | FAULT = FAULT_DISCARD_NOT_DEFERRED then
      assert isundefined(retire_slot) | discard_slot != retire_slot "discard of the slot that retires";
      assert isundefined(take_slot) | discard_slot != take_slot "discard of the slot a descriptor takes";
      if !retire_frees then
        next_bank_free_valid := true;
        next_bank_free_bank := slot[discard_slot].bank;
      end;
      clear_slot(next_slot[discard_slot]);
      discard_valid := false;
      undefine discard_slot;
    end;
  end;

  -- transmit: a doorbell carries the register's value, and a pointer that
  -- moves in the same cycle keeps the flag up
  if transmit & sq_doorbell then
    i := drive_sq_tail;
    while i != sq_tail do
      assert !isundefined(sq_map[i]) "doorbell announces an entry that is not built";
      i := sq_next(i);
    end;
    assert sq_distance(drive_sq_head, sq_tail) >= sq_distance(drive_sq_head, drive_sq_tail)
      "SQ tail doorbell moves the tail backwards";
    drive_sq_tail := sq_tail;
    if isundefined(submit_slot) & isundefined(resubmit_slot) | FAULT = FAULT_DOORBELL_CLEAR_WINS then
      next_sq_doorbell := false;
    end;
  elsif transmit then
    assert cq_distance(drive_cq_head, cq_head) <= cq_distance(drive_cq_head, drive_cq_tail)
      "CQ head doorbell frees an entry that the drive has not written";
    drive_cq_head := cq_head;
    if !retire_advances | FAULT = FAULT_DOORBELL_CLEAR_WINS then
      next_cq_doorbell := false;
    end;
  end;

  -- rising edge of control.enable
  if enable_request then
    enable_request := false;
    drive_queues := true;
    undefine next_sq_map;
    next_sq_tail := 0;
    if !retire_advances then
      next_cq_head := 0;
      next_cq_phase := true;
    end;
    next_sq_doorbell := false;
    next_cq_doorbell := false;
    for s: slot_t do
      if next_slot[s].busy & !next_slot[s].failed then
        next_slot[s].submitted := false;
      end;
    end;
    enabled := true;
    halted := false;
  end;

  -- allocator: the bank returns to the pool, and the oldest completed unit
  -- is launched when the drive can take it
  if bank_free_valid then
    assert bank_state[bank_free_bank] = owned "bank freed twice";
    assert !drive_names(bank_free_bank) "bank freed while the drive still reads it";
    bank_state[bank_free_bank] := in_pool;
    undefine stored[bank_free_bank];
  end;
  next_descriptor_valid := false;
  undefine next_descriptor_bank;
  if ready_count > 0 & unit_enable & owned_count() < DRIVE_LIMIT then
    next_descriptor_valid := true;
    next_descriptor_bank := ready[0];
    bank_state[ready[0]] := owned;
    for k: 0..BANKS-2 do
      if k + 1 < ready_count then
        ready[k] := ready[k + 1];
      else
        undefine ready[k];
      end;
    end;
    undefine ready[BANKS - 1];
    ready_count := ready_count - 1;
  end;

  -- clock edge
  if !isundefined(submit_slot) then
    age_slot(submit_slot);
  end;
  if !isundefined(resubmit_slot) then
    age_slot(resubmit_slot);
  end;
  unit_enable := was_enabled;
  slot := next_slot;
  sq_map := next_sq_map;
  sq_tail := next_sq_tail;
  sq_doorbell := next_sq_doorbell;
  cq_head := next_cq_head;
  cq_phase := next_cq_phase;
  cq_doorbell := next_cq_doorbell;
  bank_free_valid := next_bank_free_valid;
  undefine bank_free_bank;
  if next_bank_free_valid then
    bank_free_bank := next_bank_free_bank;
  end;
  descriptor_valid := next_descriptor_valid;
  undefine descriptor_bank;
  if next_descriptor_valid then
    descriptor_bank := next_descriptor_bank;
  end;
end;
end;

-- ownership

invariant "every owned bank is in a slot, in the descriptor register or on the bank-free output"
  forall b: bank_t do
    bank_state[b] = owned ->
      slot_holds(b) | descriptor_valid & descriptor_bank = b | bank_free_valid & bank_free_bank = b
  end;

invariant "a busy slot's bank is owned by the port"
  forall s: slot_t do
    slot[s].busy -> bank_state[slot[s].bank] = owned
  end;

invariant "no two slots hold one bank"
  forall s: slot_t do forall u: slot_t do
    s != u & slot[s].busy & slot[u].busy -> slot[s].bank != slot[u].bank
  end end;

-- data

invariant "every command the drive holds is its slot's current submission"
  forall t: command_t do
    command[t].valid ->
      slot[command[t].slot].busy & slot[command[t].slot].submitted
      & command[t].gen = 0 & slot[command[t].slot].bank = command[t].bank
  end;

invariant "every unfetched entry names a submitted slot"
  forall i: sq_t do
    !isundefined(sq_map[i]) -> slot[sq_map[i]].busy & slot[sq_map[i]].submitted
  end;

-- order

invariant "port and drive agree on the CQ head and phase"
  enabled & !halted -> cq_head = drive_cq_tail & cq_phase = drive_cq_phase;

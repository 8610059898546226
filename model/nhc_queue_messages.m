-- message level model of one port: allocator, queue engine, drive and bank pool
--
-- left out: more than one drive (round robin, drive skipping), the ring and
-- its counters, LBA and PRP contents, reads split into several TLPs, transmit
-- order and latency (doorbells and read completions reach the drive when they
-- are sent), a second reset of the receive path, core and ring resets.
-- ingest may take any free bank and a descriptor any free slot, which covers
-- the lowest-first rules. the drive keeps at most one completed command for a
-- repeated completion, and repeats it only within STALE_WINDOW of its own
-- later completions.
--
-- generations are kept relative to each slot's current one. a submission
-- ages every command ID of its slot by one instead of advancing the slot's
-- generation, so a command ID matches when its relative generation is 0.
-- this is the specified counter up to renaming, and it keeps one state for
-- every renaming.

const
  SLOTS: 2;
  BANKS: 3;
  SQ_ENTRIES: 3;
  CQ_ENTRIES: 3;
  GENERATIONS: 4;
  RETRY_LIMIT: 1;
  DRIVE_LIMIT: 2;
  DESCRIPTOR_DEPTH: 2;
  RX_DEPTH: 2;
  COMMANDS: 2;
  STALE_WINDOW: 1;

  -- make model runs this once as it stands and once with RX_RESETS 0 and
  -- ODD_TLPS 1, because both together (22 million states) take the liveness
  -- check past five minutes
  RX_RESETS: 1;
  ODD_TLPS: 0;

  -- 0 is the specified design, every other value one known wrong rule
  FAULT: 0;
  FAULT_HEAD_ON_MATCH: 1;
  FAULT_DROP_HALTED_DESCRIPTOR: 2;
  FAULT_NO_PHASE_CHECK: 3;
  FAULT_NO_POSITION_CHECK: 4;
  FAULT_NO_SUBMITTED_CHECK: 5;
  FAULT_EARLY_RESTART: 6;

type
  slot_t: scalarset(SLOTS);
  bank_t: scalarset(BANKS);
  command_t: scalarset(COMMANDS);
  sq_t: 0..SQ_ENTRIES-1;
  cq_t: 0..CQ_ENTRIES-1;
  gen_t: 0..GENERATIONS-1;

  slot_rec: record
    busy: boolean;
    submitted: boolean;
    failed: boolean;
    retry: 0..RETRY_LIMIT;
    bank: bank_t;
  end;

  bank_state_t: enum { in_pool, filled, owned };

  tlp_kind: enum { entry_read, data_read, cq_write };

  tlp: record
    kind: tlp_kind;
    sq_entry: sq_t;
    cq_entry: cq_t;
    phase: boolean;
    tag: command_t;
    bank: bank_t;
    gen: gen_t;
    slot: slot_t;
    good: boolean;
  end;

  command_state: enum { idle, fetching, fetched, reading, done };

  command_rec: record
    state: command_state;
    sq_entry: sq_t;
    gen: gen_t;
    slot: slot_t;
    bank: bank_t;
  end;

var
  -- queue engine
  slot: array [slot_t] of slot_rec;
  sq_map: array [sq_t] of slot_t;
  sq_tail: sq_t;
  sq_doorbell: boolean;
  cq_head: cq_t;
  cq_phase: boolean;
  cq_doorbell: boolean;
  halted: boolean;

  -- allocator and pool
  bank_state: array [bank_t] of bank_state_t;
  ready: array [0..BANKS-1] of bank_t;
  ready_count: 0..BANKS;
  enable_seen: boolean;
  descriptor: array [0..DESCRIPTOR_DEPTH-1] of bank_t;
  descriptor_count: 0..DESCRIPTOR_DEPTH;
  stored: array [bank_t] of boolean;

  -- receive path, drive to port, in order
  rx: array [0..RX_DEPTH-1] of tlp;
  rx_count: 0..RX_DEPTH;

  -- drive
  command: array [command_t] of command_rec;
  drive_sq_head: sq_t;
  drive_sq_tail: sq_t;
  drive_cq_tail: cq_t;
  drive_cq_phase: boolean;
  drive_cq_head: cq_t;
  repeat_valid: boolean;
  repeat_gen: gen_t;
  repeat_slot: slot_t;
  repeat_age: 0..STALE_WINDOW;

  resets_left: 0..RX_RESETS;
  odd_left: 0..ODD_TLPS;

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

function holds_command(t: command_t): boolean;
begin
  return command[t].state != idle & command[t].state != fetching;
end;

function drive_names(b: bank_t): boolean;
begin
  return exists t: command_t do holds_command(t) & command[t].bank = b end;
end;

function map_names(s: slot_t): boolean;
begin
  return exists i: sq_t do !isundefined(sq_map[i]) & sq_map[i] = s end;
end;

function rx_room(): boolean;
begin
  return rx_count < RX_DEPTH;
end;

function cq_room(): boolean;
begin
  return cq_next(drive_cq_tail) != drive_cq_head;
end;

function pending(s: slot_t): boolean;
begin
  return slot[s].busy & !slot[s].submitted & !slot[s].failed;
end;

procedure send(m: tlp);
begin
  assert rx_count < RX_DEPTH "receive path overflow";
  rx[rx_count] := m;
  rx_count := rx_count + 1;
end;

procedure pop_rx();
begin
  for i: 0..RX_DEPTH-2 do
    if i + 1 < rx_count then
      rx[i] := rx[i + 1];
    else
      undefine rx[i];
    end;
  end;
  undefine rx[RX_DEPTH - 1];
  rx_count := rx_count - 1;
end;

procedure pop_descriptor();
begin
  for i: 0..DESCRIPTOR_DEPTH-2 do
    if i + 1 < descriptor_count then
      descriptor[i] := descriptor[i + 1];
    else
      undefine descriptor[i];
    end;
  end;
  undefine descriptor[DESCRIPTOR_DEPTH - 1];
  descriptor_count := descriptor_count - 1;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].busy := false;
end;

function older(g: gen_t): gen_t;
begin
  return (g + GENERATIONS - 1) % GENERATIONS;
end;

-- a submission of slot s moves every command ID of s one generation back
procedure age_slot(s: slot_t);
begin
  for t: command_t do
    if holds_command(t) & command[t].slot = s then
      command[t].gen := older(command[t].gen);
    end;
  end;
  for i: 0..RX_DEPTH-1 do
    if i < rx_count then
      if rx[i].kind = cq_write & rx[i].slot = s then
        rx[i].gen := older(rx[i].gen);
      end;
    end;
  end;
  if repeat_valid then
    if repeat_slot = s then
      repeat_gen := older(repeat_gen);
    end;
  end;
end;

-- a bank leaves the port for the pool
procedure free_bank(b: bank_t);
begin
  assert bank_state[b] = owned "bank freed that the port does not own";
  assert !drive_names(b) "bank freed while the drive still reads it";
  bank_state[b] := in_pool;
  undefine stored[b];
end;

procedure drive_cq_advance();
begin
  drive_cq_tail := cq_next(drive_cq_tail);
  if drive_cq_tail = 0 then
    drive_cq_phase := !drive_cq_phase;
  end;
end;

procedure forget_repeat();
begin
  repeat_valid := false;
  undefine repeat_gen;
  undefine repeat_slot;
  undefine repeat_age;
end;

procedure post_completion(t: command_t; good: boolean; keep: boolean);
var m: tlp;
begin
  undefine m;
  m.kind := cq_write;
  m.cq_entry := drive_cq_tail;
  m.phase := drive_cq_phase;
  m.gen := command[t].gen;
  m.slot := command[t].slot;
  m.good := good;
  send(m);
  drive_cq_advance();
  if good then
    stored[command[t].bank] := true;
  end;

  if repeat_valid then
    if repeat_age = STALE_WINDOW then
      forget_repeat();
    else
      repeat_age := repeat_age + 1;
    end;
  end;
  if keep & !repeat_valid then
    repeat_valid := true;
    repeat_gen := command[t].gen;
    repeat_slot := command[t].slot;
    repeat_age := 0;
  end;

  undefine command[t];
  command[t].state := idle;
end;

procedure reset_drive();
begin
  undefine command;
  for t: command_t do
    command[t].state := idle;
  end;
  drive_sq_head := 0;
  drive_sq_tail := 0;
  drive_cq_tail := 0;
  drive_cq_phase := true;
  drive_cq_head := 0;
  forget_repeat();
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
  halted := false;

  for b: bank_t do
    bank_state[b] := in_pool;
  end;
  undefine stored;
  undefine ready;
  ready_count := 0;
  enable_seen := true;
  undefine descriptor;
  descriptor_count := 0;

  undefine rx;
  rx_count := 0;

  reset_drive();
  resets_left := RX_RESETS;
  odd_left := ODD_TLPS;
end;

-- allocator

ruleset b: bank_t do
  rule "ingest fills a free bank"
    bank_state[b] = in_pool
  ==>
  begin
    assert !slot_holds(b) "ingest writes a bank that a slot holds";
    assert !drive_names(b) "ingest writes a bank that the drive reads";
    bank_state[b] := filled;
    stored[b] := false;
    ready[ready_count] := b;
    ready_count := ready_count + 1;
  end;
end;

rule "allocator samples unit_enable"
  enable_seen != !halted
==>
begin
  enable_seen := !halted;
end;

rule "allocator sends a descriptor"
  ready_count > 0 & enable_seen & owned_count() < DRIVE_LIMIT
  & descriptor_count < DESCRIPTOR_DEPTH
==>
var b: bank_t;
begin
  b := ready[0];
  for i: 0..BANKS-2 do
    if i + 1 < ready_count then
      ready[i] := ready[i + 1];
    else
      undefine ready[i];
    end;
  end;
  undefine ready[BANKS - 1];
  ready_count := ready_count - 1;
  bank_state[b] := owned;
  descriptor[descriptor_count] := b;
  descriptor_count := descriptor_count + 1;
end;

-- queue engine

ruleset s: slot_t do
  rule "descriptor takes a free slot"
    descriptor_count > 0 & !slot[s].busy
    & !(FAULT = FAULT_DROP_HALTED_DESCRIPTOR & halted)
  ==>
  var b: bank_t;
  begin
    b := descriptor[0];
    pop_descriptor();

    assert bank_state[b] = owned "descriptor for a bank the allocator does not own";
    assert !slot_holds(b) "descriptor for a bank that a slot holds";
    slot[s].busy := true;
    slot[s].submitted := false;
    slot[s].failed := false;
    slot[s].retry := 0;
    slot[s].bank := b;
  end;

  rule "submission of a pending slot"
    !halted & pending(s)
  ==>
  begin
    assert isundefined(sq_map[sq_tail]) "submission overwrites an entry the drive has not fetched";
    sq_map[sq_tail] := s;
    age_slot(s);
    slot[s].submitted := true;
    sq_tail := sq_next(sq_tail);
    sq_doorbell := true;
  end;

  rule "software discards a failed slot"
    slot[s].busy & slot[s].failed
  ==>
  begin
    free_bank(slot[s].bank);
    clear_slot(s);
  end;
end;

rule "descriptor finds no free slot"
  descriptor_count > 0 & forall s: slot_t do slot[s].busy end
  & !(FAULT = FAULT_DROP_HALTED_DESCRIPTOR & halted)
==>
begin
  error "descriptor finds no free slot";
end;

rule "descriptor dropped while halted"
  descriptor_count > 0 & FAULT = FAULT_DROP_HALTED_DESCRIPTOR & halted
==>
begin
  pop_descriptor();
end;

rule "SQ tail doorbell"
  !halted & sq_doorbell
==>
var i: sq_t;
begin
  i := drive_sq_tail;
  while i != sq_tail do
    assert !isundefined(sq_map[i]) "doorbell announces an entry that is not built";
    i := sq_next(i);
  end;
  assert sq_distance(drive_sq_head, sq_tail) >= sq_distance(drive_sq_head, drive_sq_tail)
    "SQ tail doorbell moves the tail backwards";
  drive_sq_tail := sq_tail;
  sq_doorbell := false;
end;

rule "CQ head doorbell"
  !halted & cq_doorbell
==>
begin
  assert cq_distance(drive_cq_head, cq_head) <= cq_distance(drive_cq_head, drive_cq_tail)
    "CQ head doorbell frees an entry that the drive has not written";
  drive_cq_head := cq_head;
  cq_doorbell := false;
end;

rule "entry read is served"
  rx_count > 0 & rx[0].kind = entry_read
==>
var i: sq_t;
    t: command_t;
    s: slot_t;
begin
  i := rx[0].sq_entry;
  t := rx[0].tag;
  pop_rx();
  assert !isundefined(sq_map[i]) "entry read of an entry that is not built";
  s := sq_map[i];
  assert slot[s].busy & slot[s].submitted & !slot[s].failed "entry names a slot that is not submitted";
  undefine sq_map[i];

  assert command[t].state = fetching & command[t].sq_entry = i "entry returned to no fetch";
  assert !exists u: command_t do
    holds_command(u) & command[u].gen = 0 & command[u].slot = s
  end "drive receives a command ID that it already holds";
  command[t].state := fetched;
  undefine command[t].sq_entry;
  command[t].gen := 0;
  command[t].slot := s;
  command[t].bank := slot[s].bank;
end;

rule "data read is served"
  rx_count > 0 & rx[0].kind = data_read
==>
var b: bank_t;
    t: command_t;
    served: boolean;
    foreign: boolean;
begin
  b := rx[0].bank;
  foreign := isundefined(rx[0].tag);
  if !foreign then
    t := rx[0].tag;
  end;
  pop_rx();
  served := slot_holds(b);
  if served then
    assert bank_state[b] = owned "crossbar read of a bank that the port does not own";
  end;
  if !foreign then
    assert command[t].state = reading & command[t].bank = b "read data returned to no read";
    assert served "drive read of its own unit answered unsupported request";
    command[t].state := done;
  end;
end;

rule "completion entry"
  rx_count > 0 & rx[0].kind = cq_write
==>
var m: tlp;
    s: slot_t;
    at_head: boolean;
    matched: boolean;
begin
  m := rx[0];
  pop_rx();
  at_head := (m.cq_entry = cq_head | FAULT = FAULT_NO_POSITION_CHECK)
             & (m.phase = cq_phase | FAULT = FAULT_NO_PHASE_CHECK);
  if !halted & at_head then
    s := m.slot;
    matched := slot[s].busy & m.gen = 0 & (slot[s].submitted | FAULT = FAULT_NO_SUBMITTED_CHECK);

    if matched | FAULT != FAULT_HEAD_ON_MATCH then
      cq_head := cq_next(cq_head);
      if cq_head = 0 then
        cq_phase := !cq_phase;
      end;
      cq_doorbell := true;
    end;

    if matched & m.good then
      assert !map_names(s) "slot retired before the drive fetched its entry";
      assert stored[slot[s].bank] "bank freed before the drive wrote its unit";
      free_bank(slot[s].bank);
      clear_slot(s);
    elsif matched then
      slot[s].submitted := false;
      if slot[s].retry < RETRY_LIMIT then
        slot[s].retry := slot[s].retry + 1;
      else
        slot[s].failed := true;
      end;
    end;
  end;
end;

-- receive path reset and restart

rule "receive path reset"
  resets_left > 0 & !halted
==>
begin
  resets_left := resets_left - 1;
  halted := true;
  undefine rx;
  rx_count := 0;
  sq_doorbell := false;
  cq_doorbell := false;
end;

-- software recreates both queues on the drive, then toggles control.enable
rule "queues recreated and port enabled"
  halted & (rx_count = 0 | FAULT = FAULT_EARLY_RESTART)
==>
begin
  reset_drive();
  undefine sq_map;
  sq_tail := 0;
  cq_head := 0;
  cq_phase := true;
  for s: slot_t do
    if slot[s].busy & !slot[s].failed then
      slot[s].submitted := false;
    end;
  end;
  halted := false;
  sq_doorbell := false;
  cq_doorbell := false;
end;

-- drive

ruleset t: command_t do
  rule "drive fetches an entry"
    drive_sq_head != drive_sq_tail & rx_room() & command[t].state = idle
  ==>
  var m: tlp;
  begin
    command[t].state := fetching;
    command[t].sq_entry := drive_sq_head;
    undefine m;
    m.kind := entry_read;
    m.sq_entry := drive_sq_head;
    m.tag := t;
    send(m);
    drive_sq_head := sq_next(drive_sq_head);
  end;

  rule "drive reads a command's data"
    command[t].state = fetched & rx_room()
  ==>
  var m: tlp;
  begin
    command[t].state := reading;
    undefine m;
    m.kind := data_read;
    m.bank := command[t].bank;
    m.tag := t;
    send(m);
  end;

  ruleset keep: boolean do
    rule "drive completes a command"
      command[t].state = done & rx_room() & cq_room()
    ==>
    begin
      post_completion(t, true, keep);
    end;

    rule "drive fails or aborts a command"
      (command[t].state = fetched | command[t].state = done) & rx_room() & cq_room()
    ==>
    begin
      post_completion(t, false, keep);
    end;
  end;
end;

ruleset good: boolean do
  rule "drive repeats an old completion"
    repeat_valid & rx_room() & cq_room()
  ==>
  var m: tlp;
  begin
    undefine m;
    m.kind := cq_write;
    m.cq_entry := drive_cq_tail;
    m.phase := drive_cq_phase;
    m.gen := repeat_gen;
    m.slot := repeat_slot;
    m.good := good;
    send(m);
    drive_cq_advance();
    forget_repeat();
  end;
end;

-- a TLP that is not part of the drive's own sequence: an old completion
-- entry written again, or a read of any bank
ruleset previous_lap: boolean; s: slot_t do
  rule "old completion entry written again"
    odd_left > 0 & rx_room()
  ==>
  var m: tlp;
  begin
    odd_left := odd_left - 1;
    undefine m;
    m.kind := cq_write;
    if previous_lap then
      m.cq_entry := drive_cq_tail;
      m.phase := !drive_cq_phase;
    else
      m.cq_entry := (drive_cq_tail + CQ_ENTRIES - 1) % CQ_ENTRIES;
      m.phase := (drive_cq_tail = 0) != drive_cq_phase;
    end;
    m.gen := 1;
    m.slot := s;
    m.good := true;
    send(m);
  end;
end;

ruleset b: bank_t do
  rule "drive reads a bank outside its commands"
    odd_left > 0 & rx_room()
  ==>
  var m: tlp;
  begin
    odd_left := odd_left - 1;
    undefine m;
    m.kind := data_read;
    m.bank := b;
    send(m);
  end;
end;

-- ownership

invariant "a busy slot's bank is owned by the port"
  forall s: slot_t do
    slot[s].busy -> bank_state[slot[s].bank] = owned
  end;

invariant "no two slots hold one bank"
  forall s: slot_t do forall u: slot_t do
    s != u & slot[s].busy & slot[u].busy -> slot[s].bank != slot[u].bank
  end end;

invariant "the drive holds no more units than its limit"
  owned_count() <= DRIVE_LIMIT;

-- data

invariant "every command the drive holds is its slot's current submission"
  forall t: command_t do
    holds_command(t) ->
      slot[command[t].slot].busy & slot[command[t].slot].submitted
      & command[t].gen = 0 & slot[command[t].slot].bank = command[t].bank
  end;

invariant "every unfetched entry names a submitted slot"
  forall i: sq_t do
    !isundefined(sq_map[i]) -> slot[sq_map[i]].busy & slot[sq_map[i]].submitted
  end;

-- order

invariant "port and drive agree on the CQ head and phase"
  !halted & rx_count = 0 -> cq_head = drive_cq_tail & cq_phase = drive_cq_phase;

-- deadlock

liveness "every unit can be freed and both queues emptied"
  rx_count = 0 & descriptor_count = 0 & ready_count = 0 & !halted
  & forall s: slot_t do !slot[s].busy end
  & forall b: bank_t do bank_state[b] = in_pool end;

-- Tomball-FDB update protocol: learn links, engine decisions, records and ring commands

const
  REPLICAS: 2;
  WAYS: 1;
  KEYS: 3;
  CREDITS: 1;
  UPDATE_DEPTH: 1;

  -- A learn into the bucket under the flush walk is rejected as in flight. Without this,
  -- learns can refill the bucket behind every flush record.
  WALK_LOCK: true;

type
  replica_t: 0..REPLICAS-1;
  way_t: 0..WAYS-1;
  key_t: scalarset(KEYS);
  credit_t: 0..CREDITS;
  seq_t: 0..UPDATE_DEPTH;
  depth_t: 0..UPDATE_DEPTH;

  entry_t: record
    valid: boolean;
    key: key_t;
    static: boolean;
    dest: replica_t;
    late: boolean;  -- learned while the walk was on the bucket; not in the RTL
  end;

  -- pointer hop and its overflow entry are one place here
  table_t: record
    way: array[way_t] of entry_t;
    hop: entry_t;
  end;

  kind_t: enum { INSERT, SPILL, PROMOTE, MODIFY, DELETE, FLUSH };

  -- one write of a record, with the entry that the engine saw there
  write_t: record
    enable: boolean;
    old: entry_t;
    new: entry_t;
  end;

  record_t: record
    kind: kind_t;
    key: key_t;
    way: way_t;
    way_write: write_t;
    hop_write: write_t;
    seq: seq_t;
    command: boolean;
  end;

  link_t: record
    count: credit_t;
    key: array[credit_t] of key_t;
  end;

  channel_t: record
    count: depth_t;
    item: array[depth_t] of record_t;
  end;

  command_t: enum { WRITE_KEY, DELETE_KEY, FLUSH_CMD };
  cpu_state_t: enum { CPU_IDLE, CPU_REQUEST, CPU_WAIT };

  cpu_t: record
    state: cpu_state_t;
    command: command_t;
    key: key_t;
    static: boolean;
    dest: replica_t;
  end;

var
  master: table_t;
  copy: array[replica_t] of table_t;
  credits: array[replica_t] of credit_t;
  credit_return: array[replica_t] of credit_t;
  link: array[replica_t] of link_t;
  update: array[replica_t] of channel_t;
  expect_seq: array[replica_t] of seq_t;
  next_seq: seq_t;
  pending_valid: boolean;
  pending: record_t;
  cpu: cpu_t;
  flush_active: boolean;
  flush_first: boolean;

-- table helpers
function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  return a.key = b.key & a.static = b.static & a.dest = b.dest;
end;

function holds(e: entry_t; k: key_t): boolean;
begin
  return e.valid & e.key = k;
end;

function same_table(a: table_t; b: table_t): boolean;
begin
  for w: way_t do
    if !same_entry(a.way[w], b.way[w]) then return false; end;
  end;
  return same_entry(a.hop, b.hop);
end;

function key_count(t: table_t; k: key_t): 0..WAYS+1;
var n: 0..WAYS+1;
begin
  n := 0;
  for w: way_t do
    if holds(t.way[w], k) then n := n + 1; end;
  end;
  if holds(t.hop, k) then n := n + 1; end;
  return n;
end;

-- flush records put no key in flight
function in_flight(k: key_t): boolean;
begin
  if pending_valid then
    if pending.kind != FLUSH then
      if pending.key = k then return true; end;
    end;
  end;
  for r: replica_t do
    for i: depth_t do
      if i < update[r].count then
        if update[r].item[i].kind != FLUSH then
          if update[r].item[i].key = k then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  if pending_valid then return false; end;
  for r: replica_t do
    if update[r].count != 0 then return false; end;
  end;
  return true;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure set_entry(var e: entry_t; k: key_t; s: boolean; d: replica_t);
begin
  e.valid := true;
  e.key := k;
  e.static := s;
  e.dest := d;
  e.late := false;
end;

procedure apply(var t: table_t; rec: record_t);
begin
  if rec.way_write.enable then t.way[rec.way] := rec.way_write.new; end;
  if rec.hop_write.enable then t.hop := rec.hop_write.new; end;
end;

-- record building
procedure start_record(kind: kind_t);
begin
  undefine pending;
  pending_valid := true;
  pending.kind := kind;
  pending.command := false;
  pending.way_write.enable := false;
  pending.hop_write.enable := false;
end;

procedure write_way(w: way_t; e: entry_t);
begin
  pending.way := w;
  pending.way_write.enable := true;
  pending.way_write.old := master.way[w];
  pending.way_write.new := e;
end;

procedure write_hop(e: entry_t);
begin
  pending.hop_write.enable := true;
  pending.hop_write.old := master.hop;
  pending.hop_write.new := e;
end;

-- insert into the lowest free way, else spill; false when the bucket is full
function add_entry(k: key_t; s: boolean; d: replica_t; late: boolean): boolean;
var e: entry_t;
begin
  set_entry(e, k, s, d);
  e.late := late;
  for w: way_t do
    if !master.way[w].valid then
      start_record(INSERT);
      pending.key := k;
      write_way(w, e);
      return true;
    end;
  end;
  if !master.hop.valid then
    start_record(SPILL);
    pending.key := k;
    write_hop(e);
    return true;
  end;
  return false;
end;

procedure modify_entry(k: key_t; s: boolean; d: replica_t);
var e: entry_t;
begin
  set_entry(e, k, s, d);
  start_record(MODIFY);
  pending.key := k;
  for w: way_t do
    if holds(master.way[w], k) then write_way(w, e); end;
  end;
  if holds(master.hop, k) then write_hop(e); end;
end;

-- remove a key; a freed way takes the hop entry in the same record
procedure remove_entry(k: key_t; kind: kind_t);
var empty: entry_t;
begin
  clear_entry(empty);
  start_record(kind);
  pending.key := k;
  for w: way_t do
    if holds(master.way[w], k) then
      if master.hop.valid then
        if kind = DELETE then pending.kind := PROMOTE; end;
        write_way(w, master.hop);
        write_hop(empty);
      else
        write_way(w, empty);
      end;
    end;
  end;
  if holds(master.hop, k) then write_hop(empty); end;
end;

function find_entry(k: key_t; var e: entry_t): boolean;
begin
  for w: way_t do
    if holds(master.way[w], k) then e := master.way[w]; return true; end;
  end;
  if holds(master.hop, k) then e := master.hop; return true; end;
  return false;
end;

-- one flush step: the lowest non-static way and a non-static hop entry cleared together, no
-- promote; the first step of a walk always sends a record
function flush_step(): boolean;
var empty: entry_t; any: boolean; early: boolean;
begin
  clear_entry(empty);
  any := false;
  early := false;
  start_record(FLUSH);
  for w: way_t do
    if !any & master.way[w].valid & !master.way[w].static then
      early := !master.way[w].late;
      write_way(w, empty);
      any := true;
    end;
  end;
  if master.hop.valid & !master.hop.static then
    early := early | !master.hop.late;
    write_hop(empty);
    any := true;
  end;
  assert !any | early "walk record spent only on entries learned during the walk";
  if !any & !flush_first then
    pending_valid := false;
    undefine pending;
    return false;
  end;
  return true;
end;

-- the walk leaves the bucket after a read that showed nothing more than one record clears
function flush_leaves(): boolean;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if master.way[w].valid & !master.way[w].static then n := n + 1; end;
  end;
  return n <= 1;
end;

procedure return_credit(r: replica_t);
begin
  assert credit_return[r] < CREDITS "credit returned twice";
  credit_return[r] := credit_return[r] + 1;
end;

-- replica r sees a miss, or another non-static destination, and sends a request
ruleset r: replica_t; k: key_t do
  rule "learn candidate"
    credits[r] > 0 &
    forall w: way_t do !holds(copy[r].way[w], k) | (!copy[r].way[w].static & copy[r].way[w].dest != r) end &
    (!holds(copy[r].hop, k) | (!copy[r].hop.static & copy[r].hop.dest != r))
  ==>
  begin
    assert link[r].count < CREDITS "request with a full queue";
    link[r].key[link[r].count] := k;
    link[r].count := link[r].count + 1;
    credits[r] := credits[r] - 1;
  end;
end;

ruleset r: replica_t do
  rule "credit arrives"
    credit_return[r] > 0
  ==>
  begin
    assert credits[r] < CREDITS "credit beyond the limit";
    credits[r] := credits[r] + 1;
    credit_return[r] := credit_return[r] - 1;
  end;
end;

-- the engine takes one request and decides against the master
ruleset r: replica_t do
  rule "take learn"
    !pending_valid & link[r].count > 0
  ==>
  var k: key_t; e: entry_t; added: boolean;
  begin
    k := link[r].key[0];
    for i: credit_t do
      if i + 1 < link[r].count then link[r].key[i] := link[r].key[i + 1]; end;
    end;
    link[r].count := link[r].count - 1;
    undefine link[r].key[link[r].count];
    return_credit(r);

    if in_flight(k) | (WALK_LOCK & flush_active) then
      -- rejected
    elsif find_entry(k, e) then
      if !e.static & e.dest != r then modify_entry(k, false, r); end;
    else
      added := add_entry(k, false, r, flush_active);
    end;
  end;
end;

rule "take command"
  !pending_valid & cpu.state = CPU_REQUEST
==>
var e: entry_t; added: boolean;
begin
  switch cpu.command
  case WRITE_KEY:
    if find_entry(cpu.key, e) then
      modify_entry(cpu.key, cpu.static, cpu.dest);
      added := true;
    else
      added := add_entry(cpu.key, cpu.static, cpu.dest, false);
    end;
  case DELETE_KEY:
    added := find_entry(cpu.key, e);
    if added then remove_entry(cpu.key, DELETE); end;
  case FLUSH_CMD:
    if !flush_active then
      flush_active := true;
      flush_first := true;
    end;
    added := false;
  end;

  if added then
    pending.command := true;
    cpu.state := CPU_WAIT;
  else
    undefine cpu;
    cpu.state := CPU_IDLE;
  end;
end;

rule "flush walk"
  !pending_valid & flush_active
==>
var leaves: boolean; sent: boolean;
begin
  leaves := flush_leaves();
  sent := flush_step();
  flush_first := false;
  if leaves then flush_active := false; end;
end;

-- the slot: master write and broadcast
rule "slot"
  pending_valid & forall r: replica_t do update[r].count < UPDATE_DEPTH end
==>
begin
  if pending.way_write.enable then
    assert same_entry(master.way[pending.way], pending.way_write.old) "master way changed under a decision";
  end;
  if pending.hop_write.enable then
    assert same_entry(master.hop, pending.hop_write.old) "master hop changed under a decision";
  end;
  apply(master, pending);
  pending.seq := next_seq;
  next_seq := (next_seq + 1) % (UPDATE_DEPTH + 1);
  for r: replica_t do
    update[r].item[update[r].count] := pending;
    update[r].count := update[r].count + 1;
  end;
  pending_valid := false;
  undefine pending;
end;

ruleset r: replica_t do
  rule "replica writes record"
    update[r].count > 0
  ==>
  var rec: record_t;
  begin
    rec := update[r].item[0];
    assert rec.seq = expect_seq[r] "record out of order";
    if rec.way_write.enable then
      assert same_entry(copy[r].way[rec.way], rec.way_write.old) "record does not fit the way";
    end;
    if rec.hop_write.enable then
      assert same_entry(copy[r].hop, rec.hop_write.old) "record does not fit the hop";
    end;
    apply(copy[r], rec);
    expect_seq[r] := (expect_seq[r] + 1) % (UPDATE_DEPTH + 1);
    for i: depth_t do
      if i + 1 < update[r].count then update[r].item[i] := update[r].item[i + 1]; end;
    end;
    update[r].count := update[r].count - 1;
    undefine update[r].item[update[r].count];
  end;
end;

-- ring commands, one at a time
ruleset k: key_t; s: boolean; d: replica_t do
  rule "write key"
    cpu.state = CPU_IDLE
  ==>
  begin
    cpu.state := CPU_REQUEST;
    cpu.command := WRITE_KEY;
    cpu.key := k;
    cpu.static := s;
    cpu.dest := d;
  end;
end;

ruleset k: key_t do
  rule "delete key"
    cpu.state = CPU_IDLE
  ==>
  begin
    cpu.state := CPU_REQUEST;
    cpu.command := DELETE_KEY;
    cpu.key := k;
  end;
end;

rule "flush"
  cpu.state = CPU_IDLE & !flush_active
==>
begin
  cpu.state := CPU_REQUEST;
  cpu.command := FLUSH_CMD;
end;

-- the response comes when every replica has written the command's record
rule "command response"
  cpu.state = CPU_WAIT &
  !(pending_valid & pending.command) &
  forall r: replica_t do forall i: depth_t do i >= update[r].count | !update[r].item[i].command end end
==>
begin
  undefine cpu;
  cpu.state := CPU_IDLE;
end;

startstate
begin
  undefine master;
  undefine copy;
  undefine link;
  undefine update;
  undefine pending;
  undefine cpu;
  for w: way_t do
    clear_entry(master.way[w]);
  end;
  clear_entry(master.hop);
  for r: replica_t do
    copy[r] := master;
    credits[r] := CREDITS;
    credit_return[r] := 0;
    link[r].count := 0;
    update[r].count := 0;
    expect_seq[r] := 0;
  end;
  next_seq := 0;
  pending_valid := false;
  cpu.state := CPU_IDLE;
  flush_active := false;
  flush_first := false;
end;

invariant "no duplicate key in the master"
  forall k: key_t do key_count(master, k) <= 1 end;

invariant "no duplicate key in a replica"
  forall r: replica_t do forall k: key_t do key_count(copy[r], k) <= 1 end end;

invariant "no lost credit"
  forall r: replica_t do credits[r] + link[r].count + credit_return[r] = CREDITS end;

invariant "replicas equal the master once quiet"
  !quiet() | forall r: replica_t do same_table(copy[r], master) end;

liveness "all quiet again"
  quiet() & cpu.state = CPU_IDLE & !flush_active &
  forall r: replica_t do credits[r] = CREDITS end;

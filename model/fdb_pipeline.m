-- Tomball-FDB replica lookup pipeline against the update slot writes, one rule per clock edge

const
  WAYS: 2;
  KEYS: 3;
  DESTS: 2;
  OVERFLOW_ENTRIES: 2;

  -- The overflow write lands one edge after the way and pointer writes, where the held key
  -- would have read the overflow banks. false moves it to the way edge (a wrong wavefront).
  OVERFLOW_WRITE_LATE: true;

type
  way_t: 0..WAYS-1;
  key_t: scalarset(KEYS);
  dest_t: 0..DESTS-1;
  index_t: 0..OVERFLOW_ENTRIES-1;
  hits_t: 0..WAYS+1;

  entry_t: record
    valid: boolean;
    key: key_t;
    dest: dest_t;
  end;

  pointer_t: record
    valid: boolean;
    index: index_t;
  end;

  table_t: record
    way: array[way_t] of entry_t;
    pointer: pointer_t;
    overflow: array[index_t] of entry_t;
  end;

  kind_t: enum { INSERT, SPILL, PROMOTE, MODIFY, DELETE, FLUSH, REFRESH, NOP };

  record_t: record
    kind: kind_t;
    entry: entry_t;
    way: way_t;
    way_write: boolean;
    pointer: pointer_t;
    pointer_write: boolean;
    overflow_index: index_t;
    overflow_write: boolean;
    overflow_clear: boolean;
  end;

  use_t: enum { EMPTY, LOOKUP, HELD };

  -- stages 1 and 2: key and hash registers
  stage_t: record
    use: use_t;
    key: key_t;
    expect_hit: boolean;
    expect_dest: dest_t;
    rec: record_t;
  end;

  -- stage 3: way compare and pointer, or the held record on its way to the overflow banks
  compare_t: record
    use: use_t;
    key: key_t;
    expect_hit: boolean;
    expect_dest: dest_t;
    hits: hits_t;
    dest: dest_t;
    pointer: pointer_t;
    rec: record_t;
  end;

var
  sram: table_t;
  master: table_t;
  stage1: stage_t;
  stage2: stage_t;
  stage3: compare_t;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure set_entry(var e: entry_t; k: key_t; d: dest_t);
begin
  e.valid := true;
  e.key := k;
  e.dest := d;
end;

function holds(e: entry_t; k: key_t): boolean;
begin
  return e.valid & e.key = k;
end;

function in_way(t: table_t; k: key_t): boolean;
begin
  return exists w: way_t do holds(t.way[w], k) end;
end;

function in_hop(t: table_t; k: key_t): boolean;
begin
  return t.pointer.valid & holds(t.overflow[t.pointer.index], k);
end;

procedure write_overflow(var t: table_t; rec: record_t);
begin
  if rec.overflow_write then
    if rec.overflow_clear then
      clear_entry(t.overflow[rec.overflow_index]);
    else
      t.overflow[rec.overflow_index] := rec.entry;
    end;
  end;
end;

procedure write_way_pointer(var t: table_t; rec: record_t);
begin
  if rec.way_write then t.way[rec.way] := rec.entry; end;
  if rec.pointer_write then t.pointer := rec.pointer; end;
end;

-- one clock edge; incoming is the key or held slot entering stage 1
procedure edge(incoming: stage_t);
var old: table_t; hits: hits_t; dest: dest_t; e: entry_t; next3: compare_t;
begin
  -- every macro is single-port: one read or one write per edge
  assert !(stage3.use = LOOKUP & stage2.use = HELD & stage2.rec.overflow_write & !OVERFLOW_WRITE_LATE)
    "overflow bank read and written at one edge";
  old := sram;

  -- overflow banks: stage 3 reads, or writes for the held key
  switch stage3.use
  case LOOKUP:
    hits := stage3.hits;
    if hits > 0 then dest := stage3.dest; end;
    if stage3.pointer.valid then
      e := old.overflow[stage3.pointer.index];
      if holds(e, stage3.key) then
        hits := hits + 1;
        dest := e.dest;
      end;
    end;
    assert hits <= 1 "entry found twice";
    assert !(stage3.expect_hit & hits = 0) "present key found nowhere";
    assert !(!stage3.expect_hit & hits = 1) "absent key found";
    assert !(hits = 1) | dest = stage3.expect_dest "destination of another table version";
  case HELD:
    if OVERFLOW_WRITE_LATE then write_overflow(sram, stage3.rec); end;
  else
  end;

  -- ways and pointer: stage 2 addresses them
  undefine next3;
  next3.use := stage2.use;
  switch stage2.use
  case LOOKUP:
    next3.key := stage2.key;
    next3.expect_hit := stage2.expect_hit;
    if stage2.expect_hit then next3.expect_dest := stage2.expect_dest; end;
    next3.hits := 0;
    for w: way_t do
      if holds(old.way[w], stage2.key) then
        next3.hits := next3.hits + 1;
        next3.dest := old.way[w].dest;
      end;
    end;
    next3.pointer := old.pointer;
    if !next3.pointer.valid then undefine next3.pointer.index; end;
  case HELD:
    write_way_pointer(sram, stage2.rec);
    if !OVERFLOW_WRITE_LATE then write_overflow(sram, stage2.rec); end;
    next3.rec := stage2.rec;
  else
  end;

  stage3 := next3;
  stage2 := stage1;
  stage1 := incoming;
end;

procedure lookup(k: key_t);
var s: stage_t; i: index_t;
begin
  undefine s;
  s.use := LOOKUP;
  s.key := k;
  s.expect_hit := false;
  for w: way_t do
    if holds(master.way[w], k) then
      s.expect_hit := true;
      s.expect_dest := master.way[w].dest;
    end;
  end;
  if in_hop(master, k) then
    i := master.pointer.index;
    s.expect_hit := true;
    s.expect_dest := master.overflow[i].dest;
  end;
  edge(s);
end;

-- a held slot; the master takes the record now, so later keys expect it
procedure slot(rec: record_t);
var s: stage_t;
begin
  undefine s;
  s.use := HELD;
  s.rec := rec;
  write_way_pointer(master, rec);
  write_overflow(master, rec);
  edge(s);
end;

procedure new_record(var rec: record_t; kind: kind_t);
begin
  undefine rec;
  rec.kind := kind;
  rec.way_write := false;
  rec.pointer_write := false;
  rec.overflow_write := false;
  rec.overflow_clear := false;
end;

ruleset k: key_t do
  rule "lookup"
    true
  ==>
  begin
    lookup(k);
  end;
end;

rule "held slot without record"
  true
==>
var rec: record_t;
begin
  new_record(rec, NOP);
  slot(rec);
end;

ruleset k: key_t; d: dest_t do
  rule "insert"
    !in_way(master, k) & !in_hop(master, k) & exists w: way_t do !master.way[w].valid end
  ==>
  var rec: record_t; w: way_t;
  begin
    new_record(rec, INSERT);
    for v: way_t do
      if !master.way[v].valid then w := v; end;
    end;
    rec.way := w;
    rec.way_write := true;
    set_entry(rec.entry, k, d);
    slot(rec);
  end;
end;

ruleset k: key_t; d: dest_t; i: index_t do
  rule "spill"
    !in_way(master, k) & !master.pointer.valid & forall w: way_t do master.way[w].valid end
  ==>
  var rec: record_t;
  begin
    new_record(rec, SPILL);
    set_entry(rec.entry, k, d);
    rec.pointer.valid := true;
    rec.pointer.index := i;
    rec.pointer_write := true;
    rec.overflow_index := i;
    rec.overflow_write := true;
    slot(rec);
  end;
end;

ruleset w: way_t do
  rule "promote"
    master.way[w].valid & master.pointer.valid
  ==>
  var rec: record_t;
  begin
    new_record(rec, PROMOTE);
    rec.entry := master.overflow[master.pointer.index];
    rec.way := w;
    rec.way_write := true;
    rec.pointer.valid := false;
    rec.pointer_write := true;
    rec.overflow_index := master.pointer.index;
    rec.overflow_write := true;
    rec.overflow_clear := true;
    slot(rec);
  end;

  -- the flush pair: one way and the hop entry removed in one record
  rule "flush way and hop"
    master.way[w].valid & master.pointer.valid
  ==>
  var rec: record_t;
  begin
    new_record(rec, FLUSH);
    clear_entry(rec.entry);
    rec.way := w;
    rec.way_write := true;
    rec.pointer.valid := false;
    rec.pointer_write := true;
    rec.overflow_index := master.pointer.index;
    rec.overflow_write := true;
    rec.overflow_clear := true;
    slot(rec);
  end;

  -- the walk does not promote, so a flush may clear a way beside a static hop entry
  rule "delete or flush way"
    master.way[w].valid
  ==>
  var rec: record_t;
  begin
    new_record(rec, DELETE);
    clear_entry(rec.entry);
    rec.way := w;
    rec.way_write := true;
    slot(rec);
  end;

  rule "refresh way"
    true
  ==>
  var rec: record_t;
  begin
    new_record(rec, REFRESH);
    rec.entry := master.way[w];
    rec.way := w;
    rec.way_write := true;
    rec.pointer := master.pointer;
    rec.pointer_write := true;
    slot(rec);
  end;
end;

ruleset w: way_t; d: dest_t do
  rule "modify way"
    master.way[w].valid & master.way[w].dest != d
  ==>
  var rec: record_t;
  begin
    new_record(rec, MODIFY);
    set_entry(rec.entry, master.way[w].key, d);
    rec.way := w;
    rec.way_write := true;
    slot(rec);
  end;
end;

rule "delete hop"
  master.pointer.valid
==>
var rec: record_t;
begin
  new_record(rec, DELETE);
  clear_entry(rec.entry);
  rec.pointer.valid := false;
  rec.pointer_write := true;
  rec.overflow_index := master.pointer.index;
  rec.overflow_write := true;
  rec.overflow_clear := true;
  slot(rec);
end;

ruleset d: dest_t do
  rule "modify hop"
    master.pointer.valid & master.overflow[master.pointer.index].dest != d
  ==>
  var rec: record_t;
  begin
    new_record(rec, MODIFY);
    set_entry(rec.entry, master.overflow[master.pointer.index].key, d);
    rec.overflow_index := master.pointer.index;
    rec.overflow_write := true;
    slot(rec);
  end;
end;

rule "refresh pointer"
  true
==>
var rec: record_t;
begin
  new_record(rec, REFRESH);
  rec.pointer := master.pointer;
  rec.pointer_write := true;
  slot(rec);
end;

ruleset i: index_t do
  rule "refresh overflow"
    true
  ==>
  var rec: record_t;
  begin
    new_record(rec, REFRESH);
    rec.entry := master.overflow[i];
    rec.overflow_index := i;
    rec.overflow_write := true;
    rec.pointer := master.pointer;
    rec.pointer_write := true;
    slot(rec);
  end;
end;

startstate
begin
  undefine sram;
  for w: way_t do
    clear_entry(sram.way[w]);
  end;
  for i: index_t do
    clear_entry(sram.overflow[i]);
  end;
  sram.pointer.valid := false;
  master := sram;
  undefine stage1;
  undefine stage2;
  undefine stage3;
  stage1.use := EMPTY;
  stage2.use := EMPTY;
  stage3.use := EMPTY;
end;

invariant "no key twice in the master"
  forall k: key_t do
    (in_hop(master, k) -> !in_way(master, k)) &
    forall v: way_t do forall w: way_t do v = w | !holds(master.way[v], k) | !holds(master.way[w], k) end end
  end;

invariant "sram equals the master once the pipeline holds no record"
  stage1.use = HELD | stage2.use = HELD | stage3.use = HELD | sram = master;

#!/usr/bin/env python3
"""Self-test of the reference model; run with python3 model/test_model.py."""
import random

from fdb_hash import hash_key, unhash
from fdb_model import (REFRESH_GAP, REFRESH_STEPS, BUCKETS, Engine, Record, RecordError, SlotPlan, Table, KIND_FLUSH,
                       KIND_INSERT, KIND_PROMOTE, KIND_REFRESH, entry_word, node_address, parity, pointer_hops,
                       ring_taker)

rng = random.Random(5)


def bucket_keys(bucket, count):
    return [unhash(bucket, rng.getrandbits(52)) for _ in range(count)]


def replicas_follow(engine, records, copies):
    for record in records:
        if record is None:
            continue
        decoded = Record.decode(record.encode())
        assert decoded == record
        for pipe, copy in enumerate(copies):
            copy.apply(decoded, pipe)
    for copy in copies:
        assert copy == engine.table


def test_words():
    word = entry_word(True, 0x1A5, (1 << 52) - 1)
    assert parity(word) == 0
    for key in (0, 1, (1 << 60) - 1, 0x0123456789ABCDE):
        assert unhash(*hash_key(key)) == key


def test_record_bits():
    record = Record(entry=entry_word(False, 3, 77), pointer=(1 << 17) | (5 << 9), bucket=0xA5, overflow_index=0x3C,
                    way=6, way_write=True, overflow_bank=1, overflow_write=True, overflow_clear=True,
                    pointer_write=True, kind=KIND_PROMOTE, inject=True, inject_pipe=2, filter_clear=True)
    bits = record.encode()
    assert (bits >> 83) & 0xFF == 0xA5
    assert (bits >> 91) & 0xFF == 0x3C
    assert (bits >> 99) & 7 == 6
    assert (bits >> 107) & 7 == KIND_PROMOTE
    assert (bits >> 111) & 3 == 2
    assert (bits >> 113) & 1 == 1
    assert (bits >> 114) & 0x3F == 0
    assert Record.decode(bits) == record
    for bit in range(128):
        try:
            Record.decode(bits ^ (1 << bit))
        except RecordError:
            continue
        raise AssertionError(f"flip of record bit {bit} not detected")


def test_node_address():
    # slice 0 keeps the addresses of the single-slice ring, {0x28, half}
    assert node_address(0, 0) == 0x50 and node_address(1, 0) == 0x51
    assert node_address(1, 5) == 0x5B and node_address(1, 7) == 0x5F
    slices = [(half, slice_number) for half in range(2) for slice_number in range(8)]
    assert sorted(node_address(*straps) for straps in slices) == list(range(0x50, 0x60))

    # every slice on a ring of all 16 takes only its own frames, wherever it sits
    ring = slices[:]
    random.Random(16).shuffle(ring)
    for position, straps in enumerate(ring):
        assert ring_taker(node_address(*straps), ring) == position
    for address in (0x00, 0x28, 0x4F, 0x60, 0xFF):
        assert ring_taker(address, ring) is None


def test_fill_spill_full():
    engine = Engine()
    keys = bucket_keys(0x2A, 11)
    outcomes = [engine.write_key(key, False, index)[0] for index, key in enumerate(keys)]
    assert outcomes == ["insert"] * 8 + ["spill", "spill", "full"]
    assert pointer_hops(engine.table.pointers[0x2A]) == [(True, 0), (True, 0)]
    for index, key in enumerate(keys[:10]):
        result = engine.table.lookup(key)
        assert result.hit and not result.error and result.dest == index
    assert not engine.table.lookup(keys[10]).hit

    # one residual bit away
    bucket, residual = hash_key(keys[8])
    assert not engine.table.lookup(unhash(bucket, residual ^ (1 << 51))).hit

    # second bucket spills at the next free index
    other = bucket_keys(0x91, 9)
    assert [engine.learn(key, 7)[0] for key in other][-1] == "spill"
    assert pointer_hops(engine.table.pointers[0x91])[0] == (True, 1)


def test_learn_decisions():
    engine = Engine()
    key = bucket_keys(3, 1)[0]
    assert engine.learn(key, 5)[0] == "insert"
    assert engine.learn(key, 5)[0] == "same"
    assert engine.learn(key, 6)[0] == "modify"
    assert engine.write_key(key, True, 9)[0] == "modify"
    assert engine.learn(key, 1)[0] == "same"
    result = engine.table.lookup(key)
    assert result.hit and result.static and result.dest == 9


def test_delete_promote():
    engine = Engine()
    copies = [Table() for _ in range(4)]
    keys = bucket_keys(0x40, 10)
    records = [engine.write_key(key, False, 1)[1] for key in keys]
    outcome, record = engine.delete_key(keys[3])
    assert outcome == "promote" and record.way == 3 and record.overflow_bank == 0 and record.overflow_clear
    records.append(record)
    assert engine.free[0] == set(range(256))
    assert not engine.table.lookup(keys[3]).hit
    assert engine.table.lookup(keys[8]).hit
    assert engine.table.find(keys[8]) == ("way", 3)
    assert engine.delete_key(keys[3])[0] == "absent"

    outcome, record = engine.delete_key(keys[9])
    assert outcome == "delete" and record.overflow_write and not record.way_write
    records.append(record)
    outcome, record = engine.delete_key(keys[0])
    assert outcome == "delete" and record.way_write and record.entry == 0
    records.append(record)
    replicas_follow(engine, records, copies)


def test_lookup_errors():
    table = Table()
    key = bucket_keys(9, 1)[0]
    bucket, residual = hash_key(key)
    table.ways[bucket][2] = entry_word(False, 4, residual)
    table.ways[bucket][5] = entry_word(False, 4, residual)
    assert table.lookup(key).error
    table.ways[bucket][5] = 0
    assert table.lookup(key).hit
    table.ways[bucket][7] ^= 1 << 63
    result = table.lookup(key)
    assert result.error and not result.hit and result.dest == 0


def test_injection():
    engine = Engine()
    copies = [Table() for _ in range(4)]
    key = bucket_keys(11, 1)[0]
    engine.arm_injection(2)
    record = engine.write_key(key, False, 3)[1]
    for pipe, copy in enumerate(copies):
        copy.apply(Record.decode(record.encode()), pipe)
    assert [copy.lookup(key).error for copy in copies] == [False, False, True, False]

    # the refresh of way 0 at address 11 repairs the copy
    for _ in range(11 * 11 + 1):
        repair = engine.refresh_record()
        for pipe, copy in enumerate(copies):
            copy.apply(repair, pipe)
    assert copies[2].lookup(key).hit


def test_refresh_order():
    engine = Engine()
    key = bucket_keys(3, 1)[0]
    engine.write_key(key, False, 4)
    engine.table.ways[5][2] ^= 1 << 63
    engine.table.pointers[7] |= 1 << 20
    records = [engine.refresh_record() for _ in range(2816)]
    assert (engine.refresh_address, engine.refresh_step) == (0, 0)
    assert all(record.kind == KIND_REFRESH for record in records)
    steps = [(r.bucket, r.way_write and r.way, r.overflow_write and (r.overflow_bank, r.overflow_index))
             for r in records[33:44]]
    assert steps == [(3, way, False) for way in range(8)] + [(3, False, False), (3, False, (0, 3)), (3, False, (1, 3))]
    assert records[33].entry == engine.table.ways[3][0] and records[33].pointer_write

    # bad words are not written
    assert not records[5 * 11 + 2].way_write
    assert all(not record.pointer_write for record in records[77:88])
    assert all(record.pointer_write for record in records[66:77])


def test_bad_words():
    engine = Engine()
    keys = bucket_keys(0x30, 3)
    engine.table.ways[0x30][0] ^= 1 << 63
    assert engine.learn(keys[0], 1)[1].way == 1
    outcome, record = engine.write_key(keys[1], False, 2)
    assert outcome == "insert" and record.way == 0
    assert engine.table.lookup(keys[1]).hit

    # absent key with a bad way clears it
    engine.table.ways[0x30][3] = entry_word(False, 1, 5) ^ (1 << 63)
    outcome, record = engine.delete_key(keys[2])
    assert outcome == "delete" and record.way == 3 and engine.table.ways[0x30][3] == 0
    assert engine.delete_key(keys[2])[0] == "absent"

    # bad pointer: rewritten empty, with an insert when a way is free
    engine.table.pointers[0x30] ^= 1 << 31
    outcome, record = engine.write_key(keys[2], False, 3)
    assert outcome == "insert" and record.pointer_write and record.pointer == 0 and record.kind == KIND_INSERT


def test_two_bad_hops():
    def bucket_with_bad_hops(engine, keys):
        for key in keys[:10]:
            engine.write_key(key, False, 1)
        for bank, (valid, index) in enumerate(pointer_hops(engine.table.pointers[0x40])):
            assert valid
            engine.table.overflow[bank][index] ^= 1 << 63

    # WRITE_KEY rewrites hop 0's entry and leaves hop 1 bad
    engine = Engine()
    keys = bucket_keys(0x40, 12)
    bucket_with_bad_hops(engine, keys)
    outcome, record = engine.write_key(keys[10], False, 2)
    assert outcome == "insert" and record.overflow_write and record.overflow_bank == 0
    assert not record.pointer_write and not record.overflow_clear
    assert engine.read(0x40).hop_bad == [False, True]
    assert engine.table.find(keys[10]) == ("hop", 0)

    # DELETE_KEY clears hop 0, then hop 1, then finds nothing
    engine = Engine()
    bucket_with_bad_hops(engine, keys)
    free = [len(bank) for bank in engine.free]
    outcome, record = engine.delete_key(keys[11])
    assert outcome == "delete" and record.overflow_bank == 0 and record.overflow_clear and record.pointer_write
    assert engine.read(0x40).hop_bad == [False, True]
    assert engine.delete_key(keys[11])[1].overflow_bank == 1
    assert engine.delete_key(keys[11])[0] == "absent"
    assert [len(bank) for bank in engine.free] == [count + 1 for count in free]


def test_rewrote_status():
    engine = Engine()
    keys = bucket_keys(0x41, 12)
    for key in keys[:10]:
        engine.write_key(key, False, 1)
    assert not engine.rewrote
    for bank, (_, index) in enumerate(pointer_hops(engine.table.pointers[0x41])):
        engine.table.overflow[bank][index] ^= 1 << 63

    # a key found in the bucket is served, and the bad words stay
    assert engine.write_key(keys[0], False, 2)[0] == "modify" and not engine.rewrote

    # DELETE_KEY of a key absent from the bucket until the bit stays clear, then the command again
    assert engine.write_key(keys[9], False, 3)[0] == "insert" and engine.rewrote
    assert engine.delete_key(keys[11])[0] == "delete" and engine.rewrote
    assert engine.delete_key(keys[11])[0] == "absent" and not engine.rewrote
    assert engine.write_key(keys[9], False, 3)[0] == "modify" and not engine.rewrote
    assert engine.table.find(keys[9]) == ("hop", 0)

    # the next command clears the bit, FIND_KEY and FLUSH included
    engine.table.ways[0x41][4] ^= 1 << 63
    engine.delete_key(keys[11])
    assert engine.rewrote
    engine.find_key(keys[11])
    assert not engine.rewrote
    engine.table.pointers[0x41] ^= 1 << 31
    assert engine.write_key(keys[10], False, 4)[0] == "full" and engine.rewrote
    engine.start_flush()
    assert not engine.rewrote


def test_refresh_free_entry():
    engine = Engine()
    keys = bucket_keys(0x4D, 10)
    for key in keys:
        engine.write_key(key, False, 1)
    used = pointer_hops(engine.table.pointers[0x4D])[0][1]
    engine.table.overflow[0][used] ^= 1 << 63
    engine.table.overflow[0][0x4D] ^= 1 << 62
    engine.table.overflow[1][0x4D] ^= 1 << 5
    free = [len(bank) for bank in engine.free]

    # the bad free entries get zero, the bad entry in use is left as it is
    records = [engine.refresh_record() for _ in range(2816)]
    for bank in range(2):
        record = [r for r in records if r.bucket == 0x4D and r.overflow_index == 0x4D and r.overflow_bank == bank
                  and r.overflow_write][0]
        assert record.entry == 0 and not record.overflow_clear
        assert engine.table.overflow[bank][0x4D] == 0
    step = records[used * REFRESH_STEPS + REFRESH_STEPS - 2]
    assert (step.overflow_bank, step.overflow_index) == (0, used) and not step.overflow_write
    assert step.entry == engine.table.overflow[0][used] ^ 1 << 63
    assert parity(engine.table.overflow[0][used]) == 1
    assert [len(bank) for bank in engine.free] == free


def test_slot_plan():
    def run(periods, command, walk, learn, refresh_gap=None):
        plan = SlotPlan() if refresh_gap is None else SlotPlan(refresh_gap)
        choices = []
        for _ in range(periods):
            choice = plan.choose(command(), walk, learn)
            choices.append(choice)
            plan.sent(Record(kind=KIND_REFRESH if choice == "refresh" else KIND_INSERT))
        return choices

    # learns on every pipe: seven periods in eight outside a walk, every other one during it
    choices = run(400, lambda: False, False, True)
    assert choices.count("learn") == 350 and choices.count("refresh") == 50
    choices = run(400, lambda: False, True, True)
    assert choices.count("learn") == 200 and choices.count("flush") == 150 and choices.count("refresh") == 50
    assert all("learn" in choices[n:n + 2] for n in range(len(choices) - 1))

    # a refresh every other period would stop the walk, and one in three would cut the learns to a third
    assert run(400, lambda: False, True, True, refresh_gap=1).count("flush") == 0
    assert run(399, lambda: False, True, True, refresh_gap=2).count("learn") == 133

    # refresh records are at most REFRESH_GAP + 1 periods apart under any load
    for _ in range(20):
        choices = run(2000, lambda: rng.random() < 0.7, rng.random() < 0.5, rng.random() < 0.8)
        refreshes = [n for n, choice in enumerate(choices) if choice == "refresh"]
        assert refreshes[0] <= REFRESH_GAP
        assert max(b - a for a, b in zip(refreshes, refreshes[1:])) <= REFRESH_GAP + 1


def learn_burst_drops(refresh_gap, per_link):
    """Candidates dropped for lack of credit when each of the four links offers one request every
    four slot periods, the links one period apart, so that the engine is offered one a period."""
    plan = SlotPlan(refresh_gap)
    credits = [4] * 4
    queued = [0] * 4
    last = 3
    drops = 0
    period = 0
    while period < 4 * per_link or any(queued):
        link = period % 4
        if period < 4 * per_link:
            if credits[link]:
                credits[link] -= 1
                queued[link] += 1
            else:
                drops += 1
        choice = plan.choose(False, False, any(queued))
        if choice == "learn":
            last = next((last + n) % 4 for n in range(1, 5) if queued[(last + n) % 4])
            queued[last] -= 1
            credits[last] += 1
        plan.sent(Record(kind=KIND_REFRESH if choice == "refresh" else KIND_INSERT))
        period += 1
    return drops


def test_learn_bursts():
    # one refresh in eight: a burst of 32 requests a link at the full rate loses nothing
    assert learn_burst_drops(REFRESH_GAP, 32) == 0
    assert learn_burst_drops(REFRESH_GAP, 48) > 0
    # one in four already loses candidates at 24 requests a link
    assert learn_burst_drops(3, 24) > 0


def test_repair_under_flush_with_learns():
    """A flush with learns on four pipes, the upset injected into pipe 2's copy; the refresh
    rewrites the word within 2,816 x 8 slot periods of the record that carried the injection."""
    engine = Engine()
    plan = SlotPlan()
    copy = Table()
    records = []
    for pipe in range(4):
        for _ in range(300):
            records.append(engine.learn(rng.getrandbits(60), 64 * pipe + rng.randrange(64))[1])
    replicas_follow(engine, [r for r in records if r is not None], [copy])

    engine.start_flush()
    engine.arm_injection(2)
    injected = None
    period = 0
    while True:
        choice = plan.choose(False, engine.flush_active, True)
        record = None
        if choice == "flush":
            record = engine.flush_step()
        elif choice == "learn":
            pipe = period % 4
            record = engine.learn(rng.getrandbits(60), 64 * pipe + rng.randrange(64))[1]
        if record is None:
            record = engine.refresh_record()
        plan.sent(record)
        copy.apply(Record.decode(record.encode()), 2)
        if record.inject:
            assert engine.flush_active
            injected = period
            if record.way_write:
                place = ("way", record.bucket, record.way)
            else:
                place = ("overflow", record.overflow_bank, record.overflow_index)
        elif injected is not None:
            kind, first, second = place
            word = copy.ways[first][second] if kind == "way" else copy.overflow[first][second]
            if parity(word) == 0:
                break
        period += 1
        assert injected is not None or period < 8
        assert injected is None or period - injected <= REFRESH_STEPS * BUCKETS * (REFRESH_GAP + 1)


def test_flush():
    engine = Engine()
    copies = [Table() for _ in range(2)]
    records = []
    busy = bucket_keys(0x10, 10)
    for index, key in enumerate(busy):
        records.append(engine.write_key(key, index in (1, 9), 2)[1])
    pair = bucket_keys(0x20, 10)
    for index, key in enumerate(pair):
        records.append(engine.write_key(key, index < 8, 2)[1])
    upset = bucket_keys(0x05, 1)[0]
    records.append(engine.write_key(upset, False, 2)[1])
    replicas_follow(engine, records, copies)
    engine.table.ways[0x05][0] ^= 1 << 63
    for copy in copies:
        copy.ways[0x05][0] ^= 1 << 63

    # first record clears the filters even in an empty bucket
    engine.start_flush()
    walk = [engine.flush_step()]
    assert walk[0].filter_clear and walk[0].bucket == 0
    assert not (walk[0].way_write or walk[0].overflow_write or walk[0].pointer_write)
    while engine.flush_bucket < 0x10:
        assert engine.flush_step() is None

    # way 0 and hop 0 go in one record
    walk.append(engine.flush_step())
    assert walk[-1].way_write and walk[-1].way == 0 and walk[-1].overflow_clear and walk[-1].overflow_bank == 0
    assert not walk[-1].filter_clear and engine.flush_bucket == 0x10

    # learns into the walk's bucket are rejected, commands are not held
    assert engine.learn(unhash(0x10, 1), 3)[0] == "in_flight"
    outcome, record = engine.write_key(unhash(0x10, 1), False, 3)
    assert outcome == "insert" and record.way == 0
    records = walk + [record]
    outcome, record = engine.learn(unhash(0x11, 1), 3)
    assert outcome == "insert"
    records.append(record)

    while engine.flush_active:
        record = engine.flush_step()
        if record is not None:
            assert record.kind == KIND_FLUSH and not record.filter_clear
            walk.append(record)
            records.append(record)
    assert engine.flush_step() is None

    # ways 2 to 7 and the written key, one record each
    assert [record.way for record in walk if record.bucket == 0x10] == [0, 0, 2, 3, 4, 5, 6, 7]
    # both non-static hops of 0x20, one record each
    assert [(record.way_write, record.overflow_bank) for record in walk if record.bucket == 0x20] == [(False, 0), (False, 1)]
    assert engine.table.find(unhash(0x11, 1)) is None
    assert len(walk) == 1 + 8 + 2 + 1

    # static entries and the bad word stay, the static hop is not promoted
    assert {(key, static) for key, static, _, _ in engine.table.keys()} == {
        (busy[1], True), (busy[9], True), (upset, False)} | {(key, True) for key in pair[:8]}
    assert engine.table.find(busy[9]) == ("hop", 1)
    assert pointer_hops(engine.table.pointers[0x10])[0] == (False, 0)
    replicas_follow(engine, records, copies)


def test_random_against_dictionary():
    engine = Engine()
    copy = Table()
    expected = {}
    buckets = [0x01, 0x02]
    pool = [key for bucket in buckets for key in bucket_keys(bucket, 12)]
    for _ in range(3000):
        key = rng.choice(pool)
        bucket = hash_key(key)[0]
        if rng.random() < 0.6:
            dest = rng.randrange(512)
            outcome, record = engine.learn(key, dest)
            count = sum(1 for other in expected if hash_key(other)[0] == bucket)
            if key in expected:
                if expected[key] != dest:
                    expected[key] = dest
            elif count < 10:
                expected[key] = dest
            else:
                assert outcome == "full"
        else:
            outcome, record = engine.delete_key(key)
            assert (outcome == "absent") == (key not in expected)
            expected.pop(key, None)
        if record is not None:
            copy.apply(Record.decode(record.encode()), 0)
        for bucket_number in buckets:
            hops = pointer_hops(engine.table.pointers[bucket_number])
            ways_full = all(word >> 62 & 1 for word in engine.table.ways[bucket_number])
            assert ways_full or not any(valid for valid, _ in hops)
    assert copy == engine.table
    assert {key: dest for key, _, dest, _ in engine.table.keys()} == expected
    for key in pool:
        result = copy.lookup(key)
        assert result.hit == (key in expected) and not result.error
        if result.hit:
            assert result.dest == expected[key]


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} passed, 0 failed")

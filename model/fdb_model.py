#!/usr/bin/env python3
"""Reference model of the Tomball-FDB table, the central engine, the update record and the ring node address."""
from dataclasses import dataclass, fields

from fdb_hash import hash_key, unhash

WAYS = 8
BUCKETS = 256
BANKS = 2
BANK_ENTRIES = 256

KIND_NOP = 0
KIND_INSERT = 1
KIND_SPILL = 2
KIND_PROMOTE = 3
KIND_MODIFY = 4
KIND_DELETE = 5
KIND_REFRESH = 6
KIND_FLUSH = 7

# refresh steps of one address: ways 0 to 7, the pointer alone, overflow bank 0 and 1
REFRESH_STEPS = WAYS + 1 + BANKS
REFRESH_POINTER = WAYS

# after this many records of other kinds in a row, the next slot period is a refresh
REFRESH_GAP = 7


def parity(value):
    return bin(value).count("1") & 1


# entry word
def entry_word(static, dest, residual):
    word = (1 << 62) | (int(static) << 61) | (dest << 52) | residual
    return word | (parity(word) << 63)


def entry_valid(word):
    return bool((word >> 62) & 1)


def entry_static(word):
    return bool((word >> 61) & 1)


def entry_dest(word):
    return (word >> 52) & 0x1FF


def entry_residual(word):
    return word & ((1 << 52) - 1)


# pointer word
def pointer_bits(hops):
    """hops is [(valid, index), (valid, index)]; returns the 18 hop bits 17:0."""
    bits = 0
    for bank, (valid, index) in enumerate(hops):
        bits |= ((int(valid) << 8) | index) << (9 * bank)
    return bits


def pointer_word(hops):
    bits = pointer_bits(hops)
    return bits | (parity(bits) << 31)


def pointer_hops(word):
    return [(bool((word >> (9 * bank + 8)) & 1), (word >> (9 * bank)) & 0xFF) for bank in range(BANKS)]


def pointer_good(word):
    """Even parity and bits 30:18 zero."""
    return parity(word) == 0 and (word >> 18) & 0x1FFF == 0


def with_parity(word):
    """Bits 62:0 of a word with its parity recomputed, as the engine puts a word into a record."""
    word &= (1 << 63) - 1
    return word | (parity(word) << 63)


# update record
RECORD_FIELDS = (
    # name, lsb, width
    ("entry", 0, 64),
    ("pointer", 64, 18),
    ("pointer_parity", 82, 1),
    ("bucket", 83, 8),
    ("overflow_index", 91, 8),
    ("way", 99, 3),
    ("way_write", 102, 1),
    ("overflow_bank", 103, 1),
    ("overflow_write", 104, 1),
    ("overflow_clear", 105, 1),
    ("pointer_write", 106, 1),
    ("kind", 107, 3),
    ("inject", 110, 1),
    ("inject_pipe", 111, 2),
    ("filter_clear", 113, 1),
)


def record_check(bits):
    """Check bit i is the even parity of record bits j < 120 with j mod 8 = i."""
    check = 0
    for j in range(120):
        check ^= ((bits >> j) & 1) << (j % 8)
    return check


class RecordError(ValueError):
    pass


@dataclass
class Record:
    entry: int = 0
    pointer: int = 0
    bucket: int = 0
    overflow_index: int = 0
    way: int = 0
    way_write: bool = False
    overflow_bank: int = 0
    overflow_write: bool = False
    overflow_clear: bool = False
    pointer_write: bool = False
    kind: int = KIND_NOP
    inject: bool = False
    inject_pipe: int = 0
    filter_clear: bool = False

    def encode(self):
        values = {f.name: int(getattr(self, f.name)) for f in fields(self)}
        values["pointer_parity"] = parity(self.pointer)
        bits = 0
        for name, lsb, width in RECORD_FIELDS:
            assert 0 <= values[name] < (1 << width), name
            bits |= values[name] << lsb
        return bits | (record_check(bits) << 120)

    @classmethod
    def decode(cls, value):
        """Raises RecordError on wrong check bits; bits 119:114 are not looked at."""
        bits = value & ((1 << 120) - 1)
        if record_check(bits) != (value >> 120) & 0xFF:
            raise RecordError("check bits")
        values = {name: (bits >> lsb) & ((1 << width) - 1) for name, lsb, width in RECORD_FIELDS}
        values.pop("pointer_parity")
        record = cls(**values)
        for f in fields(record):
            if f.type is bool or f.type == "bool":
                setattr(record, f.name, bool(getattr(record, f.name)))
        return record

    def pointer_full(self):
        """The pointer word that a pointer write stores."""
        return self.pointer | (parity(self.pointer) << 31)


# ring node address {fixed part, slice_number, half}, 0x50 to 0x5F
NODE_ADDR_FIXED = 0x5
HALVES = 2
SLICES_PER_HALF = 8


def node_address(half, slice_number):
    assert 0 <= half < HALVES and 0 <= slice_number < SLICES_PER_HALF
    return (NODE_ADDR_FIXED << 4) | (slice_number << 1) | half


def ring_taker(address, ring):
    """Position of the node that takes a frame with this address off the ring, where ring lists
    each node's (half, slice_number) in ring order, or None when every node passes it on."""
    for position, (half, slice_number) in enumerate(ring):
        if address == node_address(half, slice_number):
            return position
    return None


@dataclass
class Result:
    hit: bool = False
    static: bool = False
    dest: int = 0
    error: bool = False


class Table:
    """One copy of the table: the eight way SRAMs, the pointer SRAM and the two overflow banks."""

    def __init__(self):
        self.ways = [[0] * WAYS for _ in range(BUCKETS)]
        self.pointers = [0] * BUCKETS
        self.overflow = [[0] * BANK_ENTRIES for _ in range(BANKS)]

    def __eq__(self, other):
        return (self.ways, self.pointers, self.overflow) == (other.ways, other.pointers, other.overflow)

    def lookup(self, key):
        """Lookup as a replica does it.

        Every way word and the pointer word are parity checked. An overflow word is checked and
        compared only when its hop is valid. A bad parity or more than one hit gives the error
        result with hit, static and destination at zero. Ways are searched before the hops, but
        because any two hits are an error this order is never visible in a result.
        """
        bucket, residual = hash_key(key)
        error = False
        hits = []
        for word in self.ways[bucket]:
            if parity(word):
                error = True
            elif entry_valid(word) and entry_residual(word) == residual:
                hits.append(word)

        pointer = self.pointers[bucket]
        if parity(pointer):
            error = True
        else:
            for bank, (valid, index) in enumerate(pointer_hops(pointer)):
                if not valid:
                    continue
                word = self.overflow[bank][index]
                if parity(word):
                    error = True
                elif entry_valid(word) and entry_residual(word) == residual:
                    hits.append(word)

        if error or len(hits) > 1:
            return Result(error=True)
        if hits:
            return Result(hit=True, static=entry_static(hits[0]), dest=entry_dest(hits[0]))
        return Result()

    def find(self, key):
        """Place of a key: ("way", way), ("hop", bank) or None. Parity is not checked."""
        bucket, residual = hash_key(key)
        for way, word in enumerate(self.ways[bucket]):
            if entry_valid(word) and entry_residual(word) == residual:
                return ("way", way)
        for bank, (valid, index) in enumerate(pointer_hops(self.pointers[bucket])):
            if valid and entry_valid(self.overflow[bank][index]) and entry_residual(self.overflow[bank][index]) == residual:
                return ("hop", bank)
        return None

    def word_at(self, bucket, place):
        kind, number = place
        if kind == "way":
            return self.ways[bucket][number]
        index = pointer_hops(self.pointers[bucket])[number][1]
        return self.overflow[number][index]

    def apply(self, record, pipe=None):
        """Write one record. pipe names the replica, for parity injection; None is the master."""
        entry = record.entry
        if record.inject and pipe is not None and pipe == record.inject_pipe:
            entry ^= 1 << 63
        if record.way_write:
            self.ways[record.bucket][record.way] = entry
        if record.pointer_write:
            self.pointers[record.bucket] = record.pointer_full()
        if record.overflow_write:
            self.overflow[record.overflow_bank][record.overflow_index] = 0 if record.overflow_clear else entry

    def keys(self):
        """Every valid entry as (key, static, dest, place)."""
        out = []
        for bucket in range(BUCKETS):
            for way, word in enumerate(self.ways[bucket]):
                if entry_valid(word):
                    out.append((unhash(bucket, entry_residual(word)), entry_static(word), entry_dest(word), ("way", way)))
            for bank, (valid, index) in enumerate(pointer_hops(self.pointers[bucket])):
                word = self.overflow[bank][index]
                if valid and entry_valid(word):
                    out.append((unhash(bucket, entry_residual(word)), entry_static(word), entry_dest(word), ("hop", bank)))
        return out


class BucketRead:
    """What the engine sees when it reads one bucket of the master.

    A bad way counts as occupied and matches nothing. A hop is valid only in a good pointer word,
    and a valid hop with a bad overflow word is occupied and matches nothing.
    """

    def __init__(self, engine, bucket):
        table = engine.table
        self.bucket = bucket
        self.ways = list(table.ways[bucket])
        self.pointer = table.pointers[bucket]
        self.pointer_ok = pointer_good(self.pointer)
        self.hops = pointer_hops(self.pointer)
        self.way_ok = [parity(word) == 0 for word in self.ways]
        self.hop_valid = [self.pointer_ok and valid for valid, _ in self.hops]
        self.hop_words = [table.overflow[bank][index] for bank, (_, index) in enumerate(self.hops)]
        self.hop_ok = [parity(word) == 0 for word in self.hop_words]
        self.hop_live = [self.hop_valid[bank] and self.hop_ok[bank] and entry_valid(self.hop_words[bank])
                         for bank in range(BANKS)]
        self.way_free = [ok and not entry_valid(word) for ok, word in zip(self.way_ok, self.ways)]
        self.way_bad = [not ok for ok in self.way_ok]
        self.hop_bad = [self.hop_valid[bank] and not self.hop_ok[bank] for bank in range(BANKS)]
        self.hop_open = [self.pointer_ok and not self.hops[bank][0] and bool(engine.free[bank])
                         for bank in range(BANKS)]

    def match(self, residual):
        """Place of the matching entry: ("way", way), ("hop", bank) or None."""
        for way, word in enumerate(self.ways):
            if self.way_ok[way] and entry_valid(word) and entry_residual(word) == residual:
                return ("way", way)
        for bank in range(BANKS):
            if self.hop_live[bank] and entry_residual(self.hop_words[bank]) == residual:
                return ("hop", bank)
        return None

    def word(self, place):
        kind, number = place
        return self.ways[number] if kind == "way" else self.hop_words[number]

    def hop_bits(self, cleared=None, set_to=None):
        """Bits 17:0 of the pointer with one hop cleared or set; set_to is (bank, index)."""
        hops = list(self.hops)
        if cleared is not None:
            hops[cleared] = (False, 0)
        if set_to is not None:
            hops[set_to[0]] = (True, set_to[1])
        return pointer_bits(hops)


def lowest(flags):
    return next((number for number, flag in enumerate(flags) if flag), None)


class SlotPlan:
    """Choice of the operation of each slot period, as the engine makes it in S+2.

    A due refresh (REFRESH_GAP records of other kinds since the last refresh record) goes ahead of
    everything. Otherwise a pending ring command goes first, then a flush step when it is the
    walk's turn or no learn waits, then a learn, and a refresh when nothing else waits. A learn
    gives the next turn to the walk. A flush step, and a due refresh while the walk is active, give
    it to the learns. Commands leave the turn alone.
    """

    def __init__(self, refresh_gap=REFRESH_GAP):
        self.refresh_gap = refresh_gap
        self.gap = 0
        self.flush_turn = False

    def choose(self, command, walk, learn):
        """command, learn: one waits; walk: the flush walk is active. Returns refresh, command,
        flush or learn."""
        if self.gap == self.refresh_gap:
            if walk:
                self.flush_turn = False
            return "refresh"
        if command:
            return "command"
        if walk and (self.flush_turn or not learn):
            self.flush_turn = False
            return "flush"
        if learn:
            self.flush_turn = True
            return "learn"
        return "refresh"

    def sent(self, record):
        """The record of the period. An operation that sends none is followed by a refresh in
        the same period, and that refresh is the record to pass here."""
        self.gap = 0 if record.kind == KIND_REFRESH else self.gap + 1


class Engine:
    """The central engine: master copy, free maps and the decision for each operation.

    Every method that returns a record has already written it into the master, as the engine
    does in the slot, so the next decision reads the new master. Choices:
      insert  the lowest free way (good parity, valid 0);
      spill   hop 0, else hop 1, that is invalid in a good pointer word and whose bank has a
              free entry, at the lowest free index of that bank;
      promote a way cleared by DELETE_KEY takes the entry of hop 0, else hop 1, if that hop is
              valid with a valid overflow word of good parity;
      WRITE_KEY of a present key always sends a modify record, even when nothing changes;
      walk    learns into the bucket under the walk are rejected as in flight; ring commands
              go ahead there;
      bad     WRITE_KEY and DELETE_KEY of a key not found take the lowest bad way, else hop 0's
              entry if bad, else hop 1's, so a bucket with two bad words needs two commands;
      rewrote STATUS bit 3: the last WRITE_KEY or DELETE_KEY rewrote a bad word (a way, a hop
              entry or the pointer), cleared when the next command starts;
      refresh a bad overflow word at an index that the free map holds free is rewritten as zero;
      inject  an armed parity injection rides on the next record that writes an entry word.
    """

    def __init__(self):
        self.table = Table()
        self.free = [set(range(BANK_ENTRIES)) for _ in range(BANKS)]
        self.flush_active = False
        self.flush_bucket = 0
        self.flush_first = False
        self.refresh_address = 0
        self.refresh_step = 0
        self.inject_pipe = None
        self.rewrote = False

    # issue
    def _issue(self, record):
        if self.inject_pipe is not None and (record.way_write or (record.overflow_write and not record.overflow_clear)):
            record.inject = True
            record.inject_pipe = self.inject_pipe
            self.inject_pipe = None
        self.table.apply(record)
        if record.overflow_write:
            written = self.table.overflow[record.overflow_bank][record.overflow_index]
            if entry_valid(written):
                self.free[record.overflow_bank].discard(record.overflow_index)
            else:
                self.free[record.overflow_bank].add(record.overflow_index)
        return record

    def arm_injection(self, pipe):
        self.inject_pipe = pipe

    def _hops(self, bucket):
        return pointer_hops(self.table.pointers[bucket])

    def read(self, bucket):
        return BucketRead(self, bucket)

    # common records
    def _modify(self, read, place, word):
        kind, number = place
        if kind == "way":
            return self._issue(Record(entry=word, bucket=read.bucket, way=number, way_write=True, kind=KIND_MODIFY))
        return self._issue(Record(entry=word, bucket=read.bucket, overflow_bank=number,
                                  overflow_index=read.hops[number][1], overflow_write=True, kind=KIND_MODIFY))

    def _insert(self, read, way, word):
        return self._issue(Record(entry=word, bucket=read.bucket, way=way, way_write=True, kind=KIND_INSERT))

    def _add(self, read, word):
        """Insert into the lowest free way, else spill; returns (outcome, record)."""
        way = lowest(read.way_free)
        if way is not None:
            return "insert", self._insert(read, way, word)
        bank = lowest(read.hop_open)
        if bank is not None:
            index = min(self.free[bank])
            return "spill", self._issue(Record(entry=word, pointer=read.hop_bits(set_to=(bank, index)),
                                               bucket=read.bucket, overflow_bank=bank, overflow_index=index,
                                               overflow_write=True, pointer_write=True, kind=KIND_SPILL))
        return "full", None

    def _clear_hop(self, read, bank, kind):
        return self._issue(Record(pointer=read.hop_bits(cleared=bank), bucket=read.bucket, overflow_bank=bank,
                                  overflow_index=read.hops[bank][1], overflow_write=True, overflow_clear=True,
                                  pointer_write=True, kind=kind))

    def walk_holds(self, bucket):
        return self.flush_active and bucket == self.flush_bucket

    # learn request
    def learn(self, key, dest):
        """Outcome is in_flight, same, modify, insert, spill or full; only modify, insert and
        spill send a record."""
        bucket, residual = hash_key(key)
        if self.walk_holds(bucket):
            return "in_flight", None
        read = self.read(bucket)
        place = read.match(residual)
        if place is not None:
            word = read.word(place)
            if entry_static(word) or entry_dest(word) == dest:
                return "same", None
            return "modify", self._modify(read, place, entry_word(False, dest, residual))
        return self._add(read, entry_word(False, dest, residual))

    # ring commands
    def write_key(self, key, static, dest):
        """Outcome is modify, insert, spill or full; full is the error response and can still
        carry the record that rewrites a bad pointer word."""
        bucket, residual = hash_key(key)
        read = self.read(bucket)
        word = entry_word(static, dest, residual)
        place = read.match(residual)
        self.rewrote = False
        if place is not None:
            return "modify", self._modify(read, place, word)
        self.rewrote = any(read.way_bad) or any(read.hop_bad) or not read.pointer_ok

        # bad words are rewritten before a free place is used
        way = lowest(read.way_bad)
        if way is not None:
            return "insert", self._insert(read, way, word)
        bank = lowest(read.hop_bad)
        if bank is not None:
            return "insert", self._issue(Record(entry=word, bucket=bucket, overflow_bank=bank,
                                                overflow_index=read.hops[bank][1], overflow_write=True,
                                                kind=KIND_INSERT))
        if not read.pointer_ok:
            way = lowest(read.way_free)
            record = Record(pointer=0, pointer_write=True, bucket=bucket, kind=KIND_INSERT)
            if way is not None:
                record.entry, record.way, record.way_write = word, way, True
            return ("insert" if way is not None else "full"), self._issue(record)
        return self._add(read, word)

    def delete_key(self, key):
        """Outcome is delete, promote or absent (the error response)."""
        bucket, residual = hash_key(key)
        read = self.read(bucket)
        place = read.match(residual)
        self.rewrote = place is None and (any(read.way_bad) or any(read.hop_bad) or not read.pointer_ok)
        if place is None and lowest(read.way_bad) is not None:
            place = ("way", lowest(read.way_bad))
        if place is None and lowest(read.hop_bad) is not None:
            place = ("hop", lowest(read.hop_bad))
        if place is None:
            if read.pointer_ok:
                return "absent", None
            return "delete", self._issue(Record(pointer=0, pointer_write=True, bucket=bucket, kind=KIND_DELETE))

        kind, number = place
        if kind == "hop":
            return "delete", self._clear_hop(read, number, KIND_DELETE)
        bank = lowest(read.hop_live)
        if bank is None:
            return "delete", self._issue(Record(bucket=bucket, way=number, way_write=True, kind=KIND_DELETE))
        return "promote", self._issue(Record(entry=read.hop_words[bank], pointer=read.hop_bits(cleared=bank),
                                             bucket=bucket, way=number, way_write=True, overflow_bank=bank,
                                             overflow_index=read.hops[bank][1], overflow_write=True,
                                             overflow_clear=True, pointer_write=True, kind=KIND_PROMOTE))

    def find_key(self, key):
        self.rewrote = False
        bucket, residual = hash_key(key)
        return bucket, self.read(bucket).match(residual)

    # flush walk
    def start_flush(self):
        self.rewrote = False
        if not self.flush_active:
            self.flush_active = True
            self.flush_bucket = 0
            self.flush_first = True

    def flush_step(self):
        """One step of the walk; returns its record, or None when it sends none (the slot then
        carries a refresh) or no walk is active.

        A record clears the lowest non-static way and the lowest non-static hop entry together,
        words of good parity only, and never promotes. The walk leaves the bucket after a step
        whose read showed nothing more than that record clears. The first record of a walk sets
        the learn filter clear even when it clears nothing.
        """
        if not self.flush_active:
            return None
        read = self.read(self.flush_bucket)
        way_flush = [ok and entry_valid(word) and not entry_static(word) for ok, word in zip(read.way_ok, read.ways)]
        hop_flush = [read.hop_live[bank] and not entry_static(read.hop_words[bank]) for bank in range(BANKS)]
        way = lowest(way_flush)
        bank = lowest(hop_flush)

        record = None
        if way is not None or bank is not None or self.flush_first:
            record = Record(bucket=read.bucket, kind=KIND_FLUSH, filter_clear=self.flush_first)
            if way is not None:
                record.way, record.way_write = way, True
            if bank is not None:
                record.pointer = read.hop_bits(cleared=bank)
                record.pointer_write = True
                record.overflow_bank, record.overflow_index = bank, read.hops[bank][1]
                record.overflow_write = record.overflow_clear = True
            self._issue(record)

        self.flush_first = False
        if sum(way_flush) <= 1 and not all(hop_flush):
            if self.flush_bucket == BUCKETS - 1:
                self.flush_active = False
            self.flush_bucket = (self.flush_bucket + 1) % BUCKETS
        return record

    def flush(self):
        """Run a whole walk with no other operation; returns the records."""
        self.start_flush()
        records = []
        while self.flush_active:
            record = self.flush_step()
            if record is not None:
                records.append(record)
        return records

    # refresh
    def refresh_record(self):
        """Next refresh record: address by address, ways 0 to 7, the pointer alone, then the
        overflow entry at the same address in bank 0 and bank 1. Every record also writes the
        pointer word of the bucket with that address. A bad word is not written, except in an
        overflow entry that the free map holds free, which gets zero. One pass is 2,816 records."""
        address, step = self.refresh_address, self.refresh_step
        self.refresh_step = (step + 1) % REFRESH_STEPS
        if self.refresh_step == 0:
            self.refresh_address = (address + 1) % BUCKETS
        pointer = self.table.pointers[address]
        record = Record(pointer=pointer & ((1 << 18) - 1), pointer_write=pointer_good(pointer), bucket=address,
                        kind=KIND_REFRESH)
        if step < WAYS:
            word = self.table.ways[address][step]
            record.entry, record.way, record.way_write = with_parity(word), step, parity(word) == 0
        elif step > REFRESH_POINTER:
            bank = step - REFRESH_POINTER - 1
            word = self.table.overflow[bank][address]
            repair = parity(word) != 0 and address in self.free[bank]
            record.entry = 0 if repair else with_parity(word)
            record.overflow_bank, record.overflow_index = bank, address
            record.overflow_write = parity(word) == 0 or repair
        return self._issue(record)

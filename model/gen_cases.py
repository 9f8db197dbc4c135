#!/usr/bin/env python3
"""Writes tests/cases/table_ops.memh and table_ops.txt from the reference model."""
import random
import sys
from pathlib import Path

from fdb_hash import hash_key, unhash
from fdb_model import Engine

OP_END = 0
OP_WRITE = 1
OP_LOOKUP = 2
OP_DELETE = 3

SEED = 0xFDB


class Sequence:
    def __init__(self):
        self.engine = Engine()
        self.words = []
        self.lines = []
        self.rng = random.Random(SEED)

    def key(self, bucket, residual=None):
        return unhash(bucket, self.rng.getrandbits(52) if residual is None else residual)

    def _place(self, key):
        bucket, place = self.engine.find_key(key)
        if place is None:
            return "absent"
        if place[0] == "way":
            return f"way {place[1]}"
        index = self.engine._hops(bucket)[place[1]][1]
        return f"hop {place[1]} (bank {place[1]} index {index})"

    def _line(self, op, key, text):
        bucket, residual = hash_key(key)
        self.lines.append(f"{len(self.words) - 1:4d}  {op:<6} key {key:015x}  bucket {bucket:02x}  "
                          f"residual {residual:013x}  {text}")

    def write(self, key, static, dest):
        outcome, record = self.engine.write_key(key, static, dest)
        error = outcome == "full"
        self.words.append((OP_WRITE << 124) | (int(error) << 70) | (int(static) << 69) | (dest << 60) | key)
        where = "" if error else f" -> {self._place(key)}"
        self._line("write", key, f"static {int(static)} dest {dest:03x}  expect {'error (full)' if error else outcome}{where}")

    def lookup(self, key, note=""):
        result = self.engine.table.lookup(key)
        assert not result.error
        self.words.append((OP_LOOKUP << 124) | (result.dest << 62) | (int(result.static) << 61)
                          | (int(result.hit) << 60) | key)
        if result.hit:
            text = f"expect hit static {int(result.static)} dest {result.dest:03x} at {self._place(key)}"
        else:
            text = "expect miss"
        self._line("lookup", key, text + (f"  ({note})" if note else ""))

    def delete(self, key):
        before = self._place(key)
        outcome, record = self.engine.delete_key(key)
        error = outcome == "absent"
        self.words.append((OP_DELETE << 124) | (int(error) << 60) | key)
        if error:
            text = "expect error (not found)"
        elif outcome == "promote":
            text = f"expect promote: {before} freed, hop {record.overflow_bank} entry moves in"
        else:
            text = f"expect delete from {before}"
        self._line("delete", key, text)

    def neighbour(self, key, bit):
        bucket, residual = hash_key(key)
        return unhash(bucket, residual ^ (1 << bit))

    def lookup_all(self, keys, note=""):
        for key in keys:
            self.lookup(key, note)

    def finish(self):
        self.words.append(OP_END << 124)
        self.lines.append(f"{len(self.words) - 1:4d}  end")


def build():
    seq = Sequence()
    full_bucket = 0x2A
    second_bucket = 0x91

    # empty table
    spread = [seq.key(bucket) for bucket in (0x00, 0x01, 0x7F, 0x80, 0xFE, 0xFF)]
    seq.lookup_all(spread[:3], "empty table")

    # one bucket past eight ways into both hops, then full
    crowd = [seq.key(full_bucket) for _ in range(11)]
    for index, key in enumerate(crowd):
        seq.write(key, index in (2, 9), 0x010 + index)
    seq.lookup_all(crowd)

    # absent keys one residual bit from present ones
    for key, bit in ((crowd[0], 0), (crowd[4], 51), (crowd[7], 25), (crowd[8], 0), (crowd[9], 51)):
        seq.lookup(seq.neighbour(key, bit), f"one residual bit from a present key, bit {bit}")
    seq.lookup(seq.key(full_bucket), "same bucket, other residual")

    # keys in other buckets
    others = [seq.key(bucket) for bucket in seq.rng.sample([b for b in range(256) if b not in (full_bucket, second_bucket)], 24)]
    for index, key in enumerate(others):
        seq.write(key, index % 5 == 0, 0x100 + index * 7)
    seq.lookup_all(others)
    seq.lookup_all(spread, "other buckets, absent")

    # modify in a way and in a hop, static both ways
    seq.write(crowd[3], True, 0x1F0)
    seq.write(crowd[8], False, 0x0AA)
    seq.write(crowd[9], False, 0x0AB)
    seq.write(crowd[2], False, 0x0AC)
    seq.write(crowd[10], False, 0x0AD)
    seq.lookup_all([crowd[2], crowd[3], crowd[8], crowd[9], crowd[10]])

    # second bucket spills into the next free overflow entries
    second = [seq.key(second_bucket) for _ in range(11)]
    for index, key in enumerate(second):
        seq.write(key, False, 0x020 + index)
    seq.lookup_all(second)

    # deletes that promote, and lookups right after
    seq.delete(crowd[5])
    seq.lookup_all([crowd[5], crowd[8], crowd[9]], "after promote of hop 0")
    seq.lookup(seq.neighbour(crowd[8], 3), "one bit from the promoted key")
    seq.delete(crowd[1])
    seq.lookup_all([crowd[1], crowd[9], crowd[8]], "after promote of hop 1")
    seq.lookup_all(crowd)

    # bucket full again through hop 0 at the freed overflow entry
    refill = [seq.key(full_bucket) for _ in range(3)]
    for index, key in enumerate(refill):
        seq.write(key, False, 0x030 + index)
    seq.lookup_all(refill)

    # delete of hop entries, absent keys and a second delete
    seq.delete(second[9])
    seq.lookup_all([second[9], second[8]])
    seq.delete(second[8])
    seq.lookup_all(second)
    seq.delete(second[8])
    seq.delete(seq.neighbour(second[0], 17))
    seq.delete(spread[4])

    # plain deletes in buckets without hops, then a refill of the freed way
    for key in others[:6]:
        seq.delete(key)
    seq.lookup_all(others[:8])
    seq.write(others[0], False, 0x055)
    seq.lookup(others[0])

    # empty the crowded bucket from the ways, promoting both hops
    for key in crowd[:5]:
        seq.delete(key)
        seq.lookup_all([refill[0], crowd[10]], "after delete")
    for key in crowd[5:] + refill:
        seq.delete(key)
    seq.lookup_all(crowd + refill, "bucket emptied")

    # refill from way 0 and a last look at everything
    seq.write(crowd[6], False, 0x077)
    seq.lookup(crowd[6])
    seq.lookup_all(others + second)
    seq.finish()
    return seq


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent / "tests" / "cases"
    out.mkdir(parents=True, exist_ok=True)
    seq = build()
    header = "generated by model/gen_cases.py"
    (out / "table_ops.memh").write_text(
        f"// {header}\n" + "".join(f"{word:032x}\n" for word in seq.words))
    (out / "table_ops.txt").write_text(
        f"Table operations, {header}. Columns: word index, op, key, bucket, residual, expectation.\n"
        "Ops run in order on an empty table; write and delete are WRITE_KEY and DELETE_KEY.\n\n"
        + "\n".join(seq.lines) + "\n")
    print(f"{len(seq.words)} words in {out}")


if __name__ == "__main__":
    main()

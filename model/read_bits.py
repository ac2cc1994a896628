"""Counts the word bits that hold one value in every word that the keys of a table read, per level and bank."""

import argparse
import os
import sys

import lpm_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FIELDS = [("result base", 0, 20), ("network map", 20, 36), ("child valid", 36, 37),
          ("child block", 37, 43), ("reserved", 43, 56), ("check", 56, 64)]


def read_hex(path, digits):
    """Entries of a case file, whose first line holds their count."""
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if len(text) != digits:
                raise ValueError("%s:%d: %d hex digits, expected %d" % (path, number, len(text), digits))
            values.append(int(text, 16))
    if not values or values[0] != len(values) - 1:
        raise ValueError("%s: entry count %s, %d entries" % (path, values[0] if values else "missing",
                                                            max(len(values) - 1, 0)))
    return values[1:]


def load(path):
    memory = model.Memory()
    for entry in read_hex(path, 26):
        kind = entry >> 100
        inject = (entry >> 76) & 0xFFFF
        level = (entry >> 68) & 0xFF
        address = (entry >> 56) & 0xFFF
        data = entry & ((1 << model.DATA_BITS) - 1)
        if kind == 1:
            memory.apply(model.Write.default(address, data))
        elif kind == 0:
            memory.apply(model.Write.node(level, address, data, inject))
        else:
            raise ValueError("%s: write of kind %d" % (path, kind))
    return memory


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", default=os.path.join(CASES, "deep_load.hex"))
    parser.add_argument("--keys", default=os.path.join(CASES, "deep_keys.hex"))
    parser.add_argument("--list", action="store_true", help="print those bits for every level and bank")
    arguments = parser.parse_args()

    try:
        memory = load(arguments.load)
        keys = read_hex(arguments.keys, 33)
    except (OSError, ValueError) as error:
        print("read bit count failed: %s" % error)
        return 1

    # Every word a key reads, by level and bank
    ones = {}
    zeros = {}
    for key in keys:
        reads = []
        memory.lookup(key & ((1 << 128) - 1), key >> 128, reads=reads)
        for level, address, word in reads:
            pair = (level, address >> 8)
            ones[pair] = ones.get(pair, 0) | word
            zeros[pair] = zeros.get(pair, 0) | (word ^ ((1 << 64) - 1))

    for value, seen, name in ((0, ones, "zero"), (1, zeros, "one")):
        constant = {pair: [bit for bit in range(64) if not seen[pair] >> bit & 1] for pair in seen}
        print("%d level and bank pairs read, %d word bits, %d %s in every word read"
              % (len(seen), 64 * len(seen), sum(len(bits) for bits in constant.values()), name))
        counts = ["%s %d" % (field, sum(1 for bits in constant.values() for bit in bits if low <= bit < high))
                  for field, low, high in FIELDS]
        print("by field: " + ", ".join(counts))
        if arguments.list:
            for level, bank in sorted(constant):
                groups = []
                for field, low, high in FIELDS:
                    bits = [bit for bit in constant[(level, bank)] if low <= bit < high]
                    if bits:
                        groups.append("%s %s" % (field, " ".join(str(bit) for bit in bits)))
                if groups:
                    print("level %2d bank %d: %s" % (level, bank, "; ".join(groups)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

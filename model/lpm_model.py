"""Reference model of the Kamsack-LPM trie, node word code and lookup."""

import ipaddress
import itertools
import random

LEVELS = 32
NETWORKS = 16
NODES_PER_LEVEL = 512
HOP_MASK = (1 << 20) - 1
ADDRESS_MASK = NODES_PER_LEVEL - 1

# Release 1.1 keeps hit set on a result whose record met an uncorrectable word below a match.
# Release 1.2 clears it, and so does the RTL from release 1.3 on.
RELEASES = ("1.1", "1.2")
RELEASE = "1.2"

# NODE WORD FIELDS
BASE_MASK = HOP_MASK
MAP_SHIFT = 20
CHILD_VALID_BIT = 36
CHILD_BLOCK_SHIFT = 37
RESERVED_SHIFT = 43
DATA_BITS = 56

# SEC-DED CODE
COLUMNS = list(itertools.combinations(range(8), 3))
CHECK_MASKS = [sum(1 << i for i, column in enumerate(COLUMNS) if k in column)
               for k in range(8)]
SYNDROME_TO_BIT = {sum(1 << k for k in column): i for i, column in enumerate(COLUMNS)}

assert len(COLUMNS) == DATA_BITS
assert all(bin(mask).count("1") == 21 for mask in CHECK_MASKS)


def parity(value):
    return bin(value).count("1") & 1


def encode(data):
    assert 0 <= data < (1 << DATA_BITS)
    check = 0
    for k in range(8):
        check |= parity(data & CHECK_MASKS[k]) << k
    return data | (check << DATA_BITS)


def decode(word):
    """Return (data, corrected, uncorrectable) for a stored 64-bit word."""
    data = word & ((1 << DATA_BITS) - 1)
    check = word >> DATA_BITS
    syndrome = 0
    for k in range(8):
        syndrome |= (((check >> k) & 1) ^ parity(data & CHECK_MASKS[k])) << k
    weight = bin(syndrome).count("1")
    if weight == 0:
        return data, False, False
    if weight == 1:
        return data, True, False
    if weight == 3:
        return data ^ (1 << SYNDROME_TO_BIT[syndrome]), True, False
    return data, False, True


def node_data(base=0, network_map=0, child_valid=False, child_block=0, reserved=0):
    assert 0 <= base <= BASE_MASK and 0 <= network_map < (1 << 16)
    assert 0 <= child_block < 64 and 0 <= reserved < (1 << 13)
    return (base | (network_map << MAP_SHIFT) | (int(child_valid) << CHILD_VALID_BIT)
            | (child_block << CHILD_BLOCK_SHIFT) | (reserved << RESERVED_SHIFT))


def fields(data):
    return {
        "base": data & BASE_MASK,
        "map": (data >> MAP_SHIFT) & 0xFFFF,
        "child_valid": bool((data >> CHILD_VALID_BIT) & 1),
        "child_block": (data >> CHILD_BLOCK_SHIFT) & 0x3F,
    }


def inject_value(bit_a=None, bit_b=None):
    """INJECT register value that flips one or two word bits."""
    value = 0
    if bit_a is not None:
        value |= bit_a | (1 << 6)
    if bit_b is not None:
        value |= (bit_b << 8) | (1 << 14)
    return value


def apply_inject(word, inject):
    flips = 0
    if inject & (1 << 6):
        flips ^= 1 << (inject & 0x3F)
    if inject & (1 << 14):
        flips ^= 1 << ((inject >> 8) & 0x3F)
    return word ^ flips


def nibble(address, index):
    return (address >> (124 - 4 * index)) & 0xF


# PREFIX LISTS

class Route:
    def __init__(self, network, value, length, next_hop):
        self.network = network
        self.value = value
        self.length = length
        self.next_hop = next_hop

    def matches(self, address):
        if self.length == 0:
            return True
        shift = 128 - self.length
        return (address >> shift) == (self.value >> shift)


def parse_prefix(text):
    """Prefix as (128-bit value, length); IPv4 sits in bits 127:96."""
    address, length = text.split("/")
    length = int(length)
    if ":" in address:
        value = int(ipaddress.IPv6Address(address))
        assert 0 <= length <= 128
    else:
        value = int(ipaddress.IPv4Address(address)) << 96
        assert 0 <= length <= 32
    shift = 128 - length
    assert value == (value >> shift) << shift, "host bits set in " + text
    return value, length


def format_prefix(value, length, ipv4=False):
    if ipv4:
        return "%s/%d" % (ipaddress.IPv4Address(value >> 96), length)
    return "%s/%d" % (ipaddress.IPv6Address(value), length)


def parse_address(text):
    if ":" in text:
        return int(ipaddress.IPv6Address(text))
    return int(ipaddress.IPv4Address(text)) << 96


class PrefixList:
    def __init__(self):
        self.routes = []
        self.defaults = {}

    @classmethod
    def read(cls, *paths):
        result = cls()
        for path in paths:
            result.read_lines(path)
        assert sorted(result.defaults) == list(range(NETWORKS)), paths
        return result

    def read_lines(self, path):
        result = self
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "default":
                    network = int(words[1])
                    assert network not in result.defaults
                    result.defaults[network] = int(words[2], 0)
                elif words[0] == "route":
                    value, length = parse_prefix(words[2])
                    assert length > 0
                    result.routes.append(Route(int(words[1]), value, length, int(words[3], 0)))
                else:
                    raise ValueError("bad line in %s: %s" % (path, line))

    def longest_match(self, address, network):
        best = None
        for route in self.routes:
            if route.network == network and route.matches(address):
                if best is None or route.length > best.length:
                    best = route
        return best


# TRIE

class Trie:
    """Merged trie of all networks, with its node words and next-hop table."""

    def __init__(self, prefixes, result_start, default_start, block_seed=None):
        self.prefixes = prefixes
        self.next_hops = {}
        self.default_index = {}
        for network in range(NETWORKS):
            index = (default_start + network) & HOP_MASK
            self.default_index[network] = index
            self.next_hops[index] = prefixes.defaults[network]

        # Expand every prefix to the next multiple of 4 bits
        self.owner = {}
        for route in prefixes.routes:
            level = (route.length + 3) // 4 - 1
            expanded = 4 * (level + 1)
            top = route.value >> (128 - route.length)
            for suffix in range(1 << (expanded - route.length)):
                path = (top << (expanded - route.length)) | suffix
                key = (level, path, route.network)
                held = self.owner.get(key)
                assert held is None or held.length != route.length, "duplicate route"
                if held is None or route.length > held.length:
                    self.owner[key] = route

        # Nodes with children, and one block per such node at the next level
        parents = set()
        for level, path, _ in self.owner:
            while level > 0:
                level -= 1
                path >>= 4
                parents.add((level, path))
        self.block_of = {}
        self.blocks = [[] for _ in range(LEVELS)]
        self.blocks[0].append(None)
        # Blocks alternate between the two memory banks of a level
        half = NODES_PER_LEVEL // 32
        order = [index for pair in zip(range(half), range(half, 2 * half)) for index in pair]
        for level in range(1, LEVELS):
            above = sorted(path for parent_level, path in parents if parent_level == level - 1)
            assert len(above) <= len(order), "level %d is full" % level
            indices = list(order)
            if block_seed is not None:
                turn = 2 * random.Random(block_seed * 64 + level).randrange(half)
                indices = indices[turn:] + indices[:turn]
            for number, path in enumerate(above):
                self.block_of[(level - 1, path)] = indices[number]
                self.blocks[level].append(path)
        self.block_list = []
        for level in range(LEVELS):
            for parent in self.blocks[level]:
                block = 0 if parent is None else self.block_of[(level - 1, parent)]
                self.block_list.append((level, parent, block))

        # Node words, results in network order from each node's result base
        self.data = {}
        self.path_of = {}
        next_result = result_start
        for level, parent, block in self.block_list:
            for low in range(16):
                path = low if parent is None else (parent << 4) | low
                network_map = 0
                for network in range(NETWORKS):
                    if (level, path, network) in self.owner:
                        network_map |= 1 << network
                base = 0
                if network_map:
                    base = next_result
                    for network in range(NETWORKS):
                        if network_map >> network & 1:
                            self.next_hops[next_result] = self.owner[(level, path, network)].next_hop
                            next_result = (next_result + 1) & HOP_MASK
                child = self.block_of.get((level, path))
                address = block * 16 + low
                self.data[(level, address)] = node_data(
                    base, network_map, child is not None, child or 0)
                self.path_of[(level, address)] = path
        self.results_used = (next_result - result_start) & HOP_MASK

    def address_of(self, level, path):
        for (node_level, address), node_path in self.path_of.items():
            if node_level == level and node_path == path:
                return address
        raise KeyError((level, path))

    def load_writes(self, inject=None, alias=()):
        """Writes in commit order: default routes, then nodes deepest level first."""
        inject = inject or {}
        writes = []
        for network in range(NETWORKS):
            writes.append(Write.default(network, self.default_index[network],
                                        inject.get(("default", network), 0)))
        for level in reversed(range(LEVELS)):
            for (node_level, address) in sorted(self.data):
                if node_level != level:
                    continue
                written = address | NODES_PER_LEVEL if (level, address) in alias else address
                writes.append(Write.node(level, written, self.data[(level, address)],
                                         inject.get((level, address), 0)))
        return writes


# WRITES AND THE TABLE AS STORED

class Write:
    def __init__(self, kind, level, address, data, inject):
        self.kind = kind
        self.level = level
        self.address = address
        self.data = data
        self.inject = inject

    @classmethod
    def node(cls, level, address, data, inject=0):
        assert 0 <= level < LEVELS and 0 <= address < 1024
        return cls("node", level, address, data, inject)

    @classmethod
    def default(cls, network, next_hop, inject=0):
        return cls("default", 0, network, next_hop & HOP_MASK, inject)

    def hex(self, version=0):
        kind = 1 if self.kind == "default" else 0
        return "%01x%02x%04x%02x%03x%014x" % (kind, version, self.inject, self.level,
                                           self.address, self.data)


class Memory:
    def __init__(self):
        self.words = [dict() for _ in range(LEVELS)]
        self.defaults = [None] * NETWORKS

    def copy(self):
        other = Memory()
        other.words = [dict(level) for level in self.words]
        other.defaults = list(self.defaults)
        return other

    def apply(self, write):
        if write.kind == "default":
            self.defaults[write.address] = write.data
        else:
            word = apply_inject(encode(write.data), write.inject)
            self.words[write.level][write.address & ADDRESS_MASK] = word

    def lookup(self, address, network, release=RELEASE, reads=None):
        """The lookup step of the specification, level by level, with the result port of a release.

        Each node read is appended to reads, when given, as (level, node address, stored word).
        """
        assert release in RELEASES
        best = self.defaults[network]
        assert best is not None, "default route of network %d not written" % network
        matched = corrected = uncorrectable = False
        node = nibble(address, 0)
        for level in range(LEVELS):
            word = self.words[level].get(node & ADDRESS_MASK)
            assert word is not None, "lookup reads unwritten node %d at level %d" % (node, level)
            if reads is not None:
                reads.append((level, node & ADDRESS_MASK, word))
            data, single, double = decode(word)
            if double:
                uncorrectable = True
                break
            corrected |= single
            node_fields = fields(data)
            if node_fields["map"] >> network & 1:
                below = node_fields["map"] & ((1 << network) - 1)
                best = (node_fields["base"] + bin(below).count("1")) & HOP_MASK
                matched = True
            if level == LEVELS - 1 or not node_fields["child_valid"]:
                break
            node = (node_fields["child_block"] << 4) | nibble(address, level + 1)
        return Result(best, matched, corrected, uncorrectable, release)


class Result:
    def __init__(self, next_hop, matched, corrected, uncorrectable, release=RELEASE):
        self.next_hop = next_hop
        self.matched = matched
        self.hit = matched and not (uncorrectable and release != "1.1")
        self.corrected = corrected
        self.uncorrectable = uncorrectable

    def key(self):
        return (self.next_hop, self.hit, self.corrected, self.uncorrectable, self.matched)

    def hex(self):
        """Bit 23 marks a next hop of a trie level whose hit the result port clears."""
        masked = self.matched and not self.hit
        return "%06x" % ((int(masked) << 23) | (int(self.uncorrectable) << 22)
                         | (int(self.corrected) << 21) | (int(self.hit) << 20) | self.next_hop)


def check_against_prefixes(trie, memory, address, network, result):
    """Compare a clean lookup with a plain longest-prefix search of the list."""
    route = trie.prefixes.longest_match(address, network)
    if route is None:
        assert not result.hit and result.next_hop == trie.default_index[network]
    else:
        assert result.hit, "missed %s" % format_prefix(route.value, route.length)
        assert trie.next_hops[result.next_hop] == route.next_hop


def self_test(seed=1):
    """Every single flip of a word is corrected and every double flip is detected."""
    rng = random.Random(seed)
    for _ in range(20):
        data = rng.getrandbits(DATA_BITS)
        word = encode(data)
        assert decode(word) == (data, False, False)
        for first in range(64):
            assert decode(word ^ (1 << first)) == (data, True, False)
            for second in range(first + 1, 64):
                assert decode(word ^ (1 << first) ^ (1 << second))[2]
    return True


if __name__ == "__main__":
    print("SEC-DED self test", "passed" if self_test() else "failed")

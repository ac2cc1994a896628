#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and hold them to the flow's chain reports."""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
REPORT_LINE = re.compile(
    r"^chain (\d+)(?: clock (\S+))? flops (\d+) first (\S+) last (\S+) end_cell (\S+)$")
FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")
CLOCKS = ("lookup_clk", "fabric_clk")
MAX_HOPS = 64
SHIFT_GATES = ("test_mode", "scan_en")


class NetlistError(Exception):
    pass


# NETLIST READING
def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def parse_range(tokens, index):
    """A [msb:lsb] at tokens[index], if any."""
    if tokens[index] != "[":
        return None, index
    msb = int(tokens[index + 1])
    if tokens[index + 2] != ":" or tokens[index + 4] != "]":
        raise NetlistError(f"unexpected range near {' '.join(tokens[index:index + 6])}")
    return (msb, int(tokens[index + 3])), index + 5


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}            # port name: (direction, width)
        self.widths = {}           # every declared name: width or None
        self.instances = {}        # instance name: (master, {pin: [bits, msb first]})
        self.aliases = {}

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def parse_expression(tokens, index, module):
    """One connection expression, as a list of bits (msb first), and the index after it."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while True:
            part, index = parse_expression(tokens, index, module)
            bits += part
            if tokens[index] == ",":
                index += 1
            elif tokens[index] == "}":
                return bits, index + 1
            else:
                raise NetlistError(f"{module.name}: bad concatenation near {tokens[index]}")
    if re.match(r"\d+'", token):
        size, value = token.split("'")
        number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
        return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(size)))], index + 1
    if not re.match(r"[A-Za-z_]", token):
        raise NetlistError(f"{module.name}: unexpected {token} in a connection")
    if tokens[index + 1] == "[":
        if tokens[index + 3] == "]":
            return [f"{token}[{tokens[index + 2]}]"], index + 4
        width, index = parse_range(tokens, index + 1)
        return bits_of(token, width), index
    return bits_of(token, module.widths.get(token)), index + 1


def parse_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        index = tokens.index(";", index) + 1
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire"):
                width, index = parse_range(tokens, index + 1)
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        module.widths[tokens[index]] = width
                        if keyword != "wire":
                            module.ports[tokens[index]] = (keyword, width)
                    index += 1
                index += 1
            elif keyword == "assign":
                left, index = parse_expression(tokens, index + 1, module)
                if tokens[index] != "=":
                    raise NetlistError(f"{module.name}: bad assign")
                right, index = parse_expression(tokens, index + 1, module)
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                for target, source in zip(left, right):
                    module.aliases[target] = source
                index += 1
            else:
                master = keyword
                name = tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise NetlistError(f"{module.name}: cannot read the statement at {master} {name}")
                index += 3
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != ".":
                        raise NetlistError(f"{module.name}: positional connection on {name}")
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], index = parse_expression(tokens, index, module)
                    if tokens[index] != ")":
                        raise NetlistError(f"{module.name}: bad connection of {name}.{pin}")
                    index += 1
                module.instances[name] = (master, pins)
                index += 2
        modules[module.name] = module
        index += 1
    return modules


def parse_directions(paths):
    """Pin directions and widths of every cell model, from its declarations."""
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            header = [(item, True) for item in (match.group(2) or "").strip("()").split(",")]
            body = [(item, False) for item in match.group(3).split(";")]
            direction = None
            width = None
            for item, in_header in header + body:
                words = item.split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                    range_match = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", item)
                    width = (int(range_match.group(1)), int(range_match.group(2))) if range_match else None
                elif not in_header:
                    direction = None
                if direction is None:
                    continue
                names = re.sub(r"\[[^\]]*\]", " ", item).replace(",", " ").split()
                for word in names:
                    if word not in ("input", "output", "inout", "reg", "wire", "logic", "signed") \
                            and re.match(r"^\w+$", word):
                        pins[word] = (direction, width)
            directions[match.group(1)] = pins
    return directions


# CONNECTIVITY
class Graph:
    def __init__(self, module, directions, submodules):
        self.module = module
        self.loads = defaultdict(list)
        self.driver = {}
        self.pin_net = {}
        for name, (master, pins) in module.instances.items():
            if master in submodules:
                pin_directions = {pin: direction for pin, (direction, _) in submodules[master].ports.items()}
                pin_widths = {pin: width for pin, (_, width) in submodules[master].ports.items()}
            elif master in directions:
                pin_directions = {pin: direction for pin, (direction, _) in directions[master].items()}
                pin_widths = {pin: width for pin, (_, width) in directions[master].items()}
            else:
                raise NetlistError(f"{module.name}: no model for {master} ({name})")
            for pin, bits in pins.items():
                if pin not in pin_directions:
                    raise NetlistError(f"{module.name}: {master} has no pin {pin}")
                pin_bits = bits_of(pin, pin_widths.get(pin))
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, not {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = module.canonical(bit)
                    self.pin_net[(name, pin_bit)] = net
                    if pin_directions[pin] == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for port, (direction, width) in module.ports.items():
            for bit in bits_of(port, width):
                net = module.canonical(bit)
                if direction == "input":
                    self.driver[net] = (None, bit)
                else:
                    self.loads[net].append((None, bit))

    def master(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def port_net(self, bit):
        return self.module.canonical(bit)

    def clock_root(self, net):
        """The clock port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net not in self.driver:
                raise NetlistError(f"{self.module.name}: clock net {net} has no driver")
            instance, pin = self.driver[net]
            if instance is None:
                return pin
            master = self.master(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(instance, "A")
            elif CLOCK_GATE.match(master):
                net = self.net(instance, "CLK")
            else:
                raise NetlistError(f"{self.module.name}: clock net {net} is driven by {master} {instance}")
        raise NetlistError(f"{self.module.name}: clock net {net} does not end at a port")


    def port_behind(self, net):
        """The input port that drives a net through buffers and pairs of inverters, or None."""
        inversions = 0
        for _ in range(64):
            if net not in self.driver:
                return None
            instance, pin = self.driver[net]
            if instance is None:
                return pin if inversions % 2 == 0 else None
            master = self.master(instance)
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return None
            net = self.net(instance, "A")
        return None


# CHAIN TRACING
class Chain:
    def __init__(self):
        self.flops = []            # flop names, hierarchical through instances
        self.inversions = 0
        self.clocks = set()
        self.instances = []        # (instance, scan input pin) passed through
        self.end = None


def next_stops(graph, net, test_mode_net, submodules):
    """Scan-path ends reachable from a net through buffers, inverters and test-mode gates,
    each with the inversion counts of the paths that reach it."""
    stops = defaultdict(set)
    frontier = [(net, 0)]
    for _ in range(MAX_HOPS + 1):
        following = []
        for current, inversions in frontier:
            for instance, pin in graph.loads[current]:
                if instance is None:
                    if pin.startswith("scan_out["):
                        stops[("port", pin)].add(inversions)
                    continue
                master = graph.master(instance)
                if FLOP.match(master) and pin == "SI":
                    stops[("flop", instance)].add(inversions)
                elif master in submodules and pin.startswith("scan_in["):
                    stops[("instance", instance, pin)].add(inversions)
                elif BUFFER.match(master) and pin == "A":
                    following.append((graph.net(instance, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    following.append((graph.net(instance, "Y"), inversions + 1))
                elif AND_GATE.match(master) and pin in ("A", "B"):
                    # Chain ends are gated by test_mode at the top and by scan_en in the slice,
                    # both high while the chains shift.
                    other = graph.net(instance, "B" if pin == "A" else "A")
                    if other == test_mode_net or graph.port_behind(other) in SHIFT_GATES:
                        following.append((graph.net(instance, "Y"), inversions))
        frontier = following
        if not frontier:
            break
    return stops


def trace(graph, start, submodules, summaries, test_mode_net):
    chain = Chain()
    net = graph.port_net(start)
    seen = set()
    while True:
        stops = next_stops(graph, net, test_mode_net, submodules)
        if not stops:
            last = chain.flops[-1] if chain.flops else start
            raise NetlistError(f"{graph.module.name}: chain from {start} is broken after {last} (net {net})")
        if len(stops) > 1:
            names = ", ".join(" ".join(key[1:]) for key in stops)
            raise NetlistError(f"{graph.module.name}: chain from {start} forks at net {net} into {names}")
        (key, counts), = stops.items()
        if len({count % 2 for count in counts}) > 1:
            raise NetlistError(f"{graph.module.name}: chain from {start} reaches {key[1]} with both polarities")
        chain.inversions += min(counts)
        if key[0] == "port":
            chain.end = key[1]
            return chain
        if key[0] == "flop":
            flop = key[1]
            if flop in seen:
                raise NetlistError(f"{graph.module.name}: chain from {start} loops at {flop}")
            seen.add(flop)
            chain.flops.append(flop)
            chain.inversions += 1
            chain.clocks.add(graph.clock_root(graph.net(flop, "CLK")))
            net = graph.net(flop, "QN")
            if net is None:
                raise NetlistError(f"{graph.module.name}: {flop} has no QN net")
            continue
        instance, pin = key[1], key[2]
        inner = summaries[graph.master(instance)][pin]
        chain.flops += [f"{instance}/{flop}" for flop in inner.flops]
        chain.inversions += inner.inversions
        chain.instances.append((instance, pin))
        for clock in inner.clocks:
            chain.clocks.add(graph.clock_root(graph.net(instance, clock)))
        net = graph.net(instance, inner.end)
        if net is None:
            raise NetlistError(f"{graph.module.name}: {instance}.{inner.end} is open")


def trace_module(module, directions, submodules, summaries):
    graph = Graph(module, directions, submodules)
    if "scan_in" not in module.ports:
        raise NetlistError(f"{module.name}: no scan_in port")
    test_mode_net = graph.port_net("test_mode") if "test_mode" in module.ports else None
    chains = {}
    for bit in bits_of("scan_in", module.ports["scan_in"][1]):
        chains[bit] = trace(graph, bit, submodules, summaries, test_mode_net)
    on_chains = {flop for chain in chains.values() for flop in chain.flops}
    # Spare flip-flops stay off the chains, with every input tied.
    loose = [name for name, (master, _) in module.instances.items()
             if FLOP.match(master) and name not in on_chains and not name.startswith("spare_")]
    if loose:
        raise NetlistError(f"{module.name}: {len(loose)} scan flops on no chain, for example {loose[0]}")
    return chains


# REPORT
def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"chain report missing: {error}")
    entries = {}
    for line in lines:
        if not line.strip():
            continue
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise NetlistError(f"{path}: cannot read the line {line!r}")
        number, clock, flops, first, last, end_cell = match.groups()
        entries[int(number)] = {"clock": clock, "flops": int(flops), "first": first.replace("\\", ""),
                                "last": last.replace("\\", ""), "end_cell": end_cell}
    if not entries:
        raise NetlistError(f"{path}: no chains")
    return entries


def chain_number(bit):
    return int(re.search(r"\[(\d+)\]", bit).group(1))


def expected_inversions(entry):
    return (entry["flops"] + (1 if INVERTER.match(entry["end_cell"]) else 0)) % 2


def check_against_report(name, chains, report, through, inner_reports):
    errors = []
    for bit, chain in sorted(chains.items(), key=lambda item: chain_number(item[0])):
        number = chain_number(bit)
        if chain.end != f"scan_out[{number}]":
            errors.append(f"{name} chain {number} ends at {chain.end}")
        if len(chain.clocks) != 1:
            errors.append(f"{name} chain {number} mixes the clocks {', '.join(sorted(chain.clocks))}")
        if number in report:
            entry = report[number]
            own = [flop for flop in chain.flops if "/" not in flop]
            if len(chain.flops) != entry["flops"]:
                errors.append(f"{name} chain {number} has {len(chain.flops)} flops, the report {entry['flops']}")
            if own and (own[0] != entry["first"] or own[-1] != entry["last"]):
                errors.append(f"{name} chain {number} runs from {own[0]} to {own[-1]}, "
                              f"the report from {entry['first']} to {entry['last']}")
            if entry["clock"] and chain.clocks != {entry["clock"]}:
                errors.append(f"{name} chain {number} is clocked by {', '.join(sorted(chain.clocks))}, "
                              f"the report says {entry['clock']}")
            if chain.inversions % 2 != expected_inversions(entry):
                errors.append(f"{name} chain {number} inverts unexpectedly ({chain.inversions} inversions)")
        elif through:
            passed = [instance for instance, _ in chain.instances]
            pins = {pin for _, pin in chain.instances}
            if passed != through or pins != {f"scan_in[{number}]"}:
                errors.append(f"{name} chain {number} passes {passed} on {sorted(pins)}, not {through}")
                continue
            entry = inner_reports.get(number)
            if entry is None:
                errors.append(f"{name} chain {number} is in neither report")
                continue
            if len(chain.flops) != entry["flops"] * len(through):
                errors.append(f"{name} chain {number} has {len(chain.flops)} flops, "
                              f"expected {entry['flops']} in each of {len(through)} instances")
            own = [flop for flop in chain.flops if "/" not in flop]
            if own:
                errors.append(f"{name} chain {number} also holds {len(own)} flops of its own")
            if chain.inversions % 2 != (expected_inversions(entry) * len(through)) % 2:
                errors.append(f"{name} chain {number} inverts unexpectedly ({chain.inversions} inversions)")
        else:
            errors.append(f"{name} chain {number} is not in the report")
    for number in report:
        if f"scan_in[{number}]" not in chains:
            errors.append(f"{name} has no chain {number}, which the report lists")
    return errors


def write_parameters(path, chains):
    ordered = [chains[bit] for bit in sorted(chains, key=chain_number)]
    domains = []
    for chain in ordered:
        clock = next(iter(chain.clocks))
        if clock not in CLOCKS:
            raise NetlistError(f"chains clocked from {clock}, which the bench does not drive")
        domains.append(str(CLOCKS.index(clock)))
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_chains.py from the netlist and the chain reports.\n")
        out.write(f"localparam int CHAINS = {len(ordered)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(c.flops)) for c in ordered)}}};\n")
        out.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(c.inversions % 2) for c in ordered)}}};\n")
        out.write(f"localparam int DOMAIN [CHAINS] = '{{{', '.join(domains)}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist, top last")
    parser.add_argument("--models", action="append", default=[], help="cell model file")
    parser.add_argument("--model-list", help="file naming one cell model file a line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="chain report of the top")
    parser.add_argument("--inner-report", help="chain report of the instances named by --through")
    parser.add_argument("--through", default="", help="instances that every other chain passes, in order")
    parser.add_argument("--parameters", help="bench include to write")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlist:
            modules.update(parse_netlist(path))
        models = list(args.models)
        if args.model_list:
            models += open(args.model_list).read().split()
        directions = parse_directions(models)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        through = [name for name in args.through.split(",") if name]
        report = read_report(args.report)
        inner_report = read_report(args.inner_report) if args.inner_report else {}

        summaries = {}
        submodules = {name: module for name, module in modules.items() if name != args.top}
        for name, module in submodules.items():
            summaries[name] = trace_module(module, directions, {}, {})
            errors = check_against_report(name, summaries[name], inner_report, [], {})
            if errors:
                raise NetlistError("\n".join(errors))
        chains = trace_module(modules[args.top], directions, submodules, summaries)
        errors = check_against_report(args.top, chains, report, through, inner_report)
    except NetlistError as error:
        print(f"SCAN CHAINS FAILED\n{error}")
        return 1

    print(f"{'chain':>5} {'flops':>6} {'inverts':>7}  clock       first / last")
    for bit in sorted(chains, key=chain_number):
        chain = chains[bit]
        print(f"{chain_number(bit):>5} {len(chain.flops):>6} {'yes' if chain.inversions % 2 else 'no':>7}  "
              f"{','.join(sorted(chain.clocks)):<11} {' / '.join(chain.flops[:1] + chain.flops[-1:]) or '-'}")
    try:
        if errors:
            raise NetlistError("\n".join(errors))
        if args.parameters:
            write_parameters(args.parameters, chains)
    except NetlistError as error:
        print(f"SCAN CHAINS FAILED\n{error}")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

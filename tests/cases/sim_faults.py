#!/usr/bin/env python3
"""Write copies of the RTL and of the placed netlists with one planted fault each."""
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"cannot plant the fault: no {what}")
    return changed


def reset_removed(args):
    """The reset of res0_hit taken out of the result port."""
    os.makedirs(args.out, exist_ok=True)
    for path in args.rtl:
        shutil.copy(path, args.out)
    target = os.path.join(args.out, "lpm_egress.v")
    text = open(target).read()
    text = replace_once(text, r"^\s*res0_hit <= 1'b0;\n", "", "reset of res0_hit in lpm_egress.v")
    open(target, "w").write(text)
    print(f"{target}: res0_hit keeps its value through reset")


def settle_removed(args):
    """The lookup request of the reset exchange no longer cleared by a long reset."""
    os.makedirs(args.out, exist_ok=True)
    for path in args.rtl:
        shutil.copy(path, args.out)
    target = os.path.join(args.out, "lpm_reset_bridge.v")
    text = open(target).read()
    text = replace_once(text, r" & ~lookup_reset_age\[LOOKUP_SETTLE-1\]", "",
                        "reset age term of lookup_request in lpm_reset_bridge.v")
    open(target, "w").write(text)
    print(f"{target}: lookup_request is kept through a reset of any length")


def gate_always_on(args):
    """The slice's launch clock gate enabled in every cycle."""
    os.makedirs(args.out, exist_ok=True)
    for path in args.rtl:
        shutil.copy(path, args.out)
    target = os.path.join(args.out, "lpm_slice.v")
    text = open(target).read()
    text = replace_once(text, r"wire(\s+)enable = level_valid\[4\]\[lane\] \| ~reset_n;",
                        r"wire\1enable = 1'b1;", "launch gate enable in lpm_slice.v")
    open(target, "w").write(text)
    print(f"{target}: the launch clock gate runs in every cycle")


def chains_of(args):
    modules = {}
    for path in args.netlist:
        modules.update(scan_chains.parse_netlist(path))
    models = list(args.models)
    if args.model_list:
        models += open(args.model_list).read().split()
    directions = scan_chains.parse_directions(models)
    top = modules[args.top]
    submodules = {name: module for name, module in modules.items() if name != args.top}
    summaries = {name: scan_chains.trace_module(module, directions, {}, {})
                 for name, module in submodules.items()}
    return scan_chains.trace_module(top, directions, submodules, summaries)


def connection(text, instance, pin):
    escaped = re.escape(instance)
    match = re.search(r"(\s\\?" + escaped + r"\s+\([^;]*?\." + pin + r"\()([^)]*)(\))", text)
    if not match:
        sys.exit(f"cannot plant the fault: no pin {pin} on {instance}")
    return match


def set_connection(text, instance, pin, net):
    match = connection(text, instance, pin)
    return text[:match.start(2)] + net + text[match.end(2):]


def scan_cut(args):
    """The scan input of the middle flop of one chain left open."""
    chain = chains_of(args)[f"scan_in[{args.chain}]"]
    flop = chain.flops[len(chain.flops) // 2]
    text = set_connection(open(args.netlist[-1]).read(), flop, "SI", "")
    open(args.out, "w").write(text)
    print(f"{args.out}: chain {args.chain} cut at {flop}, flop {len(chain.flops) // 2 + 1} of {len(chain.flops)}")


def scan_inverted(args):
    """The output driver of one chain turned from a buffer into an inverter, or back."""
    text = open(args.netlist[-1]).read()
    pattern = r"^(\s*)(BUF|INV)x\w+( scan_out_driver_" + str(args.chain) + r" )"
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"cannot plant the fault: no scan_out_driver_{args.chain}")
    cell = "INVx2_ASAP7_75t_R" if match.group(2) == "BUF" else "BUFx2_ASAP7_75t_R"
    text = text[:match.start()] + match.group(1) + cell + match.group(3) + text[match.end():]
    open(args.out, "w").write(text)
    print(f"{args.out}: chain {args.chain} ends in {cell}")


def scan_mixed(args):
    """A lookup flop of chain 8 and a fabric flop of chain 9 exchanged, lengths unchanged."""
    chains = chains_of(args)
    text = open(args.netlist[-1]).read()

    def linked(flops, index):
        previous, flop, following = flops[index - 1], flops[index], flops[index + 1]
        return (connection(text, flop, "SI").group(2) == connection(text, previous, "QN").group(2)
                and connection(text, following, "SI").group(2) == connection(text, flop, "QN").group(2))

    lookup = chains["scan_in[8]"].flops
    fabric = chains["scan_in[9]"].flops
    first = next(index for index in range(len(lookup) // 2, len(lookup) - 1) if linked(lookup, index))
    second = next(index for index in range(len(fabric) // 2, len(fabric) - 1) if linked(fabric, index))
    one, two = lookup[first], fabric[second]
    one_in = connection(text, one, "SI").group(2)
    two_in = connection(text, two, "SI").group(2)
    one_out = connection(text, one, "QN").group(2)
    two_out = connection(text, two, "QN").group(2)
    text = set_connection(text, one, "SI", two_in)
    text = set_connection(text, two, "SI", one_in)
    text = set_connection(text, lookup[first + 1], "SI", two_out)
    text = set_connection(text, fabric[second + 1], "SI", one_out)
    open(args.out, "w").write(text)
    print(f"{args.out}: {one} moved to chain 9 and {two} to chain 8")


def chain_length(args):
    """One chain one flop longer in a copy of the chain report and of the bench parameters."""
    os.makedirs(args.out, exist_ok=True)
    report = open(args.report).read()
    report = replace_once(report, r"^(chain " + str(args.chain) + r" (?:clock \S+ )?flops )(\d+)",
                          lambda match: match.group(1) + str(int(match.group(2)) + 1), f"chain {args.chain} in the report")
    open(os.path.join(args.out, "scan_chains.txt"), "w").write(report)
    parameters = open(args.parameters).read()
    line = re.search(r"^localparam int LENGTH \[CHAINS\] = '\{([^}]*)\};", parameters, re.M)
    if not line:
        sys.exit("cannot plant the fault: no LENGTH in the parameters")
    lengths = [int(value) for value in line.group(1).split(",")]
    lengths[args.chain] += 1
    parameters = parameters.replace(line.group(1), ", ".join(str(value) for value in lengths))
    open(os.path.join(args.out, "scan_chains.svh"), "w").write(parameters)
    print(f"{args.out}: chain {args.chain} given {lengths[args.chain]} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="fault", required=True)

    reset = commands.add_parser("reset_removed")
    reset.add_argument("--out", required=True, help="folder for the RTL copy")
    reset.add_argument("rtl", nargs="+")
    reset.set_defaults(plant=reset_removed)

    settle = commands.add_parser("settle_removed")
    settle.add_argument("--out", required=True, help="folder for the RTL copy")
    settle.add_argument("rtl", nargs="+")
    settle.set_defaults(plant=settle_removed)

    gate = commands.add_parser("gate_always_on")
    gate.add_argument("--out", required=True, help="folder for the RTL copy")
    gate.add_argument("rtl", nargs="+")
    gate.set_defaults(plant=gate_always_on)

    for name, plant in (("scan_cut", scan_cut), ("scan_inverted", scan_inverted), ("scan_mixed", scan_mixed)):
        command = commands.add_parser(name)
        command.add_argument("--netlist", action="append", required=True, help="netlist, the one to change last")
        command.add_argument("--models", action="append", default=[])
        command.add_argument("--model-list")
        command.add_argument("--top", required=True)
        command.add_argument("--chain", type=int, default=3)
        command.add_argument("--out", required=True)
        command.set_defaults(plant=plant)

    length = commands.add_parser("chain_length")
    length.add_argument("--report", required=True)
    length.add_argument("--parameters", required=True)
    length.add_argument("--chain", type=int, default=6)
    length.add_argument("--out", required=True, help="folder for the copies")
    length.set_defaults(plant=chain_length)

    args = parser.parse_args()
    args.plant(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into plain wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True, help="output port (bus) to remove")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    text = open(args.source).read()
    for port in args.port:
        name = re.escape(port)
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + name + r"\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"{args.source}: no output port {port}")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
        module = header.search(text)
        ports = [item.strip() for item in module.group(2).split(",")]
        if port not in ports:
            sys.exit(f"{args.source}: {port} is not in the port list")
        kept = ",\n    ".join(item for item in ports if item != port)
        text = text[: module.start(2)] + "\n    " + kept + text[module.end(2):]
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()

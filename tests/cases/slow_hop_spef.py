#!/usr/bin/env python3
"""Copy a SPEF with the resistance of the net at one instance pin made FACTOR times higher."""

import re
import sys


def main():
    source, target, instance, pin, factor = sys.argv[1:6]
    factor = float(factor)
    lines = open(source).read().split("\n")
    names = {}
    for line in lines:
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2).replace("\\", "")
        if line.startswith("*D_NET"):
            break

    out = []
    block = []
    scaled = 0
    for line in lines:
        if line.startswith("*D_NET"):
            block = [line]
            continue
        if block:
            block.append(line)
            if line.startswith("*END"):
                if any(hits_pin(entry, names, instance, pin) for entry in block if entry.startswith("*I ")):
                    block = scale(block, factor)
                    scaled += 1
                out.extend(block)
                block = []
            continue
        out.append(line)
    if scaled != 1:
        sys.exit(f"{scaled} nets reach {instance}/{pin}, where one was expected")
    open(target, "w").write("\n".join(out))


def hits_pin(entry, names, instance, pin):
    reference = entry.split()[1]
    owner, _, name = reference.rpartition(":")
    return names.get(owner, owner) == instance and name.replace("\\", "") == pin


def scale(block, factor):
    section = None
    scaled = []
    for line in block:
        if line.startswith("*"):
            section = line.split()[0]
        elif section == "*RES" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            line = " ".join(fields)
        scaled.append(line)
    return scaled


if __name__ == "__main__":
    main()

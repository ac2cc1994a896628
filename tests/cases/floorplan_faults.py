#!/usr/bin/env python3
import re
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # A lane 0 bank turned to face away from its channel
    bank = re.search(r"(- levels\\\[1\\\]\.u_level\.lanes\\\[0\\\]\.banks\\\[1\\\]\.u_sram\.u_ram fakeram_256x64 \+ FIXED \( \d+ \d+ \)) N ;", text)
    write(folder, "macro_turned.def", text.replace(bank.group(0), bank.group(1) + " FN ;"))

    # A hop input moved to the east edge
    pin = re.search(r"(- in_key0\[5\] .*?\+ FIXED \( )(\d+)( \d+ \) \w+ ;)", text, re.S)
    write(folder, "pin_side.def", text.replace(pin.group(0), pin.group(1) + "155832" + pin.group(3)))

    # A scan input left open, which cuts its chain
    link = re.search(r"( \( \S+ SI \))( \+ USE SIGNAL ;)", text)
    write(folder, "chain_cut.def", text.replace(link.group(0), link.group(2), 1))

    # A cell moved into the first channel of the upper row
    cell = re.search(r"(- _\d+_ \w+ \+ PLACED \( )(\d+) (\d+)( \) \w+ ;)", text)
    write(folder, "channel_cell.def", text.replace(cell.group(0), cell.group(1) + "18036 130140" + cell.group(4), 1))


def write(folder, name, text):
    with open(f"{folder}/{name}", "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()

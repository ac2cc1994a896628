#!/usr/bin/env python3
import re
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2]
    text = open(source).read()
    nets_start = re.search(r"^NETS \d+ ;", text, re.M).end()
    head, nets = text[:nets_start], text[nets_start:]

    # An inverter's input taken off its tie net and left open
    pin = re.search(r" \( (spare_r\d+c\d+_inv_0) A \)", nets)
    write(folder, "input_cut.def", head + nets.replace(pin.group(0), "", 1))

    # A NOR input moved from its tie net onto a net of the design
    pin = re.search(r" \( (spare_r\d+c\d+_nor2_0) A \)", nets)
    logic = re.search(r"^\s*- (?!spare_)\S+ \( (?!PIN)\S+ \S+ \)", nets, re.M)
    moved = nets.replace(pin.group(0), "", 1)
    moved = moved.replace(logic.group(0), logic.group(0) + pin.group(0), 1)
    write(folder, "input_on_logic.def", head + moved)

    # A NAND output joined to a net of the design
    output = f" ( {pin.group(1).replace('nor2', 'nand2')} Y )"
    write(folder, "output_used.def", head + nets.replace(logic.group(0), logic.group(0) + output, 1))

    # Every spare renamed, as in a layout built without them
    write(folder, "no_spares.def", text.replace("spare_", "extra_"))


def write(folder, name, text):
    with open(f"{folder}/{name}", "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import re
import sys


def main():
    source, folder, register = sys.argv[1], sys.argv[2], sys.argv[3]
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

    # Every group with a spare near a port register moved 80 um along x, towards the middle of the die
    write(folder, "group_moved.def", move_groups(text, register))


def move_groups(text, register):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    width = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (\d+) ", text, re.M).group(1))
    place = re.compile(r"^(\s*- (\S+) \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \).*)$", re.M)
    places = {match.group(2).replace("\\", ""): (int(match.group(3)), int(match.group(4)))
              for match in place.finditer(text)}
    target = next((places[name] for name in places if re.fullmatch(re.escape(register) + r"(\$_\w+)?", name)), None)
    if target is None:
        sys.exit(f"no placed register {register}")
    reach = 35 * units
    groups = {re.match(r"spare_([^_]+)_", name).group(1) for name, (x, y) in places.items()
              if name.startswith("spare_") and abs(x - target[0]) + abs(y - target[1]) <= reach}
    if not groups:
        sys.exit(f"no spare group near {register}")
    print(f"group_moved: {' '.join(sorted(groups))} moved from near {register}")

    def moved(match):
        name = match.group(2).replace("\\", "")
        group = re.match(r"spare_([^_]+)_", name)
        if not group or group.group(1) not in groups:
            return match.group(0)
        x = int(match.group(3))
        x += 80 * units if x < width / 2 else -80 * units
        return f"{match.group(1)}{x} {match.group(4)}{match.group(5)}"

    return place.sub(moved, text)


def write(folder, name, text):
    with open(f"{folder}/{name}", "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import fnmatch
import re
import statistics
import sys

# Interfaces in the order of the interface specification. Every signal pin must match one.
INTERFACES = [
    ("Request", ["req_*"]),
    ("Response", ["rsp_*"]),
    ("Management", ["mgmt_*"]),
    ("L2 reload", ["l2_*"]),
    ("R/C stores", ["rc_*"]),
    ("Snoops", ["snp_*"]),
    ("AHB-Lite", ["ahb_*"]),
    ("Clocks and resets", ["clk", "rst_n", "hclk", "hresetn"]),
    ("Test", ["test_mode", "scan_en", "scan_in*", "scan_out*"]),
]
EDGES = ["west", "east", "south", "north"]
SINGLES = ["clk", "rst_n", "hclk", "hresetn", "test_mode", "scan_en"]

# DEF ORIENTATIONS
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_pins(path):
    units = None
    die = None
    pins = []
    in_pins = False
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in text:
        words = line.split()
        if not words:
            continue
        if not in_pins:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif words[0] == "PINS":
                in_pins = True
            elif words[0] in ("SPECIALNETS", "NETS") or words[:2] == ["END", "DESIGN"]:
                break
            continue
        if words[:2] == ["END", "PINS"]:
            break
        if words[0] == "-":
            pin = {"name": words[1], "use": "SIGNAL", "direction": "", "ports": [{"shapes": [], "at": None}]}
            pins.append(pin)
        elif not pins:
            continue
        pin = pins[-1]
        port = pin["ports"][-1]
        for keyword, value in re.findall(r"\+ (USE|DIRECTION) (\w+)", line):
            pin[keyword.lower()] = value
        if re.search(r"\+ PORT\b", line) and (port["shapes"] or port["at"]):
            port = {"shapes": [], "at": None}
            pin["ports"].append(port)
        shape = re.search(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if shape:
            port["shapes"].append((shape.group(1), *[int(value) for value in shape.groups()[1:]]))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if place:
            port["at"] = (int(place.group(1)), int(place.group(2)), place.group(3))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not in_pins:
        fail(f"{path} has no PINS section")
    if not pins:
        fail(f"{path} has no pins")
    return units, [value / units for value in die], pins, path


# Pin shapes in microns, placed on the die
def shapes_of(pin, units):
    boxes = []
    for port in pin["ports"]:
        if port["at"] is None:
            fail(f"pin {pin['name']} is not placed")
        x, y, orient = port["at"]
        if orient not in ORIENT:
            fail(f"pin {pin['name']} has an unknown orientation {orient}")
        for layer, x1, y1, x2, y2 in port["shapes"]:
            ax, ay = ORIENT[orient](x1, y1)
            bx, by = ORIENT[orient](x2, y2)
            boxes.append((layer, (x + min(ax, bx)) / units, (y + min(ay, by)) / units,
                          (x + max(ax, bx)) / units, (y + max(ay, by)) / units))
    if not boxes:
        fail(f"pin {pin['name']} has no shape")
    return boxes


# Nearest edge, and the position along it
def edge_of(box, die):
    centre_x = (box[1] + box[3]) / 2
    centre_y = (box[2] + box[4]) / 2
    distances = [centre_x - die[0], die[2] - centre_x, centre_y - die[1], die[3] - centre_y]
    nearest = distances.index(min(distances))
    return EDGES[nearest], centre_y if nearest < 2 else centre_x


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# Every pin of both DEFs, with its direction, use and placed shapes
def compare(units, die, pins, other):
    other_units, other_die, other_pins, other_path = other
    faults = []
    if die != other_die:
        faults.append(f"die {die} differs from {other_die}")
    mine = {pin["name"]: pin for pin in pins}
    theirs = {pin["name"]: pin for pin in other_pins}
    for name in sorted(set(mine) | set(theirs)):
        if name not in theirs or name not in mine:
            faults.append(f"pin {name} is only in {'this' if name in mine else 'the other'} DEF")
            continue
        a, b = mine[name], theirs[name]
        if (a["direction"], a["use"]) != (b["direction"], b["use"]):
            faults.append(f"pin {name} is {a['direction']} {a['use']}, not {b['direction']} {b['use']}")
        if sorted(shapes_of(a, units)) != sorted(shapes_of(b, other_units)):
            faults.append(f"pin {name} differs in its shapes")
    order = [pin["name"] for pin in pins]
    if not faults and order != [pin["name"] for pin in other_pins]:
        faults.append("the pins are listed in another order")
    for fault in faults:
        print(f"pin_table: {fault}")
    if faults:
        print(f"pin_table: FAIL, {len(faults)} differences against {other_path}")
        return 1
    print(f"pin_table: PASS, all {len(pins)} pins equal those of {other_path}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF, FLOW_OUT/final.def")
    parser.add_argument("--compare", metavar="DEF", help="a DEF whose pins must equal these, shape for shape")
    args = parser.parse_args()
    units, die, pins, path = read_pins(args.def_file)
    if args.compare:
        return compare(units, die, pins, read_pins(args.compare))

    # SIGNAL PINS BY INTERFACE
    groups = {name: [] for name, _ in INTERFACES}
    supplies = {}
    for pin in pins:
        boxes = shapes_of(pin, units)
        if pin["use"] in ("POWER", "GROUND"):
            supplies[pin["name"]] = (pin["use"], boxes)
            continue
        base = pin["name"].split("[")[0]
        interface = next((name for name, patterns in INTERFACES
                          if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)), None)
        if interface is None:
            fail(f"pin {pin['name']} belongs to no interface")
        if len(boxes) != 1:
            fail(f"signal pin {pin['name']} has {len(boxes)} shapes, expected one")
        edge, position = edge_of(boxes[0], die)
        groups[interface].append((pin["name"], pin["direction"], boxes[0][0], edge, position))

    rows = []
    for name, _ in INTERFACES:
        members = groups[name]
        if not members:
            fail(f"no pins of the {name} interface")
        edges = sorted({member[3] for member in members}, key=EDGES.index)
        if len(edges) > 1:
            fail(f"the {name} interface lies on the {' and '.join(edges)} edges")
        layers = sorted({member[2] for member in members})
        inputs = sum(member[1] == "INPUT" for member in members)
        outputs = sum(member[1] == "OUTPUT" for member in members)
        positions = sorted(member[4] for member in members)
        steps = [b - a for a, b in zip(positions, positions[1:])]
        axis = "y" if edges[0] in ("west", "east") else "x"
        rows.append([name, " and ".join(edges), ", ".join(layers), f"{inputs} / {outputs}",
                     f"{axis} {positions[0]:.3f} to {positions[-1]:.3f}",
                     f"{min(steps):.3f}" if steps else "-",
                     f"{statistics.median(steps):.3f}" if steps else "-"])

    print(f"Pins of ``{path}``, a die of {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um.")
    print()
    print(rst_table(["Interface", "Edge", "Layer", "In / out", "Span (um)", "Min pitch", "Median pitch"], rows))

    # CLOCK, RESET AND TEST-MODE PINS
    placed = {member[0]: member for members in groups.values() for member in members}
    rows = []
    for name in SINGLES:
        if name not in placed:
            fail(f"pin {name} is missing")
        _, direction, layer, edge, position = placed[name]
        axis = "y" if edge in ("west", "east") else "x"
        rows.append([f"``{name}``", edge, layer, f"{axis} {position:.3f}"])
    print()
    print(rst_table(["Pin", "Edge", "Layer", "Centre (um)"], rows))

    # SUPPLY PINS
    if set(supplies) != {"VDD", "VSS"}:
        fail(f"supply pins {sorted(supplies)}, expected VDD and VSS")
    rows = []
    for net in ("VDD", "VSS"):
        use, boxes = supplies[net]
        layers = sorted({box[0] for box in boxes})
        widths = {round(box[3] - box[1], 3) for box in boxes}
        vertical = all(box[4] - box[2] > box[3] - box[1] for box in boxes)
        centres = sorted((box[1] + box[3]) / 2 if vertical else (box[2] + box[4]) / 2 for box in boxes)
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        low = min(box[2] if vertical else box[1] for box in boxes)
        high = max(box[4] if vertical else box[3] for box in boxes)
        axis = "x" if vertical else "y"
        rows.append([net, ", ".join(layers), "vertical" if vertical else "horizontal", len(boxes),
                     ", ".join(f"{width:g}" for width in sorted(widths)),
                     ", ".join(f"{step:g}" for step in sorted(steps)) or "-",
                     f"{axis} {centres[0]:.3f} to {centres[-1]:.3f}",
                     f"{low:.3f} to {high:.3f}"])
    print()
    print(rst_table(["Net", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)", "Centres (um)", "Length (um)"], rows))


if __name__ == "__main__":
    sys.exit(main())

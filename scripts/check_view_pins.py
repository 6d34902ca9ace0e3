#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# DEF orientations as maps of a pin's own coordinates
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_lef(path, units):
    """The one macro of an abstract: size, pins with use and shapes, obstructions by layer."""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = words[1]
            section = "pin"
            macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value) * units) for value in words[-4:])
            if section == "pin":
                macro["pins"][pin]["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
        elif words[0] == "POLYGON":
            sys.exit("view_pins: %s has a polygon, which this check does not read" % path)
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs":
            section = None
    return macro


def read_def(path):
    """Units, die and the placed shapes of every pin; reading stops at the end of PINS."""
    design = {"units": 1000, "pins": {}}
    text = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (values[0], values[1], values[2], values[3])
            elif line.startswith("PINS"):
                text = []
            elif line.startswith("END PINS"):
                break
            else:
                text.append(line)
    for entry in "".join(text).split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        ports = []
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                if shapes:
                    ports.append(shapes)
                shapes = []
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                shapes.append([layer, [int(value) for value in words[index:index + 4]], None])
                index += 3
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 1]), int(words[index + 2]), words[index + 3])
                for shape in shapes:
                    shape[2] = place
                index += 3
            index += 1
        ports.append(shapes)
        placed = []
        for port in ports:
            for layer, box, place in port:
                if place is None:
                    sys.exit("view_pins: pin %s is not placed in the DEF" % name)
                x, y, orientation = place
                corners = [ORIENTATIONS[orientation](box[0], box[1]), ORIENTATIONS[orientation](box[2], box[3])]
                xs = [corner[0] + x for corner in corners]
                ys = [corner[1] + y for corner in corners]
                placed.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        design["pins"][name] = placed
    return design


def read_layer_map(path):
    """NAME : LAYER/DATATYPE pairs of a KLayout technology file."""
    text = open(path).read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    arguments = parser.parse_args()
    faults = []

    design = read_def(arguments.def_path)
    units = design["units"]
    macro = read_lef(arguments.lef, units)
    layers = read_layer_map(arguments.lyt)

    # OUTLINE
    die = design["die"]
    if macro["size"] != (die[2] - die[0], die[3] - die[1]):
        faults.append("LEF size %s is not the DEF die %s" % (macro["size"], die))

    # PINS AGAINST THE DEF
    lef_pins = macro["pins"]
    def_pins = design["pins"]
    for own, other, first, second in ((def_pins, lef_pins, "DEF", "LEF"), (lef_pins, def_pins, "LEF", "DEF")):
        missing = sorted(set(own) - set(other))
        if missing:
            faults.append("%d pins of the %s are not in the %s, first %s" % (len(missing), first, second, missing[0]))
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes = sorted(lef_pins[name]["shapes"])
        def_shapes = sorted(def_pins[name])
        if lef_shapes == def_shapes:
            continue
        if [layer for layer, box in lef_shapes] != [layer for layer, box in def_shapes]:
            faults.append("pin %s is on %s in the LEF and on %s in the DEF" % (
                name, " ".join(sorted({layer for layer, box in lef_shapes})),
                " ".join(sorted({layer for layer, box in def_shapes}))))
        else:
            faults.append("pin %s has moved: %s in the LEF, %s in the DEF" % (name, lef_shapes[0][1], def_shapes[0][1]))

    # SUPPLY PINS AND OBSTRUCTIONS
    # The parent joins VDD and VSS on the layer of their pins, so no obstruction may cover them there.
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    if sorted(pin["use"] for pin in supplies.values()) != ["GROUND", "POWER"]:
        faults.append("the LEF has supply pins %s, not one power and one ground pin" % sorted(supplies))
    supply_layers = sorted({layer for pin in supplies.values() for layer, box in pin["shapes"]})
    for name, pin in sorted(supplies.items()):
        covered = [layer for layer, box in pin["shapes"]
                   if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                          for other in macro["obstructions"].get(layer, []))]
        if covered:
            faults.append("supply pin %s: %d of its %d shapes lie under an obstruction of %s" % (
                name, len(covered), len(pin["shapes"]), " ".join(sorted(set(covered)))))

    # GDS
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    scale = units * layout.dbu

    def to_def(box):
        return (round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))

    outline = layers.get("DIEAREA")
    outline_shapes = [to_def(shape.bbox()) for shape in top.shapes(layout.layer(*outline)).each()] if outline else []
    if outline_shapes != [die]:
        faults.append("the GDS outline %s is not the DEF die %s" % (outline_shapes, die))

    pin_boxes = {}
    labels = {}
    for name in {layer for pin in lef_pins.values() for layer, box in pin["shapes"]}:
        if name + ".PIN" not in layers:
            faults.append("the technology file has no pin layer for %s" % name)
            continue
        pin_boxes[name] = {to_def(shape.bbox()) for shape in top.shapes(layout.layer(*layers[name + ".PIN"])).each()}
        for shape in top.shapes(layout.layer(*layers[name + ".LABEL"])).each(db.Shapes.STexts):
            point = shape.text.trans.disp
            labels.setdefault(shape.text.string, []).append((name, round(point.x * scale), round(point.y * scale)))
    gds_pins = 0
    for name, pin in sorted(lef_pins.items()):
        found = [(layer, box) for layer, box in pin["shapes"] if box in pin_boxes.get(layer, ())]
        if len(found) < len(pin["shapes"]):
            faults.append("pin %s: %d of its %d shapes are not pin shapes of the GDS" % (
                name, len(pin["shapes"]) - len(found), len(pin["shapes"])))
            continue
        labelled = any(layer == label[0] and box[0] <= label[1] <= box[2] and box[1] <= label[2] <= box[3]
                       for layer, box in pin["shapes"] for label in labels.get(name, []))
        if not labelled:
            faults.append("pin %s has no label of its name on its shapes in the GDS" % name)
            continue
        gds_pins += 1

    # Nothing but the supply pins may lie on their layer, or its obstruction could not be left out.
    for layer in supply_layers:
        metal = db.Region(top.begin_shapes_rec(layout.layer(*layers[layer])))
        pins = db.Region()
        for pin in supplies.values():
            for shape_layer, box in pin["shapes"]:
                if shape_layer == layer:
                    pins.insert(db.Box(*[round(value / scale) for value in box]))
        outside = metal - pins
        if not outside.is_empty():
            faults.append("%s holds metal outside the supply pins, over %s" % (layer, to_def(outside.bbox())))

    # OBSTRUCTIONS BY LAYER
    # Every other routing layer that holds metal is blocked over that metal.
    for layer in sorted(name for name in layers if re.fullmatch(r"M\d+", name)):
        if layer in supply_layers:
            continue
        extent = top.dbbox(layout.layer(*layers[layer]))
        if extent.empty():
            continue
        extent = (round(extent.left * units), round(extent.bottom * units), round(extent.right * units), round(extent.top * units))
        covered = any(box[0] <= extent[0] and box[1] <= extent[1] and box[2] >= extent[2] and box[3] >= extent[3]
                      for box in macro["obstructions"].get(layer, []))
        if not covered:
            faults.append("%s holds metal over %s that no obstruction of the LEF covers" % (layer, extent))

    signal = [name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    print("view_pins: LEF %s, %d signal pins on %s, supply pins %s on %s, obstructions on %s" % (
        macro.get("name"), len(signal),
        " ".join(sorted({layer for name in signal for layer, box in lef_pins[name]["shapes"]})),
        " ".join(sorted(supplies)), " ".join(supply_layers), " ".join(macro["obstructions"])))
    print("view_pins: DEF %d pins, GDS %d of the LEF's %d pins found with shape and label" % (
        len(def_pins), gds_pins, len(lef_pins)))
    for fault in faults[:40]:
        print("view_pins: FAULT " + fault)
    if len(faults) > 40:
        print("view_pins: FAULT and %d more" % (len(faults) - 40))
    print("view_pins: %s, %d faults" % ("FAIL" if faults else "PASS", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

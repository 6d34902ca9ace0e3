#!/usr/bin/env python3
import argparse
import re
import sys

UTILIZATION = 0.66
ASPECT = 1.6
CHAINS = 16
EDGES = {"left": ("req_", "rsp_", "mgmt_"), "right": ("l2_", "rc_", "snp_")}
SOUTH = ("ahb_", "clk", "rst_n", "hclk", "hresetn", "test_mode", "scan_en", "scan_in", "scan_out")
ORIENTATIONS = {"N", "FN"}  # R0 and MY
TOP_SIGNAL_LAYER = 7
SLVT_SHARE = 0.25
LEVEL = "hron_mmu"


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        width = int(count_x) * int(step_x) if int(count_x) > 1 else 54
        design["rows"].append((int(x) / scale, int(y) / scale, (int(x) + width) / scale, (int(y) + 270) / scale))
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in block.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][name] = (master, None, None, None)
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in block.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if match and place:
            design["pins"][match.group(1)] = (int(place.group(1)) / scale, int(place.group(2)) / scale,
                                              layer.group(1) if layer else "")
    design["regions"] = {}
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if block:
        for entry in block.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                design["regions"][name.group(1)] = [tuple(int(value) / scale for value in box) for box in boxes]
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if block:
        for entry in block.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+", 1)[0])
            layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
            design["nets"][match.group(1)] = {"pins": connections, "layers": layers}
    return design


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


# The outline as the floorplan made it, before placement adds cells: 1.6:1 and 66% of cells,
# taps left out, and macros over the core.
def check_start(design, masters, flow_text, failures):
    if not design["rows"]:
        failures.append("floorplan: no placement rows")
        return
    core = core_box(design)
    width = core[2] - core[0]
    height = core[3] - core[1]
    if abs(width / height - ASPECT) > 0.01 * ASPECT:
        failures.append("floorplan: core is %.2f x %.2f um, %.3f:1 and not %.1f:1" % (width, height, width / height, ASPECT))
    area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master not in masters or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        size = masters[master]["size"]
        area += size[0] * size[1]
    utilization = area / (width * height)
    print("floorplan: %.2f x %.2f um core (%.3f:1), start utilization %.1f%%" % (width, height, width / height, 100 * utilization))

    # Once a level's outline is frozen, it is held to the frozen size, and the start
    # utilization of a later netlist is reported, since the outline no longer follows it.
    outlines = re.search(r"set frozen_outlines \{(.*)\}\s*$", flow_text, re.M)
    frozen = re.findall(r"(\w+) \{([\d.]+) ([\d.]+)\}", outlines.group(1)) if outlines else []
    frozen = {level: (float(width), float(height)) for level, width, height in frozen}
    if LEVEL in frozen:
        frozen_width, frozen_height = frozen[LEVEL]
        if abs(width - frozen_width) > 0.01 or abs(height - frozen_height) > 0.01:
            failures.append("floorplan: core is %.2f x %.2f um, not the frozen %.2f x %.2f um" % (width, height, frozen_width, frozen_height))
        else:
            print("floorplan: the frozen outline of %s; start utilization %.1f%% of this netlist" % (LEVEL, 100 * utilization))
            return
    if abs(utilization - UTILIZATION) > 0.005:
        failures.append("floorplan: start utilization %.1f%%, not %.0f%%" % (100 * utilization, 100 * UTILIZATION))


def check(design, masters, flow_text, failures):
    die = design["die"]
    rows = design["rows"]
    if not rows:
        failures.append("no placement rows")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # OUTLINE AND UTILIZATION
    if abs(core_width / core_height - ASPECT) > 0.03 * ASPECT:
        failures.append("core is %.1f x %.1f um, not %.1f:1" % (core_width, core_height, ASPECT))
    setting = re.search(r"set utilization ([\d.]+)", flow_text)
    if not setting or abs(float(setting.group(1)) - UTILIZATION) > 1e-6:
        failures.append("the floorplan does not size the core for %.0f%% utilization" % (100 * UTILIZATION))
    macros = []
    area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master not in masters:
            failures.append("%s: master %s is in no LEF" % (name, master))
            continue
        if x is None:
            failures.append("%s is not placed" % name)
            continue
        cls = masters[master]["class"]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if cls.startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP")):
            continue
        area += width * height
        if cls.startswith("BLOCK"):
            macros.append((name, master, (x, y, x + width, y + height), orient))
    utilization = area / (core_width * core_height)
    print("utilization %.1f%% of a %.2f x %.2f um core, %d macros" % (100 * utilization, core_width, core_height, len(macros)))

    # THRESHOLD MIX
    logic = [master for master, *_rest in design["components"].values()
             if master in masters and not masters[master]["class"].startswith("BLOCK")
             and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    print("threshold mix: %d of %d cells SLVT (%.1f%%)" % (slvt, len(logic), 100.0 * slvt / max(len(logic), 1)))
    if slvt > SLVT_SHARE * len(logic):
        failures.append("%.1f%% of the cells are SLVT, over %.0f%%" % (100.0 * slvt / len(logic), 100 * SLVT_SHARE))
    if not UTILIZATION - 0.01 <= utilization <= 0.80:
        failures.append("utilization %.1f%% lies outside 65 to 80%%" % (100 * utilization))

    # MACROS: ORIENTATION, CORE, OVERLAP, KEEP-OUT
    halo = re.search(r"-halo_width_x ([\d.]+)\s+-halo_width_y ([\d.]+)", flow_text)
    if not halo:
        failures.append("the flow sets no macro halo on the rows")
        halo_x = halo_y = 0.0
    else:
        halo_x, halo_y = float(halo.group(1)), float(halo.group(2))
    for name, master, box, orient in macros:
        if orient not in ORIENTATIONS:
            failures.append("%s stands %s, not upright (R0) or mirrored (MY)" % (name, orient))
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 0.05 or box[3] > core[3] + 0.05:
            failures.append("%s lies outside the core" % name)
    for i, (name, _, box, _) in enumerate(macros):
        for other, _, second, _ in macros[i + 1:]:
            if box[0] < second[2] and second[0] < box[2] and box[1] < second[3] and second[1] < box[3]:
                failures.append("%s overlaps %s" % (name, other))
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or master not in masters or masters[master]["class"].startswith("BLOCK"):
            continue
        width, height = masters[master]["size"]
        for macro, _, box, _ in macros:
            if (x < box[2] + halo_x - 1e-3 and x + width > box[0] - halo_x + 1e-3 and
                    y < box[3] + halo_y - 1e-3 and y + height > box[1] - halo_y + 1e-3):
                intruders += 1
                if intruders <= 5:
                    failures.append("%s lies in the keep-out of %s" % (name, macro))
                break
    if intruders > 5:
        failures.append("%d cells in all lie in macro keep-outs" % intruders)

    # PINS BY EDGE
    for pin, (x, y, layer) in design["pins"].items():
        base = pin.split("[")[0]
        if base in ("VDD", "VSS"):
            continue
        if abs(x - die[0]) < 1.0:
            edge = "left"
        elif abs(x - die[2]) < 1.0:
            edge = "right"
        elif abs(y - die[1]) < 1.0:
            edge = "bottom"
        else:
            edge = "top"
        if base.startswith(EDGES["left"]):
            wanted = "left"
        elif base.startswith(EDGES["right"]):
            wanted = "right"
        elif base.startswith(SOUTH):
            wanted = "bottom"
        else:
            failures.append("pin %s has no edge in the plan" % pin)
            continue
        if edge != wanted:
            failures.append("pin %s is on the %s edge, not the %s" % (pin, edge, wanted))

    # SCAN CHAINS
    nets = design["nets"]
    by_pin = {}
    for net, body in nets.items():
        for inst, pin in body["pins"]:
            by_pin[(inst, pin)] = net
    flops = {name for name, (master, *_rest) in design["components"].items() if master.startswith("SDFH")}

    # Repair may put buffers or inverters between a flop and the next scan input: look through them.
    def reach(net):
        found = []
        port = False
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited or current not in nets:
                continue
            visited.add(current)
            for inst, pin in nets[current]["pins"]:
                if inst == "PIN":
                    port = port or pin.startswith("scan_out")
                    continue
                master = design["components"][inst][0]
                if pin == "SI" and inst in flops:
                    found.append(inst)
                elif pin == "D" and master.startswith("DLL"):
                    found.append(inst)
                elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    queue.append(by_pin.get((inst, "Y")))
        return found, visited

    seen = set()
    lengths = []
    for index in range(CHAINS):
        net = by_pin.get(("PIN", "scan_in[%d]" % index))
        count = 0
        ended = False
        while net is not None and count <= len(flops):
            following, visited = reach(net)
            if any(("PIN", "scan_out[%d]" % index) in nets[item]["pins"] for item in visited if item in nets):
                ended = not following
                break
            if len(following) != 1:
                break
            inst = following[0]
            if inst in flops:
                if inst in seen:
                    break
                seen.add(inst)
                count += 1
                net = by_pin.get((inst, "QN"))
            else:
                net = by_pin.get((inst, "Q"))
        if not ended:
            failures.append("scan chain %d does not run from scan_in[%d] to scan_out[%d]" % (index, index, index))
        lengths.append(count)
    print("scan chains: " + " ".join(str(length) for length in lengths))
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append("scan chains hold %d to %d flops, more than one apart" % (min(lengths), max(lengths)))
    if len(seen) != len(flops):
        failures.append("%d of %d scan flops are on no chain" % (len(flops) - len(seen), len(flops)))

    # ROUTING LAYERS
    tops = re.findall(r"(?:-signal|-clock) M\d+-M(\d+)|-top_routing_layer M(\d+)", flow_text)
    if not tops:
        failures.append("the flow sets no top routing layer")
    for pair in tops:
        layer = int(pair[0] or pair[1])
        if layer > TOP_SIGNAL_LAYER:
            failures.append("the flow routes signals up to M%d" % layer)
    for net, body in nets.items():
        high = [layer for layer in body["layers"] if int(layer[1:]) > TOP_SIGNAL_LAYER]
        if high:
            failures.append("net %s is routed on %s" % (net, " ".join(sorted(high))))


# PIN PLAN
# Every pin where the plan put it, on its layer, and each group in plan order along its edge
# with no pin of another group among its own.
def check_pin_plan(design, plan_file, failures):
    plan = []
    for line in open(plan_file).read().splitlines()[1:]:
        pin, group, edge, layer, x, y = line.split(",")
        plan.append((pin, group, edge, layer, float(x), float(y)))
    if not plan:
        failures.append("pin plan %s lists no pins" % plan_file)
        return
    pins = {name.replace("\\", ""): place for name, place in design["pins"].items()}
    moved = 0
    for pin, group, edge, layer, x, y in plan:
        if pin not in pins:
            failures.append("pin %s of the plan is not in the layout" % pin)
            continue
        placed_x, placed_y, placed_layer = pins[pin]
        if placed_layer != layer:
            failures.append("pin %s is on %s, not %s as planned" % (pin, placed_layer, layer))
        elif abs(placed_x - x) > 0.13 or abs(placed_y - y) > 0.13:
            moved += 1
            if moved <= 5:
                failures.append("pin %s is at (%.3f, %.3f), not at (%.3f, %.3f) as planned" % (pin, placed_x, placed_y, x, y))
    extra = sorted(set(pins) - {entry[0] for entry in plan} - {"VDD", "VSS"})
    if extra:
        failures.append("%d pins have no plan, such as %s" % (len(extra), extra[0]))
    groups = {}
    for pin, group, edge, layer, x, y in plan:
        if pin in pins:
            along = pins[pin][1] if edge in ("left", "right") else pins[pin][0]
            groups.setdefault((group, edge), []).append((along, pin))
    for (group, edge), members in groups.items():
        positions = [along for along, _ in members]
        if positions != sorted(positions):
            failures.append("group %s is not in bit order along the %s edge" % (group, edge))
        low, high = min(positions), max(positions)
        for (other, other_edge), others in groups.items():
            if other != group and other_edge == edge and any(low < along < high for along, _ in others):
                failures.append("group %s has pins of group %s among its own" % (group, other))
    print("pin plan: %d pins in %d groups, %d off the plan" % (len(plan), len(groups), moved))


# TILES AT GLOBAL PLACEMENT
# Each tile's registers beside its two SLB macros, and the thread band at most 70% full.
TILE_DISTANCE_UM = 30.0
THREAD_BAND_DENSITY = 0.70


def check_tiles(design, masters, failures):
    regions = design.get("regions", {})
    tiles = sorted((name for name in regions if name.startswith("tile_")), key=lambda name: int(name[5:]))
    if not tiles:
        failures.append("the placed layout holds no tile regions")
        return
    band_east = max(box[2] for name in tiles for box in regions[name])
    core = core_box(design)
    for name in tiles:
        thread = int(name[5:])
        registers = [(x, y) for component, (master, x, y, _) in design["components"].items()
                     if x is not None and master.startswith("SDFH")
                     and component.replace("\\", "").startswith("g_thread[%d]." % thread)]
        macros = [(x, y, masters[master]["size"]) for component, (master, x, y, _) in design["components"].items()
                  if master == "fakeram_32x46" and component.replace("\\", "").startswith("g_thread[%d]." % thread)]
        if not registers or len(macros) != 2:
            failures.append("tile %d: %d registers and %d SLB macros found" % (thread, len(registers), len(macros)))
            continue
        centre = (sum(x for x, _ in registers) / len(registers), sum(y for _, y in registers) / len(registers))
        macro_centre = (sum(x + size[0] / 2 for x, _, size in macros) / 2, sum(y + size[1] / 2 for _, y, size in macros) / 2)
        distance = abs(centre[0] - macro_centre[0]) + abs(centre[1] - macro_centre[1])
        farthest = max(abs(x - macro_centre[0]) + abs(y - macro_centre[1]) for x, y in registers)
        print("tile %d: %d registers, centre %.1f um from its macros, farthest %.1f um" % (thread, len(registers), distance, farthest))
        if distance > TILE_DISTANCE_UM:
            failures.append("tile %d lies %.1f um from its macros, over %.0f um" % (thread, distance, TILE_DISTANCE_UM))
    rows = sum(max(0.0, min(row[2], band_east) - row[0]) * (row[3] - row[1]) for row in design["rows"] if row[0] < band_east)
    cells = 0.0
    for component, (master, x, y, _) in design["components"].items():
        if x is None or master not in masters or masters[master]["class"].startswith("BLOCK") or master.startswith("TAPCELL"):
            continue
        width, height = masters[master]["size"]
        if core[0] <= x + width / 2 < band_east:
            cells += width * height
    density = cells / max(rows, 1e-9)
    print("thread band: x %.1f to %.1f um, %.1f%% dense at global placement" % (core[0], band_east, 100 * density))
    if density > THREAD_BAND_DENSITY:
        failures.append("the thread band is %.1f%% dense, over %.0f%%" % (100 * density, 100 * THREAD_BAND_DENSITY))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="placed or final layout")
    parser.add_argument("--floorplan", help="layout as the floorplan left it")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow's stage scripts")
    parser.add_argument("--level", default="hron_mmu")
    parser.add_argument("--pin-plan", help="the level's pin plan (CSV)")
    parser.add_argument("--global-place", help="layout at global placement, with its regions")
    args = parser.parse_args()
    global LEVEL
    LEVEL = args.level
    flow_text = ""
    for stage in ("floorplan", "place", "cts", "route", "eco"):
        flow_text += open("%s/%s.tcl" % (args.flow, stage)).read()
    masters = read_lefs(args.lefs.split())
    failures = []
    if args.floorplan:
        check_start(read_def(args.floorplan), masters, flow_text, failures)
    if args.def_file:
        check(read_def(args.def_file), masters, flow_text, failures)
    if args.pin_plan:
        if args.def_file:
            check_pin_plan(read_def(args.def_file), args.pin_plan, failures)
        else:
            failures.append("a pin plan needs the final layout")
    if args.global_place:
        check_tiles(read_def(args.global_place), masters, failures)
    if not args.floorplan and not args.def_file:
        failures.append("no layout given")
    for failure in failures:
        print("FAIL " + failure)
    print("check_floorplan: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

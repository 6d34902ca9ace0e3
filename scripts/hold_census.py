#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# The ECO stage prefixes its own repair buffers (eco1_hold<N>).
HOLD_NAME = re.compile(r"(eco\d+_)?hold\d+$")
PORT_BUFFER_NAME = re.compile(r"input\d+$")
LOCKUP_NAME = re.compile(r"scan_lockup_\d+$")
CLOCK_PORTS = ("clk", "hclk")
KIT_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")] + \
    ["fakeram_256x64.lef", "fakeram_32x46.lef"]
# Tap cells are left out of the cell area, as the sign-off area figure does.
AREA_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")

# NETLIST SYNTAX
PORT_DECLARATION = re.compile(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
WIRE_DECLARATION = re.compile(r"wire\s+(?:\[\d+:\d+\]\s*)?[\w$\\\[\].,\s]+$", re.S)
ASSIGN = re.compile(r"assign\s+(\S+)\s*=\s*(\S+)$")
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}]*?)\s*\)")
NET = re.compile(r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)$")
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*$")
CONSTANT = re.compile(r"\d*'[bBhHdD]")


class CensusError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def is_scan_flop(master):
    return master.startswith("SDFH")


# LEF
# Size, class and signal pin directions of every master. Supply pins are dropped, so that a
# signal pin of direction INOUT stands out.
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CensusError("LEF %s does not exist" % path)
        name = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is None and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif pin is None and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = None
            elif pin is not None and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del masters[name]["pins"][pin]
    if not masters:
        raise CensusError("the LEF files hold no cells")
    return masters


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CensusError("no --lef given and FLOW_HOME is not set")
    return [os.path.join(home, "platforms", "asap7", "lef", name) for name in KIT_LEFS]


# NETLIST
# Assigns may come after the cells that use their nets, so nets are joined only once the whole
# module is read.
class Netlist:
    def __init__(self, path, masters):
        if not os.path.isfile(path):
            raise CensusError("netlist %s does not exist" % path)
        self.masters = masters
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        self.faults = []
        self.text = open(path).read()
        self.read()
        self.connect()
        del self.text

    def read(self):
        text = re.sub(r"^[ \t]*//.*$", "", self.text, flags=re.M)
        self.text = text
        self.header = []
        self.aliases = {}
        modules = 0
        offset = 0
        for statement in text.split(";"):
            start = offset
            offset += len(statement) + 1
            statement = statement.strip()
            while statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                modules += 1
                match = re.match(r"module\s+\S+\s*\((.*)\)$", statement, re.S)
                if match is None:
                    self.unparsed(start, statement)
                    continue
                self.header = [clean(port.strip()) for port in match.group(1).split(",") if port.strip()]
            elif keyword in ("input", "output", "inout"):
                self.declare(start, statement)
            elif keyword == "wire":
                if not WIRE_DECLARATION.match(statement):
                    self.unparsed(start, statement)
            elif keyword == "assign":
                match = ASSIGN.match(statement)
                if match is None or not NET.match(match.group(1)) or not NET.match(match.group(2)):
                    self.unparsed(start, statement)
                    continue
                self.aliases[clean(match.group(1))] = clean(match.group(2))
            else:
                self.instance(start, statement)
        if modules != 1:
            raise CensusError("the netlist holds %d modules, not one flat module" % modules)

    def unparsed(self, start, statement):
        line = self.text.count("\n", 0, self.text.index(statement[:20], start)) + 1
        self.faults.append("unparsed statement at line %d: %s" % (line, " ".join(statement.split())[:100]))

    def declare(self, start, statement):
        match = PORT_DECLARATION.match(statement)
        if match is None:
            self.unparsed(start, statement)
            return
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = clean(name.strip())
            if not IDENTIFIER.match(name):
                self.unparsed(start, statement)
                return
            if direction == "inout":
                self.faults.append("port %s is inout, so its side of the hold repair is unknown" % name)
                continue
            if high is None:
                bits = [name]
            else:
                first, last = sorted((int(high), int(low)))
                bits = ["%s[%d]" % (name, bit) for bit in range(first, last + 1)]
            for bit in bits:
                if bit in self.inputs or bit in self.outputs:
                    self.faults.append("port %s is declared twice" % bit)
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def instance(self, start, statement):
        match = INSTANCE.match(statement)
        if match is None or PIN.sub("", match.group(3)).replace(",", "").strip():
            self.unparsed(start, statement)
            return
        master, name, body = match.groups()
        name = clean(name)
        lef = self.masters.get(master)
        if lef is None:
            self.faults.append("cell %s of %s is in no LEF" % (master, name))
            return
        if name in self.cells:
            self.faults.append("instance %s is declared twice" % name)
        pins = {}
        for pin, expression in PIN.findall(body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                nets = [net.strip() for net in expression[1:-1].split(",")]
                bits = ["%s[%d]" % (pin, len(nets) - 1 - index) for index in range(len(nets))]
            else:
                nets = [expression]
                bits = [pin]
            for bit, net in zip(bits, nets):
                if not NET.match(net):
                    self.unparsed(start, statement)
                    return
                if bit not in lef["pins"]:
                    self.faults.append("%s has no signal pin %s in its LEF (instance %s)" % (master, bit, name))
                    continue
                if lef["pins"][bit] not in ("INPUT", "OUTPUT"):
                    self.faults.append("pin %s of %s (%s) has direction %s" % (bit, name, master, lef["pins"][bit]))
                    continue
                pins[bit] = clean(net)
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = []
        while net in self.aliases:
            if net in seen:
                raise CensusError("assigns form a loop at %s" % net)
            seen.append(net)
            net = self.aliases[net]
        return net

    def connect(self):
        declared = set(bit.split("[")[0] for bit in self.inputs | self.outputs)
        for port in self.header:
            if port not in declared:
                self.faults.append("port %s has no input or output declaration" % port)
        for port in sorted(self.inputs):
            self.drive(self.resolve(port), ("", port))
        for port in sorted(self.outputs):
            self.loads.setdefault(self.resolve(port), []).append(("", port))
        for name, (master, pins) in self.cells.items():
            directions = self.masters[master]["pins"]
            for pin, net in pins.items():
                if CONSTANT.match(net):
                    continue
                if self.aliases:
                    net = pins[pin] = self.resolve(net)
                if directions[pin] == "OUTPUT":
                    self.drive(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def drive(self, net, driver):
        if net in self.drivers:
            self.faults.append("net %s has two drivers, %s and %s" % (
                net, self.drivers[net][0] or self.drivers[net][1], driver[0] or driver[1]))
        self.drivers[net] = driver

    def master(self, instance):
        return self.cells[instance][0]

    def net(self, instance, pin):
        return self.cells[instance][1].get(pin)

    def output_nets(self, instance):
        master, pins = self.cells[instance]
        directions = self.masters[master]["pins"]
        return [net for pin, net in pins.items() if directions[pin] == "OUTPUT"]

    def input_nets(self, instance):
        master, pins = self.cells[instance]
        directions = self.masters[master]["pins"]
        return [net for pin, net in pins.items() if directions[pin] == "INPUT" and not CONSTANT.match(net)]

    def sequential(self, instance):
        master = self.cells[instance][0]
        return self.masters[master]["class"].startswith("BLOCK") or \
            master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC"))


# CLOCK DOMAIN
def clock_port(netlist, net, memo):
    path = []
    current = net
    port = None
    while current is not None:
        if current in memo:
            port = memo[current]
            break
        if current in path:
            break
        path.append(current)
        driver = netlist.drivers.get(current)
        if driver is None:
            break
        instance, pin = driver
        if not instance:
            port = pin if pin in CLOCK_PORTS else None
            break
        master = netlist.master(instance)
        if is_buffer(master) or is_inverter(master):
            current = netlist.net(instance, "A")
        elif master.startswith("ICG") and pin == "GCLK":
            current = netlist.net(instance, "CLK")
        else:
            break
    for step in path:
        memo[step] = port
    return port


# COMBINATIONAL CONES
def forward_cone(netlist, nets):
    reached = set(nets)
    pending = list(nets)
    while pending:
        net = pending.pop()
        for instance, _ in netlist.loads.get(net, []):
            if not instance or netlist.sequential(instance):
                continue
            for output in netlist.output_nets(instance):
                if output not in reached:
                    reached.add(output)
                    pending.append(output)
    return reached


def backward_cone(netlist, nets):
    reached = set(nets)
    pending = list(nets)
    while pending:
        driver = netlist.drivers.get(pending.pop())
        if driver is None or not driver[0] or netlist.sequential(driver[0]):
            continue
        for source in netlist.input_nets(driver[0]):
            if source not in reached:
                reached.add(source)
                pending.append(source)
    return reached


# CENSUS
class Census:
    def __init__(self, netlist):
        self.netlist = netlist
        self.faults = list(netlist.faults)
        cells = netlist.cells
        named = sorted(name for name in cells if HOLD_NAME.match(name))
        self.holds = [name for name in named if is_buffer(cells[name][0])]
        for name in named:
            if not is_buffer(cells[name][0]):
                self.faults.append("hold buffer %s is a %s, not a buffer" % (name, cells[name][0]))
        self.flops = sorted(name for name, (master, _) in cells.items() if is_scan_flop(master))
        self.lockups = set(name for name, (master, _) in cells.items()
                           if LOCKUP_NAME.match(name) and master.startswith("DLL"))
        if not self.holds:
            self.faults.append("the netlist has no hold buffers, which no routed layout of this block has")
        if not self.flops:
            self.faults.append("the netlist has no scan flops, which no routed layout of this block has")
        self.ends = {}
        self.origins = {}

    def area(self, instance):
        lef = self.netlist.masters[self.netlist.master(instance)]
        return lef["width"] * lef["height"]

    # Loads behind buffers
    def ends_of(self, net, trail=()):
        if net in self.ends:
            return self.ends[net]
        if net in trail:
            raise CensusError("buffers form a loop at net %s" % net)
        kinds = set()
        count = 0
        for instance, pin in self.netlist.loads.get(net, []):
            count += 1
            if not instance:
                kinds.add("scan" if pin.startswith("scan_out[") else "port")
                continue
            master = self.netlist.master(instance)
            if is_buffer(master):
                count -= 1
                output = self.netlist.net(instance, "Y")
                if output is not None:
                    more, number = self.ends_of(output, trail + (net,))
                    kinds |= more
                    count += number
            elif (is_scan_flop(master) and pin == "SI") or (instance in self.lockups and pin == "D"):
                kinds.add("scan")
            elif self.netlist.masters[master]["class"].startswith("BLOCK"):
                kinds.add("macro")
            else:
                kinds.add("logic")
        self.ends[net] = (kinds, count)
        return self.ends[net]

    # Driver behind buffers
    def origin_of(self, net):
        trail = []
        current = net
        while True:
            if current in self.origins:
                result = self.origins[current]
                break
            if current in trail:
                raise CensusError("buffers form a loop at net %s" % current)
            trail.append(current)
            driver = self.netlist.drivers.get(current)
            if driver is None:
                result = (None, False, current)
                break
            instance, pin = driver
            if not instance:
                result = (pin, False, None)
                break
            if not is_buffer(self.netlist.master(instance)):
                result = (None, False, None)
                break
            source = self.netlist.net(instance, "A")
            if source is None:
                result = (None, False, "%s/A" % instance)
                break
            if PORT_BUFFER_NAME.match(instance):
                port, _, open_net = self.origin_of(source)
                result = (port, True, open_net)
                break
            current = source
        for step in trail:
            self.origins[step] = result
        return result

    def clock_domains(self):
        memo = {}
        self.domain = {}
        for name in self.flops + sorted(self.lockups):
            clock = self.netlist.net(name, "CLK")
            port = clock_port(self.netlist, clock, memo) if clock else None
            if port is None:
                self.faults.append("the clock of %s (net %s) does not lead back to clk or hclk" % (name, clock))
            self.domain[name] = port

    # Paths between clocks
    def crossing_cones(self):
        netlist = self.netlist
        launches = {port: [] for port in CLOCK_PORTS}
        captures = {port: [] for port in CLOCK_PORTS}
        for name in self.flops:
            port = self.domain.get(name)
            if port is None:
                continue
            launches[port].extend(netlist.output_nets(name))
            if netlist.net(name, "D"):
                captures[port].append(netlist.net(name, "D"))
        self.reached = {port: forward_cone(netlist, launches[port]) for port in CLOCK_PORTS}
        self.crossings = {}
        for launch, capture in (("hclk", "clk"), ("clk", "hclk")):
            self.crossings["%s_to_%s" % (launch, capture)] = \
                self.reached[launch] & backward_cone(netlist, captures[capture])

    # CLASSES
    # A buffer is counted in the first class that it fits: scan links, then input ports, then
    # crossings, then the rest.
    def classify(self):
        self.clock_domains()
        self.crossing_cones()
        self.classes = {"scan": [], "input": [], "crossing": [], "logic": []}
        self.overlaps = {}
        self.ports = {}
        self.without_port_buffer = 0
        self.directions = {key: 0 for key in self.crossings}
        self.crossing_mixed = 0
        self.rest_ends = {"macro": 0, "port": 0, "logic": 0}
        for name in self.holds:
            source = self.netlist.net(name, "A")
            output = self.netlist.net(name, "Y")
            if source is None or output is None:
                self.faults.append("hold buffer %s has an open pin" % name)
                continue
            kinds, count = self.ends_of(output)
            port, through_port_buffer, open_net = self.origin_of(source)
            if count == 0:
                self.faults.append("hold buffer %s drives nothing (net %s)" % (name, output))
                continue
            if open_net is not None:
                self.faults.append("hold buffer %s cannot be traced back: nothing drives %s" % (name, open_net))
                continue
            crossing = [key for key, nets in self.crossings.items() if output in nets]
            fits = []
            if kinds == {"scan"}:
                fits.append("scan")
            if port is not None:
                fits.append("input")
            if crossing:
                fits.append("crossing")
            fits.append("logic")
            chosen = fits[0]
            self.classes[chosen].append(name)
            if len(fits) > 2:
                key = " and ".join(fits[:-1])
                self.overlaps[key] = self.overlaps.get(key, 0) + 1

            if chosen == "input":
                group = re.sub(r"\[\d+\]$", "", port)
                self.ports[group] = self.ports.get(group, 0) + 1
                if not through_port_buffer:
                    self.without_port_buffer += 1
            elif chosen == "crossing":
                for key in crossing:
                    self.directions[key] += 1
                capture = crossing[0].split("_to_")[1]
                if output in self.reached[capture]:
                    self.crossing_mixed += 1
            elif chosen == "logic":
                for kind in self.rest_ends:
                    if kind in kinds:
                        self.rest_ends[kind] += 1

    # SCAN LINKS
    # A link is traced through inverters and every kind of buffer, because setup repair leaves
    # rebuffer cells on about a hundred links of the eight-thread level.
    def scan_links(self):
        netlist = self.netlist
        targets = [(name, "SI") for name in self.flops] + [(name, "D") for name in sorted(self.lockups)]
        targets += [("", port) for port in sorted(netlist.outputs) if port.startswith("scan_out[")]
        self.links = []
        for instance, pin in targets:
            net = netlist.net(instance, pin) if instance else netlist.resolve(pin)
            buffers = []
            source = None
            seen = set()
            while net is not None and net not in seen:
                seen.add(net)
                driver = netlist.drivers.get(net)
                if driver is None:
                    break
                driver_instance, driver_pin = driver
                if not driver_instance:
                    source = driver_pin if driver_pin.startswith("scan_in[") else None
                    break
                master = netlist.master(driver_instance)
                if is_buffer(master) or is_inverter(master):
                    if HOLD_NAME.match(driver_instance):
                        buffers.append(driver_instance)
                    net = netlist.net(driver_instance, "A")
                    continue
                if is_scan_flop(master) and driver_pin == "QN":
                    source = driver_instance
                elif driver_instance in self.lockups and driver_pin == "Q":
                    source = driver_instance
                break
            if source is None:
                self.faults.append("the scan input of %s is driven neither from a scan element nor from scan_in" % (
                    instance or pin))
                continue
            self.links.append((source, instance or pin, buffers))

    def link_figures(self):
        netlist = self.netlist
        flops = set(self.flops)
        groups = {"flop_to_flop": [], "other_leaf": [], "same_leaf": [], "ends_and_lockups": []}
        for source, target, buffers in self.links:
            if source in flops and target in flops:
                groups["flop_to_flop"].append(buffers)
                same = netlist.net(source, "CLK") == netlist.net(target, "CLK")
                groups["same_leaf" if same else "other_leaf"].append(buffers)
            else:
                groups["ends_and_lockups"].append(buffers)
        figures = {}
        for key, links in groups.items():
            figures[key] = {"links": len(links), "with_hold_buffers": sum(1 for buffers in links if buffers),
                            "hold_buffers": len(set(name for buffers in links for name in buffers))}
        return figures

    def run(self):
        self.classify()
        self.scan_links()
        if self.faults:
            return None
        netlist = self.netlist
        counted = [name for name, (master, _) in netlist.cells.items()
                   if netlist.masters[master]["class"] in AREA_CLASSES]
        cell_area = sum(self.area(name) for name in counted)
        masters = {}
        for name in self.holds:
            entry = masters.setdefault(netlist.master(name), {"count": 0, "area_um2": 0.0})
            entry["count"] += 1
            entry["area_um2"] += self.area(name)
        hold_area = sum(entry["area_um2"] for entry in masters.values())

        # Delay cells that the repairs sized or inserted under other names, such as port buffers
        # sized down for hold; they are not hold buffers but are reported beside them.
        delay_cells = {}
        for name, (master, _) in netlist.cells.items():
            if master.startswith("HB") and name not in self.holds:
                prefix = re.sub(r"\d+$", "", name) or name
                delay_cells[prefix] = delay_cells.get(prefix, 0) + 1
        return {
            "cells": len(counted),
            "cell_area_um2": round(cell_area, 2),
            "scan_flops": len(self.flops),
            "lockup_latches": len(self.lockups),
            "hold_buffers": len(self.holds),
            "hold_area_um2": round(hold_area, 2),
            "hold_area_pct": round(100.0 * hold_area / cell_area, 2),
            "by_master": {master: {"count": entry["count"], "area_um2": round(entry["area_um2"], 2)}
                          for master, entry in sorted(masters.items())},
            "by_class": {key: {"count": len(names), "area_um2": round(sum(self.area(name) for name in names), 2)}
                         for key, names in self.classes.items()},
            "fit_two_classes": self.overlaps,
            "input": {"by_port": dict(sorted(self.ports.items())), "without_port_buffer": self.without_port_buffer},
            "crossing": dict(self.directions, also_on_same_clock_paths=self.crossing_mixed),
            "rest_reaching": self.rest_ends,
            "scan_links": self.link_figures(),
            "other_delay_cells": dict(sorted(delay_cells.items())),
        }


# OUTPUT
CLASS_TITLES = (("scan", "(a) scan links only"), ("input", "(b) after input ports"),
                ("crossing", "(c) hclk to clk and back"), ("logic", "(d) D pins and logic inputs"))
LINK_TITLES = (("flop_to_flop", "flop to flop"), ("other_leaf", "  between clock leaves"),
               ("same_leaf", "  within one leaf"), ("ends_and_lockups", "scan ports and lockup latches"))


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells))
    return "\n".join(lines + [rule])


def print_report(figures):
    rows = [["all", figures["hold_buffers"], "%.1f" % figures["hold_area_um2"]]]
    for master, entry in figures["by_master"].items():
        rows.append([master, entry["count"], "%.1f" % entry["area_um2"]])
    for key, title in CLASS_TITLES:
        entry = figures["by_class"][key]
        rows.append([title, entry["count"], "%.1f" % entry["area_um2"]])
    print(table(["Hold buffers", "Count", "Area (um2)"], rows))
    print("hold_census: %.1f of %.1f um2 of cell area (%.1f%%) in hold buffers, %d cells, %d scan flops" % (
        figures["hold_area_um2"], figures["cell_area_um2"], figures["hold_area_pct"], figures["cells"],
        figures["scan_flops"]))
    for key, count in sorted(figures["fit_two_classes"].items()):
        print("hold_census: %d buffers fit %s, counted in the first" % (count, key))
    other = figures["other_delay_cells"]
    if other:
        print("hold_census: %d delay cells under other names (%s)" % (
            sum(other.values()), ", ".join("%s %d" % (key, count) for key, count in other.items() if count > 1) or "single"))
    rows = []
    for key, title in LINK_TITLES:
        entry = figures["scan_links"][key]
        rows.append([title, entry["links"], entry["with_hold_buffers"], entry["hold_buffers"]])
    print()
    print(table(["Scan links", "Links", "With hold buffers", "Hold buffers"], rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", help="LEF files, repeated or separated by spaces")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--max-total", type=int, help="limit on hold buffers in all")
    parser.add_argument("--max-scan", type=int, help="limit on hold buffers that feed scan inputs only")
    args = parser.parse_args()

    try:
        lefs = [path for value in args.lef for path in value.split()] if args.lef else kit_lefs()
        census = Census(Netlist(args.netlist, read_lefs(lefs)))
        figures = census.run()
    except CensusError as error:
        print("hold_census: FAIL %s" % error)
        return 1
    if figures is None:
        for fault in census.faults[:20]:
            print("hold_census: FAULT " + fault)
        if len(census.faults) > 20:
            print("hold_census: %d more faults" % (len(census.faults) - 20))
        print("hold_census: FAIL %d fault%s in %s" % (
            len(census.faults), "" if len(census.faults) == 1 else "s", args.netlist))
        return 1

    print_report(figures)
    misses = []
    if args.max_total is not None and figures["hold_buffers"] > args.max_total:
        misses.append("%d hold buffers, over --max-total %d" % (figures["hold_buffers"], args.max_total))
    scan = figures["by_class"]["scan"]["count"]
    if args.max_scan is not None and scan > args.max_scan:
        misses.append("%d hold buffers on scan links, over --max-scan %d" % (scan, args.max_scan))
    figures["netlist"] = args.netlist
    figures["limits"] = {"max_total": args.max_total, "max_scan": args.max_scan, "missed": misses}
    if args.json:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1)
    if misses:
        print("hold_census: FAIL " + ", ".join(misses))
        return 1
    print("hold_census: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

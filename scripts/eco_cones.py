#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists, and their cones.

Each net gets a signature: its value over random patterns given to the start points by name
(register outputs, input ports, macro outputs). A register whose D signature differs between
the release netlist and the patched one, or that only the patched one has, has changed. So has
a register whose cone differs in structure and reads a new register, because random patterns
seldom reach a difference behind a rare enable, such as the write of one queue entry. The
combinational cells of its fan-in cone in the patched netlist, up to the start points, are
written out for the ECO stage.

Given the routed release netlist (--reuse), a cone also stops at any net of the release that
already has the function it needs, and that net is taken instead of a copy. A net that reads a
new register is never matched, for the same reason as above. Equivalence of the final netlist
with the RTL stands behind every match.
"""
import argparse
import glob
import gzip
import hashlib
import json
import random
import re
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


def base_name(instance):
    return instance.split("$")[0]


# NETLIST
def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [item.strip().lstrip("\\") for item in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances


# LIBERTY FUNCTIONS
def read_functions(platform):
    functions = {}
    files = glob.glob(platform + "/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {"outputs": {}, "inputs": []})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell:
                direction = match.group(1)
                if direction == "input":
                    functions[cell]["inputs"].append(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell and direction == "output":
                functions[cell]["outputs"][pin] = match.group(1)
    # SRAM outputs, from the macros' own views
    outputs = set()
    for path in glob.glob(platform + "/lib/NLDM/fakeram_*.lib"):
        bus = None
        for line in open(path):
            match = re.match(r"\s*(?:bus|pin)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                bus = match.group(1)
            match = re.match(r"\s*direction\s*:\s*\"?output", line)
            if match and bus:
                outputs.add(bus)
    functions["__macro_outputs__"] = outputs
    return functions


def compile_function(expression):
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    python = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", python))
    return compile(python.strip(), expression, "eval")


def leaf_value(name):
    seed = hashlib.sha256(name.encode()).digest()
    return int.from_bytes(random.Random(seed).randbytes(WIDTH // 8), "big")


# SIGNATURES
class Design:
    def __init__(self, path, functions):
        self.ports, self.instances = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.cell_pins = {}
        self.macro_outputs = functions.get("__macro_outputs__", set())
        for name, (cell, pins) in self.instances.items():
            outputs = self.output_pins(cell)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.shape = {}
        self.compiled = {}

    def output_pins(self, cell):
        if cell.startswith(("DFF", "SDF", "ICG", "DLL", "DHL")):
            return {"QN", "Q", "GCLK"}
        if cell in self.functions:
            return set(self.functions[cell]["outputs"]) | ({"QN", "Q"} if not self.functions[cell]["outputs"] else set())
        return {pin for pin in self.instances_pins(cell) if pin.split("[")[0] in self.macro_outputs}

    def instances_pins(self, cell):
        if cell not in self.cell_pins:
            self.cell_pins[cell] = set()
            for name, (other, pins) in self.instances.items():
                if other == cell:
                    self.cell_pins[cell] |= set(pins)
                    break
        return self.cell_pins[cell]

    def is_start(self, instance, pin):
        cell = self.instances[instance][0]
        return not (cell in self.functions and pin in self.functions[cell]["outputs"]
                    and not cell.startswith(("DFF", "SDF", "ICG", "DLL", "DHL")))

    def start_name(self, instance, pin):
        cell = self.instances[instance][0]
        if cell.startswith(("DFF", "SDF")):
            return "reg:" + base_name(instance) + "/" + pin
        return "cell:" + instance + "/" + pin

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.memo[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.memo[current] = MASK
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = leaf_value("port:" + current)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if self.is_start(instance, pin):
                self.memo[current] = leaf_value(self.start_name(instance, pin))
                stack.pop()
                continue
            cell, pins = self.instances[instance]
            inputs = [pins.get(name) for name in self.functions[cell]["inputs"]]
            missing = [item for item in inputs if item is not None and item not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {name: (self.memo[pins[name]] if name in pins else 0) for name in self.functions[cell]["inputs"]}
            values["MASK"] = MASK
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[cell]["outputs"][pin])
            self.memo[current] = eval(self.compiled[key], {}, values) & MASK
            stack.pop()
        return self.memo[net]

    def structure(self, net):
        if net in self.shape:
            return self.shape[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shape:
                stack.pop()
                continue
            if current not in self.driver:
                self.shape[current] = "port:" + current
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if self.is_start(instance, pin):
                self.shape[current] = self.start_name(instance, pin)
                stack.pop()
                continue
            cell, pins = self.instances[instance]
            inputs = [pins[name] for name in self.functions[cell]["inputs"] if name in pins]
            missing = [item for item in inputs if item not in self.shape]
            if missing:
                stack.extend(missing)
                continue
            kind = re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", cell)
            text = kind + "/" + pin + "(" + ",".join(self.shape[item] for item in inputs) + ")"
            self.shape[current] = hashlib.sha256(text.encode()).hexdigest()[:24]
            stack.pop()
        return self.shape[net]

    def registers(self):
        result = {}
        for name, (cell, pins) in self.instances.items():
            if cell.startswith(("DFF", "SDF")):
                result[base_name(name)] = name
        return result

    def start_registers(self, net):
        names = set()
        for item in self.cone(net) + [None]:
            pins = self.instances[item][1] if item else {"D": net}
            inputs = self.functions[self.instances[item][0]]["inputs"] if item else ["D"]
            for pin_name in inputs:
                source = pins.get(pin_name)
                if source in self.driver:
                    instance, pin = self.driver[source]
                    if self.is_start(instance, pin) and self.instances[instance][0].startswith(("DFF", "SDF")):
                        names.add(base_name(instance))
        return names

    def reads(self, net, names):
        """Whether the cone of net starts at any of the registers named."""
        key = ("reads", net)
        if key in self.memo:
            return self.memo[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if ("reads", current) in self.memo:
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[("reads", current)] = False
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if self.is_start(instance, pin):
                self.memo[("reads", current)] = base_name(instance) in names
                stack.pop()
                continue
            cell, pins = self.instances[instance]
            inputs = [pins[name] for name in self.functions[cell]["inputs"] if name in pins]
            missing = [item for item in inputs if ("reads", item) not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[("reads", current)] = any(self.memo[("reads", item)] for item in inputs)
            stack.pop()
        return self.memo[key]

    def cone(self, net, cut=lambda net: False):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in self.driver:
                continue
            seen.add(current)
            instance, pin = self.driver[current]
            if self.is_start(instance, pin) or cut(current):
                continue
            if instance not in cells:
                cells.append(instance)
            cell, pins = self.instances[instance]
            stack.extend(pins[name] for name in self.functions[cell]["inputs"] if name in pins)
        return cells


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(tcl_word(key) + " " + tcl_value(item) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return tcl_word(str(value))


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError("name not fit for a Tcl word: " + text)
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the same as a Tcl dictionary, for the layout tool")
    parser.add_argument("--reuse", help="the release's routed netlist, whose nets the cones may take")
    args = parser.parse_args()

    functions = read_functions(args.platform)
    release = Design(args.release, functions)
    patched = Design(args.patched, functions)
    old_registers = release.registers()
    new_registers = patched.registers()

    changed = []
    added = []
    restructured = []
    new_names = set(new_registers) - set(old_registers)
    for name, instance in sorted(new_registers.items()):
        new_d = patched.instances[instance][1].get("D")
        new_signature = patched.signature(new_d) if new_d else None
        if name not in old_registers:
            added.append(name)
            continue
        old_d = release.instances[old_registers[name]][1].get("D")
        if release.structure(old_d) == patched.structure(new_d):
            continue
        restructured.append(name)
        if release.signature(old_d) != new_signature or patched.start_registers(new_d) & new_names:
            changed.append(name)
    removed = sorted(set(old_registers) - set(new_registers))

    # Output ports driven through logic are compared too.
    outputs = []
    for port, direction in sorted(patched.ports.items()):
        if direction == "output" and port in patched.driver and port in release.driver:
            if patched.signature(port) != release.signature(port):
                outputs.append(port)

    # NETS OF THE RELEASE BY FUNCTION
    # A logic output is preferred to a buffered copy of it, so that no hold buffer is taken.
    reuse = {}
    if args.reuse:
        routed = Design(args.reuse, functions)
        for net, (instance, pin) in sorted(routed.driver.items()):
            if routed.is_start(instance, pin):
                continue
            value = routed.signature(net)
            if value in (0, MASK):
                continue
            buffered = re.match(r"(BUF|HB)", routed.instances[instance][0]) is not None
            if value not in reuse or (reuse[value][1] and not buffered):
                reuse[value] = (net, buffered)

    matched = {}

    def cut(net):
        if not reuse or net not in patched.driver or patched.reads(net, new_names):
            return False
        value = patched.signature(net)
        if value in reuse:
            matched[net] = reuse[value][0]
            return True
        return False

    result = {"changed": changed, "added": added, "removed": removed, "outputs": outputs, "registers": {}}
    for name in changed + added:
        instance = new_registers[name]
        cell, pins = patched.instances[instance]
        cone = patched.cone(pins["D"], cut)
        result["registers"][name] = {
            "instance": instance,
            "cell": cell,
            "pins": pins,
            "cone": [{"name": item, "cell": patched.instances[item][0], "pins": patched.instances[item][1]} for item in cone],
        }
    # Start points of the copied cones, by the name that the database gives them.
    starts = {}
    for name in changed + added:
        for item in result["registers"][name]["cone"]:
            cell, pins = patched.instances[item["name"]][0], item["pins"]
            for pin_name in functions[cell]["inputs"]:
                net = pins.get(pin_name)
                if net is None or net in starts:
                    continue
                if net in matched:
                    starts[net] = {"net": matched[net]}
                elif net in patched.driver:
                    instance, pin = patched.driver[net]
                    if patched.is_start(instance, pin):
                        starts[net] = {"instance": instance, "register": base_name(instance), "pin": pin}
                else:
                    starts[net] = {"port": net}
        instance = result["registers"][name]["instance"]
        net = patched.instances[instance][1].get("D")
        if net in matched:
            starts[net] = {"net": matched[net]}
        elif net in patched.driver:
            driver, pin = patched.driver[net]
            if patched.is_start(driver, pin):
                starts[net] = {"instance": driver, "register": base_name(driver), "pin": pin}
        elif net is not None:
            starts[net] = {"port": net}
    result["starts"] = starts
    json.dump(result, open(args.out, "w"), indent=1)
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("set cones " + tcl_value(result) + "\n")
    cells = sum(len(entry["cone"]) for entry in result["registers"].values())
    print("eco_cones: %d registers differ in structure" % len(restructured))
    print("eco_cones: %d registers changed, %d added, %d removed, %d outputs differ, %d cone cells"
          % (len(changed), len(added), len(removed), len(outputs), cells))
    if args.reuse:
        print("eco_cones: %d nets of the release taken in place of copies" % len(set(matched.values())))
    for name in changed + added:
        print("eco_cones: %s %s, cone of %d cells" % ("added" if name in added else "changed", name,
                                                       len(result["registers"][name]["cone"])))
    for name in removed:
        print("eco_cones: removed %s" % name)
    for port in outputs:
        print("eco_cones: output %s differs" % port)
    return 0


if __name__ == "__main__":
    sys.exit(main())

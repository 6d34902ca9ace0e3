#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHAINS = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
CLOCK_PORTS = ("clk", "hclk")
GATES = (("NAND", 0, 1), ("NOR", 1, 1), ("AND", 0, 0), ("OR", 1, 0))  # prefix, controlling value, inverted

# TEST PIN SETTINGS
SHIFT = {"test_mode": 1, "scan_en": 1}
CAPTURE = {"test_mode": 1, "scan_en": 0}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_flop(master):
    return master.startswith("SDFH")


def is_latch(master):
    return master.startswith("DLL")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "assign", "input", "output", "wire"):
                continue
            pins = {pin: clean(net) for pin, net in PIN.findall(body) if net.strip()}
            name = clean(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {clean(port): clean(net) for port, net in ASSIGN.findall(text)}
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.values = {}
        self.clocks = {}

    # LOGIC VALUE OF A NET
    # Three-valued, through buffers, inverters and simple gates only, which is all that the
    # trees of scan_en and test_mode hold; None is unknown.
    def value(self, net, setting):
        memo = self.values.setdefault(tuple(sorted(setting.items())), {})
        if net not in memo:
            memo[net] = None
            if net in setting:
                memo[net] = setting[net]
            elif net in ("1'b0", "1'b1"):
                memo[net] = int(net[-1])
            elif net in self.drivers:
                master, pins = self.cells[self.drivers[net][0]]
                if master.startswith(("BUF", "HB", "INV", "CKINV", "TIE") + tuple(gate[0] for gate in GATES)):
                    inputs = [self.value(pins[pin], setting) for pin in sorted(pins) if pin not in OUTPUTS]
                    memo[net] = evaluate(master, inputs)
        return memo[net]

    # CLOCK OF A PIN
    # Back through buffers, inverters and clock gates to a port: the port, the number of
    # inversions, and the gates that are closed in shift.
    def clock(self, net):
        if net in self.clocks:
            return self.clocks[net]
        path = []
        inversions = 0
        closed = []
        current = net
        result = None
        while result is None:
            current = self.aliases.get(current, current)
            if current in self.clocks:
                port, later, gates = self.clocks[current]
                result = (port, inversions + later, closed + gates)
                break
            path.append((current, inversions, list(closed)))
            if current in self.inputs:
                result = (current, inversions, closed)
                break
            driver = self.drivers.get(current)
            if driver is None:
                result = (None, inversions, closed)
                break
            master, pins = self.cells[driver[0]]
            if master.startswith("ICG"):
                if self.value(pins.get("SE", ""), SHIFT) != 1 and self.value(pins.get("ENA", ""), SHIFT) != 1:
                    closed.append(driver[0])
                current = pins.get("CLK")
            elif master.startswith(("BUF", "HB", "CKBUF")):
                current = pins.get("A")
            elif master.startswith(("INV", "CKINV")):
                current = pins.get("A")
                inversions += 1
            else:
                result = (None, inversions, closed)
        port, total, gates = result
        for step, before, gates_before in path:
            self.clocks[step] = (port, total - before, gates[len(gates_before):])
        return self.clocks[net]


def evaluate(master, inputs):
    if master.startswith(("BUF", "HB")):
        return inputs[0]
    if master.startswith(("INV", "CKINV")):
        return None if inputs[0] is None else 1 - inputs[0]
    if master.startswith("TIEHI"):
        return 1
    if master.startswith("TIELO"):
        return 0
    for prefix, controlling, inverted in GATES:
        if master.startswith(prefix):
            if controlling in inputs:
                result = controlling
            elif None in inputs:
                return None
            else:
                result = 1 - controlling
            return 1 - result if inverted else result
    return None


# CHAIN TRACE
# From scan_in[i] through buffers and inverters to each flop's SI or latch's D, and on from
# its output, until scan_out[i].
def trace(netlist, index):
    out_net = netlist.aliases.get("scan_out[%d]" % index, "scan_out[%d]" % index)
    net = "scan_in[%d]" % index
    elements = []
    inversions = 0
    seen = set()
    while True:
        following = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current == out_net:
                following.append(("PORT", None, inverted))
            for inst, pin in netlist.loads.get(current, []):
                master, pins = netlist.cells[inst]
                if is_flop(master) and pin == "SI":
                    following.append((inst, pins.get("QN"), inverted))
                elif is_latch(master) and pin == "D":
                    following.append((inst, pins.get("Q"), inverted))
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    pending.append((pins.get("Y"), inverted))
                elif master.startswith("INV") and pin == "A":
                    pending.append((pins.get("Y"), inverted + 1))
        if len(following) != 1:
            after = elements[-1]["name"] if elements else "scan_in[%d]" % index
            return elements, inversions, "chain %d is broken after %s: net %s feeds %d scan elements" % (
                index, after, net, len(following))
        inst, net, step = following[0]
        inversions += step
        if inst == "PORT":
            return elements, inversions, None
        if inst in seen:
            return elements, inversions, "chain %d loops at %s" % (index, inst)
        seen.add(inst)
        master, pins = netlist.cells[inst]
        element = {"name": inst, "cell": master, "si": pins.get("SI" if is_flop(master) else "D"),
                   "inversions_in": inversions}
        if is_flop(master):
            inversions += 1
        elements.append(element)


def describe(netlist, index, stitched):
    elements, inversions, fault = trace(netlist, index)
    faults = [fault] if fault else []
    flops = [element for element in elements if is_flop(element["cell"])]
    for element in elements:
        # Stored value to scan_out: the flop's own QN and everything after it.
        element["inversions_out"] = inversions - element["inversions_in"]
        master, pins = netlist.cells[element["name"]]
        port, clock_inversions, closed = netlist.clock(pins.get("CLK", ""))
        element["clock"] = port
        element["clock_inverted"] = clock_inversions % 2 == 1
        if port not in CLOCK_PORTS:
            faults.append("%s on chain %d has no clock from a clock port" % (element["name"], index))
        for gate in closed:
            faults.append("clock gate %s of %s is closed in shift" % (gate, element["name"]))
        if is_flop(master):
            shift = netlist.value(pins.get("SE", ""), SHIFT)
            capture = netlist.value(pins.get("SE", ""), CAPTURE)
            if shift != 1 or capture != 0:
                faults.append("%s on chain %d has SE %s in shift and %s in capture, not scan_en" % (
                    element["name"], index, shift, capture))

    # LOCKUP LATCHES
    # A change of clock along the chain needs a latch on the launching clock, open while it is low.
    lockups = []
    for position, element in enumerate(elements):
        if is_latch(element["cell"]):
            before = elements[position - 1] if position > 0 else None
            after = elements[position + 1] if position + 1 < len(elements) else None
            lockups.append({"name": element["name"], "cell": element["cell"], "clock": element["clock"],
                            "open": "low" if not element["clock_inverted"] else "high",
                            "from": before["name"] if before else None, "from_clock": before["clock"] if before else None,
                            "to": after["name"] if after else None, "to_clock": after["clock"] if after else None})
            if before is None or before["clock"] != element["clock"] or element["clock_inverted"]:
                faults.append("lockup latch %s on chain %d is not open on the low phase of its launching clock" % (
                    element["name"], index))
    for before, after in zip(flops, flops[1:]):
        if before["clock"] != after["clock"]:
            between = elements[elements.index(before) + 1:elements.index(after)]
            if not any(is_latch(element["cell"]) for element in between):
                faults.append("chain %d passes from %s to %s at %s with no lockup latch" % (
                    index, before["clock"], after["clock"], after["name"]))

    if stitched is not None and stitched.get(index) != len(flops):
        faults.append("chain %d holds %d flops, the stitch built %s" % (index, len(flops), stitched.get(index)))
    clocks = []
    for element in flops:
        if element["clock"] not in clocks:
            clocks.append(element["clock"])
    chain = {"index": index, "scan_in": "scan_in[%d]" % index, "scan_out": "scan_out[%d]" % index,
             "length": len(flops), "clocks": clocks, "shift_edge": "rising", "lockups": lockups,
             "inversions": inversions, "inverted": inversions % 2 == 1, "elements": elements}
    return chain, faults


def read_stitch(path):
    lengths = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] == "chain":
            lengths[int(words[1])] = int(words[2])
    return lengths


# OUTPUT
# Each chain is a partition of its own, so that a tool that reorders keeps chain 12's hclk
# head and lockup latch in place. OpenROAD's DEF reader also stops on a chain without one.
def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(path, design, chains):
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN %s ;\n\n" % design)
        out.write("SCANCHAINS %d ;\n" % len(chains))
        for chain in chains:
            out.write("  - chain_%d\n" % chain["index"])
            out.write("    + PARTITION chain_%d MAXBITS %d\n" % (chain["index"], chain["length"]))
            out.write("    + START PIN %s\n" % chain["scan_in"])
            out.write("    + ORDERED\n")
            for element in chain["elements"]:
                pins = "( IN SI ) ( OUT QN )" if is_flop(element["cell"]) else "( IN D ) ( OUT Q )"
                out.write("      %s %s\n" % (def_name(element["name"]), pins))
            out.write("    + STOP PIN %s ;\n" % chain["scan_out"])
        out.write("END SCANCHAINS\n\nEND DESIGN\n")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def write_rst(path, design, chains):
    with open(path, "w") as out:
        title = "Scan chains of %s" % design
        out.write("%s\n%s\n\n" % (title, "=" * len(title)))
        out.write("Generated by scripts/scan_chains.py from the routed netlist. The flop order of every chain\n"
                  "is in scan_chains.def (DEF SCANCHAINS) and scan_chains.json beside this file.\n\n")
        out.write("The chains shift with ``test_mode`` = 1 and ``scan_en`` = 1, and capture with\n"
                  "``scan_en`` = 0. The tester drives both clock ports at 10 ns in phase, and every flop\n"
                  "shifts on the rising edge of its clock. The scan flop (SDFH) has only QN, so a bit is\n"
                  "inverted once at every flop, and the buffers of the chains add inverter pairs. For every\n"
                  "flop, scan_chains.json counts the inversions from ``scan_in`` to its SI\n"
                  "(``inversions_in``) and from its stored value to ``scan_out`` (``inversions_out``, its\n"
                  "own QN included).\n\n")
        rows = []
        for chain in chains:
            lockup = ", ".join("%s, %s to %s" % (latch["name"], latch["from_clock"], latch["to_clock"])
                               for latch in chain["lockups"]) or "none"
            rows.append([chain["index"], "``%s``" % chain["scan_in"], "``%s``" % chain["scan_out"], chain["length"],
                         " then ".join(chain["clocks"]), lockup,
                         "%d (%s)" % (chain["inversions"], "odd" if chain["inverted"] else "even")])
        out.write(table(["Chain", "Input", "Output", "Flops", "Shift clock", "Lockup latch", "Inversions"], rows))
        for chain in chains:
            for latch in chain["lockups"]:
                out.write("\nThe lockup latch ``%s`` (%s) of chain %d is clocked by ``%s`` and is open while\n"
                          "it is low. It takes the last ``%s`` flop, ``%s``, and feeds the first ``%s`` flop,\n"
                          "``%s``.\n" % (latch["name"], latch["cell"], chain["index"], latch["clock"],
                                          latch["from_clock"], latch["from"], latch["to_clock"], latch["to"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--design", default="hron_mmu")
    parser.add_argument("--stitch", help="chain lengths that the stitch reported")
    parser.add_argument("--json", help="chains as JSON, with the order and inversions of every flop")
    parser.add_argument("--rst", help="chains as a table, for the hand-off")
    parser.add_argument("--def", dest="def_file", help="chains as a DEF SCANCHAINS section, for a test tool")
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    stitched = read_stitch(args.stitch) if args.stitch else None

    faults = []
    scan_ins = sorted(port for port in netlist.inputs if port.startswith("scan_in["))
    scan_outs = sorted(port for port in netlist.outputs if port.startswith("scan_out["))
    if len(scan_ins) != CHAINS or len(scan_outs) != CHAINS:
        faults.append("the netlist has %d scan inputs and %d scan outputs, not %d of each" % (
            len(scan_ins), len(scan_outs), CHAINS))
    if stitched is not None and len(stitched) != CHAINS:
        faults.append("the stitch reported %d chains, not %d" % (len(stitched), CHAINS))

    chains = []
    for index in range(CHAINS):
        chain, chain_faults = describe(netlist, index, stitched)
        chains.append(chain)
        faults.extend(chain_faults)
    flops = sorted(name for name, (master, _) in netlist.cells.items() if is_flop(master))
    on_chains = set(element["name"] for chain in chains for element in chain["elements"])
    off_chains = [name for name in flops if name not in on_chains]
    if off_chains:
        faults.append("%d of %d scan flops are on no chain, first %s" % (len(off_chains), len(flops), off_chains[0]))
    lengths = [chain["length"] for chain in chains]
    if max(lengths) - min(lengths) > 1:
        faults.append("chains hold %d to %d flops, more than one apart" % (min(lengths), max(lengths)))

    if args.json:
        json.dump({"design": args.design, "flops": len(flops), "shift": SHIFT, "capture": CAPTURE,
                   "chains": chains, "faults": faults}, open(args.json, "w"), indent=1)
    if args.def_file:
        write_def(args.def_file, args.design, chains)
    if args.rst:
        write_rst(args.rst, args.design, chains)
    print("scan_chains: %d flops on %d chains of %d to %d, %d lockup latches" % (
        sum(lengths), CHAINS, min(lengths), max(lengths), sum(len(chain["lockups"]) for chain in chains)))
    for fault in faults:
        print("scan_chains: FAULT " + fault)
    print("scan_chains: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

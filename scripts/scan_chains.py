#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHAINS = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "assign", "input", "output", "wire"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[clean(name)] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((clean(name), pin))
    aliases = {clean(port): clean(net) for port, net in ASSIGN.findall(text)}
    return cells, loads, aliases


def trace(cells, loads, aliases, index):
    """Follows scan_in[index] through buffers to its flops and on to scan_out[index]."""
    out_net = aliases.get("scan_out[%d]" % index, "scan_out[%d]" % index)
    net = "scan_in[%d]" % index
    order = []
    inversions = 0
    seen = set()
    while True:
        if net == out_net:
            return order, inversions, None
        following = []
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current == out_net:
                following.append(("PORT", None, inverted))
                continue
            for inst, pin in loads.get(current, []):
                master, pins = cells[inst]
                if master.startswith("SDFH") and pin == "SI":
                    following.append((inst, pins.get("QN"), inverted + 1))
                elif master.startswith("DLL") and pin == "D":
                    following.append((inst, pins.get("Q"), inverted))
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    pending.append((pins.get("Y"), inverted))
                elif master.startswith("INV") and pin == "A":
                    pending.append((pins.get("Y"), inverted + 1))
        if len(following) != 1:
            return order, inversions, "net %s feeds %d scan elements" % (net, len(following))
        inst, net, step = following[0]
        if inst == "PORT":
            return order, inversions + step, None
        if inst in seen:
            return order, inversions, "chain %d loops at %s" % (index, inst)
        seen.add(inst)
        inversions += step
        order.append(inst)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--json", help="chains as JSON, for the shift test")
    parser.add_argument("--rst", help="chains as a table, for the hand-off")
    args = parser.parse_args()
    cells, loads, aliases = read_netlist(args.netlist)
    flops = [name for name, (master, _) in cells.items() if master.startswith("SDFH")]
    chains = []
    faults = []
    for index in range(CHAINS):
        order, inversions, fault = trace(cells, loads, aliases, index)
        if fault:
            faults.append(fault)
        elements = [{"name": name, "cell": cells[name][0], "si": cells[name][1].get("SI" if cells[name][0].startswith("SDFH") else "D")}
                    for name in order]
        length = sum(1 for element in elements if element["cell"].startswith("SDFH"))
        head = 0
        for element in elements:
            if element["cell"].startswith("DLL"):
                head = elements.index(element)
        chains.append({"index": index, "scan_in": "scan_in[%d]" % index, "scan_out": "scan_out[%d]" % index,
                       "length": length, "hclk_flops": head, "lockup": any(e["cell"].startswith("DLL") for e in elements),
                       "inverted": inversions % 2 == 1, "elements": elements})
    on_chains = sum(chain["length"] for chain in chains)
    if on_chains != len(flops):
        faults.append("%d of %d scan flops are on the chains" % (on_chains, len(flops)))

    if args.json:
        json.dump({"chains": chains, "flops": len(flops)}, open(args.json, "w"), indent=1)
    if args.rst:
        with open(args.rst, "w") as out:
            out.write("Scan chains of hron_mmu\n=======================\n\n")
            out.write("Written by scripts/scan_chains.py from the routed netlist.\n\n")
            out.write("Shift with ``test_mode`` = 1 and ``scan_en`` = 1, both clocks at 10 ns in phase. Every\n"
                      "SDFH flop has only QN, so a bit is inverted at each flop, and ``scan_out`` gives the bit\n"
                      "shifted in ``length`` cycles earlier, inverted where the table says so. The hclk flops\n"
                      "head their chain, followed by a DLLx1 lockup latch on hclk.\n\n")
            out.write("=====  ============  =============  ======  ==========  ========\n")
            out.write("Chain  Input         Output         Flops   hclk flops  Inverted\n")
            out.write("=====  ============  =============  ======  ==========  ========\n")
            for chain in chains:
                out.write("%-5d  %-12s  %-13s  %-6d  %-10d  %s\n" % (chain["index"], chain["scan_in"], chain["scan_out"],
                          chain["length"], chain["hclk_flops"], "yes" if chain["inverted"] else "no"))
            out.write("=====  ============  =============  ======  ==========  ========\n")
    lengths = [chain["length"] for chain in chains]
    print("scan_chains: %d flops on %d chains of %d to %d" % (on_chains, CHAINS, min(lengths), max(lengths)))
    for fault in faults:
        print("scan_chains: FAULT " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Sums the sign-off power table by unit, for the run records."""
import argparse
import csv
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                    help="power that the sign-off configuration adds to each instance of a macro")
parser.add_argument("--def", dest="def_file", help="the layout, to sum by band as well")
parser.add_argument("--bands", help="band edges in um along x, such as 1.08,92.83,258.23")
args = parser.parse_args()
added = {name: float(value) for name, value in (entry.split("=") for entry in args.macro_mw)}

UNITS = [
    ("g_thread", "thread tiles (SLB match arrays)"),
    ("u_pipe", "lookup pipe and compare"),
    ("u_tlb", "TLB logic"),
    ("u_reload", "reload engines"),
    ("u_rc_queue", "R/C queue"),
    ("u_snoop", "snoop filter"),
    ("u_inval", "invalidation engine"),
    ("u_ahb_regs", "AHB, configuration, BIST"),
    ("u_cfg_cdc", "AHB, configuration, BIST"),
    ("u_mbist", "AHB, configuration, BIST"),
    ("u_control", "AHB, configuration, BIST"),
    ("u_reset", "AHB, configuration, BIST"),
]

# SUMS BY UNIT
totals = defaultdict(float)
counts = defaultdict(int)
places = {}
if args.def_file:
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, master, x in re.findall(r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED|FIRM) \( (-?\d+) -?\d+ \)", text, re.M):
        places[name.replace("\\", "")] = int(x) / units
edges = [float(edge) for edge in args.bands.split(",")] if args.bands else []
band_totals = defaultdict(float)
with open(args.instances) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        cell = row["cell"]
        name = row["instance"].replace("\\", "")
        watts = float(row["total_w"])
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if edges:
            if name not in places:
                raise SystemExit(f"power_by_unit: {name} is not in the layout")
            band = next((index for index in range(len(edges) - 1) if edges[index] <= places[name] < edges[index + 1]), None)
            band_totals[band] += watts + (added.get(cell, 0.0) / 1000 if cell.startswith("fakeram") else 0.0)
        if cell.startswith("fakeram"):
            macro_class = "SRAM macros, " + cell
            totals[macro_class] += watts + added.get(cell, 0.0) / 1000
            counts[macro_class] += 1
            continue
        if re.match(r"clkbuf_|clkload|clknet", name):
            unit = "clock tree buffers"
        else:
            unit = next((label for prefix, label in UNITS if name.startswith(prefix)), None)
            if unit is None:
                unit = "cells without a unit name (synthesis numbered them)"
        totals[unit] += watts
        counts[unit] += 1

if not totals:
    raise SystemExit("power_by_unit: no instances read")
grand = sum(totals.values())
width = max(len(unit) for unit in totals)
print(f"{'Unit':{width}}  {'Cells':>7}  {'mW':>7}  {'Share':>6}")
for unit, watts in sorted(totals.items(), key=lambda item: -item[1]):
    print(f"{unit:{width}}  {counts[unit]:7d}  {watts * 1000:7.2f}  {100 * watts / grand:5.1f}%")
print(f"{'Total':{width}}  {sum(counts.values()):7d}  {grand * 1000:7.2f}")
for band, watts in sorted(band_totals.items(), key=lambda item: (item[0] is None, item[0] or 0)):
    where = "outside the bands" if band is None else f"x {edges[band]:.2f} to {edges[band + 1]:.2f} um"
    print(f"band {where}: {watts * 1000:.2f} mW, {watts / 0.7 * 1000:.1f} mA at 0.70 V")

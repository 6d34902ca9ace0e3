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
with open(args.instances) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        cell = row["cell"]
        name = row["instance"].replace("\\", "")
        watts = float(row["total_w"])
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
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

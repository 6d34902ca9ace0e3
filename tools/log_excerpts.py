#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

# LINES KEPT
# The flow's own summary lines, then the tools' messages that carry a stage's final figures.
FLOW_LINES = re.compile(r"^(\S+ wns .* cells |outline:|scan_swap:|scan chain \d+:|(thread|macros|east_strip) +x |checks: )")
MESSAGES = {
    "synthesis": ["OUT-012", "PROOF-001", "FLOW-045", "FLOW-040", "FLOW-044", "FLOW-046"],
    "floorplan": ["IFP-0101", "IFP-0102", "IFP-0103", "IFP-0104", "IFP-0105", "TAP-0004", "TAP-0005", "PPL-0002"],
    "placement": ["GPL-1018", "GPL-1019", "RSZ-0027", "RSZ-0028", "DPL-0009"],
    "repair": ["RSZ-0032", "RSZ-0034", "RSZ-0038", "RSZ-0039", "RSZ-0040", "RSZ-0051", "RSZ-0059"],
    "clock tree": ["CTS-0010", "CTS-0018", "CTS-0901", "CTS-0912", "CTS-0928"],
    "routing": ["GRT-9010", "DRT-0199", "DRT-9905"],
    "extraction": ["RCX-0910", "RCX-0911"],
    "fill and checks": ["DPL-0001", "PSM-0040"],
}
MESSAGE = re.compile(r"\[(?:(?:INFO|WARNING|ERROR) )?(%s)\]" % "|".join(sum(MESSAGES.values(), [])))
TOTALS = re.compile(r"^Total (wire length|number of vias) = ")
VERSION = re.compile(r"^generated-by: ")

# Logs of the flow's stages and of its layout checks; those of side targets are left out.
STAGES = ["synth", "floorplan", "place", "cts", "route", "eco", "final", "checks"]


def excerpt(log):
    lines = log.read_text(errors="replace").splitlines()
    if not lines or not VERSION.match(lines[0]):
        return None
    kept = [lines[0]]
    for line in lines[1:]:
        if FLOW_LINES.match(line) or MESSAGE.search(line) or TOTALS.match(line):
            # Repeated messages (one per scene, one per round) are kept once in a row.
            if line != kept[-1]:
                kept.append(line)
    return kept


def commit_of(checkout):
    head = subprocess.run(["git", "-C", str(checkout), "rev-parse", "--short", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "-C", str(checkout), "status", "--porcelain", "--", "rtl", "constraints",
                              "flow", "design.json", "tools/synth.tcl", "tools/hooks"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + (" with local changes to the flow's inputs" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=pathlib.Path, help="layout folder (FLOW_OUT)")
    parser.add_argument("out", type=pathlib.Path, help="folder of the excerpts")
    parser.add_argument("--run", help="run name; the layout folder's name by default")
    parser.add_argument("--commit", help="commit the layout was built from; the checkout's HEAD by default")
    options = parser.parse_args()

    logs = [options.layout / "logs" / (stage + ".log") for stage in STAGES]
    logs = [log for log in logs if log.exists()]
    if not logs:
        sys.exit("log_excerpts: no stage log in %s" % (options.layout / "logs"))
    run = options.run or options.layout.resolve().name
    commit = options.commit or commit_of(pathlib.Path(__file__).resolve().parent.parent)

    excerpts = {}
    for log in logs:
        kept = excerpt(log)
        if kept is not None and len(kept) > 1:
            excerpts[log.stem] = kept
    if not excerpts:
        sys.exit("log_excerpts: no log in %s names the tool that wrote it" % (options.layout / "logs"))

    # Excerpts of an earlier run are removed, so that the folder holds one run.
    options.out.mkdir(parents=True, exist_ok=True)
    for old in options.out.glob("*.txt"):
        if old.stem not in excerpts:
            old.unlink()
    for stem, kept in excerpts.items():
        title = "Excerpt of %s/logs/%s.log, run %s at commit %s, by tools/log_excerpts.py" % (
            options.layout, stem, run, commit)
        (options.out / (stem + ".txt")).write_text("\n".join([title] + kept) + "\n")
        print("log_excerpts: %s.txt, %d lines" % (stem, len(kept)))


main()

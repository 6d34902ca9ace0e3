"""Gap between the flow's hold slack and sign-off's, per endpoint, from flow/hold_gap.tcl."""

import argparse
import csv
import sys

SOURCES = ("placement", "global_route", "extraction")
COLUMNS = {"endpoint", "signoff_ps"} | {f"{source}_ps" for source in SOURCES}


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


# Scan inputs, flop data pins, SRAM inputs, output ports and the rest (latches, gates).
def endpoint_class(name):
    if "/" not in name:
        return "port"
    pin = name.rsplit("/", 1)[1]
    if pin == "SI":
        return "SI"
    if pin == "D":
        return "D"
    if pin.split("[")[0].endswith("_in"):
        return "sram"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="MODE=FILE.csv")
    parser.add_argument("--near", type=float, default=30.0, help="endpoints within this many ps of the limit")
    args = parser.parse_args()

    print(f"hold_gap: flow slack minus sign-off slack at FF in ps, endpoints under {args.near:g} ps")
    print(f"{'mode':6} {'class':6} {'source':13} {'endpoints':>9} {'median':>7} {'99%':>6} {'99.9%':>6} {'max':>6}")
    for table in args.tables:
        mode, _, path = table.partition("=")
        try:
            with open(path, newline="") as handle:
                rows = list(csv.DictReader(handle))
        except OSError as error:
            print(f"hold_gap: FAIL {path}: {error}")
            return 1
        if not rows or set(rows[0]) != COLUMNS:
            print(f"hold_gap: FAIL {path} is no table of the four slacks")
            return 1
        try:
            near = [row for row in rows if float(row["signoff_ps"]) < args.near]
            groups = {"all": near}
            for row in near:
                groups.setdefault(endpoint_class(row["endpoint"]), []).append(row)
            for group in ("all", "SI", "D", "sram", "port", "other"):
                members = groups.get(group, [])
                if group == "all" and not members:
                    print(f"hold_gap: FAIL {mode}: no endpoint within {args.near:g} ps")
                    return 1
                if not members:
                    continue
                for source in SOURCES:
                    gaps = sorted(float(row[f"{source}_ps"]) - float(row["signoff_ps"]) for row in members)
                    print(f"{mode:6} {group:6} {source:13} {len(gaps):9d} {quantile(gaps, 0.5):7.2f} "
                          f"{quantile(gaps, 0.99):6.2f} {quantile(gaps, 0.999):6.2f} {gaps[-1]:6.2f}")
        except ValueError as error:
            print(f"hold_gap: FAIL {path}: {error}")
            return 1
    print("hold_gap: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Gap between the flow's hold slack and sign-off's, per endpoint, from flow/hold_gap.tcl."""

import argparse
import csv
import sys


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="MODE=FILE.csv")
    parser.add_argument("--near", type=float, default=30.0, help="endpoints within this many ps of the limit")
    args = parser.parse_args()

    print(f"hold_gap: flow slack minus sign-off slack at FF, endpoints under {args.near:g} ps")
    print(f"{'mode':6} {'source':11} {'endpoints':>9} {'median':>7} {'99%':>6} {'99.9%':>6} {'max':>6}")
    status = 0
    for table in args.tables:
        mode, _, path = table.partition("=")
        try:
            with open(path, newline="") as handle:
                rows = list(csv.DictReader(handle))
        except OSError as error:
            print(f"hold_gap: FAIL {path}: {error}")
            return 1
        if not rows or set(rows[0]) != {"endpoint", "placement_ps", "extraction_ps", "signoff_ps"}:
            print(f"hold_gap: FAIL {path} is no table of the three slacks")
            return 1
        try:
            near = [row for row in rows if float(row["signoff_ps"]) < args.near]
            for source in ("placement", "extraction"):
                gaps = sorted(float(row[f"{source}_ps"]) - float(row["signoff_ps"]) for row in near)
                if not gaps:
                    print(f"hold_gap: FAIL {mode}: no endpoint within {args.near:g} ps")
                    return 1
                print(f"{mode:6} {source:11} {len(gaps):9d} {quantile(gaps, 0.5):7.2f} {quantile(gaps, 0.99):6.2f} "
                      f"{quantile(gaps, 0.999):6.2f} {gaps[-1]:6.2f}")
        except ValueError as error:
            print(f"hold_gap: FAIL {path}: {error}")
            return 1
    print("hold_gap: PASS" if status == 0 else "hold_gap: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())

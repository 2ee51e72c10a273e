#!/usr/bin/env python3
"""Idle and quarter-load standard-cell power against full load."""
import csv
import pathlib
import sys

LIMITS = {"idle": 0.15, "quarter": 0.40}


def read_power(folder, run):
    path = folder / f"{run}_power.csv"
    with path.open() as file:
        rows = list(csv.DictReader(file))
    if len(rows) != 1:
        raise SystemExit(f"{path}: expected one row, found {len(rows)}")
    return float(rows[0]["standard_cell_w"])


def main():
    folder = pathlib.Path(sys.argv[1])
    full = read_power(folder, "workload")
    if full <= 0.0:
        raise SystemExit(f"full-load power is {full} W")
    failed = False
    print(f"workload standard-cell power {full * 1e3:.3f} mW")
    for run, limit in LIMITS.items():
        ratio = read_power(folder, run) / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {run} over workload {ratio:.3f} (limit {limit:.2f})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

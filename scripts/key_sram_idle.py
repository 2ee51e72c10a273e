#!/usr/bin/env python3
"""Key SRAM idle power at the views' leakage (release 1.2 target): in the idle bench run, the
six key SRAMs together draw no more than their views' leakage, within 1%, so that no clock
edge reaches them.

usage: key_sram_idle.py IDLE_SRAMS_CSV
The file is the idle run's SRAM table that scripts/power.tcl writes (watts); lines that
start with # are comments."""
import csv
import sys

MASTER = "fakeregfile_64x64"
COUNT = 6
TOLERANCE = 0.01


def main():
    lines = [line for line in open(sys.argv[1]) if not line.startswith("#")]
    rows = [row for row in csv.DictReader(lines) if row["master"] == MASTER]
    if len(rows) != 1:
        sys.exit(f"FAIL key SRAM idle: {len(rows)} rows for {MASTER} in {sys.argv[1]}")
    row = rows[0]
    count = int(row["count"])
    total = float(row["total_w"]) * 1e3
    leakage = float(row["leakage_w"]) * 1e3
    internal = float(row["internal_w"]) * 1e3
    if count != COUNT or leakage <= 0.0:
        sys.exit(f"FAIL key SRAM idle: {count} instances, leakage {leakage:.4f} mW")
    verdict = "PASS" if total <= leakage * (1.0 + TOLERANCE) else "FAIL"
    print(f"{verdict} key SRAM idle power {total:.4f} mW for {count} instances, "
          f"leakage {leakage:.4f} mW, internal {internal:.4f} mW (limit: leakage + {TOLERANCE:.0%})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

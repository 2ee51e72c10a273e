#!/usr/bin/env python3
"""Writes a copy of a sign-off configuration without the named [[fault]] tables.

usage: scripts/ci_faults_config.py CONFIG OUT NAME...

CI builds no layout, so a fault planted in a routed database cannot run there. The comment
lines right above a dropped table go with it.
"""
import sys

source, target, names = sys.argv[1], sys.argv[2], set(sys.argv[3:])
lines = open(source).read().splitlines(keepends=True)

# tables, each with the comment lines above it
tables, current, comments = [], [], []
for line in lines:
    if line.startswith("["):
        tables.append(current)
        current = comments + [line]
        comments = []
    elif line.startswith("#"):
        comments.append(line)
    else:
        current += comments + [line]
        comments = []
tables.append(current + comments)

kept, dropped = [], set()
for table in tables:
    header = next((line for line in table if line.startswith("[")), "")
    name = next((line.split("=", 1)[1].strip().strip('"') for line in table
                 if line.startswith("name") and "=" in line), None)
    if header.strip() == "[[fault]]" and name in names:
        dropped.add(name)
        continue
    kept += table
if dropped != names:
    sys.exit(f"{source}: no fault named {' '.join(sorted(names - dropped))}")
with open(target, "w") as file:
    file.writelines(kept)
print(f"{target}: {source} without the faults {' '.join(sorted(dropped))}")

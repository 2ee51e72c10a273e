#!/usr/bin/env python3
"""Writes each net's bump feed points as PDNSim voltage sources (NET.vsrc).

usage: scripts/bump_sources.py BUMPS_TOML SUPPLY_V OUT_DIR
"""
import pathlib
import sys
import tomllib

path, supply, folder = sys.argv[1], float(sys.argv[2]), pathlib.Path(sys.argv[3])
with open(path, "rb") as file:
    sources = tomllib.load(file)["power"]["sources"]
for net, voltage in (("VDD", supply), ("VSS", 0.0)):
    lines = [f"{x:.3f}, {y:.3f}, 0.2, {voltage}" for _, x, y in sources[net]]
    (folder / f"{net}.vsrc").write_text("\n".join(lines) + "\n")

#!/usr/bin/env python3
"""No SRAM enabled while idle: every enable pin of every SRAM instance stays 0
over the whole dump of the idle window."""
import sys

ENABLES = {"ce_in", "wen_in", "ren_in"}


def main():
    path = sys.argv[1]
    codes = {}
    scopes = []
    sram_scopes = set()
    enabled = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = words[4]
                if scopes and scopes[-1].endswith("u_ram") and name in ENABLES:
                    instance = ".".join(scopes)
                    sram_scopes.add(instance)
                    codes.setdefault(words[3], []).append(f"{instance}.{name}")
            elif words[0] == "$enddefinitions":
                break
        for line in file:
            line = line.strip()
            if line[:1] in "01" and line[1:] in codes:
                if line[0] == "1":
                    for pin in codes[line[1:]]:
                        enabled[pin] = enabled.get(pin, 0) + 1
    if not sram_scopes:
        raise SystemExit(f"{path}: no SRAM enable pins found")
    print(f"{len(sram_scopes)} SRAM instances, {len(codes)} enable signals read")
    for pin, count in sorted(enabled.items()):
        print(f"FAIL {pin} rises {count} times in the idle window")
    if enabled:
        sys.exit(1)
    print("PASS no SRAM enabled in the idle window")


if __name__ == "__main__":
    main()

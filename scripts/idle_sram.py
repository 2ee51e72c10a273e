#!/usr/bin/env python3
"""No SRAM enabled while idle: every enable pin of every SRAM instance stays 0
over the whole dump of the idle window.

usage: idle_sram.py VCD [NETLIST]
With a netlist, every SRAM instance in it must be found in the dump with all of
its enable pins. Without one, the instances are the scopes named u_ram."""
import re
import sys

ENABLES = {
    "fakeram_256x128": {"ce_in"},
    "fakeregfile_64x64": {"wen_in", "ren_in"},
}
ALL_ENABLES = set().union(*ENABLES.values())


# SRAM instances of a gate netlist, by the name that a dump gives them
def netlist_srams(path):
    pattern = re.compile(r"^\s*(%s)\s+(\\\S+|\S+)\s*\(" % "|".join(ENABLES))
    srams = {}
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                srams[match.group(2).lstrip("\\")] = ENABLES[match.group(1)]
    if not srams:
        raise SystemExit(f"{path}: no SRAM instances found")
    return srams


def sram_of(scope, srams):
    if srams is None:
        return scope if scope.endswith("u_ram") else None
    for name in srams:
        if scope == name or scope.endswith("." + name):
            return name
    return None


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: idle_sram.py VCD [NETLIST]")
    path = sys.argv[1]
    srams = netlist_srams(sys.argv[2]) if len(sys.argv) == 3 else None

    # a dump from a flat netlist keeps each escaped instance name as one scope
    # with dots inside, so scopes are matched on their dotted path
    codes = {}
    scopes = []
    instances = []
    found = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
                instances.append(sram_of(".".join(scopes), srams))
            elif words[0] == "$upscope":
                scopes.pop()
                instances.pop()
            elif words[0] == "$var":
                name = words[4]
                instance = instances[-1] if instances else None
                if instance is not None and name in ALL_ENABLES:
                    found.setdefault(instance, set()).add(name)
                    codes.setdefault(words[3], []).append(f"{instance}.{name}")
            elif words[0] == "$enddefinitions":
                break
        else:
            raise SystemExit(f"{path}: no end of definitions")

        # value changes
        enabled = {}
        for line in file:
            line = line.strip()
            if line[:1] in "01xXzZ" and line[1:] in codes and line[0] != "0":
                for pin in codes[line[1:]]:
                    enabled[pin] = enabled.get(pin, 0) + 1

    if not found:
        raise SystemExit(f"{path}: no SRAM enable pins found")
    missing = []
    if srams is not None:
        for name, pins in sorted(srams.items()):
            for pin in sorted(pins - found.get(name, set())):
                missing.append(f"{name}.{pin}")
    print(f"{len(found)} SRAM instances, {len(codes)} enable signals read")
    for pin in missing:
        print(f"FAIL {pin} is not in the dump")
    for pin, count in sorted(enabled.items()):
        print(f"FAIL {pin} is enabled {count} times in the idle window")
    if missing or enabled:
        sys.exit(1)
    print("PASS no SRAM enabled in the idle window")


if __name__ == "__main__":
    main()

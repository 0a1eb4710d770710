#!/usr/bin/env python3
"""Nets rerouted between the base and eco final DEFs, against the eco's freed nets and the pins and cells it changed."""
import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)|\+\s+UNPLACED\b")
PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$", re.S)
PIN_SHAPE = {"PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"}
NET = re.compile(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*(\+.*)?$", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def section(text, keyword, path):
    """Statements of a DEF section, checked against its declared count."""
    match = re.search(rf"^{keyword}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END\s+{keyword}\b", text, re.M)
    if not match or not end or end.start() < match.end():
        raise DefError(f"{path}: no {keyword} section")
    statements = [s.strip() for s in text[match.end():end.start()].split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise DefError(f"{path}: {keyword} declares {match.group(1)} entries, {len(statements)} read")
    return statements


def read_def(path):
    """Pin shapes, cell places, net connections and wiring digests, and a digest of the special nets."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)

    # placement and port clauses only, so that a changed direction or use does not count as a move
    pins = {}
    for statement in section(text, "PINS", path):
        match = PIN.match(statement)
        if not match:
            raise DefError(f"{path}: unparsed pin: {statement[:80]}")
        clauses = (" " + " ".join(match.group(2).split())).split(" + ")
        pins[match.group(1)] = tuple(clause for clause in clauses if clause.split(" ", 1)[0] in PIN_SHAPE)

    cells = {}
    for statement in section(text, "COMPONENTS", path):
        match = COMPONENT.match(statement)
        if not match:
            raise DefError(f"{path}: unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        cells[name] = f"{master} {' '.join(place.group(0).split()[1:]) if place else 'UNPLACED'}"

    special = hashlib.sha1(" ".join(section(text, "SPECIALNETS", path)).encode()).hexdigest()

    # free the file text before the nets are parsed, since a full-size DEF peaks in memory there
    statements = section(text, "NETS", path)
    del text
    nets = {}
    for statement in statements:
        match = NET.match(statement)
        if not match:
            raise DefError(f"{path}: unparsed net: {statement[:80]}")
        name, connections, rest = match.groups()
        rest = " ".join((rest or "").split())
        clock = "+ USE CLOCK" in rest
        wiring = hashlib.sha1(rest.encode()).digest()
        nets[name] = (tuple(sorted(CONNECTION.findall(connections))), wiring, clock)
    return pins, cells, nets, special


def read_freed(path):
    try:
        with open(path) as stream:
            names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    if not names:
        raise DefError(f"{path}: no freed nets listed")
    return set(names)


def differing(base, eco):
    """Names present in only one of the two maps or mapped to different values."""
    return {name for name in base.keys() | eco.keys() if base.get(name) != eco.get(name)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("freed", help="file with one freed net name a line, as the eco wrote it")
    parser.add_argument("--metal-only", action="store_true",
                        help="a metal-only change: every cell and pin in place, and the nets whose wires "
                             "differ exactly those whose connections differ")
    args = parser.parse_args()

    try:
        base_pins, base_cells, base, base_special = read_def(args.base_def)
        eco_pins, eco_cells, eco, eco_special = read_def(args.eco_def)
        freed = read_freed(args.freed)
    except DefError as error:
        print(f"eco wires: FAIL: {error}")
        return 1

    if args.metal_only:
        return metal_only(base_pins, base_cells, base, base_special, eco_pins, eco_cells, eco, eco_special, freed)

    # causes, from the two DEFs alone
    moved_pins = differing(base_pins, eco_pins)
    changed_cells = differing(base_cells, eco_cells)
    added = len(eco_cells.keys() - base_cells.keys())
    removed = len(base_cells.keys() - eco_cells.keys())
    caused = set()
    for nets in (base, eco):
        for name, (connections, _, _) in nets.items():
            for instance, pin in connections:
                if instance in changed_cells or (instance == "PIN" and pin in moved_pins):
                    caused.add(name)
                    break
    print(f"eco wires: from the DEFs, {len(moved_pins)} moved pins, {len(changed_cells)} changed cells "
          f"({added} added, {removed} removed), {len(caused)} nets reaching them")

    # nets that differ
    problems = []
    if base_special != eco_special:
        problems.append("special nets differ")
    unlisted = []
    uncaused = []
    differ = sorted(set(base) ^ set(eco)) + [name for name in sorted(set(base) & set(eco))
                                             if base[name][:2] != eco[name][:2]]
    for name in differ:
        kind = "clock net" if (base.get(name) or eco[name])[2] else "net"
        if name not in eco:
            what = "only in the base"
        elif name not in base:
            what = "only in the eco"
        elif base[name][0] == eco[name][0]:
            what = "wiring differs"
        else:
            what = "connections differ"
        if name not in freed:
            unlisted.append(name)
            problems.append(f"{kind} {name}: {what}, not in the eco's list")
        if name not in caused:
            uncaused.append(name)
            problems.append(f"{kind} {name}: {what}, no cause in the DEFs")

    # a freed net needs a cause even when its wires came back identical
    unchanged = sorted((freed & (set(base) | set(eco))) - caused - set(differ))
    for name in unchanged:
        problems.append(f"net {name}: freed with its wires unchanged, no cause in the DEFs")
    missing = sorted(freed - set(base) - set(eco))
    if missing:
        problems.append(f"{len(missing)} freed nets in neither DEF, such as {missing[0]}")

    print(f"eco wires: {len(differ)} nets differ in wiring or connections, "
          f"{len(set(differ) & freed)} of them among the {len(freed)} freed nets; "
          f"{len(unlisted)} not in the eco's list, {len(uncaused)} with no cause in the DEFs, "
          f"{len(unchanged)} freed but unchanged with no cause in the DEFs")
    for problem in problems[:30]:
        print(f"eco wires: {problem}")
    if len(problems) > 30:
        print(f"eco wires: {len(problems) - 30} more")
    if problems:
        print("eco wires: FAIL")
        return 1
    print("eco wires: every net that differs was freed, and every freed net reaches a moved pin or changed cell")
    return 0


def metal_only(base_pins, base_cells, base, base_special, eco_pins, eco_cells, eco, eco_special, freed):
    problems = []
    for name in sorted(differing(base_cells, eco_cells)):
        problems.append(f"cell {name} differs: {base_cells.get(name, 'absent')} against {eco_cells.get(name, 'absent')}")
    for name in sorted(differing(base_pins, eco_pins)):
        problems.append(f"pin {name} differs")
    if base_special != eco_special:
        problems.append("special nets differ")

    rewired = set()
    for name in sorted(base.keys() | eco.keys()):
        before, after = base.get(name), eco.get(name)
        connections = before is None or after is None or before[0] != after[0]
        wiring = before is None or after is None or before[1] != after[1]
        if connections:
            rewired.add(name)
        if wiring and not connections:
            problems.append(f"net {name}: wiring differs, connections unchanged")
        elif connections and not wiring:
            problems.append(f"net {name}: connections differ, wiring unchanged")
    for name in sorted(rewired - freed):
        problems.append(f"net {name}: connections differ, not in the change's list")
    for name in sorted(freed - rewired):
        problems.append(f"net {name}: in the change's list, connections unchanged")

    print(f"metal wires: {len(rewired)} nets with other connections, {len(freed)} listed by the change")
    for problem in problems[:30]:
        print(f"metal wires: {problem}")
    if len(problems) > 30:
        print(f"metal wires: {len(problems) - 30} more")
    if problems:
        print("metal wires: FAIL")
        return 1
    print("metal wires: every cell and pin in place, and exactly the nets with other connections have other wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())

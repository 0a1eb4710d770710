#!/usr/bin/env python3
"""Clock cells and clock nets of the base and eco revisions, compared from the two final DEFs."""
import argparse
import hashlib
import re
import sys

ROOTS = ("clk", "pclk")

# cells the walk passes through, with the pin that carries the clock out
THROUGH = re.compile(r"^(BUF|HB|INV|ICG)")
CLOCK_OUTPUT = {"BUF": "Y", "HB": "Y", "INV": "Y", "ICG": "GCLK"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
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
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)

    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = COMPONENT.match(statement)
        if not match:
            raise DefError(f"{path}: unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        components[name] = (master,) + (place.groups() if place else ("UNPLACED",))

    nets = {}
    pins_of = {}
    for statement in section(text, "NETS", path):
        match = NET.match(statement)
        if not match:
            raise DefError(f"{path}: unparsed net: {statement[:80]}")
        name, connections, rest = match.groups()
        connections = tuple(sorted(CONNECTION.findall(connections)))
        wiring = hashlib.sha1((rest or "").encode()).hexdigest()
        nets[name] = (connections, wiring, "+ USE CLOCK" in (rest or ""))
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = name
    return components, nets, pins_of


def walk(path, components, nets, pins_of):
    """Clock cells, clock nets and sinks reached from the clock ports."""
    cells, tree_nets, sinks = set(), set(), {}
    for root in ROOTS:
        queue = [name for name, (connections, _, _) in nets.items() if ("PIN", root) in connections]
        if len(queue) != 1:
            raise DefError(f"{path}: {len(queue)} nets on the {root} port")
        while queue:
            net = queue.pop()
            if net in tree_nets:
                continue
            tree_nets.add(net)
            for instance, pin in nets[net][0]:
                if instance == "PIN":
                    continue
                if instance not in components:
                    raise DefError(f"{path}: net {net} reaches {instance}, which is not a component")
                master = components[instance][0]
                kind = THROUGH.match(master)
                if kind and pin == CLOCK_OUTPUT[kind.group(1)]:
                    continue
                if kind and (kind.group(1) != "ICG" or pin == "CLK"):
                    cells.add(instance)
                    output = pins_of[instance].get(CLOCK_OUTPUT[kind.group(1)])
                    if output is not None:
                        queue.append(output)
                else:
                    sinks[(instance, pin)] = net
    return cells, tree_nets, sinks


def describe(label, components, cells, tree_nets, sinks):
    kinds = [THROUGH.match(components[cell][0]).group(1) for cell in cells]
    macros = sum(1 for instance, _ in sinks if not STANDARD_CELL.search(components[instance][0]))
    return (f"clock trees: {label}: {len(cells)} clock cells ({kinds.count('ICG')} clock gates, "
            f"{kinds.count('BUF') + kinds.count('HB')} buffers, {kinds.count('INV')} inverters), "
            f"{len(tree_nets)} clock nets, {len(sinks)} sinks ({len(sinks) - macros} register pins, "
            f"{macros} macro pins)")


def compare(kind, base, eco, explain, problems):
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            problems.append((kind, f"{kind} {name} only in the base"))
        elif name not in base:
            problems.append((kind, f"{kind} {name} only in the eco"))
        elif base[name] != eco[name]:
            problems.append((kind, f"{kind} {name}: {explain(base[name], eco[name])}"))


def cell_change(base, eco):
    return f"base {' '.join(base)}, eco {' '.join(eco)}"


def net_change(base, eco):
    if base[0] == eco[0]:
        return "wiring differs, connections the same"
    gone = sorted(set(base[0]) - set(eco[0]))
    new = sorted(set(eco[0]) - set(base[0]))
    return f"{len(gone)} connections gone, {len(new)} new ({' '.join('/'.join(c) for c in (gone + new)[:3])})"


def leaf_change(base, eco):
    return f"leaf net {base} in the base, {eco} in the eco"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    args = parser.parse_args()

    trees = {}
    try:
        for label, path in (("base", args.base_def), ("eco", args.eco_def)):
            components, nets, pins_of = read_def(path)
            trees[label] = (components, nets) + walk(path, components, nets, pins_of)
    except DefError as error:
        print(f"clock trees: FAIL: {error}")
        return 1
    for label, (components, _, cells, tree_nets, sinks) in trees.items():
        print(describe(label, components, cells, tree_nets, sinks))

    # cells by master and place, nets by connections and wiring, sinks by leaf net
    problems = []
    revisions = []
    for label in ("base", "eco"):
        components, nets, cells, tree_nets, sinks = trees[label]
        revisions.append({
            "clock cell": {name: components[name] for name in cells},
            "clock net": {name: nets[name][:2] for name in tree_nets},
            "sink": {f"{instance}/{pin}": net for (instance, pin), net in sinks.items()},
            "USE CLOCK net": {name: True for name, net in nets.items() if net[2]},
        })
    explain = {"clock cell": cell_change, "clock net": net_change, "sink": leaf_change,
               "USE CLOCK net": lambda base, eco: ""}
    for kind in explain:
        compare(kind, revisions[0][kind], revisions[1][kind], explain[kind], problems)

    if problems:
        for _, problem in problems[:20]:
            print(f"clock trees: {problem}")
        if len(problems) > 20:
            print(f"clock trees: {len(problems) - 20} more")
        counts = ", ".join(f"{k}s {sum(1 for kind, _ in problems if kind == k)}" for k in explain)
        print(f"clock trees: FAIL: differences between the revisions in {counts}")
        return 1
    base = revisions[0]
    print(f"clock trees: identical: {len(base['clock cell'])} clock cells by name, master and place, "
          f"{len(base['clock net'])} clock nets by connections and wiring, {len(base['sink'])} sinks by leaf net")
    return 0


if __name__ == "__main__":
    sys.exit(main())

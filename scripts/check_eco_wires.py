#!/usr/bin/env python3
"""Nets whose wires differ between the base and eco final DEFs, each of which must be a freed net."""
import argparse
import hashlib
import re
import sys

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


def read_nets(path):
    """Each net's connections and a digest of its wiring, and a digest of the special nets."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)

    nets = {}
    for statement in section(text, "NETS", path):
        match = NET.match(statement)
        if not match:
            raise DefError(f"{path}: unparsed net: {statement[:80]}")
        name, connections, rest = match.groups()
        rest = " ".join((rest or "").split())
        clock = "+ USE CLOCK" in rest
        wiring = hashlib.sha1(rest.encode()).hexdigest()
        nets[name] = (tuple(sorted(CONNECTION.findall(connections))), wiring, clock)
    special = hashlib.sha1(" ".join(section(text, "SPECIALNETS", path)).encode()).hexdigest()
    return nets, special


def read_freed(path):
    try:
        with open(path) as stream:
            names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    if not names:
        raise DefError(f"{path}: no freed nets listed")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("freed", help="file with one freed net name a line, as the eco wrote it")
    args = parser.parse_args()

    try:
        base, base_special = read_nets(args.base_def)
        eco, eco_special = read_nets(args.eco_def)
        freed = read_freed(args.freed)
    except DefError as error:
        print(f"eco wires: FAIL: {error}")
        return 1

    problems = []
    if base_special != eco_special:
        problems.append("special nets differ")
    for name in sorted(set(base) ^ set(eco)):
        if name not in freed:
            problems.append(f"net {name} only in the {'base' if name in base else 'eco'}")
    changed = [name for name in sorted(set(base) & set(eco)) if base[name][:2] != eco[name][:2]]
    freed_changed = [name for name in changed if name in freed]
    for name in changed:
        if name in freed:
            continue
        what = "wiring" if base[name][0] == eco[name][0] else "connections"
        kind = "clock net" if base[name][2] else "net"
        problems.append(f"{kind} {name}: {what} {'differs' if what == 'wiring' else 'differ'}, and the eco did not free it")
    missing = sorted(freed - set(base) - set(eco))

    print(f"eco wires: {len(changed)} nets differ in wiring or connections, {len(freed_changed)} of them "
          f"among the {len(freed)} freed nets; {len(problems)} other differences")
    if missing:
        problems.append(f"{len(missing)} freed nets in neither DEF, such as {missing[0]}")
    for problem in problems[:30]:
        print(f"eco wires: {problem}")
    if len(problems) > 30:
        print(f"eco wires: {len(problems) - 30} more")
    if problems:
        print("eco wires: FAIL")
        return 1
    print("eco wires: only freed nets differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())

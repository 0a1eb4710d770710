#!/usr/bin/env python3
"""Global route overflow before detailed routing, which must be zero."""
import argparse
import re
import sys

ROUND = re.compile(r"\[INFO GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges")
FIRST = re.compile(r"\[INFO GRT-9038\] Overflow of the first routes: (\d+) tracks")
LAYER = re.compile(r"^M\d+\s+(?:(?:Horizontal|Vertical)\s+)?\d+\s+\d+\s+[\d.]+%(?:\s+\d+\s*/\s*\d+\s*/\s*\d+)?\s*$")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def read_overflow(path):
    """Overflow of the final congestion report, after at least one reported round."""
    rounds = []
    total = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or FIRST.search(line) or LAYER.match(line):
                continue
            match = ROUND.search(line)
            if match:
                rounds.append(int(match.group(1)))
                continue
            match = TOTAL.match(line)
            if match and total is None:
                total = int(match.group(3))
                continue
            raise ValueError(f"{path}:{number}: unparsed line: {line[:80]}")
    if total is None:
        raise ValueError(f"{path}: no total line")
    if not rounds:
        raise ValueError(f"{path}: no round of the global route")
    return total


def listed(pending, key):
    """The pending row of this key, if there is one."""
    with open(pending) as stream:
        for line in stream:
            words = line.split(None, 1)
            if words and words[0] == key:
                return words[1].strip() if len(words) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("overflow", help="overflow.txt of the route stage")
    parser.add_argument("--key", required=True, help="name of the item in the pending list")
    parser.add_argument("--pending", help="pending list that may hold the miss")
    args = parser.parse_args()

    try:
        tracks = read_overflow(args.overflow)
        row = listed(args.pending, args.key) if args.pending else None
    except (OSError, ValueError) as error:
        print(f"route overflow: FAIL: {error}")
        return 1

    if tracks == 0:
        print(f"route overflow: {args.key}: 0 tracks before detailed routing, pass")
        return 0
    if row is not None:
        print(f"route overflow: {args.key}: {tracks} tracks before detailed routing, not met, "
              f"open in {args.pending}: {row}")
        return 0
    print(f"route overflow: {args.key}: FAIL: {tracks} tracks before detailed routing")
    return 1


if __name__ == "__main__":
    sys.exit(main())
